// Wide one-bit read select built from one-hot AND-OR levels of up to eight inputs.
module select_tree #(
  parameter int SEL = 9
) (
  input  logic [(1<<SEL)-1:0] data,
  input  logic [SEL-1:0]      sel,
  output logic                out
);

  // Each level decodes three select bits to one-hot, so a level costs about
  // half a cell per input where a tree of 2:1 multiplexers costs more than one.
  localparam int LEVELS = (SEL + 2) / 3;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int LOW   = 3 * level;
    localparam int BITS  = (SEL - LOW >= 3) ? 3 : (SEL - LOW);
    localparam int WAYS  = 1 << BITS;
    localparam int NODES = 1 << (SEL - LOW - BITS);

    logic [NODES*WAYS-1:0] in;
    logic [NODES-1:0]      node;
    logic [WAYS-1:0]       hot;

    assign hot = WAYS'(1) << sel[LOW +: BITS];

    for (genvar n = 0; n < NODES; n++) begin : g_node
      assign node[n] = |(in[WAYS*n +: WAYS] & hot);
    end

    if (level == 0) begin : g_first
      assign in = data;
    end else begin : g_next
      assign in = g_level[level-1].node;
    end
  end

  assign out = g_level[LEVELS-1].node[0];

endmodule
