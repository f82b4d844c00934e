# Seafarer-L2PC

Seafarer-L2PC is the extent-compressed logical-to-physical map cache of an SSD controller. Map segments of 1,024
physical page addresses arrive from DRAM on a 256-bit fill port, a run encoder packs each one into at most 64 extents,
and eight banks keep up to 16 segments each in SRAM. A lookup port translates one logical page per cycle in 11 core
cycles, an update port changes single pages, and dirty segments leave on a 128-bit write-back port. Control and status
sit on an AHB-Lite slave. The block is built in ASAP7 at 1.0 GHz as the top level `l2pc_top` with eight placed copies
of the hardened partition `l2pc_bank`, 48 SRAM macros in all.

![routed bank partition, 110 x 168 um, signed off](runs/bank_final.png)

## Targets and results

The RTL is frozen at commit 4fe1519 (see the specification's section RTL freeze). Two changes since are listed there
with their reasons: the top's bank reset at power-up (6fde356) and a condition in the bank arbiter's assertions
(19f79d3), which synthesis drops, so that the bank synthesizes to the frozen netlist byte for byte. Figures come from
the runs named in the table, on the commit that each names; runs are recorded in `runs/` (`runs.csv` and a record for
each run that decided something).

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, setup, slow corner (bank) | 1.0 GHz, WNS >= 0 | +10.6 ps in sign-off (+20.6 ps in the flow's extraction) | `bank_fourth_clock_eco` (51ac956), whole sign-off run on it |
| hold, fast corner (bank) | >= 0 | +9.4 ps in sign-off | `bank_fourth_clock_eco` (51ac956) |
| core clock, setup (top) | 1.0 GHz, WNS >= 0 | +4.7 ps placed (ideal clocks), 0.0 ps after the clock tree and -3.2 ps at global route after repair (make's build of 5f3581d on the placement of db64cd7); db64cd7: -0.2 ps after the tree, +10.6 ps at global route after repair; -106.7 ps in the whole sign-off run on the first routed trial (no ECO) | `top_west_edge_hold`, `top_fence_legalization`, `top_signoff_trial` |
| hold, fast corner (top) | >= 0 | -10.1 ps after the clock tree (33 lookup input flops) and +10.0 ps at global route after repair (make's build of 5f3581d); db64cd7: -13.1 ps after the tree, +9.7 ps at global route after repair; -19.5 ps in the whole run on the first routed trial | as above |
| lookup latency, every bank | <= 13 cycles | 11 at banks 0 to 7 | bench `latency`, RTL, in the whole bank sign-off run |
| lookups per cycle, uncontended | >= 1.0 | 1.0 | bench `workload`, RTL |
| fill of a clean segment | <= 128 cycles | 128 | bench `workload`, RTL |
| cells per bank (estimate) | about 22,000 | 24,877 at SLOTS = 16 (29,742 at 32) | synthesis of 4fe1519 |
| top's own cells (estimate) | about 17,000 | 25,565 (25,571 at 4fe1519) | synthesis of c9cad61 |
| bank start utilization | 52% | 51.7% (core 108.000 x 166.320 um) | bank floorplan, `make targets` |
| channels between banks | <= 12 um | 11.664 um | top floorplan of 6fde356 |
| die outline | rectangle, aspect <= 1.3 | 478.224 x 403.650 um (193,035 um2), 1.18 | top floorplan of 6fde356 |
| SLVT share | <= 32% of cells | bank 15.8%, top 7.8% (synthesis) | synthesis of c9cad61 |
| static IR drop, bank | <= 1% per rail | 0.85% (VDD), 0.92% (VSS) | whole sign-off run on `bank_fourth_clock_eco` |
| static IR drop, flat | <= 3% per rail (1% bank, 2% top) | top: 1.56% (VDD), 1.47% (VSS) against its 2% in the sign-off run on the routed top of 5f3581d before its ECO (trial finish); bank 0.85% and 0.92%; `make ir-flat` not run on a routed top | `top_signoff_before_eco`, `top_power_grid` |
| clock-pin slew, typical corner | <= 60 ps | bank 44.7 ps after the clock split ECO (61.0 ps at 8 pins before it) | whole sign-off runs on `bank_fourth_clock_eco` and `bank_fourth_finish` |
| sign-off at both levels and corners | SIGNOFF PASS | bank: SIGNOFF PASS (28 checks) on make's build of 60b7306, and again on make's build of c9cad61 on a new machine, figures in `runs/signoff.csv`; top: not signed off; on the routed top of 5f3581d before its ECO (trial finish, every check but drc) all items of 25 checks passed and slack, electrical, clocks and record stay open | `bank_assertion_rewrite`, `bank_rebuild_c9cad61`, `top_signoff_before_eco` |

The SDC sets no clock-path transition limit (`set_max_transition -clock_path`), so the project measures no clock slew
of its own; the flat timing script would read it at every clock pin if one were set.


## Status

The bank partition `l2pc_bank` is **signed off**: `make` built it from the commit 60b7306 (its synthesized netlist
that of the frozen RTL, byte for byte), and the whole run on that build ended in `SIGNOFF PASS l2pc_bank` with 28
checks, its figures equal to those in `runs/signoff.csv` (`runs/bank_assertion_rewrite.rst`). Make rebuilt it from
c9cad61 on a new machine, with the same synthesis, ECO and sign-off figures, and the whole run on that build passed
too (`runs/bank_rebuild_c9cad61.rst`). The top, and so the design, is **not signed off**: every item that is open
stands in `signoff/pending` with its cause.

Closed:

- Specification, interface, integration notes and the design review table, with the second review's six cases settled.
- RTL of both levels at full size, eight banks of 16 slots and 48 SRAM macros, frozen at 4fe1519; the die outline is
  fixed from the frozen bank.
- Murphi models of the slot protocol and of the bank pipeline (`make model`, outside CI).
- Self-checking testbench: twelve runs, all passing on the RTL; coverage of lines and branches passes at both levels
  and runs in CI; mutants pass at the top (27 of 30, control 17 of 20) and with the bank alone mutated.
- Constraints of both levels in modes `func` and `shift`, sign-off configurations, CI (`make test`).
- The bank from synthesis to GDS and its routed views (LEF, GDS, Liberty at each corner, each view written in a run
  with one corner loaded, from an SDC without a driving cell). The whole sign-off run on it (`signoff run
  signoff/l2pc_bank.toml`, both modes, slow, typical and fast corners) ends in SIGNOFF PASS with all 28 checks, and
  its figures stand in `runs/signoff.csv`, which `signoff run --record` writes. The bank's routing stage ran at
  commit b09dd70 and its ECO at 51ac956; `make` routed it again with the script of 00b0275, which reproduced the same
  netlist, routes (no marker), ECO (+20.6 ps setup, +9.4 ps hold in the flow's extraction) and byte-identical views,
  and the whole run on that build passed as well (`runs/bank_rebuild.rst`).
- Own checks: scan shift simulation through all 20 chains, four-state reset simulation, the targets script, placement
  and floorplan checks, flat IR drop (`make ir-flat`); each is shown to fail on a damaged input.

Open:

- The top is routed in make's build (5f3581d), not yet through its timing ECO, GDS and views. Since db64cd7 the
  top's fences bind global placement only (`runs/top_fence_legalization.rst`); make's build of db64cd7 then
  overflowed in global routing at the west pin edge, where the clock tree stage's hold repair had put 1,988 of its
  8,370 BUFx2 next to the fill flops (`runs/top_west_edge_hold.rst`). Since 5f3581d the top's tree relays far tree
  loads through a buffer at their centre and repairs hold with the HB4xp67 delay cell before BUFx2: 4,852 hold
  buffers, setup 0.0 ps and hold -10.1 ps after the tree (33 lookup inputs), global routing without overflow at a
  track reserve of 0.15, and detailed routing clean after six passes (1 h 14 min).
- The top's timing ECO (`runs/top_eco_access_stops.rst`). Since fdc6381 it times the scan inputs with sign-off's
  functional budget of a quarter period, which the flow's SDC leaves out (sign-off's worst path, -164.2 ps from
  `scan_in[18]`, read +73.6 ps in the flow); its first round then read -161.5 ps setup, +0.6 ps hold and -286.9 ps
  slew slack on the routed top, and repaired it (247 buffers for 742 slew violations, 141 hold buffers, two clock
  nets split). Its detailed routing of the changed nets, with the other routes kept, stopped on a pin without access
  point (`DRT-1231`) in pass 2 of each of three attempts, on cells the ECO had not touched, and its markers grew from
  attempt to attempt. Since 971dcf3 the top's ECO routes every signal net again from its global routes; make's run of
  it passed pass 2 without a stop (markers 16,096, 3,055, 2,132 after passes 0 to 2, against the routing stage's
  15,497, 2,816, 2,255) and had not ended at this commit. Each round takes over an hour, and make runs up to three; since fc01bd1 make
  keeps a round that ended under the same stamp, so that a stopped build goes on from the next round.
- Sign-off checks on the routed top before its ECO, finished outside make (`runs/top_signoff_before_eco.rst`, every
  check but drc; a trial, not the design's figures): the items of structure, equiv, antenna, placement, lvs, grid,
  macros, crossings, power, rtl, gatesim, parasitics, corners, ir (1.56% and 1.47% against 2%), exceptions,
  constrained and sdc all passed, and each of those checks failed only on its stale pending row; slack (setup
  -164.2 ps at the slow corner, 43 endpoints, worst a 298 ps wire from `scan_in[18]` to the first flop of its chain
  in the north strip, which the flow timed without the scan inputs' budget; hold met), electrical (447 pins over the slew limit at the slow corner) and clocks (one pin at
  60.47 ps against 60) stay open; levels passed its items too, mutants and goals passed, record is open (no row
  for the top), and drc was not run on it.
- The first whole sign-off run of the top, on the first routed trial (`runs/top_signoff_trial.rst`), is superseded
  by the run above except for drc (23 markers in M4 rules at the banks' edges, from the placed bank's abstract that
  the trial was floorplanned with).
- The lookup inputs' hold at the fast corner: their window is nearly closed at the north branch's balance, since its
  delay lies more in wires and large cells than the register tree's (`runs/top_clock_north.rst`).
- Static IR drop at the top: with the grid of 8e78872, the sign-off run on the routed top before its ECO read 1.56%
  (VDD) and 1.47% (VSS) against 2% (`runs/top_signoff_before_eco.rst`); the grid's new straps and vias have not been
  through drc.
- No flat timing with parasitics (`make flat-timing`), no flat IR drop (`make ir-flat`), no hand-off views of the top
  (`make views`), and `make signoff` has not run end to end.
- Cell counts exceed the estimates at both levels (see the table); the sizing parameter is at its smallest legal value.
- The locked limits give `cells = 44000` for the bank and `34000` for the top, twice the planned sizes of the
  specification (22,000 and 17,000), so the size check allows twice what the plan does; this is listed in
  `signoff/pending` under `locked_cells`.

## Using the repository

| command | what it does |
| --- | --- |
| `make test` | the CI checks (`.ci/run` calls it): lock, design, bench, coverage and mutants at the top, bench and coverage of the bank, the bank's flow through placement with its own checks, early sign-off of both levels |
| `make bank`, `make top` | one level through its stages, each saved as a database in `build/LEVEL/` |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` on both levels and the project's own checks |
| `make views` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/views/` |
| `make model` | the Murphi models of the slot protocol and the bank pipeline (outside CI) |

The project needs the machine's `signoff` command, which is its sign-off, and Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). `make
model` needs Debian's `rumur`. `build/` is local: link it to a cache folder if you like.

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | self-checking testbench, reference model, test inputs |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/`, `mk/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `signoff/` | sign-off configurations, locked limits, open items (`pending`) |
| `scripts/` | the project's own checks: scan shift, four-state reset, flat timing, targets, placement and floorplan checks |
| `model/` | Murphi models |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table (`runs.csv`), run records and layout pictures |
