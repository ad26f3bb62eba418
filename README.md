# Kolkwitzia-SCH

Kolkwitzia-SCH (`ksch`) is the DDR5 subchannel scheduler of a networking processor: one block per
DDR5-7200 subchannel, sixteen on the chip. Six client ports send line requests into a shared buffer
of 32 entries. An age matrix picks the oldest ready command among the classes that their weight
masks allow, one DDR5 command issues per core cycle at the PHY's 1:4 rate, write data waits in six
128x64 register files, and read data lands in six more on the lanes' own clocks and returns to each
port in its request order. The block is implemented flat on ASAP7 at 900 MHz (SS, 0.63 V, 100 C)
with 14 register-file macros.

![Routed layout](doc/ksch_routed.png)

The picture shows the signal routing of run 006 (runs/006_routed_pass.rst) on M2 (light blue) to
M7 (teal) with cell and macro outlines, drawn by `make picture-routed` from that run's final DEF:
the port band to the west, the scheduler band, the macro band with the two lane halves of the
register files, and the PHY band to the east. The placed picture of run 004b is
doc/ksch_placed.png. The design is **not signed off**.

## Targets and results

Every figure names the run that produced it. Runs 006 and 007 are recorded in runs/ at the commit
that carries this README. Run 006 is variant rtl4, the RTL of commit `80354d6`, routed with the
flow of commit `ea02ea4`; run 007 places and builds the clock stage of variant rtl6, whose logic is
the RTL of this commit (runs/007_readout_timing.rst, section 1). Bench, mutant and coverage figures
come from `make function` on the RTL of this commit.

| Target | Specification | Result | Run |
|---|---|---|---|
| Read rate, between refresh windows | 2.0 cycles per line at most | 2.000 | bench `test=workload`, seed 1 |
| Write rate, between refresh windows | 2.0 cycles per line at most | 2.000 | bench `test=workload`, seed 1 |
| Request rate | 1.0 cycle per request at most | 0.933 | bench `test=workload`, seed 1 |
| Read return | 9 cycles at most | 5.21 (2,103 lines) | bench `test=workload`, seed 1 |
| Read rate at the longest read latency (48 cycles) | 2.0 at most | 2.001, open | runs/001_sizing.rst |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 and 14 | sign-off `mutants` |
| Cells | about 50,000 (locked 100,000) | 110,760 at synthesis, open | run 007 (rtl6) |
| Setup at 900 MHz, SS, placed | this stage: -55 ps | -180.8 ps, -111.7 ps with the write-lane pins aside, open | run 007 (rtl6) |
| Setup after the clock stage, SS, estimate | slack 0 | -92.8 ps apart from the write-lane pins, placement parasitics, open | run 007 (rtl6) |
| Setup, routed, extracted, SS | slack 0 | -126.5 ps, 271 endpoints (issue unit readiness), open | run 006, sign-off `slack` |
| Hold, routed, extracted | slack 0 | -44.9 ps SS, -55.9 ps FF; write-lane pins -576 ps SS, open | run 006, sign-off `slack` |
| Utilization at floorplan | 52% | 52.0% (core 157.7 x 220.9 um) | run 007 (rtl6) |
| Static IR drop, placement estimate | 2.5% per rail | 3.33% on VDD, 2.78% on VSS at activity 0.1, open | run 007 (rtl6) |
| Static IR drop, sign-off | 2.5% per rail | not measured: the workload run fails on the final netlist (scan_out), open | run 006 |
| core_clk skew and insertion | 80 ps, 350 ps | 110.6 ps, 437.1 ps at SS, extracted, open | run 006, `make targets` |
| Read lanes: clock spread, insertion | 25 ps, 150 ps | 95.0 and 40.1 ps, 186.2 and 156.1 ps at SS, extracted, open | run 006, `make targets` |
| Read lanes: hold at the register-file write pins | slack 0 | -55.9 and -14.8 ps at FF, extracted, open | run 006, `make targets` |
| Write lanes: pins against tx_clk | -50 to +25 ps | -626 to -404 ps at SS, extracted (run 006); -93.5 to +92.3 ps at SS after this commit's clock stage, estimate (run 007), open | runs 006 and 007 |
| SLVT share | 28% at most | 10.77% after the clock stage | run 007 (rtl6) |
| Detailed routing, M2 to M7 | no violation | 0 violations, 938,636 um, antenna clean | run 006 |
| DRC and LVS | pass | pass (DRC on 74 of 368 windows) | run 006, sign-off `drc`, `lvs` |
| Scan shift through the 20 chains | pass | pass on the final netlist | run 006, `make scan-shift` |
| Sign-off in both modes | SIGNOFF PASS | SIGNOFF FAIL: 19 checks pass; gatesim, power, ir, slack, clocks, electrical and record fail; structure and crossings failed on configuration errors since mended | run 006 |

## What is closed and what is open

Closed: the interface specification (doc/interface.rst), the micro-architecture specification
(doc/spec.rst), the review record (doc/design_review.rst), two Murphi models of the ordering and
issue rules (doc/protocol_models.rst), the reference model and the bench with twelve runs that all
pass on the RTL, coverage and the mutant score at their bars, the flow from synthesis to GDS with
its floorplan, grid, scan, constraint and early sign-off checks, and one routed database with no
router violation, DRC and LVS passing (run 006).

Open, each listed in signoff/pending with its figure:

- Timing. Placement of rtl6 reaches -111.7 ps apart from the write-lane pins against -55 ps for
  that stage. Run 006 (rtl4, routed) misses setup by 126.5 ps in the issue unit's readiness and
  hold by up to 56 ps, and its write-lane pins by up to 576 ps: its forwarded clocks were aimed
  with both corners loaded. The clock stage of this commit aims them with the slow corner alone
  and repairs without them (run 007); it has not been routed yet.
- The final netlist of run 006 fails the bench, which requires `scan_out` low in functional mode,
  while the chains drive it; so the power and IR checks, which run the workload on that netlist,
  could not run. The stitch now ends each chain in an AND gate with `scan_en`; run 008 (rtl6)
  was routed with it to GDS with no router violation, but sign-off has not been run on it
  (runs/008_second_routed_pass.rst).
- Slew at 44 pins at SS, the clock targets, the cell count against the plan, the read rate at the
  longest read latency, and the IR estimate at placement.
- The RTL is not frozen: the next routed pass (rtl6 with this commit's clock stage) decides the
  last RTL changes.

## Own checks

These scripts cover what `signoff` does not measure. Each exits non-zero on a failure, a missing
tool or file, an unparsed line or a time-out, and each has been seen to fail on the bad inputs in
tests/cases/.

| Command | Script | What it checks |
|---|---|---|
| `make scan-shift` | scripts/scan_shift.sh | Traces every chain from `scan_in[n]` to `scan_out[n]` in the gate netlist and shifts a pattern through all 20 in Icarus with the kit's cell models, `scan_en` high and the clocks at 100 MHz |
| `make reset-xcheck` | scripts/reset_xcheck.sh | Four-state Icarus simulation of the RTL through each reset alone and all together: no control output unknown, and an access in the first cycle after each reset |
| `make targets` | scripts/targets.sh | core_clk skew and insertion, each read lane's clock spread, insertion and hold, each write lane's pin skew and window margin, SLVT share and utilization, at SS and FF, from the SPEF of the final database |
| `make check-floorplan` | scripts/check_floorplan.tcl | The placed design against the floorplan and scan targets |
| `make bench-cases` | tb/run_bench.sh | The RTL assertions on the ports' registered read-out copies fail on tests/cases/port_copy_stale.patch |

## Tools

The project needs the machine's `signoff` command (version 1.6), which is the project's sign-off,
and Verilator 5.046, Yosys 0.69 with `read_slang`, OpenROAD with OpenROAD-flow-scripts at
`$FLOW_HOME`, Icarus Verilog 13, KLayout, and the apt packages `rumur` for the Murphi models and
`patch` for the bench's bad input.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks, the bench's and the reset check's bad inputs, the reset check, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make test` | The bench alone, every run, with Verilator (`tb/run_bench.sh`) |
| `make model` | The Murphi models (outside CI) |
| `make place` | Synthesis, floorplan, power grid, scan swap and stitch, global and detailed placement |
| `make final` | The flow on from placement: the tree and forwarded clocks with the slow corner, repair with both corners, global and detailed routing, the final database and GDS |
| `make feeds` | Writes the chip grid's feed points for sign-off's drop analysis (signoff/ksch_feeds.toml) |
| `make signoff` | `make final`, then `signoff run` in full and the own checks above |

`build/` is a scratch folder. A stage runs again when the content of its inputs changes.
`FLOW_VARIANT` names a separate set of results, and `signoff run signoff/ksch.toml -D variant=NAME`
judges that set.
