// Forwarded clock driver for one outbound lane.
module lre_clock_forward (
    input  logic clk,
    output logic fclk
);

  logic delay_first;

  // DELAY CHAIN
  // The data bits leave a launch flop that the clock path lacks. This buffer and the output buffer stand in for its
  // clock-to-output delay, and the layout trims their thresholds so that the lane clock and its data reach the pins
  // together.
  BUFx2_ASAP7_75t_L u_fclk_delay_first (
      .A(clk),
      .Y(delay_first)
  );

  // OUTPUT BUFFER
  BUFx4_ASAP7_75t_R u_fclk_buf (
      .A(delay_first),
      .Y(fclk)
  );

endmodule
