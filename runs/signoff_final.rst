Sign-off of both outlines at commit 5159113
===========================================

These runs were made on a clean clone of commit ``5159113``, which ``make signoff`` built
from its sources to GDS for both outlines before it ran the sign-off command on each. The
revised outline's run was started beside the base run's last checks, because the two would
not have fitted one after the other in the time left. The project's own checks ran after both.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Outline
     - Verdict
     - Passed
     - Failed
   * - Base (``signoff/acq.toml``)
     - FAIL
     - 27
     - drc, lvs, record
   * - Revised (``signoff/acq_strip.toml``)
     - not ended at 20:55
     - 24 so far
     - lvs, drc (npc.2, 2 markers); rtl, gatesim and mutants still running

Misses
------

DRC found three markers of rule npc.2 in the base::

  rule/npc.2: 3 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'
  at (674.90, 1834.84) in acq, (933.88, 1799.08) in acq, (1723.70, 1336.68) in acq

Each marker is an ``and2_0`` abutting an ``o21ai_0`` on its left, an abutment that detailed
placement left in place. Commit ``242bbaf`` keeps a site free beside ``conb_1``, ``o21ai_0``
and ``and2_0`` from the clock tree on, which separates 1,223 such abutments. The deck has not
yet run on a layout with that change.

LVS failed on the SRAMs alone::

  gds/macros: 2 macros differ from their own GDS files: sky130_sram_2kbyte_1rw1r_32x512_8,
  sky130_sram_1kbyte_1rw1r_32x256_8

The GDS merge of commit ``5159113`` still drew the SRAMs from their abstracts. Commit
``b32bb73`` takes every macro from its layout. The same final DEF, streamed again by that merge,
gave ``PASS lvs 11 of 11`` in a run of the decks alone (``--only drc,lvs``).

The record check needs ``runs/signoff.csv``, which only a whole run with ``--record`` writes,
and none was made.

Figures of the base
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst scene (func, ss_100C_1v60)
     - 0.607 ns
   * - Hold slack, worst scene (ff_n40C_1v95, both modes)
     - 0.064 ns
   * - Clock skew, latency, clock slew
     - 0.257 ns, 5.03 ns, 132 ps
   * - Port skew
     - 0.144 ns
   * - Power of the workload run
     - 72.4 mW (SRAMs 54.6 mW, an estimate)
   * - Static IR drop
     - 3.7 mV, 0.21% of 1.80 V
   * - Router violations, DRC markers
     - 0, 3
   * - Placed cells, synthesized cells
     - 47,197, 39,806
   * - Utilization of the L core (floorplan check)
     - 43.0% (target 42% within 1.5 points)
   * - Lines and branches covered, mutants caught
     - 99.2%, 98.8%, 26 of 30 and 19 of 20

The drop is small although the supplies are fed only at the block edge, because the block
draws about 72 mW in all and a met5 strap of each rail crosses it every 54.4 µm.

Figures of the revised outline
------------------------------

The revised outline's run had not ended when this record was written. By then lock, design,
size, structure, equiv, crossings, grid, placement, frozen (4 of 4, with the 67 south pins
excepted from the pin shapes), coverage, parasitics, electrical, slack (45 of 45), corners,
antenna, macros, bench, routing, exceptions, clocks, constrained, sdc, power and ir had
passed, lvs had failed on the same SRAM abstracts as the base, and drc had found two npc.2
markers, at (1639.36, 1660.66) and (2082.96, 972.14), of the same cause as the base's. The decks of the same DEF,
streamed again by the merge of ``b32bb73``, were still running too. Its report is
``build/signoff/acq_strip_run/report.json`` in the clone.

Project checks
--------------

``make signoff`` was stopped once the base run had ended, since the revised outline's run was
already going, and its remaining steps were then run one by one with ``make so-STEP`` in the
same clone.

.. list-table::
   :header-rows: 1

   * - Step
     - Base
     - Revised outline
   * - Layout to GDS
     - pass
     - pass
   * - Supply feed points match the final DEF
     - pass
     - pass
   * - Equivalence (base: final netlist against the RTL; revised: against the base's
       scan-stitched netlist, registers paired)
     - pass
     - pass, and the selftest's changed gate is refused
   * - Floorplan check of the final layout
     - pass, 75 of 75
     - fail, utilization 48.64% (76 of 77)
   * - Scan shift through the nine chains (11,789 flops)
     - pass
     - pass
   * - Four-state outputs after reset (RTL and final netlist)
     - pass
     - pass
   * - Port registers from their clock's mean arrival, worst at ss_100C_1v60 (``clk`` window
       0.4 ns, ``smp_clk`` 0.5 ns)
     - pass, 0.136 ns (``clk``), 0.063 ns (``smp_clk``)
     - pass, 0.098 ns (``clk``), 0.114 ns (``smp_clk``)
   * - Selftests of the scan, four-state and clock scripts
     - pass
     - pass

The hand-off views of both outlines were then built with ``make handoff`` in 1.5 minutes: GDS,
netlist, LEF abstract, both modes' constraints, the pin order, and Liberty and SPEF at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. Their GDS files still hold the SRAM abstracts of
this commit's merge.

Worst paths
-----------

The timing reports of this run were not kept, so its worst paths cannot be quoted from
them. ``scripts/run_record.py`` prints them for every whole run from its own output folder,
and ``runs/signoff_23a079a.rst`` and the release run's record carry them.
