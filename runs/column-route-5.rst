Column route 5
==============

The column of commit 44e1560, on the tile views of commit 604d60b (the
tile is unchanged since). Column route 4 met every sign-off check, but the
project's flat clock check found an insertion delay of 673.0 ps at SS
against the 650 ps limit, on 2,363 sinks of the middle row tree. This run
changes only the clock tree, from the placed column of route 4, and meets
the limit with 40.8 ps to spare.

Causes
------

The middle row tree (row 4, 2,363 sinks) came out six levels deep where the
other rows have four, 224 to 239 ps of latency below its tap against 143 to
163 ps for the others. The tree builder reported that it had built a tree up
to 44 ps later than it could, because paths into a later tree would miss
hold: by default it delays a tree to spare hold buffers.

Below that, every sink waits for the trunk. In LVT BUFx16f the port to the
tile clock pins took some 340 ps at SS, over half of the limit, and the
tiles' own trees (about 255 ps) put the tile registers at 608.5 to 633.1 ps,
17 ps under the limit. Any column tree later than the tiles' latest had
little room.

Changes
-------

- The tree builder builds every row tree as early as it can
  (``tools/cts_settings.tcl``), and hold repair after the tree mends the
  paths instead. Row 4 then had 148 to 163 ps below its tap.
- The column trunk, spine, tile branches and row branches are SLVT BUFx16f.
  The tiles' target at placement moved from 567.0 to 518.5 ps.
- A row whose registers clock over 20 ps before the tiles gets up to two
  buffers ahead of its tap. The south row, which takes the two sparse rows
  below it, got two.
- Each SRAM clock chain now starts at the nearest tree or row trunk net
  whose arrival, with 45 ps for each buffer of the chain, still comes before
  the registers; early chains are then delayed to within 20 ps of them
  (30 ps before). With the nearest net that arrived 90 ps early, as before,
  the last value bank hung on four buffers from the south row and clocked
  88 ps after the registers' mean at placement.

Trials
------

Each from the placed column of route 4, to GDS; clock figures from the
project's flat clock check at SS.

================  =========================================  ==========  ========  ==========
trial             change                                     insertion   skew      flow WNS
================  =========================================  ==========  ========  ==========
early trees       trees as early as they can be              675.6 ps    112.4 ps  -6.4 ps
SLVT trunk        and SLVT trunk, SRAM chains by due time    606.9 ps    117.8 ps  +37.7 ps
route 5           and row trims, SRAMs within 20 ps          609.2 ps    106.9 ps  +5.7 ps
all gains         route 5 and the router's repair of any     \-          \-        +5.7 ps
                  gain after routing
================  =========================================  ==========  ========  ==========

The first trial moved the latest sink to the last value bank (675.6 ps),
whose chain had grown to four buffers. The second left the south row 30 to
40 ps before the others and the skew 2.2 ps under its limit; its early
launch had also helped the crossbar paths that start there, which is why
its flow slack was higher. Route 5 spends that on skew margin. The router's
repair of any gain after routing changed nothing and was dropped.

Results
-------

Sign-off (``signoff run signoff/zeb_column.toml``, slack and electrical on
a trial build of the same content, whose final DEF has the same checksum
as the build of commit 44e1560)::

  PASS  electrical   13 of 13 items passed, 314 s
  PASS  slack        36 of 36 items passed, 316 s
  figures: period_ns=0.709 setup_slack_ns=0.00729 hold_slack_ns=0.009225

Project scripts (``make own-checks``) at commit 44e1560::

  clock_skew: ss func/tile: 137320 sinks, 551.3 to 579.7 ps
  clock_skew: ss func/column: 9755 sinks, 536.8 to 609.2 ps
  clock_skew: ss func/sram: 16 sinks, 502.3 to 540.0 ps
  clock_skew: PASS skew: 106.9 ps over 147091 sinks, limit 120 ps
  clock_skew: PASS insertion: 609.2 ps at u_broadcast_head.bc_data[102]$_DFF_P_/CLK, limit 650 ps, 0 sinks over it
  clock_skew: PASS skew: 63.6 ps over 147091 sinks, limit 120 ps        (FF)
  clock_skew: PASS insertion: 380.4 ps at u_broadcast_head.bc_data[102]$_DFF_P_/CLK, limit 650 ps, 0 sinks over it   (FF)
  flat_timing: ss func: all 14 checks passed     worst setup +30.6 ps (column_to_tile)
  flat_timing: ff func: all 14 checks passed     worst hold +42.2 ps (tile_to_column)
  flat_timing: ff shift: all 4 checks passed
  SCAN SHIFT PASS (tile, 8 chains; column, 9 chains)
  RESET XCHECK PASS
  check_cells: slvt_share 23.5%, hold_area 1.23%; utilization 62.8%, channels 6.640 um

========================================  ==================  ==================
quantity                                  route 4 (e4ec593)   route 5 (44e1560)
========================================  ==================  ==================
flat insertion at SS                      673.0 ps            609.2 ps
flat skew at SS / FF                      107.1 / 62.8 ps     106.9 / 63.6 ps
flow final WNS                            +40.0 ps            +5.7 ps
sign-off setup at SS / hold at FF         +16.5 / +5.6 ps     +7.3 / +9.2 ps
flat worst setup at SS / hold at FF       +64.6 / +38.9 ps    +30.6 / +42.2 ps
hold buffers at the tree step             not read            695
global route, edges over adjusted         202                 194 (0 over real)
SLVT share of cells                       21.9%               23.5%
========================================  ==================  ==================

The latest sinks are now the broadcast head's data registers, which clock
one buffer late on purpose (route 4). The earliest is the last value bank's
clock pin.

Whole sign-off
--------------

``signoff run signoff/zeb_column.toml -j 12 --record`` (run
``zeb_column_signoff``) at commit 7570384, after the tile's own whole run
(``zeb_tile_signoff_2``) on the same GDS bytes. Both levels had been
rebuilt from a clean checkout with ``make tile column``, and the column's
final DEF has the checksum of route 5 (``709b356c``). It took 101 minutes, of
which DRC took the last 28, and ended with SIGNOFF PASS::

  PASS  gatesim      24 of 24 items passed, 975 s
  PASS  slack        36 of 36 items passed, 1068 s
          note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
          note: timed by the project's Liberty views as given, not flat: zeb_tile
  PASS  mutants      2 of 2 items passed, 1449 s
  PASS  power        4 of 4 items passed, 1570 s
          note: each zeb_tile counts with the 18.52 mW of its own run
  PASS  ir           2 of 2 items passed, 2630 s
  PASS  drc          3 of 3 items passed, 6057 s
  PASS  levels       1 of 1 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS zeb_column: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ===========================================
figure                          zeb_column_signoff
==============================  ===========================================
setup at SS, func               +7.29 ps, fill decoder to ``u_bank_index7``
hold at FF, func                +9.2 ps
IR drop, VDD / VSS              0.80% / 0.93% of 0.7 V (limit 2.0%)
power at the workload           307.7 mW, of which 252.9 mW in macros
mutants, all / control          30 of 30 / 20 of 20
==============================  ===========================================

Power and IR drop rest on the typical-only SRAM model at 2.5 mW a macro and
on each tile's power from its own run, so they are estimates. The earlier
whole runs on the route 5 layout failed only ``record``, whose rows for the
column were missing, and then only ``levels``, after the tile's GDS had been
written again with a new time stamp and no tile run had judged it.

A second whole run without ``--record`` (``zeb_column_signoff_2``, ``-j
14``, commit 27ce26f, same layouts) compared those figures and passed every
check, in 78 minutes::

  PASS  drc          3 of 3 items passed, 4636 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS zeb_column: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff SIGNOFF_THREADS=14`` at commit e318ca8 (run
``make-signoff-e318ca8``) then ran, as one command on the same layouts,
the tile's whole sign-off (51 minutes), the column's (69 minutes) and the
project's own scripts. Every part passed, and make ended with exit 0 after
126 minutes::

  SIGNOFF PASS zeb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  PASS  drc          3 of 3 items passed, 4098 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS zeb_column: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  scan_shift: PASS column: 9 chains shifted 256 bits end to end in 10 s
  RESET XCHECK PASS
  flat_timing: PASS column_to_tile setup: worst 30.6 ps over 2338 endpoints (0 failing)
  clock_skew: PASS skew: 106.9 ps over 147091 sinks, limit 120 ps
  clock_skew: PASS insertion: 609.2 ps at u_broadcast_head.bc_data[102]$_DFF_P_/CLK, limit 650 ps
  6 passed, 0 failed

The figures of both levels equal the recorded ones (setup +19.1 and +7.3 ps,
hold +6.2 and +9.2 ps, power 18.5 and 307.7 mW).
