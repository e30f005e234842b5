Tile hold padding of SLVT buffers
=================================

The third attempt at the tile's setup miss on its Y inputs
(``noc_tile:slack:setup/func/*``, -9.6 ps at SS at sign-off). The two before it
derived the Y and local input windows anew from the row's tree (run record
Tile clock tree, clock slew and input windows). This one leaves the windows as
they are and changes what the hold padding is built of.

Cause
-----

A Y input path at SS on the sign-off build of 37a0ccb (``setup.rpt`` of the
tile's whole run, func, SS)::

    0.4617    0.6536 v input external delay
    0.0013    0.6549 v ym_in_flit[121] (in)
    0.0315    0.6864 v hold9569/Y (BUFx2_ASAP7_75t_R)
    0.0407    0.7271 v hold9570/Y (BUFx4_ASAP7_75t_R)
    0.0410    0.7681 v hold9571/Y (BUFx4_ASAP7_75t_R)
    0.0411    0.8092 v hold9572/Y (BUFx4_ASAP7_75t_R)
    0.0199    0.8291 v input6133/Y (BUFx3_ASAP7_75t_SL)
              0.8295   data arrival time
             -0.0096   slack (VIOLATED)

The four RVT hold buffers take 154 ps of the path at SS. They are there for
hold at FF, where the input may come 35 ps before the reference clock. What
hold at FF buys costs setup at SS by the ratio of the padding's delay at SS to
its delay at FF. From the kit's Liberty (cell_rise of the INVBUF libraries at
10 ps input slew and the second load index):

.. list-table::
   :header-rows: 1

   * - cell
     - RVT, SS / FF
     - LVT, SS / FF
     - SLVT, SS / FF
   * - BUFx2 (2.88 fF)
     - 31.6 / 16.7 ps, 1.90
     - 24.8 / 14.1 ps, 1.76
     - 20.8 / 12.5 ps, 1.67
   * - BUFx4 (5.76 fF)
     - 41.2 / 22.2 ps, 1.86
     - 32.4 / 19.0 ps, 1.70
     - 27.4 / 17.1 ps, 1.60

Padding of SLVT buffers for the same delay at FF costs about 12% less at SS,
about 18 ps on these paths, more than the miss.

Change
------

A trial build of the committed flow at 3c0baed with one change at the tile:
the RVT and LVT buffers barred (set_dont_use) around the repairs of the tree,
global route and ECO stages, and freed again after them, so that every hold
buffer of those repairs is SLVT. Setup repair pads hold as well in this router,
so the bar covers both calls. With the bar around the hold repair alone, the
first 1,096 hold buffers still came from the setup repair in RVT and the miss
stayed (-11.2 ps in the flow). The row's flow was left as it is.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - build of 37a0ccb
     - trial
   * - flow, final: setup at SS / hold at FF
     - -10.1 / +4.9 ps
     - +4.9 / +5.5 ps
   * - sign-off: setup / hold
     - -9.6 / +3.4 ps
     - +8.1 / +1.5 ps
   * - hold buffers (SLVT)
     - 5,131 (735)
     - 5,232 (5,214)
   * - SLVT share of the cells
     - 18.9%
     - 28.3%
   * - sign-off power
     - 19.57 mW
     - 20.55 mW
   * - sign-off static drop, VDD / VSS (limit 0.3%)
     - 0.266% / 0.238%
     - 0.329% / 0.332%
   * - sign-off verdict
     - OPEN, 26 passed
     - FAIL, 24 passed: ir, slack (the pending setup row had nothing left
       to cover), electrical (``cfg_y[0]`` meets logic with no buffer), record

The tile's setup closed at sign-off, but the SLVT padding draws more current
(its internal power and leakage), and the static drop at 1x rose over the
tile's 0.3% limit on both rails, at a port buffer of the north edge
(``output6669``) and an input buffer of the south edge (``input6041``). The
setup repair under the bar also took the input buffer off ``cfg_y[0]``.

The row built on the trial tile did not route. The tile's views are read by
the row's synthesis and every stage after it, so the row's netlist and
placement changed (row synthesis: worst slack -190.9 against -152.2 ps), and
the detailed route rested after two starts with 75,695 and 62,717 violations
(the router: "this layout does not close"), 30,048 of them on M6 and 10,364 on
V6, at the channels between the tiles (x of 200, 400, ... 1,200 um) and in the
band above the tiles. On the build of 37a0ccb the same stage's second start
rose to 124,318 and then closed to 0. The row's route is therefore sensitive to
any change of the tile; that weakness is listed in the README.

Decision
--------

Not adopted: it trades the tile's setup miss for a drop miss at the tile and a
row that does not route. With the two window derivations before it, this is
the third well-founded attempt at the tile's setup, and
``noc_tile:slack:setup/func/*`` stays in signoff/pending with its best figure
(-9.6 ps) and cause. A padding of SLVT buffers on the Y and local input paths
alone would keep most of the drop away, but any change of the tile needs a row
that routes on it first (the row's outline and channels, run record Row
outline).
