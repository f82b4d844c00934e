# Damaged inputs for the targets failure run
set output_dir $::env(DAMAGE_DIR)
file mkdir $output_dir

# Move bank 1 east by 5 um, which widens the channel to bank 2 beyond 12 um
read_db $::env(DAMAGE_TOP_DB)
set bank [[ord::get_db_block] findInst u_bank1]
if {$bank eq "NULL"} {
  puts "damage: FAIL: no u_bank1 in $::env(DAMAGE_TOP_DB)"
  exit 1
}
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + 5 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y
write_db $output_dir/top.odb
puts "damage: moved u_bank1 east by 5 um into $output_dir/top.odb"

# Write sign-off reports whose IR drops add up to 3.4% and whose bank 3 answers after 14 cycles
set stream [open $output_dir/bank_report.json w]
puts $stream {{"checks": {"ir": {"status": "pass", "items": [
  {"name": "drop/VDD", "status": "pass", "text": "0.9 % (at most 1), 6.3 mV at u_cell (1, 2)"},
  {"name": "drop/VSS", "status": "pass", "text": "0.8 % (at most 1), 5.6 mV at u_cell (1, 2)"}]}}, "figures": {}}}
close $stream
set stream [open $output_dir/top_report.json w]
puts $stream {{"checks": {"ir": {"status": "pass", "items": [
  {"name": "drop/VDD", "status": "pass", "text": "2.5 % (at most 2), 17.5 mV at u_cell (1, 2)"},
  {"name": "drop/VSS", "status": "pass", "text": "1.2 % (at most 2), 8.4 mV at u_cell (1, 2)"}]}},
  "figures": {"bench_lookup_latency_bank0": 11, "bench_lookup_latency_bank1": 11, "bench_lookup_latency_bank2": 11,
  "bench_lookup_latency_bank3": 14, "bench_lookup_latency_bank4": 11, "bench_lookup_latency_bank5": 11,
  "bench_lookup_latency_bank6": 11, "bench_lookup_latency_bank7": 11}}}
close $stream
puts "damage: wrote $output_dir/bank_report.json and $output_dir/top_report.json"

# Copy the top SDC with a clock-path slew limit added
set stream [open $::env(DAMAGE_SDC)]
set text [read $stream]
close $stream
set stream [open $output_dir/l2pc_top.sdc w]
puts $stream "$text\nset_max_transition 60 -clock_path \[all_clocks\]"
close $stream
puts "damage: wrote $output_dir/l2pc_top.sdc with a clock-path slew limit"
