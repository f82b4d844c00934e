# Merge timing views that write_timing_model wrote at several transitions of the data inputs into one view, whose
# setup and hold constraints are tables indexed by the constrained pin's transition (flow/abstract.tcl). The runs must
# differ in their scalar constraint values only; anything else is an error, as is a run without constraints.
proc view_merge {parts slews out} {
  set pattern {(rise|fall)_constraint\(scalar\) \{\s*values\("([^"]*)"\);\s*\}}
  if {[llength $parts] != [llength $slews] || [llength $parts] < 2} {
    error "view merge: [llength $parts] views for [llength $slews] transitions"
  }
  set previous -1
  foreach slew $slews {
    if {![string is double -strict $slew] || $slew <= $previous} {
      error "view merge: transitions $slews are not rising numbers"
    }
    set previous $slew
  }
  set columns {}
  set first_text ""
  set first_skeleton ""
  foreach part $parts {
    set file [open $part]
    set text [read $file]
    close $file
    set values {}
    foreach {match edge value} [regexp -all -inline $pattern $text] {
      if {![string is double -strict $value]} {
        error "view merge: constraint value '$value' in $part is not a number"
      }
      lappend values $value
    }
    if {[llength $values] == 0} {
      error "view merge: $part holds no scalar constraint"
    }
    regsub -all $pattern $text {\1_constraint(scalar)} skeleton
    if {$first_text eq ""} {
      set first_text $text
      set first_skeleton $skeleton
    } elseif {$skeleton ne $first_skeleton} {
      error "view merge: $part differs from [lindex $parts 0] in more than its constraint values"
    }
    lappend columns $values
  }
  # One table per arc and edge: the k-th constraint of every run, in the order of the transitions
  set index [join [lmap slew $slews {format %.5f $slew}] ", "]
  set merged ""
  set start 0
  set k 0
  foreach {range edge_range value_range} [regexp -all -indices -inline $pattern $first_text] {
    lassign $range from to
    set match [string range $first_text $from $to]
    if {![regexp $pattern $match -> edge]} {
      error "view merge: constraint $k unreadable"
    }
    append merged [string range $first_text $start [expr {$from - 1}]]
    set row [join [lmap values $columns {lindex $values $k}] ", "]
    append merged "${edge}_constraint(view_slew) \{\n          index_1(\"$index\");\n          values(\"$row\");\n        \}"
    set start [expr {$to + 1}]
    incr k
  }
  append merged [string range $first_text $start end]
  if {$k != [llength [lindex $columns 0]]} {
    error "view merge: merged $k of [llength [lindex $columns 0]] constraints"
  }
  # The table's template, after the library's header
  set template "  lu_table_template(view_slew) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"$index\");\n  \}\n"
  if {[regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $merged "\\1$template" merged] != 1} {
    error "view merge: no nom_voltage line in [lindex $parts 0] to place the table template after"
  }
  set file [open $out.part w]
  puts -nonewline $file $merged
  close $file
  file rename -force $out.part $out
  puts "view merge: $k constraints as tables of [llength $slews] transitions ($slews ps) in $out"
}
