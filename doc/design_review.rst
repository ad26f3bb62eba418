.. ============================================================================
.. design_review.rst : review findings against the plan and their cover
.. ============================================================================

====================================
Kolkwitzia-SCH design review record
====================================

1. Scope
========

The plan was reviewed before design work by reviewers who had no part in it and who worked concrete
cases through it. A second review of the plan added cases SR-1 to SR-5, and DR-20 was found by the
designers from the first workload run. Directed tests at the pins of the RTL found DT-1 to DT-5 and
a case of SR-5 that its first fix left open. Each finding below names the failing case, its
severity, the fix now in the specification, and the test or run that covers it. Bench runs are named
by their ``+test`` argument. A cover marked *planned* has not run yet.

2. Findings
===========

The table lists every finding that held for the plan.

===== ======== ============================================= ============================================= ===============================================
ID    Severity Failing case                                  Fix                                           Covered by
===== ======== ============================================= ============================================= ===============================================
DR-1  high     A lagging write holds a same-line read, a     An RD is ready only once every older request  Murphi ordering model; ``test=backpressure``
               later read of that port holds its landing     of its own port has issued its column         (write data held 300 cycles, watchdog)
               slot, and 63 other reads wrap onto it         command. Row commands still go ahead
DR-2  high     Registered readiness is one cycle stale       The granted command's kind is registered and  Murphi issue model; bench DDR5 checker in every
               after a grant, so a second RD issues inside   clears matching readiness in the next cycle   run; directed RD pair in ``test=workload``
               ``T_CCD_S``
DR-3  high     Two ports alternate lines, every other line   Lanes count words, read-out starts after      ``test=latency`` (two ports, phase swept)
               waits for the lane-0 group, 9.4 cycles        word 0, budget now 8.45 cycles with one
                                                             cycle of contention
DR-4  medium   Masks 0x5555 and 0xAAAA lock onto the         The slot counter advances with every issued   Murphi issue model; ``test=classes``
               column cadence and starve class 1             command
DR-5  medium   All-bank refresh keeps the whole-run rate     Rate figures exclude refresh windows; the     ``test=workload`` (over 4,000 cycles)
               near 2.18 cycles per line                     workload prints overhead and whole-run rate
DR-6  high     A lane reset leaves the two landing counts    Each lane has its own landing sequence and a  Murphi ordering model; ``test=lane_reset``
               apart and later lines pair wrong halves       read records one slot per lane                (70 reads past a slot wrap)
DR-7  high     A replayed read returns data of a younger     A read stays in the buffer and the hazard     Murphi ordering model; ``test=hazards``
               write that passed it                          match until it has landed on both lanes
DR-8  high     Leading write data fills the WDB and no       A WDB line is taken at request acceptance;    ``test=backpressure``
               request finds an entry                        early data waits in the port
DR-9  high     A core reset shorter than ``T_RFC`` makes     A quiet period of 1,152 cycles precedes the   ``test=core_reset`` (reset one cycle after a
               the first PREA illegal and loses a burst      first PREA; a write responds after its data   REF and after a WR)
                                                             has left
DR-10 high     Uncredited derates and uncertainty exceed     Gate on the launch leaf, enabled by a         Per-lane report and pin checks at SS and FF;
               the write-lane window by 18 ps                register, shared path credited, data aimed    run 006 (extracted) misses by up to 576 ps,
                                                             12 ps ahead, aimed with the slow corner       clocks aimed with both corners; run 007
                                                             alone                                         estimate -93.5 to +92.3 ps
DR-11 medium   Read-lane hold padding sized short at the     Lane tree capped near 80 ps, inputs padded    Hold reports of rx inputs at SS and FF:
               wrong corner                                  where needed, SS treated as hold corner       run 006 inputs 22.6 ps or more; RDB write
                                                                                                           pins -55.9 ps at FF, open
DR-12 high     Static IR drop near 3% against 2.5%           Mesh from M5 to M9, each layer handing on     Grid analysis at placement (run 007: 3.33%
                                                             within half its pitch, M8 at 10.8 um over     and 2.78% at activity 0.1); signoff ir did
                                                             the macros, feed pitch stated for the chip    not run in run 006 (workload fails on the
                                                                                                           final netlist), open
DR-13 medium   Port and scheduler bands start near 66%       Channels of the macro band take staging       Floorplan check in CI, by band
                                                             logic, band limits moved
DR-14 medium   Stock tree settings give 480 ps of            Clock wires estimated on M5, BUFx12 trunk,    Clock report at SS and FF; run 006
               insertion against 350 ps                      macros on the register tree                   extracted 437 ps insertion, 111 ps skew
                                                                                                           at SS, open
DR-15 high     The forwarding gate is 61 ps faster than      Delay cells after the gate, common output     Write-lane pin checks and per-lane report:
               the launch flops                              buffer cell, leaf spread counted              run 006 pins 404 to 626 ps early at SS;
                                                                                                           run 007 needs 2 and 4 delay cells, open
DR-16 high     Lanes out of phase push the return to 9.3     No register beside the macros; Gray-count     ``test=latency`` (offsets 0.5, 0.75, 0.95 in
               cycles                                        paths bounded to about 300 ps                 both orders); placed timing
DR-17 medium   Clock-gated loop registers cost 120 ps        Loop registers kept ungated with a hold       Placed timing of the issue loop
                                                             multiplexer
DR-18 medium   Outline sized before the scan swap            Outline counts 0.073 um2 per flip-flop        Floorplan check in CI
DR-19 high     Point feeds overstate the drop to 6.2%        Each feed is the strap segment under its      Grid analysis at placement,
                                                             pad; feed pitch derived                       *planned* for signoff ir
SR-1  high     PREA and REF reach one chip ID only, so       PREA and REF go to every populated chip ID,   ``test=refresh``; DRAM model keeps banks per
               other chip IDs stay open and unrefreshed      REFs ``T_RFC_DLR`` apart; PREA to all 16      chip ID
                                                             after a core reset
SR-2  high     After a core reset, traffic issues with       ``CTRL.ENABLE``, cleared by reset, holds      ``test=core_reset`` with a non-default WL
               reset-value DDR timing                        back ACT, RD and WR until software sets it
SR-3  high     A lane reset between a line's two words       Word phase is the count's low bit; a lane     ``test=lane_reset`` (reset between words)
               leaves count and phase inconsistent           reset rounds the count down to a whole line
SR-4  high     Two ports with landed lines delay a third     Beat 0 of a newly landed line that is next    ``test=latency`` (uneven bursts, three ports)
               port's next line past 9 cycles                in its port's order goes first
SR-5  high     Younger reads starve the oldest write         After ``TURN_LIMIT`` cycles blocked only by   ``test=turnaround`` (spacing one under the
               through turnaround, and the reverse. Spaced   turnaround, the other direction is held. The  turnaround, both directions, ``TURN_LIMIT``
               one cycle under the turnaround, the other     count is kept while the same entry is the     0 to 255)
               direction's commands reset the wait count     oldest, and the cycle after each command of
                                                             the other direction counts
DR-20 medium   With the window from the first PREA, a        The window starts at the last column command  ``test=workload``
               perfect scheduler measures 2.02 cycles per    before the round and ends after the reopening
               line: write recovery before PREA and          ACTs; rates count only spans without row or
               reopening at the ``T_FAW`` rate fall outside  refresh commands
DT-1  high     Younger row hits reload their bank's PRE      An older active row miss holds the column     ``test=hazards`` (read and write hit
               timer with each RD or WR, so an older row     commands of younger entries on its bank       streams, ACT within the bank-timer bound)
               miss waits for the next refresh round
DT-2  medium   Two reads, each behind a write of its port    The PRE of a read behind its port's order     ``test=hazards`` (``T_RAS`` and ``T_RP`` 1
               whose data is late, open and close one bank   waits while another pending entry hits the    to 8, the bank opened once)
               for as long as the data is held               open row
DT-3  medium   A ``CID_MASK`` write during a refresh round   A round takes its chip IDs from ``CID_MASK``  ``test=refresh``; the reference model
               gives a chip ID a REF without its PREA        as it starts                                  checks that a REF finds its chip's banks
                                                                                                           closed
DT-4  low      The first REF of a round follows the last     A REF-to-REF timer spans rounds               ``test=refresh``; the bench's timing
               REF of the round before by less than                                                        checker tests ``T_RFC_DLR`` across rounds
               ``T_RFC_DLR``
DT-5  high     A read behind its port's write whose data is  The count follows the oldest column request   ``test=turnaround`` (a write held by reads at
               late is the oldest column request, so the     among the writes and the reads next in their  ``TURN_LIMIT`` 0 and 40, a read held by
               count stays at 0 and a younger command held   port's order                                  writes at 16 and 255, beside a read behind
               only by turnaround waits for a gap in the                                                   its port's write with data 3,000 cycles late)
               other direction's stream
===== ======== ============================================= ============================================= ===============================================
