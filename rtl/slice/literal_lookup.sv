// Group FIFO and literal table lookup with shared reads and continuation chains.
module literal_lookup (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                grp_valid,
  output logic                grp_ready,
  input  logic [4:0]          grp_slot,
  input  logic [7:0]          grp_base,
  input  logic [10:0]         grp_index,    // group offset over 8
  input  logic [7:0]          grp_hold,
  input  logic [7:0]          grp_flags,
  input  logic [7:0][7:0]     grp_lit,
  input  logic [7:0][11:0]    grp_print,
  input  logic [27:0]         grp_same,     // lane pair (i, j), i < j, at j(j-1)/2 + i

  input  logic                lit_we,
  input  logic [7:0]          lit_addr,
  input  logic [63:0]         lit_wdata,

  output logic                hit_valid,
  input  logic                hit_ready,
  output logic [4:0]          hit_slot,
  output logic [7:0]          hit_base,
  output logic [13:0]         hit_anchor,
  output logic [49:0]         hit_info,     // entry bits 61:36 and 23:0

  input  logic [7:0]          retire_row,
  output logic                row_block,
  input  logic [4:0]          head_slot,
  output logic                head_match
);

  // GROUP FIFO
  logic [3:0]             gf_valid_q;
  logic [3:0][4:0]        gf_slot;
  logic [3:0][7:0]        gf_base;
  logic [3:0][10:0]       gf_index;
  logic [3:0][7:0]        gf_hold;
  logic [3:0][7:0]        gf_flags_q;
  logic [3:0][7:0][7:0]   gf_lit;
  logic [3:0][7:0][11:0]  gf_print;
  logic [3:0][27:0]       gf_same;
  logic [1:0]             gf_wr_q;
  logic [1:0]             gf_rd_q;
  logic [2:0]             gf_count_q;

  logic gf_push;
  logic gf_pop;

  assign grp_ready = (gf_count_q != 3'd4);
  assign gf_push   = grp_valid && grp_ready;

  // SET OF THE HEAD GROUP
  // The lowest flagged lane and every other flagged lane with the same
  // literal index and fingerprint share one read.
  logic        head_valid;
  logic [7:0]  rem;
  logic [7:0]  low_hot;
  logic [27:0] head_same;
  logic [7:0]  low_lit;
  logic [11:0] low_print;
  logic [7:0]  set;
  logic [7:0]  rem_after;

  assign head_valid = (gf_count_q != 3'd0);
  assign rem        = gf_flags_q[gf_rd_q];
  assign head_same  = gf_same[gf_rd_q];

  always_comb begin
    low_hot   = rem & ~(rem - 8'd1);
    low_lit   = '0;
    low_print = '0;
    for (int i = 0; i < 8; i++) begin
      low_lit   = low_lit   | (gf_lit[gf_rd_q][i]   & {8{low_hot[i]}});
      low_print = low_print | (gf_print[gf_rd_q][i] & {12{low_hot[i]}});
    end
    for (int j = 0; j < 8; j++) begin
      set[j] = low_hot[j];
      for (int i = 0; i < j; i++) begin
        if (low_hot[i] && head_same[j*(j-1)/2 + i]) set[j] = rem[j];
      end
    end
    rem_after = rem & ~set;
  end

  // LOOKUP STAGE
  logic        lk_valid_q;
  logic [7:0]  lk_set_q;
  logic [7:0]  lk_index_q;
  logic [11:0] lk_print_q;
  logic [4:0]  lk_slot_q;
  logic [7:0]  lk_base_q;
  logic [10:0] lk_group_q;
  logic [7:0]  lk_hold_q;

  logic [63:0] entry;
  logic        entry_hit;
  logic        entry_more;

  // HIT STAGE
  logic [7:0]  ht_lanes_q;
  logic [4:0]  ht_slot_q;
  logic [7:0]  ht_base_q;
  logic [10:0] ht_group_q;
  logic [7:0]  ht_hold_q;
  logic [49:0] ht_info_q;

  logic        out_valid_q;
  logic [7:0]  out_hold_q;

  logic        out_free;
  logic        emit;
  logic [2:0]  emit_lane;
  logic [7:0]  ht_left;
  logic        stall;
  logic        issue;
  logic        read_en;
  logic [7:0]  read_addr;

  always_comb begin
    emit_lane = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (ht_lanes_q[i]) emit_lane = 3'(i);
    end
  end

  assign entry_hit  = lk_valid_q && entry[63] && (entry[35:24] == lk_print_q);
  assign entry_more = lk_valid_q && entry[62];

  assign out_free = !out_valid_q || hit_ready;
  assign emit     = (ht_lanes_q != 8'd0) && out_free;
  assign ht_left  = emit ? (ht_lanes_q & ~(8'd1 << emit_lane)) : ht_lanes_q;

  // A hit that finds the hit stage still busy re-reads the same entry, so
  // the table output is valid again in the next cycle.
  assign stall = entry_hit && (ht_left != 8'd0);
  assign issue = head_valid && (!lk_valid_q || (!stall && !entry_more));
  assign gf_pop = issue && (rem_after == 8'd0);

  always_comb begin
    read_en   = 1'b1;
    read_addr = low_lit;
    if (lk_valid_q && stall)           read_addr = lk_index_q;
    else if (lk_valid_q && entry_more) read_addr = lk_index_q + 8'd1;
    else if (!issue)                   read_en   = 1'b0;
  end

  rex_sram_256x64 u_literal (
    .clk   (clk),
    .ce    (read_en || lit_we),
    .we    (lit_we),
    .addr  (lit_we ? lit_addr : read_addr),
    .wdata (lit_wdata),
    .rdata (entry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid_q <= 1'b0;
    end else if (lk_valid_q && (stall || entry_more)) begin
      lk_valid_q <= 1'b1;
    end else begin
      lk_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (lk_valid_q && !stall && entry_more) begin
      lk_index_q <= lk_index_q + 8'd1;
    end else if (issue) begin
      lk_set_q   <= set;
      lk_index_q <= low_lit;
      lk_print_q <= low_print;
      lk_slot_q  <= gf_slot[gf_rd_q];
      lk_base_q  <= gf_base[gf_rd_q];
      lk_group_q <= gf_index[gf_rd_q];
      lk_hold_q  <= gf_hold[gf_rd_q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ht_lanes_q <= '0;
    end else if (entry_hit && !stall) begin
      ht_lanes_q <= lk_set_q;
    end else begin
      ht_lanes_q <= ht_left;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_hit && !stall) begin
      ht_slot_q  <= lk_slot_q;
      ht_base_q  <= lk_base_q;
      ht_group_q <= lk_group_q;
      ht_hold_q  <= lk_hold_q;
      ht_info_q  <= {entry[61:36], entry[23:0]};
    end
  end

  // HIT OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (emit) begin
      out_valid_q <= 1'b1;
    end else if (hit_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      hit_slot   <= ht_slot_q;
      hit_base   <= ht_base_q;
      hit_anchor <= {ht_group_q, emit_lane};
      hit_info   <= ht_info_q;
      out_hold_q <= ht_hold_q;
    end
  end

  assign hit_valid = out_valid_q;

  // GROUP FIFO UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gf_valid_q <= '0;
      gf_wr_q    <= '0;
      gf_rd_q    <= '0;
      gf_count_q <= '0;
    end else begin
      if (gf_push) begin
        gf_valid_q[gf_wr_q] <= 1'b1;
        gf_wr_q             <= gf_wr_q + 2'd1;
      end
      if (gf_pop) begin
        gf_valid_q[gf_rd_q] <= 1'b0;
        gf_rd_q             <= gf_rd_q + 2'd1;
      end
      gf_count_q <= gf_count_q + 3'(gf_push) - 3'(gf_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (issue)   gf_flags_q[gf_rd_q] <= rem_after;
    if (gf_push) gf_flags_q[gf_wr_q] <= grp_flags;
  end

  for (genvar i = 0; i < 4; i++) begin : g_group
    logic         group_clk;
    logic [219:0] group_q;

    rex_clock_gate u_gate (
      .clk       (clk),
      .enable    (gf_push && (gf_wr_q == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_q <= {grp_slot, grp_base, grp_index, grp_hold, grp_lit, grp_print, grp_same};
    end

    assign {gf_slot[i], gf_base[i], gf_index[i], gf_hold[i], gf_lit[i], gf_print[i], gf_same[i]} = group_q;
  end

  // RETIRE AND HEAD CHECKS
  always_comb begin
    row_block  = 1'b0;
    head_match = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (gf_valid_q[i] && (gf_hold[i] == retire_row)) row_block  = 1'b1;
      if (gf_valid_q[i] && (gf_slot[i] == head_slot))  head_match = 1'b1;
    end
    if (lk_valid_q && (lk_hold_q == retire_row))            row_block  = 1'b1;
    if (lk_valid_q && (lk_slot_q == head_slot))             head_match = 1'b1;
    if ((ht_lanes_q != 8'd0) && (ht_hold_q == retire_row))  row_block  = 1'b1;
    if ((ht_lanes_q != 8'd0) && (ht_slot_q == head_slot))   head_match = 1'b1;
    if (out_valid_q && (out_hold_q == retire_row))          row_block  = 1'b1;
    if (out_valid_q && (hit_slot == head_slot))             head_match = 1'b1;
  end

endmodule
