Tile placement at SS
====================

The tile flow runs floorplan, pins, grid, scan swap, global placement with
stitching, and placement with repair, one session a stage. Timing is at SS in
the functional mode with the scan flops, the clock gates, 5% derates and
25 ps uncertainty, on an ideal clock.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
   * - A
     - first placement of the full tile
     - -5.1
     - -7.5
   * - B
     - fractional-drive cells barred in layout too
     - -12.5
     - -18.2
   * - C
     - new local unit RTL
     - +6.8
     - 0
   * - D
     - new local unit RTL (08:49)
     - -18.0
     - -1,025.5
   * - E
     - X credits moved to mid-edge on west and east
     - -22.5
     - -2,324.9
   * - F
     - as E, placement seed 2
     - -21.4
     - -1,796.1
   * - G
     - as E, placement seed 3 (kept)
     - -2.7
     - -3.7

- In run A the repair steps used ``NOR2xp33`` and other fractional-drive
  cells that synthesis had been barred from. The layout now reads the same
  list, less the scan flops and clock gates that it must size.
- A setup margin of 15 ps in ``repair_timing`` gave -35.6 ps, and a second
  repair round after legalization gave -16.4 ps, both worse than one plain
  round. Neither was kept.
- Runs E to G differ only in the placer's seed, and spread over 20 ps. We
  keep seed 3 and the mid-edge credits, because the credit pins then sit
  nearest the switch allocator. A new RTL drop can move the result again by
  this much.

Failing paths
-------------

Every end within 20 ps of failing starts at an X credit input. The worst in
run G::

  start              end                                                       slack  gates  distance
  east_in_credit[0]  u_input_ym.vc[0].u_fifo.occupancy/D                          -2.7     19    160.7 um
  east_in_credit[0]  u_switch_allocator.input_port[4].u_input_arbiter.mask/D      +1.3     16    146.3 um
  east_in_credit[2]  u_input_local.vc[3].u_fifo.occupancy/D                       +3.6     19    150.6 um

In runs D and E the same credit input also reached ``u_output_east.vc[*].count``,
``u_input_west.credit_vc`` and the VC allocator's ``busy`` flags, with 16 to 23
gates and 100 to 190 um of wire. These are the X credit bypass of the switch
allocator (review finding R9): the credit arrives 80 ps into the cycle, is
counted in switch allocation and sets the pop of every input FIFO across the
tile. The fix belongs to the RTL (fewer levels from ``*_in_credit`` to the
grant), not to the flow.

Figures of run G
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - tile
     - 188.000 x 65.340 um
   * - cells (taps excluded)
     - 33,976 (RVT 70.8%, LVT 18.9%, SLVT 10.4%)
   * - cell area
     - 7,021.1 um2
   * - utilization, cells and taps over the core
     - 58.5%
   * - worst hold slack (ideal clock, before hold repair)
     - -8.8 ps
   * - global placement overflow
     - 0.098
   * - chains
     - 8, of 1,599 flops each
   * - flow from synthesis to placed DEF
     - 1 min 37 s on 4 threads

Not checked here: hold (repaired with the clock tree), routing, and the shift
mode's own timing. The placed netlist with its chains is proved equal to the
RTL with ``scan_en`` at 0.
