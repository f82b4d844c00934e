# Top-level sign-off
include = "signoff/l2pc_top.limits.toml"
design = "designs/l2pc_top.json"
patience = 2

[vars]
dir = "build/l2pc_top"
bank = "build/l2pc_bank"

[files]
synth = "$dir/1_synth.v"
odb = "$dir/4_place.odb"
gds = "$dir/final.gds"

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

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave takes single transfers and ignores the burst and protection signals, as the interface specification says, and ahb_htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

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

# Feed each rail from bumps about 50 um apart on its M9 straps, staggered between the rails. Each bump is three points
# along its strap under a 16 um pad, since a single point on the thin M9 overstates the drop.
[power]
sources.VDD = [
  ["M9", 7.0, 22.0], ["M9", 7.0, 30.0], ["M9", 7.0, 38.0], ["M9", 7.0, 72.0], ["M9", 7.0, 80.0], ["M9", 7.0, 88.0],
  ["M9", 7.0, 122.0], ["M9", 7.0, 130.0], ["M9", 7.0, 138.0], ["M9", 7.0, 172.0], ["M9", 7.0, 180.0], ["M9", 7.0, 188.0],
  ["M9", 7.0, 222.0], ["M9", 7.0, 230.0], ["M9", 7.0, 238.0], ["M9", 7.0, 272.0], ["M9", 7.0, 280.0], ["M9", 7.0, 288.0],
  ["M9", 7.0, 322.0], ["M9", 7.0, 330.0], ["M9", 7.0, 338.0], ["M9", 47.0, 22.0], ["M9", 47.0, 30.0], ["M9", 47.0, 38.0],
  ["M9", 47.0, 72.0], ["M9", 47.0, 80.0], ["M9", 47.0, 88.0], ["M9", 47.0, 122.0], ["M9", 47.0, 130.0], ["M9", 47.0, 138.0],
  ["M9", 47.0, 172.0], ["M9", 47.0, 180.0], ["M9", 47.0, 188.0], ["M9", 47.0, 222.0], ["M9", 47.0, 230.0], ["M9", 47.0, 238.0],
  ["M9", 47.0, 272.0], ["M9", 47.0, 280.0], ["M9", 47.0, 288.0], ["M9", 47.0, 322.0], ["M9", 47.0, 330.0], ["M9", 47.0, 338.0],
  ["M9", 87.0, 22.0], ["M9", 87.0, 30.0], ["M9", 87.0, 38.0], ["M9", 87.0, 72.0], ["M9", 87.0, 80.0], ["M9", 87.0, 88.0],
  ["M9", 87.0, 122.0], ["M9", 87.0, 130.0], ["M9", 87.0, 138.0], ["M9", 87.0, 172.0], ["M9", 87.0, 180.0], ["M9", 87.0, 188.0],
  ["M9", 87.0, 222.0], ["M9", 87.0, 230.0], ["M9", 87.0, 238.0], ["M9", 87.0, 272.0], ["M9", 87.0, 280.0], ["M9", 87.0, 288.0],
  ["M9", 87.0, 322.0], ["M9", 87.0, 330.0], ["M9", 87.0, 338.0], ["M9", 127.0, 22.0], ["M9", 127.0, 30.0], ["M9", 127.0, 38.0],
  ["M9", 127.0, 72.0], ["M9", 127.0, 80.0], ["M9", 127.0, 88.0], ["M9", 127.0, 122.0], ["M9", 127.0, 130.0], ["M9", 127.0, 138.0],
  ["M9", 127.0, 172.0], ["M9", 127.0, 180.0], ["M9", 127.0, 188.0], ["M9", 127.0, 222.0], ["M9", 127.0, 230.0], ["M9", 127.0, 238.0],
  ["M9", 127.0, 272.0], ["M9", 127.0, 280.0], ["M9", 127.0, 288.0], ["M9", 127.0, 322.0], ["M9", 127.0, 330.0], ["M9", 127.0, 338.0],
  ["M9", 167.0, 22.0], ["M9", 167.0, 30.0], ["M9", 167.0, 38.0], ["M9", 167.0, 72.0], ["M9", 167.0, 80.0], ["M9", 167.0, 88.0],
  ["M9", 167.0, 122.0], ["M9", 167.0, 130.0], ["M9", 167.0, 138.0], ["M9", 167.0, 172.0], ["M9", 167.0, 180.0], ["M9", 167.0, 188.0],
  ["M9", 167.0, 222.0], ["M9", 167.0, 230.0], ["M9", 167.0, 238.0], ["M9", 167.0, 272.0], ["M9", 167.0, 280.0], ["M9", 167.0, 288.0],
  ["M9", 167.0, 322.0], ["M9", 167.0, 330.0], ["M9", 167.0, 338.0], ["M9", 207.0, 22.0], ["M9", 207.0, 30.0], ["M9", 207.0, 38.0],
  ["M9", 207.0, 72.0], ["M9", 207.0, 80.0], ["M9", 207.0, 88.0], ["M9", 207.0, 122.0], ["M9", 207.0, 130.0], ["M9", 207.0, 138.0],
  ["M9", 207.0, 172.0], ["M9", 207.0, 180.0], ["M9", 207.0, 188.0], ["M9", 207.0, 222.0], ["M9", 207.0, 230.0], ["M9", 207.0, 238.0],
  ["M9", 207.0, 272.0], ["M9", 207.0, 280.0], ["M9", 207.0, 288.0], ["M9", 207.0, 322.0], ["M9", 207.0, 330.0], ["M9", 207.0, 338.0],
  ["M9", 247.0, 22.0], ["M9", 247.0, 30.0], ["M9", 247.0, 38.0], ["M9", 247.0, 72.0], ["M9", 247.0, 80.0], ["M9", 247.0, 88.0],
  ["M9", 247.0, 122.0], ["M9", 247.0, 130.0], ["M9", 247.0, 138.0], ["M9", 247.0, 172.0], ["M9", 247.0, 180.0], ["M9", 247.0, 188.0],
  ["M9", 247.0, 222.0], ["M9", 247.0, 230.0], ["M9", 247.0, 238.0], ["M9", 247.0, 272.0], ["M9", 247.0, 280.0], ["M9", 247.0, 288.0],
  ["M9", 247.0, 322.0], ["M9", 247.0, 330.0], ["M9", 247.0, 338.0], ["M9", 287.0, 22.0], ["M9", 287.0, 30.0], ["M9", 287.0, 38.0],
  ["M9", 287.0, 72.0], ["M9", 287.0, 80.0], ["M9", 287.0, 88.0], ["M9", 287.0, 122.0], ["M9", 287.0, 130.0], ["M9", 287.0, 138.0],
  ["M9", 287.0, 172.0], ["M9", 287.0, 180.0], ["M9", 287.0, 188.0], ["M9", 287.0, 222.0], ["M9", 287.0, 230.0], ["M9", 287.0, 238.0],
  ["M9", 287.0, 272.0], ["M9", 287.0, 280.0], ["M9", 287.0, 288.0], ["M9", 287.0, 322.0], ["M9", 287.0, 330.0], ["M9", 287.0, 338.0],
  ["M9", 327.0, 22.0], ["M9", 327.0, 30.0], ["M9", 327.0, 38.0], ["M9", 327.0, 72.0], ["M9", 327.0, 80.0], ["M9", 327.0, 88.0],
  ["M9", 327.0, 122.0], ["M9", 327.0, 130.0], ["M9", 327.0, 138.0], ["M9", 327.0, 172.0], ["M9", 327.0, 180.0], ["M9", 327.0, 188.0],
  ["M9", 327.0, 222.0], ["M9", 327.0, 230.0], ["M9", 327.0, 238.0], ["M9", 327.0, 272.0], ["M9", 327.0, 280.0], ["M9", 327.0, 288.0],
  ["M9", 327.0, 322.0], ["M9", 327.0, 330.0], ["M9", 327.0, 338.0], ["M9", 367.0, 22.0], ["M9", 367.0, 30.0], ["M9", 367.0, 38.0],
  ["M9", 367.0, 72.0], ["M9", 367.0, 80.0], ["M9", 367.0, 88.0], ["M9", 367.0, 122.0], ["M9", 367.0, 130.0], ["M9", 367.0, 138.0],
  ["M9", 367.0, 172.0], ["M9", 367.0, 180.0], ["M9", 367.0, 188.0], ["M9", 367.0, 222.0], ["M9", 367.0, 230.0], ["M9", 367.0, 238.0],
  ["M9", 367.0, 272.0], ["M9", 367.0, 280.0], ["M9", 367.0, 288.0], ["M9", 367.0, 322.0], ["M9", 367.0, 330.0], ["M9", 367.0, 338.0],
  ["M9", 407.0, 22.0], ["M9", 407.0, 30.0], ["M9", 407.0, 38.0], ["M9", 407.0, 72.0], ["M9", 407.0, 80.0], ["M9", 407.0, 88.0],
  ["M9", 407.0, 122.0], ["M9", 407.0, 130.0], ["M9", 407.0, 138.0], ["M9", 407.0, 172.0], ["M9", 407.0, 180.0], ["M9", 407.0, 188.0],
  ["M9", 407.0, 222.0], ["M9", 407.0, 230.0], ["M9", 407.0, 238.0], ["M9", 407.0, 272.0], ["M9", 407.0, 280.0], ["M9", 407.0, 288.0],
  ["M9", 407.0, 322.0], ["M9", 407.0, 330.0], ["M9", 407.0, 338.0], ["M9", 447.0, 22.0], ["M9", 447.0, 30.0], ["M9", 447.0, 38.0],
  ["M9", 447.0, 72.0], ["M9", 447.0, 80.0], ["M9", 447.0, 88.0], ["M9", 447.0, 122.0], ["M9", 447.0, 130.0], ["M9", 447.0, 138.0],
  ["M9", 447.0, 172.0], ["M9", 447.0, 180.0], ["M9", 447.0, 188.0], ["M9", 447.0, 222.0], ["M9", 447.0, 230.0], ["M9", 447.0, 238.0],
  ["M9", 447.0, 272.0], ["M9", 447.0, 280.0], ["M9", 447.0, 288.0], ["M9", 447.0, 322.0], ["M9", 447.0, 330.0], ["M9", 447.0, 338.0]
]
sources.VSS = [
  ["M9", 5.0, 47.0], ["M9", 5.0, 55.0], ["M9", 5.0, 63.0], ["M9", 5.0, 97.0], ["M9", 5.0, 105.0], ["M9", 5.0, 113.0],
  ["M9", 5.0, 147.0], ["M9", 5.0, 155.0], ["M9", 5.0, 163.0], ["M9", 5.0, 197.0], ["M9", 5.0, 205.0], ["M9", 5.0, 213.0],
  ["M9", 5.0, 247.0], ["M9", 5.0, 255.0], ["M9", 5.0, 263.0], ["M9", 5.0, 297.0], ["M9", 5.0, 305.0], ["M9", 5.0, 313.0],
  ["M9", 45.0, 47.0], ["M9", 45.0, 55.0], ["M9", 45.0, 63.0], ["M9", 45.0, 97.0], ["M9", 45.0, 105.0], ["M9", 45.0, 113.0],
  ["M9", 45.0, 147.0], ["M9", 45.0, 155.0], ["M9", 45.0, 163.0], ["M9", 45.0, 197.0], ["M9", 45.0, 205.0], ["M9", 45.0, 213.0],
  ["M9", 45.0, 247.0], ["M9", 45.0, 255.0], ["M9", 45.0, 263.0], ["M9", 45.0, 297.0], ["M9", 45.0, 305.0], ["M9", 45.0, 313.0],
  ["M9", 85.0, 47.0], ["M9", 85.0, 55.0], ["M9", 85.0, 63.0], ["M9", 85.0, 97.0], ["M9", 85.0, 105.0], ["M9", 85.0, 113.0],
  ["M9", 85.0, 147.0], ["M9", 85.0, 155.0], ["M9", 85.0, 163.0], ["M9", 85.0, 197.0], ["M9", 85.0, 205.0], ["M9", 85.0, 213.0],
  ["M9", 85.0, 247.0], ["M9", 85.0, 255.0], ["M9", 85.0, 263.0], ["M9", 85.0, 297.0], ["M9", 85.0, 305.0], ["M9", 85.0, 313.0],
  ["M9", 125.0, 47.0], ["M9", 125.0, 55.0], ["M9", 125.0, 63.0], ["M9", 125.0, 97.0], ["M9", 125.0, 105.0], ["M9", 125.0, 113.0],
  ["M9", 125.0, 147.0], ["M9", 125.0, 155.0], ["M9", 125.0, 163.0], ["M9", 125.0, 197.0], ["M9", 125.0, 205.0], ["M9", 125.0, 213.0],
  ["M9", 125.0, 247.0], ["M9", 125.0, 255.0], ["M9", 125.0, 263.0], ["M9", 125.0, 297.0], ["M9", 125.0, 305.0], ["M9", 125.0, 313.0],
  ["M9", 165.0, 47.0], ["M9", 165.0, 55.0], ["M9", 165.0, 63.0], ["M9", 165.0, 97.0], ["M9", 165.0, 105.0], ["M9", 165.0, 113.0],
  ["M9", 165.0, 147.0], ["M9", 165.0, 155.0], ["M9", 165.0, 163.0], ["M9", 165.0, 197.0], ["M9", 165.0, 205.0], ["M9", 165.0, 213.0],
  ["M9", 165.0, 247.0], ["M9", 165.0, 255.0], ["M9", 165.0, 263.0], ["M9", 165.0, 297.0], ["M9", 165.0, 305.0], ["M9", 165.0, 313.0],
  ["M9", 205.0, 47.0], ["M9", 205.0, 55.0], ["M9", 205.0, 63.0], ["M9", 205.0, 97.0], ["M9", 205.0, 105.0], ["M9", 205.0, 113.0],
  ["M9", 205.0, 147.0], ["M9", 205.0, 155.0], ["M9", 205.0, 163.0], ["M9", 205.0, 197.0], ["M9", 205.0, 205.0], ["M9", 205.0, 213.0],
  ["M9", 205.0, 247.0], ["M9", 205.0, 255.0], ["M9", 205.0, 263.0], ["M9", 205.0, 297.0], ["M9", 205.0, 305.0], ["M9", 205.0, 313.0],
  ["M9", 245.0, 47.0], ["M9", 245.0, 55.0], ["M9", 245.0, 63.0], ["M9", 245.0, 97.0], ["M9", 245.0, 105.0], ["M9", 245.0, 113.0],
  ["M9", 245.0, 147.0], ["M9", 245.0, 155.0], ["M9", 245.0, 163.0], ["M9", 245.0, 197.0], ["M9", 245.0, 205.0], ["M9", 245.0, 213.0],
  ["M9", 245.0, 247.0], ["M9", 245.0, 255.0], ["M9", 245.0, 263.0], ["M9", 245.0, 297.0], ["M9", 245.0, 305.0], ["M9", 245.0, 313.0],
  ["M9", 285.0, 47.0], ["M9", 285.0, 55.0], ["M9", 285.0, 63.0], ["M9", 285.0, 97.0], ["M9", 285.0, 105.0], ["M9", 285.0, 113.0],
  ["M9", 285.0, 147.0], ["M9", 285.0, 155.0], ["M9", 285.0, 163.0], ["M9", 285.0, 197.0], ["M9", 285.0, 205.0], ["M9", 285.0, 213.0],
  ["M9", 285.0, 247.0], ["M9", 285.0, 255.0], ["M9", 285.0, 263.0], ["M9", 285.0, 297.0], ["M9", 285.0, 305.0], ["M9", 285.0, 313.0],
  ["M9", 325.0, 47.0], ["M9", 325.0, 55.0], ["M9", 325.0, 63.0], ["M9", 325.0, 97.0], ["M9", 325.0, 105.0], ["M9", 325.0, 113.0],
  ["M9", 325.0, 147.0], ["M9", 325.0, 155.0], ["M9", 325.0, 163.0], ["M9", 325.0, 197.0], ["M9", 325.0, 205.0], ["M9", 325.0, 213.0],
  ["M9", 325.0, 247.0], ["M9", 325.0, 255.0], ["M9", 325.0, 263.0], ["M9", 325.0, 297.0], ["M9", 325.0, 305.0], ["M9", 325.0, 313.0],
  ["M9", 365.0, 47.0], ["M9", 365.0, 55.0], ["M9", 365.0, 63.0], ["M9", 365.0, 97.0], ["M9", 365.0, 105.0], ["M9", 365.0, 113.0],
  ["M9", 365.0, 147.0], ["M9", 365.0, 155.0], ["M9", 365.0, 163.0], ["M9", 365.0, 197.0], ["M9", 365.0, 205.0], ["M9", 365.0, 213.0],
  ["M9", 365.0, 247.0], ["M9", 365.0, 255.0], ["M9", 365.0, 263.0], ["M9", 365.0, 297.0], ["M9", 365.0, 305.0], ["M9", 365.0, 313.0],
  ["M9", 405.0, 47.0], ["M9", 405.0, 55.0], ["M9", 405.0, 63.0], ["M9", 405.0, 97.0], ["M9", 405.0, 105.0], ["M9", 405.0, 113.0],
  ["M9", 405.0, 147.0], ["M9", 405.0, 155.0], ["M9", 405.0, 163.0], ["M9", 405.0, 197.0], ["M9", 405.0, 205.0], ["M9", 405.0, 213.0],
  ["M9", 405.0, 247.0], ["M9", 405.0, 255.0], ["M9", 405.0, 263.0], ["M9", 405.0, 297.0], ["M9", 405.0, 305.0], ["M9", 405.0, 313.0],
  ["M9", 445.0, 47.0], ["M9", 445.0, 55.0], ["M9", 445.0, 63.0], ["M9", 445.0, 97.0], ["M9", 445.0, 105.0], ["M9", 445.0, 113.0],
  ["M9", 445.0, 147.0], ["M9", 445.0, 155.0], ["M9", 445.0, 163.0], ["M9", 445.0, 197.0], ["M9", 445.0, 205.0], ["M9", 445.0, 213.0],
  ["M9", 445.0, 247.0], ["M9", 445.0, 255.0], ["M9", 445.0, 263.0], ["M9", 445.0, 297.0], ["M9", 445.0, 305.0], ["M9", 445.0, 313.0]
]
