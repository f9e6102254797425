Zeballos-CGRA design review
===========================

The plan of Zeballos-CGRA was reviewed before design work by reviewers who had
only the *Zeballos-CGRA Block Implementation Specification* and the plan. Each
finding below was shown with a concrete failing case, and the plan was
corrected for each one. Rows R12 to R17 were found later in a further reading
of the plan and were handled in the same way. The plan as corrected is
*Zeballos-CGRA design plan*, and the ports and ordering rules are in
*Zeballos-CGRA interface*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Forty activation groups have been sent, ``u_tile3`` has released 8 with
       its buffer full and ``u_tile2`` has released 40. In 6 bits the two
       counts differ by exactly 32, so the modular minimum returns 40 for one
       order of the tiles. The column sends groups 40 to 71 into a full
       buffer, and the feedthrough register, which has no enable, loses them.
     - serious
     - Release counts, ``credit_in`` and ``credit_out`` are 7 bits wide
       (modulo 128), more than twice the 32 groups in flight.
     - ``test=r1``
   * - R2
     - At W = 16 the activation fiber is {0 to 15} and the weight fiber
       {5, 20 to 34} followed by {40, padding}. Coordinate 5 matches in the
       first cycle and the activation fiber is then exhausted. In the next
       cycle its window still holds the old group, which counts 5 again, or
       the first group of the next pass, which adds 20 to 34 to this pass.
     - serious
     - Each window has a valid bit that clears when the last window of its
       fiber advances out and masks the match. The next pass loads only when
       both fibers are exhausted.
     - ``test=r2``
   * - R3
     - With one-group fibers and every pass drained the bound is 2 cycles a
       pass, but a 32-bit drain chain needs 8 cycles to move eight sums
       through ``u_tile0``. ``bound_pct`` reads 400, and about 200 with
       32-group fibers.
     - serious
     - The drain chain is 128 bits wide with two beats a drained pass. The
       result port floor of 2.82 ``clk_core`` cycles a drained pass is stated,
       and the sustained workload accumulates each output over at least four
       fibers.
     - ``test=r3``, ``test=workload``
   * - R4
     - With ``result_ready`` low the collector fills and drops its ready at
       edge t. ``u_tile0`` sees that at t + 2, after it has sent words at
       t + 1 and t + 2. On release one held word is sent twice, and the count
       of forwarded words then takes a word of the next pass.
     - serious
     - The drain chain is credit based, with a 4-entry receive buffer at
       each ``drain_in`` and at the collector.
     - ``test=backpressure``
   * - R5
     - Pass 0 clears accumulator 3 and pass 1 adds to it, both with one-group
       fibers. Pass 0 writes back at edge t + 1, and pass 1 loads its running
       register from the file at the same edge. Pass 1 then gives the old
       value plus 5 instead of 15.
     - serious
     - The accumulator index of the next pass is compared with the write-back
       in flight and the total is forwarded.
     - ``test=r5``
   * - R6
     - ``rst_core_n`` falls in mid-packet while ``fill_ready`` stays high for
       two or three fabric edges, and beats are taken while the decoder is in
       reset. ``rst_fabric_n`` alone clears a write pointer of 5 (Gray 0111)
       to 0, three bits at once, and the core reads stale entries into a
       bank. A core reset does the same to the result FIFO.
     - serious
     - The ports close before the logic behind them is reset, and FIFO
       pointers are cleared only when the two resets overlap, on both sides
       and behind closed ports. The first form of this fix, a combined
       asynchronous reset, was replaced after R15, and its clear was made
       two-sided after D1.
     - ``test=reset_core``, ``test=reset_fabric``
   * - R7
     - At W = 16 the tile holds about 14,400 flops (48 buffered groups of 256
       bits, staging, windows and accumulators), about 5,240 um2 as scan
       flops, against 5,900 um2 planned for all 36,000 cells. The other cells
       would average 0.030 um2, less than the smallest inverter (0.044 um2).
     - serious
     - The tile is sized for about 7,400 um2 of cells at 68% (about 116 x 96
       um), with a pitch of 104 um and a column of about 222 x 860 um.
       The first layout confirmed the finding: scan added 17% of area, and
       the tile was made 131.058 x 110 um, at a pitch of 116.64 um in a
       column of 249.75 x 967.41 um.
     - Area of the first synthesis (7,319 um2) and placed tile utilization
       (84.7% on the first outline, 64.2% as built), runs tile-sizing and
       own-checks-5
   * - R8
     - Over the SRAMs alone there are 905 M5 and 679 M7 tracks, fewer than
       the 2,048 trunks. After power straps and the routing factor the east
       half offers about 2,470 usable tracks for about 2,400 wires.
     - serious
     - The trunks also use M5 and M7 over the feeder band. The count was
       corrected again in R17.
     - Global route of the column (overflow, congestion map, layer use)
   * - R9
     - Row taps arrive with the tile clock pins, about 150 ps before the
       registers they feed. An SRAM clocked from a tap is 150 ps early
       against a skew limit of 120 ps, and its input paths lose 150 ps.
     - moderate
     - The SRAM clock pins hang on the register tree of their row and arrive
       with its registers, those of the two outer rows at each end 40 ps
       after them for their long write data paths.
     - Flat skew report with the SRAM clock pins, slack of the SRAM input
       and output paths
   * - R10
     - Address, bank register, stream register, tile input register, buffer,
       staging and window give 7 cycles from the grant to the window,
       against at most 6.
     - moderate
     - An empty buffer is bypassed. The tile input register writes the
       staging register, and the window loads on edge 6.
     - ``test=r10``
   * - R11
     - Counted in the same way as the activation loop, the weight loop takes
       11 cycles and not 8. A 16-group fiber fills the buffer, so the next
       pass cannot be fetched a pass ahead, and only about 5 cycles of
       conflict delay are hidden.
     - moderate
     - The plan states 11 cycles and drops the claim. The depth of 16 is
       confirmed by the dense workload.
     - ``test=dense``
   * - R12
     - A context write for pass 3 is sent right behind a run packet. The
       decoder passes it to the broadcast head while the tiles are still in
       pass 0, and pass 3 runs with the new context. A descriptor write
       changes fibers that are not yet fetched in the same way.
     - serious
     - Every packet behind a run waits until all tiles have finished the
       last pass of the run. A done chain reports it as the 6-bit modular
       minimum of finished passes, like the credit chain.
     - ``test=order``
   * - R13
     - ``u_tile2`` finishes a drained pass while ``u_tile3``, which starts the
       beat of its half, is still busy, or while ``result_ready`` is low. The
       sum has nowhere to wait for its beat, and the next pass needs the
       accumulator register.
     - serious
     - Each tile has a 4-entry finished-sum queue. A drained pass starts only
       after it has reserved an entry.
     - ``test=order``, ``test=backpressure``
   * - R14
     - ``rst_core_n`` is asserted halfway through a bank write. After the
       release the decoder takes the next data beat of the cut packet as a
       header and executes whatever its kind bits name.
     - serious
     - The fabric side adds a start-of-packet bit to each beat, and the
       decoder re-synchronizes on it.
     - ``test=reset_core``, ``test=reset_fabric``
   * - R15
     - The combined FIFO reset of the first R6 fix asserts asynchronously
       into running logic. A compute reset drops ``fill_ready`` and
       ``result_valid`` at any point of a ``clk_fabric`` cycle, so a transfer
       can be half seen at the edge.
     - serious
     - No reset crosses between the domains asynchronously. The ports close
       on a ``clk_fabric`` edge before the compute reset takes effect, FIFO
       pointers are cleared only when the two resets overlap, on both sides,
       and the read side flushes.
     - ``test=reset_core``, ``test=reset_fabric``, clock-domain crossing
       check of sign-off
   * - R16
     - A fabric reset arrives after the first beat of a pair has been taken.
       The second beat stays in the result FIFO, and the stream resumes with
       tiles 4 to 7 of that pass in the place of tiles 0 to 3.
     - serious
     - A first-of-pair bit goes through the result FIFO, and the fabric side
       drops beats until a first beat.
     - ``test=reset_fabric``
   * - R17
     - The track budget counted M7 over the tiles. A trunk there cannot be
       tapped, because the tile owns M6 below it and the trunk has no way
       down to the select logic in the band. The budget thus counted tracks
       that the crossbar cannot use.
     - serious
     - A strip 12 um wide along the east edge of the tile is kept free of M6.
       The budget is counted again with tappable tracks only, and the trunks
       take about 88% of them (*Zeballos-CGRA design plan*, section Crossbar
       track budget).
     - Global route of the column (overflow, congestion map, layer use)

Release 1.1 change
------------------

The run status beat of release 1.1 (*Zeballos-CGRA interface*, sections Run
status beat and Changes from release 1.0) was read against the interface
and the release 1.0 top-level RTL before its RTL was written. The change was
corrected for each finding below. The tests named here are in the release
1.1 patch, and the last column says where each stands.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With ``result_ready`` low and the result path full, run A (status
       set, one drained pass) finishes in the tiles, so the decoder takes
       runs B and C, which end too. Three status beats then wait where one
       record is kept, and an error seen after A ends is reported in A's
       beat or cleared unreported.
     - serious
     - A run with ``status`` set holds every later packet until its status
       beat is in the result FIFO. The error flag is sampled and cleared at
       that write.
     - ``test=status`` (back-to-back status runs with ``result_ready`` held
       low and a malformed packet between them); passed in both simulators
       and in the sign-off command's bench run (run eco-1.1)
   * - C2
     - Run A's pair is tagged first and second and its status beat toggles
       the tag, so run B's pair is tagged second and first. A fabric reset
       with B's first beat at the FIFO head drops it, and every later pair
       is read one beat out of step.
     - serious
     - The status beat is written tagged first and leaves the collector's
       pair tag, slots, count and credits unchanged.
     - ``test=status_reset`` (fabric reset with a status beat and a pair in
       the result FIFO); passed in both simulators and in the sign-off
       command's bench run (run eco-1.1)
   * - C3
     - The decoder learns of the last pass through the done chain 3 to 10
       cycles after it ends, so a count "until every tile has finished"
       differs from any counter by a data-dependent amount, and tests that
       bound it from above pass a counter that stops early.
     - moderate
     - Run cycles are the decoder's cycles in the run state, with the value
       for the ``T0`` run given, and every status run is checked exactly.
     - ``make bench-run-cycles`` in the patched tree binds a probe into the
       fill decoder and checks the run cycles of all 236 status beats of the
       three status tests exactly, stalled runs among them; passed, and
       failed on a decoder whose count starts at 2. The sign-off bench may
       not reach inside the design, so it checks ``T0`` exactly (34 and 35)
       and every other run between 1 and the cycles from its header to its
       status beat; it failed on the same decoder.
   * - C4
     - A new ``clk_core`` flop on chain 8, which holds only ``clk_fabric``
       flops, makes a scan hop between the clocks.
     - moderate
     - New flops join the chains of their own clock in pairs, each behind the
       nearest flop of those chains, so new ``clk_core`` flops join chains 0
       to 7 and chain 8 takes ``clk_fabric`` flops alone.
     - Scan shift of every chain and flat timing in ``shift`` on the patched
       layout (``make own-checks``, runs eco-1.1 and eco-1.2)
   * - C5
     - The run number wraps after 65,536 runs and the counter saturates after
       2^32 cycles, both far past the bench's time, so their mutants survive.
     - moderate
     - The wrap and the saturation are proved on the fill decoder alone.
     - ``make decoder-counters`` in the patched tree (proof by induction);
       passed, and failed on decoders whose run number or counter is cut
       short

Release 1.2 change
------------------

The FIFO pointer clear of release 1.2 (*Zeballos-CGRA design plan*, section
Resets) was reviewed against the interface and the release 1.1 top-level RTL
after its RTL was written, apart from its design. D1 is the fault that the
change fixes, and D2 and D3 are the review's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - 15 fill beats are taken and both FIFO pointers stand at 15.
       ``rst_fabric_n`` falls for 16 ns, and ``rst_core_n`` falls 7.5 to
       10.5 ns after it. The compute side clears its pointers, but the
       fabric reset ends before the request has crossed, so the fill FIFO's
       write pointer stays at 15. The decoder then reads old run headers
       between the cleared read pointer and the old write pointer, and the
       column sends status beats of runs that nobody sent.
     - serious
     - The request holds until the fabric reset has ended and the fabric
       side has acknowledged its clear from a flop on the clearing edge. The
       fabric side clears for as long as it sees the request, and the ports
       stay closed throughout.
     - ``test=reset_overlap`` in the sign-off bench (16 of 26 trials fail on
       the release 1.1 RTL) and ``make bench-reset-overlap`` (23 of 3,374
       and 23 of 1,205 fail on it, 0 of 6,584 on release 1.2),
       ``runs/reset-overlap.rst``
   * - D2
     - The pins need not overlap for the clear to start: with
       ``rst_core_n`` rising 250 ps before ``rst_fabric_n`` falls, the
       compute reset, two registers later than the pin, still meets the
       synchronized fabric reset. With the fabric reset first the clear can
       start after the fabric logic has left reset. The plan and a comment
       said that the clear starts while both domains are in reset.
     - minor
     - The plan and the comment say that the clear starts when the compute
       reset meets the synchronized fabric reset. The ports are closed
       throughout, so nothing changes at the ports.
     - Text only. The sweep covers these offsets (-20 to +40 ns).
   * - D3
     - The overlap test runs at the rated clock periods only, because the
       bench's port checks assume the rated closing window of the compute
       reset. With ``clk_core`` at 3 ns it reports ports open in reset that
       are legal at that period.
     - minor
     - None in this release. The interface allows slower clocks, and the
       project's bench does not run them.
     - Open
