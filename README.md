Bowfell-ACQ
===========

Bowfell-ACQ (block `acq`) is the reacquisition engine of a wearable GNSS receiver. Each
time the receiver wakes from sleep it captures a 4 ms snapshot of 2-bit I and Q samples at
4.092 Msps, searches narrow code and Doppler windows for up to 12 satellites with eight
correlator lanes at 75 MHz, and hands each tracking channel a seed advanced to the live
sample epoch. It is one flat sky130hd block with seven SRAMs, laid out in an L around the
always-on timekeeper, and delivered in two revisions: the base outline for the early
shuttle and a revised outline, which cedes a 244.80 µm strip along the south edge, for the
product tape-out.

![Routed base layout of the release run](doc/layout.png)

Targets and results
-------------------

Every figure below comes from the release run of commit `d50ed8c` (`runs/release_1.0.rst`,
`runs/signoff_d50ed8c.rst`): `make signoff` built both outlines from the sources on a clean
clone and ran the project's own checks, and whole runs of the sign-off command then recorded
the revised outline and judged both outlines with the release bars. Timing is the sign-off
command's, on its own extraction, with 5% on-chip variation (10% on the SRAMs), 0.4 ns of
setup and 50 ps of hold uncertainty.
Figures that rest on the SRAMs' typical-only views (SRAM timing, power and IR drop) are
estimates.

| Target | Specification | Base | Revised outline |
|---|---|---|---|
| Setup, `func`, ss_100C_1v60 | slack ≥ 0 at 13.333 ns (75 MHz) | +0.867 ns | +0.516 ns |
| Setup, `shift`, ss_100C_1v60 | slack ≥ 0 | +0.848 ns | +3.805 ns |
| Hold, both modes, ff_n40C_1v95 | slack ≥ 0 | +0.033 ns | +0.073 ns |
| Cells | about 39,000 | 39,806 synthesized, 47,212 placed | 46,660 placed |
| Lanes, SRAMs | 8 to 12 lanes; seven SRAMs, at least 1,804,000 µm² | 8; 1,804,117 µm² | 8; 1,804,117 µm² |
| Die (bounding box of the L) | at most 6,766,000 µm² | 2,704.80 × 2,496.96 µm, 6,753,777 µm² | 2,704.80 × 2,252.16 µm, 6,091,642 µm² |
| Utilization of the L core | 42% base, 47% revised, sized from the netlist | 41.99% sized, 43.11% routed | 47.15% sized, 48.40% routed |
| Epoch strobe to first reseed record | at most 8 cycles | 7 | 7 |
| One pass over the snapshot | at most 2,046 cycles | 2,046 | 2,046 |
| Power of the workload run (estimate) | | 72.2 mW, 54.6 mW of it in the SRAMs | 72.0 mW |
| Static IR drop, worst rail (estimate) | at most 3% | 0.21% (3.7 mV) | 0.22% (3.9 mV) |
| Clock skew, port registers' skew, ss_100C_1v60 | port skew at most 0.5 ns | 0.266 ns, 0.125 ns | 0.189 ns, 0.104 ns |
| Signal layers, router violations | met1 to met4 | met1 to met4, 0 | met1 to met4, 0 |
| Gcell edges over capacity before detailed routing | none (the layout's aim) | 1, by one track | 1, by one track |
| DRC, LVS, antenna | clean | 0 markers, 11 of 11, 0 nets | 0 markers, 11 of 11, 0 nets |
| Kept-edge pins | identical to the base | | 66 identical, 67 south pins in order and 244.80 µm higher |
| Equivalence | | Final netlist equal to the RTL | Equal to the base's scan-stitched netlist, scan included |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | 99.45%, 99.31%; 26 of 30, 19 of 20 | the same bench |
| Timing models against flat timing | within 0.05 ns | 14 ps at most | 27 ps at most |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with the release bars (30 checks) | SIGNOFF PASS with the release bars (31 checks) |

Release 1.0
-----------

Release 1.0 is commit `d50ed8c` (tag `v1.0`). Its record, `runs/release_1.0.rst`, gives
the verdict lines of both outlines, the project's checks with their results, the hand-off
views' read-back and the times of the run. Both revisions end in `SIGNOFF PASS` with the
release bars, and every project check passed.

What is closed and what is open
-------------------------------

Closed:

* The specification, the interface and the review of the plan, with a test or run for each
  of the review's 16 findings (`doc/design_review.rst`).
* The RTL at full size, eight lanes and seven SRAMs, frozen. The self-checking testbench,
  written from the specification, passes its 12 runs on the RTL and on the synthesized and
  final netlists, prints `pass_cycles 2046` and `epoch_latency 7`, reaches every PRN's
  taps and code phases at arbitrary chip fractions, and meets the coverage and mutant bars.
  A long simulation of its own (`make range-sim`) reaches the propagation's range and
  checks the `RANGE` records against the model.
* The outline, sized from the frozen netlist to 41.99% of the L core (42% ± 0.031), and the
  revised outline's 244.80 µm strip to 47.15% (47% ± 0.167), held by `make check-outline`.
* Both revisions, built from the sources on a clean clone and signed off at commit
  `d50ed8c`: the whole sign-off run of each with `--release` ends in `SIGNOFF PASS` (30
  checks for the base, 31 for the revised outline, whose frozen check also applies), and
  the revised outline's recording run does too.
* The project's own checks on both final layouts: equivalence (the base with the RTL, the
  revised outline with the base's scan-stitched netlist), scan shift through all nine
  chains, four-state outputs after reset, port registers within the clock window, the
  floorplan check (66 kept-edge pins identical, 67 south pins in order), the supply feed
  points, the `RANGE` simulation, and the read-back of the hand-off views.
* Hand-off views of both revisions by `make handoff`, read back against the layouts and
  against flat timing (`doc/integration.rst`).

Open:

* Global routing leaves one gcell edge over its adjusted capacity by one track in each
  revision before detailed routing: in the base below the south-west corner of `u_hyp`,
  in the revised outline at the L's inner corner, where the notch leaves the gcell two
  tracks. This is the best of four placement trials, and detailed routing ends with no
  violation in both (`runs/route_congestion.rst`).
* The base's figures in `runs/signoff.csv` come from a partial recording run, because the
  sign-off command refuses `--release` with `--record` and a second whole run of the base
  did not fit; its whole run is the release run, which found them within 2%.
* `make signoff` has not yet run from start to end at one commit. At release 1.0 it built
  both outlines and passed every project check at `ba9d6d7`, then stopped at its first
  sign-off run on the refusal above; the sign-off runs were made by hand at `d50ed8c`, which
  changes the `Makefile` and otherwise only documents, on that build (`runs/release_1.0.rst`).
* Known weaknesses of the bench: the state table's contents are seen only through the
  reseed records, five mutants that no port shows survive (four of 30 and one of 20), and
  the range simulation runs on the RTL only, with five peaks and the count's bits 25 to 31
  never set (`tb/README.rst`).
* Figures that rest on the SRAMs' typical-only views are estimates: SRAM timing at the slow
  and fast corners, the timing models' SRAM arcs, power and IR drop.
* The abstract's L shape needs an overlap layer that the kit's technology LEF does not
  define. Your technology LEF must add it, or the timekeeper must be placed as a fixed
  instance in the notch (`doc/integration.rst`). The timing models write the reset ports'
  recovery check as a setup arc.
* The revised outline's abstract places its GDS through a `FOREIGN` offset and an
  `ORIGIN` of 244.80 µm. The read-back confirms the placement with KLayout's and the
  router's readers, in both N and FS; no chip-level tool beyond those has read it.

Documents
---------

| Document | Contents |
|---|---|
| `doc/specification.rst` | The plan: arithmetic, units, pipelines, clocks, modes, crossings, epoch budget, power, the utilization target |
| `doc/interface.rst` | Ports, packets, records, status codes, ordering and reset outcomes |
| `doc/floorplan.rst` | Outline derivation, macros, pins, power grid, clock tree, routing, revised outline, both layouts |
| `doc/design_review.rst` | Faults found in the plan, their fixes and the runs that cover them |
| `doc/integration.rst` | A guide to the hand-off of both revisions: views, supplies, clocks, resets, notch, strip, scan, budgets and timing models |
| `tb/README.rst` | The testbench, its runs, coverage and mutants, and the range simulation |
| `model/README.rst` | The reference model and the generated test cases |
| `tools/README.rst` | The synthesis, layout, simulation and equivalence tools, their versions and roles |
| `runs/` | A table of the runs that decided something, a record of each, and `signoff.csv` |

Running
-------

You need the kit under `$PDK_ROOT` (sky130A with sky130_fd_sc_hd and sky130_sram_macros),
the tools that `tools/README.rst` lists, the sign-off command `signoff` (the project's
sign-off: only its `SIGNOFF PASS` signs a revision off), OpenROAD, KLayout, ImageMagick
and Python 3 with NumPy and pytest. Every command runs from the repository root and builds
under `build/`. Give `B=FOLDER` to build elsewhere.

| Command | What it does |
|---|---|
| `make ci` | The test command. Runs everything that CI runs and ends with `N passed, N failed` |
| `make sim` | Every bench run of `design.json` in the simulator |
| `make synth` | Synthesis at the slow corner into `build/synth/acq.v` |
| `make outline` | Sizes the outline from the synthesized netlist into `flow/outline.tcl` (at RTL freeze) |
| `make check-outline` | Holds the sized utilization to 42% and 47% within the outline's rounding |
| `make place` | Layout through detailed placement, with the constraint and supply checks |
| `make layout` | Layout to the final GDS; `make layout OUTLINE=strip` builds the revised outline |
| `make equiv` | Equivalence of the placed netlist with the RTL |
| `make early` | The sign-off command's early checks on the placed layout |
| `make check-floorplan` | The placed layout against the floorplan and scan plan |
| `make range-sim` | The long simulation across the propagation's range, to a `RANGE` record |
| `make handoff` | GDS, abstract, timing models, netlist, parasitics, constraints and pin order of each outline, read back by `make check-handoff` |
| `make signoff` | Both outlines from the sources to GDS, both whole sign-off runs with `--release --record`, the project's own checks and the hand-off |

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's
function checks on the RTL (lock, design, bench, coverage and mutants), the model's and the
scripts' own tests, synthesis, the layout through placement, the equivalence check, the
early sign-off checks, the outline check and the floorplan check.

Each layout stage keeps its database under `build/layout/STAGE/` and runs again only when
the content of one of its inputs changes.
