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

The branch is built by ``flow/port_clock.tcl``. The flow does not build it:
the tile gained 32.5 ps of setup at sign-off, but the row and flat timing read
new hold misses (below), so the tree stage is again that of release 1.3.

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
   * - those of commit d70bd45 (the make target's defaults)
     - 2 buffers: 202.6 / 114.2, -25.8
     - 201.1 / 108.6, -16.1
     - 179.4 / 116.8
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

The tile with the branch
------------------------

The tree stage of commit d70bd45 built the branch with the defaults above,
before its repair, and the row's global route gate was widened to a fifth of
the period (its configuration pipe read -117 ps behind two tile crossings that
the ECO's band repeaters then mended). ``make signoff`` ran on that commit's
working build, and the row's sign-off and ``make port-windows`` and
``make flat-timing`` on its final layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 flow
     - with the branch (d70bd45)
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
  less than the row needs; flat timing misses hold at SS as well. How much of
  the 11 ps the target's move explains was not traced.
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

A second build took the local port's 11 ungated control registers into the
branch as well (the settings of the trial table's last row; not committed). Its tile read setup -2.7 ps at sign-off (11 endpoints, on a Y
credit input), hold +4.3 ps at FF and port skew 33.2 ps, near the 35.45 ps
bound. The row's target rose 17.6 ps (198.8 against 181.2 ps), and the row's
global route stopped on hold at its own registers (-50.6 ps at FF against the
gate's -50 ps).

What the branch needs before it can return
------------------------------------------

- The row's target on the tile's mean insertion, as the plan's model has it
  (R = T + L with L the mean), not on its latest register; or a branch held
  under the tree's latest register at SS (the north leaves of 35 keep the
  north site at 191.0 ps).
- The tile's windows measured again on the row built with the branch (make
  port-windows); by the padding's ratio of about two, 11 ps more of hold at
  FF costs about 22 ps of the tile's 32.5 ps gain in setup.
- The configuration inputs' budget set from what the row delivers.
- The paths from the branch's registers into the tile held under the period
  in the tile's view.

Each of these changes the tile's synthesis or the row's balance, so each needs
a whole build of both levels; none was run here.

Not done in this run
--------------------

- No release was made, and the row with the branch was not recorded
  (``--record``); the figures above come from the working builds named.
- The trials are on placement estimates; the figures of the two builds are the
  flow's and sign-off's on their final layouts.
- The row of the second build (with the local registers) was not routed.
