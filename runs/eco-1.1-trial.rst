ECO trial of release 1.1
========================

The first trial of the release 1.1 patch stage (``eco/``) on the routed
release 1.0 column, at commit 973db67's scripts and the patched RTL of
``eco/run_status.patch``. It was run by hand in a scratch folder, not by make,
and it decided the next change of the patch.

The functional diff of the synthesized release 1.1 netlist against the
routed layout found every register input, macro input and output port whose
function changed, by simulating both netlists from the same random register
and port values (16,384 patterns, partly biased toward ones and zeros), and
copied only the gates whose function the layout did not already hold. As a
check, the release 1.0 netlist against its own layout gave no change at all.

========================================= ==========================
figure                                    trial
========================================= ==========================
new flops (all ``u_fill_decoder``)        63
cells added by the patch                  2,867
register pins rewired                     1,425 (368 in the decoder,
                                          16 in the fill FIFO, 1,041
                                          in the result FIFO)
start cells swept as dead                 2,635
new flops per chain (0 to 7)              0, 0, 2, 2, 16, 11, 32, 0
chain 8                                   unchanged, 2,252 flops
detailed route of the touched nets        5 minutes, no violation
========================================= ==========================

The trial stopped at the final placement check: three restored fill cells
overlap start cells (``_082301_``, ``_082285_``, ``_082267_``), so no layout
was written. Timing at placement estimates, before routing, read

::

  u_fill_decoder.bank_write_row[5]$_DFFE_PP_/D   -324.35 (VIOLATED)
  u_fill_decoder.group_data[163]$_DFFE_PP_/D     -303.29 (VIOLATED)

Cause. The patch gates the decoder's beat read with the new
``status_pending``, so every register loaded on a header or a data beat gets
a new next-state function, and the patch rebuilds those cones from new gates
placed up to 29 um away. Those 368 decoder pins are not needed. If
``running`` itself stays set until the status beat is written, the beat read
keeps its release 1.0 logic and only ``running``, the new flops and the
result FIFO change. The run cycles then count the run state without the
status wait, which the specification must say.

Not run: the sign-off command, scan shift, flat timing and the equivalence
check on a patched layout, because none was written.
