# RTL elaboration for the four-state simulation
yosys -import
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the clock gate and the SRAMs as black boxes
read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_liberty -lib $platform/lib/NLDM/fakeram_256x128.lib
read_liberty -lib $platform/lib/NLDM/fakeram_32x46.lib

# Elaborate and write the design without optimization
read_slang --top l2pc_top {*}[lsort [glob $::env(XPROP_RTL)/*.sv]]
hierarchy -top l2pc_top
write_verilog -noattr $::env(XPROP_NETLIST)
puts "xprop: elaborated [llength [glob $::env(XPROP_RTL)/*.sv]] files of $::env(XPROP_RTL) into $::env(XPROP_NETLIST)"
