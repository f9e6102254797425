Tile sign-off
=============

``signoff run signoff/zeb_tile.toml`` (run ``zeb_tile_full2``) on the tile
of commit 2bc80dc, rebuilt from RTL to GDS with ``make tile-final
tile-views``. It took 61 minutes at 8 cores. 25 checks passed, and two
failed: ``gatesim`` and ``record``.

::

  PASS  placement    4 of 4 items passed
  PASS  structure    6 of 6 items passed
  PASS  crossings    3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  equiv        5 of 5 items passed
  PASS  coverage     3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        30 of 30 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  gatesim      0 of 24 items passed
  PASS  clocks       10 of 10 items passed
  PASS  sdc          20 of 20 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  ERROR record       runs/signoff.csv has no row for zeb_tile
  SIGNOFF FAIL zeb_tile (not signed off): 25 passed; failed: gatesim, record

=============================== ============ =======================
figure                          measured     target
=============================== ============ =======================
setup slack, func, SS           +19.1 ps     0 at 709 ps
hold slack, func, FF            +6.2 ps      0
clock skew / insertion at SS    18 / 255 ps  column limits, flat
utilization                     69.0%        68%
cell area                       9,685 um2
IR drop                         0.23%        1.0% (tile share)
power at the workload           18.5 mW
router violations, DRC          0, 0
=============================== ============ =======================

Every ``gatesim`` item fails the same way, from every random start and from
all ones, at the first edge::

  %Error: zeb_feeder.sv:246: Assertion failed in zeb_column_tb.dut.u_feeder0

The netlist of the tile is not at fault. The column's RTL around it holds
concurrent assertions on state, disabled while a unit's reset is not 0. In
a random start a unit's reset register can start at 0 before the reset pin
has passed the reset synchronizers, so the assertion judges random state.
The bench now switches assertion checking off at time 0 and on at the first
``clk_fabric`` edge with ``fill_ready`` high after the power-up reset. Run
again alone on the same layout (``signoff run signoff/zeb_tile.toml --only
gatesim``, run ``gatesim_h14``, commit after a40d78a), ``gatesim`` passed
all 24 items: 96 runs on the synthesized and the final netlist, from three
random starts and from all ones. A scratch copy of the RTL with one
invariant inverted still failed every run.

``record`` needs a row of the tile's main figures in ``runs/signoff.csv``.
A run of the figure checks with ``--record`` on the same layout
(``zeb_tile_record``: size, placement, slack, power and ir, all passing)
wrote that row: 37,803 cells at synthesis, 9,685 um2 of cells, 18.5 mW,
setup +19.1 ps and hold +6.2 ps.

Whole run that passes
---------------------

``signoff run signoff/zeb_tile.toml -j 4`` (run ``zeb_tile_signoff``) at
commit 9efde3b, on the tile rebuilt from RTL to GDS with ``make tile-final
tile-views`` at commit 604d60b. The tile's RTL, constraints and layout
scripts are the same at both commits. It took 33 minutes and ended with
SIGNOFF PASS. A first whole run at d582c74 had passed every check but
``record``, which found ten figures missing from ``runs/signoff.csv`` (the
bench, wire length and constraint counts). Runs with ``--record`` of the
bench, routing, constraint and exception checks wrote them, and the table
was committed before this run.

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   macros       the layout holds no macro
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  PASS  design       14 of 14 items passed
  PASS  equiv        5 of 5 items passed
  PASS  lvs          7 of 7 items passed
  PASS  crossings    3 of 3 items passed
  PASS  grid         7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  corners      11 of 11 items passed
  PASS  slack        30 of 30 items passed
  PASS  coverage     3 of 3 items passed
  PASS  bench        15 of 15 items passed
  PASS  rtl          6 of 6 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       10 of 10 items passed
  PASS  sdc          20 of 20 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed
  SIGNOFF PASS zeb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its figures equal those recorded from the earlier run: setup +19.1 ps at SS, hold
+6.2 ps at FF, 37,803 cells at synthesis, 9,685 um2 of cells and 18.5 mW.

Whole run on a rebuilt machine
------------------------------

``signoff run signoff/zeb_tile.toml -j 12`` (run ``zeb_tile_signoff_2``) at
commit 7570384, after ``make tile column`` had rebuilt both levels from a
clean checkout on a new machine in 17 minutes. The tile's final DEF has the
same checksum as before (``574901f7``), and its GDS differs only in its
time stamp, so the tile needed a run of its own on these GDS bytes before
the column could be judged. It took 59 minutes and ended with SIGNOFF PASS,
with every figure equal to the recorded ones::

  PASS  mutants      2 of 2 items passed, 1189 s
          note: survivor 12 (all): rtl/tile/zeb_tile_drain.sv:50: u_drain.tile_index[1] stuck at 0 in 'tile_index == 3'd7', in the logic of u_drain.bottom
  PASS  gatesim      24 of 24 items passed, 2100 s
  PASS  ir           2 of 2 items passed, 3559 s
  PASS  record       20 of 20 items passed, 0 s
  figures: synth_cells=37803 cell_area_um2=9685.1 power_mw=18.515 setup_slack_ns=0.019058 hold_slack_ns=0.00624
  SIGNOFF PASS zeb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The mutant check drew one survivor of 30, which the testbench record
explains: it changes no pin of the tile where it stands.
