.. ============================================================================
.. interface.rst : pins, registers, resets and ordering of ksch
.. ============================================================================

=========================================
Kolkwitzia-SCH interface specification
=========================================

1. Overview
===========

Kolkwitzia-SCH (``ksch``) schedules one DDR5-7200 subchannel. Six client ports send line
requests. The block keeps them in a shared buffer, issues one DDR5 command per core cycle to the
PHY, sends write data on two write lanes and takes read data from two read lanes. Every port gets
its responses back in its own request order.

A line is 640 bits (512 data bits and 128 check bits) and travels as four 160-bit beats. The block
never looks at the check bits. Beat ``2c+L`` of a line travels on lane ``L`` in cycle ``c`` of its
burst, on the read side and on the write side, so a line occupies the PHY for two core cycles.

All figures in core cycles refer to ``core_clk`` at 900 MHz (1.111 ns). The block is built with
``ENTRIES`` buffer entries, reported in the ``INFO`` register.

2. Pins
=======

2.1 Client ports
----------------

Each of the six ports (k = 0 to 5) has the pins below. All are sampled or launched on the rising
edge of ``core_clk``.

===================== ===== ===== ==================================================
Pin                   Dir   Width Meaning
===================== ===== ===== ==================================================
``pk_req_valid``      in    1     Request valid
``pk_req_ready``      out   1     Request ready
``pk_req_write``      in    1     1 for a write, 0 for a read
``pk_req_addr``       in    34    Line address
``pk_req_class``      in    2     Class, selects a weight mask
``pk_req_tag``        in    8     Tag, returned with the response
``pk_wd_valid``       in    1     Write data beat valid
``pk_wd_ready``       out   1     Write data beat ready
``pk_wd_data``        in    160   Write data beat
``pk_rsp_valid``      out   1     Response beat valid
``pk_rsp_ready``      in    1     Response beat ready
``pk_rsp_write``      out   1     1 for a write response
``pk_rsp_last``       out   1     Last beat of the response
``pk_rsp_tag``        out   8     Tag of the request
``pk_rsp_data``       out   160   Read data beat, zero in a write response
===================== ===== ===== ==================================================

2.2 Read lanes
--------------

Each read lane (L = 0, 1) has the pins below. Data is sampled on the rising edge of ``rx_clkL``.

================== ===== ===== =====================================================
Pin                Dir   Width Meaning
================== ===== ===== =====================================================
``rx_clkL``        in    1     Lane clock from the PHY, 900 MHz, phase unknown,
                               running without a stop in the functional mode
``rxL_rst_n``      in    1     Lane reset, active low, asynchronous at the pin
``rxL_valid``      in    1     A read data word is on ``rxL_data``
``rxL_data``       in    160   Read data word
================== ===== ===== =====================================================

2.3 Write lanes
---------------

The write lanes carry data and, on lane 0, the command. Every pin of lane L is launched by the
block on the rising edge of its forwarded clock ``tx_clkL``.

===================== ===== ===== ==================================================
Pin                   Dir   Width Meaning
===================== ===== ===== ==================================================
``tx_clk0``           out   1     Forwarded clock of lane 0
``tx0_valid``         out   1     A write data word is on ``tx0_data``
``tx0_data``          out   160   Write data word, zero while ``tx0_valid`` is low
``tx0_cmd_valid``     out   1     A command is on the command pins
``tx0_cmd_op``        out   3     Command code (table in section 5.1)
``tx0_cmd_cid``       out   4     Chip ID
``tx0_cmd_bg``        out   3     Bank group
``tx0_cmd_ba``        out   2     Bank
``tx0_cmd_row``       out   18    Row
``tx0_cmd_col``       out   7     Column, in lines
``tx_clk1``           out   1     Forwarded clock of lane 1
``tx1_valid``         out   1     A write data word is on ``tx1_data``
``tx1_data``          out   160   Write data word, zero while ``tx1_valid`` is low
===================== ===== ===== ==================================================

2.4 Core clock, register port and scan
--------------------------------------

These pins sit on the north edge.

================== ===== ===== =====================================================
Pin                Dir   Width Meaning
================== ===== ===== =====================================================
``core_clk``       in    1     Core clock, 900 MHz
``core_rst_n``     in    1     Core reset, active low, asynchronous at the pin
``cfg_req``        in    1     Register request, four-phase
``cfg_ack``        out   1     Register acknowledge
``cfg_write``      in    1     1 for a write
``cfg_addr``       in    8     Byte address of a 32-bit register
``cfg_wdata``      in    32    Write data
``cfg_rdata``      out   32    Read data, valid while ``cfg_ack`` is high, else zero
``scan_en``        in    1     Scan shift enable, low in functional mode
``scan_in``        in    20    Scan chain inputs
``scan_out``       out   20    Scan chain outputs
================== ===== ===== =====================================================

3. Client ports
===============

3.1 Requests
------------

A transfer takes place in a cycle in which both ``valid`` and ``ready`` are high. The client must
hold ``valid`` and the request fields until the transfer. The block never makes ``pk_req_ready``
depend on ``pk_req_valid`` in the same cycle.

The line address is split as follows.

=============== =========== ===========================================
Bits            Field       Use
=============== =========== ===========================================
``[2:0]``       bank group  ``tx0_cmd_bg``
``[4:3]``       bank        ``tx0_cmd_ba``
``[11:5]``      column      ``tx0_cmd_col``
``[29:12]``     row         ``tx0_cmd_row``
``[33:30]``     chip ID     ``tx0_cmd_cid``
=============== =========== ===========================================

Consecutive lines therefore rotate over the eight bank groups. Two requests are on the same line
when their 34-bit addresses are equal.

A port holds at most 16 requests between the transfer of the request and the transfer of the last
beat of its response, its request register included. Each port takes a request into that register
while the register has room, so all six ports can transfer a request in the same cycle, even while
the buffer is full. Acceptance moves requests from these registers into the buffer, at most one per
cycle for the block as a whole and only while a buffer entry is free, and sets the acceptance order
of section 4.1. Each port therefore holds one request beyond those accepted. A write is accepted
only while a write buffer line is free, and it takes that line at acceptance.

3.2 Write data
--------------

Every write request carries exactly four beats on ``pk_wd_data``, beat 0 first. The beats of a
port belong to that port's write requests in request order. Data may come before its request,
with it or after it. The port takes at most two beats ahead of the request they belong to, and
then holds ``pk_wd_ready`` low until that request has been accepted. The client must therefore
never make a request wait for the transfer of its write data.

3.3 Responses
-------------

A read gets a response of four beats (``pk_rsp_write`` = 0, ``pk_rsp_last`` high on beat 3) that
carries the line's beats 0 to 3 in order. A write gets one beat (``pk_rsp_write`` = 1,
``pk_rsp_last`` = 1, ``pk_rsp_data`` zero), sent once its data has left on the write lanes.
``pk_rsp_tag`` carries the request's tag on every beat. Once ``pk_rsp_valid`` is high, the beat
stays on the pins unchanged until it is taken. While ``pk_rsp_valid`` is low the other response
pins carry no meaning.

Each port's responses leave in that port's request order, reads and writes together. Beats of one
response may be separated by idle cycles. The client must keep taking responses. A port that holds
``pk_rsp_ready`` low keeps its landed lines in the read buffer, and once the landing sequence wraps
onto them every read of every port stops until the port drains.

4. Ordering and outcomes
========================

4.1 One line
------------

All requests to one line are served in a single order, the acceptance order. A read returns the
data of the last write before it in that order, or the line's contents before the first write. A
write that completes (its response is sent) is seen by every read after it in that order.

The acceptance order keeps each port's request order. Between ports it is free, with one rule. A
request whose transfer at the pins comes after the last beat of another request's response is
ordered after that request. Two requests of different ports that are outstanding at the same time
can be ordered either way, and the same order then holds for every read that sees them.

Inside the block a same-line request waits until an older same-line write has issued its WR and an
older same-line read has landed on both read lanes. A read's entry stays in the buffer until its
line has landed, so a write never passes a read that a lane reset sends back for replay.

4.2 Shared resources
--------------------

Requests also meet on the resources below. The table gives the outcome in each case.

======================== ==================================================================
Resource                 Outcome
======================== ==================================================================
Buffer entries           One request per cycle is taken from the ports in round-robin order.
                         A port with no free entry waits. Which waiting port goes first is
                         free
Write buffer lines       A write waits for a free line. Its data beats wait in the port
Command bus              One command per core cycle. Among ready commands the oldest of the
                         classes that their weight masks allow issues (section 6.2)
Read landing slots       A read issues only when the next slot of each lane is free. A port
                         that stops taking responses stops every read once the slots wrap
Lane read-out            Two ports can stream at once. Beat 0 of a newly landed line that is
                         next in its port's order goes ahead of continuing beats of others
Bank rows                Row hits younger than a row miss on their bank wait for it while
                         the miss can go on. A read behind an older request of its port
                         does not close a row that another request hits
Bus turnaround           A column command held only by turnaround for ``TURN_LIMIT`` cycles
                         blocks column commands of the other direction until it issues. The
                         count is kept while it stays the oldest column request among the
                         writes and the reads next in their port's order
======================== ==================================================================

5. PHY interface
================

5.1 Commands
------------

The block issues at most one command per core cycle on the lane 0 command pins. Pins that a command
does not use are zero, and every command pin is zero while ``tx0_cmd_valid`` is low.

======= ====== ============================== =============================================
Code    Name   Fields used                    Meaning
======= ====== ============================== =============================================
0       NOP    none                           No command (``tx0_cmd_valid`` low)
1       ACT    cid, bg, ba, row               Open a row
2       RD     cid, bg, ba, col               Read one line (burst of 16)
3       WR     cid, bg, ba, col               Write one line (burst of 16)
4       PRE    cid, bg, ba                    Close one bank
5       PREA   cid                            Close every bank of a chip ID
6       REF    cid                            All-bank refresh of a chip ID
======= ====== ============================== =============================================

Code 7 is never sent. A bank is open for one chip ID at a time.

5.2 Write data
--------------

The data of a WR issued in core cycle ``t`` leaves in cycles ``t + WL`` and ``t + WL + 1``. Beats 0
and 1 leave in the first cycle on lanes 0 and 1, beats 2 and 3 in the second. ``txL_valid`` is high
in both cycles. The forwarded clock ``tx_clkL`` runs whenever the core is out of reset and is held
low during a core reset. Every write-lane pin switches within 60 ps of its ``tx_clkL`` rising edge
at the pins, and the PHY samples it 90 degrees later.

5.3 Read data
-------------

For each RD the PHY returns, on each lane, two words on consecutive ``rx_clkL`` cycles with
``rxL_valid`` high: the line's beat L first, then beat L+2. Lines arrive on each lane in RD order.
``rxL_data`` and ``rxL_valid`` change 120 ps to 480 ps after the ``rx_clkL`` rising edge at the pins,
and the block samples them on the next rising edge. Word 0 of a line is captured on each lane
within 48 core cycles of its RD, counted from the ``core_clk`` edge that launches the RD on the
pins to the ``rx_clkL`` edge that captures word 0. The block needs no read latency setting.

6. Scheduling
=============

6.1 Timing parameters
---------------------

Every timing parameter is a register field in core cycles (one core cycle is four DDR5 clocks). A
command in cycle ``a`` followed by a command in cycle ``b`` meets a parameter when ``b - a`` is at
least the value below. The block keeps every rule. A value below the stated minimum leaves the
command order undefined.

============================ ======================================= ====================
From, to                     Rule                                    Minimum setting
============================ ======================================= ====================
ACT, RD or WR same bank      ``T_RCD``                               1
ACT, PRE same bank           ``T_RAS``                               1
RD, PRE same bank            ``T_RTP``                               1
WR, PRE same bank            ``WL + 2 + T_WR``                       1
PRE, ACT same bank           ``T_RP``                                1
PREA, ACT or REF same cid    ``T_RP``                                1
ACT, ACT same bank group     ``T_RRD_L``                             1
ACT, ACT other bank group    ``T_RRD_S``                             1
Five ACTs                    first and fifth at least ``T_FAW``      1
RD, RD same bank group       ``T_CCD_L``                             2
WR, WR same bank group       ``T_CCD_L_WR``                          2
RD, RD or WR, WR other group ``T_CCD_S``                             2
WR, RD same bank group       ``WL + 2 + T_WTR_L``                    1
WR, RD other bank group      ``WL + 2 + T_WTR_S``                    1
RD, WR any bank              ``T_RTW``                               2
REF, ACT or REF same cid     ``T_RFC``                               1
REF, REF other cid           ``T_RFC_DLR``                           1
============================ ======================================= ====================

The bank-group and four-activate rules are kept across chip IDs too, which is stricter than DDR5
needs. ``WL`` is at least 4. A RD or WR goes only to the open row of its bank, an ACT only to a
closed bank, and a REF only when every bank of its chip ID is closed.

6.2 Classes
-----------

Each class c has a 16-bit weight mask ``CLASS_MASKc``. A slot counter advances by one with every
command that issues, PREA and REF included, and selects one bit of each mask. A ready command of a
class whose selected bit is set is eligible, and the oldest eligible command issues. If no eligible class has a ready
command, the oldest ready command of any class issues. Row commands (ACT, PRE) count for the class
of the request that needs them. The masks reset to all ones. A core reset clears the slot counter,
so the 16 PREAs after it take slots 0 to 15 and the first command of the entries takes slot 0.

6.3 Refresh and chip IDs
------------------------

``CID_MASK`` names the populated chip IDs. Every ``T_REFI`` cycles the block closes all banks with a
PREA to each populated chip ID, then sends a REF to each populated chip ID, ``T_RFC_DLR`` apart. No
ACT follows until ``T_RFC`` after the last REF. Once a round falls due no ACT, RD or WR is granted
until its last REF has issued, so traffic never postpones a refresh. Successive REFs to a populated
chip ID are at most ``T_REFI + 256`` cycles apart, provided that ``T_REFI`` exceeds the length of one round. A refresh
window runs from the last column command before the first PREA of a round to the first column
command ``T_RCD`` or more cycles after the last ACT that reopens a bank closed by the round. It
therefore includes the write recovery and ``T_RTP`` ahead of the PREA, and after it the reopening
of rows at the ``T_FAW`` rate and the ``T_RCD`` of the banks reopened last.

A round takes its chip IDs from ``CID_MASK`` as it starts, in the cycle in which ``STATUS[3]``
rises, so a write of ``CID_MASK`` applies from the first round that starts after its ``cfg_ack``
rises. With ``CID_MASK`` zero a round sends no PREA or REF and still holds the entries for its
length. Every request must name a chip ID that ``CID_MASK`` names.

6.4 Enable
----------

``CTRL.ENABLE`` is cleared by a core reset. While it is low the block sends no ACT, RD or WR, but
refresh runs with the values in the registers (the reset values are the slowest legal ones).
Commands already under way when software clears ``ENABLE`` still reach the pins, up to three
cycles after the ``cfg_ack`` of that write rises. The ports still accept requests. Software loads
the timing parameters and then sets ``ENABLE``.

``WL`` must not change while writes are in flight. A WR counts as in flight for 64 cycles after it
reaches the pins, whatever ``WL`` is. After clearing ``ENABLE``, software therefore writes ``WL``
only with a ``cfg_ack`` that rises 67 or more cycles after the one that cleared ``ENABLE``.

7. Register port
================

7.1 Protocol
------------

The port uses a four-phase handshake. The requester sets ``cfg_addr``, ``cfg_write`` and
``cfg_wdata`` and then raises ``cfg_req``, and it holds them stable while ``cfg_req`` is high. The
block synchronizes ``cfg_req``, performs the access and raises ``cfg_ack``, with ``cfg_rdata`` valid
for a read. The requester then lowers ``cfg_req``, and the block lowers ``cfg_ack``. A write takes
effect when ``cfg_ack`` rises. An access in progress at a core reset is lost. A ``cfg_req`` that is
high when the reset ends is taken as a new request.

A timing parameter written while commands run applies to every rule whose first command reaches
the pins more than three cycles after ``cfg_ack`` rises. A rule whose first command reached the
pins before ``cfg_ack`` rose keeps the old value, and in between either value applies. The block
times ``T_RP`` and ``T_RFC`` once per round of PREAs or REFs. For ``T_RP`` the PREA to chip ID c
therefore counts as reaching the pins ``15 - c`` cycles later than it does, and for ``T_RFC`` every
REF of a round counts as reaching the pins with the round's last REF. ``T_REFI`` applies to the
interval under way, and ``TURN_LIMIT`` and the class masks apply from the next cycle. ``WL`` is
further bound by section 6.4.

7.2 Registers
-------------

The registers are 32 bits wide. Bits not listed read as zero and ignore writes, as do addresses
not listed.

======= =============== ========= ======= =====================================================
Address Name            Bits      Reset   Meaning
======= =============== ========= ======= =====================================================
0x00    ``CTRL``        [0]       0       ``ENABLE``, lets ACT, RD and WR issue
0x04    ``STATUS``      [3:0]     0       Read only. [0] initialization done, [1] lane 0 in
                                          reset, [2] lane 1 in reset, [3] refresh in progress
0x08    ``CID_MASK``    [15:0]    0x0001  Populated chip IDs
0x0C    ``TURN_LIMIT``  [7:0]     16      Cycles a column command may wait on turnaround
0x10    ``T_RCD``       [5:0]     15
0x14    ``T_RP``        [5:0]     15
0x18    ``T_RAS``       [5:0]     29
0x1C    ``T_RTP``       [5:0]     7
0x20    ``T_WR``        [5:0]     27
0x24    ``WL``          [5:0]     14      Write latency
0x28    ``T_CCD_S``     [5:0]     2
0x2C    ``T_CCD_L``     [5:0]     5
0x30    ``T_CCD_L_WR``  [5:0]     18
0x34    ``T_RRD_S``     [5:0]     2
0x38    ``T_RRD_L``     [5:0]     5
0x3C    ``T_FAW``       [5:0]     10
0x40    ``T_WTR_S``     [5:0]     3
0x44    ``T_WTR_L``     [5:0]     9
0x48    ``T_RTW``       [5:0]     4
0x4C    ``T_RFC``       [9:0]     369
0x50    ``T_RFC_DLR``   [7:0]     117
0x54    ``T_REFI``      [12:0]    1755
0x60    ``CLASS_MASK0`` [15:0]    0xFFFF  Weight mask of class 0
0x64    ``CLASS_MASK1`` [15:0]    0xFFFF
0x68    ``CLASS_MASK2`` [15:0]    0xFFFF
0x6C    ``CLASS_MASK3`` [15:0]    0xFFFF
0x7C    ``INFO``        [7:0]     ENTRIES Read only, number of buffer entries
======= =============== ========= ======= =====================================================

8. Resets
=========

8.1 Effects
-----------

The three resets are active low and asynchronous at the pins. Each is synchronized into the
domains that it clears. No port accepts a transfer while the logic behind it is in reset.

=============== ======================================= ==================================================
Reset           Clears                                  While asserted and after
=============== ======================================= ==================================================
``core_rst_n``  All core state and registers, both      From the second ``core_clk`` rising edge after the
                lane landing counts and word phases     pin falls, every ``ready`` and ``valid`` output is low,
                                                        ``cfg_ack`` is low, ``tx_clk0`` and ``tx_clk1``
                                                        are held low and lane data is dropped. After
                                                        the reset a quiet period of 1,152 cycles covers
                                                        the longest ``T_RFC`` and the write recovery of
                                                        a WR sent just before it. It counts from the
                                                        fourth ``core_clk`` rising edge after the pin
                                                        rises. Then a PREA goes to each of the 16 chip
                                                        IDs, the first reaching the pins 1,159 cycles
                                                        after the first ``core_clk`` rising edge that
                                                        follows the rise of the pin. ``STATUS[0]`` is
                                                        then set and refresh starts
``rxL_rst_n``   That lane's capture registers. The      The lane drops ``rxL_valid`` data and the core
                lane's landing count is rounded down    issues no RD. Reads whose lines were dropped on
                to a whole line and then frozen         that lane return to the not-issued state and
                                                        issue again. Their first copies on the other
                                                        lane are freed
=============== ======================================= ==================================================

A lane reset rounds the landing count down to a whole line as it is asserted. While the core sees
either lane in reset it issues no RD. Sixteen cycles after the core sees the reset begin, the
reads whose lines were dropped on that lane return to the not-issued state, and their copies on
the other lane are freed. Their ACT and PRE may then issue during the reset, and their RD waits
until the core sees the reset end. If a dropped line had already started its response, the beats
already sent are not sent again. The response continues from the replayed line, and its last beat
leaves only after the line has landed on both lanes.

A write whose data had not left when ``core_rst_n`` was asserted gets no response, and its line's
contents are undefined. A read in flight gets no response. Requests that had not been accepted are
lost with the port's skid buffers.

8.2 Minimum lengths
-------------------

Each reset must stay low for at least the time below. The length covers the two-stage
synchronizers, the three-stage reset synchronizers and the longest read round trip (48 cycles),
so that no line is in flight when counting resumes.

=============== ==========================================================================
Reset           Minimum low time
=============== ==========================================================================
``core_rst_n``  64 cycles of ``core_clk``, with ``rx_clk0`` and ``rx_clk1`` running
``rxL_rst_n``   64 cycles of ``rx_clkL``, with ``core_clk`` running
=============== ==========================================================================

9. Performance
==============

9.1 Throughput
--------------

Between refresh windows the block moves one line every two cycles, reads or writes, on row hits
spread over all eight bank groups and over two or more ports, with ``T_CCD_S`` at 2 and
``T_CCD_L`` and ``T_CCD_L_WR`` at 16 or less. A port takes or sends at most one data beat per
cycle, so one port alone moves at most one line every four cycles. At the reset ``T_CCD_L_WR`` of
18, writes over the eight bank groups take at least 2.25 cycles per line. The block accepts one new
request every cycle while entries are free.

9.2 Read return bound
---------------------

A read's beat 0 reaches the west pins within 9 core cycles of the ``rx_clkL`` edge that captures
the line's first word, when the line is next in its port's order and the port takes responses. The
measure counts from the earlier of the two lanes' capture edges of word 0 to the ``core_clk`` edge
that launches beat 0, plus 0.55 cycle, which is the latest arrival at the pins that the 500 ps
output budget allows. The bound holds when lane 0 captures word 0 at most one core cycle after
lane 1 does.

9.3 Workload figures
--------------------

The sustained workload run prints the figures below.

============================== ==========================================================
Figure                         Bound and window
============================== ==========================================================
``read_cycles_per_line``       2.0 at most, read-only row hits over all bank groups and
                               at least two ports, between refresh windows
``write_cycles_per_line``      2.0 at most, write-only row hits over all bank groups and
                               at least two ports, between refresh windows
``request_cycles_per_request`` 1.0 at most, while entries are free
``return_latency_cycles``      9 at most, for lines next in their port's order
============================== ==========================================================

The rate bounds hold with the timing values of section 9.1. A span between refresh windows runs
from the first column command after one window to the last column command before the next, and
holds no ACT, PRE, PREA or REF. The run also prints the refresh overhead and the rate over the
whole run, which all-bank refresh keeps above 2.0 cycles per line.

10. Scan
========

``scan_en`` is low in functional mode. In shift mode the tester holds ``scan_en`` high and runs
``core_clk``, ``rx_clk0`` and ``rx_clk1`` at 100 MHz. The block has 20 chains, each within one clock
domain (one chain on each read lane, the rest on ``core_clk``). The chains are inserted after
synthesis, so in the RTL ``scan_out`` is tied low and ``scan_in`` is unused. In the netlist each
chain ends in an AND gate with ``scan_en``, so ``scan_out`` stays low in functional mode, as in
the RTL, and follows the chain while ``scan_en`` is high.
