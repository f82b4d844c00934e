# Finishing
set level $::env(LEVEL)
set results $::env(RESULTS)
file mkdir $results/reports

read_db $results/6_eco.odb
set block [ord::get_db_block]

# Read the cells and macros at both corners
define_corners slow fast
foreach corner {slow fast} {
  set corner_libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
  foreach lib [concat $corner_libs $::env(MACRO_LIBS)] {
    if {[file extension $lib] eq ".gz"} {
      set lib $results/lib/[file rootname [file tail $lib]]
    }
    read_liberty -corner $corner $lib
  }
  if {$level eq "l2pc_top"} {
    read_liberty -corner $corner $::env(BANK_ABSTRACT_DIR)/l2pc_bank_$corner.lib
  }
}

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# Fill the rows with fillers of every flavour, since each threshold voltage has its own implant. Decap cells are left
# out, because their metal can break spacing to wires that are already routed.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the database, the DEF and the netlist before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $results/final.v

# Extract the wires, and time both corners on them
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef
write_sdc $results/final.sdc

# Report the final timing at each corner
proc write_report {file command} {
  sta::redirect_file_begin $file
  uplevel 1 $command
  sta::redirect_file_end
}
proc corner_summary {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
}
set report $results/reports/7_final
write_report $report.setup.rpt {
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1
}
write_report $report.hold.rpt {
  report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded -digits 1
}
write_report $report.clock.rpt {
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_clock_latency -digits 1
}
write_report $report.drv.rpt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
write_report $report.cells.rpt {
  report_cell_usage -verbose
}
write_report $report\_summary.rpt {
  corner_summary "final, extracted"
  puts "failing setup endpoints [sta::endpoint_violation_count max]"
  puts "failing hold endpoints [sta::endpoint_violation_count min]"
  report_design_area
}
puts [exec cat $report\_summary.rpt]

# Draw the layout
save_image -width 1600 -display_option {Instances/Physical/* false} $results/final.png

# Stream the GDS with KLayout, keeping the cells as instances and the SRAMs as black boxes
set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)]
set gds_files [glob $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds]
if {$level eq "l2pc_top"} {
  lappend lefs $::env(BANK_ABSTRACT_DIR)/l2pc_bank.lef
  lappend gds_files $::env(BANK_GDS)
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt \
  --output $results/klayout.lyt --reference-dir $results --lef-files {*}$lefs
set script [open $results/stream.py w]
puts $script {import pya

technology = pya.Technology()
technology.load(tech_file)
layout = pya.Layout()
layout.read(def_file, technology.load_layout_options)
top = layout.cell(design_name)

# Empty the cells that the DEF read from LEF, and fill them from the GDS; replace, not add, where a cell comes twice
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for name in gds_files.split():
    layout.read(name, options)

# Keep only the design's own tree
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design_name).copy_tree(top)
empty = [cell.name for cell in stream.each_cell() if cell.is_empty()]
print("stream: cells without layout: " + " ".join(sorted(set(empty))))
stream.write(gds_file)
print("stream: wrote " + gds_file)
}
close $script
puts [exec klayout -zz -rd tech_file=$results/klayout.lyt -rd def_file=$results/final.def -rd design_name=$level \
  -rd gds_files=[join $gds_files " "] -rd gds_file=$results/final.gds -r $results/stream.py 2>@1]
