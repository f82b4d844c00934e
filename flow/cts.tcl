# Clock tree
set level $::env(LEVEL)
set results $::env(RESULTS)
file mkdir $results/reports

read_db $results/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the cells and macros at both corners
define_corners slow fast
file mkdir $results/lib
foreach corner {slow fast} {
  set corner_libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
  foreach lib [concat $corner_libs $::env(MACRO_LIBS)] {
    if {[file extension $lib] eq ".gz"} {
      set packed $lib
      set lib $results/lib/[file rootname [file tail $packed]]
      if {![file exists $lib]} {
        exec gunzip -c $packed > $lib.part
        file rename -force $lib.part $lib
      }
    }
    read_liberty -corner $corner $lib
  }
  if {$level eq "l2pc_top"} {
    read_liberty -corner $corner $::env(BANK_ABSTRACT_DIR)/l2pc_bank_$corner.lib
  }
}

# Read the constraints with ideal clocks
read_sdc $::env(SDC_FILE)
# Time scan_en and test_mode for hold only, as in placement. Both are static in each mode, and sign-off holds them
# by case analysis.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# Estimate clock wires on M5, since the platform's default clock resistance is that of the thin layers
source $::env(RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
if {$level eq "l2pc_bank"} {
  set_routing_layers -signal $::env(BANK_MIN_LAYER)-$::env(BANK_MAX_LAYER)
} else {
  set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)
}

# Put the repair buffers of placement on the supplies
global_connect

# Put each buffer that drives only cells of one fence into that fence, so that legalization keeps it beside them
proc join_fences {} {
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getGroup] ne "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set groups {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set group [[$iterm getInst] getGroup]
          dict set groups [expr {$group eq "NULL" ? "" : [$group getName]}] $group
        }
      }
      if {[dict size $groups] == 1 && ![dict exists $groups ""]} {
        [lindex [dict values $groups] 0] addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  puts "fences: $joined buffers joined the fences of the cells they drive"
}

# Find the location of an instance pin in microns
proc pin_location {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

# Find the late rising arrival at a pin, in ps at the slow corner
proc arrival_at {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Place a clock buffer at a point and drive a new net from it
proc add_clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Run a repeated clock branch from one point to another, first along x and then along y, with a buffer every 50 um
# at most and one at the end
proc add_clock_branch {name from_x from_y to_x to_y input_net} {
  set across [expr {abs($to_x - $from_x)}]
  set length [expr {$across + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil($length / 50.0)))}]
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
    set net [add_clock_buffer ${name}_$i BUFx12f_ASAP7_75t_L $x $y $net]
  }
  return $net
}

set buffer_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]

if {$level eq "l2pc_bank"} {
  # Take the SRAM clock pins off the net, so that the tree builder leaves them out of its balance
  set sram_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm clk]
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
  puts "cts: [llength $sram_pins] SRAM clock pins held out of the tree"

  # Build the register tree from the pin at the middle of the south edge
  clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $buffer_list -sink_clustering_enable \
    -dont_use_dummy_load -repair_clock_nets
  set_propagated_clock [all_clocks]

  # Branch each SRAM off the root buffer's net, ending a few microns out from its clock pin
  set root_driver [lindex [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set root_net [[[$root_driver getInst] findITerm Y] getNet]
  lassign [pin_location [[$root_driver getInst] findITerm Y]] root_x root_y
  set index 0
  foreach iterm $sram_pins {
    lassign [pin_location $iterm] pin_x pin_y
    set box [[$iterm getInst] getBBox]
    set outward [expr {abs($pin_x - double([$box xMin]) / $dbu) < 1.0 ? -3.0 : 3.0}]
    set net [add_clock_branch sram_clock$index $root_x $root_y [expr {$pin_x + $outward}] $pin_y $root_net]
    $iterm connect $net
    incr index
  }
  estimate_parasitics -placement

  # Clock the SRAMs early by the planned offset, adding a delay buffer while a branch is more than half a buffer early.
  # Each SRAM input needs 50 ps of hold, which the offset gives back to the flops that drive it, and the read paths gain
  # the same time.
  set sram_offset 30.0
  set register_mean [mean_clock_arrival core_clk slow]
  set target [expr {$register_mean - $sram_offset}]
  puts [format "cts: mean register arrival %.1f ps, SRAM target %.1f ps" $register_mean $target]
  set report [open $results/reports/5_cts.sram_clock.rpt w]
  puts $report [format "mean register arrival %.1f ps at the slow corner, SRAM clock target %.1f ps" $register_mean $target]
  foreach iterm $sram_pins {
    set pin_name "[[$iterm getInst] getName]/clk"
    set buffers 0
    set arrival [arrival_at $pin_name]
    while {$arrival < $target - 10.0 && $buffers < 12} {
      set driver [[lindex [lmap other [[$iterm getNet] getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0] getInst]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [get_pins $pin_name] \
        -location [pin_location [$driver findITerm Y]] -buffer_name sram_clock_delay -net_name sram_clock_delay_net
      estimate_parasitics -placement
      set arrival [arrival_at $pin_name]
      incr buffers
    }
    set line [format "%-45s arrival %6.1f ps, %5.1f ps ahead of the registers, %d delay buffers" \
      $pin_name $arrival [expr {$register_mean - $arrival}] $buffers]
    puts "cts: $line"
    puts $report $line
  }
  close $report
} else {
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
}

# Time the built tree against the port budgets
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
join_fences
detailed_placement
global_connect
estimate_parasitics -placement

# Report a stage's timing at each corner
proc write_report {file command} {
  sta::redirect_file_begin $file
  uplevel 1 $command
  sta::redirect_file_end
}
proc corner_summary {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
}
corner_summary "cts before repair"

# Repair setup, then hold with a margin for flat timing, at both corners
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
join_fences
detailed_placement
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
set report $results/reports/5_cts
write_report $report.setup.rpt {
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1
}
write_report $report.hold.rpt {
  report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded -digits 1
}
write_report $report.clock.rpt {
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_clock_latency -digits 1
}
write_report $report.drv.rpt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
write_report $report\_summary.rpt {
  corner_summary "cts"
  puts "failing setup endpoints [sta::endpoint_violation_count max]"
  puts "failing hold endpoints [sta::endpoint_violation_count min]"
  report_design_area
}
puts [exec cat $report\_summary.rpt]
write_db $results/5_cts.odb
