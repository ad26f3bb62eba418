# Kolkwitzia-SCH

Kolkwitzia-SCH (`ksch`) is the DDR5 subchannel scheduler of a networking processor: one block per
DDR5-7200 subchannel, sixteen on the chip. Six client ports send line requests into a shared buffer
of 32 entries. An age matrix picks the oldest ready command among the classes that their weight
masks allow, one DDR5 command issues per core cycle at the PHY's 1:4 rate, write data waits in six
128x64 register files, and read data lands in six more on the lanes' own clocks and returns to each
port in its request order. The block is implemented flat on ASAP7 at 900 MHz (SS, 0.63 V, 100 C)
with 14 register-file macros.

![Routed layout](doc/ksch_routed.png)

The picture shows the signal routing of run 021's final database (runs/021_clock_insertion.rst) on
M2 (light blue) to M7 (teal) with cell and macro outlines, drawn by `make picture-routed` from
that run's final DEF: the port band to the west, the scheduler band, the macro band with the two
lane halves of the register files, and the PHY band to the east. The placed picture,
doc/ksch_placed.png, is run 020's placement, which run 021 keeps, with the cells colored by unit.

**Sign-off.** This commit's RTL is rtl10, which mends the turnaround limit of rtl9 (design review
DT-5). Its flow repeats from a clean checkout: synthesis writes the same netlist on every run, and
every stage runs at a fixed 12 threads (runs/022_repeatable_flow.rst). Run 022 is this flow from
an empty build folder. Its detailed routing ended with 0 violations, and its ECO stage stopped
twice on a resizer error after the core_clk step, which now runs in a session of its own. The
ECO repair then ended at +15.2 ps of setup and +9.8 ps of hold on its estimates, and the ECO
routing was running when this commit was made, so this commit's layout has no final database, no
GDS and no sign-off yet. The layout figures below are run 021's, whose
netlist came from the earlier synthesis (commit `8c314d4`), so a clean checkout of this commit
builds another layout. `signoff run` on run 021 was stopped unfinished after two checks had
failed: `slack`, by 0.7 ps of hold at FF at six client inputs of port 4, and `electrical`, only
because the pending row of run 020's slew pin no longer had a failure under it. The last layout
with SIGNOFF PASS is run 019 of rtl9 (`21d731a`, runs/019_rtl9_layout.rst), and runs/signoff.csv
holds the figures that `signoff run --record` wrote for it. Release 1.0, the tag `v1.0`
(runs/017_release_1_0.rst), is rtl8, signed off by run 013.

**RTL freeze.** The RTL was frozen at rtl7 (commit `66d51b2`). rtl8 (commit `e329a35`) adds
registered copies of three registers whose loads run 012's sign-off timing named, each checked
against its original by an assertion that the bench runs. rtl9 (commit `43c18bd`) changes the
issue unit and the refresh sequencer: the turnaround count is kept while the same entry is the
oldest column command, younger row hits wait behind an older active row miss on their bank, a read
behind its port's order does not close a row that another pending entry hits, a refresh round
takes its chip IDs from `CID_MASK` as it starts, and `T_RFC_DLR` holds across rounds (specification
sections 5.1, 5.4 and 6.2). rtl10 (commit `2ea0d01`) changes the issue unit once more: only the
writes and the reads that their port allows take part in the turnaround count, so a read that
waits behind its port's late write no longer holds the count at 0 (specification section 5.4,
design review DT-5). The bench's turnaround, hazards and refresh runs test each case.
Coverage stays at 100% of lines and branches in CI. The outline, 159.62 x 223.02 um (35,598.5
um2), is fixed in flow/outline.tcl, within the 35,624 um2 of the locked limits.

## Targets and results

Every figure names the run that produced it; runs are recorded in runs/. The layout rows come
from run 021's final database, built by the flow of commit `8c314d4`: sign-off's figures from the
checks of `signoff run` that ended before it was stopped (runs/021_clock_insertion.rst, section
8), the others from `make targets`, `make scan-shift` and `make views` on the same database. Bench,
mutant and coverage figures come from the RTL and bench of this commit.

| Target | Specification | Result | Run |
|---|---|---|---|
| Read rate, between refresh windows | 2.0 cycles per line at most, windows ending at the first column command `T_RCD` or more after the last reopening ACT | 2.000 | bench `test=workload`, seed 1, `T_FAW` 8, `T_CCD_L_WR` 9 |
| Write rate, between refresh windows | 2.0 cycles per line at most | 2.000 | bench `test=workload`, seed 1, `T_FAW` 8, `T_CCD_L_WR` 9 |
| Request rate | 1.0 cycle per request at most | 0.933 | bench `test=workload`, seed 1, `T_FAW` 8, `T_CCD_L_WR` 9 |
| Read return | 9 cycles at most | 5.21 (2,103 lines) | bench `test=workload`, seed 1, `T_FAW` 8, `T_CCD_L_WR` 9 |
| Read rate near the longest read latency (48 cycles) | 2.0 at most, windows as above | 2.000 at `read_latency` 45 (word 0 captured within 48 cycles of its RD) and at 44 | bench `test=workload,read_latency=44` and `45` on this commit's RTL and bench (method: runs/014_read_rate_latency.rst, section 7), `T_FAW` 8, `T_CCD_L_WR` 9 |
| Coverage | 90% of lines and branches | 100% and 100% (1,303 lines, 495 branches) | run 021's sign-off (`coverage`), and `signoff run --only lock,design,bench,mutants,coverage` with this commit's bench |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 18 of 20 in control logic; the five survivors (9, 19, 22, 92, 94) change only reset values that no output reads, as on rtl8 (runs/012_mutant_survivors.rst, runs/019_rtl9_layout.rst) | run 021's sign-off (`mutants`), and `signoff run --only lock,design,bench,mutants,coverage` with this commit's bench |
| Cells | about 110,000 (locked 220,000) | 110,867 at synthesis; 130,644 standard cells in the final database | run 020 (synthesis), run 021, `make targets` |
| Utilization at floorplan | 52% | 52.66% (die 159.62 x 223.02 um), open: the mends of rtl9 and rtl10 in the outline frozen at RTL freeze | run 020 (run 021's floorplan), `make targets` |
| Setup at 900 MHz, SS, routed and extracted | slack 0 | +0.2 ps | run 021, sign-off `slack` |
| Hold, routed and extracted | slack 0 | fails at FF in both modes by 0.7 ps at six client inputs of port 4 (`p4_wd_data[52]`), open; passes at SS and TT | run 021, sign-off `slack` |
| core_clk skew and insertion | 80 ps, 350 ps | 75.5 ps, 340.9 ps at SS; 54.9 ps, 229.5 ps at FF | run 021, `make targets` |
| Read lanes: capture-clock spread, insertion | 25 ps, 150 ps | lane 0: 11.1 ps, 101.1 ps; lane 1: 9.9 ps, 105.2 ps at SS; 10.1 and 8.9 ps spread at FF | run 021, `make targets`, runs/lane_report.rst |
| Write lanes: ±60 ps to tx_clk at the pins | margin 0 or more after uncertainty | +10.9 and +10.7 ps at SS, +16.5 and +16.2 ps at FF | run 021, `make targets`, runs/lane_report.rst |
| Static IR drop | 2.5% per rail | 1.69% on VDD, 1.71% on VSS | run 021, sign-off `ir` |
| Slew and capacitance | 0.32 ns | pass: no pin over the limit (the check fails only on the stale pending row of run 020's pin) | run 021, sign-off `electrical` |
| Signals on M1 to M7 | M7 at most | pass, 0 router and antenna violations, 1,075,552 um of wire at the ECO routing | run 021, sign-off `routing` |
| SLVT share | 28% at most | 12.21% | run 021, `make targets` |
| Power, workload activity, TT | - | passes; the figure was not read before the run was stopped (run 020: 156.60 mW) | run 021, sign-off `power` |
| DRC and LVS | pass | pass (DRC on 74 of 368 windows) | run 021, sign-off `drc`, `lvs` |
| Scan shift through the 20 chains | pass | pass on the final netlist, 14,812 flops | run 021, `make scan-shift` |
| Hand-off views read back | pass | LEF, three netlists and all five Liberty models pass (`p0_req_ready` +0.3 ps at SS) | run 021, `make views` |
| Sign-off in both modes | SIGNOFF PASS | not signed off: the run was stopped unfinished; `slack` failed on hold at FF and `electrical` on a stale pending row, 20 checks passed | run 021, `signoff run` |

## What is closed and what is open

Closed: the interface specification (doc/interface.rst), the micro-architecture specification
(doc/spec.rst), the review record (doc/design_review.rst), two Murphi models of the ordering and
issue rules (doc/protocol_models.rst), the reference model and the bench with twelve runs that all
pass on the RTL, coverage and the mutant score at their bars, the read rate at the longest read
latencies over the specification's refresh windows, the flow from synthesis to GDS with its
floorplan, grid, scan, constraint and early sign-off checks, repair after global routing and
three ECO stages on the routed database, the integration notes (doc/integration.rst), and the
hand-off views and per-lane report (`make views`, `make lane-report`). On run 021, rtl10's
layout, the clock and lane targets, the scan shift, the reset check, the views' read-back and the
per-lane report pass.

Open, each listed in signoff/pending or in the records with its figure:

- Layout and sign-off of this commit: run 022 passed the global-route gate at +13.6 ps and
  detailed routing with 0 violations, and its ECO repair ended at +15.2 ps of setup and +9.8 ps
  of hold on estimates (runs/022_repeatable_flow.rst, sections 4 to 6). The ECO routing, the
  flavour stage, the final stage, `signoff run --record` and the own checks are still to run on
  it. Whole runs were not compared: synthesis and global placement are
  shown to repeat, and a second clean run gave databases identical byte for byte with run 022's
  through the clock stage; global routing and the later stages were not compared.
- core_clk insertion on run 022: the ECO's core_clk step read 342.5 ps on its trials and 362.2 ps,
  with 85.1 ps of skew, once its 14 changed nets were on their global routes. Run 021's figure
  fell by 11.1 ps from that point to the routed tree (runs/022_repeatable_flow.rst, section 6).
  The routed figure is open until the ECO routing ends.
- Hold at FF on run 021: -0.7 ps at six client inputs of port 4. The ECO repair and flavour
  stages counted the input delays from another register than sign-off's, since they read the
  constraints before the extraction. Both now read them after it, and the flavour stage reads
  them again after its clock steps and has a hold step after each reading
  (runs/022_repeatable_flow.rst, section 3). The ECO repair's reading ran on run 022; the flavour
  stage's have not yet run on a routed layout. The clock stage and
  the global-route repair still read the constraints before their parasitic estimates.
- Starting utilization: 52.66% at floorplan in runs 020 and 021 against the specification's 52%.
  The mends of rtl9 and rtl10 add about 316 um2 of cells to the outline frozen at RTL freeze, and
  the locked die area leaves 25.5 um2 beyond that outline (runs/019_rtl9_layout.rst, section 4).
- Setup margin: routing every net again read setup 42.9 ps under the ECO repair's estimate on run
  021 (run 020: 53.4 ps), and the ECO flavour stage recovered it to +0.2 ps with 98 flavour
  changes. Hold after the ECO routing was +3.6 ps, under the flavour stage's usual floor of 5 ps
  (runs/021_clock_insertion.rst, sections 5 and 6).
- Mutant survivors: five (9, 19, 22, 92, 94) change only register values that no output depends
  on (runs/012_mutant_survivors.rst, runs/019_rtl9_layout.rst).
- CI time: CI passed in 1,627 s on the commit landed before this work, `4d30c2d`, against an aim
  of 20 minutes (runs/016_ci_time.rst, sections 8 and 9). `.ci/run` on a clean clone of `8975a27`
  with an empty HOME passed in 1,725 s at `nice -n 10`, beside the ECO stage of run 022. Synthesis
  runs Yosys with one thread.

## Own checks

These scripts cover what `signoff` does not measure. Each exits non-zero on a failure, a missing
tool or file, an unparsed line or a time-out, and each has been seen to fail on the bad inputs in
tests/cases/.

| Command | Script | What it checks |
|---|---|---|
| `make scan-shift` | scripts/scan_shift.sh | Traces every chain from `scan_in[n]` to `scan_out[n]` in the gate netlist and shifts a pattern through all 20 in Icarus with the kit's cell models, `scan_en` high and the clocks at 100 MHz |
| `make reset-xcheck` | scripts/reset_xcheck.sh | Four-state Icarus simulation of the RTL through each reset alone and all together: no control output unknown, and an access in the first cycle after each reset |
| `make targets` | scripts/targets.sh | core_clk skew and insertion, each read lane's clock spread, insertion and hold, each write lane's pin skew and window margin, SLVT share and utilization, at SS and FF, from the SPEF of the final database (`TARGETS_SPEF` names another, such as sign-off's) |
| `make lane-report` | scripts/lane_report.sh | The per-lane table of `make targets`' figures against the specification, written under runs/ with its run and commit |
| `make views-check` | scripts/views_check.sh | Reads every hand-off view back (LEF and netlists in OpenROAD, each Liberty in OpenSTA and Yosys) and compares the timing models' port arcs with the database's own timing at the same corner |
| `make check-floorplan` | scripts/check_floorplan.tcl | The placed design against the floorplan and scan targets |
| `make bench-cases` | tb/run_bench.sh | The RTL assertions on the registered copies (read-out condition, per-entry command flags, walk index, write pending flag, spare valid slices) and the bench's drain bound each fail on their bad RTL copies in tests/cases/ |

## Tools

The project needs the machine's `signoff` command (version 1.6), which is the project's sign-off,
and Verilator 5.046, Yosys 0.69 with `read_slang`, OpenROAD with OpenROAD-flow-scripts at
`$FLOW_HOME`, Icarus Verilog 13, KLayout, and the apt packages `rumur` for the Murphi models and
`patch` for the bench's bad input.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks, the bench's and the reset check's bad inputs, the reset check, the flow through global placement with its checks, and `signoff run --early` on the placed database, three of them at a time (runs/016_ci_time.rst) |
| `make test` | The bench alone, every run, with Verilator (`tb/run_bench.sh`) |
| `make model` | The Murphi models (outside CI) |
| `make place` | Synthesis, floorplan, power grid, scan swap and stitch, global and detailed placement |
| `make final` | The flow on from placement: the tree and forwarded clocks with the slow corner, repair with both corners, global routing and its repair on global-route parasitics (flow/grt_repair.tcl, which repairs setup again where its hold steps leave it under 12 ps and stops before detailed routing unless setup reads 12 ps or more), detailed routing, the ECO's core_clk insertion step and repair on the routed database (`make eco`, flow/eco_clock.tcl and flow/eco_repair.tcl), its routing (`make eco-route`, flow/eco_route_round.tcl) and the flavour stage on the routed database (`make eco-vt`, flow/eco_vt.tcl), the final database and GDS |
| `make views` | The hand-off views of the final database into build/views/: GDS, LEF abstract, Liberty models of both modes at SS and FF (and TT for `func`), netlists with and without supply pins, SPEF and the constraints of both modes, then reads them back (`make views-check`) |
| `make lane-report LANE_RUN=N` | The per-lane report of `make targets`' figures, under runs/ |
| `make picture` | The placed picture, doc/ksch_placed.png, with the cells colored by unit (`PICTURE_ODB` names another placed database) |
| `make feeds` | Writes the chip grid's feed points for sign-off's drop analysis (signoff/ksch_feeds.toml) |
| `make signoff` | `make final`, then `signoff run` in full and the own checks above; `SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv |

`build/` is a scratch folder. A stage runs again when the content of its inputs or of the flow's
settings changes. Every stage runs at 12 threads (`FLOW_THREADS` in the Makefile) on any machine,
and Yosys with one thread, so that a run repeats; `NUM_CORES` is not read.
`FLOW_VARIANT` names a separate set of results, and `signoff run signoff/ksch.toml -D variant=NAME`
judges that set.

## Retired ECO scripts

The scripts in flow/retired/ served earlier layouts and run in neither the build nor CI. Each runs
as it stands in the flow of the commit named below, the last commit whose Makefile calls it.

| Files | What they did | Runs | Commit |
|---|---|---|---|
| eco.tcl, eco_route.tcl, eco_tx_hold.tcl, eco_round.tcl | The two-round ECO: repair on the routed database, routing of the changed nets, then a second round of write-lane hold, slew, setup and hold repair and its routing | 011, 012 | `6dcb1a4` |
| eco_route_nets.txt, eco_route2_nets.txt | Nets whose wires the ECO routing took off first, named after the DRT-1231 stops of run 012 | 012 | `bed0529` |
| eco_access.tcl, eco_route_round.tcl, eco_route_attempts.mk | ECO routing that keeps the wires of unchanged nets, with up to three attempts: after a DRT-1231 stop the pin from the router's log loses its net's wires for the next attempt (the Makefile rule, taken out as it stood) | 013 to 018, and run 019's two stopped attempts | `5da57fe` |
