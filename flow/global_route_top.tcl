# Global route of the top with the banks open on M7

# Route every signal net globally again before detailed routing, with each bank shown to the global router as a core
# cell. Cause: the global router gives a block instance's area no capacity on M7, the layer above the bank
# abstract's topmost obstruction (M6), though the abstract has no M7 shape. So no top net crossed a bank: each of the
# 168 um crossings between the north or south strip and the spine ran down a channel's edge on M3 or M5, with its
# jogs on M2 in the strip and the spine (net14749: 102 um of M2 and 173 um of M3, 9.0 kOhm extracted, 804 ps of slew at
# its far end in make's build of 224c87d). In a trial on that build's ECO database (every signal wire removed, then
# a resistance-aware global route as here), the router counted 852,966 M7 resources with the banks as blocks and
# 3,296,971 with them as core cells, whose obstructions on M1 to M6 it still honours; net14749, net12893, net12896
# and net14480 went straight over their bank on M7 instead of down a channel, no layer overflowed, and the slew slack
# on the global routes' estimate went from -175.1 to -68.9 ps. The master is a block again before detailed routing,
# which reads the abstract's obstructions as they are.
#
# While the banks are open, each M7 supply strap is shown to the global router widened by the spacing that a signal
# wire keeps from it, 88 nm on each side (M7's spacing to a wire wider than 33 nm, 72 nm, plus half a 32 nm wire), as
# an obstruction that is removed again before detailed routing. Cause: the router counts an M7 track as free where no
# strap covers it, so it also counted the two tracks in the 128 nm gap between a bank's VSS and VDD straps and the
# ones beside them, which no on-grid wire can use. Make's round of cbbcc04 routed net14518 and net10298 straight over
# a bank in such a one-gcell column (x 353.97 to 354.54 and 221.16 to 221.73 um), and in a trial of that round on 12
# threads with detailed routing stopped after its sixth pass, the router's report put its last two markers there:
# net14518's wire 8 nm from VDD's strap (spacing) and net10298's overlapping it by 8 nm (short), each along the whole
# bank. A global route of that trial's database with the widened straps left no M7 guide over a bank without a usable
# track (3 before, those two among them), with 5% fewer M7 resources and no overflow.
#
# The channels between the banks of a row are closed on M2, M3 and M5 for the same route (up to 1 um from the banks'
# ends), so that a crossing that keeps to a channel runs on M7 there. Cause: in that trial many crossings still ran
# down a channel on M3 beside their driver (wire14672's input net: 176 um of M3 and 23 um of M2 from a BUFx16f, 578.9
# ps of slew at the slow corner on the trial's extraction); 177 pins were over the slew limit. On the global routes'
# estimate of the trial's database, the slew slack went from -73.3 ps (110 pins) with the banks open and the straps
# widened to -45.1 ps (79 pins) with the channels closed as well, M7's demand from 35,865 to 70,009, no overflow. An
# earlier trial on make's ECO database of 224c87d with the banks still shut had closed the channels so (-175.1 to
# -143.7 ps).
#
# The closed channels reach 1.14 um (two gcells) into the banks on either side. Cause: the router adjusts only the
# gcells that lie wholly inside a region, and a bank's obstructions start 25 nm inside its edge, so the gcell column
# that straddles each bank's east or west edge (x 233.13 to 233.70 um at u_bank5's east edge, 233.28 um) stayed open
# on M2 to M6. In make's second round of 021184b, the crossings that did not take M7 ran down those columns (net14526
# to output14310: 174 um of M3 at x 366.51 to 367.08 um, 483.2 ps of slew at its end at the slow corner in sign-off;
# net14456 to lookup_req_ready, the worst setup path: 170 um of M5 at x 233.13 to 233.70 um); they were 26 of the
# 75 nets with a slew violation there. In a global route of that round's database (every signal wire removed), the
# columns carried 132 guides on M2 to M6 longer than 30 um inside a bank row with the regions as before, and none with
# them widened, with no overflow and 275 nets crossing a bank on M7 (261 before); the bank's interior is closed on
# those layers anyway.
#
# M7 is closed for the same route over a band 1.14 um wide (two gcells) along each bank's west and east edges. Cause:
# a bank's obstructions on M1 to M6 start 25 nm inside its west edge, and the router does not count a gcell edge as
# blocked unless an obstruction spans it from centre to centre. In make's first round of 021184b, whose west edge of
# u_bank1 lies on a gcell boundary (x 123.12 um), it routed net12983 and net19872 from buffers in the channel up M7 in
# the gcell column just inside the bank and dropped them to M6 there; detailed routing left both vias' M6 landings on
# the bank's obstruction (two shorts after its last pass). In a global route of that round's database with the bands
# closed, no guide on M2 to M6 lay inside a bank away from its pin edge (2 without them, those two nets), no layer
# overflowed, and the estimated slew slack went from -45.1 to -32.2 ps.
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
