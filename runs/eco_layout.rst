Peak expiry ECO on the revised outline
======================================

The ECO stage (``flow/eco_expiry.tcl``) reads the revised outline's routed database of
release 1.0 and adds the cones of the three new registers, copied from the resynthesized
patched copy (``scripts/eco_cones.py``), with two gates that force bit 24 of the job's
elapsed count. Its first layouts missed setup on the new paths, which decided how the age is
compared and how the new cells are repaired. Each run below took about 15 s with 8 threads,
the final stage, GDS and picture included.

First run: the resynthesized subtraction
----------------------------------------

The first patch compared ``(count − start)[31:24]`` with zero, which synthesis maps to a
ripple of full adders. The cones held 219 cells, and the ECO's new paths missed setup at
the slow corner:

.. code-block:: text

   ECO: routed, new paths: setup -4.121 ns, hold 0.330 ns

The worst path ran from ``u_prop.live_start[1]`` through eight ``fa_1`` full adders of
about 0.95 ns each at the slow corner, then four gates, into ``u_prop.expired``: 15.9 ns of
data against a period of 13.3 ns.

Repair of the new paths, with every cell of 1.0 held as it stood, then reached +0.925 ns
at the cells' aims but lost it again at legal placement, because the cells went back to the
aims from before the repair. The stage now aims each cell where the repair left it. The
chain of full adders still left the routed paths at −1.8 ns.

The fix: an age check without a carry chain
-------------------------------------------

The patch compares the age in ``rtl/acq_age_check.sv`` of the patched copy: the low 24
bits in groups of four joined in a tree give the borrow, and the top byte of the count must
equal the start's top byte, or that plus one when there is a borrow. It has the same
function as the subtraction, so the bench, the model and the equivalence need no change.

.. list-table::
   :header-rows: 1

   * - Run
     - Cones
     - New paths, setup at the aims, repaired, placed, routed (ns)
     - Final stage, func ss setup / ff hold (ns)
   * - Subtraction
     - 219 cells
     - −3.900, +0.925, −1.398, −1.818
     - not run
   * - Age check without a carry chain
     - 242 cells
     - +2.323, +2.886, +2.308, +1.536
     - +0.316 / +0.080 (1.0: +0.315 / +0.080)

The final layout holds 46,906 cells without taps and fill, 246 more than release 1.0. They
were placed 3.2 um from their aims on average and 16.6 um at most, on 383 fill cells that
gave way and were replaced by 537 smaller ones around them. 398 nets were routed again, the
router found no violation, and no antenna rule is broken. The new flops hang on
``clknet_leaf_143_clk`` and ``clknet_leaf_113_clk``, 11 buffers from ``clk`` through no
gate, and sit in chain 0 between flops of the propagation unit.

Padding
-------

One run stopped at ``check_placement`` with a padding failure: a new ``o21ai_0`` one site
from an old one. Padded masters now keep their own padding plus one fill site from the end
of a run of fill, as the flow's own placement does.

Equivalence
-----------

The ECO's final netlist is proved equal to the resynthesized copy by the sign-off command's
``equiv`` check (6 of 6 items) in a partial run before the recording run.
``runs/eco_equiv.rst`` gives the comparison with release 1.0.
