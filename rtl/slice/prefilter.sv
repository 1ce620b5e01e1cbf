// Packet scan at 8 bytes a cycle: fragment hashes, filter bitmaps and literal lookup.
module prefilter (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [31:0][7:0]    slot_base,
  input  logic [31:0][13:0]   slot_len,
  input  logic [31:0]         slot_closed,
  input  logic [5:0]          alloc_ptr,

  output logic                win_req,
  output logic [9:0]          win_word,
  input  logic                win_grant,
  input  logic [127:0]        win_rdata,

  input  logic [2:0][511:0]   filter,
  input  logic [11:0]         longest_span,
  input  logic                lit_we,
  input  logic [7:0]          lit_addr,
  input  logic [63:0]         lit_wdata,

  output logic                hit_valid,
  input  logic                hit_ready,
  output logic [4:0]          hit_slot,
  output logic [7:0]          hit_base,
  output logic [13:0]         hit_anchor,
  output logic [49:0]         hit_info,

  input  logic [7:0]          retire_row,
  output logic                row_block,
  input  logic [5:0]          head_ptr,
  output logic                head_busy
);

  // WORD QUEUE
  // Eight entries in scan order, 16 cycles of scan. A run of row writes on
  // consecutive cycles holds every bank; the top holds 256 row credits, one
  // for each row of the window, so a run lasts up to 256 cycles, and the
  // queue hides the first 16 of them from the scan. An entry is a window word
  // with its packet position, or a marker that ends a packet whose last byte
  // was fetched before the packet closed.
  localparam int QUEUE = 8;
  localparam int QW    = $clog2(QUEUE);

  logic [QW:0]              q_count_q;
  logic [QW-1:0]            q_wr_q;
  logic [QUEUE-1:0]         q_rd_hot_q;   // read entry, one-hot
  logic [QUEUE-1:0][127:0]  q_data;
  logic [QUEUE-1:0][4:0]    q_slot_q;
  logic [QUEUE-1:0][7:0]    q_base_q;
  logic [QUEUE-1:0][9:0]    q_word_q;
  logic [QUEUE-1:0][4:0]    q_bytes_q;
  logic [QUEUE-1:0]         q_last_q;
  logic [QUEUE-1:0]         q_mark_q;
  logic [QUEUE-1:0][7:0]    q_hold_q;

  logic               q_pop;
  logic               q_arrive;
  logic               q_mark;

  // FETCH
  logic [5:0]   rq_ptr_q;
  logic [10:0]  rq_word_q;
  logic         rq_fresh_q;
  logic         rq_open_q;
  logic [7:0]   rq_base_q;
  logic [13:0]  rq_len_q;
  logic         rq_closed_q;

  logic         req_valid_q;
  logic [9:0]   req_addr_q;
  logic [4:0]   req_slot_q;
  logic [7:0]   req_base_q;
  logic [9:0]   req_word_q;
  logic [4:0]   req_bytes_q;
  logic         req_last_q;
  logic [7:0]   req_hold_q;

  logic         inflight_q;
  logic [4:0]   fl_slot_q;
  logic [7:0]   fl_base_q;
  logic [9:0]   fl_word_q;
  logic [4:0]   fl_bytes_q;
  logic         fl_last_q;
  logic [7:0]   fl_hold_q;

  logic [14:0]  rq_first;
  logic [14:0]  rq_rest;
  logic         rq_avail;
  logic [QW:0]  in_use;
  logic         rq_load;
  logic         rq_next_slot;
  logic         rq_final;
  logic [7:0]   rq_hold_rows;

  // The slot view is one cycle old, and a pointer move makes it stale for
  // one more cycle, so nothing is fetched in that cycle.
  always_ff @(posedge clk) begin
    rq_open_q   <= (rq_ptr_q != alloc_ptr);
    rq_base_q   <= slot_base[rq_ptr_q[4:0]];
    rq_len_q    <= slot_len[rq_ptr_q[4:0]];
    rq_closed_q <= slot_closed[rq_ptr_q[4:0]];
  end

  assign rq_first = {rq_word_q, 4'h0};
  assign rq_rest  = {1'b0, rq_len_q} - rq_first;
  assign rq_avail = ({1'b0, rq_len_q} > rq_first);
  assign rq_final = rq_closed_q && (rq_rest <= 15'd16);

  // Groups keep rows from the longest reverse span before the word start,
  // clipped to the packet, until the literal table has resolved them.
  assign rq_hold_rows = (rq_first > {3'b000, longest_span}) ?
                        8'((rq_first - {3'b000, longest_span}) >> 6) : 8'd0;

  assign in_use  = q_count_q + (QW+1)'(inflight_q) + (QW+1)'(req_valid_q);

  assign rq_load = rq_open_q && rq_fresh_q && rq_avail &&
                   (!req_valid_q || win_grant) && (in_use < (QW+1)'(QUEUE));
  assign q_mark  = rq_open_q && rq_fresh_q && !rq_avail && rq_closed_q &&
                   !req_valid_q && !inflight_q && (q_count_q != (QW+1)'(QUEUE));
  assign rq_next_slot = (rq_load && rq_final) || q_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_ptr_q    <= '0;
      rq_word_q   <= '0;
      rq_fresh_q  <= 1'b0;
      req_valid_q <= 1'b0;
      inflight_q  <= 1'b0;
    end else begin
      rq_fresh_q <= !rq_next_slot;
      inflight_q <= req_valid_q && win_grant;
      if (rq_next_slot) begin
        rq_ptr_q  <= rq_ptr_q + 6'd1;
        rq_word_q <= '0;
      end else if (rq_load) begin
        rq_word_q <= rq_word_q + 11'd1;
      end
      if (rq_load)        req_valid_q <= 1'b1;
      else if (win_grant) req_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_addr_q <= '0;
    end else if (rq_load) begin
      req_addr_q <= {rq_base_q, 2'b00} + rq_word_q[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rq_load) begin
      req_slot_q  <= rq_ptr_q[4:0];
      req_base_q  <= rq_base_q;
      req_word_q  <= rq_word_q[9:0];
      req_bytes_q <= (rq_rest >= 15'd16) ? 5'd16 : rq_rest[4:0];
      req_last_q  <= rq_final;
      req_hold_q  <= rq_base_q + rq_hold_rows;
    end
    if (req_valid_q && win_grant) begin
      fl_slot_q  <= req_slot_q;
      fl_base_q  <= req_base_q;
      fl_word_q  <= req_word_q;
      fl_bytes_q <= req_bytes_q;
      fl_last_q  <= req_last_q;
      fl_hold_q  <= req_hold_q;
    end
  end

  assign win_req  = req_valid_q;
  assign win_word = req_addr_q;

  // QUEUE WRITE
  assign q_arrive = inflight_q;

  for (genvar i = 0; i < QUEUE; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data_q;

    rex_clock_gate u_gate (
      .clk       (clk),
      .enable    (q_arrive && (q_wr_q == QW'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= win_rdata;
    end

    assign q_data[i] = data_q;
  end

  always_ff @(posedge clk) begin
    if (q_arrive) begin
      q_slot_q[q_wr_q]  <= fl_slot_q;
      q_base_q[q_wr_q]  <= fl_base_q;
      q_word_q[q_wr_q]  <= fl_word_q;
      q_bytes_q[q_wr_q] <= fl_bytes_q;
      q_last_q[q_wr_q]  <= fl_last_q;
      q_hold_q[q_wr_q]  <= fl_hold_q;
      q_mark_q[q_wr_q]  <= 1'b0;
    end else if (q_mark) begin
      q_slot_q[q_wr_q]  <= rq_ptr_q[4:0];
      q_last_q[q_wr_q]  <= 1'b1;
      q_mark_q[q_wr_q]  <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_count_q  <= '0;
      q_wr_q     <= '0;
      q_rd_hot_q <= QUEUE'(1);
    end else begin
      if (q_arrive || q_mark) q_wr_q     <= q_wr_q + QW'(1);
      if (q_pop)              q_rd_hot_q <= {q_rd_hot_q[QUEUE-2:0], q_rd_hot_q[QUEUE-1]};
      q_count_q <= q_count_q + (QW+1)'(q_arrive || q_mark) - (QW+1)'(q_pop);
    end
  end

  // FRONT ENTRY
  // The read pointer is one-hot, so each entry's select drives only that
  // entry's bits and the read is a plain AND-OR.
  logic [127:0] front_data;
  logic [4:0]   front_slot;
  logic [7:0]   front_base;
  logic [9:0]   front_word;
  logic [4:0]   front_bytes;
  logic         front_last;
  logic         front_is_mark;
  logic [7:0]   front_hold;

  always_comb begin
    front_data    = '0;
    front_slot    = '0;
    front_base    = '0;
    front_word    = '0;
    front_bytes   = '0;
    front_last    = 1'b0;
    front_is_mark = 1'b0;
    front_hold    = '0;
    for (int i = 0; i < QUEUE; i++) begin
      if (q_rd_hot_q[i]) begin
        front_data    = front_data | q_data[i];
        front_slot    = front_slot | q_slot_q[i];
        front_base    = front_base | q_base_q[i];
        front_word    = front_word | q_word_q[i];
        front_bytes   = front_bytes | q_bytes_q[i];
        front_last    = front_last | q_last_q[i];
        front_is_mark = front_is_mark | q_mark_q[i];
        front_hold    = front_hold | q_hold_q[i];
      end
    end
  end

  // GROUP SELECT
  logic        stall;
  logic        consume;
  logic        half_q;
  logic [5:0]  scan_ptr_q;
  logic        word_done;
  logic [63:0] half_bytes;
  logic [4:0]  half_count;
  logic [13:0] group_off;
  logic [2:0][7:0] carry_q;
  logic [10:0][7:0] span;
  logic [7:0]  lane_valid;

  assign consume      = (q_count_q != '0) && !stall;
  assign word_done    = front_is_mark || half_q || (front_bytes <= 5'd8);
  assign q_pop        = consume && word_done;

  assign half_bytes = half_q ? front_data[127:64] : front_data[63:0];
  assign half_count = half_q ? (front_bytes - 5'd8) : front_bytes;
  assign group_off  = {front_word, half_q, 3'b000};

  always_comb begin
    for (int k = 0; k < 3; k++) span[k] = carry_q[k];
    for (int k = 0; k < 8; k++) span[k + 3] = half_bytes[8*k +: 8];
    for (int i = 0; i < 8; i++) begin
      lane_valid[i] = (5'(i) < half_count) && !((group_off == 14'd0) && (i < 3));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_q     <= 1'b0;
      scan_ptr_q <= '0;
    end else if (consume) begin
      half_q <= !word_done;
      if (word_done && front_last) scan_ptr_q <= scan_ptr_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && !front_is_mark) begin
      for (int k = 0; k < 3; k++) carry_q[k] <= span[k + 8];
    end
  end

  // SCAN POSITION
  // The next word to scan of the packet under scan, and the rows before it
  // that no group of it can need: those before the word start less the
  // longest reverse span, clipped to the packet (the hold that groups carry).
  logic [9:0]  scan_word_q;
  logic [7:0]  scan_rows_q;
  logic [13:0] next_first;
  logic [7:0]  next_rows;

  assign next_first = {scan_word_q + 10'd1, 4'h0};
  assign next_rows  = (next_first > {2'b00, longest_span}) ?
                      8'((next_first - {2'b00, longest_span}) >> 6) : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_word_q <= '0;
      scan_rows_q <= '0;
    end else if (q_pop) begin
      scan_word_q <= front_last ? 10'd0 : scan_word_q + 10'd1;
      scan_rows_q <= front_last ? 8'd0 : next_rows;
    end
  end

  // HASH STAGE
  // Fragment f of lane i is span[i] (oldest byte, bits 31:24) to span[i+3].
  logic [7:0][31:0] fragment;
  logic [7:0][31:0] mix1;
  logic [7:0][31:0] mix2;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      fragment[i] = {span[i], span[i + 1], span[i + 2], span[i + 3]};
      mix1[i] = fragment[i] ^ {fragment[i][26:0], fragment[i][31:27]}
                            ^ {fragment[i][17:0], fragment[i][31:18]}
                            ^ {fragment[i][8:0],  fragment[i][31:9]};
      mix2[i] = fragment[i] ^ {fragment[i][22:0], fragment[i][31:23]}
                            ^ {fragment[i][12:0], fragment[i][31:13]}
                            ^ {fragment[i][4:0],  fragment[i][31:5]};
    end
  end

  logic             h_valid_q;
  logic [4:0]       h_slot_q;
  logic [7:0]       h_base_q;
  logic [10:0]      h_index_q;
  logic [7:0]       h_hold_q;
  logic [7:0]       h_lanes_q;
  logic [7:0][26:0] h_filter_q;
  logic [7:0][19:0] h_literal_q;

  always_ff @(posedge clk) begin
    if (!rst_n)      h_valid_q <= 1'b0;
    else if (!stall) h_valid_q <= consume && !front_is_mark;
  end

  logic hash_clk;

  rex_clock_gate u_hash_gate (
    .clk       (clk),
    .enable    (consume && !front_is_mark),
    .scan_en   (scan_en),
    .gated_clk (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    h_slot_q  <= front_slot;
    h_base_q  <= front_base;
    h_index_q <= group_off[13:3];
    h_hold_q  <= front_hold;
    h_lanes_q <= lane_valid;
    for (int i = 0; i < 8; i++) begin
      h_filter_q[i]  <= mix1[i][26:0];
      h_literal_q[i] <= mix2[i][19:0];
    end
  end

  // FILTER STAGE
  logic             f_valid_q;
  logic [4:0]       f_slot_q;
  logic [7:0]       f_base_q;
  logic [10:0]      f_index_q;
  logic [7:0]       f_hold_q;
  logic [7:0]       f_flags_q;
  logic [7:0][7:0]  f_lit_q;
  logic [7:0][11:0] f_print_q;
  logic [27:0]      f_same_q;
  logic [27:0]      same;
  logic [7:0]       flags;
  logic [7:0][2:0]  filter_bit;
  logic             grp_ready;

  for (genvar i = 0; i < 8; i++) begin : g_lane
    for (genvar m = 0; m < 3; m++) begin : g_bitmap
      select_tree #(.SEL(9)) u_select (
        .data (filter[m]),
        .sel  (h_filter_q[i][9*m +: 9]),
        .out  (filter_bit[i][m])
      );
    end

    assign flags[i] = h_lanes_q[i] && (&filter_bit[i]);
  end

  // Lane pairs with equal literal index and fingerprint, pair (i, j) with
  // i < j at bit j(j-1)/2 + i, so the lookup forms a shared read without a
  // compare of its own.
  always_comb begin
    for (int j = 1; j < 8; j++) begin
      for (int i = 0; i < j; i++) begin
        same[j*(j-1)/2 + i] = (h_literal_q[i] == h_literal_q[j]);
      end
    end
  end

  assign stall = f_valid_q && (f_flags_q != 8'd0) && !grp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)      f_valid_q <= 1'b0;
    else if (!stall) f_valid_q <= h_valid_q;
  end

  logic flag_clk;

  rex_clock_gate u_flag_gate (
    .clk       (clk),
    .enable    (!stall && h_valid_q),
    .scan_en   (scan_en),
    .gated_clk (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    f_slot_q  <= h_slot_q;
    f_base_q  <= h_base_q;
    f_index_q <= h_index_q;
    f_hold_q  <= h_hold_q;
    f_flags_q <= flags;
    f_same_q  <= same;
    for (int i = 0; i < 8; i++) begin
      f_lit_q[i]   <= h_literal_q[i][7:0];
      f_print_q[i] <= h_literal_q[i][19:8];
    end
  end

  // LITERAL LOOKUP
  logic lit_block;
  logic lit_head;

  literal_lookup u_lookup (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .grp_valid  (f_valid_q && (f_flags_q != 8'd0)),
    .grp_ready  (grp_ready),
    .grp_slot   (f_slot_q),
    .grp_base   (f_base_q),
    .grp_index  (f_index_q),
    .grp_hold   (f_hold_q),
    .grp_flags  (f_flags_q),
    .grp_lit    (f_lit_q),
    .grp_print  (f_print_q),
    .grp_same   (f_same_q),
    .lit_we     (lit_we),
    .lit_addr   (lit_addr),
    .lit_wdata  (lit_wdata),
    .hit_valid  (hit_valid),
    .hit_ready  (hit_ready),
    .hit_slot   (hit_slot),
    .hit_base   (hit_base),
    .hit_anchor (hit_anchor),
    .hit_info   (hit_info),
    .retire_row (retire_row),
    .row_block  (lit_block),
    .head_slot  (head_ptr[4:0]),
    .head_match (lit_head)
  );

  // RETIRE AND HEAD CHECKS
  // The packet under scan holds its rows from its first byte while it is
  // open, since row credits come back only for rows of closed packets. Once
  // closed, it holds them from its next word to scan less the longest reverse
  // span. Groups keep their own hold row once they leave the scan. Both
  // compares are formed beside the slot select, which then picks one.
  logic       scan_open;
  logic [7:0] scan_row;
  logic [7:0] scan_hold_row;

  assign scan_open     = (scan_ptr_q != alloc_ptr);
  assign scan_row      = slot_base[scan_ptr_q[4:0]];
  assign scan_hold_row = retire_row - scan_rows_q;

  assign row_block = (scan_open && (slot_closed[scan_ptr_q[4:0]] ? (scan_row == scan_hold_row)
                                                                 : (scan_row == retire_row))) ||
                     (h_valid_q && (h_hold_q == retire_row)) ||
                     (f_valid_q && (f_hold_q == retire_row)) ||
                     lit_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_busy <= 1'b0;
    end else begin
      head_busy <= (scan_ptr_q == head_ptr) ||
                   (h_valid_q && (h_slot_q == head_ptr[4:0])) ||
                   (f_valid_q && (f_slot_q == head_ptr[4:0])) ||
                   lit_head;
    end
  end

endmodule
