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
# Timed on the abutment models, whose clk arcs count from the mean clock arrival at the copies' registers, from
# which the pair's chained budgets count. The pair level sees no register inside a copy.
[[macro]]
name = "dbe"
lef = "$views/dbe.lef"
gds = "$views/dbe.gds"
lib = { slow = "$views/dbe_abutment_slow.lib", typical = "$views/dbe_abutment_typ.lib", fast = "$views/dbe_abutment_fast.lib" }

# Kit SRAMs inside dbe
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Asynchronous inputs into the blocks
# Each dbe releases its resets through two-flop synchronizers of its own domains, which its own run checks.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_dbe0.rst_n", "u_dbe1.rst_n", "u_dbe0.ring_rst_n", "u_dbe1.ring_rst_n"]
reason = "the resets go straight to both blocks' reset pins, and each block synchronizes their release inside"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_dbe0.scan_in", "u_dbe1.scan_in"]
modes = ["func"]
reason = "scan_in carries data only in shift mode and is held in functional mode"

[power]
workload = "test=workload"
