# Huelva-CFP color-flow post-processor

`cfp_top` is the color-flow post-processor of a cart-based ultrasound ASIC. For
every pixel it takes lag-zero power and complex lag-one autocorrelation from the
autocorrelator, smooths them axially, laterally and across frames, and sends a
32-bit color pixel (velocity, variance, power code, color flag) to the scan
converter at one pixel per 80 MHz cycle. It is built on sky130hd with the fab's
approved cell list and eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![Cells and SRAMs of the final database of run fallback-17](runs/final_fallback17.png)

**Status: not signed off; release 1.0 made.** No arrangement of the macros
routed at the specified 45% outline (a grid, a central spine and five
placement strips, with 378,410, 61,757 and 101,985 units of global-route
overflow; the spine at 30% still 11,256 with the current flow), so the
block is built on the fallback outline of the plan's floorplan section:
the spine at 25% utilization, die 2323.46 x 1610.24 um, with the outline
goal of the limits left as a listed miss. The release run, fallback-19, is
`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` in a fresh clone of
the release commit 64f87aa; its sign-off under the release bars ended
SIGNOFF FAIL with 30 checks passed and only goals failed (the outline)
(runs/release.rst). Every other check passes: routing, DRC and LVS clean,
no antenna net, setup and hold met in both modes at every corner (+0.343
ns at ss, +0.016 ns at ff), clock skew and clock-pin slew (106.07 ps at tt
against 150), no pin over its slew or capacitance limit, IR drop 0.35%,
the rebuilt views and the recorded figures. The figures below come from
run fallback-17, `make signoff` at 8 threads of commit ef46b5d, whose flow
is the release commit's; fallback-19 repeated every one of them, and
views/ holds fallback-17's views, which equal fallback-19's. Open: the
outline (goal and starting utilization) and the project's own clock
report, which judges every pin of the tree against 150 ps at tt (0.458
ns, 507 of 6,899 tree pins over). A fourth attempt at that report, a
tree with repeaters round the macros (runs fallback-20 and fallback-21,
clean `make signoff` runs of commits 0f6bcf6 and 10785e3), brought it to
0.253 ns (9 of 7,733 tree pins) with the port skew kept, but its ECO
rounds left 41 slew and 2 capacitance pins over at ss; that tree is off
by default (`CFP_CTS_TREE_SLEW` empty; with it, and with
`CFP_ECO_CLOCK_NETS` at its default, the last commit's flow runs
fallback-17's steps, which no run of that commit has repeated), and the
figures below are fallback-17's (runs/fallback.rst, section 15). Every open item is in `signoff/pending`.

## Targets and results

The figures come from run fallback-17 and its sign-off, unless another run
is named. Runs are listed in `runs/runs.csv` and described in
`runs/*.rst`, the fallback outline and its runs in `runs/fallback.rst`
(the clean run, the upper-tree attempt fallback-18 and the 30% probe in
section 14, the tree with repeaters round the macros and its runs
fallback-20 and fallback-21 in section 15). The figures that sign-off records are in `runs/signoff.csv`
(fallback-16's, which fallback-17's sign-off and the release run's record
check matched, 16 of 16).

| Target (requirements) | Goal | Measured | Run | State |
|---|---|---|---|---|
| Throughput, one pixel per cycle sustained | at least 1.0 pixel per cycle | 1.000 (`bench_pixels_per_cycle`) | fallback-17 sign-off (bench, goals) | met |
| Latency from the completing beat | at most 21 cycles | 21 for each of 10,240 pixels of a continuous stream, 20 to 21 with gaps (scripts/check_latency.py) | fallback-17 own checks | met |
| Core clock 80 MHz at ss, 1.60 V, 100 C with OCV | setup slack at least 0 | func +0.343 ns at ss, +2.747 at tt, +3.763 at ff; shift +6.120, +9.045, +10.301 | fallback-17 sign-off (slack) | met |
| Hold, also at ff | hold slack at least 0 | +0.016 ns at ff, +0.080 ns at tt, +0.299 ns at ss, in func and shift | fallback-17 sign-off (slack) | met |
| Scan shift at 20 MHz | setup and hold at least 0 | met at every corner | fallback-17 sign-off | met |
| Port budgets (5.0, 6.25, 9.0 ns) | as the locked limits | sdc, constrained and exceptions pass; both timing models within the budgets referred to the clock insertion delay that they give (worst input s_frd_tdata[16] 4.788 ns against 5.850 ns at ss, scripts/check_liberty.py) | fallback-17 sign-off, own checks (views) | met |
| Cells | about 36,000 (estimate) | 50,283 at synthesis with K = 3, the supported K nearest the estimate; 59,516 placed in the final database (channel buffers, the tree, repair, ECO and antenna diodes) | fallback-17 sign-off (size, placement) | K set |
| Approved cells in every netlist | zero outside the list | zero from synthesis to the final netlist | fallback-17 own checks (scripts/check_cells.py) | met |
| Starting utilization | 45% | 24.95% (cells at synthesis over core less SRAMs) on the fallback outline; 74.74% final with the SRAMs | fallback-17 (scripts/utilization.tcl, sign-off) | missed (fallback) |
| Outline | about 3:2, fixed at RTL freeze, die at most 3,111,400 um2 | core 2303.22 x 1588.48 um (1.45), die 2323.46 x 1610.24 um, 3,741,328 um2 | fallback-17 sign-off (goals) | missed (fallback) |
| Static IR drop | 2% per rail | 0.35% (5.58 mV), 9 mW per SRAM, met5 pairs every 27.2 um | fallback-17 sign-off (ir) | met |
| South-edge pins in the pin file's order | bit for bit in the routed abstract | 256 pins of 21 ports in order | fallback-17 own checks (scripts/check_pins.py) | met |
| Scan | six chains within 10% | shift simulation of the final database passes through six chains; four-state check passes | fallback-17 own checks (tests/scan, tests/four_state) | met |
| Clock skew and clock-pin slew | port skew 0.5 ns (clk), 0.6 ns (hclk); clock slew 0.15 ns | port skew 0.270 ns at ss for clk; clock-pin slew at tt 106.07 ps, no pin over; the own clock report, which also judges the tree's inner pins, finds 0.458 ns at tt (507 of 6,899 tree pins over, worst clkbuf_leaf_45_clk_regs/A); best so far 0.253 ns (9 of 7,733) with the tree that is off by default | fallback-17 sign-off (clocks), scripts/clock_report.tcl; fallback-20 own checks | sign-off met; own report open |
| Routing, DRC, LVS, antennas | clean | global-route overflow 71 after repair on the guides; the sign-off finds 0 router violations, 0 DRC markers with the kit's deck, LVS clean and no antenna net | fallback-17 sign-off | met |
| Electrical | slew 1.0 ns, Liberty capacitance | no pin over the slew, capacitance or fanout limit at any corner | fallback-17 sign-off (electrical) | met |
| Sign-off in both modes at both corners | SIGNOFF PASS | release run: SIGNOFF FAIL with 30 checks passed and only goals failed (the outline); fallback-17's own sign-off: 29 passed, goals open, rebuilt failed on the views then in views/ (fallback-16's) | fallback-19 (release), fallback-17 | open (outline) |
| Bench quality | 26 of 30 and 14 of 20 mutants, 90% coverage | 30 of 30, 20 of 20; 100% lines and branches | fallback-17 sign-off (mutants, coverage) | met |
| Hand-off | GDS, abstract, Liberty at both corners, netlist, SPEF, SDC, pin file, cell-list script | all written by `make views` in fallback-17 and again in fallback-19; abstract and both Liberty files in views/, passing the own view checks and the release run's rebuilt check | fallback-17, fallback-19 | released, not signed off |

## Open work

* The outline. The specified 45% outline does not route with the grid,
  the spine or the strips (runs closure, spine and strips). The spine
  overflows at 30% (probe sb30w, 6,706; probe util30-c with the current
  flow and tree, 11,256 after repair) and routes at 25%, so the block
  stands on 25% and both the outline goal and the starting utilization
  are listed as missed.
* The own clock report fails: 0.458 ns of tree-pin slew at tt for clk
  (507 of 6,899 tree pins over 150 ps, on 26 upper-tree clkbuf_16 nets)
  and 0.256 ns for hclk. The sign-off's clock-pin slew passes at 106.07
  ps. The attempts are listed in signoff/pending. Mending the upper tree
  (CFP_CTS_TREE_SLEW) met it at the tree step, but the routed fallback-18
  read 0.258 ns and 0.737 ns of clk port skew at ss, because tree nets
  across the SRAMs are routed round them; with repeaters along the paths
  round the macros as well, the routed fallback-20 kept the port skew
  (0.268 ns) and read 0.253 ns (9 of 7,733 tree pins, on four nets that
  global routing takes the long way round full spots beside the SRAMs'
  pin edges and one sdlclkp_1 output), but its repeaters fill the south
  band below the SRAMs and its ECO rounds left 41 slew and 2 capacitance
  pins over at ss, as did fallback-21; so it is off by default
  (floorplan document, section 8).
* The ECO's global route still takes some changed nets the long way round
  full spots of the spine; the drive buffer covers the electrical side of
  it, not the wire.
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
| `make signoff` | the level from a clean flow folder to GDS and the hand-off views, with the ECO stage's four rounds on the routed block (`CFP_ECO=0` skips it), `signoff run signoff/cfp.toml` (with `SIGNOFF_FLAGS`, such as `--release`), then the own checks on the final layout (scripts/own_checks.sh) |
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
| `views/` | release abstract and timing models (run fallback-17) |
| `doc/` | specification, interface, floorplan, cell list, integration notes, design review |
| `runs/` | run table, run records, pictures |
