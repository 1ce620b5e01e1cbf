// One Chemung-REX slice: window, prefilter, scheduler, DFA engines and reporter.
module rex_slice #(
  parameter int ENGINES = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [2:0]    slice_id,

  input  logic          spine_valid,
  input  logic [2:0]    spine_tag,
  input  logic          spine_first,
  input  logic          spine_last,
  input  logic [6:0]    spine_bytes,
  input  logic [15:0]   spine_seq,
  input  logic [511:0]  spine_data,

  output logic          credit_row,
  output logic          credit_packet,

  output logic          evt_valid,
  output logic [63:0]   evt_data,
  input  logic          evt_credit,

  input  logic          cfg_valid,
  input  logic [12:0]   cfg_addr,
  input  logic [31:0]   cfg_wdata,

  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Declared for the chains that the flow stitches after synthesis.
  input  logic          test_mode,
  input  logic [3:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]    scan_out
);

  assign scan_out = 4'b0000;

  // RESET
  // The last register of the slice reset pipeline sits in the slice, so the
  // port has a whole cycle to cross the spine and the register a cycle of its
  // own to reach every unit.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // CONFIGURATION
  logic               lit_we;
  logic [7:0]         lit_addr;
  logic [63:0]        lit_wdata;
  logic               tbl_we;
  logic [7:0]         tbl_addr;
  logic [127:0]       tbl_wdata;
  logic [127:0]       class_we;
  logic [31:0]        class_wdata;
  logic [2:0][511:0]  filter;
  logic [11:0]        longest_span;

  slice_config u_config (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .lit_we       (lit_we),
    .lit_addr     (lit_addr),
    .lit_wdata    (lit_wdata),
    .tbl_we       (tbl_we),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .class_we     (class_we),
    .class_wdata  (class_wdata),
    .filter       (filter),
    .longest_span (longest_span)
  );

  // INGRESS
  logic              wr_valid;
  logic [7:0]        wr_row;
  logic [511:0]      wr_data;
  logic [31:0][7:0]  slot_base;
  logic [31:0][15:0] slot_seq;
  logic [31:0][13:0] slot_len;
  logic [31:0]       slot_closed;
  logic [5:0]        alloc_ptr;

  slice_ingress u_ingress (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .slice_id    (slice_id),
    .spine_valid (spine_valid),
    .spine_tag   (spine_tag),
    .spine_first (spine_first),
    .spine_last  (spine_last),
    .spine_bytes (spine_bytes),
    .spine_seq   (spine_seq),
    .spine_data  (spine_data),
    .wr_valid    (wr_valid),
    .wr_row      (wr_row),
    .wr_data     (wr_data),
    .slot_base   (slot_base),
    .slot_seq    (slot_seq),
    .slot_len    (slot_len),
    .slot_closed (slot_closed),
    .alloc_ptr   (alloc_ptr)
  );

  // WINDOW
  logic                        pf_req;
  logic [9:0]                  pf_word;
  logic                        pf_grant;
  logic [127:0]                pf_rdata;
  logic [ENGINES-1:0]          eng_req;
  logic [ENGINES-1:0][9:0]     eng_word;
  logic [ENGINES-1:0]          eng_grant;
  logic [ENGINES-1:0][127:0]   eng_rdata;

  window #(.ENGINES(ENGINES)) u_window (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .wr_valid  (wr_valid),
    .wr_row    (wr_row),
    .wr_data   (wr_data),
    .pf_req    (pf_req),
    .pf_word   (pf_word),
    .pf_grant  (pf_grant),
    .pf_rdata  (pf_rdata),
    .eng_req   (eng_req),
    .eng_word  (eng_word),
    .eng_grant (eng_grant),
    .eng_rdata (eng_rdata)
  );

  // PREFILTER
  logic         hit_valid;
  logic         hit_ready;
  logic [4:0]   hit_slot;
  logic [7:0]   hit_base;
  logic [13:0]  hit_anchor;
  logic [49:0]  hit_info;
  logic [7:0]   retire_row;
  logic         pf_block;
  logic [5:0]   head_ptr;
  logic         pf_head_busy;

  prefilter u_prefilter (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .slot_base    (slot_base),
    .slot_len     (slot_len),
    .slot_closed  (slot_closed),
    .alloc_ptr    (alloc_ptr),
    .win_req      (pf_req),
    .win_word     (pf_word),
    .win_grant    (pf_grant),
    .win_rdata    (pf_rdata),
    .filter       (filter),
    .longest_span (longest_span),
    .lit_we       (lit_we),
    .lit_addr     (lit_addr),
    .lit_wdata    (lit_wdata),
    .hit_valid    (hit_valid),
    .hit_ready    (hit_ready),
    .hit_slot     (hit_slot),
    .hit_base     (hit_base),
    .hit_anchor   (hit_anchor),
    .hit_info     (hit_info),
    .retire_row   (retire_row),
    .row_block    (pf_block),
    .head_ptr     (head_ptr),
    .head_busy    (pf_head_busy)
  );

  // SCHEDULER
  logic [ENGINES-1:0]          eng_start;
  logic [4:0]                  job_slot;
  logic [7:0]                  job_base;
  logic [13:0]                 job_anchor;
  logic [13:0]                 job_low;
  logic [7:0]                  job_low_row;
  logic [14:0]                 job_high;
  logic [9:0]                  job_word;
  logic [14:0]                 job_next;
  logic                        job_single;
  logic [7:0]                  job_rev_state;
  logic [7:0]                  job_fwd_state;
  logic [7:0]                  job_rule;
  logic [1:0]                  job_map;
  logic [ENGINES-1:0]          eng_idle;
  logic [ENGINES-1:0]          eng_busy;
  logic [ENGINES-1:0][4:0]     eng_slot;
  logic [ENGINES-1:0][7:0]     eng_row;
  logic                        sched_head_busy;

  scheduler #(.ENGINES(ENGINES)) u_scheduler (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_slot      (hit_slot),
    .hit_base      (hit_base),
    .hit_anchor    (hit_anchor),
    .hit_info      (hit_info),
    .eng_start     (eng_start),
    .job_slot      (job_slot),
    .job_base      (job_base),
    .job_anchor    (job_anchor),
    .job_low       (job_low),
    .job_low_row   (job_low_row),
    .job_high      (job_high),
    .job_word      (job_word),
    .job_next      (job_next),
    .job_single    (job_single),
    .job_rev_state (job_rev_state),
    .job_fwd_state (job_fwd_state),
    .job_rule      (job_rule),
    .job_map       (job_map),
    .eng_idle      (eng_idle),
    .eng_busy      (eng_busy),
    .eng_row       (eng_row),
    .wr_valid      (wr_valid),
    .pf_block      (pf_block),
    .retire_row    (retire_row),
    .credit_row    (credit_row),
    .head_slot     (head_ptr[4:0]),
    .head_busy     (sched_head_busy)
  );

  // CLASS MAPS
  logic [ENGINES-1:0][1:0]   map_sel;
  logic [ENGINES-1:0][7:0]   map_byte;
  logic [ENGINES-1:0][3:0]   map_class;

  class_map #(.ENGINES(ENGINES)) u_class_map (
    .clk        (clk),
    .scan_en    (scan_en),
    .write_en   (class_we),
    .write_data (class_wdata),
    .map_sel    (map_sel),
    .byte_in    (map_byte),
    .class_out  (map_class)
  );

  // ENGINES
  logic [ENGINES-1:0]          res_valid;
  logic [ENGINES-1:0][4:0]     res_slot;
  logic [ENGINES-1:0][7:0]     res_rule;
  logic [ENGINES-1:0][13:0]    res_start;
  logic [ENGINES-1:0][13:0]    res_end;
  logic [ENGINES-1:0]          res_ack;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    dfa_engine u_engine (
      .clk           (clk),
      .rst_n         (rst_n_q),
      .scan_en       (scan_en),
      .start         (eng_start[e]),
      .job_slot      (job_slot),
      .job_base      (job_base),
      .job_anchor    (job_anchor),
      .job_low       (job_low),
      .job_low_row   (job_low_row),
      .job_high      (job_high),
      .job_word      (job_word),
      .job_next      (job_next),
      .job_single    (job_single),
      .job_rev_state (job_rev_state),
      .job_fwd_state (job_fwd_state),
      .job_rule      (job_rule),
      .job_map       (job_map),
      .slot_len      (slot_len),
      .slot_closed   (slot_closed),
      .win_req       (eng_req[e]),
      .win_word      (eng_word[e]),
      .win_grant     (eng_grant[e]),
      .win_rdata     (eng_rdata[e]),
      .map_sel       (map_sel[e]),
      .map_byte      (map_byte[e]),
      .map_class     (map_class[e]),
      .tbl_we        (tbl_we),
      .tbl_addr      (tbl_addr),
      .tbl_wdata     (tbl_wdata),
      .idle          (eng_idle[e]),
      .busy          (eng_busy[e]),
      .busy_slot     (eng_slot[e]),
      .busy_row      (eng_row[e]),
      .res_valid     (res_valid[e]),
      .res_slot      (res_slot[e]),
      .res_rule      (res_rule[e]),
      .res_start     (res_start[e]),
      .res_end       (res_end[e]),
      .res_ack       (res_ack[e])
    );
  end

  // REPORTER
  reporter #(.ENGINES(ENGINES)) u_reporter (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .slice_id        (slice_id),
    .res_valid       (res_valid),
    .res_slot        (res_slot),
    .res_rule        (res_rule),
    .res_start       (res_start),
    .res_end         (res_end),
    .res_ack         (res_ack),
    .eng_busy        (eng_busy),
    .eng_slot        (eng_slot),
    .pf_head_busy    (pf_head_busy),
    .sched_head_busy (sched_head_busy),
    .slot_seq        (slot_seq),
    .slot_len        (slot_len),
    .alloc_ptr       (alloc_ptr),
    .head_ptr        (head_ptr),
    .evt_credit      (evt_credit),
    .evt_valid       (evt_valid),
    .evt_data        (evt_data),
    .credit_packet   (credit_packet)
  );

endmodule
