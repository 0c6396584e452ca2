// One pacer state bank with its read-modify-write pipeline.
module lre_pacer_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        engine_init,
  input  logic        op_valid,
  input  logic [2:0]  op_kind,
  input  logic [6:0]  op_word,
  input  logic [3:0]  op_count,
  input  logic [7:0]  init_limit,
  input  logic [63:0] write_data,
  output logic        m_credit,
  output logic [63:0] m_state
);

  localparam logic [2:0] OP_RELEASE = 3'd0;
  localparam logic [2:0] OP_RETURN = 3'd1;
  localparam logic [2:0] OP_READ = 3'd2;
  localparam logic [2:0] OP_WRITE = 3'd3;
  localparam logic [2:0] OP_SWEEP = 3'd4;

  // READ STAGE
  logic       r_valid;
  logic [2:0] r_kind;
  logic [6:0] r_word;
  logic [3:0] r_count;
  logic       r_read;

  always_ff @(posedge clk) begin
    if (!rst_n | engine_init) begin
      r_valid <= 1'b0;
      r_read <= 1'b0;
    end else begin
      r_valid <= op_valid;
      r_read <= op_valid & ((op_kind == OP_RELEASE) | (op_kind == OP_RETURN) | (op_kind == OP_READ));
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      r_kind <= op_kind;
      r_word <= op_word;
      r_count <= op_count;
    end
  end

  // MODIFY STAGE REGISTERS
  logic       m_valid;
  logic [2:0] m_kind;
  logic [6:0] m_word;
  logic [3:0] m_count;
  logic       m_from_write;
  logic       m_from_last;
  logic       m_writes;

  // WRITE STAGE REGISTERS
  logic        w_valid;
  logic [6:0]  w_word;
  logic [63:0] w_data;
  logic [63:0] last_data;

  assign m_writes = m_valid & (m_kind != OP_READ);

  // The macro returns the old word for a read one or two cycles behind a write to the same
  // word, so the two newest results are kept and compared here.
  always_ff @(posedge clk) begin
    if (!rst_n | engine_init) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      m_kind <= r_kind;
      m_word <= r_word;
      m_count <= r_count;
      m_from_write <= m_writes & (m_word == r_word);
      m_from_last <= w_valid & (w_word == r_word);
    end
  end

  // MODIFY
  logic [63:0] rdata;
  logic [63:0] old_state;
  logic [7:0]  credit;
  logic [7:0]  limit;
  logic [15:0] released;
  logic [15:0] deferred;
  logic [15:0] returned;
  logic [7:0]  credit_sum;
  logic [9:0]  credit_excess;
  logic        credit_over;
  logic [7:0]  credit_capped;
  logic [7:0]  credit_less;
  logic [15:0] released_more;
  logic [15:0] deferred_more;
  logic [15:0] returned_more;
  logic [63:0] new_state;

  assign old_state = m_from_write ? w_data : (m_from_last ? last_data : rdata);
  assign credit = old_state[7:0];
  assign limit = old_state[15:8];
  assign released = old_state[31:16];
  assign deferred = old_state[47:32];
  assign returned = old_state[63:48];
  assign m_credit = (credit != 8'd0);
  assign m_state = old_state;
  assign credit_sum = credit + {4'd0, m_count};
  // Credit plus returns exceeds the limit when credit + count + (255 - limit) reaches 256. The three
  // operands are added at once so the compare does not wait for the sum.
  assign credit_excess = {2'b00, credit} + {6'd0, m_count} + {2'b00, ~limit};
  assign credit_over = (credit_excess[9:8] != 2'b00);
  assign credit_capped = credit_over ? limit : credit_sum;
  assign credit_less = credit - 8'd1;
  assign released_more = released + 16'd1;
  assign deferred_more = deferred + 16'd1;
  assign returned_more = returned + {12'd0, m_count};

  always_comb begin
    new_state = old_state;
    case (m_kind)
      OP_RELEASE: begin
        if (m_credit) begin
          new_state[7:0] = credit_less;
          new_state[31:16] = released_more;
        end else begin
          new_state[47:32] = deferred_more;
        end
      end
      OP_RETURN: begin
        new_state[7:0] = credit_capped;
        new_state[63:48] = returned_more;
      end
      OP_WRITE: begin
        new_state = write_data;
      end
      OP_SWEEP: begin
        new_state = {48'd0, init_limit, init_limit};
      end
      default: begin
        new_state = old_state;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n | engine_init) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= m_writes;
    end
  end

  always_ff @(posedge clk) begin
    if (m_writes) begin
      w_word <= m_word;
      w_data <= new_state;
    end
    last_data <= w_data;
  end

  lre_regfile_128x64 u_regfile (
    .rclk      (clk),
    .ren_in    (r_read),
    .raddr_in  (r_word),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (w_valid),
    .waddr_in  (w_word),
    .wdata_in  (w_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
