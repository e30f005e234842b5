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

![placed tile](doc/images/noc_tile_placed.png)

The placed tile at depth 6 (187.9 x 71.6 um), with the M5 supply pins that are
densest over the crossbar at the centre.

## Status

The design is at the trial-netlist stage: both levels synthesize at full size
and place on their designed floorplans, both benches pass on the RTL, and
early sign-off passes at both levels. Nothing is routed yet, so nothing is
signed off. Figures below come from commit c233f37 and the runs named in
[runs/README.rst](runs/README.rst).

| target | limit | measured | from |
|---|---|---|---|
| clock, tile | 709 ps | placed WNS -21.3 ps, TNS -257 ps at SS (ideal clock) | tile placement, runs/README.rst |
| clock, row | 709 ps | placed WNS -834 ps, TNS -43,625 ps at SS (ideal clock): link-pipe reset fan-out, scan hops over tiles | runs/noc_row_place_scan.rst |
| hop latency | at most 8 cycles | 7 (X hop), row and tile benches | `test=latency` |
| folded X link rate | at least 99% | 100% (slot 6 to 7 and wrap link slot 1 to 0) | row `test=link` |
| saturation throughput | recorded | 20.8% per port at the row, 60.2% at the tile | `test=workload` |
| cells per tile | about 41,000 | 32,792 synthesized, 35,912 placed | runs/noc_tile_size.rst |
| row cells | about 345,000 | 310,103 placed (8 x 35,912 + 22,807), before clock trees | runs/noc_row_place_scan.rst |
| SLVT share | at most 35% | 10.4% tile, 18.0% row's own cells (placed) | placement runs |
| outline | about 24:1 | 1,645.1 x 77.0 um, 21.4:1 | runs/noc_row_place_scan.rst |
| channels | at most 12 um | 11.664 um | runs/noc_row_place_scan.rst |
| tile utilization | 62% of final area | 58.1% placed, before the tree | tile placement |
| static IR drop | 2.1% row, 0.3% tile | 0.66% row, 0.17% tile (early estimate at 1.5 W/mm2) | runs/row_floorplan_grid.rst |
| mutants | 26 of 30, 14 of 20 | tile 24 and 18, row 23 and at least 14 | `signoff --only mutants` |

What is open is listed in [signoff/pending](signoff/pending): the placed
setup misses of the tile and the row, the surviving mutants at both levels, and the items of the next milestone (clock trees, routing,
GDS, whole sign-off runs, power and IR at 1.25 times the workload's power,
scan shift and four-state simulations, flat timing, coverage).

## Building and testing

The project needs the machine's `signoff` command (the sign-off checks; only
`SIGNOFF PASS` is signed off), the synthesis tool, the router, the simulator
and the equivalence checker named in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator and the ASAP7 platform in `$FLOW_HOME`. The Murphi models
need Debian's `rumur` (`make model`, outside CI).

The test command, which CI runs, is

    make test

It runs sign-off's lock, design, bench and mutant checks at both levels, the
flow at full size through placement at both levels, equivalence of the last
netlists with the RTL, early sign-off at both levels in both modes, and the
floorplan and scan check, and ends with a count of passed and failed checks.
Other targets: `make place-tile`, `make place-row`, `make early`,
`make model`, `make pictures`. Build results go to `build/`.
