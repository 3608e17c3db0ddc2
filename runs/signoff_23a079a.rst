Sign-off of the base at commit 23a079a
======================================

This whole run of ``signoff run signoff/acq.toml --record`` was made on a clean clone of
commit ``23a079a``, whose layout ``make layout`` built from its sources, with the one-site
spacing of commit ``242bbaf`` and the GDS merge of commit ``b32bb73``. It ended in
``SIGNOFF PASS`` after 54 minutes. ``runs/signoff.csv`` holds the figures that ``--record``
wrote, for the record check of later runs.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 646 s
   PASS  lvs          11 of 11 items passed, 1680 s
   PASS  mutants      2 of 2 items passed, 2918 s
   PASS  drc          3 of 3 items passed, 3032 s
   PASS  rtl          7 of 7 items passed, 3255 s
   SIGNOFF PASS acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The three misses of the run at commit ``5159113`` are gone. DRC finds no npc.2 marker once
``conb_1``, ``o21ai_0`` and ``and2_0`` keep a free site beside them from the clock tree on.
LVS passes on the SRAMs, which the GDS now draws from the kit's layouts. The record check is
not applicable in a run that records.

.. list-table::
   :header-rows: 1

   * - Figure
     - 5159113 (FAIL)
     - 23a079a (PASS)
   * - Setup slack, func, ss_100C_1v60
     - 0.607 ns
     - 0.640 ns
   * - Setup slack, shift, ss_100C_1v60
     - 4.588 ns
     - 4.471 ns
   * - Hold slack, ff_n40C_1v95, both modes
     - 0.064 ns
     - 0.055 ns
   * - Clock skew, latency
     - 0.257 ns, 5.03 ns
     - 0.305 ns, 5.05 ns
   * - Port skew
     - 0.144 ns
     - 0.147 ns
   * - Power of the workload run (SRAMs an estimate)
     - 72.4 mW
     - 72.3 mW
   * - Static IR drop (estimate)
     - 0.21%
     - 0.21%, 3.7 mV
   * - DRC markers, router violations
     - 3, 0
     - 0, 0
   * - Placed cells, synthesized cells
     - 47,197, 39,806
     - 47,124, 39,806
   * - Mutants caught
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The surviving mutants are the lane 6 carrier phase without reset, an extra hypothesis table
read, a bit of lane 5's finished index and a state-table address bit, and in control logic
one case match of the collection. ``tb/README.rst`` explains why no port shows them.
