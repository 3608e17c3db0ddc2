Routed revised outline
======================

The revised outline (``make layout OUTLINE=strip``) takes the base's scan-stitched
netlist into a die that starts 244.80 µm higher, at 47.6% utilization of the L core, and
runs the same stages to its GDS. The floorplan check with ``--base-def`` passed all 77
items: the kept edges' pins match the base's, and the south pins keep their order.

Logic kept gate for gate
------------------------

The sign-off command's frozen check allows sizes, buffers, inverter pairs, cloned gates and
swaps of like pins against the base's netlist. On a strip built before commit ee644ee it
found 550 changed cones, each a cone that setup repair had rebuilt. Timing repair in the
revised outline now swaps no pins and rebuilds no logic. The strip still met setup, by
0.447 ns at the slow corner by the flow's own extraction, against 0.813 ns with rebuilt
cones.

.. list-table:: Strip runs, by the flow's own extraction
   :header-rows: 1

   * - Commit
     - Repair
     - Setup slack
     - Hold slack
     - Cells
     - Edges over
     - Router violations
   * - b23c8bf
     - Rebuilds logic
     - +0.813 ns
     - +0.084 ns
     - 47,131
     - 6
     - 0
   * - ee644ee, working tree
     - Sizes and buffers only
     - +0.447 ns
     - +0.075 ns
     - 46,994
     - 6
     - 0
   * - ee644ee
     - Sizes and buffers only
     - +0.349 ns
     - +0.087 ns
     - 51,514
     - 6
     - 0
   * - 0c2afb1
     - Sizes and buffers only
     - +0.347 ns
     - +0.070 ns
     - 47,914
     - 7
     - 0
   * - 242bbaf
     - Sizes and buffers only
     - +0.295 ns
     - +0.073 ns
     - 47,875
     - 7
     - 0

The third row starts from the base of commit ee644ee, whose placement changed with the
soft blockage above the snapshot cluster, so its scan-stitched netlist and chains differ
from those of the rows above.

The sign-off command then checked the strip of commit ee644ee: slack, electrical,
clocks, routing, antenna, placement and frozen all passed. Its own extraction gives
0.441 ns of setup slack at ss_100C_1v60 and 0.084 ns of hold slack at ff_n40C_1v95, in
both modes, where the flow's gave 0.349 ns and 0.087 ns.

Its final layout, though, filled 48.64% of the L core, over the floorplan check's limit of
48.5%. The routing stage's hold repair had inserted 3,593 buffers for one end under its
margin, because each call pads every end near the margin. With hold repaired on the
global routes only where an end misses hold (commit 0c2afb1), the strip fills 48.36% and
passes the check (77 items), and the sign-off command's seven checks pass again, with
0.446 ns of setup slack and 0.056 ns of hold slack. The base was rebuilt at that commit
too, and its final DEF came out byte for byte the same, since no end of the base missed
hold on the global routes.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 165 s
           note: pins: frozen.except allows 67 changes
   PASS  routing      6 of 6 items passed, 567 s
   figures: ... wire_length_um=3.0793e+06 period_ns=13.333 setup_slack_ns=0.44102 hold_slack_ns=0.083602

At commit 242bbaf, which keeps a site free beside the cells whose abutment broke rule
npc.2 in the base, the strip fills 48.34% of the L core and passes the floorplan check
(77 items). The sign-off command's slack, electrical, clocks, routing, antenna, placement
and frozen checks pass, with 0.453 ns of setup slack and 0.056 ns of hold slack.

Open points
-----------

Global routing left six or seven gcell edges over their adjusted capacity by one or two
tracks, most below the south-west corner of ``u_hyp``, where the denser strip packs logic
and wires against the table's pins, and the rest at the inner corner of the L and beside
``u_snap3``. Detailed routing ended with no violation. The DRC deck was not run on the
strip's GDS here.
