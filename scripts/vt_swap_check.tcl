# Check of the top's threshold-voltage swap (flow/vt_swap.tcl): every cell that the swap can reach has a faster twin
# with the same outline and pins (the swap to a slower flavour uses the same pairs the other way), the names step
# one flavour either way, and the layout comparison refuses cells that differ (a BUFx3 for a BUFx2, an inverter for
# a buffer). Prints VT SWAP CHECK PASS or FAIL; exits non-zero on FAIL.
source flow/vt_swap.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
set db [ord::get_db]
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "vt swap check: FAIL: $message"
}

# The names: RVT to LVT to SLVT, and nothing beyond; back down, SLVT to LVT to RVT
foreach {from to} {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL ""} {
  if {[vt_swap_next $from] ne $to} {
    fail "the next flavour of $from is '[vt_swap_next $from]', not '$to'"
  }
}
foreach {from to} {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R ""} {
  if {[vt_swap_prev $from] ne $to} {
    fail "the slower flavour of $from is '[vt_swap_prev $from]', not '$to'"
  }
}

# Every cell with a faster twin: the same outline and pins
set pairs 0
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set next [vt_swap_next [$master getName]]
    if {$next eq ""} {
      continue
    }
    set twin [$db findMaster $next]
    if {$twin eq "NULL"} {
      continue
    }
    incr pairs
    if {![vt_swap_same_layout $master $twin]} {
      fail "[$master getName] and $next differ in outline or pins"
    }
  }
}
if {$pairs < 100} {
  fail "only $pairs pairs of flavours were compared"
}
puts "vt swap check: $pairs pairs of flavours compared"

# Bad inputs: cells that differ must be refused
foreach {a b} {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R \
               NAND2x1_ASAP7_75t_L NAND2x2_ASAP7_75t_L} {
  set master_a [$db findMaster $a]
  set master_b [$db findMaster $b]
  if {$master_a eq "NULL" || $master_b eq "NULL"} {
    fail "no master $a or $b to compare"
  } elseif {[vt_swap_same_layout $master_a $master_b]} {
    fail "$a and $b were taken for the same layout"
  } else {
    puts "vt swap check: $a and $b refused as expected"
  }
}

if {[llength $failures]} {
  puts "VT SWAP CHECK FAIL: [llength $failures] failures"
  exit 1
}
puts "VT SWAP CHECK PASS"
