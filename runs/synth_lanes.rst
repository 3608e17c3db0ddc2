Lane count from the first synthesis
===================================

The first synthesis of the whole block at ten lanes gave 47,556 cells, of which 13,153 are
registers. One lane synthesized alone is 2,934 cells, so everything outside the lanes is
about 18,200 cells. The plan allows 8 to 12 lanes and sizes the block at about 39,000 cells.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Registers
     - Worst slack (ns)
   * - 10 (commit e7366c8)
     - 47,556
     - 13,153
     - −2.26
   * - 8 (commit 3757d31)
     - 41,878
     - 11,789
     - −1.85

Eight lanes come nearest the estimate, so ``LANES`` is 8. A full table of 128 hypotheses
then takes 16 passes instead of 13, and the pass count in the sequencer and the replay unit
was widened to 5 bits. The slack figures come from synthesis with ideal clocks and wires
estimated by fan-out, before any repair, so they only rank paths. The worst path at eight
lanes runs from the propagation's Δt register into its partial products, and the lane's
coherent accumulator follows.

Synthesis at the slow corner estimates the layout at 2,299,899 µm², of which the seven
SRAMs are 1,804,126 µm². Scan flops, taps and repair buffers come on top at placement.
