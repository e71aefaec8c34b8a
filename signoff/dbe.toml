# Foyaite-DBE block, sign-off configuration of the implementation
include = "signoff/dbe.limits.toml"
design = "designs/dbe.json"

# A flat block of about 70,000 cells with seven SRAMs: every tool gets four times its usual time
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/dbe/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dbe/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dbe/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dbe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbe_shift.sdc"]

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in placement; the RTL declares the ports and ties scan_out low"

[power]
workload = "test=workload"
