Core reset ECO on release 2.0's layout
======================================

The ECO stage (``flow/eco_reset.tcl``) reads release 2.0's routed database and changes it
to the RTL of ``lp_eco/core_reset.patch``. It adds the reset stage and the sample count's
warm-up counter as scan flops, copies the new next-state cones of three registers of the
output stage from the resynthesized copy (``scripts/eco_cones.py``), gates the next state of
the strobe's register and of ``hyp_ready`` with the warm-up's flag, feeds the core reset
tree's mux from the reset stage, and builds the ports' reset from the synchronizer's flop to
the three port flops, which become flops with a clear. Every run below took 30 to 80 s with
8 threads, the final stage, GDS and picture included. The trial is the last run, whose
layout the commit ``9eb47b1`` builds.

Run by run
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - 1
     - First ECO, new paths repaired with every old cell held
     - The repair's hold pass put a buffer on an untouched path between two lanes, placed
       far from them: slew 3.96 ns at ``u_lane[7].u_core.work_freq[18]/SCD``
   * - 2
     - Old cells locked and old nets held during the repair, no hold padding
     - The cones' own copy of the core reset's test-mode mux sat beside the synchronizer,
       1 mm from the output stage: slew 1.71 ns at its output
   * - 3
     - The cones read the layout's reset tree at the output stage's own reset pin, and the
       repair sizes the new nets first
     - Clean; ``rst_n`` to ``hyp_ready`` −1.19 ns with a reset budget of 1.0 ns
   * - 4
     - Ports' mux beside the synchronizer's flop, a strong driver and a branch buffer
       beside each port flop
     - ``rst_n`` to ``hyp_ready`` −0.70 ns; the ready flop stood 1.6 mm from its port,
       behind a pair of repeaters (1.6 ns)
   * - 5
     - The ready flop's twin beside the port's driver, the two repeaters and their two
       antenna diodes taken out, the flop on the nearest ungated clock leaf
     - ``rst_n`` to ``hyp_ready`` +0.79 ns; slew 4.49 ns at the moved flop's scan enable,
       still on its old net
   * - 6
     - The moved flop takes its scan enable from the register that owns its new clock leaf
     - Clean; then the RTL gained the sample count's warm-up
   * - 7
     - Warm-up counter added; the new next states of ``hyp_ready`` and the strobe's register
       copied from the resynthesized cones
     - Setup −1.34 ns: the copied cone of ``hyp_ready`` ran from ``hyp_valid`` through a
       full adder to the flop at the port
   * - 8 (trial)
     - Those two next states are the old ones ANDed with the warm-up's flag
     - Clean at both corners

The ``rst_n`` figures of the runs above were read with the first form of the reset timing
check, in OpenSTA. The committed check runs in the layout tool's timer, which counts the
port budgets' reference register with its early clock latency at the capture edge, 0.42 ns
before the launch's, and so reads these paths 0.42 ns worse. The trial's stage log and the
committed check (``make reset-timing OUTLINE=lp_eco``) give:

.. code-block:: text

   ECO: 74 cells added, 7 removed, 124 nets rerouted
   ECO: routed, new paths: setup 0.083 ns, hold 0.139 ns
   final func_ss_100C_1v60    setup    0.204 ns  tns     0.000 ns  hold    0.377 ns
   final func_ff_n40C_1v95    setup    4.288 ns  tns     0.000 ns  hold    0.053 ns
   reset_timing: ss_100C_1v60, rst_n to hyp_ready, max: slack 0.346 ns at hyp_ready
   reset_timing: ss_100C_1v60, reset stage to SRAM inputs and gate enables, max: slack 0.096 ns at u_state.u_macro/addr1[2]
   reset_timing: ff_n40C_1v95, reset stage to SRAM inputs and gate enables, min: slack 1.266 ns at u_snap2.u_macro/csb0

The sign-off command counts 79 cells added, 5 removed and 163 nets routed again on the trial
(its ``frozen`` check, run with ``--only frozen,equiv``, both passed). The stage's own count
leaves out the fill that gave way and counts the two antenna diodes, which the command does
not. The configuration's bounds are twice the command's figures: 158 cells added and 326
nets routed again.

The slack at the slow corner falls from +0.340 ns to +0.204 ns in the flow's own timing.
The path that sets it is ``hyp_ready``'s next state, which now runs from the link decoder to
the flop beside the north pin. The SRAM figures are estimates, since the macros have a
typical view only.

What the ECO keeps and changes
------------------------------

Release 2.0's SRAM clock gates, clock tree and placement stay. The cells that the ECO
removes are the three port flops, which need a clear and so a different master, and the two
repeaters of the ready flop's old wire to its port. The new cells stand on fill sites beside
their units, 3 to 5 um from their aims on average; only the ready flop's twin and its
buffer stand 1.6 mm from the flop that they replace. The reset stage joins chain 5 and the
warm-up's three flops chains 0 and 1; the chain check through the layout passes.

``doc/eco_lp_eco.png`` (``make doc-eco-picture-lp-eco``) marks the new cells in red over
the SRAMs.

Not covered here
----------------

The whole sign-off run of this layout and its figures are in
``runs/signoff_records_2.1.rst``. The clear-arc paths that the reset timing check follows
are the only clear-arc paths timed; the others end in registers that are in reset or hold
data that a reset leaves undefined.
