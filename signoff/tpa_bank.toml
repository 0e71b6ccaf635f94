include = "signoff/tpa_bank.limits.toml"
design = "designs/tpa_bank.json"

[files]
synth = "build/tpa_bank/1_synth.v"
odb = "build/tpa_bank/6_final.odb"
gds = "build/tpa_bank/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/tpa_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpa_bank.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at placement and stitched by location after it"

# port budgets: every port is registered inside, so the top keeps most of the cycle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "rq_*"
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = "rt_*"
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
