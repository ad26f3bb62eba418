# Kolkwitzia-SCH

Kolkwitzia-SCH (`ksch`) is the DDR5 subchannel scheduler of a networking processor: one block per
DDR5-7200 subchannel, sixteen on the chip. Six client ports send line requests into a shared buffer
of 32 entries. An age matrix picks the oldest ready command among the classes that their weight
masks allow, one DDR5 command issues per core cycle at the PHY's 1:4 rate, write data waits in six
128x64 register files, and read data lands in six more on the lanes' own clocks and returns to each
port in its request order. The block is implemented flat on ASAP7 at 900 MHz (SS, 0.63 V, 100 C)
with 14 register-file macros.

![Routed layout](doc/ksch_routed.png)

The picture shows the signal routing of run 012 with the second ECO round (runs/012_full_pass.rst,
section 10) on M2 (light blue) to M7 (teal) with cell and macro outlines, drawn by `make picture-routed`
from that run's final DEF: the port band to the west, the scheduler band, the macro band with the two lane
halves of the register files, and the PHY band to the east. The placed picture,
doc/ksch_placed.png, is run 013's placement of rtl8 with the cells colored by unit. The design is
**not signed off**.

**RTL freeze.** The RTL was frozen at rtl7 (commit `66d51b2`). rtl8 (commit `e329a35`) adds
registered copies of three registers whose loads run 012's sign-off timing named, each checked
against its original by an assertion that the bench runs; coverage stays at 100% of lines and
branches in CI. The outline, 159.62 x 223.02 um (35,598.5 um2), is fixed in flow/outline.tcl,
within the 35,624 um2 of the locked limits.

## Targets and results

Every figure names the run that produced it; runs are recorded in runs/. Run 012 is rtl7 from an
empty build folder, routed with two ECO rounds; `make signoff` on a clean checkout of `e1bed5c`
gives its routed and extracted figures (runs/012_full_pass.rst, section 10). Run 013 is rtl8 from
an empty build folder with the closure changes of runs/013_closure_pass.rst (commits `08181bc` to
placement and `8da1002` from the clock stage on); it is routed, and its figures below are
estimates from placement and global routing and the flow's own extraction of the routed database,
before its ECO stage. Bench, mutant and coverage
figures come from the RTL and bench of this commit.

| Target | Specification | Result | Run |
|---|---|---|---|
| Read rate, between refresh windows | 2.0 cycles per line at most | 2.000 | bench `test=workload`, seed 1 |
| Write rate, between refresh windows | 2.0 cycles per line at most | 2.000 | bench `test=workload`, seed 1 |
| Request rate | 1.0 cycle per request at most | 0.933 | bench `test=workload`, seed 1 |
| Read return | 9 cycles at most | 5.21 (2,103 lines) | bench `test=workload`, seed 1 |
| Read rate near the longest read latency (48 cycles) | 2.0 at most | 2.001 at 44 and 45 cycles, two cycles lost after a refresh round at 32 entries, open; 2.000 with 34 entries | bench `test=workload,read_latency=44` (runs/014_read_rate_latency.rst) |
| Coverage | 90% of lines and branches | 100% and 100% | CI, sign-off `coverage` on rtl8 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 18 of 20 in control logic; the five survivors (9, 18, 21, 92, 94) change only reset values that no output reads (runs/012_mutant_survivors.rst, runs/013_closure_pass.rst) | CI rehearsal of `d4f231f` (rtl8), sign-off `mutants` |
| Cells | about 110,000 (locked 220,000) | 108,327 at synthesis (units' sum) | run 013 (rtl8) |
| Utilization at floorplan | 52% | 51.73% (die 159.62 x 223.02 um) | run 013, `scripts/targets.sh` |
| Setup at 900 MHz, SS, placed | this stage: -55 ps | +2.3 ps, scan_en's setup paths timed over one shift period | run 013 |
| Static IR drop, placement estimate | 2.5% per rail | 1.95% on VDD, 2.03% on VSS at activity 0.1 (run 012: 3.43%, 3.42%) | run 013 |
| Static IR drop, sign-off | 2.5% per rail | 2.85% on VDD, 2.95% on VSS, open; 1.69% and 1.77% with run 013's register-file grid rebuilt on run 012's database | run 012, sign-off `ir`; runs/015_register_file_grid.rst |
| Setup after the tree and repair, SS, estimate | slack 0 | +1.2 ps, hold +9.1 ps, placement parasitics | run 013 |
| core_clk skew and insertion, estimate | 80 ps, 350 ps | 62.7 ps, 349.6 ps at SS; 35.2 ps, 224.8 ps at FF; placement parasitics | run 013, clock stage |
| Read lanes: clock spread, insertion, estimate | 25 ps, 150 ps | lane 0: 14.7 ps, 106.9 ps; lane 1: 9.3 ps, 108.7 ps at SS | run 013, clock stage |
| Write lanes: window margin at the pins | 0 or more | estimate +13.7 and +11.6 ps at SS, +18.3 and +17.0 ps at FF; routed on the flow's extraction at SS, worst setup 10.4 ps and output hold 12.1 ps | run 013, clock stage and ECO stage |
| Setup at global routing, SS, estimate | slack 0 | -74.6 ps before the stage's repair, +20.1 ps after it (hold +14.4 ps), no overflow | run 013 |
| Detailed routing, M2 to M7 | no violation | 0 violations, 0 antenna violations, 923,919 um of wire, 2 h 16 min at ten threads, 40.6 GB | run 013 |
| Setup, routed, flow's extraction, SS | slack 0 | -29.4 ps, -0.41 ns (issue loop into u_issue.command_op), hold +5.2 ps, 6 and 3 slew violations at SS and FF, write-lane pins aside; before the ECO stage, open | run 013 |
| Setup, routed, extracted, SS | slack 0 | -40.1 ps, 43 endpoints (u_queue.walk_index_q into u_rdata.slot_next_free_q); write-lane output setup -4.2 ps, open | run 012 with the second ECO round, sign-off `slack` |
| Hold, routed, extracted | slack 0 | pass in both modes at SS, TT and FF (least +5.0 ps) | run 012 with the second ECO round, sign-off `slack` |
| core_clk insertion, lanes, extracted | as above | insertion 366.9 ps at SS, lane spreads 42.5 and 25.9 ps, write-lane margins -0.1 and -4.2 ps at SS, open | run 012 with the second ECO round, `make targets` |
| Slew, extracted | 0.32 ns | 75 pins over at FF on one net in u_port1, open | run 012 with the second ECO round, sign-off `electrical` |
| SLVT share | 28% at most | 12.07% (run 012 routed: 11.33%) | run 013, clock stage |
| Power, workload activity, TT | - | 155.56 mW (register files 110.01 mW, clock 20.37 mW) | run 012 with the second ECO round, sign-off `power` |
| DRC and LVS | pass | pass (DRC on 74 of 368 windows) | run 012, sign-off `drc`, `lvs` |
| Scan shift through the 20 chains | pass | pass on the final netlist | run 012 with the second ECO round, scripts/scan_shift.sh |
| Sign-off in both modes | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass; ir, slack and electrical open under their pending rows | run 012 with the second ECO round, `make signoff` at `e1bed5c` |

## What is closed and what is open

Closed: the interface specification (doc/interface.rst), the micro-architecture specification
(doc/spec.rst), the review record (doc/design_review.rst), two Murphi models of the ordering and
issue rules (doc/protocol_models.rst), the reference model and the bench with twelve runs that all
pass on the RTL, coverage and the mutant score at their bars, the flow from synthesis to GDS with
its floorplan, grid, scan, constraint and early sign-off checks, the integration notes
(doc/integration.rst), and the hand-off views and per-lane report as make targets (`make views`,
`make lane-report`), run so far on run 012's final database only. Four databases were routed with
no router violation and DRC and LVS passing (runs 006, 008, 009g, 012).

Open, each listed in signoff/pending with its figure:

- Run 013 is routed with no violation but not yet signed off. Its estimates meet every clock,
  lane and drop target. Its routed setup reads -29.4 ps on the flow's extraction, 49.5 ps under
  the global-route repair's estimate, before the ECO stage. The sign-off figures still come from
  run 012 (setup -40.1 ps, write-lane output setup -4.2 ps, slew on one u_port1 net, drop 2.95%,
  core_clk insertion 366.9 ps, read-lane spreads 42.5 and 25.9 ps, write-lane margins -0.1 and
  -4.2 ps).
- The ECO stage on run 013's routed database: its first attempt read +9.2 ps of setup after its
  setup step and stopped on a net-name lookup in its figures, which is mended; it is to run again
  (runs/013_closure_pass.rst, section 10). Then the final stage, `make signoff`, the views from
  that run and release 1.0.
- The read rate at the longest read latencies (2.001 at 44 and 45 cycles), a shortfall of 32
  entries that 34 would mend at about 2,800 cells (runs/014_read_rate_latency.rst).
- Mutant survivors: five (9, 18, 21, 92, 94 on rtl8) change only register values that no output
  depends on (runs/012_mutant_survivors.rst, runs/013_closure_pass.rst).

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
| `make final` | The flow on from placement: the tree and forwarded clocks with the slow corner, repair with both corners, global routing and its repair on global-route parasitics (flow/grt_repair.tcl, which stops before detailed routing unless setup reads 12 ps or more), detailed routing, the ECO's repair on the routed database (`make eco`, flow/eco_repair.tcl) and its routing (`make eco-route`, flow/eco_route_round.tcl), the final database and GDS |
| `make views` | The hand-off views of the final database into build/views/: GDS, LEF abstract, Liberty models of both modes at SS and FF (and TT for `func`), netlists with and without supply pins, SPEF and the constraints of both modes, then reads them back (`make views-check`) |
| `make lane-report LANE_RUN=N` | The per-lane report of `make targets`' figures, under runs/ |
| `make picture` | The placed picture, doc/ksch_placed.png, with the cells colored by unit (`PICTURE_ODB` names another placed database) |
| `make feeds` | Writes the chip grid's feed points for sign-off's drop analysis (signoff/ksch_feeds.toml) |
| `make signoff` | `make final`, then `signoff run` in full and the own checks above; `SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv |

`build/` is a scratch folder. A stage runs again when the content of its inputs changes.
`FLOW_VARIANT` names a separate set of results, and `signoff run signoff/ksch.toml -D variant=NAME`
judges that set.
