// Per-slot held matches, packet-ordered events and credit returns.
module reporter #(
  parameter int ENGINES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [2:0]                  slice_id,

  input  logic [ENGINES-1:0]          res_valid,
  input  logic [ENGINES-1:0][4:0]     res_slot,
  input  logic [ENGINES-1:0][7:0]     res_rule,
  input  logic [ENGINES-1:0][13:0]    res_start,
  input  logic [ENGINES-1:0][13:0]    res_end,
  output logic [ENGINES-1:0]          res_ack,

  input  logic [ENGINES-1:0]          eng_busy,
  input  logic [ENGINES-1:0][4:0]     eng_slot,
  input  logic                        pf_head_busy,
  input  logic                        sched_head_busy,

  input  logic [31:0][15:0]           slot_seq,
  input  logic [31:0][13:0]           slot_len,
  input  logic [5:0]                  alloc_ptr,
  output logic [5:0]                  head_ptr,

  input  logic                        evt_credit,
  output logic                        evt_valid,
  output logic [63:0]                 evt_data,
  output logic                        credit_packet
);

  // HELD MATCHES
  logic [31:0]          held_valid_q;
  logic [31:0][7:0]     held_rule;
  logic [31:0][13:0]    held_start;
  logic [31:0][13:0]    held_end;

  // QUEUED MATCHES
  // Older matches of a slot wait in a shared pool, one linked list a slot,
  // while the slot's latest match stays held for the last flag.
  localparam int POOL = 96;
  localparam int PW   = $clog2(POOL);

  logic [POOL-1:0]          pool_valid_q;
  logic [POOL-1:0][PW-1:0]  pool_next_q;
  logic [POOL-1:0][35:0]    pool_match;
  logic [31:0]              list_valid_q;
  logic [31:0][PW-1:0]      list_first_q;
  logic [31:0][PW-1:0]      list_last_q;

  // EVENT FIFO
  logic [3:0][63:0]     fifo;
  logic [1:0]           fifo_wr_q;
  logic [1:0]           fifo_rd_q;
  logic [2:0]           fifo_count_q;
  logic                 fifo_space;

  // An event decided in one cycle is written into the FIFO at the edge
  // after the next (see EVENT BUILD), so the room counts it from the start.
  logic                 ev_valid_q;

  assign fifo_space = ({1'b0, fifo_count_q} + 4'(ev_valid_q)) < 4'd4;

  // HEAD COMPLETION
  // The activity flags are registered against the head slot, so they are
  // ignored for one cycle after the head moves on. The head slot is also
  // kept one-hot, and the head's list and held flag are read through it.
  logic [4:0]  head_slot;
  logic [31:0] head_hot_q;
  logic        head_open;
  logic        head_listed;
  logic        settle_q;
  logic        eng_head_busy_q;
  logic        complete;

  assign head_slot   = head_ptr[4:0];
  assign head_open   = (head_ptr != alloc_ptr);
  assign head_listed = |(list_valid_q & head_hot_q);
  assign complete    = head_open && !settle_q && fifo_space && !head_listed &&
                       !pf_head_busy && !sched_head_busy && !eng_head_busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eng_head_busy_q <= 1'b0;
    end else begin
      eng_head_busy_q <= 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        if (eng_busy[e] && (eng_slot[e] == head_slot)) eng_head_busy_q <= 1'b1;
        if (res_valid[e] && !res_ack[e] && (res_slot[e] == head_slot)) eng_head_busy_q <= 1'b1;
      end
    end
  end

  // FREE ENTRY
  // The next free entry is chosen a cycle ahead from the registered pool,
  // leaving out the one offered in this cycle, so the entry that a result
  // takes never waits on the result selection.
  logic               free_valid_q;
  logic               free_two_q;
  logic [PW-1:0]      free_entry_q;
  logic [POOL-1:0]    free_mask;
  logic [PW-1:0]      free_next;

  always_comb begin
    free_mask = ~pool_valid_q;
    if (free_valid_q) free_mask[free_entry_q] = 1'b0;
    free_next = '0;
    for (int i = POOL - 1; i >= 0; i--) begin
      if (free_mask[i]) free_next = PW'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid_q <= 1'b1;
      free_two_q   <= 1'b1;
      free_entry_q <= '0;
    end else begin
      free_valid_q <= (free_mask != '0);
      free_two_q   <= ((free_mask & (free_mask - POOL'(1))) != '0);
      free_entry_q <= free_next;
    end
  end

  // POOL DRAIN
  // The head's list drains into the event FIFO one match a cycle.
  logic          drain;
  logic [PW-1:0] drain_entry;
  logic          drain_ends;

  logic [PW-1:0] head_last;

  always_comb begin
    drain_entry = '0;
    head_last   = '0;
    for (int i = 0; i < 32; i++) begin
      drain_entry = drain_entry | (list_first_q[i] & {PW{head_hot_q[i]}});
      head_last   = head_last | (list_last_q[i] & {PW{head_hot_q[i]}});
    end
  end

  assign drain      = head_open && head_listed && fifo_space;
  assign drain_ends = (drain_entry == head_last);

  // RESULT SELECTION
  // A result is taken when its slot holds nothing, or when the held match
  // can move to the end of the slot's list. Other slots move theirs only
  // while two entries are free, so the last entry is kept for the head,
  // whose list drains whatever the engines hold. The lowest engine wins.
  // Each engine's slot is looked up before the grant, so the grant only
  // selects among four finished answers. A result of the head slot keeps
  // the head from completing (see HEAD COMPLETION), so a take never meets
  // the completion of its own slot.
  logic [ENGINES-1:0]          for_head;
  logic [ENGINES-1:0]          slot_held;
  logic [ENGINES-1:0]          list_restart;
  logic [ENGINES-1:0][PW-1:0]  slot_last;
  logic [ENGINES-1:0]          can_take;
  logic                        take;
  logic [31:0]                 take_hot;      // slot of the take, one-hot
  logic [35:0]                 take_match;
  logic                        take_queues;
  logic                        take_restart;  // the moved match starts its slot's list
  logic [PW-1:0]               queue_last;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      for_head[e]     = (res_slot[e] == head_slot);
      slot_held[e]    = held_valid_q[res_slot[e]];
      slot_last[e]    = list_last_q[res_slot[e]];
      list_restart[e] = !list_valid_q[res_slot[e]] || (for_head[e] && drain && drain_ends);
      can_take[e]     = res_valid[e] && (!slot_held[e] || (for_head[e] ? free_valid_q : free_two_q));
    end
    res_ack    = can_take & ~(can_take - ENGINES'(1));
    take       = (can_take != '0);
    take_hot   = '0;
    take_match = '0;
    queue_last = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (res_ack[e]) begin
        take_hot   = take_hot | (32'd1 << res_slot[e]);
        take_match = take_match | {res_rule[e], res_start[e], res_end[e]};
        queue_last = queue_last | slot_last[e];
      end
    end
    take_queues  = |(res_ack & slot_held);
    take_restart = |(res_ack & list_restart);
  end

  // POOL LISTS
  // A held match that moves to the pool goes to the end of its slot's list.
  logic [35:0] moved_match;

  always_comb begin
    moved_match = '0;
    for (int i = 0; i < 32; i++) begin
      if (take_hot[i]) moved_match = moved_match | {held_rule[i], held_start[i], held_end[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_valid_q <= '0;
      list_valid_q <= '0;
    end else begin
      if (drain) pool_valid_q[drain_entry] <= 1'b0;
      if (take_queues) pool_valid_q[free_entry_q] <= 1'b1;
      for (int i = 0; i < 32; i++) begin
        if (drain && drain_ends && head_hot_q[i]) list_valid_q[i] <= 1'b0;
        if (take_queues && take_hot[i]) list_valid_q[i] <= 1'b1;
      end
    end
  end

  // An append to the head's list in the cycle that drains its last entry
  // starts the list again from the new entry.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (drain && !drain_ends && head_hot_q[i]) list_first_q[i] <= pool_next_q[drain_entry];
      if (take_queues && take_hot[i]) begin
        list_last_q[i] <= free_entry_q;
        if (take_restart) list_first_q[i] <= free_entry_q;
      end
    end
    if (take_queues && !take_restart) pool_next_q[queue_last] <= free_entry_q;
  end

  // The moved match waits a cycle in a register and is written into its
  // entry at the next edge, so the take's selection never reaches the
  // entries. The entry is claimed and linked at the take's own edge; an
  // event that reads it is built a cycle after its drain (see EVENT BUILD),
  // by which time the entry holds its match.
  logic          stage_valid_q;
  logic [PW-1:0] stage_entry_q;
  logic [35:0]   stage_match_q;

  always_ff @(posedge clk) begin
    if (!rst_n) stage_valid_q <= 1'b0;
    else        stage_valid_q <= take_queues;
  end

  always_ff @(posedge clk) begin
    if (take_queues) begin
      stage_entry_q <= free_entry_q;
      stage_match_q <= moved_match;
    end
  end

  for (genvar i = 0; i < POOL; i++) begin : g_pool
    logic        pool_clk;
    logic [35:0] match_q;

    rex_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_valid_q && (stage_entry_q == PW'(i))),
      .scan_en   (scan_en),
      .gated_clk (pool_clk)
    );

    always_ff @(posedge pool_clk) begin
      match_q <= stage_match_q;
    end

    assign pool_match[i] = match_q;
  end

  // EVENT BUILD
  // Only the head slot ever sends: its queued matches in order, then on
  // completion its held match or a no-match record. The choice is made from
  // the head's flags and registered; the event is built in the next cycle
  // from registers alone, through the registered one-hot slot and entry, and
  // written into the FIFO at the edge after. The slot's fields, its held
  // match and the drained entry stay as they are until then: a slot is
  // reused only after its last event has been sent, and a drained entry is
  // offered again two edges after its drain at the earliest.
  logic          push;
  logic          ev_drain_q;
  logic          ev_held_q;
  logic [31:0]   ev_hot_q;
  logic [PW-1:0] ev_entry_q;
  logic [63:0]   push_data;
  logic [15:0]   ev_seq;
  logic [13:0]   ev_len;
  logic [35:0]   ev_held;

  assign push = complete || drain;

  always_ff @(posedge clk) begin
    if (!rst_n) ev_valid_q <= 1'b0;
    else        ev_valid_q <= push;
  end

  always_ff @(posedge clk) begin
    if (push) begin
      ev_drain_q <= drain;
      ev_held_q  <= |(held_valid_q & head_hot_q);
      ev_hot_q   <= head_hot_q;
      ev_entry_q <= drain_entry;
    end
  end

  always_comb begin
    ev_seq  = '0;
    ev_len  = '0;
    ev_held = '0;
    for (int i = 0; i < 32; i++) begin
      ev_seq  = ev_seq | (slot_seq[i] & {16{ev_hot_q[i]}});
      ev_len  = ev_len | (slot_len[i] & {14{ev_hot_q[i]}});
      ev_held = ev_held | ({held_rule[i], held_start[i], held_end[i]} & {36{ev_hot_q[i]}});
    end
  end

  always_comb begin
    if (ev_drain_q) begin
      push_data = {ev_seq, 1'b0, 1'b1, slice_id, pool_match[ev_entry_q][35:28],
                   2'b00, pool_match[ev_entry_q][27:14], 2'b00, pool_match[ev_entry_q][13:0], 3'b000};
    end else if (ev_held_q) begin
      push_data = {ev_seq, 1'b1, 1'b1, slice_id, ev_held[35:28],
                   2'b00, ev_held[27:14], 2'b00, ev_held[13:0], 3'b000};
    end else begin
      push_data = {ev_seq, 1'b1, 1'b0, slice_id, 8'd0,
                   2'b00, ev_len, 16'd0, 3'b000};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid_q <= '0;
      head_ptr     <= '0;
      head_hot_q   <= 32'd1;
      settle_q     <= 1'b0;
    end else begin
      settle_q <= complete;
      if (complete) begin
        head_ptr   <= head_ptr + 6'd1;
        head_hot_q <= {head_hot_q[30:0], head_hot_q[31]};
      end
      for (int i = 0; i < 32; i++) begin
        if (complete && head_hot_q[i]) held_valid_q[i] <= 1'b0;
        if (take_hot[i]) held_valid_q[i] <= 1'b1;
      end
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_held
    logic        held_clk;
    logic [35:0] match_q;

    rex_clock_gate u_gate (
      .clk       (clk),
      .enable    (take_hot[i]),
      .scan_en   (scan_en),
      .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
      match_q <= take_match;
    end

    assign {held_rule[i], held_start[i], held_end[i]} = match_q;
  end

  // EVENT FIFO AND OUTPUT REGISTER
  // The collector holds 24 events of this slice, one for each credit.
  localparam logic [4:0] EVENT_CREDITS = 5'd24;

  logic [4:0] credits_q;
  logic       send;

  assign send = (fifo_count_q != 3'd0) && (credits_q != 5'd0);

  for (genvar i = 0; i < 4; i++) begin : g_event
    logic        event_clk;
    logic [63:0] event_q;

    rex_clock_gate u_gate (
      .clk       (clk),
      .enable    (ev_valid_q && (fifo_wr_q == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (event_clk)
    );

    always_ff @(posedge event_clk) begin
      event_q <= push_data;
    end

    assign fifo[i] = event_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wr_q     <= '0;
      fifo_rd_q     <= '0;
      fifo_count_q  <= '0;
      credits_q     <= EVENT_CREDITS;
      evt_valid     <= 1'b0;
      evt_data      <= '0;
      credit_packet <= 1'b0;
    end else begin
      if (ev_valid_q) fifo_wr_q <= fifo_wr_q + 2'd1;
      if (send)       fifo_rd_q <= fifo_rd_q + 2'd1;
      fifo_count_q  <= fifo_count_q + 3'(ev_valid_q) - 3'(send);
      credits_q     <= credits_q + 5'(evt_credit) - 5'(send);
      evt_valid     <= send;
      credit_packet <= send && fifo[fifo_rd_q][47];
      if (send) evt_data <= fifo[fifo_rd_q];
    end
  end

endmodule
