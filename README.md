# Huelva-CFP color-flow post-processor

`cfp_top` is the color-flow post-processor of a cart-based ultrasound ASIC. For
every pixel it takes lag-zero power and complex lag-one autocorrelation from the
autocorrelator, smooths them axially, laterally and across frames, and sends a
32-bit color pixel (velocity, variance, power code, color flag) to the scan
converter at one pixel per 80 MHz cycle. It is built on sky130hd with the fab's
approved cell list and eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![Cells and SRAMs of the final database of run fallback-9](runs/final_fallback9.png)

**Status: not signed off.** No arrangement of the macros routed at the
specified 45% outline (a grid, a central spine and five placement strips,
with 378,410, 61,757 and 101,985 units of global-route overflow), so the
block is built on the fallback outline of the plan's floorplan section: the
spine at 25% utilization, die 2323.46 x 1610.24 um, with the outline goal of
the limits left as a listed miss. The figures below come from run
fallback-9: `make signoff` of commit bdb61e4 at 8 threads in a fresh clone
(80 minutes). Two flow changes made it: global placement now converges
(step coefficient 1.02; at the stock 1.05 the placer diverged and kept a
placement at 18.8% overflow), and global route keeps more of met1 and met2
back for pin access (0.40 and 0.30 against 0.20; runs fallback, section
12). Routing, DRC and LVS are now clean in the sign-off (0 rule
violations, 0 DRC markers, no LVS short; fallback-7 had 316, 65 and 17),
setup is met at every corner (+0.425 ns at ss) and hold too (+0.021 ns at
ff). The recorded sign-off (`signoff run signoff/cfp.toml --record` on
that database from commit b05f79a) ends SIGNOFF OPEN with 26 checks
passed (record does not apply to a recording run).
Still open: 4 antenna nets, 3 clock pins over 150 ps of slew at tt
(163.32 ps), 117 pins over the 1.0 ns slew limit at ss and 4 drivers over
their capacitance limit, nearly all on a few long nets that the antenna
repair loaded with diodes after the slew repair had run, the own clock
report (inner tree pins), and the outline. Every open item is in
`signoff/pending`. The flow (flow/, scripts/, constraints/) is the same
as at commit bdb61e4; a second slew repair after the antenna repair on
the guides was tried in run fallback-10 and taken out again, since it
left more slew, capacitance and clock-pin faults (runs fallback, section
12).

## Targets and results

The figures come from run fallback-9 (see the status above) and its
sign-off, unless another run is named. Runs are listed in `runs/runs.csv`
and described in `runs/*.rst`, the fallback outline and its runs in
`runs/fallback.rst` (the placement and global-route changes in section
12). The figures that sign-off records are in `runs/signoff.csv`.

| Target (requirements) | Goal | Measured | Run | State |
|---|---|---|---|---|
| Throughput, one pixel per cycle sustained | at least 1.0 pixel per cycle | 1.000 (`bench_pixels_per_cycle`) | fallback-9 sign-off (bench, goals) | met |
| Latency from the completing beat | at most 21 cycles | 21 for every pixel of a continuous stream, 20 to 21 with gaps (scripts/check_latency.py) | fallback-9 own checks | met |
| Core clock 80 MHz at ss, 1.60 V, 100 C with OCV | setup slack at least 0 | func +0.425 ns at ss, +2.777 at tt, +3.762 at ff; shift +6.173, +9.072, +10.315 | fallback-9 sign-off (slack) | met |
| Hold, also at ff | hold slack at least 0 | +0.021 ns at ff, +0.073 ns at tt, +0.291 ns at ss, in func and shift | fallback-9 sign-off (slack) | met |
| Scan shift at 20 MHz | setup and hold at least 0 | met at every corner | fallback-9 sign-off | met |
| Port budgets (5.0, 6.25, 9.0 ns) | as the locked limits | sdc, constrained and exceptions pass, every port within budget in the sign-off's timing; both timing models within the budgets referred to the clock insertion delay that they give (scripts/check_liberty.py) | fallback-9 sign-off, own checks (views) | met |
| Cells | about 36,000 (estimate) | 50,283 at synthesis with K = 3, the supported K nearest the estimate; 59,384 placed in the final database (channel buffers, the tree, repair and antenna diodes) | fallback-9 sign-off (size) | K set |
| Approved cells in every netlist | zero outside the list | zero from synthesis to the final netlist | fallback-9 own checks (scripts/check_cells.py) | met |
| Starting utilization | 45% | 24.95% (cells at synthesis over core less SRAMs) on the fallback outline; 74.10% final with the SRAMs | fallback-9 (scripts/utilization.tcl) | missed (fallback) |
| Outline | about 3:2, fixed at RTL freeze, die at most 3,111,400 um2 | core 2303.22 x 1588.48 um (1.45), die 2323.46 x 1610.24 um, 3,741,328 um2 | fallback-9 sign-off (goals) | missed (fallback) |
| Static IR drop | 2% per rail | 0.34% (5.51 mV), 9 mW per SRAM, met5 pairs every 27.2 um | fallback-9 sign-off (ir) | met |
| South-edge pins in the pin file's order | bit for bit in the routed abstract | 256 pins of 21 ports in order | fallback-9 own checks (scripts/check_pins.py) | met |
| Scan | six chains within 10% | shift simulation of the final database passes through six chains; four-state check passes | fallback-9 own checks (tests/scan, tests/four_state) | met |
| Clock skew and clock-pin slew | port skew 0.5 ns (clk), 0.6 ns (hclk); clock slew 0.15 ns | skew passes at every corner; clock-pin slew at tt 163.32 ps, 3 of 4,571 pins over (worst u_lateral.g_component[2].g_level[3].g_adder[1].e[21]); the own clock report, which also judges the tree's inner pins, finds 0.683 ns at the input of an SRAM clock buffer | fallback-9 sign-off (clocks), scripts/clock_report.tcl | open |
| Routing, DRC, LVS | clean | global-route overflow 62 after repair on the guides; detailed routing 40 router markers after either pass; the sign-off finds 0 rule violations and no short, 0 DRC markers with the kit's deck and no LVS short; 4 antenna nets | fallback-9 sign-off | routing, DRC, LVS met; antenna open |
| Electrical | slew 1.0 ns, Liberty capacitance | 117 pins over the slew limit at ss (worst 3.80 ns, antenna diodes on a long net), 4 drivers over their capacitance limit (worst 133.8 fF against 50.36 fF) | fallback-9 sign-off (electrical) | open |
| Sign-off in both modes at both corners | SIGNOFF PASS | recorded run (commit b05f79a): SIGNOFF OPEN with 26 checks passed (record does not apply to a recording run); open antenna, clocks, electrical, goals; the run's own sign-off (with fallback-7's views, pending rows and record) ended SIGNOFF FAIL with 21 passed, failed routing, drc, lvs and slack (pending rows with nothing under them), rebuilt and record | fallback-9 | open |
| Bench quality | 26 of 30 and 14 of 20 mutants, 90% coverage | 30 of 30, 20 of 20; 100% lines and branches | fallback-9 sign-off (mutants, coverage) | met |
| Hand-off | GDS, abstract, Liberty at both corners, netlist, SPEF, SDC, pin file, cell-list script | all written by `make views` in fallback-9; abstract and both Liberty files in views/, passing the own view checks | fallback-9 | written, not signed off |

## Open work

* The outline. The specified 45% outline does not route with the grid,
  the spine or the strips (runs closure, spine and strips). The spine with
  channel buffers overflows at 30% (probe sb30w, 6,706) and routes at 25%,
  so the block stands on 25% and both the outline goal and the starting
  utilization are listed as missed. No outline between 25% and 30% was
  tried; with the converged placement and the new global-route
  reductions, the 30% outline is worth a new probe.
* Electrical and antennas. The antenna repair on the guides inserted
  2,317 diodes after the slew repair had run, up to 12 on one net, so
  117 pins end over the slew limit at ss and 4 drivers over their
  capacitance limit; 4 nets stay over the antenna ratio. A second slew
  repair after the antenna repair (fallback-10) brought the antenna nets
  to 1 but left 122 slew and 9 capacitance pins and 9 clock pins over
  150 ps, and was taken out. The diodes gather on long two-pin nets (229 nets
  with three or more, up to 30 on a 667 um clock-gate enable); a global
  route probe with a 300 um wire limit cut the diodes from 2,317 to 971
  but cost 2,132 buffers and 0.07 ns of setup on the guides, and short
  nets into small gates still took up to 17, so that is the next step to
  work out (runs fallback, section 12).
* 3 clock pins exceed 150 ps at tt (163.32 ps), and the own clock report,
  which judges every pin of the tree against 150 ps at tt, fails
  (fallback-9: 0.683 ns for clk, 498 of 6,778 tree pins over; 0.252 ns for
  hclk). The tree's feeds to the SRAM clock buffers run up to 1.5 mm, and
  on fallback-7 the other pins over lay on 52 clkbuf_16 nets of the upper
  tree; the resizer's wire limit at 1,000 um for the tree raised the
  latency by 0.6 ns at tt and did not lower the count (runs fallback,
  section 12).
* The ECO stage (flow/eco.tcl) is off: on fallback-7's routed block it
  took the router's faults from 528 to 703, 304 of them new met4 faults
  at the SRAM pins (runs fallback, section 12).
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
| `views/` | release abstract and timing models (run fallback-9) |
| `doc/` | specification, interface, floorplan, cell list, integration notes, design review |
| `runs/` | run table, run records, pictures |
