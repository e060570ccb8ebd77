# Order partition, ECO revision: the replay threshold, on a copy of the frozen routed database
include = "signoff/acs_order.limits.toml"
design = "build/eco/$rev/acs_order.json"

# The frozen database is the base build's (-D base=... for a kept copy), and
# the patched sources come from build/eco/$rev (make eco-sources, then
# make eco-design-acs_order).
[vars]
rev = "eco2"
base = "build/flow"
eco = "build/eco/flow"
layout = "$eco/acs_order/17_final.odb"

[files]
synth = "$eco/acs_order/1_synth.v"
odb = "$layout"
gds = "$eco/acs_order/acs_order.gds"

[frozen]
start = "$base/acs_order/17_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_registers.threshold[*", "u_registers.u_node.held_data[8]*", "u_registers.u_node.held_data[9]*",
          "u_registers.u_node.mirror_value[*", "u_registers.u_node.write_data[8]*", "u_registers.u_node.write_data[9]*",
          "eco2_*"]
reason = "new flops where no spare flop stands within 20 um, each on the clock leaf of its nearest flop: the replay threshold, the ring node's wider write, held and mirror bits, and two ring_clk registers of the ring node that synthesis numbers itself in the new netlist, which the patch names with the prefix eco2_ and a number that each synthesis run gives afresh. Every base register keeps its name"

# At most 2% of the base database's 24,368 placed cells (run 255; fill, taps
# and memories aside) are added or moved: 487.
[[goal]]
figure = "cells_added"
max = 487

[[goal]]
figure = "cells_moved"
max = 487

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 487

[[mode]]
name = "func"
sdc = ["constraints/acs_order.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acs_order_shift.sdc"]

# The top passes a change of scan_en on within this window after the mean
# clock arrival, from the tester's window at its own pin (Sandalwood-ACS
# floorplan, "Port budgets").
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.3, 5.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Port budgets from the floorplan document. Every port is a flop beside its pin,
# and the partition keeps 250 ps of each core cycle and 3 ns of each ring cycle
# and of each shift cycle.
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.019, 7.0]
output_ns = [-0.01, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.019, 0.926]
output_ns = [-0.01, 0.926]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.019, 7.0]
output_ns = [-0.01, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

# The bench runs the whole scheduler, so it needs the other partition's memories too.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "raw resets, asserted at once and released through the partition's own synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["*write_request", "*acknowledge", "*mirror_request", "*mirror_seen"]
reason = "toggled requests and acknowledges of the ring node's write and mirror handshakes, through acs_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.reset_logic"]
reason = "the core's synchronous reset, passed to each ring node through acs_sync so that a ring reset at the same time clears the register copies"

[[crossing]]
scheme = "qualified"
from = ["*held_valid", "*held_index*", "*held_data*", "*mirror_valid", "*mirror_index*"]
reason = "held by the sender from its toggle until the synchronised acknowledge returns, and read only when the synchronised toggle arrives"

# In this partition's netlist of the frozen RTL, synthesis keeps no name for
# the 32 mirror_value registers (ring node, clk side), so this entry names the
# ring_clk registers that capture them.
[[crossing]]
scheme = "qualified"
from = ["*"]
to = ["*.mirror_values*"]
reason = "the mirror value is held by clk from its toggle until the synchronised acknowledge returns, and captured only when the synchronised toggle arrives"

# Synthesis folds the permission lookup of the held index into a register of
# its own, which keeps no name, so this entry names the capturing register.
[[crossing]]
scheme = "qualified"
from = ["*"]
to = ["*.write_valid"]
reason = "the folded permission bit is loaded with the held index and read only when the synchronised request toggle arrives"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
