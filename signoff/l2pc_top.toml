# Top-level sign-off
include = "signoff/l2pc_top.limits.toml"
design = "designs/l2pc_top.json"
patience = 2

# The bank's views come from its routed database, one corner a session
[vars]
dir = "build/l2pc_top"
bank = "build/l2pc_bank"
views = "build/l2pc_bank/routed/abstract"

[files]
synth = "$dir/1_synth.v"
odb = "$dir/final.odb"
gds = "$dir/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "l2pc_bank"
lef = "$views/l2pc_bank.lef"
gds = "$bank/final.gds"
lib = { slow = "$views/l2pc_bank_slow.lib", typical = "$views/l2pc_bank_typical.lib", fast = "$views/l2pc_bank_fast.lib" }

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
# along its strap under a 16 um pad, since a single point on the thin M9 overstates the drop. The points sit on the
# centres of the grid's M9 straps (VDD at 8.08 um and every 40 um, VSS 2 um west), so they move with its offset.
[power]
sources.VDD = [
  ["M9", 8.08, 17.0], ["M9", 8.08, 25.0], ["M9", 8.08, 33.0], ["M9", 8.08, 67.0], ["M9", 8.08, 75.0], ["M9", 8.08, 83.0],
  ["M9", 8.08, 117.0], ["M9", 8.08, 125.0], ["M9", 8.08, 133.0], ["M9", 8.08, 167.0], ["M9", 8.08, 175.0], ["M9", 8.08, 183.0],
  ["M9", 8.08, 217.0], ["M9", 8.08, 225.0], ["M9", 8.08, 233.0], ["M9", 8.08, 267.0], ["M9", 8.08, 275.0], ["M9", 8.08, 283.0],
  ["M9", 8.08, 317.0], ["M9", 8.08, 325.0], ["M9", 8.08, 333.0], ["M9", 8.08, 367.0], ["M9", 8.08, 375.0], ["M9", 8.08, 383.0],
  ["M9", 48.08, 17.0], ["M9", 48.08, 25.0], ["M9", 48.08, 33.0], ["M9", 48.08, 67.0], ["M9", 48.08, 75.0], ["M9", 48.08, 83.0],
  ["M9", 48.08, 117.0], ["M9", 48.08, 125.0], ["M9", 48.08, 133.0], ["M9", 48.08, 167.0], ["M9", 48.08, 175.0], ["M9", 48.08, 183.0],
  ["M9", 48.08, 217.0], ["M9", 48.08, 225.0], ["M9", 48.08, 233.0], ["M9", 48.08, 267.0], ["M9", 48.08, 275.0], ["M9", 48.08, 283.0],
  ["M9", 48.08, 317.0], ["M9", 48.08, 325.0], ["M9", 48.08, 333.0], ["M9", 48.08, 367.0], ["M9", 48.08, 375.0], ["M9", 48.08, 383.0],
  ["M9", 88.08, 17.0], ["M9", 88.08, 25.0], ["M9", 88.08, 33.0], ["M9", 88.08, 67.0], ["M9", 88.08, 75.0], ["M9", 88.08, 83.0],
  ["M9", 88.08, 117.0], ["M9", 88.08, 125.0], ["M9", 88.08, 133.0], ["M9", 88.08, 167.0], ["M9", 88.08, 175.0], ["M9", 88.08, 183.0],
  ["M9", 88.08, 217.0], ["M9", 88.08, 225.0], ["M9", 88.08, 233.0], ["M9", 88.08, 267.0], ["M9", 88.08, 275.0], ["M9", 88.08, 283.0],
  ["M9", 88.08, 317.0], ["M9", 88.08, 325.0], ["M9", 88.08, 333.0], ["M9", 88.08, 367.0], ["M9", 88.08, 375.0], ["M9", 88.08, 383.0],
  ["M9", 128.08, 17.0], ["M9", 128.08, 25.0], ["M9", 128.08, 33.0], ["M9", 128.08, 67.0], ["M9", 128.08, 75.0], ["M9", 128.08, 83.0],
  ["M9", 128.08, 117.0], ["M9", 128.08, 125.0], ["M9", 128.08, 133.0], ["M9", 128.08, 167.0], ["M9", 128.08, 175.0], ["M9", 128.08, 183.0],
  ["M9", 128.08, 217.0], ["M9", 128.08, 225.0], ["M9", 128.08, 233.0], ["M9", 128.08, 267.0], ["M9", 128.08, 275.0], ["M9", 128.08, 283.0],
  ["M9", 128.08, 317.0], ["M9", 128.08, 325.0], ["M9", 128.08, 333.0], ["M9", 128.08, 367.0], ["M9", 128.08, 375.0], ["M9", 128.08, 383.0],
  ["M9", 168.08, 17.0], ["M9", 168.08, 25.0], ["M9", 168.08, 33.0], ["M9", 168.08, 67.0], ["M9", 168.08, 75.0], ["M9", 168.08, 83.0],
  ["M9", 168.08, 117.0], ["M9", 168.08, 125.0], ["M9", 168.08, 133.0], ["M9", 168.08, 167.0], ["M9", 168.08, 175.0], ["M9", 168.08, 183.0],
  ["M9", 168.08, 217.0], ["M9", 168.08, 225.0], ["M9", 168.08, 233.0], ["M9", 168.08, 267.0], ["M9", 168.08, 275.0], ["M9", 168.08, 283.0],
  ["M9", 168.08, 317.0], ["M9", 168.08, 325.0], ["M9", 168.08, 333.0], ["M9", 168.08, 367.0], ["M9", 168.08, 375.0], ["M9", 168.08, 383.0],
  ["M9", 208.08, 17.0], ["M9", 208.08, 25.0], ["M9", 208.08, 33.0], ["M9", 208.08, 67.0], ["M9", 208.08, 75.0], ["M9", 208.08, 83.0],
  ["M9", 208.08, 117.0], ["M9", 208.08, 125.0], ["M9", 208.08, 133.0], ["M9", 208.08, 167.0], ["M9", 208.08, 175.0], ["M9", 208.08, 183.0],
  ["M9", 208.08, 217.0], ["M9", 208.08, 225.0], ["M9", 208.08, 233.0], ["M9", 208.08, 267.0], ["M9", 208.08, 275.0], ["M9", 208.08, 283.0],
  ["M9", 208.08, 317.0], ["M9", 208.08, 325.0], ["M9", 208.08, 333.0], ["M9", 208.08, 367.0], ["M9", 208.08, 375.0], ["M9", 208.08, 383.0],
  ["M9", 248.08, 17.0], ["M9", 248.08, 25.0], ["M9", 248.08, 33.0], ["M9", 248.08, 67.0], ["M9", 248.08, 75.0], ["M9", 248.08, 83.0],
  ["M9", 248.08, 117.0], ["M9", 248.08, 125.0], ["M9", 248.08, 133.0], ["M9", 248.08, 167.0], ["M9", 248.08, 175.0], ["M9", 248.08, 183.0],
  ["M9", 248.08, 217.0], ["M9", 248.08, 225.0], ["M9", 248.08, 233.0], ["M9", 248.08, 267.0], ["M9", 248.08, 275.0], ["M9", 248.08, 283.0],
  ["M9", 248.08, 317.0], ["M9", 248.08, 325.0], ["M9", 248.08, 333.0], ["M9", 248.08, 367.0], ["M9", 248.08, 375.0], ["M9", 248.08, 383.0],
  ["M9", 288.08, 17.0], ["M9", 288.08, 25.0], ["M9", 288.08, 33.0], ["M9", 288.08, 67.0], ["M9", 288.08, 75.0], ["M9", 288.08, 83.0],
  ["M9", 288.08, 117.0], ["M9", 288.08, 125.0], ["M9", 288.08, 133.0], ["M9", 288.08, 167.0], ["M9", 288.08, 175.0], ["M9", 288.08, 183.0],
  ["M9", 288.08, 217.0], ["M9", 288.08, 225.0], ["M9", 288.08, 233.0], ["M9", 288.08, 267.0], ["M9", 288.08, 275.0], ["M9", 288.08, 283.0],
  ["M9", 288.08, 317.0], ["M9", 288.08, 325.0], ["M9", 288.08, 333.0], ["M9", 288.08, 367.0], ["M9", 288.08, 375.0], ["M9", 288.08, 383.0],
  ["M9", 328.08, 17.0], ["M9", 328.08, 25.0], ["M9", 328.08, 33.0], ["M9", 328.08, 67.0], ["M9", 328.08, 75.0], ["M9", 328.08, 83.0],
  ["M9", 328.08, 117.0], ["M9", 328.08, 125.0], ["M9", 328.08, 133.0], ["M9", 328.08, 167.0], ["M9", 328.08, 175.0], ["M9", 328.08, 183.0],
  ["M9", 328.08, 217.0], ["M9", 328.08, 225.0], ["M9", 328.08, 233.0], ["M9", 328.08, 267.0], ["M9", 328.08, 275.0], ["M9", 328.08, 283.0],
  ["M9", 328.08, 317.0], ["M9", 328.08, 325.0], ["M9", 328.08, 333.0], ["M9", 328.08, 367.0], ["M9", 328.08, 375.0], ["M9", 328.08, 383.0],
  ["M9", 368.08, 17.0], ["M9", 368.08, 25.0], ["M9", 368.08, 33.0], ["M9", 368.08, 67.0], ["M9", 368.08, 75.0], ["M9", 368.08, 83.0],
  ["M9", 368.08, 117.0], ["M9", 368.08, 125.0], ["M9", 368.08, 133.0], ["M9", 368.08, 167.0], ["M9", 368.08, 175.0], ["M9", 368.08, 183.0],
  ["M9", 368.08, 217.0], ["M9", 368.08, 225.0], ["M9", 368.08, 233.0], ["M9", 368.08, 267.0], ["M9", 368.08, 275.0], ["M9", 368.08, 283.0],
  ["M9", 368.08, 317.0], ["M9", 368.08, 325.0], ["M9", 368.08, 333.0], ["M9", 368.08, 367.0], ["M9", 368.08, 375.0], ["M9", 368.08, 383.0],
  ["M9", 408.08, 17.0], ["M9", 408.08, 25.0], ["M9", 408.08, 33.0], ["M9", 408.08, 67.0], ["M9", 408.08, 75.0], ["M9", 408.08, 83.0],
  ["M9", 408.08, 117.0], ["M9", 408.08, 125.0], ["M9", 408.08, 133.0], ["M9", 408.08, 167.0], ["M9", 408.08, 175.0], ["M9", 408.08, 183.0],
  ["M9", 408.08, 217.0], ["M9", 408.08, 225.0], ["M9", 408.08, 233.0], ["M9", 408.08, 267.0], ["M9", 408.08, 275.0], ["M9", 408.08, 283.0],
  ["M9", 408.08, 317.0], ["M9", 408.08, 325.0], ["M9", 408.08, 333.0], ["M9", 408.08, 367.0], ["M9", 408.08, 375.0], ["M9", 408.08, 383.0],
  ["M9", 448.08, 17.0], ["M9", 448.08, 25.0], ["M9", 448.08, 33.0], ["M9", 448.08, 67.0], ["M9", 448.08, 75.0], ["M9", 448.08, 83.0],
  ["M9", 448.08, 117.0], ["M9", 448.08, 125.0], ["M9", 448.08, 133.0], ["M9", 448.08, 167.0], ["M9", 448.08, 175.0], ["M9", 448.08, 183.0],
  ["M9", 448.08, 217.0], ["M9", 448.08, 225.0], ["M9", 448.08, 233.0], ["M9", 448.08, 267.0], ["M9", 448.08, 275.0], ["M9", 448.08, 283.0],
  ["M9", 448.08, 317.0], ["M9", 448.08, 325.0], ["M9", 448.08, 333.0], ["M9", 448.08, 367.0], ["M9", 448.08, 375.0], ["M9", 448.08, 383.0]
]
sources.VSS = [
  ["M9", 6.08, 42.0], ["M9", 6.08, 50.0], ["M9", 6.08, 58.0], ["M9", 6.08, 92.0], ["M9", 6.08, 100.0], ["M9", 6.08, 108.0],
  ["M9", 6.08, 142.0], ["M9", 6.08, 150.0], ["M9", 6.08, 158.0], ["M9", 6.08, 192.0], ["M9", 6.08, 200.0], ["M9", 6.08, 208.0],
  ["M9", 6.08, 242.0], ["M9", 6.08, 250.0], ["M9", 6.08, 258.0], ["M9", 6.08, 292.0], ["M9", 6.08, 300.0], ["M9", 6.08, 308.0],
  ["M9", 6.08, 342.0], ["M9", 6.08, 350.0], ["M9", 6.08, 358.0], ["M9", 46.08, 42.0], ["M9", 46.08, 50.0], ["M9", 46.08, 58.0],
  ["M9", 46.08, 92.0], ["M9", 46.08, 100.0], ["M9", 46.08, 108.0], ["M9", 46.08, 142.0], ["M9", 46.08, 150.0], ["M9", 46.08, 158.0],
  ["M9", 46.08, 192.0], ["M9", 46.08, 200.0], ["M9", 46.08, 208.0], ["M9", 46.08, 242.0], ["M9", 46.08, 250.0], ["M9", 46.08, 258.0],
  ["M9", 46.08, 292.0], ["M9", 46.08, 300.0], ["M9", 46.08, 308.0], ["M9", 46.08, 342.0], ["M9", 46.08, 350.0], ["M9", 46.08, 358.0],
  ["M9", 86.08, 42.0], ["M9", 86.08, 50.0], ["M9", 86.08, 58.0], ["M9", 86.08, 92.0], ["M9", 86.08, 100.0], ["M9", 86.08, 108.0],
  ["M9", 86.08, 142.0], ["M9", 86.08, 150.0], ["M9", 86.08, 158.0], ["M9", 86.08, 192.0], ["M9", 86.08, 200.0], ["M9", 86.08, 208.0],
  ["M9", 86.08, 242.0], ["M9", 86.08, 250.0], ["M9", 86.08, 258.0], ["M9", 86.08, 292.0], ["M9", 86.08, 300.0], ["M9", 86.08, 308.0],
  ["M9", 86.08, 342.0], ["M9", 86.08, 350.0], ["M9", 86.08, 358.0], ["M9", 126.08, 42.0], ["M9", 126.08, 50.0], ["M9", 126.08, 58.0],
  ["M9", 126.08, 92.0], ["M9", 126.08, 100.0], ["M9", 126.08, 108.0], ["M9", 126.08, 142.0], ["M9", 126.08, 150.0], ["M9", 126.08, 158.0],
  ["M9", 126.08, 192.0], ["M9", 126.08, 200.0], ["M9", 126.08, 208.0], ["M9", 126.08, 242.0], ["M9", 126.08, 250.0], ["M9", 126.08, 258.0],
  ["M9", 126.08, 292.0], ["M9", 126.08, 300.0], ["M9", 126.08, 308.0], ["M9", 126.08, 342.0], ["M9", 126.08, 350.0], ["M9", 126.08, 358.0],
  ["M9", 166.08, 42.0], ["M9", 166.08, 50.0], ["M9", 166.08, 58.0], ["M9", 166.08, 92.0], ["M9", 166.08, 100.0], ["M9", 166.08, 108.0],
  ["M9", 166.08, 142.0], ["M9", 166.08, 150.0], ["M9", 166.08, 158.0], ["M9", 166.08, 192.0], ["M9", 166.08, 200.0], ["M9", 166.08, 208.0],
  ["M9", 166.08, 242.0], ["M9", 166.08, 250.0], ["M9", 166.08, 258.0], ["M9", 166.08, 292.0], ["M9", 166.08, 300.0], ["M9", 166.08, 308.0],
  ["M9", 166.08, 342.0], ["M9", 166.08, 350.0], ["M9", 166.08, 358.0], ["M9", 206.08, 42.0], ["M9", 206.08, 50.0], ["M9", 206.08, 58.0],
  ["M9", 206.08, 92.0], ["M9", 206.08, 100.0], ["M9", 206.08, 108.0], ["M9", 206.08, 142.0], ["M9", 206.08, 150.0], ["M9", 206.08, 158.0],
  ["M9", 206.08, 192.0], ["M9", 206.08, 200.0], ["M9", 206.08, 208.0], ["M9", 206.08, 242.0], ["M9", 206.08, 250.0], ["M9", 206.08, 258.0],
  ["M9", 206.08, 292.0], ["M9", 206.08, 300.0], ["M9", 206.08, 308.0], ["M9", 206.08, 342.0], ["M9", 206.08, 350.0], ["M9", 206.08, 358.0],
  ["M9", 246.08, 42.0], ["M9", 246.08, 50.0], ["M9", 246.08, 58.0], ["M9", 246.08, 92.0], ["M9", 246.08, 100.0], ["M9", 246.08, 108.0],
  ["M9", 246.08, 142.0], ["M9", 246.08, 150.0], ["M9", 246.08, 158.0], ["M9", 246.08, 192.0], ["M9", 246.08, 200.0], ["M9", 246.08, 208.0],
  ["M9", 246.08, 242.0], ["M9", 246.08, 250.0], ["M9", 246.08, 258.0], ["M9", 246.08, 292.0], ["M9", 246.08, 300.0], ["M9", 246.08, 308.0],
  ["M9", 246.08, 342.0], ["M9", 246.08, 350.0], ["M9", 246.08, 358.0], ["M9", 286.08, 42.0], ["M9", 286.08, 50.0], ["M9", 286.08, 58.0],
  ["M9", 286.08, 92.0], ["M9", 286.08, 100.0], ["M9", 286.08, 108.0], ["M9", 286.08, 142.0], ["M9", 286.08, 150.0], ["M9", 286.08, 158.0],
  ["M9", 286.08, 192.0], ["M9", 286.08, 200.0], ["M9", 286.08, 208.0], ["M9", 286.08, 242.0], ["M9", 286.08, 250.0], ["M9", 286.08, 258.0],
  ["M9", 286.08, 292.0], ["M9", 286.08, 300.0], ["M9", 286.08, 308.0], ["M9", 286.08, 342.0], ["M9", 286.08, 350.0], ["M9", 286.08, 358.0],
  ["M9", 326.08, 42.0], ["M9", 326.08, 50.0], ["M9", 326.08, 58.0], ["M9", 326.08, 92.0], ["M9", 326.08, 100.0], ["M9", 326.08, 108.0],
  ["M9", 326.08, 142.0], ["M9", 326.08, 150.0], ["M9", 326.08, 158.0], ["M9", 326.08, 192.0], ["M9", 326.08, 200.0], ["M9", 326.08, 208.0],
  ["M9", 326.08, 242.0], ["M9", 326.08, 250.0], ["M9", 326.08, 258.0], ["M9", 326.08, 292.0], ["M9", 326.08, 300.0], ["M9", 326.08, 308.0],
  ["M9", 326.08, 342.0], ["M9", 326.08, 350.0], ["M9", 326.08, 358.0], ["M9", 366.08, 42.0], ["M9", 366.08, 50.0], ["M9", 366.08, 58.0],
  ["M9", 366.08, 92.0], ["M9", 366.08, 100.0], ["M9", 366.08, 108.0], ["M9", 366.08, 142.0], ["M9", 366.08, 150.0], ["M9", 366.08, 158.0],
  ["M9", 366.08, 192.0], ["M9", 366.08, 200.0], ["M9", 366.08, 208.0], ["M9", 366.08, 242.0], ["M9", 366.08, 250.0], ["M9", 366.08, 258.0],
  ["M9", 366.08, 292.0], ["M9", 366.08, 300.0], ["M9", 366.08, 308.0], ["M9", 366.08, 342.0], ["M9", 366.08, 350.0], ["M9", 366.08, 358.0],
  ["M9", 406.08, 42.0], ["M9", 406.08, 50.0], ["M9", 406.08, 58.0], ["M9", 406.08, 92.0], ["M9", 406.08, 100.0], ["M9", 406.08, 108.0],
  ["M9", 406.08, 142.0], ["M9", 406.08, 150.0], ["M9", 406.08, 158.0], ["M9", 406.08, 192.0], ["M9", 406.08, 200.0], ["M9", 406.08, 208.0],
  ["M9", 406.08, 242.0], ["M9", 406.08, 250.0], ["M9", 406.08, 258.0], ["M9", 406.08, 292.0], ["M9", 406.08, 300.0], ["M9", 406.08, 308.0],
  ["M9", 406.08, 342.0], ["M9", 406.08, 350.0], ["M9", 406.08, 358.0], ["M9", 446.08, 42.0], ["M9", 446.08, 50.0], ["M9", 446.08, 58.0],
  ["M9", 446.08, 92.0], ["M9", 446.08, 100.0], ["M9", 446.08, 108.0], ["M9", 446.08, 142.0], ["M9", 446.08, 150.0], ["M9", 446.08, 158.0],
  ["M9", 446.08, 192.0], ["M9", 446.08, 200.0], ["M9", 446.08, 208.0], ["M9", 446.08, 242.0], ["M9", 446.08, 250.0], ["M9", 446.08, 258.0],
  ["M9", 446.08, 292.0], ["M9", 446.08, 300.0], ["M9", 446.08, 308.0], ["M9", 446.08, 342.0], ["M9", 446.08, 350.0], ["M9", 446.08, 358.0]
]
