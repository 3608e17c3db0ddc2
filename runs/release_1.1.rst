Release 1.1
===========

Release 1.1 of ``acq`` is commit ``ce10675`` (tag ``v1.1``). It adds the ECO revision, the
revised outline with the peak expiry, and keeps the base and the revised outline of release
1.0. ``make signoff`` was run once, from start to end, on a clean clone of ``ce10675`` with an
empty ``build/``. It built the three revisions from the sources to GDS, ran every project
check and the hand-off, and judged each revision in a whole sign-off run with ``--release``
against ``runs/signoff.csv``.

.. code-block:: text

   signoff: release-base passed
   signoff: release-strip passed
   signoff: release-eco FAILED (build/signoff-steps/release-eco.log)
   40 passed, 1 failed

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Started, time
     - Verdict
   * - ``signoff run --release signoff/acq.toml``, whole
     - 08:43, 40 min
     - ``SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - ``signoff run --release signoff/acq_strip.toml``, whole
     - 09:23, 41 min
     - ``SIGNOFF PASS acq-strip: 31 passed; not applicable: rebuilt, levels, faults``
   * - ``signoff run --release signoff/acq_strip_eco.toml``, whole
     - 10:04, 38 min
     - ``SIGNOFF FAIL acq-strip-eco (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels``
   * - ``signoff run signoff/acq_strip_eco_equiv.toml --only equiv``
     - 08:32, 1 min
     - ``SIGNOFF PARTIAL``, ``equiv`` open: 4 registers that the new ones feed are not paired

Each release run's record check found its figures within 2% of ``runs/signoff.csv``
(18 of 18 items for the base and the revised outline). The base's row there comes from its
whole recording run of this release, the revised outline's from that of release 1.0, and
the ECO revision's from its own (``runs/signoff_records_1.1.rst``).

The ECO revision's release run failed on its mutant draw alone, which catches 25 of 30
against a bar of 26 and which ``signoff/pending`` lists; under the release bars an open item
fails. Every other check passed, the frozen table (4 of 4), the goals (246 cells added, at
most 572; 443 nets rerouted, at most 732) and the three planted faults among them. Its
figures are those of its recording run: +0.516 ns of setup in ``func``, +3.787 ns in
``shift`` and +0.073 ns of hold, 72.0 mW (estimate), 0.22% of IR drop (estimate), DRC and
LVS clean.

Project checks
--------------

Every step before the sign-off runs passed.

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Result
   * - ``layout-base``, ``layout-strip``, ``layout-eco``
     - 08:25:17, 08:29:05, 08:30:51
     - The three revisions to GDS from the sources. The ECO stage added 246 cells with new
       paths at +1.536 ns of setup and +0.229 ns of hold on the router's wires, rerouted 398
       nets, and left no antenna violation.
   * - ``outline``, ``outline-selftest``
     - 08:32:11
     - Sized utilization 41.99% and 47.15%; the outline of an earlier netlist fails
   * - ``sources-base``, ``sources-strip``, ``sources-eco``
     - 08:32:13
     - The supply feed points of the configurations match each final DEF
   * - ``equiv-base``, ``equiv-strip``, ``equiv-strip-selftest``
     - 08:32:19
     - The base's final netlist equals the RTL; the revised outline's equals the base's
       scan-stitched netlist, and a changed gate is refused
   * - ``equiv-eco-release-1.0``, ``equiv-eco-1.0``, ``equiv-eco-1.0-selftest``
     - 08:32:40
     - The command's comparison with 1.0 stays open as listed; the equivalence check proves
       the ECO netlist with its new registers tied low equal to the 1.0 revised netlist, and
       refuses it with the peaks' flag tied high
   * - ``floorplan-base``, ``floorplan-strip``, ``floorplan-eco``
     - 08:33:52
     - Every floorplan item passes; the ECO keeps the kept edges' pins and the south pins'
       order
   * - ``scan-base``, ``scan-strip``, ``scan-eco``
     - 08:34:52
     - A pattern shifts through all nine chains of each final netlist, the ECO's chain 0
       with its three new flops
   * - ``xcheck-rtl``, ``xcheck-base``, ``xcheck-strip``, ``xcheck-eco``
     - 08:35:01
     - No control output is unknown after reset
   * - ``clocks-base``, ``clocks-strip``, ``clocks-eco``, ``clocks-selftest``
     - 08:35:07
     - Every port register within the clock window; a register delayed by 1 ns fails
   * - ``eco-trace-selftest``
     - 08:35:40
     - The ECO's clock trace refuses a leaf behind ``u_pipe_gate``
   * - ``selftest``
     - 08:35:42
     - The scan and four-state scripts fail on their bad inputs
   * - ``expiry``, ``expiry-base``
     - 08:35:43
     - The unit bench passes on the patched copy and fails on the 1.0 RTL in the wrapped
       window and for the old snapshot
   * - ``range``, ``range-base``, ``range-erratum``, ``range-selftest``
     - 08:35:45
     - The range simulation passes its three cases on the ECO revision and its base case on
       1.0, shows the erratum on 1.0, and fails with a broken range check
   * - ``handoff``, ``handoff-selftest``
     - 08:40:18
     - The views of the three revisions read back against their layouts and flat timing;
       the ECO's abstract, pins and pin order equal the revised outline's; four bad views
       fail

Not run or open
---------------

* The ECO revision is not signed off. Its mutant draw has a fifth survivor, a term of the
  wake controller's age check, which no port shows (``tb/README.rst``). The unit bench
  catches it, and the configuration plants it as a fault.
* The sign-off command's comparison of the ECO netlist with the 1.0 netlist cannot pair the
  four registers that the new ones feed (``runs/eco_equiv.rst``); the equivalence check
  stands in.
* The revised outline's figures in ``runs/signoff.csv`` come from its recording run of
  release 1.0 at ``d50ed8c``, whose layout the clean clone rebuilt; its release run here
  found them within 2%.
* The new expiry cases run on the RTL only, and the gate-level runs of the ECO netlist use
  the sign-off bench, which does not reach the expiry.
