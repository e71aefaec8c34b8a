# Two abutted Foyaite-DBE blocks, sign-off configuration of the implementation
include = "signoff/dbe_pair.limits.toml"
design = "designs/dbe_pair.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dbe_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbe_pair_shift.sdc"]

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[power]
workload = "test=workload"
