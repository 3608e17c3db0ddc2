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

Worst paths and goals
---------------------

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
     - 0.640 ns
     - ``u_lane[0].u_core.u_squarer.carry`` (``u_lane[0]``)
     - ``u_lane[0].u_core.u_squarer.quarter_high[14]`` (``u_lane[0]``)
   * - Setup 2, func, ss_100C_1v60
     - 0.644 ns
     - ``u_lane[6].u_core.u_squarer.multiplier[0]`` (``u_lane[6]``)
     - ``u_lane[6].u_core.u_squarer.quarter_high[14]`` (``u_lane[6]``)
   * - Setup 3, func, ss_100C_1v60
     - 0.688 ns
     - ``u_lane[3].u_core.u_squarer.carry`` (``u_lane[3]``)
     - ``u_lane[3].u_core.u_squarer.quarter_high[14]`` (``u_lane[3]``)
   * - Setup, shift, ss_100C_1v60
     - 4.471 ns
     - port ``rst_n``
     - ``u_rsd_out.rsd_data[40]`` (``u_rsd_out``)
   * - Hold, func, ff_n40C_1v95
     - 0.055 ns
     - ``u_lane[6].u_core.entry_word[24]`` (``u_lane[6]``)
     - ``u_lane[6].u_core.u_wipeoff.half_i_low[4]`` (``u_lane[6]``)

Setup path 1 of mode func at ss_100C_1v60 (0.640 ns, group clk) runs within ``u_lane[0]``.

.. code-block:: text

   Startpoint: u_lane[0].u_core.u_squarer.carry$_DFFE_PP0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_lane[0].u_core.u_squarer.quarter_high[14]$_DFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
      [15 clock tree stages left out]
                       0.1478    0.0020    5.3049 ^ u_lane[0].u_core.u_squarer.carry$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
        3   15.8892    0.1863    0.8523    6.1573 v u_lane[0].u_core.u_squarer.carry$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
        1    5.4057    0.1255    0.8741    7.0313 v _42565_/COUT (sky130_fd_sc_hd__fa_2)
      [1 stage left out]
        1    6.8725    0.1318    0.7625    8.5485 v _42571_/COUT (sky130_fd_sc_hd__fa_2)
      [12 stages left out]
        1    2.7069    0.1444    0.9393   17.0604 v _42609_/SUM (sky130_fd_sc_hd__fa_1)
      [1 stage left out]
                       0.1849    0.0001   17.2511 ^ u_lane[0].u_core.u_squarer.quarter_high[14]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)
                                          17.2511   data arrival time

                                13.3330   13.3330   clock clk (rise edge)
      [15 clock tree stages left out]
                       0.1480    0.0009   18.1303 ^ u_lane[0].u_core.u_squarer.quarter_high[14]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                -0.4000   17.7303   clock uncertainty
                                 0.4706   18.2009   clock reconvergence pessimism
                                -0.3096   17.8913   library setup time
                                          17.8913   data required time
                                           0.6402   slack (MET)

Flip-flop clock-to-output (0.852 ns), then 17 cells (15 fa, 1 clkinv, 1 o22ai; 1 of them a buffer or inverter) taking 11.094 ns to the D pin at 17.251 ns. Clock arrivals after their edges: launch clock 5.305 ns, capture clock 4.797 ns. Capture side: clock uncertainty -0.400 ns, clock reconvergence pessimism +0.471 ns, library setup time -0.310 ns. It is limited by the ripple of 15 full adders in the lane's squarer, about 0.75 ns each at ss_100C_1v60, which synthesis kept as a carry chain. A faster adder structure in synthesis, or splitting the squarer's sum over two cycles in the RTL, would move it; the layout adds little, since the stages' wires are short.

Setup path 2 of mode func at ss_100C_1v60 (0.644 ns, group clk) runs within ``u_lane[6]``.

.. code-block:: text

   Startpoint: u_lane[6].u_core.u_squarer.multiplier[0]$_DFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_lane[6].u_core.u_squarer.quarter_high[14]$_DFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
      [14 clock tree stages left out]
                       0.1525    0.0022    5.3366 ^ u_lane[6].u_core.u_squarer.multiplier[0]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
        4   10.8949    0.1480    0.8104    6.1471 v u_lane[6].u_core.u_squarer.multiplier[0]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
      [9 stages left out]
        1    6.4614    0.1299    0.7587   12.3844 v _43380_/COUT (sky130_fd_sc_hd__fa_2)
      [2 stages left out]
        1    6.6980    0.1307    0.7617   14.6580 v _43389_/COUT (sky130_fd_sc_hd__fa_2)
      [4 stages left out]
        1    2.6819    0.1443    0.9383   17.1244 v _43403_/SUM (sky130_fd_sc_hd__fa_1)
      [1 stage left out]
                       0.1853    0.0001   17.3155 ^ u_lane[6].u_core.u_squarer.quarter_high[14]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)
                                          17.3155   data arrival time

                                13.3330   13.3330   clock clk (rise edge)
      [14 clock tree stages left out]
                       0.1524    0.0016   18.1610 ^ u_lane[6].u_core.u_squarer.quarter_high[14]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                -0.4000   17.7610   clock uncertainty
                                 0.5080   18.2690   clock reconvergence pessimism
                                -0.3091   17.9599   library setup time
                                          17.9599   data required time
                                           0.6444   slack (MET)

Flip-flop clock-to-output (0.810 ns), then 19 cells (15 fa, 1 nand2, 1 inv, 1 clkinv, 1 other; 2 of them buffers or inverters) taking 11.168 ns to the D pin at 17.316 ns. Clock arrivals after their edges: launch clock 5.337 ns, capture clock 4.828 ns. Capture side: clock uncertainty -0.400 ns, clock reconvergence pessimism +0.508 ns, library setup time -0.309 ns. It is the same squarer carry chain in another lane, with a longer launch through the multiplier register; the same changes would move it.

Setup path 3 of mode func at ss_100C_1v60 (0.688 ns, group clk) runs within ``u_lane[3]``.

.. code-block:: text

   Startpoint: u_lane[3].u_core.u_squarer.carry$_DFFE_PP0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_lane[3].u_core.u_squarer.quarter_high[14]$_DFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
      [14 clock tree stages left out]
                       0.1569    0.0005    5.3103 ^ u_lane[3].u_core.u_squarer.carry$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
        3   14.8895    0.1779    0.8491    6.1593 v u_lane[3].u_core.u_squarer.carry$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
        1    6.3474    0.1298    0.8787    7.0380 v _42978_/COUT (sky130_fd_sc_hd__fa_2)
        1    6.1269    0.1288    0.7569    7.7949 v _42981_/COUT (sky130_fd_sc_hd__fa_2)
      [13 stages left out]
        1    3.0463    0.1486    0.9439   17.0305 v _43022_/SUM (sky130_fd_sc_hd__fa_1)
      [1 stage left out]
                       0.2058    0.0001   17.2421 ^ u_lane[3].u_core.u_squarer.quarter_high[14]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)
                                          17.2421   data arrival time

                                13.3330   13.3330   clock clk (rise edge)
      [14 clock tree stages left out]
                       0.1569    0.0016   18.1386 ^ u_lane[3].u_core.u_squarer.quarter_high[14]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                -0.4000   17.7386   clock uncertainty
                                 0.5057   18.2443   clock reconvergence pessimism
                                -0.3147   17.9297   library setup time
                                          17.9297   data required time
                                           0.6875   slack (MET)

Flip-flop clock-to-output (0.849 ns), then 17 cells (15 fa, 1 clkinv, 1 o22ai; 1 of them a buffer or inverter) taking 11.083 ns to the D pin at 17.242 ns. Clock arrivals after their edges: launch clock 5.310 ns, capture clock 4.806 ns. Capture side: clock uncertainty -0.400 ns, clock reconvergence pessimism +0.506 ns, library setup time -0.315 ns. It is the same squarer carry chain in a third lane; the eight lanes differ by their placement by 50 ps at most.

The worst setup path of mode shift at ss_100C_1v60 (4.471 ns, group path delay) runs from port ``rst_n`` to ``u_rsd_out.rsd_data[40]`` (``u_rsd_out``).

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_rsd_out.rsd_data[40]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 v input external delay
        1   10.0454    0.0725    0.0605    0.0605 v rst_n (in)
      [25 stages left out]
       17   89.2717    0.0983    0.3641    6.5521 v rebuffer3186/X (sky130_fd_sc_hd__buf_12)
      [1 stage left out]
        2   26.4717    0.1806    0.7211    7.4466 v _33412_/X (sky130_fd_sc_hd__a2bb2o_2)
        1   19.3651    0.7297    0.6808    8.1274 ^ _33413_/Y (sky130_fd_sc_hd__a22oi_1)
      [1 stage left out]
                       0.1147    0.0001    8.4136 v u_rsd_out.rsd_data[40]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)
                                           8.4136   data arrival time

                                13.3330   13.3330   max_delay
                                -0.4479   12.8851   library setup time
                                          12.8851   data required time
                                           4.4715   slack (MET)

Input port rst_n, input delay 0.000 ns, then 30 cells (22 buf, 2 clkbuf, 1 mux2i, 1 clkinv, 4 other; 25 of them buffers or inverters) taking 8.353 ns to the D pin at 8.414 ns. Capture side: max_delay +13.333 ns, library setup time -0.448 ns. It is limited by the reset distribution: in shift mode the test-mode bypass takes ``rst_n`` straight to the reset pins through a buffer tree of 25 buffers and inverters, timed by the 13.333 ns bound. A tree built from a point nearer the pin would move it, but 4.5 ns remain.

The worst hold path of mode func at ff_n40C_1v95 (0.055 ns, group clk) runs within ``u_lane[6]``.

.. code-block:: text

   Startpoint: u_lane[6].u_core.entry_word[24]$_DFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_lane[6].u_core.u_wipeoff.half_i_low[4]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
      [15 clock tree stages left out]
                       0.0648    0.0005    1.7149 ^ u_lane[6].u_core.entry_word[24]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
        2    8.2836    0.0615    0.2044    1.9194 ^ u_lane[6].u_core.entry_word[24]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
                       0.0615    0.0002    1.9196 ^ u_lane[6].u_core.u_wipeoff.half_i_low[4]$_DFF_PP0_/SCD (sky130_fd_sc_hd__sdfrtp_2)
                                           1.9196   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
      [14 clock tree stages left out]
                       0.0789    0.0014    1.9773 ^ u_lane[6].u_core.u_wipeoff.half_i_low[4]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_2)
                                 0.0500    2.0273   clock uncertainty
                                -0.0434    1.9839   clock reconvergence pessimism
                                -0.1197    1.8642   library hold time
                                           1.8642   data required time
                                           0.0554   slack (MET)

Flip-flop clock-to-output (0.204 ns), straight into the SCD pin with no cell between. Clock arrivals after their edges: launch clock 1.715 ns, capture clock 1.977 ns. Capture side: clock uncertainty +0.050 ns, clock reconvergence pessimism -0.043 ns, library hold time -0.120 ns. It is limited by a scan connection with no cell between two flops of one lane, where the capture clock arrives 0.26 ns after the launch clock. Hold repair with a larger margin, or stitching neighbours with closer clock arrivals, would move it.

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
     - not judged
     - 6,765,733.88
     - at most 6,766,000 (signoff/acq.limits.toml)

The verdict, from ``report.json`` and the last line of the run's log:

.. code-block:: text

   report.json  verdict PASS (acq, sign-off 1.6d)
                29 checks passed
                n/a: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
