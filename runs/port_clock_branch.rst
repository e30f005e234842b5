Port register clock branch
==========================

The Y window misses at both levels because the hold padding that FF needs in
front of a Y port register costs about twice its FF delay at SS (plan, section
Clock insertion and port windows). This run tried the other side of the same
path: the port register's own clock. A register clocked d_SS later at SS and
d_FF later at FF gains about d_SS - 2 d_FF of setup at SS once its padding is
trimmed; this record calls SS - 2 FF of a clock arrival its worth. A buffer's
delay falls by about two from SS to FF and is worth about nothing. A wire's
falls little and is worth about minus its delay, and the tile's tree spends
much of its delay in long wires.

The branch is built by ``flow/port_clock.tcl`` in the tile's tree stage. Its
first build (commit d70bd45) had RVT cells where the clock enters from the
tile pin; the tile gained 32.5 ps of setup at sign-off, but the row and flat
timing read new hold misses, and the flow was taken back to release 1.3's tree
(ea13c94). The cause was the slow clock edge that the row gives the tile pins.
With BUFx24 of SLVT at those cells (commit 971fe67, the flow since), the
working build reads tile setup -19.0 ps and row setup -13.6 ps at sign-off,
where release 1.3 read -43.2 and -39.3 ps, with hold met at every corner at
both levels. Neither level is signed off.

Baseline on this machine
------------------------

``make signoff`` on a clean checkout of a8d1dde, whose flow is that of release
1.3 (622861d), on the machine of this run, reproduced release 1.3's figures:
tile setup -43.166 ps at SS, row setup -39.305 ps at SS with hold +5.1 ps at
FF, flat -27.9 / -3.3 ps, own checks 27 of 38, both levels SIGNOFF OPEN.

Trials on placement estimates
-----------------------------

``make port-clock-trial`` builds the branch on the tile's tree stage database
(that of the baseline) and reports each site's chain lengths, their arrivals
and worth. Arrivals are the mean of early and late, at SS and FF, in ps, over
the 280 ungated registers behind the Y inputs (flits, valid and credits); the
last column is the mean over all the tile's registers.

.. list-table::
   :header-rows: 1

   * - settings
     - north site (137 registers), chain kept
     - 280 Y port registers, SS / FF, worth
     - all registers, SS / FF
   * - the tree, no branch
     - 174.3 / 116.4 for all 280
     - 174.3 / 116.4, -58.5
     - 176.5 / 115.9
   * - those of commit d70bd45 (RVT entries)
     - 2 buffers: 202.6 / 114.2, -25.8
     - 201.1 / 108.6, -16.1
     - 179.4 / 116.8
   * - those of commit 971fe67, BUFx24 of SLVT at the root and the north
       chain's head (the make target's defaults)
     - 3: 182.6 / 110.9, -39.2
     - 183.4 / 107.9, -32.4
     - 187.2 / 121.1
   * - north site of SLVT cells
     - 2: 177.1 / 105.3, -33.4
     - 188.6 / 104.2, -19.9
     - 179.1 / 116.7
   * - north site of LVT cells
     - 2: 194.7 / 111.5, -28.2
     - 197.3 / 107.3, -17.3
     - 179.4 / 116.8
   * - north site from the root buffer
     - 1: 202.6 / 123.4, -44.3
     - 203.8 / 114.6, -25.3
     - 178.3 / 116.4
   * - north leaves of 35 registers
     - 3: 191.0 / 108.9, -26.8
     - 195.4 / 106.0, -16.6
     - 179.3 / 116.8
   * - no root buffer, every chain on the clock port's net
     - 2
     - 193.3 / 105.1, -16.9
     - 181.6 / 117.9
   * - d70bd45's with the local port's 11 ungated control registers
       (site gap 15 um, logic depth 4; 291 registers)
     - 2
     - 202.3 / 109.3, -16.4
     - 179.5 / 116.9

What the trials show:

- The south site (138 Y- registers beside the clock pin) reaches worth -6.4
  ps with two buffers; the north site (137 Y+ registers, 140 um from the pin)
  no better than -25.8 ps, because its wire costs the same at both corners.
- SLVT cells fall less from SS to FF in this use and are worth less than RVT:
  -33.4 ps on the north site, LVT -28.2 ps, RVT leaves under LVT chains -25.8
  ps.
- A chain input on the clock port's net slows the whole tree: the mean of all
  registers moved 5.1 ps at SS with every chain there, 2.9 ps with the root
  buffer. The north site cannot take the root buffer's delay and stay within
  the 28 ps window.

The first build: RVT entries
----------------------------

The tree stage of commit d70bd45 built the branch with the settings of the
table's second row,
before its repair, and the row's global route gate was widened to a fifth of
the period (its configuration pipe read -117 ps behind two tile crossings that
the ECO's band repeaters then mended). ``make signoff`` ran on that commit's
working build, and the row's sign-off and ``make port-windows`` and
``make flat-timing`` on its final layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 flow
     - with RVT entries (d70bd45)
   * - tile setup at SS, sign-off
     - -43.2 ps, 282 endpoints, TNS -9.29 ns, Y inputs
     - -10.7 ps, 71 endpoints, TNS -0.12 ns, worst lcl_in_head into the
       local unit's in_ready register
   * - tile hold at FF / TT, sign-off
     - +4.7 / +10.4 ps
     - +3.2 / +5.3 ps
   * - tile port skew (registers on port paths from the mean, bound 35.45 ps)
     - 15.7 ps
     - 24.6 ps
   * - tile power, static drop
     - 21.27 mW, 0.357%
     - 21.21 mW, 0.350%
   * - row detailed route, flow's setup after the ECO
     - 0 violations, -44.2 ps
     - 0 violations, -17.1 ps
   * - row setup at SS, sign-off
     - -39.3 ps, 2,241 endpoints, Y inputs
     - -17.1 ps, 46 endpoints, TNS -0.27 ns, configuration inputs of tile 0
       (cfg_x) from the last cfg_pipe stage
   * - row hold at FF / TT, sign-off
     - +5.1 / +23.2 ps
     - -7.5 ps (195 endpoints, Y inputs of tile 2) / -0.9 ps
   * - row minimum period at the tile clock pins, sign-off
     - met (the tile's view asks 672.6 ps)
     - -18.0 ps (the tile's view asks 727.0 ps)
   * - flat timing, setup at SS / hold at SS / hold at FF
     - -27.9 / +13.8 / -3.3 ps
     - -16.9 / -13.6 / -17.8 ps (1,078 endpoints at FF)
   * - tile's slack less the row's at the Y inputs, hold at FF
     - within 1 ps
     - +10.5 to +11.0 ps

The branch does what the trials said at the tile: its Y inputs are no longer
its worst paths. It misses at the row because the tile's windows and the
row's balance were set on the tree without it:

- The row balances its registers to the tile pins plus the tile's own
  insertion, which it reads from the ``max_clock_tree_path`` arc of the tile's
  view, the latest register. The branch's registers are the latest at SS, and
  the row's target moved 5.9 ps later (187.1 against 181.2 ps). The row reads
  the Y inputs' hold at FF 10.5 to 11 ps worse than the tile does, where the
  levels agreed within 1 ps on release 1.3. The tile's hold windows (its early
  offset) were measured on the row without the branch, so the tile padded for
  less than the row needs; flat timing misses hold at SS as well.
- The row drives the tile pins with a slow edge (72.6 ps at tile 2's pin at
  FF in its sign-off), and the branch's entries, a BUFx4 of RVT at the root
  and another at the head of the north chain, both on the clock port's net,
  follow a slow edge far more than the tree's root does. In the tile's views
  the ``max_clock_tree_path`` grows by 76 ps at SS from a clock edge of 0 to
  316 ps, where release 1.3's grew by 31 ps, and the hold arc of yp_in_valid
  at FF grows from 34.7 to 54.8 ps between an edge of 0 and 80 ps, where
  release 1.3's grew from 31.2 to 41.0 ps. The tile's own timing drives its
  clock port with the constraints' BUFx4 of RVT, a sharper edge than the
  row's, so it read the branch earlier than the row does. On placement
  estimates (``make port-clock-trial PORT_CLOCK_DRIVERS="BUFx24_ASAP7_75t_SL
  BUFx2_ASAP7_75t_R"``), the weak driver delays the branch's registers by
  13.1 ps at FF and 33.8 ps at SS and the tree's by 9.2 and 23.7 ps.
- The paths from the branch's registers into the tile start up to about 30
  ps later at SS (placement estimates). The tile's own timing holds every path
  within -10.7 ps, but its view's minimum period, which the row checks at
  every tile clock pin, came to 727.0 ps against 672.6 ps; which paths set it
  was not traced.
- The configuration inputs: the tile budgets 80 ps for them, and the row
  delivers them about 113 ps after its last cfg_pipe stage's clock (clock to
  QN of 90.5 ps and an inverter, in the row's final timing), with more OCV
  than the tile reads. The row's flow read release 1.3's worst configuration
  input at -1.3 ps (the reset input of tile 5); the rebuilt tile's paths from
  these inputs came out slower, and the row read -17.1 ps.

A second build with RVT entries took the local port's 11 ungated control
registers into the branch as well (the settings of the trial table's last row;
not committed). Its tile read setup -2.7 ps at sign-off (11 endpoints, on a Y
credit input), hold +4.3 ps at FF and port skew 33.2 ps, near the 35.45 ps
bound. The row's target rose 17.6 ps (198.8 against 181.2 ps), and the row's
global route stopped on hold at its own registers (-50.6 ps at FF against the
gate's -50 ps).

SLVT entries: the flow since 971fe67
------------------------------------

The cells that take the clock edge at the tile pin, the branch's root and the
head of the north chain, are BUFx24 of SLVT like the tree's root; the rest is
as in d70bd45. In the tile's SS view the latest clock path now grows 30.7 ps
from a sharp to a 316 ps edge (31 ps on release 1.3, 76 ps with RVT entries),
at 182.4 ps at a 20 ps edge where the row reads it (181.2 ps on release 1.3),
and the minimum period is 686.6 ps. On placement estimates the entries cost
worth: the 280 registers sit at 183.4 ps at SS and 107.9 ps at FF, worth -32.4
ps, and all registers at 187.2 and 121.1 ps (``make port-clock-trial`` on the
baseline's tree stage database with the settings of 971fe67). Against the
mean of all registers that is about 26 ps of window where the RVT entries had
read about 41 ps.

``make signoff`` ran on the working build of these settings (the tree stage
file differs from 971fe67's only in comments and the database it writes for
the trial target; the tile's final DEF and netlist rebuilt from 971fe67 are
byte-identical). Its row stopped at the detailed route's own slack waiver on
hold of -2.7 ps (func) and -9.2 ps (shift) at FF on scan inputs into west end
registers, which the ECO's hold repair pads; the waiver now lets hold within
the ECO's 20 ps margin through, the row was routed again from its global
route, and the row's sign-off, ``make port-windows``, ``make flat-timing``
and ``make own-checks`` ran on the final layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 flow
     - SLVT entries (971fe67)
   * - tile setup at SS, sign-off
     - -43.2 ps, 282 endpoints, TNS -9.29 ns
     - -19.0 ps, 257 endpoints, TNS -2.06 ns, Y inputs (yp_in_flit[64])
   * - tile hold at FF / TT / SS, sign-off
     - +4.7 / +10.4 / +15.7 ps
     - +4.2 / +9.6 / +14.9 ps
   * - tile port skew (bound 35.45 ps), power, static drop at 1x
     - 15.7 ps, 21.27 mW, 0.357%
     - 24.7 ps, 21.74 mW, 0.417% (share 0.45%)
   * - row setup at SS, sign-off
     - -39.3 ps, 2,241 endpoints, TNS -60.9 ns
     - -13.6 ps, 1,295 endpoints, TNS -4.57 ns, Y inputs into the tiles
       (yp_in_flit_3[64])
   * - row hold at FF / TT / SS, sign-off
     - +5.1 / +23.2 / +29.8 ps
     - +4.3 / +15.1 / +29.1 ps
   * - row minimum period at the tile pins
     - met (672.6 ps)
     - met (686.6 ps)
   * - row power with its tiles, static drop at 1x, row's cell area
     - 195.9 mW, 1.231%, 5,717.1 um2
     - 199.3 mW, 1.361% (share 1.95%), 5,542.4 um2
   * - row detailed route; flow's setup after the ECO
     - 0 violations; -44.2 ps
     - 0 violations; -8.1 ps
   * - flat timing: setup at SS; hold at SS and FF
     - -27.9 ps; +13.8 and -3.3 ps (209 endpoints)
     - -3.7 ps (14 endpoints); +11.8 and -4.3 ps (371 endpoints)
   * - tile's slack less the row's at the Y and local inputs
     - within 1 ps
     - hold at FF within 0.9 ps; setup at SS 1 to 3.6 ps worse in the tile

Every check of both sign-off runs passed but the setup items, which the
pending rows list, and ``record``, since the figures had moved; both runs
therefore ended on ``record``:

.. code-block:: none

   SIGNOFF FAIL noc_tile (not signed off): 26 passed; failed: record; open: slack; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL noc_row (not signed off): 27 passed; failed: record; open: slack, levels; not applicable: frozen, antenna, rebuilt, faults

``signoff run ... --only slack,power,placement --record`` then renewed the
figures at both levels on the same layouts (``runs/signoff.csv``); no whole
run was made after it, so the OPEN verdict that should follow was not seen.

The own checks passed 29 of 38 targets, where release 1.3 passed 27. New
passes: the tile's SLVT share, 32.00% (35.83% on release 1.3, whose excess
came from the tree stage's setup repair), and the model's terms in the tile's windows, now 1.2 and 1.7 ps from
the built tree at SS and FF. New miss: the tile's mean insertion at SS, 200.3
ps against 197 ps, since the two BUFx24 of SLVT on the clock port's net slow
the whole tree. The other misses are release 1.3's: utilization (55.53%),
outline, the row's tree (tile pins at 595.2 ps, T at 780.0 ps), the tree's
route (11 nets moved, up to 19.1 um) and flat timing (three targets).

The tile now misses on the Y inputs by 19.0 ps and the row by 13.6 ps: the
branch took about 25 ps of the window's deficit at each level. The rest needs
a further cut of the OCV that the row's tree brings or of the padding's cost;
the branch itself could gain more with the north site on the branch's root
(one BUFx24 on the port's net, the same worth on placement estimates) and with
the local port's control registers on it, neither built with SLVT entries.

Not done in this run
--------------------

- No release was made: the figures of 971fe67 come from its working build,
  not from ``make signoff`` on a clean checkout. ``make test`` on a clean
  clone of 297e178 passed 7 of 7 in 31 minutes, and the final DEFs of both
  levels that it built are byte-identical to the working build's.
- The trials are on placement estimates; the figures of the builds are the
  flow's and sign-off's on their final layouts.
- The row of the second build with RVT entries (with the local registers) was
  not routed, and the local registers were not tried with SLVT entries.
- How the row's hold gap with RVT entries divided between the slow edge and
  the move of the row's target was not traced; with SLVT entries both are
  gone.
