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

``make handoff`` builds every view from a clean checkout and copies them to
``build/handoff``, one folder a level, with a SHA-256 list of the files in
``SHA256SUMS``.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - level
     - view
     - contents
   * - ``zeb_column``
     - LEF
     - Abstract of the column: pins on the north edge, every layer from M1
       to M9 blocked over the die, power pins on M9.
   * - ``zeb_column``
     - Liberty, SS and FF
     - Timing model of the column in functional mode at SS (0.63 V, 100 C)
       and at FF, each written in a run of its own with the fill and result
       budgets of the constraints and no driving cell on the inputs.
   * - ``zeb_column``
     - GDS
     - Layout of the column with the tile layout merged in.
   * - ``zeb_column``
     - netlist, SPEF
     - Verilog of the column with its eight tile instances, and its
       extracted parasitics.
   * - ``zeb_column``
     - SDC, one per mode
     - ``zeb_column_func.sdc`` and ``zeb_column_shift.sdc``, written by the
       timer from the routed column after it read the project's constraints
       in that mode. Each holds the clocks, uncertainties, derates, case
       analysis, port delays, drivers, loads and path exceptions as resolved
       numbers and names, and reads with no other file and no variable.
   * - ``zeb_tile``
     - LEF, Liberty at SS, TT and FF, GDS, netlist, SPEF, SDC per mode
     - The views of the tile inside the column, for flat timing of the whole
       hierarchy. The SDC files are written like the column's.

To time the column in your own session, read the kit's Liberty of one
corner, the tile's Liberty of the same corner, the column netlist, its SPEF
and the SDC of the mode, and set the clocks propagated. The port delays are
counted from a register clock pin near the mean arrival of each clock inside
the column (``-reference_pin``), so they follow the column's own insertion
delay, and you budget the ports against the clock at the column's pin.
One file serves both corners, so its reference pin lies within about 1 ps
(6 ps in the tile's shift mode) of the one that each corner's own sign-off
session picks. Note that OpenROAD, with ``scan_en`` held at 1, turns off
the rising arc of the kit's clock gate, so in shift mode it leaves the
registers behind clock gates untimed (in each tile 19,343 endpoints are
timed in shift mode against 69,587 in functional mode). The sign-off command
times them.

The column's timing model leaves out the path exceptions that name
``-through`` or ``-to`` points, which are the bounds on the two FIFO
crossings, so its arcs are pessimistic there rather than optimistic. The
SRAM macro ``fakeram_256x128`` of the kit is an abstract with no layout,
so it appears in the GDS as an empty cell. Its power and timing figures are
estimates.

Placement
---------

The column is a tall rectangle of 249.75 x 967.41 um (3.9:1). Place it in
orientation R0 with its north edge against the NoC router, because every
port is on the north edge, on M5. The ports lie in three groups along that
edge, with x from the west edge:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - x (um)
     - ports
   * - 4.1 to 117.2
     - result stream (``result_valid``, ``result_ready``, ``result_data``),
       above the tile column
   * - 121.2 to 137.2
     - ``clk_fabric``, ``rst_fabric_n``, ``scan_in``, ``scan_en``,
       ``scan_out``, ``rst_core_n`` and ``clk_core``
   * - 141.2 to 220.8
     - fill stream (``fill_valid``, ``fill_ready``, ``fill_data``), above
       the feeder band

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
     - Rated period 709 ps (1.41 GHz). Outside a reset the period may be
       longer, or the clock may stop. In functional mode only the scan ports
       are timed to it, so its insertion delay inside the column needs no
       balancing with the SoC clock tree. The limit is 650 ps, and the
       routed column of release 1.2 (commit f419e41) reaches 582.9 ps at SS
       (run release-1.2).
   * - ``clk_fabric``
     - Rated period 1000 ps, asynchronous to ``clk_core``. Outside a reset
       the period may be longer, or the clock may stop. The fill and result
       streams are timed to it with 380 ps outside the column on each side.
   * - ``rst_core_n``, ``rst_fabric_n``
     - Active low, asserted asynchronously. Both clocks must run while either
       reset is asserted. A reset must stay asserted for at least 16 cycles
       of each clock. At power-up you must assert both resets together.

Release the resets in either order. The fill port opens on the first
``clk_fabric`` edge at which ``fill_ready`` is high after both have ended,
and the first beat it takes is a header. After power-up either reset may be
asserted alone, or while the other is asserted. Two resets that overlap by
at least four cycles of the slower clock leave the column as after both
together, with the compute logic reset, both FIFOs empty and a header as the
next beat. What each does at the ports is given in *Zeballos-CGRA
interface*, section Clocks, resets and modes.

Power
-----

The main grid of the column is on M8 and M9, and you connect the SoC grid to
it from above. The static IR drop within the column is at most 3% per rail,
shared as 1.0% in the tiles and 2.0% in the column's top level. The drop of
the SoC grid up to the column comes on top of that and is yours to budget.
Each of the 16 SRAMs is counted at 2.5 mW, an estimate. Under the sustained
workload the whole column draws 308.2 mW at the typical corner, of which the
eight tiles take 148 mW (sign-off run release-1.0 at commit f88d7a5).
The activity comes from a simulation without cell delays, so glitch power is
left out, and the SRAM share is the estimate above. The routed column drops
1.34% of the supply within its top level (VSS, 0.94% on VDD) and each tile
0.23% (the same run).

Scan
----

The column has nine scan chains on ``scan_in[8:0]`` and ``scan_out[8:0]``.
Chains 0 to 7 are clocked by ``clk_core`` and chain 8 by ``clk_fabric``, and
no chain mixes clocks. Shift runs at 100 MHz with both clocks at 10 ns and
``scan_en`` at 1. In functional mode you must hold ``scan_en`` at 0, and
``scan_out`` is then not specified.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - chain
     - clock
     - length (flops)
   * - 0
     - ``clk_core``
     - 18,338
   * - 1
     - ``clk_core``
     - 18,350
   * - 2
     - ``clk_core``
     - 18,367
   * - 3
     - ``clk_core``
     - 18,415
   * - 4
     - ``clk_core``
     - 18,410
   * - 5
     - ``clk_core``
     - 18,428
   * - 6
     - ``clk_core``
     - 18,422
   * - 7
     - ``clk_core``
     - 18,444
   * - 8
     - ``clk_fabric``
     - 2,253

Chains 0 to 7 hold 2,145 or 2,146 flops in each tile. The lengths are those
of release 1.2 (run eco-1.2), where the scan shift simulation passed a
pattern through every chain. The ECO's 102 new flops joined the chains of
their own clock, so chains 2 to 7 grew by 5 to 32 flops against release 1.0,
chain 8 by one and chains 0 and 1 not at all. Every chain differs from
release 1.1 in its length or its contents. One load of the longest chain
takes 18,444 shift cycles, 184.4 us at 100 MHz. Update your test patterns to
the new lengths and chain contents.

Release 1.2
-----------

Release 1.2 keeps the run status beat of release 1.1 and makes overlapping
resets end as both resets together: when the two overlap by at least four
cycles of the slower clock, the compute logic is reset, both FIFOs are empty
and the next beat is a header (*Zeballos-CGRA interface*, section Clocks,
resets and modes). Nothing else changes at the ports, and a driver written
for release 1.1 needs no change.

The column is again a functional ECO on the routed column of release 1.0,
now with both changes. Ports, pins, outline, the tile, the SRAMs, the power
grid and the clock roots did not change, and no release 1.0 cell moved.
Against release 1.1 these hand-off files changed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - change
   * - column GDS, netlist, SPEF
     - the patched column
   * - column Liberty, SS and FF
     - written again from the patched column; same pins, new arc values
   * - column SDC, func and shift
     - written again from the patched column and the same constraints
   * - column LEF
     - unchanged, byte for byte
   * - tile views
     - unchanged: the tile's files equal release 1.1's, and its GDS is built
       from the same layout, with new date records

The scan chains changed too (section Scan). Run release-1.2 compared the
two hand-offs (``runs/release-1.2.rst``).

Release 1.1
-----------

Release 1.1 adds the run status beat: set bit 48 of a run header and the run
ends with one extra beat on the result stream, carrying the run number, the
number of drained passes, the run's cycles on ``clk_core`` and a packet
error flag (*Zeballos-CGRA interface*, section Run status beat). A run with
that bit at 0 behaves exactly as in release 1.0, with the same beats and
cycle counts. A status run holds every later packet until its status beat
is in the result FIFO, so your driver sees at most one status beat waiting.

The change was made as a functional ECO on the routed column of release
1.0. Ports, pins, outline, the tile, the SRAMs, the power grid and the clock
roots did not change, and no release 1.0 cell moved. These hand-off files
changed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - change
   * - column GDS, netlist, SPEF
     - the patched column
   * - column Liberty, SS and FF
     - written again from the patched column; same pins, new arc values
   * - column SDC, func and shift
     - written again from the patched column and the same constraints
   * - column LEF
     - unchanged, byte for byte
   * - tile views
     - unchanged: the tile's files equal release 1.0's, its GDS apart from
       the time stamp

Run release-1.1 compared the two hand-offs (``runs/release-1.1.rst``).
The tile's GDS differs from release 1.0's in its 162 date records alone.

Estimates
---------

These figures rest on models that are not sign-off grade, and you should
treat them as estimates:

* The SRAM macro ``fakeram_256x128`` of the kit has a typical view only. Its
  timing is taken at every corner with a derate of 10%, its power is counted
  at 2.5 mW, and its IR drop follows from that figure.
* The SRAM model characterizes its input pins only up to a slew of 227 ps.
  The column's repair holds every SRAM input to that (worst 188.4 ps at SS,
  ``make flat-timing``), but the model's setup and hold times are the same
  at every slew of its table, so they do not follow the slew.
* Power comes from a simulation without cell delays, so glitch power is left
  out.
* The GDS holds the SRAMs as empty cells, because the kit's macro has no
  layout.
