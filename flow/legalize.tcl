# Legalization helper of the top's placement and clock tree stages

# Move each cell that repair left over a bank, in a channel or in a fence that it does not belong to, to just outside
# the nearest edge that opens onto free rows, since the legalizer can't reach the rows beyond a bank's middle
proc clear_blocks {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  set core [$block getCoreArea]
  set fences {}
  foreach region [$block getRegions] {
    lappend fences {*}[$region getBoundaries]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach box [concat $boxes $fences] {
      if {$x + $width > [$box xMin] && $x < [$box xMax] && $y + $height > [$box yMin] && $y < [$box yMax]} {
        set choices [list \
          [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $dbu - $width}] $y] \
          [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $dbu}] $y] \
          [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $dbu - $height}]] \
          [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $dbu}]]]
        set choices [lmap choice $choices {
          lassign $choice distance new_x new_y
          set blocked [expr {$new_x < [$core xMin] || $new_x + $width > [$core xMax] || $new_y < [$core yMin] ||
            $new_y + $height > [$core yMax]}]
          foreach other [concat $fences $boxes] {
            if {$new_x + $width > [$other xMin] && $new_x < [$other xMax] && $new_y + $height > [$other yMin] &&
                $new_y < [$other yMax]} {
              set blocked 1
            }
          }
          expr {$blocked ? [continue] : $choice}
        }]
        if {![llength $choices]} {
          continue
        }
        lassign [lindex [lsort -real -index 0 $choices] 0] distance new_x new_y
        $inst setLocation $new_x $new_y
        incr moved
        break
      }
    }
  }
  puts "$stage: $moved cells moved off the banks, out of the channels and out of fences"
}
