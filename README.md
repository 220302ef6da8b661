# Huelva-CFP color-flow post-processor

`cfp_top` is the color-flow post-processor of a cart-based ultrasound ASIC. For
every pixel it takes lag-zero power and complex lag-one autocorrelation from the
autocorrelator, smooths them axially, laterally and across frames, and sends a
32-bit color pixel (velocity, variance, power code, color flag) to the scan
converter at one pixel per 80 MHz cycle. It is built on sky130hd with the fab's
approved cell list and eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![Cells and SRAMs of the final database of run fallback-32](runs/final_fallback32.png)

**Status: not signed off; release 1.0 made.** The figures below come from
run fallback-32 unless another run is named (runs fallback, section 22).
It lays out the current RTL from a clean flow folder: `signoff lock`,
`make clean-flow`, `synth`, `floorplan`, `place`, `cts`, `groute` and
`route` at commit 2a5b67d, then `make eco` (eight rounds, the clock step
on by default), `final`, `views`, `release-views` and `rebuilt-views` at
commit 54bd1ad, whose only change from 2a5b67d is the ECO script (the
first ECO attempt stopped with DPL-0011 on a tie cell's padding). The
sign-off with `--record` and the own checks ran at commit 1470859. The
sign-off ends SIGNOFF OPEN: 29 checks pass, among them routing, DRC, LVS,
antennas, setup and hold in both modes at every corner (+0.209 ns at ss,
+0.020 ns at ff), clocks (port skew 0.173 ns at ss, clock-pin slew 130.47
ps at tt), electrical, IR drop (0.40%), equiv, rtl, crossings, rebuilt,
the bench, coverage and mutants. Only goals is open, on the outline listed
in signoff/pending. The project's own checks on that layout pass cells,
scan, four-state, clocks (0.144 ns of tree-pin slew at tt), SRAM input
slew (0 of 472 pins over 0.06 ns at ss, worst 0.0524 ns), pins, views and
latency, and fail utilization, for the outline. No arrangement of the
macros routed at the specified 45% outline, so the block stands on the
fallback outline of the plan's floorplan section (the spine at 25%
utilization, die 2323.46 x 1610.24 um). The name ECO (`make eco-names`)
serves only a block routed before commit dda8a6d and is not used by
fallback-32. The release run, fallback-19 (commit 64f87aa), ended with
only goals failed (runs/release.rst).

## Targets and results

The figures come from run fallback-32 and its sign-off at commit 1470859,
unless another run is named. Runs are listed in `runs/runs.csv` and
described in `runs/*.rst`, the fallback outline and its runs in
`runs/fallback.rst` (fallback-32 in section 22). The figures that sign-off
records are in `runs/signoff.csv` (fallback-32's, written by the
`--record` of its sign-off).

| Target (requirements) | Goal | Measured | Run | State |
|---|---|---|---|---|
| Throughput, one pixel per cycle sustained | at least 1.0 pixel per cycle | 1.000 (`bench_pixels_per_cycle`) | fallback-32 sign-off (bench, goals) | met |
| Latency from the completing beat | at most 21 cycles | 21 for each of 10,240 pixels of a continuous stream, 20 to 21 with gaps (scripts/check_latency.py) | fallback-32 own checks | met |
| Core clock 80 MHz at ss, 1.60 V, 100 C with OCV | setup slack at least 0 | func +0.209 ns at ss, +2.583 at tt, +3.592 at ff; shift +5.165 ns and more | fallback-32 sign-off (slack) | met |
| Hold, also at ff | hold slack at least 0 | +0.020 ns at ff, +0.095 ns at tt, +0.287 ns at ss, in func and shift | fallback-32 sign-off (slack) | met |
| Scan shift at 20 MHz | setup and hold at least 0 | met at every corner | fallback-32 sign-off | met |
| Port budgets (5.0, 6.25, 9.0 ns) | as the locked limits | sdc, constrained and exceptions pass; both timing models within the budgets (scripts/check_liberty.py) | fallback-32 sign-off, own checks (views) | met |
| Cells | about 36,000 (estimate) | 50,568 at synthesis with K = 3, the supported K nearest the estimate; 61,581 placed in the final database (channel buffers, the tree, the SRAM inputs' own drivers, repair, ECO and antenna diodes) | fallback-32 sign-off (size, placement) | K set |
| Approved cells in every netlist | zero outside the list | zero from synthesis to the final netlist | fallback-32 own checks (scripts/check_cells.py) | met |
| Starting utilization | 45% | 25.06% (cells at synthesis over core less SRAMs) on the fallback outline; 74.98% final with the SRAMs (the sign-off's own figure 75.57%) | fallback-32 (scripts/utilization.tcl, sign-off) | missed (fallback) |
| Outline | about 3:2, fixed at RTL freeze, die at most 3,111,400 um2 | core 2303.22 x 1588.48 um (1.45), die 2323.46 x 1610.24 um, 3,741,328 um2 | fallback-32 sign-off (goals) | missed (fallback) |
| Static IR drop | 2% per rail | 0.40% (6.38 mV), worst rail | fallback-32 sign-off (ir) | met |
| South-edge pins in the pin file's order | bit for bit in the routed abstract | 256 pins of 21 ports in order | fallback-32 own checks (scripts/check_pins.py) | met |
| Scan | six chains within 10% | shift simulation of the final database passes through six chains; four-state check passes; no chain ends on a synchronizer's first stage | fallback-32 own checks (tests/scan, tests/four_state), sign-off (crossings) | met |
| Clock skew and clock-pin slew | port skew 0.5 ns (clk), 0.6 ns (hclk); clock slew 0.15 ns | port skew 0.173 ns at ss for clk, 0.061 ns for hclk; clock-pin slew at tt 130.47 ps (0 of 4,601 pins over); own clock report: clk skew 0.180 ns at ss, tree-pin slew at tt 0.144 ns (0 of 7,941 tree pins over), hclk 0.130 ns | fallback-32 sign-off (clocks), own checks (scripts/clock_report.tcl) | met |
| SRAM input slew (plan section 4) | 0.06 ns at ss on the final layout | 0 of 472 pins over in both modes, worst 0.0524 ns (u_prefetch.u_ram_low.u_macro/addr1[2]) | fallback-32 own checks (scripts/sram_slew.tcl) | met |
| Routing, DRC, LVS, antennas | clean | global-route overflow 87 after repair on the guides; 0 router violations, 0 DRC markers with the kit's deck, LVS clean and no antenna net | fallback-32 sign-off | met |
| Electrical | slew 1.0 ns, Liberty capacitance | no pin over the slew, capacitance or fanout limit at any corner (SRAM outputs judged by net capacitance in the ECO) | fallback-32 sign-off (electrical) | met |
| Sign-off in both modes at both corners | SIGNOFF PASS | fallback-32 at 1470859: SIGNOFF OPEN with 29 checks passed, goals open on the listed outline; fallback-31 at ae05151: the same; release run (flow of fallback-17): SIGNOFF FAIL with only goals failed | fallback-32, fallback-31, fallback-19 (release) | open (outline) |
| Bench quality | 26 of 30 and 14 of 20 mutants, 90% coverage | 29 of 30, 20 of 20; 100% lines and branches | fallback-32 sign-off (mutants, coverage) | met |
| Hand-off | GDS, abstract, Liberty at both corners, netlist, SPEF, SDC, pin file, cell-list script | all written by `make views` in fallback-32; abstract and both Liberty files of fallback-32 in views/, passing the own view checks and rebuilt; release 1.0 holds fallback-17's (commit 64f87aa) | fallback-32, fallback-19 | released (1.0), not signed off |

## Open work

* The outline. The specified 45% outline does not route with the grid,
  the spine or the strips (runs closure, spine and strips). The spine
  overflows at 30% (probe sb30w, 6,706; probe util30-c, 11,256 after
  repair) and routes at 25%, so the block stands on 25% and both the
  outline goal and the starting utilization are listed as missed.
* The ECO's clock step (CFP_ECO_CLOCK_SLEW, 0.24 ns by default) split one
  clock net on fallback-32. Its split of a long net can leave a new net
  that global routing takes the long way round (fallback-31 split one such
  net twice).
* fallback-32's flow stages ran at commit 2a5b67d and its ECO onwards at
  54bd1ad, whose only change is the ECO script, so the recorded layout
  does not come from one uninterrupted `make signoff`.
* Setup at a round's start swung as far as -10.6 ns on fallback-32 (round
  5), on new routes that global routing had taken the long way round, and
  each round's repair took it back; the rounds ended with nothing left.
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
* The reset-skew bench forces flops inside the design to model a reset
  that reaches them on either side of one edge, which the sign-off's bench
  may not do, so it runs in `make ci` on the RTL alone (tests/reset_skew)
  and not in the sign-off's bench, coverage, mutants or gate-level runs.
  It models one order of arrival per case, not the arrival times of a
  layout. The sign-off's mutants (29 of 30 and 20 of 20 caught at commit
  2a5b67d) leave one survivor, u_config.u_reset_sync.q inverted, which
  changes only when snapshots are captured again and so shows at no port
  in a zero-delay run; the reset-skew bench fails on the same change
  (tests/run_checks.sh).

## Using the repository

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants sign-off groups, model tests, reset-skew bench, case-file check, flow through the clock tree, approved-cell and floorplan checks, own check tests (each seen failing on a broken input), early sign-off on the placed database |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `eco`, `final` | flow stages in `build/flow` (each restarts from its own first step) |
| `make eco-names` | renames the status synchronizer's flops on a block routed before commit dda8a6d (run at dda8a6d on fallback-30; not part of `make signoff` or CI) |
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
| `tb/` | self-checking top-level bench `cfp_tb` (12 runs, 14 tests); reset-skew bench `cfp_reset_skew_tb` (tests/reset_skew) |
| `model/` | bit-exact reference model and its tests |
| `tests/` | case generator, generated cases, reset-skew bench script, own check tests |
| `constraints/` | SDC of both modes |
| `flow/`, `floorplan/` | ORFS settings, hooks, strip assignment, pin file |
| `scripts/` | approved-cell derivation and checks, SRAM run-time views, floorplan, clock, pin, view, utilization and latency checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `views/` | abstract and timing models of run fallback-32 (release 1.0: fallback-17's) |
| `doc/` | specification, interface, floorplan, cell list, integration notes, design review |
| `runs/` | run table, run records, pictures |
