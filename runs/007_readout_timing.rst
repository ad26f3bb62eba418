.. ============================================================================
.. 007_readout_timing.rst : read-out request paths and the one-corner tree stage
.. ============================================================================

==============================================================
Run 007: read-out request paths and the one-corner tree stage
==============================================================

1. Runs
=======

Two RTL variants were synthesized and placed with ``make place NUM_CORES=3`` beside the detailed
routing of run 006, each with the flow of the commit that carries this record.

======== ============================================================ ==========================
Variant  RTL                                                          Outcome
======== ============================================================ ==========================
rtl5     rtl4 with the read-out request written without the room      placed
         term of ``beat_miss``, and the requested line's lane-0
         number held in a register of its own
rtl6     rtl5 with the read-out condition registered from the next    placed, then the clock
         state and a one-hot round-robin read-out arbitration         stage and global routing
======== ============================================================ ==========================

The RTL of rtl6 is the logic of commit ``43cf86c``. Two edits to ``ksch_port`` came after rtl6 was
synthesized: the assertions that check the registered copies (synthesis reads the RTL with
``--ignore-assertions``), and the read-out condition written once as the function
``line_allowed_at`` for both candidate lines, which is the same logic (section 4). Its clock stage
and global routing were run with the Makefile's recipe lines typed out, because rtl6's stage keys
were made before these edits; ``make`` on this commit synthesizes the variant again.

Bench, coverage and mutants pass on the RTL of this commit (section 4).

2. Timing at placement
======================

Setup at SS after detailed placement, from each variant's ``timing_placed.txt`` (ideal clocks,
placement parasitics, no timing repair in the place stage):

=================================== ============ ============ ============
Figure                              rtl4 (004b)  rtl5         rtl6
=================================== ============ ============ ============
Cells at synthesis                  107,743      107,035      110,760
Worst setup slack (ps)              -203.4       -183.3       -180.8
Worst setup, write-lane pins aside  -142.1       -163.0       -111.7
Total negative (ns)                 -38.8        -40.4        -35.0
=================================== ============ ============ ============

rtl5 moved the skid flag to the last gate of the request in the RTL, but the mapped request was
still five levels deep (``skid_valid_q`` through OR4, OR4, AO221 and NOR3 to ``readout_want``),
and its worst path, from a port's skid flag through the arbitration to an RDB read address, came
out 21 ps worse than rtl4's. rtl6 registers the condition itself, so the request leaves registers
through one gate, and selects the register-file addresses with the one-hot choice. The worst
inner paths of rtl6 by unit::

   u_rdata -> u_port0     -111.7     8 endpoints
   u_issue -> u_issue      -97.0    39
   u_rdata -> u_port4      -60.9    10
   u_rdata -> u_rdata      -58.3    29

The worst starts at the return macro's read data (240 ps after the clock at SS), runs through
the lane-1 landing check and the lane-1 choice to a port's grant, and then through about 300 ps
of the port's next-state logic to ``line_allowed_q``. The grant only selects between two values
computed from registers, but each unit is mapped on its own with every input taken as arriving at
the clock edge, so the select was not placed at the last gate. The ``u_issue`` family runs from
``command_valid`` through the queue's landing logic back into the issue unit's readiness
registers, and crosses units in the same way; in rtl4 it read -45.4 ps. The -55 ps target for
this stage is not met.

3. Clock stage in one corner
============================

The clock stage now runs in two steps. The tree, the register-file clock pins and the forwarded
clocks are built in a session with the slow corner alone (``CORNERS=slow``,
``flow/clock_post.tcl``, ``flow/forward.tcl``). Repair follows in a session of its own with both
corners loaded (``flow/repair.tcl``), and its database becomes ``4_cts.odb``. On rtl6 the forward
step printed::

   forward: lane 0 gate u_wdata.u_tx_clock_gate0.u_icg on clknet_leaf_421_core_clk_regs, which clocks 15 of 199 launch registers
   forward: lane 0 setup slack at the pins 12.9 ps median, -78.7 to 24.4, after 2 delay buffers
   forward: lane 1 gate u_wdata.u_tx_clock_gate1.u_icg on clknet_leaf_634_core_clk_regs, which clocks 15 of 161 launch registers
   forward: lane 1 setup slack at the pins 27.8 ps median, -75.3 to 48.6, after 4 delay buffers

With one corner loaded the forwarded clocks need 2 and 4 delay buffers, where run 005 inserted 24
and 23 with both corners loaded and missed the window by 400 to 640 ps.

The first repair, with ``flow/repair.tcl`` still without the exception described below, took 16
minutes, inserted 11,049 hold buffers (4.3% of area) and left 121,787 standard cells.
Its own summary, with both corners loaded, ended at -308.9 ps of setup on ``tx0_cmd_valid`` and
-267.0 ps of hold on ``tx1_data[8]``: in that session the forwarded clocks read wrong again, so
setup repair spent itself on write-lane pins whose nets it may not touch. Global routing then
ended with no overflow and 1,183,297 um of wire (M2 47.8%, M3 54.0%, M4 to M7 14% to 31%).

Read again in a session with the slow corner alone (placement parasitics, clocks propagated), the
clock-stage database of rtl6 gives a worst setup slack of -218.3 ps, at the enable pin of a clock
gate in ``u_port2``, with 904 failing endpoints apart from the write-lane pins, and a worst hold
slack of -44.7 ps on a scan input. The clock gates are clocked early in the tree, so their enables
lose most of the register leaves' insertion delay.

``scripts/targets.sh`` on the same database, one corner a session, placement parasitics (not
sign-off figures), against run 005 on rtl4:

============================= ============= ========================= =========================
Target                        Limit         rtl6 SS / FF              run 005 SS / FF
============================= ============= ========================= =========================
core_clk insertion            350 ps        479.3 / 286.2             474.7 / 280.2
core_clk skew                 80 ps         144.5 / 91.7              129.4 / 82.5
rx_clk0 insertion, spread     150, 25 ps    188.9, 75.3 / 106.4, 45.5 213.7, 114.8 / 148.8, 93.1
rx_clk1 insertion, spread     150, 25 ps    153.6, 41.2 / 91.9, 28.5  173.0, 42.9 / 102.8, 30.6
tx0 pins after tx_clk0        -50 to +25 ps -52.1 to 92.3 / -24.7 to  -632.9 to -409.8 /
                                            50.8                      -320.2 to -201.7
tx1 pins after tx_clk1        -50 to +25 ps -93.5 to 62.3 / -43.4 to  -637.2 to -390.4 /
                                            59.4                      -321.5 to -152.1
rx0 hold, input and RDB write 0 ps          28.0, 17.3 / 55.3, -26.5  20.5, -8.4 / 61.2, -67.1
rx1 hold, input and RDB write 0 ps          22.2, 49.9 / 56.0, -10.8  17.0, 42.5 / 49.1, -12.0
SLVT share                    28%           10.77%                    8.17%
============================= ============= ========================= =========================

The write-lane pins now lie around their forwarded clocks instead of 400 to 640 ps ahead, but
spread over 145 and 156 ps at SS against a window of 75 ps: the launch registers hang on about 13
leaves each, and the gate sits on the one leaf that clocks 15 of them. 17 targets miss.

A second repair of rtl6's tree database ran with the write-lane pins left out of that session
(``set_false_path -to`` the ``tx0_*`` and ``tx1_*`` pins, in ``flow/repair.tcl`` only, as in the
commit that carries this record), under load beside the sign-off run of run 006 (53 minutes,
11,054 hold buffers). Its setup repair now worked on inner paths. Read again one corner a session
(placement parasitics, clocks propagated, write-lane pins aside):

=============================== ================ ================
Figure                          first repair     second repair
=============================== ================ ================
Worst setup at SS (ps)          -218.3           -92.8
Failing setup endpoints, SS     904              725
Worst hold at SS / FF (ps)      -44.7 / -        -44.7 / -37.1
=============================== ================ ================

The worst setup endpoint is now the scan-enable pin of a lane-1 capture register, a path that the
flow's constraints time because they leave ``scan_en`` free, and that sign-off's functional mode
holds at 0. The hold misses are on scan inputs. The clock-gate enables, -218 ps after the first
repair, no longer lead.

4. Function
===========

``make function`` on the RTL of this commit: lock, design, bench (12 runs), coverage (100% of lines
and branches) and mutants pass. The bench figures are unchanged (read 2.000, write 2.000, request
0.933, return 5.21 cycles). Mutants: 26 of 30 over all modules and 14 of 20 in control logic,
with survivors 0, 9, 17, 21, 90, 91, 93, 106 and 110 (lost resets of list storage, a Gray
synchronizer's reset value, port 3's kept lane-1 number, and an entry-specific same-bank bit).

A first mutant run on rtl6's RTL failed at 25 of 30: two mutants of ``read_count_next >= 5'd2``
survived in the copy of the read-out condition that is registered when the request line stays.
In that copy the next-line term cannot be true: the line after the head is requested only right
after beat 3 of the head is granted, and in the next cycle that beat is either loaded, so the head
advances, or missed, so the request line rewinds. The condition is now written once, as the
function ``line_allowed_at``, and applied to both candidate lines, so that its terms are exercised
through the advancing line; the logic is the same. The backpressure run gained a check from
specification section 3.3: a port that held ``rsp_ready`` low while its 16 reads landed returns
the 64 beats within 64 cycles plus 4 of refill once it takes them again (66 cycles measured). On
RTL copies with the function's ``count >= 5'd2`` stuck at 0, or inverted, and the assertions
removed as the mutant check removes them, the bench fails (backpressure: 81 cycles for 64 beats,
and returned data that no legal order gives; workload: read rate 2.359 cycles per line).

The assertions on the registered copies are seen to fail on ``tests/cases/port_copy_stale.patch``,
which registers the condition without the advancing request line (``make bench-cases``)::

   test=workload   FAIL   0.1 s  [1629000] %Error: ksch_port.sv:482: Assertion failed in
   ksch_tb.dut.u_port2: port: registered read-out condition 1, state gives 0

Two syntheses of unchanged units differed: ``u_queue`` gave 18,112 cells in rtl6 (``NUM_CORES=3``)
and 17,135 in a synthesis-only run of the assertion-bearing RTL (``NUM_CORES=1``), whose RTL of
that unit is the same. The cause was not looked into; cell counts from synthesis carry that
spread.
