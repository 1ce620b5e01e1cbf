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

# The event format (doc/spec.rst, Reporter) puts 0 in bits 2:0, and the match
# start and end offsets are 16-bit fields whose values stay below 16,384,
# since a packet holds at most 16,383 bytes: the reporter fills bits 34:33 and
# 18:17 with zeros above its 14-bit offsets.
[[allow]]
what = "constant_output"
names = ["evt_data[0]", "evt_data[1]", "evt_data[2]", "evt_data[17]", "evt_data[18]", "evt_data[33]", "evt_data[34]"]
reason = "0 by the event format: bits 2:0, and the top two bits of the 16-bit start and end offsets of packets of at most 16,383 bytes"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "scan port declared on every partition; the slice's clock gates take scan_en, and no slice logic needs test_mode"
