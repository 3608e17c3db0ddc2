Equivalence of the revised outline with the base
================================================

The revised outline takes the base's scan-stitched netlist unchanged, so its final netlist is
proved against that netlist and not only against the RTL. The proof runs with ``make
equiv-strip`` on a build of both outlines from the working copy at about commit
``64b78eb``.

Both netlists hold the same nine chains, so the job keeps every port, scan ports included,
holds no input at a constant and pairs the registers one to one by name. That is stricter than
the proof against the RTL, which holds ``scan_en`` at 0 and leaves the registers free. The
result was::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
  register by register, assuming control_rule: off (glitches on clocks and resets are not
  looked for); boxes, compared at their pins alone: 7; cells of the candidate that only load a
  net let off: 81

The cells that only load a net are antenna diodes. The proof took about 2 s. A copy of the
netlist with its first ``and2_1`` turned into an ``or2_1`` gave ``NOT-EQUIVALENT (exit 1)`` in
8 s (``make equiv-strip-selftest``), so the check can fail.

The sign-off command's frozen check, on the same build, then found 550 cones that timing
repair had rebuilt in the revised outline, although the proof above holds. The frozen rule
allows only sizes, buffers, inverter pairs, cloned gates and swaps of like pins, so the
revised outline's repair now rebuilds no logic (commit ``ee644ee``), and its frozen check
passes.

.. list-table::
   :header-rows: 1

   * - Check on the revised outline
     - Before ``ee644ee``
     - After
   * - Netlist proof against the base (equivalence checker, registers paired)
     - equivalent
     - equivalent
   * - Frozen logic (sign-off command)
     - 550 changed cones
     - pass
   * - Frozen pins and pin order, 67 south pins excepted
     - pass
     - pass
