Release 1.4
===========

Release 1.4 is commit 9d70f36. ``make signoff`` was run on a clean checkout of
that commit, with an empty build folder, and rebuilt every level from the RTL
in 66 minutes on 15 cores, with the layout steps at 4 threads, beside CI's
``make test`` on another clean clone of the same commit (7 of 7 in 25
minutes). The design is not signed off: the tile's run ends SIGNOFF FAIL on
its record and would be OPEN on its slack alone, the row's run ends SIGNOFF
FAIL on its slack (a new hold miss) and its record, and the target fails, as it
must while anything is open. The record's figures were renewed afterwards
with ``--record`` on the same layouts (section Record). Release 1.3 (622861d)
stays as recorded in its own run record.

Changes since release 1.3
-------------------------

- The tile's tree stage gives the Y port registers a clock branch of their
  own, with BUFx24 of SLVT at the cells that take the tile pin's edge
  (971fe67; run record Port register clock branch).
- Local injection without the injection register (8a4b0b9): input unit 4
  takes the flit that wins the local send in the cycle of the send.
- The row's detailed route gate reads the functional constraints (4ec05db,
  9d70f36).

Local hop latency
-----------------

A head taken from ``lcl_in`` passed the injection queue entry and then the
injection register before input unit 4's FIFO, which writes it as an X input's
FIFO writes a flit in its arrival cycle. With the injection register in, a
head taken in cycle 1 left on an X output in cycle 7 and on the Y output
register in cycle 8, a hop of 9 cycles. Without it (8a4b0b9), the tile bench's
latency test reads, from the transfer:

.. code-block:: none

   latency local -> east: head 5 cycles from the transfer
   latency local -> west: head 5 cycles from the transfer
   latency local -> yp: head 6 cycles from the transfer
   latency local -> ym: head 6 cycles from the transfer
   FIGURE hop_latency_cycles 8

that is an X output in cycle 6 and the Y output register in cycle 7, a hop of
8 cycles. The same test on the RTL with the injection register (the local unit
of a40ce67) ends ``BENCH FAIL cycle 532: head flit taken from lcl_in in cycle
1 left on east in cycle 7, expected cycle 6``, and the row bench's new check
ends ``BENCH FAIL local hop at slot 0: head took 7 cycles from the lcl_in
transfer to yp_out, expected 6``; with the repair the row reads ``local hop:
8.00 cycles from the lcl_in transfer to the next row's FIFO write``. Every tile
and row bench run of the sign-off lists passed on the repaired RTL, and the
benches on the final netlists read 8 cycles at both levels.

The local send now reaches input unit 4's FIFO entry clock gates in the cycle
of the send. On the routed tile at SS on its final parasitics, the worst such
path runs from the throttle lookup's destination register
(``u_local_unit.queue_dest[5]``) through the lookup, the send decision and the
VC decode to ``u_input_local.vc[1].data_fifo.u_fifo.entry[5]``'s gate enable,
and meets it by 40.7 ps; the worst path into any register of input unit 4
meets by 34.3 ps.

Detailed route gate of the row
------------------------------

The row's detailed route stage read its slack gate after its shift figures
had loaded the shift constraints (10 ns period, scan_en at 1), so setup was
judged at 10 ns and hold with the shift port delays. It now reads the gate on
the functional constraints, before the shift figures.

- With the gate on the functional constraints and no hold allowance
  (4ec05db), the stage on this RTL stopped on functional hold that
  signoff/pending did not list:

  .. code-block:: none

     row_droute: setup slack -43.8 ps is listed in signoff/pending
     Error: row_droute.tcl, 86 row_droute: hold slack -2.1 ps not listed in signoff/pending

  The path runs from tile 6's ``west_out_credit[0]`` to the link register
  ``u_link_4to6.credit_stage1[0]`` at FF, which the ECO pads to its 20 ps
  hold margin after this stage. Hold down to that margin is left to the ECO
  again (9d70f36), with this reading as its reason.
- With that gate (9d70f36) and the row's setup row taken out of a copy of
  signoff/pending in a working build, the stage stopped on setup:

  .. code-block:: none

     row_droute: hold slack -2.1 ps is left to the ECO's hold repair
     Error: row_droute.tcl, 95 row_droute: setup slack -43.8 ps not listed in signoff/pending

  signoff/pending was restored after the run.

Steps
-----

``build/signoff_summary.txt`` of the run:

.. code-block:: none

   PASS  tile-views     exit 0                                    5 min
   FAIL  tile-signoff   exit 1, SIGNOFF FAIL noc_tile (not signed off): 26 passed;
                        failed: record; open: slack; not applicable: frozen,
                        macros, antenna, rebuilt, levels, faults 15 min
   PASS  row-gds        exit 0                                   16 min
   FAIL  row-signoff    exit 1, SIGNOFF FAIL noc_row (not signed off): 27 passed;
                        failed: slack, record; open: levels; not applicable:
                        frozen, antenna, rebuilt, faults         24 min
   PASS  handoff        exit 0                                    2 min
   PASS  ir-peak        exit 0                                    0 min
   PASS  scan-sim       exit 0                                    0 min
   PASS  xcheck         exit 0                                    0 min
   PASS  bench-netlist  exit 0                                    0 min
   PASS  flat-timing    exit 0                                    2 min
   FAIL  own-checks     exit 2                                    1 min

A step of 0 minutes took under half a minute.

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - open or failed
     - figures
   * - ``noc_tile``
     - SIGNOFF FAIL, 26 passed
     - slack (open): setup -23.0 ps at SS, 264 of 23,992 endpoints, TNS
       -4.07 ns, Y inputs into their port registers; hold +5.5 ps at FF,
       +11.5 ps at TT, +21.1 ps at SS. record (failed): power and wire length
       moved more than 2% from the working build of 971fe67
     - power 21.06 mW, cell area 7,260.5 um2, die 13,649 um2, static drop at
       1x 0.311% on VDD and 0.362% on VSS (share 0.45%), port skew 12.8 ps at
       SS (bound 35.45 ps)
   * - ``noc_row``
     - SIGNOFF FAIL, 27 passed
     - slack (failed): hold -5.7 ps at FF in both modes, 206 of 18,258
       endpoints, TNS -0.58 ns, Y inputs of tile 0, not listed; setup -9.2 ps
       at SS (open), 964 of 18,178 endpoints, TNS -4.12 ns, Y inputs into the
       tiles; hold +2.7 ps at TT and +17.0 ps at SS; minimum period met by
       28.3 ps at the tile pins. levels (open): the tile's run. record
       (failed): saturation, cell area, power and wire length moved
     - power 192.6 mW with its tiles, cell area of the row's own 5,653.5 um2,
       die 128,482 um2, static drop at 1x 1.343% on VDD and 1.316% on VSS
       (share 1.95%), slew and every other electrical item within limits

Every other check of both runs passed: lock, DRC, LVS, routing, IR drop at
1x, clocks, crossings, equivalence, gate-level simulation, power, electrical,
mutants, coverage and the function checks.

Row hold at FF
--------------

The row misses hold at FF on the Y inputs of tile 0, which run from the row
pins to the tile pins through one port buffer. The tile meets hold there by
5.5 ps under its own windows. ``make port-windows`` on the release build reads
the tile's slack less the row's, worst of the eight tiles:

.. code-block:: none

   ports              count  setup SS max  setup SS min  hold FF max  hold FF min
   Y credit inputs        6         -11.1         -16.2          9.4          5.1
   Y inputs             274         -12.8         -14.2         11.7         11.1
   local inputs         135         -12.2         -14.6         11.1         10.2
   Y outputs            280           1.3         -12.3        -20.5        -26.2
   local outputs        136          -6.0         -11.9        -20.8        -22.1

On the working build of 971fe67 the tile read every Y and local input within
0.9 ps of the row for hold and 1 to 3.6 ps worse for setup. The row's
registers now stand about 11 ps earlier against the tile interiors than the
tile's windows take:

- The row's tree reaches the tile pins at 611.8 ps mean at SS, 17.8 ps later
  than the 594 ps in the tile's constraints, and 15.5 ps later at FF, with an
  FF spread 5.1 ps over the constraints' (own checks). These terms enter the
  tile's windows through the OCV share of 10% and half the spread, about 4 ps.
- The row balances each register tap to the mean tile pin plus the tile
  view's ``max_clock_tree_path`` at a 20 ps edge (flow/row_cts.tcl). That
  value is 175.4 ps here. The tile built from a40ce67, the same flow before
  the repair, gave 182.4 ps, while the tile's mean insertion moved only from
  200.3 to 198.7 ps and its latest register from 216.0 to 210.4 ps. The tile
  pins take edges of 136 to 159 ps on the tree stage's estimates, where the
  view gives 192 ps.
- The taps come within half a delay buffer (28 ps) of their target: 772.2 to
  786.8 ps against 777.2 ps after the tree stage's balance, on placement
  estimates. The ECO balances them again on extracted wires: its target is
  689.7 ps, and after it removed one or two delay buffers of 22.4 ps from
  every tap they stand at 680.1 to 697.9 ps, 689.6 ps on average. The row's
  registers therefore sit on the target as a whole.

So the row's registers stand where its balance puts them, and the shift
against the tile's windows comes from the target's definition (about 5 ps:
the view's latest register at a 20 ps edge against the tile's mean insertion
at the edge that the pins take) and from the tile's window terms, which were
measured on an earlier build (the tree's latency and spread, about 4 ps, and
the offsets of the row's reading). Updating the tile's terms from this row
would move the hold padding into the tile, at about twice its FF delay in SS
setup; balancing on the tile's mean moves the target by about 5 ps, within
half a step of most taps. Neither was built. The miss is listed in
signoff/pending (noc_row:slack:hold and tile_windows).

Trial: the tile's windows from this row
---------------------------------------

A working build, not committed and not a release, took the tile's window terms
from the release's row as the tile's constraints describe: the tree at the
tile pins 612 ps at SS and 486 ps at FF with an FF spread of 13 ps, inputs 17
ps later at SS than the model (Y credits 24 ps) and 7 ps earlier at FF,
outputs 30 ps less late and 6 ps less early, with the tile's sign-off port
budgets to match. The tile was built again from synthesis, the row on it to
GDS, and both were timed by sign-off's slack check:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - trial
   * - tile setup at SS; hold at FF
     - -23.0 ps; +5.5 ps
     - -44.1 ps (286 endpoints); +4.9 ps
   * - row setup at SS; hold at FF
     - -9.2 ps; -5.7 ps
     - -50.5 ps (2,287 endpoints, TNS -72.0 ns); +6.5 ps
   * - tile view's latest register at a 20 ps edge
     - 175.4 ps
     - 195.4 ps
   * - tile's slack less the row's, Y inputs: setup at SS; hold at FF
     - -12.8 ps; +11.7 ps
     - +6.9 ps; -11.7 ps

The hold padding that the new windows put into the tile moved its latest
register 20 ps later, the row balanced its registers 20 ps later with it, and
the row's reading swung past the windows by as much as it had missed them.
The terms do not converge this way while the row balances on the tile's
latest register, so the trial was not kept. The tile's mean insertion at SS
moved less, from 198.7 to 206.3 ps, where its latest register moved from 210.4
to 232.9 ps (``make figures-tile``); a balance on a figure that the windows
move less comes first.

Record
------

After the run, ``signoff run ... --only size,placement,bench,power,slack,exceptions
--record`` on the release layouts renewed runs/signoff.csv at both levels. The
tile bench gained a test after the release commit (section Mutants), which
changes no figure.

Mutants
-------

Both runs caught their share: the tile 29 of 30 and 19 of 20 control mutants,
the row 28 of 30 and 20 of 20. The survivors:

- Tile 107 (control): ``u_input_local.vc[0].routed`` inverted while the VC
  waits for its VC grant, which makes the request blink. The tile bench's
  order test gained a case (d02508e): a compute tile head that waits in VC
  allocation while both east data VCs are held, released after 0 to 3 more
  cycles, must leave 2 cycles after the tail that frees its VC. A copy of the
  RTL with that change fails it at a wait of 1 (3 cycles), and
  ``signoff run signoff/noc_tile.toml --only mutants`` then caught 20 of 20
  control mutants and 29 of 30 in all.
- Tile 17: bit 2 of the west input's X offset stuck at 0 in ``x_done``. It
  differs only at an offset of 4, and no head reaches an X input with four X
  hops still to go, because a route takes at most four and the first is
  behind it.
- Row 19: ``arrive_notification`` stuck at 0 in tile 6's notification
  occupancy, which differs only when a notification arrives in a cycle in
  which one is consumed. Notifications leave output unit 4 on VC 2 alone, at
  most one every two cycles, and each is consumed in the cycle after it
  arrives, so that never happens; the coverage runs show the second entry's
  load never taken (rtl/local_unit.v, lines 228 and 229).
- Row 21: tile 7's reset stuck at 1 on the VC allocator's select mask of the
  ym input's VC 1. That mask decides only between two free output VCs. A head
  on a Y input's VC 1 has a choice only when its output is the wrap link, and
  a route over the wrap link keeps VC 0 from its start to the wrap, so the
  select never sees two requests.

The last three are unkillable by reasoning, not by proof; sign-off does not
count them as equivalent.

Other steps
-----------

- Hand-off: every view built and read back, 1,459 signal pins of the tile and
  6,771 of the row equal in their LEF and Liberty views.
- Static drop at 1.25 times the workload's power: the row's worst point
  1.543% on VDD and 1.886% on VSS, summed with the tile's at most 1.380% on
  VDD and 1.451% on VSS (tile 7), within 3%. The maps in
  ``doc/images/ir_peak_*.png`` are from this run, and so are the routed
  pictures ``doc/images/noc_tile_routed.png`` and ``noc_row_routed.png``
  (``make picture-tile picture-row`` on its layouts).
- Scan shift and four-state reset on the final netlists passed.
- Benches on the final netlists: hop latency 8 cycles at both levels,
  saturation 59.6% at the tile and 20.2% at the row, link rate 100%.
- Flat timing: setup -7.4 ps at SS in func (774 endpoints, across the tile
  boundary), hold +8.1 ps at SS and -7.7 ps at FF in both modes (289
  endpoints, the Y and local inputs into the tiles).
- Own checks: 23 of 38 targets pass. The misses: tile utilization 54.65%,
  outline 21.06:1, tile mean insertion 198.7 ps (197), the row's tree at the
  tile pins 611.8 ps (517) and T 787.4 ps (714), the tree's route (14 nets
  moved), the tile pins against the tile's constraints at SS (17.8 ps) and
  FF (15.5 ps, spread 5.1 ps), the tile's hold slack less the row's at the Y
  inputs (11.7 ps), Y credit inputs (9.4 ps) and local inputs (11.1 ps), and
  flat timing (three targets). The SLVT shares are 32.47% at the tile and
  23.35% of the row's own cells.
