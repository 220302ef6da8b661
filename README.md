# Huelva-CFP color-flow post-processor

`cfp_top` is the color-flow post-processor of a cart-based ultrasound ASIC. For
every pixel it takes lag-zero power and complex lag-one autocorrelation from the
autocorrelator, smooths them axially, laterally and across frames, and sends a
32-bit color pixel (velocity, variance, power code, color flag) to the scan
converter at one pixel per 80 MHz cycle. It is built on sky130hd with the fab's
approved cell list and eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![Cells and SRAMs of the final database of run fallback-7](runs/final_fallback7.png)

**Status: not signed off.** No arrangement of the macros routed at the
specified 45% outline (a grid, a central spine and five placement strips,
with 378,410, 61,757 and 101,985 units of global-route overflow), so the
block is built on the fallback outline of the plan's floorplan section: the
spine at 25% utilization, die 2323.46 x 1610.24 um, with the outline goal of
the limits left as a listed miss. The figures below come from run
fallback-7: the stages of run fallback-5 (`make signoff` of commit e2333ec
at 12 threads, in a fresh clone) through the clock tree, then `make groute
route eco final views` at commit a0acec7 at 12 threads on that tree (the
two commits differ in the gap for the SRAM clock pins in the pin
obstructions and the detailed-routing bound, both used from global route
on). The SRAM pins are now reached cleanly: the turned columns lie 0.34 um
past the router's via-site grid and met4 obstructions line the pin sides
(floorplan document, section 3), which took the DRC markers from 496
(fallback-3) to 65 and the sign-off's rule violations from 581 to 316.
Hold is met at every corner (+0.030 ns at ff). The recorded sign-off
(`signoff run signoff/cfp.toml --record` on that database from commit
332d242) ends SIGNOFF OPEN with 22 checks passed (record does not apply
to a recording run) and leaves routing,
antenna, DRC, LVS, slack, clocks, electrical and the outline goal open.
What is left of routing, DRC and LVS lies almost all in one spot of the
spine (about 100 um square, u_lateral's adder trees), with 73 shorts and
17 LVS shorts; setup misses by 0.090 ns on one SRAM read path at ss, and
3 clock pins exceed 150 ps of slew at tt (162.99 ps). Every open item is
in `signoff/pending`. The ECO stage of the flow (flow/eco.tcl) is off by
default (`CFP_ECO=0`), because each of three attempts on fallback-2's
routed block left the routing worse than before; it was not tried on
fallback-7.

## Targets and results

The figures come from run fallback-7 (see the status above) and its
recorded sign-off, unless another run is named. Runs are listed in
`runs/runs.csv` and described in `runs/*.rst`, the fallback outline and its
runs in `runs/fallback.rst` (the pin access in sections 10 and 11). The
figures that sign-off records are in `runs/signoff.csv`.

| Target (requirements) | Goal | Measured | Run | State |
|---|---|---|---|---|
| Throughput, one pixel per cycle sustained | at least 1.0 pixel per cycle | 1.000 (`bench_pixels_per_cycle`) | fallback-7 sign-off (bench, goals) | met |
| Latency from the completing beat | at most 21 cycles | 21 for every pixel of a continuous stream, 20 to 21 with gaps (scripts/check_latency.py) | fallback-7 own checks | met |
| Core clock 80 MHz at ss, 1.60 V, 100 C with OCV | setup slack at least 0 | func -0.090 ns at ss (1 of 10,114 endpoints, write-back low dout1[29] to u_writeback.out_data[29]), +2.420 at tt, +3.438 at ff; shift +5.866, +8.934, +10.248 | fallback-7 sign-off (slack) | open |
| Hold, also at ff | hold slack at least 0 | +0.030 ns at ff, +0.108 ns at tt, +0.330 ns at ss, in func and shift | fallback-7 sign-off (slack) | met |
| Scan shift at 20 MHz | setup and hold at least 0 | met at every corner | fallback-7 sign-off | met |
| Port budgets (5.0, 6.25, 9.0 ns) | as the locked limits | sdc, constrained and exceptions pass, every port within budget in the sign-off's timing; the slow timing model misses 67 of 120 outputs when judged from the clock port | fallback-7 sign-off, check-views | met in sign-off, model open |
| Cells | about 36,000 (estimate) | 50,283 at synthesis with K = 3, the supported K nearest the estimate; 59,482 placed in the final database (channel buffers, the tree, repair and antenna diodes) | fallback-7 sign-off (size) | K set |
| Approved cells in every netlist | zero outside the list | zero from synthesis to the final netlist | fallback-7 own checks (scripts/check_cells.py) | met |
| Starting utilization | 45% | 24.95% (cells at synthesis over core less SRAMs) on the fallback outline; 74.23% final with the SRAMs | fallback-7 (scripts/utilization.tcl) | missed (fallback) |
| Outline | about 3:2, fixed at RTL freeze, die at most 3,111,400 um2 | core 2303.22 x 1588.48 um (1.45), die 2323.46 x 1610.24 um, 3,741,328 um2 | fallback-7 sign-off (goals) | missed (fallback) |
| Static IR drop | 2% per rail | 0.26% (4.17 mV), 9 mW per SRAM, met5 pairs every 27.2 um | fallback-7 sign-off (ir) | met |
| South-edge pins in the pin file's order | bit for bit in the routed abstract | 256 pins of 21 ports in order | fallback-7 own checks (scripts/check_pins.py) | met |
| Scan | six chains within 10% | shift simulation of the final database passes through six chains; four-state check passes | fallback-7 own checks (tests/scan, tests/four_state) | met |
| Clock skew and clock-pin slew | port skew 0.5 ns (clk), 0.6 ns (hclk); clock slew 0.15 ns | skew passes at every corner; clock-pin slew at tt 162.99 ps, 3 of 4,571 pins over (worst u_lateral.stage1_side[29]); the own clock report, which also judges the tree's inner pins, finds 0.484 ns at the input of an SRAM clock buffer | fallback-7 sign-off (clocks), scripts/clock_report.tcl | open |
| Routing, DRC, LVS | clean | global-route overflow 37 after repair on the guides; 528 router markers (194 before the antenna round); 316 rule violations and 73 shorts in the sign-off, nearly all in one spot of the spine; 65 DRC markers (2 at SRAM pins); 17 LVS shorts; 11 antenna nets | fallback-7 sign-off | open |
| Electrical | slew 1.0 ns, Liberty capacitance | 6 pins over the slew limit at ss (worst 1.22 ns), 1 SRAM output over its capacitance limit (31.8 fF against 27.56 fF) | fallback-7 sign-off (electrical) | open |
| Sign-off in both modes at both corners | SIGNOFF PASS | recorded run (commit 332d242): SIGNOFF OPEN, 22 passed; open routing, antenna, drc, lvs, slack, clocks, electrical, goals; the run's own sign-off (before its views, pending rows and record were committed) ended SIGNOFF FAIL with 21 passed, failed clocks (no pending row yet), rebuilt and record | fallback-7 | open |
| Bench quality | 26 of 30 and 14 of 20 mutants, 90% coverage | 30 of 30, 20 of 20; 100% lines and branches | fallback-7 sign-off (mutants, coverage) | met |
| Hand-off | GDS, abstract, Liberty at both corners, netlist, SPEF, SDC, pin file, cell-list script | all written by `make views` in fallback-7; abstract and both Liberty files in views/ | fallback-7 | written, not signed off |

## Open work

* The outline. The specified 45% outline does not route with the grid,
  the spine or the strips (runs closure, spine and strips). The spine with
  channel buffers overflows at 30% (probe sb30w, 6,706) and routes at 25%,
  so the block stands on 25% and both the outline goal and the starting
  utilization are listed as missed. No outline between 25% and 30% was
  tried.
* One spot of the spine, about 1,100 to 1,200 um by 1,050 to 1,150 um,
  holds nearly all of fallback-7's routing faults (met1 and met2 shorts
  and spacing), its 63 met1, met2 and mcon DRC markers and its 17 LVS
  shorts: rows of abutting small cells of u_lateral's adder trees around a
  cluster of repair buffers on the same select nets. Detailed routing
  spends each round after the twelfth on that spot (fallback-5: 242 faults
  after round 12, 193 after round 18, rounds of up to 30 minutes on one
  worker). Padding every cell by one site on either side (fallback-6) cost
  15% of wirelength and 7 ns of setup and was not taken; spreading only
  that spot is the next step.
* The antenna round after detailed routing (93 nets, 127 diodes) takes
  the router's faults from 194 to 528, and 11 nets stay over the ratio.
* Setup misses by 0.090 ns at ss on one SRAM read path (write-back low
  dout1[29]); 3 clock pins exceed 150 ps at tt (162.99 ps); 6 pins exceed
  the 1.0 ns slew limit at ss and one SRAM output its capacitance limit.
  The ECO stage written for such faults is off: on fallback-2 it raised
  the router's violations from 1,626 to between 6,359 and 8,746 and
  stopped twice at an SRAM pin without an access point (DRT-1231), see
  runs fallback, section 7. It has not been tried since the SRAM pins are
  reached cleanly.
* The own clock report judges every pin of the tree against 150 ps at tt
  and fails (fallback-7: 0.484 ns for clk, 509 of 6,874 tree pins over; 0.229 ns for hclk); the tree's feeds to the SRAM clock buffers run up
  to 1.5 mm.
* The slow timing model misses output budgets when judged from the clock
  port, because each arc holds the block's insertion delay (fallback-7: 67 of 120 outputs, worst m_fwr_tdata[8] 7.396 ns against 5.850 ns).
* The gates test catches all 38 clock gates with their test enable cut,
  but its prefetch and snapshot phases rely on the RTL's structure beyond
  the specification (three output slots ahead of the SRAMs, a held
  pipeline that reloads unchanged).

## Using the repository

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants sign-off groups, model tests, case-file check, flow through the clock tree, approved-cell and floorplan checks, own check tests (each seen failing on a broken input), early sign-off on the placed database |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `eco`, `final` | flow stages in `build/flow` (each restarts from its own first step) |
| `make views` | hand-off views of the final database in `build/flow/handoff`: GDS, abstract LEF, Liberty and SPEF at the slow and fast corners (one session each), netlist, SDC, pin file and the approved-cell script |
| `make check-views` | the abstract against the database and the pin file, both timing models against the port budgets of the SDC |
| `make release-views RELEASE_RUN=NAME` | copies a run's abstract and timing models into `views/` under a header naming the run |
| `make picture`, `make routed-picture` | pictures of the placed and the final database |
| `make groute-probe` | global route with overflow allowed, for judging a floorplan (`CFP_PROBE_STAGE=4_cts` after the tree) |
| `make signoff` | the level from a clean flow folder to GDS and the hand-off views, `signoff run signoff/cfp.toml`, then the own checks on the final layout (scripts/own_checks.sh); the ECO stage runs only with `CFP_ECO=1` |
| `signoff run signoff/cfp.toml` | the whole sign-off |

`.ci/run` installs what it needs and calls `make ci`. `build/` is a scratch
folder; nothing in it is committed. `FLOORPLAN_STYLE=strips` with
`CFP_UTILIZATION=45` and the outline of the specification selects the
distributed floorplan of five strips instead of the spine.

Tools needed: the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Python 3 with pytest, and the sky130A kit in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `cfp_top` |
| `tb/` | self-checking top-level bench `cfp_tb` (12 runs, 13 tests) |
| `model/` | bit-exact reference model and its tests |
| `tests/` | case generator, generated cases, own check tests |
| `constraints/` | SDC of both modes |
| `flow/`, `floorplan/` | ORFS settings, hooks, strip assignment, pin file |
| `scripts/` | approved-cell derivation and checks, SRAM run-time views, floorplan, clock, pin, view, utilization and latency checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `views/` | release abstract and timing models (run fallback-7) |
| `doc/` | specification, interface, floorplan, cell list, integration notes, design review |
| `runs/` | run table, run records, pictures |
