Release 1.2 ECO
===============

The patch stage (``make eco``) on the routed release 1.0 column with both
patches, ``eco/run_status.patch`` and then ``eco/reset_clear.patch``, and
the sign-off run of the patched column (``signoff/zeb_column.toml``, build
``zeb_column_eco``). The stage is the one of release 1.1
(``runs/eco-1.1.rst``), so the run status beat's cones are copied again from
the new synthesis, beside those of the pointer clear. It took four rounds,
each judged on the flow's report of the routed patch or on a sign-off
check. The stage runs in about 2.5 minutes at 8 threads, and the layout of
round 4 (DEF SHA-256 16e1506e...) was built again at commits 53fcf5d and
f419e41 to the same bytes.

Rounds
------

=================================== ========================================= ==========================================
round                               seen                                      change
=================================== ========================================= ==========================================
1                                   -198.7 ps hold and -6.0 ps setup at       the new bit is bit 2 of the synchronizer,
                                    ``u_fabric_to_core.stage[2]``, fed from   and the stage reads the column's
                                    ``core_closed`` through three hold        constraints again after the netlist
                                    buffers: the start's written constraints  edits
                                    name the synchronizer stages of the start
                                    alone, so the new one was timed as an
                                    ordinary path, and the new bit in the
                                    middle had moved ``core_closed`` onto it
2                                   -426.5 ps at ``scan_out[0]``, port        the stage marks the clock tree as built
                                    budgets counted without the clock         before it reads the constraints, as the
                                    latency                                   flow does after its tree
3                                   no miss in the flow (+27.2 ps, hold       the chain end inverter goes in front of
                                    +9.1 ps); sign-off ``structure``: drivers the port's output buffer, so the port
                                    that can fight on ``scan_out[2]`` and     keeps its net
                                    ``scan_out[8]``, the first chains to take
                                    an odd number of flops
4                                   no miss in the flow (+29.1 ps, hold       the record of excepted endpoints renewed
                                    +9.6 ps); sign-off below                  (2,252 to 2,256)
=================================== ========================================= ==========================================

Figures
-------

========================================= ==========================
figure                                    eco-1.2
========================================= ==========================
free sites in the north strip             320,633 (4,675 um2)
free sites in the feeder band             3,778,780 (55,095 um2)
new flops                                 102 (98 ``u_fill_decoder``,
                                          4 ``u_reset_ctrl``, one of
                                          them on ``clk_fabric``)
cells copied by the patch                 2,565
logic cells added after repair            2,810 (1,879 north strip,
                                          929 feeder band, 2 other)
start cells removed (dead gates)          1,741
register pins rewired                     1,215 (1,065 in the result
                                          FIFO, 130 in the result
                                          port, 17 in the fill FIFO,
                                          2 in the reset control, 1 in
                                          the decoder)
start cells resized                       0
start cells moved by a repair, put back   1
nets routed again (stage's count)         5,815
router violations                         0
new flops per chain (0 to 8)              0, 0, 5, 32, 16, 24, 12, 12, 1
========================================= ==========================

The pins of the result port and the fill FIFO's write side are rewired
because the fabric side's pointer clear no longer waits for the fabric
reset, which changes the read-valid and ready logic behind them.

Sign-off
--------

``signoff run signoff/zeb_column.toml -j 10`` on the layout of round 4, 52
minutes::

  PASS  structure    6 of 6 items passed, 63 s
  PASS  bench        16 of 16 items passed, 119 s
  PASS  rtl          6 of 6 items passed, 388 s
  PASS  frozen       6 of 6 items passed, 400 s
  PASS  slack        36 of 36 items passed, 662 s
  PASS  drc          3 of 3 items passed, 3120 s
  FAIL  levels       0 of 1 items passed, 0 s
  FAIL  record       18 of 20 items passed, 0 s
  SIGNOFF FAIL zeb_column (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

``levels`` failed because the tile, rebuilt on this machine to the same
DEF as release 1.0 with a new GDS time stamp, had no sign-off run of its
own yet. Without it the column's power also leaves out the tiles' share
(160.4 mW against the recorded 308.5 mW), and ``record`` failed on that and
on the excepted endpoints, 2,256 against 2,252, the four new ends of the
synchronizer bit. The excepted endpoints were recorded again (``--only
exceptions --record``). Run release-1.2 signs off the tile first and the
column after it.

========================================= ============== ==============
figure                                    eco-1.1        eco-1.2
========================================= ============== ==============
setup slack at SS                         +22.5 ps       +22.8 ps
hold slack at FF                          +6.7 ps        +9.3 ps
synthesized cells                         48,951         48,944
cell area                                 10,805 um2     10,806 um2
IR drop                                   1.34%          1.34%
timed endpoints                           63,630         63,646
mutants caught, all and control           100%, 100%     100%, 100%
line and branch coverage                  99.6%, 99.6%   99.6%, 99.6%
frozen: cells added, removed              2,588, 1,511   2,810, 1,741
frozen: cells resized, moved              0, 0           0, 0
frozen: nets rerouted                     7,065          7,891
========================================= ============== ==============

The flow's gate on the patched column (``make eco-check-flow``) read setup
+29.1 ps and hold +9.6 ps, and eqcheck proved its netlist equal to the
release 1.2 RTL (``make eco-equiv``). ``make eco-bench`` passed: 12 of 12
bench runs in Verilator and in the four-state simulator, the release 1.0
comparison, 236 status beats checked exactly, the decoder's counter proof
and the overlap sweep (``runs/reset-overlap.rst``). The project's scripts
passed on the same build: the scan shift of all nine chains (18,338 to
18,444 flops, chain 8 2,253), the four-state reset check of the RTL and the
synthesized netlists, flat timing at SS and FF (column to tile setup +71.9
ps at SS, hold +44.6 ps at FF, SRAM input slew 188.4 ps), flat clock skew
67.7 ps and insertion 582.9 ps at SS, and the target checks (SLVT 24.2%,
hold buffers 1.28% of area).
