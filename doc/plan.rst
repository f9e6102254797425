Zeballos-CGRA design plan
=========================

Zeballos-CGRA is the sparse INT8 compute column of an edge inference SoC,
built in ASAP7 for a compute clock of 1.41 GHz. Eight copies of one hardened
tile (``zeb_tile``, instances ``u_tile0`` at the north to ``u_tile7``) are
stacked along the west edge of the column (``zeb_column``). The top level of
the column holds 16 operand SRAMs, nine feeders, a crossbar and the fabric
interface along the east edge. In each pass a tile intersects one activation
fiber with one weight fiber, multiplies the values whose coordinates match and
adds the products into an INT32 accumulator. The activation fiber is broadcast
down the column, and each tile receives its weight fiber from the crossbar.

The ports, packets, data format and ordering rules are given in
*Zeballos-CGRA interface*, and you should read it first. Limits named here as
the specification's are those of the *Zeballos-CGRA Block Implementation
Specification*. The faults found in the plan and their fixes are listed in
*Zeballos-CGRA design review*.

Column
------

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - unit
     - module
     - function
   * - fill framer
     - ``zeb_fill_framer``
     - Follows the packet lengths on ``clk_fabric`` and marks the first beat
       of each packet with a start bit.
   * - fill FIFO
     - ``zeb_async_fifo``
     - 8 entries of 257 bits from ``clk_fabric`` to ``clk_core``, Gray
       pointers through ``zeb_sync``.
   * - packet decoder
     - ``zeb_fill_decoder``
     - Executes packets in order. A beat with the start bit is always taken
       as a header. Packets behind a run wait until the run has ended.
   * - bank arbiters
     - ``zeb_bank_arbiter`` (8)
     - One per bank pair. A fill write is granted first, then reads
       round-robin over the nine feeders. A grant drives the index and the
       value SRAM of the pair together.
   * - feeders
     - ``zeb_feeder`` (9)
     - Address generators with a 16-entry descriptor table each. Feeder 0
       reads the activation fiber and feeder ``t + 1`` the weight fiber of
       ``u_tile<t>``. Reads are issued only against credits.
   * - crossbar
     - ``zeb_crossbar``
     - Bank read registers (8 x 256 bits) on vertical trunks, an 8:1 one-hot
       AND-OR select and a register for each of the nine streams.
   * - broadcast head
     - ``zeb_broadcast_head``
     - The register of stream 0. It drives the broadcast pins of ``u_tile0``
       with activation groups and context writes.
   * - result collector
     - ``zeb_result_collector``
     - Takes drain beats from ``u_tile0`` into a 4-entry receive buffer
       against credits and marks the first beat of each pair.
   * - result FIFO
     - ``zeb_async_fifo``
     - 8 entries of 129 bits from ``clk_core`` to ``clk_fabric``.
   * - result port
     - ``zeb_result_port``
     - Drives the valid/ready result stream. After a reset it drops beats
       until the first beat of a pair.
   * - reset control
     - ``zeb_reset_ctrl``
     - Reset synchronizers, port closing, the compute reset and the FIFO
       pointer clear.
   * - operand banks
     - ``zeb_sram_256x128`` (16)
     - ``u_bank_index0`` to ``u_bank_index7`` and ``u_bank_value0`` to
       ``u_bank_value7``, each around one ``fakeram_256x128`` macro.

Feed pipeline
~~~~~~~~~~~~~

A feeder walks the groups of each fiber in order and requests bank pair
``L mod 8`` at row ``L div 8``. Without a bank conflict a group reaches the
operand window of its tile on the sixth ``clk_core`` edge after the grant.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge after grant
     - register
   * - 1
     - SRAM address and enable
   * - 2
     - bank read register
   * - 3
     - stream register of the tile row (weight), or broadcast head register
       (activation)
   * - 4
     - tile input register (feed input register, or the feedthrough register
       of ``u_tile0``)
   * - 5
     - staging register
   * - 6
     - operand window

When the buffer of a side is empty, the tile input register writes the
staging register directly, so the buffer adds no cycle. A bank conflict holds
the request at its arbiter and adds cycles ahead of edge 1.

The feedthrough register of each tile captures the broadcast on every edge,
with no enable, and drives it to the tile below. ``u_tile<t>`` therefore sees
an activation group ``t`` cycles after ``u_tile0``, and ``u_tile7`` sees it 7
cycles later. The static schedule depends on this one-cycle hop. The 265-bit
hop runs from register to register across the channel and has no room for a
further stage.

Runs
~~~~

A run packet with a pass count of ``P`` starts passes 0 to ``P - 1`` on all
nine feeders and holds the later packets in the decoder. The decoder counts
the passes issued since reset in 6 bits and ends the run when the registered
``done_out`` of ``u_tile0`` equals that count. A context or descriptor write
sent behind a run therefore reaches the tiles only after all of them have
finished the last pass of the run.

Tile
----

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - unit
     - module
     - function
   * - port registers
     - ``zeb_tile``
     - Every port is captured by, or driven from, a register at its pin.
   * - feedthrough register
     - ``zeb_tile``
     - 265 bits from ``bc_in_*`` to ``bc_out_*`` in one cycle, no enable.
   * - context table
     - ``zeb_tile``
     - 16 entries of accumulator index and clear flag, written from the
       feedthrough register.
   * - operand buffers
     - ``zeb_tile_group_buffer`` (2)
     - 32 activation groups and 16 weight groups in arrival order, one clock
       gate per entry, bypassed while empty.
   * - staging and windows
     - ``zeb_tile_operand`` (2)
     - The next group of each side, and a window of W coordinates and W
       values with a valid bit.
   * - merge unit
     - ``zeb_tile_merge``
     - The one-cycle advance loop, pass start and end, release counts.
   * - match stage
     - ``zeb_tile_match``
     - W x W coordinate equality matrix giving one weight lane for each
       activation lane, padding and invalid windows masked.
   * - MAC lanes
     - ``zeb_tile_mac``
     - W signed 8 x 8 multipliers gated by the match, and a pipelined adder
       tree to one sum per cycle.
   * - accumulators
     - ``zeb_tile_accum``
     - 16 INT32 accumulators, wrapping, with the running sum of the active
       pass in a register.
   * - finished-sum queue
     - ``zeb_tile_sum_queue``
     - 4 entries for the sums of drained passes that wait for their drain
       beat.
   * - drain stage
     - ``zeb_tile_drain``
     - 4-entry receive buffer on ``drain_in``, credit counter on
       ``drain_out`` and the insertion of the sum into its lane.
   * - credit and done chains
     - ``zeb_tile``
     - Registered modular minimum of the tile's count and the count from the
       tile below.

Merge loop
~~~~~~~~~~

Each cycle the merge unit compares the last coordinates of the two windows
and advances the smaller side, or both when they are equal. The compare is 9
bits wide, because an exhausted fiber compares as 256, above any coordinate.
Padding compares as 255. The loop contains only the two last-coordinate
registers, the compare and the window load enables. The next group of each
side waits one cycle ahead in its staging register, so the 32:1 and 16:1
buffer read multiplexers (256 bits each, with registered one-hot selects) stay
off the loop. When the side that must advance has nothing staged, the merge
waits. Each window pair goes to the match stage once.

A window has a valid bit that clears when the last window of its fiber
advances out, and an invalid window matches nothing. The first windows of
the next pass load only when both fibers of the current pass are exhausted,
and they load in the cycle of the last advance. Passes therefore follow each
other with no bubble and never share a window. At W = 8 a group spans two
windows.

A tile starts pass ``p`` when the first groups of both fibers are staged, and
reads context entry ``p`` at that point. A drained pass starts only once it
has reserved an entry of the finished-sum queue.

Match, multiply and accumulate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The match matrix, the lane select, the multipliers, the adder tree and the
accumulate follow the merge as forward pipeline stages. Coordinates rise
strictly, so an activation lane matches at most one weight lane. A lane with
no match contributes zero. An 8 x 8 multiply and a wide add do not fit one
709 ps cycle, so the tree has a register at each level.

The running sum of the active pass is held in a register. At the last window
of the pass the total is written back to the accumulator file, and a drained
pass also pushes it into the finished-sum queue. The next pass takes its base
from the file, or zero when its context entry has the clear flag. When it
names the accumulator being written back, the total is forwarded, so a pass
that adds to the result of the pass before needs no gap.

Drain chain
~~~~~~~~~~~

The drain chain carries 128-bit beats of four 32-bit lanes up the column. Each
``drain_in`` and the result collector have a 4-entry receive buffer, each
sender starts with 4 credits and one credit pulse returns for each freed
entry. The credit loop is 4 edges long, so 4 credits let a beat go every
cycle. ``u_tile7`` starts the beat of tiles 4 to 7 and ``u_tile3`` the beat of
tiles 0 to 3, each with its sum in lane 3. The other tiles write their sum
into lane ``tile_index mod 4`` of the beat of their half and pass the other
half's beats on unchanged. ``u_tile3`` sends its beat of a pass ahead of the
beat of tiles 4 to 7 of that pass, which gives the order of the result
stream.

The finished-sum queue is what lets a fast tile run ahead. A tile whose half
beat has not yet arrived, because a tile below is slower or ``result_ready``
is low, keeps its sum in the queue and goes on with the next pass. The entry
is freed when the sum is written into its beat.

Credit and done chains
~~~~~~~~~~~~~~~~~~~~~~

Both chains pass a modular minimum up the column. Of two counts ``x`` and
``y`` of ``N`` bits, ``x`` is the smaller when ``(y - x) mod 2^N`` is below
``2^(N-1)``. The register at ``credit_out`` (or ``done_out``) takes the
minimum of the tile's count and the count from below, and ``u_tile7`` uses its
own count alone. The chains have one register per tile. The minimum is the
only logic between ``credit_in`` (or ``done_in``) and that register.

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 44

   * - chain
     - count
     - bits
     - why the width is enough
   * - credit
     - activation groups released
     - 7
     - A tile cannot run more than 32 groups ahead of the slowest, and the
       minimum needs a spread below 64.
   * - done
     - passes finished
     - 6
     - A run has at most 16 passes and no packet overtakes a run, so the
       spread stays below 32.

A group is released when its last window leaves the window register. A pass
is finished when its accumulator has been written back and, for a drained
pass, its sum is in the queue.

Latencies
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - path
     - clk_core cycles
   * - grant to operand window, no conflict
     - 6
   * - broadcast, ``u_tile0`` to ``u_tile7``
     - 7
   * - window load to accumulator write-back
     - 9
   * - run packet to the last result beat on the idle design (``T0``)
     - 48, at most 80
   * - last pass written back in ``u_tile7`` to the end of the run in the
       decoder
     - 10

``T0`` is the bench's figure (test ``r10``, sign-off run zeb_tile_signoff_2
at commit 7570384). The other two were counted in the RTL of the freeze and
seen in a simulation of test ``r10`` with a probe bound to the testbench (run
latency-probe). The window loads at edge 0 and the accumulator is written
at edge 9, 8 edges after the last window advance, through six MAC stages and
the accumulator's entry register. From ``u_tile7``'s write-back the done
chain takes one register in each tile and two in the decoder, so the
decoder leaves its run state 10 edges later and takes the next packet at
edge 11.

Buffer depths
~~~~~~~~~~~~~

The column may send activation group ``n`` only when every tile has released
group ``n - 32``. The buffer covers the credit round trip of the farthest
tile, ``u_tile7``, with 6 cycles to spare.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - activation round trip for ``u_tile7``
     - cycles
   * - credit check to the broadcast head register
     - 3
   * - broadcast head to the feedthrough register of ``u_tile7``
     - 8
   * - through staging into the window
     - 3
   * - release count and ``credit_out`` register
     - 2
   * - credit chain up to the column register
     - 8
   * - credit counter and check
     - 2
   * - total, against a buffer of 32
     - 26

The weight loop of each tile is shorter. Its buffer of 16 hides about 5
cycles of bank-conflict delay while the merge consumes one weight group a
cycle. A feeder goes on into its next descriptor as credits allow, so the
successor of a short fiber is fetched early. A 16-group fiber fills the
buffer, so its successor is not fetched a whole pass ahead. The dense
workload run (``test=dense``) shows whether 16 entries are enough.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - weight round trip
     - cycles
   * - credit counter
     - 2
   * - credit check to the stream register
     - 3
   * - tile input register
     - 1
   * - staging and window
     - 3
   * - release and ``feed_credit`` register
     - 2
   * - total, against a buffer of 16
     - 11

Throughput
~~~~~~~~~~

A tile retires one window from at least one side each cycle, so a pass of
``a`` activation and ``b`` weight groups takes at most ``16(a + b) / W``
cycles of the merge. With random fibers of equal density the eight weight
feeders and the activation feeder need about 4.5 reads a cycle from the eight
bank pairs. A drained pass occupies the drain chain for 2 ``clk_core`` cycles
and the result port for 2 ``clk_fabric`` cycles (2.82 ``clk_core`` cycles),
so the port sets the floor for runs of short drained passes. The figure
``bound_pct`` and its goal of at most 100 are defined in *Zeballos-CGRA
interface*, section Throughput.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``clk_core`` (709 ps at the SS corner, 0.63 V, 100 C, with hold also checked
at FF) clocks all tile registers and almost all of the column.
``clk_fabric`` (1000 ps, asynchronous to ``clk_core``) clocks only the write
side of the fill FIFO, the read side of the result FIFO, the fill framer, the
result port and the port handshakes. The only signals that cross between the
domains are the Gray pointers of the two FIFOs and the reset handshake
levels, each through a two-stage ``zeb_sync``. The crossing paths are timed as
asynchronous, and each is held to a maximum data-path delay of one
``clk_core`` period so that the bits of one pointer reach their synchronizer
within one sampling period.

Resets
~~~~~~

Each reset pin goes through a reset synchronizer (``zeb_reset_sync``) into
its own domain. The synchronizer samples the pin on two edges of its own
clock, for the fall as for the rise, so each domain enters and leaves reset
on a clock edge. No flop of the design has an asynchronous reset, and ASAP7
scan flops have none. Control state has a synchronous reset, and pure data
registers have no reset. The banks keep their contents through either
reset.

When ``rst_core_n`` falls, the ports close before the compute logic is reset:

1. The core reset synchronizer asserts on the second ``clk_core`` edge after
   the fall.
2. Its output, synchronized into ``clk_fabric``, sets the flop
   ``ports_closed``, which takes ``fill_ready`` and ``result_valid`` low on a
   ``clk_fabric`` edge. The acknowledgement flop ``core_closed`` is set on
   the same edge.
3. ``core_closed``, synchronized back into ``clk_core``, lets the compute
   reset assert in ``core_logic_reset``.
4. The compute reset reaches each tile row through one register and is
   registered again at the tile pin. The column's own core logic uses a copy
   delayed by the same two registers, so tiles and column enter and leave
   reset on the same edge.

At the rated clocks step 2 ends within three ``clk_fabric`` cycles of the
second edge, before the seventh ``clk_core`` edge, step 3 asserts
``core_logic_reset`` by the ninth edge and step 4 reaches every register by
the eleventh. The compute reset therefore takes effect no later than 12
``clk_core`` cycles after the pin falls, well within the minimum reset pulse
of 16 cycles of each clock. When ``rst_core_n`` rises, the compute reset ends
after the synchronizer, ``core_logic_reset`` and the two distribution
registers. The ports are held closed from the ``clk_core`` side by the flop
``core_busy``, which clears only after the compute reset has ended, and
``ports_closed`` clears once that release has crossed into ``clk_fabric``.
The ports therefore reopen after the logic behind them has left reset,
whatever the ratio of the two clocks.

The FIFO pointers are cleared only when the two resets overlap, that is, when
the compute reset is asserted while the synchronized fabric reset is
asserted. The ``clk_core`` side then starts the clear (``core_fifo_clear``)
and holds it until the fabric reset has ended and the fabric side has
acknowledged its own clear. The fabric side clears its pointers, the write
side of the fill FIFO and the read side of the result FIFO, for as long as it
sees the request, whether or not the fabric reset still lasts. It
acknowledges through a ``clk_fabric`` flop that changes on the edge that
clears its pointers. The ``clk_core`` side waits one more cycle after the
synchronized acknowledgement, because pointers that left the fabric side on
that edge may cross one cycle later. The ports stay closed for the whole
clear. Once started, the clear therefore reaches both sides however the
overlap ends, and neither side samples a pointer of the other that jumps
while it is open.

Because both resets reach this point through synchronizers and the compute
reset through two more registers, the condition can hold for pins a few
``clk_core`` cycles apart that never overlap, and the clear can start after
the fabric logic has left reset. The ports are closed in either case. Resets
further apart, or of one domain alone, clear no pointer. The read side of the fill
FIFO drops its remaining words one a cycle during the compute reset, and the
read side of the result FIFO drops beats while the ports are closed. The fill
framer is reset by the fabric reset alone, so the beat after a fabric reset
is a header. The decoder waits for a header after a compute reset and drops
beats until one arrives with the start bit. The result collector keeps the
position of the beat pair and is reset by the compute reset alone. It writes
a first-of-pair bit with each beat into the result FIFO, and after any reset
the result port drops beats until a first beat, so pairs are never split. The
resulting behaviour at the ports is given in *Zeballos-CGRA interface*,
section Clocks, resets and modes.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 25 35

   * - mode
     - ``clk_core``
     - ``clk_fabric``
     - ``scan_en``
   * - ``func``
     - 709 ps
     - 1000 ps
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1, all clock gates held open

The constraints are written for each mode and arranged by clock and
interface. Clock uncertainty and OCV are the specification's.

Scan chains
~~~~~~~~~~~

Full scan uses nine chains, and no chain mixes clocks, so no lock-up latch is
needed.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - chain
     - clock
     - path
   * - 0 to 7
     - ``clk_core``
     - ``scan_in[k]`` enters ``u_tile0`` at its north edge, runs through all
       eight tiles, leaves ``u_tile7`` at its south edge and returns north
       through column registers to ``scan_out[k]``.
   * - 8
     - ``clk_fabric``
     - The ``clk_fabric`` registers of the column alone.

The flops are swapped for scan flops after the floorplan and stitched by
position after global placement, and the RTL ties ``scan_out`` to zero.
Inside a tile the eight chains are balanced and ordered from north to south.
No chain ends on the first stage of a synchronizer. A tile holds 17,165
flops (synthesis at commit 7570384), so a core chain collects 2,145 or 2,146
flops in each tile and about 1,200 column registers. One load of the longest
chain at 100 MHz takes 184 us.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - chain length
     - flops
   * - chains 0 to 7
     - 18,338 to 18,432
   * - chain 8
     - 2,252

The lengths are traced from the routed layouts of run own-checks-5 (commit
44e1560), where the scan shift simulation passed a pattern through each
chain.

Floorplan
---------

Tile
~~~~

The tile is 96 um tall, so that a pitch of 104 um in the column leaves a
channel of exactly 8 um, the specification's maximum. Its width follows from
the cell area at 68% utilization of the core. The core is inset 0.54 um on the
west, south and east sides and 0.69 um on the north, which gives 351 whole
rows of 0.27 um (94.77 um). The first synthesis set the outline from its
area, and the first layout on that outline showed that it could not hold
the scan flops (review finding R7). The tile was then made 110 um tall and
131.058 um wide, which gives a pitch of 116.64 um with channels of 6.64 um
and keeps the column near 4:1. The table gives the estimate and then the
measured figures.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - quantity
     - estimate
     - derivation
   * - cell area
     - 7,400 um2
     - about 36,000 cells, of which about 15,000 scan flops take 5,500 um2
   * - core width
     - 114.86 um
     - 7,400 / (0.68 x 94.77), rounded up to the 0.054 um site grid
   * - outline
     - 115.94 x 96 um
     - core width plus the two side insets
   * - outline area
     - 11,130 um2
     -
   * - cell area from the first synthesis
     - 7,319 um2
     - 36,898 cells at W = 16, no scan (run tile-sizing, commit bba82a8)
   * - outline from the first synthesis
     - 113.67 x 96 um
     - placed at 84.7%, because the scan swap adds 17% to the cell area
   * - outline as built
     - 131.058 x 110 um
     - 9,700 um2 of routed cells at 68%, 402 rows in a core of 129.978 x
       108.54 um
   * - placed utilization
     - 64.2%
     - limit 68% (own-checks-5), 68.7% after routing (zeb_tile_signoff_2,
       commit 7570384)
   * - outline goal
     - 14,560 um2
     - 9,685 um2 of routed cells at RTL freeze over 0.68 gives 14,243 um2 of
       core, and the core insets on an outline of the built aspect bring it to
       about 14,520 um2, for a goal of 14,560 um2. The outline as built is
       14,416 um2.

All tile pins are placed by a script at fixed positions.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - edge
     - layer
     - pins
   * - north
     - M5 (M3)
     - ``bc_in_*``, ``drain_out_*``, ``drain_out_credit``, ``credit_out``,
       ``done_out``, ``scan_in`` (416 pins)
   * - south
     - M5 (M3)
     - ``bc_out_*``, ``drain_in_*``, ``drain_in_credit``, ``credit_in``,
       ``done_in``, ``scan_out`` (416 pins)
   * - east
     - M4
     - ``feed_valid``, ``feed_tag``, ``feed_data``, ``feed_credit``,
       ``clk_core`` near the middle, ``rst_core_n``, ``scan_en``,
       ``tile_index`` (265 pins)

Every north pin lies at the same x, on the same layer, as its south
counterpart, so the tiles connect straight across the channel. The 416 pins
of an edge take about 17% of the 2,415 M5 tracks across the tile and are
spread across the width in groups by function. The east pins stay on M4
because a strip 12 um wide along the east edge is kept free of M6, both
signal wires and power straps. The column taps its M7 crossbar trunks down to
M6 over that strip. The tile routes on M1 to M6.

Column
~~~~~~

The column is a tall rectangle of about 4:1 at 62% utilization, with the
keep-out left out of the area that counts. The height follows the tile stack,
and the width follows from the area.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - quantity
     - estimate
     - derivation
   * - tile stack
     - 824 um
     - 7 x 104 + 96
   * - north strip
     - 30 um
     - fill and result FIFOs, framer, decoder, broadcast head, result
       collector
   * - south margin
     - 6 um
     - tie cells and the scan return below ``u_tile7``
   * - height
     - 860 um
     - 824 + 30 + 6
   * - instance area
     - 117,512 um2
     - 8 tile outlines (89,040), 16 SRAMs of 16.72 x 84 um (22,472) and
       about 6,000 um2 of column cells
   * - width
     - 221.8 um
     - (117,512 / 0.62 + 1,200 keep-out) / 860
   * - aspect
     - 3.9 : 1
     -
   * - outline as built
     - 249.75 x 967.41 um
     - tiles of 131.058 x 110 um at a pitch of 116.64 um, aspect 3.9 : 1
   * - placed utilization
     - 62.8%
     - limit 62%, keep-out left out (own-checks-5, commit 44e1560)
   * - outline goal
     - 245,700 um2
     - 148,380 um2 at RTL freeze (10,577 of column cells, 22,472 of SRAMs and
       115,331 of tile outlines) over 0.62 gives 239,320 um2, and the
       keep-out's 1,200 um2 gives a core of 240,520 um2. The 2.16 um insets on
       an outline of the built aspect bring it to about 245,800 um2, for a goal
       of 245,700 um2. The outline as built is 241,610 um2.

The blocks sit as follows in the built column, with x from the west edge
and y from the south edge. The core is inset 2.16 um on every side.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - block
     - position (um)
     - notes
   * - tile column
     - x 2.16 to 133.22
     - ``u_tile<t>`` from y = 8.64 + 116.64 (7 - t), all in orientation R0
   * - feeder band
     - x 133.22 to 204.12
     - feeders, arbiters, crossbar select and one stream register group
       beside each tile row
   * - index SRAM column
     - x 204.12 to 220.84
     - pins on the west edge, facing the band
   * - register gap
     - x 220.84 to 230.85
     - read registers of the value SRAMs
   * - value SRAM column
     - x 230.85 to 247.57
     - pins on the west edge, facing the gap
   * - SRAM rows
     - y 43.2 + 114.48 k, k = 0 to 7
     - bank pair 7 - k in row k, in orientation R0
   * - north strip
     - y 935.12 to 965.25
     - all ports of the column on the north edge above it
   * - keep-out
     - x 219.75 to 249.75, y 0 to 40
     - no cells and no routing on M1 to M7

The lowest SRAM row starts 3.2 um above the 40 um keep-out, and the rows
share the height up to the north strip at a pitch of 114.48 um. The order of
the bank pairs in the rows is free, because every stream reads every pair.
The keep-out lies east of the band, so the stream registers of rows 6 and 7
sit beside their tiles like the others, and only the SRAM rows move up. The
fill pins lie above the band (x 141.2 to 220.8) and the result pins above
the tile column (x 4.1 to 117.2). The column routes on M1 to M7, and M8 and
M9 carry power only. The positions were read from the routed column of
commit 44e1560, the layout signed off at commit 7570384.

Crossbar track budget
~~~~~~~~~~~~~~~~~~~~~

The crossbar needs 2,048 vertical trunks (8 bank pairs x 256 bits) along the
whole column, and about 2,400 wires with the fill write data and control. A
trunk is useful only where the column can drop from it to the select logic
in the band. Over a tile it cannot, because the tile owns M6 below, so M7 over
the tiles is not counted except over their east strip. M5 is counted over the
band and the SRAMs, whose obstruction stops at M4. M3 in the band carries the
cells' wiring and is kept as reserve, outside the count. Power straps may
take 10% of the tracks, and a routing factor of 0.75 is applied.

.. list-table::
   :header-rows: 1
   :widths: 46 18 16 20

   * - layer over
     - width (um)
     - pitch (um)
     - tracks
   * - M7, feeder band
     - 62.4
     - 0.064
     - 975
   * - M7, SRAM columns and gap
     - 43.44
     - 0.064
     - 678
   * - M7, east strip of the tiles
     - 12
     - 0.064
     - 187
   * - M5, feeder band
     - 62.4
     - 0.048
     - 1,300
   * - M5, SRAM columns and gap
     - 43.44
     - 0.048
     - 905
   * - all tappable tracks
     -
     -
     - 4,045
   * - less 10% for power straps
     -
     -
     - 3,640
   * - usable, at a factor of 0.75
     -
     -
     - 2,730

The trunks and fill wires take about 2,400 of 2,730 usable tracks, or 88%.
This margin is small, and the global route of the column decides it. If the
route overflows, the east strip is widened first, because each further 8 um
adds about 84 usable tracks.

Clock tree
----------

``clk_core`` enters on the north edge above the band. A balanced binary trunk
starts at the middle of the column height and reaches the eight tile clock
pins and eight row taps, one beside each tile. The tile pins arrive within
about 10 ps of each other. A trunk that ran along the column would skew
neighbouring tiles in the direction of the broadcast hop, and the balanced
trunk keeps that hop clear of hold trouble.

Each tile adds about 255 ps in its own tree at SS. Below each row tap the
column registers of the row and the clock pins of its two SRAMs hang on one
register tree, delayed to arrive with the tile registers: buffers at the
head of the row trunk delay every row, and a row that still clocks over
20 ps before the tiles gets up to two buffers ahead of its own tap. Rows
with under 100 registers share their neighbour's tap. Each SRAM hangs on a
chain of buffers from the nearest tree or trunk net early enough for the
chain, and early chains are delayed at their heads. The SRAMs of the four
inner rows clock within 20 ps before the registers, and those of the two
rows at each end 40 ps after them. The outer rows take their write data
from registers in the middle of the column over up to 450 um of buffered
wire, while their read paths into the crossbar keep 140 ps or more at SS.
The hold paths into them, 40 ps shorter, are repaired like any other
(``runs/column-sram-slew.rst``). An
SRAM clocked straight from the tap would be about 150 ps early. The trunk
buffers are SLVT, since every sink waits for them. ``clk_fabric`` has a
small tree of its own, kept in the north strip.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - quantity
     - limit
     - measured (run release-1.0, commit f88d7a5)
   * - skew over the ``clk_core`` sinks of tiles, column and SRAMs, flat
     - 120 ps
     - 67.7 ps at SS, 40.3 ps at FF
   * - insertion delay, flat
     - 650 ps
     - 582.7 ps at SS, 368.4 ps at FF
   * - column trunk to the tile pins
     - 395 ps
     - 294.9 to 300.4 ps at SS

The budget of the column trunk is the insertion limit less the 255 ps of the
tile tree. The latest sinks are the clock pins of the outer SRAM rows,
which clock 40 ps after the registers on purpose, and the broadcast head's
data registers, which clock one buffer late to give the crossbar paths into
them time.

Power grid
----------

The tile has M1 and M2 rails, M5 vertical and M6 horizontal straps, and its
``VDD`` and ``VSS`` pins on M6. The M6 straps stop at the east strip, and the
cells under the strip are fed through the rails and the M5 straps. The column
uses the same lower grid in the areas it owns, M5 straps over the SRAMs to
reach their M4 power pins, M7 vertical straps that land on the tile M6 pins,
and M8 and M9 as its main grid. In the band and over the SRAMs the straps stay
within 10% of the M5 and M7 tracks, as the track budget assumes.

The drops of the two levels add, so the 3% limit per rail is shared out.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - level
     - IR-drop limit
     - static IR drop
   * - tile
     - 1.0%
     - 0.23% (zeb_tile_signoff_2)
   * - column
     - 2.0%
     - 1.34% on VSS, 0.94% on VDD (release-1.0)

Each SRAM is counted at 2.5 mW, 40 mW for all 16. That figure is an estimate,
and the IR-drop results that rest on it are estimates too. The cell power
comes from the activity of the sustained workload.

Timing budgets
--------------

Every tile port meets a register at its pin, so a path between two tiles runs
from a register through a pin, the channel and a pin to a register. Paths
between the column and a tile have the same form. The constraints give each
tile 40% of the period between its pin and its register and leave the rest to
the channel and the margin.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - share of the 709 ps period
     - share
     - ps
   * - driving tile, clock pin to output pin
     - 40%
     - 284
   * - receiving tile, input pin to register setup
     - 40%
     - 284
   * - channel wire, clock arrival difference and setup uncertainty (21 ps)
     - 20%
     - 142

The tile constraints therefore set an input delay and an output delay of 60%
of the period (425 ps) on each signal port. ``tile_index`` is a constant
strap and is not timed, and ``scan_en`` is held by case analysis in each
mode. On ``credit_in`` and ``done_in`` the 7-bit and 6-bit minimum sits
between the pin and the register and takes about 200 ps, which with the
clock arrival left no margin in 284 ps. The chains therefore keep 45% of
the period (319 ps) inside at ``credit_in`` and ``done_in`` and 35% (248 ps)
at ``credit_out`` and ``done_out``, which leave a register at the pin, so
their input and output delays are 55% and 65% and the channel keeps its
20%. The column
registers that meet tile pins (broadcast head, stream registers, result
collector, chain and reset registers) sit beside the pins they serve.

For hold at the FF corner the tile pins arrive within about 10 ps, against an
uncertainty of 8 ps. Where a hop still fails hold, the buffers go inside the
receiving tile at its input pin and not in the channel. Hold buffers must stay
under 7% of the cell area.

The fill and result streams have 380 ps outside the column in each 1000 ps
``clk_fabric`` cycle. That leaves 620 ps inside, or 590 ps after the 30 ps
setup uncertainty, from a fill pin to the FIFO write register and from the
result registers to a result pin. The insertion delay of ``clk_fabric`` is
added to the fill paths and taken from the result paths, which is why its tree
is kept short in the north strip.

The scan inputs of chains 0 to 7 run from the north edge straight to the
``scan_in`` pins of ``u_tile0``, which keep 40% of the period inside the
tile like every tile input. The column therefore gives them 40% of the
period (284 ps) outside and leaves 20% for the wire to the tile. Scan
outputs leave column registers and keep 60% outside. These budgets matter
only in the functional mode, because shifting runs at 10 ns.

Sizing of W
-----------

W is the intersection width and the number of MAC lanes. It must divide 16,
because a group of 16 coordinates has to split into whole windows, and the
specification allows 8 to 16. Only 8 and 16 are legal. The value whose tile
synthesizes nearest 36,000 cells is chosen. The two buffers hold 48 groups of
256 bits (12,288 flops) at either value, so W changes mainly the match
matrix, the multipliers, the adder tree and the windows. At W = 8 a pass takes
up to ``2(a + b)`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 16 14 30

   * - W
     - windows per group
     - cells
     - cell area (um2)
     - flops
     - tile width at 68% (um)
   * - 16
     - 1
     - 36,898
     - 7,319
     - 17,211
     - 113.67
   * - 8
     - 2
     - 31,695
     - 6,528
     - 16,228
     - about 101, not laid out

The figures are from the first synthesis of each width at the slow corner,
without scan (run tile-sizing, commit bba82a8). W = 16 comes nearest 36,000
cells and is the design's value. The group buffers hold 12,288 of the
flops at either width, so the smaller width saves only 14% of the cells.

Cell count
~~~~~~~~~~

The specification estimates about 36,000 cells for a tile, 30,000 for the
top and 320,000 for the column as placed. The routed layouts hold more, as
the table shows. Each cell is counted once by its instance name and master
(``make cell-count``), and fill and decap cells, which carry no logic, are
left out.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - kind
     - tile
     - top
     - column
   * - logic from synthesis
     - 20,142
     - 35,050
     - 196,186
   * - scan flops
     - 17,167
     - 12,006
     - 149,342
   * - clock tree
     - 1,552
     - 688
     - 13,104
   * - timing repair
     - 4,538
     - 22,849
     - 59,153
   * - hold buffers
     - 4,376
     - 1,905
     - 36,913
   * - tap and tie
     - 1,814
     - 17,563
     - 32,075
   * - placed cells
     - 49,589
     - 90,061
     - 486,773
   * - estimate
     - 36,000
     - 30,000
     - 320,000

The column counts eight tiles and the top. The tile is 38% over its
estimate. Its logic and scan flops, 37,309 cells, are near the estimate,
and the rest is timing repair, hold buffers, the clock tree and taps, which
the estimate left out. The top is
three times its estimate for three reasons. Synthesis gives 48,350 cells
where 30,000 were planned. The repair adds 22,849 buffers on the long
crossbar, fill and SRAM wires of a column almost 1 mm tall. And the top's
rows, which cover the band, the SRAM columns and the north strip, need
17,397 tap cells. The synthesized top splits by unit as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - unit
     - cells
     - share
   * - feeders with their descriptor tables
     - 11,272
     - 23.3%
   * - bank read and stream registers of the crossbar
     - 10,363
     - 21.4%
   * - fill and result FIFOs
     - 10,027
     - 20.7%
   * - crossbar select and grant registers
     - 9,426
     - 19.5%
   * - packet decoder
     - 2,412
     - 5.0%
   * - result collector
     - 1,846
     - 3.8%
   * - broadcast head
     - 1,063
     - 2.2%
   * - arbiters, result port, reset, framer and shared logic
     - 1,941
     - 4.0%

Only registers keep their unit's name through synthesis, so the logic
cells are given to the unit whose registers they read, or else to the one
they write. The counts are from ``make cell-count`` at commit f88d7a5 on the
layouts of run release-1.0.

Implementation
--------------

The flow is OpenROAD-flow-scripts with the project's scripts for the
floorplan, pins, power grid, scan, clock tree and repair. The tile is
hardened first. The column then reads its LEF and its Liberty views at SS and
FF, written one corner per session.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - tool and settings
   * - synthesis of each level
     - The synthesis tool, with the LVT libraries read first so that flops
       and clock buffers are LVT, and SLVT only where repair needs it (at most
       32% of cells). Registers are kept for the RTL comparison of sign-off.
   * - floorplan to GDS
     - The place-and-route tool, running the flow with the project's hooks.
   * - RTL and netlist simulation
     - The simulator, four-state.
   * - equivalence
     - The equivalence checker, last netlist of the flow against the RTL.
   * - pictures and GDS merge
     - Open tools.
   * - sign-off
     - The installed sign-off command, configured for the tile and for the
       column.

The names and versions of these tools, and the step that each runs, are
listed in the README of the tools folder.

The kit's SRAM model characterizes its inputs up to a slew of 227 ps and
states that only as the library's ``default_max_transition``, which the
timer applies to output pins alone. The column's layout therefore reads a
copy of the model, made by ``make`` in the build folder, that sets the same
value on each input pin, so that the repair buffers the address and write
data nets to it. Sign-off reads the kit's model unchanged, and the flat
timing script checks every SRAM input against the value.

Verification
------------

The testbench is self-checking against a bit-exact reference model and is
written from *Zeballos-CGRA interface*. It runs the following tests.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it covers
   * - ``test=workload``
     - Sustained workload of *Zeballos-CGRA interface*, section Throughput,
       each output accumulated over four passes. Prints ``bound_pct`` and
       gives the activity for power.
   * - ``test=dense``
     - The same with dense 16-group weight fibers, for the depth of the
       weight buffer.
   * - ``test=random``
     - Random fibers with padding and unequal lengths, random contexts with
       shared accumulators, random drain masks, several runs.
   * - ``test=backpressure``
     - ``result_ready`` low for long stretches and toggled at random during
       drains. No result is lost or repeated.
   * - ``test=reset_core``
     - ``rst_core_n`` alone in mid-packet and in mid-run, state kept and
       cleared as specified, a transfer in the first cycle after the reset.
   * - ``test=reset_fabric``
     - ``rst_fabric_n`` alone with words in the fill FIFO and a result pair
       split across the reset, a transfer in the first cycle after the reset.
   * - ``test=r1``
     - One tile held exactly 32 activation groups behind another, with the
       upper and with the lower tile behind.
   * - ``test=r2``
     - A window exhausted in the first cycle of a pass, followed at once by
       the next pass, and fibers of unequal length on both sides.
   * - ``test=r3``
     - One-group fibers with every pass drained, each result checked.
   * - ``test=r5``
     - Back-to-back one-group passes sharing one accumulator, clear then
       accumulate.
   * - ``test=r10``
     - One pass of one group a side on the idle design. Prints ``T0``.
   * - ``test=order``
     - Context and descriptor writes right behind a busy run, and drained
       short passes in one tile while another is slow.
   * - ``test=reset_overlap``
     - Release 1.2: ``rst_core_n`` falling at offsets around and inside
       ``rst_fabric_n``, after 2 to 15 fill beats, with no beat out of the
       column afterwards and the next run correct. The sign-off bench runs a
       short part of the sweep, ``make bench-reset-overlap`` all of it.

The other checks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - check
     - what it shows
   * - testbench on RTL and netlists
     - All runs above pass on the RTL and on the netlists of each level
       (sign-off).
   * - testbench at W = 8
     - The runs above but ``test=status`` pass with every tile at W = 8, the
       other legal width, in the four-state simulator (``make
       bench-tile-width``). The column's W = 16 elaborates none of the
       operand stage's logic for a group that spans two windows, and
       ``test=status`` checks ``T0`` as specified for W = 16.
   * - mutants
     - The testbench kills the mutants of the RTL. A survivor gets a better
       test.
   * - coverage
     - Coverage of the RTL by the testbench, from RTL freeze.
   * - equivalence
     - The last netlist of the flow equals the RTL.
   * - clock-domain crossings
     - Only the Gray pointers and the reset handshakes cross, each through
       ``zeb_sync``.
   * - static timing
     - Setup and hold in both modes at SS and FF, with extracted parasitics
       and 5% OCV, port budgets, slew, capacitance and fanout (sign-off).
   * - scan shift simulation
     - A pattern shifted through each of the nine chains of the netlist comes
       out intact after the length of the chain.
   * - four-state reset simulation
     - No control output of the column is unknown after both resets.
   * - flat timing
     - Setup and hold on all paths between tiles and between column and
       tile, at SS and FF, across the hierarchy.
   * - target checks
     - Utilization, Vt mix, hold buffer area, clock skew and insertion delay,
       pin sides and alignment, channel width, keep-out, macro orientation,
       scan chains and routing layers, held to the figures on this page.

The results of each run are kept in the runs table. A measured figure on
this page names the run that gave it, and the runs table gives that run's
commit.

RTL freeze
----------

The RTL is frozen at commit b966fc2, the last commit that changes ``rtl/``.
The routed runs of both levels, the sign-off runs and the review runs were
made on that RTL. From the freeze on, CI measures the testbench's line and
branch coverage, and any change to the RTL needs a reason from a report, a
review or a failing test, named in its commit message.

Changes after release 1.0
-------------------------

Release 1.1 adds the run status beat (*Zeballos-CGRA interface*, section
Run status beat). Release 1.2 keeps it and adds the FIFO pointer clear of
section Resets, which both sides finish when the two resets overlap. Both
changes are made as one functional ECO on the routed release 1.0 column.
The tile, the SRAMs, the ports, the pins, the power grid and the clock roots
stay as they are, and no release 1.0 cell moves. The RTL changes are kept
as two patches in ``eco/``, which make applies in order to a copy of the
tree, so that the checkout still builds release 1.0's layout, which is the
start of the ECO.

Units and registers
~~~~~~~~~~~~~~~~~~~

The run status beat lies in two units of the top level. Every new register
of it is a ``clk_core`` register with a synchronous reset, except the
quarter counts, which are loaded before they are read.

.. list-table::
   :header-rows: 1
   :widths: 24 30 8 38

   * - unit
     - register
     - bits
     - holds
   * - ``u_fill_decoder``
     - ``status_request``
     - 1
     - ``status`` of the current run
   * - ``u_fill_decoder``
     - ``status_pending``
     - 1
     - the run has ended in the tiles and waits for its status beat
   * - ``u_fill_decoder``
     - ``status_valid``
     - 1
     - the status beat is offered to the result collector
   * - ``u_fill_decoder``
     - ``runs_accepted``
     - 16
     - run number, counted at ``run_start``
   * - ``u_fill_decoder``
     - ``drained_quarters``, ``drained_passes``
     - 12 + 5
     - drained passes of the run, counted in two steps after ``run_start``
   * - ``u_fill_decoder``
     - ``run_counted``, ``run_added``
     - 2
     - steps of that count
   * - ``u_fill_decoder``
     - ``cycles_low``, ``cycles_high``, ``cycles_low_full``, ``cycles_high_full``
     - 34
     - run cycles, in two halves that carry through registered flags
   * - ``u_fill_decoder``
     - ``beats_outstanding``
     - 7
     - result beats of earlier runs not yet in the result FIFO
   * - ``u_fill_decoder``
     - ``unnamed_low``, ``unnamed_high``, ``checked_kind``, ``missing_feeder``,
       ``header_checked``
     - 18
     - the header check, a cycle after the header: flags of the beat's 32-bit
       slices with bits that its kind does not name
   * - ``u_fill_decoder``
     - ``packet_error``
     - 1
     - a malformed header was seen since the last status beat

That makes 98 flip-flops for the status beat. The run state register ``running`` stays set
through the wait for the status beat, so the beat read of the decoder and
every release 1.0 register of the decoder keep their logic. Only
``running`` changes its next-state logic. The result collector gains no
register. It writes the status beat into the result FIFO with the first
beat tag, through a multiplexer on the FIFO's write word, whose select is
the registered ``status_valid``. Each result FIFO entry therefore keeps its
cells and gets a new input net, which is the change that reaches the most
release 1.0 cells (1,032 entry pins of the write word).

The pointer clear adds four flip-flops to ``u_reset_ctrl``, none with a
reset, and changes the next-state logic of ``core_fifo_clear``,
``core_busy`` and the fabric-side pointers of both FIFOs.

.. list-table::
   :header-rows: 1
   :widths: 24 30 8 38

   * - clock
     - register
     - bits
     - holds
   * - ``clk_fabric``
     - ``fabric_fifo_cleared``
     - 1
     - the fabric side has cleared its pointers
   * - ``clk_core``
     - ``u_fabric_to_core`` bit 2, two stages
     - 2
     - that acknowledgement, synchronized
   * - ``clk_core``
     - ``fabric_cleared``
     - 1
     - the acknowledgement a cycle later, with the pointers beside it settled

Every count or check that would put a wide adder, compare or OR behind the
fill beat is taken from registered header fields or flags one or two cycles
later: the run number at ``run_start``, the drained passes from
``run_last_pass`` and ``run_drain_mask``, and the packet error from the
slice flags. The outstanding-beat count adds a run's beats three
cycles after its header, long before the first result beat of a run can
reach the collector.

Placement, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

The patch stage counts the free sites of the start first, from its fill
cells. The north strip holds 320,633 free sites (4,675 um2) and the feeder
band 3,778,780 (55,095 um2), against 2,810 new logic cells after repair in
run eco-1.2. Each new cell is placed at the middle of the cells that it
connects to and legalized with every start cell locked, which puts the
decoder's cells and the reset control's in the north strip and the
multiplexers of the result FIFO in the feeder band.

Each new flip-flop is a scan flop. Its clock pin joins the nearest leaf net
of its own clock's tree, and its scan enable the scan enable net of the
nearest start flop. The new flops join the chains of their own clock in
pairs, each pair behind the nearest column flop of those chains: the
``clk_core`` flops chains 0 to 7, and the one ``clk_fabric`` flop chain 8.
No chain mixes clocks. A chain that takes an odd number of flops gets an
inverter in front of its port's output buffer, or loses the one that it
had, so that the chain keeps its parity.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - chain
     - column flops, release 1.0
     - column flops, release 1.2
     - with the tiles, release 1.2
   * - 0
     - 1,178
     - 1,178
     - 18,338
   * - 1
     - 1,190
     - 1,190
     - 18,350
   * - 2
     - 1,202
     - 1,207
     - 18,367
   * - 3
     - 1,215
     - 1,247
     - 18,415
   * - 4
     - 1,226
     - 1,242
     - 18,410
   * - 5
     - 1,236
     - 1,260
     - 18,428
   * - 6
     - 1,242
     - 1,254
     - 18,422
   * - 7
     - 1,264
     - 1,276
     - 18,444
   * - 8
     - 2,252
     - 2,253
     - 2,253

The lengths are those of run eco-1.2, whose scan shift simulation passed a
pattern through each chain. The longest chain takes 184.4 us to load at
100 MHz.

