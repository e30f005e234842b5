Row slew and power at the peak
==============================

The row's sign-off run on the build with band rows read 43 pins over the
320 ps slew limit at SS (worst 460 ps at ``load_slew111264/A``). Every one of
them is on the scan enable's tree: the ECO repairs that tree alone, with every
other net held, and the buffers it adds are placed for the estimated wires.
Once routed, the flow's own extraction read up to 384 ps on the same pins, and
sign-off's slow RC corner up to 1.2 times that again. ``load_slew111264``,
for example, is the twelfth buffer of a chain of BUFx2 to BUFx16f from
``scan_en`` through ``max_length98387`` and ``wire110871``.

The repair of the scan enable's tree now runs with a slew and capacitance
margin of 35%, which covers both factors. The tree is held at 0 in the
functional mode, so its buffers cost no functional path. The row was rebuilt
by ``make eco-row gds-row`` (the stamps of its stages from the scan stage on
had been written before the placement hook moved to tools/, so make redid them
from there) and signed off whole.

.. list-table::
   :header-rows: 1

   * - sign-off of the row
     - band rows (commit b4dcf19)
     - slew margin
   * - slew over 320 ps, SS / TT / FF
     - 43 / 21 / 14 pins, worst 460 ps
     - 10 / 4 / 4 pins, worst 377 ps (``load_slew111704/A``)
   * - setup at SS, TT
     - -126.1, -23.0 ps
     - -118.7, -18.1 ps (2,479 endpoints at SS, TNS -146.3 ns)
   * - hold at FF, TT, SS
     - -83.5, -62.0, -35.8 ps
     - -83.1, -61.1, -36.0 ps
   * - the flow's slack at the ECO, SS setup and FF hold
     - -118.2, -46.4 ps
     - -94.9, -27.7 ps
   * - row cells of its own, SLVT share
     - 33,187, 25.9%
     - 33,408, 26.6%
   * - flat timing, setup SS, hold SS and FF
     - -71.8, -8.5, -40.8 ps
     - -56.0, -7.1, -36.5 ps
   * - verdict
     - SIGNOFF OPEN, 26 passed
     - SIGNOFF OPEN, 26 passed

The ten pins left are again inputs of the tree's buffers, now within 57 ps of
the limit. The port paths into the tiles did not change in kind, since the
ECO leaves their wires alone (pending rows of the row's slack).

Sign-off's power figure for the row fell from 181.26 to 24.70 mW in this run:
the tile's GDS was written again when make rebuilt the tile from its placement
(the same layout, with a new time stamp in the file), so no run of the tile
had judged that GDS and the row's run counted the tiles at nothing (its levels
check says so). The tile was then signed off again on the new GDS (SIGNOFF
OPEN, 26 passed, the same figures), and the row's power check alone
(``signoff run signoff/noc_row.toml --only power,levels``) then read 181.26 mW,
each tile counting with the 19.57 mW of its own run. The tile's GDS is not
written the same twice from the same layout, which the next whole run of the
row has to follow.

Power at the peak workload
--------------------------

Both figures are sign-off's power check at TT, with the activity of
``test=workload`` simulated without cell delays (glitch power is left out).
The tile's run annotated all 160,345 pins of the tile's final netlist from its
own bench (19.57 mW); the row's run annotated all 97,949 pins of the row's
own cells from the row's bench, with the tiles simulated as RTL and each
counted at the 19.57 mW of the tile's run (181.26 mW in all). The tiles'
power is therefore that of the tile bench's workload, not of the row's.

Static drop at 1.25 times the peak
----------------------------------

``make ir-peak`` takes each instance's power from the whole sign-off run of its
level (TT, activity of ``test=workload`` on the final netlists as sign-off
annotates it), scales it by 1.25, and solves each rail of the final layout with
the same feeds as sign-off: the row at its bumps, the tile where the row's
straps land on its M5 pins. The row's run gives its tile instances no power,
so each draws the tile's own total. The tile's worst drop is added to the
row's drop at each tile (the row's grid at the tile's centre), and the row's
own worst point, in the band below the tiles, stands alone.

.. list-table::
   :header-rows: 1

   * - at 1.25 times (TT)
     - VDD
     - VSS
   * - row: 226.58 mW, worst point
     - 1.420%, 9.94 mV at ``noc_clk_trunk_3`` (632.1, 1.89)
     - 2.057%, 14.42 mV at ``noc_clk_h3_3`` (633.1, 1.62)
   * - tile: 24.46 mW, worst point
     - 0.363%, 2.54 mV at ``clkbuf_0_noc_clk`` (101.5, 33.2)
     - 0.386%, 2.70 mV at ``clkbuf_0_noc_clk`` (101.5, 32.9)
   * - row at the tiles (centre), 0 to 6 and 7
     - 0.508 to 0.541%, 0.965%
     - 0.550 to 0.587%, 0.963%
   * - summed, worst tile (``u_tile_7``)
     - 1.328%
     - 1.349%
   * - worst anywhere, limit 3%
     - 1.420% (row, band)
     - 2.057% (row, band)

Both rails stay within 3% everywhere. The tile's own VSS drop at 1.25 times
(0.386%) is over its share of 0.375% (0.3% scaled), on this script's solution;
sign-off's own run at 1x read 0.238% on the tile's VSS, and the share was set
for it. ``make ir-peak`` reports that and judges the sum. The check was seen to
fail once with the limit set to 1% (``scripts/ir_sum.py --limit 1.0``, exit 1,
on ``u_tile_7`` and the row's worst points). The maps are
``doc/images/ir_peak_row_VDD.png``, ``ir_peak_row_VSS.png``,
``ir_peak_tile_VDD.png`` and ``ir_peak_tile_VSS.png``, written by
``make ir-peak`` (scripts/ir_map.tcl) and committed, with each instance's box
coloured from green (no drop) to red (its level's scaled share). The maps now
committed, of both levels, are those of the run of release 1.1 (run record
Release 1.1), coloured against the shares of 1.95% and 0.45% at 1x.

Not done
--------

- The row's drop under a tile is read at one point, the tile's centre, and
  the tile's worst point is added to it wherever it lies, which overstates the
  sum. The drop along the tile's edge pins is not mapped.
- The scan enable's tree still broke the slew limit on 10 pins here. The
  section below closes them.

Band repeaters with scan_en free
--------------------------------

All 10 pins over 320 ps at sign-off were the far ends of nets of one load,
190 to 210 um long, in the bands above and below the tiles: buffers of the
scan enable's tree a tile pitch apart, such as ``load_slew111703`` (BUFx3 at
x = 628 um) driving ``load_slew111704`` at x = 435 um. The flow's own
extraction read six of them over 320 ps after the ECO. Two causes:

- The band repeaters were chosen on slews read under the functional
  constraints, which hold ``scan_en`` at 0, so the enable's tree carried a
  constant and read no slew. Read on the routed extraction with ``scan_en``
  free, the six nets read 153 to 288 ps (M4 wires of about 195 um in the band
  above the tiles), under the old floor of 200 ps. The floor is now 120 ps,
  the lowest that the 48 nets of that kind among the 50 slew misses of an
  earlier build read here, and the slews are read with ``scan_en`` free.
- The ECO's slew repair strings new buffers along the bands a tile pitch apart
  after the repeaters are placed. Every net of one load that its new buffers
  drive or load, and that crosses a tile, now gets a repeater too.

``flow/row_eco.tcl`` at 67facc2 placed 2,983 band repeaters before the repair
and 145 after it (667 and none before), and 7,139 cells were new or resized.
The ECO route closed to 0 violations. Sign-off's parasitics, electrical and
slack checks on that build (``signoff run --only
parasitics,electrical,slack``):

.. list-table::
   :header-rows: 1

   * - figure
     - build of 37a0ccb
     - build of 67facc2
   * - slew misses at SS / TT / FF (sign-off)
     - 10 / 4 / 4
     - 0 (the pending row has nothing left to cover)
   * - setup at SS (sign-off)
     - -118.7 ps, 2,479 endpoints, TNS -146.3 ns
     - -69.5 ps, 2,371 endpoints, TNS -86.9 ns
   * - setup at TT (sign-off)
     - -18.1 ps
     - met
   * - hold at FF / TT / SS (sign-off)
     - -83.1 / -61.1 / -36.0 ps
     - -45.6 / -22.3 ps / met
   * - flow, final: setup at SS / hold at FF
     - -94.9 / -27.7 ps
     - -58.3 / -34.9 ps
   * - cells of the row's own (fillers and taps apart)
     - 33,408
     - 35,614

Setup and hold at sign-off improved with slew. The repeaters sit on nets
across the tiles, functional nets among them; which of them gained the setup
was not traced. The pending row for slew is removed; the ones for setup and
hold carry these figures.
