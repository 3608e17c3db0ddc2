ECO revision against release 1.0
================================

With its three new registers held at 0, the ECO's netlist must equal the revised outline's
final netlist of release 1.0 (DR-21). ``signoff/acq_strip_eco_equiv.toml`` runs the sign-off
command's ``equiv`` check on that pair, with the hold through ``[[inserted]]``. Four forms of
the hold were tried on the layout of commit ``ed3702e``, each in a run of about a minute:

.. list-table::
   :header-rows: 1

   * - Held at 0
     - Result
   * - The new registers' ``Q`` pins
     - Refused: the hold names only input ports and input pins
   * - Their ``D`` pins
     - 4 of 11,789 registers unmatched
   * - Their ``RESET_B`` pins, which keeps them in reset
     - The same 4 unmatched
   * - Input ``C`` of the gate that forces bit 24, and the ``SCD`` pins of the three flops
       that follow the new ones in chain 0 (every scan flop's ``SCD``, in another run)
     - The same 4 unmatched

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 56 s
         fail registers: 4 of 11789 registers' next states differ from the synthesised netlist: u_prop.delta[24], u_prop.entry[0][21], u_prop.live_start[6], u_prop.staged_start[26]
         note: 3 registers of the final netlist have no partner: u_prop.expired, u_prop.staged_expired, u_seq.u_wake.snapshot_expired

The four registers are the ones that a new register feeds: ``delta[24]`` through the forcing
gate, and the three flops after the new ones in the chain, through their scan inputs. Holding
those inputs at 0 does not change the result, so the check cannot pair a register whose
inputs include a register that the reference lacks. This stays open in ``signoff/pending``
as a fault of the command, and ``make equiv-eco-1.0`` stands in: the equivalence check
takes the three new registers out of a copy of the ECO's netlist, ties their outputs to 0,
and compares every port and register of the two netlists in functional mode.

The check proves them equal, register by register, with ``scan_en`` held at 0 (exit 0).

``make equiv-eco-1.0-selftest`` ties the peaks' flag to 1 instead, and the check refuses it
(exit 1). With the flag left in and no tie, it cannot pair the
registers either and gives no answer (exit 2).
