Integration notes
=================

``noc_row`` is one router row of the folded 8x8 torus. The chip places eight
copies, one in each strip between two rows of compute tiles, and joins them
through their Y links. Each row contains eight router tiles (slots 0 to 7 from
west to east), closes its own X ring, and is configured over an AHB-Lite slave.
The ports, flits, registers and reset rules are specified in the interface.
These notes give what the chip needs around the block.

Views
-----

The Makefile builds every view from a clean checkout. None of them is
committed.

.. list-table::
   :header-rows: 1

   * - view
     - level
     - contents
   * - GDS
     - row
     - the routed row with the eight tiles merged in
   * - LEF
     - row, tile
     - abstracts with pins, obstructions and the supply pins
   * - Liberty
     - row, tile
     - timing models at SS and at FF
   * - netlist
     - row
     - the final Verilog netlist, tile netlists included
   * - SPEF
     - row, tile
     - parasitics at the maximum and minimum RC corners
   * - SDC
     - row
     - one file each for ``func`` and ``shift``
   * - bump assignment
     - row
     - the position and rail of each supply bump

Row pins
--------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - count
   * - north
     - ``yp_*_s`` and ``lcl_*_s`` of each slot s, directly above its tile
     - 4,408
   * - south
     - ``ym_*_s`` of each slot s, directly below its tile
     - 2,240
   * - west
     - ``noc_clk``, ``noc_rst_n``, ``hclk``, ``hresetn``, ``ahb_*``,
       ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 117
   * - east
     - none
     - 0

Above each tile the north pins follow the compute tile's pin order, from west
to east:

#. ``yp_out_credit``
#. ``yp_in_valid``
#. ``yp_in_flit[0]`` to ``yp_in_flit[135]``
#. the ``lcl_in_`` signals
#. the ``lcl_out_`` signals
#. ``yp_out_valid``
#. ``yp_out_flit[0]`` to ``yp_out_flit[135]``
#. ``yp_in_credit``

The exact positions and layers of all pins are those of the row LEF.

Clocks
------

``noc_clk`` (709 ps) and ``hclk`` (2 ns) are asynchronous to each other, and
both enter at the west edge. Inside the block ``noc_clk`` runs to a driver at
the center of the row and from there through a balanced tree to the tiles and
the link registers. ``hclk`` clocks only the west end region. The insertion
delay of each clock is in the row Liberty. In ``shift`` both clocks run at
10 ns.

The Y links between rows are synchronous, so ``noc_clk`` of all eight rows must
be one clock, balanced between the rows.

Resets
------

* The chip must assert ``noc_rst_n`` of all eight rows together. A Y link can
  neither refuse a flit nor resynchronize its credits, so a row reset on its
  own would break the links to its neighbors.
* The compute tiles must treat ``noc_rst_n`` as the loss of every packet in
  flight.
* ``hresetn`` can be asserted alone. The network keeps running on its last
  configuration.
* Both clocks must run while either reset is asserted, because each reset is
  synchronized on its own clock and acts synchronously.

The minimum length of each reset and the first cycle in which each port accepts
a transfer after it are given in the interface, section Resets.

Y links
-------

A Y link joins slot s of one row to slot s of the next. The connections for row
y and row y+1 (rows counted modulo 8) are:

.. list-table::
   :header-rows: 1

   * - row y output
     - row y+1 input
   * - ``yp_out_flit_s``, ``yp_out_valid_s``
     - ``ym_in_flit_s``, ``ym_in_valid_s``
   * - ``yp_out_credit_s``
     - ``ym_in_credit_s``

and in the other direction:

.. list-table::
   :header-rows: 1

   * - row y+1 output
     - row y input
   * - ``ym_out_flit_s``, ``ym_out_valid_s``
     - ``yp_in_flit_s``, ``yp_in_valid_s``
   * - ``ym_out_credit_s``
     - ``yp_in_credit_s``

Because a packet turns from X into Y at its destination column, all rows must
hold the same SLOT_X. All rows must also be built with the same
``DATA_VC_DEPTH``, because a sender's credit counts start at its receiver's
buffer depth.

There is no pipeline register for the Y links in this block. A Y output is
launched from a register in the tile, and a Y input is written straight into an
input buffer of the tile. The next router row is two compute rows away, so most
of the cycle is left to the wire between the rows. The row is timed with 390 ps
of input and output delay on every Y pin, counted from the mean arrival of
``noc_clk`` at its registers:

* the row drives a Y output no later than 709 - 390 = 319 ps after the clock
  edge, and its actual clock-to-pin time is in the row Liberty,
* the row captures a Y input that arrives up to 390 ps after the clock edge.

The wire between two rows, with its repeaters and the clock skew between the
rows, must fit between the actual output time and 390 ps at both corners. The
minimum delays are 0, so the block holds with no delay outside it. Skew between
rows beyond the wire's own minimum delay is for the chip to cover.

Power grid
----------

The block is fed only through its supply bumps, and M8 and M9 over it carry
power only.

* The bumps are at 50 um pitch in two rows 50 um apart along the strip.
* In each bump row VDD and VSS alternate, and the two rows are offset so that
  each VDD bump faces a VSS bump.
* The x positions repeat every 100 um and fall at the same offsets in every
  200 um tile pitch, so each tile sees four VDD and four VSS bumps.
* Each pad is 25 um square and lands on the M9 straps under it.

The static IR limit is 3% per rail at 1.25 times the power of the peak
workload, which is 2.4% at the workload's own power. The row grid takes 2.1%
of that, from the bumps to the tiles' M5 straps, and each tile 0.3%. The
budget counts from the bumps, so any drop ahead of them belongs to the chip.

Scan
----

The row has 13 scan chains, shifted at 100 MHz with ``scan_en`` high. Both
clocks must be driven at 10 ns during shift.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - contents
   * - 0 to 7
     - ``noc_clk``
     - chain c runs through chain c of each tile from slot 0 to slot 7
   * - 8 to 11
     - ``noc_clk``
     - the row's own flops: link registers, configuration pipeline, noc side
       of the crossing
   * - 12
     - ``hclk``
     - the AHB slave, its registers and the hclk side of the crossing

``scan_en`` is also the test enable of every clock gate. The scan flops have
only an inverted output, so the data inverts at each flop along a chain, and
patterns must be generated from the final netlist.

Configuration
-------------

Software configures each row through its AHB-Lite slave after both resets:

#. Wait for ``ahb_hreadyout`` after ``hresetn`` ends.
#. Write ROW_Y with the row's Y coordinate. Leave SLOT_X at its reset value
   unless the chip's X numbering differs.
#. Write MARK, THROTTLE and TIMER.
#. Write 1 to COMMIT.
#. Poll STATUS until busy reads 0. STATUS.configured then reads 1, and the
   local ports become ready once the configuration has reached the tiles.

Coordinates (ROW_Y and SLOT_X) may only be committed while the network carries
no packet. Marking and throttle constants can be committed at any time. After
``noc_rst_n`` the row reloads its last committed configuration by itself. After
an ``hresetn`` alone the registers and the snapshot are back at their reset
values, so software must configure the row again before the next
``noc_rst_n``, or the network stays unconfigured after it. The register map is
in the interface, section AHB-Lite registers.
