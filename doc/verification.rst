Verification
============

The block is verified at four levels: two Murphi models of the protocol
(``doc/models.rst``), unit tests of each unit against models of its
neighbours, the self-checking top-level testbench with its reference model, and
a four-state check after reset. The testbench was written from
``doc/interface.rst`` and ``doc/specification.rst`` by an engineer who did not
write the RTL.

Top-level testbench
-------------------

The testbench (``tb/``) drives four host models, two media models with their own
latency and back-pressure, and an APB model. Its reference model holds the line
data as the hosts must see it, so a move is transparent to it, and checks every
DRS, NDR and BISnp, ownership as the hosts see it, and a final sweep of every
touched line. Each run ends with ``BENCH PASS``. The twelve runs take about 18 s
together in Verilator.

================================ ====================================================================
Run                              What it covers
================================ ====================================================================
``workload``                     sustained mix and the throughput figures; the power activity
``core_reset``                   core reset alone in mid-traffic, at its minimum length, access in the first cycle after; reset pins in test mode
``apb_reset``                    APB reset alone, in every cycle of an APB-to-core transfer, both resets together
``random_start``                 a random start state of every register, both resets at minimum length
``move``                         a move with hosts active across the watermark, owned lines with write-backs, second review cases 1 and 2, a region of 2,304 lines
``commit``                       commit under continuous traffic, a request parked across the commit, every decoder word read back
``tracker_full``                 an owned move that fills the tracker, hosts needing entries (model finding 2)
``eviction``                     evictions in every bank, a second host reading the new line, a current read under back-invalidation in a filling set (model finding 1)
``dir_errors``                   single- and double-bit errors by injection, retired ways and their clear
``coherence``                    writes and own reads against holders, two hosts writing each other's lines, BIConflict, different host maps, unsupported opcodes, model findings 3, 5 and 6
``random +seed=1``, ``+seed=2``  constrained random mixes
================================ ====================================================================

The workload run fails when a figure that meets its goal slips below it. One
host's write rate (0.800 beats a cycle against 1.0) is not held, since it misses.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 in control logic.
The first run (commit ``3659ca2``) caught 18 of 30 and 15 of 20. Better tests
then caught most survivors; at ``1c4f01e`` the run caught 25 of 30 and 15 of 20,
one short of the bar of 26 for all modules. Of the survivors of both runs, these
were analysed and change nothing that the specification lets a test observe:

* the completion arbiter's pointer held still: every entry completes once per
  use, and the specification states no order among completions;
* a bit of host 0's BISnp arbiter index: it moves only the round-robin pointer, so
  only the order of BISnps to different lines changes;
* the compare of ``entries_needed`` for current reads: at most an extra reserved
  entry for a cycle;
* the reset value of the capacity check's rotation, and the BISnp address load
  while no BISnp is valid.

The other survivors are still open: a spurious victim free in the completion
arbiter that only one schedule shows, the C3 layout order of entries across
banks, the link of one tracker entry and the copy engine's pick flag.

Unit tests and the four-state check
-----------------------------------

``make unit`` runs the five unit tests (host port and decoder, directory, tracker,
copy engine with crossbar and media ports, registers with the APB slave) in the
four-state simulator; ``make xcheck`` simulates the whole block from unknown
registers with idle inputs and fails if any valid, ready, APB or scan output is
unknown after reset. Both run in CI, each with a test that shows it failing on a
planted fault.

Scan shift test
---------------

The block has 16 scan chains, chains 0 to 14 in ``core_clk`` and chain 15 in
``apb_clk``. ``make scan-sim`` simulates the gate-level netlist named by
``SCAN_NETLIST`` (the placed netlist by default, the final one at sign-off) in
shift mode, with ``scan_en`` and ``test_mode`` high, both clocks at 10 ns, the
resets released and every functional input low. Each ``scan_in`` bit carries its
own random stream, so two crossed chains of equal length fail too. Each
``scan_out`` bit must give its stream back after exactly the chain's length and
with the chain's polarity, for at least 256 cycles.

* Chain lengths come from the stitch report of the layout flow
  (``reports/layout/scan_chains.txt``), not from the netlist, so a chain that the
  netlist shortens or crosses fails. ``scripts/scan_chains.py`` stops if the
  report and the netlist disagree on the number of scan flops.
* Polarity comes from the netlist. The ASAP7 scan flop has only a QN output, so
  every flop inverts, and so does every inverter on the scan path. A chain of odd
  length returns its stream inverted.
* The cell models are written at build time from the Liberty functions of the
  kit's slow-corner libraries. A clock gate has a state table and no function in
  the Liberty, so every size and threshold of it takes a copy of the model in
  ``tb/models``, because the clock tree resizes the gates. The SRAMs take their
  models in ``tb/models`` too.

``make test-scan-sim`` runs the same test on a copy of the netlist in which the
last flop of chain 3 loses its scan input and the first flops of chains 4 and 5
trade scan inputs (``tests/cases/scan_sim/break_chains.py``). It passes only when
exactly chains 3, 4 and 5 fail.

On the placed netlist of ``71af1be`` (161,079 cells) every chain passed, and so
it did on the netlist after the clock tree (186,163 cells, with 330 clock gates
of 14 sizes and thresholds):

========  ==========  ======  ==========  ======
Chains    Clock       Length  Polarity    Result
========  ==========  ======  ==========  ======
0 to 13   core_clk    2,844   true        pass
14        core_clk    2,841   inverted    pass
15        apb_clk     93      inverted    pass
========  ==========  ======  ==========  ======

Each target takes about 10 s, of which the simulation takes 4 s. The test covers
shift only. Capture, the clock gates' test enable in capture and the shift timing
are not simulated.

Known weaknesses
----------------

* The tracker's three-slot entry ring is read with a two-bit index. The index
  never reaches 3 after reset, but synthesis cannot see that, so the reference of
  the equivalence check carries an unknown there and the check runs with unknowns
  of the RTL taken as don't-care.
* One host streaming writes over both channels reaches 0.800 beats a cycle. The
  bench's stream writes the same line offset in both channels, which shares a
  directory set, so every second write parks at C2 for a few cycles.
* The unit test of the tracker runs at the package's 16 entries only; the RTL was
  linted at 16, 64 and 72 entries.
* Gate-level simulation has covered scan shift alone. Coverage and the timing of
  a built clock tree have not been run yet.
