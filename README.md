# Kolkwitzia-SCH

Kolkwitzia-SCH (`ksch`) is the DDR5 subchannel scheduler of a networking processor: one block per
DDR5-7200 subchannel, sixteen on the chip. Six client ports send line requests into a shared buffer
of 32 entries. An age matrix picks the oldest ready command among the classes that their weight
masks allow, one DDR5 command issues per core cycle at the PHY's 1:4 rate, write data waits in six
128x64 register files, and read data lands in six more on the lanes' own clocks and returns to each
port in its request order. The block is implemented flat on ASAP7 at 900 MHz (SS, 0.63 V, 100 C)
with 14 register-file macros.

![Placed layout](doc/ksch_placed.png)

The picture shows the 32-entry design after detailed placement in run 004b
(runs/004_grid_and_timing.rst), drawn by `make picture` (flow/layout_picture.py) from that run's
DEF with the cells' M1 in blue: the twelve 128x64 macros in the lane-0 half (north) and lane-1 half
(south) of the macro band, and the two 64x64 macros in the scheduler band.
The design is **not signed off**.

## Targets and results

Every figure names the run that produced it. The bench, mutant and coverage figures come from
sign-off's function checks on the RTL of the commit that carries this README, and so do the
flow figures of runs 004b and 005 (runs/004_grid_and_timing.rst, runs/005_first_full_pass.rst).

| Target | Specification | Result | Run |
|---|---|---|---|
| Read rate, between refresh windows | 2.0 cycles per line at most | 2.000 | bench `test=workload`, seed 1 |
| Write rate, between refresh windows | 2.0 cycles per line at most | 2.000 | bench `test=workload`, seed 1 |
| Request rate | 1.0 cycle per request at most | 0.933 | bench `test=workload`, seed 1 |
| Read return | 9 cycles at most | 5.21 (2,103 lines) | bench `test=workload`, seed 1 |
| Read rate at the longest read latency (48 cycles) | 2.0 at most | 2.001, open | runs/001_sizing.rst |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 and 14 | sign-off `mutants` |
| Cells | about 50,000 (locked 100,000) | 107,743 at synthesis, open | run 004b |
| Setup at 900 MHz, SS, placed | slack 0 (this stage: -55 ps) | -203 ps, -142 ps with the write-lane pins aside, open | run 004b |
| Utilization at floorplan | 52% | 51.9% (core 156.8 x 219.8 um) | run 004b |
| Static IR drop | 2.5% per rail | estimate 3.51% on VDD, 2.97% on VSS at activity 0.1, open | run 004b |
| core_clk skew and insertion | 80 ps, 350 ps | 129.4 ps, 474.7 ps at SS, placement estimate after the clock stage, open | run 005 |
| Read lanes: clock spread, insertion | 25 ps, 150 ps | 114.8 and 42.9 ps, 213.7 and 173.0 ps at SS, estimate, open | run 005 |
| Write lanes: pins against tx_clk | -50 to +25 ps | 633 to 390 ps early at SS, estimate, open | run 005 |
| SLVT share | 28% at most | 8.17% after the clock stage | run 005 |
| Setup and hold after the clock stage | slack 0 | -82.6 ps and -830.9 ps (write-lane pins), placement parasitics, open | run 005 |
| Global routing, M2 to M7 | no overflow | no overflow, 1,144,848 um | run 005 |
| Sign-off in both modes | SIGNOFF PASS | not run past `--early`: detailed routing stopped in its second iteration (47,606 violations after the first) | run 005 |

## What is closed and what is open

Closed: the interface specification (doc/interface.rst), the micro-architecture specification
(doc/spec.rst), the review record (doc/design_review.rst), two Murphi models of the ordering and
issue rules (doc/protocol_models.rst), the reference model and the bench with twelve runs that all
pass, coverage and the mutant score at their bars, and the flow through detailed placement with its
floorplan, grid, scan, constraint and early sign-off checks.

Open, each listed in signoff/pending with its figure: setup timing at placement, the cell count
against the plan, the read rate at the longest read latency, the IR estimate, the core and lane
clock targets and the write-lane window. The first full pass (runs/005_first_full_pass.rst) has
built the clock trees and routed globally without overflow, but detailed routing did not finish,
so GDS, extraction, the per-lane report from extracted parasitics and the full sign-off have not
run. Its clock-stage estimates show that the forwarded clocks must be aimed in a session with the
slow corner alone, that the lane registers need to sit closer together, and that the read-lane
register-file write pins need hold repair. The RTL is not frozen.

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

The scan shift passed on the placed and on the clock-tree database of the base run (20 chains,
17 of 725 flops, one of 726 and two of 182), and the reset check passes on the RTL of this commit.
`make targets` has run only on clock-stage databases with placement parasitics: in run 005 16
targets missed (runs/005_first_full_pass.rst).

## Tools

The project needs the machine's `signoff` command (version 1.6), which is the project's sign-off,
and Verilator 5.046, Yosys 0.69 with `read_slang`, OpenROAD with OpenROAD-flow-scripts at
`$FLOW_HOME`, Icarus Verilog 13, KLayout, and the apt package `rumur` for the Murphi models.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks, the reset check and its bad input, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make test` | The bench alone, every run, with Verilator (`tb/run_bench.sh`) |
| `make model` | The Murphi models (outside CI) |
| `make place` | Synthesis, floorplan, power grid, scan swap and stitch, global and detailed placement |
| `make final` | The flow on from placement: clock trees and forwarded clocks, global and detailed routing, the final database and GDS |
| `make feeds` | Writes the chip grid's feed points for sign-off's drop analysis (signoff/ksch_feeds.toml) |
| `make signoff` | `make final`, then `signoff run` in full and the own checks above |

`build/` is a scratch folder. A stage runs again when the content of its inputs changes.
`FLOW_VARIANT` names a separate set of results, and `signoff run signoff/ksch.toml -D variant=NAME`
judges that set.
