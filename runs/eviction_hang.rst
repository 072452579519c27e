Eviction hang at simulator seed 26
==================================

On the frozen RTL of ``2108485`` the ``eviction`` run hung at simulator seed 26
(``build/tb/obj/Vreloc_tb +test=eviction +verilator+seed+26 +period_ns=0.909``).
It ended with these lines and 30 more like them:

.. code-block:: text

   CHECK FAILED cycle 69632: host 3 op 0 line 40003230 tag 00c9 waits since cycle 39515
   CHECK FAILED cycle 70656: host 2 op 2 line 00402230 tag 01b5 waits since cycle 39971
   too many failed checks
   BENCH FAIL

Cause
-----

We bound a scratch probe into ``reloc_dir_bank`` (not committed). It printed, for
every requester at C2 of a bank, whether the request was released from its
entry, whether its set was clear, whether the bank gave it the read and whether
C2 passed it. From cycle 39,300 to 39,900 every request of bank 0 was in set
0x46, which was full, with every way pending or under back-invalidation. In that
time a released request was at C2 in 127 cycles, and in only 15 of them did one
get the read. In 36 a released request lost the read to a new request that C2
then parked on a tracker match, in 21 it lost to a request that passed or to
another released one, and in 57 its set was in C3 or C4 or C5 was writing the
bank (a cycle with two released requests can count twice).

The bank picks its reader from the C2 registers before the stall decision is
known, by rotating priority over the five requesters. A released request comes
back to C2 only when its host port's parked round robin reaches its slot, every
four to seven cycles here, while the four hosts offer new requests to the same
set in nearly every cycle. The loop, as the probe shows it around cycle 39,717:

* Cycle n: host 3's released read of 40000230 is at C2, its set clear. Host 0's
  new read of 00402230 is there too and is ahead in the rotation, so it takes
  the read. C2 parks it on a tracker match, and host 3's request is parked.
* Cycles n + 1 to n + 3: host 3's request returns to its host port. New requests
  of hosts 0 to 2 take the bank's read in turn and are parked on tracker
  matches, or pass and hold the set in C3 and C4, or C5 writes the bank.
* Cycle n + 4: host 3's request is at C2 again, and the rotation or the set
  check refuses it again.

The entries of set 0x46 free only when their released requests pass C4, and
the new requests park on exactly those entries, so the set makes almost no
progress and host 3's read of 40003230 waited from cycle 39,515 until the bench
stopped the run. The same loop hung seed 57 of the ``eviction`` run and seed 7
of ``core_reset`` ("hosts never became idle").

The cycle model had missed it because it let only requests that pass C2 contend
for the bank, so a parked request never took a read.

Fix
---

Each bank now reads a request released from its entry ahead of new requests. A
bank that refuses a released request puts its requester in a small queue (an age
matrix of the five requesters), and while the queue holds anyone the bank reads
only for the first requester's released request. That requester leaves the
queue when it gets the read. The masks use only the C2 register fields and the
queue registers, not the set compare. The specification (bank reads of released
requests) derives the bound: after its first refusal a released request waits
for at most four other reads of its bank, and at most about 350 cycles plus the
releases and retired-way clears in between. The cycle model carries the rule, an
order check and the grant count of the bound. The seeded fault
``model_pipe_bank_rotation_only`` restores rotation alone and is caught by the
order check at 2,309,341 states. Rotation alone stays within the grant count at
the model's size.

The first version chose the released group after the set compare and placed at
-96.2 ps, with its worst paths in the decoders and host 2's BISnp address and a
bank's C3 request register at -28.0 ps through the tracker's pass. We then took
both masks before the compare, and the design placed at +14.7 ps with that
register at +31.4 ps. The frozen RTL, placed again in the same way for
comparison, gives -57.1 ps and -29.7 ps on the same register, so these moves are
mostly placement variation and not the depth of the new logic. We kept the second
form because it leaves the set compare, the latest input, out of the new masks.

Results
-------

=============================================== ===================== =====================
Check                                           frozen RTL            fixed bank
=============================================== ===================== =====================
``eviction``, simulator seeds 1 to 60           58 of 60 (26, 57)     60 of 60
every run of ``tb/runs.txt``, seeds 1 to 8      143 of 144            144 of 144
                                                (``core_reset`` 7)
``make bench TB_THREADS=3``                     not run               18 of 18
``make unit``, ``make test-unit``               not run               5 of 5, fault caught
``make xcheck``                                 not run               pass
cycle model states                              2,370,015             4,865,753
placement worst setup                           -57.1 ps              +14.7 ps
placement TNS                                   -5,148.2 ps           0
placement worst hold                            +15.6 ps              +15.8 ps
placement trial route overflow                  95 tracks             394 tracks
a bank's C3 request register at placement       -29.7 ps              +31.4 ps
synthesized cells                               136,118               138,589
=============================================== ===================== =====================

Both placements are ``make place place-report FLOW_THREADS=3`` on this machine,
the frozen RTL from an export of ``3f59d90`` into the build folder. The bench
figures of the fixed RTL equal those that the README gives for the frozen RTL
(one host 0.800 beats a cycle, four hosts 2.000, copy 2.000 cycles a line, owned
ratio 67.294 x 16 / 1,108.6 = 0.971, 8 cycles host to media). The fixed RTL's
placement report:

.. code-block:: text

   worst slack max 14.7
   tns max 0.0
   worst slack min 15.8
   Design area 40398 um^2 73% utilization.
   [INFO GRT-9038] Overflow: 394 tracks on 389 gcell edges, 0 edges short of tracks.

Its worst path runs from decoder 2's registered sums to host 2's BISnp address
register, outside the bank, as on the frozen RTL. The new queue adds 2,471
synthesized cells (1.8%).

What was not run
----------------

* No clock tree, routing or sign-off of the fixed RTL. The placement is the only
  layout figure, and its slack moves by tens of picoseconds between small RTL
  changes (the runs table).
* No run of ``tb/runs.txt`` aims at this case. A directed run should fill one set
  of one bank with lines held under back-invalidation, have all four hosts send
  new requests to lines of that set in every cycle while entries of the set
  complete, and require each released request to pass within a few thousand
  cycles rather than the 30,000-cycle wait check. Seeds 26 and 57 of
  ``eviction`` showed the old loop.
* Equivalence, mutants and coverage were not run on the fixed RTL. The bank's
  queue adds registers without reset, read only behind the reset ``waiting``
  bits, and ``make xcheck`` passes.
