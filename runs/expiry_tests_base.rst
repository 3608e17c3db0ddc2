Expiry tests on the release 1.0 RTL
===================================

The tests of the peak expiry were written before the patch and run on the RTL of release 1.0,
which both outlines of that release carry. Each must fail there, in the way that the erratum
describes, and pass on the patched copy. The runs were made at commit ``ed3702e``, whose
``rtl/`` is the release 1.0 RTL.

Unit bench
----------

``make expiry-bench-base`` runs ``tb/acq_expiry_tb.sv`` on the 1.0 RTL with the harness of
1.0, whose flag probes read 0, and passes only when the bench ends in ``BENCH FAIL`` with
wrong records in the wrapped window and for the old snapshot and in no other case. Seven of
the eight cases fail. Five of them fail only on flag checks, since the flags do not exist in
1.0; ``wrapped`` and ``old_snapshot`` fail on the records themselves.

.. code-block:: text

   expiry: case limit FAIL (31 checks, 2 failed)
   expiry: case wrapped FAIL (42 checks, 9 failed)
   expiry: case mid_job FAIL (37 checks, 1 failed)
   expiry: case fresh_peaks FAIL (45 checks, 2 failed)
   expiry: case old_snapshot FAIL (25 checks, 11 failed)
   expiry: case sample_fault FAIL (33 checks, 2 failed)
   expiry: case core_reset FAIL (36 checks, 2 failed)
   expiry: case strobe_after_reset PASS (55 checks)
   BENCH FAIL
   expiry: FAIL wrapped: port: 2^32 + 1,000: 3 records, 1 expected
   expiry: FAIL old_snapshot: port: at once: 3 records, 1 expected

In the wrapped window, at Δt = 2^32 + 1,000, the 1.0 RTL gives three ``OK`` records
propagated over 1,000 samples where one ``RANGE`` record is due. On a snapshot 2^32 +
5,730,000 samples old it gives ``OK`` records propagated over 5,730,168 samples (DR-17).

Range simulation
----------------

``make range-sim-erratum`` runs the two new cases of ``tb/acq_range_tb.sv`` on the whole
1.0 design and passes only when the strobes in the wrapped window give exactly the 1.0
model's ``OK`` records and every other strobe follows the rule.

.. code-block:: text

   range_sim: erratum seen: running strobe 3 at dt 2^32 + 1000 gave 5 OK records, propagated over 1000 samples
   range_sim: erratum seen: stopped strobe 3 at dt 2^32 + 15728640 gave 5 OK records, propagated over 15728640 samples
   range_sim: passed, the erratum in running, stopped

The ``running`` case crosses Δt = 2^24 with ``clk`` running (DR-22), and the ``stopped``
case crosses it with ``clk`` stopped for 2^24 + 2^20 samples, less than the bound (DR-18).
Both give ``RANGE`` on 1.0 at Δt just past 2^24, as they must, and ``OK`` in the wrapped
window. The bench deposits the sample count forward in 512 steps of 2^23 to stand for the
1,049 s between, with the core's count checked against the packer's after each step.

On the patched copy
-------------------

The same benches pass on the patched copy: ``make expiry-bench`` with every case passing,
``make range-sim`` with the base case unchanged (21 strobes, 73 records against the model)
and ``RANGE`` at every strobe of the two new cases. Two faults planted in the patch, the
1.0 comparison and a flag that never clears, each fail ``make expiry-bench`` in the
sign-off configuration's fault check.

Not run
-------

The new cases run on the RTL only. The unit bench cannot run on the flat netlist of the ECO,
and the sign-off bench's gate-level runs do not reach the expiry.
