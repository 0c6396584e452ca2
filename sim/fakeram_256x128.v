// Behavioral model of the single-port 256x128 SRAM macro.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [127:0] wd_in,
  input      [7:0]   addr_in,
  input              we_in,
  input              ce_in,
  input              clk
);

  reg [127:0] mem [0:255];

  // One access per edge, a write leaves rd_out as it was
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
