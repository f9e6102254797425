Release 1.0
===========

Release 1.0 is commit f88d7a5, built and signed off from a fresh clone with
an empty home folder by one command, ``make release SIGNOFF_THREADS=8``, on
15 cores. It started at 04:57 UTC on 2026-12-24 and passed at 06:46, after
1 hour 49 minutes. The tile rebuilt to the same layout as before (DEF MD5
574901f7...), and the column to the layout of attempt C3 in
``runs/column-sram-slew.rst`` (DEF MD5 911655a4...).

Sign-off
--------

The tile's run at the release bars (``signoff run signoff/zeb_tile.toml
--release``, 43 minutes at 8 threads, beside the column's layout flow and
the hand-off SDC check)::

  figures: bench_bound_pct=73.6 bench_t0_cycles=48 synth_cells=37803 die_area_um2=14416
           cell_area_um2=9685.1 power_mw=18.515 setup_slack_ns=0.019058 hold_slack_ns=0.00624
  SIGNOFF PASS zeb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The column's run at the release bars (``signoff run signoff/zeb_column.toml
--release``, 61 minutes at 14 threads, alone)::

  PASS  slack        36 of 36 items passed, 771 s
  PASS  electrical   13 of 13 items passed, 764 s
  PASS  ir           2 of 2 items passed, 1957 s
  PASS  routing      6 of 6 items passed, 3086 s
  PASS  drc          3 of 3 items passed, 3637 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  figures: bench_bound_pct=73.6 synth_cells=48350 die_area_um2=2.4161e+05 cell_area_um2=10725
           power_mw=308.15 setup_slack_ns=0.03068 hold_slack_ns=0.009262
  SIGNOFF PASS zeb_column: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record compared the column's figures with ``runs/signoff.csv`` as renewed
for this layout at commit eeaada4, from its timing alone. Cell area
(10,725 against 10,577 um2), wire length and power lie within the 2% of the
record that was written on the earlier layout. The static IR drop of the
column's top level is 1.34% on VSS and 0.94% on VDD, against 0.93% and
0.80% before, under the level's 2.0%. The worst VSS drop lies in the gap
between the tiles and the SRAMs at mid-height, where the write data
registers and their new strong buffers sit.

The project's scripts
---------------------

The last step of the same command, on the release build::

  SCAN SHIFT PASS   (tile: 8 chains of 2,145 or 2,146 flops, 256 bits end to end)
  SCAN SHIFT PASS   (column: 8 chains of 18,338 to 18,432 flops and chain 8 of 2,252)
  reset_xcheck: PASS rtl in 0 s
  reset_xcheck: PASS netlist in 1 s
  flat_timing: ss func: all 15 checks passed
  flat_timing: ff func: all 15 checks passed
  flat_timing: ff shift: all 4 checks passed
  clock_skew: PASS skew: 67.7 ps over 147091 sinks, limit 120 ps (SS), 40.3 ps (FF)
  clock_skew: PASS insertion: 582.7 ps at u_bank_value6.u_macro/clk, limit 650 ps (SS), 368.4 ps (FF)
  test_checks: 6 passed, 0 failed
  check_handoff_sdc: 8 passed, 0 failed

The SRAM inputs against the SRAM model's slew range, in the flat sessions::

  flat_timing: PASS sram_input_slew: worst 188.4 ps at u_bank_value4.u_macro/wd_in[72], 0 of 2208 SRAM inputs over the model's 227 ps
  flat_timing: PASS sram_input_slew: worst 162.7 ps at u_bank_value3.u_macro/wd_in[21], 0 of 2208 SRAM inputs over the model's 227 ps

The target checks on the routed column::

  test_checks:   PASS utilization: 62.8% (target 62%, band 58% to 66%)
  test_checks:   PASS keepout: 30 x 40 um at (219.75, 0.0), placement and M1 to M7 blockages, no instance or wire inside
  test_checks:   PASS slvt_share: 24.1% of cells (17538 of 72664), limit 32%
  test_checks:   PASS hold_area: 1.29% of cell area (1905 cells named hold<n> by the repair step, 138.1 of 10725.1 um2), limit 7%
  test_checks:   PASS channels: 7 channels of 6.640 to 6.640 um between u_tile0 and u_tile7, limit 8 um

Tile array requirements
-----------------------

Requirement 1, every north pin on its south counterpart's track, from the
routed tile of the release build::

  test_checks:   PASS pins_aligned: 416 pairs, each on one track of its layer at the north and south edges

Requirement 2, flat setup and hold on every tile-to-tile and column-to-tile
path, from the routed column with the tile's netlist and parasitics read in
at each instance (``make flat-timing``)::

  SS  broadcast_hop    setup 254.5 ps, hold 130.6 ps over 1855 endpoints
  SS  drain_hop        setup 324.2 ps, hold 127.5 ps over 903 endpoints
  SS  drain_credit_hop setup 387.8 ps, hold 130.2 ps over 7 endpoints
  SS  credit_chain     setup 237.0 ps, hold 151.1 ps over 49 endpoints
  SS  done_chain       setup 247.0 ps, hold 160.0 ps over 42 endpoints
  SS  column_to_tile   setup 76.2 ps,  hold 97.2 ps over 2338 endpoints
  SS  tile_to_column   setup 104.5 ps, hold 121.2 ps over 540 endpoints
  FF  broadcast_hop    setup 431.6 ps, hold 66.2 ps
  FF  drain_hop        setup 479.5 ps, hold 54.3 ps
  FF  column_to_tile   setup 310.5 ps, hold 44.6 ps
  FF  tile_to_column   setup 348.1 ps, hold 57.8 ps
  FF  scan_hop (shift) setup 9791.9 ps, hold 54.1 ps over 56 endpoints

Every check passes with no failing endpoint.

Hand-off
--------

``build/handoff`` holds 17 files. Their list with sizes and SHA-256 is
``runs/release-handoff.rst``, which ``make handoff-list`` wrote from that
folder in the same command.

Earlier release runs
--------------------

The same command at commit fd36c4f, from a fresh clone with an empty home
folder at 02:50 UTC on the same day, passed end to end in 1 hour 40 minutes
on the layouts signed off at commit e318ca8 (tile DEF MD5 574901f7...,
column DEF MD5 709b356c...): SIGNOFF PASS ``zeb_tile`` (28 passed) and
SIGNOFF PASS ``zeb_column`` (30 passed, setup +7.3 ps, hold +9.2 ps), every
project script and 8 of 8 hand-off SDC checks. Its flat skew was 106.9 ps
and its insertion delay 609.2 ps at SS. Its column drove 400 of the 2,208
SRAM inputs beyond the SRAM model's slew range, which the check
``sram_input_slew``, added after that run, fails. The change of
``runs/column-sram-slew.rst`` followed, and this release replaced it.

A run at commit 415de42 on the previous day signed off both levels at the
release bars on the same layouts, but its target checks needed the
dependency fix of commit d561d31, so it was not one command end to end.

Estimates and what was not run
------------------------------

The SRAM figures rest on the kit's typical-only ``fakeram_256x128`` model
and are estimates: its timing, taken at every corner with a 10% derate, its
power at 2.5 mW a macro, and the IR drop that follows. Its setup and hold
tables are the same at every input slew. Power comes from a simulation
without cell delays. Not run: the TT corner of the hand-off SDC check, any
timer other than OpenROAD for the hand-off SDCs, and metal fill.

The layouts and the tile's sign-off took 46 minutes from the start, the
column's sign-off 61 more, and the project's scripts, the hand-off and its
list 2 more.
