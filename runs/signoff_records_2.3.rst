Recording run of release 2.3
============================

``make record-lp-eco3 SIGNOFF_JOBS=4`` ran the whole sign-off of ``acq-lp-eco3`` with
``--record``, started at commit ``8183df0``, on the layout that ``make layout OUTLINE=lp_eco3`` built
there, from 19:28 to 21:07. It wrote the revision's rows of ``runs/signoff.csv``. The run took
1 h 39 min on four cores, beside the metal-only stage's test, against 51 min on all cores for
the first whole run at ``e8e71e7``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 90 s
   PASS  frozen       4 of 4 items passed, 509 s
   PASS  slack        42 of 42 items passed, 762 s
   PASS  lvs          11 of 11 items passed, 2571 s
   PASS  drc          3 of 3 items passed, 2742 s
   PASS  power        4 of 4 items passed, 3214 s
   PASS  mutants      2 of 2 items passed, 5717 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       9 of 9 items passed, 191 s
   SIGNOFF PASS acq-lp-eco3: 31 passed; not applicable: rebuilt, levels, record

Every check passed, so release 2.3 is signed off by this run. The first whole run, at
``e8e71e7``, had passed 30 checks and failed ``faults``: the moved-cell fault named a result
that only its own build made, so the command failed on the clean copy as well. The result is
now copied by ``make metal-only-fault-result`` in both, and a run of ``faults`` alone then
passed 9 of 9 before this run.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Bound or goal
   * - Cells added (the spares)
     - 637
     - at most 1,274, twice the trial's
   * - Nets routed again (the tie nets)
     - 49
     - at most 98
   * - Cells removed, moved, resized
     - 0, 0, 0
     - none
   * - Power of the workload run (estimate)
     - 46.134 mW, of it 2.6 nW in the 637 spares, all leakage at the typical corner
     - at most 52.0 mW

The equivalence with release 2.2's final netlist proves 77 outputs, 11,810 registers' next
states and 409 macro inputs, and the comparison with the RTL 68 outputs and 11,308 of 11,804
registers by proof, the rest over 64 random runs of 20,000 cycles, as at release 2.2. The 98
spare flops have no counterpart in either reference and drive nothing, so neither check has a
compare point for them. Neither reports them, and nothing fails, so there is no pending row;
the spares check (``make spares-check``) holds every spare input on its tie. The structure
check finds no constant output at the spares, whose outputs have no net, so the
configuration has no ``[[allow]]`` entry for them (``runs/lp_eco3_layout.rst``).

Timing
------

Timing is the sign-off command's, read from its endpoint tables. Every figure equals release
2.2's recording run to the picosecond, since the spares and their ties touch no timed path.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``func``, ss_100C_1v60
     - +0.146 ns
     - +0.340 ns
   * - ``func``, tt_025C_1v80
     - +3.044 ns
     - +0.114 ns
   * - ``func``, ff_n40C_1v95
     - +3.840 ns
     - +0.045 ns
   * - ``shift``, ss_100C_1v60
     - +4.364 ns
     - +0.340 ns
   * - ``shift``, tt_025C_1v80
     - +8.680 ns
     - +0.114 ns
   * - ``shift``, ff_n40C_1v95
     - +10.346 ns
     - +0.045 ns

The reset's assertion is timed through the clears with release 2.3's own exceptions, 31
exceptions of ``func`` in the sign-off's count and 17,984 excepted endpoints, as at release
2.2. The exceptions file holds the same three exceptions to 2,234 endpoints, generated from
release 2.3's final netlist by ``make reset-exceptions-update OUTLINE=lp_eco3``.

Draw, coverage and faults
-------------------------

The draw catches 26 of 30 (86.7%, at least 85%) and 19 of 20 in control logic (95%, at
least 70%), with the survivors 7, 16, 27, 29 and 93 of release 2.2's runs. Coverage is
99.46% of lines and 99.33% of branches. The nine faults each fail: release 2.2's seven, with
the two exception faults planted in release 2.3's own file, a spare input left unconnected
(``spares: FAILED, spare_g0_nand2_0 input B has no net``) and one cell moved in a metal-only
result (``moved in the DEF``).

Not shown by this run
---------------------

* The run's memory and length on four cores beside another heavy job are not those of the
  release run, which runs several sign-off runs side by side.
* SRAM timing, power and IR drop rest on the SRAMs' typical-only views and are estimates.
