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
gate, and the three flops after the new ones in the chain, through their scan inputs. All four
forms gave the hold ``stage = "synthesis"``, which tells the check that the 1.0 netlist has the
held pins too. It lacks them, and at that stage the check cannot pair the registers behind
them.

Stage of the hold
-----------------

The configuration now has two ``[[inserted]]`` entries. The first holds ``scan_en`` at 0 at
stage ``synthesis``, because both netlists carry the scan chains. The second holds input ``C``
of the forcing gate and the three ``SCD`` pins at 0 at stage ``layout``, because only the ECO's
netlist has them. With the same pins held, the check passes on the ECO layout rebuilt from
commit ``be0f0c3``:

.. list-table::
   :header-rows: 1

   * - Hold
     - Registers
     - Result
   * - One entry at stage ``synthesis``
     - 4 of 11,789 differ, 3 without a partner
     - Open, 64 s
   * - Scan at stage ``synthesis``, the ECO's pins at stage ``layout``
     - 11,789 of 11,789 proved
     - Pass, 36 s
   * - As above, with input ``C`` of the forcing gate held at 1
     - ``u_prop.delta[24]`` differs
     - Fail (exit 1), 60 s

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 36 s
         note: compared only with eco_expiry_force/C = 0, u_prop.entry[0][21]$_DFFE_PP_/SCD = 0, u_prop.live_start[6]$_DFFE_PP0P_/SCD = 0, u_prop.staged_start[26]$_DFFE_PP0P_/SCD = 0

The failing run shows that the hold is applied and that the check sees the forced bit, so the
comparison is no longer open. ``make equiv-eco-1.0`` stays as a second proof: the equivalence
check takes the three new registers out of a copy of the ECO's netlist, ties their outputs to 0,
and compares every port and register of the two netlists in functional mode.

The check proves them equal, register by register, with ``scan_en`` held at 0 (exit 0).

``make equiv-eco-1.0-selftest`` ties the peaks' flag to 1 instead, and the check refuses it
(exit 1). With the flag left in and no tie, it cannot pair the
registers either and gives no answer (exit 2).
