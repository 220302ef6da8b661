.. ===========================================================================
.. interface.rst: ports, formats, registers and resets of cfp_top
.. ===========================================================================

=====================================================
Huelva-CFP color-flow post-processor: interface
=====================================================

1  Overview
===========

``cfp_top`` takes, for every pixel, one correlation beat (lag-zero power R0
and lag-one autocorrelation R1) and one B-mode echo beat, and returns one
32-bit color pixel. R0 and R1 pass an axial FIR, a three-line lateral filter
and a first-order persistence filter before velocity and variance are
computed. The persisted frame leaves on a frame-write stream and returns one
frame later on a frame-read stream. The core runs on ``clk`` (80 MHz) and the
AHB-Lite register file on ``hclk`` (50 MHz), which is asynchronous to it.
The two clocks may have any ratio up to 1:4 either way.

The axial kernel length K is the parameter ``AXIAL_TAPS`` of ``cfp_top``.
The RTL supports K = 3 and 5, and h = (K - 1) / 2 below is its half length.
K = 7 and longer kernels are not supported. The fixed latency of section 5
leaves the velocity and variance unit 9 - h cycles, and the six or fewer
that K = 7 would leave do not fit its CORDIC and divider at the slow corner.

All numbers in this document are two's complement where a field is called
signed. ``>>>`` is an arithmetic shift right (rounding towards minus
infinity), ``sat(v, lo, hi)`` clamps v to [lo, hi].

2  Ports
========

The ports are listed below by interface. Every stream follows the AXI4-Stream
handshake: a beat transfers on a rising ``clk`` edge at which ``tvalid`` and
``tready`` are both high.

.. table:: Stream ports

   ===================  =====  =========  ==========================================
   Port                 Width  Direction  Function
   ===================  =====  =========  ==========================================
   s_corr_tdata         64     in         correlation word (section 3.1)
   s_corr_tvalid        1      in
   s_corr_tready        1      out
   s_corr_tlast         1      in         last beat of a line
   s_corr_tuser         1      in         first beat of a frame
   s_bmode_tdata        16     in         B-mode echo amplitude, unsigned
   s_bmode_tvalid       1      in
   s_bmode_tready       1      out
   s_bmode_tlast        1      in         last beat of a line
   s_bmode_tuser        1      in         first beat of a frame
   s_frd_tdata          64     in         prior frame word (section 3.3)
   s_frd_tvalid         1      in
   s_frd_tready         1      out
   m_fwr_tdata          64     out        updated frame word (section 3.3)
   m_fwr_tvalid         1      out
   m_fwr_tready         1      in
   m_color_tdata        32     out        color pixel (section 3.2)
   m_color_tvalid       1      out
   m_color_tready       1      in
   m_color_tlast        1      out        last pixel of a line
   m_color_tuser        1      out        first pixel of a frame
   ===================  =====  =========  ==========================================

.. table:: Clock, reset, test and AHB-Lite ports

   ===================  =====  =========  ==========================================
   Port                 Width  Direction  Function
   ===================  =====  =========  ==========================================
   clk                  1      in         core clock, 80 MHz
   rst_n                1      in         core reset, active low, asynchronous
   hclk                 1      in         AHB-Lite clock, 50 MHz
   hresetn              1      in         AHB-Lite reset, active low, released on
                                          a rising ``hclk`` edge
   hsel                 1      in
   haddr                12     in         byte address
   htrans               2      in
   hwrite               1      in
   hsize                3      in
   hready               1      in
   hwdata               32     in
   hrdata               32     out
   hreadyout            1      out
   hresp                1      out
   scan_en              1      in         scan shift enable
   test_mode            1      in         0 in functional operation
   scan_in              6      in         scan chain inputs
   scan_out             6      out        scan chain outputs
   ===================  =====  =========  ==========================================

Every output except ``scan_out`` comes from a flip-flop. In the functional
mode ``scan_en`` and ``test_mode`` are held low.

3  Data formats
===============

3.1  Correlation word
---------------------

The correlation word holds three fields.

.. table:: Correlation word

   =======  ======  ========  ==================================
   Bits     Name    Type      Meaning
   =======  ======  ========  ==================================
   [19:0]   R1RE    signed    real part of the lag-one term
   [39:20]  R1IM    signed    imaginary part of the lag-one term
   [63:40]  R0      unsigned  lag-zero power
   =======  ======  ========  ==================================

3.2  Color pixel
----------------

The color pixel is formed by the threshold unit (section 4.7).

.. table:: Color pixel

   =======  ========  ========  =======================================================
   Bits     Name      Type      Meaning
   =======  ========  ========  =======================================================
   [7:0]    VEL       signed    velocity, -128 to 127 over -pi to pi; 0 when FLAG is 0
   [15:8]   VAR       unsigned  variance, 255 for 1.0; 0 when FLAG is 0
   [23:16]  PCODE     unsigned  power code, 8 x log2 of the persisted R0
   [24]     FLAG      bit       1 when the pixel is shown in color
   [31:25]  --        zero
   =======  ========  ========  =======================================================

3.3  Frame word
---------------

One frame word is written for every pixel, in pixel order, and the same words
come back one frame later. The frame word is the block's own format.

.. table:: Frame word

   =======  ======  ========  =========================================================
   Bits     Name    Type      Meaning
   =======  ======  ========  =========================================================
   [21:0]   P0      unsigned  persisted power, in units of 4 R0 LSB
   [41:22]  PIM     signed    persisted R1 imaginary part
   [61:42]  PRE     signed    persisted R1 real part
   [62]     PAR     bit       parity of the frame number since the last core reset
   [63]     SOF     bit       1 on the first word of a frame
   =======  ======  ========  =========================================================

The first frame after a core reset has frame number 0, so its words carry
PAR = 0.

4  Pixel path
=============

4.1  Input alignment
--------------------

Each input has a two-entry skid buffer. The alignment unit joins one
correlation beat and one B-mode beat into one pixel. It keeps the pixel
position x (0 to LINE_LEN - 1) and a locked state.

* Unlocked (after core reset or a framing error): each input is read and its
  beats are discarded, separately, until a beat with ``tuser`` = 1 is at its
  head. When both heads have ``tuser`` = 1 the unit locks, and the two beats
  are the first pixel of a frame. The unit copies LINE_LEN from the core
  configuration at that beat.
* Locked: a pixel is formed when both inputs have a beat. Its framing is
  correct when the two beats agree on ``tlast`` and on ``tuser``, ``tlast`` =
  1 exactly at x = LINE_LEN - 1, and ``tuser`` = 1 only at x = 0. A ``tuser``
  beat at x = 0 starts a new frame and copies LINE_LEN again.
* A pixel whose framing is not correct is a framing error. It is passed on as
  the last pixel of its line, the framing error count is incremented, and the
  unit unlocks. The pixel starts a frame only when it is the locking pixel or
  both beats have ``tuser`` = 1 at x = 0. When the error pixel does not start
  a frame, a beat of it with ``tuser`` = 1 is left at its input's head, so
  that the next lock starts at that beat. A beat of one input alone is never
  discarded while locked.
* While the core has a configuration load pending, the unit takes no
  ``tuser`` beat, so that a load is never delayed for ever by frames shorter
  than the pipeline. The load stays pending until every unit holds the new
  set (section 6.3). This delays a frame start by at most 28 cycles of the
  pipeline enable after a commit.
* A line whose last beat has not arrived keeps its last h pixels in the
  axial FIR until it does.

LINE_LEN is 16 to 512. The lines of a frame are numbered from 0 at the
``tuser`` beat. A line ended by a framing error can be shorter than LINE_LEN,
down to one pixel, and the next pixel then starts a frame.

4.2  Axial FIR
--------------

The axial FIR is a symmetric K-tap filter along the line, applied alike to
R1RE, R1IM and R0. The taps are AXIAL_COEF0 (centre) to AXIAL_COEFh, each
an 8-bit unsigned value. For pixel j of a line of length L:

.. code-block:: text

   acc  = C0 * x[j] + sum over k = 1..h of Ck * (x[j-k] + x[j+k])
   y[j] = sat((acc + 128) >>> 8, lo, hi)

where x[i] for i < 0 is x[0] and for i > L - 1 is x[L-1] (edge samples
replicated), lo and hi are -2^19 and 2^19 - 1 for R1RE and R1IM, and 0 and
2^24 - 1 for R0. A line ended by a framing error has L equal to its pixel
count.

After a line's last beat the window moves on every cycle of the pipeline
enable for h cycles, whether or not new beats arrive, so that the last h
pixels of a line never wait for the next line.

4.3  Line buffer and lateral filter
-----------------------------------

The axial output A(n, j) of line n is written to the line buffer, which
holds the two previous lines. The lateral filter forms, per component,

.. code-block:: text

   acc      = W0 * A(n, j) + W1 * B1 + W2 * B2
   out(n,j) = sat((acc + 128) >>> 8, lo, hi)

with the same lo and hi as the FIR, where W0, W1 and W2 are LAT_W0 to LAT_W2
(8-bit unsigned), and

.. table:: Lateral sources

   ================  ==============  ==============
   Line in frame     B1              B2
   ================  ==============  ==============
   0                 A(n, j)         A(n, j)
   1                 A(n-1, j)       A(n-1, j)
   2 and later       A(n-1, j)       A(n-2, j)
   ================  ==============  ==============

so no frame reads lines of an earlier frame or a word that was never
written. Each output pixel belongs to line n and keeps line n's B-mode beat.
With symmetric weights the color is centred one line behind the B-mode.

4.4  Persistence
----------------

For each component the persistence filter computes, with w = PERSIST_W + 1
(1 to 256),

.. code-block:: text

   e = S - Pp
   d = (w * e + (e > 0 ? 255 : 0)) >>> 8
   P = Pp + d

where S is the lateral output and Pp the prior value. This rounds the step
away from zero, so that P reaches S exactly for every weight: whenever
S differs from Pp, P moves by at least one LSB towards S and never past it.
R1RE and R1IM are filtered at 20 bits. Power is filtered at 22 bits, with
S0 = S_R0 >> 2, and the estimator receives R0p = P0 x 4.

When CTRL.PERSIST_EN is 0, or the pixel has no prior (section 4.5), P = S.
The frame word of every pixel is written in both cases.

4.5  Prior frame alignment
--------------------------

Frame f (counted from 0 at core reset) takes its prior from frame f - 1:
word i of frame f - 1 is the prior of pixel i of frame f. The frame memory
must return every frame that the block wrote since its last core reset, in
order and each from its word 0 (integration, section 7).

The frame that a returned word belongs to follows from the returned words
alone, and never from the cycle in which a word arrives. The block keeps r,
the frame of the last word that it has taken or dropped, which is -1 after a
core reset. A word whose PAR equals r mod 2 belongs to frame r, and any other
word to frame r + 1. A word of frame r + 1 with SOF = 0 shows that the first
word of that frame was lost, and the prior error count is then incremented
once for the frame.

Let N(f-1) be the number of words written for frame f - 1. Frame f is
eligible for a prior when f >= 1, its LINE_LEN equals that of frame f - 1,
and N(f-1) is below 2^20 - 1.

* At the first pixel of an eligible frame, the words of frames before f - 1
  are dropped, one a cycle, and the first word of frame f - 1 decides,
  waiting where none is present. With SOF = 1 the frame is in prior mode and
  the word is the prior of pixel 0. With SOF = 0 the frame has no prior.
* In prior mode, pixel i (1 <= i < N(f-1)) takes the next word as its prior,
  waiting where none is present. Any word other than a word of frame f - 1
  with SOF = 0 is a prior error: the count is incremented, the word is kept,
  and the rest of the frame has no prior.
* A frame that is not eligible has no prior. While a frame has no prior, and
  after its pixel N(f-1) - 1, the words of frame f - 1 and of the frames
  before it are dropped as they arrive, without holding the pipeline. This
  includes words left over from a frame longer than the one after it.
* Words of frame f and later frames are kept for the frames that follow.
* One word increments the prior error count at most once.

The first pixel of an eligible frame, and a pixel in prior mode, whose word
has not arrived hold the pipeline. Where a frame is shorter than the one
before it and the next frame is eligible, the words left over are dropped at
the next frame's first pixel, which holds the pipeline for as many cycles as
there are such words still to drop. No pixel of the first frame after a
core reset has a prior.

Words of a frame that was in flight at a core reset may still be returned
after it. Those with PAR = 1 belong to frame -1 and are dropped during frame
0. The first word with PAR = 0 is taken as frame 0's, so an old word with
SOF = 0 and PAR = 0 that arrives before frame 0's first word counts one prior
error, and frame 1 has no prior. A return that starts in the middle of frame
0 does the same. A frame left from before the reset that starts with SOF = 1
and PAR = 0 cannot be told from frame 0, so the frame memory must not start a
new frame of old words after a core reset. A return that leaves out a whole
frame stalls the block. The block counts up to 65,535 frames started after
frame r, so the frame memory must not hold back more frames than that.

The frame rules and the stream handshakes are the same when CTRL.PERSIST_EN
is 0: the prior words are taken and dropped alike, and only the arithmetic
ignores them.

4.6  Velocity, variance and power code
--------------------------------------

The inputs are the persisted re = PRE, im = PIM and R0p. Velocity comes from
a CORDIC in vectoring mode with 12 iterations on 22-bit signed x and y and a
16-bit angle z, in units of 2 pi / 65536:

.. code-block:: text

   if re < 0:  x = -re, y = -im, z = 32768
   else:       x =  re, y =  im, z = 0
   for i in 0..11:
       if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
       else:      x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
   VEL = ((z + 128) mod 65536) >> 8, taken as an 8-bit signed value

with A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5
(round(atan(2^-i) x 65536 / 2 pi)); z wraps modulo 65536 and the new x and
y of one iteration both use the old values. The magnitude is m = x after
iteration 11. Variance and the power code are

.. code-block:: text

   R0k   = (R0p * 26981) >> 14
   q     = 255                         if R0k = 0
           min(255, (255 * m) / R0k)   otherwise (integer division)
   VAR   = 255 - q
   PCODE = 0                           if R0p = 0
           8 * e + t                   otherwise

where 26981 / 16384 is the CORDIC gain, e is the position of the leading one
of R0p (0 to 23) and t is the three bits below it, zero-filled where e < 3.

The arithmetic shifts make VEL coarse for small vectors: for \|R1\| below
about 128 it can be 26 LSB from the true angle, and R1 = 0 gives VEL = 71.
The gain constant is slightly above the true gain of 1.646760, so VAR reads 0
or 1 where \|R1\| = R0. Such pixels are normally removed by POWER_MIN.

4.7  Threshold and arbitration
------------------------------

A pixel is shown in color (FLAG = 1) when all of these hold: CTRL.COLOR_EN
is 1, PCODE >= POWER_MIN, VAR <= VAR_MAX, abs(VEL) >= WALL_MIN (abs(-128) is 128)
and the pixel's B-mode echo <= BMODE_MAX. A strong echo therefore gives the
B-mode image priority. When FLAG is 0, VEL and VAR are sent as 0 and PCODE as
computed. ``m_color_tlast`` and ``m_color_tuser`` repeat the pixel's line end
and frame start.

5  Timing of the pixel path
===========================

The pipeline advances on one registered enable, which drops when the color
output or the frame-write buffer cannot take a pixel, or when a pixel that
needs a prior word lacks it (section 4.5). A gap on the correlation or B-mode input does not
stop the pipeline.

In a continuous stream (both inputs valid in every cycle and every output
ready), every pixel leaves ``m_color`` exactly 21 cycles after its
correlation beat: a beat that transfers on edge E leaves on edge E + 21. With
gaps, a pixel leaves at most 21 cycles after the beat that completes its
kernel. Since a pixel is formed only when both inputs have delivered their
beats, the completing beat is the later of the correlation and B-mode beats
j + h, and for the last h pixels of a line the later of the two inputs' last
beats of the line.
Frame-start holds (section 4.5) and commits (section 4.1) add to these
figures.
The throughput is one pixel per cycle.

The write-back buffer holds 512 frame words and the prefetch buffer 512.
``m_fwr`` carries the words in pixel order with no fixed latency.

6  Registers
============

6.1  Access
-----------

The register file is an AHB-Lite slave on ``hclk``. Only 32-bit accesses
(``hsize`` = 2) to word addresses are served. Any other size, and a word
access with ``haddr[1:0]`` other than 0, gets a two-cycle ERROR response and
changes nothing. IDLE and BUSY transfers get OKAY with no data phase. An address not listed reads 0
and ignores writes, with OKAY. The slave adds no wait state in normal
operation. A read that directly follows a write returns the value that the register
holds after that write, for every register: a LINE_LEN write of 5 reads back
16, and a STATUS read directly after a COMMIT write shows COMMIT_PENDING = 1.

6.2  Register map
-----------------

Writes to the configuration registers go to a staging set. A write to
COMMIT copies the staging set to the committed set, which the core then
loads (section 6.3). Reads return the staging value.

.. table:: Register map

   ======  =============  ======  ==========  ==============================================
   Offset  Name           Access  Reset       Fields
   ======  =============  ======  ==========  ==============================================
   0x000   ID             RO      0x0CF0KK01  [15:8] K, [7:0] revision 1
   0x004   CTRL           RW      0x00000003  [0] COLOR_EN, [1] PERSIST_EN
   0x008   COMMIT         WO      --          write with [0] = 1 requests a commit, reads 0
   0x00C   STATUS         RO      0x00000000  [0] COMMIT_PENDING, [1] COMMIT_QUEUED,
                                              [2] CORE_READY, [3] LOCKED
   0x010   ERROR          RW1C    0x00000000  [0] FRAMING, [1] PRIOR
   0x014   FRAME_COUNT    RO      0x00000000  [15:0] frames started since core reset
   0x018   ERROR_COUNT    RO      0x00000000  [7:0] framing errors, [15:8] prior errors
   0x020   AXIAL_COEF0    RW      table 6.4   [7:0]
   0x024   AXIAL_COEF1    RW      table 6.4   [7:0]
   0x028   AXIAL_COEF2    RW      table 6.4   [7:0]; reserved for K = 3
   0x02C   AXIAL_COEF3    RW      table 6.4   [7:0]; reserved
   0x040   LAT_W0         RW      0x00000040  [7:0]
   0x044   LAT_W1         RW      0x00000080  [7:0]
   0x048   LAT_W2         RW      0x00000040  [7:0]
   0x050   PERSIST_W      RW      0x0000003F  [7:0], weight (PERSIST_W + 1) / 256
   0x060   POWER_MIN      RW      0x00000000  [7:0]
   0x064   VAR_MAX        RW      0x000000FF  [7:0]
   0x068   WALL_MIN       RW      0x00000000  [7:0]
   0x06C   BMODE_MAX      RW      0x0000FFFF  [15:0]
   0x070   LINE_LEN       RW      0x00000200  [9:0]; a written 32-bit value below 16
                                              stores 16, above 512 stores 512
   ======  =============  ======  ==========  ==============================================

Unlisted bits read 0. A reserved register reads 0 and ignores writes.

6.3  Commit and status handshakes
---------------------------------

A write to COMMIT when no commit is pending copies the staging set to the
committed set on the next ``hclk`` edge and sets COMMIT_PENDING. The
committed set is then frozen until the core has acknowledged the load and the
four-phase handshake has returned to idle, which clears COMMIT_PENDING.

* Staging writes while a commit is pending are accepted and do not change
  the committed set.
* A COMMIT write while the handshake is busy with a reload, or within the
  settle time after a reset (section 7), sets COMMIT_PENDING at once, and the
  staging set is copied when the handshake is idle.
* A COMMIT write while one is pending sets COMMIT_QUEUED. When the pending
  commit ends, the staging set of that moment is committed and COMMIT_QUEUED
  clears, and COMMIT_PENDING stays 1 throughout. Further COMMIT writes while one is queued change nothing.
* The core loads the committed set only while no frame's first pixel is
  between input alignment and the threshold unit. The load passes the set to
  the units in 8 ``clk`` cycles, and input alignment takes no ``tuser`` beat
  until the load has ended. Each unit copies its settings when a frame's
  first pixel reaches it, so every pixel of a frame uses one register set.

Status returns by a second four-phase handshake that the register file
repeats continuously, also while the core is in reset. Each snapshot carries
FRAME_COUNT, the two error counts, CORE_READY and LOCKED. The core watches
``rst_n`` through a synchronizer. It captures a snapshot only when
``rst_n`` has not fallen on the last three ``clk`` edges, acknowledges it 5
cycles later, and captures it again instead if ``rst_n`` has fallen on the
capture edge or on one of the four edges after it. A capture that a core
reset's assertion has reached in part is therefore never returned. The age
of the snapshot that a read returns, from its capture to the ``hclk`` edge
that ends the read's address phase, is at most 11 ``hclk`` cycles plus 12
``clk`` cycles, and 8 ``clk`` cycles more while a fall of ``rst_n`` delays a
capture. This allows one extra cycle for a late-resolving first stage at
each of the five synchronizer passes between two snapshots. In simulation,
where no stage resolves late, the bound is 8 ``hclk`` cycles plus 10 ``clk``
cycles, and 18 ``clk`` cycles around a fall of ``rst_n``. After an AHB reset
these fields read their reset values until the first snapshot arrives.

FRAME_COUNT and the error counts wrap modulo 2^16 and 2^8 and restart from 0
at a core reset. ERROR.FRAMING and ERROR.PRIOR are set when a snapshot shows
a count other than the snapshot before. Snapshots taken during a core reset
and the first one after it, which the core marks, are compared with zero
instead. A write of 1 clears a bit, and a count that rises on the same edge
sets it again. The first snapshot after an AHB reset sets no error bit.

6.4  Axial tap defaults
-----------------------

The reset values of the axial taps depend on K. Each set has a gain of one.

.. table:: Axial tap reset values

   ===  ===========  ===========  ===========  ===========
   K    AXIAL_COEF0  AXIAL_COEF1  AXIAL_COEF2  AXIAL_COEF3
   ===  ===========  ===========  ===========  ===========
   3    128          64           0            0
   5    96           64           16           0
   ===  ===========  ===========  ===========  ===========

7  Resets
=========

Both resets assert asynchronously. Each is released through a two-flop
synchronizer in its own domain, except the AHB-Lite address-phase capture,
which is cleared by ``hresetn`` directly.

.. table:: Reset lengths and effects

   =========  =======================  =====================================================
   Reset      Minimum length           Effect of this reset alone
   =========  =======================  =====================================================
   rst_n      4 ``clk`` cycles         clears the pipeline, line-buffer and FIFO pointers,
                                       the alignment lock, counters and the core copy of the
                                       configuration; every stream ``tready`` and ``tvalid``
                                       is low from the assertion until the reload starts
   hresetn    4 ``hclk`` cycles        returns the staging set to its defaults; the core
                                       keeps its copy until the next commit
   =========  =======================  =====================================================

Both clocks run during a reset.

* When ``rst_n`` ends, the core requests a reload, the register file sends
  the committed set through the commit handshake, and the core accepts no
  beat on any stream before the load starts, and no ``tuser`` beat before it
  has ended (section 6.3). STATUS.CORE_READY shows the start. The request is
  a level that stays up until the load starts, so a reload cut off by
  ``hresetn`` is served again after the settle time, with the committed set
  of that moment. A load that has started ends with the set it started
  with. When ``hresetn`` falls less than 10 ``clk`` cycles after ``rst_n``
  rises, the reload carries either the committed set or the defaults.
* ``hresetn`` clears the request of the commit handshake at once. The
  committed set is not cleared by the reset. A commit whose copy or
  request the assertion meets is dropped, and the core keeps the set that
  it holds. Each side starts no handshake
  for 7 cycles of its own clock after its synchronized reset ends, so that an
  acknowledge of a request cut off by the reset has time to arrive. The
  committed set is then loaded with the defaults on the first ``hclk`` edge
  at which the handshake's request and acknowledge are both low, so a load
  that the core is making at the reset never sees a change. The settle time
  covers the clock ratios of section 1.
* The status handshake and the core's snapshot register are not cleared by
  ``rst_n``, so the core answers every request during a core reset and the
  data of a snapshot stays stable while the register file takes it.
* STATUS.CORE_READY is read from the last snapshot, so it can still show 1
  for up to the snapshot age of section 6.3 after ``rst_n`` falls. A later
  read before ``rst_n`` rises shows CORE_READY and LOCKED at 0, and
  FRAME_COUNT and ERROR_COUNT at 0.
* An AHB-Lite transfer whose address phase falls on the first or second
  ``hclk`` edge after ``hresetn`` rises is captured, and ``hreadyout`` stays
  low until the synchronized reset has ended. The transfer then completes
  normally.
* With both resets together, the committed set takes its defaults and the
  core loads them when both have ended. A COMMIT written before the default
  load is copied after it, so staging writes made right after ``hresetn``
  are never lost.
* In ``test_mode`` the synchronizers are bypassed and every clock gate is on.
  After ``test_mode`` has been 1, the state of the block is not defined until
  both resets have been applied.
