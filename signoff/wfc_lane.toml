include = "signoff/wfc_lane.limits.toml"
design = "designs/wfc_lane.json"

[files]
synth = "build/wfc_lane/synth.v"
odb = "build/wfc_lane/final.odb"
gds = "build/wfc_lane/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# the top's output buffer, simulated only, since the partition is tested where it stands
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/wfc_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfc_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wfc_lane/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/wfc_lane/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and stitched in placement order after placement"
