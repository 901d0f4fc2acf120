include = "signoff/tully_ptr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/tully_ptr/1_synth.v"
odb = "build/tully_ptr/8_route.odb"
gds = "build/tully_ptr/8_final.gds"

[[mode]]
name = "func"
sdc = ["flow/chip/tully_ptr.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/chip/tully_ptr.sdc"]

[[macro]]
name = "tully_lane"
lef = "build/tully_lane/views/tully_lane.lef"
gds = "build/tully_lane/6_final.gds"
lib = { slow = "build/tully_lane/views/tully_lane_slow.lib", typical = "build/tully_lane/views/tully_lane_typ.lib", fast = "build/tully_lane/views/tully_lane_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, released in each domain by its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["frame_sync", "tx_stall"]
reason = "outside pins, each through a two-stage synchronizer"

# the pad cells' views, for the chip's pads
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# scan and status budgets
# in shift the tester changes inputs 10 to 20 ns after the clk edge at the pad
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [10.0, 20.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "status*"
modes = ["func"]
output_ns = [0.0, 1.0]

# in shift every link port runs on clk through the test clock muxes
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [10.0, 20.0]

[[timing.port]]
name = "frame_sync"
modes = ["shift"]
input_ns = [10.0, 20.0]

[[timing.port]]
name = "tx_stall"
modes = ["shift"]
input_ns = [10.0, 20.0]

[[timing.port]]
name = "tx_clk"
modes = ["shift"]
input_ns = [10.0, 20.0]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "status*"
modes = ["shift"]
output_ns = [0.0, 4.0]
