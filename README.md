# Seafarer-L2PC

Seafarer-L2PC is the extent-compressed logical-to-physical map cache of an SSD controller. Map segments of 1,024
physical page addresses arrive from DRAM on a 256-bit fill port, a run encoder packs each one into at most 64 extents,
and eight banks keep up to 16 segments each in SRAM. A lookup port translates one logical page per cycle in 11 core
cycles, an update port changes single pages, and dirty segments leave on a 128-bit write-back port. Control and status
sit on an AHB-Lite slave. The block is built in ASAP7 at 1.0 GHz as the top level `l2pc_top` with eight placed copies
of the hardened partition `l2pc_bank`, 48 SRAM macros in all.

![routed bank partition, 110 x 168 um, make's build of 74ff185 with the repaired RTL](runs/bank_final.png)

![routed top, 478 x 404 um, eight banks, make's build of 61162b5, before the repairs](runs/top_final.png)

## Targets and results

The RTL was frozen at commit 4fe1519 (see the specification's section RTL freeze, which lists every change since with
its reason). The changes of b50b146, 9218b5b and 14fd929 repair faults that bench cases now show: a lookup answered
MISS before its page's update answer had left the update port, a back-to-back fill of one bank that took more than
128 cycles, AHB transfers taken after `hresetn` fell, core register read data reloaded in a core reset, and the banks'
reset input falling into a plain flop. The bank grows with them (25,822 cells in synthesis) while its outline stays
frozen. **The bank's layout figures in the table are of make's build of 74ff185**, equal in every figure to those
of make's builds of bf8b6cd, 30552cb and 6055599, whose RTL and bank flow are those of HEAD; all four were signed
off with `--record` (`bank_signoff_60a7d73`, `bank_signoff_bf8b6cd`, `bank_signoff_30552cb`,
`bank_signoff_6055599`). **The top's layout figures are of make's build of
61162b5**, the last top that was signed off, before the repairs, unless a row names another build; the top's build
of the repaired RTL has not finished (see Status). Runs are recorded in `runs/` (`runs.csv` and a record for each
run that decided something).

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, setup, slow corner (bank) | 1.0 GHz, WNS >= 0 | +16.9 ps in sign-off (+22.7 ps in the flow's extraction); +10.6 ps on the bank of 61162b5's build | whole sign-off run with `--record` on make's build of 74ff185 (`bank_signoff_60a7d73`), `bank_fourth_clock_eco` |
| hold, fast corner (bank) | >= 0 | +9.9 ps in sign-off (+9.4 ps on the bank of 61162b5's build) | `bank_signoff_60a7d73`, `bank_fourth_clock_eco` |
| core clock, setup (top) | 1.0 GHz, WNS >= 0 | +15.2 ps at the slow corner (+119.3 typical, +169.1 fast) in the whole sign-off run on make's build of 61162b5 (two ECO rounds of ac36272, threshold-voltage swap at finishing); +23.0 ps in the flow's extraction; -17.4 ps on make's build of 021184b, -247.4 ps on that of 224c87d | `top_signoff_61162b5`, `top_signoff_021184b`, `top_signoff_224c87d` |
| hold, fast corner (top) | >= 0 | +3.8 ps in the whole sign-off run on make's build of 61162b5 (+5.3 ps on that of 021184b); -10.1 ps after the clock tree (33 lookup input flops) | `top_signoff_61162b5`, `top_signoff_021184b`, `top_west_edge_hold` |
| lookup latency, every bank | <= 13 cycles | 11 at banks 0 to 7 | top's bench `latency`, RTL, in the whole top sign-off run of 61162b5 and in `make test` at HEAD |
| lookups per cycle, uncontended | >= 1.0 | 1.0 | bench `workload`, RTL |
| fill of a clean segment | <= 128 cycles | 128, also right after a fill of the same bank | bench `workload` and `fill_limits`, RTL of b50b146 |
| cells per bank (estimate) | about 22,000 | 25,822 at SLOTS = 16 (24,877 at 4fe1519; 29,742 at 32) | synthesis in make's build of 9406f20 |
| top's own cells (estimate) | about 17,000 | 25,555 (25,571 at 4fe1519) | synthesis in make's build of 9406f20 |
| bank start utilization | 52% | 52.3% in the frozen core of 108.000 x 166.320 um (51.7% at 4fe1519) | bank floorplan in make's build of 9406f20 |
| channels between banks | <= 12 um | 11.664 um | top floorplan of 6fde356 |
| die outline | rectangle, aspect <= 1.3 | 478.224 x 403.650 um (193,035 um2), 1.18 | top floorplan of 6fde356 |
| SLVT share | <= 32% of cells | 7.6% of all cells in make's build of 61162b5 (21,904 of 289,564; top 1,080 of 36,484, bank 2,603 of 31,635); synthesis: bank 15.8%, top 7.8% | `make targets` on make's build of 61162b5 (`top_signoff_61162b5`); synthesis of c9cad61 |
| static IR drop, bank | <= 1% per rail | 0.85% (VDD), 0.92% (VSS), at 37.57 mW on the bank bench's `traffic` run | `bank_signoff_60a7d73` (the same on `bank_fourth_clock_eco` at 35.7 mW on the top's workload) |
| static IR drop, flat | <= 3% per rail (1% bank, 2% top) | flat (`make ir-flat`): 2.41% (VDD, `u_bank3`), 2.38% (VSS, `u_bank7`); top alone 1.56% and 1.47% against its 2%; bank 0.85% and 0.92% | `make ir-flat` on make's build of 61162b5 (`top_signoff_61162b5`), `top_power_grid` |
| clock-pin slew, typical corner | <= 60 ps | bank 43.2 ps on make's build of 74ff185 (`bank_signoff_60a7d73`), 44.7 ps on that of 61162b5 after the clock split ECO (61.0 ps at 8 pins before it); top 38.5 ps at the worst pin (`u_writeback.chain[128]`) on make's build of 61162b5 (70.43 ps at `bank_open_valid[4]` on that of 02a6d0e, whose ECO split its leaf at the sinks' median) | whole sign-off runs on `bank_fourth_clock_eco`, `bank_fourth_finish`, `top_eco_round1` and `top_signoff_61162b5` |
| sign-off at both levels and corners | SIGNOFF PASS | bank: **SIGNOFF PASS** (27 checks passed; frozen, antenna, rebuilt, levels, goals, faults and record not applicable) on make's build of 74ff185 with the RTL and bench of 60a7d73, whole run with drc and `--record`; mutants 28 of 30 and 18 of 20 by the bank's own testbench. Top: not signed off on the repaired RTL; `make signoff` of 04b80e2 failed at the top (setup -14.6 ps, hold -0.3 ps, record), and make's build of HEAD's flow has not reached it; SIGNOFF PASS (29 checks) on make's build of 61162b5, before the repairs, whole run with drc and `--record`. Figures of both in `runs/signoff.csv` | `bank_signoff_60a7d73`, `bank_signoff_6055599`, `top_signoff_04b80e2`, `top_signoff_61162b5` |

The SDC sets no clock-path transition limit (`set_max_transition -clock_path`), so the project measures no clock slew
of its own; the flat timing script would read it at every clock pin if one were set.


## Status

**The design at the current commit is not signed off.** The bank is signed off at HEAD's RTL, and the top is not:
its layout of the repaired RTL has not finished in make's build of HEAD's flow. The last design signed off at both
levels is make's build of 61162b5 (whole runs with `SIGNOFF PASS`), which is before the repairs of b50b146, 14fd929
and 9218b5b and still has the faults that they mend.

`make signoff` from a clean checkout of 04b80e2 (flow of bf8b6cd: up to three ECO rounds, then the threshold-voltage
swap at finishing) built both levels and ended with the top not signed off (`top_signoff_04b80e2`; figures from its
failure lines, its logs are not in this repository):

- setup at the slow corner -14.6 ps, from `u_encoder.final_pending` to the enable of the clock gate
  `u_request.g_queue[1].u_queue_gate.u_icg`, 1 of 19,795 endpoints;
- hold at the fast corner -0.3 ps (-0.288 ps) in modes `func` and `shift`, from the input `lookup_req_lpa[31]` to
  `u_request.port_lookup_lpa[31]`, 1 of 19,761 endpoints;
- record: 288 excepted endpoints against the 280 recorded for 61162b5, 307.47 mW against 292.6 mW, and the setup
  slack against +15.2 ps. These are the figures of 61162b5's recorded run; they are recorded again only by a whole
  run that passes.

The top's flow now runs one ECO round (`TOP_ECO_ROUNDS` in `flow/config_top.mk`) and then, at finishing, the
threshold-voltage swap of `flow/vt_swap.tcl`. The swap may also take the register that launches a path (never a
clock gate), leaves out a cell through which fast hold is thinner than 10 ps, undoes an iteration that takes hold
below 5 ps, swaps the cells of the thinnest hold paths one flavour down where setup through them keeps 55 ps, judges
slew 10% below its limit, and takes the drivers of clock leaves over 52 ps at the slow corner one flavour up where
timing allows. It has run only in scratch trials on the bank's databases (`runs.csv`), never on the top's routed
database, so whether it closes the failures above is not known.

Make's build of 6055599 from an empty build folder on a new machine (the flow of 64c7203; 6055599 changes only
comments) gave:

- Bank: every figure equals those of the builds of 74ff185, bf8b6cd and 30552cb (synthesis 25,822 cells, the frozen
  core at 52.3%, routing clean, two ECO rounds met with slow setup +22.7 ps, fast hold +9.9 ps and slew slack
  +5.1 ps in the flow's extraction, 10,124 um2 of cells), 3 h 56 min on 8 threads. Its whole sign-off run with
  `--record` ended in **SIGNOFF PASS** (27 checks) with the figures of `bank_signoff_60a7d73`
  (`bank_signoff_6055599`, 28 min at `-j 4`): setup +16.9 ps, hold +9.9 ps, 37.57 mW.
- Top: synthesis (25,555 cells), placement (-50.8 ps) and clock tree (-8.2 ps setup, -8.4 ps hold at 33 endpoints)
  equal those of the earlier builds. Routing reached detailed routing (its second repair on the open banks' global
  routes ended at slew slack +19.1 ps, as in the builds of bf8b6cd and 30552cb); the work stopped before it ended
  (`top_build_6055599_route`).
- Missing for the top: routing, the one ECO round, finishing with the swap, the hand-off views (`make views`), the
  whole sign-off run with `--record`, and the own checks on that build (flat timing across both levels at both
  corners with the bank's SRAM derate, scan shift simulation, four-state reset, targets, flat IR drop).
- At HEAD the bench, coverage and mutants pass at both levels, and CI (`make test`) passes on a clean clone of
  6055599, the commit before this README's (12 passed, 0 failed, 14 min).

Closed:

- Specification, interface, integration notes and the design review table, with the second review's six cases
  settled; the documents state the repaired behaviour (collision order of a lookup behind an update, back-to-back
  fills, the AHB slave around a fabric reset, the banks' reset synchronizers, the hand-off SDC of each mode).
- RTL of both levels at full size, eight banks of 16 slots and 48 SRAM macros; the die outline and the bank's core
  are fixed from the frozen bank (`flow/config_bank.mk`).
- Murphi models of the slot protocol and of the bank pipeline (`make model`, outside CI).
- Self-checking testbenches: the top's twelve runs and the bank's five at its own ports, all passing on the RTL at
  HEAD, each repaired fault with a case that fails on the RTL before its repair; coverage of lines and branches
  passes at both levels and runs in CI; mutants at the top 30 of 30 (control 20 of 20), at the bank 28 of 30
  (control 18 of 20).
- The bank at HEAD's RTL, from synthesis to GDS and views, signed off with `--record` (`bank_signoff_60a7d73`).
- Constraints of both levels in modes `func` and `shift`, sign-off configurations, CI (`make test`); `make views`
  hands off each level's committed SDC for both modes, and flat timing applies the bank's SRAM derate.
- On make's build of 61162b5 (before the repairs): both levels from synthesis to GDS and views, each with a whole
  sign-off run ending in SIGNOFF PASS (bank 28 checks, top 29) (`runs/bank_rebuild.rst`,
  `runs/top_edge_columns.rst`).
- Own checks: scan shift simulation through all 20 chains, four-state reset simulation, the targets script, placement
  and floorplan checks, flat IR drop (`make ir-flat`), the threshold-voltage swap check, the merge of the timing
  views into tables (CI step `view_merge`), and flat timing's refusal of a bank SDC without the SRAM derate (`make
  flat-timing-derate-bad`, run at 9fc6b0b); each is shown to fail on a damaged input.
- Make rules: every stage in one rule; a backend stage's stamp holds its inputs, scripts and the flow's settings.

Open:

- The top's layout of the repaired RTL: routing, the ECO round, finishing with the new swap, views, its whole
  sign-off run with `--record`, and the own checks on that build. Until then the design at HEAD is not signed off,
  no top figure in the table is of HEAD's RTL, and `make signoff` fails at the top as it did on 04b80e2 (setup
  -14.6 ps, hold -0.3 ps, record) unless the new swap closes it.
- Flat timing last ran on make's build of 61162b5 and failed at the slow corner (-22.4 ps into `u_bank7`), because
  the views then gave scalar setup and hold at an ideal edge; they are tables of the input transition since bf5c91c
  (`runs/view_tables.rst`), and flat timing now also applies the bank's SRAM derate, which its earlier runs left out.
- The bank's power (37.57 mW) is taken from the `traffic` run of its own testbench, not from the top's workload, so
  it is not the activity of the stated throughput. A second mutant draw (`--seed 7`) of the bank caught 25 of 30,
  below the bar; its survivors were not followed up (`runs/bank_mutants.rst`).
- `make signoff` has run end to end from a clean checkout only on 04b80e2, where it failed at the top (see Status).
  In make's build of bf8b6cd the bank took 2 h 1 min from an empty build folder on 8 threads, the top's synthesis to
  clock tree 32 min, its routing stage 80 min and each ECO round 69 to 73 min on 12 threads, since every round routes
  all signal nets again; in make's builds of 30552cb and 6055599, on slower machines, the bank took 3 h 52 min and
  3 h 56 min and the top's floorplan to clock tree 38 and 37 min, so the whole chain from an empty build folder does
  not fit in one working session there.
- Thin margins: the bank's worst slew is 314.9 ps against 320; at the top of 61162b5's build the worst slew is 315.1
  ps against 320, hold +3.8 ps at the fast corner, core_clk port skew 40.5 ps against 50.
- The flow's SDC gives the scan inputs and outputs no outside delay outside sign-off; the top's routing, ECO and
  finishing add the scan inputs' budget with `flow/scan_budget.tcl`.
- Cell counts exceed the estimates at both levels (see the table); the sizing parameter is at its smallest legal value.
- The locked limits give `cells = 44000` for the bank and `34000` for the top, twice the planned sizes of the
  specification (22,000 and 17,000), so the size check allows twice what the plan does; this is listed in
  `signoff/pending` under `locked_cells`.
- The item of the fill requester rule that asks the requester to wait for an earlier fill's status in one case (see
  the interface, Fill port) has no bench case, and the message model runs one fill at a time, so it is not checked.

## Using the repository

| command | what it does |
| --- | --- |
| `make test` | the CI checks (`.ci/run` calls it): lock, design, bench, coverage and mutants at both levels, the bank's flow through placement with its own checks, early sign-off of both levels, the check of the top's threshold-voltage swap (`scripts/vt_swap_check.tcl`, with its damaged case) and of the views' merge (`scripts/view_merge_check.tcl`, with its damaged case) |
| `make bank`, `make top` | one level through its stages, each saved as a database in `build/LEVEL/` |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` on both levels and the project's own checks |
| `make views` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, and the SDC of each mode) in `build/views/` |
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
