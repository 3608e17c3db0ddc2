Bowfell-ACQ
===========

Bowfell-ACQ (block `acq`) is the reacquisition engine of a wearable GNSS receiver. Each
time the receiver wakes from sleep it captures a 4 ms snapshot of 2-bit I and Q samples at
4.092 Msps, searches narrow code and Doppler windows for up to 12 satellites with eight
correlator lanes at 75 MHz, and hands each tracking channel a seed advanced to the live
sample epoch. It is one flat sky130hd block with seven SRAMs, laid out in an L around the
always-on timekeeper, and delivered in six revisions:

| Revision | Release | Goes to | What it is |
|---|---|---|---|---|
| Base | 1.0 | Early shuttle | The designed outline, as released, with the erratum below |
| Revised outline | 1.0 | Superseded by the ECO revision | The base's netlist in an outline that cedes a 244.80 µm strip along the south edge |
| ECO revision | 1.1 | Superseded by release 2.0 | The revised outline's routed layout with the peak expiry added as an ECO, with the same pins, pin order, outline and placement |
| Low-power revision | 2.0 | Superseded by release 2.1 | The ECO revision's function with a clock gate on every SRAM port, synthesized and laid out afresh in the revised outline, with its die, pins and pin order |
| Core reset fix | 2.1 | Superseded by release 2.2 | Release 2.0's routed layout with the core reset fix added as an ECO, with the same pins, pin order, outline, placement and SRAM clock gates |
| Timed reset | 2.2 | Product tape-out | Release 2.1 judged with a stronger bench and with the core reset's assertion timed in sign-off, with five buffers added to the reset tree of release 2.1's routed layout |

![Routed layout of release 2.2](doc/layout_lp_eco2.png)

Erratum of release 1.0
----------------------

Both revisions of release 1.0 take the elapsed sample count modulo 2^32, and their peaks
stay valid while the sample clock runs. Once the count has run 2^32 samples (1,049.6 s)
past a search's start count, a strobe in the next 2^24 samples (4.1 s) gives `OK` records
propagated over the elapsed count less 2^32, with a wrong code and carrier phase under a
good status. A search started on a snapshot that old does the same. The ECO revision and
release 2.0 give the single `RANGE` record there, and you must then keep `clk` stopped for no
more than 2^32 − 2^24 samples (1,045.5 s) while the block holds a snapshot or peaks, or
assert `rst_n` when it restarts (`doc/interface.rst`, *Peak expiry* and *Erratum of release
1.0*).

Erratum of releases 1.0 to 2.0
------------------------------

A core reset in every released revision clears the held second beat of a record at once
but `rsd_valid` only at the next edge, and sends a one-beat `FLUSH` after the release. A
receiver that does not see `rst_n` can then complete a cut record with the `FLUSH`: a
`RESEED` record with status `OK`, a true slot, code and carrier phase, and carrier
frequency 0 and epoch 0. A hypothesis word offered at the first edge of reset is taken and
dropped. A reset that falls just before an edge during a hypothesis-table or
slot-configuration write can leave that entry undefined, and a strobe in the first edges
after a release gives `NO_PEAK` with epoch 0. The workarounds: let the receiver take the
engine's `rst_n` and drop a record in progress on it, treat a word offered at the first edge
of reset as lost, write both tables again after a core reset, and strobe no sooner than
the fourth edge after `hyp_ready` first rises (`doc/interface.rst`, *Erratum of releases
1.0 to 2.0*). Release 2.1 fixes all four.

Targets and results
-------------------

Every column comes from the release run of commit `5996db1`, tag `v2.2` (`runs/release_2.2.rst`): `make signoff` built the six revisions from the sources on a clean clone with an empty `build/`, ran the project's own checks and power runs, and judged each revision in a whole sign-off run with `--release`. The first five revisions' figures equal those of release 2.1's release run (`runs/release_2.1.rst`), and release 2.2's those of its recording run (`runs/signoff_records_2.2.rst`). The clone had no locked copies of the specification's files beside it, so each run's `lock` check did not apply and each verdict counts one check fewer than at release 2.1; `lock` then ran alone on the same `signoff/` files and passed for all six. Timing is the sign-off command's, on its own extraction, with 5% on-chip variation (10% on the SRAMs), 0.4 ns of setup and 50 ps of hold uncertainty. Figures that rest on the SRAMs' typical-only views (SRAM timing, power, energy and IR drop) are estimates.

| Target | Specification | Base | Revised outline | ECO revision | Release 2.0 | Release 2.1 | Release 2.2 |
|---|---|---|---|---|---|---|---|
| Setup, `func`, ss_100C_1v60 | slack ≥ 0 at 13.333 ns (75 MHz) | +0.867 ns | +0.516 ns | +0.516 ns | +0.524 ns | +0.144 ns | +0.146 ns |
| Setup, `shift`, ss_100C_1v60 | slack ≥ 0 | +0.848 ns | +3.805 ns | +3.787 ns | +4.869 ns | +4.360 ns | +4.364 ns |
| Hold, both modes, ff_n40C_1v95 | slack ≥ 0 | +0.033 ns | +0.073 ns | +0.073 ns | +0.045 ns | +0.046 ns | +0.045 ns |
| Half-cycle SRAM read; SRAM clock gates' enables | slack ≥ 0 | | | | +3.094 ns; +5.300 ns setup, +0.498 ns hold | +3.105 ns; +5.300 ns setup, +0.498 ns hold | +3.105 ns; +1.198 ns setup (from the reset stage through the clears, now timed), +0.498 ns hold |
| Cells | about 39,000 | 39,806 synthesized, 47,212 placed | 46,660 placed | 46,906 placed, 246 added by the ECO (at most 572), none moved or removed | 40,211 synthesized, 48,089 placed | 40,349 synthesized, 48,164 placed, 79 added by the ECO (at most 158), 5 removed, none moved | 40,349 synthesized (release 2.1's), 48,169 placed, 5 added by the ECO (at most 24), none moved or removed |
| Nets routed again by the ECO | at most 732, the ECO's own bound | | | 443 | | 163 (at most 326) | 29 (at most 66) |
| Lanes, SRAMs | 8 to 12 lanes; seven SRAMs, at least 1,804,000 µm² | 8; 1,804,117 µm² | 8; 1,804,117 µm² | 8; 1,804,117 µm² | 8; 1,804,117 µm² | 8; 1,804,117 µm² | 8; 1,804,117 µm² |
| Die (bounding box of the L) | at most 6,766,000 µm²; 2.0 no larger than the revised outline's 6,091,643 µm² | 2,704.80 × 2,496.96 µm, 6,753,777 µm² | 2,704.80 × 2,252.16 µm, 6,091,642 µm² | as the revised outline | as the revised outline | as the revised outline | as the revised outline |
| Utilization of the L core | 42% base, 47% revised, sized from the netlist | 41.99% sized, 43.11% routed | 47.15% sized, 48.40% routed | 47.15% sized, 48.43% routed | 47.17% sized in the kept outline (at most 48%), 48.47% routed | 47.17% sized as release 2.0 (at most 48%), 48.48% routed | 47.17% sized as release 2.0 (at most 48%), 48.48% routed |
| Core reset: `rst_n` to the three handshake ports, reset stage to every SRAM input and gate enable, through the clears | 2.1: slack ≥ 0 with `rst_n` at most 1.0 ns after the clock edge, each port against its budget | erratum | erratum | erratum | erratum | +0.346 ns at ss (`hyp_ready`); +0.096 ns setup, +1.266 ns hold (`make reset-timing`) | in the sign-off: +1.220 ns at ss (`hyp_ready`); reset stage to the SRAM inputs +0.369 ns, to the gates' enables +0.288 ns; `rst_n` into the reset stage +9.617 ns setup, +0.215 ns hold at the stage |
| Epoch strobe to first reseed record | at most 8 cycles | 7 | 7 | 7 | 7 | 7, the first strobe after a core reset too | 7, the first strobe after a core reset too |
| One pass over the snapshot | at most 2,046 cycles | 2,046 | 2,046 | 2,046 | 2,046 | 2,046 | 2,046 |
| No `OK` record from peaks 2^24 samples old | counted over the whole time | erratum | erratum | met, as long as `clk` runs (`make range-sim`, `make expiry-bench`) | met (`make range-sim-lp`, `make expiry-bench-lp`) | met (`make range-sim-lp-eco`, `make expiry-bench-lp-eco`) | met (`make range-sim-lp-eco2`, `make expiry-bench-lp-eco2`) |
| Power of the workload run (estimate) | 2.0: at most 52.0 mW | 72.2 mW, 54.6 mW of it in the SRAMs | 72.0 mW | 72.0 mW, 26.5 mW of it in the SRAM clock pins | **46.1 mW**, 0.18 mW of it in the SRAM clock pins | **46.13 mW** | **46.13 mW** |
| Energy of one wake, a capture and a full-table search (estimate) | | | | 324.8 µJ | 209.6 µJ, 35% less | 209.75 µJ, on the release run's layout after it (`runs/wake_energy.rst`) | 209.75 µJ, on the release run's layout after it (`runs/wake_energy.rst`) |
| SRAM clock edges in the workload run | 2.0: exactly the cycles that select each port | | | every cycle | exactly those cycles at all 14 ports (`make clock-pin-check`) | exactly those cycles at all 14 ports, after the first cycle from power-up | exactly those cycles at all 14 ports, after the first cycle from power-up; every select against the specification in every run (select monitor) |
| Static IR drop, worst rail (estimate) | at most 3% | 0.21% (3.7 mV) | 0.22% (3.9 mV) | 0.22% (3.9 mV) | 0.12% (2.2 mV) | 0.12% (2.2 mV) | 0.12% (2.2 mV) |
| Clock skew, port registers' skew, ss_100C_1v60 | port skew at most 0.5 ns | 0.266 ns, 0.125 ns | 0.189 ns, 0.104 ns | 0.189 ns, 0.102 ns | 0.200 ns, 0.059 ns | 0.200 ns, 0.073 ns | 0.200 ns, 0.073 ns |
| Signal layers, router violations | met1 to met4 | met1 to met4, 0 | met1 to met4, 0 | met1 to met4, 0 | met1 to met4, 0 | met1 to met4, 0 | met1 to met4, 0 |
| Gcell edges over capacity before detailed routing | none (the layout's aim) | 1, by one track | 1, by one track | the revised outline's, untouched | **1 at first, 2 after repair**, by one track each | release 2.0's, the ECO's incremental routing aside | release 2.0's, the ECOs' incremental routing aside |
| DRC, LVS, antenna | clean | 0 markers, 11 of 11, 0 nets | 0 markers, 11 of 11, 0 nets | 0 markers, 11 of 11, 0 nets | 0 markers, 11 of 11, 0 nets | 0 markers, 11 of 11, 0 nets | 0 markers, 11 of 11, 0 nets |
| Pins | identical to the revision before | | 66 identical to the base's, 67 south pins in order and 244.80 µm higher | 133 identical to the revised outline's, abstract identical | 133 and both supply pins identical to the revised outline's, pin order identical | 133 and both supply pins identical to the revised outline's, pin order identical | 133 and both supply pins identical to the revised outline's, pin order identical |
| Equivalence | | Final netlist equal to the RTL | Equal to the base's scan-stitched netlist, scan included | Equal to the resynthesized patched copy; with its three new registers tied low, equal to the revised outline's 1.0 netlist | Final netlist equal to its RTL; with its 14 SRAM gates held open, its synthesized netlist equal to the ECO revision's RTL from a reset | Final netlist equal to the resynthesized patched copy and to its RTL | Final netlist equal to release 2.1's synthesized netlist and to its RTL |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | 99.45%, 99.31%; 26 of 30, 19 of 20 | the same bench | 99.46%, 99.32%; **25 of 30**, 19 of 20 | 99.46%, 99.32%; **25 of 30**, 19 of 20, the ECO revision's survivors | 99.46%, 99.33%; **25 of 30**, 19 of 20, the same six survivors | 99.46%, 99.33%; **26 of 30**, 19 of 20 |
| Timing models against flat timing | within 0.05 ns | 14 ps at most | 27 ps at most | 27 ps at most | 10 ps at most | 10 ps at most; reset models with arcs from `rst_n` to the three handshake ports | 11 ps at most; the corner models carry the arcs from `rst_n` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with the release bars (29 checks; `lock` alone: passed) | SIGNOFF PASS with the release bars (30 checks) | **SIGNOFF FAIL** with the release bars: 30 checks passed, the mutant draw failed (open in `signoff/pending`) | **SIGNOFF FAIL** with the release bars: 30 checks passed, the mutant draw failed (open in `signoff/pending`) | **SIGNOFF FAIL** with the release bars: 30 checks passed, the mutant draw failed (open in `signoff/pending`) | **SIGNOFF PASS** with the release bars (31 checks) |

Release 2.2
-----------

Release 2.2 is release 2.1 judged with a stronger bench and with the core reset's assertion
timed in sign-off, as a revision of its own. It has release 2.1's RTL and behaves as release
2.1 at every port, cycle for cycle, and it goes to the product tape-out in release 2.1's
place. Release 2.1 keeps its own bench, constraints and verdict. Release 2.2's configuration,
`signoff/acq_lp_eco2.toml`, includes the locked `signoff/acq-lp-eco2.limits.toml`; its bench
and constraints are patches in `lp_eco2/` that make applies to release 2.1's copies
(`make lp-eco2-src`).

The bench adds a monitor of every SRAM select against the specification's new table of port
selects (`doc/specification.rst`, *SRAM port selects*), in every run, on the RTL and on the
netlists, and SRAM models that spoil a word on an unknown control in four states
(`tb/README.rst`, *Release 2.2's bench*). The monitor catches the survivor that selected the
hypothesis table's read port at four more lookup steps, and a planted extra select fails
every run. The age check's surviving term stays listed: the bench cannot reach the 2^24
crossing in its time, and at the crossing the propagation's own range check gives `RANGE`
whatever the flag says.

The functional constraints follow the flops' clear arcs and give `rst_n` its budget of 0 to
1.0 ns, which the configuration's port table holds. The paths from the reset stage through
the logic's clears into registers that the same reset clears, or that hold data which a
reset leaves undefined, are false paths with proofs: a script over the final netlist proves
each cleared endpoint's clear from the same reset, and a four-state run makes the 614
registers without a clear unknown after every reset and finds every port and record known
and correct (`make reset-exceptions`, `make reset-xinject`). No exception ends at a port, an
SRAM pin or a clock gate's enable. The 14 paths to the logic's clock gate enables, and the
output ports' paths through clears, are fixed by an ECO on release 2.1's routed database
that moves the clears that launch them onto a short branch of the core reset tree
(`make layout OUTLINE=lp_eco2`, `flow/eco_clears.tcl`, `runs/lp_eco2_layout.rst`): 5 cells
added on free sites (at most 24, twice its trial's), 29 nets routed again (at most 66), no
cell moved or removed. `make reset-timing` stays with release 2.1.

Release 2.2's whole recording run at `3e605cb` ends in `SIGNOFF PASS` with 31 checks
(`runs/signoff_records_2.2.rst`): setup +0.146 ns and hold +0.045 ns with the reset's
assertion timed, the mutant draw 26 of 30 and 19 of 20, power 46.13 mW against the goal of
52.0 mW (an estimate), and its seven faults caught (release 2.1's four, the planted extra
select, a false path whose proof is missing and an exception that ends at an SRAM pin). The
project's checks on its layout pass: the floorplan with the kept pins, scan shift through
all nine chains, four-state outputs, the clock window, the supply feed points, the
utilization, the range simulation, the expiry's unit bench, the clock-pin check with its
selftest, the reset exceptions' proof and selftest, and the four-state run with its selftest.
The hand-off writes release 2.2's views with its own constraints, so its timing models carry
the reset's arcs (`doc/integration.rst`, *Core reset of release 2.2*).

Release 2.2 is commit `5996db1` (tag `v2.2`), and `runs/release_2.2.rst` records its one run
of `make signoff`, from start to end on a clean clone with an empty `build/`: 89 of its 92
steps passed. Release 2.2 ends in `SIGNOFF PASS` with the release bars, 31 checks, its figures
those of its recording run. The base and the revised outline pass as before; the ECO
revision, release 2.0 and release 2.1 fail on their mutant draws alone, as at release 2.1.
Release 2.2 is the signed-off revision for the product tape-out.


Release 2.1
-----------

Release 2.1 is release 2.0 with the core reset fixed. The reset acts in two steps:
`rst_n` clears the reset synchronizer at once, whose output is now the ports' reset and
clears `hyp_ready`, `rsd_valid` and `tk_wake_ack` without waiting for an edge, and a reset
stage that samples the synchronizer at each edge resets the logic behind them one edge
later. `FLUSH` has two beats, the first with `rsd_last` low, and the interface gives the
receiver's rule for a cut record, so a receiver that never sees `rst_n` always sees `FLUSH`
and drops the cut record. The engine takes no strobe and no link word until its copy of the
sample count has come through its synchronizer after a reset: `hyp_ready` rises at the
eighth edge after `rst_n` rises. Outside a core reset and the records after it, every port
behaves as in release 2.0, cycle for cycle (`doc/specification.rst`, *Core reset*;
`doc/interface.rst`, *Resets*). Your chip must assert `rst_n` from a flop on `clk`, at most
1.0 ns after the clock edge as the block's registers see it (`doc/integration.rst`,
*Resets*).

The change is a patch in `lp_eco/` that make applies to release 2.0's copy of the sources,
so every released revision rebuilds unchanged. The tests came first: release 2.1's bench, a
patch of its own copy with a receiver that sees only the link's ports, fails on release
2.0's RTL in five runs as `runs/reset_cases_2.0.rst` records, and passes on 2.1
(`make reset-cases-2.0`, `make reset-cases`); a four-state start shows the ports unknown
before the first edge in release 2.0 and known and low in 2.1 (`make reset-start-2.0`,
`make reset-start`). The strobe cases also found the epoch-0 fault that the warm-up fixes.

The fix is an ECO on release 2.0's routed database (`make layout OUTLINE=lp_eco`,
`flow/eco_reset.tcl`, `runs/lp_eco_layout.rst`). It keeps release 2.0's die, pins, pin order,
placement, SRAM clock gates and clock tree, adds 79 cells on free sites (at most 158, twice
its trial's), routes 163 nets again (at most 326), and removes five cells: the three port
flops, replaced by twins with a clear, and two repeaters of the ready flop's old wire, since
its twin stands beside the north pin. Its configuration, `signoff/acq_lp_eco.toml`, includes
the locked `signoff/acq-lp-eco.limits.toml`. The sign-off's timing keeps `rst_n` an
asynchronous input and does not follow the flops' clear arcs (`runs/lp_eco_clear_arcs.rst`
tells why), so `make reset-timing` times
the reset's assertion through them at both corners, with the budgets of
`constraints/acq_lp_eco_reset.sdc`: `rst_n` to each handshake port against its output
budget, and the reset stage to every SRAM input and SRAM clock gate enable. Its selftest
fails it with `rst_n` 4 ns late.

Release 2.1's whole recording run at `da114c1` ends in `SIGNOFF OPEN` with 30 checks passed
and the mutant draw open (`runs/signoff_records_2.1.rst`). Its power is 46.13 mW against the
goal of 52.0 mW, an estimate. Its four faults fail as they must: release 2.0's two of the
clock-pin check, and the released one-beat `FLUSH` and a ready port open at the first edge of
reset, both caught by the new bench. The hand-off writes its views, with reset models that
carry arcs from `rst_n` to the three handshake ports (`make handoff`).

Release 2.1 is commit `c4566e1` (tag `v2.1`), and `runs/release_2.1.rst` records its one run
of `make signoff`, from start to end on a clean clone with an empty `build/`: 70 of its 73
steps passed. The base and the revised outline end in `SIGNOFF PASS` with the release bars,
as at releases 1.0 to 2.0. The ECO revision, release 2.0 and release 2.1 fail on their mutant
draws alone, so none of the three is signed off; release 2.1 passes every other check (31),
its figures equal those of its recording run, and every project check passed.

Release 2.0
-----------

Release 2.0 is the product revision. It has the ECO revision's function, the revised
outline's die, pins and pin order, 75 MHz and the same limits, and it gives every SRAM port
a clock gate, so that each macro clock pin sees an edge only in the cycles that select its
port. The unused port 1 of the four snapshot banks gets a gate whose enable is held
inactive. `scan_en` stays the test enable of every gate, and `test_mode` holds every select
inactive. No register changes, and every port behaves as in the ECO revision, cycle for
cycle (`doc/specification.rst`, *SRAM clock gating*).

The change is a patch in `lp/` that make applies to a copy of the ECO revision's patched
sources, so the released revisions rebuild unchanged. Release 2.0 is synthesized afresh and
laid out in the revised outline (`make layout OUTLINE=lp`). Each gate sits 11 to 20 µm from
its macro's clock pin, and each gated macro pin arrives 0.05 to 0.35 ns before its capture
registers at the slow corner (`doc/floorplan.rst`, *Release 2.0*). Its sign-off
configuration, `signoff/acq_lp.toml`, includes the locked `signoff/acq-lp.limits.toml` and
keeps the revised outline's pins, pin order and outline.

The locked testbench of release 1.1 passes unchanged on the 2.0 RTL, in CI, and on its
netlists. The equivalence check proves the synthesized netlist, every SRAM gate held open,
equal to the ECO revision's RTL (`make equiv-lp-open`). The clock-pin check runs the
workload on the final netlist and requires the rising edges at every macro clock pin to be
exactly the cycles that select that port (`make clock-pin-check OUTLINE=lp`). It fails on a
gate held open and on two gate outputs swapped, in its selftest and as the two faults of
`acq-lp`, which passed in its recording and release runs.

`runs/power_baseline.rst` breaks the ECO revision's 72.0 mW down by group: the fourteen SRAM
clock pins drew 26.5 mW, the limits' 4 mW for each macro 28.0 mW, and the clock tree,
registers and logic 17.4 mW. Release 2.0 draws 46.1 mW, with 0.18 mW in the SRAM clock pins
and 0.39 mW more in the clock tree for the gates (`runs/signoff_records_2.0.rst`). The
project's own power run of one wake, a 4 ms capture and a full-table search on the final
netlist, gives 324.8 µJ for the ECO revision and 209.6 µJ for release 2.0
(`make wake-energy`, `runs/wake_energy.rst`). All of these are estimates.

At release 2.0, `make signoff` rebuilt all four revisions from a clean checkout and judged each in a whole
run with `--release`. Release 2.0 is commit `c76aa06` (tag `v2.0`), and
`runs/release_2.0.rst` records its one run of `make signoff`, from start to end on a clean
clone with an empty `build/`: 54 of its 56 steps passed. The base and the revised outline end
in `SIGNOFF PASS` with the release bars, as at release 1.1. The ECO revision's and release
2.0's runs each fail on the mutant draw alone, so neither is signed off; every other check of
release 2.0 passes, its power goal and the clock-pin check's two faults among them.

Release 1.1
-----------

Release 1.1 adds the peak expiry to the revised outline as an ECO on its routed database of
release 1.0, and leaves the base as released. The frozen RTL and scripts stay as they are,
so `make` still rebuilds the 1.0 databases. The change is a patch in `eco/` that make
applies to a copy of the sources; the copy is resynthesized as the equivalence reference,
and `flow/eco_expiry.tcl` adds the new registers' cones to the routed layout in free sites,
without moving or removing a cell (`doc/floorplan.rst`, *Peak expiry ECO*). Its sign-off
configuration, `signoff/acq_strip_eco.toml`, keeps the pins, pin order, outline and
placement of the 1.0 database and bounds the cells added and nets rerouted.

The tests of the expiry were written before the patch and fail on the 1.0 RTL in the way
that the erratum describes (`runs/expiry_tests_base.rst`): a unit bench of the propagation
and the wake controller (`make expiry-bench`), and two new cases of the range simulation
(`make range-sim`). At release 1.1 `make signoff` rebuilt the three revisions from a clean checkout and
judged each in a whole run with `--release`. Release 1.1 is commit `ce10675` (tag `v1.1`),
and `runs/release_1.1.rst` records its one run of `make signoff`, from start to end on a
clean clone with an empty `build/`: 40 of its 41 steps passed. The base and the revised
outline end in `SIGNOFF PASS` with the release bars. The ECO revision's run fails on its
mutant draw alone, so the ECO revision is not signed off. Release 1.0 is commit `d50ed8c`
(tag `v1.0`), recorded in `runs/release_1.0.rst`.

What is closed and what is open
-------------------------------

Closed:

* Release 2.2: its own configuration, bench and constraints as patches of release 2.1's
  copies; the SRAM select monitor and its statement in the specification, which catch the
  lookup-steps survivor and a planted extra select; SRAM models that spoil a word on an
  unknown control (`make sram-model-x` and its selftest); the reset's assertion timed in
  sign-off with `rst_n`'s budget, every exception proved from the final netlist or by the
  four-state run, none at a port, an SRAM pin or a clock gate's enable; the ECO on release
  2.1's database within its bounds (5 cells, 29 nets); its whole recording run in
  `SIGNOFF PASS`; the project's checks on its layout; its hand-off views and their
  read-back; the release run of `make signoff` over the six revisions at `5996db1`
  (`runs/release_2.2.rst`), in which release 2.2 ends in `SIGNOFF PASS` with the release
  bars and every project check passes.
* Release 2.1's RTL change as a patch on release 2.0's sources, its bench with the new
  cases, which fail on release 2.0's RTL as recorded and pass on 2.1, the four-state start,
  the ECO on release 2.0's database within its bounds, the reset timing through the clears
  at both corners, the clock-pin check and its two faults on the ECO's netlist, the two new
  faults, the power goal (46.13 mW, an estimate), the project's checks on the 2.1 layout
  (floorplan with the kept pins, scan shift through all nine chains, four-state outputs,
  clock window, supply feed points, utilization, range simulation, the expiry's unit bench),
  the hand-off views with reset models, its recording run, and the release run of
  `make signoff` over the five revisions at `c4566e1` (`runs/release_2.1.rst`), in which every
  project check passes and release 2.1's sign-off passes every check but the mutant draw.
* The sign-off command's equivalence of the ECO revision with release 1.0, which now passes
  with the new flags' holds at stage `layout` (`runs/eco_equiv.rst`).

* The specification, the interface and the review of the plan and of the release 1.1, 2.0
  and 2.1 plans, with a test or run for each finding (`doc/design_review.rst`).
* The RTL at full size, eight lanes and seven SRAMs, frozen at release 1.0, and the peak
  expiry as a patch of it. The self-checking testbench, written from the specification,
  passes its 12 runs on the RTL and on the synthesized and final netlists of each revision,
  prints `pass_cycles 2046` and `epoch_latency 7`, and meets the coverage bars.
* The outline, sized from the frozen netlist to 41.99% of the L core (42% ± 0.031), and the
  revised outline's 244.80 µm strip to 47.15% (47% ± 0.167), held by `make check-outline`.
* The base and the revised outline, rebuilt from the sources at release 2.0, end in
  `SIGNOFF PASS` with the release bars, as at releases 1.0 and 1.1, and the ECO revision
  ends as at release 1.1. The base's recording run, now
  whole, ends in `SIGNOFF PASS` with the same figures.
* The ECO revision: 246 cells added beside their units on fill sites, no cell moved,
  removed or resized, 443 nets routed again, the new flops on traced leaves of the ungated
  `clk` tree and inside chain 0, pins, pin order, outline and placement frozen (4 of 4), the
  netlist proved equal to the resynthesized copy, slack unchanged from release 1.0, DRC and
  LVS clean. Every check of its whole release run passes but the mutant draw.
* The expiry's tests: the unit bench (9 cases), the range simulation's new cases, the
  reference model's tests, each seen to fail on the 1.0 RTL or a broken model; three faults
  planted in the patch (the 1.0 comparison, a flag that never clears, the age check's
  surviving mutant) each fail the unit bench.
* Release 2.0: a gate on every SRAM port, the locked bench passing on its RTL and
  netlists, its synthesized netlist proved equal to the ECO revision's RTL with the gates
  held open, the clock-pin check passing and failing on both of its faults, every macro pin
  no later than its capture registers, the revised outline's pins, pin order, outline and
  supply pins kept, and the power goal met (46.1 mW against at most 52.0 mW, an estimate).
  Every check of its release run passes but the mutant draw.
* The project's own checks on every final layout: equivalence, scan shift through all nine
  chains, four-state outputs after reset, port registers within the clock window, the
  floorplan check, the supply feed points, the range simulation, the expiry's unit bench,
  and the read-back of the hand-off views, whose ECO abstract and release 2.0's pins, supply
  pins and pin order equal the revised outline's.

Open:

* Release 2.1 is not signed off, like releases 1.1 and 2.0: its mutant draw, judged with its
  own bench, holds exactly their six survivors and none from the core reset fix, and catches
  25 of 30 against 26 (`signoff/pending`, `tb/README.rst`).
* Release 2.2's draw keeps five survivors, one of them the age check's term, which no run of
  the sign-off bench can reach: the 2^24 crossing takes 70 to 80 s of simulation on the RTL
  against 40 s for all twelve runs, and at the crossing the propagation's own range check
  gives `RANGE` whatever the flag says (`tb/README.rst`). The draw meets its bar without it.
* The four-state run behind release 2.2's exceptions reads back hypotheses 0 to 39 and
  slots 0 to 3 after a reset, the ones that its case writes. Endpoints that the ports' reset
  clears (`rsd_valid`, `hyp_ready`) are never excepted and are timed as they stand.
* Release 2.2's timing models time the fall of `rst_n` with the largest load that the
  `hyp_ready` pin's limit allows, about 1 ns more pessimistic in setup than flat timing with
  the budgets' 15 fF; release 2.1's reset models carry the same pessimism, keep the
  synchronizer's recovery and removal checks, and have a minimum period of 18.63 ns at ss
  from the logic's clear paths, so take them for the assertion only
  (`doc/integration.rst`).
* The sign-off configuration of release 2.1 times with the clear arcs left out, so its
  sign-off does not carry the core reset's assertion (DR-29, DR-32); `make reset-timing`
  times the paths that matter for it. Release 2.2 carries them in its own sign-off.
* From power-up, release 2.1's logic is reset at the first edge of `clk` with `rst_n` low, so
  the SRAM selects and gate enables are unknown in the first cycle; the clock-pin check
  counts that cycle and does not judge it. The SRAMs' contents are undefined at power-up in
  any case.
* The bench of release 2.1 checks the reset in a simulation without delays: a write cut in a
  macro's setup window and a port that falls inside a partner's capture window are left to
  the reset timing.

* Release 2.0 is not signed off, for the same reason as the ECO revision: its draw, judged
  with the locked bench alone, holds exactly the ECO revision's six survivors and no new
  one, so it catches 25 of 30 against 26 and stays in `signoff/pending`. One carried-over
  survivor, the hypothesis table's read port selected at two more lookup steps, would cost
  power in release 2.0 and is invisible to the clock-pin check too (`tb/README.rst`).
* Release 2.0's global routing leaves one or two gcell edges over capacity by one track
  before detailed routing, at the notch's inner corner and beside the hypothesis table's
  lower left corner, against the aim of none; detailed routing ends with no violation
  (`runs/lp_layout.rst`).
* The clock-pin check sees only the workload run: port 1 of the snapshot banks is never
  selected there, and shift cycles never occur in it.
* The ECO revision is not signed off: its mutant draw catches 25 of 30 against a bar of 26.
  Four survivors are those of release 1.0, and the fifth is in the wake controller's new age
  check. None changes what the ports show (`tb/README.rst`), the unit bench catches the fifth,
  and the design and the draw stay as they are (`signoff/pending`). With `--release` the
  ECO revision's run therefore fails. The sign-off bench cannot reach the survivor: that
  needs 2^24 samples, 64 times what its longest run simulates, or a capture that completes
  within 256 samples of its own start.
* Global routing leaves one gcell edge over its adjusted capacity by one track in each
  outline before detailed routing: in the base below the south-west corner of `u_hyp`, in the
  revised outline at the L's inner corner. Detailed routing ends with no violation in both
  (`runs/route_congestion.rst`). The ECO's incremental routing keeps the revised outline's.
* Known weaknesses of the benches: the state table's contents are seen only through the
  reseed records; the range simulation reaches the wrapped window by deposit, in steps of
  2^23, and the new cases run on the RTL only; gate-level runs of the ECO netlist use the
  sign-off bench, which does not reach the expiry (`tb/README.rst`).
* Figures that rest on the SRAMs' typical-only views are estimates: SRAM timing at the slow
  and fast corners, the timing models' SRAM arcs, power and IR drop.
* The abstract's L shape needs an overlap layer that the kit's technology LEF does not
  define. Your technology LEF must add it, or the timekeeper must be placed as a fixed
  instance in the notch (`doc/integration.rst`). The timing models write the reset ports'
  recovery check as a setup arc.
* The revised outline's and the ECO revision's abstracts place their GDS through a `FOREIGN`
  offset and an `ORIGIN` of 244.80 µm. The read-back confirms the placement with KLayout's and
  the router's readers, in both N and FS; no chip-level tool beyond those has read it.

Documents
---------

| Document | Contents |
|---|---|---|
| `doc/specification.rst` | The plan: arithmetic, the expiry, units, pipelines, clocks, modes, crossings, epoch budget, power, the SRAM clock gating and its power budget, the utilization target |
| `doc/interface.rst` | Ports, packets, records, status codes, ordering and reset outcomes, records cut by a core reset, the peak expiry and the errata of release 1.0 and of releases 1.0 to 2.0 |
| `doc/floorplan.rst` | Outline derivation, macros, pins, power grid, clock tree, routing, revised outline, the ECO, release 2.0's layout, the ECOs of releases 2.1 and 2.2, the layouts |
| `doc/design_review.rst` | Faults found in the plan and in the release 1.1, 2.0, 2.1 and 2.2 plans, their fixes and the runs that cover them |
| `doc/integration.rst` | A guide to the hand-off of the six revisions: views, supplies, clocks and the rule on stopping `clk`, resets, notch, strip, scan, budgets and timing models |
| `tb/README.rst` | The testbench, its runs, coverage and mutants, the range simulation, the unit bench of the expiry, the SRAM clock-pin check, release 2.1's bench and release 2.2's bench with its select monitor |
| `model/README.rst` | The reference model, with the expiry, and the generated test cases |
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
|---|---|---|
| `make ci` | The test command. Runs everything that CI runs and ends with `N passed, N failed` |
| `make sim` | Every bench run of `design.json` in the simulator |
| `make synth` | Synthesis at the slow corner into `build/synth/acq.v` |
| `make outline` | Sizes the outline from the synthesized netlist into `flow/outline.tcl` (at RTL freeze) |
| `make check-outline` | Holds the sized utilization to 42% and 47% within the outline's rounding |
| `make place` | Layout through detailed placement, with the constraint and supply checks |
| `make layout` | Layout to the final GDS; `OUTLINE=strip` builds the revised outline, `OUTLINE=eco` the ECO revision on it, `OUTLINE=lp` release 2.0, `OUTLINE=lp_eco` release 2.1 on it, `OUTLINE=lp_eco2` release 2.2 on that |
| `make eco-src`, `make eco-synth` | The patched copy of the sources under `build/eco/src`, and its synthesis |
| `make lp-src`, `make lp-synth` | Release 2.0's copy under `build/lp/src`, the ECO's copy with the patches in `lp/`, and its synthesis |
| `make lp-eco-src`, `make lp-eco-synth` | Release 2.1's copy under `build/lp_eco/src`, release 2.0's copy with the patches in `lp_eco/`, and its synthesis |
| `make lp-eco2-src`, `make reset-cases-lp-eco2` | Release 2.2's copy under `build/lp_eco2/src`, release 2.1's copy with the patches in `lp_eco2/`, and its bench's twelve runs |
| `make reset-exceptions`, `make reset-exceptions-check`, `make reset-xinject` | Release 2.2's reset exceptions written again from the final netlist and compared with the committed file, checked against the netlist, and the four-state run behind them; each has a `-selftest` |
| `make sram-model-x` | Release 2.2's SRAM models with unknown controls in four states; `sram-model-x-selftest` requires `tb/models/` to fail |
| `make reset-cases`, `make reset-cases-2.0` | Release 2.1's bench on its sources, and on release 2.0's RTL, where five runs must fail as recorded |
| `make reset-start`, `make reset-start-2.0` | The handshake ports from power-up with `rst_n` low, in four states, on release 2.1 and on release 2.0 |
| `make reset-timing OUTLINE=lp_eco` | The core reset's assertion through the clears on release 2.1's layout, at both corners; `reset-timing-selftest` makes `rst_n` late |
| `make equiv-lp-open` | Release 2.0's synthesized netlist, its SRAM gates held open, against the ECO revision's RTL |
| `make clock-pin-check OUTLINE=lp` | The edges at every SRAM clock pin of the final netlist against the cycles that select its port, in the workload run; `clock-pin-check-selftest` plants its two faults |
| `make power-groups REPORT=FOLDER`, `make wake-energy OUTLINE=lp` | The workload power of a sign-off report by group, and the energy of one wake on a final netlist |
| `make expiry-bench`, `make expiry-bench-base` | The unit bench of the expiry on the patched copy, and on the 1.0 RTL, where it must fail |
| `make range-sim` | The long simulation across the propagation's range on the ECO revision; `range-sim-base` and `range-sim-erratum` run it on the 1.0 RTL |
| `make equiv` | Equivalence of the placed netlist with the RTL |
| `make equiv-eco-1.0` | The ECO netlist, its new registers tied low, against the revised outline's 1.0 netlist |
| `make early` | The sign-off command's early checks on the placed layout |
| `make check-floorplan` | The placed layout against the floorplan and scan plan |
| `make handoff` | GDS, abstract, timing models, netlist, parasitics, constraints and pin order of each revision, read back by `make check-handoff` |
| `make record-base`, `make record-strip`, `make record-eco`, `make record-lp`, `make record-lp-eco`, `make record-lp-eco2` | A whole sign-off run of one revision that writes its figures to `runs/signoff.csv` |
| `make signoff` | The six revisions from the sources to GDS, the project's own checks, the hand-off, and a whole sign-off run of each revision with `--release` |

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's
function checks on the RTL (lock, design, bench, coverage and mutants), the unit bench of the
expiry with the ECO configuration's design and bench checks on the patched copy, the locked
bench on release 2.0's sources with the equivalence of its netlist with the gates held open,
release 2.1's and release 2.2's benches on their sources with release 2.2's SRAM model test,
the model's
and the scripts' own tests, synthesis, the layout through placement, the equivalence check,
the early sign-off checks, the outline check and the floorplan check.

Each layout stage keeps its database under `build/layout/STAGE/` and runs again only when
the content of one of its inputs changes.
