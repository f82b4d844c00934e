# Placement of the top: the shared placement script, with the fences lifted once global placement has placed their
# cells.
#
# The detailed placer packs a fence's cells against the fence's sides, into a ring with an empty middle in which the
# detailed router then spends most of its passes, and it does so again from a legal, even placement. So the fences
# are lifted for good: the cells keep the places global placement gave them inside the fences, and later
# legalization moves them only as far as overlaps need.
#
# Each cell keeps the name of its fence as the property "fence", which the clock-tree stage reads to find the north
# port flops. The bank's placement runs the shared script unchanged, since the bank has no fence.
proc lift_fences {} {
  set block [ord::get_db_block]
  set lifted 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    set name [$group getName]
    set insts [$group getInsts]
    foreach inst $insts {
      odb::dbStringProperty_create $inst fence $name
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
    puts "place: fence $name lifted after global placement, [llength $insts] cells"
    incr lifted
  }
  if {$lifted != 3} {
    error "place: lifted $lifted fences, expected three (north_ports, west_ports, registers)"
  }
  if {[llength [$block getRegions]]} {
    error "place: [llength [$block getRegions]] regions left after lifting the fences"
  }
}

rename global_placement global_placement_fenced
proc global_placement {args} {
  uplevel 1 [list global_placement_fenced {*}$args]
  lift_fences
}
source flow/place.tcl
