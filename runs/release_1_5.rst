Release 1.5
===========

Release 1.5 is commit 622bd67. ``make signoff`` was run on a clean checkout of
that commit, with an empty build folder, and rebuilt every level from the RTL
in 61 minutes on 15 cores, with the layout steps at 4 threads, beside CI's
``make test`` on another clean clone of the same commit (7 of 7 in 34
minutes). The design is not signed off: both sign-off runs end SIGNOFF OPEN,
the tile on its slack alone and the row on its slack and its ``levels`` check
(the tile), and the target fails, as it must while anything is open. The
record passed at both levels, and runs/signoff.csv was renewed afterwards
with ``--record`` on the same layouts (section Record).

Changes since release 1.4
-------------------------

The RTL is release 1.4's. The layout, the constraints and the flow changed:

- The row balances its register taps on the tile's mean register arrival at
  each tile pin's slew, which the tile flow writes against the pin slew with
  its timing views (f91d2b7), in place of the view's ``max_clock_tree_path``
  at a 20 ps edge.
- Hooks keep the row's tree nets on M6 and M7 in global route, detailed route
  and the ECO (becf2e0).
- The row drives each tile's configuration and reset pins with a cell of
  drive 4 that the repairs leave alone, and its global-route stage no longer
  gates hold (637af4a).
- The tile's Y port registers are SLVT flops, and its ECO makes the hold
  buffers left in the port input chains BUFx2 of SLVT where hold allows
  (7c9e2ef).
- ``make port-windows`` and the own checks cover the configuration and reset
  inputs (38f92ca).
- The tile's windows take the row's reading over five working builds under
  the new balance (4a639ed), and signoff/pending drops the row's hold miss
  (b86daf5).
- The tile's ECO, after its repairs, gives an input port whose net carries
  logic beside its input buffer a buffer for that logic (622bd67, in place of
  b0472b2, which it takes back).

Cause
-----

The row balanced every register tap to the mean tile pin plus the tile view's
``max_clock_tree_path`` at a 20 ps edge, the latest register of the tile. That
figure moves with each build of the tile far more than the mean does (7 ps
against 1.6 ps from the tile of a40ce67 to release 1.4's), and it stood about
7 ps over the tile's mean at the 72 to 100 ps edges that the tile pins see.
The tile's windows count from its own mean register, so the row's registers
stood wherever the latest register put them, and every tile build moved the
boundary between the levels. Two more causes showed on the working builds
below: the feed into tile 0's clock pin ran 60 um of its 100 um on M4, because
the router's clock layer range leaves out nets that reach a macro's clock pin,
and reached its pin 13 ps late at FF against the other tiles, which the
balance at SS had put level; and the row drove the tiles' configuration pins
with cells down to INVx1, whose slow edges made the tile's first gates read
up to 90 ps later in the row than the tile alone reads them.

Mend
----

The tile flow writes its mean register arrival behind the clock pin for pin
slews of 0 to 200 ps with each corner's view (``noc_tile_insertion_SS.tsv``
and ``_FF.tsv``), and the row's tree stage, its ECO and its figures read it at
each tile pin's own slew. The tile's windows count from the same mean, so the
tile's insertion drops out of the boundary (plan, section Clock insertion and
port windows): over builds A to E below, whose tiles' mean insertion at the
pins' slews ranged from 169.3 to 179.9 ps at SS, the row's registers stood
+1.8 to +6.1 ps from the tile interiors at SS and -4.8 to +0.3 ps at FF. The
tree stays on M6 and M7, the configuration pins have drive-4 drivers, and the
tile's windows, configuration and reset inputs among them, take the row's
extreme reading over the builds, to within 3 ps.

Working builds
--------------

Each working build rebuilt both levels from the RTL in the working tree (W2
the row alone, on W1's tile), then
``make port-windows figures-row`` and the row's FF figures; the tile's slack is
sign-off's (``signoff run signoff/noc_tile.toml --only slack``), the row's the
ECO's on the flow's extraction. None is a release.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - tile setup SS; hold FF
     - row setup SS; hold FF (flow)
     - tile's slack less the row's, worst group: setup; hold
     - tile pins SS; FF (spread)
   * - W1
     - mean balance, release 1.4's windows, ECO's BUFx2 resize
     - -24.6; +5.5 ps
     - -7.3; -13.3 ps
     - +85.2 (configuration); +19.8 ps (Y inputs)
     - 621.0 (6.7); 491.9 (13.7) ps
   * - W2
     - tree kept on M6 and M7
     - W1's tile
     - -3.5; -4.6 ps
     - +90.9 (configuration); +9.7 ps (Y inputs)
     - 602.7 (6.6); 479.8 (7.4) ps
   * - A
     - windows from W2, SLVT port registers, drive-4 configuration drivers
     - -20.4; +3.8 ps
     - -20.8; +6.3 ps
     - +37.7 (configuration); +6.0 ps (local outputs)
     - 625.3 (3.2); 495.9 (12.4) ps
   * - B
     - windows from A; hold repair on BUFx6f and stronger
     - -37.3; not read
     - -14.0; -4.9 ps
     - +9.6 (configuration); -1.8 ps (Y inputs)
     - 609.7 (4.9); 485.5 (7.3) ps
   * - C
     - A's tile flow, windows from A and B
     - not read
     - -209.3; +9.1 ps
     - -0.7 (local inputs); -3.2 ps (Y inputs)
     - 611.4 (3.1); 485.6 (6.5) ps
   * - D
     - windows from C
     - -18.4; +2.0 ps
     - -15.0; +1.4 ps
     - +7.2 (Y credits); +2.2 ps (Y inputs)
     - 619.5 (5.6); 494.9 (7.7) ps
   * - E, b86daf5
     - windows from A to D
     - -24.3; +4.3 ps
     - -16.8; +11.9 ps
     - +0.8 (configuration); -5.0 ps (Y inputs)
     - 601.8 (4.0); 479.1 (5.2) ps
   * - F, b0472b2
     - every input port's net kept from the placement's repairs
     - -32.4 (flow); +4.8 ps (flow)
     - detailed route stopped at 67,216 violations
     - not read
     - not read
   * - G, 622bd67
     - E's placement; the ECO gives cfg_y[2] and east_in_credit[2] a buffer
       for the logic on their nets
     - -26.7 (flow); +4.1 ps (flow)
     - -34.1; +14.4 ps (the port check's own session: -19.5 ps on the same
       Y input)
     - -4.1 (local inputs); -3.2 ps (Y inputs and credits)
     - 603.8 (4.3); 480.9 (5.5) ps

- W1 stopped at the row's global-route gate on hold at FF (-61.6 ps, scan
  inputs into the west tap's reset synchronizer), where the tree's long tap
  feeds read up to 365 ps slower on global-route estimates than extracted;
  the same layout read -3.3 ps after the detailed route. The gate was taken
  out of the global-route stage (637af4a).
- On W1 the row read tile 0's Y inputs 16 ps worse for hold at FF than tiles
  2 to 7 (-14.8 against -0.7 to +1.8 ps): tile 0's clock feed on M4 gave a
  97 ps edge at its pin, against 70 to 78 ps at the others, and put the pin
  13 ps late at FF. W2 kept the tree on M6 and M7.
- The configuration inputs read worst where a weak cell drove them: on W2 the
  row read ``cfg_x[1]`` of tile 6 at +7.8 ps behind an INVx1 with a 129 ps edge,
  where the tile alone read +98.7 ps. The drive-4 cells of A were sized back
  by the repairs on some pins (``cfg_configured`` of tile 0 behind an INVx1 of
  RVT); from B on they are kept from the repairs.
- B's hold repair on strong SLVT buffers only (lower SS-to-FF ratio in the
  kit's tables) read the tile 17 ps worse than A with windows 5 ps later; the
  setup repair sized many of its buffers down again. It was taken back.
- C's row read -209.3 ps at the scan hop from ``u_link_1to0.flit_stage1[109]``
  to ``u_link_3to1.flit_stage2[84]``, across tile 1, which the detailed route
  had met by 244.1 ps: the ECO's slew repair strung 13 buffers along it and
  its band repeater's nets routed 250 um each for 92 um of distance. The
  layouts after it did not repeat it; no stage guards against it (section
  Weaknesses).
- A whole run of b86daf5 (E's layout) ended the tile's sign-off on its
  electrical check: ``port_buffers: 1 ports meet logic with no buffer or pad
  between: cfg_y[2]``. Under the configuration window of 166 ps the
  placement's setup repair had hung an OR2 and two buffers of its own on the
  port's net beside the input buffer. b0472b2 kept every input port's net
  from the repairs (F); its tile read 6 ps worse and its row did not route,
  so 622bd67 took that back and gives such a port, after the ECO's repairs, a
  buffer for the logic on its net (G): the tile's figures stayed E's to 0.9
  ps of TNS, while the row, synthesized on the changed view, was a new build.
  The whole run of b86daf5 was stopped after the tile's sign-off, and that
  of b0472b2 during the tile's sign-off, once the working build F of the same
  commit had failed its row's detailed route.
- The tile's own reading moved by up to 6 ps between builds with the same
  windows on a port group (D -17.2 and E -24.0 ps on the Y inputs, with 1 ps
  of hold window between them), and the row's reading of a port group by up
  to 16 ps: the windows take the extreme reading, which costs the tile that
  spread on its Y credit and Y inputs.

Before and after
----------------

The run of release 1.4 (run record Release 1.4) against this run, and the
figures that signoff/pending and the README listed before the local-hop
repair (the flow of 971fe67 on the RTL of a40ce67):

.. list-table::
   :header-rows: 1

   * - figure
     - before the repair
     - release 1.4
     - release 1.5
   * - row hold at FF / TT / SS
     - +4.3 / +15.1 / +29.1 ps
     - -5.7 ps (206 endpoints) / +2.7 / +17.0 ps
     - +8.3 / +14.6 / +20.2 ps
   * - row setup at SS
     - -13.6 ps
     - -9.2 ps (964 endpoints, TNS -4.12 ns)
     - -19.6 ps (1,506 endpoints, TNS -9.82 ns)
   * - row's sign-off slack check
     - open on setup
     - failed (hold not listed), open on setup
     - open on setup
   * - tile setup at SS; hold at FF
     - -19.0 ps (257 endpoints); +4.2 ps
     - -23.0 ps (264 endpoints); +5.5 ps
     - -24.3 ps (260 endpoints, TNS -2.69 ns); +4.6 ps
   * - flat timing: setup at SS; hold at FF
     - -3.7 ps (14 endpoints); -4.3 ps (371 endpoints)
     - -7.4 ps (774 endpoints); -7.7 ps (289 endpoints)
     - -20.1 ps (1,556 endpoints); +5.5 ps
   * - port-window check: the tile's slack less the row's, worst group
     - within 0.9 ps for hold, 1 to 3.6 ps worse for setup (Y and local
       inputs)
     - up to 11.7 ps better for hold (Y inputs), 11.1 ps (local inputs), 9.4
       ps (Y credit inputs); configuration and reset inputs not checked
     - every group passes: inputs at most 3.2 ps worse for hold and 4.1 ps
       worse for setup, configuration and reset inputs 4.9 ps worse, outputs
       at least 4.8 ps worse
   * - row's tree at the tile pins at SS (the tile's constraints take)
     - 595.2 ps (594)
     - 611.8 ps (594)
     - 603.8 ps (614)

``make port-windows`` on this run, the tile's slack less the row's at its
worst tile:

.. code-block:: none

   ports                    count  setup SS max  setup SS min  hold FF max  hold FF min
   config and reset inputs     46          -4.9         -51.0        -43.3        -55.3
   Y credit inputs              6          -8.0         -14.4         -3.3         -9.0
   Y inputs                   274          -4.8          -5.9         -3.2         -4.0
   local inputs               135          -4.1          -6.6         -4.3         -5.3
   Y outputs                  280         -10.4         -24.5        -10.5        -17.1
   local outputs              136         -14.4         -34.5         -4.8        -11.7

Hold is met at every corner of both levels and of flat timing, and the
port-window check passes at every group, the configuration and reset inputs
among them. Setup is worse than before the repair at both levels and flat:
the windows that the row reads alike are wider than release 1.4's at FF (the
inputs' early bound is -54.3 ps, against -44.0 ps), and the padding that
holds them costs the tile about twice its FF delay at SS; the windows also
take the row's extreme reading over five builds, which costs the tile the 4
to 13 ps by which that reading moves. Before the repair the windows and the
row agreed at a working point where the row's registers stood about 11 ps
later against the tile interiors, as the view's latest register then put
them. Release 1.5 does not meet the setup targets of the issue: tile -19.0,
row -13.6 and flat -3.7 ps.

Sign-off verdicts
-----------------

``build/signoff_summary.txt`` of the run:

.. code-block:: none

   PASS  tile-views     exit 0                                    5 min
   FAIL  tile-signoff   exit 0, SIGNOFF OPEN noc_tile (not signed off): 27 passed;
                        open: slack; not applicable: frozen, macros, antenna,
                        rebuilt, levels, faults                  16 min
   PASS  row-gds        exit 0                                   13 min
   FAIL  row-signoff    exit 0, SIGNOFF OPEN noc_row (not signed off): 28 passed;
                        open: slack, levels; not applicable: frozen, antenna,
                        rebuilt, faults                          20 min
   PASS  handoff        exit 0                                    3 min
   PASS  ir-peak        exit 0                                    0 min
   PASS  scan-sim       exit 0                                    0 min
   PASS  xcheck         exit 0                                    0 min
   PASS  bench-netlist  exit 0                                    0 min
   PASS  flat-timing    exit 0                                    2 min
   FAIL  own-checks     exit 2                                    1 min

A step of 0 minutes took under half a minute.

- ``noc_tile``: slack (open): setup -24.3 ps at SS, ``yp_in_credit[1]`` to
  ``u_output_yp.credit_return[1]``, 260 of 23,992 endpoints, TNS -2.69 ns;
  hold +4.6 ps at FF, +8.5 ps at TT, +11.0 ps at SS. Power 21.11 mW, cell area
  7,279.8 um2, die 13,649 um2, static drop at 1x 0.321% on VDD and 0.400% on
  VSS (share 0.45%). Mutants 29 of 30 and 20 of 20 control.
- ``noc_row``: slack (open): setup -19.6 ps at SS, ``yp_in_flit_1[94]`` to
  tile 1, 1,506 of 18,178 endpoints, TNS -9.82 ns; hold +8.3 ps at FF, +14.6
  ps at TT, +20.2 ps at SS; minimum period met by 30.2 ps at the tile pins.
  levels (open): the tile's run. Power 193.0 mW with its tiles, cell area of
  the row's own 5,605.1 um2, die 128,482 um2, static drop at 1x 1.408% on VDD
  and 1.401% on VSS (share 1.95%). Mutants 28 of 30 and 20 of 20 control.

Every other check of both runs passed: lock, DRC, LVS, routing, IR drop at
1x, clocks, crossings, electrical, equivalence, gate-level simulation, power,
mutants, coverage, the record and the function checks.

Other steps
-----------

- Hand-off: every view built and read back.
- Static drop at 1.25 times the workload's power: the row's worst point
  1.614% on VDD and 1.857% on VSS, summed with the tile's at most 1.436% on
  VDD and 1.558% on VSS (tile 7), within 3%. The maps in
  ``doc/images/ir_peak_*.png`` are from this run, and so are the routed
  pictures ``doc/images/noc_tile_routed.png`` and ``noc_row_routed.png``
  (``make picture-tile picture-row`` on its layouts).
- Scan shift and four-state reset on the final netlists passed.
- Benches on the final netlists: hop latency 8 cycles at both levels,
  saturation 59.6% at the tile and 20.2% at the row, link rate 100%.
- Flat timing: setup -20.1 ps at SS in func (1,556 endpoints, across the tile
  boundary), hold +10.8 ps at SS and +5.5 ps at FF in both modes.
- Own checks: 32 of 40 targets pass. The misses: tile utilization 54.79%,
  outline 21.06:1, tile mean insertion 203.2 ps (197), the row's tree at the
  tile pins 603.8 ps (517) and T 774.4 ps (714), the tree's route (3 nets
  moved), the tile pins against the tile's constraints at SS (-10.2 ps, 10
  allowed) and flat setup. The SLVT shares are 31.69% at the tile and 24.17%
  of the row's own cells.

Record
------

After the run, ``signoff run ... --only size,placement,bench,power,slack,exceptions
--record`` on the release layouts renewed runs/signoff.csv at both levels.

Weaknesses
----------

- The row's reading of the tile's ports moves with every build of the tile by
  4 to 16 ps, the tile's own reading by up to 6 ps; the windows take the
  extreme over five builds, to within 3 ps, so a later build can leave the
  check by about as much.
- The row's ECO can make a long net much slower than its detailed route left
  it (build C); no stage guards against it.
- The working build E and the release share the tile's placement but not the
  row: the port buffer that 622bd67 adds changed the tile's view, and the row
  synthesized on it is a new build (its detailed route and ECO read -34.1 ps
  on a Y input that the port check's own session reads at -19.5 ps, on the
  same final parasitics; sign-off read -19.6 ps).
