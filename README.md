# Huelva-CFP color-flow post-processor

`cfp_top` is the color-flow post-processor of a cart-based ultrasound ASIC. For
every pixel it takes lag-zero power and complex lag-one autocorrelation from the
autocorrelator, smooths them axially, laterally and across frames, and sends a
32-bit color pixel (velocity, variance, power code, color flag) to the scan
converter at one pixel per 80 MHz cycle. It is built on sky130hd with the fab's
approved cell list and eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![Placement of the packed-spine floorplan (run spine-22)](runs/place_spine.png)

**Status: not signed off.** The RTL, its specification, model and bench are
complete at full size and pass `signoff run --only lock,design,bench,coverage,mutants`.
The physical flow runs from synthesis with scan flops through placement,
scan stitching and the project's own clock tree. Placed setup is within
0.6 ns of the period at the slow corner. Global routing does not converge
(61,580 of overflow on run spine-22), so no detailed route, GDS, full
sign-off run or hand-off view exists yet. Every open item is listed in
`signoff/pending`.

## Targets and results

Flow figures come from run spine-22, the `make ci` flow at commit f125e20
(RTL of commit 10b2710), and where named from runs spine-18 to spine-21 on
the same RTL. The bench figures come from `signoff run --only
lock,design,bench,coverage,mutants` on commit e1d88e3 (the same RTL). Runs
are listed in `runs/runs.csv` and described in `runs/*.rst`, the latest in
`runs/closure.rst`.

| Target (requirements) | Goal | Measured | Run | State |
|---|---|---|---|---|
| Throughput, one pixel per cycle sustained | at least 1.0 pixel per cycle | 1.000 (`bench_pixels_per_cycle`) | bench test=workload | met in RTL simulation |
| Latency from the completing beat | at most 21 cycles, fixed 21 from each pixel's beat | 21 for every pixel in a continuous stream; 20 to 21 with gaps (scripts/check_latency.py) | bench test=workload, test=gaps | met in RTL simulation |
| Core clock 80 MHz at ss, 1.60 V, 100 C with OCV | setup slack at least 0 | placed -0.44 ns (TNS -3.64 ns); -2.53 ns after the tree (-0.15 ns on spine-20) | spine-22 | open |
| AHB-Lite clock 50 MHz | setup slack at least 0 | after the tree -1.01 ns (+0.90 ns on spine-20) | spine-22 | open |
| Hold at ff | hold slack at least 0 | +0.038 ns after the tree and hold repair (413 buffers), placement parasitics | spine-22 | open until routed |
| Port budgets (5.0, 6.25, 9.0 ns) | as the locked limits | in the SDC; the early sign-off passes sdc, constrained and exceptions | make ci (early) | constraints met, timing open |
| Cells | about 36,000 (estimate) | 49,796 at synthesis with K = 3, the supported K nearest the estimate (the velocity unit grew by 6,300 cells for timing) | spine-22, runs/sizing.rst | K set |
| Approved cells in every netlist | zero outside the list | zero in the synthesized, placed and clock-tree netlists | make ci (check-cells) | met up to the tree |
| Starting utilization | 45% | 45.13% (`utilization_spec_pct`: cells at synthesis, scan flops included, over core less SRAMs); 87.46% placed with the SRAMs (`utilization_layout_pct`) | spine-22 (scripts/utilization.tcl) | met |
| Outline | about 3:2 | core 2098.06 x 1447.04 um (1.45), die 2118.30 x 1468.80 um, 3,111,359 um2; not frozen | spine-22 | open until RTL freeze |
| Static IR drop | 2% per rail | not measured |  | open |
| South-edge pins in the pin file's order | bit for bit in the routed abstract | the placed abstract passes (scripts/check_pins.py); no routed abstract | make ci | open |
| Scan | six chains within 10% | 755 to 756 flops in six chains, one lockup latch; shift simulation passes on the clock-tree database, 0 of 96 bits wrong per chain | spine-22 (tests/scan) | met up to the tree |
| Clock skew and clock-pin slew | small against the period | clk 0.418 ns (slow), 0.191 ns (fast), worst clock-pin slew 1.143 ns (slow); hclk 0.110 and 0.023 ns | spine-22 (scripts/clock_report.tcl, placement parasitics) | measured before routing |
| Sign-off in both modes at both corners | SIGNOFF PASS | no routed database; every check listed in signoff/pending |  | open |
| Bench quality | 26 of 30 and 14 of 20 mutants, 90% coverage | 29 of 30, 20 of 20; 100% lines, 99.7% branches | signoff --only coverage,mutants | met |

## Open work

* Global routing does not converge. On run spine-22 the overflow was
  61,580 after 30 rounds (4.61 m of wire, 79.6% of the met1 to met4
  resources), most of it on nets pushed over the SRAMs between the spine
  and the pair and edge channels. The placer packs the spine to about 75%
  (its lower bound is 0.73), and the probe's wire is 1.9 times the placed
  half-perimeter. The outline is fixed by the 45% target, so the next step
  is to place the logic that serves each macro group in its channels under
  region constraints, so that only the narrower buses between units cross
  the macro field (runs/closure.rst, section 10). Narrower upright
  channels halved the overflow at the probe (spine-15). Uneven row
  channels, a sparser register grid and a wider east pair channel each
  moved it by less than the run-to-run spread, and opening the channels to
  the placer tripled it (spine-23).
* Detailed routing, antenna repair, GDS, the full `signoff run` and
  `make signoff` (which exists and runs all of them and the own checks)
  have not been reached, and no hand-off view (LEF, Liberty at both
  corners, netlist, SPEF, SDC) exists.
* After the tree setup varies by more than 2 ns between placements of the
  same settings (-0.15 ns on spine-20, -2.53 ns on spine-22), and the
  AHB-Lite read path from hsel to hrdata misses by up to 2.64 ns where
  hold repair puts a delay cell on the hsel input (spine-18).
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
