Mends of seven RTL faults
=========================

Tests driven at the ports found seven faults in the RTL of ``ee9d564``. Each now
has a run in ``tb/runs.txt`` written from the interface by someone other than the
RTL's author, and each mend has a fault patch under ``tests/cases/bench`` that
puts the fault back and is caught by that run.

Faults and causes
-----------------

=========================== ======================================================================================
Run                         Fault and cause
=========================== ======================================================================================
``write_back_parked``       Holders' write-backs never won their bank's read while other hosts' requests were
                            parked on the set's entries. The bank picks its reader before the stall decision,
                            a write-back had no precedence over requests that the tracker match parks, and a
                            host's parked request and its write-back counted as one requester. Deadlock.
``set_contention``          The same deadlock, with irregular traffic on two or three lines of one set.
``retire_clear_busy``       A retired-way clear taken while another set of the bank won the pick read and
                            rewrote the OR of the two sets, because the read address took the pick's set while
                            the clear held the bank.
``copy_under_load``         The copy engine waited while any host was parked for capacity, so a move stopped
                            for as long as the hosts oversubscribed the tracker.
``retired_set_read``        A caching miss in a set with four retired ways had no free way and no victim and
                            was blocked for ever.
``new_behind_stream``       A new request refused for issue-queue room had no place and no age, so two other
                            hosts' write streams took every place that the channel freed.
``ready_in_reset``          The ready outputs were registers with a synchronous reset and stayed high until
                            the first core_clk edge in reset.
``apb_short_reset``         After a core reset of the minimum length the core captured the still open APB
                            request again and reloaded its answer while the APB side sampled it.
=========================== ======================================================================================

On the RTL of ``ee9d564`` the nine failing lines stopped as below, with the first
message where it was kept. ``new_behind_stream`` then had its first form, six
requests into one stream judged by the bench's wait check. On the mended RTL all
nine pass.

=============================== ==================================================================
Run                             First failure on the RTL of ``ee9d564``
=============================== ==================================================================
``new_behind_stream``           ``host 0 tag 0006 never completed``
``write_back_parked``           ``host 3 write-back of line 00575d8a accepted in cycle 6135 has
                                not reached its channel after 235 cycles``
``set_contention``              the hang of ``write_back_parked``, with irregular traffic on two
                                or three lines of one set (``+seed=6`` and ``+three_hosts +seed=5``)
``retire_clear_busy``           ``host 2 write of line 00402008 completed while host 0 kept its
                                copy from cycle 4842``
``copy_under_load``             ``move not finished after 20000 cycles``
``retired_set_read``            ``in a set with all four ways retired has no response after 2000
                                cycles``
``ready_in_reset``              the ready outputs high at and after the fall of core_rst_n,
                                until the first core_clk edge in reset
``apb_short_reset``             ``core answer changed to rdata 00000000 err 1``
=============================== ==================================================================

After a core reset of 4 core_clk cycles the answer at the ports stayed consistent
in the RTL simulation, which has no wire delay. The run therefore judges the
core's answer (``core_rdata``, ``core_err``) against ``u_apb.u_ack_sync.stage1``
and ``u_apb.req`` inside the block, in the builds of ``tb/tb.mk``.

Mends
-----

* The bank queue (specification, bank queue) now takes three more kinds of
  request: a write-back or clean evict that fails at C2 for any reason but a
  tracker match or the copy window, and a new request refused for anything but a
  match, the window or capacity. Write-backs and clean evicts rank with released
  requests ahead of new ones. A head that is then parked on a match, the window
  or capacity gives its place up, so the queue never waits on an entry. A
  released request, write-back or clean evict takes its host's place over from a
  new request of the host. The tracker sends each bank one bit a requester
  (``queue_hold``), which kept the queue registers off the critical path.
* Only a requester granted the bank gives the directory read address and the C3
  load.
* A caching miss in a set whose four ways are retired takes the retired-miss
  entry and is served without a way once released.
* Under a shortage of entries the copy engine takes turns with the starved hosts
  (``copy_turn``): after a host reserves entries while a copy line waits, the copy
  line goes first, unless it was parked on a match or for queue space in the
  cycle before. The capacity claim has since replaced the turn
  (``runs/capacity_claim.rst``).
* Each ready output of the host, media and APB ports is its register ANDed with
  the port's synchronized reset, which asserts asynchronously. The layout flow,
  which leaves ``test_mode`` free, gives the reset pin's bypass path to the ready
  outputs the shift mode's 10 ns bound, since only shift has that path.
* The core captures no APB request after a reset until it has seen the request
  low.

A review of the mends by a reader with no part in them found one high, three
medium and five low faults and no deadlock (``doc/design_review.rst``, rows R8-1
to R8-9). Three were mended in the same RTL, each with a unit check that fails
without it:

* R8-1 (high): a copy line with the capacity turn that waited only for
  issue-queue room lost its first place in the capacity order, failed the
  capacity check and gave its bank queue place up, so write-back streams on its
  bank could stall the move. Only a tracker match now takes it out of first place.
* R8-3: every send of a queue head moved the host port's parked pointer and
  restarted its retry count, so another parked slot could wait as long as its
  host kept a head. A round-robin retry now comes in every fourth cycle without
  one, from its own pointer. H grows from 11 to 14 cycles.
* R8-4: the copy engine earned its turn only while a host was marked starved. It
  now earns it whenever a host reserves while a copy line is refused for
  capacity.

R8-2 stays open: a new request's place holds only while ten or more tracker
entries are free, since a later try that capacity refuses gives it up. The
specification states the bound with that condition. R8-5 to R8-7 and R8-9 are
open text or corner points.

Results
-------

The testbench of branch ``bench_defects`` on the RTL of ``ee9d564``, and the
same testbench on the mended RTL (``make bench TB_THREADS=4``):

=========================================== =================== ==============
Runs                                        RTL of ``ee9d564``  mended RTL
=========================================== =================== ==============
``tb/runs.txt``, 34 lines                   25 pass, 9 fail     34 pass
``set_contention``, four hosts, seeds 1-24  16 pass, 8 fail     24 pass
``set_contention``, three hosts, seeds 1-12 11 pass, 1 fail     12 pass
=========================================== =================== ==============

The bench figures did not move: one host 0.800 beats a cycle, four hosts 2.000,
host port to media port 8 cycles, unowned copy 2.000 cycles a line, owned copy
67.25 cycles a line at a round trip of 1,108 cycles.

``make test-bench-faults`` at ``a7bf5b1``: 20 of 20 patches caught, in 33 minutes
with three build threads beside other runs. Once new requests took places too
(``97ed54e``), ``released_room`` no longer caught ``released_leaves_on_read``, since
a released request that leaves on its read rejoins behind at most four. At
``18e8bbd`` the patch moved to ``released_siblings`` at rotation 1, which catches
it through the order of the host's place, and the patches of
``retire_clear_busy``, ``retired_set_read`` and ``write_back_parked`` took the
messages of those runs as their ``Expect`` lines. ``make unit`` 5 of 5, ``make lint``
clean, ``make xcheck`` and ``make test-xcheck`` pass. ``make model`` at
``c4dc402``: ``reloc_pipe`` 9,571,634 states, ``reloc_msg`` 6,035,798 and
``reloc_msg_evict`` 2,735,298, no error; the eight cycle-model fault cases are
caught. The cycle model gives issue-queue room to released requests only: with
it on write-backs or on every request the state space grew past 11 and 29
million and the liveness pass ran over the five-minute limit.

The layout is a new run of the flow on the mended RTL, at four threads; no ECO or
metal-change script of the earlier layout was needed or kept. On the build of
``c611d22``:

=================================== =================== =================
Figure                              ``624d5d4``         ``c611d22``
=================================== =================== =================
Synthesized cells                   141,126             140,766
Placement setup, ideal clocks       +16.6 ps            +24.5 ps
First global route, overflow        305 tracks          633 tracks
Detailed route violations           0                   0
Setup / hold, flow's extraction     +25.8 / +12.0 ps    +25.7 / +12.0 ps
Insertion delay, slow / fast        361.7 / 235.5 ps    344.1 / 228.7 ps
SLVT share                          9.5%                10.2%
=================================== =================== =================

The ready outputs gated by the reset first left the flow at -117 ps on the reset
pin's test-mode bypass, a path that only the 10 ns shift mode has; the flow's
constraint now gives it the shift bound. A first synthesis of the bank queue with
``pass`` and a keep term placed the queue registers 250 ps short at synthesis, and
the single ``queue_hold`` bit from the tracker took them off the critical path.
Placement slack on this design moves by tens of picoseconds between netlists that
differ in unrelated logic (the hosts' reverse decode and the C1 decode adders), so
the figure is of this build only. The whole sign-off run is in
``runs/signoff_c611d22.rst``.

What was not checked
--------------------

* ``set_contention`` and ``copy_under_load`` judge against allowances of 10,000
  and 20,000 cycles, not bounds derived from the documents.
* No run drives a new request whose host keeps sending released requests,
  write-backs or clean evicts to the same bank, which take its place over, nor
  the cases of R8-1, R8-3 and R8-4, which unit checks cover.
* The bench's bank bounds are the older 67 + 5D cycles, 15 cycles tighter than
  the 82 + 5D that the specification now states, and the runs meet them.
