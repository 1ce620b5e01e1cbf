include = ["signoff/chemung_rex.limits.toml", "signoff/chemung_rex.bumps.toml"]
design = "designs/chemung_rex.json"
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/flow/chemung_rex/1_synth.v"
odb = "build/flow/chemung_rex/6_final.odb"
gds = "build/flow/chemung_rex/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chemung_rex_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chemung_rex_shift.sdc"]

# Scan chains on clk take the event port budget in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Shift mode runs both clocks at 10 ns, and every port gets 40% of it
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "rex_slice"
lef = "build/flow/rex_slice/views/rex_slice.lef"
gds = "build/flow/rex_slice/6_final.gds"
lib = { slow = "build/flow/rex_slice/views/rex_slice_slow.lib", fast = "build/flow/rex_slice/views/rex_slice_fast.lib", typical = "build/flow/rex_slice/views/rex_slice_typical.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the pins, each synchronized on its own clock"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# Every access completes with OKAY (2'b00) or SLVERR (2'b10), so bit 0 of a
# response is always 0
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "AXI4-Lite responses are OKAY or SLVERR only, both with bit 0 clear"

# The first beat's tuser carries the parser's flow hash, of which bits 5:0
# index the 64-entry slice table
[[allow]]
what = "unread_input"
names = ["s_axis_tuser[6]", "s_axis_tuser[7]", "s_axis_tuser[8]", "s_axis_tuser[9]", "s_axis_tuser[10]", "s_axis_tuser[11]", "s_axis_tuser[12]", "s_axis_tuser[13]", "s_axis_tuser[14]", "s_axis_tuser[15]", "s_axis_tuser[16]", "s_axis_tuser[17]", "s_axis_tuser[18]", "s_axis_tuser[19]", "s_axis_tuser[20]", "s_axis_tuser[21]", "s_axis_tuser[22]", "s_axis_tuser[23]", "s_axis_tuser[24]", "s_axis_tuser[25]", "s_axis_tuser[26]", "s_axis_tuser[27]", "s_axis_tuser[28]", "s_axis_tuser[29]", "s_axis_tuser[30]", "s_axis_tuser[31]"]
reason = "only bits 5:0 of the flow hash are read, as the slice table has 64 entries"
