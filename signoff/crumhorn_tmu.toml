include = "signoff/crumhorn_tmu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/crumhorn_tmu.v"
def = "build/finish/crumhorn_tmu.def"
gds = "build/finish/crumhorn_tmu.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched by placement; the RTL holds the scan ports with scan_out tied low"

# the chip's TopMetal2 straps land on these TopMetal1 points, three on the north edge and three on the south edge of each rail
[power]
sources.VDD = [["TopMetal1", 428.08, 1.0], ["TopMetal1", 428.08, 1692.44], ["TopMetal1", 1259.68, 1.0], ["TopMetal1", 1259.68, 1692.44], ["TopMetal1", 2129.08, 1.0], ["TopMetal1", 2129.08, 1692.44]]
sources.VSS = [["TopMetal1", 413.08, 1.0], ["TopMetal1", 413.08, 1692.44], ["TopMetal1", 1244.68, 1.0], ["TopMetal1", 1244.68, 1692.44], ["TopMetal1", 2114.08, 1.0], ["TopMetal1", 2114.08, 1692.44]]
