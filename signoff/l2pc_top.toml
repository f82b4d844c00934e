# Top-level sign-off
include = "signoff/l2pc_top.limits.toml"
design = "designs/l2pc_top.json"
patience = 2

[vars]
bank = "build/l2pc_bank"

[files]
synth = "build/l2pc_top/1_synth.v"
odb = "build/l2pc_top/4_place.odb"
gds = "build/l2pc_top/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "l2pc_bank"
lef = "$bank/abstract/l2pc_bank.lef"
gds = "$bank/final.gds"
lib = { slow = "$bank/abstract/l2pc_bank_slow.lib", typical = "$bank/abstract/l2pc_bank_typical.lib", fast = "$bank/abstract/l2pc_bank_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/l2pc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2pc_top.sdc"]

# Scan ports in functional mode: scan_out is live from each chain's last register
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the placement flow, so the RTL's scan outputs are tied low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset from outside, asserted without a clock into the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "asynchronous fabric reset from outside, asserted without a clock into the fabric reset synchronizer"
