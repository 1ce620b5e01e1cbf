module rex_slice (clk, spine_valid, spine_data, cfg_mode, evt_valid, evt_data);
  input clk;
  input spine_valid;
  input [1:0] spine_data;
  input cfg_mode;
  output evt_valid;
  output [2:0] evt_data;

  wire clk_late;
  wire valid_in, valid_in_n, data0_in, data1_in;
  wire valid_q_n, data0_q_n, data1_q_n;
  wire evt_valid_q_n, evt_data0_q_n, evt_data1_q_n;

  BUFx2_ASAP7_75t_R u_clk_buf (.A(clk), .Y(clk_late));

  BUFx2_ASAP7_75t_R u_in_valid (.A(spine_valid), .Y(valid_in));
  INVx1_ASAP7_75t_R u_valid_inv (.A(valid_in), .Y(valid_in_n));
  BUFx2_ASAP7_75t_R u_in_data0 (.A(spine_data[0]), .Y(data0_in));
  BUFx2_ASAP7_75t_R u_in_data1 (.A(spine_data[1]), .Y(data1_in));

  DFFHQNx1_ASAP7_75t_R r_valid (.CLK(clk), .D(valid_in_n), .QN(valid_q_n));
  DFFHQNx1_ASAP7_75t_R r_data0 (.CLK(clk), .D(data0_in), .QN(data0_q_n));
  DFFHQNx1_ASAP7_75t_R r_data1 (.CLK(clk_late), .D(data1_in), .QN(data1_q_n));

  DFFHQNx1_ASAP7_75t_R q_valid (.CLK(clk), .D(valid_q_n), .QN(evt_valid_q_n));
  DFFHQNx1_ASAP7_75t_R q_data0 (.CLK(clk_late), .D(data0_q_n), .QN(evt_data0_q_n));
  DFFHQNx1_ASAP7_75t_R q_data1 (.CLK(clk_late), .D(data1_q_n), .QN(evt_data1_q_n));

  BUFx2_ASAP7_75t_R u_out_valid (.A(evt_valid_q_n), .Y(evt_valid));
  BUFx2_ASAP7_75t_R u_out_data0 (.A(evt_data0_q_n), .Y(evt_data[0]));
  BUFx2_ASAP7_75t_R u_out_data1 (.A(evt_data1_q_n), .Y(evt_data[1]));
  TIELOx1_ASAP7_75t_R u_tie_data2 (.L(evt_data[2]));
endmodule
