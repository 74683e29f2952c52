include = "signoff/crumhorn_tmu.limits.toml"
# release 1.5's sources with release 1.6's patches, and their bench, at 7.142 ns
design = "build/release_1.6/source/design.json"

# the filled layout of release 1.6; layout = "finish" names the routed layout before its fill
[vars]
layout = "eco2/finish"

[files]
synth = "build/release_1.6/synth/crumhorn_tmu.v"
def = "build/release_1.6/$layout/crumhorn_tmu.def"
gds = "build/release_1.6/$layout/crumhorn_tmu.gds"

# release 1.6 keeps release 1.5's outline and pins, placed from the committed table of release 1.5's
# pins at the floorplan; no later stage may change the ports, a pin or the outline
[frozen]
start = "build/release_1.6/grid/3_grid.def"
keep = ["ports", "pins", "pin_order", "outline"]

# own targets of release 1.6, those of release 1.5
# the outline is at least 15% smaller than release 1.4's 4,295,060 um2
[[goal]]
figure = "die_area_um2"
max = 3650000

# setup keeps 0.47 ns at the sign-off in func and mbist, so that the fill's loss leaves at least
# 0.40 ns, and hold keeps the ECOs' target at every endpoint
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.47

[[goal]]
figure = "setup_slack_mbist_slow_1p08V_125C_ns"
min = 0.47

[[goal]]
figure = "hold_slack_ns"
min = 0.05

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/release_1.6/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/release_1.6/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/release_1.6/mbist.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched by placement; the RTL holds the scan ports with scan_out tied low"

# the chip's TopMetal2 straps land on these TopMetal1 points, three on the north edge and three on the south edge of each rail
# the feed points of the final grid, the centres of its trunks at both edges
# the IR case is the virus at its own power: the window of full traffic from cycle 280 to cycle
# 2520 leaves out the run's reset and its last cycles, in which the queues drain
[power]
from_ns = 2000
to_ns = 18000
sources.VDD = [["TopMetal1", 402.14, 1.00], ["TopMetal1", 402.14, 1537.46], ["TopMetal1", 1171.42, 1.00], ["TopMetal1", 1171.42, 1537.46], ["TopMetal1", 1940.70, 1.00], ["TopMetal1", 1940.70, 1537.46]]
sources.VSS = [["TopMetal1", 367.14, 1.00], ["TopMetal1", 367.14, 1537.46], ["TopMetal1", 1136.42, 1.00], ["TopMetal1", 1136.42, 1537.46], ["TopMetal1", 1905.70, 1.00], ["TopMetal1", 1905.70, 1537.46]]

# the kit's density rules judge the filled GDS
# the kit's extra rules take about two hours on one core each at this size, and a release of
# over 10,000 cells leaves them out, so routine runs do too; make drc-extra runs them once
[decks]
density = true
extra_rules = false

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.request", "u_mbist.done"]
reason = "the memory-test request and its done are single level bits, each taken through a two-stage tmu_sync in the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
reason = "the core reset pin asserts at once and is released through u_reset_sync"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap.u_tap_reset.first_stage", "u_tap.u_tap_reset.second_stage"]
reason = "the TAP reset pin asserts at once and is released through u_tap.u_tap_reset on tck"

[[crossing]]
scheme = "synchroniser"
from = ["trst_n"]
to = ["u_mbist.u_tap_reset.first_stage"]
reason = "the core samples trst_n as data through u_mbist.u_tap_reset, a two-stage tmu_sync on clk, so the memory-test state machine sees it change only at a clk edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.second_stage"]
to = ["u_tap.u_core_reset.first_stage"]
reason = "the TAP samples the synchronized core reset as data through u_tap.u_core_reset, a two-stage tmu_sync on tck, for its core_in_reset flag"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.pass"]
to = ["u_tap.result_pass"]
reason = "the pass bits are held from done until the request falls, and result_pass loads only on the done seen through u_tap.u_done_sync"
