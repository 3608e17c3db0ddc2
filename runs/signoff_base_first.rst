First whole sign-off of the base outline
========================================

This was the first run of every sign-off check on a routed base layout. It was run from a
working copy of the repository at about commit ``64b78eb``, with ``signoff run
signoff/acq.toml`` on a build of the layout stages as they stood at 18:05. Part of the
layout was streamed again while the run went on, so its timing and layout figures mix two
layouts of the same netlist and are not recorded as results. The run decided two fixes,
which do not depend on that.

Crossings
---------

The crossing check found 32 crossings with no entry::

  fail unlisted/func: 32 crossings with no [[crossing]] entry: u_capture.u_packer.count[31]
  (smp_clk) to u_capture.u_count_sync.stage[0][31] (clk), u_capture.u_packer.gray_low[9]
  (smp_clk) to u_capture.u_count_sync.stage[0][9] (clk).
  fail synchroniser/u_capture.u_packer.count_gray: matches no crossing

The packer no longer has a register for the Gray count's top bit, because that bit equals
the binary count's top bit. The Gray count leaves the sample domain from ``count[31]`` and
``gray_low``, each straight into a first synchronizer stage, so the design is right and the
configuration was stale. ``signoff/acq_common.toml`` now names those two registers (commit
``e2f8952``).

SRAM layouts in the GDS
-----------------------

LVS stopped on the GDS::

  fail gds/macros: 2 macros differ from their own GDS files: sky130_sram_2kbyte_1rw1r_32x512_8,
  sky130_sram_1kbyte_1rw1r_32x256_8
  error run: signoff itself failed (AttributeError("'NoneType' object has no attribute
  'begin_shapes_rec'"))

In the streamed GDS each SRAM cell held 255 shapes and no instances, which is its LEF
abstract, where the kit's layouts hold 6,085 instances (1 kbyte SRAM) and 7,357 (2 kbyte
SRAM).
The GDS merge reads each macro's geometry from its LEF unless told to take the layout files.
With the merge's macro resolution set to take the layout files always, a trial merge of the
same DEF gave the kit's SRAM cells and 528 cells in all, where it had given 208. The fix
belongs to the GDS merge script, and LVS and DRC are not judged until it is in.

Checks that passed
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Items
   * - lock, design, size, bench, coverage
     - 2, 14, 2, 16, 3
   * - structure, equiv, rtl
     - 6, 6, 7
   * - grid, antenna, placement, macros
     - 7, 1, 4, 11
   * - parasitics, corners, slack, electrical, clocks
     - 3, 12, 45, 19, 16
   * - sdc, constrained, exceptions
     - 23, 19, 3
   * - power, gatesim, ir
     - 4, 24, 2

The RTL check rested 544 of 35,791 compare points on 20,000 random cycles. The mutant check
caught 23 of 30 in this run, because it ran an earlier state of the bench; the bench at
commit ``2b8e2ff`` catches 26 of 30, which CI now checks.

Worst paths
-----------

The timing reports of this run were not kept, so its worst paths cannot be quoted from
them. ``scripts/run_record.py`` prints them for every whole run from its own output folder,
and ``runs/signoff_23a079a.rst`` and the release run's record carry them.
