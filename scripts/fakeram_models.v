// Behavioural fakeram macros with the LEF pin names, for netlist and RTL simulation.
`timescale 1ps/1ps

module rex_fakeram_model #(
  parameter BITS = 128
) (
  output reg [BITS-1:0] rd_out,
  input      [7:0]      addr_in,
  input                 we_in,
  input      [BITS-1:0] wd_in,
  input                 clk,
  input                 ce_in
);

  reg [BITS-1:0] mem [0:255];
  reg            report;

  // +sram_writes lists every write with its time in ps
  initial report = $test$plusargs("sram_writes");

  // The platform's models OR the write data into the old word, so a row
  // written twice comes back wrong. This one replaces the word, and a read
  // returns the word held before the edge, as theirs do.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (report)
          $display("SRAM_WRITE %m %0d %0d %h", $time, addr_in, wd_in);
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input  [7:0]   addr_in;
  input          we_in;
  input  [127:0] wd_in;
  input          clk;
  input          ce_in;

  rex_fakeram_model #(.BITS(128)) u_model (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [63:0] rd_out;
  input  [7:0]  addr_in;
  input         we_in;
  input  [63:0] wd_in;
  input         clk;
  input         ce_in;

  rex_fakeram_model #(.BITS(64)) u_model (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule
