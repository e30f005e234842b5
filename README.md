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

The design is not signed off. **Release 1.2 is commit 28ceed3**: one
`make signoff` on a clean checkout of it rebuilt both levels from the RTL and
ran every sign-off step (run record [Release 1.2](runs/release_1_2.rst)); the
figures below are from that run. Release 1.1 (af7e2af) and release 1.0
(e4a54dd) stay buildable from their commits. Since release 1.1 the tile's X
credit inputs have their own window, the row's band repeaters keep out of the
rows under the clock tree and are strong on paths short of slack, and the
tile's windows take release 1.1's tree (run record Credit windows and band
repeaters).

* The tile ends SIGNOFF OPEN: 27 checks pass, DRC, LVS, IR drop, clocks,
  hold, mutants and every function check among them. It misses setup by
  31.4 ps at SS on its Y inputs: the hold padding for FF costs about twice its
  delay at SS, more than the Y window leaves.
* The row ends SIGNOFF OPEN: 28 checks pass, DRC, LVS, routing, slew
  and the other electrical limits, IR drop, clocks, crossings, equivalence,
  gate-level simulation, power, mutants and every function check among them.
  It misses setup by 49.7 ps at SS, on the Y inputs into the tiles and on one
  configuration hop across two tiles, and hold by 4.8 ps at FF on Y inputs; its `levels` check is open on the tile. The
  credit paths of release 1.1 (-91.1 ps) meet. Flat timing misses setup by
  48.2 ps and hold by 1.2 ps at FF on the same paths.
* The row's tree reaches the tile pins at 601.8 ps at SS with a spread of
  3.6 ps, and T is 776.8 ps, against the plan's 517 and 714 ps (run record
  Row clock tree spacing). The tile's windows and the built tree agree within
  8 ps.
* The tile of 62% utilization gives a row whose global route leaves 95.9% of
  M6's adjusted capacity used and 50,608 tracks of overflow, where the row
  routes clean at the tile's present height (run record Row route margin).
  The tile's core is held at that height, at 54.8% and 21.1:1. The cause, the
  configuration fan-out from the west end dropping into channels 0/1 and 1/2,
  is measured (run record Row congestion at the west channels), and the
  floorplan change at it is not built.
* Hand-off views of both levels build with `make handoff` and are read back
  by it; the bump table and the integration notes are in
  [doc/bumps.rst](doc/bumps.rst) and [doc/integration.rst](doc/integration.rst).

Known weaknesses, beyond the open list:

* Every change of the tile or of the row's ECO can move the row's tree: band
  repeaters under it moved the tile pins by 37 ps, and the ECO still moves 13
  of the tree's 37 nets after their own route; no stage routes the tree alone
  with the present router (tools notes).
* The row's Y inputs read about 13 ps worse through the tile's timing view
  than in flat timing, and the view's setup times depend on the clock pin's
  slew.
* The window model leaves out the spread of the port registers' clocks and of
  d over a port's bits (review row V2).
* The netlist benches, scan shift and four-state runs are zero-delay.
* The scan chains are not reordered by clock leaf, so the hold buffers on
  scan hops between leaves stay (review finding F8).
* CI takes about 29 minutes on a machine that runs other work (28.7 minutes
  for 28ceed3 beside the release run).

| target | limit | measured | from |
|---|---|---|---|
| clock, tile | 709 ps, both modes | setup -31.4 ps at SS (273 endpoints, Y inputs), hold +6.7 ps at FF | whole sign-off run of the tile |
| clock, row | 709 ps, both modes | setup -49.7 ps at SS (2,259 endpoints, Y inputs and one configuration hop); hold -4.8 ps at FF (165 endpoints), met at TT and SS, on Y inputs into the tiles | whole sign-off run of the row |
| flat timing | 709 ps | setup -48.2 ps at SS (2,243 endpoints, -42.1 ps across the tile boundary), hold +20.9 ps at SS and -1.2 ps at FF (9 endpoints across the tile boundary) | `make flat-timing` |
| hop latency | at most 8 cycles | 8 (Y input), 7 (X and local inputs), 8 on the final netlists | tile and row `test=latency`, `make bench-netlist` (runs/netlist_benches.rst) |
| folded X link rate | at least 99% | 100% (slot 6 to 7 and wrap link slot 1 to 0), the same on the final netlists | row `test=link`, `make bench-netlist` |
| saturation throughput | recorded | 22.3% per port at the row, 59.6% at the tile; on the final netlists 19.6% at the row and 59.9% at the tile, equal to the RTL in the same simulator and seed | `test=workload`, `make bench-netlist` |
| cells per tile | about 41,000 | 28,699 synthesized, 39,609 routed (fill, decap and taps apart) | `make figures-tile` |
| row cells | about 345,000 | 8 tiles and 37,185 of the row's own (fillers and taps apart), 354,057 in all | `make figures-row` |
| SLVT share | at most 35% | 29.2% tile, 23.3% row's own cells (28.6% with the tiles) | `make own-checks` |
| outline | about 24:1 | 1,645.1 x 78.1 um, 21.1:1 (23.9:1 at 62% did not route) | `make own-checks`, runs/noc_row_outline.rst, runs/noc_row_margin.rst |
| die area | tile 14,106 um2, row 132,480 um2 | tile 13,649 um2, row 128,482 um2 | whole sign-off runs |
| channels | at most 12 um | 11.664 um | `make own-checks` |
| tile utilization | 62% | 54.8% (cells and taps over the core of 71.55 um) | `make own-checks` |
| tile clock | insertion at most 197 ps mean, skew at most 51 ps, at SS | insertion 183.9 ps mean (169.0 to 198.6 ps), skew 29.6 ps | `make own-checks` |
| row clock | at SS: tile pins at most 517 ps, T at most 714 ps, skew at most 15 ps at the tile pins and 60 ps with the row's registers | tile pins 601.8 ps (599.9 to 603.5 ps), T 776.8 ps, skew 3.6 ps at the tile pins and 49.3 ps with the row's registers, on sign-off's extraction | `make own-checks` |
| peak-workload power | recorded | 20.83 mW per tile, 191.1 mW for the row with its tiles, at TT with the activity of `test=workload` that sign-off annotates | whole sign-off runs |
| static IR drop | 0.45% tile, 1.95% row at 1x; 3% summed at 1.25 times the peak | at 1x: tile 0.323% VDD and 0.385% VSS, row 1.133% VDD and 1.194% VSS; at 1.25 times (238.9 mW), worst 1.671% on VSS and 1.276% on VDD (row), 0.487% and 0.399% (tile), 1.479% summed over a tile | whole sign-off runs, `make ir-peak` |
| coverage | 90% of lines and branches | tile 99.4% and 99.5%, row 99.6% and 99.6% | `signoff --only bench,coverage` |
| mutants | 26 of 30, 14 of 20 | tile 29 and 19, row 28 and 20 | mutant runs on the RTL after review |
| scan shift, four-state reset | pass | pass on the final netlists of both levels | `make scan-sim xcheck` |

Every figure in the table is from the run of release 1.2 (commit 28ceed3),
except the coverage percentages, the mutant counts and the RTL bench figures,
which come from the runs named in [runs/README.rst](runs/README.rst) on the
same RTL. The coverage and mutant checks passed in the release run too. The own
checks pass 20 of 28 targets; the misses are utilization, outline, the row's
tree budgets (two targets), the tree's route and flat timing (three targets),
each under its row in the open list.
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
