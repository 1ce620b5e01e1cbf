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
