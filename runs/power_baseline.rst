Workload power of the ECO revision by group
===========================================

This is the baseline of release 2.0: the power of the ECO revision at the workload, from
the sign-off command's power report of its release run at commit ce10675
(``runs/release_1.1.rst``), broken down by ``scripts/power_groups.py``::

   make power-groups REPORT=build/signoff/acq_strip_eco_release

The script reads the report's instance table and pin activity. An SRAM clock pin's power is
its energy per edge in the run-time SRAM views (the kit's typical views) times its edges per
second in the activity, and each macro's two pins must add up to its internal power in the
report within 1%. Clock buffers, clock inverters and clock gates count as the clock tree,
flops and latches as registers, and every other standard cell as logic. The limits add
4 mW for each macro. The groups must add up to the report's ``power_mw`` within 0.1 mW, and
the script fails otherwise. Every figure rests on the SRAMs' typical-only views and is an
estimate.

.. list-table::
   :header-rows: 1

   * - Group
     - Power
   * - Clock pins of ``u_snap0`` to ``u_snap3``, port 0, 2.071 mW each
     - 8.28 mW
   * - Clock pins of ``u_snap0`` to ``u_snap3``, port 1 (unused), 2.071 mW each
     - 8.28 mW
   * - Clock pins of ``u_res``, ports 0 and 1
     - 4.14 mW
   * - Clock pins of ``u_hyp`` and ``u_state``, ports 0 and 1, 1.438 mW each
     - 5.75 mW
   * - SRAM clock pins together
     - 26.46 mW
   * - The SRAMs' other pins and leakage
     - 0.11 mW
   * - The limits' 4 mW for each of the seven macros
     - 28.00 mW
   * - Clock tree (buffers, inverters and 87 clock gates)
     - 8.42 mW
   * - Registers
     - 8.43 mW
   * - Logic
     - 0.58 mW
   * - Total, the report's ``power_mw``
     - 72.01 mW

Every clock pin draws the same power whatever its port does, because each edge costs the
same energy and every pin sees every edge of ``clk``: 13.81 pJ × 2 × 75 MHz for the 512 × 32
macro and 9.59 pJ × 2 × 75 MHz for the 256 × 32 macro. The clock pins and the limits' share
are 75% of the block's power. Only the first of them can be reduced, and it is what
release 2.0 gates.
