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
reason = "asynchronous core reset from outside, asserted without a clock into the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
reason = "asynchronous fabric reset from outside, asserted without a clock into the fabric reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["register_request"]
reason = "register request from the AHB slave, a level held until the acknowledge returns, into the core"

[[crossing]]
scheme = "synchroniser"
from = ["register_acknowledge", "status_flush_busy", "status_fill_busy", "bank_reset_n"]
reason = "acknowledge of the register request and the core status bits into the fabric domain; synthesis merges the core out of reset flag with the bank reset register, whose name it keeps"

[[crossing]]
scheme = "qualified"
from = ["register_address", "register_write", "register_wdata"]
reason = "request fields, held by the fabric side while the request is high and captured by a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["register_rdata"]
reason = "read data, held by the core after it answers and taken into ahb_hrdata by a clock gate that the synchronized acknowledge opens"
