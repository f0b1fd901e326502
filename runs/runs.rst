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
   * - floorplan 1.6:1, 13 um channels
     - ``cf0c04e`` with 13 um
     - 3
     - global placement
     - -19.8
     - -34.3
     - -0.5
     - 52,865 first routes, 0 final
     - not run
     - 8,010
     - ``floorplan-wide.rst``
   * - floorplan 1.6:1, 15 um channels
     - ``cf0c04e`` with 15 um
     - 3
     - global placement
     - -34.0
     - -60.0
     - -0.1
     - 46,468 first routes, 0 final
     - not run
     - 8,002
     - ``floorplan-wide.rst``
   * - floorplan 1.6:1, 17 um channels
     - ``cf0c04e``
     - 3
     - global placement
     - +15.6
     - 0
     - -0.0
     - 37,981 first routes, 0 final
     - not run
     - 8,007
     - ``floorplan-wide.rst``
   * - floorplan 1.6:1, 19 um channels
     - ``cf0c04e`` with 19 um
     - 3
     - global placement
     - +2.5
     - 0
     - +1.7
     - 34,370 first routes, 0 final
     - not run
     - 8,004
     - ``floorplan-wide.rst``
   * - routed trial, 17 um channels
     - ``cf0c04e``
     - 3
     - detailed route (630 M8 minimum-step markers)
     - +26.6 (routed)
     - 0
     - +5.7 (routed)
     - 0
     - not run
     - not read
     - ``signoff-wide.rst``
   * - routed trial, M8 steps kept clear
     - ``e139adb``
     - 3
     - GDS, whole sign-off (fail: record only), bump study
     - +35.2
     - 0
     - +4.8
     - 0
     - 0
     - 8,470
     - ``signoff-wide.rst``
   * - CI, clean clone
     - ``b4a389a``
     - 3
     - global placement, equivalence, early check
     - +38.3
     - 0
     - +2.5
     - 0
     - not run
     - not read
     - ``signoff-wide.rst``
   * - clean rebuild, make signoff
     - ``b4a389a``
     - 3
     - global route (overflow 1 edge)
     - +17.1 (tree)
     - 0
     - not read
     - 1 edge
     - not run
     - not read
     - ``signoff-wide.rst``
   * - north strip soft blockage
     - ``1539661``
     - 3
     - detailed route, 0 markers
     - +55.6 (routed)
     - 0
     - +3.5 (routed)
     - 0
     - not run
     - not read
     - ``signoff-wide.rst``
   * - north strip hard blockage
     - ``1539661`` with a hard blockage
     - 3
     - detailed placement (DPL-0033)
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - ``signoff-wide.rst``
   * - clean rebuild, make signoff
     - ``1539661``
     - 3
     - GDS, SIGNOFF PASS, own checks pass, hand-off, bump study
     - +55.6
     - 0
     - +8.6
     - 0
     - 0
     - 8,437
     - ``signoff-wide.rst``
   * - release sign-off, --release
     - ``620eb03``
     - 3
     - SIGNOFF PASS, record within 2%
     - +55.6
     - 0
     - +8.6
     - 0
     - 0
     - 8,437
     - ``signoff-wide.rst``
   * - CI, clean clone
     - ``620eb03``
     - 3
     - global placement, equivalence, early check
     - -89.4 (placed)
     - -958 (placed)
     - +1.1 (placed)
     - 0
     - not run
     - not read
     - ``signoff-wide.rst``
   * - four lanes, south strip free (chosen)
     - ``885316a``
     - 4
     - global placement
     - -39.7
     - -1,039
     - +2.3
     - 8,073 first route; 0 after rip-up
     - not run
     - not read
     - ``floorplan-four-lanes.rst``
   * - four lanes, south strip regions
     - ``885316a``
     - 4
     - global placement
     - -83.4
     - -1,917
     - +4.8
     - 108,618; 5,867 after rip-up
     - not run
     - not read
     - ``floorplan-four-lanes.rst``
   * - four lanes, north strip regions
     - ``885316a``
     - 4
     - global placement
     - -109.5
     - -5,779
     - +0.8
     - 146,811; 18,230 after rip-up
     - not run
     - not read
     - ``floorplan-four-lanes.rst``
   * - four lanes, north strip free
     - ``885316a``
     - 4
     - global placement
     - -33.0
     - -61
     - +4.0
     - 29,977; 0 after rip-up
     - not run
     - not read
     - ``floorplan-four-lanes.rst``
   * - four lanes, clean make signoff, then --record
     - ``b11fae8``
     - 4
     - GDS, SIGNOFF PASS with --record, own checks pass; parent trial fails
     - +34.6
     - 0
     - +10.8
     - 0
     - 0
     - 10,468
     - ``signoff-four-lanes.rst``
   * - three lanes, clean make signoff
     - ``b9170ee``
     - 3
     - GDS, SIGNOFF PASS, record within 2%, own checks pass
     - +55.6
     - 0
     - +8.6
     - 0
     - 0
     - 8,437
     - ``signoff-four-lanes.rst``
   * - four lanes, whole east VSS strap, rebuilt; sign-off with --record,
       own checks, hand-off, bump study 50 and 35 um
     - ``8c08b69`` (hand-off ``1d64fd5``)
     - 4
     - GDS, SIGNOFF PASS with --record, own checks pass, parent trial
       passes; bumps at 50 um fail VSS (3.63%), 35 um pass
     - +33.6
     - 0
     - +10.8
     - 0
     - 0
     - 10,468
     - ``signoff-four-lanes.rst``
   * - release 1.1, three lanes, clean make signoff with --release, hand-off
     - ``6b7d136``
     - 3
     - GDS, SIGNOFF PASS with --release (record within 2%), own checks
       pass, parent trial passes
     - +55.6
     - 0
     - +8.6
     - 0
     - 0
     - 8,437
     - ``signoff-four-lanes.rst``
   * - release 1.1, four lanes, clean make lorca_dfa4-signoff with
       --release, hand-off
     - ``6b7d136``
     - 4
     - GDS, SIGNOFF PASS with --release (record within 2%), own checks
       pass, parent trial passes; final DEF equal to that of ``8c08b69``
     - +33.6
     - 0
     - +10.8
     - 0
     - 0
     - 10,468
     - ``signoff-four-lanes.rst``
   * - release 1.1, CI (.ci/run)
     - ``6b7d136``
     - 3 and 4
     - global placement, equivalence, early and floorplan checks; passed
       in 467 s
     - -89.4; -39.7 (at global placement)
     - -958; -1,039
     - +1.1; +2.3
     - not read
     - not run
     - not read
     - ``signoff-four-lanes.rst``
   * - base with spare cells, sign-off
     - ``e8ef09d`` (working tree); ``0ce9149`` (its tree)
     - 3
     - GDS; failed only the record against release 1.1's figures, then
       SIGNOFF PASS in the base commit's tree (29 passed, record 30 of 30);
       own checks pass
     - +17.3
     - 0
     - +15.9
     - 0
     - 0
     - 9,153
     - ``spares-base.rst``
   * - base with spare cells, sign-off (``--record``)
     - ``e8ef09d`` (working tree)
     - 4
     - GDS, SIGNOFF PASS with ``--record``; own checks pass
     - +22.0
     - 0
     - +18.5
     - 0
     - 0
     - 11,462
     - ``spares-base.rst``
   * - first four-lane changes, the ECO stage's own timing
     - working tree before ``3d2753f``
     - 4
     - metal-only change, 0 router violations; missed setup into the new
       register with spares chosen by their taps alone, then by the relaxed
       places alone
     - -49.9, -52.9 (flow constraints)
     - not read
     - +25.0
     - n/a
     - 0
     - 11,462
     - ``eco/README.rst``
   * - change with late gates placed, sign-off
     - ``3d2753f`` (working tree)
     - 3
     - change on the routed base; SIGNOFF PASS with ``--record`` (the run
       before failed only the record, on the synthesis's cell count)
     - +17.1
     - 0
     - +15.9
     - 0
     - 0
     - 9,153
     - ``release-1.2.rst``
   * - change with late gates placed, sign-off
     - ``3d2753f`` (working tree)
     - 4
     - change on the routed base; every check passed but frozen, which
       listed the changed layers as held; frozen alone passed with M8, M9,
       V7 and V8 held
     - +22.8
     - 0
     - +18.5
     - 0
     - 0
     - 11,462
     - ``release-1.2.rst``
   * - CI (.ci/run)
     - ``3d2753f``
     - 3 and 4
     - base placement and proof, change on the placed base, register map
       test, early and fault checks; passed in 749 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release-1.2.rst``
   * - release 1.2, ``make signoff`` and ``make lorca_dfa4-signoff`` with
       ``--release``, clean clone
     - ``805be1e``
     - 3 and 4
     - base rebuilt from its commit, change, GDS; SIGNOFF PASS, 30 passed
       each; own checks pass; hand-offs at ``4a74978`` pass
     - +17.1; +22.8
     - 0; 0
     - +15.9; +18.5
     - 0
     - 0
     - 9,153; 11,462
     - ``release-1.2.rst``
   * - release 1.2, CI (.ci/run)
     - ``4a74978``
     - 3 and 4
     - base placement and proof, change on the placed base, register map
       test, early and fault checks; passed in 593 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release-1.2.rst``
   * - hold report of the release 1.2 bases and of release 1.1
     - ``0ce9149``, ``6b7d136``
     - 3 and 4
     - ``make hold-report`` on the final layouts; timing views of one layout
     - n/a
     - n/a
     - +15.9 (1.2, sign-off)
     - n/a
     - n/a
     - 9,153; 11,462 (1.2)
     - ``hold-release-1.2.rst``
   * - release 1.3 steps: uncertainty, margin, delay cells, held ports,
       chains by leaf, setup margins, 65 ps leaves, FIFO entry gates
     - working tree from ``5d4f61e``
     - 3 and 4
     - tree step to final; sign-off timing and power on two of them
     - -1.1 to +83.6
     - 0
     - +12.6 to +14.2
     - 0
     - 0
     - 8,379 to 8,532; 10,494 to 10,506
     - ``release-1.3.rst``
   * - release 1.3, ``make signoff`` and ``make lorca_dfa4-signoff`` with
       ``--record``, working tree
     - ``cba3f65``
     - 3 and 4
     - GDS; SIGNOFF PASS, 28 passed each; own checks pass
     - +84.7; +60.4
     - 0; 0
     - +13.1; +13.5
     - 0
     - 0
     - 8,199; 10,233
     - ``release-1.3.rst``
   * - release 1.3, CI (.ci/run)
     - ``633d500``
     - 3 and 4
     - placement, proof of the placed netlist, register map test, early and
       fault checks; passed in 680 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release-1.3.rst``
   * - release 1.3 candidate, release run: ``make signoff`` and ``make
       lorca_dfa4-signoff`` with ``--release``, clean clone
     - ``142789f``
     - 3 and 4
     - GDS; SIGNOFF PASS, 29 passed each, record 30 of 30; own checks,
       hand-off and parent trial pass
     - +84.7; +60.4
     - 0; 0
     - +13.1; +13.5
     - 0
     - 0
     - 8,199; 10,233
     - ``release-1.3.rst``
   * - release 1.3, hold report and bump study of the release layouts
     - ``142789f``
     - 3 and 4
     - ``make hold-report``; ``make ir-bumps`` at 50, 35 (and 30 at four
       lanes) um
     - n/a
     - n/a
     - +13.1; +13.5
     - n/a
     - n/a
     - 8,199; 10,233
     - ``release-1.3.rst``
   * - release 1.3 candidate, CI (.ci/run)
     - ``142789f``
     - 3 and 4
     - placement, proof of the placed netlist, register map test, early and
       fault checks; passed in 618 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release-1.3.rst``
   * - four-lane rail stacks in the grid script, ``--record``
     - working tree from ``dad4036``
     - 4
     - GDS; SIGNOFF PASS, 28 passed; clock network 37.1%, dropped
     - +62.4
     - 0
     - +13.6
     - 0
     - 0
     - 10,332
     - ``release-1.3.rst``
   * - four-lane rail stacks ahead of global routing, ``--record``
     - ``f5200d8``
     - 4
     - GDS; SIGNOFF PASS, 28 passed; own checks pass; VSS drop 1.45%
     - +60.0
     - 0
     - +13.7
     - 0
     - 0
     - 10,248
     - ``release-1.3.rst``
   * - release 1.3, release run with ``--release``, clean clone; hand-offs
     - ``dcf5ed1``
     - 3 and 4
     - GDS; SIGNOFF PASS, 29 passed each, record 30 of 30; own checks,
       hand-off and parent trial pass
     - +84.7; +60.0
     - 0; 0
     - +13.1; +13.7
     - 0
     - 0
     - 8,199; 10,248
     - ``release-1.3.rst``
   * - release 1.3, CI (.ci/run) on the release commit
     - ``dcf5ed1``
     - 3 and 4
     - placement, proof of the placed netlist, register map test, early and
       fault checks; passed in 546 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release-1.3.rst``
   * - 1.25 GHz: release 1.3's four-lane layout at 800 ps (retime)
     - ``9da1cde``
     - 4
     - sign-off slack and exceptions on the release 1.3 layout
     - -132.3
     - -44,320
     - +13.7
     - n/a
     - n/a
     - 10,248
     - ``grade-1g25-base.rst``
   * - 1.25 GHz run 1: flow at 800 ps
     - ``b19236b`` (constraints), RTL of ``3f97f73``
     - 4
     - clock tree (stopped)
     - -73.5
     - -22,661
     - +14.0
     - n/a
     - n/a
     - n/a
     - ``release-1.4.rst``
   * - 1.25 GHz run 2: skid entries, chains start on clk
     - ``da21a09``
     - 4
     - clock tree (stopped)
     - -118.0
     - -18,537
     - +14.0
     - n/a
     - n/a
     - n/a
     - ``release-1.4.rst``
   * - 1.25 GHz run 3: port register regions
     - ``b19236b``
     - 4
     - GDS; sign-off 25 passed, placement (region overlap), power and IR
       (workload name) failed
     - +9.8 (sign-off)
     - 0
     - +13.7
     - 0
     - 0
     - 10,539
     - ``release-1.4.rst``
   * - 1.25 GHz run 4: regions without overlap
     - work tree before ``f6a49c0``
     - 4
     - clock tree (stopped)
     - -24.3
     - -724
     - +3.7
     - n/a
     - n/a
     - n/a
     - ``release-1.4.rst``
   * - 1.25 GHz run 5: match engine ring
     - ``e9aa82e``
     - 4
     - GDS; SIGNOFF PASS, 28 passed (``--record``); own checks, hand-off
       and parent trial pass
     - +11.7
     - 0
     - +12.9
     - 0
     - 0
     - 10,577
     - ``release-1.4.rst``
   * - release 1.5: binding in every cycle, three lanes
     - ``06c393e``
     - 3
     - GDS; SIGNOFF PASS, 28 passed (``--record``); own checks, hand-off
       and parent trial pass
     - +80.2
     - 0
     - +12.7
     - 0
     - 0
     - 8,211
     - ``release-1.5.rst``
   * - release 1.5: binding in every cycle, four lanes
     - ``06c393e``
     - 4
     - GDS; SIGNOFF PASS, 28 passed (``--record``); own checks, hand-off
       and parent trial pass
     - +80.6
     - 0
     - +13.7
     - 0
     - 0
     - 10,440
     - ``release-1.5.rst``
   * - release 1.5: binding in every cycle, 1.25 GHz grade
     - ``06c393e``
     - 4
     - GDS; SIGNOFF PASS, 28 passed (``--record``); own checks, hand-off
       and parent trial pass
     - +3.8
     - 0
     - +13.2
     - 0
     - 0
     - 10,676
     - ``release-1.5.rst``
