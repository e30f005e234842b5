Own target checks
=================

Sign-off judges timing, layout and function at each level, but not the
targets that the requirements set on the split between the levels: the SLVT
share, the tile's utilization, the row's outline and channels, the clock
trees against the plan's budgets and flat timing across the hierarchy. We now
check each of them on the final databases, and ``make signoff`` runs the
check after the two whole sign-off runs and the netlist checks.

The figures below are from the build of commit b4dcf19, the one that the
whole sign-off runs of both levels were made on.

How it runs
-----------

.. list-table::
   :header-rows: 1

   * - target
     - script
     - reads
     - writes
   * - ``figures-tile``
     - ``scripts/tile_figures.tcl``
     - tile ``final.odb``, extracted again
     - ``figures.txt`` and ``figures.tsv`` in the tile's build folder
   * - ``figures-row``
     - ``scripts/row_figures.tcl``
     - row ``final.odb``, ``final.spef`` and ``final.def``, the tile's SS view
     - ``figures.txt`` and ``figures.tsv`` in the row's build folder
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - final netlists and parasitics of both levels
     - ``summary.tsv`` for each mode and corner
   * - ``port-windows``
     - ``scripts/port_slack.tcl``, ``scripts/compare_port_slack.py``
     - final ``final.odb`` and ``final.spef`` of both levels, the tile's views
     - ``port_slack_SS.tsv`` and ``port_slack_FF.tsv`` in both build folders,
       ``port_offsets.txt`` and ``port_offsets.tsv`` in the row's
   * - ``own-checks``
     - ``scripts/check_targets.py``
     - the four above and ``signoff/pending``
     - ``build/own_checks.txt``

The checker prints one PASS or FAIL line a target with its figure and exits 1
when any target is missed or any input is missing. A FAIL whose miss already
stands in the open list names its row, and still fails. ``CHECK_LIMITS``
(``FIGURE:least=VALUE`` or ``FIGURE:most=VALUE``) sets another limit for one
run. The tile script no longer stops on its SLVT share, since the checker
judges it, and a stop there had the rule delete the figures it had written.

``make signoff`` now runs its steps in order whatever the earlier ones gave:
the tile's views, the tile's sign-off, the row's GDS, the row's sign-off,
scan shift, four-state reset, flat timing and the own checks. Each step's log
goes to ``build/signoff_logs`` and its status to
``build/signoff_summary.txt``, and the target fails at the end if any step
failed. A sign-off run passes only on SIGNOFF PASS, and its verdict line is
recorded, because OPEN exits 0.

Targets
-------

The row's SLVT share counts the row's own logic cells. The tiles' cells are
counted at the tile, and the share of the whole row with its eight tiles is
printed beside the checks. The tile's insertion and skew are late arrivals at
the flops with derates, as ``figures-tile`` has always read them. The row's
are nominal arrivals (the mean of early and late), as the plan's T is, and a
tile interior is its clock pin plus the tile's own insertion in its SS view.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - from
   * - SLVT share, tile and row's own cells
     - at most 35%
     - plan, Other paths
   * - tile utilization, cells and taps over the core
     - 62%, passed within 1 point
     - plan, Tile size. The plan counts 61.9% as at 62% and 63.9% as 1.9
       points over, and states no tolerance, so we took 1 point.
   * - outline ratio
     - about 24:1, passed from 23.5 to 24.5:1
     - plan, Tile pitch, which rounds 1,648 / 69 um to 24:1
   * - channel between tiles
     - at most 12 um
     - plan, Tile pitch
   * - tile insertion at SS, mean
     - at most 197 ps
     - plan, Clock insertion and port windows (the tile's tree cut to 197 ps)
   * - tile skew at SS
     - at most 51 ps
     - the window of d at T = 714 ps in the same section, which must hold the
       spread of the port registers' clocks
   * - row insertion at the tile pins, SS mean
     - at most 517 ps
     - same section (the row's tree cut to 517 ps extracted)
   * - T at SS
     - at most 714 ps
     - same section, the row of the window table with both trees cut
   * - row skew at the tile pins, SS
     - at most 51 ps
     - the same window
   * - spread over the row's registers and the tile interiors, SS
     - at most 60 ps
     - plan, Tile ports: the 100 ps before the edge on the X outputs holds
       setup (30 ps), wire (10 ps) and the skew between the two trees
   * - the tile's slack less the row's at its worst tile, at every Y and
       local port, setup at SS and hold at FF, for five groups of ports
     - at most 3 ps
     - plan, Clock insertion and port windows: the tile's windows are the
       row's reading as built
   * - flat setup, func and shift at SS
     - WNS at least 0
     - plan, Clocks and modes (setup at SS, hold at SS and FF)
   * - flat hold, func and shift at SS and FF
     - WNS at least 0
     - same

Flat timing does not time setup at FF, which the plan does not ask for. The
script stops only on a missing input, an unlinked tile or cell, or a loaded
driver without parasitics, and ``make flat-timing`` passes with failing
slack, so the slack is judged by the checker.

Results
-------

``build/own_checks.txt``:

.. code-block:: none

   PASS   tile SLVT share: 18.90 %, target at most 35 %
   PASS   row SLVT share, own cells: 25.90 %, target at most 35 %
   FAIL   tile utilization, 62% within 1 point: 53.52 %, target 61 to 63 %, pending row tile_utilization
   FAIL   row outline, about 24:1: 21.06 :1, target 23.5 to 24.5 :1, pending row row_outline
   PASS   channel width between tiles: 11.664 um, target at most 12 um
   PASS   tile insertion at SS, mean: 192.2 ps, target at most 197 ps
   PASS   tile skew at SS: 25.2 ps, target at most 51 ps
   FAIL   row insertion at the tile pins, SS mean: 662.8 ps, target at most 517 ps
   FAIL   row insertion T at SS: 844.2 ps, target at most 714 ps
   FAIL   row skew at the tile pins, SS: 66.6 ps, target at most 51 ps
   FAIL   row skew, row registers and tile interiors, SS: 76.8 ps, target at most 60 ps
   FAIL   flat setup WNS, func at SS: -71.8 ps, target at least 0 ps, 1449 failing endpoints, pending row flat_timing
   FAIL   flat hold WNS, func at SS: -8.5 ps, target at least 0 ps, 5 failing endpoints, pending row flat_timing
   FAIL   flat hold WNS, func at FF: -40.8 ps, target at least 0 ps, 2393 failing endpoints, pending row flat_timing
   PASS   flat setup WNS, shift at SS: 473.6 ps, target at least 0 ps, 0 failing endpoints
   FAIL   flat hold WNS, shift at SS: -8.5 ps, target at least 0 ps, 5 failing endpoints, pending row flat_timing
   FAIL   flat hold WNS, shift at FF: -40.8 ps, target at least 0 ps, 2393 failing endpoints, pending row flat_timing
   NOTE   SLVT share of the row with its eight tiles: 19.59 % (65739 of 335515)
   failed: 11 of 17 targets missed, 0 inputs not read

Six targets pass and eleven fail. The row's figures match the run record Row
clock tree and the row ECO summary to the last digit (33,187 cells, 25.9%
SLVT, tile pins 629.2 to 695.8 ps, registers 817.8 to 882.8 ps, T 844.2 ps).

.. list-table:: Geometry from the row's final DEF
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 1,645.056 x 78.102 um
   * - west end region
     - 40.176 um
   * - channels, all seven
     - 11.664 um
   * - east end region
     - 19.872 um
   * - bands below and above the tiles
     - 2.736 um each

The end regions have no limit of their own, and they agree with the plan's
estimates of about 40 and 20 um.

The four row clock figures fail against the plan's budgets. The open list
explains the row's setup and hold misses by the same tree (T of 844 ps and
the tile pins' spread of 67 ps), but it has no row for these four targets.

Failing on bad input
--------------------

Each check failed once on a limit set tighter than its figure, in one run of
``scripts/check_targets.py`` with ``--set``. That run also loosened the
targets that fail, and they then passed, so they read the figure and are not
fixed results:

.. code-block:: none

   FAIL   tile SLVT share: 18.90 %, target at most 15 %
   FAIL   row SLVT share, own cells: 25.90 %, target at most 20 %
   PASS   tile utilization, 62% within 1 point: 53.52 %, target 50 to 63 %
   PASS   row outline, about 24:1: 21.06 :1, target 21 to 24.5 :1
   FAIL   channel width between tiles: 11.664 um, target at most 11 um
   FAIL   tile insertion at SS, mean: 192.2 ps, target at most 180 ps
   FAIL   tile skew at SS: 25.2 ps, target at most 20 ps
   PASS   row insertion at the tile pins, SS mean: 662.8 ps, target at most 700 ps
   PASS   row insertion T at SS: 844.2 ps, target at most 900 ps
   PASS   row skew at the tile pins, SS: 66.6 ps, target at most 70 ps
   PASS   row skew, row registers and tile interiors, SS: 76.8 ps, target at most 80 ps
   FAIL   flat setup WNS, shift at SS: 473.6 ps, target at least 500 ps, 0 failing endpoints, pending row flat_timing

A second run loosened the five flat targets that fail, and all six flat
lines passed. With the row's table and the flat folder missing, the checker
printed an ERROR for each of the five files, FAIL with "no figure" for the 14
targets that read them, and exited 1. ``scripts/row_figures.tcl`` on a DEF
that does not exist stopped with "row figures: missing or empty input". The
step runner was tried on commands that pass, fail, and print SIGNOFF OPEN
and SIGNOFF PASS with exit 0. The OPEN step was recorded as FAIL with its
verdict line, and the summary then failed.

Runs
----

``make`` on this build would rerun layout stages: the tile's place and ECO
stamps name an older ``signoff/pending``, and the row's stamps from its scan
stage lack the stage hook ``tools/hooks/row_place.tcl``. The scripts were
therefore run on their own, then through their rules with the final
databases marked old (``-o``). The commands, with the router's command line,
stand in the tools notes (Tools, section Own checks run by hand).

The row's figures take 3 s. The flat sessions gave the same slack as the
committed report, 23 to 33 s of timing each.

Not done
--------

- ``make signoff`` was not run whole. Its steps were run one by one as above,
  and the step runner was tried on its own.
- A tile interior at the row uses the tile's one insertion figure from its
  view, so the spread of the tile's own flops (25.2 ps at the tile) is not in
  the row's skew figures.
- The row's ``hclk`` registers have no budget in the plan and are not checked.

On the row with the slew margin
-------------------------------

``make own-checks`` on the build of the commit that added the ECO's slew
margin (run record Row slew and power at the peak), with the row's clock
targets now listed under ``row_clock`` in signoff/pending. The tile is
unchanged.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - figure
     - verdict
   * - row SLVT share, own cells
     - at most 35%
     - 26.6%
     - PASS
   * - row insertion at the tile pins, SS mean
     - at most 517 ps
     - 653.9 ps (625.5 to 683.1 ps)
     - FAIL, pending row ``row_clock``
   * - row insertion T at SS
     - at most 714 ps
     - 835.0 ps
     - FAIL, pending row ``row_clock``
   * - row skew at the tile pins, SS
     - at most 51 ps
     - 57.6 ps
     - FAIL, pending row ``row_clock``
   * - row skew, row registers and tile interiors, SS
     - at most 60 ps
     - 57.6 ps
     - PASS
   * - flat setup WNS, func at SS
     - at least 0
     - -56.0 ps (1,369 endpoints)
     - FAIL, pending row ``flat_timing``
   * - flat hold WNS at SS and FF, both modes
     - at least 0
     - -7.1 ps at SS, -36.5 ps at FF (2,313 endpoints)
     - FAIL, pending row ``flat_timing``

The other targets read as before (10 of 17 missed in all).

Hand-off read-back
------------------

``make handoff`` now reads the views back from ``build/handoff`` (integration
notes, section Views): ``scripts/handoff_pins.py`` compares the signal pins of
each level bit by bit across its netlist, LEF abstract and Liberty views, and
``flow/handoff_readback.tcl`` links each level's netlist on the kit's and the
tile's views with its SPEF of each corner and its SDC of each mode, twelve
sessions in all. On the build of 6ab4c5a every comparison and session passed:
1,459 signal pins of the tile and 6,771 of the row in every view, no driven
net without parasitics (13 adder outputs of the tile are open), and no SDC
object missing. It failed, once each, on:

- a copy of the tile's LEF without the pin ``cfg_x[0]``:
  ``FAIL LEF noc_tile_bad.lef: 1458 signal pins, 1 missing``,
- a copy of the tile's SS Liberty with ``noc_clk`` turned to an output:
  ``FAIL Liberty noc_tile_flip.lib: ... 1 of another direction``,
- a copy of the tile's functional SDC with a delay on a port that does not
  exist: ``[WARNING STA-0366] port 'no_such_port' not found`` and the rule's
  log check failed,
- the row's read-back on the hand-off of the build before the row's Liberty
  views existed: ``STA-1000 ... noc_row_FF.lib can't be read``.

With the row's SPEF extracted as sign-off extracts it, the read-back stopped
in the run of ad14e5b on an input port that drives nothing
(``readback: unannotated driver ahb_htrans[0] not found``): that extraction
writes no net for a port without wire, and the script looked the name up among
cell pins only. A port is now looked up too, and counts as open when its net
has no load. The change was seen failing on a copy of the row's SS SPEF without
the net of ``noc_rst_n``, which has loads: ``readback: 1 drivers of noc_row
have no parasitics in noc_row_SS.spef``.

The read-back judges no slack; its worst slacks are written for the record
only, and timing is sign-off's and the flat timing's.
