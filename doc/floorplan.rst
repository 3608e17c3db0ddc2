Floorplan
=========

The block ``acq`` is an L around the always-on timekeeper, which sits in the notch at
the northeast corner. The first six layout stages in ``flow/`` build its floorplan, power
grid, placement and scan chains. They find every macro, port and flop by query, so you can
rerun them on any netlist of the design.

Outline
-------

The die is the L's bounding box, and the notch is closed by a hard placement blockage
and by obstructions on met1 to met5. The rows are cut short of the notch, so no cell,
rail or strap lies in it. A polygon die was tried first. The floorplan command accepts
one and cuts the rows to the L, but the router treats the polygon's inner edges as
obstructions, so each pin on a notch edge touched one and was reported as a short (three
markers in a trial route). With the bounding box, the obstructions stop 0.5 µm short of
the notch edges only in front of the three timekeeper pins, and the trial route was clean.
A trial route of the placed base design, without a clock tree, passed the sign-off
command's grid, placement, macros and routing checks.

The outline is sized by ``flow/size_outline.tcl`` (``make outline``) from the measured
netlist and written to ``flow/outline.tcl``, which is committed and changes only when you
run it again, at RTL freeze. Utilization counts standard cells, taps and macros over the
area of the L's core, and the script solves for 42%. It counts each flop at the size of its scan
twin, and it counts taps as one tap cell for each 28 µm of row, because alternate rows are
offset by 14 µm. It keeps the notch at 1,000 µm by 850 µm and the planned aspect of
2,400 to 2,600, and it rounds the core to whole sites and rows. The core lies 10.12 µm
(22 sites) inside the die on the sides and 10.88 µm (4 rows) at top and bottom.

.. list-table:: Outline derivation
   :header-rows: 1

   * - Quantity
     - Value
   * - Cells in the netlist
     - 39,806
   * - Cell area
     - 492,166 µm²
   * - Growth from the scan flops
     - 73,838 µm²
   * - Macro area
     - 1,804,117 µm²
   * - Taps, as a share of row area
     - 1.64%
   * - Die bounding box
     - 2,704.80 µm × 2,496.96 µm
   * - Inner corner of the L
     - (1,704.80, 1,646.96)
   * - Core of the L
     - 5,794,823 µm², 41.99% used
   * - Strip of the revised outline
     - 244.80 µm, 47.15% used of 5,137,643 µm²

The netlist is the frozen one, after the high-effort synthesis. The floorplan check holds
the sized figure to the target within the outline's rounding, ±0.031 points for the base and
±0.167 points for the strip (the definition is in :doc:`specification`), and fails on the
outline of the earlier 41,871-cell netlist, which gives the frozen netlist 41.91%. The placed
and routed figures are higher, because the scan stitch, the clock tree and the repairs add
cells, and the check reports them without holding them.

Note that the sign-off command reports utilization over the core's bounding box, which
includes the notch, so its figure is lower than the one above.

Revised outline
---------------

Set ``ACQ_OUTLINE=strip`` to build the revised outline. It removes the strip of the table
above (244.80 µm) along the south edge and keeps the base's coordinates, so its die starts
at the strip's height. The core rows and the routing tracks stay on the base's grid, because the
strip is a whole number of five-row steps (13.6 µm) and the tracks are offset from the
base's origin. The pins on the west, north and notch edges keep their coordinates, and the
south pins keep their order and x positions and move up with the edge. No macro lies within
300 µm of the base's south edge and no west pin lies below 300 µm, so every macro and kept
pin stays in place.

The revised outline takes the base's scan-stitched netlist (``scan_stitch.v`` of the
base) as ``ACQ_NETLIST``. Its flops are scan flops already, so the scan swap changes
nothing, and the scan stitch traces the chains from the scan pins and keeps them in the
base's order.

Build the base first, then run ``make layout OUTLINE=strip``. The revised outline goes
through the same stages to its GDS in ``layout_strip`` beside the base's ``layout``
folder. Its timing repair sizes cells and adds buffers but swaps no pins and rebuilds no
logic, so the routed netlist keeps the base's logic gate for gate.

Macros
------

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Reason
   * - ``u_snap0``, ``u_snap1``
     - bottom row of the cluster, 300 µm above the south edge
     - MX
     - Port 0 pins face the channel between the rows
   * - ``u_snap2``, ``u_snap3``
     - top row of the cluster
     - R0
     - Port 0 pins face the same channel
   * - ``u_res``
     - north edge of the west arm
     - R0
     - Pins face south toward the sequencer
   * - ``u_hyp``
     - north edge of the west arm, 60 µm from the notch
     - R0
     - Pins face south, with the link pins between it and ``u_res``
   * - ``u_state``
     - southeast corner, 300 µm above the south edge
     - R0
     - Pins face the reseed pins

The SRAMs' views give their inputs no gate area, so the antenna check would not see
the nets into them. The build therefore makes a copy of each view with a gate area of
0.06 µm² on every input pin, and the floorplan stage reads the copies from the folder
that ``ACQ_SRAM_LEF`` names, as sign-off does.

The four snapshot banks form a 2×2 cluster 100 µm from the west edge, with columns 80 µm
apart and a channel of at least 120 µm between the rows. Capture logic gathers at the
channel's west mouth beside the sample pins, and the bank mux and broadcast register at
its east mouth. Every macro sits 40 µm or more from the core edge, because the SRAMs have
pins on all four sides. Each macro's top edge lies 1.2 µm above a multiple of 6.9 µm,
between the offsets of 0.8 µm and 1.5 µm at which SRAM tops have routed cleanly in
sky130 blocks of this size. Rows within 10 µm of a macro are removed, and soft placement
blockages keep the channel and the column gap of the cluster free of logic. A third soft
blockage, 40 µm deep, runs along the top row's upper edge, over its port 1 pins, from the
cluster's west side to 80 µm past its east side, because global routing overflowed there
(see Routing).

Pins
----

Signal pins are on met3 along the west and notch-west edges and on met2 along the north,
south and notch-south edges, on the routing tracks, 6.44 µm apart. The floorplan stage
writes every pin's edge, layer and position to ``pin_order.csv``, which is the pin order of
the hand-off.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Place
   * - West
     - ``smp_clk``, ``smp_rst_n``, ``smp_i``, ``smp_q``, ``scan_en``, ``test_mode``,
       ``scan_in[8]``, ``scan_out[8]``
     - Centred on the snapshot channel
   * - West
     - ``scan_in[0:7]``, ``scan_out[0:7]``
     - One pair for each chain, spread from 313 µm upward in chain order
   * - North
     - ``rst_n``, ``clk``, ``hyp_valid``, ``hyp_ready``, ``hyp_last``, ``hyp_data``
     - Centred between ``u_res`` and ``u_hyp``, clock beside the link
   * - Notch
     - ``tk_wake_req``, ``tk_wake_ack`` on the west edge, ``tk_epoch`` on the south edge
     - 40 µm from the inner corner
   * - South
     - ``rsd_data``, ``rsd_last``, ``rsd_valid``, ``rsd_ready``
     - Centred under ``u_state``

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
   * - met1
     - Rails along the rows
     - 0.48 µm
     - 2.72 µm
   * - met4
     - Vertical straps over the rows
     - 1.6 µm
     - 27.14 µm for each supply
   * - met5
     - Horizontal straps over the whole block, macros included
     - 1.6 µm
     - 27.2 µm for each supply

The met5 straps stand for the chip's grid and are the block's supply pins ``VPWR`` and
``VGND``. They stay at the same heights in both outlines. The SRAMs block met4 over almost
all of their area, so the met4 straps stop 5 µm from each macro and keep off its pin rows.
Over a macro the met5 straps drop through via4 onto the met4 sides of its power ring, and
the rings' ``vccd1`` and ``vssd1`` join ``VPWR`` and ``VGND``. Taps
(``sky130_fd_sc_hd__tapvpwrvgnd_1``) are placed before the grid is drawn, 28 µm apart in
each row and offset by 14 µm in alternate rows, so each well has a tap every 14 µm,
within the kit's limit of 15 µm. The power grid stage checks both supplies for unconnected
shapes.

Stages
------

Each stage reads the previous stage's database from ``ACQ_IN`` and writes a database and
a DEF named after itself into ``ACQ_OUT``. The clock tree and routing stages follow
``detail_place.tcl``.

.. list-table::
   :header-rows: 1

   * - Script
     - Work
     - Extra output
   * - ``floorplan.tcl``
     - Outline, tracks, macros, blockages, pins
     - ``pin_order.csv``
   * - ``scan_swap.tcl``
     - Every flop replaced by its scan twin under the same name
     -
   * - ``pdn.tcl``
     - Taps, supplies and power grid
     -
   * - ``place.tcl``
     - Timing- and routability-driven global placement at a target density of 0.4, with
       routing demand aimed at 85% of capacity
     -
   * - ``scan_stitch.tcl``
     - Nine scan chains and the scan enable tree, or the chains of a stitched netlist
     - ``scan_chains.txt``, ``scan_stitch.v``
   * - ``detail_place.tcl``
     - Repair of slew, load and fanout, then legalization
     - ``detail_place.v``
   * - ``cts.tcl``
     - Port buffers, clock trees, SRAM clock pins, timing repair
     -
   * - ``route.tcl``
     - Global routing, repair, antenna diodes, detailed routing, fill
     - ``route.CORNER.spef``, congestion reports
   * - ``eco.tcl``
     - Repair of what the routed layout still misses, if anything
     -
   * - ``final.tcl``
     - Final database, DEF and netlist, extracted timing
     - ``final.v``, ``final.CORNER.spef``

The stages read ``ACQ_NETLIST``, ``ACQ_SDC``, ``ACQ_SRAM_LIB`` and ``ACQ_SRAM_LEF``
(folders with a Liberty view and an abstract of each SRAM), ``ACQ_OUTLINE`` (``base`` or ``strip``) and ``ACQ_THREADS``
(default 8). From the clock tree on they also read ``ACQ_SDC_SHIFT``, the constraints of
scan shift. ``flow/picture.tcl`` draws the DEF that ``ACQ_DEF`` names. ``make layout``
runs every stage, draws ``final.png`` and streams the GDS.

The target density of global placement is 0.4. The table gives the trials on the
41,871-cell netlist. Denser placement shortens the wires, but at 0.55 the reseed output
registers sat 1.3 mm from their pins and propagation 1 mm from ``u_state``. At 0.3 the
reset net's long wires were buffered into chains that missed recovery.

.. list-table:: Target density, after detailed placement
   :header-rows: 1

   * - Density
     - Worst setup slack
     - Wire length (HPWL)
     - Global route edges over capacity
   * - 0.30
     - −0.14 ns
     - 2.71 m
     - 9
   * - 0.40
     - +0.43 ns
     - 2.46 m
     - 7
   * - 0.55
     - +0.39 ns
     - 2.25 m
     - 4

The placer puts the lanes north of the snapshot cluster, between the broadcast register
and the sequencer, and propagation east of them toward ``u_state``, so the broadcast runs
north from the cluster's east mouth and does not pass the inner corner. Fences that hold
the units where the plan draws them were tried at a density of 0.4. Flat synthesis names
only the registers, so each gate was given the unit of most of its neighbours before it
joined a fence. The lane fence covered the south arm east of the cluster, less the
southeast corner, which held the propagation fence. The table also gives the slack after
a trial timing repair at placement and the result of a trial global route.

.. list-table:: Placement with and without fences
   :header-rows: 1

   * - Fences
     - Slack after detailed placement
     - Slack after timing repair
     - Wire length (HPWL)
     - Global route
   * - None
     - +0.28 ns
     - +0.77 ns
     - 2.44 m
     - 1 edge over its adjusted capacity
   * - Lanes
     - +0.35 ns
     - +0.59 ns
     - 2.86 m
     - 126 edges over
   * - Lanes and propagation
     - −1.92 ns
     - +0.79 ns
     - 3.87 m
     - Fails, with 1,377 nets to cross into the cluster's bottom row on 1,376 tracks

With both fences the reseed output and the capture logic were squeezed between the
fences and the snapshot cluster, where routing could not finish. With the lanes fenced
alone, propagation and the reseed output moved into the west arm, away from the state
table and the reseed pins, and the wires grew by a sixth. The flow therefore places
without fences.

Scan chains
-----------

The scan stitch traces each flop's clock pin back through buffers and clock gates to its
port. The ``smp_clk`` flops form chain 8. The ``clk`` flops are sorted by height and cut
into eight bands of equal count, so the chains differ by one flop at most. Each band is
ordered as a snake over an even number of strips about 30 µm high. The snake is closed
into a loop and opened at the link whose removal, less the wire to the scan pins on the
west edge, saves the most wire. A chain whose last flop is a synchronizer flop
(a name that matches ``sync.stage``, or a flop fed directly from the other clock) takes the
nearest other flop as its end instead.

Each scan input enters through a buffer, and each scan output takes over the buffer that
held it at 0 in the netlist. ``scan_en`` feeds a tree of ``sky130_fd_sc_hd__buf_4`` cells,
each driving at most 24 pins, built by cutting the pins into groups by location. The
clock gates' test enables join the same tree.

``scan_chains.txt`` lists every flop as chain, position from ``scan_in``, clock and
instance name, one line each, for the shift simulation. The detailed placement stage traces
every chain from its scan input to its scan output, through any buffers that repair has
added, and stops with an error where a chain differs from the file.

Clock tree
----------

The clock tree stage builds one tree for ``clk`` over both arms of the L and one for
``smp_clk``, with clock buffers ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` and a skew
bound of 150 ps. With the SRAM clock pins left on the clock, a first trial clocked the
macros at up to 4.25 ns, 0.3 ns after the registers' mean of 3.93 ns at the slow corner,
and apart from the registers that take their data. The stage therefore takes the 14 SRAM
clock pins off the clock first. Once the tree stands, each pin
gets a new buffer beside the nearest ungated leaf buffer of its own clock, fed from that
leaf's input. A leaf that clocks the registers taking the macro's read data wins within
200 µm. The long wire to a far macro then lies after the new buffer, and the registers
on the feeding net keep their arrival. A buffer that drives more than 300 µm is a
``clkbuf_16``.

Most macros' read data goes to registers behind clock gates, and a gated leaf cannot clock
a macro, so only ``u_hyp`` and ``u_state`` found such a leaf nearby. On the routed base
every SRAM clock pin still arrives within 0.30 ns of the mean of its capture registers at
the slow corner.

.. list-table:: SRAM clock arrival on the routed base, ss_100C_1v60
   :header-rows: 1

   * - Macro
     - ``clk0``
     - ``clk1``
     - Capture registers, mean
   * - ``u_hyp``
     - 4.90 ns
     - 4.82 ns
     - 4.89 ns
   * - ``u_res``
     - 4.91 ns
     - 4.93 ns
     - 4.99 ns
   * - ``u_snap0``
     - 4.91 ns
     - 5.04 ns
     - 4.74 ns
   * - ``u_snap1``
     - 4.99 ns
     - 4.94 ns
     - 4.81 ns
   * - ``u_snap2``
     - 4.88 ns
     - 4.93 ns
     - 4.91 ns
   * - ``u_snap3``
     - 4.94 ns
     - 4.92 ns
     - 4.80 ns
   * - ``u_state``
     - 4.94 ns
     - 4.94 ns
     - 4.93 ns

The stage also buffers each input port that meets logic directly (``hyp_valid`` and
``smp_rst_n`` in the current netlist) and marks those buffers ``dont_touch``, because
timing repair removes buffers that it did not insert.

From detailed placement on, every stage keeps one site free on both sides of ``conb_1``,
``o21ai_0`` and ``and2_0`` (``spaced_masters`` in ``flow/settings.tcl``). Abutted, these
cells break the kit's poly cut spacing rule npc.2. The sign-off command's DRC found three
such markers on the base of commit 5159113, each an ``and2_0`` against an ``o21ai_0`` on
its left, and padding those two sides cleared the base. The revised outline's run before
the release found two more, an ``and2_0`` placed rotated (S) against the left side of an
``o21ai_0`` (``runs/signoff_strip_precheck.rst``): a flipped cell carries its poly cut to
its other side, so both sides of each cell are now kept free. The final stage prints how
many padded sides still touch a neighbour.

After the tree the stage sets ``::clock_tree_built`` and reads both constraint files
again, so the port budgets count from the tree's mean arrival. It then repairs slew and
load, setup with a margin of 0.1 ns, and hold with a margin of 0.1 ns in both modes at
both corners, and legalizes. Case analysis holds ``scan_en`` and ``test_mode`` constant
in every mode, and repair skips constant nets, yet sign-off holds their slew to the
limit. The stage therefore repairs slew and load once more with the case analysis
lifted (``without_case_analysis`` in ``flow/timing.tcl``).

.. list-table:: Clock trees of the base
   :header-rows: 1

   * - Clock
     - Registers
     - Buffers
     - Latency at ss_100C_1v60
     - Skew
   * - ``clk``
     - 11,619
     - 1,655
     - 4.90 to 4.98 ns
     - 85 ps
   * - ``smp_clk``
     - 170
     - 64
     - 3.08 to 3.12 ns
     - 44 ps

Timing
------

The stages from the clock tree on time two modes at two corners in one session. Each
mode reads its own constraints (``ACQ_SDC`` and ``ACQ_SDC_SHIFT``), and each corner
reads the kit's Liberty for that corner and the SRAMs' typical view.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Extraction rules
   * - ss_100C_1v60
     - ``sky130_fd_sc_hd__ss_100C_1v60``
     - ``rules.openrcx.sky130A.max.calibre``
   * - ff_n40C_1v95
     - ``sky130_fd_sc_hd__ff_n40C_1v95``
     - ``rules.openrcx.sky130A.min.calibre``

Before routing, wires are estimated from the platform's layer values. After routing,
the routing and final stages save the layout first and then extract it at both corners,
since extraction drops the router's patches.

Routing
-------

The routing stage routes signals and clocks on met1 to met4. Global routing takes
capacity off the lower layers, as measured on this block.

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacity taken off
   * - met1
     - 45%
   * - met2
     - 35%
   * - met3
     - 10%
   * - met4
     - 10%

The stage routes globally, repairs setup with a margin of 0.05 ns, repairs hold to a
margin of 0.05 ns only if an end misses hold, and routes again. Each hold repair also pads
every end near the margin, which cost about 3,500 buffers in each outline for no gain in
extracted slack, and took the revised outline over its utilization limit. It then
repairs antennas with diodes at a ratio margin of 30%, routes globally a third time and
refuses to route in detail if setup or hold misses by more than 0.1 ns. Detailed routing
runs on 8 threads, and fill cells (``fill_8`` to ``fill_1``) close the rows. Each global
route writes a congestion report, and the log gives the count of gcell edges over their
adjusted capacity. The soft blockage above the snapshot cluster's top row and global
placement that aims routing demand at 85% of capacity leave the base with no edge over
before detailed routing. The revised outline keeps two edges, over by one track each, at
the L's inner corner, where the buffers of timing repair after the first global route are
legalized (``runs/route_congestion.rst``). Detailed routing ends with no violation in both.

Repair of the routed layout
---------------------------

The repair stage times the routed layout with the routing stage's extracted parasitics.
If no scene misses setup or hold, and no pin breaks a slew, load or fanout limit (with
the case analysis lifted) or an antenna rule, it saves the layout unchanged. Otherwise
it removes the fill, opens an incremental global route, repairs, legalizes, takes the
wires off every net whose cells changed or moved, closes the global route and routes in
detail again. It repeats the antenna repair and detailed routing up to three times, then
fills the rows again.

Final layout and GDS
--------------------

The final stage writes ``final.odb``, ``final.def`` and ``final.v`` (without supplies,
taps and fill), then extracts and reports timing at both corners in both modes.
``make layout`` also draws ``final.png`` and streams the GDS with
``scripts/gds_merge.py`` in KLayout. The script reads the kit's layer map, gives every LEF
by its full path, and takes every cell's and SRAM's layout from its GDS file, never from
its abstract. The SRAM abstracts name no GDS cell, so without that the merge kept them as
abstracts of 255 shapes, where the kit draws 20,516 shapes and 6,085 instances. The script
copies the block's pin shapes from datatype 16 to 20 and keeps only the cells that the
block uses. It fails if a placed cell has no layout in the GDS files, if a placed cell's
shapes or instances differ from its layout's, or if the wires or vias are missing. ``tests/test_gds_merge.py`` shows both failures on the small layouts in
``tests/cases/gds_merge_bad``.

.. code-block:: sh

   make layout B=FOLDER
   make layout OUTLINE=strip B=FOLDER
   make layout OUTLINE=eco B=FOLDER
   make doc-picture B=FOLDER

.. figure:: layout.png
   :width: 100%

   The routed base of the release run at commit ba9d6d7. ``make doc-picture`` draws it
   again from the final DEF.

.. figure:: layout_strip.png
   :width: 100%

   The routed revised outline of the same run, 244.80 µm shorter at the south edge.
   ``make doc-picture OUTLINE=strip`` draws it again.

Peak expiry ECO
---------------

The ECO revision of release 1.1 is the revised outline's routed layout of release 1.0 with
the peak expiry added by ``flow/eco_expiry.tcl`` (``make layout OUTLINE=eco``). The stage
keeps every cell, pin and wire that it does not touch, and builds no floorplan, grid or
tree of its own.

1. ``make eco-src`` applies the patches in ``eco/`` to a copy of the sources, and
   ``make eco-synth`` synthesizes the copy. ``scripts/eco_cones.py`` takes from that netlist
   the fan-in cones of the three new registers, back to registers of the layout and to the
   enable of ``u_prop.u_live_gate``, whose function the patch keeps.
2. The stage creates the cones' cells, the three registers as scan flops, and two gates that
   force bit 24 of the job's elapsed count into ``u_prop.delta[24]``.
3. Each new cell is aimed at the middle of what it connects to, and the flops are hung on
   the nearest leaf of the ungated ``clk`` tree among the leaves of ``u_prop.live_start``,
   ``u_prop.count_sample`` and ``u_seq.u_wake.snapshot_start``. The clock is traced back to
   the ``clk`` port through buffers and inverters only, and a leaf behind a clock gate stops
   the stage (``make eco-trace-selftest`` shows it on a flop behind ``u_pipe_gate``).
4. The new paths are repaired with every old cell held as it is, and each new cell is then
   placed on the nearest run of fill that leaves one fill site free on each side, or more
   for a padded master. Only the fill under it is removed, and the rest of the run is filled
   again.
5. Each new flop goes between the two consecutive flops of a ``clk`` chain that gain the
   least wire, so no chain's ends change, and the chain list is written again and checked
   by tracing the chains through the layout.
6. The touched nets lose their wires and are routed again incrementally, and the stage
   fails on an antenna violation. The final stage, the GDS and the picture follow as for the
   other outlines.

The pictures show the ECO's area before and after, from ``make doc-eco-pictures``: logic
in blue, fill and taps in grey, and the 246 cells that the ECO added in red. The cells of
the propagation unit's age check lie in the lower band beside ``u_prop``'s registers, and
those of the snapshot's age beside ``u_seq.u_wake`` to the right.

.. image:: eco_before.png
   :alt: The ECO's area in the revised outline of release 1.0

.. image:: eco_after.png
   :alt: The same area in the ECO revision, with the new cells in red

``runs/eco_layout.rst`` tells how the stage reached its timing. The sign-off configuration
``signoff/acq_strip_eco.toml`` holds pins, pin order, outline and placement to the 1.0
database, and bounds the cells added and nets rerouted.

Release 2.0
-----------

Release 2.0 is laid out afresh from its own synthesized netlist (``make layout
OUTLINE=lp``), in the revised outline. The floorplan stage gives it the revised outline's
die, rows, macros, pins and pin order, and the grid stage the same met5 straps, so its
abstract's pins and supply pins equal the revised outline's. Three stages differ from the
other outlines, each in a script of its own.

Placement (``flow/place_lp.tcl``)
   The first layout of the gated netlist left ten gcell edges over capacity after global
   routing, eight of them within 70 µm of the notch's inner corner, where the routes between
   the two arms of the L turn. The stage caps the cell density at 50% within 120 µm of that
   corner during global placement, and takes the caps off before legalization, which would
   treat them as hard over the fixed taps. It also aims the placer's estimate of routing
   demand at 75% of capacity rather than 85%. Global routing then leaves one or two edges,
   one track over each, at the corner and beside the hypothesis table's lower left corner
   (``runs/lp_layout.rst``).

SRAM clock gates (``flow/cts_lp.tcl``)
   Before the tree is built, each of the 14 SRAM gates is taken off ``clk`` and placed just
   outside its macro, on the side of the clock pin. After legalization each gate lies 11 to
   20 µm from its pin. The tree is then built for the registers alone, and each gate is hung
   on it through a new clock buffer at the parent of the nearest leaf that clocks registers
   straight from the ``clk`` port. The new buffer takes the parent's input, so the gate's
   own delay stands where the leaf buffer stands on the registers' path. A macro pin that
   still arrives after the mean of its capture registers at ss_100C_1v60 has its buffer
   moved one level further up, and the stage reports every pin against its registers.

Routing
   As for the other outlines.

The clock tree stage of the layout at the recorded commit reports these arrivals, before
routing:

.. list-table::
   :header-rows: 1

   * - Macro pin
     - ss_100C_1v60, pin minus capture registers
     - ff_n40C_1v95
   * - ``u_snap0`` to ``u_snap3``, ``clk0``
     - −0.35 to −0.05 ns
     - −0.17 to +0.01 ns
   * - ``u_res``, ``clk0`` and ``clk1``
     - −0.23 and −0.07 ns
     - −0.15 and −0.09 ns
   * - ``u_hyp``, ``clk0`` and ``clk1``
     - −0.19 and −0.11 ns
     - −0.12 and −0.05 ns
   * - ``u_state``, ``clk0`` and ``clk1``
     - −0.16 and −0.11 ns
     - −0.08 and −0.06 ns

Port 1 of the snapshot banks is never clocked in functional mode, since its gate's enable is
held inactive, and it has no arrival there. In scan shift every gate passes the clock.

The tree's hold repair adds about 1,700 buffers, against 251 in the revised outline of
release 1.0. About 700 sit on the data inputs of the lanes' registers and 680 on those of
the propagation unit, mostly where one register copies another with no logic between (the
propagation unit's staging and live registers had +0.03 ns of hold at the fast corner
against the repair's margin of 0.1 ns), and about 350 on scan inputs. They switch only when
those registers load.

Release 2.1
-----------

Release 2.1 is an ECO on release 2.0's routed database (``make layout OUTLINE=lp_eco``,
``flow/eco_reset.tcl``). It keeps release 2.0's die, pins, pin order, placement, SRAM clock
gates and clock tree. The new cells stand on fill sites beside their units, and the changed
nets are routed again. ``runs/lp_eco_layout.rst`` records the eight runs that decided its
form.

* The reset stage flop stands beside the core reset synchronizer, on the same clock leaf, and
  feeds the existing mux at the root of the core reset tree, so the tree itself is untouched.
* The ports' reset is a new net from the synchronizer's second flop: a small mux beside that
  flop for the test-mode bypass, a strong buffer, and a branch buffer beside each of the
  three port flops.
* The port flops become flops with a clear. The ready flop stood 1.6 mm from the north pin,
  behind two repeaters, which the reset's path to the pin could not afford: its twin stands
  beside the pin's driver, hangs on the nearest ungated clock leaf, and drives the old
  output net through a buffer. The two repeaters and their antenna diodes are removed.
* The sample count's warm-up counter stands by the count's watchdog in the capture unit.
  Its flag gates the old next states of ``hyp_ready`` and of the strobe's register through
  one AND gate each.
* The reset stage joins scan chain 5 and the warm-up's flops chains 0 and 1, each between
  the two consecutive flops that gain the least wire.

.. image:: eco_lp_eco.png
   :width: 600

The picture, from ``make doc-eco-picture-lp-eco``, marks the ECO's new cells in red over the
seven SRAMs. Most of them lie in the output stage near the south-east SRAM and along the
ports' reset net.

The worst setup path of release 2.1 is an input path, from ``hyp_valid`` to the ready flop
beside the north pin, at +0.144 ns (``runs/signoff_records_2.1.rst``). Its next state comes
from the link decoder in the middle of the die. If a later change eats into this path, resize
first the ``inv_1`` repeater ``rebuffer1295``, which carries ``hyp_valid`` from the port's
gate toward the decoder. It takes 0.77 ns at a slew of 0.67 ns, and as an ``inv_4`` it gives
the path back 0.50 ns in the layout tool's timer on release 2.1's extracted wires, against
0.04 ns for a stronger last buffer before the flop. The flop's clock should stay on its leaf.
The three nearest leaves lie 320 to 370 µm away and arrive within 0.04 ns of each other, and
moving the flop toward its logic would spend the margin of the reset's path to ``hyp_ready``.
``runs/lp_eco2_layout.rst`` gives the trial swaps behind these figures.

Release 2.2
-----------

Release 2.2 is an ECO on release 2.1's routed database (``make layout OUTLINE=lp_eco2``,
``flow/eco_clears.tcl``). Its constraints follow the flops' clear arcs, and with them 14
paths from the reset stage through a flop's clear missed setup at the enables of the logic's
own clock gates. The clears behind those enables hung at the end of the core reset tree, 3.3
to 4.4 ns of chained repair buffers after the mux at its root. The ECO moves 87 of them onto
a short branch. A ``buf_16`` beside the buffer on the mux output drives a new trunk, and an
``inv_8`` among each of three clusters in the sequencer takes its clears off the tree. The
live gate's counter takes an earlier net of the tree, with no new cell.

The same constraints time the paths from the reset stage and from ``rst_n`` through a clear
to the output ports, which no exception may end at. Each must keep 0.5 ns of setup slack in
the layout tool's timer at the slow corner, where ``scan_out[0]`` missed by 0.384 ns. A
``bufinv_8`` beside the trunk's buffer now drives the clears of the last flops of scan
chains 0, 1 and 3, which drive their scan outputs in the functional mode. The
synchronizer's second stage takes its clear two buffers earlier on ``rst_n``, so that the
three handshake ports clear 0.45 ns sooner. The closest port, ``hyp_ready``, keeps
0.819 ns flat and 0.690 ns through the timing model, and every enable keeps its margin
within 0.02 ns.

Five cells are added and 29 nets routed again, and no cell of release 2.1 moves or is
removed, so release 2.1's pins, pin order, placement, scan chains and clock tree stand. The
run record *Release 2.2: clear paths to the clock gates and ports, an ECO on release 2.1's
layout* gives the trials and the figures of each port and enable.

.. image:: eco_lp_eco2.png
   :width: 600

The picture, from ``make doc-eco-picture-lp-eco2``, marks the ECO's new cells in red.

Release 2.3
-----------

Release 2.3 is release 2.2's routed layout with 49 groups of spare cells (``make layout
OUTLINE=lp_eco3``). A planner (``scripts/spare_sites.py``, make's ``spare-plan``) reads
release 2.2's final DEF and lays a grid with a pitch of 240 µm over the rows, 11 columns by
9 lines. It drops the points that lie inside a macro with its 10 µm halo or inside a
placement blockage, which leaves 49, and packs each group's 13 cells within 40 µm of its
point on runs of fill cells. A cell takes a window only where no routed met1 wire, via or
patch of a signal net, grown by that net's spacing (0.14 µm, and 0.4 µm on the clock nets'
non-default rule), crosses the cell between its rails, and one fill site stays free on each
side of it. Three groups found no such window for all their cells at their point and moved
20 to 22 µm; the farthest cell lies 35.4 µm from its group's centre. The ECO stage
(``flow/eco_spares.tcl``) then removes the 1,352 fill cells under the spares, puts 1,442 back
around them, ties each group's inputs to its ``conb_1``, and routes the 49 tie nets on met1
to met4. The router moved no other net, and it ended with no violation and no antenna fault.

.. list-table:: Spare cells of release 2.3
   :header-rows: 1

   * - Quantity
     - Value
   * - Groups; cells in each
     - 49; 13
   * - Cells; area
     - 637; 7,173 µm²
   * - Share of the placed cells
     - 1.3% (637 of 48,806, without fill and taps)
   * - Sized utilization of the kept outline, with the spares
     - 47.31% (47.17% without them; at most 48%)
   * - Routed utilization of the L core, reported
     - 48.62% (48.48% in release 2.2)
   * - Cells added; nets routed again (sign-off's own counts, trial run)
     - 637; 49, the tie nets

.. image:: spares_lp_eco3.png
   :width: 600

The picture, from ``make doc-spares-picture``, marks the spare cells in red over the macros
(grey). Each cluster is one group. The empty northeast corner is the notch.

The figures come from the trial of the spare ECO, whose layout is the one that release 2.3
keeps. No cell of release 2.2 moves or is removed, so its pins, pin order, placement, scan
chains and clock tree stand, and the ECO's bounds in the configuration are twice the trial's
figures, 1,274 cells and 98 nets.

Routed results
--------------

The table gives the figures of the release run at commit d50ed8c (``runs/signoff_d50ed8c.rst``)
for the base and the revised outline, and of the recording run at commit f7625ba
(``runs/signoff_records_2.0.rst``) for release 2.0, from the sign-off command's own
extraction, with setup at ss_100C_1v60 and hold at ff_n40C_1v95. The base and the revised
outline end in ``SIGNOFF PASS`` with the release bars. ``runs/layout_base.rst``,
``runs/layout_strip.rst``, ``runs/route_congestion.rst`` and ``runs/lp_layout.rst`` tell how
the layouts got there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revised outline
     - Release 2.0
   * - Setup slack, functional mode
     - +0.867 ns
     - +0.516 ns
     - +0.524 ns
   * - Setup slack, scan shift
     - +0.848 ns
     - +3.805 ns
     - +4.869 ns
   * - Hold slack, both modes
     - +0.033 ns
     - +0.073 ns
     - +0.045 ns
   * - Cells placed, without taps, fill and SRAMs
     - 47,212
     - 46,660
     - 48,089
   * - Utilization of the L core, with taps and SRAMs
     - 43.11%
     - 48.40%
     - 48.47%
   * - Signal wire
     - 3.05 m
     - 3.04 m
     - 3.05 m
   * - Router violations
     - 0
     - 0
     - 0
   * - Gcell edges over their adjusted capacity before detailed routing
     - 1
     - 1
     - 1, and 2 after the repair's global route

The base's worst scan-shift path is the test-mode reset bypass from ``rst_n`` on the north
edge to the reseed output's registers by the south edge, about 2.3 mm through 28 buffers
and inverters. The revised outline, 244.80 µm shorter, keeps 3.8 ns on it.

Checking the floorplan
----------------------

``scripts/check_floorplan.py`` holds the placed DEF and the flow's settings to the plan
above. Run it as follows.

.. code-block:: sh

   python3 scripts/check_floorplan.py --def detail_place.def --chains scan_chains.txt --netlist acq.v
   python3 scripts/check_floorplan.py --def STRIP.def --chains scan_chains.txt --netlist acq.v --base-def BASE.def
   python3 scripts/check_floorplan.py --sized-only --netlist acq.v
   python3 scripts/check_floorplan.py --selftest

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
   * - Die
     - The bounding box of the L in ``flow/outline.tcl``
   * - Notch blockages
     - A hard placement blockage over the notch, and obstructions on met1 to met4 to
       within 1 µm of its edges
   * - Sized utilization over the L's core
     - 42% (47% for the strip), within the outline's rounding; the laid-out figure is
       reported only
   * - Notch
     - No cell, row or wire
   * - Pins
     - Each on its planned edge, none on the west edge below 300 µm, signals on met2 to
       met4, supplies on met5
   * - Macros
     - Inside the core, 300 µm or more above the base's south edge, no overlap, bottom
       snapshot row MX and the rest R0, channel and column gap as planned
   * - Scan chains
     - Nine, chain 8 only ``smp_clk`` flops, chains 0 to 7 only ``clk`` flops and within
       2% of each other, every scan flop in one chain, none ending on a synchronizer
   * - Routing layers
     - met4 the highest signal layer, no signal wire on met5
   * - Revised outline
     - Kept edges' pins identical to the base, south pins in the same order

The self-test runs the check on ``tests/cases/floorplan_bad``, which breaks each rule
once, and passes only if the check fails with every expected message.
