Routed base layout
==================

These runs took the base outline through the clock tree, routing, repair, final and GDS
stages. Each was judged by the sign-off command's slack, electrical and clocks checks,
and later ones also by its routing, antenna and placement checks. The slack figures are
the sign-off command's, from its own extraction, at ss_100C_1v60 for setup and
ff_n40C_1v95 for hold, in the functional mode, which binds in both cases.

First route
-----------

The first pass (commit 7da5b5f) met setup by 0.683 ns and hold by 0.107 ns, and its
clock trees passed. The electrical check failed in both modes at every corner.

.. code-block:: text

   fail slew/func/ss_100C_1v60: 704 pins over; worst scan_en_buffer_1_10/A 9.163 ns (at most 1.5)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: hyp_valid, smp_rst_n

Case analysis holds ``scan_en`` and ``test_mode`` constant in both modes, and repair
leaves constant nets alone, so the top of the scan enable tree still drove 21 buffers
across the die through one long net. The two ports had no buffer in the synthesized
netlist. The clock tree stage now buffers such ports and marks the buffers
``dont_touch``, because timing repair had taken out the first ones it was given. It also
repairs slew and load a second time with the case analysis lifted. The next run (commit
49ddc2c) passed all three checks, with 0.652 ns of setup slack and 0.103 ns of hold slack.

Hold padding on the global routes
---------------------------------

The routing stage's hold repair found 26 ends under its margin of 0.08 ns and inserted
3,583 buffers, because each call also pads the ends that just meet the margin. A trial
that skipped hold repair where no end missed 0.05 ns ended with the same extracted hold
slack at the fast corner (0.107 ns), so the stage now repairs hold on the global routes
only where an end misses (commit b23c8bf). That saved about 3,500 cells.

Soft blockage above the snapshot cluster
----------------------------------------

Global routing left 13 or 14 gcell edges over their adjusted capacity, nearly all beside
the top snapshot row's port 1 pins. ``route_congestion.rst`` gives the trials. With a soft
blockage there (commit ee644ee) one edge remains, east of the west arm at about
(1690, 1360) µm. That run passed the sign-off command's slack, electrical, clocks,
routing (no router violation, open or short), antenna and placement checks. The base
rebuilt at commit 0c2afb1, whose routing stage no longer pads hold, gave the same final
DEF byte for byte, because no end of the base misses hold on its global routes.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1322 s
   figures: ... wire_length_um=3.1011e+06 period_ns=13.333 setup_slack_ns=0.60685 hold_slack_ns=0.064021

.. list-table:: Base runs
   :header-rows: 1

   * - Commit
     - Setup slack
     - Hold slack
     - Electrical
     - Cells
     - Edges over
     - Router violations
   * - 7da5b5f
     - +0.683 ns
     - +0.107 ns
     - 704 slew misses, 2 bare ports
     - 50,971
     - 10
     - 0
   * - 49ddc2c
     - +0.652 ns
     - +0.103 ns
     - Pass
     - 51,718
     - 12
     - 0
   * - b23c8bf
     - +0.560 ns (own extraction)
     - +0.052 ns (own extraction)
     - Pass
     - 48,141
     - 14
     - 0
   * - ee644ee
     - +0.607 ns
     - +0.064 ns
     - Pass
     - 47,197
     - 1
     - 0
   * - 242bbaf
     - +0.640 ns
     - +0.055 ns
     - Pass
     - 47,124
     - 1
     - 0

Poly cut spacing
----------------

The sign-off command's DRC on the base of commit 5159113 found three npc.2 markers.

.. code-block:: text

   drc: rule/npc.2, 3 markers at (674.90, 1834.84), (933.88, 1799.08), (1723.70, 1336.68)

At each one an ``and2_0`` abuts an ``o21ai_0`` on its left, and the pair already stood so
after detailed placement. The sign-off command's notes on closing, under sky130hd, name
``conb_1`` beside ``o21ai_0`` for the same rule. From commit 242bbaf every stage from the
clock tree on keeps a site free beside
``conb_1`` on both sides, ``o21ai_0`` on its right and ``and2_0`` on its left, and the
first legalization after the tree separated 1,223 such abutments. The final stage counts
none left. The sign-off command's slack, electrical, clocks, routing, antenna and
placement checks pass on it, with 0.640 ns of setup slack and 0.055 ns of hold slack. The
DRC deck was not run again on the new layout, since it takes about 45 minutes here.

Cells count every instance but taps, fill and the seven SRAMs. The clock tree changes from
run to run with the placement. At commit ee644ee the ``clk`` tree has 1,655 buffers and a
latency of 4.91 to 4.99 ns at the slow corner, against 3.57 to 3.70 ns at commit 49ddc2c,
and the clock tree stage inserted 595 hold buffers instead of 1,693.

Open points
-----------

One gcell edge stays over its adjusted capacity by one track before detailed routing. The
detailed router then ends with no violation. Several SRAM clock pins hang on a leaf buffer
far from the macro (up to about 1.1 mm for ``u_snap0``), because no ungated ``clk``
register lies near the snapshot cluster. Their arrival still falls within about 0.4 ns of
the registers', and setup and hold pass, but the long clock wire stays. The sign-off
command's decks (DRC and LVS) and power checks were not run on these layouts here.
