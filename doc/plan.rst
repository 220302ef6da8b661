.. ===========================================================================
.. plan.rst: specification of the block, clocking and pipeline
.. ===========================================================================

=========================================================
Huelva-CFP color-flow post-processor: specification
=========================================================

1  Design
=========

The color-flow post-processor turns the autocorrelator's per-pixel lag-zero
power R0 and complex lag-one autocorrelation R1 into a 32-bit color pixel for
the scan converter. R0 and R1 are smoothed in space (axial FIR, then a
three-line lateral filter) and in time (first-order persistence across
frames) before any phase is taken, so smoothing never wraps an aliased
velocity. Velocity is the arctangent of the smoothed R1 and variance is
1 - \|R1\| / R0. Power, variance and wall-velocity thresholds and the B-mode
echo then decide whether the scan converter shows the pixel in color.

The block is one flat level, ``cfp``, with top module ``cfp_top``, built on
sky130hd with the approved cell list (Huelva-CFP color-flow post-processor:
approved cell list). It processes one pixel per core cycle, 80 Mpixel/s,
with no bubble at line or frame boundaries. Ports, data formats, arithmetic,
registers and resets are given in Huelva-CFP color-flow post-processor:
interface, which is the reference for verification.

2  Clocks and modes
===================

The two clocks are asynchronous in the functional mode. In scan shift both
clock ports are driven in phase by one 20 MHz tester clock and are timed
together. The clocks are listed below.

.. table:: Clocks

   =====  =========  ============  ============  =====================
   Clock  Port       func period   shift period  Uncertainty, hold /
                                                 setup
   =====  =========  ============  ============  =====================
   clk    ``clk``    12.5 ns       50 ns         0.05 / 0.4 ns
   hclk   ``hclk``   20.0 ns       50 ns         0.05 / 0.6 ns
   =====  =========  ============  ============  =====================

The modes are set by two ports, as the next table shows.

.. table:: Modes

   =====  =============  ===========  ===========================================
   Mode   ``test_mode``  ``scan_en``  Use
   =====  =============  ===========  ===========================================
   func   0              0            normal operation
   shift  1              1            scan shift through six chains at 20 MHz
   =====  =============  ===========  ===========================================

``clk`` is twice the beamformer's 40 MHz IQ sample clock, which is the
autocorrelator's peak rate in dual-line receive. Each crossing between the
two clocks is a two-flop synchronizer in the wrapper ``cfp_sync``, or data
held stable under such a synchronizer by a four-phase handshake.

3  Pipeline
===========

The pipeline is fully registered and advances on one registered enable. The
enable drops when the color output or the write-back buffer cannot take a
pixel, or when a pixel in prior mode lacks its prior word. It drives the
stage clock gates. Every stream port has a two-entry skid buffer, so that
``tready`` and ``tvalid`` come from flops. The units and their latencies in
enabled cycles are listed below for K taps and h = (K - 1) / 2.

.. table:: Pipeline units

   ===============================  ==========================  =========
   Unit                             Module                      Cycles
   ===============================  ==========================  =========
   input skid buffers               ``cfp_stream_slice``        1
   input alignment                  ``cfp_input_align``         1
   axial FIR                        ``cfp_axial_fir``           h + 3
   line buffer and lateral filter   ``cfp_lateral_filter``      3
   persistence                      ``cfp_persistence``         2
   velocity and variance            ``cfp_velocity_variance``   9 - h
   threshold and arbitration        ``cfp_threshold``           1
   output skid buffer               ``cfp_stream_slice``        1
   registers and handshakes         ``cfp_ahb_regs``,
                                    ``cfp_config_sync``
   ===============================  ==========================  =========

The scan converter delays its B-mode and frame tags by a fixed count, so the
latency is fixed, not only bounded. The units above add up to 12 + h + (9 -
h) = 21 cycles from a correlation beat to its pixel's output beat, for every
pixel of a continuous stream. The last h pixels of a line are completed by
the later of the two inputs' last beats of the line, so from the completing
beat the latency is 21 - h for most pixels and at most 21 for those.

The lateral filter's source selection and three 8 x 24 products do not fit
one cycle together with their reduction, so the filter has three stages. The
first selects the sources and takes the 25 partial-product and rounding rows
through three carry-save levels to eight rows, the second reduces these to
two, and the third adds, rounds and saturates. The line buffer still loads
the words of pixel j into its registers before pixel j arrives, so the
selection sees them at the filter input.

The velocity and variance unit receives 9 - h cycles, which is 8 for K = 3
and 7 for K = 5. Its CORDIC takes 12 iterations and its divider 8 quotient
bits, about 20 carry chains of 22 to 26 bits, so seven cycles is the shortest
budget that fits the slow corner. K = 7 would leave six and is not supported.

With eight cycles most stages hold two CORDIC iterations or two divider
levels. The direction of an iteration is the sign of the previous one's y,
so two carry chains and a sign broadcast to 42 bits would lie in series.
Each two-step stage therefore forms the second step for both possible
directions of the first, in carry-save form with one carry chain each, and
the first step's sign only selects. y is held as its sign and its one's
complement magnitude, so that no register output drives a whole row. The
results are the same bits as the plain iterations. At synthesis every
stage of the unit has 5.0 to 6.3 ns of slack at the slow corner against
1.4 to 4.2 ns before, for about 29,000 um2 more (runs/closure.rst).

Settings change only at a frame boundary. The frame-start flag travels with
its pixel, and each unit copies its own settings when that pixel reaches it.
The core copy of the configuration is loaded only while no frame-start pixel
is between input alignment and the threshold unit, so that every unit of one
frame copies the same set.

The committed set reaches the units over a configuration bus rather than in
parallel, because every net between two placement strips must cross an SRAM
column. The bus has 20 nets: a valid bit, a 3-bit word address and 16 data
bits. A load makes ``cfp_config_sync`` send the eight words below on
consecutive cycles, read from the committed set. Each unit keeps the words it
uses in receive registers of its own (``cfp_config_receiver``), which form
the core copy of the configuration, and copies its settings from them at its
frame-start pixel. The last word is taken 8 cycles after the first is sent,
and the load stays pending until then, so input alignment takes no ``tuser``
beat while any receive register can still change. The acknowledge of the
commit handshake rises with the first word and falls only after the last, so
the committed set stays frozen until every unit holds it, also when
``hresetn`` cuts the request short. The bus words are given in the next
table.

.. table:: Configuration bus words

   =======  ============================  ================================
   Address  Bits 15 to 0                  Units that keep it
   =======  ============================  ================================
   0        [10] persist_en,              input alignment, persistence
            [9:0] line_len
   1        axial_coef1, axial_coef0      axial FIR
   2        axial_coef3, axial_coef2      axial FIR (K = 5 only)
   3        lat_w1, lat_w0                lateral filter
   4        persist_w, lat_w2             lateral filter, persistence
   5        var_max, power_min            threshold
   6        [8] color_en, [7:0] wall_min  threshold
   7        bmode_max                     threshold
   =======  ============================  ================================

The receive registers sit behind one clock gate per unit. In ``test_mode``
every gate is open, so each word also selects its own bus cycle on the data
side, and the bus repeats all eight words. The units' copies then follow the
committed set within 9 cycles. The rest of the block's state is not kept in
step, so it needs both resets after ``test_mode`` has been 1 (Huelva-CFP
color-flow post-processor: interface, section 7).

A reset asserts asynchronously and reaches its flops over up to one clock
period, so a register without that reset which samples them on that edge
can take some fields before the reset and some after it. The registers of
this kind were listed from a synthesis of the RTL and judged by reading it.
Only the status snapshot and the committed set could keep such a value
past the reset, and both are built so that it never reaches a read or the
core (interface, sections 6.3 and 7). The next table gives every group.

.. table:: Registers that sample flops cleared by another reset

   ==============================  ==============  ==================================================
   Registers                       Clock, reset    After a capture on the assertion edge
   ==============================  ==============  ==================================================
   status snapshot                 clk, none       captured again when ``rst_n`` fell on the capture
                                                   edge or one of the next four
   committed set                   hclk, none      copied under one ``hrst_n`` flop an edge after the
                                                   decision, with the request an edge later, so a
                                                   partly reset copy is never requested
   AHB data phase, ``hrdata``      hclk, hresetn   cleared no later than their sources and held for
                                                   4 cycles
   configuration bus words         clk, none       rewritten on every edge of the reset, and the
                                                   valid bit is reset
   stream slice words              clk, none       shown only while ``tvalid`` is low, and loaded
                                                   again before it rises
   SRAM inputs                     clk, none       one word may be written wrongly, but the pointers
                                                   restart and no word is read before it is written
                                                   again
   pipeline words, tap and weight  clk, none       rewritten during the reset, since every gate is
   copies                                          open, and used only under a valid bit that is
                                                   reset or after the next frame start
   ==============================  ==============  ==================================================

4  Memories
===========

All eight memories are ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.10 x
416.54 um) behind the wrapper ``cfp_sram_512x32``. Port 0 writes and port 1
reads. Read data leaves after the falling edge, so it has about half a period
to reach its capture flop, which must sit next to the macro's pins. Their use
is given below.

.. table:: Memories

   ===============  ======  ==============================================
   Use              Macros  Organisation
   ===============  ======  ==============================================
   line buffer      4       two slots of 512 x 64 bit, low and high halves
   prefetch FIFO    2       512 x 64 bit, prior frame from ``s_frd_``
   write-back FIFO  2       512 x 64 bit, updated frame to ``m_fwr_``
   ===============  ======  ==============================================

The line buffer holds lines n - 1 and n - 2. The word of pixel j of line n is
written into the slot of line n - 2 after that slot's word j has been read,
and the slots swap at every line. LINE_LEN is at least 16, so a read and a
write of one macro never meet on one address.

The low halves of both slots form one macro column and the high halves
another. Seven of the nine read-address pins of each SRAM lie on or next to
its write side, so each column has its own slot and address registers
(``cfp_line_address``, instances ``u_low_address`` and ``u_high_address``),
which can be placed there. Pixels reach the line buffer in line order, so the
next write position and the read positions one and two beyond it follow from
the last transfer. The read address is the registered position one beyond
when no pixel leaves, two beyond when one leaves, and 1 after a line's last
pixel. The two copies are equal, and a keep attribute stops synthesis from
merging them. In simulation an assertion compares them with each pixel's own
position in the functional mode.

The macro has only a typical view (tt, 1.8 V, 25 C), so its delays and
checks at the slow and fast corners, the half period above included, are
estimates. They are timed with a 10% derate in place of 5%, except the
hold checks, whose negative times a multiplicative derate cannot make
stricter in a form that the sign-off accepts. The view is
characterized for input transitions of at most 0.04 ns, which no approved
buffer meets at the slow corner. Every SRAM input is therefore held to
0.06 ns at the slow corner, where the driving cells are 1.6 to 1.9 times
slower than at typical, so that the inputs stay within the view's range at
its own corner. The view measures slew from 10 to 90% and the cells from 20
to 80%, and the timer reads an SRAM pin's slew in the view's measure, 4/3 of
the driving cell's figure. No approved buffer meets the limit so read, even
beside the macro. A clkinv_8 on the macro's edge does, when a strong stage
beside it drives it (a bufinv_8, or a clkinv_8 on a clock pin). The tree
step therefore gives every SRAM input such an inverter pair of its own,
the clkinv_8 against the macro's halo in front of the pin, and a tied pin
a conb_1 of its own there. Their nets stay out of every later repair, and
the block's own detailed route reaches them; the ECO keeps them out of
its timing repair as well. The project's own check in ``make signoff`` measures
every SRAM input pin of the final layout on extracted parasitics at the slow
corner, in both modes, and fails above 0.06 ns. The sign-off itself judges
these pins against the SDC's 1.0 ns.

5  Size
=======

K is the sizing parameter (3 or 5; 5 planned). The first synthesis counts
cells at K = 5, and K is then set to the supported value whose count is
nearest 36,000. Utilization in this specification is the standard-cell area
at synthesis divided by the core area less the macros, and its target is
45%. The sign-off figure ``utilisation_pct`` counts taps and macros as well
and is reported beside it under its own name. The outline, macro placement
and channels are derived in Huelva-CFP color-flow post-processor: floorplan.

The RTL is frozen at commit 10b2710 with K = 3: 49,796 cells and 342,835 um2
at synthesis, a core of 2098.06 x 1447.04 um and a die of 2118.30 x 1468.80
um (3,111,359 um2), fixed in flow/outline.mk. The configuration bus and the
line buffer's column registers (sections 3 and 4) change the RTL after the
freeze. Synthesis of commit 7e32978 gives 50,095 cells and 344,707 um2, which
is 45.38% of the fixed core less the macros, so the outline still holds.

6  Power grid
=============

met1 follows the rows, met4 straps run north to south and met5 straps run
east to west. The block's supply pins are its met5 straps, which the chip's
grid meets, and the macros join met5 through a macro grid on their met4 pins.
Static IR drop is held to 2% per rail at ss, 1.60 V, with 9 mW for each SRAM
at full rate (an estimate).

7  Clock gates and scan
=======================

Every register bank with an enable is clocked through ``cfp_clock_gate``
(``sky130_fd_sc_hd__sdlclkp_1``), whose test enable is ``scan_en`` or
``test_mode``. The core tree also drives the 16 SRAM clock pins. Six scan
chains within 10% of each other are stitched by location. A chain that passes
from ``hclk`` flops to ``clk`` flops does so once, through a lockup latch. No
chain ends on a synchronizer's first stage.

Both trees are judged on the final layout in both modes. Every pin of a
tree, from the root buffer to the register, gate and SRAM clock pins, must
have at most 150 ps of slew at the typical corner. At every corner, each
register on a path from or to a port timed on a clock must lie within 3% of
the period or 0.5 ns, whichever is larger, of that clock's mean register
arrival. The resulting port-skew limits are listed below.

.. table:: Port skew

   =====  =====  ========  =========
   Clock  Mode   Period    Port skew
   =====  =====  ========  =========
   clk    func   12.5 ns   0.5 ns
   hclk   func   20.0 ns   0.6 ns
   clk    shift  50 ns     1.5 ns
   hclk   shift  50 ns     1.5 ns
   =====  =====  ========  =========

8  Departures from the implementation plan
==========================================

The implementation plan was changed where the reasons below showed it wrong
or left it open.

.. table:: Departures

   =============================  ==============================================  ==============================================
   Item                           Plan                                            Specification and reason
   =============================  ==============================================  ==============================================
   persistence rounding           fraction bits or dithered rounding              step rounded away from zero; it settles
                                                                                  exactly for every weight with no extra bits,
                                                                                  and a deterministic result is bit-exact
                                                                                  against the model
   frame word                     flag and persisted values                       adds a frame parity bit, so that each returned
                                                                                  word is placed in its frame counted from the
                                                                                  last one returned, whenever it arrives; power
                                                                                  keeps 22 bits
   prior after enabling           the first frame after enabling takes itself     the streams run while persistence is off and
   persistence                    as prior                                        carry P = S, so that frame takes the previous
                                                                                  frame, which is the unpersisted image
   supported K                    3 to 9                                          3 and 5; the lateral filter needs three cycles
                                                                                  at the slow corner, so K = 7 would leave six
                                                                                  for the velocity and variance unit, which
                                                                                  its CORDIC and divider do not fit
   AHB reset of the committed     asynchronous                                    defaults loaded synchronously once the
   set                                                                            handshake is idle, so that a load in progress
                                                                                  never sees a change
   =============================  ==============================================  ==============================================
