# NoC router row

One row of a folded 8x8 torus network-on-chip for a training accelerator, in
ASAP7 at 1.41 GHz (709 ps). The row holds eight identical five-port wormhole
router tiles (`noc_tile`, hardened once and placed eight times in folded
order), the folded X-ring links with two register stages in each direction, and
top logic with a 32-bit AHB-Lite register slave on `hclk`, the configuration
crossing and reset distribution (`noc_row`). The plan and specification are in
[doc/plan.rst](doc/plan.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), integration notes in
[doc/integration.rst](doc/integration.rst) and the protocol models in
[doc/protocol_models.rst](doc/protocol_models.rst).

![routed tile](doc/images/noc_tile_routed.png)

The routed tile (187.9 x 72.6 um), signals on M2 to M5.

## Status

The RTL is frozen (see the plan, section RTL freeze). The tile is routed and
has GDS and hand-off views. Its whole sign-off run passes every check but
setup, which it misses by 5.9 ps on 46 Y inputs, and the surviving mutants;
DRC, LVS, IR drop and hold pass. The row was routed in detail once with no
router violation, on the tile before its last grid change, but it misses
setup and hold, and on the final tile its global route stops at the gate of
the detailed route, so CI takes it only through its clock tree. The row has
no GDS or whole sign-off run yet. Nothing is signed off. Figures below come from commit
bb664d9 and the runs named in [runs/README.rst](runs/README.rst).

| target | limit | measured | from |
|---|---|---|---|
| clock, tile | 709 ps, both modes | whole sign-off run of the final tile: setup -5.9 ps at SS (46 Y input endpoints), hold +5.0 ps; the flow read +0.4 ps | build of commit bb664d9, runs/signoff.csv |
| clock, row | 709 ps, both modes | routed: setup -42.5 ps at SS, hold -41.0 ps at FF on extracted wires, shift setup +476.9 ps | runs/noc_row_route.rst |
| hop latency | at most 8 cycles | 8 (Y input), 7 (X and local inputs) | tile and row `test=latency` |
| folded X link rate | at least 99% | 100% (slot 6 to 7 and wrap link slot 1 to 0) | row `test=link` |
| saturation throughput | recorded | 22.3% per port at the row, 59.6% at the tile | `test=workload` |
| cells per tile | about 41,000 | 33,388 synthesized, 46,139 routed | runs/noc_tile_signoff.rst |
| row cells | about 345,000 | 8 x 46,139 + 22,686 = 391,798 routed (tile fillers, taps and decaps apart) | runs/noc_row_route.rst |
| SLVT share | at most 35% | 10.0% tile, 2.6% row's own cells | run C, runs/noc_row_route.rst |
| outline | about 24:1 | 1,645.1 x 78.1 um, 21.1:1; 20.4:1 at 62% tile utilization | the plan, section Outline at RTL freeze |
| channels | at most 12 um | 11.664 um | runs/noc_row_place_scan.rst |
| tile utilization | 62% | 63.9% (cells over core, routed tile) | runs/noc_tile_ir.rst |
| tile clock | skew bounded | insertion 228 to 260 ps, skew 31.7 ps at SS (run C); skew 55.2 ps with the denser grid | runs/noc_tile_signoff.rst, runs/noc_tile_ir.rst |
| row clock | balanced to the tiles | tile interiors and register taps at 1,034 to 1,073 ps at SS, setup skew 151.9 ps | runs/noc_row_route.rst |
| peak-workload power, tile | recorded | 21.5 mW per tile at the saturation workload | runs/noc_tile_ir.rst |
| static IR drop | 0.3% tile, 2.1% row (shares of 3% at 1.25 times the workload's power) | tile 0.281% VDD, 0.269% VSS (sign-off); row 0.67% (early estimate at 1.5 W/mm2) | runs/noc_tile_ir.rst, runs/noc_row_route.rst |
| coverage | 90% of lines and branches | tile 99.4% and 99.4%, row 99.6% and 99.6% | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 | tile 23 and 17, row 24 and 20 | `signoff --only mutants` |
| scan shift, four-state reset | pass | pass on the routed tile (final netlist) and on the placed row | runs/scan_and_reset_sims.rst |

What is open is listed in [signoff/pending](signoff/pending): the row's
setup and hold misses and its unfinished ECO, GDS and sign-off run, the
surviving mutants at both levels, the tile utilization and the outline ratio,
flat timing on the routed row, and the tile's record of its whole sign-off
run. The scan shift and four-state checks have not been run on the routed
row yet.

## Building and testing

The project needs the machine's `signoff` command (the sign-off checks; only
`SIGNOFF PASS` is signed off), the synthesis tool, the router, the simulator
and the equivalence checker named in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator and the ASAP7 platform in `$FLOW_HOME`. The Murphi models
need Debian's `rumur` (`make model`, outside CI).

The test command, which CI runs, is

    make test

It runs sign-off's lock, design, bench, mutant and coverage checks at both
levels beside the flow: the tile at full size through detailed routing and
its ECO with its views, the row through detailed routing, equivalence of the
last netlist of each level with the RTL, early sign-off on both placed DEFs,
and the floorplan and scan check. It ends with a count of passed and failed
checks. `make signoff` rebuilds every level to GDS and runs the whole sign-off
of each level, the scan shift and four-state checks on the final netlists and
flat timing (outside CI). Other targets: `make route-tile`, `make eco-tile`,
`make gds-tile`, `make handoff-tile`, `make route-row`, `make eco-row`,
`make gds-row`, `make scan-sim`, `make xcheck`, `make flat-timing`,
`make early`, `make model`, `make pictures`. Build results go to `build/`.
