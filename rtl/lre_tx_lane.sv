// Outbound lane: sequence number, parity and the launch flops behind the pins.
module lre_tx_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        beat_valid,
    input  logic [1:0]  beat_kind,
    input  logic [63:0] beat_payload,
    output logic [71:0] tx_data,
    output logic        tx_fclk
);

  logic [3:0]  sequence_number;
  logic [70:0] beat;
  (* keep *) logic [71:0] tx_data_n;

  // An idle beat is all zero, so the fields below are zero when nothing is sent.
  assign beat = {sequence_number & {4{beat_valid}}, beat_kind, beat_valid, beat_payload};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_number <= 4'd0;
    end else if (beat_valid) begin
      sequence_number <= sequence_number + 4'd1;
    end
  end

  // LAUNCH FLOPS
  // The register holds the complement of each bit, so that the kit flop's QN output drives the pin directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_data_n <= '1;
    end else begin
      tx_data_n <= ~{^beat, beat};
    end
  end

  assign tx_data = ~tx_data_n;

  // FORWARDED CLOCK
  lre_clock_forward u_forward (
      .clk (clk),
      .fclk(tx_fclk)
  );

endmodule
