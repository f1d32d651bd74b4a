# Sign-off configuration of tyne_mpa
include = "signoff/tyne_mpa.limits.toml"
design = "design.json"

# The routed database; -D odb=... judges an earlier stage
[vars]
odb = "build/orfs/results/ihp-sg13g2/tyne_mpa/base/6_final.odb"

[files]
synth = "build/tyne_mpa/synth.v"
odb = "$odb"
gds = "build/orfs/results/ihp-sg13g2/tyne_mpa/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

# Scan is stitched after placement; the RTL declares its ports with outputs tied low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched by location after global placement"

# Crossings
# In capture mode test_mode drives both resets from the pins, past their synchronizers
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n", "cfg_rst_n"]
reason = "test mode bypasses the reset synchronizers; the tester holds the reset pins steady around each capture edge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.stage1_q"]
reason = "the core reset pin is asynchronous and enters a two-flop tyne_reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["cfg_rst_n"]
to = ["u_cfg_reset.stage1_q"]
reason = "the register-port reset pin is asynchronous and enters a two-flop tyne_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2_q"]
to = ["u_core_reset_seen.stage1_q"]
reason = "the front end is held in reset while the core is; it sees the synchronized core reset through a two-flop tyne_sync on cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request", "u_regs.ack"]
reason = "four-phase request and acknowledge of the register handshake, each through a two-flop tyne_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.hold_address", "u_cfg_port.hold_write", "u_cfg_port.hold_write_data"]
reason = "held in the front end from the start of a transfer until the acknowledge; the core copies them only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data_hold"]
reason = "loaded before the acknowledge rises and held until the request falls; the front end copies it only after the synchronized acknowledge rises"

# Power from the full-load run, over its steady window
[power]
workload = "test=workload,seed=1"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
