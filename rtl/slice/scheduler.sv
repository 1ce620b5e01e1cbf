// Job FIFO, dispatch to free engines and in-order row retirement.
module scheduler #(
  parameter int ENGINES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        hit_valid,
  output logic                        hit_ready,
  input  logic [4:0]                  hit_slot,
  input  logic [7:0]                  hit_base,
  input  logic [13:0]                 hit_anchor,
  input  logic [49:0]                 hit_info,     // map, rule, start states, spans

  output logic [ENGINES-1:0]          eng_start,
  output logic [4:0]                  job_slot,
  output logic [7:0]                  job_base,
  output logic [13:0]                 job_anchor,
  output logic [13:0]                 job_low,
  output logic [7:0]                  job_low_row,
  output logic [14:0]                 job_high,
  output logic [9:0]                  job_word,
  output logic [14:0]                 job_next,
  output logic                        job_single,
  output logic [7:0]                  job_rev_state,
  output logic [7:0]                  job_fwd_state,
  output logic [7:0]                  job_rule,
  output logic [1:0]                  job_map,
  input  logic [ENGINES-1:0]          eng_idle,
  input  logic [ENGINES-1:0]          eng_busy,
  input  logic [ENGINES-1:0][7:0]     eng_row,

  input  logic                        wr_valid,
  input  logic                        pf_block,
  output logic [7:0]                  retire_row,
  output logic                        credit_row,

  input  logic [4:0]                  head_slot,
  output logic                        head_busy
);

  localparam int DEPTH = 16;

  // JOB FIELDS
  // The window start is the anchor less the reverse span plus one, clipped
  // to the first byte of the packet.
  logic [11:0] hit_rspan;
  logic [14:0] hit_low_wide;
  logic [13:0] hit_low;
  logic [7:0]  hit_low_row;

  assign hit_rspan    = hit_info[23:12];
  assign hit_low_wide = {1'b0, hit_anchor} + 15'd1 - {3'b000, hit_rspan};
  assign hit_low      = hit_low_wide[14] ? 14'd0 : hit_low_wide[13:0];
  assign hit_low_row  = hit_base + hit_low[13:6];

  // JOB FIFO
  // Entry fields from the top: slot, window start row, packet base row,
  // anchor, window start, forward span, start states, rule and class map.
  localparam int JOB_BITS = 87;

  logic [DEPTH-1:0]                 entry_valid_q;
  logic [DEPTH-1:0][JOB_BITS-1:0]   entry_job;
  logic [3:0]                       wr_ptr_q;
  logic [3:0]                       rd_ptr_q;
  logic [4:0]                       count_q;
  logic [JOB_BITS-1:0]              push_job;

  logic push;
  logic pop;
  logic out_valid_q;

  // The dispatch register counts as one of the 16 jobs.
  assign hit_ready = ((count_q + 5'(out_valid_q)) != 5'(DEPTH));
  assign push      = hit_valid && hit_ready;
  assign push_job  = {hit_slot, hit_low_row, hit_base, hit_anchor, hit_low, hit_info[11:0],
                      hit_info[39:32], hit_info[31:24], hit_info[47:40], hit_info[49:48]};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                entry_clk;
    logic [JOB_BITS-1:0] job_q;

    rex_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (wr_ptr_q == 4'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      job_q <= push_job;
    end

    assign entry_job[i] = job_q;
  end

  // DISPATCH REGISTER
  // The head job waits in a register with the values that an engine needs
  // at its first cycle, so dispatch is a plain load: the last byte of the
  // forward span, the anchor word, and the next word to fetch after it.
  logic         out_load;
  logic         dispatch;
  logic         out_clk;
  logic [4:0]   fifo_slot;
  logic [7:0]   fifo_low_row;
  logic [7:0]   fifo_base;
  logic [13:0]  fifo_anchor;
  logic [13:0]  fifo_low;
  logic [11:0]  fifo_fspan;
  logic [7:0]   fifo_rev;
  logic [7:0]   fifo_fwd;
  logic [7:0]   fifo_rule;
  logic [1:0]   fifo_map;
  logic         fifo_single;

  assign {fifo_slot, fifo_low_row, fifo_base, fifo_anchor, fifo_low, fifo_fspan,
          fifo_rev, fifo_fwd, fifo_rule, fifo_map} = entry_job[rd_ptr_q];
  assign fifo_single = (fifo_anchor[13:4] == fifo_low[13:4]);

  assign dispatch = out_valid_q && (eng_idle != '0);
  assign out_load = (count_q != 5'd0) && (!out_valid_q || dispatch);
  assign pop      = out_load;

  rex_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    job_slot      <= fifo_slot;
    job_low_row   <= fifo_low_row;
    job_base      <= fifo_base;
    job_anchor    <= fifo_anchor;
    job_low       <= fifo_low;
    job_high      <= {1'b0, fifo_anchor} + {3'b000, fifo_fspan};
    job_word      <= {fifo_base, 2'b00} + fifo_anchor[13:4];
    job_next      <= fifo_single ? ({1'b0, fifo_anchor} + 15'd1)
                                 : {1'b0, fifo_anchor[13:4] - 10'd1, 4'hF};
    job_single    <= fifo_single;
    job_rev_state <= fifo_rev;
    job_fwd_state <= fifo_fwd;
    job_rule      <= fifo_rule;
    job_map       <= fifo_map;
  end

  // The job goes to the lowest idle engine.
  logic [ENGINES-1:0] first_idle;

  always_comb begin
    first_idle = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (eng_idle[e]) first_idle = ENGINES'(1) << e;
    end
  end

  assign eng_start = dispatch ? first_idle : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      wr_ptr_q      <= '0;
      rd_ptr_q      <= '0;
      count_q       <= '0;
      out_valid_q   <= 1'b0;
    end else begin
      if (push) begin
        entry_valid_q[wr_ptr_q] <= 1'b1;
        wr_ptr_q                <= wr_ptr_q + 4'd1;
      end
      if (pop) begin
        entry_valid_q[rd_ptr_q] <= 1'b0;
        rd_ptr_q                <= rd_ptr_q + 4'd1;
      end
      count_q <= count_q + 5'(push) - 5'(pop);
      if (out_load)      out_valid_q <= 1'b1;
      else if (dispatch) out_valid_q <= 1'b0;
    end
  end

  // ROW RETIREMENT
  // Every holder keeps its row at or after the retire row, so the oldest
  // live row retires exactly when no holder names it.
  logic [7:0] retire_q;
  logic [8:0] live_q;
  logic       job_block;
  logic       retire;

  always_comb begin
    job_block = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid_q[i] && (entry_job[i][81:74] == retire_q)) job_block = 1'b1;
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (eng_busy[e] && (eng_row[e] == retire_q)) job_block = 1'b1;
    end
    if (out_valid_q && (job_low_row == retire_q)) job_block = 1'b1;
  end

  // A row retires at most every other cycle. Each retired row comes back
  // as a beat, and a beat every cycle would hold all four banks and starve
  // the prefilter's fetch, so the cycle between two writes is left to it.
  assign retire = (live_q != 9'd0) && !job_block && !pf_block && !credit_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_q   <= '0;
      live_q     <= '0;
      credit_row <= 1'b0;
    end else begin
      retire_q   <= retire_q + 8'(retire);
      live_q     <= live_q + 9'(wr_valid) - 9'(retire);
      credit_row <= retire;
    end
  end

  assign retire_row = retire_q;

  // HEAD SLOT ACTIVITY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_busy <= 1'b0;
    end else begin
      head_busy <= 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        if (entry_valid_q[i] && (entry_job[i][86:82] == head_slot)) head_busy <= 1'b1;
      end
      if (out_valid_q && (job_slot == head_slot)) head_busy <= 1'b1;
    end
  end

endmodule
