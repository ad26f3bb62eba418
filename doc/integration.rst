.. ============================================================================
.. integration.rst : what chip integration provides and relies on
.. ============================================================================

==================================
Kolkwitzia-SCH integration notes
==================================

1. Block
========

``ksch`` is a flat ASAP7 block, 159.624 x 223.020 um, with its core 1.080 um inside the die on
every side. Sixteen instances serve the chip's sixteen DDR5 subchannels. The client ports enter on
the west edge, the PHY lanes leave on the east edge, and the core clock, register port and scan
pins sit on the north edge. The south edge has no pins. Inside, the logic runs in four bands
from west to east. The outline and the bands are frozen in the flow. The port band ends at
x = 46.872 um, the scheduler band at 105.948 um and the macro band at 150.552 um, and the PHY band
runs on to the core edge at 158.544 um.

The figures below are those of rtl9 and its layout, run 019, the last layout with SIGNOFF PASS,
unless a run of rtl8, the RTL of release 1.0, is named. rtl9 mends five scheduling and refresh
faults of rtl8 (the design review record, SR-5 and DT-1 to DT-4) and changes no pin, clock or reset.
The current RTL, rtl10, mends the turnaround limit of rtl9 (DT-5) and changes no pin, clock or reset
either. Its layout, run 021, comes from the same outline, pin and grid scripts and meets the clock
and lane targets (core_clk insertion 340.9 ps and skew 75.5 ps at SS), but is not signed off: hold
at FF at six client inputs of port 4, the recorded wire length and the starting utilization are
open (the record of run 021, sections 7 and 8), so these notes keep run 019's figures. Run 021's
netlist came from a synthesis that did not repeat from run to run. The flow now repeats, and its
layout of rtl10 from a clean checkout, run 022, is not yet finished (the record of run 022).

Unless another source is named, the figures come from run 019, the layout of rtl9 from an empty
build folder to the final database and sign-off. It is ``make signoff`` in a clean clone, started
at commit ``b6cd8df`` and, after its global-route and ECO routing stages were mended, continued
in the same build folder at later commits up to ``21d731a`` (the record of run 019, sections 1,
5 and 8). Sign-off gave SIGNOFF PASS in both modes on run 019's final database (the record of
run 019, section 11), and the sign-off figures below come from its ``slack``, ``clocks``,
``power``, ``ir`` and ``placement`` checks. Section 10 gives what else was run on it and what stays open.

The few figures that run 019 did not measure are kept from runs 013 and 018, which laid out rtl8,
and each names its run. Run 013 is the design of release 1.0, judged by ``make signoff`` at commit
``da3a345`` (the record of run 013, sections 17 and 18). Run 018 is a rebuild of tag ``v1.0``
(commit ``2b09bfb``) from an empty build folder (the record of run 018, sections 1 and 7). Pin
and strap coordinates, in um, were read for this document from the terminal and supply wire
boxes of run 013's final database in OpenROAD. They come from fixed scripts of the flow, and in
run 018's LEF abstract the straps and the clock and lane-chain pins sit at the same coordinates.
Run 019's coordinates were not read again. Its LEF read-back finds on each edge the pin counts and
layers of section 2 and seven M9 straps on each rail, and sign-off's placement check reads its die
as 159.624 x 223.020 um.

2. Pins
=======

Every signal pin is a rectangle 0.4 um deep at the die edge, placed on a routing track of its
layer by the pin script of the flow. Inside the block signals are routed on M2 to M7.

2.1 West edge
-------------

The west edge carries the six client ports, 2,286 pins on M4 and M6 in turn over the full core
height. The pins are spread evenly, about 0.097 um apart, so each layer carries a pin every
0.193 um (0.192 um measured between neighbours on one layer). Port 0 is at the north. Each port
holds 381 pins in this order from north to south: request (``req_valid``, ``req_ready``,
``req_write``, ``req_addr[33:0]``, ``req_class``, ``req_tag``), write data (``wd_valid``,
``wd_ready``, ``wd_data[159:0]``) and response (``rsp_valid``, ``rsp_ready``, ``rsp_write``,
``rsp_last``, ``rsp_tag``, ``rsp_data[159:0]``), each bus with its highest bit first.

The table gives the extent of each group, from the centre of its southmost pin to that of its
northmost pin.

====== ===================== ====================== ======================
Port   Request, 47 pins (y)  Write data, 162 (y)    Response, 172 (y)
====== ===================== ====================== ======================
p0     217.424 to 221.904    201.808 to 217.356     185.168 to 201.708
p1     180.636 to 185.100    164.988 to 180.560     148.380 to 164.880
p2     143.824 to 148.240    128.144 to 143.724     111.568 to 128.076
p3     107.004 to 111.468     91.356 to 106.896      74.748 to  91.280
p4      70.224 to  74.640     54.544 to  70.092      37.968 to  54.444
p5      33.420 to  37.836     17.724 to  33.296       1.116 to  17.680
====== ===================== ====================== ======================

2.2 East edge
-------------

The east edge carries 688 PHY pins on M4 and M6 in turn. Lane 0 occupies the north half and lane
1 the south half, mirrored about the middle of the core (y = 111.51 um). Each write lane sits at
the outer end of its half, beside its write data macros, and each read lane toward the middle.
The forwarded clock or lane clock sits in the middle of its group. The pins of lane 0 are about
0.304 um apart and those of lane 1 about 0.340 um.

The groups are listed below from north to south.

============= ===== ====================== ===============================================
Group         Pins  y (um)                 Order from the end nearer the die corner
============= ===== ====================== ===============================================
Write lane 0  200   161.232 to 221.772     ``tx0_cmd_valid``, ``cmd_op``, ``cmd_cid``,
                                           ``cmd_bg``, ``cmd_ba``, ``cmd_row``, ``cmd_col``,
                                           ``tx0_valid``, ``tx0_data[159:0]``.
                                           ``tx_clk0`` at 191.696 (M6)
Read lane 0   163   111.660 to 160.956     ``rx0_rst_n``, ``rx0_valid``, ``rx0_data[159:0]``.
                                           ``rx_clk0`` at 136.272 (M6)
Read lane 1   163    56.316 to 111.324     ``rx1_rst_n``, ``rx1_valid``, ``rx1_data[159:0]``.
                                           ``rx_clk1`` at 83.792 (M6)
Write lane 1  162     1.260 to  55.952     ``tx1_valid``, ``tx1_data[159:0]``.
                                           ``tx_clk1`` at 28.428 (M4)
============= ===== ====================== ===============================================

2.3 North edge
--------------

The north edge carries 118 pins, all on M5, at y = 223.02 um. The chains of the core domain
enter and leave over the port band, the register port sits over the scheduler band where its
registers lie, the core clock and reset at the centre of the edge, and the lane chains over the
PHY band. The table gives the groups from west to east, with the x of the first and last pin
centres.

=============== ===== ==================== ======= ============================================
Group           Pins  x (um)               Pitch   Order from west to east
=============== ===== ==================== ======= ============================================
Core chains     37    1.692 to 46.236      1.24    ``scan_en``, then ``scan_in[n]`` and
                                                   ``scan_out[n]`` for n = 0 to 17
Register port   75    47.100 to 77.628     0.41    ``cfg_req``, ``cfg_ack``, ``cfg_write``,
                                                   ``cfg_addr``, ``cfg_wdata``, ``cfg_rdata``,
                                                   each from bit 0
Core clock      2     79.548, 80.076       0.53    ``core_clk``, ``core_rst_n``
Lane chains     4     151.548 to 157.548   2.0     ``scan_in[18]``, ``scan_out[18]``,
                                                   ``scan_in[19]``, ``scan_out[19]``
=============== ===== ==================== ======= ============================================

3. Clocks
=========

3.1 Clock pins
--------------

The block has three clock inputs and two forwarded clock outputs. Every clock runs at 900 MHz
(1.111 ns) in the functional mode, with 35 ps of setup and 10 ps of hold uncertainty.

============ ====== ============================ ===================================================
Clock        Dir    Source                       Clocks inside
============ ====== ============================ ===================================================
``core_clk`` in     Chip PLL                     All core logic, both ports of the write data,
                                                 payload and return macros, the read ports of the
                                                 read data macros, the write-lane launch registers
``rx_clk0``, in     PHY, forwarded with each     The lane's capture registers, word count, Gray
``rx_clk1``         read lane, phase unknown     register and reset synchronizer, and the write
                                                 ports of its three read data macros
``tx_clk0``, out    ``core_clk`` through one     Nothing inside. The PHY captures the lane with it
``tx_clk1``         clock gate per lane
============ ====== ============================ ===================================================

The lane clocks are asynchronous to ``core_clk`` and to each other. The block's crossings are
closed inside it, so the chip needs no timing relation between them. The PHY must run
``rx_clk0`` and ``rx_clk1`` without a stop in the functional mode. The scan shift mode runs
``core_clk``, ``rx_clk0`` and ``rx_clk1`` at 100 MHz (section 6).

3.2 Core clock insertion
------------------------

The specification sets the block's ``core_clk`` insertion at 350 ps with 80 ps of skew, so that
the chip's tree can balance each scheduler with its neighbouring schedulers. The block's tree is
rooted at the ``core_clk`` pin at the centre of the north edge.

Run 019 measured the tree below with ``make targets``, on extracted parasitics over 14,470 sinks,
the register files' ``core_clk`` pins among them. Run 019's figures include no mean late or
earliest arrival, so those two rows are run 018's (rtl8). The last row is from sign-off.

=================================== =============== =========== ===========
Figure (ps)                         Specification   SS          FF
=================================== =============== =========== ===========
Latest arrival (insertion)          350             344.9       226.2
Mean late arrival, run 018 (rtl8)   -               315.7       208.2
Earliest arrival, run 018 (rtl8)    -               240.6       161.4
Skew                                80              56.9        42.3
Mean arrival at the port registers  -               292.3       193.1
=================================== =============== =========== ===========

The last row comes from sign-off's ``clocks`` check of run 019, over 3,709 port registers
(228.0 ps at TT). The insertion and the skew meet the specification at SS and at FF. The chip
should balance against run 019's figures and the block's Liberty views (section 8), which were
built from the same database.

The client ports and the pins of chains 0 to 17 carry 500 ps of input and output delay against
``core_clk``, counted from its mean arrival at the port registers, with 0 ps for hold. An input
must therefore change between 0 and 500 ps after that edge, and an output leaves the chip's
logic behind it 500 ps of the cycle. ``scan_en`` and the forwarded clock pins ``tx_clk0`` and
``tx_clk1`` are held to the same budget.

3.3 Read lanes
--------------

Each read lane has a small tree of its own beside its pins. The capture registers sit at the
pins, and the lane's three read data macros take their write clock from the same tree. The PHY
must change ``rxL_data`` and ``rxL_valid`` between 120 and 480 ps after the rising edge of
``rx_clkL`` at the block's pins. The block captures them on the next rising edge.

Run 019 measured the lane trees and the hold checks below with ``make targets``: the tree
figures, the hold at the inputs and the hold at the macros' write pins. The setup slack at the
inputs is run 013's (rtl8), from sign-off's timing of the functional mode, because run 019's
sign-off report does not give it for the inputs alone. The insertion, the spread and the hold at
the macros' write pins rest on the register files' typical-only models, so they are estimates
(section 9).

================================================= ============== ============== ==============
Figure                                            Specification  SS             FF
================================================= ============== ============== ==============
Insertion, lane 0 / lane 1 (ps)                   150            108.8 / 108.9  63.7 / 68.8
Spread, lane 0 / lane 1 (ps)                      25             21.3 / 16.6    13.3 / 11.8
Setup slack at the inputs, run 013, rtl8 (ps)     0              +521.1         +569.2
Hold slack at the inputs, least (ps)              0              +60.0          +73.8
Hold slack at the macros' write pins, least (ps)  0              +76.7          +9.6
================================================= ============== ============== ==============

Both lanes meet the specification's spread and insertion at SS and FF, and the input checks pass
with the margins above. Run 019 gives each lane's spread and insertion over its 185 sinks but not
which sinks bound them. In run 018 (rtl8) the latest sinks of lane 0 were its capture registers
(109.3 ps at SS) and its earliest sink was the write clock pin of one of its three register files
(``u_rdata.u_rdb_lane0_1``, 87.8 ps). In run 013 (rtl8) the worst path that sign-off reports at
SS for 58 of the 322 capture registers starts at the lane's reset register (least +480.6 ps), not
at an input, so the setup figure at SS covers the paths from the other 264 inputs.

3.4 Write lanes
---------------

Each forwarded clock is ``core_clk`` through a clock gate (``u_wdata.u_tx_clock_gate0`` and
``1``) placed among the lane's launch registers, with delay cells after the gate. The data and
the clock leave through the same kind of output buffer. Every write-lane pin must switch within
60 ps of its ``tx_clkL`` rising edge at the pins, at SS and at FF, because the PHY samples 90
degrees later. With the 35 ps setup and 10 ps hold uncertainty counted, the data must arrive
between 50 ps before and 25 ps after the clock. The output delays of -60 ps and +60 ps and the
same-edge multicycle paths that express this are explained in the physical design document,
section 9.

Run 019 measured the lanes below with ``make targets`` on extracted parasitics. Skew is the
arrival of data at the pin after the clock at its pin.

========================= ========================= ========================= =====================
Lane                      Latest pin (SS)           Earliest pin (SS)         Margin left, SS / FF
========================= ========================= ========================= =====================
Lane 0, 199 pins          +14.3 ps                  -32.1 ps                  +10.7 / +17.0 ps
Lane 1, 161 pins          +11.1 ps                  -34.0 ps                  +13.9 / +18.1 ps
========================= ========================= ========================= =====================

Every pin of both lanes lies inside the window after the uncertainty, at SS and at FF, with
10.7 ps to spare at the least. On run 019's database sign-off's ``slack`` check read the same
margins at SS as ``make targets`` did, as output setup (+10.7 ps at ``tx0_data[95]``) and output
hold (+16.0 ps at ``tx1_data[82]``).

4. Resets
=========

The three resets are active low and asynchronous at the pins, and each is synchronized inside
into every domain that it clears by a three-flop reset synchronizer. A falling pin resets the
logic behind it from the second clock edge, and release takes three edges. The pins carry a
maximum delay of 1.0 ns to their first synchronizer stages and no hold check. The chip may drive
them from any clock.

The minimum lengths and effects are those of the interface specification, section 8, as the
micro-architecture specification (section 2.2) derives them.

=============== =================================== =============================================
Reset           Minimum low time                    Clears
=============== =================================== =============================================
``core_rst_n``  64 ``core_clk`` cycles, with        All core state and registers, both lanes'
                ``rx_clk0`` and ``rx_clk1``         landing counts and word phases.
                running                             ``tx_clk0`` and ``tx_clk1`` are held low
``rx0_rst_n``,  64 ``rx_clkL`` cycles, with         That lane's capture registers. Its landing
``rx1_rst_n``   ``core_clk`` running                count is rounded down to a whole line and
                                                    frozen
=============== =================================== =============================================

Each length covers the synchronizers and the longest read round trip of 48 cycles, so that no
line is in flight when counting resumes. The core clock must run through a lane reset. The lane
clocks run without a stop in the functional mode (section 3.1), because each lane releases a
reset only on the third rising edge of its own clock after the reset ends. A lane clock that
stopped after a reset and started again only for the first line could make the lane drop word 0
of that line and take word 1 in its place. The resets need no order between them, and the bench
drives each alone and all together.

While ``core_rst_n`` is low every ``ready`` and ``valid`` output and ``cfg_ack`` are low, and
the forwarded clocks stop low, so the PHY must accept a stopped ``tx_clkL``. After the reset a
quiet period of 1,152 cycles covers the longest ``T_RFC`` and the write recovery of a WR sent just
before it. Then a PREA goes to each of the 16 chip IDs, ``STATUS[0]`` is set and refresh starts.
``CTRL.ENABLE`` is cleared by the reset, and software loads the timing parameters before setting
it. A write whose data had not left and every read in flight get no response.

While the core sees a lane reset, shown in ``STATUS[1]`` or ``STATUS[2]``, no RD issues, and
the reads whose lines that lane dropped issue again once the reset ends.

5. Register port
================

The register port is a four-phase request and acknowledge on the north edge. The requester sets
``cfg_addr``, ``cfg_write`` and ``cfg_wdata`` and then raises ``cfg_req``, and it holds them
stable while ``cfg_req`` is high. The block synchronizes ``cfg_req`` with a two-flop synchronizer,
performs the access and raises ``cfg_ack``, with ``cfg_rdata`` valid for a read. The requester
then lowers ``cfg_req``, and the block lowers ``cfg_ack``. ``cfg_rdata`` is held while
``cfg_ack`` is high and reads as zero otherwise. The registers are listed in the interface
specification, section 7.2.

The port's pins are not timed against a clock. They carry a maximum delay of 1.0 ns, without
clock latency, from ``cfg_req``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` into the block and
from the block to ``cfg_ack`` and ``cfg_rdata``, and no hold check. The written reason is that
``cfg_req`` is synchronized and the other inputs are held stable while it is high, so they are
sampled only after the synchronized request. In the same way ``cfg_rdata`` is held while
``cfg_ack`` is high. The chip must therefore meet these conditions:

- every field reaches the block's pins no later than ``cfg_req`` does, and stays stable until
  the requester has seen ``cfg_ack`` high and lowered ``cfg_req``
- the requester synchronizes ``cfg_ack`` into its own clock before it reads ``cfg_rdata``

6. Scan
=======

The block has 20 scan chains, each within one clock domain. In functional mode ``scan_en`` must
be held low, and each ``scan_out`` is then held low by an AND gate with ``scan_en``. In shift mode
the tester holds ``scan_en`` high, holds the three resets released and runs ``core_clk``,
``rx_clk0`` and ``rx_clk1`` at 100 MHz. The chip must therefore let the tester drive the two lane
clock pins, which the PHY drives in functional mode. The clock gates take ``scan_en`` on their
test input, so the forwarded clocks run during shift too. The constraints have two modes,
functional and shift, and no other test mode is timed.

The chains of run 019's final netlist are given below, as traced by ``make scan-shift``.

=========== ============ ================================ ==========================
Chains      Clock        Flip-flops                       Scan pins over
=========== ============ ================================ ==========================
0 to 17     ``core_clk`` 803 each, 802 in chains 1, 4, 7, Port band
                         10, 13 and 16
18          ``rx_clk0``  182                              PHY band
19          ``rx_clk1``  182                              PHY band
=========== ============ ================================ ==========================

The scan pins carry 500 ps of input and output delay in both modes, against the mean arrival of
their chain's clock at its registers.

Chains 0, 2, 3, 5, 6, 8, 9, 11, 12, 14, 15 and 17 hold an odd number of flip-flops, so they invert
their data from ``scan_in`` to ``scan_out``, because the scan flip-flop has only an inverted
output. The other chains do not invert. The 14,812 scan flip-flops are all on chains. In run 019
a pattern was shifted through all 20 chains of the final netlist with the kit's cell models
(``SCAN SHIFT PASS  20 chains, 867 cycles per clock``). Sign-off's timing of the shift mode
passed at SS, TT and FF in run 019.

7. Power
========

7.1 Supply pins
---------------

The block's supply pins are its M9 straps, which run the full core height (y = 1.071 to
221.949 um), 1.6 um wide. Each rail has seven straps, 21.6 um apart, with each VSS strap 3.2 um
west of its VDD strap. Below the M9 straps the grid holds an M8 mesh of 1.6 um straps at a
10.8 um pitch, and M7, M6 and M5 straps and M1 and M2 rails beneath. Chip routing must keep off
M8 and M9 over the block.

The strap centres are listed below.

====== ==========================================================
Rail   Strap centres, x (um)
====== ==========================================================
VDD    10.68, 32.28, 53.88, 75.48, 97.08, 118.68, 140.28
VSS     7.48, 29.08, 50.68, 72.28, 93.88, 115.48, 137.08
====== ==========================================================

7.2 Feeds required from the chip grid
-------------------------------------

The chip's grid must land on every M9 strap of each rail at least every 35 um along the strap,
each landing covering 16 um of strap. The VSS landings are centred on the core height and the
VDD landings lie half a pitch from them. The drop of a uniformly loaded mesh grows with the
square of the feed pitch, and over the macros the block's share of the drop limit needs 36 um
at the most (the physical design document, section 6.1).

On run 019's core, the same as that of runs 013 and 018, this rule gives the landing centres
below, on each of the seven straps of the rail. Landings at the ends of a strap cover what strap
there is.

====== ==================================================================
Rail   Landing centres, y (um)
====== ==================================================================
VDD    24.01, 59.01, 94.01, 129.01, 164.01, 199.01
VSS    6.51, 41.51, 76.51, 111.51, 146.51, 181.51, 216.51
====== ==================================================================

``make feeds`` writes these landings from the floorplan into sign-off's configuration, as points
2 um apart along the strap under each landing. Run 019's drop figures were computed with the
committed points (378 on VDD, 413 on VSS), which lie on the positions above.

7.3 Drop
--------

The specification limits the static drop to 2.5% of the supply on each rail, counting 3 mW for
each 128x64 register file and 2 mW for each 64x64 one, 40 mW for all fourteen. That
limit covers the whole drop from the chip's supply to the cells. In a hierarchy the drops of the
chip grid and the block add, so the limit is shared between the levels. The block's grid is
planned for about 2.0%, which leaves about 0.5% to the chip grid down to the landing points.

The drops below were measured by run 019 with ideal supplies at the landing points: the figure
of sign-off's ``ir`` check, with the power of its ``power`` check, and the flow's estimate after
placement (the record of run 019, section 4).

================================================ =============== ================ ================
Analysis                                         Power           VDD              VSS
================================================ =============== ================ ================
Sign-off, workload activity, TT, after the last  155.97 mW       1.70%            1.72%
ECO stage (estimate)
Flow's grid analysis after placement, input      SS, register    2.08%            2.09%
activity 0.1 (estimate)                          files at 3 and
                                                 2 mW
================================================ =============== ================ ================

At sign-off the worst drop on VSS lies at ``u_wdata.u_wdb_lane0_2`` (x = 146.36 um,
y = 204.77 um), 12.0 mV of the 0.7 V supply, and on VDD at a register of the bank unit
(``u_bank.bank_key_q[27][11]``, x = 123.47 um, y = 220.05 um), 11.9 mV, both in the north half of
the macro band. At sign-off run 019 stays within the block's planned 2.0%, so the chip grid keeps
its 0.5% down to the landing points.

8. Views
========

``make views`` writes the hand-off views into ``build/views/``, all from the final database of
run 019. The Liberty views are each written in a session with one corner loaded, because with
both corners loaded the timer mixes the corners in a generated clock's latency (the physical
design document, section 8). Their SDC leaves out the driving cell of the clock ports, so that
each clock's latency in the view starts at the pin, where the chip's tree delivers it.

The views are listed below.

====================================== ============================================================
File                                   Contents
====================================== ============================================================
``ksch.gds``                           Layout
``ksch.lef``                           Abstract with the signal pins, obstructions on M1 to M8 and
                                       the M9 supply pins
``ksch_func_ss.lib``,                  Timing models of the functional mode at SS, FF and TT
``ksch_func_ff.lib``,
``ksch_func_tt.lib``
``ksch_shift_ss.lib``,                 Timing models of the shift mode at SS and FF
``ksch_shift_ff.lib``
``ksch.v``, ``ksch_pg.v``              Netlist, without and with supply connections
``ksch_ss.spef``, ``ksch_ff.spef``,    Extracted parasitics, one file for each corner from the same
``ksch_tt.spef``                       extraction, since the kit has one set of extraction rules
``ksch_func.sdc``, ``ksch_shift.sdc``  The project's own constraints of each mode
====================================== ============================================================

``make lane-report`` writes the per-lane table into ``runs/``, from extracted parasitics at SS
and FF: each write lane's worst pin skew against its clock and each read lane's clock spread
and insertion. The per-lane report of run 019 was written from its final database, with all 16
figures within their targets, and they are those of section 3. The views were built by
``make views`` at commit ``21d731a`` from the same database.

The read-back of these views (``make views-check``) passed the LEF, the three netlists and all
five timing models (``VIEWS CHECK PASS``). It also shows these limits, which the chip must allow
for:

* Each model holds one clock-to-output table per arc, taken from the latest paths, so the
  earliest arrival at an output is stated 11.0 to 19.0 ps late at SS and 6.0 to 9.9 ps late at
  FF (``tx0_valid``: 378.2 against 366.5 ps at SS). This is optimistic for hold at the chip level.
* The models carry no derate. The constraints' 5% derates add 18.9 to 25.4 ps to the latest
  output arrivals at SS (``p2_rsp_tag[0]``: 533.6 against 508.2 ps) and up to 31.6 ps to setup
  (``p0_req_valid``: 113.0 against 81.4 ps).
* The models state the clock tree's delay in their arcs, so the chip must time the block with
  propagated clocks. The read-back does not measure that delay, and no figure for it is given
  for run 019's models.
* ``write_timing_model`` gave each forwarded-clock pin a falling-edge table with negative values,
  which the view script removes (ten tables in the five models). The tables left on those pins
  read within 0.0 ps of the database's latest arrival and within 6.9 ps of its earliest at SS.
* The output pins carry no capacitance. Each clock-to-output table is indexed by the load
  outside the block and already holds the block's own net, so a timer that added the pin's
  capacitance would count that net twice.
* The supply pins appear as plain input pins, not as power pins.
* The register port's inputs are bounded by a maximum delay without clock latency, which no model
  arc can state. The chip takes that bound from ``ksch_func.sdc``.

Against the database at the same corner, the models' setup and hold arcs of ten inputs read
within 0.0 ps, and their latest clock-to-output of twelve outputs within +0.0 to +0.4 ps at SS
(``p0_req_ready``: 431.6 against 431.2 ps).

9. Register-file models
=======================

The register files' Liberty is typical only (0.7 V, 25 C), so every corner uses the same
model with a 10% derate on its cell delays, late and early. Their power is the specification's
figures and what their Liberty states. Every figure that rests on these models is an estimate:

- every timing path that starts or ends at a register file, including the read-lane hold at the
  macros' write pins (+9.6 ps at FF) and the read return budget's macro access time
- the read lanes' insertion and spread, whose sinks include the macros' write clock pins
- the power, 155.97 mW in run 019 from sign-off's ``power`` check, of which it counts 109.93 mW
  in the register files
- both drop figures of section 7.3

10. Open items
==============

In run 019 sign-off gave SIGNOFF PASS in both modes on the final database, the scan shift on the
final netlist, the reset check and the read-back of the views passed, and ``make targets`` failed
on one target, the utilization at floorplan. Run 021, the layout of rtl10, leaves the three rows
below in the pending list.

============================== =============================================================
Pending row                    Figure and consequence for the chip
============================== =============================================================
``ksch_utilization_floorplan`` 52.66% of cells and register files over the core at
                               floorplan in runs 020 and 021 (run 019: 52.70%), against the
                               specification's 52%, which ``make targets`` holds to 51.5% to
                               52.5%. The mends of rtl9 and rtl10 add about 316 um2 of cells
                               to the outline frozen at RTL freeze, and the locked die area
                               leaves 25.5 um2 beyond that outline, about 0.04 point. The
                               outline stays that of section 1, so the chip sees the same
                               footprint
``ksch:slack``                 Hold at FF misses by 0.7 ps at six client inputs of port 4
                               (``p4_wd_data[52]`` among them) in run 021, against their
                               minimum input delay of 0 ps. The chip should keep at least
                               1 ps of hold margin at port 4's client inputs at FF until a
                               layout of rtl10 passes
``ksch:record``                Run 021's wire, 1,075,552 um, 3.3% over the figure recorded
                               from run 019. No figure that the chip reads is affected
============================== =============================================================
