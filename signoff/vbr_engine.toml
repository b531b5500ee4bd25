# Sign-off configuration of the vbr_engine hard macro
include = "signoff/vbr_engine.limits.toml"
design = "design.json"
patience = 4

# The flow's final database after the timing ECO (the flow variant eco); equivalence compares it with the
# RTL synthesized by the flow.
[files]
synth = "build/flow/results/asap7/vbr_engine/base/1_2_yosys.v"
odb = "build/flow/results/asap7/vbr_engine/eco/6_final.odb"
gds = "build/flow/results/asap7/vbr_engine/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vbr_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vbr_engine.shift.sdc", "constraints/vbr_engine.tester.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vbr_engine.capture.sdc", "constraints/vbr_engine.tester.sdc"]

[[macro]]
name = "fakeram_256x64"

# The kit ships no simulation model of this macro.
[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the flow after synthesis"

# The register-port load before the traffic is left out of the power window.
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# Functional ports in the tester modes keep the functional budgets
[[timing.port]]
name = "net_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "shaft_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name = "reg_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports, against the clock of their chain
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Clock-domain crossings of the register port and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request_toggle", "u_reg_port.acknowledge_toggle"]
reason = "request and acknowledge toggles of the register-port handshake, each through a two-flop synchronizer"

# In the tester modes scan_mode bypasses the reset synchronizers, so each reset pin reaches the flops of
# both domains directly; the tester changes it only with both clocks stopped (one tester period of
# set_max_delay, no hold relation, in the tester constraints).
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
reason = "scan_mode bypasses the reset synchronizers; the tester changes the reset pins only while both clocks are stopped"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_to_cfg.meta"]
modes = ["func"]
reason = "the core reset pin is synchronized into both domains"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.meta", "u_cfg_reset_to_core.meta"]
modes = ["func"]
reason = "the configuration reset pin is synchronized into both domains"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.held_wdata", "u_cfg_bridge.held_we", "u_cfg_bridge.held_address"]
reason = "request bundle, held from before the request toggle until the acknowledge; the core takes it only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_data"]
reason = "read data, held from before the acknowledge toggle; the configuration side takes it only after the synchronized acknowledge"
