# Context bank, ECO revision: ordered reads past a held lock, on a copy of the frozen routed database
include = "signoff/acs_bank.limits.toml"
design = "build/eco/$rev/acs_bank.json"

# The frozen database is the base build's (-D base=... for a kept copy), and
# the patched sources come from build/eco/$rev (make eco-sources, then
# make eco-design-acs_bank).
[vars]
rev = "eco1"
base = "build/flow"
eco = "build/eco/flow"
layout = "$eco/acs_bank/17_final.odb"

[files]
synth = "$eco/acs_bank/1_synth.v"
odb = "$layout"
gds = "$eco/acs_bank/acs_bank.gds"

[frozen]
start = "$base/acs_bank/17_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "after netlist freeze only the ECO's cells and nets change; floorplan, pins and clock tree stay as routed, and the ECO's three new flops take spare flops that the tree already clocks"

# At most 2% of the base database's 39,104 placed cells (fill, taps and
# memories aside; run 302) are added or moved: 782.
[[goal]]
figure = "cells_added"
max = 782

[[goal]]
figure = "cells_moved"
max = 782

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 782

[[mode]]
name = "func"
sdc = ["constraints/acs_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acs_bank_shift.sdc"]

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
# and the bank keeps 250 ps of each core cycle and 3 ns of each ring cycle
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
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

# The bench runs the whole scheduler, so it needs the other partition's memories too.
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

# Ports wider than this revision uses
[[allow]]
what = "unread_input"
names = ["r_resp[0]", "b_resp[0]"]
reason = "SLVERR and DECERR both have bit 1 set and are treated alike, so bit 0 is not needed"

[[allow]]
what = "unread_input"
names = ["rpl_want"]
reason = "the bank reserves replay places against its own count of popped entries, and the ready-list level is status only"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "raw resets, asserted at once and released through the bank's own synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["*write_request", "*acknowledge", "*mirror_request", "*mirror_seen"]
reason = "toggled requests and acknowledges of the ring node's write and mirror handshakes, through acs_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.reset_logic"]
reason = "the core's synchronous reset, passed to each ring node through acs_sync so that a ring reset at the same time clears the register copies"

# The bank's one writable register ignores the written word, so synthesis
# keeps no held data.
[[crossing]]
scheme = "qualified"
from = ["*held_valid", "*held_index*", "*mirror_valid", "*mirror_index*", "*mirror_value*"]
reason = "held by the sender from its toggle until the synchronised acknowledge returns, and read only when the synchronised toggle arrives"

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
