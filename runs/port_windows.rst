Port windows as the row reads them
==================================

Release 1.2 left one open item in two places: setup at SS on the Y inputs,
-31.4 ps in the tile and -49.7 ps in the row, and hold at FF on the same
inputs in the row, -4.8 ps at tile 0, where the tile itself read +7.6 ps. The
tile's windows come from the plan's model (0.1 T of OCV on each side, the row's
registers at the tile interiors at every corner), so the two levels should
have read these ports alike. They did not.

Slack at the ports, both levels
-------------------------------

``make port-windows`` times every Y and local port of the tile alone, under
its own constraints, and of the row at the worst of its eight tiles, at SS for
setup and FF for hold, on the final parasitics of each level, one corner a
session (``scripts/port_slack.tcl``). ``scripts/compare_port_slack.py`` gives
the tile's slack less the row's for each port group. On release 1.2, with the
flow's parasitics (sign-off's read the same within 0.4 ps on the ports we
compared by hand):

.. code-block:: none

   ports              count  setup SS max  setup SS min  hold FF max  hold FF min
   Y credit inputs        6          30.2          16.0         12.7          2.1
   Y inputs             274          18.2          17.1         12.7         11.9
   local inputs         135          18.4          15.3         12.9         12.0
   Y outputs            280         -21.2         -44.3        -28.0        -36.0
   local outputs        136         -32.4         -53.6        -26.6        -29.7

The tile read its inputs 18 ps better at SS and 13 ps better at FF than the
row, and its outputs 21 to 54 ps worse. The offsets are nearly the same for
every port of a group, so they come from the clock and the references, not from
the paths inside the tile:

* The late edges of the row's tree are slower than its early ones, so at the
  tree's nodes the late arrival is 6.0 to 6.4% over the mean and the early one
  6.1% under it, against the model's 5%: about 12% of T instead of 10%.
* At FF the row's registers stood 16.2 ps before the tile interiors (579.9
  against 596.1 ps), because their taps were LVT, whose delay falls further
  from SS to FF than that of the tile's SLVT tree and the H-tree's wire.
* Tiles 0 and 1 come 5.7 and 3.4 ps after the mean of the tile pins at FF.
  The west half of the H-tree has 7 ps more wire at its third level, which the
  ECO's balance evens out at SS by a slower flavour in the east half, and that
  hardly moves FF.

We now check this in the own checks: the tile must not read any port more
than 3 ps better than the row (plan, section Clock insertion and port windows).
Release 1.2 fails it on the three input groups.

Changes
-------

* The tile's constraints take the row's reading as offsets on top of the model:
  26 ps later for the Y and local inputs at SS (31 ps for the Y credits), 2 ps
  less early at FF, and 28 ps less late and 2 ps less early for the outputs.
  The first build carried the release 1.2 offsets (19, 13 and 31 ps on the
  inputs), and the figures below come from the second, with the offsets read
  on the first.
* The row's taps, delay chains and local trees are SLVT, as the tile's tree is.
  On placement estimates this took the row's registers from 27.9 to 17.9 ps
  before the tile interiors at FF, at the same SS; routed, 16.2 ps became 4.6
  ps, and at SS they came 4.9 ps after the interiors instead of 2.5 ps before.
* Both ECO stages read their extraction before the constraints. The port
  budgets count from the register that ``at_mean_arrival`` picks when the SDC is
  read; with no wires yet it picked a row register 22 ps late at SS, and a tile
  register 3 ps early at FF, against the one that sign-off picks.
* The tile's ECO takes hold buffers out of the Y and local input chains, nearest
  the register first, while the FF and SS hold slack stay above 6 ps: the
  padding goes in at the tree stage on placement estimates, and routed it held
  up to 19 ps more than needed. 95 buffers came out on the first try.
* The tile's gate before the detailed route leaves out the Y and local inputs
  while the pending row for the tile's setup stands.
* The row's band repeaters are BUFx6f of LVT where they were BUFx4 of RVT.
  Behind a BUFx4 the slew repair put a BUFx2 of RVT of about 100 ps, and on the
  first build the configuration hops from the west end, ``u_cfg_cdc`` to the
  first ``cfg_pipe`` stages, ended at -31.0 ps.

Results
-------

The second build, with the offsets read on the first (26, -2 and 31 ps on
the inputs), whole sign-off runs of both levels and flat timing:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - second build
   * - tile setup at SS (sign-off)
     - -31.4 ps, 273 endpoints
     - -43.2 ps, 282 endpoints, TNS -9.29 ns
   * - tile hold (sign-off)
     - +6.7 ps at FF
     - +4.7 ps
   * - row setup at SS (sign-off)
     - -49.7 ps, 2,259 endpoints
     - -39.3 ps, 2,241 endpoints, TNS -60.9 ns
   * - row hold (sign-off)
     - -4.8 ps at FF, 165 endpoints
     - +5.1 ps
   * - flat setup at SS, func
     - -48.2 ps
     - -27.9 ps, 2,197 endpoints
   * - flat hold at FF
     - -1.2 ps, 9 endpoints
     - -3.3 ps, 209 endpoints (Y and local inputs of tile 0)
   * - tile pins at SS and FF, mean (spread)
     - 601.8 (3.6) and 475.2 (7.9) ps
     - 608.0 (2.9) and 480.8 (7.5) ps
   * - row registers less tile interiors, SS and FF
     - -2.5 and -16.2 ps
     - +1.1 and -5.4 ps
   * - worst row path that is not a Y input (flow)
     - -47.9 ps, a configuration hop (sign-off)
     - -1.3 ps, ``u_cfg_pipe_5.stage4`` to tile 5's ``noc_rst_n``

``make port-windows`` on the second build, the tile less the row::

   ports              count  setup SS max  setup SS min  hold FF max  hold FF min
   Y credit inputs        6          -0.2          -8.3          0.9         -5.9
   Y inputs             274          -2.8          -3.4          0.8          0.1
   local inputs         135          -2.7          -5.2          1.0          0.3
   Y outputs            280           0.1         -25.7         -6.2        -18.2
   local outputs        136         -18.5         -32.1         -9.5        -12.8

The two levels now read every input within 1 ps. The tile carries the row's
whole deficit: its setup is 12 ps worse than in release 1.2, and the row's is
10 ps better, with hold met at both. The tile still reads the row's setup 3 ps
pessimistically, from the margin in the offsets.

Flat timing reads the same inputs 4 ps worse for hold and 11 ps better for
setup than the row does through the tile's view, so hold missed there by 3.3
ps on tile 0.

A third build kept 6 ps more in the early offset, to cover flat timing's hold.
The tile, synthesized again on the changed constraints, read -55.3 ps in the
flow (-42.4 ps before), and its reset input's setup time in the SS view grew
from 355 to 417 ps. The row's gate before the detailed route then stopped at
-71.5 ps on the paths from the last ``cfg_pipe`` stages into the tiles' reset
pins. The offsets of the second build were put back, and the release is built
on them; flat hold at FF stays open by 3.3 ps.

The tile's windows for its configuration and reset inputs still come from the
model alone (80 ps late), and the row read the reset path from ``cfg_pipe_5``
at -1.3 ps on the second build. ``make port-windows`` covers only the Y and
local ports.

Clean rebuild
-------------

``make signoff`` on a clean checkout of 622861d, with the offsets of the
second build, reproduced its layouts byte for byte and its sign-off verdicts
(run record Release 1.3). Its own checks found the tile's SLVT share at
35.83%, over the plan's 35%, and the model's terms in the tile's constraints
14.0 and 10.8 ps under the built tree; a swap of 728 SLVT cells to LVT in the
tile's ECO moved the row's placement, and the row's route did not close on it.
Both misses stay listed. The model's terms were left as they are because new
terms synthesize the tile again, which moved its reset input by 62 ps in the
third build.

Tried and dropped
-----------------

* The Y port registers clocked one level earlier in the tile's tree, within the
  port skew check's 35 ps: each group of them that shared a leaf buffer hung
  from a new BUFx12f of SLVT on the net above. At the tree stage their late
  clock went from 184.7 to 199.3 ps to 178.5 to 203.6 ps, because one buffer
  now drove registers spread over 50 um, and the worst Y input fell from -66.6
  to -76.8 ps. The change was taken back.
* A spacing rule of two free tracks beside the tree (``create_ndr -spacing
  {M6 0.160 M7 0.160}``, one track before) routed clean, but the tile pins came
  at 639 to 643 ps at SS after the ECO, 33 ps later than with one track, and
  hold at FF fell to -12.4 ps in the flow. It was not kept.
* The clock trunk reads 17% more capacitance in the final layout than after
  the detailed route stage (``noc_clk_trunk_1``: 29.0 against 24.7 fF, the
  same 2,761 ohm), and the tile pins come about 65 ps later. The ECO's route
  puts wires beside the tree's M6 runs in spite of the spacing rule: on the
  trunk's 85.6 um straight run, other nets' M6 wire 0.128 um away grew from
  40.1 to 61.0 um, and 0.256 um away from 22.0 to 52.3 um. This is not traced
  further here.
