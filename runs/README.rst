==========
Run record
==========

Each row is one run of the flow that decided something. WNS, TNS and hold
are the flow's own figures at SS (setup) and FF (hold), with ideal clocks up
to placement and the built tree from the clock tree on. From R05 on they are
the sign-off command's, on extracted parasitics. DRC counts the router's
markers. Area is the placed standard-cell and macro area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - R01
     - 96ccac0
     - 4
     - detailed placement
     - +24.2
     - 0
     - +0.2
     - 0
     - not run
     - 44,111
     - 66,688
   * - R02
     - 50f86ad
     - 3
     - detailed placement
     - +1.1
     - 0
     - +2.5
     - 0
     - not run
     - 33,418
     - 52,651
   * - R03
     - ac8243e
     - 3
     - detailed placement
     - +134.9
     - 0
     - +2.9
     - 0
     - not run
     - not recorded
     - 51,102
   * - R03
     - ac8243e
     - 3
     - clock tree
     - +11.7
     - 0
     - +4.2
     - not run
     - not run
     - not recorded
     - 55,598
   * - R04
     - ac8243e
     - 3
     - global route
     - +1.0
     - 0
     - +5.0
     - 0
     - not run
     - 34,016
     - 55,714
   * - R05
     - 5709a0a
     - 3
     - GDS, full sign-off
     - +16.7
     - 0
     - -34.0
     - 0
     - 0
     - 34,016
     - 55,714
   * - R06
     - 3090452
     - 3
     - routed hold repair, stopped
     - not run
     - not run
     - +5.0 (flow timer)
     - 0
     - 1,261
     - not recorded
     - 56,433
   * - R07
     - 8b8465c
     - 3
     - detailed route and GDS, before the routed repair
     - -9.7
     - -9.7
     - -33.7
     - 0
     - 0
     - 34,247
     - 58,011
   * - R07
     - 04148da
     - 3
     - routed repair by threshold swaps, full sign-off
     - +18.6
     - 0
     - -27.6
     - 0
     - 0
     - 34,247
     - 58,011
   * - R08
     - 4717d86
     - 3
     - global route (flow timer)
     - -19.9
     - -19.9
     - +5.0
     - 0
     - not run
     - 33,955
     - 56,854
   * - R08
     - 5c1c453
     - 3
     - routed repair by threshold swaps, full sign-off
     - +10.5
     - 0
     - -11.0
     - 0
     - 0
     - 34,130
     - 56,854
   * - R09
     - 402899f, leaf delay off
     - 3
     - clock tree (flow timer), clock gates at ICGx5 only
     - +7.7
     - 0
     - +1.7
     - not run
     - not run
     - not recorded
     - 54,345
   * - R09
     - 402899f
     - 3
     - global route (flow timer), stopped on token input setup
     - -32.8
     - -445.1
     - +5.0
     - 0
     - not run
     - not recorded
     - not recorded
   * - R09
     - f13299d
     - 3
     - routed repair by threshold swaps, full sign-off
     - +28.0
     - 0
     - -0.67
     - 0
     - 0
     - 34,096
     - 55,755
   * - R10
     - d911dd4
     - 3
     - routed repair with launch leaf swaps, full sign-off, SIGNOFF PASS
     - +28.0
     - 0
     - +1.7
     - 0
     - 0
     - 34,096
     - 55,755
   * - R11
     - f7ea4b6
     - 3
     - make signoff from an empty build folder, stopped for lack of memory in detailed route
     - +7.0 (global route)
     - 0
     - +5.0 (global route)
     - 0
     - 2,067 after iteration 1
     - not recorded
     - not recorded
   * - R12
     - before 7373969
     - 3
     - routed hold-cell ECO, trial on a copy of R08
     - +15.0 (flow timer)
     - not recorded
     - +0.9 (flow timer)
     - 0
     - 0
     - not recorded
     - not recorded
   * - R13
     - 7373969
     - 3
     - PDK revision ECO on R10, ECO sign-off read PASS
     - +19.8
     - 0
     - +2.9
     - 0
     - 0
     - not recorded
     - 55,774
   * - R14
     - 5abeab9
     - 3
     - make signoff from an empty build folder, stopped in detailed route for time
     - +7.0 (global route)
     - 0
     - +5.0 (global route)
     - 0
     - 2,067 after iteration 1
     - not recorded
     - not recorded
   * - R15
     - ea2230b
     - 3
     - make signoff from an empty build folder, frozen block SIGNOFF PASS; release PASS
     - +28.0
     - 0
     - +1.7
     - 0
     - 0
     - 33,784.6
     - 55,773
   * - R15
     - ea2230b
     - 3
     - the same run, PDK revision ECO block SIGNOFF PASS; release PASS
     - +19.8
     - 0
     - +2.9
     - 0
     - 0
     - 33,784.8
     - 55,774
   * - R16
     - 0a2f25e
     - 3
     - repair to sign-off from R15's stamps, macro clock lead step; frozen block SIGNOFF PASS
     - +28.0
     - 0
     - +1.4
     - 0
     - 0
     - 33,784.6
     - 55,773
   * - R16
     - 0a2f25e
     - 3
     - the same run, PDK revision ECO block SIGNOFF PASS
     - +19.8
     - 0
     - +2.9
     - 0
     - 0
     - 33,784.8
     - 55,774
   * - R17
     - 63292b0, 7d37edf
     - 3
     - clock tree trials on R15's placement, tree stage and global route; best t10: 114.8 ps SS, 82.7 ps FF skew at global route
     - +7.3
     - 0
     - +5.1
     - 0
     - not run
     - 
     - 
   * - R18
     - 8f1e2b5
     - 3
     - empty build folder to sign-off, planned tree; frozen block SIGNOFF FAIL on clock slew (152.5 ps at TT)
     - +13.3
     - 0
     - +2.4
     - 0
     - 0
     - 33,645.0
     - 55,452
   * - R18
     - 8f1e2b5
     - 3
     - the same run, PDK revision ECO block SIGNOFF FAIL on clock slew (162.6 ps at TT)
     - +5.5
     - 0
     - +2.3
     - 0
     - 0
     - 33,645.1
     - 55,452
   * - R19
     - 30c2690
     - 3
     - empty build folder, tree of 7d37edf routed; stopped in the frozen sign-off (memory); routed skew 90.1 ps SS, 62.0 ps FF
     - +24.9
     - 0
     - +2.5
     - 0
     - 0
     - 
     - 
   * - R20
     - 30c2690, 38023a9
     - 3
     - global route trials on R15's placement; a gate copy for each side of a macro (t14): 74.3 ps SS, 45.9 ps FF skew at global route
     - 0.0
     - 0
     - +5.0
     - 0
     - not run
     - 
     - 
   * - R21
     - 38023a9
     - 3
     - empty build folder, tree of t14; global route 74.3 ps SS, 45.9 ps FF skew; stopped in detailed routing for R22
     - 0.0
     - 0
     - +5.0
     - 0
     - not run
     - 
     - 
   * - R22
     - 6a8ad5f
     - 3
     - empty build folder, tree of t14; frozen block SIGNOFF FAIL on ring_clk clock pin slew (61.2 ps at TT); routed skew 65.4 ps SS, 41.1 ps FF
     - +8.9
     - 0
     - +2.5
     - 0
     - 0
     - 
     - 
   * - R22
     - 6a8ad5f
     - 3
     - the same run, PDK revision ECO block SIGNOFF FAIL on the same slew (64.0 ps at TT); skew 66.6 ps SS, 41.5 ps FF
     - +8.6
     - 0
     - +3.1
     - 0
     - 0
     - 
     - 
   * - R23
     - e8edd9b
     - 3
     - empty build folder, release 1.1; routed repair splits one ring_clk leaf (61.2 to 25.8 ps at TT); frozen block SIGNOFF PASS; skew 65.4 ps SS, 41.0 ps FF
     - +8.9
     - 0
     - +2.5
     - 0
     - 0
     - 
     - 
   * - R23
     - e8edd9b
     - 3
     - the same run, PDK revision ECO block SIGNOFF PASS; clock pin slew 45.6 ps at TT; skew 66.6 ps SS, 41.4 ps FF
     - +8.6
     - 0
     - +3.1
     - 0
     - 0
     - 
     - 
   * - R24
     - 4a8d214
     - 3
     - spare cells in the base (38 clusters, 2.1%); frozen block SIGNOFF PASS; skew 72.2 ps SS, 44.0 ps FF; clock pin slew 57.7 ps at TT
     - +22.9
     - 0
     - +3.0
     - 0
     - 0
     - 33,875
     - 56,713
   * - R24
     - 4a8d214
     - 3
     - the same run, PDK revision ECO block SIGNOFF FAIL on clock pin slew at TT (60.1 ps, one pin of a split leaf)
     - +7.9
     - 0
     - +3.7
     - 0
     - 0
     - 33,875
     - 56,713
   * - R24
     - 4a8d214
     - 3
     - the same run, LC-1 by metal-only ECO (24 spares, 48 nets, 0 cells changed); SIGNOFF FAIL on the same clock pin slew; equivalence and frozen base layers pass
     - +7.9
     - 0
     - +3.7
     - 0
     - 0
     - 33,875
     - 56,713
   * - R25
     - b6d4d07
     - 3
     - slew guard 55 ps on R24's routed block, no leaf split; SIGNOFF PASS frozen (clock pin slew 50.3 ps at TT), ECO and LC-1 blocks (52.5 ps)
     - +7.9
     - 0
     - +2.7
     - 0
     - 0
     - 33,875
     - 56,711
   * - R26
     - ff5ea09
     - 3
     - empty build folder, release 1.2 with spare cells; frozen block SIGNOFF PASS (lock 2 of 2); skew 65.1 ps SS, 43.9 ps FF; clock pin slew 50.3 ps at TT
     - +23.0
     - 0
     - +2.7
     - 0
     - 0
     - 33,875
     - 56,711
   * - R26
     - ff5ea09
     - 3
     - the same run, PDK revision ECO block SIGNOFF PASS with no change (the frozen block meets timing on the revised PDK); skew 65.7 ps SS, 45.3 ps FF
     - +7.9
     - 0
     - +3.4
     - 0
     - 0
     - 33,875
     - 56,711
   * - R26
     - ff5ea09
     - 3
     - the same run, LC-1 block by metal-only ECO (24 spares, 48 nets with changed pins, 452 with changed wires, 0 cells changed) SIGNOFF PASS; equivalence to 0x0101 and frozen base layers pass
     - +7.9
     - 0
     - +3.6
     - 0
     - 0
     - 33,875
     - 56,711
   * - R27
     - 49db9e6
     - 3
     - empty build folder, RTL repairs and 10% macro check derate; frozen block SIGNOFF PASS (28 passed); skew 75.2 ps SS, 45.6 ps FF; clock pin slew 54.0 ps at TT; stopped before the ECO and LC-1 sign-off
     - +5.4
     - 0
     - +3.7
     - 0
     - 0
     - 34,130
     - 56,151
   * - R27
     - 49db9e6
     - 3
     - the same run, PDK revision ECO on the flow's timer: -11.7 ps at SS before, one banned cell swapped and five cells to SLVT; not signed off
     - +4.8
     - 0
     - +3.6
     - 0
     - 
     - 
     - 56,151
   * - R28
     - 1cf9078
     - 3
     - R27's build continued; frozen block SIGNOFF PASS (28 passed); skew 75.2 ps SS, 45.6 ps FF; own spare report failed (cluster 31 holds an upsized spare flop); frozen release run PASS
     - +5.4
     - 0
     - +3.7
     - 0
     - 0
     - 34,130
     - 56,151
   * - R28
     - 1cf9078
     - 3
     - the same run, PDK revision ECO block SIGNOFF PASS (29 passed), one banned cell and five SLVT swaps; own spare report failed on cluster 31
     - +4.8
     - 0
     - +3.6
     - 0
     - 0
     - 34,130
     - 56,151
   * - R28
     - 1cf9078
     - 3
     - the same run, LC-1 block by metal-only ECO (23 spares, 49 nets routed again, 460 with changed wires, 0 cells changed) SIGNOFF PASS (29 passed); own spare report failed on cluster 31
     - +4.9
     - 0
     - +3.6
     - 0
     - 0
     - 34,130
     - 56,151
   * - R29
     - 62f16f3, 4dade3e
     - 3
     - empty build folder at 62f16f3 through detailed route (2 h 18 min, 31.6 GB, 18,791 to 0 violations); routed repair stopped twice in the clock split, mended by 8bd5d95 and 4dade3e; make signoff of 4dade3e, frozen block SIGNOFF PASS (28 passed, lock 2 of 2), spare report passes; skew 73.9 ps SS, 58.0 ps FF; macro clock lead 23.8 ps at FF, under 25 ps on two macros; frozen release run PASS
     - +6.6
     - 0
     - +2.2
     - 0
     - 0
     - 33,885
     - 56,839
   * - R29
     - 4dade3e
     - 3
     - the same run, PDK revision ECO block SIGNOFF PASS (29 passed), one banned cell to LVT and eight cells to SLVT (-9.4 ps before); skew 75.9 ps SS, 60.1 ps FF, over the 60 ps budget; lead 22.7 ps at worst; release run PASS
     - +6.0
     - 0
     - +2.4
     - 0
     - 0
     - 33,885
     - 56,839
   * - R29
     - 4dade3e
     - 3
     - the same run, LC-1 block by metal-only ECO (23 spares, 49 nets routed again, 80 with changed wires, 0 cells changed) SIGNOFF PASS (29 passed); skew 60.1 ps FF; lead 22.7 ps at worst; release run PASS
     - +6.1
     - 0
     - +2.4
     - 0
     - 0
     - 33,885
     - 56,839
   * - C01
     - 50f86ad
     - 3
     - own checks on damaged copies
     - 
     - 
     - 
     - 
     - 
     - 
     - 
