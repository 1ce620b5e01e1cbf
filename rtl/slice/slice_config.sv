// Configuration bus decode, row staging and rule-set flops of one slice.
module slice_config (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                cfg_valid,
  input  logic [12:0]         cfg_addr,
  input  logic [31:0]         cfg_wdata,

  output logic                lit_we,
  output logic [7:0]          lit_addr,
  output logic [63:0]         lit_wdata,

  output logic                tbl_we,
  output logic [7:0]          tbl_addr,
  output logic [127:0]        tbl_wdata,

  output logic [127:0]        class_we,     // one strobe per 32-bit class map word
  output logic [31:0]         class_wdata,

  output logic [2:0][511:0]   filter,
  output logic [11:0]         longest_span
);

  // INPUT REGISTER
  logic        valid_q;
  logic [12:0] addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) valid_q <= 1'b0;
    else        valid_q <= cfg_valid;
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      addr_q  <= cfg_addr;
      wdata_q <= cfg_wdata;
    end
  end

  // DECODE
  logic hit_literal;
  logic hit_table;
  logic hit_class;
  logic hit_filter;
  logic hit_span;

  assign hit_literal = valid_q && (addr_q[12:9] == 4'h0);
  assign hit_table   = valid_q && (addr_q[12:10] == 3'b001);
  assign hit_class   = valid_q && (addr_q[12:7] == 6'b010000);
  assign hit_filter  = valid_q && (addr_q[12:6] == 7'b0100010) && (addr_q[5:4] != 2'b11);
  assign hit_span    = valid_q && (addr_q == 13'h08C0);

  // TABLE ROWS
  // A row is written in the cycle after its last word is staged, so the
  // SRAM pins are driven from flops. A following write can change a staged
  // word no earlier than the edge that writes the row.
  logic [1:0][31:0] lit_stage_q;
  logic [3:0][31:0] tbl_stage_q;

  always_ff @(posedge clk) begin
    if (hit_literal) lit_stage_q[addr_q[0]]   <= wdata_q;
    if (hit_table)   tbl_stage_q[addr_q[1:0]] <= wdata_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lit_we <= 1'b0;
      tbl_we <= 1'b0;
    end else begin
      lit_we <= hit_literal && addr_q[0];
      tbl_we <= hit_table && (addr_q[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (hit_literal) lit_addr <= addr_q[8:1];
    if (hit_table)   tbl_addr <= addr_q[9:2];
  end

  assign lit_wdata = lit_stage_q;
  assign tbl_wdata = tbl_stage_q;

  // CLASS MAP WORDS
  always_comb begin
    class_we = '0;
    class_we[addr_q[6:0]] = hit_class;
  end

  assign class_wdata = wdata_q;

  // FILTER BITMAPS
  // Each 32-bit word has its own clock gate, so the flops load the bus
  // directly and need no hold multiplexer.
  for (genvar m = 0; m < 3; m++) begin : g_bitmap
    for (genvar w = 0; w < 16; w++) begin : g_word
      logic        gated_clk;
      logic [31:0] word_q;

      rex_clock_gate u_gate (
        .clk       (clk),
        .enable    (hit_filter && (addr_q[5:4] == 2'(m)) && (addr_q[3:0] == 4'(w))),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        word_q <= wdata_q;
      end

      assign filter[m][32*w +: 32] = word_q;
    end
  end

  // LONGEST REVERSE SPAN
  always_ff @(posedge clk) begin
    if (hit_span) longest_span <= wdata_q[11:0];
  end

endmodule
