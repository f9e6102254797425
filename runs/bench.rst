Testbench, mutants and throughput
=================================

The sign-off command's function checks were run on commit a40d78a with
``signoff run signoff/zeb_column.toml --only lock,design,bench,mutants``
(run ``ci_bench_lead``). Every check passed.

=========== ====================================================== ========
check       result                                                 time
=========== ====================================================== ========
lock        2 of 2 locked files equal                              0 s
design      14 of 14 items                                         26 s
bench       16 of 16 items, all 12 runs end in BENCH PASS           66 s
mutants     30 of 30 caught (bar 26), control 18 of 20 (bar 14)    738 s
=========== ====================================================== ========

::

  figures: bench_bound_pct=73.6 bench_cycles=3077 bench_dense_bound_pct=93.3
           bench_r3_cycles_per_pass=2.67 bench_t0_cycles=48

The sustained workload runs at 73.6% of the intersection bound and the
dense one, with 16-group weight fibers (R11), at 93.3%, both under the
locked goal of 100. The fixed latency of an idle one-group pass is 48
``clk_core`` cycles against the specified 80.

Before commit b966fc2 the mutant check could not start: with no mutant on,
every run failed on the RTL as the check's reader writes it, with lanes 1
and 2 of every drain beat reading zero. The reader turned a variable
part-select on the left of an assignment into one with a negative base,
which the bench's simulator evaluates differently from the language. The
line was rewritten with constant offsets, and the runs then passed.

That run left two control mutants alive, both in the merge unit's pass
start. In ``u_tile2`` the drain condition of the queue reservation was stuck
at 0, so a pass that is not drained also waited for a free entry of the
finished-sum queue. In ``u_tile7`` the pass start was held at 1 for the clear
flag register, which then reloaded the flag every cycle.

Tests for the two survivors
---------------------------

Both mutants are now caught by new phases at the end of two existing runs,
so the bench still has 12 runs.

``test=backpressure`` fills the finished-sum queues with ``result_ready``
low. From an empty column ``u_tile0`` then holds the sums of 11 drained
passes. Seven of them are in first beats among the 13 beats that the port
register, the result FIFO and the collector hold, and 4 are in its queue.
``u_tile2`` holds 4 more, whose beats wait in the receive buffers of
``u_tile0`` and ``u_tile1``. A run of 11 drained passes therefore fills the
queue of ``u_tile0``, and a run of 16 undrained passes that are long in
``u_tile0`` must still end during the hold. A third run opens with 4 drained
passes, which fill the queue of ``u_tile2`` exactly, and goes on with 12
undrained passes of 16-group weight fibers in ``u_tile2``. According to
*Zeballos-CGRA interface*, section Passes, such a pass starts when its first
groups are present and the previous pass has retired, so these passes run
during the hold. The third run cannot end while ``result_ready`` is low,
because ``u_tile0`` has no room for its drained passes, so the bench times
its end from the rise of ``result_ready``. The 12 passes need at least 192
``clk_core`` cycles, one weight window a cycle.

::

  backpressure: the run of undrained passes ended with result_ready low
  backpressure: the run ended 48 clk_core cycles after result_ready rose, under the 192 that its long passes need

With the ``u_tile2`` mutant the run ends 224 cycles after the rise. The same
mutant in ``u_tile0`` stops the run of undrained passes during the hold. In
``u_tile1``, ``u_tile3`` and ``u_tile6`` it is not caught, because their
queues are never full ahead of an undrained pass in these runs.

``test=r5`` ends with a run in which the weight side of a pass waits for its
second group. The one-group weight fibers all lie in bank pair 1, so the
eight weight feeders queue there, while the activation fibers in pair 4 run
ahead. A split weight fiber has its first group in pair 0 and its second in
pair 1, so its pass starts with the next pass's activation group already
staged. The passes alternate clear and accumulate on one accumulator, and
every pass is drained. The clear-flag mutant gives 5 to 8 wrong beats in this
run in each of the eight tiles.

Both phases pass, and both mutants fail them, in Verilator and in the
four-state simulator.

Coverage and mutants
--------------------

The checks were run with the two new phases on top of commit 604d60b, with

::

  signoff run signoff/zeb_column.toml -j 6 --only coverage
  signoff run signoff/zeb_column.toml -j 6 --only bench,mutants

================= =========================== ===========================
check             commit 604d60b              with the new phases
================= =========================== ===========================
line coverage     100 % (623 of 623)          100 % (623 of 623)
branch coverage   100 % (230 of 230)          100 % (230 of 230)
mutants, all      30 of 30 caught (bar 26)    30 of 30 caught (bar 26)
mutants, control  18 of 20 caught (bar 14)    20 of 20 caught (bar 14)
bench             16 of 16 items, 12 runs     16 of 16 items, 12 runs
RTL simulation    0.89 s for all runs         1.08 s for all runs
================= =========================== ===========================

The mutant check drew the same mutants (98 and 108 are the two above) and set
aside 9 and 17 under its rule for RAM pins and scan mode. The
tile's own coverage check, ``signoff run signoff/zeb_tile.toml --only
coverage``, also gives 100 % of lines (298) and of branches (117). No code is
left uncovered, so no coverage exclusion is listed.

The four-state simulator gives the same verdicts and cycle counts as
Verilator on all 12 runs except ``test=random`` (2,024 against 2,036 cycles,
both passing), whose stimulus draws differ between the two. ``make bench``
takes 4.2 s for the 12 runs, compilation included.

Survivor at the pins of the bottom tile
---------------------------------------

The tile's whole sign-off at commit 7570384, on a rebuilt machine, caught 29
of the 30 mutants that it drew over all modules and 20 of 20 in control
logic (bars 26 and 14). The survivor breaks the bottom-tile compare of the
drain stage, so that bit 1 of ``tile_index`` reads as 0 and no tile takes
itself for the bottom one::

  note: survivor 12 (all): rtl/tile/zeb_tile_drain.sv:50: u_drain.tile_index[1] stuck at 0 in 'tile_index == 3'd7', in the logic of u_drain.bottom

That compare only keeps ``drain_in_valid`` out of the receive buffer of
``u_tile7``. The column ties that pin low, and ``u_tile7`` starts the beat of
tiles 4 to 7 and never reads its receive buffer, so the mutant changes no
pin of the tile or of the column in any run. A trial phase at the end of
``test=r3`` forced the pins ``drain_in_valid`` and ``drain_in_data`` of
``u_tile7`` high and random through 16 drained passes and a run with a
random drain mask (227 beats offered). With the mutant every result beat
was still bit-exact and ``u_tile7`` sent no ``drain_in_credit`` pulse. Only
the RTL's own assertion on the receive buffer's count failed, and the mutant
check runs without assertions. The design check also fails a bench that
reaches inside the design (``bench/inside``), so the phase was not kept.

The mutant stays a listed survivor. It is redundant logic that no test at
the ports can reach: it keeps the unused receive buffer of the bottom tile
from counting beats, which only the RTL's assertion observes.

Proof of the survivor
---------------------

Because no bench can tell the two tiles apart, the survivor is answered with a
proof instead. ``make equiv-drain-mutant MUTANT=12`` copies the drain stage
with the mutation into the build folder and proves the copy equal to the
original drain stage for each value of ``tile_index`` that the column ties.
Tiles 0 to 6 go through the equivalence check, which proves the synthesized
mutated copy against the original RTL from a one-cycle reset. For the bottom
tile the check gave no answer (exit 2 after its 300 s budget, and also with
the register relation written out as hints), so SymbiYosys proves it instead
by k-induction on a miter of the two RTL copies (``zeb_drain_mutant_miter``).
That miter starts both copies from unrelated power-up states, resets them on
the first edge and then compares every output in every cycle, the beat
register while ``out_valid`` is high. The induction rests on invariants that
the prover checks as well: ``other_half`` stays 0 in the bottom tile, and in
the other tiles the receive entries still to be read are equal in both
copies.

==========  ===================================  ======  ======
tile_index  prover                               result  time
==========  ===================================  ======  ======
0 to 6      equivalence check, netlist vs RTL    equal   1 s each
7           SymbiYosys, RTL vs RTL               equal   1 s
==========  ===================================  ======  ======

The whole target takes 10 s. ``make test-equiv-drain-mutant`` runs it on two
mutants that the bench catches and expects a difference from both::

  mutant equivalence test: tile_index 0, equivalence check exit 1, not equivalent, 2 s
  mutant equivalence test: mutant 1 FAIL, logs in .../mutant_equiv/mutant_1, 15 s
  mutant equivalence test: tile_index 7, open prover exit 2, not equivalent, 1 s
  mutant equivalence test: mutant 13 FAIL, logs in .../mutant_equiv/mutant_13, 19 s

Mutant 1 (``receive_valid`` stuck at 0) differs at tiles 0 to 6 and is equal
at the bottom tile, where the original never fills the receive buffer either.

The proof is made at the drain stage's ports, and the tile follows from it.
Inside the tile the drain stage takes ``tile_index`` through the ``index``
register, which holds the tied value from the first edge on, and its reset
through ``reset_n``, one edge after ``rst_core_n``. A tile reset of two cycles
or more therefore resets the drain stage with its index already in place. The
column's reset sequence gives the tiles such a reset, because the pin reset
lasts at least 16 cycles and only the port handshake of a few cycles is taken
off it. The rest of the tile is the same
RTL and meets the drain stage only at these ports. Note that after a reset
``drain_out_data`` shows whatever the beat register last held until the next
beat, in the original as in the mutant, and no receiver reads it while
``drain_out_valid`` is low. A direct check at the tile's own ports with the
index tied gave no answer (exit 2 after 24 minutes for ``tile_index`` 5, with
the register relation as hints).

Tiles at W = 8
--------------

The column builds its tiles at W = 16, the design's value (*Zeballos-CGRA
design plan*, section Sizing of W), and the sign-off command runs the design
as it stands. No sign-off run therefore elaborates the operand stage's
branch for W = 8, where a group of 16 coordinates loads as two windows
through a part counter and a last-part compare, and the mutant check draws
no mutant there, because it mutates the design as elaborated at W = 16. An
inverted last-part compare in ``rtl/tile/zeb_tile_operand.sv`` (``part !=
PARTS - 1``) passed every test in CI at commit a577365.

``make bench-tile-width`` runs the four-state bench (``make bench``) with
``tb/zeb_tile_width.sv`` as a second top, which sets W of ``u_tile0`` to
``u_tile7`` to 8 by defparam. A run passes only with the simulator's exit 0,
``BENCH PASS`` as its last line and a printed width of 8 for all eight
tiles. Result beats are checked against the same model as at W = 16. The
run ``test=status`` is left out: it checks run cycles against the ``T0``
that *Zeballos-CGRA interface*, section Run status beat, gives for the
column (34, or 35 when coordinate 15 of the two groups differs), and at W =
8 it gave 35 and 36 in those cases, one cycle more for the second window of
a group (four errors, all of them this ``T0`` check). ``make eco-bench``
runs the target in the release 1.2 copy, so CI runs it.

Run tile-width, at commit 7f464e6:

=================================== ========================================= ======
target                              result                                    time
=================================== ========================================= ======
``make bench-tile-width``           12 of 12 runs pass (checkout, release     5.4 s
                                    1.0 runs)
the same in the release 1.2 copy    11 of 11 runs pass                        6.0 s
``make test-tile-width``            the inverted compare ends 11 of 12 runs   7.3 s
                                    in ``BENCH FAIL`` (10 of 11 in the
                                    release 1.2 copy); tiles left at W = 16
                                    pass the bench and fail the width check
=================================== ========================================= ======

With the inverted compare in the checkout, ``make eco-bench`` with only this
target fails. The first version of the target (commit 75710c1, its own run
loop and a macro for the width) gave the same verdicts, and ``make
eco-bench`` with it among the others passed in 8.2 minutes.

The first CI run with the target (``bash .ci/run`` at commit f34cbc3, run
ci-tile-width-1) failed after 11.8 minutes, at the tile's global placement:
the target's make variable was named ``TILE_WIDTH``, which the tile flow
takes as the outline width, so the floorplan came out 8 um wide and left no
free M5 track for the scan pins. The variables were renamed
(``BENCH_TILE_W*``), and ``bash .ci/run`` passed at commit 8da2810 and
again at 7f464e6, with this target's 11 of 11 runs in the release 1.2 copy.

Hand mutants of the lines that only W = 8 elaborates, one at a time in the
checkout, each run through ``make bench-tile-width`` on a changed copy of
the operand stage (a script outside make, not kept):

==== ========================================= ===================
line change                                    runs that fail
==== ========================================= ===================
39   last-part compare inverted                11 of 12
40   coordinate part select stuck at part 0    12 of 12
41   value part select stuck at part 0         11 of 12
44   reset of the part counter lost            12 of 12
45   part counter reset to 1                   12 of 12
46   part counter enable stuck at 0            12 of 12
47   part counter increment lost               12 of 12
==== ========================================= ===================

``test=r10``, one pass of one group a side, passes with the faults of lines
39 and 41. The lost reset fails in four states because the counter starts
unknown; in two states it would show only from a start of 1. What this
check does not give: a coverage figure at W = 8 (the four-state simulator
counts none, and Verilator cannot take the defparam), a sign-off mutant
run at W = 8, the status run, or any layout or timing at W = 8, which is not
a width the column builds.
