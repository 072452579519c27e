Hand-off views
==============

``make views`` now writes each view from the final database, reads it back and
fails when it is wrong. We ran it on the layout ``grid_bumps``, which make rebuilt
here from placement at ``c0bf004`` with two threads, because the settings had
changed since the copied routed stages were made. The rebuilt DEF and netlist
have the same checksums as before (``95fe628e`` and ``3a184c00``), and the ECO
stage read setup +7.353 ps and hold +5.039 ps again.

Abstract
--------

The first abstract, written with ``-bloat_occupied_layers`` by the final stage,
closed every layer from M1 to M7 over the whole die, so the top level could not
use a single track over the block. Shapes grown and merged instead leave the
tracks that the block does not reach. We compared three growths on the same
layout (the LEF check counts a track as free when nothing lies on its whole
length):

================== ========= ================= =================
Growth (spacings)  LEF size  M6 tracks free    M7 tracks free
================== ========= ================= =================
10 (default)       7 MB      2 of 2,966        91 of 4,746
3                  21 MB     2                 148
1                  164 MB    not counted       not counted
================== ========= ================= =================

The layout itself leaves 108 M6 tracks and 363 M7 tracks free of every shape.
Most of those lie beside an M6 strap pair or a wire, within the spacing of a wide
strap. We kept a growth of three. In every case the obstructions covered every
shape of the block on M1 to M7::

    coverage M6: 252608 block shapes, 16444 obstruction shapes, 0 uncovered pieces
    tracks M6: 2966, free of the block's shapes 108, free in the abstract 2
    coverage M7: 109647 block shapes, 14729 obstruction shapes, 0 uncovered pieces
    tracks M7: 4746, free of the block's shapes 363, free in the abstract 148
    check_lef_view: 4468 pins compared, 0 faults

SRAM cells of the GDS
---------------------

The merged GDS left both SRAM cells empty, since the platform has no layout for
them. ``scripts/macro_cells.py`` now fills each cell of the hand-off GDS from its
abstract, read with the derived technology's layer map: the outline on
``BOUNDARY``, 249 pin shapes in ``fakeram_256x64`` and 298 in
``fakeregfile_128x64``, with their labels. The check holds each cell to its
abstract's size (16.72 by 42.0 um and 8.36 by 33.6 um). The GDS that sign-off
reads is left as it was.

Timing models
-------------

The first comparison of the slow model with the block's own timing failed at
4,278 of 8,874 port checks, by up to 78 ps. Two causes stood behind it:

- The model leaves out the 5% derates. Its clock tree arcs (268.0 and 340.0 ps)
  are the block's earliest and latest derated register arrivals (254.6 and
  357.0 ps) divided by exactly 0.95 and 1.05.
- Our first resolution of the port budgets took the reference register's late
  arrival for every ``-max`` delay. For an output the timer takes the capturing
  side, the register's early arrival, so outputs were off by the spread between
  early and late.

The check now times the block again in the same session after
``unset_timing_derate``, with the budgets resolved at the arrivals of that timing,
and compares like with like. The model was then never above the block by more
than its rounding, and the pessimism at the inputs is the model's own:

================================= =========== ===========
Figure                            Slow        Fast
================================= =========== ===========
port checks compared              8,874       8,874
model above the block, highest    -0.8 ps     -0.5 ps
model below, worst setup          35.8 ps     21.4 ps
model below, worst hold           30.6 ps     20.7 ps
clock tree arcs against the block 0.0 ps      0.0 ps
against the derated block         +24.2 ps    +12.4 ps
================================= =========== ===========

The check passes when no port is more than 2 ps above the block and none more
than 40 ps below. The last row is printed and not judged. It is the variation
that the top level must apply to the instance itself.

Resolved SDC
------------

Read back, the resolved constraints gave the block's own slack or less at every
port, by up to 18.58 ps at the slow corner (``scan_out[1]``) and 11.31 ps at the
fast one (``h3_drs_data[119]``). No port gained slack. The first run used a bound
of 10 ps and failed at 4,194 port checks of the slow corner, all by the
common-path credit that numbers cannot carry. The bound was then 20 ps.

On the trunk layout (the whole run of da051bc) the slow corner lost up to 28.9 ps
(``m0_req_valid`` hold), so a fixed bound no longer held. The loss ends at the last
clock pin that a port's register shares with the reference register, so it can
never exceed the reference register's own late less early arrival. The check now
takes that spread from the resolved file's comment for each clock, and allows it
at every port of that clock and at the clock's own port (plus 0.1 ps of rounding).
A port of no reference may lose nothing. On the views of that build:

=========== ================================ ============================ ======
Mode/corner Reference spread (core, APB)     Largest loss                 Faults
=========== ================================ ============================ ======
func slow   50.6 ps, 13.7 ps                 28.92 ps, ``m0_req_valid``   0
func fast   30.9 ps, 8.5 ps                  17.36 ps, ``scan_out[0]``    0
shift slow  50.6 ps, 13.7 ps                 28.92 ps, ``m0_req_last``    0
shift fast  30.9 ps, 8.5 ps                  17.35 ps, ``scan_out[1]``    0
=========== ================================ ============================ ======

These were read from that build's resolved files with the clock added to each
reference comment, as the SDC is now written. ``make views`` on the build of
``85771aa`` (``runs/signoff_85771aa.rst``) then wrote the comments itself and gave the same
figures, with 0 faults in all four files; its largest fast-corner loss is 17.35 ps
at ``scan_out[7]``.

Reset bounds in shift
---------------------

``make views`` on the CI build of ``53160bb`` (``runs/ci_53160bb.rst``) failed in
``views-sdc``. The functional files passed, and each shift file had 16 faults,
every one a port whose resolved slack was above the block's own::

    FAIL slacks: core_rst_n setup 8869.44 ps under the mode's SDC, 9145.10 ps read back
    FAIL slacks: h0_req_ready setup 8949.23 ps under the mode's SDC, 9224.89 ps read back
    FAIL slacks: apb_rst_n setup 5158.27 ps under the mode's SDC, 5232.19 ps read back

In shift, ``test_mode`` bypasses the reset synchronizers, and these ports' worst
paths run from a reset pin to a ready output (or ``apb_pready``) through logic
alone, under ``set_max_delay -ignore_clock_latency``. The timer's report of
``core_rst_n`` to ``h0_req_ready`` at the slow corner gives the same arrival,
690.77 ps, under both files, with the reference register's late arrival in the
input delay. The required times differ:

================================ ============================ ============================
Line of the report               Mode's SDC                   Resolved SDC
================================ ============================ ============================
``max_delay``                    10000.00                     10000.00
``output external delay``        -360.00                      -84.34
``data required time``           9640.00                      9915.66
``slack``                        8949.23                      9224.89
================================ ============================ ============================

Under a bound that ignores clock latency the timer takes the reference
register's arrival out of an output delay, as capture latency, and subtracts the
budget alone. In the resolved file the early arrival (275.66 ps) is part of the
number, so it counted as slack. The mode's SDC is the right answer for the
integrator, since the bound says that clock latency does not count on these
paths, and it is the answer that sign-off timed. The constraints are not at
fault and were left as they are.

The writer now repeats each ``-ignore_clock_latency`` bound for the resolved
outputs that it reaches (found with the timer in the same session), less the
arrival that each output's delay holds on that side. Naming the ports in ``-to``
gives the new lines priority over the original. Each shift file gains two lines,
10 ns less the early arrival of ``core_clk`` for the 14 ready outputs and less
that of ``apb_clk`` for ``apb_pready``. The functional files came out byte for
byte as before, because no bound there reaches an output.

=========== ============================== =========================================
Mode/corner Before: faults, largest gain   After (``7c93715``): faults, largest loss
=========== ============================== =========================================
func slow   0                              0, 23.17 ps (``h3_bisnp_addr[24]``)
func fast   0                              0, 16.18 ps (``scan_out[12]``)
shift slow  16, 275.66 ps (``core_rst_n``) 0, 23.17 ps (``h3_bisnp_addr[24]``)
shift fast  16, 173.18 ps (``core_rst_n``) 0, 16.18 ps (``h0_drs_data[104]``)
=========== ============================== =========================================

At the 16 ports the read-back now equals the block's slack to within 0.001 ps
at both corners. The whole of ``make views`` then passed in 7 minutes on four
threads, and ``make test-views`` passed. The layout was not rebuilt: the build's
stamps matched this branch's flow inputs. A bound under ``-ignore_clock_latency``
to one edge (``-rise_to``) or one that already names a resolved output in its
``-to`` stops the writer with an error, since neither occurs in these
constraints and neither rule was written.

Tests on bad inputs
-------------------

``make test-views`` runs each check on inputs of ``tests/cases`` and passes only
when the check fails on every fault planted there:

======== ================================================================ ==========================
Check    Bad input                                                        Faults found
======== ================================================================ ==========================
LEF      ``lef_view/bad_block.lef`` against ``block.def`` and a GDS       outline, pins, pin edges,
         from ``make_block_gds.py``: wrong width, a pin missing, one      obstructions, coverage,
         added, one moved off its edge, no M7 obstruction over an M7      tracks (10 in all)
         wire
Liberty  ``timing_view/bad.lib``: wrong library name, no SRAM comment,    all 11, and the router's
         a late clock tree arc, optimistic setup, hold and output         link of the model fails
         arcs, a port without arcs, a port missing, unannotated nets
SDC      ``sdc_view/bad.sdc``: a sourced script, a reference pin, a       names and slacks
         build path, and read-back slacks above and far below the
         mode's own, one port missing
GDS      ``gds_view/make_bad_gds.py``: a second top cell, a block 2 um    outline, macros, cells
         too wide, one of two SRAMs and that one empty, an empty cell
======== ================================================================ ==========================

Run times
---------

On two threads, with the machine's load average between 20 and 27 from other
work, each step of ``make views`` alone after the final stage and the proof:

========================================================== ========
Step                                                       Time
========================================================== ========
``views-gds``: SRAM cells, checks                          34 s
``views-lef``: abstract, read-back, check                  175 s
``views-liberty``: two models, checks, two links           85 s
``views-sdc``: four resolved files and their read-backs    81 s
``views-netlist`` and ``views-spef``                       8 s
``make equiv``, when the netlist has changed               about 95 s
========================================================== ========

Most of ``views-lef`` is the coverage check, which flattens 10.2 million shapes of
the merged GDS. The whole ``make views`` took 6 min 49 s with the proof, before
the SRAM cells were filled. At ``a17b82b`` it passed every check in 5 min 56 s,
with the proof already current, and ``make test-views`` passed in 4 s.

Not checked
-----------

- The GDS has no outline shape; the check only holds its shapes within the die.
- The router links each model with the abstract on the one-instance test top,
  but no top-level path was timed through it; the arcs were judged by the
  check's own reader. Shift mode has no model.
- The two corners' SPEF files hold the same extraction, since the kit has one
  set of rules.
- Clock figures in ``doc/integration.rst`` come from ``runs/clock_tree.rst``
  (``868385e``), not from this run.
