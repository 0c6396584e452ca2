// Divide-by-two of core_clk that drives cfg_clk.
module lre_clock_divider (
  input  logic core_clk,
  input  logic rst_n,      // core reset, synchronized, asserted one edge late
  input  logic test_mode,
  output logic cfg_clk
);

  logic toggle_q;
  logic divided_clk;

  // cfg_clk stops high in reset, so its first rising edge after the release is
  // the second core_clk edge, which cfg_phase announces one cycle ahead
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      toggle_q <= 1'b1;
    end
    else begin
      toggle_q <= ~toggle_q;
    end
  end

  // Shift mode runs the cfg_clk flops on core_clk
  assign divided_clk = test_mode ? core_clk : toggle_q;

  BUFx4_ASAP7_75t_R u_cfg_clk_buf (
    .A (divided_clk),
    .Y (cfg_clk)
  );

endmodule
