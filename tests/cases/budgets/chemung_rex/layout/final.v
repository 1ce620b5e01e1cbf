module chemung_rex (clk);
  input clk;

  wire clk_root, clk_east;
  wire spine0, spine1, chain1_0, chain1_1, chain1_2;
  wire evt_valid0, evt_valid1, evt_valid1_n, evt_valid1_p;
  wire [2:0] evt_data0;
  wire [2:0] evt_data1;
  wire capture_valid0, capture_valid1, capture_data0_0, capture_data0_1, capture_data0_2;
  wire capture_data1_0, capture_data1_1;

  BUFx2_ASAP7_75t_R u_clk_root (.A(clk), .Y(clk_root));
  BUFx2_ASAP7_75t_R u_clk_east (.A(clk_root), .Y(clk_east));

  DFFHQNx1_ASAP7_75t_R u_spine0 (.CLK(clk_root), .D(spine0), .QN(spine0));
  DFFHQNx1_ASAP7_75t_R u_spine1 (.CLK(clk_root), .D(spine1), .QN(spine1));
  BUFx2_ASAP7_75t_R u_repeat1_0 (.A(spine1), .Y(chain1_0));
  BUFx2_ASAP7_75t_R u_repeat1_1 (.A(chain1_0), .Y(chain1_1));
  BUFx2_ASAP7_75t_R u_repeat1_2 (.A(chain1_1), .Y(chain1_2));

  rex_slice u_slice0 (.clk(clk_root), .spine_valid(spine0), .spine_data({spine0, spine0}), .cfg_mode(spine0),
    .evt_valid(evt_valid0), .evt_data(evt_data0));
  rex_slice u_slice1 (.clk(clk_east), .spine_valid(chain1_2), .spine_data({chain1_2, chain1_2}), .cfg_mode(chain1_2),
    .evt_valid(evt_valid1), .evt_data(evt_data1));

  INVx1_ASAP7_75t_R u_evt_inv1_0 (.A(evt_valid1), .Y(evt_valid1_n));
  INVx1_ASAP7_75t_R u_evt_inv1_1 (.A(evt_valid1_n), .Y(evt_valid1_p));

  DFFHQNx1_ASAP7_75t_R u_capture_valid0 (.CLK(clk_root), .D(evt_valid0), .QN(capture_valid0));
  DFFHQNx1_ASAP7_75t_R u_capture_data0_0 (.CLK(clk_root), .D(evt_data0[0]), .QN(capture_data0_0));
  DFFHQNx1_ASAP7_75t_R u_capture_data0_1 (.CLK(clk_root), .D(evt_data0[1]), .QN(capture_data0_1));
  DFFHQNx1_ASAP7_75t_R u_capture_data0_2 (.CLK(clk_root), .D(evt_data0[2]), .QN(capture_data0_2));
  DFFHQNx1_ASAP7_75t_R u_capture_valid1 (.CLK(clk_root), .D(evt_valid1_p), .QN(capture_valid1));
  DFFHQNx1_ASAP7_75t_R u_capture_data1_0 (.CLK(clk_root), .D(evt_data1[0]), .QN(capture_data1_0));
  DFFHQNx1_ASAP7_75t_R u_capture_data1_1 (.CLK(clk_root), .D(evt_data1[1]), .QN(capture_data1_1));
endmodule
