Bowfell-ACQ specification
=========================

Bowfell-ACQ is the reacquisition engine of a wearable GNSS receiver. Each time the receiver
wakes from sleep, the engine captures a 4 ms snapshot of 2-bit I and Q samples at
4.092 Msps, searches narrow code and Doppler windows for up to 12 satellites at 75 MHz,
picks each satellite's peak and hands the tracking channels a seed advanced to the live
sample epoch. The block is ``acq``, one flat level in sky130hd with seven SRAMs.

The ports, packets, records and ordering rules are in :doc:`interface`. This page gives
the arithmetic that the reference model and the RTL share bit for bit, the units and
their pipelines, and the floorplan and clocking. It describes the ECO revision of release
1.1, which adds the peak expiry (see Expiry_) to the revised outline of release 1.0, and
the low-power product revision of release 2.0, which has the same function and clocks each
SRAM port only in the cycles that select it (see `SRAM clock gating`_). Release 2.1 is
release 2.0 with the core reset fix (see `Core reset`_). Release 2.2 has release 2.1's RTL, and
its sign-off times the core reset's assertion (see `Assertion timing in release 2.2`_).

Arithmetic
----------

All arithmetic below is exact. Shifts of signed values are arithmetic, and "mod 2^n" keeps
the low n bits.

Samples
~~~~~~~

A 2-bit sample code b (bit 1 sign, bit 0 magnitude) has the value
(1 − 2 × b[1]) × (1 + 2 × b[0]), so one of −3, −1, +1 and +3.

Word timing
~~~~~~~~~~~

A pass replays words w = 0 to 2,045. Word w holds snapshot samples n = 8w + k for
k = 0 to 7. Millisecond m (0 to 3) holds samples 4,092m to 4,092m + 4,091. Every word
carries one sideband code:

.. list-table::
   :header-rows: 1

   * - Code
     - Words
     - Meaning
   * - ``first``
     - 0
     - Starts the pass and millisecond 0. Lanes load their next hypothesis.
   * - ``split``
     - 511, 1,534
     - Samples 0 to 3 end a millisecond, samples 4 to 7 start the next
   * - ``boundary``
     - 1,022
     - Sample 7 ends millisecond 1
   * - ``last``
     - 2,045
     - Sample 7 ends millisecond 3 and the pass
   * - none
     - all others
     - Inside a millisecond

Carrier NCO
~~~~~~~~~~~

A lane's carrier frequency f is a 32-bit word, in cycles per sample × 2^32. Its phase
accumulator P is 32 bits. It is 0 for word 0 and advances by 8f mod 2^32 for each word,
so P_w = 8wf mod 2^32, and the accumulator and its load stay one operation
(P ← load ? 0 : P + 8f).

The 3-bit phase index of sample k of word w is formed from the top 12 bits:

   idx_k = ((P_w >> 20) + k × (f >> 20)) mod 2^12 >> 9

where f >> 20 takes the top 12 bits of f as an unsigned number. The levels are:

.. list-table::
   :header-rows: 1

   * - idx
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - 2
     - 1
     - −1
     - −2
     - −2
     - −1
     - 1
     - 2
   * - sin
     - 1
     - 2
     - 2
     - 1
     - −1
     - −2
     - −2
     - −1

Wipe-off multiplies the sample by the conjugate replica:

   I' = I × cos + Q × sin,   Q' = Q × cos − I × sin

so I' and Q' lie from −12 to +12.

Code NCO and Gold code
~~~~~~~~~~~~~~~~~~~~~~

The code generator holds G1 and G2, 10 bits each, with stage s (1 to 10) in bit s − 1.
Both step as in the GPS interface specification: G1 feeds back stages 3 and 10, G2 stages
2, 3, 6, 8, 9 and 10, each shifts towards stage 10 and takes the feedback into stage 1.
The chip is G1[10] xor G2[a] xor G2[b], where a and b are the PRN's phase-selector taps
(PRN 1: 2 and 6, through PRN 32: 4 and 9, as the GPS interface specification lists them).
Chip 0 of the code is the one given by the all-ones state of both registers. The chip value
is +1 for a 0 bit and −1 for a 1 bit.

The code rate r is in chips per sample × 2^24, from 0x200000 to 0x5FFFFF. The code NCO
holds a 24-bit chip fraction F. For sample k of a word, the chip offset is

   o_k = ((F >> 12) + k × (r >> 12)) >> 12

which is 0 to 3, and the sample takes the chip o_k steps after the generator's state.
After the word, T = F + 8r, the generator steps T >> 24 chips (1 to 3) and F becomes
T mod 2^24.

At word 0 a hypothesis with code phase c (10 integer and 12 fractional bits) sets
F = (c mod 2^12) << 12 and both registers to their all-ones state stepped c >> 12 times.
The sequencer forms those states with a GF(2) jump, one bit of the step count a cycle.

Coherent and non-coherent sums
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each sample gives I'' = chip × I' and Q'' = chip × Q'. A word gives the sums of samples
0 to 3 and of samples 4 to 7, for I and for Q. Coherent sums I_m and Q_m add the I'' and
Q'' of every sample of millisecond m. They fit 18 bits signed, because 4,092 × 12 is below
2^17.

The energy of millisecond m is I_m² + Q_m², and the pass energy E is their sum over m = 0
to 3 (at most 33 bits, because a wiped-off sample is at most √90 in magnitude). Results
entry word 0 is min(E, 2^32 − 1), which a strong signal without noise can reach. Word 1
holds I_3
and Q_3, each saturated to the range −32,768 to 32,767.

Phase of a peak
~~~~~~~~~~~~~~~

θ is formed from the peak's 16-bit I and Q by a 14-step CORDIC in vectoring mode, on
20-bit signed x and y and a 16-bit angle z in cycles × 2^16:

#. x = I, y = Q, z = 0. If x < 0, then x = −x, y = −y, z = 0x8000.
#. For i = 0 to 13: if y ≥ 0, then x, y, z = x + (y >> i), y − (x >> i), z + A_i; otherwise
   x, y, z = x − (y >> i), y + (x >> i), z − A_i. z is kept mod 2^16.
#. θ = z.

A_0 to A_13 are 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3 and 1, which
are atan(2^−i) / 2π × 2^16 rounded. θ is within 0.008 cycle of atan2(Q, I) / 2π for inputs
of 64 or more in magnitude, and within 0.001 cycle from 1,024, because the shifts of small
x and y lose their low bits.

Propagation
~~~~~~~~~~~

A peak holds its code phase c, code rate r, carrier frequency f, θ and its snapshot's start
count S. For the epoch E, Δt = (E − S) mod 2^32, which is out of range at 2^24 or more.
Then

   code phase = (c + ((Δt × r) >> 12)) mod (1,023 × 2^12)

   carrier phase = ((θ << 16) + Δt × f) mod 2^32 >> 16

The product Δt × r has 48 bits. The RTL reduces its integer part modulo 1,023 by folding
10-bit digits, because 1,024 is 1 modulo 1,023.

Expiry
~~~~~~

Two flags carry the age of the snapshot and of the peaks over the whole time, not modulo
2^32. Both are in the ``clk`` domain and are cleared by the core reset. Let c be the sample
count as the core sees it (``smp_count`` from ``u_capture``, which propagation registers
again as ``count_sample``). A flag's age is

   a = (c − start) mod 2^32

and at every ``clk`` edge the flag takes the first of these that applies:

.. list-table::
   :header-rows: 1

   * - Flag
     - Place
     - Start
     - At each edge
   * - ``snapshot_expired``
     - Wake controller (``acq_wake``) in ``u_seq``
     - ``snapshot_start``
     - Cleared by ``capture_done_event``. Set when a[31:24] is not 0. Else held.
   * - ``expired``
     - ``u_prop``
     - ``live_start``
     - Cleared by ``smp_fault`` (sample reset or stopped sample clock). Loaded from
       ``staged_expired`` at publish (``publish`` and ``publish_pending``). Set when
       a[31:24] is not 0. Else held.

A search's commit stages ``staged_expired`` from ``snapshot_expired`` in the same cycle as
``staged_start`` from ``snapshot_start``, so the peaks inherit the age of their snapshot.
At a strobe the job registers

   delta = expired ? Δt | 2^24 : Δt

in the cycle that takes the epoch. The range check delta[31:24] ≠ 0 is that of release
1.0, so an expired job gives the single ``RANGE`` record, while a job without valid peaks
still gives ``NO_PEAK``. The forced bit never reaches a propagated record, because only a
delta below 2^24 is propagated.

The count moves by one about every 18.3 core cycles, so while ``clk`` runs each age takes
every value in turn. Its flag sets at 2^24, long before the age can wrap at 2^32.
When ``clk`` stops, nothing is compared. An age a below 2^24 at the stop comes back after a
stop of n samples as a + n modulo 2^32. For n up to 2^32 − 2^24 the sum stays below 2^32,
so an age that has passed 2^24 is still at or above it at the first comparison after the
restart. A longer stop can bring the age back below 2^24 unseen. 2^32 − 2^24 samples are
1,045.5 s at 4.092 Msps, which is the bound on stopping ``clk`` that :doc:`interface` gives
under *Peak expiry*.

The RTL of release 1.0 has neither flag, and its range check of Δt alone is the erratum
given in :doc:`interface` under *Erratum of release 1.0*.

Units and pipelines
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Memories
     - Work
   * - Capture
     - ``u_capture``
     - snapshot banks ``u_snap0`` to ``u_snap3`` (512 × 32 each)
     - Registers and packs samples on ``smp_clk``, crosses words into ``clk``, counts samples
   * - Replay
     - ``u_replay``
     - reads the snapshot banks on port 0
     - One word a cycle, bank registers, bank mux and broadcast register
   * - Correlator lanes
     - ``u_lane[0]`` to ``u_lane[LANES−1]``
     - none
     - One hypothesis a pass each
   * - Hypothesis link
     - ``u_link``
     - none
     - North skid buffer and packet decoder
   * - Sequencer
     - ``u_seq``
     - hypothesis table ``u_hyp`` (256 × 32), results bank ``u_res`` (512 × 32)
     - Wake handshake, snapshot age, search control, lane loads, result collection, peaks,
       dumps
   * - Propagation
     - ``u_prop``
     - state table ``u_state`` (256 × 32)
     - Peaks' age, reseed records, status records, record arbitration, south skid buffer

The SRAMs are ``sky130_sram_2kbyte_1rw1r_32x512_8`` and
``sky130_sram_1kbyte_1rw1r_32x256_8``, each behind a wrapper (``acq_sram_512x32``,
``acq_sram_256x32``). Their read data arrive after the falling edge of the cycle that takes
the address, so every read is registered at the next rising edge by a register placed next
to the macro. Clock gates (``acq_clock_gate``) and synchronizers (``acq_sync``) also sit
behind wrappers.

``LANES`` is set in ``rtl/acq_pkg.sv``. The plan allowed 8 to 12 lanes after trial
synthesis. At ten lanes the block came to 47,556 cells with 2,934 cells a lane, so ``LANES``
is 8, which gives 41,878 cells nearest the planned 39,000 (see ``runs/synth_lanes.rst``).
One pass serves one hypothesis a lane, so a search of H hypotheses takes ceil(H / LANES)
passes of 2,046 cycles, plus at most 500 cycles for the load of the first pass and the
collection after the last, from the packet's last word to the first offer of ``SEARCH_DONE``
while ``rsd_ready`` is high and no reseed output runs. Reseed output holds ``SEARCH_DONE``
back, and a search resolves its peaks only after the ``SEARCH_DONE`` record of the search
before it has been picked. A full table of 128 hypotheses takes 16 passes, about 0.44 ms.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk``
     - ``clk``
     - 13.333 ns (75 MHz)
     - 20 ns
     - All core logic and the seven SRAMs
   * - ``smp_clk``
     - ``smp_clk``
     - 244.379 ns (4.092 MHz)
     - 20 ns
     - Sample input, packing and counting

The clocks are asynchronous. Two modes are timed. In ``func``, ``scan_en`` and
``test_mode`` are held at 0. In ``shift``, both are held at 1 and every port has a 5 ns
budget against the 20 ns clock. Sign-off times both modes at ss_100C_1v60 with maximum RC
and at ff_n40C_1v95 with minimum RC, with 5% on-chip variation, 0.4 ns of setup and 50 ps
of hold uncertainty.

Every signal that crosses between the clocks goes through ``acq_sync``:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - Sample count
     - ``smp_clk`` to ``clk``
     - Gray code from a register, two-stage synchronizer
   * - Word toggle
     - ``smp_clk`` to ``clk``
     - Toggle through a two-stage synchronizer. The word and, with the first word, the start
       count are held data, stable for eight sample periods.
   * - Packer idle report
     - ``smp_clk`` to ``clk``
     - Level through a two-stage synchronizer that resets to busy
   * - Sample-domain reset flag
     - ``smp_clk`` to ``clk``
     - Level through a two-stage synchronizer that resets to asserted
   * - Capture request
     - ``clk`` to ``smp_clk``
     - Level of a four-phase handshake through a two-stage synchronizer
   * - ``rst_n``, ``smp_rst_n``
     - port to domain
     - Asynchronous assertion, release through a two-stage reset synchronizer

Each crossing is bounded in the constraints by a maximum delay of one core period
(13.333 ns) with the clock latencies ignored, and has no hold check. Release 2.1 also times
the assertion of ``rst_n`` to the handshake ports, as `Assertion timing`_ gives, and release
2.2 times ``rst_n`` as a clocked input, as `Assertion timing in release 2.2`_ gives.

The design is one flat level, so the sign-off command times it whole and no separate flat
timing across a hierarchy is needed.

Test
----

Full scan uses nine chains. Chain 8 holds the ``smp_clk`` flops alone, and chains 0 to 7
hold the ``clk`` flops, balanced within 2%. ``scan_en`` is the test enable of every clock
gate. In ``test_mode`` the reset synchronizers, and in release 2.1 the reset stage, are
bypassed and the SRAM chip selects are held inactive, so shifting never writes a memory. No
chain ends on a synchronizer's first stage. The flops are swapped for their scan twins after
the floorplan and stitched by location after the first global placement.

Power
-----

The supplies are ``VPWR`` and ``VGND``, at 1.60 V at the slow corner ss_100C_1v60, at which
the targets stand, and at 1.80 V at the typical corner. The static drop on each rail must
stay within 3% of the slow corner's 1.60 V, which is 48 mV, at the power of the sustained
workload run of the testbench. The sign-off's IR check takes that power at the typical
corner and judges the drop as a share of that corner's 1.80 V, so its bar of 3% lies at
54 mV; every table of figures therefore gives the drop in millivolts against 48 mV. The SRAMs
count the power that their typical Liberty views give, with the limits' 4 mW for each, and in
the whole sign-off run at 23a079a they drew 54.6 mW of the block's 72.3 mW. Their views are
typical only, so SRAM power and every drop figure are estimates.

The block's met5 straps stand for the chip's grid, which runs across the block and on past its
edges. Current therefore enters the block where each strap crosses the block's outline, and
sign-off feeds each rail at both ends of every one of its met5 straps: on the west edge, on the
east edge of the south arm and on the west edge of the notch. The straps of one rail lie
27.2 µm apart, so a rail has a feed point every 27.2 µm along each of these edges. No point
is fed inside the block, which makes the middle of each arm the worst place. The drop in the
chip's grid up to the feed points belongs to the chip's own budget and is not counted here.

``scripts/power_sources.py`` writes the feed points from the final DEF into
``signoff/acq_power.toml`` and, for the revised outline, ``signoff/acq_strip_power.toml``.
Run ``make power-sources`` and ``make power-sources OUTLINE=strip`` again whenever the met5
straps move.

SRAM clock gating
-----------------

Release 2.0 gives every SRAM port its own clock gate. In the typical Liberty views each
SRAM clock pin draws its energy on every edge, rising and falling, whether or not its port
is selected: 13.81 pJ for the 512 × 32 macro and 9.59 pJ for the 256 × 32 macro. At 75 MHz
an ungated pin therefore draws 2.07 mW or 1.44 mW, and the fourteen clock pins of release
1.1 draw 26.5 mW together, the unused port 1 of the four snapshot banks included. A gated
pin draws that power only in the share of cycles that select its port.

Each wrapper (``acq_sram_512x32``, ``acq_sram_256x32``) holds two gates, ``u_gate0`` and
``u_gate1``, each an ``acq_clock_gate``. A port's select is the inverse of its ``csb`` ORed
with ``test_mode``, exactly what the macro samples, and it is the gate's enable in the same
cycle. The latch in the gate is open while ``clk`` is low, so the gate passes the rising
edge at which the macro samples a low ``csb`` and the falling edge that follows, at which it
writes or reads. Where a port's ``csb`` comes straight from a register (the hypothesis
table's write port and the state table's write port), the enable is that register's output
or its inverse.

.. list-table::
   :header-rows: 1

   * - Macro
     - Port 0 enable
     - Port 1 enable
   * - ``u_snap0`` to ``u_snap3``
     - write during capture or replay read of that bank (``u_replay``)
     - held inactive, the port is unused
   * - ``u_res``
     - result write during collection (``u_seq``)
     - dump read (``u_dump``)
   * - ``u_hyp``
     - table write from the link (``u_link``, a register)
     - lookup read (``u_seq``)
   * - ``u_state``
     - slot or seed write (``u_rsd_out``, a register)
     - lookup read (``u_seq``)

``scan_en`` is the test enable of every gate, so shifting clocks every macro, and
``test_mode`` holds every select inactive, so no shift or capture cycle accesses a memory.
No register changes, and every port behaves exactly as in release 1.1, cycle for cycle.

Each gate is placed beside its macro's clock pin, within 20 µm of it, so the gated net is a
short stub. The gate's clock pin is hung on the register tree one level above a leaf, so
that the gate's own delay takes the place of a leaf buffer's. The tree's target is that
each gated macro pin arrives no later than the registers that capture its read data, at the
slow corner. A late macro pin would shorten the half-cycle read path, since the read data
leave after the falling edge and are registered at the next rising edge, and would cost
hold at the macro's inputs at the fast corner. An early pin costs setup at the macro's
inputs, where every path has more than half a period to spare. The gate's clock pin arrives
earlier than the macro's by the gate's delay, so its enable has less time than ``csb``. Each
gate's clock-gating check is timed by sign-off as its own item.

The power budget at the workload, from the pin energies and the share of cycles that select
each port in the sign-off bench's workload run (328,923 cycles, counted by ``make
clock-pin-check``), is as follows. SRAM power rests on the typical-only views, so every
figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 2.0
   * - Snapshot banks, port 0 (2.0% of cycles each)
     - 8.29 mW
     - 0.17 mW
   * - Snapshot banks, port 1 (never selected)
     - 8.29 mW
     - 0
   * - Results bank, ports 0 and 1 (0.13% and 0.02%)
     - 4.14 mW
     - 0.003 mW
   * - Hypothesis and state tables, four ports (under 0.2% each)
     - 5.75 mW
     - 0.005 mW
   * - SRAM clock pins together
     - 26.5 mW
     - 0.18 mW
   * - The limits' 4 mW for each macro
     - 28.0 mW
     - 28.0 mW
   * - Clock tree, registers, logic, and the SRAMs' other pins and leakage
     - 17.5 mW
     - 17.9 mW, with about 0.4 mW for the 14 gates and the buffers that feed them
   * - Workload power
     - 72.0 mW
     - 46.1 mW, against a goal of at most 52.0 mW

The whole recording run of ``acq-lp`` measured 46.1 mW, with 0.18 mW in the SRAM clock
pins and 0.39 mW more in the clock tree than the ECO revision
(``runs/signoff_records_2.0.rst``). The saving at the workload (25.9 mW) is larger than the
plan's 23 mW, which assumed the snapshot banks read one word a cycle for more of the run. During a capture the engine writes
one word every 146 core cycles, so the saving for a whole wake is larger still (see
``runs/wake_energy.rst``).

SRAM port selects
~~~~~~~~~~~~~~~~~

The table gives every cycle in which the RTL of release 2.1 selects an SRAM port, that is
drives its ``csb`` low, so that the port's gate passes the rising edge that ends the cycle
and the macro reads or writes. No port is selected in any other cycle. Steps count cycles
of ``clk`` from the operation's start event: step 0 is the cycle that begins at the edge
that samples the start event, and a select in step n is sampled by the macro at the edge
that ends step n. H is the number of hypotheses of a search, P = ceil(H / 8) its passes,
h the results half that the search writes or the dump reads, and s a slot.

.. list-table::
   :header-rows: 1

   * - Port
     - Operation and start event
     - Steps, addresses and direction
     - Selects
   * - ``u_snap0`` to ``u_snap3``, port 0
     - Capture of word w, when ``u_capture`` takes the word from the sample domain
       (``word_take``)
     - Step 0 in bank w[10:9] at row w[8:0], a write
     - 1 a word, 2,046 a capture, about one in 146 cycles at 4.092 Msps
   * -
     - Replay, when ``u_seq`` starts it (``replay_start``) once the first eight lanes
       are loaded
     - Word w of pass p at step 1 + 2,046 p + w, in bank w[10:9] at row w[8:0], a read.
       One bank a cycle, with no gap between words or passes.
     - 2,046 P a search
   * - ``u_snap0`` to ``u_snap3``, port 1
     - None
     - Never selected
     - 0
   * - ``u_res``, port 0
     - Collection of the result of hypothesis i, when ``u_seq`` takes it from its lane
     - Step 0 writes the energy at 256 h + 2 i. Step 1 writes I and Q at 256 h + 2 i + 1,
       and so does each later step, at most 28 more, while the result is a new peak of its
       slot and the phase unit (``u_cordic``) still works on an earlier one.
     - 2 or more a result, H results a search
   * - ``u_res``, port 1
     - Dump of entry i, at ``dump_start`` for entry 0 and when the output stage takes the
       DIAG record of entry i − 1 for entry i
     - Steps 0 and 1 read 256 h + 2 i and 256 h + 2 i + 1. Steps 2 and 3 select nothing,
       and the entry's record then waits to be taken.
     - 2 an entry
   * - ``u_hyp``, port 0
     - Table write of payload word k, when the decoder takes the word (``table_write``
       registers it)
     - Step 0 writes the word at the header's argument plus k
     - 1 a written word
   * - ``u_hyp``, port 1
     - Lookup of hypothesis i, at ``lookup_start``
     - Steps 0 and 1 read 2 i and 2 i + 1. Steps 2 to 5 select nothing.
     - 2 a lookup, H lookups a search
   * -
     - Resolution, when ``u_seq`` enters its resolve state
     - Steps 2 s and 2 s + 1 read words 0 and 1 of the hypothesis of slot s's peak, for
       each slot 0 to 11 with a valid peak, together with ``u_state`` port 1. Steps 24 and
       25 select nothing.
     - 2 a peak
   * - ``u_state``, port 0
     - Slot configuration write of word k of slot s, when the state table's writer grants
       the decoder's request (``config_grant``)
     - Step 0 writes the word at 64 + 2 s + k
     - 1 a word, 2 a packet
   * -
     - Seed write of an ``OK`` record of slot s, when the output stage starts the record
       (``send_reseed``)
     - Steps 1 to 4 write beat 0's upper and lower word and beat 1's upper and lower word
       at 4 s to 4 s + 3. When the writer still holds an earlier record, the four writes
       follow that record's at once.
     - 4 a record
   * - ``u_state``, port 1
     - Lookup of hypothesis i, at ``lookup_start``
     - Steps 2 and 3 read 64 + 2 t and 64 + 2 t + 1, where t is bits 31 to 28 of the
       hypothesis's word 0. Steps 0, 1, 4 and 5 select nothing.
     - 2 a lookup
   * -
     - Resolution, as for ``u_hyp`` port 1
     - Steps 2 s and 2 s + 1 read 64 + 2 s and 64 + 2 s + 1
     - 2 a peak

A search looks up its hypotheses 0 to H − 1 in order, one lookup at a time, and collects
one result for each. Its replay starts once all eight lanes are loaded, and its resolution
starts after the last result, so the resolution is the only operation that selects both
read ports of the tables in the same cycle. A slot has a valid peak when some hypothesis of
the search names it, so a search resolves one peak for each slot below 12 that its
hypotheses name. A table write that the decoder rejects (a format error, or a search in
progress) writes nothing, and neither do the word that ends a packet early with
``hyp_last`` and a last word without it, as :doc:`interface` gives under *Hypothesis link*.
Rejected slot configuration packets write nothing either.

``ABORT``, a sample reset or a stopped sample clock ends a search and its replay between
two steps, and ``ABORT`` ends a dump, at the earliest after step 0 of an entry. A sample
fault or a dropped ``tk_wake_req`` ends a capture between two words. A lookup that has
started runs to its step 5. A core reset ends every operation. The first rising edge after
``rst_n`` falls still samples the selects of the running operations, because the reset stage
passes the reset to the logic only at that edge, and no port is selected after it until the
logic leaves reset. In ``test_mode`` no port is selected.

The sign-off bench of release 2.2 checks each select against this table at the macros'
pins, in the RTL and in both netlists, and counts them against the searches, captures,
dumps, table writes and records that it sees at the ports (see *SRAM select monitor* in the
testbench guide). Its workload run selects the ports as many times as *SRAM clock-pin check*
in the testbench guide gives.

Core reset
----------

Release 2.1 changes how the core reset reaches the ports and the logic, makes ``FLUSH`` two
beats long, and holds off the first strobe and the first link word after a reset until the
engine's copy of the sample count is valid. Its sources are release 2.0's with
``lp_eco/core_reset.patch``, and the change is made as an ECO on release 2.0's routed layout
(see Floorplan_). Outside a core reset and the first cycles and records after it, every port
behaves as in release 2.0, cycle for cycle. The edges R0 to R7 are those of :doc:`interface`
under *Resets*, where R0 is the first edge of ``clk`` after ``rst_n`` rises.

Two resets
~~~~~~~~~~

``u_core_reset`` (``acq_reset_sync``) keeps its two-stage synchronizer, whose flops are cleared
as soon as ``rst_n`` falls and released through two edges. It adds a reset stage, the flop
``staged``, which has no reset of its own and samples the synchronizer's output at every edge.
The core then has two resets:

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - In ``test_mode``
     - Clears
   * - Ports' reset (``port_rst_n``)
     - The synchronizer's output (``rst_sync_n``)
     - ``rst_n``
     - ``hyp_ready`` (``acq_link``), ``rsd_valid`` (``acq_rsd_out``) and ``tk_wake_ack``
       (``acq_wake``), asynchronously
   * - Logic's reset (``core_rst_n``)
     - The reset stage (``rst_staged_n``)
     - ``rst_n``
     - Every core unit, as the core reset did in release 2.0

Each of the three port flops is cleared asynchronously by the ports' reset, and it is also
held low at every edge while the logic's reset is asserted. ``hyp_ready`` is held low until
the sample count is valid as well. ``rsd_data`` and ``rsd_last`` keep their synchronous clear
by the logic's reset, because a receiver reads them only while ``rsd_valid`` is high.

Assertion
~~~~~~~~~

Let ``rst_n`` fall between edges E − 1 and E. The synchronizer's flops are cleared at once,
and with them the three port flops, which are therefore low at E when the timing of
`Assertion timing`_ is met. At E the reset stage samples the synchronizer's low output, so the
logic's reset is asserted just after E. The logic runs at E and at every edge before it. A
transfer that a partner completes while a port is still high is therefore taken by running
logic, and the reset drops it afterwards with the rest of the pending state. No port is high
at an edge at which the logic behind it is in reset.

The port flops need no edge to clear. They are known and low from power-up while ``rst_n`` is
low, and they fall when ``rst_n`` falls while ``clk`` is stopped. A pulse of ``rst_n`` that
begins and ends while ``clk`` is stopped leaves the synchronizer's output low, because only two
edges can release it. The reset stage samples that low output at the first edge after the
restart, so the logic is reset there. The rule of :doc:`interface` under *Peak expiry*, which
asserts ``rst_n`` as ``clk`` restarts after a long stop, therefore still drops the snapshot,
the peaks and their flags.

Release and the sample count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the rise of ``rst_n`` meets the synchronizer's recovery time, the first stage takes 1 at
R0 and the second at R1, which releases the ports' reset. The reset stage takes 1 at R2, which
releases the logic, and R3 is the logic's first edge. Between R1 and R2 the logic's reset
holds the port flops low.

The logic's reset clears the engine's copy of the sample count, while the sample domain's
count runs on. The copy comes through again in four edges. The count synchronizer
(``u_count_sync``) takes the Gray count at R3 and R4, the decoder's registers take it at R5,
and ``smp_count`` at R6. Release 2.1 counts these edges with a 3-bit counter in
``acq_capture`` (``warmup``). The logic's reset clears it, and it counts at R3 to R6 and then
stops. Its top bit is ``count_valid``, high after R6, and two registers wait for it:

* Propagation registers the strobe as ``epoch_port <= tk_epoch && count_valid``. The first
  edge that can sample ``tk_epoch`` is therefore R7, the edge at which ``count_sample`` takes
  the valid count.
* ``hyp_ready`` takes its next state ANDed with ``count_valid``, so it rises at R7, the eighth
  edge after ``rst_n`` rises.

Releases 1.0 to 2.0 release the logic after R1. Their copy of the count is valid in
``smp_count`` after R5 and in ``count_sample`` after R6, but they take a strobe from R2 on, and
``hyp_ready`` rises at R2. The bench of release 2.1 found this with its case of strobes sampled
0 to 7 edges after the release. On release 2.0's RTL a strobe sampled at R2 to R5 gives a
``NO_PEAK`` record with epoch 0 (``runs/reset_cases_2.0.rst``), and no earlier bench strobed
this soon after a reset. :doc:`interface` lists it under *Erratum of releases 1.0 to 2.0*.

FLUSH
~~~~~

At the first record boundary after a reset the output stage (``acq_rsd_out``) pushes beat 0
of ``FLUSH``, type 0 with every other bit 0, with ``rsd_last`` low, and it sets
``second_beat`` as for any two-beat record. The next beat is then the held beat, with
``rsd_last`` high. The logic's reset clears the held beat, and ``FLUSH`` is the first record
after the reset, so nothing has loaded it and beat 1 is all zero. The output stage pushes
beat 0 at R3, and with ``rsd_ready`` high the two beats are transferred at R4 and R5.

A record that the reset cuts leaves the receiver waiting for its last beat. The first beat
after the release is beat 0 of ``FLUSH`` with ``rsd_last`` low, so the receiver's rule of
:doc:`interface` under *Records cut by a core reset* discards the cut record, and ``FLUSH``
starts a new record that its own beat 1 ends. A receiver with no record in progress takes
``FLUSH`` as it comes. Either way the receiver sees ``FLUSH`` after every core reset, and
nothing kept across the reset needs a defined state at power-up.

First strobe after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears ``live_valid``, so no peak is valid after it, and a strobe's job gives a
single ``NO_PEAK`` record. The earliest strobe is sampled at R7 and enters the epoch budget of
`Pipelines and latency`_ as edge 0. Its record is loaded into the south buffer at edge 5
(R12), and with ``rsd_ready`` high its last beat is transferred at edge 7 (R14). ``FLUSH`` has
left the output stage at R5, the reset has cleared every pending status record, and no link
word is taken before R8. No record therefore waits ahead of the ``NO_PEAK`` record, and the
bound of 8 cycles holds. The bench's strobe sampled at R7 gave its record 7 cycles after the
strobe.

Table writes
~~~~~~~~~~~~

Every SRAM select, address and data input and every SRAM clock gate enable comes from
registers on the logic's reset, directly or through logic. In release 2.1 that reset changes
only just after an edge, when the reset stage changes. Its effect on these inputs is then a
path from the reset stage through the reset tree and the registers' clears, which is timed
like any path between registers, for setup at the next edge and for hold at the same edge
(see `Assertion timing`_). A core reset therefore never changes an SRAM input or a gate
enable in the window of a macro or of a gate's latch, and it cuts a table write between
words. Each word is written whole or not at all.

A hypothesis word that the link transfers at edge T is taken by the decoder at T + 1, which
registers the write (``table_write``, ``table_address`` and ``table_data``), and the macro
samples its select at T + 2 and writes the word. A slot configuration word takes the same
steps through the state table's writer (``state_csb0``) when the writer is idle. The word is
written if the logic still runs at T + 2, that is if ``rst_n`` falls after T + 1. The bench's
cut-write cases let ``rst_n`` fall 2 ns before edge T + n, where n is the case's offset, and
offset 0 cuts the word while it is offered at T. The tables were read back through a dump and
through reseed records after a new capture and search:

.. list-table::
   :header-rows: 1

   * - Offset
     - Release 2.1 (``make reset-cases``)
     - Release 2.0 (``runs/reset_cases_2.0.rst``)
   * - 0
     - Old. The word is not transferred.
     - Old. The word is transferred and dropped.
   * - 1
     - Old
     - Old
   * - 2
     - New
     - Old
   * - 3
     - New
     - New
   * - 4 (hypothesis word only)
     - New
     - New

In release 2.0 the registers that select a macro for a write are cleared at once when
``rst_n`` falls. A fall just before T + 2 can then change the select in the macro's setup
window, which a simulation without delays cannot show, and :doc:`interface` lists it as an
erratum.

Assertion timing
~~~~~~~~~~~~~~~~

The chip asserts ``rst_n`` from a flop on ``clk``, so the fall of each port is a path within one
period, timed like a port path. ``constraints/acq_lp_eco_reset.sdc`` is release 2.1's copy of
the functional constraints for the reset's assertion. It gives ``rst_n`` an input budget of
1.0 ns, and a minimum of 0.0 ns, from the clock's mean arrival at the block's registers, as for
every port budget. It times ``rst_n`` through the clears of the synchronizer and of the port
flops to the three port pins against their output budgets. The release stays asynchronous,
because the paths that end at the synchronizer's clears are cut. The time left inside the
block is the period less the setup uncertainty, the port's output budget and the budget of
``rst_n``. The slacks are those of the trial ECO (``runs/lp_eco_layout.rst``):

.. list-table::
   :header-rows: 1

   * - Port
     - Output budget
     - Time inside the block
     - Slack at ss_100C_1v60
     - Slack at ff_n40C_1v95
   * - ``hyp_ready``
     - 6.7 ns
     - 13.333 − 0.4 − 6.7 − 1.0 = 5.233 ns
     - +0.346 ns
     - +3.545 ns
   * - ``rsd_valid``
     - 5.3 ns
     - 13.333 − 0.4 − 5.3 − 1.0 = 6.633 ns
     - +0.525 ns
     - +4.563 ns
   * - ``tk_wake_ack``
     - 4.7 ns
     - 13.333 − 0.4 − 4.7 − 1.0 = 7.233 ns
     - +1.423 ns
     - +5.270 ns

The same constraints time the paths from the reset stage through the logic's clears to every
SRAM input (395 pins) and every SRAM clock gate enable (14 gates). In the trial ECO their
worst setup slack is +0.096 ns at ss_100C_1v60 (``u_state.u_macro/addr1[2]``) and their worst
hold slack +1.266 ns at ff_n40C_1v95 (``u_snap2.u_macro/csb0``). Both rest on the SRAMs'
typical views, so they are estimates. ``make reset-timing OUTLINE=lp_eco`` runs these checks
at both corners on the extracted layout and fails on any negative slack or on a group
without a path. ``make reset-timing-selftest`` gives ``rst_n`` a budget of 4.0 ns, which the
ports cannot take, and passes only when the check fails.

The analysis leaves clear arcs out by default, so these constraints switch them on, and
``make reset-timing`` reports only the groups above. Followed everywhere, the logic's own
clears give paths from the reset stage through its tree of about 7,000 clears into the logic,
and these miss by more than 5 ns (5.3 ns at ss_100C_1v60 in the trial ECO, from
``u_prop.count_sample`` to ``u_prop.delta``). Each ends at a register that is itself in reset
at the next edge, at a data register that a reset leaves undefined, or at the enable of one of
the logic's own clock gates, which clocks only such registers. That is the design's argument
for leaving them untimed; no check of the project proves it yet (see below). The release of the logic's clears is a path from the reset stage, and the functional
constraints time its recovery check as before.

The sign-off configuration keeps ``rst_n`` an asynchronous input, as in the released
revisions, with a maximum delay of one period from the port and no hold check. Its timing
follows no clear arc, so it does not carry the assertion paths above, and the reset timing
check (``make reset-timing``) times them instead. The sign-off run of release 2.0 passed setup with
+0.524 ns, although the clear-arc paths of release 2.0 miss by up to 5.7 ns at ss_100C_1v60
when they are followed, which shows that the sign-off's timing leaves clear arcs out.

The sign-off command can follow them. A timing run of the sign-off with the constraints above
in its functional mode (``runs/lp_eco_clear_arcs.rst``) times the three ports from ``rst_n``
at +0.758, +0.894 and +1.789 ns and the reset stage to the SRAM inputs at +0.371 ns, all at
ss_100C_1v60 and 0.35 to 0.41 ns better than the layout tool's timer, and passes its
constraint and exception checks. It also finds the 1,738 paths from the reset stage through
the logic's clears, which miss by up to 5.04 ns. Carrying the reset's assertion in the
sign-off therefore needs false paths for them, each with its proof or bench assertion, and a
budget for ``rst_n`` in the configuration's port table. Until those exist, the reset's
assertion stays with ``make reset-timing``.

Assertion timing in release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 has the RTL of release 2.1, and its sign-off carries the reset's assertion
itself. Its functional constraints (``lp_eco2/constraints.patch`` on copies of
``constraints/acq_func.sdc`` and ``constraints/acq_crossings.sdc``) follow the clear arcs, give
``rst_n`` an input budget of 0.0 to 1.0 ns from the mean clock arrival, which the
configuration's port table holds to ``input_ns = [0.0, 1.0]``, and bound its release into the
synchronizer's clears by one period with the clock latency ignored and no removal check. The
path from ``rst_n`` through the synchronizer's clear to the reset stage is therefore timed for
setup at every corner and for hold from 0 ns at the fast corner, and so are the three ports.
``make reset-timing`` stays with release 2.1 and is not a check of release 2.2.

With the clear arcs followed, the paths from the reset stage through the logic's clears end
at four kinds of endpoint. Each kind is treated as follows:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Treatment
   * - A port, an SRAM pin, an SRAM clock gate's enable or one of the logic's clock gates'
       enables
     - Never excepted. A miss is a fault of the layout or the design. The 14 enables of the
       logic's gates (the CORDIC's, the twelve peaks' and ``u_prop``'s live gate) missed by
       up to 1.65 ns in release 2.1's layout, and the output ports' paths through clears were
       tight. Release 2.2's ECO moves the clears that launch them onto a short branch of the
       core reset tree (:doc:`floorplan`, *Release 2.2*).
   * - A register that the same reset clears
     - Excepted. The register is held in reset from the edge after the one that launched
       the path, and the reset stage changes only at an edge, whose removal check is timed.
       ``scripts/reset_exceptions.py`` proves from the final netlist that the register's clear
       is reached from the reset's source through buffers and inverters alone, with a clear's
       polarity, apart from the scan-mode selection, which must pass the source with
       ``test_mode`` and ``scan_en`` at 0. The reset's source is the reset stage for the core,
       and the sample reset's synchronizer, which ``smp_rst_n`` clears, for the packer.
   * - A register without a clear
     - Excepted. It holds data that a reset leaves undefined, and a four-state run of the
       sign-off bench's ``core_reset`` run makes every such register unknown at each edge
       after the reset stage falls, on the RTL and on the final netlist, and finds every
       port and record known and correct through a search, a dump, a strobe and the
       read-back of both tables (``make reset-xinject``).
   * - Any other register, such as a port flop that the ports' reset clears
     - Never excepted, and timed.

The exceptions are generated into ``constraints/acq_lp_eco2_reset_exceptions.sdc``, which
the functional constraints read last. Each runs from the reset's source through the proved
clear pins to the proved data pins, so every path from the stage that passes no clear stays
timed. The endpoints of one reset and one kind of proof share an exception, with a proof line
for each endpoint right above it, because one exception for each endpoint made the timer's
update about a hundred times slower. On release 2.2's layout the project's own timing lists
the endpoints through clears that miss, or come within 0.2 ns of missing, at any corner:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Missing
     - Within 0.2 ns
     - Excepted through
   * - Cleared by the reset stage
     - 1,192
     - 100
     - 1,739 clear pins
   * - Cleared by the sample reset
     - 13
     - 2
     - 8 clear pins
   * - Without a clear, made unknown by the four-state run (614 registers)
     - 492
     - 122
     - 75 clear pins
   * - Refused and timed (``u_rsd_out.rsd_valid``, ``u_state.u_macro/addr1[2]``)
     - 0
     - 2
     -

The 0.2 ns margin covers the difference between the project's timer and the sign-off's,
which read these paths from 0.38 ns worse to 0.16 ns better on release 2.1's layout. No
endpoint comes within the margin at the typical or the fast corner, and no hold check does at
any corner. ``make reset-exceptions`` writes the file again from the final netlist and fails
when it differs from the committed one. ``make reset-exceptions-check`` checks the committed
file against the netlist and the four-state runs, and ``make reset-exceptions-selftest``
requires it to fail on an endpoint whose clear comes from elsewhere, a selection with an
extra input, an exception without a clear pin, an exception that ends at a port, an SRAM
pin or a clock gate's enable, a missing or wrong proof, and a register that the four-state
run did not make unknown. ``make reset-xinject-selftest`` requires the four-state run to
fail when the packer's sample count, which the core reads after a reset, is made unknown as
well. The sign-off figures of release 2.2 are in ``runs/signoff_records_2.2.rst``.

Pipelines and latency
---------------------

Replay reads one word a cycle. The bank register next to each SRAM takes the word at the
rising edge after the read, the bank mux feeds the central broadcast register, and each lane
registers the word at its entry. Broadcast therefore costs three cycles of latency and no
cycle of throughput, and passes follow each other without a gap, so one pass is exactly
2,046 cycles. A lane's result is ready about 40 cycles after the last word, when the
sequential squarer has finished the last millisecond, and the sequencer collects it during
the next pass.

The epoch budget counts from the edge that registers ``tk_epoch`` high at the port:

.. list-table::
   :header-rows: 1

   * - Edge
     - Work
   * - 0
     - Port register takes the strobe, and the synchronized sample count is registered
   * - 1
     - Strobe detected, Δt = E − S with bit 24 set by ``expired``, the first valid slot
       enters the pipeline
   * - 2
     - Δt × code rate and Δt × frequency in 6-bit partial products, range check
   * - 3
     - Partial products summed, (Δt × r) >> 12 and θ + (Δt × f)[31:16]
   * - 4
     - Fraction added, first fold of the 10-bit digits
   * - 5
     - Last fold and subtraction of 1,023, beat 0 loaded into the south buffer
   * - 6
     - Beat 0 transferred, beat 1 loaded
   * - 7
     - Beat 1 transferred with ``rsd_last``

The first record's last beat is thus transferred 7 cycles after the strobe, one cycle
inside the bound of 8. Later slots follow every 4 cycles, which is the rate at which the
state-table writer takes four words.

Floorplan
---------

The outline, macro places, pins, power grid and the revised outline are derived in
:doc:`floorplan`. In short, the die is the L's bounding box with the notch obstructed, and
the outline is sized from the synthesized netlist at RTL freeze for a utilization target of
42% over the L's core. The revised outline removes a strip along the south edge, sized for
47% with the same netlist, and keeps every other pin and every macro in place.

The utilization target is defined as follows. The used area is the synthesized netlist's
standard cells, with each flip-flop counted at the area of its scan twin, plus the seven
SRAM macros, plus one tap cell for each 28 µm of row outside the macros' 10 µm halos. The
area is that of the L's core, which is the core's bounding box less the notch and the core
margin around it. The sized figure must equal the target to within the rounding of the
outline: half a site of width and half a row of height for the base outline, and half a
five-row step of the strip for the revised one. The floorplan check holds it to that
(``make check-outline``). The placed and routed figures count every standard cell except
fill and decap cells over the same area, and they are reported beside the target, not held
to it, because the scan stitch, the clock tree and the repairs add cells after sizing.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Quantity
     - Base
     - Revised outline
   * - Bounding box
     - 2,704.80 µm × 2,496.96 µm
     - 2,704.80 µm × 2,252.16 µm, from y = 244.80 µm
   * - Notch (northeast)
     - 1,000 µm × 850 µm, inner corner at (1,704.80, 1,646.96)
     - the same
   * - Core of the L
     - 5,794,823 µm²
     - 5,137,643 µm²
   * - Sized utilization of the synthesized netlist (target, rounding)
     - 41.99% (42%, ±0.031)
     - 47.15% (47%, ±0.167)
   * - Utilization of the routed layout, reported (release run at ba9d6d7)
     - 43.11%
     - 48.40%

The strip is 244.80 µm high, a whole number of five-row steps, which the sizing script
solves for 47% with the same netlist.

The ECO revision keeps the revised outline's floorplan, pins and placement. Its new cells
are placed in free sites beside their units, and no existing cell is moved or removed.
Release 2.1 keeps release 2.0's floorplan, pins and placement in the same way, with five
cells removed. Each of the three port flops (``u_link.hyp_ready``, ``u_rsd_out.rsd_valid``,
``u_seq.u_wake.tk_wake_ack``) is replaced by its twin with a clear, because the ports' reset
must clear them without an edge and the plain flops have no clear pin. The ready flop stood
1.6 mm from the north pin, behind two repeaters (``rebuffer3641`` and ``rebuffer3642``) that
took 1.6 ns, and with them the reset's assertion missed ``hyp_ready``'s budget by 0.7 ns.
Its twin is therefore placed beside the pin's driver, and the two repeaters, which would
carry nothing, are removed with the antenna diodes on their wire.

Spare cells
-----------

Release 2.3 is release 2.2's routed layout with groups of spare cells on free sites, so that a
later fix can be made in the metal layers alone. Every group holds the same 13 cells, and
every input of a group, the flops' clock, data, scan data, scan enable and clear included, is
tied to the low output of the group's own ``conb_1``. A spare therefore never toggles, its
output is constant, and a spare flop is held in clear. Spares drive nothing and are in no scan
chain. Each is named ``spare_g<group>_<function>_<index>``, with groups and indices counted
from 0 (for example ``spare_g12_nand2_1``), and the group's tie net is ``spare_g<group>_lo``.
The ``conb_1``'s high output has no net until a change needs it.

The mix follows the most used cells of the synthesized netlist of release 2.1's RTL, which is
release 2.2's and 2.3's (40,349 cells).

.. list-table:: Spare group
   :header-rows: 1

   * - Function
     - Cell
     - Count
     - Reason
   * - Register
     - ``sdfrtp_2``
     - 2
     - 11,728 of the cells are flops, 7,158 with a clear (``dfrtp``) and 4,570 without
       (``dfxtp``). The scan flop with a clear serves both, with its clear tied high for a
       register that has none, and it can join a scan chain.
   * - NAND
     - ``nand2_2``
     - 2
     - The most used gate (3,829).
   * - Inverter
     - ``inv_2``
     - 2
     - 2,794, and the polarity of any other function.
   * - OR-AND-invert
     - ``o21ai_2``
     - 1
     - 2,391.
   * - Exclusive OR
     - ``xor2_2``
     - 1
     - 2,063 ``xor2`` and 941 ``xnor2``, and the sum bit of the 3,010 full adders.
   * - NOR
     - ``nor2_2``
     - 2
     - 1,904.
   * - AND-OR-invert
     - ``a21oi_2``
     - 1
     - 931, and with a ``nand2`` the ``a22o`` and ``a22oi`` terms (3,286).
   * - Multiplexer
     - ``mux2_2``
     - 1
     - Synthesis uses only 4, but a changed select or a new load or hold enable in front of
       a register, the usual functional fix, takes one ``mux2`` in place of three gates.
   * - Tie
     - ``conb_1``
     - 1
     - Low for every spare input, high for the clear of a register that has none.

The groups lie on a square grid with a pitch of 240 µm over the rows of the L, 11 columns by
9 lines. A point inside a macro with its 10 µm halo, or inside a placement blockage (the
notch and the channels between the macros), gets no group, which leaves 49 points. The cells
of a group are placed within 40 µm of its centre, on fill sites that no routed met1 shape of
a signal net crosses, with that net's spacing, between the rails, and with one fill site left
free on each side, so that every met1 pin and obstruction of the cell is clear and every
input has an access point. Where a point has no such window, the centre moves in 10 µm steps
to the nearest one that has, at most 125 µm away. Fill cells give way and are put back
around each spare; tap cells and every other cell stay in place.

The 49 groups hold 637 cells and 7,173 µm², 1.3% of the placed cells, which raises the sized
utilization of the kept outline from 47.17% to 47.31%, within the 48% that the revised
outline allows. The spares' leakage is a few microwatts, well within the power goal of
52.0 mW. The ECO that adds them routes the 49 tie nets on met1 to met4 and nothing else.

A metal-only change uses the spares as :doc:`integration` describes. The spares check
(``make spares-check``) reads the final netlist and DEF and fails unless every group holds
this mix, every input of an unused spare is on its group's tie net, every input of a used
spare is on a driven net, and no unused spare output has a load.

Port budgets against distance
-----------------------------

Every port is registered next to its pin, so a port path is one register, a short wire and
the port buffer. At the slow corner a register's clock-to-output and a buffer take about
1 ns, and a wire of 200 µm on met2 or met3 about 0.2 ns. The tightest budget, 4.7 ns at the
notch edges, leaves 13.333 − 4.7 − 0.4 = 8.2 ns inside the block, which such a path meets
many times over. The 110 ns budget of the sample bus against its own clock pin leaves
134 ns of its 244 ns period. What the port paths need from the layout is that the clock
reaches the port registers near its mean arrival, within the sign-off window, because the
budgets count from that arrival.
