.. ============================================================================
.. 015_register_file_grid.rst : a grid of their own over the register files
.. ============================================================================

===========================================
Run 015: grid over the register files
===========================================

1. Runs
=======

No flow stage was run. Every figure comes from run 012's databases (the placement
``3_place.odb`` and the routed ``6_final.odb``) and from sign-off's drop analysis of run 012
(``make signoff`` at ``e1bed5c``), with the grid stripped and built again in trial sessions.

* Counts: an odb query on run 012's placement, listing each register file's supply pin shapes
  on M4 and the supply wires and vias over it, and a count of signal wiring over each register
  file in run 012's routed DEF.
* Sign-off: ``signoff run signoff/ksch.toml -D variant=sotrial --only ir`` with its own output
  folder, on run 012's ``6_final.odb`` with the grid of this commit built in place of the old
  one. The signal wiring is left as it was, so that database serves only the drop analysis.
* Flow estimate: one OpenROAD session a grid, started by ORFS's ``run`` target with this
  configuration, which loads ``3_place.odb`` and ``3_place.sdc``, deletes the special wires and
  pins of VDD and VSS, sources a grid script and runs ``pdngen``, then sources
  ``flow/timing.tcl`` and ``flow/ir.tcl`` as ``flow/placed.tcl`` does. The variant ``asbuilt``
  keeps run 012's grid.

2. Drop at the register files in run 012
========================================

Sign-off's ir output holds the voltage of every instance's supply terminal and the current of
every grid segment and via, one pair of files a rail, and no map. The analysis puts a register
file's whole current on one node at its middle, tied to its M4 pins, so the worst figure is
that node. On VDD it read::

   Worstcase voltage: 6.80e-01 V
   Worstcase IR drop: 1.99e-02 V
   Percentage drop  : 2.85 %

The four lowest VDD nodes are all register files (``u_wdata.u_wdb_lane0_2`` 0.680073 V,
``u_wdb_lane1_2`` 0.681337 V, ``u_wdb_lane0_1`` 0.682505 V, ``u_rdb_lane1_1`` 0.683492 V). The
worst cell reads 13.5 mV (1.93%) on VDD and 12.7 mV (1.81%) on VSS.

Each 128x64 register file is 8.36 x 33.6 um, with 44 VDD and 44 VSS pins on M4 running across
its width (0.096 um wide, 0.768 um apart on each rail). The 64x64 has 18 and 19 on 28 um. The
core M5 straps, a VDD and VSS pair every 5.4 um, leave one or two pairs over a macro. The query
on run 012's placement counted, for each rail:

====================== ====== ========= ============ ============ ===========
Register files         Pins   M5 straps M4-M5 vias   M5-M6 vias   Current
====================== ====== ========= ============ ============ ===========
128x64, eight          44     1         44           6 or 7       4.29 mA
128x64, four           44     2         88           12 or 14     4.29 mA
64x64, two             18, 19 2         36, 38       10 or 12     2.86 mA
====================== ====== ========= ============ ============ ===========

The eight with one strap a rail are ``u_rdata.u_rdb_lane0_0``, ``lane0_1``, ``lane1_0``,
``lane1_1`` and ``u_wdata.u_wdb_lane0_1``, ``lane0_2``, ``lane1_1``, ``lane1_2``; the four with
two are ``u_rdb_lane0_2``, ``u_rdb_lane1_2``, ``u_wdb_lane0_0`` and ``u_wdb_lane1_0``. Every
M4-M5 via has two cuts. The current is the specification's power over sign-off's 0.7 V. With
one strap, a whole 3 mW macro flows through one M5 strap 0.12 um wide (3.9 ohm/um at sign-off's
0.463 ohm a square) and six M5-M6 via arrays of two cuts (5.9 ohm each), about 0.7 mA each.
Sign-off's largest segment current on VDD is 4.69 mA.

3. Grid over the register files
===============================

A macro grid over each register file replaces the core M5 straps there and connects M4 to M5
and M5 to M6, where the core M6 straps cross the macro. M6 is left to the core grid, because it
carries most of the signal wiring over the macros (section 5). The straps keep 0.9 um or more
from both long edges, so the signal pins on the one edge stay reachable in either orientation.
Four variants were estimated on run 012's placement:

======== ============================== ========= ============== ============== ===================
Variant  M5 straps over each macro      M5 tracks VDD estimate   VSS estimate   Lowest node
======== ============================== ========= ============== ============== ===================
asbuilt  core straps, 1 or 2 pairs      5 to 9%   21.63 mV 3.43% 21.57 mV 3.42% wdb_lane0_2, both
A        6 pairs, 0.12 um, 1.08 um      28%       12.45 mV 1.98% 13.13 mV 2.08% rdb_lane1_2, return
                                                                                tag
B        3 pairs, 0.216 um, 2.16 um     22%       12.69 mV 2.01% 13.54 mV 2.15% as A
C        3 pairs, 0.12 um, 2.16 um      14%       14.10 mV 2.24% 15.46 mV 2.45% as A
D        2 pairs, 0.216 um, 3.24 um     15%       13.86 mV 2.20% 14.76 mV 2.34% as A
======== ============================== ========= ============== ============== ===================

A session that built run 012's grid again with the grid script before this change (last
changed in ``80354d6``) read 3.43% on VDD, as the grid it replaced did. Variant A is the grid
of this commit. With it every 128x64 has six strap pairs a rail, 264 M4-M5 vias and 36 or 42
M5-M6 vias (108 to 114 and 30 to 36 on a 64x64). On VDD the lowest register-file node lies
0.6 mV below the worst cell (11.8 mV in the estimate). On VSS the 64x64 return tag, midway
between two VSS feeds on the M9 strap above it, is lowest. M5 tracks are the share of tracks
over a macro that supply straps take, spacing included.

4. Calibration
==============

The estimate and sign-off differ in supply (0.63 V at SS against 0.7 V), logic power (the
timer's at an input activity of 0.1, 80.0 mW, against the workload's 116 mW) and layer
resistance (the platform's against the kit's). On run 012's grid they read:

========================== ================ ================ ===================
Node                       Estimate         Sign-off         Sign-off / estimate
========================== ================ ================ ===================
Register file, VDD         21.63 mV 3.43%   19.9 mV 2.85%    0.83
Register file, VSS         21.57 mV 3.42%   20.6 mV 2.95%    0.86
Worst cell, VDD            12.95 mV 2.06%   13.5 mV 1.93%    0.94
Worst cell, VSS            11.15 mV 1.77%   12.7 mV 1.81%    1.02
========================== ================ ================ ===================

Ratios are of the percentages. A register file's current is fixed, so its nodes scale by about
0.85 from the estimate, and cells, whose workload power exceeds the estimate's, by 0.94 to
1.02. Grids are therefore compared with the estimate on each kind of node apart. With variant A,
the register files scale to 1.64% on VDD and 1.79% on VSS, and the worst cells (1.87% and
1.70% in the estimate) to 1.76% and 1.74%. Sign-off read 1.93% and 1.81% at its worst cells on
run 012, whose grid differs from variant A only over the macros. The estimated sign-off drop
is therefore about 1.8 to 1.9% on each rail. Variants C and D would scale to about 2.1% and
2.0% on VSS.

The trial session read run 012's 120 mW and 3.43% only with ``flow/timing.tcl`` run first. On
the same database without it, the timer gave 289 mW of logic (329 mW with the register files)
and 9.06% on VDD, as run 004's session with 370 mW did (runs/004_grid_and_timing.rst,
section 3). The cause was not looked for.

5. Routing over the register files
==================================

Run 012's routed DEF gives the signal wiring over each macro as a share of its tracks:

================================ ============= ============= ============
Register file                    M5            M6            M7
================================ ============= ============= ============
u_queue.u_payload                15.5%         43.1%         21.1%
u_rdata.u_return_tag             4.7%          42.8%         0.6%
u_rdata.u_rdb (six)              3.5 to 8.8%   22.7 to 29.9% 0.1 to 1.8%
u_wdata.u_wdb (six)              0.2 to 4.8%   14.0 to 23.5% 0.0 to 1.0%
================================ ============= ============= ============

The buses cross the macros on M6, whose grid is unchanged. The grid of variant A takes 28% of
the M5 tracks over each macro where the core straps took 5 to 9%, so M5 over a macro keeps at
least 56% free with run 012's signal wiring on it.

Global routing of run 012's tree-stage database (``4_cts.odb``) was run twice with the same
session, once on the grid rebuilt by the old script and once on the grid of this commit, with
the platform's and the flow's layer adjustments and 30 congestion iterations. It skipped the
pin-access step of the flow's stage, so its figures compare the two grids and are not the
stage's own. Both ended without overflow:

============ ======================= ======================= =====================
Layer        Old grid                New grid                Change
============ ======================= ======================= =====================
M4           851,097, 33.61%         851,175, 33.87%         +0.26 points
M5           859,166, 35.96%         844,842, 36.82%         -1.7% of resource
M6           657,258, 23.83%         657,258, 23.61%         none
M7           664,986, 18.60%         664,986, 17.84%         -0.76 points
Overflow     0                       0
Wirelength   1,200,804 um            1,203,760 um            +0.25%
============ ======================= ======================= =====================

Each layer gives its resource and usage. Run 012's own stage, with pin access, read 36.35% on
M5 and 23.45% on M6 with no overflow.

6. Sign-off on the trial database
=================================

Sign-off's ir check on run 012's routed database with the grid of this commit, at the same
workload power (156 mW on each rail, as on run 012), passed both rails::

   pass drop/VDD  1.6897 % (at most 2.5), 11.8 mV at clock_u_wdata.u_wdb_lane0_2.u_macro_rclk (139.536, 220.05)
   pass drop/VSS  1.771 % (at most 2.5), 12.4 mV at u_wdata.u_wdb_lane0_2.u_macro (146.362, 204.768)
   fail pending/* nothing fails under the pending row ksch:ir: remove the row

The lowest register-file node on VDD reads 11.0 mV (1.57%) at ``u_wdata.u_wdb_lane0_0``,
against 1.64% scaled from the estimate. Sign-off read 0.85 times the estimate on both rails, as
the calibration of section 4 gave at the register files.

======== ==================== ==================== ==================== ====================
Rail     Run 012 estimate     Run 012 sign-off     New grid estimate    New grid sign-off
======== ==================== ==================== ==================== ====================
VDD      3.43%                2.85%                1.98%                1.69%
VSS      3.42%                2.95%                2.08%                1.77%
======== ==================== ==================== ==================== ====================

The pending row ``ksch:ir`` stays until a whole sign-off run judges a database built with this
grid.

7. Not checked
==============

The grid was not taken through the flow: no placement, detailed routing or DRC deck has seen it, and
the deck's via spacing between the new M5 straps and M6 was not checked beyond ``pdngen``'s own
rules. The sign-off figure above is of a database whose signal wiring crosses the new straps,
so only its drop analysis stands.
 
