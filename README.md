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

The design is not signed off. **Release 1.0 is commit e4a54dd**: one
`make signoff` on a clean checkout of it rebuilt both levels from the RTL and
ran every sign-off step (run record [Release 1.0](runs/release_1_0.rst)); the
figures below are from that run. Work on release 1.1 (timing closed
against sign-off's parasitics) is under way on main: the IR-drop shares are
now 0.45% for the tile and 1.95% for the row at the same sum, and the figures
below stay those of release 1.0 until a new release run.

* The tile ends SIGNOFF OPEN: 27 checks pass, DRC, LVS, IR drop, clocks,
  mutants and every function check among them. It misses setup by 9.6 ps on
  its Y inputs, whose window the row's tree leaves too narrow for the hold
  padding at FF. Three attempts missed it; the third, hold padding of SLVT
  buffers, met setup at sign-off but broke the tile's static drop and left a
  row that did not route (run record Tile hold padding of SLVT buffers).
* The row ends SIGNOFF OPEN: 28 checks pass, DRC, LVS, routing, slew and the
  other electrical limits, IR drop, clocks, crossings, equivalence, gate-level
  simulation, power, mutants and every function check among them. It misses
  setup by 69.5 ps at SS and hold by 45.6 ps at FF and 22.3 ps at TT, on the Y
  and local ports that are wired into the tiles, where 5% OCV on a mean clock
  insertion of 772 ps leaves the window short; its `levels` check is open on
  the tile. Flat timing misses on the same paths.
* The tile of 62% utilization gave a row of 23.9:1 that did not route; the
  tile's core is held at the height where the row routes, at about 54% and
  21.1:1 (run record Row outline).
* The row's clock misses the plan's insertion budgets at SS: the tile pins at
  594.3 ps against 517 ps and T at 771.7 ps against 714 ps. Its skew is within
  budget.
* Hand-off views of both levels build with `make handoff` and are read back
  by it; the bump table and the integration notes are in
  [doc/bumps.rst](doc/bumps.rst) and [doc/integration.rst](doc/integration.rst).

Known weaknesses, beyond the open list:

* The row's detailed route closes only narrowly: the row rebuilt on a changed
  tile rested at 62,717 violations at the channels between the tiles (run
  record Tile hold padding of SLVT buffers), so any change of the tile needs a
  new route of the row checked first.
* The netlist benches, scan shift and four-state runs are zero-delay.
* The row's tree figures moved by about 60 ps with the ECO's band repeaters,
  for a cause not traced (run record Release 1.0).
* The scan chains are not reordered by clock leaf, so the hold buffers on
  scan hops between leaves stay (review finding F8).

| target | limit | measured | from |
|---|---|---|---|
| clock, tile | 709 ps, both modes | setup -9.6 ps at SS (67 Y input endpoints), hold +3.4 ps | whole sign-off run of the tile |
| clock, row | 709 ps, both modes | setup -69.5 ps at SS (2,371 endpoints), met at TT; hold -45.6 ps at FF, -22.3 ps at TT, met at SS, on ports into the tiles | whole sign-off run of the row |
| flat timing | 709 ps | setup -58.3 ps at SS (1,809 endpoints), hold +11.0 ps at SS and -24.6 ps at FF (1,852 endpoints), across the tile boundary | `make flat-timing` |
| hop latency | at most 8 cycles | 8 (Y input), 7 (X and local inputs), 8 on the final netlists | tile and row `test=latency`, `make bench-netlist` (runs/netlist_benches.rst) |
| folded X link rate | at least 99% | 100% (slot 6 to 7 and wrap link slot 1 to 0), the same on the final netlists | row `test=link`, `make bench-netlist` |
| saturation throughput | recorded | 22.3% per port at the row, 59.6% at the tile; on the final netlists 19.6% at the row and 59.9% at the tile, equal to the RTL in the same simulator and seed | `test=workload`, `make bench-netlist` |
| cells per tile | about 41,000 | 28,339 synthesized, 37,791 routed (fill, decap and taps apart) | `make figures-tile`, runs/cell_growth.rst |
| row cells | about 345,000 | 8 tiles and 35,614 of the row's own (fillers and taps apart), 337,942 in all | `make figures-row` |
| SLVT share | at most 35% | 18.9% tile, 24.9% row's own cells (19.5% with the tiles) | `make own-checks` |
| outline | about 24:1 | 1,645.1 x 78.1 um, 21.1:1 (23.9:1 at 62% did not route) | `make own-checks`, runs/noc_row_outline.rst |
| die area | tile 14,106 um2, row 132,480 um2 | tile 13,649 um2, row 128,482 um2 | whole sign-off runs |
| channels | at most 12 um | 11.664 um | `make own-checks` |
| tile utilization | 62% | 53.5% (cells and taps over the core of 71.55 um) | `make own-checks` |
| tile clock | insertion at most 197 ps mean, skew at most 51 ps, at SS | insertion 192.2 ps mean (178.7 to 203.9 ps), skew 25.2 ps | `make own-checks` |
| row clock | at SS: tile pins at most 517 ps, T at most 714 ps, skew at most 51 ps at the tile pins and 60 ps with the row's registers | tile pins 594.3 ps (578.5 to 613.3 ps), T 771.7 ps, skew 34.9 ps at the tile pins and 44.9 ps with the row's registers, extracted | `make own-checks` |
| peak-workload power | recorded | 19.57 mW per tile, 181.4 mW for the row with its tiles, at TT with the activity of `test=workload` that sign-off annotates | whole sign-off runs (runs/noc_row_peak.rst) |
| static IR drop | 0.45% tile, 1.95% row at 1x (0.3% and 2.1% for release 1.0); 3% summed at 1.25 times the peak | both pass at both levels at 1x; at 1.25 times (226.75 mW), worst 1.757% on VSS and 1.364% on VDD (row), 1.348% summed over a tile | whole sign-off runs, `make ir-peak` |
| coverage | 90% of lines and branches | tile 99.4% and 99.5%, row 99.6% and 99.6% | `signoff --only bench,coverage` |
| mutants | 26 of 30, 14 of 20 | tile 29 and 19, row 28 and 20 | mutant runs on the RTL after review |
| scan shift, four-state reset | pass | pass on the final netlists of both levels | `make scan-sim xcheck` |

Every figure in the table is from the run of release 1.0 (commit e4a54dd),
except the coverage percentages, the mutant counts, the RTL bench figures and
the tile's synthesized and routed cell counts, which come from the runs named
in [runs/README.rst](runs/README.rst) on the same RTL and tile layout. The
coverage and mutant checks passed in the release run too.
What is open is listed in [signoff/pending](signoff/pending), each miss with
its figure and cause.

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
its ECO with its views, the row through its ECO and GDS, equivalence of the
final netlist of each level with the RTL, early sign-off on both placed DEFs,
and the floorplan and scan check. It ends with a count of passed and failed
checks. `make signoff` rebuilds every level to GDS and runs the whole sign-off
of each level, the hand-off views, the static drop at 1.25 times the
workload's power, the scan shift, four-state and bench runs on the final
netlists, flat timing and the own target checks (outside CI). Every step runs even when
an earlier one failed, its status goes to `build/signoff_summary.txt`, and the
target fails unless every step passed and both sign-off runs ended SIGNOFF
PASS. `make own-checks` compares the figures that sign-off does not judge
with their targets, one PASS or FAIL line each. Other targets:
`make route-tile`, `make eco-tile`,
`make gds-tile`, `make handoff-tile`, `make route-row`, `make eco-row`,
`make gds-row`, `make handoff` (views of both levels for chip integration,
with a manifest, in `build/handoff`, read back into `build/handoff_check`), `make bumps`, `make scan-sim`,
`make xcheck`, `make bench-netlist` (the latency, workload and link tests on
both final netlists, figures in `build/gate/*.figures`), `make bench-rtl`, `make flat-timing`, `make ir-peak`,
`make figures-tile`, `make figures-row`, `make own-checks`,
`make early`, `make model`, `make pictures`. Build results go to `build/`.
