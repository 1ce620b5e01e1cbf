// Wrapping 32-bit event counter made of two 16-bit halves.
module rex_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        count,
  output logic [31:0] value
);

  // The pulse is registered before it steps the count, because the collector's
  // pulses cross the whole die from the east end and have no time left for the
  // adder. The upper half steps on a registered flag that marks the lower half
  // as all ones, so no carry runs through all 32 bits in one cycle.
  logic count_q;
  logic low_full;

  always_ff @(posedge clk) begin
    if (rst)
      count_q <= 1'b0;
    else
      count_q <= count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      value    <= '0;
      low_full <= 1'b0;
    end else if (count_q) begin
      value[15:0] <= value[15:0] + 16'd1;
      if (low_full)
        value[31:16] <= value[31:16] + 16'd1;
      low_full <= (value[15:0] == 16'hFFFE);
    end
  end

endmodule
