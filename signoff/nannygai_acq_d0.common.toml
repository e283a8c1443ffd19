# Nannygai-ACQ revision D0: modes, macros, scan, crossings and port timing, as A0's with D0's constraints

[[mode]]
name = "func"
sdc = ["d0/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["d0/constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request_level", "u_register_bridge.core_acknowledge"]
reason = "the request and acknowledge levels of the four-phase register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.first_stage"]
modes = ["func"]
reason = "asynchronous core reset port into its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_register_reset.first_stage"]
modes = ["func"]
reason = "asynchronous register-port reset into its two-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.held_address", "u_register_bridge.held_write", "u_register_bridge.held_write_data"]
reason = "held while the request level is up; the core uses them only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.core_read_data"]
to = ["u_register_bridge.reg_rdata"]
reason = "held while the acknowledge level is up; clk_reg loads it only after the synchronized acknowledge rises"

# Scan ports in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# Tester timing of every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
