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

# Build the level's own trees
source flow/cts_[string map {l2pc_ ""} $level].tcl

# Time the built tree against the port budgets
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
join_fences
if {$level eq "l2pc_top"} {
  source flow/legalize.tcl
  clear_blocks cts
}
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
if {$level eq "l2pc_top"} {
  clear_blocks cts
}
detailed_placement
check_placement -verbose
global_connect

# Open the channels between the banks again for the routing stage's repeaters: the logic has kept out of them through
# placement and the clock tree, and the routing stage's legalization does not know their blockages, so its long-wire
# repeaters there could not be placed (DPL-0036)
if {$level eq "l2pc_top"} {
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
}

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
