// Replay ring of four 256-set banks holding transmitted descriptors for PULL and ACK.
module lre_replay_ring (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             engine_ready,
    input  logic             desc_valid,
    input  logic [127:0]     desc_data,
    output logic             desc_ready,
    input  logic [1:0]       snd_valid,
    input  logic [1:0]       snd_ack,
    input  logic [1:0][8:0]  snd_conn,
    input  logic [1:0][23:0] snd_psn,
    output logic [1:0]       snd_ready,
    output logic             resend_valid,
    output logic [127:0]     resend_desc,
    input  logic             resend_ready,
    input  logic             ind_valid,
    input  logic             ind_write,
    input  logic [9:0]       ind_addr,
    input  logic [32:0]      ind_key,     // connection and PSN that a free names, as a tag read gives them
    input  logic             rr_ind_sel,
    output logic             rr_ind_done,
    output logic [63:0]      rr_ind_rdata,
    output logic             ev_descriptors_written,
    output logic             ev_pulls_served,
    output logic             ev_stale_pulls,
    output logic             ev_stale_acks,
    output logic             ev_desc_ready_low,
    output logic             ev_set_full_waits,
    output logic             ev_relocations
);

  localparam logic [2:0] OP_PULL = 3'd1;
  localparam logic [2:0] OP_ACK = 3'd2;
  localparam logic [2:0] OP_WRITE = 3'd3;
  localparam logic [2:0] OP_RELOC_READ = 3'd4;
  localparam logic [2:0] OP_RELOC_WRITE = 3'd5;
  localparam logic [2:0] OP_IND = 3'd6;
  localparam int RESEND_SLOTS = 6;

  // Set of a key in one bank: the PSN's low byte plus a connection offset that differs per bank.
  function automatic logic [7:0] set_index(input logic [1:0] bank, input logic [8:0] conn, input logic [7:0] psn_low);
    logic [7:0] x;
    logic [7:0] u;
    logic [7:0] offset;
    x = conn[7:0];
    u = 8'd0;
    offset = 8'd0;
    case (bank)
      2'd0: begin
        u = {x[0], x[1], x[2], x[3], x[4], x[5], x[6], x[7]};
        offset = u ^ (conn[8] ? 8'h5A : 8'h00);
      end
      2'd1: begin
        u = {x[3:0], x[7:4]};
        offset = u ^ {u[4:0], 3'b000} ^ (conn[8] ? 8'hC3 : 8'h00);
      end
      2'd2: begin
        u = {x[4], x[5], x[6], x[7], x[0], x[1], x[2], x[3]};
        offset = u ^ {u[5:0], 2'b00} ^ (conn[8] ? 8'h96 : 8'h00);
      end
      default: begin
        u = x;
        offset = u ^ {u[6:0], 1'b0} ^ {u[2:0], 5'b00000} ^ (conn[8] ? 8'h3C : 8'h00);
      end
    endcase
    return psn_low + offset;
  endfunction

  // SEND-SIDE QUEUES
  logic [1:0]        head_valid;
  logic [1:0]        head_ack;
  logic [1:0][8:0]   head_conn;
  logic [1:0][23:0]  head_psn;
  logic [1:0][32:0]  head_key;
  logic [1:0]        queue_pop;
  logic [1:0][2:0]   queue_depth;
  logic              ind_pending;
  logic              ind_busy;
  logic              hold;

  assign hold = ind_pending | ind_busy;

  for (genvar l = 0; l < 2; l++) begin : g_queue
    lre_send_queue u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .snd_valid (snd_valid[l]),
        .snd_ack   (snd_ack[l]),
        .snd_conn  (snd_conn[l]),
        .snd_psn   (snd_psn[l]),
        .snd_ready (snd_ready[l]),
        .head_valid(head_valid[l]),
        .head_ack  (head_ack[l]),
        .head_conn (head_conn[l]),
        .head_psn  (head_psn[l]),
        .depth     (queue_depth[l]),
        .pop       (queue_pop[l])
    );
    assign head_key[l] = {head_conn[l], head_psn[l]};
  end

  // DESCRIPTOR BUFFER
  logic [1:0]        entry_valid;
  logic [1:0]        entry_try;
  logic [1:0][127:0] entry_data;
  logic [1:0][32:0]  entry_key;
  logic [1:0]        buffer_issue;
  logic [1:0]        buffer_commit;
  logic [1:0]        buffer_remove;
  logic [1:0]        buffer_release;
  logic [1:0]        buffer_full_wait;
  logic [1:0]        pin_next;
  logic              freed;
  logic              write_pick;

  lre_desc_buffer u_buffer (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .engine_ready          (engine_ready),
      .hold                  (hold),
      .desc_valid            (desc_valid),
      .desc_data             (desc_data),
      .desc_ready            (desc_ready),
      .entry_valid           (entry_valid),
      .entry_try             (entry_try),
      .write_pick            (write_pick),
      .entry_data            (entry_data),
      .issue                 (buffer_issue),
      .commit                (buffer_commit),
      .remove                (buffer_remove),
      .release_entry         (buffer_release),
      .full_wait             (buffer_full_wait),
      .freed                 (freed),
      .pin_next              (pin_next),
      .ev_descriptors_written(ev_descriptors_written),
      .ev_desc_ready_low     (ev_desc_ready_low),
      .ev_set_full_waits     (ev_set_full_waits)
  );

  assign entry_key[0] = entry_data[0][127:95];
  assign entry_key[1] = entry_data[1][127:95];

  // STAGE REGISTERS
  logic                st2_valid;
  logic [2:0]          st2_op;
  logic [32:0]         st2_key;
  logic [3:0][7:0]     st2_idx;
  logic                st2_entry;
  logic                st2_ind_write;
  logic [1:0]          st2_ind_bank;

  logic                st3_valid;
  logic [2:0]          st3_op;
  logic [32:0]         st3_key;
  logic [3:0][7:0]     st3_idx;
  logic [3:0]          st3_occ;
  logic [1:0]          st3_buf_hit;
  logic                st3_entry;
  logic [3:0]          st3_set;
  logic                st3_ind_write;
  logic [1:0]          st3_ind_bank;

  logic                st4_valid;
  logic [2:0]          st4_op;
  logic [32:0]         st4_key;
  logic [3:0][7:0]     st4_idx;
  logic [3:0]          st4_occ;
  logic [1:0]          st4_buf_hit;
  logic                st4_entry;
  logic                st4_ind_write;
  logic [1:0]          st4_ind_bank;

  logic                st5_valid;
  logic [2:0]          st5_op;
  logic [32:0]         st5_key;
  logic [3:0][7:0]     st5_idx;
  logic [3:0]          st5_occ;
  logic [3:0]          st5_hit;
  logic [1:0]          st5_buf_hit;
  logic                st5_entry;
  logic                st5_ind_write;
  logic [1:0]          st5_ind_bank;

  logic                st6_valid;
  logic                st6_entry;
  logic [3:0][7:0]     st6_idx;
  logic [3:0][3:0][7:0] st6_alt;

  logic                st7_valid;
  logic                st7_entry;
  logic [3:0][7:0]     st7_idx;
  logic [3:0][3:0][7:0] st7_alt;
  logic [3:0][3:0]     st7_free;

  logic [3:0][127:0]   capture;

  logic [3:0]          hist1_clear;
  logic [3:0][7:0]     hist1_idx;
  logic [3:0]          hist2_clear;
  logic [3:0][7:0]     hist2_idx;

  logic                reloc_pending;
  logic                rw_entry;
  logic [1:0]          rw_old_bank;
  logic [7:0]          rw_old_set;
  logic [1:0]          rw_new_bank;
  logic [7:0]          rw_new_set;
  logic [127:0]        mover;

  logic                ind_write_q;
  logic [9:0]          ind_addr_q;
  logic [32:0]         ind_key_q;
  logic                last_lane;

  logic [3:0]          ram_ce;
  logic [3:0]          ram_we;
  logic [3:0][7:0]     ram_addr;
  logic [3:0][127:0]   ram_wd;
  logic [3:0][127:0]   ram_rd;

  // ISSUE
  logic                reloc_active;
  logic                write_ahead;
  logic                ind_request;
  logic [1:0][2:0]     lookups_ahead;
  logic                ind_go;
  logic                rw_go;
  logic [2:0]          pulls_in_flight;
  logic [2:0]          resend_occupancy;
  logic                pull_credit;
  logic                pull_hold;
  logic [1:0]          eligible;
  logic                lane_pick;
  logic                lookup_go;
  logic                write_sel;
  logic                write_go;
  logic [1:0][3:0][7:0] lane_idx;
  logic [3:0][7:0]     write_idx;
  logic [3:0][7:0]     ind_idx;
  logic [32:0]         write_key;

  assign reloc_active = reloc_pending
      | (st2_valid & (st2_op == OP_RELOC_WRITE))
      | (st3_valid & (st3_op == OP_RELOC_READ))
      | (st4_valid & (st4_op == OP_RELOC_READ))
      | (st5_valid & (st5_op == OP_RELOC_READ))
      | st6_valid
      | st7_valid;
  // An indirect access follows the lookups queued before its request and waits for a relocation to end, because
  // a free between the relocation's read and write would let the moving entry outlive it. Descriptor writes stop at
  // the request, so none can start a relocation. The send-side queues stay open and later lookups go on, so the
  // decoder never stops reading for the access.
  assign write_ahead = st2_valid & (st2_op == OP_WRITE);
  assign ind_go = ind_pending & (lookups_ahead == 6'd0) & !reloc_active & !write_ahead;
  assign rw_go = reloc_pending & !ind_busy;

  assign pulls_in_flight = {2'b00, st2_valid & (st2_op == OP_PULL)}
      + {2'b00, st3_valid & (st3_op == OP_PULL)}
      + {2'b00, st4_valid & (st4_op == OP_PULL)}
      + {2'b00, st5_valid & (st5_op == OP_PULL)};
  assign pull_credit = ({1'b0, resend_occupancy} + {1'b0, pulls_in_flight}) < 4'(RESEND_SLOTS);

  // No PULL is issued in the two cycles after a write, because that write may turn into a
  // relocation read whose captured occupants must stay in place until the move is chosen.
  assign pull_hold = (st2_valid & (st2_op == OP_WRITE)) | (st3_valid & (st3_op == OP_RELOC_READ));

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      eligible[l] = head_valid[l] && !ind_busy && (head_ack[l] || (pull_credit && !pull_hold));
    end
  end

  assign lane_pick = eligible[1] & (!eligible[0] | !last_lane);
  assign lookup_go = (eligible != 2'b00) & !rw_go & !ind_go;
  assign write_sel = write_pick;
  assign write_go = (entry_try != 2'b00) & !reloc_active & !hold & !rw_go & !lookup_go;

  assign queue_pop[0] = lookup_go & !lane_pick;
  assign queue_pop[1] = lookup_go & lane_pick;
  assign buffer_issue[0] = write_go & !write_sel;
  assign buffer_issue[1] = write_go & write_sel;

  assign write_key = entry_key[write_sel];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lane_idx[0][b] = set_index(b[1:0], head_conn[0], head_psn[0][7:0]);
      lane_idx[1][b] = set_index(b[1:0], head_conn[1], head_psn[1][7:0]);
      write_idx[b] = set_index(b[1:0], write_key[32:24], write_key[7:0]);
      ind_idx[b] = set_index(b[1:0], ind_key_q[32:24], ind_key_q[7:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st2_valid <= 1'b0;
      last_lane <= 1'b0;
    end else begin
      st2_valid <= ind_go | rw_go | lookup_go | write_go;
      if (lookup_go) begin
        last_lane <= lane_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ind_go) begin
      st2_op <= OP_IND;
      st2_key <= ind_key_q;
      st2_ind_write <= ind_write_q;
      st2_ind_bank <= ind_addr_q[9:8];
      for (int b = 0; b < 4; b++) begin
        st2_idx[b] <= ind_write_q ? ind_idx[b] : ind_addr_q[7:0];
      end
    end else if (rw_go) begin
      st2_op <= OP_RELOC_WRITE;
      st2_entry <= rw_entry;
      for (int b = 0; b < 4; b++) begin
        st2_idx[b] <= (b[1:0] == rw_old_bank) ? rw_old_set : rw_new_set;
      end
    end else if (lookup_go) begin
      st2_op <= head_ack[lane_pick] ? OP_ACK : OP_PULL;
      st2_key <= head_key[lane_pick];
      st2_idx <= lane_idx[lane_pick];
    end else begin
      st2_op <= OP_WRITE;
      st2_key <= write_key;
      st2_idx <= write_idx;
      st2_entry <= write_sel;
    end
  end

  // FLAGS
  logic [3:0]           occ_raw;
  logic [3:0][3:0]      alt_occupied;
  logic [3:0]           st5_clear;

  lre_ring_flags u_flags (
      .clk          (clk),
      .rst_n        (rst_n),
      .set_valid    (st3_valid ? st3_set : 4'b0000),
      .set_index    (st3_idx),
      .clear_valid  (st5_clear),
      .clear_index  (st5_idx),
      .read_index   (st2_idx),
      .read_occupied(occ_raw),
      .alt_index    (st6_alt),
      .alt_occupied (alt_occupied),
      .freed        (freed)
  );

  // STAGE 2: CANDIDATES, BUFFER COMPARE, WAY CHOICE
  // The write one stage ahead sets its flag only at the end of stage 3, so its set is merged here.
  logic [3:0]  occ;
  logic [1:0]  buf_hit;
  logic        is_lookup;
  logic        is_write;
  logic        is_rw;
  logic        is_ind;
  logic        entry_ok;
  logic [3:0]  way;
  logic        write_commit;
  logic        write_reloc;
  logic        write_release;
  logic        rw_hazard;
  logic        rw_ok;
  logic        rw_release;
  logic [32:0] mover_key;
  logic [3:0]  rw_banks;
  logic [3:0]  set_next;

  assign mover_key = mover[127:95];
  assign is_lookup = st2_valid & ((st2_op == OP_PULL) | (st2_op == OP_ACK));
  assign is_write = st2_valid & (st2_op == OP_WRITE);
  assign is_rw = st2_valid & (st2_op == OP_RELOC_WRITE);
  assign is_ind = st2_valid & (st2_op == OP_IND);
  assign entry_ok = entry_valid[st2_entry];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      occ[b] = occ_raw[b] | (st3_valid & st3_set[b] & (st3_idx[b] == st2_idx[b]));
    end
    for (int e = 0; e < 2; e++) begin
      buf_hit[e] = is_lookup & entry_valid[e] & (entry_key[e] == st2_key);
    end
    way[0] = !occ[0];
    way[1] = occ[0] & !occ[1];
    way[2] = occ[0] & occ[1] & !occ[2];
    way[3] = occ[0] & occ[1] & occ[2] & !occ[3];
    for (int b = 0; b < 4; b++) begin
      rw_banks[b] = (b[1:0] == rw_old_bank) | (b[1:0] == rw_new_bank);
    end
  end

  assign write_commit = is_write & entry_ok & !reloc_active & (way != 4'b0000);
  assign write_reloc = is_write & entry_ok & !reloc_active & (way == 4'b0000);
  assign write_release = is_write & !(entry_ok & !reloc_active);

  // An ACK ahead of the relocation write that matches the moving entry would free the old place
  // after the new descriptor has taken it, so the relocation is given up and the write retried.
  assign rw_hazard = (st3_valid & (st3_op == OP_ACK) & (st3_key == mover_key))
      | (st4_valid & (st4_op == OP_ACK) & (st4_key == mover_key))
      | (st5_valid & (st5_op == OP_ACK) & (st5_key == mover_key));
  assign rw_ok = is_rw & entry_ok & occ[rw_old_bank] & !occ[rw_new_bank] & !rw_hazard;
  assign rw_release = is_rw & !rw_ok;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      buffer_commit[e] = (write_commit | rw_ok) & (st2_entry == e[0]);
      buffer_release[e] = (write_release | rw_release) & (st2_entry == e[0]);
      buffer_remove[e] = buf_hit[e] & (st2_op == OP_ACK);
    end
    for (int b = 0; b < 4; b++) begin
      set_next[b] = (write_commit & way[b]) | (rw_ok & (b[1:0] == rw_new_bank));
    end
  end

  // SRAM INPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 4'b0000;
      ram_we <= 4'b0000;
    end else begin
      for (int b = 0; b < 4; b++) begin
        ram_ce[b] <= is_lookup | write_reloc | (write_commit & way[b]) | (rw_ok & rw_banks[b])
            | (is_ind & (st2_ind_write | (st2_ind_bank == b[1:0])));
        ram_we[b] <= (write_commit & way[b]) | (rw_ok & rw_banks[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      ram_addr[b] <= st2_idx[b];
      if (is_write | is_rw) begin
        ram_wd[b] <= (is_rw & (b[1:0] == rw_new_bank)) ? mover : entry_data[st2_entry];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    lre_ram_256x128 u_ram (
        .clk    (clk),
        .ce_in  (ram_ce[b]),
        .we_in  (ram_we[b]),
        .addr_in(ram_addr[b]),
        .wd_in  (ram_wd[b]),
        .rd_out (ram_rd[b])
    );
  end

  // STAGE 3: SRAM ACCESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st3_valid <= 1'b0;
      ev_relocations <= 1'b0;
    end else begin
      st3_valid <= st2_valid;
      ev_relocations <= rw_ok;
    end
  end

  always_ff @(posedge clk) begin
    st3_op <= write_reloc ? OP_RELOC_READ : st2_op;
    st3_key <= st2_key;
    st3_idx <= st2_idx;
    st3_occ <= occ;
    st3_buf_hit <= buf_hit;
    st3_entry <= st2_entry;
    st3_set <= set_next;
    st3_ind_write <= st2_ind_write;
    st3_ind_bank <= st2_ind_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st4_valid <= 1'b0;
    end else begin
      st4_valid <= st3_valid;
    end
  end

  always_ff @(posedge clk) begin
    st4_op <= st3_op;
    st4_key <= st3_key;
    st4_idx <= st3_idx;
    st4_occ <= st3_occ;
    st4_buf_hit <= st3_buf_hit;
    st4_entry <= st3_entry;
    st4_ind_write <= st3_ind_write;
    st4_ind_bank <= st3_ind_bank;
  end

  // STAGE 4: WAY COMPARE
  // Flags were sampled in stage 2, so clears made since then by operations ahead are applied here.
  logic [3:0][32:0]     read_key;
  logic [3:0]           key_match;
  logic [3:0]           recent_clear;
  logic [3:0]           hit;
  logic                 capture_load;

  for (genvar b = 0; b < 4; b++) begin : g_read_key
    assign read_key[b] = ram_rd[b][127:95];
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      key_match[b] = read_key[b] == st4_key;
      recent_clear[b] = (st5_clear[b] & (st5_idx[b] == st4_idx[b]))
          | (hist1_clear[b] & (hist1_idx[b] == st4_idx[b]))
          | (hist2_clear[b] & (hist2_idx[b] == st4_idx[b]));
      hit[b] = st4_occ[b] & !recent_clear[b] & key_match[b];
    end
  end

  assign capture_load = st4_valid & ((st4_op == OP_PULL) | (st4_op == OP_RELOC_READ) | (st4_op == OP_IND));

  always_ff @(posedge clk) begin
    if (capture_load) begin
      capture <= ram_rd;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st5_valid <= 1'b0;
    end else begin
      st5_valid <= st4_valid;
    end
  end

  always_ff @(posedge clk) begin
    st5_op <= st4_op;
    st5_key <= st4_key;
    st5_idx <= st4_idx;
    st5_occ <= st4_occ & ~recent_clear;
    st5_hit <= hit;
    st5_buf_hit <= st4_buf_hit;
    st5_entry <= st4_entry;
    st5_ind_write <= st4_ind_write;
    st5_ind_bank <= st4_ind_bank;
  end

  // STAGE 5: SELECT, CLEAR, RELOCATION PLACES
  // An indirect write frees the descriptor that it names by key, wherever it is held, as an ACK does: a relocation
  // may have moved it since software read its tag, and the descriptor that took its old place stays.
  logic         st5_pull;
  logic         st5_ack;
  logic         found;
  logic [3:0]   pick_bank;
  logic [1:0]   pick_entry;
  logic [127:0] resend_data;
  logic         resend_push;

  assign st5_pull = st5_valid & (st5_op == OP_PULL);
  assign st5_ack = st5_valid & (st5_op == OP_ACK);
  assign found = (st5_hit != 4'b0000) | (st5_buf_hit != 2'b00);
  assign resend_push = st5_pull & found;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      st5_clear[b] = st5_valid & (((st5_op == OP_ACK) & st5_hit[b])
          | ((st5_op == OP_IND) & st5_ind_write & st5_hit[b]));
    end
    pick_bank[0] = st5_hit[0];
    pick_bank[1] = st5_hit[1] & !st5_hit[0];
    pick_bank[2] = st5_hit[2] & (st5_hit[1:0] == 2'b00);
    pick_bank[3] = st5_hit[3] & (st5_hit[2:0] == 3'b000);
    pick_entry[0] = (st5_hit == 4'b0000) & st5_buf_hit[0];
    pick_entry[1] = (st5_hit == 4'b0000) & !st5_buf_hit[0] & st5_buf_hit[1];
    resend_data = 128'd0;
    for (int b = 0; b < 4; b++) begin
      resend_data = resend_data | ({128{pick_bank[b]}} & capture[b]);
    end
    for (int e = 0; e < 2; e++) begin
      resend_data = resend_data | ({128{pick_entry[e]}} & entry_data[e]);
    end
  end

  lre_resend_queue u_resend (
      .clk         (clk),
      .rst_n       (rst_n),
      .push        (resend_push),
      .push_data   (resend_data),
      .resend_valid(resend_valid),
      .resend_desc (resend_desc),
      .resend_ready(resend_ready),
      .occupancy   (resend_occupancy)
  );

  // Buffer entries that a PULL in flight will resend from are not reloaded.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      pin_next[e] = (is_lookup & (st2_op == OP_PULL) & buf_hit[e])
          | (st3_valid & (st3_op == OP_PULL) & st3_buf_hit[e])
          | (st4_valid & (st4_op == OP_PULL) & st4_buf_hit[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist1_clear <= 4'b0000;
      hist2_clear <= 4'b0000;
      ev_pulls_served <= 1'b0;
      ev_stale_pulls <= 1'b0;
      ev_stale_acks <= 1'b0;
      rr_ind_done <= 1'b0;
      st6_valid <= 1'b0;
    end else begin
      hist1_clear <= st5_clear;
      hist2_clear <= hist1_clear;
      ev_pulls_served <= st5_pull & found;
      ev_stale_pulls <= st5_pull & !found;
      ev_stale_acks <= st5_ack & !found;
      rr_ind_done <= st5_valid & (st5_op == OP_IND);
      st6_valid <= st5_valid & (st5_op == OP_RELOC_READ);
    end
  end

  // Places of the four occupants in the other banks
  logic [3:0][3:0][7:0] alt_next;
  logic [3:0][32:0]     capture_key;

  for (genvar i = 0; i < 4; i++) begin : g_occupant
    assign capture_key[i] = capture[i][127:95];

    for (genvar j = 0; j < 4; j++) begin : g_place
      localparam logic [1:0] BANK = j;

      assign alt_next[i][j] = set_index(BANK, capture_key[i][32:24], capture_key[i][7:0]);
    end
  end

  always_ff @(posedge clk) begin
    hist1_idx <= st5_idx;
    hist2_idx <= hist1_idx;
    if (st5_valid & (st5_op == OP_RELOC_READ)) begin
      st6_entry <= st5_entry;
      st6_idx <= st5_idx;
      st6_alt <= alt_next;
    end
  end

  // STAGE 6: RELOCATION TARGETS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st7_valid <= 1'b0;
    end else begin
      st7_valid <= st6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (st6_valid) begin
      st7_entry <= st6_entry;
      st7_idx <= st6_idx;
      st7_alt <= st6_alt;
      st7_free <= ~alt_occupied;
    end
  end

  // INDIRECT ACCESS
  // Replay entry word: occupied at bit 63, stored connection at [32:24] and PSN at [23:0].
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_ind_rdata <= 64'd0;
    end else if (st5_valid & (st5_op == OP_IND)) begin
      rr_ind_rdata <= {st5_occ[st5_ind_bank], 30'd0, capture_key[st5_ind_bank]};
    end
  end

  assign ind_request = ind_valid & rr_ind_sel & !hold;

  // Lookups queued at the request, per lane
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (!rst_n) begin
        lookups_ahead[l] <= 3'd0;
      end else if (ind_request) begin
        lookups_ahead[l] <= queue_depth[l] - {2'b00, queue_pop[l]};
      end else if (queue_pop[l] & (lookups_ahead[l] != 3'd0)) begin
        lookups_ahead[l] <= lookups_ahead[l] - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ind_pending <= 1'b0;
      ind_busy <= 1'b0;
    end else begin
      if (ind_request) begin
        ind_pending <= 1'b1;
      end else if (ind_go) begin
        ind_pending <= 1'b0;
      end
      if (ind_go) begin
        ind_busy <= 1'b1;
      end else if (st5_valid & (st5_op == OP_IND)) begin
        ind_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ind_request) begin
      ind_write_q <= ind_write;
      ind_addr_q <= ind_addr;
      ind_key_q <= ind_key;
    end
  end

  // STAGE 7: RELOCATION CHOICE
  // The first occupant, in bank order, with a free place in another bank moves there.
  logic [3:0]      occupant_free [4];
  logic [3:0][7:0] occupant_sets [4];
  logic [3:0]      move [4];
  logic [3:0]      move_from;
  logic            move_found;
  logic [127:0]    move_data;
  logic [1:0]      move_old_bank;
  logic [1:0]      move_new_bank;
  logic [7:0]      move_new_set;

  for (genvar i = 0; i < 4; i++) begin : g_choice
    assign occupant_free[i] = st7_free[i];
    assign occupant_sets[i] = st7_alt[i];
  end

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < 4; i++) begin
      move[i] = 4'b0000;
      for (int j = 0; j < 4; j++) begin
        if ((i != j) && occupant_free[i][j] && !taken) begin
          move[i][j] = 1'b1;
          taken = 1'b1;
        end
      end
    end
    move_found = taken;
    move_data = 128'd0;
    move_old_bank = 2'd0;
    move_new_bank = 2'd0;
    move_new_set = 8'd0;
    for (int i = 0; i < 4; i++) begin
      move_from[i] = move[i] != 4'b0000;
      move_data = move_data | ({128{move_from[i]}} & capture[i]);
      for (int j = 0; j < 4; j++) begin
        if (move[i][j]) begin
          move_old_bank = i[1:0];
          move_new_bank = j[1:0];
          move_new_set = occupant_sets[i][j];
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      buffer_full_wait[e] = st7_valid & !move_found & (st7_entry == e[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reloc_pending <= 1'b0;
    end else if (st7_valid & move_found) begin
      reloc_pending <= 1'b1;
    end else if (rw_go) begin
      reloc_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (st7_valid & move_found) begin
      mover <= move_data;
      rw_entry <= st7_entry;
      rw_old_bank <= move_old_bank;
      rw_old_set <= st7_idx[move_old_bank];
      rw_new_bank <= move_new_bank;
      rw_new_set <= move_new_set;
    end
  end

endmodule
