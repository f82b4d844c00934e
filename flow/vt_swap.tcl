# Threshold-voltage swap on a routed database: the last setup and slew misses at the slow corner, mended by swapping
# cells to a faster flavour of the same cell (RVT to LVT to SLVT), and the last thin hold slacks at the fast corner by
# swapping cells to a slower one (SLVT to LVT to RVT). The flavours of a cell have the same layout, so no wire changes.
#
# vt_swap_repair margin_ps iterations hold_margin_ps slew_margin_pct clock_slew_ps runs four phases. Clock: the driver
# of each clock net whose register clock pins see more than clock_slew_ps at the slow corner (0: none) goes one flavour
# up, kept only if neither setup at the slow corner nor hold at the fast corner falls below min(its aim, its value
# before). Hold: each iteration swaps one flavour down every combinational cell on the worst hold path to each endpoint
# whose hold slack at the fast corner is below hold_margin_ps, leaving out a cell through which setup at the slow corner
# has less than margin_ps + 40 ps; an iteration that takes setup below min(margin_ps, its value before) or adds a slew
# miss is undone and ends the phase. Setup: each iteration swaps one flavour up every cell on the worst path to each
# endpoint whose setup slack at the slow corner is below margin_ps (the combinational cells and the register that
# launches the path; never a clock gate or a bank), and the driver of each pin over its slew limit lowered by
# slew_margin_pct (set back afterwards), leaving out a cell through which hold at the fast corner has less than
# hold_margin_ps; an iteration that leaves hold below hold_margin_ps / 2 (or below where it was, if it was already
# lower) is undone and tried once more with that guard doubled, then ends the phase. Hold again, as before. Each swap is
# checked to keep the cell's outline and pins; a swap that would change them stops the stage.
proc vt_swap_next {master_name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master_name]} {
      return [string range $master_name 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc vt_swap_prev {master_name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master_name]} {
      return [string range $master_name 0 end-[string length $from]]$to
    }
  }
  return ""
}

# The outline and every pin shape must match, so that the routes stay as they are
proc vt_swap_same_layout {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set other_shapes {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend other_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $other_shapes]} {
      return 0
    }
  }
  return [expr {[llength [$old getMTerms]] == [llength [$new getMTerms]]}]
}

proc vt_swap_inst {pin_name} {
  set block [ord::get_db_block]
  set name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc vt_swap_scene_slack {corner min_max} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $min_max]}]
}

# The slew check's slack, in the libraries' time unit (ps)
proc vt_swap_slew_slack {} {
  return [sta::max_slew_check_slack]
}

# The worst slack of the given kind (slack_max or slack_min) through the given pins, in the libraries' time unit (ps);
# a pin that no path of that kind passes reads a huge slack
proc vt_swap_pin_slack {pins property} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack]} {
      error "vt swap: $property of [get_full_name $pin] reads '$slack'"
    }
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# Swap the cells of the dict name -> {master new_master}; return the dict
proc vt_swap_apply {swaps index} {
  dict for {name masters} $swaps {
    replace_cell $name [lindex $masters $index]
  }
}

# Choose the swaps for a dict name -> output pins: the next flavour in the given direction ("up" or "down"), for the
# cells whose kind may be swapped so and whose worst slack of the guard property through their pins is at least the
# guard; returns the dict name -> {master new_master} and counts the cells left out by the guard
proc vt_swap_choose {cells direction guard_property guard_ps} {
  set db [ord::get_db]
  set swaps {}
  set guarded 0
  dict for {name pins} $cells {
    set inst [vt_swap_inst $name/]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] ||
        ([$master isSequential] && $direction eq "down")} {
      continue
    }
    set next [expr {$direction eq "up" ? [vt_swap_next [$master getName]] : [vt_swap_prev [$master getName]]}]
    if {$next eq ""} {
      continue
    }
    set new [$db findMaster $next]
    if {$new eq "NULL"} {
      continue
    }
    if {![vt_swap_same_layout $master $new]} {
      error "vt swap: [$master getName] and $next differ in outline or pins"
    }
    if {[vt_swap_pin_slack $pins $guard_property] < $guard_ps} {
      incr guarded
      continue
    }
    dict set swaps [$inst getName] [list [$master getName] $next]
  }
  return [list $swaps $guarded]
}

# The cells on the worst path to each endpoint below slack_ps: dict cell name -> its output pins on those paths
proc vt_swap_path_cells {path_delay scene slack_ps} {
  set cells {}
  foreach path [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$slack_ps * 1e-12}]]] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![sta::is_clock $pin]} {
        set full [get_full_name $pin]
        dict lappend cells [string range $full 0 [expr {[string last / $full] - 1}]] $pin
      }
    }
  }
  return $cells
}

# The drivers of the pins over their slew limit, read from sign-off's kind of report (pin, limit, slew, slack), added
# to a dict cell name -> output pins; returns the dict and the number of pins over the limit
proc vt_swap_slew_cells {cells} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set slew_names {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    if {[dict exists $slew_names $name]} {
      continue
    }
    dict set slew_names $name 1
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      # A port: its driver is the cell that drives its net, if any
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm eq "NULL"} {
        error "vt swap: the slew report names $name, which is neither pin nor port"
      }
      set net ""
      set drivers {}
      set db_net [$bterm getNet]
      if {$db_net ne "NULL"} {
        foreach iterm [$db_net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend drivers [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          }
        }
      }
    } elseif {[get_property $pin direction] eq "output"} {
      set net ""
      set drivers [list $pin]
    } else {
      set net [get_nets -quiet -of_objects $pin]
      set drivers {}
    }
    if {$net ne ""} {
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    }
    foreach driver $drivers {
      set full [get_full_name $driver]
      dict lappend cells [string range $full 0 [expr {[string last / $full] - 1}]] $driver
    }
  }
  return [list $cells [dict size $slew_names]]
}

# The drivers of the clock nets whose register clock pins (clock gates left out) see more than limit_ps at the slow
# corner, added to a dict cell name -> output pins with no pin, so that no hold guard applies to them: the swap moves
# the clock edge at their sinks a little, which the check of each iteration reads. Returns the dict and the number of
# such nets.
proc vt_swap_clock_cells {cells limit_ps} {
  if {![info exists ::vt_swap_clock_nets]} {
    set ::vt_swap_clock_nets {}
    foreach net [[ord::get_db_block] getNets] {
      set sinks {}
      set driver ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set driver [$inst getName]
          continue
        }
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" ||
            [string match ICG* [[$inst getMaster] getName]]} {
          continue
        }
        set pin [get_pins -quiet "[$inst getName]/CLK"]
        if {$pin ne "" && [sta::is_clock $pin]} {
          lappend sinks $pin
        }
      }
      if {[llength $sinks] && $driver ne ""} {
        lappend ::vt_swap_clock_nets [list $driver $sinks]
      }
    }
  }
  set slow 0
  foreach entry $::vt_swap_clock_nets {
    lassign $entry driver sinks
    set worst 0.0
    foreach pin $sinks {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $limit_ps} {
      incr slow
      if {![dict exists $cells $driver]} {
        dict set cells $driver {}
      }
    }
  }
  return [list $cells $slow]
}

# One phase of hold repair: swap one flavour down the combinational cells on the worst hold path to each endpoint
# below hold_margin_ps at the fast corner, where setup through them keeps setup_guard_ps; an iteration that takes
# setup below min(margin_ps, its value before) or adds a slew miss is undone and ends the phase. Returns the swaps.
proc vt_swap_hold_phase {label margin_ps iterations hold_margin_ps} {
  set total 0
  for {set iteration 1} {$iteration <= $iterations} {incr iteration} {
    set setup_before [vt_swap_scene_slack slow max]
    set slew_before [vt_swap_slew_slack]
    set cells [vt_swap_path_cells min fast $hold_margin_ps]
    if {![dict size $cells]} {
      puts "vt swap: $label iteration $iteration: no endpoint below $hold_margin_ps ps"
      break
    }
    lassign [vt_swap_choose $cells down slack_max [expr {$margin_ps + 40.0}]] swaps guarded
    if {![dict size $swaps]} {
      puts "vt swap: $label iteration $iteration: no cell left to swap ($guarded left out for setup)"
      break
    }
    vt_swap_apply $swaps 1
    set setup [vt_swap_scene_slack slow max]
    set hold [vt_swap_scene_slack fast min]
    set slew [vt_swap_slew_slack]
    if {$setup < min($margin_ps, $setup_before) || $slew < min(0.0, $slew_before)} {
      vt_swap_apply $swaps 0
      puts [format "vt swap: %s iteration %d: %d swaps undone, since setup fell to %.1f ps or slew slack to %.1f ps" \
        $label $iteration [dict size $swaps] $setup $slew]
      break
    }
    incr total [dict size $swaps]
    puts [format "vt swap: %s iteration %d: %d cells swapped down, %d left out for setup: setup %.1f ps, hold %.1f ps, slew slack %.1f ps" \
      $label $iteration [dict size $swaps] $guarded $setup $hold $slew]
  }
  return $total
}

# The repair, in four phases: the drivers of slow clock leaves one flavour up, kept only if neither hold nor setup
# falls below min(its aim, its value before); hold, one flavour down; setup and slew, one flavour up, with the slew
# limit lowered by the slew margin for the while; hold again.
proc vt_swap_repair {margin_ps iterations hold_margin_ps {slew_margin_pct 0} {clock_slew_ps 0}} {
  set total 0
  puts [format "vt swap: before: setup %.1f ps at the slow corner, hold %.1f ps at the fast corner, slew slack %.1f ps" \
    [vt_swap_scene_slack slow max] [vt_swap_scene_slack fast min] [vt_swap_slew_slack]]
  # Clock leaves over clock_slew_ps at their register clock pins
  if {$clock_slew_ps > 0} {
    for {set iteration 1} {$iteration <= 2} {incr iteration} {
      set setup_before [vt_swap_scene_slack slow max]
      set hold_before [vt_swap_scene_slack fast min]
      lassign [vt_swap_clock_cells {} $clock_slew_ps] cells slow_clocks
      lassign [vt_swap_choose $cells up slack_min 0.0] swaps guarded
      if {![dict size $swaps]} {
        puts "vt swap: clock iteration $iteration: $slow_clocks clock nets over $clock_slew_ps ps, no driver left to swap"
        break
      }
      vt_swap_apply $swaps 1
      set setup [vt_swap_scene_slack slow max]
      set hold [vt_swap_scene_slack fast min]
      if {$setup < min($margin_ps, $setup_before) || $hold < min($hold_margin_ps, $hold_before)} {
        vt_swap_apply $swaps 0
        puts [format "vt swap: clock iteration %d: %d swaps undone, since setup went to %.1f ps or hold to %.1f ps" \
          $iteration [dict size $swaps] $setup $hold]
        break
      }
      incr total [dict size $swaps]
      puts [format "vt swap: clock iteration %d: %d drivers of %d clock nets over %.1f ps swapped up: setup %.1f ps, hold %.1f ps" \
        $iteration [dict size $swaps] $slow_clocks $clock_slew_ps $setup $hold]
    }
  }
  # Hold first, so that the setup phase has room
  incr total [vt_swap_hold_phase hold $margin_ps $iterations $hold_margin_ps]
  # Setup and slew: one flavour up; an iteration that takes hold below its floor is tried once more with the hold
  # guard doubled before the phase ends
  set hold_floor [expr {min($hold_margin_ps / 2.0, [vt_swap_scene_slack fast min])}]
  set slew_limit [sta::max_slew_check_limit]
  if {![string is double -strict $slew_limit] || $slew_limit <= 0 || $slew_limit > 1e6} {
    error "vt swap: the slew limit reads '$slew_limit'"
  }
  set_max_transition [expr {$slew_limit * (1.0 - $slew_margin_pct / 100.0)}] [current_design]
  puts [format "vt swap: slew limit %.1f ps, taken as %.1f ps while swapping for setup and slew" $slew_limit \
    [sta::max_slew_check_limit]]
  set guard $hold_margin_ps
  for {set iteration 1} {$iteration <= $iterations} {incr iteration} {
    lassign [vt_swap_slew_cells [vt_swap_path_cells max slow $margin_ps]] cells slew_misses
    lassign [vt_swap_choose $cells up slack_min $guard] swaps guarded
    if {![dict size $swaps]} {
      puts "vt swap: setup iteration $iteration: no cell left to swap ($guarded left out for hold)"
      break
    }
    vt_swap_apply $swaps 1
    set setup [vt_swap_scene_slack slow max]
    set hold [vt_swap_scene_slack fast min]
    if {$hold < $hold_floor} {
      vt_swap_apply $swaps 0
      puts [format "vt swap: setup iteration %d: %d swaps undone, since hold at the fast corner fell to %.1f ps (hold guard %.1f ps)" \
        $iteration [dict size $swaps] $hold $guard]
      if {$guard > $hold_margin_ps} {
        break
      }
      set guard [expr {2.0 * $hold_margin_ps}]
      incr iteration -1
      continue
    }
    incr total [dict size $swaps]
    puts [format "vt swap: setup iteration %d: %d cells swapped up, %d left out for hold (%d slew pins over the limit before): setup %.1f ps, hold %.1f ps, slew slack %.1f ps" \
      $iteration [dict size $swaps] $guarded $slew_misses $setup $hold [vt_swap_slew_slack]]
  }
  set_max_transition $slew_limit [current_design]
  if {abs([sta::max_slew_check_limit] - $slew_limit) > 0.01} {
    error "vt swap: the slew limit reads [sta::max_slew_check_limit] after it was set back to $slew_limit"
  }
  incr total [vt_swap_hold_phase "hold again" $margin_ps $iterations $hold_margin_ps]
  set slow_clocks 0
  if {$clock_slew_ps > 0} {
    set slow_clocks [lindex [vt_swap_clock_cells {} $clock_slew_ps] 1]
  }
  puts [format "vt swap: after: %d swaps, setup %.1f ps at the slow corner, hold %.1f ps at the fast corner, slew slack %.1f ps, %d clock nets over %.1f ps" \
    $total [vt_swap_scene_slack slow max] [vt_swap_scene_slack fast min] [vt_swap_slew_slack] $slow_clocks $clock_slew_ps]
}
