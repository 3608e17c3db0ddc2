Layout of release 2.0
=====================

Release 2.0 is the ECO revision's sources with a clock gate on every SRAM port
(``lp/sram_clock_gates.patch``), synthesized afresh (40,218 cells, 11,792 registers) and laid
out in the revised outline (``make layout OUTLINE=lp``). Each full layout took about five
minutes with 8 threads. The runs below decided the clock tree's handling of the gates and
the placement settings.

Clock tree: where the gates hang
--------------------------------

The first tree hung each gate's clock pin straight on the input net of the nearest ungated
leaf buffer, as release 1.0 hung the macro pins through a buffer of their own. The gate's
delay at the slow corner is longer than a leaf buffer's, so the macro pins came out late:

.. code-block:: text

   SRAM clock u_snap0.u_macro/clk0 func_ss_100C_1v60: pin 4.099 ns, 32 capture registers at 3.711 ns on average, pin minus registers +0.388 ns

``flow/cts_lp.tcl`` now hangs each gate through a new buffer at the leaf's parent, fed from
the parent's input, and moves that buffer one level further up while the macro pin is later
than the mean of its capture registers at ss_100C_1v60. In the final layout four buffers
moved up once, and every clocked macro pin then arrives 0.05 to 0.35 ns before its capture
registers at the slow corner. At the fast corner ``u_snap3``'s ``clk0`` is 0.010 ns after
them, the others before. ``doc/floorplan.rst`` gives the table.

Placement: gcell edges over capacity
------------------------------------

The first complete layout, with the placement settings of the other outlines, routed with
no router violation but left ten gcell edges over their adjusted capacity after global
routing. Eight lay within 70 µm of the notch's inner corner at (1,704.80, 1,646.96), where
the routes between the two arms turn, and two beside the hypothesis table's lower left
corner, under its port 0 clock pin and among the sequencer's peak gates. The revised
outline of release 1.0 had its tightest gcell at the same corner (95% of what detailed
routing can fill) with none over.

A density cap of 50% within 120 µm of the corner, held during global placement only, took
global routing to 7 edges, but 10 remained after the repair's second global route. The
routability-driven placer aims its estimate of routing demand at 85% of capacity. Four
runs with lower aims, the corner cap kept, gave:

.. list-table::
   :header-rows: 1

   * - Placer's routing aim
     - Edges over capacity: global, after repair, after antenna diodes
     - Routed setup at ss / hold at ff (ns, flow's extraction)
   * - 85% (first layout, no cap)
     - 10, 10, 13
     - +0.461 / +0.113
   * - 85%
     - 7, 10, 9
     - +0.444 / +0.064
   * - 80%
     - 5, 4, 5
     - +0.405 / +0.076
   * - 75%
     - 1, 2, 2
     - +0.340 / +0.052
   * - 70%
     - 4, 5, 3
     - +0.391 / not read
   * - 65%
     - 2, 1, 2
     - +0.364 / not read

Every run routed with no router violation. 75% was taken. The edges left, one track over
each, lie at the same two pinch points: the gcell at the notch's inner corner, and the gcell
just west of the hypothesis table's lower left corner, whose horizontal capacity is two
tracks. They are open against the aim of no edge over capacity, and the detailed router
clears them.

Hold repair
-----------

The tree's hold repair adds about 1,700 buffers, against 251 in the revised outline of
release 1.0. They sit mostly on register-to-register copies in the lanes and the propagation
unit, whose hold of a few hundredths of a nanosecond at the fast corner is under the
repair's margin of 0.1 ns. They switch only when those registers load, so their power is
small, but they add area near the middle of the block.

What was not run
----------------

No placement fix of the two remaining pinch points was tried, and the gate placement beside
the hypothesis table's clock pin was left as the tree stage places it.
