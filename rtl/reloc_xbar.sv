// Crossbar with the issue queues, the C5 media arbitration and the response return.
module reloc_xbar
  import reloc_pkg::*;
(
    input  logic clk,
    input  logic rst,
    input  logic scan_en,

    // ISSUE QUEUES
    input  issue_t issue [BANKS],
    output logic queue_room [BANKS][CHANNELS],

    // LINE BUFFER READS
    output logic lb_read_valid [HOSTS],
    output logic [2:0] lb_read_slot [HOSTS],
    input  logic [2*BEAT_BITS-1:0] lb_read_data [HOSTS],

    // C6 TOWARDS THE MEDIA PORTS
    output media_beat_t beat [CHANNELS],
    input  logic beat_ready [CHANNELS],

    // RESPONSE RETURN
    input  media_rsp_t media_rsp [CHANNELS],
    output logic media_rsp_ready [CHANNELS],
    output media_rsp_t drs [HOSTS],
    input  logic drs_ready [HOSTS],
    output media_rsp_t copy_rsp,
    input  logic copy_rsp_ready,
    output logic [1:0] media_errors
);

  localparam int TARGETS = HOSTS + 1;     // host DRS ports and the copy engine

  localparam int BANK_BITS = $clog2(BANKS);

  // The line's bank bits are the queue's own, so the queue does not store them.
  typedef struct packed {
    logic write;
    logic [2:0] source;
    logic [LINE_BITS-1:BANK_BITS] line;
    logic [2:0] slot;                     // host write slot
    logic [TAG_BITS-1:0] tag;
  } queue_entry_t;

  // Banks ranked ahead of bank b: those in the mask come first, then the rest,
  // each in ascending order
  function automatic logic [BANKS-1:0] ahead_of(int b, logic [BANKS-1:0] mask);
    for (int k = 0; k < BANKS; k++)
      ahead_of[k] = (mask[k] && !mask[b]) || ((mask[k] == mask[b]) && (k < b));
  endfunction

  // ISSUE QUEUES
  logic head_valid [CHANNELS][BANKS];
  logic head_more [CHANNELS][BANKS];
  queue_entry_t head [CHANNELS][BANKS];
  logic [BANKS-1:0] push [CHANNELS];
  logic [BANKS-1:0] pop [CHANNELS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    queue_entry_t entry;

    assign entry.write = issue[b].write;
    assign entry.line = issue[b].line[LINE_BITS-1:BANK_BITS];
    assign entry.source = issue[b].source;
    assign entry.slot = issue[b].slot[2:0];
    assign entry.tag = issue[b].tag;

    for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
      assign push[ch][b] = issue[b].valid && (issue[b].channel == 1'(ch));

      reloc_xbar_queue #(
        .WIDTH($bits(queue_entry_t))
      ) u_queue (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .push(push[ch][b]),
        .push_data(entry),
        .pop(pop[ch][b]),
        .head_valid(head_valid[ch][b]),
        .head_data(head[ch][b]),
        .head_more(head_more[ch][b]),
        .room(queue_room[b][ch])
      );
    end
  end

  // C5 PICK
  // The bank that C5 serves is picked a cycle ahead and registered, because the
  // pick and the line buffer read do not fit in one cycle together. The next
  // pick counts the head that leaves now as served. It ranks the queued heads
  // alone, from registers, and takes the lowest of this cycle's issues only when
  // no head is left, because the issues come late from C4. A channel with no
  // pick has all its queues empty.
  logic [BANKS-1:0] pick [CHANNELS];      // one-hot bank served in C5
  logic pick_valid [CHANNELS];
  logic serve [CHANNELS];                 // the picked head leaves this cycle

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_pick
    logic [BANKS-1:0] queued;
    logic [BANKS-1:0] remaining;
    logic [BANKS-1:0] after_pick;
    logic [BANKS-1:0] pick_queued;
    logic [BANKS-1:0] pick_issued;
    logic [BANKS-1:0] pick_next;

    for (genvar b = 0; b < BANKS; b++) begin : g_remaining
      assign queued[b] = head_more[ch][b] || (head_valid[ch][b] && !pick[ch][b]);
    end

    assign remaining = queued | push[ch];
    assign after_pick = ~(pick[ch] | (pick[ch] - 1'b1));

    for (genvar b = 0; b < BANKS; b++) begin : g_rank
      logic [BANKS-1:0] ahead;

      assign ahead = ahead_of(b, after_pick);
      assign pick_queued[b] = queued[b] && ((queued & ahead) == '0);
      assign pick_issued[b] = push[ch][b] && ((push[ch] & ((BANKS'(1) << b) - 1'b1)) == '0);
    end

    assign pick_next = (queued != '0) ? pick_queued : pick_issued;

    assign pop[ch] = serve[ch] ? pick[ch] : '0;

    // A held pick stays valid, since only its own channel pops its queue.
    always_ff @(posedge clk) begin
      if (rst) begin
        pick[ch] <= '0;
        pick_valid[ch] <= 1'b0;
      end else if (serve[ch] || !pick_valid[ch]) begin
        pick[ch] <= pick_next;
        pick_valid[ch] <= (remaining != '0);
      end
    end
  end

  // C5 HEAD
  queue_entry_t served [CHANNELS];
  logic [BANK_BITS-1:0] served_bank [CHANNELS];

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_head
    always_comb begin
      served[ch] = '0;
      served_bank[ch] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (pick[ch][b]) begin
          served[ch] = served[ch] | head[ch][b];
          served_bank[ch] = served_bank[ch] | BANK_BITS'(b);
        end
      end
    end
  end

  // LINE BUFFER PORTS
  // A channel reads a whole line in one cycle and sends its second beat from its
  // own register in the next, so the two channels meet on a host's read port
  // only when both start a line of that host in the same cycle. Channel 0 then
  // goes first, and channel 1 follows while channel 0 sends its second beat.
  logic second [CHANNELS];                // the second beat of a write is next
  logic wants [CHANNELS];
  logic [1:0] want_host [CHANNELS];
  logic port_ok [CHANNELS];
  logic c6_free [CHANNELS];
  logic line_load [CHANNELS];
  logic second_load [CHANNELS];

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_want
    assign wants[ch] = pick_valid[ch] && !second[ch] && served[ch].write;
    assign want_host[ch] = served[ch].source[1:0];
  end

  assign port_ok[0] = 1'b1;
  assign port_ok[1] = !(wants[0] && (want_host[0] == want_host[1]));

  for (genvar h = 0; h < HOSTS; h++) begin : g_port
    logic channel1;

    assign channel1 = wants[1] && port_ok[1] && (want_host[1] == 2'(h));
    assign lb_read_valid[h] = channel1 ? line_load[1] : (wants[0] && (want_host[0] == 2'(h)) && line_load[0]);
    assign lb_read_slot[h] = channel1 ? served[1].slot : served[0].slot;
  end

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_serve
    assign c6_free[ch] = !beat[ch].valid || beat_ready[ch];
    assign line_load[ch] = pick_valid[ch] && !second[ch] && c6_free[ch] && (!served[ch].write || port_ok[ch]);
    assign second_load[ch] = second[ch] && c6_free[ch];
    assign serve[ch] = line_load[ch];
  end

  // C6 REGISTERS
  // The second beat of a write waits in its own register. Reads carry no data,
  // so the data registers load on writes only.
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_c6
    logic c6_clk;
    logic data_clk;
    logic upper_clk;
    logic line_write;
    logic c6_valid;
    logic c6_write;
    logic [LINE_BITS-1:0] c6_line;
    logic [MEDIA_TAG_BITS-1:0] c6_tag;
    logic [BEAT_BITS-1:0] c6_data;
    logic [BEAT_BITS-1:0] c6_upper;
    logic c6_last;
    logic [2*BEAT_BITS-1:0] line_data;

    assign line_write = line_load[ch] && served[ch].write;
    assign line_data = lb_read_data[want_host[ch]];

    always_ff @(posedge clk) begin
      if (rst) begin
        c6_valid <= 1'b0;
        second[ch] <= 1'b0;
      end else begin
        if (c6_free[ch])
          c6_valid <= line_load[ch] || second_load[ch];
        if (line_write)
          second[ch] <= 1'b1;
        else if (second_load[ch])
          second[ch] <= 1'b0;
      end
    end

    reloc_clock_gate u_gate (
      .clk(clk),
      .enable(line_load[ch] || second_load[ch]),
      .test_enable(scan_en),
      .gclk(c6_clk)
    );

    reloc_clock_gate u_data_gate (
      .clk(clk),
      .enable(line_write || second_load[ch]),
      .test_enable(scan_en),
      .gclk(data_clk)
    );

    reloc_clock_gate u_upper_gate (
      .clk(clk),
      .enable(line_write),
      .test_enable(scan_en),
      .gclk(upper_clk)
    );

    always_ff @(posedge c6_clk) begin
      if (second[ch]) begin
        c6_last <= 1'b1;
      end else begin
        c6_write <= served[ch].write;
        c6_line <= {served[ch].line, served_bank[ch]};
        c6_tag <= {served[ch].source, served[ch].tag};
        c6_last <= !served[ch].write;
      end
    end

    always_ff @(posedge data_clk) begin
      c6_data <= second[ch] ? c6_upper : line_data[BEAT_BITS-1:0];
    end

    always_ff @(posedge upper_clk) begin
      c6_upper <= line_data[2*BEAT_BITS-1:BEAT_BITS];
    end

    assign beat[ch] = '{c6_valid, c6_write, c6_line, c6_tag, c6_data, c6_last};
  end

  // RESPONSE RETURN
  // Read beats go to the host or copy engine named by the tag's source. A target
  // that has taken the first beat of a line from one channel takes only that
  // channel until the line's last beat, so the two beats stay together.
  media_rsp_t target_out [TARGETS];
  logic target_ready [TARGETS];
  logic target_lock [TARGETS];
  logic target_lock_channel [TARGETS];
  logic target_priority [TARGETS];
  logic [CHANNELS-1:0] target_request [TARGETS];
  logic [CHANNELS-1:0] target_grant [TARGETS];
  logic [CHANNELS-1:0] delivered [TARGETS];
  logic read_beat [CHANNELS];
  logic [2:0] source [CHANNELS];
  logic discard [CHANNELS];

  for (genvar h = 0; h < HOSTS; h++) begin : g_drs
    assign drs[h] = target_out[h];
    assign target_ready[h] = drs_ready[h];
  end

  assign copy_rsp = target_out[COPY_ID];
  assign target_ready[COPY_ID] = copy_rsp_ready;

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_source
    assign source[ch] = media_rsp[ch].tag[MEDIA_TAG_BITS-1 -: 3];
    assign read_beat[ch] = media_rsp[ch].valid && !media_rsp[ch].write;
    // Write responses and beats for an unknown source are consumed here.
    assign discard[ch] = media_rsp[ch].write || (source[ch] > 3'(COPY_ID));
  end

  for (genvar t = 0; t < TARGETS; t++) begin : g_target
    for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_request
      assign target_request[t][ch] = read_beat[ch] && (source[ch] == 3'(t));
    end

    always_comb begin
      if (target_lock[t]) begin
        target_grant[t][0] = target_request[t][0] && !target_lock_channel[t];
        target_grant[t][1] = target_request[t][1] && target_lock_channel[t];
      end else begin
        target_grant[t][0] = target_request[t][0] && (!target_request[t][1] || !target_priority[t]);
        target_grant[t][1] = target_request[t][1] && (!target_request[t][0] || target_priority[t]);
      end
    end

    always_comb begin
      target_out[t] = target_grant[t][1] ? media_rsp[1] : media_rsp[0];
      target_out[t].valid = (target_grant[t] != '0);
    end

    assign delivered[t] = target_ready[t] ? target_grant[t] : '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        target_lock[t] <= 1'b0;
        target_lock_channel[t] <= 1'b0;
        target_priority[t] <= 1'b0;
      end else if (delivered[t] != '0) begin
        target_lock[t] <= !target_out[t].last;
        target_lock_channel[t] <= delivered[t][1];
        if (target_out[t].last)
          target_priority[t] <= !delivered[t][1];
      end
    end
  end

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_ready
    always_comb begin
      media_rsp_ready[ch] = discard[ch];
      for (int t = 0; t < TARGETS; t++) begin
        if (delivered[t][ch])
          media_rsp_ready[ch] = 1'b1;
      end
    end
  end

  // MEDIA ERRORS
  // Consumed beats are registered before they are counted, to keep the count off
  // the ready path. A read line is counted once, and the errors of both channels
  // in one cycle go to the register block as a count.

  logic consumed [CHANNELS];
  logic consumed_error [CHANNELS];
  logic consumed_last [CHANNELS];
  logic line_error [CHANNELS];
  logic [CHANNELS-1:0] error_event;

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_error
    always_ff @(posedge clk) begin
      if (rst)
        consumed[ch] <= 1'b0;
      else
        consumed[ch] <= media_rsp[ch].valid && media_rsp_ready[ch];
    end

    always_ff @(posedge clk) begin
      consumed_error[ch] <= media_rsp[ch].error;
      consumed_last[ch] <= media_rsp[ch].last;
    end

    assign error_event[ch] = consumed[ch] && consumed_error[ch] && !line_error[ch];

    always_ff @(posedge clk) begin
      if (rst)
        line_error[ch] <= 1'b0;
      else if (consumed[ch])
        line_error[ch] <= !consumed_last[ch] && (line_error[ch] || consumed_error[ch]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      media_errors <= '0;
    else
      media_errors <= 2'(error_event[0]) + 2'(error_event[1]);
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(line_load[0] && line_load[1] && wants[0] && wants[1] && (want_host[0] == want_host[1])));
      for (int ch = 0; ch < CHANNELS; ch++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (pick_valid[ch] && pick[ch][b])
            assert (head_valid[ch][b]);
        end
        if (wants[ch])
          assert (served[ch].source < 3'(HOSTS));
      end
    end
  end

endmodule
