# Huelva-CFP color-flow post-processor

`cfp_top` is the color-flow post-processor of a cart-based ultrasound ASIC. For
every pixel it takes lag-zero power and complex lag-one autocorrelation from the
autocorrelator, smooths them axially, laterally and across frames, and sends a
32-bit color pixel (velocity, variance, power code, color flag) to the scan
converter at one pixel per 80 MHz cycle. It is built on sky130hd with the fab's
approved cell list and eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![Cells and SRAMs of the final database of run fallback-2](runs/final_fallback2.png)

**Status: not signed off.** No arrangement of the macros routed at the
specified 45% outline (a grid, a central spine and five placement strips,
with 378,410, 61,757 and 101,985 units of global-route overflow), so the
block is built on the fallback outline of the plan's floorplan section: the
spine at 25% utilization, die 2323.46 x 1610.24 um, with the outline goal of
the limits left as a listed miss. Run fallback-2 (a clean `make signoff`
of commit 92ec14f at 11 threads through global routing, then detailed
routing and the rest restarted in the same folder with detailed routing
bounded at round 12, the setting committed since) routes with 38 units of
global-route overflow after repair on the guides and meets setup in every mode and corner. Its
sign-off (`signoff run signoff/cfp.toml --record`) ends SIGNOFF FAIL with
21 checks passed: it failed on the outline goal and on the release views,
which views/ then still held from strips-5 (both listed or fixed since),
and left open routing, antenna, DRC, LVS, slack (hold at ff by 16 ps),
clocks (clock-pin slew at tt) and electrical. Every open item is in
`signoff/pending`. The ECO stage of `make signoff` (flow/eco.tcl) was not
run on fallback-2.

## Targets and results

The figures come from run fallback-2 at commit 92ec14f and its recorded
sign-off, unless another run is named. Runs are listed in `runs/runs.csv`
and described in `runs/*.rst`, the fallback outline in
`runs/fallback.rst`. The figures that sign-off records are in
`runs/signoff.csv`.

| Target (requirements) | Goal | Measured | Run | State |
|---|---|---|---|---|
| Throughput, one pixel per cycle sustained | at least 1.0 pixel per cycle | 1.000 (`bench_pixels_per_cycle`) | fallback-2 sign-off (bench, goals) | met |
| Latency from the completing beat | at most 21 cycles | 21 for every pixel of a continuous stream, 20 to 21 with gaps (scripts/check_latency.py) | fallback-2 sign-off bench logs | met |
| Core clock 80 MHz at ss, 1.60 V, 100 C with OCV | setup slack at least 0 | +0.16 ns worst over both modes and all corners (func and shift at ss, tt and ff) | fallback-2 sign-off (slack) | met |
| Hold, also at ff | hold slack at least 0 | -0.016 ns at ff in func and shift, 12 of 10,107 endpoints (scan input of u_corr_slice); met at ss and tt | fallback-2 sign-off (slack) | open |
| Scan shift at 20 MHz | setup and hold at least 0 | setup met; hold as func at ff | fallback-2 sign-off | setup met, hold open |
| Port budgets (5.0, 6.25, 9.0 ns) | as the locked limits | sdc, constrained and exceptions pass, every port within budget in the sign-off's timing; the slow timing model misses 67 of 120 outputs when judged from the clock port | fallback-2 sign-off, check-views | met in sign-off, model open |
| Cells | about 36,000 (estimate) | 50,283 at synthesis with K = 3, the supported K nearest the estimate; 58,019 after the tree, repair and 566 channel buffers | fallback-2 sign-off (size), global route | K set |
| Approved cells in every netlist | zero outside the list | zero from synthesis to the final netlist | fallback-2 (scripts/check_cells.py) | met |
| Starting utilization | 45% | 24.95% (cells at synthesis over core less SRAMs) on the fallback outline; 73.72% final with the SRAMs | fallback-2 (scripts/utilization.tcl) | missed (fallback) |
| Outline | about 3:2, fixed at RTL freeze, die at most 3,111,400 um2 | core 2303.22 x 1588.48 um (1.45), die 2323.46 x 1610.24 um, 3,741,328 um2 | fallback-2 sign-off (goals) | missed (fallback) |
| Static IR drop | 2% per rail | 0.24% (3.87 mV), 9 mW per SRAM, met5 pairs every 27.2 um | fallback-2 sign-off (ir) | met |
| South-edge pins in the pin file's order | bit for bit in the routed abstract | 256 pins of 21 ports in order, x 1042.59 to 1280.87 um | fallback-2 (scripts/check_pins.py, check-views) | met |
| Scan | six chains within 10% | shift simulation of the final database passes through six chains; four-state check passes | fallback-2 (tests/scan, tests/four_state) | met |
| Clock skew and clock-pin slew | port skew 0.5 ns (clk), 0.6 ns (hclk); clock slew 0.15 ns | skew passes in both modes (own report: clk 0.28 ns at ss); clock-pin slew 214.8 ps at tt on 63 of 4,571 clock pins | fallback-2 sign-off (clocks), scripts/clock_report.tcl | skew met, slew open |
| Routing, DRC, LVS | clean | global-route overflow 48 after the tree, 38 after repair on the guides; 1,626 router markers, 14 shorts; 531 DRC markers (522 m4.1 at SRAM pins); 13 LVS shorts; 10 antenna nets | fallback-2 sign-off | open |
| Sign-off in both modes at both corners | SIGNOFF PASS | recorded run: SIGNOFF FAIL, 21 passed; failed goals and rebuilt (views since replaced); open routing, antenna, drc, lvs, slack, clocks, electrical; release run (`--release`, commit 47e7ea4): SIGNOFF FAIL, 23 passed, rebuilt and record pass, the 8 listed items fail (runs/release.rst) | fallback-2 | open |
| Bench quality | 26 of 30 and 14 of 20 mutants, 90% coverage | 30 of 30, 20 of 20; 100% lines and branches; 38 of 38 clock-gate test-enable cuts caught | fallback-2 sign-off | met |
| Hand-off | GDS, abstract, Liberty at both corners, netlist, SPEF, SDC, pin file, cell-list script | all written by `make views` in fallback-2; abstract and both Liberty files in views/ | fallback-2 | written, not signed off |

## Open work

* The outline. The specified 45% outline does not route with the grid,
  the spine or the strips (runs closure, spine and strips). The spine with
  channel buffers overflows at 30% (probe sb30w, 6,706) and routes at 25%,
  so the block stands on 25% and both the outline goal and the starting
  utilization are listed as missed. No outline between 25% and 30% was
  tried.
* Routing, DRC and LVS. Detailed routing stops at about 1,600 violations
  after round 12 and one antenna round. Of the sign-off's 772 rule
  violations 494 name an SRAM macro, at the met4 pins and obstructions
  along the macro edges (the DRC's 522 m4.1 markers), and the met1 shorts
  lie in one spot of the spine. Pin access at the SRAMs' met4 pins and a
  detailed-route ECO of the shorted nets are the next steps.
* Hold at ff misses by 16 ps on 12 scan inputs, clock-pin slew at tt is
  214.8 ps on 63 pins, 450 pins exceed the 1.0 ns slew limit at ss, and
  6 pins (five of them SRAM outputs) drive more than their capacitance limit. The ECO stage
  written for them (flow/eco.tcl: extraction per corner, repair,
  incremental legalisation, global and detailed routing) was run on
  strips-5's database up to its global route only.
* The slow timing model misses 67 output budgets when judged from the
  clock port, because each arc holds the block's insertion delay.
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
| `make signoff` | the level from a clean flow folder to GDS (the ECO stage included) and the hand-off views, `signoff run signoff/cfp.toml`, then the own checks on the final layout (scripts/own_checks.sh) |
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
| `views/` | release abstract and timing models (run fallback-2) |
| `doc/` | specification, interface, floorplan, cell list, integration notes, design review |
| `runs/` | run table, run records, pictures |
