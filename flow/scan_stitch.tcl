# Scan chain stitching by placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the net on an instance pin, creating one if the pin is open
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Trace a clock pin back through gates and buffers to its port
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Group the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    error "scan flop [$inst getName] has no clock from a port"
  }
  dict lappend domains $source $inst
}

# Order each domain's flops along a serpentine of horizontal bands and cut it into chains
set band [expr {int($::env(SCAN_BAND) * $dbu)}]
set chain_file [open $::env(RESULTS)/scan_chains.txt w]
puts $chain_file "# chain domain length scan_in scan_out, then position, instance and whether its state is the inverse of the bit shifted in"
set chain_plan [expr {$::env(LEVEL) eq "l2pc_bank" ? $::env(BANK_SCAN_CHAINS) : $::env(TOP_SCAN_CHAINS)}]
foreach {domain chains} $chain_plan {
  if {![dict exists $domains $domain]} {
    error "no scan flops on clock $domain"
  }
  set keyed {}
  foreach inst [dict get $domains $domain] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set position [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $position $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  set total [llength $ordered]
  set count [llength $chains]
  set start 0
  foreach chain $chains {
    set index [lsearch -exact $chains $chain]
    set end [expr {($index + 1) * $total / $count}]
    set flops [lrange $ordered $start [expr {$end - 1}]]
    set start $end

    # End the chain at whichever end lies nearer its scan output pin
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL"} {
      error "no port scan_out\[$chain\]"
    }
    set pin [$scan_out getBBox]
    set distances {}
    foreach inst [list [lindex $flops 0] [lindex $flops end]] {
      lassign [$inst getLocation] x y
      lappend distances [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
    }
    if {[lindex $distances 0] < [lindex $distances 1]} {
      set flops [lreverse $flops]
    }

    # Connect scan_in to the first flop, each QN to the next SI, the last QN to scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
      error "no port scan_in\[$chain\]"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $flops {
      [$inst findITerm SI] connect $net
      set net [pin_net [$inst findITerm QN] "scan_net_[$inst getId]"]
    }
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      set tie [[lindex [$old_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }

    # Record the order and the inversion of each stage
    puts $chain_file "chain $chain $domain [llength $flops] scan_in\[$chain\] scan_out\[$chain\]"
    set position 0
    foreach inst $flops {
      puts $chain_file "  $position [string map {\\ \"\"} [$inst getName]] [expr {$position % 2}]"
      incr position
    }
    puts $chain_file "  scan_out\[$chain\] [expr {[llength $flops] % 2}]"
    puts "scan: chain $chain on $domain, [llength $flops] flops"
  }
  dict unset domains $domain
}

# Record the chains that pass through hardened blocks
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] || [lsearch -exact [concat {*}[dict values $chain_plan]] $chain] >= 0} {
    continue
  }
  set net [$bterm getNet]
  set sinks {}
  while {$net ne "NULL"} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1} {
      break
    }
    set inst [[lindex $sinks 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  if {[llength $sinks] != 1 || ![[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
    set names [lmap iterm $sinks {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    error "scan_in\[$chain\] leads to $names, not into one hardened block"
  }
  set sink [lindex $sinks 0]
  set sink "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
  puts $chain_file "chain $chain through $sink"
  puts "scan: chain $chain through $sink"
}
close $chain_file
if {[dict size $domains] > 0} {
  error "scan flops on clocks without chains: [dict keys $domains]"
}
