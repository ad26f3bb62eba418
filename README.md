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

**RTL freeze.** The RTL is frozen at rtl7, the RTL of commit `66d51b2`, unchanged since, with
coverage at 100% of lines and branches in CI. Its floorplan's outline (35,623.4 um2 in run 009g)
is a goal on `die_area_um2` in signoff/ksch.toml; the locked limits are not changed from here.
Run 012's outline, sized from the synthesis of `e8e436a`, is 159.62 x 223.02 um (35,598.5 um2).

## Targets and results

Every figure names the run that produced it; runs are recorded in runs/. Run 012 is rtl7 from an
empty build folder with the committed flow (commit `e871d0e` up to detailed routing), with the
synthesis that passes the rtl check. Its first ECO round was routed at commit `d14e00d`, and
`make signoff` on a clean checkout of `d14e00d` ran the final stage, `signoff run` in full and the
own checks (runs/012_full_pass.rst, section 9). The second ECO round (commit `73abc8e`) was then
routed, and `make signoff` on a clean checkout of `e1bed5c` gives the figures below (section 10).
Both `make signoff` runs reused the stages whose input keys matched, from synthesis to the last
stage that had not changed; those stages were built by the same make targets from an empty build
folder (section 1). Run 009g is rtl7 routed before the synthesis fix (runs/009_late_select.rst).
Bench, mutant and coverage figures come from that sign-off run, whose RTL and bench are those of this commit.

| Target | Specification | Result | Run |
|---|---|---|---|
| Read rate, between refresh windows | 2.0 cycles per line at most | 2.000 | bench `test=workload`, seed 1 |
| Write rate, between refresh windows | 2.0 cycles per line at most | 2.000 | bench `test=workload`, seed 1 |
| Request rate | 1.0 cycle per request at most | 0.933 | bench `test=workload`, seed 1 |
| Read return | 9 cycles at most | 5.21 (2,103 lines) | bench `test=workload`, seed 1 |
| Read rate near the longest read latency (48 cycles) | 2.0 at most | 2.001 at 44 and 45 cycles, two cycles lost after a refresh round at 32 entries, open | bench `test=workload,read_latency=44` (runs/014_read_rate_latency.rst) |
| Coverage | 90% of lines and branches | 100% and 100% | run 012, sign-off `coverage` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 18 of 20 in control logic; the five survivors change no output (runs/012_mutant_survivors.rst) | run 012 with the second ECO round, sign-off `mutants` |
| Cells | about 50,000 (locked 100,000) | 109,589 at synthesis (units' sum; 109,776 with the register files), open | runs 010c, 012 (rtl7) |
| Setup at 900 MHz, SS, placed | this stage: -55 ps | register paths with scan_en at 0 as in the functional mode: no endpoint under 0 after the placement repair (-59.5 ps on 29 endpoints before it); with scan_en free, -165.4 ps on scan_en's own paths, which no sign-off mode times | run 012 (rtl7) |
| Setup after the tree and repair, SS, estimate | slack 0 | +0.2 ps, hold +9.9 ps, placement parasitics | run 012 (rtl7) |
| Setup at global routing, SS, estimate | slack 0 | -68.2 ps (read-out slot state), -1.77 ns, hold +0.1 ps, global-route parasitics, no overflow | run 012 (rtl7) |
| Setup, routed, extracted, SS | slack 0 | -40.1 ps, 43 endpoints, -0.52 ns (u_queue.walk_index_q into u_rdata.slot_next_free_q); write-lane output setup -4.2 ps (21 pins), open (first ECO round: -36.0 ps; without the ECO: -79.8 ps) | run 012 with the second ECO round, sign-off `slack` |
| Hold, routed, extracted | slack 0 | pass in both modes at SS, TT and FF (least +5.0 ps, write-lane output at SS) | run 012 with the second ECO round, sign-off `slack` |
| Utilization at floorplan | 52% | 52.01% (die 159.62 x 223.02 um) | run 012, `make targets` |
| Static IR drop, placement estimate | 2.5% per rail | 3.43% on VDD, 3.42% on VSS at activity 0.1, open | run 012 (rtl7) |
| Static IR drop, sign-off | 2.5% per rail | 2.85% on VDD, 2.95% on VSS, open | run 012 with the second ECO round, sign-off `ir` |
| Power, workload activity, TT | - | 155.56 mW (register files 110.01 mW, clock 20.37 mW) | run 012 with the second ECO round, sign-off `power` |
| core_clk skew and insertion | 80 ps, 350 ps | 77.5 ps, 366.9 ps at SS, insertion open; 54.3 ps, 235.9 ps at FF (run 009g: 96.1 ps, 378.6 ps at SS) | run 012 with the second ECO round, `make targets` |
| Read lanes: clock spread, insertion | 25 ps, 150 ps | lane 0: 42.5 ps at SS, 29.0 ps at FF, open; lane 1: 25.9 ps at SS, open; insertion 133.3 and 131.6 ps at SS | run 012 with the second ECO round, `make targets` |
| Read lanes: hold at the inputs and register-file write pins | slack 0 | pass at SS and FF (least 11.5 ps, FF) | run 012 with the second ECO round, `make targets` |
| Write lanes: window margin at the pins | 0 or more | -0.1 and -4.2 ps at SS (setup side), open; +9.9 and +11.4 ps at FF (first ECO round: -0.8 and -8.4 ps, hold side) | run 012 with the second ECO round, `make targets` |
| SLVT share | 28% at most | 11.33% | run 012 with the second ECO round, `make targets` |
| Detailed routing, M2 to M7 | no violation | 0 violations, wire length 986,335 um, 2 h 24 min at ten threads, 40.0 GB | run 012 (run 009g: 968,509 um, 2 h 58 min) |
| DRC and LVS | pass | pass (DRC on 74 of 368 windows) | run 012, sign-off `drc`, `lvs` |
| Scan shift through the 20 chains | pass | pass on the final netlist | run 012 with the second ECO round, scripts/scan_shift.sh |
| Slew, extracted | 0.32 ns | 59 pins over at SS and TT, 75 at FF, worst 0.3774 ns, all loads of one net in u_port1 that the second round buffered, open (first ECO round: 8 pins at FF; without the ECO: 113, 94 and 146) | run 012 with the second ECO round, sign-off `electrical` |
| Sign-off in both modes | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass; ir, slack and electrical open under their pending rows; figures recorded in runs/signoff.csv | run 012 with the second ECO round, `make signoff` at `e1bed5c` (first ECO round at `d14e00d`: the same verdict) |

## What is closed and what is open

Closed: the interface specification (doc/interface.rst), the micro-architecture specification
(doc/spec.rst), the review record (doc/design_review.rst), two Murphi models of the ordering and
issue rules (doc/protocol_models.rst), the reference model and the bench with twelve runs that all
pass on the RTL, coverage and the mutant score at their bars, the RTL freeze, the flow from
synthesis to GDS with its floorplan, grid, scan, constraint and early sign-off checks, and four
routed databases with no router violation and DRC and LVS passing (runs 006, 008, 009g, 012).
Run 012's final netlist, built with the synthesis of `e8e436a`, passes the rtl check, the bench in
gatesim and power, the scan shift through all 20 chains and the reset check. Placement meets its
stage target with the placement repair of flow/placed.tcl (run 012).

Open, each listed in signoff/pending with its figure:

- Timing, routed, with the second ECO round (run 012): setup -40.1 ps at SS (43 endpoints),
  write-lane output setup -4.2 ps on 21 pins, slew over 0.32 ns on the loads of one net in
  u_port1 (75 pins at FF). Every hold passes. The ECO rounds' repair judges the nets that it
  creates without parasitics, so its estimates (+5.0 and +15.0 ps) missed by 41 and 55 ps once
  routed; the next round needs parasitics for those nets first (runs/012_full_pass.rst,
  section 10.1).
- core_clk insertion at SS (366.9 ps), the read lanes' spreads (42.5 and 25.9 ps), the write-lane
  margins at SS (-0.1 and -4.2 ps), the IR drop (2.95%), the cell count against the plan, and the
  read rate at the longest read latency.
- Mutant survivors: of run 012's nine, the bench's added checks catch four (0, 90, 106, 110),
  and sign-off's mutants check on the new bench confirms it (27 of 30); five (9, 18, 22, 92, 94)
  change only register values that no output depends on, and stay survivors
  (runs/012_mutant_survivors.rst).

## Own checks

These scripts cover what `signoff` does not measure. Each exits non-zero on a failure, a missing
tool or file, an unparsed line or a time-out, and each has been seen to fail on the bad inputs in
tests/cases/.

| Command | Script | What it checks |
|---|---|---|
| `make scan-shift` | scripts/scan_shift.sh | Traces every chain from `scan_in[n]` to `scan_out[n]` in the gate netlist and shifts a pattern through all 20 in Icarus with the kit's cell models, `scan_en` high and the clocks at 100 MHz |
| `make reset-xcheck` | scripts/reset_xcheck.sh | Four-state Icarus simulation of the RTL through each reset alone and all together: no control output unknown, and an access in the first cycle after each reset |
| `make targets` | scripts/targets.sh | core_clk skew and insertion, each read lane's clock spread, insertion and hold, each write lane's pin skew and window margin, SLVT share and utilization, at SS and FF, from the SPEF of the final database (`TARGETS_SPEF` names another, such as sign-off's) |
| `make check-floorplan` | scripts/check_floorplan.tcl | The placed design against the floorplan and scan targets |
| `make bench-cases` | tb/run_bench.sh | The RTL assertions on the ports' registered read-out copies and on the queue's per-entry command flags fail on tests/cases/port_copy_stale.patch and tests/cases/queue_flag_stale.patch, and the bench's drain bound on tests/cases/port_ready_late.patch |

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
| `make final` | The flow on from placement: the tree and forwarded clocks with the slow corner, repair with both corners, global and detailed routing, the first ECO round's repair on the routed database (`make eco`, flow/eco.tcl) and its routing (`make eco-route`, flow/eco_route.tcl), the second round's write-lane delay and repair on that result (`make eco2`, flow/eco_tx_hold.tcl and flow/eco_round.tcl) and its routing (`make eco-route2`, flow/eco_route_round.tcl), the final database and GDS |
| `make feeds` | Writes the chip grid's feed points for sign-off's drop analysis (signoff/ksch_feeds.toml) |
| `make signoff` | `make final`, then `signoff run` in full and the own checks above; `SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv |

`build/` is a scratch folder. A stage runs again when the content of its inputs changes.
`FLOW_VARIANT` names a separate set of results, and `signoff run signoff/ksch.toml -D variant=NAME`
judges that set.
