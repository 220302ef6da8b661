.. ===========================================================================
.. integration.rst: datasheet of cfp_top for chip integration
.. ===========================================================================

==================================================
Huelva-CFP color-flow post-processor: integration
==================================================

1  Design
=========

``cfp_top`` is the color-flow post-processor of the ultrasound ASIC. It takes
one correlation beat and one B-mode beat per pixel and sends one 32-bit color
pixel to the scan converter, at one pixel per ``clk`` cycle (80 MHz). Its
registers are programmed over AHB-Lite on ``hclk`` (50 MHz), which is
asynchronous to ``clk``. It is a hard block on sky130hd, built from the
approved cell list and eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros.
Ports, formats and registers are defined in Huelva-CFP color-flow
post-processor: interface, which this datasheet follows.

The block is not signed off. On the fallback outline the sign-off of run
fallback-32 passes every check but the outline goal, which is listed as
open, and of the project's own checks only utilization fails (section
12). fallback-32 is the project's final run. It is a layout of the current
RTL from a clean flow folder. ``signoff lock``, ``make clean-flow``,
``make synth``, ``floorplan``, ``place``, ``cts``, ``groute`` and ``route``
ran at commit 2a5b67d. The first ECO attempt at 2a5b67d stopped with
DPL-0011 on the padding of a tie cell, so the ECO script keeps tie cells
movable from commit 54bd1ad. ``make eco`` (eight rounds), ``final``,
``views``, ``release-views`` and ``rebuilt-views`` ran at 54bd1ad, and the
sign-off (``signoff run`` with ``--record`` and 12 jobs) and the project's
own checks at commit 1470859 (Run record: fallback outline, section 22).
The RTL of this run captures the status snapshot again when a core reset's
assertion may have reached it in part, and copies the committed set from
one flop with the commit request an edge later (Huelva-CFP color-flow
post-processor: interface, sections 6.3 and 7). The views in views/ and the
figures of sections 2 to 12 are fallback-32's unless another run is named.
The figures that fallback-32 did not measure still come from older runs and
probes, which are named where they are given. They are the opening of the
abstract's bloated box on spine-27 (section 2), the result of the earlier
port-budget frame on fallback-7 and the insertion delay of the views of
release 1.0, which are fallback-17's (section 4), and the global-route
overflow of the 30% probes sb30w and util30-c and the sweep of the clock
gates' test enables on the RTL (section 12).

2  Outline, pins and layers
===========================

The block is built on the fallback outline of its floorplan document
(section 2), at 25% utilization, because the specified 45% outline (die
2118.30 x 1468.80 um) did not route. The outline of run fallback-32 is
given below, with the origin at the die's lower left corner.

.. table:: Outline

   =========================  ==============================
   Quantity                   Value
   =========================  ==============================
   die                        2323.46 x 1610.24 um
   die area                   3,741,328 um2
   core                       2303.22 x 1588.48 um
   core origin                (10.12, 10.88) um
   macro class in the LEF     BLOCK, origin (0, 0)
   =========================  ==============================

Every stream port lies on the south edge and every other signal port on the
west edge. Each bus runs LSB first from the west on the south edge and from
the south on the west edge, and the interfaces keep the order of the table
below, with one empty slot between the stream interfaces. The exact pin
positions are those of the released abstract.

.. table:: Pin sides, in order

   =====  =======  ==============================================================
   Edge   Layer    Ports, in order
   =====  =======  ==============================================================
   south  met2     ``s_corr_*``, ``s_bmode_*``, ``s_frd_*``, ``m_fwr_*``,
                   ``m_color_*`` (each as tdata, tvalid, tready, then tlast and
                   tuser where present), west to east
   west   met3     ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
                   ``scan_out``, ``hclk``, ``hresetn``, ``hsel``, ``haddr``,
                   ``htrans``, ``hwrite``, ``hsize``, ``hready``, ``hwdata``,
                   ``hrdata``, ``hreadyout``, ``hresp``, south to north
   =====  =======  ==============================================================

In the abstract of fallback-32 the south edge carries 256 pins of 21
ports, from x = 1042.59 to 1280.87 um, and the west edge 104 pins of 18
ports, from y = 20.74 to 230.86 um.
The pin shapes are 0.28 x 1.4 um on the south edge and 1.4 x 0.3 um on the
west edge, on the die boundary.

The block uses the layers as follows. The abstract obstructs every routing
layer over the block, so the chip routes to the pins only and does not cross
the block. The abstract's obstruction covers the whole outline, from (0, 0)
to (2323.46, 1610.24) um, on every layer from li1 to met5.
scripts/write_abstract.tcl widens the bloated box to the outline, because
the box left 1.7 um open at the north edge on run spine-27.

.. table:: Layers

   ==========  ==================================  ===============================
   Layer       In the block                        At chip level
   ==========  ==================================  ===============================
   li1, met1   cells, rails along the rows         obstructed
   met2        signals, south pins                 obstructed, south pins
   met3        signals, west pins                  obstructed, west pins
   met4        signals, supply straps north-south  obstructed
   met5        supply straps east-west             supply pins only
   ==========  ==================================  ===============================

3  Supply and power
===================

The block has one supply pair, VPWR and VGND, with no power domains. Its
supply pins are its met5 straps. In the abstract of run fallback-32 they
run east to west across the core width (x = 10.12 to 2313.34 um) in 58
pairs of VGND and VPWR, one pair every 27.2 um. The chip grid connects to
them on met5. The SRAMs' vccd1 and
vssd1 are joined to VPWR and VGND inside the block.

The supply figures are given below, each with its source.

.. table:: Supply figures

   ==================================  ===================================  ==========================
   Figure                              Value                                Source
   ==================================  ===================================  ==========================
   supply at the signed-off corner     1.60 V (ss, 100 C)                   specification
   static drop, worst rail (VGND)      0.40% (6.38 mV), limit 2%            fallback-32 sign-off
   static drop, VPWR                   0.36% (5.75 mV), limit 2%            fallback-32 sign-off
   power on the bench workload         167.1 mW, of it 107.8 mW in SRAMs    fallback-32 sign-off, ss,
                                                                            functional mode
   SRAM power assumed for the drop     9 mW per SRAM at full rate           estimate (section 11)
   ==================================  ===================================  ==========================

The workload is the bench's full-rate run (``test=workload``) at the
signed-off periods. The drop is the static drop with ideal supplies at the
met5 pins, fed from the workload's power.

4  Clocks and port budgets
==========================

The two clocks are asynchronous in the functional mode. In scan shift one
20 MHz tester clock drives both clock ports in phase. The clocks are listed
below, from the SDC.

.. table:: Clocks

   =====  ============  ============  ===============  ==============
   Clock  Functional    Shift         Setup            Hold
          period        period        uncertainty      uncertainty
   =====  ============  ============  ===============  ==============
   clk    12.5 ns       50 ns         0.40 ns          0.05 ns
   hclk   20.0 ns       50 ns         0.60 ns          0.05 ns
   =====  ============  ============  ===============  ==============

Cell and net delays are derated by 5% early and late, and the SRAMs' delays and
setup checks by 10%. The SRAMs' hold times are negative and are not derated.
Every crossing between the clocks is a two-flop synchronizer or data held
under one by a four-phase handshake, and is bounded to 12.5 ns.

The sign-off of run fallback-32 times both modes at three corners. Its
worst slacks are given below.

.. table:: Worst slacks (fallback-32 sign-off)

   ======  ====================  ============  ============  ============
   Mode    Checks                ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
   ======  ====================  ============  ============  ============
   func    setup and recovery    +0.209 ns     +2.583 ns     +3.592 ns
   func    hold and removal      +0.287 ns     +0.095 ns     +0.020 ns
   shift   setup and recovery    +5.165 ns     +9.083 ns     +10.455 ns
   shift   hold and removal      +0.287 ns     +0.095 ns     +0.020 ns
   ======  ====================  ============  ============  ============

Each port has the budget below for the logic outside the block, counted from
the mean arrival of its clock at the block's registers, with a minimum delay
of 0 ns. Inputs are driven by ``sky130_fd_sc_hd__buf_2`` and outputs carry
15 fF. The block's SDC is the reference.

.. table:: Port budgets

   ================================  =====  =============  =============  ============
   Ports                             Clock  Input (func)   Output (func)  Shift
   ================================  =====  =============  =============  ============
   ``s_corr_*``, ``s_bmode_*``,      clk    5.0 ns         5.0 ns         10 ns
   ``m_color_*``
   ``s_frd_*``, ``m_fwr_*``          clk    6.25 ns        6.25 ns        10 ns
   AHB-Lite and ``hresetn``          hclk   9.0 ns         9.0 ns         10 ns
   ``scan_in[1]`` to ``scan_in[5]``  clk    5.0 ns                        10 ns
   ``scan_in[0]``                    hclk   5.0 ns                        10 ns
   ``scan_out``                      clk                   5.0 ns         10 ns
   ``scan_en``, ``test_mode``        clk    held                          10 ns
   ``rst_n``                         none   12.5 ns max
   ================================  =====  =============  =============  ============

The timing models give every arc from the clock ports, and the block's
insertion delay as clock-tree-path arcs (min_clock_tree_path and
max_clock_tree_path at each clock pin). The port budgets are referred to
the registers' mean clock arrival, which is how the sign-off times them,
so the chip's clock tree is expected to balance the block's registers with
its own by that insertion delay, as it does for any block with an internal
tree. ``make check-views`` (scripts/check_liberty.py) judges each model in
that frame: an input's setup arc plus the latest insertion delay, and a
clock-to-output arc at 15 fF less the earliest, must each be at most the
period less the budget less the setup uncertainty (7.1 ns for a stream
input, 5.85 ns for the frame-memory streams, 10.4 ns for AHB-Lite). Both
models of run fallback-32 pass. Their worst input is ``s_frd_tdata[8]``
(5.097 ns against 5.850 ns at ss) and their worst output ``m_fwr_tdata[48]``
(2.302 ns against 5.850 ns at ss). A chip tree that treats the clock port
as a sink instead would see each output later by the insertion delay
below. The earlier check, in that frame, failed 67 of 120 outputs of the
slow model of run fallback-7. The insertion delay of run fallback-32, from
the clock-tree-path arcs of its two models, is given below. The models of
release 1.0 are those of run fallback-17, whose insertion delay is 4.40
to 5.16 ns at ss and 1.60 to 1.89 ns at ff on ``clk``, and 1.92 to 2.01
ns and 0.72 to 0.77 ns on ``hclk``.

.. table:: Insertion delay of the timing models (fallback-32)

   =====  ================  ================
   Clock  ss_100C_1v60      ff_n40C_1v95
   =====  ================  ================
   clk    7.15 to 8.00 ns   2.63 to 3.01 ns
   hclk   2.56 to 2.81 ns   0.96 to 1.07 ns
   =====  ================  ================

5  Resets
=========

Both resets are active low and assert asynchronously. Each is released
through a two-flop synchronizer in its own domain, except the AHB-Lite
address-phase capture, which ``hresetn`` clears directly. Both clocks must
run during a reset. The resets are listed below.

.. table:: Resets

   ===========  =================  ============================================================
   Reset        Minimum length     Clears
   ===========  =================  ============================================================
   ``rst_n``    4 ``clk`` cycles   the pipeline, the line-buffer and FIFO pointers, the
                                   alignment lock, the frame and error counters and the core
                                   copy of the configuration, and holds every stream ``tready``
                                   and ``tvalid`` low until the reload starts
   ``hresetn``  4 ``hclk`` cycles  the staging registers, to their defaults, while the core
                                   keeps its copy until the next commit
   ===========  =================  ============================================================

``rst_n`` is timed as an asynchronous input bounded to 12.5 ns, and
``hresetn`` is released on a rising ``hclk`` edge within the AHB-Lite
budget. When ``rst_n`` ends, the core reloads the committed set over the
commit handshake. It accepts no stream beat before the load starts, which
STATUS.CORE_READY shows, and no ``tuser`` beat before the load has ended.
Each side waits 7 cycles of its own clock after its synchronized reset
before it starts a handshake. An AHB-Lite transfer whose address phase falls
on the first or second ``hclk`` edge after ``hresetn`` rises is held with
``hreadyout`` low until the synchronized reset ends, and then completes.
With both resets together the core loads the defaults once both have ended.

6  Pixel streams and latency
============================

Every stream follows the AXI4-Stream handshake, so a beat transfers on a
rising ``clk`` edge at which ``tvalid`` and ``tready`` are both high. ``tlast`` marks the last beat
of a line and ``tuser`` the first beat of a frame. Every output comes from a
flip-flop except ``scan_out``.

In a continuous stream (both inputs valid and every output ready in every
cycle), each color pixel leaves ``m_color`` exactly 21 cycles after its
correlation beat, line and frame ends included. With gaps a pixel leaves at
most 21 cycles after the beat that completes its kernel, which is the later
of the correlation and B-mode beats j + 1 (K = 3), or for the line's last
pixel the later of the two inputs' last beats of the line. Frame-start holds
for the prior frame (section 7) and configuration loads (Huelva-CFP
color-flow post-processor: interface, section 4.1) add to this. The sign-off
bench of run fallback-32 measured 21 cycles for each of the 10,240 pixels of
the continuous workload and 20 to 21 cycles for the 960 pixels of the run
with gaps.

The scan converter pairs each color pixel with its B-mode pixel and frame
tags by delaying them the same 21 cycles. ``m_color_tuser`` and
``m_color_tlast`` repeat the frame start and line end of the pixel's own
beats. The color of line n is the lateral filter of lines n, n - 1 and n - 2
and is sent with line n's B-mode beat, so with symmetric weights the color
is centred one line behind the B-mode image, which the scan converter
corrects by its line offset. The B-mode priority test uses line n's echo,
since the block holds no B-mode line, so a strong echo suppresses the color
of its own line.

The correlation and B-mode inputs must carry the same framing. After a core
reset or a framing error the block discards beats on each input, separately,
until that input's next ``tuser`` beat, and restarts at that frame.

7  Frame memory
===============

The block writes one 64-bit frame word per pixel on ``m_fwr`` and expects
the same words back, in order, on ``s_frd`` one frame later, starting with
the first frame written after its last core reset. Each stream carries
5.12 Gb/s at the full pixel rate, so the DMA must sustain one word per
``clk`` cycle on each. The block holds 512 words in its write-back buffer
and 512 in its prefetch buffer, and ``m_fwr`` has no fixed latency.

The DMA must keep the rules below, or the block stops.

* It returns every frame that was written, each from its word 0. A return
  that leaves out a whole frame stops the pipeline, because the block waits
  for that frame's first word.
* It returns each word of frame f - 1 without waiting for any word of frame
  f, since frame f's first pixel waits for frame f - 1's first word. The end
  of a frame shows only as the next frame's first word, so the DMA must
  count or stream the words rather than wait for a frame end.
* It accepts ``m_fwr`` whatever ``s_frd_tready`` does, since the prefetch
  buffer holds the next frame's prior and can stay full for a whole frame.
* It is reset, or its read queue flushed, with ``rst_n``. The block cannot
  tell an old frame that starts with SOF = 1 and PAR = 0 from its own frame
  0. Words left from before a core reset with PAR = 1 are dropped. One with
  SOF = 0 and PAR = 0, and a return that starts within frame 0, count one
  prior error, and frame 1 has no prior (interface, section 4.5).
* It runs whenever the block runs. The streams keep running while
  persistence is off.

8  Registers and commit sequence
================================

The register file is an AHB-Lite slave on ``hclk``. It serves 32-bit
accesses (``hsize`` = 2) to word addresses with no wait state, and answers
any other size or an unaligned address with a two-cycle ERROR response. An
unlisted address reads 0 and ignores writes. The map is given below, with
the fields in Huelva-CFP color-flow post-processor: interface, section 6.2.

.. table:: Register map

   ======  =============  ======  ==========
   Offset  Name           Access  Reset
   ======  =============  ======  ==========
   0x000   ID             RO      0x0CF00301
   0x004   CTRL           RW      0x00000003
   0x008   COMMIT         WO
   0x00C   STATUS         RO      0x00000000
   0x010   ERROR          RW1C    0x00000000
   0x014   FRAME_COUNT    RO      0x00000000
   0x018   ERROR_COUNT    RO      0x00000000
   0x020   AXIAL_COEF0    RW      0x00000080
   0x024   AXIAL_COEF1    RW      0x00000040
   0x028   AXIAL_COEF2    RW      0x00000000
   0x02C   AXIAL_COEF3    RW      0x00000000
   0x040   LAT_W0         RW      0x00000040
   0x044   LAT_W1         RW      0x00000080
   0x048   LAT_W2         RW      0x00000040
   0x050   PERSIST_W      RW      0x0000003F
   0x060   POWER_MIN      RW      0x00000000
   0x064   VAR_MAX        RW      0x000000FF
   0x068   WALL_MIN       RW      0x00000000
   0x06C   BMODE_MAX      RW      0x0000FFFF
   0x070   LINE_LEN       RW      0x00000200
   ======  =============  ======  ==========

The ID and axial tap values are those of the built kernel length, K = 3.
Writes go to a staging set and take effect together after a write to COMMIT,
at the first frame start after the core has loaded them, so that every pixel
of a frame uses one set. Reads return the staging values. A sequence after
power-up is:

1. run both clocks, then release ``hresetn`` and ``rst_n``,
2. write the staging registers,
3. write 1 to COMMIT and poll STATUS until COMMIT_PENDING is 0,
4. start the streams.

Staging writes while a commit is pending do not change the committed set. A
second COMMIT while one is pending sets COMMIT_QUEUED and commits the
staging set of the moment the first ends. A core reset alone reloads the
committed set, and STATUS.CORE_READY is 1 once the load has started. An
AHB-Lite reset alone leaves the core running with its copy until the next
COMMIT.

9  Scan and test
================

``test_mode`` = 1 bypasses both reset synchronizers and turns every clock
gate on, and both resets must be applied after it (Huelva-CFP color-flow
post-processor: interface, section 7). In functional operation ``scan_en``
and ``test_mode`` are held low, and every ``scan_out`` then reads 0. The six
chains of run fallback-32 are given below.

.. table:: Scan chains (fallback-32)

   ======  =====  ==========================================================
   Chain   Flops  Clocks
   ======  =====  ==========================================================
   0       767    the 289 ``hclk`` flops, then ``clk`` flops behind the
                  lockup latch (``scan_in[0]`` is timed on ``hclk``)
   1 to 3  767    ``clk``
   4, 5    766    ``clk``
   ======  =====  ==========================================================

The chains hold 4,600 flops (289 on ``hclk`` and 4,311 on ``clk``), leave no
flop unstitched and pass 43 clock gates, each with its test enable driven
by logic. Chain 0 passes from the
``hclk`` flops to the ``clk`` flops once, through the lockup latch
``scan_lockup_hclk``, which is open while ``hclk`` is low, so the first
``clk`` flop takes the bit that the last ``hclk`` flop launched half a cycle
earlier. No chain ends on a synchronizer's first stage.

A chain is shifted as follows.

1. Hold ``rst_n`` and ``hresetn`` high and set ``test_mode`` = 1 and
   ``scan_en`` = 1.
2. Drive ``clk`` and ``hclk`` in phase from one 20 MHz tester clock.
3. Apply ``scan_in`` within 10 ns after each rising edge, and strobe
   ``scan_out`` within the last 10 ns before the next one.
4. Shift 767 cycles to load or unload every chain.

The shift simulation of run fallback-32's final database read 0 of 96 bits
wrong on each chain, and the four-state simulation of its final netlist
passes 10 of 10 checks. Only the shift mode is timed by the sign-off. Capture
(``scan_en`` = 0 with ``test_mode`` = 1) has no mode of its own.

10  Hand-off views
==================

``make views`` writes the views below from the final database, and ``make
check-views`` checks the abstract and the timing models. The committed
abstract and timing models in the views folder come from the release run by
``make release-views``, each with a first line that names that run, and the
sign-off proves them equal to the views of a fresh ``make signoff``. The
views folder holds the views of run fallback-32, released from its ``make
views`` at commit 54bd1ad, and the sign-off of fallback-32 at commit 1470859
finds them equal to the views rebuilt from its final database.

.. table:: Hand-off views

   ===============================  ==========================================
   View                             Content
   ===============================  ==========================================
   ``cfp_top.gds``                  layout
   ``cfp_top.lef``                  abstract with outline, pins and obstruction
   ``cfp_top_slow.lib``             timing model at ss_100C_1v60
   ``cfp_top_fast.lib``             timing model at ff_n40C_1v95
   ``cfp_top_slow.spef``,           parasitics at each corner
   ``cfp_top_fast.spef``
   ``cfp_top.v``                    final netlist
   ``cfp_top.sdc``                  constraints of both modes
   pin file and cell-list script    as used by the flow
   ===============================  ==========================================

The timing models are of the functional mode only, written without the
clock ports' driving cell, one corner per session. ``scan_out`` has no arc
in them, because it is constant while ``scan_en`` is low, nor do the
constant outputs (``hrdata`` bits 16 to 19, 24, 25 and 28 to 31, and
``m_color_tdata`` bits 25 to 31) or the unread input ``htrans[0]``.

11  Estimates
=============

These figures rest on estimates rather than on characterized views.

* The SRAM has a typical-only timing view, which is used at every corner
  with its delays and setup checks derated by 10% instead of 5% and its
  hold checks at the view's figures. Every path through an SRAM, including
  the half-period read path, is timed on it.
* Each SRAM is taken as 9 mW at full rate for the static drop.
* The SRAMs' 107.8 mW of the workload power is the 35.8 mW of the same
  typical view and the 9 mW per SRAM assumed above.
* The cell count was planned at 36,000. In run fallback-32 the block has
  50,568 cells besides the eight SRAMs at synthesis and 61,581 in the final
  database, taps and fillers aside, after placement, 620 channel buffers,
  the tree, the SRAM inputs' own drivers (432 inverter pairs and 40 tie cells), repair, the
  ECO stage and antenna diodes.

12  Open items
==============

The block is not signed off. The sign-off of run fallback-32 at commit
1470859 ends SIGNOFF OPEN, with the outline goal listed as open. It passes
routing, DRC and LVS with the kit's decks, antennas, setup and hold at
every corner in both modes (section 4), the clocks (port skew of ``clk``
0.173 ns and of ``hclk`` 0.061 ns at ss, clock-pin slew 130.47 ps at tt),
slew, capacitance and fanout, IR drop (0.40%), power, parasitics, the
SDC, the crossings, the rebuilt views, the bench, coverage, mutants,
equivalence and gate simulation. Of the project's own checks on the final
layout of fallback-32, utilization fails, and cells, scan, four-state,
clocks (0.144 ns of tree-pin slew at tt, 0.180 ns of ``clk`` skew at ss),
SRAM input slew (0 of 472 pins over 0.06 ns at ss, the worst 0.0524 ns),
pins, views and latency pass. The open items are given below.

.. table:: Open items

   ===============================  ==============================================================
   Item                             Figure (fallback-32)
   ===============================  ==============================================================
   outline goal (``die_area_um2``)  missed, 3,741,328 um2 against at most 3,111,400 um2, because
                                    the block is built on the fallback outline at 25%
   utilization (own check)          25.06% of the core less the SRAMs at synthesis against the
                                    specification's 45% (74.98% of the core with the SRAMs)
   shift-mode timing model          none, so chip-level scan timing needs the netlist and SPEF
   clock gates in test mode         a sweep on the RTL catches 38 of 38 gates with their test
                                    enable cut (Huelva-CFP color-flow post-processor: strip
                                    floorplan runs, section 7), with phases that rely on the
                                    RTL's structure beyond the specification
   ===============================  ==============================================================

The specified 45% outline did not route with any of the arrangements tried
(the grid, the central spine and the strips), and the spine still
overflowed at 30% (probes sb30w, 6,706, and util30-c with the current
flow, 11,256), so the block is built at 25%. There the global route of
fallback-32 leaves 87 units of overflow after repair, and its detailed
route ends with 0 violations (Huelva-CFP color-flow post-processor:
floorplan, sections 2 and 9). The outline goal stays in the locked limits
and is missed.
