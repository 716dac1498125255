include = "signoff/echo_validator_full.limits.toml"
design = "designs/echo_validator_full.json"

[files]
synth = "build/echo_validator_full/flow/1_synth.v"
odb = "build/echo_validator_full/flow/6_final.odb"
gds = "build/echo_validator_full/flow/6_final.gds"

# functional mode: scan_en and scan_mode held at 0; the scan ports get budgets of their own
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_scan.sdc"]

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

# the scan ports carry no data in functional mode and get the pass-through port's budgets
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level", "u_register_port.ack_level"]
reason = "the request and acknowledge levels of the register port handshake, each through a sync_2ff into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.address", "u_register_port.write", "u_register_port.write_data"]
reason = "the request registers have no reset and are loaded only while the request level has been low for a whole cfg_clk cycle, so they hold from the level's rise until two cfg_clk edges (10 ns) after its fall, whether the handshake or cfg_rst_n lowers it; clk samples them only while the synchronized request is high, and that falls within three clk edges of the level's fall"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_hold"]
reason = "read data is loaded on clk before the acknowledge level rises and taken into reg_rdata on cfg_clk only at the synchronized acknowledge's rise"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage_first"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and is synchronized on both edges by a two-stage reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage_first"]
modes = ["func"]
reason = "cfg_rst_n is asynchronous at the pin and is synchronized on both edges by a two-stage reset synchronizer on cfg_clk"

# structure
[[allow]]
what = "unread_input"
names = ["peak_tdata[30]", "peak_tdata[31]"]
reason = "bits 31:30 of a peak beat are sent as zero and ignored, as the interface specification's peak format states"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "every scanned flop has a synchronous reset and the reset synchronizers are not scanned, so no test multiplexer needs scan_mode; the port is kept for the test controller's connection"

# hand-off views of the first whole pass, written by make views from its final database; every
# whole run compares them with the views that it has just built
[[rebuilt]]
committed = "views/echo_validator_full/echo_validator.lef"
built = "build/echo_validator_full/flow/views/echo_validator.lef"

[[rebuilt]]
committed = "views/echo_validator_full/echo_validator_ss.lib"
built = "build/echo_validator_full/flow/views/echo_validator_ss.lib"

[[rebuilt]]
committed = "views/echo_validator_full/echo_validator_ff.lib"
built = "build/echo_validator_full/flow/views/echo_validator_ff.lib"

[[rebuilt]]
committed = "views/echo_validator_full/echo_validator.sdc"
built = "build/echo_validator_full/flow/views/echo_validator.sdc"

[[rebuilt]]
committed = "views/echo_validator_full/echo_validator_shift.sdc"
built = "build/echo_validator_full/flow/views/echo_validator_shift.sdc"
