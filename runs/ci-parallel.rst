CI as a parallel make
=====================

CI ran its steps one after the other and took 40 minutes from a fresh clone
(commit 9aac5e3), against the 30 it aims at. The machine was mostly idle for
it: the bench and mutant checks used twelve threads for ten minutes with the
layout flow waiting behind them, and the two early checks, which use about
one core each, ran for eleven minutes after both layouts were done. The
tile's own bench, coverage and mutant checks were not run in CI at all.

``make ci`` now starts a parallel make (four jobs). The sign-off command's
bench checks of the column and then the tile run on six threads beside the
layout flow on eight. Each level's early checks start as soon as its placed
DEF is written, and its flow gate and equivalence proof as soon as its GDS
is. The stock flow's step targets are held to one job, since they do not
order themselves, and the column's floorplan names each tile view it reads
so that it waits for them in a clean checkout.

=========================== =============== =================================
figure                      serial, 9aac5e3 parallel, 95b59cc
=========================== =============== =================================
whole CI run                40 min          18.5 min
bench, coverage and mutants 10 min          about 12 min, both levels
tile and column flow, gates 18 min          about 17 min
early and target checks     12 min          beside the flow, 1.5 min after it
tile final DEF (MD5)        574901f7...     574901f7...
column final DEF (MD5)      709b356c...     709b356c...
=========================== =============== =================================

The run was made on this machine from a fresh clone with an empty home
folder, beside a two-thread run of the target check tests. The CI machine's
own time is printed by the next landing.

Excerpt of the run::

    PASS  mutants      2 of 2 items passed, 550 s        (zeb_column)
    PASS  mutants      2 of 2 items passed, 163 s        (zeb_tile)
    check_flow: PASS setup: worst setup slack 5.73 ps at the slow corner
    check_flow: PASS hold: worst hold slack 10.07 ps at the fast corner
    equivalence: zeb_column PASS
    6 passed, 0 failed
    ci: 11:11:08 done
    real    18m29.943s

A second run from a fresh clone at commit 08aee22, alone on the machine,
passed in 26.4 minutes and rebuilt the same column DEF (``709b356c``). Each
step took a quarter to a half longer than in the first run (the column's
mutants 679 s against 550, the column's early checks 969 s), with the same
thread counts, so the machine's speed varies by that much between runs.
