Row placement with the row's own scan chains
============================================

The row was rebuilt on the depth-6 tile (187.920 x 71.550 um) at a tile pitch
of 199.584 um, so every channel is 11.664 um. The die is 1,645.056 x
77.022 um, 21.4:1 against the 24:1 of the requirements, because the depth-6
tile is taller than the plan's estimate. The row's own flops were swapped to
SDFH and stitched into chains 10 to 14 (noc_clk, 1,205 or 1,206 flops each)
and chain 15 (hclk, 150 flops). Placement is timed at SS with ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - earlier trial (depth 5, no row scan)
     - this run
   * - WNS func (ps)
     - -1,550 (scan_out), -361 otherwise
     - -1,144.1
   * - TNS func (ps)
     - -14,200
     - -41,142.5
   * - WNS shift (ps)
     - not timed
     - -16.3
   * - hold func and shift (ps)
     - not timed
     - -3.3
   * - row cells, tiles and taps apart
     - 12,702
     - 22,812 (SLVT 18.0%)

Worst endpoints (75 in all)::

  u_link_0to1.credit_stage2  from u_cfg_pipe_0.stage4[45]  -1144.1 ps  29 um
  u_link_0to1.valid_stage2   from u_cfg_pipe_0.stage4[45]  -1032.2 ps  245 um
  scan_out[7]                from u_tile_1 scan_out          -697.8 ps  243 um
  u_tile_1/scan_in           from u_tile_3 scan_out          -682.2 ps  401 um
  u_cfg_pipe_7.stage1        from u_cfg_cdc.shadow_value      -422.0 ps  420 um

Diagnosis:

* Most misses are the synchronized reset (bit 45 of the last cfg_pipe stage)
  driving the valid and credit-valid registers of the link pipes. A link
  pipe takes its reset from the sender's slot, but its second stages sit
  beside the receiver, up to 400 um away over a tile, where no repeater can
  stand. The fix is a reset register for each link end, fed from the stage
  beside it, so that no reset net crosses a tile.
* The tile scan chains hop from slot s to slot s+2 over a tile (400 um) and
  leave slot 1 for the west edge. In functional mode the SI checks keep these
  paths timed at 709 ps. They need repeaters in the channel they pass, or a
  scan register in that channel.
* The cfg_cdc shadows reach the first cfg_pipe stage of slot 7, which sits
  two tiles away.

The stage passes because signoff/pending lists the row's setup miss. Not run:
clock tree, routing and the row's sign-off beyond --early.

A rerun from commit c233f37 placed the ``noc_clk`` pin on the west edge (the
floorplan had put it under the last tile's clock pin, because the net has one
row port). The row then read WNS -833.7 ps and TNS -43,624.5 ps in func, with
22,807 cells of its own; the causes above are unchanged.
