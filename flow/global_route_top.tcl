# Global route of the top with the banks open on M7

# Route every signal net globally again before detailed routing, with each bank shown to the global router as a core
# cell. The global router gives a block instance's area no capacity on M7, the layer above the bank abstract's
# topmost obstruction (M6), though the abstract has no M7 shape, so every crossing between the north or south strip
# and the spine would run down a channel's edge on M3 or M5. As a core cell the bank keeps its obstructions on M1 to
# M6. The master is a block again before detailed routing, which reads the abstract's obstructions as they are.
#
# While the banks are open, each M7 supply strap is shown widened by the spacing that a signal wire keeps from it,
# 88 nm on each side (M7's spacing to a wire wider than 33 nm, 72 nm, plus half a 32 nm wire), as an obstruction that
# is removed again before detailed routing. The router counts an M7 track as free where no strap covers it, which
# includes the tracks in the 128 nm gap between a bank's VSS and VDD straps that no on-grid wire can use.
#
# The channels between the banks of a row are closed on M2, M3 and M5 for the same route (up to 1 um from the banks'
# ends), so that a crossing that keeps to a channel runs on M7 there and not down the channel beside its driver.
#
# The closed channels reach 1.14 um (two gcells) into the banks on either side. The router adjusts only the gcells
# that lie wholly inside a region, and a bank's obstructions start 25 nm inside its edge, so the gcell column that
# straddles each bank's east or west edge would stay open on M2 to M6 for long crossings.
#
# M7 is closed for the same route over a band 1.14 um wide (two gcells) along each bank's west and east edges. The
# router does not count a gcell edge as blocked unless an obstruction spans it from centre to centre, so it can drop
# a net from M7 to M6 just inside a bank, where detailed routing leaves the via's landing on the bank's obstruction.
proc open_bank_global_route {label report} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && $master ni $masters} {
      lappend masters $master
    }
  }
  if {![llength $masters]} {
    error "$label: no block master to route over"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set banks {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] in $masters} {
      set box [$inst getBBox]
      lappend banks [list [$box yMin] [$box xMin] [$box xMax] [$box yMax]]
    }
  }
  set channels 0
  set banks [lsort -integer -index 0 [lsort -integer -index 1 $banks]]
  foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
    lassign $west y0 x0 x1 y1
    if {[lindex $east 0] != $y0 || [lindex $east 1] <= $x1} {
      continue
    }
    set region [list [expr {double($x1) / $dbu - 1.14}] [expr {double($y0) / $dbu + 1.0}] \
      [expr {double([lindex $east 1]) / $dbu + 1.14}] [expr {double($y1) / $dbu - 1.0}]]
    foreach layer {M2 M3 M5} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    incr channels
    puts [format "$label: channel %.3f %.3f %.3f %.3f um closed on M2, M3 and M5 for global routing" {*}$region]
  }
  if {$channels == 0} {
    error "$label: no channel between two banks of a row"
  }
  foreach master $masters {
    $master setType CORE
  }
  set m7 [[ord::get_db_tech] findLayer M7]
  set margin [expr {round(0.088 * [$block getDbUnitsPerMicron]) - 1}]
  set obstructions {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$label: no supply net $name"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m7} {
          lappend obstructions [odb::dbObstruction_create $block $m7 [expr {[$box xMin] - $margin}] [$box yMin] \
            [expr {[$box xMax] + $margin}] [$box yMax]]
        }
      }
    }
  }
  if {![llength $obstructions]} {
    error "$label: no M7 supply strap to widen"
  }
  puts "$label: [llength $obstructions] M7 supply straps widened for global routing"
  set band [expr {round(1.14 * $dbu)}]
  foreach bank $banks {
    lassign $bank y0 x0 x1 y1
    lappend obstructions [odb::dbObstruction_create $block $m7 $x0 $y0 [expr {$x0 + $band}] $y1]
    lappend obstructions [odb::dbObstruction_create $block $m7 [expr {$x1 - $band}] $y0 $x1 $y1]
  }
  puts "$label: M7 closed for global routing along the west and east edges of [llength $banks] banks"
  set failed [catch {global_route -resistance_aware -congestion_iterations 50 -verbose \
    -congestion_report_file $report} message]
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach master $masters {
    $master setType BLOCK
  }
  if {$failed} {
    error "$label: global routing with the banks open on M7 failed: $message"
  }
  # Count the nets whose guides cross a bank on M7
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend banks [$inst getBBox]
    }
  }
  set crossing 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getName] ne "M7" || [$box dy] <= [$box dx]} {
        continue
      }
      set over 0
      foreach bank $banks {
        if {[$box xMin] >= [$bank xMin] && [$box xMax] <= [$bank xMax] && [$box yMin] < [$bank yMax] &&
            [$box yMax] > [$bank yMin]} {
          set over 1
          break
        }
      }
      if {$over} {
        incr crossing
        break
      }
    }
  }
  puts "$label: global routes made again with the banks open on M7: $crossing nets cross a bank on M7"
}
