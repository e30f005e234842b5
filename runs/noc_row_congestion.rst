Row congestion at the west channels
===================================

The row's detailed route closes only narrowly. The row on the SLVT-padded tile
rested at 62,716 violations, and rows on the tile of 62% at 92,052 to 122,635,
most of them M6 shorts where the links come down into channels 0/1 and 1/2
(review finding G3). We measured the routed release to find why those two
channels fail first. ``scripts/row_tracks.tcl`` counts the tracks of each tile
span and channel, and ``scripts/congestion_picture.tcl`` draws the map.

Tracks
------

The tile's abstract obstructs M1 to M5, so over a tile only M6 (east-west)
and M7 (north-south) carry signals, and the flow routes signals on M2 to M7.
M8 keeps 416 of its 975 tracks free of straps everywhere, unused. The via
stacks from M8 to the tiles' M5 straps sit inside the M6 and M7 straps and
take no track of their own. M6, in tracks over the die height:

.. list-table::
   :header-rows: 1

   * - region
     - available
     - links (eq.)
     - configuration (eq.)
     - scan enable (eq.)
     - free
   * - tile 0
     - 1,088
     - 217.7
     - \-
     - \-
     - 30
   * - channel 0/1
     - 1,094
     - 361.5
     - 222.2
     - 131.0
     - 20
   * - channel 1/2
     - 1,094
     - 361.3
     - 221.1
     - 119.5
     - 20
   * - channel 6/7
     - 1,094
     - 432.6
     - 26.7
     - 58.3
     - 54
   * - tile 7
     - 1,088
     - 271.9
     - \-
     - \-
     - 447

"eq." is a class's wire length in the region over the region's length, the
tracks that it would fill end to end. Each channel takes about 570 link drops.
What comes on top falls from 675 drops in channel 0/1 to 155 in channel 6/7,
and 463 of that difference is configuration. No net crosses a channel without
a pin in it, because the repair buffers of the long nets stand in every
channel that they pass (2,531 cells beside 738 flops in channel 0/1), so every
crossing drops from M6 to the rows and back. In channel 0/1, 210 of the 218
free M5 tracks and 159 of the 162 free M7 tracks carry drop wire.

.. list-table:: Fan-out from the west end through the channels
   :header-rows: 1

   * - channel
     - configuration
     - scan enable
     - links (tile 0 turnaround)
     - resets
     - clock
   * - 0/1
     - 664
     - 406
     - 282
     - 6
     - 1 (trunk)
   * - 1/2
     - 252
     - 414
     - \-
     - 3
     - \-

Global route
------------

The release's global route (the flow's settings, adjustment 0.5 on M6 and M7)
reads 93.14% on M6 with 60,959 of its 62,569 overflow, against the adjusted
capacity. No gcell edge lacks a real track. The tightest area lies in channel
0/1::

  [INFO GRT-9010] 60708 gcell edges exceed the adjusted capacity by 62569 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (234.8, 29.6) (237.1, 31.9) um: 111% of what detailed routing can fill; 0.1% of the die is above 100%.

The row on the SLVT-padded tile left 11,233 of its violations in channel 0/1,
8,421 in channel 1/2 and 2,812 in channel 6/7, the same fall from west to east
as the configuration drops. A row with less overflow (29,357) also failed, so
the overflow alone does not predict the detailed route.

.. figure:: ../doc/images/row_congestion_M6.png

   M6 usage of the west part of the row (west end, tiles 0 to 3), from
   OpenROAD's global route of the release's placement with the flow's
   adjustments, stopped after 5 passes. Over the tiles M6 is at the adjusted
   capacity, and the channels show the drops.

Cause and what follows
----------------------

The cause is the configuration fan-out from the west end: its nets drop into
every channel on their way east, on the one layer over the tiles that runs
east-west. The floorplan changes that follow, not built in this round:

- Put the configuration's long hops on M8, which has 416 free tracks over
  every region, or on M6 in the bands, away from the link drops.
- Keep the repair buffers of the configuration and scan enable nets out of the
  link channels, so that they pass a channel without dropping.
- Spread the ``cfg_pipe`` stages, so that fewer hops start at the west end.

The global route of the row on the 62% tile (63.45 um) could not be repeated:
no database of it was kept. The free-track counts use the least spacing only,
so they are an upper bound, and M2 to M4 were read from the global route's
usage alone.
