# Floorplan and scan targets
set database $::env(CHECK_DB)
set problems 0

proc fail {message} {
  global problems
  puts "check_floorplan: FAIL $message"
  incr problems
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Check the flow's settings against the targets
puts "check_floorplan: flow settings"
set targets {
  BANK_UTILIZATION 0.52
  BANK_MIN_LAYER M2
  BANK_MAX_LAYER M6
  TOP_MIN_LAYER M2
  TOP_MAX_LAYER M7
}
dict for {name value} $targets {
  if {![info exists ::env($name)]} {
    fail "setting $name is not set"
  } elseif {$::env($name) ne $value} {
    fail "setting $name is $::env($name), the target is $value"
  }
}
if {![info exists ::env(TOP_CHANNEL)] || $::env(TOP_CHANNEL) > 12.0} {
  fail "setting TOP_CHANNEL must be at most 12 um"
}
if {![info exists ::env(BANK_HOLD_BAND)] || $::env(BANK_HOLD_BAND) < 2.0} {
  fail "setting BANK_HOLD_BAND must keep at least 2 um for hold buffers at the SRAM pins"
}

# Read the placed database
puts "check_floorplan: reading $database"
read_db $database
set block [ord::get_db_block]
set level [$block getName]
set die [$block getDieArea]
set core [$block getCoreArea]
if {$level eq "l2pc_bank"} {
  set max_layer $::env(BANK_MAX_LAYER)
  set chain_count 2
} else {
  set max_layer $::env(TOP_MAX_LAYER)
  set chain_count 20
}
set max_routing_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]

# Check the start utilization on the floorplan database
if {$level eq "l2pc_bank"} {
  set start [odb::dbDatabase_create]
  odb::read_db $start $::env(CHECK_FLOORPLAN_DB)
  set start_block [[$start getChip] getBlock]
  set used 0.0
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set start_core [$start_block getCoreArea]
  set utilization [expr {100.0 * $used / ([$start_core dx] * double([$start_core dy]))}]
  puts [format "check_floorplan: start utilization %.1f%%" $utilization]
  if {$utilization < 51.0 || $utilization > 53.0} {
    fail [format "start utilization %.1f%%, the target is 52%%" $utilization]
  }
}

# Check pin sides by interface
if {$level eq "l2pc_bank"} {
  set sides {* bottom}
} else {
  set sides {
    lookup_* top
    update_* top
    fill_* left
    writeback_* left
    core_clk left
    core_rst_n left
    ahb_* bottom
    hclk bottom
    hresetn bottom
    scan_* bottom
    test_mode bottom
  }
}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {pattern wanted} $sides {
    if {[string match $pattern $name]} {
      set side $wanted
      break
    }
  }
  if {$side eq ""} {
    fail "pin $name belongs to no interface"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set edges [dict create bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}] \
        left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}]]
      if {![dict get $edges $side]} {
        fail "pin $name is not on the $side edge"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $max_routing_level} {
        fail "pin $name is on [[$box getTechLayer] getName], above $max_layer"
      }
    }
  }
  incr pins
}
puts "check_floorplan: $pins pins checked by side"

# Check macro orientation and keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {$level eq "l2pc_bank"} {
  set extent {}
  set pivot {}
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      fakeram_256x128 {lappend extent [list [[$inst getBBox] xMin] $inst]}
      fakeram_32x46 {lappend pivot [list [[$inst getBBox] xMin] $inst]}
    }
  }
  if {[llength $extent] != 4 || [llength $pivot] != 2} {
    fail "expected four extent and two pivot SRAMs, found [llength $extent] and [llength $pivot]"
  }

  # Extent SRAMs stand along the north edge in facing pairs, pivot SRAMs face each other
  foreach entry [lsort -integer -index 0 $extent] wanted {MY R0 MY R0} {
    set inst [lindex $entry 1]
    if {[$inst getOrient] ne $wanted} {
      fail "extent SRAM [$inst getName] is [$inst getOrient], the pairs need $wanted"
    }
    # Allow less than one M4 pitch, because the floorplan drops each SRAM onto the M4 track grid for pin access
    set edge_gap [expr {[$core yMax] - [[$inst getBBox] yMax]}]
    if {$edge_gap < 0 || $edge_gap >= round(0.048 * [[ord::get_db_block] getDbUnitsPerMicron])} {
      fail "extent SRAM [$inst getName] does not stand on the north edge of the core"
    }
  }
  foreach entry [lsort -integer -index 0 $pivot] wanted {MY R0} {
    set inst [lindex $entry 1]
    if {[$inst getOrient] ne $wanted} {
      fail "pivot SRAM [$inst getName] is [$inst getOrient], the pair needs $wanted"
    }
  }

  # A band of low density lies along each SRAM's pin edge. The flow drops the blockages before legalizing, so they are
  # read from the floorplan and the band's density is measured on the placed design.
  foreach inst $macros {
    set box [$inst getBBox]
    set band ""
    foreach blockage [$start_block getBlockages] {
      set region [$blockage getBBox]
      if {[$region yMin] > [$box yMin] || [$region yMax] < [$box yMax] || [$blockage getMaxDensity] > 60} {
        continue
      }
      if {[$inst getOrient] eq "MY"} {
        set near [expr {[$region xMin] >= [$box xMax] && [$region xMin] - [$box xMax] <= 2000}]
      } else {
        set near [expr {[$region xMax] <= [$box xMin] && [$box xMin] - [$region xMax] <= 2000}]
      }
      if {$near && [microns [$region getDX]] >= 2.0} {
        set band [list [$region xMin] [$region yMin] [$region xMax] [$region yMax]]
      }
    }
    if {$band eq ""} {
      fail "SRAM [$inst getName] has no band kept for hold buffers along its pin edge"
      continue
    }
    lassign $band left bottom right top
    set used 0.0
    foreach cell [$block getInsts] {
      set outline [$cell getBBox]
      if {[[$cell getMaster] isBlock] || [$outline xMax] <= $left || [$outline xMin] >= $right || \
        [$outline yMax] <= $bottom || [$outline yMin] >= $top} {
        continue
      }
      set width [expr {min([$outline xMax], $right) - max([$outline xMin], $left)}]
      set height [expr {min([$outline yMax], $top) - max([$outline yMin], $bottom)}]
      set used [expr {$used + double($width) * $height}]
    }
    set density [expr {100.0 * $used / (double($right - $left) * ($top - $bottom))}]
    puts [format "check_floorplan: band at %s is %.0f%% full" [$inst getName] $density]
    if {$density > $::env(BANK_HOLD_DENSITY) + 10} {
      fail [format "band for hold buffers at %s is %.0f%% full" [$inst getName] $density]
    }
  }
} else {
  # North row R0, south row mirrored to face the spine
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach inst $macros {
    set box [$inst getBBox]
    set wanted [expr {[$box yMin] > $middle ? "R0" : "MX"}]
    if {[$inst getOrient] ne $wanted} {
      fail "bank [$inst getName] is [$inst getOrient], its row needs $wanted"
    }
  }

  # Channels between banks in a row
  foreach first $macros {
    foreach second $macros {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a yMin] == [$b yMin] && [$b xMin] > [$a xMax]} {
        set channel [microns [expr {[$b xMin] - [$a xMax]}]]
        if {$channel > 12.0 + 1e-6 && $channel < 20.0} {
          fail [format "channel of %.2f um between %s and %s, at most 12 um" $channel [$first getName] [$second getName]]
        }
      }
    }
  }
  set aspect [expr {double(max([$die dx], [$die dy])) / min([$die dx], [$die dy])}]
  if {$aspect > 1.3} {
    fail [format "die aspect %.2f, at most 1.3" $aspect]
  }
}

# Keep standard cells out of each macro's halo
set halo [expr {round($::env(MACRO_ROW_HALO) * [$block getDbUnitsPerMicron])}]
set keepouts {}
foreach macro $macros {
  set outline [$macro getBBox]
  lappend keepouts [list [$macro getName] [expr {[$outline xMin] - $halo}] [expr {[$outline yMin] - $halo}] \
    [expr {[$outline xMax] + $halo}] [expr {[$outline yMax] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout macro left bottom right top
    if {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]} {
      incr intruders
      if {$intruders <= 10} {
        fail "cell [$inst getName] lies in the keep-out of $macro"
      }
    }
  }
}
puts "check_floorplan: [llength $macros] macros checked for orientation and keep-outs"

# Check the supply grid's top layer
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && $level eq "l2pc_bank" && [$layer getRoutingLevel] > $max_routing_level} {
        fail "supply net [$net getName] has a wire on [$layer getName], above $max_layer"
        break
      }
    }
  }
}

# Find the clock port that drives a register's clock pin
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Follow a scan net through buffers to the next scan inputs and scan outputs
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list block [$inst findITerm "scan_out\[$index\]"] [$inst getName]]
      } elseif {[is_buffer $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Trace every chain from its scan input
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops $inst 0
  }
}
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend inputs [list $index $bterm]
  }
}
if {[llength $inputs] != $chain_count} {
  fail "[llength $inputs] scan inputs, the target is $chain_count chains"
}
foreach entry [lsort -integer -index 0 $inputs] {
  lassign $entry index bterm
  set net [$bterm getNet]
  set length 0
  set domains {}
  set blocks {}
  set end ""
  while {$end eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $index branches or ends without a scan output after $length registers"
      break
    }
    lassign [lindex $loads 0] kind object detail
    switch $kind {
      port {
        set end $object
      }
      block {
        dict set domains core_clk 1
        lappend blocks $detail
        set net [$object getNet]
      }
      flop {
        if {[dict get $scan_flops $object]} {
          fail "register [$object getName] is on two chains"
          break
        }
        dict set scan_flops $object 1
        dict set domains [clock_source [$object findITerm CLK]] 1
        incr length
        set net [[$object findITerm QN] getNet]
      }
    }
  }
  if {$end ne "" && $end ne "scan_out\[$index\]"} {
    fail "chain $index ends at $end"
  }
  if {[dict size $domains] > 1} {
    fail "chain $index crosses clock domains: [dict keys $domains]"
  }
  set through [expr {[llength $blocks] ? " and passes through [join $blocks {, }]" : ""}]
  puts "check_floorplan: chain $index has $length registers in [join [dict keys $domains] {, }]$through"
}
set unchained 0
dict for {inst on_chain} $scan_flops {
  if {!$on_chain} {
    incr unchained
  }
}
if {$unchained > 0} {
  fail "$unchained scan registers are on no chain"
}

# Report the verdict
if {$problems > 0} {
  puts "check_floorplan: FAIL ($problems problems) in $database"
  exit 1
}
puts "check_floorplan: PASS $database"
exit 0
