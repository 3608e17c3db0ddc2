Revised outline: whole run before the release, and checks of the final layouts
===============================================================================

Before the release run, one whole run of ``signoff/acq_strip.toml`` judged the revised
outline as first laid out in the new outline (commit 2651d59's flow, without the routing
aim of placement), and partial runs judged the layouts of the committed flow (commit
3daebba) in both outlines. None of them recorded figures. They decided which pending rows
go and what the release run has to show.

Whole run of the first layout
-----------------------------

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 618 s
         fail nets: 1 nets break an antenna rule: u_hyp_u_macro_clk0_clock on met4 at
         u_hyp.u_macro/clk0 (ratio 444.40, at most 400.00)
   ERROR ir           0 of 2 items passed, 1810 s
         error drop/VGND: power.sources: ['met5', 2705.64, 258.4] lies on no wire of VGND
   OPEN  gatesim      23 of 24 items passed, 1971 s
   FAIL  lvs          11 of 12 items passed, 2567 s
         fail pending/gds/macros: nothing fails under the pending row acq-strip:lvs:gds/macros: remove the row
   FAIL  rtl          7 of 8 items passed, 2622 s
         fail pending/*: nothing fails under the pending row acq-strip:rtl: remove the row

   OPEN  drc          3 of 4 items passed, 3888 s
         fail rule/npc.2: 2 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'
         at (1794.84, 879.72) in acq, (1900.64, 852.52) in acq

Every other check that ran passed, frozen (4 of 4), slack (45 of 45), routing, macros,
mutants (26 of 30 and 19 of 20) and coverage among them.

* LVS and the RTL check passed on the revised outline, so their pending rows were removed.
  The GDS now carries the kit's SRAM layouts.
* Both npc.2 markers lie where an ``and2_0`` placed rotated (S) abuts the left side of an
  ``o21ai_0`` (``_56201_`` against ``_32934_``, ``_56214_`` against ``_56031_``). The flow
  kept one site free only on the ``and2_0``'s left and the ``o21ai_0``'s right, the sides
  where the base's markers had been, but a rotated cell carries its poly cut to the other
  side. Both sides of ``conb_1``, ``o21ai_0`` and ``and2_0`` are now kept free, and the
  pending row was removed for the release run to judge.
* The feed points still stood on the old outline's east edge (x = 2,705.64 µm), because
  the run had read them before they were written again from the new straps (commit
  b88a0dd). ``make check-power-sources`` holds them to the final DEF in the release run.
* The antenna miss is on the clock net of ``u_hyp``'s port 0, a met4 wire into the SRAM
  pin. The router's own antenna check had passed the same layout. OpenROAD's
  ``check_antennas`` on the final DEF finds the same net on this layout, and nothing on the
  layouts of the committed flow below, which the release run judges.
* The gate-level miss is a run of the phases test from all-ones, which failed because
  the test's case files were being rewritten while the run read them (``$readmem file not
  found``). The synthesized netlist passed the same test from all-ones. The row was
  removed, and the release run judges the committed bench.

Partial runs of the committed flow
----------------------------------

``--only antenna,placement,macros,grid,slack,electrical,clocks,goals,size,parasitics,corners``
(and ``frozen`` for the revised outline) on the layouts of the trial that became commit
3daebba.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revised outline
   * - Setup slack, ss_100C_1v60
     - +0.661 ns
     - +0.551 ns
   * - Hold slack, ff_n40C_1v95
     - +0.025 ns
     - +0.074 ns
   * - Die area
     - 6,753,800 µm²
     - 6,091,600 µm²
   * - Checks passed
     - 10 of 10 run, goals not judged without the bench
     - 11 of 11 run, goals not judged without the bench
