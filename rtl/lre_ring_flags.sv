// Occupied flags of the replay ring, one per entry, with their read selects.
module lre_ring_flags (
    input  logic                clk,
    input  logic                rst_n,
    input  logic [3:0]          set_valid,
    input  logic [3:0][7:0]     set_index,
    input  logic [3:0]          clear_valid,
    input  logic [3:0][7:0]     clear_index,
    input  logic [3:0][7:0]     read_index,
    output logic [3:0]          read_occupied,
    input  logic [3:0][3:0][7:0] alt_index,
    output logic [3:0][3:0]     alt_occupied,
    output logic                freed
);

  logic [3:0][255:0] occupied;

  // UPDATE
  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_ff @(posedge clk) begin
      for (int s = 0; s < 256; s++) begin
        if (!rst_n) begin
          occupied[b][s] <= 1'b0;
        end else if (set_valid[b] && (set_index[b] == s[7:0])) begin
          occupied[b][s] <= 1'b1;
        end else if (clear_valid[b] && (clear_index[b] == s[7:0])) begin
          occupied[b][s] <= 1'b0;
        end
      end
    end
  end

  assign freed = clear_valid != 4'b0000;

  // CANDIDATE SETS
  for (genvar b = 0; b < 4; b++) begin : g_read
    assign read_occupied[b] = occupied[b][read_index[b]];
  end

  // RELOCATION TARGETS
  // Entry [i][j] is the place in bank j of the occupant of bank i; the diagonal is never a target.
  for (genvar i = 0; i < 4; i++) begin : g_occupant
    for (genvar j = 0; j < 4; j++) begin : g_place
      if (i == j) begin : g_own_bank
        assign alt_occupied[i][j] = 1'b1;
      end else begin : g_other_bank
        assign alt_occupied[i][j] = occupied[j][alt_index[i][j]];
      end
    end
  end

endmodule
