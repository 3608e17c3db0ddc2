Recording run of release 2.1
============================

``make record-lp-eco`` ran the whole sign-off of ``acq-lp-eco`` with ``--record`` at commit
``da114c1``, on the layout that ``make layout OUTLINE=lp_eco`` built there, in 31 minutes. It
wrote the revision's rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 312 s
   PASS  power        4 of 4 items passed, 688 s
   OPEN  mutants      1 of 2 items passed, 741 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 28 s
   SIGNOFF OPEN acq-lp-eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record

Thirty checks passed. The mutant draw, taken from the 2.1 sources and judged with release
2.1's bench, catches 25 of 30 against a bar of 26 and stays open in ``signoff/pending``: its
survivors are exactly the six of the ECO revision and release 2.0, listed in
``tb/README.rst``, and none comes from the core reset fix. ``frozen`` holds placement, pins,
pin order and outline to release 2.0's routed database, with the five cells that the
configuration lists removed. The four faults each fail: a gate held open and two gate
outputs swapped in the final netlist fail the clock-pin check, and the released one-beat
``FLUSH`` and a ready port open at the first edge of reset, planted in the RTL patch, fail
the reset cases of release 2.1's bench.

An earlier recording run at ``46d356e`` failed ``parasitics``, ``power`` and ``ir``: the ECO
had named its new flops and their nets with bare brackets, where the database escapes bus
bits, so the extraction's parasitics did not fit the netlist (``net
u_capture.warmup\[1\]$_DFFE_PP0P_ not found``). The ECO now escapes them, and its rows were
not kept.

ECO
---

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Bound (twice the trial's)
   * - Cells added
     - 79
     - at most 158
   * - Nets routed again
     - 163
     - at most 326
   * - Cells removed, moved, resized
     - 5, 0, 0
     - the five that ``frozen.except`` lists

Timing
------

Timing is the sign-off command's, on its own extraction, with setup at ss_100C_1v60 and
hold at ff_n40C_1v95 in functional mode, read from its endpoint tables
(``timing/func/CORNER/sta.tsv``). Paths that touch an SRAM rest on its typical view and are
estimates. The rows for ``rst_n`` come from ``make reset-timing OUTLINE=lp_eco`` on the same
layout, since the command does not follow the clear arcs.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Worst end and start
   * - Worst setup
     - +0.144 ns
     - ``u_link.hyp_ready`` from ``hyp_valid``
   * - Worst hold
     - +0.046 ns
     - ``u_lane[4].u_core.entry_word[10]`` scan input from ``scan_in[4]``
   * - Half-cycle SRAM read, setup
     - +3.105 ns
     - ``u_seq.u_dump.read_data[18]`` from ``u_res.u_macro/dout1[18]``
   * - SRAM inputs, setup and hold
     - +5.014 ns, +0.171 ns
     - ``u_state.u_macro/addr1[2]`` from ``u_seq.state[0]``; ``u_hyp.u_macro/din0[5]`` from
       ``u_link.table_data[5]``
   * - SRAM clock gates, gating setup and hold
     - +5.300 ns, +0.498 ns
     - ``u_snap0.u_gate0.u_cell/GATE`` from ``u_replay.busy``; ``u_hyp.u_gate0.u_cell/GATE``
       from ``u_link.table_write``
   * - Reset stage to the logic, recovery and removal
     - +3.005 ns, +0.344 ns
     - ``u_replay.g_bank[2].data[25]`` and ``u_lane[7].u_core.shadow[109]`` from
       ``u_core_reset.staged``
   * - Ports' reset to the port flops, recovery and removal
     - +10.383 ns, +0.354 ns
     - ``u_seq.u_wake.tk_wake_ack`` and ``u_link.hyp_ready`` from ``u_core_reset.u_sync.stage[1]``
   * - ``rst_n`` to ``hyp_ready``, ``rsd_valid``, ``tk_wake_ack`` (ss, through the clears)
     - +0.346, +0.525, +1.423 ns
     - ``rst_n`` 1.0 ns after the clock edge, each port against its budget
   * - Same at ff
     - +3.545, +4.563, +5.270 ns
     -
   * - Reset stage to every SRAM input and gate enable, through the clears
     - +0.096 ns setup (ss), +1.266 ns hold (ff)
     - ``u_state.u_macro/addr1[2]``; ``u_snap2.u_macro/csb0``

The worst setup path now ends at the ready flop, which the ECO moved beside the north pin:
its next state comes from the link decoder in the middle of the die through the input
buffer of ``hyp_valid``, a full adder of the input buffer's count and five more stages, and its
clock hangs on the nearest ungated leaf, 318 um away. Release 2.0's worst path, in lane 7's
squarer (+0.524 ns), is second. Every SRAM gate's enable keeps more than 5 ns, and the
half-cycle read 3.1 ns, as in release 2.0.

.. code-block:: text

   Startpoint: hyp_valid (input port clocked by clk)
   Endpoint: u_link.hyp_ready$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
      [14 clock tree stages left out]
                                 6.7000   11.2270 v input external delay
        1    2.9001    0.0433    0.0231   11.2502 v hyp_valid (in)
      [2 stages left out]
        1   56.4437    0.6944    0.7897   12.6791 ^ rebuffer1295/Y (sky130_fd_sc_hd__inv_1)
      [1 stage left out]
        1    4.5056    0.1544    1.0727   14.2575 v _58887_/COUT (sky130_fd_sc_hd__fa_1)
      [5 stages left out]
        2  300.6590    0.5287    0.6024   16.4673 ^ load_slew7628/X (sky130_fd_sc_hd__buf_12)
                       0.5446    0.0763   16.5436 ^ u_link.hyp_ready$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
                                          16.5436   data arrival time

                                13.3330   13.3330   clock clk (rise edge)
      [14 clock tree stages left out]
                       0.2023    0.0113   17.4981 ^ u_link.hyp_ready$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                -0.4000   17.0981   clock uncertainty
                                 0.0000   17.0981   clock reconvergence pessimism
                                -0.4101   16.6880   library setup time
                                          16.6880   data required time
                                           0.1443   slack (MET)

Power and other figures
-----------------------

The workload run's power is 46.13 mW against the goal of at most 52.0 mW (release 2.0:
46.10 mW), 8.80 mW of it in the clock tree, 8.44 mW in registers, 0.61 mW in logic and
28.28 mW in the SRAMs. Static IR drop is 0.12% (2.2 mV) on the worst rail. All are
estimates, since they rest on the SRAMs' typical-only views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 40,349
   * - Signal wire
     - 3.07 m
   * - ``clk`` latency and skew at ss_100C_1v60, port registers' skew
     - 4.31 ns, 0.200 ns, 0.073 ns
   * - DRC, LVS, antenna
     - 0 markers, 11 of 11, clean
   * - Coverage, lines and branches
     - 99.5%, 99.3%
   * - Mutants, all and control
     - 25 of 30 (83.3%), 95% of the control draw

The picture of the ECO's cells is ``doc/eco_lp_eco.png``, and of the layout
``doc/layout_lp_eco.png``.

Project checks on the same layout
---------------------------------

The project's own checks ran one after another on the layout of this run, at commit
``4525e21``, which changed only documents:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-floorplan-final OUTLINE=lp_eco``
     - 77 passed, 0 failed: kept pins identical, south pins in order, sized utilization
       47.17% (at most 48% in the kept outline), 48.48% routed
   * - ``make scan-sim OUTLINE=lp_eco``
     - all nine chains shift with 0 flops wrong
   * - ``make xcheck-final OUTLINE=lp_eco``
     - no unknown control output after reset, with a core reset in mid-traffic
   * - ``make clock-report OUTLINE=lp_eco``
     - 0 port registers outside the clock window at either corner
   * - ``make check-power-sources OUTLINE=lp_eco``
     - the committed feed points match the final DEF
   * - ``make clock-pin-check OUTLINE=lp_eco`` and its selftest
     - passed, after one cycle from power-up before the logic's reset acted; both faults caught
   * - ``make reset-timing OUTLINE=lp_eco`` and its selftest
     - passed at both corners; a reset 4 ns late fails
   * - ``make reset-cases``, ``make expiry-bench-lp-eco``, ``make range-sim-lp-eco``
     - 12 of 12 runs, the unit bench, and the three cases of the range simulation pass
   * - ``make handoff``, ``make check-handoff-selftest``
     - the views of all five revisions read back; release 2.1's pins, supply pins and pin
       order equal the revised outline's, its models lie within 10 ps of flat timing, its
       reset models carry the three arcs from ``rst_n``; all six bad cases fail
