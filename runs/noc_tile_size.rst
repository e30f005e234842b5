Tile size: choice of DATA_VC_DEPTH
==================================

The requirements plan about 41,000 cells a tile at a data VC depth of 5, accept
depths from 2 to 6, and the row at about 345,000 placed cells. We synthesized
the full tile at three depths with the same script and settings (SS Liberty,
LVT, RVT and SLVT, 709 ps), before any other change to the RTL.

.. list-table:: First synthesis of noc_tile
   :header-rows: 1

   * - DATA_VC_DEPTH
     - cells
     - registers
     - area (um2)
     - estimated miss of 709 ps
   * - 2
     - 24,062
     - 8,616
     - 4,246.9
     - 13 ps
   * - 5
     - 31,876
     - 12,726
     - 5,928.8
     - 10 ps
   * - 6
     - 32,944
     - 14,096
     - 6,320.2
     - 22 ps

Depth 6 comes nearest 41,000 cells, so it is the tile's default and the row
instantiates the tile with no override. The count is still about 20% under the
plan's estimate. The estimate counted a wider buffer structure than synthesis
built: every FIFO entry is one row of gated flops with no enable multiplexer,
and the read multiplexers and the crossbar map to AND-OR trees. Nothing was
added to reach the number.

The registers at depth 6 set the tile's scan chains: ceil(14,096 / 1,500) = 10
chains, declared in the tile's RTL.

After the RTL changes of the same day the depth-6 tile synthesizes to 32,792
cells and 14,162 registers (6,360.0 um2), and places at 35,885 cells with the
scan swap and placement repair. Eight tiles and the row's own 12,702 cells give
about 300,000 placed cells before the clock trees, against the 345,000 of the
requirements.
