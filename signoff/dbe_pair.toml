# Two abutted Foyaite-DBE blocks, sign-off configuration of the implementation
include = "signoff/dbe_pair.limits.toml"
design = "designs/dbe_pair.json"

# Two blocks of about 70,000 cells each: every tool gets four times its usual time
patience = 4

# The pair's flow variant and the views of dbe that it was built on
[vars]
variant = "base"
views = "build/views/dbe/base"

[files]
synth = "build/flow_pair/results/ihp-sg13g2/dbe_pair/$variant/1_2_yosys.v"
odb = "build/flow_pair/results/ihp-sg13g2/dbe_pair/$variant/6_final.odb"
gds = "build/flow_pair/results/ihp-sg13g2/dbe_pair/$variant/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dbe_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbe_pair_shift.sdc"]

# Hardened block
[[macro]]
name = "dbe"
lef = "$views/dbe.lef"
gds = "$views/dbe.gds"
lib = { slow = "$views/dbe_slow.lib", typical = "$views/dbe_typ.lib", fast = "$views/dbe_fast.lib" }

# Kit SRAMs inside dbe
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[power]
workload = "test=workload"
