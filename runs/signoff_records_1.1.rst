Recording runs of release 1.1
=============================

Before the release run, each revision whose figures were new or came from a partial run was
recorded in a whole sign-off run of its own with ``--record``, one run at a time, on the
layouts that ``make`` built from the sources in ``build/``. ``runs/signoff.csv`` holds
their figures, which the release runs compare within 2%.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, started, time
     - Verdict
   * - ``make record-base`` (``signoff run --record signoff/acq.toml``), whole
     - ``1c964a1``, 07:09, 39 min
     - ``SIGNOFF PASS acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
   * - ``make record-eco`` (``signoff run --record signoff/acq_strip_eco.toml``), whole
     - ``1c964a1``, 07:52, 30 min
     - ``SIGNOFF OPEN acq-strip-eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record``

The revised outline keeps its row from the whole recording run of release 1.0 at
``d50ed8c``, since nothing that it reads has changed.

The base
--------

The base's whole run wrote the same 16 figures that its partial run of release 1.0 had
written, to the last digit, so ``runs/signoff.csv`` did not change. Its worst paths are
those of ``runs/signoff_d50ed8c.rst``, at the same slacks: +0.867 ns of setup in ``func``
within lane 6, +0.848 ns in ``shift`` on the reset bypass from ``rst_n``, and +0.033 ns of
hold in the replay unit. It ran beside partial runs of the ECO configuration
(``--only bench,coverage,mutants,gatesim,rtl,size``) for its first 25 minutes.

The ECO revision
----------------

Its worst paths are those of the revised outline at release 1.0, at the same slacks, and
``runs/signoff_d50ed8c.rst`` tells what limits each. The ECO's own paths are not among
them: its cones kept 1.5 ns of setup on the router's wires in the ECO stage.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Startpoint
     - Endpoint
   * - Setup 1, func, ss_100C_1v60
     - 0.516 ns
     - ``u_prop.freq_part2[2]`` (``u_prop``)
     - ``u_prop.carrier2[15]`` (``u_prop``)
   * - Setup 2, func, ss_100C_1v60
     - 0.534 ns
     - ``u_lane[3].u_core.u_squarer.multiplier[0]`` (``u_lane[3]``)
     - ``u_lane[3].u_core.u_squarer.quarter_low[15]`` (``u_lane[3]``)
   * - Setup 3, func, ss_100C_1v60
     - 0.551 ns
     - ``u_lane[5].u_core.u_squarer.multiplicand[16]`` (``u_lane[5]``)
     - ``u_lane[5].u_core.u_squarer.quarter_high[15]`` (``u_lane[5]``)
   * - Setup, shift, ss_100C_1v60
     - 3.787 ns
     - port ``rst_n``
     - ``u_rsd_out.rsd_data[21]`` (``u_rsd_out``)
   * - Hold, func, ff_n40C_1v95
     - 0.073 ns
     - ``u_prop.g_staging[10].peak[14]`` (``u_prop``)
     - ``u_prop.live[10][14]`` (``u_prop``)

The frozen check found no change to the pins, the pin order, the outline or the
placement (4 of 4), with 246 cells added and none removed, resized or moved; it counts no
fill cell. The faults check planted the three faults of the configuration in copies of the
project, and the unit bench failed on each.

The goals of the run:

.. list-table::
   :header-rows: 1

   * - Goal
     - Status
     - Figure
     - Bar
   * - macro_area_um2
     - PASS
     - 1,804,117.47
     - at least 1.804e+06
   * - bench_pass_cycles
     - PASS
     - 2,046
     - at most 2046
   * - bench_max_epoch_latency
     - PASS
     - 7
     - at most 8
   * - die_area_um2
     - PASS
     - 6,091,642.37
     - at most 6.766e+06
   * - cells_added
     - PASS
     - 246
     - at most 572
   * - nets_rerouted
     - PASS
     - 443
     - at most 732

The verdict, from ``report.json`` and the last line of the run's log:

.. code-block:: text

   report.json  verdict OPEN (acq-strip-eco, sign-off 1.6d)
                30 checks passed
                n/a: rebuilt, levels, record
                open: mutants
                  mutants/all: fail 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); see /var/cache/acq-build/signoff/acq_strip_eco_record/mutants/mutants.csv
   SIGNOFF OPEN acq-strip-eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record

The only open item is the mutant draw. Its fifth survivor is in the wake controller's age
check (``signoff/pending``, ``tb/README.rst``).
