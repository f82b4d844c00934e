# Damaged scan inputs for the failure runs
lassign $argv kind chain_file netlist_file output_dir
file mkdir $output_dir
set stream [open $chain_file]
set lines [split [read $stream] "\n"]
close $stream

# Find the line of one chain position in the chain list
proc find_position {lines chain position} {
  set inside 0
  set index 0
  foreach line $lines {
    if {[regexp {^chain (\d+) } $line -> current]} {
      set inside [expr {$current == $chain}]
    } elseif {$inside && [regexp {^\s+(\d+) (\S+) ([01])$} $line -> at name invert] && $at == $position} {
      return [list $index [string map {{""} {}} $name]]
    }
    incr index
  }
  puts "damage: FAIL: chain $chain has no position $position in the chain list"
  exit 1
}

switch -- $kind {
  swap {
    # Swap the flops at positions 100 and 101 of chain 0 in a copy of the chain list
    lassign [find_position $lines 0 100] first first_name
    lassign [find_position $lines 0 101] second second_name
    regexp {^(\s+\d+) (\S+) ([01])$} [lindex $lines $first] -> first_position first_raw first_invert
    regexp {^(\s+\d+) (\S+) ([01])$} [lindex $lines $second] -> second_position second_raw second_invert
    lset lines $first "$first_position $second_raw $first_invert"
    lset lines $second "$second_position $first_raw $second_invert"
    set output [open $output_dir/scan_chains.txt w]
    puts -nonewline $output [join $lines "\n"]
    close $output
    file copy -force $netlist_file $output_dir/netlist.v
    puts "damage: swapped $first_name and $second_name at positions 100 and 101 of chain 0"
  }
  cut {
    # Tie the scan input of the flop at position 1000 of chain 0 low in a copy of the netlist
    lassign [find_position $lines 0 1000] index name
    set stream [open $netlist_file]
    set text [read $stream]
    close $stream
    set start [string first "\\$name " $text]
    if {$start < 0} {
      puts "damage: FAIL: no instance $name in $netlist_file"
      exit 1
    }
    set end [string first ";" $text $start]
    set instance [string range $text $start $end]
    set cut [regsub {\.SI\([^)]*\)} $instance ".SI(1'b0)"]
    if {$cut eq $instance} {
      puts "damage: FAIL: $name has no SI connection"
      exit 1
    }
    set output [open $output_dir/netlist.v w]
    puts -nonewline $output [string replace $text $start $end $cut]
    close $output
    file copy -force $chain_file $output_dir/scan_chains.txt
    puts "damage: tied the scan input of $name, position 1000 of chain 0, low"
  }
  default {
    puts "damage: FAIL: unknown damage $kind"
    exit 1
  }
}
