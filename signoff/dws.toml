include = "signoff/dws.limits.toml"
design = "design.json"

[files]
synth = "build/dws/synth.v"
def = "build/dws/placed.def"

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
from = ["u_cfg_port.level_q*", "u_cfg_port.we_q*", "u_cfg_port.addr_q*", "u_cfg_port.wdata_q*", "u_regs.done_out_q*", "u_regs.rdata_q*", "u_regs.err_q*", "u_tap.run_q*", "u_mbist.done_q*", "u_mbist.fail_q*"]
modes = ["shift"]
reason = "in scan shift every clock gate is open, so no enable qualifies these paths; the tester clocks all three domains in phase, and the shift constraints time them as synchronous"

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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; the scan ports stand in the RTL with scan_out tied low"
