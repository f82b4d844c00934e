# Seafarer-L2PC

Seafarer-L2PC is the extent-compressed logical-to-physical map cache of an SSD controller. Map segments of 1,024
physical page addresses arrive from DRAM on a 256-bit fill port, a run encoder packs each one into at most 64 extents,
and eight banks keep up to 16 segments each in SRAM. A lookup port translates one logical page per cycle in 11 core
cycles, an update port changes single pages, and dirty segments leave on a 128-bit write-back port. Control and status
sit on an AHB-Lite slave. The block is built in ASAP7 at 1.0 GHz as the top level `l2pc_top` with eight placed copies
of the hardened partition `l2pc_bank`, 48 SRAM macros in all.

![routed bank partition, 110 x 168 um, signed off](runs/bank_final.png)

![routed top, 478 x 404 um, eight banks, signed off](runs/top_final.png)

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
| core clock, setup (top) | 1.0 GHz, WNS >= 0 | +15.2 ps at the slow corner (+119.3 typical, +169.1 fast) in the whole sign-off run on make's build of 61162b5 (two ECO rounds of ac36272, threshold-voltage swap at finishing); +23.0 ps in the flow's extraction; -17.4 ps on make's build of 021184b, -247.4 ps on that of 224c87d | `top_signoff_61162b5`, `top_signoff_021184b`, `top_signoff_224c87d` |
| hold, fast corner (top) | >= 0 | +3.8 ps in the whole sign-off run on make's build of 61162b5 (+5.3 ps on that of 021184b); -10.1 ps after the clock tree (33 lookup input flops) | `top_signoff_61162b5`, `top_signoff_021184b`, `top_west_edge_hold` |
| lookup latency, every bank | <= 13 cycles | 11 at banks 0 to 7 | bench `latency`, RTL, in the whole bank sign-off run |
| lookups per cycle, uncontended | >= 1.0 | 1.0 | bench `workload`, RTL |
| fill of a clean segment | <= 128 cycles | 128 | bench `workload`, RTL |
| cells per bank (estimate) | about 22,000 | 24,877 at SLOTS = 16 (29,742 at 32) | synthesis of 4fe1519 |
| top's own cells (estimate) | about 17,000 | 25,565 (25,571 at 4fe1519) | synthesis of c9cad61 |
| bank start utilization | 52% | 51.7% (core 108.000 x 166.320 um) | bank floorplan, `make targets` |
| channels between banks | <= 12 um | 11.664 um | top floorplan of 6fde356 |
| die outline | rectangle, aspect <= 1.3 | 478.224 x 403.650 um (193,035 um2), 1.18 | top floorplan of 6fde356 |
| SLVT share | <= 32% of cells | 7.6% of all cells in make's build of 61162b5 (21,904 of 289,564; top 1,080 of 36,484, bank 2,603 of 31,635); synthesis: bank 15.8%, top 7.8% | `make targets` on make's build of 61162b5 (`top_signoff_61162b5`); synthesis of c9cad61 |
| static IR drop, bank | <= 1% per rail | 0.85% (VDD), 0.92% (VSS) | whole sign-off run on `bank_fourth_clock_eco` |
| static IR drop, flat | <= 3% per rail (1% bank, 2% top) | flat (`make ir-flat`): 2.41% (VDD, `u_bank3`), 2.38% (VSS, `u_bank7`); top alone 1.56% and 1.47% against its 2%; bank 0.85% and 0.92% | `make ir-flat` on make's build of 61162b5 (`top_signoff_61162b5`), `top_power_grid` |
| clock-pin slew, typical corner | <= 60 ps | bank 44.7 ps after the clock split ECO (61.0 ps at 8 pins before it); top 38.5 ps at the worst pin (`u_writeback.chain[128]`) on make's build of 61162b5 (70.43 ps at `bank_open_valid[4]` on that of 02a6d0e, whose ECO split its leaf at the sinks' median) | whole sign-off runs on `bank_fourth_clock_eco`, `bank_fourth_finish`, `top_eco_round1` and `top_signoff_61162b5` |
| sign-off at both levels and corners | SIGNOFF PASS | bank: SIGNOFF PASS (28 checks) on make's build of 60b7306, and again on make's build of c9cad61 on a new machine; top: SIGNOFF PASS (29 checks passed; frozen, antenna, rebuilt, faults and record not applicable) on make's build of 61162b5, whole run with drc and `--record`; figures of both in `runs/signoff.csv` | `bank_assertion_rewrite`, `bank_rebuild_c9cad61`, `top_signoff_61162b5` |

The SDC sets no clock-path transition limit (`set_max_transition -clock_path`), so the project measures no clock slew
of its own; the flat timing script would read it at every clock pin if one were set.


## Status

The bank partition `l2pc_bank` is **signed off**: `make` built it from the commit 60b7306 (its synthesized netlist
that of the frozen RTL, byte for byte), and the whole run on that build ended in `SIGNOFF PASS l2pc_bank` with 28
checks, its figures equal to those in `runs/signoff.csv` (`runs/bank_assertion_rewrite.rst`). Make rebuilt it from
c9cad61 on a new machine, with the same synthesis, ECO and sign-off figures, and the whole run on that build passed
too (`runs/bank_rebuild_c9cad61.rst`). The top, and so the design, is
**signed off**: make built it from 61162b5 (two ECO rounds with the bank crossings on M7, and a threshold-voltage
swap at finishing) to its GDS and views, and the whole sign-off run on that build, drc included, ended in `SIGNOFF
PASS l2pc_top` with 29 checks passed (frozen, antenna, rebuilt, faults and record not applicable), its figures
recorded in `runs/signoff.csv` by that run (`runs/top_edge_columns.rst`; layout in `runs/top_final.png`). What stays
open is listed below; `signoff/pending` holds only the locked limits' cell counts. The figures of the top here are
of make's build of 61162b5.

Since then the flow has changed (bf5c91c): each level's timing views give setup and hold at each input as tables of
the input's transition, where they gave one value at an ideal edge, since flat timing on the build of 61162b5 missed
setup at bank 7 where sign-off on the old views met it (`runs/view_tables.rst`). The top's timing changes with it,
so **the design at the current commit is not signed off** until make's build of it is. That build started from an
empty build folder at 03081e2 (the build cache of 61162b5 was gone); its progress is under Open.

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
- The top from synthesis to GDS and its routed views: placement, the clock tree, routing, two ECO rounds that route
  every signal net again with the banks open to M7 crossings (channels and the gcell columns at the banks' edges
  closed below M7, a band of M7 closed along each bank's west and east edges, supply straps widened for the global
  route), and a threshold-voltage swap at finishing that changes no wire. The whole sign-off run on make's build of
  61162b5 ends in SIGNOFF PASS: setup +15.2 ps and hold +3.8 ps at their worst corners, no pin over the slew or
  capacitance limit (worst 315.1 ps against 320), routing clean, drc on its windows, IR drop 1.56% and 1.47% against
  2%, 292.60 mW (`runs/top_edge_columns.rst`).
- Own checks: scan shift simulation through all 20 chains, four-state reset simulation, the targets script, placement
  and floorplan checks, flat IR drop (`make ir-flat`), the threshold-voltage swap check, the merge of the timing
  views into tables (CI step `view_merge`); each is shown to fail on a damaged input.
- Make rules: every stage in one rule (the top's finishing with its threshold-voltage swap is back in
  `mk/flow_back.mk`, so make no longer warns of an overridden recipe); a backend stage's stamp holds its inputs,
  scripts and the flow's settings but not the make rules; the bank's placement stamp lists `flow/legalize.tcl`; the
  scan inputs' budget is one wrapper (`flow/scan_budget.tcl`) that the top's ECO and finishing both source.

Open:

- `make flat-timing` on make's build of 61162b5 (sign-off's extraction of both levels, each bank with its own
  SPEF): FAIL in functional mode at the slow corner, -22.4 ps from `bank_lookup_offset[6]` into
  `u_bank7/lookup_offset_q[6]` (the top's net from `place10724`, a BUFx6f, reads 396.7 ps up to the output of the
  bank's first buffer), -2.1 ps on the same bit into `u_bank3` and -1.4 ps from `scan_in[0]` into `u_bank0`; the
  bank's input budget so did not hold at banks 0, 3 and 7 when timed flat, though sign-off, which times the bank by
  its Liberty view, met it. Functional fast passed (+157.3 ps setup, +3.8 ps hold); shift slow and fast passed (hold
  +30.4 and +10.1 ps). On the same build `make targets`, `make ir-flat` (2.41% VDD, 2.38% VSS against 3%), `make
  scan-sim` (all 20 chains, 4,944 cycles at the top) and `make xprop` passed. Cause and change: the views' scalar
  constraints at an ideal edge; they are tables of the input transition since bf5c91c (on the placed bank, setup at
  320 ps lies 31.0 to 48.3 ps above that at 5 ps at the slow corner). Flat timing is to run again on the rebuild.
- The rebuild of HEAD's flow from an empty build folder (`make`, stage by stage, in this machine's build cache):
  the bank from synthesis to its routed views (07:45 to 10:40 on 8 threads) with the same synthesis (24,877
  cells), routing (no marker), ECO (+20.6 ps setup, +9.4 ps hold in the flow's extraction) and sign-off figures as
  before, and the whole bank sign-off run on it (`signoff run signoff/l2pc_bank.toml --record`, 560b375) ended in
  SIGNOFF PASS l2pc_bank with 27 checks, `runs/signoff.csv` unchanged by its record. The top: placement -54.5 ps
  (inside the write-back unit), clock tree +0.1 ps setup and -9.4 ps hold (29 lookup input flops, as before the
  change: -10.1 ps at 33), routing clean, ECO round 1 setup -9.3 ps, hold -11.6 ps at the fast corner, slew slack
  -21.7 ps (ac36272's round 1: -21.9 ps, +4.1 ps, -21.6 ps); round 2 was running when these figures were written.
  Finishing, views, the whole top sign-off run and the own checks (flat timing above all) are still to run on it
  (`runs/view_tables.rst`).
- `make signoff` has not run end to end in one go from a clean checkout; the rebuild above is make's build of every
  stage from an empty folder, but run as `make bank-views`, `make top-views` and so on across sessions.
- Thin margins at the top of 61162b5's build: the worst slew is 315.1 ps against 320 (`place11495/Y`, a spine
  buffer that drives several banks), hold +3.8 ps at the fast corner, core_clk port skew 40.5 ps against 50.
- The flow's SDC gives the scan inputs and outputs no outside delay outside sign-off; the top's ECO and finishing
  add the scan inputs' budget with `flow/scan_budget.tcl`.
- Cell counts exceed the estimates at both levels (see the table); the sizing parameter is at its smallest legal value.
- The locked limits give `cells = 44000` for the bank and `34000` for the top, twice the planned sizes of the
  specification (22,000 and 17,000), so the size check allows twice what the plan does; this is listed in
  `signoff/pending` under `locked_cells`.

## Using the repository

| command | what it does |
| --- | --- |
| `make test` | the CI checks (`.ci/run` calls it): lock, design, bench, coverage and mutants at the top, bench and coverage of the bank, the bank's flow through placement with its own checks, early sign-off of both levels, the check of the top's threshold-voltage swap (`scripts/vt_swap_check.tcl`, with its damaged case) and of the views' merge (`scripts/view_merge_check.tcl`, with its damaged case) |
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
| `scripts/` | the project's own checks: scan shift, four-state reset, flat timing, targets, placement and floorplan checks, threshold-voltage swap, views' merge |
| `model/` | Murphi models |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table (`runs.csv`), run records and layout pictures |
