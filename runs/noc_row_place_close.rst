Row placement: pitch, row scan and placed timing
================================================

The row was rebuilt on the depth-6 tile with the row's own scan chains, and its
placed timing was worked on at SS in func with ideal clocks. Every run below
used the same tile views and row netlist (12,722 cells, 6,176 row flops).

Pitch and outline
-----------------

The tile width and the tile pitch are now multiples of 0.432 um, the least
common multiple of the site width (0.054 um) and the M5 track pitch
(0.048 um), so every tile origin lies on both grids. The largest such pitch
that keeps channels within 12 um is 462 x 0.432 = 199.584 um.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - tile
     - 187.920 x 71.550 um (435 x 0.432 um wide)
   * - tile pitch
     - 199.584 um
   * - channels
     - 11.664 um, all seven
   * - west and east end regions
     - 40.176 and 19.872 um
   * - row outline
     - 1,645.056 x 77.022 um, 21.4:1 (target about 24:1)

The bumps keep their 50 um pitch from a column over the centre of tile 0. Each
tile therefore lies 0.416 um further west of its bump columns than the one
before, 2.912 um at slot 7, which the M6 and M7 straps absorb. The shorter row
holds 32 bump columns instead of 33, and the last one stands at x = 1,584 um,
so the east end region has no column of its own. The power tables in
``signoff/`` were written from the 200 um grid and must be regenerated
(``make power-sources``) before the next IR run.

The narrower tile placed at -21.3 ps (TNS -256.9 ps), against -8.0 ps at
188 um. The pending row for the tile carries the new figure.

Row scan
--------

A scan stage after the power grid swaps every row flop to its SDFH twin and
puts it back into its fence (5,952 of the 6,176 flops are fenced). A stitch
stage then places the row once and orders the chains by location: the flops of
one clock are cut into horizontal bands, and each chain runs east along the
lower half of its band and back west along the upper half, so that it starts
and ends at the west edge. Each synchronizer's second stage follows its first.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 0 to 9
     - noc_clk
     - tile chains, slots 0, 2, 4, 6, 7, 5, 3, 1
   * - 10 to 14
     - noc_clk
     - 1,206, 1,205, 1,205, 1,205, 1,205
   * - 15
     - hclk
     - 150

``scan_en`` drives a trunk of 12 buffers that runs east along the row. Each
trunk buffer feeds one branch buffer, which feeds up to 24 leaf buffers or tile
``scan_en`` pins, and each leaf drives up to 24 SE pins.

Placed timing
-------------

The first run missed by 1,029 ps. Its worst paths ran through repair buffers
that the legalizer had moved far from their nets::

  u_cfg_pipe_2.stage4[37]/QN  ->  INVx13  ->  load_slew99973 (BUFx6f)
        524.13   597.05 v load_slew99973/Y
        542.47  1139.52 v u_tile_2/cfg_mark_threshold[2]
                -1016.31   slack (VIOLATED)

Repair inserted about 9,000 buffers, two on nearly every link wire, and the
channels are almost all fence, so the legalizer moved them up to 400 um. Three
changes in ``row_place.tcl`` each helped:

* The driver of every net that spans more than 100 um starts at drive 4.
* Where a net has loads right beside its driver and others across a tile (a
  tile pin and a scan input, a tile reset and the link resets of another
  slot), the far loads go behind a buffer at the driver.
* A repair buffer placed within 15 um of its driver's fence joins that fence.

Cutting short boxes for the X credit registers and the last cfg_pipe stage
out of the strips, at the tile pins that they drive, made timing worse each time
it was tried. The boxes held the drivers of the link resets, and
their repair trees were packed into them. Runs B and C used the strips alone.
Fencing the AHB slave, the crossing and the reset synchronizers into the west
end region gave the largest single gain. Before that fence, the placer had pulled
the noc_clk shadows about 850 um east towards the cfg_pipe stages.

.. list-table:: Placement at SS, ideal clocks
   :header-rows: 1

   * - run
     - fences
     - placement changes
     - WNS func (ps)
     - TNS func (ps)
     - WNS shift (ps)
   * - A
     - strips, credit and cfg boxes
     - none
     - -1,028.8
     - -42,389.8
     - 38.7
   * - B
     - strips
     - drive 4, buffers join fences
     - -643.6
     - -10,221.9
     - -80.0
   * - C
     - strips
     - B and far loads isolated
     - -576.5
     - -11,356.4
     - -281.6
   * - D
     - strips, credit and cfg boxes
     - as C
     - -1,144.1
     - -41,142.5
     - -16.3
   * - E
     - as D
     - as C, buffers join only with all loads near, wire limit 400 um
     - -1,572.1
     - -141,741.2
     - -190.8
   * - F
     - strips, credit boxes, cfg stages spread evenly
     - as C
     - -760.3
     - -59,657.6
     - -275.7
   * - G (kept)
     - strips, west end fence
     - as C
     - -429.8
     - -9,209.8
     - 59.6

Run G has 23,166 row cells (tiles and taps apart), 11.2% of them SLVT, and
hold of -3.3 ps in both modes. ``make check-floorplan`` passes all 12 row
checks, and ``signoff run --early`` on the placed DEF ends SIGNOFF PARTIAL with
lock, placement, exceptions, constrained and sdc passed.

Closing the placed row
----------------------

Runs H to K start from run G's floorplan and take the tile's views from the
routed tile (its registered X credits and Y inputs), whose clock pin carries
235 ps of the tile's own tree. The placer times a tile pin as if the row's tree
will bring the clock that much earlier, so no latency is set by hand. A trial
that set it as well counted it twice and read every tile path 235 ps off.

* Run H fences the logic in front of the west end registers (231 cells that
  feed nothing else) with them, which ends the wandering capture enable. It
  moves each last ``cfg_pipe`` stage level with the tile pin that it drives, and
  the functional constraints no longer check setup on scan data into the tiles
  and out of ``scan_out``. The new worst paths were the Y outputs: the tile's
  pins drive 315 ps edges, repair buffered them, and the buffers, with no rows
  in the margins above and below the tiles, were legalized into the channels,
  500 um of wire for a 2.7 um net.
* Run I leaves the 6,648 nets from a tile pin to the row port facing it as they
  are. One miss was left, a tile output to its link register through a repair
  buffer 416 um away.
* Run J lets a buffer driven by a tile pin join the fence of its loads.
* Run K keeps the pin-wire rule to ports at the tile pin's x, so the scan
  outputs of tile 1, which run 250 um to the west edge, are buffered again.

::

  worst setup slack (SS, func)      23.3 ps
  total negative slack               0.0 ps
  worst hold slack (SS, func)        3.5 ps
  worst setup slack (SS, shift)    452.7 ps

.. list-table:: Placement at SS, ideal clocks, routed tile views
   :header-rows: 1

   * - run
     - change
     - WNS func (ps)
     - TNS func (ps)
     - SLVT
   * - H
     - west end logic fenced, last stage at its pin, scan setup exception
     - -379.9
     - -3,865.5
     - 5.1%
   * - I
     - H and pin wires left unbuffered
     - -112.9
     - -112.9
     - 2.7%
   * - J
     - I and tile-driven buffers join their loads' fence
     - 15.0
     - 0
     - 4.7%
   * - K (kept)
     - J with the pin-wire rule held to facing ports
     - 23.3
     - 0
     - 2.1%

Run K has 22,583 row cells. The scan exception rests on the equivalence proofs
of the placed row and tile with ``scan_en`` at 0, which show that no scan input
reaches a register in functional mode. Shift mode still times every scan hop.

The unbuffered pin wires leave the row's Y and local ports without a buffer of
the row's own. Rows in the margins, with rails that keep clear of the straight
M5 pin wires, would give those ports their buffers. That was not tried.

Open misses
-----------

The misses of run G are closed at placement. The clock tree, routing and
sign-off of the row are recorded in :doc:`noc_row_route`.
