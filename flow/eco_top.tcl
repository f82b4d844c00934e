# Timing ECO of the top: the shared ECO script, with its detailed routing started from new global routes of every
# signal net, in which the nets may cross the banks on M7, and run again where the router stops on a pin that has no
# access point (DRT-1231); with the scan inputs' sign-off budget; with the new buffers that repair leaves over a bank
# or a blockage removed and their drivers sized up; and with a slow clock leaf split at the widest gap between its
# sinks.
#
# An ECO that keeps the untouched nets' routes and routes only the changed ones stops in detailed routing on pins of
# untouched cells, again after each retry, so the top's ECO removes every signal wire and routes the whole top again
# from guides, which a new global route makes for every net (see flow/global_route_top.tcl). A stop that still comes
# names its pin only in the log, so the pins are read from this stage's own log, the wires of their nets are removed,
# and the routing starts again, three attempts in all. The bank's ECO runs the shared script unchanged.
set eco_log $::env(RESULTS)/logs/eco_top_[string range $::env(ECO_OUT) [string length 6_eco_] end].log
if {![file exists $eco_log]} {
  error "eco: no log $eco_log to read the router's stops from"
}
set ::eco_route_attempts 3
source flow/global_route_top.tcl

rename detailed_route detailed_route_shared
proc detailed_route {args} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "eco: wires of all $removed routed signal nets removed"
  open_bank_global_route eco $::env(RESULTS)/reports/6_eco_global.congestion.rpt
  puts "eco: detailed routing starts from the new global routes"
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
# Time the scan inputs as sign-off's functional mode does (flow/scan_budget.tcl). The SDC gives them a quarter of the
# period in either sign-off mode, but no outside delay in the flow (they switch only in shift); sign-off's functional
# mode still times scan_in to each chain's first register. The ECO adds that delay after the shared script reads the
# SDC.
source flow/scan_budget.tcl
# Repair may leave new buffers over a bank or a blockage: flow/crossing_repair.tcl removes them and sizes up their
# drivers after repair_design and setup repair. Hold buffers are left to the shared script.
source flow/crossing_repair.tcl
foreach command {repair_design repair_timing} {
  rename $command ${command}_shared
  proc $command {args} [string map [list CMD $command] {
    if {"-hold" in $args} {
      return [uplevel 1 [list CMD_shared {*}$args]]
    }
    uplevel 1 [list crossing_repair eco CMD_shared {*}$args]
  }]
}

# The shared script splits a slow clock leaf at its sinks' median in x, which at the top can put a spine register
# under a buffer at the west fill-port registers and slow its clock pin further. The top splits at the widest gap
# between sinks in x: the shared script's two calls for one net are held until both are in, and then made with the
# new halves.
set ::eco_split_first {}
rename insert_buffer insert_buffer_shared
proc insert_buffer {args} {
  if {[llength $args] % 2 || ![dict exists $args -buffer_name] || [dict get $args -buffer_name] ne "clock_split"} {
    return [uplevel 1 [list insert_buffer_shared {*}$args]]
  }
  set net [dict get $args -net]
  if {![dict exists $::eco_split_first $net]} {
    dict set ::eco_split_first $net [dict get $args -load_pins]
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set located {}
  foreach pin [concat [dict get $::eco_split_first $net] [dict get $args -load_pins]] {
    set name [get_full_name $pin]
    set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: clock split of $net: no instance $inst_name"
    }
    set box [$inst getBBox]
    lappend located [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $pin]
  }
  set located [lsort -real -index 0 $located]
  set cut 1
  set widest -1.0
  for {set i 1} {$i < [llength $located]} {incr i} {
    set gap [expr {[lindex $located $i 0] - [lindex $located [expr {$i - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  foreach part [list [lrange $located 0 [expr {$cut - 1}]] [lrange $located $cut end]] {
    set x [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 0}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 1}]] / [llength $part]}]
    dict set args -load_pins [lmap point $part {lindex $point 2}]
    dict set args -location [list $x $y]
    insert_buffer_shared {*}$args
    puts [format "eco: clock split of %s at the widest gap: %d sinks, buffer at %.1f %.1f um" $net [llength $part] $x $y]
  }
}
# The top's repair keeps 20% of slew and capacitance margin, where the bank's keeps ECO_SLEW_MARGIN (10%). Sign-off's
# extraction reads the output slew of the spine buffers (BUFx2 to BUFx5) that drive inputs of three or four banks 7
# to 11% above the flow's.
set ::env(ECO_SLEW_MARGIN) 20
source flow/eco.tcl
