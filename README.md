# Huelva-CFP color-flow post-processor

`cfp_top` is the color-flow post-processor of a cart-based ultrasound ASIC. For
every pixel it takes lag-zero power and complex lag-one autocorrelation from the
autocorrelator, smooths them axially, laterally and across frames, and sends a
32-bit color pixel (velocity, variance, power code, color flag) to the scan
converter at one pixel per 80 MHz cycle. It is built on sky130hd with the fab's
approved cell list and eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![Cells and SRAMs of the final database of run spine-26](runs/final_spine26.png)

**Status: not signed off.** The RTL is frozen at commit 10b2710 and, with its
specification, model and bench, passes the function checks of the sign-off.
The flow runs from synthesis with scan flops through the project's floorplan,
scan stitching, clock tree, global route with antenna repair, detailed routing,
fill and GDS, and `make views` writes the hand-off views. The full sign-off
of run spine-26 ends SIGNOFF OPEN: 23 checks pass, among them every function,
logic, placement, grid, power, IR and constraint check. Routing, antenna, DRC, LVS, slack,
clocks and electrical fail, because global routing of the 45% outline does not
converge (61,580 of overflow). The channels across the macro columns cannot
carry the buses between the central spine and the outer SRAMs, so detailed
routing leaves shorts and the detoured nets miss timing by up to 38 ns. Every
open item is listed in `signoff/pending`.

## Targets and results

The flow figures come from run spine-26 and the full `signoff run
signoff/cfp.toml` on its GDS and final database. spine-26 is spine-22's
clock-tree database (the `make ci` flow at commit f125e20, RTL 10b2710)
taken through the routing stages of commit 2b6e0a1. Where a figure is from
an earlier run, the run is named. Runs are listed in `runs/runs.csv` and
described in `runs/*.rst`, the latest in `runs/closure.rst` (sections 14 to
16). The figures that sign-off records are in `runs/signoff.csv`.

| Target (requirements) | Goal | Measured | Run | State |
|---|---|---|---|---|
| Throughput, one pixel per cycle sustained | at least 1.0 pixel per cycle | 1.000 (`bench_pixels_per_cycle`) | spine-26 sign-off (bench, goals) | met |
| Latency from the completing beat | at most 21 cycles | 21 for every pixel of a continuous stream, 20 to 21 with gaps (scripts/check_latency.py) | spine-26 sign-off bench logs | met |
| Core clock 80 MHz at ss, 1.60 V, 100 C with OCV | setup slack at least 0 | func -38.27 ns at ss, -15.47 ns at tt, -3.26 ns at ff; placed -0.44 ns (spine-22) | spine-26 sign-off | open |
| Hold, also at ff | hold slack at least 0 | func -5.95 ns at ss, -2.21 ns at ff | spine-26 sign-off | open |
| Scan shift at 20 MHz | setup and hold at least 0 | setup -5.24 ns at ss, +9.86 ns at ff; hold -5.95 ns at ss | spine-26 sign-off | open |
| Port budgets (5.0, 6.25, 9.0 ns) | as the locked limits | sdc, constrained and exceptions pass | spine-26 sign-off | constraints met, timing open |
| Cells | about 36,000 (estimate) | 49,796 at synthesis with K = 3, the supported K nearest the estimate; 61,526 placed after tree, repair and 5,899 antenna diodes | spine-26 sign-off (size, placement) | K set |
| Approved cells in every netlist | zero outside the list | zero from synthesis to the final netlist | spine-26 (scripts/check_cells.py) | met |
| Starting utilization | 45% | 45.13% (`utilization_spec_pct`, cells at synthesis over core less SRAMs); 89.25% final with the SRAMs (`utilisation_pct`) | spine-26 | met |
| Outline | about 3:2, fixed at RTL freeze | core 2098.06 x 1447.04 um (1.45), die 2118.30 x 1468.80 um, 3,111,359 um2, fixed in flow/outline.mk | RTL freeze, 10b2710 | fixed |
| Static IR drop | 2% per rail | 0.071% (1.14 mV), 9 mW per SRAM, fed over the met5 straps | spine-26 sign-off (ir) | met |
| South-edge pins in the pin file's order | bit for bit in the routed abstract | 256 pins of 21 ports in order (scripts/check_pins.py) | spine-26 | met |
| Scan | six chains within 10% | 755 to 756 flops, one lockup latch; shift simulation of the final database passes, 0 of 96 bits wrong per chain | spine-26 (tests/scan) | met |
| Clock skew and clock-pin slew | port skew 0.5 ns (clk), 0.6 ns (hclk); clock slew 0.15 ns | clk port skew 3.84 ns at ss, clock-pin slew 4.11 ns at tt | spine-26 sign-off (clocks) | open |
| Routing, DRC, LVS | clean | 44,336 router markers and 141,529 shorts; 124,196 DRC markers; 1,418 LVS shorts | spine-26 sign-off | open |
| Sign-off in both modes at both corners | SIGNOFF PASS | SIGNOFF OPEN, 23 checks passed, 7 open and listed in signoff/pending | spine-26 | open |
| Bench quality | 26 of 30 and 14 of 20 mutants, 90% coverage | 29 of 30, 20 of 20; 100% lines, 99.7% branches | spine-26 sign-off | met |
| Hand-off | GDS, abstract, Liberty at both corners, netlist, SPEF, SDC, pin file, cell-list script | all written by `make views` from spine-26's final database (not clean) | spine-26 | written, not signed off |

## Open work

* Routing. Global routing of the 45% outline ends at 61,580 of overflow,
  most of it on nets that the router runs straight over the SRAMs (runs
  closure, section 14). About 270 nets on each side connect the spine with
  the pair and edge channels (write buses, outer read data, AHB-Lite, frame
  buses), while the 80.8 um of row channels across each column pair give
  about 300 horizontal tracks, partly used by the cells there, and the
  pair channels about 50 to 80 upright tracks. Every share of the free area
  tried since run spine-5 (edge, pair and row channels, spine width,
  blockages, register grid, placer settings) left at least 23,571 of
  overflow at placement. A clean route needs a larger outline or signal
  tracks over the macros, which the specification does not allow, so this
  stays open with its figures.
* From it follow the open routing, antenna, DRC, LVS, slack, clock and
  electrical items of signoff/pending. With guides over the macros,
  detailed routing was bounded at two rounds (flow/config.mk), and the
  repair after global routing was left out of spine-26.
* The four-state simulation of spine-26's final netlist sees scan_out
  unknown after reset, because each chain ends on a register without
  reset. The stitch now gates scan_out with scan_en, which passes on the
  re-stitched placed netlist, but no routed database has it yet.
* scripts/clock_report.tcl fails on the extracted final database (6.52 ns
  of clk skew and 5.82 ns of clock-pin slew at the slow corner), for the
  same detours.
* No single `make signoff` from a clean checkout has been run. spine-26
  ran its stages in its order from the `make ci` flow folder.
* One mutant survives (a clock gate's test enable stuck at 0). It shows only
  when test_mode or scan_en should open the gate, and the bench may not
  reach inside the design to see the gated clock. A checker bound to the
  gate cell caught it (30 of 30), but sign-off's design check rejects any
  bind in a bench file, so it is not in the bench.

## Using the repository

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants sign-off groups, model tests, case-file check, flow through the clock tree, approved-cell and floorplan checks, own check tests (each seen failing on a broken input), early sign-off on the placed database |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `final` | flow stages in `build/flow` (each restarts from its own first step) |
| `make views` | hand-off views of the final database in `build/flow/handoff`: GDS, abstract LEF, Liberty and SPEF at the slow and fast corners (one session each), netlist, SDC, pin file and the approved-cell script |
| `make picture`, `make routed-picture` | pictures of the placed and the final database |
| `make groute-probe` | global route with overflow allowed, for judging a floorplan |
| `make signoff` | the level from a clean flow folder to GDS and the hand-off views, `signoff run signoff/cfp.toml`, then the own checks on the final layout (scripts/own_checks.sh) |
| `signoff run signoff/cfp.toml` | the whole sign-off |

`.ci/run` installs what it needs and calls `make ci`. `build/` is a scratch
folder; nothing in it is committed.

Tools needed: the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Python 3 with pytest, and the sky130A kit in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `cfp_top` |
| `tb/` | self-checking top-level bench `cfp_tb` (12 runs) |
| `model/` | bit-exact reference model and its tests |
| `tests/` | case generator, generated cases, own check tests |
| `constraints/` | SDC of both modes |
| `flow/`, `floorplan/` | ORFS settings, hooks, pin file |
| `scripts/` | approved-cell derivation and checks, SRAM run-time views, floorplan, clock, pin-order, utilization and latency checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, floorplan, cell list, integration notes, design review |
| `runs/` | run table, run records, pictures |
