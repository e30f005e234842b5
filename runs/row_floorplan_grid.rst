Row floorplan, power grids and early IR drop
============================================

We ran the row's floorplan, grid and placement stages on the synthesized row
(12,710 cells, 6,176 registers, ``noc_tile`` as a black box) with the placed
tile's abstract (188 x 65.61 um) and slow view. The stage commands were the
ones that ``flow/row.mk`` issues, run one at a time so that the tile's own
stages were not rebuilt while they were in use.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - row outline
     - 1,648.000 x 71.082 um, 23.2:1 (target about 24:1)
   * - west end region
     - 40.032 um
   * - channels
     - 11.968 to 12.016 um (tiles snapped to the 48 nm pin grid)
   * - east end region
     - 20.000 um
   * - row pins facing tile pins
     - 6,656, all on M5 tracks
   * - row pins on the west edge
     - 116
   * - link registers fenced
     - 4,480 (280 per strip beside each tile edge)

The ratio is below 24:1 because the tile came out 65.61 um tall, not the
64 um of the plan's estimate.

Fences
------

The first runs on the real netlist legalized the link registers inside their
strips, but timing was far off. The report showed inverters of the link
registers placed up to 1,400 um from them::

   u_link_4to6.flit_stage2[56]$_DFF_P_ DFFHQNx1_ASAP7_75t_R 1236.06 14.58 tile6_west
   _17456_ INVx1_ASAP7_75t_SL 1634.526 26.73 -
   ...
   -1035.40 -351.40   library setup time
                -2476.57   slack (VIOLATED)

The kit's flops have only QN, so synthesis put an inverter after almost every
register. Those inverters joined no fence and found room only in the end
regions. We now fence each register's output inverter, and the gate of up to
three inputs on its D, with the register. A wire longer than 250 um is
buffered in the channels, and nets that cross a tile are kept to M6 and M7.
Earlier trials on a stand-in netlist had already shown that strips filling a
whole channel leave repair buffers no room (DPL-0036), so each channel keeps
most of its middle lane free.

The first two runs below used the tile's previous abstract (65.07 um tall).

.. list-table:: Placement at SS, ideal clocks, before and after
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - registers fenced alone
     - -6,253.9
     - -4,488,741
     - not counted
   * - inverters and gates fenced with them
     - -6,480.7
     - -49,742
     - not counted
   * - plus 250 um wire limit and timing repair
     - -1,549.6
     - -14,183
     - 67

Of the 67 endpoints, 8 are ``scan_out[7:0]``. Each chain leaves tile 7 and
crosses the row to its west-edge pin (about 1,400 um), but the functional
constraints give those outputs 300 ps. The other 59 miss by up to 361 ps,
on X credit and valid bits (``u_link_4to2.valid_stage2``,
``u_tile_*/east_in_credit``) and on seven ``u_cfg_cdc.shadow_value`` bits.
The credit bypass leaves about 100 ps from the channel register to the tile
pin, so those registers must sit at the pins.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - level
     - width (um)
     - pitch of a VDD/VSS pair (um)
     - where
   * - M1, M2
     - both
     - 0.018
     - rails
     - cell rows
   * - M5
     - tile
     - 0.12
     - 5.4, and 2.7 in the middle third
     - whole tile, pins of the tile
   * - M5
     - row
     - 0.12
     - 4.0
     - channels and end regions
   * - M6
     - row
     - 0.288
     - 8.0
     - whole row, centred on the tile height
   * - M7
     - row
     - 0.544
     - 10.0
     - whole row
   * - M8
     - row
     - 1.6
     - 6.0
     - whole row
   * - M9
     - row
     - 1.6
     - three pairs at 4.0 steps under each bump column
     - 33 columns at 50 um, one over each tile centre

Over a tile 929 of 1,025 M6 tracks and 2,557 of 2,937 M7 tracks stay free for
signals. The links need 280 M6 tracks there. The grid builder dropped M9
straps that stood less than about 2 um from a strap of the other net laid by
a separate ``add_pdn_stripe``. The pairs under a pad are therefore 2.4 um apart.

Early IR drop
-------------

Loads are 1.5 W/mm2 over the die, drawn by the placed cells and tiles by their
area, at the typical corner (0.7 V). The row is fed at 396 points per rail on
its M9 straps under the 25 um pads of its 66 bumps. The tile is fed at 376
points per rail where the row's M6 straps cross its M5 pins.

.. list-table::
   :header-rows: 1

   * - design
     - load (mW)
     - VDD drop (mV, %)
     - VSS drop (mV, %)
     - share at the workload's power (%)
   * - row, floorplanned (tiles only)
     - 175.7
     - 4.57, 0.653
     - 4.64, 0.663
     - 2.1
   * - row, placed
     - 175.7
     - 4.40, 0.629
     - 4.47, 0.639
     - 2.1
   * - tile, placed
     - 18.5
     - 1.20, 0.171
     - 1.20, 0.171
     - 0.3

All figures are estimates, since no power figure from the workload exists yet.
The row's analysis includes the tile's M5 pin shapes, so the M5 drop between
the row's M6 straps is counted at both levels.

Early sign-off
--------------

``signoff run --early`` on the placed row DEF could not start from
``signoff/noc_row.toml``, because the row's ``design.json`` does not exist yet.
With a scratch configuration that names the tile's views, the layout checks
passed::

   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  sdc          13 of 23 items passed

The ``sdc`` failures are port budgets, drivers and loads that no
``[[timing.port]]`` states for the scan ports and in the shift mode, and the
tile macro given with its slow view only.

Not checked
-----------

* The grid has not been through DRC. The V6 and V8 cut pitches follow earlier
  sign-off results on this kit and were not verified on this layout.
* The row's own flops are not yet swapped to scan flops or stitched into
  chains 8 to 12.
* There is no clock tree. All slack is with ideal clocks.
