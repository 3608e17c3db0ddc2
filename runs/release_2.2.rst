Release 2.2
===========

Release 2.2 of ``acq`` is commit ``5996db1`` (tag ``v2.2``). It adds the product revision
that judges release 2.1's layout with a stronger bench and times the core reset's assertion
in the sign-off, with a five-cell ECO on release 2.1's routed database, and keeps the base,
the revised outline, the ECO revision, release 2.0 and release 2.1 as they were released.
``make signoff`` was run once, from start to end, on a clean clone of ``5996db1`` with an
empty ``build/``, with ``THREADS=8``, from 08:32 to 14:55. It built the six revisions from
the sources to GDS, ran every project check and the hand-off, and judged each revision in a
whole sign-off run with ``--release`` against ``runs/signoff.csv``.

.. code-block:: text

   signoff: release-base passed
   signoff: release-strip passed
   signoff: release-eco FAILED (build/signoff-steps/release-eco.log)
   signoff: release-lp FAILED (build/signoff-steps/release-lp.log)
   signoff: release-lp-eco FAILED (build/signoff-steps/release-lp-eco.log)
   signoff: release-lp-eco2 passed
   89 passed, 3 failed

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Started, time
     - Verdict
   * - ``signoff run --release signoff/acq.toml``, whole
     - 10:11, 46 min
     - ``SIGNOFF PASS acq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``
   * - ``signoff run --release signoff/acq_strip.toml``, whole
     - 10:58, 49 min
     - ``SIGNOFF PASS acq-strip: 30 passed; not applicable: lock, rebuilt, levels, faults``
   * - ``signoff run --release signoff/acq_strip_eco.toml``, whole
     - 11:47, 46 min
     - ``SIGNOFF FAIL acq-strip-eco (not signed off): 30 passed; failed: mutants; not applicable: lock, rebuilt, levels``
   * - ``signoff run --release signoff/acq_lp.toml``, whole
     - 12:33, 46 min
     - ``SIGNOFF FAIL acq-lp (not signed off): 30 passed; failed: mutants; not applicable: lock, rebuilt, levels``
   * - ``signoff run --release signoff/acq_lp_eco.toml``, whole
     - 13:19, 50 min
     - ``SIGNOFF FAIL acq-lp-eco (not signed off): 30 passed; failed: mutants; not applicable: lock, rebuilt, levels``
   * - ``signoff run --release signoff/acq_lp_eco2.toml``, whole
     - 14:08, 46 min
     - ``SIGNOFF PASS acq-lp-eco2: 31 passed; not applicable: lock, rebuilt, levels``
   * - ``signoff run signoff/acq_strip_eco_equiv.toml --only equiv``
     - 08:48, 1 min
     - ``SIGNOFF PARTIAL``, ``equiv`` passed

Each release run's record check found its figures within 2% of ``runs/signoff.csv``
(18 of 18 items in each). Every figure of the first five revisions equals that of release 2.1's release
run (``runs/release_2.1.rst``), so the released revisions end as they did then.

The clone lay in a folder with no locked copies of the specification's files beside it, so
each run's ``lock`` check was not applicable (the command found no locked copies, so nothing
was compared) and each verdict counts one check fewer than at release 2.1. The ``lock`` check
was then run alone, ``signoff run CONFIG --only lock`` with a folder of its own for each of
the six configurations, in the project's working tree at ``cc271d9``, whose ``signoff/``
folder equals that of ``5996db1``: it passed for all six (3, 2, 2, 3, 3 and 3 items).

Each sign-off run took about twice as long as at release 2.1's release run, most of it in
the DRC check (about 18 minutes each); its figures are the same.

Release 2.2 ends in ``SIGNOFF PASS`` with the release bars: every one of its 31 checks
passed. Its draw, from the 2.2 sources and judged with release 2.2's bench, catches 26 of 30
(86.7%, at least 85%) and 19 of 20 in control logic (95%, at least 70%), with the survivors 7,
16, 27, 29 and 93 of its recording run. The frozen table holds placement, pins, pin order and
outline to release 2.1's routed database (4 of 4, no change). The goals pass, 7 of 7: power
46.13 mW against at most 52.0 mW, the die no larger than the revised outline's, 5 cells added
against at most 24 and 29 nets routed again against at most 66. Its seven faults each fail
(release 2.1's four, the extra select, a false path without its proof and an exception that
ends at an SRAM pin). The base, the revised outline, the ECO revision, release 2.0 and release
2.1 end as at release 2.1's release run: the first two pass, the other three fail on their
mutant draws alone (25 of 30 against 26).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Setup slack, ``func`` / ``shift``, ss_100C_1v60
     - +0.144 / +4.360 ns
     - +0.146 / +4.364 ns, with the core reset's assertion timed
   * - Hold slack, ff_n40C_1v95
     - +0.046 ns
     - +0.045 ns
   * - Core reset's assertion through the clears
     - ``make reset-timing``: +0.346 ns at ss (``hyp_ready``)
     - in the sign-off's timing, 31 exceptions of ``func``, 17,984 excepted endpoints
   * - Power of the workload run (estimate)
     - 46.13 mW
     - 46.13 mW
   * - Static IR drop, worst rail (estimate)
     - 0.12% (2.2 mV)
     - 0.12% (2.2 mV)
   * - Cells synthesized; cells added by the ECO (bound); nets routed again (bound)
     - 40,349; 79 (158); 163 (326)
     - 40,349; 5 (24); 29 (66)
   * - Coverage, lines and branches
     - 99.46%, 99.33%
     - 99.46%, 99.33%
   * - Mutants, control draw
     - 25 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Faults
     - 4 of 4
     - 7 of 7
   * - DRC, router violations
     - 0, 0
     - 0, 0

Project checks
--------------

Every step before the sign-off runs passed, 86 of 86.

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Result
   * - ``layout-base``, ``layout-strip``, ``layout-eco``, ``layout-lp``, ``layout-lp-eco``
     - 08:32:27, 08:36:08, 08:38:50, 08:40:33, 08:44:16
     - The first five revisions to GDS from the sources
   * - ``outline``, ``outline-selftest``
     - 08:46:45
     - Sized utilization 47.15% of the L core; the outline of an earlier netlist fails
   * - ``sources-base`` to ``sources-lp-eco``
     - 08:46:48
     - The supply feed points of the configurations match each final DEF; those of releases
       2.0 and 2.1 match the revised outline's
   * - ``equiv-base``, ``equiv-strip``, ``equiv-strip-selftest``
     - 08:47:22
     - The base's final netlist equals the RTL; the revised outline's equals the base's
       scan-stitched netlist, and a changed gate is refused
   * - ``equiv-eco-release-1.0``, ``equiv-eco-1.0``, ``equiv-eco-1.0-selftest``
     - 08:48:02
     - The command's comparison of the ECO revision with release 1.0 passes; the ECO netlist
       with its new registers tied low equals the revised outline's 1.0 netlist, and with the
       peaks' flag tied high it is refused
   * - ``equiv-lp-open``, ``equiv-lp-open-selftest``
     - 08:49:00
     - Release 2.0's synthesized netlist with its 14 SRAM gates held open equals the ECO
       revision's RTL from a reset; with the gate of ``u_res`` port 0 left working it is
       refused
   * - ``floorplan-base`` to ``floorplan-lp-eco``
     - 08:53:23
     - Each final layout against the plan, the kept pins and the chains
   * - ``scan-*``, ``xcheck-*``
     - 08:56:37
     - Shift through all nine chains of each final netlist; no unknown control output after
       reset on the RTL and every final netlist
   * - ``clocks-*``, ``clocks-selftest``, ``eco-trace-selftest``, ``selftest``
     - 08:57:45
     - Port registers within the clock window in each revision at both corners and modes;
       each selftest fails its bad input
   * - ``expiry``, ``expiry-base``, ``expiry-lp``, ``expiry-lp-eco``
     - 08:59:29
     - The expiry's unit bench passes on the ECO, 2.0 and 2.1 sources and fails on 1.0 as
       expected
   * - ``range``, ``range-base``, ``range-erratum``, ``range-selftest``, ``range-lp``,
       ``range-lp-eco``
     - 08:59:34
     - The range simulation passes on the ECO, 2.0 and 2.1 sources and shows the erratum on
       1.0
   * - ``clock-pins-lp``, ``clock-pins-selftest``, ``clock-pins-lp-eco``,
       ``clock-pins-lp-eco-selftest``
     - 09:13:19
     - Every one of the 14 SRAM ports has exactly one clock edge in each cycle that selects it
       and none in any other, in releases 2.0 and 2.1; a gate held open and two gate outputs
       swapped each fail on both netlists
   * - ``reset-cases``, ``reset-cases-2.0``, ``reset-start``, ``reset-start-2.0``
     - 09:14:31
     - Release 2.1's bench passes its 12 runs on the 2.1 sources, and from power-up with
       ``rst_n`` low its ports are known and low; on release 2.0's RTL the recorded runs fail
   * - ``reset-timing``, ``reset-timing-selftest``
     - 09:16:10
     - Release 2.1's own check of the reset's assertion through the clears meets at both
       corners on its layout; ``rst_n`` 4 ns late fails
   * - ``layout-lp-eco2``
     - 09:16:40
     - Release 2.2 by its ECO on release 2.1's routed database
   * - ``sources-lp-eco2``, ``floorplan-lp-eco2``
     - 09:18:33
     - Its 164 feed points of each supply match the revised outline's file; 77 of 77
       floorplan items with the kept pins, 47.17% sized in the kept outline (at most 48%),
       48.48% routed
   * - ``scan-lp-eco2``, ``xcheck-lp-eco2``, ``clocks-lp-eco2``
     - 09:19:30
     - Shift through all nine chains; no unknown control output after reset; 221 port
       registers of ``clk`` and 5 of ``smp_clk`` inside the window at every corner and mode
   * - ``expiry-lp-eco2``, ``range-lp-eco2``
     - 09:19:58
     - The expiry's unit bench and the range simulation (base, running, stopped, no record
       differing) pass on the 2.2 sources
   * - ``clock-pins-lp-eco2``, ``clock-pins-lp-eco2-selftest``
     - 09:22:23
     - Exactly one edge in each selected cycle at all 14 ports after the first cycle from
       power-up; a gate held open and two gate outputs swapped are both caught
   * - ``reset-cases-lp-eco2``, ``sram-model-x``, ``sram-model-x-selftest``
     - 09:22:56
     - All twelve runs of release 2.2's bench as expected; its SRAM models spoil the
       addressed word, or every word, on each unknown control, and the models of
       ``tb/models/`` fail that test
   * - ``reset-exceptions``, ``reset-exceptions-check``, ``reset-exceptions-selftest``
     - 09:23:29
     - The committed exceptions equal the generated ones, 3 exceptions to 2,234 endpoints, 1,620
       proved by their clear and 614 by the four-state run; they hold on the final netlist; the
       selftest's 17 cases fail as they must
   * - ``reset-xinject``, ``reset-xinject-selftest``
     - 09:26:29
     - 614 registers made unknown at 32 capture edges, with no port unknown, on the RTL and the
       final netlist; with the packer's sample count added, the run fails
   * - ``wake-energy-eco``, ``wake-energy-lp``
     - 09:26:38
     - One wake: 324.80 µJ and 209.58 µJ (estimates)
   * - ``handoff``, ``handoff-selftest``
     - 09:56:31
     - The six revisions' views written and read back, 57 item groups; release 2.2's pins,
       supply pins and pin order equal the revised outline's, its models lie within 11, 7 and
       5 ps of flat timing at ss, tt and ff and carry the arcs from ``rst_n`` to the three
       handshake ports; the selftest's bad cases fail

What the run does not show
--------------------------

* Release 2.1, release 2.0 and the ECO revision are not signed off: each fails only on the
  mutant draw, whose survivors change nothing at the ports (``tb/README.rst``).
* The ``lock`` check did not apply in the release runs; it ran alone afterwards (above).
* The run has no wake-energy step for releases 2.1 and 2.2. ``make wake-energy
  OUTLINE=lp_eco2`` ran in a folder of its own on the final netlist and database of release
  2.2 that this run had built, from 10:10 to 10:38, beside the first sign-off run, and gave
  209.75 µJ, as release 2.1 (``runs/wake_energy.rst``). That first run took longer for it;
  no figure of it changed.
* SRAM timing, power, energy and IR drop rest on the SRAMs' typical-only views and are
  estimates.
