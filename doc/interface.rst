Changsha-RELOC interface
========================

The block ``reloc`` connects four CXL.mem hosts to one pair of DDR5 channels. Every
port except the APB slave and ``apb_irq`` is synchronous to ``core_clk``. All
transfers use valid/ready: a beat moves on a rising edge of its clock where both
are high. A source never drops ``valid`` or changes the payload while ``ready`` is
low. The block's ``ready`` outputs come from registers and never depend
combinationally on the same cycle's ``valid``.

Addresses
---------

A host names a 64-byte line by its host physical line address (HPA bits 51:6,
46 bits). HDM decoders map 256 MB granules (2^22 lines) of a host's space onto
the two channels. Inside the block a line is named by its device line address,
``{channel, line[29:0]}`` (31 bits), where ``line`` is the line address inside the
channel. The directory splits the device line address into bank ``[2:0]``,
set ``[10:3]`` and tag ``[30:11]``.

Ports
-----

Host ports (``i`` = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================== ====== ===== ==========================================================
Signal                 Dir    Width Meaning
====================== ====== ===== ==========================================================
``hi_req_valid``       in     1     M2S Req valid
``hi_req_ready``       out    1     M2S Req ready
``hi_req_opcode``      in     4     M2S Req opcode (table below)
``hi_req_snp_type``    in     3     snoop type
``hi_req_meta_field``  in     2     0: Meta0-State, 3: no-op
``hi_req_meta_value``  in     2     0: invalid, 2: any (exclusive), 3: shared
``hi_req_tag``         in     16    host tag, returned with the response
``hi_req_addr``        in     46    host physical line address
``hi_rwd_valid``       in     1     M2S RwD valid, one beat per cycle
``hi_rwd_ready``       out    1
``hi_rwd_opcode``      in     4     M2S RwD opcode
``hi_rwd_meta_field``  in     2
``hi_rwd_meta_value``  in     2
``hi_rwd_tag``         in     16
``hi_rwd_addr``        in     46
``hi_rwd_data``        in     256   beat 0 holds bytes 0 to 31 of the line, beat 1 bytes 32 to 63
``hi_rwd_last``        in     1     high on the second beat of a line and on a BIConflict
``hi_rwd_poison``      in     1     ignored: the media links carry no poison, so the data is written as sent
``hi_ndr_valid``       out    1     S2M NDR
``hi_ndr_ready``       in     1
``hi_ndr_opcode``      out    3
``hi_ndr_meta_value``  out    2     always 0
``hi_ndr_tag``         out    16
``hi_drs_valid``       out    1     S2M DRS, two beats per line
``hi_drs_ready``       in     1
``hi_drs_opcode``      out    3
``hi_drs_meta_value``  out    2     state granted to the requester
``hi_drs_tag``         out    16
``hi_drs_data``        out    256
``hi_drs_last``        out    1
``hi_drs_poison``      out    1     per beat: the media reported an error on this beat, or the address was not mapped
``hi_bisnp_valid``     out    1     S2M BISnp
``hi_bisnp_ready``     in     1
``hi_bisnp_opcode``    out    4
``hi_bisnp_bitag``     out    12    tracker entry index
``hi_bisnp_addr``      out    46    host physical line address, in this host's own map
``hi_birsp_valid``     in     1     M2S BIRsp
``hi_birsp_ready``     out    1
``hi_birsp_opcode``    in     4
``hi_birsp_bitag``     in     12    the bitag of the BISnp answered
====================== ====== ===== ==========================================================

The RwD header fields (opcode, meta, tag, address) are read on the first beat of
a line. The second beat carries data, ``last`` and ``poison`` only. The RwD
``ready`` is never low between the two beats of a line. The two DRS beats of a
line are never interleaved with another line's. A media read with an error on one
beat poisons that DRS beat only, and ``MEDIA_ERRORS`` counts the response once.

Media ports (``j`` = 0, 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ====== ===== ==========================================================
Signal              Dir    Width Meaning
=================== ====== ===== ==========================================================
``mj_req_valid``    out    1     request to channel ``j``
``mj_req_ready``    in     1
``mj_req_write``    out    1     1: write of two beats, 0: read of one beat
``mj_req_addr``     out    30    line address in the channel
``mj_req_tag``      out    19    ``{source[2:0], tag[15:0]}``, source 0 to 3 a host, 4 the copy engine
``mj_req_data``     out    256   write data, beat order as on RwD
``mj_req_last``     out    1     high on a read and on the second beat of a write
``mj_rsp_valid``    in     1     response from channel ``j``
``mj_rsp_ready``    out    1
``mj_rsp_write``    in     1     1: write response of one beat, 0: read data of two beats
``mj_rsp_tag``      in     19    the request's tag
``mj_rsp_data``     in     256
``mj_rsp_last``     in     1
``mj_rsp_error``    in     1     uncorrectable media error
=================== ====== ===== ==========================================================

The block keeps the two beats of a write together on ``mj_req``. The ``Cmp`` of a
host write leaves on NDR after ``mj_req`` has accepted the write's second beat, at
the earliest in the second cycle after that acceptance. A channel must keep the
order of requests to one line address and may return responses of different lines in
any order. It returns the two beats of a read response together, never interleaved
with another response. Write responses are accepted and discarded; an error on one
is counted in ``MEDIA_ERRORS``.

APB and test
~~~~~~~~~~~~

=================== ====== ===== ==========================================================
Signal              Dir    Width Meaning
=================== ====== ===== ==========================================================
``core_clk``        in     1     core clock, 1.1 GHz
``core_rst_n``      in     1     core reset, active low, asynchronous assertion
``apb_clk``         in     1     APB clock, 100 MHz, asynchronous to ``core_clk``
``apb_rst_n``       in     1     APB reset, active low, asynchronous assertion
``apb_psel``        in     1     APB3/APB4 slave, ``apb_clk`` domain
``apb_penable``     in     1
``apb_pwrite``      in     1
``apb_paddr``       in     12    byte address, bits 1:0 ignored
``apb_pwdata``      in     32
``apb_pstrb``       in     4     byte strobes of a write
``apb_prdata``      out    32
``apb_pready``      out    1
``apb_pslverr``     out    1
``apb_irq``         out    1     level, ``apb_clk`` domain: ``IRQ_STATUS & IRQ_ENABLE`` is non-zero
``scan_en``         in     1     scan shift enable
``test_mode``       in     1     bypasses the reset synchronizers
``scan_in``         in     16    chain inputs
``scan_out``        out    16    chain outputs
=================== ====== ===== ==========================================================

``apb_clk`` may stop between APB transfers.

Opcodes
-------

The block implements this subset of CXL.mem. Field values not listed are
unsupported.

====================== ========== ============================================================
Message                Encoding   Use
====================== ========== ============================================================
Req ``MemRd``          0001       read. ``snp_type`` and ``meta_value`` choose the kind below
Req ``MemRdData``      0010       shared read, whatever its snoop type
Req ``MemClnEvct``     1010       the host drops a clean line it holds; completes with ``Cmp``
RwD ``MemWr``          0001       full line write; ``meta_field`` chooses the kind below
RwD ``BIConflict``     0100       one beat; the host saw a BISnp for a line it has a request for
NDR ``Cmp``            000        write or clean-evict completion
NDR ``BIConflictAck``  100        answer to ``BIConflict``
DRS ``MemData``        000        read data
DRS ``MemData-NXM``    001        no decoder maps the address; data zero, poison set, meta value 0
BISnp ``BISnpCur``     0000       write back modified data, keep the line
BISnp ``BISnpData``    0001       write back modified data, keep at most a shared copy
BISnp ``BISnpInv``     0010       write back modified data, drop the line
BIRsp ``BIRspI``       0000       the host holds no copy now
BIRsp ``BIRspS``       0001       the host keeps a shared copy
====================== ========== ============================================================

Snoop types: 000 no-op, 001 ``SnpData``, 010 ``SnpCur``, 011 ``SnpInv``.

Request kinds
~~~~~~~~~~~~~

======================================================= ============ ============== ==============
Message                                                 Kind         Granted state  Tracker need
======================================================= ============ ============== ==============
``MemRd``, ``SnpInv`` (meta any)                        own read     exclusive      up to 2
``MemRd``, ``SnpData``, or ``MemRdData``                shared read  shared         up to 2
``MemRd``, no-op or ``SnpCur``                          current read invalid        up to 1
``MemClnEvct``                                          clean evict  (none)         0
``MemWr``, ``meta_field`` no-op                         write        (none)         up to 1
``MemWr``, ``meta_field`` Meta0-State, meta invalid     write-back   invalid        0
``MemWr``, ``meta_field`` Meta0-State, meta shared      write-back   shared         0
======================================================= ============ ============== ==============

The meta fields of shared and current reads, and the snoop type and meta fields
of ``MemClnEvct``, are ignored. Other combinations are unsupported: ``MemRd`` with
``SnpInv`` and a meta value other than any, ``MemRd`` with snoop types 100 to 111,
``MemWr`` with ``meta_field`` 1 or 2 or with Meta0-State and meta any, a ``MemWr``
whose first beat has ``last`` set, and a ``BIConflict`` without ``last``.

The granted state is returned in ``hi_drs_meta_value``: 3 shared, 2 exclusive, 0
invalid. An unsupported Req opcode completes with ``Cmp`` and no effect; an
unsupported RwD opcode completes with ``Cmp`` and writes nothing. Both count in
``PROTOCOL_ERRORS``.

Rules on the hosts
------------------

These are the block's requirements on every host. The testbench host models keep them.

* A host sends the second beat of a RwD line in the cycle right after the first.
  The block keeps RwD ready high between the two beats.
* A host has at most one request outstanding for a given line, except that it
  may write a line back while it has a BIConflict outstanding for it. It does not
  request a line that it holds exclusive, and it sends an ordinary write, a shared
  read or a current read only for a line that it does not hold.
* At most ``MAX_HOST_WRITES`` = 6 ordinary writes (not write-backs) of a host wait
  for ``Cmp`` at a time. Write-backs have no limit.
* At most ``MAX_HOST_READS`` = 8 Req messages of a host wait for their response at a time.
* Host tags are unique among a host's outstanding requests.
* A host answers every BISnp. If it holds the line modified it first writes it
  back on RwD (write-back), waits for that write's ``Cmp``, and then sends BIRsp.
* A host that receives a BISnp for a line that it has a read outstanding for sends
  ``BIConflict`` with that line's address on RwD and holds the BIRsp until it has
  received ``BIConflictAck``. If the read's data arrived before the acknowledgement,
  the host answers the BISnp as a holder of the granted state; otherwise it answers
  as a non-holder and keeps the data that comes later.
* A host answers ``BISnpCur`` and ``BISnpData`` alike: a modified line is written back
  with Meta0-State shared and the host answers ``BIRspS``; a clean line may be kept
  shared (``BIRspS``) or dropped (``BIRspI``). ``BISnpInv`` always ends in ``BIRspI``.
* A host that receives a BISnp for a line whose write-back it has already sent answers
  after that write-back's ``Cmp``. One that receives a BISnp for a line whose
  ``MemClnEvct`` it has sent answers ``BIRspI`` without waiting for the ``Cmp``.
* A host accepts NDR and DRS beats without waiting on any message that it sends.

Ordering and outcomes
---------------------

Requests to different lines are executed in any order. Where requests meet on one
line or resource, the outcome is as follows.

* **Same line from two hosts.** Requests to one line are serialized at pipeline
  stage C2 and reach the channel in the order in which they pass C2. Which host
  goes first is free. A write and a read of the same line from different hosts give
  the read either the old or the new line, never a mix of the two.
* **Host against a holder.** A read of a line that another host holds exclusive,
  and a write or an own read of a line that any other host holds, first
  back-invalidates the holders. The requester's response follows every holder's
  BIRsp, and a holder's write-back is written before the requester's access.
* **Write-back against its own BIRsp.** A holder's write-back is never held behind a
  BISnp, a tracker entry or the copy window. It can wait at RwD while both of the
  host port's conflict registers hold a ``BIConflict``, until the DRS of one of
  their reads has been sent. Inside the block it can wait for the other requests
  of its directory set and for the requesters ahead of it in its bank's queue, at
  most four, each of which leaves after one pass or after giving up its place.
  None of those waits needs anything from a host, so the write-back passes C2
  within 5 (D + 16) cycles of its first refusal, plus the releases to its host,
  its host's other released requests, write-backs and clean evicts of the bank,
  and the retired-way clears in between (specification, bank queue, which
  defines D). The wait lengthens the snooping entry's round trip by as much. Its
  ``Cmp`` is sent when the channel accepts it. The host's BIRsp after that ``Cmp``
  is the last event of the holder in the back-invalidation.
* **Current read against a holder.** A current read of a line that another host
  holds exclusive returns the line's value at some point between the holder's BIRsp
  and the read's data.
* **BIConflict.** ``BIConflictAck`` for (host, line) follows every ``DRS`` of that host
  for that line whose read had reached the channel queue when the ``BIConflict``
  arrived. A read that is still waiting on the tracker entry whose BISnp caused the
  conflict is ordered after the snoop: the acknowledgement does not wait for it.
  ``BIConflict`` is never parked and never writes memory.
* **Host and copy engine.** A line is copied after every older access to its source
  line (the copy's source read uses the same ordered queue as host accesses). A host
  request for a line that is being copied waits until the copy's destination write
  is accepted, then goes to the destination. A holder's write-back of a line in the
  copy window goes to the source until the line's destination write has been
  accepted, and to the destination afterwards.
* **The watermark passing a waiting request.** A request is steered by the watermark
  of the cycle in which it is at C2. A parked request is decoded and steered again
  when it retries, except a request released from its tracker entry, which goes to
  the device line of its entry.
* **Decoder change against a request under back-invalidation.** A request that has
  taken a tracker entry is served at the device line that it was decoded to when it
  took the entry, even if software changes, disables or commits the host's
  decoders before the holders have answered. It never completes as unmapped after
  it has taken an entry, and its entry frees when it is served.
* **Commit against traffic.** A host's shadow decoders commit in one cycle between two
  of its requests, never between the two beats of a RwD line. Requests decoded by
  the old copy before the commit stay redirected, because the redirect stays on
  until every armed host has committed and the pipeline holds no request decoded
  by an old copy.
* **Eviction against a read of the new line.** A miss in a full set evicts a victim
  and holds the new line in a tracker entry; a second host's request for the new
  line waits until the first request is complete, then sees it as a holder. The
  response to the evicting miss follows every BIRsp of the victim's holders.
* **Double-bit directory error.** The way is retired. Every later read, write or
  copy line that misses in that set back-invalidates the requested line at all four
  hosts before it is served. A write-back or clean evict that misses there is
  written without back-invalidation. A request already released from its tracker entry
  when its way is retired is served without a second back-invalidation. In a set
  whose four ways are all retired, an own or shared read is served after the
  back-invalidation and the directory does not record the line.

Registers
---------

The APB slave decodes ``apb_paddr[11:2]``. Reads of unlisted addresses return zero
with ``PSLVERR`` low; writes to them are ignored. Write-only registers, and bits
that a register does not list, read as zero. Writes to read-only registers and to
unlisted bits are ignored, with ``PSLVERR`` low. Every counter saturates at 0xFFFF,
and a write with any of bits 15:0 set clears it. A transfer during core reset or
directory initialization ends with ``PSLVERR`` high and has no effect. Byte strobes
apply to writes of every register, the write-only ones included. A counter that is
cleared in the cycle of an event keeps that event. In ``IRQ_STATUS`` a new event
wins over a clear in the same cycle. ``DIR_ERR_WHERE[31]`` stays set until core
reset. A way retired by an earlier error that software has not cleared stays retired
until a core reset. A ``COMMIT`` write, and a start written to ``MOVE_CTRL``, while
a move is active are ignored and count no error.

====== ======================= ====== ==========================================================
Offset Name                    Access Fields
====== ======================= ====== ==========================================================
0x000  ``ID``                  RO     0x52454c43
0x004  ``STATUS``              RO     [0] directory initialized, [2:1] move state (0 idle, 1 copy, 2 commit), [11:4] tracker entries
0x008  ``TRACKER_OCCUPANCY``   RO     [7:0] entries in use
0x00C  ``PROTOCOL_ERRORS``     RW1C   [15:0] count, saturating
0x010  ``MEDIA_ERRORS``        RW1C   [15:0] count of responses with ``error`` set, saturating
0x020  ``MOVE_SRC``            RW     [29:0] first line of the region in the source channel, [31] source channel
0x024  ``MOVE_DST``            RW     [29:11] first line of the region in the other channel; bits 10:0 read as zero and are those of ``MOVE_SRC``
0x028  ``MOVE_LINES``          RW     [22:0] lines in the region, 1 to 2^22
0x02C  ``MOVE_CTRL``           RW     [0] start (write 1, reads 0), [11:8] commit arm bit per host
0x030  ``MOVE_STATUS``         RO     [22:0] watermark
0x034  ``COMMIT``              WO     [3:0] commit the shadows of these hosts now (ignored while a move is active)
0x040  ``IRQ_STATUS``          RW1C   [0] move done, [1] uncorrectable directory error
0x044  ``IRQ_ENABLE``          RW     [1:0]
0x050  ``DIR_CORRECTED``       RW1C   [15:0] corrected directory errors, saturating
0x054  ``DIR_UNCORRECTED``     RW1C   [15:0] uncorrectable directory errors, saturating
0x058  ``DIR_ERR_WHERE``       RO     the last uncorrectable error only: [2:0] bank, [10:3] set, [13:12] way, [31] valid
0x05C  ``DIR_RETIRE_CLEAR``    WO     [2:0] bank, [10:3] set, [13:12] way: write the way invalid again; written only while no host holds a line of that set
0x060  ``INJECT_MASK_LO``      RW     bits 31:0 of the flip mask
0x064  ``INJECT_MASK_HI``      RW     bits 63:32 of the flip mask
0x068  ``INJECT_CTRL``         RW     [0] armed: the next directory macro write is flipped by the mask, then this bit clears; [1] macro (0 ways 0-1, 1 ways 2-3)
0x100  ``DEC_SHADOW``          RW     host ``h`` decoder ``d`` at 0x100 + 0x40 h + 0x10 d: +0 [23:0] base granule (HPA bits 51:28), [31] enable; +4 [8:0] size in granules, 1 to 256; +8 [0] channel, [15:8] first granule in the channel
0x200  ``DEC_ACTIVE``          RO     the active copies, laid out as ``DEC_SHADOW``
====== ======================= ====== ==========================================================

Offset +0xC of each decoder reads zero. A ``MemClnEvct`` that no decoder maps
completes with ``Cmp``.

A decoder ``d`` of host ``h`` maps HPA granule ``g`` when it is enabled and
``base <= g < base + size``, to device granule ``g - base + first``. The lowest
numbered decoder that maps an address wins. Decoders come out of reset disabled.
Software keeps ``base + size`` at most 2^24 and ``first + size`` at most 256.

The destination keeps the source's bank and set bits (line address bits 10:0), so a
line and its copy share a directory set and only their tags differ.

A move is started by writing ``MOVE_CTRL`` with bit 0 set while ``STATUS`` shows the
move state idle. The copy engine then walks the region from line 0 upward. When the
watermark reaches ``MOVE_LINES``, ``IRQ_STATUS[0]`` is set, each host whose arm bit
is set commits its shadow decoders at its next request boundary (at once if it has
no request in flight), and the move returns to idle once every armed host has
committed. Software programs the shadows of armed hosts before the start so that the
region maps to the destination, and changes nothing else in them. Decoders map whole
granules, so a region smaller than a granule leaves the other lines of that granule
stale in the destination after the commit; a production move covers whole granules.
A source read that returns an error is copied as it came and counted in
``MEDIA_ERRORS``.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are asserted asynchronously and released through a
two-stage synchronizer in their own domain. With ``test_mode`` high, the reset pins
drive the domains directly.

**Core reset.** Every core register takes its reset value, every outstanding request
is lost, and every ready output of the host and media ports is low from the
assertion of ``core_rst_n``, so no transfer completes at a ``core_clk`` edge in
reset. After the release, the block clears the directory (256 cycles); ready outputs
rise and ``STATUS[0]`` sets when that ends. An APB transfer during initialization
ends with ``PSLVERR`` and has no effect; one during a core reset ends with
``PSLVERR`` at the latest 18 ``apb_clk`` cycles after it starts, its setup cycle
counted. A transfer that the core answered before a core reset ends with that
answer, which stays steady until the transfer ends, or with ``PSLVERR``. The core
never answers it a second time. The minimum assertion is 4 ``core_clk`` cycles.

Valid outputs drop at the first ``core_clk`` edge after ``core_rst_n`` falls. A beat
sent at that edge belongs to a request that the reset loses.

The hosts must treat a core reset as the loss of every outstanding request:
writes that were in flight may or may not have reached the channel, and no
response of a request from before the reset is sent after it. Lines that the
hosts cached before the reset are no longer tracked, so the hosts drop them.
The DRAM controllers are reset with the core, so that no channel returns a
response to a request from before the reset after it, and a write cut off
between its two beats is dropped by the channel. The block forwards every media
response by its tag.

A core reset during a move ends the move. Lines below the watermark, and every
write to them since, are then at the destination and the other lines at the
source. No register keeps the watermark, so the region's content is lost, as the
lines that the hosts cached are.

**APB reset.** The APB slave returns to idle and ``apb_irq`` goes low; no core
register changes. ``apb_pready`` is low from the assertion of ``apb_rst_n``. An APB
write that was in progress is either done completely or not at all. The core side
finishes any handshake in progress by itself. The minimum assertion is 4 ``apb_clk``
cycles.

Both resets may be asserted together, in either order and at any time.
