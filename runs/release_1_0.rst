Release 1.0
===========

Release 1.0 is commit e4a54dd. ``make signoff`` was run once on a clean
checkout of that commit, with an empty build folder, and rebuilt every level
from the RTL: synthesis, the tile's layout and views, the tile's whole sign-off
run, the row's layout and GDS, the row's whole sign-off run, the hand-off views
with their read-back, the static drop at 1.25 times the workload's power, the
scan shift and four-state runs and the benches on the final netlists, flat
timing and the own target checks. It took 55.7 minutes on 15 cores, with the
layout steps at 4 threads. The design is not signed off: both sign-off runs
end SIGNOFF OPEN, and the target fails, as it must while anything is open.

Steps
-----

``build/signoff_summary.txt`` of that run:

.. code-block:: none

   PASS  tile-views     exit 0                                    3 min
   FAIL  tile-signoff   exit 0, SIGNOFF OPEN noc_tile (not signed off): 27 passed;
                        open: slack; not applicable: frozen, macros, antenna,
                        rebuilt, levels, faults                  11 min
   PASS  row-gds        exit 0                                   15 min
   FAIL  row-signoff    exit 0, SIGNOFF OPEN noc_row (not signed off): 28 passed;
                        open: slack, levels; not applicable: frozen, antenna,
                        rebuilt, faults                          23 min
   PASS  handoff        exit 0                                    1 min
   PASS  ir-peak        exit 0                                    0 min
   PASS  scan-sim       exit 0                                    0 min
   PASS  xcheck         exit 0                                    0 min
   PASS  bench-netlist  exit 0                                    0 min
   PASS  flat-timing    exit 0                                    2 min
   FAIL  own-checks     exit 2                                    0 min

A step of 0 minutes took under half a minute. The row's final DEF of this run
is byte-identical to the one of the working build that the row's recorded
sign-off run (``--record``, at 6bf7807) read, and the tile's final DEF, GDS
and SS view to the working build's.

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
     - slack: setup -9.6 ps at SS, 67 of 24,267 endpoints, TNS -0.38 ns, Y
       inputs into their port registers (pending row)
     - hold +3.4 ps, power 19.571 mW, cell area 7,110.1 um2, die 13,649 um2,
       49,946 timed endpoints
   * - ``noc_row``
     - SIGNOFF OPEN, 28 passed
     - slack: setup -69.5 ps at SS (2,371 of 18,178 endpoints, TNS
       -86.85 ns), hold -45.6 ps at FF (2,179 endpoints) and -22.3 ps at TT
       (1,189), in both modes, Y and local inputs into the tiles; levels: the
       tile's run is open (pending rows)
     - power 181.4 mW with its tiles (each at the 19.57 mW of its own run),
       cell area of the row's own 5,392.9 um2, die 128,482 um2, 43,175 timed
       endpoints, slew, capacitance and every other electrical item within
       their limits

Every other check of both runs passed: DRC, LVS, routing, IR drop at 1x,
clocks, crossings, equivalence, gate-level simulation, power, mutants, the
function checks and the record.

Other steps
-----------

- Hand-off: every view built into ``build/handoff``, and the read-back passed:
  1,459 signal pins of the tile and 6,771 of the row equal in every netlist,
  LEF and Liberty view, and both netlists linked on the views with every
  corner's SPEF and every mode's SDC (integration notes, section Views).
- Static drop at 1.25 times the workload's power (226.75 mW for the row with
  its tiles): the row's worst point 1.364% on VDD and 1.757% on VSS (share
  2.625%), the tile's 0.363% and 0.386% (share 0.375%, missed on VSS by this
  script's solution), summed at the tiles 1.347% on VDD and 1.348% on VSS, all
  within 3%. The maps are in ``doc/images/ir_peak_*.png``, copied from this
  run.
- Scan shift: all 16 chains of the row shifted and compared on the final
  netlists; four-state reset: every checked control output known from the
  cycle after each reset.
- Benches on the final netlists: hop latency 8 cycles at both levels,
  saturation 59.9% at the tile and 19.6% at the row, X link rate 100%.
- Flat timing (both final netlists and parasitics, the tile under each of
  the eight instances): setup -58.3 ps at SS in func (1,809 endpoints, 1,764
  across the tile boundary), hold +11.0 ps at SS and -24.6 ps at FF in both
  modes (1,852 endpoints, all across the boundary), shift setup +473.8 ps.
- Own target checks, 10 of 17 passed: SLVT share 18.90% at the tile and
  24.93% of the row's own cells (19.54% with the tiles), channels 11.664 um,
  the tile's insertion 192.2 ps mean and skew 25.2 ps, the row's skew 34.9 ps
  at the tile pins and 44.9 ps with its registers, flat hold at SS in both
  modes and flat shift setup. Missed, each under its pending row: tile
  utilization 53.52% (``tile_utilization``), outline 21.06:1
  (``row_outline``), the row's insertion at the tile pins 594.3 ps mean
  (578.5 to 613.3 ps) against 517 ps and T 771.7 ps against 714 ps
  (``row_clock``), flat setup at SS and flat hold at FF in both modes
  (``flat_timing``).

The row's tree figures moved from the build of 37a0ccb (tile pins 653.9 ps
mean, T 835.0 ps, spread 57.6 ps): the same tree, balanced the same way in the
ECO, reads earlier after the ECO with the band repeaters. Which change of the
routed clock nets or their neighbours moved it was not traced. The reasons in
signoff/pending carry these figures from the commit after the release.

Not done in this run
--------------------

- Sign-off's DRC ran on 36 of the tile's 152 windows and 264 of the row's
  1,320, as its whole runs do, not on the whole die; markers in the rules that
  stock blocks break too (20,945 at the tile, 326,900 at the row) are not
  judged by it.
- The benches on the netlists, the scan shift and the four-state runs are
  zero-delay.
- CI's test (``make test``) was run on a clean clone of 6bf7807, whose flow
  and checks equal the release's (7 passed, 25.4 minutes); the release commit
  adds only the row's recorded sign-off figures.
