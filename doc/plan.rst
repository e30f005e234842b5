Plan
====

The block is one router row of the chip's folded 8x8 torus network-on-chip,
built in ASAP7 for 1.41 GHz (709 ps). It is a long strip between two rows of
compute tiles and contains eight identical router tiles, one per compute tile,
and a thin top level. The X ring of the row closes inside the block. The Y links
leave the strip on its north and south edges towards the next router rows.
There are no macros.

Each tile is a five-port, input-queued wormhole router (X+, X-, Y+, Y-, local)
with credit flow control. A flit is 128 data bits and 8 sideband bits, and every
port moves one flit per cycle (180 Gb/s). What is seen at the ports and
registers of both levels is specified in the document "Interface", and this
plan refers to it for exact behavior.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - own cells (estimate)
     - signal layers
   * - tile
     - ``noc_tile``
     - 8, ``u_tile_0`` to ``u_tile_7`` from west to east, all R0
     - 41,000 at depth 5, 25,000 at depth 2
     - M1 to M5
   * - row
     - ``noc_row``
     - top
     - about 17,000
     - M1 to M7

The tile is hardened once and placed eight times, so the row is
8 x 41,000 + 17,000 = 345,000 cells at depth 5. M8 and M9 carry power only.

The row takes the tile's abstract and its mean register insertion from the
tile as built. Its layout stages, from synthesis to the ECO, time the tiles by
the tile's SS and FF views of release 1.5, kept in ``views/noc_tile``, and
every reading after the layout (sign-off, the row's views, the port windows,
flat timing) by the tile's own. A change inside the tile that keeps its
abstract and insertion is then an ECO of the tile on the row's layout as it
stands; before, every change of the tile's timing gave the row a new draw,
and two of ten row builds did not close their detailed route (run record Port
chain tuning and kept row views).

* The row has two clocks, ``noc_clk`` and ``hclk``, and two active-low resets,
  ``noc_rst_n`` and ``hresetn``. The tile has one clock, ``noc_clk``, and one
  reset, ``noc_rst_n``, which the row drives already synchronized.
* Tile port groups are ``west_``, ``east_``, ``yp_``, ``ym_`` (links),
  ``lcl_`` (local port), ``cfg_`` (configuration) and ``scan_``.
* Row port groups are ``yp_``, ``ym_``, ``lcl_``, ``ahb_`` (the AHB-Lite
  signals other than ``hclk`` and ``hresetn``) and ``scan_``. A row port is
  the tile port's name with the slot number appended (``yp_out_flit_3``).
* The size parameter is ``DATA_VC_DEPTH`` of ``noc_tile``. The row instantiates
  the tile with no override, so the RTL default is the chosen depth.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
     - setup uncertainty
     - hold uncertainty
   * - ``noc_clk``
     - 709 ps
     - the tiles, the link registers, the noc side of the configuration
       crossing
     - 25 ps
     - 8 ps
   * - ``hclk``
     - 2 ns
     - the AHB slave, its registers and the hclk side of the crossing, all in
       the west end region
     - 60 ps
     - 8 ps

The two clocks are asynchronous. There are two modes:

* ``func``, with ``scan_en`` at 0.
* ``shift``, with ``scan_en`` at 1 by case analysis and both clocks at 10 ns
  (100 MHz).

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV.

Router pipeline
---------------

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - 1
     - BW
     - The flit at the input port is written into its VC FIFO. The FIFO entry
       is the router's input register. A Y input is first captured by a port
       register and written one cycle later.
   * - 2
     - RC
     - Head flits only. Dimension-order route and the VC class rule.
   * - 3
     - VA
     - Head flits only. Separable VC allocator, round-robin at both levels.
   * - 4
     - SA
     - Separable switch allocator with the credit check. The grant is
       registered, and the credit for the slot it frees is registered at the
       same edge.
   * - 5
     - ST
     - The granted FIFO entry is read and crosses the crossbar, and the output
       unit sets the congestion mark. Y and local outputs are registered in the
       tile. An X output leaves the tile unregistered.

Body and tail flits skip RC and VA, so they take two cycles less than their
head when they do not wait.

The Y inputs arrive 410 ps into the cycle (the row's 390 ps budget plus 20 ps
to the tile pin). After the clock tree the FIFO entry clock gates are clocked
about 118 ps ahead of the registers and need 74 ps of setup, which left about
130 ps for the VC and valid decode and missed by 48.6 ps at SS. The port
register puts the FIFO write and the gate enables behind a flop. X inputs come
from a link register 80 ps after the edge, so they write their FIFO directly.
The local input takes the local unit's send in the cycle of the send, decided
from the injection queue's registers, the credit counts and the throttle
lookup; it writes its FIFO directly too, and reaches the gate enables with
40.7 ps to spare at SS on the routed tile (run record Release 1.4).

Hop latency
~~~~~~~~~~~

An uncontended head flit enters a tile's input port in cycle 1. A hop ends
when the next router writes the flit into its input FIFO.

.. list-table::
   :header-rows: 1

   * - cycle
     - X input to X output
     - X input to Y output
     - Y input to Y output
     - lcl_in to X output
   * - 1
     - BW
     - BW
     - port register
     - transfer into the injection queue
   * - 2 to 4
     - RC, VA, SA
     - RC, VA, SA
     - BW, RC, VA
     - BW (sent from the queue), RC, VA
   * - 5
     - ST, captured by the first link register in the channel beside the
       sender
     - ST, captured by the tile's Y output register
     - SA
     - SA
   * - 6
     - second link register, in the channel beside the receiver
     - crosses to the next row, captured by its port register
     - ST, captured by the tile's Y output register
     - ST, captured by the first link register
   * - 7
     - written into the next router's input FIFO
     - written into the next row's input FIFO
     - crosses to the next row, captured by its port register
     - second link register
   * - 8
     -
     -
     - written into the next row's input FIFO
     - written into the next router's input FIFO

The hop latency is therefore 7 cycles from an X input, and 8 cycles from a Y
input and from the ``lcl_in`` transfer, against the requirement of at most 8.
From ``lcl_in`` to a Y output the head is captured by the Y output register in
cycle 6 and written into the next row's input FIFO in cycle 8. Dimension order
never turns from Y to X.

Credit loops
~~~~~~~~~~~~

The loop is counted from the cycle in which the sender's SA spends a credit to
the first cycle in which its SA can spend the returned credit again. Every
credit input is registered in its output unit before SA counts it. An X credit
used in the cycle it arrived was the tile's worst placed path (-21.3 ps), and
the row could not deliver it as early as that path needed. The sender tile's
credit register therefore takes the place of the second reverse link register:
the row keeps one credit register, beside the receiver, and the credit crosses
the tile between the two in a full cycle. Each folded link still has two
register stages each way, and the X loop stays at 7 cycles.

.. list-table::
   :header-rows: 1

   * - cycle
     - folded X link
     - Y link
   * - 0
     - sender SA
     - sender SA
   * - 1
     - sender ST into the first link register
     - sender ST into the Y output register
   * - 2
     - second link register
     - receiver's port register
   * - 3
     - receiver BW
     - receiver BW
   * - 4
     - receiver SA, credit registered at its end
     - receiver SA, credit registered at its end
   * - 5
     - reverse link register, beside the receiver
     - credit registered at the sender's input
   * - 6
     - credit registered at the sender's input
     - sender SA counts the credit
   * - 7
     - sender SA counts the credit
     -

The loop is 7 cycles on a folded X link and 6 cycles on a Y link. The Y link
has no pipeline register in this block, and the bench models each Y neighbor
with a tile's port timing.

Throughput
~~~~~~~~~~

A sender can have at most as many flits outstanding on a VC as the VC is deep,
and each credit comes back after one loop.

* Both data VCs of depth D on a folded X link sustain min(1, 2D/7) flits per
  cycle. Depth 4 and above give full rate, and depth 2 gives 4/7 (57%), as
  the requirements state for the 7-cycle loop.
* One VC sustains min(1, D/7) on an X link and min(1, D/6) on a Y link. One VC
  of depth 6 therefore covers the Y loop.
* A single stream whose X route crosses the wrap link is held to one VC on the
  links before and after the wrap, so alone it gets min(1, D/7) there (86% at
  depth 6). A link that also carries other traffic still runs at full rate.
* The local input of the crossbar carries the compute tile's data and the
  notifications that the tile returns. With packets of L flits, each packet
  delivered to the tile adds one notification, so at saturation the compute
  tile injects at most L/(L+1) flit per cycle (0.8 for L = 4).
  ``saturation_pct`` counts both classes.

Virtual channels
----------------

Every link has four VCs. VCs 0 and 1 form the data class and VCs 2 and 3 the
notification class. Data VCs are ``DATA_VC_DEPTH`` flits deep and notification
VCs 2 flits deep, all flop FIFOs with a clock gate per entry. The VC class rule
is tabulated in the interface, section Routing and the VC class rule. In short,
a packet whose route in the current dimension crosses the wrap link starts on
the first VC and is forced to the second after the wrap, the wrap link itself
may use either VC, and a packet that does not cross may take either VC and
keeps it. The rule is applied at injection and again at the turn from X to Y.
The X dateline is the wrap link between logical nodes 7 and 0, and the Y
dateline is the wrap between rows 7 and 0.

The rule keeps the channel dependency graph of each class acyclic. Take one
direction of one ring, with links 0 to 7 and link 7 as the wrap, and number its
channels as follows:

* the first VC of link i is channel i (0 to 6),
* both VCs of the wrap link are channel 7,
* the second VC of link i is channel 8 + i (8 to 14).

A packet that does not cross stays on one VC over links of rising index, so its
channel numbers rise. A crossing packet climbs the first VC to the wrap, takes
the wrap once, and continues on the second VC over links that lie before its
source, because a route is at most four hops. Its channel numbers also rise.
No packet uses the wrap link twice, so the freedom on the wrap link adds no
dependency between its two VCs. Dimension order puts all X channels ahead of
the Y channels. Between the classes, delivering a data packet can wait for its
notification to be sent, but a notification does not wait for data, because the
source's local unit consumes it without waiting and it does not reach a compute
tile. The notification class therefore always drains.

Where the rule allows either VC the router takes a free one, so packets between
one source and one destination can overtake each other. Flits of one packet
stay in order.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - contents
   * - input unit, five per tile
     - ``input_unit``, ``vc_fifo``, ``route_compute``
     - VC FIFOs, VC state, route and the class rule
   * - allocator
     - ``vc_allocator``, ``switch_allocator``, ``rr_arbiter``
     - separable VC and switch allocators with the credit check
   * - crossbar and output unit
     - ``crossbar``, ``output_unit``
     - 5x5 crossbar of 136 bits, credit counters per downstream VC, marking
   * - local unit
     - ``local_unit``, ``throttle_table``
     - injection under the throttle, ejection, notification return and
       consumption
   * - top logic
     - ``noc_row``, ``link_pipe``, ``ahb_regs``, ``cfg_cdc``, ``cfg_pipe``,
       ``reset_sync``
     - links, register slave, clock crossing, configuration and reset
       distribution
   * - wrappers
     - ``clock_gate``, ``sync_cell``
     - the only kit cells instantiated in the RTL (ICGx1 and two flops)

* The output unit marks a data flit when the credit count of its downstream data
  VC has stayed under the programmed threshold for the programmed window. A
  notification's mark bit passes unchanged. The exact rule is in the interface,
  section Marking.
* The local unit injects under a throttle of 64 entries, one per destination,
  each with a window and an in-flight count. Lookup and update each complete in
  one cycle. The interface, section Injection throttle, gives the rules and the
  outcome when an injection, a notification and a timer step meet on one entry.
* On ejection of a data packet the local unit returns a one-flit notification
  to the source on VC 2 or 3, carrying the packet's mark.

Physical order and X links
--------------------------

Slot s, counted from the west, holds logical X node L(s):

.. list-table::
   :header-rows: 1

   * - slot
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - logical node
     - 0
     - 7
     - 1
     - 6
     - 2
     - 5
     - 3
     - 4
   * - X+ faces
     - east
     - west
     - east
     - west
     - east
     - west
     - east
     - west

All tiles are placed in R0, so a tile's physical link ports are ``west_`` and
``east_``, and the tile maps them to X+ and X- from its own X coordinate (X+
faces east when x < 4).

.. list-table::
   :header-rows: 1

   * - link
     - logical nodes
     - passes over
   * - slot 0 west to slot 1 west
     - 0 and 7 (X wrap)
     - tile 0
   * - slot s east to slot s+2 west, s = 0 to 5
     - L(s) and L(s+2)
     - tile s+1
   * - slot 6 east to slot 7 east
     - 3 and 4
     - tile 7

Logical neighbors are therefore at most two tile pitches apart, and each tile
is overflown by one bidirectional link, two 140-bit links, on M6.

Link registers
~~~~~~~~~~~~~~

One direction of a link carries 137 bits forward (flit and valid) and 3 credit
bits back, 140 bits in all, and each bit passes two registers. The first
register of each path is in the channel or end region beside its sender and the
second beside its receiver. The valid and credit-valid registers take their
reset from the ``cfg_pipe`` of the slot they stand beside, so no reset net
crosses a tile.

* Per link end: the first stage of the outgoing flits (137), the second stage of
  the returning credits (3), the second stage of the incoming flits (137) and the
  first stage of the outgoing credits (3), so 280 flops.
* Each of the seven interior channels sits beside two link ends (slot k east and
  slot k+1 west), so it holds 560 flops.
* Each end region sits beside one link end (slot 0 west or slot 7 east), so it
  holds 280 flops.
* In all, 7 x 560 + 2 x 280 = 4,480 link flops.

After the scan swap 560 flops take 560 x 0.3645 = 204 um2, about a quarter of a
12 x 69 um channel, which leaves room for the repeaters and the clock tree.

Floorplan
---------

Tile pitch
~~~~~~~~~~

The supply bumps are at 50 um pitch and alternate VDD and VSS, so the pattern
repeats every 100 um. For the grid to be the same in each tile, all tiles must
see the same bumps, so the tile pitch is a multiple of 100 um. At the estimated
cell area below (12,100 um2 of core per tile) the candidates give:

.. list-table::
   :header-rows: 1

   * - pitch
     - tile
     - row
     - ratio
   * - 100 um
     - 88 x 138 um
     - 848 x 143 um
     - 6:1
   * - 200 um
     - 188 x 64 um
     - 1,648 x 69 um
     - 24:1
   * - 300 um
     - 288 x 42 um
     - 2,448 x 47 um
     - 52:1

Only 200 um meets the required 24:1. The channel takes the 12 um that the
requirements allow, because it holds the link registers, their repeaters and
the link turns into the tile edges, so the tile is 200 - 12 = 188 um wide.

Tile size
~~~~~~~~~

The tile height follows from 62% utilization of the final routed cell area,
not of the synthesized area. The final area is the synthesized area plus the
scan swap (SDFHx1 is 0.073 um2 larger than DFFHQNx1) plus about 10% for the
clock tree and repair::

    H = 1.10 x (A_synth + 0.073 um2 x N_flops) / (0.62 x 188 um)

H is rounded up to whole 0.27 um rows. With the plan's estimates:

.. list-table::
   :header-rows: 1

   * - quantity
     - estimate
   * - flops per tile at depth 5
     - 12,000
   * - scan swap, 12,000 x 0.073 um2
     - 876 um2
   * - synthesized cell area that the final area implies
     - 5,940 um2
   * - tree and repair, 10% of 6,818 um2
     - 682 um2
   * - final routed cell area
     - 7,500 um2
   * - core area at 62%
     - 12,100 um2
   * - tile
     - 188 x 64 um

The first synthesis replaced these estimates. The tile synthesized to 24,062
cells at depth 2, 31,876 at depth 5 and 32,944 at depth 6, so we chose
``DATA_VC_DEPTH`` = 6, the depth whose count comes nearest 41,000 (the run
record "Tile size: choice of DATA_VC_DEPTH" has the figures). At depth 6 the
tile has 14,162 flops and 6,360 um2 of synthesized cells. The same formula then
gives a core of 64.26 um in height, and the tile abstract is 65.34 um tall with
its core margins. The tile is about 20% smaller in cells than the plan's
estimate, and nothing was added to close the gap.

Row outline
~~~~~~~~~~~

The row width is the west end region, eight tiles, seven channels and the east
end region: 40 + 8 x 188 + 7 x 12 + 20 = 1,648 um. The height is the tile
height plus a margin of about 2.5 um on the north and south edges between the
tiles and the row boundary, 69 um in all. That gives 1,648 / 69 = 23.9:1
(estimate).

The width is fixed by the pitch, so more cell area only makes the row taller
and the ratio lower. Each 1% of final cell area adds about 0.64 um of height.

.. list-table::
   :header-rows: 1

   * - final cells per tile (estimate)
     - tile height
     - row
     - ratio
   * - 7,500 um2
     - 64.3 um
     - 1,648 x 69.3 um
     - 23.8:1
   * - 8,250 um2 (+10%)
     - 70.8 um
     - 1,648 x 75.8 um
     - 21.7:1
   * - 9,000 um2 (+20%)
     - 77.2 um
     - 1,648 x 82.2 um
     - 20.0:1

We report the measured ratio against 24:1. The outline is final at RTL freeze.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at the commit named in the section RTL freeze below. The
routed tile of that RTL, with the denser grid of the run record "Tile static
IR drop", has 8,544.1 um2 of cells in a core of 186.786 x 71.550 um, which is
63.9% and above the 62% that the requirements set. The outline that
62% gives follows from the same core width and the present margins:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - core area at 62%, 8,544.1 / 0.62
     - 13,781 um2
   * - core height, 13,781 / 186.786 um, in whole 0.27 um rows
     - 73.98 um (274 rows)
   * - tile, with the 1.08 um core margin
     - 187.920 x 75.060 um
   * - row height, with the 5.472 um of margins above and below the tiles
     - 80.532 um
   * - row width, unchanged by the pitch of 199.584 um
     - 1,645.056 um
   * - die area
     - 0.1325 mm2
   * - aspect ratio
     - 20.4:1, against about 24:1

The present layout keeps the 71.55 um core, so its tile is 1.9 points over
the utilization target, and the taller outline above is not built yet. The
ratio falls short of 24:1 because the depth-6 tile needs more area than the
plan's estimate at a width that the pitch fixes.

Outline after review
~~~~~~~~~~~~~~~~~~~~

The changes after the freeze (section Changes after RTL freeze) took the
routed tile to 7,170.7 um2 of cells. At 62% that gives a core of 186.786 x
62.370 um and a tile of 187.920 x 63.450 um, and the row 1,645.056 x 68.922 um,
23.9:1. On that tile the row's detailed route did not close: over a tile only
M6 and M7 are free, and the 895 free M6 tracks of the shorter tile did not hold
the overflying links and the row's long nets where they come down into the
channels. Taller bands (4.032 um) did not close it either (run record Row
outline). The tile's core is therefore held at 71.55 um, the height at which
the row routes:

.. list-table::
   :header-rows: 1

   * - quantity
     - at 62%
     - built
   * - tile core
     - 186.786 x 62.370 um
     - 186.786 x 71.550 um
   * - tile
     - 187.920 x 63.450 um
     - 187.920 x 72.630 um
   * - tile utilization, routed
     - 61.9%
     - about 54%
   * - row
     - 1,645.056 x 68.922 um, 23.9:1
     - 1,645.056 x 78.102 um, 21.1:1

Both the utilization and the ratio stay open.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 13313d9 (the Y input register, the registered
credit inputs and the link-register resets). Later RTL changes need a reason
from a report, a review finding or a failing test, and each is recorded in
the design review table or in a run record. Coverage joins the CI test from
the freeze.

Changes after RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~

Four RTL changes followed the freeze, each with a reason from a report or a
review finding. They change the architecture, so the plan was reviewed again
with them (Design review, rows from R16).

* Notification VC storage. The notification VCs of the five input units are 2
  entries deep and stored all 136 bits, but a notification defines only data
  bits 11:0, its mark and its head and tail bits, and the interface fixes data
  bits 127:12 and the user bits at zero. That was about 2,480 flops a tile (5
  ports x 2 VCs x 2 entries x 124 bits) that only ever held zeros, about 10% of
  the tile's cell area with their clock gates' load. The notification VCs now
  store only the defined bits, and a notification leaves every tile with zeros
  in the others, whatever it arrived with. The tile keeps its 10 scan chains
  and the row its 16, although the rule of 1,500 flops a chain would now give
  the tile 8, because the scan ports are part of the interface.
* Y-to-X slots. Dimension order never turns a packet from a Y input to an X
  output, so the route compute of a Y input never requests an X output, and the
  VC allocator's and switch allocator's arbiters at the two X outputs lose the
  request slots of the two Y inputs. A head on a Y input is routed as if its
  dest_x equalled the router's own X (on in Y, or ejected). This takes area and
  one level of logic out of the one-cycle allocator.
* Local input after ``noc_rst_n``. A compute tile that is not reset can go on
  sending the body flits of a packet after ``noc_rst_n``. A body flit with no
  head would enter an empty VC that has no route and block it for good. The
  local unit therefore accepts and discards injected flits until the first
  head after reset.
* Local output ready. ``lcl_out_ready`` reached the clock-gate enable of the
  delivery register and the ejection queue pointers, a setup arc of 127 ps in
  the tile's timing view, which the row's 285 ps budget cannot carry under 5%
  OCV (section Clock insertion and port windows). It now enters only the
  pointer and occupancy flops of a two-entry output buffer at the port, with
  the same throughput and delivery latency.

Regions
~~~~~~~

* West end region (about 40 um): the AHB slave and register file, the
  configuration crossing, the reset synchronizers, the clock entry, the scan
  ports and the 280 link flops of slot 0 west.
* Channels (12 um): the link flops of the two link ends beside them and the
  last ``cfg_pipe`` stage of the tile to their east.
* East end region (about 20 um): the 280 link flops of slot 7 east.

Tile pins
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - tile edge
     - pins
     - count
   * - north
     - ``yp_`` and ``lcl_``, in the compute tile's pin order
     - 551
   * - south
     - ``ym_``, and ``noc_clk`` at the middle of the edge
     - 281
   * - west
     - ``west_``, ``cfg_``, ``noc_rst_n``, ``scan_``
     - 343
   * - east
     - ``east_``
     - 280

The north edge has 188 / 0.048 = 3,900 vertical M5 tracks for 551 pins, and
the west edge, at the estimated height, 64 / 0.048 = 1,330 M4 tracks for 343
pins. Each tile's north and
south pins face the row's pins directly, with no crossing.

Inside the tile the data flows from the edges to the center and back. Each
input unit sits beside its port, the allocator and crossbar at the center, and
the Y and local output registers beside their ports. The X outputs run
unregistered from the crossbar to their edge.

Over each tile M6 has about 64 / 0.064 = 1,000 horizontal tracks (estimate). The overflying link
takes 280 of them, and the vias from the M8 straps land in the same layer.

Clocks, resets and configuration
--------------------------------

* ``noc_clk`` enters at the west end and runs to a driver at the center of the
  row, which feeds a balanced tree to the eight tile clock pins and the channel
  registers. The tree allows for each tile's own insertion delay, taken from
  its timing view.
* ``hclk`` clocks only the west end region.
* ``ahb_regs`` holds all registers on ``hclk``. A write to COMMIT copies them,
  with a ``configured`` bit set, into a snapshot register, and ``cfg_cdc`` moves
  the snapshot into ``noc_clk`` shadow registers by a four-phase request and
  acknowledge handshake. The snapshot does not change while a request is live,
  whatever the resets do, so a commit is applied whole or not at all.
* ``cfg_pipe`` carries the shadows and the synchronized ``noc_rst_n`` to every
  tile through the same number of register stages, and every link register is
  reset from the ``cfg_pipe`` of its own slot. All tile and link registers
  therefore leave reset in the same cycle and take a new configuration in the
  same cycle.
* No input unit routes and no local port is ready until ``configured`` is set,
  so the network does not run on reset-value coordinates.
* ``noc_rst_n`` resets the whole network and must be asserted in every row
  together, because a Y link can neither refuse a flit nor resynchronize its
  credits. After it the network reloads the last committed snapshot before any
  local port is ready.
* ``hresetn`` alone returns the registers to their reset values, and the
  network keeps running on its last snapshot.

The register map, the commit rules, each reset's minimum length and the first
cycle in which each port accepts a transfer are in the interface, sections
AHB-Lite registers and Resets.

Scan and clock gating
---------------------

The design has full scan on SDFHx1 flops. The flops are swapped after the
floorplan and stitched by location after a first global placement, both by odb
scripts. SDFHx1 has only an inverted output, so the shift data inverts at every
flop, and the scan shift simulation accounts for it. Clock gates take
``scan_en`` on their test enable, so all flops shift.

Each tile has ceil(N_flops / 1,500) chains. The first synthesis at depth 6
gave 14,096 flops, so the tile has ceil(14,096 / 1,500) = 10 chains, declared
in the tile RTL with their outputs tied low until stitching. At the row:

* chains 0 to 9 each pass through the same chain of every tile in the slot
  order 0, 2, 4, 6, 7, 5, 3, 1, so that every chain starts and ends near the
  scan ports at the west end, about 8 x 1,420 = 11,300 flops each,
* chains 10 to 14 hold the row's own ``noc_clk`` flops (6,024: the 4,480 link
  flops, ``cfg_pipe`` and the noc side of the crossing), ceil(6,024 / 1,500)
  = 5 chains,
* chain 15 holds the row's ``hclk`` flops.

No chain mixes ``noc_clk`` and ``hclk`` flops. The row ports are
``scan_in[15:0]`` and ``scan_out[15:0]``, as the interface lists them.

Power grid
----------

Two bump rows 50 um apart run along the strip. In each row the bumps alternate
VDD and VSS at 50 um pitch, and the two rows are offset so that VDD faces VSS.
Each 200 um tile pitch therefore sees the same eight bumps, four of each rail.

* The top grid is M9 under the bumps and M8 along the strip, with vias through
  M7 and M6 onto the tile's M5 straps.
* The tile grid is M1 and M2 rails and M5 straps, denser at the center where
  the crossbar sits, and identical in all tiles.
* Each bump is a pad of 25 x 25 um. Sign-off feeds each bump at points on the
  M9 straps under its pad footprint, not at all top straps.

The limit is 3% static drop per rail at 1.25 times the power of the peak
workload. Static drop is linear in current, so at the workload's own power the
limit is 3% / 1.25 = 2.4%. Drops of the tile and the row add, and we share the
2.4% as 0.45% in the tile and 1.95% in the row (0.5625% and 2.4375% at 1.25
times the power). The shares were 0.3% and 2.1% up to release 1.0, when the
row measured 1.23% at sign-off and the tile 0.266%, or 0.332% with the SLVT
hold padding that met its setup; the new split gives the tile room for that
padding and keeps the sum.
At an estimated 1.5 W/mm2 and 7.6 mA a bump, a bump fed at a single point reads
about 3.6% in the row alone, and one fed over its pad footprint about 1.7%. A
tile's own drop is nearer 0.2% (estimates).

The per-rail IR map at 1.25 times the workload's power is made by the project's
own script.

Straps and via stacks
~~~~~~~~~~~~~~~~~~~~~

The row's grid stage builds the straps below. Widths and pitches are from its
script and the via counts from the row's final DEF.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - straps
     - where
   * - M9
     - vertical
     - three VDD and VSS pairs of 1.6 um at 4 um steps, 21.6 um across, every
       50 um
     - only under the bump columns
   * - M8
     - horizontal
     - 1.6 um at 6 um pitch, 13 pairs
     - the whole length of the strip
   * - M7
     - vertical
     - 0.544 um at 10 um pitch
     - over tiles and channels, in step with the tile pitch
   * - M6
     - horizontal
     - 0.288 um at 8 um pitch, 9 pairs centred on the tile height
     - over the tiles, landing on their M5 pins
   * - M5
     - vertical
     - 0.12 um pairs 0.072 um apart at 4 um pitch
     - channels and end regions, kept off the tiles and their margins
   * - M1, M2
     - horizontal
     - 0.018 um rails on every cell row
     - channels, end regions and bands

Under each pad the current comes down this stack:

* M9 to M8 through 14 x 14 arrays of V8 at 0.114 um cut pitch, where the
  bump's own net on M9 crosses the same net on M8. These crossings are the
  feed points that sign-off uses, 12 or 15 a bump, 816 in all (bump table in
  the integration notes).
* M8 to M7 through 7 x 21 arrays of V7, and M7 to M6 through 4 x 7 arrays of
  V6 at 0.078 um cut pitch. The default V6 and V8 arrays break the via
  spacing rules, hence the cut pitches.
* M6 to M5 through V5 pairs, onto the tiles' M5 supply pins and the row's M5
  straps. From M5 the row's straps reach the rails through stacked V4, V3 and
  V2, and the tiles carry their own grid below M5.

The pads cover 21.6 um of the 25 um with M9, so the grid under a pad is fed
over its footprint as the budget above assumes. M9 and M8 carry no signals,
which leaves the signal routing to M2 to M7. Over a tile the grid leaves 1,027
of 1,135 M6 tracks and 2,556 of 2,936 M7 tracks free for signals (the row's
grid stage log). The tile landing halo keeps the row's rails and M5 straps out
of the margins above and below each tile, where the straight pin wires run.

Timing budgets
--------------

Switch allocation
~~~~~~~~~~~~~~~~~

SA is the tightest stage. At SS its logic and wire get::

    709 - 25 (uncertainty) - 35.5 (5% OCV) - 100 (flop clock-to-output and
    setup, estimate) = about 548 ps

SA contains no FIFO read, which is in ST. Every credit is registered, so no
path from the tile edge enters SA.

Row ports
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
     - left inside the block after uncertainty
   * - ``yp_*``, ``ym_*``
     - ``noc_clk``
     - 390 ps
     - 294 ps
   * - ``lcl_*``
     - ``noc_clk``
     - 285 ps
     - 399 ps
   * - ``ahb_*``
     - ``hclk``
     - 900 ps
     - 1,040 ps

The delays count from the mean clock arrival in ``func``, with a BUFx4 driver
and a 10 fF load. The ``shift`` constraints give all ports, scan ports
included, a delay against the 10 ns clocks, so nothing is unconstrained in
either mode.

Tile ports
~~~~~~~~~~

The tile's own port budgets are derived from the row and are not locked.

.. list-table::
   :header-rows: 1

   * - tile ports
     - budget
     - derivation (estimates)
   * - ``west_``, ``east_`` flit and valid inputs
     - arrive about 80 ps after the clock edge
     - a link register in the adjacent channel launches them, with about 70 ps
       clock-to-output at SS and about 10 ps of wire across the channel
   * - ``west_in_credit``, ``east_in_credit``
     - arrive between 0 ps (FF) and 480 ps (SS) after the clock edge
     - the link's credit register stands beside the far tile, so the credit
       crosses the neighbouring tile. On the row of release 1.1 it came 48 to
       453 ps after the tile's reference register, on sign-off's extraction
   * - ``west_``, ``east_`` flit and valid outputs
     - reach the pin about 100 ps before the next edge
     - a link register in the adjacent channel captures them. The 100 ps holds
       its setup (about 30 ps for the scan flop at SS), the wire and the skew
       between the row's tree and the tile's own tree
   * - ``yp_``, ``ym_``, ``lcl_``
     - the row budgets above plus the short wire to the row pin and the row's
       OCV, as the row reads them (section Clock insertion and port windows)
     - the tile's north and south pins face the row pins
   * - ``cfg_``, ``noc_rst_n``
     - arrive up to 166 ps after the clock edge
     - a ``cfg_pipe`` stage serves two tiles through a cell of drive 4 level
       with each pin, so the farther tile's inputs cross a channel; the
       bound is the row's reading (section Clock insertion and port windows)

An X credit input ends at the credit register of its output unit, and a Y
flit input at its port register. The X output path from the SA grant register
through the FIFO read and the crossbar to the tile edge gets
709 - 25 - 35.5 - 100 - 80 = about 470 ps, where 80 ps is the grant register's
clock-to-output (estimate).

Parasitics
~~~~~~~~~~

Sign-off extracts each layout with the open layout tool, which keeps every
straight piece of metal as one resistor with its capacitance at both ends.
Up to release 1.0 the flow used the router's own extraction, which splits
wires into pieces of at most 50 ohm. Totals agree, but a long wire as one
section hands the next stage a slower edge. On the routed row of release 1.0
the two differ as follows:

.. list-table::
   :header-rows: 1

   * - figure at SS
     - flow's extraction
     - sign-off's extraction
   * - trunk stage of about 200 um (``noc_clk_trunk_0`` to ``_1``)
     - 77.6 ps, 168 ps slew at the next repeater
     - 92.9 ps, 216 ps slew
   * - tile clock pins, mean (spread)
     - 594.3 ps (34.9 ps)
     - 721.4 ps (43.6 ps)
   * - T
     - 771.7 ps
     - 900.7 ps
   * - tile's own tree, largest difference at a flop
     - 1.7 ps
     - reference

The tile has no long wire, so its figures agreed. Since then the flow extracts
every routed layout as sign-off does, from its DEF with the kit's rules and the
via resistances of the platform's RC script, and all timing after routing
reads that: the ECO's repairs, the views, the figures and the own checks.

The flow's parasitics must agree with sign-off's within 1 ps at every clock
sink (late arrival at SS), so that the spread of the tile pins cannot differ,
and within 2 ps or 1% of sign-off's value, whichever is larger, at every sink
of a data net whose pins span 100 um at the row or 50 um at the tile (the stage
delay from the driving cell's inputs).
``make parasitics-check`` times both, and the own checks judge the result.

Clock insertion and port windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A Y or local input runs from the row pin straight to a port register inside a
tile. Its budget counts from the late clock of the reference register, which
stands at the mean arrival T of the row's registers, and it is captured by the
early clock of a tile register, also balanced to T. The two clocks share no
part of the tree in this check, so 5% OCV costs 0.1 T on each side. With d the
path from the row pin to the port register (wire, port buffers, the tile's input
buffer and its hold padding), a setup time of 42 ps and a hold time of 5 ps
(SDFHx1, estimates), and the inputs' minimum delay of 0 that the constraints
give, at SS::

    setup:  1.05 d <= 709 - 25 - 390 - 42 - 0.1 T
    hold:   0.95 d >= 8 + 5 + 0.1 T

Hold is checked at TT and FF as well. The hold padding is small cells, which
are 1.37 and 1.8 times faster at TT and FF than at SS (BUFx2 and HB1xp67 at 20
ps and 6 fF, from the kit's tables). The tree is part wire, whose resistance
and capacitance do not change with the corner, so it speeds up less: the
extracted row (run record Row clock tree) has T at FF = T / 1.4 at its
registers, and we take T / 1.2 at TT (estimate). The lower bound on d, stated
at SS, is the largest of the three corners:

.. list-table:: Window of d at SS for a Y input (local: upper bound 100 ps higher)
   :header-rows: 1

   * - T at SS
     - lower bound from SS / TT / FF hold
     - upper bound from setup
     - window
   * - 916 ps (routed row, before)
     - 110 / 129 / 149 ps
     - 153 ps
     - 4 ps
   * - 757 ps (rebuilt row tree, tile of the freeze)
     - 93 / 110 / 127 ps
     - 168 ps
     - 41 ps
   * - 714 ps (rebuilt row tree, tile's tree cut to 197 ps)
     - 89 / 105 / 121 ps
     - 172 ps
     - 51 ps
   * - 500 ps
     - 66 / 79 / 92 ps
     - 192 ps
     - 100 ps

The table below gives each term on sign-off's parasitics (section
Parasitics), as release 1.0 measured it with ``scripts/row_figures.tcl`` at
each corner, and the target of release 1.1. The spread s of the tile pins
about their mean costs s / 2 on each side, and the lower bounds are stated at
SS with the padding's ratios of 1.37 (TT) and 1.8 (FF). T at TT and FF keeps
release 1.0's ratios to SS (1.16 and 1.28), lower than the 1.2 and 1.4 taken
above, because the tree is mostly wire.

.. list-table:: Window of d at SS for a Y input on sign-off's parasitics (local: upper bound 100 ps higher)
   :header-rows: 1

   * - term
     - release 1.0, SS / TT / FF
     - target, SS / TT / FF
   * - T
     - 900.7 / 773.6 / 706.0 ps
     - 700 / 601 / 549 ps
   * - OCV, 0.1 T
     - 90.1 / 77.4 / 70.6 ps
     - 70.0 / 60.1 / 54.9 ps
   * - spread s of the tile pins
     - 43.6 / 40.3 / 38.6 ps
     - 15 ps at each corner
   * - uncertainty, setup time, input delay
     - 25 ps setup and 8 ps hold uncertainty, 42 ps setup and 5 ps hold
       time, input delay 390 ps late and 0 early
     - the same
   * - upper bound from setup at SS
     - 133.5 ps
     - 166.2 ps
   * - lower bound from hold at SS / TT / FF
     - 131.4 / 159.4 / 195.0 ps
     - 95.3 / 116.2 / 142.9 ps
   * - window
     - -61.5 ps
     - +23.3 ps

Release 1.1 measured T at 779.8 ps at SS and 591.3 ps at FF, with spreads of
5.5 and 8.0 ps at the tile pins. In the same model that gives an upper bound of
163.1 ps and a lower bound of 144.2 ps from FF, a window of +18.9 ps before
the spread of the port registers' clocks and of d over a port's bits, which
the model leaves out (design review, row V2).

Release 1.0 missed by about 60 ps in this model, which matches its sign-off
misses in kind (setup at SS and hold at FF and TT on these ports). The targets
are met only together: T at 700 ps with the spread of release 1.0 leaves
-12.6 ps, and a spread of 15 ps at the T of release 1.0 leaves -26.0 ps. The window
left must still hold the spread of d over the bits of a port.

The window must also hold the spread of the port registers' clocks about the
mean and the spread of d over the bits of a port, so the routed row, with its
tiles' trees of 52 ps skew, missed by about 100 ps in all. Each 100 ps taken off
T gives about 23 ps of window. We therefore cut both trees:

* the row's tree from its west pin to the tile pins, from 682 to 517 ps
  extracted, with repeaters sized and spaced for the M6 wire and the same cells
  and wire to every tile by construction (section Row clock tree),
* the tile's own tree, from 240 to 197 ps mean at SS, with SLVT buffers (a
  designed spine lost to the tree builder, run record Tile clock tree, clock
  slew and input windows),

and give each level the hold padding that the windows above put on it. The
tile's input and output windows in its own constraints follow from the row's
insertion at the tile pin. The Y port registers stand at their pins, so that
the input buffer drives no long wire. The ready input of the local port is
registered at the port, as its old arc of 127 ps did not fit the local budget.

The padding's delay at FF costs setup at SS by its SS-to-FF ratio, which is
lowest in SLVT (1.60 to 1.67 for BUFx2 and BUFx4 at 10 ps input slew, against
1.86 to 1.90 in RVT, from the kit's tables). A tile padded in SLVT alone met
setup at sign-off (+8.1 ps), but its static drop rose over 0.3% and the row did
not route on it (run record Tile hold padding of SLVT buffers). Under the IR
share of 0.45% the tile pads in SLVT alone again.

The row balances its register taps to the mean of the tile interiors: each
tile's clock pin plus the tile's mean register arrival behind that pin at the
slew that the row gives there, which the tile flow writes against the pin's
slew with its timing views. R = T + L then holds for the tile as built, and a
new build of the tile moves the row's registers with it: over five builds of
both levels, whose tiles' mean insertion moved by 11 ps, the row's registers
stood +1.8 to +6.1 ps from the tile interiors at SS and -4.8 to +0.3 ps at FF
(run record Release 1.5). The row's tree is kept on M6 and M7 up to the tile
pins, so that no tile's feed runs on a lower layer and reaches its pin late at
FF alone.

The model is still not what the row reads. Its late edges are slower than its
early ones, the spread of the tile pins and of the row's registers about their
means differs from build to build, and the row's port budgets hang on one
reference register, whose clock path shares more of the tree with some tiles
than with others. The tile's constraints therefore take offsets on top of the
model, measured on the built row by ``make port-windows``: the tile alone and
the row at its worst tile are timed at every Y, local, configuration and reset
port, setup at SS and hold at FF, on their final parasitics, and the own checks
fail when the tile reads any port more than 3 ps better than the row does. The
row's reading moves from one build of the tile to the next, by 4 ps on the Y
and local inputs (6 ps for hold), 13 ps on the Y credits, 16 ps on the
configuration inputs and 13 ps on the outputs over the five builds, so each
window is the row's extreme reading over them, to within 3 ps. Flat timing of
both levels reads hold at these inputs a few ps worse than the row does
through the tile's view, which the offsets do not cover. With the offsets
right, both levels read these ports alike, the hold padding is the row's, and
the setup miss at SS is one figure, the window's deficit.

.. list-table:: Offsets in the tile's constraints, against the model above
   :header-rows: 1

   * - ports
     - late at SS
     - early at FF
   * - Y flit and valid inputs, local inputs
     - 10 ps later
     - 5.5 ps more early
   * - Y credit inputs
     - 18.5 ps later
     - 5.5 ps more early
   * - Y and local outputs
     - 12 ps less late
     - 16 ps less early
   * - configuration and reset inputs
     - 166 ps after the reference register (the model's 80 ps left out the
       row's wire from a cfg_pipe stage to the farther of its two tiles)
     - 15 ps early, as before

The tile's ECO tunes the hold buffers on the Y and local inputs after its
repairs, because the padding goes in at the tree stage on placement estimates
and held up to 19 ps more than needed once routed. For each input it takes
the chain of hold buffers in series at the register's end of its worst hold
path and of its worst setup path (they differ where the input feeds several
registers): each buffer takes the fastest of BUFx6f, BUFx3 and BUFx2 of SLVT
that keeps the paths through the chain at 3.5 ps of hold at FF and SS, then
buffers come out, nearest the register first, as long as the buffers left can
take the difference back by their size, and a chain left short is sized up
through BUFx5 to BUFx4. The hold repair before it works to 3.0 ps. On release
1.5's tile the inputs held 6 to 18 ps at FF against a margin of 6 ps, and
after the tuning mostly 2 to 6 ps (run record Port chain tuning and kept row
views). The Y port registers are SLVT flops, whose setup time at SS is about
8 ps shorter at the same hold.

The port register's own clock enters the window the same way: a register
clocked d_SS later at SS and d_FF later at FF gains about d_SS - 2 d_FF of
setup once its padding is trimmed. Buffers fall by about two from SS to FF and
change this little; wire falls little and costs about its delay. The tile's
tree reaches the Y port registers at 174.3 ps at SS and 116.4 ps at FF, so
SS - 2 FF is -58.5 ps. The tree stage therefore gives the ungated registers
behind the Y inputs a branch of RVT buffers on short wires from the clock pin,
within 28 ps of the mean arrival at SS and FF (sign-off holds registers on
port paths within 35.45 ps). The cells that take the clock edge at the tile
pin are BUFx24 of SLVT like the tree's root, because the row's edge there is
slow and RVT cells followed it twice as much as the tree, which left the row
with hold misses. Against the mean of all registers the branch gives about 26
ps of window on placement estimates; with it, SLVT port registers and windows
that the row reads alike, the tile reads -24.3 ps and the row -19.6 ps at
sign-off in release 1.5, and with the tuned chains -20.9 ps and -13.6 ps in
release 1.6 (run records Port register clock branch, Release 1.5 and Release
1.6).

Other paths
~~~~~~~~~~~

* A link register drives the next one across a whole tile (about 200 um of M6)
  with one repeater in the band beside the tile, because no cell can sit over
  the hardened tile. The path has the whole cycle. So has the X credit, from
  the credit register beside the far tile to the credit register inside the
  sender, which the tile's constraints take as arriving up to 480 ps after the
  edge (section Tile ports).
* Crossings between the clocks and the asynchronous reset inputs are bounded by
  set_max_delay of at most 709 ps.
* SLVT cells are at most 35% of the cells at each level. LVT is free.

Row clock tree
~~~~~~~~~~~~~~

The Y and local inputs go straight from the row pins into the tiles. Their
budgets count from the late clock of a row register at the mean arrival to the
early clock at the tile pin, with no common path, so 5% OCV takes 10% of the
insertion on each side. The shorter the row's tree, the wider that window.

The tree must reach every tile pin at the same time. The farthest pin (tile 7)
lies 1,531 um from the ``noc_clk`` pin, so no balanced tree has less wire than
that on each path. A trunk to the centre of the row (832.7 um) followed by an
H-tree over the eight pins (2p + p + p/2 = 698.5 um with p = 199.584 um) has
exactly that, and every branch point falls in a channel. The tree therefore
keeps this shape, and what is left to choose is the repeater, its spacing and
the wire.

The wire is M6 at its least width (0.032 um). The kit allows wider M6 and M7
only at 0.160 um and up, and those need bar vias, which the router does not
make: a wide rule is written as taper at the least width. At the least width
r = 11.88 ohm/um (extraction rules) and c = 0.176 fF/um (the platform's
estimate), and in the band below the tiles, with no neighbours, extraction
reads about 0.125 fF/um. For a repeater of intrinsic delay t_b, drive
resistance R_d and input capacitance C_in, a stage of length L takes::

    t(L) = t_b + R_d (c L + C_in) + r L (0.38 c L + 0.69 C_in)

which per micron is least at L* = sqrt((t_b + R_d C_in) / (0.38 r c)), where
it comes to 2 sqrt(0.38 r c (t_b + R_d C_in)) + R_d c + 0.69 r C_in. The SS
tables at 20 ps input slew give:

.. list-table::
   :header-rows: 1

   * - buffer
     - t_b (ps)
     - R_d (ohm)
     - C_in (fF)
     - L* (um)
     - timed at 150 um (ps/um)
     - timed at 199.6 um (ps/um)
   * - BUFx24, LVT
     - 28.8
     - 226
     - 2.27
     - 192
     - 0.441
     - 0.440
   * - BUFx16f, LVT
     - 23.1
     - 303
     - 2.26
     - 173
     - 0.410
     - 0.414
   * - BUFx12f, LVT
     - 19.5
     - 392
     - 2.26
     - 160
     - 0.399
     - 0.405
   * - BUFx24, SLVT
     - 24.1
     - 203
     - 2.35
     - 176
     - 0.385
     - 0.386
   * - BUFx16f, SLVT
     - 19.3
     - 265
     - 2.34
     - 158
     - 0.355
     - 0.361
   * - BUFx12f, SLVT
     - 16.2
     - 338
     - 2.34
     - 146
     - 0.343
     - 0.352

The timed columns come from a chain of ten repeaters on placement estimates of
M6, so they include the slew that each wire hands to the next stage. Two
hundred microns of wire are about 2.4 kohm, several times R_d of any of these
buffers, so a larger driver buys little, while all three sizes have the same
input capacitance and the larger ones the larger intrinsic delay. BUFx12f in
SLVT is the fastest; inverters (INVx11 and INVx13, SLVT) reach 0.345 ps/um at
100 um and gain nothing. The band below the tiles has no rows, so repeaters
stand only in the channels, one pitch apart, which costs 3% against L*. With
BUFx12f SLVT at that spacing the 1,531 um take about 1,531 x 0.352 = 540 ps on
placement estimates, against 0.440 ps/um for the BUFx24 LVT tree before. The
trunk and the H-tree have 13 such repeaters, far inside the 35% SLVT share.

Each third-level buffer drives the clock pins of its two tiles directly, and
the feeds of the four register taps beside them. The taps (link and
``cfg_pipe`` registers and the end regions) hang below the feeds, each with a
delay chain of BUFx4 that brings its registers to the tile interiors (tile pin
plus the tile's own insertion delay, 238.4 ps at SS in its view). The chains
are sized on placement estimates, so that two runs of the same placement give
the same tree.

Wire, spacing and balance on sign-off's parasitics
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The table above rests on placement estimates. On sign-off's extraction of the
routed row of release 1.0 the tree behaved differently in three ways.

* Other nets on the tracks beside the tree made up 55 to 75% of its wires'
  capacitance (``noc_clk_h2_2``: 76.7 fF, 54.9 fF of it coupling), and the
  share moved with every re-route. Between the builds of 37a0ccb and release
  1.0 the run on the track beside the trunk and H-tree fell from 2,245 to
  946 um, and the tile pins moved 96 ps, with no change to the tree itself.
  The spread of 43.6 ps came from the same source: the west half of the tree
  shares the band with the configuration and scan fan-out from the west end.
* A stage's delay per micron is nearly flat between 100 and 200 um:
  200 um stages took 81 to 110 ps (0.41 to 0.55 ps/um, input slew 27 to
  200 ps), and the 100 um tile feeds 42 to 47 ps at 27 ps input slew
  (0.42 to 0.47 ps/um), about 0.50 ps/um with a chain's slew. Shorter spacing
  therefore buys nothing, and the repeaters stay one pitch apart.
* Wide wire (0.160 um, a fifth of the resistance) would take about 50 ps off
  each 200 um stage by the model above, but the router does not keep a wide
  rule on M6 and M7: with one, it moved the trunk and H-tree to M4 and M5 at
  the least width, and the tile pins came 110 to 164 ps later.

The tree therefore keeps its wire and spacing and gets room instead. Its nets
(trunk, H-tree and feeds) carry a routing rule with 0.096 um spacing on M6
and M7, one free track on each side, and are routed first. On the same
placement this took the routed tile pins from 754 to 876 ps to 565 to 595 ps
(late arrivals at SS, sign-off's extraction) and their coupling from up to
78 fF to up to 28 fF a net.

The tile pins are then balanced at the end of the row's ECO, on the final
extraction, by threshold flavour alone: from the first level of the H-tree
down, a buffer whose tiles all arrive before the latest pin takes the next
slower flavour (SLVT, LVT, RVT) while none of its tiles passes the latest pin
by more than 2 ps. A change of flavour keeps the cell's size, pins and wires,
so nothing is routed again. The target spread is 15 ps at SS.

Size parameter
--------------

``DATA_VC_DEPTH`` is planned at 5 and accepted from 2 to 6. The estimates are
41,000 cells a tile at depth 5 and 25,000 at 2, about 5,300 cells a step.

.. list-table::
   :header-rows: 1

   * - depth
     - folded X link, both data VCs
     - one VC on a Y link
   * - 2
     - 4/7
     - 2/6
   * - 3
     - 6/7
     - 3/6
   * - 4
     - full
     - 4/6
   * - 5
     - full
     - 5/6
   * - 6
     - full
     - full

Depth 6 is the smallest at which one VC covers the 6-cycle Y loop, so a Y link
runs at full rate even when its traffic is on one VC. The first synthesis
counted 24,062 cells at depth 2, 31,876 at depth 5 and 32,944 at depth 6,
about 2,600 cells a step rather than 5,300. Depth 6 comes nearest 41,000 and
stays far inside the sign-off capacity of about 110,000 cells in one level, so
the tile is built at depth 6. The tile's 10 chains and its scan ports follow the flop
count at that depth.

Verification
------------

The credit and dateline link protocol is model-checked before the input unit
and allocator RTL. The document "Protocol models" describes the message model
and the pipeline model, what they check and leave out, and the cases that they
turned into bench tests.

Two self-checking testbenches share one reference model (``noc_model_pkg``).
The tile bench drives one ``noc_tile`` with its four link neighbors, its
compute tile and its configuration modeled. The row bench drives ``noc_row``
with the Y neighbors, the compute tiles and an AHB-Lite master modeled, and
keeps the tiles as RTL. The tile has a bench of its own so that gate-level
simulation and power run on one tile netlist rather than eight.

.. list-table::
   :header-rows: 1

   * - run
     - tile bench
     - row bench
   * - ``test=workload``
     - all inputs at full injection, each flit checked
     - all local ports and Y inputs at full injection, the peak workload and
       the power activity, VC use and flits per class per link
   * - ``test=link``
     - both data VCs through the tile, and one VC alone
     - slot 6 to slot 7, and slot 1 to slot 0 over the X wrap link, marking off
   * - ``test=latency``
     - uncontended head flits, cycle by cycle, from each link input and from
       the ``lcl_in`` transfer
     - uncontended head flits over different X and Y hop counts, and from the
       ``lcl_in`` transfer to a slot's own Y output
   * - ``test=marking``, ``test=throttle``
     - exact against the model
     - throttle and marking runs against the model
   * - ``test=vc_rule``
     - each case of the class rule, wrap positions and X-to-Y turns
     -
   * - reset runs
     - ``noc_rst_n`` mid-traffic, at minimum length, from a random start
     - each reset alone, together, mid-traffic, at minimum length, from a random
       start, in each cycle of a commit and with an access in the first cycle
       after it ends
   * - ``test=registers``
     -
     - reset values, masks, error responses, commit and status

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - ``hop_latency_cycles``
     - at most 8 (7 from X inputs, 8 from Y inputs and from the ``lcl_in``
       transfer)
   * - ``xlink_rate_pct``
     - at least 99, the lower of the two streams of the row's ``test=link``
   * - ``saturation_pct``
     - recorded, both classes counted

Sign-off and the project's own checks:

* CI runs the sign-off command's lock, design and bench checks, then mutants
  and coverage as they come in, the flow at full size through detailed routing
  at both levels, and an equivalence proof of the last netlist.
* CI runs the early sign-off check in both modes at both levels, and a
  floorplan check of utilization, keep-outs, pin sides, chains and routing
  layers.
* An early static IR run per rail on the floorplanned row.
* The tile's gate-level simulation and power by sign-off on the tile alone.
* A scan shift simulation through every chain, a four-state simulation in which
  no control output is unknown after reset, flat timing across the hierarchy,
  and the per-rail IR map at 1.25 times the power.
* A run that puts all final netlists into the row bench gives the exit figures
  for hop latency and saturation throughput.
