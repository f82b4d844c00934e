# Finishing of the top: the shared finishing script, with the last setup, slew and hold misses of the ECO's routed
# database mended first by threshold-voltage swaps (flow/vt_swap.tcl), which change no wire, timed on the ECO's
# extraction with the scan inputs' sign-off budget (flow/scan_budget.tcl). The swapped database is saved as 6_vt.odb
# before the rows are filled.
#
# The swap aims at 15 ps of setup slack at the slow corner, in up to ten iterations, since sign-off reads some paths
# about 10 ps tighter than the flow. It aims at 10 ps of hold slack at the fast corner, the ECO's hold margin: a
# faster cell is left out where hold through it is thinner than that, and cells on the thinnest hold paths go to a
# slower flavour where setup through them keeps 55 ps. It may swap the register that launches a setup path, but never
# a clock gate. Slew is taken 10% below its limit while swapping, since sign-off's extraction reads the output slew of
# spine buffers that drive several banks 7 to 11% above the flow's. The driver of a clock net whose register clock
# pins see more than 52 ps at the slow corner, the ECO's bound, goes to a faster flavour too.
source flow/scan_budget.tcl
source flow/vt_swap.tcl
rename filler_placement filler_placement_shared
proc filler_placement {args} {
  read_spef -corner slow $::env(RESULTS)/6_eco.spef
  read_spef -corner fast $::env(RESULTS)/6_eco.spef
  vt_swap_repair 15.0 10 10.0 10.0 52.0
  write_db $::env(RESULTS)/6_vt.odb
  uplevel 1 [list filler_placement_shared {*}$args]
}
source flow/finish.tcl
