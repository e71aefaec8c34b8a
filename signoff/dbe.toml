# Foyaite-DBE block, sign-off configuration of the implementation
include = "signoff/dbe.limits.toml"
design = "designs/dbe.json"

# A flat block of about 70,000 cells with seven SRAMs: every tool gets four times its usual time
patience = 4

# The flow variant
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/dbe/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dbe/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dbe/$variant/6_final.gds"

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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_if.u_receiver.request", "u_ring_if.acknowledge", "u_ring_if.u_receiver.dropped_toggle", "u_ring_if.u_receiver.truncated_toggle"]
reason = "word handshake and flag toggles between ring_in_clk and clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.u_receiver.held_data", "u_ring_if.u_receiver.held_address", "u_ring_if.u_receiver.held_target"]
reason = "the word is held in the ring domain while its request crosses, and clk takes it only after the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset clears its own domain and, through a reset synchronizer on ring_in_clk, the ring receiver, asserted asynchronously and released on that clock; ring_rst_n reaches clk only through a plain two-flop synchronizer that only rst_n clears"

[power]
workload = "test=workload"
