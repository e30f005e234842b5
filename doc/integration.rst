Integration notes
=================

``noc_row`` is one router row of the folded 8x8 torus. The chip places eight
copies, one in each strip between two rows of compute tiles, and joins them
through their Y links. Each row contains eight router tiles (slots 0 to 7 from
west to east), closes its own X ring, and is configured over an AHB-Lite slave.
The ports, flits, registers and reset rules are specified in the interface.
These notes give what the chip needs around the block.

Outline and placement
---------------------

The row is a hard block of 1,645.056 x 78.102 um (the row LEF), placed
unrotated in its strip. Its tiles stand at x = 40.176 + 199.584 s um and
y = 2.736 um (slot s, the row's final DEF), each 187.92 x 72.63 um. The block
routes signals on M2 to M7, obstructs M1 to M9 over its whole area in the LEF,
and brings VDD and VSS out only on its M9 straps, which the bumps land on.

Row pins
--------

Every signal pin is on M5 along the long edges or on M4 along the west edge
(the row's final DEF and LEF):

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - count
   * - north
     - ``yp_*_s`` and ``lcl_*_s`` of each slot s, directly above its tile
     - M5
     - 4,408
   * - south
     - ``ym_*_s`` of each slot s, directly below its tile
     - M5
     - 2,240
   * - west
     - ``noc_clk``, ``noc_rst_n``, ``hclk``, ``hresetn``, ``ahb_*``,
       ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - M4
     - 123
   * - east
     - none
     -
     - 0

The north pins of a slot are 551 pins at 0.336 um pitch, starting 1.26 um
east of the tile's west edge (41.436 to 226.860 um for slot 0). They follow
the compute tile's pin order of the interface (section North-edge pin order),
west to east and bit 0 first. We checked the order on the final DEF for
slots 0, 3 and 7:

.. list-table::
   :header-rows: 1

   * - order
     - pins
   * - 1
     - ``yp_out_credit[2:0]``, ``yp_in_valid``, ``yp_in_flit[135:0]``
   * - 2
     - ``lcl_in_valid``, ``lcl_in_ready``, ``lcl_in_head``, ``lcl_in_tail``,
       ``lcl_in_user[2:0]``, ``lcl_in_data[127:0]``
   * - 3
     - ``lcl_out_valid``, ``lcl_out_ready``, ``lcl_out_head``,
       ``lcl_out_tail``, ``lcl_out_mark``, ``lcl_out_user[2:0]``,
       ``lcl_out_data[127:0]``
   * - 4
     - ``yp_out_valid``, ``yp_out_flit[135:0]``, ``yp_in_credit[2:0]``

Each pin stands over the same pin of the tile below it (``yp_out_credit[0]``
at 1.26 um in the tile LEF and at 41.436 um in the row for slot 0), so the
compute tile's pins can face the row's with no crossing. The south pins of a
slot (280) are ``ym_out_credit``, ``ym_in_valid``, ``ym_in_flit``,
``ym_out_valid``, ``ym_out_flit`` and ``ym_in_credit`` in that order, west to
east. The west pins are not in bus order. Their exact positions are those of
the row LEF.

Port budgets
------------

The row is timed with these delays outside it, in ``func``, each counted from
the mean clock arrival at the row's registers (the row's functional
constraints and the sign-off limits of the row, which agree):

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay, max / min
     - driver and load
   * - ``yp_*``, ``ym_*``
     - ``noc_clk``
     - 390 / 0 ps
     - BUFx4 (RVT), 10 fF
   * - ``lcl_*``
     - ``noc_clk``
     - 285 / 0 ps
     - BUFx4 (RVT), 10 fF
   * - ``ahb_*``
     - ``hclk``
     - 900 / 0 ps
     - BUFx4 (RVT), 10 fF
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``noc_clk``
     - 300 / 0 ps, hold only in ``func``
     - BUFx4 (RVT), 10 fF
   * - ``scan_in[15]``
     - ``hclk``
     - 900 / 0 ps, hold only in ``func``
     - BUFx4 (RVT), 10 fF
   * - ``scan_out[15]``
     - ``hclk``
     - 900 / 0 ps
     - 10 fF

``scan_en`` is held at 0 in ``func``. The budgets assume that the flop
outside the row is clocked at the row's mean register arrival, with the
uncertainty (25 ps setup and 8 ps hold on ``noc_clk``, 60 ps and 8 ps on
``hclk``) and the 5% OCV of the constraints. Skew between the rows is not in
the budgets. In ``shift`` every port
has 2 ns of its 10 ns clock outside, max, and 0 min. ``noc_rst_n`` and
``hresetn`` are bounded to 709 ps from the pin to their first synchronizer
stage, with no clock latency and no hold check.

Clocks
------

``noc_clk`` (709 ps) and ``hclk`` (2 ns) are asynchronous to each other, and
both enter at the west edge (``noc_clk`` at y = 34.3 um on M4). Inside the
block ``noc_clk`` runs on a trunk to the centre of the row and from there
through an H-tree to the tiles' clock pins and the register taps in the
channels. ``hclk`` clocks only the west end region. In ``shift`` both clocks
run at 10 ns.

The insertion delays of the final row, on sign-off's extraction, nominal
(``make figures-row`` and the row's figures at FF in the run of release 1.6,
whose row layout is release 1.5's):

.. list-table::
   :header-rows: 1

   * - sinks
     - SS
     - FF
   * - tile clock pins
     - 603.8 ps (601.9 to 606.3)
     - 480.9 ps (477.1 to 482.6)
   * - tile registers, through the tile's mean insertion
     - 603.8 + 169.3 ps
     - 480.9 + 113.8 ps
   * - row registers
     - 775.7 ps (764.1 to 794.5)
     - 591.5 ps (576.2 to 610.7)
   * - mean of all registers (T)
     - 774.4 ps
     - 593.1 ps

The tile registers' figure is the tile's mean register arrival behind its
clock pin at the slew that the row gives there, which the tile flow writes
against the pin's slew with its timing views (``noc_tile_insertion_SS.tsv``
and ``_FF.tsv``); the row balances its registers on it. A new build of the
tile moves the row's registers with it, and the tile's port windows count
from the same mean.

``hclk`` reaches its registers in 44.7 to 61.6 ps at SS with OCV applied (the
row's final clock latency report). The row's Liberty views (section Views)
fold the insertion into their clock-to-output and setup arcs. The chip must balance
``noc_clk`` of all eight rows to one another at their mean register arrival,
because the Y links between rows are synchronous.

Resets
------

Both reset inputs are asynchronous and pass a two-stage synchronizer on their
own clock, so both clocks must run while either reset is asserted. At
power-up (interface, section Resets):

#. Start both clocks.
#. Assert ``noc_rst_n`` of all eight rows together and ``hresetn``, each for
   at least 16 cycles of its own clock, with the two overlapping.
   ``hresetn`` must be asserted before ``noc_rst_n`` ends, or the network can
   reload an unknown snapshot.
#. Release them. ``ahb_hreadyout`` rises after the third rising edge of
   ``hclk`` with ``hresetn`` high.
#. Configure the row (section Configuration). The local ports become ready
   once the configuration has reached the tiles.

Later:

* The chip must assert ``noc_rst_n`` of all eight rows together. A Y link can
  neither refuse a flit nor resynchronize its credits, so a row reset on its
  own would break the links to its neighbours.
* The compute tiles must treat ``noc_rst_n`` as the loss of every packet in
  flight.
* ``hresetn`` can be asserted alone. The network keeps running on its last
  configuration.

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
  edge (its actual clock-to-pin time at each corner is in the row's Liberty
  view of that corner),
* the row captures a Y input that arrives up to 390 ps after the clock edge.

The wire between two rows, with its repeaters and the clock skew between the
rows, must fit between the actual output time and 390 ps at both corners. The
minimum delays are 0, so the block holds with no delay outside it. Skew between
rows beyond the wire's own minimum delay is for the chip to cover.

Power grid
----------

The block is fed only through its supply bumps, and M8 and M9 over it carry
power only. We place 64 bumps in 32 columns every 50 um from x = 34.136 um,
in two rows at y = 14.051 and 64.051 um, with VDD and VSS alternating along
each row and between the rows. Each pad is 25 x 25 um and lies inside the
outline, 1.551 um from the long edges. One column stands over the centre of
tile 0, and the columns drift by 0.416 um a tile against the tile pitch, so
each tile sees the same four columns within 2.9 um. The grid under the pads
is described in the plan (section Power grid).

The static IR limit is 3% per rail at 1.25 times the power of the peak
workload, which is 2.4% at the workload's own power. The row grid takes 1.95%
of that, from the bumps to the tiles' M5 straps, and each tile 0.45%. The
budget counts from the bumps, so any drop ahead of them belongs to the chip.
Sign-off feeds each bump at its feed points, the crossings of its net's M8 and
M9 straps under the pad.

.. include:: bumps.rst

Scan
----

The row has 16 scan chains, shifted at 100 MHz with ``scan_en`` high. Both
clocks must be driven at 10 ns during shift.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - contents
   * - 0 to 9
     - ``noc_clk``
     - chain c runs through chain c of every tile, in the slot order 0, 2, 4,
       6, 7, 5, 3, 1
   * - 10 to 14
     - ``noc_clk``
     - the row's own flops, 1,195 or 1,196 a chain: link registers,
       configuration pipeline, noc side of the crossing
   * - 15
     - ``hclk``
     - 150 flops: the AHB slave, its registers and the hclk side of the
       crossing

The lengths of chains 10 to 15 are those of the row's scan stage
(``scan_chains.txt`` of the row build). ``scan_en`` is also the test enable
of every clock gate. The scan flops have only an inverted output, so the data
inverts at each flop along a chain, and patterns must be generated from the
final netlist.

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

A COMMIT written in the first 5 hclk cycles after ``noc_rst_n`` falls can load
the registers at once, and the reload after the reset then sends that
snapshot, not registers written later in the reset. A COMMIT written later in
the reset stays pending until the noc side has left reset.

Coordinates (ROW_Y and SLOT_X) may only be committed while the network carries
no packet. Marking and throttle constants can be committed at any time. After
``noc_rst_n`` the row reloads its last committed configuration by itself. After
an ``hresetn`` alone the registers and the snapshot are back at their reset
values, so software must configure the row again before the next
``noc_rst_n``, or the network stays unconfigured after it. The register map is
in the interface, section AHB-Lite registers.

Views
-----

``make handoff`` writes the views below into ``build/handoff``, with a
manifest of their sizes and SHA-256 sums. None of them is committed. The
rule reaches the routed databases through the layout rules, so on an
up-to-date build it reruns no layout stage.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``noc_row.gds``
     - the routed row with the kit's cells and the eight tiles merged in
   * - ``noc_row.lef``, ``noc_tile.lef``
     - abstracts with pins, supply pins and obstructions of every used layer
   * - ``noc_tile_SS.lib``, ``noc_tile_TT.lib``, ``noc_tile_FF.lib``
     - timing models of the tile, one corner each
   * - ``noc_row_SS.lib``, ``noc_row_TT.lib``, ``noc_row_FF.lib``
     - timing models of the row, one corner each, written from the row's
       functional constraints less the port driver, on the extracted layout
       with the tiles' views of the same corner, one corner a session
   * - ``noc_row.v``, ``noc_tile.v``
     - final netlists. The row's instantiates ``noc_tile`` eight times as a
       black box, so both files are needed.
   * - ``noc_row_{SS,TT,FF}.spef``, ``noc_tile_{SS,TT,FF}.spef``
     - parasitics of each level, the row's without the tiles' insides
   * - ``noc_row.func.sdc``, ``noc_row.shift.sdc``, ``noc_tile.func.sdc``,
       ``noc_tile.shift.sdc``
     - constraints of each mode as written from the extracted layout, with the
       port delays' reference registers named
   * - ``noc_row_bumps.csv``
     - the bump table above, with each bump's number of feed points

The ASAP7 kit has a single extraction corner. The three SPEF files of a level
carry the same RC, up to rounding in the last digit, and the corners differ
only by the cell and tile Liberty.

``make handoff`` then reads the views back from ``build/handoff`` into
``build/handoff_check``: the signal pins of each level compared bit by bit
across its netlist, LEF abstract and Liberty views
(``scripts/handoff_pins.py``), and each level's netlist linked on the kit's and
the tile's views with its SPEF of each corner and its SDC of each mode
(``flow/handoff_readback.tcl``). It fails when a pin is missing or turned in a
view, when the netlist does not link, when a driven net has no parasitics in
the SPEF, or when an SDC names an object that is not there.

Open and unchecked
------------------

The design is not signed off. The views as delivered are those of release 1.6
(commit 7218bcb; run record Release 1.6), and these items of the sign-off open list
are open on them, with that run's figures:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - ``noc_tile:slack:setup/func/*``, ``noc_row:levels:noc_tile``
     - tile setup -20.9 ps at SS, Y credit and Y inputs into their registers
   * - ``noc_row:slack:setup/func/*``
     - row setup -13.6 ps at SS, Y inputs into the tiles
   * - ``tile_windows``
     - the row's tree at the tile pins 10.2 ps (SS) earlier than the tile's
       constraints take, 0.2 ps over the own check; the port-window check
       passes
   * - ``flat_timing``
     - flat setup -13.9 ps at SS; hold met (+5.1 ps at FF)
   * - ``row_clock``
     - insertion 603.8 ps at the tile pins against 517 ps, T 774.4 ps against
       714 ps
   * - ``row_tree_route``
     - 3 of the tree's 37 nets moved by the row's ECO after their own route
   * - ``tile_clock``
     - tile mean insertion 203.2 ps at SS against 197 ps
   * - ``tile_utilization``
     - 54.9% against 62%
   * - ``row_outline``
     - 21.1:1 against about 24:1

Hold is met at every corner of both levels and of flat timing.

Beyond the list:

* The row's layout was made on the tile's timing views of release 1.5
  (``views/noc_tile``); the delivered views of the row, sign-off and flat
  timing time it with the tile as delivered.
* The SPEF corners are not RC corners (section Views).
* The views were read back only by the project's own read-back (section
  Views), with the same tools that wrote them, not by the chip's tools.
* The bump positions are those of the row's grid stage. The chip's bump
  pitch and pad size must match them, which nothing here checks.
