Port chain tuning and kept row views
====================================

Working builds on release 1.5's tile placement (622bd67): the tile's ECO
stage alone was changed and run again, then the row. The tile's stages up to
its ECO reproduced release 1.5's to the figure (the ECO's "before repair"
line, -15.2 ps and -1,581.5 ps at SS, -13.0 ps hold at FF, in every build),
so the differences below are the ECO's. Figures marked "flow" are the ECO's
own reading on its extraction; sign-off figures are from ``signoff run
--only timing`` on the tile.

Cause
-----

On release 1.5's tile the Y and local inputs held 6 to 18 ps at FF against
the ECO's trim margin of 6 ps (``make port-windows``' tile table, 415
inputs: 28 between 4 and 6 ps, 105 between 6 and 8, 123 between 8 and 10,
and 159 above 10), and each picosecond of it costs about 1.6 ps of setup at
SS. Three things left it there:

- The ECO took hold buffers out of a port's chain only while the next one
  fitted the port's spare whole, so a port kept up to one buffer's delay
  (about 11 ps at FF) above the margin.
- The trim ran before the ECO's repairs. The setup repair then sized the
  trimmed chains' buffers down, and the hold repair put whole buffers back:
  on the first trial, ``yp_in_flit[76]`` ended with two new buffers and 11.1
  ps at FF, and the tile's worst input was still -26.7 ps (flow).
- The trim followed only the port's worst hold path. Where a port feeds
  several registers, its worst setup path has a chain of its own:
  ``lcl_in_valid`` held 17.3 ps at FF on its hold path (to
  ``in_write_select``) and more on its setup path to ``in_ready``, whose five
  hold buffers after the logic were never trimmed (-19.7 ps at SS, flow).

Trials
------

.. list-table::
   :header-rows: 1

   * - build
     - ECO change
     - setup at SS (flow): WNS; TNS
     - hold at FF (flow)
     - result
   * - release 1.5
     - trim from the port's hold path, margins 6 (trim) and 5 (repair)
     - -26.7; -3,347 ps
     - +4.1 ps
     - Y inputs 6 to 18 ps at FF
   * - a
     - trim may undershoot what the chain's sizes can restore, then sizes up;
       margins 3.5 and 3.0; still before the repairs
     - -26.7; -2,327 ps
     - +2.2 ps
     - the repairs undid it (above)
   * - b
     - as a, after the repairs
     - -26.7; -1,790 ps
     - +1.0 ps
     - ``lcl_in_valid`` -21.9 ps with 17.5 ps of hold (its setup chain)
   * - c
     - the chains of each port's worst hold and worst setup paths
     - -26.5; -1,925 ps
     - +1.6 ps
     - worst inputs ``yp_in_credit[1]`` and Y flits
   * - d
     - as c, buffers sized down to BUFx2 before the removal
     - -26.5; -1,882 ps
     - +1.7 ps
     - sign-off: -24.4 ps (207 endpoints, TNS -1.45 ns), hold +2.2 / +9.4 /
       +18.2 ps at FF / TT / SS
   * - e, 7218bcb
     - as d, down to the fastest of BUFx6f, BUFx3 and BUFx2 that holds the
       margin; counting 0.7 of what sizes can restore; a second pass after a
       hold repair of any chain left short
     - -22.0; -1,703 ps
     - +2.6 ps
     - kept; Y inputs at FF: 39 between 2 and 4 ps, 260 between 4 and 6, 98
       between 6 and 8, 18 above
   * - f
     - as e, and a second round of tuning, legalizing and routing on the
       first round's extraction
     - -21.6; -1,499 ps
     - -2.1 ps
     - the ECO stopped on hold; taken back

Two more trials started from e:

- g: chain margin 2.5 ps, and 2.0 ps for the hold repair of a chain that
  falls short (the ECO's hold repair stays at 3.0 ps). Flow -19.9 ps (TNS
  -1,234 ps) with +0.2 ps of hold at FF; sign-off (``--only timing``) -19.3
  ps at SS (185 endpoints, TNS -1.13 ns) with +0.4 ps at FF. A margin of 2.0
  ps for the chains and 1.5 ps for the ECO's hold repair had read -23.9 ps
  (flow) with +0.2 ps: the repair itself took another course, and
  ``yp_in_credit[1]`` came out worse. Neither was taken.
- h: the tile's windows taken from the row as it now stands, which the kept
  views no longer move with each build of the tile: Y and local inputs 4 ps
  earlier at SS (row_late_offset 6), Y credits 7 ps (credit_late_offset
  11.5), and the early bound 2 ps later (row_early_offset 3.5). The changed
  constraints made a new tile from synthesis. Its ECO stopped at DPL-0033:
  the sized-up buffers found no room among the locked cells. Legalized again
  with only the clock cells locked, it read -28.1 ps on ``yp_in_credit[0]``
  (flow), whose register's early clock came 37.7 ps before the reference
  register's late one,
  -14.0 ps on ``yp_in_credit[2]``, -5.9 ps at worst on the Y flits, TNS -79.7
  ps, and -0.9 ps of hold at FF after the route. Not taken; the new tile's
  mean insertion would also have moved the row's tree and given the row a new
  draw.

In e the worst input is ``yp_in_credit[1]`` (-22.0 ps, flow): its chain
after the AND of the credit logic keeps a BUFx2 and a BUFx3, and the AND2x4
that drives 14.5 fF with a 48 ps edge and the inverter pair of the setup
repair take 84 ps of the path. The worst Y flit input, ``yp_in_flit[66]``,
still holds 9.0 ps at FF: its chain was tuned to the margin on the routed
stage's extraction, which has no wire where a removed buffer's loads now
hang, and routed again the port held up to 5 ps more. Trial f tuned once more
on the new extraction and gained 0.4 ps before a hold miss stopped it.

The row on the new tile
-----------------------

The row was first built on build d's tile views with the flow of release 1.5.
Its synthesis gave 12,609 cells (release 1.5: 12,607), and its placement and
tree followed; its global route had no overflow, but the detailed route
began at 290,701 violations (release 1.5: 154,481), fell to 49,503, rose to
201,997, and the router rested after two starts at 65,000. The violations of
its last report lay on M6, M7 and V6 in the channels between the tiles, most
of them at the top of the channels (y above 70 um), at x = 220, 420, 620,
820, 1,020 and 1,220 um. Build F of release 1.5 (b0472b2) had stopped the
same way at 67,216.

Every row stage from synthesis on is driven by timing, so any change to the
tile's timing views gave the row a new draw. The row's layout stages now read
the tile's SS and FF views of release 1.5 from ``views/noc_tile`` (a2a17dd),
while the abstract, the mean insertion and every reading after the layout
take the tile as built. With them the same flow rebuilt release 1.5's row
synthesis, routed DEF and final DEF byte for byte on build d's tile.
``scripts/check_tile_libs.py`` holds the kept views to the tile's interface:
it failed on a copy of the tile's view with ``yp_in_valid`` renamed and on
one with ``cfg_configured`` turned into an output, and passes on the tile's
own views.

On release 1.5's row with build d's tile, the row's own readings and flat
timing gave:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - row of release 1.5, tile of build d
   * - row, worst Y input at SS (``make port-windows``)
     - -19.6 ps (sign-off)
     - -12.3 ps (``yp_in_flit_1[46]``)
   * - row, worst Y input hold at FF
     - +8.3 ps (sign-off)
     - +5.9 ps (``yp_in_flit_2[75]``)
   * - flat setup at SS; hold at FF
     - -20.1 ps (1,556 endpoints); +5.5 ps
     - -13.7 ps (1,023 endpoints); +5.2 ps (+6.5 ps across the boundary)
   * - port-window check
     - passes
     - passes (inputs at most 2.5 ps worse for hold and 4.4 ps for setup)

Release 1.6 takes build e's ECO on these kept views (run record Release
1.6), whose clean run gave the row -13.6 ps and the tile -20.9 ps at sign-off.
