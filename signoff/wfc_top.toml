include = ["signoff/wfc_top.limits.toml", "signoff/wfc_top_sources.toml"]
design = "designs/wfc_top.json"

[files]
synth = "build/wfc_top/synth.v"
odb = "build/wfc_top/final.odb"
gds = "build/wfc_top/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "wfc_lane"
lef = "build/wfc_lane/views/wfc_lane.lef"
gds = "build/wfc_lane/final.gds"
lib = { slow = "build/wfc_lane/views/wfc_lane_slow.lib", fast = "build/wfc_lane/views/wfc_lane_fast.lib", typical = "build/wfc_lane/views/wfc_lane_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/wfc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfc_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wfc_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/wfc_top/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and stitched in placement order after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the top's scan chains: one before each scan_out port of the top's own chains, and one wherever a chain passes between the clk tree and the register port's flops, which are on the scan side of the test clock multiplexer"

[[allow]]
what = "constant_output"
names = ["reg_rdata[16]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[27]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "these read-data bits are 0 in every register of the map: the ID value 0x57464331 has them at 0, and no other register is wider than 16 bits (doc/interface.rst)"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "register addresses are word addresses, so bits 1:0 are ignored, and no writable register has a field in write-data bits 31:12 or 7:6 (doc/interface.rst)"

# Clock-domain crossings. clk, reg_clk and tck are unrelated. In scan modes the register port's flops are on clk.

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.done", "u_tap.bist_run"]
reason = "BIST done (clk to tck) and the TAP's BIST request (tck to clk) are levels that hold until the other side has seen them: two-flop synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.ack_core"]
modes = ["func", "mbist"]
reason = "register port handshake: the request (reg_clk to clk) and the acknowledge (clk to reg_clk) are four-phase levels, each held until the other side answers: two-flop synchronisers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_ready_sync.stage1", "u_core_ready_sync.stage2", "u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func", "mbist"]
reason = "rst_n is asserted asynchronously and released through two-flop reset synchronisers; in scan modes the synchronised resets follow rst_n"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage1", "u_reg_reset_sync.stage2"]
modes = ["func", "mbist"]
reason = "reg_rst_n is asserted asynchronously and released through the register port's two-flop reset synchroniser; in scan modes the synchronised reset follows reg_rst_n"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.top_fail", "u_bist_ctrl.top_fail_addr", "u_lane*.bist_fail", "u_lane*.bist_fail_addr*"]
to = ["u_tap.dr"]
reason = "BIST results are held from BIST done until the next request; the TAP captures them only when its synchronised done is 1, and captures 0 otherwise"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_hold"]
to = ["u_regs.reg_rdata"]
modes = ["func", "mbist"]
reason = "read data is held in clk from the access until the request falls; the port side loads it on the first cycle of the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_we", "u_regs.request_addr", "u_regs.request_low", "u_regs.request_high"]
to = ["u_regs.access_we", "u_regs.access_addr", "u_regs.access_low", "u_regs.access_high"]
modes = ["func", "mbist"]
reason = "the request's direction, address and data are held in reg_clk from its start until the next start, which waits for this access's acknowledge to fall; the core loads them on the first cycle of its synchronised request"
