# Synthesis to ASAP7
yosys -import

set level $::env(LEVEL)
set results $::env(RESULTS)
file mkdir $results/lib

# Unpack the slow corner's Liberty
set libs {}
foreach lib $::env(SLOW_LIBS) {
  if {[file extension $lib] eq ".gz"} {
    set packed $lib
    set lib $results/lib/[file rootname [file tail $packed]]
    if {![file exists $lib] || [file mtime $lib] < [file mtime $packed]} {
      exec gunzip -c $packed > $lib.part
      file rename -force $lib.part $lib
    }
  }
  lappend libs $lib
}
set seq_lib [lsearch -inline $libs *SEQ_LVT_SS*]

# Read cells and macros as black boxes
foreach lib [concat $libs $::env(MACRO_LIBS) $::env(BLACK_BOX_LIBS)] {
  read_liberty -lib -overwrite $lib
}

# Read the RTL
read_slang -D SYNTHESIS --ignore-assertions --top $level {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# Mark the synchronizer stages, which stay off the scan chains
setattr -set l2pc_sync_stage 1 a:src=*/l2pc_sync.sv:* a:src=*/l2pc_reset_sync.sv:* %u

# Map to generic gates without the adder map
synth -top $level -flatten -noabc -extra-map $::env(SYNTH_LCU_MAP)
chformal -remove
opt -purge

# Name each flop after the register it holds
yosys rename -wire {t:$_*DFF*}
yosys rename -wire {t:$_*DLATCH*}

# Map flops to DFFHQN, which has a scan twin
set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use
opt
setundef -zero

# Map logic for delay
set constraints [open $results/abc.constr w]
puts $constraints "set_driving_cell $::env(SYNTH_DRIVER)"
puts $constraints "set_load $::env(SYNTH_ABC_LOAD)"
close $constraints
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(SYNTH_ABC_SCRIPT) {*}$liberty_args {*}$dont_use -constr $results/abc.constr -D $::env(SYNTH_PERIOD_PS)

# Clean up the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# List the synchronizer stages
set sync_file [open $results/1_synth_sync_flops.txt w]
foreach cell [split [string trim [tee -q -s result.string select -list t:DFF* a:l2pc_sync_stage %i]] "\n"] {
  if {$cell ne ""} {
    puts $sync_file [regsub {^[^/]*/} $cell {}]
  }
}
close $sync_file

# Report cells and area
foreach lib $::env(MACRO_LIBS) {
  lappend liberty_args -liberty $lib
}
tee -q -o $results/1_synth_stat.rpt stat {*}$liberty_args

# Count cells by threshold voltage
set total [llength [tee -q -s result.string select -list t:*_ASAP7_75t_*]]
set report [open $results/1_synth_cells.rpt w]
foreach {flavour suffix} {LVT L RVT R SLVT SL} {
  set count [llength [tee -q -s result.string select -list t:*_ASAP7_75t_$suffix]]
  puts $report [format "%-5s %8d  %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
  set share($flavour) [expr {100.0 * $count / max($total, 1)}]
}
puts $report [format "%-5s %8d" cells $total]
puts $report [format "%-5s %8d" flops [llength [tee -q -s result.string select -list t:DFF* t:SDF*]]]
puts $report [format "%-5s %8d" macros [llength [tee -q -s result.string select -list t:fakeram* t:l2pc_bank]]]
close $report
if {$share(SLVT) > $::env(SLVT_LIMIT_PCT)} {
  error "SLVT share $share(SLVT)% is over $::env(SLVT_LIMIT_PCT)%"
}

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
