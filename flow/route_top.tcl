# Routing of the top: the shared routing script, with each global route (other than the start of an incremental one)
# resistance-aware, so that the router puts the nets of least slack on the layers of least resistance, and with hold
# repair in two passes.
#
# Cause: at global route the top's worst paths ran from the north port flops to the request unit's credit registers
# in the spine, and their nets crossed the north bank row on M3 down a channel, 157 um of wire and 120 ps of delay at
# the slow corner. A trial on make's clock tree of c9cad61 read, after repair, +10.8 ps setup (slow) and +10.0 ps hold
# (fast), against -33.6 ps and -11.5 ps without it (run ``top_route_resistance_aware``).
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
# Route every signal net globally again with the banks open on M7 just before detailed routing, as the ECO does. The
# repairs keep the first global route, whose crossings run down the channels. Cause: make's build of 9fc6b0b routed
# in detail from that first route and read -132.1 ps setup and -286.3 ps slew slack at the slow corner after routing,
# and its first ECO round then removed every wire and routed the top again from the open banks' global route.
source flow/global_route_top.tcl
rename detailed_route detailed_route_plain
proc detailed_route {args} {
  open_bank_global_route route $::env(RESULTS)/reports/6_route_open_banks.congestion.rpt
  uplevel 1 [list detailed_route_plain {*}$args]
}
source flow/route.tcl
