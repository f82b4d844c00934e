# Scan flop swap
set block [ord::get_db_block]
set db [ord::get_db]

# Read the synchronizer stages that synthesis listed
set sync_flops {}
set sync_file [open $::env(RESULTS)/1_synth_sync_flops.txt]
foreach name [split [read $sync_file] "\n"] {
  if {$name ne ""} {
    dict set sync_flops $name 1
  }
}
close $sync_file

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

# Replace each DFFHQN by its SDFH twin, keeping name and connections
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $sync_flops [string map {\\ ""} $name]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops to SDFH, $kept synchronizer stages kept"
