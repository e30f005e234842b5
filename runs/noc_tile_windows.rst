Tile windows from the built tree
================================

Up to release 1.0 the tile's Y and local windows rested on the plan's tree:
517 ps at SS and 400 ps at FF at the tile pin (review finding G1). On sign-off's
extraction the built tree reached the pins at 702 to 746 ps at SS, so the tile
was padded for 35 ps of early arrival where the row needed far more, which was
most of the row's hold miss at FF.

Change
------

- The windows take the tree as built, on sign-off's extraction, from the row
  with the spacing rule and the balance (run record Row clock tree spacing):
  623 ps at SS and 493 ps at FF at the tile pins, with spreads of 4 and 14 ps,
  half of which comes off each side. The late window of a Y input went from
  461.7 to 474.3 ps, and the early one from -35.0 to -51.3 ps.
- The tile's repairs pad hold with SLVT buffers only (review finding G4),
  because SLVT costs the least setup at SS for the same delay at FF (run
  record Tile hold padding of SLVT buffers). Under the new share of 0.45% the
  drop of such a tile no longer fails.
- An own check fails when the built tree leaves the windows' figures by more
  than 10 ps (mean) or 4 ps (spread), at SS and FF.

Results
-------

Whole sign-off run of the tile at f816fcc's flow (``--record``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - windows from the tree, SLVT padding
   * - setup at SS
     - -9.6 ps (67 endpoints)
     - -32.7 ps (278 endpoints, TNS -5.09 ns)
   * - hold at FF
     - +3.4 ps
     - -0.7 ps (4 endpoints)
   * - hold buffers (RVT / SLVT)
     - 4,396 / 735
     - 10 / 7,696
   * - SLVT share
     - 18.9%
     - 34.6%
   * - power
     - 19.57 mW
     - 21.96 mW
   * - static drop, VDD / VSS
     - 0.266% (limit 0.3%)
     - 0.295% / 0.390% (limit 0.45%)
   * - insertion at SS, mean
     - 192.2 ps
     - 200.3 ps (target 197 ps)

The wider early window costs setup at SS by its padding: 16 ps more of it at
FF, about 27 ps at SS in SLVT. The tile's setup miss is the window that the
row's tree leaves, now on the tile's side. The row built on this tile routed to
0 violations, and its tree moved again: its tile pins came out at 596.2 ps at
SS and 471.3 ps at FF, 27 and 22 ps earlier than the windows' figures, so the
own check on the windows fails on this build.

Credit input budget, tried
--------------------------

On this build the row's worst setup path, at sign-off and in flat timing
(-90.8 ps), runs from a link's credit register to a tile's credit input::

    844.7 ^ u_link_2to4.credit_stage1[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   1222.4 v rebuffer81902/Y (BUFx2_ASAP7_75t_L)
   1255.0 v u_tile_2/input5757/Y (BUFx3_ASAP7_75t_SL)
   1342.3 ^ u_tile_2/rebuffer580/Y (INVx1_ASAP7_75t_R)
   1450.9 v u_tile_2/rebuffer581/Y (INVx1_ASAP7_75t_R)
   1522.7 v u_tile_2/u_output_east.credit_return[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)

The credit register stands beside the receiver, so the credit crosses the next
tile and reaches the pin 378 ps after the clock, while the tile's constraints
give every X input 80 ps, and the tile built that input's path from slow cells.
A trial gave the credit inputs 400 ps. The tile, synthesized again, read
-44.8 ps in its flow (against -38.0 ps), and the row on it stopped at its
global route, at -92.8 ps through row cells after the trial of threshold swaps
(against -15.5 ps). The trial was not kept, and the cause of the row's loss was
not traced.

Not done
--------

- The windows were not derived again from the row of this tile. Every change
  of the tile moves the row's tree by tens of picoseconds (run record Row
  clock tree spacing), so the loop does not settle by itself.
- The SLVT share is within 0.4 points of its limit of 35%.
- The four hold misses at FF (-0.7 ps, on Y inputs) were not repaired. The
  flow read +2.2 ps there, short of its own margin of 5 ps.
