include = "signoff/tf_top.limits.toml"
design = "design.json"
patience = 4
name = "tf_top$activity"

# The MBIST workload (design review, finding 18) runs as a variant:
# signoff run signoff/tf_top.toml -D activity=-mbist -D workload=test=modes
# -D window_start=march_start_ns -D window_end=march_end_ns --only power,ir
[vars]
activity = ""
workload = "test=workload"
window_start = "run_start_ns"
window_end = "run_end_ns"

# The kit's extra DRC rules are left out at the top, as a release run of a
# design over 10,000 cells leaves them out. On the merged top GDS two of their
# decks (well, active and gate rules; latch-up) ran for over five hours
# without finishing. The tile runs them in full.
[decks]
extra_rules = false

[power]
workload = "$workload"
from_ns = "$window_start"
to_ns = "$window_end"

# The layout is the ECO variant of the routed top (make top-eco).
[files]
synth = "build/flow/tf_top/results/ihp-sg13g2/tf_top/base/1_2_yosys.v"
odb = "build/flow/tf_top/results/ihp-sg13g2/tf_top/eco/6_final.odb"
gds = "build/flow/tf_top/results/ihp-sg13g2/tf_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tf_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tf_top_mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "tf_tile"
lef = "build/flow/tf_tile/results/ihp-sg13g2/tf_tile/base/tf_tile.lef"
gds = "build/flow/tf_tile/results/ihp-sg13g2/tf_tile/base/6_final.gds"
lib = { slow = "build/flow/tf_tile/results/ihp-sg13g2/tf_tile/base/tf_tile_slow.lib", typical = "build/flow/tf_tile/results/ihp-sg13g2/tf_tile/base/tf_tile_typ.lib", fast = "build/flow/tf_tile/results/ihp-sg13g2/tf_tile/base/tf_tile_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the reset pin comes from outside and is sampled by the two-flop reset synchronizer in both directions"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan mode the synchronizer is bypassed and rst_n drives the reset directly, held static while shifting"

[[allow]]
what = "latch"
names = ["g_link*.u_lockup.u_cell"]
reason = "lockup latches between the tile chains of a scan chain, open while clk is low"

[[crossing]]
scheme = "other"
from = ["g_tile[*].u_tile.trk_data"]
modes = ["func", "mbist"]
reason = "bits 124 to 110 of the tile's track word are tied to zero inside the tile (interface specification, Output words), so its timing view gives them no clock; they never change"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
