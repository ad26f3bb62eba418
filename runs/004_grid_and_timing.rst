.. ============================================================================
.. 004_grid_and_timing.rst : RTL path fixes and the second power grid
.. ============================================================================

===============================================
Run 004: RTL path fixes and the second grid
===============================================

1. Runs
=======

Three variants of ``make place`` decided this step, all at 32 entries with the flow of the
commit that carries this record.

======== ===================================================== ======================================
Variant  RTL                                                   Outcome
======== ===================================================== ======================================
rtl3     response skid register, registered slot check, free   stopped in detailed placement: grid
         list summaries and bank lookup                        check failed on VSS (34 cells)
rtl4     rtl3 with landed flags a cycle ahead and the          placed, the RTL of this commit
         turnaround limit's age compare pipelined
base     RTL of commit ``6961a39``, grid trials only           see section 3
======== ===================================================== ======================================

Synthesis of rtl4 gave 107,743 cells and 14,611 flip-flops (102,151 and 13,415 in run 003). The
response skid registers of the six ports account for most of the growth. The core is
156.76 x 219.78 um at 51.9% utilization at the floorplan, and global placement ended at an
overflow of 0.193.

2. Timing
=========

Run 003 missed by 342 ps, with ``pk_rsp_ready`` running unregistered into the read-out. The
changes below each remove one family of paths. The bench and the mutant check pass on every one
of them (12 runs, mutants 26 of 30 and 14 of 20, coverage 100% of lines and branches).

=============================== =====================================================================
Path family                     Change
=============================== =====================================================================
Client pins to the read-out     A skid register behind the pin register. Room for a beat is an empty
                                skid register, so ``pk_rsp_ready`` only moves beats.
``u_rdata`` to the issue loop   Next slot free and the slot after it free are registered, and the RD
                                being issued selects between them.
``u_wdata`` free list to the    First free line and one or two lines free are computed from the next
queue and ports                 state of the free list and registered.
Command to the bank lookup      The lookup reads registered bank state and decodes the current
                                command for the looked-up bank alone.
Landed counts to the issue loop The queue registers its landed flags from the next counts, next
                                issued flags and next sequence numbers, so they equal the old ones.
Turnaround limit                Wanted and turnaround-held entries are registered and the age
                                compare runs in the next cycle, one more cycle on a limit of 4 to 255.
=============================== =====================================================================

Setup at SS after detailed placement, from ``timing_placed.txt``, reads as follows. The place
stage repairs slew and load only, with ideal clocks.

::

   worst setup slack                          -203.4 ps
   total negative                           -38795.0 ps
   worst setup slack, write-lane pins aside   -142.1 ps

   u_wdata -> port                      -203.4        360
   u_port0 -> u_rdata                   -142.1         30
   u_port0 -> u_port0 .. u_port5        -80.9 to -115.3
   u_port4 -> u_rdata                    -80.6         33
   u_issue -> u_issue                    -45.4         32

The write-lane pins are timed against their forwarded clocks and need the tree. The worst inner
path now starts at a port's skid flag and runs through the port's read-out request (about 460 ps,
much of it in AND4x1 and OR4x1 cells of 110 ps each, not yet sized) into the read-out arbitration
of ``u_rdata`` and on to an RDB read address or to another port's request state. The target for
this stage, -55 ps, is not met. A bounded setup repair in the place stage was tried, had printed
no progress after 13 minutes with a write-lane pin as its worst endpoint, and was taken out again.

3. Grid
=======

Run 003 dropped 74.6% on VDD, because the M5 straps, 0.12 um wide, carried the cell current up
to 15 um to a mesh at 30 um, and M6 joined nothing above it. The second grid hands the current
on from every layer within half its pitch (M5 to M6 every 5.4 um, M6 to M7 and M7 to M8 every
10.8 um, M8 to M9 every 21.6 um), with new M7 straps of 0.544 um. On the base placement it
dropped 68.9 mV where the first grid dropped 465 mV, but that session's power estimate came out
at 370 mW against 116 mW in run 003 for reasons not found, so only the rtl4 figures below, made
by the stage's own script, compare with run 003.

Two failures came first. On the global placement, before legalization, the analysis found cells
in the west column without a connection, as run 003 reported for its trial mesh of 10.8 um. On
the legalized placement the same grid is connected. On rtl3 the grid check failed on
VSS for 34 cells in the channels between macro columns, where rows 4.3 um wide ended next to the
macro halo and the nearest M5 strap lay 36 nm inside the row end, too little for a via. The core
straps now run up to the macro edges (halo 0), and the check passes.

``ir_placed.txt`` of rtl4, with feeds every 35 um on each M9 strap centered on the core height,
an input activity of 0.1 at SS and the specification's register-file power::

   macro power       40.00 mW
   logic power       76.01 mW
   VDD   42 feeds  worst drop  22.11 mV   3.51 % of 0.63 V
   VSS   49 feeds  worst drop  18.70 mV   2.97 % of 0.63 V

The estimate is still above 2.5%, at an activity that overstates the workload's. Sign-off's
check at the workload's activity decides.

4. Before and after
===================

The table compares run 003 with rtl4.

================================= ============ ============
Figure                            Run 003      rtl4
================================= ============ ============
Cells at synthesis                102,151      107,743
Worst setup (ps)                  -342         -203
Worst setup, write pins aside     -342         -142
Total negative (ns)               -121.1       -38.8
Drop estimate VDD / VSS           74.6 / 33.3% 3.51 / 2.97%
================================= ============ ============
