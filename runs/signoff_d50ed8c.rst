Sign-off of both outlines at commit d50ed8c
===========================================

Both outlines were built by ``make signoff`` on a clean clone of commit ``ba9d6d7`` (from
the sources, with an empty ``build/``), and then judged by whole runs of the sign-off
command in that clone, moved to commit ``d50ed8c``, which differs from ``ba9d6d7`` in the
``Makefile`` and in documents only (``runs/release_1.0.rst`` tells why). One whole run went
at a time, with a partial run of the base beside the first.

.. list-table::
   :header-rows: 1

   * - Run
     - Started
     - Time
     - Verdict
   * - ``signoff run --record signoff/acq_strip.toml`` (whole)
     - 00:02
     - 63 min
     - SIGNOFF PASS acq-strip: 30 passed; not applicable: rebuilt, levels, faults, record
   * - ``signoff run --record --only bench,size,placement,slack,exceptions,constrained,power,routing,parasitics,corners signoff/acq.toml``
       (partial, beside the run above, in a second clone of ``d50ed8c``, to renew the base's
       16 recorded figures)
     - 00:02
     - 31 min
     - SIGNOFF PARTIAL acq: 10 passed, figures written
   * - ``signoff run --release signoff/acq.toml`` (whole)
     - 01:13
     - 58 min
     - SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   * - ``signoff run --release signoff/acq_strip.toml`` (whole)
     - 02:16
     - 57 min
     - SIGNOFF PASS acq-strip: 31 passed; not applicable: rebuilt, levels, faults

``runs/signoff.csv`` holds the figures of the two recording runs, and the release runs
found every main figure within 2% of them. The base's record comes from a partial run,
since the command refuses ``--release`` with ``--record`` and a second whole run of the
base would not have fitted; its whole run is the release run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revised outline
   * - Setup slack, ``func``, ss_100C_1v60
     - +0.867 ns
     - +0.516 ns
   * - Setup slack, ``shift``, ss_100C_1v60
     - +0.848 ns
     - +3.805 ns
   * - Hold slack, both modes, ff_n40C_1v95
     - +0.033 ns
     - +0.073 ns
   * - ``clk`` latency, skew, port registers' skew (ss_100C_1v60)
     - 3.82 ns, 0.266 ns, 0.125 ns
     - 4.07 ns, 0.189 ns, 0.104 ns
   * - Power of the workload run (estimate)
     - 72.2 mW
     - 72.0 mW
   * - Static IR drop, worst rail (estimate)
     - 0.21% (3.7 mV)
     - 0.22% (3.9 mV)
   * - DRC markers, LVS, antenna nets, router violations
     - 0, 11 of 11, 0, 0
     - 0, 11 of 11, 0, 0
   * - Placed cells, cell area
     - 47,212, 629,653 µm²
     - 46,660, 628,792 µm²
   * - Die area (goal at most 6,766,000 µm²)
     - 6,753,777 µm²
     - 6,091,642 µm²
   * - Signal wire
     - 3.05 m
     - 3.04 m
   * - Coverage, mutants caught
     - 99.45% lines, 99.31% branches; 26 of 30, 19 of 20
     - the same
   * - Frozen (logic, pin order, pins against the base's scan-stitched layout)
     - not applicable
     - 4 of 4, 0 changes


The two outlines share the netlist, so their slack differs only by placement and wires. The
base's worst setup path in ``shift`` is the reset bypass across the whole die, which the
revised outline shortens by its strip.

Base: worst paths and goals
---------------------------

The paths below are trimmed from the sign-off run's timing reports (``timing/MODE/CORNER/setup.rpt``
and ``hold.rpt``), and the goals and verdict come from its ``report.json``. Lines in square brackets
stand for stages left out of the excerpt.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Startpoint
     - Endpoint
   * - Setup 1, func, ss_100C_1v60
     - 0.867 ns
     - ``u_lane[6].u_core.u_carrier.phase_index[7]`` (``u_lane[6]``)
     - ``u_lane[6].u_core.u_wipeoff.half_q_low[4]`` (``u_lane[6]``)
   * - Setup 2, func, ss_100C_1v60
     - 0.906 ns
     - ``u_lane[1].u_core.u_carrier.phase_index[21]`` (``u_lane[1]``)
     - ``u_lane[1].u_core.u_wipeoff.half_q_high[4]`` (``u_lane[1]``)
   * - Setup 3, func, ss_100C_1v60
     - 0.912 ns
     - ``u_lane[2].u_core.u_squarer.multiplier[0]`` (``u_lane[2]``)
     - ``u_lane[2].u_core.u_squarer.quarter_high[15]`` (``u_lane[2]``)
   * - Setup, shift, ss_100C_1v60
     - 0.848 ns
     - port ``rst_n``
     - ``u_rsd_out.skid_data[61]`` (``u_rsd_out``)
   * - Hold, func, ff_n40C_1v95
     - 0.033 ns
     - ``u_replay.bank_code[1]`` (``u_replay``)
     - ``u_replay.bc_code[1]`` (``u_replay``)

Setup path 1 of mode func at ss_100C_1v60 (0.867 ns, group clk) runs within ``u_lane[6]``.

.. code-block:: text

   Startpoint: u_lane[6].u_core.u_carrier.phase_index[7]$_DFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_lane[6].u_core.u_wipeoff.half_q_low[4]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
      [12 clock tree stages left out]
                       0.1436    0.0029    3.9748 ^ u_lane[6].u_core.u_carrier.phase_index[7]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
        9   47.4643    0.6241    1.0991    5.0739 ^ u_lane[6].u_core.u_carrier.phase_index[7]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
      [5 stages left out]
        1    6.1518    0.1822    1.1150    9.5027 v _48764_/SUM (sky130_fd_sc_hd__fa_1)
        1    6.6265    0.1866    1.1640   10.6667 v _48768_/SUM (sky130_fd_sc_hd__fa_1)
      [1 stage left out]
        1    7.2674    0.1926    1.1330   12.1797 v _48770_/SUM (sky130_fd_sc_hd__fa_1)
      [3 stages left out]
                       0.1542    0.0001   15.2922 v u_lane[6].u_core.u_wipeoff.half_q_low[4]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
                                          15.2922   data arrival time

                                13.3330   13.3330   clock clk (rise edge)
      [12 clock tree stages left out]
                       0.1373    0.0029   16.9230 ^ u_lane[6].u_core.u_wipeoff.half_q_low[4]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                -0.4000   16.5230   clock uncertainty
                                 0.3134   16.8364   clock reconvergence pessimism
                                -0.6778   16.1586   library setup time
                                          16.1586   data required time
                                           0.8665   slack (MET)

Flip-flop clock-to-output (1.099 ns), then 12 cells (8 fa, 1 nor2, 1 o22ai, 1 inv, 1 other; 1 of them a buffer or inverter) taking 10.218 ns to the D pin at 15.292 ns. Clock arrivals after their edges: launch clock 3.975 ns, capture clock 3.590 ns. Capture side: clock uncertainty -0.400 ns, clock reconvergence pessimism +0.313 ns, library setup time -0.678 ns. It is limited by the lane's carrier wipeoff: the carrier phase index selects a table value that is multiplied into the sample through eight full adders, launched by a clock 0.39 ns later than the capture's. A faster adder structure in synthesis, or a register between the phase table and the wipeoff product in the RTL, would move it.

Setup path 2 of mode func at ss_100C_1v60 (0.906 ns, group clk) runs within ``u_lane[1]``.

.. code-block:: text

   Startpoint: u_lane[1].u_core.u_carrier.phase_index[21]$_DFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_lane[1].u_core.u_wipeoff.half_q_high[4]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
      [12 clock tree stages left out]
                       0.1586    0.0072    3.9637 ^ u_lane[1].u_core.u_carrier.phase_index[21]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
        7   32.8328    0.4411    0.9679    4.9316 ^ u_lane[1].u_core.u_carrier.phase_index[21]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
      [6 stages left out]
        1    2.6274    0.1446    1.0477    8.8218 v _44666_/SUM (sky130_fd_sc_hd__fa_1)
      [1 stage left out]
        1    7.2640    0.1926    1.1298   10.7985 v _44679_/SUM (sky130_fd_sc_hd__fa_1)
      [1 stage left out]
        1    2.5067    0.0917    1.0965   12.1971 ^ _44714_/SUM (sky130_fd_sc_hd__fa_1)
      [4 stages left out]
                       0.1386    0.0001   15.2398 v u_lane[1].u_core.u_wipeoff.half_q_high[4]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
                                          15.2398   data arrival time

                                13.3330   13.3330   clock clk (rise edge)
      [12 clock tree stages left out]
                       0.1598    0.0035   16.9056 ^ u_lane[1].u_core.u_wipeoff.half_q_high[4]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                -0.4000   16.5056   clock uncertainty
                                 0.3059   16.8115   clock reconvergence pessimism
                                -0.6658   16.1457   library setup time
                                          16.1457   data required time
                                           0.9059   slack (MET)

Flip-flop clock-to-output (0.968 ns), then 15 cells (7 fa, 2 inv, 2 nand2, 1 and2, 3 other; 2 of them buffers or inverters) taking 10.308 ns to the D pin at 15.240 ns. Clock arrivals after their edges: launch clock 3.964 ns, capture clock 3.573 ns. Capture side: clock uncertainty -0.400 ns, clock reconvergence pessimism +0.306 ns, library setup time -0.666 ns. It is the same carrier wipeoff path in another lane, through seven full adders; the same changes would move it.

Setup path 3 of mode func at ss_100C_1v60 (0.912 ns, group clk) runs within ``u_lane[2]``.

.. code-block:: text

   Startpoint: u_lane[2].u_core.u_squarer.multiplier[0]$_DFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_lane[2].u_core.u_squarer.quarter_high[15]$_DFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
      [12 clock tree stages left out]
                       0.1404    0.0019    4.0858 ^ u_lane[2].u_core.u_squarer.multiplier[0]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_2)
        3    9.0131    0.1046    0.8342    4.9201 v u_lane[2].u_core.u_squarer.multiplier[0]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_2)
      [2 stages left out]
        1    6.3257    0.1296    0.7585    6.7614 v _42842_/COUT (sky130_fd_sc_hd__fa_2)
      [1 stage left out]
        1    6.0115    0.1281    0.7546    8.2694 v _42848_/COUT (sky130_fd_sc_hd__fa_2)
      [6 stages left out]
        2    8.2167    0.1380    0.7729   13.5480 v _42869_/COUT (sky130_fd_sc_hd__fa_2)
      [6 stages left out]
                       0.0669    0.0001   15.4652 v u_lane[2].u_core.u_squarer.quarter_high[15]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)
                                          15.4652   data arrival time

                                13.3330   13.3330   clock clk (rise edge)
      [12 clock tree stages left out]
                       0.1403    0.0014   17.0294 ^ u_lane[2].u_core.u_squarer.quarter_high[15]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                -0.4000   16.6294   clock uncertainty
                                 0.3890   17.0183   clock reconvergence pessimism
                                -0.6412   16.3771   library setup time
                                          16.3771   data required time
                                           0.9119   slack (MET)

Flip-flop clock-to-output (0.834 ns), then 18 cells (14 fa, 1 and2, 1 o22ai, 1 xnor2, 1 other; no buffer or inverter) taking 10.545 ns to the D pin at 15.465 ns. Clock arrivals after their edges: launch clock 4.086 ns, capture clock 3.696 ns. Capture side: clock uncertainty -0.400 ns, clock reconvergence pessimism +0.389 ns, library setup time -0.641 ns. It is limited by the ripple of the lane squarer's carry chain, 14 full adders at about 0.75 ns each at ss_100C_1v60. A faster adder structure, or splitting the squarer's sum over two cycles in the RTL, would move it.

The worst setup path of mode shift at ss_100C_1v60 (0.848 ns, group path delay) runs from port ``rst_n`` to ``u_rsd_out.skid_data[61]`` (``u_rsd_out``).

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_rsd_out.skid_data[61]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 ^ input external delay
        1   10.8152    0.1013    0.0754    0.0754 ^ rst_n (in)
      [22 stages left out]
       22  118.3824    0.3723    0.6167    7.0234 ^ rebuffer3017/X (sky130_fd_sc_hd__buf_6)
      [2 stages left out]
       14   60.1969    0.4657    0.6317    8.8148 ^ rebuffer3162/X (sky130_fd_sc_hd__buf_2)
      [4 stages left out]
       29  112.5822    0.4895    0.7726   10.9373 ^ rebuffer4110/X (sky130_fd_sc_hd__buf_4)
      [2 stages left out]
                       0.0669    0.0001   12.0569 v u_rsd_out.skid_data[61]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)
                                          12.0569   data arrival time

                                13.3330   13.3330   max_delay
                                -0.4278   12.9052   library setup time
                                          12.9052   data required time
                                           0.8483   slack (MET)

Input port rst_n, input delay 0.000 ns, then 33 cells (23 buf, 3 nand2, 2 inv, 1 clkbuf, 4 other; 28 of them buffers or inverters) taking 11.982 ns to the D pin at 12.057 ns. Capture side: max_delay +13.333 ns, library setup time -0.428 ns. It is limited by distance: in shift mode the test-mode bypass takes ``rst_n`` from its pin on the north edge to the reseed output's registers by the south edge, about 2.3 mm, through 28 buffers and inverters, against the 13.333 ns bound. Repair that buffers this net on met4 with wider spacing, or a reset pin nearer the south edge, would move it; the revised outline, whose south edge lies closer, keeps 3.8 ns.

The worst hold path of mode func at ff_n40C_1v95 (0.033 ns, group clk) runs within ``u_replay``.

.. code-block:: text

   Startpoint: u_replay.bank_code[1]$_DFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_replay.bc_code[1]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
      [12 clock tree stages left out]
                       0.0687    0.0022    1.3012 ^ u_replay.bank_code[1]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
        2    7.9130    0.0593    0.2035    1.5047 ^ u_replay.bank_code[1]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
                       0.0593    0.0001    1.5048 ^ u_replay.bc_code[1]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
                                           1.5048   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
      [13 clock tree stages left out]
                       0.0614    0.0039    1.4974 ^ u_replay.bc_code[1]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                 0.0500    1.5474   clock uncertainty
                                -0.0200    1.5273   clock reconvergence pessimism
                                -0.0554    1.4720   library hold time
                                           1.4720   data required time
                                           0.0328   slack (MET)

Flip-flop clock-to-output (0.203 ns), straight into the D pin with no cell between. Clock arrivals after their edges: launch clock 1.301 ns, capture clock 1.497 ns. Capture side: clock uncertainty +0.050 ns, clock reconvergence pessimism -0.020 ns, library hold time -0.055 ns. It is limited by a register-to-register copy in the replay unit with no cell between, where the capture clock arrives 0.20 ns after the launch clock. Hold repair with a larger margin, or a tree that balances the two registers more closely, would move it.

Mode shift's worst hold path at ff_n40C_1v95 is the same path at the same slack.

The goals of the run:

.. list-table::
   :header-rows: 1

   * - Goal
     - Status
     - Figure
     - Bar
   * - macro_area_um2
     - PASS
     - 1,804,117.47
     - at least 1.804e+06
   * - bench_pass_cycles
     - PASS
     - 2,046
     - at most 2046
   * - bench_max_epoch_latency
     - PASS
     - 7
     - at most 8
   * - die_area_um2
     - PASS
     - 6,753,777.41
     - at most 6.766e+06

The verdict, from ``report.json`` and the last line of the run's log:

.. code-block:: text

   report.json  verdict PASS (acq, sign-off 1.6d)
                30 checks passed
                n/a: frozen, rebuilt, levels, faults
   SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Revised outline: worst paths and goals
--------------------------------------

These excerpts come from the revised outline's recording run. Its release run judged the
same layout, and its main figures lay within 2% of these.

The paths below are trimmed from the sign-off run's timing reports (``timing/MODE/CORNER/setup.rpt``
and ``hold.rpt``), and the goals and verdict come from its ``report.json``. Lines in square brackets
stand for stages left out of the excerpt.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Startpoint
     - Endpoint
   * - Setup 1, func, ss_100C_1v60
     - 0.516 ns
     - ``u_prop.freq_part2[2]`` (``u_prop``)
     - ``u_prop.carrier2[15]`` (``u_prop``)
   * - Setup 2, func, ss_100C_1v60
     - 0.534 ns
     - ``u_lane[3].u_core.u_squarer.multiplier[0]`` (``u_lane[3]``)
     - ``u_lane[3].u_core.u_squarer.quarter_low[15]`` (``u_lane[3]``)
   * - Setup 3, func, ss_100C_1v60
     - 0.551 ns
     - ``u_lane[5].u_core.u_squarer.multiplicand[16]`` (``u_lane[5]``)
     - ``u_lane[5].u_core.u_squarer.quarter_high[15]`` (``u_lane[5]``)
   * - Setup, shift, ss_100C_1v60
     - 3.805 ns
     - port ``rst_n``
     - ``u_rsd_out.rsd_data[21]`` (``u_rsd_out``)
   * - Hold, func, ff_n40C_1v95
     - 0.073 ns
     - ``u_prop.g_staging[10].peak[14]`` (``u_prop``)
     - ``u_prop.live[10][14]`` (``u_prop``)

Setup path 1 of mode func at ss_100C_1v60 (0.516 ns, group clk) runs within ``u_prop``.

.. code-block:: text

   Startpoint: u_prop.freq_part2[2]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_prop.carrier2[15]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
      [11 clock tree stages left out]
                       0.1348    0.0044    4.3055 ^ u_prop.freq_part2[2]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
        2   22.7195    0.3469    0.9071    5.2125 ^ u_prop.freq_part2[2]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
        2    6.2377    0.1830    1.0829    6.2954 v _35009_/SUM (sky130_fd_sc_hd__fa_1)
      [10 stages left out]
        2    8.6346    0.1940    0.9700   12.6642 v _35078_/COUT (sky130_fd_sc_hd__fa_1)
      [6 stages left out]
        2    8.3830    0.1913    0.9665   15.6940 v _35125_/COUT (sky130_fd_sc_hd__fa_1)
      [2 stages left out]
                       0.0860    0.0001   16.1637 v u_prop.carrier2[15]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                          16.1637   data arrival time

                                13.3330   13.3330   clock clk (rise edge)
      [11 clock tree stages left out]
                       0.1356    0.0021   17.2201 ^ u_prop.carrier2[15]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                -0.4000   16.8201   clock uncertainty
                                 0.2996   17.1196   clock reconvergence pessimism
                                -0.4399   16.6798   library setup time
                                          16.6798   data required time
                                           0.5161   slack (MET)

Flip-flop clock-to-output (0.907 ns), then 21 cells (9 fa, 3 o2bb2ai, 2 a22oi, 2 o22ai, 5 other; no buffer or inverter) taking 10.951 ns to the D pin at 16.164 ns. Clock arrivals after their edges: launch clock 4.306 ns, capture clock 3.887 ns. Capture side: clock uncertainty -0.400 ns, clock reconvergence pessimism +0.300 ns, library setup time -0.440 ns. It is limited by the carrier sum of the propagation, a product term of the frequency and the elapsed count added in a chain of nine full adders and their partial-product gates, launched early by a clock 0.42 ns later than the capture's. A faster adder structure in synthesis, or one more register stage in the propagation's carrier sum, which the epoch budget (7 of 8 cycles) can give only once, would move it.

Setup path 2 of mode func at ss_100C_1v60 (0.534 ns, group clk) runs within ``u_lane[3]``.

.. code-block:: text

   Startpoint: u_lane[3].u_core.u_squarer.multiplier[0]$_DFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_lane[3].u_core.u_squarer.quarter_low[15]$_DFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
      [11 clock tree stages left out]
                       0.1443    0.0014    4.3195 ^ u_lane[3].u_core.u_squarer.multiplier[0]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
        1    5.7366    0.1102    0.6945    5.0140 ^ u_lane[3].u_core.u_squarer.multiplier[0]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
      [6 stages left out]
        1    5.5585    0.1637    0.9622    7.5733 v _42914_/COUT (sky130_fd_sc_hd__fa_1)
      [3 stages left out]
        2    8.3340    0.1908    0.9656    9.8824 v _42933_/COUT (sky130_fd_sc_hd__fa_1)
      [5 stages left out]
        2    8.3803    0.1914    0.9657   13.6632 v _42959_/COUT (sky130_fd_sc_hd__fa_1)
      [5 stages left out]
                       0.0648    0.0001   16.0782 v u_lane[3].u_core.u_squarer.quarter_low[15]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)
                                          16.0782   data arrival time

                                13.3330   13.3330   clock clk (rise edge)
      [11 clock tree stages left out]
                       0.1442    0.0008   17.2407 ^ u_lane[3].u_core.u_squarer.quarter_low[15]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                -0.4000   16.8407   clock uncertainty
                                 0.4113   17.2519   clock reconvergence pessimism
                                -0.6394   16.6125   library setup time
                                          16.6125   data required time
                                           0.5343   slack (MET)

Flip-flop clock-to-output (0.695 ns), then 22 cells (9 fa, 3 o21ai, 2 clkinv, 2 inv, 6 other; 5 of them buffers or inverters) taking 11.064 ns to the D pin at 16.078 ns. Clock arrivals after their edges: launch clock 4.319 ns, capture clock 3.908 ns. Capture side: clock uncertainty -0.400 ns, clock reconvergence pessimism +0.411 ns, library setup time -0.639 ns. It is limited by the ripple of the lane squarer's carry chain, which synthesis kept as full adders at about 0.75 ns each at ss_100C_1v60. A faster adder structure, or splitting the squarer's sum over two cycles in the RTL, would move it.

Setup path 3 of mode func at ss_100C_1v60 (0.551 ns, group clk) runs within ``u_lane[5]``.

.. code-block:: text

   Startpoint: u_lane[5].u_core.u_squarer.multiplicand[16]$_DFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_lane[5].u_core.u_squarer.quarter_high[15]$_DFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
      [11 clock tree stages left out]
                       0.1384    0.0020    4.2308 ^ u_lane[5].u_core.u_squarer.multiplicand[16]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
        2    5.4497    0.0997    0.7512    4.9819 v u_lane[5].u_core.u_squarer.multiplicand[16]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
      [2 stages left out]
        1    6.2650    0.1294    0.7589    6.7194 v _32444_/COUT (sky130_fd_sc_hd__fa_2)
        1    6.2200    0.1291    0.7575    7.4770 v _32445_/COUT (sky130_fd_sc_hd__fa_2)
      [7 stages left out]
        1    7.0154    0.1326    0.7636   13.5192 v _32453_/COUT (sky130_fd_sc_hd__fa_2)
      [7 stages left out]
                       0.0629    0.0001   15.9380 v u_lane[5].u_core.u_squarer.quarter_high[15]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)
                                          15.9380   data arrival time

                                13.3330   13.3330   clock clk (rise edge)
      [11 clock tree stages left out]
                       0.1368    0.0007   17.1576 ^ u_lane[5].u_core.u_squarer.quarter_high[15]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                -0.4000   16.7576   clock uncertainty
                                 0.3717   17.1293   clock reconvergence pessimism
                                -0.6405   16.4889   library setup time
                                          16.4889   data required time
                                           0.5509   slack (MET)

Flip-flop clock-to-output (0.751 ns), then 19 cells (15 fa, 1 nor2b, 1 clkinv, 1 xnor2, 1 other; 1 of them a buffer or inverter) taking 10.956 ns to the D pin at 15.938 ns. Clock arrivals after their edges: launch clock 4.231 ns, capture clock 3.825 ns. Capture side: clock uncertainty -0.400 ns, clock reconvergence pessimism +0.372 ns, library setup time -0.640 ns. It is the same squarer carry chain in another lane, 15 full adders deep; the same changes would move it.

The worst setup path of mode shift at ss_100C_1v60 (3.805 ns, group path delay) runs from port ``rst_n`` to ``u_rsd_out.rsd_data[21]`` (``u_rsd_out``).

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_rsd_out.rsd_data[21]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 v input external delay
        1    2.8902    0.0432    0.0231    0.0231 v rst_n (in)
      [22 stages left out]
       17   82.5562    0.2015    0.4838    7.0750 v rebuffer4716/X (sky130_fd_sc_hd__buf_4)
      [1 stage left out]
        2   29.8926    0.2813    0.7246    8.2579 v _33120_/X (sky130_fd_sc_hd__a32o_1)
        1   10.8631    0.4729    0.5161    8.7741 ^ _33121_/Y (sky130_fd_sc_hd__a22oi_1)
      [1 stage left out]
                       0.1240    0.0001    9.0751 v u_rsd_out.rsd_data[21]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)
                                           9.0751   data arrival time

                                13.3330   13.3330   max_delay
                                -0.4527   12.8803   library setup time
                                          12.8803   data required time
                                           3.8052   slack (MET)

Input port rst_n, input delay 0.000 ns, then 27 cells (22 buf, 1 mux2i, 1 clkinv, 1 a32o, 2 other; 23 of them buffers or inverters) taking 9.052 ns to the D pin at 9.075 ns. Capture side: max_delay +13.333 ns, library setup time -0.453 ns. It is limited by the reset distribution: in shift mode the test-mode bypass takes ``rst_n`` straight to the reset pins through a tree of 22 buffers, timed by the 13.333 ns bound. A tree built from a point nearer the pin would move it, and 3.8 ns remain.

The worst hold path of mode func at ff_n40C_1v95 (0.073 ns, group clk) runs within ``u_prop``.

.. code-block:: text

   Startpoint: u_prop.g_staging[10].peak[14]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_prop.live[10][14]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
      [11 clock tree stages left out]
                       0.0498    0.0013    1.4134 ^ u_prop.g_staging[10].peak[14]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
        2    4.9188    0.0433    0.1913    1.6047 ^ u_prop.g_staging[10].peak[14]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                       0.0433    0.0001    1.6048 ^ u_prop.live[10][14]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                           1.6048   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
      [11 clock tree stages left out]
                       0.0725    0.0023    1.6055 ^ u_prop.live[10][14]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0500    1.6555   clock uncertainty
                                -0.0844    1.5711   clock reconvergence pessimism
                                -0.0398    1.5313   library hold time
                                           1.5313   data required time
                                           0.0734   slack (MET)

Flip-flop clock-to-output (0.191 ns), straight into the D pin with no cell between. Clock arrivals after their edges: launch clock 1.413 ns, capture clock 1.605 ns. Capture side: clock uncertainty +0.050 ns, clock reconvergence pessimism -0.084 ns, library hold time -0.040 ns. It is limited by a register-to-register copy in the propagation's staging with no cell between, where the capture clock arrives 0.19 ns after the launch clock. Hold repair with a larger margin, or a tree that balances the two registers more closely, would move it.

Mode shift's worst hold path at ff_n40C_1v95 is the same path at the same slack.

The goals of the run:

.. list-table::
   :header-rows: 1

   * - Goal
     - Status
     - Figure
     - Bar
   * - macro_area_um2
     - PASS
     - 1,804,117.47
     - at least 1.804e+06
   * - bench_pass_cycles
     - PASS
     - 2,046
     - at most 2046
   * - bench_max_epoch_latency
     - PASS
     - 7
     - at most 8
   * - die_area_um2
     - PASS
     - 6,091,642.37
     - at most 6.766e+06

The verdict, from ``report.json`` and the last line of the run's log:

.. code-block:: text

   report.json  verdict PASS (acq-strip, sign-off 1.6d)
                30 checks passed
                n/a: rebuilt, levels, faults, record
   SIGNOFF PASS acq-strip: 30 passed; not applicable: rebuilt, levels, faults, record
