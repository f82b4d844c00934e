# Abstract of a level at one corner: its timing view, and at the slow corner its layout view
set level $::env(LEVEL)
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
# Time a routed database on its extracted wires, a placed one on estimates
source $::env(RC_TCL)
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# The timing view's setup and hold constraints, as tables of the data input's transition. write_timing_model gives
# each input a scalar constraint at the transition that the SDC sets there, which without a driving cell is an ideal
# edge, and the top would then time a slow net into the bank as if it had no slew. The view is written once for each
# transition in view_slews (ps) on every input that is not a clock, and the runs' constraints are merged into one
# table per arc, which the top reads at the transition that its own net gives. Every other line of the runs must
# agree, or the stage fails.
set view_slews {5 20 40 80 160 240 320}
source flow/view_merge.tcl
set data_inputs [all_inputs -no_clocks]
set parts {}
foreach slew $view_slews {
  set_input_transition $slew $data_inputs
  set part $results/abstract/${level}_${corner}_slew$slew.lib.part
  write_timing_model -library_name ${level}_$corner -cell_name $level $part
  lappend parts $part
}
view_merge $parts $view_slews $results/abstract/${level}_$corner.lib
foreach part $parts {
  file delete $part
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/abstract/$level.lef.raw
  # Let the top mirror the block about the x axis (the south row of banks stands MX)
  set lef_file [open $results/abstract/$level.lef.raw]
  set text [read $lef_file]
  close $lef_file
  set count [regsub -line {^(\s*)(SIZE [^\n]*;)$} $text "\\1\\2\n\\1SYMMETRY X Y ;" text]
  if {$count != 1} {
    error "abstract: found $count SIZE lines in $level.lef.raw, expected one"
  }
  set lef_file [open $results/abstract/$level.lef w]
  puts -nonewline $lef_file $text
  close $lef_file
  file delete $results/abstract/$level.lef.raw
}
