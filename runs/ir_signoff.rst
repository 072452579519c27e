Sign-off's static drop
======================

The limits file no longer gives ``fakeregfile_128x64`` a power of its own, so
sign-off counts each staging macro at its Liberty power and each
``fakeram_256x64`` at its Liberty power plus 0.41 mW (3.5 mW in all). Before this
the power check ended in an error on the 0.0 mW entry and no drop was computed,
in every whole run. We copied the new limits file into ``signoff/`` unchanged and
ran the two checks on the build of the whole sign-off run of ``d20a94b`` (RTL of
``fa11706``), with its own output folder::

    signoff run signoff/reloc.toml --only power,ir --out <folder> -j 4

It ended in 22 minutes::

    PASS  power        4 of 4 items passed, 951 s
    OPEN  ir           0 of 2 items passed, 1318 s
            fail drop/VDD: 2.7304 % (at most 2.5), 19.1 mV at u_copy_engine.g_staging[1].u_sram.u_regfile (133.622, 40.704)
            fail drop/VSS: 3.4023 % (at most 2.5), 23.8 mV at u_copy_engine.g_staging[2].u_sram.u_regfile (163.142, 40.32)
    figures: power_mw=100.71

The power check passes with no change to the workload or the annotation. The
command also noted that nothing failed under the old ``reloc:power`` row, so the
row was removed. The whole sign-off run of ``ee690c9`` on the same build gave the
same power and drop (``runs/signoff_ee690c9.rst``).

Power
-----

================================== =========
Figure, bench workload (40.08 us)  mW
================================== =========
total                              100.71
macros                             80.16
internal                           84.61
switching                          6.50
clock                              8.11
leakage                            3.03
================================== =========

The macros draw 80% of the power: 16 directory macros at 3.5 mW (56 mW) and four
staging macros at 6.04 mW (24.2 mW). At the specification's 2 mW the staging
macros would draw 8 mW, and the block 84.5 mW.

Where the drop lies
-------------------

We read the worst drop in each 15 um square from the check's per-pin voltages
(``ir/VSS.voltage.csv`` and ``ir/VDD.voltage.csv``). North is at the top, the
columns run west to east, and a blank square holds a directory macro with no
standard cell::

    VSS, mV    y um
               180   2  3  3  2  2  3  3  2  2  2  2  2  2  2  2  3  2  1  2  2  2
               135   3  4  4  5  5  5  4  4  5  5  5  4  3  3  2  2  2  2  2  1  1
                90   6  7  8  8  8  9  7  7  6  5  6  6  6  5  6  6  6  6  7  8  8
                60   6  9  9 11 10 10 11 11 12 12 12 12 11  8  7 10     7  9 12
                45      11 10    11 11    12 22 18 18 21 17     9  9    10  9
                30      11 10    11 11    23 23 18 24 22 23    10  8    10  9
                15  13  8  7  8 11  8 12 14 20 15 18 19 10 10  8  7    10  7  6

The drop builds up over the south centre of the block, x 105 to 195 um and y 15
to 60 um, where the four staging macros and the crossbar's bank queues stand:
17 to 24 mV on VSS and 14 to 19 mV on VDD. Cells 10 um from a staging macro read
22.5 mV on VSS against the macro's 23.8 mV, so only about 1.3 mV of the drop lies
between the macro's pins and the grid around it. The rest of the south band
reads 6 to 13 mV and the north half 2 to 6 mV. The south centre draws more
current than any other part of the block and lies between the bump rows at y
19.9 and 69.9 um, 24 to 30 um from the nearest bump of each rail.

Result
------

``reloc:ir`` stands in ``signoff/pending`` as a miss with these figures, not as
a ``tool:`` row. At the specification's macro power the flow's own analysis
(``make ir-estimate``) gives 2.16% and 2.09% on the same layout, within the
limit.

The map above led to a grid that is denser over the south band and lighter
over the north half, within the same caps (M6 12.64%, M7 18.79%). On its routed
layout sign-off's power, ir, grid, routing, lvs and drc checks pass, with 1.86%
and 1.77% (``runs/ir_south_band.rst``, section on the south band). That layout
has no whole sign-off run, so the grid is kept as ``runs/grid_south.patch`` and
this build keeps the grid it was signed off with.
