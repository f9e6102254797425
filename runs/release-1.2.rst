Release 1.2
===========

Release 1.2 is commit f419e41, built and signed off from a fresh clone with
an empty home folder by one command, ``make release SIGNOFF_THREADS=8``, on
15 cores. It started at 07:42 UTC on 2026-12-25 and passed at 08:51, after
1 hour 8 minutes. It rebuilt the tile to the layout of release 1.0 (DEF
SHA-256 0ad16f16...), the column of release 1.0 to the same layout as
before (633b0eec...), which is the start of the ECO, and the patched column
to the layout of run eco-1.2 (16e1506e...).

Sign-off
--------

The tile's run at the release bars (``signoff run signoff/zeb_tile.toml
--release``, at 8 threads, beside the ECO and the hand-off SDC check)::

  figures: bench_bound_pct=73.6 bench_t0_cycles=48 synth_cells=37803 die_area_um2=14416
           cell_area_um2=9685.1 power_mw=18.515 setup_slack_ns=0.019058 hold_slack_ns=0.00624
  SIGNOFF PASS zeb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The column's run at the release bars (``signoff run signoff/zeb_column.toml
--release``, 39 minutes at 14 threads, alone)::

  PASS  equiv        6 of 6 items passed, 135 s
  PASS  rtl          6 of 6 items passed, 220 s
  PASS  coverage     3 of 3 items passed, 222 s
  PASS  frozen       6 of 6 items passed, 311 s
  PASS  slack        36 of 36 items passed, 552 s
  PASS  mutants      2 of 2 items passed, 875 s
  PASS  ir           2 of 2 items passed, 1274 s
  PASS  drc          3 of 3 items passed, 2332 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  figures: bench_bound_pct=73.6 bench_t0_cycles=48 synth_cells=48944 die_area_um2=2.4161e+05
           cell_area_um2=10806 power_mw=308.55 setup_slack_ns=0.022838 hold_slack_ns=0.009262
  SIGNOFF PASS zeb_column: 31 passed; not applicable: antenna, rebuilt, faults

``equiv`` proved the patched netlist equal to the synthesized release 1.2
netlist, and ``rtl`` to the release 1.2 RTL. ``frozen`` held the ports,
pins, pin order, outline and placement of the routed release 1.0 column,
with the 1,741 removed dead gates listed in ``signoff/zeb_column.frozen.toml``:
2,810 cells added, 1,741 removed, 0 resized, 0 moved, 7,891 nets routed
again. The record compared the column's figures with ``runs/signoff.csv``.
The column's IR drop is 1.34%, mutants 100% of all and of control, line and
branch coverage 99.6%. The sign-off bench's runs include the short part of
the overlap sweep behind ``test=reset_fabric`` and the two ``T0`` runs on a
shared bank pair in ``test=status``.

The project's scripts
---------------------

The last step of the same command, on the release build::

  SCAN SHIFT PASS   (tile: 8 chains of 2,145 or 2,146 flops, 256 bits end to end)
  SCAN SHIFT PASS   (column: 8 chains of 18,338 to 18,444 flops and chain 8 of 2,253)
  RESET XCHECK PASS (release 1.2 RTL and synthesized netlists)
  flat_timing: ss func: all 15 checks passed
  flat_timing: ff func: all 15 checks passed
  flat_timing: ff shift: all 4 checks passed
  flat_timing: PASS sram_input_slew: worst 188.4 ps at u_bank_value4.u_macro/wd_in[72], 0 of 2208 SRAM inputs over the model's 227 ps
  clock_skew: PASS skew: 67.7 ps over 147192 sinks, limit 120 ps (SS), 40.3 ps (FF)
  clock_skew: PASS insertion: 582.9 ps at u_bank_value6.u_macro/clk, limit 650 ps (SS), 368.5 ps (FF)
  test_checks:   PASS slvt_share: 24.2% of cells (17832 of 73733), limit 32%
  test_checks:   PASS hold_area: 1.28% of cell area (1907 cells named hold<n> by the repair step, 138.2 of 10805.7 um2), limit 7%
  check_handoff_sdc: 8 passed, 0 failed

Flat timing across the hierarchy, worst of each group: column to tile setup
+71.9 ps and hold +97.2 ps at SS, tile to column setup +92.2 ps, hold at FF
+44.6 ps (column to tile) and +56.9 ps (tile to column). The target checks
read the placed layouts of release 1.0 for the floorplan and scan targets,
which the ECO does not change, and the patched column's final DEF for the
cell targets.

Hand-off
--------

``build/handoff`` holds 17 files, listed with sizes and SHA-256 in
``runs/release-handoff.rst`` (written by ``make handoff-list`` in the same
command). Against the hand-off of release 1.1 (that list at commit 315851b):

- every tile file is byte for byte the same, except the GDS. Release 1.1's
  GDS is not on this machine, so it was not compared record by record; two
  builds of the same tile here (the working tree and this clone) differ in
  their 162 date records (BGNLIB and BGNSTR) alone, as releases 1.0 and 1.1
  did, and the tile's DEF is release 1.0's;
- the column LEF is byte for byte the same;
- the column GDS, netlist, SPEF, Liberty at SS and FF and both SDCs changed,
  because the layout changed.

Estimates and what was not run
------------------------------

The SRAM figures rest on the kit's typical-only ``fakeram_256x128`` model
and are estimates, as before. Power comes from a simulation without cell
delays. Not run in this command: the bench checks outside the sign-off
command (``make eco-bench``: both simulators, the release 1.0 comparison,
the exact run cycle check, the counter proof and the overlap sweep), which
passed in the working tree on the patch of commit 53fcf5d, which differs
from the release's in one RTL comment (run eco-1.2); the TT corner
of the hand-off SDC check; metal fill.

After the release
-----------------

Commit 068c844 tidied the bench of ``eco/reset_clear.patch``: the ``T0``
runs on a shared bank pair use the existing ``T0`` task with a layout flag,
and each overlap trial reports its own failure. The stimulus is the same
(the status and overlap runs reach the same cycles), ``make eco-bench``
passed, the sign-off part of the sweep still fails 16 of 26 trials on the
release 1.1 reset control, and the column rebuilds to the same DEF
(16e1506e...). The sign-off command was not run again on it at the release
bars. CI, which runs its bench, coverage and mutant checks, is given in the
README.

