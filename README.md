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

The design is not signed off. **Release 1.6 is commit 7218bcb**: one
`make signoff` on a clean checkout of it rebuilt both levels from the RTL and
ran every sign-off step (run record [Release 1.6](runs/release_1_6.rst)). The
target table at the end of this section is from that run. Since release 1.5
the tile's ECO tunes each input port's hold buffer chain to its margin after
the repairs, and the row's layout stages time the tiles by the tile's views
of release 1.5, kept in [views/noc_tile](views/noc_tile/README.rst), so that
a change inside the tile reaches sign-off on the row's layout as it stands:
the row's layout is release 1.5's, byte for byte. Releases 1.5 (622bd67), 1.4
(9d70f36), 1.3 (622861d), 1.2 (28ceed3), 1.1 (af7e2af) and 1.0 (e4a54dd) stay
buildable from their commits.

* The tile's run ends SIGNOFF OPEN, on setup alone: 27 checks pass, DRC,
  LVS, IR drop, clocks, electrical, hold, mutants, the record and every
  function check among them. It misses setup by 20.9 ps at SS on its Y credit
  and Y flit inputs (211 endpoints), the Y window deficit: the hold padding
  for FF costs about 1.6 times its delay at SS, on top of the row tree's OCV,
  and the windows take the row's extreme reading over five builds. It meets
  hold by 3.0 ps at FF. Its SLVT share is 31.24%.
* The row's run ends SIGNOFF OPEN on its slack and its `levels` check (the
  tile): 28 checks pass, DRC, LVS, routing, slew and the other electrical
  limits, IR drop, clocks, crossings, equivalence, gate-level simulation,
  power, mutants, the record and every function check among them. It misses
  setup by 13.6 ps at SS on the Y inputs into the tiles (682 endpoints) and
  meets hold at every corner (+6.6 ps at FF).
* Flat timing misses setup by 13.9 ps at SS across the tile boundary and
  meets hold at every corner (+5.1 ps at FF).
* The tile reads no Y, local, configuration or reset port more than 3 ps
  better than the row does (`make port-windows`): at most 3.2 ps worse for
  hold and 3.6 ps worse for setup on the inputs.
* The row's tree reaches the tile pins at 603.8 ps at SS with a spread of
  4.3 ps, and T is 774.4 ps, against the plan's 517 and 714 ps; the tile's
  constraints take 614 ps, 10.2 ps more.
* The tile's core is held at the present height, at 54.9% and 21.1:1: the
  tile of 62% gave a row whose global route overflowed at the configuration
  fan-out from the west end into channels 0/1 and 1/2 (run records Row route
  margin and Row congestion at the west channels).
* Hand-off views of both levels build with `make handoff` and are read back
  by it; the bump table and the integration notes are in
  [doc/bumps.rst](doc/bumps.rst) and [doc/integration.rst](doc/integration.rst).

Against the figures listed before the local-hop repair (the flow of 971fe67
on the RTL of a40ce67), hold is met at every corner of both levels and of
flat timing, the port-window check passes, and the row's setup is back to
-13.6 ps (-13.551 ps), but the tile reads -20.9 against -19.0 ps and flat
timing -13.9 against -3.7 ps. Those figures came from windows that the row of
that build read alike at a working point where its registers stood about 11
ps later against the tile interiors; windows that the row reads alike cost
the tile what its hold padding costs at SS (run records Release 1.5 and
Release 1.6). Putting the Y credit registers on the tile's port register
branch (00ccbc7) read the tile at -18.4 ps and the row at -13.1 ps, but took
the tile's SLVT share to 37.0%, over the cap of 35%, and was taken back.

Known weaknesses, beyond the open list:

* The row is laid out on the tile's views of release 1.5 and signed off on
  the tile as built. A tile whose port timing moves far from the kept views
  leaves the row's repairs aimed at the old timing, which only sign-off
  shows. Nothing renews the kept views: when the tile's ports change they
  must be replaced by hand, which gives the row a new layout. A change of the
  tile's abstract or mean insertion still reaches the row's layout stages (the
  release's mean insertion differs from release 1.5's by 0.01 ps, and the
  row's tree stage built the same tree on it).
* The row's detailed route does not close on every draw: two of the last ten
  row builds stopped at 67,216 and 65,000 violations, the second on M6 in
  the channels (run record Port chain tuning and kept row views).
* The tile's ECO tunes the input chains on the routed stage's extraction;
  routed again, a tuned input can hold up to 5 ps more at FF than the tuning
  read. Its legalization with the unchanged cells locked found no room for
  sized-up buffers on a trial tile with other windows (DPL-0033); nothing
  guards against it on the release's tile, where it did not occur.
* Until the row's layout took the kept views, its reading of the tile's ports
  moved from one build of the tile to the next, by 4 ps on the Y and local
  inputs (6 ps for hold), 13 ps on the Y credits, 16 ps on the configuration
  inputs and 13 ps on the outputs over five builds; the windows take its
  extreme, to within 3 ps, so they are that much wider than the row of
  release 1.6 reads. The tile's own reading under the same windows moved by
  up to 6 ps between builds.
* The row's ECO can make a long net much slower than its detailed route left
  it: on one working build its slew repair strung 13 buffers along a scan hop
  across a tile and read setup at -209.3 ps there, where the detailed route
  had met it by 244.1 ps (run record Release 1.5); no stage guards against it,
  and the release's row does not show it.
* The row's global route stage reports hold but does not gate it, because
  its estimates read the tree's long tap feeds up to 365 ps slower than
  extracted; the detailed route stage gates hold on extracted wires. Its
  setup gate lets setup through row cells down to a fifth of the period, and
  the detailed route gate lets hold down to the ECO's 20 ps margin through to
  the ECO's hold repair (run records Port register clock branch and Release
  1.4). The detailed route stage reads signoff/pending for its gate but does
  not list it among its inputs, so a change of that file alone does not run
  the gate again.
* Three surviving mutants, tile 17 and row 19 and 21, are unkillable by any
  legal input by reasoning, not by proof (run record Release 1.4, section
  Mutants).
* The row's flow figures of shift mode are read with the shift constraints
  over the functional exceptions.
* Every change of the tile's abstract or mean insertion, or of the row's
  ECO, can move the row's tree: band repeaters under it moved the tile pins
  by 37 ps, the ECO moves 3 of the tree's 37 nets after their own route, and
  the tile pins came at 601.8 to 625.3 ps at SS over six builds; no stage
  routes the tree alone with the present router (tools notes).
* Flat timing can read the Y and local inputs a few ps worse for hold than
  the row does through the tile's timing view.
* The window model leaves out the spread of the port registers' clocks and of
  d over a port's bits (review row V2); the offsets measured on the built row
  stand in for it.
* The netlist benches, scan shift and four-state runs are zero-delay.
* The scan chains are not reordered by clock leaf, so the hold buffers on
  scan hops between leaves stay (review finding F8).
* CI takes about 20 minutes (19 minutes for 9c1dff1 on an otherwise idle
  machine, 34 minutes for 622bd67 beside a release run).

| target | limit | measured | from |
|---|---|---|---|
| clock, tile | 709 ps, both modes | setup -20.9 ps at SS (211 endpoints, Y credit and Y inputs), hold +3.0 ps at FF, +8.5 ps at TT, +17.2 ps at SS | whole sign-off run of the tile |
| clock, row | 709 ps, both modes | setup -13.6 ps at SS (682 endpoints, Y inputs into the tiles); hold +6.6 ps at FF, +12.8 ps at TT, +19.5 ps at SS | whole sign-off run of the row |
| flat timing | 709 ps | setup -13.9 ps at SS (723 endpoints across the tile boundary), hold +14.8 ps at SS and +5.1 ps at FF | `make flat-timing` |
| hop latency | at most 8 cycles | 8 from a Y input and from the `lcl_in` transfer, 7 from an X input; 8 on the final netlists | tile and row `test=latency`, `make bench-netlist` |
| folded X link rate | at least 99% | 100% (slot 6 to 7 and wrap link slot 1 to 0), the same on the final netlists | row `test=link`, `make bench-netlist` |
| saturation throughput | recorded | 19.7% per port at the row, 59.6% at the tile; on the final netlists 20.2% at the row and 59.6% at the tile | `test=workload`, `make bench-netlist` |
| cells per tile | about 41,000 | 28,393 synthesized, 39,416 routed (fill, decap and taps apart) | `make figures-tile` |
| row cells | about 345,000 | 8 tiles and 36,866 of the row's own (fillers and taps apart), 352,194 in all | `make figures-row` |
| SLVT share | at most 35% | 31.24% tile, 24.17% row's own cells (30.50% with the tiles) | `make own-checks` |
| outline | about 24:1 | 1,645.1 x 78.1 um, 21.1:1 (23.9:1 at 62% did not route) | `make own-checks`, runs/noc_row_outline.rst, runs/noc_row_margin.rst |
| die area | tile 14,106 um2, row 132,480 um2 | tile 13,649 um2, row 128,482 um2 | whole sign-off runs |
| channels | at most 12 um | 11.664 um | `make own-checks` |
| tile utilization | 62% | 54.9% (cells and taps over the core of 71.55 um) | `make own-checks` |
| tile clock | insertion at most 197 ps mean, skew at most 51 ps, at SS | insertion 203.2 ps mean (187.5 to 218.0 ps), skew 30.5 ps | `make own-checks` |
| row clock | at SS: tile pins at most 517 ps, T at most 714 ps, skew at most 15 ps at the tile pins and 60 ps with the row's registers | tile pins 603.8 ps (601.9 to 606.3 ps), T 774.4 ps, skew 4.3 ps at the tile pins and 30.4 ps with the row's registers, on sign-off's extraction | `make own-checks` |
| port windows | the tile reads no Y, local, configuration or reset port more than 3 ps better than the row | at most 3.2 ps worse (hold, Y inputs) and 3.6 ps worse (setup, configuration and reset inputs) on the inputs, at least 4.8 ps worse on the outputs | `make port-windows`, `make own-checks` |
| peak-workload power | recorded | 21.35 mW per tile, 194.9 mW for the row with its tiles, at TT with the activity of `test=workload` that sign-off annotates | whole sign-off runs |
| static IR drop | 0.45% tile, 1.95% row at 1x; 3% summed at 1.25 times the peak | at 1x: tile 0.339% VDD and 0.414% VSS, row 1.413% VDD and 1.404% VSS; at 1.25 times, worst 1.629% on VDD and 1.857% on VSS (row), 1.568% summed over a tile | whole sign-off runs, `make ir-peak` |
| coverage | 90% of lines and branches | tile 99.4% and 99.5%, row 99.6% and 99.6% | whole sign-off runs |
| mutants | 26 of 30, 14 of 20 | tile 29 and 20, row 28 and 20 | whole sign-off runs |
| scan shift, four-state reset | pass | pass on the final netlists of both levels | `make scan-sim xcheck` |

Every figure in the table is from the run of release 1.6 (commit 7218bcb).
The own checks pass 32 of 40 targets; the misses are utilization, outline,
the tile's mean insertion, the row's tree budgets (two targets), the tree's
route, the row's tree at the tile pins against the tile's constraints at SS
(10.2 ps against 10 ps) and flat setup. What is open is listed in
[signoff/pending](signoff/pending), each miss with its figure and cause. The
routed tile above and the IR maps in doc/images are from the same run.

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
Y, local, configuration and reset ports of both levels, compared), `make port-clock-trial` (the Y
port registers' clock branch built on the tile's tree stage database, on
placement estimates), `make own-checks`,
`make early`, `make model`, `make pictures`. Build results go to `build/`.
