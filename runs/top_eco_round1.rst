Top ECO round 1 routed in full, the top's first final database, and the whole sign-off run on it
=================================================================================================

Inputs. Make's build of 02a6d0e in the build cache: the top routed by the routing stage of 5f3581d
(``top_route_5f3581d``), the bank's signed-off views, and ``make top-views THREADS=8 ECO_ROUNDS=1`` (ECO at 12
threads, finishing and views at 8). ``ECO_ROUNDS=1`` on make's command line stops make after the first round, so that
the top reached its GDS and views in this session; ``flow/config.mk`` keeps three rounds, and since fc01bd1 a later
build under the same stamp keeps this round and goes on from round 2 once ``6_eco.odb`` is removed.

The round
---------

The repair was the same as in ``top_eco_access_stops``, line for line: slow corner setup -161.5 ps, hold +16.9 ps;
fast corner setup +83.2 ps, hold +0.6 ps; slew slack -286.9 ps; two clock nets split; 247 buffers for 742 slew
violations, 141 hold buffers, 116 cells moved off the banks, out of the channels and out of fences, 713 cells new or
resized. All 36,877 routed signal nets were then routed again from the global routes, with no stop on a pin without
access point:

.. list-table:: Detailed routing of the ECO, every net again (no other run beside it)
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - markers
     - 16,096
     - 3,055
     - 2,132
     - 91
     - 12
     - 5
     - 5
     - 0
   * - minutes
     - 34
     - 41
     - 26
     - 15
     - 8
     - 1
     - 0.6
     - 3.5

The round's own timing on its extraction: slow corner setup -350.3 ps, hold +15.1 ps; fast corner setup +98.2 ps,
hold +5.3 ps; one clock net over 52 ps; slew slack -664.8 ps, capacitance slack +12.34 fF; verdict ``not met``. The
round took 2 h 17 min. The finishing stage read the same slack (42 failing setup endpoints at the slow corner, none in
hold; cell area 154,458 um2, 81% of the core) and wrote the GDS; the views stage wrote the LEF and the Liberty view at
each corner, one corner a session. The layout picture is ``runs/top_final.png``.

Why the ECO made the worst path worse
-------------------------------------

The worst path, ``u_request.port_slot[49]`` to ``u_request.credit[6]`` (-350.3 ps), runs from a north port register
over ``u_bank1`` to the spine. Read in the ECO's database (``6_eco_1.odb``) and SPEF: the register's buffer
``place12894`` (BUFx6f, x 178.6, y 394.5 um) now drives ``wire20521``, a BUFx2 that repair_design inserted for the
middle of the wire across the bank, and that the top's legalization helper then moved off the bank to its nearest
edge, right beside its driver (x 179.2, y 394.5 um; the bank spans y 224.9 to 393.4 um). The BUFx2 drives the whole
168 um crossing on M7 (58.9 fF): 370 ps of slew at its output and 971 ps at the far end (``wire14753/A``, y 223.6 um),
316 ps in the wire alone. The same happened on the south side (``wire20572`` beside ``wire14815`` at y 4.9 um, below
``u_bank5``). 159 new repeaters named ``wire*`` stand in the ECO's database.

The SPEF of the round holds 609 nets over 40 fF; the largest crossings carry 55 to 65 fF over 4 to 8 kOhm of wire.
The bank's abstract blocks M1 to M6 over its whole outline, so a top net crosses a bank on M7 alone, in one wire, with
nowhere to put a repeater; on the routing stage's result 447 pins were over the slew limit for this reason (worst
606.9 ps, ``top_signoff_before_eco``). An earlier trial had found the same class of wire in a channel
(``top_route_resistance_aware``).

The split of ``clknet_leaf_82_core_clk_regs`` divided its five sinks at their median in x: ``bank_open_valid[4]``
(x 128.5 um) went with two fill-port registers at x 7, under a new buffer at their centre (x 48.3 um), 80 um from it;
its clock pin read 70.43 ps at the typical corner in sign-off, against 60.47 ps before the ECO.

A trial of a second repair after legalization (outside make)
------------------------------------------------------------

On the same routed database (3 threads), the ECO script ran to its legalization and then, in place of detailed
routing, timed the result with estimated parasitics and repeated repair_design and legalization:

- with parasitics from the global routes the estimate read slow setup +9.7 ps and slew slack -457.7 ps after the
  ECO's repair (the extraction after routing read -350.3 ps and -664.8 ps); repair_design then stopped with
  ``RSZ-0074`` (no global route for an untouched net, ``net13707``), since the incremental session holds routes only
  for the nets it routed;
- with placement parasitics the estimate read setup -145.1 ps and slew slack -60.8 ps; one more repair_design took
  the slew slack to -40.8 ps and setup to -204.3 ps.

Neither estimate tracks the extraction on these wires, so neither was taken into the flow. The trial's count of
changed cells was wrong (it counted cells that are not PLACED), so it ran three passes where one changed nothing.

A trial of the changes now in ``flow/eco_top.tcl`` (outside make)
-----------------------------------------------------------------

Two runs of the ECO script on the routing stage's database (4 and 3 threads), each stopped after the ECO's
legalization, globally routed afresh and timed on the global routes' parasitics: one with the ECO of 02a6d0e, one
with three wrappers in the top's ECO script that remove each new buffer that repair_design or setup repair leaves over
a bank or a blockage (instead of moving it to an edge), size each buffer that drives such a net up to BUFx16f, and
split a slow clock leaf at the widest gap between its sinks in x:

- repair_design left 116 new buffers over banks or blockages; all were removed, and 61 buffer drivers sized up;
  setup repair left none;
- ``clknet_leaf_82_core_clk_regs`` split into four sinks (buffer at x 6.0 um) and ``bank_open_valid[4]`` alone
  (x 129.2 um); ``clknet_leaf_55_core_clk_regs`` into five and two;
- slew slack on the global routes: -388.7 ps (43 pins over) against -507.4 ps (44) for the ECO of 02a6d0e; setup
  +5.2 ps and hold -41.4 ps at the slow corner in both, which this estimate does not share with the extraction (the
  worst path after routing, -350.3 ps, reads over +5 ps here).

The far ends of the crossings stay at 600 to 700 ps of slew on the global routes after the change, so the wires
themselves remain to be dealt with; the change only stops the ECO from making them worse. Make has not run the ECO
with it at this commit.

What lower wire resistance would give (estimate, outside make)
--------------------------------------------------------------

The routing stage's database (before the ECO) was timed at the slow corner with the ECO's constraints (the scan
inputs' budget), once on its own SPEF and once on a copy in which every net of more than 2 kOhm and 30 fF (1,281 nets)
had its resistances halved, as a wire of twice the width would roughly give:

.. list-table::
   :header-rows: 1

   * - SPEF
     - setup
     - total negative slack
     - slew slack
     - pins over the slew limit
   * - routing stage's
     - -176.4 ps
     - -2,064.8 ps
     - -286.9 ps
     - 447
   * - resistances halved
     - -14.0 ps
     - -105.4 ps
     - -89.3 ps
     - 331
   * - resistances halved, capacitances +15%
     - -25.2 ps
     - -170.9 ps
     - -134.3 ps
     - 633

The long wires' resistance is most of the setup miss; the slew misses that remain are at the outputs of the
placement's buffers (``place*/Y``), which drive these loads and were sized on the placement's lighter estimate. The
copies scale every long net, not only those across the banks and channels, so the figures are a bound, not a plan.

Whole sign-off run
------------------

``signoff run signoff/l2pc_top.toml -j 12`` on make's final top (logs in ``build/signoff/l2pc_top``), 4,265 s, drc
included: ``SIGNOFF FAIL``. Every item of gatesim, equiv, rtl, structure, crossings, placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions and levels passed, and each
of those checks failed only on its pending row, which this commit removes; size, design, bench, coverage, mutants,
lock and goals passed. drc ran 258 rules on 394 of the die's 1,968 windows: no violation (289,537 markers in 20 rules
that stock blocks break too, which sign-off does not judge); the GDS holds every wire, via, pin and cell of the
database. ir: 1.56% (VDD, at ``u_bank3``) and 1.47% (VSS, at ``u_bank7``) against 2%. Power 292.66 mW. Open:

- slack: functional setup -350.3 ps at the slow corner (43 of 19,767 endpoints, 11.15 ns in all), -59.1 ps at the
  typical one (31 endpoints); output setup -56.1 ps from ``u_bank0/scan_out[1]`` to ``scan_out[1]`` (2 of 262
  endpoints; the flow's SDC gives the scan outputs no outside delay, sign-off's functional mode a quarter period);
  hold met at every corner, +5.3 ps at the fast corner; shift mode met;
- electrical: 169 pins over the slew limit at the slow corner (worst ``wire14755/A``, 984.8 ps against 320), 79 at
  the typical and 70 at the fast corner, in both modes;
- clocks: ``bank_open_valid[4]``, 70.43 ps against 60 at the typical corner, both modes;
- record: no row for the top in ``runs/signoff.csv``, since the run did not pass.

The project's own checks on this build
--------------------------------------

- ``make flat-timing`` (both netlists, sign-off's SPEF of each level, each bank instance with its path): FAIL in
  functional mode at the slow corner, worst setup -350.3 ps, hold +15.1 ps; paths through the bank pins read down to
  -175.4 ps (inputs of ``u_bank0``) and -104.8 ps (outputs of ``u_bank0``) in setup, and every bank's hold through its
  pins passed. Functional fast (+98.2 ps setup, +5.3 ps hold), shift slow (+22.8 ps hold) and shift fast (+8.7 ps
  hold) passed. The paths through the bank pins were not reported one by one in this run.
- ``make ir-flat``: PASS, VDD 2.407% (``u_bank3``: the top's drop at the bank's pins plus the bank's own 0.848%), VSS
  2.384% (``u_bank7``), against 3%.
- ``make scan-sim``: PASS, all 20 chains of the final top (4,945 cycles) and both chains of the bank (4,076).
- ``make xprop``: PASS, no control output unknown from 16 core cycles after reset.
- ``make targets``: PASS, 7 lines; the SLVT share of the final build is 7.6% of all cells (top 1,055 of 36,374, each
  bank 2,603 of 31,635), flat IR drop 2.41% (VDD) and 2.38% (VSS); the clock-path slew line is skipped, since no
  committed SDC sets a clock-path transition limit.

Not done here: no second ECO round, no make run of the changed ECO, and no sign-off run after the pending rows were
removed.

Make's ECO round with the changes of 224c87d
--------------------------------------------

Make's build of 224c87d (``make top-views THREADS=8 ECO_ROUNDS=1``, ECO at 12 threads, beside two CI runs for its
first 30 minutes) repaired as in the trial: both clock leaves split at the widest gap, 116 new buffers over banks or
blockages removed and 61 buffer drivers sized up, no cell moved off the banks, 666 cells new or resized. Its detailed
routing of every net again ended with no marker after seven passes (16,193, 2,983, 2,282, 82, 6, 6, 0). The round's
own timing on its extraction, against round 1 of 02a6d0e:

.. list-table::
   :header-rows: 1

   * - figure
     - 02a6d0e
     - 224c87d
   * - setup, slow corner
     - -350.3 ps
     - -247.4 ps
   * - hold, slow / fast corner
     - +15.1 / +5.3 ps
     - +13.9 / +1.8 ps
   * - clock nets over 52 ps at their register clock pins
     - 1
     - 0
   * - slew slack
     - -664.8 ps
     - -484.2 ps

Its verdict is ``not met``. The finishing stage read -247.4 ps setup (36 failing endpoints, TNS -7,182.8 ps) and
+1.8 ps hold at the fast corner, and the views stage wrote the top's views. No sign-off run has read this build.
