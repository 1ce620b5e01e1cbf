// Behavioral model of the ASAP7 clock gate, whose Liberty state table Yosys does not import.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  // The latch is open while CLK is low, as in the platform's Verilog model
  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;

  assign GCLK = CLK & enable;

endmodule
