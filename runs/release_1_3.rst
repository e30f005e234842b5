Release 1.3
===========

Release 1.3 is commit 622861d. ``make signoff`` was run on a clean checkout of
that commit, with an empty build folder, and rebuilt every level from the RTL
in 66 minutes on 15 cores, with the layout steps at 4 threads, beside CI's test
on another clone. The design is not signed off: both sign-off runs end SIGNOFF
OPEN, and the target fails, as it must while anything is open. Release 1.2
(28ceed3) stays as recorded in its own run record.

The final DEFs of both levels are byte-identical to those of the working build
on which both whole sign-off runs were recorded with ``--record`` (run record
Port windows as the row reads them).

Steps
-----

``build/signoff_summary.txt`` of the run:

.. code-block:: none

   PASS  tile-views     exit 0                                    6 min
   FAIL  tile-signoff   exit 0, SIGNOFF OPEN noc_tile (not signed off): 27 passed;
                        open: slack; not applicable: frozen, macros, antenna,
                        rebuilt, levels, faults                  17 min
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
     - slack: setup -43.2 ps at SS, 282 of 24,267 endpoints, TNS -9.29 ns,
       Y inputs into their port registers (pending row); hold +4.7 ps at FF
     - power 21.27 mW, cell area 7,327.5 um2, die 13,649 um2, static drop at
       1x 0.347% on VDD and 0.357% on VSS (share 0.45%)
   * - ``noc_row``
     - SIGNOFF OPEN, 28 passed
     - slack: setup -39.3 ps at SS (2,241 of 18,178 endpoints, TNS
       -60.9 ns), on the Y inputs into the tiles; hold met at every corner
       (+5.1 ps at FF, +23.2 ps at TT, +29.8 ps at SS); levels: the tile's run
       is open (pending rows)
     - power 195.9 mW with its tiles, cell area of the row's own 5,717.1 um2,
       die 128,482 um2, static drop at 1x 1.231% on VDD and 1.167% on VSS
       (share 1.95%), slew and every other electrical item within limits

Every other check of both runs passed: DRC, LVS, routing, IR drop at 1x,
clocks, crossings, equivalence, gate-level simulation, power, electrical,
mutants, the function checks and the record.

Other steps
-----------

- Hand-off: every view built and read back, 1,459 signal pins of the tile and
  6,771 of the row equal in their LEF and Liberty views.
- Static drop at 1.25 times the workload's power: the row's worst point
  1.657% on VDD and 1.614% on VSS (share 2.4375%), summed at the tiles at most
  1.470% (tile 7), within 3%. The maps in ``doc/images/ir_peak_*.png`` are
  from this run.
- Scan shift and four-state reset on the final netlists passed.
- Benches on the final netlists: hop latency 8 cycles at both levels,
  saturation 59.9% at the tile and 19.6% at the row, X link rate 100%.
- Flat timing: setup -27.9 ps at SS in func (2,197 endpoints, all across the
  tile boundary on the Y inputs), hold +13.8 ps at SS and -3.3 ps at FF in
  both modes (209 endpoints, the Y and local inputs of tile 0), shift setup
  +455.7 ps.
- Own target checks, 27 of 38 passed, among them the ten port offsets (the
  tile reads no Y or local port more than 1.0 ps better than the row), both
  levels' parasitics against sign-off's (0 sinks over the tolerance), the
  tile's insertion (185.5 ps) and the row's SLVT share (24.36%). Missed: the
  tile's SLVT share, 35.83% against the plan's 35% at each level (34.63% for
  the row with its tiles), tile utilization 55.15%, outline 21.06:1, the row's
  tile pins at 608.0 ps and T at 789.8 ps (``row_clock``), the tree's route
  with 12 of 37 nets moved, up to 20.7 um (``row_tree_route``), the model's
  terms in the tile's windows, 14.0 and 10.8 ps under the built tree
  (``tile_windows``), and flat setup at SS and flat hold at FF in both modes
  (``flat_timing``).

The tile's SLVT share
---------------------

Release 1.2's tile had 29.22% SLVT. The tree stage now leaves 13,484 SLVT
cells where release 1.2's left 9,854, with 331 more hold buffers, so most of
the rise came from the tree stage's setup repair, which works against windows
that now carry the row's whole deficit. The working build had not been checked
for it.

A step in the tile's ECO then gave the SLVT cells off the clock tree with at
least 150 ps of setup slack the LVT cell of the same footprint, most slack
first, until the share was under 34%: 728 cells, 34.00%, with the flow's
slack unchanged (commit 4645024). The changed tile changed its timing view,
the row's timing-driven placement followed the view (the row's netlist and the
tile's abstract were byte-identical), and the row's detailed route stopped at
64,822 violations, 38,649 nets crowded:

.. code-block:: none

   [WARNING DRT-9910] 64822 violations are left after 2 rounds; this layout does not close.

The step was taken out again (commit 8ba3ddb), and the share stays over the
cap under its pending row. The row's route margin (design review G3) decides
this as it decides every change of the tile.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - tile setup at SS / hold at FF
     - -31.4 / +6.7 ps
     - -43.2 / +4.7 ps
   * - row setup at SS / hold at FF
     - -49.7 / -4.8 ps
     - -39.3 / +5.1 ps
   * - flat setup at SS / hold at FF
     - -48.2 / -1.2 ps
     - -27.9 / -3.3 ps
   * - tile pins at SS, T, spread at the tile pins
     - 601.8 ps, 776.8 ps, 3.6 ps
     - 608.0 ps, 789.8 ps, 2.9 ps
   * - tile's slack less the row's at the Y inputs, setup / hold
     - +18.2 / +12.7 ps
     - -2.8 / +0.8 ps
   * - SLVT share, tile and row's own cells
     - 29.2% and 23.3%
     - 35.8% and 24.4%
   * - power, tile and row with tiles
     - 20.83 mW, 191.1 mW
     - 21.27 mW, 195.9 mW
   * - own checks
     - 20 of 28
     - 27 of 38

Not done in this run
--------------------

- Sign-off's DRC ran on a sample of windows, as its whole runs do, not on the
  whole die.
- The benches on the netlists, the scan shift and the four-state runs are
  zero-delay.
- CI's test (``make test``) was run on a clean clone of 622861d beside this
  run: 7 passed in 30.9 minutes.
