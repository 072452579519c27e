// Unit test of the directory, with the testbench in place of the tracker.
`timescale 1ns/1ps
module reloc_directory_tb;
  import reloc_pkg::*;

  logic clk = 0;
  logic rst = 1;
  always #0.5 clk = ~clk;

  c2_req_t host_c2 [HOSTS];
  c2_req_t copy_c2;
  logic [REQUESTERS-1:0] dir_ok;
  logic [READ_SLOTS+WRITE_SLOTS-1:0] queue_heads [HOSTS];
  logic [REQUESTERS-1:0] pass;
  logic [REQUESTERS-1:0] queue_hold;
  logic [DEV_BITS-1:0] steered_addr [REQUESTERS];
  logic [1:0] reserved [REQUESTERS];
  alloc_req_t alloc_req [BANKS];
  alloc_rsp_t alloc_rsp [BANKS];
  logic free_valid [BANKS];
  logic [ENTRY_BITS-1:0] free_entry [BANKS];
  c4_event_t c4_event [REQUESTERS];
  issue_t issue [BANKS];
  logic init_done;
  logic [63:0] inject_mask = '0;
  logic inject_armed = 0;
  logic inject_macro = 0;
  logic inject_done;
  logic retire_clear_valid = 0;
  logic [13:0] retire_clear_where = '0;
  logic corrected, uncorrected;
  logic [13:0] err_where;

  reloc_directory dut (.*, .scan_en(1'b0));

  c2_req_t c2_all [REQUESTERS];
  logic park [REQUESTERS];                // refused for issue-queue room
  logic match_park [REQUESTERS];          // parked by a tracker match
  logic grant_enable = 1;
  int next_entry = 1;
  int errors = 0;
  int cycle = 0;
  int corrected_count = 0;
  int uncorrected_count = 0;
  int inject_count = 0;

  always_comb begin
    for (int r = 0; r < HOSTS; r++) c2_all[r] = host_c2[r];
    c2_all[COPY_ID] = copy_c2;
  end

  // TRACKER STAND-IN
  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      steered_addr[r] = c2_all[r].src_addr;
      pass[r] = c2_all[r].valid && dir_ok[r] && !park[r] && !match_park[r];
      queue_hold[r] = !pass[r] && (c2_all[r].has_entry || !match_park[r]);
      reserved[r] = (pass[r] && !c2_all[r].has_entry) ? entries_needed(c2_all[r].kind) : 2'd0;
    end
    for (int b = 0; b < BANKS; b++) begin
      alloc_rsp[b].grant = alloc_req[b].valid && grant_enable;
      alloc_rsp[b].entry = ENTRY_BITS'(next_entry + b);
      alloc_rsp[b].victim_entry = ENTRY_BITS'(next_entry + b + 16);
    end
  end

  // MONITORS
  alloc_req_t seen_alloc [REQUESTERS];
  issue_t seen_issue [REQUESTERS];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (corrected) corrected_count <= corrected_count + 1;
    if (uncorrected) uncorrected_count <= uncorrected_count + 1;
    if (inject_done) inject_count <= inject_count + 1;
    for (int b = 0; b < BANKS; b++) begin
      if (alloc_req[b].valid) seen_alloc[alloc_req[b].requester] <= alloc_req[b];
      if (issue[b].valid) seen_issue[issue[b].source] <= issue[b];
    end
  end
  task automatic fail(string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [DEV_BITS-1:0] line_addr(int tag, int set, int bank);
    return {20'(tag), 8'(set), 3'(bank)};
  endfunction

  function automatic c2_req_t make_req(kind_e kind, logic [DEV_BITS-1:0] addr, int slot,
                                        bit has_entry = 0, int entry = 0, logic [3:0] bi_shared = 0,
                                        bit keep_shared = 0);
    c2_req_t q;
    q = '0;
    q.valid = 1;
    q.kind = kind;
    q.keep_shared = keep_shared;
    q.slot = SLOT_BITS'(slot);
    q.tag = 16'(16'h100 + slot);
    q.has_entry = has_entry;
    q.entry = ENTRY_BITS'(entry);
    q.bi_shared = bi_shared;
    q.mapped = 1;
    q.src_addr = addr;
    q.offset = OFFSET_BITS'(addr[6:0]);
    return q;
  endfunction

  // Waits up to six cycles for the bank to read for a requester.
  task automatic wait_read(int r, string what);
    int guard;
    guard = 0;
    #0.2;
    while (!dir_ok[r] && guard < 6) begin
      @(negedge clk);
      #0.2;
      guard++;
    end
    if (!dir_ok[r]) fail(what);
  endtask

  task automatic drive(int r, c2_req_t q);
    if (r == COPY_ID) copy_c2 = q;
    else host_c2[r] = q;
  endtask

  // Presents a request at C2 until the directory takes it, then waits for its C4 event.
  task automatic send(int r, c2_req_t q, output c4_event_t ev);
    int guard;
    guard = 0;
    seen_alloc[r] = '0;
    seen_issue[r] = '0;
    @(negedge clk);
    drive(r, q);
    forever begin
      #0.2;
      if (pass[r]) break;
      guard++;
      if (guard > 20) begin
        fail($sformatf("requester %0d never passed", r));
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    q.valid = 0;
    drive(r, q);
    guard = 0;
    forever begin
      @(posedge clk);
      #0.1;
      if (c4_event[r].result != C4_NONE) break;
      guard++;
      if (guard > 10) begin
        fail($sformatf("requester %0d got no C4 event", r));
        break;
      end
    end
    ev = c4_event[r];
    // C5 write and the bank's idle cycle
    repeat (2) @(posedge clk);
  endtask

  function automatic dir_entry_t way_of(int bank, int set, int way);
    logic [63:0] word;
    logic [31:0] code;
    // Only banks 0 and 3 are looked into.
    if (bank == 0) word = way < 2 ? dut.g_bank[0].u_bank.g_macro[0].u_macro.u_ram.mem[set]
                                  : dut.g_bank[0].u_bank.g_macro[1].u_macro.u_ram.mem[set];
    else word = way < 2 ? dut.g_bank[3].u_bank.g_macro[0].u_macro.u_ram.mem[set]
                        : dut.g_bank[3].u_bank.g_macro[1].u_macro.u_ram.mem[set];
    code = word[32 * (way % 2) +: 32];
    return code[25:0];
  endfunction

  task automatic expect_event(c4_event_t ev, c4_result_e result, logic [1:0] grant, string what);
    if (ev.result != result) fail($sformatf("%s: result %0d, expected %0d", what, ev.result, result));
    else if (result == C4_COMMIT && ev.grant != grant)
      fail($sformatf("%s: grant %0d, expected %0d", what, ev.grant, grant));
    else $display("ok   %s", what);
  endtask

  task automatic expect_way(int bank, int set, int way, int tag, logic [3:0] presence,
                            logic [1:0] state, string what);
    dir_entry_t e;
    e = way_of(bank, set, way);
    if (e.state != state || e.presence != presence || (state != STATE_INVALID && e.tag != 20'(tag)))
      fail($sformatf("%s: way %0d holds tag %h presence %b state %0d", what, way, e.tag,
                     e.presence, e.state));
    else $display("ok   %s", what);
  endtask

  // Finds the way that holds a tag.
  function automatic int find_way(int bank, int set, int tag);
    for (int w = 0; w < WAYS; w++) begin
      dir_entry_t e;
      e = way_of(bank, set, w);
      if (e.state != STATE_INVALID && e.tag == 20'(tag)) return w;
    end
    return -1;
  endfunction

  c4_event_t ev;
  int w;
  int start_cycle;

  initial begin
    for (int r = 0; r < HOSTS; r++) host_c2[r] = '0;
    copy_c2 = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      park[r] = 0;
      match_park[r] = 0;
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 0;
    start_cycle = cycle;

    // INITIALIZATION
    wait (init_done);
    $display("init_done after %0d cycles", cycle - start_cycle);
    if (cycle - start_cycle < 256 || cycle - start_cycle > 258) fail("init length");
    if (dut.g_bank[5].u_bank.g_macro[1].u_macro.u_ram.mem[255] !== 64'b0) fail("init word");
    if (dir_ok != 0) fail("dir_ok without requests");

    // OWN READ MISS, SHARED READ OF AN EXCLUSIVE LINE, RE-EXECUTION
    send(0, make_req(KIND_RD_OWN, line_addr(5, 7, 0), 1), ev);
    expect_event(ev, C4_COMMIT, META_ANY, "own read miss commits exclusive");
    if (seen_issue[0].valid !== 1 || seen_issue[0].write !== 0 || seen_issue[0].line != line_addr(5, 7, 0))
      fail("own read issue");
    expect_way(0, 7, 0, 5, 4'b0001, STATE_EXCLUSIVE, "way 0 exclusive at host 0");

    send(1, make_req(KIND_RD_SHARED, line_addr(5, 7, 0), 2), ev);
    expect_event(ev, C4_WAIT_ENTRY, 0, "shared read of an exclusive line waits");
    if (seen_alloc[1].snoop != 4'b0001 || seen_alloc[1].snoop_op != BISNP_DATA || seen_alloc[1].evict)
      fail($sformatf("shared read snoop %b op %0d", seen_alloc[1].snoop, seen_alloc[1].snoop_op));
    if (ev.entry != ENTRY_BITS'(next_entry)) fail("wait entry index");
    expect_way(0, 7, 0, 5, 4'b0001, STATE_PENDING, "way 0 pending");

    send(0, make_req(KIND_WRITE_BACK, line_addr(5, 7, 0), 9, 0, 0, 0, 1), ev);
    expect_event(ev, C4_COMMIT, 0, "holder write-back (shared) to a pending way commits");
    if (!seen_issue[0].write) fail("write-back issue");
    expect_way(0, 7, 0, 5, 4'b0001, STATE_PENDING, "pending way keeps a shared write-back holder");

    send(1, make_req(KIND_RD_SHARED, line_addr(5, 7, 0), 2, 1, 1, 4'b0001), ev);
    expect_event(ev, C4_COMMIT, META_SHARED, "re-executed shared read commits shared");
    expect_way(0, 7, 0, 5, 4'b0011, STATE_SHARED, "way 0 shared by hosts 0 and 1");

    // WRITE OF A SHARED LINE
    send(2, make_req(KIND_WRITE, line_addr(5, 7, 0), 8), ev);
    expect_event(ev, C4_WAIT_ENTRY, 0, "write of a shared line waits");
    if (seen_alloc[2].snoop != 4'b0011 || seen_alloc[2].snoop_op != BISNP_INV) fail("write snoop");
    send(2, make_req(KIND_WRITE, line_addr(5, 7, 0), 8, 1, 3), ev);
    expect_event(ev, C4_COMMIT, 0, "re-executed write commits");
    if (!seen_issue[2].write || seen_issue[2].slot != 4'd8) fail("write issue");
    expect_way(0, 7, 0, 0, 4'b0000, STATE_INVALID, "way 0 invalid after the write");

    // SHARED READ MISS, CLEAN EVICT, CURRENT READ
    send(3, make_req(KIND_RD_SHARED, line_addr(6, 7, 0), 3), ev);
    expect_event(ev, C4_COMMIT, META_SHARED, "shared read miss commits shared");
    send(3, make_req(KIND_CLEAN_EVICT, line_addr(6, 7, 0), 3), ev);
    expect_event(ev, C4_DONE, 0, "clean evict is done");
    if (seen_issue[3].valid) fail("clean evict was issued");
    w = find_way(0, 7, 6);
    if (w != -1) fail("clean evict left the line");
    send(3, make_req(KIND_RD_CUR, line_addr(6, 7, 0), 3), ev);
    expect_event(ev, C4_COMMIT, META_INVALID, "current read commits invalid");
    if (find_way(0, 7, 6) != -1) fail("current read allocated");

    // FULL SET AND EVICTION
    for (int t = 0; t < 4; t++) begin
      send(0, make_req(KIND_RD_OWN, line_addr(16 + t, 9, 0), 1), ev);
      expect_event(ev, C4_COMMIT, META_ANY, $sformatf("fill way %0d", t));
    end
    send(1, make_req(KIND_RD_SHARED, line_addr(32, 9, 0), 2), ev);
    expect_event(ev, C4_WAIT_ENTRY, 0, "miss in a full set evicts");
    if (!seen_alloc[1].evict || seen_alloc[1].victim_snoop != 4'b0001 || seen_alloc[1].snoop != 0)
      fail("eviction request");
    if (seen_alloc[1].victim_addr[10:0] != 11'(9 << 3)) fail("victim address");
    w = find_way(0, 9, 32);
    if (w == -1) fail("new line not in the set");
    else expect_way(0, 9, w, 32, 4'b0000, STATE_PENDING, "new line pending");
    $display("     victim tag %0d", seen_alloc[1].victim_addr[30:11]);
    send(1, make_req(KIND_RD_SHARED, line_addr(32, 9, 0), 2, 1, 1, 4'b0000), ev);
    expect_event(ev, C4_COMMIT, META_SHARED, "re-executed eviction read commits");
    expect_way(0, 9, w, 32, 4'b0010, STATE_SHARED, "new line shared at host 1");
    send(2, make_req(KIND_RD_OWN, line_addr(33, 9, 0), 2), ev);
    expect_event(ev, C4_WAIT_ENTRY, 0, "second eviction");
    $display("     victim tag %0d", seen_alloc[2].victim_addr[30:11]);

    // NO ENTRY LEFT
    grant_enable = 0;
    send(3, make_req(KIND_RD_OWN, line_addr(34, 9, 0), 2), ev);
    expect_event(ev, C4_RETRY, 0, "no tracker entry retries");
    if (find_way(0, 9, 34) != -1) fail("retry wrote the directory");
    grant_enable = 1;

    // SINGLE-BIT ERROR
    inject_mask = 64'h1 << 40;
    inject_macro = 0;
    inject_armed = 1;
    send(0, make_req(KIND_RD_OWN, line_addr(40, 11, 0), 1), ev);
    @(negedge clk);
    inject_armed = 0;
    if (inject_count != 1) fail("inject_done");
    send(0, make_req(KIND_RD_OWN, line_addr(41, 11, 0), 1), ev);
    expect_event(ev, C4_COMMIT, META_ANY, "read through a single-bit error");
    if (corrected_count != 1) fail($sformatf("corrected count %0d", corrected_count));

    // DOUBLE-BIT ERROR AND A MISS IN THE RETIRED SET
    inject_mask = 64'h3;
    inject_armed = 1;
    send(0, make_req(KIND_RD_OWN, line_addr(50, 12, 0), 1), ev);
    @(negedge clk);
    inject_armed = 0;
    send(1, make_req(KIND_RD_SHARED, line_addr(51, 12, 0), 2), ev);
    expect_event(ev, C4_RETRY, 0, "a host request that needs an entry retries on a double-bit error");
    send(1, make_req(KIND_RD_SHARED, line_addr(51, 12, 0), 2), ev);
    expect_event(ev, C4_WAIT_ENTRY, 0, "miss in a set with a double-bit error snoops all hosts");
    if (seen_alloc[1].snoop != 4'b1111 || seen_alloc[1].snoop_op != BISNP_INV) fail("retired-set snoop");
    if (uncorrected_count != 1) fail("uncorrected count");
    if (err_where != {2'd0, 1'b0, 8'd12, 3'd0}) fail($sformatf("err_where %h", err_where));
    expect_way(0, 12, 0, 0, 4'b1111, STATE_INVALID, "way 0 retired");
    send(2, make_req(KIND_WRITE, line_addr(52, 12, 0), 9), ev);
    expect_event(ev, C4_WAIT_ENTRY, 0, "write miss in a retired set snoops");
    send(3, make_req(KIND_WRITE_BACK, line_addr(53, 12, 0), 9), ev);
    expect_event(ev, C4_COMMIT, 0, "write-back miss in a retired set commits");
    send(3, make_req(KIND_RD_OWN, line_addr(55, 12, 0), 4), ev);
    expect_event(ev, C4_WAIT_ENTRY, 0, "own read miss in a retired set snoops");
    expect_way(0, 12, 0, 0, 4'b1111, STATE_INVALID, "retired way is not allocated");
    if (find_way(0, 12, 55) == -1) fail("own read miss took no way");

    // RETIRE CLEAR
    @(negedge clk);
    retire_clear_valid = 1;
    retire_clear_where = {2'd0, 1'b0, 8'd12, 3'd0};
    @(negedge clk);
    retire_clear_valid = 0;
    repeat (6) @(posedge clk);
    expect_way(0, 12, 0, 0, 4'b0000, STATE_INVALID, "retire clear frees way 0");
    send(2, make_req(KIND_WRITE, line_addr(54, 12, 0), 9), ev);
    expect_event(ev, C4_COMMIT, 0, "write miss after the retire clear commits");

    // COPY OF AN OWNED LINE
    send(0, make_req(KIND_RD_OWN, line_addr(60, 20, 3), 1), ev);
    send(4, make_req(KIND_COPY, line_addr(60, 20, 3), 0), ev);
    expect_event(ev, C4_WAIT_ENTRY, 0, "copy of an owned line waits");
    if (seen_alloc[4].snoop != 4'b0001 || seen_alloc[4].requester != 3'(COPY_ID)) fail("copy snoop");
    send(4, make_req(KIND_COPY, line_addr(60, 20, 3), 0, 1, 7), ev);
    expect_event(ev, C4_COMMIT, 0, "re-executed copy commits");
    if (seen_issue[4].write || seen_issue[4].source != 3'd4) fail("copy issue");
    if (find_way(3, 20, 60) != -1) fail("copy left the line valid");

    // OWN READ OF A SHARED LINE, WRITE-BACK AND CLEAN EVICT
    send(0, make_req(KIND_RD_SHARED, line_addr(80, 21, 3), 1), ev);
    send(1, make_req(KIND_RD_SHARED, line_addr(80, 21, 3), 2), ev);
    expect_event(ev, C4_COMMIT, META_SHARED, "second sharer commits");
    send(2, make_req(KIND_RD_OWN, line_addr(80, 21, 3), 3), ev);
    expect_event(ev, C4_WAIT_ENTRY, 0, "own read of a shared line waits");
    if (seen_alloc[2].snoop != 4'b0011 || seen_alloc[2].snoop_op != BISNP_INV) fail("own read snoop");
    send(2, make_req(KIND_RD_OWN, line_addr(80, 21, 3), 3, 1, 4), ev);
    expect_event(ev, C4_COMMIT, META_ANY, "re-executed own read commits exclusive");
    expect_way(3, 21, find_way(3, 21, 80), 80, 4'b0100, STATE_EXCLUSIVE, "host 2 exclusive");
    send(2, make_req(KIND_WRITE_BACK, line_addr(80, 21, 3), 12), ev);
    expect_event(ev, C4_COMMIT, 0, "exclusive holder write-back commits");
    if (find_way(3, 21, 80) != -1) fail("write-back (invalid) left the line");
    send(0, make_req(KIND_RD_SHARED, line_addr(81, 21, 3), 1), ev);
    send(1, make_req(KIND_RD_SHARED, line_addr(81, 21, 3), 2), ev);
    send(0, make_req(KIND_CLEAN_EVICT, line_addr(81, 21, 3), 1), ev);
    expect_event(ev, C4_DONE, 0, "clean evict of a sharer");
    expect_way(3, 21, find_way(3, 21, 81), 81, 4'b0010, STATE_SHARED, "sharer bit cleared");
    send(3, make_req(KIND_WRITE_BACK, line_addr(81, 21, 3), 12), ev);
    expect_event(ev, C4_COMMIT, 0, "write-back of a non-holder commits");
    expect_way(3, 21, find_way(3, 21, 81), 81, 4'b0010, STATE_SHARED, "non-holder write-back changes nothing");

    // COPY: unowned line, and a miss in a set with a double-bit error
    send(4, make_req(KIND_COPY, line_addr(90, 22, 3), 5), ev);
    expect_event(ev, C4_COMMIT, 0, "unowned copy commits");
    if (seen_alloc[4].valid) fail("unowned copy allocated");
    inject_mask = 64'h3 << 32;
    inject_macro = 1;
    inject_armed = 1;
    send(0, make_req(KIND_RD_OWN, line_addr(91, 23, 3), 1), ev);
    send(0, make_req(KIND_RD_OWN, line_addr(92, 23, 3), 1), ev);
    @(negedge clk);
    inject_armed = 0;
    begin
      int count_before;
      count_before = uncorrected_count;
      send(4, make_req(KIND_COPY, line_addr(93, 23, 3), 6), ev);
      expect_event(ev, C4_WAIT_ENTRY, 0, "copy miss meeting a double-bit error snoops at once");
      if (seen_alloc[4].snoop != 4'b1111) fail("copy retired-set snoop");
      if (uncorrected_count != count_before + 1) fail("copy error count");
      if (err_where != {2'd3, 1'b0, 8'd23, 3'd3}) fail($sformatf("err_where %h", err_where));
    end

    // ARBITRATION: two requesters in one bank, then the same set back to back
    @(negedge clk);
    host_c2[0] = make_req(KIND_RD_CUR, line_addr(70, 30, 2), 1);
    host_c2[1] = make_req(KIND_RD_CUR, line_addr(71, 31, 2), 1);
    host_c2[2] = make_req(KIND_RD_CUR, line_addr(72, 32, 5), 1);
    #0.2;
    if ($countones(dir_ok) != 2 || !dir_ok[2]) fail($sformatf("dir_ok %b", dir_ok));
    @(negedge clk);
    #0.2;
    if (dir_ok[0] && dir_ok[1]) fail("both winners of bank 2");
    if (!dir_ok[0] && !dir_ok[1]) fail("loser of bank 2 not served next");
    if (dir_ok[2]) fail("bank 5 read its busy set again");
    host_c2[0] = '0;
    host_c2[1] = '0;
    host_c2[2] = '0;
    repeat (6) @(posedge clk);

    // HELD-BACK RELEASED REQUEST: read, parked after the read, kept at the head
    @(negedge clk);
    host_c2[0] = make_req(KIND_RD_CUR, line_addr(80, 50, 6), 2, 1, 3);
    host_c2[1] = make_req(KIND_RD_CUR, line_addr(81, 51, 6), 1);
    park[0] = 1;
    #0.2;
    if (!dir_ok[0] || dir_ok[1]) fail($sformatf("released request not read first: dir_ok %b", dir_ok));
    @(negedge clk);
    host_c2[0] = '0;
    park[0] = 0;
    #0.2;
    if (dir_ok[1]) fail("new request read while a parked released request heads the queue");
    if (queue_heads[0] != 16'h0004) fail($sformatf("queue head of host 0 %h", queue_heads[0]));
    @(negedge clk);
    host_c2[0] = make_req(KIND_RD_CUR, line_addr(82, 52, 6), 5, 1, 4);
    #0.2;
    if (dir_ok[0] || dir_ok[1]) fail($sformatf("read for a slot that is not named: dir_ok %b", dir_ok));
    @(negedge clk);
    host_c2[0] = make_req(KIND_RD_CUR, line_addr(80, 50, 6), 2, 1, 3);
    #0.2;
    if (!pass[0] || dir_ok[1]) fail($sformatf("named slot not read: dir_ok %b", dir_ok));
    @(negedge clk);
    host_c2[0] = '0;
    wait_read(1, "new request not read after the named slot passed");
    if (queue_heads[0] != '0) fail("host 0 kept its place after its pass");
    @(negedge clk);
    host_c2[1] = '0;
    repeat (6) @(posedge clk);

    // HELD-BACK RELEASED REQUEST: refused while its set is in C3
    @(negedge clk);
    host_c2[1] = make_req(KIND_RD_CUR, line_addr(83, 53, 7), 1);
    #0.2;
    if (!pass[1]) fail("new request of bank 7 not read");
    @(negedge clk);
    host_c2[1] = '0;
    host_c2[0] = make_req(KIND_RD_CUR, line_addr(84, 53, 7), 6, 1, 5);
    #0.2;
    if (dir_ok[0]) fail("released request read while its set is in C3");
    @(negedge clk);
    host_c2[0] = '0;
    host_c2[2] = make_req(KIND_RD_CUR, line_addr(85, 54, 7), 1);
    #0.2;
    if (queue_heads[0] != 16'h0040) fail($sformatf("refusal for a busy set not queued: head %h", queue_heads[0]));
    repeat (4) begin
      if (dir_ok[2]) fail("new request read while a refused released request heads the queue");
      @(negedge clk);
      #0.2;
    end
    host_c2[0] = make_req(KIND_RD_CUR, line_addr(84, 53, 7), 6, 1, 5);
    #0.2;
    if (!pass[0] || dir_ok[2]) fail($sformatf("named slot not read after the refusal: dir_ok %b", dir_ok));
    @(negedge clk);
    host_c2[0] = '0;
    wait_read(2, "new request not read after the refused slot passed");
    @(negedge clk);
    host_c2[2] = '0;
    repeat (6) @(posedge clk);

    // SUSTAINED: one request a cycle over the banks
    begin
      int commits;
      commits = 0;
      for (int i = 0; i < 64; i++) begin
        @(negedge clk);
        host_c2[0] = make_req(KIND_RD_CUR, line_addr(100 + i, 40, i % 8), 1);
        #0.2;
        if (!pass[0]) fail("sustained request parked");
      end
      @(negedge clk);
      host_c2[0] = '0;
    end
    repeat (6) @(posedge clk);

    // RETIRE CLEAR WHILE ANOTHER SET OF THE BANK CONTENDS
    // Sets 1 and 2 of bank 3 OR to set 3, which must keep its line.
    send(0, make_req(KIND_RD_OWN, line_addr(110, 1, 3), 1), ev);
    send(0, make_req(KIND_RD_OWN, line_addr(111, 3, 3), 1), ev);
    @(negedge clk);
    retire_clear_valid = 1;
    retire_clear_where = {2'd0, 1'b0, 8'd1, 3'd3};
    @(negedge clk);
    retire_clear_valid = 0;
    host_c2[1] = make_req(KIND_RD_CUR, line_addr(112, 2, 3), 1);
    #0.2;
    if (!dut.g_bank[3].u_bank.retire_taken || dir_ok[1]) fail("clear and request not in the same cycle");
    begin
      int guard;
      guard = 0;
      #0.2;
      while (!pass[1] && guard < 10) begin
        @(negedge clk);
        #0.2;
        guard++;
      end
      if (!pass[1]) fail("request of another set not read after the clear");
    end
    @(negedge clk);
    host_c2[1] = '0;
    repeat (6) @(posedge clk);
    expect_way(3, 1, 0, 0, 4'b0000, STATE_INVALID, "clear under contention writes its own set");
    expect_way(3, 3, 0, 111, 4'b0001, STATE_EXCLUSIVE, "clear under contention leaves the other set");
    expect_way(3, 2, 0, 0, 4'b0000, STATE_INVALID, "contending read allocated nothing");

    // SET WITH ALL FOUR WAYS RETIRED
    // Ways 0 and 1 are flipped by the first write, ways 2 and 3 by the correcting write.
    inject_mask = {32'h3, 32'h3};
    inject_macro = 0;
    inject_armed = 1;
    send(0, make_req(KIND_RD_OWN, line_addr(120, 60, 0), 1), ev);
    @(negedge clk);
    inject_macro = 1;
    send(3, make_req(KIND_WRITE_BACK, line_addr(121, 60, 0), 9), ev);
    @(negedge clk);
    inject_armed = 0;
    send(3, make_req(KIND_WRITE_BACK, line_addr(122, 60, 0), 9), ev);
    for (int v = 0; v < WAYS; v++)
      expect_way(0, 60, v, 0, 4'b1111, STATE_INVALID, $sformatf("way %0d of set 60 retired", v));
    send(1, make_req(KIND_RD_SHARED, line_addr(123, 60, 0), 2), ev);
    expect_event(ev, C4_WAIT_ENTRY, 0, "miss in a fully retired set snoops");
    if (seen_alloc[1].snoop != 4'b1111 || seen_alloc[1].evict) fail("fully retired set snoop");
    send(1, make_req(KIND_RD_SHARED, line_addr(123, 60, 0), 2, 1, 6, 4'b0000), ev);
    expect_event(ev, C4_COMMIT, META_SHARED, "released read of a fully retired set is served");
    send(2, make_req(KIND_RD_OWN, line_addr(124, 60, 0), 3, 1, 7), ev);
    expect_event(ev, C4_COMMIT, META_ANY, "released own read of a fully retired set is served");
    for (int v = 0; v < WAYS; v++)
      expect_way(0, 60, v, 0, 4'b1111, STATE_INVALID, $sformatf("way %0d of set 60 still retired", v));

    // BANK QUEUE: WRITE-BACKS AND NEW REQUESTS REFUSED FOR ROOM
    // Bank 4 is fresh, so its pointer would pick host 0 first.
    repeat (6) @(posedge clk);
    @(negedge clk);
    host_c2[0] = make_req(KIND_RD_CUR, line_addr(130, 80, 4), 1);
    host_c2[1] = make_req(KIND_RD_CUR, line_addr(131, 81, 4), 1);
    host_c2[2] = make_req(KIND_WRITE_BACK, line_addr(132, 82, 4), 9);
    match_park[0] = 1;
    #0.2;
    if (dir_ok != 5'b00100) fail($sformatf("write-back not read ahead of new requests: dir_ok %b", dir_ok));
    @(negedge clk);
    host_c2[2] = '0;
    match_park[0] = 0;
    host_c2[0] = '0;
    host_c2[1] = '0;
    // Host 1 lost the read and holds a place; host 0 was parked by a match and does not.
    #0.2;
    if (queue_heads[1] != 16'h0002 || queue_heads[0] != '0)
      fail($sformatf("after a lost read: heads %h %h", queue_heads[0], queue_heads[1]));
    host_c2[0] = make_req(KIND_RD_CUR, line_addr(130, 80, 4), 1);
    #0.2;
    if (dir_ok[0]) fail("request read while another requester heads the queue");
    @(negedge clk);
    host_c2[0] = '0;
    host_c2[1] = make_req(KIND_RD_CUR, line_addr(131, 81, 4), 1);
    wait_read(1, "host 1 not read at the head");
    @(negedge clk);
    host_c2[1] = '0;
    // Host 0 joined behind host 1 when it was not read.
    #0.2;
    if (queue_heads[0] != 16'h0002) fail($sformatf("host 0 not queued behind host 1: head %h", queue_heads[0]));
    host_c2[0] = make_req(KIND_RD_CUR, line_addr(130, 80, 4), 1);
    wait_read(0, "host 0 not read at the head");
    @(negedge clk);
    host_c2[0] = '0;
    repeat (6) @(posedge clk);

    // A write-back refused after its read keeps a place.
    @(negedge clk);
    host_c2[2] = make_req(KIND_WRITE_BACK, line_addr(133, 83, 4), 9);
    park[2] = 1;
    #0.2;
    if (!dir_ok[2]) fail("write-back not read");
    @(negedge clk);
    host_c2[2] = '0;
    park[2] = 0;
    host_c2[1] = make_req(KIND_RD_CUR, line_addr(134, 84, 4), 1);
    #0.2;
    if (dir_ok[1]) fail("new request read while a refused write-back heads the queue");
    if (queue_heads[2] != 16'h0200) fail($sformatf("queue head of host 2 %h", queue_heads[2]));
    @(negedge clk);
    host_c2[2] = make_req(KIND_WRITE_BACK, line_addr(133, 83, 4), 9);
    #0.2;
    if (!pass[2] || dir_ok[1]) fail($sformatf("named write-back not read: dir_ok %b", dir_ok));
    @(negedge clk);
    host_c2[2] = '0;
    wait_read(1, "new request not read after the write-back passed");
    @(negedge clk);
    host_c2[1] = '0;
    repeat (6) @(posedge clk);

    // A new request refused for room alone keeps a place ahead of a stream.
    @(negedge clk);
    host_c2[3] = make_req(KIND_RD_CUR, line_addr(135, 85, 4), 3);
    park[3] = 1;
    #0.2;
    if (!dir_ok[3]) fail("new request of host 3 not read");
    @(negedge clk);
    host_c2[3] = '0;
    park[3] = 0;
    for (int i = 0; i < 4; i++) begin
      host_c2[1] = make_req(KIND_WRITE, line_addr(140 + i, 86 + i, 4), 8 + i);
      #0.2;
      if (dir_ok[1]) fail("stream write read while a new request refused for room heads the queue");
      @(negedge clk);
    end
    if (queue_heads[3] != 16'h0008) fail($sformatf("queue head of host 3 %h", queue_heads[3]));
    host_c2[3] = make_req(KIND_RD_CUR, line_addr(135, 85, 4), 3);
    #0.2;
    if (!pass[3] || dir_ok[1]) fail($sformatf("named new request not read: dir_ok %b", dir_ok));
    // The stream took its own place behind host 3, with its first write.
    @(negedge clk);
    host_c2[3] = '0;
    #0.2;
    if (queue_heads[1] != 16'h0100) fail($sformatf("stream write not queued behind host 3: head %h", queue_heads[1]));
    host_c2[1] = make_req(KIND_WRITE, line_addr(140, 86, 4), 8);
    wait_read(1, "stream not read after the new request passed");
    @(negedge clk);
    host_c2[1] = '0;
    repeat (6) @(posedge clk);

    // A released request takes over its host's place for a new request, at the tail.
    @(negedge clk);
    host_c2[0] = make_req(KIND_RD_CUR, line_addr(160, 92, 4), 2);
    park[0] = 1;
    #0.2;
    if (!dir_ok[0]) fail("new request of host 0 not read");
    @(negedge clk);
    park[0] = 0;
    host_c2[0] = '0;
    host_c2[1] = make_req(KIND_RD_CUR, line_addr(161, 93, 4), 1);
    #0.2;
    if (dir_ok[1]) fail("new request read while host 0 heads the queue");
    @(negedge clk);
    host_c2[1] = '0;
    host_c2[0] = make_req(KIND_RD_CUR, line_addr(162, 94, 4), 5, 1, 8);
    #0.2;
    if (dir_ok[0]) fail("released request read for a slot that is not named");
    @(negedge clk);
    host_c2[0] = '0;
    #0.2;
    if (queue_heads[0] != '0 || queue_heads[1] != 16'h0002)
      fail($sformatf("released request did not move host 0 behind host 1: heads %h %h", queue_heads[0], queue_heads[1]));
    host_c2[1] = make_req(KIND_RD_CUR, line_addr(161, 93, 4), 1);
    wait_read(1, "host 1 not read at the head");
    @(negedge clk);
    host_c2[1] = '0;
    #0.2;
    if (queue_heads[0] != 16'h0020) fail($sformatf("released slot does not head the queue: head %h", queue_heads[0]));
    host_c2[0] = make_req(KIND_RD_CUR, line_addr(162, 94, 4), 5, 1, 8);
    wait_read(0, "released request not read at the head");
    @(negedge clk);
    host_c2[0] = '0;
    repeat (6) @(posedge clk);

    // A head parked by a match gives its place up, as does a head seen unmapped.
    for (int way_out = 0; way_out < 2; way_out++) begin
      @(negedge clk);
      host_c2[3] = make_req(KIND_RD_CUR, line_addr(150, 90, 4), 3);
      park[3] = 1;
      #0.2;
      if (!dir_ok[3]) fail("new request of host 3 not read");
      @(negedge clk);
      park[3] = 0;
      if (way_out == 0) match_park[3] = 1;
      else host_c2[3].mapped = 0;
      #0.2;
      if (queue_heads[3] != 16'h0008) fail($sformatf("queue head of host 3 %h", queue_heads[3]));
      @(negedge clk);
      host_c2[3] = '0;
      match_park[3] = 0;
      host_c2[1] = make_req(KIND_RD_CUR, line_addr(151, 91, 4), 1);
      wait_read(1, way_out == 0 ? "place kept after a match" : "place kept after an unmapped try");
      if (queue_heads[3] != '0) fail("host 3 still heads the queue");
      @(negedge clk);
      host_c2[1] = '0;
      repeat (6) @(posedge clk);
    end

    repeat (10) @(posedge clk);
    $display("reloc_directory_tb: %0d failed", errors);
    if (errors != 0)
      $error("reloc_directory_tb failed");
    $finish;
  end

  initial begin
    #20us;
    $error("reloc_directory_tb: watchdog");
    $finish;
  end

endmodule
