.. ============================================================================
.. runs.rst : table of flow runs of ksch
.. ============================================================================

===================
Kolkwitzia-SCH runs
===================

1. Run table
============

Each row is one run of the flow. Slack is setup at SS with ideal clocks and placement parasitics,
5% derates and 35 ps of uncertainty, up to detailed placement. A dash marks a figure that the run
did not give. Run 004a ran the RTL of commit ``80354d6`` without its landed-flag and turnaround
changes. Run 005 gives slack after the clock stage's repair, with propagated clocks and
placement parasitics, overflow after global routing, and the router's violations after its
first iteration of detailed routing, which did not finish. Run 006 routes run 005's database (the
flow of commit ``ea02ea4``) and gives sign-off's figures with extracted parasitics: setup at SS in
the functional mode, hold the worst of SS, TT and FF apart from the write-lane pins, the router's
final violations, and standard-cell area without fill, taps included. Runs 007a and 007b are the
variants rtl5 and rtl6 at placement; run 007c is rtl6 after the clock stage of this commit, with
setup at SS and hold at SS apart from the write-lane pins, read one corner a session on placement
parasitics. Run 008 routes rtl6 with the flow of commits ``4cc2a11`` and ``c9d397d`` and the
launch sub-tree of the commit that carries its record; it reached GDS with no router violation,
and its row gives sign-off's figures, measured later from the checkout of commit ``59e463c``.
Run 009a is rtl7 at placement; its WNS and TNS include the write-lane pins and scan_en's net,
as the earlier rows do, and with scan_en held at 0 and the pins aside they are -33.9 ps and
-0.63 ns. Run 009b is the tree stage alone on 009a's database (variant ck4, slow corner). Run
009c takes the same RTL through the committed flow to global routing; its slack is setup at SS
after the tree and repair with scan_en at 0, placement parasitics and propagated clocks, and its
hold the worst of SS and FF in the repair session; runs 009d to 009f give the same figures.
Run 010a is rtl7 synthesized with register arrays mapped before Yosys's memory passes, at its
floorplan, where sign-off's rtl check passes; run 010b is its placement, whose WNS and TNS
count as run 009a's, and with scan_en held at 0 and the pins aside the worst is -45.4 ps. Runs
010c and 010d repeat them with the array registers kept out of clock gating (commit
``e8e436a``); with scan_en held at 0 run 010d's worst is -136.6 ps on one endpoint, then
-17.6 ps.
Run 009g routes run 009f to GDS and gives sign-off's figures as run 008's row does. Runs 011a
and 011c are the ECO stage's repair on the router databases of runs 008 and 009g, with the
stage's own extraction; their slack and hold are read after repair, before the changed nets were
routed again, and neither run finished detailed routing (runs/011_eco_stage.rst); run 011d is
the repair stage of the two-stage ECO on run 009g's database, read the same way. Runs 012a and 012
add the placement repair of ``flow/placed.tcl``; their placement WNS and TNS count scan_en's
paths, as run 009a's do, and with scan_en held at 0 the worst is -2.1 ps (012a) and no endpoint
under 0 (012). Run 012 is rtl7 from an empty build folder with the committed flow; its
global-routing row is read with both corners, global-route parasitics and scan_en at 0; its
detailed-routing row with the ECO stage's own extraction (via resistance in, both corners), which
read sign-off's figures on run 008, and its ECO row as run 011c's. Its sign-off row is the final
stage and sign-off of the route stage's database, without the ECO, whose routing did not finish
(runs/012_full_pass.rst, sections 7 and 8); the commit is the checkout that sign-off judged.
Its rows at ``d14e00d`` are the first ECO round's routing, read with the flow's extraction, and
``make signoff`` on that result (section 9); their DRC column is the router's count, and hold in
the sign-off row is the write-lane output hold at SS. The rows at ``73abc8e`` and ``e1bed5c`` are
the second ECO round (section 10): its repair read before routing, its routing, and ``make
signoff`` on it, where hold is the least of every mode and corner. Run 013t is the clock stage
and the repair after global routing of commit ``8301802`` on run 012's placement, and run 013 is
rtl8 from an empty build folder (runs/013_closure_pass.rst); their placement rows count scan_en's
setup paths over the nine functional cycles of the flow's constraints, and their global-routing
rows are read with both corners and global-route parasitics, before and after
``flow/grt_repair.tcl``; run 013's detailed-routing row with the flow's extraction, one SPEF a
corner, the write-lane pins aside; its first ECO row is the repair step's figures after setup repair,
where the stage stopped, and its second the whole stage run again, both with hold read against
the shift mode's minimum input delay at the read lanes and changed nets on incremental global
routes. Its ECO-routing row is read with the flow's extraction, and its sign-off row
is ``make signoff`` on that result, where hold is the least of every mode and corner. Its
ECO-flavour row is ``flow/eco_vt.tcl`` on the routed database with the flow's extraction, one SPEF
a corner, and the sign-off row after it is ``make signoff`` on that stage's result, the first
SIGNOFF PASS. Run 018 rebuilds the tag ``v1.0`` from an empty build folder, at 8 threads
to global routing and 12 from detailed routing on (runs/018_release_rebuild.rst); its rows are
read as run 013's, its detailed-routing row with the ECO stage's own extraction of the router's
database. Run 019 lays out rtl9 from an empty build folder (runs/019_rtl9_layout.rst), read as run
018's. Its first global-route repair row is the second attempt after its setup rounds and its
second that attempt's end, under the gate; the third is the stage run again at ``7b50e76``. Its
detailed-routing row is the ECO stage's own extraction of the router's database. Its first
ECO-routing row is the partial routing that stopped twice with DRT-1231, and the second the
routing of every net at ``21d731a``. Run 020 lays out rtl10 from an empty build folder (runs/020_rtl10_layout.rst),
read as run 019's, at 12 threads to detailed routing and 15 from the ECO stage on; its
ECO-routing row is the routing of every net, and its sign-off row gives the figures of a sign-off
that failed on one pin's slew. Run 021 runs the ECO stages again on run 020's routed database
with the core_clk insertion step (runs/021_clock_insertion.rst), read as run 020's rows; its ECO
repair row is the stage's last figures on estimates. Run 022 lays out rtl10 with the flow that
repeats, from an empty build folder at 12 threads throughout (runs/022_repeatable_flow.rst), read
as run 020's; its ECO repair row is the stage's last figures on estimates, and it was in its
ECO routing when its record was written.

====== ======== =================== ========= ========== ====== ======== ===== ============= ==========================
Run    Commit   Stage reached       WNS (ps)  TNS (ns)   Hold   Overflow DRC   Cell area um2 Record
====== ======== =================== ========= ========== ====== ======== ===== ============= ==========================
001    d2cea11  synthesis           -         -          -      -        -     14,300        001_sizing.rst
002    6961a39  global placement    -343      -136.2     -      0.194    -     17,597        002_first_placement.rst
003    6961a39  detailed placement  -342      -121.1     -      0.192    -     17,628        003_detailed_placement.rst
004a   80354d6  global placement    -223      -42.0      -      0.19     -     -             004_grid_and_timing.rst
004b   80354d6  detailed placement  -203      -38.8      -      0.193    -     -             004_grid_and_timing.rst
005    80354d6  global routing      -82.6     -          -830.9 0        47606 -             005_first_full_pass.rst
006    80354d6  GDS, sign-off       -126.5    -10.42     -55.9  0        0     15,774        006_routed_pass.rst
007a   43cf86c  detailed placement  -183.3    -40.4      -      -        -     -             007_readout_timing.rst
007b   43cf86c  detailed placement  -180.8    -35.0      -      -        -     -             007_readout_timing.rst
007c   43cf86c  global routing      -92.8     -          -44.7  0        -     -             007_readout_timing.rst
008    c9d397d  GDS, sign-off       -251.2    -26.75     -19.8  0        0     15,857        008_second_routed_pass.rst
009a   66d51b2  detailed placement  -212.3    -81.5      -      -        -     -             009_late_select.rst
009b   7739488  clock tree          -         -          -      -        -     -             009_late_select.rst
009c   018421f  global routing      -106.4    -3.19      6.6    0        -     -             009_late_select.rst
009d   7739488  global routing      -106.4    -2.06      6.6    0        -     -             009_late_select.rst
009e   76a1899  clock-stage repair  -2.7      -0.003     6.6    -        -     -             009_late_select.rst
009f   76a1899  global routing      -2.7      -0.003     6.6    0        -     -             009_late_select.rst
010a   97d1551  floorplan           -         -          -      -        -     -             010_register_names.rst
010b   97d1551  detailed placement  -216.3    -64.72     -      -        -     -             010_register_names.rst
010c   e8e436a  floorplan           -         -          -      -        -     -             010_register_names.rst
010d   e8e436a  detailed placement  -220.8    -113.24    -      -        -     -             010_register_names.rst
009g   889bbb0  GDS, sign-off       -126.0    -7.14      -10.8  0        0     15,792        009_late_select.rst
011a   090026f  ECO repair          -47.0     -0.31      10.0   -        -     -             011_eco_stage.rst
011c   4b11fe8  ECO repair          5.3       0          10.0   -        -     -             011_eco_stage.rst
011d   973cf7d  ECO repair          5.3       0          10.0   -        -     -             011_eco_stage.rst
012a   e871d0e  detailed placement  -165.5    -82.66     -      -        -     -             012_full_pass.rst
012    e871d0e  detailed placement  -165.4    -138.32    -      -        -     -             012_full_pass.rst
012    e871d0e  clock-stage repair  0.2       -          9.9    -        -     -             012_full_pass.rst
012    e871d0e  global routing      -68.2     -1.77      0.1    0        -     -             012_full_pass.rst
012    e871d0e  detailed routing    -79.8     -4.93      -3.7   0        0     -             012_full_pass.rst
012    537bae1  ECO repair          5.0       0          10.0   -        -     -             012_full_pass.rst
012    0954d12  GDS, sign-off       -79.8     -4.93      -8.4   0        0     15,717        012_full_pass.rst
012    d14e00d  ECO routing         -36.0     -0.80      8.2    -        0     -             012_full_pass.rst
012    d14e00d  GDS, sign-off       -36.0     -0.80      -8.4   -        0     15,756        012_full_pass.rst
012    73abc8e  ECO repair          15.0      0          10.0   -        -     -             012_full_pass.rst
012    73abc8e  ECO routing         -40.1     -0.52      9.3    -        0     -             012_full_pass.rst
012    e1bed5c  GDS, sign-off       -40.1     -0.52      5.0    -        0     15,815        012_full_pass.rst
013t   8301802  clock-stage repair  -0.0      -          9.8    -        -     -             013_closure_pass.rst
013t   8301802  global routing      -63.1     -1.48      1.5    0        -     -             013_closure_pass.rst
013t   8301802  global-route repair 20.2      0          14.4   0        -     -             013_closure_pass.rst
013    08181bc  detailed placement  2.3       0.00       -      -        -     -             013_closure_pass.rst
013    8da1002  clock-stage repair  1.2       -          9.1    -        -     -             013_closure_pass.rst
013    8da1002  global routing      -74.6     -1.03      -4.6   0        -     -             013_closure_pass.rst
013    8da1002  global-route repair 20.1      0          14.4   0        -     -             013_closure_pass.rst
013    8da1002  detailed routing    -29.4     -0.41      5.2    0        0     -             013_closure_pass.rst
013    2fbf32e  ECO repair, stopped 9.2       0          -3.4   -        -     -             013_closure_pass.rst
013    d8047c0  ECO repair          15.3      0          9.5    -        -     -             013_closure_pass.rst
013    67b700f  ECO routing         -8.9      -0.02      6.6    -        0     -             013_closure_pass.rst
013    4f684b0  GDS, sign-off       -8.9      -0.02      6.4    -        0     15,707        013_closure_pass.rst
013    3ea7fb2  ECO flavour         10.3      0          8.3    -        -     -             013_closure_pass.rst
013    da3a345  GDS, sign-off       10.3      0          6.4    -        0     15,707        013_closure_pass.rst
018    2b09bfb  detailed placement  2.0       0.00       -      -        -     -             018_release_rebuild.rst
018    2b09bfb  clock-stage repair  0.8       -          8.3    -        -     -             018_release_rebuild.rst
018    2b09bfb  global routing      -41.6     -0.76      1.9    0        -     -             018_release_rebuild.rst
018    2b09bfb  global-route repair 20.0      0          14.7   0        -     -             018_release_rebuild.rst
018    2b09bfb  detailed routing    -17.5     -0.09      3.2    0        0     -             018_release_rebuild.rst
018    2b09bfb  ECO repair          15.3      0          10.0   -        -     -             018_release_rebuild.rst
018    2b09bfb  ECO routing         -17.7     -0.04      7.3    -        0     -             018_release_rebuild.rst
018    2b09bfb  ECO flavour         10.6      0          8.7    -        -     -             018_release_rebuild.rst
019    b6cd8df  synthesis           -         -          -      -        -     17,117        019_rtl9_layout.rst
019    b6cd8df  detailed placement  -4.4      -0.02      -      -        -     -             019_rtl9_layout.rst
019    b6cd8df  clock-stage repair  0.0       -          9.1    -        -     -             019_rtl9_layout.rst
019    b6cd8df  global routing      -113.2    -6.78      1.4    0        -     -             019_rtl9_layout.rst
019    16e3597  global-route repair 20.1      0          -9.6   -        -     -             019_rtl9_layout.rst
019    16e3597  global-route repair 10.9      0          11.0   0        -     -             019_rtl9_layout.rst
019    7b50e76  global-route repair 17.0      0          11.0   0        -     -             019_rtl9_layout.rst
019    7b50e76  detailed routing    -37.2     -0.47      5.2    0        0     -             019_rtl9_layout.rst
019    aa10f7c  ECO repair          15.4      0          10.0   -        -     -             019_rtl9_layout.rst
019    aa10f7c  ECO routing         -         -          -      -        -     -             019_rtl9_layout.rst
019    21d731a  ECO routing         -6.7      -0.03      6.5    -        0     -             019_rtl9_layout.rst
019    21d731a  ECO flavour         10.2      0          8.2    -        -     -             019_rtl9_layout.rst
019    21d731a  GDS, sign-off       10.2      0          7.2    -        0     16,397        019_rtl9_layout.rst
020    2ea0d01  synthesis           -         -          -      -        -     17,104        020_rtl10_layout.rst
020    2ea0d01  detailed placement  -7.0      -0.04      -      -        -     -             020_rtl10_layout.rst
020    2ea0d01  clock-stage repair  0.5       -          8.6    -        -     -             020_rtl10_layout.rst
020    2ea0d01  global routing      -249.5    -20.06     -0.9   0        -     -             020_rtl10_layout.rst
020    2ea0d01  global-route repair 19.2      0          14.1   0        -     -             020_rtl10_layout.rst
020    2ea0d01  detailed routing    -41.8     -1.55      5.1    0        0     -             020_rtl10_layout.rst
020    2ea0d01  ECO repair          15.2      0          10.1   -        -     -             020_rtl10_layout.rst
020    2ea0d01  ECO routing         -38.2     -0.84      7.4    -        0     -             020_rtl10_layout.rst
020    2ea0d01  ECO flavour         6.7       0          5.4    -        -     -             020_rtl10_layout.rst
020    1bdde34  GDS, sign-off       6.7       0          6.6    -        0     16,389        020_rtl10_layout.rst
021    6feed7f  ECO repair          15.4      0          10.0   -        -     -             021_clock_insertion.rst
022    f97d1fe  synthesis           -         -          -      -        -     17,104        022_repeatable_flow.rst
022    f97d1fe  detailed placement  -6.7      -0.03      -      -        -     -             022_repeatable_flow.rst
022    f97d1fe  clock-stage repair  0.2       -          9.6    -        -     -             022_repeatable_flow.rst
022    f97d1fe  global routing      -175.9    -24.69     -26.7  0        -     -             022_repeatable_flow.rst
022    f97d1fe  global-route repair 13.6      0          10.1   0        -     -             022_repeatable_flow.rst
022    4d30c2d  detailed routing    -38.2     -0.80      5.4    0        0     -             022_repeatable_flow.rst
022    5a54eea  ECO repair          15.2      0          9.8    -        -     -             022_repeatable_flow.rst
====== ======== =================== ========= ========== ====== ======== ===== ============= ==========================

Records that ran no flow stage are listed in the table below.

=============================== ===========================================================================
Record                          Contents
=============================== ===========================================================================
012_mutant_survivors.rst        Run 012's mutant survivors, the bench checks added for four of them, and
                                why five change no output
014_read_rate_latency.rst       The read rate at read latencies of 43 to 45 cycles, and its cause
015_register_file_grid.rst      The register-file power grid: strap counts, four trial grids, the drop
                                estimate's calibration against sign-off's ir check
016_ci_time.rst                 The time of each step of ``make ci``, the concurrent ci target, the
                                bench build at ``-O0`` and the bench cases side by side
017_release_1_0.rst             Release 1.0: the verdict, the views and the open row
=============================== ===========================================================================

2. RTL freeze
=============

The RTL was frozen at rtl7, the RTL of commit ``66d51b2``. The runs that called for RTL changes
ended with it: the worst routed setup path of run 009g lies in the issue loop (-126.0 ps), which the
ECO stage's sizing repaired to +5.3 ps before routing (run 011c), and the rtl check's failure was
mended in synthesis (run 010c). Three changes followed. rtl8 (commit ``e329a35``) was made for run
012's sign-off timing: registered copies of the queue's walk index, a registered write-pending flag
and per-slice copies of each port's spare valid flag, each checked against its original by an
assertion in its unit that the bench runs (runs/013_closure_pass.rst, section 2). rtl9 (commit
``43c18bd``) mends five scheduling and refresh faults (runs/019_rtl9_layout.rst, section 2), and
rtl10 (commit ``2ea0d01``) mends the turnaround limit beside a read that waits for its port's order
(runs/020_rtl10_layout.rst, section 2). Coverage stands at 100% of lines and branches in CI. The
floorplan outline, 159.62 x 223.02 um (35,598.5 um2), is fixed in ``flow/outline.tcl`` and stays
under the specification's 35,624 um2, a goal of the locked limits.
