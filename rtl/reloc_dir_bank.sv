// One directory bank: arbitration, two macros, SEC-DED and the coherence decision.
module reloc_dir_bank
  import reloc_pkg::*;
#(
    parameter int BANK = 0
) (
    input  logic clk,
    input  logic rst,
    input  logic scan_en,

    // C2
    /* verilator lint_off UNUSEDSIGNAL */
    // The C2 registers also carry the decode and region fields of the tracker.
    input  c2_req_t requester_c2 [REQUESTERS],
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [REQUESTERS-1:0] pass,
    input  logic [REQUESTERS-1:0] queue_hold,
    input  logic [DEV_BITS-1:0] steered_addr [REQUESTERS],
    input  logic [1:0] reserved [REQUESTERS],
    output logic [REQUESTERS-1:0] dir_ok,
    output logic [HOSTS-1:0] queue_head,            // the host heads this bank's queue ...
    output logic [SLOT_BITS-1:0] queue_head_slot [HOSTS],  // ... with this slot

    // INITIALIZATION AND RETIRE CLEAR
    input  logic init_active,
    input  logic [7:0] init_addr,
    input  logic retire_valid,
    input  logic [7:0] retire_set,
    input  logic [1:0] retire_way,
    output logic retire_taken,

    // C4
    output alloc_req_t alloc_req,
    /* verilator lint_off UNUSEDSIGNAL */
    // The victim entry is linked inside the tracker.
    input  alloc_rsp_t alloc_rsp,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic free_valid,
    output logic [ENTRY_BITS-1:0] free_entry,
    output issue_t issue,
    output logic event_valid,
    output logic [2:0] event_requester,
    output c4_event_t event_out,
    output logic corrected,
    output logic uncorrected,
    output logic [1:0] error_way,
    output logic [7:0] error_set,

    // C5
    output logic writing,
    input  logic inject_enable,
    input  logic inject_macro,
    input  logic [63:0] inject_mask
);

  localparam dir_entry_t RETIRED_ENTRY = '{tag: '0, presence: '1, state: STATE_INVALID};

  // PIPELINE REGISTERS
  // A busy stage with a clear request valid holds a retire clear.
  dir_req_t c3_req;
  logic c3_busy;
  logic [7:0] c3_set;
  logic [1:0] c3_retire_way;

  dir_req_t c4_req;
  logic c4_busy;
  logic [7:0] c4_set;
  logic [1:0] c4_retire_way;
  dir_entry_t c4_way [WAYS];
  logic [WAYS-1:0] c4_sec;
  logic [WAYS-1:0] c4_ded;
  logic [WAYS-1:0] c4_hit;
  logic [WAYS-1:0] c4_free;
  logic [WAYS-1:0] c4_candidate;
  logic c4_set_retired;
  logic c4_all_retired;                  // no way of the set can ever be allocated
  logic [HOSTS-1:0] c4_hit_presence;
  logic [1:0] c4_hit_state;

  logic c5_write;
  logic [7:0] c5_set;
  dir_entry_t c5_way [WAYS];

  logic [REQUESTERS-1:0] priority_mask;  // requesters at or above the pointer
  logic [REQUESTERS-1:0] waiting;        // requesters that hold a place in this bank's queue
  logic [REQUESTERS-1:0] ahead [REQUESTERS];  // ahead[r][q]: q joined before r
  logic [SLOT_BITS-1:0] named_slot [REQUESTERS];  // the slot that joined for the requester
  logic [WAYS-1:0] victim_mask;          // ways at or above the victim pointer

  // C2 ARBITRATION
  logic [REQUESTERS-1:0] present;
  logic [REQUESTERS-1:0] released;
  logic [REQUESTERS-1:0] first_group;    // released requests, write-backs and clean evicts
  logic [REQUESTERS-1:0] eligible;
  logic [REQUESTERS-1:0] head;
  logic [REQUESTERS-1:0] named;
  logic [REQUESTERS-1:0] allowed;
  logic [REQUESTERS-1:0] preferred;
  logic [REQUESTERS-1:0] contenders;
  logic [REQUESTERS-1:0] masked;
  logic [REQUESTERS-1:0] pick;
  logic [REQUESTERS-1:0] winner;
  logic bank_free;
  logic read_request;
  logic read_go;
  logic [7:0] read_set;

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_eligible
    logic [7:0] set;
    logic conflict;
    assign set = requester_c2[r].src_addr[10:3];
    assign conflict = (c3_busy && (c3_set == set)) || (c4_busy && (c4_set == set));
    assign present[r] = requester_c2[r].valid && requester_c2[r].mapped
        && (requester_c2[r].src_addr[2:0] == 3'(BANK));
    assign released[r] = present[r] && requester_c2[r].has_entry;
    assign first_group[r] = released[r] || (present[r]
        && ((requester_c2[r].kind == KIND_WRITE_BACK) || (requester_c2[r].kind == KIND_CLEAN_EVICT)));
    assign eligible[r] = present[r] && !conflict;
    assign head[r] = waiting[r] && ((waiting & ahead[r]) == '0);
    assign named[r] = requester_c2[r].slot == named_slot[r];
  end

  // While the queue holds a requester, the bank reads only for the first one,
  // and only for the slot that took the place, so that no stream of other
  // requests of the same set or bank can keep the set busy, win the read or fill
  // the issue queue ahead of it. Both masks leave out the set compare, which
  // arrives last.
  assign allowed = (waiting != '0) ? (head & named) : '1;
  assign preferred = ((first_group & allowed) != '0) ? first_group : '1;
  assign contenders = eligible & allowed & preferred;

  assign masked = contenders & priority_mask;
  assign pick = (masked != '0) ? masked : contenders;
  assign winner = pick & (~pick + 1'b1);

  // A pending retire clear holds off every requester, so it wins within three cycles.
  assign bank_free = !init_active && !c5_write && !retire_valid;
  assign read_request = bank_free && (contenders != '0);
  assign dir_ok = bank_free ? winner : '0;

  assign retire_taken = retire_valid && !init_active && !c5_write
      && !(c3_busy && (c3_set == retire_set)) && !(c4_busy && (c4_set == retire_set));
  assign read_go = read_request || retire_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '1;
    end else if (read_request && ((contenders & (contenders - 1'b1)) != '0)) begin
      // The pointer moves only past a winner that beat another requester, so a
      // lone reader never pushes a contender that loses the next contest back.
      priority_mask <= ~(winner | (winner - 1'b1));
    end
  end

  for (genvar h = 0; h < HOSTS; h++) begin : g_queue_head
    assign queue_head[h] = head[h];
    assign queue_head_slot[h] = named_slot[h];
  end

  // BANK QUEUE
  // A request that does not pass C2 and that the tracker lets hold a place puts
  // its requester behind every waiting one and behind lower requesters that join
  // in the same cycle, naming its slot. A released request, write-back or clean
  // evict whose requester holds a place for a new request takes that place over
  // at the tail, so released requests keep the order of their refusals. A
  // requester keeps its place until the named slot passes C2, gives the place up,
  // or is seen unmapped (it will not come back to this bank). Only the registers
  // take the C2 decision, so it stays out of the bank's choice.
  logic [REQUESTERS-1:0] place_new;      // the place names a new request
  logic [REQUESTERS-1:0] held_back;
  logic [REQUESTERS-1:0] joining;
  logic [REQUESTERS-1:0] retaking;
  logic [REQUESTERS-1:0] moving;
  logic [REQUESTERS-1:0] named_seen;
  logic [REQUESTERS-1:0] leaving;

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_named_seen
    assign named_seen[r] = requester_c2[r].valid && named[r];
  end

  assign held_back = present & queue_hold;
  assign joining = held_back & ~waiting;
  assign retaking = held_back & waiting & place_new & first_group;
  assign moving = joining | retaking;
  assign leaving = waiting & named_seen & (~present | ~queue_hold);

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
    end else begin
      waiting <= (waiting | joining) & ~leaving;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < REQUESTERS; r++) begin
      if (moving[r]) begin
        named_slot[r] <= requester_c2[r].slot;
        place_new[r] <= !first_group[r];
      end
      for (int q = 0; q < REQUESTERS; q++) begin
        if (moving[r]) begin
          ahead[r][q] <= (q != r) && ((waiting[q] && !moving[q]) || (moving[q] && (q < r)));
        end else if (moving[q]) begin
          ahead[r][q] <= 1'b0;
        end
      end
    end
  end

  // C3 LOAD
  dir_req_t candidate [REQUESTERS];
  dir_req_t c3_next;
  logic c3_pass;

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_candidate
    assign candidate[r] = '{
        valid: pass[r],
        requester: 3'(r),
        kind: requester_c2[r].kind,
        keep_shared: requester_c2[r].keep_shared,
        slot: requester_c2[r].slot,
        tag: requester_c2[r].tag,
        has_entry: requester_c2[r].has_entry,
        entry: requester_c2[r].entry,
        bi_shared: requester_c2[r].bi_shared,
        addr: steered_addr[r],
        window: requester_c2[r].offset[WINDOW_BITS-1:0],
        reserved: reserved[r]
    };
  end

  // Only a granted requester gives the address. The pick is still formed while
  // a clear or C5 holds the bank, and its set must not reach the macros then.
  always_comb begin
    c3_next = '0;
    read_set = retire_taken ? retire_set : '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      if (dir_ok[r]) begin
        c3_next = c3_next | candidate[r];
        read_set = read_set | requester_c2[r].src_addr[10:3];
      end
    end
    c3_next.valid = c3_pass;
  end

  assign c3_pass = read_request && ((winner & pass) != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      c3_busy <= 1'b0;
    end else begin
      c3_busy <= c3_pass || retire_taken;
    end
  end

  logic c3_clock;

  reloc_clock_gate u_c3_gate (
      .clk(clk),
      .enable(read_go),
      .test_enable(scan_en),
      .gclk(c3_clock)
  );

  always_ff @(posedge c3_clock) begin
    c3_req <= c3_next;
    c3_set <= read_set;
    c3_retire_way <= retire_way;
  end

  // MACROS
  logic macro_enable;
  logic macro_write;
  logic [7:0] macro_addr;
  logic [63:0] macro_wdata [2];
  logic [63:0] macro_rdata [2];

  assign macro_enable = init_active || c5_write || read_go;
  assign macro_write = init_active || c5_write;

  always_comb begin
    if (init_active) begin
      macro_addr = init_addr;
    end else if (c5_write) begin
      macro_addr = c5_set;
    end else begin
      macro_addr = read_set;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    reloc_sram_256x64 u_macro (
        .clk(clk),
        .ce(macro_enable),
        .we(macro_write),
        .addr(macro_addr),
        .wdata(macro_wdata[m]),
        .rdata(macro_rdata[m])
    );
  end

  // C3 DECODE AND TAG COMPARE
  // Ways 0 and 1 are bits 31:0 and 63:32 of macro 0, ways 2 and 3 those of macro 1.
  dir_entry_t c3_way [WAYS];
  logic [WAYS-1:0] c3_sec;
  logic [WAYS-1:0] c3_ded;
  logic [WAYS-1:0] c3_hit;
  logic [WAYS-1:0] c3_free;
  logic [WAYS-1:0] c3_candidate;
  logic [WAYS-1:0] c3_retired;
  logic [HOSTS-1:0] c3_hit_presence;
  logic [1:0] c3_hit_state;

  // The tag compare takes the raw tag against the request and folds in the
  // correction last, because the flip mask is the latest signal of the decode.
  for (genvar w = 0; w < WAYS; w++) begin : g_decode
    logic [31:0] codeword;
    logic [25:0] data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [25:0] flip;                   // only the tag bits enter the compare
    /* verilator lint_on UNUSEDSIGNAL */
    logic [DIR_TAG_BITS-1:0] difference;
    assign codeword = macro_rdata[w / 2][32 * (w % 2) +: 32];
    reloc_secded_decode u_decode (
        .codeword(codeword),
        .data(data),
        .flip(flip),
        .corrected(c3_sec[w]),
        .uncorrectable(c3_ded[w])
    );
    assign difference = codeword[25:6] ^ c3_req.addr[DEV_BITS-1:11];
    assign c3_way[w] = data;
    assign c3_retired[w] = c3_ded[w]
        || ((c3_way[w].state == STATE_INVALID) && (c3_way[w].presence == '1));
    assign c3_free[w] = !c3_retired[w] && (c3_way[w].state == STATE_INVALID);
    assign c3_candidate[w] = !c3_ded[w]
        && ((c3_way[w].state == STATE_SHARED) || (c3_way[w].state == STATE_EXCLUSIVE));
    assign c3_hit[w] = !c3_ded[w] && (c3_way[w].state != STATE_INVALID)
        && ((difference ^ flip[25:6]) == '0);
  end

  always_comb begin
    c3_hit_presence = '0;
    c3_hit_state = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (c3_hit[w]) begin
        c3_hit_presence = c3_hit_presence | c3_way[w].presence;
        c3_hit_state = c3_hit_state | c3_way[w].state;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c4_busy <= 1'b0;
    end else begin
      c4_busy <= c3_busy;
    end
  end

  logic c4_clock;

  reloc_clock_gate u_c4_gate (
      .clk(clk),
      .enable(c3_busy),
      .test_enable(scan_en),
      .gclk(c4_clock)
  );

  always_ff @(posedge c4_clock) begin
    c4_req <= c3_req;
    c4_set <= c3_set;
    c4_retire_way <= c3_retire_way;
    c4_way <= c3_way;
    c4_sec <= c3_sec;
    c4_ded <= c3_ded;
    c4_hit <= c3_hit;
    c4_free <= c3_free;
    c4_candidate <= c3_candidate;
    c4_set_retired <= c3_retired != '0;
    c4_all_retired <= c3_retired == '1;
    c4_hit_presence <= c3_hit_presence;
    c4_hit_state <= c3_hit_state;
  end

  // C4 REQUEST VIEW
  dir_entry_t c4_hit_entry;
  logic request;
  logic c4_retire;
  logic is_host;
  logic [HOSTS-1:0] requester_bit;
  logic [HOSTS-1:0] others;
  logic hit_any;
  logic hit_valid;
  logic hit_exclusive;
  logic hit_pending;
  logic holder;
  logic caching;
  logic coherent;
  logic reexecute;

  assign c4_hit_entry = '{tag: c4_req.addr[DEV_BITS-1:11], presence: c4_hit_presence,
      state: c4_hit_state};
  assign request = c4_busy && c4_req.valid;
  assign c4_retire = c4_busy && !c4_req.valid;
  assign is_host = c4_req.requester != 3'(COPY_ID);
  assign requester_bit = is_host ? (HOSTS'(1) << c4_req.requester[1:0]) : '0;
  assign others = c4_hit_entry.presence & ~requester_bit;
  assign hit_any = c4_hit != '0;
  assign hit_valid = hit_any
      && ((c4_hit_entry.state == STATE_SHARED) || (c4_hit_entry.state == STATE_EXCLUSIVE));
  assign hit_exclusive = hit_any && (c4_hit_entry.state == STATE_EXCLUSIVE);
  assign hit_pending = hit_any && (c4_hit_entry.state == STATE_PENDING);
  assign holder = (c4_hit_entry.presence & requester_bit) != '0;
  assign caching = (c4_req.kind == KIND_RD_OWN) || (c4_req.kind == KIND_RD_SHARED);
  assign coherent = (c4_req.kind != KIND_WRITE_BACK) && (c4_req.kind != KIND_CLEAN_EVICT);
  assign reexecute = c4_req.has_entry && coherent;

  // WAY CHOICE
  logic [WAYS-1:0] free_way;
  logic [WAYS-1:0] victim_masked;
  logic [WAYS-1:0] victim_pick;
  logic [WAYS-1:0] victim_way;
  logic free_any;
  logic victim_any;
  dir_entry_t victim_entry;

  assign free_way = c4_free & (~c4_free + 1'b1);
  assign free_any = c4_free != '0;
  assign victim_any = c4_candidate != '0;
  assign victim_masked = c4_candidate & victim_mask;
  assign victim_pick = (victim_masked != '0) ? victim_masked : c4_candidate;
  assign victim_way = victim_pick & (~victim_pick + 1'b1);

  always_comb begin
    victim_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (victim_way[w]) begin
        victim_entry = victim_entry | c4_way[w];
      end
    end
  end

  // C4 DECISION
  logic snoop_kind;
  logic [3:0] snoop_op;
  logic snoop_needed;
  logic retired_miss;
  logic need_way;
  logic evict;
  logic blocked;
  logic error_fix;
  logic allocate;
  logic granted;
  logic proceed;
  c4_result_e result;
  logic [1:0] grant_meta;

  always_comb begin
    case (c4_req.kind)
      KIND_RD_OWN: begin
        snoop_kind = hit_valid;
        snoop_op = BISNP_INV;
        grant_meta = META_ANY;
      end
      KIND_RD_SHARED: begin
        snoop_kind = hit_exclusive;
        snoop_op = BISNP_DATA;
        grant_meta = META_SHARED;
      end
      KIND_RD_CUR: begin
        snoop_kind = hit_exclusive;
        snoop_op = BISNP_CUR;
        grant_meta = META_INVALID;
      end
      KIND_WRITE, KIND_COPY: begin
        snoop_kind = hit_valid;
        snoop_op = BISNP_INV;
        grant_meta = META_INVALID;
      end
      default: begin
        snoop_kind = 1'b0;
        snoop_op = BISNP_INV;
        grant_meta = META_INVALID;
      end
    endcase
  end

  // A first pass never reaches a pending line other than by a holder's write-back
  // or clean evict (the tracker parks the rest); the guard keeps such a request
  // from reading a line under back-invalidation. A host request that needs an
  // entry while its word is being corrected retries, so that a refused grant
  // never has to undo the pending mark in a word that is written anyway. The
  // copy engine is always granted, because it is served first. A miss with no
  // allocatable way waits only for a pending way. When all four ways are retired
  // it takes the retired-miss entry and is served without a way when released.
  assign error_fix = c4_busy && ((c4_sec | c4_ded) != '0);
  assign snoop_needed = !reexecute && snoop_kind && (others != '0);
  assign retired_miss = !reexecute && coherent && !hit_any && c4_set_retired;
  assign need_way = caching && !hit_any;
  assign evict = !reexecute && need_way && !free_any && victim_any;
  assign blocked = !reexecute
      && ((coherent && hit_pending) || (need_way && !free_any && !victim_any && !c4_all_retired)
      || (error_fix && is_host && (snoop_needed || retired_miss || evict)));
  assign allocate = request && !blocked && (snoop_needed || retired_miss || evict);
  assign granted = alloc_rsp.grant;
  assign proceed = request && !blocked;

  // The tracker's grant arrives late in the cycle, so it only picks the result
  // and the write enable.
  c4_result_e early_result;

  always_comb begin
    if (!request) begin
      early_result = C4_NONE;
    end else if (blocked) begin
      early_result = C4_RETRY;
    end else if (c4_req.kind == KIND_CLEAN_EVICT) begin
      early_result = C4_DONE;
    end else begin
      early_result = C4_COMMIT;
    end
  end

  always_comb begin
    if (allocate) begin
      result = granted ? C4_WAIT_ENTRY : C4_RETRY;
    end else begin
      result = early_result;
    end
  end

  // WAY UPDATE
  function automatic dir_entry_t drop_holder(dir_entry_t entry, logic [HOSTS-1:0] host);
    drop_holder = entry;
    drop_holder.presence = entry.presence & ~host;
    if ((entry.state != STATE_PENDING) && (drop_holder.presence == '0)) begin
      drop_holder.state = STATE_INVALID;
    end
  endfunction

  logic [WAYS-1:0] target;
  dir_entry_t new_entry;
  logic update;
  logic unchanged;

  // Every update changes the way except a read hit that finds its final state.
  always_comb begin
    target = c4_hit;
    new_entry = c4_hit_entry;
    update = 1'b0;
    unchanged = 1'b0;
    if (reexecute) begin
      case (c4_req.kind)
        KIND_RD_OWN, KIND_RD_SHARED: begin
          // The pending way normally holds the line. It is gone only after a
          // double-bit error retired it, and then every miss of the set snoops.
          target = hit_any ? c4_hit : free_way;
          update = hit_any || free_any;
          new_entry.tag = c4_req.addr[DEV_BITS-1:11];
          if (c4_req.kind == KIND_RD_OWN) begin
            new_entry.presence = requester_bit;
            new_entry.state = STATE_EXCLUSIVE;
          end else begin
            new_entry.presence = c4_req.bi_shared | requester_bit;
            new_entry.state = STATE_SHARED;
          end
        end
        KIND_RD_CUR: begin
          // Holders that answered BIRspS keep a shared copy.
          update = hit_any;
          new_entry.presence = c4_req.bi_shared;
          new_entry.state = (c4_req.bi_shared != '0) ? STATE_SHARED : STATE_INVALID;
        end
        KIND_WRITE, KIND_COPY: begin
          update = hit_any;
          new_entry = '0;
        end
        default: begin
        end
      endcase
    end else if (snoop_needed) begin
      // Every kind marks its way pending, so that no miss picks a line under
      // back-invalidation as a victim and opens a second entry on it.
      update = 1'b1;
      new_entry.state = STATE_PENDING;
    end else if (need_way) begin
      target = free_any ? free_way : victim_way;
      update = free_any || victim_any;
      new_entry.tag = c4_req.addr[DEV_BITS-1:11];
      if (retired_miss || evict) begin
        new_entry.presence = '0;
        new_entry.state = STATE_PENDING;
      end else begin
        new_entry.presence = requester_bit;
        new_entry.state = (c4_req.kind == KIND_RD_OWN) ? STATE_EXCLUSIVE : STATE_SHARED;
      end
    end else begin
      case (c4_req.kind)
        KIND_RD_OWN: begin
          update = hit_valid;
          unchanged = hit_exclusive && (c4_hit_entry.presence == requester_bit);
          new_entry.presence = requester_bit;
          new_entry.state = STATE_EXCLUSIVE;
        end
        KIND_RD_SHARED: begin
          update = hit_valid;
          unchanged = holder && (c4_hit_entry.state == STATE_SHARED);
          new_entry.presence = c4_hit_entry.presence | requester_bit;
          new_entry.state = STATE_SHARED;
        end
        KIND_WRITE_BACK: begin
          // Only the exclusive holder, or a holder of a pending way, changes the
          // directory. Any other write-back is a plain write.
          update = holder && (hit_exclusive || (hit_pending && !c4_req.keep_shared));
          if (c4_req.keep_shared && hit_exclusive) begin
            new_entry.state = STATE_SHARED;
          end else begin
            new_entry = drop_holder(c4_hit_entry, requester_bit);
          end
        end
        KIND_CLEAN_EVICT: begin
          update = holder;
          new_entry = drop_holder(c4_hit_entry, requester_bit);
        end
        default: begin
        end
      endcase
    end
  end

  // C4 OUTPUTS
  always_comb begin
    alloc_req.valid = allocate;
    alloc_req.evict = evict;
    alloc_req.requester = c4_req.requester;
    alloc_req.slot = c4_req.slot;
    alloc_req.tag = c4_req.tag;
    alloc_req.window = c4_req.window;
    alloc_req.addr = c4_req.addr;
    alloc_req.snoop = snoop_needed ? others : (retired_miss ? '1 : '0);
    alloc_req.snoop_op = snoop_needed ? snoop_op : BISNP_INV;
    alloc_req.victim_addr = {victim_entry.tag, c4_set, 3'(BANK)};
    alloc_req.victim_snoop = victim_entry.presence;
  end

  always_comb begin
    issue.valid = !allocate && (early_result == C4_COMMIT);
    issue.channel = c4_req.addr[DEV_BITS-1];
    issue.write = (c4_req.kind == KIND_WRITE) || (c4_req.kind == KIND_WRITE_BACK);
    issue.line = c4_req.addr[LINE_BITS-1:0];
    issue.source = c4_req.requester;
    issue.slot = c4_req.slot;
    issue.tag = c4_req.tag;
  end

  assign free_valid = request && c4_req.has_entry && !blocked && !allocate;
  assign free_entry = c4_req.entry;

  assign event_valid = request;
  assign event_requester = c4_req.requester;

  always_comb begin
    event_out.result = result;
    event_out.slot = c4_req.slot;
    event_out.tag = c4_req.tag;
    event_out.window = c4_req.window;
    event_out.entry = allocate ? alloc_rsp.entry : c4_req.entry;
    event_out.grant = (!allocate && (early_result == C4_COMMIT)) ? grant_meta : META_INVALID;
  end

  assign corrected = c4_busy && (c4_sec != '0);
  assign uncorrected = c4_busy && (c4_ded != '0);
  assign error_set = c4_set;

  always_comb begin
    error_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (c4_ded[w]) begin
        error_way = 2'(w);
      end
    end
  end

  // C5 LOAD
  dir_entry_t base [WAYS];
  dir_entry_t c5_next [WAYS];
  logic write_update;
  logic c5_write_next;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (c4_retire && (c4_retire_way == 2'(w))) begin
        base[w] = '0;
      end else if (c4_ded[w]) begin
        base[w] = RETIRED_ENTRY;
      end else begin
        base[w] = c4_way[w];
      end
      c5_next[w] = (proceed && update && target[w]) ? new_entry : base[w];
    end
  end

  assign write_update = proceed && update && !unchanged;
  assign c5_write_next = (write_update && (!allocate || granted)) || c4_retire || error_fix;

  always_ff @(posedge clk) begin
    if (rst) begin
      c5_write <= 1'b0;
      victim_mask <= '1;
    end else begin
      c5_write <= c5_write_next;
      if (allocate && granted && evict) begin
        victim_mask <= ~(victim_way | (victim_way - 1'b1));
      end
    end
  end

  logic c5_clock;

  reloc_clock_gate u_c5_gate (
      .clk(clk),
      .enable(c4_busy),
      .test_enable(scan_en),
      .gclk(c5_clock)
  );

  always_ff @(posedge c5_clock) begin
    c5_set <= c4_set;
    c5_way <= c5_next;
  end

  // C5 WRITE
  for (genvar w = 0; w < WAYS; w++) begin : g_encode
    logic [5:0] check;
    reloc_secded_encode u_encode (
        .data(c5_way[w]),
        .check(check)
    );
    assign macro_wdata[w / 2][32 * (w % 2) +: 32] = init_active ? '0
        : ({check, c5_way[w]} ^ ((inject_enable && (inject_macro == 1'(w / 2)))
        ? inject_mask[32 * (w % 2) +: 32] : '0));
  end

  assign writing = c5_write;

  // CHECKS
  // An allocation never takes more entries than C2 reserved for the request.
  always_ff @(posedge clk) begin
    if (!rst && allocate) begin
      assert ((evict ? 2'd2 : 2'd1) <= c4_req.reserved);
      assert (is_host || granted);
    end
  end

endmodule
