include = "signoff/gldpc_decoder.limits.toml"
design = "designs/gldpc_decoder_b.json"
related_clocks = [["clk_core", "clk_ctrl"]]

# Revision B: the RTL and bench are the patched copy that make revb_rtl
# writes, and the layout is the ECO on revision A's finished database that
# make gldpc_decoder_b writes. files.synth is the patched RTL's synthesis,
# to which equiv holds the ECO.
[files]
synth = "build/gldpc_decoder_b/synth.v"
odb = "build/gldpc_decoder_b/final.odb"
gds = "build/gldpc_decoder_b/final.gds"

# ECO
# Ports, pins, outline and the clock tree stay as in revision A, and the
# ECO adds or moves at most 300 cells. The clock tree gains the 40 flops of
# the correction count as sinks on existing leaves, and the queue entries'
# upper flops and two flops that synthesis left unnamed take revision B's
# names.
[frozen]
start = "build/gldpc_decoder/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_status_unit.frame_corrected*", "u_status_unit.queue*", "_10408_", "_10409_", "_10694_", "_10695_"]
reason = "the correction count adds 8 flops per frame and 8 per queue entry on existing leaves of the core clock, the wider queue entry renames the flops above its new field, and two flops that synthesis leaves unnamed in both revisions (_10408_ and _10409_ in revision A) take revision B's names (_10694_ and _10695_), so that equiv pairs them"

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 300

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gldpc_decoder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gldpc_decoder.shift.sdc"]

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# Scan ports take 40% of the cycle outside in functional mode and 4 ns in
# shift, and the functional ports keep their budgets in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "rd_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.82]
output_ns = [0.0, 0.82]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "check_proc"
lef = "build/check_proc_b/views/check_proc.lef"
gds = "build/check_proc_b/final.gds"
# The check processor of revision B is judged by its own run, check_proc_b.
report = "build/signoff/check_proc_b/report.json"
lib = { slow = "build/check_proc_b/views/check_proc_SS.lib", typical = "build/check_proc_b/views/check_proc_TT.lib", fast = "build/check_proc_b/views/check_proc_FF.lib" }

[[macro]]
name = "symbol_store"
lef = "build/symbol_store/views/symbol_store.lef"
gds = "build/symbol_store/final.gds"
lib = { slow = "build/symbol_store/views/symbol_store_SS.lib", typical = "build/symbol_store/views/symbol_store_TT.lib", fast = "build/symbol_store/views/symbol_store_FF.lib" }

# CROSSINGS
# Scan shift comes first: the synchronizers are bypassed in test mode and
# both reset pins reach every flop of their domain directly.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ctrl_rst_n"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets still while the clocks run"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "asserted asynchronously and released through the core domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ctrl_rst_n"]
reason = "asserted asynchronously and released through the control domain's two-flop reset synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after synthesis"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is one 32-bit word and address bits [1:0] are ignored on both channels (GLDPC decoder interface, section Registers)"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "only CTRL and QUEUE take byte strobes, and their writable fields lie in bytes 0 and 1, so wstrb[3:2] have no effect (GLDPC decoder interface, section Registers)"

[[allow]]
what = "unread_input"
names = [
  "s_axil_wdata[2]", "s_axil_wdata[3]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]",
  "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]",
  "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]",
  "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]",
  "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "write data bits [3:2] and [31:9] lie outside every writable field (CTRL [1:0] and [7:4], QUEUE [8]), and PERF clears on any write (GLDPC decoder interface, section Registers)"

# COVERAGE
[[coverage.exclude]]
module = "cp_commit"
text = ["next_roots = (roots_sum > 4'd7)"]
reason = "a component's locator never has more than seven roots among its 144 positions: L reaches 8 only when every discrepancy before the last is zero, and the locator is then the erasure locator times 1 + Delta x^(8 - f), which has at most six roots there; every other locator has degree 7 or less"
