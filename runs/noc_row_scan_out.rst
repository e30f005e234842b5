Row scan outputs in functional mode
===================================

A trial of the row flow through placement on the first row constraints failed
at -1,728 ps. The worst path ran from ``u_tile_7/noc_clk`` through the tile's
``scan_out[4]`` and 20 repair buffers to the row port ``scan_out[4]``::

  200.49  200.49 v u_tile_7/scan_out[4] (noc_tile)
  ...
    7.59 2112.24 v scan_out[4] (out)
        -1728.24   slack (VIOLATED)

Chains 0 to 7 pass the tiles from west to east, and the row's scan ports are
at the west end, so the last tile's output crosses the whole row, about
1.6 mm. The path is only sampled in shift mode. The functional constraints
now give ``scan_out[0]`` to ``scan_out[7]`` four noc_clk cycles for setup,
with the hold check of one cycle.

.. list-table::
   :header-rows: 1

   * - row constraints
     - worst setup slack after row placement
     - worst path
   * - scan_out timed in one cycle
     - -1,728.2 ps
     - ``u_tile_7`` to ``scan_out[4]``
   * - scan_out[0..7] in four cycles
     - -145.4 ps
     - ``u_cfg_pipe_4.stage4[45]`` to ``u_tile_4/noc_rst_n``

The remaining miss is the reset and configuration input of a tile, which its
view requires 80 ps after the clock. The last ``cfg_pipe`` stage must be
placed beside its tile's west edge for that to hold. The crossing paths of
``cfg_cdc`` met their 709 ps bound with 60 ps to spare.
