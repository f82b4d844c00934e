# Placement of the top: the shared placement script, with the fences lifted once global placement has placed their
# cells.
#
# Cause: the detailed placer packs a fence's cells against the fence's sides. On make's placement of c9cad61 the
# register fence's cells lay evenly after global placement (30 to 70% of each 2.5 um tile), and the first
# legalization moved them into a ring along the fence's four sides (85 to 108% of a tile) with its middle nearly empty
# (0 to 10%); the clock tree's legalization filled the ring to 95 to 99%, and the detailed router spent most of its
# passes there: 3,300 of the 6,652 markers left after its second pass stood in that fence (run
# ``top_route_resistance_aware``). The same legalization of the same global placement without the fences kept the
# even spread (at most 75% of a tile), moved the cells 4,666 um less in all and gave 3,400 um less wire (run
# ``top_fence_legalization``). A fence legalized a second time from a legal, even placement formed the ring again, so
# the fences are lifted for good: the cells keep the places global placement gave them inside the fences, and later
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
