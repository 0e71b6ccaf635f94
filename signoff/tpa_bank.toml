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

# port budgets, as the specification derives them (section Partition port budgets): the top's
# share of the cycle for each group, counted from the mean clock arrival at the partition's
# registers. "*" holds the least of them, and each named group raises it to its own.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 30.0

[[timing.port]]
name = "rq_*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "rt_turn*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "rt_*"
modes = ["func"]
output_ns = [0.0, 0.76]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 30.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
