Zeballos-CGRA integration notes
===============================

Zeballos-CGRA is the sparse INT8 compute column of the SoC, delivered as a
hard macro in ASAP7. The SoC carries four columns. Each column takes operands
and configuration on a 256-bit fill stream and returns INT32 results on a
128-bit result stream, both on ``clk_fabric``, and computes on ``clk_core``.
The ports and their behaviour are given in *Zeballos-CGRA interface*, and the
floorplan and clocking in *Zeballos-CGRA design plan*.

Hand-off views
--------------

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - level
     - view
     - contents
   * - ``zeb_tile``
     - LEF
     - Abstract of the tile, with pins and routing obstructions on M1 to M6.
   * - ``zeb_tile``
     - Liberty, SS and FF
     - Timing model of the tile at the SS corner (0.63 V, 100 C) and at FF.
   * - ``zeb_tile``
     - GDS
     - Layout of the tile.
   * - ``zeb_column``
     - GDS
     - Layout of the column with the tile layout merged in.
   * - ``zeb_column``
     - netlists
     - Verilog of the column with its eight tile instances, and of the tile.
   * - ``zeb_column``
     - SPEF
     - Extracted parasitics of the column and of the tile.
   * - ``zeb_column``
     - SDC
     - Constraints for the functional mode and the scan shift mode.

The SRAM macro ``fakeram_256x128`` of the kit is an abstract with no layout,
so it appears in the GDS as an empty cell. Its power and timing figures are
estimates.

Placement
---------

The column is a tall rectangle of about 222 x 860 um, an estimate until the
layout is final, and the GDS gives its outline. Place it with its north edge
against the NoC router, because all ports are on the north edge. The fill
pins lie over the east part of that edge and the result pins over the west
part.

The south-east corner holds a keep-out of 30 x 40 um (30 um along the south
edge, 40 um up the east edge) for the SoC's process and thermal monitor, which
sits at the hot spot of the die. The column places no cells there and routes
nothing on M1 to M7 over it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - signal
     - what you must supply
   * - ``clk_core``
     - 709 ps (1.41 GHz). In functional mode only the scan ports are timed
       to it, so its insertion delay inside the column needs no balancing
       with the SoC clock tree. The limit is 650 ps, and the routed column of
       commit 44e1560 reaches 609.2 ps at SS (run column-route-5).
   * - ``clk_fabric``
     - 1000 ps, asynchronous to ``clk_core``. The fill and result streams
       are timed to it with 380 ps outside the column on each side.
   * - ``rst_core_n``, ``rst_fabric_n``
     - Active low, asserted asynchronously. Both clocks must run while either
       reset is asserted. A reset must stay asserted for at least 16 cycles
       of each clock. At power-up you must assert both resets together.

After power-up either reset may be asserted alone. What each does at the
ports is given in *Zeballos-CGRA interface*, section Clocks, resets and
modes.

Power
-----

The main grid of the column is on M8 and M9, and you connect the SoC grid to
it from above. The static IR drop within the column is at most 3% per rail,
shared as 1.0% in the tiles and 2.0% in the column's top level. The drop of
the SoC grid up to the column comes on top of that and is yours to budget.
Each of the 16 SRAMs is counted at 2.5 mW, an estimate. The power of the whole
column under the sustained workload is to be measured.

Scan
----

The column has nine scan chains on ``scan_in[8:0]`` and ``scan_out[8:0]``.
Chains 0 to 7 are clocked by ``clk_core`` and chain 8 by ``clk_fabric``, and
no chain mixes clocks. Shift runs at 100 MHz with both clocks at 10 ns and
``scan_en`` at 1. In functional mode you must hold ``scan_en`` at 0, and
``scan_out`` is then not specified.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - chains
     - clock
     - length (flops)
   * - 0 to 7
     - ``clk_core``
     - to be measured
   * - 8
     - ``clk_fabric``
     - to be measured
