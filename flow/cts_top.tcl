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

# Take the north port flops off the net as well, to reach them by a branch of their own. They stand in the north
# strip beyond the north row of banks, and the tree builder reaches them with unrepeated wires across the banks,
# whose delay does not scale with the corner as the buffers' does. The lookup inputs' hold at the fast corner then
# cannot be met without breaking their setup at the slow one.
# The placement stage lifts the fences and leaves each of their cells the name of its fence as the property "fence".
set north_pins {}
foreach inst [$block getInsts] {
  set fence [odb::dbStringProperty_find $inst fence]
  set iterm [$inst findITerm CLK]
  if {$fence ne "NULL" && [$fence getValue] eq "north_ports" && $iterm ne "NULL" && [$iterm getNet] eq $clock_net} {
    lappend north_pins $iterm
  }
}
if {![llength $north_pins]} {
  error "cts: found no north port flop on $clock_net"
}
foreach iterm $north_pins {
  $iterm disconnect
}
puts "cts: [llength $north_pins] north port flops held out of the register tree"

# Build the trees of the top's own registers. Keep the buffers off the banks, since a buffer over the middle of a
# bank lies 84 um from the nearest row.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $buffer_list -sink_clustering_enable \
  -dont_use_dummy_load -repair_clock_nets -obstruction_aware
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Relay each tree net whose loads lie far from its driver through a buffer at the loads' centre, so that the long wire
# drives one pin and not a cluster. The tree builder drives the fill flops' leaf buffers at the west edge from far
# inside the spine, and that wire's delay does not shrink with the corner as the buffers' does. The tree is balanced
# at the slow corner, so at the fast one the fill flops would be clocked late, with hold buffers in front of each.
proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc relay_far_loads {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set relays 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] < 2} {
      continue
    }
    set xs [lmap iterm $loads {centre_x [$iterm getInst]}]
    set ys [lmap iterm $loads {centre_y [$iterm getInst]}]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    set distance [expr {abs($x - [centre_x $inst] / double($dbu)) + abs($y - [centre_y $inst] / double($dbu))}]
    if {$distance <= $limit} {
      continue
    }
    set names [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell [[$inst getMaster] getName] -net [$net getName] -load_pins [get_pins $names] \
      -location [list $x $y] -buffer_name clock_relay -net_name clock_relay_net
    puts [format "cts: relayed %s: %d loads centred %.1f um from their driver" [$net getName] [llength $loads] $distance]
    incr relays
  }
  return $relays
}
# A leaf stage elsewhere spans at most about 20 um from its driver to its loads' centre.
set relays [relay_far_loads 25.0]
estimate_parasitics -placement
puts "cts: $relays tree nets relayed at their loads' centre"

# Find the late rising arrival at a sink pin, or nothing where no clock arrives
proc sink_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  return [expr {$arrival eq "" || $arrival eq "INF" ? {} : $arrival}]
}

# Return the output net of a clock buffer, inverter or gate on the tree, or NULL for a sink
proc tree_output {inst} {
  set master [[$inst getMaster] getName]
  foreach name {Y GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && ([string match BUF* $master] || [string match INV* $master] || [string match ICG* $master])} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Collect the sink arrivals below a clock net, through buffers, inverters and clock gates
proc subtree_arrivals {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      continue
    }
    set output [tree_output [$iterm getInst]]
    if {$output eq "NULL"} {
      set arrival [sink_arrival $iterm]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    } elseif {[[$iterm getMTerm] getName] in {A CLK}} {
      lappend arrivals {*}[subtree_arrivals $output]
    }
  }
  return $arrivals
}

# Delay each subtree whose sinks all arrive early, and look inside the others, until its mean nears the target
proc pad_early_subtrees {net target tolerance} {
  set added 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [tree_output $inst]
    if {$output eq "NULL" || [[$iterm getMTerm] getName] ni {A CLK}} {
      continue
    }
    set arrivals [subtree_arrivals $output]
    if {[llength $arrivals] == 0} {
      continue
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    if {$latest >= $target - $tolerance} {
      incr added [pad_early_subtrees $output $target $tolerance]
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    set count 0
    while {$mean < $target - $tolerance && $latest < $target + 3 * $tolerance && $count < 12} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [get_pins $pin_name] \
        -location $location -buffer_name clock_pad -net_name clock_pad_net
      estimate_parasitics -placement
      set arrivals [subtree_arrivals $output]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set latest [tcl::mathfunc::max {*}$arrivals]
      incr count
    }
    puts [format "cts: %-40s %4d sinks, %2d pad buffers, mean %.1f ps" $pin_name [llength $arrivals] $count $mean]
    incr added $count
  }
  return $added
}

# Mean of a list of arrivals
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Mean rising arrival of a set of sink pins at each corner, in ps
proc corner_means {iterms} {
  # Bring the arrivals up to date, as the path iterators do not
  sta::worst_slack_cmd max
  set sums {}
  foreach iterm $iterms {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {corner seconds} [dict get $found core_clk] {
      dict lappend sums $corner [expr {1e12 * $seconds}]
    }
  }
  return [dict map {corner values} $sums {format %.1f [mean $values]}]
}

# Register sinks below a clock net, through buffers, inverters and clock gates
proc subtree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || (![$iterm isInputSignal] && ![$iterm isClocked])} {
      continue
    }
    set output [tree_output [$iterm getInst]]
    if {$output eq "NULL"} {
      if {[sink_arrival $iterm] ne ""} {
        lappend sinks $iterm
      }
    } elseif {[[$iterm getMTerm] getName] in {A CLK}} {
      lappend sinks {*}[subtree_sinks $output]
    }
  }
  return $sinks
}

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

# Even out the register tree: pad each subtree whose sinks all arrive early up to the late tenth of the registers
set register_sinks [subtree_sinks $clock_net]
set register_arrivals [lsort -real [lmap iterm $register_sinks {sink_arrival $iterm}]]
set register_target [lindex $register_arrivals [expr {int(0.9 * [llength $register_arrivals])}]]
set pad_buffers [pad_early_subtrees $clock_net $register_target 10.0]
puts [format "cts: registers from %.1f ps mean to %.1f ps mean with %d pad buffers (target %.1f ps)" \
  [mean $register_arrivals] [mean [lmap iterm $register_sinks {sink_arrival $iterm}]] $pad_buffers $register_target]

# The clock port
lassign [pin_location [lindex [$clock_port getBPins] 0]] port_x port_y

# Find the middle channel of the north row of banks, and leave a lane through its blockage for the north branch
set north_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
    lappend north_banks [$inst getBBox]
  }
}
set north_banks [lsort -integer -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $north_banks]
if {[llength $north_banks] != 4} {
  error "cts: expected four banks in the north row, found [llength $north_banks]"
}
set channel_x0 [[lindex $north_banks 1] xMax]
set channel_x1 [[lindex $north_banks 2] xMin]
set channel_y0 [[lindex $north_banks 1] yMin]
set channel_y1 [[lindex $north_banks 1] yMax]
set lane_x [expr {($channel_x0 + $channel_x1) / 2.0 / $dbu}]
set lane_x0 [expr {round(($lane_x - 2.0) * $dbu)}]
set lane_x1 [expr {round(($lane_x + 3.5) * $dbu)}]
set lanes 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1 && [$box yMin] >= $channel_y0 && [$box yMax] <= $channel_y1} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block $x0 $y0 $lane_x0 $y1
    odb::dbBlockage_create $block $lane_x1 $y0 $x1 $y1
    incr lanes
  }
}
if {$lanes != 1} {
  error "cts: expected one blockage over the middle north channel, found $lanes"
}

# Run the north branch from the port along the spine's upper half to the middle channel and up its lane to the
# channel's north end, with an even number of INVx13 stages TOP_TRUNK_SPACING apart at most. Inverters, since a buffer
# that drives only a fence's cells joins that fence, and the chain would follow it into the north strip. From there
# the branch splits in halves by x down to clusters of at most twelve flops, each node a buffer at its sinks' centre,
# so that every north flop lies at the same depth.
proc add_inverter_branch {name from_x from_y to_x to_y input_net} {
  set across [expr {abs($to_x - $from_x)}]
  set length [expr {$across + abs($to_y - $from_y)}]
  set count [expr {max(2, int(ceil($length / $::env(TOP_TRUNK_SPACING))))}]
  incr count [expr {$count % 2}]
  set net $input_net
  for {set i 1} {$i <= $count} {incr i} {
    set distance [expr {$length * $i / $count}]
    if {$distance <= $across} {
      set x [expr {$from_x + ($to_x > $from_x ? $distance : -$distance)}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($to_y > $from_y ? 1 : -1) * ($distance - $across)}]
    }
    set net [add_clock_buffer ${name}_$i INVx13_ASAP7_75t_L $x $y $net]
  }
  return $net
}
set trunk_y [expr {$port_y + 12.0}]
set trunk_end_y [expr {$channel_y1 / double($dbu) - 2.0}]
set north_net [add_inverter_branch north_clock_trunk $port_x $trunk_y $lane_x $trunk_end_y $clock_net]
proc north_tree {name iterms net} {
  set points [lmap iterm $iterms {pin_location $iterm}]
  set x [mean [lmap point $points {lindex $point 0}]]
  set y [mean [lmap point $points {lindex $point 1}]]
  if {[llength $iterms] <= 12} {
    set output [add_clock_buffer $name BUFx8_ASAP7_75t_L $x $y $net]
    foreach iterm $iterms {
      $iterm connect $output
    }
    return 1
  }
  set output [add_clock_buffer $name BUFx12f_ASAP7_75t_L $x $y $net]
  set sorted [lmap pair [lsort -real -index 0 [lmap iterm $iterms point $points {list [lindex $point 0] $iterm}]] {
    lindex $pair 1
  }]
  set half [expr {[llength $sorted] / 2}]
  return [expr {1 + [north_tree ${name}_0 [lrange $sorted 0 [expr {$half - 1}]] $output] +
    [north_tree ${name}_1 [lrange $sorted $half end] $output]}]
}
set north_buffers [north_tree north_clock_node $north_pins $north_net]
estimate_parasitics -placement

# Bring the north branch to the registers' mean at the slow corner: delay its front, or the register tree's
set north_front [list [[$block findInst north_clock_trunk_1] findITerm A]]
set location [list [expr {$port_x + $::env(TOP_WEST_FENCE) + 3.0}] $port_y]
for {set round 0} {$round < 24} {incr round} {
  set register_mean [mean [lmap iterm $register_sinks {sink_arrival $iterm}]]
  set north_mean [mean [lmap iterm $north_pins {sink_arrival $iterm}]]
  puts [format "cts: north branch %.1f ps, registers %.1f ps, difference %.1f ps" $north_mean $register_mean \
    [expr {$north_mean - $register_mean}]]
  if {abs($north_mean - $register_mean) <= 10.0} {
    break
  }
  if {$north_mean < $register_mean} {
    set north_front [delay_loads $clock_net $north_front $location]
  } else {
    set register_front [lsearch -all -inline -not -exact [$clock_net getITerms] [lindex $north_front 0]]
    set register_front [lmap iterm $register_front {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    set register_front [delay_loads $clock_net $register_front $location]
  }
  estimate_parasitics -placement
}
puts [format "cts: %d north port flops on a branch of %d tree buffers, at %s ps; registers at %s ps" \
  [llength $north_pins] $north_buffers [corner_means $north_pins] [corner_means $register_sinks]]

set register_front [$clock_net getITerms]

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

# Run the trunk with BUFx16f repeaters TOP_TRUNK_SPACING apart, since the trunk's latency adds to every register's
proc add_clock_branch {name from_x from_y to_x to_y input_net} {
  set across [expr {abs($to_x - $from_x)}]
  set length [expr {$across + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil($length / $::env(TOP_TRUNK_SPACING))))}]
  set net $input_net
  for {set i 1} {$i <= $count} {incr i} {
    set distance [expr {$length * $i / $count}]
    if {$distance <= $across} {
      set x [expr {$from_x + ($to_x > $from_x ? $distance : -$distance)}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($to_y > $from_y ? 1 : -1) * ($distance - $across)}]
    }
    set net [add_clock_buffer ${name}_$i BUFx16f_ASAP7_75t_L $x $y $net]
  }
  return $net
}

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
  # Keep the balance buffers just east of the west port fence, whose rows take no other cell
  set location [list [expr {$port_x + $::env(TOP_WEST_FENCE) + 3.0}] $port_y]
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


# Repair hold in two passes: with the hold delay cells (HB1xp67 to HB4xp67, which DONT_USE bars with every *xp* cell)
# first, then with them barred again for what they could not mend. The repair takes one buffer for a whole pass, the
# one of most delay per area: HB4xp67 (about 34 ps at the fast corner for 0.102 um2) where the cells are free, BUFx2
# (about 13 ps for 0.073 um2) where not. BUFx2 alone crowds the west pin edge past what global routing can route, and
# HB4xp67 alone cannot mend inputs whose setup slack takes no HB4xp67. The bank keeps the shared DONT_USE.
rename repair_timing repair_timing_shared
proc repair_timing {args} {
  if {"-hold" ni $args} {
    return [uplevel 1 [list repair_timing_shared {*}$args]]
  }
  set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
  if {![llength $delay_cells]} {
    error "cts: the libraries hold no HB1xp67 to HB4xp67"
  }
  foreach barred {0 1} {
    if {$barred} {
      set_dont_use $delay_cells
    } else {
      unset_dont_use $delay_cells
    }
    puts "cts: hold repair, delay cells [expr {$barred ? {barred} : {free}}]"
    uplevel 1 [list repair_timing_shared {*}$args]
  }
}
