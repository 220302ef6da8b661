.. ===========================================================================
.. fallback.rst: fallback outline probes and the run built on it
.. ===========================================================================

==================================================
Run record: fallback outline
==================================================

No arrangement routed at the 45% outline (runs strips, sections 5 and 6,
and runs closure, section 18), and the strips still overflowed at 30%.
Plan section 8 then closes the block on the smallest outline of the same
aspect ratio whose assignment routes clean. The spine had the lower
overflow at every outline, so the fallback was sought with it. Each probe
below ran the flow from the synthesis of commit f471ba7 (the RTL of
commit 4aef123) through placement, the clock tree and its repair to a
global route with congestion allowed, at 7 threads, two side by side,
with the outline and the side channels given on the make command line.
The probes of section 1 used the flow of commit 6f658b6 with the SRAM
clock change of section 3. Those of section 2 used the flow that commit
2eb7d8d then committed, except that met5 still had the spine's earlier
6.8 um pitch.

1  Larger outlines (su25w, su20w)
=================================

The spine was run at 25% and 20% with the side channels of util-30w (36
and 48 um at the edges and between the pairs), because util-30 had shown
those channels as the next limit once the row channels are wide enough.

.. table:: Spine at larger outlines, after the tree

   ========================================  ==============  ==============
   Figure                                    su25w           su20w
   ========================================  ==============  ==============
   core (um)                                 2303.22 x       2409.94 x
                                             1588.48         1661.92
   spine width (um)                          469.06          575.78
   row channels (um)                         117.0, 70.2,    155.6, 93.4,
                                             35.1            46.7
   setup WNS after the tree, slow (ns)       -0.65           +0.02
   global-route overflow after the tree      1,521           2,398
   global-route use of all layers            41.5%           33.2%
   global-route wirelength (m)               3.97            3.93
   ========================================  ==============  ==============

.. code-block:: text

   su20w, probe.log
   met1            436234        173111           39.68%             2 /  0 / 1698
   met2            372521        158872           42.65%             0 /  3 / 478
   Total          1325746        440130           33.20%             5 /  6 / 2398

The larger outline did not lower the overflow, and in both probes it lies
over the write-back FIFO's north SRAM at capacity 0, about 28 units on
every tile of it. In su20w the report names 54 nets there, and each joins
a cell in the east edge channel (x about 2380 um) to a cell in the east
pair channel (x about 1946 um) at the same height, for example _002387_
from _062459_/Y at (2383, 718) to wire1133/A at (1946, 726). The cells in
the pair channel are wire buffers of the placement's repair, which
buffered each long net along the straight line from the edge channel to
the spine, so that both ends of one segment face each other across the
macro. The router cannot find a detour of some 250 um to a row channel
inside its search window and runs the segment straight over the SRAM.

The fix is the one that the strips already have: every net between two
gaps of the macro columns gets a fixed buffer in a row channel of each
column that it crosses, and the block is placed a second time around them
(flow/channel_buffers.tcl, now run on the spine too). The gaps are found
from the placed macros, so the script serves both arrangements.

2  Channel buffers on the spine (sb25w, sb30w)
==============================================

.. table:: Spine with channel buffers, after the tree

   ========================================  ==============  ==============
   Figure                                    sb25w           sb30w
   ========================================  ==============  ==============
   outline (utilization)                     25%             30%
   core (um)                                 2303.22 x       2228.24 x
                                             1588.48         1536.80
   channel buffers                           925             990
   setup WNS after the tree, slow (ns)       -0.96           -2.19
   setup WNS at global route, slow (ns)      -12.48          -11.92
   SRAM read slack at global route (ns)      -4.76           -5.50
   global-route overflow after the tree      94              6,706
   global-route wirelength (m)               3.75            4.10
   ========================================  ==============  ==============

.. code-block:: text

   sb25w, probe.log
   met1            348712        153674           44.07%             0 /  0 /  0
   met2            347083        153668           44.27%             0 /  1 / 23
   met3            265072         61431           23.18%             2 /  0 / 66
   met4            187412         52024           27.76%             0 /  1 /  5
   Total          1148279        420797           36.65%             2 /  2 / 94
   channel_buffers: 603 chains, 925 buffers (column 0: 46 south, 145 middle,
   19 north; column 1: 47 south, 183 middle, 19 north; column 2: 110 south,
   171 middle, 1 north; column 3: 84 south, 96 middle, 4 north)

The buffers take the overflow at 25% from 1,521 to 94, all of it in the
middle row channel, the fullest by the channel budget (floorplan, section
5). At 30% the row channels across the line-buffer pair are 171 um
together, and 6,631 units lie over its macros, so 30% is not an outline
that routes. No outline between 30% and 25% was run.

The slack at global route is far below the slack after the tree. The
worst paths of both probes pass a weak gate that drives a detoured wire of
0.4 pF with 6 to 7 ns of slew (sb25w: _077465_, a nand2_1 after the slot 1
SRAM's dout1[23], and _064061_ on the persistence to velocity path). The
placement's repair sized these nets for their straight-line length. With
the guides nearly clean, repair on the guides (CFP_GRT_REPAIR_DESIGN and
CFP_GRT_REPAIR_TIMING) is switched on for the build.

3  SRAM clock pins
==================

On strips-5 the worst hold path ended at a slot 1 SRAM whose clk1 pin had
13.6 ns of slew: the tree builder had put the SRAM clock pins and the clock
gates on a tree of their own, and the balancing chain ended on one clkbuf_8
for three SRAM pins a column apart, with 1.34 pF on its net. flow/cts.tcl
now takes the 16 SRAM clock pins off the clock before the tree is built
and drives each from a clkbuf_8 of its own at the pin, fed from the input
net of the nearest ungated tree buffer, and the latency balancing brings
each up to the registers' mean arrival. In every probe above the SRAM
clock pins have 0.05 to 0.10 ns of slew at the slow corner, for example:

.. code-block:: text

   su20w, probe_cfp.rpt
   1    0.01    0.05    0.52   11.06 v cfp_sram_clock4092/X (sky130_fd_sc_hd__clkbuf_8)
                0.07    0.00   11.06 v u_lateral.u_line_buffer.g_slot[1].u_high.u_macro/clk1

The nearest ungated tree buffer lay up to 794 um from an SRAM pin (su20w),
because the flops beside some read sides are all behind clock gates. Those
feeds are left to the tree's repair of long clock wires.

4  First build (fallback-1)
===========================

fallback-1 is ``make signoff`` at 12 threads in a fresh clone of commit
2eb7d8d, the spine at 25% with the side channels of section 1, the
channel buffers of section 2, the SRAM clocks of section 3, two met4 pairs
a gap, met5 pairs at 27.2 um, repair on the guides, detailed routing to
its end with antenna repair after it, and the ECO stage. Its first global
route after the tree had 71 units of overflow. The repair on the guides
then stopped the run twice, and the stage was restarted each time from
the clock-tree database in the same folder with the fixed script
(commits 7fe101f and 05d4426):

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: global_route.tcl, 29 GRT-0232
   2# sta::CheckFanouts::check(...)            (signal 11)

The incremental route after the repair ends with GRT-0232 on any overflow
left, although it was given -allow_congestion, so the block is now routed
globally again in full after the repair. The fanout count that the stage
printed crashed in OpenSTA, and only the slew and capacitance counts are
printed now.

.. table:: Global route of fallback-1

   ========================================  ==============  ==============
   Figure                                    first route     after repair
   ========================================  ==============  ==============
   slew / capacitance violations             2,668 / 71      555 / 11
   buffers inserted / cells resized                          454 / 348
   setup WNS, slow (ns)                      -10.21          -11.13
   setup TNS, slow (ns)                      -417            -531
   SRAM read slack, slow (ns)                                0.52
   hold WNS, slow / fast (ns)                                0.18 / 0.00
   global-route overflow                     71              96
   ========================================  ==============  ==============

Repair did not recover the setup slack. The worst path runs from
u_persistence.out_im[19] through 14 levels of the velocity unit's first
stage to u_estimate.g_step[1].forward[84], and every gate of that stage
lies in the east edge channel (x about 2280 um), while the register is in
the spine:

.. code-block:: text

   5    0.46    4.79    3.64   11.96 ^ _062384_/X (sky130_fd_sc_hd__xor2_4)
   1    0.57    3.70    2.80   26.31 v _063809_/Y (sky130_fd_sc_hd__nand3_4)
   1    0.09    0.20    1.82   28.13 v cross_buffer932/X (sky130_fd_sc_hd__buf_8)
                                -10.59   slack (VIOLATED)

Global placement put 38 of the persistence unit's flops, those that write
the write-back FIFO, in the east edge channel. Their SRAM pins face the
east pair channel, which is blocked, and the edge channel lies 417 um from
those pins against 464 um for the spine. The velocity unit's first stage,
which they feed, followed them. Detailed routing of fallback-1 went on,
from round 6 at 4 threads, beside the probes below, from 47,844
violations after round 0 to 1,047 after round 11. It was stopped in round
12, once fallback-2 had passed its global route, so fallback-1 has no
routed database.

5  Blocked outer channels (np25, ob25)
======================================

Two probes at 3 threads judged the cause, each from fallback-1's
synthesis to the global route after the tree. np25 removed the soft
blockages of the pair channels, so that the write staging could sit at the
write pins. ob25 instead blocked the outer edge channels too
(CFP_OUTER_BLOCKAGE), so that no logic lies beyond an outer column, and
gave the nets driven by an SRAM output channel buffers as well
(CFP_CHANNEL_BUFFER_MACROS), so that the outer columns' read data reach the
spine through the row channels instead of over the macros.

.. table:: Probes after the tree at 25%

   ========================================  ==============  ==============  ==============
   Figure                                    fallback-1      np25            ob25
   ========================================  ==============  ==============  ==============
   channel buffers                           932             1,311           566
   setup WNS after the tree, slow (ns)       -1.34           -1.66           +0.07
   setup WNS at global route, slow (ns)      -10.21          -12.95          -1.78
   SRAM read slack at global route (ns)      0.52 (repair)   -0.06           -0.03
   global-route overflow after the tree      71              41,761          34
   global-route use of all layers            36.6%           53.3%           29.7%
   global-route wirelength (m)               3.75            5.62            3.12
   ========================================  ==============  ==============  ==============

With logic in the pair channels the write buses lose their tracks and the
overflow rises to 41,761. With the outer channels blocked every unit's
logic stays in the spine, the wirelength falls by a sixth, the slack after
the tree is met, and the overflow falls to 34. ob25's settings are
committed (commit 92ec14f).

6  Build on the fallback outline (fallback-2)
=============================================

fallback-2 is ``make signoff`` at 11 threads in a fresh clone of commit
92ec14f, the flow of fallback-1 with the outer channels blocked and the
SRAM-driven nets buffered through the row channels. It followed ob25
exactly up to the clock tree. Detailed routing, still set to run to round
64, stood at 1,659 violations after round 5 and was stopped in round 7,
because it fell by a few per cent a round as on fallback-1. The stages
from detailed routing on were then run in the same folder from the
global-route database, with detailed routing bounded at round 12 and one
antenna round after it (DETAILED_ROUTE_END_ITERATION = 12,
MAX_REPAIR_ANTENNAS_ITER_DRT = 1 on the command line, the setting
committed since in commit adee163), followed by ``make final views
rebuilt-views``, ``signoff run signoff/cfp.toml --record`` and the own
checks. The ECO stage was not run. Routing took 81 minutes at 11 threads, the
final report, GDS and views 3 minutes and the sign-off 14.

.. table:: Stages of fallback-2

   ========================================  ====================================
   Stage                                     Result
   ========================================  ====================================
   placement                                 setup -0.79 ns, SRAM read +0.23 ns
   clock tree and its repair                 setup +0.07 ns, hold +0.05 ns at ff
   global route, repair on the guides        overflow 48, then 38 after the
                                             repair, setup -0.06 ns, 2,345
                                             slew and 11 capacitance faults
                                             before repair, 489 and 1 after
   antennas on the guides                    866 nets, 1,975 diodes, 15 left
   detailed routing, rounds 0 to 12          44,065 to 844 violations
   antenna round after it                    111 nets, 136 diodes, then 1,626
                                             violations after 12 more rounds
   final report                              worst setup slack +0.40 ns
   ========================================  ====================================

The sign-off ends as below.

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   11 of 19 items passed
   OPEN  slack        46 of 48 items passed
   OPEN  clocks       14 of 16 items passed
   OPEN  routing      4 of 11 items passed
   OPEN  lvs          9 of 10 items passed
   OPEN  drc          3 of 6 items passed
   FAIL  goals        1 of 2 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL cfp (not signed off): 21 passed; failed: rebuilt, goals; open:
   routing, antenna, drc, lvs, slack, clocks, electrical

.. table:: Sign-off figures, strips-5 and fallback-2

   ========================================  ==============  ==============
   Figure                                    strips-5        fallback-2
   ========================================  ==============  ==============
   outline (utilization)                     45%             25%
   global-route overflow after repair        101,985         38
   router violations left                    29,538          1,626
   shorts                                    110,359         14
   DRC markers (kit deck)                    126,185         531
   LVS shorts                                1,179           13
   antenna nets                              198             10
   setup slack, worst of all corners (ns)    -9.99           +0.16
   hold slack, worst (ns)                    -7.47           -0.016
   clock-pin slew at tt (ps)                 930             214.8
   clk port skew at ss (ns)                  1.63            passes
   pins over the slew limit at ss            9,775           450
   IR drop, VPWR                             0.48%           0.24%
   power on the workload (mW)                161.0           158.1
   wirelength in the sign-off (m)            3.85            2.44
   ========================================  ==============  ==============

The failures: goals is the outline of cfp:goals, which the pending file
of commit 92ec14f did not yet list; rebuilt compared views/, which still
held strips-5's release views, with fallback-2's. fallback-2's views were
then copied into views/ with ``make release-views``, and ``signoff run
signoff/cfp.toml --only rebuilt`` on fallback-2's folder passes 3 of 3.

The sign-off counts 772 rule violations (422 met4 spacing, 261 met4
minimum area, 54 met4 shorts, 22 met3 spacing, 13 on met1) and 14 shorts.
494 of the 772 name an SRAM macro: met4 wires at the SRAMs' met4 pins and
obstructions along the macro edges, which the kit's deck sees as 522 m4.1
width markers. Only 12 name the nets of the SRAM clock buffers. The met1
shorts lie at about (1032, 1169) um in the spine. Pin access at the SRAMs'
met4 pins and an ECO on the shorted nets are the next fixes. The hold miss at ff (-16 ps on 12 scan
inputs of u_corr_slice) and the electrical and clock-slew misses are what
the ECO stage is for, which this run did not reach.

7  ECO stage on fallback-2's routed block
=========================================

The ECO stage (flow/eco.tcl) was run three times at 4 threads in a copy
of fallback-2's flow folder, from its routed database (1,626 router
violations). Each extracts both corners, repairs slew, capacitance, setup
and hold with the SPEF, legalises with the unchanged cells locked, takes
the wires off the nets of new, resized and moved cells, routes them
again and runs detailed routing bounded at round 12.

.. table:: ECO attempts on fallback-2

   ==============================  ===================  ===================  ===================
   Figure                          eco-a                eco-b                eco-c
   ==============================  ===================  ===================  ===================
   flow/eco.tcl                    commit 257ad8a       commit 6c2e128       commit b262664
   slew and capacitance margin     0                    20%                  5%
   slew faults found by repair     519                  (not kept)           605
   buffers (nets)                  333 (545)            378 (577)            335 (549)
   hold buffers                    129                  129                  129
   nets routed again               1,206                3,197                1,491
   global route of the changes     full, new guides     full, new guides     incremental from
                                   for every net        for every net        the kept guides
   detailed routing                stopped in round 1   8,746 after round    6,727 after round
                                   with DRT-1231 at     12 (5,317 shorts);   0, DRT-1231 at the
                                   line buffer slot 0   antenna repair,      same pin, again
                                   high's web0          then DRT-0352        11,640, then 6,359
                                                        (congested guides)   after round 3;
                                                                             stopped
   ==============================  ===================  ===================  ===================

eco-a stopped where the router found no access point at an SRAM's web0
pin, whose net had kept its wires; the stage then got a retry that takes
the wires off such a net and routes again (commit 6c2e128). eco-b, with
the flow's 20% margins, changed 3,197 nets; its full global route gave
every net new guides apart from the wires that it kept, and detailed
routing ended with 5,317 shorts, 4,166 of them on met1 and met2 (their
cause was not traced). eco-c kept the routed block's guides
(global_route -start_incremental and -end_incremental with
-allow_congestion, commit b262664) at a 5% margin; the router stopped at the same web0
pin in round 0, and after the retry started again from 11,640
violations, so it was stopped after round 3. In every attempt the
routing got worse than the 1,626 violations of the block it started
from, so ``make signoff`` runs the stage only with CFP_ECO=1 (commit
a4cbbf4), and hold, slew and capacitance are left to the flow's own
repair before routing. The cause at the SRAM pin was not found.

8  SRAM pins on the tracks and split clock leaves (fallback-3)
==============================================================

fallback-3 is ``make signoff`` at 10 threads in a fresh clone of commit
627a37c. It differs from fallback-2 in three fixes found on fallback-2's
database. The SRAM rows lie 0.34 um higher and the east columns on the
met4 pitch, so that every SRAM met4 pin is centred on a met3 track with a
met4 track on it (848 of 968 pins were off on fallback-2). Clock sinks
further than 150 um from their leaf buffer get a sibling leaf buffer (349
sinks to 93 buffers here), and the delay chains use clkbuf_4 in place of
clkbuf_2. Slew and capacitance repair works 20% inside the limits. Before
its routing ended, the ECO stage was found to worsen routing (section 7)
and switched off by default (commit a4cbbf4), and the run's checkout was
brought to that commit, so the stages after routing ran with the ECO
stage skipped. Only that switch and comments differ from 627a37c for
those stages. The run took 144 minutes from an empty flow folder to the
end of the own checks.

.. table:: Stages of fallback-3

   ========================================  ====================================
   Stage                                     Result
   ========================================  ====================================
   floorplan                                 968 SRAM pins on their tracks, 0 off
   placement                                 setup -1.13 ns, 569 channel buffers
   clock tree and its repair                 setup +0.02 ns, hold +0.05 ns at ff
   global route, repair on the guides        overflow 45, then 50 after the
                                             repair, setup +0.01 ns, 489 slew
                                             and 5 capacitance faults before
                                             repair, 453 and 1 after
   antennas on the guides                    832 nets, 1,936 diodes, 3 left
   detailed routing, rounds 0 to 12          45,411 to 687 violations
   antenna round after it                    117 nets, 148 diodes, then 1,322
                                             violations after 12 more rounds
   ========================================  ====================================

The sign-off of the run ended as below. clocks failed only because the
pending row of the clock-pin slew was no longer needed, and rebuilt and
record because views/ and runs/signoff.csv still held fallback-2's. The
row was removed, fallback-3's views were copied into views/ and the
sign-off was recorded again on the same database (commit ba7c89e). That
run ends SIGNOFF OPEN with 23 checks passed (clocks 16 of 16, rebuilt 3
of 3) and routing, antenna, drc, lvs, slack, electrical and goals open.

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   11 of 19 items passed
   OPEN  slack        46 of 48 items passed
   FAIL  clocks       16 of 17 items passed
   OPEN  routing      4 of 12 items passed
   OPEN  lvs          9 of 10 items passed
   OPEN  drc          3 of 5 items passed
   SIGNOFF FAIL cfp (not signed off): 21 passed; failed: clocks, rebuilt, record;
   open: routing, antenna, drc, lvs, slack, electrical, goals

.. table:: Sign-off figures, fallback-2 and fallback-3

   ========================================  ==============  ==============
   Figure                                    fallback-2      fallback-3
   ========================================  ==============  ==============
   global-route overflow after repair        38              50
   router violations left                    1,626           1,322
   rule violations in the sign-off           772             581
   shorts                                    14              12
   DRC markers (kit deck)                    531             496
   LVS shorts                                13              10
   antenna nets                              10              9
   setup slack, worst of all corners (ns)    +0.16           +0.30
   hold slack, worst (ns)                    -0.016          -0.001
   clock-pin slew at tt (ps)                 214.8           136.19
   clk port skew at ss (ns)                  0.29            0.17
   pins over the slew limit at ss            450             35
   pins over the capacitance limit at ss     6               2
   IR drop, worst rail                       0.24%           0.29%
   power on the workload (mW)                158.1           159.8
   ========================================  ==============  ==============

The clock fix closes the sign-off's clock-pin slew. The SRAM pins on their
tracks halved the faults at the macro edges (at round 10, 612 of 813
markers against 1,544 of 1,664 on fallback-2), but did not remove them.
The router now reaches most met4 pins from a met3 track next to the pin
and a met4 wire along the macro edge, half off the pin. For example
net5597 at line buffer slot 0 high's din0[5] (pin 498.64 to 499.70 by
274.87 to 275.25 um) runs on met3 at y = 273.70 to the macro edge and
then on met4 at x = 498.64 up to 275.06. The 246 met4 minimum-area faults
and 492 m4.1 markers are these half-covered ends. The SRAM's abstract
explains why no via3 lands on the pin itself: its met3 obstruction runs
along the whole side 0.62 to 0.76 um inside the edge, and its met4
obstructions lie between the pins from the same depth, so a pin can only
be reached on met4 from outside the macro. A met4 stub entering the pin
along its centre line from the halo would cover the pin's full width,
where the wire along the edge covers half of it. Steering the router to
that access (for example by met4 obstructions beside the pins, outside
the macro, with a gap at each pin) is the next step, to be judged at
detailed routing. The sign-off's own
clock-pin slew passes, while the own clock report, which also judges the
tree's inner pins, finds 0.715 ns at tt at the input of an SRAM clock
buffer fed over up to 1.5 mm. Hold misses by 1 ps at ff on one endpoint,
and 35 slew and 2 capacitance faults remain at ss. With the ECO stage off
nothing repairs them on the extracted block.

9  Wider repair margins (fallback-4)
====================================

fallback-4 is ``make signoff`` at 10 threads in a fresh clone of commit
0e90d2a, the flow of fallback-3 with the hold margin raised from 0.05 to
0.10 ns and the slew and capacitance margins from 20% to 40%, for the
1 ps hold miss and the 35 slew and 2 capacitance faults of fallback-3.
The wider hold margin closes hold (+0.051 ns worst, every slack check
passes) and the capacitance faults go, but the larger area routes worse,
with supply shorts among the LVS shorts, as below. The margins were
therefore taken back (commit ec51ed2) and fallback-3 stays the recorded
database. Its sign-off inside ``make signoff`` ends SIGNOFF FAIL with 22
passed (slack only on the cfp:slack row that it no longer needs, rebuilt
and record on fallback-3's views and record); it was not recorded.

.. table:: Global and detailed routing, fallback-3 and fallback-4

   ========================================  ==============  ==============
   Figure                                    fallback-3      fallback-4
   ========================================  ==============  ==============
   cells after the tree                      56,711          58,241
   cell area at global route (um2)           436,260         460,887
   global-route overflow after repair        50              39
   setup slack at global route, ss (ns)      +0.012          -0.131
   router violations after round 12          687             742
   router violations after the antenna       1,322           1,539
   round
   antenna nets left                         9               12
   setup / hold slack, worst (ns)            +0.300/-0.001   +0.227/+0.051
   slew / capacitance faults at ss           35/2            23/0
   rule violations/shorts in the sign-off    581/12          735/41
   DRC markers (kit deck)                    496             538
   LVS shorts                                10              19
   ========================================  ==============  ==============

10  SRAM pin access probes
==========================

The faults left at the SRAM pins by fallback-3 were traced on its own
database with flow/pin_access_probe.tcl: the 712 signal nets on SRAM pins
are kept, every other signal net is deleted (the cells stay), and four
rounds of detailed routing run on fallback-3's guides at two to four
threads, about two minutes each. Moving the macros after global routing
leaves them off the straps and the cells beside them, so a probe counts
those faults too; with the 0.12 um moves there were none.

The routed probes show two ways to a fault. On the MXR90 macros' west
(pin) sides no via site is legal, and the router runs a met4 wire along
the edge from a via two met3 tracks away (net5597 at slot 0 high din0[5]:
via at 498.64, 273.70 um, met4 up to the pin's centre at 275.06 um), which
gives the met4 minimum-area (NS Metal) faults. On the R90 macros' east
(pin) sides and the MXR90 macros' east sides the first via site lies 0.24
um inside the edge: the router puts the via3 there (net5725 at slot 1 low:
462.30, 978.86 um, 0.24 um inside the edge at 462.54 um) or runs met4
along that track, and the met3 pad comes 0.19 um from the abstract's
met3 obstruction 0.62 um inside (met3 spacing, 0.30 um). The rule behind
both is in the floorplan document, section 3.

.. table:: Pin access probes on fallback-3's guides (router faults after round 4)

   =====  =========  ===========  ======  ======================================
   Probe  SRAM move  Obstruction  Faults  Where
   =====  =========  ===========  ======  ======================================
   a      none       none         613     243 met4 area (west sides), 213 met4
                                          spacing, 113 met3 spacing, 43 shorts
   m1     none       met4 and     1,003   487 via3 cut shorts through the via3
                     via3                 obstruction, 448 met3 spacing
   b      none       met4         508     448 met3 spacing, 47 met3 shorts
                                          (vias 0.24 um inside the edge)
   c      -0.35 um   none         809     met4 spacing and shorts, met3
                                          spacing
   d      -0.35 um   met4         1,073   met3 shorts and spacing
   e      +0.36 um   met4         630     sites 0.14 um inside: 328 met3
                                          spacing, 243 met3 shorts
   f      -0.18 um   met4         488     sites 0.18 um inside: 476 met3
                                          spacing
   h      -0.12 um   none         185     178 met4 spacing along the edges
   g      -0.12 um   met4         0
   i      -0.13 um   met4         0
   j      -0.11 um   met4         0
   =====  =========  ===========  ======  ======================================

The router's pin access does not see a via3 obstruction (probe m1) and
takes via sites whose met3 pad lies within spacing of the abstract's
obstruction without meeting it (probes b, e, f). Probe g's via sites lie
0.12 um inside both long sides (0.34 um past the 0.46 um grid), and the
router reaches every pin with a via3 there and a met3 wire on the pin's
centre line; the met4 obstructions stop the wires along the edges (probe
h). flow/macro_place.tcl now places the turned columns 0.34 um past the
grid, flow/pre_global_route.tcl adds the obstructions
(flow/sram_pin_access.tcl, 600 obstructions with gaps at 592 connected
pins) and scripts/macro_pin_tracks.tcl checks the via sites (commit
e2333ec). The probe rerun from the committed script (probe g at three
threads) ended with no fault again. Run fallback-5 is the first flow run
with it.

11  First flow runs with the pin access (fallback-5 to fallback-7)
==================================================================

fallback-5 is ``make signoff`` at 12 threads in a fresh clone of commit
e2333ec: fallback-3's flow with the turned columns 0.34 um past the via-
site grid, the met4 obstructions of flow/sram_pin_access.tcl, a hold
margin of 0.07 ns (for fallback-3's 1 ps miss at ff) and detailed routing
bounded at 20 rounds. The floorplan check found the 968 SRAM signal pins
on their tracks with no via site in the trap. The hold margin doubled the
hold buffers after the tree (445 against 227), and global route ended
with 37 units of overflow after repair (50 on fallback-3) and setup at
-0.127 ns at ss (+0.012 ns on fallback-3).

.. table:: Detailed routing, fallback-3 and fallback-5 (violations after each round)

   =====  ==========  ==========
   Round  fallback-3  fallback-5
   =====  ==========  ==========
   0      45,411      44,283
   3      10,240      9,733
   5      2,498       2,046
   9      1,115       657
   10     813         383
   12     687         242
   15                 161
   16                 161
   17                 571
   18                 193
   =====  ==========  ==========

At round 10 only 33 of fallback-5's 383 faults lay at the SRAMs (612 of
813 on fallback-3), and the 8 clk1 pins, which the obstructions covered
because they gave gaps to signal pins only, and a few pins reached from a
via off the pin's centre line, account for most of them. The rest are
met1 shorts and spacing faults in two spots of the spine, about 1,100 to
1,200 um by 1,050 to 1,150 um and about 1,225 by 320 um, among rows of
abutting nand2_1, nor2_1 and inv_1 cells around a cluster of repair
buffers (load_slew and wire buffers driving the same select nets). From
round 13 on each round spent 5 to over 20 minutes on one worker in those
spots while the other threads idled, and round 19 was still in its last
tenth after more than 30 minutes, so the run was stopped there. The clock
pins now get their gaps (commit a0acec7) and the bound is 12 rounds again
(commit a5aec5b).

fallback-6 tried one site of placement padding on either side of every
cell (CELL_PAD_IN_SITES_GLOBAL_PLACEMENT and CELL_PAD_IN_SITES_DETAIL_
PLACEMENT at 1 on fallback-5's flow, 8 threads), against the pin density
of those spots. Placement density rose from 0.5635 to 0.7535, global-route
wirelength from 3.19 to 3.68 m, the slew faults after repair from 432 to
547, and setup at ss fell to -7.237 ns at global route
(u_axial.g_component[1].stage1_sum[1][19]). The run was stopped in
detailed routing and the padding was not taken.

fallback-7 takes fallback-5's database after the tree and its repair
(4_cts, the stages of commit e2333ec) and runs ``make groute route eco
final views`` and the sign-off at commit a0acec7 at 12 threads: the
clock pins get their gaps (608 obstructions, gaps at 600 connected met4
pins) and detailed routing stops after round 12. Global route gave the
same figures as on fallback-5 (overflow 37 after repair, setup -0.127 ns
at ss). Detailed routing ended its twelve rounds at 194 violations, the
antenna repair after it found 93 nets and inserted 127 diodes, and the
second pass went from 5,214 to 528 (561 after round 10, 544 after 11).
Of the 528, 49 lie at the SRAM pins (met4 spacing and shorts against the
obstructions where a wire reaches a write-side pin from a via off its
centre line, and two met3 shorts at prefetch low's pins) and about 420 in
the spot of the spine named above.

.. table:: Sign-off figures, fallback-3 and fallback-7

   ========================================  ==============  ==============
   Figure                                    fallback-3      fallback-7
   ========================================  ==============  ==============
   global-route overflow after repair        50              37
   router violations before the antenna      687             194
   round
   router violations left                    1,322           528
   rule violations in the sign-off           581             316
   shorts                                    12              73
   DRC markers (kit deck)                    496             65
   of them at the SRAM pins                  492 (m4.1)      2 (m4.2)
   LVS shorts                                10              17
   antenna nets                              9               11
   setup slack, worst (ns)                   +0.300          -0.090
   hold slack, worst (ns)                    -0.001          +0.030
   clock-pin slew at tt (ps)                 136.19          162.99
   pins over the slew limit at ss            35              6
   pins over the capacitance limit at ss     2               1
   IR drop, worst rail                       0.29%           0.26%
   power on the workload (mW)                159.8           160.4
   cells in the final database               59,152          59,482
   ========================================  ==============  ==============

The pin access removes the faults at the SRAM pins (492 m4.1 markers to
none, 2 m4.2 left) and the hold margin of 0.07 ns closes hold. What is
left of routing, DRC and LVS lies in the spot of the spine: 141 met1 and
47 met2 shorts, 83 met1 and 22 met2 spacing faults, 63 of the 65 DRC
markers and the 17 LVS shorts, two of them with the supplies. Setup at ss
misses by 0.090 ns on write-back low's dout1[29] to u_writeback.out_data[29]
(the SRAM read path; its arcs come from the typical-only SRAM view), 3
clock pins in the same spot reach 162.99 ps at tt, and 6 slew and 1
capacitance fault remain at ss. The run's own sign-off ended SIGNOFF FAIL
with 21 passed (clocks without a pending row, rebuilt and record on
fallback-3's views and record); with its pending rows and views committed
it was recorded again from commit 332d242, which ends SIGNOFF OPEN with
22 passed and routing, antenna, drc, lvs, slack, clocks, electrical and
goals open.

12  Global placement that converges (fallback-8)
=================================================

fallback-7's placement log shows both global placements ending on the
placer's divergence guard: the first (3_3_place_gp) went back to iteration
404 at 18.8% overflow (GPL-0324, HPWL rising 38% in ten iterations), and
the second, after the channel buffers (flow/post_global_place.tcl), to a
snapshot at 18.7%, against the 10% target. The placement that the flow
legalised thus had nearly a fifth of its cell area in bins over the target
density, which is where the dense spots of section 11 grew. Probes from
fallback-7's 3_2_place_iop.odb (the flow's global placement command at 3
threads, only the step coefficient changed) and from the converged result
with the channel buffers inserted (the second placement) gave:

.. table:: Global placement probes on fallback-7's database

   ===============================  ===========  ==================  ===========
   Probe                            Overflow     HPWL (m)            Iterations
   ===============================  ===========  ==================  ===========
   first, max_phi_coef 1.05         0.185        2.10 (diverged)     405
   first, 1.03                      0.100        1.78                809
   first, 1.02                      0.100        1.75                1,335
   first, 1.05, routability mode    0.099        2.10 (+31% area)    1,233
   second, 1.05                     0.229        1.80 (diverged)     4
   second, 1.02                     0.100        1.78                1,386
   ===============================  ===========  ==================  ===========

The flow now passes MIN_PLACE_STEP_COEF 0.95 and MAX_PLACE_STEP_COEF 1.02
to both placements (commits 71c755f and 4709e3d; a first start of
fallback-8 from 71c755f showed the second placement still diverging at
the stock coefficient and was stopped in placement). fallback-8 is
``make signoff`` at 8 threads in a fresh clone of commit 4709e3d.

fallback-8 reached global route with 47 units of overflow after the tree
and 44 after repair (fallback-7: 50 and 37), 3.07 m of wire (3.19 m) and
setup at -0.136 ns at ss (-0.127 ns), on a u_estimate divider path whose
capture register's clock arrives 0.75 ns before its launch at ss (5%
derate on about 5 ns of insertion delay). Detailed routing went from
41,268 faults to 150 after round 12 (fallback-7: 194) and 330 after round
10 (383); its faults sat in new dense spots of the spine, about 1,000 to
1,100 by 800 to 1,000 um and 1,100 to 1,200 by 300 to 400 um, rows of
nand2_1, nor2_1, inv_1 and o21ai_0 cells of u_lateral (1,033 cells in
100 by 100 um, 336 of them nand2_1), and 1,382 of the 1,777 faults after
round 5 lay on met1. Its global route had used 37.6% of met1 and 36.1%
of met2 against 15.9% of met3 and 18.5% of met4.

fallback-8 ran on to the sign-off (its own, with fallback-7's views and
record in the tree, 146 minutes in all). The antenna round after detailed
routing found 68 nets and inserted 84 diodes, and the second pass ended
at 356 faults (first pass 150). Against fallback-7:

.. table:: Sign-off figures, fallback-7 and fallback-8

   ========================================  ==============  ==============
   Figure                                    fallback-7      fallback-8
   ========================================  ==============  ==============
   global-route overflow after repair        37              44
   router violations before the antenna      194             150
   round
   router violations left                    528             356
   rule violations in the sign-off           316             191
   shorts                                    73              37
   DRC markers (kit deck)                    65              47
   LVS shorts                                17              18
   antenna nets                              11              11
   setup slack at ss, worst (ns)             -0.090          +0.386
   hold slack at ff, worst (ns)              +0.030          +0.040
   clock-pin slew at tt (ps)                 162.99          162.73
   pins over the slew limit at ss            6               58
   pins over the capacitance limit at ss     1               0
   IR drop, worst rail                       0.26%           0.34%
   power on the workload (mW)                160.4           159.4
   wirelength, routed (m)                    2.46            2.36
   cells in the final database               59,482          58,497
   ========================================  ==============  ==============

Setup is met at every corner (the pending row of the miss now fails the
sign-off as having nothing under it). Of the 58 slew pins, 43 are antenna
diodes: 41 on one net behind a wire buffer (net4260), which the repair on
the guides loaded with diodes after the slew repair had run, and 2 on a
clock trunk; 5 are the inputs of SRAM clock buffers at the end of their
long feeds (1.00 to 1.03 ns at ss). The routing, DRC and LVS faults sit in
the two dense spots named above.

Global route keeps a share of each layer back for what it cannot see;
at 0.20 on met1 and met2 and 0.10 above, it left met1 and met2 to carry
as many wires as the pins allowed. Probes on fallback-8's tree (commit
4586c74's flow, ``make groute-probe`` with CFP_PROBE_STAGE=4_cts at 3 and
4 threads, no repair) and detailed routing of only the nets whose guides
cross those two spots (3,727 to 3,740 nets, the rest deleted, 3 threads,
a scratch script after the same global route) gave:

.. table:: Global-route reductions on fallback-8's tree

   =========================  ========  ======  ======  ======  =====================
   met1 / met2 / met3 / met4  Overflow  met1    met3    Setup   Faults in the spots
                                        usage   usage   (ns)    after rounds 2 / 5 / 6
   =========================  ========  ======  ======  ======  =====================
   0.20 / 0.20 / 0.10 / 0.10  40        37.7%   15.6%   -1.686  3,962 / 1,021 / 730
   0.35 / 0.30 / 0.10 / 0.10  66        41.2%   23.1%   -1.679  2,124 / 218 / 106
   0.40 / 0.30 / 0.05 / 0.05  63        42.5%   24.6%   -1.650  1,906 / 103 / 22
   0.45 / 0.35 / 0.10 / 0.10  126       44.6%   28.8%   -1.784  (not run)
   0.60 / 0.45 / 0.20 / 0.15  4,889     63.4%   45.5%   (flow   (not run)
                                                        run,
                                                        stopped)
   =========================  ========  ======  ======  ======  =====================

Setup here is before the global-route repair. The flow takes 0.40, 0.30,
0.05 and 0.05 (commit bdb61e4; the first try at 0.60 and 0.45, commit
4586c74, was stopped in global route). fallback-9 is ``make signoff`` at 8
threads in a fresh clone of commit bdb61e4.

A probe of the clock tree on fallback-7's placement (commit 4709e3d's
stage at 3 threads, ``make cts`` in a scratch folder) tried the resizer's
wire limit at 1,000 um for the tree (the stock 3,381 um stands in
flow/cts.tcl): it buffered 7 long tree nets with 13 buffers, the worst
tree-pin slew at tt on placement parasitics fell from 0.588 to 0.398 ns
but the pins over 150 ps rose from 533 to 541, and the registers' mean
clock arrival at tt rose from 3.28 to 3.86 ns (at ss the balancing target
from 5.75 to 6.74 ns). On fallback-7's extracted final database at tt
the 530 tree pins over 150 ps lie on 52 nets, each driven by a
clkbuf_16 with 4 to 20 pins, spread over the gated trees of every unit
and the trunks that feed the SRAM clock buffers; no wire limit reaches
them without that latency, so the own clock report stays open (see the
pending rows).

The ECO stage (flow/eco.tcl, ``make eco CFP_ECO=1`` at 4 threads) was run
once more on a copy of fallback-7's routed database (eco-d, commit
71c755f's stage, unchanged since eco-c apart from the flow around it), now
that the SRAM pins are reached cleanly. With the extracted parasitics it
found 424 slew, 33 fanout and 1 capacitance faults at its 5% margin and 1
setup endpoint (-0.087 ns), inserted 367 buffers and 80 hold buffers, and
routed 916 nets again. Detailed routing took the routed block from 528 to
358 faults in twelve rounds (421 to 169 in the spot of the spine), but 152
of them were now met4 faults at the SRAM pins; the antenna repair then
found 34 nets, and the second pass ended at 703 (304 on met4 at the SRAM
pins). The stage stays off.
