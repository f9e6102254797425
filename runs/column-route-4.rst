Column route 4
==============

The column of commit e4ec593, on the tile views of commit 604d60b (the
tile is unchanged since). Column route 3 had missed setup by 57 ps at SS,
hold by 6.6 ps at FF on a scan input, and the slew limit on 405 pins. This
run meets all three at sign-off.

Causes
------

The worst setup path of route 3 ran 570 um in one cycle. The 8:1 select of
each stream bit takes one input from each of the eight bank read registers,
which lie along 410 um of the column, so the placer put the select gates
near the middle of the banks, below the stream registers and the broadcast
head that they feed. A bank beside its stream register then sent its data
down to the select and back up. The extracted trunk nets also came out
three times the RC that placement had priced: 289 um of routed wire for
194 um of span, 36 fF of their 68 fF from coupling, parts on M3. Their far
ends reached 511 ps of slew against the 320 ps limit.

The scan inputs of chains 0 to 7 run from the north edge straight into
``u_tile0``, whose constraints keep 40% of the period inside. The column
gave them 60% outside as well, so nothing was left for the wire, and the
flow read -46 ps at ``scan_in[0]``. The hold miss at ``scan_in[7]`` came from
the same paths, at a budget the flow had not repaired for.

Changes
-------

- The scan inputs keep 40% of the period outside (``constraints/zeb_column.sdc``
  and the sign-off port limits), as *Zeballos-CGRA design plan*, section
  Timing budgets, now derives.
- The router's own repairs against switching neighbours are turned off. They
  had buffered 8,000 nets at placement for sharper edges over the tiles and
  SRAMs, and 29,000 more once slew was repaired on the global routes, which
  no limit asks for. With them off, a slew repair on the global routes with
  a 30% margin adds 13 buffers.
- After detailed routing the router repairs setup, hold, slew and load on
  extracted wires, up to six rounds, with a 40 ps setup margin, because the
  sign-off extraction read the long wires into the broadcast head up to
  40 ps slower than the router's own.
- Each clock leaf of the broadcast head's data registers gets one buffer
  (11 in all), so they capture later. Their outputs had 73 ps to spare into
  ``u_tile0``'s broadcast pins.

Tried and dropped
-----------------

Holding each stream's select gates with its stream registers in their 14 um
lane put 2,048 trunk taps into each lane. The first global route overflowed
on 503,000 tracks against 102,000 before, and the run was stopped at global
routing. The slew repair on the global routes with the neighbour repairs on
inserted 33,813 buffers and took the slack at global route to -260 ps. The
routed repair with them on added 6,700 repeaters a round and undid each
round.

Runs
----

Sign-off lines are from ``signoff run signoff/zeb_column.toml --only
slack,electrical -D column_results=...`` on each layout, built in a
folder of its own from the working tree of the changes above.

============================ ============== ============ ============ ============ ===============
figure                       column-route-3 scan budget, neighbour    routed       column-route-4,
                                            routed       repairs off  margin 40 ps head clock
                                            repair                                 buffers
============================ ============== ============ ============ ============ ===============
flow final setup at SS       -64.5 ps       -40.0 ps     -29.5 ps     -8.2 ps      +40.0 ps
sign-off setup at SS         -57.0 ps       -26.4 ps     -31.3 ps     -11.6 ps     +16.5 ps
endpoints missing setup      27             3            31           16           0
sign-off hold at FF          -6.6 ps        +8.6 ps      +9.4 ps      +6.3 ps      +5.6 ps
pins over the slew limit     405            341          0            0            0
============================ ============== ============ ============ ============ ===============

The last layout's lines, with ``signoff/pending`` still holding the rows of
route 3, which were then removed::

  FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row zeb_column:electrical: remove the row
  FAIL  slack        36 of 37 items passed
          fail pending/*: nothing fails under the pending row zeb_column:slack: remove the row
  figures: period_ns=0.709 setup_slack_ns=0.016543 hold_slack_ns=0.005588

The last layout's global route ends with 202 gcell edges over the adjusted
capacity by one track each and none over the real capacity, and detailed
routing with no violation. Its design area is 149,022 um2 at 63%.

The project's own scripts on this layout (``make own-checks``): flat timing
passes at SS and FF in both modes (worst setup +64.6 ps on the broadcast
head into ``u_tile0``, worst hold +38.9 ps on a stream register into
``u_tile3``), the scan shift passes all nine chains, the reset simulation
passes and the target checks pass. The flat clock check fails::

  clock_skew: ss func/tile: 137320 sinks, 608.5 to 633.1 ps
  clock_skew: ss func/column: 9755 sinks, 567.5 to 673.0 ps
  clock_skew: ss func/sram: 16 sinks, 565.9 to 626.1 ps
  clock_skew: PASS skew: 107.1 ps over 147091 sinks, limit 120 ps
  clock_skew: FAIL insertion: 673.0 ps at g_weight[1].u_feeder.issued[2]$_DFFE_PP_/CLK, limit 650 ps, 2363 sinks over it

In route 3 the insertion delay was 634.9 ps and the skew 73.5 ps. The
late sinks are the 2,363 registers of the feeders and arbiters on the middle
row tree, which now clocks about 100 ps after the column's other registers.
A change of the row trunk's delay step did not move it, since one delay
buffer is the least that the step can add. A trial that delayed only the
north half of the row trunk (two buffers there, none on the half with the
middle row) met the insertion limit at 648.2 ps, but spread the column's
registers from 514.3 to 648.2 ps and failed the skew limit at 133.9 ps, so
it was not taken. The middle row's own tree has to become shallower, for
example split in two, which is the next change. The miss stands in
``signoff/pending``.

Whole sign-off run
------------------

``signoff run signoff/zeb_column.toml -j 8 -D column_results=...`` (run
``column-route-4-signoff``) on this layout, built from the working tree that
became commit e4ec593 and identical to the layout that ``make column-final``
rebuilds at that commit (same final DEF, byte for byte). It took 61
minutes, most of it in DRC, while other runs shared the machine. Every check
passed but ``record``, because ``runs/signoff.csv`` had no row for the
column yet::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  placement    4 of 4 items passed
  PASS  design       14 of 14 items passed
  PASS  coverage     3 of 3 items passed
  PASS  crossings    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  grid         7 of 7 items passed
  PASS  rtl          6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  macros       11 of 11 items passed
  PASS  power        4 of 4 items passed
  PASS  lvs          7 of 7 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          21 of 21 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        1 of 1 items passed
  N/A   faults       no [[fault]] is listed for this run
  ERROR record       0 of 1 items passed
  SIGNOFF FAIL zeb_column (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

A run of the figure checks with ``--record`` on the same layout (bench,
size, placement, slack, power, ir, routing, constrained and exceptions)
then wrote the column's figures into ``runs/signoff.csv``. IR drop at the
top is 0.83% on VSS and 0.78% on VDD against its 2.0% share, power 307.9 mW
at the workload with each tile counted at its own 18.5 mW (estimates, since
the SRAMs have a typical view and a stated 2.5 mW only).

A second whole run, ``signoff run signoff/zeb_column.toml -j 10`` at commit
2d9c888 on the same layout as rebuilt by ``make column-final`` (run
``zeb_column_signoff``), compared the recorded figures and ended with
SIGNOFF PASS after 59 minutes::

  PASS  lock         2 of 2 items passed
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  structure    6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  placement    4 of 4 items passed
  PASS  design       14 of 14 items passed
  PASS  coverage     3 of 3 items passed
  PASS  crossings    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  grid         7 of 7 items passed
  PASS  rtl          6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  macros       11 of 11 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  power        4 of 4 items passed
  PASS  mutants      2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          21 of 21 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        1 of 1 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed
  SIGNOFF PASS zeb_column: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The column is still not signed off, because the project's flat clock check
fails the insertion limit, as given above.
