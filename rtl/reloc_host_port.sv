// Host port: CXL.mem ingress, request slots with the line buffer, and the S2M egress of one host.
module reloc_host_port
  import reloc_pkg::*;
#(
    parameter int HOST = 0
) (
    input  logic clk,
    input  logic rst,
    input  logic scan_en,
    input  logic enable,

    // PIPELINE
    output c1_req_t c1_req,
    input  c2_event_t c2_event,
    // The tag, window and entry of a C4 event and the window of a release
    // serve the copy engine only.
    /* verilator lint_off UNUSEDSIGNAL */
    input  c4_event_t c4_event,
    input  release_t release_entry,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [READ_SLOTS+WRITE_SLOTS-1:0] queue_heads,  // slots that head a bank's queue
    input  logic commit_due,
    output logic commit_boundary,

    // LINE BUFFER, WRITE ACCEPT AND READ DATA
    input  logic lb_read_valid,
    input  logic [2:0] lb_read_slot,
    output logic [2*BEAT_BITS-1:0] lb_read_data,
    input  logic [CHANNELS-1:0] accept_valid,
    input  logic [TAG_BITS-1:0] accept_tag [CHANNELS],
    input  media_rsp_t drs_in,
    output logic drs_in_ready,

    // BACK-INVALIDATION
    input  bisnp_t bisnp_in,
    output logic bisnp_in_ready,
    output logic [DEV_BITS-1:0] rev_addr,
    input  logic [HPA_BITS-1:0] rev_hpa,
    input  logic rev_mapped,
    output birsp_t birsp_out,
    output logic protocol_error,

    // CXL.MEM LINK
    input  logic req_valid,
    output logic req_ready,
    input  logic [3:0] req_opcode,
    input  logic [2:0] req_snp_type,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0] req_meta_field,    // the kind table reads meta_value alone
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [1:0] req_meta_value,
    input  logic [15:0] req_tag,
    input  logic [45:0] req_addr,
    input  logic rwd_valid,
    output logic rwd_ready,
    input  logic [3:0] rwd_opcode,
    input  logic [1:0] rwd_meta_field,
    input  logic [1:0] rwd_meta_value,
    input  logic [15:0] rwd_tag,
    input  logic [45:0] rwd_addr,
    input  logic [255:0] rwd_data,
    input  logic rwd_last,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic rwd_poison,              // the media request has no poison bit
    /* verilator lint_on UNUSEDSIGNAL */
    output logic ndr_valid,
    input  logic ndr_ready,
    output logic [2:0] ndr_opcode,
    output logic [1:0] ndr_meta_value,
    output logic [15:0] ndr_tag,
    output logic drs_valid,
    input  logic drs_ready,
    output logic [2:0] drs_opcode,
    output logic [1:0] drs_meta_value,
    output logic [15:0] drs_tag,
    output logic [255:0] drs_data,
    output logic drs_last,
    output logic drs_poison,
    output logic bisnp_valid,
    input  logic bisnp_ready,
    output logic [3:0] bisnp_opcode,
    output logic [11:0] bisnp_bitag,
    output logic [45:0] bisnp_addr,
    input  logic birsp_valid,
    output logic birsp_ready,
    input  logic [3:0] birsp_opcode,
    input  logic [11:0] birsp_bitag
);

  localparam int SLOTS = READ_SLOTS + WRITE_SLOTS;
  localparam int CONFLICTS = 2;

  // Slots 0 to 7 are the read slots and 8 to 15 the write slots, so a slot
  // number here is the slot field of the pipeline.
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_parked;
  logic [SLOTS-1:0] slot_committed;
  logic [SLOTS-1:0] slot_cmp;             // Cmp to send
  logic [SLOTS-1:0] slot_nxm;             // MemData-NXM to send
  logic [SLOTS-1:0] slot_unsupported;
  logic [SLOTS-1:0] slot_has_entry;
  logic [ENTRY_BITS-1:0] slot_entry [SLOTS];
  logic [HOSTS-1:0] slot_bi_shared [SLOTS];
  logic [1:0] slot_grant [READ_SLOTS];

  typedef struct packed {
    kind_e kind;
    logic keep_shared;
    logic [TAG_BITS-1:0] tag;
    logic [HPA_BITS-1:0] hpa;
  } header_t;

  header_t slot_header [SLOTS];

  logic [SLOTS-1:0] slot_claim;
  logic [SLOTS-1:0] slot_free;

  logic req_ready_q;
  logic rwd_ready_q;
  logic birsp_ready_q;
  logic second_due;                       // RwD: the second beat of a line is next
  logic commit_hold;
  logic [2:0] read_target;                // free read slot for the next Req
  logic [2:0] write_target;               // free write slot for the next RwD line
  logic conflict_target;

  // REQ DECODE
  logic req_take;
  logic req_supported;
  kind_e req_kind;

  assign req_take = req_valid && req_ready_q;

  always_comb begin
    req_supported = 1'b1;
    req_kind = KIND_RD_CUR;
    case (req_opcode)
      REQ_MEM_RD: begin
        case (req_snp_type)
          SNP_NOOP, SNP_CUR: begin
            req_kind = KIND_RD_CUR;
          end
          SNP_DATA: begin
            req_kind = KIND_RD_SHARED;
          end
          SNP_INV: begin
            req_kind = KIND_RD_OWN;
            req_supported = (req_meta_value == META_ANY);
          end
          default: begin
            req_supported = 1'b0;
          end
        endcase
      end
      REQ_MEM_RD_DATA: begin
        req_kind = KIND_RD_SHARED;
      end
      REQ_MEM_CLN_EVCT: begin
        req_kind = KIND_CLEAN_EVICT;
      end
      default: begin
        req_supported = 1'b0;
      end
    endcase
  end

  // RWD DECODE
  logic rwd_take;
  logic rwd_first;
  logic conflict_beat;
  logic conflict_take;
  logic rwd_claim;
  logic rwd_supported;
  kind_e rwd_kind;
  logic rwd_keep_shared;

  assign rwd_take = rwd_valid && rwd_ready_q;
  assign rwd_first = rwd_take && !second_due;
  assign conflict_beat = (rwd_opcode == RWD_BI_CONFLICT) && rwd_last;
  assign conflict_take = rwd_first && conflict_beat;
  assign rwd_claim = rwd_first && !conflict_beat;

  always_comb begin
    rwd_kind = KIND_WRITE;
    rwd_keep_shared = 1'b0;
    rwd_supported = (rwd_opcode == RWD_MEM_WR) && !rwd_last;
    case (rwd_meta_field)
      META_FIELD_NOOP: begin
        rwd_kind = KIND_WRITE;
      end
      META_FIELD_STATE: begin
        rwd_kind = KIND_WRITE_BACK;
        rwd_keep_shared = (rwd_meta_value == META_SHARED);
        if ((rwd_meta_value != META_INVALID) && (rwd_meta_value != META_SHARED)) begin
          rwd_supported = 1'b0;
        end
      end
      default: begin
        rwd_supported = 1'b0;
      end
    endcase
  end

  // LINE BUFFER
  // Beats are written from the pins into the write slot chosen a cycle ahead,
  // so the line buffer is the ingress register of RwD data.
  logic [BEAT_BITS-1:0] line_buffer [2*WRITE_SLOTS];

  for (genvar b = 0; b < 2*WRITE_SLOTS; b++) begin : g_line_buffer
    logic beat_clk;

    reloc_clock_gate u_gate (
      .clk(clk),
      .enable(rwd_take && (write_target == 3'(b / 2)) && (second_due == 1'(b % 2))),
      .test_enable(scan_en),
      .gclk(beat_clk)
    );

    logic [BEAT_BITS-1:0] beat_q;

    always_ff @(posedge beat_clk) begin
      beat_q <= rwd_data;
    end

    assign line_buffer[b] = beat_q;
  end

  assign lb_read_data = {line_buffer[{lb_read_slot, 1'b1}], line_buffer[{lb_read_slot, 1'b0}]};

  // SLOT HEADERS
  for (genvar s = 0; s < SLOTS; s++) begin : g_header
    logic header_clk;
    header_t header_q;

    reloc_clock_gate u_gate (
      .clk(clk),
      .enable(slot_claim[s]),
      .test_enable(scan_en),
      .gclk(header_clk)
    );

    if (s < READ_SLOTS) begin : g_read
      always_ff @(posedge header_clk) begin
        header_q <= {req_kind, 1'b0, req_tag, req_addr};
      end
    end else begin : g_write
      always_ff @(posedge header_clk) begin
        header_q <= {rwd_kind, rwd_keep_shared, rwd_tag, rwd_addr};
      end
    end

    assign slot_header[s] = header_q;
  end

  // CLAIMS
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (s < READ_SLOTS) begin
        slot_claim[s] = req_take && (read_target == 3'(s));
      end else begin
        slot_claim[s] = rwd_claim && (write_target == 3'(s - READ_SLOTS));
      end
    end
  end

  // NEW REQUEST QUEUE
  // Slot numbers in arrival order. Every slot is in it at most once, so it
  // never overflows. A write enters at its first beat, because its second beat
  // always follows in the next cycle. Unsupported requests enter too, which
  // keeps the opcode decode off the queue's write path, and complete when they
  // leave it without going to C1.
  logic [SLOT_BITS-1:0] new_queue [SLOTS];
  logic [SLOT_BITS-1:0] new_head;
  logic [SLOT_BITS-1:0] new_tail;
  logic [SLOT_BITS:0] new_count;
  logic push_read;
  logic push_write;
  logic pop_new;
  logic [SLOT_BITS-1:0] head_index_next;
  logic [SLOT_BITS-1:0] head_slot;        // new_queue[new_head], registered ahead
  logic [SLOT_BITS-1:0] head_slot_next;

  assign push_read = req_take;
  assign push_write = rwd_claim;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (push_read && (new_tail == 4'(i))) begin
        new_queue[i] <= {1'b0, read_target};
      end else if (push_write && (new_tail + 4'(push_read) == 4'(i))) begin
        new_queue[i] <= {1'b1, write_target};
      end
    end
  end

  assign head_index_next = new_head + 4'(pop_new);

  always_comb begin
    if (push_read && (new_tail == head_index_next)) begin
      head_slot_next = {1'b0, read_target};
    end else if (push_write && (new_tail + 4'(push_read) == head_index_next)) begin
      head_slot_next = {1'b1, write_target};
    end else begin
      head_slot_next = new_queue[head_index_next];
    end
  end

  always_ff @(posedge clk) begin
    head_slot <= head_slot_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      new_head <= '0;
      new_tail <= '0;
      new_count <= '0;
    end else begin
      new_head <= new_head + 4'(pop_new);
      new_tail <= new_tail + 4'(push_read) + 4'(push_write);
      new_count <= new_count + 5'(push_read) + 5'(push_write) - 5'(pop_new);
    end
  end

  // PARKED ROUND ROBIN
  // The round-robin choice is made a cycle ahead from the next parked set, so
  // that the C1 choice only selects between registered slot numbers. Both
  // outcomes of this cycle's choice are ranked side by side. A parked slot has
  // nothing to send, so it is never freed while parked. A parked slot that heads
  // a bank's queue is ranked ahead of the others and sent ahead of new requests,
  // because that bank reads for nothing else until it passes. Every fourth cycle
  // without one, a retry goes round all parked slots from its own pointer, heads
  // or not, so that a host that keeps heading queues still retries its other
  // parked slots.
  logic [SLOTS-1:0] heads;                // a cycle behind the banks
  logic [SLOTS-1:0] rank_kept;
  logic [SLOTS-1:0] rank_held;
  logic parked_head;                      // parked_slot heads a bank's queue
  logic [SLOT_BITS-1:0] park_pointer;     // last slot sent by a round-robin retry
  logic [1:0] retry_wait;                 // cycles without a round-robin retry
  logic round_kept;                       // the next choice is a round-robin retry, if a parked slot is sent
  logic round_held;                       // the same otherwise
  logic [SLOTS-1:0] park_set;
  logic [SLOTS-1:0] parked_kept;          // next parked set if a parked slot is sent
  logic [SLOTS-1:0] parked_held;          // next parked set otherwise
  logic [SLOTS-1:0] parked_next;
  logic [SLOT_BITS-1:0] parked_slot;
  logic [SLOT_BITS-1:0] parked_slot_kept;
  logic [SLOT_BITS-1:0] parked_slot_held;
  logic parked_any;                      // slot_parked is not empty
  logic pick_parked;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      park_set[s] = ((c2_event.result == C2_PARK) && (c2_event.slot == 4'(s)))
          || ((c4_event.result == C4_RETRY) && (c4_event.slot == 4'(s)));
      parked_kept[s] = park_set[s] || (slot_parked[s] && (parked_slot != 4'(s)));
      parked_held[s] = park_set[s] || slot_parked[s];
    end
  end

  // A parked slot sent in a cycle with retry_wait at 3 is the round-robin retry.
  assign round_kept = (retry_wait == 2'd2);
  assign round_held = (retry_wait == 2'd2) || (retry_wait == 2'd3);
  assign parked_next = pick_parked ? parked_kept : parked_held;
  assign rank_kept = (!round_kept && ((parked_kept & heads) != '0)) ? (parked_kept & heads) : parked_kept;
  assign rank_held = (!round_held && ((parked_held & heads) != '0)) ? (parked_held & heads) : parked_held;

  always_comb begin
    parked_slot_kept = '0;
    parked_slot_held = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (rank_kept[s]) begin
        parked_slot_kept = 4'(s);
      end
      if (rank_held[s]) begin
        parked_slot_held = 4'(s);
      end
    end
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (rank_kept[s] && (4'(s) > (round_kept ? park_pointer : parked_slot))) begin
        parked_slot_kept = 4'(s);
      end
      if (rank_held[s] && (4'(s) > park_pointer)) begin
        parked_slot_held = 4'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_parked <= '0;
      parked_any <= 1'b0;
      parked_slot <= '0;
      park_pointer <= '0;
      heads <= '0;
      parked_head <= 1'b0;
    end else begin
      slot_parked <= parked_next;
      parked_any <= |parked_next;
      parked_slot <= pick_parked ? parked_slot_kept : parked_slot_held;
      heads <= queue_heads;
      parked_head <= ((parked_next & heads) != '0);
      if (pick_parked && (retry_wait == 2'd3)) begin
        park_pointer <= parked_slot;
      end
    end
  end

  // C1 CHOICE
  logic retry_now;
  logic pick_release;
  logic [SLOT_BITS-1:0] pick_slot;
  logic pick_valid;
  logic pop_unsupported;

  assign retry_now = parked_any && ((retry_wait == 2'd3) || (new_count == '0));
  assign pick_release = release_entry.valid;
  assign pick_parked = !pick_release && (retry_now || parked_head);
  assign pop_new = !pick_release && !pick_parked && (new_count != '0);
  assign pick_valid = pick_release || pick_parked || pop_new;
  assign pop_unsupported = pop_new && slot_unsupported[head_slot];

  always_comb begin
    if (pick_release) begin
      pick_slot = release_entry.slot;
    end else if (pick_parked) begin
      pick_slot = parked_slot;
    end else begin
      pick_slot = head_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_wait <= '0;
    end else begin
      if ((pick_parked && (retry_wait == 2'd3)) || !parked_any) begin
        retry_wait <= '0;
      end else if (retry_wait != 2'd3) begin
        retry_wait <= retry_wait + 2'd1;
      end
    end
  end

  // C1 REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      c1_req.valid <= 1'b0;
    end else begin
      c1_req.valid <= pick_valid && !pop_unsupported;
    end
  end

  always_ff @(posedge clk) begin
    c1_req.kind <= slot_header[pick_slot].kind;
    c1_req.keep_shared <= slot_header[pick_slot].keep_shared;
    c1_req.slot <= pick_slot;
    c1_req.tag <= slot_header[pick_slot].tag;
    c1_req.hpa <= slot_header[pick_slot].hpa;
    if (pick_release) begin
      c1_req.has_entry <= 1'b1;
      c1_req.entry <= release_entry.entry;
      c1_req.bi_shared <= release_entry.bi_shared;
    end else begin
      c1_req.has_entry <= slot_has_entry[pick_slot];
      c1_req.entry <= slot_entry[pick_slot];
      c1_req.bi_shared <= slot_bi_shared[pick_slot];
    end
  end

  // WRITE ACCEPT
  // A write accepted by a channel is due for NDR from the next cycle. The accept
  // comes from the media ports at the south edge, so it only reaches the slot
  // tags here, not the NDR choice as well.
  logic [SLOTS-1:0] accepted;
  logic [SLOTS-1:0] cmp_due;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      accepted[s] = 1'b0;
      if (s >= READ_SLOTS) begin
        for (int j = 0; j < CHANNELS; j++) begin
          accepted[s] = accepted[s] || (accept_valid[j] && slot_committed[s] && (slot_header[s].tag == accept_tag[j]));
        end
      end
    end
  end

  assign cmp_due = slot_cmp;

  // DRS EGRESS
  // A line's two beats leave together: a crossbar line or a MemData-NXM line
  // that has sent its first beat holds the output until its second.
  logic drs_open;                         // crossbar line half sent
  logic nxm_open;                         // NXM line half sent
  logic [2:0] nxm_slot;
  logic [2:0] drs_slot;
  logic drs_space;
  logic nxm_any;
  logic [2:0] nxm_first;
  logic nxm_start;
  logic nxm_second;
  logic drs_take;
  logic drs_load;
  logic [READ_SLOTS-1:0] drs_hit;
  logic [2:0] drs_hit_slot;
  logic [1:0] drs_hit_grant;
  logic drs_clk;

  assign drs_space = !drs_valid || drs_ready;
  assign nxm_any = |slot_nxm[READ_SLOTS-1:0];
  assign nxm_second = drs_space && nxm_open;
  assign nxm_start = drs_space && !nxm_open && !drs_open && nxm_any;
  assign drs_in_ready = drs_space && !nxm_open && (drs_open || !nxm_any);
  assign drs_take = drs_in.valid && drs_in_ready;
  assign drs_load = drs_take || nxm_start || nxm_second;

  always_comb begin
    nxm_first = '0;
    for (int r = READ_SLOTS - 1; r >= 0; r--) begin
      if (slot_nxm[r]) begin
        nxm_first = 3'(r);
      end
    end
  end

  always_comb begin
    drs_hit_slot = '0;
    drs_hit_grant = '0;
    for (int r = 0; r < READ_SLOTS; r++) begin
      drs_hit[r] = slot_committed[r] && (slot_header[r].tag == drs_in.tag[TAG_BITS-1:0]);
      drs_hit_slot = drs_hit_slot | ({3{drs_hit[r]}} & 3'(r));
      drs_hit_grant = drs_hit_grant | ({2{drs_hit[r]}} & slot_grant[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drs_valid <= 1'b0;
      drs_open <= 1'b0;
      nxm_open <= 1'b0;
    end else begin
      if (drs_load) begin
        drs_valid <= 1'b1;
      end else if (drs_ready) begin
        drs_valid <= 1'b0;
      end
      if (drs_take) begin
        drs_open <= !drs_in.last;
      end
      if (nxm_start) begin
        nxm_open <= 1'b1;
      end else if (nxm_second) begin
        nxm_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (nxm_start) begin
      nxm_slot <= nxm_first;
    end
    if (drs_load) begin
      drs_opcode <= drs_take ? DRS_MEM_DATA : DRS_MEM_DATA_NXM;
      drs_meta_value <= drs_take ? drs_hit_grant : META_INVALID;
      drs_tag <= drs_take ? drs_in.tag[TAG_BITS-1:0] : slot_header[{1'b0, nxm_second ? nxm_slot : nxm_first}].tag;
      drs_last <= drs_take ? drs_in.last : nxm_second;
      drs_poison <= drs_take ? drs_in.error : 1'b1;
      drs_slot <= drs_take ? drs_hit_slot : (nxm_second ? nxm_slot : nxm_first);
    end
  end

  reloc_clock_gate u_drs_gate (
    .clk(clk),
    .enable(drs_load),
    .test_enable(scan_en),
    .gclk(drs_clk)
  );

  always_ff @(posedge drs_clk) begin
    drs_data <= drs_in.data & {BEAT_BITS{drs_take}};
  end

  // BICONFLICT
  // Each conflict register keeps the committed reads of its line that have not
  // yet sent their last DRS beat, taken from the pins as it arrives.
  logic [CONFLICTS-1:0] conflict_valid;
  logic [READ_SLOTS-1:0] conflict_wait [CONFLICTS];
  logic [TAG_BITS-1:0] conflict_tag [CONFLICTS];
  logic [CONFLICTS-1:0] conflict_claim;
  logic [CONFLICTS-1:0] conflict_done;
  logic [CONFLICTS-1:0] conflict_free;
  logic [READ_SLOTS-1:0] conflict_match;

  // A read whose C4 event arrives in this cycle reached its queue a cycle ago,
  // so it counts as committed here.
  always_comb begin
    for (int r = 0; r < READ_SLOTS; r++) begin
      conflict_match[r] = (slot_committed[r] || ((c4_event.result == C4_COMMIT) && (c4_event.slot == 4'(r))))
          && !slot_free[r] && (slot_header[r].hpa == rwd_addr);
    end
  end

  for (genvar c = 0; c < CONFLICTS; c++) begin : g_conflict
    logic conflict_clk;
    logic [TAG_BITS-1:0] tag_q;

    assign conflict_claim[c] = conflict_take && (conflict_target == 1'(c));
    assign conflict_done[c] = conflict_valid[c] && (conflict_wait[c] == '0);

    reloc_clock_gate u_gate (
      .clk(clk),
      .enable(conflict_claim[c]),
      .test_enable(scan_en),
      .gclk(conflict_clk)
    );

    always_ff @(posedge conflict_clk) begin
      tag_q <= rwd_tag;
    end

    assign conflict_tag[c] = tag_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        conflict_valid[c] <= 1'b0;
      end else begin
        if (conflict_claim[c]) begin
          conflict_valid[c] <= 1'b1;
        end else if (conflict_free[c]) begin
          conflict_valid[c] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (conflict_claim[c]) begin
        conflict_wait[c] <= conflict_match;
      end else begin
        conflict_wait[c] <= conflict_wait[c] & ~slot_free[READ_SLOTS-1:0];
      end
    end
  end

  // NDR EGRESS
  // Fixed priority: conflict acknowledgements, then write slots, then read
  // slots. Every source is bounded by the slots, so none is starved.
  logic ndr_space;
  logic ndr_load;
  logic ndr_ack;
  logic ndr_ack_index;
  logic [SLOT_BITS-1:0] ndr_slot;
  logic [SLOTS-1:0] ndr_grant;            // one-hot winner among the slots
  logic ndr_slot_valid;

  assign ndr_space = !ndr_valid || ndr_ready;
  assign ndr_slot_valid = |cmp_due;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      ndr_grant[s] = cmp_due[s];
      for (int t = READ_SLOTS; t < SLOTS; t++) begin
        if ((s < READ_SLOTS) || (t < s)) begin
          ndr_grant[s] = ndr_grant[s] && !cmp_due[t];
        end
      end
      if (s < READ_SLOTS) begin
        for (int t = 0; t < s; t++) begin
          ndr_grant[s] = ndr_grant[s] && !cmp_due[t];
        end
      end
    end
    ndr_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      ndr_slot = ndr_slot | ({SLOT_BITS{ndr_grant[s]}} & 4'(s));
    end
  end

  assign ndr_ack = |conflict_done;
  assign ndr_ack_index = !conflict_done[0];
  assign ndr_load = ndr_space && (ndr_ack || ndr_slot_valid);

  always_comb begin
    for (int c = 0; c < CONFLICTS; c++) begin
      conflict_free[c] = ndr_load && ndr_ack && (ndr_ack_index == 1'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ndr_valid <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      if (ndr_load) begin
        ndr_valid <= 1'b1;
      end else if (ndr_ready) begin
        ndr_valid <= 1'b0;
      end
      protocol_error <= ndr_load && !ndr_ack && slot_unsupported[ndr_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (ndr_load) begin
      ndr_opcode <= ndr_ack ? NDR_BI_CONFLICT_ACK : NDR_CMP;
      ndr_tag <= ndr_ack ? conflict_tag[ndr_ack_index] : slot_header[ndr_slot].tag;
    end
  end

  assign ndr_meta_value = META_INVALID;

  // SLOT STATE
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_free[s] = ndr_load && !ndr_ack && ndr_grant[s];
      if (s < READ_SLOTS) begin
        slot_free[s] = slot_free[s] || (drs_valid && drs_ready && drs_last && (drs_slot == 3'(s)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_committed <= '0;
      slot_cmp <= '0;
      slot_nxm <= '0;
      slot_unsupported <= '0;
      slot_has_entry <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_free[s]) begin
          slot_valid[s] <= 1'b0;
          slot_committed[s] <= 1'b0;
          slot_cmp[s] <= 1'b0;
          slot_nxm[s] <= 1'b0;
          slot_unsupported[s] <= 1'b0;
          slot_has_entry[s] <= 1'b0;
        end else if (slot_claim[s]) begin
          slot_valid[s] <= 1'b1;
          if (s < READ_SLOTS) begin
            slot_unsupported[s] <= !req_supported;
          end else begin
            slot_unsupported[s] <= !rwd_supported;
          end
        end else begin
          // C2 outcome
          if (c2_event.slot == 4'(s)) begin
            case (c2_event.result)
              C2_UNMAPPED: begin
                if ((s < READ_SLOTS) && (slot_header[s].kind != KIND_CLEAN_EVICT)) begin
                  slot_nxm[s] <= 1'b1;
                end else begin
                  slot_cmp[s] <= 1'b1;
                end
              end
              default: begin
              end
            endcase
          end

          // C4 outcome
          if (c4_event.slot == 4'(s)) begin
            case (c4_event.result)
              C4_COMMIT: begin
                slot_committed[s] <= 1'b1;
              end
              C4_DONE: begin
                slot_cmp[s] <= 1'b1;
              end
              default: begin
              end
            endcase
          end

          // Unsupported request leaving the queue, accept, NXM start and C1 choice
          if (pop_unsupported && (head_slot == 4'(s))) begin
            slot_cmp[s] <= 1'b1;
          end
          if (accepted[s]) begin
            slot_cmp[s] <= 1'b1;
          end
          if ((s < READ_SLOTS) && nxm_start && (nxm_first == 3'(s))) begin
            slot_nxm[s] <= 1'b0;
          end
          if (pick_release && (release_entry.slot == 4'(s))) begin
            slot_has_entry[s] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (pick_release && (release_entry.slot == 4'(s))) begin
        slot_entry[s] <= release_entry.entry;
        slot_bi_shared[s] <= release_entry.bi_shared;
      end
    end
    for (int r = 0; r < READ_SLOTS; r++) begin
      if ((c4_event.result == C4_COMMIT) && (c4_event.slot == 4'(r))) begin
        slot_grant[r] <= c4_event.grant;
      end
    end
  end

  // READY AND TARGETS
  // The next ready comes from this cycle's claims alone. A slot freed in this
  // cycle counts one cycle later, which keeps the pins off the ready paths.
  logic [READ_SLOTS-1:0] read_open;
  logic [WRITE_SLOTS-1:0] write_open;
  logic [CONFLICTS-1:0] conflict_open;
  logic second_due_next;
  logic commit_hold_next;
  logic [2:0] read_target_next;
  logic [2:0] write_target_next;

  assign read_open = ~slot_valid[READ_SLOTS-1:0] & ~slot_claim[READ_SLOTS-1:0];
  assign write_open = ~slot_valid[SLOTS-1:READ_SLOTS] & ~slot_claim[SLOTS-1:READ_SLOTS];
  assign conflict_open = ~conflict_valid & ~conflict_claim;
  assign second_due_next = second_due ? !rwd_take : (rwd_claim && !rwd_last);
  assign commit_hold_next = commit_due && !commit_hold && !second_due_next;

  always_comb begin
    read_target_next = '0;
    for (int r = READ_SLOTS - 1; r >= 0; r--) begin
      if (read_open[r]) begin
        read_target_next = 3'(r);
      end
    end
    write_target_next = write_target;
    if (!second_due_next) begin
      for (int w = WRITE_SLOTS - 1; w >= 0; w--) begin
        if (write_open[w]) begin
          write_target_next = 3'(w);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready_q <= 1'b0;
      rwd_ready_q <= 1'b0;
      second_due <= 1'b0;
      commit_hold <= 1'b0;
      read_target <= '0;
      write_target <= '0;
      conflict_target <= 1'b0;
    end else begin
      req_ready_q <= enable && (|read_open) && !commit_hold_next;
      rwd_ready_q <= enable && (second_due_next || ((|write_open) && (|conflict_open) && !commit_hold_next));
      second_due <= second_due_next;
      commit_hold <= commit_hold_next;
      read_target <= read_target_next;
      write_target <= write_target_next;
      conflict_target <= !conflict_open[0];
    end
  end

  assign commit_boundary = commit_hold;

  // READY OUTPUTS
  // rst is the synchronized core reset, which asserts asynchronously. Gating the
  // pins with it drops them at once, so no beat is taken at the first edge of a
  // reset. The slot logic keeps the registers, because rst resets it anyway.
  assign req_ready = req_ready_q && !rst;
  assign rwd_ready = rwd_ready_q && !rst;
  assign birsp_ready = birsp_ready_q && !rst;

  // BISNP
  // A BISnp waits one cycle in the snoop register, which drives the reverse
  // decode from a register. An address that no active decoder maps is answered
  // here with BIRspI.
  logic snoop_valid;
  logic [3:0] snoop_opcode;
  logic [ENTRY_BITS-1:0] snoop_entry;
  logic [DEV_BITS-1:0] snoop_addr;
  logic snoop_send;
  logic snoop_answer;
  logic snoop_done;
  logic birsp_take;

  assign rev_addr = snoop_addr;
  assign birsp_take = birsp_valid && birsp_ready_q;
  assign snoop_send = snoop_valid && rev_mapped && (!bisnp_valid || bisnp_ready);
  assign snoop_answer = snoop_valid && !rev_mapped && !birsp_take;
  assign snoop_done = snoop_send || snoop_answer;

  always_ff @(posedge clk) begin
    if (rst) begin
      snoop_valid <= 1'b0;
      bisnp_in_ready <= 1'b0;
    end else begin
      if (bisnp_in.valid && bisnp_in_ready) begin
        snoop_valid <= 1'b1;
      end else if (snoop_done) begin
        snoop_valid <= 1'b0;
      end
      bisnp_in_ready <= enable && !(bisnp_in.valid && bisnp_in_ready) && !(snoop_valid && !snoop_done);
    end
  end

  always_ff @(posedge clk) begin
    if (bisnp_in.valid && bisnp_in_ready) begin
      snoop_opcode <= bisnp_in.opcode;
      snoop_entry <= bisnp_in.entry;
      snoop_addr <= bisnp_in.addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bisnp_valid <= 1'b0;
    end else begin
      if (snoop_send) begin
        bisnp_valid <= 1'b1;
      end else if (bisnp_ready) begin
        bisnp_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_send) begin
      bisnp_opcode <= snoop_opcode;
      bisnp_bitag <= 12'(snoop_entry);
      bisnp_addr <= rev_hpa;
    end
  end

  // BIRSP
  // A BIRsp from the pins always goes through. A synthesized BIRspI that loses
  // to one drops birsp_ready for the next cycle, so it goes out then.
  always_ff @(posedge clk) begin
    if (rst) begin
      birsp_out.valid <= 1'b0;
      birsp_ready_q <= 1'b0;
    end else begin
      birsp_out.valid <= birsp_take || snoop_answer;
      birsp_ready_q <= enable && !(birsp_take && snoop_valid && !rev_mapped);
    end
  end

  always_ff @(posedge clk) begin
    if (birsp_take) begin
      birsp_out.opcode <= birsp_opcode;
      birsp_out.bitag <= birsp_bitag;
    end else begin
      birsp_out.opcode <= BIRSP_I;
      birsp_out.bitag <= 12'(snoop_entry);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (second_due) begin
        assert (rwd_valid);
      end
      if (lb_read_valid) begin
        assert (slot_committed[{1'b1, lb_read_slot}]
            || ((c4_event.result == C4_COMMIT) && (c4_event.slot == {1'b1, lb_read_slot})));
      end
      assert ((slot_parked & slot_free) == '0);
      if (drs_take) begin
        assert (drs_hit != '0);
        assert (drs_in.tag[MEDIA_TAG_BITS-1:TAG_BITS] == 3'(HOST));
        assert (!drs_in.write);
      end
    end
  end

endmodule
