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

The design is not signed off. **Release 1.4 is commit 9d70f36**: one
`make signoff` on a clean checkout of it rebuilt both levels from the RTL and
ran every sign-off step (run record [Release 1.4](runs/release_1_4.rst)). The
target table at the end of this section is from that run. Since release 1.3 a
head from the compute tile reaches the next router in 8 cycles from its
`lcl_in` transfer (it took 9), the tile's Y port registers have a clock branch
of their own, and the row's detailed route gate reads the functional
constraints. Releases 1.3 (622861d), 1.2 (28ceed3), 1.1 (af7e2af) and 1.0
(e4a54dd) stay buildable from their commits.

* The tile's run ends SIGNOFF FAIL on its record, whose figures were renewed
  after the run on the same layouts, and is open on setup alone: 26 checks
  pass, DRC, LVS, IR drop, clocks, hold, mutants and every function check
  among them. It misses setup by 23.0 ps at SS on its Y inputs (264
  endpoints), the Y window deficit: the hold padding for FF costs about twice
  its delay at SS, on top of about 12% of the row tree's insertion for OCV.
  It meets hold by 5.5 ps at FF. Its SLVT share is 32.47%.
* The row's run ends SIGNOFF FAIL on its slack and its record: 27 checks
  pass, DRC, LVS, routing, slew and the other electrical limits, IR drop,
  clocks, crossings, equivalence, gate-level simulation, power, mutants and
  every function check among them. It misses setup by 9.2 ps at SS on the Y
  inputs into the tiles, and, new in this release, hold by 5.7 ps at FF on
  the Y inputs of tile 0 (206 endpoints), which the tile meets under its own
  windows: the row's registers now stand about 11 ps earlier against the tile
  interiors than the tile's windows take (run record Release 1.4, section Row
  hold at FF). Both are listed in signoff/pending, the hold miss since the
  run, which read it as unlisted; the record's figures were renewed after the
  run. Its `levels` check is open on the tile.
* Flat timing misses setup by 7.4 ps at SS across the tile boundary and hold
  by 7.7 ps at FF on the Y and local inputs into the tiles.
* The row's tree reaches the tile pins at 611.8 ps at SS with a spread of
  5.6 ps, and T is 787.4 ps, against the plan's 517 and 714 ps, and 17.8 ps
  later than the tile's constraints take.
* The tile's core is held at the present height, at 54.6% and 21.1:1: the
  tile of 62% gave a row whose global route overflowed at the configuration
  fan-out from the west end into channels 0/1 and 1/2 (run records Row route
  margin and Row congestion at the west channels).
* Hand-off views of both levels build with `make handoff` and are read back
  by it; the bump table and the integration notes are in
  [doc/bumps.rst](doc/bumps.rst) and [doc/integration.rst](doc/integration.rst).

Known weaknesses, beyond the open list:

* The tile bench gained a test after the release commit (d02508e, test
  `order`), which kills the one control mutant that survived; the mutant count
  with it (20 of 20 control) comes from `signoff run signoff/noc_tile.toml
  --only mutants` on the release RTL, not from the release run.
* Three surviving mutants, tile 17 and row 19 and 21, are unkillable by any
  legal input by reasoning, not by proof (run record Release 1.4, section
  Mutants).
* The row's global route gate lets setup through row cells down to a fifth of
  the period, and its detailed route gate lets hold down to the ECO's 20 ps
  margin through to the ECO's hold repair (run records Port register clock
  branch and Release 1.4). The detailed route stage reads signoff/pending for
  its gate but does not list it among its inputs, so a change of that file
  alone does not run the gate again.
* The row balances its registers on the tile view's latest register at a
  20 ps edge (its `max_clock_tree_path`), not on the mean insertion that the
  plan's model takes at the edge that the tile pins see (about 155 ps), and
  its taps come within half a delay buffer (28 ps) of their target; the tile's
  latest register moved 7 ps earlier in this release and the row's hold at
  tile 0 with it. A trial that took the tile's windows from this row moved
  the tile's latest register 20 ps later, and the row's reading past the
  windows by as much (row setup -50.5 ps), so it was not kept (run record
  Release 1.4).
* The row's flow figures of shift mode are read with the shift constraints
  over the functional exceptions.
* Every change of the tile or of the row's ECO can move the row's tree: band
  repeaters under it moved the tile pins by 37 ps, and the ECO moves 14 of the
  tree's 37 nets after their own route; no stage routes the tree alone with
  the present router (tools notes).
* The tile's windows for its configuration and reset inputs still come from
  the model alone, and the row reads one reset path at -1.3 ps in the flow; the
  port check covers the Y and local ports only. The tile budgets 80 ps for
  these inputs where the row delivers them about 113 ps after its last
  cfg_pipe stage's clock; on the first build of the clock branch the row
  missed there by 17.1 ps at sign-off.
* Flat timing reads the Y and local inputs a few ps worse for hold than the
  row does through the tile's timing view.
* The window model leaves out the spread of the port registers' clocks and of
  d over a port's bits (review row V2); the offsets measured on the built row
  stand in for it, and they were measured on an earlier build (the tile reads
  its Y and local inputs 10 to 12 ps better for hold than the row of release
  1.4).
* The netlist benches, scan shift and four-state runs are zero-delay.
* The scan chains are not reordered by clock leaf, so the hold buffers on
  scan hops between leaves stay (review finding F8).
* CI takes about 25 minutes on a machine that runs other work (25 minutes for
  9d70f36 beside the release run).

| target | limit | measured | from |
|---|---|---|---|
| clock, tile | 709 ps, both modes | setup -23.0 ps at SS (264 endpoints, Y inputs), hold +5.5 ps at FF, +11.5 ps at TT | whole sign-off run of the tile |
| clock, row | 709 ps, both modes | setup -9.2 ps at SS (964 endpoints, Y inputs into the tiles); hold -5.7 ps at FF (206 endpoints, Y inputs of tile 0), +2.7 ps at TT, +17.0 ps at SS | whole sign-off run of the row |
| flat timing | 709 ps | setup -7.4 ps at SS (774 endpoints across the tile boundary), hold +8.1 ps at SS and -7.7 ps at FF (289 endpoints, Y and local inputs into the tiles) | `make flat-timing` |
| hop latency | at most 8 cycles | 8 from a Y input and from the `lcl_in` transfer, 7 from an X input; 8 on the final netlists | tile and row `test=latency`, `make bench-netlist` |
| folded X link rate | at least 99% | 100% (slot 6 to 7 and wrap link slot 1 to 0), the same on the final netlists | row `test=link`, `make bench-netlist` |
| saturation throughput | recorded | 19.7% per port at the row, 59.6% at the tile; on the final netlists 20.2% at the row and 59.6% at the tile | `test=workload`, `make bench-netlist` |
| cells per tile | about 41,000 | 28,404 synthesized, 39,419 routed (fill, decap and taps apart) | `make figures-tile` |
| row cells | about 345,000 | 8 tiles and 37,046 of the row's own (fillers and taps apart), 352,398 in all | `make figures-row` |
| SLVT share | at most 35% | 32.47% tile, 23.35% row's own cells (31.51% with the tiles) | `make own-checks` |
| outline | about 24:1 | 1,645.1 x 78.1 um, 21.1:1 (23.9:1 at 62% did not route) | `make own-checks`, runs/noc_row_outline.rst, runs/noc_row_margin.rst |
| die area | tile 14,106 um2, row 132,480 um2 | tile 13,649 um2, row 128,482 um2 | whole sign-off runs |
| channels | at most 12 um | 11.664 um | `make own-checks` |
| tile utilization | 62% | 54.6% (cells and taps over the core of 71.55 um) | `make own-checks` |
| tile clock | insertion at most 197 ps mean, skew at most 51 ps, at SS | insertion 198.7 ps mean (183.1 to 210.4 ps), skew 27.3 ps | `make own-checks` |
| row clock | at SS: tile pins at most 517 ps, T at most 714 ps, skew at most 15 ps at the tile pins and 60 ps with the row's registers | tile pins 611.8 ps (609.7 to 615.3 ps), T 787.4 ps, skew 5.6 ps at the tile pins and 36.2 ps with the row's registers, on sign-off's extraction | `make own-checks` |
| port windows | the tile reads no Y or local port more than 3 ps better than the row | up to 11.7 ps better for hold (Y inputs), setup met by this rule | `make port-windows`, `make own-checks` |
| peak-workload power | recorded | 21.06 mW per tile, 192.6 mW for the row with its tiles, at TT with the activity of `test=workload` that sign-off annotates | whole sign-off runs |
| static IR drop | 0.45% tile, 1.95% row at 1x; 3% summed at 1.25 times the peak | at 1x: tile 0.311% VDD and 0.362% VSS, row 1.343% VDD and 1.316% VSS; at 1.25 times, worst 1.543% on VDD and 1.886% on VSS (row), 1.451% summed over a tile | whole sign-off runs, `make ir-peak` |
| coverage | 90% of lines and branches | tile 99.4% and 99.5%, row 99.6% and 99.6% | whole sign-off runs |
| mutants | 26 of 30, 14 of 20 | tile 29 and 19 (29 and 20 with d02508e), row 28 and 20 | whole sign-off runs; tile `--only mutants` after d02508e |
| scan shift, four-state reset | pass | pass on the final netlists of both levels | `make scan-sim xcheck` |

Every figure in the table is from the run of release 1.4 (commit 9d70f36),
except the tile's mutant count with d02508e, from its own mutant run. The own
checks pass 23 of 38 targets; the misses are utilization, outline, the tile's
mean insertion, the row's tree budgets (two targets), the tree's route, the
row's tree against the tile's constraints (three targets), the tile's hold
windows against the row (three targets, which have no pending row of their
own; row tile_windows gives their cause) and flat timing (three targets).
What is open is listed in [signoff/pending](signoff/pending), each miss with
its figure and cause. The routed tile above and the IR maps in doc/images are
from the same run.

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
