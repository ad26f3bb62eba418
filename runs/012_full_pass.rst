.. ============================================================================
.. 012_full_pass.rst : rtl7 from a clean build folder with the committed flow
.. ============================================================================

====================================================
Run 012: rtl7 from synthesis with the committed flow
====================================================

1. Runs
=======

* 012a, variant ``nm2``: the detailed-placement step (``do-3_5_place_dp``) of the flow with the
  ``flow/placed.tcl`` of commit ``e871d0e`` on run 010d's resized placement (rtl7, the synthesis
  of commit ``e8e436a``), four threads.
* 012, variant ``base``: ``make route NUM_CORES=10`` from an empty build folder at commit
  ``e871d0e`` (rtl7, the RTL of commit ``66d51b2``; synthesis of ``e8e436a``; the placement
  repair of section 2), the machine otherwise running only run 012a, the ECO trial 011d, trials
  of the clock stage on copies of this run's placement, and a CI rehearsal, all at a lower memory
  priority. The ECO stages, the final
  stage and sign-off follow from the same build folder with the flow of the commit that carries
  them, each stage redone only where its inputs' content changed.

2. Placement
============

``flow/placed.tcl`` now repairs setup on placement parasitics after detailed placement, with the
write-lane pins kept out and scan_en held at 0 for that session only, and legalizes again before
the figures are read (doc/physical.rst, section 10).

======================================== ============== ============== ==================
Figure                                   010d           012a           012
======================================== ============== ============== ==================
Endpoints under 0 before repair          -              9              29
Worst before repair (ps)                 -136.6         -136.6         -59.5
Worst after repair, before legalizing    -              +1.3           +5.4
Worst register path, scan_en at 0 (ps)   -136.6         -2.1           no endpoint under 0
Repair                                   -              13 buffers,    115 resized, one
                                                        37 resized     buffer removed
======================================== ============== ============== ==================

Run 012's placement differs from run 010d's although the netlist and floorplan are the same,
since global and detailed placement ran at ten threads against four. With scan_en free the
worst figure of run 012 is -165.4 ps, on scan_en's own paths into the scan inputs and scan outputs
at the functional period, which no mode of sign-off times. The drop estimate at placement reads
3.43% on VDD and 3.42% on VSS at an input activity of 0.1 (the target is 2.5%). Synthesis gave
109,776 cells (Yosys's count with the register files) and 190 clock gates; the die is
159.62 x 223.02 um (35,598.5 um2), with 51.9% utilization at floorplan.

3. Clock stage
==============

Repair after the tree, with both corners and placement parasitics: 83 endpoints under 0 for setup
and 10,399 for hold before repair; 11,205 hold buffers from repair and 756 more from the hold fix
in four rounds, with no endpoint left under 10 ps. The session ended at +0.2 ps of setup and
+9.9 ps of hold (run 009's clock stage: -2.7 ps, 12,326 and 1,169 buffers).

Excerpt of run 012's ``timing_placed.txt`` (``flow/timing.tcl``)::

    setup at placement, slow corner, ideal clocks, placement parasitics
    worst setup slack    -165.4 ps
    total negative     -138320.9 ps
    worst setup slack, write-lane pins aside    -165.4 ps
    ...
    scan_en held at 0, as in sign-off's functional mode
    worst setup slack, write-lane pins aside       0.0 ps
    from -> to                         worst_ps  endpoints
    none

The worst core_clk register paths with scan_en at 0 then run from the queue's entry flags into
port 0's registered read-out condition (+2.5 ps) and into the issue loop's readiness (+2.8 ps).
A placed picture of this placement with the cells colored by unit is drawn by
``make picture PICTURE_ODB=`` with this run's ``3_place.odb``; doc/ksch_placed.png now shows run
013's placement.

4. Global routing
=================

Global routing (14 min 9 s) ended with no overflow and 1,206,973 um of wire, with M2 at 55.8% and
M3 at 58.3% of their reduced capacity and M4 to M7 at 18 to 36%. A timing session on its database
(both corners, global-route parasitics, scan_en at 0; a script outside the flow) read:

========================================== ==================================================
Figure                                     Run 012 at global routing
========================================== ==================================================
Worst setup, SS                            -68.2 ps (``u_rdata.slot_after_free_q``), then
                                           -63.4 ps, and -45.1 ps in the issue loop's readiness
Total negative setup                       -1.77 ns
Worst hold                                 +0.1 ps (register-file write data, lane 0)
========================================== ==================================================

5. Detailed routing
===================

Detailed routing at ten threads took 2 h 24 min for the step (2 h 13 min of routing passes after
pin access and track assignment; run 009g: 2 h 58 min) and peaked at 40.0 GB. The first pass
left 38,243 violations (run 009g: 38,742), two thirds of them end-of-line keep-outs and rechecks
on M2 and M3; the second 5,446, and the router reached 0 violations with 986,335 um of wire and
1,342,501 vias.

6. ECO repair stage
===================

``make eco`` (``flow/eco.tcl`` of commit ``537bae1``; its first attempt stopped on a net whose
escaped name the slew split looked up by name) read the router's database on the flow's own
extraction with via resistance, both corners, and repaired it before routing:

============================== ============== ==============
Figure                         Routed         After repair
============================== ============== ==============
Worst setup, SS (ps)           -79.8          +5.0
Total negative setup (ns)      -4.93          0
Worst hold, SS and FF (ps)     -3.7           +10.0
Slew or capacitance violations 130            15
============================== ============== ==============

The slew split buffered three nets (96, 120 and 78 loads; 59, 23 and 13 pins over the limit) with
24 buffers and left nine nets of 2 to 4 loads to ``repair_design``, which inserted 103 buffers in
103 nets and resized 19 cells. Setup repair resized 218 cells (198 up, 20 to a faster threshold
voltage) and swapped pins on 77; hold repair inserted 236 buffers, and the hold fix found no
endpoint left under 5 ps. 203 cells were resized or removed among 123,481 locked, and 1,345 nets
lost their wires. As in runs 011c and 011d, the figures after repair are read before routing,
with the changed nets on estimated or stale parasitics. The stage took about 17 minutes.

7. ECO routing stage
====================

7.1 Three attempts on the first repaired database
-------------------------------------------------

``make eco-route NUM_CORES=14`` found 1,345 nets without wires and started the detailed router on
the repaired database. Pin access took 7 min 18 s at 14 threads. The first pass reported no
violation at 10% and 20% of the tiles and 1,734,996 from 30% on, while its memory rose to 45.6 GB;
at 50%, 16 minutes into the pass, the kernel's out-of-memory killer stopped it at 49 GB, with
nothing else running. A second attempt at eight threads reported the same 1,734,996 violations at
30% of the first pass, at 43.7 GB, and was stopped there. A third attempt (ten threads), with the
guides taken off every net that kept its wires, so that track assignment laid 21,075 wires in
place of 1,003,203, reported 1,735,127 at 30% and was stopped there: the guides were not the cause.

7.2 Cause
---------

The router's own check (``drt::check_drc_cmd``) on one box of 20 x 20 um (60 to 80 um in x and
y) read 11 markers on the routed database of section 5 and 34,631 on the repaired database: 10,000
shorts (the check's cap for one kind; most of them to VDD on M2), 10,000 non-rectangular shapes,
8,629 minimum-area shapes, 2,414 spacing and 3,000 end-of-line markers, on M2 to M7, on nets that
the ECO had not touched. The repaired database held other wires than the routed one for nets whose
pins were unchanged: net20034 had 572 wire entries before and 255 after. The repair stage had
extracted parasitics in its own session (``extract_parasitics``), and extraction alone rewrote
the wire the same way (572 to 255 entries on the routed database, in a scratch session). Every
wire of the repaired database was so rewritten, and the router read the rewritten wires as
broken.

The fix (commit ``992d518``): the repair stage reads a SPEF that a session of its own writes
(``flow/eco_spef.tcl``), and the routing stage writes its database before it extracts its
figures. The final stage of the platform already writes its database before extracting. The
repair stage, run again with the fix, gave the same figures as in section 6 (130 and 15 slew or
capacitance violations, -79.8 and +5.0 ps, 1,345 nets to route), and its database read 11 markers
in the same box.

7.3 Fourth attempt
------------------

``make eco-route NUM_CORES=12`` on the new repaired database: pin access took 8 min 18 s. The
first pass (28 min 29 s) ended with 6,591 violations, and memory stayed under 42 GB. The second
pass took about as long; in the third, about 9 minutes in, with 941 violations left, the router
stopped with DRT-1231: pin u_port5.skid_data_q[42]/SI (net net28431, the scan chain) had no access
point. Nothing beside that flop had changed: its own nets and those of the 29 cells within 3 um
kept their wires, and the database holds a preferred access point for the pin. Sign-off's notes
on closing (``signoff help closing``, ASAP7 at 20,000 cells and more) report the same stop on
untouched nets of an ECO, cured by taking those nets' wires off.
``flow/eco_route_nets.txt`` now lists net28431, whose wires the routing stage takes off first.

7.4 Fifth attempt
-----------------

``make eco-route NUM_CORES=12`` with net28431's wires taken off (1,346 nets to route, commit
``0954d12``) ran as the fourth attempt did, to the third pass, and stopped again with DRT-1231, now
at u_port5.rsp_data[77]/SI (net net28659). Both flops are SDFHx1 cells flipped about the x axis at
x = 8.532 um in the port-5 band, and both scan inputs come from hold buffers that the clock stage
inserted (hold28432, hold28660); the rest of the cause is not known. The attempt was stopped at
that point, 66 minutes in, since a sixth could not have been routed and signed off in the time left
to this session. ``flow/eco_route_nets.txt`` now lists net28659 too, and the scan-input nets of the
only two other scan flops of the repaired database with the same cell, orientation and x, both
also fed by clock-stage hold buffers (u_port2.rsp_data[10], u_port2.skid_data_q[103]); no attempt
has run with them. Next: take off the wires of the scan-input nets of every flop of that kind and place before
the ECO's routing, or, as the notes on closing found at another size, every signal wire (routing
from the guides, about the time of section 5).

With the ECO's routing not done, the final stage and sign-off of section 8 ran on the route
stage's database, without the ECO.

8. Final stage and sign-off without the ECO
===========================================

The final stage's recipe (``do-finish do-gds`` with both corners and ``flow/final_pre.tcl``, as
``make final`` runs it) ran on the route stage's database (``5_route.odb``, routed and filled, no
ECO) in 10 min 23 s at 14 threads. Then ``signoff run signoff/ksch.toml -D variant=base --record``
ran in full, and beside it the own checks that ``make signoff`` runs after it: ``make scan-shift``
on the final database, ``make reset-xcheck`` and ``make targets`` (the flow's SPEF of the final
stage); ``scripts/targets.sh`` then ran again on sign-off's SS and FF SPEFs and read the same
figures to 0.1 ps.

Sign-off's timing on its own extraction read the same setup as the flow's extraction after
detailed routing (section 5): -79.8 ps and -4.93 ns at SS.

============================================ ==================== ===================== ===========
Figure (SS unless named)                     Specification        Run 012               Run 009g
============================================ ==================== ===================== ===========
Setup, func                                  slack 0              -79.8 ps, 205         -126.0 ps
                                                                  endpoints, -4.93 ns
Hold, func, FF                               slack 0              -3.4 ps, 2 endpoints  -10.8 ps
Hold, shift, FF and TT                       slack 0              -7.6 ps (79), -2.2    -10.8, -0.6
Write-lane output hold                       slack 0              -8.4 ps, 133 pins     -3.9 ps
Slew over 0.32 ns, SS / TT / FF              none                 113 / 94 / 146 pins   87 / 73 / 107
Static drop, VDD / VSS                       2.5%                 2.85% / 2.95%         2.82 / 2.92
rtl (final netlist against the RTL)          equal                pass                  fail
core_clk insertion and skew                  350 ps, 80 ps        367.8 ps, 78.8 ps     378.6, 96.1
Read-lane spread, lane 0 / lane 1            25 ps                42.5 / 25.9 ps        27.2 / 13.6
Write-lane window margin, lane 0 / lane 1    0 or more            -0.8 / -8.4 ps        -1.9 / -3.9
SLVT share                                   28% at most          11.37%                11.62%
Scan shift, 20 chains                        pass                 pass                  pass
Reset check                                  pass                 pass                  pass
============================================ ==================== ===================== ===========

The verdict was SIGNOFF FAIL: 24 checks passed; rtl and record failed only because their pending
rows (ksch:rtl, ksch:record) had nothing left under them (every rtl item passed; record wrote its
figures and compared none), and both rows are removed since; ir, slack and electrical are open under their rows. ``--record`` wrote 25
figures to ``runs/signoff.csv`` (setup -79.8 ps, hold -8.4 ps, cell area 15,717 um2, wire
986,059 um, power 155.39 mW with 110.01 mW in the register files and 20.36 mW in the clock
network). The full run took 63 minutes at the machine's default thread count.

The rtl check passes on a routed netlist for the first time since rtl4: the final netlist built
with the synthesis of commit ``e8e436a`` matches the RTL's registers and register-file inputs.
Bench, coverage, mutants, gate-level simulation, power, DRC (74 of 368 windows), LVS and routing
pass. The worst setup path runs from u_queue.entry_valid[4] into u_issue.loop_ready_q[3]. Hold
misses at FF lie in u_wdata's schedule registers (func) and on rx1_data inputs (shift); the
write-lane output hold misses are on tx1_data. The read-lane spreads grew from run 009g's (42.5
against 27.2 ps on lane 0), as the clock study on run 012's placement had predicted (41.7 ps,
estimate). The ECO's repair stage (section 6) took setup to +5.0 ps, hold to +10.0 ps and left
15 slew or capacitance violations before routing; those figures stand until its routing is done.

9. First ECO round routed, and ``make signoff`` on it
=====================================================

9.1 Routing
-----------

``make eco-route NUM_CORES=12`` at commit ``d14e00d``, with the four scan-input nets of
``flow/eco_route_nets.txt`` taken off first (section 7.4), routed the 1,349 nets without wires with
no violation and no antenna violation: pin access and four passes (7,190, 1,103, 909 and 9
violations), then 0 in the fifth, in 58 min 8 s of routing at a peak of 41.7 GB; the stage took
70 minutes in all. The flow's extraction of the routed result read:

==================================== ======================= ===============================
Figure (flow's extraction)           Before routing          Routed
==================================== ======================= ===============================
Worst setup, SS (ps)                 +5.0                    -36.0
Total negative setup (ns)            0                       -0.80
Worst hold, SS and FF (ps)           +10.0                   +8.2
Slew or capacitance violations       15                      0
==================================== ======================= ===============================

9.2 Sign-off
------------

``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record`` on a clean checkout of ``d14e00d`` in run
012's build folder. The stage keys of synthesis to the first ECO round were those that a clean
checkout of ``d14e00d`` computes (compared in a scratch copy of the key files), so make redid only
the final stage (10 minutes), then ran ``signoff run`` in full (63 minutes), the scan shift, the
reset check and the targets. The stages up to detailed routing are those built from an empty
folder at ``e871d0e`` (section 1); the stage scripts they ran are unchanged since.

The verdict was **SIGNOFF OPEN** (not signed off): 25 checks passed, ir, slack and electrical open
under their pending rows. Scan shift passed on all 20 chains, the reset check passed, and
``make targets`` read the figures below. ``--record`` wrote the run's figures to
``runs/signoff.csv``.

============================================ ==================== ======================= ===================
Figure (SS unless named)                     Specification        First ECO round         Without the ECO
============================================ ==================== ======================= ===================
Setup, func                                  slack 0              -36.0 ps, 62            -79.8 ps, 205
                                                                  endpoints, -0.80 ns     endpoints, -4.93 ns
Hold, func, FF                               slack 0              +8.5 ps                 -3.4 ps
Hold, shift, FF and TT                       slack 0              -7.5 ps (79), -2.1 (4)  -7.6, -2.2
Write-lane output hold                       slack 0              -8.4 ps, 133 pins       -8.4 ps, 133 pins
Slew over 0.32 ns, SS / TT / FF              none                 0 / 0 / 8 pins          113 / 94 / 146
Static drop, VDD / VSS                       2.5%                 2.85% / 2.95%           2.85% / 2.95%
core_clk insertion and skew                  350 ps, 80 ps        366.8 ps, 77.2 ps       367.8, 78.8
Read-lane spread, lane 0 / lane 1            25 ps                42.5 / 25.9 ps          42.5 / 25.9
Write-lane window margin, lane 0 / lane 1    0 or more            -0.8 / -8.4 ps          -0.8 / -8.4
SLVT share                                   28% at most          11.37%                  11.37%
Power, TT, workload                          -                    155.42 mW               155.39 mW
Cell area                                    -                    15,755.8 um2            15,716.6 um2
Wire length                                  -                    985,781 um              986,059 um
============================================ ==================== ======================= ===================

The worst setup path runs from u_queue.allocate_bank[0] into u_queue.entry_row_hit[8]. The eight
slew misses at FF (0.3200 to 0.3217 ns) are loads in u_port1 of one net, net21582, which a BUFx2
drives to 104 loads; the flow's extraction had read none of them over 0.32 ns. The shift-mode hold
misses are rx1_data inputs into lane 1's capture registers: the shift mode's constraints give the
read-lane inputs a minimum input delay of 0 ps after the lane clock's mean arrival, where the
functional mode gives 120 ps, and lane 1's late capture registers (75.6 ps against a mean of 61.2
ps at FF) then miss by up to 7.5 ps. The write-lane output hold misses are pins whose data leaves
too early against the forwarded clock while their setup side has 27 to 35 ps to spare (``make
targets``: tx1_data[86] with -8.4 ps of hold and +34.6 ps of setup at SS). The ECO's repair
sessions keep the write-lane pins out, and the clock stage's repair writes its SDC after setting
that session-only false path (``flow/repair.tcl``), so the exception reaches the SDC of every
later stage; sign-off reads the project's own constraints and is not affected.

Bench, coverage, mutants (the same nine survivors), gate-level simulation, power, DRC (74 of 368
windows), LVS, routing, equiv, rtl and crossings pass.

10. Second ECO round
====================

``make eco2 NUM_CORES=4`` at commit ``73abc8e`` repaired the first round's routed result
(``5_5_eco_route.odb`` with its own SPEF) in two steps (doc/physical.rst, section 11, steps 6
and 7). The first step, with the slow corner alone, found 215 write-lane pins with output hold
under 5 ps (worst -8.4 ps at tx1_data[86], as section 9's sign-off and targets read it), each with
22.5 to 35.1 ps of setup slack, and put one BUFx2 in front of each pin's output buffer; a second pass found none
left under 5 ps, on the new nets without parasitics. The second step, with both corners, then
read:

================================================ ================ ================
Figure (flow's extraction, both corners)         Before repair    After repair
================================================ ================ ================
Worst setup, SS (ps)                             -36.0            +15.0
Total negative setup (ns)                        -0.80            0
Worst hold, with the shift mode's read-lane      -9.2             +10.0
minimum input delay (ps)
Slew or capacitance violations (0.32 ns)         0                0
================================================ ================ ================

Against the tighter 0.30 ns limit the slew split found one net over (four loads, left to
``repair_design``), and ``repair_design`` found 62 slew violations with its 20% margin and put 65
buffers in 60 nets. Setup repair resized 143 cells (120 up, 23 to a faster threshold voltage) and
swapped pins on 76; hold repair put 429 buffers at 331 endpoints, and the hold fix found none left
under 5 ps. 136 cells were resized or removed among 124,126 locked. With the write-lane step's
430 nets, 1,922 nets lost their wires.

10.1 Routing
------------

``make eco-route2 NUM_CORES=12`` routed the 1,922 nets with no violation after five passes
(5,304, 677, 545, 3 and 0 violations) in 60 min 54 s of routing at a peak of 41.8 GB, 70 minutes
for the stage. The flow's extraction of the result read setup -40.1 ps at SS (-0.52 ns in all),
hold +9.3 ps, and 91 slew violations (59 load pins at SS, 32 at FF), all on one net of 136
loads in u_port1.

The repair's estimate missed again, by 55 ps of setup, and its slew repair made a new miss. The
repair session times the routed nets on the SPEF of the round before it, and the nets that its
own edits create have no parasitics at all: ``repair_design`` warns that it has no estimated
parasitics and uses wire load models, which this platform does not give (EST-0027). It buffered
the u_port1 net of section 9 (net21582, 104 loads, 0.3217 ns at FF in sign-off) by putting a
BUFx24 (load_slew36705) at the root of a new net of 136 loads, whose routed wire then gave
0.352 ns at SS and 241.8 ps of delay into its far loads; that net also carries the setup path
u_port1.write_count_q[0] to u_port1.beat_data[122] (-22.9 ps). The worst path,
u_queue.walk_index_q[1] to u_rdata.slot_next_free_q (-40.1 ps), loses 158.6 ps in the first gate
after a BUFx24 with 91 loads (place20885), a net that the ECO did not change. The slew split,
which places its buffers by the loads' positions and does not depend on an estimate, found
net21582 under 0.30 ns on the flow's extraction, while sign-off's extraction read it over
0.32 ns at FF.

Next, for a third round: give the nets that a round creates or changes parasitics from the
incremental global route before repair judges them, leave the high-fanout nets to the slew
split with a limit that covers the gap between the two extractions, and repair setup on the
paths behind the large buffer trees (place20885's net) by splitting their loads.

10.2 Sign-off
-------------

``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record`` on a clean checkout of ``e1bed5c`` in the
same build folder redid the final stage on the second round's result, then ran ``signoff run`` in
full and the own checks, as in section 9.2. The checkout carries the bench's added checks of
runs/012_mutant_survivors.rst. The verdict was **SIGNOFF OPEN** (not signed off): 25 checks
passed, ir, slack and electrical open. Scan shift (20 chains) and the reset check passed.

============================================ ==================== ======================= =======================
Figure (SS unless named)                     Specification        Second ECO round        First ECO round
============================================ ==================== ======================= =======================
Setup, func                                  slack 0              -40.1 ps, 43            -36.0 ps, 62
                                                                  endpoints, -0.52 ns     endpoints, -0.80 ns
Write-lane output setup                      slack 0              -4.2 ps, 21 pins        pass
                                                                  (tx1_data[152])
Hold, every mode and corner                  slack 0              pass (least +5.0 ps,    -8.4 ps (write-lane
                                                                  write-lane output, SS)  output), -7.5 (shift)
Slew over 0.32 ns, SS / TT / FF              none                 59 / 59 / 75 pins,      0 / 0 / 8 pins
                                                                  worst 0.3774 ns (FF)
Static drop, VDD / VSS                       2.5%                 2.85% / 2.95%           2.85% / 2.95%
core_clk insertion and skew                  350 ps, 80 ps        366.9 ps, 77.5 ps       366.8, 77.2
Read-lane spread, lane 0 / lane 1            25 ps                42.5 / 25.9 ps          42.5 / 25.9
Write-lane window margin, lane 0 / lane 1    0 or more            -0.1 / -4.2 ps (SS),    -0.8 / -8.4 (SS),
                                                                  +9.9 / +11.4 (FF)       +13.5 / +18.6 (FF)
Read-lane hold, inputs and write pins        slack 0              pass (least 11.5 ps,    pass (least 10.0 ps)
                                                                  FF)
Mutants, all / control                       85% / 70%            27 of 30 / 18 of 20     26 of 30 / 15 of 20
SLVT share                                   28% at most          11.33%                  11.37%
Power, TT, workload                          -                    155.56 mW               155.42 mW
Cell area                                    -                    15,815.4 um2            15,755.8 um2
============================================ ==================== ======================= =======================

The write-lane step moved the lanes' data later: every output hold passes, and 21 pins of lane 1
now miss setup by up to 4.2 ps, where the step had counted on about 13 ps a buffer and 22.5 ps of
setup slack at the least. The pins' spread at SS (70.1 ps on lane 0, 74.0 ps on lane 1, from
``make targets``) now fits the 75 ps window (-50 to +25 ps), so a delay sized pin by pin could close
both sides, with 0.5 ps to spare on each side of lane 1. The shift-mode
hold misses are gone. The slew misses are the u_port1 net of section 10.1. The mutant survivors
are the five of runs/012_mutant_survivors.rst, section 3, which change no output. ``--record``
wrote the figures to ``runs/signoff.csv``.
