Review runs
===========

*Zeballos-CGRA design review* asks for a run for findings R7, R8, R9 and
R11. Each is given here from the layouts of the runs table: the tile of
commit 604d60b (signed off as ``zeb_tile_signoff``) and the column of
commit e4ec593 (``column-route-4``).

R7, tile utilization
--------------------

The first synthesis at W = 16 gave 36,898 cells and 7,319 um2 (record
``tile-sizing``). At the planned 113.67 x 96 um outline the placed tile
reached 84.7%, so the tile was made 131.058 x 110 um. On the signed-off
tile the floorplan check reads 64.2% after placement (9,061 um2 of cells in
14,108 um2 of core) and the sign-off figures give 9,685 um2 of cells after
routing, 68.7% of the core, against the 68% of the specification.

R8, crossbar trunks on the column's global route
------------------------------------------------

The global route of ``column-route-4`` leaves no gcell edge over its
tracks. 202 edges exceed the adjusted capacity (a quarter of every layer
held back) by one track each, and the router reports the tightest spot at
(143.6, 314.6) um, 106% of what detailed routing can fill, with 0.3% of the
die over 100%. Detailed routing ends with no violation.

=====  ============  ==============  ========  ====================
layer  direction     global demand   usage     routed wire, um
=====  ============  ==============  ========  ====================
M2     horizontal    253,427         9.2%      125,958
M3     vertical      1,318,917       37.3%     593,750
M4     horizontal    422,230         16.1%     228,896
M5     vertical      1,077,085       36.3%     704,034
M6     horizontal    421,227         18.7%     268,598
M7     vertical      1,037,026       25.3%     652,895
=====  ============  ==============  ========  ====================

The map ``runs/zeb_column_congestion.png`` (written by ``make
congestion-map`` from the route guides) shows, for 5 um bins, the share of
the tracks that the guides take on the fullest of M4 to M7, blue for none
and red for all. The trunks show as the vertical band between the tile
column and the SRAMs and over the index SRAMs. 57 of 9,700 bins reach 90%,
most of them in the middle of the feeder band, where the feeders and
arbiters sit. The trunks take M5 and M7, as the review's fix planned, but
M7 over the tiles is hardly used.

R9, SRAM clock pins
-------------------

The flat clock check (``make clock-skew``) counts the 16 SRAM clock pins
with the registers. At SS they clock at 565.9 to 626.1 ps, inside the
column's registers (567.5 to 673.0 ps) and the tiles' (608.5 to 633.1 ps),
and at FF at 338.8 to 377.9 ps. The flat skew is 107.1 ps at SS and 62.8 ps
at FF against 120 ps. At sign-off the worst SRAM input path (fill write data
into ``u_bank_index4``) has 18.2 ps of setup slack at SS and the worst SRAM
output path (``u_bank_value7`` into its bank read register) 58.1 ps. The
flat insertion delay, 673.0 ps at SS against 650 ps, is missed on the
column's middle row tree and is listed in ``signoff/pending``.

R11, dense weight fibers
------------------------

The dense run of the testbench, with 16-group weight fibers, reads
``bench_dense_bound_pct`` 93.3 against the limit of 100 (``runs/signoff.csv``,
run ``zeb_tile_signoff``), so the 16-entry weight buffer keeps the merge and
not the feed as the bound.
