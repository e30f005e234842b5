Tile synthesis and size trials
==============================

We synthesized ``noc_tile`` as soon as its RTL was complete, with the slow
Liberty of all three flavours, registers kept by name and polarity, and the
functional constraints (709 ps, 25 ps setup uncertainty, 5% derates, port
budgets). The depth trials use the same script with a parameter override of
``DATA_VC_DEPTH``.

.. list-table:: Synthesis at SS, first RTL drop
   :header-rows: 1

   * - DATA_VC_DEPTH
     - cells
     - registers
     - area (um2)
     - estimated miss of 709 ps
   * - 2
     - 24,062
     - 8,616
     - 4,246.9
     - 13 ps
   * - 5 (RTL default)
     - 31,876
     - 12,726
     - 5,928.8
     - 10 ps
   * - 6
     - 32,944
     - 14,096
     - 6,320.2
     - 22 ps

- The default depth gives 31,876 cells against the 41,000 of the plan. The
  flops (12,726) are about 40% of the cells, so the scan swap weighs more
  than the plan allowed for.
- The mix is 61.9% RVT, 25.5% SLVT and 12.6% LVT, inside the 35% SLVT cap.
- 210 clock gates of the RTL are kept as instantiated.
- The estimate's latest path ran from ``u_input_east.st_select`` through the
  crossbar to ``west_out_flit``, which is the switch traversal into the X
  output.

Later RTL drops of the local unit moved the default to 12,792 registers and
5,860.1 um2 (5,834.7 um2 from 09:01 on). Effort ``high`` gave the same
netlist as the default effort on that RTL, so the default stays.
