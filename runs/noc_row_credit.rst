Credit windows and band repeaters
=================================

Release 1.1's row missed setup by 91.1 ps at sign-off, worst on the X credits
into the tiles, and by 61.4 ps on a configuration hop::

     844.7 ^ u_link_2to4.credit_stage1[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    1135.3 v band_repeater_3256/Y (BUFx4_ASAP7_75t_R)
    1224.1 v u_tile_2/east_in_credit[2] (noc_tile)
    library setup time -147.5 (the tile's view)

The link's credit register stands beside the far tile, so the credit crosses
the neighbouring tile to reach the pin. The tile's constraints gave every X
input 80 ps late and -15 ps early, as for the flit inputs that come from the
channel beside it. With -15 ps at FF the tile put about 300 ps of slow cells
(two INVx1 of RVT and their wire) in front of the credit register at SS, which
made up the view's setup time of 147.5 ps.

Window of the credits
---------------------

Read on release 1.1's row with sign-off's parasitics, the 48 credit pins get
their credit 48 to 453 ps after the tile's reference register, FF to SS. The
figures are the arrivals at the pins, read in a timing session of their own,
less the tile pin's clock, the common tree's pessimism and the reference
register's clock. The
tile's constraints now give the credit inputs 480 ps late and 0 ps early, and
signoff/noc_tile.toml lists them with those budgets. The plan's tile port
table has the row.

.. list-table:: The tile, release 1.1 against the credit windows (sign-off)
   :header-rows: 1

   * - figure
     - release 1.1
     - credit windows
   * - setup at SS
     - -32.7 ps
     - -31.4 ps (Y inputs)
   * - hold at FF
     - -0.7 ps
     - +6.7 ps
   * - hold buffers
     - 7,706
     - 6,156
   * - power (workload, TT)
     - 21.96 mW
     - 20.83 mW
   * - flow's setup after the ECO
     - -38.0 ps
     - -27.5 ps

The tile's Y and local windows were taken to release 1.1's tree in the same
change (tile pins at 594 and 470 ps at SS and FF, spread 6 and 8 ps), which
accounts for part of the fewer hold buffers.

Band repeaters
--------------

The configuration hop from ``u_cfg_pipe_7.stage1`` (channel 1/2) to
``stage2`` (channel 3/4) ran 637 ps through two BUFx4 repeaters of RVT that
the ECO fixes in the bands and the repair cannot size, each 99 to 150 ps with
a 120 ps edge at its far end. Three ECO builds on the routed row of the credit
windows followed:

.. list-table::
   :header-rows: 1

   * - repeaters
     - tile pins at SS (mean)
     - row setup, flow
     - hold at FF, flow
     - slew over the limit
   * - BUFx12f of LVT on every net
     - 630.3 ps
     - -66.4 ps (Y)
     - +1.9 ps
     - none read
   * - the same, none in the band rows under the tree
     - 611.4 ps
     - -50.1 ps (Y)
     - -12.3 ps (scan inputs)
     - 4 pins, up to 72 ps
   * - BUFx12f of LVT where the slack is under 60 ps, BUFx4 of RVT elsewhere,
       none under the tree, hold margin 20 ps
     - 600.0 ps
     - -51.3 ps (Y)
     - +2.1 ps (-2.1 ps in shift)
     - 1 pin, 19.6 ps
   * - the same, repeaters from 90 ps of slew instead of 120 ps
     - 604.4 ps
     - -53.9 ps (Y)
     - +0.8 ps (-8.8 ps in shift)
     - none
   * - the same, from 70 ps
     - 599.3 ps
     - -51.8 ps (Y)
     - +3.4 ps (+1.3 ps in shift)
     - none read by the flow; 2 pins at sign-off, up to 383 ps behind
       BUFx4 repeaters on nets of the slew repair
   * - the same, BUFx12f on the slew repair's nets (kept)
     - 601.8 ps
     - -49.3 ps (Y)
     - +0.5 ps (-3.8 ps in shift)
     - one tile scan input at 320.6 ps, which a threshold swap of its driver
       at the end of the ECO cleared; sign-off's electrical check passes

With BUFx12f on every net the tile pins came 37 ps later on the same tree
route. 557 repeaters stood in the two band rows under the tree's M6 wires,
the router patched those wires (``noc_clk_h1_3`` carried 48 patches where it
had carried 11), and the extraction of that wire read 3,641 ohm against 2,778
ohm, on the same 193.7 um of M6. The cause of the difference in resistance was
not traced further. Without repeaters in those rows the tile pins came back
to 600 to 611 ps. The wide repeaters on every net crowded the bands, and nets
along them that the router moved to M2 broke the slew limit; a rule that kept
the moved long nets on M4 to M7 made the route worse (3,347 nets, slew up to
525 ps) and was not kept.

The credit and configuration paths left the list of failing paths in every
build; the row's worst setup is now on the Y inputs.

Sign-off
--------

The build of the slew floor of 70 ps ran both whole sign-off runs with
``--record`` (the record in runs/signoff.csv), flat timing and the own checks.
The two changes after it (strong repeaters on the slew repair's nets and the
final threshold swap) were judged by sign-off's electrical check alone; the
release run of release 1.2 gives the figures of the kept build.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - this build
   * - tile setup at SS
     - -32.7 ps
     - -31.4 ps (273 endpoints, Y inputs)
   * - tile hold at FF
     - -0.7 ps
     - +6.7 ps
   * - row setup at SS
     - -91.1 ps (credits)
     - -53.7 ps (2,281 endpoints, Y inputs)
   * - row hold at FF
     - -8.8 ps (383 endpoints)
     - -0.5 ps (1 endpoint, ``ym_in_flit_0[122]``)
   * - flat timing, setup at SS and hold at FF
     - -90.9 and -3.7 ps
     - -40.6 and +2.4 ps
   * - tile pins at SS, T
     - 593.7 ps, 779.8 ps
     - 599.3 ps, 776.4 ps
   * - own checks
     - 17 of 28
     - 18 of 28 (tile_clock, tile_windows and flat hold now pass; the four
       parasitics checks failed, see below)

The row's Y inputs read 13 ps worse through the tile's view than in flat
timing, and the view's setup times fall with the clock pin's slew (69.7 ps at
an ideal edge, 60.5 ps at the row's 60 ps): the row's sign-off times the tile
by its view as given. The parasitics own checks failed on this build only
because they read the sign-off parasitics of release 1.1 in ``build/signoff``;
the whole runs above wrote theirs elsewhere.

Not done
--------

- The Y windows still miss at both levels. The hold padding for FF costs about
  twice its delay at SS, and the tree's insertion takes 0.1 of itself from
  each side; no attempt in this round changed either.
- The row's ECO still moves 13 of the tree's 37 nets (largest 54.3 um).

