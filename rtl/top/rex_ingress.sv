// Ingress: s_axis input register, skid, slice lookup, credits and the payload tag register.
module rex_ingress (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_port,
  input  logic                 scan_en,

  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  input  logic [511:0]         s_axis_tdata,
  input  logic [63:0]          s_axis_tkeep,
  input  logic                 s_axis_tlast,
  input  logic [5:0]           s_axis_hash,     // tuser[5:0]

  input  logic                 run,
  input  logic [63:0][2:0]     slice_table,

  input  logic [7:0]           credit_row,
  input  logic [7:0]           credit_packet,

  output logic                 spine_valid,
  output logic [2:0]           spine_tag,
  output logic                 spine_first,
  output logic                 spine_last,
  output logic [6:0]           spine_bytes,
  output logic [15:0]          spine_seq,
  output logic [511:0]         spine_data,

  output logic                 packet_pulse,
  output logic                 keep_error_pulse,
  output logic                 between_packets,
  output logic                 credits_home
);

  localparam logic [8:0] ROW_CREDITS    = 9'd256;
  localparam logic [5:0] PACKET_CREDITS = 6'd32;

  // INPUT REGISTER
  logic         in_valid;
  logic [511:0] in_data;
  logic [63:0]  in_keep;
  logic         in_last;
  logic         in_first;
  logic [63:0]  in_select;          // flow hash, one-hot
  logic         port_open;          // a packet has started at the port and not ended
  logic         accept;
  logic         in_moves;
  logic         in_clk;

  assign accept = s_axis_tvalid & s_axis_tready;

  // The gate also opens in reset, so that the lookup's one-hot select and
  // the first flag start known: the netlist's dealing logic does not mask
  // them with in_valid everywhere, and left unknown they made m_evt_valid
  // unknown in four-state simulation of the final netlist.
  rex_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (s_axis_tready | rst),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data   <= s_axis_tdata;
    in_keep   <= s_axis_tkeep;
    in_last   <= s_axis_tlast;
    if (rst) begin
      in_select <= '0;
      in_first  <= 1'b0;
    end else begin
      in_select <= 64'd1 << s_axis_hash;
      in_first  <= ~port_open;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid  <= 1'b0;
      port_open <= 1'b0;
    end else begin
      in_valid <= accept | (in_valid & ~in_moves);
      if (accept)
        port_open <= ~s_axis_tlast;
    end
  end

  // BYTE COUNT AND KEEP CHECK
  function automatic logic [2:0] low_ones(input logic [7:0] bits);
    low_ones = 3'd7;
    for (int i = 6; i >= 0; i--)
      if (!bits[i])
        low_ones = 3'(i);
  endfunction

  logic [7:0]      group_full;
  logic [7:0][2:0] group_ones;
  logic [6:0]      keep_run;
  logic            keep_is_run;
  logic [6:0]      in_bytes;
  logic            in_keep_error;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_full[g] = &in_keep[8*g +: 8];
      group_ones[g] = low_ones(in_keep[8*g +: 8]);
    end
    keep_run = 7'd64;
    for (int g = 7; g >= 0; g--)
      if (!group_full[g])
        keep_run = {1'b0, 3'(g), group_ones[g]};
  end

  assign keep_is_run   = ~|(in_keep[63:1] & ~in_keep[62:0]);
  assign in_keep_error = ~keep_is_run | (~in_last & ~in_keep[63]);
  assign in_bytes      = in_last ? keep_run : 7'd64;

  // SLICE LOOKUP
  // A beat looks up its slice as it leaves the input register. Only first
  // beats use the result. The hash is decoded on capture, which turns the
  // lookup into an AND-OR of 64 entries.
  logic [2:0] in_slice;

  always_comb begin
    in_slice = '0;
    for (int h = 0; h < 64; h++)
      in_slice = in_slice | ({3{in_select[h]}} & slice_table[h]);
  end

  // SKID BUFFER
  // An entry holds data, byte count, last, first, the looked-up slice and
  // the keep error of one beat.
  localparam int ENTRY_BITS = 512 + 7 + 1 + 1 + 3 + 1;

  logic [ENTRY_BITS-1:0]      in_entry;
  logic [1:0][ENTRY_BITS-1:0] skid_entry;
  logic [1:0]        skid_count;
  logic              skid_read;
  logic              skid_write;
  logic              skid_empty;
  logic              skid_full;
  logic              pop;
  logic              pop_skid;
  logic              pop_in;
  logic              push_skid;

  assign in_entry   = {in_data, in_bytes, in_last, in_first, in_slice, in_keep_error};
  assign skid_empty = (skid_count == 2'd0);
  assign skid_full  = (skid_count == 2'd2);
  assign pop_skid   = pop & ~skid_empty;
  assign pop_in     = pop & skid_empty;

  // The input register holds its beat only while the skid is full, even
  // when the skid pops in that cycle, so the entry write needs no pop term.
  assign push_skid = in_valid & ~pop_in & ~skid_full;
  assign in_moves  = pop_in | push_skid;

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    rex_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid & ~skid_full & (skid_write == 1'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_entry;
    end

    assign skid_entry[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      if (pop_skid)
        skid_read <= ~skid_read;
      if (push_skid)
        skid_write <= ~skid_write;
      if (push_skid && !pop_skid)
        skid_count <= skid_count + 2'd1;
      else if (pop_skid && !push_skid)
        skid_count <= skid_count - 2'd1;
    end
  end

  // READY
  // Room is judged without this cycle's pop, which keeps the dealing logic
  // off the tready path. Three places (input register and skid) still give
  // one beat a cycle.
  logic [1:0] occupancy;
  logic       port_open_next;
  logic       room;

  assign occupancy      = skid_count + {1'b0, in_valid};
  assign room           = ({1'b0, occupancy} + {2'b0, s_axis_tready}) <= 3'd2;
  assign port_open_next = accept ? ~s_axis_tlast : port_open;

  always_ff @(posedge clk) begin
    if (rst_port)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= room & (run | port_open_next);
  end

  // HEAD OF LINE
  logic         head_valid;
  logic [511:0] head_data;
  logic [6:0]   head_bytes;
  logic         head_last;
  logic         head_first;
  logic [2:0]   head_lookup;
  logic         head_keep_error;

  assign head_valid = ~skid_empty | in_valid;

  assign {head_data, head_bytes, head_last, head_first, head_lookup, head_keep_error} =
         skid_empty ? in_entry : skid_entry[skid_read];

  // CREDITS
  // A credit taken at an edge is subtracted from its count one edge later,
  // and the ready flags are registered with that take already allowed for,
  // so neither the count adders nor the compares sit on the dealing path.
  logic [7:0]      row_return;
  logic [7:0]      packet_return;
  logic [7:0]      row_taken;
  logic [7:0]      packet_taken;
  logic [7:0][8:0] row_count;
  logic [7:0][5:0] packet_count;
  logic [7:0][8:0] row_settled;      // count once the pending take and return are applied
  logic [7:0][5:0] packet_settled;
  logic [7:0]      row_ready;        // a row credit is free this cycle
  logic [7:0]      packet_ready;
  logic [7:0]      row_take;
  logic [7:0]      packet_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_return    <= '0;
      packet_return <= '0;
      row_taken     <= '0;
      packet_taken  <= '0;
    end else begin
      row_return    <= credit_row;
      packet_return <= credit_packet;
      row_taken     <= row_take;
      packet_taken  <= packet_take;
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      row_settled[s]    = row_count[s] + 9'(row_return[s]) - 9'(row_taken[s]);
      packet_settled[s] = packet_count[s] + 6'(packet_return[s]) - 6'(packet_taken[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 8; s++) begin
        row_count[s]    <= ROW_CREDITS;
        packet_count[s] <= PACKET_CREDITS;
      end
      row_ready    <= '1;
      packet_ready <= '1;
    end else begin
      row_count    <= row_settled;
      packet_count <= packet_settled;
      for (int s = 0; s < 8; s++) begin
        row_ready[s]    <= (row_settled[s][8:1] != '0) | ((row_settled[s] != '0) & ~row_take[s]);
        packet_ready[s] <= (packet_settled[s][5:1] != '0) | ((packet_settled[s] != '0) & ~packet_take[s]);
      end
    end
  end

  always_comb begin
    credits_home = (row_taken == '0) && (packet_taken == '0);
    for (int s = 0; s < 8; s++)
      if (row_count[s] != ROW_CREDITS || packet_count[s] != PACKET_CREDITS)
        credits_home = 1'b0;
  end

  // DEALING
  // The sequence number and the row count of the packet under way advance
  // one edge after the send, from registered pulses, which keeps their
  // adders off the dealing path. Readers add the pulse still in flight.
  logic [2:0]  packet_slice;        // slice of the packet under way
  logic [15:0] packet_seq;
  logic [7:0]  packet_rows;         // rows sent of the packet under way
  logic        row_pulse;           // a later beat was sent at the last edge
  logic [15:0] next_seq;
  logic [15:0] head_seq;
  logic        discard;             // dropping beats past the length cut until tlast
  logic [2:0]  head_slice;
  logic        credit_ok;
  logic        send;
  logic        cut;
  logic [6:0]  send_bytes;

  // Credit availability is resolved for all 64 table entries in parallel
  // with the lookup, so the hash selects a ready answer.
  logic [7:0]  first_ready;
  logic [63:0] entry_ok;
  logic        lookup_ok;
  logic        skid_ok;
  logic        packet_ok;

  assign first_ready = row_ready & packet_ready;

  always_comb begin
    for (int h = 0; h < 64; h++)
      entry_ok[h] = first_ready[slice_table[h]];
  end

  assign lookup_ok  = |(in_select & entry_ok);
  assign skid_ok    = first_ready[skid_entry[skid_read][3:1]];
  assign packet_ok  = row_ready[packet_slice];
  assign head_slice = head_first ? head_lookup : packet_slice;
  assign credit_ok  = ~head_first ? packet_ok : (skid_empty ? lookup_ok : skid_ok);
  assign send       = head_valid & ~discard & credit_ok;
  assign pop        = head_valid & (discard | credit_ok);
  assign head_seq   = packet_pulse ? next_seq + 16'd1 : next_seq;

  // The 256th row of a packet ends at offset 16,382. It closes the packet in
  // the slice, and the rest of the packet up to tlast is dropped here, so a
  // packet never needs more rows than the window holds.
  assign cut        = ~head_first & (row_pulse ? (packet_rows == 8'hFE) : (packet_rows == 8'hFF));
  assign send_bytes = (cut && head_bytes == 7'd64) ? 7'd63 : head_bytes;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      row_take[s]    = send & (head_slice == 3'(s));
      packet_take[s] = send & head_first & (head_slice == 3'(s));
    end
  end

  // A first beat at the head means the packet before it is fully dealt, so
  // the packet registers load from it while it waits, without the send.
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_slice <= '0;
      packet_seq   <= '0;
      packet_rows  <= '0;
      row_pulse    <= 1'b0;
      next_seq     <= '0;
      discard      <= 1'b0;
    end else begin
      if (head_valid && head_first) begin
        packet_slice <= head_slice;
        packet_seq   <= head_seq;
      end
      if (packet_pulse)
        next_seq <= next_seq + 16'd1;
      if (head_valid && head_first)
        packet_rows <= 8'd1;
      else if (row_pulse)
        packet_rows <= packet_rows + 8'd1;
      row_pulse <= send & ~head_first;
      if (send && cut && !head_last)
        discard <= 1'b1;
      else if (pop && discard && head_last)
        discard <= 1'b0;
    end
  end

  // TAG REGISTER
  always_ff @(posedge clk) begin
    if (rst)
      spine_valid <= 1'b0;
    else
      spine_valid <= send;
  end

  logic tag_clk;

  rex_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (head_valid),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    spine_tag   <= head_slice;
    spine_first <= head_first;
    spine_last  <= head_last | cut;
    spine_bytes <= send_bytes;
    spine_seq   <= head_first ? head_seq : packet_seq;
    spine_data  <= head_data;
  end

  // STATUS PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_pulse     <= 1'b0;
      keep_error_pulse <= 1'b0;
    end else begin
      packet_pulse     <= send & head_first;
      keep_error_pulse <= pop & head_keep_error;
    end
  end

  assign between_packets = ~port_open & ~in_valid & skid_empty & ~spine_valid;

endmodule
