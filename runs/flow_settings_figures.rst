Figures behind the flow's settings
==================================

The flow scripts give each unusual setting with its reason only. The runs that decided the settings, and their
figures, are these. Where a run has a record of its own, the record holds the reports and the before-and-after table.

Top
---

============================================= ======================================================================
Setting (script)                              Run and figures
============================================= ======================================================================
One ECO round (``TOP_ECO_ROUNDS``,            Make's build of bf8b6cd: the first round took hold from +4.1 to +5.2 ps
``flow/config_top.mk``)                       and slew slack from -25.4 to -5.8 ps, and setup from -4.7 to -11.6 ps,
                                              then to -15.2 ps in the second round (``top_build_bf8b6cd`` in
                                              ``runs.csv``).
West port fence 25 um deep                    At 49.5 um the clock tree's own buffers fell inside the fence and could
(``TOP_WEST_FENCE``)                          not be legalized (DPL-0036).
M8 and M9 mesh at 10 um                       The banks draw 286 of 293 mW. With the mesh at 40 um the drop at a bank
(``TOP_MESH_PITCH``)                          reached 35 mV (VDD) and 41 mV (VSS) against the top's 14 mV
                                              (``top_power_grid.rst``).
Route adjustment 0.15                         With a quarter of the tracks kept free, the west edge (445 fill and
(``TOP_ROUTE_ADJUSTMENT``)                    write-back pins in 48 um) overflowed by one or two tracks a gcell.
Fences lifted after global placement          Placement of c9cad61: 3,300 of the 6,652 markers after the router's
(``flow/place_top.tcl``)                      second pass stood in the register fence's ring
                                              (``top_route_resistance_aware.rst``, ``top_fence_legalization.rst``).
North branch of the clock tree                Lookup inputs' hold at the fast corner -61.5 ps with the tree builder's
(``flow/cts_top.tcl``)                        branches, -19.2 ps with this branch, -27.3 ps with stages 30 um apart
                                              (``top_clock_north.rst``).
Relay of far tree nets                        Fill flops clocked 74 ps late at the fast corner, up to nine BUFx2 in
(``flow/cts_top.tcl``)                        front of each (``top_west_edge_hold.rst``).
Two hold passes, delay cells free then        BUFx2 alone: 8,370 buffers in 29,304 cells after the tree of db64cd7,
barred (``flow/cts_top.tcl``)                 1,988 at the west pin edge; HB4xp67 alone: 36 endpoints left at up to
                                              -73 ps (``top_west_edge_hold.rst``).
Resistance-aware global routes                Clock tree of c9cad61: +10.8 ps setup and +10.0 ps hold after repair,
(``flow/route_top.tcl``)                      against -33.6 and -11.5 ps without (``top_route_resistance_aware.rst``).
Routing with the banks open, and repair on    9fc6b0b: -132.1 ps setup, -286.3 ps slew slack after routing from the
those routes (``flow/route_top.tcl``)         first route. 74ff185, no repair on the open routes: -34.9 ps setup,
                                              -91.1 ps slew slack (922 nets), then -22.3 ps, -5.9 ps hold and -32.9 ps
                                              slew after one ECO round (``top_route_open_bank_repair.rst``,
                                              ``rtl_repairs.rst``).
Banks open, straps widened, channels and      224c87d: net14749, 804 ps of slew, slew slack -175.1 to -68.9 ps with the
bank edges closed on M7                       banks open; cbbcc04: two markers in one-gcell strap gaps; 021184b: 26 of
(``flow/global_route_top.tcl``)               75 slew nets in the columns at the banks' edges, two shorts from M7 drops
                                              inside a bank (``top_bank_crossings.rst``, ``top_route_markers.rst``,
                                              ``top_edge_columns.rst``).
Whole routing again in the ECO                5f3581d: detailed routing stopped on untouched pins three times, markers
(``flow/eco_top.tcl``)                        13,818 to 15,821 (``top_eco_access_stops.rst``).
Scan inputs' sign-off budget                  5f3581d: ``scan_in[18]`` -164.2 ps in sign-off, +73.6 ps in the flow
(``flow/scan_budget.tcl``)                    (``top_signoff_before_eco.rst``).
Clock leaf split at the widest gap            02a6d0e: ``bank_open_valid[4]`` clock pin 60.47 to 70.43 ps after a split
(``flow/eco_top.tcl``)                        at the median (``top_eco_round1.rst``).
ECO slew margin 20%                           021184b: 49 of 75 slew nets on spine buffers, sign-off's slew 7 to 11%
(``flow/eco_top.tcl``)                        above the flow's (``top_edge_columns.rst``).
Buffers cleared off the banks                 5f3581d: a BUFx2 (wire20521) drove a 168 um crossing, 971 ps of slew,
(``flow/crossing_repair.tcl``)                setup -161.5 to -350.3 ps (``top_eco_round1.rst``).
Swap aims at 15 ps of setup                   021184b: ``scan_in[1]`` to ``u_bank0`` -6.7 ps in sign-off, +4.0 ps in
(``flow/finish_top.tcl``)                     the flow (``top_edge_columns.rst``).
============================================= ======================================================================

Shared scripts
--------------

================================================ ===================================================================
Setting (script)                                 Run and figures
================================================ ===================================================================
Channel blockages removed after the tree         DPL-0036 on 66 long-wire repeaters in a trial of the routing stage.
(``flow/cts.tcl``)
Bank views with input-slew tables                Flat timing of 61162b5 missed setup by 22.4 ps at bank 7's
(``flow/abstract.tcl``)                          ``lookup_req_offset[6]`` where sign-off on the views met it
                                                 (``view_tables.rst``).
Slew buffer beside weak drivers                  Bank of b50b146: a scan flop's QN read 404 ps against 320 after its
(``flow/eco.tcl``)                               round; scan-enable trees went from 329 to 439 ps when every net was
                                                 so buffered.
Weak buffers sized up, not buffered              9fc6b0b: 911 such nets buffered beside their drivers, setup -59.4 ps,
(``flow/eco.tcl``)                               against -9.3 ps for 560b375 without such buffers (RTL differs too).
================================================ ===================================================================
