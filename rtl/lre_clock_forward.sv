// Forwarded clock driver for one outbound lane.
module lre_clock_forward (
    input  logic clk,
    output logic fclk
);

  logic delay_first;
  logic delay_second;

  // DELAY CHAIN
  // The data bits leave a launch flop and an inverter that the clock path lacks. These two LVT buffers match that
  // delay at SS and at FF, so the lane clock and its data reach the pins together.
  BUFx2_ASAP7_75t_L u_fclk_delay_first (
      .A(clk),
      .Y(delay_first)
  );

  BUFx2_ASAP7_75t_L u_fclk_delay_second (
      .A(delay_first),
      .Y(delay_second)
  );

  // OUTPUT BUFFER
  BUFx4_ASAP7_75t_R u_fclk_buf (
      .A(delay_second),
      .Y(fclk)
  );

endmodule
