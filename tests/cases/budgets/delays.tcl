# CLOCK TREE
set_assigned_delay -cell -from u_clk_root/A -to u_clk_root/Y 20
set_assigned_delay -cell -from u_clk_east/A -to u_clk_east/Y 30
foreach slice {u_slice0 u_slice1} {
  set_assigned_delay -cell -from $slice/u_clk_buf/A -to $slice/u_clk_buf/Y 12
}

# REGISTERS
foreach register [get_cells -hierarchical -filter "ref_name == DFFHQNx1_ASAP7_75t_R" *] {
  set name [get_full_name $register]
  set_assigned_delay -cell -from $name/CLK -to $name/QN 40
  set_assigned_check -setup -clock rise -from $name/CLK -to $name/D 12
  set_assigned_check -hold -clock rise -from $name/CLK -to $name/D 6
}

# SLICE PORT CELLS
foreach slice {u_slice0 u_slice1} {
  foreach buffer {u_in_valid u_in_data0 u_in_data1 u_out_valid u_out_data0 u_out_data1} {
    set_assigned_delay -cell -from $slice/$buffer/A -to $slice/$buffer/Y 15
  }
  set_assigned_delay -cell -from $slice/u_valid_inv/A -to $slice/u_valid_inv/Y 10
}

# TOP LOGIC IN FRONT OF U_SLICE1
foreach buffer {u_repeat1_0 u_repeat1_1 u_repeat1_2} {
  set_assigned_delay -cell -from $buffer/A -to $buffer/Y 25
}
foreach inverter {u_evt_inv1_0 u_evt_inv1_1} {
  set_assigned_delay -cell -from $inverter/A -to $inverter/Y 20
}

# WIRES
set_assigned_delay -net -from u_repeat1_2/Y -to u_slice1/u_in_valid/A 18
set_assigned_delay -net -from u_repeat1_2/Y -to u_slice1/u_in_data0/A 10
set_assigned_delay -net -from u_repeat1_2/Y -to u_slice1/u_in_data1/A 30
set_assigned_delay -net -from u_slice0/u_out_valid/Y -to u_capture_valid0/D 5
set_assigned_delay -net -from u_slice1/u_out_data1/Y -to u_capture_data1_1/D 50
