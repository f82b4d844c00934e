# Cell models for simulation
set kit_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set output_file [lindex $argv 0]
file mkdir [file dirname $output_file]
set part_file $output_file.[pid]
set output [open $part_file w]

# Copy each kit model once for every threshold flavour
set kit_files [lsort [glob $kit_dir/asap7sc7p5t_*_RVT_TT_*.v]]
if {[llength $kit_files] != 5} {
  puts "models: FAIL: expected five model files in $kit_dir, found [llength $kit_files]"
  exit 1
}
foreach kit_file $kit_files {
  set stream [open $kit_file]
  set text [read $stream]
  close $stream

  # Delay register and latch outputs by 20 ps, because with zero-delay clock buffers a register's new value otherwise
  # reaches the next register of a chain before that register's own clock edge.
  set delayed [regsub -all {\n\tbuf \((QN?), (int_fwire_IQN?)\);} $text "\n\tbuf #0.02 (\\1, \\2);"]
  if {[string match *SEQ* $kit_file] && $delayed eq $text} {
    puts "models: FAIL: no register output found in $kit_file"
    exit 1
  }

  # Drop the timing checks and feed their delayed pins straight from the pins, which takes a third off the run time
  set functional ""
  foreach module [split [string map [list endmodule \x01] $delayed] \x01] {
    set module [regsub -all {\n\t// Timing\n.*?endspecify} $module ""]
    set start [string last "\nmodule " $module]
    if {$start >= 0} {
      set pins ""
      regexp {\n\tinput ([^;]*);} [string range $module $start end] -> pins
      foreach pin [split [string map {" " ""} $pins] ,] {
        if {[regexp "delayed_$pin\\M" $module]} {
          append module "\tassign delayed_$pin = $pin;\n"
        }
      }
      append module endmodule
    }
    append functional $module
  }
  if {[string first specify $functional] >= 0} {
    puts "models: FAIL: timing checks left in $kit_file"
    exit 1
  }
  foreach flavour {R L SL} {
    puts $output [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] $functional]
  }
  puts "models: [file tail $kit_file] in flavours R, L and SL"
}

# Copy the SRAM models without their edge-sensitive path, which Icarus cannot parse
foreach sram {fakeram_256x128 fakeram_32x46} {
  set stream [open $::env(FLOW_HOME)/platforms/asap7/verilog/$sram.v]
  set text [read $stream]
  close $stream
  set stripped [regsub -line {^\s*\(posedge clk \*> rd_out\) = \(0, 0\);$} $text ""]
  if {$stripped eq $text} {
    puts "models: FAIL: no clock-to-output path found in $sram.v"
    exit 1
  }
  puts $output $stripped
  puts "models: $sram.v"
}

# Add empty modules for the physical-only cells
foreach flavour {R L SL} {
  foreach cell {TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    puts $output "module ${cell}_ASAP7_75t_$flavour;\nendmodule"
  }
}
close $output
file rename -force $part_file $output_file
puts "models: wrote $output_file"
