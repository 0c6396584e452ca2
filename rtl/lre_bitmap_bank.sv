// One bitmap bank with its registered macro inputs.
module lre_bitmap_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        op_read,
  input  logic        op_write,
  input  logic [6:0]  op_word,
  input  logic [5:0]  op_bit,
  input  logic        op_value,
  input  logic        op_full,
  input  logic        op_use_data,
  input  logic [63:0] write_data,
  output logic [63:0] rdata
);

  // MACRO INPUT REGISTERS
  logic        read_q;
  logic        write_q;
  logic [6:0]  word_q;
  logic [5:0]  bit_q;
  logic        value_q;
  logic        full_q;
  logic        use_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      read_q <= op_read;
      write_q <= op_write;
    end
  end

  always_ff @(posedge clk) begin
    if (op_read | op_write) begin
      word_q <= op_word;
      bit_q <= op_bit;
      value_q <= op_value;
      full_q <= op_full;
      use_data_q <= op_use_data;
    end
  end

  // WRITE MASK AND DATA
  // A record changes one bit through the macro's bit mask, so the write needs no read data.
  logic [63:0] bit_mask;
  logic [63:0] write_mask;
  logic [63:0] write_word;

  assign bit_mask = 64'd1 << bit_q;
  assign write_mask = full_q ? {64{1'b1}} : bit_mask;
  assign write_word = use_data_q ? write_data : {64{value_q}};

  lre_regfile_128x64 u_regfile (
    .rclk      (clk),
    .ren_in    (read_q),
    .raddr_in  (word_q),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (write_q),
    .waddr_in  (word_q),
    .wdata_in  (write_word),
    .wmask_in  (write_mask)
  );

endmodule
