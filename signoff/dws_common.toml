design = "design.json"
patience = 3                   # about 160,000 placed instances, twice the planned size

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dws_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dws_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dws_mbist.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
reason = "asynchronous reset pins, each into its own three-stage reset synchroniser"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the test access port's asynchronous reset, as IEEE 1149.1 defines it; it is released while tck is stopped or TMS is high, and the memory test stop it causes reaches clk_core through a synchroniser"

[[crossing]]
scheme = "other"
from = ["u_cfg_port.level_q*", "u_regs.done_out_q*", "u_tap.run_q*", "u_mbist.done_q*", "u_mbist.fail_q*"]
modes = ["shift"]
reason = "in scan shift the synchronisers' first stages and the TAP's capture registers stay off the chains, so these paths still cross; the tester clocks all three domains in phase, and the shift constraints time them as synchronous. The data words into scan flops are cut by the scan muxes in shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.level_q*"]
modes = ["func", "mbist"]
reason = "register port request level, clk_cfg to clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.we_q*", "u_cfg_port.addr_q*", "u_cfg_port.wdata_q*"]
modes = ["func", "mbist"]
reason = "register port command, loaded only while the port is idle and held while the synchronised request level is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.done_out_q*"]
modes = ["func", "mbist"]
reason = "register port done level, clk_core to clk_cfg"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q*", "u_regs.err_q*"]
modes = ["func", "mbist"]
reason = "register port read data and error, held while the done level is high and loaded in clk_cfg on the synchronised done"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.run_q*"]
modes = ["func", "mbist"]
reason = "memory test start level, tck to clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done_q*"]
modes = ["func", "mbist"]
reason = "memory test done level, clk_core to tck"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_q*"]
modes = ["func", "mbist"]
reason = "memory test fail bits, static once done is set and captured in tck only with the synchronised done"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another; each holds the last bit of a segment for half a cycle"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable register field is wider than six bits, and unused bits ignore writes, as the interface specification's register map states"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; the scan ports stand in the RTL with scan_out tied low"
