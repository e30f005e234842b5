Release 1.6
===========

Release 1.6 is commit 7218bcb. ``make signoff`` was run on a clean checkout of
that commit, with an empty build folder, and rebuilt every level from the RTL
in 51 minutes on 15 cores, with the layout steps at 4 threads. The design is
not signed off: both sign-off runs end SIGNOFF OPEN, the tile on its slack
alone and the row on its slack and its ``levels`` check (the tile), and the
target fails, as it must while anything is open. runs/signoff.csv was renewed
afterwards with ``--record`` on the same layouts (section Record).

Changes since release 1.5
-------------------------

The RTL and the constraints are release 1.5's. The flow changed:

- The row's layout stages, from synthesis to the ECO, time the tiles by the
  tile's SS and FF views of release 1.5, kept in ``views/noc_tile``; the
  abstract, the mean insertion and every reading after the layout take the
  tile as built, and ``scripts/check_tile_libs.py`` holds the kept views to
  the tile's interface (a2a17dd). The row's layout is release 1.5's: the run
  rebuilt its synthesis, routed DEF and final DEF byte for byte. The tile's
  mean insertion differs from release 1.5's by 0.01 ps, which the row's tree
  stage reads; it built the same tree.
- The tile's ECO tunes each port's hold buffer chain after its repairs, on
  the worst hold and the worst setup path of each Y and local input: buffers
  sized down to the fastest SLVT buffer that keeps the margin, removed where
  the buffers left can take the difference back by their size, and sized up
  where a chain fell short; margins 3.5 ps for the chains and 3.0 ps for the
  hold repair, in place of 6 and 5 (7218bcb).

Why: on release 1.5's tile the Y and local inputs held 6 to 18 ps at FF
against a trim margin of 6 ps, and each picosecond costs about 1.6 ps of setup
at SS. The first row built on the changed tile stopped its detailed route at
65,000 violations; the kept views let the tile's ECO reach sign-off on the
row as it stood. The trials are in run record Port chain tuning and kept row
views.

Before and after
----------------

The figures that signoff/pending and the README listed before the local-hop
repair (the flow of 971fe67 on the RTL of a40ce67), release 1.5 and this run:

.. list-table::
   :header-rows: 1

   * - figure
     - before the repair
     - release 1.5
     - release 1.6
   * - row hold at FF / TT / SS
     - +4.3 / +15.1 / +29.1 ps
     - +8.3 / +14.6 / +20.2 ps
     - +6.6 / +12.8 / +19.5 ps
   * - row setup at SS
     - -13.6 ps
     - -19.6 ps (1,506 endpoints, TNS -9.82 ns)
     - -13.6 ps (-13.551 ps; 682 endpoints, TNS -2.36 ns)
   * - tile setup at SS; hold at FF
     - -19.0 ps (257 endpoints); +4.2 ps
     - -24.3 ps (260 endpoints, TNS -2.69 ns); +4.6 ps
     - -20.9 ps (211 endpoints, TNS -1.49 ns); +3.0 ps
   * - flat timing: setup at SS; hold at FF
     - -3.7 ps (14 endpoints); -4.3 ps (371 endpoints)
     - -20.1 ps (1,556 endpoints); +5.5 ps
     - -13.9 ps (723 endpoints); +5.1 ps
   * - port-window check, worst group
     - within 0.9 ps for hold, 1 to 3.6 ps worse for setup
     - every group passes: inputs at most 3.2 ps worse for hold, 4.1 ps for
       setup
     - every group passes: inputs at most 3.2 ps worse for hold, 3.6 ps for
       setup
   * - row's tree at the tile pins at SS (the tile's constraints take)
     - 595.2 ps (594)
     - 603.8 ps (614)
     - 603.8 ps (614)

The row's setup is back to the figure listed before the repair, to 0.05 ps,
with hold met at every corner of both levels and of flat timing and the
port-window check passing. The tile misses its earlier figure by 1.9 ps and
flat timing by 10.2 ps. The tile's worst input, ``yp_in_credit[1]``, holds
4.6 ps at FF behind the AND of the credit logic, whose AND2x4 drives 14.5 fF
with a 48 ps edge, and its register takes its clock from the main tree
(``clkbuf_leaf_97_noc_clk``, 879.8 ps at SS on the capture edge), 6.6 ps
before the Y flit registers on the port register branch (886.4 ps): the
branch counted the inverter pair that the placement's repair put after the
AND as logic and left the credit registers out (section The credit registers
on the branch); a chain margin of 2.5 ps read the tile at -19.3 ps with
+0.4 ps of hold at FF and was not taken (run record Port chain tuning and
kept row views, trial g).

``make port-windows`` on this run, the tile's slack less the row's at its
worst tile:

.. code-block:: none

   ports                    count  setup SS max  setup SS min  hold FF max  hold FF min
   config and reset inputs     46          -3.6         -50.9        -43.3        -55.8
   Y credit inputs              6          -8.0         -14.5         -3.3         -9.0
   Y inputs                   274          -5.0          -5.9         -3.2         -3.9
   local inputs               135          -4.1          -6.6         -4.2         -5.3
   Y outputs                  280         -10.4         -24.5        -10.5        -17.1
   local outputs              136         -21.3         -34.5         -4.8        -11.6

The credit registers on the branch
----------------------------------

00ccbc7 let the branch count inverters as buffers, so that the Y credit
registers joined it (280 registers in place of 279). Its clean ``make
signoff`` ended the tile's run SIGNOFF FAIL on its record check alone (power
21.80 against 21.35 mW and wire length 342,676 against 335,008 um, past 2%)
and the row's SIGNOFF OPEN as here, and read:

- tile setup -18.4 ps at SS (``yp_in_flit[86]``, 190 endpoints, TNS -1.05
  ns), hold +1.3 ps at FF, +7.1 ps at TT, +17.1 ps at SS;
- row setup -13.1 ps at SS (426 endpoints, TNS -1.30 ns), hold +5.5 ps at
  FF; the row's layout was release 1.5's byte for byte again;
- flat setup -14.2 ps at SS (548 endpoints), hold +5.0 ps at FF; the
  port-window check passed at every group;
- the tile's SLVT share 37.04% (14,782 of 39,903 cells), over the
  requirements' cap of 35%, against 31.24% here. The placed tile was the same
  (4,169 SLVT and 6,700 LVT cells); from the tree stage to the detailed route
  SLVT grew by 9,767 cells against 7,814 here and LVT fell by 3,295 against
  1,481. The credit registers' own paths lost the branch's lateness at SS,
  and the setup repairs of the tree and route stages took LVT cells to SLVT
  for them and around them.

On that tile, the ECO's repair in its power recovery mode, run after the
chain tuning with the hold buffers held, changed no cell's threshold flavour
(SLVT 37.04% before and after): it gives away only spare slack, and the tile
has failing endpoints. A swap of SLVT cells back to LVT by their own slack is
not written.

2c8b7cd renewed runs/signoff.csv for these layouts, and its own clean
``make signoff`` was stopped in its first step once the first run's own
checks had shown the SLVT share. Both were taken back (0bb7177); the trial
runs at 00ccbc7.

Sign-off verdicts
-----------------

``build/signoff_summary.txt`` of the run:

.. code-block:: none

   PASS  tile-views     exit 0                                    4 min
   FAIL  tile-signoff   exit 0, SIGNOFF OPEN noc_tile (not signed off): 27 passed;
                        open: slack; not applicable: frozen, macros, antenna,
                        rebuilt, levels, faults                  11 min
   PASS  row-gds        exit 0                                   12 min
   FAIL  row-signoff    exit 0, SIGNOFF OPEN noc_row (not signed off): 28 passed;
                        open: slack, levels; not applicable: frozen, antenna,
                        rebuilt, faults                          19 min
   PASS  handoff        exit 0                                    3 min
   PASS  ir-peak        exit 0                                    0 min
   PASS  scan-sim       exit 0                                    0 min
   PASS  xcheck         exit 0                                    0 min
   PASS  bench-netlist  exit 0                                    0 min
   PASS  flat-timing    exit 0                                    2 min
   FAIL  own-checks     exit 2                                    1 min

A step of 0 minutes took under half a minute.

- ``noc_tile``: slack (open): setup -20.9 ps at SS, ``yp_in_credit[1]`` to
  ``u_output_yp.credit_return[1]``, 211 of 23,992 endpoints, TNS -1.49 ns;
  hold +3.0 ps at FF, +8.5 ps at TT, +17.2 ps at SS. Power 21.35 mW, cell area
  7,300.2 um2, die 13,649 um2, static drop at 1x 0.339% on VDD and 0.414% on
  VSS (share 0.45%). Mutants 29 of 30 and 20 of 20 control.
- ``noc_row``: slack (open): setup -13.6 ps at SS, ``yp_in_flit_1[66]`` to
  tile 1, 682 of 18,178 endpoints, TNS -2.36 ns; hold +6.6 ps at FF, +12.8 ps
  at TT, +19.5 ps at SS. levels (open): the tile's run. Power 194.9 mW with its
  tiles, cell area of the row's own 5,605.1 um2, die 128,482 um2, static drop
  at 1x 1.413% on VDD and 1.404% on VSS (share 1.95%). Mutants 28 of 30 and 20
  of 20 control.

Every other check of both runs passed: lock, DRC, LVS, routing, IR drop at
1x, clocks, crossings, electrical, equivalence, gate-level simulation, power,
mutants, coverage, the record and the function checks.

Other steps
-----------

- Hand-off: every view built and read back.
- Static drop at 1.25 times the workload's power: the row's worst point
  1.629% on VDD and 1.857% on VSS, summed with the tile's at most 1.419% on
  VDD and 1.568% on VSS (tile 7), within 3%. The maps in
  ``doc/images/ir_peak_*.png`` are from this run, and so are the routed
  pictures ``doc/images/noc_tile_routed.png`` and ``noc_row_routed.png``
  (``make picture-tile picture-row`` on its layouts).
- Scan shift and four-state reset on the final netlists passed.
- Benches on the final netlists: hop latency 8 cycles at both levels,
  saturation 59.6% at the tile and 20.2% at the row, link rate 100%.
- Flat timing: setup -13.9 ps at SS in func (723 endpoints, across the tile
  boundary), hold +14.8 ps at SS and +5.1 ps at FF in both modes (+7.6 ps at
  FF across the tile boundary).
- Own checks: 32 of 40 targets pass, with the misses of release 1.5: tile
  utilization 54.94%, outline 21.06:1, tile mean insertion 203.2 ps (197),
  the row's tree at the tile pins 603.8 ps (517) and T 774.4 ps (714), the
  tree's route (3 nets moved), the tile pins against the tile's constraints at
  SS (-10.2 ps, 10 allowed) and flat setup. The SLVT shares are 31.24% at the
  tile and 24.17% of the row's own cells.

Record
------

After the run, ``signoff run ... --only size,placement,bench,power,slack,exceptions
--record`` on the release layouts renewed runs/signoff.csv at both levels.

Weaknesses
----------

- The row is laid out on release 1.5's tile views while sign-off times it on
  the tile as built; a tile whose port timing moves far from the kept views
  leaves the row's repairs aimed at the old timing, and only sign-off shows
  it. The kept views must be renewed, with a new row layout, when the tile's
  ports change.
- The ECO's legalization with the unchanged cells locked can find no room for
  sized-up buffers: on a trial with new windows (build h) it stopped at
  DPL-0033, and legalizing again with only the clock cells locked left a hold
  miss of -0.9 ps at FF after the route. No stage guards against it on the
  release's tile, where it did not occur.
- The chains are tuned on the routed stage's extraction; routed again, a
  tuned input can hold up to 5 ps more at FF than the tuning read
  (``yp_in_flit[66]``, 9.0 ps).
