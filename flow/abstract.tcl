# Bank abstract at one corner
set results $::env(RESULTS)
set corner $::env(CORNER)
file mkdir $results/abstract

# Read the placed database, or the one that ABSTRACT_DB names, whose clock tree is then timed as built
if {[info exists ::env(ABSTRACT_DB)]} {
  read_db $::env(ABSTRACT_DB)
  set ::clock_tree_built 1
} else {
  read_db $results/4_place.odb
}
source flow/libraries.tcl

# Read the constraints without their driving cell, which write_timing_model would count into every arc
set sdc_file [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $sdc_file]]
close $sdc_file
set view_sdc $results/abstract/views_$corner.sdc
set sdc_file [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc_file $line
  }
}
close $sdc_file
read_sdc $view_sdc

# Write the timing view, then the layout view once
source $::env(RC_TCL)
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name l2pc_bank_$corner -cell_name l2pc_bank $results/abstract/l2pc_bank_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/abstract/l2pc_bank.lef
}
