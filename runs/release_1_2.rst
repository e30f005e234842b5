Release 1.2
===========

Release 1.2 is commit 28ceed3. ``make signoff`` was run on a clean checkout of
that commit, with an empty build folder, and rebuilt every level from the RTL
in 57 minutes on 15 cores, with the layout steps at 4 threads, beside CI's test
on another clone. The design is not signed off: both sign-off runs end SIGNOFF
OPEN, and the target fails, as it must while anything is open. Release 1.1
(af7e2af) stays as recorded in its own run record.

The final DEFs of both levels are byte-identical to those of the working build
(run record Credit windows and band repeaters). The tile's whole run there was
recorded with ``--record``; the row was recorded one ECO change earlier, and
its figures in this run lie within the record's tolerances.

Steps
-----

``build/signoff_summary.txt`` of the run:

.. code-block:: none

   PASS  tile-views     exit 0                                    4 min
   FAIL  tile-signoff   exit 0, SIGNOFF OPEN noc_tile (not signed off): 27 passed;
                        open: slack; not applicable: frozen, macros, antenna,
                        rebuilt, levels, faults                  13 min
   PASS  row-gds        exit 0                                   17 min
   FAIL  row-signoff    exit 0, SIGNOFF OPEN noc_row (not signed off): 28 passed;
                        open: slack, levels; not applicable: frozen, antenna,
                        rebuilt, faults                          18 min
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
     - slack: setup -31.4 ps at SS, 273 of 24,267 endpoints, TNS -3.47 ns,
       Y inputs into their port registers (pending row); hold +6.7 ps at FF
     - power 20.83 mW, cell area 7,275.1 um2, die 13,649 um2, static drop at
       1x 0.323% on VDD and 0.385% on VSS (share 0.45%)
   * - ``noc_row``
     - SIGNOFF OPEN, 28 passed
     - slack: setup -49.7 ps at SS (2,259 of 18,178 endpoints, TNS
       -65.1 ns), on the Y inputs into the tiles and on one configuration
       hop (``u_cfg_pipe_7`` stage 1 to 2, -47.9 ps), and hold -4.8 ps at
       FF (165 endpoints) in both modes, Y inputs into tile 0; TT hold met
       (+18.0 ps); levels: the tile's run is open (pending rows)
     - power 191.1 mW with its tiles, cell area of the row's own 5,420.2 um2,
       die 128,482 um2, static drop at 1x 1.133% on VDD and 1.194% on VSS
       (share 1.95%), slew and every other electrical item within limits

Every other check of both runs passed: DRC, LVS, routing, IR drop at 1x,
clocks, crossings, equivalence, gate-level simulation, power, electrical,
mutants, the function checks and the record.

The pending rows of the commit carry the figures of the recorded build (row
setup -53.7 ps, hold -0.5 ps at FF on one endpoint). The commit after the
release gives them this run's figures; it changes no other input.

Other steps
-----------

- Hand-off: every view built and read back, 1,459 signal pins of the tile and
  6,771 of the row equal in their LEF and Liberty views.
- Static drop at 1.25 times the workload's power: the row's worst point
  1.276% on VDD and 1.671% on VSS (share 2.4375%), the tile's 0.399% and
  0.487% (share 0.5625%), summed at the tiles at most 1.479% (tile 7, VSS),
  within 3%. The maps in ``doc/images/ir_peak_*.png`` are from this run.
- Scan shift and four-state reset on the final netlists passed.
- Benches on the final netlists: hop latency 8 cycles at both levels,
  saturation 59.9% at the tile and 19.6% at the row, X link rate 100%.
- Flat timing: setup -48.2 ps at SS in func (2,243 endpoints: 2,238 across
  the tile boundary at worst -42.1 ps on the Y inputs, and 5 on the
  configuration hop of ``u_cfg_pipe_7``), hold +20.9 ps at SS and -1.2 ps at
  FF in both modes (9 endpoints across the tile boundary), shift setup
  +478.4 ps.
- Own target checks, 20 of 28 passed, among them both levels' parasitics
  against sign-off's (0 sinks over the tolerance), the tile's insertion
  (183.9 ps), the tile pins against the tile's windows (7.8 ps at SS and
  5.2 ps at FF from the windows' means) and the SLVT shares (29.2% and
  23.3%). Missed, each under its pending row: tile utilization 54.76%,
  outline 21.06:1, the row's tile pins at 601.8 ps and T at 776.8 ps
  (``row_clock``), the tree's route with 15 of 37 nets moved, up to 21.2 um
  (``row_tree_route``), and flat setup at SS and flat hold at FF
  (``flat_timing``).

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - tile setup at SS / hold at FF
     - -32.7 / -0.7 ps
     - -31.4 / +6.7 ps
   * - row setup at SS / hold at FF
     - -91.1 / -8.8 ps
     - -49.7 / -4.8 ps
   * - flat setup at SS / hold at FF
     - -90.9 / -3.7 ps
     - -48.2 / -1.2 ps
   * - tile pins at SS, T, spread at the tile pins
     - 593.7 ps, 779.8 ps, 5.5 ps
     - 601.8 ps, 776.8 ps, 3.6 ps
   * - power, tile and row with tiles
     - 21.96 mW, 199.9 mW
     - 20.83 mW, 191.1 mW
   * - own checks
     - 17 of 28
     - 20 of 28

Not done in this run
--------------------

- The configuration hop of ``u_cfg_pipe_7`` still crosses two tiles behind
  BUFx4 repeaters of RVT: the ECO gives a BUFx12f only where the slack at the
  load reads under 60 ps before its repairs, and this hop read more there.
  Its cause was not traced further.
- Sign-off's DRC ran on a sample of windows, as its whole runs do, not on the
  whole die.
- The benches on the netlists, the scan shift and the four-state runs are
  zero-delay.
- CI's test (``make test``) was run on a clean clone of 28ceed3 beside this
  run: 7 passed in 28.7 minutes.
