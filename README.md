Bowfell-ACQ
===========

Bowfell-ACQ (block `acq`) is the reacquisition engine of a wearable GNSS receiver. Each
time the receiver wakes from sleep it captures a 4 ms snapshot of 2-bit I and Q samples at
4.092 Msps, searches narrow code and Doppler windows for up to 12 satellites with eight
correlator lanes at 75 MHz, and hands each tracking channel a seed advanced to the live
sample epoch. It is one flat sky130hd block of about 40,000 cells with seven SRAMs, laid out
in an L around the always-on timekeeper.

![Routed layout of release 2.2, which release 2.3 keeps](doc/layout_lp_eco2.png)

Revisions
---------

| Revision | Release | Configuration | What it is for | Sign-off |
|---|---|---|---|---|
| Base | 1.0 | `signoff/acq.toml` | The designed outline, for the early shuttle | Signed off |
| Revised outline | 1.0 | `signoff/acq_strip.toml` | The base's netlist in an outline that cedes a 244.80 µm strip along the south edge | Signed off |
| ECO revision | 1.1 | `signoff/acq_strip_eco.toml` | The revised outline with the peak expiry added as an ECO, superseded by release 2.0 | Kept as released, not signed off |
| Low-power revision | 2.0 | `signoff/acq_lp.toml` | A clock gate on every SRAM port, laid out afresh in the revised outline, superseded by release 2.1 | Kept as released, not signed off |
| Core reset fix | 2.1 | `signoff/acq_lp_eco.toml` | Release 2.0 with the core reset fix added as an ECO, superseded by release 2.2 | Kept as released, not signed off |
| Timed reset | 2.2 | `signoff/acq_lp_eco2.toml` | Release 2.1 with a stronger bench and the core reset's assertion timed in sign-off | Signed off |
| Spare cells | 2.3 | `signoff/acq_lp_eco3.toml` | Release 2.2's routed layout with 49 groups of spare cells for metal-only changes, for the product tape-out in release 2.2's place | Signed off in its recording run; its release run is still to come |

Release 2.3 keeps release 2.2's RTL, bench, constraints, pins and placement, and adds 637
spare cells on free sites (`doc/floorplan.rst`, *Release 2.3*). `make eco-metal` makes a
later fix in the metal layers alone on those spares, and `doc/integration.rst` says how.

Targets and results
-------------------

The base's and the revised outline's columns come from the release run of commit `5996db1`,
tag `v2.2` (`runs/release_2.2.rst`): `make signoff` built the six revisions from the sources on a clean
clone with an empty `build/`, ran the project's own checks and power runs, and judged each
revision in a whole sign-off run with `--release`. The base's and the revised outline's
figures equal those of release 2.1's release run (`runs/release_2.1.rst`). Release 2.3's
column comes from its recording run, a whole sign-off run started at commit `8183df0`
(`runs/signoff_records_2.3.rst`), and its spare figures from the spare ECO's run
(`runs/lp_eco3_layout.rst`). The clone had no
locked copies of the specification's files beside it, so each run's `lock` check did not
apply and each verdict counts one check fewer than at release 2.1. `lock` then ran alone on
the same `signoff/` files and passed for all six revisions. Timing is the sign-off
command's, on its own extraction, with 5% on-chip variation (10% on the SRAMs), 0.4 ns of
setup and 50 ps of hold uncertainty. Figures that rest on the SRAMs' typical-only views
(SRAM timing, power, energy and IR drop) are estimates. The release history gives every row
for the six revisions of release 2.2 (`doc/releases.rst`, *Figures of the six revisions*).

| Target | Specification | Base | Revised outline | Release 2.3 |
|---|---|---|---|---|
| Setup, `func`, ss_100C_1v60 | slack ≥ 0 at 13.333 ns (75 MHz) | +0.867 ns | +0.516 ns | +0.146 ns, with the core reset's assertion timed |
| Setup, `shift`, ss_100C_1v60 | slack ≥ 0 | +0.848 ns | +3.805 ns | +4.364 ns |
| Hold, both modes, ff_n40C_1v95 | slack ≥ 0 | +0.033 ns | +0.073 ns | +0.045 ns |
| Power of the workload run (estimate) | 2.0: at most 52.0 mW | 72.2 mW, 54.6 mW of it in the SRAMs | 72.0 mW | **46.13 mW**, 2.6 nW of it in the spares |
| Static IR drop, worst rail (estimate) | at most 48 mV (3% of 1.60 V) | 3.7 mV | 3.9 mV | not recorded in its recording run; 2.2 mV in release 2.2's, on the same grid at the same 46.13 mW |
| Die (bounding box of the L) | at most 6,766,000 µm²; 2.0 no larger than the revised outline's 6,091,643 µm² | 2,704.80 × 2,496.96 µm, 6,753,777 µm² | 2,704.80 × 2,252.16 µm, 6,091,642 µm² | as the revised outline |
| Cells | about 39,000 | 39,806 synthesized, 47,212 placed | 46,660 placed | 40,349 synthesized (release 2.1's), 48,806 placed, 637 spares added (at most 1,274) and 49 tie nets routed (at most 98), none moved or removed |
| Utilization of the L core | 42% base, 47% revised, sized from the netlist; 2.3: at most 48% | 41.99% sized, 43.11% routed | 47.15% sized, 48.40% routed | 47.31% sized with the spares (at most 48%), 48.62% routed |
| DRC, LVS, antenna | clean | 0 markers, 11 of 11, 0 nets | 0 markers, 11 of 11, 0 nets | 0 markers, 11 of 11, 0 nets |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | 99.45%, 99.31%; 26 of 30, 19 of 20 | the same bench | 99.46%, 99.33%; **26 of 30**, 19 of 20 |
| Faults | each must fail | none listed | none listed | 9 of 9, a spare input left open and a moved cell in a metal-only result among them |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with the release bars (29 checks; `lock` alone: passed) | SIGNOFF PASS with the release bars (30 checks) | **SIGNOFF PASS** (31 checks) in the recording run; the release bars not yet applied |

What is closed and what is open
-------------------------------

Closed:

* The base and the revised outline end in `SIGNOFF PASS` with the release bars at every
  release, from release 1.0 (commit `d50ed8c`) to release 2.2.
* Release 2.2 ends in `SIGNOFF PASS` with the release bars in the release run at `5996db1`,
  with every reset exception proved, its hand-off views read back and every project check
  passed.
* Release 2.3 ends in `SIGNOFF PASS` in its recording run, with its own reset exceptions
  proved, its hand-off views and list of spare cells read back, and the project's checks of
  release 2.2 passed on its layout, the spares check among them.
* The metal-only stage's test passes on a copy of release 2.3: a planted change on seven
  spares is equal to its patched RTL, metal-only, spare-clean, shifts through its chains and
  meets timing, and a change too large for the spares within reach is refused
  (`runs/eco_metal_test.rst`).
* The peak expiry of release 1.1, the SRAM clock gates of release 2.0 and their power goal.
* The core reset fix of release 2.1, with the reset's assertion timed in sign-off from 2.2 on.

Open:

* Release 2.3's release run, `make signoff` over the seven revisions from a clean clone, has
  not been run. Its plan, from the recording runs' core-hours and three whole sign-off runs
  side by side at 14 GB each, ends in 3 h 57 min against the 4-hour goal; the machine has no
  swap, and the first release run measures each step's length and memory.
* The sign-off's equivalence and RTL checks have no compare point for the 98 spare flops,
  which drive nothing, so they neither prove nor refute them; the spares check holds them.

* The ECO revision and releases 2.0 and 2.1 are not signed off. Their mutant draws catch
  25 of 30 against a bar of 26, and none of their survivors changes what the ports show
  (`signoff/pending`, `tb/README.rst`).
* The draws of releases 2.2 and 2.3 keep five survivors. One of them, the age check's term, cannot be
  reached by the sign-off bench, and the draw meets its bar without it.
* Global routing leaves one or two gcell edges over capacity by one track before detailed
  routing, which ends with no violation.
* The abstract's L shape needs an overlap layer that the kit's technology LEF does not
  define (`doc/integration.rst`).

The release history gives every closed and open item in full (`doc/releases.rst`).

Building and testing
--------------------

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
| `make place` | Layout through detailed placement, with the constraint and supply checks |
| `make layout` | Layout to the final GDS; `OUTLINE=strip` builds the revised outline, `OUTLINE=eco` the ECO revision on it, `OUTLINE=lp` release 2.0, `OUTLINE=lp_eco` release 2.1 on it, `OUTLINE=lp_eco2` release 2.2 on that, `OUTLINE=lp_eco3` release 2.3 on that |
| `make eco-metal`, `make eco-metal-test` | A metal-only change on release 2.3's spares, and the stage's test on a planted change |
| `make spares-check`, `make metal-only-check` | The spares of a final netlist and DEF; a metal-only result against its start |
| `make equiv` | Equivalence of the placed netlist with the RTL |
| `make early` | The sign-off command's early checks on the placed layout |
| `make check-floorplan` | The placed layout against the floorplan and scan plan |
| `make handoff` | GDS, abstract, timing models, netlist, parasitics, constraints and pin order of each revision, read back by `make check-handoff` |
| `make signoff` | The seven revisions from the sources to GDS, the project's own checks, the hand-off, and a whole sign-off run of each revision with `--release`, independent steps side by side (`make signoff-plan` prints the schedule) |

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's
function checks on the RTL (lock, design, bench, coverage and mutants), the unit bench of the
expiry with the ECO configuration's design and bench checks on the patched copy, the locked
bench on release 2.0's sources with the equivalence of its netlist with the gates held open,
release 2.1's and release 2.2's benches on their sources with release 2.2's SRAM model test,
the model's and the scripts' own tests, synthesis, the layout through placement, the
equivalence check, the early sign-off checks, the outline check and the floorplan check.
Each layout stage keeps its database under `build/layout/STAGE/` and runs again only when
the content of one of its inputs changes. The release history gives every other command.

Documents
---------

| Document | Contents |
|---|---|
| `doc/specification.rst` | The plan: arithmetic, the expiry, units, pipelines, clocks, modes, crossings, epoch budget, power, the SRAM clock gating and its power budget, the utilization target, the spare cells |
| `doc/interface.rst` | Ports, packets, records, status codes, ordering and reset outcomes, records cut by a core reset, the peak expiry and the errata of release 1.0 and of releases 1.0 to 2.0 |
| `doc/floorplan.rst` | Outline derivation, macros, pins, power grid, clock tree, routing, revised outline, the ECO, release 2.0's layout, the ECOs of releases 2.1 and 2.2, release 2.3's spare cells, the layouts |
| `doc/design_review.rst` | Faults found in the plan and in the release 1.1, 2.0, 2.1, 2.2 and 2.3 plans, their fixes and the runs that cover them |
| `doc/releases.rst` | Each release's history, the figures and verdicts of all six revisions, the errata, every closed and open item, and each release's commands |
| `doc/integration.rst` | A guide to the hand-off of the seven revisions, and to metal-only changes on release 2.3's spares: views, supplies, clocks and the rules on stopping `clk`, resets, notch, strip, scan, budgets and timing models |
| `tb/README.rst` | The testbench, its runs, coverage and mutants, the range simulation, the unit bench of the expiry, the SRAM clock-pin check, release 2.1's bench and release 2.2's bench with its select monitor |
| `model/README.rst` | The reference model, with the expiry, and the generated test cases |
| `tools/README.rst` | The synthesis, layout, simulation and equivalence tools, their versions and roles |
| `runs/` | A table of the runs that decided something, a record of each, and `signoff.csv` |
