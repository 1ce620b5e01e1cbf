// Packet window of four 256 x 128 banks with per-bank access arbitration.
module window #(
  parameter int ENGINES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        wr_valid,
  input  logic [7:0]                  wr_row,
  input  logic [511:0]                wr_data,

  input  logic                        pf_req,
  input  logic [9:0]                  pf_word,
  output logic                        pf_grant,
  output logic [127:0]                pf_rdata,

  input  logic [ENGINES-1:0]          eng_req,
  input  logic [ENGINES-1:0][9:0]     eng_word,
  output logic [ENGINES-1:0]          eng_grant,
  output logic [ENGINES-1:0][127:0]   eng_rdata
);

  localparam int EW = $clog2(ENGINES);

  // ARBITRATION
  // Write first, then the prefilter, then the engines in round-robin order.
  logic [3:0]                pf_win;
  logic [3:0][ENGINES-1:0]   eng_win;
  logic [3:0][EW-1:0]        eng_pick;
  logic [3:0]                eng_any;
  logic [3:0][EW-1:0]        rr_q;
  logic [3:0]                bank_ce;
  logic [3:0][7:0]           bank_addr;
  logic [3:0][127:0]         bank_rdata;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pf_win[b]   = !wr_valid && pf_req && (pf_word[1:0] == 2'(b));
      eng_win[b]  = '0;
      eng_pick[b] = '0;
      eng_any[b]  = 1'b0;
      for (int k = 0; k < ENGINES; k++) begin
        int e;
        e = int'(rr_q[b]) + k;
        if (e >= ENGINES) e = e - ENGINES;
        if (!eng_any[b] && eng_req[e] && (eng_word[e][1:0] == 2'(b))) begin
          eng_any[b]  = 1'b1;
          eng_pick[b] = EW'(e);
        end
      end
      if (wr_valid || pf_win[b]) eng_any[b] = 1'b0;
      if (eng_any[b]) eng_win[b][eng_pick[b]] = 1'b1;

      bank_ce[b] = wr_valid || pf_win[b] || eng_any[b];
      if (wr_valid)       bank_addr[b] = wr_row;
      else if (pf_win[b]) bank_addr[b] = pf_word[9:2];
      else                bank_addr[b] = eng_word[eng_pick[b]][9:2];
    end
  end

  always_comb begin
    pf_grant  = |pf_win;
    eng_grant = '0;
    for (int b = 0; b < 4; b++) eng_grant = eng_grant | eng_win[b];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (eng_any[b]) rr_q[b] <= (int'(eng_pick[b]) == ENGINES - 1) ? '0 : eng_pick[b] + EW'(1);
      end
    end
  end

  // BANKS
  rex_sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (wr_valid),
    .addr  (bank_addr[0]),
    .wdata (wr_data[127:0]),
    .rdata (bank_rdata[0])
  );

  rex_sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (wr_valid),
    .addr  (bank_addr[1]),
    .wdata (wr_data[255:128]),
    .rdata (bank_rdata[1])
  );

  rex_sram_256x128 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (wr_valid),
    .addr  (bank_addr[2]),
    .wdata (wr_data[383:256]),
    .rdata (bank_rdata[2])
  );

  rex_sram_256x128 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (wr_valid),
    .addr  (bank_addr[3]),
    .wdata (wr_data[511:384]),
    .rdata (bank_rdata[3])
  );

  // READ RETURN
  // Read data is valid in the cycle after the grant. Each requester keeps
  // its own record of that grant, so only the bank number is kept here.
  logic [1:0]                pf_bank_q;
  logic [ENGINES-1:0][1:0]   eng_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_bank_q  <= '0;
      eng_bank_q <= '0;
    end else begin
      pf_bank_q <= pf_word[1:0];
      for (int e = 0; e < ENGINES; e++) eng_bank_q[e] <= eng_word[e][1:0];
    end
  end

  assign pf_rdata = bank_rdata[pf_bank_q];

  for (genvar e = 0; e < ENGINES; e++) begin : g_return
    assign eng_rdata[e] = bank_rdata[eng_bank_q[e]];
  end

endmodule
