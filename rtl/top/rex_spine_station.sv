// Mid-die register station of the spine.
module rex_spine_station (
  input  logic             clk,
  input  logic             rst,

  // PAYLOAD TO COLUMNS 2 AND 3
  input  logic             west_valid,
  input  logic [2:0]       west_tag,
  input  logic             west_first,
  input  logic             west_last,
  input  logic [6:0]       west_bytes,
  input  logic [15:0]      west_seq,
  input  logic [511:0]     west_data,
  output logic             east_valid,
  output logic [2:0]       east_tag,
  output logic             east_first,
  output logic             east_last,
  output logic [6:0]       east_bytes,
  output logic [15:0]      east_seq,
  output logic [511:0]     east_data,

  // EVENTS OF COLUMNS 0 AND 1 (slices 0, 1, 4, 5)
  input  logic [3:0]       evt_valid_in,
  input  logic [3:0][63:0] evt_data_in,
  output logic [3:0]       evt_valid_out,
  output logic [3:0][63:0] evt_data_out,

  // EVENT CREDITS TO COLUMNS 0 AND 1
  input  logic [3:0]       evt_credit_in,
  output logic [3:0]       evt_credit_out,

  // CREDIT RETURNS OF COLUMNS 2 AND 3 (slices 2, 3, 6, 7)
  input  logic [3:0]       credit_row_in,
  input  logic [3:0]       credit_packet_in,
  output logic [3:0]       credit_row_out,
  output logic [3:0]       credit_packet_out,

  // CONFIGURATION AND SLICE RESET TO COLUMNS 2 AND 3
  input  logic             cfg_valid_in,
  input  logic [12:0]      cfg_addr_in,
  input  logic [31:0]      cfg_wdata_in,
  output logic             cfg_valid_out,
  output logic [12:0]      cfg_addr_out,
  output logic [31:0]      cfg_wdata_out,
  input  logic             slice_rst_n_in,
  output logic             slice_rst_n_out
);

  // VALID AND PULSE BITS
  always_ff @(posedge clk) begin
    if (rst) begin
      east_valid        <= 1'b0;
      evt_valid_out     <= '0;
      evt_credit_out    <= '0;
      credit_row_out    <= '0;
      credit_packet_out <= '0;
      cfg_valid_out     <= 1'b0;
    end else begin
      east_valid        <= west_valid;
      evt_valid_out     <= evt_valid_in;
      evt_credit_out    <= evt_credit_in;
      credit_row_out    <= credit_row_in;
      credit_packet_out <= credit_packet_in;
      cfg_valid_out     <= cfg_valid_in;
    end
  end

  // DATA
  // Receivers read data only with its valid bit, so these registers load
  // every cycle and need no enable muxes.
  always_ff @(posedge clk) begin
    east_tag      <= west_tag;
    east_first    <= west_first;
    east_last     <= west_last;
    east_bytes    <= west_bytes;
    east_seq      <= west_seq;
    east_data     <= west_data;
    evt_data_out  <= evt_data_in;
    cfg_addr_out  <= cfg_addr_in;
    cfg_wdata_out <= cfg_wdata_in;
  end

  // SLICE RESET, THIRD PIPELINE STAGE
  always_ff @(posedge clk) begin
    slice_rst_n_out <= slice_rst_n_in;
  end

endmodule
