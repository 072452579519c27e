// Unit test of a host port and its decoder against models of the pipeline, crossbar and host.
`timescale 1ns/1ps
module reloc_host_tb;
  import reloc_pkg::*;

  localparam int HOST = 2;

  logic clk = 0;
  logic rst = 1;
  logic enable = 0;
  always #0.5 clk = ~clk;

  int passed = 0;
  int failed = 0;
  task automatic check(bit ok, string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // DEVICE UNDER TEST
  c1_req_t c1_req;
  c2_req_t c2_req;
  c2_event_t c2_event = '0;
  logic [READ_SLOTS+WRITE_SLOTS-1:0] queue_heads = '0;  // the banks' queue heads, set by the test
  c4_event_t c4_event = '0;
  release_t release_entry = '0;
  logic commit_due, commit_boundary, committed;
  logic commit_request = 0;
  logic lb_read_valid = 0;
  logic [2:0] lb_read_slot = 0;
  logic [511:0] lb_read_data;
  logic [1:0] accept_valid = 0;
  logic [15:0] accept_tag [2] = '{default: 0};
  media_rsp_t drs_in = '0;
  logic drs_in_ready;
  bisnp_t bisnp_in = '0;
  logic bisnp_in_ready;
  logic [30:0] rev_addr;
  logic [45:0] rev_hpa;
  logic rev_mapped;
  birsp_t birsp_out;
  logic protocol_error;
  reg_write_t reg_write = '0;
  logic [11:2] reg_read_addr = 0;
  logic [31:0] reg_read_data;
  region_t region = '0;

  logic req_valid = 0, req_ready;
  logic [3:0] req_opcode = 0;
  logic [2:0] req_snp_type = 0;
  logic [1:0] req_meta_field = 0, req_meta_value = 0;
  logic [15:0] req_tag = 0;
  logic [45:0] req_addr = 0;
  logic rwd_valid = 0, rwd_ready;
  logic [3:0] rwd_opcode = 0;
  logic [1:0] rwd_meta_field = 0, rwd_meta_value = 0;
  logic [15:0] rwd_tag = 0;
  logic [45:0] rwd_addr = 0;
  logic [255:0] rwd_data = 0;
  logic rwd_last = 0, rwd_poison = 0;
  logic ndr_valid, ndr_ready = 1;
  logic [2:0] ndr_opcode;
  logic [1:0] ndr_meta_value;
  logic [15:0] ndr_tag;
  logic drs_valid, drs_ready = 1;
  logic [2:0] drs_opcode;
  logic [1:0] drs_meta_value;
  logic [15:0] drs_tag;
  logic [255:0] drs_data;
  logic drs_last, drs_poison;
  logic bisnp_valid, bisnp_ready = 1;
  logic [3:0] bisnp_opcode;
  logic [11:0] bisnp_bitag;
  logic [45:0] bisnp_addr;
  logic birsp_valid = 0, birsp_ready;
  logic [3:0] birsp_opcode = 0;
  logic [11:0] birsp_bitag = 0;

  reloc_host_port #(.HOST(HOST)) u_port (
    .clk, .rst, .scan_en(1'b0), .enable,
    .c1_req, .c2_event, .c4_event, .release_entry, .queue_heads, .commit_due, .commit_boundary,
    .lb_read_valid, .lb_read_slot, .lb_read_data,
    .accept_valid, .accept_tag, .drs_in, .drs_in_ready,
    .bisnp_in, .bisnp_in_ready, .rev_addr, .rev_hpa, .rev_mapped, .birsp_out, .protocol_error,
    .req_valid, .req_ready, .req_opcode, .req_snp_type, .req_meta_field, .req_meta_value, .req_tag, .req_addr,
    .rwd_valid, .rwd_ready, .rwd_opcode, .rwd_meta_field, .rwd_meta_value, .rwd_tag, .rwd_addr, .rwd_data,
    .rwd_last, .rwd_poison,
    .ndr_valid, .ndr_ready, .ndr_opcode, .ndr_meta_value, .ndr_tag,
    .drs_valid, .drs_ready, .drs_opcode, .drs_meta_value, .drs_tag, .drs_data, .drs_last, .drs_poison,
    .bisnp_valid, .bisnp_ready, .bisnp_opcode, .bisnp_bitag, .bisnp_addr,
    .birsp_valid, .birsp_ready, .birsp_opcode, .birsp_bitag
  );

  reloc_decoder #(.HOST(HOST)) u_decoder (
    .clk, .rst, .scan_en(1'b0), .reg_write, .reg_read_addr, .reg_read_data,
    .c1_req, .c2_req, .region, .commit_request, .commit_due, .commit_boundary, .committed,
    .rev_addr, .rev_hpa, .rev_mapped
  );

  // REFERENCE MAP
  typedef struct {
    bit enable;
    int base;
    int size;
    bit channel;
    int first;
  } dec_t;
  dec_t map [4];

  function automatic bit ref_decode(logic [45:0] hpa, output logic [30:0] dev);
    for (int d = 0; d < 4; d++) begin
      if (map[d].enable && hpa[45:22] >= map[d].base && hpa[45:22] < map[d].base + map[d].size) begin
        logic [7:0] g;
        g = 8'(hpa[45:22] - map[d].base + map[d].first);
        dev = {map[d].channel, g, hpa[21:0]};
        return 1;
      end
    end
    dev = '0;
    return 0;
  endfunction

  function automatic bit ref_reverse(logic [30:0] dev, output logic [45:0] hpa);
    for (int d = 0; d < 4; d++) begin
      if (map[d].enable && map[d].channel == dev[30] && dev[29:22] >= map[d].first
          && dev[29:22] < map[d].first + map[d].size) begin
        hpa = {24'(dev[29:22] - map[d].first + map[d].base), dev[21:0]};
        return 1;
      end
    end
    hpa = '0;
    return 0;
  endfunction

  task automatic reg_wr(int addr, logic [31:0] data, logic [3:0] strobe = 4'hf);
    @(negedge clk);
    reg_write.valid = 1;
    reg_write.addr = 10'(addr >> 2);
    reg_write.data = data;
    reg_write.strobe = strobe;
    @(negedge clk);
    reg_write.valid = 0;
  endtask

  task automatic reg_rd(int addr, output logic [31:0] data);
    @(negedge clk);
    reg_read_addr = 10'(addr >> 2);
    #0.1;
    data = reg_read_data;
  endtask

  task automatic program_decoder(int d, bit en, int base, int size, bit ch, int first);
    int a;
    a = 'h100 + 'h40 * HOST + 'h10 * d;
    reg_wr(a, {en, 7'b0, 24'(base)});
    reg_wr(a + 4, 32'(size));
    reg_wr(a + 8, {16'b0, 8'(first), 7'b0, ch});
  endtask

  task automatic commit_now();
    @(negedge clk);
    commit_request = 1;
    @(negedge clk);
    commit_request = 0;
    while (!committed) @(negedge clk);
  endtask

  // TAG BOOKKEEPING
  typedef enum { EXP_DRS, EXP_NXM, EXP_CMP } expect_e;
  expect_e expect_kind [int];
  logic [1:0] expect_grant [int];
  logic [45:0] tag_hpa [int];
  kind_e tag_kind [int];
  logic [1:0][255:0] write_data [int];
  int done_count = 0;
  int errors_seen = 0;
  int unsupported_sent = 0;

  function automatic logic [255:0] read_pattern(logic [15:0] tag, bit beat);
    return {8{16'(tag), 15'(beat), 1'b1}};
  endfunction

  // PIPELINE MODEL
  typedef struct packed {
    logic [3:0] slot;
    logic [15:0] tag;
    kind_e kind;
    logic has_entry;
  } pipe_t;

  pipe_t c3_q, c4_q;
  logic c3_v = 0, c4_v = 0;
  int park_percent = 25;
  bit force_park [int];                   // tags that C2 always parks
  int wait_percent = 10;
  int retry_percent = 5;

  typedef struct {
    logic [3:0] slot;
    int due;
  } release_job_t;
  release_job_t release_jobs [$];

  typedef struct {
    logic [15:0] tag;
    int due;
    int beat;
  } drs_job_t;
  drs_job_t drs_jobs [$];
  typedef struct {
    logic [2:0] slot;
    logic [15:0] tag;
  } write_job_t;
  write_job_t write_jobs [$];
  int cycle = 0;
  int hold_drs_tag = -1;

  // The decoder registers the region, so a request reaching C2 now was decoded
  // against the region of two edges back.
  region_t region_d1 = '0;
  region_t region_d2 = '0;
  region_t region_d3 = '0;
  int first_cycle_decodes = 0;            // decoded as the region rose
  int last_cycle_decodes = 0;             // decoded as the region fell

  always @(posedge clk) begin
    cycle <= cycle + 1;
    region_d1 <= region;
    region_d2 <= region_d1;
    region_d3 <= region_d2;
    c2_event <= '0;
    c4_event <= '0;
    c3_v <= 0;
    // C2 decision
    if (c2_req.valid) begin
      logic [30:0] dev;
      bit mapped;
      mapped = ref_decode(tag_hpa[c2_req.tag], dev);
      // A released request keeps its entry's line, so it is never unmapped or
      // steered, and only its bank and set bits come from the decode.
      check(c2_req.mapped == (mapped || c2_req.has_entry), "c2 mapped");
      if (mapped && !c2_req.has_entry) check(c2_req.src_addr == dev, $sformatf("c2 src_addr %h != %h", c2_req.src_addr, dev));
      if (c2_req.has_entry) check(c2_req.src_addr[10:0] == tag_hpa[c2_req.tag][10:0], "released bank and set bits");
      check(c2_req.kind == tag_kind[c2_req.tag], "c2 kind");
      if (region_d1.redirect && !region_d2.redirect)
        first_cycle_decodes++;
      if (!region_d1.redirect && region_d2.redirect)
        last_cycle_decodes++;
      if (region_d2.redirect && mapped && !c2_req.has_entry && dev[30] == region_d2.src_channel && dev[29:0] >= region_d2.src_base
          && dev[29:0] < region_d2.src_base + region_d2.lines) begin
        logic [29:0] off;
        off = dev[29:0] - region_d2.src_base;
        check(c2_req.in_region, "in_region");
        check(c2_req.offset == 23'(off), "offset");
        // In a move's first cycle the destination is not formed yet; C2 sends every
        // line to the source then.
        if (region_d3.redirect)
          check(c2_req.dst_addr == {!region_d2.src_channel, 30'(region_d2.dst_base + off)}, "dst_addr");
      end else begin
        check(!c2_req.in_region, "not in_region");
      end
      if (!c2_req.mapped) begin
        c2_event <= '{result: C2_UNMAPPED, slot: c2_req.slot};
      end else if (force_park.exists(c2_req.tag) || ($urandom_range(99) < park_percent)) begin
        c2_event <= '{result: C2_PARK, slot: c2_req.slot};
      end else begin
        c2_event <= '{result: C2_PASS, slot: c2_req.slot};
        c3_v <= 1;
        c3_q <= '{slot: c2_req.slot, tag: c2_req.tag, kind: c2_req.kind, has_entry: c2_req.has_entry};
      end
    end
    c4_v <= c3_v;
    c4_q <= c3_q;
    // C4 decision
    if (c4_v) begin
      c4_event.slot <= c4_q.slot;
      c4_event.tag <= c4_q.tag;
      if (c4_q.kind == KIND_CLEAN_EVICT) begin
        c4_event.result <= C4_DONE;
      end else if (!c4_q.has_entry && $urandom_range(99) < wait_percent) begin
        c4_event.result <= C4_WAIT_ENTRY;
        release_jobs.push_back('{slot: c4_q.slot, due: cycle + 5 + $urandom_range(20)});
      end else if ($urandom_range(99) < retry_percent) begin
        c4_event.result <= C4_RETRY;
      end else begin
        c4_event.result <= C4_COMMIT;
        case (c4_q.kind)
          KIND_RD_OWN: c4_event.grant <= META_ANY;
          KIND_RD_SHARED: c4_event.grant <= META_SHARED;
          default: c4_event.grant <= META_INVALID;
        endcase
        if (c4_q.slot[3]) write_jobs.push_back('{slot: c4_q.slot[2:0], tag: c4_q.tag});
        else drs_jobs.push_back('{tag: c4_q.tag, due: cycle + 4 + $urandom_range(10), beat: 0});
      end
    end
    // Releases, one a cycle
    release_entry <= '0;
    if (release_jobs.size() > 0 && release_jobs[0].due <= cycle) begin
      release_entry.valid <= 1;
      release_entry.slot <= release_jobs[0].slot;
      release_entry.entry <= ENTRY_BITS'(release_jobs[0].slot);
      release_entry.bi_shared <= 4'b0101;
      void'(release_jobs.pop_front());
    end
  end

  // RELEASE CHECK
  always @(posedge clk) begin
    if (release_entry.valid) begin
      logic [3:0] s;
      s = release_entry.slot;
      #0.1;
      check(c1_req.valid && c1_req.has_entry && c1_req.slot == s && c1_req.bi_shared == 4'b0101,
            "release goes to C1 next");
    end
  end

  // CROSSBAR MODEL
  logic [15:0] accept_queue [$];
  bit pending_accept = 0;
  always @(posedge clk) begin
    accept_valid <= 0;
    if (accept_queue.size() > 0) begin
      if (accept_queue.size() > 1 && $urandom_range(1)) begin
        accept_valid <= 2'b11;
        accept_tag[0] <= accept_queue.pop_front();
        accept_tag[1] <= accept_queue.pop_front();
      end else begin
        accept_valid <= 2'b01 << $urandom_range(1);
        accept_tag[0] <= accept_queue[0];
        accept_tag[1] <= accept_queue.pop_front();
      end
    end
    if (lb_read_valid) begin
      write_job_t j;
      j = write_jobs[0];
      check(lb_read_data == write_data[j.tag], $sformatf("line buffer data tag %h", j.tag));
      void'(write_jobs.pop_front());
      accept_queue.push_back(j.tag);
    end
  end

  always @(negedge clk) begin
    lb_read_valid = 0;
    if (write_jobs.size() > 0 && !pending_accept) begin
      lb_read_valid = 1;
      lb_read_slot = write_jobs[0].slot;
    end
  end

  // DRS SOURCE
  always @(posedge clk) begin
    if (drs_in.valid && drs_in_ready) begin
      if (drs_in.last) void'(drs_jobs.pop_front());
      else drs_jobs[0].beat = 1;
    end
  end
  always @(negedge clk) begin
    drs_in = '0;
    if (drs_jobs.size() > 0 && drs_jobs[0].due <= cycle && int'(drs_jobs[0].tag) != hold_drs_tag) begin
      drs_in.valid = 1;
      drs_in.tag = {3'(HOST), drs_jobs[0].tag};
      drs_in.data = read_pattern(drs_jobs[0].tag, 1'(drs_jobs[0].beat));
      drs_in.last = 1'(drs_jobs[0].beat);
      drs_in.error = 0;
    end
  end

  // HOST RESPONSE CHECKS
  bit drs_second = 0;
  logic [15:0] drs_first_tag;
  int drs_last_cycle [int];
  int ack_cycle [int];
  int accept_cycle [int];
  always @(posedge clk) begin
    if (protocol_error) errors_seen++;
    for (int ch = 0; ch < 2; ch++) begin
      if (accept_valid[ch]) accept_cycle[accept_tag[ch]] = cycle;
    end
    if (ndr_valid && ndr_ready) begin
      if (ndr_opcode == NDR_BI_CONFLICT_ACK) begin
        ack_cycle[ndr_tag] = cycle;
      end else begin
        check(ndr_opcode == NDR_CMP, "ndr opcode");
        check(expect_kind.exists(ndr_tag) && expect_kind[ndr_tag] == EXP_CMP, $sformatf("unexpected Cmp tag %h", ndr_tag));
        if (tag_kind.exists(ndr_tag) && tag_kind[ndr_tag] inside {KIND_WRITE, KIND_WRITE_BACK}) begin
          logic [30:0] dev;
          if (ref_decode(tag_hpa[ndr_tag], dev))
            check(accept_cycle.exists(ndr_tag) && cycle > accept_cycle[ndr_tag], "write Cmp after the channel's accept");
        end
        accept_cycle.delete(ndr_tag);
        expect_kind.delete(ndr_tag);
        done_count++;
      end
    end
    if (drs_valid && drs_ready) begin
      check(expect_kind.exists(drs_tag), $sformatf("unexpected DRS tag %h", drs_tag));
      if (drs_second) check(drs_tag == drs_first_tag, "DRS beats of a line together");
      check(drs_last == drs_second, "DRS last on the second beat");
      if (expect_kind.exists(drs_tag) && expect_kind[drs_tag] == EXP_NXM) begin
        check(drs_opcode == DRS_MEM_DATA_NXM && drs_poison && drs_data == '0 && drs_meta_value == 0, "NXM beat");
      end else if (expect_kind.exists(drs_tag)) begin
        check(drs_opcode == DRS_MEM_DATA && !drs_poison, "MemData beat");
        check(drs_data == read_pattern(drs_tag, drs_second), "DRS data");
        check(drs_meta_value == expect_grant[drs_tag], "DRS meta");
      end
      drs_first_tag = drs_tag;
      if (drs_last) begin
        drs_last_cycle[drs_tag] = cycle;
        expect_kind.delete(drs_tag);
        done_count++;
      end
      drs_second = !drs_last;
    end
  end

  // NO UNKNOWN CONTROL AFTER RESET
  int unknown_cycles = 0;
  always @(posedge clk) begin
    if (!rst && $isunknown({req_ready, rwd_ready, ndr_valid, drs_valid, bisnp_valid, birsp_ready, drs_in_ready,
                            bisnp_in_ready, c1_req.valid, c2_req.valid, commit_due, committed, commit_boundary,
                            protocol_error, birsp_out.valid})) begin
      unknown_cycles++;
    end
  end

  // COMMIT BOUNDARY MONITOR
  bit rwd_half = 0;
  int boundaries = 0;
  always @(posedge clk) begin
    if (commit_boundary) begin
      boundaries++;
      check(!req_ready && !rwd_ready, "readies low at the boundary");
      check(!rwd_half, "no boundary inside a RwD line");
    end
    if (rwd_valid && rwd_ready) begin
      if (!rwd_half) rwd_half = !rwd_last && !(rwd_opcode == RWD_BI_CONFLICT);
      else rwd_half = 0;
    end
  end

  // PICKS OF ONE WATCHED TAG
  int watch_tag = -1;
  int watch_last = -1;
  int watch_gap = 0;                      // longest time between two C1 picks
  logic [3:0] watch_slot;
  int other_tag = -1;                     // a second watched tag, never a queue head
  int other_last = -1;
  int other_gap = 0;

  always @(posedge clk) begin
    if (c1_req.valid && (int'(c1_req.tag) == watch_tag)) begin
      if ((watch_last >= 0) && (cycle - watch_last > watch_gap)) watch_gap = cycle - watch_last;
      watch_last = cycle;
      watch_slot = c1_req.slot;
    end
    if (c1_req.valid && (int'(c1_req.tag) == other_tag)) begin
      if ((other_last >= 0) && (cycle - other_last > other_gap)) other_gap = cycle - other_last;
      other_last = cycle;
    end
  end

  // HOST DRIVERS
  int next_tag = 1;
  int outstanding_reads = 0;

  function automatic logic [45:0] random_hpa();
    int pick;
    pick = $urandom_range(9);
    if (pick == 0) return {24'h300, 22'($urandom)};            // unmapped
    else if (pick < 6) return {24'h100 + 24'($urandom_range(1)), 22'($urandom)};
    else return {24'h200, 22'($urandom_range(15) + 22'h1000)};
  endfunction

  task automatic send_req(logic [3:0] op, logic [2:0] snp, logic [1:0] mv, logic [45:0] hpa, output int tag);
    tag = next_tag++;
    tag_hpa[tag] = hpa;
    @(negedge clk);
    req_valid = 1;
    req_opcode = op;
    req_snp_type = snp;
    req_meta_field = 0;
    req_meta_value = mv;
    req_tag = 16'(tag);
    req_addr = hpa;
    @(posedge clk);
    while (!req_ready) @(posedge clk);
    @(negedge clk);
    req_valid = 0;
  endtask

  // The second beat of a line follows the first in the next cycle, as the hosts must send it.
  task automatic send_line(logic [3:0] op, logic [1:0] mf, logic [1:0] mv, logic [45:0] hpa, bit two,
                           output int tag);
    tag = next_tag++;
    tag_hpa[tag] = hpa;
    write_data[tag][0] = {8{32'($urandom)}};
    write_data[tag][1] = {8{32'($urandom)}};
    @(negedge clk);
    rwd_valid = 1;
    rwd_opcode = op;
    rwd_meta_field = mf;
    rwd_meta_value = mv;
    rwd_tag = 16'(tag);
    rwd_addr = hpa;
    rwd_data = write_data[tag][0];
    rwd_last = !two;
    @(posedge clk);
    while (!rwd_ready) @(posedge clk);
    if (two) begin
      @(negedge clk);
      rwd_opcode = 4'hx;
      rwd_tag = 16'hxxxx;
      rwd_data = write_data[tag][1];
      rwd_last = 1;
      @(posedge clk);
      check(rwd_ready, "RwD ready stays high for the second beat");
      while (!rwd_ready) @(posedge clk);
    end
    @(negedge clk);
    rwd_valid = 0;
  endtask

  // Reads of lines in the moving region, one a cycle while Req is ready
  task automatic stream_region_reads(int count);
    @(negedge clk);
    for (int i = 0; i < count; i++) begin
      int tag;
      tag = next_tag++;
      tag_hpa[tag] = {24'h100, 22'h100800 + 22'(i * 'h1a3)};
      tag_kind[tag] = KIND_RD_OWN;
      expect_grant[tag] = 2;
      expect_kind[tag] = EXP_DRS;
      req_valid = 1;
      req_opcode = REQ_MEM_RD;
      req_snp_type = SNP_INV;
      req_meta_field = 0;
      req_meta_value = META_ANY;
      req_tag = 16'(tag);
      req_addr = tag_hpa[tag];
      @(posedge clk);
      while (!req_ready) @(posedge clk);
      @(negedge clk);
    end
    req_valid = 0;
  endtask

  task automatic random_read();
    int tag;
    int kind;
    logic [45:0] hpa;
    logic [30:0] dev;
    kind = $urandom_range(4);
    hpa = random_hpa();
    tag = next_tag;
    case (kind)
      0: begin tag_kind[tag] = KIND_RD_CUR; expect_grant[tag] = 0; end
      1: begin tag_kind[tag] = KIND_RD_SHARED; expect_grant[tag] = 3; end
      2: begin tag_kind[tag] = KIND_RD_OWN; expect_grant[tag] = 2; end
      3: begin tag_kind[tag] = KIND_CLEAN_EVICT; end
      default: begin tag_kind[tag] = KIND_RD_SHARED; expect_grant[tag] = 3; end
    endcase
    if (kind == 3) expect_kind[tag] = EXP_CMP;
    else if (ref_decode(hpa, dev)) expect_kind[tag] = EXP_DRS;
    else expect_kind[tag] = EXP_NXM;
    case (kind)
      0: send_req(REQ_MEM_RD, SNP_CUR, 0, hpa, tag);
      1: send_req(REQ_MEM_RD, SNP_DATA, 0, hpa, tag);
      2: send_req(REQ_MEM_RD, SNP_INV, META_ANY, hpa, tag);
      3: send_req(REQ_MEM_CLN_EVCT, 0, 0, hpa, tag);
      default: send_req(REQ_MEM_RD_DATA, 0, 0, hpa, tag);
    endcase
  endtask

  task automatic random_write();
    int tag;
    int kind;
    logic [45:0] hpa;
    kind = $urandom_range(2);
    hpa = random_hpa();
    tag = next_tag;
    expect_kind[tag] = EXP_CMP;
    tag_kind[tag] = (kind == 0) ? KIND_WRITE : KIND_WRITE_BACK;
    case (kind)
      0: send_line(RWD_MEM_WR, META_FIELD_NOOP, 0, hpa, 1, tag);
      1: send_line(RWD_MEM_WR, META_FIELD_STATE, META_INVALID, hpa, 1, tag);
      default: send_line(RWD_MEM_WR, META_FIELD_STATE, META_SHARED, hpa, 1, tag);
    endcase
  endtask

  // BISNP CHECKS
  int snoops_sent = 0;
  int snoops_seen = 0;
  logic [45:0] snoop_expect [int];
  int answer_expect [int];
  always @(posedge clk) begin
    if (bisnp_valid && bisnp_ready) begin
      snoops_seen++;
      check(snoop_expect.exists(bisnp_bitag), "BISnp bitag known");
      check(bisnp_addr == snoop_expect[bisnp_bitag], $sformatf("BISnp addr %h != %h", bisnp_addr, snoop_expect[bisnp_bitag]));
      check(bisnp_opcode == BISNP_INV, "BISnp opcode");
      snoop_expect.delete(bisnp_bitag);
    end
    if (birsp_out.valid) begin
      if (answer_expect.exists(birsp_out.bitag)) begin
        check(birsp_out.opcode == BIRSP_I, "synthesized BIRspI");
        answer_expect.delete(birsp_out.bitag);
      end else begin
        check(birsp_out.opcode == BIRSP_S && birsp_out.bitag[11:8] == 4'ha, "pin BIRsp passed through");
        snoops_seen++;
      end
    end
  end

  task automatic send_snoop(logic [30:0] dev, int entry);
    logic [45:0] hpa;
    @(negedge clk);
    bisnp_in.valid = 1;
    bisnp_in.opcode = BISNP_INV;
    bisnp_in.entry = ENTRY_BITS'(entry);
    bisnp_in.addr = dev;
    @(posedge clk);
    while (!bisnp_in_ready) @(posedge clk);
    @(negedge clk);
    bisnp_in.valid = 0;
  endtask

  logic [31:0] word;
  int tag;
  bit random_ready = 0;

  always @(negedge clk) begin
    if (random_ready) begin
      ndr_ready = $urandom_range(3) != 0;
      drs_ready = $urandom_range(3) != 0;
      bisnp_ready = $urandom_range(3) != 0;
    end
  end

  initial begin
    map[0] = '{1, 'h100, 2, 0, 'h10};
    map[1] = '{1, 'h200, 1, 1, 'h05};
    map[2] = '{0, 0, 0, 0, 0};
    map[3] = '{1, 'h100, 8, 1, 'h80};      // shadowed by decoder 0 for 0x100-0x101
    repeat (4) @(posedge clk);
    rst = 0;
    repeat (3) @(posedge clk);
    check(!req_ready && !rwd_ready && !birsp_ready, "readies low before enable");

    // Decoders, register access and the first commit
    for (int d = 0; d < 4; d++) program_decoder(d, map[d].enable, map[d].base, map[d].size, map[d].channel, map[d].first);
    reg_rd('h200 + 'h40 * HOST, word);
    check(word == 0, "active disabled before commit");
    reg_rd('h100 + 'h40 * HOST + 'h30 + 0, word);
    check(word == {1'b1, 7'b0, 24'h100}, "shadow word 0 readback");
    reg_rd('h100 + 'h40 * HOST + 'h10 + 8, word);
    check(word == {16'b0, 8'h05, 7'b0, 1'b1}, "shadow word 2 readback");
    reg_rd('h100 + 'h40 * ((HOST + 1) % 4), word);
    check(word == 0, "other host reads zero");
    reg_wr('h100 + 'h40 * HOST + 'h20 + 4, 32'h0000_0155, 4'b0001);
    reg_rd('h100 + 'h40 * HOST + 'h20 + 4, word);
    check(word == 32'h55, "strobed size write");
    program_decoder(2, 0, 0, 0, 0, 0);
    enable = 1;
    commit_now();
    reg_rd('h200 + 'h40 * HOST + 'h10, word);
    check(word == {1'b1, 7'b0, 24'h200}, "active after commit");
    check(boundaries == 1, "one boundary for the commit");

    // One read of each kind, a write and unsupported opcodes
    park_percent = 0;
    wait_percent = 0;
    random_read();
    random_read();
    random_write();
    tag = next_tag;
    expect_kind[tag] = EXP_CMP;
    unsupported_sent++;
    send_req(4'b1111, 0, 0, 46'h123, tag);
    tag = next_tag;
    expect_kind[tag] = EXP_CMP;
    unsupported_sent++;
    send_line(4'b0111, 0, 0, 46'h456, 1, tag);
    tag = next_tag;
    expect_kind[tag] = EXP_CMP;
    unsupported_sent++;
    send_req(REQ_MEM_RD, 3'b111, 0, 46'h123, tag);
    repeat (60) @(posedge clk);
    check(expect_kind.size() == 0, $sformatf("directed requests complete (%0d left)", expect_kind.size()));
    check(errors_seen == unsupported_sent, $sformatf("protocol errors %0d of %0d", errors_seen, unsupported_sent));

    // QUEUE HEAD FIRST
    // Two reads stay parked while reads and writes keep new requests waiting, so
    // parked retries come every fourth cycle and alternate. Once a bank reports
    // one of them as its queue's head, the port sends it in every retry loop.
    begin
      int tag_a;
      int tag_b;
      int gap_plain;
      logic [30:0] dev;
      for (int i = 0; i < 2; i++) begin
        tag = next_tag;
        tag_kind[tag] = KIND_RD_CUR;
        expect_grant[tag] = 0;
        expect_kind[tag] = EXP_DRS;
        force_park[tag] = 1;
        if (i == 0) tag_a = tag;
        else tag_b = tag;
        send_req(REQ_MEM_RD, SNP_CUR, 0, {24'h100, 22'(16 + i)}, tag);
      end
      check(ref_decode({24'h100, 22'd16}, dev), "parked reads are mapped");
      watch_tag = tag_a;
      other_tag = tag_b;
      fork
        begin
          for (int i = 0; i < 60; i++) begin
            while (expect_kind.size() > 12) @(posedge clk);
            random_read();
          end
        end
        begin
          for (int i = 0; i < 60; i++) begin
            while (expect_kind.size() > 12) @(posedge clk);
            random_write();
          end
        end
        begin
          repeat (20) @(posedge clk);
          watch_gap = 0;
          repeat (100) @(posedge clk);
          gap_plain = watch_gap;
          queue_heads = 16'(1) << watch_slot;
          repeat (4) @(posedge clk);
          watch_gap = 0;
          other_gap = 0;
          other_last = -1;
          repeat (100) @(posedge clk);
          $display("ok   parked read sent every %0d cycles at most, %0d while it heads a queue", gap_plain, watch_gap);
          check(watch_gap <= 6, $sformatf("queue head sent every %0d cycles", watch_gap));
          // The other parked read still gets the round-robin retry every fourth cycle.
          check((other_last >= 0) && (other_gap <= 12),
              $sformatf("parked read beside a queue head sent every %0d cycles (last in cycle %0d)", other_gap, other_last));
          check(gap_plain > 6, $sformatf("parked read without a head already sent every %0d cycles", gap_plain));
          queue_heads = '0;
        end
      join
      watch_tag = -1;
      other_tag = -1;
      force_park.delete();
      repeat (100) @(posedge clk);
      check(expect_kind.size() == 0, $sformatf("head-first requests complete (%0d left)", expect_kind.size()));
    end

    // Random traffic with parking, entries and retries, and two commits
    park_percent = 25;
    wait_percent = 10;
    random_ready = 1;
    fork
      begin
        for (int i = 0; i < 300; i++) begin
          while (expect_kind.size() > 12) @(posedge clk);
          random_read();
        end
      end
      begin
        for (int i = 0; i < 200; i++) begin
          while (expect_kind.size() > 12) @(posedge clk);
          random_write();
        end
      end
      begin
        repeat (200) @(posedge clk);
        commit_now();
        repeat (200) @(posedge clk);
        commit_now();
      end
    join
    repeat (300) @(posedge clk);
    random_ready = 0;
    @(negedge clk);
    ndr_ready = 1;
    drs_ready = 1;
    bisnp_ready = 1;
    repeat (50) @(posedge clk);
    check(expect_kind.size() == 0, $sformatf("random requests complete (%0d left)", expect_kind.size()));
    check(boundaries == 3, $sformatf("boundaries %0d", boundaries));

    // BIConflict waits for the DRS of a committed read of its line
    park_percent = 0;
    wait_percent = 0;
    retry_percent = 0;
    begin
      int read_tag;
      int conflict_tag;
      logic [45:0] hpa;
      hpa = {24'h100, 22'h3333};
      read_tag = next_tag;
      tag_kind[read_tag] = KIND_RD_SHARED;
      expect_grant[read_tag] = 3;
      expect_kind[read_tag] = EXP_DRS;
      hold_drs_tag = read_tag;
      send_req(REQ_MEM_RD, SNP_DATA, 0, hpa, read_tag);
      repeat (10) @(posedge clk);
      conflict_tag = next_tag;
      send_line(RWD_BI_CONFLICT, 0, 0, hpa, 0, conflict_tag);
      // A conflict for another line is answered at once
      send_line(RWD_BI_CONFLICT, 0, 0, hpa + 1, 0, tag);
      repeat (20) @(posedge clk);
      check(ack_cycle.exists(tag), "conflict without a read is acknowledged");
      check(!ack_cycle.exists(conflict_tag), "conflict waits for the DRS");
      hold_drs_tag = -1;
      repeat (30) @(posedge clk);
      check(ack_cycle.exists(conflict_tag) && drs_last_cycle.exists(read_tag)
            && ack_cycle[conflict_tag] > drs_last_cycle[read_tag], "BIConflictAck after the last DRS beat");
    end

    // BISnp through the reverse decode, and synthesized answers
    ndr_ready = 1;
    begin
      logic [30:0] dev;
      logic [45:0] hpa;
      // More snoops than entries, so an entry is used again once its snoop has left.
      for (int i = 0; i < 20; i++) begin
        int entry;
        entry = i % TRACKER_ENTRIES;
        while (snoop_expect.exists(entry) || answer_expect.exists(entry)) @(posedge clk);
        hpa = random_hpa();
        if (ref_decode(hpa, dev)) begin
          void'(ref_reverse(dev, hpa));
          snoop_expect[entry] = hpa;
        end else begin
          dev = {1'b0, 8'hf0, 22'(i)};
          answer_expect[entry] = 1;
        end
        snoops_sent++;
        fork
          send_snoop(dev, entry);
          if (i % 3 == 0) begin
            @(negedge clk);
            birsp_valid = 1;
            birsp_opcode = BIRSP_S;
            birsp_bitag = 12'ha00 + 12'(i);
            @(posedge clk);
            while (!birsp_ready) @(posedge clk);
            @(negedge clk);
            birsp_valid = 0;
          end
        join
      end
      repeat (20) @(posedge clk);
      check(snoop_expect.size() == 0 && answer_expect.size() == 0, "every BISnp sent or answered");
    end

    // Forward decode into the destination and the reverse mapping back
    begin
      logic [45:0] hpa;
      logic [30:0] dev;
      // The region rises under a stream of reads of it, so one read is decoded in
      // the move's first cycle, before the decoder has seen the region.
      fork
        stream_region_reads(6);
        begin
          repeat (3) @(negedge clk);
          region.redirect = 1;
          region.src_channel = 0;
          region.src_base = {8'h10, 22'h100800};
          region.dst_base = {8'h42, 22'h000000} | 30'(region.src_base[10:0]);
          region.lines = 23'h1000;
        end
      join
      for (int i = 0; i < 10; i++) begin
        random_read();
      end
      for (int i = 0; i < 10; i++) begin
        tag = next_tag;
        hpa = {24'h100, 22'h100800 + 22'(i * 'h1a3)};
        tag_kind[tag] = KIND_RD_OWN;
        expect_grant[tag] = 2;
        expect_kind[tag] = EXP_DRS;
        send_req(REQ_MEM_RD, SNP_INV, META_ANY, hpa, tag);
      end
      repeat (60) @(posedge clk);
      check(expect_kind.size() == 0, "region reads complete");
      check(first_cycle_decodes > 0, "a read decoded in the move's first cycle");
      // The destination line of offset 0x42 maps back to the source HPA
      hpa = {24'h100, 22'h100800 + 22'h42};
      dev = {1'b1, 30'(region.dst_base + 30'h42)};
      snoop_expect[TRACKER_ENTRIES - 1] = hpa;
      send_snoop(dev, TRACKER_ENTRIES - 1);
      repeat (10) @(posedge clk);
      check(snoop_expect.size() == 0, "un-redirected BISnp");
      // After a commit the destination is no longer mapped back
      commit_now();
      answer_expect[TRACKER_ENTRIES - 2] = 1;
      send_snoop(dev, TRACKER_ENTRIES - 2);
      repeat (10) @(posedge clk);
      check(answer_expect.size() == 0, "no un-redirect after commit");
      // A read decoded in the cycle after the redirect falls still sees the region.
      fork
        stream_region_reads(6);
        begin
          repeat (3) @(negedge clk);
          region.redirect = 0;
        end
      join
      repeat (60) @(posedge clk);
      check(expect_kind.size() == 0, "reads at the redirect's end complete");
      check(last_cycle_decodes > 0, "a read decoded in the cycle after the redirect fell");
    end

    // Streaming: RwD lines back to back and a commit under continuous traffic
    park_percent = 0;
    wait_percent = 0;
    retry_percent = 0;
    ndr_ready = 1;
    drs_ready = 1;
    begin
      int beats;
      int start;
      int line_tags [$];
      int boundaries_before;
      beats = 0;
      boundaries_before = boundaries;
      for (int i = 0; i < 200; i++) begin
        tag = next_tag++;
        tag_hpa[tag] = {24'h100, 22'(i * 64)};
        tag_kind[tag] = KIND_WRITE;
        expect_kind[tag] = EXP_CMP;
        write_data[tag][0] = {8{32'($urandom)}};
        write_data[tag][1] = {8{32'($urandom)}};
        line_tags.push_back(tag);
      end
      fork
        begin
          repeat (100) @(posedge clk);
          commit_now();
        end
      join_none
      @(negedge clk);
      start = cycle;
      while (line_tags.size() > 0) begin
        bit second;
        second = 0;
        rwd_valid = 1;
        rwd_opcode = RWD_MEM_WR;
        rwd_meta_field = META_FIELD_NOOP;
        rwd_tag = 16'(line_tags[0]);
        rwd_addr = tag_hpa[line_tags[0]];
        rwd_data = write_data[line_tags[0]][0];
        rwd_last = 0;
        forever begin
          @(posedge clk);
          if (rwd_ready) begin
            beats++;
            if (second) break;
            second = 1;
          end
          @(negedge clk);
          rwd_data = write_data[line_tags[0]][second];
          rwd_last = second;
        end
        void'(line_tags.pop_front());
        @(negedge clk);
      end
      rwd_valid = 0;
      $display("stream of writes: %0d beats in %0d cycles", beats, cycle - start);
      check(beats * 100 >= (cycle - start) * 95, "one host streams writes at about a beat a cycle");
      repeat (100) @(posedge clk);
      check(expect_kind.size() == 0, "streamed writes complete");
      check(boundaries == boundaries_before + 1, "commit reached under continuous writes");
    end

    // READIES IN RESET
    // The reset input asserts between two edges, as the synchronized reset does,
    // and every ready output falls before the next edge.
    repeat (4) @(posedge clk);
    check(req_ready && rwd_ready && birsp_ready, "readies high while idle");
    @(negedge clk);
    #0.2;
    rst = 1;
    #0.1;
    check(!req_ready && !rwd_ready && !birsp_ready, "readies low from the assertion of reset");
    repeat (3) @(posedge clk);
    #0.1;
    check(!req_ready && !rwd_ready && !birsp_ready, "readies low during reset");

    check(unknown_cycles == 0, $sformatf("control outputs known after reset (%0d cycles unknown)", unknown_cycles));
    $display("reloc_host_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("reloc_host_tb failed");
    $finish;
  end

  initial begin
    #200us;
    $error("reloc_host_tb: watchdog");
    $finish;
  end

endmodule
