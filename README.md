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

The design is not signed off. **Release 1.3 is commit 622861d**: one
`make signoff` on a clean checkout of it rebuilt both levels from the RTL and
ran every sign-off step (run record [Release 1.3](runs/release_1_3.rst)), and
the same run on a new machine (a8d1dde, the same flow) gave every figure
again. The target table at the end of this section is from that run.

**The flow since 971fe67 is not a release yet.** Its tree stage gives the Y
port registers a clock branch of their own, which clocks them later at SS and
earlier at FF than the tree (run record
[Port register clock branch](runs/port_clock_branch.rst)). On its working
build the tile reads setup -19.0 ps and the row -13.6 ps at SS at sign-off,
hold met at every corner at both levels, flat timing -3.7 ps of setup and
-4.3 ps of hold at FF, and the own checks pass 29 of 38, the tile's SLVT
share (32.00%) and the tile's window terms among them; the tile's mean
insertion, 200.3 ps against 197 ps, is a new miss. A first build of the
branch with RVT cells at the tile's clock pin was taken out again (ea13c94)
after the row read hold misses; releases 1.2 (28ceed3), 1.1 (af7e2af) and 1.0
(e4a54dd) stay buildable from their commits.

| figure | release 1.3 (622861d) | working build of 971fe67 |
|---|---|---|
| tile setup at SS, sign-off | -43.2 ps, 282 endpoints, TNS -9.29 ns | -19.0 ps, 257 endpoints, TNS -2.06 ns |
| tile hold at FF / TT, sign-off | +4.7 / +10.4 ps | +4.2 / +9.6 ps |
| row setup at SS, sign-off | -39.3 ps, 2,241 endpoints, TNS -60.9 ns | -13.6 ps, 1,295 endpoints, TNS -4.57 ns |
| row hold at FF / TT / SS, sign-off | +5.1 / +23.2 / +29.8 ps | +4.3 / +15.1 / +29.1 ps |
| flat setup at SS; hold at FF | -27.9 ps; -3.3 ps (209 endpoints) | -3.7 ps (14 endpoints); -4.3 ps (371 endpoints) |
| power, tile and row with tiles | 21.27 mW, 195.9 mW | 21.74 mW, 199.3 mW |
| static drop at 1x, tile and row | 0.357%, 1.231% | 0.417%, 1.361% |
| SLVT share, tile | 35.83% | 32.00% |
| tile mean insertion at SS | 185.5 ps | 200.3 ps |
| row tile pins, T at SS | 608.0 ps, 789.8 ps | 595.2 ps, 780.0 ps |
| own checks | 27 of 38 | 29 of 38 |

The rest of this section is release 1.3's. Since release 1.2 the tile's Y and
local windows are the row's reading as built, checked port by port, the row's
clock taps are SLVT, and both ECO stages read their port budgets as sign-off
does (run record Port windows as the row reads them).

* The tile ends SIGNOFF OPEN: 27 checks pass, DRC, LVS, IR drop, clocks,
  hold, mutants and every function check among them. It misses setup by
  43.2 ps at SS on its Y inputs, which is the row's whole Y window deficit:
  the hold padding for FF costs about 1.8 times its delay at SS, on top of
  about 12% of the tree's insertion for OCV. Its SLVT share is 35.83%, over
  the plan's 35% at each level.
* The row ends SIGNOFF OPEN: 28 checks pass, DRC, LVS, routing, slew
  and the other electrical limits, IR drop, clocks, crossings, equivalence,
  gate-level simulation, power, mutants and every function check among them.
  It meets hold at every corner and misses setup by 39.3 ps at SS, on the Y
  inputs into the tiles; its `levels` check is open on the tile. The tile and
  the row read every Y and local input alike within 1 ps. Flat timing misses
  setup by 27.9 ps and hold by 3.3 ps at FF on the same inputs of tile 0.
* The row's tree reaches the tile pins at 608.0 ps at SS with a spread of
  2.9 ps, and T is 789.8 ps, against the plan's 517 and 714 ps (run record
  Row clock tree spacing). The row's ECO moves the tree's wires, which come
  out about 65 ps slower than after the detailed route.
* The row's detailed route closes only narrowly: a tile changed in nothing but
  728 threshold swaps moved the row's timing-driven placement, and the route
  stopped at 64,822 violations. The tile of 62% utilization gives a row whose
  global route leaves 95.9% of M6's adjusted capacity used and 50,608 tracks
  of overflow (run record Row route margin). The tile's core is held at the
  present height, at 55.2% and 21.1:1. The cause, the configuration fan-out
  from the west end dropping into channels 0/1 and 1/2, is measured (run
  record Row congestion at the west channels), and the floorplan change at it
  is not built.
* Hand-off views of both levels build with `make handoff` and are read back
  by it; the bump table and the integration notes are in
  [doc/bumps.rst](doc/bumps.rst) and [doc/integration.rst](doc/integration.rst).

Known weaknesses, beyond the open list:

* The figures of 971fe67 come from its working build: no `make signoff` ran
  on a clean checkout of it. CI's `make test` on a clean clone of 297e178
  passed 7 of 7 in 31 minutes, and its final DEFs of both levels are
  byte-identical to those of the working build.
* The row's global route gate lets setup through row cells down to a fifth of
  the period, and its detailed route lets hold down to -20 ps through to the
  ECO's hold repair (run record Port register clock branch).

* Every change of the tile or of the row's ECO can move the row's tree: band
  repeaters under it moved the tile pins by 37 ps, and the ECO still moves 12
  of the tree's 37 nets after their own route; no stage routes the tree alone
  with the present router (tools notes).
* The tile's windows for its configuration and reset inputs still come from
  the model alone, and the row reads one reset path at -1.3 ps in the flow; the
  port check covers the Y and local ports only. The tile budgets 80 ps for
  these inputs where the row delivers them about 113 ps after its last
  cfg_pipe stage's clock; on the first build of the clock branch the row
  missed there by 17.1 ps at sign-off.
* The row balances its registers on the latest register of the tile's view
  (its `max_clock_tree_path`), not on the mean insertion that the plan's
  model takes; a tile whose latest register moves moves the row's balance.
* Flat timing reads the Y and local inputs about 4 ps worse for hold and 11 ps
  better for setup than the row does through the tile's timing view.
* The window model leaves out the spread of the port registers' clocks and of
  d over a port's bits (review row V2); the offsets measured on the built row
  stand in for it.
* The netlist benches, scan shift and four-state runs are zero-delay.
* The scan chains are not reordered by clock leaf, so the hold buffers on
  scan hops between leaves stay (review finding F8).
* CI takes about 31 minutes on a machine that runs other work (30.9 minutes
  for 622861d beside the release run).

| target | limit | measured | from |
|---|---|---|---|
| clock, tile | 709 ps, both modes | setup -43.2 ps at SS (282 endpoints, Y inputs), hold +4.7 ps at FF | whole sign-off run of the tile |
| clock, row | 709 ps, both modes | setup -39.3 ps at SS (2,241 endpoints, Y inputs into the tiles); hold +5.1 ps at FF, +23.2 ps at TT, +29.8 ps at SS | whole sign-off run of the row |
| flat timing | 709 ps | setup -27.9 ps at SS (2,197 endpoints across the tile boundary), hold +13.8 ps at SS and -3.3 ps at FF (209 endpoints, Y and local inputs of tile 0) | `make flat-timing` |
| hop latency | at most 8 cycles | 8 (Y input), 7 (X and local inputs), 8 on the final netlists | tile and row `test=latency`, `make bench-netlist` (runs/netlist_benches.rst) |
| folded X link rate | at least 99% | 100% (slot 6 to 7 and wrap link slot 1 to 0), the same on the final netlists | row `test=link`, `make bench-netlist` |
| saturation throughput | recorded | 22.3% per port at the row, 59.6% at the tile; on the final netlists 19.6% at the row and 59.9% at the tile, equal to the RTL in the same simulator and seed | `test=workload`, `make bench-netlist` |
| cells per tile | about 41,000 | 28,295 synthesized, 39,733 routed (fill, decap and taps apart) | `make figures-tile` |
| row cells | about 345,000 | 8 tiles and 37,240 of the row's own (fillers and taps apart), 355,104 in all | `make figures-row` |
| SLVT share | at most 35% | 35.83% tile (over), 24.36% row's own cells (34.63% with the tiles) | `make own-checks` |
| outline | about 24:1 | 1,645.1 x 78.1 um, 21.1:1 (23.9:1 at 62% did not route) | `make own-checks`, runs/noc_row_outline.rst, runs/noc_row_margin.rst |
| die area | tile 14,106 um2, row 132,480 um2 | tile 13,649 um2, row 128,482 um2 | whole sign-off runs |
| channels | at most 12 um | 11.664 um | `make own-checks` |
| tile utilization | 62% | 55.2% (cells and taps over the core of 71.55 um) | `make own-checks` |
| tile clock | insertion at most 197 ps mean, skew at most 51 ps, at SS | insertion 185.5 ps mean (167.5 to 201.2 ps), skew 33.7 ps | `make own-checks` |
| row clock | at SS: tile pins at most 517 ps, T at most 714 ps, skew at most 15 ps at the tile pins and 60 ps with the row's registers | tile pins 608.0 ps (606.1 to 609.0 ps), T 789.8 ps, skew 2.9 ps at the tile pins and 33.8 ps with the row's registers, on sign-off's extraction | `make own-checks` |
| port windows | the tile reads no Y or local port more than 3 ps better than the row | at most 1.0 ps better (hold, local inputs) | `make port-windows`, `make own-checks` |
| peak-workload power | recorded | 21.27 mW per tile, 195.9 mW for the row with its tiles, at TT with the activity of `test=workload` that sign-off annotates | whole sign-off runs |
| static IR drop | 0.45% tile, 1.95% row at 1x; 3% summed at 1.25 times the peak | at 1x: tile 0.347% VDD and 0.357% VSS, row 1.231% VDD and 1.167% VSS; at 1.25 times, worst 1.657% on VDD and 1.614% on VSS (row), 1.470% summed over a tile | whole sign-off runs, `make ir-peak` |
| coverage | 90% of lines and branches | tile 99.4% and 99.5%, row 99.6% and 99.6% | `signoff --only bench,coverage` |
| mutants | 26 of 30, 14 of 20 | tile 29 and 19, row 28 and 20 | mutant runs on the RTL after review |
| scan shift, four-state reset | pass | pass on the final netlists of both levels | `make scan-sim xcheck` |

Every figure in the table is from the run of release 1.3 (commit 622861d),
except the coverage percentages, the mutant counts and the RTL bench figures,
which come from the runs named in [runs/README.rst](runs/README.rst) on the
same RTL. The coverage and mutant checks passed in the release run too. The own
checks pass 27 of 38 targets; the misses are the tile's SLVT share,
utilization, outline, the row's tree budgets (two targets), the tree's route,
the model's terms in the tile's windows (two targets) and flat timing (three
targets), each under its row in the open list.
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
`make figures-tile`, `make figures-row`, `make port-windows` (slack at the
Y and local ports of both levels, compared), `make port-clock-trial` (the Y
port registers' clock branch built on the tile's tree stage database, on
placement estimates), `make own-checks`,
`make early`, `make model`, `make pictures`. Build results go to `build/`.
