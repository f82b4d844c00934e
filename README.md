# Seafarer-L2PC

Seafarer-L2PC is the extent-compressed logical-to-physical map cache of an SSD controller. Map segments of 1,024
physical page addresses arrive from DRAM on a 256-bit fill port, a run encoder packs each one into at most 64 extents,
and eight banks keep up to 16 segments each in SRAM. A lookup port translates one logical page per cycle in 11 core
cycles, an update port changes single pages, and dirty segments leave on a 128-bit write-back port. Control and status
sit on an AHB-Lite slave. The block is built in ASAP7 at 1.0 GHz as the top level `l2pc_top` with eight placed copies
of the hardened partition `l2pc_bank`, 48 SRAM macros in all.

![routed bank partition, 110 x 168 um](runs/bank_final.png)

## Targets and results

Figures come from the runs named in the table, on commit 29d0b6f unless the run names another. Runs are recorded in
`runs/` (`runs.csv` and a record for each run that decided something).

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner, setup (bank) | 1.0 GHz, WNS >= 0 | +3.0 ps routed and extracted; +126.6 ps placed | `bank_finish` (0e2b588, bank RTL before 3c3f626); placement of 0266be6 |
| core clock, setup (top) | 1.0 GHz, WNS >= 0 | -40.0 ps placed, ideal clocks; -65.2 ps after the clock tree with an estimated bank view | top placement of 0266be6; `top_clock_tree` (89e1512) |
| hold, fast corner (bank) | >= 0 | +4.9 ps routed and extracted | `bank_finish` (0e2b588) |
| lookup latency, every bank | <= 13 cycles | 11 at banks 0 to 7 | bench `latency`, RTL |
| lookups per cycle, uncontended | >= 1.0 | 1.0 | bench `workload`, RTL |
| fill of a clean segment | <= 128 cycles | 128 | bench `workload`, RTL |
| cells per bank (estimate) | about 22,000 | 24,877 at SLOTS = 16 (29,742 at 32) | synthesis |
| top's own cells (estimate) | about 17,000 | 25,571 | synthesis |
| bank start utilization | 52% | 51.7% (core 108.0 x 166.32 um) | bank floorplan, `make targets` |
| channels between banks | <= 12 um | 11.988 um | top floorplan, `make targets` |
| die outline | rectangle, aspect <= 1.3 | 478.764 x 403.650 um, 1.19 | top floorplan |
| SLVT share | <= 32% of cells | bank 15.8%, top 8.0% (synthesis) | synthesis |
| static IR drop, flat | <= 3% per rail (1% bank, 2% top) | not measured | none yet |
| sign-off at both levels and corners | SIGNOFF PASS | not signed off | see Status |


## Status

The design is **not signed off**. `make signoff` has not yet run to the end at either level, and every failing
item stands in `signoff/pending` with its figure and cause.

Closed:

- Specification, interface, integration notes and the design review table, with the second review's six cases settled.
- RTL of both levels at full size, eight banks of 16 slots and 48 SRAM macros.
- Murphi models of the slot protocol and of the bank pipeline (`make model`, outside CI).
- Self-checking testbench: twelve runs, all passing on the RTL in 12.5 s; coverage passes at both levels; mutants pass
  at the top (27 of 30, control 17 of 20) and with the bank alone mutated (26 of 30, control 17 of 20).
- Constraints of both levels in modes `func` and `shift`, sign-off configurations, CI (`make test`).
- Flow through placement at both levels, within the trial target of -50 ps at the slow corner.
- Own checks: scan shift simulation through all 20 chains on the placed netlists, four-state reset simulation, the
  targets script, placement and floorplan checks; each is shown to fail on a damaged input.

Open:

- The bank's layout from the current RTL is being rebuilt to GDS after a floorplan fix (commit 3df7f5a put the SRAMs
  back on the M4 track grid); the routed bank in the picture and in the table is from commit 0e2b588, whose bank RTL
  is older than 3c3f626.
- The top's clock tree misses setup by 65 ps on the reset input and hold by 15 ps on the lookup inputs, and its global
  route converges only with a smaller track reserve at the west edge of the spine; it has not been detail-routed.
- IR drop, power, DRC, LVS, flat timing with parasitics and the record row need the routed levels.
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
