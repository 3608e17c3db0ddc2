Release 2.0
===========

Release 2.0 of ``acq`` is commit ``c76aa06`` (tag ``v2.0``). It adds the low-power product
revision, the ECO revision's function with a clock gate on every SRAM port, laid out afresh
in the revised outline, and keeps the base, the revised outline and the ECO revision as they
were released. ``make signoff`` was run once, from start to end, on a clean clone of
``c76aa06`` with an empty ``build/``, from 13:02 to 15:41. It built the four revisions from
the sources to GDS, ran every project check and the hand-off, and judged each revision in a
whole sign-off run with ``--release`` against ``runs/signoff.csv``.

.. code-block:: text

   signoff: release-base passed
   signoff: release-strip passed
   signoff: release-eco FAILED (build/signoff-steps/release-eco.log)
   signoff: release-lp FAILED (build/signoff-steps/release-lp.log)
   54 passed, 2 failed

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Started, time
     - Verdict
   * - ``signoff run --release signoff/acq.toml``, whole
     - 13:49, 33 min
     - ``SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - ``signoff run --release signoff/acq_strip.toml``, whole
     - 14:23, 26 min
     - ``SIGNOFF PASS acq-strip: 31 passed; not applicable: rebuilt, levels, faults``
   * - ``signoff run --release signoff/acq_strip_eco.toml``, whole
     - 14:49, 26 min
     - ``SIGNOFF FAIL acq-strip-eco (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels``
   * - ``signoff run --release signoff/acq_lp.toml``, whole
     - 15:15, 26 min
     - ``SIGNOFF FAIL acq-lp (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels``
   * - ``signoff run signoff/acq_strip_eco_equiv.toml --only equiv``
     - 13:13, 1 min
     - ``SIGNOFF PARTIAL``, ``equiv`` open: 4 registers that the new ones feed are not paired

Each release run's record check found its figures within 2% of ``runs/signoff.csv`` (18 of
18 items in each). Every figure of the base, the revised outline and the ECO revision equals
that of release 1.1, so the released revisions end as they did then.

Release 2.0's run failed on its mutant draw alone. Judged with the locked bench, it catches
25 of 30 against a bar of 26, with exactly the ECO revision's survivors, and
``signoff/pending`` lists it; under the release bars an open item fails. Every other check
passed: the frozen table (pins, pin order and outline, 3 of 3), the goals (power 46.1 mW
against at most 52.0 mW, the die no larger than the revised outline's), and the two planted
faults of the clock-pin check. Its figures equal those of its recording run
(``runs/signoff_records_2.0.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO revision
     - Release 2.0
   * - Setup slack, ``func`` / ``shift``, ss_100C_1v60
     - +0.516 / +3.787 ns
     - +0.524 / +4.869 ns
   * - Hold slack, ff_n40C_1v95
     - +0.073 ns
     - +0.045 ns
   * - Power of the workload run (estimate)
     - 72.0 mW
     - 46.1 mW
   * - Energy of one wake (estimate, ``wake-energy`` steps)
     - 324.8 µJ
     - 209.6 µJ
   * - Static IR drop, worst rail (estimate)
     - 0.22% (3.9 mV)
     - 0.12% (2.2 mV)
   * - ``clk`` latency, skew, port registers' skew
     - 4.07, 0.189, 0.102 ns
     - 4.31, 0.200, 0.059 ns
   * - Cells placed, synthesized
     - 46,906, 40,378
     - 48,089, 40,211
   * - Coverage, mutants
     - 99.46%, 99.32%; 25 of 30, 19 of 20
     - 99.46%, 99.32%; 25 of 30, 19 of 20
   * - DRC, LVS, router violations
     - 0, 11 of 11, 0
     - 0, 11 of 11, 0

Project checks
--------------

Every step before the sign-off runs passed.

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Result
   * - ``layout-base``, ``layout-strip``, ``layout-eco``, ``layout-lp``
     - 13:02:39, 13:05:46, 13:07:53, 13:09:26
     - The four revisions to GDS from the sources. Release 2.0's final DEF is byte for byte
       the one of its recording run's layout.
   * - ``outline``, ``outline-selftest``
     - 13:12:26
     - Sized utilization 41.99% and 47.15%; the outline of an earlier netlist fails
   * - ``sources-base`` to ``sources-lp``
     - 13:12:28
     - The supply feed points of the configurations match each final DEF; release 2.0's
       match the revised outline's
   * - ``equiv-base``, ``equiv-strip``, ``equiv-strip-selftest``
     - 13:12:38
     - The base's final netlist equals the RTL; the revised outline's equals the base's
       scan-stitched netlist, and a changed gate is refused
   * - ``equiv-eco-release-1.0``, ``equiv-eco-1.0``, ``equiv-eco-1.0-selftest``
     - 13:13:01
     - The command's comparison stays open as ``signoff/pending`` lists it; the ECO netlist
       with its new registers tied low equals the revised outline's 1.0 netlist, and with the
       peaks' flag tied high it is refused
   * - ``equiv-lp-open``, ``equiv-lp-open-selftest``
     - 13:14:34
     - Release 2.0's synthesized netlist with its 14 SRAM gates held open equals the ECO
       revision's RTL from a reset; with the gate of ``u_res`` port 0 left working it is
       refused
   * - ``floorplan-base`` to ``floorplan-lp``
     - 13:17:34
     - Each final layout against the plan, the kept pins and the chains; release 2.0 sized at
       47.17% in the kept outline (at most 48%), 77 of 77 items
   * - ``scan-*``, ``xcheck-*``
     - 13:18:55
     - Shift through all nine chains of each final netlist; no unknown control output after
       reset on the RTL and every final netlist
   * - ``clocks-*``, ``clocks-selftest``, ``eco-trace-selftest``, ``selftest``
     - 13:19:17
     - Port registers within the clock window in each revision; each selftest fails its bad
       input
   * - ``expiry``, ``expiry-base``, ``expiry-lp``
     - 13:20:03
     - The expiry's unit bench passes on the ECO and 2.0 sources and fails on 1.0 as expected
   * - ``range``, ``range-base``, ``range-erratum``, ``range-selftest``, ``range-lp``
     - 13:20:06
     - The range simulation passes on the ECO and 2.0 sources and shows the erratum on 1.0
   * - ``clock-pins-lp``, ``clock-pins-selftest``
     - 13:25:34
     - Every one of the 14 SRAM ports has exactly one clock edge in each cycle that selects it
       and none in any other; a gate held open and two gate outputs swapped each fail
   * - ``wake-energy-eco``, ``wake-energy-lp``
     - 13:26:00
     - One wake: 324.8 µJ and 209.6 µJ (estimates)
   * - ``handoff``, ``handoff-selftest``
     - 13:45:38
     - The four revisions' views written and read back; release 2.0's size, origin, 133 pins,
       2 supply pins and pin order equal the revised outline's, and its models lie within 10
       ps of flat timing; each of the five bad cases fails

What the run does not show
--------------------------

* Release 2.0 and the ECO revision are not signed off: both fail only on the mutant draw,
  whose survivors change nothing at the ports (``tb/README.rst``).
* SRAM timing, power, energy and IR drop rest on the SRAMs' typical-only views and are
  estimates.
