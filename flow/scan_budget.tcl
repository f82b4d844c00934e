# Time the scan inputs as sign-off's functional mode does, after the shared scripts read the SDC. The SDC gives them
# a quarter of the period in either sign-off mode, but no outside delay in the flow (they switch only in shift);
# sign-off's functional mode still times scan_in to each chain's first register. The top's ECO (flow/eco_top.tcl) and
# finishing (flow/finish_top.tcl) source it.
rename read_sdc read_sdc_shared
proc read_sdc {args} {
  uplevel 1 [list read_sdc_shared {*}$args]
  foreach {clock chains} {core_clk {0 18} hclk {19 19}} {
    set inputs {}
    for {set chain [lindex $chains 0]} {$chain <= [lindex $chains 1]} {incr chain} {
      lappend inputs [get_ports "scan_in\[$chain\]"]
    }
    set budget [expr {0.25 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}[at_mean_arrival $clock] -max $budget $inputs
    puts [format "scan budget: %d scan inputs on %s timed with %.1f ps of outside delay" [llength $inputs] $clock $budget]
  }
}
