Flow parasitics against sign-off's
==================================

Every clock budget of release 1.0 rested on the flow's extraction, and the
flow read the row's tree much earlier than sign-off did. On the routed row of
release 1.0 (the build of 6bf7807, byte-identical to the release build):

.. list-table::
   :header-rows: 1

   * - figure at SS
     - flow's ``final.spef``
     - sign-off's ``SS.spef``
   * - tile clock pins, nominal, earliest / mean / latest
     - 578.5 / 594.3 / 613.3 ps
     - 702.2 / 721.4 / 745.8 ps
   * - T
     - 771.7 ps
     - 900.7 ps
   * - stage ``noc_clk_trunk_0`` to ``_1``, late
     - 77.6 ps, slew 168.2 ps at ``noc_clk_trunk_1/A``
     - 92.9 ps, slew 215.8 ps
   * - ``noc_clk_trunk_1_net``
     - 61 resistors, none over 49.2 ohm
     - 16 resistors, one of 2,264 ohm

Cause
-----

Both extractions use the kit's rules and agree on each net's totals (2.75 kohm
and 41 fF on ``noc_clk_trunk_1_net``). The router's extraction splits a wire
into resistors of at most 50 ohm. Sign-off's keeps each straight piece of
metal whole, so a 190 um run of M6 between two repeaters is one resistor with
its capacitance at both ends. That network hands the next repeater a slower
edge, and each trunk stage reads about 15 ps more. The tile's own tree has no
long wire, and its clock pins agreed within 1.7 ps.

Neither extraction is wrong by the kit's rules. Sign-off decides, so the design
now closes against its figures, and no pending row was needed for the
extractor.

Fix
---

Every routed layout is now extracted from its DEF by the open layout tool, the
way sign-off does it, with the kit's rules and the via resistances of the
platform's RC script (``flow/extract.tcl``, called by ``extract_spef``). This
covers the routed tile and row, both ECOs, the tile's and the row's views, and
the tile's figures. On the release layout it gave a SPEF equal to sign-off's
line for line, apart from the header. The router's own extraction could not be
made to agree: at ``-max_res 1e6`` it merged each net into one resistor
(tools notes, section Extraction).

Check
-----

``make parasitics-check`` times each level twice, once on the flow's final
SPEF and once on sign-off's, and the own checks compare them: the late arrival
at SS at every clock sink, and the stage delay at every sink of a data net whose
pins span 100 um (row) or 50 um (tile). The tolerance is 1 ps at a clock
sink, and 2 ps or 1% of sign-off's value, whichever is larger, at a data sink
(plan, section Parasitics). The runs below were judged at 2 ps or 1% for both.

.. list-table::
   :header-rows: 1

   * - input
     - clock sinks over the tolerance
     - data sinks over the tolerance
   * - row of release 1.0, router's extraction against sign-off's
     - 6,424 of 6,584, worst -155.8 ps
     - 1,606 of 3,588, worst +22.4 ps
   * - the same layout, new extraction against sign-off's
     - 0 of 6,584
     - 0 of 3,588
   * - tile of release 1.0, router's extraction against sign-off's
     - 0 of 12,929, worst +1.7 ps
     - 30 of 37 (over 100 um), worst +7.4 ps

The first line is the check seen failing. The tile's sample at 100 um had only
37 sinks, so the tile samples nets of 50 um and more.

Not done
--------

- Only SS is compared. Sign-off writes the same SPEF for every corner, so the
  other corners differ only by their Liberty.
- Crosstalk is not timed by either side.
