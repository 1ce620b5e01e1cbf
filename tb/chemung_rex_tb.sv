`timescale 1ns/1ps

module chemung_rex_tb;
  import chemung_rex_bench_pkg::*;

  localparam int  RESET_CYCLES    = 16;
  localparam int  GUARD_CYCLES    = 48;
  localparam int  STRETCH_MIN     = 28;
  localparam int  QUIET_CYCLES    = 256;
  localparam int  STALL_LIMIT     = 20000;
  localparam int  AXIL_TIMEOUT    = 2000;
  localparam int  DRAIN_POLLS     = 2000;
  localparam int  ERROR_LIMIT     = 10;
  localparam int  CLK_RESET_LONG  = 20;
  localparam int  AXIL_RESET_LONG = 10;
  localparam int  BACKUP_CYCLES   = 64;
  localparam int  TEST_MODE_HOLD  = 48;   // clk cycles after the first read, beyond the stretch
  localparam real REPEAT_MIN_RATE = 6.0;
  localparam real SCAN_MIN_RATE   = 7.75;   // 8 bytes a cycle, less the measurement's own spread
  localparam real FULL_RATE       = 44.5;
  localparam int  SCAN_PACKETS    = 32;     // repeat: 1,500-byte packets from the marker
  localparam int  BURST_PACKETS   = 160;    // repeat: 512-byte packets after them, then one of 256 beats
  localparam int  SCAN_SETTLE     = 12;     // packets that refill the window before the scan measurement
  localparam int  MATCH_SETTLE    = 180;    // packets that refill every window before a match measurement
  localparam int  MATCH_SEQUENCES = 3;      // workload: half-coverage sequences from the marker
  localparam int  MATCH_PACKETS   = 1000;   // workload: packets of each sequence
  localparam int  LONG_GROUPS     = 2;      // workload: groups of long packets after the sequences
  localparam int  LONG_PACKETS    = 32;     // workload: packets of each group, all of one length
  localparam int  LONG_SETTLE     = 8;      // packets of a group, one a slice, before its measurement
  localparam int  MIXED_PACKETS   = 160;    // workload: long packets of mixed lengths after the groups
  localparam int  MIXED_SETTLE    = 16;     // packets of mixed lengths, two a slice, before their measurement
  localparam int  BURST_SETTLE    = 64;     // packets that refill the 32 slots twice before the burst measurement
  localparam int  WINDOW_BEATS    = 256;    // beats of a packet that fills the window

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n;
  logic         axil_clk = 1'b0;
  logic         axil_rst_n;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [511:0] s_axis_tdata;
  logic [63:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic [31:0]  s_axis_tuser;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [15:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [15:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         m_evt_valid;
  logic         m_evt_ready;
  logic [63:0]  m_evt_data;
  logic         scan_en;
  logic         test_mode;
  logic [34:0]  scan_in;
  logic [34:0]  scan_out;

  chemung_rex dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .m_evt_valid    (m_evt_valid),
    .m_evt_ready    (m_evt_ready),
    .m_evt_data     (m_evt_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE
  string  test_name;
  string  case_dir;
  int     error_count;
  longint cycle;                   // clk rising edges
  longint reset_end_cycle;
  longint progress_cycle;          // last transfer on any port
  longint cycle_limit;
  bit     clock_ready = 1'b0;
  real    period_ns;
  real    high_ns;
  real    low_ns;
  real    drive_ns;                // inputs change this long after a rising edge
  realtime axil_rise_ns;

  function automatic void progress();
    progress_cycle = cycle;
  endfunction

  function automatic string stamp();
    return $sformatf("[%0.3f ns, cycle %0d]", $realtime, cycle);
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL %s %s", stamp(), message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  // CLOCKS
  // Both clocks change in the same time step, so every rising edge of
  // axil_clk is exactly a rising edge of clk.
  always begin
    wait (clock_ready);
    #(low_ns);
    clk          = 1'b1;
    axil_clk     = 1'b1;
    cycle        = cycle + 1;
    axil_rise_ns = $realtime;
    #(high_ns);
    clk          = 1'b0;
    #(low_ns);
    clk          = 1'b1;
    axil_clk     = 1'b0;
    cycle        = cycle + 1;
    #(high_ns);
    clk          = 1'b0;
  end

  task automatic clk_align();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic axil_align();
    realtime offset;
    offset = $realtime - axil_rise_ns;
    if (offset < drive_ns - 0.0005 || offset > drive_ns + 0.0005) begin
      @(posedge axil_clk);
      #(drive_ns);
    end
  endtask

  // VECTORS
  logic [127:0] packet_mem  [PACKET_LIMIT];
  logic [287:0] insert_mem  [INSERT_LIMIT];
  logic [79:0]  event_mem   [EVENT_LIMIT];
  logic [47:0]  config_mem  [CONFIG_LIMIT];
  logic [47:0]  config2_mem [CONFIG_LIMIT];

  int     packet_count;
  int     insert_total;
  int     event_total;
  int     config_count;
  int     config2_count;
  int     marker_index;
  int     insert_first [PACKET_LIMIT];
  int     event_first  [PACKET_LIMIT];
  int     event_count  [PACKET_LIMIT];
  bit     event_used   [EVENT_LIMIT];
  longint total_beats;
  longint total_idle;

  function automatic int packet_length(int p);
    return int'(packet_mem[p][95:80]);
  endfunction

  function automatic int packet_idle(int p);
    return int'(packet_mem[p][79:64]);
  endfunction

  function automatic logic [7:0] packet_flags(int p);
    return packet_mem[p][31:24];
  endfunction

  function automatic int data_beats(int p);
    int length;
    length = packet_length(p);
    return (length == 0) ? 1 : (length + 63) / 64;
  endfunction

  function automatic int packet_beats(int p);
    return data_beats(p) + (packet_flags(p)[FLAG_NULL_LAST] ? 1 : 0);
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic fatal(string message);
    $display("BENCH FAIL %s %s", stamp(), message);
    $display("  state: %0d of %0d packets accepted, events pending for packet %0d, tvalid %0b tready %0b, m_evt_valid %0b m_evt_ready %0b",
             packets_started, packet_count, out_packet, s_axis_tvalid, s_axis_tready, m_evt_valid, m_evt_ready);
    $finish;
    // The time step still completes after $finish, so this process must not go on.
    forever #1;
  endtask

  task automatic load_vectors();
    string folder;
    string names [$];
    int    inserts_listed;
    int    previous;
    int    index;

    folder = {case_dir, "/", test_name, "/"};
    names = '{"config.hex", "packets.hex", "inserts.hex", "events.hex"};
    if (test_name == "table_write")
      names.push_back("config2.hex");
    foreach (names[i])
      if (!file_exists({folder, names[i]}))
        fatal($sformatf("vector file %s%s is missing", folder, names[i]));

    // Clear first, so that nothing left from before the file can look like an end line.
    for (int i = 0; i < PACKET_LIMIT; i++) packet_mem[i] = '0;
    for (int i = 0; i < INSERT_LIMIT; i++) insert_mem[i] = '0;
    for (int i = 0; i < EVENT_LIMIT; i++) begin
      event_mem[i]  = '0;
      event_used[i] = 1'b0;
    end
    for (int i = 0; i < CONFIG_LIMIT; i++) begin
      config_mem[i]  = '0;
      config2_mem[i] = '0;
    end

    $readmemh({folder, "config.hex"}, config_mem);
    $readmemh({folder, "packets.hex"}, packet_mem);
    $readmemh({folder, "inserts.hex"}, insert_mem);
    $readmemh({folder, "events.hex"}, event_mem);
    if (test_name == "table_write")
      $readmemh({folder, "config2.hex"}, config2_mem);

    // END LINES
    packet_count = -1;
    for (int i = 0; i < PACKET_LIMIT && packet_count < 0; i++)
      if (packet_mem[i] == PACKET_END) packet_count = i;
    insert_total = -1;
    for (int i = 0; i < INSERT_LIMIT && insert_total < 0; i++)
      if (insert_mem[i] == INSERT_END) insert_total = i;
    event_total = -1;
    for (int i = 0; i < EVENT_LIMIT && event_total < 0; i++)
      if (event_mem[i] == EVENT_END) event_total = i;
    config_count = -1;
    for (int i = 0; i < CONFIG_LIMIT && config_count < 0; i++)
      if (config_mem[i] == CONFIG_END) config_count = i;
    config2_count = 0;
    if (test_name == "table_write") begin
      config2_count = -1;
      for (int i = 0; i < CONFIG_LIMIT && config2_count < 0; i++)
        if (config2_mem[i] == CONFIG_END) config2_count = i;
    end
    if (packet_count < 0 || insert_total < 0 || event_total < 0 || config_count < 0 || config2_count < 0)
      fatal($sformatf("a vector file of %s has no end line within the bench limits", folder));
    if (packet_count == 0)
      fatal("packets.hex lists no packet");

    // CONFIGURATION
    if (config_count == 0 || config_mem[config_count - 1] != {REG_CONTROL, 32'd1})
      fatal("config.hex does not end with a write of 1 to CONTROL");
    if (test_name == "table_write" && (config2_count == 0 || config2_mem[config2_count - 1] != {REG_CONTROL, 32'd1}))
      fatal("config2.hex does not end with a write of 1 to CONTROL");

    // PACKETS AND INSERTIONS
    inserts_listed = 0;
    marker_index   = -1;
    total_beats    = 0;
    total_idle     = 0;
    for (int p = 0; p < packet_count; p++) begin
      int length;
      logic [7:0] flags;
      length = packet_length(p);
      flags  = packet_flags(p);
      insert_first[p] = inserts_listed;
      inserts_listed += int'(packet_mem[p][23:16]);
      if (packet_mem[p][15:0] != '0)
        fatal($sformatf("packets.hex line %0d: bits [15:0] are not 0", p));
      if (flags[FLAG_GAPS] && (packet_idle(p) == 0 || packet_beats(p) < 2))
        fatal($sformatf("packet %0d: gaps flag with %0d idle cycles and %0d beats", p, packet_idle(p), packet_beats(p)));
      if (packet_mem[p][63:32] == '0)
        fatal($sformatf("packet %0d: payload seed is 0", p));
      if (flags[FLAG_HOLE] && (length % 64 == 0 || length % 64 == 63))
        fatal($sformatf("packet %0d: hole flag with length %0d", p, length));
      if (flags[FLAG_NULL_LAST] && (length == 0 || length % 64 != 0))
        fatal($sformatf("packet %0d: null last beat flag with length %0d", p, length));
      if (flags[FLAG_KEEP_BEAT] && packet_beats(p) < 2)
        fatal($sformatf("packet %0d: keep error flag on a packet of one beat", p));
      if (flags[FLAG_MARKER]) begin
        if (marker_index >= 0)
          fatal($sformatf("packets %0d and %0d both carry the marker flag", marker_index, p));
        marker_index = p;
      end
      total_beats += packet_beats(p);
      total_idle  += packet_idle(p) * (flags[FLAG_GAPS] ? packet_beats(p) : 1);
    end
    if (inserts_listed != insert_total)
      fatal($sformatf("packets.hex asks for %0d insertions, inserts.hex holds %0d", inserts_listed, insert_total));
    for (int i = 0; i < insert_total; i++)
      if (insert_mem[i][271:264] == 0 || insert_mem[i][271:264] > 32)
        fatal($sformatf("insertion %0d: length %0d is outside 1 to 32", i, insert_mem[i][271:264]));

    // EXPECTED EVENTS
    for (int p = 0; p < packet_count; p++) begin
      event_first[p] = 0;
      event_count[p] = 0;
    end
    previous = 0;
    for (int i = 0; i < event_total; i++) begin
      index = int'(event_mem[i][79:64]);
      if (index >= packet_count || index < previous)
        fatal($sformatf("events.hex line %0d: packet index %0d out of order or beyond the packets", i, index));
      if (event_count[index] == 0)
        event_first[index] = i;
      event_count[index]++;
      previous = index;
    end
    for (int p = 0; p < packet_count; p++) begin
      int last_line;
      if (event_count[p] == 0)
        fatal($sformatf("events.hex lists no event for packet %0d", p));
      last_line = event_first[p] + event_count[p] - 1;
      for (int i = event_first[p]; i < last_line; i++)
        if (event_mem[i][EVENT_LAST])
          fatal($sformatf("events.hex line %0d: last flag before the end of packet %0d", i, p));
      if (!event_mem[last_line][EVENT_LAST])
        fatal($sformatf("events.hex line %0d: the last event of packet %0d has no last flag", last_line, p));
    end

    cycle_limit = 200_000 + 40 * longint'(config_count + config2_count) + 64 * total_beats + total_idle;
    $display("test %s: %0d packets, %0d beats, %0d insertions, %0d expected events, %0d configuration writes, marker %0d",
             test_name, packet_count, total_beats, insert_total, event_total, config_count + config2_count, marker_index);
  endtask

  // SLICE TABLE MODEL
  logic [31:0] slice_table [8];

  function automatic void reset_slice_table();
    for (int w = 0; w < 8; w++)
      slice_table[w] = SLICE_TABLE_RESET;
  endfunction

  function automatic logic [2:0] slice_of(logic [31:0] hash);
    logic [31:0] word;
    word = slice_table[hash[5:3]];
    return word[4 * hash[2:0] +: 3];
  endfunction

  function automatic void note_write(logic [15:0] addr, logic [31:0] data);
    if (addr >= REG_SLICE_TABLE && addr < REG_SLICE_TABLE + 16'h20)
      slice_table[addr[4:2]] = data & 32'h7777_7777;
  endfunction

  // COUNTS SINCE THE LAST CLK RESET
  longint count_packets;
  longint count_events;
  longint count_matches;
  longint count_keep_errors;

  function automatic void clear_counts();
    count_packets     = 0;
    count_events      = 0;
    count_matches     = 0;
    count_keep_errors = 0;
  endfunction

  // ==========================================================================
  // S_AXIS SOURCE
  // ==========================================================================

  logic [7:0] payload [BEAT_LIMIT * 64];
  int         packets_started;
  bit         run_allowed;
  longint     accept_cycle [PACKET_LIMIT];
  longint     end_cycle    [PACKET_LIMIT];   // accept of the last beat
  longint     done_cycle   [PACKET_LIMIT];
  logic [2:0] packet_slice [PACKET_LIMIT];

  function automatic void build_payload(int p);
    logic [31:0] state;
    int          size;
    state = packet_mem[p][63:32];
    size  = 64 * packet_beats(p);
    for (int i = 0; i < size; i++) begin
      state      = xorshift32(state);
      payload[i] = state[7:0];
    end
    for (int k = insert_first[p]; k < insert_first[p] + int'(packet_mem[p][23:16]); k++) begin
      int offset;
      offset = int'(insert_mem[k][287:272]);
      for (int b = 0; b < int'(insert_mem[k][271:264]); b++)
        if (offset + b < size)
          payload[offset + b] = insert_mem[k][8 * b +: 8];
    end
  endfunction

  function automatic logic [63:0] beat_keep(int p, int beat);
    int         length;
    int         rest;
    logic [7:0] flags;
    logic [63:0] keep;
    length = packet_length(p);
    flags  = packet_flags(p);
    rest   = length % 64;
    if (beat < data_beats(p) - 1)
      keep = '1;
    else if (beat == data_beats(p) - 1) begin
      if (length == 0)
        keep = '0;
      else if (rest == 0)
        keep = '1;
      else
        keep = (64'd1 << rest) - 64'd1;
      if (flags[FLAG_HOLE])
        keep[63] = 1'b1;
    end else
      keep = '0;
    if (beat == 0 && flags[FLAG_KEEP_BEAT])
      keep[5] = 1'b0;
    return keep;
  endfunction

  task automatic send_packet(int p, bit at_once);
    int beats;
    beats = packet_beats(p);
    build_payload(p);

    if (packet_idle(p) > 0 && !at_once) begin
      s_axis_tvalid = 1'b0;
      repeat (packet_idle(p)) begin
        @(posedge clk);
        progress();
      end
      #(drive_ns);
    end

    for (int beat = 0; beat < beats; beat++) begin
      if (beat > 0 && packet_flags(p)[FLAG_GAPS]) begin
        s_axis_tvalid = 1'b0;
        repeat (packet_idle(p)) begin
          @(posedge clk);
          progress();
        end
        #(drive_ns);
      end
      for (int j = 0; j < 64; j++)
        s_axis_tdata[8 * j +: 8] = payload[64 * beat + j];
      s_axis_tkeep  = beat_keep(p, beat);
      s_axis_tlast  = (beat == beats - 1);
      s_axis_tuser  = packet_mem[p][127:96];
      s_axis_tvalid = 1'b1;
      do
        @(posedge clk);
      while (!s_axis_tready);
      progress();
      if (beat == 0) begin
        if (!run_allowed)
          fail($sformatf("packet %0d was accepted while CONTROL.RUN was 0", p));
        accept_cycle[p] = cycle;
        packet_slice[p] = slice_of(s_axis_tuser);
        packets_started = p + 1;
        count_packets++;
      end
      if (beat == beats - 1)
        end_cycle[p] = cycle;
      if (keep_error(s_axis_tkeep, s_axis_tlast))
        count_keep_errors++;
      #(drive_ns);
    end
  endtask

  // A packet sent at once skips its idle cycles.
  task automatic send_range(int first, int last, bit at_once = 1'b0);
    for (int p = first; p < last; p++)
      send_packet(p, at_once && p == first);
    s_axis_tvalid = 1'b0;
  endtask

  // ==========================================================================
  // M_EVT SINK AND CHECKER
  // ==========================================================================

  int  out_packet;                 // packet whose events are being collected
  int  seq_base;                   // packet index of sequence number 0
  int  collected;
  int  event_scan;                 // first unused expected event of out_packet
  bit  backpressure_on;
  int  backpressure_phase;
  int  backpressure_count;
  int  ingress_stall;              // consecutive cycles of tvalid without tready
  bit  backup_seen;
  logic [31:0] ready_lfsr;

  function automatic logic [31:0] lfsr_next(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  function automatic void restart_checker(int first);
    out_packet = first;
    seq_base   = first;
    collected  = 0;
    event_scan = (first < packet_count) ? event_first[first] : 0;
  endfunction

  function automatic void show_missing(int p);
    for (int i = event_first[p]; i < event_first[p] + event_count[p]; i++)
      if (!event_used[i])
        $display("  packet %0d still expects %s", p, event_text(event_mem[i][63:0]));
  endfunction

  function automatic void take_event(logic [63:0] evt);
    int          p;
    int          found;
    logic [63:0] key;
    p   = out_packet;
    key = evt;
    key[EVENT_LAST] = 1'b0;
    progress();
    count_events++;
    if (evt[EVENT_MATCH])
      count_matches++;

    if (p >= packet_count) begin
      fail($sformatf("event %s arrived after the last event of the final packet", event_text(evt)));
      return;
    end
    if (p >= packets_started) begin
      fail($sformatf("event %s arrived for packet %0d, which has not been accepted yet", event_text(evt), p));
      return;
    end
    if (evt[63:48] != 16'(p - seq_base))
      fail($sformatf("packet %0d: expected sequence number %0d, seen event %s", p, 16'(p - seq_base), event_text(evt)));
    if (evt[45:43] != packet_slice[p])
      fail($sformatf("packet %0d was dealt to slice %0d, seen event %s", p, packet_slice[p], event_text(evt)));

    found = -1;
    for (int i = event_scan; i < event_first[p] + event_count[p] && found < 0; i++)
      if (!event_used[i] && {event_mem[i][63:48], 1'b0, event_mem[i][46:0]} == key)
        found = i;
    if (found < 0) begin
      fail($sformatf("packet %0d: event %s is not among the expected ones", p, event_text(evt)));
      show_missing(p);
    end else begin
      event_used[found] = 1'b1;
      while (event_scan < event_first[p] + event_count[p] && event_used[event_scan])
        event_scan++;
    end
    collected++;

    if (evt[EVENT_LAST]) begin
      if (collected != event_count[p]) begin
        fail($sformatf("packet %0d closed after %0d events, expected %0d", p, collected, event_count[p]));
        show_missing(p);
      end
      done_cycle[p] = cycle;
      out_packet    = p + 1;
      collected     = 0;
      event_scan    = (p + 1 < packet_count) ? event_first[p + 1] : 0;
    end
  endfunction

  // A low stretch of m_evt_ready ends once ingress has backed up. A stretch
  // of random toggling and a short high stretch follow it.
  function automatic logic next_ready();
    if (!backpressure_on)
      return 1'b1;
    backpressure_count++;
    case (backpressure_phase)
      0: begin
        if ((backpressure_count >= 300 && ingress_stall >= BACKUP_CYCLES) || backpressure_count >= 1500) begin
          backpressure_phase = 1;
          backpressure_count = 0;
        end
        return 1'b0;
      end
      1: begin
        ready_lfsr = lfsr_next(ready_lfsr);
        if (backpressure_count >= 200) begin
          backpressure_phase = 2;
          backpressure_count = 0;
        end
        return ready_lfsr[0];
      end
      default: begin
        if (backpressure_count >= 100) begin
          backpressure_phase = 0;
          backpressure_count = 0;
        end
        return 1'b1;
      end
    endcase
  endfunction

  initial begin
    m_evt_ready        = 1'b1;
    backpressure_on    = 1'b0;
    backpressure_phase = 0;
    backpressure_count = 0;
    ready_lfsr         = 32'h1d87_2b41;
    forever begin
      @(posedge clk);
      if (m_evt_valid && m_evt_ready && cycle > 3)
        take_event(m_evt_data);
      #(drive_ns);
      m_evt_ready = next_ready();
    end
  end

  // ==========================================================================
  // PORT CHECKS
  // ==========================================================================

  // The ports clear from stage 2 of the synchronizer, so a port may stay
  // active for the first edges after the pin falls. The clk ports must also
  // stay low for the reset stretch that follows a pulse of any length. In
  // test mode the pins reach the port registers directly, which must then
  // be low exactly at the edges after one with the pin low.
  bit evt_guard;                   // disables the hold assertion around clk resets
  longint guard_until;

  initial begin
    bit [3:0] low_history;
    bit       was_low;
    bit       fall_seen;
    longint   fall_cycle;
    bit       must_be_low;
    bit       bypass;
    low_history   = '0;
    bypass        = 1'b0;
    was_low       = 1'b0;
    fall_seen     = 1'b0;
    fall_cycle    = 0;
    ingress_stall = 0;
    backup_seen   = 1'b0;
    forever begin
      @(posedge clk);
      if (!rst_n && !was_low) begin
        fall_seen  = 1'b1;
        fall_cycle = cycle;
      end
      was_low     = !rst_n;
      low_history = {low_history[2:0], !rst_n};
      if (bypass)
        must_be_low = low_history[1];
      else
        must_be_low = low_history[3] || (fall_seen && cycle - fall_cycle >= 3 && cycle - fall_cycle <= 3 + STRETCH_MIN);
      bypass = test_mode;
      if (must_be_low && s_axis_tready)
        fail("s_axis_tready is high while the clk domain is in reset");
      if (must_be_low && m_evt_valid)
        fail("m_evt_valid is high while the clk domain is in reset");

      if (s_axis_tvalid && !s_axis_tready)
        ingress_stall++;
      else
        ingress_stall = 0;
      if (backpressure_on && !m_evt_ready && ingress_stall >= BACKUP_CYCLES)
        backup_seen = 1'b1;
    end
  end

  initial begin
    bit [3:0] low_history;
    bit       bypass;
    bit       must_be_low;
    low_history = '0;
    bypass      = 1'b0;
    forever begin
      @(posedge axil_clk);
      low_history = {low_history[2:0], !axil_rst_n};
      must_be_low = bypass ? low_history[1] : low_history[3];
      bypass      = test_mode;
      if (must_be_low && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
        fail($sformatf("AXI4-Lite outputs active in axil reset: awready %0b wready %0b arready %0b bvalid %0b rvalid %0b",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
    end
  end

  initial begin
    evt_guard   = 1'b1;
    guard_until = longint'(RESET_CYCLES + GUARD_CYCLES);
    forever begin
      clk_align();
      if (rst_n && cycle >= guard_until)
        evt_guard = 1'b0;
    end
  end

  a_event_hold: assert property (@(posedge clk) disable iff (evt_guard)
                                 (m_evt_valid && !m_evt_ready) |=> (m_evt_valid && $stable(m_evt_data)))
    else $error("m_evt_data changed or m_evt_valid fell while m_evt_ready was low");

  // WATCHDOG
  initial begin
    forever begin
      @(posedge clk);
      if (cycle > cycle_limit)
        fatal($sformatf("watchdog: the run exceeded %0d cycles", cycle_limit));
      if (cycle - progress_cycle > STALL_LIMIT)
        fatal($sformatf("watchdog: no transfer on any port for %0d cycles", STALL_LIMIT));
    end
  end

  // ==========================================================================
  // AXI4-LITE MASTER
  // ==========================================================================

  bit          axil_write_busy;
  bit          axil_read_busy;
  bit          axil_reset_active;
  logic [31:0] axil_lfsr;

  initial begin
    axil_write_busy   = 1'b0;
    axil_read_busy    = 1'b0;
    axil_reset_active = 1'b0;
    axil_lfsr         = 32'h6a09_e667;
  end

  // One access in eight waits a little on its channels, so that the slave
  // holds an address, data or response.
  task automatic access_delays(bit vary, output int first, output int second, output int response);
    axil_lfsr = lfsr_next(axil_lfsr);
    first     = 0;
    second    = 0;
    response  = 0;
    if (vary && axil_lfsr[2:0] == 3'd0) begin
      first    = int'(axil_lfsr[4:3]) % 3;
      second   = int'(axil_lfsr[6:5]) % 3;
      response = int'(axil_lfsr[8:7]);
    end
  endtask

  task automatic axil_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input bit vary, output int resp);
    int aw_delay;
    int w_delay;
    int b_delay;
    int waited;
    int b_waited;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit aborted;

    while (axil_write_busy) begin
      @(posedge axil_clk);
      #(drive_ns);
    end
    axil_write_busy = 1'b1;
    axil_align();
    access_delays(vary, aw_delay, w_delay, b_delay);

    resp     = -2;
    waited   = 0;
    b_waited = 0;
    aw_done  = 1'b0;
    w_done   = 1'b0;
    b_done   = 1'b0;
    aborted  = 1'b0;
    s_axil_awaddr  = addr;
    s_axil_wdata   = data;
    s_axil_wstrb   = strb;
    s_axil_awvalid = (aw_delay == 0);
    s_axil_wvalid  = (w_delay == 0);
    s_axil_bready  = 1'b0;

    forever begin
      @(posedge axil_clk);
      waited++;
      if (!axil_rst_n)
        aborted = 1'b1;
      else begin
        if (s_axil_bvalid && !(aw_done && w_done))
          fail($sformatf("write to %04h: bvalid before its address and data were taken", addr));
        if (s_axil_bvalid && s_axil_bready) begin
          b_done = 1'b1;
          resp   = int'(s_axil_bresp);
          progress();
        end
        if (s_axil_awvalid && s_axil_awready)
          aw_done = 1'b1;
        if (s_axil_wvalid && s_axil_wready)
          w_done = 1'b1;
      end
      #(drive_ns);
      if (aborted || b_done)
        break;
      if (waited > AXIL_TIMEOUT)
        fatal($sformatf("write of %08h to %04h: no response after %0d axil_clk cycles", data, addr, AXIL_TIMEOUT));
      s_axil_awvalid = !aw_done && waited >= aw_delay;
      s_axil_wvalid  = !w_done && waited >= w_delay;
      if (aw_done && w_done) begin
        s_axil_bready = (b_waited >= b_delay);
        b_waited++;
      end
    end

    s_axil_awvalid  = 1'b0;
    s_axil_wvalid   = 1'b0;
    s_axil_bready   = 1'b0;
    if (aborted)
      resp = RESP_ABORTED;
    axil_write_busy = 1'b0;
  endtask

  task automatic axil_read(input logic [15:0] addr, input bit vary, output logic [31:0] data, output int resp);
    int ar_delay;
    int r_delay;
    int unused;
    int waited;
    bit ar_done;
    bit r_done;
    bit aborted;

    while (axil_read_busy) begin
      @(posedge axil_clk);
      #(drive_ns);
    end
    axil_read_busy = 1'b1;
    axil_align();
    access_delays(vary, ar_delay, unused, r_delay);

    resp    = -2;
    data    = '0;
    waited  = 0;
    ar_done = 1'b0;
    r_done  = 1'b0;
    aborted = 1'b0;
    s_axil_araddr  = addr;
    s_axil_arvalid = (ar_delay == 0);
    s_axil_rready  = (r_delay == 0);

    forever begin
      @(posedge axil_clk);
      waited++;
      if (!axil_rst_n)
        aborted = 1'b1;
      else begin
        if (s_axil_rvalid && !ar_done)
          fail($sformatf("read of %04h: rvalid before its address was taken", addr));
        if (s_axil_rvalid && s_axil_rready) begin
          r_done = 1'b1;
          data   = s_axil_rdata;
          resp   = int'(s_axil_rresp);
          progress();
        end
        if (s_axil_arvalid && s_axil_arready)
          ar_done = 1'b1;
      end
      #(drive_ns);
      if (aborted || r_done)
        break;
      if (waited > AXIL_TIMEOUT)
        fatal($sformatf("read of %04h: no response after %0d axil_clk cycles", addr, AXIL_TIMEOUT));
      s_axil_arvalid = !ar_done && waited >= ar_delay;
      s_axil_rready  = waited >= r_delay;
    end

    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    if (aborted)
      resp = RESP_ABORTED;
    axil_read_busy = 1'b0;
  endtask

  task automatic write_expect(logic [15:0] addr, logic [31:0] data, logic [3:0] strb, int expected, string what);
    int resp;
    if (addr == REG_CONTROL && strb == 4'hF)
      run_allowed = data[0];
    axil_write(addr, data, strb, 1'b1, resp);
    if (resp != expected)
      fail($sformatf("%s: write of %08h to %04h (strobes %04b) expected %s, got %s",
                     what, data, addr, strb, response_text(expected), response_text(resp)));
    else if (resp == RESP_OKAY)
      note_write(addr, data);
  endtask

  task automatic read_expect(logic [15:0] addr, int expected, logic [31:0] value, logic [31:0] mask, string what);
    int          resp;
    logic [31:0] data;
    axil_read(addr, 1'b1, data, resp);
    if (resp != expected)
      fail($sformatf("%s: read of %04h expected %s, got %s", what, addr, response_text(expected), response_text(resp)));
    else if ((data & mask) != (value & mask))
      fail($sformatf("%s: read of %04h expected %08h (mask %08h), got %08h", what, addr, value, mask, data));
  endtask

  task automatic apply_config(bit second);
    int          count;
    logic [47:0] line;
    count = second ? config2_count : config_count;
    for (int i = 0; i < count; i++) begin
      line = second ? config2_mem[i] : config_mem[i];
      write_expect(line[47:32], line[31:0], 4'hF, RESP_OKAY,
                   $sformatf("%s line %0d", second ? "config2.hex" : "config.hex", i));
    end
  endtask

  // Reads during the reset stretch of the clk domain complete with SLVERR
  // and return 0, so they are taken as not drained yet.
  task automatic wait_drained(string what);
    int          resp;
    logic [31:0] data;
    for (int poll = 0; poll < DRAIN_POLLS; poll++) begin
      axil_read(REG_STATUS, 1'b1, data, resp);
      if (resp == RESP_SLVERR) begin
        if (data != '0)
          fail($sformatf("%s: STATUS read with SLVERR returned %08h, expected 0", what, data));
      end else if (resp != RESP_OKAY)
        fail($sformatf("%s: STATUS read got %s", what, response_text(resp)));
      else if (data[STATUS_DRAINED]) begin
        if (!data[STATUS_STOPPED])
          fail($sformatf("%s: STATUS reads %08h, DRAINED without STOPPED", what, data));
        if (data[31:2] != '0)
          fail($sformatf("%s: STATUS reads %08h, unused bits set", what, data));
        return;
      end
    end
    fatal($sformatf("%s: STATUS.DRAINED not set after %0d reads", what, DRAIN_POLLS));
  endtask

  task automatic restart_run();
    wait_drained("restart after clk reset");
    write_expect(REG_CONTROL, 32'd1, 4'hF, RESP_OKAY, "restart after clk reset");
  endtask

  // ==========================================================================
  // RESETS
  // ==========================================================================

  task automatic clk_reset(int cycles);
    longint fall;
    evt_guard   = 1'b1;
    guard_until = cycle + cycles + GUARD_CYCLES + 4;
    run_allowed = 1'b0;
    rst_n       = 1'b0;
    fall        = cycle + 1;
    $display("%s rst_n low for %0d clk cycles before packet %0d", stamp(), cycles, marker_index);
    repeat (cycles) @(posedge clk);
    #(drive_ns);
    rst_n = 1'b1;

    // Beats and events can still pass at the first two edges of the reset,
    // so the checker starts afresh only after them.
    while (cycle < fall + 2)
      clk_align();
    restart_checker(marker_index);
    clear_counts();
    reset_slice_table();
  endtask

  // Test mode bypasses the synchronizers and the stretch, so the AXI4-Lite
  // side is ready at the first axil_clk edge after the pins rise, and a read
  // finds the clk domain out of reset. The stretch still runs behind the
  // bypass, and test_mode falls only once it has ended.
  task automatic leave_test_mode();
    int          resp;
    logic [31:0] data;
    repeat (2) @(posedge axil_clk);
    if (!(s_axil_awready && s_axil_wready && s_axil_arready))
      fail($sformatf("AXI4-Lite not ready one axil_clk edge after a reset in test mode: awready %0b wready %0b arready %0b",
                     s_axil_awready, s_axil_wready, s_axil_arready));
    #(drive_ns);
    axil_read(REG_STATUS, 1'b0, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("STATUS read right after a reset in test mode got %s, expected OKAY", response_text(resp)));
    else
      $display("%s STATUS read right after a reset in test mode: OKAY, %08h", stamp(), data);
    repeat (TEST_MODE_HOLD) @(posedge clk);
    #(drive_ns);
    test_mode = 1'b0;
  endtask

  task automatic axil_reset_sequence();
    int          resp;
    logic [31:0] data;
    axil_align();
    axil_reset_active = 1'b1;
    axil_rst_n        = 1'b0;
    s_axil_awvalid    = 1'b0;
    s_axil_wvalid     = 1'b0;
    s_axil_bready     = 1'b0;
    s_axil_arvalid    = 1'b0;
    s_axil_rready     = 1'b0;
    $display("%s axil_rst_n low for %0d axil_clk cycles before packet %0d", stamp(), AXIL_RESET_LONG, marker_index);
    repeat (AXIL_RESET_LONG) @(posedge axil_clk);
    #(drive_ns);
    axil_rst_n = 1'b1;
    axil_read(REG_PACKETS, 1'b0, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("read of PACKETS right after the axil reset expected OKAY, got %s", response_text(resp)));
    else if (data > count_packets)
      fail($sformatf("read of PACKETS right after the axil reset returned %0d, only %0d packets accepted", data, count_packets));
    axil_reset_active = 1'b0;
  endtask

  bit read_loop_on;
  bit read_loop_running;
  int read_loop_before;
  int read_loop_after;
  int read_loop_aborted;

  task automatic packets_read_loop();
    int          resp;
    logic [31:0] data;
    logic [31:0] previous;
    bit          reset_seen;
    previous          = '0;
    reset_seen        = 1'b0;
    read_loop_before  = 0;
    read_loop_after   = 0;
    read_loop_aborted = 0;
    read_loop_running = 1'b1;
    while (read_loop_on) begin
      if (axil_reset_active) begin
        reset_seen = 1'b1;
        @(posedge axil_clk);
        #(drive_ns);
        continue;
      end
      axil_read(REG_PACKETS, 1'b1, data, resp);
      if (resp == RESP_ABORTED) begin
        read_loop_aborted++;
        continue;
      end
      if (resp != RESP_OKAY)
        fail($sformatf("PACKETS read loop: expected OKAY, got %s", response_text(resp)));
      else begin
        if (data < previous)
          fail($sformatf("PACKETS read loop: count went back from %0d to %0d", previous, data));
        if (data > count_packets)
          fail($sformatf("PACKETS read loop: read %0d with only %0d packets accepted", data, count_packets));
        previous = data;
        if (reset_seen)
          read_loop_after++;
        else
          read_loop_before++;
      end
    end
    read_loop_running = 1'b0;
  endtask

  // ==========================================================================
  // RUNS
  // ==========================================================================

  task automatic run_reset_clk(int cycles);
    int          resp;
    logic [31:0] data;
    send_range(0, marker_index);
    axil_align();
    clk_reset(cycles);
    fork
      send_range(marker_index, packet_count, 1'b1);
      begin
        if (cycles == CLK_RESET_LONG) begin
          axil_read(REG_STATUS, 1'b0, data, resp);
          if (resp == RESP_SLVERR && data != '0)
            fail($sformatf("STATUS read right after the clk reset returned %08h with SLVERR, expected 0", data));
          else if (resp == RESP_OKAY && data[31:2] != '0)
            fail($sformatf("STATUS read right after the clk reset returned %08h", data));
          else if (resp != RESP_SLVERR && resp != RESP_OKAY)
            fail($sformatf("STATUS read right after the clk reset got %s", response_text(resp)));
          else
            $display("%s STATUS read right after the clk reset: %s, %08h", stamp(), response_text(resp), data);
        end
        restart_run();
      end
    join
  endtask

  task automatic run_reset_axil();
    read_loop_on = 1'b1;
    fork
      packets_read_loop();
    join_none
    send_range(0, marker_index);
    fork
      axil_reset_sequence();
    join_none
    send_range(marker_index, packet_count);
    wait (!axil_reset_active);
    read_loop_on = 1'b0;
    wait (!read_loop_running);
    $display("PACKETS read loop: %0d reads before the axil reset, %0d after, %0d cut short by it",
             read_loop_before, read_loop_after, read_loop_aborted);
    if (read_loop_before == 0 || read_loop_after == 0)
      fail($sformatf("PACKETS read loop completed %0d reads before and %0d after the axil reset, expected some of each",
                     read_loop_before, read_loop_after));
  endtask

  task automatic run_table_write();
    int          write_resp;
    int          read_resp;
    logic [31:0] data;
    logic [47:0] table_line;

    send_range(0, marker_index);
    axil_align();
    write_expect(REG_CONTROL, 32'd0, 4'hF, RESP_OKAY, "stop before new tables");

    // First table word of config2.hex, or a spare literal word if it has none.
    table_line = {REG_TABLES, 32'd0};
    for (int i = config2_count - 1; i >= 0; i--)
      if (config2_mem[i][47:32] >= REG_TABLES)
        table_line = config2_mem[i];
    write_expect(table_line[47:32], table_line[31:0], 4'hF, RESP_SLVERR, "table write with beats in flight");

    wait_drained("stop before new tables");

    // Write and read of one register at the same edge
    fork
      axil_write(REG_SLICE_TABLE, SLICE_TABLE_TRIAL, 4'hF, 1'b0, write_resp);
      axil_read(REG_SLICE_TABLE, 1'b0, data, read_resp);
    join
    if (write_resp != RESP_OKAY)
      fail($sformatf("SLICE_TABLE0 write beside a read expected OKAY, got %s", response_text(write_resp)));
    if (read_resp != RESP_OKAY || data != SLICE_TABLE_TRIAL)
      fail($sformatf("SLICE_TABLE0 read beside a write expected OKAY and %08h, got %s and %08h",
                     SLICE_TABLE_TRIAL, response_text(read_resp), data));
    write_expect(REG_SLICE_TABLE, SLICE_TABLE_RESET, 4'hF, RESP_OKAY, "SLICE_TABLE0 restore");
    read_expect(REG_SLICE_TABLE, RESP_OKAY, SLICE_TABLE_RESET, '1, "SLICE_TABLE0 restore");

    apply_config(1'b1);
    send_range(marker_index, packet_count);
  endtask

  task automatic run_backpressure();
    backpressure_on = 1'b1;
    send_range(0, packet_count);
    wait (out_packet >= packet_count || error_count > 0);
    backpressure_on = 1'b0;
    if (!backup_seen)
      fail($sformatf("ingress never backed up: no stretch of %0d cycles with tvalid high and tready low while m_evt_ready was low",
                     BACKUP_CYCLES));
  endtask

  // The second phase starts on an empty block, so that its figure owes
  // nothing to the first.
  task automatic run_hold();
    send_range(0, marker_index);
    wait (out_packet >= marker_index || error_count > 0);
    send_range(marker_index, packet_count);
  endtask

  // The stop and drain return every row credit, so the 256 beats of the
  // last packet meet an idle slice.
  task automatic run_repeat();
    send_range(0, packet_count - 1);
    write_expect(REG_CONTROL, 32'd0, 4'hF, RESP_OKAY, "stop before the whole-window packet");
    wait_drained("stop before the whole-window packet");
    write_expect(REG_CONTROL, 32'd1, 4'hF, RESP_OKAY, "restart for the whole-window packet");
    send_range(packet_count - 1, packet_count);
  endtask

  // ==========================================================================
  // END OF RUN
  // ==========================================================================

  task automatic check_counters();
    read_expect(REG_STATUS, RESP_OKAY, 32'd0, '1, "STATUS while running");
    read_expect(REG_PACKETS, RESP_OKAY, 32'(count_packets), '1, "PACKETS");
    read_expect(REG_EVENTS, RESP_OKAY, 32'(count_events), '1, "EVENTS");
    read_expect(REG_MATCHES, RESP_OKAY, 32'(count_matches), '1, "MATCHES");
    read_expect(REG_KEEP_ERRORS, RESP_OKAY, 32'(count_keep_errors), '1, "KEEP_ERRORS");
  endtask

  task automatic check_registers();
    write_expect(REG_CONTROL, 32'd0, 4'hF, RESP_OKAY, "final stop");
    wait_drained("final stop");
    read_expect(REG_CONTROL, RESP_OKAY, 32'd0, 32'd1, "CONTROL after stop");

    // Partial strobes, read-only and unlisted addresses
    write_expect(REG_CONTROL, 32'd1, 4'b0001, RESP_SLVERR, "CONTROL with partial strobes");
    read_expect(REG_CONTROL, RESP_OKAY, 32'd0, 32'd1, "CONTROL after partial strobes");
    write_expect(REG_PACKETS, 32'd0, 4'hF, RESP_SLVERR, "PACKETS is read-only");
    read_expect(REG_PACKETS, RESP_OKAY, 32'(count_packets), '1, "PACKETS after a write");
    write_expect(16'h0018, 32'd1, 4'hF, RESP_SLVERR, "unlisted address");
    read_expect(16'h0018, RESP_SLVERR, 32'd0, '1, "unlisted address");
    read_expect(REG_TABLES, RESP_SLVERR, 32'd0, '1, "TABLES is write-only");

    // Slice table keeps three bits per entry
    write_expect(REG_SLICE_TABLE + 16'h1C, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "SLICE_TABLE7");
    read_expect(REG_SLICE_TABLE + 16'h1C, RESP_OKAY, 32'h7777_7777, '1, "SLICE_TABLE7");
    write_expect(REG_SLICE_TABLE + 16'h1C, SLICE_TABLE_RESET, 4'hF, RESP_OKAY, "SLICE_TABLE7 restore");
    read_expect(REG_SLICE_TABLE + 16'h1C, RESP_OKAY, SLICE_TABLE_RESET, '1, "SLICE_TABLE7 restore");
  endtask

  // Payload of packets first to last - 1 over the cycles between the
  // accepts of packets first and last.
  function automatic real window_rate(int first, int last);
    longint bytes;
    bytes = 0;
    if (last <= first || accept_cycle[last] <= accept_cycle[first]) begin
      fail($sformatf("steady window from packet %0d to packet %0d is empty", first, last));
      return 0.0;
    end
    for (int p = first; p < last; p++)
      bytes += packet_length(p);
    return real'(bytes) / real'(accept_cycle[last] - accept_cycle[first]);
  endfunction

  // The repeat slice is the one that receives the most payload bytes ahead
  // of the marker.
  function automatic real repeat_rate();
    longint bytes  [8];
    longint first  [8];
    longint last   [8];
    int     slice;
    for (int s = 0; s < 8; s++) begin
      bytes[s] = 0;
      first[s] = -1;
      last[s]  = 0;
    end
    for (int p = 0; p < marker_index; p++) begin
      slice = int'(packet_slice[p]);
      bytes[slice] += packet_length(p);
      if (first[slice] < 0)
        first[slice] = accept_cycle[p];
      last[slice] = done_cycle[p];
    end
    slice = 0;
    for (int s = 1; s < 8; s++)
      if (bytes[s] > bytes[slice])
        slice = s;
    if (bytes[slice] == 0 || last[slice] <= first[slice]) begin
      fail("repeat run: no payload bytes to measure");
      return 0.0;
    end
    $display("repeat slice %0d: %0d bytes from cycle %0d to cycle %0d", slice, bytes[slice], first[slice], last[slice]);
    return real'(bytes[slice]) / real'(last[slice] - first[slice]);
  endfunction

  task automatic finish_run();
    real    rate;
    real    lowest;
    longint edges;
    int     burst_first;
    int     window_packet;
    int     first;
    int     long_first;

    while (out_packet < packet_count)
      @(posedge clk);
    repeat (QUIET_CYCLES) begin
      @(posedge clk);
      progress();
    end
    #(drive_ns);

    $display("%0d packets, %0d events, %0d matches and %0d keep errors since the last clk reset",
             count_packets, count_events, count_matches, count_keep_errors);
    check_counters();
    check_registers();

    if (test_name == "workload") begin
      rate = window_rate(marker_index * 20 / 100, marker_index * 80 / 100);
      $display("FIGURE payload_bytes_per_cycle %0.2f", rate);
      // Each half-coverage sequence is judged on its own window; the
      // figure is the lowest of them.
      lowest = 0.0;
      for (int s = 0; s < MATCH_SEQUENCES; s++) begin
        first = marker_index + s * MATCH_PACKETS;
        rate  = window_rate(first + MATCH_SETTLE, first + MATCH_PACKETS);
        $display("FIGURE match_sequence%0d_bytes_per_cycle %0.2f", s + 1, rate);
        if (rate < FULL_RATE)
          fail($sformatf("match_sequence%0d_bytes_per_cycle %0.2f is below %0.1f", s + 1, rate, FULL_RATE));
        if (s == 0 || rate < lowest)
          lowest = rate;
      end
      $display("FIGURE match_bytes_per_cycle %0.2f", lowest);
      // Each group of long packets, dealt in turn, is judged on its own
      // window.
      for (int g = 0; g < LONG_GROUPS; g++) begin
        long_first = marker_index + MATCH_SEQUENCES * MATCH_PACKETS + g * LONG_PACKETS;
        rate = window_rate(long_first + LONG_SETTLE, long_first + LONG_PACKETS);
        $display("FIGURE long%0d_bytes_per_cycle %0.2f", packet_length(long_first), rate);
        if (rate < FULL_RATE)
          fail($sformatf("long%0d_bytes_per_cycle %0.2f is below %0.1f", packet_length(long_first), rate, FULL_RATE));
      end
      // Long packets of mixed lengths, dealt in turn; the last packet of the
      // run ends the window.
      long_first = marker_index + MATCH_SEQUENCES * MATCH_PACKETS + LONG_GROUPS * LONG_PACKETS;
      rate = window_rate(long_first + MIXED_SETTLE, long_first + MIXED_PACKETS - 1);
      $display("FIGURE long_mixed_bytes_per_cycle %0.2f", rate);
      if (rate < FULL_RATE)
        fail($sformatf("long_mixed_bytes_per_cycle %0.2f is below %0.1f", rate, FULL_RATE));
    end else if (test_name == "sequence") begin
      // One half-coverage sequence of scripts/match_sweep.py, outside the
      // twelve runs of the design's bench
      rate = window_rate(MATCH_SETTLE, packet_count - MATCH_SETTLE / 8);
      $display("FIGURE sequence_bytes_per_cycle %0.2f", rate);
      if (rate < FULL_RATE)
        fail($sformatf("sequence_bytes_per_cycle %0.2f is below %0.1f", rate, FULL_RATE));
    end else if (test_name == "hold") begin
      rate = window_rate(marker_index * 20 / 100, marker_index * 80 / 100);
      $display("FIGURE hold_bytes_per_cycle %0.2f", rate);
      rate = window_rate(marker_index, packet_count - 1);
      $display("FIGURE hold_short_bytes_per_cycle %0.2f", rate);
    end else if (test_name == "repeat") begin
      rate = repeat_rate();
      $display("FIGURE repeat_bytes_per_cycle %0.2f", rate);
      if (rate < REPEAT_MIN_RATE)
        fail($sformatf("repeat_bytes_per_cycle %0.2f is below %0.1f", rate, REPEAT_MIN_RATE));
      burst_first   = marker_index + SCAN_PACKETS;
      window_packet = burst_first + BURST_PACKETS;
      rate = window_rate(marker_index + SCAN_SETTLE, burst_first - 1);
      $display("FIGURE scan_bytes_per_cycle %0.2f", rate);
      if (rate < SCAN_MIN_RATE)
        fail($sformatf("scan_bytes_per_cycle %0.2f is below %0.2f", rate, SCAN_MIN_RATE));

      rate = window_rate(burst_first + BURST_SETTLE, window_packet - 1);
      $display("FIGURE scan_burst_bytes_per_cycle %0.2f", rate);
      if (rate < SCAN_MIN_RATE)
        fail($sformatf("scan_burst_bytes_per_cycle %0.2f is below %0.2f", rate, SCAN_MIN_RATE));

      // An idle slice takes the whole-window packet's 256 beats on
      // consecutive cycles, so ingress never waits for it.
      edges = end_cycle[window_packet] - accept_cycle[window_packet];
      $display("FIGURE scan_window_beat_edges %0d", edges);
      if (edges != WINDOW_BEATS - 1)
        fail($sformatf("scan_window_beat_edges %0d: the whole-window packet's beats are not taken on consecutive cycles",
                       edges));
      $display("FIGURE scan_window_edges %0d", done_cycle[window_packet] - accept_cycle[window_packet]);
    end

    $display("FIGURE cycles %0d", cycle - reset_end_cycle);
    if (error_count > 0)
      $display("BENCH FAIL %0d errors", error_count);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // MAIN
  // ==========================================================================

  initial begin
    int period_ps;

    error_count       = 0;
    cycle             = 0;
    reset_end_cycle   = 0;
    progress_cycle    = 0;
    cycle_limit       = 1_000_000;
    axil_rise_ns      = 0.0;
    run_allowed       = 1'b0;
    read_loop_on      = 1'b0;
    read_loop_running = 1'b0;
    packets_started   = 0;
    packet_count      = 0;
    out_packet        = 0;

    // Pins
    rst_n          = 1'b0;
    axil_rst_n     = 1'b0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    s_axis_tvalid  = 1'b0;
    s_axis_tdata   = '0;
    s_axis_tkeep   = '0;
    s_axis_tlast   = 1'b0;
    s_axis_tuser   = '0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_rready  = 1'b0;

    reset_slice_table();
    clear_counts();
    for (int p = 0; p < PACKET_LIMIT; p++) begin
      accept_cycle[p] = 0;
      end_cycle[p]    = 0;
      done_cycle[p]   = 0;
      packet_slice[p] = '0;
    end

    // Clock from the last +period_ns, rounded to whole picoseconds
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    period_ps = int'(period_ns * 1000.0 + 0.5);
    if (period_ps < 2)
      fatal($sformatf("period_ns=%f is too short", period_ns));
    high_ns     = real'(period_ps / 2) / 1000.0;
    low_ns      = real'(period_ps - period_ps / 2) / 1000.0;

    // Inputs change at the falling edge of clk, in the clock's own time
    // step. A separate step for them would add a third evaluation of the
    // whole design to every cycle.
    drive_ns    = high_ns;
    clock_ready = 1'b1;

    if (!$value$plusargs("test=%s", test_name))
      fatal("no +test=NAME given");
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if (!(test_name inside {"workload", "reset_clk", "reset_axil", "reset_pulse", "order", "burst",
                            "table_write", "keep", "repeat", "shared", "backpressure", "hold", "sequence"}))
      fatal($sformatf("unknown test %s", test_name));

    // reset_clk leaves its first reset in test mode
    test_mode = (test_name == "reset_clk");

    load_vectors();
    restart_checker(0);
    if (test_name inside {"reset_clk", "reset_axil", "reset_pulse", "table_write", "hold", "workload", "repeat"}
        && marker_index < 1)
      fatal($sformatf("test %s needs a marker packet after the first packet", test_name));
    if (test_name == "workload" &&
        packet_count - marker_index != MATCH_SEQUENCES * MATCH_PACKETS + LONG_GROUPS * LONG_PACKETS + MIXED_PACKETS)
      fatal($sformatf("test workload has %0d packets from its marker, expected %0d", packet_count - marker_index,
                      MATCH_SEQUENCES * MATCH_PACKETS + LONG_GROUPS * LONG_PACKETS + MIXED_PACKETS));
    if (test_name == "repeat" && packet_count - marker_index != SCAN_PACKETS + BURST_PACKETS + 1)
      fatal($sformatf("test repeat has %0d packets from its marker, expected %0d", packet_count - marker_index,
                      SCAN_PACKETS + BURST_PACKETS + 1));
    if (test_name inside {"workload", "repeat"})
      for (int p = 0; p < packet_count; p++)
        if (packet_idle(p) != 0)
          fatal($sformatf("%s packet %0d asks for %0d idle cycles, the run keeps tvalid high", test_name, p, packet_idle(p)));

    // Reset both domains
    repeat (RESET_CYCLES / 2) @(posedge axil_clk);
    #(drive_ns);
    rst_n           = 1'b1;
    axil_rst_n      = 1'b1;
    reset_end_cycle = cycle;
    progress();
    if (test_mode)
      leave_test_mode();

    wait_drained("start");
    apply_config(1'b0);

    case (test_name)
      "reset_clk":    run_reset_clk(CLK_RESET_LONG);
      "reset_pulse":  run_reset_clk(1);
      "reset_axil":   run_reset_axil();
      "table_write":  run_table_write();
      "backpressure": run_backpressure();
      "hold":         run_hold();
      "repeat":       run_repeat();
      default:        send_range(0, packet_count);
    endcase

    finish_run();
  end

endmodule
