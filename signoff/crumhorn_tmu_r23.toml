include = "signoff/crumhorn_tmu_160.limits.toml"
# release 1.6's sources with release 2.3's patches, and their bench, at the grade's period
design = "build/release_2.3/source/design.json"

# the filled layout of release 2.3; layout = "finish" names the routed layout before its fill
[vars]
layout = "eco2/finish"

[files]
synth = "build/release_2.3/synth/crumhorn_tmu.v"
def = "build/release_2.3/$layout/crumhorn_tmu.def"
gds = "build/release_2.3/$layout/crumhorn_tmu.gds"

# release 2.3 takes release 2.2's place in the chip: it keeps release 2.2's outline and pins, placed
# from the committed table of those pins at the floorplan; no later stage may change the ports, a
# pin or the outline
[frozen]
start = "build/release_2.3/grid/3_grid.def"
keep = ["ports", "pins", "pin_order", "outline"]

# own targets of release 2.3, those of release 2.2
# setup keeps 0.10 ns at the sign-off in func and mbist, so that the fill's loss leaves at least
# 0.05 ns, and hold keeps the ECOs' target at every endpoint
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.10

[[goal]]
figure = "setup_slack_mbist_slow_1p08V_125C_ns"
min = 0.10

[[goal]]
figure = "hold_slack_ns"
min = 0.05

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/release_2.3/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/release_2.3/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/release_2.3/mbist.sdc"]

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
from_ns = 1750
to_ns = 15750
sources.VDD = [["TopMetal1", 440.22, 1.00], ["TopMetal1", 440.22, 1692.44], ["TopMetal1", 1285.66, 1.00], ["TopMetal1", 1285.66, 1692.44], ["TopMetal1", 2131.10, 1.00], ["TopMetal1", 2131.10, 1692.44]]
sources.VSS = [["TopMetal1", 405.22, 1.00], ["TopMetal1", 405.22, 1692.44], ["TopMetal1", 1250.66, 1.00], ["TopMetal1", 1250.66, 1692.44], ["TopMetal1", 2096.10, 1.00], ["TopMetal1", 2096.10, 1692.44]]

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
