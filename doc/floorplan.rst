.. ===========================================================================
.. floorplan.rst: outline, macros, channels, pins and grid of cfp_top
.. ===========================================================================

=====================================================
Huelva-CFP color-flow post-processor: floorplan
=====================================================

1  Overview
===========

``cfp_top`` is a rectangular block of 2118.30 x 1468.80 um on sky130hd.
Its eight SRAMs (sky130_sram_2kbyte_1rw1r_32x512_8) stand turned a quarter
in four columns of two, two columns on each side of a central spine that
holds the datapath. Signals use met1 to met4, and the supply grid met4 and
met5. The SRAMs block met1 to met4 over their whole area, so every signal
wire lies in the 25% of the core that the macros leave free.

The flow is OpenROAD-flow-scripts (settings in the flow folder, floorplan
choices in its floorplan.mk). The outline follows from synthesis, and the
macro positions, channels, blockages and pins follow from the outline by
script, so a resized core needs no hand edits.

2  Outline
==========

The core is sized so that the standard cells at synthesis take 45% of the
core less the macros. The flip-flops are mapped to their scan twins at
synthesis, so this area holds the scan flops that the chains need (runs
closure, section 5). Its width to height (CFP_ASPECT) is 1.45. The macros
fill 1366.20 um of the height whatever the cell count, so the ratio sets
the three channels across the columns, which carry every net between the
spine and the outer pins: at 1.50 they would have 56.5 um together, at
1.45 they have 80.8 um, which section 4 shares out. Height and width are
then rounded down to the row (2.72 um) and site (0.46 um) pitch, and the
die adds a margin of 10.12 um (22 sites) in x and 10.88 um (4 rows) in y
for the pins. The table below gives the derivation for the current RTL.

.. table:: Outline derivation

   ==========================================  ======================  ==============
   Quantity                                    Value                   Source
   ==========================================  ======================  ==============
   standard-cell area at synthesis             342,835 um2             Yosys stat
   standard cells at synthesis                 49,796
   scan flip-flops among them                  4,534                   flow/synth.tcl
   SRAM area, 8 x 683.10 x 416.54 um           2,276,308 um2           SRAM LEF
   core area, cells / 0.45 + SRAMs             3,038,163 um2
   core height, 532 rows                       1447.04 um
   core width, 4561 sites                      2098.06 um
   core area as drawn                          3,035,977 um2
   core origin                                 (10.12, 10.88) um
   die                                         2118.30 x 1468.80 um
   cells over core less SRAMs                  45.13%
   cells and SRAMs over core                   86.27%
   ==========================================  ======================  ==============

The outline was recomputed after every synthesis (flow/outline.py) until
the RTL was frozen at commit 10b2710. Since then the committed
flow/outline.mk fixes it, and flow/outline.py only reports the figures of
each synthesis. The rounding
down puts the figure 0.13 points above 45%, within the 0.5 points that
the utilization check (scripts/utilization.tcl) allows.

After placement the cells cover 49.4% of the core less macros, taps and
the resizer's buffers included (section 7).

3  Macro arrangement
====================

Each SRAM has its write port (din0, wmask0 and addr0[1:0], 40 pins on met4)
on its south side and its read data (dout1, 35 pins on met4) on its north
side, 683 um long. Turned a quarter, these sides face east and west. The
columns are numbered 0 to 3 from the west, with the spine between columns 1
and 2, and the rows 0 (south) and 1 (north).

* The inner columns (1 and 2) read into the spine, where the capture flops
  of the half-period read path sit beside the pins.
* The outer columns (0 and 3) read into the channel at the core edge.
* The write sides of each pair face each other across the pair's channel.
  R90 and its mirror MXR90 keep every din0 bit at the same height on both
  macros, so the write bus that the line buffer's two slots share crosses
  that channel straight.

.. table:: SRAM placement (lower-left corner of the turned macro)

   =================================  ======  ===  =======  =========  ========
   Instance (role)                    Column  Row  Orient   x (um)     y (um)
   =================================  ======  ===  =======  =========  ========
   u_lateral ... g_slot[1].u_high     0       0    R90      28.06      56.25
   u_lateral ... g_slot[1].u_low      0       1    R90      28.06      763.45
   u_lateral ... g_slot[0].u_high     1       0    MXR90    462.76     56.25
   u_lateral ... g_slot[0].u_low      1       1    MXR90    462.76     763.45
   u_prefetch.u_ram_high              2       0    R90      1233.26    56.25
   u_prefetch.u_ram_low               2       1    R90      1233.26    763.45
   u_writeback.u_ram_high             3       0    MXR90    1667.50    56.25
   u_writeback.u_ram_low              3       1    MXR90    1667.50    763.45
   =================================  ======  ===  =======  =========  ========

The script finds the eight instances by their master and takes the role
from the instance path: the line buffer's four, the prefetch FIFO's two and
the write-back FIFO's two. The prefetch FIFO stands in the inner east column
because its read data feeds the persistence unit in the same cycle. All
positions are on the site grid in x (0.46 um) and on the manufacturing grid.

4  Channels
===========

The turned macros take 4 x 416.54 = 1666.16 um of the core's width and
2 x 683.10 = 1366.20 um of its height. The rest is shared as below.

.. table:: Channel widths

   ==============================  ===========  ======================================
   Channel                         Width (um)   Derivation
   ==============================  ===========  ======================================
   west core edge                  18           outer read pins and their flops
   east core edge                  24           write-back read capture and staging
   within the west pair            18           one write bus for both macros
   within the east pair            32           two FIFOs' write buses
   spine                           339.90       2098.06 - 1666.16 - 18 - 24 - 18 - 32
   south core edge                 45.37        10/19 of 80.84, snapped
   between the rows                24.10        6/19 of 80.84, snapped
   north core edge                 11.37        3/19 of 80.84, snapped
   ==============================  ===========  ======================================

The vertical channels were 24 um until run spine-11. At 14 um on the same
netlist the overflow at the probe halved (runs closure, section 4), but a
14 um channel has rows of 10 um, and a scan flop (9.66 um) no longer fits
beside a tap. At 18 um the write-back FIFO's cells in the east channel
(10,426 um2, twice the west one's) left no site for the clock tree's
buffers, so that channel stays at 24 um. The west pair's macros share one
write bus, while the east pair carries the prefetch and the write-back
FIFOs' buses side by side. Each FIFO writes the high half of its word into
the row 0 macro and the low half into the row 1 macro, so about 80 upright
nets enter the east pair channel at each row, against about 58 tracks on
met2 and met4 in 18 um, and that channel is 32 um. The south channel carries the
AHB-Lite nets from the west pins and the frame buses between the south
pins and the east columns, and overflowed first (run spine-18), so the
height left by the macros is shared 10 : 6 : 3 between the south, middle
and north channels (CFP_ROW_CHANNELS).

The rows are snapped to the met5 straps (section 6), which moves each row
by up to 3.4 um from the shares. Rows stop 4 um short of every macro
(MACRO_PLACE_HALO). tapcell leaves rows under 14 um without a tap, so
flow/tapcell.tcl puts one at the outer end of each of them, where it
leaves the rest of the row whole for a scan flop. Every cell is then
within 15 um of a well tap.

Soft placement blockages cover the channel between the rows of each column
pair, the channel within each pair, and the south and north core-edge
channels across each pair. Only the resizer's buffers may enter them.
Without them the placer spread logic into these channels, and the nets
between that logic and the spine then had to run around 683 um tall
macros (runs/spine.rst). The west and east core-edge channels stay open
for the outer columns' read capture (CFP_OUTER_BLOCKAGE = 0).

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

5  Pins
=======

The stream ports lie on the south edge on met2, within the spine's width,
every second met2 track (0.92 um) with one empty slot between interfaces.
Every bus runs LSB first from the west, and each interface keeps the order
given in the table. The AHB-Lite, clock, reset and test ports lie on the
west edge on met3, every third met3 track (2.04 um) from y = 20.74 um, beside
column 0. The pins are placed by floorplan/pins.tcl, which finds every port
by name.

.. table:: South edge, west to east (met2, pin centres)

   =========================================================  =========  =========
   Interface, in order                                        x from     x to
                                                              (um)       (um)
   =========================================================  =========  =========
   s_corr_tdata[0:63], tvalid, tready, tlast, tuser            940.47    1002.11
   s_bmode_tdata[0:15], tvalid, tready, tlast, tuser           1003.95   1021.43
   s_frd_tdata[0:63], tvalid, tready                           1023.27   1083.07
   m_fwr_tdata[0:63], tvalid, tready                           1084.91   1144.71
   m_color_tdata[0:31], tvalid, tready, tlast, tuser           1146.55   1178.75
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

The 104 west pins take 210 um. The routed abstract must keep these
positions exactly.

The registers of u_regs (279 flops, hrdata included) are fixed in an even
grid of 200 x 230 um, on every other row, at the spine's south-west corner, at the height of
the west pins, before global placement and legalised with the rest
(flow/regs_place.tcl). The west edge beside the pins is the read channel
of column 0, so the block cannot stand beside them. Left free, the placer
put the hrdata flops by the pins and the other registers in the spine,
and the read path from hsel crossed the 890 um under the west columns
twice. In the corner every AHB signal crosses once.

6  Power grid
=============

The grid has VPWR and VGND only. Standard-cell rails run on met1 along the
rows, straps on met4 north to south and on met5 east to west, and the met5
straps are the block's supply pins. The SRAMs' vccd1 and vssd1 join VPWR
and VGND by global connection.

.. table:: Supply grid

   =======  =============  ===========  ===========  ========================
   Layer    Direction      Width (um)   Pitch (um)   Offset from core (um)
   =======  =============  ===========  ===========  ========================
   met1     east-west      0.48         row          rails
   met4     north-south    1.6          27.14        13.57 (VGND), +13.57 VPWR
   met5     east-west      1.6          6.8          13.6 (VGND), +3.4 VPWR
   =======  =============  ===========  ===========  ========================

Each SRAM has a supply ring with met4 bars along its two short sides of the
unturned macro. Turned, those bars run east to west, parallel to the met5
straps, so they can only be reached by a strap lying on them. The met5 pitch
of 6.8 um and the row snap put a VGND strap on the lower vssd1 bar (2.23 um
above the macro's lower edge) and a VPWR strap on the lower vccd1 bar
(5.63 um), and the macro grid joins them with met4 to met5 vias along the
whole bar. The upper bars are not joined. check_power_grid finds both nets
connected, and the flow stops if an instance supply pin is on no net.

The grid arrangement of section 8 used the stock 27.2 um met5 pitch, since
its unturned macros have the bars upright.

7  Figures after placement
==========================

The table gives the placed block of run spine-19 (commit eaf75c8, with the
register grid of 130 x 230 um on every row), timed with ideal clocks and placement parasitics at
the slow and fast corners, and its global route after the clock tree. The
worst placed endpoint is a scan data input, which the flow times at the
core period because it leaves scan_en free (sign-off times it in the shift
mode). The worst functional endpoint is the read select of one line-buffer
SRAM.

.. table:: Placed figures

   ======================================  =================
   Figure                                  Value
   ======================================  =================
   standard cells (no taps)                53,710
   standard-cell area                      375,292 um2
   cells over core less macros (placed)    49.4%
   setup WNS / TNS, slow                   -0.56 / -0.60 ns
   setup WNS, slow, functional endpoints   -0.04 ns
   setup WNS, fast                         1.28 ns
   hold WNS, slow / fast                   0.63 / 0.17 ns
   SRAM read path slack, slow              2.20 ns
   global-route overflow after the tree    26,181 (15 rounds)
   ======================================  =================

8  Arrangements compared
========================

The first arrangement was a three-by-three grid of unturned macros with the
south centre slot left for the datapath. At this outline its channels were
19.09 um between columns and 41.88 um between rows, and the slot (0.285 mm2)
was smaller than the datapath, which then spread over every channel. The
turned arrangement was refined in four steps, and then its resources,
outline and channels. The table gives the global route of each (met1 to
met4, 30 congestion iterations, resources reduced by 0.45, 0.35, 0.10 and
0.10 up to spine-5 and as in section 4 from spine-6), from the run records
in the runs folder.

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
   ===========================================  ==========  ===========  =============

spine-21 is the committed arrangement at placement, and spine-22 its
global route after the clock tree (61,580 of overflow). The arrangement is
not yet routable. Nearly all of the overflow lies on tiles over the
macros, taken by nets between the spine and the channels that the
channels around the columns cannot hold. The run records (runs/spine.rst
and runs/closure.rst) give the diagnosis and the next step.
