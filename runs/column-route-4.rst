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
  and the sign-off port limits), as *Zeballos-CGRA specification*, section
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
