// Chemung-REX top level: ingress, spine, eight slices, collector and registers.
module chemung_rex (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_clk,
  input  logic         axil_rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [31:0]  s_axis_tuser,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [15:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  output logic         m_evt_valid,
  input  logic         m_evt_ready,
  output logic [63:0]  m_evt_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [34:0]  scan_in,
  output logic [34:0]  scan_out
);

  // RESETS
  logic clk_sync_port;
  logic clk_sync_logic;
  logic axil_rst_port;
  logic axil_rst;
  logic rst_core;
  logic rst_port;
  logic slice_rst_n_near;
  logic slice_rst_n_mid;
  logic slice_rst_n_far;

  rex_sync u_sync_clk (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_port  (clk_sync_port),
    .rst_logic (clk_sync_logic)
  );

  rex_sync u_sync_axil (
    .clk       (axil_clk),
    .rst_n     (axil_rst_n),
    .test_mode (test_mode),
    .rst_port  (axil_rst_port),
    .rst_logic (axil_rst)
  );

  rex_reset u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .sync_port        (clk_sync_port),
    .sync_logic       (clk_sync_logic),
    .rst_core         (rst_core),
    .rst_port         (rst_port),
    .slice_rst_n_near (slice_rst_n_near),
    .slice_rst_n_mid  (slice_rst_n_mid)
  );

  // REGISTER LINKS
  logic             run;
  logic [63:0][2:0] slice_table;
  logic             between_packets;
  logic             credits_home;
  logic             collector_empty;
  logic             packet_pulse;
  logic             keep_error_pulse;
  logic             sent_pulse;
  logic             match_pulse;

  // SPINE, WEST HALF (ingress tag register, columns 0 and 1)
  logic         near_valid;
  logic [2:0]   near_tag;
  logic         near_first;
  logic         near_last;
  logic [6:0]   near_bytes;
  logic [15:0]  near_seq;
  logic [511:0] near_data;
  logic         near_cfg_valid;
  logic [12:0]  near_cfg_addr;
  logic [31:0]  near_cfg_wdata;

  // SPINE, EAST HALF (mid-die station, columns 2 and 3)
  logic         far_valid;
  logic [2:0]   far_tag;
  logic         far_first;
  logic         far_last;
  logic [6:0]   far_bytes;
  logic [15:0]  far_seq;
  logic [511:0] far_data;
  logic         far_cfg_valid;
  logic [12:0]  far_cfg_addr;
  logic [31:0]  far_cfg_wdata;

  // SLICE OUTPUTS AND RETURNS
  logic [7:0]       slice_credit_row;
  logic [7:0]       slice_credit_packet;
  logic [7:0]       slice_evt_valid;
  logic [7:0][63:0] slice_evt_data;
  logic [7:0]       collector_credit;
  logic [7:0]       evt_credit;
  logic [3:0]       near_evt_credit;
  logic [7:0]       credit_row;
  logic [7:0]       credit_packet;
  logic [7:0]       evt_valid;
  logic [7:0][63:0] evt_data;
  logic [3:0]       far_credit_row;
  logic [3:0]       far_credit_packet;
  logic [3:0]       near_evt_valid;
  logic [3:0][63:0] near_evt_data;

  // INGRESS
  rex_ingress u_ingress (
    .clk              (clk),
    .rst              (rst_core),
    .rst_port         (rst_port),
    .scan_en          (scan_en),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_hash      (s_axis_tuser[5:0]),
    .run              (run),
    .slice_table      (slice_table),
    .credit_row       (credit_row),
    .credit_packet    (credit_packet),
    .spine_valid      (near_valid),
    .spine_tag        (near_tag),
    .spine_first      (near_first),
    .spine_last       (near_last),
    .spine_bytes      (near_bytes),
    .spine_seq        (near_seq),
    .spine_data       (near_data),
    .packet_pulse     (packet_pulse),
    .keep_error_pulse (keep_error_pulse),
    .between_packets  (between_packets),
    .credits_home     (credits_home)
  );

  // MID-DIE STATION
  rex_spine_station u_station (
    .clk               (clk),
    .rst               (rst_core),
    .west_valid        (near_valid),
    .west_tag          (near_tag),
    .west_first        (near_first),
    .west_last         (near_last),
    .west_bytes        (near_bytes),
    .west_seq          (near_seq),
    .west_data         (near_data),
    .east_valid        (far_valid),
    .east_tag          (far_tag),
    .east_first        (far_first),
    .east_last         (far_last),
    .east_bytes        (far_bytes),
    .east_seq          (far_seq),
    .east_data         (far_data),
    .evt_valid_in      ({slice_evt_valid[5:4], slice_evt_valid[1:0]}),
    .evt_data_in       ({slice_evt_data[5:4], slice_evt_data[1:0]}),
    .evt_valid_out     (near_evt_valid),
    .evt_data_out      (near_evt_data),
    .evt_credit_in     ({collector_credit[5:4], collector_credit[1:0]}),
    .evt_credit_out    (near_evt_credit),
    .credit_row_in     ({slice_credit_row[7:6], slice_credit_row[3:2]}),
    .credit_packet_in  ({slice_credit_packet[7:6], slice_credit_packet[3:2]}),
    .credit_row_out    (far_credit_row),
    .credit_packet_out (far_credit_packet),
    .cfg_valid_in      (near_cfg_valid),
    .cfg_addr_in       (near_cfg_addr),
    .cfg_wdata_in      (near_cfg_wdata),
    .cfg_valid_out     (far_cfg_valid),
    .cfg_addr_out      (far_cfg_addr),
    .cfg_wdata_out     (far_cfg_wdata),
    .slice_rst_n_in    (slice_rst_n_mid),
    .slice_rst_n_out   (slice_rst_n_far)
  );

  // Columns 0 and 1 (slices 0, 1, 4, 5) return credits directly, and send
  // events and take event credits through the station. Columns 2 and 3 do
  // the opposite.
  assign credit_row    = {far_credit_row[3:2], slice_credit_row[5:4], far_credit_row[1:0], slice_credit_row[1:0]};
  assign credit_packet = {far_credit_packet[3:2], slice_credit_packet[5:4], far_credit_packet[1:0], slice_credit_packet[1:0]};
  assign evt_valid     = {slice_evt_valid[7:6], near_evt_valid[3:2], slice_evt_valid[3:2], near_evt_valid[1:0]};
  assign evt_data      = {slice_evt_data[7:6], near_evt_data[3:2], slice_evt_data[3:2], near_evt_data[1:0]};
  assign evt_credit    = {collector_credit[7:6], near_evt_credit[3:2], collector_credit[3:2], near_evt_credit[1:0]};

  // COLLECTOR
  rex_collector u_collector (
    .clk         (clk),
    .rst         (rst_core),
    .rst_port    (rst_port),
    .scan_en     (scan_en),
    .evt_valid   (evt_valid),
    .evt_data    (evt_data),
    .evt_credit  (collector_credit),
    .m_evt_valid (m_evt_valid),
    .m_evt_ready (m_evt_ready),
    .m_evt_data  (m_evt_data),
    .sent_pulse  (sent_pulse),
    .match_pulse (match_pulse),
    .empty       (collector_empty)
  );

  // REGISTERS
  rex_axil_regs u_regs (
    .axil_clk         (axil_clk),
    .axil_rst         (axil_rst),
    .axil_rst_port    (axil_rst_port),
    .clk              (clk),
    .rst              (rst_core),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .between_packets  (between_packets),
    .credits_home     (credits_home),
    .collector_empty  (collector_empty),
    .packet_pulse     (packet_pulse),
    .keep_error_pulse (keep_error_pulse),
    .sent_pulse       (sent_pulse),
    .match_pulse      (match_pulse),
    .run              (run),
    .slice_table      (slice_table),
    .cfg_valid        (near_cfg_valid),
    .cfg_addr         (near_cfg_addr),
    .cfg_wdata        (near_cfg_wdata)
  );

  // SLICES
  rex_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n_near),
    .slice_id      (3'd0),
    .spine_valid   (near_valid),
    .spine_tag     (near_tag),
    .spine_first   (near_first),
    .spine_last    (near_last),
    .spine_bytes   (near_bytes),
    .spine_seq     (near_seq),
    .spine_data    (near_data),
    .credit_row    (slice_credit_row[0]),
    .credit_packet (slice_credit_packet[0]),
    .evt_valid     (slice_evt_valid[0]),
    .evt_data      (slice_evt_data[0]),
    .evt_credit    (evt_credit[0]),
    .cfg_valid     (near_cfg_valid),
    .cfg_addr      (near_cfg_addr),
    .cfg_wdata     (near_cfg_wdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  rex_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n_near),
    .slice_id      (3'd1),
    .spine_valid   (near_valid),
    .spine_tag     (near_tag),
    .spine_first   (near_first),
    .spine_last    (near_last),
    .spine_bytes   (near_bytes),
    .spine_seq     (near_seq),
    .spine_data    (near_data),
    .credit_row    (slice_credit_row[1]),
    .credit_packet (slice_credit_packet[1]),
    .evt_valid     (slice_evt_valid[1]),
    .evt_data      (slice_evt_data[1]),
    .evt_credit    (evt_credit[1]),
    .cfg_valid     (near_cfg_valid),
    .cfg_addr      (near_cfg_addr),
    .cfg_wdata     (near_cfg_wdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  rex_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n_far),
    .slice_id      (3'd2),
    .spine_valid   (far_valid),
    .spine_tag     (far_tag),
    .spine_first   (far_first),
    .spine_last    (far_last),
    .spine_bytes   (far_bytes),
    .spine_seq     (far_seq),
    .spine_data    (far_data),
    .credit_row    (slice_credit_row[2]),
    .credit_packet (slice_credit_packet[2]),
    .evt_valid     (slice_evt_valid[2]),
    .evt_data      (slice_evt_data[2]),
    .evt_credit    (evt_credit[2]),
    .cfg_valid     (far_cfg_valid),
    .cfg_addr      (far_cfg_addr),
    .cfg_wdata     (far_cfg_wdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  rex_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n_far),
    .slice_id      (3'd3),
    .spine_valid   (far_valid),
    .spine_tag     (far_tag),
    .spine_first   (far_first),
    .spine_last    (far_last),
    .spine_bytes   (far_bytes),
    .spine_seq     (far_seq),
    .spine_data    (far_data),
    .credit_row    (slice_credit_row[3]),
    .credit_packet (slice_credit_packet[3]),
    .evt_valid     (slice_evt_valid[3]),
    .evt_data      (slice_evt_data[3]),
    .evt_credit    (evt_credit[3]),
    .cfg_valid     (far_cfg_valid),
    .cfg_addr      (far_cfg_addr),
    .cfg_wdata     (far_cfg_wdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  rex_slice u_slice4 (
    .clk           (clk),
    .rst_n         (slice_rst_n_near),
    .slice_id      (3'd4),
    .spine_valid   (near_valid),
    .spine_tag     (near_tag),
    .spine_first   (near_first),
    .spine_last    (near_last),
    .spine_bytes   (near_bytes),
    .spine_seq     (near_seq),
    .spine_data    (near_data),
    .credit_row    (slice_credit_row[4]),
    .credit_packet (slice_credit_packet[4]),
    .evt_valid     (slice_evt_valid[4]),
    .evt_data      (slice_evt_data[4]),
    .evt_credit    (evt_credit[4]),
    .cfg_valid     (near_cfg_valid),
    .cfg_addr      (near_cfg_addr),
    .cfg_wdata     (near_cfg_wdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  rex_slice u_slice5 (
    .clk           (clk),
    .rst_n         (slice_rst_n_near),
    .slice_id      (3'd5),
    .spine_valid   (near_valid),
    .spine_tag     (near_tag),
    .spine_first   (near_first),
    .spine_last    (near_last),
    .spine_bytes   (near_bytes),
    .spine_seq     (near_seq),
    .spine_data    (near_data),
    .credit_row    (slice_credit_row[5]),
    .credit_packet (slice_credit_packet[5]),
    .evt_valid     (slice_evt_valid[5]),
    .evt_data      (slice_evt_data[5]),
    .evt_credit    (evt_credit[5]),
    .cfg_valid     (near_cfg_valid),
    .cfg_addr      (near_cfg_addr),
    .cfg_wdata     (near_cfg_wdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  rex_slice u_slice6 (
    .clk           (clk),
    .rst_n         (slice_rst_n_far),
    .slice_id      (3'd6),
    .spine_valid   (far_valid),
    .spine_tag     (far_tag),
    .spine_first   (far_first),
    .spine_last    (far_last),
    .spine_bytes   (far_bytes),
    .spine_seq     (far_seq),
    .spine_data    (far_data),
    .credit_row    (slice_credit_row[6]),
    .credit_packet (slice_credit_packet[6]),
    .evt_valid     (slice_evt_valid[6]),
    .evt_data      (slice_evt_data[6]),
    .evt_credit    (evt_credit[6]),
    .cfg_valid     (far_cfg_valid),
    .cfg_addr      (far_cfg_addr),
    .cfg_wdata     (far_cfg_wdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  rex_slice u_slice7 (
    .clk           (clk),
    .rst_n         (slice_rst_n_far),
    .slice_id      (3'd7),
    .spine_valid   (far_valid),
    .spine_tag     (far_tag),
    .spine_first   (far_first),
    .spine_last    (far_last),
    .spine_bytes   (far_bytes),
    .spine_seq     (far_seq),
    .spine_data    (far_data),
    .credit_row    (slice_credit_row[7]),
    .credit_packet (slice_credit_packet[7]),
    .evt_valid     (slice_evt_valid[7]),
    .evt_data      (slice_evt_data[7]),
    .evt_credit    (evt_credit[7]),
    .cfg_valid     (far_cfg_valid),
    .cfg_addr      (far_cfg_addr),
    .cfg_wdata     (far_cfg_wdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  // TOP SCAN PORTS
  // The top's own chains are stitched at scan insertion, so the RTL ties
  // their outputs low and leaves their inputs open.
  logic unused_inputs;

  assign scan_out[34:32] = 3'b000;
  assign unused_inputs   = ^{scan_in[34:32], s_axis_tuser[31:6]};

endmodule
