# Context bank, hardened once and placed four times at the top
include = "signoff/acs_bank.limits.toml"
design = "designs/acs_bank.json"

[files]
synth = "build/flow/acs_bank/1_synth.v"
odb = "build/flow/acs_bank/6_final.odb"
gds = "build/flow/acs_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acs_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acs_bank_shift.sdc"]

# Port budgets from the floorplan document. Every port is a flop beside its pin,
# and the bank keeps 250 ps of each core cycle and 3 ns of each ring cycle
# and of each shift cycle.
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.926]
output_ns = [0.0, 0.926]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "raw resets, asserted at once and released through the bank's own synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["*write_request", "*acknowledge", "*mirror_request", "*mirror_seen"]
reason = "toggled requests and acknowledges of the ring node's write and mirror handshakes, through acs_sync"

[[crossing]]
scheme = "qualified"
from = ["*held_valid", "*held_index*", "*held_data*", "*mirror_valid", "*mirror_index*", "*mirror_value*"]
reason = "held by the sender from its toggle until the synchronised acknowledge returns, and read only when the synchronised toggle arrives"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
