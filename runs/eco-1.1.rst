Release 1.1 ECO
===============

The release 1.1 patch stage (``make eco``) on the routed release 1.0 column,
from the patched RTL of ``eco/run_status.patch``, through the layout, and the
sign-off run of the patched column (``signoff/zeb_column.toml``, build
``zeb_column_r11``). It follows the trial (``runs/eco-1.1-trial.rst``) and
took seven rounds, each judged on the flow's report of the routed patch, on
a path report or on a sign-off check.

The stage synthesizes the patched RTL with the column's settings, compares
the new netlist with the routed start by random simulation of both, copies
the cones of the changed and new registers, sweeps the gates that then drive
nothing, places each new cell beside the cells it joins with every start
cell locked, takes clocks from the nearest ``clk_core`` leaf net and the scan
enable from the nearest start flop, stitches the new flops into chains 0 to
7 in pairs, repairs the patched logic, routes the touched nets again, fills
and streams out. It runs in about 2 minutes at 8 threads and gives the same
DEF on a second run.

Rounds
------

=================================== ========================================= ==========================================
round                               seen                                      change
=================================== ========================================= ==========================================
1 (RTL as the trial left it)        routed clean, -267 ps in the flow's       the run state lasts through the status
                                    report at the drained-pass count; slew    wait (368 rewired decoder pins fall to
                                    of 582 ps on ``scan_en``                  1); scan enable from the nearest start
                                                                              flop
2                                   -291 ps at ``drained_passes``, -217 at    drained passes in two steps from the
                                    ``runs_accepted``, -194 at run cycles,    registered header fields, run number at
                                    -56 to -71 at the result FIFO's words     ``run_start``, counter in two halves,
                                                                              registered status offer
3                                   -72 ps at the FIFO word, 14 ends          setup and hold repair of the patched
                                                                              logic, start cells held
4                                   no miss in the flow; sign-off's equiv     cones matched only where every input is
                                    and rtl fail at ``packet_error``          old, and confirmed by a second pattern
                                                                              set
5                                   equiv and rtl pass; -137 ps at            header check a cycle after the header,
                                    ``packet_error``                          from flags of 32-bit slices
6                                   fill cell over a start buffer that a      start cells put back in place and master
                                    repair had moved (DPL-0033)               after the repairs
7                                   no miss in the flow; sign-off below       none
=================================== ========================================= ==========================================

The false match of round 4 is worth a note. The new netlist's net "header
and malformed" and the layout's ``header`` agreed on every one of 28,672
random patterns, because the malformed check is an OR over some 200 header
bits and is false only when all of them are zero, which a random pattern
that also sets the header's start bit never gave. The patch then fed the
packet error flag from the plain header, and only sign-off's proof saw it.
The comparison now takes a net from the layout only when every input of its
driver is itself an old net, which adds about 550 cells.

Figures
-------

========================================= ==========================
figure                                    eco-1.1
========================================= ==========================
free sites in the north strip             320,633 (4,675 um2)
free sites in the feeder band             3,778,780 (55,095 um2)
new flops (all ``u_fill_decoder``)        98
cells copied by the patch                 2,355
logic cells added after repair            2,588 (1,680 north strip,
                                          906 feeder band, 2 other)
start cells removed (dead gates)          1,511
register pins rewired                     1,050 (1 in the decoder,
                                          1,049 in the result FIFO)
new cells resized by the repair           1,868
start cells resized                       0
start cells moved by a repair, put back   3
nets routed again                         5,240
router violations                         0
new flops per chain (0 to 8)              2, 2, 6, 20, 24, 24, 8, 12, 0
========================================= ==========================

Sign-off
--------

The sign-off command passed on the patched column, whose DEF commit 1f400a0
rebuilds byte for byte (``signoff run signoff/zeb_column.toml -j 14 --record``, 55
minutes)::

  PASS  frozen       6 of 6 items passed, 557 s
  PASS  equiv        6 of 6 items passed, 260 s
  PASS  rtl          6 of 6 items passed, 427 s
  PASS  mutants      2 of 2 items passed, 1105 s
  PASS  slack        36 of 36 items passed, 961 s
  PASS  drc          3 of 3 items passed, 3293 s
  SIGNOFF PASS zeb_column: 30 passed; not applicable: antenna, rebuilt, faults, record

========================================= ============== ==============
figure                                    release 1.0    eco-1.1
========================================= ============== ==============
setup slack at SS                         +30.7 ps       +22.5 ps
hold slack at FF                          +9.3 ps        +6.7 ps
synthesized cells                         48,350         48,951
cell area                                 10,577 um2     10,805 um2
power                                     307.7 mW       308.5 mW
IR drop                                   1.34%          1.34%
timed endpoints                           63,238         63,630
mutants caught, all and control           100%, 100%     100%, 100%
line and branch coverage                  100%, 100%     99.6%, 99.6%
frozen: cells added, removed              -              2,588, 1,511
frozen: cells resized, moved              -              0, 0
frozen: nets rerouted                     -              7,065
========================================= ============== ==============

The record in ``runs/signoff.csv`` was renewed for the column's figures
that moved. The flow's own gate on the patched column (``make
eco-check-flow``) read setup +29.3 ps and hold +8.2 ps, and eqcheck proved
its netlist equal to the release 1.1 RTL in 22 s (``make eco-equiv``).

Not run here: the tile's sign-off (the tile did not change), and the
project's own scripts on this exact layout, which run in the release run.
