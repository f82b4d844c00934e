# Liberty of one corner
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
file mkdir $::env(RESULTS)/lib

# Unpack and read the cells
foreach lib $corner_libs {
  if {[file extension $lib] eq ".gz"} {
    set packed $lib
    set lib $::env(RESULTS)/lib/[file rootname [file tail $packed]]
    if {![file exists $lib] || [file mtime $lib] < [file mtime $packed]} {
      exec gunzip -c $packed > $lib.part
      file rename -force $lib.part $lib
    }
  }
  read_liberty $lib
}

# Read the macros' views
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
if {$::env(LEVEL) eq "l2pc_top"} {
  read_liberty $::env(BANK_ABSTRACT_DIR)/l2pc_bank_$corner.lib
}
