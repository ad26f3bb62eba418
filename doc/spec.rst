.. ============================================================================
.. spec.rst : micro-architecture specification of ksch
.. ============================================================================

==========================================
Kolkwitzia-SCH micro-architecture
==========================================

1. Design
=========

``ksch`` schedules one DDR5-7200 subchannel at the PHY's 1:4 rate. Requests from six client ports
enter a shared buffer of ``ENTRIES`` entries (32, accepted 24 to 48). Every cycle the oldest ready
command among the classes allowed by the weight masks issues to the PHY. Write data waits in the
write data buffer (WDB) until its WR has issued. Read data lands in the read data buffer (RDB) on
the lane clocks and returns to each port in that port's request order. Pins, registers, outcomes
and timing rules are those of the interface specification, and this document describes how the
block meets them. The floorplan, power grid and clock trees are described in the physical
implementation document.

The block is built from the units below, one module per file. The instance names are fixed,
because the physical scripts find objects by pattern.

============== ==================== ==================================================================
Instance       Module               Contents
============== ==================== ==================================================================
``u_issue``    ``ksch_issue``       Readiness, age and same-bank relations, weight slot, grant, command
                                    and launch stages
``u_queue``    ``ksch_queue``       Port selection, hazard match, entry state, landing state per entry,
                                    replay walk, payload macro (``u_payload``)
``u_bank``     ``ksch_bank``        Open rows, bank, bank-group and subchannel timers, refresh and
                                    initialization sequencer
``u_port0..5`` ``ksch_port``        Request register, write-data skid buffer, order queue, read list,
                                    write list, response register
``u_wdata``    ``ksch_wdata``       WDB line free list, beat arbitration, WDB macros
                                    (``u_wdb_lane0_0`` to ``u_wdb_lane1_2``), WR schedule, write lane
                                    and command launch registers, forwarding clock gates
``u_rdata``    ``ksch_rdata``       Lane capture, word counts, Gray crossing, replay control, landing
                                    slots, read-out arbitration, RDB macros (``u_rdb_lane0_0`` to
                                    ``u_rdb_lane1_2``), return macro (``u_return_tag``)
``u_cfg``      ``ksch_cfg``         Register port and registers
============== ==================== ==================================================================

The wrappers ``ksch_ram_128x64`` and ``ksch_ram_64x64`` hold the macros and tie off unused data
bits, with the write mask all ones. ``ksch_clock_gate`` holds the kit's ``ICGx1_ASAP7_75t_R`` with
its test enable on ``scan_en``. ``ksch_sync`` is a two-flop synchronizer per bit and
``ksch_reset_sync`` a three-flop reset synchronizer.

2. Clocks and resets
====================

2.1 Clock domains
-----------------

``core_clk`` clocks every unit. ``rx_clk0`` and ``rx_clk1`` clock only the lane capture registers,
the word counts and their Gray registers, the RDB write ports and the lane-side reset
synchronizers (``u_rdata.g_lane[L]``). ``tx_clk0`` and ``tx_clk1`` are ``core_clk`` through a
``ksch_clock_gate`` each (``u_wdata.u_tx_clock_gate0`` and ``1``). The gates are enabled by the last
flop of the core reset synchronizer, so the forwarded clocks stop low from the second edge of a
core reset, after the last edge that launches lane data. The write lane and command launch
registers in ``u_wdata`` are clocked by ``core_clk``.

The crossings are listed below. Nothing else crosses between domains.

====================================== ============ =============================================
Signal                                 Direction    Scheme
====================================== ============ =============================================
Word count of lane L (8 bits, Gray)    lane to core ``ksch_sync`` per bit
RDB line data                          lane to core Macro, read only after the count shows it
``rxL_rst_n`` pin                      pin to core  ``ksch_sync``, lane in reset
``rxL_rst_n`` pin                      pin to lane  ``ksch_reset_sync`` on ``rx_clkL``
``core_rst_n`` pin                     pin to lane  ``ksch_reset_sync`` on ``rx_clkL``
``core_rst_n`` pin                     pin to core  ``ksch_reset_sync`` on ``core_clk``
``cfg_req`` pin                        pin to core  ``ksch_sync``. Address and data are held
                                                    stable while it is high
====================================== ============ =============================================

2.2 Resets
----------

Every flip-flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous one. The
raw reset pins reach only the synchronizers. A falling pin clears all three flops of its
synchronizer at the next edge, so the logic behind it is reset from the second edge after the pin
falls. Release takes three edges.

A core reset clears all core state, the registers and, through the lane-side synchronizers, both
word counts. A lane reset clears that lane's capture registers, rounds its word count down to a
whole line and holds it there. The core sees the lane reset through ``ksch_sync`` and replays the
lines that the lane dropped (section 6.3).

The minimum lengths of the interface specification are derived below. Each length lets the
synchronizer assert, holds the lane in reset until every line of an RD already on its way has
arrived and been dropped, and lets the synchronizer release.

============== ========= ==============================================================================
Reset          Minimum   Derivation (cycles)
============== ========= ==============================================================================
``core_rst_n`` 64        2 to assert in the lane domain, 3 for a granted command to reach the pins, 48
                         for its line to return, 3 to release. Total 56
``rxL_rst_n``  64        2 to assert, 2 for the core to see it and stop RD, 3 for a granted RD to
                         reach the pins, 48 for its line to return. Total 55
============== ========= ==============================================================================

The quiet period after a core reset is 1,152 cycles. It covers the largest ``T_RFC`` (1,023) plus
the write recovery of a WR sent just before the reset (``WL + 2 + T_WR``, 128 at most), so the
first PREA after the reset is legal whatever the DRAM was doing (design review DR-9).

3. Client ports
===============

3.1 Request and write data
--------------------------

Each port registers every input pin on arrival and drives every output pin from a flip-flop. A
request enters one register with a registered ``pk_req_ready``, so a port takes a request every
second cycle and the six ports together more than fill the buffer's one request a cycle. Ready
also falls when 16 requests are held between the transfer of the request and the transfer of the
last beat of its response, the request register included.

Write data enters a two-register skid buffer (main and spare) with a registered ``pk_wd_ready``,
which falls when the spare fills. A port therefore takes one beat a cycle, and at most two beats
ahead of their write request. Responses leave from a pin register with a skid register behind
it. The response ready pin only moves beats from the skid register to the pin register and out,
as in any register slice, and is the only input with logic behind it.

3.2 Order queue and lists
-------------------------

Each port keeps the three lists below. The order queue has a position for each of the 16 requests
that the port can hold.

============== ======= ========================================================================
List           Depth   Contents
============== ======= ========================================================================
Order queue    16      Kind, tag, write done, column command issued, by order position
Read list      16      Lane-0 landing sequence number of each read whose RD has issued
Write list     16      WDB line of each accepted write whose data has not fully arrived
============== ======= ========================================================================

The port reports the oldest order position whose column command has not issued. The report is
registered, with the command stage counted, so it follows a column command one cycle later. An RD
is ready only for the entry at that position (section 5.4).

3.3 Responses
-------------

The head of the order queue is answered first. A write answers with one beat once its done flag
is set, after its second data word has left on the write lanes (design review DR-9). A read asks
the read-out (section 7.3) for beats 0 to 3 in order, and may ask for the beats of the next read
once every beat of the head read has been asked for, so a port streams one beat a cycle. A beat
arrives in the response registers two cycles after its grant, in the pin register when it is free
or leaving, else in the skid register. The port asks while the skid register is empty and the
client took the previous beat. Room for an arriving beat is an empty skid register, so the
decision rests on registers alone. A beat that arrives without room, or out of order after such
a miss, is dropped, and the port asks again from the first beat not yet loaded. A line leaves the RDB when
its beat 3 has been loaded, and its landing slots are released then.

For timing, the condition that the requested line may be read out (it is the head read with a
beat left, or the next read once the head's beats have all been asked for) is held in a register
computed from the next state of the order queue, the read list and the request line, and the
lane-0 number of the requested line is held in a register of its own. The read-out request then
leaves registers through one gate. Both registers equal the values the port's state gives in the
same cycle, and the bench checks this in every cycle of every run.

The read-out grant arrives late in the cycle. The next values of the request state (the
registered condition, the sequence number, the request line and beat) are prepared for a grant
and for none, and the grant selects between them in a select module of its own
(``ksch_late_select``), which synthesis maps apart from the port so that the grant passes only
the select's gates.

4. Buffer entries and hazard match
==================================

4.1 Acceptance
--------------

Acceptance is a two-stage pipeline in ``u_queue``. In the select stage a round-robin arbiter
takes one port with a request. A request is taken only while a buffer entry is free after the one
in the match stage, and a write only while a WDB line is free after the one in the match stage
(design review DR-8). The port pushes the request into its order queue as it is taken. In the
match stage the request is written into the first free entry, a write takes the first free WDB
line, and the port pushes that line into its write list. The first free line and whether one or
two lines are free are computed from the next state of the free list and registered, and the
open-row lookup for the new entry decodes the command of the same cycle for its bank alone, so
that neither path runs through the state of all lines or all banks.

4.2 Hazard match
----------------

In the match stage the 34-bit address is compared with every valid entry, which includes the
entry written one cycle earlier. An entry stays valid until its command is done with the line. A
write is freed when its WR issues and a read when its line has landed on both lanes, so the match
covers exactly the requests that must still go first (interface specification, section 4.1, and
design review DR-7).

Each entry has a tail flag, set on the youngest entry of its line. The new request waits on the
matching entry with the tail flag and takes the flag from it. The entries of one line thus form a
chain in acceptance order, and each waits only for its direct predecessor, whose index it keeps.
A waiting entry is released in the cycle its predecessor is freed.

4.3 Entry state
---------------

The entry state below is held in flip-flops, because every entry reads it in every cycle.

=================== ===== ========================================================================
Field               Bits  Use
=================== ===== ========================================================================
Valid, write        2     Entry in use, direction
Class               2     Weight mask selection
Port, position      7     Order of the port (section 5.4)
Address             34    Hazard match, bank, row key and chip ID
WDB line            6     Data arrival match
Data ready          1     Every beat of the write is in the WDB
Hazard wait, index  7     Predecessor of the same line
Tail                1     Youngest entry of its line
RD issued           1     Column command issued, read waiting to land
Lane slots          14    Landing sequence number on lane 0 and on lane 1, 7 bits each
Row hit             1     Bank open with this entry's row, kept with every ACT, PRE and PREA
=================== ===== ========================================================================

The payload macro holds what only the launch stage needs, the column, WDB line, port and order
position of each entry.

5. Issue
========

5.1 Readiness
-------------

The next command of an entry follows from the bank state. An ACT is needed when the bank is
closed, a PRE when another row is open, and a column command on a row hit. Readiness is computed
in the cycle before it is used, from registers only, and registered in ``loop_ready_q``. The bank
flags (open, row and column timing) come from the bank registers alone. The bank-group and
subchannel flags and the entry flags count the command stage as well (section 5.3). An entry is
active when it could issue its column command
once the bank allows, meaning it waits for no predecessor, a write has its data and a read is the
oldest request of its port without a column command. The conditions are listed below.

=========== ========================================================================================
Command     Ready when
=========== ========================================================================================
Every one   Entry valid and not issued, no hazard wait, write data ready for a write, ``ENABLE``
            set, no refresh or initialization hold
ACT         Bank closed, ``T_RP`` since PRE, ``T_RRD_L`` and ``T_RRD_S``, four-activate window
PRE         Other row open, ``T_RAS``, ``T_RTP`` and ``WL + 2 + T_WR``, no older active entry hits
            the open row, and for an RD that is not the oldest of its port no other pending entry
            hits the open row
RD          Row hit, ``T_RCD``, ``T_CCD_S`` and ``T_CCD_L``, ``WL + 2 + T_WTR_S`` and
            ``WL + 2 + T_WTR_L``, next slot of both lanes free, neither lane in reset or replay,
            oldest request of its port without a column command, no older active row miss on the
            bank
WR          Row hit, ``T_RCD``, ``T_CCD_S`` and ``T_CCD_L_WR``, ``T_RTW``, no older active row miss
            on the bank
=========== ========================================================================================

An RD that is not yet the oldest of its port may still send its ACT or PRE, but only while no
active entry is on the same bank. Otherwise, being older, it would take the bank from a request
that can use it again and again. Its PRE also waits while any other pending entry, active or not,
hits the open row. Two such reads on one bank would otherwise open and close it for as long as
neither can send its RD.

An older active row miss holds the column commands of younger entries on its bank. Each younger
hit's RD or WR would otherwise reload the bank's PRE timer (``T_RTP`` or ``WL + 2 + T_WR`` against
``T_CCD_L`` or ``T_CCD_L_WR``), and the miss would wait for the next refresh round. The hits older
than the miss still go first, so the miss gets its PRE once they have issued and the PRE timer has
run out, and its ACT ``T_RP`` later.

The PRE condition keeps a younger row miss from closing a row that an older request is about to
use. Without it, a setting with ``T_RAS`` below ``T_RCD`` lets two requests on one bank take the
row from each other for ever. Only active hits protect a row, because a hit held by a hazard,
missing data or its port's order would hold every other request of the bank behind it.

The command stage passes each column command to the queue twice: as the operation and entry
number, and as one read flag and one write flag an entry, registered from the grant. The queue's
next entry state (issued, freed, waiting, the new sequence numbers) takes the flags, so it does
not wait for the decode of the operation and the entry number before it reaches the readiness of
the next cycle. The queue checks in every cycle that the flags equal that decode.

5.2 Issue loop
--------------

The loop closes in one cycle, from the registered readiness through the class masks and the age
relation to the grant, and back into the registers of the last grants. Its registers are the
readiness (``loop_ready_q``), the next-command kind of each entry (``loop_column_q``,
``loop_activate_q``), the age relation (``loop_age_q``), the eligible classes of the weight slot
(``loop_class_ok_q``, ``loop_slot_q``) and the last two grants (``loop_kind_column_q``,
``loop_kind_activate_q``, ``loop_kind_bank_q``, ``loop_older_bank_q``). They are not clock-gated, because an ICG enable
endpoint costs about 120 ps of the cycle at SS (design review DR-17). Where they hold, a
multiplexer on D holds them.

The steps and their logic levels at ``ENTRIES`` = 32 are given below. A level is one ASAP7 gate of
up to four inputs.

==== ================================================================================= ======
Step Operation                                                                         Levels
==== ================================================================================= ======
1    Readiness masked by the last grants (bank compares in parallel)                   4
2    Eligible when the class bit of the weight slot is set                             1
3    Any eligible, 32-input OR with fanout buffer                                      4
4    Candidates, eligible ones if any, else all ready ones, with fanout buffer         2
5    Oldest candidate, AND with the age row and 32-input NOR                           5
6    Kind and bank of the grant, 32-input AND-OR, into the last-grant registers        4
==== ================================================================================= ======

The loop is 20 levels, against 20 to 25 that fit in 1.111 ns at SS. At 48 entries steps 3, 5 and
6 each take one more level, 23 in all. The loop cells are LVT, and the grant chain (steps 3 to 5,
about 1,500 cells at 32 entries) may use SLVT, well within the cap of 28% of cells. If the loop
misses timing, the eligible and the all-ready grants are computed in parallel and chosen at the
end, which removes step 4.

5.3 Last grants
---------------

Readiness computed in cycle ``c`` is used in ``c + 1``. It takes the bank registers, which count
the grants up to ``c - 2``, and the command stage, which holds grant ``c - 1``, for the bank-group
and subchannel timers and the entry flags. Grant ``c`` is not seen at all (design review DR-2). In
``c + 1`` the banks of grants ``c`` and ``c - 1`` therefore mask every entry on them, the granted
entries included, and the kind of grant ``c`` masks every column command after a column command
and every ACT after an ACT. Every bank-group and subchannel rule pairs commands of these kinds
and has a minimum of at least 1, so the masks cover every rule. Two commands to one bank are at
least three cycles apart, which no rule of a bank undercuts at the register reset values. PREA
and REF come only from the sequencer, which holds every entry first, for ``T_RP`` after the last
PREA and ``T_RFC`` after the last REF.

The bank flags are kept out of the command stage because the per-bank timer update and the
32-way multiplexer of each entry together would exceed the cycle.

5.4 Order, weights and turnaround
---------------------------------

The age and same-bank relations are kept once for each pair of entries, 496 bits each at 32
entries. On allocation the new entry is marked younger than every valid entry, and its bank is
compared with every entry's. A grant goes to the candidate with no older candidate.

An RD is ready only when every older request of its own port has issued its column command
(design review DR-1). The port reports its oldest order position without a column command, and
an entry is the one allowed when its position equals it. The reads of a port therefore issue,
land and leave in the port's order, and a landed line waits only for requests that have already
issued, so landing slots are always released.

The weight slot advances with every command that issues, PREA and REF included (design review
DR-4), and the eligible classes of the next slot are registered at each grant.

The oldest entry that wants a column command on a row hit, is not held by an older active row miss
and, for a read, is the one that its port allows, is found from the age relation. A read behind an
older request of its own port waits for that request, not for turnaround, so it takes no part in the
count. The wait count advances in each cycle in which that entry is held only by ``T_RTW`` or
``WL + 2 + T_WTR``, keeps its value in other cycles, and is cleared when a different entry becomes
the oldest. The readiness does not see the last grant (section 5.3), so in the cycle after each
command of the other direction the held entry reads as free of turnaround. That command is then in
the command stage, and the cycle counts as held because every turnaround is at least two cycles.
When the count reaches ``TURN_LIMIT`` the column commands of the other direction stop being ready.
They start again when a column command of the held direction issues, or when no entry of that
direction that takes part in the count wants one any more. The stuck flags are registered, so the
count and the end of a block follow one cycle later. Without the second condition an entry whose row
was closed under it would block the other direction, while a row hit of that direction blocked its
PRE.

5.5 Command and launch stages
-----------------------------

The grant loads the command stage with the kind, entry, bank, row key, port and order position of
the granted entry, from the entry flip-flops. The command stage reads the payload macro, updates
the bank state, assigns landing slots to an RD and marks the column command in its port. One
cycle later the launch stage adds the column from the payload, and a PRE takes the chip ID whose
row is open on the bank. The launch registers in ``u_wdata`` load in the next cycle, so every
command reaches the pins three cycles after its grant. The sequencer's PREA and REF enter the
command stage in the same place.

6. Banks, refresh and replay
============================

6.1 Bank state and timers
-------------------------

``u_bank`` keeps, per bank, the open flag, the open row key (chip ID and row) and two timers. The
access timer counts ``T_RP`` for the ACT while the bank is closed and ``T_RCD`` for the column
commands while it is open. The PRE timer keeps the larger of ``T_RAS``, ``T_RTP`` and
``WL + 2 + T_WR``. Per bank group it keeps ACT, RD, WR-to-RD and WR timers, and for the subchannel
the same four, RD-to-WR and the four-activate window. Each timer counts down to the earliest cycle
at which its command may issue, and a command seen in the command stage loads its rule minus two.
Each entry reads its bank's open, row and column flags and its group's flags through multiplexers
by its bank. The row-hit flag of each entry follows the ACT, PRE and PREA of the command stage, so
an entry compares its row with the bank's only at allocation.

6.2 Refresh and initialization
------------------------------

The sequencer holds every entry for the quiet period after a core reset, sends a PREA to each of
the 16 chip IDs, waits ``T_RP``, sets ``STATUS[0]`` and starts the refresh interval. Every
``T_REFI`` cycles it holds every entry, waits until every bank's PRE timer has run out, sends a
PREA to each populated chip ID, waits ``T_RP``, sends a REF to each populated chip ID
``T_RFC_DLR`` apart, and releases the entries ``T_RFC`` after the last REF. The populated chip IDs
of a round are those of ``CID_MASK`` as the round starts, held in ``round_mask_q``, so that a
write during the round cannot give a chip ID a REF without its PREA. A REF waits for
``T_RFC_DLR`` after the last REF to another chip ID also when that REF was in the round before,
which only settings with ``T_RFC`` below ``T_RFC_DLR`` reach. The interval is
counted from the start of each round and the wait for PRE timers is at most 130 cycles, so two
REFs of one chip ID are at most ``T_REFI + 256`` cycles apart. No ACT, RD or WR is granted from
the start of a round to its release. ``CTRL.ENABLE`` holds back every command of the entries but
not the sequencer.

6.3 Landing sequences and replay
--------------------------------

Each lane counts the words it has captured, 8 bits, and writes word ``n`` to row ``n mod 128`` of
its RDB group, so line ``m`` of its sequence lands in slot ``m mod 64``. The word phase is the low
bit of the count. A read takes, at issue, the next slot of each lane, and only when both are free
(design review DR-6). Whether the next slots and the slots after them are free is registered, and
the RD of the command stage only selects between the two, so the issue loop reads a multiplexer
and not the slot state. The entry records both sequence numbers, the read list of its port takes the
lane-0 number, and the return macro stores the lane-1 number at the lane-0 slot.

An entry has landed on a lane when that lane's synchronized count is past both its words, and a
read entry is freed when it has landed on both lanes, so a same-line request waits for the landing
(design review DR-7). The queue takes the counts one cycle after the read-out does, through a
register, to keep the free out of the synchronizer's cycle.

A lane reset rounds the count down to a whole line, so a line with only word 0 is not landed.
While the core sees a lane in reset it issues no RD, and the read-out of that lane takes only
whole lines. Sixteen cycles after the core sees the reset the frozen count has crossed, and the
replay starts. The lane's next slot is set back to its frozen count, and its slots from there on
are freed. The queue then walks the entries, one a cycle. Every issued read not landed on that
lane returns to the not-issued state, its slot on the other lane is freed, its column command is
unmarked in its port, and the read list of its port drops its last element. The read-out stops
for the walk, and RD stays stopped until the core sees the reset end. The freed slots on the other
lane cannot be taken again before 64 more RDs, long after their lines have landed. A read-out that
had started continues from the new landing, which holds the same data because same-line requests
wait. Its beat 3 also waits until the line has landed on lane 0, so the last beat leaves only
after the line has landed on both lanes.

7. Read data
============

7.1 Return budget
-----------------

The bound of 9 core cycles is budgeted below from the ``rx_clkL`` edge that captures word 0.

======================= ============================================================================
Time (cycles)           Step
======================= ============================================================================
0                       Capture register loads word 0
1                       RDB write, word count and its Gray register advance
2 to 4                  First synchronizer flop, up to one cycle of phase, second flop
4                       Gray to binary, landing check, lane group arbitration, RDB read address
5                       RDB samples the address, its output (218 ps plus 10% derate) crosses to the
                        port and loads the response register at the next edge
6 + 0.55                Beat 0 at the pins, latest arrival within the 500 ps output budget
+1                      Another port's beat 0 on the lane-0 group in the same cycle
+1                      Word 0 on lane 0 up to one cycle after word 0 on lane 1
======================= ============================================================================

The worst case is 8.55 cycles. Beat 0 needs only word 0 of lane 0, so beat 1 may follow later
when lane 1 is late. The Gray paths carry a maximum delay of about 0.3 ns, because the 1.0 ns
ceiling ignores clock latency (design review DR-16).

7.2 Read-out priority
---------------------

The lane-0 group serves beats 0 and 2 and the lane-1 group beats 1 and 3, one read each per cycle.
On the lane-0 group a beat 0 goes ahead of a beat 2, which goes ahead of a fetch of a lane-1 slot,
so the beat 0 of a newly landed line that is next in its port's order waits at most for one other
beat 0 (design review DR-3 and second review case 4). Within a priority the ports take turns. Two
ports stream at once, one on each group.

Each group keeps the ports after the one it served last as a registered mask. The choice within
each priority is made at once as a one-hot vector (the lowest requesting port in the mask, else
the lowest requesting port), the priority selects among them, and the one-hot choice selects the
register file addresses directly.

7.3 Read-out
------------

A port asks for beat ``b`` of a read with its lane-0 number. ``u_rdata`` checks that the word has
landed and grants the group. A lane-0 read also reads the return macro at the lane-0 slot. The
lane-1 number is used directly in the next cycle and kept per port for later beats. After a replay
or a dropped beat the kept number is cleared, and an odd beat first fetches it with a lane-0 read
of word 0 whose data is discarded. The lane-1 slot of each beat 3 is kept to release it with the
line.

8. Write data
=============

A WDB line is taken when a write is accepted, and the port's write list keeps it (design review
DR-8). Data that arrives before its request waits in the skid buffer, so write data never holds a
WDB line that no request owns. Each cycle each WDB lane group takes one beat from the ports in
turn, beat ``2c + L`` into row ``2 x line + c`` of group ``L``, through a staging register. A write
is ready once its beat 3 has been written.

A WR on the pins in cycle ``t`` enters a delay line of 64 stages, and its line, port and order
position enter a schedule FIFO of 32, enough for the largest ``WL`` at one WR every two cycles. At
``t + WL - 2`` both groups read row ``2 x line`` and then ``2 x line + 1``, and the words load the
write lane registers at ``t + WL`` and ``t + WL + 1``. The line is then freed and the port's done
flag is set. ``WL`` must not change while writes are in flight.

9. Memories
===========

The block holds 14 two-port macros, organized as below. Every macro is read on ``core_clk``. A row
of a WDB or RDB group holds one 160-bit word across its three macros.

====================== =================== ===== ============== ============ ==========================
Instances              Macro               Rows  Bits used      Write clock  Contents
====================== =================== ===== ============== ============ ==========================
``u_wdb_lane0_0..2``   fakeregfile_128x64  128   64, 64, 32     core_clk     Beats 0, 2 of 64 lines
``u_wdb_lane1_0..2``   fakeregfile_128x64  128   64, 64, 32     core_clk     Beats 1, 3 of 64 lines
``u_rdb_lane0_0..2``   fakeregfile_128x64  128   64, 64, 32     rx_clk0      Lane-0 words of 64 slots
``u_rdb_lane1_0..2``   fakeregfile_128x64  128   64, 64, 32     rx_clk1      Lane-1 words of 64 slots
``u_payload``          fakeregfile_64x64   64    20             core_clk     Column, line, port, order
``u_return_tag``       fakeregfile_64x64   64    7              core_clk     Lane-1 slot of each read
====================== =================== ===== ============== ============ ==========================

The return macro keeps the name of the plan. The port keeps the tags of its requests in its order
queue, because a write's tag must wait there in any case, so the macro holds the lane-1 slot
instead, which saves a read-list field in every port.

10. Size and timing
===================

The planned size is about 110,000 cells at ``ENTRIES`` = 32. The synthesis of rtl7 in run 012
(ORFS synthesis, ``CORNER = WC``, ASAP7) counted 109,589 cells with 14,618 flip-flops, and 14
register files. The first estimate of 50,000 cells left out most of the six ports and the 32 bank
timers, which do not scale with the entries. The table gives the units of that synthesis.

===================== ======== ============ ============================================================
Unit                  Cells    Flip-flops   Main contents
===================== ======== ============ ============================================================
``u_issue``           22,717   1,358        Pair relations, readiness, per-entry bank multiplexers
``u_queue``           17,062   2,522        Entry state, hazard and row comparators, landing checks
``u_bank``            11,853   1,519        Open row keys and timers of 32 banks
``u_port0..5``        41,616   7,020        Skid buffers, response registers, three lists each
``u_wdata``           9,462    1,293        Staging, launch registers, WR schedule
``u_rdata``           5,881    674          Lane capture, crossings, slots, read-out arbitration
``u_cfg``             942      229          Registers
Top and reset         56       3            Reset synchronizer, scan-out gates
===================== ======== ============ ============================================================

With 24 entries the block is about 91,000 cells, but the reads in flight no longer fit. A read
holds its entry for about 45 cycles from its grant to its landing at a read latency of 39 cycles,
23 entries at one line every two cycles, and the read rate of the sustained workload falls to
2.17 cycles per line. With the largest read latency of 48 cycles about 28 entries are in flight,
so ``ENTRIES`` stays at 32. After a refresh round the reads in flight at read latencies of 44 and
45 cycles leave no other read to issue while the last reopened banks wait for tRCD. Those cycles
lie inside the refresh window of the interface specification (section 6.3), and the read rate
between windows is 2.000 cycles per line at both latencies (run 014).

Timed at SS on the synthesized netlist with an ideal clock and no wires, every register path meets
1.111 ns with 35 ps of uncertainty. The issue loop (readiness through the grant to the last-grant
registers) has about 400 ps of slack. The closest paths are the turnaround counter, about 45 ps,
and the read-out request from a port through the lane arbitration back into the port, about
70 ps. The RDB and return macro read addresses have 130 ps or more before the macro setup.
