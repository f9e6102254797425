Pipeline latencies by a probe
=============================

Two latencies of the specification's table were left open: from the window
load of a pass to its accumulator write-back, and from the last write-back
in ``u_tile7`` to the end of the run in the fill decoder. The testbench sees
only the ports, so the register stages were counted in the RTL of the freeze
(commit b966fc2, unchanged at faeec17) and then seen in a Verilator build of
the testbench with a probe module bound to it, which read the design by
hierarchical names and printed the clock edge of each event. The probe and
its build stayed outside the repository, and both runs passed with it
(``+test=r10`` printed ``FIGURE t0_cycles 48`` and BENCH PASS, ``+test=r5``
BENCH PASS).

Lines of the ``r10`` run::

    edge 174 tile0 window_load
    edge 175 tile0 window_advance ... pass_end 1
    edge 183 tile0 write_back accumulator 0 total 1725
    edge 190 tile7 write_back
    edge 199 top done_chain[0] 1 (loaded at edge 198)
    edge 201 decoder running 0 (loaded at edge 200)

=============================================== ===== =========
latency                                         RTL   simulated
=============================================== ===== =========
window load to write-back                       9     9
last window advance to write-back               8     8
``u_tile7`` write-back to the decoder's run end 10    10
``u_tile7`` write-back to the next packet read  11    11
=============================================== ===== =========

In ``r5`` two passes on one accumulator loaded at edges 135 and 137 and were
written back at 144 and 146, so the nine edges hold for each pass. The run
end is set by whichever tile finishes last, and ``u_tile7`` is last here only
because the broadcast reaches it seven edges after ``u_tile0``.
