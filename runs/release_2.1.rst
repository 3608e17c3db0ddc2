Release 2.1
===========

Release 2.1 of ``acq`` is commit ``c4566e1`` (tag ``v2.1``). It adds the product revision
with the core reset fixed, as an ECO on release 2.0's routed layout, and keeps the base, the
revised outline, the ECO revision and release 2.0 as they were released. ``make signoff`` was
run once, from start to end, on a clean clone of ``c4566e1`` with an empty ``build/``, from
20:19 to 22:53. It built the five revisions from the sources to GDS, ran every project check
and the hand-off, and judged each revision in a whole sign-off run with ``--release`` against
``runs/signoff.csv``.

.. code-block:: text

   signoff: release-base passed
   signoff: release-strip passed
   signoff: release-eco FAILED (build/signoff-steps/release-eco.log)
   signoff: release-lp FAILED (build/signoff-steps/release-lp.log)
   signoff: release-lp-eco FAILED (build/signoff-steps/release-lp-eco.log)
   70 passed, 3 failed

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Started, time
     - Verdict
   * - ``signoff run --release signoff/acq.toml``, whole
     - 21:00, 22 min
     - ``SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - ``signoff run --release signoff/acq_strip.toml``, whole
     - 21:22, 23 min
     - ``SIGNOFF PASS acq-strip: 31 passed; not applicable: rebuilt, levels, faults``
   * - ``signoff run --release signoff/acq_strip_eco.toml``, whole
     - 21:45, 21 min
     - ``SIGNOFF FAIL acq-strip-eco (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels``
   * - ``signoff run --release signoff/acq_lp.toml``, whole
     - 22:06, 22 min
     - ``SIGNOFF FAIL acq-lp (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels``
   * - ``signoff run --release signoff/acq_lp_eco.toml``, whole
     - 22:29, 24 min
     - ``SIGNOFF FAIL acq-lp-eco (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels``
   * - ``signoff run signoff/acq_strip_eco_equiv.toml --only equiv``
     - 20:31, 1 min
     - ``SIGNOFF PARTIAL``, ``equiv`` passed

Each release run's record check found its figures within 2% of ``runs/signoff.csv`` (18 of
18 items in each). Every figure of the base, the revised outline, the ECO revision and
release 2.0 equals that of release 2.0's release run, so the released revisions end as they
did then.

Release 2.1's run failed on its mutant draw alone. Drawn from the 2.1 sources and judged
with release 2.1's bench, it catches 25 of 30 against a bar of 26 (two more proved
equivalent), with exactly the survivors of the ECO revision and release 2.0, and
``signoff/pending`` lists it; under the release bars an open item fails. Every other check
passed, 31 in all: the frozen table (placement, pins, pin order and outline against release
2.0's routed database, with the five cells that the configuration lists removed, 5 of 5),
the goals (7 of 7: power 46.13 mW against at most 52.0 mW, the die no larger than the
revised outline's, 79 cells added against at most 158 and 163 nets routed again against at
most 326), and the four planted faults (a gate held open and two gate outputs swapped in the
final netlist, the released one-beat ``FLUSH`` and a ready port open at the first edge of
reset). Its figures equal those of its recording run (``runs/signoff_records_2.1.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup slack, ``func`` / ``shift``, ss_100C_1v60
     - +0.524 / +4.869 ns
     - +0.144 / +4.360 ns
   * - Hold slack, ff_n40C_1v95
     - +0.045 ns
     - +0.046 ns
   * - ``rst_n`` to ``hyp_ready``, ``rsd_valid``, ``tk_wake_ack``, ss, through the clears
       (``reset-timing``)
     - erratum
     - +0.346, +0.525, +1.423 ns
   * - Reset stage to the SRAM inputs and gate enables, through the clears (``reset-timing``)
     - erratum
     - +0.096 ns setup at ss, +1.266 ns hold at ff
   * - Power of the workload run (estimate)
     - 46.10 mW
     - 46.13 mW
   * - Static IR drop, worst rail (estimate)
     - 0.12% (2.2 mV)
     - 0.12% (2.2 mV)
   * - ``clk`` latency, skew, port registers' skew
     - 4.31, 0.200, 0.059 ns
     - 4.31, 0.200, 0.073 ns
   * - Cells placed, synthesized
     - 48,089, 40,211
     - 48,164, 40,349
   * - Cells added, removed, moved, resized; nets routed again (ECO)
     -
     - 79, 5, 0, 0; 163
   * - Mutants, control draw
     - 25 of 30, 95%
     - 25 of 30, 95%
   * - DRC, router violations
     - 0, 0
     - 0, 0

Project checks
--------------

Every step before the sign-off runs passed.

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Result
   * - ``layout-base``, ``layout-strip``, ``layout-eco``, ``layout-lp``, ``layout-lp-eco``
     - 20:19:59, 20:22:50, 20:24:50, 20:26:15, 20:29:18
     - The five revisions to GDS from the sources; release 2.1 by its ECO on release 2.0's
       routed database
   * - ``outline``, ``outline-selftest``
     - 20:31:12
     - Sized utilization 41.99% and 47.15%; the outline of an earlier netlist fails
   * - ``sources-base`` to ``sources-lp-eco``
     - 20:31:14
     - The supply feed points of the configurations match each final DEF; those of releases
       2.0 and 2.1 match the revised outline's
   * - ``equiv-base``, ``equiv-strip``, ``equiv-strip-selftest``
     - 20:31:28
     - The base's final netlist equals the RTL; the revised outline's equals the base's
       scan-stitched netlist, and a changed gate is refused
   * - ``equiv-eco-release-1.0``, ``equiv-eco-1.0``, ``equiv-eco-1.0-selftest``
     - 20:31:51
     - The command's comparison of the ECO revision with release 1.0 passes; the ECO netlist
       with its new registers tied low equals the revised outline's 1.0 netlist, and with the
       peaks' flag tied high it is refused
   * - ``equiv-lp-open``, ``equiv-lp-open-selftest``
     - 20:32:36
     - Release 2.0's synthesized netlist with its 14 SRAM gates held open equals the ECO
       revision's RTL from a reset; with the gate of ``u_res`` port 0 left working it is
       refused
   * - ``floorplan-base`` to ``floorplan-lp-eco``
     - 20:36:02
     - Each final layout against the plan, the kept pins and the chains; releases 2.0 and 2.1
       sized at 47.17% in the kept outline (at most 48%), 77 of 77 items each; release 2.1
       48.48% routed
   * - ``scan-*``, ``xcheck-*``
     - 20:37:57
     - Shift through all nine chains of each final netlist; no unknown control output after
       reset on the RTL and every final netlist
   * - ``clocks-*``, ``clocks-selftest``, ``eco-trace-selftest``, ``selftest``
     - 20:38:31
     - Port registers within the clock window in each revision at both corners and modes;
       each selftest fails its bad input
   * - ``expiry``, ``expiry-base``, ``expiry-lp``, ``expiry-lp-eco``
     - 20:39:32
     - The expiry's unit bench passes on the ECO, 2.0 and 2.1 sources and fails on 1.0 as
       expected
   * - ``range``, ``range-base``, ``range-erratum``, ``range-selftest``, ``range-lp``,
       ``range-lp-eco``
     - 20:39:35
     - The range simulation passes on the ECO, 2.0 and 2.1 sources and shows the erratum on
       1.0
   * - ``clock-pins-lp``, ``clock-pins-selftest``, ``clock-pins-lp-eco``,
       ``clock-pins-lp-eco-selftest``
     - 20:45:59
     - Every one of the 14 SRAM ports has exactly one clock edge in each cycle that selects it
       and none in any other, in release 2.0 and, after one cycle from power-up before the
       logic's reset acted, in release 2.1; a gate held open and two gate outputs swapped each
       fail on both netlists
   * - ``reset-cases``, ``reset-cases-2.0``
     - 20:46:45
     - Release 2.1's bench passes its 12 runs on the 2.1 sources; on release 2.0's RTL the
       five runs of ``runs/reset_cases_2.0.rst`` fail as recorded and the others pass
   * - ``reset-start``, ``reset-start-2.0``
     - 20:47:08
     - From power-up with ``rst_n`` low the three ports are known and low before the first
       edge in release 2.1; release 2.0 fails there, as recorded
   * - ``reset-timing``, ``reset-timing-selftest``
     - 20:47:09
     - The reset's assertion through the clears meets at both corners on release 2.1's layout
       (figures above); ``rst_n`` 4 ns late fails
   * - ``wake-energy-eco``, ``wake-energy-lp``
     - 20:47:15
     - One wake: 324.8 µJ and 209.6 µJ (estimates)
   * - ``handoff``, ``handoff-selftest``
     - 20:56:42
     - The five revisions' views written and read back; the pins, supply pins, size, origin
       and pin order of releases 2.0 and 2.1 equal the revised outline's, release 2.1's models
       lie within 10 ps of flat timing at the three corners, and its reset models carry the arcs from
       ``rst_n`` to the three handshake ports; each of the six bad cases fails

What the run does not show
--------------------------

* Release 2.1, release 2.0 and the ECO revision are not signed off: each fails only on the
  mutant draw, whose survivors change nothing at the ports (``tb/README.rst``).
* The sign-off's timing follows no clear arc, so the reset's assertion rests on
  ``make reset-timing`` (``runs/lp_eco_clear_arcs.rst``).
* The run has no wake-energy step for release 2.1. ``make wake-energy OUTLINE=lp_eco`` ran
  afterwards on this run's layout and gave 209.75 µJ (``runs/wake_energy.rst``).
* SRAM timing, power, energy and IR drop rest on the SRAMs' typical-only views and are
  estimates.
