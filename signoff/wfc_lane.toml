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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch at the end of each scan chain, before scan_out, since the chain continues at the top on another clock tree"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[14]", "s_axis_tdata[15]"]
reason = "the lane carries 14-bit samples in a 16-bit field, and the specification ignores bits 15:14"

# port budgets of the partition: the worst delay of two placed tops at the partition
# pins, plus half the skew allowed across the hierarchy and a placement spread
# (doc/physical.rst)
[[timing.port]]
name = ["s_axis*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["blk_ready", "rst_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.39]

[[timing.port]]
name = ["cfg_*", "bist_start", "scan_en", "test_mode", "scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["blk_valid", "blk_data*", "blk_last", "blk_pending"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["blk_start_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["stat_*", "bist_done", "bist_fail*", "scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.42]

# scan: 40% of the scan clock period, as at the top
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads of every partition pin, as at the top's ports
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
