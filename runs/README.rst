Runs
====

One row for each run that decided something. Slack is at the slow corner
for setup and the fast corner for hold, in ps, as the flow's own final
report or the named sign-off run gives it. Records of the runs are the
``.rst`` files beside this one.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area um2
     - record
   * - tile-synth-w16
     - bba82a8
     - zeb_tile
     - synthesis
     - -4
     -
     -
     -
     -
     - 7,319
     - tile-sizing
   * - tile-synth-w8
     - bba82a8
     - zeb_tile
     - synthesis
     - +2
     -
     -
     -
     -
     - 6,528
     - tile-sizing
   * - tile-outline-96
     - before bba82a8
     - zeb_tile
     - GDS
     - -58
     - -298
     - n/a
     - 0
     - 0
     - 9,033 placed
     - tile-sizing
   * - tile-outline-110
     - 895047a
     - zeb_tile
     - GDS
     - -55
     - -193
     - n/a
     - 0
     - 101
     - 9,775
     - tile-sizing
   * - zeb_tile_full2
     - 2bc80dc
     - zeb_tile
     - sign-off
     - +19.1
     - 0
     - +6.2
     - 0
     - 0
     - 9,685
     - tile-signoff
   * - column-route-1
     - working tree after 94ff950
     - zeb_column
     - GDS
     - -240 (flow gate)
     - -44,699
     - +7.2
     - 0
     - 0
     - 150,483 with macros
     - column-first-route
   * - ci_bench_lead
     - a40d78a
     - zeb_column
     - bench, mutants
     -
     -
     -
     -
     -
     -
     - bench
   * - column-route-2
     - c1593d2
     - zeb_column
     - GDS
     - -81.8 (flow gate)
     - -3,163
     - +8.0
     - 0
     - 0
     - 149,990 with macros
     - column-first-route
   * - column-route-3
     - 94e724b
     - zeb_column
     - GDS
     - -57.0 (sign-off)
     - -471
     - -6.6
     - 0
     - 0
     - not read
     - column-route-3
   * - zeb_tile_signoff
     - 9efde3b
     - zeb_tile
     - whole sign-off, SIGNOFF PASS
     - +19.1 (sign-off)
     - 0
     - +6.2
     - 0
     - 0
     - 9,685
     - tile-signoff
   * - column-select-lanes
     - 604d60b and changes
     - zeb_column
     - global route, stopped
     - -
     - -
     - -
     - 503,185 tracks at the first routes
     - -
     - -
     - column-route-4
   * - column-scan-budget
     - d582c74 and changes
     - zeb_column
     - GDS
     - -26.4 (sign-off)
     - -59
     - +8.6
     - 0
     - 0
     - not read
     - column-route-4
   * - column-no-cures
     - d582c74 and changes
     - zeb_column
     - GDS
     - -31.3 (sign-off)
     - -369
     - +9.4
     - 0
     - 0
     - not read
     - column-route-4
   * - column-route-margin
     - d582c74 and changes
     - zeb_column
     - GDS
     - -11.6 (sign-off)
     - -71
     - +6.3
     - 0
     - 0
     - not read
     - column-route-4
   * - column-route-4
     - e4ec593
     - zeb_column
     - GDS, whole sign-off: SIGNOFF PASS at 2d9c888 (before it, 29 passed and record failed)
     - +16.5 (sign-off)
     - 0
     - +5.6
     - 0
     - 0
     - 10,712 (148,515 with macros)
     - column-route-4
   * - own-checks
     - 1945158, on the layout of e4ec593
     - zeb_column
     - project scripts on the routed column: insertion delay 673.0 ps fails, the rest pass
     - +64.6 (flat)
     - 0 (flat)
     - +38.9 (flat)
     - -
     - -
     - -
     - column-route-4
   * - column-half-row-delay
     - e4ec593 and changes
     - zeb_column
     - GDS, flat clock check: insertion 648.2 ps met, skew 133.9 ps failed, not taken
     - +19.5 (flow)
     - 0
     - not read
     - not read
     - not read
     - not read
     - column-route-4
   * - column-early-trees
     - c10fa29 and changes
     - zeb_column
     - GDS, flat clock check: insertion 675.6 ps failed on an SRAM chain, not taken
     - -6.4 (flow)
     - -6
     - +10.1 (flow)
     - 0
     - not read
     - not read
     - column-route-5
   * - column-slvt-trunk
     - c10fa29 and changes
     - zeb_column
     - GDS, flat clock check: insertion 606.9 ps and skew 117.8 ps met, skew margin too thin, not taken
     - +37.7 (flow)
     - 0
     - not read
     - 0
     - not read
     - not read
     - column-route-5
   * - column-route-5
     - 44e1560
     - zeb_column
     - GDS; whole sign-offs failed only record (rows missing), then only levels (tile GDS rewritten)
     - +7.3 (sign-off)
     - 0
     - +9.2
     - 0
     - 0
     - 10,577 (148,380 with macros)
     - column-route-5
   * - column-all-gains
     - 44e1560 and changes
     - zeb_column
     - GDS, router's repair of any gain after routing: no change, not taken
     - +5.7 (flow)
     - 0
     - not read
     - 0
     - not read
     - not read
     - column-route-5
   * - own-checks-5
     - 44e1560
     - zeb_column
     - project scripts on the routed column: all pass, insertion 609.2 ps, skew 106.9 ps
     - +30.6 (flat)
     - 0 (flat)
     - +42.2 (flat)
     - -
     - -
     - -
     - column-route-5
   * - zeb_tile_signoff_2
     - 7570384
     - zeb_tile
     - whole sign-off on a rebuilt machine, SIGNOFF PASS
     - +19.1 (sign-off)
     - 0
     - +6.2
     - 0
     - 0
     - 9,685
     - tile-signoff
   * - bench-bottom-drain
     - 7570384 and changes
     - zeb_column
     - bench phase forcing the drain pins of u_tile7: mutant 12 still bit-exact, design check fails on it, not taken
     - -
     - -
     - -
     - -
     - -
     - -
     - bench
   * - zeb_column_signoff
     - 7570384
     - zeb_column
     - whole sign-off on a rebuilt machine, SIGNOFF PASS
     - +7.3 (sign-off)
     - 0
     - +9.2
     - 0
     - 0
     - 10,577 (148,380 with macros)
     - column-route-5
   * - zeb_column_signoff_2
     - 27ce26f
     - zeb_column
     - whole sign-off, figures compared with the record, SIGNOFF PASS
     - +7.3 (sign-off)
     - 0
     - +9.2
     - 0
     - 0
     - 10,577 (148,380 with macros)
     - column-route-5
   * - ci-parallel
     - 95b59cc
     - both
     - CI from a fresh clone as a parallel make, 18.5 minutes, both final layouts the same bytes as signed off
     - tile +15.5, column +5.7 (flow)
     - 0
     - tile +5.9, column +10.1 (flow)
     - 0
     - 0
     - 9,685 and 10,577
     - ci-parallel
   * - latency-probe
     - faeec17
     - zeb_column
     - RTL simulation with a probe bound to the bench, not kept: latencies 9 and 10 cycles
     - -
     - -
     - -
     - -
     - -
     - -
     - latency-probe
   * - make-signoff-e318ca8
     - e318ca8
     - both
     - make signoff: tile and column whole sign-off, SIGNOFF PASS each, and the project's scripts pass
     - tile +19.1, column +7.3 (sign-off)
     - 0
     - tile +6.2, column +9.2
     - 0
     - 0
     - 9,685 and 10,577
     - column-route-5
   * - column-write-data
     - 5b26854
     - zeb_column
     - detailed routing, three flow changes on the bank write data (repeaters per SRAM row, held or released, and a later SRAM clock), none kept
     - +5.7 before; -25.0, -39.0, +2.0 (flow)
     - 0; -536.4, -7,869.9, 0
     - +10.1 to +10.3
     - 0
     - 0
     - 10,577 before
     - column-write-data
   * - handoff-sdc
     - 415de42
     - both
     - hand-off SDC per level and mode written and timed against the source constraints, 8 passed (layouts of e318ca8)
     - agree to 0.0000 ps with the source's reference pins
     - -
     - -
     - -
     - -
     - -
     - handoff-sdc
   * - cell-count
     - 6aa9d11
     - both
     - placed cells by kind on the layouts of make-signoff-e318ca8: tile 49,589, top 90,476, column 487,188
     - -
     - -
     - -
     - -
     - -
     - 9,685 and 10,577
     - (doc/plan.rst, Cell count)
   * - release-415de42
     - 415de42
     - both
     - make release from a fresh clone: SIGNOFF PASS at the release bars at both levels (tile 28, column 30 checks), project scripts and hand-off SDC check pass, same layouts; the target checks needed the own-checks dependency fix of d561d31
     - tile +19.1, column +7.3 (sign-off)
     - 0
     - tile +6.2, column +9.2
     - 0
     - 0
     - 9,685 and 10,577
     - release-1.0
   * - release-fd36c4f
     - fd36c4f
     - both
     - make release from a fresh clone in 1 h 40 min, one command end to end: SIGNOFF PASS at the release bars at both levels (tile 28, column 30 checks), project scripts and hand-off SDC check pass, same layouts as make-signoff-e318ca8
     - tile +19.1, column +7.3 (sign-off)
     - 0
     - tile +6.2, column +9.2
     - 0
     - 0
     - 9,685 and 10,577
     - release-1.0
   * - column-sram-slew-c1
     - fd36c4f (working tree)
     - zeb_column
     - GDS and sign-off timing: SRAM inputs held to the model's 227 ps (0 of 2,208 over, 400 before), write data to the outer SRAM rows miss
     - -22.6 (sign-off), -1.8 (flow)
     - -126.8 (sign-off, 13 endpoints)
     - not read
     - 3 / 3 / 202 at global route
     - 0
     - design area 149,017
     - column-sram-slew
   * - column-sram-slew-c2
     - fd36c4f (working tree)
     - zeb_column
     - GDS and sign-off timing: as C1, the outer SRAM rows clocked 20 ps after the registers
     - -6.7 (sign-off), +1.9 (flow)
     - -6.7 (sign-off, 1 endpoint)
     - not read
     - 3 / 3 / 169 at global route
     - 0
     - design area 149,007
     - column-sram-slew
   * - column-sram-slew-c3
     - c5f1f89
     - zeb_column
     - GDS and sign-off timing: as C1, the outer SRAM rows clocked 40 ps after the registers, kept; flat timing, skew 67.7 ps and insertion 582.7 ps pass
     - +30.7 (sign-off), +50.4 (flow)
     - 0
     - +9.3 (sign-off)
     - 2 / 3 / 210 at global route
     - 0
     - design area 149,035
     - column-sram-slew
   * - release-1.0
     - f88d7a5
     - both
     - make release from a fresh clone in 1 h 49 min, one command end to end: SIGNOFF PASS at the release bars at both levels (tile 28, column 30 checks), project scripts (with sram_input_slew) and hand-off SDC check pass; column as column-sram-slew-c3
     - tile +19.1, column +30.7 (sign-off)
     - 0
     - tile +6.2, column +9.3
     - 0
     - 0
     - 9,685 and 10,725
     - release-1.0
   * - eco-1.1-trial
     - 973db67
     - zeb_column
     - ECO routed, stopped at the fill check
     - -324.35 ps (placement estimate)
     - -
     - -
     - 0
     - 0
     - -
     - eco-1.1-trial
   * - eco-1.1
     - 1f400a0
     - zeb_column
     - ECO routed, SIGNOFF PASS of the patched column with equiv and frozen (2,588 cells added, 1,511 removed, 0 moved)
     - +22.5 (sign-off)
     - 0
     - +6.7
     - 0
     - 0
     - 10,805
     - eco-1.1
   * - release-1.1
     - 315851b
     - both
     - make release from a fresh clone in 1 h 43 min: SIGNOFF PASS at the release bars at both levels (tile 28, column 31 checks, equiv and frozen among them), project scripts and hand-off SDC check pass; tile views equal release 1.0's
     - tile +19.1, column +22.5 (sign-off)
     - 0
     - tile +6.2, column +6.7
     - 0
     - 0
     - 9,685 and 10,805
     - release-1.1
   * - reset-overlap
     - 53fcf5d
     - zeb_column
     - RTL simulation: overlap sweep of the two resets, 23 of 3,374 trials fail on the release 1.1 RTL, 0 of 6,584 on release 1.2
     - -
     - -
     - -
     - -
     - -
     - -
     - reset-overlap
   * - eco-1.2
     - 53fcf5d
     - zeb_column
     - ECO routed (both patches), sign-off 29 passed with levels (tile not yet signed off on the machine) and record failing; record of excepted endpoints renewed at f419e41
     - +22.8 (sign-off)
     - 0
     - +9.3
     - 0
     - 0
     - 10,806
     - eco-1.2
   * - release-1.2
     - f419e41
     - both
     - make release from a fresh clone in 1 h 8 min: SIGNOFF PASS at the release bars at both levels (tile 28, column 31 checks, equiv and frozen among them), project scripts and hand-off SDC check pass; tile views equal release 1.1's
     - tile +19.1, column +22.8 (sign-off)
     - 0
     - tile +6.2, column +9.3
     - 0
     - 0
     - 9,685 and 10,806
     - release-1.2
   * - tile-width
     - 7f464e6
     - zeb_column
     - RTL simulation: bench with every tile at W = 8, 12 of 12 runs pass (11 of 11 in the release 1.2 copy); the inverted last-part compare fails 11 of 12
     - -
     - -
     - -
     - -
     - -
     - -
     - bench
   * - ci-tile-width-1
     - f34cbc3
     - both
     - CI from a fresh clone failed after 11.8 minutes: the W = 8 bench's make variable TILE_WIDTH set the tile's outline to 8 um, global placement stopped; renamed at 8da2810, whose CI passed
     - -
     - -
     - -
     - -
     - -
     - -
     - bench
