Protocol models
===============

The credit flow control and the VC class rule of the X and Y links are checked
in two small Murphi models before the input unit and allocator RTL is written.
The message model (``model/link_messages.m``) is a ring of four routers that
exchange flits and credits as messages. The pipeline model
(``model/link_pipeline.m``) is one direction of one link, cycle by cycle, from
the sender's switch allocation to the credit that comes back. Both are checked
with Rumur (Debian package ``rumur``) by ``make model``, which runs outside CI.

Message model
-------------

Contents
~~~~~~~~

The ring has four routers, and link n runs from node n to node n+1. Link 3
stands for the X wrap link from logical node 7 to node 0, so the dateline lies
between nodes 3 and 0. Each router has:

* one ring input with four VC buffers (VC 0 and 1 data, VC 2 and 3
  notification), all of the same depth
* one ring output with a credit count and an owner for each VC
* two entry units, standing for the local port and, in the turn set below, a
  second input that turns into this dimension
* one notification slot and one local data output

Data packets are two flits long, a head and a tail. Packet n enters at node n
and leaves at node n+2, which is the longest route in this direction on a ring
of four. When its tail is ejected, the destination puts a one-flit notification
into its slot, and the notification goes on to the packet's source, again two
hops. So every link carries two data packets and two notifications, and half of
each cross the dateline.

A VC is allocated in a step of its own, before any flit is sent, and a flit is
sent only while the sender's count for that VC is above zero. The freed buffer
slot sends a credit back as a message, which arrives in a later step. When every
packet and notification has been delivered and every credit is back, the model
returns to reset.

Checks
~~~~~~

A message that the receiving state does not expect stops the run with an error:

* a flit that arrives at a full buffer (sent without a credit)
* a flit on a VC of the other class, or on an output VC that another packet
  owns
* a head on a VC whose previous packet has not ended, a tail without its head,
  or a tail behind the head of another packet
* a credit that arrives at a count already equal to the depth
* a tail ejected into another packet, a packet delivered twice, and a
  notification for a packet that was not delivered

An invariant holds every buffer slot to exactly one owner: for each link and
VC, the sender's count, the flits in the receiver's buffer and the credits on
their way back add up to the depth. A state with packets in flight and no
enabled rule is reported as a deadlock. Because every rule except the return to
reset moves a flit or a credit forward or allocates a VC, there is no cycle
short of the reset, and the deadlock check also shows that every packet and
notification is delivered.

The VC class rule is the one in the interface specification (section Routing
and the VC class rule). Where it allows either VC, the model takes any free one,
so every arbitration order is covered. Two other rules can be selected:

* ``STRICT``: the rule before the review, first VC before the dateline and
  second VC on the wrap link and after it. An invariant states that the wrap
  link then never carries a first VC and links 1 and 2 never carry a second VC.
  With the current rule, two cover properties must be reached instead: the wrap
  link carries a first VC, and link 1 carries a second VC.
* ``RESTART`` off: packets that enter the ring keep the VC they arrived on.

X-to-Y turn
~~~~~~~~~~~

The second dimension is abstracted. In the turn set, every packet has crossed
the X dateline and arrives at the entry on the second VC, as in the design
review (R4). With the restart, the entry applies the class rule as at the start
of a dimension. Without it, the packet is treated as continuing in the same
dimension and keeps the second VC on every link but the wrap link.

The turn set has a fifth packet from node 3 to node 1 on the second entry unit
of node 3. On a ring of four, every cycle of two-hop packets waits at the wrap
link, and four packets can hold only one of its two VCs, so the cycle never
closes. The fifth packet holds the other VC. On the eight-row Y ring of the
design review, four packets are enough because the cycle waits at other links.

What we decided
~~~~~~~~~~~~~~~

* Only the positive direction is modeled. The two directions of a ring are
  separate channel graphs, and the negative direction has the same rule.
* A flit is written into the next buffer in the step that sends it. Only
  credits travel as delayed messages. A flit on a wire can always move on, so it
  cannot take part in a deadlock, and the link timing is in the pipeline model.
* An output VC is released when the tail is sent, not when the downstream
  buffer drains. At depth 2 a buffer can therefore hold the tail of one packet
  and the head of the next.
* The local data output takes one packet at a time, and the tail is ejected
  only when the notification slot is free. Data ejection then waits on the
  notification class, which never waits on data.
* Notification VCs have the same depth as data VCs in each run. Depth 2 is the
  depth of the design's notification VCs.

What it leaves out
~~~~~~~~~~~~~~~~~~

* The negative direction, the second dimension (abstracted as above), the
  injection queue, the throttle and marking, and reset.
* Packets longer than two flits, and more than one packet per entry unit.
* With notifications, the full set of four packets at depth 1, and three
  packets at depth 2, each passed 9 million states without finishing in five
  minutes. The notification runs are cut down to three packets
  (packets 0 to 2) at depth 1 and two packets (0 and 1) at depth 2. The data
  class alone is checked with all four packets at both depths.

Pipeline model
--------------

Contents
~~~~~~~~

The model follows the plan (section Router pipeline) and the interface
specification (section Port timing). One rule is one clock cycle. Its ruleset
parameters pick the sender's grant and the receiver's grant in that cycle, and
the guard admits only legal choices. The state is:

.. list-table::
   :header-rows: 1

   * - table
     - contents
   * - ``credit``
     - sender's credit count per receiver VC
   * - ``sent``
     - VC granted by the sender's SA, whose flit is in ST
   * - ``flit_link``
     - VC of the flit in each forward register
   * - ``occupancy``
     - receiver buffer per VC, the entry being read in ST included
   * - ``reading``
     - VC granted by the receiver's SA, also its registered credit
   * - ``credit_link``
     - VC of the credit in each reverse register
   * - ``history``
     - sender grants of the last loop, kept in saturated runs only

An X link has two forward and two reverse registers. The X output leaves the
tile unregistered. The reverse registers are the row's link register beside
the receiver and the sender tile's credit input register, and a credit is
counted in the cycle it leaves the second. A Y link has two forward registers,
the tile's output register and the next row's port register, and one reverse
register, the sender's credit input register. The loop is therefore 7 cycles
on X and 6 on Y.

The sender's SA may grant a VC whose count is above zero or whose credit
arrives in the same cycle. The receiver's SA may grant a VC that holds a flit
not already in ST, from the cycle after the flit was written. The only stalls
are a missing credit and an empty buffer. In free running, either side may also
not grant at all, so every traffic pattern and every receiver stall is covered.
In a saturated run, the sender bids on every VC in use in every cycle and the
receiver grants whenever it holds an unread flit.

Checks
~~~~~~

* The credit count never goes below zero or above the depth.
* The receiver never writes into a buffer whose entries are all occupied,
  counting the entry being read in ST as occupied.
* Every buffer slot has one owner: count, flit in ST or in a forward register,
  buffer entry, or credit in a reverse register.
* No VC is granted more often than its depth in any window of one loop, so a
  credit never comes back sooner than the loop.
* In a saturated run, every window of one loop holds exactly the smaller of the
  loop length and the total depth of the bidding VCs.
* The same saturated run with the loop set to 6 and to 8 must fail. This shows
  that the X loop is exactly 7 cycles.

What we decided
~~~~~~~~~~~~~~~

* A receiver entry is freed at the end of ST, one cycle after its credit is
  registered. The early credit is safe because the flit that uses it reaches
  the receiver at least five cycles later, and the model checks this.
* The receiver can grant the same VC in two consecutive cycles when it holds two
  flits.
* Every flit bids as a body flit. RC and VA delay a head at the receiver, which
  free running covers as a stall.

What it leaves out
~~~~~~~~~~~~~~~~~~

The model has one direction of one link and no VC allocation, routing or
crossbar conflict. The other inputs of the sender and the receiver appear only
as missing grants in free running.

Results
-------

All runs use four threads. Times are wall-clock on a shared machine, and the
state count at which an expected error is found varies between runs because the
search is parallel.

.. list-table::
   :header-rows: 1

   * - run
     - model and settings
     - expected
     - states
     - time (s)
   * - ring_d1
     - messages, depth 1, data only
     - pass
     - 333,517
     - 7.1
   * - notify_d1
     - messages, depth 1, three packets with notifications
     - pass
     - 995,323
     - 20.8
   * - ring_d2
     - messages, depth 2, data only
     - pass
     - 4,811,122
     - 122.6
   * - notify_d2
     - messages, depth 2, two packets with notifications
     - pass
     - 62,168
     - 1.1
   * - strict_d1
     - messages, strict rule, depth 1
     - pass
     - 13,601
     - 0.3
   * - turn_d1
     - messages, turn set with restart, depth 1
     - pass
     - 2,079,195
     - 48.8
   * - noturn_d1
     - messages, turn set without restart, depth 1
     - deadlock
     - 2,374
     - 0.1
   * - x_free_d2
     - pipeline, X, depth 2, free running
     - pass
     - 100,377
     - 2.4
   * - x_free_d5
     - pipeline, X, depth 5, free running
     - pass
     - 964,998
     - 37.3
   * - x_two_d5
     - pipeline, X, two data VCs of depth 5, saturated
     - pass, 7 per 7 cycles
     - 237
     - < 0.1
   * - x_two_d2
     - pipeline, X, two data VCs of depth 2, saturated
     - pass, 4 per 7 cycles
     - 73
     - < 0.1
   * - x_one_d5
     - pipeline, X, one data VC of depth 5, saturated
     - pass, 5 per 7 cycles
     - 14
     - < 0.1
   * - y_one_d6
     - pipeline, Y, one data VC of depth 6, saturated
     - pass, 6 per 6 cycles
     - 7
     - < 0.1
   * - x_loop_6
     - as x_one_d5, loop taken as 6
     - rate invariant fails
     - 7
     - < 0.1
   * - x_loop_8
     - as x_one_d5, loop taken as 8
     - loop invariant fails
     - 8
     - < 0.1

Findings
--------

* The current rule does not deadlock on the ring at depths 1 and 2, with and
  without notifications, and with packets that enter on the second VC when the
  class rule is applied again at the entry.
* Both cover properties are reached: the free choice puts traffic on the wrap
  link's first VC and on the second VC of a link before the dateline. Under the
  strict rule the invariant holds, so the wrap link uses one VC and links 1 and
  2 use only the first VC. This is the limit of the design review (R1).
* Without the restart at the turn, the model deadlocks (below). This is the
  design review's R4.
* No credit, buffer or ownership error was found in either model. On an X link
  the loop is exactly 7 cycles. Two data VCs of depth 5 keep the link busy in
  every cycle, two of depth 2 carry 4 flits in 7 cycles, and one VC of depth D
  carries D flits in 7 cycles. A Y link with one VC of depth 6 is busy in every
  cycle.

Counterexamples and their tests
-------------------------------

Turn without restart (noturn_d1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All five packets enter on the second VC and keep it. The trace has ten steps:

#. Packet 0 (node 0 to 2) takes link 0 VC 1, packet 1 (1 to 3) link 1 VC 1,
   and packet 2 (2 to 0) link 2 VC 1. Packets 3 and 4 (both 3 to 1) take VC 0
   and VC 1 of the wrap link 3.
#. Each of the five sends its head, which uses the only credit of its VC at
   depth 1. The tails stay in the entry units.
#. The heads of packets 3 and 4 wait at node 0 for link 0 VC 1 (the second VC
   after the wrap link), which packet 0 holds. The head of packet 0 waits at
   node 1 for link 1 VC 1 (packet 1), packet 1 at node 2 for link 2 VC 1
   (packet 2), and packet 2 at node 3 for either VC of the wrap link (packets 3
   and 4). No rule is enabled.

The tests are in the tile bench and the Y neighbor models:

* A head arrives at a tile with ``cfg_x`` = 0 and ``cfg_y`` = 6 on the ``west_``
  input (it came over the X wrap link) on VC 1, with dest_x = 0 and
  dest_y = 1. Its Y route is Y+ over the Y dateline, so it must leave on
  ``yp_out_flit`` on VC 0, and it must wait rather than take VC 1 while VC 0 is
  held.
* The same with dest_y = 7 (Y+ one hop, no dateline) must leave on either VC,
  and must take VC 0 when VC 1 is held by an earlier packet whose tail is
  withheld.
* Every Y neighbor model checks the VC of every flit that leaves on Y against
  the class rule, with the packet's source row and destination row.

Strict rule (strict_d1)
~~~~~~~~~~~~~~~~~~~~~~~

This is a reachable limit, not a failure. The test is the ``link`` run with one
stream from slot 6 to slot 7, which must use both data VCs and read at least
99% of the link.

Loop length (x_loop_6, x_loop_8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With one VC of depth 5, the sender grants in cycles 0 to 4 and again from
cycle 7, so a window of 6 cycles can hold 4 grants and a window of 8 holds 6.
The tests are the ``link`` run at ``DATA_VC_DEPTH`` = 2, which must read 4
flits in every 7 cycles (57%), and, at depth 5, a stream on one VC that must
read 5 in 7 and a stream on both VCs that must keep the link busy. The X
neighbor models of the tile bench must also withhold credits at random and
flag a flit that arrives at a full buffer.

Running
-------

``make model`` generates each run from the two model files by setting their
constants, compiles the verifier with ``gcc -O2 -mcx16`` and runs it, with four
threads and a limit of 300 s. It fails when a run that must pass reports an
error, when a run that must fail does not report its error, and when a run
reaches the limit. Results and traces are in ``build/model/``.
