# Routing of the top: the shared routing script, with each global route (other than the start of an incremental one)
# resistance-aware, so that the router puts the nets of least slack on the layers of least resistance, with hold
# repair in two passes, with the scan inputs' sign-off budget, and with a second repair on the global routes that
# cross the banks on M7, which detailed routing follows.
#
# Without it the nets from the north port flops to the request unit's credit registers in the spine cross the north
# bank row on M3 down a channel, and those are the top's worst paths.
#
# The bank's routing runs the shared script unchanged, so that its signed-off routes stay as they are.
rename global_route global_route_plain
proc global_route {args} {
  if {"-start_incremental" ni $args && "-resistance_aware" ni $args} {
    lappend args -resistance_aware
  }
  uplevel 1 [list global_route_plain {*}$args]
}
# Repair hold in two passes, with the hold delay cells free and then barred, as the clock-tree stage does (see
# flow/cts_top.tcl for the cause).
rename repair_timing repair_timing_shared
proc repair_timing {args} {
  if {"-hold" ni $args} {
    return [uplevel 1 [list repair_timing_shared {*}$args]]
  }
  set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
  if {![llength $delay_cells]} {
    error "route: the libraries hold no HB1xp67 to HB4xp67"
  }
  foreach barred {0 1} {
    if {$barred} {
      set_dont_use $delay_cells
    } else {
      unset_dont_use $delay_cells
    }
    puts "route: hold repair, delay cells [expr {$barred ? {barred} : {free}}]"
    uplevel 1 [list repair_timing_shared {*}$args]
  }
}
# Time the scan inputs as sign-off's functional mode does (flow/scan_budget.tcl), as the ECO and finishing do, so that
# this stage's repairs see the paths from scan_in to each chain's first register.
source flow/scan_budget.tcl
# Route every signal net globally again with the banks open on M7 just before detailed routing, as the ECO does. The
# first repairs (flow/route.tcl) are estimated on the first global route, whose crossings run down the channels.
#
# Repair again on the open banks' global routes, then route them globally anew for detailed routing, since the spine's
# small buffers into several banks otherwise reach detailed routing on routes that no repair has seen. The repair
# takes the top ECO's 20% slew and capacitance margin and the routing stage's setup margin, keeps new buffers off the
# banks (flow/crossing_repair.tcl), and repairs hold after legalizing, as flow/route.tcl does. The repaired database
# is saved as 6_global_route_open.odb.
source flow/global_route_top.tcl
source flow/crossing_repair.tcl
proc route_slew_summary {label} {
  puts [format "route: %s: slew slack %.1f ps, capacitance slack %.2f fF" $label [sta::max_slew_check_slack] \
    [sta::max_capacitance_check_slack]]
}
# Estimate the wires from the global routes. That estimate keeps the set of nets that the database's callbacks marked
# stale since the last one (by global_connect, antenna repair, buffer removal, resizing or legalization), and the next
# repair then stops on it (EST-0104, inconsistent parasitics state); an estimate from placement empties the set first.
proc route_estimate {} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
rename detailed_route detailed_route_plain
proc detailed_route {args} {
  set report $::env(RESULTS)/reports/6_route
  open_bank_global_route route $report\_open_banks.congestion.rpt
  route_estimate
  corner_summary "open-bank global route"
  route_slew_summary "open-bank global route"
  write_report $report.open_banks_slew.rpt {
    report_check_types -max_slew -max_capacitance -violators -digits 1
  }
  crossing_repair route repair_design -slew_margin 20 -cap_margin 20
  route_estimate
  crossing_repair route repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN_PS) -repair_tns 100
  # Legalize inside an incremental global route, as flow/route.tcl does, so that hold repair times the moved cells'
  # nets on routes
  global_route -start_incremental
  join_fences
  clear_blocks
  detailed_placement -max_displacement {100 100}
  global_route -end_incremental -congestion_iterations 20 -allow_congestion \
    -congestion_report_file $report.congestion_open_banks_setup_repair.rpt
  route_estimate
  repair_timing -hold -hold_margin 10 -max_buffer_percent 40
  join_fences
  clear_blocks
  detailed_placement -max_displacement {100 100}
  check_placement -verbose
  open_bank_global_route route $report\_open_banks_repaired.congestion.rpt
  route_estimate
  corner_summary "open-bank global route after repair"
  route_slew_summary "open-bank global route after repair"
  write_report $report.open_banks_repaired_slew.rpt {
    report_check_types -max_slew -max_capacitance -violators -digits 1
  }
  write_report $report.open_banks_setup.rpt {
    report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1
  }
  global_connect
  write_db $::env(RESULTS)/6_global_route_open.odb
  uplevel 1 [list detailed_route_plain {*}$args]
}
source flow/route.tcl
