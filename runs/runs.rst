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
