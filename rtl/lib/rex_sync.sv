// Three-stage reset synchronizer with a test-mode bypass.
module rex_sync (
  input  logic clk,
  input  logic rst_n,       // pin, asynchronous
  input  logic test_mode,
  output logic rst_port,    // stage 2, active high
  output logic rst_logic    // stage 3, active high
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Plain flops sampling the pin, so assertion and release are both
  // synchronized. Stage 1 may be metastable and feeds only stage 2.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign rst_port  = test_mode ? ~rst_n : ~stage2;
  assign rst_logic = test_mode ? ~rst_n : ~stage3;

endmodule
