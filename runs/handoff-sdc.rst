Hand-off constraints
====================

The project's constraints pick their mode from ``SIGNOFF_MODE`` and take the
port budgets from a procedure file of the sign-off command, which counts each
budget from a register clock pin near the mean clock arrival. An
integration team has neither. ``make handoff-sdc`` therefore writes one SDC
for each level and mode from the routed database (``zeb_tile_func.sdc``,
``zeb_tile_shift.sdc``, ``zeb_column_func.sdc``, ``zeb_column_shift.sdc``):
the router reads the layout with its parasitics and both corners' libraries,
reads the constraints in that mode behind the built clock tree, and writes
them back as it holds them, with resolved numbers and object names and no
``source`` line or variable. ``make check-handoff-sdc`` then times every
file against the source constraints in plain OpenROAD sessions that hold
only the hand-off views (the kit's Liberty of one corner, the tile's Liberty
for the column, the routed netlist and its SPEF).

Run
---

Commit 415de42 on the layouts signed off at commit e318ca8, ``make
check-handoff-sdc``: 8 passed, 0 failed, in 42.5 minutes. Setup and hold in
ps, hand-off file against source constraints. The shift is how much later
(late, early) the hand-off file's reference pin is clocked than the pin that
the budget procedures pick in that corner's own session.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup
     - hold
     - reference pin shift
   * - tile
     - func
     - SS
     - 15.5623 / 15.5623
     - 13.2465 / 13.8373
     - +0.534, -0.591
   * - tile
     - shift
     - SS
     - 3313.8865 / 3307.6959
     - 13.2465 / 12.6808
     - +6.191, +0.566
   * - tile
     - func
     - FF
     - 117.7364 / 117.4797
     - 6.3147 / 5.9593
     - +0.257, +0.355
   * - tile
     - shift
     - FF
     - 3386.1045 / 3382.8493
     - 6.3147 / 5.2215
     - +3.256, +1.093
   * - column
     - func
     - SS
     - 11.4460 / 11.4460
     - 25.9720 / 25.9720
     - clk_fabric -0.997, -0.682, clk_core -0.037, +0.005
   * - column
     - shift
     - SS
     - 3825.2104 / 3825.2468
     - 25.9720 / 25.9720
     - as func SS
   * - column
     - func
     - FF
     - 163.6671 / 163.6671
     - 10.0690 / 10.0690
     - clk_fabric +1.123, +0.692, clk_core -0.229, +0.240
   * - column
     - shift
     - FF
     - 3898.3332 / 3898.5624
     - 10.0690 / 10.0690
     - as func FF

With the source's own reference pins put into the hand-off file, every
figure agrees to 0.0000 ps: the worst setup and hold, each port's setup and
hold slack and each endpoint's slack (71,783 figures at the tile, 64,039 at
the column). The figures as written differ only by the shift of the
reference pin. One file per mode cannot hold the pin that each corner's
session picks, because the picks differ between corners (at the tile
``u_match.match_select[29]`` at SS and ``u_weight_buffer.g_entry[6].word[243]``
at FF in sign-off), so the writer loads both corners and the budget procedures take
the register nearest the mean at both. The check passes a file when each
figure lies within 0.1 ps plus the measured shift of the source, and the
shift within 0.3% of the period.

Findings
--------

* The writer's first tile pick was a register behind a clock gate. With
  ``scan_en`` held at 1 by case analysis, OpenROAD turns off the rising arc
  of the kit's clock gate, so that register got no clock in shift mode and
  every tile port delay of the shift file was dropped. The router's own
  timer keeps the arc. The writer now replaces a gated pick with the
  ungated register whose arrivals are nearest (``weight_data[247]``, within
  0.33 ps), and the check fails a reference pin that gets no rising clock.
* The same arc leaves the tile's gated registers untimed in shift mode in
  any plain OpenROAD session: 19,343 endpoints are timed there against
  69,587 in func mode. The sign-off command's shift sessions time all of
  them. An integration team that times the shift mode in OpenROAD sees the
  same gap, and ``doc/integration.rst`` says so.
* ``write_sdc`` names the slow library in every ``set_driving_cell``, which
  does not read at FF. The writer takes the library name out, so each corner
  takes the buffer from its own library. The SRAM derate lines appear once
  for each corner's library, which is harmless.

Checked on bad input: a hand-off file with one input delay 1 ps larger
fails (``port bc_in_data[5] setup differs by 1.0000 ps``), one with a
``source`` line fails (``does not stand alone: line 6 sources a file``), and
the earlier file with the gated reference pin fails (``the reference pin of
clk_core gets no rising clock``). The TT corner and timers other than
OpenROAD were not tried.
