# Clock tree of the top: register tree, bank clock trunk

# Take the bank clock pins off the net, to reach them by a trunk of their own
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l2pc_bank"} {
    set iterm [$inst findITerm core_clk]
    lappend bank_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $bank_pins] bank clock pins held out of the register tree"

# Build the trees of the top's own registers. Keep the buffers off the banks, since a buffer over the middle of a
# bank lies 84 um from the nearest row.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $buffer_list -sink_clustering_enable \
  -dont_use_dummy_load -repair_clock_nets -obstruction_aware
set register_front [$clock_net getITerms]
set_propagated_clock [all_clocks]

# Find the bank columns and the middle of the spine between the rows
set columns {}
set pin_ys {}
foreach iterm $bank_pins {
  lassign [pin_location $iterm] x y
  dict lappend columns [format %.3f $x] $iterm
  lappend pin_ys $y
}
set column_xs [lsort -real [dict keys $columns]]
if {[llength $column_xs] != 4} {
  error "cts: expected four bank columns, found $column_xs"
}
set spine_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
lassign $column_xs x0 x1 x2 x3
set middle_x [expr {($x0 + $x3) / 2}]
set west_x [expr {($x0 + $x1) / 2}]
set east_x [expr {($x2 + $x3) / 2}]
lassign [pin_location [lindex [$clock_port getBPins] 0]] port_x port_y

# Run the trunk from the west end to the middle of the spine, then split it twice, so that every bank pin lies at
# the same distance from the port
set middle_net [add_clock_branch bank_clock_trunk $port_x $spine_y $middle_x $spine_y $clock_net]
set column_nets {}
foreach {side half_x} [list west $west_x east $east_x] {
  set half_net [add_clock_branch bank_clock_$side $middle_x $spine_y $half_x $spine_y $middle_net]
  foreach x $column_xs {
    if {($side eq "west" && $x < $middle_x) || ($side eq "east" && $x > $middle_x)} {
      set index [lsearch -exact $column_xs $x]
      dict set column_nets $x [add_clock_branch bank_clock_column$index $half_x $spine_y $x $spine_y $half_net]
    }
  }
}
dict for {x net} $column_nets {
  foreach iterm [dict get $columns [format %.3f $x]] {
    $iterm connect $net
  }
}
estimate_parasitics -placement

# Read the bank's insertion delay from its timing view
set view [open $::env(BANK_ABSTRACT_DIR)/l2pc_bank_slow.lib]
set text [read $view]
close $view
set tree_delays {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.eE+-\]+)\"\\)" $text -> value]} {
    error "cts: the bank's timing view gives no $kind"
  }
  lappend tree_delays $value
}
set bank_insertion [expr {([lindex $tree_delays 0] + [lindex $tree_delays 1]) / 2}]

# Put a buffer in front of the loads on the port's net, and return the pin that now takes the clock
proc delay_loads {net loads location} {
  set names [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -load_pins [get_pins $names] \
    -location $location -buffer_name clock_balance -net_name clock_balance_net
  foreach iterm [[[lindex $loads 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [[$iterm getInst] findITerm A]]
    }
  }
  error "cts: no buffer in front of $names"
}

# Balance the bank flops against the top's registers with buffers at the root of the earlier side
set trunk_front [list [[$block findInst bank_clock_trunk_1] findITerm A]]
set bank_pin_names [lmap iterm $bank_pins {string cat [[$iterm getInst] getName] /core_clk}]
for {set round 0} {$round < 24} {incr round} {
  set register_mean [mean_clock_arrival core_clk slow]
  set pin_arrivals [lmap name $bank_pin_names {arrival_at $name}]
  set pin_mean [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals]}]
  set difference [expr {$pin_mean + $bank_insertion - $register_mean}]
  puts [format "cts: registers %.1f ps, bank pins %.1f ps plus %.1f ps inside, difference %.1f ps" \
    $register_mean $pin_mean $bank_insertion $difference]
  if {abs($difference) <= 12.0} {
    break
  }
  set location [list [expr {$port_x + 3.0}] $port_y]
  if {$difference > 0} {
    set register_front [delay_loads $clock_net $register_front $location]
  } else {
    set trunk_front [delay_loads $clock_net $trunk_front $location]
  }
  estimate_parasitics -placement
}
set report [open $results/reports/5_cts.bank_clock.rpt w]
puts $report [format "bank insertion delay %.1f ps from the slow timing view" $bank_insertion]
puts $report [format "top register mean arrival %.1f ps at the slow corner" $register_mean]
foreach name $bank_pin_names arrival $pin_arrivals {
  puts $report [format "%-30s arrival %6.1f ps, bank registers at about %6.1f ps" $name $arrival \
    [expr {$arrival + $bank_insertion}]]
}
close $report
