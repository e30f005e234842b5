Release 1.1
===========

Release 1.1 is commit af7e2af. ``make signoff`` was run on a clean checkout of
that commit, with an empty build folder, and rebuilt every level from the RTL
in 62.7 minutes on 15 cores, with the layout steps at 4 threads. The design is not signed off: both sign-off runs end SIGNOFF
OPEN, and the target fails, as it must while anything is open.

The first release run, on a clean checkout of ad14e5b, stopped in its
hand-off step: the read-back met an input port that drives nothing, which the
new extraction leaves without a net, and looked for it among cell pins only
(run record Own target checks, section Hand-off read-back). af7e2af changes
that script alone. Every layout of the two runs is the same: the final DEFs of
both levels and the row's GDS of the ad14e5b run are byte-identical to those of
the working build whose sign-off runs were recorded (``--record``, at 6842547),
and the final DEFs of both levels of the run of af7e2af are byte-identical to them too.

Steps
-----

``build/signoff_summary.txt`` of the run of af7e2af:

.. code-block:: none

   PASS  tile-views     exit 0                                    5 min
   FAIL  tile-signoff   exit 0, SIGNOFF OPEN noc_tile (not signed off): 27 passed;
                        open: slack; not applicable: frozen, macros, antenna,
                        rebuilt, levels, faults                  15 min
   PASS  row-gds        exit 0                                   16 min
   FAIL  row-signoff    exit 0, SIGNOFF OPEN noc_row (not signed off): 28 passed;
                        open: slack, levels; not applicable: frozen, antenna,
                        rebuilt, faults                          21 min
   PASS  handoff        exit 0                                    3 min
   PASS  ir-peak        exit 0                                    0 min
   PASS  scan-sim       exit 0                                    0 min
   PASS  xcheck         exit 0                                    0 min
   PASS  bench-netlist  exit 0                                    0 min
   PASS  flat-timing    exit 0                                    2 min
   FAIL  own-checks     exit 2                                    1 min

A step of 0 minutes took under half a minute.

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - open
     - figures
   * - ``noc_tile``
     - SIGNOFF OPEN, 27 passed
     - slack: setup -32.7 ps at SS, 278 of 24,267 endpoints, TNS -5.09 ns,
       and hold -0.7 ps at FF, 4 endpoints, Y inputs into their port
       registers (pending rows)
     - power 21.96 mW, cell area 7,444.0 um2, die 13,649 um2, static drop at
       1x 0.295% on VDD and 0.390% on VSS (share 0.45%)
   * - ``noc_row``
     - SIGNOFF OPEN, 28 passed
     - slack: setup -91.1 ps at SS (2,280 of 18,178 endpoints, TNS
       -75.9 ns), worst on a link's credit into a tile, and hold -8.8 ps at
       FF (383 endpoints) in both modes, Y inputs into the tiles; levels: the
       tile's run is open (pending rows)
     - power 199.9 mW with its tiles, cell area of the row's own 5,268.4 um2,
       die 128,482 um2, static drop at 1x 1.272% on VDD and 1.145% on VSS
       (share 1.95%), slew and every other electrical item within limits

Every other check of both runs passed: DRC, LVS, routing, IR drop at 1x,
clocks, crossings, equivalence, gate-level simulation, power, mutants, the
function checks and the record.

Other steps
-----------

- Hand-off: every view built and read back, 1,459 signal pins of the tile and
  6,771 of the row equal in every view, every driver of a loaded net with
  parasitics in every corner's SPEF, every SDC object found.
- Static drop at 1.25 times the workload's power (249.9 mW for the row with
  its tiles): the row's worst point 1.514% on VDD and 1.571% on VSS (share
  2.4375%), the tile's 0.456% and 0.486% (share 0.5625%), summed at the tiles
  at most 1.523%, within 3%. The maps in ``doc/images/ir_peak_*.png`` are from
  the run of ad14e5b, whose layouts are the same.
- Scan shift and four-state reset on the final netlists passed.
- Benches on the final netlists: hop latency 8 cycles at both levels,
  saturation 59.9% at the tile and 19.6% at the row, X link rate 100%.
- Flat timing: setup -90.9 ps at SS in func (2,276 endpoints, 2,251 across
  the tile boundary), hold +15.3 ps at SS and -3.7 ps at FF in both modes
  (88 endpoints), shift setup +490.5 ps.
- Own target checks, 17 of 28 passed, among them both levels' parasitics
  against sign-off's (0 of 12,944 and 6,539 clock sinks and 0 of 4,082 and
  3,605 data sinks over the tolerance), the tile pins' spread (5.5 ps at SS)
  and the windows' spreads. Missed, each under its pending row: tile
  utilization 56.02%, outline 21.06:1, the tile's insertion 200.3 ps mean
  (``tile_clock``), the row's tile pins at 593.7 ps and T at 779.8 ps
  (``row_clock``), the tree's route with 11 of 37 nets moved
  (``row_tree_route``), the built tree against the tile's windows, 29.3 ps
  early at SS and 22.6 ps at FF (``tile_windows``), and flat setup at SS and
  flat hold at FF in both modes (``flat_timing``).

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - tile setup at SS / hold at FF
     - -9.6 / +3.4 ps
     - -32.7 / -0.7 ps
   * - row setup at SS / hold at FF / hold at TT
     - -69.5 / -45.6 / -22.3 ps
     - -91.1 / -8.8 / met
   * - flat setup at SS / hold at FF
     - -58.3 / -24.6 ps
     - -90.9 / -3.7 ps
   * - T at SS on sign-off's extraction, spread at the tile pins
     - 900.7 ps, 43.6 ps
     - 779.8 ps, 5.5 ps
   * - power, row with tiles
     - 181.4 mW
     - 199.9 mW

Not done in this run
--------------------

- Sign-off's DRC ran on 36 of the tile's 152 windows and 264 of the row's
  1,320, as its whole runs do, not on the whole die.
- The benches on the netlists, the scan shift and the four-state runs are
  zero-delay.
- CI's test (``make test``) was run on clean clones of ad14e5b (7 passed,
  32.3 minutes, beside a whole sign-off run of the row) and of af7e2af (7
  passed, 28.7 minutes, beside the release run).
