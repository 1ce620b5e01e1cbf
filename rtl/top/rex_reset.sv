// Reset stretch and slice reset pipeline of the clk domain.
module rex_reset (
  input  logic clk,
  input  logic rst_n,               // pin, read only in test mode
  input  logic test_mode,
  input  logic sync_port,           // stage 2 of the clk synchronizer
  input  logic sync_logic,          // stage 3 of the clk synchronizer
  output logic rst_core,            // ingress, collector and register storage
  output logic rst_port,            // port handshake registers
  output logic slice_rst_n_near,    // columns 0 and 1
  output logic slice_rst_n_mid      // to the mid-die station for columns 2 and 3
);

  localparam int STRETCH = 32;

  // STRETCH COUNTER
  logic [4:0] stretch_count;
  logic       stretch;

  always_ff @(posedge clk) begin
    if (sync_logic) begin
      stretch_count <= 5'(STRETCH - 1);
      stretch       <= 1'b1;
    end else begin
      if (stretch_count != '0)
        stretch_count <= stretch_count - 5'd1;
      stretch <= (stretch_count != '0);
    end
  end

  assign rst_core = test_mode ? ~rst_n : stretch;
  // Stage 3 covers the edge between stage 2 rising again and the stretch
  // setting, which a one-cycle pulse on the pin would otherwise leave open.
  assign rst_port = sync_port | sync_logic | rst_core;

  // SLICE RESET PIPELINE
  // Three registers in all: the third sits in each slice, and columns 2 and 3
  // take their second in the mid-die station.
  logic slice_rst_n_stage1;
  logic slice_rst_n_stage2;

  always_ff @(posedge clk) begin
    slice_rst_n_stage1 <= ~rst_core;
    slice_rst_n_stage2 <= slice_rst_n_stage1;
  end

  assign slice_rst_n_near = slice_rst_n_stage2;
  assign slice_rst_n_mid  = slice_rst_n_stage1;

endmodule
