.. ===========================================================================
.. closure.rst: runs from the velocity unit to the first routed pass
.. ===========================================================================

==========================================================
Huelva-CFP color-flow post-processor: closure runs
==========================================================

1  Starting point
=================

Run spine-11 (RTL 0cc2baf, ``make ci`` build) was placed at -6.00 ns of
setup slack at the slow corner, with 48,253 of global-route overflow at the
probe. These runs took it to a clock tree, scan chains and global routing.
Every run below used the same flow scripts as the commit named with it, at
a fixed thread count (4 for the floorplan runs, 8 for the passes).

2  Timing repair on the placed database
=======================================

``repair_timing -setup`` on the placed database of spine-11 (128 s, 8
threads) moved the slow-corner WNS from -6.00 to -1.23 ns and the TNS from
-290.4 to -60.0 ns, for 0.2% of area, and the worst endpoint stayed in the
first CORDIC stage. The flow alone could not close the stage, so the RTL was
changed (section 3).

A delay target for ABC was tried as well. The stock ABC scripts take none,
so ABC recovers area on every path up to the deepest one in the block. With
``map -D`` the 21-bit adder of a small test was slower at the slow corner
(6.88 ns against 3.86 ns with the stock area script, which resizes after
mapping), so the stock script stays.

3  Velocity unit
================

In each two-iteration stage the second iteration's direction is the sign of
the first one's y, so two 21-bit carry chains and a 42-bit sign broadcast
were in series. The unit now forms the second iteration for both directions
in carry-save form and selects with the first sign, holds y as a sign and a
one's complement magnitude, and treats the divider's paired levels the same
way (RTL commit 10b2710). A SAT proof (Yosys) shows each CORDIC stage
equal to the former code for any register contents. Step 11 and the
divider pair were checked by 500,000 vectors from the unit's model at
STAGES 7, 8 and 9, and the whole unit by the block bench (16 of 16 items,
mutants 29 of 30 and 20 of 20, 100% of lines, in ``signoff run --only
lock,design,bench,coverage,mutants`` on that RTL).
The table gives the worst slack into each register bank at synthesis, slow
corner, with no wire load (unit synthesized alone).

.. table:: Slack at synthesis by stage, STAGES = 8 (ns)

   ==========  =====  =====  =====  =====  =====  =====  =====  =====
   Last step   1      3      5      7      9      11     12     14
   ==========  =====  =====  =====  =====  =====  =====  =====  =====
   before      4.16   1.36   1.59   1.95   2.23   2.26   3.58   3.40
   after       6.03   5.32   5.27   5.55   5.46   4.98   5.34   6.33
   ==========  =====  =====  =====  =====  =====  =====  =====  =====

The unit grew from 9,233 cells and 59,626 um2 to 15,537 cells and
88,691 um2 (typical Liberty area), and the block from 42,915 to 49,796
cells at synthesis. After placement (run spine-18) the worst functional
endpoint has +0.46 ns. The only placed miss is a scan data input
(``u_lateral.u_line_buffer.g_start[1].word[7]`` SCD, -0.34 ns), which the
flow times at the core period because it leaves scan_en free. Sign-off
times it in the shift mode at 50 ns.

4  Channels and taps
====================

spine-14 and spine-15 repeated spine-11's placement on the same netlist
with narrower channels. At 14 um edge channels the overflow at the probe
fell from 48,253 to 25,115, and with 18 um pair channels as well to
23,571. The edge channels then had rows of 10 um, which tapcell leaves
without a tap (the early run failed tapped_rows at 5.0% and taps at 983
cells), so flow/tapcell.tcl adds one tap to each row under 14 um.

With the scan flops in (section 5), spine-16 and spine-17 failed detailed
placement (DPL-0036). The first version put the added tap in the middle of
the row, which left two pieces of about 6.8 um in the 14 um rows, and a
scan flop (sdfxtp_1) is 9.66 um wide. The tap now stands at the row's outer
end. After that the tree's legalization still failed on nine clock cells in
the east edge channel, where the write-back FIFO's read capture and output
staging sit (10,426 um2 of cells there against 5,438 in the west one), so
the east edge channel went back to 24 um and the west one stays at 18 um.

.. table:: Channel runs (slow corner, ns)

   ========  ===========  ======  ========  ==========  ========  ===================
   Run       Edge / pair  Aspect  Overflow  WNS placed  WNS probe  Result
   ========  ===========  ======  ========  ==========  ========  ===================
   spine-11  24 / 24      1.40    48,253    -6.00       -10.14    reference
   spine-14  14 / 24      1.40    25,115    -2.17       -8.03     untapped rows
   spine-15  14 / 18      1.40    23,571    -1.24       -4.71     untapped rows
   spine-16  18 / 18      1.40    n/a       -5.42       n/a       tree not legal
   spine-17  18 / 18      1.45    n/a       -1.43       n/a       tree not legal
   ========  ===========  ======  ========  ==========  ========  ===================

5  Scan flops at synthesis
==========================

The scan chains are stitched in the layout flow, but the flip-flops become
their scan twins at synthesis (flow/synth.tcl, flow/scan_cells.v), with SCE
on scan_en and SCD on the flop's own output until stitching. The area at
synthesis, and with it the outline, then holds the scan flops. Swapped
after the floorplan instead, they added 28,418 um2 to a spine that was
already 78% full (4,534 flops), and the tree could not be legalized. On
the RTL of 0cc2baf the cell area at synthesis rose from 283,829 to 312,247
um2. With the velocity unit of section 3 it is 342,835 um2 (49,796 cells),
and the outline at 1.45 is 2098.06 x 1447.04 um for the core.

The chains are six of 755 or 756 flops (4,534 in all, 286 on hclk), with
one lockup latch, zero flops left out, and no chain ending on a
synchronizer's first stage. The shift simulation (tests/scan/run.sh) passed
on the placed and the clock-tree databases of that run, 0 of 96 bits wrong
per chain, and failed on a wrong chain length.

6  Clock tree
=============

The stock tree on spine-11 put the gated branches' mean latencies between
5.4 and 7.1 ns at the slow corner, and the ungated registers behind eleven
delay buffers, for 2.04 ns of skew (scripts/clock_report.tcl). The tree
step (flow/cts.tcl) puts a clkbuf_16 at the clk and hclk ports, since the
port driver had charged a millimetre of wire, and then balances the nets'
mean latencies with delay cells from the approved list. On the same
placement the skew fell to 0.66 ns, and on run spine-18 it is 0.358 ns
(slow) and 0.161 ns (fast) on clk, 0.025 and 0.027 ns on hclk, with 297
hold buffers. Its first attempt stopped when the legalization after the
tree found no site for two clock cells (delaybuf_24_clk,
clkbuf_leaf_3_clk) within the default 500 sites, so that legalization now
allows 1000 by 400 um.

7  Global route of spine-18
===========================

spine-18 is the first pass with all of the above: RTL 10b2710, scan flops
at synthesis, 1.45, edge channels 18 and 24 um, pair channels 18 um, the
own tree. After the tree the worst functional path was the AHB-Lite read
from hsel to hrdata (-2.64 ns, hold repair had put a delay cell on the
hsel input), the core clock -0.16 ns.

Its global route did not converge: the overflow stood at 28,920, 25,769
and 26,840 after 5, 10 and 15 rounds, and the run was stopped. Of the last
report's overflow, 22,581 was on nets pushed over the macros, most of it
over the lower row (y below 700 um), and the overflow in free cells lay at
the south end of the spine (1,897 below y = 100 um, 2,054 at x = 900 to
1000 um, where the register block and the stream pins are). The south
channel carries the AHB-Lite nets from the west pins and the frame buses
between the south pins and the east columns, and it was as narrow as the
others (26.95 um). In the run before (spine-11-cts), global routing with
the tree's double-spacing rule on the trunks restarted its overflow rounds
each time it dropped the rule from a few more nets, and was stopped after
110 rounds in 55 minutes.

The next pass shares the height left by the macros 10 : 6 : 3 between the
south, middle and north channels (45.4, 24.1 and 11.4 um after snapping to
the met5 straps), and takes the non-default rule off the clock nets before
global routing.

8  Global route of spine-19
===========================

spine-19 is spine-18 with those two changes (commit eaf75c8). Its first
detailed placement failed on two enable scan flops (13.3 um wide) at the
packed south end of the spine, so the placement stages now allow 1000 by
400 um of displacement. After the tree the slow-corner WNS was -1.32 ns
(TNS -13.8 ns), hold +0.050 ns at the fast corner with 217 hold buffers.

The row shares did not help: after 15 rounds the first 20,000 markers held
26,181 of overflow against 26,840 on spine-18, and after 30 rounds the
router ended with the figures below. The run was stopped in its repair.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total           584812        430671           73.64%            21 / 19 / 50746
   [INFO GRT-0018] Total wirelength: 4232487 um
   [WARNING GRT-0115] Global routing finished with congestion.

The nets over the east macros connect the spine with the east pair
channel, where the prefetch and write-back FIFOs' write pins face each
other. Each FIFO writes the high half of its word into the row 0 macro and
the low half into the row 1 macro, so about 80 upright nets (two 32-bit
halves, two addresses and their controls) enter that channel at each row,
against about 58 tracks on met2 and met4 in 18 um. The west pair shares one
write bus between its facing macros and needs half of that. The register
block's grid, 84 flops high in four solid columns at the spine's
south-west corner, held 1,462 of the markers in free cells at the south
end.

9  Register grid and east pair channel
======================================

Two changes followed from section 8, each judged by the global-route probe
at placement, where spine-19 itself had 30,168 of overflow.

.. table:: Probe at placement (slow corner, ns)

   ========  ====================================  ========  ==========  ==============
   Run       Change                                Overflow  WNS placed  WNS after tree
   ========  ====================================  ========  ==========  ==============
   spine-19  reference                             30,168    -0.56       -1.32
   spine-20  register grid on every other row,     27,629    -0.80       -0.15
             200 x 230 um
   spine-21  spine-20 with a 32 um east pair       25,873    -0.44       not run
             channel (spine 339.90 um)
   ========  ====================================  ========  ==========  ==============

Both steps lie within the spread that one setting showed over repeated
runs (about 20%, runs/spine.rst), but each removes a cause found in the
reports, so both stay. After the tree, spine-20's worst hclk path has
+0.90 ns (the register grid's wider spacing left room for the hrdata
logic), and 496 hold buffers brought hold to +0.041 ns at the fast corner.
The remaining overflow of spine-21 lies mostly over the lower row of
macros on both sides, on the buses from the spine into the pair channels
(frame-read head, persistence output, axial output), with 473 in free
cells at the spine's south end.

10  Why the spine does not route
================================

The global placer of spine-21 worked to a target density of 0.7535, the
lower bound of 0.73 (cells over the area that the macros, halos and soft
blockages leave) plus PLACE_DENSITY_LB_ADDON. Timing-driven placement
raised it to 0.82, the placer diverged and went back to an iteration with
an overflow of 0.212, and detailed placement then spread that overlap:

.. code-block:: text

   Placement density is 0.753500018119812, computed from PLACE_DENSITY_LB_ADDON  0.05 and lower bound 0.7300000190734863
   [INFO GPL-0110] Timing-driven: new target density: 0.82478213
   [WARNING GPL-0999] Revert to iter:  396 overflow: 0.212 HPWL: 1765217674
   [INFO DPL-0022] HPWL after           1949949.3 u
   [INFO GRT-0018] Total wirelength: 3688367 um

The probe's wire is 1.9 times the placed half-perimeter, where a block
that routes stays near 1.2. The spine holds the logic at about 75% density,
and every net between it and a pair or edge channel runs around a 683 um
macro. The channels hold about 28% of the free area but only buffers and
the SRAM capture flops. With the outline fixed by the 45% utilization
target, the spine cannot be made wider, so the next step is to move logic
that serves a macro group into its channels (the line buffer's write and
read registers and the lateral filter's first stage beside the west
columns, the FIFOs' staging beside the east ones, under region
constraints), which the design review proposed for the grid (B3), so that
only the narrower buses between units cross the macro field. This was not
tried here.

11  Placed block at the committed settings
==========================================

spine-22 is ``make ci``'s flow at commit f125e20 (RTL 10b2710), in the
flow folder that CI uses: 49,796 cells and 342,835 um2 at synthesis, core
2098.06 x 1447.04 um, 45.13% utilization by the specification's figure
(86.27% with the SRAMs). Placed, the slow corner has -0.44 ns of WNS and
-3.64 ns of TNS, the fast corner +1.49 ns, hold +0.27 and +0.10 ns, and
the SRAM read path +2.13 ns. The worst path enters the velocity unit's
first stage from the persistence unit, 39 cells, of which the first flop
drives 0.14 pF:

.. code-block:: text

   Startpoint: u_persistence.out_im[19]$_DFF_P_
   Endpoint: u_estimate.g_step[1].forward[66]$_DFF_P_
        2    0.14    1.06    1.40    1.40 ^ u_persistence.out_im[19]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
                                  12.02   data arrival time
                                  -0.44   slack (VIOLATED)

After the tree the slow corner has -2.53 ns (u_align.line[1], TNS -19.9
ns), hclk -1.01 ns, and fast-corner hold +0.038 ns with 413 hold buffers.
spine-20 with the same floorplan code had -0.15 ns there, so the tree
stage still varies by more than 2 ns from one placement to the next.
Global routing with congestion allowed ended its 30 rounds at 61,580 of
overflow, 4.61 m of wire and 79.6% of the resources, and the run was
stopped in its repair. The overflow after the tree is larger than at the
placement probe (25,873 on spine-21) because the tree, the hold buffers
and the port buffers add nets in the same spine.

12  Channels open to the placer
===============================

spine-23 repeated spine-22's placement with every soft channel blockage
off, so that the placer could spread logic into the channels (its density
lower bound then falls). The probe at placement had 78,715 of overflow
against 25,873 on spine-21, the placed WNS was -3.14 ns and the SRAM read
+1.72 ns. Logic that the placer puts in a channel by its own choice keeps
its nets to the spine, so they run around the macros twice. Moving logic
into the channels needs a choice of what goes there (section 10), not a
free placer.

13  Placer settings
===================

Two placer settings were tried on spine-22's netlist and floorplan, each
judged by the probe at placement against spine-21 (25,873).

.. table:: Placer settings (probe at placement)

   ========  ===================================  ========  ==========
   Run       Setting                              Overflow  WNS placed
   ========  ===================================  ========  ==========
   spine-21  timing-driven, no routability        25,873    -0.44
   spine-24  GPL_TIMING_DRIVEN = 0                30,452    -3.43
   spine-25  GPL_ROUTABILITY_DRIVEN = 1           27,889    -1.22
   ========  ===================================  ========  ==========

Neither lowers the overflow beyond the spread between runs, and both cost
setup slack, so the placer keeps its settings. Without timing-driven
placement the target density stayed at 0.763 (lower bound 0.74), so the
spine was as full as before.


14  Channel capacity against the crossing buses
===============================================

Global routing of spine-22's clock-tree database ends its 30 rounds with
the layer usage below, and the overflow does not fall between the rounds.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            195297        162180           83.04%            12 /  1 / 29149
   met2            164379        161341           98.15%             1 / 13 / 23706
   met3            141352         80643           57.05%            13 /  1 / 4935
   met4             87732         64552           73.58%             1 /  6 / 3790
   Total           588760        468716           79.61%            27 / 21 / 61580
   [INFO GRT-0018] Total wirelength: 4611780 um

Of the 28,812 units of overflow in the report's first 20,000 markers,
23,927 lie on tiles over the SRAMs, which have no track on met1 to met4,
3,802 in the spine and about 1,100 in the channels. The router runs a net
straight over a macro once the channels around it are full, so the overflow
over the macros is spread evenly over them and measures the demand that
the channels cannot take.

The placed database of spine-22 has the nets below between the spine
(x from 870 to 1230 um) and the macro groups on either side. They are the
write buses into the pair channels, the outer columns' read data, the
AHB-Lite nets from the west pins and the frame-memory buses of the east
pair.

.. table:: Nets between the spine and the macro groups (spine-22, placed)

   ==========================  ======  ==================
   Nets                        Count   Half-perimeter (m)
   ==========================  ======  ==================
   spine and west group        267     0.134
   spine and east group        287     0.145
   within the west group       826     0.154
   within the east group       1,534   0.253
   within the spine            51,375  1.258
   ==========================  ======  ==================

Every one of these nets crosses a column pair through the three channels
across it, 80.84 um together. At the derated pitch, met1 and met3 give
about 3.7 horizontal tracks per micron there, or some 300 tracks for each
pair, and met1 also serves the pins of the cells in the channels. The
buses then turn into the pair and edge channels, 18 to 32 um wide, where
met2 and met4 give about 2.6 tracks per micron (47 to 83 tracks) for up to
90 nets at a mouth. The demand therefore exceeds what the channels hold,
and the spine, at about 75% density, has no room to spare for detours.

The outline follows from the 45% utilization and about 3:2, and the macro
field then takes 75% of the core. The runs since spine-5 changed every
share of the free area that the outline leaves (edge, pair and row
channels, the spine's width, soft blockages, the register grid, the
placer's settings), and the best probe at placement still had 23,571 of
overflow (spine-15). Routing clean therefore stays open. What would close
it lies outside the specification as written: a larger outline (a lower
starting utilization) or signal routing on met5 over the macros. Neither
was run, because the specification fixes both. The
passes below route the congested guides as they are, so that the rest of
the sign-off can run.

15  RTL freeze
==============

The RTL is frozen at commit 10b2710, the last commit that changed rtl/.
No report of the passes calls for an RTL change. At placement the worst
slow-corner path (-0.44 ns) runs through the velocity unit's first stage,
and after the tree the worst path moves between units from one placement
to the next (-0.15 ns on spine-20, -2.53 ns on spine-22), so the misses
come from placement and the tree, not from logic depth. The routed passes
are limited by the detours of section 14, which no RTL change within the
specification removes. The bench passes all its runs on this RTL.

The outline is fixed with it in flow/outline.mk. The table gives the
figures that the limits need.

.. table:: Outline at RTL freeze

   ===================================  ====================================
   Figure                               Value
   ===================================  ====================================
   standard-cell area at synthesis      342,835 um2 (49,796 cells, K = 3)
   SRAM area                            2,276,308 um2 (8 x 683.10 x 416.54)
   utilization (specification)          45.13% of the core less the SRAMs
   core                                 2098.06 x 1447.04 um (1.45)
   die                                  2118.30 x 1468.80 um
   die area                             3,111,359 um2
   ===================================  ====================================

At exactly 3:2 the same core area would be 2134.0 x 1422.7 um, and the
macro rows would leave 56.5 um across the columns for the three row
channels instead of 80.8 um (floorplan, section 2), so the outline keeps
1.45. From the freeze on, an RTL change needs a reason from a report, a
review or a failing test, and is recorded here with it.

16  First routed pass (spine-26)
================================

spine-26 takes spine-22's clock-tree database, the ``make ci`` flow at
commit f125e20, through the routing stages of ``make signoff`` as they
stand at commit 2b6e0a1: global route and antenna repair on the guides
(flow/global_route.tcl, repair left out with CFP_GRT_REPAIR = 0), detailed
routing bounded at rounds 0 and 1, fill cells, the final report and the
GDS, all at 8 threads (7 for detailed routing). The stock global-route
step stopped twice on the way, first on GRT-0116 when its last
incremental round after power recovery was run without congestion allowed,
then on GRT-0045 when antenna repair was called inside an incremental
round. Both led to the own stage script. The final report stopped on
PSM-0028, because the platform names its supplies VDD and VSS, so the
flow now names VPWR and VGND.

.. code-block:: text

   [INFO GRT-0015] Inserted 2945 diodes.
   [INFO GRT-0012] Found 232 antenna violations.
   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   [INFO DRT-0199]   Number of violations = 918152.
   [INFO DRT-0199]   Number of violations = 729654.
   Total wire length = 3620495 um.

Antenna repair added 5,899 diodes in five rounds, since the detoured nets
are long. Round 0 of detailed routing took 45 minutes and left 918,152
markers, round 1 another 45 minutes and 729,654, most of them shorts on
met1 and met2 where the guides cross the macros. An earlier copy of the
pass, bounded at three rounds, was stopped in its round 0 so that this one
had the cores, since further rounds take most of an hour each without a
change of cause.

The full ``signoff run signoff/cfp.toml`` on the GDS and final database of
spine-26 took 16 minutes and ended SIGNOFF FAIL. Every failing item
is either a check whose pending row it proved stale, or one of the items
below, which now stand in signoff/pending. The constant outputs (unused
hrdata bits and the zero bits of the color pixel) and the unread
htrans[0] were listed under [[allow]] after this run. Run again on the
same database at commit 2b6e0a1, with that list and those entries, the
command ends as below.

.. code-block:: text

   SIGNOFF OPEN cfp (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

.. table:: Sign-off of spine-26 (both modes, three corners)

   ===========  ==================================================================
   Check        Result
   ===========  ==================================================================
   passed       lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
                crossings, placement, macros, grid, power, ir, corners,
                parasitics, sdc, constrained, exceptions, goals
   routing      44,336 router markers, 141,529 shorts
   antenna      245 nets over the ratio
   drc          124,196 markers (56,766 m1.2, 30,311 m2.2, 15,817 m1.7)
   lvs          1,418 shorts, 101,583 wires on the SRAMs' met1
   slack        see the next table
   clocks       clk port skew 3.84 ns at ss, clock-pin slew 4.11 ns at tt
   electrical   6,391 pins over the slew limit at ss (worst 28.2 ns)
   ===========  ==================================================================

The worst slack per mode and corner is given below, from the same run.

.. table:: Worst slack of spine-26 (ns)

   =====  ===========  ======  ======
   Mode   Corner       Setup   Hold
   =====  ===========  ======  ======
   func   ss_100C_1v60 -38.27  -5.95
   func   tt_025C_1v80 -15.47  -3.74
   func   ff_n40C_1v95  -3.26  -2.21
   shift  ss_100C_1v60  -5.24  -5.95
   shift  tt_025C_1v80  +7.82  -3.74
   shift  ff_n40C_1v95  +9.86  -2.21
   =====  ===========  ======  ======

The worst setup path (u_corr_slice.count[0] to out_data[24]) drives 0.66
to 1.08 pF through unit-drive gates whose nets detour around the macros,
so its slews reach 16 ns. Power on the bench workload is 166.3 mW at the
typical corner (108.0 mW in the SRAMs), and the static drop is 0.071% (1.14
mV), fed over the met5 straps, against the 2% limit. The hand-off views
(``make views``) were written from the same database: the slow timing
model reads -38.25 ns of setup and -5.67 ns of hold, the fast one -3.02 and
-2.03 ns, without the driving cell that sign-off adds.

Of the project's own checks (scripts/own_checks.sh) on the final database,
the approved cells, the scan shift through all six chains (0 of 96 bits
wrong per chain), both utilization figures (45.13% by the specification,
88.86% with the SRAMs), the south pins of the routed abstract against
floorplan/pins.tcl (256 pins of 21 ports) and the latency (20 to 21 cycles)
pass. Two fail. The four-state simulation of the final netlist sees
scan_out unknown after reset, because each chain ends on a register
without reset. The clock report first timed the final database with
global-route estimates (3.70 ns of clk skew, 4.25 ns of clock-pin slew at
the slow corner). It now extracts a routed database with each corner's
rules and gives 6.52 ns of clk skew and 5.82 ns of slew at the slow corner,
2.61 and 2.83 ns at the fast one, and 2.51 ns of hclk skew at the slow
corner, so it fails as well.

flow/scan_stitch.tcl then gated each scan_out with scan_en (an and2 cell
in place of the output buffer), so that the port reads 0 in the functional
mode. Global placement of spine-22's floorplan with the new stitch gave
six chains of 755 and 756 flops again, the four-state simulation of its
netlist passed 10 of 10 outputs and the shift simulation 0 of 96 bits
wrong per chain. No routed database has the change yet.

No run here was one uninterrupted ``make signoff`` from a clean checkout.
The stages are the ones it runs, in its order, from the ``make ci`` flow
folder, and the bound on detailed routing was set on the command line
before it was committed.

17  Repair on the guides
========================

With CFP_GRT_REPAIR_DESIGN = 1, flow/global_route.tcl ran repair_design on
spine-22's clock-tree database after the 30 rounds of global routing. It
reported its first 1,000 of 56,415 nets and then made no more progress in
more than ten minutes, at 160% CPU. A stack taken with gdb shows every
repeater that repair_design makes asking the global router to reroute the
dirty nets, through maze routing in a grid that has no free capacity left.

.. code-block:: text

   #1  grt::FastRouteCore::mazeRouteMSMD(...)
   #4  grt::GlobalRouter::updateDirtyRoutes(bool)
   #5  est::EstimateParasitics::ensureWireParasitic(...)
   #6  rsz::Resizer::resizeToTargetSlew(...)
   #7  rsz::RepairDesign::makeRepeater(...)

A first ``make signoff`` started with the repair on reached the same point
and was stopped. Both repairs on the guides are off by default again
(commit 636c380), as in spine-26, and the repair after the tree is the last
one before detailed routing. On a grid that converges the repair costs
one incremental route per repeater batch, so it can be switched on with
CFP_GRT_REPAIR_DESIGN = 1.

18  Outline probes below the specified utilization
==================================================

Section 14 concludes that the row channels of the 45% outline cannot carry
the crossing buses. To test that conclusion, the flow of commit 636c380 was
run from synthesis to the global-route probe at placement with two larger
outlines, each at width over height 1.45, on the frozen RTL and with every
other setting unchanged. The outlines come from the same sizing as
flow/outline.py at 35% and 30%. util-45 is the probe on the placed
database of the clean ``make signoff`` of section 19. These probes are
diagnostics only. The specification's 45% stays the outline of the design.

.. table:: Global-route probe at placement by outline (4 threads)

   ========  ===========  =================  ========  ======  ========  ======  =========
   Run       Utilization  Core (um)          Row       Spine   Overflow  WNS     SRAM read
                                             channels  (um)              (ns)    (ns)
                                             (um)
   ========  ===========  =================  ========  ======  ========  ======  =========
   util-45   45%          2098.06 x 1447.04  80.8      339.9   25,828    -2.33   -0.11
   util-35   35%          2173.04 x 1498.72  132.5     414.9   15,349    -1.08   -0.49
   util-30   30%          2228.24 x 1536.80  170.6     470.1   6,367     -3.00   -2.79
   util-30w  30%          2228.24 x 1536.80  170.6     394.1   4,602     -9.14   -0.81
   ========  ===========  =================  ========  ======  ========  ======  =========

The overflow falls with the row channels, so the crossing demand of section
14 is real. It does not vanish at 30%, though. Of util-30's 6,367 units,
6,190 lie on tiles over the macros, and the nets behind them are mostly
the write-back FIFO's read capture and output staging in the 24 um east
edge channel and the line buffer's address and select nets in the 18 um
west pair channel. These run upright for up to 700 um along the macros'
pin sides, and the router pushes them onto the tiles beside the channel.
Only 926 units of util-45's report lie in the spine, 33 at 35% and none at
30%. util-30w doubles the edge and pair channels (36 and 48 um at the
edges, 36 and 48 um between the pairs) at the cost of 76 um of spine: the
overflow falls to 4,602, but the spine's paths then miss by 9.14 ns. The
upright capacity beside the macros is therefore the next limit once the
row channels are wide enough, and a routable floorplan needs both a larger
outline and wider side channels. The 45% outline leaves room for neither,
so routing stays open.

The pictures runs/congestion_util45.png, runs/congestion_util35.png and
runs/congestion_util30.png show the probes' congestion maps.

19  Clean make signoff (spine-27)
=================================

spine-27 is one uninterrupted ``make signoff`` at 8 threads in a fresh
clone of commit 636c380, with an empty flow folder. It rebuilt the level
from synthesis to GDS and the hand-off views, ran ``signoff run
signoff/cfp.toml`` and then the project's own checks, in 2 hours 15
minutes. The stages and their figures are given below.

.. table:: Stages of spine-27

   ========================  =======  ==========================================
   Stage                     Minutes  Result
   ========================  =======  ==========================================
   synthesis, floorplan      2        49,796 cells, outline of section 15
   placement                 8        WNS -0.44 ns, SRAM read +2.13 ns
   clock tree and repair     2        WNS -1.86 ns, hold +0.05 ns at ff
   global route, antennas    29       61,757 overflow, 6,059 diodes, 182 nets left
   detailed route            70       784,486 then 617,054 router markers
   fill, final report, GDS   3        61,703 cells, 422,092 um2
   views                     2        GDS, LEF, Liberty and SPEF at both corners
   sign-off                  15       see below
   own checks                5        six pass, the clock report fails
   ========================  =======  ==========================================

The sign-off inside ``make signoff`` ended SIGNOFF FAIL with 21 checks
passed. Besides the open items of spine-26, two checks failed. The record
check compared the run with runs/signoff.csv, which still held spine-26's
figures (setup slack -45.71 against -38.27 ns). The parasitics check found
one net (net12415, a buffered net of 700 um that runs up the west pair
channel) with partial parasitics, because the two bounded rounds of
detailed routing left it open. The electrical check also found the six
scan_out ports driven by their scan_en gates without a buffer, which the
stitch of commit e5527bd had introduced.

.. code-block:: text

   SIGNOFF FAIL cfp (not signed off): 21 passed; failed: parasitics, record; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The stitch now keeps an output buffer after each gate (commit e28c779).
On a placement of spine-27's floorplan with that stitch the chains are 755
and 756 flops long, the shift simulation reads 0 of 96 bits wrong per
chain and the four-state simulation passes 10 of 10 outputs. No routed
database has the buffer yet, so the electrical row of signoff/pending names
it. The parasitics item joined the pending list. The full command was then
run again with ``--record`` on spine-27's database at commit dc3c5a0, with
the bench of section 20, and ended as below.

.. code-block:: text

   SIGNOFF OPEN cfp (not signed off): 21 passed; open: routing, antenna, drc, lvs, parasitics, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Worst slack of spine-27 (ns)

   =====  ===========  ======  ======
   Mode   Corner       Setup   Hold
   =====  ===========  ======  ======
   func   ss_100C_1v60 -45.71  -5.72
   func   tt_025C_1v80 -17.49  -3.65
   func   ff_n40C_1v95  -4.03  -2.18
   shift  ss_100C_1v60 -16.71  -5.72
   shift  tt_025C_1v80  +2.93  -3.65
   shift  ff_n40C_1v95  +7.61  -2.18
   =====  ===========  ======  ======

The worst setup path now runs from hsel to the register file's read data
(u_regs.hrdata[15]) and the worst hold path into the axial filter's scan
input, both over nets that detour around the macros. The other figures of
the run are given below.

.. table:: Other sign-off figures of spine-27

   ===============================  ==============================================
   Figure                           Value
   ===============================  ==============================================
   static IR drop                   0.073% (1.17 mV), limit 2%
   power on the bench workload      166.6 mW at tt (108.0 mW in the SRAMs)
   DRC (kit deck)                   119,932 markers (55,258 m1.2, 28,881 m2.2)
   LVS                              1,391 shorts, 104,155 wires on the SRAMs' met1
   router markers (sign-off)        39,718, and 128,116 shorts
   antenna                          241 nets over the ratio
   clk port skew                    1.21 ns at ss (func), 3.51 ns (shift)
   clock-pin slew                   5.72 ns at tt
   utilization                      45.13% (specification), 88.88% with the SRAMs
   ===============================  ==============================================

Of the own checks, the approved cells, the scan shift, the four-state
simulation (10 of 10, with the gated scan_out), both utilization figures,
the south pins of the routed abstract and the latency (20 to 21 cycles)
pass. The clock report fails on the extracted database (clk skew 6.09 ns
and clock-pin slew 8.10 ns at the slow corner, 2.55 and 3.94 ns at the
fast corner, against 1.0 and 1.5 ns), while hclk passes (0.74 and 0.19
ns).

20  Clock gates in test mode
============================

The one mutant that survived the bench tied a clock gate's test enable to
0. No run asserted test_mode, and sign-off's design check rejects any
checker bound inside the design. The reset run now goes on with a gates
test at the ports. With test_mode asserted every clock gate is on, so a
pipeline held by m_color_tready refills from the pixel at the head of its
inputs, and the pixels it releases must all carry that pixel's color. Further
phases hold a short burst (the valid gates), the third line of a frame (the
line buffer's gates) and the frame-write stream (the write-back FIFO's
output slots), and check register writes that reach held pixels without a
COMMIT. With the test enable of every gate tied to 0 in a scratch copy
of the RTL, the run fails, and so does the mutant that survived before.

A sweep outside the repository cut one gate's test enable at a time on a
scratch copy of the RTL. The test catches 34 of the 38 gates. The four that
escape are the status snapshot gate, whose only effect is a fresher
snapshot by about two hclk cycles, and the prefetch FIFO's three output
slots, which refill from the SRAM's unknown output and feed the persistence
unit's control bits. The test relies on facts of this design beyond the
specification: data registers behind clock gates, the two-entry output
buffer of m_color, the skid buffers of the inputs, and an SRAM model whose
output is unknown after a cycle without a read. Mutants are now caught 30
of 30 and 20 of 20, and coverage stays at 100% of lines and branches
(``signoff run --only lock,design,bench,coverage,mutants`` at commit
dc3c5a0).
