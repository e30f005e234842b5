Row clock tree spacing
======================

The row's tree figures moved by about 60 ps between the builds of 37a0ccb and
release 1.0, with no change to the tree's scripts (review finding G2), and on
sign-off's extraction the tree was 127 ps later at the tile pins than the flow
had read it (run record Flow parasitics against sign-off's). This record traces
the move, and covers the routing rule and the balance that followed.

Cause of the move
-----------------

A build of 37a0ccb is byte-identical to the release build up to the routed row
(``synth.v``, ``placed.def``, ``routed.def``, ``routed.spef`` and the tile's
views), so only the ECO stage differs. Every clock cell has the same master and
place in both. The wires of the trunk and H-tree kept their M6 length within 2%
and their resistance within 4%. What changed is their neighbours (flow's
extraction, late stage delay at SS):

.. list-table::
   :header-rows: 1

   * - net
     - C, 37a0ccb / release
     - of it coupling
     - stage
   * - ``noc_clk_trunk_2``
     - 45.1 / 34.9 fF
     - 32.5 / 19.7 fF
     - 83.3 / 70.5 ps
   * - ``noc_clk_centre``
     - 70.0 / 61.3 fF
     - 46.2 / 32.7 fF
     - 87.1 / 77.2 ps
   * - ``noc_clk_h1_3``
     - 49.7 / 34.2 fF
     - 37.8 / 21.6 fF
     - 87.7 / 70.6 ps
   * - ``noc_clk_h2_2``
     - 91.5 / 76.6 fF
     - 67.1 / 47.8 fF
     - 99.5 / 87.2 ps

The other nets' M6 on the track beside the nine trunk and H-tree nets fell from
2,245 to 946 um. In 37a0ccb those neighbours were mostly the single-load
``load_slew`` and ``max_length`` nets of the ECO's repair, which 67facc2 placed
and routed differently (3,128 band repeaters against 667, 10,297 nets routed
again against 6,732). On sign-off's extraction the tile pins went from 817.9 to
721.4 ps and T from 1,002.3 to 900.7 ps. The west half of the tree, which
shares the band with the configuration and scan fan-out from the west end, had
more of it, hence the spread of 43.6 ps. A second ECO run without the
repeaters on the repair's new nets landed half-way (624.7 ps on the flow's
extraction), one run each, so the router's own variation was not measured.

Wide wire, tried
----------------

On the routed release, the trunk, H-tree and tile feeds (17 nets) were given a
rule of 0.160 um on M6 and M7 (0.072 um spacing) and routed again, once with
timing and once with ``-no_timing``. Both closed to 0 violations, but the
router kept the rule by moving the nets to M4 and M5 at the least width:

.. list-table::
   :header-rows: 1

   * - net
     - release, by layer
     - wide rule, by layer
   * - ``noc_clk_trunk_0_net``
     - M4 8.4, M6 217.6 um
     - M4 202.5, M5 13.4, M6 23.5 um
   * - ``noc_clk_h2_6_net``
     - M4 3.7, M6 395.0 um
     - M4 398.7, M5 24.4 um

The tile pins came 110 to 164 ps later (late arrivals at SS, sign-off's
extraction). The rule was not kept.

Spacing rule
------------

The trunk, H-tree and the feeds of the tiles and taps now carry a rule of
0.096 um spacing on M6 and M7, one free track on each side, at the least
width, and are routed first (``-first_nets`` in the hooks). On the release's
global-route database, in one detailed route:

.. list-table::
   :header-rows: 1

   * - figure (sign-off's extraction, late at SS)
     - no rule
     - spacing rule
   * - tile pins, routed
     - 753.9 to 875.9 ps
     - 564.7 to 594.9 ps
   * - ``noc_clk_h2_2``, C and coupling
     - 93.4 and 77.6 fF
     - 52.2 and 28.0 fF
   * - ``noc_clk_trunk_1``, C and coupling
     - 47.4 and 40.8 fF
     - 27.2 and 14.3 fF
   * - router violations
     - 0
     - 0

Balance
-------

The ECO's re-route still moved the tree: on the build with the rule, the tile
pins came out at 599 to 623 ps (nominal at SS) after the ECO, against 520 to
558 ps before it, and 13 of the tree's 37 nets changed their layer lengths by
more than 2 um or 2% (``noc_clk_h2_2``: M6 from 383.7 to 367.5 um, M4 from
15.5 to 30.9 um). The router moves nets that are routed first when it needs
their room, and a stage that routes the tree alone could not be made with it
(tools notes, section Clock route). The tile pins are therefore balanced last,
on the final extraction, by threshold flavour (plan, section Row clock tree).
On that build the balance took six buffers one flavour slower and the spread
from 24.2 to 3.5 ps at SS (620.7 to 624.2 ps).

Figures
-------

Nominal arrivals at SS on sign-off's extraction, ``figures-row``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - spacing rule and balance, tile of release 1.0 windows
   * - tile pins, mean (spread)
     - 721.4 ps (43.6 ps)
     - 622.9 ps (3.5 ps)
   * - tile pins at FF, mean (spread)
     - 590.1 ps (38.6 ps)
     - 492.9 ps (14.1 ps)
   * - T at SS / FF
     - 900.7 / 706.0 ps
     - 798.8 / 606.9 ps

Not done
--------

- The balance works at SS. At FF the spread is 14.1 ps, because the flavours'
  delays scale differently.
- The taps' chains are trimmed against the tile interiors at the start of the
  ECO, before the pins are balanced, so the row's registers and the tile
  interiors spread over 77.0 ps at SS.
- The tree moves in the ECO, and the own check that compares its nets after
  the detailed route and in the final layout fails (13 of 37 nets on the
  build above, 11 of 37 on the build of the tile with windows from the tree).
