// Wrapping 32-bit event counter made of two 16-bit halves.
module rex_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        count,
  output logic [31:0] value
);

  // The upper half steps on a registered flag that marks the lower half as
  // all ones, so no carry runs through all 32 bits in one cycle.
  logic low_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      value    <= '0;
      low_full <= 1'b0;
    end else if (count) begin
      value[15:0] <= value[15:0] + 16'd1;
      if (low_full)
        value[31:16] <= value[31:16] + 16'd1;
      low_full <= (value[15:0] == 16'hFFFE);
    end
  end

endmodule
