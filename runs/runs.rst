Runs
====

Each row is a run that decided something. Setup figures are at the slow
corner (SS, 0.63 V, 100 C) in ``func`` mode, with 5% derates and 28 ps of
uncertainty, on placement parasitics and ideal clocks up to placement, and with
propagated clocks after the tree. A routed run's DRC column counts the
router's markers. The tile's cell counts leave out fill and tap cells, and
the top's leave out fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - utilization
   * - tile-synth-1
     - before eac82b2
     - tile
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 47,029
     - 
   * - tile-place-1
     - before eac82b2
     - tile
     - placement
     - -652
     - -1,079
     - not run
     - not run
     - not run
     - 54,490
     - 70.2%
   * - tile-place-2
     - c36ae49
     - tile
     - placement
     - -579
     - not kept
     - not run
     - not run
     - not run
     - 49,918
     - not kept
   * - top-place-1
     - 582bc8a
     - top
     - placement
     - -533
     - -5.0
     - 26.6
     - not run
     - not run
     - 27,243
     - 73.9%
   * - tile-place-3
     - f795e8a
     - tile
     - placement
     - -285
     - -436
     - not run
     - not run
     - not run
     - 57,922
     - 67.3%
   * - top-place-2
     - d407c76
     - top
     - placement
     - -50.4
     - -0.05
     - 26.6
     - not run
     - not run
     - 27,667
     - 74.6%
   * - tile-place-4
     - bd5713c
     - tile
     - placement
     - -46.4
     - -10.2
     - not run
     - not run
     - not run
     - 57,916
     - 63.5%
   * - tile-place-5
     - 4ef510e
     - tile
     - placement
     - -16.2
     - -0.24
     - not run
     - not run
     - not run
     - 55,695
     - 62.4%
   * - tile-cts-1
     - a01ede6
     - tile
     - global route
     - -70.6
     - -24.5
     - +6.1
     - 0
     - not run
     - 60,701
     - 66.3%
   * - top-place-3
     - 8132ff3
     - top
     - placement
     - -59.0
     - -0.10
     - 26.6
     - not run
     - not run
     - 28,146
     - 74.7%
   * - top-cts-1
     - 8132ff3
     - top
     - global route
     - not repaired
     - not repaired
     - not repaired
     - 0
     - not run
     - 
     - 
   * - top-place-4
     - ae97527
     - top
     - placement
     - -38.8
     - -0.04
     - 26.6
     - not run
     - not run
     - 28,177
     - 74.7%
   * - top-place-5
     - 7e25ccb
     - top
     - placement
     - 0.0
     - 0.0
     - 26.6
     - not run
     - not run
     - 30,244
     - 74.8%
   * - tile-cts-2
     - 375459a
     - tile
     - global route
     - -50.3
     - -8.66
     - +7.4
     - 0
     - not run
     - 57,089
     - 65.2%
   * - tile-route-1
     - 375459a
     - tile
     - detailed route
     - -70.7
     - -5.39
     - +5.3
     - 0
     - 0
     - 57,089
     - 65.2%
   * - top-cts-2
     - f891736
     - top
     - clock tree
     - -280.1
     - -0.94
     - -248.2
     - not run
     - not run
     - 29,886
     - 75.1%
   * - top-route-1
     - f891736
     - top
     - detailed route
     - -215.4
     - -7.72
     - -285.4
     - 0
     - 0
     - 29,886
     - 75.1%
   * - tile-eco-1
     - e5463c7
     - tile
     - routed ECO
     - -52.9
     - not kept
     - +3.8
     - 0
     - 0
     - 57,089
     - 65.2%
   * - tile-eco-2
     - dbe4b65
     - tile
     - routed ECO
     - +10.1
     - 0
     - +5.3
     - 0
     - 0
     - 57,089
     - 65.2%
   * - top-cts-3
     - 66827b4
     - top
     - clock tree
     - -80.1
     - -3.71
     - -66.0
     - not run
     - not run
     - 38,961
     - 75.4%
   * - tile-signoff-1
     - e7e510c
     - tile
     - sign-off
     - +10.1
     - 0
     - -8.5, shift
     - 
     - 0
     - 57,089
     - 65.2%
   * - top-route-2
     - eaca3e9
     - top
     - routing, ECO and final
     - -46.8
     - -0.19
     - -158.0
     - 0
     - 0
     - 37,680
     - 75.4%
   * - top-signoff-1
     - 8be0691
     - top
     - sign-off
     - -46.8
     - 
     - -188, inputs
     - 0
     - 
     - 37,680
     - 75.4%

   * - top-flat-1
     - b607e49, 6bfd5fc
     - top with tiles
     - flat timing
     - -78.4
     - 
     - -247.4, inputs
     - 
     - 
     - 
     - 

   * - top-route-3
     - 9d2a1de
     - top
     - floorplan to final
     - -10.1
     - -0.03
     - -96.3
     - 0
     - 0
     - 38,764
     - 75.4%

   * - top-signoff-2
     - 9d2a1de
     - top
     - sign-off
     - -4.2
     - 
     - -96.3, tile outputs
     - 0
     - 
     - 38,764
     - 75.4%

   * - tile-place-6
     - 313e961, 0a6bff3
     - tile
     - floorplan to global route
     - -49.4, global route
     - 
     - +60.0 in ``shift``
     - 0
     - not run
     - 
     - 57.0%

   * - top-flat-2
     - 2dbd5ba
     - top with tiles
     - flat timing in ``shift`` at SS
     - +647.5
     - 
     - -126.2, inputs
     - 
     - 
     - 
     - 

   * - top-trim-1
     - a560a6e
     - top
     - routed ECO trial on top-route-3
     - 
     - 
     - -33.1
     - 
     - 0
     - 
     - 

   * - top-ir-1
     - d81bf11
     - top
     - drop trials
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - top-cts-4
     - 9b54ef4
     - top at 14 tiles
     - synthesis to the clock tree
     - -35.0
     - -0.07
     - -164.2, inputs
     - 
     - 
     - 25,792
     - 79.2%

   * - top-place-6
     - 2dcdefe and the partial density
     - top at 14 tiles
     - placement, judged at global route
     - -99.2, ideal clocks
     - 
     - 
     - 0
     - 
     - 25,591
     - 79.2%
   * - tile-route-2
     - 990275f
     - tile
     - detailed route
     - -68.8
     - -4.84
     - +3.8
     - 0
     - 0
     - 57,098
     - 65.2%
   * - tile-signoff-2
     - 990275f, tile rows out of pending
     - tile
     - sign-off
     - +10.2
     - 0
     - +3.8
     - 
     - 0
     - 57,098
     - 65.2%
   * - top-cts-5
     - f440059
     - top at 14 tiles
     - clock tree, judged at global route
     - +1.8, -115.2 at global route
     - 
     - -123.3, inputs
     - 0
     - 
     - 32,983
     - 79.6%
   * - top-cts-6
     - 956e1f8
     - top at 14 tiles, on tile-signoff-2's views
     - synthesis to the clock tree, judged at global route
     - -17.3, -136.4 at global route
     - -0.06
     - -112.1, inputs
     - 0
     - 
     - 33,961
     - 79.6%
   * - top-route-4
     - f650f40 and 3b2790f
     - top at 14 tiles
     - route stage, stopped after its repair
     - -0.5 after the setup repair, -499.8 once routed again
     - -31.1
     - -596.7
     - 0
     - 
     - 38,648
     - 
   * - top-place-7
     - trial, then e77216f
     - top at 14 tiles
     - placement to the repair at global route
     - +2.3 after the tree, -90.0 at global route, +1.4 after the setup repair
     - -1.31 at global route
     - -122.6, inputs
     - 0
     - 
     - 
     - 
   * - top-route-5
     - e77216f and 6d243f7
     - top at 14 tiles
     - placement to the detailed route
     - -23.6 on global routes after the repair
     - -0.13
     - -10.9 at FF
     - 0
     - 0 after seven passes
     - 32,385
     - 
   * - top-eco-1
     - 3522fe7 and 511478d
     - top at 14 tiles
     - routed ECO of top-route-5, extracted
     - +5.7
     - 0.0
     - -11.6 at FF
     - 
     - 0 after seven passes
     - 33,535
     - 79.9%
   * - top-eco-hold-1
     - 511478d
     - top at 14 tiles
     - second routed ECO, extracted
     - +5.9
     - 0.0
     - -5.3 at FF
     - 
     - 0 after six passes
     - 
     - 
   * - top-signoff-3
     - 511478d
     - top at 14 tiles
     - sign-off of top-eco-1's final database
     - +5.5
     - 0.0
     - -11.6 at FF
     - 
     - none in 492 windows
     - 
     - 
   * - top-eco-clock-1
     - abd254d, final stage at 35b82ff
     - top at 14 tiles
     - third routed ECO, extracted
     - +5.7
     - 0.0
     - +5.7 at FF
     - 
     - 0 after six passes
     - 
     - 
   * - top-signoff-4
     - 35b82ff
     - top at 14 tiles
     - sign-off of top-eco-clock-1's final database, SIGNOFF PASS
     - +5.7
     - 0.0
     - +5.8 at FF
     - 
     - none in 492 windows
     - 
     - 
   * - top-four-state-1
     - f650f40
     - top at 14 tiles
     - four-state resets, RTL and synthesized netlist
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-flat-3
     - fe1326f
     - top with tiles
     - flat timing, ``func`` and ``shift``, SS and FF
     - +5.7
     - 0.0
     - +5.0
     - 
     - 
     - 
     - 
   * - top-four-state-2
     - 9083334
     - top at 14 tiles
     - four-state resets with R23, RTL and synthesized netlist
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-route-6
     - 51234e7
     - top at 14 tiles, R23
     - detailed route
     - -70.4
     - -1.45
     - -128.3
     - 0
     - 0
     - 
     - 
   * - top-eco-route-1
     - 1c78bc5
     - top at 14 tiles
     - three ways to route an ECO's changed nets alone, on a copy of
       top-eco-clock-1's database
     - 
     - 
     - 
     - 
     - 0 or 1 more than the untouched database
     - 
     - 
   * - top-eco-2
     - 1c78bc5, then 7544874
     - top at 14 tiles, R23
     - routed ECO of top-route-6, extracted
     - +17.8
     - 0.0
     - -42.1 at FF
     - 
     - 307 after a retry, then 0 after eight passes
     - 
     - 
   * - top-eco-hold-2
     - 7544874
     - top at 14 tiles, R23
     - second routed ECO, extracted
     - +0.6
     - 0.0
     - -43.0 at FF
     - 
     - 0 after six passes
     - 
     - 
   * - top-eco-clock-2
     - 7544874
     - top at 14 tiles, R23
     - third routed ECO and final stage, extracted
     - +5.5
     - 0.0
     - -17.4 at FF
     - 
     - 0 after six passes
     - 
     - 
   * - top-signoff-5
     - 7544874
     - top at 14 tiles, R23
     - sign-off's timing checks, SIGNOFF FAIL on hold at FF, a port
       register's skew and ``fabric_clk`` register slew
     - +6.9
     - 0.0
     - -14.5 at FF
     - 
     - 
     - 
     - 

   * - top-cts-7
     - 6d92ec4
     - top at 14 tiles, R23
     - placement and clock tree, judged at global route
     - +0.7, -119.0 at global route
     - 0.0
     - -102.3, inputs
     - 0
     - 
     - 
     - 
   * - top-route-7
     - 6d92ec4
     - top at 14 tiles, R23
     - detailed route
     - -47.2, -192.4 extracted
     - -0.05
     - -23.1 at FF
     - 0
     - 0
     - 
     - 
   * - top-eco-3
     - 1c0b841
     - top at 14 tiles, R23
     - first routed ECO of top-route-7, extracted
     - +5.2
     - 0.0
     - +1.5 at FF
     - 
     - 0 after seven passes, every net
     - 
     - 
   * - tile-signoff-3
     - a61ebfe, built again
     - tile
     - sign-off
     - +10.2
     - 0
     - +3.8
     - 
     - 0
     - 57,098
     - 65.2%
   * - top-four-state-3
     - after a61ebfe
     - top at 14 tiles
     - four-state resets, the AHB reset after the core leaves reset, RTL and synthesized netlist
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-route-8
     - bc35dbb
     - top at 14 tiles, R24 and R25
     - detailed route
     - -43.2, -98.3 extracted
     - -0.19
     - -36.5 at FF
     - 0
     - 0
     - 
     - 
   * - top-eco-4
     - bc35dbb
     - top at 14 tiles, R24 and R25
     - first routed ECO of top-route-8, extracted
     - +5.2
     - 0.0
     - -1.4 at FF
     - 
     - 0 after eight passes, every net
     - 
     - 
   * - top-eco-clock-3
     - bc35dbb
     - top at 14 tiles, R24 and R25
     - second routed ECO and final stage, extracted
     - +7.3
     - 0.0
     - -0.8 at FF
     - 
     - 0 after twelve passes, every net
     - 
     - 
   * - top-signoff-6
     - bc35dbb, 17bc105
     - top at 14 tiles, R24 and R25
     - sign-off's timing and logic checks, SIGNOFF FAIL on hold at FF, port
       register skew and ``SE`` pin slew
     - +5.8
     - 0.0
     - -0.5 at FF
     - 
     - 
     - 
     - 
   * - top-patch-1
     - before 69f2472
     - top at 14 tiles, R24 and R25
     - first sign-off patch, three rounds of port skew cells, set aside
     - -0.2
     - 0.0
     - -14.2 at FF
     - 
     - 0, 172 nets
     - 
     - 
   * - top-patch-2
     - 69f2472
     - top at 14 tiles, R24 and R25
     - sign-off patch of port register skew and ``scan_en`` slew, extracted
     - +1.2
     - 0.0
     - +0.4 at FF
     - 
     - 0 after twelve passes, 56 nets
     - 
     - 
   * - top-patch-3
     - 69f2472
     - top at 14 tiles, R24 and R25
     - hold patch by 46 delay cells and one setup swap, extracted
     - +6.0
     - 0.0
     - +1.5 at FF
     - 
     - 0, 91 nets
     - 
     - 
   * - top-signoff-7
     - 69f2472
     - top at 14 tiles, R24 and R25
     - sign-off's timing checks, SIGNOFF FAIL on hold at FF
     - +6.2
     - 0.0
     - -0.7 at FF
     - 
     - 
     - 
     - 
   * - top-patch-4
     - 96e82cb, 1f0efa1
     - top at 14 tiles, R24 to R26
     - logic patch of R26 on the routed database, extracted
     - +0.7
     - 0.0
     - +3.3 at FF
     - 
     - 0, 5 nets and one unrouted
     - 
     - 
   * - top-signoff-8
     - 96e82cb
     - top at 14 tiles, R24 to R26
     - sign-off on the first logic patch, stopped, SIGNOFF FAIL on setup at
       SS, rtl and equiv
     - -1.6
     - 0.0
     - +2.2 at FF
     - 
     - 
     - 
     - 
   * - top-patch-5
     - 1f0efa1
     - top at 14 tiles, R24 to R26
     - flavour patch of ``chest_valid``'s path, extracted
     - +6.0
     - 0.0
     - +2.2 at FF
     - 
     - 
     - 
     - 
   * - top-signoff-9
     - 1f0efa1
     - top at 14 tiles, R24 to R26
     - full sign-off, SIGNOFF PASS
     - +3.3
     - 0.0
     - +1.4 at FF
     - 
     - 
     - 
     - 
   * - release-1
     - 5277fe3, built again
     - tile and top
     - build from an empty folder, tile sign-off, top to its hold patch
     - +0.7
     - 0.0
     - +3.3 at FF
     - 
     - 
     - 
     - 
   * - release-2
     - 9ad0277
     - tile and top
     - ``make signoff`` from release-1's stages, SIGNOFF PASS at both levels and every own check passed
     - +3.3
     - 0.0
     - +1.4 at FF, also flat
     - 
     - 
     - 
     - 

The records give the cause and the fix of each.

.. toctree::

   records/tile-synth-1
   records/tile-place-1
   records/tile-place-2
   records/top-place-1
   records/tile-place-3
   records/top-place-2
   records/tile-place-4
   records/tile-place-5
   records/tile-cts-1
   records/top-place-3
   records/top-cts-1
   records/top-place-4
   records/top-place-5
   records/tile-cts-2
   records/tile-route-1
   records/top-cts-2
   records/top-route-1
   records/tile-eco-1
   records/tile-eco-2
   records/top-cts-3
   records/tile-signoff-1
   records/top-route-2
   records/top-signoff-1
   records/top-flat-1
   records/top-route-3
   records/top-signoff-2
   records/tile-place-6
   records/top-flat-2
   records/top-trim-1
   records/top-ir-1
   records/top-cts-4
   records/top-place-6
   records/tile-route-2
   records/tile-signoff-2
   records/top-cts-5
   records/top-cts-6
   records/top-four-state-1
   records/top-route-4
   records/top-place-7
   records/top-route-5
   records/top-eco-1
   records/top-eco-hold-1
   records/top-signoff-3
   records/top-eco-clock-1
   records/top-signoff-4
   records/top-flat-3
   records/top-four-state-2
   records/top-route-6
   records/top-eco-route-1
   records/top-eco-2
   records/top-eco-hold-2
   records/top-eco-clock-2
   records/top-signoff-5
   records/top-cts-7
   records/top-route-7
   records/top-eco-3
   records/top-four-state-3
   records/tile-signoff-3
   records/top-route-8
   records/top-eco-4
   records/top-eco-clock-3
   records/top-signoff-6
   records/top-patch-1
   records/top-patch-2
   records/top-patch-3
   records/top-signoff-7
   records/top-patch-4
   records/top-signoff-8
   records/top-patch-5
   records/top-signoff-9
   records/release-1
   records/release-2
