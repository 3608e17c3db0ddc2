Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete
cases through it. Each row below is a fault that a case showed, with the fix that the
specification now carries and the bench run or layout run that covers it. Bench runs are
named by their ``+test=`` argument (see ``tb/README.rst``).

Rows DR-17 to DR-22 come from the review of the release 1.1 plan, which adds the peak
expiry to the revised outline as an ECO. That review worked its cases against the released
1.0 RTL and its documents.

Rows DR-23 to DR-27 come from the review of the release 2.0 plans. A first plan, a faster
grade of the product revision, was withdrawn on DR-23 and replaced by the low-power
revision, which gates the clock of every SRAM port. The rows of the grade that carry over to
the low-power plan are kept.

Rows DR-28 to DR-32 come from the review of the release 2.1 plan. DR-28 is a fault of the
released RTL, in every released revision, and so is DR-32. DR-29 to DR-31 are faults of the
two structures that the first draft of the plan allowed, one that clears the ports with the
reset itself and one that resets everything at clock edges. Release 2.1 takes the structure
that avoids all of them.

Rows DR-33 to DR-40 come from the review of the release 2.2 plan, which judges release 2.1's
layout with a stronger bench and times the core reset's assertion in sign-off, as a revision
of its own.

Rows DR-41 to DR-46 come from the review of the release 2.3 plan, which adds spare cells to
release 2.2's routed layout and a stage that makes a change in the metal layers alone.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Twelve valid peaks with ``rsd_ready`` high. Slots issued one per cycle overflow the
       two-entry skid buffer, because a record is two beats and four state-table writes.
     - serious
     - A slot is issued only when the link and the state-table writer have room for the
       whole record, one record every four cycles.
     - ``full_table`` (12 peaks, ``rsd_ready`` high and toggling)
   * - DR-2
     - Millisecond 2 ended on word 1,023, so milliseconds 2 and 3 integrated 4,100 and
       4,084 samples.
     - serious
     - Boundary words 511 (split), 1,022 (end), 1,534 (split) and 2,045 (end), derived from
       sample counts.
     - ``flip`` (phase flip at a millisecond boundary, energies against the model)
   * - DR-3
     - A strobe during a results dump waited behind up to 128 dump records.
     - serious
     - A strobe pre-empts the dump at a record boundary, and the dump resumes.
     - ``strobes`` (strobe in mid-dump, latency at most 8, whole dump checked)
   * - DR-4
     - A table split into halves either limited a search to 64 hypotheses or let a write
       corrupt the running search. A refused write held ``hyp_ready`` low, so an abort
       behind it waited a whole search.
     - serious
     - One search of up to 128 hypotheses. Commands during a search are consumed and
       rejected, abort is decoded at any time, and ``hyp_ready`` falls only in reset or with
       a full input buffer.
     - ``full_table`` (128 hypotheses), ``link`` (write and abort during a search)
   * - DR-5
     - The record's carrier phase was Δt × f alone, so a signal at 0.25 cycle was reported
       at 0.
     - serious
     - A CORDIC forms θ from the peak's last I and Q before any strobe can use it, and the
       record carries θ + Δt × f.
     - ``phases`` (eight carrier phases, against the model and the true phase)
   * - DR-6
     - A core reset in mid-transfer misframed both links.
     - serious
     - ``hyp_last`` and ``rsd_last`` frame packets and records, the decoder discards words
       up to the next ``hyp_last`` after reset, and the link flops change only at edges.
     - ``core_reset`` (reset in mid-packet and mid-record, access in the first cycle after)
   * - DR-7
     - The wake handshake hung after a core reset, and a wake during a search wrote the
       banks that replay was reading.
     - serious
     - Level-based handshake that treats a high request as a wake after any reset. The
       acknowledge falls only after the request, an early fall of the request aborts the
       capture, and a wake during a search waits.
     - ``core_reset``, ``wake``
   * - DR-8
     - A sample reset or a stopped sample clock left the start count and peaks valid, so Δt
       was wrong by up to 380,000 samples with a good status.
     - serious
     - A synchronized sample-reset flag and a 32-cycle count watchdog invalidate the
       snapshot, start count and peaks. The start count crosses with the first word.
     - ``sample_reset``, ``sample_stop``
   * - DR-9
     - met4 straps across the SRAMs would short to their met4 and block their pin rows.
     - serious
     - met4 straps stop at a halo around each macro and keep off its pin rows. Over a macro,
       met5 drops through via4 onto its met4 ring.
     - Floorplan check in CI, and the sign-off grid, routing, DRC and LVS checks on the
       routed layout
   * - DR-10
     - A 34-bit energy and two 18-bit sums do not fit a two-word results entry.
     - minor
     - Energy word min(E, 2^32 − 1), which a strong signal can reach, and I and Q saturated to
       16 bits.
     - ``saturate`` (strong and weak hypothesis through a dump)
   * - DR-11
     - A second wake finds the old snapshot still valid, so it either acknowledges at once
       with samples taken before the sleep or never acknowledges.
     - serious
     - A high request with the acknowledge low is a new wake. Once any search has ended,
       the old snapshot is dropped and a capture starts.
     - ``wake`` (second wake captures afresh)
   * - DR-12
     - A capture that starts while peaks of the last search are valid changes the start
       count under them, so a later strobe computes Δt from the new snapshot. The error
       was 908.5 chips with a good status.
     - serious
     - The snapshot's start count is copied into propagation with the peaks, and Δt uses
       that copy.
     - ``wake`` (strobe after a new capture, records against the old peaks)
   * - DR-13
     - A core reset of 10 cycles, or a brief fall of the wake request, fits between two
       sample edges, so the packer continues the old capture and the new snapshot's words
       are 8,008 samples off its start count.
     - serious
     - Four-phase start handshake. After a core reset or abort the core starts no capture
       until the packer reports idle, and its synchronizer of that report resets to busy.
     - ``core_reset`` (short reset in mid-capture, then a fresh capture checked)
   * - DR-14
     - A sample clock stop or a sample reset during a search leaves the running search to
       publish peaks against a count that lost samples, about 102 chips off.
     - serious
     - Both events also abort a running search, which then publishes no peaks.
     - ``sample_stop``, ``sample_reset`` (event during a search)
   * - DR-15
     - After a core reset with idle links, the decoder discards the first good packet, and
       a receiver holding one beat of a cut record discards the next good record.
     - serious
     - The sender starts with a one-word ``NULL`` packet after each reset, and the engine
       sends a one-beat ``FLUSH`` record first.
     - ``core_reset``, ``link``
   * - DR-16
     - With ``rsd_ready`` low, 20 rejected packets need 20 status records. Storing them
       stops the decoder and blocks a later abort, dropping them hides which writes failed.
     - serious
     - One pending rejection record with the first rejected type and a saturating count.
       Later rejections merge into it, so the decoder never waits for the reseed link.
     - ``link`` (20 rejections with ``rsd_ready`` low, abort decoded behind them)
   * - DR-17
     - A snapshot is captured at S and ``SEARCH_START`` comes 1,051 s later. With the peaks'
       flag alone, publish cleared it while count − S had wrapped to about 5.7 million, so
       a strobe in the next 2.6 s gave ``OK`` records propagated over 1.4 s instead of
       1,051 s.
     - serious
     - A second flag ages the snapshot and is cleared only by a completed capture. A search
       stages it with its start count at commit, and publish loads it into the peaks' flag.
     - Unit bench ``tb/acq_expiry_tb.sv`` (``make expiry-bench``), case "search on an
       expired snapshot" (``old_snapshot``). ``make expiry-bench-base`` shows it failing on
       the 1.0 RTL (``runs/expiry_tests_base.rst``).
   * - DR-18
     - Peaks are published, the chip stops ``clk`` while the front end runs, and ``clk``
       restarts 1,051 s later. The first comparison sees an age of about 5.7 million, the
       flag never sets, and a strobe gives ``OK`` records over the elapsed time less 2^32.
     - serious
     - ``clk`` may stop for at most 2^32 − 2^24 samples (1,045.5 s) while a snapshot or
       peaks are held, or else ``rst_n`` must be asserted when it restarts. An age kept in
       the sample domain was weighed and left out.
     - The rule in :doc:`interface` (*Peak expiry*) and :doc:`integration` (*Clocks*).
       Range simulation case with ``clk`` stopped for less than the bound across 2^24
       (``make range-sim``).
   * - DR-19
     - A new flop clocked from the nearest leaf buffer lands on a gated leaf of ``u_prop``.
       On ``u_pipe_gate`` the clear at publish is lost, so fresh peaks give ``RANGE`` until
       a core reset. On ``u_live_gate`` the flag never sets.
     - serious
     - Every new flop hangs on a leaf of the ungated ``clk`` tree, and the ECO script traces
       its clock to the ``clk`` port through no gate.
     - The trace in ``flow/eco_expiry.tcl``, which stops on a gated leaf
       (``make eco-trace-selftest`` shows it failing on one). The clock window check of the ECO
       layout (``make clock-report OUTLINE=eco``) and its sign-off timing see the new flops on
       the ungated tree. Gate-level simulation of the ECO netlist runs only the sign-off
       bench, which does not reach the expiry.
   * - DR-20
     - Appending the new flop to the end of a chain adds two 2.5 mm scan nets across the
       south arm and moves the register that drives ``scan_out[c]`` to the southeast
       corner, into the port budget and the port registers' skew.
     - minor
     - Each new flop is inserted between two consecutive flops of a chain that passes next
       to it, and the chain list is updated.
     - Scan shift simulation through all nine chains of the ECO netlist
       (``make scan-sim OUTLINE=eco``). Clock window check of the port registers
       (``make clock-report OUTLINE=eco``).
   * - DR-21
     - That the ECO netlist equals the 1.0 netlist with the new flops held at 0 was a
       claim that no check made.
     - minor
     - A second sign-off configuration compares the ECO netlist with the revised outline's
       1.0 netlist by equivalence check, with both flags held at 0 through ``[[inserted]]``.
     - ``make equiv-eco-1.0``: the equivalence check proves the ECO netlist, with its three
       new registers tied low, equal to the revised outline's 1.0 netlist in functional mode,
       and refuses it with the peaks' flag tied high (``make equiv-eco-1.0-selftest``).
       ``signoff run signoff/acq_strip_eco_equiv.toml --only equiv`` passes with the flags' holds
       at stage ``layout``, where only the ECO netlist has the held pins, and fails with the
       forcing gate held at 1 (``runs/eco_equiv.rst``).
   * - DR-22
     - No sign-off bench run reaches Δt = 2^24, and the range simulation stops ``clk`` to
       get there, which is the case of DR-18.
     - minor
     - A unit bench of propagation and the wake controller drives the sample count straight
       past 2^24 and 2^32. The range simulation also crosses 2^24 with ``clk`` running.
     - The unit bench and the range simulation, both in ``make signoff``, each shown
       failing on the 1.0 RTL (``runs/expiry_tests_base.rst``)

   * - DR-23
     - A faster grade was to end every search 10% sooner. A wake is a capture of 16,368
       samples at 244.379 ns (4,000 µs), fixed by the sample clock, and a search. A full
       table is 16 passes, 436 µs at 75 MHz and 393 µs at 83.3 MHz, so a wake ends 44 µs
       (1%) sooner.
     - serious
     - The grade is withdrawn. Release 2.0 cuts the energy of a wake instead, since each
       SRAM clock pin draws its energy on every edge whether its port is selected or not.
     - The power goal of ``acq-lp`` at the workload in its whole recording run
       (``runs/signoff_records_2.0.rst``), and the energy of one wake before and after
       (``make wake-energy``, ``runs/wake_energy.rst``)
   * - DR-24
     - Tying port 1 of the snapshot banks to a constant clock makes ``clk1`` of ``u_snap0``
       to ``u_snap3`` a constant where release 1.1 has ``clk``, so no equivalence check can
       pair the two.
     - serious
     - Port 1 of each snapshot bank gets its own gate with its enable held inactive and
       ``scan_en`` as its test enable. Held open, it passes ``clk`` as release 1.1 does.
     - ``make equiv-lp-open``: the equivalence check proves the synthesized 2.0 netlist,
       all 14 SRAM gates held open, equal to the ECO revision's RTL, and refuses it with the
       gate of ``u_res`` port 0 left working (``make equiv-lp-open-selftest``). Both run in
       ``make signoff``, the first also in CI.
   * - DR-25
     - A gate left always open on port 0 of ``u_res`` costs 2.07 mW, yet the equivalence
       with the gates held open, the bench, an assertion that the gate opens in every
       selected cycle and the power goal all pass. Two gate outputs swapped pass all but the
       bench's dumps.
     - serious
     - A gate-level check on the final netlist counts the rising edges at every macro clock
       pin in the workload run and requires exactly one in each cycle that selects the port
       and none in any other, outside shift.
     - ``make clock-pin-check OUTLINE=lp``, which fails on a copy of the netlist with the
       gate of ``u_res`` port 0 held open and on one with the outputs of two gates swapped
       (``make clock-pin-check-selftest``); both are faults of ``acq-lp``
       (``sram_gate_open``, ``sram_gates_swapped``)
   * - DR-26
     - The plan said an early macro clock shows as hold at the macro's inputs. A late macro
       pin, delayed by its gate, costs hold at its inputs and the half-cycle read, and an
       early one costs setup at its inputs. The gate's own clock pin is earlier than the
       macro's by the gate's delay, so its enable has less time than ``csb``.
     - minor
     - The tree brings each gated macro pin no later than its capture registers. Each
       enable comes from the select register where one exists, and each gate's
       clock-gating check is reported as its own item.
     - The clock tree stage's report of each macro pin against its capture registers
       (``runs/lp_layout.rst``), and the sign-off timing run of ``acq-lp`` with the gating
       checks and the worst macro input hold and half-cycle read paths
       (``runs/signoff_records_2.0.rst``)
   * - DR-27
     - With the testbench locked, a new mutant survivor in the changed wrappers cannot get a
       new test in the sign-off bench, and an extra bench does not count at a release.
     - minor
     - The mutant bar is judged with the locked bench alone. The ECO revision's survivors
       carry over and leave the draw open. A new survivor is listed with its cause and gets
       a test in a bench of its own.
     - The whole recording run of ``acq-lp``, with the draw's survivors in
       ``signoff/pending`` and ``tb/README.rst``
   * - DR-28
     - ``rsd_valid`` high with beat 0 of a ``RESEED`` record and ``rsd_ready`` high, and
       ``rst_n`` falls between two edges. The held beat 1 is cleared at once, but ``rsd_valid``
       only at the next edge, at which the receiver takes beat 0. The one-beat ``FLUSH`` after
       the release then completes the record at a receiver that does not see ``rst_n``, which
       keeps a ``RESEED`` record with status ``OK``, a true code and carrier phase, and carrier
       frequency 0 and epoch 0. Beat 1 held back by ``rsd_ready`` low gives the same. A
       hypothesis word offered at the first edge of reset is taken and then dropped.
     - serious
     - ``FLUSH`` has two beats with ``rsd_last`` low on the first, and the receiver discards a
       cut record. The reset clears the ports at once and the logic one edge later. Releases
       1.0 to 2.0 carry the fault as an erratum.
     - ``make reset-cases``: release 2.1's sign-off bench with a receiver that never sees
       ``rst_n``, with records of each type cut by a core reset and a hypothesis word offered
       at the first edge of reset. ``make reset-cases-2.0`` shows them failing on
       release 2.0's RTL (``runs/reset_cases_2.0.rst``). ``make reset-cases`` also fails on the
       faults of ``acq-lp-eco`` that restore the one-beat ``FLUSH``
       (``tests/faults/lp_eco_one_beat_flush.patch``) and leave the ready port open at the first
       edge of reset (``tests/faults/lp_eco_open_port.patch``).
   * - DR-29
     - With the ports cleared by the reset itself, ``rst_n`` falls 5 ns before an edge.
       ``hyp_ready`` falls about 3 ns before the edge, inside the sender's 6.7 ns budget, so the
       sender counts its word as taken while the logic behind the port is already in reset. The
       south link does the same. No RTL test sees it, since the RTL clear has no delay.
     - serious
     - The logic behind the ports is reset one edge after the ports are cleared, so a transfer
       that a partner completes at that edge is taken by running logic. The chip asserts
       ``rst_n`` from a flop on ``clk``, and the constraints time ``rst_n`` to the port pins
       against the ports' budgets.
     - ``make reset-timing OUTLINE=lp_eco``, which times ``rst_n`` to the three ports through
       the clears at both corners, and ``make reset-timing-selftest``, which fails it with
       ``rst_n`` 4 ns late. The bench's word offered at the first edge of reset
       (``core_reset``), which must not be transferred. The sign-off's own timing does not
       carry these paths, since it follows no clear arc; a timing run of the sign-off with the
       clear arcs followed met them by more (``runs/lp_eco_clear_arcs.rst``), and the paths
       that it found through the logic's clears have no proof yet that would make them false.
   * - DR-30
     - With the reset taking effect only at clock edges through the synchronizer, the ports
       are undefined for two or three edges after power-up. A receiver already running can
       take a beat with ``rsd_last`` low and then one with ``rsd_last`` high, and so complete a
       record of any type and status.
     - serious
     - The valid and ready flops of the ports are cleared by the synchronizer's asynchronous
       assertion, so they are known and low from power-up.
     - ``make reset-start``: a four-state start with ``rst_n`` low from power-up
       (``tests/reset_start_tb.sv``), in which the ports must be known and low before the
       first edge. ``make reset-start-2.0`` shows release 2.0 failing before the first edge
       (``runs/reset_cases_2.0.rst``).
   * - DR-31
     - With the reset taking effect only at clock edges, a reset asserted while ``clk`` is
       stopped and released as it restarts never resets the logic. ``expired`` and the wrapped
       Δt of a long stop survive, and a strobe then gives ``OK`` records over Δt − 2^32, so the
       remedy of release 1.1 no longer works.
     - serious
     - The synchronizer's asynchronous assertion holds its output low through the stop, so the
       logic is reset at the first edge after the restart, even after a pulse that ended while
       ``clk`` was stopped.
     - Bench case in ``wake``: ``rst_n`` pulsed low for 20 periods while ``clk`` is stopped,
       with a word offered through the stop. The ports must be low 1 ns after the fall, and
       after the restart a strobe must give ``NO_PEAK`` and a dump ``NO_RESULTS``.
   * - DR-32
     - The registers that select an SRAM for a write are cleared at once when ``rst_n`` falls.
       A reset that falls just before an edge during a hypothesis table or slot configuration
       write changes the select, and in release 2.0 the gate's enable, in the setup window of
       the macro and of the latch. The entry can be left undefined, although a core reset keeps
       both tables. The released revisions have it.
     - minor
     - With the logic reset at a clock edge, the selects change only after an edge, on timed
       paths. Releases 1.0 to 2.0 carry the fault as an erratum, and with them both tables must
       be written again after a core reset.
     - Bench cases in ``core_reset`` with a reset during a hypothesis table write and during a
       slot configuration write, at the offsets that :doc:`specification` gives under *Core
       reset*, with both tables read back. ``make reset-timing OUTLINE=lp_eco``, which times the paths from the reset
       stage to every SRAM input and gate enable for setup and hold at both corners.

   * - DR-33
     - Every ``clk`` flop is on a scan chain, the reset stage among them, so a scan-mode
       selection sits between the stage and the logic's clears. A proof that allows only
       buffers and inverters on the clear's route rejects every endpoint, and one that allows
       any cell accepts a clear that another source can assert.
     - serious
     - The proof allows the scan-mode selection alone, and requires it to pass the reset's
       source with ``test_mode`` and ``scan_en`` at their functional values.
     - ``make reset-exceptions`` proves every excepted endpoint from the final netlist of
       release 2.2 and writes the exceptions, and ``make reset-exceptions-check`` checks the
       committed file. ``make reset-exceptions-selftest`` fails on a netlist whose selection
       has an extra input and on one where an endpoint's clear comes from elsewhere.
   * - DR-34
     - A path from the reset stage to one of the logic's clock gate enables misses at the
       edge after the stage falls. The gate's latch can then put out a runt pulse, and the
       registers behind it without a clear, whose data paths pass through no clear, are on
       no missing path, so a run that makes only the endpoints unknown passes while the chip
       corrupts them.
     - serious
     - No exception may end at a clock gate's enable, the logic's own gates included. A
       miss there is fixed by an ECO or an RTL change with its reason.
     - The 14 gate-enable paths that missed by up to 1.65 ns are fixed by the ECO of
       ``runs/lp_eco2_layout.rst`` (worst +0.288 ns at ss). The sign-off timing of ``acq-lp-eco2`` with the clear
       arcs followed, with the worst gate-enable paths in its record
       (``runs/signoff_records_2.2.rst``). The proof script refuses an exception that ends
       at a gate's enable.
   * - DR-35
     - A select register of a table write clears after the stage falls and must reach the
       macro's ``csb`` and its gate's enable before the next edge. If one missed, it could
       only be excepted as a register without a clear, and a model that skips a write on
       unknown controls would pass the read-back while the macro writes a corrupt word into
       a table that a core reset keeps.
     - serious
     - No exception may end at a port, an SRAM pin or an SRAM gate's enable. The bench's
       SRAM model corrupts the addressed word, or every word on an unknown address, when a
       control is unknown at an edge.
     - The fault ``sram_exception`` of ``acq-lp-eco2``, an exception ending at an SRAM pin,
       which ``make reset-exceptions-check`` rejects. ``make reset-xinject``, the four-state
       run with release 2.2's corrupting SRAM models, and ``make sram-model-x``, which shows
       the models spoiling a word on each unknown control. The reset stage's paths to the
       SRAM pins meet by +0.369 ns at ss in the recording run.
   * - DR-36
     - ``rst_n`` arrives 0 to 1.0 ns after the edge. Timed with 1.0 ns alone, the
       synchronizer's clear to the reset stage's input is held 1.0 ns too kindly at the fast
       corner, and the stage, which drives every clear of the logic, can sample a changing
       input.
     - minor
     - ``rst_n`` gets ``input_ns = [0.0, 1.0]`` in ``func`` in the configuration's port
       table, so its path through the synchronizer's clear to the stage is timed for setup
       and for hold.
     - The sign-off timing of ``acq-lp-eco2``, with that path's setup and hold slack in its
       record (``runs/signoff_records_2.2.rst``): +9.617 ns setup at ss, and the stage's
       worst hold +0.215 ns at ff.
   * - DR-37
     - Changing ``acq-lp-eco``'s bench, constraints and port table in place stops ``make
       signoff`` from rebuilding release 2.1's hand-off and verdict, and an ECO on 2.1's
       database would be counted against bounds from 2.1's own trial, on release 2.0's
       database.
     - serious
     - Release 2.2 has its own configuration, ``acq-lp-eco2``, with its own locked limits, a
       ``[frozen]`` table from release 2.1's routed database, patches on 2.1's copies, and
       bounds from its own trial. ``make signoff`` judges six revisions.
     - ``signoff/acq_lp_eco2.toml``, ``lp_eco2/*.patch`` and ``make lp-eco2-src``, with the
       bounds of the trial of ``runs/lp_eco2_layout.rst``. The release run of ``make
       signoff`` at ``5996db1`` judged the six revisions; release 2.1 ended there as at its
       own release (``runs/release_2.2.rst``).
   * - DR-38
     - The plan counted six survivors against 25 of 30 caught, which leaves five. With six,
       one new kill would not reach the bar, and a survivor that stays listed contradicted a
       plan that required a pass.
     - minor
     - The survivors are counted from the draw report. A bar missed after three
       well-founded attempts stays in the pending list with its best figure and cause.
     - The draw of ``acq-lp-eco2`` in its whole recording run catches 26 of 30 and 19 of 20
       (``runs/signoff_records_2.2.rst``), with its survivors in ``tb/README.rst``.
       Release 2.1's draw leaves five survivors of the 30 drawn over all modules and one of
       the 20 in control logic, and the bench's guide and the pending list now say so.
   * - DR-39
     - The age check's surviving term delays the flag by an amount that depends on the start
       count. From a rounded start count the delay can be zero, so a crossing check passes on
       the mutant.
     - minor
     - The crossing is run from at least two start counts, one giving the largest delay, and
       the guide shows that the check kills the mutant.
     - No case of the sign-off bench, which stays a listed survivor. The delay is
       256 − S[7:0] samples for a start count S, so a rounded start count gives the largest,
       256 samples. The bench cannot reach the crossing in its time: 70 to 80 s of Verilator
       on the RTL against 40 s for all twelve runs, and about 5,600 s on the netlist. Nor
       would the crossing show the term at a port, since the propagation's own range check
       gives ``RANGE`` there whatever the flag says (two scratch runs, from S = 256 and
       S = 64, gave the same records on the RTL and on the mutant). ``tb/README.rst`` gives the
       figures, and the expiry's unit bench (``threshold``) catches the term at the limit.
   * - DR-40
     - Exceptions written from the reset's source to a proved endpoint also cut ordinary
       paths from the stage to it, such as a first-cycle flag that starts ``FLUSH``, which
       are real.
     - minor
     - Each exception runs through the clear pins that launch it, and the script rejects one
       without them.
     - ``make reset-exceptions-selftest`` with an exception that has no clear pin, which
       must fail.
   * - DR-41
     - A spare placed on fill sites of the routed layout lands under release 2.2's met1
       wires. ``sdfrtp_2`` carries met1 obstructions and a met1 clear pin across most of the
       cell and ``xor2_2`` a met1 pin, so a wire over those sites shorts, and an input whose
       access points all lie under met1 cannot be tied.
     - serious
     - A spare takes a window only where no routed met1 wire, via or patch of a signal net,
       grown by that net's spacing, crosses the cell between its rails, with a free fill
       site on each side. A group that finds no window moves.
     - The spare ECO's trial, which is release 2.3's layout, routed the 49 tie nets with no
       router violation and moved no other net (``runs/lp_eco3_layout.rst``). DRC and LVS of
       ``acq-lp-eco3`` in its recording run (``runs/signoff_records_2.3.rst``).
   * - DR-42
     - A planted ``q <= a & b`` into a register without a clear synthesizes to ``and2`` and a
       flop without a clear, neither a spare function, and forcing it onto a flop whose
       clear is on the reset tree makes it clear on reset where the RTL does not.
     - serious
     - The stage synthesizes the changed cone onto the spare functions alone, drive
       strengths free, and maps a register without a clear onto a spare flop whose clear is
       tied to the group's high tie.
     - ``make eco-metal-test``, whose planted change has a register with a clear and one
       without, and the equivalence of its result with the patched RTL
       (``runs/eco_metal_test.rst``).
   * - DR-43
     - The nearest branch of the reset tree beside the south pins is the synchronizer output
       that clears the port registers, and in the capture unit it can be the core tree for a
       sample-domain register. The path from the reset stage through a new clear is also in
       no exception and can miss by up to 5 ns.
     - serious
     - A new clear comes from the net that clears the registers beside it in the same unit
       and reset domain. The stage refuses a connection from another clock's or reset's
       tree or from the port registers' clear, and it runs release 2.2's reset proof and
       exception generator on the new netlist before timing.
     - ``make eco-metal-test``, with timing at both corners in both modes with the reset's
       assertion followed (``runs/eco_metal_test.rst``).
   * - DR-44
     - A spare with an input left unconnected passes every check of the plan. LVS matches a
       floating input on both sides, equivalence has no compare point for an output that
       drives nothing, and timing, power, scan and the four-state run never see it. In
       silicon a floating gate can draw static current.
     - serious
     - The spares check reads the final netlist and DEF: every input of an unused spare on
       its group's tie net, every input of a used spare on a driven net, no unused spare
       output loaded, and the planned mix and count.
     - The fault ``spare_input_open`` of ``acq-lp-eco3``, which the spares check must fail;
       ``make spares-check`` and its selftest (five bad copies) in the release run's steps
       and in the metal-only stage's test.
   * - DR-45
     - A spare ``dfrtp_2`` has no scan pins, so every register that a metal-only change adds
       leaves full scan, and the stage's test never shifts.
     - minor
     - Spare flops are ``sdfrtp_2`` with scan data and enable tied low. The stage joins a
       used one to the nearest chain of its clock and writes the chain list again.
     - Scan shift through the changed chains in ``make eco-metal-test``
       (``runs/eco_metal_test.rst``).
   * - DR-46
     - Every connection to an ``li1`` pin lands through a via whose definition carries a small
       ``li1`` rectangle, so a shape-by-shape ``li1`` comparison fails every valid change, and
       a check that lets met5 and ``via4`` change lets the chip's grid and the supply pins
       move.
     - minor
     - The metal-only check compares the merged geometry of every layer up to and including
       ``li1``, whose difference must be empty, and requires met5 and ``via4`` identical.
     - ``make metal-only-check-selftest``: the start and a result with a via landing inside
       a pin and a new met2 wire pass, and a moved cell, an added cell, an ``li1`` shape
       outside the cells' own and a changed met5 shape each fail. The fault
       ``eco_cell_moved`` of ``acq-lp-eco3``.

The review of the release 2.3 plan put a group at about 134 µm². As laid, a group takes 146 µm²
(7,173 µm² for the 49), which raises the sized utilization of the kept outline by 0.14 points to
47.31%. The spares' power in the workload run is 2.6 nW at the typical corner, all leakage. The
metal-only stage's test also found that its change, whose new register shares a clear net with
the live peaks' clock gate, moved the worst setup path to that gate's enable (+0.132 ns against
+0.146 ns), so a later change on that net needs its timing run again.

The review also read the 11 paths from ``smp_rst_n`` as crossings into the core domain. They
end at the sample domain's packer count, which ``smp_rst_n`` itself clears, so they are
proved as endpoints cleared by the same reset, the sample reset's synchronizer. Release 2.2
excepts every path from ``smp_rst_n`` through the packer's clears to a register that the
sample reset clears, so that its timing models can leave those clears out.

The plan asked for one exception for each endpoint. With 1,920 of them the sign-off's check
of the exceptions did not finish in an hour, because the timer carries a state for each
exception through the clear tree. The file therefore holds one exception for each reset and
kind of proof, three in all, each through the proved clear pins to the proved endpoints with
a proof line for each endpoint right above it, and ``make reset-exceptions-check`` checks
every line. The meaning is the same, since an endpoint's proof does not depend on which
proved clear launched the path.

The bench written for DR-28 to DR-32 also found a fault that the review did not. In every
released revision a strobe sampled 2 to 5 edges after the release of a core reset gives a
``NO_PEAK`` record with epoch 0, because the core's copy of the sample count has not yet come
through its synchronizer again (``runs/reset_cases_2.0.rst``). Release 2.1 holds off the
strobe and the link until the count is valid, as :doc:`specification` gives under *Core
reset*, and ``make reset-cases`` checks strobes sampled 0 to 7 edges after the release.

Two points of the first review were budget notes rather than faults. The cell estimate of about
3,700 cells a lane is settled by the first synthesis, which sets ``LANES``. The estimate of
5 to 6 ns of clock insertion from a north-edge clock pin to the far corner of the L is met
by balancing the port registers on every edge within the sign-off window.
