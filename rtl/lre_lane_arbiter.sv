// Assigns pulls and resent descriptors to the two outbound lanes.
module lre_lane_arbiter (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            pull_valid,
    input  logic [8:0]      pull_conn,
    input  logic [23:0]     pull_psn,
    input  logic            pull_retrim,
    output logic            pull_ready,
    input  logic            resend_valid,
    input  logic [127:0]    resend_desc,
    output logic            resend_ready,
    output logic [1:0]      beat_valid,
    output logic [1:0][1:0] beat_kind,
    output logic [1:0][63:0] beat_payload
);

  localparam logic [1:0] KIND_PULL = 2'd0;
  localparam logic [1:0] KIND_FIRST = 2'd1;
  localparam logic [1:0] KIND_SECOND = 2'd2;

  logic [1:0]       second;
  logic [1:0][63:0] second_half;
  logic [1:0]       free;
  logic [1:0]       pull_lane;
  logic [1:0]       open;
  logic [1:0]       desc_lane;
  logic             pull_go;
  logic             desc_go;
  logic [63:0]      pull_payload;

  // LANE CHOICE
  // A pull takes the first free lane, and a descriptor the first lane left after that.
  assign free = ~second;
  assign pull_ready = free != 2'b00;
  assign pull_go = pull_valid & pull_ready;
  assign pull_lane[0] = pull_go & free[0];
  assign pull_lane[1] = pull_go & !free[0];
  assign open = free & ~pull_lane;
  assign resend_ready = open != 2'b00;
  assign desc_go = resend_valid & resend_ready;
  assign desc_lane[0] = desc_go & open[0];
  assign desc_lane[1] = desc_go & !open[0];

  assign pull_payload = {pull_conn, pull_psn, pull_retrim, 30'd0};

  // BEATS
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      beat_valid[l] = second[l] | pull_lane[l] | desc_lane[l];
      beat_kind[l] = ({2{second[l]}} & KIND_SECOND)
          | ({2{pull_lane[l]}} & KIND_PULL)
          | ({2{desc_lane[l]}} & KIND_FIRST);
      beat_payload[l] = ({64{second[l]}} & second_half[l])
          | ({64{pull_lane[l]}} & pull_payload)
          | ({64{desc_lane[l]}} & resend_desc[127:64]);
    end
  end

  // SECOND BEATS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second <= 2'b00;
    end else begin
      second <= desc_lane;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (desc_lane[l]) begin
        second_half[l] <= resend_desc[63:0];
      end
    end
  end

endmodule
