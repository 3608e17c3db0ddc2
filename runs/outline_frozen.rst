Outline sized again from the frozen netlist
===========================================

The outline of commit 23a079a was sized from a netlist of 41,871 cells, before the
high-effort synthesis that froze the RTL at 39,806 cells. ``make outline`` was run again on
the frozen netlist (commit 937bcf6), and ``make check-outline`` now holds the sized figure to
the target within the rounding of the outline to sites, rows and five-row strip steps.

.. code-block:: text

   Cells:                 39806
   Cell area:                492166 um2
   Scan growth:               73838 um2
   Macro area:              1804117 um2
   Die:                 2704.80 x 2496.96 um, notch 1000 x 850 um
   Base L core:             5794823 um2, utilization 41.99%
   Strip:                244.80 um
   Strip L core:            5137643 um2, utilization 47.15%

.. list-table:: Sized utilization of the frozen netlist
   :header-rows: 1

   * - Outline
     - Base
     - Revised
     - Check
   * - 2,706.64 µm × 2,499.68 µm (earlier netlist)
     - 41.91%
     - 47.05%
     - fails, base outside 42% ± 0.031
   * - 2,704.80 µm × 2,496.96 µm (frozen netlist)
     - 41.99%
     - 47.15%
     - passes, 42% ± 0.031 and 47% ± 0.167

The earlier outline stays in ``tests/cases/outline_wrong`` and ``make
check-outline-selftest`` requires the check to fail on it. The die shrinks by 11,956 µm²
to 6,753,777 µm², under the goal of 6,766,000 µm². Both outlines were laid out again, and
the supply feed points were written again from the new straps.
