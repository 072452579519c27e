Netlist names of the clock trunk
================================

Sign-off's ``power`` and ``ir`` checks were run again on the layout of
``712a033`` (``signoff run signoff/reloc.toml --only power,ir -j 4``, 10
minutes), to see whether the command still refuses the locked macro power of
the staging macros. Both ended in an error before reaching that point. The power
check takes its activity from a gate-level simulation of the final netlist, and
the simulator's reader refused the netlist::

    ERROR: Cannot add cell `\clock_trunk_0' because a signal with the same name
    was already created

The clock stage gave each of the three trunk buffers the name of the net that it
drives (``clock_trunk_0`` to ``clock_trunk_2``), and a Verilog module may not use
one name for an instance and a net. The router, the equivalence proof and the
scan simulation all accepted the netlist, so nothing in CI showed it. The whole
sign-off run would have failed ``gatesim``, ``power`` and ``ir`` on it.

Fix
---

- The trunk's buffers are now ``clock_trunk_buffer_N`` and its nets
  ``clock_trunk_net_N`` (``flow/clock.tcl``).
- The first try of the new names also made every trunk net untouchable for the
  tree builder, which then built no tree below the last trunk net (5.5 ns of
  skew in the builder's own report). The old names had hidden that: the
  untouchable list resolved each shared name to the buffer, so only the clock
  port's net and the buffers were untouchable. The script now names exactly
  those.
- ``make check-place`` and ``make check-route`` count instances that share a
  name with a net (``name_clashes``). On the old final database it read 3 and
  failed; ``tests/cases/check_flow/bad_place.log`` carries the figure for
  ``make test-check-flow``.

Result
------

The layout was rebuilt from the tree stage. Its final DEF equals that of
``712a033`` byte for byte once the six names are mapped back, so every figure of
that layout stands.

========================= ================= =================
Item                      Before            After
========================= ================= =================
Instance and net clashes  3                 0
Setup / hold, flow        +19.3 / +5.9 ps   +19.3 / +5.9 ps
Clock, fast corner        252.9 / 40.3 /    252.9 / 40.3 /
(insertion/skew/spread)   25.4 ps           25.4 ps
Global-route overflow     1,128             1,128
========================= ================= =================

Whether the ``power`` check still refuses the locked 0.0 mW of the staging
macros is left to the whole sign-off run of this layout.
