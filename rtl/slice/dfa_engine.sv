// DFA confirmation engine with its own transition table and line buffer.
module dfa_engine (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                start,
  input  logic [4:0]          job_slot,
  input  logic [7:0]          job_base,
  input  logic [13:0]         job_anchor,
  input  logic [13:0]         job_low,
  input  logic [7:0]          job_low_row,
  input  logic [14:0]         job_high,     // last byte of the forward span
  input  logic [9:0]          job_word,     // window word of the anchor
  input  logic [14:0]         job_next,     // byte that selects the second word to fetch
  input  logic                job_single,   // the reverse phase needs one word
  input  logic [7:0]          job_rev_state,
  input  logic [7:0]          job_fwd_state,
  input  logic [7:0]          job_rule,
  input  logic [1:0]          job_map,

  input  logic [31:0][13:0]   slot_len,
  input  logic [31:0]         slot_closed,

  output logic                win_req,
  output logic [9:0]          win_word,
  input  logic                win_grant,
  input  logic [127:0]        win_rdata,

  output logic [1:0]          map_sel,
  output logic [7:0]          map_byte,
  input  logic [3:0]          map_class,

  input  logic                tbl_we,
  input  logic [7:0]          tbl_addr,
  input  logic [127:0]        tbl_wdata,

  output logic                idle,
  output logic                busy,
  output logic [4:0]          busy_slot,
  output logic [7:0]          busy_row,

  output logic                res_valid,
  output logic [4:0]          res_slot,
  output logic [7:0]          res_rule,
  output logic [13:0]         res_start,
  output logic [13:0]         res_end,
  input  logic                res_ack
);

  localparam logic [1:0] ST_IDLE = 2'd0;
  localparam logic [1:0] ST_RUN  = 2'd1;
  localparam logic [1:0] ST_DONE = 2'd2;

  localparam logic [1:0] DIR_OFF = 2'd0;
  localparam logic [1:0] DIR_REV = 2'd1;
  localparam logic [1:0] DIR_FWD = 2'd2;

  localparam logic [7:0] DEAD   = 8'h00;
  localparam logic [7:0] ACCEPT = 8'hFF;

  // JOB
  logic [1:0]  state_q;
  logic [4:0]  slot_q;
  logic [7:0]  base_q;
  logic [13:0] anchor_q;
  logic [13:0] low_q;
  logic [7:0]  low_row_q;
  logic [14:0] high_q;
  logic [7:0]  rev_state_q;
  logic [7:0]  fwd_state_q;
  logic [7:0]  rule_q;
  logic [1:0]  map_q;
  logic [13:0] match_start_q;
  logic [13:0] match_end_q;
  logic [13:0] len_q;
  logic        closed_q;

  logic        fwd_none;
  logic [14:0] fwd_first;

  assign fwd_none  = (fwd_state_q == ACCEPT);
  assign fwd_first = {1'b0, anchor_q} + 15'd1;

  logic job_clk;

  rex_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk) begin
    slot_q      <= job_slot;
    base_q      <= job_base;
    anchor_q    <= job_anchor;
    low_q       <= job_low;
    low_row_q   <= job_low_row;
    high_q      <= job_high;
    rev_state_q <= job_rev_state;
    fwd_state_q <= job_fwd_state;
    rule_q      <= job_rule;
    map_q       <= job_map;
  end

  // The slot view is indexed by the incoming slot at dispatch, so it is
  // never a cycle stale when the forward phase first reads it.
  always_ff @(posedge clk) begin
    len_q    <= slot_len[start ? job_slot : slot_q];
    closed_q <= slot_closed[start ? job_slot : slot_q];
  end

  // DECISION (STAGE 4)
  logic        t4_valid_q;
  logic        t4_accept_q;
  logic        t4_dead_q;
  logic        t4_last_q;
  logic        t4_fwd_q;
  logic [13:0] t4_off_q;

  logic accept_now;
  logic fail_now;
  logic flush;
  logic restart_fwd;
  logic to_done;
  logic to_idle;

  always_comb begin
    accept_now  = (state_q == ST_RUN) && t4_valid_q && t4_accept_q;
    fail_now    = (state_q == ST_RUN) && !accept_now && ((t4_valid_q && t4_dead_q) || t4_last_q);
    restart_fwd = 1'b0;
    to_done     = 1'b0;
    to_idle     = fail_now;
    if (accept_now) begin
      if (t4_fwd_q || fwd_none) to_done = 1'b1;
      else if (!t4_last_q)      restart_fwd = 1'b1;
    end
    flush = to_done || to_idle || restart_fwd;
  end

  // RESULT REGISTER
  // A match leaves the job for the result register, so the engine takes its
  // next job while the reporter has yet to accept the match. The engine
  // waits in ST_DONE only while the register still holds an earlier match.
  logic        result_valid_q;
  logic        result_free;
  logic        result_load;
  logic        finish;
  logic [13:0] result_start;
  logic [13:0] result_end;

  assign result_free  = !result_valid_q || res_ack;
  assign result_load  = result_free && (to_done || (state_q == ST_DONE));
  assign finish       = (state_q == ST_RUN) && (to_idle || (to_done && result_free));
  assign result_start = (state_q == ST_DONE || t4_fwd_q) ? match_start_q : t4_off_q;
  assign result_end   = (state_q == ST_DONE) ? match_end_q : (t4_fwd_q ? t4_off_q : anchor_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= ST_IDLE;
    end else if (state_q == ST_IDLE) begin
      if (start) state_q <= ST_RUN;
    end else if (state_q == ST_RUN) begin
      if (to_done && !result_free) state_q <= ST_DONE;
      else if (finish && !start)   state_q <= ST_IDLE;
    end else if (result_free) begin
      state_q <= ST_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)           result_valid_q <= 1'b0;
    else if (result_load) result_valid_q <= 1'b1;
    else if (res_ack)     result_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (result_load) begin
      res_slot  <= slot_q;
      res_rule  <= rule_q;
      res_start <= result_start;
      res_end   <= result_end;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_now && !t4_fwd_q) match_start_q <= t4_off_q;
    if (accept_now && !t4_fwd_q && fwd_none) match_end_q <= anchor_q;
    if (accept_now && t4_fwd_q) match_end_q <= t4_off_q;
  end

  // LINE BUFFER
  // Two words in fetch order. A word arriving into an empty buffer is used
  // by stage 1 in the same cycle.
  logic         inflight_q;
  logic         line0_valid_q;
  logic         line1_valid_q;
  logic [127:0] line0_q;
  logic [127:0] line1_q;
  logic [127:0] view0;
  logic [127:0] view1;
  logic         view0_valid;
  logic         view1_valid;
  logic         pop;
  logic         line_clk;

  assign view0       = line0_valid_q ? line0_q : win_rdata;
  assign view1       = line1_valid_q ? line1_q : win_rdata;
  assign view0_valid = line0_valid_q || inflight_q;
  assign view1_valid = line1_valid_q || (line0_valid_q && inflight_q);

  rex_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (inflight_q || pop),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line0_q <= pop ? view1 : view0;
    line1_q <= view1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      line0_valid_q <= 1'b0;
      line1_valid_q <= 1'b0;
    end else if (pop) begin
      line0_valid_q <= view1_valid;
      line1_valid_q <= 1'b0;
    end else begin
      line0_valid_q <= view0_valid;
      line1_valid_q <= view1_valid;
    end
  end

  // BYTE SELECT (STAGE 1)
  logic [1:0]  s1_dir_q;
  logic        s1_start_q;
  logic [14:0] pos_q;

  logic        emit_start;
  logic        emit_byte;
  logic        emit_end;
  logic        emit_last;
  logic [7:0]  line_byte;

  assign line_byte = view0[{pos_q[3:0], 3'b000} +: 8];

  always_comb begin
    emit_start = 1'b0;
    emit_byte  = 1'b0;
    emit_end   = 1'b0;
    emit_last  = 1'b0;
    pop        = 1'b0;
    case (s1_dir_q)
      DIR_REV: begin
        if (s1_start_q) begin
          emit_start = 1'b1;
        end else if (view0_valid) begin
          emit_byte = 1'b1;
          emit_last = (pos_q[13:0] == low_q);
          pop       = (pos_q[3:0] == 4'h0) || emit_last;
        end
      end
      DIR_FWD: begin
        if (s1_start_q) begin
          emit_start = 1'b1;
        end else if (pos_q > high_q) begin
          emit_end = 1'b1;
        end else if (pos_q >= {1'b0, len_q}) begin
          emit_end = closed_q;
        end else if (view0_valid) begin
          emit_byte = 1'b1;
          emit_last = (pos_q == high_q) || (closed_q && (pos_q + 15'd1 == {1'b0, len_q}));
          pop       = (pos_q[3:0] == 4'hF) || emit_last;
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_dir_q   <= DIR_OFF;
      s1_start_q <= 1'b0;
    end else if (start) begin
      s1_dir_q   <= DIR_REV;
      s1_start_q <= 1'b1;
    end else if (restart_fwd) begin
      s1_dir_q   <= DIR_FWD;
      s1_start_q <= 1'b1;
    end else if (flush) begin
      s1_dir_q   <= DIR_OFF;
      s1_start_q <= 1'b0;
    end else if (emit_start) begin
      s1_start_q <= 1'b0;
    end else if (emit_end || (emit_byte && emit_last)) begin
      if ((s1_dir_q == DIR_REV) && !fwd_none) begin
        s1_dir_q   <= DIR_FWD;
        s1_start_q <= 1'b1;
      end else begin
        s1_dir_q   <= DIR_OFF;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pos_q <= {1'b0, job_anchor};
    end else if (restart_fwd) begin
      pos_q <= fwd_first;
    end else if (emit_byte) begin
      if (emit_last)                pos_q <= fwd_first;
      else if (s1_dir_q == DIR_REV) pos_q <= pos_q - 15'd1;
      else                          pos_q <= pos_q + 15'd1;
    end
  end

  // WORD REQUESTS
  // Words are requested in the order that stage 1 uses them: the anchor
  // word down to the window start, then up from the byte after the anchor.
  logic [1:0]  rq_dir_q;
  logic [14:0] rq_byte_q;
  logic        req_valid_q;
  logic [9:0]  req_word_q;

  logic [2:0]  held_words;
  logic        can_load;
  logic        rq_issue;
  logic [1:0]  rq_dir_next;
  logic [14:0] rq_byte_next;

  assign held_words   = 3'(line0_valid_q) + 3'(line1_valid_q) + 3'(inflight_q);
  assign can_load     = !req_valid_q && (held_words < 3'd2);

  always_comb begin
    rq_issue     = 1'b0;
    rq_dir_next  = rq_dir_q;
    rq_byte_next = rq_byte_q;
    case (rq_dir_q)
      DIR_REV: begin
        if (can_load) begin
          rq_issue = 1'b1;
          if (rq_byte_q[13:4] == low_q[13:4]) begin
            rq_dir_next  = fwd_none ? DIR_OFF : DIR_FWD;
            rq_byte_next = fwd_first;
          end else begin
            rq_byte_next = {rq_byte_q[14:4] - 11'd1, 4'hF};
          end
        end
      end
      DIR_FWD: begin
        if (rq_byte_q > high_q) begin
          rq_dir_next = DIR_OFF;
        end else if (rq_byte_q < {1'b0, len_q}) begin
          if (can_load) begin
            rq_issue     = 1'b1;
            rq_byte_next = {rq_byte_q[14:4] + 11'd1, 4'h0};
          end
        end else if (closed_q) begin
          rq_dir_next = DIR_OFF;
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_dir_q    <= DIR_OFF;
      req_valid_q <= 1'b0;
      inflight_q  <= 1'b0;
    end else if (start) begin
      req_valid_q <= 1'b1;
      inflight_q  <= 1'b0;
      if (!job_single)                  rq_dir_q <= DIR_REV;
      else if (job_fwd_state == ACCEPT) rq_dir_q <= DIR_OFF;
      else                              rq_dir_q <= DIR_FWD;
    end else if (restart_fwd) begin
      rq_dir_q    <= DIR_FWD;
      req_valid_q <= 1'b0;
      inflight_q  <= 1'b0;
    end else if (flush) begin
      rq_dir_q    <= DIR_OFF;
      req_valid_q <= 1'b0;
      inflight_q  <= 1'b0;
    end else begin
      rq_dir_q    <= rq_dir_next;
      inflight_q  <= req_valid_q && win_grant;
      if (win_grant)     req_valid_q <= 1'b0;
      else if (rq_issue) req_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_word_q <= '0;
    end else if (start) begin
      req_word_q <= job_word;
    end else if (rq_issue && !flush) begin
      req_word_q <= {base_q, 2'b00} + rq_byte_q[13:4];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rq_byte_q <= job_next;
    end else if (restart_fwd) begin
      rq_byte_q <= fwd_first;
    end else begin
      rq_byte_q <= rq_byte_next;
    end
  end

  assign win_req  = req_valid_q;
  assign win_word = req_word_q;

  // CLASS LOOKUP (STAGE 2)
  logic        t2_valid_q;
  logic        t2_last_q;
  logic        t2_start_q;
  logic        t2_fwd_q;
  logic [13:0] t2_off_q;
  logic [7:0]  t2_byte_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      t2_valid_q <= 1'b0;
      t2_last_q  <= 1'b0;
      t2_start_q <= 1'b0;
    end else begin
      t2_valid_q <= emit_byte;
      t2_last_q  <= (emit_byte && emit_last) || emit_end;
      t2_start_q <= emit_start;
    end
  end

  always_ff @(posedge clk) begin
    t2_fwd_q  <= (s1_dir_q == DIR_FWD);
    t2_off_q  <= pos_q[13:0];
    t2_byte_q <= line_byte;
  end

  assign map_sel  = map_q;
  assign map_byte = t2_byte_q;

  // TRANSITION LOOP (STAGE 3)
  // The selects of the loop are one-hot and all come from flops: a class in
  // one-hot form, a start-state load, or a hold that re-reads the current
  // row. The only path from the table output back to its address is one
  // AND-OR level per state bit.
  logic [15:0]  hot_q;
  logic         load_q;
  logic         hold_q;
  logic         t3_valid_q;
  logic         t3_last_q;
  logic         t3_fwd_q;
  logic [13:0]  t3_off_q;
  logic [7:0]   addr_q;

  logic [127:0] row;
  logic [7:0]   loop_addr;
  logic [7:0]   load_state;
  logic         load_sel;
  logic         hold_sel;
  logic         table_ce;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      hot_q      <= '0;
      load_q     <= 1'b0;
      hold_q     <= 1'b1;
      t3_valid_q <= 1'b0;
      t3_last_q  <= 1'b0;
    end else begin
      hot_q      <= t2_valid_q ? (16'd1 << map_class) : 16'd0;
      load_q     <= t2_start_q;
      hold_q     <= !(t2_valid_q || t2_start_q);
      t3_valid_q <= t2_valid_q;
      t3_last_q  <= t2_last_q;
    end
  end

  always_ff @(posedge clk) begin
    t3_fwd_q <= t2_fwd_q;
    t3_off_q <= t2_off_q;
  end

  assign load_sel   = load_q || tbl_we;
  assign hold_sel   = hold_q && !tbl_we;
  assign load_state = tbl_we ? tbl_addr : (t3_fwd_q ? fwd_state_q : rev_state_q);

  always_comb begin
    loop_addr = (addr_q & {8{hold_sel}}) | (load_state & {8{load_sel}});
    for (int k = 0; k < 16; k++) begin
      loop_addr = loop_addr | (row[8*k +: 8] & {8{hot_q[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) addr_q <= '0;
    else        addr_q <= loop_addr;
  end

  assign table_ce = (state_q == ST_RUN) || tbl_we;

  rex_sram_256x128 u_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (tbl_we),
    .addr  (loop_addr),
    .wdata (tbl_wdata),
    .rdata (row)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      t4_valid_q <= 1'b0;
      t4_last_q  <= 1'b0;
    end else begin
      t4_valid_q <= t3_valid_q;
      t4_last_q  <= t3_last_q;
    end
  end

  always_ff @(posedge clk) begin
    t4_accept_q <= (loop_addr == ACCEPT);
    t4_dead_q   <= (loop_addr == DEAD);
    t4_fwd_q    <= t3_fwd_q;
    t4_off_q    <= t3_off_q;
  end

  // A job whose last byte reaches stage 4 in the next cycle ends there for
  // certain, by accept or not, and with an empty result register it needs
  // no ST_DONE. The engine then counts as free in that cycle, from this
  // register alone, and the next job starts at the edge where the last one
  // ends. The flush of that edge clears only stages that the new job has
  // not reached.
  logic ends_next_q;

  always_ff @(posedge clk) begin
    if (!rst_n) ends_next_q <= 1'b0;
    else        ends_next_q <= (state_q == ST_RUN) && t3_last_q && (t3_fwd_q || fwd_none) &&
                               !result_valid_q && !flush;
  end

  // STATUS AND RESULT
  assign idle      = (state_q == ST_IDLE) || ends_next_q;
  assign busy      = (state_q != ST_IDLE);
  assign busy_slot = slot_q;
  assign busy_row  = low_row_q;

  assign res_valid = result_valid_q;

endmodule
