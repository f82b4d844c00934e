Bank routing on the M4 track grid
=================================

The second bank build stopped in detailed routing on pins of the upper pivot SRAM (``DRT-0255``), because the 16-slot
floorplan stood every SRAM half an M4 pitch off the track grid (bottom edges at y = 83.400 and 64.200 um, 1737.5 and
1337.5 pitches of 0.048 um). The floorplan now drops each SRAM's bottom edge onto the grid (83.376 and 64.176 um, commit
3df7f5a), and the floorplan check allows the 24 nm that this leaves below the core's north edge (commit 9344f12).

The third build ran from the floorplan to the timing ECO with 8 threads, on the bank RTL of commit 8db634f::

   placement: worst slack max 139.1 ps, failing setup endpoints 0, 52% utilization
   cts slow: setup -4.8 ps, tns -4.8 ps, hold 21.7 ps
   cts fast: setup 186.9 ps, tns 0.0 ps, hold 9.2 ps
   global route after repair slow: setup 8.1 ps, tns 0.0 ps, hold 21.8 ps
   global route after repair fast: setup 195.8 ps, tns 0.0 ps, hold 10.0 ps
   [INFO DRT-0199]   Number of violations = 0.
   eco: routed slow: setup -51.6 ps, hold 17.1 ps
   eco: routed fast: setup 186.0 ps, hold 6.5 ps
   eco: routed: slew slack -37.7 ps, capacitance slack 4.76 fF
   eco: 11 cells new or resized, wires of 0 nets removed

Global routing had no overflow and detailed routing reached zero markers, so the grid fix holds. Extraction costs about
60 ps of setup against global route, as in the first bank (+8.8 ps at the clock tree, -42.6 ps routed). The ECO's
reroute was still running when this record was written, so the final slack, the GDS and the routed views of this build
are not in the repository's figures; the README still quotes the first bank's GDS run.

ECO result
----------

The ECO finished after the landing above, with one round, and the finishing stage wrote the GDS::

   eco: after the ECO slow: setup -17.6 ps, hold 18.1 ps
   eco: after the ECO fast: setup 194.7 ps, hold 6.1 ps
   final, extracted slow: setup -17.6 ps, tns -53.3 ps, hold 18.1 ps
   failing setup endpoints 5

Repair had estimated the changed nets at +5.4 ps, but extraction read them 23 ps worse. The worst path runs from
``group_valid_q`` through a BUFx10 with 91 loads (242 ps slew at its far end) to the write data of extent SRAM 0, which
is clocked 105 ps before the flops. Three scan-enable pins were 1.5 ps over the 320 ps slew limit. These figures led to
the margins that the flow now keeps: 40 ps of setup at global route, and 20 ps of setup and 10 ps of slew in each ECO
round, with up to three rounds.
