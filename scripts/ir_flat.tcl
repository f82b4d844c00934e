# Flat static IR drop of both levels

if {[llength $argv] != 2} {
  puts "usage: tclsh scripts/ir_flat.tcl BANK_SIGNOFF_FOLDER TOP_SIGNOFF_FOLDER"
  puts "IR FLAT FAIL: no sign-off folders given"
  exit 1
}
lassign $argv bank_folder top_folder

set supply 0.7
set rails {VDD power VSS ground}

# Read one voltage file of sign-off's ir item into the worst drop of each instance, in volts. A file that is missing,
# empty or has a line that is not a pin voltage raises an error, so that it can never pass as a zero drop.
proc read_drops {path kind} {
  if {![file isfile $path]} {
    error "missing $path"
  }
  puts "ir-flat: reading $path"
  set stream [open $path]
  if {[gets $stream header] < 0} {
    close $stream
    error "$path is empty"
  }
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    close $stream
    error "$path has no voltage header"
  }

  set drops [dict create]
  set line_number 1
  while {[gets $stream line] >= 0} {
    incr line_number
    set fields [split $line ,]
    lassign $fields instance terminal layer x y voltage
    if {[llength $fields] != 6 || $instance eq "" || ![string is double -strict $x] || ![string is double -strict $y]
        || ![string is double -strict $voltage] || !($voltage >= 0.0 && $voltage <= $::supply)} {
      close $stream
      error "$path line $line_number is not a pin voltage: $line"
    }
    if {$kind eq "power"} {
      set drop [expr {$::supply - $voltage}]
    } else {
      set drop [expr {double($voltage)}]
    }
    if {![dict exists $drops $instance] || $drop > [dict get $drops $instance]} {
      dict set drops $instance $drop
    }
  }
  close $stream

  if {![dict size $drops]} {
    error "$path has no pin"
  }
  return $drops
}

proc percent {volts} {
  return [expr {100.0 * $volts / $::supply}]
}

set limit_pct 3.0
set banks {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
set verdicts {}
foreach {rail kind} $rails {

  # Find the bank's own worst drop
  if {[catch {read_drops [file join $bank_folder ir $rail.voltage.csv] $kind} bank_drops]} {
    puts "ir-flat: $rail FAIL: $bank_drops"
    lappend verdicts "$rail no bank drop"
    continue
  }
  set bank_worst -1.0
  dict for {instance drop} $bank_drops {
    if {$drop > $bank_worst} {
      set bank_worst $drop
      set bank_place $instance
    }
  }
  puts [format "ir-flat: %s bank %d pins, worst %.2f mV (%.3f%%) at %s" $rail [dict size $bank_drops] \
    [expr {1000.0 * $bank_worst}] [percent $bank_worst] $bank_place]

  # Add the top's drop at each bank's supply pins. The solver joins all shapes of an instance's supply pin in one node,
  # so each bank has a single row per rail in the top's file.
  if {[catch {read_drops [file join $top_folder ir $rail.voltage.csv] $kind} top_drops]} {
    puts "ir-flat: $rail FAIL: $top_drops"
    lappend verdicts "$rail no top drop"
    continue
  }
  set missing {}
  set worst -1.0
  foreach bank $banks {
    if {![dict exists $top_drops $bank]} {
      lappend missing $bank
      continue
    }
    set top_drop [dict get $top_drops $bank]
    set flat [expr {$top_drop + $bank_worst}]
    puts [format "ir-flat: %s %s top %.2f mV + bank %.2f mV = %.2f mV, %.3f%%" $rail $bank \
      [expr {1000.0 * $top_drop}] [expr {1000.0 * $bank_worst}] [expr {1000.0 * $flat}] [percent $flat]]
    if {$flat > $worst} {
      set worst $flat
      set worst_bank $bank
    }
  }
  if {[llength $missing]} {
    puts "ir-flat: $rail FAIL: no pin of [join $missing {, }] in the top's $rail file"
    lappend verdicts "$rail missing banks"
    continue
  }

  # Judge the worst bank against the limit
  set worst_pct [percent $worst]
  set verdict PASS
  if {$worst_pct > $limit_pct} {
    set verdict FAIL
    lappend verdicts [format "%s %.3f%%" $rail $worst_pct]
  }
  puts [format "ir-flat: %s worst %s %.3f%% (at most %.1f%%) %s" $rail $worst_bank $worst_pct $limit_pct $verdict]
}

if {[llength $verdicts]} {
  puts "IR FLAT FAIL: [join $verdicts {, }]"
  exit 1
}
puts "IR FLAT PASS"
