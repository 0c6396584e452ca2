// Queue of descriptors to resend, with its head held in flops for the lane arbiter.
module lre_resend_queue (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         push,
    input  logic [127:0] push_data,
    output logic         resend_valid,
    output logic [127:0] resend_desc,
    input  logic         resend_ready,
    output logic [2:0]   occupancy
);

  localparam int STORE = 5;

  logic [STORE-1:0][127:0] entries;
  logic [2:0]              write_ptr;
  logic [2:0]              read_ptr;
  logic [2:0]              stored;
  logic                    pop;
  logic                    head_load;
  logic                    from_store;
  logic                    bypass;
  logic                    store_push;

  assign pop = resend_valid & resend_ready;
  assign head_load = !resend_valid || pop;
  assign from_store = head_load && (stored != 3'd0);
  assign bypass = head_load && (stored == 3'd0) && push;
  assign store_push = push && !bypass;
  assign occupancy = stored + {2'b00, resend_valid};

  // STORAGE
  always_ff @(posedge clk) begin
    if (store_push) begin
      entries[write_ptr] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      stored <= 3'd0;
    end else begin
      if (store_push) begin
        write_ptr <= (write_ptr == 3'(STORE - 1)) ? 3'd0 : write_ptr + 3'd1;
      end
      if (from_store) begin
        read_ptr <= (read_ptr == 3'(STORE - 1)) ? 3'd0 : read_ptr + 3'd1;
      end
      stored <= stored + {2'b00, store_push} - {2'b00, from_store};
    end
  end

  // HEAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resend_valid <= 1'b0;
    end else if (head_load) begin
      resend_valid <= from_store || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (from_store) begin
      resend_desc <= entries[read_ptr];
    end else if (bypass) begin
      resend_desc <= push_data;
    end
  end

endmodule
