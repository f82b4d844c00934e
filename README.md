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
| core clock, setup (top) | 1.0 GHz, WNS >= 0 | -17.4 ps at the slow corner (2 of 19,767 endpoints; typical and fast met) in the whole sign-off run on make's final top of 021184b after two ECO rounds with the bank crossings on M7; -247.4 ps (-20.6 ps typical) on that of 224c87d after one round; -79.2 ps in the routing stage's extraction before the ECO (5f3581d); +4.7 ps placed (ideal clocks), 0.0 ps after the clock tree | `top_signoff_021184b`, `top_signoff_224c87d`, `top_route_5f3581d`, `top_west_edge_hold` |
| hold, fast corner (top) | >= 0 | +5.3 ps in the whole sign-off run on make's final top of 021184b (+1.8 ps on that of 224c87d); -10.1 ps after the clock tree (33 lookup input flops) | `top_signoff_021184b`, `top_signoff_224c87d`, `top_west_edge_hold` |
| lookup latency, every bank | <= 13 cycles | 11 at banks 0 to 7 | bench `latency`, RTL, in the whole bank sign-off run |
| lookups per cycle, uncontended | >= 1.0 | 1.0 | bench `workload`, RTL |
| fill of a clean segment | <= 128 cycles | 128 | bench `workload`, RTL |
| cells per bank (estimate) | about 22,000 | 24,877 at SLOTS = 16 (29,742 at 32) | synthesis of 4fe1519 |
| top's own cells (estimate) | about 17,000 | 25,565 (25,571 at 4fe1519) | synthesis of c9cad61 |
| bank start utilization | 52% | 51.7% (core 108.000 x 166.320 um) | bank floorplan, `make targets` |
| channels between banks | <= 12 um | 11.664 um | top floorplan of 6fde356 |
| die outline | rectangle, aspect <= 1.3 | 478.224 x 403.650 um (193,035 um2), 1.18 | top floorplan of 6fde356 |
| SLVT share | <= 32% of cells | 7.6% of all cells in make's final build (top 2.9%, bank 8.2%); synthesis: bank 15.8%, top 7.8% | `make targets` on make's final top of 224c87d (`top_signoff_224c87d`); synthesis of c9cad61 |
| static IR drop, bank | <= 1% per rail | 0.85% (VDD), 0.92% (VSS) | whole sign-off run on `bank_fourth_clock_eco` |
| static IR drop, flat | <= 3% per rail (1% bank, 2% top) | flat (`make ir-flat`): 2.41% (VDD, `u_bank3`), 2.38% (VSS, `u_bank7`); top alone 1.56% and 1.47% against its 2%; bank 0.85% and 0.92% | `make ir-flat` on make's final top of 224c87d (`top_signoff_224c87d`), `top_power_grid` |
| clock-pin slew, typical corner | <= 60 ps | bank 44.7 ps after the clock split ECO (61.0 ps at 8 pins before it); top 37.8 ps at the worst pin on make's final top of 224c87d (70.43 ps at `bank_open_valid[4]` on that of 02a6d0e, whose ECO split its leaf at the sinks' median) | whole sign-off runs on `bank_fourth_clock_eco`, `bank_fourth_finish`, `top_eco_round1` and `top_signoff_224c87d` |
| sign-off at both levels and corners | SIGNOFF PASS | bank: SIGNOFF PASS (28 checks) on make's build of 60b7306, and again on make's build of c9cad61 on a new machine, figures in `runs/signoff.csv`; top: SIGNOFF FAIL on make's final top of 021184b after two ECO rounds (whole run with drc): 26 checks passed, routing failed (2 M6 shorts at a bank's edge), slack (-17.4 ps), electrical (78 pins over the slew limit at the slow corner) and record open; on that of 224c87d: 26 passed, slack (-247.4 ps), electrical (159 pins) and record open | `bank_assertion_rewrite`, `bank_rebuild_c9cad61`, `top_signoff_021184b`, `top_signoff_224c87d` |

The SDC sets no clock-path transition limit (`set_max_transition -clock_path`), so the project measures no clock slew
of its own; the flat timing script would read it at every clock pin if one were set.


## Status

The bank partition `l2pc_bank` is **signed off**: `make` built it from the commit 60b7306 (its synthesized netlist
that of the frozen RTL, byte for byte), and the whole run on that build ended in `SIGNOFF PASS l2pc_bank` with 28
checks, its figures equal to those in `runs/signoff.csv` (`runs/bank_assertion_rewrite.rst`). Make rebuilt it from
c9cad61 on a new machine, with the same synthesis, ECO and sign-off figures, and the whole run on that build passed
too (`runs/bank_rebuild_c9cad61.rst`). The top, and so the design, is **not signed off**: make built it from
021184b to its GDS and views with two ECO rounds, and the whole sign-off run on that build failed routing (two M6
shorts) and left slack (-17.4 ps at 2 endpoints), electrical (78 pins) and record open (`runs/top_bank_crossings.rst`;
layout of that build in `runs/top_final.png`); every item that
is open stands in `signoff/pending` with its cause.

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

- The top's timing. Make built the top from 021184b to its GDS and views with two ECO rounds (`make top-views
  ECO_ROUNDS=2`), and the whole sign-off run on it, drc included, ended in SIGNOFF FAIL with 26 checks passed,
  routing failed on two M6 shorts (below) and slack, electrical and record open; drc passed on its windows; slack:
  functional setup -17.4 ps at the slow corner at 2 of 19,767 endpoints (worst `u_bank0/lookup_hold` to
  `lookup_req_ready`), the typical and fast corners, hold (+5.3 ps at the fast corner), output setup and shift mode
  met; electrical: 78 pins over the slew limit at the slow corner (worst `output14310/A`, 483.2 ps against 320), 28
  at the typical and 27 at the fast corner; record open (`runs/top_bank_crossings.rst`). On make's build of 224c87d
  the same run read -247.4 ps and 159 pins. The cause found there: the global router gives a block instance's area
  no M7 capacity, so every crossing between the north or south strip and the spine ran down a channel's edge on M3
  or M5 (`net14749`: 9.0 kOhm, 804 ps of slew). Since 021184b the top's ECO routes every net globally again with the
  banks shown to the router as core cells (their obstructions on M1 to M6 still honoured), each M7 supply strap
  widened by a wire's spacing (a trial had put two crossings in the 128 nm gap between a bank's straps, where the
  router's last two markers stayed), and the channels between the banks closed on M2, M3 and M5; 135 nets then
  crossed a bank on M7. Both rounds of 021184b ended with two M6 shorts at the west edge of `u_bank1`, where two
  nets from buffers in the channel dropped from M7 to M6 in the gcell column just inside the bank. 84e3bb3 closes M7
  for that global route in a band of two gcells along each bank's west and east edges; a global route of round 1's
  database with it left no guide below M7 inside a bank (estimated slew slack -45.1 to -32.2 ps), but make has not
  built it: the build in the cache and every figure above are of 021184b. Next: make's rounds of 84e3bb3, then the
  last slew misses (long nets from the spine to the strips that still run on low layers) by ECO on the routed
  database. `flow/config.mk` keeps three rounds.
- Make's build of the top before 02a6d0e: since 5f3581d the top's tree relays far tree loads through a buffer at
  their centre and repairs hold with the HB4xp67 delay cell before BUFx2 (4,852 hold buffers, setup 0.0 ps and hold
  -10.1 ps after the tree), global routing without overflow at a track reserve of 0.15, and detailed routing clean
  after six passes (`runs/top_west_edge_hold.rst`, `runs/top_fence_legalization.rst`). Since fdc6381 the top's ECO
  times the scan inputs with sign-off's functional budget, which the flow's SDC leaves out; since 971dcf3 it routes
  every signal net again from its global routes, as the incremental routing of the changed nets stopped on pins
  without access point (`runs/top_eco_access_stops.rst`); since fc01bd1 make keeps an ECO round that ended under the
  same stamp. The flow's SDC still gives the scan inputs and outputs no outside delay outside sign-off.
- `make flat-timing` on make's final top of 224c87d (sign-off's extraction of both levels): FAIL in functional mode
  at the slow corner (-247.4 ps; paths through the bank pins down to -72.1 ps on the input side at `u_bank0` and
  -39.7 ps on the output side, at banks 0, 3, 4 and 7); functional fast (+64.4 ps setup, +1.8 ps hold), shift slow
  and shift fast passed. On the same build `make ir-flat` passed (2.41% VDD at `u_bank3`, 2.38% VSS at `u_bank7`,
  against 3%), and `make scan-sim` (all 20 chains, 4,945 cycles at the top), `make xprop` and `make targets` passed.
  None of these was run on make's build of 021184b.
- `make signoff` has not run end to end from a clean checkout; the top has no row in `runs/signoff.csv`.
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
