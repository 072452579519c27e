Static drop at the staging macros
=================================

The limits now add 0.41 mW to each ``fakeram_256x64`` (3.5 mW in all) and
nothing to each ``fakeregfile_128x64``, whose Liberty power of 6.04 mW on the
bench workload is already above the specification's 2 mW. This record covers
what the sign-off command made of that and the grid change at the staging
macros, where the worst drop of the ``grid_bumps`` layout stood.

The command refuses the new limit
---------------------------------

``signoff run signoff/reloc.toml --only power,ir`` on c0bf004 ended in 22
minutes with::

    ERROR power        0 of 1 items passed, 1356 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
    OPEN  ir           0 of 1 items passed, 1356 s

The macro is in the layout, so the error is the 0.0 mW figure. The command
takes no figure of zero, the lock gives no other, and neither can be changed
here. The power check writes its instance table before it stops, so the flow's
own drop analysis (``make ir-estimate``) still has the cell powers. Both checks
stand in ``signoff/pending`` with reasons that start with ``tool:``, and
``make signoff`` runs ``make ir-estimate`` in their place. That target now
judges each rail against the limits' ``ir_drop_pct`` at the specification's
macro power and fails above it; ``make test-ir-estimate`` sees it fail with
every instance at four times its power (3.50% and 4.38%).

Grid tries
----------

Each try rebuilt the grid and placement and ran the drop analysis on the placed
database (about 3 minutes), with the cell powers of the table above. "Specified"
draws 3.5 and 2 mW for the two macros, "Liberty" draws 3.5 mW and the staging
macros' own 6.04 mW, as the lock means to count them.

=====  ===================================================  ===========  ===========
Try    Change                                               Specified    Liberty
=====  ===================================================  ===========  ===========
base   ``grid_bumps`` grid                                  2.13/2.10    3.28/3.53
E1     M6 pairs every 6.144 um (14.6%), M7 0.64 um (19.6%)  1.98/1.84    3.17/3.01
E2     E1, staging macro grid with its own M6 straps        5.28/4.39    14.28/12.02
E3     E1, staging M5 straps every 2.16 um                  1.98/1.85    2.87/2.62
E4     E3 with 0.792 um straps                              not read     2.78/2.54
E5     E4, staging macros centred between bump columns      not read     2.49/2.22
E6     E5 with six straps, clear of the pin column          1.99/1.85    2.73/2.39
A      E6 with M6 back at 6.912 um                          not read     2.71/2.71
B      A with M7 back at 0.544 um                           2.16/2.14    2.83/2.87
C      old macro places, M6 6.912 um, M7 0.64 um, E6 M5     2.06/1.99    2.89/3.19
D      C with M7 back at 0.544 um (kept)                    2.21/2.18    3.02/3.38
=====  ===================================================  ===========  ===========

Figures are VDD/VSS in percent of 0.7 V; C and D are read on the routed layout.

- The worst drop lies at the staging macro that stands under the other rail's
  bump (macro 0 under a VSS bump, macro 3 under a VDD bump), 25 um from the
  nearest bump of its own rail. Only M6 carries current sideways there.
- About 4 mV of the drop lay between the macro and the cells beside it. Denser
  and wider M5 straps over the macro's M4 supply pins (E3, E4) took most of it.
- E2 put M6 into the staging macros' own grid. That grid replaced the core's M6
  straps over the macros and did not reach M7, so it was dropped at once.
- Moving the staging macros to the midpoints between bump columns (E5) gave the
  best figure, but the routed layout of try A left 69 router violations, all at
  the pins of staging macro 3, and the strap over the pin column in E4 and E5
  hemmed in its pins as well. The macros stay where the routed layouts were
  clean.
- The grid at its caps (C) routed clean but raised global-route overflow from
  1,025 to 1,612 and read an M7 share of 20.005% against 20%.

The kept grid (D) adds six 0.792 um M5 straps over each staging macro, ending
1.4 um short of its pin column, and leaves M6 at 12.9% and M7 at 16.9%. It
routes with no router violation, setup +13.9 ps and hold +8.2 ps on the flow's
extraction, and global-route overflow of 1,025.

=================================  ============  ============
Flow drop analysis, routed         grid_bumps    D (74b271d)
=================================  ============  ============
Specified macro power, VDD / VSS   2.18 / 2.12%  2.21 / 2.18%
Staging macros at Liberty power    3.30 / 3.56%  3.02 / 3.38%
M6 / M7 share                      12.9 / 16.9%  12.9 / 16.9%
=================================  ============  ============

The flow's analysis read about 10% above the sign-off check on the
``grid_bumps`` layout (4.51% against 4.06% as sign-off then counted the macros).
The figures rest on the typical-only SRAM models and are estimates. What stays
open is the drop at the staging macros counted at their Liberty power, which is
over the limit whether or not the command can run.

Grid for the south band
-----------------------

On the signed-off layout (ee690c9) sign-off's ir check, with each staging macro
at its Liberty power of 6.04 mW, read 2.73% on VDD and 3.40% on VSS. The flow's
analysis with the same macro powers ("added" below) read::

    ir_estimate: added VDD drop 21.1 mV, 3.02%, limit 2.50%, at clkbuf_2_1__f_clock_trunk_net_2: reported
    ir_estimate: added VSS drop 24.8 mV, 3.55%, limit 2.50%, at u_copy_engine.g_staging\[1\].u_sram.u_regfile: reported

The worst drop per 15 um square put the hotspot over the staging macros and the
crossbar queues (x 105 to 195 um, y 30 to 60 um) at up to 25 mV on VSS and
21 mV on VDD. The rest of the south band read 6 to 16 mV and the north half 1
to 7 mV. The spine between the directory groups draws 34 mW in 88 by 61 um,
three times the density of the rest of the band, and the north half draws
14 mW in all.

To find where the drop builds up, we cut the resistance of one layer at a time
to 1% of its value and ran the analysis again:

===================  ==============  ==============
Layer at 1%          VDD (mV)        VSS (mV)
===================  ==============  ==============
none                 21.1            24.8
M7                   4.8             6.2
M6                   11.7            12.9
M5                   10.5            12.5
M4                   20.5            23.5
M1 or M2             19.4            23.9
V4, V5 or V6         20.9            24.5
===================  ==============  ==============

M7 holds most of it. Sign-off's current file shows why: the three VSS straps
under the bump at (139.4, 19.9) carry 7.9 mA at y 22 um and 1.8 mA at y 30 um,
so the current leaves the 0.544 um straps (0.74 ohm per um each) within 10 um
of the pad, and M6 and M5 carry it on to the macros. More straps under each pad
in the band lower that first step. The M7 width table ends at 0.544 um, so the
straps can only become more numerous, and the M7 cap leaves room for about 13
more full-height straps.

Tries
~~~~~

Each try rebuilt the grid on the routed layout's own placement, with the old
grid removed, and ran both rails of the analysis in about 10 seconds. The
straps that stop short of the full height are drawn as special wires and
joined to the core grid by pdngen as an existing grid, since pdngen's straps
always span the core. Figures are "added" VDD/VSS in mV, then the M6/M7 shares
in percent.

=====  ==========================================================  ===========  ============
Try    Change from the grid before                                 Drop         Shares
=====  ==========================================================  ===========  ============
base   signed-off grid                                             21.1/24.8    13.96/16.93
T4     spine columns (4 to 7) with 4 full-height pairs             18.6/21.4    13.96/18.81
T6     spine columns with 6 full-height pairs                      15.3/17.6    13.96/22.57
T6C    T6, other columns with 2 pairs                              19.7/18.5    13.96/18.81
R0     spine columns with 11 slots, full height                    15.1/19.7    13.96/21.63
R1     R0 with the 5 added straps only below y 80 um               15.4/19.8    13.96/18.90
M9     R1, the 9 south M6 pairs 0.544 um wide                      15.1/17.5    15.33/18.90
C1     R1, M6 0.544 um up to y 97 um and north pairs at 13.8 um    14.7/17.1    13.59/18.90
E1     C1 with 2 full-height pairs in the other columns and their  13.9/16.2    13.59/19.30
       middle pair in the band, straps between columns 3 to 8
H0     E1 without straps between columns, M6 0.288 um above the    15.7/19.8    10.86/17.50
       4 wide pairs
H1     H0, spine M6 pairs between the core's up to y 62 um         15.7/16.4    12.71/17.50
K6     H1, straps between the spine columns, corner columns        13.9/15.3    12.71/18.86
       with every slot
1      K6 with the slots alternating by rail (routed)              14.3/14.3    12.86/19.04
=====  ==========================================================  ===========  ============

- The north part of the added spine straps did nothing (R0 against R1), so the
  added straps end at the top of the band.
- The directory corner macros need more than two pairs a column (T6C), and
  they limited VDD at 15.7 mV until the corner columns got every slot (K6).
- M6 pairs twice as far apart in the north raised the north's worst square
  from 7 to 9 mV, which pays for the spine's M6 pairs.

The kept grid (try 2) gives each bump column eleven slots 1.408 um apart
across its pad, VSS on the even slots and VDD on the odd ones. The two pairs
at the column's edges run the full height. Below y 99 um every column adds its
middle pair, the spine columns and the two corner columns fill every slot, and
three straps stand between each two spine columns from the staging macros up.
On M6 the four wide pairs stay, the 0.288 um pairs keep their 6.912 um pitch up
to y 99 um and then double it, and the spine gets 0.544 um pairs between the
core's up to y 56 um.

Routed layouts
~~~~~~~~~~~~~~

Try 1 ran its straps between the spine columns from the core edge and its
spine M6 pairs up to y 63 um. Its global-route overflow rose from 284 to 464,
with new vertical congestion over the media pins at the south edge of the spine.
The global router alone, run on that layout's placed and clocked database with
each grid rebuilt, gave 283 with the signed-off grid, 464 with try 1's and 338
to 828 with eight smaller variants, so the figure moves by hundreds with small
changes. Try 2 starts the straps between columns at the staging macros and ends
the spine M6 pairs at their north edge, which costs up to 0.8 mV on that
database.

=====================================  ============  ============  ============
Routed layout                          signed-off    try 1         try 2 (kept)
=====================================  ============  ============  ============
Drop, added, VDD / VSS                 3.02 / 3.55%  1.94 / 1.85%  1.87 / 1.96%
Drop, specified, VDD / VSS             2.16 / 2.09%  1.88 / 1.80%  1.87 / 1.80%
M6 / M7 share                          13.96/16.93%  12.86/19.04%  12.64/18.79%
Global-route overflow                  284           464           317
Router violations (route, ECO)         0             0             0
Setup / hold slack, check-route        +24.1/+10.4   +25.3/+10.6   +24.8/+12.0
Feed points VDD / VSS                  72 / 72       72 / 78       72 / 78
=====================================  ============  ============  ============

Slacks are in ps on the flow's extraction. On try 2 the worst squares read
13.1 mV (VDD) and 13.7 mV (VSS), the spine 10 to 14 mV and the north at most
7 mV. With M7 at 1% the worst would still be 3.5 and 5.5 mV, so M7 carries
most of what is left. ``make check-power-sources``, ``make clock-report-final``
(slow 333.4 ps insertion, 21.1 ps skew) and ``make check-gds-layers`` pass on
try 2.

The cell powers are sign-off's power table of the signed-off layout, mapped
onto each new layout by name or by the cell's mean, so they are estimates, and
the SRAM models are typical only. On the signed-off layout the flow's analysis
read 0.29 points above sign-off on VDD and 0.15 above on VSS.

Sign-off on try 2
~~~~~~~~~~~~~~~~~

The checks that a grid change touches ran on try 2's build, with their own
output folder and four jobs, beside the whole sign-off run of ``ee690c9``::

    signoff run signoff/reloc.toml --only power,ir,grid,routing,lvs,drc --out <folder> -j 4

    PASS  grid         7 of 7 items passed, 130 s
    PASS  lvs          7 of 7 items passed, 322 s
    PASS  power        4 of 4 items passed, 1176 s
    FAIL  ir           2 of 3 items passed, 1572 s
            fail pending/*: nothing fails under the pending row reloc:ir: remove the row
            note: static, with ideal supplies: VDD at the 72 points of power.sources; VSS at the 78 points of power.sources
    PASS  routing      6 of 6 items passed, 1617 s
    PASS  drc          3 of 3 items passed, 2206 s

The report's ir items read::

    drop/VDD  pass  1.8603 % (at most 2.5), 13 mV at _214878_ (121.716, 55.35)
    drop/VSS  pass  1.7671 % (at most 2.5), 12.4 mV at clkbuf_leaf_320_clock_trunk_net_2 (121.662, 55.62)

Both rails pass with the staging macros at their Liberty power, 1.86% and 1.77%
against 2.73% and 3.40% on the signed-off layout. The power is 100.85 mW, with
no router violation and no DRC violation. The one failed item is the pending
row, which must go with this grid. The timing, clock, function and audit checks
were not run on try 2, and its layout has no whole sign-off run. The grid change
is kept as ``runs/grid_south.patch`` (written by ``git diff`` over
``flow/grid.tcl``, ``flow/settings.tcl`` and ``signoff/power_sources.toml``),
which applies to ``ee690c9``.
