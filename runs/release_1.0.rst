Release 1.0
===========

Release 1.0 of ``acq`` is commit ``d50ed8c`` (tag ``v1.0``). Both revisions, the base
outline and the revised outline, were built from the sources on a clean clone, judged by
the sign-off command and by the project's own checks, and handed off as views that were read
back. This record gives what was run, in what order, and what it found.

How the run went
----------------

``make signoff`` was started at 23:43:58 on a clean clone of commit ``ba9d6d7`` with an
empty ``build/``. It built both outlines from the sources to GDS and ran every project
check and the hand-off, all of which passed, by 23:59:59. Its two whole sign-off runs then
stopped at once, because the sign-off command refuses ``--release`` together with
``--record``:

.. code-block:: text

   signoff: signoff-base started at 23:59:59
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Commit ``d50ed8c`` changes the ``Makefile``: ``make signoff`` now records both outlines
in whole runs and then judges both with the release bars, and each step's log holds its
whole output. The other commits between the two change documents, run records and
``tools/README.rst`` only, so every source, script and setting that the layouts and checks
read is the same at both. The clone was moved to ``d50ed8c``, and its ``build/``, built from the same
sources, was kept. The sign-off runs below were started by hand in that clone, one whole
run at a time, as the new ``make signoff`` runs them, except for the base's recording run.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Started, time
     - Verdict
   * - ``signoff run --record signoff/acq_strip.toml``, whole
     - 00:02, 63 min
     - ``SIGNOFF PASS acq-strip: 30 passed; not applicable: rebuilt, levels, faults, record``
   * - ``signoff run --record --only bench,size,placement,slack,exceptions,constrained,power,routing,parasitics,corners signoff/acq.toml``,
       in a second clone of ``d50ed8c`` on the same ``build/``, beside the run above
     - 00:02, 31 min
     - ``SIGNOFF PARTIAL acq``, 10 checks passed, the base's 16 figures written
   * - ``signoff run --release signoff/acq.toml``, whole
     - 01:13, 58 min
     - ``SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - ``signoff run --release signoff/acq_strip.toml``, whole
     - 02:16, 57 min
     - ``SIGNOFF PASS acq-strip: 31 passed; not applicable: rebuilt, levels, faults``

The release runs apply the release bars, under which nothing may be open
(``signoff/pending`` is empty), and compare their main figures with ``runs/signoff.csv``,
which holds the rows of the two recording runs, the base's copied from the second clone:
the record check of each release run found all 18 of its items within 2%. ``runs/signoff_d50ed8c.rst``
gives the figures, the worst paths and the goals.

Project checks
--------------

Every step of ``make signoff`` before the sign-off runs passed, on the clean clone of
``ba9d6d7``, whose sources, scripts and settings equal those of ``d50ed8c``.

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Result
   * - ``layout-base``, ``layout-strip``
     - 23:43:59, 23:48:04
     - Both outlines to GDS from the sources; one gcell edge over capacity before detailed
       routing in each, 0 router violations
   * - ``outline``, ``outline-selftest``
     - 23:51:19
     - Sized utilization 41.99% (42% ± 0.031) and 47.15% (47% ± 0.167); the earlier
       outline fails
   * - ``sources-base``, ``sources-strip``
     - 23:51:22
     - The committed feed points match the final DEFs (182 and 164 for each rail)
   * - ``equiv-base``
     - 23:51:36
     - Final base netlist equal to the RTL (exit 0), scan held off
   * - ``equiv-strip``, ``equiv-strip-selftest``
     - 23:52:06
     - Revised netlist equal to the base's scan-stitched netlist register by register,
       scan included (exit 0); one gate changed is refused (exit 1)
   * - ``floorplan-base``, ``floorplan-strip``
     - 23:52:15
     - 75 and 77 items pass. Laid-out utilization 43.11% and 48.40%, reported. The
       revised outline's 66 kept-edge pins equal the base's, and its 67 south pins keep
       their order
   * - ``scan-base``, ``scan-strip``
     - 23:53:16
     - All nine chains shift in and out of both final netlists with no wrong flop
   * - ``xcheck-rtl``, ``xcheck-base``, ``xcheck-strip``
     - 23:53:33
     - No unknown control output after reset (5 records, 3,177 cycles)
   * - ``clocks-base``, ``clocks-strip``, ``clocks-selftest``
     - 23:53:48
     - Every port register within the 0.4 ns window in both modes at every corner; a
       register delayed by 1 ns fails
   * - ``selftest``
     - 23:54:38
     - The scan and four-state checks fail on their bad cases
   * - ``range``, ``range-selftest``
     - 23:54:39
     - 21 strobes up to 2^24 + 2^20 samples, 73 reseed records against the model, ``OK``
       at 2^24 − 1 and ``RANGE`` at 2^24, in 70 s; the selftest's broken range fails
   * - ``handoff``, ``handoff-selftest``
     - 23:56:54
     - Both revisions' views written and read back, 17 item groups pass; four bad cases
       fail

Hand-off read-back
------------------

.. code-block:: text

   PASS base views: 12 views present
   PASS base abstract outline: 2704.80 x 2496.96 um from (0.000 0.000), 9 obstruction layers against the L, notch (1704.800 1646.960 2704.800 2496.960)
   PASS base pins: 135 pins against the final DEF, 133 against the pin order
   PASS base layout: top cell acq, 2704.80 x 2496.96 um, 135 labels against the abstract's pins, also with the block placed N and FS through its FOREIGN and ORIGIN
   PASS base abstract as read: size, origin, 18 obstructions and 135 pins as in the file, the overlap shape the L
   PASS base timing ss_100C_1v60: 256 port quantities against flat, largest difference 0.014 ns, tolerance 0.050 ns; port budgets through the model: worst slack 0.403 ns at scan_in[4] min (flat 0.391 ns at scan_in[4] min)
   PASS base timing tt_025C_1v80: 256 port quantities against flat, largest difference 0.008 ns, tolerance 0.050 ns; port budgets through the model: worst slack 0.169 ns at scan_in[4] min (flat 0.161 ns at scan_in[4] min)
   PASS base timing ff_n40C_1v95: 256 port quantities against flat, largest difference 0.005 ns, tolerance 0.050 ns; port budgets through the model: worst slack 0.085 ns at scan_in[4] min (flat 0.084 ns at scan_in[4] min)
   PASS strip views: 12 views present
   PASS strip abstract outline: 2704.80 x 2252.16 um from (0.000 244.800), 9 obstruction layers against the L, notch (1704.800 1646.960 2704.800 2496.960)
   PASS strip pins: 135 pins against the final DEF, 133 against the pin order
   PASS strip layout: top cell acq, 2704.80 x 2252.16 um, 135 labels against the abstract's pins, also with the block placed N and FS through its FOREIGN and ORIGIN
   PASS strip abstract as read: size, origin, 18 obstructions and 135 pins as in the file, the overlap shape the L
   PASS strip timing ss_100C_1v60: 256 port quantities against flat, largest difference 0.027 ns, tolerance 0.050 ns; port budgets through the model: worst slack 0.506 ns at scan_in[4] min (flat 0.425 ns at scan_in[4] min)
   PASS strip timing tt_025C_1v80: 256 port quantities against flat, largest difference 0.018 ns, tolerance 0.050 ns; port budgets through the model: worst slack 0.213 ns at scan_in[4] min (flat 0.180 ns at scan_in[4] min)
   PASS strip timing ff_n40C_1v95: 256 port quantities against flat, largest difference 0.013 ns, tolerance 0.050 ns; port budgets through the model: worst slack 0.102 ns at scan_in[6] min (flat 0.087 ns at scan_in[6] min)
   PASS revisions: 66 west, north and notch pins kept, 67 south pins in order and moved up by 244.8 um

What failed or was not run
--------------------------

* ``make signoff`` itself did not run to its end at one commit. It stopped at its sign-off
  runs at ``ba9d6d7``, and the sign-off runs of ``d50ed8c`` were then started by hand in the
  same clone, on the build that ``make signoff`` had made from the same sources. The
  project's checks were not run again at ``d50ed8c``.
* The base was not recorded by a whole run. Its figures in ``runs/signoff.csv`` come from the
  partial recording run, which ran beside the revised outline's whole run. The base's
  release run found them all within 2%.
* Each revision keeps one gcell edge over its adjusted capacity, by one track, before
  detailed routing (``runs/route_congestion.rst``). Detailed routing ended with no
  violation.
* Figures that rest on the SRAMs' typical-only views are estimates: SRAM timing at
  ss_100C_1v60 and ff_n40C_1v95, the timing models' SRAM arcs, power and IR drop.
