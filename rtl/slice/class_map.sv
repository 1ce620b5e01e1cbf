// Four byte-class maps of 256 x 4 bits with one read port per engine.
module class_map #(
  parameter int ENGINES = 4
) (
  input  logic                      clk,
  input  logic                      scan_en,

  input  logic [127:0]              write_en,
  input  logic [31:0]               write_data,

  input  logic [ENGINES-1:0][1:0]   map_sel,
  input  logic [ENGINES-1:0][7:0]   byte_in,
  output logic [ENGINES-1:0][3:0]   class_out
);

  // STORAGE
  // Word w holds map w[6:5], bytes 8 w[4:0] to 8 w[4:0] + 7, one nibble each,
  // so the flat index of a class is {map, byte, bit}.
  logic [4095:0] maps;

  for (genvar w = 0; w < 128; w++) begin : g_word
    logic        gated_clk;
    logic [31:0] word_q;

    rex_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_en[w]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word_q <= write_data;
    end

    assign maps[32*w +: 32] = word_q;
  end

  // READ PORTS
  logic [3:0][1023:0] plane;   // bit b of every class, indexed by {map, byte}

  for (genvar b = 0; b < 4; b++) begin : g_plane
    for (genvar i = 0; i < 1024; i++) begin : g_entry
      assign plane[b][i] = maps[4*i + b];
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_port
    for (genvar b = 0; b < 4; b++) begin : g_bit
      select_tree #(.SEL(10)) u_select (
        .data (plane[b]),
        .sel  ({map_sel[e], byte_in[e]}),
        .out  (class_out[e][b])
      );
    end
  end

endmodule
