Review runs
===========

*Zeballos-CGRA design review* asks for a run for findings R7, R8, R9 and
R11. Each is given here from the layouts of the runs table: the tile of
commit 604d60b (signed off as ``zeb_tile_signoff``) and the column of
commit 44e1560 (``column-route-5``).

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

The global route of ``column-route-5`` leaves no gcell edge over its
tracks. 196 edges exceed the adjusted capacity (a quarter of every layer
held back) by one track each, and the router reports the tightest spot at
(176.7, 328.3) um, 106% of what detailed routing can fill, with 0.3% of the
die over 100%. Detailed routing ends with no violation.

=====  ============  ==============  ========  ====================
layer  direction     global demand   usage     routed wire, um
=====  ============  ==============  ========  ====================
M2     horizontal    251,577         9.1%      132,081
M3     vertical      1,313,582       37.1%     582,353
M4     horizontal    419,379         15.9%     228,586
M5     vertical      1,072,797       36.1%     701,871
M6     horizontal    426,004         18.9%     272,125
M7     vertical      1,039,741       25.4%     663,543
=====  ============  ==============  ========  ====================

The map ``runs/zeb_column_congestion.png`` (written by ``make
congestion-map`` from the route guides) shows, for 5 um bins, the share of
the tracks that the guides take on the fullest of M4 to M7, blue for none
and red for all. The trunks show as the vertical band between the tile
column and the SRAMs and over the index SRAMs. 65 of 9,700 bins reach 90%,
most of them in the middle of the feeder band, where the feeders and
arbiters sit. The trunks take M5 and M7, as the review's fix planned, but
M7 over the tiles is hardly used.

R9, SRAM clock pins
-------------------

The flat clock check (``make clock-skew``) counts the 16 SRAM clock pins
with the registers. At SS they clock at 502.3 to 540.0 ps, against the
column's registers at 536.8 to 609.2 ps and the tiles' at 551.3 to
579.7 ps, and at FF at 316.7 to 340.8 ps. The flat skew is 106.9 ps at SS
and 63.6 ps at FF against 120 ps, and the flat insertion delay 609.2 ps at
SS against 650 ps. The earliest sink of all is ``u_bank_value7``'s clock
pin, at the end of the longest chain. At sign-off the worst SRAM input path
(fill write data into ``u_bank_index7``) has 7.3 ps of setup slack at SS,
the worst path of the column, since that SRAM clocks early, and the worst
SRAM output path (``u_bank_value7`` into its bank read register) 148.7 ps.

R11, dense weight fibers
------------------------

The dense run of the testbench, with 16-group weight fibers, reads
``bench_dense_bound_pct`` 93.3 against the limit of 100 (``runs/signoff.csv``,
run ``zeb_tile_signoff``), so the 16-entry weight buffer keeps the merge and
not the feed as the bound.
