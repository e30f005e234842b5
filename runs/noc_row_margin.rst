Row route margin
================

The row's route was shown to close on the release tile only. Two runs measure
its margin against changes of the tile (review finding G3): the row flow of
release 1.1 (commit 2759e88) on the release 1.0 tile's views, through its
detailed route, and the same flow on a tile of 62% utilization, through its
global route. Both ran from scratch clones at 4 threads, beside the build of
the credit windows (run record Credit windows and band repeaters).

Runs
----

- Release 1.0 tile. The stages from floorplan to detailed route ran one by one
  on the views of the release 1.0 build (tile of 187.92 x 72.63 um, padded for
  release 1.0's windows). Its Y windows do not fit the present tree, so the
  global route's gate on hold (-54.3 ps at SS, -66.3 ps at FF against -50 ps)
  was set to report only, in the scratch clone. The detailed route took 8.7
  minutes and ended at 0 violations and 0 antenna violations.
- Tile of 62%. In the scratch clone the tile's minimum core height was set to
  0, so that the floorplan sizes the core for 62%: a core of 186.786 x 62.370
  um and a tile of 187.920 x 63.450 um, as in release 1.0's derivation. The
  tile routed clean at 63.5% (cells and taps over the core) and read -32.8 ps
  at SS in its own flow. The row on it stopped at the global route's gate
  (setup -107.6 ps, hold -106.1 ps at FF, on windows derived for the taller
  tile); the gate was set to report only and the database kept.

Overflow by layer
-----------------

The flow's global route does not print its congestion by layer, so each
row's banded database was routed globally once more in a session of its own
with the flow's layers, adjustments and clock spacing rule, and its final
report read. The totals differ from the flow's own run by a few percent
(48,652 in the flow's run of the 62% row), since that run is timing driven.

.. list-table:: Global route overflow in tracks (usage of the adjusted capacity)
   :header-rows: 1

   * - layer
     - release 1.1 row
     - row on the release 1.0 tile
     - row with the credit windows
     - row on the tile of 62%
   * - M2
     - 3 (13.1%)
     - 16 (12.7%)
     - 22 (13.4%)
     - 351 (29.2%)
   * - M3
     - 205 (21.5%)
     - 131 (21.7%)
     - 168 (22.1%)
     - 657 (24.4%)
   * - M4
     - 19 (20.8%)
     - 28 (20.2%)
     - 98 (20.8%)
     - 2,000 (34.0%)
   * - M5
     - 122 (15.3%)
     - 85 (15.1%)
     - 109 (15.5%)
     - 467 (17.0%)
   * - M6
     - 43,142 (90.8%)
     - 42,623 (91.1%)
     - 37,953 (90.8%)
     - 43,992 (95.9%)
   * - M7
     - 1,682 (19.7%)
     - 1,230 (20.1%)
     - 1,028 (20.4%)
     - 3,141 (23.1%)
   * - total
     - 45,173
     - 44,113
     - 39,378
     - 50,608

Every overflowing edge has real tracks left; the overflow is against the
adjustment of 0.5 on M6 and M7 and 0.25 below. The tightest area of every run
lies in channel 0/1, at 112% to 115% of what detailed routing can fill.

What it shows
-------------

The row routes clean on the release 1.0 tile, the release 1.1 tile and the
tile of the credit windows, so changes of the tile at its present height do
not break the row's route. On the tile of 62% M6 rises from 91% to 96% of its
adjusted capacity, the channels' lower layers fill (M4 2,000 tracks over), and
the earlier detailed routes of such a row rested at 92,052 to 122,635
violations (run record Row outline). The floorplan change at the cause, the
configuration fan-out from the west end (run record Row congestion at the
west channels), is not built, so the 62% tile stays open (pending
tile_utilization and row_outline). The detailed route of the row on the 62%
tile was not run again.
