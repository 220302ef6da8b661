# Huelva-CFP color-flow post-processor

`cfp_top` is the color-flow post-processor of a cart-based ultrasound ASIC. For
every pixel it takes lag-zero power and complex lag-one autocorrelation from the
autocorrelator, smooths them axially, laterally and across frames, and sends a
32-bit color pixel (velocity, variance, power code, color flag) to the scan
converter at one pixel per 80 MHz cycle. It is built on sky130hd with the fab's
approved cell list and eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![Cells and SRAMs of the final database of run spine-27](runs/final_spine27.png)

**Status: not signed off.** The RTL is frozen at commit 10b2710 and, with its
specification, model and bench, passes the function checks of the sign-off.
One `make signoff` from a clean checkout (run spine-27, commit 636c380)
rebuilt the level from synthesis with scan flops through the floorplan, scan
stitching, clock tree, global route with antenna repair, detailed routing,
fill, GDS and the hand-off views, and ran the full sign-off and the
project's own checks. The sign-off ends SIGNOFF OPEN: 21 checks pass, among
them every function, logic, placement, grid, power, IR and constraint check.
Routing, antenna, DRC, LVS, parasitics, slack, clocks and electrical stay
open, because global routing of the 45% outline does not converge (61,757
of overflow). The channels across the macro columns cannot carry the buses
between the central spine and the outer SRAMs, so detailed routing leaves
shorts and the detoured nets miss timing by up to 46 ns. Every open item
is listed in `signoff/pending`.

## Targets and results

The flow figures come from run spine-27 and the full `signoff run
signoff/cfp.toml --record` on its GDS and final database at commit dc3c5a0
(the bench of that commit, the layout of commit 636c380). Where a figure is
from another run, the run is named. Runs are listed in `runs/runs.csv` and
described in `runs/*.rst`, the latest in `runs/closure.rst` (sections 14 to
20). The figures that sign-off records are in `runs/signoff.csv`.

| Target (requirements) | Goal | Measured | Run | State |
|---|---|---|---|---|
| Throughput, one pixel per cycle sustained | at least 1.0 pixel per cycle | 1.000 (`bench_pixels_per_cycle`) | spine-27 sign-off (bench, goals) | met |
| Latency from the completing beat | at most 21 cycles | 21 for every pixel of a continuous stream, 20 to 21 with gaps (scripts/check_latency.py) | spine-27 sign-off bench logs | met |
| Core clock 80 MHz at ss, 1.60 V, 100 C with OCV | setup slack at least 0 | func -45.71 ns at ss, -17.49 ns at tt, -4.03 ns at ff; placed -0.44 ns, after the tree -1.86 ns | spine-27 sign-off | open |
| Hold, also at ff | hold slack at least 0 | func -5.72 ns at ss, -2.18 ns at ff | spine-27 sign-off | open |
| Scan shift at 20 MHz | setup and hold at least 0 | setup -16.71 ns at ss, +7.61 ns at ff; hold -5.72 ns at ss | spine-27 sign-off | open |
| Port budgets (5.0, 6.25, 9.0 ns) | as the locked limits | sdc, constrained and exceptions pass | spine-27 sign-off | constraints met, timing open |
| Cells | about 36,000 (estimate) | 49,796 at synthesis with K = 3, the supported K nearest the estimate; 61,703 placed after tree, repair and 6,059 antenna diodes | spine-27 sign-off (size, placement) | K set |
| Approved cells in every netlist | zero outside the list | zero from synthesis to the final netlist | spine-27 (scripts/check_cells.py) | met |
| Starting utilization | 45% | 45.13% (`utilization_spec_pct`, cells at synthesis over core less SRAMs); 89.27% final with the SRAMs (`utilisation_pct`) | spine-27 | met |
| Outline | about 3:2, fixed at RTL freeze | core 2098.06 x 1447.04 um (1.45), die 2118.30 x 1468.80 um, 3,111,359 um2, fixed in flow/outline.mk | RTL freeze, 10b2710 | fixed |
| Static IR drop | 2% per rail | 0.073% (1.17 mV), 9 mW per SRAM, fed over the met5 straps | spine-27 sign-off (ir) | met |
| South-edge pins in the pin file's order | bit for bit in the routed abstract | 256 pins of 21 ports in order (scripts/check_pins.py) | spine-27 | met |
| Scan | six chains within 10% | 755 to 756 flops, one lockup latch; shift simulation of the final database passes, 0 of 96 bits wrong per chain; scan_out reads 0 after reset (four-state, 10 of 10) | spine-27 (tests/scan, tests/four_state) | met |
| Clock skew and clock-pin slew | port skew 0.5 ns (clk), 0.6 ns (hclk); clock slew 0.15 ns | clk port skew 1.21 ns at ss, clock-pin slew 5.72 ns at tt; hclk within its limits | spine-27 sign-off (clocks) | open |
| Routing, DRC, LVS | clean | 39,718 router markers and 128,116 shorts, one open net; 119,932 DRC markers; 1,391 LVS shorts | spine-27 sign-off | open |
| Sign-off in both modes at both corners | SIGNOFF PASS | SIGNOFF OPEN, 21 checks passed, 8 open and listed in signoff/pending | spine-27 | open |
| Bench quality | 26 of 30 and 14 of 20 mutants, 90% coverage | 30 of 30, 20 of 20; 100% lines and branches | spine-27 sign-off at dc3c5a0 | met |
| Hand-off | GDS, abstract, Liberty at both corners, netlist, SPEF, SDC, pin file, cell-list script | all written by `make views` inside spine-27's `make signoff` (not clean) | spine-27 | written, not signed off |

## Open work

* Routing. Global routing of the 45% outline ends at 61,757 of overflow,
  most of it on nets that the router runs straight over the SRAMs (runs
  closure, section 14). About 270 nets on each side connect the spine with
  the pair and edge channels (write buses, outer read data, AHB-Lite, frame
  buses), while the 80.8 um of row channels across each column pair give
  about 300 horizontal tracks. Every share of the free area tried since
  run spine-5 left at least 23,571 of overflow at placement. Probes of
  larger outlines, run as diagnostics only, left 15,349 at 35% and 6,367
  at 30%, where the 18 to 32 um side channels beside the macros become the
  limit (4,602 with them doubled, section 18). A clean route therefore
  needs a larger outline and wider side channels, which the specified
  utilization does not leave room for, so this stays open with its figures.
* From it follow the open routing, antenna, DRC, LVS, parasitics (one net
  left open by the two bounded rounds of detailed routing), slack, clock
  and electrical items of signoff/pending. Repair after global routing is
  off, because on these guides it stalls in the router (section 17).
* The stitch now keeps an output buffer after each scan_out gate (commit
  e28c779), which spine-27's sign-off asked for. It passes on a re-stitched
  placement, but no routed database has it yet.
* scripts/clock_report.tcl fails on the extracted final database (6.09 ns
  of clk skew and 8.10 ns of clock-pin slew at the slow corner), for the
  same detours.
* The bench's gates test catches 34 of the 38 clock gates with their test
  enable cut. The status snapshot gate and the prefetch FIFO's three output
  slots escape it (section 20), and the test relies on some structure of
  this design beyond the specification.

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
| `tb/` | self-checking top-level bench `cfp_tb` (12 runs, 13 tests) |
| `model/` | bit-exact reference model and its tests |
| `tests/` | case generator, generated cases, own check tests |
| `constraints/` | SDC of both modes |
| `flow/`, `floorplan/` | ORFS settings, hooks, pin file |
| `scripts/` | approved-cell derivation and checks, SRAM run-time views, floorplan, clock, pin-order, utilization and latency checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, floorplan, cell list, integration notes, design review |
| `runs/` | run table, run records, pictures |
