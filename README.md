Bowfell-ACQ
===========

Bowfell-ACQ (block `acq`) is the reacquisition engine of a wearable GNSS receiver. Each
time the receiver wakes from sleep it captures a 4 ms snapshot of 2-bit I and Q samples at
4.092 Msps, searches narrow code and Doppler windows for up to 12 satellites with eight
correlator lanes at 75 MHz, and hands each tracking channel a seed advanced to the live
sample epoch. It is one flat sky130hd block with seven SRAMs, laid out in an L around the
always-on timekeeper, and delivered in two outlines: the base for the early shuttle and a
revised outline, which cedes a strip along the south edge, for the product tape-out.

![Routed base layout](doc/layout.png)

Targets and results
-------------------

The base figures come from the whole sign-off run of commit `23a079a` on a clean clone
(`runs/signoff_23a079a.rst`), and the revised outline's from the runs of commit `242bbaf`
and `5159113` (`runs/layout_strip.rst`, `runs/signoff_final.rst`). Timing is the sign-off
command's, on its own extraction, with 5% on-chip variation (10% on the SRAMs), 0.4 ns of
setup and 50 ps of hold uncertainty. Figures that rest on the SRAMs' typical-only views are
estimates.

| Target | Specification | Base | Revised outline |
|---|---|---|---|
| Setup, `func`, ss_100C_1v60 | slack ≥ 0 at 13.333 ns (75 MHz) | +0.640 ns | +0.453 ns |
| Hold, `func` and `shift`, ff_n40C_1v95 | slack ≥ 0 | +0.055 ns | +0.056 ns |
| Setup, `shift`, ss_100C_1v60 | slack ≥ 0 at 20 ns | +4.471 ns | +4.805 ns |
| Cells | about 39,000 | 39,806 synthesized, 47,124 placed | 47,875 placed |
| Lanes | 8 to 12 | 8 | 8 |
| SRAMs | seven, at least 1,804,000 µm² | 1,804,117 µm² | 1,804,117 µm² |
| Utilization of the L core | 42% base, 47% revised | 42.0% sized, 42.38% placed, 42.98% routed | 47.1% sized, 48.34% routed |
| Epoch strobe to first reseed record | at most 8 cycles | 7 | same netlist |
| One pass over the snapshot | at most 2,046 cycles | 2,046 | same netlist |
| Static IR drop, each rail | at most 3% (estimate) | 0.21% (3.7 mV) | 0.22% (3.9 mV) at `5159113` |
| Signal layers | met1 to met4 | met1 to met4, 0 router violations | met1 to met4, 0 router violations |
| DRC and LVS | clean | DRC 0 markers, LVS 11 of 11 | 2 npc.2 markers at `5159113`, answered by the spacing of `242bbaf`; DRC and LVS not run since |
| Kept-edge pins | identical to the base | | identical (floorplan check, 77 of 77) |
| Equivalence | revised netlist equal to the base's | RTL against final netlist proved | proved against the base's scan-stitched netlist |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.2%, 98.8%; 26 of 30, 19 of 20 | same bench |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (`23a079a`) | not signed off |


What is closed and what is open
-------------------------------

Closed:

* The specification, the interface and the review of the plan, with a test or run for each
  of the review's 16 findings (`doc/design_review.rst`).
* The RTL at full size, eight lanes and seven SRAMs, frozen at this revision. The
  self-checking testbench, written from the specification, passes its 12 runs on the RTL and
  on the synthesized and final netlists, prints `pass_cycles 2046` and `epoch_latency 7`,
  and reaches the coverage and mutant bars.
* The base outline: outline sized for 42% over the L core, scan, clock tree, routing, ECO
  stage and GDS. Signed off: the whole sign-off run of commit `23a079a` ends in SIGNOFF PASS, with
  all 29 applicable checks passing in both modes at both corners (`runs/signoff_23a079a.rst`).
* The revised outline, built from the base's scan-stitched netlist in the outline with a
  244.80 µm strip removed: proved equal to the base's netlist, with the kept edges' pins
  identical and the south pins in the same order. It passes the sign-off command's timing,
  electrical, clock, routing, antenna, placement and frozen checks at commit `242bbaf`.
* The project's own checks on both final layouts: scan shift through all nine chains,
  four-state outputs after reset, port registers within the clock window, the floorplan
  check, and equivalence.
* Hand-off views of both outlines by `make handoff` (see `doc/integration.rst`).

Open. The revised outline's misses stand in `signoff/pending`, and the other points are
listed here.

* The revised outline is not signed off. Its only whole sign-off run (commit `5159113`)
  was cut short. It found two npc.2 spacing markers, which the one-site spacing of
  commit `242bbaf` answers, and SRAMs streamed as abstracts, which commit `b32bb73`
  answers, but DRC, LVS and the RTL and gate-level checks have not run on the revised
  outline since. The next whole run of `signoff/acq_strip.toml` is the next work.
* Global routing leaves 1 gcell edge in the base and 7 in the revised outline over their
  adjusted capacity, by one or two tracks, and detailed routing then ends with no violation.
* Utilization after the clock tree and repair is 42.98% in the base and 48.34% in the
  revised outline, above the 42% and 47% that the outline gives the synthesized netlist,
  because tree and repair buffers add about 1 point.
* Known weaknesses of the bench: the state table's reseed records and a `RANGE` record
  (which needs 2^24 samples of elapsed count) are not visible in a short run, the test cases
  use whole quarter-chip code phases and no case uses PRN 18, 26 or 29, and five mutants that
  no port shows survive, four of the 30 and one of the 20 (`tb/README.rst`).


Documents
---------

| Document | Contents |
|---|---|
| `doc/specification.rst` | The plan: arithmetic, units, pipelines, clocks, modes, crossings, epoch budget, power |
| `doc/interface.rst` | Ports, packets, records, status codes, ordering and reset outcomes |
| `doc/floorplan.rst` | Outline derivation, macros, pins, power grid, clock tree, routing, revised outline |
| `doc/design_review.rst` | Faults found in the plan, their fixes and the runs that cover them |
| `doc/integration.rst` | What the chip level must provide, and the hand-off views |
| `tb/README.rst` | The testbench, its runs, coverage and mutants |
| `model/README.rst` | The reference model and the generated test cases |
| `tools/README.rst` | The synthesis, layout, simulation and equivalence tools, their versions and roles |
| `runs/` | A table of the runs that decided something, and a record of each |

Running
-------

You need the kit under `$PDK_ROOT` (sky130A with sky130_fd_sc_hd and sky130_sram_macros),
the tools that `tools/README.rst` lists, the sign-off command `signoff`, KLayout and
Python 3 with NumPy and pytest. Every command runs from the repository root and builds
under `build/`. Give `B=FOLDER` to build elsewhere.

| Command | What it does |
|---|---|
| `make ci` | The test command. Runs everything that CI runs and ends with `N passed, N failed` |
| `make sim` | Every bench run of `design.json` in the simulator |
| `make synth` | Synthesis at the slow corner into `build/synth/acq.v` |
| `make place` | Layout through detailed placement, with the constraint and supply checks |
| `make layout` | Layout to the final GDS; `make layout OUTLINE=strip` builds the revised outline |
| `make equiv` | Equivalence of the placed netlist with the RTL |
| `make early` | The sign-off command's early checks on the placed layout |
| `make check-floorplan` | The placed layout against the floorplan and scan plan |
| `make signoff` | Both outlines from the sources to GDS, both whole sign-off runs and the project's own checks |
| `make handoff` | GDS, abstract, timing models, netlist, parasitics, constraints and pin order of each outline |

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's
function checks on the RTL (lock, design, bench and mutants), the model's and the scripts'
own tests, synthesis, the layout through placement, the equivalence check, the early
sign-off checks and the floorplan check.

Each layout stage keeps its database under `build/layout/STAGE/` and runs again only when
the content of one of its inputs changes.
