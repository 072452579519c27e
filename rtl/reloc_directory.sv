// Ownership directory of eight banks, with initialization, retire clear and error reporting.
module reloc_directory
  import reloc_pkg::*;
(
    input  logic clk,
    input  logic rst,
    input  logic scan_en,

    // C2
    input  c2_req_t host_c2 [HOSTS],
    input  c2_req_t copy_c2,
    output logic [REQUESTERS-1:0] dir_ok,
    output logic [READ_SLOTS+WRITE_SLOTS-1:0] queue_heads [HOSTS],  // slots that head a bank's queue
    input  logic [REQUESTERS-1:0] pass,
    input  logic [REQUESTERS-1:0] queue_hold,
    input  logic [DEV_BITS-1:0] steered_addr [REQUESTERS],
    input  logic [1:0] reserved [REQUESTERS],

    // C4
    output alloc_req_t alloc_req [BANKS],
    input  alloc_rsp_t alloc_rsp [BANKS],
    output logic free_valid [BANKS],
    output logic [ENTRY_BITS-1:0] free_entry [BANKS],
    output c4_event_t c4_event [REQUESTERS],
    output issue_t issue [BANKS],

    // CONTROL AND STATUS
    output logic init_done,
    input  logic [63:0] inject_mask,
    input  logic inject_armed,
    input  logic inject_macro,
    output logic inject_done,
    input  logic retire_clear_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    // Bit 11 of the register field is not used.
    input  logic [13:0] retire_clear_where,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic corrected,
    output logic uncorrected,
    output logic [13:0] err_where
);

  c2_req_t requester_c2 [REQUESTERS];

  for (genvar h = 0; h < HOSTS; h++) begin : g_requester
    assign requester_c2[h] = host_c2[h];
  end
  assign requester_c2[COPY_ID] = copy_c2;

  // INITIALIZATION
  logic init_active;
  logic [7:0] init_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_addr <= '0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_addr <= init_addr + 1'b1;
      if (init_addr == 8'(INIT_CYCLES - 1)) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // RETIRE CLEAR
  logic retire_pending;
  logic [2:0] retire_bank;
  logic [7:0] retire_set;
  logic [1:0] retire_way;
  logic [BANKS-1:0] retire_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_pending <= 1'b0;
    end else if (retire_clear_valid) begin
      retire_pending <= 1'b1;
    end else if (retire_taken != '0) begin
      retire_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_clear_valid) begin
      retire_bank <= retire_clear_where[2:0];
      retire_set <= retire_clear_where[10:3];
      retire_way <= retire_clear_where[13:12];
    end
  end

  // BANKS
  logic [REQUESTERS-1:0] bank_dir_ok [BANKS];
  logic [HOSTS-1:0] bank_queue_head [BANKS];
  logic [SLOT_BITS-1:0] bank_queue_head_slot [BANKS][HOSTS];
  logic [BANKS-1:0] bank_event_valid;
  logic [2:0] bank_event_requester [BANKS];
  c4_event_t bank_event [BANKS];
  logic [BANKS-1:0] bank_corrected;
  logic [BANKS-1:0] bank_uncorrected;
  logic [1:0] bank_error_way [BANKS];
  logic [7:0] bank_error_set [BANKS];
  logic [BANKS-1:0] bank_writing;
  logic [BANKS-1:0] inject_enable;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    reloc_dir_bank #(.BANK(b)) u_bank (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .requester_c2(requester_c2),
        .pass(pass),
        .queue_hold(queue_hold),
        .steered_addr(steered_addr),
        .reserved(reserved),
        .dir_ok(bank_dir_ok[b]),
        .queue_head(bank_queue_head[b]),
        .queue_head_slot(bank_queue_head_slot[b]),
        .init_active(init_active),
        .init_addr(init_addr),
        .retire_valid(retire_pending && (retire_bank == 3'(b))),
        .retire_set(retire_set),
        .retire_way(retire_way),
        .retire_taken(retire_taken[b]),
        .alloc_req(alloc_req[b]),
        .alloc_rsp(alloc_rsp[b]),
        .free_valid(free_valid[b]),
        .free_entry(free_entry[b]),
        .issue(issue[b]),
        .event_valid(bank_event_valid[b]),
        .event_requester(bank_event_requester[b]),
        .event_out(bank_event[b]),
        .corrected(bank_corrected[b]),
        .uncorrected(bank_uncorrected[b]),
        .error_way(bank_error_way[b]),
        .error_set(bank_error_set[b]),
        .writing(bank_writing[b]),
        .inject_enable(inject_enable[b]),
        .inject_macro(inject_macro),
        .inject_mask(inject_mask)
    );
  end

  // Each requester is in at most one bank's C2 and C4, so the banks' grants and
  // events can be merged with an OR.
  always_comb begin
    dir_ok = '0;
    for (int b = 0; b < BANKS; b++) begin
      dir_ok = dir_ok | bank_dir_ok[b];
    end
  end

  // A host's slot has one bank, so each slot heads at most one queue.
  always_comb begin
    for (int h = 0; h < HOSTS; h++) begin
      queue_heads[h] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_queue_head[b][h]) begin
          queue_heads[h][bank_queue_head_slot[b][h]] = 1'b1;
        end
      end
    end
  end

  // ERROR INJECTION
  // The lowest bank writing in the cycle takes the flip.
  always_comb begin
    inject_enable = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (bank_writing[b]) begin
        inject_enable = BANKS'(1) << b;
      end
    end
    if (!inject_armed) begin
      inject_enable = '0;
    end
  end

  assign inject_done = inject_armed && (bank_writing != '0);

  // C4 EVENTS
  c4_event_t event_next [REQUESTERS];

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      event_next[r] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_event_valid[b] && (bank_event_requester[b] == 3'(r))) begin
          event_next[r] = event_next[r] | bank_event[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < REQUESTERS; r++) begin
      if (rst) begin
        c4_event[r].result <= C4_NONE;
      end else begin
        c4_event[r] <= event_next[r];
      end
    end
  end

  // ERROR REPORTING
  logic [13:0] where_next;

  always_comb begin
    where_next = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (bank_uncorrected[b]) begin
        where_next = {bank_error_way[b], 1'b0, bank_error_set[b], 3'(b)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected <= 1'b0;
      uncorrected <= 1'b0;
      err_where <= '0;
    end else begin
      corrected <= bank_corrected != '0;
      uncorrected <= bank_uncorrected != '0;
      if (bank_uncorrected != '0) begin
        err_where <= where_next;
      end
    end
  end

endmodule
