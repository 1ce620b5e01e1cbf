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

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
