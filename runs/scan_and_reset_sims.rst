Scan shift and four-state reset simulations
===========================================

The placed tile (35,912 cells, 14,162 scan flops) and the placed row (placement
G, 23,166 cells of its own, 6,176 scan flops, with the tile netlist in all
eight slots) were simulated at gate level in four states, at zero delay, with
the kit's cell models. The kit models only its RVT cells, so the LVT and SLVT
models are run-time copies of the RVT text under their own names. The runs
use two threads.

Scan shift
----------

``make scan-sim`` takes the expected length of every chain from the stitch
result (``scan_chains.txt`` beside each netlist) and first checks that the
netlist holds exactly as many scan flops as the chains. A row chain through
the tiles counts every ``noc_tile`` instance of the row netlist. The bench then
shifts in the shift mode's clocking: ``scan_en`` high, both clocks at 100 MHz
(hclk 3 ns later), and the resets, which the shift constraints leave free,
toggling at random on their own clocks. Each chain is filled with zeros, then
takes a single 1 and 128 random bits, which are pushed out with zeros. Every
bit at ``scan_out`` after the first LENGTH cycles is compared with the bit sent
LENGTH cycles earlier, inverted when LENGTH is odd, since every SDFH returns
QN. The cycle at which the 1 arrives gives the measured length of a failing
chain.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops
     - inversion
     - bits compared a chain
     - wrong bits
   * - tile
     - 0 to 3, 5 to 8
     - 1,416
     - none
     - 1,577
     - 0
   * - tile
     - 4, 9
     - 1,417
     - inverting
     - 1,578
     - 0
   * - row
     - 0 to 3, 5 to 8 (through the tiles)
     - 11,328
     - none
     - 11,489
     - 0
   * - row
     - 4, 9 (through the tiles)
     - 11,336
     - none
     - 11,497
     - 0
   * - row
     - 10 (noc_clk)
     - 1,206
     - none
     - 1,367
     - 0
   * - row
     - 11 to 14 (noc_clk)
     - 1,205
     - inverting
     - 1,366
     - 0
   * - row
     - 15 (hclk)
     - 150
     - none
     - 311
     - 0

All 10 tile chains and all 16 row chains passed.

Resets from an unknown state
----------------------------

``make xcheck`` starts every register unknown, holds all inputs at known idle
values, and applies each reset for its minimum length of 16 cycles of its own
clock (the interface, section Resets), at the functional periods. From the first
cycle after a reset ends, every control output behind it is checked at each
falling edge of its clock, and any X or Z fails. The control outputs are the
valid, ready and credit outputs of every port and ``ahb_hreadyout`` and
``ahb_hresp``. The list and its reasons stand in each bench. Before the reset
the bench also requires the outputs to be unknown, so that a start state that
is not unknown cannot pass. The tile's configuration inputs stay at the reset
snapshot until 12 cycles after the reset and then configure it, and in the
row's case with both resets a commit follows, after which every
``lcl_in_ready`` must be 1.

.. list-table::
   :header-rows: 1

   * - level
     - reset
     - outputs checked
     - result
   * - tile
     - ``noc_rst_n``
     - 10 (ready, valid and credit of every port)
     - pass over 312 cycles, ``lcl_in_ready`` rises after the configuration
   * - row
     - both
     - 48 noc outputs and 2 AHB outputs
     - pass, and every ``lcl_in_ready`` rises after the commit
   * - row
     - ``hresetn`` alone, after a power-up reset of both and a commit
     - 48 noc outputs and 2 AHB outputs
     - pass, and every ``lcl_in_ready`` rises after the next commit
   * - row
     - ``noc_rst_n`` alone, after a power-up reset of both and a commit
     - 48 noc outputs and 2 AHB outputs
     - pass, and every ``lcl_in_ready`` rises after the snapshot's reload

The first run of the row's ``noc_rst_n`` case started from the unknown state
with ``hresetn`` never asserted, and failed::

   14.889 ns: noc_rst_n released
   27.651 ns: lcl_in_ready_0 is x
   ...
   row reset noc_rst_n: unknown control outputs in 382 noc_clk and 0 hclk cycles, 0 slots not ready

When ``noc_rst_n`` ends, the noc side asks the hclk side for the snapshot
again and loads it into the shadows. With ``hresetn`` never asserted, the
snapshot still held its start state, so the tiles' ``cfg_configured`` turned
unknown and ``lcl_in_ready`` followed. In silicon the snapshot would be random,
and the network could run on random coordinates. The interface (section
Resets) now asks for both resets at power-up, overlapping, and the two cases
of a reset alone start after such a power-up reset and a commit. Each then
checks every control output of both domains from the cycle after the reset
alone ends.

Failures seen on broken netlists
--------------------------------

Both checks were run on copies of the placed netlists that were broken by hand
in the build area.

.. list-table::
   :header-rows: 1

   * - broken copy
     - check
     - what the bench reported
   * - tile chain 1 cut at position 700 (scan input tied low)
     - scan shift
     - the marker never reached scan_out, and 73 of 1,577 bits were wrong
   * - an inverter added before position 700 of tile chain 2
     - scan shift
     - the chain filled with zeros read 1 where 0 was expected, and all 1,577
       bits were wrong
   * - position 700 of tile chain 3 bypassed
     - scan shift
     - the marker arrived after 1,415 cycles, the zeros read 1, and 1,513 of
       1,577 bits were wrong
   * - row chain 12 cut at position 600 (a link register)
     - scan shift
     - the marker never reached scan_out, and 70 of 1,366 bits were wrong
   * - the flop behind the tile's ``lcl_out_valid`` made to hold its state
     - reset
     - ``lcl_out_valid`` unknown from the first checked cycle, in all 311
       cycles
   * - a tile stitch result with one flop of chain 1 removed
     - chain lengths
     - 14,162 scan flops in the netlist against 14,161 on chains

The first run of the row's ``noc_rst_n`` case above was a failure of the same
check on the unmodified netlist.

Run times
---------

Wall times of the make targets over two runs, with other jobs loading the
machine. The shift through the row's 11,336-flop chains took about half a
minute in the simulator, so we did not need a Verilator build for it.

.. list-table::
   :header-rows: 1

   * - target
     - wall time
     - peak memory
   * - ``scan-sim-tile`` (with the cell models)
     - 4.4 to 5.1 s
     - 0.25 GB
   * - ``scan-sim-row``
     - 26.7 to 30.3 s
     - 0.96 GB
   * - ``xcheck-tile``
     - 1.2 to 1.7 s
     - 0.21 GB
   * - ``xcheck-row`` (three cases)
     - 35.1 to 37.8 s
     - 1.06 GB

We did not check the routed netlists, which do not exist yet (the targets
take them through ``TILE_NETLIST`` and ``ROW_NETLIST``), any timing, capture
cycles in scan mode, or traffic around a reset, since every port stays idle in
these benches.

Routed tile
-----------

After the RTL freeze both checks were run on the routed tile's final netlist
(the denser grid of the run record "Tile static IR drop", with its stitch
result), with ``make scan-sim-tile xcheck-tile TILE_NETLIST=...final.v``::

  tile scan shift: all 10 chains passed
  tile reset: every control output known in the 312 cycles after noc_rst_n

The routed row has not been simulated yet.
