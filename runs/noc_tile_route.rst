Tile clock tree, routing and GDS
================================

The placed tile (depth 6, 10 chains, 35,885 cells, 188.000 x 71.280 um) was
taken through the clock tree, global route, detailed route and the GDS
merge, on copies of the placed database. Timing is in the functional mode at
SS for setup and at SS and FF for hold, with both corners loaded as scenes
of one session. After the tree the constraints are read again with the tree
marked as built, so the port budgets count from the mean clock arrival.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - SS WNS (ps)
     - SS TNS (ps)
     - hold SS / FF (ps)
     - hold buffers
   * - A, after the tree
     - LVT BUFx12f, BUFx8 and BUFx6f, skew bound 30 ps, hold margin 10 ps
     - -48.6
     - -4,898.4
     - +12.3 / +9.9
     - 6,905
   * - A, global route
     - as A
     - -72.1
     - -10,942.8
     - +17.9 / +9.9
     - 1,252 more
   * - B, after the tree
     - as A, clock gates cloned by the tree builder
     - -47.6
     - -5,592.4
     - +12.5 / +9.7
     - 4,445
   * - C, after the tree
     - as A, hold margin 5 ps (kept)
     - -48.6
     - -4,898.3
     - +10.4 / +5.0
     - 4,974
   * - C, global route
     - as C
     - -64.4
     - -13,166.0
     - +14.2 / +5.0
     - 656 more
   * - C, detailed route
     - as C, hold repaired on the extracted wires
     - -51.4
     - -7,870.1
     - +12.7 / +5.6
     - 281 more

- Run A stopped at the gate before the detailed route, which asks for setup
  within a tenth of the period (70.9 ps). Its hold repair at a margin of
  10 ps took 5,686 buffers in one round and crowded M2 and M4.
- In run B the 450 gate copies clocked the gates 76 ps ahead of the last
  register instead of 118 ps, but repair then picked a larger gate
  (``ICGx6p67DC``) with 117 ps of setup at SS, so the worst slack stayed.
  The copies also add instances that the RTL does not name. We did not keep
  it.
- Run C is the committed flow. A margin of 5 ps covers the 4 to 6 ps by
  which flat timing at the row reads tile hold worse.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - sinks
     - 14,162 registers, 220 clock gates
   * - buffers
     - 907 (330 BUFx12f, 151 BUFx8, 426 BUFx6f, all LVT)
   * - insertion delay at SS (estimated, M5 wire values)
     - 229.9 to 250.9 ps
   * - skew of the tree
     - 20.9 ps, with 24.5 ps foreseen for routing
   * - registers apart by the timer, derates included
     - 59.5 ps
   * - clock gates ahead of the last register
     - 123.2 ps

The builder reported::

  [INFO CTS-0901]  Latency 229.9 - 250.9 ps, skew 20.9 ps, largest slew at a register 45.7 ps, wire 50304 um
  [WARNING CTS-0928] By the timer the registers of noc_clk lie 59.5 ps apart, over all ways and edges, derates included. That passes -max_skew.

Failing paths after the tree
----------------------------

The worst ends are the enables of the input FIFO clock gates behind the Y
inputs::

  Startpoint: ym_in_valid (input port clocked by noc_clk)
  Endpoint: u_input_ym.vc[1].u_fifo.entry[5].u_clock_gate.u_icg
                        246.7  246.7   clock network delay (propagated)
                        410.0  656.7 ^ input external delay
                        128.6  837.6   clock network delay (propagated)
                        -74.0  738.6   library setup time
                               -48.6   slack (VIOLATED)

The input budget of 410 ps counts from the mean register arrival, but the
gate is clocked about 118 ps earlier and needs 74 ps of setup, so only about
130 ps are left for the decode of ``vc`` and ``valid``. That was not visible
on the ideal clock of the placement. The flow cannot recover it. The
write-enable decode must move behind a register, or the gate enable must be
taken from fewer levels of logic after the port. The other failing ends are
the X outputs (``west_out_flit``, ``east_out_flit``) and the X credit bypass
into ``u_input_east.vc[*].mask`` and ``u_vc_allocator.busy``, which were
already the worst at placement.

Global route
------------

Signals use M2 to M5 and the tree M4 and M5, with 25% of every layer held
back. The router reported no edge short of tracks, so the real overflow is 0::

  [INFO GRT-9010] 1735 gcell edges exceed the adjusted capacity by 1826 tracks; all have free tracks.
  [INFO GRT-9010] 769 gcell edges exceed the adjusted capacity by 820 tracks; all have free tracks.

The first line is the route before repair and the second after it. M4
carries the most (73% of its adjusted capacity in run A), because the tile is
wide and low and most long wires run east to west. M5 was 28% used.

Detailed route
--------------

The detailed route of run C ended with no violation after the fifth
iteration (5,653 at the first), in 32 s, and check_antennas found none. After
the hold repair on extracted wires, 278 changed nets were routed again in
2.5 s, also clean. 45,734 fillers and decaps were placed after it.

Note that the first extraction after the detailed route read the tree faster
and less even than its estimate (setup +4.6 ps, hold -34.7 ps at SS and
-21.8 ps at FF), and the second, after 281 hold buffers, read setup
-51.4 ps, which is close to the global route estimate. We have not found the
cause of that step. Sign-off extraction must decide which of the two holds.

Run times
---------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time, 4 threads
   * - clock tree with repair
     - 41 s
   * - global route with repair
     - 34 s
   * - detailed route, hold repair, fillers, checks
     - 50 s
   * - GDS merge
     - 49 s

Run through make
----------------

The same stages were run by make from synthesis in a separate build folder,
on the work tree of that hour (tile 187.920 um wide, placement at -21.3 ps).
The tree gave -58.9 ps at SS, and the global route -76.7 ps after repair
with no edge short of tracks, so the stage stopped at the gate as intended::

  Error: tile_groute.tcl, 64 groute: setup slack -76.7 ps at SS is too far from met for the detailed route

From synthesis to that stop took 2 min 42 s.

Not run or not checked
----------------------

- Setup at SS is missed by 51.4 ps (TNS -7,870 ps). The miss is listed for
  the tile in signoff/pending and needs RTL work.
- No setup repair was made after the detailed route.
- The abstract views are still written from the placed database.
- Sign-off (timing, DRC, LVS) was not run on the routed tile or its GDS.
- The shift mode was not timed in these sessions.

The ECO stage, the views from the routed tile and the first whole sign-off
run followed on the next RTL (:doc:`noc_tile_signoff`).
