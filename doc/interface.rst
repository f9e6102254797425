Zeballos-CGRA interface
=======================

Zeballos-CGRA intersects sparse INT8 fibers. You load operand groups into
its banks, describe the fibers, write each tile's schedule and then start a
run, all through one 256-bit fill stream. Each pass of a run intersects one
activation fiber with one weight fiber in every tile and adds the matched
products into an INT32 accumulator of that tile. Accumulators of drained
passes come back on a 128-bit result stream.

This page gives everything that can be seen at the ports of the column
(``zeb_column``) and of the hardened tile (``zeb_tile``), and the rules for
requests that meet on one address or resource.

Data format
-----------

A group is 256 bits: an index word of sixteen 8-bit coordinates in bits
127:0 (coordinate ``j`` in bits ``8j+7:8j``) and a value word of sixteen
signed 8-bit values in bits 255:128 (value ``j`` in bits ``128+8j+7:128+8j``).
Within a fiber the coordinates rise strictly from group to group and within
each group. Coordinate 255 is padding: it never matches, and it may only
follow the real coordinates of a fiber's last group. A fiber therefore holds
at most 255 nonzeros in at most 16 groups. A fiber may also hold no nonzero,
as one group of padding.

Groups are addressed by an 11-bit linear group address L. Group L is stored
in bank pair ``L mod 8`` at row ``L div 8``: the index word in
``u_bank_index<L mod 8>`` and the value word in ``u_bank_value<L mod 8>``.
A fiber is described by its first L and its group count (1 to 16), and its
groups sit at consecutive addresses, so they interleave across the pairs. The
address wraps from 2047 to 0.

Arithmetic
----------

For a pass of a tile, let ``A`` be the set of (coordinate, value) pairs of
the activation fiber and ``B`` that of the weight fiber, padding left out.
The pass adds

    ``S = sum of a * b over every coordinate c with (c, a) in A and (c, b) in B``

to the accumulator that the tile's context entry for the pass names.
Products are exact signed 8 x 8 bit products. ``S`` and the accumulator are
INT32 and wrap in two's complement. If the context entry has its clear flag
set, the accumulator is set to ``S`` instead.

Ports of the column
-------------------

All ports are on the north edge.

============== ===== ===== ============ ============================================================
port           dir   width clock        function
============== ===== ===== ============ ============================================================
clk_core       in    1                  compute clock, rated period 709 ps
clk_fabric     in    1                  fabric clock, rated period 1000 ps, asynchronous to clk_core
rst_core_n     in    1     asynchronous compute reset, active low
rst_fabric_n   in    1     asynchronous fabric reset, active low
fill_valid     in    1     clk_fabric   fill beat valid
fill_data      in    256   clk_fabric   fill beat
fill_ready     out   1     clk_fabric   fill beat accepted when high with fill_valid
result_valid   out   1     clk_fabric   result beat valid
result_data    out   128   clk_fabric   result beat
result_ready   in    1     clk_fabric   result beat taken when high with result_valid
scan_en        in    1                  scan shift enable, 0 in functional mode
scan_in        in    9                  scan chain inputs
scan_out       out   9                  scan chain outputs
============== ===== ===== ============ ============================================================

Both streams use valid/ready on the rising edge of ``clk_fabric``. A beat is
transferred on an edge where valid and ready are both high. ``fill_ready``
does not wait for ``fill_valid``, and the source may lower ``fill_valid`` or
change ``fill_data`` before the beat is taken. ``result_valid`` does not
wait for ``result_ready``, and once raised it stays high with
``result_data`` held until the beat is taken, except at a reset.

Fill packets
------------

The fill stream carries packets. The first beat of a packet is its header.
Bits 1:0 of the header give the kind, and bits that the tables below do not
name must be written as zero. A header that breaks this rule, and a
descriptor write to feeder 9 to 15, still take the effect described below,
and they set the packet error flag that the next status beat reports (see
Run status beat).

============ ===== =========================================== ===============
kind         bits  header fields                               beats
============ ===== =========================================== ===============
bank write   0     18:8 first L, 31:24 group count minus one   1 + groups
descriptor   1     11:8 feeder, 19:16 slot, 34:24 first L,     1
                   39:36 group count minus one
context      2     15:8 tile mask, 19:16 pass,                 1
                   23:20 accumulator, 24 clear
run          3     19:16 pass count minus one, 47:32 drain     1
                   mask, 48 status
============ ===== =========================================== ===============

Bank write
  The header is followed by 1 to 256 data beats, one group each, in the
  group format above. Beat ``i`` is written to group ``L + i``.

Descriptor write
  Writes slot ``slot`` of the descriptor table of feeder ``feeder``. Feeder 0
  reads the activation fiber, feeder ``t + 1`` the weight fiber of
  ``u_tile<t>``. Feeders 9 to 15 do not exist, and a write to them has no
  effect.

Context write
  Writes context entry ``pass`` (accumulator index and clear flag) in every
  tile whose bit is set in the tile mask (bit ``t`` for ``u_tile<t>``).

Run
  Runs passes 0 to ``pass count - 1``. Pass ``p`` intersects the fiber of
  slot ``p`` of feeder 0 with the fiber of slot ``p`` of feeder ``t + 1`` in
  ``u_tile<t>``, for all eight tiles, and updates the accumulator that
  context entry ``p`` of that tile names. If bit ``p`` of the drain mask is
  set, the pass is drained: after the update, the accumulators of all eight
  tiles are sent on the result stream. If ``status`` is set, the run ends
  with a status beat on the result stream.

Packets take effect in the order in which they arrive. A run packet holds
every later packet until all eight tiles have finished the run's last pass.
A run packet with ``status`` set holds every later packet for longer, until
its status beat has been written into the result FIFO.
The fill FIFO takes up to 8 beats behind it, and ``fill_ready`` then stays
low until the run has ended. You can therefore tell that a run has ended when
the ninth beat sent behind it is accepted, or, for a run with ``status`` set,
when its status beat arrives.

Configuration state
-------------------

The column has no register that you read back. Its state is written by the
packets above.

=================== ========================== ================================== ===============
state               size                       written by                         rst_core_n
=================== ========================== ================================== ===============
operand banks       16 x 256 x 128 bits        bank write                         kept
descriptor tables   9 x 16 x (11 + 4 bits)     descriptor write                   cleared (L 0, 1 group)
context tables      8 tiles x 16 x (4 + 1 bit) context write                      cleared (accumulator 0, no clear)
accumulators        8 tiles x 16 x 32 bits     run                                cleared to 0
=================== ========================== ================================== ===============

Result stream
-------------

A drained pass gives exactly two result beats. The first carries tiles 0 to
3 and the second tiles 4 to 7, with tile ``t`` in bits ``32(t mod 4)+31 :
32(t mod 4)``. Beats leave in pass order and run order, and none is lost or
repeated however long ``result_ready`` is held low. Passes that are not
drained give no beat.

The result port needs two ``clk_fabric`` cycles (2.82 ``clk_core`` cycles)
for a drained pass. Runs whose drained passes come faster than that are held
back by the result port: the tiles stall a drained pass until its
accumulator value has room in a 4-entry queue in each tile.

Run status beat
---------------

A run packet with ``status`` set (bit 48) ends with exactly one extra beat on
the result stream, the status beat. It follows every result beat of its run
and comes before any beat of a later run. A run with no drained pass gives
the status beat alone. A run with ``status`` 0 behaves exactly as in release
1.0: the same beats in the same order and the same cycle counts.

=========== ===================================================================
bits        field
=========== ===================================================================
15:0        run number: runs accepted since ``rst_core_n``, this one included,
            modulo 65,536. The first run after reset is 1. Runs with
            ``status`` 0 are counted too.
20:16       drained passes of the run, 0 to 16. The run gave twice this
            number of result beats ahead of the status beat.
31:21       0
63:32       run cycles, saturating at 4,294,967,295
64          packet error
127:65      0
=========== ===================================================================

Run cycles
  The number of ``clk_core`` cycles that the packet decoder spends in the
  run state before the wait for the status beat, that is, the number of
  rising ``clk_core`` edges at which ``u_fill_decoder.running`` is 1 and
  ``u_fill_decoder.status_pending`` is 0 during the run. The decoder sets
  ``running`` on the edge after it takes the run header. In a run with
  ``status`` 0 it clears ``running`` on the edge after the done chain reports
  the run's last pass finished in every tile, as in release 1.0. In a run
  with ``status`` set, that edge sets ``status_pending`` instead, and
  ``running`` and ``status_pending`` both clear on the edge that writes the
  status beat into the result FIFO, so the wait holds later packets as the
  run itself does. The count includes
  stalls from bank conflicts and from a full result path, and the done
  chain's latency, which depends on the tile that finishes last. For the
  ``T0`` run, laid out as in section Throughput, it is 34. It is 35 if
  coordinate 15 of the two groups differs (for example when one group has 16
  nonzeros and the other ends in padding), because the merge then retires the
  two windows in separate cycles. If instead each tile reads a copy of the
  weight group on a bank pair of its own, so that the read of ``u_tile0``
  shares the activation's pair, the two figures are 35 and 36.

Packet error
  Set by a header beat with a nonzero bit in bits 255:2 that the packet
  table does not name for its kind, and by a descriptor write to feeder 9 to
  15. It stays set until a status beat is written into the result FIFO,
  which reports it and clears it in the same cycle. Because a status run
  holds every later packet until that write, no header can meet it, and an
  error always belongs to exactly one status beat. The packets that set it
  keep their release 1.0 effect.

Pair tag
  Result beats pass through the result FIFO tagged as the first or second
  beat of their pair, and after ``rst_fabric_n`` the result port drops beats
  up to the next first beat. The status beat is written tagged as a first
  beat, and it leaves the result collector's pair tag, receive slots, count
  and drain credits as they were, so no pair is split and ``u_tile0`` gets
  no extra credit.

Flow control
  With ``result_ready`` low the status beat waits in the result FIFO like a
  result beat, and it is never lost or repeated. At most one status beat is
  waiting to be written at any time.

Reset
  ``rst_core_n`` clears the run number and the packet error flag. A compute
  reset during a run with ``status`` set drops the run's status beat with
  the rest of the run. A fabric reset drops a status beat not yet taken,
  like a result beat, and the result stream resumes with the next first
  beat, which may be a status beat.

Ordering and conflicts
----------------------

====================================== =====================================================================
requests that meet                     outcome
====================================== =====================================================================
bank write and feeder read, one word   Cannot overlap. A bank write ahead of a run packet is complete
                                       before the run reads any bank, and the next bank write waits for
                                       the run to end.
two bank writes to one word            The later one holds.
nine feeders on one bank pair          One read per bank pair per ``clk_core`` cycle, granted round-robin
                                       over the feeders that request it. The order in which feeders are
                                       served is free. Each feeder's own reads stay in order.
context write during a run             Cannot happen. It waits behind the run packet, so every pass of the
                                       run uses the context that was written before the run.
descriptor write during a run          As for a context write.
two context writes to one entry        The later one holds.
one accumulator in several passes      Passes update it in pass order. A pass that does not clear it adds
                                       to the value that the pass before left, with no cycle between them.
result_ready held low                  Drained passes wait in the tiles, the drain chain, the 8-entry
                                       result FIFO and the result port, which holds one beat in its own
                                       register beside the FIFO, 9 beats in all. A tile whose queue of
                                       accumulator values is full starts no further drained pass, and passes
                                       that are not drained go on. Nothing is lost. A run with ``status`` set
                                       and four drained passes, started with the result path empty,
                                       therefore ends while ``result_ready`` is held low.
status beat and result beats of a run  The status beat is written into the result FIFO after the last result
                                       beat of its run, once every result beat of that run and of earlier
                                       runs has been written.
status run and the next packet         The next packet waits until the status beat is in the result FIFO.
                                       With ``result_ready`` low and the FIFO full, that can be long after
                                       the tiles have finished.
malformed header and a status beat     Cannot meet in one cycle. The error is reported by the first status
                                       beat written after the header, and cleared by it.
====================================== =====================================================================

Throughput
----------

In each ``clk_core`` cycle a tile retires one window of coordinates from at
least one of its two fibers, and from both when their last coordinates are
equal. A pass of ``a`` activation groups and ``b`` weight groups therefore
takes at most ``a + b`` cycles of the merge at W = 16 (``16(a + b) / W`` in
general), and the next pass follows with no cycle between them. Bank
conflicts, the 32-group activation window and the result port can add
cycles.

The specification counts nonzeros where this page counts groups. Padding
passes through the merge like any coordinate, so a fiber of ``n`` nonzeros
takes ``ceil(n/16)`` groups of the merge (an empty fiber takes one), and the
two counts agree for fibers that fill their groups.

The sustained workload is four runs of 16 passes with drain mask 8888
(hexadecimal). Every tile accumulates each output over four passes and
clears it at the first of them. Every fiber, activation and weight alike,
has a group count drawn uniformly from 1 to 16 and its coordinates drawn at
random. The workload's figure is

    ``bound_pct = 100 * (T - T0) / sum over passes of max over tiles of 16 (ceil(a/16) + ceil(b/16)) / W``

where ``a`` and ``b`` are the nonzeros of a tile's two fibers in the pass,
``T`` counts ``clk_core`` cycles from the acceptance of the run packet to the
last result beat of the run, and ``T - T0`` and the sum are both taken over
the four runs. ``T0`` is the same count for the ``T0`` run, one drained pass
with one group on each side, taken on the idle design. Every tile reads the
same weight group, which lies on another bank pair than the activation
group. The nine reads of the run meet on eight bank pairs, so at least two
always share one, and the count depends on which do (see Run cycles).
``T0`` is the specified fixed latency and must be at most 80 ``clk_core``
cycles.

Clocks, resets and modes
------------------------

``clk_core`` clocks the banks, feeders, tiles and almost all logic of the
column. ``clk_fabric`` clocks only the write side of the fill FIFO, the read
side of the result FIFO and the port handshakes. Both clocks must run while
either reset is asserted. Outside a reset either clock may stop, and either
may run at a longer period than its rated one. A reset must stay asserted
for at least 16 cycles of each clock. At power-up you must assert both
resets together.

``rst_core_n`` (compute reset)
  Closes the fill and result ports on a ``clk_fabric`` edge first, and only
  then resets the compute logic. The fall of the pin is synchronized into the
  compute domain and then into the fabric domain, so at the rated clock
  periods the ports can still transfer on up to seven ``clk_fabric`` edges
  after it and are closed from the eighth edge on. The compute logic enters
  reset only after that. The compute reset resets the packet decoder,
  feeders, descriptor and context tables, accumulators, tiles, drain chain
  and result collector. The banks keep their contents. The fill beats still
  in the FIFO and the result beats not yet taken are dropped, and so is the
  rest of a packet that the reset cut. The fabric logic keeps track of packet
  boundaries across a compute reset, so the source must go on with the beats
  of a packet that it had started, and after release the decoder skips them
  up to the next header. The ports reopen once the compute logic is out of
  reset.

``rst_fabric_n`` (fabric reset)
  The fall of the pin is synchronized, and the fabric logic enters reset on
  the second or third ``clk_fabric`` edge after it. ``fill_ready`` and
  ``result_valid`` are low from that edge on, so no beat is taken or offered
  while the fabric logic is in reset. The fill framer and the result port
  are reset. The FIFO pointers and the fill beats in the FIFO are kept, and
  the compute side goes on. Fill beats accepted before the reset are still
  executed, and the next beat after the reset is taken as a header, so a
  packet that the reset cut ends there. Result beats not yet taken are
  dropped. Beats that the compute side writes into the result FIFO while the
  ports are closed may be dropped too, and which of them are dropped is not
  specified. The result stream resumes with the first beat (tiles 0 to 3) of
  a drained pass, or with a status beat, so beat pairs are never split.

Either reset may be asserted while the other is asserted. If the two overlap
by at least four cycles of the slower clock, the column ends as after both
together: the compute logic is reset, both FIFOs are empty and the next beat
is a header. A shorter overlap in which ``rst_fabric_n`` falls first may
let the ports open between the two, and it then acts as a fabric reset
followed by a compute reset.

No port accepts or offers a transfer while the logic behind it is in reset.
The fill port is first open on the first ``clk_fabric`` edge at which
``fill_ready`` is high after both resets have ended. The first beat after a
fabric reset, or after both resets, is a header. After a compute reset alone
you go on with the packet that you had started.

Scan
~~~~

In shift mode ``scan_en`` is 1 and both clocks run at 10 ns. Chain ``k`` (0 to
7) is clocked by ``clk_core`` and runs from ``scan_in[k]`` through every tile
from ``u_tile0`` to ``u_tile7`` and back through registers of the column to
``scan_out[k]``. Chain 8 holds the ``clk_fabric`` registers of the column.
``scan_en`` holds every clock gate open. In functional mode ``scan_en`` must
be 0, and ``scan_out`` is not specified.

Tile interface
--------------

The tile is hardened once and placed eight times. Each copy learns its
position from ``tile_index``. Every tile port is registered at the pin, so
every path between two tiles, and between the column and a tile, runs from
one register to the next across the channel.

========================= ===== ===== ====== ==========================================================
port                      dir   width edge   function
========================= ===== ===== ====== ==========================================================
clk_core                  in    1     east   compute clock
rst_core_n                in    1     east   synchronous reset, active low, registered by the column
scan_en                   in    1     east   scan shift enable
tile_index                in    3     east   position, 0 at the north, tied by the column
bc_in_valid               in    1     north  broadcast beat valid
bc_in_tag                 in    8     north  broadcast tag
bc_in_data                in    256   north  activation group or context write
bc_out_valid, _tag, _data out   265   south  the broadcast, one cycle later, to the tile below
feed_valid                in    1     east   weight group valid
feed_tag                  in    1     east   last group of the weight fiber
feed_data                 in    256   east   weight group
feed_credit               out   1     east   one pulse for each freed weight buffer entry
drain_out_valid           out   1     north  drain beat valid
drain_out_data            out   128   north  drain beat
drain_out_credit          in    1     north  one pulse for each entry freed in the receiver above
drain_in_valid            in    1     south  drain beat from the tile below
drain_in_data             in    128   south  drain beat from the tile below
drain_in_credit           out   1     south  one pulse for each freed receive buffer entry
credit_out                out   7     north  released activation groups, modulo 128, minimum of this
                                             tile and those below
credit_in                 in    7     south  credit_out of the tile below
done_out                  out   6     north  finished passes, modulo 64, minimum of this tile and
                                             those below
done_in                   in    6     south  done_out of the tile below
scan_in                   in    8     north  scan chains 0 to 7
scan_out                  out   8     south  scan chains 0 to 7
========================= ===== ===== ====== ==========================================================

Every north pin lies on the same track as its south counterpart
(``bc_in_*`` and ``bc_out_*``, ``drain_out_*`` and ``drain_in_*``,
``credit_out`` and ``credit_in``, ``done_out`` and ``done_in``, ``scan_in``
and ``scan_out``).

Broadcast
~~~~~~~~~

The feedthrough register captures ``bc_in_*`` on every edge and drives
``bc_out_*`` from it, so a beat reaches ``u_tile<t+1>`` exactly one cycle
after ``u_tile<t>``. Bit 0 of the tag tells the two kinds of beat apart.

=========== ========================================= ======================================
tag bits    activation group (bit 0 = 0)              context write (bit 0 = 1)
=========== ========================================= ======================================
4:1         pass number                               unused, 0
5           first group of the pass                   unused, 0
6           last group of the pass                    unused, 0
7           pass is drained                           unused, 0
data        the group                                 7:0 tile mask, 11:8 pass,
                                                      15:12 accumulator, 16 clear
=========== ========================================= ======================================

Activation groups go into a 32-group buffer. The column may send activation
group ``n`` of the run sequence only when every tile has released group
``n - 32``. A tile releases a group when the group leaves its operand window.
The count of released groups is 7 bits wide and wraps at 128. ``credit_out``
is the registered modular minimum of this tile's count and ``credit_in``:
of two counts ``x`` and ``y``, ``x`` is the smaller when
``(y - x) mod 128`` is below 64. ``u_tile7`` ignores ``credit_in``.

Weight feed
~~~~~~~~~~~

Weight groups of a tile's passes arrive on the feed port in pass order, each
fiber's last group with ``feed_tag`` set. The column holds a 16-entry credit
count for each tile and sends a group only against a credit. The tile returns
one ``feed_credit`` pulse when a group leaves its weight window.

Passes
~~~~~~

A tile starts pass ``p`` when the first groups of both fibers are present
and the previous pass has retired its last windows. It reads context entry
``p`` at that point. A drained pass starts only once it has reserved an
entry in the tile's 4-entry queue of accumulator values. ``done_out`` counts
finished passes (modulo 64, the modular minimum as for ``credit_out``); a
pass is finished when its accumulator has been written back and, if it is
drained, the accumulator value after the pass is in the queue.

Drain chain
~~~~~~~~~~~

The drain chain carries 128-bit beats up the column on credits. Each
``drain_in`` has a 4-entry receive buffer, and each sender starts with 4
credits. ``u_tile3`` and ``u_tile7`` start beats: at each drained pass,
``u_tile7`` starts the beat of tiles 4 to 7 and ``u_tile3`` the beat of tiles
0 to 3, each with its own accumulator value after the pass in lane 3 and
zeros elsewhere. The other tiles write their accumulator value after the
pass into lane ``tile_index mod 4`` of the beat of their half and pass the
beat of the other half on unchanged. ``u_tile3`` sends the beat of
tiles 0 to 3 of a pass ahead of the beat of tiles 4 to 7 of that pass, so
beats reach the column in the order of the result stream. ``u_tile7``
ignores ``drain_in_*``.

Changes from release 1.0
------------------------

Release 1.1 adds the run status beat. The SoC's driver gets an end-of-run
event, the run's compute time and a sign of a malformed packet on the result
stream, which it already reads. Release 1.2 keeps it and makes two resets
that overlap by at least four cycles of the slower clock end as both resets
together (section Clocks, resets and modes). These are the two changes to
the RTL since the RTL freeze of release 1.0, and they are made as a
functional ECO on the routed release 1.0 column, so the tile and every
release 1.0 cell of the column stay as they were.

====================================== ======================================================================
item                                   change
====================================== ======================================================================
run header bit 48                      was reserved (written as zero), now ``status``
result stream                          one status beat at the end of each run with ``status`` set
holding of later packets               a run with ``status`` set holds them until its status beat is in the
                                       result FIFO, a run with ``status`` 0 as before
header checks                          a malformed header or a descriptor write to feeders 9 to 15 sets the
                                       packet error flag, with no other change in its effect
overlapping resets                     an overlap of at least four cycles of the slower clock ends as both
                                       resets together (release 1.2)
ports, tile, banks, timing             unchanged
====================================== ======================================================================

