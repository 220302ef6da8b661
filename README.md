# Huelva-CFP color-flow post-processor

`cfp_top` is the color-flow post-processor of a cart-based ultrasound ASIC. For
every pixel it takes lag-zero power and complex lag-one autocorrelation from the
autocorrelator, smooths them axially, laterally and across frames, and sends a
32-bit color pixel (velocity, variance, power code, color flag) to the scan
converter at one pixel per 80 MHz cycle. It is built on sky130hd with the fab's
approved cell list and eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![Placement of the packed-spine floorplan (run spine-18)](runs/place_spine.png)

**Status: not signed off.** The RTL, its specification, model and bench are
complete at full size and pass `signoff run --only lock,design,bench,coverage,mutants`.
The physical flow runs from synthesis with scan flops through placement,
scan stitching and the project's own clock tree. Placed setup is within
0.6 ns of the period at the slow corner. Global routing does not converge
(50,746 of overflow on run spine-19), so no detailed route, GDS, full
sign-off run or hand-off view exists yet. Every open item is listed in
`signoff/pending`.

## Targets and results

Flow figures come from runs spine-18 and spine-19 (commit eaf75c8, RTL of
commit 10b2710), the bench figures from `signoff run --only
lock,design,bench,coverage,mutants` on commit e1d88e3 (the same RTL). Runs
are listed in `runs/runs.csv` and described in `runs/*.rst`, this
session's in `runs/closure.rst`.

| Target (requirements) | Goal | Measured | Run | State |
|---|---|---|---|---|
| Throughput, one pixel per cycle sustained | at least 1.0 pixel per cycle | 1.000 (`bench_pixels_per_cycle`) | bench test=workload | met in RTL simulation |
| Latency from the completing beat | at most 21 cycles, fixed 21 from each pixel's beat | 21 for every pixel in a continuous stream; 20 to 21 with gaps (scripts/check_latency.py) | bench test=workload, test=gaps | met in RTL simulation |
| Core clock 80 MHz at ss, 1.60 V, 100 C with OCV | setup slack at least 0 | placed -0.56 ns (a scan data input the flow times at 12.5 ns), -0.04 ns on functional endpoints; -1.32 ns after the tree | spine-19 | open |
| AHB-Lite clock 50 MHz | setup slack at least 0 | placed +2.13 ns; after the tree -2.64 ns on spine-18 (hold repair delayed hsel) | spine-19, spine-18 | open |
| Hold at ff | hold slack at least 0 | +0.050 ns after the tree and hold repair (217 buffers), placement parasitics | spine-19 | open until routed |
| Port budgets (5.0, 6.25, 9.0 ns) | as the locked limits | in the SDC; the early sign-off passes sdc, constrained and exceptions | spine-19 (early) | constraints met, timing open |
| Cells | about 36,000 (estimate) | 49,796 at synthesis with K = 3, the supported K nearest the estimate (the velocity unit grew by 6,300 cells for timing) | spine-18, runs/sizing.rst | K set |
| Approved cells in every netlist | zero outside the list | zero in the synthesized, placed and clock-tree netlists | make ci (check-cells) | met up to the tree |
| Starting utilization | 45% | 45.13% (cells at synthesis, scan flops included, over core less SRAMs); 86.27% counting the SRAMs | spine-18 (scripts/utilization.tcl) | met |
| Outline | about 3:2 | core 2098.06 x 1447.04 um (1.45), die 2118.30 x 1468.80 um, 3,111,359 um2; not frozen | spine-18 | open until RTL freeze |
| Static IR drop | 2% per rail | not measured |  | open |
| South-edge pins in the pin file's order | bit for bit in the routed abstract | the placed abstract passes (scripts/check_pins.py); no routed abstract | make ci | open |
| Scan | six chains within 10% | 755 to 756 flops in six chains, one lockup latch, shift simulation passes on the placed and clock-tree databases | spine-18 settings (tests/scan) | met up to the tree |
| Clock skew | small against the period | clk 0.358 ns (slow), 0.161 ns (fast); hclk 0.025 ns | spine-18 (scripts/clock_report.tcl) | measured before routing |
| Sign-off in both modes at both corners | SIGNOFF PASS | no routed database; every check listed in signoff/pending |  | open |
| Bench quality | 26 of 30 and 14 of 20 mutants, 90% coverage | 29 of 30, 20 of 20; 100% lines, 99.7% branches | signoff --only coverage,mutants | met |

## Open work

* Global routing does not converge. On run spine-19 the overflow was
  50,746 after 30 rounds (4.23 m of wire, 73.6% of the met1 to met4
  resources), most of it on nets pushed over the SRAMs between the spine
  and the pair and edge channels, and at the spine's south end beside the
  register block and the stream pins. The spine holds about 70% of its
  area in cells. Sharing the channels across the rows unevenly did not
  change it (runs/closure.rst, section 7).
* Detailed routing, antenna repair, GDS, the full `signoff run` and
  `make signoff` (which exists and runs all of them and the own checks)
  have not been reached, and no hand-off view (LEF, Liberty at both
  corners, netlist, SPEF, SDC) exists.
* After the tree the AHB-Lite read path from hsel to hrdata misses by up to
  2.64 ns (spine-18), where hold repair put a delay cell on the hsel input.
* One mutant survives (a clock gate's test enable stuck at 0). It shows only
  when test_mode or scan_en should open the gate, and the bench may not
  reach inside the design to see the gated clock. A checker bound to the
  gate cell caught it (30 of 30), but sign-off's design check rejects any
  bind in a bench file, so it is not in the bench. The scan shift
  simulation would see it through the chains but was not run on the mutant.
* RTL freeze has not been declared; the outline is recomputed after every
  synthesis.

## Using the repository

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants sign-off groups, model tests, case-file check, flow through the clock tree, approved-cell and floorplan checks, own check tests (each seen failing on a broken input), early sign-off on the placed database |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `final` | flow stages in `build/flow` (each restarts from its own first step) |
| `make groute-probe` | global route with overflow allowed, for judging a floorplan |
| `make signoff` | the level from a clean flow folder to GDS, `signoff run signoff/cfp.toml`, then the own checks on the final layout (scripts/own_checks.sh) |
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
