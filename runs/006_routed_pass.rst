.. ============================================================================
.. 006_routed_pass.rst : detailed routing, GDS and sign-off of rtl4
.. ============================================================================

===================================================
Run 006: detailed routing, GDS and sign-off of rtl4
===================================================

1. Run
======

Run 006 continues run 005 (variant rtl4, the RTL of commit ``80354d6``) from its global routing.
``make route FLOW_VARIANT=rtl4 NUM_CORES=12`` ran in a checkout of commit ``ea02ea4``, whose stage
keys matched run 005's, so only detailed routing and the fill stage ran. The final stage ran
there too (``make final FLOW_VARIANT=rtl4 NUM_CORES=12``), with the two lines of this commit's
Makefile that give the final report ``flow/final_pre.tcl``: without the resistance of M8 and M9
the report's grid analysis stops (PSM-0021). The clock stage of this commit's flow differs from
the one that built rtl4's trees (run 007), so this commit's ``make final`` would build rtl4's
clock stage again.

2. Detailed routing
===================

Detailed routing on M2 to M7 took 2 h 53 min on 12 threads and up to 41 GB. Violations by
iteration, from ``5_2_route.log``:

========= ========== =============== ==========
Iteration Violations Wire (um)       Vias
========= ========== =============== ==========
0         47,606     941,606         1,379,257
1         9,130      938,547         1,358,572
2         7,170      938,351         1,359,867
3         184        938,634         1,361,050
4 and on  9, 2, 2, 0 938,636         1,361,040
========= ========== =============== ==========

The router ended with no violation, and its antenna check found no net or pin violation. Most of
the first iteration's violations were end-of-line keep-outs and spacing on M2 (16,462 and
2,885 of 47,606).

3. Final database
=================

The final database holds 121,240 standard cells besides 7,060 taps and 140,506 fill cells: 14,611
flip-flops, 206 clock gates, 2,488 clock buffers and 708 clock inverters, 22,920 repair buffers,
66,480 other logic cells. Standard-cell area without fill is 15,774 um2 with taps, and the 14
register files take 3,839 um2. Extraction (OpenRCX), the GDS merge and the final report took 14
minutes. The final report's own grid analysis, with the flow's default feeds and activity, read
2.48% on VDD and 1.84% on VSS; sign-off's analysis below uses the chip grid's feed points and the
workload's activity instead.

.. figure:: ../doc/ksch_routed.png

   Signal routing of run 006 on M2 (light blue) to M7 (teal) with cell and macro outlines, drawn
   by ``make picture-routed`` from ``6_final.def``.

4. Sign-off
===========

``signoff run signoff/ksch.toml -D variant=rtl4`` ran in the checkout of ``ea02ea4`` (so its lock
check found no lock to compare and reported N/A), with ``patience = 3``, and took 78 minutes, most
of it in the timing audit behind ``sdc``, ``constrained``, ``exceptions`` and ``clocks``, which
works through the 3,015 ports one by one in each mode. Its verdict::

   SIGNOFF FAIL ksch (not signed off): 19 passed; failed: gatesim, structure, crossings, power,
   ir, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults

=========== ======= =====================================================================
Check       Verdict Figures
=========== ======= =====================================================================
placement   PASS    4 of 4
size        PASS    107,630 synthesized cells within 1.5 times the planned count
design      PASS    14 of 14
structure   FAIL    register bits 16 to 31: 16 constant outputs and 16 unread inputs
grid        PASS    7 of 7
bench       PASS    12 runs on the RTL
coverage    PASS    100% of lines and branches
equiv       PASS    6 of 6, with ``scan_en`` = 0
crossings   FAIL    the shift-mode entry for the resets matched no crossing
macros      PASS    11 of 11
gatesim     FAIL    synthesized netlist 12 of 12; final netlist 0 of 12, ``scan_out`` not low
                    in functional mode at cycle 3, from every start
mutants     PASS    26 of 30 and 14 of 20
power, ir   ERROR   the workload run fails on the final netlist, so no activity
lvs         PASS    7 of 7 (metal and vias traced to the cells' pins; no device deck)
electrical  FAIL    slew over 0.32 ns at 44 pins at SS, 23 at TT, 53 at FF; worst 0.372 ns
parasitics  PASS    3 of 3
slack       FAIL    25 of 36 (table below)
corners     PASS    11 of 11
drc         PASS    74 of 368 windows; markers in 16 rules that stock blocks break are not
                    judged
rtl         PASS    6 of 6
routing     PASS    5 of 5
exceptions  PASS    3 of 3; the write-lane multicycle paths need the project's proof
                    (now in doc/physical.rst, section 9)
clocks      FAIL    20 of 22: clock slew 108.4 ps against 60 ps at TT on 35 of 14,611 clock
                    pins, lane-0 capture registers, in both modes
constrained PASS    19 of 19
sdc         PASS    24 of 24
goals       PASS    4 of 4
record      ERROR   runs/signoff.csv has no row for ksch
levels      N/A     no hardened block
faults      N/A     no project fault listed
=========== ======= =====================================================================

Slack with extracted parasitics and 5% OCV, from sign-off's summary:

====================== ============== =========== ==========================================
Check                  Worst (ps)     Endpoints   Path
====================== ============== =========== ==========================================
setup, func, SS        -126.5         271         ``u_issue.command_valid`` through the
                                                  queue's landing logic to
                                                  ``u_issue.loop_ready_q``
setup, shift, SS       -45.4          12          ``core_rst_n`` to a lane's core reset
                                                  synchronizer
hold, func, SS / TT    -44.9 / -40.3  213 / 373   scan inputs
hold, func, FF         -55.9          600         lane-0 capture register to an RDB write
                                                  pin
output hold, func, SS  -576.3         360         ``u_wdata.tx1_data[39]`` to
                                                  ``tx1_data[39]``
====================== ============== =========== ==========================================

What the run decided:

- The write-lane output hold misses by up to 576 ps because run 005 aimed the forwarded clocks in
  a session with both corners loaded. The clock stage of the commit that carries this record
  aims them with the slow corner alone (run 007).
- The final netlist fails the bench because ``scan_out`` carries each chain's last register in
  functional mode, while the bench, written from the interface specification's statement that
  the RTL ties ``scan_out`` low, requires it low. Either the stitch gates ``scan_out`` with
  ``scan_en``, or the specification states what ``scan_out`` does in functional mode; until
  then power and IR drop cannot run.
- The register port's unused bits 16 to 31 and the shift-mode reset entry were configuration
  errors. After the run they were listed under ``[[allow]]`` and the entry removed; ``signoff
  run --only crossings,structure -D variant=rtl4`` then passed both (7 of 7 each).
- ``core_rst_n`` is timed as a ``core_clk`` input into the lane domains' core reset
  synchronizers; the reset is asynchronous there, and its constraint needs a written exception.

5. Own checks on the final database
===================================

``scripts/targets.sh`` on ``6_final.odb`` with the extracted ``6_final.spef``, one corner a
session (``TARGETS FAIL: 15``):

============================= ============= ====================== ======================
Target                        Limit         SS                     FF
============================= ============= ====================== ======================
core_clk insertion            350 ps        437.1                  265.2
core_clk skew                 80 ps         110.6                  76.1
rx_clk0 insertion, spread     150, 25 ps    186.2, 95.0            127.5, 76.5
rx_clk1 insertion, spread     150, 25 ps    156.1, 40.1            94.1, 27.7
tx0 pins after tx_clk0        -50 to +25 ps -620.1 to -424.7       -311.7 to -210.3
tx1 pins after tx_clk1        -50 to +25 ps -626.3 to -403.7       -314.8 to -166.0
rx0 hold, input and RDB write 0 ps          22.6, -5.4             59.4, -55.9
rx1 hold, input and RDB write 0 ps          25.9, 40.3             56.3, -14.8
SLVT share                    28%           8.17%
Utilization, layout           -             56.33% (50.85% without the register files)
============================= ============= ====================== ======================

Extracted, the core clock reads 38 ps less insertion and 19 ps less skew at SS than the
clock-stage estimate of run 005. The RDB write hold at FF (-55.9 ps) equals sign-off's worst FF
hold, and the write-lane pins equal sign-off's output hold (margin -576.3 ps on lane 1).

``make scan-shift SCAN_ODB=.../6_final.odb``: all 20 chains traced and shifted (``SCAN SHIFT PASS
20 chains, 856 cycles per clock``).
