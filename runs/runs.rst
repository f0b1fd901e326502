Runs
====

One row for each run that decided something. Timing is setup WNS and TNS at
SS in func mode and hold WNS at FF, in ps; area is standard-cell area over
the core in um2. A record of each run stands beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - trial synthesis
     - ``f9e7407``
     - 4, 3
     - synthesis
     - +5 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,199 (4 lanes)
     - ``synth-trial.rst``
   * - first placement
     - ``f9e7407``
     - 4
     - global placement
     - -50.7
     - -70.8
     - not read
     - not read
     - not run
     - 9,697
     - ``place-four-lanes.rst``
   * - placement, bypass unclocked
     - ``59a28a1``
     - 3
     - global placement (stopped by the constraint check)
     - +24.1
     - 0
     - -3.2
     - not read
     - not run
     - 7,621
     - ``place-three-lanes.rst``
   * - placement, bypass clocked
     - work tree before ``25a96a4``
     - 3
     - global placement
     - -49.4
     - -574.2
     - +4.2
     - not read
     - not run
     - 7,621
     - ``place-three-lanes.rst``
   * - placement, read decode
     - ``25a96a4``
     - 3
     - global placement
     - -1.2
     - -1.2
     - +1.1
     - 0.099
     - not run
     - 7,621
     - ``place-three-lanes.rst``
   * - CI, clean clone
     - ``aad0ca7``
     - 3
     - global placement, equivalence, early check
     - +14.4
     - 0
     - -1.3
     - 0.099
     - not run
     - 7,637
     - ``place-three-lanes.rst``
   * - whole sign-off, first
     - ``ce3a48b``
     - 3
     - GDS, sign-off (fail: structure, crossings, record)
     - +20.6
     - 0
     - +12.1
     - 0
     - 0
     - 8,573
     - ``signoff-first.rst``
   * - whole sign-off, recorded
     - ``0a0f7fd``
     - 3
     - GDS, SIGNOFF PASS
     - +20.6
     - 0
     - +12.1
     - 0
     - 0
     - 8,573
     - ``signoff-first.rst``
   * - clean rebuild, make signoff
     - ``9897570``
     - 3
     - ECO (stopped at the final stage's bump check)
     - +21.1
     - 0
     - +12.6
     - 0
     - 0 (router)
     - not read
     - ``signoff-clean.rst``
   * - grid trial, six-cut rail stacks
     - ``9897570`` with grid trial
     - 3
     - global route (overflow)
     - +11.1 (placed)
     - 0
     - -1.1 (placed)
     - 5 edges
     - not run
     - not read
     - ``signoff-clean.rst``
   * - grid trial, two-cut rail stacks
     - ``9897570`` with grid trial
     - 3
     - GDS; grid, routing, DRC; IR from bumps fails
     - +35.9
     - 0
     - +15.1
     - 0
     - 0
     - 8,448
     - ``signoff-clean.rst``
   * - clean rebuild, make signoff
     - ``e8988c1``
     - 3
     - GDS, sign-off (fail: crossings, record)
     - +36.1
     - 0
     - +6.4
     - 0
     - 0
     - 8,448
     - ``signoff-clean.rst``
   * - clean rebuild, make signoff
     - ``ae8d029``
     - 3
     - GDS, SIGNOFF PASS, own checks pass
     - +38.7
     - 0
     - +10.0
     - 0
     - 0
     - 8,416
     - ``signoff-clean.rst``
   * - CI, clean clone
     - ``4f50d0e``
     - 3
     - global placement, equivalence, early check
     - +8.4
     - 0
     - -1.0
     - 0.099
     - not run
     - 7,661
     - ``signoff-clean.rst``
