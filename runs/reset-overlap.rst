Overlapping resets
==================

A compute reset that begins late in a fabric reset made the column execute
old run packets again. This record covers the test that shows it, the cause
and the fix of release 1.2 (``eco/reset_clear.patch`` as of commit
53fcf5d), run in Verilator from the patched copy of the tree.

The test
--------

``test=reset_overlap`` runs one trial per offset and fill count. Each trial
pulls both resets low together for 24 ``clk_fabric`` cycles, which clears
both FIFOs, and then sends a bank write of one group to group 0 (two beats)
and runs of one pass with ``status`` set and nothing drained, so that the
fill FIFO has taken the given count of beats since its pointers were
cleared. Once every status beat is taken it pulls ``rst_fabric_n`` low for
16 ns and ``rst_core_n`` low for 16 ns, the second falling at the given
offset from the first (negative: the compute reset first). Then for 120
``clk_fabric`` cycles no result beat may arrive, and a run with ``status``
set and one drained pass, sent next, must give its two result beats from the
cleared tables and a status beat with run number 1. Plusargs set the range,
step, counts and pulse lengths, or draw them at random.

The sign-off bench runs counts 15 and 13 at offsets 7.5 to 10.5 ns in 250 ps
steps (26 trials) behind ``test=reset_fabric``. ``make
bench-reset-overlap`` in the patched copy runs the whole sweep, -20 to +40
ns in 250 ps steps: every count from 2 to 15, counts 11 to 15 with a 24 ns
fabric reset and with a 19 ns compute reset, and 400 random rounds at each
of two seeds (pulses of 16 to 24 ns, any count, any offset in the range).

Before and after
----------------

Failing trials, each a replayed run or a wrong result after the resets:

================================================ =========== ============= =============
sweep                                            trials      release 1.1   release 1.2
================================================ =========== ============= =============
sign-off bench part, counts 15 and 13            26          16            0
16 ns pulses, counts 2 to 15                     3,374       23            0
24 ns fabric reset, counts 11 to 15              1,205       23            0
19 ns compute reset, counts 11 to 15             1,205       0             0
400 random rounds, seed 2                        400         0             0
400 random rounds, seed 3                        400         not run       0
================================================ =========== ============= =============

On the release 1.1 RTL the failures of the 16 ns sweep lie at counts 13 (5
trials), 14 (7) and 15 (11), with ``rst_core_n`` falling 7.5 to 10.5 ns
after ``rst_fabric_n``. With a 24 ns fabric reset the window moves with its
rise to 15.5 to 18.25 ns. A failing trial looks like this::

  ERROR at 1033226.437 ns: result beat 00000000000000000000002300000001 arrived with none expected
  ERROR at 1033253.437 ns: result beat 00000000000000000000002300000002 arrived with none expected
  ERROR at 1033339.437 ns: run 17249 pass 0 beat 0, got/expected: tile0 0000e9bb/00004de9 ...

The status beats of run numbers 1 and 2 come from old run headers that the
decoder took again.

Cause and fix
-------------

``core_fifo_clear`` rose when the compute reset met the synchronized fabric
reset and cleared the compute side of both FIFOs at once. The fabric side
cleared only while its own reset lasted, and only after the request had
crossed, so a fabric reset that ended first kept the write pointer of the
fill FIFO and the read pointer of the result FIFO. The read side of the fill
FIFO then saw up to 15 words between its cleared pointer and the old write
pointer. Its flush steps one word a cycle during the compute reset, so the
words it had not reached when the reset ended were read as packets.

In release 1.2 the request holds until the fabric reset has ended and the
fabric side has acknowledged its own clear, from a ``clk_fabric`` flop that
changes on the clearing edge, through a third bit of the synchronizer back
into ``clk_core`` and one more ``clk_core`` flop. The fabric side clears for
as long as it sees the request, whether its reset lasts or not, and the
ports stay closed throughout (*Zeballos-CGRA design plan*, section Resets).

Hand mutants
------------

Mutants of the new reset control, each run on the sign-off bench's part of
the sweep (26 trials) outside the sign-off command:

============================================== ==================================
mutant                                         failing trials
============================================== ==================================
fabric side clears only in its own reset       19 of 26
request ends with the fabric reset             16 of 26
acknowledgement taken as always given          16 of 26
no extra cycle after the acknowledgement       0 of 26, 0 of 3,374 in the sweep
``core_busy`` without ``core_fifo_clear``      0 of 26, 0 of 3,374 in the sweep
============================================== ==================================

The last two survive. Both are margin that a zero-delay simulation cannot
show: the fabric pointers reach the ``clk_core`` side on the same edge as
the acknowledgement, and the clear ends two edges later, so the extra cycle
covers only a synchronizer bit that resolves one edge late. A trial model of
``zeb_sync`` that took each recently changed bit one edge late at random did
not kill the first either (0 of 1,687 trials at each of two seeds), and it
was not kept. ``core_busy`` covers a one-edge gap in ``ports_closed`` that
needs the same late resolution.

Weaknesses
----------

- The random rounds alone do not find the fault: 0 of 400 failed on the
  release 1.1 RTL, because the window is a few nanoseconds wide and needs a
  count of 13 or more. The sweep finds it.
- The bench runs the clocks at their rated periods. Other clock ratios were
  not simulated, because the bench's port checks assume the rated periods.
- The sweep runs on the RTL only, not on the netlist.
- Two hand mutants of the margin logic survive (section Hand mutants).
