# Check of the timing view merge (flow/view_merge.tcl): views written at two transitions of the data inputs merge
# into one table per constraint, in the order of the transitions, and nothing else in the view changes. With the
# argument 'damaged', the second view's input capacitance differs too, and the merge must refuse it.
# Run: tclsh scripts/view_merge_check.tcl [damaged]; prints VIEW MERGE CHECK PASS or FAIL.
source flow/view_merge.tcl
set damaged [expr {[lindex $argv 0] eq "damaged"}]
set dir [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] view_merge_check_[pid]]
file mkdir $dir

proc view_text {setup hold capacitance} {
  return "library (x) {
  time_unit : \"1ps\";
  nom_voltage                    : 0.63;
  cell (\"b\") {
    pin(\"d\") {
      direction : input;
      capacitance : $capacitance;
      timing() {
        related_pin : \"clk\";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values(\"$hold\");
        }
      }
      timing() {
        related_pin : \"clk\";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values(\"$setup\");
        }
      }
    }
  }
}
"
}

proc fail {message} {
  puts "VIEW MERGE CHECK FAIL: $message"
  exit 1
}

set parts [list $dir/slew5.lib $dir/slew320.lib]
set file [open [lindex $parts 0] w]
puts -nonewline $file [view_text 49.5 -31.7 1.0025]
close $file
set file [open [lindex $parts 1] w]
puts -nonewline $file [view_text 82.4 -63.3 [expr {$damaged ? 1.5 : 1.0025}]]
close $file

if {[catch {view_merge $parts {5 320} $dir/merged.lib} message]} {
  fail $message
}
set file [open $dir/merged.lib]
set merged [read $file]
close $file
file delete -force $dir
foreach expected {
  {variable_1 : constrained_pin_transition;}
  {rise_constraint(view_slew)}
  {values("-31.7, -63.3");}
  {values("49.5, 82.4");}
  {capacitance : 1.0025;}
} {
  if {[string first $expected $merged] < 0} {
    fail "merged view lacks '$expected'"
  }
}
if {[string first "(scalar)" $merged] >= 0} {
  fail "merged view keeps a scalar constraint"
}
puts "VIEW MERGE CHECK PASS"
