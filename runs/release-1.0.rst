Release 1.0
===========

Release 1.0 is commit 415de42, built and signed off from a fresh clone
with an empty home folder by ``make release SIGNOFF_THREADS=12`` on 15
cores, started at 20:12 UTC on 2026-12-23. Both levels rebuilt to the same
layouts as the ones signed off before (tile DEF MD5 574901f7..., column DEF
MD5 709b356c...).

Sign-off
--------

The tile's run at the release bars (``signoff run signoff/zeb_tile.toml
--release``, 63 minutes, beside the column's layout flow and the hand-off
SDC check)::

  PASS  slack        30 of 30 items passed
  PASS  electrical   13 of 13 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        1 of 1 items passed
  PASS  record       20 of 20 items passed
  figures: bench_bound_pct=73.6 bench_t0_cycles=48 synth_cells=37803 die_area_um2=14416
           setup_slack_ns=0.019058 hold_slack_ns=0.00624
  SIGNOFF PASS zeb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The column's run at the release bars (``signoff run signoff/zeb_column.toml
--release``, 85 minutes at 14 threads, alone)::

  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        2 of 2 items passed
  PASS  record       20 of 20 items passed
  figures: bench_bound_pct=73.6 synth_cells=48350 die_area_um2=2.4161e+05 power_mw=307.74
           setup_slack_ns=0.00729 hold_slack_ns=0.009225
  SIGNOFF PASS zeb_column: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's scripts
---------------------

Run on the release build. The release recipe at 415de42 did not make the
column's placed DEF, which the target checks read, so its last step was run
again at commit d561d31, which changes only that dependency of ``make
own-checks``.

::

  SCAN SHIFT PASS   (tile: 8 chains of 2,145 or 2,146 flops, 256 bits end to end)
  SCAN SHIFT PASS   (column: 8 chains of 18,338 to 18,432 flops and chain 8 of 2,252)
  reset_xcheck: PASS rtl, PASS netlist
  flat_timing: ss func: all 14 checks passed
  flat_timing: ff func: all 14 checks passed
  flat_timing: ff shift: all 4 checks passed
  clock_skew: PASS skew: 106.9 ps over 147091 sinks, limit 120 ps (SS), 63.6 ps (FF)
  clock_skew: PASS insertion: 609.2 ps, limit 650 ps (SS), 380.4 ps (FF)
  test_checks: 6 passed, 0 failed
  check_handoff_sdc: 8 passed, 0 failed

Tile array requirements
-----------------------

Requirement 1, every north pin on its south counterpart's track, from the
routed tile of the release build::

  test_checks:   PASS pins_aligned: 416 pairs, each on one track of its layer at the north and south edges

Requirement 2, flat setup and hold on every tile-to-tile and column-to-tile
path, from the routed column with the tile's netlist and parasitics read in
at each instance (``make flat-timing``)::

  SS  broadcast_hop    setup 256.2 ps, hold 128.3 ps over 1855 endpoints
  SS  drain_hop        setup 321.9 ps, hold 129.2 ps over 903 endpoints
  SS  drain_credit_hop setup 389.5 ps, hold 127.9 ps over 7 endpoints
  SS  credit_chain     setup 234.7 ps, hold 152.8 ps over 49 endpoints
  SS  done_chain       setup 244.7 ps, hold 161.7 ps over 42 endpoints
  SS  column_to_tile   setup 30.6 ps,  hold 99.7 ps over 2338 endpoints
  SS  tile_to_column   setup 150.6 ps, hold 107.5 ps over 540 endpoints
  FF  broadcast_hop    setup 431.2 ps, hold 66.3 ps
  FF  column_to_tile   setup 301.2 ps, hold 46.7 ps
  FF  tile_to_column   setup 382.9 ps, hold 42.2 ps
  flat_timing: ss func: all 14 checks passed
  flat_timing: ff func: all 14 checks passed

Every check passes with no failing endpoint.

Hand-off
--------

``build/handoff`` holds 17 files. Their list with sizes and SHA-256 is
``runs/release-handoff.rst``, which ``make handoff-list`` wrote from that
folder.

Estimates and what was not run
------------------------------

The SRAM figures rest on the kit's typical-only ``fakeram_256x128`` model
and are estimates: its timing, taken at every corner with a 10% derate, its
power at 2.5 mW a macro, and the IR drop that follows. 427 of the 2,224
SRAM input pins see more slew at SS than that model covers (227 ps), so
their setup and hold times come from the edge of its table
(``runs/column-write-data.rst``). Power comes from a simulation without
cell delays. Not run: the TT corner of the hand-off SDC check, any timer
other than OpenROAD for the hand-off SDCs, and metal fill.

The layouts and the tile's sign-off took 67 minutes from the start, the
column's sign-off 85 more, so both levels were signed off 2 hours 32 minutes
after the start. The project's scripts ran beside the tile's sign-off on
the same build (7 minutes, and the target checks again after the DEF fix).
The release recipe's own last step, which runs the same scripts and the
hand-off again, had not finished when these records were written, so its
lines are not in this record.
