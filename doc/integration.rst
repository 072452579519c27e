Integration notes
=================

These notes are for the controller's top-level owner, who places four copies of
``reloc``, one per channel pair. The hand-off views are built by ``make handoff``
from a clean checkout (see the README for the state of each).

Views
-----

========================= ==================================================
View                      Use
========================= ==================================================
GDS                       the layout, on the derived seven-metal technology
LEF abstract              pins and obstructions, M1 to M7
Liberty                   one timing model a corner (slow, typical, fast), written each in a session of its own
netlist                   the final Verilog netlist, with scan stitched
SPEF                      parasitics of the final layout, one a corner
SDC                       ``func`` and ``shift`` constraints
technology scripts        ``flow/tech/``: the derived technology, made from the installed ASAP7 platform
========================= ==================================================

Technology
----------

The block uses the installed ASAP7 platform with the stack cut at M7. The
derivation script removes V7, M8, V8, M9, V9 and Pad from the technology LEF with
their vias and via rules, and the same layers from the tracks, RC settings and
KLayout layer files. It changes nothing else. The GDS holds no shape on M8, M9,
V7 or V8, which ``make check-gds-layers`` checks on the merged GDS with the layer
numbers of the installed kit.

Pins and floorplan
------------------

Host and BISnp/BIRsp pins are on the north edge, host 0 at the west end. Media
ports are on the south edge. APB, ``apb_irq``, the clocks, the resets and the scan
ports are on the west edge. The outline is a rectangle 1.6 times as wide as it is
tall.

Clocks and timing
-----------------

``core_clk`` enters on the west edge. Its insertion delay is at most 380 ps and its
skew at most 60 ps at every corner, counted over every register and macro clock
pin, so the neighbouring CXL port and DRAM controller clocks can be balanced to
it. The port budgets count from the mean clock arrival at the block's registers:
host links 360 ps, BISnp and BIRsp 410 ps, media links 455 ps, APB 4.5 ns, scan
ports 4 ns of the 10 ns shift period. Every register on a port path arrives within
30 ps of that mean. ``apb_clk`` is asynchronous to ``core_clk``.

Power
-----

The grid uses M1 and M2 rails, M5 straps and M6 and M7 straps. The grid takes at
most 15% of the M6 tracks and 20% of the M7 tracks, the budget of the top-level
owner, who routes over the block on the remaining tracks. ``make grid-share``
counts a track as taken where a minimum-width wire on it would break the spacing
that the technology's table gives for the strap's width (0.072 um next to any
wire wider than 0.033 um). Counted so, an M6 strap of 0.288 um closes 7 tracks
and an M7 strap of 0.544 um closes 11. M6 straps run in pairs every 6.912 um
(about 13% of M6). M7 straps stand only under the bump columns, three VDD/VSS
pairs within 7.3 um of each column's centre, with the columns every 25.024 um
(about 17% of M7). A first grid with M6 pairs every 5.376 um took 16.5% of M6 by
this count (11.8% when only the minimum spacing was counted) and was widened.

The bumps are assumed in one array centred on the block, with columns 25 um
apart and rows 50 um apart, and the rails alternating along both, so that each
rail has its bumps at a 50 um pitch and the nearest bump of the other rail is
25 um away. On the 303.75 x 189.81 um die the first column stands at x = 14.375
um and the first row at y = 19.905 um, and the bump at the south-west corner is
VDD. The top level's bump array must line up with these columns, because the
block's M7 straps gather under them. ``scripts/power_sources.py`` writes the
feed points, every M7 strap of the rail under each 16 um pad (72 a rail), into
``signoff/power_sources.toml``.

Sign-off feeds each rail on every M7 strap under each package bump's 16 um pad,
with the bumps of each rail at a 50 um pitch. This feed is an assumption about
the package, and the top level must provide it. The block's static IR drop limit
of 2.5% per rail is its share of the controller's budget; the drop of the levels
above adds to it.

Reset and start-up
------------------

Assert ``core_rst_n`` for at least 4 ``core_clk`` cycles and ``apb_rst_n`` for at
least 4 ``apb_clk`` cycles. After the core reset ends, the block clears its
directory for 256 cycles; ``STATUS[0]`` then reads 1 and the ports accept
requests. Decoders come out of reset disabled: program the shadow decoders and
write ``COMMIT`` before the hosts start.
