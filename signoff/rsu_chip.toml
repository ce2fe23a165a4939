include = "signoff/rsu_chip.limits.toml"
design = "designs/rsu_chip.json"
patience = 4

# the block's views: routed by default, placed for checks before routing (CI)
[vars]
fe_views = "build/rsu_fe/views"

[files]
synth = "build/rsu_chip/results/ihp-sg13g2/rsu_chip/base/1_2_yosys.v"
odb = "build/rsu_chip/results/ihp-sg13g2/rsu_chip/base/6_final.odb"
gds = "build/rsu_chip/results/ihp-sg13g2/rsu_chip/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "rsu_fe"
lef = "$fe_views/rsu_fe.lef"
gds = "build/rsu_fe/results/ihp-sg13g2/rsu_fe/base/6_final.gds"
lib = { slow = "$fe_views/rsu_fe_slow.lib", typical = "$fe_views/rsu_fe_typ.lib", fast = "$fe_views/rsu_fe_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rsu_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsu_chip_shift.sdc"]

# the kit's corners, with the pad ring's views
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# scan
# The flow swaps in scan flip-flops and stitches four chains after
# synthesis. Their inputs and outputs share host_rx_data[3:0] and
# host_tx_data[3:0] with the host link, behind test_mode.
[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
ports = ["host_tx_data[0]", "host_tx_data[1]", "host_tx_data[2]", "host_tx_data[3]"]
stage = "layout"
reason = "scan flip-flops are swapped in and the four chains stitched by the flow after synthesis; the chains leave on host_tx_data[3:0] in test mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["time_tick", "uplink_win"]
reason = "asynchronous inputs of the specification, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd.command_done_toggle", "u_cmd.control[1]", "u_cmd.fe_request_toggle", "u_cmd.irq_level",
  "u_fe*.snap_wcount_gray", "u_fe_ctl.done_toggle", "u_fe_ctl.fe_run", "u_host_rx.command_toggle",
  "u_host_rx.link_done_toggle", "u_host_tx.publish_ack_toggle", "u_host_tx.read_gray", "u_queue.publish_toggle",
  "u_snap_seq.frame_busy_registered"]
reason = "toggles, levels and Gray counts, each bit from a flip-flop of its own into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the pad reset clears each domain's reset synchronizer, whose release is synchronous"

[[crossing]]
scheme = "qualified"
from = ["u_queue.publish_pointer"]
reason = "the published pointer is held while its toggle crosses, and the host side takes it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cmd.fe_request_data", "u_cmd.fe_request_mask", "u_cmd.fe_request_index", "u_cmd.fe_request_op"]
reason = "a front-end request is held while its toggle crosses, and the adc side takes it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_host_rx.command_bytes", "u_host_rx.command_count", "u_host_rx.command_odd", "u_host_rx.command_overrun"]
reason = "a received command is held while its toggle crosses, and the core side takes it on the synchronized toggle"

# outputs into the board
# Each output pad drives the specification's 10 pF board load, beyond the
# pad's Liberty limits (2.1 pF, 1.2 ns), though within the range of its
# delay and slew tables.
[[timing.macro_pin]]
name = ["host_tx_data_pad[0].u_pad/pad", "host_tx_data_pad[1].u_pad/pad", "host_tx_data_pad[2].u_pad/pad",
  "host_tx_data_pad[3].u_pad/pad", "host_tx_data_pad[4].u_pad/pad", "host_tx_data_pad[5].u_pad/pad",
  "host_tx_data_pad[6].u_pad/pad", "host_tx_data_pad[7].u_pad/pad", "u_pad_host_tx_valid/pad",
  "u_pad_host_tx_clk/pad", "u_pad_irq/pad"]
reason = "the output pads drive the 10 pF board load of the specification, beyond their Liberty limits of 2.1 pF and 1.2 ns but within their tables"

# supplies
# The core supply enters at the four VDD and VSS pads, one pair a side,
# where each pad meets the ring or its link bar.
# The points are those of the trial die of 2,800 um (rsu_chip route 1). On
# the frozen die of 2,860 um the pads move, and the points must follow.
[power]
sources.VDD = [["TopMetal2", 2499.25, 1780.25], ["TopMetal2", 1552.00, 2499.25], ["TopMetal2", 1234.00, 300.75],
  ["TopMetal2", 300.75, 2098.25]]
sources.VSS = [["TopMetal2", 2490.00, 1876.65], ["TopMetal1", 1660.40, 2490.00], ["TopMetal1", 1340.00, 310.00],
  ["TopMetal2", 310.00, 2194.66]]
