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
counts a track as taken where its centre line lies within a supply strap grown by
the layer's minimum spacing. Before routing the straps take 11.8% of M6 and 13.2%
of M7 (``runs/layout_checks_place.rst``, which also gives the shares under the
wide-wire spacing).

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
