# Targets that sign-off does not measure
package require json

set results {}

proc line {name verdict text} {
  lappend ::results $verdict
  puts [format "target %-22s %-4s %s" $name $verdict $text]
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc read_report {path} {
  set stream [open $path]
  set report [json::json2dict [read $stream]]
  close $stream
  return $report
}

# Bank utilization at the floorplan
set database $::env(TARGET_BANK_FLOORPLAN)
if {![file exists $database]} {
  line start_utilization FAIL "missing $database"
} else {
  puts "targets: reading $database"
  set block [open_block $database]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set utilization [expr {100.0 * $used / $core_area}]
  # Allow one point either way, because the core is rounded up to whole rows and placement sites
  set verdict [expr {abs($utilization - 52.0) <= 1.0 ? "PASS" : "FAIL"}]
  line start_utilization $verdict [format "%.1f%% of the bank core (52%% within one point), cells and SRAMs %.0f um2 in %.0f um2" $utilization $used $core_area]
}

# Top outline and channels between the banks
set database $::env(TARGET_TOP_DB)
if {![file exists $database]} {
  line channels FAIL "missing $database"
  line die_outline FAIL "missing $database"
} else {
  puts "targets: reading $database"
  set block [open_block $database]
  set dbu [$block getDbUnitsPerMicron]

  # Measure the gap to the next bank of the same row
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "l2pc_bank"} {
      set box [$inst getBBox]
      lappend banks [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set widest 0.0
  set gaps {}
  foreach bank $banks {
    lassign $bank name x0 y0 x1 y1
    set next ""
    foreach other $banks {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$oy0 < $y1 && $oy1 > $y0 && $ox0 >= $x1 && ($next eq "" || $ox0 < [lindex $next 1])} {
        set next [list $other_name $ox0]
      }
    }
    if {$next ne ""} {
      set gap [expr {double([lindex $next 1] - $x1) / $dbu}]
      set widest [expr {max($widest, $gap)}]
      lappend gaps [format "%s-%s %.2f" $name [lindex $next 0] $gap]
    }
  }
  if {[llength $banks] != 8 || [llength $gaps] != 6} {
    line channels FAIL "found [llength $banks] banks and [llength $gaps] channels within rows, expected 8 and 6"
  } else {
    set verdict [expr {$widest <= 12.0 + 1e-6 ? "PASS" : "FAIL"}]
    line channels $verdict [format "widest %.2f um (at most 12 um): %s; the spine between the rows holds logic and is no plain channel" $widest [join $gaps ", "]]
  }

  # Die shape and aspect
  set polygon [$block getDieAreaPolygon]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set aspect [expr {max($width, $height) / min($width, $height)}]
  set rectangle [odb::Polygon_isRect $polygon]
  set verdict [expr {$rectangle && $aspect <= 1.3 ? "PASS" : "FAIL"}]
  line die_outline $verdict [format "%.3f x %.3f um, aspect %.3f:1 (at most 1.3:1), %s" $width $height $aspect \
    [expr {$rectangle ? "a rectangle" : "not a rectangle"}]]
}

# SLVT share of the flat design's cells
proc count_cells {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set counts [dict create all 0 slvt 0 banks 0]
  foreach {match master} [regexp -all -inline -line {^\s*(\S+)\s+\S+\s*\(} $text] {
    if {$master eq "l2pc_bank"} {
      dict incr counts banks
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
      dict incr counts all
      if {$flavour eq "SL"} {
        dict incr counts slvt
      }
    }
  }
  return $counts
}

set top_netlist $::env(TARGET_TOP_NETLIST)
set bank_netlist $::env(TARGET_BANK_NETLIST)
if {![file exists $top_netlist] || ![file exists $bank_netlist]} {
  line slvt_share FAIL "missing [join [lmap path [list $top_netlist $bank_netlist] {expr {[file exists $path] ? [continue] : $path}}] { and }]"
} else {
  puts "targets: counting cells in $top_netlist and $bank_netlist"
  set top [count_cells $top_netlist]
  set bank [count_cells $bank_netlist]
  set copies [dict get $top banks]
  set cells [expr {[dict get $top all] + $copies * [dict get $bank all]}]
  set slvt [expr {[dict get $top slvt] + $copies * [dict get $bank slvt]}]
  if {$copies == 0 || $cells == 0} {
    line slvt_share FAIL "no bank instance or no cells in the netlists"
  } else {
    set share [expr {100.0 * $slvt / $cells}]
    set verdict [expr {$share <= 32.0 ? "PASS" : "FAIL"}]
    set text [format "%.1f%% (at most 32%%): %d SLVT of %d cells, top %d of %d and %d banks of %d of %d" \
      $share $slvt $cells [dict get $top slvt] [dict get $top all] $copies [dict get $bank slvt] [dict get $bank all]]
    # Count a placed netlist as no pass, because the clock tree and repair still add cells
    if {$::env(TARGET_NETLIST_STATE) ne "final"} {
      set verdict FAIL
      set text "$text, from placed netlists and not the final ones"
    }
    line slvt_share $verdict $text
  }
}

# Static IR drop of both levels added on each rail
set drops {}
set missing {}
foreach level {l2pc_bank l2pc_top} path [list $::env(TARGET_BANK_REPORT) $::env(TARGET_TOP_REPORT)] {
  if {![file exists $path]} {
    lappend missing $path
    continue
  }
  set report [read_report $path]
  if {![dict exists $report checks ir items]} {
    lappend missing "the ir check in $path"
    continue
  }
  foreach item [dict get $report checks ir items] {
    if {[regexp {^drop/(\S+)$} [dict get $item name] -> net]} {
      if {![regexp {^([0-9.eE+-]+) %} [dict get $item text] -> percent]} {
        lappend missing "a figure for $net in $path ([dict get $item text])"
        continue
      }
      dict set drops $net $level $percent
    }
  }
}
if {[llength $missing]} {
  line ir_drop_flat FAIL "missing [join $missing {, }]"
} elseif {![dict size $drops]} {
  line ir_drop_flat FAIL "no drop/NET item in either report"
} else {
  set verdict PASS
  set parts {}
  dict for {net levels} $drops {
    if {![dict exists $levels l2pc_bank] || ![dict exists $levels l2pc_top]} {
      set verdict FAIL
      lappend parts "$net not analysed at both levels"
      continue
    }
    set total [expr {[dict get $levels l2pc_bank] + [dict get $levels l2pc_top]}]
    if {$total > 3.0} {
      set verdict FAIL
    }
    lappend parts [format "%s %.2f%% (bank %.2f%% + top %.2f%%)" $net $total [dict get $levels l2pc_bank] [dict get $levels l2pc_top]]
  }
  line ir_drop_flat $verdict "[join $parts {, }], at most 3% per rail"
}

# Lookup latency to each bank from the bench
set path $::env(TARGET_TOP_REPORT)
if {![file exists $path]} {
  line lookup_latency FAIL "missing $path"
} else {
  set figures [dict get [read_report $path] figures]
  set latencies {}
  set verdict PASS
  for {set bank 0} {$bank < 8} {incr bank} {
    set name bench_lookup_latency_bank$bank
    if {![dict exists $figures $name]} {
      set verdict FAIL
      lappend latencies "bank $bank none"
      continue
    }
    set cycles [dict get $figures $name]
    if {$cycles > 13} {
      set verdict FAIL
    }
    lappend latencies "bank $bank $cycles"
  }
  line lookup_latency $verdict "[join $latencies {, }] cycles (at most 13)"
}

# Clock-path slew, measured by the flat timing runs where an SDC limits it
set limited {}
foreach sdc $::env(TARGET_SDC_FILES) {
  set stream [open $sdc]
  if {[regexp -line {^\s*set_max_transition\s.*-clock_path} [read $stream]]} {
    lappend limited $sdc
  }
  close $stream
}
if {![llength $limited]} {
  line clock_path_slew SKIP "no committed SDC sets set_max_transition -clock_path ([join $::env(TARGET_SDC_FILES) {, }])"
} else {
  set logs [lsort [glob -nocomplain $::env(TARGET_FLAT_DIR)/*.log]]
  set lines {}
  foreach log $logs {
    set stream [open $log]
    foreach {match text} [regexp -all -inline -line {^flat: clock slew (.*)$} [read $stream]] {
      lappend lines "[file rootname [file tail $log]] $text"
    }
    close $stream
  }
  if {[llength $lines] != 4 || [llength $logs] != 4} {
    line clock_path_slew FAIL "[join $limited {, }] limit clock-path slew, and [llength $lines] of the four flat timing runs measured it"
  } else {
    set verdict PASS
    foreach text $lines {
      if {![regexp {, (\d+) over$} $text -> over] || $over > 0} {
        set verdict FAIL
      }
    }
    line clock_path_slew $verdict [join $lines "; "]
  }
}

# Count the lines
set failed [llength [lsearch -all $results FAIL]]
if {$failed} {
  puts "TARGETS FAIL: $failed of [llength $results] lines fail"
  exit 1
}
puts "TARGETS PASS: [llength $results] lines"
