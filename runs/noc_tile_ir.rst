Tile static IR drop
===================

The routed tile of run C (:doc:`noc_tile_signoff`) met timing, DRC and
LVS, but its static drop at the workload's power (20.86 mW) missed the tile's
0.3% share: 0.482% on VDD and 0.443% on VSS. We rebuilt the tile's grid with
denser M5 straps and M3 straps between them, took the tile from synthesis to
the ECO stage again and judged the drop with ``scripts/ir_map.tcl`` first and
then with sign-off. Every tool run used 4 threads or fewer.

Cause
-----

Sign-off's drop map puts both worst points on clock leaf buffers::

   drop/VDD  0.48186 % (at most 0.3), 3.37 mV at clkbuf_leaf_116_noc_clk (17.712, 71.01)
   drop/VSS  0.44257 % (at most 0.3), 3.1 mV at clkbuf_leaf_79_noc_clk (28.944, 1.62)

Of the 679 leaf buffers, 128 draw over 10 uW each. The 36 such BUFx12f
leaves draw 16.5 to 35.2 uW, about 8 uW of it internal and the rest the
switching of their clock nets. With the IR script on the same database, the
six worst cells over 5 uW on each rail are leaf buffers. The second worst
VDD point is a pair of BUFx12f leaves side by side in one row
(``clkbuf_leaf_30`` and ``_31`` at y = 22.95 um). The worst VDD points lie in
the top rows and the worst VSS points in the bottom rows, which are 4.7 to
5.8 um from the nearest feed row of their net.

At the kit's resistances the two 0.018 um rails of a net give about 28 ohm/um
together, and a via stack from M2 to M5 (3, 2 and 2 cuts) about 20 ohm. A
leaf 1.7 um from the nearest stack of its net, with the next one 3.7 um
away, sees about 44 ohm, most of it in the rail, so the 31 uA of a 21.6 uW
leaf drops 1.4 mV before it reaches M5. Only more connections near the
leaves remove that part.

Trials
------

Each trial rebuilt the grid on run C's routed database and ran the IR script
with sign-off's instance power of run C and the tile's committed feed
points. On that database the script reads 0.062% (VDD) and 0.036% (VSS)
more than sign-off. It feeds each point through a 0.6 um square of the
solver's source file, and sign-off through a 0.12 um pin shape.

.. list-table::
   :header-rows: 1

   * - M5 pairs (um)
     - M3 pairs (um)
     - M4 pairs (um)
     - VDD (%)
     - VSS (%)
     - note
   * - 5.4, 2.7 in the middle third
     - none
     - none
     - 0.544
     - 0.479
     - run C
   * - 2.7
     - none
     - none
     - 0.341
     - 0.314
     -
   * - 5.4, 2.7 in the middle third
     - 2.7
     - 2.16
     - 0.377
     - 0.351
     -
   * - 5.4, 2.7 in the middle third
     - 1.35
     - 4.32
     - 0.324
     - 0.306
     - gaps narrower than SDFHx2
   * - 5.4, 2.7 in the middle third
     - 1.08
     - 4.32
     - 0.431
     - 0.280
     - M3 straps on the VDD stacks, gaps too narrow
   * - 5.4, 2.7 in the middle third
     - 0.9
     - 4.32
     - 0.289
     - 0.254
     - gaps too narrow
   * - 5.4, 2.7 in the middle third
     - 0.675
     - 4.32
     - 0.251
     - 0.239
     - no site for 14,780 cells
   * - 2.7
     - 2.7
     - 2.16
     - 0.271
     - 0.297
     - M4 takes VSS stacks
   * - 2.7
     - 2.7
     - none
     - 0.289
     - 0.260
     - kept
   * - 2.7, all 69 columns fed
     - 2.7
     - none
     - 0.244
     - 0.201
     - kept, new feed table

- The M3 straps tie the rails of neighbouring rows together, so a hot cell
  draws from several rails. They must stand between the M5 pairs: at a pitch
  of 1.08 um every fifth pair fell on a VDD strap, where it took the place of
  the stack (1,596 M2 to M3 stack vias on VDD, against 6,251).
- M4 pairs every 2.16 um cost VSS a quarter of its stacks (6,900 of 9,177)
  where they crossed them, and VSS got worse.
- The placer keeps cells with M2 shapes out from under an M3 strap. With
  pairs every 0.675 um, 14,780 cells of run C's placement found no site
  (``DPL-9525`` for FAx1, ICGx1, SDFHx1 and SDFHx2, then ``DPL-0036``). The
  widest of them, SDFHx2, is 1.404 um, so the pairs need about 1.5 um
  between them, and the 2.7 um of the M5 lattice leaves room for one pair.
  Only the 0.675 um grid was tried in placement. The others between it and
  2.7 um leave gaps narrower than SDFHx2.

Fix
---

``flow/pdn_tile.tcl`` now lays M5 pairs every 2.7 um over the whole tile
(69 columns, the 47 old ones among them) and minimum-width M3 pairs on
tracks halfway between them, joined to the M2 rails. The tile's supply pins
stay on M5, so the row still lands on them from its M6 straps. The clock tree
is unchanged.

The new M5 pins need new feed points. The table generator in the row's grid
stage follows them: run with ``ROW`` and ``TILE`` in our build folders it
wrote 621 points a rail (69 columns at the same 9 feed rows), all 423 old
points among them. The table is in ``build/h4b/noc_row/noc_tile.power.toml``
and is not yet in ``signoff/``, so the sign-off run below fed only the old
47 columns.

Results
-------

The tile was built from synthesis with the new grid and the current tile
constraints, whose Y and local input budgets are tighter than run C's.

.. list-table::
   :header-rows: 1

   * - figure
     - run C
     - new grid
   * - SS setup WNS after the ECO (ps)
     - +15.2
     - +0.4
   * - hold WNS SS / FF after the ECO (ps)
     - +19.2 / +6.8
     - +16.6 / +5.5
   * - router DRC, antenna
     - 0, 0
     - 0, 0
   * - ECO: changed cells, nets routed again
     - 726, 1,452
     - 787, 1,573
   * - global route, edges over the adjusted capacity (all with free tracks)
     - 540
     - 2,189
   * - cells (no fill, decap or tap), cell area (um2)
     - 46,139, 8,699.2
     - 44,120, 8,544.1
   * - utilization, cells and taps over the core
     - 65.4%
     - 64.3%
   * - clock tree buffers and inverters, skew at SS (ps)
     - 946, 31.7
     - 771, 55.2
   * - IR script, 1.53 W/mm2 spread by area, committed feed points (VDD / VSS %)
     - 0.179 / 0.177
     - 0.117 / 0.131
   * - sign-off power, of it in the clock (mW)
     - 20.86, 3.63
     - 21.53, 3.10
   * - IR script, sign-off's instance power, committed feed points (VDD / VSS %)
     - 0.544 / 0.479
     - 0.317 / 0.259
   * - IR script, sign-off's instance power, new feed table (VDD / VSS %)
     - not run
     - 0.270 / 0.239
   * - sign-off ir, committed feed points, VDD (%, mV)
     - 0.482, 3.37
     - 0.281, 1.97
   * - sign-off ir, committed feed points, VSS (%, mV)
     - 0.443, 3.10
     - 0.269, 1.88

The worst setup path after the ECO is a Y input (``yp_in_flit[116]`` to
``u_input_yp.port_register.flit_reg[116]``, 440 ps of input delay), which
the new input budget sets. The detailed route needed 7 iterations to reach
no violation.

The sign-off figures come from::

   signoff run signoff/noc_tile.toml -D tile=build/h4b/noc_tile --only power,ir --out build/h4b/signoff_ir -j 2

and read::

   PASS  power        3 of 3 items passed, 633 s
   FAIL  ir           2 of 3 items passed, 945 s
           fail pending/drop/*: nothing fails under the pending row noc_tile:ir:drop/*: remove the row
   drop/VDD  0.28129 % (at most 0.3), 1.97 mV at _44983_ (17.253, 69.93)
   drop/VSS  0.269 % (at most 0.3), 1.88 mV at rebuffer5193 (0.918, 2.7)

Both rails now meet the share, and the ir check fails only because the
pending row for the drop no longer covers a failure and must be removed. The
worst VDD point is an INVx3 beside the BUFx12f leaf ``clkbuf_leaf_17``
(27.8 uW) in the top rows. The worst VSS point is a buffer at the west end of
a rail, west of the first strap pair. The IR script still reads VDD over the
share (0.317%) with the committed feed points, and under it (0.270%) with
the new table.

Run times
---------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - placement
     - 81 s
   * - clock tree with repair
     - 197 s
   * - global route with repair
     - 125 s
   * - detailed route and extraction
     - 225 s
   * - ECO
     - 66 s
   * - synthesis to ECO
     - 12 min 8 s
   * - slow view, LEF and the row's feed table (row synthesis, floorplan, grid)
     - 34 s
   * - one grid trial with the IR script
     - 4 s
   * - sign-off power and ir
     - 15 min 52 s

The machine was shared (load average 6 to 10), so the stage times are not
comparable with run C's.

Not run or not checked
----------------------

- No sign-off run with the new feed table, which is not in ``signoff/`` yet.
- Only the power and ir groups of sign-off were run. DRC and LVS by the
  decks, the router's check by sign-off and sign-off's timing were not run
  on the new tile.
- The clock skew at SS rose from 31.7 to 55.2 ps with the same tree
  settings, and sign-off's clocks check was not run on it.
- The setup margin after the ECO is 0.4 ps in the flow, against 15.2 ps in
  run C. We did not run the old grid on the new constraints, so the share of
  each in the loss is not known.
- The row's own drop was not run with the new tile grid.
- Smaller leaf clusters or smaller leaf drivers were not tried.
