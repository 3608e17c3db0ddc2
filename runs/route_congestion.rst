Global routing overflow at the snapshot cluster's east mouth
============================================================

The first routed base (commit 7da5b5f) left 10 to 14 gcell edges over their adjusted
capacity in each global route, by one or two tracks, with free tracks on every one. The
detailed router still finished with no violation. The congestion reports put nearly all of
them just outside the north-east corner of ``u_snap3``, at about x = 1545 to 1620 µm and
y = 1250 to 1300 µm. There the top row's port 1 pins (``dout1`` and ``addr1`` on the
upper edge) meet the logic of the cluster's east mouth.

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:18 usage:19 congestion:1
       bbox = (1545.6000, 1262.7000) - (1552.5000, 1269.6000) on Layer -
   [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks.

Each trial below ran the stages from the floorplan, or from placement, through the clock
tree, and then a global route of the clock tree stage's database with 100 congestion
iterations. The layer adjustments stayed at the measured 0.45, 0.35, 0.1 and 0.1.

.. list-table:: Gcell edges over the adjusted capacity
   :header-rows: 1

   * - Trial
     - Edges
     - Where the last ones lie
   * - As placed (commit 7da5b5f)
     - 7
     - North-east of ``u_snap3``
   * - Routability-driven global placement
     - 7
     - North-east of ``u_snap3``
   * - Soft blockage above the top row, to 30 µm past its east side, 40 µm deep
     - 2
     - East of the blockage
   * - The same, to 80 µm past its east side
     - 1
     - East of the blockage
   * - The same, 60 µm deep
     - 1
     - Inner corner of the L, beside ``tk_wake_req``

Routability-driven placement changed nothing, since the overflow over the whole die was
too small to start it. A partial blockage (a density limit of 30%) stopped detailed
placement, because the fixed taps under it counted against the limit. The soft blockage
to 80 µm past the cluster's east side and 40 µm deep took the count from 7 to 1 and left
the slack after the clock tree as it was (+0.675 ns setup, +0.100 ns hold at the fast
corner). The floorplan stage now draws it. A deeper blockage only moved the last edge.

The revised outline
-------------------

The revised outline, at 47.6% of the L core, kept six edges with the blockage above: four
just below the south-west corner of ``u_hyp`` and two at the inner corner of the L. Two
more trials ran its stages through routing with further soft blockages. Neither was
committed.

.. list-table:: Revised outline, gcell edges over the adjusted capacity before detailed routing
   :header-rows: 1

   * - Trial
     - Edges
     - Where the last ones lie
   * - Blockage above the top row (commit ee644ee)
     - 6
     - Below ``u_hyp``'s south-west corner, inner corner of the L
   * - Also 120 µm by 40 µm below that corner, and 50 µm by 50 µm at the inner corner
     - 7
     - Beside the east edge of ``u_snap3``, near its ``csb1`` pin
   * - Also 80 µm by 40 µm beside that east edge
     - 3
     - Below ``u_hyp``'s south-west corner, inside the macro's 10 µm halo

The last three edges lie in the halo, where no cell stands, so they come from the wires
into the table's left and bottom pins and no placement blockage can reach them. Moving
the table away from the link pins might. The extra blockages were left out, since they
did not end the overflow and each one changes the base's placement and netlist.


Outline of the frozen netlist
-----------------------------

Laid out again in the outline sized from the frozen netlist, with the blockage above, the
base kept 6, 5 and 4 gcell edges over capacity in its three global routes (after the clock
tree, after repair, after antenna repair) and the revised outline 4, 6 and 6. The base's
edges lay 55 to 70 µm north-east of ``u_snap3``'s top corner, on short met2 nets of the
Gold code jump logic in ``u_seq``, which the placer had packed at the same density as any
other logic. The revised outline's lay below the south-west corner of ``u_hyp``, among the
clock-gated peak registers of ``u_seq`` and the repair buffers that pass between the two
north SRAMs, and at the L's inner corner. The pins and tie-offs were not the cause: each
tied SRAM pin has a tie cell of its own beside it.

The placer swells cells where its estimate of routing demand reaches capacity, and by
default it aims at demand equal to capacity. A spot that it leaves exactly full ends one
track over in the router's count, which is what every remaining edge showed. Each trial
below ran both outlines from the floorplan through detailed routing.

.. list-table:: Gcell edges over the adjusted capacity in the three global routes, and slack after routing
   :header-rows: 1

   * - Trial
     - Base
     - Revised
     - Setup at ss, hold at ff (base; revised)
   * - No aim, as at 23a079a
     - 6, 5, 4
     - 4, 6, 6
     - +0.230, +0.072 ns; +0.417, +0.063 ns
   * - Demand aimed at 90% of capacity
     - 1, 1, 0
     - 5, 5, 3
     - +0.647, +0.078 ns; +0.492, +0.081 ns
   * - Demand aimed at 85% of capacity (committed)
     - 1, 0, 0
     - 0, 2, 2
     - +0.565, +0.061 ns; +0.454, +0.084 ns
   * - 85%, with a soft blockage of 50 µm by 50 µm at the revised outline's inner corner
     - 1, 0, 0
     - 5, 2, 2
     - +0.565, +0.061 ns; +0.394, +0.084 ns

Aiming at 85% ends the overflow of the base before detailed routing, and that of the
revised outline's first global route. The revised outline keeps two edges, by one track
each, at the L's inner corner (about x = 1,670 to 1,684 µm, y = 1,632 to 1,646 µm), where
the buffers of timing repair after the first global route are legalized into the corner.
The blockage at the corner moved cells out of it in global placement but left the two
edges and added five elsewhere, so it was not committed; nor was the 90% aim. The detailed
router finished both outlines with no violation. Slack stayed positive in both, and the
base gained 0.3 ns over the trial without an aim because the spread logic has shorter
detours.

During these trials the revised outline's scan stitch stopped on a chain that a repair had
routed through a ``bufinv_16``, which the chain tracer did not follow. The tracer now
follows the kit's delay cells and its bufinv and bufbuf cells too.

The release layouts
-------------------

Keeping both sides of ``conb_1``, ``o21ai_0`` and ``and2_0`` free (commit ba9d6d7) moved
cells again. The release run's layouts, which are the ones signed off, keep one edge each
before detailed routing, over by one track:

.. list-table:: Gcell edges over the adjusted capacity in the release layouts
   :header-rows: 1

   * - Outline
     - After the tree, after repair, after antenna repair
     - Where
   * - Base
     - 1, 1, 1
     - Below the south-west corner of ``u_hyp`` (x = 1,145 to 1,152 µm, y = 2,042 to
       2,049 µm), capacity 11, usage 12
   * - Revised
     - 0, 0, 1
     - The gcell at the L's inner corner (x = 1,697 to 1,704 µm, y = 1,646 to 1,652 µm),
       which the notch's obstruction leaves two tracks, usage 3

These are the best figures of the attempts above, and the causes are the two macro and
notch corners where every route between the south-east part of the L and the north turns.
Detailed routing ended with no violation in both. The edge at the inner corner appears
only after a diode is placed there, so a diode kept out of the corner's gcell might end
it; that was not tried.
