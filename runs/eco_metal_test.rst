Metal-only ECO stage: test run
==============================

``make eco-metal-test THREADS=4`` ran the metal-only ECO stage on a scratch copy of release 2.3's
layout at commit 9a18b9e, and all eleven checks passed in 14 minutes::

  eco_metal_test: release passed
  11 passed, 0 failed

The copy was taken from ``build/layout_lp_eco3`` (``final.odb`` with SHA-256 2afc97007a2437a7...,
``acq.gds`` of 17:16). Release 2.3's eight files hashed the same after the test as before it, so
the released layout does not carry the planted change.

Planted change
--------------

``tests/cases/eco_metal/planted.patch`` changes propagation (``u_prop``), next to the timekeeper
pins. A strobe pulse of one cycle at an odd count pair with bit 2 of the count set holds off the
strobe that follows it at once, which changes the records that a strobe gives.

.. list-table::
   :header-rows: 1

   * - Register
     - Clear
     - Next state
   * - ``u_prop.strobe_seen`` (new)
     - core reset (``u_core_reset.staged``)
     - ``strobe``
   * - ``u_prop.count_parity`` (new)
     - none
     - ``count_sample[1] ^ count_sample[0]``
   * - ``u_prop.epoch_previous`` (changed)
     - core reset, as before
     - ``epoch_port || (strobe_seen && count_parity && count_sample[2])``

``u_prop.epoch_previous`` lies 146 um from the centre of group 34, the nearest spare group, where
the groups stand about 240 um apart. The cone script proved 11,069 endpoints unchanged whose gates
synthesis had rebuilt differently, and found one changed register, two new ones and four gates::

  eco_metal_cone: 13196 endpoints keep their shape, 11069 more proved unchanged, 1 changed, 4 new, 0 of the layout gone
  eco_metal_cone: gates 1 inv, 1 nand2, 1 o21ai, 1 xor2

Spares used
-----------

Positions are the cells' lower left corners. The reach is measured from each cell's aim, the
middle of the pins that it connects.

.. list-table::
   :header-rows: 1

   * - Spare
     - Position (um)
     - Implements
   * - ``spare_g7_xor2_0``
     - 1851.50, 911.20
     - ``count_sample[1] ^ count_sample[0]``, 109 um from its aim
   * - ``spare_g7_sdfrtp_0``
     - 1839.54, 941.12
     - ``count_parity``: clock ``clknet_leaf_187_clk`` (17 um), ``RESET_B`` on ``spare_g7_hi``,
       chain 0 after ``u_seq.u_dump.record_beat1[52]``
   * - ``spare_g7_conb_0``
     - 1814.70, 903.04
     - high tie of ``count_parity``'s clear
   * - ``spare_g12_sdfrtp_0``
     - 1822.98, 1123.36
     - ``strobe_seen``: clock ``clknet_leaf_61_clk`` (150 um), clear ``net3191`` as
       ``u_prop.remaining[7]``, chain 1 after ``u_prop.remaining[7]``
   * - ``spare_g12_nand2_0``
     - 1837.70, 1120.64
     - ``!(strobe_seen & count_parity)``
   * - ``spare_g23_inv_0``
     - 1846.44, 1368.16
     - ``!epoch_port``
   * - ``spare_g12_o21ai_0``
     - 1830.34, 1115.20
     - the new next state of ``epoch_previous``, with the layout's inverted ``count_sample[2]``

The o21ai stands about 440 um from ``epoch_previous``, because its aim also counts the new
registers near the sample count. Its setup slack is 9.0 ns, so the wire costs nothing that matters
here, but a change on a critical path would need the reach measured from each pin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Router
     - 22 nets routed again, 0 violations, 0 antenna violations, no cell added, removed or moved
   * - Equivalence with the patched RTL, ``scan_en`` at 0
     - ``EQUIVALENT (exit 0)``, 80 s
   * - The same netlist against release 2.2's RTL
     - ``NOT-EQUIVALENT (exit 1)``, as required
   * - ``make metal-only-check``
     - PASS, no component moved, added, removed or changed; 38 GDS layers compared, 19 free
   * - ``make spares-check``
     - PASS, 49 groups, 637 cells (7 used), 18 inputs of used spares checked
   * - Scan shift, nine chains
     - ``scan_shift_sim: passed``, chain 0 with 1,455 flops and chain 1 with 1,456
   * - Reset proof of the new netlist
     - 1,622 endpoints proved by their clear and 622 by the four-state run, 3 refused and timed
   * - Sign-off slack, ``--only slack``
     - 42 of 42 items passed; setup +0.132 ns, hold +0.045 ns
   * - ``too_large.patch``
     - refused before the layout, as required

The sign-off configuration ``tests/cases/eco_metal/signoff.toml`` times release 2.2's functional
constraints, which follow the clear arcs, with the exceptions that the reset proof wrote for the
new netlist. The worst figures of each mode and corner:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.3
     - Result
     - Path of the result
   * - setup/func/ss_100C_1v60
     - +0.146 ns
     - +0.132 ns
     - ``u_core_reset.staged`` to ``u_prop.u_live_gate.u_cell/GATE``
   * - hold/func/ff_n40C_1v95
     - +0.045 ns
     - +0.045 ns
     - ``scan_in[4]`` to ``u_lane[4].u_core.entry_word[10]/SCD``
   * - recovery/func/ss_100C_1v60
     - +2.977 ns
     - +2.977 ns
     - ``u_core_reset.staged`` to ``u_replay.g_bank[2].data[25]/RESET_B``
   * - removal/func/ff_n40C_1v95
     - +0.119 ns
     - +0.119 ns
     - ``u_sample_reset.u_sync.stage[1]`` to ``u_capture.u_packer.word[3]/RESET_B``
   * - setup/shift/ss_100C_1v60
     - +4.364 ns
     - +4.364 ns
     - ``rst_n`` to ``u_rsd_out.skid_last/D``
   * - hold/shift/ff_n40C_1v95
     - +0.045 ns
     - +0.045 ns
     - ``scan_in[4]`` to ``u_lane[4].u_core.entry_word[10]/SCD``

The worst setup path moved. ``strobe_seen`` takes its clear from ``net3191``, which also clears
``u_prop.epoch_port`` and ``u_prop.remaining``, and the path from the reset stage through those
clears to the enable of the live peaks' clock gate now has 0.132 ns. In release 2.3 it was not
among the endpoints within 0.2 ns of a miss. No exception may end at that enable, so a later change
that loads this clear net further must be timed again before it is taken.

Refusal
-------

``tests/cases/eco_metal/too_large.patch`` takes the parity of the sample count's low half, which
synthesis builds of 15 xor2. The stage stopped after the spare mapping and wrote no layout::

  eco_metal_plan: REFUSED: the change needs 15 xor2 within 300 um of the pins that they connect, and 4 free xor2 spares lie within reach (49 free in the layout)

A first version of the planted change, which expired the peaks instead of holding off a strobe,
needed 19 gates, because the layout carries no net of the age check's comparison. The stage
refused it as well (8 nor2 needed, 7 within reach), and the plant was moved to the strobe.

Not run
-------

* DRC, LVS and the antenna check of sign-off on the result. The router's own report and
  ``check_antennas`` were clean, and the metal-only check compared the base layers.
* The other sign-off checks (structure, clocks, electrical, power) on the result.
* On a layout: a new register behind a clock gate, a changed clear, a changed macro pin or output
  port, a register with a preset (held as its complement), and an ECO on an earlier ECO's
  result. The clock and clear choices and their refusals are covered by ``tests/test_eco_metal.py``
  on a small synthetic layout only.
