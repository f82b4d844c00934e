# Seafarer-L2PC

Seafarer-L2PC is the extent-compressed logical-to-physical map cache of an SSD controller. Map segments of 1,024
physical page addresses arrive from DRAM on a 256-bit fill port, a run encoder packs each one into at most 64 extents,
and eight banks keep up to 16 segments each in SRAM. A lookup port translates one logical page per cycle in 11 core
cycles, an update port changes single pages, and dirty segments leave on a 128-bit write-back port. Control and status
sit on an AHB-Lite slave. The block is built in ASAP7 at 1.0 GHz as the top level `l2pc_top` with eight placed copies
of the hardened partition `l2pc_bank`, 48 SRAM macros in all.

![routed bank partition, 110 x 168 um, signed off](runs/bank_final.png)

## Targets and results

The RTL is frozen at commit 4fe1519 (see the specification's section RTL freeze); one change to the top since, at
6fde356, is listed there with its reason (the banks' reset at power-up). The bank's RTL is that of 4fe1519. Figures come from the runs named in
the table, on the commit that each names; runs are recorded in `runs/` (`runs.csv` and a record for each run that
decided something).

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, setup, slow corner (bank) | 1.0 GHz, WNS >= 0 | +10.6 ps in sign-off (+20.6 ps in the flow's extraction) | `bank_fourth_clock_eco` (51ac956), whole sign-off run on it |
| hold, fast corner (bank) | >= 0 | +9.4 ps in sign-off | `bank_fourth_clock_eco` (51ac956) |
| core clock, setup (top) | 1.0 GHz, WNS >= 0 | -70.4 ps placed (ideal clocks), +0.1 ps after the clock tree (make's build of 54b33ba); a trial on an earlier placement: -51.7 ps at global route after repair; -106.6 ps routed in the first routed trial, before the channels were kept plain | `top_clock_tree` (54b33ba), `top_route_fifth`, `top_route_fourth` |
| hold, fast corner (top) | >= 0 | -13.5 ps after the clock tree at 10 endpoints (make's build); +0.5 ps at global route after repair (trial); -19.1 ps routed in the first routed trial | as above |
| lookup latency, every bank | <= 13 cycles | 11 at banks 0 to 7 | bench `latency`, RTL, in the whole bank sign-off run |
| lookups per cycle, uncontended | >= 1.0 | 1.0 | bench `workload`, RTL |
| fill of a clean segment | <= 128 cycles | 128 | bench `workload`, RTL |
| cells per bank (estimate) | about 22,000 | 24,877 at SLOTS = 16 (29,742 at 32) | synthesis of 4fe1519 |
| top's own cells (estimate) | about 17,000 | 25,571 | synthesis of 4fe1519 |
| bank start utilization | 52% | 51.7% (core 108.000 x 166.320 um) | bank floorplan, `make targets` |
| channels between banks | <= 12 um | 11.664 um | top floorplan of 6fde356 |
| die outline | rectangle, aspect <= 1.3 | 478.224 x 403.650 um (193,035 um2), 1.18 | top floorplan of 6fde356 |
| SLVT share | <= 32% of cells | bank 15.8%, top 8.0% (synthesis) | synthesis of 4fe1519 |
| static IR drop, bank | <= 1% per rail | 0.85% (VDD), 0.92% (VSS) | whole sign-off run on `bank_fourth_clock_eco` |
| static IR drop, flat | <= 3% per rail (1% bank, 2% top) | not measured: the top has no routed layout | `make ir-flat` needs both sign-off runs |
| clock-pin slew, typical corner | <= 60 ps | bank 44.7 ps after the clock split ECO (61.0 ps at 8 pins before it) | whole sign-off runs on `bank_fourth_clock_eco` and `bank_fourth_finish` |
| sign-off at both levels and corners | SIGNOFF PASS | bank: SIGNOFF PASS (28 checks), figures in `runs/signoff.csv`; top: not run | `signoff run signoff/l2pc_bank.toml` on `bank_fourth_clock_eco` |

The SDC sets no clock-path transition limit (`set_max_transition -clock_path`), so the project measures no clock slew
of its own; the flat timing script would read it at every clock pin if one were set.


## Status

The bank partition `l2pc_bank` is **signed off**: `make` built it again from the commit 00b0275 (its RTL that of
4fe1519; the routing script changed for the top's sake), the build reproduced the signed-off figures, and the whole
run on it ended in `SIGNOFF PASS l2pc_bank` with 28 checks, its figures equal to those in `runs/signoff.csv`. The top,
and so the design, is **not signed off**: every item that is open stands in `signoff/pending` with its cause.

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

- The top is placed (the channels between banks kept plain, the AHB slave and registers fenced in the spine) and has
  its clock tree in make's build (+0.1 ps setup, -13.5 ps hold) and its global route (-2.5 ps setup, -61.5 ps hold
  after repair); its detailed routing was in its second pass (9,720 markers) when this was written, and its ECO, GDS,
  views and the whole sign-off run at the top are not done. A trial on an earlier placement reached 5,653 markers
  after five passes (`runs/top_route_fifth.rst`); the first routed trial ended with no marker once the bank origins
  were put on the top's track grid (`runs/top_route_fourth.rst`).
- Gate-level simulation of the top fails at the first edge on a bank arbiter assertion, because the bank's reset
  register starts unknown and the bank's frozen RTL checks its assertions whenever that register reads released. The
  fix in the bank passed every run, but any edit of the bank's RTL resynthesizes the bank, and the new netlist did not
  route (`runs/bank_resynthesis_trials.rst`), so the fix was withdrawn; it needs a bank flow that routes the new
  netlist.
- Because the top is not routed: no top GDS, no whole sign-off run at the top, no flat timing with parasitics
  (`make flat-timing`), no flat IR drop (`make ir-flat`), no hand-off views of the top (`make views`), and `make
  signoff` has not run end to end.
- Cell counts exceed the estimates at both levels (see the table); the sizing parameter is at its smallest legal value.
- The locked limits give `cells = 44000` for the bank and `34000` for the top, twice the planned sizes of the
  specification (22,000 and 17,000), so the size check allows twice what the plan does; this is listed in
  `signoff/pending` under `locked_cells`.
- Top timing paths known from placement: `update_rsp_status` to its output port (-69.6 ps, ideal clocks), whose port
  net also feeds the event counters in the spine; the write-back grant to `bank_writeback_ready` in earlier placements.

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
