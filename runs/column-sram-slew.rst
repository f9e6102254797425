Column SRAM input slew
======================

The kit's SRAM model characterizes its inputs up to a slew of 227 ps. On the
column signed off before (layout of run make-signoff-e318ca8, rebuilt to the
same DEF by the release run at commit fd36c4f), 400 of the 2,208 SRAM data, address and
control inputs were over it at SS with the flow's extraction, up to 814.3 ps
on ``u_bank_value7`` ``addr_in[2]``. The sign-off extraction read 878 ps
there. Neither the repair nor the sign-off command's electrical check had
flagged them. The layout now holds every SRAM input to the model's range, and
the column's worst setup path at sign-off went from +7.3 ps to +30.7 ps on
the way.

Cause
-----

The model gives the end of its tables only as the library's
``default_max_transition``. The timer applies that default to output pins
alone, so an SRAM input had no slew limit at all, while every cell input
has its own 320 ps limit in the cell libraries. The repair therefore left
long nets on the SRAM inputs to one driver. The worst address bit of the two
lowest banks ran from one INVx4 over some 340 um of wire (80.9 fF), with
362 ps of wire delay::

  Net _018703_    Pin capacitance: 10.00    Wire capacitance: 80.85
  _055095_/Y output (INVx4_ASAP7_75t_L) (192, 465)
  u_bank_index7.u_macro/addr_in[2] input (fakeram_256x128) 5.00 (204, 122)
  u_bank_value7.u_macro/addr_in[2] input (fakeram_256x128) 5.00 (231, 122)

  _055095_/Y (INVx4_ASAP7_75t_L)        251.2   46.0   706.6
  u_bank_value7.u_macro/addr_in[2]      814.3  362.3  1068.8

The model's setup and hold times are the same at every slew of its tables,
so timing did not change with the slew, but no SRAM can be expected to
capture an edge that takes longer than the clock period.

Fix
---

The column's layout reads a copy of the model that sets the library's
default on each input pin (``flow/column.mk`` writes it into the build folder
and fails when the default is missing or an input is left out). Sign-off
still reads the kit's model. The flat timing script gained the check
``sram_input_slew``, which reads the limit from the model and fails on any
SRAM input above it. On that layout it fails::

  flat_timing: FAIL sram_input_slew: worst 814.3 ps at u_bank_value7.u_macro/addr_in[2], 400 of 2208 SRAM inputs over the model's 227 ps

With the limit in the repair (C1), the write data to the SRAM rows at both
ends of the column lost 28 ps at the flow's extraction and missed at
sign-off. The repair now builds those nets as trees of strong buffers,
whose wires still add 45 to 90 ps a stage. The outer rows' read paths into
the crossbar keep 140 ps or more at SS, so C2 and C3 clock the two SRAM rows
at each end later than the registers (``flow/zeb_column/cts_post.tcl``),
20 ps and then 40 ps, where the inner rows clock within 20 ps before the
registers as before. C3 is kept.

Each attempt was built from placement (C1) or from the clock tree (C2, C3)
on the synthesized netlist and floorplan of the fd36c4f release build, with
that build's tile, at 8 threads, and timed by ``signoff run --only
timing`` on the column. The flow's figures use its own extraction.

.. list-table::
   :header-rows: 1

   * - layout
     - SRAM inputs over 227 ps (SS, flow)
     - worst setup, flow
     - worst setup, sign-off
     - worst hold, sign-off (FF)
     - flat skew, insertion (SS)
   * - before (release run at fd36c4f)
     - 400 of 2,208, worst 814.3 ps
     - +5.7 (crossbar)
     - +7.3 (write data to ``u_bank_index7``)
     - +9.2
     - 106.9, 609.2 ps
   * - C1: SRAM inputs limited
     - 0, worst 182.7 ps
     - -1.8 (write data to ``u_bank_value0``)
     - -22.6, 13 endpoints, -126.8 in all (write data to ``u_bank_index0``)
     - not read
     - not run
   * - C2: and the outer SRAM rows 20 ps after the registers
     - 0, worst 198.2 ps
     - +1.9 (crossbar)
     - -6.7, 1 endpoint (write data to ``u_bank_index0``)
     - not read
     - 65.2, 581.2 ps
   * - C3: and the outer SRAM rows 40 ps after the registers
     - 0, worst 188.4 ps
     - +50.4 (crossbar)
     - +30.7 (write data to ``u_bank_index0``)
     - +9.3
     - 67.7, 582.7 ps

The flat skew and insertion delay fell because the latest sinks of the
earlier layout were the broadcast head's delayed registers, at 609.2 ps,
and in C2 and C3 they clock earlier. In C3 the latest sink is the clock pin
of ``u_bank_value6``, at 582.7 ps. The design area grew from 148,887 to
149,035 um2, and the router left no violation in any of them. The global
route's last congestion report gave 2, 3 and 210 (maximum horizontal and
vertical overflow and overflowing edges) against 3, 3 and 196 before, and
detailed routing cleared both.

At the flow's extraction the write data paths to the outer rows had 53 to
70 ps in C3 against 14 to 40 ps in C1, and the worst read path from an outer
SRAM 139.5 ps (``u_bank_value7``). The crossbar's figure moved from +1.9 to
+50.4 ps between C2 and C3 with nothing changed in the crossbar, which is
the spread of the repair after routing on this column. The sign-off command
read the write data paths 20 to 37 ps slower than the flow's extraction in
every run.

C3 was then rebuilt from a fresh clone by ``make release`` at commit
f88d7a5 to the same DEF and signed off in full (run release-1.0, recorded in
``runs/release-1.0.rst``): SIGNOFF PASS at the release bars, setup +30.7 ps,
hold +9.3 ps. Its cell area grew from 10,577 to 10,725 um2, and the column's
static IR drop on VSS from 0.93% to 1.34% (0.94% on VDD) against the level's
2.0%, at mid-height in the gap where the write data registers and their new
buffers sit.

What was not done
-----------------

The hold slack of the outer SRAMs' inputs at FF was read only from the
flow's extraction (11.0 ps at ``u_bank_value1``, repaired to the flow's
10 ps margin). The attempts' scripts outside the flow are not kept.
