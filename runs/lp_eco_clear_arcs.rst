Release 2.1: the sign-off's timing with the clear arcs followed
===============================================================

The question
------------

The sign-off configuration of release 2.1 times the functional mode with the timer's default,
which leaves the flops' clear arcs out. It therefore does not carry the paths of the core
reset's assertion: ``rst_n`` through the synchronizer's clear and the port flops' clears to
``hyp_ready``, ``rsd_valid`` and ``tk_wake_ack`` (DR-29), and the reset stage through the
logic's clears to the SRAM inputs and gate enables (DR-32). ``make reset-timing`` times them
in the layout tool's timer instead. This run asks whether the sign-off command can time them
itself, and what it then finds.

The run
-------

One ``signoff run signoff/acq_lp_eco.toml --only timing`` at commit ``c4566e1``, on the
release 2.1 layout that the release run of that commit had built, with its own output folder.
For this run only, the functional mode's constraints were these, in place of
``constraints/acq_func.sdc`` (they were not committed):

.. code-block:: tcl

   source constraints/acq_func.sdc
   set sta_preset_clear_arcs_enabled 1
   set sync_resetb [get_pins -of_objects [get_cells {u_core_reset.u_sync.stage*}] -filter "lib_pin_name == RESET_B"]
   # rst_n from a flop on clk in the chip
   unset_path_exceptions -from [get_ports rst_n]
   unset_path_exceptions -hold -from [get_ports rst_n]
   set_input_delay {*}$core -max 1.0 [get_ports rst_n]
   set_input_delay {*}$core -min 0.0 [get_ports rst_n]
   # its release is asynchronous into the synchronizer
   set_max_delay 13.333 -ignore_clock_latency -from [get_ports rst_n] -to $sync_resetb
   set_false_path -hold -from [get_ports rst_n] -to $sync_resetb

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 140 s
   PASS  electrical   19 of 19 items passed, 141 s
   PASS  corners      12 of 12 items passed, 141 s
   FAIL  slack        41 of 42 items passed, 141 s
           fail setup/func/ss_100C_1v60: -5.0353 ns (at least 0), u_core_reset.staged$_DFF_P_/Q to u_prop.delta[31]$_DFFE_PP0P_/D; 1749 of 24006 endpoints miss, by 2796 ns in all
   PASS  clocks       16 of 16 items passed, 238 s
   PASS  constrained  19 of 19 items passed, 238 s
           note: timed by set_max_delay alone, with no port budget: smp_rst_n
   PASS  exceptions   3 of 3 items passed, 238 s
   FAIL  sdc          22 of 23 items passed, 238 s
           fail input_delay/func: rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 1] ns against the mean clock arrival at ss_100C_1v60)

What it found
-------------

The command follows the clear arcs when the constraints switch them on, and times the
paths of DR-29 and DR-32 on its own extraction. All of them meet:

.. list-table::
   :header-rows: 1

   * - Path
     - ss_100C_1v60
     - ff_n40C_1v95
     - ``make reset-timing`` (layout tool's timer), ss
   * - ``rst_n`` to ``hyp_ready``
     - +0.758 ns
     - +3.679 ns
     - +0.346 ns
   * - ``rst_n`` to ``rsd_valid``
     - +0.894 ns
     - +4.663 ns
     - +0.525 ns
   * - ``rst_n`` to ``tk_wake_ack``
     - +1.789 ns
     - +5.373 ns
     - +1.423 ns
   * - ``rst_n`` into the logic through the port flops' clears, setup
     - +5.640 ns (``u_seq.passes[1]``)
     - +9.798 ns
     - not timed there
   * - Reset stage to the SRAM inputs through the logic's clears, setup
     - +0.371 ns (``u_state.u_macro/addr1[2]``)
     -
     - +0.096 ns

The layout tool's timer reads these paths 0.35 to 0.41 ns worse than the sign-off's, so
``make reset-timing`` is the stricter of the two. No hold check fails at either corner; the
worst stays +0.046 ns, as in the recording run. The constraints pass the ``constrained``,
``exceptions`` and ``clocks`` checks with ``rst_n`` timed as a clocked input and its release
bounded into the synchronizer, so the timing checks do not require ``rst_n`` to stay an
asynchronous input with no budget. The ``crossings`` check, which reads the netlist, was not
part of this run.

Two things keep this from the sign-off configuration:

* The ``sdc`` check asks every timed input for a budget from ``[[timing.port]]``. The locked
  limits give none for ``rst_n``; the configuration would add one of [0.0, 1.0] ns, the
  budget that the integration guide sets.
* With the clear arcs followed everywhere, 1,749 endpoints miss setup at ss_100C_1v60, by up
  to 5.04 ns and 2,796 ns in all. 1,738 of them start at the reset stage and run through its
  tree of clears into the logic: 1,207 end at flops that have a clear themselves, 517 at
  flops without one, and 14 at the enables of the logic's own clock gates (the peak gates,
  the CORDIC's and ``u_prop``'s). The other 11 start at ``smp_rst_n`` and end at the
  sample-domain packer's count, which its own reset holds; the old bound of one core period
  from ``smp_rst_n`` now reaches them through the clears. None ends at an SRAM pin or an SRAM
  gate's enable, or at a port.

The paths of the first kind end at flops that are held in reset at the next edge, since the
reset stage changes only at an edge and its removal check is timed (+0.344 ns in the
recording run). The flops without a clear and the logic's gates hold data that the reset
leaves undefined, which the design must not read before it writes it again. Both are claims
that make a false path of every such path, and the rules of the project ask a false path
inside one clock for a proof or a testbench assertion. The first kind can be proved from the
netlist's structure. The second needs a bench that makes those registers unknown at the
edge where the logic's reset takes effect and then checks every record and port. Neither
exists yet, so the sign-off configuration keeps the default and ``make reset-timing`` stands
in for DR-29 and DR-32.

What was not run
----------------

Only the timing checks ran; the run was not a whole sign-off and wrote no figures into
``runs/signoff.csv``. The SRAM paths rest on the SRAMs' typical views and are estimates.
