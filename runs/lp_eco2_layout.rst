Release 2.2: clear paths to the clock gates, an ECO on release 2.1's layout
===============================================================

Release 2.2's functional constraints follow the flops' clear arcs. With them, 14 paths
from the core reset stage through a flop's clear and its output miss setup at the enables
of the logic's own clock gates at ss_100C_1v60: the CORDIC unit's gate, the twelve peak
gates and the propagation unit's live gate. None of them may be excepted, since a gate
whose enable changes late gives a runt clock pulse. The ECO stage ``flow/eco_clears.tcl``
(``make layout OUTLINE=lp_eco2``) fixes them on release 2.1's routed database. It keeps every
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
   * - Final: the trunk off ``rebuffer3001``, three groups of up to 48 clears, the live
       gate's subtree fed from ``net3158``
     - 4
     - 0
     - 23

Both runs pass ``frozen`` with pins, pin order, outline and placement kept. The router moved
one neighbouring net in the trial and none in the final, added no antenna cell, and left no
violation; its check of the final database counts 0, and ``check_antennas`` finds none. The
GDS streams with all 223 masters matched.

The 14 enables
--------------

Setup slack in ns, from the sign-off command's timing of the draft constraints, with the
layout tool's own figure at the slow corner after the ECO for comparison (it reads these
paths 0.1 to 0.2 ns worse).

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
     - +0.570
     - +0.395
     - +6.522
     - +8.932
   * - ``u_seq.g_peak[0].u_peak_gate``
     - −1.336
     - +0.714
     - +0.554
     - +6.710
     - +9.047
   * - ``u_seq.g_peak[1].u_peak_gate``
     - −1.216
     - +0.835
     - +0.656
     - +6.769
     - +9.072
   * - ``u_seq.g_peak[2].u_peak_gate``
     - −1.365
     - +0.678
     - +0.455
     - +6.700
     - +9.044
   * - ``u_seq.g_peak[3].u_peak_gate``
     - −1.296
     - +0.752
     - +0.598
     - +6.733
     - +9.063
   * - ``u_seq.g_peak[4].u_peak_gate``
     - −1.412
     - +0.796
     - +0.624
     - +6.599
     - +8.965
   * - ``u_seq.g_peak[5].u_peak_gate``
     - −0.717
     - +1.458
     - +1.290
     - +6.958
     - +9.202
   * - ``u_seq.g_peak[6].u_peak_gate``
     - −0.964
     - +1.086
     - +0.894
     - +6.860
     - +9.147
   * - ``u_seq.g_peak[7].u_peak_gate``
     - −0.788
     - +1.265
     - +1.052
     - +6.941
     - +9.186
   * - ``u_seq.g_peak[8].u_peak_gate``
     - −1.021
     - +1.030
     - +0.853
     - +6.798
     - +9.079
   * - ``u_seq.g_peak[9].u_peak_gate``
     - −0.794
     - +1.257
     - +1.132
     - +6.937
     - +9.185
   * - ``u_seq.g_peak[10].u_peak_gate``
     - −0.933
     - +1.110
     - +0.920
     - +6.856
     - +9.144
   * - ``u_seq.g_peak[11].u_peak_gate``
     - −0.942
     - +1.205
     - +1.056
     - +6.807
     - +9.084
   * - ``u_prop.u_live_gate``
     - −0.684
     - +0.289
     - +0.217
     - +6.328
     - +8.729

The live gate's worst path now starts at ``u_prop.valid0``, a clear that stays on the tree
with the slack it had in release 2.1.

Everything else
---------------

Every path that does not pass a clear keeps its time: with the clear arcs off, the layout
tool's worst setup is +0.207 ns at ss (``hyp_valid`` to ``hyp_ready``, +0.204 ns in
release 2.1) and the worst hold +0.053 ns at ff_n40C_1v95. In the sign-off command's timing
hold, recovery and removal are met at every corner: hold +0.340, +0.116 and +0.046 ns at
ss, tt and ff as in release 2.1, recovery +2.960 ns at ss, and removal +0.415, +0.202 and
+0.119 ns, all three on the sample reset. The moved clears' removal is the closest the
core reset comes: +0.254 ns at ff in the layout tool, against +0.375 ns before.

The slow corner still has 1,513 setup misses, against 1,749 in release 2.1, every one
through a clear, from the reset stage (1,502) or from ``smp_rst_n`` (11); those paths are
excepted by proof. 258 of release 2.1's misses are gone, since their clears moved too, and
22 endpoints that met before now miss:
the trunk's load makes ``rebuffer3001``'s part of the tree about 0.08 ns later, and the live
gate's new feed makes the part behind ``rebuffer3158``, a ``clkbuf_2``, about 0.4 ns later.
The output path from the reset stage through a clear to ``scan_out[0]`` keeps +0.059 ns at
ss (+0.140 ns before). A small buffer in front of the trunk's ``buf_16`` would spare those
paths, but both trials of it left the CORDIC gate short in the layout tool's timer: by
0.11 ns with the live gate's subtree on the trunk, and by 0.72 ns with that subtree on the
small buffer's own net.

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
sign-off command with the draft of release 2.2's constraints, without the reset exceptions,
and from the layout tool's timer; the whole sign-off run of release 2.2 is recorded in
``runs/signoff_records_2.2.rst``. Paths through the SRAMs rest on their typical views and
are estimates.
