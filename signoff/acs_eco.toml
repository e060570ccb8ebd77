# Scheduler top, ECO revision: the base top with both ECO partitions as hardened blocks
include = "signoff/acs.limits.toml"
design = "build/eco/$rev/acs.json"
# The top's DRC takes hours at six to eight cores: every tool's time-out is
# multiplied by this.
patience = 6

# The partitions' views and GDS come from their ECO builds (-D views=...).
# While the top's own logic is unchanged, its ECO build holds the base's
# routed database and a GDS that merges the ECO partitions.
[vars]
rev = "eco"
base = "build/flow"
top = "build/eco/flow/acs"
layout = "$top/17_final.odb"
views = "build/eco/flow"

[files]
synth = "$top/1_synth.v"
odb = "$layout"
gds = "$top/acs.gds"

[frozen]
start = "$base/acs/17_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "after netlist freeze only the ECO's cells and nets change; floorplan, pins and clock tree stay as routed"

# At most 2% of the base database's 40,926 placed cells (fill, taps and
# partitions aside; run 171) are added or moved: 818.
[[goal]]
figure = "cells_added"
max = 818

[[goal]]
figure = "cells_moved"
max = 818

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 818

[[mode]]
name = "func"
sdc = ["constraints/acs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acs_shift.sdc"]

# The tester changes scan_en from 1.5 to 5 ns after a rising edge of the
# shift clocks at the pins (integration notes, "Clocks"), which is within this
# window after the mean arrival at every corner.
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.5, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan ports stand at the west edge beside ingress and take its budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks and resets are driven like every other input.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Shift keeps the functional budgets on the 10 ns clocks, the least being ingress.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Each partition's report is its own whole run, which the levels check reads.
[[macro]]
name = "acs_bank"
lef = "$views/acs_bank/handoff/acs_bank.lef"
gds = "$views/acs_bank/acs_bank.gds"
lib = { slow = "$views/acs_bank/handoff/acs_bank_slow.lib", typical = "$views/acs_bank/handoff/acs_bank_typical.lib", fast = "$views/acs_bank/handoff/acs_bank_fast.lib" }
report = "build/signoff_work/signoff/acs_bank_eco/report.json"

[[macro]]
name = "acs_order"
lef = "$views/acs_order/handoff/acs_order.lef"
gds = "$views/acs_order/acs_order.gds"
lib = { slow = "$views/acs_order/handoff/acs_order_slow.lib", typical = "$views/acs_order/handoff/acs_order_typical.lib", fast = "$views/acs_order/handoff/acs_order_fast.lib" }
report = "build/signoff_work/signoff/acs_order_eco/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

# The partitions are macros here, and each is checked with its own synchronisers.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_bank*.rst_n", "u_bank*.ring_rst_n", "u_order.rst_n", "u_order.ring_rst_n"]
reason = "raw resets into the partitions' pins, where each partition synchronises them with its own acs_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "raw resets, asserted at once and released through each partition's own synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["*write_request", "*acknowledge", "*mirror_request", "*mirror_seen"]
reason = "toggled requests and acknowledges of the ring node's write and mirror handshakes, through acs_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.reset_logic"]
reason = "the core's synchronous reset, passed to each ring node through acs_sync so that a ring reset at the same time clears the register copies"

# The enable write freezes the seed and base writes on the ring side.
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.enable"]
reason = "quasi-static enable, passed bit by bit to the ring node's write permissions through acs_sync"

[[crossing]]
scheme = "qualified"
from = ["*held_valid", "*held_index*", "*held_data*", "*mirror_valid", "*mirror_index*", "*mirror_value*"]
reason = "held by the sender from its toggle until the synchronised acknowledge returns, and read only when the synchronised toggle arrives"

# Fixed fields of the AXI4 master
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "contexts are 64-byte lines, so every address is line aligned"

[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_awlen", "axi_awsize", "axi_awburst"]
reason = "every fill and eviction is one INCR burst of two 32-byte beats"

[[allow]]
what = "constant_output"
names = ["axi_wstrb"]
reason = "an eviction writes the whole line, with every strobe set"

[[allow]]
what = "constant_output"
names = ["axi_arid[2]", "axi_arid[3]", "axi_awid[2]", "axi_awid[3]"]
reason = "an ID holds the bank in bits 5:4 and the fill entry in bits 1:0, and with FILL_ENTRIES = 4 the bits between are zero"

[[allow]]
what = "unread_input"
names = ["axi_rid[2]", "axi_rid[3]", "axi_bid[2]", "axi_bid[3]"]
reason = "R and B return the IDs that the master sent, whose bits 3:2 are always zero"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[coverage.exclude]]
module = "acs_top_registers"
text = ["default: ;"]
reason = "the top's ring node passes writes only for registers 0 to 3 (WRITABLE 8'h0F), so the write case never sees another index"
