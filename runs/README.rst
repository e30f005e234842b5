Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - noc_tile synthesis, depths 2, 5 and 6 (:doc:`noc_tile_size`)
     - synthesis
     - -13, -10, -22 (estimates)
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,246.9, 5,928.8, 6,320.2
   * - noc_tile synthesis, depth 5 (:doc:`noc_tile_synth`)
     - synthesis
     - -10 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,928.8
   * - noc_tile placement A (:doc:`noc_tile_place`)
     - placement
     - -5.1
     - -7.5
     - n/a
     - n/a
     - n/a
     - 6,997.8
   * - noc_tile placement G (:doc:`noc_tile_place`)
     - placement
     - -2.7
     - -3.7
     - -8.8
     - 0.098
     - not routed
     - 7,021.1
   * - noc_row placement trial (:doc:`noc_row_scan_out`)
     - placement
     - -145.4
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
   * - noc_tile placement at depth 6, 10 chains (:doc:`noc_tile_size`)
     - placement
     - -8.0
     - -44.4
     - n/a
     - n/a
     - not routed
     - 7,646.6
   * - noc_tile clock tree and routing C (:doc:`noc_tile_route`)
     - detailed route, GDS
     - -51.4
     - -7,870.1
     - +12.7 (SS), +5.6 (FF)
     - 0 (adjusted: 769 edges over by 820 tracks)
     - 0
     - 8,351.2
   * - noc_tile with the registered Y inputs and X credits, ECO on the routed tile, B (:doc:`noc_tile_signoff`)
     - ECO, GDS, views, sign-off
     - +18.1
     - 0
     - +19.2 (SS), +5.1 (FF)
     - 0 (adjusted: 623 edges over, all with free tracks)
     - 0
     - 8,603.0
   * - noc_tile as B with port buffers and the scan enable slew repaired, C (:doc:`noc_tile_signoff`)
     - ECO, GDS, views, sign-off
     - +15.2
     - 0
     - +19.2 (SS), +6.8 (FF)
     - 0 (adjusted: 540 edges over, all with free tracks)
     - 0
     - 8,699.2
   * - noc_row placement with row scan, pitch 199.584 um (:doc:`noc_row_place_scan`)
     - placement
     - -1,144.1
     - -41,142.5
     - -3.3
     - n/a
     - not routed
     - 22,812 cells of the row's own
   * - noc_row placement, noc_clk pin on the west edge, commit c233f37 (:doc:`noc_row_place_scan`)
     - placement
     - -833.7
     - -43,624.5
     - -3.3
     - n/a
     - not routed
     - 22,807 cells of the row's own
   * - noc_row placement G, west end fence (:doc:`noc_row_place_close`)
     - placement
     - -429.8
     - -9,209.8
     - -3.3
     - n/a
     - not routed
     - 23,166 cells of the row's own
   * - noc_row placement K, routed tile views, pin wires unbuffered (:doc:`noc_row_place_close`)
     - placement
     - +23.3
     - 0
     - +3.5
     - n/a
     - not routed
     - 22,583 cells of the row's own
   * - noc_row clock tree (H-tree from the centre) and global route (:doc:`noc_row_route`)
     - global route, gate missed
     - -133.6
     - -112,895.1
     - -61.6 (SS), -85.8 (FF) at tile inputs; +23.4, +6.6 at row registers
     - 0 (adjusted: 5,898 edges over, all with free tracks)
     - not routed
     - 29,421 cells of the row's own
   * - noc_tile with M5 pairs every 2.7 um and M3 rail straps, new input budgets (:doc:`noc_tile_ir`)
     - ECO, GDS, sign-off power and ir
     - +0.4
     - 0
     - +16.6 (SS), +5.5 (FF)
     - 0 (adjusted: 2,189 edges over, all with free tracks)
     - 0
     - 8,544.1
   * - noc_tile with wider Y and local input budgets, committed grid (:doc:`noc_row_route`)
     - ECO, GDS, views, sign-off slack
     - +0.6
     - 0
     - +18.3 (SS), +8.2 (FF)
     - 0
     - 0
     - 8,746.4
   * - noc_row with a BUFx24 tree on wide M6 and a tap for each channel half, on that tile (:doc:`noc_row_route`)
     - global route, gate missed
     - -165.0
     - -87,735.2
     - -28.4 (SS), -26.0 (FF), tile inputs met
     - 0 (adjusted: 3,233 edges over, all with free tracks)
     - not routed
     - 27,560 cells of the row's own
   * - noc_row as above, M6 and M7 at 0.5 and no repair on the global routes (:doc:`noc_row_route`)
     - detailed route, extracted
     - -42.5
     - -28,280.9
     - -37.8 (SS), -41.0 (FF)
     - 0 (adjusted: 55,618 edges over, all with free tracks)
     - 0
     - 22,686 cells of the row's own
   * - noc_row detailed route of an earlier global route on the h4 tile views (:doc:`noc_row_route`)
     - detailed route, stopped after one round
     - not extracted
     - n/a
     - n/a
     - 0 (adjusted: 4,116 edges over, all with free tracks)
     - 183,688
     - 28,197 cells of the row's own
   * - noc_tile with a 10 ps setup margin in the repair at global route and ECO (:doc:`noc_row_signoff`)
     - ECO, GDS, views, whole sign-off
     - -5.3 (sign-off), +1.3 (flow)
     - -74.6 (sign-off)
     - +4.7 (sign-off)
     - 0
     - 0
     - 8,532.5
   * - noc_row on the final tile, the same global route without the swaps' hold buffers, ECO with slew repair on chosen nets (:doc:`noc_row_signoff`)
     - ECO, GDS, whole sign-off
     - -87.7 (sign-off), -83.9 (flow), -20.8 on the row's own paths
     - -116,400 (sign-off)
     - -37.9 at FF (sign-off), +5.2 at FF at the row's own registers
     - 0 (adjusted: 74,578 edges over, all with free tracks)
     - 0
     - 23,394 cells of the row's own
   * - noc_row with band rows, band grid and port buffers after the clock tree, band repeaters in the ECO (:doc:`noc_row_bands`)
     - ECO, GDS
     - -171.4 (flow), -82.0 on the row's own paths
     - -303,426.7 (flow)
     - -60.8 at FF (flow), -13.3 at FF at the row's own registers
     - 0 (adjusted: 70,769 edges over, all with free tracks)
     - 0
     - 32,909 cells of the row's own
   * - noc_tile with SLVT clock buffers held through the repairs, on the RTL of the freeze (:doc:`noc_tile_clock`)
     - ECO, views, sign-off slack, clocks, electrical
     - +30.5 (sign-off), +24.5 (flow)
     - 0
     - +7.7 at FF (sign-off)
     - 0
     - 0
     - 42,200 cells
   * - noc_row tree of BUFx12f SLVT repeaters balanced on placement estimates, trial route (:doc:`noc_row_clock`)
     - global route, trial detailed route
     - -76.0 (gate), -76.4 on Y inputs extracted
     - n/a
     - +12.5 at FF on Y inputs
     - 0
     - 0
     - n/a
   * - noc_tile of 62% on the RTL after review, windows 462 / -35 ps, port registers at their pins (:doc:`noc_tile_clock`)
     - ECO, views, GDS, whole sign-off
     - -0.8 (sign-off), -7.2 (flow)
     - -11.2 (flow)
     - +5.2 at FF (flow)
     - 0
     - 0
     - 7,170.7 (61.9%)
   * - noc_row on the tile of 62%, bands of 2.736 um (:doc:`noc_row_outline`)
     - detailed route, rested
     - -65.8 (gate, through row cells)
     - n/a
     - -37.6 at FF at row registers (global route)
     - 0 (adjusted: 27,282 edges over, all with free tracks)
     - 122,635
     - n/a
   * - noc_row on the tile of 62%, bands of 4.032 um, and with wires spread off the tracks (:doc:`noc_row_outline`)
     - global route gate missed (-171.0), detailed route by hand, rested
     - -171.0 (gate)
     - n/a
     - -4.8 at FF (global route)
     - 0
     - 93,109 and 92,052
     - n/a
   * - noc_row on a tile core of 67.5 um (:doc:`noc_row_outline`)
     - global route gate missed (-101.2), detailed route by hand, rested
     - -101.2 (gate)
     - n/a
     - -14.5 at FF at row registers (global route)
     - 0
     - 101,761
     - n/a
   * - noc_row on the tile core of 71.55 um, band rows and port buffers, tree with tile buffers and no width rule (:doc:`noc_row_clock`)
     - ECO, GDS, whole sign-off
     - -118.2 (flow)
     - -178,369.6 (flow)
     - -46.4 at FF (flow)
     - 0
     - 0
     - 33,187 cells of the row's own
   * - noc_tile and noc_row final databases against the own targets (:doc:`own_checks`)
     - own checks, 6 of 17 targets pass
     - -71.8 (flat, func at SS)
     - -59,693.4 (flat)
     - -40.8 at FF (flat)
     - n/a
     - n/a
     - utilization 53.5%, outline 21.1:1
   * - noc_row with a slew margin of 35% on the scan enable's tree in the ECO (:doc:`noc_row_peak`)
     - ECO, GDS, whole sign-off, static drop at 1.25 times
     - -94.9 (flow), -118.7 (sign-off)
     - -128,648.4 (flow)
     - -27.7 at FF (flow), -83.1 at FF (sign-off)
     - 0
     - 0
     - 33,408 cells of the row's own
   * - noc_tile with hold padding of SLVT buffers, trial, and the row on it (:doc:`noc_tile_padding`)
     - tile: ECO, GDS, whole sign-off; row: detailed route, rested
     - +8.1 (tile sign-off), +4.9 (tile flow)
     - 0 (tile sign-off)
     - +1.5 (tile sign-off)
     - 0 (row adjusted: 60,389 edges over, all with free tracks)
     - tile 0; row 62,717
     - tile 28.3% SLVT, static drop 0.332% against 0.3%
   * - noc_tile and noc_row, release 1.0: make signoff on a clean checkout of e4a54dd (:doc:`release_1_0`)
     - every level to GDS, both whole sign-off runs, hand-off, netlist runs, flat timing, own checks
     - tile -9.6, row -69.5 (sign-off); flat -58.3
     - tile -0.38 ns, row -86.85 ns (sign-off)
     - tile +3.4; row -45.6 at FF (sign-off); flat -24.6 at FF
     - 0
     - 0
     - row 35,614 cells of its own; SIGNOFF OPEN at both levels
   * - noc_row of release 1.0, extracted as sign-off extracts (:doc:`flow_parasitics`)
     - final database, timing only
     - tile pins 721.4 ps mean at SS, T 900.7 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - own parasitics check: 6,424 of 6,584 clock sinks over on the old extraction, 0 on the new
   * - noc_row of release 1.0 with a wide rule (0.160 um) on the tree's nets, trial (:doc:`noc_row_clock_spacing`)
     - detailed route of the tree on the routed row
     - tile pins 854 to 942 ps late at SS (sign-off's extraction)
     - n/a
     - n/a
     - n/a
     - 0
     - the tree moved to M4 and M5 at the least width
   * - noc_row of release 1.0 with a spacing rule on the tree's nets, trial (:doc:`noc_row_clock_spacing`)
     - detailed route from the global route
     - tile pins 565 to 595 ps late at SS, against 754 to 876 ps without
     - n/a
     - n/a
     - 0
     - 0
     - coupling of ``noc_clk_h2_2`` 77.6 to 28.0 fF
   * - noc_tile with windows from the built tree and SLVT padding, and noc_row on it with the spacing rule and the balance (:doc:`noc_tile_windows`)
     - every level to GDS, both whole sign-off runs, flat timing
     - tile -32.7, row -91.1 (sign-off); flat -90.8
     - tile -5.09 ns, row -75.91 ns (sign-off)
     - tile -0.7 at FF, row -8.8 at FF (sign-off); flat -4.1 at FF
     - 0
     - 0
     - tile pins 596.2 ps at SS (spread 5.6 ps), T 781.1 ps; tile 34.6% SLVT, 21.96 mW
   * - noc_tile and noc_row, release 1.1: make signoff on a clean checkout of af7e2af (:doc:`release_1_1`)
     - every level to GDS, both whole sign-off runs, hand-off, netlist runs, flat timing, own checks
     - tile -32.7, row -91.1 (sign-off); flat -90.9
     - tile -5.09 ns, row -75.9 ns (sign-off)
     - tile -0.7 at FF; row -8.8 at FF, met at TT (sign-off); flat -3.7 at FF
     - 0
     - 0
     - T 779.8 ps at SS on sign-off's extraction; SIGNOFF OPEN at both levels; own checks 17 of 28
   * - noc_row of release 1.1 on the release 1.0 tile, and on a tile of 62% (:doc:`noc_row_margin`)
     - detailed route (release 1.0 tile); global route (tile of 62%)
     - n/a (the gates on slack were set to report only)
     - n/a
     - n/a
     - 44,113 and 50,608 tracks (M6 at 91.1% and 95.9%)
     - 0 (release 1.0 tile)
     - tile of 62%: 187.92 x 63.45 um, 63.5% routed
   * - noc_tile with credit windows, noc_row ECO with band repeaters kept from under the tree (:doc:`noc_row_credit`)
     - both levels to GDS, both whole sign-off runs with --record, flat timing, own checks
     - tile -31.4, row -53.7 (sign-off); flat -40.6
     - tile -3.47 ns, row -74.2 ns (sign-off)
     - tile +6.7 at FF; row -0.5 at FF (sign-off); flat +2.4 at FF
     - 39,378 tracks
     - 0
     - tile pins 599.3 ps at SS (spread 4.0 ps), T 776.4 ps; tile 29.2% SLVT, 20.83 mW
   * - noc_tile and noc_row, release 1.2: make signoff on a clean checkout of 28ceed3 (:doc:`release_1_2`)
     - every level to GDS, both whole sign-off runs, hand-off, netlist runs, flat timing, own checks
     - tile -31.4, row -49.7 (sign-off); flat -48.2
     - tile -3.47 ns, row -65.1 ns (sign-off)
     - tile +6.7 at FF; row -4.8 at FF, met at TT (sign-off); flat -1.2 at FF
     - 0
     - 0
     - T 776.8 ps at SS on sign-off's extraction; SIGNOFF OPEN at both levels; own checks 20 of 28
   * - noc_tile with windows as the row reads them and trimmed padding, noc_row with SLVT taps and BUFx6f band repeaters, second build (:doc:`port_windows`)
     - both levels to GDS, both whole sign-off runs, flat timing, port windows
     - tile -43.2, row -39.3 (sign-off); flat -27.9
     - tile -9.29 ns, row -60.9 ns (sign-off)
     - tile +4.7, row +5.1 (sign-off); flat -3.3 at FF
     - 0
     - 0
     - tile pins 608.0 ps at SS (spread 2.9 ps), T 789.8 ps; the levels agree within 1 ps at every Y and local input
   * - noc_row with two free tracks beside the tree (:doc:`port_windows`)
     - detailed route and ECO, flow's figures
     - -32.3 (flow)
     - -47.8 ns (flow)
     - -12.4 at FF (flow)
     - 0
     - 0
     - tile pins 639.4 to 642.9 ps at SS, 33 ps later than with one free track
   * - noc_tile and noc_row, release 1.3: make signoff on a clean checkout of 622861d (:doc:`release_1_3`)
     - every level to GDS, both whole sign-off runs, hand-off, netlist runs, flat timing, own checks
     - tile -43.2, row -39.3 (sign-off); flat -27.9
     - tile -9.29 ns, row -60.9 ns (sign-off)
     - tile +4.7 at FF; row +5.1 at FF, met at every corner (sign-off); flat -3.3 at FF
     - 0
     - 0
     - T 789.8 ps at SS on sign-off's extraction; SIGNOFF OPEN at both levels; own checks 27 of 38, tile SLVT 35.83%
   * - noc_tile with 728 SLVT cells swapped to LVT in its ECO, noc_row on it (:doc:`release_1_3`)
     - tile to GDS; row to its detailed route
     - tile -42.4 (flow)
     - tile -9.08 ns (flow)
     - tile +5.0 at FF (flow)
     - 0
     - 64,822 (row, the router's "this layout does not close")
     - tile SLVT 34.00%
   * - noc_tile with a clock branch for its Y port registers, RVT cells at the clock pin, noc_row on it, commit d70bd45 (:doc:`port_clock_branch`)
     - both levels to GDS, both whole sign-off runs, port windows, flat timing
     - tile -10.7, row -17.1 (sign-off); flat -16.9
     - tile -0.12 ns, row -0.27 ns (sign-off)
     - tile +3.2 at FF; row -7.5 at FF, -0.9 at TT (sign-off); flat -13.6 at SS, -17.8 at FF
     - 0
     - 0
     - row minimum period -18.0 ps at the tile clock pins; not in the flow: the tree stage is release 1.3's again
   * - noc_tile with the local port's control registers on the branch as well (:doc:`port_clock_branch`)
     - tile to GDS and its whole sign-off run; row to its global route
     - tile -2.7 (sign-off)
     - tile -0.01 ns (sign-off)
     - tile +4.3 at FF (sign-off); row -50.6 at FF at its global route
     - not read; the row stopped at its global route gate
     - n/a
     - tile port skew 33.2 ps (bound 35.45 ps); the row's target 17.6 ps later
   * - noc_tile with the clock branch, BUFx24 of SLVT at the clock pin, noc_row on it, working build of 971fe67 (:doc:`port_clock_branch`)
     - both levels to GDS, both whole sign-off runs, port windows, flat timing, own checks; figures recorded
     - tile -19.0, row -13.6 (sign-off); flat -3.7
     - tile -2.06 ns, row -4.57 ns (sign-off)
     - tile +4.2 at FF; row +4.3 at FF, met at every corner (sign-off); flat -4.3 at FF
     - 0
     - 0
     - own checks 29 of 38; tile SLVT 32.00%, tile mean insertion 200.3 ps (over 197 ps); not a release
   * - noc_row on the tile of 8a4b0b9 with the detailed route gate on the functional constraints and no hold allowance, commit 4ec05db (:doc:`release_1_4`)
     - row to its detailed route
     - -43.8 (flow)
     - -59.2 ns (flow)
     - -2.1 at FF (flow)
     - n/a
     - 0
     - the gate stopped the stage on hold -2.1 ps at FF, not listed; with 9d70f36's gate and the row's setup row taken out of the open list it stopped on setup -43.8 ps
   * - noc_tile and noc_row, release 1.4: make signoff on a clean checkout of 9d70f36 (:doc:`release_1_4`)
     - every level to GDS, both whole sign-off runs, hand-off, netlist runs, flat timing, own checks
     - tile -23.0, row -9.2 (sign-off); flat -7.4
     - tile -4.07 ns, row -4.12 ns (sign-off)
     - tile +5.5 at FF; row -5.7 at FF, +2.7 at TT, +17.0 at SS (sign-off); flat -7.7 at FF
     - 0
     - 0
     - local hop 8 cycles; T 787.4 ps at SS; SIGNOFF FAIL at both levels (record, and the row's hold); own checks 23 of 38, tile SLVT 32.47%
   * - noc_tile with its windows taken from the release 1.4 row, noc_row on it, working build not committed (:doc:`release_1_4`)
     - both levels to GDS, sign-off's slack check, port windows
     - tile -44.1, row -50.5 (sign-off)
     - tile -7.87 ns, row -72.0 ns (sign-off)
     - tile +4.9 at FF; row +6.5 at FF (sign-off)
     - n/a
     - 0
     - the tile view's latest register 20 ps later, and the row's reading with it; not kept
   * - noc_tile and noc_row, working builds W1, W2 and A to G: the row balanced on the tile's mean insertion, the tree on M6 and M7, the tile's windows from the row (:doc:`release_1_5`)
     - both levels to GDS (F: row to its detailed route), sign-off's slack check of the tile, port windows
     - tile -18.4 to -37.3 (sign-off), row -3.5 to -209.3 (flow)
     - n/a
     - tile +2.0 to +5.5 at FF (sign-off); row -13.3 to +14.4 at FF (flow)
     - 0
     - 0 (F: 67,216)
     - the row's reading of the tile's ports moved by 4 to 16 ps from one build to the next; none is a release
   * - noc_tile and noc_row, release 1.5: make signoff on a clean checkout of 622bd67 (:doc:`release_1_5`)
     - every level to GDS, both whole sign-off runs, hand-off, netlist runs, flat timing, own checks
     - tile -24.3, row -19.6 (sign-off); flat -20.1
     - tile -2.69 ns, row -9.82 ns (sign-off)
     - tile +4.6 at FF; row +8.3 at FF, +14.6 at TT, +20.2 at SS (sign-off); flat +5.5 at FF
     - 0
     - 0
     - port-window check passes at every group; T 774.4 ps at SS; SIGNOFF OPEN at both levels; own checks 32 of 40, tile SLVT 31.69%
   * - noc_tile, ECO trials a to h on release 1.5's tile placement (h: with new windows, a new tile), port input chains tuned (:doc:`port_chain_tuning`)
     - tile through its ECO; d and g also sign-off's timing check
     - tile -19.9 to -28.1 (flow); d -24.4, g -19.3 (sign-off)
     - tile -79.7 ps to -2.33 ns (flow)
     - tile -2.1 to +2.6 at FF (flow); d +2.2, g +0.4 (sign-off)
     - n/a
     - 0 (h: the ECO's legalization stopped at DPL-0033 first)
     - e kept (7218bcb); f and h ended on a hold miss, g on too little hold
   * - noc_row on build d's tile views, with release 1.5's flow (:doc:`port_chain_tuning`)
     - row to its detailed route
     - n/a
     - n/a
     - n/a
     - 0
     - 65,000
     - the router rested after two starts; the row's layout stages then took the kept views (a2a17dd), which rebuilt release 1.5's row byte for byte
   * - noc_tile and noc_row, release 1.6: make signoff on a clean checkout of 7218bcb (:doc:`release_1_6`)
     - every level to GDS, both whole sign-off runs, hand-off, netlist runs, flat timing, own checks
     - tile -20.9, row -13.6 (sign-off); flat -13.9
     - tile -1.49 ns, row -2.36 ns (sign-off)
     - tile +3.0 at FF; row +6.6 at FF, +12.8 at TT, +19.5 at SS (sign-off); flat +5.1 at FF
     - 0
     - 0
     - the row's layout is release 1.5's; port-window check passes at every group; SIGNOFF OPEN at both levels; own checks 32 of 40, tile SLVT 31.24%
   * - noc_tile and noc_row, make signoff on a clean checkout of 00ccbc7: the Y credit registers on the tile's port register branch (:doc:`release_1_6`)
     - every level to GDS, both whole sign-off runs, hand-off, netlist runs, flat timing, own checks
     - tile -18.4, row -13.1 (sign-off); flat -14.2
     - tile -1.05 ns, row -1.30 ns (sign-off)
     - tile +1.3 at FF; row +5.5 at FF (sign-off); flat +5.0 at FF
     - 0
     - 0
     - tile SLVT 37.04%, over the 35% cap; SIGNOFF FAIL at the tile on its record (power and wire length past 2%); taken back (0bb7177)
