Forced round of the repair stage on the routed base
===================================================

The repair stage (``flow/eco.tcl``) found nothing to repair on the routed base, so its
repair branch had not run. To try it, a copy of the stage was run on the routed base of
commit 7da5b5f with two changes: the branch was entered although nothing failed, and the
hold margin was raised from 0.03 ns to 0.15 ns, so that hold repair had real work to do
and the rerouting had real nets to handle.

.. code-block:: text

   [INFO RSZ-0046] Found 397 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4286 hold buffers.
   Rerouting 8357 touched nets, 162 of them routed before
   [INFO DRT-0199]   Number of violations = 894.
   [INFO DRT-0199]   Number of violations = 0.
   Antenna violations: 0

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Hold repair to a margin of 0.15 ns
     - 4,286 buffers for 397 ends
   * - Nets whose cells changed or moved
     - 8,357, of which 162 had wires before
   * - Detailed routing of the changes
     - 894 violations in the first pass, none at the end
   * - Antenna repair
     - One round: 4 jumpers and 1 diode, then none left

The incremental route, the removal of the touched nets' wires and the second detailed
route worked as the stage expects. The trial did not go on to sign-off, and its database
was dropped. A round of this size is not a patch: the hold margin was set only to make the
stage work.
