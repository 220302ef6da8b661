.. ===========================================================================
.. floorplan.rst: outline, macros, channels, pins and grid of cfp_top
.. ===========================================================================

=====================================================
Huelva-CFP color-flow post-processor: floorplan
=====================================================

1  Overview
===========

``cfp_top`` is a rectangular block of 2323.46 x 1610.24 um on sky130hd.
Its eight SRAMs (sky130_sram_2kbyte_1rw1r_32x512_8) stand turned a quarter
in four columns of two, two columns on each side of a central spine that
holds the logic. The narrow channels at the core edges and between the two
columns of each pair are kept free of logic and carry the SRAMs' buses
from their outer pin sides. Signals use met1 to met4, and the supply grid met4 and
met5. The SRAMs block met1 to met4 over their whole area, so every signal
wire lies in the part of the core that the macros leave free, and every
net between the spine and an outer channel runs through the row channels
above and below the SRAMs.

The specification's outline (45% utilization, 3,111,359 um2 of die) did
not route with any of three arrangements (section 9). The block is
therefore built on the fallback outline of plan section 8: the smallest of
those tried, at the same aspect ratio, whose global route after the clock
tree is nearly free of overflow, at 25% utilization. The outline goal
stays in the locked limits and is listed as missed in signoff/pending.

The flow is OpenROAD-flow-scripts (settings in the flow folder, floorplan
choices in its floorplan.mk). Macro positions, channels, blockages, pins
and the supply grid follow from the outline and the channel widths by
script, and every SRAM is found by its instance path. The distributed
arrangement of five placement strips stays selectable (FLOORPLAN_STYLE =
strips) and is described in appendix A.

2  Outline
==========

The core is sized so that the standard cells at synthesis take a set
share (CFP_UTILIZATION) of the core less the macros, at a width to height
(CFP_ASPECT) of 1.45. The flip-flops are mapped to their scan twins at
synthesis, so this area holds the scan flops that the chains need. Height
and width are rounded down to the row (2.72 um) and site (0.46 um) pitch,
and the die adds a margin of 10.12 um (22 sites) in x and 10.88 um (4
rows) in y for the pins. The table gives the derivation at the
specification's 45%, fixed at RTL freeze, and at the fallback's 25%, from
the synthesis of the current RTL (commit 4aef123).

.. table:: Outline derivation

   ==========================================  ===================  ===================
   Quantity                                    Specification, 45%   Fallback, 25%
   ==========================================  ===================  ===================
   standard-cell area at synthesis             344,947 um2          344,947 um2
   standard cells at synthesis                 50,283               50,283
   SRAM area, 8 x 683.10 x 416.54 um           2,276,308 um2        2,276,308 um2
   core height                                 1447.04 um           1588.48 um
   core width                                  2098.06 um           2303.22 um
   core origin                                 (10.12, 10.88) um    (10.12, 10.88) um
   die                                         2118.30 x 1468.80    2323.46 x 1610.24
   die area                                    3,111,359 um2        3,741,328 um2
   cells over core less SRAMs                  45.41%               24.95%
   cells and SRAMs over core                   86.34%               71.65%
   ==========================================  ===================  ===================

The 45% outline was fixed at RTL freeze (commit 10b2710) from the frozen
RTL's 342,835 um2, and the configuration bus of appendix A.2.5 later put
its figure at 45.41%. The fallback outline is written by flow/outline.py
(CFP_UTILIZATION = 25) into the committed flow/outline.mk, which the flow
reads in place of the synthesis figures. Probes at 30% and 25% decided
it (section 9): at 30% the row channels across the line-buffer pair
overflow, at 25% they carry the crossing buses.

3  Macro arrangement
====================

Each SRAM has its write port on one long side (din, wmask and two address
bits on met4, within 300 um of one end), its read port on the other (dout1
and clk1 on met4), and the rest of the address and the controls of both
ports on its short sides (met3: ten for the write port, six for the read
port). Five of the read port's address bits (addr1[2:6]) lie on the read
port's short side, 68 to 97 um from the write side, and two (addr1[7:8])
on the write side, while addr1[0:1], csb1 and clk1 stay on or next to the
read side. Each line-buffer column has address registers of its own
(appendix A.2.5), which the placer puts near the pins that they drive.
Turned a quarter, the long
sides face east and west and the short sides north and south. R90 turns
the write side east, MXR90 west, and both keep the write port's short-side
pins at the macro's south end.

Columns are numbered 0 to 3 from the west and rows 0 (south) and 1
(north). The inner columns read into the spine. The line buffer takes
the west pair, whose write sides face each other across the pair channel,
so that the shared write bus crosses it straight. The prefetch FIFO reads
into the spine beside persistence, and the write-back FIFO, written from
the spine, reads into the east edge channel, where the frame-write stream
is staged. The table gives each column.

.. table:: SRAM columns

   ======  ==================================  ===========  =================  =================
   Column  SRAMs (row 0, row 1)                Orientation  Write side         Read side
   ======  ==================================  ===========  =================  =================
   0       line buffer slot 1, high and low    R90          west pair channel  west edge channel
   1       line buffer slot 0, high and low    MXR90        west pair channel  spine
   2       prefetch FIFO, high and low         R90          east pair channel  spine
   3       write-back FIFO, high and low       MXR90        east pair channel  east edge channel
   ======  ==================================  ===========  =================  =================

flow/macro_place.tcl finds each SRAM by its instance path, places the
columns from the channel widths of section 4 and fixes them. The rows are
set so that each SRAM's lower supply bars lie on a met5 strap pair
(section 7), which puts them at y = 131.39 and 892.99 um. The x positions
lie 0.34 um past the 0.46 um grid of met4 tracks and midpoints (next
section), at 46.34, 498.52, 1384.48 and 1848.62 um (run fallback-5).

SRAM pins and the routing tracks
--------------------------------

The SRAMs' signal pins are 0.38 by 1.06 um rectangles: on the long sides
met4 pins, which a turned macro lays east to west, and on the short sides
met3 pins. The router reaches a turned macro's met4 pin with a via3 from a
met3 wire, which needs a met3 track (0.34 um from the die edge, 0.68 um
pitch) through the pin's centre. On run fallback-2 (rows at 131.05 and
892.65 um) every met4 pin centre lay midway between two met3 tracks, and
the router and the kit's deck counted about 500 met4 width, area and
spacing faults along the macro edges (848 of the 968 pins off). The met5
lattice offset of 13.94 um (section 7) moves the rows by 0.34 um, which
puts every met4 pin centre on a met3 track (the pins lie every 0.68 um
from the macro's edge).

That halved the faults at the pins but left about 500 (run fallback-3).
The cause lies in the abstract and in the router's pin access. The
abstract's met3 obstruction runs along every long side 0.62 um inside the
edge, and its met4 obstructions lie between the pins from the same depth.
The router tries a via3 on a macro pin at every met4 track and midway
between two, a grid of 0.46 um, and takes a site whose met3 pad (0.38 um
across) comes within the 0.30 um met3 spacing of the obstruction as long
as it does not overlap it. A via site is therefore legal only up to 0.13
um inside the edge, not taken beyond 0.43 um, and a trap between. With the
columns on the 0.92 um pitch (fallback-3) the first site lay 0.46 um
inside the west edge of an MXR90 macro and 0.24 um inside its east edge
(the macro is 416.54 um wide, 0.24 um over a multiple of 0.46 um), and the
same 0.24 um inside the east (pin) side of an R90 macro. The router put
vias on the traps of those sides, and on the other sides, where no via
site was legal, it ran a met4 wire along the edge, half off the pin.

Two changes remove both (runs fallback, section 10):

- Each turned macro lies 0.34 um past the 0.46 um grid, so that the
  first via site lies 0.12 um inside both long sides (its met3 pad 0.31
  um from the obstruction) and the next one 0.58 um inside (over it).
- flow/sram_pin_access.tcl puts a met4 obstruction along each long side,
  from 0.20 um outside the edge to 0.62 um inside it, with a gap 0.35 um
  beyond the sides of every connected signal and clock pin (clk1 lies
  on the read side), so that no met4 wire runs
  along the edge and each pin is reached on its centre line. The
  obstructions hold for routing only; the GDS and the kit's decks do not
  see them.

Routing only the 712 SRAM nets on fallback-3's guides (flow/
pin_access_probe.tcl, four rounds) left 613 faults at the pins with
fallback-3's positions and no obstruction, 185 with the new positions
alone, 508 with the obstructions alone, and none with both.
scripts/macro_pin_tracks.tcl checks the rule for every SRAM signal and
clock pin, 984 of them (met3 track through the centre; every via site legal or over the
obstruction, one legal; the obstruction's depth read from the abstract);
the flow's floorplan check (flow/floorplan_check.tcl) and the CI floorplan
check (scripts/check_floorplan.tcl) fail on a pin that misses it. Tests
move one write-back SRAM up by 0.34 um (pins between met3 tracks) and
another east by 0.12 um (fallback-3's column, via sites 0.24 um inside the
edge) and see the check fail.

4  Spine and channels
=====================

The four columns and their 4 um halos take 1698.16 um of the core width.
The side channels are set in floorplan.mk, and the spine takes the rest.
The table gives the gaps between the columns, halos included, as the flow
places them.

.. table:: Gaps between the columns

   ==================  ===========  ===========  ==========  ======================================
   Gap                 From x (um)  To x (um)    Width (um)  Holds
   ==================  ===========  ===========  ==========  ======================================
   west edge channel   10.12        46.00        35.88       read bus of column 0, west pins
   west pair channel   462.54       498.64       36.10       line-buffer write buses, buffers
   spine               915.18       1384.60      469.42      every unit's logic, south pins
   east pair channel   1801.14      1849.20      48.06       prefetch and write-back write buses
   east edge channel   2265.74      2313.34      47.60       read bus of column 3
   ==================  ===========  ===========  ==========  ======================================

The side channels are wider than at the 45% outline (18 and 24 um at the
edges, 18 and 32 um between the pairs), because the upright nets
beside the macros' pin sides overflowed the narrow ones once the row
channels were wide enough (runs closure, section 18). The height that the
two macro rows leave (222.28 um) is shared 10 : 6 : 3 between the south,
middle and north row channels (CFP_ROW_CHANNELS), and the row snap of
section 7 then gives 120.17, 78.50 and 23.61 um. The south channel also
carries the AHB-Lite nets from the west pins and the frame buses between
the south pins and the east columns.

Soft blockages keep global placement out of the row channels across each
column pair, out of the pair channels and out of the edge channels beside
the outer columns, which are left to the crossing buses. Logic in the pair
channels took the write buses' tracks (probe np25, 41,761 of overflow),
and logic in the east edge channel drew the velocity unit's first stage
away from its registers (run fallback-1, -11.13 ns). After the first
placement each net whose driver and loads lie in different gaps, an SRAM
output included, gets a buffer (buf_4) in a row channel of every column
that it crosses, fixed while the block is placed a second time
(flow/channel_buffers.tcl). The outer columns' read data thus reach the
spine through two buffers. The channel is the one nearest the net's pins
with room left, the room being about the horizontal tracks of the channel
after the flow's reductions less a fifth. Without these buffers the
router ran such nets straight over the write-back FIFO, at capacity 0,
because repair had buffered them along the straight line between their
ends (probe su25w, section 9).

Rows stop 4 um short of every macro. flow/tapcell.tcl places well taps
along every row at a distance of 14 um, so that every cell lies within
14 um of a tap, and adds one at the outer end of each row under 14 um,
which the tap placer skips.

Global routing uses met1 to met4 with the resource reductions below. The
router already takes the macros, the met1 rails and the met4 straps off
the tracks, so the reductions stand for the pin access of the cells.
They are set before global routing only, because the placer would
otherwise read them and inflate cells. Up to run fallback-8 they were
0.20, 0.20, 0.10 and 0.10: global route then put 38% of met1 and 36% of
met2 to use against 16% of met3 and 18% of met4, and detailed routing
was left with met1 and met2 shorts among the pins of the densest spots of
the spine. From fallback-9 on, met1 and met2 keep more back and met3 and
met4 less, which took those spots from 730 faults to 22 after six rounds
in a probe and the whole block's sign-off routing, DRC and LVS to clean
(Run record: fallback outline, section 12). The values are CFP_GRT_ADJUST_MET1
to _MET4 in flow/config.mk.

.. table:: Global-route resource reductions

   =======  ===========  ==========================================
   Layer    Reduction    Reason
   =======  ===========  ==========================================
   met1     0.40         mcon pads and short links of the cell pins
   met2     0.30         via landings of the cell pins
   met3     0.05         via stacks to the met4 straps
   met4     0.05         the same
   =======  ===========  ==========================================

Global placement runs with a step coefficient of at most 1.02 (the
placer's default is 1.05), in both of its passes: at 1.05 it diverged on
this outline and kept a placement at about 19% overflow against the
target of 10%, with dense spots where the routing faults later sat.

5  Budgets
==========

The crossing budget is the one that decided the outline. Each column's row
channels give about 3.7 horizontal tracks per micron on met1 and met3
after the reductions, or about 3.1 once the met1 rails' share of the
tracks is taken off, so the room below is an estimate and the router's
overflow after the tree is the judge. The table gives the channel buffers that the probe
sb25w placed in each column against the room that flow/channel_buffers.tcl
allows (four fifths of those tracks), at that probe's channel heights of
117.0, 70.2 and 35.1 um.

.. table:: Channel buffers against channel room, probe sb25w

   ======  ===============  ===============  ===============
   Column  South            Middle           North
           (buffers/room)   (buffers/room)   (buffers/room)
   ======  ===============  ===============  ===============
   0       46 / 344         145 / 206        19 / 103
   1       47 / 344         183 / 206        19 / 103
   2       110 / 344        171 / 206        1 / 103
   3       84 / 344         96 / 206         4 / 103
   ======  ===============  ===============  ===============

The middle channel is the fullest, and the last 94 units of sb25w's
overflow lie there. The committed row snap gives it 78.50 um (about 230 of
room). The placed cells, about 410,000 um2 after the tree, fill the
1,382,311 um2 that the macros leave to about 30% on average. The RTL is that of the strips (appendix A.2.5), so the latency
table of the plan still sums to exactly 21 cycles, and every crossing
still leaves a unit's output register and ends at the next unit's first
stage.

6  Pins
=======

The stream ports lie on the south edge on met2, every second met2 track
(0.92 um), with one empty slot between interfaces, centred under the spine.
Every bus runs LSB first from the west, and each interface keeps the order
of the table. The AHB-Lite, clock, reset and test ports lie on the west
edge on met3, every third met3 track (2.04 um) from y = 20.74 um.
floorplan/pins.tcl places them and finds every port by name.

.. table:: South edge, west to east (met2, pin centres)

   =========================================================  =========  =========
   Interface, in order                                        x from     x to
                                                              (um)       (um)
   =========================================================  =========  =========
   s_corr_tdata[0:63], tvalid, tready, tlast, tuser            1042.59    1104.23
   s_bmode_tdata[0:15], tvalid, tready, tlast, tuser           1106.07    1123.55
   s_frd_tdata[0:63], tvalid, tready                           1125.39    1185.19
   m_fwr_tdata[0:63], tvalid, tready                           1187.03    1246.83
   m_color_tdata[0:31], tvalid, tready, tlast, tuser           1248.67    1280.87
   =========================================================  =========  =========

.. table:: West edge, south to north (met3, pin centres)

   ================================================  =========  =========
   Ports, in order                                   y from     y to
                                                     (um)       (um)
   ================================================  =========  =========
   clk, rst_n, scan_en, test_mode                    20.74      26.86
   scan_in[0:5], scan_out[0:5]                       28.90      51.34
   hclk, hresetn, hsel                               53.38      57.46
   haddr[0:11], htrans[0:1], hwrite, hsize[0:2]      59.50      94.18
   hready, hwdata[0:31]                              96.22      161.50
   hrdata[0:31], hreadyout, hresp                    163.54     230.86
   ================================================  =========  =========

The routed abstract must keep these positions exactly.

7  Power grid
=============

The grid has VPWR and VGND only. Standard-cell rails run on met1 along the
rows, straps on met4 north to south and on met5 east to west, and the met5
straps are the block's supply pins. The SRAMs' vccd1 and vssd1 join VPWR
and VGND by global connection.

.. table:: Supply grid

   =======  =============  ===========  ===========================  ==============================
   Layer    Direction      Width (um)   Pitch                        Position
   =======  =============  ===========  ===========================  ==============================
   met1     east-west      0.48         row                          rails
   met4     north-south    1.6          two pairs a gap              thirds of each gap (one pair
                                                                     in a gap under 60 um)
   met5     east-west      1.6          pairs at 27.2 um             VGND at 13.94 um, VPWR 3.4 um up
   =======  =============  ===========  ===========================  ==============================

A met4 pair and its via stacks take about 5 um of a gap's vertical
tracks, so each gap has at most two pairs, placed by flow/pdn.tcl from
the gap boxes. The met5 pairs take 5.0 um of every 27.2 um, which leaves
the chip 22.2 um gaps, six met5 wires of 1.6 um at 1.6 um spacing each,
or about 80% of met5 over the whole block.

Each SRAM has a supply ring whose met4 bars lie along the short sides of
the unturned macro. Turned, those bars run east to west, parallel to the
met5 straps, so they can only be reached by a strap lying on them. The row
snap of flow/macro_place.tcl puts a VGND strap on each SRAM's lower vssd1
bar (2.23 um above its lower edge) and a VPWR strap on its lower vccd1 bar
(5.63 um), and the macro grid joins them with met4 to met5 vias along the
whole bar. The upper bars (675.24 um up, in the other order) cannot lie on
the same lattice and are fed through the ring, which the power-grid
generator reports as eight bars without a via (PDN-0110).

The drop is judged at the slow corner with 9 mW for each SRAM. Each met4
strap is fed from the met5 pairs that cross it every 27.2 um, and each
met5 pair from the block's edges, where the chip's grid meets it. With
about 170 mW at 1.6 V (about 106 mA) spread along 58 met5 pairs of
2303 um, the drop at a pair's midpoint is about 9 mV of the 32 mV (2%)
allowed. The sign-off's IR check confirms the drop on the routed block.

8  Clock tree
=============

The tree builder puts clock gates and SRAM clock pins on a tree of their
own and balances it against the registers with chains of delay buffers.
On run strips-5 this ended on one buffer for several SRAMs a column
apart, with 13.6 ns of slew at a clk1 pin. flow/cts.tcl therefore takes
the 16 SRAM clock pins off the clock before the tree is built, and then
drives each from a clkbuf_8 of its own at the pin, fed from the input net
of the nearest ungated tree buffer below the root. The feeds run up to
1.5 mm (most registers lie behind clock gates, so ungated buffers are
few); the tree repair's wire limit of 3,381 um leaves them unbuffered,
and a limit of 600 um, tried on fallback-2's placement, buffered the
tree's trunks too and raised the registers' latency at the slow corner
from 5.6 to 6.8 ns, so it is not used. The balancing of the registers'
groups then brings each SRAM pin up to the registers' mean arrival.

On fallback-9 six of the feeds hung on one clkbuf_16 net (the input net
of a leaf buffer in the spine), and its 18 pins reached 1.04 ns of slew at
the slow corner, over the 1.0 ns limit. A feed longer than 400 um
(CFP_SRAM_FEED_STEP) now gets repeaters of the SRAM clock buffer's cell:
one at the feed point, so that the tree's net carries one input pin and no
long branch, and one every 400 um along the shortest path around the
macros, found on a 10 um grid (CFP_SRAM_FEED_GRID) over the core less the
macros and a grid step of halo. Each repeater adds a stage, so a feed
that needs them is taken from the nearest ungated tree buffer of level 2
or above (CFP_SRAM_FEED_LEVEL) instead of the nearest leaf: probes of the
tree step on fallback-9's placement (3 threads, balancing off) gave

.. table:: SRAM clock feeds, probes on fallback-9's placement (slow corner)

   ===================================  ===============  ===============  ==========
   Feeds                                Latest arrival   Median register  Balancing
                                        (ns)             arrival (ns)     target (ns)
   ===================================  ===============  ===============  ==========
   unrepeated, from the nearest leaf    5.222 (an SRAM)  4.132            5.165
   repeated, from the nearest leaf      6.063 (an SRAM)  4.091            6.118
   repeated, from level 1 or 2, first   4.814            4.190            4.838
   repeater at the feed point
   ===================================  ===============  ===============  ==========

The balancing target is the third pass's, with balancing on (the last row
is run fallback-12's tree step). Fed from a leaf net, the west pair's
upper clk1 passed five stages after the leaf level and arrived 0.8 ns
after every register group, so that the balancing delayed all of them to
it; from the upper levels every SRAM pin arrives before the latest
register group (2.80 to 4.51 ns against 4.81 ns) and is delayed to it.

Behind a clock gate the tree builder clusters the sinks by the leaf
buffer's load rather than by distance. On fallback-2 a leaf reached sinks
up to 2 mm away (282 sinks over 150 um from their leaf buffer), and the
58 clock pins over 150 ps of slew at the typical corner lay on nine such
leaf nets. flow/cts.tcl therefore gives each group of sinks further than
150 um (CFP_CTS_LEAF_REACH) from their leaf buffer a buffer of the same
cell at the group's centre, fed from the leaf buffer's input net, so that
it is a sibling at the same depth. On fallback-2's placement this moved
277 sinks to 93 new leaf buffers and left 11 sinks between 150 and 156 um
after legalisation. The tree builder names its leaf nets in two ways
(``clknet_N_N__leaf_`` and ``clknet_leaf_N_``), and until fallback-9 only the
first was split: fallback-9's three clock pins over 150 ps at the typical
corner (163.32 ps) lay on clknet_leaf_44_u_lateral.stage1_clock, whose
leaf buffer reached three of its four sinks up to 486 um away. Both are
split since; on fallback-9's placement 371 sinks then moved to 101 new
leaf buffers (357 to 88 before).

The own clock report judges every pin of the tree, not only the clock
pins, at the sign-off's 150 ps at the typical corner. On fallback-16 507
of its 6,899 clk tree pins were over (0.458 ns at worst, at the inputs of
leaf buffers), on 26 upper-tree nets: the tree builder leaves each upper
buffer on its H-tree point, and where the SRAM columns take a region's
middle its sinks lie far off (clkbuf_3_0_0_clk_regs at 1811, 744 um
drove eleven leaf buffers at x 1164 to 1361 um, y 124 to 516 um), and
the port buffer drives the root 1.8 mm away. A clkbuf_16 reaches 150 ps
at the typical corner with about 0.13 pF, and eleven leaf buffers'
inputs are 0.08 pF of it. After the port buffers, flow/cts.tcl therefore
(CFP_CTS_TREE_SLEW set)

- moves each upper buffer whose loads' centre lies more than
  CFP_CTS_TREE_SPAN (250 um) away to that centre, the deepest first, so
  that the long wires gather on the upper nets, which have few loads;
- then mends, in up to eight passes, every tree net that drives another
  tree node and whose worst load slew at the slow corner is over
  CFP_CTS_TREE_SLEW: a group of loads further than the span from the
  driver gets a clkbuf_16 of its own at its centre (halfway, for a single
  load), and a net whose loads all lie near its driver is split in two
  halves, each behind a clkbuf_16;
- and balances after it, as before.

Probes of the tree step on fallback-12's placement, judged by the own
clock report with placement parasitics (which read 0.437 ns where the
routed fallback-12 read 0.458 ns), gave

.. table:: Upper-tree slew, probes of the tree step on fallback-12's placement (3 threads)

   =========================================  ==========  ===========  ==========  ===========
   Tree step                                  clk tree    Pins over    clk port    Mean clk
                                              pin slew    150 ps (tt)  skew, ss    arrival, ss
                                              tt (ns)                  (ns)        (ns)
   =========================================  ==========  ===========  ==========  ===========
   fallback-12 (none of this)                 0.437       506 / 6,868  0.197       4.521
   repair_clock_nets at 500 um after the      0.382       488 / 7,204  0.212       6.460
   tree, balanced again
   repair_clock_nets at 300 um                0.320       389 / 7,722  0.304       7.949
   mending at 0.20 ns, before the port        0.408       8 / 7,644    0.392       6.218
   buffers
   mending at 0.16 ns, before the port        0.409       3 / 7,914    0.162       6.515
   buffers
   mending at 0.16 ns, after them             0.164       2 / 7,902    0.296       7.462
   moving, then mending at 0.16 ns            0.147       0 / 7,824    0.266       7.255
   moving, then mending at 0.15 ns            0.140       0 / 7,952    0.319       7.553
   =========================================  ==========  ===========  ==========  ===========

At 0.15 ns the worst pin is a clock gate's output (an sdlclkp_1 driving
the clkbuf_16 beside it), which the mending does not change, so it leaves
0.010 ns for the routed wires. The resizer's clock-net repair uses small buffers and buffers the trunks
with them, so the latency grows fastest and the slew least. The mending
meets the limit, for hclk too (0.109 ns, against 0.248 ns), at the cost
of about 2.7 ns more insertion delay at the slow corner: the port
budgets are set from the clock's mean arrival (the sign-off's SDC
helper), so they follow it, but the chip's tree must allow for it (see
the integration notes). Probes that looked for a point outside the
macros for each new buffer, or mended twice around legalisation, did not
converge and reached 8.2 to 10.6 ns; they are not used.

The routed block did not keep what the tree step showed. Run fallback-18,
a clean ``make signoff`` with the mending at 0.15 ns (commit a8eafc7),
read 0.258 ns at the worst tree pin at the typical corner (15 of 7,993
pins over, at cfp_tree4925/A) and 0.737 ns of port skew for clk at ss
against the sign-off's 0.5 ns (146 of 504 port registers over, the
latest 0.74 ns after the mean of 7.87 ns), where the tree step had read
0.140 and 0.319 ns; the tree's 1,100 or so more pins and its longer
paths also left 20 slew pins and 1 capacitance pin over at ss and 6.5 mW
more power (runs fallback, section 14). The mending is therefore off
(CFP_CTS_TREE_SLEW empty), the tree is fallback-12's, and the own clock
report stays open; a next attempt would balance at the routed block's
arrivals and keep the added stages off the port registers' branches.

Why fallback-18's port skew broke was then found by reading its register
arrivals on the tree-step database (placement parasitics) and on the
final one (the sign-off's extracted SPEF at ss): the latest branches lay
behind one net, from cfp_tree5186 in the channel between the east SRAM
columns to cfp_tree5086 west of them, which the placement estimate takes
straight across u_prefetch.u_ram_high and the router round it (0.161 ns
of slew at ss estimated, 0.394 ns routed, 0.5 ns later arrivals behind
it; runs fallback, section 15). flow/cts.tcl therefore also gives each
tree load that neither L-shaped route from its driver reaches without
crossing a macro clkbuf_16 repeaters along the shortest path round the
macros on the SRAM feeds' grid, one every 400 um (CFP_CTS_DETOUR_STEP),
before and after the mending, so that the estimate follows the route,
and the mending's limit becomes 0.19 ns at ss (about 0.15 ns at tt). On
fallback-12's placement that tree step read 0.140 ns at the worst clk
tree pin at tt (none over) and 0.194 ns of clk port skew at ss (probe
PX19r), and the clean run fallback-20 (commit 0f6bcf6) kept the balance
after routing: clk port skew 0.268 ns at ss, and the own clock report
0.253 ns for clk (9 of 7,733 tree pins over) and 0.164 ns for hclk (3 of
418). The pins left over lie on four short nets that global routing
takes the long way round the full spots beside the SRAMs' pin edges
(0.134 to 0.140 pF of wire on 170 to 320 um between their pins), and at
the output of one sdlclkp_1; routing them again in the ECO stage did not
shorten them. But the repeaters round the west columns run through the
south band below the SRAMs, which the stream pins' nets already fill, and
the ECO rounds no longer settled: fallback-20 ended with 41 slew and 2
capacitance pins over at ss, on data nets that the fourth round routed
the long way round and on the output hrdata[6], whose route left that
band for the row channel (1.27 ns). fallback-21, with the ECO's drive
buffer also on data nets that clkbuf cells drive, ended the same way
(runs fallback, section 15). The ECO stage therefore runs its rounds
until one finds nothing left over a limit at the sign-off's bar (at most
eight), finds a port over its limit by its terminal, and puts a buffer
halfway along the guides of a net whose driver is already an output
buffer; with those, the clean run fallback-22 (commit 7ff97a9, the tree
with the paths round the macros) needed seven rounds, the last of which
found nothing left, and passed every sign-off check but the outline goal
and rebuilt (views of fallback-17), with clk port skew 0.271 ns at ss and
no pin over its slew or capacitance limit. The tree with the paths round
the macros is the default again (CFP_CTS_TREE_SLEW 0.19). The own clock
report still reads 0.254 ns for clk (9 of 7,733 tree pins) and 0.164 ns
for hclk (3 of 417), on the same six short tree nets: three SRAM feed
repeater nets of clkbuf_8, one sdlclkp_1 output and two clkbuf_16 nets,
all in the spine's south end or the row channels. Sizing and splitting
them on the routed block (probe PX20) brought them back on longer routes
and broke hold by 0.566 ns at ss. With the tree step's own splits the
ECO step is on at 0.24 ns since fallback-32, where it split one net (runs
fallback, sections 21 and 22). clkbuf_16
feed repeaters and clock gates of size 4 at the tree step
(CFP_SRAM_FEED_REPEATER, CFP_CTS_GATE_SIZE) read 0.128 ns at tt with the
mending at 0.17 ns on fallback-17's placement (probe PB2); routed (run
fallback-23, stopped in its ECO) they left one tree net over at tt
(0.175 ns, a feed repeater net whose grid path runs beside an SRAM's pin
edge) and hclk passing, but detailed routing ended at 15 violations, so
they stay off by default (runs fallback, section 16).

9  Arrangements compared
========================

The first arrangement was a three-by-three grid of unturned macros with the
south centre slot left for the datapath. At this outline its channels were
19.09 um between columns and 41.88 um between rows, and the slot (0.285 mm2)
was smaller than the datapath, which then spread over every channel. The
turned arrangement was refined in four steps, and then its resources,
outline and channels. The table gives the global route of each (met1 to
met4, 30 congestion iterations, resources reduced by 0.45, 0.35, 0.10 and
0.10 up to spine-5 and as in section 4 from spine-6), from the run records
in the runs folder. Up to strips-u30b the runs are at the 45% outline
unless an outline is named.

.. table:: Global route by arrangement

   ===========================================  ==========  ===========  =============
   Run                                          Overflow    Wirelength   SRAM read
                                                            (m)          slack (ns)
   ===========================================  ==========  ===========  =============
   grid-1, three by three                       378,410     7.18         -1.29
   spine-1, 80 um pair channels                 95,606      4.57         0.56
   spine-2, even spreading                      87,777      4.37         0.34
   spine-3, outer columns reversed              109,715     4.66         0.94
   spine-4, spine-3 without edge blockages      98,295      4.58         1.45
   spine-5, packed spine                        65,612      3.80         2.01
   spine-5 on the RTL of 08:05                  74,162      3.82         1.82
   spine-6, resources and edge blockages        31,162      3.29         -5.05
   spine-7, spine-6 at 1.45                     35,906      3.63         0.05
   spine-8, new RTL at 1.45                     49,649      3.61         -2.88
   spine-11, new RTL at 1.40                    48,253      3.75         0.12
   spine-13, spine-11 at 1.45                   45,165      3.46         -2.22
   spine-15, spine-11, 14 um edge, 18 um pair   23,571      2.94         -1.19
   spine-21, scan flops, velocity unit, 1.45    25,873      3.69         0.49
   spine-27, after the tree                     61,757      not read     not read
   strips-1, frozen RTL, at placement           78,020      4.84         1.38
   strips-4, after the tree                     97,288      5.36         1.71
   strips-u35b, 35% outline, after the tree     56,022      5.51         not read
   strips-u30b, 30% outline, after the tree     34,595      5.70         not read
   ===========================================  ==========  ===========  =============

None of the three arrangements routes at the 45% outline. The spine's
overflow lies on tiles over the macros, taken by nets between the spine
and the channels around the columns (runs/spine.rst, runs/closure.rst).
The strips remove that crossing problem but are limited by their own
upright routing, because each strip is about 100 um wide and 1,450 um
tall and routes most of its nets on met2 and met4 (runs/strips.rst). The
spine gave the lower figure at every outline tried, so the fallback of
plan section 8 was sought with it, by probes after the tree at larger
outlines with the doubled side channels of section 4 (runs/fallback.rst).

.. table:: Fallback probes after the tree, spine with 36 and 48 um side channels

   ===========================================  ==========  ===========  =============
   Run                                          Overflow    Wirelength   SRAM read
                                                            (m)          slack (ns)
   ===========================================  ==========  ===========  =============
   su25w, 25%, no channel buffers               1,521       3.97         1.38
   su20w, 20%, no channel buffers               2,398       3.93         0.00
   sb30w, 30%, channel buffers                  6,706       4.10         -5.50
   sb25w, 25%, channel buffers                  94          3.75         -4.76
   np25, sb25w without pair-channel blockages   41,761      5.62         -0.06
   ob25, sb25w with the outer channels blocked  34          3.12         -0.03
   ===========================================  ==========  ===========  =============

Without channel buffers the overflow at 25% and 20% lay over the
write-back FIFO's north SRAM, on about 54 nets that repair had buffered
along the straight line between the east edge channel and the east pair
channel. With channel buffers the 25% probe keeps 94 units in the middle
row channel, and at 30% the row channels across the line-buffer pair
overflow (6,631 units over its macros). The block is therefore built at
25%. In sb25w and in the first build on it (fallback-1) the velocity
unit's first stage lay in the east edge channel, and setup missed by 11 ns
at global route. With the outer channels blocked as well (ob25) every
unit stays in the spine, and the slack after the tree is met. The outline goal stays in the limits,
and the miss is listed with these figures in signoff/pending.

A  Appendix: distributed arrangement (strips)
=============================================

The third arrangement at the 45% outline spread the logic over five
placement strips, one on each side of every column, with a placement
region per unit. Its floorplan, budgets and placed figures follow, as
committed up to commit 6f658b6. It is built with FLOORPLAN_STYLE = strips
and CFP_UTILIZATION = 45 with the outline of the specification.

A.1  Strips and channels
------------------------

The columns and their 4 um halos take 1698.16 um of the core width, which
leaves 399.90 um of usable strip width. CFP_STRIP_WIDTHS (94, 93, 34, 76
and 103) shares it in the ratios of the area budget of section A.2, and the
columns are snapped to the site grid. The table gives the strips of the
committed floorplan, halos excluded, as the flow reports them.

.. table:: Placement strips

   =====  ===========  ===========  ==========  =======================================
   Strip  From x (um)  To x (um)    Width (um)  Faces
   =====  ===========  ===========  ==========  =======================================
   S0     10.12        104.10       93.98       write side of column 0, west pins
   S1     528.64       621.60       92.96       read sides of columns 0 and 1
   S2     1046.14      1080.22      34.08       write sides of columns 1 and 2
   S3     1504.76      1580.70      75.94       read side of 2, write side of 3
   S4     2005.24      2108.18      102.94      read side of column 3
   =====  ===========  ===========  ==========  =======================================

The columns start at x = 108.10, 625.60, 1084.22 and 1584.70 um and the
rows at y = 49.45 and 756.65 um. flow/strips.tcl finds the strip edges
from the placed macros and their halos, so every script that needs them
reads the same edges.

The height that the two macro rows leave (80.84 um) is shared 3 : 3 : 2
between the south, middle and north row channels (CFP_ROW_CHANNELS) and
then moved by the row snap of section A.4, which gives 38.57, 24.10 and
18.17 um. Each strip is a placement
region (flow/strip_regions.tcl) that holds its units' cells, and the
strips are open over their whole height. Cells of no unit (the port, tree
and repair buffers) may go anywhere, the row channels over the columns
included. These channels carry no blockage. Global placement counts every
placement blockage into each region as unusable area wherever it lies (a
constant 145,099 um2 in each strip, GPL-0301), and the regions already
keep the units' logic out of the channels.

Global placement takes one target density for every region, so it is
set from the fullest strip's use of its area plus a tenth of the rest
(flow/pre_global_place.tcl), which spreads each strip's cells over its
whole height. After the first placement each net whose driver and loads
lie in different strips gets a buffer in a row channel of every column
that it crosses, fixed while the block is placed a second time
(flow/channel_buffers.tcl). The channel is the one nearest the net's pins
with room left, the room being about the horizontal tracks of the channel
after the flow's reductions less a fifth. The regions are dissolved before
legalisation, which then moves cells only locally.

Rows stop 4 um short of every macro. flow/tapcell.tcl puts a well tap at
the outer end of each short row, and every cell is within 15 um of a tap.

Global routing uses met1 to met4 with the resource reductions below. The
router already takes the macros, the met1 rails and the met4 straps off
the tracks, so the reductions stand only for the pin access of the cells.
They are set before global routing only, because the placer would
otherwise read them and inflate cells.

.. table:: Global-route resource reductions

   =======  ===========  ==========================================
   Layer    Reduction    Reason
   =======  ===========  ==========================================
   met1     0.20         mcon pads of the cell pins
   met2     0.20         via landings of the cell pins
   met3     0.10         via stacks to the met4 straps
   met4     0.10         the same
   =======  ===========  ==========================================

A.2  Budgets
------------

An arrangement is judged on paper first, by area, crossings, pins and
latency. The figures below are computed by flow/strips.tcl from the
netlist of the frozen RTL and the committed floorplan, and the flow
prints them at the floorplan (strip_budget) and after placement
(strip_place).

A.2.1  Units and strips
~~~~~~~~~~~~~~~~~~~~~~~

Each standard cell belongs to a unit by its instance path. Flip-flops
keep their path through flat synthesis, and a gate joins the unit of the
flop that it feeds, found backwards from that flop's inputs. The logic
between two units' registers therefore goes with the receiving unit, which
gets the wire of a crossing. Gates that feed no flop join a neighbour.
Every unit is placed in one strip, and two units are cut at a pipeline
register: the velocity and variance unit after its third stage and the
frame FIFOs between control and output slots.

The table gives the placed area of each unit (taps excluded), taken from
the placed database of run spine-27 with the assignment above, and the
strip that holds it.

.. table:: Area per unit, placed

   ===========================================  =====  ===========
   Unit (instance path)                         Strip  Area (um2)
   ===========================================  =====  ===========
   AHB-Lite registers (u_regs)                  S0     14,744
   configuration crossings (u_config)           S0     6,364
   correlation and B-mode slices, alignment     S0     15,856
   axial FIR (u_axial)                          S0     60,978
   line-buffer control (u_line_buffer)          S1     13,169
   lateral filter (u_lateral)                   S1     83,973
   frame-read slice (u_frd_slice)               S2     8,917
   prefetch FIFO control and slots              S3     10,485
   persistence (u_persistence)                  S3     43,249
   velocity and variance, stages 0 to 2         S3     13,930
   velocity and variance, stages 3 to 14        S4     81,940
   write-back FIFO control and slots            S4     10,230
   thresholds, frame-write and color slices     S4     14,611
   ===========================================  =====  ===========

The strip widths follow these loads at an equal density, except S2, which
carries the frame-read bus (66 nets) and the low-half write bus (43 nets)
up its length and is held at 36 um, and S4, which needs at least 94 um for
its 102 south pins. The resets and the port buffers are not counted.

.. table:: Area budget per strip

   =====  ===========  ==========  ===========  ===========  ============
   Strip  Cells at     Width (um)  Area (um2)   Placed       After the
          synthesis                             (strips-4)   tree
          (um2)
   =====  ===========  ==========  ===========  ===========  ============
   S0     88,489       93.98       135,990      73.6%        78.3%
   S1     87,190       92.96       134,514      73.5%        77.4%
   S2     6,932        34.08       49,314       21.4%        22.9%
   S3     61,957       75.94       109,888      62.9%        66.7%
   S4     100,117      102.94      148,956      72.2%        77.1%
   =====  ===========  ==========  ===========  ===========  ============

The cells at synthesis are those of the RTL with the configuration bus
(50,098 cells), by the assignment above. The placed columns count every
cell whose centre lies in the strip, the buffers of no unit included, on
the databases of run strips-4. About 3,000 cells (port, channel and
repair buffers) lie outside the strips.

A.2.2  Crossings
~~~~~~~~~~~~~~~~

A net crosses a column when it has pins in strips on both sides of it.
The count below takes a cell in its unit's strip and a macro pin or a port
in the strip nearest to it, and leaves out nets of more than 40 pins
(clock, resets, scan enable, test mode), which the tree and the resizer
buffer. The capacity is calibrated on the spine. On its placed database
(spine-27) the same count gave 189, 220, 233 and 248 nets across columns
0 to 3, and its global route did not converge. The row channels' tracks
(80.8 um of met1 at 0.34 um and met3 at 0.68 um, 356 tracks, 285 after a
20% derating, less the SRAMs' short-side pins) therefore do not carry
190 nets in practice, and the budget holds each column to 170, 10% under
the lowest count that failed.

.. table:: Nets across each column

   ===================================  ========  ========  ========  ========
   Assignment                           Col. 0    Col. 1    Col. 2    Col. 3
   ===================================  ========  ========  ========  ========
   spine-27, placed (calibration)       189       220       233       248
   strips, RTL 10b2710                  201       203       181       171
   strips, configuration bus (F2)       158       191       164       155
   budget                               170       170       170       170
   ===================================  ========  ========  ========  ========

On the frozen RTL the strips exceed the budget at columns 0 and 1. The
largest single crossing is the committed configuration, which fans out in
parallel from u_config in S0 to every unit (42 nets to the thresholds in
S4 alone, 24 to the lateral filter, 13 to persistence). It moves to a
narrow bus into a staging copy in each unit (section A.2.5). With the bus,
column 1 still carries 191 nets, over the budget: the lateral filter's
output and sideband toward persistence (85), the low-half write bus (32)
and the sideband toward the thresholds make most of it, and none of them
can be narrowed without a register on the pixel path.

A.2.3  Pins
~~~~~~~~~~~

The stream pins lie under the strips that serve them, in the required
order, every second met2 track (0.92 um). The correlation and B-mode
inputs (88 pins, 81 um) lie under S0, the frame-read stream (66 pins,
61 um) under S2, where it spreads 13 um under each neighbouring column's
south channel, and the frame-write and color streams (102 pins, 94 um)
under S4. The 104 west pins take 210 um of the lower west edge beside S0,
which holds the register block.

A.2.4  Latency
~~~~~~~~~~~~~~

No register is added to the pixel path. Every crossing leaves a unit's
output register and ends at the next unit's first stage, which gets the
wire: up to about 1.6 mm, or 1.5 ns at the slow corner with repeaters,
within the 12.5 ns period less the stage's own logic. The latency table of
the plan therefore still sums to exactly 21 cycles.

A.2.5  Configuration and read-address changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two changes of the RTL follow from the crossing budget. The committed
configuration (122 bits) reaches the units over a bus of 16 data bits and
a few address and strobe bits from u_config in S0, into a staging copy in
each unit, which the unit still loads into its working copy at its own
frame-start pixel. The transfer follows each load of the core copy and
extends the load-pending window, so that no frame-start pixel passes a
unit before its staging copy is complete. Each line-buffer column gets its
own read-address register, so that the column's read address, seven of
whose nine bits lie on its write side or next to it, is driven from that
side (S0 for the high halves, S2 for the low halves). Neither change adds
a register to the pixel path.

A.3  Pins
---------

The stream ports lie on the south edge on met2, every second met2 track
(0.92 um), with one empty slot between interfaces. Each interface is
centred under its strip (section A.2.3), and an interface that would meet
the one before moves east. Every bus runs LSB first from the west, and
each interface keeps the order of the table. The AHB-Lite, clock, reset
and test ports lie on the west edge on met3, every third met3 track
(2.04 um) from y = 20.74 um. floorplan/pins.tcl places them, finds every
port by name, and computes the strip positions as flow/macro_place.tcl
places the columns, since the pins are placed first.

.. table:: South edge, west to east (met2, pin centres)

   =========================================================  =========  =========
   Interface, in order                                        x from     x to
                                                              (um)       (um)
   =========================================================  =========  =========
   s_corr_tdata[0:63], tvalid, tready, tlast, tuser            18.63      80.27
   s_bmode_tdata[0:15], tvalid, tready, tlast, tuser           82.11      99.59
   s_frd_tdata[0:63], tvalid, tready                           1033.39    1093.19
   m_fwr_tdata[0:63], tvalid, tready                           2008.13    2067.93
   m_color_tdata[0:31], tvalid, tready, tlast, tuser           2069.77    2101.97
   =========================================================  =========  =========

.. table:: West edge, south to north (met3, pin centres)

   ================================================  =========  =========
   Ports, in order                                   y from     y to
                                                     (um)       (um)
   ================================================  =========  =========
   clk, rst_n, scan_en, test_mode                    20.74      26.86
   scan_in[0:5], scan_out[0:5]                       28.90      51.34
   hclk, hresetn, hsel                               53.38      57.46
   haddr[0:11], htrans[0:1], hwrite, hsize[0:2]      59.50      94.18
   hready, hwdata[0:31]                              96.22      161.50
   hrdata[0:31], hreadyout, hresp                    163.54     230.86
   ================================================  =========  =========

The routed abstract must keep these positions exactly.

A.4  Figures after placement
----------------------------

The table gives the placed block of run strips-4 (commit f471ba7, 5
threads), timed with ideal clocks and placement parasitics at the slow and
fast corners, and after its tree with propagated clocks.

.. table:: Placed figures, strips-4

   ======================================  =================  =================
   Figure                                  Placed             After the tree
   ======================================  =================  =================
   standard cells (taps included)          54,041             55,374
   standard-cell area                      388,449 um2        413,444 um2
   setup WNS / TNS, slow                   -4.83 / -1,313 ns  -1.97 / -68.1 ns
   setup WNS, fast                         1.60 ns            3.69 ns
   hold WNS, slow / fast                   0.57 / 0.13 ns     0.27 / 0.02 ns
   SRAM read path slack, slow              1.62 ns            1.71 ns
   global-route overflow                                      97,288
   ======================================  =================  =================
