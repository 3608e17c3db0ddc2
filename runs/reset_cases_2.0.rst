Reset cases on the release 2.0 RTL
==================================

The tests of release 2.1's core reset fix were written before the fix and run on release 2.0's
RTL. The fault lies in the output stage, the link decoder and the reset synchronizer, which all
four released revisions share with release 1.0, so release 2.0 stands for them. The runs were made
at commit ``81725a3``, whose ``rtl/``, ``eco/`` and ``lp/`` give release 2.0's RTL as it was
recorded at ``c76aa06``. The bench is release 2.0's sign-off bench with ``lp_eco/reset_cases.patch``,
in the copy that ``make build/lp_eco/before/design.json`` makes.

Rules under test
----------------

The bench's receiver takes every beat that the south link transfers and sees only ``rsd_data``,
``rsd_last``, ``rsd_valid`` and ``rsd_ready``, as the tracking channels do. The type in a record's
first beat gives its length. A beat with ``rsd_last`` low where the type expects its last beat
discards the record in progress and starts the next one. The bench knows when it asserts
``rst_n`` and uses that only to judge what the receiver did. By default the bench applies release
2.1's rules, and ``+rules=released`` selects those of releases 1.0 to 2.0.

.. list-table::
   :header-rows: 1

   * - Rule
     - Release 2.1
     - ``+rules=released``
   * - ``FLUSH``
     - Two beats, ``rsd_last`` low on the first
     - One beat
   * - ``hyp_ready``, ``rsd_valid``, ``tk_wake_ack`` in core reset
     - Low before the next edge once ``rst_n`` has fallen, before the first edge from power-up,
       and at once after a fall while ``clk`` is stopped
     - Low after the first edge of reset
   * - ``hyp_ready`` after the release
     - High within 8 cycles
     - High within 4 cycles

Under both rule sets a run fails on a transfer at an edge with ``rst_n`` low, on a record whose
beats lie on both sides of a core reset, and on a record that the receiver discards with no reset
between its beats.

Runs
----

``make reset-cases-2.0`` runs all twelve runs on the copy under the released rules and passes only
when each run ends as ``tests/cases/reset_cases_2.0/first_failures.tsv`` gives. Seven runs pass
and five fail:

.. code-block:: text

   reset_cases: strobes failed in 1.2 s, 2 failures, first: beat 00082b9c00ac0120 last 1 transferred at an edge in core reset, while the logic behind rsd_valid is in reset
   reset_cases: core_reset failed in 1.3 s, 20 failures, first: beat 0000000000000000 last 1 transferred at an edge in core reset, while the logic behind rsd_valid is in reset
   reset_cases: wake failed in 1.9 s, 1 failure, first: word f0000000 transferred at an edge in core reset, while the logic behind hyp_ready is in reset
   reset_cases: flip failed in 0.9 s, 2 failures, first: beat 3000000000000017 last 0 transferred at an edge in core reset, while the logic behind rsd_valid is in reset
   reset_cases: saturate failed in 0.9 s, 1 failure, first: type 3 record completed across a core reset: beat 0 3000000000000008 at edge 54349, last beat 0000000000000000 at edge 54363
   reset_cases: all 12 runs as expected

The first failure of ``core_reset`` comes from the run's older case of a reset in mid-record, in
which beat 1 of a ``STATUS`` record passes at the first edge of reset.

Each new case
-------------

In the table, "at the first edge" means that ``rst_n`` falls 2 ns before an edge at which valid and
ready are high, and "held" that ``rsd_ready`` is low at that edge. Every other reset falls 1 ns
after an edge.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Outcome on release 2.0
   * - Beat 0 of a ``STATUS``, ``NO_PEAK`` or ``DIAG`` record held
     - ``core_reset``, ``phases``
     - Passes. ``rsd_valid`` falls at the first edge, when no transfer can happen, and the receiver
       has not started a record.
   * - Beat 0 of a ``STATUS``, ``NO_PEAK`` or ``DIAG`` record at the first edge
     - ``core_reset``, ``flip``
     - Fails. Beat 0 passes at that edge, and after the release the one-beat ``FLUSH`` completes
       the record as its beat 1: ``type 2 record completed across a core reset: beat 0
       2700000000000000 at edge 53230, last beat 0000000000000000 at edge 53239``.
   * - Beat 0 of an ``OK`` record at the first edge
     - ``core_reset``
     - Fails as above, with a ``RESEED`` record of slot 0, status ``OK``, a true code and carrier
       phase, carrier frequency 0 and epoch 0: ``type 1 record completed across a core reset:
       beat 0 10010e85f740ce82 at edge 125885, last beat 0000000000000000 at edge 125894``.
   * - Beat 1 of a ``STATUS``, ``NO_PEAK`` or ``DIAG`` record held
     - ``core_reset``, ``saturate``
     - Fails. The held beat 1 is cleared with the reset, and the ``FLUSH`` takes its place at the
       receiver.
   * - Beat 1 of a ``STATUS``, ``NO_PEAK`` or ``DIAG`` record at the first edge
     - ``core_reset``, ``strobes``
     - Fails on the transfer at an edge in reset. The record itself is whole, and the bench, which
       expects a reset to drop it, also reports a ``STATUS`` or ``DIAG`` record as unexpected.
   * - A hypothesis word at the first edge, in a table write and in a slot configuration write
     - ``core_reset``
     - Fails. ``hyp_ready`` is still high and takes the word, which the decoder in reset drops:
       ``word 00040100 transferred at an edge in core reset``. The read-back shows the word
       unwritten.
   * - A hypothesis word in the first cycle after the release
     - Every run
     - Passes. The word offered through each reset ends the decoder's discard, and the
       ``NO_RESULTS`` after each cut record shows that the next packet is carried out.
   * - Strobes sampled 0 to 7 edges after the release
     - ``core_reset``
     - Fails at 2 to 5 edges, see below. At 0 and 1 edges the logic is still in reset and gives no
       record, which the bench allows before ``hyp_ready`` rises. At 6 and 7 edges the ``NO_PEAK``
       record comes 7 cycles after the strobe, behind the ``FLUSH``.
   * - A ``rst_n`` pulse while ``clk`` is stopped, then a strobe
     - ``wake``
     - Fails on the port. ``hyp_ready`` stays high through the stop and takes a word at the first
       edge after the restart. The logic is reset, since the strobe gives ``NO_PEAK`` and a dump
       gives ``NO_RESULTS``.
   * - Resets in table and slot configuration writes, with the tables read back
     - ``core_reset``
     - Passes. Every word read back whole, see below.

Strobes just after a release
----------------------------

A strobe sampled 2 to 5 edges after the release gives a ``NO_PEAK`` record with epoch 0, where the
sample count is about 17,700:

.. code-block:: text

   core_reset: ERROR RESEED record with epoch 0 matches no strobe (latest strobe at count 17656): 1f10000000000000 0000000000000000
   core_reset: strobe 2 edges after the release: its record carried another epoch

The core's copy of the sample count is cleared with the core reset, although the sample domain's
count runs on, and it takes several cycles to pass the synchronizer and the decoder again. The
engine takes strobes before it is ready. Only ``NO_PEAK`` records are affected, because a core
reset drops the peaks. No earlier bench strobed this soon after a reset.

Table writes cut by a reset
---------------------------

Five hypotheses each get a one-word write of word 1 of the hypothesis after them, which shares
word 0, so that a written entry equals the next entry of the model. Four slots each get a
configuration write whose word 0 carries the PRN index plus one, which only the reseed records
show. The reset falls at the edge that would take the changed word (offset 0) or at the n-th
edge after its transfer. The dump and the strobe after a new capture and search read them back:

.. list-table::
   :header-rows: 1

   * - Offset
     - Hypothesis word
     - Slot PRN
   * - 0
     - Old
     - Old
   * - 1
     - Old
     - Old
   * - 2
     - Old
     - Old
   * - 3
     - New
     - New
   * - 4
     - New
     - (not cut)

Every other entry matched the model. The erratum's undefined entry cannot appear here: in a
zero-delay simulation the select that ``rst_n`` clears at once is already inactive at the macro's
edge, so a cut write is simply not made.

Start from power-up
-------------------

``make reset-start-2.0`` runs ``tests/reset_start_tb.sv`` in four states with ``rst_n`` low from
power-up and passes only when release 2.0 fails before the first edge, since its port flops are
cleared at an edge:

.. code-block:: text

   reset_start: 1 ns after power-up: hyp_ready x rsd_valid x tk_wake_ack x, expected all known and low
   reset_start: just before the first edge of clk: hyp_ready x rsd_valid x tk_wake_ack x, expected all known and low
   RESET START FAIL: 2 failures
   reset_start: release 2.0 failed before the first edge, as recorded

Under release 2.1's rules the sign-off bench fails every run on release 2.0 at the first edge,
with the same unknown ports in the four-state simulator, and at the first ``FLUSH``.

Run time
--------

The sign-off bench's simulator, built with the sign-off's options, gave these processor times, the
least of three runs each on a busy machine:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 2.0's bench (s)
     - Release 2.1's bench, released rules (s)
   * - ``workload``
     - 5.33
     - 5.97
   * - ``full_table``
     - 3.65
     - 3.91
   * - ``strobes``
     - 1.86
     - 1.85
   * - ``link``
     - 2.09
     - 2.09
   * - ``link_abort``
     - 1.28
     - 1.34
   * - ``core_reset``
     - 2.51
     - 2.52
   * - ``sample_reset``
     - 2.60
     - 2.65
   * - ``sample_stop``
     - 1.35
     - 1.36
   * - ``wake``
     - 3.26
     - 3.42
   * - ``phases``
     - 1.01
     - 1.15
   * - ``flip``
     - 1.12
     - 1.16
   * - ``saturate``
     - 1.07
     - 1.11
   * - All
     - 27.1
     - 28.5

Counted in instructions under a profiler, the new bench adds 1.6% to ``link_abort``, which has no
new case, 1.9% to ``workload`` and 2.7% to ``core_reset``. The larger differences in the table
come from the machine's load.

Not checked
-----------

* A write cut in the macro's setup window, and a port that falls a few nanoseconds before an edge
  and meets the partner's capture flop in its window, need delays. They are left to the timing
  of the reset paths.
* The bench flags every transfer at an edge with ``rst_n`` low. With delays, release 2.1 allows one
  that running logic takes, so the bench suits zero-delay simulation only.
* The two-state simulator gives ``rst_n`` no fall at time 0 from a start of zeros, so the sign-off
  bench checks the ports before the first edge only when the simulator shows that fall. The
  four-state start covers it.
* The read-back sees word 1 of five hypotheses and word 0 of four slot configurations. Other words
  are rewritten with their own values, so a fault there shows only as a changed entry.
* A strobe before ``hyp_ready`` rises may give no record. A record that it does give is judged as
  any other.
* A run stops after 25 failures. ``core_reset`` ends with 20 on release 2.0, so all of its cases
  ran.
