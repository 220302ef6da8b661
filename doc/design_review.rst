.. ===========================================================================
.. design_review.rst: findings of the plan reviews and their cover
.. ===========================================================================

===================================================
Huelva-CFP color-flow post-processor: design review
===================================================

1  Findings
===========

The implementation plan was reviewed twice against the requirements by
reading, with concrete cases worked through it. Each finding that held is
listed below with its severity, the change made and the test or run that
covers it. Bench runs are named by their plusargs, for example
``test=persist``.

.. table:: Review findings

   ====  =====================================================  ========  =================================================  ==============================
   ID    Failing case                                           Severity  Fix                                                Cover
   ====  =====================================================  ========  =================================================  ==============================
   O1    back-to-back frames: line 0 of frame f + 1 blended     high      line n stands in for n - 1 and n - 2 on line 0, n  test=workload, test=persist
         lines N - 1 and N - 2 of frame f, and after reset                - 1 for n - 2 on line 1 (interface 4.3)
         never-written SRAM words
   O2    one configuration copy at frame start: about 17        high      each unit copies its settings when the frame's     test=commit
         pixels of frame f finished with frame f + 1's set                first pixel reaches it (interface 6.3)
   O3    latency bounded at 18, but the scan converter uses     high      every pixel leaves exactly 21 cycles after its     test=workload, test=gaps
         one fixed count of 21                                            own beat; D = 21 - h from the completing beat
                                                                          (interface 5)
   O4    integer persistence state sticks in a rounding dead    medium    step rounded away from zero, so P reaches S        test=persist
         band (w = 1/16 settles 3 velocity LSB off)                       exactly (interface 4.4)
   L1    a reset of one domain alone broke the toggle commit    high      four-phase handshake; reload of the committed set  test=handshake, test=reset
         handshake and left the core copy stale                           after a core reset (interface 7)
   L2    a write a few cycles after COMMIT tore the core's      high      staging and committed sets, committed frozen       test=commit
         copy                                                             until acknowledge; queued second commit
                                                                          (interface 6.3)
   L3    the frame FIFOs dropped framing, so a core reset mid-  high      frame word carries SOF and frame parity; prior     test=reset, test=persist
         frame offset the prior for ever                                  errors counted and realigned (interface 4.5)
   L4    LINE_LEN = 1 read and wrote one SRAM word on one edge  medium    LINE_LEN is 16 to 512, writes clamp (interface     test=ahb, test=framing
                                                                          6.2)
   B1    outer macro columns on the core edge left 48 met3      high      channel on all four sides of every macro           first global route
         pins without a route
   B2    104 west pins did not fit a 50 um band                 high      pins over the lower 210 um of the west edge        pin placement of the first
                                                                                                                             floorplan
   B3    three-by-three grid leaves 30 to 55 um channels        high      logic of each macro group placed in its channels;  global route of both
                                                                          grid and central spine compared at global route    floorplans
   B4    velocity and variance need about seven cycles, not     high      the unit gets 9 - h cycles; K = 9 not supported    placed timing at the slow
         five, so D = 17 failed at K = 9                                  (specification section 3); two-step stages with    corner, runs spine-19 and
                                                                          one carry chain in series                          spine-20
   B5    the plan's utilization is not ``utilisation_pct``      medium    both figures reported by name                      scripts/utilization.tcl,
                                                                                                                             run spine-18
   B6    at 45% the row channels give each column pair          high      none within the specification: a larger outline    global route of spine-22,
         80.8 um (about 300 tracks) for about 270                         and wider side channels (probes at 35% and 30%     sign-off of spine-26,
         crossing nets, so global route ends at 61,580 of                 left 15,349 and 6,367 of overflow, 4,602 with      probes util-35, util-30,
         overflow                                                         doubled side channels); open in sign-off (runs     util-30w
                                                                          closure, sections 14 and 18)
   N1    a LINE_LEN change with persistence on blended          high      a frame whose LINE_LEN differs has no prior; old   test=persist
         unrelated pixels and then hung on a word that                    words drained without stalling; N(f-1) bounds the
         depended on its own pixel                                        words a frame waits for (interface 4.5)
   N2    a commit in the first cycles of a frame gave its       high      the core loads only while no frame-start pixel is  test=commit, test=align
         units two register sets                                          in flight (interface 6.3)
   N3    after a core reset in mid-traffic the skid buffers     high      unlocked alignment discards each input alone       test=reset, test=align
         left correlation and B-mode two beats apart                      until its ``tuser`` beat (interface 4.1)
   N4    it was open whether a frame without a prior takes      medium    the first frame takes no word; streams run with    test=persist, test=handshake
         read words, so block and DMA could hang or lag                   persistence off (interface 4.5, integration 2)
   N5    an AHB reset during a load changed the committed data  high      committed set not cleared by ``hresetn``;          test=handshake, test=ahb
         inside the core's capture window                                 defaults loaded once the handshake is idle; the
                                                                          snapshot is not cleared by ``rst_n`` (interface
                                                                          7)
   N6    the first AHB access after ``hresetn`` was lost while  high      address phase cleared by ``hresetn`` directly,     test=ahb
         the reset synchronizer released                                  wait states until the synchronized reset ends
                                                                          (interface 7)
   ====  =====================================================  ========  =================================================  ==============================

2  Review of the specification
==============================

The specification that replaced the plan was reviewed in the same way, by
reading the requirements and the specification alone. The findings are
listed below with the change that followed.

.. table:: Specification review findings

   ====  =====================================================  ========  =================================================  ==============================
   ID    Failing case                                           Severity  Fix                                                Cover
   ====  =====================================================  ========  =================================================  ==============================
   S1    a DMA that waits for frame f's first word before       high      DMA obligations stated (integration 2); no change  none: a property of the DMA
         returning frame f - 1, or that stops taking ``m_fwr``            of the block
         while ``s_frd`` is full, hangs the block
   S2    a dropped B-mode beat slipped correlation and B-mode   high      a non-starting error pixel leaves its ``tuser``    test=align
         by one frame for ever; a frame restarted mid-line was            beat in place (interface 4.1)
         lost
   S3    after a core reset an old frame starting with SOF and  high      the DMA is reset or flushed with ``rst_n``         none: a property of the DMA
         PAR = 0 is taken as frame 0                                      (integration 2)
   S4    B-mode priority tests line n's echo while the color    high      no change: the block has no memory for a B-mode    none
         is centred on line n - 1                                         line, as the plan accepts; stated in integration
                                                                          1
   S5    after a short frame or an error, the next frame start  high      stated as a hold of the pipeline (interface 4.5);  test=persist
         discards the leftover words while holding the                    normal streams never leave words over
         pipeline
   S6    leftover words of frame f - 2 were taken as a lost     medium    the lost-first-word rule waits for a word of       test=persist
         first word and cost a frame of persistence                       frame f - 1 (interface 4.5)
   S7    frames shorter than the pipeline kept a frame-start    medium    alignment takes no ``tuser`` beat while a load is  test=align
         pixel in flight, so a commit never completed                     pending (interface 4.1)
   S8    a STATUS read directly after COMMIT could read         medium    read-after-write returns the register's value      test=ahb
         COMMIT_PENDING = 0                                               after the write (interface 6.1)
   S9    an AHB reset during the core's reload left the         medium    the reload request is a level held until the load  test=handshake
         outcome open                                                     is done (interface 7)
   S10   staging writes made right after ``hresetn`` could be   medium    a COMMIT before the default load is copied after   test=ahb
         overwritten by the default load                                  it (interface 7)
   S11   the ERROR rules across a core reset contradicted each  medium    the first snapshot after a core reset is marked    test=reset
         other                                                            and compared with zero (interface 6.3)
   S12   the first pixel's wait was missing from the enable     low       enable conditions and single counting stated       test=persist
         conditions; one word could count twice                           (interface 4.5, 5)
   S13   read-after-write was ambiguous for clamped, W1C and    low       as S8                                              test=ahb
         read-only registers
   S14   the completing beat was undefined with B-mode gaps     low       the later of the two inputs' beats (interface 5)   test=gaps
   S15   the floorplan was not in the plan                      low       derived in the floorplan document                  placement runs in runs/
   ====  =====================================================  ========  =================================================  ==============================

3  Review of the distributed floorplan
======================================

The floorplan of five placement strips (floorplan document, sections 3 to
7) was reviewed twice by reading. The first review (F1 to F5) read the
plan's arrangement against the requirements and the spine's measured
figures. The second (D1 to D10) read the floorplan document alone against
the requirements and the SRAM and technology LEFs, with the budgets
recomputed, before the first judged run. The findings and their cover are
listed below.

.. table:: Floorplan review findings

   ====  =====================================================  ========  =================================================  ==============================
   ID    Failing case                                           Severity  Fix                                                Cover
   ====  =====================================================  ========  =================================================  ==============================
   F1    the plan's starting assignment left 328,000 um2 for    high      area budget per strip; alignment, slices and the   strip_regions report of each
         S1 and S3, 139% of their area                                    axial FIR in S0, the velocity unit cut after its   run (runs strips, section 3)
                                                                          third stage, FIFO control with its read side
   F2    column 0 carried about 195 nets against about 253      high      configuration over a 20-net bus into a staging     crossing counts of strips-1
         tracks, more with any unit moved into S0                         copy per unit; a read-address register per line-   and strips-2; bench, coverage
                                                                          buffer column on its write side                    and mutants
   F3    registers on both sides of a crossing add two or       medium    no register added; the receiving stage takes the   test=workload (21 cycles);
         three cycles to a latency that sums to 21                        wire                                               placed slack of each run
   F4    the copied grid left the chip no met5 track and took   high      met5 pairs at 27.2 um on the SRAMs' lower bars,    sign-off IR of strips-5:
         a fifth of each strip's vertical tracks                          at most two met4 pairs a strip                     0.48% (7.66 mV) of 2%
   F5    a variant clean at placement is not shown to route;    medium    judged by global route after the tree, then        runs strips-3 to strips-5:
         the spine's overflow grew from 23,571 to 61,580                  detailed routing                                   none routes (97,288 at 45%)
   D1    the crossing budget fails at all four columns, and     high      counts after the bus printed by the flow (158,     runs strips-2 and strips-3
         the configuration fix is not counted                             191, 164, 155); channel buffers with a room per
                                                                          channel; the 8-bit bus is not taken, because the
                                                                          20-net bus already brings column 0 under budget
   D2    the staging copies and an address register push the    medium    the 122-bit core copy is removed, the bus reads    synthesis of strips-2: 50,098
         utilization past the 0.5-point check                             the committed set                                  cells, 45.38%
   D3    the drop estimate spreads the SRAM current over 53     medium    none: the estimate is kept as a plan figure and    sign-off IR of strips-5:
         pairs, while it enters on two pairs per SRAM                     the sign-off's IR decides                          0.48% (7.66 mV)
   D4    the strip table cannot be built from 4 um halos at     medium    the strip edges come from the placed macros by     strip_regions report, floor-
         the site grid; S1 overlaps column 0                              query (flow/strips.tcl), the table from the run    plan section 4
   D5    the south-pin coordinates are missing, and centring    medium    each strip's groups are centred together and a     pins.tcl; floorplan section 6
         each interface runs m_color off the die                          group that meets the one before moves east         from the run
   D6    no scan plan; chain legs across columns uncounted      medium    chains stitched by location after placement (six   scan_stitch report; shift
                                                                          of 755 to 757); their legs are counted in the      simulation of each database
                                                                          placed crossings
   D7    no clock structure for 16 SRAM clock pins across five  medium    none yet beyond the flow's own tree; the slot 1    strips-5: clk skew 1.60 ns,
         strips                                                           SRAMs' clk1 pins reach 13.6 ns of slew             open in signoff/pending
   D8    a configuration net from S0 to S4 runs 1.9 to 2.6 mm,  low       the bus is a registered transfer with a whole      placed slack of each run
         past the 1.6 mm of the latency budget                            cycle; channel buffers repeat every crossing
   D9    met5 pairs sit half a pitch off the met5 tracks, so    low       none yet: the SRAM row snap follows the strap      open
         the chip keeps five tracks a gap, not six                        offset, and moving both is left to the next
                                                                          floorplan change
   D10   section 3 misplaced addr1[2:6], and a write-side       low       section 3 corrected; addr1[0:1], csb1 and clk1     floorplan section 3
         register cannot drive addr1[0:1] and csb1                        stay on the read side and are driven from there
   ====  =====================================================  ========  =================================================  ==============================

4  Review of the fallback floorplan
===================================

The spine on the fallback outline of 25% (floorplan document, sections 1
to 9) was reviewed by reading the floorplan document alone against the
requirements and the SRAM and technology LEFs, with the budgets and the
supply grid recomputed, after the probes and before the build on it. The
findings and their cover are listed below. Where the cover is a run, its
figures are in runs/fallback.rst and signoff/pending.

.. table:: Fallback floorplan review findings

   ====  =====================================================  ========  =================================================  ==============================
   ID    Failing case                                           Severity  Fix                                                Cover
   ====  =====================================================  ========  =================================================  ==============================
   E1    the SRAMs' current enters through the strap on each    high      none before the build: the estimate stays a plan   sign-off IR of fallback-2:
         row's lower vccd1 bar (22.5 mA a strap), so a grid               figure and the sign-off's IR decides, as on        
         model gives 32.7 mV against 32 mV, and a via4 of one             strips-5 (0.48% with the same feed); a pair on     0.24% (3.87 mV); the via4
         cut where a pair-channel strap crosses carries 5 mA              the upper bars is the next change if it fails      current is not judged, open
   E2    the channel buffers cost the outer SRAMs' half-cycle   high      the outer edge channels are blocked and the SRAM   fallback-2: SRAM read +0.16 ns
         read 6.1 ns at global route (sb25w -4.76 ns against              outputs get channel buffers too (probe ob25), so   at global route, setup met in
         su25w +1.38 ns)                                                  each read bus leaves its SRAM through a buffer in  every sign-off corner
                                                                          a row channel; repair on the guides does the rest
   E3    the channel room counts the met1 tracks under the      medium    the room is marked as an estimate (floorplan       38 of global-route overflow
         rails, 19% too high (about 3.1 tracks per micron)                section 5); the committed row heights differ       after repair on fallback-2
                                                                          from the probe's, so the build is the judge
   E4    no step sets or measures the arrival at the SRAM       medium    the latency balancing brings each SRAM pin to      sign-off slack of every SRAM
         clock pins once they are taken off the tree                      the registers' mean arrival (flow/cts.tcl), and    path with propagated clocks
                                                                          the sign-off times every SRAM path
   E5    section 3 left out that most read-address pins lie     low       section 3 completed; the column address            floorplan section 3
         on or near the write side                                        registers of appendix A.2.5 stay
   E6    with a tap only at the outer end of a row, cells in    medium    the document left out the taps every 28 um that    DRC of the sign-off on
         the side channels lie up to 44 um from a tap                     flow/tapcell.tcl places along every row;           fallback-2
                                                                          section 4 corrected
   E7    the scan chains are not counted in the crossing        medium    none: the chains are stitched by location after    global route and detailed
         budget, and their legs across columns get no channel             the channel buffers (six chains within 10%), so    routing of fallback-2; open
         buffer                                                           their legs are routed as they fall
   E8    the gap table placed staging flops in the pair         low       table corrected: the pair channels carry the       floorplan section 4
         channels, which soft blockages keep free                         write buses and buffers
   E9    the met5 lattice lies 0.7 of a track off the met5      low       none yet, as D9: moving the lattice moves the      open
         tracks, so the chip keeps five tracks a gap, not six             SRAM rows with it
   E10   the spine and edge channels hold the placed cells at   low       none: the specification's 45% is the starting      placement density of
         48% on average, up to 56% in the spine                           utilization of the core less the macros, not a     fallback-2
                                                                          density limit
   ====  =====================================================  ========  =================================================  ==============================
