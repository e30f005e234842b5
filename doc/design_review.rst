Design review
=============

The findings below come from a review of the plan against the requirements,
made before design work started. Concrete cases were worked through the plan
(area and pin counts against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards) and its
budgets were recomputed. Each fault that could be shown with a failing case is
one row, with the fix now in the plan and the interface and the test or run
that covers it, with its result. A fault is serious when it breaks a
requirement or a sign-off check, and minor when it only limits a figure that
the requirements leave free. Results come from the runs named in the runs
folder.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With VC 0 only before the dateline and VC 1 only after it, the four X+
       links from node 3 up to node 7 (and their X- mirrors) never carry VC 1. A
       stream from x = 3 to x = 4 gets 5 credits per 7-cycle loop, 71% of the
       link, and saturation is capped near that.
     - serious
     - A packet that does not cross the wrap link in its current dimension
       may take either VC of its class and keeps it to the end of the
       dimension. Order between packets of one source and destination is
       therefore not kept.
     - Murphi message model with the free choice (passes). Row ``test=link``
       from slot 6 to slot 7, ``xlink_rate_pct`` 100 against at least 99. VC use
       per link in row ``test=workload``. Tile ``test=vc_rule`` (passes).
   * - R2
     - With SA and ST in separate cycles and a registered X output, the loop
       is SA, ST, output register, two link registers, BW, SA, credit
       register and two reverse link registers, 8 cycles. Depth 2 then gives
       4/8 instead of the required 4/7.
     - serious
     - An X output leaves the crossbar unregistered and the first link
       register, beside the sender, captures it. The credit loop and the X hop
       are both 7 cycles.
     - Murphi pipeline model, which counts the loop (7 cycles; 6 and 8
       refuted). Tile ``test=link`` with one VC reads 5/7 at depth 5, where an
       8-cycle loop gives 5/8. Tile and row ``test=latency`` read 7 from X and
       local inputs (8 from Y inputs since R15).
   * - R3
     - Notification VCs are 2 deep, so with a marking threshold of 3 every
       notification is under threshold at its first hop. It is marked, and
       every source cuts its windows with no congestion at all.
     - serious
     - Only data flits are marked, on data-VC credits. A notification's mark
       bit passes unchanged.
     - Tile ``test=marking`` at threshold 3 and the row marking run at
       threshold 3 with light traffic, where no notification arrives marked
       and the windows match the model. Both pass in the benches of the whole
       sign-off runs (tile 12 of 12, row 15 of 15 bench items).
   * - R4
     - Packets that crossed the X dateline turned into Y still on VC 1. Four
       such packets in rows 0, 2, 4 and 6, bound for rows 3, 5, 7 and 1, each
       hold two Y links on VC 1 and wait for the next one, which closes a
       cycle.
     - serious
     - The VC class rule is applied again at the turn from X to Y.
     - Murphi message model with packets entering a ring on the second VC,
       where the old rule gives a counterexample (the new rule passes). The row
       bench's Y neighbor models check the VC of each flit leaving on Y. Tile
       ``test=vc_rule`` (passes).
   * - R5
     - After power-on all rows hold the same reset-value Y coordinate. Packets
       for other rows go the wrong way round and ride VC 1 past a false
       dateline into deadlock, and a packet for row 0 ejects in the wrong row.
     - serious
     - A ``configured`` bit in the snapshot is set by the first commit. No
       local port is ready and no input unit routes until it is set. After
       ``noc_rst_n`` the network reloads the last committed snapshot.
     - Row reset runs: both resets from a random start with ``lcl_in_valid``
       high from the first cycle, ``hresetn`` then ``noc_rst_n``, and
       ``noc_rst_n`` between a register write and its commit. Tile reset runs.
       All pass, and so does the four-state reset check of the final netlists
       (``make xcheck``).
   * - R6
     - Row r resets while row r+1 keeps running. Row r+1's credit count stays
       short for good, a tail arrives with no head, and notifications for lost
       packets decrement an in-flight count of zero.
     - serious
     - ``noc_rst_n`` is a network-wide reset, asserted in all rows together,
       and the integration notes state the rule. The bench's Y neighbor models
       reset with the row. The in-flight count is held at zero.
     - Row reset run with ``noc_rst_n`` mid-traffic and the Y models reset in
       the same cycle (credits back to full depth, no packet split). Tile reset
       runs and ``test=throttle``. All pass.
   * - R7
     - ``hresetn`` changes the registers inside the window in which the noc
       side captures a commit, so the shadows can hold a mix of old and new Y
       bits.
     - serious
     - The snapshot does not change while a request is live, whatever
       ``hresetn`` does, so an interrupted commit is applied whole or not at
       all.
     - Row reset run with ``hresetn`` asserted in each hclk cycle of a commit
       and at several noc_clk phases. The network must end with the old or the
       new configuration whole, and does.
   * - R8
     - With port budgets in ``func`` only, nearly all of the row's 6,765 pins
       have no delay in ``shift``. The timing check reports unconstrained
       endpoints and the early sign-off check fails.
     - serious
     - The ``shift`` constraints give all ports, scan ports included, a delay
       against the 10 ns clocks at both levels.
     - ``signoff --early`` in both modes at both levels, in CI, and the whole
       sign-off runs of both levels, where no endpoint is unconstrained in
       either mode (``constrained`` passes).
   * - R9
     - SA has about 548 ps at SS. With the FIFO read inside it, the credit
       bypass, two round-robin levels, the grant, the 136-bit select fanout and
       the read mux take about 18 levels, about 670 ps. A Y credit bypassed
       into SA would have left 294 ps.
     - serious
     - The FIFO read moves to ST. Only X credits are bypassed, and Y and local
       credits are registered. The Y loop of 5 cycles is then covered by depth
       5.
     - The tile's placed timing at SS in ``func``, where negative slack fails
       CI unless it is listed as pending. Sign-off's slack check on the routed
       tile: setup -5.3 ps, on Y inputs to their port registers only, and no
       switch allocation path among the misses.
   * - R10
     - A tile of about 12,000 flops sized on synthesized area gains 876 um2
       (12%) from the scan swap and 8 to 24% from routing. A 188 x 64 um tile
       then ends at 75 to 86% utilization instead of 62%.
     - serious
     - The tile is sized from synthesized area plus the scan swap plus about
       10%. The row's ratio is reported against 24:1, and the chain count is
       set from the flop count.
     - The CI floorplan check. Sign-off's placement check on the routed tile
       passes, at 63.9% of the core in cells, which is still over 62% and is
       listed as open.
   * - R11
     - Tested where it stands in the row, the tile's gate-level simulation and
       power would run all eight tile netlists, about 330,000 cells, many
       times over, which one sign-off run on this machine cannot hold.
     - serious
     - The tile has a bench of its own with its neighbors modeled. The row
       bench keeps the tiles as RTL, and one project run puts all final
       netlists into the row bench for the exit figures.
     - The whole sign-off runs complete: gatesim 18 of 18 items at the tile
       and 22 of 22 at the row, power 21.48 mW a tile and 193.66 mW for the
       row.
   * - R12
     - At about 1.5 W/mm2 and 7.6 mA a bump, a bump fed at one point reads
       about 3.6% in the row alone, and about 1.7% when fed over its pad. The
       first split gave the row 1.9% and the tile 0.5%, while a tile's own
       drop is nearer 0.2%.
     - serious
     - Each bump is fed at points on the M9 straps under its 25 um pad. The
       split was 0.3% in the tile and 2.1% in the row up to release 1.0; it
       is now 0.45% and 1.95%, at the same sum.
     - Early IR run per rail on the floorplanned row. Sign-off's ir check:
       the tile passes (0.281% VDD, 0.269% VSS), the row passes on VDD and
       misses on VSS (2.59% at the clock tree's buffers in the band below the
       tiles), listed as open.
   * - R13
     - Each delivered packet adds a notification at the local crossbar input,
       so with 4-flit packets the compute tile injects at most 0.8 flit per
       cycle at saturation.
     - minor
     - None to the structure, because the crossbar is 5x5 by requirement. The
       limit of L/(L+1) is stated, and ``saturation_pct`` counts both classes.
     - Row ``test=workload`` reports flits per class, and 22.3% per port at
       saturation.
   * - R14
     - The X wrap link could use only one data VC, so it ran at 5/7 of full
       rate. Every packet on the link between node 7 (slot 1) and node 0
       (slot 0) crosses the dateline, and the old rule moved it to VC 1 as it
       crossed, so VC 0 was never used there. At depth 5 one VC over the
       7-cycle loop gives 71% in each direction, and uniform traffic loads this
       link like any other. The link run streamed from slot 6 to slot 7, which
       does not cross, so it still read 99.
     - serious
     - Crossing packets stay on the first VC up to the wrap, either VC is
       allowed on the wrap link itself, and the second VC is forced after it.
       The channel graph stays acyclic. The link run also measures the wrap
       link, from slot 1 to slot 0.
     - Row ``test=link`` from slot 6 to slot 7 and from slot 1 to slot 0, 100%
       on both. Tile ``test=vc_rule`` at the wrap positions. Murphi message
       model with the freedom on the wrap link. All pass.
   * - R15
     - After the tile's clock tree, a Y input arriving 410 ps into the cycle
       reaches the enables of the input FIFO entry clock gates, which are
       clocked about 118 ps ahead of the registers and need 74 ps of setup.
       The VC and valid decode is left about 130 ps and misses by 48.6 ps at
       SS. The X credit bypass is the tile's worst placed path (-21.3 ps), and
       at the row the link register beside the tile cannot deliver the X
       credit 107 ps after the clock that the tile's view asks for (-59 ps).
     - serious
     - The Y flit and valid are registered at the port, so the FIFO write and
       its gate enables start from a flop, and X credits are registered like
       Y and local credits. The Y loop grows to 6 cycles and is covered by one
       VC of depth 6. On a folded X link the sender tile's credit register
       takes the place of the second reverse link register, so the X loop
       stays at 7 cycles and R2 holds. A hop from a Y input takes 8 cycles,
       the limit, and from X and local inputs still 7.
     - Murphi pipeline model with the registered credit (a 7-cycle X loop,
       loops of 6 and 8 refuted, and a 6-cycle Y loop). Tile
       ``test=latency`` (8 cycles from a Y input) and ``test=link``. Row
       ``test=link`` (``xlink_rate_pct`` 100) and ``test=latency``
       (``hop_latency_cycles`` 8). The routed tile's whole sign-off run meets
       hold (+4.7 ps) and misses setup by 5.3 ps, on Y inputs to their port
       registers, not on the FIFO enables.
   * - R16
     - At power-up the snapshot flops can come up with ``configured`` at 1
       and a handshake in progress. If ``hresetn`` could not clear such a
       snapshot, the reload after ``noc_rst_n`` would configure the tiles
       with random coordinates before any commit.
     - minor
     - None to the RTL. ``hresetn`` clears the snapshot once no handshake is
       in progress, and every handshake ends within about 10 hclk cycles (the
       noc side acknowledges it, or drops it while in reset). Only a
       ``noc_rst_n`` that ends before ``hresetn`` begins, which the Resets
       section does not allow, lets the reload take the power-up snapshot.
       The Resets section now states this.
     - Row ``test=both_resets`` (both runs, one from a random start): six
       overlapping orders of the two resets, each from a configured snapshot
       with its handshake idle and live, after which the network stays
       unconfigured until the next commit. Pass.
   * - R17
     - A compute tile that is not reset with the row keeps sending the body
       flits and tail of the packet it was sending when ``noc_rst_n`` came.
       The first body flit enters an empty VC of the local input with no
       head, is routed on its payload bits and blocks that VC for good.
     - serious
     - After ``noc_rst_n`` the local unit takes and drops injected flits
       until the first head (a head-tail flit counts), and ``lcl_in_ready``
       keeps its rules. Dropped flits take no queue entry.
     - Tile ``test=local_port``: reset after 3 of 8 flits, before a tail
       with a head-tail flit next, after a head and after a whole packet.
       The dropped flits are taken one a cycle from the rise of
       ``lcl_in_ready`` and the next packets are delivered. Fails on the
       RTL before the change (a body flit leaves ym outside a packet),
       passes after it.
   * - R18
     - Software writes COMMIT while ``noc_rst_n`` is asserted, so the
       commit cannot complete, and then writes COMMIT again. The outcome and
       the AHB response were not stated.
     - minor
     - None to the RTL. A COMMIT in ``noc_rst_n`` stays pending, with
       STATUS.busy at 1, until the noc side leaves reset, and then loads the
       registers as they are. A second COMMIT merges with it or follows a live
       handshake, a handshake cut by the reset is restarted with the same
       snapshot, and every access completes with no wait state. The AHB-Lite
       registers section now states this.
     - Row ``test=noc_reset``: COMMIT twice in the reset, with other registers
       written between, before and in the reset, and again while the
       handshake after the reset is live. The network ends with the
       registers of the last commit, and every access takes one data cycle.
       Pass.
   * - R19
     - The changes after RTL freeze (plan, section Changes after RTL freeze)
       were reviewed against the requirements and the changed plan. A
       notification VC entry cut to 12 bits (data 11:0) would lose the mark
       of a marked packet's notification at the next tile, and the source
       would never cut its window.
     - serious
     - The notification VCs store data 11:0, head, tail and mark (15 bits);
       only the user bits and data 127:12 are dropped.
     - Tile ``test=y_input``: notifications with junk in data 127:12 and the
       user bits on every link input leave with zeros there, and drive the
       throttle exactly (limit 2, unmarked then marked). Pass.
   * - R20
     - The area that the notification VCs free (about 900 um2 a tile) leaves
       the tile at about 57% in its old 71.55 um core and at 55% in the
       outline derived at the freeze, against 62%.
     - serious
     - The tile's outline follows the routed area of the new RTL: the
       floorplan's growth allowance over the scan netlist is 15%, which gives
       a core of 186.786 x 62.370 um and a tile of 187.920 x 63.450 um.
     - ``make eco-tile figures-tile`` on the RTL after review: 7,170.7 um2
       of cells and taps in 11,649.8 um2, 61.9%.
   * - R21
     - With a two-entry delivery buffer whose valid follows only its
       occupancy, two one-flit packets queued behind each other are both
       offered, while the notification queue has room for one notification:
       the second tail's notification has nowhere to go.
     - serious
     - The next ``lcl_out_valid`` is computed for both outcomes of the
       present offer, each with the room that outcome leaves, and
       ``lcl_out_ready`` only picks one of them.
     - Tile ``test=local_port``, the held-notification case: the second tail
       is not offered until a notification leaves, and no notification is
       lost. A mutant of this rule (drawn on the new RTL) is caught by it.
       Pass.
   * - R22
     - The window budget scaled T by 1.3 and 1.6 to TT and FF, as if the
       tree were cells only. The tree is part wire, which does not speed up
       at FF, so the FF hold bound was too low by about 15 ps at T = 700 ps.
     - serious
     - The plan takes T at FF from the extracted row (T / 1.4) and the tile's
       windows from the row's extracted tree at the tile pin (517 ps at SS,
       400 ps at FF).
     - The tile built to those windows misses setup by 10.1 ps at SS in the
       flow with hold met (run record Tile clock tree, clock slew and input
       windows, last section). The row's port paths still miss (run record Row
       clock tree, last section). Open, listed in signoff/pending.
   * - R23
     - The window table gave the local port's upper bound as 105 ps above
       the Y inputs'. With d under the 1.05 factor it is 100 ps.
     - minor
     - Corrected in the plan.
     - Plan, section Clock insertion and port windows.
   * - R24
     - With about 2,400 flops fewer, the rule of 1,500 flops a chain gives
       the tile 8 chains, while the plan kept 10 and the row 16 scan ports.
     - minor
     - The plan states that the chain count stays at 10 a tile and 16 at the
       row, because the scan ports are part of the interface.
     - ``make scan-sim`` on the final netlists shifts through all 10 tile
       chains and all 16 row chains.
   * - R25
     - The hold bound of the window holds only with a minimum input delay of
       0. With the maximum given as the minimum, no hold padding would be
       built and the window would be checked at one edge only.
     - minor
     - The plan states the minimum delay of 0, which the row's constraints
       give to every Y and local port.
     - Sign-off's sdc check holds the row's constraints to the limits'
       input and output windows of 0 to 390 ps and 0 to 285 ps.

Findings on the routed design
-----------------------------

The rows below come from reading the first routed tile and row and their
sign-off runs. Each has its failing case, the fix or the reason for none, and
the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - Row port paths missed setup by 87.7 ps at SS and hold by 37.9 ps at
       FF. The port budgets count from the late clock of a register at the
       mean arrival to the early clock at the tile pin, with no shared path,
       so 5% OCV costs about 0.1 T on each side, and T was about 1,045 ps.
       ``lcl_out_ready`` entered the tile with a 127 ps setup arc.
     - serious
     - The budget is derived in the plan (section Clock insertion and port
       windows). The row's tree uses BUFx12f SLVT repeaters and is balanced
       on placement estimates, so two runs give the same tree. The tile's
       tree is SLVT with its cells held through repair (skew 25.2 ps,
       insertion 192.2 ps mean at SS). The tile's Y and local windows follow
       the row's tree (462 ps late, 35 ps early). ``lcl_out_ready`` feeds a
       two-entry delivery buffer. Still open at release 1.0: T is 771.7 ps
       against 714 ps, so the row misses setup by 69.5 ps at SS and hold by
       45.6 ps at FF, and the tile its setup by 9.6 ps after three attempts
       (pending rows of both levels' slack and ``row_clock``).
     - Run records Row clock tree and Tile clock tree, clock slew and input
       windows; whole sign-off runs of both levels; tile ``test=local_port``.
   * - F2
     - 6,706 row ports had no buffer of the row's own, because the bands
       above and below the tiles had no rows.
     - serious
     - The bands have rows, a grid and the row's own port buffers, inside
       the die-area goal (128,481 um2 against 132,480 um2).
     - Run record Row bands; the row's sign-off placement and goals checks
       pass.
   * - F3
     - The row's VSS drop was 2.64% against its 2.1% share, at the
       third-level clock buffer in the band below the tiles, which reached
       VSS only through the channel's thin M5 straps.
     - serious
     - The bands' grid has rails, straps and via stacks under the clock
       buffers, and the bump tables are regenerated for the present pitch.
       Every source stands at a bump pad.
     - Run record Row bands (VSS 1.25%); the row's sign-off ir check
       passes; ``make ir-peak`` at 1.25 times the power.
   * - F4
     - 50 row pins were over the 320 ps slew limit, the inputs of repair
       buffers on long nets across the tiles.
     - serious
     - The ECO puts a band repeater at the middle of each net that crosses
       a tile, and repairs the scan enable's tree with a slew margin of 35%.
       The repeaters are chosen from 120 ps on slews read with scan_en free,
       and the nets of the repair's new buffers across a tile get them too:
       no pin is over the limit at sign-off.
     - Run records Row bands and Row slew and power at the peak.
   * - F5
     - A tile leaf net had 69.9 ps of clock slew at TT after the repair
       moved that leaf's flops apart.
     - serious
     - The tree's cells are held while the repair runs. TT clock slew is
       33.5 ps.
     - Run record Tile clock tree, clock slew and input windows; the tile's
       clocks check passes.
   * - F6
     - Every notification VC entry stored 136 bits, of which 124 are fixed
       at zero by the interface, about 2,480 flops a tile.
     - minor
     - Entries store data 11:0, head, tail and mark (15 bits), and the
       interface states what the tile delivers in the other bits. Together
       with F7, synthesis went from 33,425 to 28,339 cells a tile.
     - Run record Cell growth of the tile and the row; tile and row benches
       (``test=workload``, review row R16).
   * - F7
     - The VC and switch allocators kept request slots for Y-to-X turns,
       which dimension-order routing never makes.
     - minor
     - The slots are removed, and the interface says that a Y input never
       requests an X output.
     - Tile ``test=y_input``; equivalence of both final netlists with the
       RTL.
   * - F8
     - The routed tile had 31% more cells than synthesis gave, and the row
       about 374,000 against 345,000 planned.
     - minor
     - The growth is broken down by cause in a run record. The hold buffers
       on scan hops between clock leaves are not recovered, because the
       chains are not reordered by leaf.
     - Run record Cell growth of the tile and the row.
   * - F9
     - The tile was built at 63.8% utilization against 62%.
     - minor
     - The tile at 62% (23.9:1) and three other outlines did not route in
       the row. The tile's core is held at 71.55 um, about 54% and 21.1:1
       (pending rows ``tile_utilization`` and ``row_outline``).
     - Run record Row outline; ``make own-checks``.
   * - F10
     - The earlier closing note answered only the first of four review
       cases.
     - minor
     - Cases 2, 3 and 4 are rows R16, R17 and R18, each with its test.
       The local input drops flits until the first head after
       ``noc_rst_n``.
     - Tile ``test=local_port``; row ``test=noc_reset``.
   * - F11
     - A Makefile comment was stale and not in the project's terms.
     - minor
     - Rewritten.
     - Reading the Makefile.

Findings on release 1.0
-----------------------

The rows below come from reading release 1.0 against sign-off's parasitics.
Each has its failing case, the fix or the reason for none, and the run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G0
     - The flow's extraction read the row's tile pins at 594.3 ps mean and T
       at 771.7 ps at SS, sign-off's at 721.4 and 900.7 ps, on the same
       layout. A 200 um trunk stage read 77.6 ps against 92.9 ps.
     - serious
     - The router's extraction split long wires into 50 ohm pieces, where
       sign-off's keeps each straight piece whole. Every routed layout is
       now extracted as sign-off does it, and an own check compares the two
       at every clock sink (1 ps) and the long data nets (2 ps or 1%).
     - Run record Flow parasitics against sign-off's; ``make
       parasitics-check``, seen failing on the old extraction (6,424 of
       6,584 clock sinks).
   * - G1
     - The tile's Y and local windows rested on the plan's tree (517 ps at
       SS, 400 ps at FF at the tile pin), while the built tree reached the
       pins at 702 to 746 ps at SS on sign-off's extraction.
     - serious
     - The windows now take the built tree's mean and spread at SS and FF
       (now 594 and 470 ps, 6 and 8 ps, from release 1.1's tree), and an own
       check fails when the built tree leaves them by more than 10 ps (mean)
       or 4 ps (spread); it passes on the build of the credit windows. The
       tile then pads more for FF, which costs its setup at SS.
     - Run record Tile windows from the built tree; ``make own-checks``.
   * - G2
     - The row's tree moved by about 60 ps between 37a0ccb and release 1.0
       with no change to the tree.
     - serious
     - Traced to the neighbours: coupling was 55 to 75% of the tree's
       capacitance, and the ECO's re-route changed it. The tree's nets now
       carry a spacing rule and are routed first. A stage that routes them
       alone could not be made with the router, and the ECO still moves 11 of
       37 nets, so the own check on the tree after its route fails. Band
       repeaters in the rows under the tree made the router patch its M6
       wires and moved the tile pins by 37 ps; those rows now take none.
     - Run records Row clock tree spacing and Credit windows and band
       repeaters; tools notes, section Clock route.
   * - G3
     - The row's detailed route closes only narrowly, and rows on changed
       tiles rested at 62,716 to 122,635 violations in channels 0/1 and 1/2.
     - serious
     - The cause is the configuration fan-out from the west end, which drops
       into every channel on M6, the one east-west layer over the tiles, on
       top of the links. The floorplan change at that cause (its long hops on
       the free M8 tracks, its buffers out of the link channels) is not built.
       The row routed to 0 violations on the tile of G1 and G4, on the
       release 1.0 tile and on the tile of the credit windows; on the tile of
       62% its global route left 43,992 tracks of overflow on M6 (95.9%) and
       2,000 on M4. On release 1.3's tile with 728 threshold swaps, which
       changed only its timing view, the row's placement moved and its route
       rested at 64,822 violations. The row of release 1.4 routed to 0.
     - Run records Row congestion at the west channels, Row route margin,
       Release 1.3 and Release 1.4.
   * - G4
     - Hold padding in SLVT met the tile's setup in release 1.0's windows but
       broke the old IR share and the row's route.
     - minor
     - Under the new IR share the tile's repairs pad with SLVT buffers only.
     - Run record Tile windows from the built tree.
   * - G5
     - T at SS was 900.7 ps on sign-off's extraction, and 0.1 T comes off
       each side of the Y and local windows.
     - serious
     - A stage's delay per micron is nearly flat from 100 to 200 um on
       sign-off's extraction, so the spacing stays. Wide M6 and M7 moved the
       tree to M4 and M5 at the least width and made it slower. The spacing
       rule of G2 took T to 798.8 ps, against the plan's target of 700 ps.
     - Plan, section Row clock tree; run record Row clock tree spacing.
   * - G6
     - The tile pins spread over 43.6 ps at SS on sign-off's extraction, and
       the spread comes off both sides of the window.
     - serious
     - The pins are balanced at the end of the ECO on the final extraction
       by threshold flavour alone. The spread at SS fell to 3.5 ps; at FF it
       is 14.1 ps.
     - Run record Row clock tree spacing; ``eco_tile_pins.txt`` of the row.
   * - G7
     - The record of the own checks held the router's command line.
     - minor
     - The commands stand in the tools notes.
     - Tools, section Own checks run by hand.
   * - G8
     - Release 1.1's row missed setup by 91.1 ps on the X credits: the
       credit crosses the neighbouring tile and reached the pin 48 to 453 ps
       after the tile's reference, while the tile's constraints gave 80 ps
       late and -15 ps early, so the tile padded it with 300 ps of slow cells.
     - serious
     - The credit inputs have their own window, 480 ps late and 0 ps early,
       in the constraints and the port budgets. Repeaters on paths under 60
       ps of slack are BUFx12f of LVT.
     - Run record Credit windows and band repeaters.
   * - G9
     - Release 1.2's tile read its Y and local inputs 18 ps better at SS and
       13 ps better at FF than the row did at its worst tile, so the tile met
       hold at FF (+7.6 ps) where the row missed it (-4.8 ps). The window model
       takes 10% of T for OCV where the row's slower late edges take about
       12%, and the row's LVT taps put its registers 16 ps before the tile
       interiors at FF.
     - serious
     - The tile's windows take offsets read on the built row, and an own check
       compares both levels' slack at every Y and local port. The row's taps
       are SLVT. Both ECO stages read their parasitics before the constraints,
       so that the port budgets count from sign-off's reference register.
     - Run record Port windows as the row reads them; own check of the port
       offsets.

Review of the changed clock plan
--------------------------------

The plan's sections Parasitics, Clock insertion and port windows and Row clock
tree, as changed for the findings above, were read by a reviewer new to the
project, with only the requirements, those sections and the two script
excerpts that build them. The reviewer recomputed the window table and worked
the cases below. The floorplan was not changed in this round, so it had no
such review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - The target T of 700 ps has no measured basis: the routed tile pins
       with the spacing rule give T of 762 to 792 ps, where the window at a
       spread of 15 ps is +8.3 to +1.0 ps.
     - serious
     - Confirmed: the built row has T of 781.1 ps at SS. The target is
       missed and stands in the open list (``row_clock``).
     - ``make own-checks``; run record Row clock tree spacing.
   * - V2
     - The window leaves out the spread k of the capturing port registers'
       clocks and the spread of d over a port's bits. k of 16 to 19 ps takes
       the whole target window.
     - serious
     - Not budgeted. The row's hold miss at FF (-8.8 ps, on Y inputs into
       tile 0) after the tile's windows followed the tree agrees with a term
       of this size.
     - Whole sign-off run of the row; open list.
   * - V3
     - The model speeds the padding up 1.8 times at FF, but RVT padding runs
       1.86 to 2.16.
     - serious
     - The tile now pads with SLVT buffers only (1.60 to 1.67).
     - Run record Tile windows from the built tree.
   * - V4
     - One padding cell (29.8 ps at SS in SLVT) is wider than the target
       window, so a bit near the hold bound can be pushed past setup.
     - serious
     - Not fixed. The tile's setup miss at SS is on such Y inputs.
     - Whole sign-off run of the tile.
   * - V5, V6, V7
     - The first window table keeps the old ratios and no spread; T has two
       definitions in the plan; one figure reads -26.0 where -25.5 ps is
       right.
     - minor
     - The second table is the model; T is the mean of the row's registers
       and the tile interiors, as ``figures-row`` reads it. Not rewritten.
     - Reading the plan.
   * - V8
     - If the router acted on a registered ``lcl_out_ready``, a flit would
       be lost when the compute tile drops ready.
     - note
     - The RTL takes a transfer on the live ready (``deliver = out_valid &
       lcl_out_ready`` in the local unit); only the read selects see it
       late. No bench case was added for this review.
     - Reading the RTL; tile and row benches.
   * - V9, V10
     - The balance cannot split two tiles on one third-level buffer, and it
       is judged at SS only, where a flavour step is about 2.4 times its FF
       step.
     - serious
     - The built rows came to 3.5 and 5.6 ps at SS and 14.1 and 6.4 ps at
       FF. The own check of the spread at the tile pins is now 15 ps at SS;
       FF is judged through the tile's windows.
     - ``make own-checks``; ``eco_tile_pins.txt``.
   * - V11
     - The balance's reference rose with each accepted swap.
     - minor
     - The latest pin is now read once, before the balance.
     - ``flow/row_eco.tcl``.
   * - V12
     - Balancing to the latest pin raises T by 8 to 10 ps.
     - note
     - Accepted: the smaller spread gains about 21 ps of window.
     - Run record Row clock tree spacing.
   * - V13
     - The taps' chains aim at the old tile insertion (238.4 ps), which puts
       the row's registers after the tile interiors.
     - serious
     - The ECO trims the chains against the tile interiors on extracted
       wires, but before the pins are balanced; the row's registers and the
       tile interiors still spread over 50.5 ps at SS.
     - ``figures-row``; open list.
   * - V14, V15, V16
     - The spacing rule covers M6 and M7 only, not nets added later, and
       about 28 fF of coupling is left to move with re-routes. It costs up to
       9 tracks in the west half of the band.
     - minor
     - Accepted. The ECO moved the tree by tens of picoseconds, which the
       balance at its end takes out of the spread but not out of the mean.
     - Run record Row clock tree spacing.
   * - V17
     - At clock sinks, 1% of sign-off's value allowed 5.8 to 7.8 ps, enough
       to hide a spread of 26 ps.
     - serious
     - The tolerance at clock sinks is now 1 ps.
     - ``make parasitics-check``.
   * - V18
     - The parasitics check compares late arrivals at SS only, not FF, early
       arrivals or slew, and skips wires just under 100 um.
     - minor
     - Not extended. Sign-off writes one SPEF for every corner, so the
       corners differ by their Liberty only.
     - Run record Flow parasitics against sign-off's.
   * - V19
     - The check must not rebuild sign-off's extraction.
     - note
     - It reads the SPEF that sign-off wrote in its own run. The flow's own
       extraction uses the same open tool for the flow's timing, not as a
       check.
     - ``flow/checks.mk``.
