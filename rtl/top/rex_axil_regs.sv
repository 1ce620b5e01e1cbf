// AXI4-Lite slave on axil_clk and the register storage on clk.
module rex_axil_regs (
  input  logic             axil_clk,
  input  logic             axil_rst,
  input  logic             axil_rst_port,
  input  logic             clk,
  input  logic             rst,

  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [15:0]      s_axil_awaddr,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  output logic [1:0]       s_axil_bresp,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  input  logic [15:0]      s_axil_araddr,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,

  input  logic             between_packets,
  input  logic             credits_home,
  input  logic             collector_empty,
  input  logic             packet_pulse,
  input  logic             keep_error_pulse,
  input  logic             sent_pulse,
  input  logic             match_pulse,
  output logic             run,
  output logic [63:0][2:0] slice_table,

  output logic             cfg_valid,
  output logic [12:0]      cfg_addr,
  output logic [31:0]      cfg_wdata
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Four-phase handshake between the sides. The clocks are timed as
  // synchronous, so every crossing is a register path of one clk period.
  logic        req;                 // axil_clk
  logic        req_write;           // axil_clk
  logic        ack;                 // clk
  logic        resp_error;          // clk
  logic [31:0] resp_rdata;          // clk

  // AXIL_CLK SIDE

  // ADDRESS AND DATA HOLDERS
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic [15:0] aw_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic [15:0] ar_addr;

  always_ff @(posedge axil_clk) begin
    if (s_axil_awready)
      aw_addr <= s_axil_awaddr;
    if (s_axil_wready) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
    if (s_axil_arready)
      ar_addr <= s_axil_araddr;
  end

  // ACCESS SEQUENCING
  // While the clk domain is in reset, a held access completes at once with
  // SLVERR and a raised request is dropped.
  logic write_held;
  logic read_held;
  logic start;
  logic finish;
  logic finish_write;
  logic finish_error;

  assign write_held   = aw_full & w_full;
  assign read_held    = ar_full;
  assign start        = ~req & ~ack & ~rst & (write_held | read_held);
  assign finish       = req ? (ack | rst) : (rst & (write_held | read_held));
  assign finish_write = req ? req_write : write_held;
  assign finish_error = rst | resp_error;

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      req       <= 1'b0;
      req_write <= 1'b0;
    end else if (start) begin
      req       <= 1'b1;
      req_write <= write_held;
    end else if (finish) begin
      req       <= 1'b0;
    end
  end

  // DECODE
  // The address is decoded here as the request is raised, so only
  // registered flags cross to the clk side.
  logic [15:0] held_addr;           // the access about to be raised
  logic        held_aligned;
  logic        held_control;
  logic        held_status;
  logic        held_counter;
  logic        held_slice_table;
  logic        held_tables;
  logic        held_strobe_full;
  logic        req_control;
  logic        req_status;
  logic        req_counter;
  logic [1:0]  req_counter_index;
  logic        req_slice_table;
  logic [7:0]  req_word;            // SLICE_TABLE word, one-hot
  logic        req_tables;
  logic        req_bad;             // SLVERR whatever the state

  assign held_addr        = write_held ? aw_addr : ar_addr;
  assign held_aligned     = (held_addr[1:0] == 2'b00);
  assign held_control     = (held_addr == 16'h0000);
  assign held_status      = (held_addr == 16'h0004);
  assign held_counter     = held_aligned & (held_addr[15:5] == '0) & (held_addr[4:2] >= 3'd2) & (held_addr[4:2] <= 3'd5);
  assign held_slice_table = held_aligned & (held_addr[15:5] == 11'h008);
  assign held_tables      = held_aligned & held_addr[15];
  assign held_strobe_full = (w_strb == 4'hF);

  always_ff @(posedge axil_clk) begin
    if (start) begin
      req_control       <= held_control;
      req_status        <= held_status;
      req_counter       <= held_counter;
      req_counter_index <= 2'(held_addr[4:2] - 3'd2);
      req_slice_table   <= held_slice_table;
      req_word          <= 8'b1 << held_addr[4:2];
      req_tables        <= held_tables;
      if (write_held)
        req_bad <= ~held_strobe_full | ~(held_control | held_slice_table | held_tables);
      else
        req_bad <= ~(held_control | held_status | held_counter | held_slice_table);
    end
  end

  // HOLDER FLAGS AND READY OUTPUTS
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;
  logic bvalid_next;
  logic rvalid_next;
  logic write_done;
  logic read_done;

  assign write_done   = finish & finish_write;
  assign read_done    = finish & ~finish_write;
  assign aw_full_next = aw_full ? ~write_done : (s_axil_awvalid & s_axil_awready);
  assign w_full_next  = w_full ? ~write_done : (s_axil_wvalid & s_axil_wready);
  assign ar_full_next = ar_full ? ~read_done : (s_axil_arvalid & s_axil_arready);
  assign bvalid_next  = s_axil_bvalid ? ~s_axil_bready : write_done;
  assign rvalid_next  = s_axil_rvalid ? ~s_axil_rready : read_done;

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      aw_full <= 1'b0;
      w_full  <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full  <= w_full_next;
      ar_full <= ar_full_next;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (axil_rst_port) begin
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_rvalid  <= 1'b0;
    end else begin
      s_axil_awready <= ~axil_rst & ~aw_full_next & ~bvalid_next;
      s_axil_wready  <= ~axil_rst & ~w_full_next & ~bvalid_next;
      s_axil_arready <= ~axil_rst & ~ar_full_next & ~rvalid_next;
      s_axil_bvalid  <= bvalid_next;
      s_axil_rvalid  <= rvalid_next;
    end
  end

  // RESPONSES
  always_ff @(posedge axil_clk) begin
    if (write_done)
      s_axil_bresp <= finish_error ? SLVERR : OKAY;
    if (read_done) begin
      s_axil_rresp <= finish_error ? SLVERR : OKAY;
      s_axil_rdata <= rst ? 32'd0 : resp_rdata;
    end
  end

  // CLK SIDE

  // STATUS
  logic [4:0]  drain_count;
  logic        drained;
  logic        stopped;
  logic [31:0] packet_count;
  logic [31:0] event_count;
  logic [31:0] match_count;
  logic [31:0] keep_error_count;

  assign stopped = ~run & between_packets;
  assign drained = (drain_count == 5'd16);

  always_ff @(posedge clk) begin
    if (rst)
      drain_count <= '0;
    else if (!(stopped && credits_home && collector_empty))
      drain_count <= '0;
    else if (!drained)
      drain_count <= drain_count + 5'd1;
  end

  rex_counter u_packet_count (
    .clk   (clk),
    .rst   (rst),
    .count (packet_pulse),
    .value (packet_count)
  );

  rex_counter u_event_count (
    .clk   (clk),
    .rst   (rst),
    .count (sent_pulse),
    .value (event_count)
  );

  rex_counter u_match_count (
    .clk   (clk),
    .rst   (rst),
    .count (match_pulse),
    .value (match_count)
  );

  rex_counter u_keep_error_count (
    .clk   (clk),
    .rst   (rst),
    .count (keep_error_pulse),
    .value (keep_error_count)
  );

  // ACCESS
  logic access;
  logic refused;
  logic write_ok;

  assign access   = req & ~ack;
  assign refused  = req_bad | (req_write & req_tables & ~drained);
  assign write_ok = access & req_write & ~refused;

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (req_control)
      read_data[0] = run;
    if (req_status)
      read_data[1:0] = {stopped, drained};
    if (req_counter) begin
      case (req_counter_index)
        2'd0:    read_data = packet_count;
        2'd1:    read_data = event_count;
        2'd2:    read_data = match_count;
        default: read_data = keep_error_count;
      endcase
    end
    if (req_slice_table)
      for (int w = 0; w < 8; w++)
        for (int j = 0; j < 8; j++)
          read_data[4*j +: 3] = read_data[4*j +: 3] | ({3{req_word[w]}} & slice_table[8*w + j]);
  end

  // ACKNOWLEDGE AND RESPONSE
  always_ff @(posedge clk) begin
    if (rst)
      ack <= 1'b0;
    else if (access)
      ack <= 1'b1;
    else if (!req)
      ack <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (access) begin
      resp_error <= refused;
      resp_rdata <= req_write ? 32'd0 : read_data;
    end
  end

  // CONTROL AND SLICE TABLE
  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      for (int i = 0; i < 64; i++)
        slice_table[i] <= 3'(i);
    end else if (write_ok) begin
      if (req_control)
        run <= w_data[0];
      for (int w = 0; w < 8; w++)
        if (req_slice_table && req_word[w])
          for (int j = 0; j < 8; j++)
            slice_table[8*w + j] <= w_data[4*j +: 3];
    end
  end

  // CONFIGURATION BUS
  always_ff @(posedge clk) begin
    if (rst)
      cfg_valid <= 1'b0;
    else
      cfg_valid <= write_ok & req_tables;
  end

  always_ff @(posedge clk) begin
    if (write_ok && req_tables) begin
      cfg_addr  <= aw_addr[14:2];
      cfg_wdata <= w_data;
    end
  end

endmodule
