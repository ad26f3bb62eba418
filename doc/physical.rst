.. ============================================================================
.. physical.rst : floorplan, power grid and clocking of ksch
.. ============================================================================

===================================
Kolkwitzia-SCH physical design
===================================

1. Block
========

``ksch`` is implemented flat on ASAP7 as one rectangle whose west and east edges are 1.4 times
its north and south edges. Its logic is placed in four bands that follow the data flow from the
client ports in the west to the PHY in the east. Every figure below comes from the flow run named
with it. The base run is ``make place`` with ``ENTRIES`` = 32 on the RTL of commit ``6961a39``
(run 003 of the run table), whose reports lie in ``build/flow/reports/asap7/ksch/base``. The register files have a typical-only abstract, so every
figure that rests on them is an estimate.

The block has 32 entries, because fewer entries miss the read rate at the longest read latency
(run 001). The netlist holds 102,151 cells and 13,415 flip-flops (``synth_units.txt`` of the base
run), about twice the first estimate of 50,000 and near the planned 110,000.

2. Outline
==========

The core is sized at the floorplan from the synthesized netlist (``flow/outline.tcl``). Each
flip-flop counts 0.073 um2 more than synthesized, the growth of the scan swap from DFFHQNx1
(0.2916 um2) to SDFHx1 (0.3645 um2) that follows the floorplan, and the core is sized for 52%
utilization of cells and macros together.

The derivation for the base run is given in the table below.

==================================== ====================================================
Quantity                             Base run
==================================== ====================================================
Cells with scan growth               13,337 um2
Register files (12 of 128x64, 2 of   3,839 um2
64x64)
Core area                            (13,337 + 3,839) / 0.52 = 33,030 um2
Core width                           (33,030 / 1.4) ^ 0.5 = 153.63 um, on the site grid
Core height                          1.4 x 153.63 = 215.46 um, on a row pair
Die                                  155.79 x 217.62 um, a margin of 1.08 um (4 rows)
==================================== ====================================================

3. Bands
========

The bands run from west to east. The port band is sized for 55% of the port units' area, because
taps, repair and the clock tree add 7 to 10 points and a final 74% did not route on this kit.
The macro band is three macro columns with a channel of 6.5 um each. The PHY band holds the
registers at the east pins and is 8 um wide at least. The scheduler band takes the rest.

The bands of the base run are listed below, with their utilization at the floorplan.

============== ============ ========================================== ==============
Band           Width (um)   Contents                                   Utilization
============== ============ ========================================== ==============
Port           40.77        ``u_port0`` to ``u_port5``, p0 at the      55.0%
                            north, each beside its pins
Scheduler      60.26        ``u_issue``, ``u_queue``, ``u_bank``,      55.5%
                            ``u_cfg``, both 64x64 macros
Macro          44.60        12 register files in columns, write        25.5% of the
                            staging and lane multiplexers in the       free area
                            channels
PHY            7.99         lane capture and launch registers          10.2%
============== ============ ========================================== ==============

The bands are not fenced. The placer puts each unit beside its pins and macros, and
``scripts/check_floorplan.tcl`` holds every band to 65% of its free area after global placement.

4. Register files
=================

The pins of both register files lie on M4 along one long edge, the west edge in R0. Each macro
faces its pins toward the logic that drives most of them. A write data macro takes 137 inputs
from the port side and gives 64 outputs to the lanes, so it keeps R0 and faces west. A read data
macro takes its 137 inputs from the lane capture registers in the PHY band, so it is mirrored
(MY) and faces east. Both 64x64 macros are written and read by scheduler logic and face west.

Macros are found by master name and instance path (``u_wdata``, ``u_rdata``, ``u_queue``, and
``lane0`` or ``lane1`` in the name) in ``flow/macros.tcl``, and placed as follows.

============================= ========= ==========================================================
Macros                        Facing    Place
============================= ========= ==========================================================
Write data, lane 0            west (R0) north row, flush with the north core edge, columns 1 to 3
Read data, lane 0             east (MY) one channel below, columns 0 to 2
Write data, lane 1            west (R0) south row, flush with the south core edge
Read data, lane 1             east (MY) one channel above
Entry payload, return tags    west (R0) scheduler band, one channel west of the macro band, at
                                        the middle of the block
============================= ========= ==========================================================

The write data columns sit one channel east of the read data columns, so each macro has a pin
channel of 6.5 um in front of its pins and the band is exactly 3 x (8.36 + 6.5) um wide. The macro
rows are flush with the core edge, because rows of less than 14 um between a macro and the edge
lose their taps. Rows stop 1.08 um from every macro.

5. Pins
=======

Pins are placed one by one on tracks by ``flow/pins.tcl``, in interface order, as listed below.

======= ============= ============================================================================
Edge    Layers        Pins
======= ============= ============================================================================
West    M4, M6 in     2,286 client pins over the full core height, p0 at the north, each port's
        turn          request, write data and response in order. The pitch is 0.094 um, so each
                      layer carries a pin every 0.188 um (3.9 tracks of M4, 2.9 of M6)
East    M4, M6 in     lane 0 in the north half and lane 1 in the south half. Write lane pins lie
        turn          at the outer end beside the write data macros, read lane pins toward the
                      middle. ``tx_clkL`` and ``rx_clkL`` sit in the middle of their groups
North   M5            scan enable and chains 0 to 17 over the port band, ``cfg_*`` over the
                      scheduler band, ``core_clk`` and ``core_rst_n`` at the centre, chains 18
                      and 19 over the PHY band
======= ============= ============================================================================

The south edge has no pins. Signals are routed on M2 to M7, and no signal pin lies above M7.

6. Power grid
=============

The grid runs from the M1 rails to M9, whose straps are the block's supply pins. It is built by
``flow/pdn.tcl`` with the layers below. Every layer from M5 up hands its current to the next one
within half its own pitch, so that no thin strap carries current far.

================== ======================= ===================== ===================================
Layer              Width and spacing (um)  Pitch (um)            Connection
================== ======================= ===================== ===================================
M1, M2             0.018 rails             0.54                  M1 to M2, M2 to M5
M5                 0.12, 0.072             5.4                   to M6
M5, register files 0.12, 0.072             1.08, six pairs       M4 pins to M5, M5 to M6
M6                 0.288, 0.096            5.4                   to M7
M7                 0.544, 0.288            10.8                  to M8
M8                 1.6, 1.6                10.8                  to M9
M9                 1.6, 1.6                21.6                  block pins
================== ======================= ===================== ===================================

The vias from M6 to M7 take a cut pitch of 0.078 um and those from M8 to M9 0.114 um, since the
default via arrays above M6 break the deck's cut spacing. Over the macro columns the M8 mesh has
a third of the 30 um pitch of the first grid, which takes the place of the halved M9 pitch that
the plan asked for there, and the M9 mesh is uniform. M7 straps take about 15% of the M7 tracks.
M8 and M9 take the extraction rules' resistance (8.4e-3 and 8.9e-3) with ``set_layer_rc``,
because the platform gives them none and the grid analysis stops without it.

Each register file has its M4 supply pins across its full width, 44 a rail on a 128x64. The
core M5 pitch leaves one or two strap pairs over a macro 8.36 um wide, so in run 012 a single
0.12 um strap carried a whole 3 mW macro, and sign-off's worst drop was at a register file. A
macro grid therefore replaces the core M5 straps over each register file with six pairs at
1.08 um, which meet every M4 pin and every core M6 strap that crosses the macro. M6 is left to
the core grid, because it carries most of the signal wiring over the macros. The straps keep
0.9 um or more from both long edges, so the signal pins stay reachable in either orientation,
and they take 28% of the M5 tracks over a macro. On run 012's routed database with this grid in
place of the old one, sign-off's drop analysis read 1.69% on VDD and 1.77% on VSS, where run 012
read 2.85% and 2.95% (runs/015_register_file_grid.rst).

The core straps run up to the macro edges. With a halo of 1.08 um around the macros the row ends
in the channels between them, 4.3 um wide, had no M5 strap to reach, and the grid check failed
on VSS (runs/004_grid_and_timing.rst).

6.1 Feed pitch
--------------

The block averages about 3.7 W/mm2 and the macro band about 4.8 W/mm2 (40 mW of register files
by the specification's figures and about 40 mW of logic). Scaled from drops seen on this kit, a
feed every 50 um gives about 3.0% on average and 3.9% over the macros. For a uniformly loaded mesh
the drop goes with the square of the feed pitch. The limit of 2.5% is shared with the chip grid
above the block, so the block keeps about 2.0%, and over the macros this needs a pitch of
50 x (2.0 / 3.9) ^ 0.5 = 36 um. The integration notes therefore ask for a feed every 35 um on each
rail, each feed a pad of 16 um over the block's M9 straps. The feeds of each rail are centered on
the core height, those of VSS half a pitch from those of VDD. ``make feeds``
(``scripts/feeds.tcl``) writes these feed points from the floorplan into
``signoff/ksch_feeds.toml``, as points 2 um apart along the strap under each pad, for sign-off's
drop analysis.

6.2 Drop estimate at placement
------------------------------

``flow/ir.tcl`` runs OpenROAD's grid analysis after detailed placement with the same feeds. Each
register file draws 3 mW (128x64) or 2 mW (64x64), and logic power is the timer's estimate at SS
and an input activity of 0.1, with tie cells and the register files' own pins held still. This
activity overstates the workload's, so the estimate serves to compare grids, and the limit is
judged by sign-off at the workload's activity. The results stand in ``ir_placed.txt`` of each run
and in runs/004_grid_and_timing.rst.

On run 012's grid sign-off read 0.83 to 0.86 times the estimate's percentage at the register
files, whose power is fixed, and 0.94 to 1.02 times at the worst cells, so a grid is judged on
each kind of node apart (runs/015_register_file_grid.rst). The estimate reads run 012's figures
only in a session where ``flow/timing.tcl`` has run first, as in ``flow/placed.tcl``. Without
it the timer gave 289 mW of logic in place of 80 mW on the same placement.

7. Scan
=======

After the floorplan ``flow/scan_swap.tcl`` rebuilds every DFFHQN as the SDFH of the same drive and
Vt under the same name, with its scan enable on ``scan_en``. After global placement
``flow/scan_stitch.tcl`` stitches 20 chains by location. Core flops are split into 18 strips of
equal count from west to east. Each strip is one chain that runs down its west half and back up
its east half, so both ends lie near the north edge. The flops of each read lane form chain 18
(``rx_clk0``) and chain 19 (``rx_clk1``). No chain ends on a synchronizer stage. SDFH has only QN,
so the chains invert. Every clock gate from synthesis takes ``scan_en`` on its test input.

In the base run the core chains hold 725 or 726 flops and the lane chains 182 each.

8. Clock trees
==============

The trees are built in the clock stage, which follows placement, by ``flow/clock.tcl`` before
the tree builder and ``flow/clock_post.tcl`` and ``flow/forward.tcl`` after it. The tree is built
as follows.

- ``core_clk`` is rooted at the north pin at the centre of the block. Its wires are estimated on M5
  (``set_wire_rc -clock -layer M5``) with a BUFx12 trunk, because stock settings gave up to 480 ps
  of insertion at this size against the target of 350 ps and 80 ps of skew. A BUFx12 is placed at
  the pin after the tree is built and drives the wire to the root buffers, which the input's
  driving cell drove before. The register files' clock pins are taken off before the tree is built
  and joined to the register tree after it, so no separate macro tree runs ahead of the flops.
- Each read lane has a small tree beside its pins, capped near 80 ps of insertion, so that
  120 + 0.95 d >= 1.05 L + 10 + t_hold holds at SS with about 25 ps to spare before t_hold. A
  register file's write clock that lands outside the range of its lane's capture registers is
  tried one stage higher and with each tree buffer, and keeps the choice with the smallest spread.
- Each forwarded clock leaves through its clock gate among the lane's launch registers, on their
  branch, enabled by a register. Delay cells after the gate make up the difference between the
  gate (36 ps at SS) and the launch flop's clock to output (98 ps at SS, 61 ps of difference at SS
  and 29 ps at FF), and the lane's pins are centred inside -50 to +25 ps once the uncertainty is
  counted. Every cell from a launch register to its pin is SLVT, so that the pins of a lane do not
  spread by threshold voltage. If the credit of the shared tree does not show in the timing
  report, each lane's launch registers go on an early branch kept within about 250 ps of the
  ``core_clk`` pin, listed as registers clocked apart for pin timing.

The clock stage runs in two sessions. The first holds the slow corner alone: it builds the tree,
hangs the register files on it, reads the constraints again, so that the port budgets count from
the built tree, and aims the forwarded clocks. Each gate is hung on the leaf that clocks most of
its lane's launch registers and placed at their centroid. BUFx2 delay cells are then added after it
one at a time, each in the threshold voltage that gives the larger of the lane's worst setup and
worst hold slack at SS, and the last one is taken out again if it made that smaller. With both corners loaded the timer mixes the corners in a generated clock's
latency, and in run 005 the pins read 400 to 640 ps off once judged one corner at a time; aimed
with the slow corner alone they lie around their clocks (run 007).

The second session (``flow/repair.tcl``) loads both corners and repairs setup at SS and hold at
FF. In it the write-lane pins are false paths, since their forwarded clocks read wrong there, and
the nets from the launch registers to these pins are kept out of repair, whose hold repair would
otherwise fill them with buffers against a clock that is too late at FF. Sign-off times these
pins one corner at a time.

The tree builder balances the branches below the clock gates against the ungated ones with
chains of delay buffers, so a register file joined to the nearest leaf could land at the end of
such a chain (close to 800 ps in one trial). Nets inside those chains therefore take no register
file.

9. Constraints
==============

The functional constraints (``constraints/ksch_func.sdc``) and the shift constraints
(``constraints/ksch_shift.sdc``) share the drivers, loads and derates
(``constraints/ksch_electrical.sdc``) and the asynchronous pins and crossings
(``constraints/ksch_crossings.sdc``). Each forwarded clock is a generated clock on its port whose
master is a combinational clock on its gate's output: with the port's clock alone, the timer
traces its source latency back through the gate's enable into the whole design and does not
finish. The flow reads ``flow/ksch_flow.sdc``, which leaves ``scan_en`` free so that hold repair
also covers the shift paths.

The write-lane outputs carry the only multicycle paths inside one clock, ``set_multicycle_path 0
-setup`` and ``-1 -hold`` to the ``tx0_*`` and ``tx1_*`` pins, which are timed against the
forwarded clocks generated from ``core_clk``. Why they are right: a lane's launch registers and
its forwarding gate take the same ``core_clk`` edge k, so the data of edge k and edge k of
``tx_clk`` leave together, and the PHY captures each word with the forwarded edge that left with
it (interface specification, section 2.3). Without the exceptions the timer would check setup
against edge k+1 and hold against edge k, which allows data up to a period late. With them,
setup and hold are both checked against edge k, and the output delays of -60 ps (max) and 60 ps
(min) hold every pin within 60 ps of its own clock edge at the pins. The exceptions move the
check to the edge that the PHY samples and relax no path.

10. Timing at placement
=======================

``flow/placed.tcl`` repairs setup after detailed placement, on placement parasitics, with the
flow's repair settings, then legalizes again. In that session the write-lane pins are kept out,
since their forwarded clocks need the tree, and scan_en is held at 0, as in sign-off's functional
mode, since its setup paths exist only in shift mode, which sign-off times at 10 ns. Then
``flow/timing.tcl`` reports setup at SS with scan flops, clock gates, 5% derates and the
uncertainty in, on placement parasitics and with ideal clocks, grouped by the units at the paths'
ends in ``timing_placed.txt``: first with scan_en free, then held at 0.

The repair was added for rtl7's placement with the committed synthesis (run 010d), where one
endpoint, the queue's walk index into port 1's registered read-out condition, read -136.6 ps over
two long nets that no buffer had split, and the next -17.6 ps. Repair on that database took it to
+1.3 ps with 13 buffers and 37 resized cells in 45 s, and -2.1 ps once legalized (run 012a). In
run 012 it found 29 endpoints under 0 (worst -59.5 ps), resized 115 cells and ended at +5.4 ps;
after legalization no register path fails with scan_en at 0, against the stage's target of
-55 ps (runs/012_full_pass.rst).

With scan_en free, the worst figures are scan_en's own paths into the scan inputs at the
functional period (-165.4 ps in run 012), which no mode of sign-off times. Clocks are still
ideal here, so the write lane window and the port budgets against the mean clock arrival are
judged after the clock tree.

11. Routing and the ECO stages
==============================

Global routing uses M2 to M7 with reduced M2 and M3 capacity (``flow/grt_layers.tcl``). The
flow's own repair after global routing is off, and ``flow/grt_repair.tcl`` repairs the global
router's database in its place, with both corners and the write-lane pins left out as in the
clock stage. Each step is followed by legalization and an incremental route of the nets it
changed, and parasitics are estimated again from the global routes before the next step judges
them:

1. Nets whose far loads miss the slew limit are split by location (``flow/slew_split.tcl``), then
   slew and capacitance are repaired with 20% margins.
2. Setup is repaired to a margin of 20 ps, in up to two rounds.
3. Hold is repaired to the flow's 15 ps margin, then by a delay buffer at each endpoint still
   under 10 ps (``flow/hold_fix.tcl``).
4. Where the hold steps leave setup under 12 ps, setup is repaired again, in up to two rounds,
   without buffer removal, so that the hold buffers stay.

Run 012's worst setup read 11.6 ps worse once routed and extracted than on global-route
parasitics, so detailed routing starts only when setup reads 12 ps or more, with no overflow; the
stage stops otherwise. On run 013 it took setup from -74.6 to +20.1 ps and hold to +14.4 ps
(runs/013_closure_pass.rst, section 6). Detailed routing then runs the platform's settings.

The ECO works on the router's database before fill, in two stages, so that a stopped routing run
starts again from the repaired database. ``make eco`` extracts the routed wires with each cut
layer given the platform's via resistance (``flow/via_rc.tcl``) in a session that writes only the
SPEF (``flow/eco_spef.tcl``), since extraction rewrites every wire of its session's database and
the router then reads them as broken (runs/012_full_pass.rst, section 7). ``flow/eco_repair.tcl``
then repairs in three sessions:

5. With the slow corner alone, ``flow/eco_clock.tcl`` trims the core_clk insertion on the routed
   tree. It takes off the delay buffers at the register tree's root while the earliest ungated
   register stays at 268 ps or later, then, while the latest sink is later than 340 ps, feeds the
   cells on its clock path one stage higher, one trial at a time, each timed on placement
   parasitics of the whole tree with each sink's difference from the extraction added back. The
   step edits the tree through the database, and in the same session the resizer refused the
   next step's first insertion (EST-0104), so it writes a database of its own.
6. With the slow corner alone, as the clock stage aims the forwarded clocks, each write-lane pin
   under a 10 ps margin on either side of its window gets the threshold voltage of its delay
   buffer that leaves the larger of its two slacks, or a delay buffer where hold is short and
   setup has room.
7. With both corners, slew, setup and hold are repaired as in steps 1 to 3, and every net over
   40 loads with setup slack under the margin is split by location first. After each step the
   changed nets lose their wires and are routed again incrementally, every net is estimated from
   its global route, and the extraction is read again, one SPEF a corner, without the changed
   nets. OpenROAD's global-route estimate replaces the parasitics of every net, extracted ones
   too, and the extraction read again without the changed nets restored the others' slacks to
   0.1 ps on run 012's routed result. So the changed nets are judged on their own global routes
   and the rest on their wires. The earlier ECO rounds judged their new nets without parasitics
   (EST-0027) and missed by 41 and 55 ps once routed. The constraints are read again once the
   extraction is in place, because ``at_mean_arrival`` picks the port budgets' reference
   register from the timing at hand as they are read, and sign-off picks it on the extraction.

``make eco-route`` (``flow/eco_route_round.tcl``) takes the wires off every signal net and routes
them all again on the global routes that the database keeps, which the ECO's global routing
updated for the changed nets, then fills, connects the supplies and extracts; its result becomes
the route stage's (``5_route.odb``). Routing only the changed nets, with the others' wires kept,
stopped with DRT-1231 at pins of nets that kept their wires; those scripts are kept in
flow/retired/ (README, retired ECO scripts). Routing every net again also changes the wires of
the nets that the repair judged on their extraction: setup read 22.1 ps under the repair's
estimate on run 019, 53.4 ps under it on run 020 and 42.9 ps on run 021, which the ECO flavour
stage carries.

``make eco-vt`` (``flow/eco_vt.tcl``) is the last ECO stage. The R, L and SL flavours of a cell
differ only in their implant layers, so a change of flavour keeps every wire, and the stage
judges its changes on the routed database's own extraction, one SPEF a corner, with no routing
after it. It reads the constraints after the extraction, so that the port budgets count from the
register nearest the mean clock arrival on the extracted tree, and reads them again after the
insertion and spread steps below, which move clock arrivals and with them the mean, and runs its
hold step again against the new pick. Sign-off times each corner in a session of its own and
picks the register nearest that corner's mean. The stage holds both corners and picks the one
nearest both means, and it reports each pick's distance from each corner's mean. Each endpoint
under 3 ps of hold at either corner first has its
shortest path's combinational cells tried, slowest stage first, in a slower flavour, kept when
the endpoint's hold rises, the worst hold does not fall and the setup shortfall against the
margin below does not grow. Each endpoint under a setup margin of 10 ps then has its path's
combinational cells tried, slowest stage first, in a faster flavour. A change is kept when it
lowers the sum of the endpoints' shortfalls against the margin and hold stays at 5 ps or more at
both corners, or at the hold that the hold step left where that is less. A hold miss that the
hold step leaves is reported and left to sign-off. Where
the latest core_clk sink arrives later than 345 ps at SS, the cells on its clock path are then
tried in a faster flavour, root first, and a change is kept when that sink's own arrival falls,
the insertion does not rise, the skew stays within 76 ps and setup and hold keep their floors, so
that branches tied at the latest arrival are taken one after another. A cell that clocks some write-lane pins
but not every launch register is left alone, since the stage does not time the lane pins, and the
tree's own buffers are SLVT already, so the step can act only on cells such as the RTL's clock
gates. The earliest leaf buffer of a read-lane tree whose spread exceeds 22 ps then takes a slower flavour,
one step at a time, under the same hold floor and without losing setup. On run 013 the stage
changed 15 cells on setup paths and the two leaves nearest the root of rx_clk0, and took setup
from -8.9 to +10.3 ps and rx_clk0's spread from 25.7 to 21.3 ps in 12 minutes, with hold
unchanged at +8.3 ps (runs/013_closure_pass.rst, section 17). On run 018 it changed 9 cells on
setup paths and one register file's write-clock buffer of rx_clk0, and took setup from -17.7 to
+10.6 ps and rx_clk0's spread from 23.4 to 21.5 ps in 7 minutes, with hold at +8.7 ps
(runs/018_release_rebuild.rst, section 7). Last, the driver of each pin over its slew or capacitance limit at
either corner takes a faster flavour, kept when the violations fall and setup and hold keep their
floors; the faster flavour has the stronger output.
