// Forwarded clock driver for one outbound lane.
module lre_clock_forward (
    input  logic clk,
    output logic fclk
);

  // Same cell kind as the output path of the launch flops, so clock and data differ only in placement and wire.
  BUFx4_ASAP7_75t_R u_fclk_buf (
      .A(clk),
      .Y(fclk)
  );

endmodule
