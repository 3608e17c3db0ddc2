Release 2.3: spare cells on release 2.2's layout
================================================

Release 2.3 adds groups of spare cells to release 2.2's routed database, so that a later fix
can be made in the metal layers alone. The first run of the spare ECO was its trial, and its
layout is the one that release 2.3 keeps. It ran at ``edaadbf`` with ``THREADS=8`` on
release 2.2's layout rebuilt from the sources.

The planner at a pitch of 250 µm found only 37 points in the revised outline, whose macros
cover a larger share of the core than the base outline's (47 points there). At 240 µm it finds
49, and at 215 µm 55, so the pitch is 240 µm.

.. code-block:: text

   spare_sites: 425961 cells, 7 macros, 625140 met1 shapes of signal nets
   spare_sites: 1321690 fill sites without met1 over them
   spare_sites: 49 grid points of 11 x 9 at 240.0 um
   spare_sites: 49 groups, 637 cells, 7173.1 um2, 3 moved off their grid point, farthest cell 35.4 um from its centre
   ECO: placed 637 spares in 49 groups, removing 1352 fill cells and adding 1442
   ECO: spare_g0_lo ties 31 inputs
   ECO: 49 tie nets
   [INFO DRT-0199]   Number of violations = 0.
   ECO: antenna violations: 0

The stage's first two attempts stopped before any change: the plan gave orientations as the
DEF writes them (``N``, ``FS``) where the database takes ``R0`` and ``MX``, and the fill that
the stage put back around a spare was not offered to the next spare of the same run. Both
were mended in the stage.

The sign-off command then judged the layout with ``--only frozen,placement,structure``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 143 s
   figures: cells_added=637 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=49 ...
   PASS  placement    4 of 4 items passed, 80 s
   FAIL  structure    6 of 7 items passed, 31 s
           pass constant_output: 0 unlisted constant outputs
           fail listed: 1 [[allow]] names that match no finding: constant_output spare_g*

The ECO added the 637 spares and routed only their 49 tie nets, so the configuration's bounds
are 1,274 cells and 98 nets. The structure check finds no constant output at the spares,
because their outputs have no net, and it refuses an ``[[allow]]`` entry that names them; the
entry was dropped, and the spares check holds the spares to their ties instead. With
``--only equiv`` the final netlist equals release 2.2's final netlist (77 outputs, 11,810
registers' next states, 409 macro inputs). The 98 spare flops have no counterpart in release
2.2's netlist and drive nothing, so the equivalence has no compare point for them: it
neither proves nor refutes them, and reports nothing.

.. list-table:: Slack of the layout tool's timer, ns
   :header-rows: 1

   * - Scene
     - Release 2.2 (its release run's sign-off)
     - Release 2.3, final stage
   * - ``func`` ss setup / hold
     - +0.146 / –
     - +0.206 / +0.376
   * - ``func`` ff setup / hold
     - – / +0.045
     - +4.288 / +0.053
   * - ``shift`` ss setup
     - +4.364
     - +3.566

The layout tool's timer and the sign-off differ, and the sign-off's own figures for release
2.3 are in its recording run. The final check of the floorplan passes 78 of 78 items: the
sized utilization of the kept outline is 47.31% with the spares (at most 48%), the routed
utilization 48.62%, and the 98 spare flops are in no chain.
