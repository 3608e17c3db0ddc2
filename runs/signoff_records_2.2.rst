Recording run of release 2.2
============================

``make record-lp-eco2`` ran the whole sign-off of ``acq-lp-eco2`` with ``--record`` at commit
``3e605cb``, on the layout that ``make layout OUTLINE=lp_eco2`` built there, in 31 minutes. It
wrote the revision's rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 293 s
   PASS  frozen       4 of 4 items passed, 311 s
   PASS  mutants      2 of 2 items passed, 613 s
   PASS  gatesim      24 of 24 items passed, 857 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 39 s
   SIGNOFF PASS acq-lp-eco2: 31 passed; not applicable: rebuilt, levels, record

Every check passed, so release 2.2 is signed off by this run. Its functional mode follows the
flops' clear arcs and gives ``rst_n`` its budget, so the sign-off's timing carries the core
reset's assertion itself. ``frozen`` holds placement, pins, pin order and outline to release
2.1's routed database, with no cell removed.

The next commit, ``f3cbb10``, widened the sample reset's exception to every path from
``smp_rst_n`` through the packer's clears, for the timing models (see below). A run of the
timing and fault checks alone with ``--record`` at that commit renewed their rows; its
figures are in the last section.

ECO
---

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Bound (twice the trial's)
   * - Cells added
     - 5
     - at most 24
   * - Nets routed again
     - 29
     - at most 66
   * - Cells removed, moved, resized
     - 0, 0, 0
     - none

Timing
------

Timing is the sign-off command's, on its own extraction, read from its endpoint tables
(``timing/MODE/CORNER/sta.tsv``). Paths that touch an SRAM rest on its typical view and are
estimates.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``func``, ss_100C_1v60
     - +0.146 ns (``hyp_valid`` to ``u_link.hyp_ready``)
     - +0.340 ns
   * - ``func``, tt_025C_1v80
     - +3.045 ns
     - +0.114 ns
   * - ``func``, ff_n40C_1v95
     - +3.840 ns (``rst_n`` to ``hyp_ready``)
     - +0.045 ns (``scan_in[4]`` to ``u_lane[4].u_core.entry_word[10]``)
   * - ``shift``, ss_100C_1v60
     - +4.364 ns
     - +0.339 ns
   * - ``shift``, tt_025C_1v80
     - +8.680 ns
     - +0.114 ns
   * - ``shift``, ff_n40C_1v95
     - +10.346 ns
     - +0.045 ns

Recovery is +2.978 ns at ss (the reset stage to ``u_replay.g_bank[2].data[25]``) and removal
+0.119 ns at ff (the sample reset), as in release 2.1.

The core reset's paths through the clears, worst of each kind, where the worst path to the
endpoint starts at a reset:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup, ss_100C_1v60
     - Setup, ff_n40C_1v95
   * - Ports, from ``rst_n`` through the clears of the synchronizer and the port flops
     - +1.220 ns (``hyp_ready``)
     - +3.840 ns
   * - Ports, from ``smp_rst_n``
     - +1.975 ns (``scan_out[8]``)
     - +6.148 ns
   * - SRAM pins, from the reset stage
     - +0.369 ns (``u_state.u_macro/addr1[2]``)
     - +8.752 ns
   * - SRAM clock gates' enables, from the reset stage
     - +1.198 ns (``u_snap0.u_gate0``)
     - +9.001 ns
   * - The logic's clock gates' enables, from the reset stage
     - +0.288 ns (``u_prop.u_live_gate``)
     - +8.727 ns

No hold check at these endpoints starts at a reset. The output ports' paths from the reset
stage through a clear, which release 2.2's ECO moved onto its new branch, lie above 2.4 ns at
ss (``runs/lp_eco2_layout.rst``).

``rst_n`` through the synchronizer's clear to the reset stage's input, with its budget of
0.0 to 1.0 ns: the sign-off's worst setup path into the stage starts at ``rst_n`` and meets by
+9.617 ns at ss and +11.151 ns at ff. The stage's worst hold in the sign-off is +0.215 ns at
ff, from the synchronizer's second flop. The path from ``rst_n`` itself, timed alone with the
open timer on the layout's own extraction, holds by +1.004 ns at ss and +0.310 ns at ff.

Exceptions
----------

The three reset exceptions of ``constraints/acq_lp_eco2_reset_exceptions.sdc`` each carry a
proof line for every endpoint (``make reset-exceptions-check``):

.. list-table::
   :header-rows: 1

   * - Exception
     - Proof
     - At ``3e605cb``
     - At ``f3cbb10``
   * - Reset stage, registers it clears
     - Each clear reached from the stage through buffers, inverters and the scan-mode
       selection at its functional values
     - 1,292 endpoints through 1,739 clear pins
     - unchanged
   * - Reset stage, registers without a clear
     - The four-state run, 614 registers unknown at each of 32 capture edges
       (``make reset-xinject``)
     - 614 endpoints through 75 clear pins
     - unchanged
   * - Sample reset, registers it clears
     - Each clear reached from the sample synchronizer's output as above
     - 15 endpoints through 8 clear pins
     - 328 endpoints through 167 clear pins

The command's ``exceptions`` check finds a reason for each of the 31 exceptions of the
functional mode and a path for each, and it leaves the proof of false paths inside one
clock to the project, as it notes for the three above.

Mutants, power and faults
-------------------------

The draw from release 2.2's sources, judged with release 2.2's bench, catches 26 of 30 over
all modules (85% needed, 86.7%) and 19 of 20 in control logic, with two and one proved
equivalent. Its survivors are lane 6's carrier phase reset (7), the age check's term (16),
lane 5's ``finish_index`` bit (27), the state table's address bit (29) and ``best_index``
(93, control), whose arguments ``tb/README.rst`` gives. The select monitor catches the
lookup-steps mutant (26) in the ``flip`` run.

The workload run's power is 46.13 mW against the goal of at most 52.0 mW, 28.28 mW of it in
the SRAMs, and static IR drop is 0.12% (2.2 mV); both are estimates. Coverage is 99.46% of
lines and 99.33% of branches. All seven faults fail as they must: a gate held open and two
gate outputs swapped (clock-pin check), the one-beat ``FLUSH``, the open port and the extra
select (release 2.2's bench), a false path whose proof is missing and an exception ending at
an SRAM pin (``make reset-exceptions-check``).

Renewed timing rows
-------------------

``signoff run --record signoff/acq_lp_eco2.toml --only timing,faults`` at ``f3cbb10`` passed
its nine checks in 4 minutes, with the same slacks as above, and renewed seven rows. Only
one moved: the excepted endpoints of the functional mode went from 17,671 to 17,984 with the
sample reset's wider exception. The seven faults failed as before.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 112 s
   PASS  exceptions   3 of 3 items passed, 209 s
   PASS  faults       7 of 7 items passed, 36 s
   N/A   record       7 figures were written to runs/signoff.csv, not compared

Project checks on the layout
----------------------------

The project's own checks ran on release 2.2's final layout at ``7ea3fd7`` and the reset
proof at ``f3cbb10``, each with ``OUTLINE=lp_eco2`` where it takes one:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-floorplan-final``
     - 77 passed, the kept pins among them; 47.17% sized (at most 48%), 48.48% routed
   * - ``make scan-sim``
     - all nine chains load and unload with no flop wrong
   * - ``make xcheck-final``
     - every output known after reset, ``XCHECK PASS``
   * - ``make clock-report``
     - 221 port registers of ``clk`` and 5 of ``smp_clk`` inside the window at every corner
   * - ``make check-power-sources``
     - the committed feed points match the final DEF (164 for each supply)
   * - ``make clock-pin-check``, ``clock-pin-check-selftest``
     - exactly one edge in each selected cycle at all 14 ports after the first cycle from
       power-up; both faults caught
   * - ``make range-sim-lp-eco2``, ``make expiry-bench-lp-eco2``
     - the range in base, running and stopped with no record differing; the unit bench's 9
       cases pass
   * - ``make reset-cases-lp-eco2``, ``make sram-model-x``, ``sram-model-x-selftest``
     - all twelve runs of release 2.2's bench pass in four states; the models spoil a word on
       each unknown control, and ``tb/models/`` fail the test
   * - ``make reset-exceptions``, ``-check``, ``-selftest``
     - the committed file equals the generated one; 3 exceptions to 2,234 endpoints hold; the
       selftest's 17 cases, both fault patches among them, fail with their own messages
   * - ``make reset-xinject``, ``reset-xinject-selftest``
     - 614 registers unknown at 32 capture edges, no port unknown, ``BENCH PASS`` on the RTL
       and the netlist; with the packer's sample count added, both runs fail
   * - ``make check-handoff``
     - 57 item groups pass over six revisions; release 2.2's models within 11, 7 and 5 ps of
       flat timing at ss, tt and ff

What was not run
----------------

This is a recording run, not the release run of ``make signoff``; the release bars were not
applied. Release 2.2's release run is recorded in ``runs/release_2.2.rst``.
