Integration notes
=================

``reloc`` is one flat block, 303.75 by 189.81 um, on ASAP7 with the metal stack
cut at M7. The controller places four copies of it, one per channel pair. These
notes are for the owner of that top level. The block is not signed off: the
README lists what is still open, and ``signoff/pending`` holds every miss with
its figure.

Views
-----

``make views`` writes every view from the final database ``6_final`` into
``build/reloc/views`` and reads each one back. It fails when a view is wrong.

=========================== ================================= =============================================
File                        Contents                          Check in ``make views``
=========================== ================================= =============================================
``reloc.gds``               merged layout, seven metals,      one top cell, shapes from the die's origin
                            SRAMs as their abstracts' cells   and within the die, 16 ``fakeram_256x64`` and
                                                              4 ``fakeregfile_128x64`` as placed in the DEF,
                                                              each of its abstract's size with its pins, no
                                                              empty cell, no shape on M8, M9, V7 or V8
``reloc.lef``               abstract: outline, pins,          read back by the router on a one-instance
                            obstructions on M1 to M7          test top and compared pin for pin with the
                                                              routed DEF, every pin on its edge, every
                                                              shape of the block on M1 to M7 under an
                                                              obstruction or a pin
``reloc_slow.lib``,         timing model, functional mode,    the block is timed again in the same session,
``reloc_fast.lib``          one corner a session              and the model's arcs must give its slack at
                                                              every port; the router links each model with
                                                              the abstract on the test top
``reloc.v``                 final netlist, scan stitched      the netlist that ``make equiv`` proved equal
                                                              to the RTL, byte for byte once both lose
                                                              ``scan_out`` as for the proof
``reloc_slow.spef``,        parasitics of the final layout    read by each corner's timing session, which
``reloc_fast.spef``                                           fails on a loaded net without parasitics
``reloc_func_slow.sdc`` and constraints by mode and corner,   names no file, sourced script or reference
three more                  port budgets as numbers           pin, and read back gives the block's own
                                                              slack at every port, or less by at most
                                                              the reference register's late less early
                                                              arrival
``flow/tech/``              the derived technology scripts    ``make test-derive-tech``, and
                                                              ``flow/tech/README.rst``
=========================== ================================= =============================================

The checks and their tests on bad inputs (``make test-views``) are described
in ``runs/views.rst``, with the figures of the last run.

Pins
----

Pins are placed on the north, south and west edges. The east edge has none.
North and south pins alternate between M5 and M7, west pins between M4 and M6.
Each pin is one rectangle at the die's edge: 24 by 84 nm on M5, 32 by 69 nm on
M7, 84 by 24 nm on M4 and 69 by 32 nm on M6. The bits of a bus are not in bit
order along the edge, so the top level takes each position from ``reloc.lef``.

=============================== ====== ======== ==============================
Ports                           Edge   Layers   Span along the edge (um)
=============================== ====== ======== ==============================
``h0_*``, 791 pins              north  M5, M7   x = 4.04 to 77.87
``h1_*``                        north  M5, M7   x = 77.96 to 151.82
``h2_*``                        north  M5, M7   x = 151.88 to 225.81
``h3_*``                        north  M5, M7   x = 225.90 to 299.63
``m0_*``, 589 pins              south  M5, M7   x = 111.89 to 151.82
``m1_*``                        south  M5, M7   x = 151.88 to 191.82
``apb_p*``, ``apb_irq``, 86     west   M4, M6   y = 72.11 to 184.08
``core_clk``                    west   M6       y = 130.06
``apb_clk``                     west   M4       y = 107.24
``core_rst_n``, ``apb_rst_n``   west   M6       y = 76.43, 76.30
``test_mode``, ``scan_en``      west   M4, M6   y = 77.20, 96.14
``scan_in[15:0]``               west   M4, M6   y = 4.04 to 4.88
``scan_out[15:0]``              west   M4, M6   y = 130.96 to 134.41
=============================== ====== ======== ==============================

``VDD`` and ``VSS`` are pins on the M7 straps (below).

Clocks
------

``core_clk`` enters on the west edge and reaches 43,123 registers and the 24
clock pins of the 20 SRAM macros. ``apb_clk`` reaches the 95 registers of the APB
slave and is asynchronous to ``core_clk``. The figures below come from
``make clock-report-final`` on the build of ``624d5d4`` (the trunk of
``runs/clock_trunk.rst`` with the subtree balance of
``runs/floorplan_south_main.rst``), with
the port driven by a ``BUFx4_ASAP7_75t_L`` and 5% on-chip variation, late rising
arrivals:

=========================== ============ ============ =========
Figure                      Slow (SS)    Fast (FF)    Limit
=========================== ============ ============ =========
registers                   334.2 to     208.3 to
                            361.7 ps     235.5 ps
SRAM clock pins             336.9 to     214.3 to
                            346.5 ps     224.6 ps
mean of the registers       342.8 ps     222.1 ps
insertion delay             361.7 ps     235.5 ps     380 ps
skew                        27.5 ps      27.2 ps      60 ps
port registers off the mean 18.9 ps      13.3 ps      30 ps
=========================== ============ ============ =========

The clock enters through a trunk of three ``BUFx24_ASAP7_75t_SL`` from the west
pin to the core centre on M5 to M7. These figures are ``make clock-report-final``
on the build of ``624d5d4`` (``runs/signoff.rst``), from which ``make views`` also
built every view named here.

------------

The block's budgets count from the mean clock arrival at its own registers,
because the neighbouring CXL port and DRAM controller clocks are balanced to it.
Each budget is the external delay, so a neighbour's register-to-pin path must fit
in it, and so must the pin-to-register path of a signal that the block drives.

================================== ============ ========== ======== ===============================
Ports                              Clock        Max delay  Min      Driver and load assumed
================================== ============ ========== ======== ===============================
host Req, RwD, NDR, DRS            ``core_clk`` 360 ps     0        ``BUFx4_ASAP7_75t_L``, 4 fF
BISnp, BIRsp                       ``core_clk`` 410 ps     0        ``BUFx4_ASAP7_75t_L``, 4 fF
media Req, Rsp                     ``core_clk`` 455 ps     0        ``BUFx4_ASAP7_75t_L``, 4 fF
``apb_p*``, ``apb_irq``            ``apb_clk``  4.5 ns     0        ``BUFx2_ASAP7_75t_L``, 8 fF
``scan_*``, chains 0 to 14         ``core_clk`` 40% of the 0        ``BUFx4_ASAP7_75t_L``, 4 fF
                                                period
``scan_in[15]``, ``scan_out[15]``  ``apb_clk``  40% of the 0        ``BUFx4_ASAP7_75t_L``, 4 fF
                                                period
================================== ============ ========== ======== ===============================

The scan budget is 4 ns of the 10 ns shift period and 363.6 ps in functional
mode. Setup uncertainty is 27 ps on ``core_clk`` and 300 ps on ``apb_clk``, hold
uncertainty 8 ps on both. The neighbours must hold every input steady for the
hold uncertainty after the mean arrival, since the minimum external delay is 0.

In the hand-off SDC the budgets are resolved into numbers. The block's own SDC
counts each budget from the register nearest the mean arrival, and the timer
takes that register's late arrival for a launch and its early one for a capture.
The resolved files add those arrivals into the delays:

================ ============ ============ ============ ============
Reference        Slow, early  Slow, late   Fast, early  Fast, late
================ ============ ============ ============ ============
``core_clk``     275.7 ps     320.6 ps     173.2 ps     201.4 ps
``apb_clk``      73.9 ps      88.2 ps      46.8 ps      53.9 ps
================ ============ ============ ============ ============

So a host input at the slow corner reads ``-max 680.6`` (360 + 320.6) and
``-min 275.7``, and a host output ``-max 84.3`` (360 - 275.7) and ``-min -320.6``.
The first lines of each file name the reference registers with their clock and
arrivals, and the mean register arrival (296.8 ps for ``core_clk`` at the slow
corner, 193.6 ps at the fast one). These figures are from ``make views`` on the
CI build of ``53160bb``, whose final DEF is that of this state's build
(``runs/ci_53160bb.rst``), with the SDC writer of ``7c93715`` (``runs/views.rst``).

Read back, the resolved files give the block's own slack at every port or less,
by up to 23.2 ps at the slow corner (``h3_bisnp_addr[24]``, hold) and 16.2 ps at
the fast one (``scan_out[12]``, setup), because numbers cannot carry the
common-path credit between the reference register and the port's own. That
credit is at most the reference register's late less early arrival (44.9 and
28.2 ps for ``core_clk``), which is the most pessimism an integrator should
expect from the resolved file.

The resets keep their ``set_max_delay -ignore_clock_latency`` of one period of
their own clock, with no hold check. In shift mode ``test_mode`` bypasses both
reset synchronizers, so ``core_rst_n`` reaches the 14 ready outputs
(``h*_req_ready``, ``h*_rwd_ready``, ``h*_birsp_ready``, ``m*_rsp_ready``) and
``apb_rst_n`` reaches ``apb_pready`` through logic alone, under that bound. On
such a path the timer drops the output delay's reference arrival, because the
bound ignores clock latency, but it cannot drop the arrival from a resolved
number. The shift files therefore repeat the bound for those outputs, less the
early arrival that their ``-max`` delay holds. At the slow corner they read::

    set_max_delay -ignore_clock_latency -from [list [get_ports {apb_rst_n}] [get_ports {core_rst_n}]] \
        -to [get_ports {h0_birsp_ready ... m1_rsp_ready}] 9724.3435
    set_max_delay -ignore_clock_latency -from [list [get_ports {apb_rst_n}] [get_ports {core_rst_n}]] \
        -to [get_ports {apb_pready}] 9926.0760

which is 10 ns less 275.7 and 73.9 ps. The fast corner's bounds are 9826.8284
and 9953.1721 ps. Read back, these paths give the block's own slack to within
0.001 ps. The functional files have no such line, because with ``test_mode`` low
no reset reaches an output through logic alone.

The block buffers every port (sign-off's electrical check passed on the whole
run of ``624d5d4``).

Timing models
-------------

The models are written in functional mode (``scan_en`` and ``test_mode`` held
low) from the routed layout, its extracted parasitics and constraints without
port drivers (``constraints/reloc_view.sdc``), one corner a session. The writer
leaves out the block's 5% on-chip variation, so the top level applies its own
derates to the instance. The check compares each model with the block timed
again without derates, under the same constraints, and passes when no port's
model slack exceeds the block's by more than 2 ps or falls short of it by more
than 40 ps:

========================================= ============ ============
Figure, ``make views`` on ``624d5d4``     Slow         Fast
========================================= ============ ============
port checks compared                      8,874        8,874
model above the block, worst              -0.4 ps      -0.2 ps
model below the block, worst setup        34.4 ps      21.0 ps
model below the block, worst hold         31.7 ps      20.6 ps
against the block with 5% OCV, worst      +23.9 ps     +14.5 ps
clock tree, early and late (core_clk)     292.1, 334.3 187.3, 219.3
========================================= ============ ============

The model is pessimistic at the host inputs by 20 to 35 ps and within 1 ps of
the block at its most optimistic port. Against the derated timing that sign-off
uses, the model is up to 23.9 ps optimistic (at ``scan_out``), which is the
variation that the top level's own derate on the instance adds back. The reset ports' bound is not in
the model and must come from the SDC. The clock ports carry only their tree,
period and pulse-width arcs.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer in their own clock domain
(``doc/interface.rst``, Resets):

- Assert ``core_rst_n`` for at least 4 ``core_clk`` cycles and ``apb_rst_n`` for
  at least 4 ``apb_clk`` cycles, with the clocks running.
- Every ready output of the host and media ports is low from the assertion of
  ``core_rst_n``, and ``apb_pready`` from that of ``apb_rst_n``. After the core's
  release the block clears its directory for 256 cycles, then the ready outputs
  rise and ``STATUS[0]`` sets.
- An APB transfer during the directory's initialization ends with ``PSLVERR``. One
  during a core reset ends with ``PSLVERR`` at the latest 18 ``apb_clk`` cycles
  after it starts, its setup cycle counted. One that the core answered before a
  core reset ends with that answer or with ``PSLVERR``.
- The two resets may be asserted in either order, together or apart, at any time.
- The hosts must treat a core reset as the loss of every outstanding request and
  drop the lines that they cached before it.
- Reset the DRAM controllers with the core, so that no channel returns a response
  to a request from before the reset after it, and a write cut off between its two
  beats is dropped by the channel.
- With ``test_mode`` high, the reset pins drive both domains directly.
- The ready outputs fall from the reset pin through the synchronizer's
  asynchronous clear and one gate. That path is timed by the reset pin's maximum
  delay, one period of its clock less the port's output budget, so a ready output
  sampled at an edge that comes sooner than that after the assertion may still
  read high.

Decoders come out of reset disabled: program the shadow decoders and write
``COMMIT`` before the hosts start.

Scan
----

Full scan has 16 chains. Chains 0 to 13 hold 2,875 flops each and chain 14 holds
2,871, all on ``core_clk``. Chain 15 holds the 93 ``apb_clk`` flops, so no chain
crosses clocks and none needs a lockup latch. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``.

- Shift mode holds ``scan_en`` and ``test_mode`` high, with both clocks from the
  tester at 10 ns and the resets released.
- The ASAP7 scan flop has only an inverted output, so the chain's polarity
  follows the number of flops and inverters on it. ``make scan-sim`` finds each
  chain's polarity from the netlist and shifts a random stream through all 16
  chains of the final netlist.
- The scan ports have 4 ns of the 10 ns period. Sign-off's slack check passed
  every mode and corner on the whole run of ``624d5d4`` (``runs/signoff.rst``).

Power grid
----------

The grid uses M1 and M2 rails, M5 straps (wide over the directory and staging
macros, where they reach the macros' M4 supply pins), and M6 and M7 straps.
``make grid-share`` counts a track as taken where a minimum-width wire on it
would break the spacing of the strap's width. On the routed layout of the
south-edge floorplan (``runs/floorplan_south_main.rst``) it read:

============ ================================================= ========= =======
Layer        Straps                                            Share     Limit
============ ================================================= ========= =======
M6           VDD/VSS pairs every 6.912 um, 0.544 um wide in    14.0%     15%
             the four pairs nearest the south edge (up to
             y = 27 um) and 0.288 um above them
M7           0.544 um, three VDD/VSS pairs within 7.3 um of    16.9%     20%
             each bump column's centre, columns 25.024 um
             apart
============ ================================================= ========= =======

In the abstract the M7 straps of each rail are the ``VDD`` and ``VSS`` pins
(each from y = 2.151 to 187.659 um), since the bumps feed the block there. The
M1 to M6 straps are obstructions. The block's own signals use M6 and M7 as well,
so only few tracks cross it unused. In the run of ``runs/views.rst`` the LEF
check counted:

====== ========== ============================ ==============================
Layer  Tracks     Free of every block shape    Free in the abstract
====== ========== ============================ ==============================
M6     2,966      108                          2
M7     4,746      363                          148
====== ========== ============================ ==============================

The abstract's obstructions grow each shape by three times its spacing, which
closes tracks that lie too near a wire or a strap to be used. The top level
should therefore route around the block, not across it.

Bumps and feed points
~~~~~~~~~~~~~~~~~~~~~

The block assumes one bump array centred on it, columns 25 um apart and rows 50
um apart, with the rails alternating along both. Each rail then has its bumps at
a 50 um pitch, and the nearest bump of the other rail is 25 um away. On the die
the first column stands at x = 14.375 um and the first row at y = 19.905 um, and
the bump at the south-west corner is VDD. The top level's bump array must line up
with these columns, because the block's M7 straps gather under them. Sign-off
feeds each rail on every M7 strap under each bump's 16 um pad, 72 points a rail
(``signoff/power_sources.toml``, written by ``scripts/power_sources.py``). This
feed is an assumption about the package, and the top level must provide it.

Static IR drop
~~~~~~~~~~~~~~

The specification allows 2.5% static drop per rail, and the drops of the levels
add. The block is held to the 2.5% on its own. Sign-off counts each staging
macro at its Liberty power, 6.04 mW on the bench workload, three times the
specification's 2 mW, and each directory macro at 3.5 mW:

======================================================== ======== ========
Figure, whole sign-off run of ``ee690c9``                VDD      VSS
======================================================== ======== ========
sign-off ir, staging macros at their Liberty power       2.73%    3.40%
flow estimate, macros at 3.5 and 2 mW                    2.16%    2.09%
left for the top level, from the flow estimate           0.34%    0.41%
======================================================== ======== ========

The sign-off figure is over the limit, and ``reloc:ir`` stands in
``signoff/pending`` as a miss (``runs/ir_signoff.rst``). Its worst points are at
the staging macros, but the drop is not local to them: the whole south centre of
the block, where the staging macros and the crossbar queues stand, reads 17 to
24 mV on VSS, against 7 to 12 mV in the rest of the south band and 2 to 6 mV in
the north half. The flow estimate is ``make ir-estimate``, the flow's own
analysis, with the cell powers of the last sign-off power check. The top level's
own drop, from the bumps to the M7 straps, comes on top of either figure.

SRAM models
-----------

The platform gives ``fakeram_256x64`` and ``fakeregfile_128x64`` a typical
Liberty view only, with no layout:

- The block times them with that view at both corners, with 10% early and late
  derates instead of 5%. Every timing figure through an SRAM is an estimate. The
  comment of each model says so, and counts the ports whose paths start or end
  at an SRAM: none, because every port path of the block ends at a register.
- The hand-off GDS holds each macro as a cell built from its abstract: the
  outline on ``BOUNDARY`` (100/0), the pin shapes on the pin datatype (251) and
  their labels, placed as in the DEF. The abstract's obstructions are not drawn.
  A top level that has their layout must merge it in. The GDS that sign-off
  reads keeps the cells empty.
- Their abstracts block M1 to M4 only, so the block's wires cross them on M5 to
  M7.
- Sign-off's drop draws each directory macro's Liberty power plus the locked
  0.41 mW and each staging macro's Liberty power, the flow's estimate the
  specification's 3.5 and 2 mW.

What the views leave out
------------------------

- GDS: the SRAM layouts beyond their abstracts, and an outline shape of the
  block. The shapes end at x = 301.59 um,
  2.16 um short of the die's east edge, which holds no pin. The top level places
  the block by its origin and the LEF's size.
- LEF: antenna figures of the pins. Obstructions also stand on the threshold
  implant layers, as the writer gives them.
- Liberty: on-chip variation, scan shift mode, power, and the reset ports'
  ``set_max_delay``. The models are written at the slow and fast corners only.
- Netlist: the tap and filler cells, which have no function.
- SPEF: the kit has one set of extraction rules, so both corners' files hold the
  same extraction. The 1,098 nets of unused full-adder carry outputs have no load
  and no wire, and are not in it.
- SDC: the common-path credit (up to 23.2 ps). Each file holds one corner's
  numbers, so a top level that times both corners reads the file of each.
