# Damaged copies for the own checks
set fault $::env(CHECK_FAULT)
set output $::env(FAULT_DIR)
file mkdir $output

# Read the placed database
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set macros {}
set flops {}
set cells {}
set named {}
foreach inst [$block getInsts] {
  lappend named [list [$inst getName] $inst]
}
foreach entry [lsort -index 0 $named] {
  set inst [lindex $entry 1]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match SDFH* [$master getName]]} {
    lappend flops $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
  }
}
puts "check_faults: [llength $macros] macros, [llength $flops] scan registers, [llength $cells] other cells"
set expect [open $output/$fault.expect w]

if {$fault eq "placed"} {
  # Leave one register without its clock
  set victim [lindex $flops 0]
  [$victim findITerm CLK] disconnect
  puts "check_faults: [$victim getName] has no clock"
  puts $expect "FAIL timing:   [string map {\\ {}} [$victim getName]]/CLK"

  # Push one SRAM onto its neighbour
  set moved [lindex $macros 0]
  set other [[lindex $macros 1] getBBox]
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {[$other xMin] + 1}] [$other yMin]
  $moved setPlacementStatus FIRM
  puts "check_faults: [$moved getName] overlaps [[lindex $macros 1] getName]"
  puts $expect "FAIL macros [$moved getName] and [[lindex $macros 1] getName] overlap"

  # Cut the first connected cell from its supply
  set victim ""
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL" && ![[$inst getMaster] isBlock]} {
        set victim $iterm
      }
    }
    if {$victim ne ""} {
      break
    }
  }
  $victim disconnect
  puts "check_faults: [[$victim getInst] getName]/[[$victim getMTerm] getName] has no supply"
  puts $expect "FAIL supply pin [[$victim getInst] getName]/[[$victim getMTerm] getName] is not on a POWER net"

  # Name a port that does not exist
  set sdc [open $output/placed.sdc w]
  puts $sdc "source $::env(CHECK_SDC)"
  puts $sdc "set_false_path -from \[get_ports lookup_request_missing\]"
  close $sdc
  puts "check_faults: $output/placed.sdc names a missing port"
  puts $expect "FAIL sdc: \[WARNING STA-0366\] port 'lookup_request_missing' not found."
} elseif {$fault eq "floorplan"} {
  # Turn one extent SRAM away from its pair
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      $inst setPlacementStatus PLACED
      $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
      $inst setPlacementStatus FIRM
      puts "check_faults: [$inst getName] turned to [$inst getOrient]"
      puts $expect "FAIL extent SRAM [$inst getName] is [$inst getOrient]"
      break
    }
  }

  # Cut chain 0 after its first register, following the port buffer to it
  set first ""
  set net [[$block findBTerm "scan_in\[0\]"] getNet]
  for {set step 0} {$step < 4 && $first eq ""} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set first [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [[$iterm getInst] findITerm Y] ne "NULL"} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  if {$first eq ""} {
    error "check_faults: no first register found on chain 0"
  }
  foreach load [[[$first findITerm QN] getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "SI"} {
      $load disconnect
      puts "check_faults: chain 0 cut at [[$load getInst] getName]"
      puts $expect "FAIL chain 0 branches or ends without a scan output after 1 registers"
      break
    }
  }

  # Move one pin to the wrong edge
  set die [$block getDieArea]
  foreach pin [[$block findBTerm lookup_req_valid] getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set left [$box xMin]
      set right [$box xMax]
      set height [expr {[$box yMax] - [$box yMin]}]
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $layer $left [expr {[$die yMax] - $height}] $right [$die yMax]
    }
  }
  puts "check_faults: lookup_req_valid moved to the north edge"
  puts $expect "FAIL pin lookup_req_valid is not on the bottom edge"

  # The make target also sets BANK_MAX_LAYER to M7
  puts $expect "FAIL setting BANK_MAX_LAYER is M7, the target is M6"
} else {
  error "unknown fault $fault"
}

close $expect
write_db $output/$fault.odb
puts "check_faults: wrote $output/$fault.odb"
