# Huelva-CFP color-flow post-processor

`cfp_top` is the color-flow post-processor of a cart-based ultrasound ASIC. For
every pixel it takes lag-zero power and complex lag-one autocorrelation from the
autocorrelator, smooths them axially, laterally and across frames, and sends a
32-bit color pixel (velocity, variance, power code, color flag) to the scan
converter at one pixel per 80 MHz cycle. It is built on sky130hd with the fab's
approved cell list and eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![Cells and SRAMs of the final database of run fallback-27](runs/final_fallback27.png)

**Status: not signed off; release 1.0 made.** The figures below come from
run fallback-27 unless another run is named: `make synth` to `route` with
NUM_CORES=10 in a fresh clone of commit fa7b2d1, then `make eco`, `final`,
`views` and `rebuilt-views` at 769c496 (runs fallback, section 18), with
its sign-off run again at commit 40dce29 on its database and with its
views in `views/`. That sign-off ends SIGNOFF OPEN with 28 checks
passed: routing (0 violations), DRC, LVS, antennas, setup and hold in both
modes at every corner (+0.004 ns at ss, +0.023 ns at ff), electrical, port
skew (0.282 ns at ss), IR drop (0.61%), sdc, rebuilt, the bench, coverage
and mutants pass, and two checks are open on listed misses: clocks
(clock-pin slew 167.39 ps at tt against 150 on one clkbuf_16 net of seven
u_lateral registers) and goals (the outline). The project's own checks on that
layout pass cells, scan, four-state, pins, views and latency, and fail
utilization (the outline), the clock report (0.191 ns at tt on three long
clkbuf_16 nets) and the SRAM input slew (439 of 472 pins over 0.06 ns at
ss, worst 0.566 ns), each listed in `signoff/pending`. No arrangement of
the macros routed at the specified 45% outline, so the block stands on the
fallback outline of the plan's floorplan section (the spine at 25%
utilization, die 2323.46 x 1610.24 um). Run fallback-24 (commit 0663142)
had passed the clock checks on its placement, and fallback-22 (commit
7ff97a9) passed every check but goals and rebuilt; neither has the RTL
repairs of the counted prior return, the status snapshot in a core reset
and the 512-word prefetch. The release run, fallback-19 (commit 64f87aa),
ended with only goals failed (runs/release.rst).

## Targets and results

The figures come from run fallback-27 and its sign-off, unless another run
is named. Runs are listed in `runs/runs.csv` and described in
`runs/*.rst`, the fallback outline and its runs in `runs/fallback.rst`
(fallback-27, probe SE1 and fallback-28 in section 18). The figures that
sign-off records are in `runs/signoff.csv` (fallback-27's, written by the
`--record` of its sign-off at 40dce29).

| Target (requirements) | Goal | Measured | Run | State |
|---|---|---|---|---|
| Throughput, one pixel per cycle sustained | at least 1.0 pixel per cycle | 1.000 (`bench_pixels_per_cycle`) | fallback-27 sign-off (bench, goals) | met |
| Latency from the completing beat | at most 21 cycles | 21 for each of 10,240 pixels of a continuous stream, 20 to 21 with gaps (scripts/check_latency.py) | fallback-27 own checks | met |
| Core clock 80 MHz at ss, 1.60 V, 100 C with OCV | setup slack at least 0 | func +0.004 ns at ss, +2.510 at tt, +3.569 at ff; shift +5.856 ns and more | fallback-27 sign-off (slack) | met |
| Hold, also at ff | hold slack at least 0 | +0.023 ns at ff, +0.093 ns at tt, +0.282 ns at ss, in func and shift | fallback-27 sign-off (slack) | met |
| Scan shift at 20 MHz | setup and hold at least 0 | met at every corner | fallback-27 sign-off | met |
| Port budgets (5.0, 6.25, 9.0 ns) | as the locked limits | sdc, constrained and exceptions pass; both timing models within the budgets (scripts/check_liberty.py) | fallback-27 sign-off, own checks (views) | met |
| Cells | about 36,000 (estimate) | 50,565 at synthesis with K = 3, the supported K nearest the estimate; 60,855 placed in the final database (channel buffers, the tree, repair, ECO and antenna diodes) | fallback-27 sign-off (size, placement) | K set |
| Approved cells in every netlist | zero outside the list | zero from synthesis to the final netlist | fallback-27 own checks (scripts/check_cells.py) | met |
| Starting utilization | 45% | 25.08% (cells at synthesis over core less SRAMs) on the fallback outline; 74.56% final with the SRAMs (the sign-off's own figure 75.14%) | fallback-27 (scripts/utilization.tcl, sign-off) | missed (fallback) |
| Outline | about 3:2, fixed at RTL freeze, die at most 3,111,400 um2 | core 2303.22 x 1588.48 um (1.45), die 2323.46 x 1610.24 um, 3,741,328 um2 | fallback-27 sign-off (goals) | missed (fallback) |
| Static IR drop | 2% per rail | 0.61% (9.71 mV) on VPWR, 0.43% on VGND, 9 mW per SRAM | fallback-27 sign-off (ir) | met |
| South-edge pins in the pin file's order | bit for bit in the routed abstract | 256 pins of 21 ports in order | fallback-27 own checks (scripts/check_pins.py) | met |
| Scan | six chains within 10% | shift simulation of the final database passes through six chains; four-state check passes | fallback-27 own checks (tests/scan, tests/four_state) | met |
| Clock skew and clock-pin slew | port skew 0.5 ns (clk), 0.6 ns (hclk); clock slew 0.15 ns | port skew 0.282 ns at ss for clk, 0.077 ns for hclk; clock-pin slew at tt 167.39 ps (6 of 4,588 pins over 150); own clock report 0.191 ns at tt for clk (13 tree pins over), hclk 0.125 ns. fallback-24 (earlier RTL): 107.49 ps and 0.136 ns | fallback-27 sign-off (clocks), own checks (scripts/clock_report.tcl) | missed on fallback-27 (pending) |
| SRAM input slew (plan section 4) | 0.06 ns at ss on the final layout | 439 of 472 pins over, worst 0.566 ns (u_writeback.u_ram_low.u_macro/addr1[2]) | fallback-27 own checks (scripts/sram_slew.tcl) | missed (pending) |
| Routing, DRC, LVS, antennas | clean | global-route overflow 62 after repair on the guides; 0 router violations, 0 DRC markers with the kit's deck, LVS clean and no antenna net | fallback-27 sign-off | met |
| Electrical | slew 1.0 ns, Liberty capacitance | no pin over the slew, capacitance or fanout limit at any corner (SRAM outputs judged by net capacitance in the ECO) | fallback-27 sign-off (electrical) | met |
| Sign-off in both modes at both corners | SIGNOFF PASS | fallback-27 at 40dce29: SIGNOFF OPEN with 28 checks passed, clocks and goals open on listed misses (its first sign-off at 769c496 also failed sdc and rebuilt); release run (flow of fallback-17): SIGNOFF FAIL with only goals failed | fallback-27, fallback-19 (release) | open (clocks, outline) |
| Bench quality | 26 of 30 and 14 of 20 mutants, 90% coverage | 30 of 30, 20 of 20; 100% lines and branches | fallback-27 sign-off (mutants, coverage) | met |
| Hand-off | GDS, abstract, Liberty at both corners, netlist, SPEF, SDC, pin file, cell-list script | all written by `make views` in fallback-27; abstract and both Liberty files of fallback-27 in views/, passing the own view checks and rebuilt; release 1.0 holds fallback-17's (commit 64f87aa) | fallback-27, fallback-19 | released (1.0), not signed off |

## Open work

* The outline. The specified 45% outline does not route with the grid,
  the spine or the strips (runs closure, spine and strips). The spine
  overflows at 30% (probe sb30w, 6,706; probe util30-c, 11,256 after
  repair) and routes at 25%, so the block stands on 25% and both the
  outline goal and the starting utilization are listed as missed.
* Clock slew on fallback-27. Three clkbuf_16 nets that the tree step left
  long on this placement read 0.167 to 0.192 ns at tt. The ECO's split
  of a clock net halfway along (fallback-28) did not converge on the net
  of seven far-apart u_lateral registers and cost setup and hold, so it
  stays off; a split that groups the loads by place, or a tree step that
  keeps those registers' leaf buffer near them, is the next attempt.
* SRAM input slew. No approved buffer meets 0.06 ns at ss in the view's
  10 to 90% measure; inverter pairs at the macro edges met it on all but
  ten pins of probe SE1 but left detailed routing with hundreds of
  violations at the pin edges, so that repair is off and the own check
  fails.
* The ECO's global route still takes some changed nets the long way round
  full spots of the spine; the ECO's rounds go on until none is left over
  a limit, with a buffer halfway along such a net, but the wire stays
  long.
* The gates test catches all 38 clock gates with their test enable cut,
  but its prefetch and snapshot phases rely on the RTL's structure beyond
  the specification (three output slots ahead of the SRAMs, a held
  pipeline that reloads unchanged). The bench cannot see whether the
  status snapshot stays still while the register file takes it; that was
  read only from internal signals outside the bench.
* A core reset that falls just before a snapshot capture edge can give one
  snapshot of mixed old and reset values, and so a false ERROR bit.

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
| `make signoff` | the level from a clean flow folder to GDS and the hand-off views, with the ECO stage's rounds on the routed block until one finds nothing left, at most eight (`CFP_ECO=0` skips it), `signoff run signoff/cfp.toml` (with `SIGNOFF_FLAGS`, such as `--release`), then the own checks on the final layout (scripts/own_checks.sh) |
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
| `tb/` | self-checking top-level bench `cfp_tb` (12 runs, 14 tests) |
| `model/` | bit-exact reference model and its tests |
| `tests/` | case generator, generated cases, own check tests |
| `constraints/` | SDC of both modes |
| `flow/`, `floorplan/` | ORFS settings, hooks, strip assignment, pin file |
| `scripts/` | approved-cell derivation and checks, SRAM run-time views, floorplan, clock, pin, view, utilization and latency checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `views/` | abstract and timing models of run fallback-27 (release 1.0: fallback-17's) |
| `doc/` | specification, interface, floorplan, cell list, integration notes, design review |
| `runs/` | run table, run records, pictures |
