include = ["signoff/bcid_eco.limits.toml", "signoff/bcid_power.toml"]

# eco/eco.mk writes the design description of the patched copy (make eco-copy)
design = "$build/design.json"

# about 70,000 cells and eight macros: every tool gets three times its usual time
patience = 3

[vars]
build = "build/eco"
base = "build/bcid"

[files]
synth = "$build/1_synth.v"
odb = "$build/9_final.odb"
gds = "$build/9_final.gds"

# metal-only change on release 1.1's final database (eco/layout.py, make eco-layout)
[frozen]
start = "$base/9_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the parity change of release 1.2 rewires spare cells that release 1.1 already carries and routes only the nets whose pins changed, with every other wire held; signals stay on M2 to M7, so the supply mesh above them is as released"

# scan ports in the functional mode, at the budgets of the other ports of each chain's clock
[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]

[[mode]]
name = "func"
sdc = ["constraints/bcid_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bcid_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["$build/src/rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["$build/src/rtl/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops before placement, and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "asynchronous active-low resets, each entering a two-flop reset synchronizer in every domain that it resets"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "in test_mode the reset synchronizers are bypassed, and the tester changes the resets only while the clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_q*", "u_regport.ack_q*"]
reason = "four-phase request and acknowledge of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_write_q*", "u_regport.hold_addr_q*", "u_regport.hold_wdata_q*", "u_regport.rdata_q*"]
reason = "command and write data stay still while the request is high, and read data while the acknowledge is high; the core captures the command on the synchronized request and the control side the read data on the synchronized acknowledge"

[[coverage.exclude]]
module = "bcid_hist"
text = ["end else if (lost & (overflow_q != 16'hFFFF)) begin"]
reason = "no sample stream can overflow the pulse FIFO: a channel never tags on two visits in a row and the port serves one read-modify-write every two cycles, so the FIFO holds at most 13 of its 16 entries (tests/test_model.py, test_fifo_never_overflows)"

[[coverage.exclude]]
module = "bcid_select"
text = ["default: begin"]
reason = "the state register only takes the five codes of the scan sequence, so no input leads to its default arm"

[[allow]]
what = "unread_input"
names = ["reg_wdata[30]", "reg_wdata[31]"]
reason = "no register of the map has bits 31:30 (the widest, a coefficient set, uses 29:0), so writes ignore them as the interface specification states"

# no cell may be added, removed, resized or moved by a metal-only change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# hand-off views of the ECO written by flow/views.tcl (make eco-layout) and committed under eco/views/
[[rebuilt]]
committed = "eco/views/bcid.lef"
built = "$build/views/bcid.lef"

[[rebuilt]]
committed = "eco/views/bcid_*.lib"
built = "$build/views/bcid_*.lib"
