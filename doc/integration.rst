Integration notes
=================

The block ``acq`` reaches the chip as a hard macro in seven revisions. The base revision of
release 1.0 goes to the early shuttle. The revised outline of release 1.0 cedes a strip
along the south edge to the tracking channels. The ECO revision of release 1.1 is the
revised outline with the peak expiry added as an engineering change. Release 2.0 is the
low-power product revision: the ECO revision's function with a clock gate on every SRAM
port, laid out afresh in the revised outline with its die, pins and pin order. Release 2.1
is release 2.0 with the core reset fix, made as an engineering change on release 2.0's
routed layout. Release 2.2 is release 2.1 judged with a stronger bench and with the assertion
of ``rst_n`` timed in sign-off, with five buffers and inverters added to the core reset's tree
on release 2.1's routed layout. Release 2.3 is release 2.2's routed layout with 49 groups of
spare cells, so that a later fix can be made in the metal layers alone (see `Spare cells and
metal-only changes`_), and it goes to the product tape-out in release 2.2's place. All seven have
the same ports, clocks and supplies. They have the same constraints too, except that releases
2.1 to 2.3 also time the assertion of ``rst_n`` (see `Resets`_). Release 2.3's ports, pins,
pin order, timing models and constraints are release 2.2's, so where this page names release
2.2 it holds for release 2.3 too. This page therefore applies to each
of them unless a table gives a column for each or the text names a release. The base and the
revised outline were signed off at release 1.0 (commit d50ed8c), at release 1.1 (commit
ce10675) and at release 2.0 (commit c76aa06). The ECO revision and release 2.0 are not
signed off: their runs fail on the sign-off bench's mutant draw alone, whose survivors
change nothing at the ports (:doc:`floorplan` and the README say why). `Figures from the
runs`_ gives the figures of the revisions of releases 1.0 to 2.0.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Revised outline
     - ECO revision
     - Low-power revision
     - Core reset fix
     - Timed reset
   * - Release
     - 1.0
     - 1.0
     - 1.1
     - 2.0
     - 2.1
     - 2.2
   * - Goes to
     - Early shuttle
     - Superseded by the ECO revision
     - Superseded by release 2.0
     - Superseded by release 2.1
     - Superseded by release 2.2
     - Product tape-out
   * - Bounding box of the L
     - 2,704.80 µm × 2,496.96 µm, from (0, 0)
     - 2,704.80 µm × 2,252.16 µm, from (0, 244.80)
     - As the revised outline
     - As the revised outline
     - As the revised outline
     - As the revised outline
   * - Notch at the northeast corner
     - 1,000 µm × 850 µm, inner corner at (1,704.80, 1,646.96)
     - The same
     - The same
     - The same
     - The same
     - The same
   * - Area of the L
     - 5,903,777 µm²
     - 5,241,642 µm²
     - As the revised outline
     - As the revised outline
     - As the revised outline
     - As the revised outline
   * - Netlist
     - Synthesized, with the scan flops and chains added in the layout
     - The base's scan-stitched netlist, proved equal to it
     - The revised outline's routed netlist with the expiry cells added in free sites. No
       cell is moved or removed.
     - Synthesized from the ECO revision's sources with the SRAM clock gates, with the scan
       flops and chains added in the layout
     - Release 2.0's routed netlist with the new cells of the core reset fix in free sites.
       The three port flops are replaced by flops with a clear, and two repeaters are
       removed.
     - Release 2.1's routed netlist with four buffers added to the core reset's tree in
       free sites. No cell is moved or removed.
   * - Pins
     - As planned in :doc:`floorplan`
     - West, north and notch pins identical to the base's. South pins in the same order
       and at the same x, moved up 244.80 µm with the edge.
     - Identical to the revised outline's
     - Identical to the revised outline's, with its supply pins and pin order
     - Identical to release 2.0's, with its pin order
     - Identical to release 2.1's, with its pin order
   * - Peak expiry
     - None, with the erratum of :doc:`interface`
     - None, with the erratum of :doc:`interface`
     - As :doc:`interface` gives it
     - As :doc:`interface` gives it
     - As :doc:`interface` gives it
     - As :doc:`interface` gives it
   * - Core reset
     - With the erratum of releases 1.0 to 2.0 in :doc:`interface`
     - With the erratum of releases 1.0 to 2.0 in :doc:`interface`
     - With the erratum of releases 1.0 to 2.0 in :doc:`interface`
     - With the erratum of releases 1.0 to 2.0 in :doc:`interface`
     - As :doc:`interface` gives it
     - As release 2.1, with the assertion timed in sign-off
   * - SRAM clocks
     - Every SRAM clock pin on ``clk``
     - Every SRAM clock pin on ``clk``
     - Every SRAM clock pin on ``clk``
     - Each SRAM port clocked only in the cycles that select it
     - As release 2.0
     - As release 2.0
   * - Sign-off configuration
     - ``signoff/acq.toml``
     - ``signoff/acq_strip.toml``
     - ``signoff/acq_strip_eco.toml``
     - ``signoff/acq_lp.toml``
     - ``signoff/acq_lp_eco.toml``
     - ``signoff/acq_lp_eco2.toml``
   * - Hand-off folder
     - ``build/handoff/base/``
     - ``build/handoff/strip/``
     - ``build/handoff/eco/``
     - ``build/handoff/lp/``
     - ``build/handoff/lp_eco/``
     - ``build/handoff/lp_eco2/``

The ECO revision keeps the revised outline's pins, pin order, outline and placement, so its
abstract and pins are identical to the revised outline's. Release 2.0 keeps the revised
outline's die, rows, pins, pin order and met5 straps, so its abstract's outline, pins and
supply pins are identical to the revised outline's, while its obstructions follow its own
routing. A chip planned around the revised outline takes either without change. At every
port release 2.0 behaves as the ECO revision does, cycle for cycle, and it draws less
power (see `Figures from the runs`_). Release 2.1 keeps release 2.0's die, pins, pin order,
met5 straps and placement, apart from the cells that the core reset fix replaces. It behaves
as release 2.0 at every port, except in a core reset and the cycles after it, and it asks
more of the chip there (see `Resets`_). Release 2.2 keeps release 2.1's die, pins, pin order,
met5 straps and placement, and behaves as release 2.1 at every port, cycle for cycle. The base stays as released, and its RTL keeps the
erratum that :doc:`interface` gives under *Erratum of release 1.0*.

Every coordinate on this page is in the base's frame, which every revision keeps. The
outline was derived again from the frozen netlist of 39,806 cells, and the sizes above are
those of ``flow/outline.tcl``. A few facts of layout below (strap ends, pin heights, chain
lengths) were measured on the layouts of commit 23a079a in the earlier outline of
2,706.64 µm × 2,499.68 µm, and they are named so. The release's own figures are gathered in
`Figures from the runs`_.

Hand-off views
--------------

``make handoff`` writes the views of all seven revisions, and
``make handoff-views OUTLINE=lp`` (or ``base``, ``strip``, ``eco``, ``lp_eco``, ``lp_eco2``, ``lp_eco3``) writes one. Add ``B=FOLDER`` to build elsewhere. Each
folder holds:

.. list-table::
   :header-rows: 1

   * - File
     - View
     - What it is for
   * - ``acq.gds``
     - Layout
     - Tape-out. The block merged with the kit's cells and the SRAMs' own layouts.
   * - ``acq.lef``
     - Abstract
     - Chip-level placement and routing. Outline, pins, obstructions over the L, and the L
       as the ``OVERLAP`` shape, which needs an overlap layer in your technology LEF (see
       `Notch and timekeeper`_).
   * - ``acq.v``
     - Netlist
     - Chip-level simulation and timing. The final routed netlist, without supply pins,
       taps or fill.
   * - ``acq_ss_100C_1v60.lib``, ``acq_tt_025C_1v80.lib``, ``acq_ff_n40C_1v95.lib``
     - Timing models
     - Chip-level timing of the ports in ``func`` (see `Timing models and the budgets`_).
       Each corner is written in a session of its own.
   * - ``acq_reset_ss_100C_1v60.lib``, ``acq_reset_tt_025C_1v80.lib``,
       ``acq_reset_ff_n40C_1v95.lib`` (release 2.1 only)
     - Reset models
     - Chip-level timing of the core reset's assertion (see `Assertion through the reset
       models`_). Written with ``constraints/acq_lp_eco_reset.sdc``, one corner a session.
   * - ``acq_ss_100C_1v60.spef``, ``acq_tt_025C_1v80.spef``, ``acq_ff_n40C_1v95.spef``
     - Parasitics
     - Flat timing of ``acq.v`` at each corner, extracted from the final layout
   * - ``acq_func.sdc``, ``acq_shift.sdc``
     - Constraints
     - The block's own constraints by mode, written as the timer read them, for flat
       timing with the netlist and parasitics
   * - ``pin_order.csv``
     - Pin order
     - Edge, layer and centre of every signal pin
   * - ``spares.tsv`` (release 2.3 only)
     - Spare cells
     - Name, function, master, place, orientation and group of each spare cell, written by
       ``scripts/spare_list.py`` from the final DEF (see `Spare cells and metal-only
       changes`_)

The ``.log`` and ``.stdout`` files beside them are the logs of the runs that wrote the
views.

Notch and timekeeper
--------------------

The block is an L, and the always-on timekeeper sits in the notch at its northeast
corner. The block leaves the notch empty. It has no rows, cells, wires or supply straps
there, and its abstract covers only the two arms of the L with obstructions and with the
``OVERLAP`` shape. You can therefore use every layer inside the notch, met5 included, for
the timekeeper, its supply and its wires. The notch is open to the north and east, so the
timekeeper's other wires leave it on those sides. Route nothing of the chip over the arms
of the L. The abstract obstructs every layer that the block uses there, met5 included,
because the block's straps stand for your grid over it.

The technology LEF that your tools read must define the overlap layer, and the kit's
``sky130_fd_sc_hd.tlef`` does not. Add it to your copy of the technology LEF, after the
last routing layer:

.. code-block:: text

   LAYER OVERLAP
     TYPE OVERLAP ;
   END OVERLAP

The layer must be in the technology LEF itself. OpenROAD ignores a ``LAYER`` in a LEF that
it reads as a library after the technology, and with ``read_lef -tech`` it builds a second
technology instead. Without the layer the reader warns (``ODB-0176``, undefined layer
``OVERLAP``) and drops the shape, and a placer then sees the block as its whole rectangle.
If you cannot change the technology LEF, place the timekeeper as a fixed instance in the
notch.

The timekeeper meets the block at three pins on the notch's inner edges, each with its
outer end on the edge:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Layer
     - Place
   * - ``tk_wake_req``
     - in
     - West edge of the notch
     - met3
     - About 40 µm above the inner corner
   * - ``tk_wake_ack``
     - out
     - West edge of the notch
     - met3
     - Next above ``tk_wake_req``
   * - ``tk_epoch``
     - in
     - South edge of the notch
     - met2
     - About 40 µm east of the inner corner

The three ports are synchronous to ``clk``, with a budget of 4.7 ns, and the block has no
synchronizer on them. Drive ``tk_epoch`` and ``tk_wake_req`` from registers on ``clk``, or
bring them into ``clk`` at the chip level, and take ``tk_wake_ack`` as a ``clk`` signal.
The block acts on each rising edge of its registered copy of ``tk_epoch``, so hold the
strobe high for at least one ``clk`` cycle and low again before the next strobe. The
wake handshake is level-based, and :doc:`interface` gives its rules.

The block has one supply domain and no isolation or retention cells. If you switch its
supply off during sleep, the isolation of its outputs toward the always-on timekeeper
belongs to the chip.

Strip of the revised outline
----------------------------

The revised outline, and with it the ECO revision, cedes a strip 244.80 µm high along the
whole south edge, from y = 0 to y = 244.80 µm and 2,704.80 µm wide (662,135 µm²), to the
tracking channels. The block keeps its other edges, its macros and its met5 straps where
they are in the base. Only the south pins move, up to the new edge at y = 244.80 µm, in the
same order and at the same x. The tracking channels therefore meet the reseed link
244.80 µm higher and at the same x positions as in the base.

The strip is 18 steps of five rows (13.6 µm) and 9 pitches of the met5 grid, so the rows,
routing tracks and supply straps of the revised outline stay on the base's grid. Continue
your grid through the strip at the block's pitch and heights (see `Supplies`_).

The revised outline's abstract puts its origin at the outline's lower left
(``ORIGIN 0 -244.800``) and gives the layout with an offset of 244.80 µm in its
``FOREIGN`` statement, because the layout keeps the base's coordinates. Readers differ in
the sign that they give a ``FOREIGN`` offset, so check that your tools land the layout on
the abstract. `Reading the views back`_ compares them.

Supplies
--------

The supplies are ``VPWR`` and ``VGND`` at 1.80 V typical. Their pins are the block's
horizontal met5 straps, which run across both arms of the L, macros included, and stand
for the chip's grid over the block. Your met5 grid must therefore match them:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch for each rail
     - Centre of each ``VGND`` strap
     - Centre of each ``VPWR`` strap
   * - met5
     - Horizontal
     - 1.6 µm
     - 27.2 µm
     - y = 13.6 µm + n × 27.2 µm
     - y = n × 27.2 µm

The heights count from the base's origin, and the ``VGND`` and ``VPWR`` straps alternate
13.6 µm apart. The revised outline keeps the same heights, so its lowest straps are
``VGND`` at 258.4 µm and ``VPWR`` at 272.0 µm, 13.6 µm and 27.2 µm above its own south
edge. The highest straps depend on the outline, and the abstract gives them.

Join your grid to the block at both ends of every strap:

.. list-table::
   :header-rows: 1

   * - Edge
     - Straps that end there
   * - West edge (x = 0)
     - Every strap of both arms
   * - East edge of the south arm (x = 2,704.80 µm)
     - Every strap below the inner corner
   * - West edge of the notch (x = 1,704.80 µm)
     - Every strap of the west arm above the inner corner

The north and south edges carry no supply pin. In the west arm the straps stop 1.6 µm
short of the notch's west edge (final layout of the whole sign-off at 23a079a), one met5
spacing from the notch obstruction of the layout database. A strap that feeds them from
the notch must therefore reach 1.6 µm into the block at the strap's height. Inside the
block the straps drop to met4 straps and met1 rails, and through via4 onto the met4 ring
of each SRAM, whose ``vccd1`` and ``vssd1`` join ``VPWR`` and ``VGND``.
``signoff/acq_power.toml`` and ``signoff/acq_strip_power.toml`` list the feed points of
each revision, the second for the revised outline, the ECO revision and releases 2.0 and
2.1, whose straps lie at the same heights.

The specification limits the block's static drop to 3% of the slow corner's 1.60 V supply
(48 mV) on each rail, at the power of the testbench's sustained workload run, with the supply
held ideal at those feed points. Any drop in your grid up to the feed points comes on top, so
your grid must keep its own share of the chip's budget. `Figures from the runs`_ gives the block's
drop and power.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Source
     - Period in ``func``
     - Period in ``shift``
     - Clocks
   * - ``clk``
     - North edge, beside the link
     - The chip's core clock
     - 13.333 ns (75 MHz)
     - 20 ns
     - All core logic and the seven SRAMs, in releases 2.0 and 2.1 through a gate for each SRAM
       port
   * - ``smp_clk``
     - West edge, with the sample bus
     - The RF front end
     - 244.379 ns (4.092 MHz)
     - 20 ns
     - Sample input, packing and counting

The two clocks are asynchronous, and every signal between them crosses inside the block
through a synchronizer, so the chip needs no relation between them. The block builds a
clock tree for each clock from its pin. The sign-off counts 0.4 ns of setup and 50 ps of
hold uncertainty on both clocks, which must cover the jitter of the clocks that you
deliver.

Keep ``smp_clk`` running while you need a search or its peaks. The block flags the sample
clock as stopped when its count has not moved for 32 core cycles, and then drops the
snapshot and all published peaks (:doc:`interface`, *Wake and capture*).

Stopping ``clk`` puts two duties on the timekeeper in every revision (:doc:`interface`, the
``clk`` row under *Clocks and resets*). Keep ``clk`` running from a wake until ``tk_wake_ack``
rises or the capture ends with ``CAPTURE_ERROR``, because the block takes each sample word
within eight sample periods. After ``clk`` restarts, sample ``tk_epoch`` high no sooner than
the fifth edge after the restart, because the block's copy of the sample count is that of the
stop for four edges.

The ECO revision and releases 2.0 and 2.1 age their snapshot and their peaks by comparing the
sample count on every ``clk`` cycle (:doc:`interface`, *Peak expiry*). While the block holds a
snapshot or peaks, and outside a capture, you may stop ``clk`` for at most 2^32 − 2^24
samples, which is 1,045.5 s at 4.092 Msps. After a longer stop, hold ``rst_n`` asserted when
``clk`` restarts, which drops the snapshot and the peaks. Otherwise the age can pass 2^32
unseen, and a strobe can give ``OK`` records propagated over the wrong interval. A pulse of
``rst_n`` during the stop does the same, because the synchronizer holds the core in reset
until two edges after the restart.

Resets
------

Each clock has its own reset, asserted low: ``rst_n`` for ``clk`` and ``smp_rst_n`` for
``smp_clk``. Release passes through a two-stage synchronizer on the domain's clock, so you
need no synchronizer and may release either reset at any time. The release has no budget.
Inside, each release is bounded by one core period (13.333 ns) from its pin to its
synchronizer, with the clock latency ignored and no hold check. ``smp_rst_n`` acts at once
when asserted. Either reset may be asserted alone, and :doc:`interface` (*Resets*) gives the
outcome of each. After every core reset, begin the hypothesis link with a ``NULL`` packet,
because the decoder discards, without a record, every word up to and including the first
``hyp_last``. In ``test_mode`` both synchronizers, and in release 2.1 the reset stage, are
bypassed and the resets act straight from the ports.

Core reset of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 clears ``hyp_ready``, ``rsd_valid`` and ``tk_wake_ack`` as soon as ``rst_n`` falls,
and it resets the logic behind them at the next edge of ``clk``. Your side must therefore
meet these duties:

* Assert ``rst_n`` from a flop on ``clk``. Its fall must reach the block's pin at most 1.0 ns
  after the clock's mean arrival at the block's registers, which is the reference of every
  port budget (see `Pins and port budgets`_), and not before that arrival. The block's
  constraints time the fall from the pin to the three ports against their budgets, so your
  side sees each of them low at the next edge. A fall at another time can change a port in
  the window of your capture flop. While ``clk`` is stopped no transfer can happen, and the
  fall then needs no timing.
* Let the receiver of the south link apply the rules of :doc:`interface` under *Records cut
  by a core reset*, with the two-beat ``FLUSH`` of release 2.1. It then needs no view of
  ``rst_n``.
* A word is taken only while ``hyp_ready`` is high, and after the release it rises at the
  eighth edge after ``rst_n`` rises (R7 in :doc:`interface`, *Resets*), once the block's copy
  of the sample count is valid.
* Start strobing once ``hyp_ready`` is high. The block samples ``tk_epoch`` from the edge at
  which ``hyp_ready`` rises and ignores a strobe before it.

The three ports are low from power-up while ``rst_n`` is low, before the first edge of
``clk``, and they fall when ``rst_n`` falls while ``clk`` is stopped. ``clk`` therefore need
not run during a core reset. A core reset keeps both tables and cuts a write between words.
Send again any packet that a reset may have cut.

Core reset of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 behaves as release 2.1 and asks the same of your side. Its functional
constraints carry the budget of ``rst_n`` themselves, so its sign-off times the assertion
that release 2.1 timed in a script of its own:

.. list-table::
   :header-rows: 1

   * - Path of ``rst_n``
     - Constraint in release 2.2
   * - Fall, from the pin
     - ``set_input_delay`` of 1.0 ns (max) and 0.0 ns (min) from the mean clock arrival at
       the registers, which the sign-off configuration holds to ``input_ns = [0.0, 1.0]``
   * - Fall, through the synchronizer's clear to the reset stage
     - Setup and hold at every corner, hold at 0 ns at the fast corner
   * - Fall, through the clears of the synchronizer and the port flops to ``hyp_ready``,
       ``rsd_valid`` and ``tk_wake_ack``
     - The ports' output budgets
   * - Release, into the synchronizer's clears
     - 13.333 ns with the clock latency ignored, and no removal check

In the recording run of release 2.2 (``runs/signoff_records_2.2.rst``) the fall of ``rst_n``
reaches ``hyp_ready`` with +1.220 ns to spare at ss_100C_1v60, the worst of the three ports,
and the reset stage's input with +9.617 ns of setup. The stage's worst hold is +0.215 ns at
ff_n40C_1v95, from the synchronizer. The reset stage's paths through the logic's clears meet
at every SRAM input (+0.369 ns), every SRAM clock gate's enable (+1.198 ns) and every enable
of the logic's own clock gates (+0.288 ns). The other paths through the clears end at
registers that the same reset clears or that a reset leaves undefined, and the constraints
make them false paths, each with its proof (:doc:`specification`, *Assertion timing in
release 2.2*). Give your timer the clear arcs too, or it drops the paths of the assertion.

Core reset of releases 1.0 to 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In releases 1.0 to 2.0 ``rst_n`` acts at once when asserted and has no budget. Keep ``clk``
running while ``rst_n`` is asserted, because these releases clear ``hyp_ready``, ``rsd_valid``
and ``tk_wake_ack`` at the first edge of reset. ``hyp_ready`` rises at the third edge after
``rst_n`` rises, and the reseed link sends a one-beat ``FLUSH`` record before any other.
:doc:`interface` gives the faults of these releases under *Erratum of releases 1.0 to 2.0*,
and you can avoid them as follows:

* Give the receiver of the south link the block's ``rst_n``, and let it drop a record in
  progress when ``rst_n`` falls. Treat a hypothesis word offered at the first edge of reset
  as lost.
* Write the hypothesis table and every slot configuration again after each core reset.
* Let the block sample ``tk_epoch`` high no sooner than the fourth edge after the one at which
  ``hyp_ready`` first rises.

Release through the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing models give each reset port a recovery check against its own clock (a
``setup_rising`` arc related to ``clk`` or ``smp_clk``). Like every input's setup value,
the arc holds the path to the synchronizer and its recovery time less the clock latency
to the synchronizer, so it counts from the clock pin. A bound that ignores clock latency
therefore cannot be applied to the model unchanged, because the model would credit the
release with the block's latency. Time the release through the model in one of two ways:

* If you release the reset from a register on the same clock, time it through the arc as a
  clocked input, and set hold false, because the model has no removal arc.
* If the release is asynchronous to the clock, bound it from its source with
  ``set_max_delay -ignore_clock_latency`` of 13.333 ns less the late latency that the model
  reports for the reset's clock (``report_clock_latency -include_internal_latency``), and
  set hold false.

The second bound is never looser than the block's own. The latency inside the arc is that
of the synchronizer, which is at most the model's late latency, so a release that meets
the lowered bound through the model also meets 13.333 ns from the pin in flat timing.

Assertion through the reset models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing models above follow the timer's defaults, which leave the flops' clear arcs out,
so they have no path from ``rst_n`` to a port. For release 2.1 the hand-off also holds reset
models, written with the clear arcs followed and ``rst_n`` timed as a clocked input. Each has
an arc from ``rst_n`` to ``hyp_ready``, ``rsd_valid`` and ``tk_wake_ack``, which you time with
your flop's launch on ``clk`` and the three ports' capture flops, with clear arcs followed in
your own timer too. ``make check-handoff`` requires the three arcs in every reset model. It
does not compare them with flat timing; ``make reset-timing OUTLINE=lp_eco`` times the same
paths flat on the block (``runs/signoff_records_2.1.rst``). Use the timing models for every
other path, since the reset models also carry the logic's own clear paths, which the block
does not time.
``make check-handoff`` applies this bound to both ports at every corner and fails if it
leaves more slack through the model than the block's bound leaves flat. The bounds in
the release layouts (commit d50ed8c) were these, with the latencies in brackets:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``rst_n``, base
     - ``smp_rst_n``, base
     - ``rst_n``, revised outline
     - ``smp_rst_n``, revised outline
   * - ss_100C_1v60
     - 9.42 ns (3.91 ns)
     - 10.46 ns (2.87 ns)
     - 9.18 ns (4.15 ns)
     - 10.62 ns (2.71 ns)
   * - tt_025C_1v80
     - 11.16 ns (2.17 ns)
     - 11.74 ns (1.59 ns)
     - 11.05 ns (2.28 ns)
     - 11.84 ns (1.49 ns)
   * - ff_n40C_1v95
     - 11.88 ns (1.45 ns)
     - 12.26 ns (1.07 ns)
     - 11.81 ns (1.52 ns)
     - 12.33 ns (1.00 ns)

Take the latency from the models of your own hand-off, because it changes with every
layout. The release through the model then keeps 0.14 ns to 0.48 ns less slack than the
flat timing of the same bound.

Assertion through the timing models of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 has no reset models. Its functional constraints follow the clear arcs and give
``rst_n`` its budget, so its timing models carry the assertion of ``rst_n`` themselves. Each
has arcs from ``rst_n`` to ``hyp_ready``, ``rsd_valid`` and ``tk_wake_ack`` and a setup and a
hold check of the fall of ``rst_n`` against ``clk``. Follow the clear arcs in your own timer
too, or it drops these paths.

The models leave out three things that the block's constraints bound with exceptions a
timing model cannot hold, each on the safe side of what remains:

* The synchronizer's recovery and removal checks of the release of ``rst_n``. The
  synchronizer takes the release at any time, and the release keeps the rules of `Resets`_.
* The clear arcs of the 64 packer flops whose paths from ``smp_rst_n`` the block excepts
  entirely, under the proof of :doc:`specification` (*Assertion timing in release 2.2*).
  ``smp_rst_n`` keeps its recovery arc, as in the other releases.
* The logic's own paths through the clears, which the block excepts by proof.

The block reads ``hyp_ready`` back from its own pin, and the fall of ``rst_n`` reaches the
ready flop through that net. The model cannot know the load that you put on the pin, so it
times this path with the largest load that the pin's limit allows (0.263 pF at ss), and its
setup check of ``rst_n`` is about 1 ns more pessimistic than flat timing with the 15 fF of
the budgets. Its hold check agrees with flat timing. With the budgets of ``rst_n`` (0 to
1.0 ns after the mean clock arrival) and ``smp_rst_n`` (its release within one core period),
you keep this slack through the model, with flat timing of the block in brackets:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``rst_n``, latest fall
     - ``rst_n``, earliest fall
     - ``smp_rst_n``, release bound
   * - ss_100C_1v60
     - 0.690 ns (0.819 ns)
     - 0.804 ns (1.004 ns)
     - 1.869 ns (1.962 ns)
   * - tt_025C_1v80
     - 2.838 ns (2.904 ns)
     - 0.381 ns (0.487 ns)
     - 4.952 ns (4.993 ns)
   * - ff_n40C_1v95
     - 3.656 ns (3.710 ns)
     - 0.229 ns (0.310 ns)
     - 6.144 ns (6.165 ns)

Every arc from ``rst_n`` to the three ports lies within 6 ps of flat timing. ``make
check-handoff`` times the outputs that the block reads back (``hyp_ready`` and
``rsd_data[11]``) at the load that the model assumes, and holds each model's minimum period
at ``clk`` and ``smp_clk`` to the clock's period.

Release 2.1's reset models carry the same arcs from ``rst_n``, with the same pessimism in
setup. They also keep the synchronizer's recovery and removal checks of ``rst_n``, which
makes their hold check of the fall 0.45 ns to 1.51 ns later than flat timing, and the
logic's own clear paths, which give them a minimum period at ``clk`` of 18.63 ns at ss. Take
them for the assertion only, as `Assertion through the reset models`_ says.

Pins and port budgets
---------------------

Every input is registered next to its pin and every output comes from a register beside
it, so each port path is one register, a short wire and a port buffer. Both links are
valid and ready interfaces that end in a two-entry buffer at the edge.

A budget is the part of a port path's period that belongs to the chip. It counts from the
clock's mean arrival at the block's port registers. An input may arrive at its pin up to
the budget after that arrival, and an output leaves the budget for your side of the path.
The minimum is 0 ns in both directions, so an input must not change before the clock
reaches the port registers, and an output does not change before then. The sample bus is
the one exception, timed from the ``smp_clk`` edge at the pin. The budgets assume a
``sky130_fd_sc_hd__buf_2`` driving each input and 15 fF on each output. In ``shift`` each
port has a budget of 5 ns against the 20 ns clock.

Signal pins are planned 6.44 µm apart and set on the nearest routing track, with their
outer ends on the edge. met3 pins are 0.8 µm by 0.3 µm and met2 pins 0.14 µm by 0.49 µm.
``pin_order.csv`` gives the centre of each.

West edge
~~~~~~~~~

The sample group is centred on the channel of the snapshot cluster, about 750 µm to
810 µm above the base's origin in the layout of 23a079a. Its order from south to north is
``smp_q``, ``smp_i``, ``smp_clk``, ``smp_rst_n``, ``scan_in[8]``, ``scan_out[8]``,
``scan_en``, ``test_mode``. The scan pairs of chains 0 to 7 are spread from 313 µm upward
in chain order. No west pin lies below 300 µm.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Layer
     - Clock
     - Budget in ``func``
   * - ``smp_clk``
     - in
     - met3
     - Clock
     -
   * - ``smp_rst_n``
     - in
     - met3
     - ``smp_clk``, released inside
     - None (see `Resets`_)
   * - ``smp_i[1:0]``, ``smp_q[1:0]``
     - in
     - met3
     - ``smp_clk``
     - 110 ns after the ``smp_clk`` edge at the pin
   * - ``scan_en``, ``test_mode``
     - in
     - met3
     - Both
     - 5 ns, held at 0
   * - ``scan_in[8]``, ``scan_out[8]``
     - in, out
     - met3
     - ``smp_clk``
     - 5 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - met3
     - ``clk``
     - 5 ns

North edge
~~~~~~~~~~

The link pins are centred between ``u_res`` and ``u_hyp`` in the order ``rst_n``, ``clk``,
``hyp_valid``, ``hyp_ready``, ``hyp_last``, ``hyp_data[0]`` to ``hyp_data[31]`` from west
to east.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Layer
     - Clock
     - Budget in ``func``
   * - ``clk``
     - in
     - met2
     - Clock
     -
   * - ``rst_n``
     - in
     - met2
     - ``clk``, released inside
     - None for the release. In release 2.1, 1.0 ns for the assertion (see `Resets`_).
   * - ``hyp_data[31:0]``, ``hyp_last``, ``hyp_valid``
     - in
     - met2
     - ``clk``
     - 6.7 ns
   * - ``hyp_ready``
     - out
     - met2
     - ``clk``
     - 6.7 ns

Notch edges
~~~~~~~~~~~

`Notch and timekeeper`_ gives the places.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Layer
     - Clock
     - Budget in ``func``
   * - ``tk_epoch``, ``tk_wake_req``
     - in
     - met2 (``tk_epoch``), met3
     - ``clk``
     - 4.7 ns
   * - ``tk_wake_ack``
     - out
     - met3
     - ``clk``
     - 4.7 ns

South edge
~~~~~~~~~~

The reseed pins are centred under ``u_state`` near the east end of the south arm, in the
order ``rsd_data[0]`` to ``rsd_data[63]``, ``rsd_last``, ``rsd_valid``, ``rsd_ready`` from
west to east. They lie on y = 0 in the base and on y = 244.80 µm in the revised outline.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Layer
     - Clock
     - Budget in ``func``
   * - ``rsd_data[63:0]``, ``rsd_last``, ``rsd_valid``
     - out
     - met2
     - ``clk``
     - 5.3 ns
   * - ``rsd_ready``
     - in
     - met2
     - ``clk``
     - 5.3 ns

Timing models and the budgets
-----------------------------

The timing models describe the same port paths as the budgets, but from the block's clock
pins. Their setup and hold values at each input and their clock-to-output delays include
the block's clock tree. An input's setup value is the delay from the pin into its port
register, plus the register's setup time, less the clock latency to that register, so it
is often negative. A clock-to-output delay contains the latency. The models are written
from the ``func`` constraints with propagated clocks, and they leave out the budgets, the
input drivers and output loads, the on-chip variation and the clock uncertainty of the
block's sign-off. Apply your own derates and uncertainty to them. The output delays are
tables over the load that you put on each pin.

The two views meet at the clock's mean arrival L at the port registers, which
`Figures from the runs`_ gives for the slow corner. Suppose that your clock reaches the
registers that talk to the block at the same time as the block's port registers, that is
L after the edge at the block's ``clk`` pin. Each budget is then time that your side of
the path can always have, and timing through the model shows how much more the block
leaves you, before the variation and uncertainty that you apply. Because the models count
from the pin, the hold values at the inputs are large and positive, close to L less the
short path to the port register, and they express the same rule as the budgets' minimum
of 0 ns. If your registers are clocked earlier or later than the port registers, the
model follows the difference and the budgets do not. Time the chip through the models,
and use the budgets to plan your wires and your clock tree. `Reading the views back`_
compares the models with flat timing of the same layout.

There is no model of ``shift``. Use its 5 ns budgets, or time ``acq.v`` flat with
``acq_shift.sdc`` and the parasitics of the corner.

Spare cells and metal-only changes
----------------------------------

Release 2.3 carries 49 groups of spare cells, 637 cells in all, spread over the standard-cell
area of the L on a 240 µm grid. Each group holds two ``inv_2``, two ``nand2_2``, two
``nor2_2``, one ``mux2_2``, one ``a21oi_2``, one ``o21ai_2``, one ``xor2_2``, two ``sdfrtp_2``
and one ``conb_1``. Every input of a group is tied to its ``conb_1``'s low output, so a spare
never toggles and a spare flop is held in clear. The spares drive nothing and are in no scan
chain. ``spares.tsv`` in the hand-off lists them by name (``spare_g<group>_<function>_<index>``),
function, master and place. The :doc:`specification` gives the reason for the mix.

A fix after the masks are made is a metal-only change on release 2.3's routed database. Make
it with the stage ``make eco-metal``::

   make eco-metal ECO_METAL_PATCH=fix.patch ECO_METAL_REASON="what it fixes" \
     ECO_METAL_START=build/layout_lp_eco3 ECO_METAL_OUT=build/eco_metal/fix

The patch applies to release 2.2's sources, which are release 2.3's. The stage synthesizes the
changed cone onto the spare functions alone, finds the changed registers by proof against
the layout's netlist, and maps each new gate onto the nearest free spare of its function. A
new register goes onto a spare flop. Its clock comes from the nearest leaf of the tree of its
own clock, its clear from the net that clears the registers beside it in the same unit and
reset domain, or from the group's high tie where the RTL register has no clear, and it joins
the nearest scan chain of its clock. The stage then proves the reset exceptions again on the
new netlist, routes the changed nets on met1 to met4, and writes the database, DEF, netlist,
chain list, list of used spares and GDS under ``ECO_METAL_OUT``.

The stage refuses a change, and says why, when:

* it needs more spares of one function than lie free within 300 µm of the pins that the new
  gate connects (``ECO_METAL_REACH``),
* a new register would take its clock from another clock's tree, or its clear from another
  reset's tree or from the synchronizer output that clears the port registers,
* the router leaves a violation, or a cell would be added, removed or moved.

Before such a result goes to the masks, each of these must pass on it, as
``make eco-metal-test`` runs them on a planted change (``runs/eco_metal_test.rst``):

* the equivalence of its netlist with the patched RTL, with scan held off,
* ``make metal-only-check`` with ``METAL_DEF`` and ``METAL_GDS`` naming the result. Every
  cell keeps its name, master, place and orientation, every layer up to and including
  ``li1`` keeps its merged geometry, and met5 and ``via4`` are unchanged, so only ``mcon``,
  met1 to met4 and their vias may differ,
* ``make spares-check`` with ``SPARES_NETLIST``, ``SPARES_DEF`` and ``SPARES_USED`` naming the
  result, so that every unused spare stays on its tie and every used input is driven,
* scan shift through the chains that the change joined (``make scan-sim``),
* timing at both corners in both modes with the reset's assertion followed, and then a whole
  sign-off run of a configuration for the result.

A change with many gates of one function, or one far from every group, may not fit; the
groups stand about 240 µm apart. The stage's test found that a new register that shares a
clear net with the live peaks' clock gate took the worst setup path to that gate's enable, so
time every change with its exceptions generated again, as the stage does.

Scan and test mode
------------------

The block has full scan in nine chains, each shifting one bit per rising edge of its
clock from ``scan_in[c]`` to ``scan_out[c]``. Chain 8 holds the 170 ``smp_clk`` flops, and
chains 0 to 7 hold the 11,619 ``clk`` flops, 1,452 or 1,453 to a chain, in the layout of
the whole sign-off at 23a079a. In the ECO revision chain 0 holds the three new flops as well,
1,456 in all. Release 2.1 inserts its four new flops (the reset stage and the warm-up
counter) in the same way, into chains 0, 1 and 5 in the trial ECO (``runs/lp_eco_layout.rst``).
Shift both clocks at 20 ns.

.. list-table::
   :header-rows: 1

   * - State
     - ``test_mode``
     - ``scan_en``
   * - Functional
     - 0
     - 0
   * - Scan shift (timed as ``shift``)
     - 1
     - 1
   * - Scan capture
     - 1
     - 0

Tie ``scan_en`` and ``test_mode`` low in the product. ``scan_en`` is also the test enable of
every clock gate. ``test_mode`` bypasses both reset synchronizers, and in release 2.1 the
reset stage, and holds the SRAMs deselected, so shifting never writes a memory. The block
has no memory self-test, and scan does not reach the SRAMs. Capture is not timed as a mode
of its own. Its data paths are those of ``func``, with the resets straight from the ports.

The layout writes the chain order with each build to ``scan_chains.txt`` in the scan stitch
stage's folder. The revised outline keeps the base's chains. The ECO revision inserts each
of its new flops between two consecutive flops of a ``clk`` chain that passes next to it,
so every chain keeps its ends and the register that drives its ``scan_out``. The hand-off
views do not include the file, and the hand-off holds no test patterns. You can trace each
chain in ``acq.v`` from its ``scan_in`` port to its ``scan_out`` port.

Figures from the runs
---------------------

Every figure below but release 2.2's comes from the release run of 2.1 at commit c4566e1
(``runs/release_2.1.rst``): ``make signoff`` built the five revisions from the sources on a
clean clone, and whole sign-off runs judged them. Release 2.2's come from its recording run
at commit 3e605cb and the project's checks on its layout (``runs/signoff_records_2.2.rst``). The first four revisions' figures equal
those of the release run of 2.0 (``runs/release_2.0.rst``), and release 2.1's those of its
recording run (``runs/signoff_records_2.1.rst``). Timing is the sign-off command's, on its own
extraction, with setup at ss_100C_1v60 and hold at ff_n40C_1v95.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revised outline
     - ECO revision
     - Release 2.0
     - Release 2.1
     - Release 2.2
   * - Sign-off verdict
     - SIGNOFF PASS with the release bars (30 checks)
     - SIGNOFF PASS with the release bars (31 checks)
     - SIGNOFF FAIL: 31 checks passed, the mutant draw (25 of 30) failed under the release
       bars, and the revision is not signed off
     - SIGNOFF FAIL: 31 checks passed, the mutant draw (25 of 30, the ECO revision's
       survivors) failed under the release bars, and the revision is not signed off
     - SIGNOFF FAIL: 31 checks passed, the mutant draw (25 of 30, the same six survivors) failed
       under the release bars, and the revision is not signed off
     - SIGNOFF PASS with the release bars (31 checks), release run of 5996db1 (``runs/release_2.2.rst``)
   * - Setup slack, ``func``
     - +0.867 ns
     - +0.516 ns
     - +0.516 ns
     - +0.524 ns
     - +0.144 ns
     - +0.146 ns, with the core reset's assertion timed
   * - Setup slack, ``shift``
     - +0.848 ns
     - +3.805 ns
     - +3.787 ns
     - +4.869 ns
     - +4.360 ns
     - +4.364 ns
   * - Hold slack, both modes
     - +0.033 ns
     - +0.073 ns
     - +0.073 ns
     - +0.045 ns
     - +0.046 ns
     - +0.045 ns
   * - ``clk`` latency, skew and port registers' skew, ss_100C_1v60
     - 3.82 ns, 0.266 ns, 0.125 ns
     - 4.07 ns, 0.189 ns, 0.104 ns
     - 4.07 ns, 0.189 ns, 0.102 ns
     - 4.31 ns, 0.200 ns, 0.059 ns
     - 4.31 ns, 0.200 ns, 0.073 ns
     - 4.31 ns, 0.200 ns, 0.073 ns
   * - Power of the workload run, typical corner, ``func`` (estimate)
     - 72.2 mW, 54.6 mW of it in the SRAMs
     - 72.0 mW, 54.6 mW of it in the SRAMs
     - 72.0 mW, 54.6 mW of it in the SRAMs
     - 46.1 mW, 28.3 mW of it in the SRAMs (goal at most 52.0 mW)
     - 46.13 mW, 28.3 mW of it in the SRAMs (goal at most 52.0 mW)
     - 46.13 mW, 28.3 mW of it in the SRAMs (goal at most 52.0 mW)
   * - Energy of one wake, a capture and a full-table search (estimate)
     -
     -
     - 324.8 µJ
     - 209.6 µJ (``runs/wake_energy.rst``)
     - 209.75 µJ, run on the release run's layout after it (``runs/wake_energy.rst``)
     - 209.75 µJ, run on the release run's layout after it (``runs/wake_energy.rst``)
   * - Static IR drop, worst rail, limit 48 mV (estimate)
     - 3.7 mV
     - 3.9 mV
     - 3.9 mV
     - 2.2 mV
     - 2.2 mV
     - 2.2 mV
   * - DRC and LVS
     - 0 markers, 11 of 11
     - 0 markers, 11 of 11
     - 0 markers, 11 of 11
     - 0 markers, 11 of 11
     - 0 markers, 11 of 11
     - 0 markers, 11 of 11
   * - Epoch strobe to the last beat of the first reseed record
     - 7 cycles (at most 8)
     - 7 cycles
     - 7 cycles
     - 7 cycles
     - 7 cycles, the first strobe after a core reset too
     - 7 cycles
   * - Cells placed, synthesized
     - 47,212, 39,806
     - 46,660, the base's scan-stitched netlist
     - 46,906, of which 246 added by the ECO; 40,378 in the patched copy's synthesis
     - 48,089, 40,211
     - 48,164, of which 79 added and 5 removed by the ECO; 40,349 in the patched copy's synthesis
     - 48,169, release 2.1's 40,349
   * - Pins against the revision before
     -
     - 66 identical, 67 south pins in order and 244.80 µm higher (floorplan check and
       hand-off read-back)
     - 133 identical to the revised outline's, with its abstract and pin order (hand-off
       read-back)
     - 133 and both supply pins identical to the revised outline's, with its pin order
       (hand-off read-back)
     - 133 and both supply pins identical to the revised outline's, with its pin order (hand-off
       read-back)
     - 133 and both supply pins identical to release 2.1's, pin order identical
   * - Netlist
     - Equal to the RTL
     - Equal to the base's scan-stitched netlist, registers paired, scan included
     - Equal to the patched copy's synthesis. With its three new registers tied low, equal
       to the revised outline's netlist in functional mode.
     - Equal to its own RTL. With its 14 SRAM gates held open, its synthesized netlist is
       equal to the ECO revision's RTL from a reset.
     - Equal to the patched copy's synthesis and to its own RTL
     - Release 2.1's routed netlist with 5 buffers added to the core reset's tree
   * - SRAM clock edges in the workload run
     - Every cycle
     - Every cycle
     - Every cycle
     - Exactly the cycles that select each port (clock-pin check)
     - Exactly the cycles that select each port, after the first cycle from power-up (clock-pin
       check)
     - Exactly the cycles that select each port, after the first cycle from power-up
   * - Scan shift through the nine chains
     - Pass (11,789 flops)
     - Pass (11,789 flops)
     - Pass (11,792 flops, chain 0 holds 1,456)
     - Pass (11,792 flops)
     - Pass (11,796 flops)
     - Passes
   * - Timing models against flat timing, largest difference
     - 14 ps (ss), 8 ps (tt), 5 ps (ff)
     - 27 ps (ss), 18 ps (tt), 13 ps (ff)
     - 27 ps (ss), 18 ps (tt), 13 ps (ff)
     - 10 ps (ss), 7 ps (tt), 7 ps (ff)
     - 10 ps (ss), 7 ps (tt), 7 ps (ff); reset models with arcs from ``rst_n``
     - 11 ps (ss), 7 ps (tt), 5 ps (ff); the corner models carry the arcs from ``rst_n``

Estimates
---------

The SRAMs have typical views only, for timing and for power. Every figure that rests on
them is an estimate:

* SRAM timing. Sign-off times the SRAMs at the slow and fast corners with their typical
  view derated by 10%, so every slack whose path starts or ends at an SRAM is an estimate.
* The timing models. They read the SRAMs' typical view at every corner, and they stand for
  a block whose sign-off rests on that view. Their own port paths start or end at port
  registers and pass through no SRAM.
* Power. The SRAMs' share comes from their typical views and the 4 mW for each macro that
  the specification counts. It is most of the total, and the activity of the workload run
  leaves glitch power out.
* IR drop, which follows from that power.

The layout, abstract, netlist and parasitics rest on the SRAMs' layouts and abstracts,
and they are not estimates.

Reading the views back
----------------------

``make check-handoff`` reads back the views of all four revisions after ``make handoff`` and
fails if any of them disagrees with the final layout it was written
from. It prints one ``PASS`` or ``FAIL`` line for each item group below, with a final
verdict, and writes the details, every port's timing figures among them, to
``build/handoff_check/report.txt``. The check reads the abstract with a copy of the kit's
technology LEF that has the overlap layer added (``build/handoff_check/technology/``), as
your technology LEF must have it, and says so in its output.

.. list-table::
   :header-rows: 1

   * - Item group
     - Compared with
     - Passes when
   * - Views
     - The files that ``make handoff`` writes
     - Every view is there and not empty
   * - Abstract outline
     - The final DEF's die area and notch
     - ``SIZE``, ``ORIGIN`` and ``FOREIGN`` give the die and its lower left, every layer's
       obstructions and the ``OVERLAP`` shape cover the L exactly, nothing lies in the
       notch, and the technology LEF that the check reads defines the overlap layer
   * - Pins
     - The final DEF and ``pin_order.csv``
     - Every pin has the same direction, use, layer and shape, and every signal pin lies
       on its listed edge at its listed centre
   * - Layout
     - The abstract
     - ``acq.gds`` has the one top cell ``acq`` of the abstract's size and every label
       lies on its pin, also with the block placed N and FS in a small chip by the reader
       that merges the GDS
   * - Abstract as read
     - The abstract file
     - The timer's LEF reader keeps the size, the origin, every obstruction layer and
       every pin, and the overlap shape that it takes is the L
   * - Timing, for each corner
     - Flat timing of ``acq.v`` with that corner's SPEF and ``constraints/acq_func.sdc``
     - The model's pins match the abstract, its setup and hold at every input, its
       recovery at the reset ports and its clock-to-output delays are within 0.05 ns of
       the flat figures, every port budget is met through the model, and the reset bound
       through the model is no looser than the block's
   * - Revisions
     - The base against the revised outline
     - The west, north and notch pins are identical, the south pins keep their order and
       are 244.80 µm higher, and the revised die is the base's less the strip
   * - ECO against strip
     - The ECO revision against the revised outline
     - The whole abstract, every pin and the pin order are identical
   * - Lp against strip
     - Release 2.0 against the revised outline
     - The abstract's size and origin, every signal and supply pin and the pin order are
       identical

Each model is read with the abstract and linked under a wrapper whose ports carry the
block's own names, so ``constraints/acq_func.sdc`` applies to it unchanged: every input is
driven by a ``sky130_fd_sc_hd__buf_2``, every output sees 15 fF, and the uncertainty and
derates are those of sign-off. Exceptions on inner pins are left out, because the model
has no inner pins. The flat layout and the model are then timed twice. With every port
delay at 0, an input's slack is the latest (setup) or earliest (hold) arrival that the
block accepts and an output's arrival is its clock-to-output delay, and these figures are
compared. With the port budgets, the flat layout counts from the register that
``at_mean_arrival`` names, and the model from the latency that it reports itself
(``report_clock_latency -include_internal_latency``), as you would at the chip level: the
late end for input ``-max`` and output ``-min`` delays, the early end for the others.
Every port must keep a slack of 0 or more through the model.

The reset ports are compared on their recovery check. In the pass with port delays at 0,
both views time ``rst_n`` and ``smp_rst_n`` against each clock with the clock latency
included and without the constraints' latency-free bound, and only paths launched and
captured by the same clock are kept, which leaves the release of each reset into its own
synchronizer. This is the quantity that the model's arc stands for. In the pass with the
budgets, the flat layout keeps the bound of the constraints, and the model gets the bound
of `Resets`_, 13.333 ns less the late latency that it reports. Its slack must then be no
more than the flat slack plus the tolerance. The flat figure is that of the worst path
that ends in a check. The latency-free bound from a port also ends paths at the input of
the multiplexer that bypasses a synchronizer in ``test_mode``, which case analysis cuts
off in ``func`` and where no check is made.

The tolerance is 0.05 ns. The model is written by the same timer from the same netlist,
parasitics and constraints, so it can differ from the flat figures only where one table
stands for many paths. Its check and delay tables sample the slews at three to seven
points up to 1.5 ns and the output load at three, and the timer interpolates between them
for the slews of the wrapper's drivers and the 15 fF load. The largest differences, reset
ports included, were these:

.. list-table::
   :header-rows: 1

   * - Layouts of both revisions
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Release layouts (commit d50ed8c), base
     - 14 ps
     - 8 ps
     - 5 ps
   * - Release layouts, revised outline
     - 27 ps
     - 18 ps
     - 13 ps
   * - Earlier outline, built from commit 23a079a
     - 20 ps
     - 12 ps
     - 8 ps

The recovery of the reset ports agreed within 3 ps in both. The port budgets on this page
are given in steps of 0.1 ns, so a model within half a step of the flat timing cannot move
a budget by more than the budget's own rounding, and 0.05 ns is an eighth of the 0.4 ns
setup uncertainty. The errors that the check is for, such as a clock latency
lost or counted twice, are 1 to 5 ns and stand well clear of it.

The SRAMs have typical views only, so at ss_100C_1v60 and ff_n40C_1v95 whatever a model
takes from inside an SRAM is an estimate. The check says so for these two corners and
names the ports whose worst flat path passes an SRAM. In the layouts of both outlines no
port path did, so the port arcs of the models do not rest on the SRAM views.

``make check-handoff-selftest`` runs the check on copies of the base's views with one fault
each, from ``tests/cases/handoff_bad/``, and passes only when the check fails on every one
of them in the groups named:

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Groups that must fail
   * - ``moved_pin.txt``
     - ``tk_epoch`` moved by one met2 track along the notch
     - Pins
   * - ``overlap_rectangle.txt``
     - The overlap shape widened to the whole rectangle, notch included
     - Abstract outline, abstract as read
   * - ``overlap_missing.txt``
     - The overlap shape taken out
     - Abstract outline, abstract as read
   * - ``reset_arc.txt``
     - The recovery arc of ``rst_n`` in the ss_100C_1v60 model lowered by 0.2 ns
     - Timing at ss_100C_1v60

The check lists these limits of the views:

* The abstract's overlap shape is read back only with the overlap layer added to the
  technology, as `Notch and timekeeper`_ asks of your technology LEF. With the kit's own
  technology LEF the reader drops it.
* The reset ports' arcs are ``setup_rising`` checks, not ``recovery_rising``, so a timer
  reports them among the setup paths rather than the asynchronous ones. Their values are
  those of the recovery check.
* The model's inner clock delay carries no on-chip variation derate, so budgets counted
  from it differ from those of sign-off, which counts from one register's derated arrival.
  In the layouts built from commit 23a079a, an input's setup slack through the model at
  ss_100C_1v60 is up to 0.12 ns larger and an output's setup slack up to 0.31 ns smaller.
  Through the model every input keeps at least 1.5 ns of setup slack at ss_100C_1v60, and
  the smallest slack of all is 0.092 ns (hold of ``scan_in[6]`` at ff_n40C_1v95 in the
  base), against 0.095 ns flat.
* The models are written in the functional mode only. The scan shift budgets are not
  modelled, and ``acq_shift.sdc`` and ``acq_func.sdc`` of the hand-off are checked for
  presence only.
