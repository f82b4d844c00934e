# Routing
set level $::env(LEVEL)
set results $::env(RESULTS)
file mkdir $results/reports

read_db $results/5_cts.odb
set block [ord::get_db_block]

# Read the cells and macros at both corners
define_corners slow fast
foreach corner {slow fast} {
  set corner_libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
  foreach lib [concat $corner_libs $::env(MACRO_LIBS)] {
    if {[file extension $lib] eq ".gz"} {
      set lib $results/lib/[file rootname [file tail $lib]]
    }
    read_liberty -corner $corner $lib
  }
  if {$level eq "l2pc_top"} {
    read_liberty -corner $corner $::env(BANK_ABSTRACT_DIR)/l2pc_bank_$corner.lib
  }
}

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)

# Keep signals on M2 and up, and clocks on M4 and up, below the level's top routing layer
if {$level eq "l2pc_bank"} {
  set min_layer $::env(BANK_MIN_LAYER)
  set max_layer $::env(BANK_MAX_LAYER)
} else {
  set min_layer $::env(TOP_MIN_LAYER)
  set max_layer $::env(TOP_MAX_LAYER)
}
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Keep part of each layer's tracks free for the detailed router
set adjustment [expr {$level eq "l2pc_bank" ? $::env(BANK_ROUTE_ADJUSTMENT) : $::env(TOP_ROUTE_ADJUSTMENT)}]
set_global_routing_layer_adjustment $min_layer-$max_layer $adjustment
set_thread_count $::env(THREADS)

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
        # Leave out a buffer that stands far from the fence, such as a repeater along a long wire into it, since the
        # legalizer would have to carry it there
        set group [lindex [dict values $groups] 0]
        lassign [$inst getLocation] x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set near 0
        foreach box [[$group getRegion] getBoundaries] {
          set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
          set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
          if {max($dx, $dy) <= 5 * $dbu} {
            set near 1
          }
        }
        if {$near} {
          $group addInst $inst
          incr joined
          set changed 1
        }
      }
    }
  }
  puts "fences: $joined buffers joined the fences of the cells they drive"
}

# Move each cell that repair left over a hardened block, or in a fence that it does not belong to, to just outside
# the nearest edge that opens onto free rows, since the rows under a bank lie out of the legalizer's reach
proc clear_blocks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set core [$block getCoreArea]
  set fences {}
  foreach region [$block getRegions] {
    lappend fences {*}[$region getBoundaries]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach box [concat $boxes $fences] {
      if {$x + $width > [$box xMin] && $x < [$box xMax] && $y + $height > [$box yMin] && $y < [$box yMax]} {
        set choices [list \
          [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $dbu - $width}] $y] \
          [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $dbu}] $y] \
          [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $dbu - $height}]] \
          [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $dbu}]]]
        # Skip the edges that open outside the core, onto another block or into a fence, which takes no cell from
        # outside its group
        set choices [lmap choice $choices {
          lassign $choice distance new_x new_y
          set blocked [expr {$new_x < [$core xMin] || $new_x + $width > [$core xMax] || $new_y < [$core yMin] ||
            $new_y + $height > [$core yMax]}]
          foreach other [concat $fences $boxes] {
            if {$new_x + $width > [$other xMin] && $new_x < [$other xMax] && $new_y + $height > [$other yMin] &&
                $new_y < [$other yMax]} {
              set blocked 1
            }
          }
          expr {$blocked ? [continue] : $choice}
        }]
        if {![llength $choices]} {
          continue
        }
        lassign [lindex [lsort -real -index 0 $choices] 0] distance new_x new_y
        $inst setLocation $new_x $new_y
        incr moved
        break
      }
    }
  }
  puts "route: $moved cells moved off the hardened blocks and out of fences"
}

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

# Route globally. Where overflow remains, free 0.05 more of each layer's tracks and route again, at most twice,
# since the overflow seen so far was one track a cell at the pin edges. Stop if it still remains. The router's error
# tells overflow, since its congestion report keeps the first attempt's entries.
set report $results/reports/6_route
for {set attempt 0} {$attempt < 3} {incr attempt} {
  if {![catch {global_route -congestion_iterations 50 -congestion_report_file $report.congestion_$adjustment.rpt -verbose} \
      message]} {
    break
  }
  puts "route: global routing at a track reserve of $adjustment: $message"
  if {$attempt == 2} {
    write_db $results/6_global_route_failed.odb
    error "route: global routing left overflow at a track reserve of $adjustment"
  }
  set adjustment [format %.2f [expr {$adjustment - 0.05}]]
  puts "route: routing again with a track reserve of $adjustment"
  set_global_routing_layer_adjustment $min_layer-$max_layer $adjustment
}
puts "route: global routing converged without overflow at a track reserve of $adjustment"
estimate_parasitics -global_routing
corner_summary "global route"

# Repair what the routes changed, then protect gates from antennas
# Extraction reads about 60 ps worse than the global routes at the slow corner (third bank build: +8.1 ps at global
# route, -51.6 ps extracted), so setup repair here aims above zero by ROUTE_SETUP_MARGIN_PS.
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN_PS) -repair_tns 100

# At the top, legalize before hold repair, which places its buffers by legalizing and stops on a cell left over a
# bank. Let the legalizer carry a cell up to 100 um, past half a bank's height, since its default of 100 rows is 27 um.
# The moves happen inside an incremental global route, so that the moved cells' nets are routed again: without it
# the guides of those nets went stale, and a bank's detailed routing stalled at 8,700 markers.
if {$level eq "l2pc_top"} {
  global_route -start_incremental
  join_fences
  clear_blocks
  detailed_placement -max_displacement {100 100}
  global_route -end_incremental -congestion_iterations 20 -allow_congestion \
    -congestion_report_file $report.congestion_setup_repair.rpt
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
global_route -start_incremental
join_fences
clear_blocks
detailed_placement -max_displacement {100 100}

# Bound the reroute of the repaired nets, which ran for over half an hour in congestion iterations on the bank after a
# second global route, and let detailed routing judge what overflow remains
global_route -end_incremental -congestion_iterations 20 -allow_congestion \
  -congestion_report_file $report.congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
corner_summary "global route after repair"
write_report $report.global_setup.rpt {
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1
}
repair_antennas -iterations 5
global_connect
write_db $results/6_global_route.odb

# Route in detail
detailed_route -output_drc $report.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $report.antenna.rpt

# Count the router's markers
set markers 0
if {[file exists $report.drc.rpt]} {
  set drc_file [open $report.drc.rpt]
  foreach line [split [read $drc_file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $drc_file
}
set summary [open $report\_summary.rpt w]
puts $summary "router markers $markers"
close $summary
puts "route: $markers router markers"
write_db $results/6_route.odb

# Extract the wires for the timing ECO, after the database is written, since extraction drops the router's patches
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_route.spef
