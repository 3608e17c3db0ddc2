Energy of one wake
==================

A wake is a capture of 16,368 samples at the sample clock's 244.379 ns (4,000.0 µs), which
the sample clock fixes, followed by a search of the full table of 128 hypotheses, 16 passes
that took 32,970 cycles (439.6 µs) at 75 MHz. ``make wake-energy OUTLINE=eco`` and
``OUTLINE=lp`` give the energy of one wake on the final routed netlist of each revision.
Both rest on the SRAMs' typical-only views and are estimates.

Method
------

``tb/lp/acq_power_tb.sv`` runs the locked sign-off bench on the final netlist, in the
simulator's Verilator mode with the kit's cell models, and marks two windows from the ports:

* Capture: from the wake request to the ``CAPTURE_DONE`` record, in the workload run, which
  clocks samples at the real 244.379 ns. The 4 ms window is traced in three parts that run
  side by side and are merged.
* Search: from ``SEARCH_START`` of the 128-hypothesis search to its ``SEARCH_DONE``, in the
  full-table run, which clocks samples at 40 ns. The sample domain draws 0.06 mW, so its
  faster clock changes nothing that shows.

The harness writes the activity of each window alone as SAIF, sampled at clock edges.
``scripts/window_power.tcl`` then reads the final database with the typical corner's cells
and SRAM views, a typical extraction of the routed layout, and the window's activity
(every one of the 190,450 pins annotated), and reports the window's power. The limits'
4 mW for each macro are added, and each window's power is multiplied by its time in a wake.

The same flow over the whole workload run of the ECO revision gave 72.10 mW, against the
sign-off command's 72.01 mW for that run, and each group within 2%. The typical extraction
totals 4% more capacitance than the sign-off command's, which shows as 1.6% more switching
power.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO revision, capture
     - ECO revision, search
     - Release 2.0, capture
     - Release 2.0, search
   * - Clock tree, registers, logic
     - 15.21 mW
     - 49.25 mW
     - 15.50 mW
     - 49.55 mW
   * - SRAMs, from their views
     - 26.58 mW
     - 26.60 mW
     - 0.12 mW
     - 2.27 mW
   * - Mean edge rate at an SRAM clock pin
     - 75.0 MHz
     - 75.0 MHz
     - 0.04 MHz
     - 5.55 MHz
   * - The limits' 4 mW for each macro
     - 28.00 mW
     - 28.00 mW
     - 28.00 mW
     - 28.00 mW
   * - Window power
     - 69.79 mW
     - 103.85 mW
     - 43.62 mW
     - 79.82 mW
   * - Energy in one wake
     - 279.15 µJ
     - 45.65 µJ
     - 174.49 µJ
     - 35.09 µJ

One wake takes 324.8 µJ in the ECO revision and 209.6 µJ in release 2.0, 35% less. The
capture saves 37%, because the engine then writes one word every 146 core cycles and the
gated SRAM clocks are all but silent. The search saves 23%, because replay reads a snapshot
bank in every cycle of a pass. Of release 2.0's wake, 124 µJ is the limits' 4 mW for each
macro, which no design change reduces.

Both figures come from the final layouts at commit c76aa06, built by ``make layout``, and the
release run's ``wake-energy`` steps gave the same figures (``runs/release_2.0.rst``).

Release 2.1
-----------

After the release run of release 2.1, ``make wake-energy OUTLINE=lp_eco`` ran on the final
layout that that run had built at commit ``c4566e1``, with the power bench of commit
``ca15735``, which takes release 2.1's own copy of the bench (the locked bench refuses its
two-beat ``FLUSH`` and its later ``hyp_ready``). The windows are the same as release 2.0's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Capture
     - Search
   * - Timer total (clock, registers, logic, SRAM pins)
     - 15.66 mW
     - 51.86 mW
   * - Window power, with the 28 mW SRAM allowance
     - 43.66 mW
     - 79.86 mW
   * - Energy in one wake
     - 174.64 µJ
     - 35.11 µJ

One wake takes 209.75 µJ in release 2.1, 0.1% more than release 2.0's 209.58 µJ in the same
release run, from the ECO's 79 cells. It is an estimate, for the reasons below.

Release 2.2
-----------

After the release run of release 2.2 had built its layouts, ``make wake-energy OUTLINE=lp_eco2``
ran on the final netlist and database that that run had built at commit ``5996db1``, with the
power bench of commit ``4087d9a``, which takes release 2.2's own copy of the bench and its SRAM
models. The windows are the same as release 2.1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Capture
     - Search
   * - Timer total (clock, registers, logic, SRAM pins)
     - 15.66 mW
     - 51.85 mW
   * - Window power, with the 28 mW SRAM allowance
     - 43.66 mW
     - 79.85 mW
   * - Energy in one wake
     - 174.64 µJ
     - 35.10 µJ

One wake takes 209.75 µJ in release 2.2, as in release 2.1: its ECO adds five cells, and the
search window differs by 0.01 mW. It is an estimate, for the reasons below.

What was not run
----------------

* One seed of the random start state, and zero-delay activity, so glitch power is left out.
* The 0.8 µs from the wake request to the capture's start, the dump and reseed traffic after
  the search, and the time between wakes are not counted.
* The search window comes from the one full-table data set of the bench.
