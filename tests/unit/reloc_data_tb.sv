// Unit test of the copy engine, crossbar and media ports against models of the pipeline, hosts and channels.
`timescale 1ns/1ps
module reloc_data_tb;
  import reloc_pkg::*;

  logic clk = 0;
  logic rst = 1;
  logic enable = 0;
  always #0.5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int passed = 0;
  int failed = 0;
  task automatic check(bit ok, string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0d: %s", cycle, what);
    end
  endtask

  // DEVICES UNDER TEST
  logic move_start = 0;
  logic move_src_channel = 0;
  logic [LINE_BITS-1:0] move_src_base = '0;
  logic [LINE_BITS-1:0] move_dst_base = '0;
  logic [OFFSET_BITS-1:0] move_lines = '0;
  logic [HOSTS-1:0] commit_arm = '0;
  region_t region;
  window_t window;
  logic [1:0] move_state;
  logic move_done;
  logic [HOSTS-1:0] commit_request;
  logic [HOSTS-1:0] committed = '0;
  c2_req_t copy_c2;
  logic pass = 0;
  c2_event_t c2_event = '0;
  c4_event_t c4_event = '0;
  release_t release_entry = '0;
  media_rsp_t copy_rsp;
  logic copy_rsp_ready;
  media_beat_t copy_beat [CHANNELS];
  logic copy_beat_ready [CHANNELS];
  logic [CHANNELS-1:0] copy_accept_valid;
  logic [TAG_BITS-1:0] copy_accept_tag [CHANNELS];

  issue_t issue [BANKS];
  logic queue_room [BANKS][CHANNELS];
  logic lb_read_valid [HOSTS];
  logic [2:0] lb_read_slot [HOSTS];
  logic [2*BEAT_BITS-1:0] lb_read_data [HOSTS];
  media_beat_t xbar_beat [CHANNELS];
  logic xbar_beat_ready [CHANNELS];
  media_rsp_t media_rsp [CHANNELS];
  logic media_rsp_ready [CHANNELS];
  media_rsp_t drs [HOSTS];
  logic drs_ready [HOSTS];
  logic [1:0] media_errors;

  logic accept_valid [CHANNELS];
  logic [MEDIA_TAG_BITS-1:0] accept_tag [CHANNELS];
  logic req_valid [CHANNELS];
  logic req_ready [CHANNELS];
  logic req_write [CHANNELS];
  logic [LINE_BITS-1:0] req_addr [CHANNELS];
  logic [MEDIA_TAG_BITS-1:0] req_tag [CHANNELS];
  logic [BEAT_BITS-1:0] req_data [CHANNELS];
  logic req_last [CHANNELS];
  logic rsp_valid [CHANNELS];
  logic rsp_ready [CHANNELS];
  logic rsp_write [CHANNELS];
  logic [MEDIA_TAG_BITS-1:0] rsp_tag [CHANNELS];
  logic [BEAT_BITS-1:0] rsp_data [CHANNELS];
  logic rsp_last [CHANNELS];
  logic rsp_error [CHANNELS];

  reloc_copy_engine u_copy_engine (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .move_start(move_start), .move_src_channel(move_src_channel), .move_src_base(move_src_base),
    .move_dst_base(move_dst_base), .move_lines(move_lines), .commit_arm(commit_arm),
    .region(region), .window(window), .move_state(move_state), .move_done(move_done),
    .commit_request(commit_request), .committed(committed),
    .copy_c2(copy_c2), .pass(pass), .c2_event(c2_event), .c4_event(c4_event),
    .release_entry(release_entry), .rsp(copy_rsp), .rsp_ready(copy_rsp_ready),
    .beat(copy_beat), .beat_ready(copy_beat_ready),
    .accept_valid(copy_accept_valid), .accept_tag(copy_accept_tag)
  );

  reloc_xbar u_xbar (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .issue(issue), .queue_room(queue_room),
    .lb_read_valid(lb_read_valid), .lb_read_slot(lb_read_slot), .lb_read_data(lb_read_data),
    .beat(xbar_beat), .beat_ready(xbar_beat_ready),
    .media_rsp(media_rsp), .media_rsp_ready(media_rsp_ready), .drs(drs), .drs_ready(drs_ready),
    .copy_rsp(copy_rsp), .copy_rsp_ready(copy_rsp_ready), .media_errors(media_errors)
  );

  for (genvar j = 0; j < CHANNELS; j++) begin : g_media
    reloc_media_port #(.CHANNEL(j)) u_media (
      .clk(clk), .rst(rst), .scan_en(1'b0), .enable(enable),
      .beat_in(xbar_beat[j]), .beat_in_ready(xbar_beat_ready[j]),
      .copy_in(copy_beat[j]), .copy_in_ready(copy_beat_ready[j]),
      .rsp_out(media_rsp[j]), .rsp_out_ready(media_rsp_ready[j]),
      .accept_valid(accept_valid[j]), .accept_tag(accept_tag[j]),
      .req_valid(req_valid[j]), .req_ready(req_ready[j]), .req_write(req_write[j]),
      .req_addr(req_addr[j]), .req_tag(req_tag[j]), .req_data(req_data[j]), .req_last(req_last[j]),
      .rsp_valid(rsp_valid[j]), .rsp_ready(rsp_ready[j]), .rsp_write(rsp_write[j]),
      .rsp_tag(rsp_tag[j]), .rsp_data(rsp_data[j]), .rsp_last(rsp_last[j]), .rsp_error(rsp_error[j])
    );

    assign copy_accept_valid[j] = accept_valid[j] && (accept_tag[j][MEDIA_TAG_BITS-1 -: 3] == 3'(COPY_ID));
    assign copy_accept_tag[j] = accept_tag[j][TAG_BITS-1:0];
  end

  // SETTINGS OF A PHASE
  int pass_pct;
  int owned_pct;
  int media_ready_pct;
  int response_gap_pct;
  int drs_ready_pct;
  int host_pct;
  int host_pass_pct;
  int host_requests;
  int error_pct;
  bit writes_only;
  int only_host;                          // the host of every new request, or -1

  // MEDIA MODEL
  // Lines that were never written hold a pattern of their address.
  function automatic logic [511:0] pattern(bit channel, logic [LINE_BITS-1:0] line);
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[i*32 +: 32] = {channel, line, 1'b0} ^ (32'h9e3779b9 * (i + 1));
    return value;
  endfunction

  typedef struct {
    logic write;
    logic [MEDIA_TAG_BITS-1:0] tag;
    logic [BEAT_BITS-1:0] data;
    logic last;
    logic error;
    int due;
  } response_t;

  logic [511:0] memory [CHANNELS][logic [LINE_BITS-1:0]];
  response_t responses [CHANNELS][$];
  bit response_taken [CHANNELS];
  bit write_open [CHANNELS];
  logic [MEDIA_TAG_BITS-1:0] write_tag [CHANNELS];
  logic [LINE_BITS-1:0] write_line [CHANNELS];
  logic [BEAT_BITS-1:0] write_first [CHANNELS];
  int expected_errors = 0;
  int error_pulses = 0;
  int copy_writes = 0;
  int media_beats = 0;

  function automatic logic [511:0] media_line(int channel, logic [LINE_BITS-1:0] line);
    if (memory[channel].exists(line))
      return memory[channel][line];
    return pattern(channel[0], line);
  endfunction

  // HOST MODEL
  logic [BEAT_BITS-1:0] line_buffer [HOSTS][8][2];
  bit slot_busy [HOSTS][8];
  bit slot_read [HOSTS][8];               // the line has left the line buffer
  logic [TAG_BITS-1:0] slot_tag [HOSTS][8];
  logic [511:0] read_expect [HOSTS][logic [TAG_BITS-1:0]];
  logic [511:0] written [CHANNELS][logic [LINE_BITS-1:0]];
  bit drs_open [HOSTS];
  logic [TAG_BITS-1:0] drs_tag [HOSTS];
  int reads_issued = 0;
  int reads_done = 0;
  int writes_issued = 0;
  int writes_done = 0;
  int line_reads = 0;

  always_comb begin
    for (int h = 0; h < HOSTS; h++)
      lb_read_data[h] = {line_buffer[h][lb_read_slot[h]][1], line_buffer[h][lb_read_slot[h]][0]};
  end

  // PIPELINE MODEL
  // One request a bank passes C2 a cycle while its queue has room, and reaches
  // C4 two cycles later, as in the directory pipeline.
  typedef struct {
    bit valid;
    bit copy;
    bit write;
    int host;
    int slot;
    logic [TAG_BITS-1:0] tag;
    bit channel;
    logic [LINE_BITS-1:0] line;
    logic [STAGING_BITS-1:0] staging;
    logic [WINDOW_BITS-1:0] window;
    bit has_entry;
  } request_t;

  typedef struct {
    int due;
    logic [WINDOW_BITS-1:0] window;
    int entry;
  } held_line_t;

  request_t c3 [BANKS];
  request_t c4 [BANKS];
  request_t waiting [BANKS][$];
  held_line_t held_lines [$];
  int next_entry = 0;
  int entries_used = 0;                   // held by copy lines until they pass C4 again
  bit c2_valid_last = 0;
  bit c2_pass_last = 0;

  // MOVE MODEL
  logic [LINE_BITS-1:0] dst_base;
  int commit_due [HOSTS] = '{default: -1};
  int last_committed = -1;
  int done_pulses = 0;
  int redirect_drop = -1;
  int move_started = -1;
  int move_finished = -1;

  // STIMULUS AND MODELS, DRIVEN ON THE FALLING EDGE
  always @(negedge clk) begin
    if (!rst && enable) begin

      // commit answers
      committed = '0;
      for (int h = 0; h < HOSTS; h++) begin
        if (commit_request[h])
          commit_due[h] = cycle + 3 + $urandom_range(0, 20);
        if (commit_due[h] == cycle) begin
          committed[h] = 1'b1;
          commit_due[h] = -1;
          last_committed = cycle;
        end
      end

      // C4
      c4_event = '0;
      for (int b = 0; b < BANKS; b++) begin
        issue[b] = '0;
        if (c4[b].valid && c4[b].copy && !c4[b].has_entry && entries_used < TRACKER_ENTRIES
            && $urandom_range(0, 99) < owned_pct) begin
          held_line_t held;
          c4_event.result = C4_WAIT_ENTRY;
          c4_event.tag = TAG_BITS'(c4[b].staging);
          c4_event.window = c4[b].window;
          held.due = cycle + $urandom_range(5, 60);
          held.window = c4[b].window;
          held.entry = next_entry;
          next_entry = (next_entry + 1) % TRACKER_ENTRIES;
          held_lines.push_back(held);
          entries_used++;
        end else if (c4[b].valid) begin
          if (c4[b].copy && c4[b].has_entry)
            entries_used--;
          if (c4[b].copy) begin
            c4_event.result = C4_COMMIT;
            c4_event.tag = TAG_BITS'(c4[b].staging);
          end
          issue[b].valid = 1'b1;
          issue[b].channel = c4[b].channel;
          issue[b].write = c4[b].write;
          issue[b].line = c4[b].line;
          issue[b].source = c4[b].copy ? 3'(COPY_ID) : 3'(c4[b].host);
          issue[b].slot = {c4[b].write, 3'(c4[b].slot)};
          issue[b].tag = c4[b].copy ? TAG_BITS'(c4[b].staging) : c4[b].tag;
        end
        c4[b] = c3[b];
        c3[b].valid = 0;
      end

      // released copy lines
      release_entry = '0;
      for (int i = 0; i < held_lines.size() && !release_entry.valid; i++) begin
        if (held_lines[i].due <= cycle) begin
          release_entry.valid = 1'b1;
          release_entry.window = held_lines[i].window;
          release_entry.entry = ENTRY_BITS'(held_lines[i].entry);
          held_lines.delete(i);
        end
      end

      c2_event = '0;
      if (c2_valid_last)
        c2_event.result = c2_pass_last ? C2_PASS : C2_PARK;

      // new host requests, outside the region
      for (int n = 0; n < host_requests; n++) begin
        if ($urandom_range(0, 99) < host_pct) begin
          request_t r;
          int b;
          r.valid = 1;
          r.copy = 0;
          r.has_entry = 0;
          r.host = (only_host >= 0) ? only_host : $urandom_range(0, HOSTS - 1);
          r.channel = $urandom_range(0, 1);
          b = $urandom_range(0, BANKS - 1);
          r.line = {4'h3, 3'(r.host), 20'($urandom_range(0, 63)), 3'(b)};
          r.write = writes_only || $urandom_range(0, 1);
          r.slot = -1;
          if (r.write) begin
            for (int s = 0; s < 8; s++) begin
              if (!slot_busy[r.host][s] && r.slot < 0)
                r.slot = s;
            end
            if (r.slot >= 0) begin
              slot_busy[r.host][r.slot] = 1;
              slot_read[r.host][r.slot] = 0;
              r.tag = 16'h8000 | 16'(r.slot);
              slot_tag[r.host][r.slot] = r.tag;
              line_buffer[r.host][r.slot][0] = {8{$urandom()}};
              line_buffer[r.host][r.slot][1] = {8{$urandom()}};
              waiting[b].push_back(r);
            end
          end else begin
            r.tag = 16'($urandom_range(0, 16'h7fff));
            if (!read_expect[r.host].exists(r.tag)) begin
              read_expect[r.host][r.tag] = '0;
              waiting[b].push_back(r);
            end
          end
        end
      end

      // C2: the copy engine and one host request a bank
      pass = 0;
      begin
        int copy_bank;
        copy_bank = copy_c2.src_addr[2:0];
        if (copy_c2.valid && queue_room[copy_bank][copy_c2.src_addr[DEV_BITS-1]]
            && $urandom_range(0, 99) < pass_pct) begin
          pass = 1;
          c3[copy_bank].valid = 1;
          c3[copy_bank].copy = 1;
          c3[copy_bank].write = 0;
          c3[copy_bank].channel = copy_c2.src_addr[DEV_BITS-1];
          c3[copy_bank].line = copy_c2.src_addr[LINE_BITS-1:0];
          c3[copy_bank].staging = copy_c2.tag[STAGING_BITS-1:0];
          c3[copy_bank].window = copy_c2.offset[WINDOW_BITS-1:0];
          c3[copy_bank].has_entry = copy_c2.has_entry;
          check(copy_c2.kind == KIND_COPY && copy_c2.mapped && copy_c2.in_region, "copy request fields");
          check(copy_c2.src_addr == {region.src_channel, 30'(region.src_base + copy_c2.offset)}, "copy source address");
          check(copy_c2.dst_addr == {!region.src_channel, 30'(dst_base + copy_c2.offset)}, "copy destination address");
          check(copy_c2.offset >= window.watermark && copy_c2.offset < window.watermark + WINDOW_LINES,
                "copy line inside the window");
          check(copy_c2.has_entry || copy_c2.offset == window.issue, "new copy line at the issue pointer");
        end
        c2_valid_last = copy_c2.valid;
        c2_pass_last = pass;
        for (int b = 0; b < BANKS; b++) begin
          if (!(pass && b == copy_bank) && waiting[b].size() > 0) begin
            request_t r;
            r = waiting[b][0];
            if (queue_room[b][r.channel] && $urandom_range(0, 99) < host_pass_pct) begin
              c3[b] = r;
              void'(waiting[b].pop_front());
              if (r.write) begin
                written[r.channel][r.line] = {line_buffer[r.host][r.slot][1], line_buffer[r.host][r.slot][0]};
                writes_issued++;
              end else begin
                // An if, not a conditional: reading a missing key would add it.
                if (written[r.channel].exists(r.line))
                  read_expect[r.host][r.tag] = written[r.channel][r.line];
                else
                  read_expect[r.host][r.tag] = pattern(r.channel, r.line);
                reads_issued++;
              end
            end
          end
        end
      end

      // channel readies and responses
      for (int j = 0; j < CHANNELS; j++) begin
        req_ready[j] = $urandom_range(0, 99) < media_ready_pct;
        if (response_taken[j]) begin
          rsp_valid[j] = 0;
          response_taken[j] = 0;
        end
        if (!rsp_valid[j] && responses[j].size() > 0 && responses[j][0].due <= cycle
            && $urandom_range(0, 99) >= response_gap_pct) begin
          rsp_valid[j] = 1;
          rsp_write[j] = responses[j][0].write;
          rsp_tag[j] = responses[j][0].tag;
          rsp_data[j] = responses[j][0].data;
          rsp_last[j] = responses[j][0].last;
          rsp_error[j] = responses[j][0].error;
          void'(responses[j].pop_front());
        end
      end
      for (int h = 0; h < HOSTS; h++)
        drs_ready[h] = $urandom_range(0, 99) < drs_ready_pct;

      // Transfers are read once the inputs above have settled, before the rising edge.
      #0.1;

      for (int j = 0; j < CHANNELS; j++) begin
        if (req_valid[j] && req_ready[j]) begin
          media_beats++;
          if (write_open[j]) begin
            response_t r;
            check(req_write[j] && req_last[j] && req_tag[j] == write_tag[j] && req_addr[j] == write_line[j],
                  "the two beats of a write stay together");
            memory[j][write_line[j]] = {req_data[j], write_first[j]};
            write_open[j] = 0;
            r.write = 1;
            r.tag = write_tag[j];
            r.data = '0;
            r.last = 1;
            r.error = $urandom_range(0, 99) < error_pct;
            r.due = cycle + $urandom_range(3, 30);
            if (r.error)
              expected_errors++;
            responses[j].push_back(r);
            if (write_tag[j][MEDIA_TAG_BITS-1 -: 3] == 3'(COPY_ID))
              copy_writes++;
          end else if (req_write[j]) begin
            check(!req_last[j], "a write's first beat is not last");
            if (req_tag[j][MEDIA_TAG_BITS-1 -: 3] == 3'(COPY_ID))
              check(req_tag[j][TAG_BITS-1:STAGING_BITS] == '0, "copy write tag");
            write_open[j] = 1;
            write_tag[j] = req_tag[j];
            write_line[j] = req_addr[j];
            write_first[j] = req_data[j];
          end else begin
            response_t first;
            response_t second;
            logic [511:0] line;
            check(req_last[j], "a read is one beat");
            line = media_line(j, req_addr[j]);
            first.write = 0;
            first.tag = req_tag[j];
            first.data = line[255:0];
            first.last = 0;
            first.error = $urandom_range(0, 99) < error_pct;
            first.due = cycle + $urandom_range(5, 40);
            second = first;
            second.data = line[511:256];
            second.last = 1;
            second.error = $urandom_range(0, 99) < error_pct;
            if (first.error || second.error)
              expected_errors++;
            responses[j].push_back(first);
            responses[j].push_back(second);
          end
        end
        if (rsp_valid[j] && rsp_ready[j])
          response_taken[j] = 1;
        if (accept_valid[j] && accept_tag[j][MEDIA_TAG_BITS-1 -: 3] < 3'(HOSTS)) begin
          int h;
          int slot;
          h = accept_tag[j][MEDIA_TAG_BITS-1 -: 3];
          slot = -1;
          for (int s = 0; s < 8; s++) begin
            if (slot_busy[h][s] && slot_tag[h][s] == accept_tag[j][TAG_BITS-1:0])
              slot = s;
          end
          check(slot >= 0, "write accept names a waiting write");
          if (slot >= 0) begin
            slot_busy[h][slot] = 0;
            writes_done++;
          end
        end
      end

      for (int h = 0; h < HOSTS; h++) begin
        if (drs[h].valid && drs_ready[h]) begin
          logic [TAG_BITS-1:0] tag;
          tag = drs[h].tag[TAG_BITS-1:0];
          check(drs[h].tag[MEDIA_TAG_BITS-1 -: 3] == 3'(h), "read data reaches its own host");
          if (drs_open[h])
            check(tag == drs_tag[h] && drs[h].last, "the two beats of read data stay together");
          else
            check(!drs[h].last, "read data starts with its first beat");
          drs_open[h] = !drs[h].last;
          drs_tag[h] = tag;
          if (read_expect[h].exists(tag)) begin
            check(drs[h].data == (drs[h].last ? read_expect[h][tag][511:256] : read_expect[h][tag][255:0]),
                  "read data");
            if (drs[h].last) begin
              read_expect[h].delete(tag);
              reads_done++;
            end
          end else begin
            check(0, "read data for a tag that was not read");
          end
        end
        if (lb_read_valid[h]) begin
          check(slot_busy[h][lb_read_slot[h]], "line buffer read of a waiting write");
          check(!slot_read[h][lb_read_slot[h]], "a write's line is read from the line buffer once");
          slot_read[h][lb_read_slot[h]] = 1;
          line_reads++;
        end
      end

      error_pulses += media_errors;
      if (move_done) begin
        done_pulses++;
        move_finished = cycle;
        check(window.watermark == move_lines, "watermark at the region's end");
        check(commit_request == commit_arm, "commit requested for the armed hosts");
      end
      if (move_started >= 0 && redirect_drop < 0 && !region.redirect && cycle > move_started + 2) begin
        redirect_drop = cycle;
        check(move_state == 2'd0, "idle once the redirect drops");
      end
    end
  end

  // PHASES
  task automatic quiet(int cycles);
    pass_pct = 100;
    host_pct = 0;
    owned_pct = 0;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic run_move(bit channel, logic [LINE_BITS-1:0] src, logic [LINE_BITS-1:0] dst, int lines,
                          logic [HOSTS-1:0] arm, string name);
    int mismatches;
    int errors_before;
    @(negedge clk);
    move_src_channel = channel;
    move_src_base = src;
    move_dst_base = dst;
    move_lines = OFFSET_BITS'(lines);
    commit_arm = arm;
    dst_base = {dst[LINE_BITS-1:11], src[10:0]};
    done_pulses = 0;
    redirect_drop = -1;
    move_started = cycle;
    move_start = 1;
    @(negedge clk);
    move_start = 0;
    wait (redirect_drop >= 0 || cycle > move_started + 40 * lines);
    quiet(600);
    mismatches = 0;
    for (int o = 0; o < lines; o++) begin
      if (media_line(channel, src + 30'(o)) != media_line(!channel, dst_base + 30'(o)))
        mismatches++;
    end
    check(mismatches == 0, $sformatf("%s: destination holds the source (%0d lines differ)", name, mismatches));
    check(done_pulses == 1, $sformatf("%s: one move done pulse", name));
    check(redirect_drop == ((arm == '0) ? move_finished : last_committed) + 4,
          $sformatf("%s: redirect ends three cycles after the last commit", name));
    $display("%s: %0d lines in %0d cycles, %0.3f cycles a line", name, lines, move_finished - move_started,
             real'(move_finished - move_started) / lines);
  endtask

  initial begin
    int copies_before;
    int beats_before;
    int stream_start;

    for (int j = 0; j < CHANNELS; j++) begin
      req_ready[j] = 0;
      rsp_valid[j] = 0;
      rsp_write[j] = 0;
      rsp_tag[j] = '0;
      rsp_data[j] = '0;
      rsp_last[j] = 0;
      rsp_error[j] = 0;
    end
    for (int h = 0; h < HOSTS; h++)
      drs_ready[h] = 0;
    for (int b = 0; b < BANKS; b++) begin
      issue[b] = '0;
      c3[b].valid = 0;
      c4[b].valid = 0;
    end
    quiet(0);
    host_pass_pct = 90;
    host_requests = 1;
    media_ready_pct = 100;
    response_gap_pct = 0;
    drs_ready_pct = 100;
    error_pct = 0;
    writes_only = 0;
    only_host = -1;

    repeat (5) @(posedge clk);
    rst = 0;
    repeat (3) @(posedge clk);
    check(!$isunknown({region.redirect, move_state, copy_c2.valid, copy_beat[0].valid, copy_beat[1].valid,
                       xbar_beat[0].valid, xbar_beat[1].valid, req_valid[0], req_valid[1], rsp_ready[0],
                       rsp_ready[1], accept_valid[0], accept_valid[1], media_errors}),
          "control outputs known after reset");
    enable = 1;
    repeat (5) @(posedge clk);

    // Unowned lines with idle hosts and channels that never stall
    copies_before = copy_writes;
    run_move(0, 30'h0001_2345, 30'h0200_0000, 2048, 4'b0000, "unowned move");
    check(copy_writes - copies_before == 2048, "one destination write a line");
    check(move_finished - move_started <= 2048 * 2 + 80, "unowned lines copy at two cycles a line");

    // Owned lines, host traffic, stalls and media errors
    pass_pct = 70;
    owned_pct = 25;
    host_pct = 40;
    media_ready_pct = 70;
    response_gap_pct = 25;
    drs_ready_pct = 70;
    error_pct = 3;
    run_move(1, 30'h0040_0777, 30'h0123_4000, 700, 4'b1011, "mixed move");
    check(reads_done == reads_issued, $sformatf("every read returns (%0d of %0d)", reads_done, reads_issued));
    check(writes_done == writes_issued, $sformatf("every write is accepted (%0d of %0d)", writes_done, writes_issued));
    check(line_reads == writes_issued, $sformatf("one line buffer read a write (%0d of %0d)", line_reads, writes_issued));
    check(error_pulses == expected_errors, $sformatf("media errors counted once a line (%0d of %0d)",
                                                      error_pulses, expected_errors));

    // Four hosts streaming writes over both channels
    media_ready_pct = 100;
    response_gap_pct = 0;
    drs_ready_pct = 100;
    error_pct = 0;
    writes_only = 1;
    host_requests = 4;
    host_pct = 100;
    host_pass_pct = 100;
    repeat (500) @(posedge clk);
    beats_before = media_beats;
    stream_start = cycle;
    repeat (2000) @(posedge clk);
    $display("streamed writes: %0.3f media beats a cycle", real'(media_beats - beats_before) / (cycle - stream_start));
    check((media_beats - beats_before) * 100 >= (cycle - stream_start) * 175, "four hosts keep both channels busy");
    quiet(300);
    check(writes_done == writes_issued, "streamed writes are accepted");

    // One host streaming writes over both channels
    only_host = 1;
    host_pct = 100;
    repeat (500) @(posedge clk);
    beats_before = media_beats;
    stream_start = cycle;
    repeat (2000) @(posedge clk);
    $display("one host's writes: %0.3f media beats a cycle", real'(media_beats - beats_before) / (cycle - stream_start));
    check((media_beats - beats_before) * 100 >= (cycle - stream_start) * 95, "one host's writes take about a beat a cycle");
    quiet(300);
    check(writes_done == writes_issued, "one host's writes are accepted");
    check(line_reads == writes_issued, "one line buffer read a streamed write");

    // Response readies in reset
    // The reset input asserts between two edges, as the synchronized reset does,
    // and both media response readies fall before the next edge.
    check(rsp_ready[0] && rsp_ready[1], "response readies high while idle");
    @(negedge clk);
    #0.2;
    rst = 1;
    #0.1;
    check(!rsp_ready[0] && !rsp_ready[1], "response readies low from the assertion of reset");

    $display("reloc_data_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("reloc_data_tb failed");
    $finish;
  end

  initial begin
    #100us;
    $error("reloc_data_tb: watchdog");
    $finish;
  end

endmodule
