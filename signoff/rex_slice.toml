include = "signoff/rex_slice.limits.toml"
design = "designs/rex_slice.json"

[files]
synth = "build/flow/rex_slice/1_synth.v"
odb = "build/flow/rex_slice/6_final.odb"
gds = "build/flow/rex_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rex_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rex_slice_shift.sdc"]

# Port budgets estimated from the spine stations, as in the slice budget SDC
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
