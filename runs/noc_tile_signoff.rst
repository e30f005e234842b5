Tile from placement to sign-off
===============================

The tile RTL with the registered Y inputs and the registered X credits was
taken by make from synthesis through placement, clock tree, global route,
detailed route, the ECO on the routed tile, the GDS merge, the abstract views
and a whole sign-off run. The build folder was a separate one (make
``TILE=FOLDER``), with 4 threads in every tool run.

Stages after placement
----------------------

.. list-table::
   :header-rows: 1

   * - make target
     - stage script
     - work
   * - ``cts.odb``
     - ``flow/tile_cts.tcl``
     - tree from ``noc_clk`` at the middle of the south edge, 30 ps skew
       bound, gated branches balanced, SDC read again with the tree built,
       repair at SS and FF
   * - ``grouted.odb``
     - ``flow/tile_groute.tcl``
     - global route on M2 to M5, repair, gate: no overflow, setup within
       70.9 ps of met, hold met
   * - ``route-tile``
     - ``flow/tile_droute.tcl``
     - detailed route, router DRC and antenna check, extraction to
       ``routed.spef``
   * - ``eco-tile``
     - ``flow/tile_eco.tcl``
     - setup and hold repair on the extracted wires, new routes for the
       changed nets, fillers, checks, ``final.odb``, DEF, netlist and SDC
   * - ``gds-tile``
     - ``flow/tile_gds.py``
     - final DEF merged with the kit's cell layouts
   * - ``abstract-tile``
     - ``flow/tile_abstract.tcl``
     - LEF, and Liberty and SPEF of SS, TT and FF, one corner a session
   * - ``handoff-tile``
     - (copies)
     - all of the above in ``handoff/``
   * - ``figures-tile``
     - ``scripts/tile_figures.tcl``
     - utilization, clock and threshold figures of ``final.odb``
   * - ``picture-tile``
     - ``scripts/tile_routed_picture.tcl``
     - ``doc/images/noc_tile_routed.png``

The timer takes extracted wires only through a SPEF, so every stage that
extracts writes the SPEF and reads it back. The database and DEF are written
before the last extraction of a session, which would drop the router's
patches. The views are written from a copy of the functional SDC without
``set_driving_cell``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - placed WNS (ps)
     - tree WNS (ps)
     - global route WNS (ps)
     - final WNS / TNS (ps)
     - final hold SS / FF (ps)
     - DRC
   * - A
     - RTL before the input register, gate passed by hand in a scratch copy
     - -21.3
     - -58.9
     - -76.7
     - -48.2 / -10,305
     - +16.4 / +7.9
     - 0
   * - B
     - new RTL, committed flow with the ECO stage
     - +36.6
     - +15.4
     - +10.2
     - +18.1 / 0
     - +19.2 / +5.1
     - 0
   * - C
     - as B, port buffers, input port buffers held, scan_en tree repaired
       with its case analysis lifted (kept)
     - +29.8
     - +19.7
     - +11.9
     - +15.2 / 0
     - +19.2 / +6.8
     - 0

- In run A the make flow stopped at the global route gate, as intended. The
  rest of the flow was tried on a copy of the gate without the stop, only to
  test the new stages.
- Run C placed 712 input and 706 output buffers. The global route left no
  edge short of tracks (540 edges over the adjusted capacity, all with free
  tracks). The detailed route ended with no violation after 9 iterations
  (5,242 at the first). The ECO changed 726 cells, mostly hold buffers at FF,
  and routed 1,452 nets again, clean.

X outputs
---------

After the tree of run A the X outputs missed by 40.3 ps (``west_out_flit``)
and 49.7 ps (``east_out_flit``). The worst path started at an input FIFO's
read pointer, crossed five buffer levels of its fanout to the read mux
(215 ps), the crossbar, and a weak buffer at the pin::

  Startpoint: u_input_yp.vc[1].u_fifo.read_ptr[4]$_SDFFE_PP0P_
  Endpoint: west_out_flit[60] (output port clocked by noc_clk)
                        234.2  234.2   clock network delay (propagated)
                               828.1   data arrival time
                        197.8  906.8   clock network delay (propagated)
                       -100.0  787.8   output external delay
                               -40.3   slack (VIOLATED)

The launch register is clocked 36 ps after the mean arrival that the output
budget counts from, most of it the 5% derate on 230 ps of tree. With the new
RTL the same flow and tree settings gave +32.6 ps and +33.2 ps after the tree,
and after the ECO of run C +27.8 ps and +36.9 ps, with three buffer levels on
the read pointer. The repair of run A spent itself on the Y input clock gate
enables and the X credit bypass, which it could not close, and left the read
pointer trees as placement built them. No flow change was needed for the X
outputs once the RTL removed those two misses. The port buffers of run C cost
them about 10 ps.

Electrical faults
-----------------

The whole sign-off run on run B passed ``slack`` but failed ``electrical``::

  fail slew/func/SS: 34 pins over; worst u_input_local.vc[2].u_fifo.entry[0].u_clock_gate.u_icg/SE 0.4091 ns (at most 0.32)
  fail port_buffers: 209 ports meet logic with no buffer or pad between

- Ports. Placement now buffers every input and output. Setup repair had turned
  five input buffers into inverters, so the input port buffers are held
  against changes once placed. ``scan_en`` keeps its stitch-stage tree,
  because it is constant in both modes.
- Slew. A repair buffer (``BUFx2``) drove 34 scan enable pins over 73 um.
  The functional constraints hold ``scan_en`` at 0, which hides that net's
  slew from repair, so each stage runs its electrical repair with that case
  analysis lifted. Run C has no slew or capacitance violator with
  ``scan_en`` free.

Figures of run C
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - tile
     - 187.920 x 72.630 um
   * - cells (no fill, decap or tap)
     - 46,139 (RVT 71.1%, LVT 19.0%, SLVT 10.0%)
   * - cell area
     - 8,699.2 um2
   * - utilization, cells and taps over the core
     - 65.4%
   * - clock sinks
     - 14,442 flops, 946 tree buffers and inverters
   * - insertion delay at SS, late, extracted
     - 228.0 to 259.6 ps, mean 240.1 ps
   * - clock skew at SS (latest less earliest flop)
     - 31.7 ps
   * - static drop of the tile grid (``make ir-tile``, placed tile, 1.5 W/mm2)
     - 0.169% VDD, 0.170% VSS, against 0.3%

The figures come from ``make figures-tile``. The script stops on an SLVT
share over 35% and on a database without a clock tree or routes. We saw it
fail on ``placed.odb``, whose extraction is refused. ``make ir-tile`` reads
the placed tile, whose grid is the routed tile's.

Run times
---------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time, 4 threads
   * - synthesis to stitched chains
     - 46 s
   * - placement
     - 30 s
   * - clock tree with repair
     - 57 s
   * - global route with repair
     - 33 s
   * - detailed route and extraction
     - 84 s
   * - ECO
     - 22 s
   * - GDS merge
     - 75 s
   * - views, SS, TT and FF
     - 10, 21 and 20 s
   * - figures
     - 24 s
   * - whole flow, synthesis to hand-off
     - 6 min 17 s

Sign-off
--------

Both whole runs were made with ``signoff run signoff/noc_tile.toml -D
tile=FOLDER`` in both modes, on the final DEF, the merged GDS and the
synthesized netlist. Run B used the tile's power table of 18:07, written for a
tile 71.550 um tall, and run C the one of 19:32, which matches the row grid
over the 72.630 um tile (the same strap columns, feed rows 0.54 um higher).

.. list-table::
   :header-rows: 1

   * - check
     - run B
     - run C
   * - slack (setup, hold at SS and FF, both modes)
     - +27.1 ps, +6.5 ps
     - +19.4 ps, +6.9 ps
   * - electrical
     - fail: 209 ports without a buffer, 34 scan enable pins at 409 ps
       slew (320 ps limit)
     - pass
   * - ir at the workload's power
     - fail: 0.499% VDD, 0.419% VSS (0.3%)
     - fail: 0.482% VDD, 0.443% VSS (0.3%)
   * - mutants
     - open: 22 of 30 caught
     - open: 23 of 30 caught, one more proved equivalent
   * - record
     - error: no row for the tile in ``runs/signoff.csv``
     - as run B
   * - all other checks (drc, lvs, routing, equiv, rtl, bench, gatesim,
       coverage, power, clocks, sdc, constrained, exceptions, crossings)
     - pass
     - pass

Run C ends ``SIGNOFF FAIL noc_tile (not signed off): 23 passed; failed: ir,
slack, record; open: mutants``. Its slack fails only because the pending row
for the tile's setup miss no longer covers a failure and must be removed.
Sign-off read 20.86 mW (3.63 mW of it in the clock), 219.7 ps of clock
latency, 28.5 ps of skew and 18.0 ps of port skew. Run C took 42 min with
``-j 4``, run B 52 min.

IR drop
-------

The worst points are clock leaf buffers (``BUFx12f``, about 40 uW each),
where a single cell draws through thin M1 and M2 rails and one via stack per
strap crossing. Both lie in the outer thirds of the tile, where the M5 pairs
stand 5.4 um apart. We ran ``scripts/ir_map.tcl`` with sign-off's instance
power on run B: 0.487% VDD and 0.509% VSS, close to sign-off. With pairs every
2.7 um over the whole tile it read 0.300% and 0.347%, and feeding the new
pairs as well changed nothing, so the rest of the drop is local to the rails
and vias next to the leaf buffers. The grid was not changed, because the
power tables follow it. The candidates are smaller leaf clusters under
smaller leaf drivers, and the denser straps with new tables from ``make
power-sources``.

Not run or not checked
----------------------

- The IR drop misses the tile's 0.3% share (0.482% VDD in run C).
- ``make ir-tile`` reads the placed tile and an estimated 1.5 W/mm2, so it
  passes (0.17%) where sign-off fails. It does not serve the routed tile.
- No run with ``--record``, so the ``record`` check stays in error.
- The shift mode was judged by sign-off only; the flow repairs in the
  functional mode.
- The views were not read back into the row flow here.
