Release 2.2: clear paths to the clock gates and ports, an ECO on release 2.1's layout
=====================================================================================

Release 2.2's functional constraints follow the flops' clear arcs. With them, 14 paths
from the core reset stage through a flop's clear and its output miss setup at the enables
of the logic's own clock gates at ss_100C_1v60: the CORDIC unit's gate, the twelve peak
gates and the propagation unit's live gate. None of them may be excepted, since a gate
whose enable changes late gives a runt clock pulse. No exception may end at an output port
either, so every path through a clear to a port must keep 0.5 ns of setup slack in the
layout tool's timer at the slow corner. A chip that times the block flat or through its
timing models then sees no miss. The ECO stage ``flow/eco_clears.tcl``
(``make layout OUTLINE=lp_eco2``) fixes both on release 2.1's routed database. It keeps every
cell, pin and placement of release 2.1, puts its new cells on fill sites, and routes only
the nets it touches again.

What the paths showed
---------------------

Each miss starts at ``u_core_reset.staged``, passes the test-mode mux at the root of the
core reset tree, and then a chain of up to fourteen repair buffers and inverters, several of
them of drive 1 or 2, before it reaches a clear: 3.3 to 4.4 ns at the slow corner. The logic
behind the clears takes 5 to 8 ns more. The enables' cones hold 113 clears on the tree. In
the layout tool's timer 85 of them launch a path that misses or comes within 0.2 ns of
missing, and two more within 0.5 ns share a leaf net with those. They sit in four places:
the sequencer's results (``u_seq.result``) and its best energy and index registers, in three
clusters, and the live gate's ``u_prop.remaining`` counter. The logic side offers no fix of
that size. The worst path needs 2 ns, and its slowest stages, two ``maj3`` and an ``or2_2`` of
0.8 to 1.0 ns each, serve the enables' clocked paths too and could only be resized, which
the ECO's rules forbid.

The mux itself is slow to drive more load. A first trial took the branch straight off the
mux output, and the extra load made the whole tree about 0.17 ns later, which ate the
margin of the clears that stayed on it.

What the ECO does
-----------------

The branch takes the output of ``rebuffer3001``, the buffer on the mux output whose part of
the tree holds none of the clears that stay in the enables' cones, and a ``buf_16`` beside
it drives a new trunk north and east. An ``inv_8`` among each of the three clusters of the
sequencer takes its clears off the tree (75 clears in all, from 16 leaf nets). The live
gate's counter needed 1 ns, so its whole subtree, the ``inv_8`` ``rebuffer4032`` and the
buffer behind it, now takes an earlier net of the tree 150 um away (``net3158``) in place of
``net3151``; no new cell is needed there. The stage finds the enables, the clears and the
groups from the timing of the start itself, and refuses padded masters and any change to a
scan net, so release 2.1's chain list stands.

For the paths to the ports, a ``bufinv_8`` beside the trunk's buffer takes the clears of the
last flops of scan chains 0, 1 and 3 off the tree, and the synchronizer's second stage takes
its clear two buffers earlier in the chain of repeaters that carries ``rst_n``. The section
*The paths to the ports* below tells why.

.. list-table:: Counts of the sign-off command's ``frozen`` check against release 2.1
   :header-rows: 1

   * - Run
     - Cells added
     - Cells removed, resized or moved
     - Nets routed again
   * - Trial: a ``buf_16`` on the mux output, one inverter for each group of up to 24 clears
       (11 groups)
     - 12
     - 0
     - 33
   * - Enables alone: the trunk off ``rebuffer3001``, three groups of up to 48 clears, the
       live gate's subtree fed from ``net3158``
     - 4
     - 0
     - 23
   * - The same with the ports, their clears driven by an ``inv_8`` on the trunk
     - 5
     - 0
     - 29
   * - Final: the same with the ports, their clears driven by a ``bufinv_8`` on the trunk
     - 5
     - 0
     - 29

Every run passes ``frozen`` with pins, pin order, outline and placement kept, and the final
run stays well inside the bounds of 24 cells and 66 nets. The router moved one neighbouring
net in the trial and none in the later runs, and added no antenna cell. Its check of the
final database counts no violation, and ``check_antennas`` finds none. The GDS streams with
all 223 masters matched.

The 14 enables
--------------

Setup slack in ns after the final run, from the sign-off command's timing of release 2.2's
functional constraints without the reset exceptions, with the layout tool's own figure at
the slow corner for comparison (it reads these paths 0.1 to 0.2 ns worse).

.. list-table::
   :header-rows: 1

   * - Enable (``GATE``)
     - ss, release 2.1
     - ss, ECO
     - ss, ECO, layout tool
     - tt, ECO
     - ff, ECO
   * - ``u_seq.u_cordic.u_clock_gate``
     - −1.651
     - +0.562
     - +0.387
     - +6.521
     - +8.932
   * - ``u_seq.g_peak[0].u_peak_gate``
     - −1.336
     - +0.700
     - +0.537
     - +6.700
     - +9.047
   * - ``u_seq.g_peak[1].u_peak_gate``
     - −1.216
     - +0.821
     - +0.640
     - +6.760
     - +9.073
   * - ``u_seq.g_peak[2].u_peak_gate``
     - −1.365
     - +0.663
     - +0.439
     - +6.690
     - +9.044
   * - ``u_seq.g_peak[3].u_peak_gate``
     - −1.296
     - +0.737
     - +0.581
     - +6.722
     - +9.064
   * - ``u_seq.g_peak[4].u_peak_gate``
     - −1.412
     - +0.779
     - +0.616
     - +6.599
     - +8.965
   * - ``u_seq.g_peak[5].u_peak_gate``
     - −0.717
     - +1.442
     - +1.273
     - +6.958
     - +9.202
   * - ``u_seq.g_peak[6].u_peak_gate``
     - −0.964
     - +1.069
     - +0.877
     - +6.848
     - +9.147
   * - ``u_seq.g_peak[7].u_peak_gate``
     - −0.788
     - +1.250
     - +1.036
     - +6.940
     - +9.187
   * - ``u_seq.g_peak[8].u_peak_gate``
     - −1.021
     - +1.015
     - +0.838
     - +6.799
     - +9.080
   * - ``u_seq.g_peak[9].u_peak_gate``
     - −0.794
     - +1.241
     - +1.115
     - +6.930
     - +9.186
   * - ``u_seq.g_peak[10].u_peak_gate``
     - −0.933
     - +1.100
     - +0.909
     - +6.848
     - +9.146
   * - ``u_seq.g_peak[11].u_peak_gate``
     - −0.942
     - +1.191
     - +1.041
     - +6.809
     - +9.085
   * - ``u_prop.u_live_gate``
     - −0.684
     - +0.288
     - +0.217
     - +6.327
     - +8.729

The live gate's worst path now starts at ``u_prop.valid0``, a clear that stays on the tree
with the slack it had in release 2.1. The port driver's input on the trunk makes the
enables that the trunk feeds up to 0.017 ns later at ss than the enables' part of the ECO
left them (+0.570 ns for the CORDIC gate). An ``inv_8`` in its place, with 0.018 pF of
input load against the ``bufinv_8``'s 0.002 pF, made them 0.03 to 0.05 ns later.

The paths to the ports
----------------------

Ten of the 77 output ports are reached from the reset stage or from ``rst_n`` through a
clear. Seven are scan outputs, which the last flop of each chain drives through buffers in
the functional mode, so such a path passes that flop's clear and no other logic. The other
three are the handshake ports, whose flops clear from the synchronizer's output through the
ports' own reset net. Each port's budget counts from the clock of a register near the mean
clock arrival, and the layout tool takes an early, derated arrival there with reconvergence
credit. That reads the reset stage's path to ``scan_out[0]`` 0.33 ns tighter than sign-off,
and the layout tool's extraction 0.11 ns slower. The timing model adds another 0.26 ns. The
register changes between layouts. On release 2.1 the same path had 0.24 ns of reconvergence
credit, and after the enables' part of the ECO only 0.05 ns.

After the enables' part alone, ``scan_out[0]`` missed by 0.384 ns in the layout tool's flat
timing and by 0.640 ns through the model. Its chain's last flop,
``u_replay.g_bank[2].data[2]``, stands in the south-west of the die, 26 buffers down the
tree, and its clear fell at 11.0 ns. ``scan_out[1]`` and ``scan_out[3]`` had lost 0.62 and
0.27 ns, partly to the change of register and partly to the live gate's new feed and the
trunk's load, and failed through the model. ``hyp_ready`` had +0.344 ns.

The stage times every output port from the reset stage and from ``rst_n`` in its own mode
for the clear paths, and moves the first clear of each path that comes within 1.0 ns of its
budget at the start. That margin holds the 0.5 ns, the 0.45 ns by which the enables' moves
slow parts of the tree, and the shift of the register. Five ports come within it.

* The clears of the last flops of chains 0, 1 and 3 take a net of their own, driven by a
  ``bufinv_8`` beside the trunk's ``buf_16``. The net crosses the die (0.37 pF), and the
  clears now fall at about 7.3 ns in place of 9.3 to 11.0 ns, with 0.49 ns of slew.
* The synchronizer's second stage, ``u_core_reset.u_sync.stage[1]``, takes its clear from
  ``net4483``, the output of ``load_slew4483``, which is the last repeater of ``rst_n`` on
  its way down from the north pin. It took ``net4482`` before, behind two more buffers,
  ``rebuffer23`` and ``load_slew4482``. The first stage stays on ``net4482``, so no buffer
  is left without a load. The clear falls 0.45 ns earlier for all three handshake ports.

Every clear stays on its own reset, so the logic and the test-mode bypass do not change.
The earlier clear of the synchronizer shortens the path from ``rst_n`` through it to the
reset stage. Its hold at ff_n40C_1v95 in the layout tool falls from 0.475 to 0.325 ns, and
the sign-off command's worst hold at the reset stage, from the synchronizer's clock, stays
at 0.214 ns. The three moved flops keep at least 0.444 ns of removal at ff_n40C_1v95 in
the layout tool.

Setup slack in ns at ss_100C_1v60 in the layout tool, flat as the hand-off check's budgets
pass times it, and through the slow corner's timing model written from each layout:

.. list-table::
   :header-rows: 1

   * - Port
     - Launching clear
     - Flat, release 2.1
     - Flat, enables alone
     - Flat, final
     - Model, enables alone
     - Model, final
   * - ``scan_out[0]``
     - ``u_replay.g_bank[2].data[2]``
     - −0.114
     - −0.384
     - +3.138
     - −0.640
     - +2.841
   * - ``scan_out[1]``
     - ``u_lane[4].u_core.work_freq[6]``
     - +0.734
     - +0.111
     - +2.209
     - −0.145
     - +1.912
   * - ``scan_out[2]``
     - ``u_lane[4].u_core.u_carrier.phase[28]``
     - +1.255
     - +0.985
     - +1.025
     - +0.729
     - +0.728
   * - ``scan_out[3]``
     - ``u_lane[4].u_core.entry_word[1]``
     - +0.514
     - +0.244
     - +3.011
     - −0.013
     - +2.714
   * - ``scan_out[4]``
     - ``u_lane[7].u_core.entry_word[8]``
     - +1.898
     - +1.628
     - +1.668
     - +1.371
     - +1.370
   * - ``scan_out[5]``
     - ``u_lane[7].u_core.u_accum.acc_q[7]``
     - +2.196
     - +1.926
     - +1.966
     - +1.668
     - +1.667
   * - ``scan_out[6]``
     - ``u_lane[7].u_core.u_squarer.multiplier[11]``
     - +2.109
     - +1.839
     - +1.880
     - +1.583
     - +1.582
   * - ``hyp_ready``
     - ``u_core_reset.u_sync.stage[1]``
     - +0.346
     - +0.344
     - +0.819
     - +0.215
     - +0.690
   * - ``rsd_valid``
     - ``u_core_reset.u_sync.stage[1]``
     - +0.525
     - +0.523
     - +0.998
     - +0.390
     - +0.866
   * - ``tk_wake_ack``
     - ``u_core_reset.u_sync.stage[1]``
     - +1.423
     - +1.421
     - +1.897
     - +1.292
     - +1.767

The same ports in the sign-off command's timing, worst setup slack in ns:

.. list-table::
   :header-rows: 1

   * - Port
     - ss, release 2.1
     - ss, enables alone
     - ss, final
     - tt, final
     - ff, final
   * - ``scan_out[0]``
     - +0.140
     - +0.059
     - +3.449
     - +5.553
     - +6.398
   * - ``scan_out[1]``
     - +0.939
     - +0.522
     - +2.459
     - +5.028
     - +6.083
   * - ``scan_out[2]``
     - +1.513
     - +1.432
     - +1.432
     - +4.507
     - +5.716
   * - ``scan_out[3]``
     - +0.791
     - +0.710
     - +3.314
     - +5.531
     - +6.402
   * - ``scan_out[4]``
     - +2.166
     - +2.085
     - +2.085
     - +4.871
     - +5.963
   * - ``scan_out[5]``
     - +2.424
     - +2.343
     - +2.343
     - +4.981
     - +6.034
   * - ``scan_out[6]``
     - +2.350
     - +2.269
     - +2.269
     - +4.946
     - +6.009
   * - ``hyp_ready``
     - +0.758
     - +0.756
     - +1.220
     - +3.105
     - +3.840
   * - ``rsd_valid``
     - +0.894
     - +0.891
     - +1.355
     - +3.852
     - +4.824
   * - ``tk_wake_ack``
     - +1.789
     - +1.786
     - +2.250
     - +4.607
     - +5.534

``scan_out[7]`` and ``scan_out[8]`` have no path from the reset stage or ``rst_n``, and the
other 65 outputs are ``rsd_data`` and ``rsd_last``, whose flops have no clear.

Everything else
---------------

Every path that does not pass a clear keeps its time. With the clear arcs off, the layout
tool's worst setup is +0.206 ns at ss (``hyp_valid`` to ``hyp_ready``, +0.204 ns in
release 2.1) and the worst hold +0.053 ns at ff_n40C_1v95. In the sign-off command's timing
hold, recovery and removal are met at every corner.

.. list-table:: Worst slack in ns in the sign-off command's timing after the final run
   :header-rows: 1

   * - Check
     - ss
     - tt
     - ff
     - Release 2.1 (ss, tt, ff)
   * - Hold
     - +0.340
     - +0.114
     - +0.045
     - +0.340, +0.116, +0.046
   * - Recovery
     - +2.978
     - +7.586
     - +9.423
     - +3.005, +7.600, +9.433
   * - Removal, on the sample reset
     - +0.415
     - +0.202
     - +0.119
     - +0.415, +0.202, +0.119

Hold at tt and ff is 0.001 to 0.002 ns below release 2.1, at the same scan input of lane 4.
The moved clears' removal is the closest the core reset comes, +0.256 ns at ff in the
layout tool against +0.375 ns before.

The slow corner still has 1,513 setup misses, against 1,749 in release 2.1, every one
through a clear, from the reset stage (1,502) or from ``smp_rst_n`` (11). Those paths are
excepted by proof. The paths to the ports leave the set of missing endpoints as the enables'
part left it. 258 of release 2.1's misses are gone, since their clears moved too, and
22 endpoints that met before now miss. The trunk's load makes ``rebuffer3001``'s part of the
tree about 0.08 ns later, and the live gate's new feed makes the part behind
``rebuffer3158``, a ``clkbuf_2``, about 0.4 ns later. A small buffer in front of the trunk's
``buf_16`` would spare those 22 paths, but both trials of it left the CORDIC gate short in
the layout tool's timer, by 0.11 ns with the live gate's subtree on the trunk and by 0.72 ns
with that subtree on the small buffer's own net.

The worst setup path
--------------------

Release 2.1's worst setup path, from ``hyp_valid`` to the ready flop ``u_link.hyp_ready``
(+0.144 ns in sign-off, +0.197 ns in the layout tool's timer), was read again on release
2.1's extracted layout to find what a later change should try first. The layout tool's timer
swapped one cell at a time in memory and timed the path again. Nothing was written back.

.. list-table::
   :header-rows: 1

   * - Change
     - Slack at ss_100C_1v60, layout tool
   * - None
     - +0.197 ns
   * - ``rebuffer1295`` (``inv_1``, 0.77 ns at 0.67 ns slew) as ``inv_2``
     - +0.520 ns
   * - ``rebuffer1295`` as ``inv_4``
     - +0.699 ns
   * - The last buffer before the flop (``load_slew7628``) as ``buf_16``
     - +0.237 ns

The flop's clock stays on its leaf: the three nearest leaves lie 320 to 370 um away and
arrive within 0.04 ns of each other, and its clock wire costs 0.01 ns.

What was not run
----------------

The figures above come from ``--only timing`` and ``--only frozen,goals`` runs of the
sign-off command with release 2.2's functional constraints without the reset exceptions,
and from the layout tool's timer. No whole sign-off run of release 2.2 stands behind them.
The model figures come from the slow corner's views that the hand-off script wrote from
each layout. Neither ``make handoff`` nor ``make reset-exceptions-update`` was run again on
the final layout.
Paths through the SRAMs rest on their typical views and are estimates.
