# Bank partition sign-off
include = "signoff/l2pc_bank.limits.toml"
design = "designs/l2pc_bank.json"

[vars]
dir = "build/l2pc_bank"

[files]
synth = "$dir/1_synth.v"
odb = "$dir/final.odb"
gds = "$dir/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_32x46"

[[mode]]
name = "func"
sdc = ["constraints/l2pc_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2pc_bank.sdc"]

# Port budgets: the bank keeps 350 ps of each cycle at its registered edge, the top gets the rest less the uncertainty
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the placement flow, so the RTL's scan outputs are tied low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank's only asynchronous clear is in its reset synchronizer, whose stages stay off the scan chains and whose input comes from the top, so test_mode has no load inside it; the port stays so that every bank copy is wired alike"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "the top asserts the bank reset without a clock, so that the bank is in reset from power-up, into the bank's reset synchronizer; it releases it from its bank reset register, and the release is timed at the synchronizer"
