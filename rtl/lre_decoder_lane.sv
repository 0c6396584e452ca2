// Record check and steering for one inbound lane.
module lre_decoder_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        engine_ready,
  input  logic        fifo_valid,
  input  logic [39:0] fifo_data,
  output logic        fifo_read,
  output logic        rcv_valid,
  output logic [2:0]  rcv_type,
  output logic [8:0]  rcv_conn,
  output logic [23:0] rcv_psn,
  input  logic        rcv_ready,
  output logic        snd_valid,
  output logic        snd_ack,
  output logic [8:0]  snd_conn,
  output logic [23:0] snd_psn,
  input  logic        snd_ready,
  output logic        ev_trim,
  output logic        ev_trim_retx,
  output logic        ev_landed,
  output logic        ev_pull,
  output logic        ev_ack,
  output logic        ev_parity_error,
  output logic        ev_format_error
);

  localparam logic [2:0] TYPE_TRIM = 3'd1;
  localparam logic [2:0] TYPE_TRIM_RETX = 3'd2;
  localparam logic [2:0] TYPE_LANDED = 3'd3;
  localparam logic [2:0] TYPE_PULL = 3'd4;
  localparam logic [2:0] TYPE_ACK = 3'd5;

  // RECORD CHECKS
  logic        parity_error;
  logic [2:0]  record_type;
  logic        type_known;
  logic        reserved_clear;
  logic        record_good;
  logic        take;

  assign parity_error = ^fifo_data;
  assign record_type = fifo_data[6:4];
  assign type_known = (record_type != 3'd0) & (record_type != 3'd6) & (record_type != 3'd7);
  assign reserved_clear = (fifo_data[3:1] == 3'd0);
  assign record_good = ~parity_error & type_known & reserved_clear;

  // SKID BUFFER
  // The spare catches the record popped while the head stalls, so the FIFO read comes from a flop.
  logic        head_valid;
  logic [2:0]  head_type;
  logic [8:0]  head_conn;
  logic [23:0] head_psn;
  logic        spare_valid;
  logic [2:0]  spare_type;
  logic [8:0]  spare_conn;
  logic [23:0] spare_psn;
  logic        head_send;
  logic        head_free;

  assign fifo_read = fifo_valid & engine_ready & ~spare_valid;
  assign take = fifo_read & record_good;
  assign head_send = head_type[2];
  assign head_free = ~head_valid | (head_send ? snd_ready : rcv_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= spare_valid | take;
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (spare_valid) begin
        head_type <= spare_type;
        head_conn <= spare_conn;
        head_psn <= spare_psn;
      end else begin
        head_type <= record_type;
        head_conn <= fifo_data[39:31];
        head_psn <= fifo_data[30:7];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~head_free & ~spare_valid) begin
      spare_type <= record_type;
      spare_conn <= fifo_data[39:31];
      spare_psn <= fifo_data[30:7];
    end
  end

  // STEERING
  assign rcv_valid = head_valid & ~head_send;
  assign rcv_type = head_type;
  assign rcv_conn = head_conn;
  assign rcv_psn = head_psn;
  assign snd_valid = head_valid & head_send;
  assign snd_ack = head_type[0];
  assign snd_conn = head_conn;
  assign snd_psn = head_psn;

  // EVENT COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_trim <= 1'b0;
      ev_trim_retx <= 1'b0;
      ev_landed <= 1'b0;
      ev_pull <= 1'b0;
      ev_ack <= 1'b0;
      ev_parity_error <= 1'b0;
      ev_format_error <= 1'b0;
    end else begin
      ev_trim <= take & (record_type == TYPE_TRIM);
      ev_trim_retx <= take & (record_type == TYPE_TRIM_RETX);
      ev_landed <= take & (record_type == TYPE_LANDED);
      ev_pull <= take & (record_type == TYPE_PULL);
      ev_ack <= take & (record_type == TYPE_ACK);
      ev_parity_error <= fifo_read & parity_error;
      ev_format_error <= fifo_read & ~parity_error & ~(type_known & reserved_clear);
    end
  end

endmodule
