run,floorplan,stage,setup_wns_slow_ns,setup_tns_slow_ns,setup_wns_fast_ns,hold_wns_ns,sram_read_slack_ns,overflow,drc,cell_area_um2,cells,note
synth-stock,,synthesis,-11.99,,,,,,,316481,30700,"kit adder map, ABC speed script; clk group at the slow corner, wire-load models, ideal clocks"
synth-speed,,synthesis,-5.54,,,,,,,341213,42123,"no adder map, ABC speed script"
synth-area,,synthesis,-0.98,,,,,,,325577,51788,"no adder map, ABC area script (chosen)"
synth-noabc,,synthesis,-0.97,,,,,,,370816,64243,as synth-area with SYNTH_ARGS = -noabc
grid-1,grid,global route (probe),-11.004,-3849.048,3.149,0.132,-1.288,378410,,430032,62143,"3x3 R0, first placement"
spine-1,spine,global route (probe),-6.179,-1862.404,3.396,0.077,0.558,95606,,398726,60960,"R90/R270 columns, spine 239 um, pins at 1.84 um"
spine-2,spine,global route (probe),-7.486,-1880.858,3.704,0.131,0.335,87777,,390620,59820,"spine-1 with even spreading (no routability inflation), pins within the spine"
spine-3,spine,global route (probe),-10.65,-1875.73,3.466,-0.325,0.939,109715,,398443,61017,"spine-2 with outer columns mirrored, prefetch inner, edge and row channels blocked"
spine-4,spine,global route (probe),-8.693,-2276.624,3.357,-0.014,1.454,98295,,398655,61069,spine-3 without the edge-channel blockages
spine-5,spine,global route (probe),-5.658,-768.703,3.93,0.104,2.009,65612,,374150,57581,"packed spine: 24 um pair and edge channels, spine 364 um, write sides facing (MXR90), pair channels blocked"
spine-5-rtl2,spine,global route (probe),-11.434,-733.073,4.125,-0.243,1.824,74162,,371220,56759,spine-5 floorplan on the RTL of 08:05 (make ci build)
spine-5-cts,spine,cts,-2.145,-151.2,,0.050,,,,,,"spine-5 database (earlier RTL) after make cts: tree, post-CTS setup and hold repair; make groute stopped at 16 of 30 congestion iterations"
spine-6,spine,global route (probe),-5.126,-463.401,2.027,0.122,-5.048,31162,,360657,55302,spine-5 netlist; reductions 0.2/0.2/0.1/0.1; soft blockages in the south and north edge channels across the columns
spine-7,spine,global route (probe),-6.763,-602.121,3.711,-0.39,0.049,35906,,367170,56295,"spine-6 at width over height 1.45 (spine 328 um, channels across 25 um), stream pins at 0.92 um"
spine-8,spine,global route (probe),-11.204,-1033.481,2.45,-0.275,-2.878,49649,,321724,47226,"RTL 7cdbca6 (three-stage lateral filter, radix-4 divider), spine-6 settings at 1.45 (channels across 16 um)"
spine-9,spine,global route (probe),-8.002,-837.522,2.497,-0.349,-3.365,39371,,321332,47152,"spine-8 at 1.40 (channels across 25 um, spine 256 um), u_regs registers fixed at the spine corner; rows under the row-0 macros left uncut"
spine-10,spine,global route (probe),-16.005,-1420.351,1.672,0.132,-5.192,27094,,321407,47083,spine-9 with soft blockages in the west and east edge channels; rows under the row-0 macros left uncut
spine-11,spine,global route (probe),-10.138,-1172.885,3.741,-0.335,0.12,48253,,325291,48017,"chosen: make ci build (RTL 0cc2baf), spine-9 settings with the rows cut around every macro"
spine-12,spine,global route (probe),-20.344,-882.474,-2.056,0.131,-6.994,34111,,321817,47074,spine-10 with the rows cut around every macro
spine-13,spine,global route (probe),-15.858,-1263.289,2.803,-0.308,-2.22,45165,,325034,48041,"spine-11 at 1.45 on the same netlist (channels across 17 um, spine 293 um)"
synth-k5,,synthesis,,,,,,,,316681,48839,"K = 5 on RTL 9e8c100 (three-stage lateral, radix-4 divider), for the choice of K (runs/sizing.rst)"
synth-k3,,synthesis,,,,,,,,282497,42388,"K = 3 on the same RTL (chosen, runs/sizing.rst)"
spine-14,spine,global route (probe),-8.03,-790.601,2.928,0.087,-2.071,25115,,319191,47400,"spine-11 netlist, edge channels 14 um (rows 10 um, untapped)"
spine-15,spine,global route (probe),-4.71,-565.539,3.287,0.131,-1.19,23571,,318842,47374,"spine-11 netlist, edge channels 14 um, pair channels 18 um"
spine-16,spine,place,-5.423,-138.773,1.473,0.081,1.877,,,357290,48843,"scan flops at synthesis (RTL 0cc2baf), edge and pair channels 18 um, 1.40; the tree's legalization failed (DPL-0036, 9 clock cells in the east edge channel)"
spine-17,spine,place,-1.433,-72.129,1.357,0.075,1.763,,,352516,48226,"spine-16 at 1.45; the tree's legalization failed (DPL-0036, 12 cells)"
spine-11-cts,spine,cts,-8.44,-572.132,2.684,0.031,1.421,,,360735,49994,spine-11 placed database through the stock tree and post-tree repair; global route with congestion allowed stopped by hand after 55 minutes and 110 overflow iterations
spine-18,spine,global route,-2.641,-28.957,4.007,0.04,2.104,26840,,401918,55313,"pass 2: RTL 10b2710 (velocity unit restructured), scan flops at synthesis, 1.45, edge channels 18 and 24 um, pair 18 um, own tree; global route with congestion allowed stopped after 15 of 30 rounds at 26,840 (first 20,000 markers)"
spine-19,spine,global route,-1.317,-13.821,4.053,0.05,1.948,50746,,399185,55048,"pass 3: spine-18 with channels across the rows shared 10:6:3 and clock trunks without the double-spacing rule; global route with congestion allowed: 50,746 overflow after 30 rounds, 4.23 m, stopped in its repair"
spine-20,spine,cts,-0.15,-0.15,4.12,0.041,1.821,27629,,402400,55406,"spine-19 settings with the register grid on every other row of 200 x 230 um; slack after the tree, overflow from the probe at placement (spine-19's probe at placement: 30,168)"
spine-21,spine,global route (probe),-2.23,-101.934,1.016,0.104,0.487,25873,,378816,53988,spine-20 with the east pair channel at 32 um (spine 339.9 um); probe at placement
spine-22,spine,global route,-2.526,-19.914,4.041,0.038,1.987,61580,,406671,55627,"make ci flow at commit f125e20 (RTL 10b2710): scan flops at synthesis, 1.45, channels 18/24 (edges), 18/32 (pairs), rows 10:6:3, register grid 200 x 230 um, own tree; global route with congestion allowed: 61,580 overflow after 30 rounds, 4.61 m, stopped in its repair"
spine-23,spine,global route (probe),-9.299,-860.889,0.557,0.167,0.924,78715,,391258,55644,"spine-22 settings with every soft channel blockage off (CFP_CHANNEL_BLOCKAGE = 0, CFP_EDGE_BLOCKAGE = 0); probe at placement"
spine-24,spine,global route (probe),-7.061,-942.279,1.104,0.168,0.487,30452,,384162,53091,spine-22 settings without timing-driven placement (GPL_TIMING_DRIVEN = 0); probe at placement
spine-25,spine,global route (probe),-2.976,-129.223,1.348,0.166,-0.302,27889,,378399,53920,spine-22 settings with routability-driven placement (GPL_ROUTABILITY_DRIVEN = 1); probe at placement
spine-26,spine,"final (GDS, full sign-off)",-38.27,-9907,-3.256,-5.954,-2.835,61580,124196,421433,61526,"pass 4: spine-22's clock-tree database (make ci flow at f125e20) through flow/global_route.tcl (antenna repair, 5,899 diodes), two rounds of detailed routing, fill cells and GDS; slack, DRC and cells from the full signoff run (SIGNOFF FAIL, then OPEN with every failing item in signoff/pending); drc is the kit deck's marker count"
util-35,spine,global route (probe),-1.084,-61.490,1.470,0.167,-0.489,15349,,377408,54028,"diagnostic outline at 35% utilization (core 2173.04 x 1498.72 um, 1.45), flow of commit 636c380 otherwise unchanged; probe at placement (runs closure, section 18)"
util-30,spine,global route (probe),-3.002,-86.958,1.479,0.091,-2.788,6367,,378558,54058,"diagnostic outline at 30% utilization (core 2228.24 x 1536.80 um, 1.45); 6,190 of the overflow on tiles beside the pair and edge channels; probe at placement (runs closure, section 18)"
util-30w,spine,global route (probe),-9.140,-479.216,1.323,0.014,-0.809,4602,,391706,55384,"util-30 with edge and pair channels of 36/48 and 36/48 um instead of 18/24 and 18/32 (spine 394 um); probe at placement (runs closure, section 18)"
util-45,spine,global route (probe),-2.330,-109.537,0.977,0.104,-0.108,25828,,378796,53988,"placed database of the clean make signoff at commit 636c380 (45%, the specification's outline); probe at placement (runs closure, section 18)"
spine-27,spine,"final (GDS, full sign-off)",-45.709,-4787,-4.029,-5.717,,61757,119932,422092,61703,"clean make signoff at commit 636c380, 8 threads, 2 h 15 min: global route 61,757 overflow, 6,059 diodes, two rounds of detailed routing (617,054 router markers), GDS, views, sign-off SIGNOFF FAIL (record stale, one open net), then OPEN with --record at dc3c5a0; hold is the slow corner's, the fast corner's -2.178; drc is the kit deck's marker count"
strips-1,strips,global route (probe),-8.872,-1633.263,1.664,0.168,1.383,78020,,391449,56250,"distributed floorplan, frozen RTL 10b2710, widths 96 95 36 66 107, regions per strip, no channel blockages; placed WNS -1.655 ns; probe at placement, 8 threads: most overflow over the SRAMs at capacity 0 (runs strips, section 3)"
strips-2,strips,global route (probe),-1.361,-132.954,1.683,0.155,1.706,,,384459,53393,"configuration bus and column address registers (50,098 cells at synthesis), widths 94 93 34 76 103; placed figures; probe stopped in round 20 with GRT-0229 (edge usage 65535 beside column 1), no overflow figure"
strips-3,strips,global route after tree (probe),-7.589,-3591.608,3.758,-0.764,0.865,115702,,412054,55317,"strips-2 with channel buffers (768 in the row channels, second placement); placed WNS -6.005 ns (top-level counters placed far from their inputs), after the tree -2.549 ns; overflow 64,253 on met2, most over the SRAMs at capacity 0 on the strips' own nets beside S0 and S1 at 77% density (runs strips, section 4)"
strips-u35,strips,global route after tree (probe),-12.993,,,-1.394,,70425,,408358,55158,"strips-3 flow (pipeline enable in S4) at a 35% outline, core 2173.04 x 1498.72 um, diagnostic for the fallback of plan section 8; after the tree -0.172 ns; placement density 0.80 (runs strips, section 5)"
strips-u30,strips,global route after tree (probe),-12.843,,,-2.546,,51387,,408778,55278,"as strips-u35 at a 30% outline, core 2228.24 x 1536.80 um; after the tree -4.034 ns; the strips packed to 80% around the row channels and empty at both ends (runs/congestion_strips_u30.png)"
strips-4,strips,global route after tree (probe),-6.764,,,-0.526,,97288,,413444,55374,"committed strips flow at 45% (commit f471ba7): density from the fullest strip (0.715), enable in S2, counters in S0; placed -4.831 ns, after the tree -1.974 ns; met2 114.9% used, 54,225 of the overflow on met2 (runs strips, section 6)"
strips-u35b,strips,global route after tree (probe),-10.871,,,-0.869,,56022,,414234,55444,strips-4 flow at the 35% outline (density 0.601); after the tree -0.376 ns; diagnostic for plan section 8
strips-u30b,strips,global route after tree (probe),-12.190,,,-4.417,,34595,,414960,55564,"strips-4 flow at the 30% outline (density 0.539); after the tree -2.327 ns; diagnostic for plan section 8; met2 79% used, still 16,395 over on met2"
strips-5,strips,"final (GDS, full sign-off)",-9.989,-4902,0.316,-7.468,,101985,126185,426682,59656,"clean make signoff at commit f471ba7, 12 threads, 1 h 41 min to the views; global route 101,985 overflow, 3,775 diodes, two rounds of detailed routing (576,076 markers); sign-off with --record from the next commit: FAIL only on the stale parasitics row, else OPEN, 22 passed; hold is the slow corner's, the fast corner's -3.510; drc is the kit deck's marker count (runs strips, section 8)"
strips-6,strips,placement (scan check),,,,,,,,,,"strips flow with the scan_out stitch fix, placed at 12 threads from the strips-2 synthesis: shift simulation passes through six chains of 761 to 762 flops and the four-state check 10 of 10 on the stitched placement (runs strips, section 8)"
su25w,spine,global route after tree (probe),-6.401,-659.374,3.875,-0.204,1.384,1521,,413670,55226,"fallback probe: spine at a 25% outline (core 2303.22 x 1588.48 um) with 36/48 um edge and pair channels, SRAM clock pins on buffers of their own, commit 6f658b6 flow otherwise, 7 threads; after the tree -0.652 ns; overflow over the write-back FIFO's north SRAM at capacity 0 (runs fallback, section 1)"
su20w,spine,global route after tree (probe),-3.967,-446.325,3.582,-0.404,-0.002,2398,,420196,55748,"as su25w at a 20% outline (core 2409.94 x 1661.92 um); after the tree +0.022 ns; 54 nets between the east edge and east pair channels run over the write-back FIFO (runs fallback, section 1)"
sb25w,spine,global route after tree (probe),-12.482,-902.164,2.639,-0.801,-4.756,94,,413877,55838,"su25w with channel buffers on the spine (925 buffers), met4 pairs per gap; after the tree -0.956 ns; 94 of overflow left in the middle row channel; slack from gates driving detoured wires unbuffered (runs fallback, section 2)"
sb30w,spine,global route after tree (probe),-11.915,-1128.255,2.395,-1.064,-5.503,6706,,416398,56083,"sb25w at a 30% outline (core 2228.24 x 1536.80 um, 990 channel buffers); after the tree -2.188 ns; the row channels across the line-buffer pair overflow (runs fallback, section 2)"
np25,spine,global route after tree (probe),-12.946,-1826.233,3.156,-3.275,-0.059,41761,,438617,57480,"fallback-1 flow without the soft blockages of the pair channels (CFP_PAIR_BLOCKAGE = 0), 3 threads beside fallback-1's detailed routing; logic in the pair channels takes the write buses' tracks (runs fallback, section 5)"
ob25,spine,global route after tree (probe),-1.783,-337.585,3.514,0.330,-0.034,34,,410847,55627,"fallback-1 flow with the outer edge channels blocked and channel buffers on SRAM-driven nets too (566 buffers), 3 threads; after the tree +0.069 ns; wirelength 3.12 m against 3.75 m (runs fallback, section 5)"
fallback-1,spine,detailed route (stopped),-11.128,-530.868,3.735,0.003,0.515,96,,433457,60383,"make signoff at 12 threads in a fresh clone of commit 2eb7d8d, global route restarted twice in the same folder with the fixes of commits 7fe101f and 05d4426; after the tree -1.339 ns; detailed routing from 47,844 violations to 1,047 after round 11, stopped in round 12 when fallback-2 superseded it (runs fallback, section 4)"
fallback-2,spine,"final (GDS, full sign-off)",0.162,0.000,,-0.016,0.164,38,531,420840,58019,"make signoff at 11 threads in a fresh clone of commit 92ec14f to global route; detailed routing restarted in the same folder bounded at round 12 with one antenna round (1,626 violations, 14 shorts), then final, views, sign-off with --record: SIGNOFF FAIL, 21 passed, failed goals and rebuilt, open routing, antenna, drc, lvs, slack, clocks, electrical; setup and hold are the sign-off's worst over all corners (hold at ff); sram read slack at global route; drc is the kit deck's marker count (runs fallback, section 6)"
fallback-3,spine,"final (GDS, full sign-off)",0.300,0.000,3.598,-0.001,0.103,50,496,436630,59152,"make signoff at 10 threads in a fresh clone of commit 627a37c (SRAM pins on the tracks, far clock sinks split, 20% repair margins), the ECO stage switched off before routing ended (commit a4cbbf4); detailed routing bounded at round 12 with one antenna round (1,322 violations); sign-off 581 rule violations, 12 shorts, 10 LVS shorts, 9 antenna nets, clock-pin slew 136.19 ps at tt; SIGNOFF FAIL, 21 passed, failed clocks (stale pending row), rebuilt and record, recorded again from commit ba7c89e; setup and hold are the sign-off's worst over all corners (hold at ff); sram read slack at global route; drc is the kit deck's marker count (runs fallback, section 8)"
fallback-4,spine,"final (GDS, sign-off not recorded)",-0.131,-0.743,3.567,0.086,0.041,39,,460887,59961,"make signoff at 10 threads in a fresh clone of commit 0e90d2a (hold margin 0.10 ns, slew and capacitance margins 40%); setup and hold at global route; detailed routing 742 violations after round 12, 1,539 after the antenna round, 12 antenna nets; sign-off: setup +0.227 ns, hold +0.051 ns, 23 slew and 0 capacitance faults, 735 rule violations and 41 shorts, 538 DRC markers, 19 LVS shorts; setup and hold columns are at global route; margins taken back in commit ec51ed2 (runs fallback, section 9)"
fallback-5,spine,global route,-0.127,-0.656,3.487,0.059,-0.049,37,,439034,59355,"make signoff at 12 threads in a fresh clone of commit e2333ec (turned SRAMs 0.34 um past the 0.46 um via-site grid, met4 obstructions beside the long-side pins, hold margin 0.07 ns, detailed routing bound 20 rounds); figures at global route; detailed routing 44,283 violations after round 0, 657 after round 9, 383 after 10, 242 after 12, 161 after 15 and 16, 571 after 17, 193 after 18, then stopped in round 19 after more than 30 minutes on one worker; at round 10, 33 faults at the SRAMs (612 on fallback-3), the rest met1 faults in two spots of the spine; the 8 clk1 pins lay under the obstructions (no gap for clock pins) (runs fallback, section 11)"
fallback-6,spine,global route,-7.237,-95.197,3.526,0.022,0.088,68,,447243,60311,"fallback-5's flow with one site of placement padding on either side of every cell (CELL_PAD_IN_SITES_GLOBAL_PLACEMENT and _DETAIL_PLACEMENT 1), make signoff at 8 threads; placement density 0.7535 against 0.5635; global-route wirelength 3.68 against 3.19 m, 547 slew faults after repair; setup -7.237 ns at global route (u_axial.g_component[1].stage1_sum[1][19]); stopped in detailed routing (runs fallback, section 11)"
fallback-7,spine,"final (GDS, full sign-off)",-0.090,-0.090,3.438,0.030,-0.049,37,65,439351,59482,"fallback-5's database after the tree, then make groute route eco final views at 12 threads at commit a0acec7 (gaps for the SRAM clock pins, detailed routing bounded at round 12 with one antenna round); detailed routing 194 violations after round 12, 528 after the antenna round; sign-off 316 rule violations, 73 shorts, 65 DRC markers (2 at SRAM pins), 17 LVS shorts, 11 antenna nets, setup -0.090 ns at ss (one SRAM read path), hold +0.030 ns at ff, clock-pin slew 162.99 ps at tt, 6 slew and 1 capacitance pins; setup and hold are the sign-off's worst over all corners; sram read slack at global route; drc is the kit deck's marker count (runs fallback, section 11)"
fallback-8,spine,"final (GDS, full sign-off)",0.386,0.000,3.733,0.040,0.239,44,47,432330,58497,"make signoff at 8 threads in a fresh clone of commit 4709e3d (global placement step coefficient 1.02 in both placements, so that the placer converges to 10% overflow); global route 47 units of overflow after the tree and 44 after repair, setup -0.136 ns there; detailed routing 150 violations after round 12, 356 after the antenna round (68 nets, 84 diodes); sign-off (its own run, with fallback-7's views and record): 191 rule violations, 37 shorts, 47 DRC markers, 18 LVS shorts, 11 antenna nets, setup +0.386 ns at ss, hold +0.040 ns at ff, clock-pin slew 162.73 ps at tt, 58 slew pins (worst 1.328 ns; 43 of them antenna diodes, 41 on one net behind a wire buffer), no capacitance pin; setup and hold are the sign-off's worst over all corners; sram read slack at global route; drc is the kit deck's marker count (runs fallback, section 12)"
fallback-9,spine,"final (GDS, full sign-off)",0.425,0.000,3.762,0.021,0.180,62,0,434858,59384,"make signoff at 8 threads in a fresh clone of commit bdb61e4 (fallback-8's flow with global-route reductions 0.40, 0.30, 0.05, 0.05 on met1 to met4), 80 minutes; stages through the clock tree equal to fallback-8's; global route 62 units of overflow after repair, setup -0.246 ns there; detailed routing 40 violations after round 12 (30 minutes), 40 after the antenna round (54 nets, 64 diodes); sign-off: 0 rule violations, no short, 0 DRC markers, no LVS short, 4 antenna nets, setup +0.425 ns at ss, hold +0.021 ns at ff, clock-pin slew 163.32 ps at tt, 117 slew pins (antenna diodes on long nets, worst 3.80 ns) and 4 capacitance pins; setup and hold are the sign-off's worst over all corners; sram read slack at global route; drc is the kit deck's marker count (runs fallback, section 12)"
fallback-10,spine,"final (GDS, full sign-off)",0.155,0.000,3.662,0.025,0.053,47,0,440131,60448,"fallback-9's database after the tree, then make groute route eco final views and the sign-off at commit ad97399 at 7 threads (a second slew repair on the placement estimate after the antenna repair on the guides, then global route and two antenna rounds again); global route: 512 slew faults after the first antenna repair, 347 buffers, 738 more diodes (3,055 in all), 47 units of overflow, setup -0.344 ns; detailed routing 0 violations after round 12 and after the antenna round (38 nets, 43 diodes); sign-off (its own run, with fallback-7's views and record): 0 rule violations, 0 DRC markers, no LVS short, 1 antenna net, setup +0.155 ns at ss, hold +0.025 ns at ff, clock-pin slew 169.64 ps at tt on 9 pins, 122 slew pins (worst 2.48 ns) and 9 capacitance pins; not taken (commit ed5bed3 takes the change out); sram read slack at global route (runs fallback, section 12)"
fallback-12,spine,"final (GDS, full sign-off)",-0.298,-0.723,3.764,0.018,,71,0,436530,59514,"fallback-9's placement, then make cts groute route at 8 threads at commit fb21a51 (repeaters on the SRAM clock feeds, both leaf net names split, three antenna rounds) and the ECO stage in two rounds (the second at commit 3cf00ce), final, views and the sign-off; balancing target at ss 4.838 ns (5.206); detailed routing 30 faults, 0 antenna nets; sign-off: routing, DRC, LVS, antenna and clocks clean (clock-pin slew 106.69 ps at tt), 40 slew and 4 capacitance pins at ss, setup missed on a net that the second ECO round routed over 739 um for 30 um"
fallback-13,spine,"detailed routing (stopped in the ECO stage)",,,,,,71,,,59407,"make signoff at 8 threads in a fresh clone of commit fb21a51; tree, global route and detailed routing equal to fallback-12's figure for figure; stopped in the ECO stage's first round"
fallback-14,spine,"final (GDS, full sign-off)",0.343,0.000,3.763,0.015,,71,0,436516,59507,"fallback-12's routed block before its ECO, make eco final views rebuilt-views at commit 20999cd at 6 threads (the ECO's global route at 0.10 on met1 to met4), two rounds, and the sign-off; 25 checks passed, routing, DRC, LVS, antenna, clocks and slack clean; electrical open: 37 slew pins at ss on seven nets and 2 capacitance pins (one an SRAM output)"
fallback-15,spine,"detailed routing (stopped)",,,,,,,,,,"make signoff at 8 threads in a fresh clone of commit 20999cd; stopped in detailed routing to free the cores for fallback-14's third ECO round"
fallback-16,spine,"final (GDS, full sign-off)",0.342,0.000,3.763,0.016,,71,0,436673,59522,"fallback-14's block after a third ECO round (commit acce224, 8 threads: 20 slew and 1 capacitance pins at ss left), then a fourth round at commit 23a89b0 with a buf_8 beside each driver that the repair leaves over a limit (5 drivers), make final views rebuilt-views and the sign-off; every sign-off check passes but the outline goal: routing, DRC, LVS, antenna, slack, clocks (106.07 ps at tt) and electrical clean; IR 0.35%, 160.3 mW"
fallback-17,spine,"final (GDS, full sign-off)",0.343,0.000,3.763,0.016,,71,0,436658,59516,"make signoff at 8 threads in a fresh clone of commit ef46b5d (clean flow folder; the ECO stage's four rounds with the final code); equal to fallback-12 through detailed routing; sign-off SIGNOFF FAIL with 29 passed, failed rebuilt (views/ held fallback-16's views), open goals; own checks: utilization and clocks fail (tree-pin slew 0.458 ns at tt, 507 of 6,899 pins)"
util30-c,spine,global route after tree (probe),-0.076,,3.624,0.051,,11256,,,57642,"probe: make floorplan place cts groute at 4 threads at commit a8eafc7 with flow/outline.py's outline at CFP_UTILIZATION=30 (core 2228.24 x 1536.80 um, die 2248.48 x 1558.56 um, 3,504,408 um2) and fallback-17's synthesis; 5,578 units of global-route overflow before repair, 11,256 after; stopped"
fallback-18,spine,"final (GDS, full sign-off)",0.080,0.000,3.558,0.009,,92,0,454617,60629,"make signoff at 8 threads in a fresh clone of commit a8eafc7 (upper-tree mending at 0.15 ns, CFP_CTS_TREE_SLEW); tree step: 28 buffers moved, 172 added, balancing target 8.012 ns at ss; sign-off SIGNOFF FAIL with 26 passed, failed clocks (clk port skew 0.737 ns at ss, limit 0.5), electrical (20 slew pins, worst 1.601 ns, and 1 capacitance pin at ss), rebuilt and record; own clock report 0.258 ns at tt (15 of 7,993 tree pins); the mending is off since"
fallback-19,spine,"final (GDS, full sign-off)",0.343,0.000,3.763,0.016,,71,0,436658,59516,"release run: make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release in a fresh clone of the release commit 64f87aa; every sign-off figure equal to fallback-17's, views equal to those in views/; SIGNOFF FAIL with 30 passed, only goals failed (the outline); own checks: utilization and clocks fail"
PX19r,spine,clock tree (probe),,,,,,,,,,"probe: make cts at 3 threads on fallback-17's placement with CFP_CTS_TREE_SLEW=0.19 and CFP_CTS_DETOUR_STEP=400 (the settings of commit da71a1a); own clock report with placement parasitics: clk 0.140 ns at tt (0 of 7,698 tree pins over), hclk 0.137 ns, clk port skew 0.194 ns and mean arrival 7.043 ns at ss; 21 other tree-step probes in runs fallback, section 15"
PX19r-route,spine,detailed route (probe),,,,,,,,,,"probe: make groute at 4 threads and make route at 6 threads from PX19r's tree; 81 units of global-route overflow before repair, 0 router violations; own clock report on the routed database, extracted: clk 0.253 ns at tt (8 of 7,733 tree pins over), hclk 0.164 ns (3 of 417), clk port skew 0.273 ns at ss"
PX19r-eco,spine,ECO (probe),,,,,,,,,,"probe: make eco at 6 threads on PX19r-route with a trial ECO step that routed again every tree net over 0.19 ns at ss (42, 35, 34, 34 nets) and resized 6 clock gates to sdlclkp_4; own clock report: clk 0.254 ns at tt (8 pins), hclk 0.165 ns (3 pins); not committed"
fallback-20,spine,"final (GDS, full sign-off)",0.115,0.000,3.660,0.006,,70,0,452863,60715,"make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record in a fresh clone of commit 0f6bcf6 (tree with repeaters round the macros, mending at 0.19 ns at ss); ECO rounds routed 463, 105, 52 and 36 nets again; sign-off SIGNOFF FAIL with 27 passed, failed electrical (41 slew pins, worst 1.85 ns, and 2 capacitance pins at ss) and rebuilt (views of fallback-17), open goals; clk port skew 0.268 ns at ss, clock-pin slew 106.93 ps at tt, 165.5 mW, IR 0.39%; own checks: utilization and clocks fail (clk 0.253 ns at tt, 9 of 7,733 tree pins; hclk 0.164 ns, 3 of 418)"
fallback-20-eco5,spine,ECO (probe),,,,,,,,,,"probe: one more ECO round (make eco CFP_ECO_ROUNDS=1 at 6 threads, commit 0f6bcf6 with the ECO drive buffer telling clock nets by the clock network) on fallback-20's routed database, then make final and signoff run --only electrical: only hrdata[6] left over the slew limit at ss (1.27 ns)"
fallback-21,spine,"final (GDS, full sign-off)",0.115,0.000,3.660,0.006,,70,0,452863,60715,"make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record in a fresh clone of commit 10785e3 (fallback-20's flow, the ECO drive buffer telling clock nets by the clock network); every stage and ECO round equal to fallback-20's; sign-off SIGNOFF FAIL with 27 passed, failed electrical (41 slew and 2 capacitance pins at ss) and rebuilt, open goals; own clock report as fallback-20's (clk 0.253 ns, hclk 0.164 ns at tt); the tree is off by default since"
PX20,spine,ECO (probe),,,,,,,,,,"probe: make eco at 8 threads on fallback-20's routed database (5_3_fillcell.odb), commits 6f84296 to 7ff97a9, with the ECO's clock step at 0.22 and 0.24 ns at ss: round 1 found 105 slew and capacitance pins over at no margin, sized 12 clock drivers and split 3 clock nets (525 nets routed again); round 2 read setup -0.205 and hold -0.067 ns at ss, two sized feed nets at 0.258 and 0.350 ns on 792 and 989 um of guides; round 3 read setup -0.542 and hold -0.566 ns, a split net at 0.787 ns on 2,605 um of guides; stopped, clock step off by default; the stage's ordering faults (EST-0104, GRT-0703) found on the way are fixed (runs fallback, section 16)"
PB2,spine,clock tree (probe),-0.007,,,0.067,0.066,,,,57812,"probe: make cts at 3 threads on fallback-17's placement, commit 7ff97a9 with CFP_CTS_TREE_SLEW=0.17, CFP_SRAM_FEED_REPEATER=clkbuf_16 and CFP_CTS_GATE_SIZE=4 (43 gates sized); own clock report with placement parasitics: clk 0.128 ns at tt (0 of 7,784 tree pins over), hclk 0.109 ns, clk port skew 0.246 ns and mean arrival 8.153 ns at ss"
PB3,spine,clock tree (probe),0.003,,,0.068,0.096,,,,,"probe: as PB2 with the mending at 0.19 ns (fallback-20's): clk 0.135 ns at tt (0 of 7,630), hclk 0.137 ns, clk port skew 0.252 ns and mean arrival 7.940 ns at ss"
fallback-22,spine,"final (GDS, full sign-off)",0.116,0.000,3.657,0.008,,70,0,452847,60710,"make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record in a fresh clone of commit 7ff97a9 (fallback-20's tree; ECO rounds until one finds nothing left, port nets by their terminal, drive buffers after the timing repair, clock step off); stages equal to fallback-20's through detailed routing; ECO rounds found 105, 55, 29, 34, 3, 14 and 0 pins over at no margin and routed 463, 103, 30, 24, 9 and 10 nets again; sign-off SIGNOFF FAIL with 28 passed, electrical passed, rebuilt failed (views of fallback-17; with fallback-22's views signoff run --only rebuilt passes on its database), goals open; clk port skew 0.271 ns at ss, clock-pin slew 111.05 ps at tt, 165.5 mW, IR 0.39%; own checks: utilization and clocks fail (clk 0.254 ns at tt, 9 of 7,733 tree pins; hclk 0.164 ns, 3 of 417)"
fallback-23,spine,ECO (stopped),,,,,,84,,,,"make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record CFP_CTS_TREE_SLEW=0.17 CFP_SRAM_FEED_REPEATER=sky130_fd_sc_hd__clkbuf_16 CFP_CTS_GATE_SIZE=4 in a fresh clone of commit 7ff97a9 (PB2's tree); global route 111 units of overflow before repair, 84 after; detailed routing 15 violations; own clock report at tt before the ECO: clk 0.175 ns (one tree net over, cfp_sram_feed_net4764), hclk 0.091 ns (passes); ECO rounds found 103, 57, 36, 66, 39, 3 and 23 pins over at no margin, round 7's routing ended at 10 violations; stopped in its eighth ECO round at the end of the session, no sign-off"
Q1,spine,clock tree (probe),0.003,,,0.066,0.121,,,,57734,"probe: make cts at 3 threads on fallback-17's placement, commit d7f0f71 with CFP_SRAM_FEED_STEP=250, CFP_SRAM_FEED_REPEATER=clkbuf_16 and CFP_CTS_GATE_SIZE=4 at 0.19 ns mending: 46 feed repeaters (31 at 400 um); own clock report with placement parasitics: clk 0.135 ns at tt (0 of 7,648 tree pins over), hclk 0.137 ns, clk port skew 0.253 ns and mean arrival 7.941 ns at ss"
Q2,spine,clock tree (probe),0.003,,,0.066,0.107,,,,57733,"probe: as Q1 with feed repeaters every 300 um (40 repeaters): clk 0.135 ns at tt (0 of 7,642), hclk 0.137 ns, clk port skew 0.252 ns at ss"
Q3,spine,clock tree (probe),,,,,,,,,,"probe: as Q1 with a 30 um halo round the macros for the feed and detour grid (a setting tried in the probe's own copy of flow/cts.tcl, not committed): the tree step stopped with FLW-0944, no free grid cell near (1811, 526) um, since the halo closes the 48 um channel between the east columns (and the 36 um one between the west columns); not pursued"
Q4,spine,clock tree (probe),0.026,,,0.069,0.072,,,,57716,"probe: as Q1 with feed repeaters every 200 um (57 repeaters): clk 0.135 ns at tt (0 of 7,672), clk port skew 0.292 ns and mean arrival 7.982 ns at ss, SRAM read slack down to 0.072 ns"
fallback-24,spine,"final (GDS, full sign-off)",0.044,0.000,3.598,0.035,,86,0,451143,60445,"make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record in a fresh clone of commit 0663142 (clkbuf_16 SRAM feed repeaters every 250 um, clock gates of size 4, mending at 0.19 ns); global route 86 units of overflow after repair, detailed routing 0 violations; own clock report at tt before the ECO: clk 0.136 ns, hclk 0.122 ns (pass); ECO rounds found 73, 42, 5, 7 and 0 pins over at no margin; sign-off SIGNOFF FAIL with 27 passed, failed electrical (u_prefetch.u_ram_high.u_macro/dout1[20] 28.39 fF against 27.56 fF at ss, in both modes) and rebuilt (views of fallback-22), goals open; clk port skew 0.316 ns at ss, clock-pin slew 107.49 ps, IR 0.37%, 165.6 mW; own checks: all pass but utilization (clocks pass at every corner and mode, clk 0.136 ns and hclk 0.121 ns at tt)"
fallback-25,spine,"final (GDS, full sign-off)",-0.889,,,,,79,0,,,"make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record in a fresh clone of b69c1dd, a side commit on 0663142 with the mending at 0.17 ns, side by side with fallback-24; global route 79 after repair, detailed routing 0 violations; own clock report at tt before the ECO: clk 0.159 ns (3 tree pins over), hclk 0.090 ns; eight ECO rounds (round 4 read setup -2.092 ns before its repair), the last still finding 7 pins; sign-off SIGNOFF FAIL with 26 passed, failed slack (setup -0.889 ns at ss, hsel to u_regs.hrdata[12]), electrical (slew up to 3.413 ns at ss on _104331_/B1) and rebuilt; own clock report clk 0.154 ns at tt; not merged"
fallback-26,spine,stopped,,,,,,,,,,"make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record in a fresh clone of commit 5cab64b (the ECO judging SRAM outputs by net capacitance); stopped during synthesis since it could not finish within the session; no figures"
PE1,spine,ECO (probe),,,,,,,,,,"probe: make eco NUM_CORES=14 of commit 5cab64b on a copy of fallback-24's routed database before its ECO; round 1 found 74 pins over at no margin, among them u_prefetch.u_ram_high.u_macro/dout1[24] at 34.01 fF (the new SRAM output check), put drive buffers beside hrdata[6] and u_prefetch.u_ram_high.read_data[15] and [20], routed 387 nets again to 0 violations; round 2 found 37 pins over, no SRAM output over at no margin; stopped in round 2 at the end of the session"
SL0,spine,detailed route (probe),,,,,,,0,,,"probe: make synth to route NUM_CORES=7 of commit 240ab02 in a fresh clone (the flow before the persistence, snapshot and prefetch repairs), to give the SRAM input repair a routed block; detailed routing 0 violations in 52 min"
SE1,spine,ECO (probe),0.032,,,0.03,,,~207,,,"probe: the ECO of the SRAM input inverter pairs (commit 9ed45a8, make eco NUM_CORES=3) on a copy of SL0's routed database; the own check sram_slew read 436 of 472 SRAM inputs over 0.06 ns at ss before (worst 0.551 ns, u_writeback.u_ram_low addr1[2] behind a buf_1); round 1 put 442 inverter pairs at the macro edges (the farthest 55 um from its pin) and left 12 pins over (0.112 ns), rounds 2 and 3 four more pairs and 10 addr1 pins over on 17 to 35 fF routes; detailed routing 251, then 674 after the antenna rounds, 413 after round 2 and about 207 when stopped in round 3, most on met4 at the SRAM pin edges; the repair is off by default"
H27,spine,stopped,,,,,,,,,,"make synth to route NUM_CORES=7 of the persistence and prefetch repairs before the snapshot repair landed; stopped in detailed routing when fallback-27 started"
fallback-27a,spine,stopped (clock tree),0.058,0.000,3.454,-1.895,0.097,,,438205,57749,"first attempt of fallback-27 (commit 00df8c2, NUM_CORES=7): the tree step stopped with FLW-0944 (an upper tree buffer moved inside u_prefetch.u_ram_high, over 20 grid cells from a free one); restarted from the tree at cc1aab6, where hold read -1.895 ns at ff (-4.804 at ss) after 794 hold buffers on the new status synchronizer's first stage, which the SDC did not yet list among the crossing first stages; stopped and run again from synthesis at fa7b2d1"
fallback-27,spine,"final (GDS, full sign-off)",0.004,0.000,3.569,0.023,-0.027,62,0,451419,60855,"signoff lock, make clean-flow, make synth to route NUM_CORES=10 in a fresh clone of fa7b2d1, then make eco, final, views and rebuilt-views NUM_CORES=10 at 769c496 (ECO defaults only: SRAM input repair off); global route 62 after repair, detailed routing 0 violations; ECO rounds found 50, 52, 17 and 0 pins over at no margin; sign-off at 769c496: SIGNOFF FAIL with 26 passed, failed clocks (clock-pin slew 167.39 ps at tt on 6 of 4588 pins, clknet_3_0_0_u_lateral.stage3_clock), sdc (the SRAM's early cell_check derate 0.90 read as helping) and rebuilt (old views), goals open; setup +0.004 ns at ss, hold +0.023 ns at ff, port skew 0.282 ns, IR 0.61%, 165.6 mW; own checks: cells, scan, four_state, pins, views and latency pass, utilization, clocks (clk 0.191 ns at tt, 13 tree pins over) and sram_slew (439 of 472 over 0.06 ns, worst 0.566 ns) fail; sign-off run again on its database at 40dce29 with the views released from it: see runs fallback section 18"
fallback-28,spine,ECO (stopped),-0.116,,,-0.086,,,,,,"make eco NUM_CORES=8 CFP_ECO_CLOCK_SLEW=0.25 CFP_ECO_CLOCK_SPLIT_SLEW=0.25 of commit 40dce29 on a copy of fallback-27's routed database after its ECO: round 1 split the three clock nets over 0.25 ns at ss (cfp_sram_feed_net4666 0.296 ns, cfp_tree_net5068 0.284 ns, clknet_3_0_0_u_lateral.stage3_clock 0.264 ns), and each later round found the new net of the lateral clock at 0.260 to 0.268 ns over 379 to 595 um of guides and split it again, while setup fell to -0.313 ns and hold to -0.086 ns; stopped in round 4 as not converging"
fallback-29,spine,"final (GDS, full sign-off)",0.179,0.000,3.576,0.022,,83,0,465092,61473,"make cts groute route NUM_CORES=10 from fallback-27's placement (fa7b2d1), tree step at a535298 (SRAM inputs' own drivers: 432 inverter pairs, 40 tie cells), global route and route at 0349e8d, overflow 83 after repair, detailed routing 0 violations; make eco NUM_CORES=10 at 0349e8d stopped in round 5 (hrdata[5] left at 1.495 ns in rounds 2 to 5), run again at 2872f78/3df850b NUM_CORES=6 (round 4 split hrdata[5], round 5 found nothing); make final, views, release-views and rebuilt-views in its clone; sign-off at 3df850b (-j 6): SIGNOFF FAIL with 28 passed, clocks (port skew 0.543 ns at ss, clock-pin slew 170.85 ps at tt on clknet_3_0_0_u_lateral.stage3_clock) and record failed, goals open; again at 054d761 (-j 5, --record): SIGNOFF FAIL with 28 passed, clocks failed, goals open; own checks: sram_slew passes (0 of 472 over 0.06 ns, worst 0.0521 ns), utilization and clocks fail; see runs fallback section 19"
fallback-30a,spine,"final (GDS, full sign-off)",0.042,0.000,3.551,0.017,,64,0,465494,61467,"make cts groute NUM_CORES=4 and route NUM_CORES=8 at 2ca942e from fallback-27's placement (fa7b2d1): the tree step split upper clock nets that drive only sinks (486 sinks, 137 new leaf buffers), global route 64 after repair (setup -0.117 ns at ss on its estimate), detailed routing 0 violations; make eco NUM_CORES=8 at 3df850b stopped in round 1 (DPL-0011, a diode against the padding of tie cell u_core_reset.stage[0]$_DFF_PN0__33); again at 029f47f NUM_CORES=10, rounds found 68, 59, 45 and 0 pins over at no margin; make final, views, release-views and rebuilt-views at 054d761; sign-off at 054d761 (-j 10, --record): SIGNOFF FAIL with 27 passed, antenna (cross_net438 on met1 at _100281_/B, side ratio 629.21 against 400 with 12 diodes on it) and clocks (only the pending row's item, nothing failing under it: clock-pin slew 103.11 ps at tt, clk port skew 0.305 ns at ss) failed, goals open; own checks: utilization and clocks (0.160 ns of tree-pin slew at tt) fail, the rest pass; see runs fallback section 20"
fallback-30,spine,"final (GDS, full sign-off)",0.042,0.000,3.551,0.017,,64,0,465546,61478,"fallback-30a's routed block after make eco NUM_CORES=10 at 68fa783 (rounds 1 to 3 each rerouted cross_net438 and added a diode, still over; round 4's new route met the rule; round 5 found nothing), then make synth NUM_CORES=4, make eco-names, final, views, release-views and rebuilt-views at dda8a6d (the status synchronizer's two flops and net renamed, 50,283 cells at synthesis); sign-off at dda8a6d (-j 10, --record): SIGNOFF OPEN with 29 passed, goals open on the listed outline; setup +0.042 ns at ss, hold +0.017 ns at ff, clk port skew 0.305 ns at ss, clock-pin slew 103.11 ps at tt, IR 0.57%, 167.26 mW; own checks: cells, scan, four_state, sram_slew (0 of 472 over 0.06 ns, worst 0.0524 ns), pins, views and latency pass, utilization and clocks (0.160 ns tree-pin slew at tt at cfp_leaf4713/A, 3 of 7,989 pins over) fail; see runs fallback section 20"
fallback-31,spine,"final (GDS, full sign-off)",0.024,0.000,3.556,0.021,,64,0,465757,61494,"fallback-30's routed block after make eco-names, in a copy of its build folder: make eco NUM_CORES=10 CFP_ECO_CLOCK_SLEW=0.24 at ae05151 (round 1 split cfp_tree_net4884, 0.247 ns at ss over 639 um of guides, and a u_estimate data_clock net, 0.242 ns; round 2 split that net's new half again, 0.253 ns over 446 um, and put in 6 hold buffers; round 3 6 hold buffers; round 4 found nothing), then make final NUM_CORES=8, views, release-views and rebuilt-views; sign-off at ae05151 (-j 10, --record): SIGNOFF OPEN with 29 passed, goals open on the listed outline; setup +0.024 ns at ss, hold +0.021 ns at ff, clk port skew 0.287 ns at ss, clock-pin slew 103.10 ps at tt, IR 0.57%, 167.32 mW; own checks: cells, scan, four_state, clocks (clk 0.144 ns of tree-pin slew at tt, skew 0.277 ns at ss), sram_slew (0 of 472 over 0.06 ns, worst 0.0524 ns), pins, views and latency pass, utilization fails on the outline; see runs fallback section 21"
fallback-32a,spine,stopped (placement),,,,,,,,,,"signoff lock, make clean-flow, synth, floorplan and place NUM_CORES=10 in a fresh clone of 363a83c (snapshot captured again when rst_n falls in the four edges after it, committed set copied under one flop); stopped in global placement when an STA probe showed that no path from rst_n reaches the snapshot, and the capture was made to wait for three quiet edges before it as well (2a5b67d); see runs fallback section 22"
fallback-32b,spine,ECO (stopped),-0.258,-1.587,3.562,0.065,0.105,87,0,465760,61452,"signoff lock, make clean-flow, synth to route NUM_CORES=10 in a fresh clone of 2a5b67d (50,576 cells at synthesis, global route 87 after repair, setup on its estimate in the columns, detailed routing 0 violations); make eco NUM_CORES=10 stopped in round 1 with DPL-0011 at the check after legalisation (the padding of cfp_sram_pair111_tie, a locked tie cell), and a copy of the routed block with CFP_ECO_CLOCK_SLEW empty (NUM_CORES=4) stopped the same way; see runs fallback section 22"
fallback-32,spine,"final (GDS, full sign-off)",0.209,0.000,3.592,0.020,,87,0,466984,61581,"fallback-32b's routed block (2a5b67d) after make eco NUM_CORES=10 at 54bd1ad (tie cells movable at legalisation; rounds found 123, 92, 38, 7, 32, 15, 6 and 0 pins over at no margin, round 6 split the snapshot clock's leaf net at 0.241 ns), then make final, views, release-views and rebuilt-views at 54bd1ad; sign-off at 1470859 (-j 12, --record): SIGNOFF OPEN with 29 passed, goals open on the listed outline; setup +0.209 ns at ss, hold +0.020 ns at ff, clk port skew 0.173 ns at ss, clock-pin slew 130.47 ps at tt, IR 0.40%, 167.08 mW; own checks: cells, scan, four_state, clocks (clk 0.144 ns of tree-pin slew at tt, skew 0.180 ns at ss), sram_slew (0 of 472 over 0.06 ns, worst 0.0524 ns), pins, views and latency pass, utilization fails on the outline (25.06%); see runs fallback section 22"
