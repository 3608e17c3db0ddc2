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

