Recording run of release 2.0
============================

``make record-lp`` ran the whole sign-off of ``acq-lp`` with ``--record`` at commit f7625ba,
on the layout that ``make layout OUTLINE=lp`` built there, in 30 minutes. It wrote the
revision's rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 232 s
   PASS  power        4 of 4 items passed, 740 s
   OPEN  mutants      1 of 2 items passed, 810 s
   PASS  faults       2 of 2 items passed, 29 s
   SIGNOFF OPEN acq-lp (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record

Thirty checks passed. The mutant draw catches 25 of 30 against a bar of 26 and stays open
in ``signoff/pending``: its survivors are exactly the ECO revision's six, listed in
``tb/README.rst``, and none is new. ``frozen`` holds the pins, pin order and outline to the
revised outline's routed database of release 1.0. The two faults, a gate held open and two
gate outputs swapped in the final netlist, each fail the clock-pin check.

Timing
------

Timing is the sign-off command's, on its own extraction, with setup at ss_100C_1v60 and
hold at ff_n40C_1v95 in functional mode, read from its endpoint tables
(``timing/func/CORNER/sta.tsv``). Paths that touch an SRAM rest on its typical view and are
estimates.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Worst end and start
   * - Worst setup
     - +0.524 ns
     - ``u_lane[7].u_core.u_squarer.quarter_high[15]`` from ``multiplier[0]``
   * - Worst hold
     - +0.045 ns
     - ``u_lane[4].u_core.entry_word[10]`` scan input from ``scan_in[4]``
   * - Half-cycle SRAM read, setup
     - +3.094 ns
     - ``u_seq.u_dump.read_data[18]`` from ``u_res.u_macro/dout1[18]``
   * - SRAM inputs, hold
     - +0.171 ns
     - ``u_hyp.u_macro/din0[5]`` from ``u_link.table_data[5]``
   * - SRAM inputs, setup
     - +5.014 ns
     - ``u_state.u_macro/addr1[2]`` from ``u_seq.state[0]``
   * - SRAM clock gates, gating setup
     - +5.300 ns
     - ``u_snap0.u_gate0.u_cell/GATE`` from ``u_replay.busy``
   * - SRAM clock gates, gating hold
     - +0.498 ns
     - ``u_hyp.u_gate0.u_cell/GATE`` from ``u_link.table_write``

Every SRAM gate's enable has more than 5 ns to spare before its clock edge, though the gate's
clock pin arrives earlier than the macro's. The half-cycle read keeps 3.1 ns, and the hold
at the macros' inputs 0.17 ns, with the macro pins hung no later than their capture
registers.

Power by group
--------------

``make power-groups`` broke both workload runs down (``runs/power_baseline.rst`` says how).
Both run the sign-off bench's workload on the final netlist at the typical corner, and every
figure rests on the SRAMs' typical-only views, so all are estimates.

.. list-table::
   :header-rows: 1

   * - Group
     - ECO revision (release 1.1 run)
     - Release 2.0 (this run)
   * - SRAM clock pins, snapshot banks port 0
     - 8.28 mW
     - 0.17 mW
   * - SRAM clock pins, snapshot banks port 1
     - 8.28 mW
     - 0
   * - SRAM clock pins, ``u_res``, ``u_hyp``, ``u_state``
     - 9.89 mW
     - 0.008 mW
   * - The SRAMs' other pins and leakage
     - 0.11 mW
     - 0.11 mW
   * - The limits' 4 mW for each macro
     - 28.00 mW
     - 28.00 mW
   * - Clock tree
     - 8.42 mW
     - 8.81 mW
   * - Registers
     - 8.43 mW
     - 8.43 mW
   * - Logic
     - 0.58 mW
     - 0.58 mW
   * - Total (``power_mw``)
     - 72.01 mW
     - 46.10 mW, goal at most 52.0 mW

The clock tree gains 0.39 mW: the 14 gates and the buffers that hang them on the tree.
Static IR drop at that power is 0.12% (2.2 mV) on the worst rail, also an estimate.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells placed, without taps and fill
     - 48,089
   * - Synthesized cells
     - 40,211
   * - Signal wire
     - 3.05 m
   * - ``clk`` latency and skew at ss_100C_1v60, port registers' skew
     - 4.31 ns, 0.200 ns, 0.059 ns
   * - DRC, LVS, router violations
     - 0 markers, 11 of 11, 0
   * - Coverage, lines and branches
     - 99.5%, 99.3%

The layout picture is ``doc/layout_lp.png``.
