# Timing ECO on the routed database
set level $::env(LEVEL)
set results $::env(RESULTS)
file mkdir $results/reports

# One round a session: read ECO_IN (database and its extracted wires), write ECO_OUT. The make rule runs up to
# ECO_ROUNDS rounds, each on the last one's result, until a round reports "eco: met".
set eco_in $results/$::env(ECO_IN)
set eco_out $results/$::env(ECO_OUT)
read_db $eco_in.odb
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
if {$level eq "l2pc_bank"} {
  set min_layer $::env(BANK_MIN_LAYER)
  set max_layer $::env(BANK_MAX_LAYER)
} else {
  set min_layer $::env(TOP_MIN_LAYER)
  set max_layer $::env(TOP_MAX_LAYER)
}
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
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
        [lindex [dict values $groups] 0] addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  puts "fences: $joined buffers joined the fences of the cells they drive"
}

# Time both corners on the routing stage's extracted wires
read_spef -corner slow $eco_in.spef
read_spef -corner fast $eco_in.spef
proc corner_slacks {label} {
  set slacks {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    puts [format "eco: %s %s: setup %.1f ps, hold %.1f ps" $label $corner $setup $hold]
    lappend slacks $setup $hold
  }
  return [tcl::mathfunc::min {*}$slacks]
}
# Find the clock nets whose register clock pins see more than 52 ps at the slow corner. Sign-off holds clock pins to
# 60 ps at the typical corner, and the slow corner read only 2.5 ps more on the bank's long leaf nets, whose slew is
# mostly their wire's.
proc slow_clock_nets {limit} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" ||
          [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/CLK"]
      if {$pin eq "" || ![sta::is_clock $pin]} {
        continue
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      lappend sinks $iterm
    }
    if {$worst > $limit && [llength $sinks] >= 2} {
      lappend found [list $net $sinks $worst]
    }
  }
  return $found
}
# Find the signal nets that extraction puts over the slew limit at a cell pin and whose driver is weaker than the
# slew buffer. Their global routes read low, so repair_design, which estimates from them, leaves such a net as it is.
# A buffer beside a stronger driver only weakens the net (the scan-enable trees, whose drivers are BUFx12f and
# larger), so those stay with repair_design.
set slew_buffer BUFx4_ASAP7_75t_L
proc drive_strength {master} {
  if {![regexp {x(\d*)(?:p(\d+))?f?_ASAP7} $master -> whole fraction] || "$whole$fraction" eq ""} {
    error "eco: no drive strength in the cell name $master"
  }
  return [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0.0 : "0.$fraction")}]
}
proc weak_slow_nets {buffer} {
  set limit [sta::max_slew_check_limit]
  set buffer_strength [drive_strength $buffer]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set drivers {}
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend loads $pin
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $limit || [llength $drivers] != 1} {
      continue
    }
    set master [[[lindex $drivers 0] getInst] getMaster]
    if {[$master isBlock] || [drive_strength [$master getName]] >= $buffer_strength} {
      continue
    }
    lappend found [list $net [lindex $drivers 0] $loads $worst]
  }
  return $found
}
set weak_nets [weak_slow_nets $slew_buffer]
puts "eco: [llength $weak_nets] signal nets over the slew limit on a driver weaker than $slew_buffer"

set clock_slew_limit 52.0
set slow_clocks [slow_clock_nets $clock_slew_limit]
puts "eco: [llength $slow_clocks] clock nets over $clock_slew_limit ps at their register clock pins"

set worst [corner_slacks "routed"]
if {[llength $slow_clocks]} {
  set worst [expr {min($worst, -1.0)}]
}
set slew_slack [sta::max_slew_check_slack]
set capacitance_slack [sta::max_capacitance_check_slack]
puts [format "eco: routed: slew slack %.1f ps, capacitance slack %.2f fF" $slew_slack $capacitance_slack]
if {$slew_slack < 0 || $capacitance_slack < 0} {
  set worst [expr {min($worst, -1.0)}]
}

# Repair the last violations (timing, slew, capacitance) in place, and route only the nets that changed
if {$worst < 0} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  # Leave out the moves that rewire cells in place (pin swaps, cloning, buffer removal), whose routes would go stale
  global_route -start_incremental

  # Split each slow clock net in two, west and east of its sinks' middle, each half on a new buffer at its centre, so
  # that both halves gain about the same delay
  set dbu [$block getDbUnitsPerMicron]
  foreach entry $slow_clocks {
    lassign $entry net sinks slew
    set located [lsort -real -index 0 [lmap iterm $sinks {
      set box [[$iterm getInst] getBBox]
      list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $iterm
    }]]
    set half [expr {[llength $located] / 2}]
    foreach part [list [lrange $located 0 [expr {$half - 1}]] [lrange $located $half end]] {
      set x [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 0}]] / [llength $part]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 1}]] / [llength $part]}]
      set names [lmap point $part {string cat [[[lindex $point 2] getInst] getName] /CLK}]
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [$net getName] -load_pins [lmap name $names {get_pins $name}] \
        -location [list $x $y] -buffer_name clock_split -net_name clock_split_net
    }
    puts [format "eco: split clock net %s (%d sinks, %.1f ps)" [$net getName] [llength $sinks] $slew]
  }

  # Drive each such net from a new buffer beside its weak driver. A weak buffer or inverter is sized up instead, to
  # the size of its kind and threshold voltage that is at least the slew buffer's and carries its slew times 1.25
  # below the limit at a drive inversely proportional to size, since a buffer beside it would add a stage on the
  # top's spine nets into several banks, which are most of these nets.
  set slew_limit [sta::max_slew_check_limit]
  foreach entry $weak_nets {
    lassign $entry net driver loads slew
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[regexp {^(BUF|INV)x(\d+)f?_ASAP7_75t_(\w+)$} $driver_master -> kind strength vt]} {
      set sizes [expr {$kind eq "BUF" ? {2 BUFx2 3 BUFx3 4 BUFx4 5 BUFx5 6 BUFx6f 8 BUFx8 10 BUFx10 12 BUFx12f 16 BUFx16f}
                                       : {1 INVx1 2 INVx2 3 INVx3 4 INVx4 5 INVx5 6 INVx6 8 INVx8 11 INVx11 13 INVx13}}]
      set wanted [expr {max([drive_strength $slew_buffer], $strength * $slew / $slew_limit * 1.25)}]
      set chosen [lindex $sizes end]
      foreach {size name} $sizes {
        if {$size >= $wanted} {
          set chosen $name
          break
        }
      }
      replace_cell [$driver_inst getName] ${chosen}_ASAP7_75t_$vt
      puts [format "eco: sized up driver %s of net %s from %s to %s (%d loads, %.1f ps)" [$driver_inst getName] \
        [$net getName] $driver_master ${chosen}_ASAP7_75t_$vt [llength $loads] $slew]
      continue
    }
    set box [[$driver getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $slew_buffer -net [$net getName] -load_pins $loads -location [list $x $y] \
      -buffer_name slew_split -net_name slew_split_net
    puts [format "eco: buffered net %s beside its driver %s (%s, %d loads, %.1f ps)" [$net getName] \
      [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] [llength $loads] $slew]
  }

  # The new wires are estimated from global routes, which read low against extraction, hence the margins
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent 40

  # Legalize the new and resized cells only, so that the routes of the others stay valid
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_fences
  if {$level eq "l2pc_top"} {
    # Repair at the top leaves buffers over the banks, whose rows the legalizer can't reach (DPL-0036):
    # move them out first, and let the legalizer carry a cell up to 100 um, as the routing stage does
    source flow/legalize.tcl
    clear_blocks eco
    detailed_placement -max_displacement {100 100}
  } else {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  # Unroute every net on a new, resized or moved cell, since the router keeps old wires
  set cells 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
        incr changed
      }
    }
  }
  puts "eco: $cells cells new or resized, wires of $changed nets removed"
  detailed_route -output_drc $results/reports/6_eco.drc.rpt -droute_end_iter 64 -verbose 1
  global_connect
}

# Save, then extract the result, since extraction drops the router's patches
write_db $eco_out.odb
if {$worst < 0} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $eco_out.spef
  read_spef -corner slow $eco_out.spef
  read_spef -corner fast $eco_out.spef
  set worst [corner_slacks "after the ECO"]
  set slow_clocks [slow_clock_nets $clock_slew_limit]
  puts "eco: after the ECO: [llength $slow_clocks] clock nets over $clock_slew_limit ps at their register clock pins"
  if {[llength $slow_clocks]} {
    set worst [expr {min($worst, -1.0)}]
  }
  set slew_slack [sta::max_slew_check_slack]
  set capacitance_slack [sta::max_capacitance_check_slack]
  puts [format "eco: after the ECO: slew slack %.1f ps, capacitance slack %.2f fF" $slew_slack $capacitance_slack]
  if {$slew_slack < 0 || $capacitance_slack < 0} {
    set worst [expr {min($worst, -1.0)}]
  }
} else {
  file copy -force $eco_in.spef $eco_out.spef
}
puts [expr {$worst >= 0 ? "eco: met" : "eco: not met"}]
