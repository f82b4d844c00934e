# Clock tree of the bank: register tree, SRAM clock branches

# Take the SRAM clock pins off the net, so that the tree builder leaves them out of its balance
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins held out of the tree"

# Build the register tree from the pin at the middle of the south edge
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $buffer_list -sink_clustering_enable \
  -dont_use_dummy_load -repair_clock_nets
set_propagated_clock [all_clocks]

# Branch each SRAM off the root buffer's net, ending a few microns out from its clock pin
set root_driver [lindex [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
set root_net [[[$root_driver getInst] findITerm Y] getNet]
lassign [pin_location [[$root_driver getInst] findITerm Y]] root_x root_y
set index 0
foreach iterm $sram_pins {
  lassign [pin_location $iterm] pin_x pin_y
  set box [[$iterm getInst] getBBox]
  set outward [expr {abs($pin_x - double([$box xMin]) / $dbu) < 1.0 ? -3.0 : 3.0}]
  set net [add_clock_branch sram_clock$index $root_x $root_y [expr {$pin_x + $outward}] $pin_y $root_net]
  $iterm connect $net
  incr index
}
estimate_parasitics -placement

# Clock the SRAMs early by the planned offset, adding a delay buffer while a branch is more than half a buffer early.
# Each SRAM input needs 50 ps of hold, which the offset gives back to the flops that drive it, and the read paths gain
# the same time.
set sram_offset 30.0
set register_mean [mean_clock_arrival core_clk slow]
set target [expr {$register_mean - $sram_offset}]
puts [format "cts: mean register arrival %.1f ps, SRAM target %.1f ps" $register_mean $target]
set report [open $results/reports/5_cts.sram_clock.rpt w]
puts $report [format "mean register arrival %.1f ps at the slow corner, SRAM clock target %.1f ps" $register_mean $target]
foreach iterm $sram_pins {
  set pin_name "[[$iterm getInst] getName]/clk"
  set buffers 0
  set arrival [arrival_at $pin_name]
  while {$arrival < $target - 10.0 && $buffers < 12} {
    set driver [[lindex [lmap other [[$iterm getNet] getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0] getInst]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [get_pins $pin_name] \
      -location [pin_location [$driver findITerm Y]] -buffer_name sram_clock_delay -net_name sram_clock_delay_net
    estimate_parasitics -placement
    set arrival [arrival_at $pin_name]
    incr buffers
  }
  set line [format "%-45s arrival %6.1f ps, %5.1f ps ahead of the registers, %d delay buffers" \
    $pin_name $arrival [expr {$register_mean - $arrival}] $buffers]
  puts "cts: $line"
  puts $report $line
}
close $report
