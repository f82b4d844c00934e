# Timing ECO of the top: the shared ECO script, with its detailed routing started from the global routes of every
# signal net, and run again where the router stops on a pin that has no access point (DRT-1231).
#
# Cause: make's ECO of the routed top of 5f3581d kept the routes of the untouched nets and routed only the changed
# ones. Its detailed routing stopped in its third pass on a pin of a cell that the ECO had not touched, in each of the
# first three attempts (u_encoder.g1[350]$_SDFF_PP1_/SI twice, then u_writeback.u_fifo.entry[544]$_DFF_P_/SE), each
# about 40 minutes in; removing the named pins' wires and routing again moved the stop to another pin, and the markers
# after the first pass grew from 13,818 to 14,910 and 15,821 from attempt to attempt, so the fourth attempt was
# stopped. The routing stage, which routes every net from its guides, has not stopped so. The top's ECO therefore
# removes every signal wire and routes the whole top again from the guides, which global routing has kept for the
# untouched nets and made for the changed ones. A stop that still comes is handled as before: each names its pin only
# in the log, so the pins are read from this stage's own log, the wires of their nets are removed, and the routing
# starts again, three attempts in all. The bank's ECO runs the shared script unchanged.
set eco_log $::env(RESULTS)/logs/eco_top_[string range $::env(ECO_OUT) [string length 6_eco_] end].log
if {![file exists $eco_log]} {
  error "eco: no log $eco_log to read the router's stops from"
}
set ::eco_route_attempts 3
rename detailed_route detailed_route_shared
proc detailed_route {args} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "eco: wires of all $removed routed signal nets removed; detailed routing starts from the global routes"
  set unrouted {}
  for {set attempt 1} {$attempt <= $::eco_route_attempts} {incr attempt} {
    if {![catch {uplevel 1 [list detailed_route_shared {*}$args]} message]} {
      return
    }
    if {![string match *DRT-1231* $message] || $attempt == $::eco_route_attempts} {
      error $message
    }
    # Read every pin that the router has named so far, and remove its net's wires
    set log [open $::eco_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
    close $log
    set removed 0
    foreach {line pin} $pins {
      # The log gives the database's name, brackets escaped as in the database; try it unescaped too
      set slash [string last / $pin]
      set name [string range $pin 0 [expr {$slash - 1}]]
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "eco: the router named $pin, whose instance is not in the design"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      if {$net ne "NULL" && $net ni $unrouted && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend unrouted $net
        incr removed
      }
    }
    if {$removed == 0} {
      error "eco: the router stopped on a pin without access point (DRT-1231), and no wire was left to remove"
    }
    puts "eco: detailed routing stopped on a pin without access point; wires of $removed more nets removed, attempt [expr {$attempt + 1}]"
  }
}
# Time the scan inputs as sign-off's functional mode does. The SDC gives them a quarter of the period in either
# sign-off mode, but no outside delay in the flow (they switch only in shift); sign-off's functional mode still times
# scan_in to each chain's first register, and on the routed top of 5f3581d its worst setup path was scan_in[18]
# (-164.2 ps at the slow corner), which the flow's timing did not see (+73.6 ps). The ECO adds that delay after the
# shared script reads the SDC.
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
    puts [format "eco: %d scan inputs on %s timed with %.1f ps of outside delay" [llength $inputs] $clock $budget]
  }
}
source flow/eco.tcl
