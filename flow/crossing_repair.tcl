# Repair at the top around the banks, which the top's routing and ECO stages source
#
# Repair may leave new buffers over a bank or in a channel's blockage, where no row can take them. Moved to the
# nearest free edge (flow/legalize.tcl), a repeater meant for the middle of a wire across a bank ends beside its own
# driver and drives the whole 168 um crossing alone. So
# crossing_repair runs a repair command and then removes each new buffer that it left over a bank or a blockage, and
# sizes each buffer that drives such a buffer's input net up to BUFx16f of its threshold voltage. Hold repair is left
# as it is, since its buffers stand beside their loads.
proc crossing_block_boxes {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  return $boxes
}
proc crossing_over_blocks {inst boxes} {
  lassign [$inst getLocation] x y
  foreach box $boxes {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}
# crossing_repair label command args: run command with args in the caller's frame, then clear its buffers off the
# banks and blockages; label starts the line that reports it
proc crossing_repair {label command args} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  uplevel 1 [list $command {*}$args]
  set boxes [crossing_block_boxes]
  set over {}
  set input_nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[crossing_over_blocks $inst $boxes]} {
      lappend over [$inst getName]
      lappend input_nets [[[$inst findITerm A] getNet] getName]
    }
  }
  # remove_buffers with no argument would remove every buffer, the clock tree's too
  if {[llength $over]} {
    remove_buffers {*}$over
  }
  set sized 0
  foreach name [lsort -unique $input_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(\w+)$} $master -> vt] && ![string match BUFx16f* $master] &&
          ![string match BUFx24* $master]} {
        replace_cell [$inst getName] BUFx16f_ASAP7_75t_$vt
        incr sized
      }
    }
  }
  regsub {_shared$} $command {} name
  puts "$label: $name left [llength $over] new buffers over banks or blockages, removed; $sized buffer drivers sized up"
}
