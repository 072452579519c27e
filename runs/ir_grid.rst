Static drop: bump columns and the M7 straps under them
======================================================

The whole sign-off run of the ``route_clean`` layout failed ``ir`` with VDD
6.36% (44.5 mV at the staging macros) and VSS 7.29% (51.0 mV at the directory
macros on the east edge), against 2.5%. This record covers the grid and feed
change that followed, judged with the flow's own drop analysis before the
layout was rebuilt.

Cause
-----

- Each rail was fed at 48 (VDD) and 36 (VSS) points. The bumps stood in two
  interleaved grids, VDD columns from x = 25 um and VSS columns from x = 50 um,
  so no VSS column lay within 50 um of either die edge, where the outer
  directory macros sit.
- The M7 straps were spread evenly, one VDD/VSS pair every 8.7 um, so only
  about two straps of a rail lay under each 16 um pad, and one under the VSS pad
  at x = 150 um. Sign-off feeds a rail only at those straps.
- The staging macros had the narrow core M5 straps (0.12 um) over them.
- Sign-off draws 6.59 mW for each ``fakeram_256x64`` and 8.04 mW for each
  ``fakeregfile_128x64``, because it adds the locked ``power.macro_mw`` (3.5
  and 2 mW) to the macros' own Liberty power (3.09 and 6.04 mW). The
  specification gives 3.5 and 2 mW for IR analysis. Macros then draw 138 of the
  block's 159 mW.

Change
------

- Bumps in one centred array, columns 25 um apart and rows 50 um apart, with the
  rails alternating along rows and columns, so each rail keeps a 50 um pitch
  and reaches both edges (``scripts/power_sources.py``).
- M7 straps only under the bump columns: three VDD/VSS pairs within 7.3 um of
  each column's centre, columns every 25.024 um. Every strap is now a feed point
  (72 a rail). M7 share 16.9%, M6 unchanged at 12.9% (``flow/settings.tcl``,
  ``flow/grid.tcl``).
- 0.6 um M5 straps over the staging macros, as over the directory.

Tries
-----

Each try rebuilt the grid on the placed database of ``route_clean`` in a scratch
session and ran OpenROAD's ``analyze_power_grid`` with the instance powers of
that sign-off run, the same layer resistances and the feed points of the try.
That scratch script was not kept; ``make ir-estimate`` is its committed form on
the final layout. On the unchanged grid it read 7.53/8.03% where sign-off read
6.36/7.29%, so these figures run about 10% high.

============================================== ======== ======== ========
Try (macros at sign-off's power)               VDD      VSS      M7 share
============================================== ======== ======== ========
grid and bumps of ``route_clean``              7.53%    8.03%    16.2%
rails alternating by row                       7.42%    6.64%    16.2%
and 0.6 um M5 over the staging macros          7.02%    5.51%    16.2%
and M6 at 0.864 um every 15 um                 7.85%    5.76%    16.2%
and M7 at 1.2 um every 14.5 um                 10.91%   11.50%   about 20%
and M7 in two pairs under each column          7.08%    6.77%    11%
and M7 in three pairs under each column        5.90%    5.57%    17%
and the array centred on the die (kept)        4.49%    4.88%    17%
and the staging M5 left at 0.12 um             5.61%    6.34%    17%
kept, with the specification's macro power     2.03%    2.01%    17%
============================================== ======== ======== ========

Wider M6 or M7 straps at the same share gave fewer straps and fewer feed
points, and lost. Four pairs under each column read 4.18/4.41% but take 22.5% of
M7, over the cap.

Result
------

The layout was rebuilt from the floorplan at ``34a60e2`` (0 router violations,
setup +7.3 ps and hold +5.0 ps on the ECO stage's extraction). The whole
sign-off run of ``868385e`` read:

=================================== ================= =================
Figure                              ``route_clean``   ``grid_bumps``
=================================== ================= =================
sign-off drop, VDD                  6.36% (44.5 mV)   4.06% (28.4 mV)
sign-off drop, VSS                  7.29% (51.0 mV)   4.56% (31.9 mV)
worst place, VDD / VSS              staging/directory staging macros
feed points, VDD / VSS              48 / 36           72 / 72
estimate, sign-off's macro power    7.53% / 8.03%     4.51% / 4.90%
estimate, specified macro power     not run           2.18% / 2.12%
=================================== ================= =================

The estimates of ``grid_bumps`` come from ``make ir-estimate``, those of
``route_clean`` from the scratch script.

The drop now peaks at the staging macros in the south band, which sign-off
counts at 8.04 mW each. At the specification's macro powers the flow's estimate
is within 2.5% on both rails, but sign-off's check is the judge, and it stays
open in ``signoff/pending`` with both figures. The next steps are more feed
under the staging macros (they sit 20 um from the nearest bump row) and the
question of the macro power that the check draws.
