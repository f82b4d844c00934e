# Placed database checks
set database $::env(CHECK_DB)
set sdc_file $::env(CHECK_SDC)
set problems 0

proc fail {message} {
  global problems
  puts "check_placed: FAIL $message"
  incr problems
}

proc overlaps {first second} {
  return [expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && \
    [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}]
}

# Read the database and the slow corner
puts "check_placed: reading $database"
read_db $database
source flow/libraries.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints and keep what the reader reports
puts "check_placed: reading $sdc_file"
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc_file} message]
set sdc_log [sta::redirect_string_end]
if {$read_error} {
  fail "sdc: $message"
}
set unmatched 0
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    fail "sdc: $line"
    incr unmatched
  }
}
puts "check_placed: $unmatched constraint names match nothing"

# Check the timing setup
sta::redirect_string_begin
set setup_clean [check_setup -verbose]
set setup_log [sta::redirect_string_end]
if {!$setup_clean} {
  set lines [split [string trim $setup_log] "\n"]
  foreach line [lrange $lines 0 19] {
    fail "timing: $line"
  }
  if {[llength $lines] > 20} {
    puts "check_placed: ... [expr {[llength $lines] - 20}] more lines"
  }
}
puts "check_placed: check_setup [expr {$setup_clean ? "clean" : "not clean"}]"

# Check each macro's place
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lmap entry [lsort -index 0 $macros] {lindex $entry 1}]
foreach inst $macros {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![$inst isFixed]} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
    [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  set orientation [$inst getOrient]
  set symmetric_x [$master getSymmetryX]
  set symmetric_y [$master getSymmetryY]
  set symmetric_r90 [$master getSymmetryR90]
  set allowed [dict create R0 1 MX $symmetric_x MY $symmetric_y R180 [expr {$symmetric_x && $symmetric_y}] \
    R90 $symmetric_r90 MXR90 [expr {$symmetric_r90 && $symmetric_x}] MYR90 [expr {$symmetric_r90 && $symmetric_y}] \
    R270 [expr {$symmetric_r90 && $symmetric_x && $symmetric_y}]]
  if {![dict get $allowed $orientation]} {
    fail "macro $name has orientation $orientation, which its LEF does not allow"
  }
}

# Check that macros overlap neither each other nor a row
foreach first $macros {
  set box [$first getBBox]
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    if {[overlaps $box [$second getBBox]]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
  foreach row [$block getRows] {
    if {[overlaps $box [$row getBBox]]} {
      fail "macro [$first getName] overlaps row [$row getName]"
      break
    }
  }
}
puts "check_placed: [llength $macros] macros checked"

# Check that every supply pin is on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {($type eq "POWER" || $type eq "GROUND") && [llength [$net getSWires]] == 0} {
    fail "supply net [$net getName] has no grid"
  }
}
puts "check_placed: $unconnected supply pins unconnected"

# Report the verdict
if {$problems > 0} {
  puts "check_placed: FAIL ($problems problems) in $database"
  exit 1
}
puts "check_placed: PASS $database"
exit 0
