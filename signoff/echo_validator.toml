include = "signoff/echo_validator.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# functional mode: scan_en and scan_mode held at 0
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift: both clocks at 100 MHz, scan_en and scan_mode at 1
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched by placement"

# the functional ports keep their functional budgets in scan shift, so every
# port path stays constrained in both modes
[[timing.port]]
name = "spec_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "peak_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
