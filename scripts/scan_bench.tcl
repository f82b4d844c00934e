# Scan shift bench generator
lassign $argv design netlist_file chain_file bench_file
set block_chain_file [lindex $argv 4]

proc fail {message} {
  puts "scan bench: FAIL: $message"
  exit 1
}

# Read one chain list into {chain {length L invert I out O flops {names}}} and {chain {through INSTANCE PORT}}
proc read_chains {file_name} {
  if {![file exists $file_name]} {
    fail "no chain list $file_name"
  }
  set stream [open $file_name]
  set chains {}
  set through {}
  set current ""
  set line_number 0
  while {[gets $stream line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    set line [string map {{""} {} \\ {}} $line]
    if {[regexp {^chain (\d+) through (\S+)/scan_in\[(\d+)\]$} $line -> chain instance port]} {
      dict set through $chain [list $instance $port]
      set current ""
    } elseif {[regexp {^chain (\d+) (\S+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$} $line -> chain domain length in out]} {
      if {$in != $chain || $out != $chain} {
        fail "$file_name:$line_number: chain $chain uses scan_in\[$in\] and scan_out\[$out\]"
      }
      dict set chains $chain [dict create domain $domain length $length flops {} invert {} out ""]
      set current $chain
    } elseif {$current ne "" && [regexp {^\s+(\d+) (\S+) ([01])$} $line -> position name invert]} {
      set flops [dict get $chains $current flops]
      if {$position != [llength $flops]} {
        fail "$file_name:$line_number: position $position out of order"
      }
      dict set chains $current flops [lappend flops $name]
      dict set chains $current invert [concat [dict get $chains $current invert] $invert]
    } elseif {$current ne "" && [regexp {^\s+scan_out\[(\d+)\] ([01])$} $line -> out invert]} {
      dict set chains $current out $invert
    } else {
      fail "$file_name:$line_number: unread line: $line"
    }
  }
  close $stream
  dict for {chain fields} $chains {
    if {[llength [dict get $fields flops]] != [dict get $fields length] || [dict get $fields out] eq ""} {
      fail "$file_name: chain $chain lists [llength [dict get $fields flops]] flops for a length of [dict get $fields length], or no scan_out line"
    }
  }
  return [list $chains $through]
}

# Collect the chains, following those that run through a hardened block
lassign [read_chains $chain_file] chains through
set paths {}
dict for {chain fields} $chains {
  dict set paths $chain [lmap name [dict get $fields flops] {string cat "dut.\\" $name " "}]
}
if {[dict size $through] > 0} {
  if {$block_chain_file eq ""} {
    fail "chains [dict keys $through] run through blocks, and no block chain list was given"
  }
  lassign [read_chains $block_chain_file] block_chains block_through
  dict for {chain target} $through {
    lassign $target instance port
    if {![dict exists $block_chains $port]} {
      fail "chain $chain enters $instance at scan_in\[$port\], which has no chain in $block_chain_file"
    }
    set fields [dict get $block_chains $port]
    dict set chains $chain $fields
    dict set paths $chain [lmap name [dict get $fields flops] {string cat "dut.$instance.\\" $name " "}]
  }
}
set chain_ids [lsort -integer [dict keys $chains]]
if {![llength $chain_ids]} {
  fail "no chains in $chain_file"
}

# Read the design's input ports from the netlist
if {![file exists $netlist_file]} {
  fail "no netlist $netlist_file"
}
set stream [open $netlist_file]
set text [read $stream]
close $stream
if {![regexp "module $design \\(" $text]} {
  fail "no module $design in $netlist_file"
}
foreach {match width name} [regexp -all -inline -line {^\s*input\s+(\[\d+:\d+\]\s+)?(\w+);} $text] {
  dict set inputs $name [string trim $width]
}
foreach port {scan_en test_mode scan_in core_clk} {
  if {![dict exists $inputs $port]} {
    fail "$design has no input $port"
  }
}
set ports [regsub -all {\D} [lindex [split [dict get $inputs scan_in] :] 0] ""]
incr ports

# Shift a maximal-length sequence whose period exceeds the longest chain, and check every flop at as many consecutive
# cycles as the sequence has bits: each flop then sees a window of the sequence that no other flop of its chain sees
set longest 0
dict for {chain fields} $chains {
  set longest [expr {max($longest, [dict get $fields length])}]
}
set primitive_taps {8 {8 6 5 4} 9 {9 5} 10 {10 7} 11 {11 9} 12 {12 11 10 4} 13 {13 12 11 8} 14 {14 13 12 2} 15 {15 14}
  16 {16 15 13 4} 17 {17 14} 18 {18 11}}
set window 8
while {(1 << $window) - 1 < $longest} {
  incr window
}
if {![dict exists $primitive_taps $window]} {
  fail "no sequence for a chain of $longest flops"
}
set total [expr {2 * $longest + $window}]
set register 1
set stream ""
for {set cycle 0} {$cycle < $total} {incr cycle} {
  set feedback 0
  foreach tap [dict get $primitive_taps $window] {
    set feedback [expr {$feedback ^ (($register >> ($tap - 1)) & 1)}]
  }
  append stream [expr {$register & 1}]
  set register [expr {(($register << 1) | $feedback) & ((1 << $window) - 1)}]
}

# Write the bench
set bench [open $bench_file.part w]
puts $bench "// Scan shift bench for $design"
puts $bench "`timescale 1ns/1ps"
puts $bench "module scan_bench;"
puts $bench ""
puts $bench "  localparam int LONGEST = $longest;"
puts $bench "  localparam int WINDOW = $window;"
puts $bench "  localparam int TOTAL = $total;"
puts $bench "  localparam bit \[0:TOTAL-1\] STREAM = $total'b$stream;"
puts $bench ""
puts $bench "  logic shift_clk = 1'b0;"
puts $bench "  logic \[[expr {$ports - 1}]:0\] scan_in = '0;"
puts $bench "  wire \[[expr {$ports - 1}]:0\] scan_out;"
puts $bench "  int errors = 0;"
puts $bench "  int cycle = 0;"
puts $bench ""
puts $bench "  always #5 shift_clk = ~shift_clk;"
puts $bench ""

# Tie every other input low
set connections {}
dict for {name width} $inputs {
  switch -- $name {
    core_clk - hclk { lappend connections ".$name\(shift_clk\)" }
    scan_en - test_mode { lappend connections ".$name\(1'b1\)" }
    scan_in { lappend connections ".scan_in\(scan_in\)" }
    core_rst_n - hresetn { lappend connections ".$name\(1'b1\)" }
    default { lappend connections ".$name\('0\)" }
  }
}
lappend connections ".scan_out\(scan_out\)"
puts $bench "  $design dut ("
puts $bench "    [join $connections ",\n    "]"
puts $bench "  );"
puts $bench ""

foreach chain $chain_ids {
  set fields [dict get $chains $chain]
  set length [dict get $fields length]
  set invert [join [lreverse [dict get $fields invert]] ""]
  puts $bench "  // Chain $chain: $length flops"
  puts $bench "  wire \[$length-1:0\] state_$chain;"
  puts $bench "  localparam bit \[$length-1:0\] INVERT_$chain = $length'b$invert;"
  set position 0
  foreach path [dict get $paths $chain] {
    puts $bench "  assign state_$chain\[$position\] = ${path}.QN;"
    incr position
  }
  puts $bench ""
  puts $bench "  task automatic check_state_$chain\(int at);"
  puts $bench "    int wrong = 0;"
  puts $bench "    for (int position = 0; position < $length; position++) begin"
  puts $bench "      if (state_$chain\[position\] !== ~(STREAM\[at - 1 - position\] ^ INVERT_$chain\[position\])) begin"
  puts $bench "        if (wrong < 4) \$display(\"scan: chain $chain cycle %0d: position %0d holds %b\", at, position, state_$chain\[position\]);"
  puts $bench "        wrong++;"
  puts $bench "      end"
  puts $bench "    end"
  puts $bench "    errors += wrong;"
  puts $bench "  endtask"
  puts $bench ""
  puts $bench "  task automatic check_out_$chain\(int at);"
  puts $bench "    if (at >= $length && scan_out\[$chain\] !== (STREAM\[at - $length\] ^ 1'b[dict get $fields out])) begin"
  puts $bench "      if (errors < 20) \$display(\"scan: chain $chain cycle %0d: scan_out is %b\", at, scan_out\[$chain\]);"
  puts $bench "      errors++;"
  puts $bench "    end"
  puts $bench "  endtask"
  puts $bench ""
}

puts $bench "  // Shift the sequence through, checking scan_out at every cycle and every flop once the chains are full"
puts $bench "  initial begin"
puts $bench "    \$display(\"scan: $design, [llength $chain_ids] chains, longest %0d flops, %0d cycles\", LONGEST, TOTAL);"
puts $bench "    for (cycle = 0; cycle <= TOTAL; cycle++) begin"
puts $bench "      @(negedge shift_clk);"
foreach chain $chain_ids {
  puts $bench "      check_out_$chain\(cycle\);"
}
puts $bench "      if (cycle >= LONGEST && cycle < LONGEST + WINDOW) begin"
foreach chain $chain_ids {
  puts $bench "        check_state_$chain\(cycle\);"
}
puts $bench "      end"
puts $bench "      if (cycle % 500 == 0 || cycle == LONGEST + WINDOW - 1) begin"
puts $bench "        \$display(\"scan: cycle %0d of %0d, %0d mismatches so far\", cycle, TOTAL, errors);"
puts $bench "        \$fflush();"
puts $bench "      end"
puts $bench "      if (cycle < TOTAL) begin"
foreach chain $chain_ids {
  puts $bench "        scan_in\[$chain\] = STREAM\[cycle\];"
}
puts $bench "      end"
puts $bench "    end"
puts $bench "    if (errors == 0) \$display(\"SCAN PASS: $design, [llength $chain_ids] chains, %0d cycles\", cycle);"
puts $bench "    else \$display(\"SCAN FAIL: $design, %0d mismatches\", errors);"
puts $bench "    \$finish;"
puts $bench "  end"
puts $bench ""
puts $bench "endmodule"
close $bench
file rename -force $bench_file.part $bench_file

# Report the chains
foreach chain $chain_ids {
  set fields [dict get $chains $chain]
  puts "scan bench: chain $chain, [dict get $fields length] flops, scan_out inverted [dict get $fields out]"
}
puts "scan bench: $total cycles, flops checked at $window cycles, into $bench_file"
