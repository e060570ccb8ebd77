# Scheduler top, with the banks and the order partition as hardened blocks
include = "signoff/acs.limits.toml"
design = "design.json"

# A placed database can stand in for the routed one while the layout is
# unfinished (-D layout=...), for the checks that read only the netlist.
[vars]
layout = "build/flow/acs/6_final.odb"

[files]
synth = "build/flow/acs/1_synth.v"
odb = "$layout"
gds = "build/flow/acs/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acs_shift.sdc"]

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

[[macro]]
name = "acs_bank"
lef = "build/flow/acs_bank/acs_bank.lef"
gds = "build/flow/acs_bank/6_final.gds"
lib = { slow = "build/flow/acs_bank/acs_bank_slow.lib", typical = "build/flow/acs_bank/acs_bank_typical.lib", fast = "build/flow/acs_bank/acs_bank_fast.lib" }

[[macro]]
name = "acs_order"
lef = "build/flow/acs_order/acs_order.lef"
gds = "build/flow/acs_order/6_final.gds"
lib = { slow = "build/flow/acs_order/acs_order_slow.lib", typical = "build/flow/acs_order/acs_order_typical.lib", fast = "build/flow/acs_order/acs_order_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "raw resets, asserted at once and released through each partition's own synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["*write_request", "*acknowledge", "*mirror_request", "*mirror_seen"]
reason = "toggled requests and acknowledges of the ring node's write and mirror handshakes, through acs_sync"

# The enable write freezes the seed and base writes on the ring side.
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.enable"]
reason = "quasi-static enable, passed bit by bit to the ring node's write permissions through acs_sync"

[[crossing]]
scheme = "qualified"
from = ["*held_valid", "*held_index*", "*held_data*", "*mirror_valid", "*mirror_index*", "*mirror_value*"]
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
