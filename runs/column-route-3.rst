Column route 3
==============

The column of commit 94e724b, on tile views rebuilt from the same commit
(tile flow final report: worst setup slack +15.5 ps at SS).

Each clock trunk buffer now drives a net named after it with ``_net`` added.
In the earlier layout an instance and a net shared the name ``clock_row_0``,
and the sign-off netlist reader refused the netlist before judging crossings
and equivalence. Both checks now pass. The crossbar's one-hot select registers
were moved into the placement group of their stream registers. Flat insertion
delay fell from 665 to 635 ps with it, and the cause of that fall was not
traced. The new post-route step, which routes again the nets of any leftover
router violation, found none in this run and so was not exercised.

==================================== ============== ==============
figure                               column-route-2 column-route-3
==================================== ============== ==============
flow final report, setup at SS       -81.8 ps       -64.5 ps
sign-off setup at SS                 not run        -57.0 ps, 27 endpoints
sign-off hold at FF                  not run        -6.6 ps, 3 endpoints
flow final report, hold at FF        +8.0 ps        not read
slew over 320 ps at SS               not run        405 pins
flat clock insertion at SS           665 ps         634.9 ps
flat clock skew at SS                104 ps         73.5 ps
router DRC violations                0              0
==================================== ============== ==============

Lines of the sign-off run (``--only slack,electrical,crossings,equiv,clocks``)::

  fail setup/func/SS: -0.057042 ns (at least 0), u_crossbar.granted_read[45]$_DFF_P_/QN
       to u_broadcast_head.bc_data[149]$_DFF_P_/D; 27 of 31480 endpoints miss
  fail hold/func/FF: -0.006551 ns (at least 0), scan_in[7] to u_tile0/scan_in[7]
  fail slew/func/SS: 405 pins over; worst rebuffer3712/A 0.5485 ns (at most 0.32)
  PASS  clocks       16 of 16 items passed
  equiv and crossings: every item passed but the stale pending rows

The failing setup paths are the crossbar's single-cycle hop down the column.
The worst has about 125 ps of wire delay on one trunk net with a 377 ps slew
at its far buffer. The slew misses lie on the same trunk nets. Splitting the
select registers per 64-bit slice of each stream, so that each drives a
quarter of the load, is the next change. The earlier layout of commit c1593d2
was not given to the sign-off command, so its column above reads "not run"
(a still earlier layout read -187 ps and 349 slew pins). The scan input hold miss needs a
hold repair on the port path in the flow; why the flow left it was not traced. Neither was tried in this run.
Detailed routing, the rest of the sign-off checks and the gate-level scan
shift simulation of the column netlist were not run on this layout.

The layout picture ``runs/zeb_column.png`` is written from this run's final DEF
by ``make picture``.
