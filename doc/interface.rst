Interface
=========

The block is one row of a folded 8x8 torus network-on-chip. ``noc_row`` holds
eight copies of the router tile ``noc_tile`` in slots 0 to 7 (west to east), the
folded X-ring links between them, an AHB-Lite register slave and the
configuration and reset distribution. Each tile is a five-port input-queued
wormhole router with credit flow control, serving one compute tile over its
local port. This document gives what is seen at the ports and registers of both
levels. The implementation is described in the plan.

Flits and packets
-----------------

A flit is 136 bits: 128 data bits and 8 sideband bits.

.. list-table:: Flit layout
   :header-rows: 1

   * - bits
     - field
     - use
   * - 127:0
     - data
     - payload; the head flit's low bits hold the route fields below
   * - 129:128
     - vc
     - virtual channel of the flit on this link (0 to 3)
   * - 130
     - head
     - first flit of a packet
   * - 131
     - tail
     - last flit of a packet (a one-flit packet has head and tail set)
   * - 132
     - mark
     - congestion mark, set by an output unit and never cleared
   * - 135:133
     - user
     - carried unchanged from the source's local port to the destination's

.. list-table:: Head flit route fields
   :header-rows: 1

   * - bits
     - field
     - use
   * - 2:0
     - dest_x
     - destination's logical X (0 to 7)
   * - 5:3
     - dest_y
     - destination's row (0 to 7)
   * - 8:6
     - src_x
     - source's logical X, written by the source's local unit
   * - 11:9
     - src_y
     - source's row, written by the source's local unit

A packet is a head flit, any number of body flits and a tail flit, or one flit
with head and tail both set. There is no length limit. Its flits travel in
order on one VC of each link. The compute tile must start every packet with a
head flit and end it with a tail flit; a flit that breaks this rule gives
undefined routing.

There are four VCs on every link. VCs 0 and 1 are the data class and VCs 2 and
3 the notification class. A tile's data VC buffers are ``DATA_VC_DEPTH`` flits
deep and its notification VC buffers 2 flits deep.

Notifications
~~~~~~~~~~~~~

When the tail flit of a data packet is delivered to the compute tile, the
destination's local unit sends a one-flit notification back to the packet's
source. Its data holds dest_x and dest_y equal to the packet's src_x and src_y,
src_x and src_y equal to the destination's own coordinates, and zeros in bits
127:12. Its mark bit is set when any flit of the packet was delivered with its
mark set, and its user bits are 0. The notification travels on VC 2 or 3, is
never marked on the way, and is consumed by the source's local unit, which
updates its throttle. It never reaches a compute tile.

A tile buffers only the bits that a notification defines: data bits 11:0, head,
tail and mark. It sends every notification on with zeros in data bits 127:12
and in the user bits, so a notification flit that arrives with any of these
bits set has them replaced by zero.

Routing and the VC class rule
-----------------------------

Routing is dimension order, X first, then Y, each the shortest way round its
ring. When both ways are four hops long, the packet goes in the positive
direction (X+ or Y+). A packet whose destination equals the current router's
coordinates is ejected on the local port. A packet never leaves on the port it
came in on, so the crossbar has no path from the local input to the local
output. The compute tile must therefore never address its own tile. The outcome of
such a packet is undefined.

Dimension order never turns a packet from Y to X, and the crossbar has no path
from a Y input to an X output. A head flit that arrives on a Y input is routed
as if its dest_x equalled the router's own X, so it continues in Y, or is
ejected when its dest_y is the router's row.

The X dateline is the wrap link between logical nodes 7 and 0, and the Y
dateline is the wrap link between rows 7 and 0. Each ring therefore has one
wrap link in each direction (X+ from node 7, X- from node 0, Y+ from row 7,
Y- from row 0). The VC that a packet takes on a link is chosen within its class
(VCs 0 and 1 for data, 2 and 3 for notifications; below, "the first VC" means VC
0 or 2 and "the second VC" VC 1 or 3):

.. list-table:: VC class rule
   :header-rows: 1

   * - case
     - VC on the output link
   * - the output link is its ring's wrap link
     - either VC of the class
   * - the packet starts a dimension (injection, or the turn from X to Y) and
       its route in that dimension crosses the wrap link
     - the first VC
   * - the packet starts a dimension and its route in that dimension does not
       cross the wrap link
     - either VC of the class
   * - the packet continues in a dimension and came in over the wrap link
     - the second VC
   * - the packet continues in a dimension otherwise
     - the VC it came in on

The rule keeps the channel graph free of cycles in each class, and lets every
link use both VCs of a class. Where the rule allows either VC and only one is
free, the router takes that one. An output VC is free from the cycle after its
packet's tail wins switch allocation, whether or not its credits are back.
Where both are free, the head takes the VC that its input VC did not take at
its last allocation, and the first VC after reset. Each input VC of each router
keeps its own turn, and every allocation counts, also one that had a single VC
to choose. Packets between one source and one destination can therefore
overtake each other, and their order is not kept. Flits within one packet
always stay in order.

Requests that meet in one cycle are served in round-robin order, each arbiter
starting after the request it served last and at the lowest index after reset:

* A free output VC goes to a waiting head from the input VCs of its class, in
  the order west, east, yp, ym, local, with the first VC of a port before the
  second.
* Each input offers one VC to switch allocation, in the order VC 0 to 3, and
  moves on only when that flit is sent.
* Each output takes one of the inputs offered to it, in the port order above.

Every data packet is ejected on VC 0 of the local output, so one data packet at
a time is delivered to the compute tile, whole and without interleaving.
Notifications are ejected on VC 2.

Link ports
----------

A tile has four link ports: ``west_`` and ``east_`` (the physical X
neighbours), ``yp_`` (towards row y+1) and ``ym_`` (towards row y-1). Each link
port is one channel in each direction, and every one has the same signals.

.. list-table:: Link port signals (P is west, east, yp or ym)
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - P_in_flit
     - in
     - 136
     - flit from the neighbour
   * - P_in_valid
     - in
     - 1
     - P_in_flit carries a flit in this cycle
   * - P_out_credit
     - out
     - 3
     - credit return for flits received: bit 2 valid, bits 1:0 VC
   * - P_out_flit
     - out
     - 136
     - flit to the neighbour
   * - P_out_valid
     - out
     - 1
     - P_out_flit carries a flit in this cycle
   * - P_in_credit
     - in
     - 3
     - credit return from the neighbour, same layout

A link moves at most one flit and one credit per cycle in each direction. The
sender keeps a credit count for each VC of the receiver, starting at the buffer
depth (``DATA_VC_DEPTH`` for VCs 0 and 1, 2 for VCs 2 and 3) when reset ends,
and sends a flit on a VC only while its count is above zero. The receiver
returns one credit for each flit that leaves its buffer. The receiver never
refuses a flit, so a flit sent without a credit is lost or overwrites the
buffer; a sender must never do that.

Which of ``west_`` and ``east_`` faces X+ follows from the tile's logical X
(``cfg_x``): X+ is ``east_`` when ``cfg_x`` is below 4 and ``west_`` otherwise.

Port timing
~~~~~~~~~~~

.. list-table:: Tile port timing, in noc_clk cycles
   :header-rows: 1

   * - port
     - flit out
     - credit in
     - flit in
     - credit out
   * - west_, east_
     - combinational from the tile's switch traversal register; captured by
       the first link register outside the tile
     - registered, then used
     - written into the VC buffer at the end of the cycle it arrives
     - from a register
   * - yp_, ym_
     - from a register
     - registered, then used
     - registered at the port, then written into the VC buffer at the end of
       the next cycle
     - from a register

A credit that arrives in cycle 1 can be spent by switch allocation in cycle 2
on every link port.

An uncontended head flit that arrives at a tile's X input in cycle 1 is sent on
an X output in cycle 5, appears at a registered Y output in cycle 6, or appears
on ``lcl_out`` in cycle 7 (the ejection buffer adds one register). A head flit
that arrives at a Y input takes one cycle more to each output, because of the
port register. A body flit takes 2 cycles less than its head when it does not
wait.

The hop latency is counted from the cycle in which a flit arrives at a tile's
input port to the end of the cycle in which the next router writes it into its
VC buffer. Over a folded X link the flit passes two link registers, and over a
Y link it passes the next row's port register. A hop therefore takes 7 cycles
from an X input and 8 cycles from a Y input, whichever way it leaves. From the
local port the hop counts from the ``lcl_in`` transfer: a head taken in cycle 1
enters the injection queue, is written into the local input's VC buffer at the
end of cycle 2, is sent on an X output in cycle 6 or appears at a registered Y
output in cycle 7, and so takes 8 cycles to the next router.

The credit loop of a folded X link is 7 cycles, so the two data VCs of depth
``DATA_VC_DEPTH`` sustain min(1, 2 x ``DATA_VC_DEPTH`` / 7) flits per cycle on
one link and one VC sustains min(1, ``DATA_VC_DEPTH`` / 7). These rates hold
for long packets. A VC that has sent a tail takes its next head through route
compute and VC allocation, two cycles in which that VC sends nothing, so short
packets on one VC reach less. The loop of a Y link, with no pipeline register
in this block, is 6 cycles, so one VC sustains
min(1, ``DATA_VC_DEPTH`` / 6) on it.

Local port
----------

The compute tile injects over ``lcl_in_*`` and receives over ``lcl_out_*``. A
transfer takes place at a rising edge of ``noc_clk`` at which both valid and
ready are high. Once valid is raised it stays high, with its flit unchanged,
until the transfer.

.. list-table:: Local port signals
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - lcl_in_valid
     - in
     - 1
     - the compute tile offers a flit
   * - lcl_in_ready
     - out
     - 1
     - the tile takes the flit; driven from a register
   * - lcl_in_head
     - in
     - 1
     - head flit
   * - lcl_in_tail
     - in
     - 1
     - tail flit
   * - lcl_in_user
     - in
     - 3
     - user bits
   * - lcl_in_data
     - in
     - 128
     - data; bits 11:6 of a head flit are replaced by the tile's own
       coordinates
   * - lcl_out_valid
     - out
     - 1
     - the tile offers a flit; driven from a register
   * - lcl_out_ready
     - in
     - 1
     - the compute tile takes the flit
   * - lcl_out_head
     - out
     - 1
     - head flit
   * - lcl_out_tail
     - out
     - 1
     - tail flit
   * - lcl_out_mark
     - out
     - 1
     - the flit's congestion mark
   * - lcl_out_user
     - out
     - 3
     - user bits
   * - lcl_out_data
     - out
     - 128
     - data, including the head flit's route fields

``lcl_in_ready`` does not depend on ``lcl_in_valid`` or the flit in the same
cycle. It is low while the tile is in reset, until the tile is configured, and
while its two-flit injection queue is full. A head flit waits at the head of
the queue until its destination's throttle window allows it (see below), and
the queue fills behind it.

After ``noc_rst_n`` the tile discards every flit that it takes before the first
head flit (a one-flit packet counts as a head). This drops the rest of a packet
that a compute tile was sending when the reset came. A discarded flit is
transferred like any other and takes no queue entry.

The local input of the crossbar carries the compute tile's data and the
notifications that the tile returns, one flit per cycle, taken in turn when
both wait. At saturation, with packets of L flits, the compute tile injects at
most L/(L+1) flit per cycle.

The local input has the VC buffers of a link input, and the local unit sends
to them only with a credit. Each packet of the compute tile stays on one data
VC. A head takes the data VC that the previous packet did not use, VC 0 after
reset, and stays on the previous packet's VC only while the other has no
credit. Notifications alternate between VCs 2 and 3 in the same way, starting
with VC 2. While a packet's
output is blocked, the tile therefore takes the flits that the output's credits
let through, ``DATA_VC_DEPTH`` more for the local input's VC, and the two that
fill the injection queue.

North-edge pin order
--------------------

Y+ and the local port leave each tile on its north edge in the compute tile's
pin order, west to east, bit 0 of each bus first. The row's north pins of a
slot stand directly above the tile's, in the same order. The Y- port leaves on
the south edge in the same pattern, with ``noc_clk`` at the middle of that edge.

.. list-table:: North edge, west to east
   :header-rows: 1

   * - order
     - signals
   * - 1
     - yp_out_credit[2:0], yp_in_valid, yp_in_flit[135:0]
   * - 2
     - lcl_in_valid, lcl_in_ready, lcl_in_head, lcl_in_tail, lcl_in_user[2:0],
       lcl_in_data[127:0]
   * - 3
     - lcl_out_valid, lcl_out_ready, lcl_out_head, lcl_out_tail, lcl_out_mark,
       lcl_out_user[2:0], lcl_out_data[127:0]
   * - 4
     - yp_out_valid, yp_out_flit[135:0], yp_in_credit[2:0]

Throttle and marking
--------------------

Marking
~~~~~~~

Each output unit keeps a credit count for each VC of its downstream buffer. For
each data VC (0 and 1) of each of its five outputs it also counts, in an 8-bit
counter that stops at 255, the consecutive cycles in which the credit count has
been below ``cfg_mark_threshold``. In the cycle in which a data flit crosses
the crossbar to output VC v, it is marked when the credit count of v is below
the threshold in that cycle and was below it in each of the ``cfg_mark_window``
cycles before. The credit count in that cycle already excludes the flit itself.
Marking reads the credit count without a credit that arrived in the cycle
before, which switch allocation can already spend. The local output's data VC 0
has 6 credits, one for each entry of the ejection path, returned as flits are
transferred on ``lcl_out``. A marked flit keeps its mark to its destination. A
threshold of 0 turns marking off. Notification flits are never marked, and
their mark bit passes unchanged.

Injection throttle
~~~~~~~~~~~~~~~~~~

The local unit keeps, for each of the 64 destinations ({dest_y, dest_x}), a
window W (packets allowed in flight) and an in-flight count C, both 6 bits.

* A head flit for destination d leaves the injection queue only while
  C[d] < W[d] and C[d] < ``cfg_window_limit``. When it leaves, C[d] rises by 1.
* A notification from d lowers C[d] by 1, but never below 0. A marked one also
  sets W[d] to max(1, W[d] - (W[d] >> ``cfg_decrease_shift``)).
* A timer steps every ``cfg_timer_period`` cycles (never when the period is 0).
  Each step raises the window of one entry, W[p] = min(``cfg_window_limit``,
  W[p] + ``cfg_increase_step``), and moves the pointer p on to the next entry
  (0 to 63, then 0 again).
* Until the tile is configured, and in the cycle after it becomes configured,
  every W is set to ``cfg_window_limit`` and every C to 0, and the timer and its
  pointer are held at 0.

At most one injection, one notification and one timer step can act in one
cycle. When they meet on one entry, the injection's check uses the values from
before the cycle, and the new values are C + (injection) - (notification),
held at 0 or above. A marked notification and a timer step on one entry give
the decreased W, and that timer step is lost (the pointer still moves on). The local unit registers its ``cfg_`` inputs, so it acts
on a new value from the cycle after the value reaches the tile. A lower
``cfg_window_limit`` then stops injection, and reaches each stored W at that
entry's next timer step.

Configuration ports of the tile
-------------------------------

The tile reads its configuration from ``cfg_`` ports. They change only in the
cycle in which a commit reaches the tile, and every tile sees that cycle
together.

.. list-table:: Tile configuration ports
   :header-rows: 1

   * - port
     - width
     - register field
   * - cfg_configured
     - 1
     - set by the first commit after a row reset
   * - cfg_x
     - 3
     - SLOT_X field of this slot
   * - cfg_y
     - 3
     - ROW_Y
   * - cfg_mark_threshold
     - 3
     - MARK.threshold
   * - cfg_mark_window
     - 8
     - MARK.window
   * - cfg_window_limit
     - 6
     - THROTTLE.limit
   * - cfg_decrease_shift
     - 2
     - THROTTLE.shift
   * - cfg_increase_step
     - 3
     - THROTTLE.step
   * - cfg_timer_period
     - 16
     - TIMER.period

No input unit routes a head flit and no local port is ready while
``cfg_configured`` is 0. Coordinates must be committed while the network
carries no packet; routes of packets in flight when ``cfg_x`` or ``cfg_y``
changes are undefined. Marking and throttle constants can be committed at any
time.

Other tile ports
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - noc_clk
     - in
     - 1
     - the tile's only clock, 709 ps
   * - noc_rst_n
     - in
     - 1
     - synchronous reset, active low, already synchronized by the row
   * - scan_en
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - scan_in
     - in
     - 10
     - scan chain inputs
   * - scan_out
     - out
     - 10
     - scan chain outputs, tied low in the RTL and stitched after synthesis

Row ports
---------

A row port for a tile port is the tile port's name with the slot number
appended (``yp_out_flit_3`` is ``yp_out_flit`` of slot 3). The row has these
per slot: all ``yp_``, ``ym_`` and ``lcl_`` ports of the tile. The ``west_`` and
``east_`` ports are joined inside the row.

.. list-table:: Row-level ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - noc_clk
     - in
     - 1
     - network clock, 709 ps
   * - noc_rst_n
     - in
     - 1
     - network reset, active low, asynchronous to the clock
   * - hclk
     - in
     - 1
     - AHB clock, 2 ns, asynchronous to noc_clk
   * - hresetn
     - in
     - 1
     - AHB reset, active low
   * - ahb_hsel
     - in
     - 1
     - slave select
   * - ahb_haddr
     - in
     - 12
     - byte address within the slave's 4 KB window
   * - ahb_htrans
     - in
     - 2
     - transfer type
   * - ahb_hwrite
     - in
     - 1
     - write
   * - ahb_hsize
     - in
     - 3
     - transfer size
   * - ahb_hwdata
     - in
     - 32
     - write data
   * - ahb_hready
     - in
     - 1
     - the bus's HREADY
   * - ahb_hreadyout
     - out
     - 1
     - the slave's HREADYOUT
   * - ahb_hresp
     - out
     - 1
     - the slave's HRESP
   * - ahb_hrdata
     - out
     - 32
     - read data
   * - scan_en
     - in
     - 1
     - scan shift enable for the row and every tile
   * - scan_in
     - in
     - 16
     - chains 0 to 9 pass through the tiles' chains 0 to 9 from slot 0 to slot
       7; chains 10 to 14 hold the row's own noc_clk flops and chain 15 its
       hclk flops
   * - scan_out
     - out
     - 16
     - scan chain outputs

Folded order
~~~~~~~~~~~~

Slot s holds logical X node L(s) = 0, 7, 1, 6, 2, 5, 3, 4 after reset, set by
the SLOT_X register. The links are slot s east to slot s+2 west (s = 0 to 5),
slot 0 west to slot 1 west, and slot 6 east to slot 7 east. Each direction of
each link has two registers on the flit and valid and two on the credit. A row
whose SLOT_X does not hold eight different values that follow the folded order
routes wrongly; software keeps the reset value unless the chip's X numbering
differs.

AHB-Lite registers
------------------

The slave is a 32-bit AHB-Lite slave on ``hclk``. It takes word transfers
(``ahb_hsize`` = 2, address bits 1:0 zero) with no wait state. Any other size or
an unaligned address gets a two-cycle ERROR response and changes nothing. An
address in the window with no register reads 0, and a write to it is ignored.
A write takes effect at the end of its data phase. Reserved bits read 0.

.. list-table:: Register map
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
     - reset
   * - 0x00
     - ID
     - RO
     - 31:0 identification, 0x4E4F_C001
     - 0x4E4F_C001
   * - 0x04
     - ROW_Y
     - RW
     - 2:0 row Y coordinate
     - 0
   * - 0x08
     - SLOT_X
     - RW
     - 3s+2:3s logical X of slot s (s = 0 to 7)
     - 0x008E_AC78
   * - 0x0C
     - MARK
     - RW
     - 2:0 threshold, 15:8 window
     - threshold 0, window 8
   * - 0x10
     - THROTTLE
     - RW
     - 5:0 limit, 9:8 shift, 18:16 step
     - limit 32, shift 1, step 1
   * - 0x14
     - TIMER
     - RW
     - 15:0 period in noc_clk cycles
     - 256
   * - 0x18
     - COMMIT
     - WO
     - 0: write 1 to commit; reads 0
     - 0
   * - 0x1C
     - STATUS
     - RO
     - 0 busy, 1 configured
     - 0

The network never reads the AHB registers. A commit copies ROW_Y, SLOT_X, MARK,
THROTTLE and TIMER, with the configured bit set, into a snapshot register on
``hclk``, and a four-phase request and acknowledge handshake copies the snapshot
into shadow registers on ``noc_clk``. The shadows reach every tile through the
same number of register stages, so every tile takes the new values in one
cycle. A register written after a commit changes nothing in the network until
the next commit.

* A write of 1 to COMMIT bit 0 sets a pending commit. When the handshake is
  idle, the pending commit loads the snapshot from the registers as they are
  then and starts the handshake. A COMMIT written while a commit is pending or
  in progress is merged into the pending one.
* STATUS.busy is 1 from the COMMIT write until the handshake has completed.
  While the noc side is in reset, STATUS.busy is 1 only for a pending COMMIT,
  and it is 1 again during the reload that follows ``noc_rst_n`` until that
  handshake completes. STATUS.configured is the snapshot's configured bit.
* The snapshot does not change while a handshake is in progress, whatever the
  resets do, so a commit reaches the network whole or not at all.
* A COMMIT written in the first 5 hclk cycles after ``noc_rst_n`` falls can
  load the registers at once, and the reload after the reset sends that
  snapshot: the reset reaches the crossing after the ``noc_rst_n`` synchronizer
  and the crossing's armed register (three noc_clk cycles, within two hclk
  cycles), and the hclk side learns of it after its two synchronizer stages and
  one more cycle where a stage resolves late. A COMMIT written later while
  ``noc_rst_n`` is asserted stays pending, with STATUS.busy at 1, until the noc
  side has left reset. It then loads the registers as they are at that moment,
  and its handshake also serves as the reload. A handshake that ``noc_rst_n``
  cuts short is started again after the reset with the same snapshot. Every
  access completes with no wait state, whatever the handshake does.

Resets
------

Each reset port passes a two-stage synchronizer on its own clock, and the logic
behind it uses synchronous resets, so both clocks must run while either reset
is asserted.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - noc_rst_n
     - 16 noc_clk cycles
     - every tile and link register, the noc side of the handshake and the
       shadows (configured clear)
     - the AHB registers and the snapshot
   * - hresetn
     - 16 hclk cycles
     - the AHB registers, a pending commit and, once no handshake is in
       progress, the snapshot (configured clear)
     - the network and its shadows, which keep running on the last commit

At power-up both resets must be asserted, each for its minimum length, and
the two must overlap. The snapshot flops can come up configured, with a
handshake in progress. ``hresetn`` clears the snapshot once no handshake is in
progress, and every handshake ends within 10 hclk cycles, because the noc side
either acknowledges it or, in reset, drops it. Within its minimum length
``hresetn`` therefore leaves the reset snapshot, whatever the flops came up
with. The reload that follows ``noc_rst_n`` takes the reset snapshot when
``hresetn`` has been asserted before ``noc_rst_n`` ends. A ``noc_rst_n`` that
ends before ``hresetn`` begins lets the reload take the unknown snapshot, which
can configure the network with unknown coordinates until the next
``noc_rst_n``.

``noc_rst_n`` resets the whole network. A tile enters and leaves reset six
noc_clk cycles after ``noc_rst_n`` changes at the row pin (two synchronizer
stages and four ``cfg_pipe`` stages). A Y link cannot refuse a flit or
resynchronize its credits, so the chip must assert ``noc_rst_n`` of every row
together, and the compute tiles must treat it as a loss of every packet in
flight. When ``noc_rst_n`` ends, the noc side asks the hclk side to send the
snapshot again, and the network takes it before any local port is ready. After
an ``hresetn`` alone the snapshot is the reset snapshot, so a later
``noc_rst_n`` leaves the network unconfigured until software commits again.

No port accepts a transfer while the logic behind it is in reset:

* ``ahb_hreadyout`` is low while the slave is in reset. It rises after the
  third rising edge of ``hclk`` at which ``hresetn`` is high, and the first
  address phase is taken at the next edge.
* ``lcl_in_ready`` and ``lcl_out_valid`` are low, every ``_out_valid`` and
  ``_out_credit`` valid bit is low, and input flits are ignored while the tile
  is in reset. After ``noc_rst_n`` ends, ``lcl_in_ready`` rises once the
  reloaded snapshot has reached the tile, if that snapshot is configured, and
  the flits taken before the first head flit are discarded (see Local port).
