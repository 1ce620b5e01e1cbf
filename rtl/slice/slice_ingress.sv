// Spine capture, window row writes and the packet slot table.
module slice_ingress (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [2:0]          slice_id,

  input  logic                spine_valid,
  input  logic [2:0]          spine_tag,
  input  logic                spine_first,
  input  logic                spine_last,
  input  logic [6:0]          spine_bytes,
  input  logic [15:0]         spine_seq,
  input  logic [511:0]        spine_data,

  output logic                wr_valid,
  output logic [7:0]          wr_row,
  output logic [511:0]        wr_data,

  output logic [31:0][7:0]    slot_base,
  output logic [31:0][15:0]   slot_seq,
  output logic [31:0][13:0]   slot_len,
  output logic [31:0]         slot_closed,
  output logic [5:0]          alloc_ptr
);

  // SLICE INPUT REGISTER
  logic        take;
  logic        in_valid_q;
  logic        in_first_q;
  logic        in_last_q;
  logic [6:0]  in_bytes_q;
  logic [15:0] in_seq_q;
  logic [511:0] in_data_q;
  logic [7:0]  data_clk;

  assign take = spine_valid && (spine_tag == slice_id);

  always_ff @(posedge clk) begin
    if (!rst_n) in_valid_q <= 1'b0;
    else        in_valid_q <= take;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      in_first_q <= spine_first;
      in_last_q  <= spine_last;
      in_bytes_q <= spine_bytes;
      in_seq_q   <= spine_seq;
    end
  end

  // The spine carries every slice's beats, so the 512-bit payload register
  // is clocked only for this slice's own beats. The gate enable comes from
  // the spine ports late in the cycle, so each 64-bit lane has a gate of its
  // own, which keeps the tree below each gate shallow and the gate's clock
  // close to the registers' mean arrival.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    rex_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (take),
      .scan_en   (scan_en),
      .gated_clk (data_clk[lane])
    );

    always_ff @(posedge data_clk[lane]) begin
      in_data_q[64*lane +: 64] <= spine_data[64*lane +: 64];
    end
  end

  // WINDOW WRITE
  logic [7:0] wptr_q;

  always_ff @(posedge clk) begin
    if (!rst_n)          wptr_q <= 8'd0;
    else if (in_valid_q) wptr_q <= wptr_q + 8'd1;
  end

  assign wr_valid = in_valid_q;
  assign wr_row   = wptr_q;
  assign wr_data  = in_data_q;

  // SLOT TABLE
  // Length and closed are updated at the edge that writes the row, so a
  // reader never sees a byte count ahead of the bank contents.
  logic [4:0]  cur_slot_q;
  logic [13:0] cur_len_q;
  logic [4:0]  beat_slot;
  logic [13:0] beat_len;

  assign beat_slot = in_first_q ? alloc_ptr[4:0] : cur_slot_q;
  assign beat_len  = (in_first_q ? 14'd0 : cur_len_q) + 14'(in_bytes_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr   <= 6'd0;
      cur_slot_q  <= 5'd0;
      cur_len_q   <= 14'd0;
      slot_len    <= '0;
      slot_closed <= '0;
    end else if (in_valid_q) begin
      cur_slot_q             <= beat_slot;
      cur_len_q              <= beat_len;
      slot_len[beat_slot]    <= beat_len;
      slot_closed[beat_slot] <= in_last_q;
      if (in_first_q) alloc_ptr <= alloc_ptr + 6'd1;
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_slot
    logic        slot_clk;
    logic [23:0] open_q;

    rex_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid_q && in_first_q && (alloc_ptr[4:0] == 5'(i))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      open_q <= {wptr_q, in_seq_q};
    end

    assign {slot_base[i], slot_seq[i]} = open_q;
  end

endmodule
