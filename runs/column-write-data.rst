Column bank write data
======================

The column's worst setup path at sign-off is the fill decoder's bank write
data to the SRAM write pins, +7.3 ps at SS in run make-signoff-e318ca8
(``u_fill_decoder.bank_write_data[46]`` to ``u_bank_index7`` ``wd_in[46]``,
the lowest SRAM). The next four sign-off paths are write data paths too, to
``u_bank_value0`` and ``u_bank_index0`` at the top of the column (+8.3 to
+15.0 ps). Three changes to the layout flow were tried on it, each from the
stage that it changes, without an RTL change. None gained margin, and none
is kept.

The path
--------

The 256 write data registers sit in the middle of the column, in the gap
between the SRAM columns, and each bit goes to the same pin of eight SRAMs,
four rows north and four south. The repair builds each bit into a tree. On
the worst path the register drives a hold buffer that the shared net got for
the SRAMs near the register (52 ps, the SRAM's hold time is 50 ps plus the
10% derate of its typical-only model), then two INVx1 stages (107 ps and
57 ps), and the last INVx4 drives 225 um of wire to the pin (76 ps of wire).
At the top of the column the last INVx4 drives 280 um (300 ps of wire and a
slew of 686 ps at the pin). The SRAM clock
pins arrive 20 to 45 ps before the write data registers' clock, which the
clock tree sets on purpose so that they never arrive after their registers.

::

  u_fill_decoder.bank_write_data[46]/QN   224.3, 496.0   arrival  636.3
  hold38281/Y (BUFx3, hold)               223.8, 551.3            739.7
  rebuffer18453/Y (INVx1)                 223.3, 439.0            846.6
  rebuffer18454/Y (INVx4)                 222.4, 267.6           1081.4
  u_bank_index7.u_macro/wd_in[46]         204.1,  43.2           1157.0
  slack (MET)                                                       7.3

Attempts
--------

Each attempt was built in a folder of its own and timed with the flow's
extraction at SS (setup) and FF (hold) with the column constraints in
functional mode. The flow's extraction ranks the paths differently from the
sign-off command's: on the signed-off layout it gives the write data +26.7 ps
and the crossbar's bank read to stream register paths +5.7 ps, where
sign-off gives +7.3 ps and more than +15 ps. The table compares like with
like.

.. list-table::
   :header-rows: 1

   * - layout
     - write data to SRAM
     - worst setup, column
     - TNS
     - hold
   * - signed off (make-signoff-e318ca8)
     - +26.7
     - +5.7 (crossbar)
     - 0
     - +10.1
   * - A1: a BUFx4 repeater per SRAM row, held through placement
     - -0.3
     - -25.0 (crossbar)
     - -536.4
     - +10.1
   * - A2: a BUFx6f repeater per SRAM row, held to the end
     - +37.4
     - -39.0 (crossbar and broadcast head)
     - -7,869.9
     - +10.1
   * - B: SRAM clocks delayed to within 5 ps of the registers, not 20
     - +12.1
     - +2.0 (crossbar)
     - 0
     - +10.3

A1 and A2 insert, after macro placement, one repeater per SRAM row on each
bit, in the gap beside the row's pin, so that each buffer drives its own
SRAM's pin and the next buffer out and no wire is longer than the row pitch
(2,048 buffers). Timing-driven placement removes every buffer that is not
dont_touch, so they are held through placement. In A1 they are released to
the repair at the clock tree, which sized the first of each chain down to
BUFx2 for area and put slew buffers between them: five stages in series to
the far SRAMs, at 55 to 90 ps each, lose to the tree that the repair builds
itself. At placement the chains were already 6 ps behind that tree (+64.8
against +70.9 ps, ideal clocks). In A2 they stay BUFx6f to the end. The
write data gains 10.7 ps, but the 2,048 larger buffers in the gap and the
band crowd the crossbar's routes, and the crossbar paths lose 45 ps, with
1,397 endpoints failing.

B moves the SRAM clock target of the clock tree script from 20 ps before
the registers' mean arrival to 5 ps. The delay stages added at the heads of
the SRAM clock chains come in steps of about 20 ps, and the SRAM clocks
arrived within 5 ps of where they were (542 to 559 ps against 546 to
562 ps). The changes in slack are the spread of the repair after routing,
about 15 ps from one run to the next on this column.

SRAM input slew
---------------

The model of the SRAM characterizes its input pins up to 227 ps of slew,
and neither the repair nor the sign-off command's electrical check holds
the SRAM pins to that. Read on the signed-off layout with the sign-off
extraction at SS, 427 of the 2,224 SRAM input pins are over it (355 write
data, 58 address, 8 write enable, 6 chip enable), up to 878 ps on
``u_bank_value7`` ``addr_in[2]``. Timing at those pins rests on the edge of
the model's table. A slew limit on the SRAM inputs during the repair would
add buffers in the gap and the band, which A2 showed to crowd the crossbar,
so it needed its own run, which ``runs/column-sram-slew.rst`` records. The
limit cost the write data 28 ps, and clocking the outer SRAM rows 40 ps
later won it back.

Outcome
-------

The write data paths and the crossbar's stream register paths are one family
of near-zero paths, each a register hop over half the column in one cycle.
Buffering alone moves slack from one to the other, because both pass the
same gap and band. More margin on the write data needs a register stage per
SRAM row or half column, which is an RTL change after freeze, so the layout
stays as signed off. The attempts ran on the working tree of commit 5b26854;
their scripts are not kept.
