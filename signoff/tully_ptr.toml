include = "signoff/tully_ptr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/tully_ptr/1_synth.v"
odb = "build/tully_ptr/9_final.odb"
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

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_a.wr_gray", "u_fifo_a.rd_gray", "u_fifo_b.wr_gray", "u_fifo_b.rd_gray", "u_out_queue.written_gray", "u_out_queue.done_gray", "u_out_queue.done_bin[9]", "u_rx_a.drop_hit_toggle", "u_rx_a.drop_other_toggle", "u_rx_a.framing_toggle", "u_rx_b.drop_hit_toggle", "u_rx_b.drop_other_toggle", "u_rx_b.framing_toggle", "u_reset_sync_rx_a.u_sync.u_stage_2", "u_reset_sync_rx_b.u_sync.u_stage_2", "u_reset_sync_tx.u_sync.u_stage_2"]
reason = "Gray-coded FIFO and output-queue pointers (synthesis merges the output queue's top Gray bit with its binary one, hence done_bin[9]), the receivers' event toggles and the links' reset states, each bit through a two-stage synchronizer into the other domain"

[[crossing]]
scheme = "reset"
from = ["u_config.rx_a_reset_req", "u_config.rx_b_reset_req", "u_config.tx_reset_req"]
modes = ["func"]
reason = "a link's reset request from the configuration registers asserts that link's reset synchronizer asynchronously, and the synchronizer releases it on the link clock"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_a.entries", "u_fifo_b.entries"]
reason = "receive FIFO words, written on the link clock and read on clk only while the FIFO is not empty, which follows from the synchronized write pointer"

[[timing.macro_pin]]
name = ["u_pad_status_*/pad", "u_pad_scan_out_*/pad", "u_pad_tx_data_*/pad", "u_pad_tx_frame/pad", "u_pad_tx_clk_out/pad"]
reason = "the output pads drive the 10 pF board load that the specification's port budgets give every output; the pads' Liberty limits of 1.2 ns and about 2 pF lie below any board load, while their delay tables reach 10 to 30 pF, within which these loads lie"

[[retimed]]
registers = ["u_out_queue.write_data[46]", "u_out_queue.write_data[47]", "u_out_queue.u_ram_out32.wr_data[30]", "u_out_queue.u_ram_out32.wr_data[31]", "u_cluster.out_data[47]", "ans_data[46]", "ans_data[47]"]
reason = "the configuration answer's two top bits and the cluster word's top bit have no reset and are only ever loaded with 1, so synthesis takes them as constant 1: it drops them and the output queue's write bit 47 with the SRAM wrapper's copy of it, and builds write bit 46 and its copy as a clear by the cluster-word select; they differ from the RTL only before the first load, and no output-queue write reads them before it"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one where a chain passes from one clock tree to the next; transparent while the launching clock is low"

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
# the tester changes scan_in 0 to 4 ns after the clk edge at the pad, in every mode
[[timing.port]]
name = "scan_in*"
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
