Bowfell-ACQ interface
=====================

Bowfell-ACQ (block ``acq``) captures a 4 ms snapshot of front-end samples, searches it
for up to 12 satellites and hands each tracking channel a seed advanced to the live
sample epoch. This page gives what you see at the ports and in the engine's memories,
with every format, code and ordering rule that you need to drive or verify the block.
The arithmetic of the search and of the propagation is given in
:doc:`specification` under *Arithmetic*.

This page describes the ECO revision of release 1.1, the low-power product revision of
release 2.0 and release 2.1, which is release 2.0 with the core reset fix. Releases 1.1 and
2.0 behave identically at every port, cycle for cycle: release 2.0 only clocks each SRAM port
in the cycles that select it, which no port shows. Release 2.1 behaves as release 2.0 except
in a core reset and the first cycles and records after it, as `Resets`_ gives. The RTL of
release 1.0, in both of its outlines, lacks the peak expiry, and `Erratum of release 1.0`_
gives what it does instead. The core reset of releases 1.0 to 2.0 has the faults that
`Erratum of releases 1.0 to 2.0`_ gives.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 75 MHz (13.333 ns). Clocks all core logic and the seven SRAMs (in releases
       2.0 and 2.1 through a gate for each SRAM port). It may stop only as `Peak expiry`_ allows
       while the block holds a snapshot or peaks. ``clk`` must run from a wake until
       ``tk_wake_ack`` rises or the capture ends with ``CAPTURE_ERROR``, because the engine
       takes each sample word within eight sample periods. After ``clk`` restarts, the
       engine's copy of the sample count is that of the stop for four edges, so sample
       ``tk_epoch`` high no sooner than the fifth edge after the restart.
   * - ``rst_n``
     - in
     - Core reset, asserted low, asynchronous assertion, released through a two-stage
       synchronizer on ``clk``. In release 2.1 it clears the handshake ports at once and the
       logic behind them at the next edge (see `Resets`_).
   * - ``smp_clk``
     - in
     - Sample clock from the RF front end, 4.092 MHz (244.379 ns), asynchronous to ``clk``.
   * - ``smp_rst_n``
     - in
     - Sample reset, asserted low, asynchronous assertion, released through a two-stage
       synchronizer on ``smp_clk``.

In ``test_mode`` both synchronizers, and in release 2.1 the reset stage, are bypassed and
the resets act straight from the ports.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Description
   * - ``smp_i``
     - 2
     - in
     - ``smp_clk``
     - In-phase sample, bit 1 is the sign (1 is negative), bit 0 the magnitude (1 is 3, 0 is 1)
   * - ``smp_q``
     - 2
     - in
     - ``smp_clk``
     - Quadrature sample, coded as ``smp_i``
   * - ``hyp_data``
     - 32
     - in
     - ``clk``
     - Hypothesis and configuration link word
   * - ``hyp_last``
     - 1
     - in
     - ``clk``
     - Marks the last word of a packet
   * - ``hyp_valid``
     - 1
     - in
     - ``clk``
     - Word is offered
   * - ``hyp_ready``
     - 1
     - out
     - ``clk``
     - Word is accepted when ``hyp_valid`` and ``hyp_ready`` are both high at a rising edge
   * - ``tk_epoch``
     - 1
     - in
     - ``clk``
     - Epoch strobe from the timekeeper
   * - ``tk_wake_req``
     - 1
     - in
     - ``clk``
     - Wake request from the timekeeper (level)
   * - ``tk_wake_ack``
     - 1
     - out
     - ``clk``
     - Snapshot complete (level)
   * - ``rsd_data``
     - 64
     - out
     - ``clk``
     - Reseed link beat
   * - ``rsd_last``
     - 1
     - out
     - ``clk``
     - Marks the last beat of a record
   * - ``rsd_valid``
     - 1
     - out
     - ``clk``
     - Beat is offered
   * - ``rsd_ready``
     - 1
     - in
     - ``clk``
     - Beat is transferred when ``rsd_valid`` and ``rsd_ready`` are both high at a rising edge
   * - ``scan_en``
     - 1
     - in
     - both
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - 1
     - in
     - both
     - Test mode: reset synchronizers bypassed, SRAM chip selects held inactive
   * - ``scan_in``
     - 9
     - in
     - both
     - Scan chain inputs (chain 8 is the ``smp_clk`` chain)
   * - ``scan_out``
     - 9
     - out
     - both
     - Scan chain outputs

Every input is registered at the block edge and every output comes from a register.
Both links follow the usual valid and ready rules: a sender keeps its word and
``valid`` until the transfer, and ``ready`` may change at any edge. The handshake flops
(``hyp_ready``, ``rsd_valid`` and ``tk_wake_ack``) change only at rising edges of ``clk``,
except that in release 2.1 they fall as soon as ``rst_n`` falls. Releases 1.0 to 2.0 clear
them at the first edge of reset.

Sample counting
---------------

The sample domain keeps a free-running 32-bit sample count. The sample registered at the
n-th rising edge of ``smp_clk`` after ``smp_rst_n`` rises has count n − 3, because the
reset synchronizer releases the domain at the second edge. The count wraps at 2^32.
Counts are reported in capture and reseed records, and a snapshot's first sample defines
its start count S. While ``smp_rst_n`` is low, the count reads 2^32 − 1.

Wake and capture
----------------

The wake handshake with the timekeeper is level-based.

#. A high ``tk_wake_req`` while ``tk_wake_ack`` is low is a wake. If no search is running,
   the engine drops the current snapshot and starts a capture. A wake that arrives during
   a search waits until the search ends, because capture and replay share the snapshot
   banks.
#. The capture takes the next 16,368 samples (2,046 words) from the sample bus, with ``clk``
   running as its row under `Clocks and resets`_ requires. When the last word is written,
   the engine sends a capture record (status ``CAPTURE_DONE`` with the start count) and
   raises ``tk_wake_ack``.
#. ``tk_wake_ack`` stays high until ``tk_wake_req`` falls, and falls at most four cycles
   later. A new wake needs ``tk_wake_req`` to rise again after that.
#. If ``tk_wake_req`` falls before ``tk_wake_ack`` has risen, the capture is aborted, the
   snapshot is invalid and a ``CAPTURE_ERROR`` record is sent with cause 1. A wake withdrawn
   while it waits for a search ends without a record and leaves the snapshot valid. A
   request sampled low at the edge at which ``tk_wake_ack`` rises completes the capture, and
   ``tk_wake_ack`` is then high for one cycle.

A capture runs as a four-phase handshake with the sample domain. After a core reset or an
aborted capture the engine ignores sample words, and starts no capture, until the sample
domain reports that its packer is idle. The core's synchronizer of that report resets to
busy. A capture starts at most 16 samples (about 4 µs) after the wake, or after the end of
the search or the sample clock stop that the wake waits for, and the capture record gives its
exact start count.

The sample domain packs eight samples into a word. Sample k (0 to 7) of word w is held in
bits 4k+3 to 4k, with I in bits 4k+3 and 4k+2 and Q in bits 4k+1 and 4k. Word w is
stored in bank w[10:9] (``u_snap0`` to ``u_snap3``) at row w[8:0]. Sample 8w+k of the
snapshot has count S + 8w + k.

The snapshot is invalidated, its start count dropped, any capture ended with a
``CAPTURE_ERROR`` record and any running search aborted with a ``SEARCH_ABORTED`` record,
when either of these happens:

* a sample reset (cause 2), seen by the core as a synchronized flag;
* a stopped sample clock (cause 3): the synchronized sample count has not moved for 32
  core cycles (about 18.3 are expected for each sample). No capture starts while the sample
  clock is flagged as stopped.

Both events also invalidate all published peaks. A search that commits its peaks in the
cycles in which the core sees the event either ends with ``SEARCH_ABORTED`` or sends
``SEARCH_DONE``, and its peaks are dropped either way. A new capture leaves the published
peaks valid, because they carry their own start count (see Epoch strobe and propagation).

Hypothesis link
---------------

The north link carries typed packets. A packet is a header word followed by ``length``
payload words, and ``hyp_last`` is high on its last word (the header for a packet without
payload).

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - Packet type
   * - 27:16
     - Argument
   * - 15:0
     - Length, the number of payload words

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Name
     - Argument
     - Length
     - Action
   * - 0
     - ``NULL``
     - ignored
     - 0
     - None. Must be the first packet after every core reset.
   * - 1
     - ``SLOT_CONFIG``
     - slot (0 to 11)
     - 2
     - Writes the slot's configuration (see State table)
   * - 2
     - ``TABLE_WRITE``
     - first table address A (0 to 255)
     - N (1 to 256)
     - Writes the payload to hypothesis table words A to A+N−1
   * - 3
     - ``SEARCH_START``
     - hypothesis count H (1 to 128)
     - 0
     - Searches hypotheses 0 to H−1 of the table
   * - 4
     - ``RESULTS_DUMP``
     - ignored
     - 0
     - Streams the results of the last completed search as diagnostic records
   * - 5
     - ``ABORT``
     - ignored
     - 0
     - Ends a running search, which publishes no peaks, and a running dump

Commands are carried out in the order of their packets. A search counts as running until it
commits its peaks, two or more edges before its ``SEARCH_DONE`` record is first offered. A
command that the decoder takes after that is carried out, even while ``SEARCH_DONE`` waits to
be sent, and ``ABORT`` then has no effect. The decoder never waits for a command that it
cannot carry out. Such a command is consumed and answered with a status record, as follows.

.. list-table:: Commands that meet a busy engine or a bad packet
   :header-rows: 1

   * - Case
     - Outcome
   * - ``SLOT_CONFIG``, ``TABLE_WRITE`` or ``SEARCH_START`` during a search
     - Consumed and ignored, rejection with code ``REJECT_BUSY``
   * - ``RESULTS_DUMP`` during a search
     - Carried out. The dump reads the half of the last completed search, which the running
       search does not write.
   * - ``RESULTS_DUMP`` during a dump
     - Consumed and ignored, rejection with code ``REJECT_BUSY``. A dump ends when the output
       stage picks its last ``DIAG`` record.
   * - ``RESULTS_DUMP`` with no completed search since the last core reset
     - Status ``NO_RESULTS``
   * - ``ABORT`` with no search and no dump running
     - None
   * - ``SEARCH_START`` with no valid snapshot, or while a capture runs
     - Consumed and ignored, rejection with code ``REJECT_BUSY``
   * - ``SEARCH_START`` whose new results half is being dumped
     - Waits until the dump ends, then starts. The decoder goes on with later packets. The
       search counts as running while it waits.
   * - Unknown type, a slot above 11, H of 0 or above 128, A+N above 256, N of 0, or a length
       other than the type's (0 for ``NULL``, ``SEARCH_START``, ``RESULTS_DUMP`` and ``ABORT``,
       2 for ``SLOT_CONFIG``)
     - Packet consumed and ignored, rejection with code ``REJECT_FORMAT``
   * - ``hyp_last`` on another word than the one that ``length`` gives
     - Words discarded up to and including the next ``hyp_last``, rejection with code
       ``REJECT_FORMAT``. Words of a ``TABLE_WRITE`` that arrived before the error stay
       written.

A malformed packet gets ``REJECT_FORMAT``, whatever the engine is doing.

After a core reset the decoder discards, without a record, every word up to and including
the first word with ``hyp_last``. The sender must therefore begin with a ``NULL`` packet
after each reset, so that no command is lost. ``hyp_ready`` is low in core reset, while the
decoder's input buffer is full and, in release 2.1, until the engine's copy of the sample
count is valid after a reset. It is high at every other time. `Resets`_ gives the edge at
which it rises after a reset.

Reseed link
-----------

The south link carries records of one or two 64-bit beats. Bits 63:60 of the first beat
give the record type, which fixes the record's length, and ``rsd_last`` is high on the last
beat. A receiver that sees ``rsd_last`` on another beat than the type gives discards the
record. `Records cut by a core reset`_ gives the receiver's rules in full.

.. list-table:: Record types
   :header-rows: 1

   * - Type
     - Name
     - Beats
     - Sent
   * - 0
     - ``FLUSH``
     - 2 in release 2.1, 1 in releases 1.0 to 2.0
     - First record after every core reset, before any other. Every bit of every beat is 0.
   * - 1
     - ``RESEED``
     - 2
     - One for each slot with a valid peak, after an epoch strobe
   * - 2
     - ``STATUS``
     - 2
     - Command rejections and engine events
   * - 3
     - ``DIAG``
     - 2
     - One for each results entry, during a results dump

.. list-table:: ``RESEED`` record
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 63:60
     - 1
   * - 0
     - 59:56
     - Slot (0 to 11), or 15 for a record that concerns no slot
   * - 0
     - 55:52
     - Reseed status
   * - 0
     - 51:47
     - PRN index (PRN − 1)
   * - 0
     - 46:44
     - 0
   * - 0
     - 43:22
     - Code phase at the epoch, in chips with 12 fractional bits (0 to 1,023 × 4,096 − 1)
   * - 0
     - 21:16
     - 0
   * - 0
     - 15:0
     - Carrier phase at the epoch, in cycles × 2^16
   * - 1
     - 63:32
     - Carrier frequency, in cycles per sample × 2^32 (two's complement)
   * - 1
     - 31:0
     - Epoch sample count

.. list-table:: Reseed status
   :header-rows: 1

   * - Code
     - Name
     - Record
   * - 0
     - ``OK``
     - One record for each slot with a valid peak, in ascending slot order
   * - 1
     - ``NO_PEAK``
     - A single record with slot 15 and all other fields 0 but the epoch, when no slot has a
       valid peak
   * - 2
     - ``RANGE``
     - A single record with slot 15 and all other fields 0 but the epoch, when the epoch lies
       2^24 samples or more after the peaks' start count (see `Peak expiry`_)

.. list-table:: ``STATUS`` record
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 63:60
     - 2
   * - 0
     - 59:56
     - Status code
   * - 0
     - 55:52
     - Packet type that caused the first rejection (rejections only, else 0)
   * - 0
     - 51:44
     - Number of merged rejections, saturating at 255 (rejections only, else 0)
   * - 0
     - 43:32
     - 0
   * - 0
     - 31:0
     - Value, as the code gives
   * - 1
     - 63:0
     - 0

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Value
   * - 1
     - ``REJECT_BUSY``
     - 0
   * - 2
     - ``REJECT_FORMAT``
     - 0
   * - 3
     - ``CAPTURE_DONE``
     - Start count S of the new snapshot
   * - 4
     - ``CAPTURE_ERROR``
     - Cause: 1 wake aborted, 2 sample reset, 3 sample clock stopped
   * - 5
     - ``SEARCH_DONE``
     - Hypothesis count H. The peaks of this search are published.
   * - 6
     - ``SEARCH_ABORTED``
     - Cause: 1 ``ABORT`` packet, 2 sample reset, 3 sample clock stopped
   * - 7
     - ``NO_RESULTS``
     - 0

Rejections never make the decoder wait. The engine keeps one pending rejection record.
The first rejection sets its code and packet type and a count of 1. Later rejections only
add to the count, whatever their code, until the output stage picks the record, which can be
before ``rsd_ready`` lets it pass. A packet counts as one rejection, even when it also breaks
its framing. Each other status code has one pending record of its own. A newer event of the
same code replaces the pending one.

.. list-table:: ``DIAG`` record
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 63:60
     - 3
   * - 0
     - 59:40
     - 0
   * - 0
     - 39:32
     - Hypothesis index i
   * - 0
     - 31:8
     - 0
   * - 0
     - 7:0
     - Hypothesis count H of that search
   * - 1
     - 63:0
     - Results entry i: word 0 in bits 63:32, word 1 in bits 31:0

A dump sends one ``DIAG`` record for each hypothesis 0 to H−1, in order.

Record order
~~~~~~~~~~~~

Records never interleave. The output stage picks a record once the last beat of the record
before it has reached the port, so while ``rsd_ready`` is low one picked record can wait in
the south buffer behind the one at the port. The order below applies at the pick:

#. ``FLUSH``, once after each core reset;
#. ``RESEED`` records of the latest epoch strobe;
#. pending ``STATUS`` records, rejection first, then by ascending code;
#. the next ``DIAG`` record of a running dump.

A strobe therefore pre-empts a dump at the next record boundary, and the dump resumes after
the reseed records. A strobe during reseed output replaces the records that the earlier
strobe has not yet started. A record already started is always completed, unless a core
reset cuts it.

Records cut by a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset can cut a record after the receiver has taken its first beat. The engine drops
the rest of the record and sends ``FLUSH`` after the release, before any other record. A
receiver that does not see ``rst_n`` must apply these rules to every beat:

#. The type in a record's first beat fixes the record's length. ``FLUSH`` has two beats in
   release 2.1 and one in releases 1.0 to 2.0, and every other type has two.
#. A beat with ``rsd_last`` high before the type's last beat ends the record, and the
   receiver discards it.
#. A beat with ``rsd_last`` low where the type expects its last beat ends the record in
   progress, which the receiver discards. That beat then starts a new record as its first
   beat.

Beat 0 of the two-beat ``FLUSH`` has ``rsd_last`` low. After a cut record, rule 3 therefore
discards the cut record and the receiver takes the whole ``FLUSH`` that follows. In release
2.1 the receiver sees ``FLUSH`` after every core reset, and it discards a record only after a
core reset. A receiver must know the release that it talks to, because under the rules of
release 2.1 it discards the one-beat ``FLUSH`` of releases 1.0 to 2.0 by rule 2. That
one-beat ``FLUSH`` completes a cut record instead, which `Erratum of releases 1.0 to 2.0`_
describes.

Epoch strobe and propagation
----------------------------

``tk_epoch`` is a strobe: the engine acts on each rising edge of its registered copy. At
the edge that samples ``tk_epoch`` high, the engine takes its synchronized copy of the sample
count as the epoch E, which the ``clk`` row under `Clocks and resets`_ bounds after a restart
of ``clk``. The peaks of the last completed search carry their snapshot's start count S, and
Δt = E − S modulo 2^32. Each slot with a valid peak gives one ``RESEED``
record, computed as *Propagation* in :doc:`specification` describes, and is also written to
the state table.

With ``rsd_ready`` high, the last beat of the first record is transferred at most 8 cycles
after the edge that samples ``tk_epoch`` high, and later records follow every 4 cycles.
This holds when the strobe arrives during a dump and during reseed output too, and in
release 2.1 for the first strobe after a core reset.

A slot's peak is valid from the ``SEARCH_DONE`` of the search that found it until a core
reset, a sample reset, a stopped sample clock or the ``SEARCH_DONE`` of a later search,
whose peaks replace all earlier ones. A slot that no hypothesis of the search names has no
valid peak.

Peak expiry
~~~~~~~~~~~

Δt wraps at 2^32, so on its own it cannot tell an epoch 2^32 + k samples after the start
count from one k samples after it. The block therefore ages the snapshot and the peaks with
two flags, and a strobe gives the single ``RANGE`` record when the peaks' flag is set or
Δt is 2^24 or more. As long as ``clk`` runs, no ``OK`` record comes from peaks whose
snapshot started 2^24 samples (4.1 s) or more before the epoch, counted over the whole
time. A strobe without valid peaks still gives ``NO_PEAK``.

Each flag compares its age with 2^24 on every ``clk`` cycle and sets when the age is 2^24
or more, unless an event in the table clears or loads it in the same cycle. The age is the
current sample count less the start count, modulo 2^32. The count moves by one about every
18.3 core cycles, so the comparison sees every count and sets the flag before the age can
wrap.

.. list-table:: Expiry flags
   :header-rows: 1

   * - Flag
     - Start count of the age
     - Cleared or loaded, in order of priority
   * - Snapshot flag
     - The snapshot's start count S
     - Cleared when a capture completes, in the cycle that issues ``CAPTURE_DONE``, and by
       a core reset
   * - Peaks' flag
     - The start count that the peaks carry
     - Cleared by a sample reset or a stopped sample clock, and by a core reset. Loaded at
       publish with the snapshot flag that the search took when it committed its peaks.

A search thus hands its snapshot's age on to its peaks. Peaks found on a snapshot that has
already expired give ``RANGE`` from their first strobe, and fresh peaks clear the flag when
they are published. A new capture clears only the snapshot flag, because the published
peaks keep their own start count.

A strobe's job takes the peaks' flag at the strobe, together with Δt. A flag that sets
while the job is sending its records does not change them, and the next strobe on the same
peaks gives ``RANGE``. The flags add no cycle to the strobe's latency.

The flags see the sample count only while ``clk`` runs. While the block holds a snapshot or
peaks, and within the rules of the ``clk`` row under `Clocks and resets`_, you may stop
``clk`` for at most 2^32 − 2^24 samples (1,045.5 s at 4.092 Msps).
After a longer stop, hold ``rst_n`` asserted when ``clk`` restarts. A longer stop can
carry the age past 2^32 unseen, and a strobe would then give ``OK`` records propagated over
the elapsed samples less 2^32.

Erratum of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

The RTL of release 1.0 has no expiry flags. It is that of the base revision on the early
shuttle and of the revised outline of the same release. Its range check reads Δt alone,
which wraps at 2^32, and peaks stay valid while the sample clock runs. Once the count has
run 2^32 samples (1,049.6 s) past a search's start count, a strobe in the next 2^24 samples
(4.1 s) gives ``OK`` records propagated over the elapsed samples less 2^32, with a wrong
code and carrier phase under a good status. One strobe time in 256 falls in this window.

For example, capture a snapshot at count S, search it and let the peaks be published.
A strobe at S + 2^32 + 1,000 then gives ``OK`` records propagated over 1,000 samples
instead of ``RANGE``. A search started on a snapshot that old does the same. A snapshot
captured at S and searched 1,051 s later gives ``OK`` records to every strobe of the next
2.6 s, propagated as if it had been captured 1.4 s before the search.

With a release 1.0 block, replace the peaks by a search on a fresh snapshot, or drop them
with a core reset, before the count has run 2^32 samples past their snapshot's start count.

Search and results
------------------

``SEARCH_START`` with H hypotheses runs ceil(H / LANES) passes over the snapshot, with
``LANES`` = 8. In pass p, lane j holds hypothesis i = p × LANES + j, if i < H. A pass
takes 2,046 cycles and passes run back to back.

A hypothesis is two table words at addresses 2i and 2i+1.

.. list-table:: Hypothesis
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:28
     - Slot (0 to 11)
   * - 0
     - 27:23
     - PRN index (PRN − 1, 0 to 31)
   * - 0
     - 22
     - 0
   * - 0
     - 21:0
     - Code phase at the snapshot's first sample, in chips with 12 fractional bits (integer
       part 0 to 1,022)
   * - 1
     - 31:0
     - Carrier frequency offset from the slot's Doppler centre, in cycles per sample × 2^32
       (two's complement)

A hypothesis whose slot is above 11 is searched and stored, its results entry is free, and
it takes part in no peak.

The results bank (``u_res``) has two halves of 256 words. Searches alternate between
them: the first completed search after a core reset uses half 0. An aborted search does not
count, so the next search uses the same half again. Entry i of a search is stored at
address 256 × half + 2i (word 0) and 256 × half + 2i + 1 (word 1).

.. list-table:: Results entry
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:0
     - Energy: the pass energy, saturated to 2^32 − 1
   * - 1
     - 31:16
     - Coherent I of the last millisecond, saturated to 16 bits signed
   * - 1
     - 15:0
     - Coherent Q of the last millisecond, saturated to 16 bits signed

Each slot's peak is the hypothesis with the largest energy word among those that name the
slot. Of equal energies the lowest index wins. When the last pass has been collected, the
peaks are copied into propagation's registers with the snapshot's start count, their
carrier phase offset θ is formed from the peak's I and Q, and then ``SEARCH_DONE`` is sent.
The new peaks are published at the edge at which the output stage picks the ``SEARCH_DONE``
record. That is the edge at which the record is first offered, unless ``rsd_ready`` holds the
record before it at the port, when the pick comes earlier. A strobe sampled before that edge
uses the earlier peaks, if any, and its records come before the ``SEARCH_DONE`` record, so
the link's order always tells which peaks a record used.

State table
-----------

``u_state`` (256 × 32) holds the slot configuration and the last reseed record of each
slot.

.. list-table:: State table map
   :header-rows: 1

   * - Address
     - Contents
   * - 4s to 4s+3 (s = 0 to 11)
     - Last ``RESEED`` record of slot s: beat 0 bits 63:32, beat 0 bits 31:0, beat 1 bits
       63:32, beat 1 bits 31:0
   * - 64 + 2s
     - Slot s configuration word 0: bits 28:24 PRN index, bits 23:0 code rate
   * - 64 + 2s + 1
     - Slot s configuration word 1: Doppler centre, cycles per sample × 2^32
   * - others
     - Unused

The code rate is in chips per sample × 2^24 and must lie from 0.125 to 0.375 chips per
sample (0x200000 to 0x5FFFFF), so that a word of eight samples spans one to three chips.
A reseed record reports the PRN index, and is propagated with the code rate and Doppler
centre, that the slot's configuration held when its search resolved the peaks. The lanes take
the PRN of the hypothesis. A hypothesis's carrier frequency is the slot's Doppler centre plus
its offset, modulo 2^32.

The state table and the hypothesis table keep their contents through a sample reset and
through a core reset. In release 2.1 a write that a core reset cuts leaves every word
either old or new, as `Table writes in a core reset`_ gives. With releases 1.0 to 2.0,
write both tables again after a core reset (see `Erratum of releases 1.0 to 2.0`_).

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - Core reset (``rst_n`` low)
     - Every core unit returns to idle. The snapshot, start count, peaks, pending records,
       running dump and results halves are dropped, and both tables are kept.
       ``hyp_ready``, ``rsd_valid`` and ``tk_wake_ack`` are low as soon as ``rst_n`` falls in
       release 2.1, and from the first edge of reset in releases 1.0 to 2.0. After release
       the engine sends ``FLUSH`` first, discards link words up to the first ``hyp_last``,
       and treats a high ``tk_wake_req`` as a new wake.
   * - Sample reset alone (``smp_rst_n`` low)
     - The sample count restarts. The core invalidates the snapshot, its start count and
       all peaks, ends a capture and aborts a search as given under Wake and capture. The
       hypothesis table, slot configuration and link state are kept.
   * - Core reset alone, sample domain running
     - The packer is told through the four-phase handshake to drop the capture, and the core
       starts no capture until the packer reports idle.

In release 2.1 no port accepts a transfer while the logic behind it is in reset. Releases
1.0 to 2.0 break this rule at the first edge of reset.

Core reset in release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The core reset acts in two steps. When ``rst_n`` falls, it clears the reset synchronizer at
once. The synchronizer's output is the ports' reset, which clears ``hyp_ready``,
``rsd_valid`` and ``tk_wake_ack`` without waiting for an edge of ``clk``. A reset stage
samples the synchronizer's output at each edge, and its output resets the logic behind the
ports. The logic is therefore reset at the first edge after ``rst_n`` falls, and it runs
normally at that edge and every edge before it. A transfer that your side completes at an
edge while a port is still high is taken by running logic, and the reset then drops it with
the rest of the pending state. Your side must assert ``rst_n`` from a flop on ``clk``, so that
the ports fall within their budgets, as :doc:`integration` gives under *Resets*.

The three ports are known and low from power-up while ``rst_n`` is low, before the first
edge of ``clk``. ``rsd_data`` and ``rsd_last`` are cleared with the logic, one edge later,
because they matter only while ``rsd_valid`` is high.

The release is counted in edges of ``clk``. R0 is the first edge after ``rst_n`` rises, when
the rise meets the synchronizer's recovery time. A rise that does not meet it can move every
event below one edge later.

.. list-table:: Release of a core reset in release 2.1
   :header-rows: 1

   * - Edge
     - Event
   * - R0
     - The synchronizer's first stage takes 1.
   * - R1
     - The second stage takes 1 and releases the ports' reset. The logic's reset still holds
       the ports low.
   * - R2
     - The reset stage takes 1 and releases the logic.
   * - R3
     - First edge of the running logic. Beat 0 of ``FLUSH`` is offered.
   * - R4
     - With ``rsd_ready`` high, beat 0 is transferred and beat 1 offered.
   * - R5
     - With ``rsd_ready`` high, beat 1 is transferred with ``rsd_last``.
   * - R6
     - The engine's copy of the sample count is valid again.
   * - R7
     - ``hyp_ready`` rises, so the first link word can be transferred at R8. R7 is the first
       edge at which the engine samples ``tk_epoch``.

The engine ignores ``tk_epoch`` at R0 to R6, because its copy of the sample count is cleared
by the reset and takes these edges to come through the synchronizer again. A strobe that is
still high at R7 counts as a rising edge there. No peak is valid after a core reset, so a
strobe gives a single ``NO_PEAK`` record, and the first strobe meets the bound of 8 cycles
because ``FLUSH`` has left by then.

In releases 1.0 to 2.0 the logic is released with the ports after R1. ``hyp_ready`` rises at
R2, the one-beat ``FLUSH`` is offered at R2, and the engine samples ``tk_epoch`` from R2 on.

If ``rst_n`` falls while ``clk`` is stopped, the three ports fall at once. The synchronizer's
output stays low until two edges have passed, even when ``rst_n`` rises again before ``clk``
restarts. The logic is therefore reset at the first edge after the restart and released as
the table gives, with R0 the first edge after the restart. A pulse of ``rst_n`` during the
stop thus meets the rule under `Peak expiry`_.

Table writes in a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset keeps the hypothesis table and the state table. It cuts a write in progress
between words, so every word holds either its old value or the whole new one. A link word
that is transferred at edge T, with no earlier word waiting in the decoder, is taken by the
decoder at T + 1 and written into its macro at T + 2. A slot configuration word follows the
same steps when the state table's writer is idle. Whether the word is written depends on
when ``rst_n`` falls:

.. list-table::
   :header-rows: 1

   * - ``rst_n`` falls
     - Release 2.1
     - Releases 1.0 to 2.0
   * - Before T
     - Old. The word is not transferred.
     - Old. The word is transferred and dropped.
   * - Between T and T + 1
     - Old
     - Old
   * - Between T + 1 and T + 2
     - New
     - Old, or undefined (see the erratum)
   * - After T + 2
     - New
     - New

A packet that a reset cuts can therefore leave some of its words written and others not.
Send each packet again that a reset may have cut.

Erratum of releases 1.0 to 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core reset of releases 1.0 to 2.0 has three faults. Every released revision has them,
since they lie in the output stage, the link decoder, the reset synchronizer and the
sample count's crossing, which release 2.0 takes unchanged from release 1.0.

The first fault lets ``FLUSH`` complete a cut record. These releases clear the held second
beat of a record at once when ``rst_n`` falls, but ``rsd_valid`` only at the next edge.
Suppose ``rsd_valid`` is high with beat 0 of a ``RESEED`` record and ``rsd_ready`` is high,
and ``rst_n`` falls between two edges. The receiver takes beat 0 at the next edge, and after
the release the one-beat ``FLUSH`` (all zero, ``rsd_last`` high) is the next beat. A receiver
that does not see ``rst_n`` takes it as beat 1. It then keeps a ``RESEED`` record with status
``OK``, the true slot, code phase and carrier phase, carrier frequency 0 and epoch 0, and it
never sees the ``FLUSH``. Beat 1 held back by ``rsd_ready`` low when the reset comes gives the
same. A ``DIAG`` record is completed with a results entry of 0 in the same way. ``hyp_ready``
is also cleared only at the first edge of reset, so a hypothesis word offered at that edge is
taken and then dropped by the decoder, which is already in reset.

With these releases, let the receiver take the engine's ``rst_n`` and drop a record in
progress when it falls. The link sender must treat a word offered at the first edge of reset
as lost, like the rest of the packet that the reset cuts.

The second fault can leave a table entry undefined. The registers that select the SRAMs for a
write are cleared at once when ``rst_n`` falls. A reset that falls just before an edge during
a hypothesis table write or a slot configuration write changes the select, and in release 2.0
the clock gate's enable, in the setup window of the macro and of the gate's latch. The entry
can then be left undefined, although a core reset keeps both tables. Write both tables again
after every core reset.

The third fault gives a wrong epoch to a strobe soon after the release. The engine's copy of
the sample count is cleared by the core reset and is valid again only after R5, while the
engine samples ``tk_epoch`` from R2 on. A strobe sampled at R2 to R5 gives a ``NO_PEAK``
record with epoch 0 instead of the current count. A strobe sampled at R6 or later carries
the right epoch. ``hyp_ready`` rises at R2, so let the engine sample ``tk_epoch`` high no
sooner than the fourth edge after the one at which ``hyp_ready`` first rises.

Scan
----

Full scan uses nine chains. Chain 8 holds the ``smp_clk`` flops alone, chains 0 to 7 the
``clk`` flops, balanced within 2%. With ``scan_en`` high, each chain shifts one bit per
rising edge of its clock from ``scan_in[c]`` to ``scan_out[c]``. In ``test_mode`` the SRAM
chip selects are inactive, so shifting never writes a memory. In the RTL the scan outputs
are 0; the chains are stitched in the layout flow.
