Row flat timing
===============

The row is timed flat, with the tile netlist linked under each of
``u_tile_0`` to ``u_tile_7`` and the tile parasitics read once for each copy
under its instance, beside the row's own netlist and parasitics. Every mode
of the row (``func`` and ``shift``) is timed at SS for setup and hold and at
FF for hold, in one session for each mode and corner with that corner's
Liberty alone.
The row is not routed yet, so the runs below use the placed row with
parasitics estimated from the placement, around the placed tile and around the
routed tile, and once the row after its clock tree. The routed row has not
been timed.

How it runs
-----------

``scripts/flat_timing.tcl`` is one session. It stops with an error when an
input is missing or empty, when a tile is not linked to the tile netlist, when
any instance other than a tap, filler or decap cell has no timing model, and
when a driver with loads has no parasitics or only part of them. Drivers on
constant nets are let through, because the placement estimate leaves them out.
``scripts/placed_spef.tcl`` writes the estimated parasitics of a placed
database. The make rules are in ``flow/flat.mk``:

.. list-table::
   :header-rows: 1

   * - target
     - netlists
     - parasitics
     - clocks
   * - ``flat-timing``
     - ``FLAT_ROW_NETLIST``, ``FLAT_TILE_NETLIST`` (``final.v`` of each level)
     - ``FLAT_ROW_SPEF``, ``FLAT_TILE_SPEF`` (``final.spef`` of each level,
       a % in the name stands for the corner)
     - ``FLAT_CLOCKS``, propagated unless set to ideal
   * - ``flat-timing-placed``
     - ``placed.v`` of each level
     - estimated into ``FLAT_OUT/placed``
     - ideal

With ``FLAT_TILE_VIEWS`` set to a folder of ``noc_tile_SS.lib`` and
``noc_tile_FF.lib``, the same targets time the tiles by their Liberty view
instead. That gives the row's own timing on the same row netlist, parasitics
and constraints, so the two can be set side by side. Each run writes
``flat_timing.rpt`` with one line per mode and corner, the failing endpoints
sorted by the levels of their worst path, the worst slack through every tile
port, and the 20 worst paths through the tile pins of each check.

All runs used the work tree's row constraints, with the scan exceptions at
lines 65 to 71 of ``noc_row.func.sdc``, and 2 threads. Runs P, V and R read
the versions with sha256 ``ea24822edc26...`` (func) and ``7beea08450f6...``
(shift). Run C read the next ones (``2fbad1008255...`` and
``08bf4213614b...``), which take the reference pin off the two reset inputs,
a change that ideal clocks do not see. Runs P, V and R
have ideal clocks, because the placed row has no clock tree.

The runs were made with these commands, where ``-o`` keeps the placed
databases and the placed tile's views as they are::

  make flat-timing-placed FLAT_OUT=build/h7/flat -o build/noc_tile/placed.odb -o build/noc_row/placed.odb
  make flat-timing-placed FLAT_OUT=build/h7/flat FLAT_TILE_VIEWS=build/noc_tile \
    -o build/noc_tile/placed.odb -o build/noc_row/placed.odb \
    -o build/noc_tile/noc_tile_SS.lib -o build/noc_tile/noc_tile_FF.lib
  make flat-timing FLAT_OUT=build/h7/flat/tile_routed FLAT_CLOCKS=ideal \
    FLAT_ROW_NETLIST=build/noc_row/placed.v FLAT_ROW_SPEF=build/h7/flat/placed/noc_row.spef \
    FLAT_TILE_NETLIST=build/h4/noc_tile/final.v FLAT_TILE_SPEF=build/h4/noc_tile/final.spef
  make flat-timing FLAT_OUT=build/h7/flat/row_cts2 \
    FLAT_ROW_NETLIST=build/h7/row_cts2/noc_row.v FLAT_ROW_SPEF=build/h7/row_cts2/noc_row.spef \
    FLAT_TILE_NETLIST=build/h4/noc_tile/final.v FLAT_TILE_SPEF=build/h4/noc_tile/final.spef

The row netlist and estimate of run C were written from the row's clock tree
database by ``scripts/placed_spef.tcl`` with ``SPEF_NETLIST`` set. Run CV made
only the two SS sessions of the last command, with
``FLAT_TILE_VIEWS=build/h5/noc_tile``.

.. list-table:: Inputs
   :header-rows: 1

   * - run
     - row
     - tiles
   * - P, placed flat
     - ``build/noc_row/placed.v``, estimated
     - ``build/noc_tile/placed.v``, estimated, under each copy
   * - V, placed with views
     - as P
     - ``build/noc_tile/noc_tile_SS.lib`` and ``_FF.lib``, written from the
       same placed tile (same database hash as the views' stamp)
   * - R, routed tile in the placed row
     - as P
     - ``final.v`` and ``final.spef`` of the routed tile (SS WNS +18.1 ps,
       hold +19.2 ps at SS and +5.1 ps at FF on its own)
   * - C, row after its clock tree, propagated clocks
     - ``build/h5/noc_row/cts.odb`` (sha256 ``8ee28907d81d...``, on its own
       views SS setup -50.4 ps and hold -94.5 ps), estimated
     - as R
   * - CV, as C with views
     - as C
     - ``noc_tile_SS.lib`` of the routed tile, at SS only, because its FF view
       was older than the routed tile

Results
-------

.. list-table:: Slack in ps, failing endpoints in brackets
   :header-rows: 1

   * - run
     - mode
     - setup SS WNS
     - setup SS TNS
     - boundary setup WNS
     - hold SS
     - hold FF
   * - P
     - func
     - -429.8 (2,519)
     - -47,105.4
     - -174.4 (2,417)
     - -3.7 (128)
     - -3.4 (241)
   * - P
     - shift
     - +59.6 (0)
     - 0
     - +7,515.9
     - -2.0 (64)
     - -3.4 (241)
   * - V
     - func
     - -429.8 (133)
     - -6,164.3
     - -73.2 (65)
     - -3.3 (32)
     - -3.3 (113)
   * - V
     - shift
     - +59.6 (0)
     - 0
     - +7,515.9
     - -3.3 (32)
     - -3.3 (113)
   * - R
     - func
     - -429.8 (252)
     - -10,606.9
     - -210.4 (183)
     - +6.0 (0)
     - -1.4 (1)
   * - R
     - shift
     - +59.6 (0)
     - 0
     - +7,538.6
     - +6.0 (0)
     - -1.4 (1)
   * - C
     - func
     - -484.9 (1,859)
     - -31,859.2
     - -484.9 (1,854)
     - -96.2 (4,557)
     - -77.4 (4,597)
   * - C
     - shift
     - +446.6 (0)
     - 0
     - +6,978.7
     - -96.2 (4,557)
     - -77.4 (4,597)
   * - CV
     - func
     - -68.7 (1,733)
     - -28,531.7
     - -68.7 (1,728)
     - -68.6 (3,299)
     - not run

The worst setup path of runs P, V and R is the same and lies in the row alone
(``u_cfg_cdc.armed`` to the shadow registers, as in the row placement record).
The flat runs count an endpoint in a tile for every register behind a
failing tile pin, so their counts are not comparable with run V.

Across the tile boundaries
--------------------------

Failing endpoints of run P in ``func`` at SS, by the levels of their worst
path:

.. list-table::
   :header-rows: 1

   * - levels
     - endpoints
     - worst (ps)
     - worst path
   * - row
     - 68
     - -429.8
     - ``u_cfg_cdc.armed`` to ``u_cfg_cdc.shadow_value[40]``
   * - row to tile
     - 2,377
     - -71.6
     - ``u_cfg_pipe_0.stage4[45]`` through ``noc_rst_n`` to the tile's
       synchronous resets
   * - tile to tile
     - 34
     - -174.4
     - ``u_tile_3`` scan out to ``u_tile_1`` SI
   * - inside a tile
     - 40
     - -21.3
     - the tile's own worst path, as in the tile placement

Every hold miss at SS, and all but one at FF, is a ``lcl_in_data`` port that
runs straight to an input register of the tile, 6.0 ps after the edge against
9.7 ps of hold and uncertainty. The hold repair after the row's clock tree
must pad them. The other FF miss is the row's ``scan_in[10]`` to the SI pin of
``u_cfg_pipe_1.stage1[45]`` (-1.4 ps).

The worst boundary path is a scan hop over a tile. The row constraints take
setup off these hops in ``func`` with
``set_false_path -setup -to [get_pins {u_tile_*/scan_in[*]}]``, which
holds against the tile's view but names the pins of a module in the flat
netlist, where no path ends. The timer warns (STA-3440, "no path can end at
'u_tile_0/scan_in[9]' or at 79 more") and times the hops::

  u_tile_3/rebuffer5067/Y (INVx1)   32.9 fF  slew 509.1   238.8  390.8 ^
  load_slew97165/Y (BUFx2)                                         806.0 ^
  u_tile_1/...entry[5].window[1]$_DFF_P_/SI                         813.0 ^
                                                                  -174.4   slack (VIOLATED)

Sign-off and the row's own flow read the tiles by their view, where
``scan_in`` is a leaf pin, so the exception holds there and only flat timing
times the hops. Written with ``-through`` instead of ``-to``, it would also
hold flat, which was not tried. In run R the routed tile adds three hold
buffers behind ``scan_in`` (189 ps), and the same hop misses by 210.4 ps.

Against the tile's Liberty view
-------------------------------

Runs P and V share the row netlist, its parasitics and the constraints, and
the views were written from the placed tile that run P links. The worst slack
through each tile port, over all eight copies, in ``func`` at SS:

.. list-table::
   :header-rows: 1

   * - port
     - setup flat (ps)
     - setup view (ps)
     - hold flat (ps)
     - hold view (ps)
   * - ``east_in_credit``
     - -37.9
     - -59.4
     - 228.2
     - 228.6
   * - ``west_in_credit``
     - -26.9
     - -34.3
     - 171.3
     - 171.3
   * - ``noc_rst_n``
     - -71.6
     - -73.2
     - 137.1
     - 138.7
   * - ``cfg_x``
     - -11.7
     - -14.7
     - 180.1
     - 180.9
   * - ``east_in_valid``
     - -1.1
     - -5.1
     - 268.1
     - 275.6
   * - ``yp_in_flit``
     - 46.6
     - 28.1
     - 20.8
     - 21.8
   * - ``lcl_in_data``
     - 163.2
     - 159.3
     - -3.7
     - -3.3
   * - ``cfg_mark_threshold``
     - 80.7
     - 75.2
     - 261.6
     - 268.3
   * - ``scan_in``
     - -174.4
     - not timed
     - 15.7
     - 15.7

* For setup the view is pessimistic or exact at every input port, by up to
  21.5 ps (``east_in_credit``). At the outputs it lies between 0.3 ps
  optimistic and 4.6 ps pessimistic. The seven ports that fail in the view
  still fail flat.
* For hold the view is optimistic by up to 7.5 ps at SS
  (``east_in_valid``) and 6.5 ps at FF (``cfg_mark_threshold``), and the
  one failing port (``lcl_in_data``) is 0.4 ps worse flat. With ideal clocks
  a hold margin of about 8 ps at the tile pins would cover what the view
  hides, but with the trees it is far more (next section).
* What the view hides most is the scan hop, whose exception works only
  against the view.

Routed tile in the placed row
-----------------------------

Run R times the routed tile with ideal clocks, because the row has no tree to
drive the tiles' trees. The tile's own insertion delay is therefore left out,
and paths inside a tile read worse than the tile's own propagated timing (one
endpoint at -4.6 ps against +18.1 ps). Across the boundaries the routed tile
is better than the placed one: ``noc_rst_n`` -25.5 ps, ``east_in_credit``
+185.6 ps and ``west_in_credit`` +408.5 ps. The FF hold miss is the row's
``scan_in[10]`` to ``u_cfg_pipe_1.stage1[45]`` SI (-1.4 ps). Run R's figures
must be repeated with the routed row and propagated clocks before they count.

Row clock tree trial
--------------------

Run C is the only one with a clock tree at both levels, and the row had not
been routed or repaired after its tree. Its worst setup path is again a scan
hop (``u_tile_5`` to ``u_tile_3``, -484.9 ps), and the false path at the tile
pins also fails to hold from the row's ``scan_in`` ports (``scan_in[8]`` to
``u_tile_0``, -141.6 ps). Every hold miss at SS is a Y or local input that
runs into a tile register.

The port budgets count from the mean clock arrival at the registers. Flat,
that mean takes in the tiles' 115,536 registers (14,442 a tile), and on the
views the row's own registers alone. With this tree both read 1,097 ps at SS
(1,097.0 and 1,097.6). An earlier tree of the same row, not balanced to the tiles,
gave 913.1 ps flat against 972.6 ps on the views, and every port budget then
moved by 59.5 ps between the two. Sign-off reads the tiles by their view and
takes the row's registers alone.

With the trees, the view hides far more than with ideal clocks. The worst
slack through the tile ports, ``func`` at SS:

.. list-table::
   :header-rows: 1

   * - port
     - setup flat (ps)
     - setup view (ps)
     - hold flat (ps)
     - hold view (ps)
   * - ``yp_in_flit``
     - -35.5
     - -36.2
     - -96.2
     - -68.6
   * - ``lcl_in_tail``
     - 116.6
     - 76.8
     - -82.1
     - -41.0
   * - ``lcl_in_head``
     - 38.0
     - -20.8
     - -78.9
     - -49.6
   * - ``lcl_out_user``
     - -10.7
     - 59.3
     - 121.9
     - 64.9
   * - ``lcl_out_valid``
     - 35.3
     - 110.8
     - 105.8
     - 50.5
   * - ``cfg_timer_period``
     - 106.8
     - 151.8
     - 114.3
     - 127.1
   * - ``east_in_credit``
     - 259.9
     - 52.8
     - 200.8
     - 327.7

* At the tile inputs the view is optimistic for hold by up to 41.1 ps where
  hold fails (``lcl_in_tail``) and by up to 126.9 ps elsewhere, and mostly
  pessimistic for setup.
* At the tile outputs the view is optimistic for setup by up to 75.5 ps
  (``lcl_out_valid``). ``lcl_out_user`` passes on the view by 59.3 ps and
  fails flat by 10.7 ps.

The likely cause is that the view carries one insertion delay for all the
tile's registers and takes the 5% derate as a single cell arc, while flat
timing follows each register's own branch of the tile's tree with its derate
and common path credit. This was not traced path by path. The row's hold
repair and sign-off both read the view, so they can leave hold misses at the
tile inputs that only flat timing shows, of the size given above on today's
trees.

Run time
--------

.. list-table::
   :header-rows: 1

   * - run
     - leaf instances
     - SS, both modes (s)
     - FF, both modes (s)
     - peak memory
   * - P
     - 327,280
     - 49
     - 46
     - 1.4 GB
   * - V
     - 28,448
     - 5
     - 4
     - not measured
   * - R
     - 774,424 (fillers included)
     - 70
     - 71
     - 2.7 GB
   * - C
     - 783,182
     - 92
     - 107
     - not measured

The seconds are those of the sessions from reading the libraries to the last
report. Reading the netlists and parasitics takes 10 to 11 s in run P and 19 to
23 s in runs R and C. In run C the mean clock arrival is computed once more
for the report, which adds about 10 s a session.

Checks of the script
--------------------

Each stop was seen once:

* ``make flat-timing`` today, with no routed row:
  ``flat_timing: missing or empty input build/noc_row/final.v``, exit 1.
* The synthesized row netlist in place of the tile netlist:
  ``flat_timing: u_tile_0 is not linked to the tile netlist``.
* The parasitics of another tile build under each copy:
  ``flat_timing: 34671 drivers are only partly annotated``.
* The row's parasitics under each copy: the timer stops at the first net that
  leaves the tile by a port (STA-1644).

Not done
--------

* The routed row does not exist yet, so no run has used extracted row
  parasitics, and the only run with the row's clock tree (C) used a tree
  database that was still being worked on.
* The default inputs (``final.v`` and ``final.spef`` of each level) follow
  the names of the row's ECO stage, which was not yet run when these runs
  were made.
* The row estimate takes the kit's average wire and not the M6 and M7
  assignment that the row placement gives its long nets, so its figures differ
  from the row placement record.
