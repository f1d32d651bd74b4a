# Sign-off configuration of tyne_mpa
include = "signoff/tyne_mpa.limits.toml"
design = "design.json"

[files]
synth = "build/tyne_mpa/synth.v"
odb = "build/orfs/results/ihp-sg13g2/tyne_mpa/base/6_final.odb"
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
