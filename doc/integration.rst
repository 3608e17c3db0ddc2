Integration notes
=================

Bowfell-ACQ is delivered as a hardened block, ``acq``, in two revisions of the same
netlist. The base revision goes to the early shuttle. The revised outline, which cedes a
strip along the south edge to the tracking channels, goes to the product tape-out. This
page tells you what the chip level must provide and what each revision hands over.

Hand-off views
--------------

``make handoff`` builds, for each revision, into ``build/handoff/<revision>/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - Layout
     - ``acq.gds``
     - Merged with the kit's cells and the SRAM layouts
   * - Abstract
     - ``acq.lef``
     - Outline, pins and obstructions for chip-level placement and routing
   * - Timing models
     - ``acq_<corner>.lib``
     - One Liberty view for each sign-off corner, each written in a session of its own
   * - Netlist
     - ``acq.v``
     - Final routed netlist, without power pins
   * - Parasitics
     - ``acq_<corner>.spef``
     - Extracted from the final layout at each corner
   * - Constraints
     - ``acq_func.sdc``, ``acq_shift.sdc``
     - The block's own constraints by mode
   * - Pin order
     - ``pin_order.csv``
     - Edge, layer and position of every pin

The revised outline keeps the pins of the west, north and notch edges at the same
coordinates as the base. The south pins keep their order and move up with the edge by the
strip's height.

Outline and neighbours
----------------------

The block is an L. The always-on timekeeper sits in its northeast notch, which the block
leaves empty: it has no rows, cells or wires there. The layout database closes the notch
with obstructions only while the block is built. The abstract's obstructions and its
``OVERLAP`` shape cover the two arms of the L alone, so the notch stays free for the
timekeeper and the chip's wiring to it. The notch's two inner edges carry the timekeeper's
three pins. The revised outline's abstract has its origin at the outline's lower left, 244.80 µm
above the base's, and names that offset to the layout in its ``FOREIGN`` statement. The outline figures of each revision are in
:doc:`floorplan`.

Power
-----

The block's supplies are ``VPWR`` and ``VGND``. Their pins are the horizontal met5 straps,
which run across the whole block, macros included, and stand for the chip's grid over the
block. Connect the chip's met5 grid to them at the block edge or by abutting straps of the
same pitch. Inside, met4 straps and met1 rails carry the supply to the cells, and met5 drops
through via4 onto each SRAM's own met4 ring.

The static IR drop limit of 3% of the supply applies to the block with its feed points on
the met5 straps as :doc:`specification` states. Any drop in the chip's own grid comes on top
of it, so the chip must budget its share of the supply separately.

Signals use met1 to met4 only. met5 over the block belongs to the chip's grid.

Clocks and resets
-----------------

Drive ``clk`` (75 MHz) from the north edge and ``smp_clk`` (4.092 MHz) from the front end
on the west edge. The two are asynchronous. Each reset is asserted low and may be asserted
at any time. The block releases it through its own synchronizer, so the chip needs none.

The port budgets assume that every input is driven by a ``sky130_fd_sc_hd__buf_2`` and that
every output sees 15 fF. The budgets count from the mean clock arrival at the block's port
registers, which the timing models report as the clock's latency.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Budget in ``func``
   * - West
     - ``smp_clk``, ``smp_rst_n``, ``smp_i``, ``smp_q``
     - input 110 ns against the ``smp_clk`` pin
   * - West
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 5 ns in and out
   * - North
     - ``clk``, ``rst_n``, ``hyp_*``
     - 6.7 ns in and out
   * - Notch
     - ``tk_epoch``, ``tk_wake_req``, ``tk_wake_ack``
     - 4.7 ns in and out
   * - South
     - ``rsd_*``
     - 5.3 ns in and out

In scan shift every port has a 5 ns budget against a 20 ns clock.

Links
-----

Both links are valid and ready interfaces that end in a two-entry buffer at the block edge,
so ``hyp_ready`` and ``rsd_valid`` come straight from registers. After every core reset the
application must send a ``NULL`` packet first, and the tracking channels receive a one-beat
``FLUSH`` record first. :doc:`interface` gives the packets, records and ordering rules.

Test
----

The block has nine scan chains. Chain 8 holds the ``smp_clk`` flops, and chains 0 to 7 the
``clk`` flops. Hold ``test_mode`` high during scan: it bypasses the reset synchronizers and
keeps the SRAMs deselected. ``scan_en`` is also the test enable of every clock gate. The
chain order is written by the layout flow with each build, and the hand-off carries it with
the netlist.

Estimates
---------

The SRAMs have typical timing and power views only. Their timing at the slow and fast
corners is the typical view with a 10% derate, and their power is counted as 4 mW each, so
every SRAM timing and power figure of the block is an estimate.
