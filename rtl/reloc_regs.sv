// Register file in core_clk, reached from the APB slave through a request and acknowledge handshake.
module reloc_regs
  import reloc_pkg::*;
(
    input  logic clk,
    input  logic rst,
    input  logic scan_en,

    // HANDSHAKE WITH THE APB SLAVE
    input  logic apb_req,
    input  logic [11:2] apb_req_addr,
    input  logic [31:0] apb_req_wdata,
    input  logic [3:0] apb_req_strobe,
    input  logic apb_req_write,
    output logic core_ack,
    output logic [31:0] core_rdata,
    output logic core_err,
    output logic core_alive,
    output logic irq,

    // DECODER REGISTERS
    output reg_write_t reg_write,
    output logic [11:2] reg_read_addr,
    input  logic [31:0] decoder_read_data [HOSTS],

    // MOVE
    output logic move_start,
    output logic move_src_channel,
    output logic [LINE_BITS-1:0] move_src_base,
    output logic [LINE_BITS-1:0] move_dst_base,
    output logic [OFFSET_BITS-1:0] move_lines,
    output logic [HOSTS-1:0] commit_arm,
    output logic [HOSTS-1:0] commit_now,
    input  logic [1:0] move_state,
    input  logic move_done,
    input  logic [OFFSET_BITS-1:0] watermark,

    // STATUS AND ERRORS
    input  logic init_done,
    input  logic [7:0] tracker_occupancy,
    input  logic host_protocol_error [HOSTS],
    input  logic [2:0] tracker_protocol_errors,
    input  logic [1:0] media_errors_seen,
    input  logic dir_corrected,
    input  logic dir_uncorrected,
    input  logic [13:0] dir_err_where,

    // DIRECTORY ERROR INJECTION AND RETIRED WAYS
    output logic [63:0] inject_mask,
    output logic inject_armed,
    output logic inject_macro,
    input  logic inject_done,
    output logic retire_clear_valid,
    output logic [13:0] retire_clear_where
);

  // REGISTER MAP (word addresses)
  localparam logic [11:2] ADDR_ID = 10'h000;
  localparam logic [11:2] ADDR_STATUS = 10'h001;
  localparam logic [11:2] ADDR_TRACKER_OCCUPANCY = 10'h002;
  localparam logic [11:2] ADDR_PROTOCOL_ERRORS = 10'h003;
  localparam logic [11:2] ADDR_MEDIA_ERRORS = 10'h004;
  localparam logic [11:2] ADDR_MOVE_SRC = 10'h008;
  localparam logic [11:2] ADDR_MOVE_DST = 10'h009;
  localparam logic [11:2] ADDR_MOVE_LINES = 10'h00a;
  localparam logic [11:2] ADDR_MOVE_CTRL = 10'h00b;
  localparam logic [11:2] ADDR_MOVE_STATUS = 10'h00c;
  localparam logic [11:2] ADDR_COMMIT = 10'h00d;
  localparam logic [11:2] ADDR_IRQ_STATUS = 10'h010;
  localparam logic [11:2] ADDR_IRQ_ENABLE = 10'h011;
  localparam logic [11:2] ADDR_DIR_CORRECTED = 10'h014;
  localparam logic [11:2] ADDR_DIR_UNCORRECTED = 10'h015;
  localparam logic [11:2] ADDR_DIR_ERR_WHERE = 10'h016;
  localparam logic [11:2] ADDR_DIR_RETIRE_CLEAR = 10'h017;
  localparam logic [11:2] ADDR_INJECT_MASK_LO = 10'h018;
  localparam logic [11:2] ADDR_INJECT_MASK_HI = 10'h019;
  localparam logic [11:2] ADDR_INJECT_CTRL = 10'h01a;
  localparam logic [3:0] PAGE_DEC_SHADOW = 4'h1;
  localparam logic [3:0] PAGE_DEC_ACTIVE = 4'h2;
  localparam logic [31:0] ID_VALUE = 32'h5245_4c43;

  // Saturating 16-bit event counter, cleared to this cycle's events
  function automatic logic [15:0] count_events(logic [15:0] count, logic clear, logic [3:0] events);
    logic [16:0] sum;
    sum = {1'b0, count & {16{!clear}}} + 17'(events);
    count_events = sum[15:0] | {16{sum[16]}};
  endfunction

  // HANDSHAKE
  // The request is synchronized, and the APB registers are copied once it is seen
  // high. The access runs from the copy in the next cycle (pending), so no path
  // from the APB domain reaches anything beyond these capture registers.
  //
  // After a core reset the core captures nothing until it has seen the request
  // low. A request still open from before the reset may already have its answer
  // on the way to the APB side, and a second access would change that answer
  // while the APB side samples it.
  logic req_sync;
  logic capture;
  logic pending;
  logic request_low_seen;
  logic [11:2] cmd_addr;
  logic [31:0] cmd_data;
  logic [3:0] cmd_strobe;
  logic cmd_write;

  reloc_sync u_req_sync (
    .clk(clk),
    .d(apb_req),
    .q(req_sync)
  );

  assign capture = req_sync && request_low_seen && !core_ack && !pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      core_ack <= 1'b0;
      request_low_seen <= 1'b0;
    end else begin
      if (!req_sync)
        request_low_seen <= 1'b1;
      pending <= capture;
      if (pending)
        core_ack <= 1'b1;
      else if (!req_sync)
        core_ack <= 1'b0;
    end
  end

  logic capture_clk;

  reloc_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cmd_addr <= apb_req_addr;
    cmd_data <= apb_req_wdata;
    cmd_strobe <= apb_req_strobe;
    cmd_write <= apb_req_write;
  end

  // ACCESS DECODE
  // An access while the core is initializing has no effect and answers an error
  logic write_access;
  logic [31:0] write_mask;
  logic [31:0] set_bits;

  assign write_access = pending && cmd_write && core_alive;
  assign write_mask = {{8{cmd_strobe[3]}}, {8{cmd_strobe[2]}}, {8{cmd_strobe[1]}}, {8{cmd_strobe[0]}}};
  assign set_bits = cmd_data & write_mask;

  logic write_protocol_errors;
  logic write_media_errors;
  logic write_move_ctrl;
  logic write_commit;
  logic write_irq_status;
  logic write_dir_corrected;
  logic write_dir_uncorrected;
  logic write_retire_clear;
  logic write_inject_ctrl;

  assign write_protocol_errors = write_access && (cmd_addr == ADDR_PROTOCOL_ERRORS);
  assign write_media_errors = write_access && (cmd_addr == ADDR_MEDIA_ERRORS);
  assign write_move_ctrl = write_access && (cmd_addr == ADDR_MOVE_CTRL);
  assign write_commit = write_access && (cmd_addr == ADDR_COMMIT);
  assign write_irq_status = write_access && (cmd_addr == ADDR_IRQ_STATUS);
  assign write_dir_corrected = write_access && (cmd_addr == ADDR_DIR_CORRECTED);
  assign write_dir_uncorrected = write_access && (cmd_addr == ADDR_DIR_UNCORRECTED);
  assign write_retire_clear = write_access && (cmd_addr == ADDR_DIR_RETIRE_CLEAR);
  assign write_inject_ctrl = write_access && (cmd_addr == ADDR_INJECT_CTRL);

  // DECODER REGISTERS
  // Shadow writes are broadcast, each decoder takes its own words
  assign reg_write.valid = write_access && (cmd_addr[11:8] == PAGE_DEC_SHADOW);
  assign reg_write.addr = cmd_addr;
  assign reg_write.data = cmd_data;
  assign reg_write.strobe = cmd_strobe;
  assign reg_read_addr = cmd_addr;

  // CONFIGURATION REGISTERS
  // Clocked only by writes, and by reset so that they take their reset value
  logic config_clk;
  logic [31:11] move_dst_high;
  logic [1:0] irq_enable;

  reloc_clock_gate u_config_gate (
    .clk(clk),
    .enable(write_access || rst),
    .test_enable(scan_en),
    .gclk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      move_src_channel <= 1'b0;
      move_src_base <= '0;
      move_dst_high <= '0;
      move_lines <= '0;
      commit_arm <= '0;
      irq_enable <= '0;
      inject_mask <= '0;
      inject_macro <= 1'b0;
      retire_clear_where <= '0;
    end else begin
      case (cmd_addr)
        ADDR_MOVE_SRC: begin
          move_src_channel <= (move_src_channel & ~write_mask[31]) | set_bits[31];
          move_src_base <= (move_src_base & ~write_mask[29:0]) | set_bits[29:0];
        end
        ADDR_MOVE_DST: move_dst_high <= (move_dst_high & ~write_mask[31:11]) | set_bits[31:11];
        ADDR_MOVE_LINES: move_lines <= (move_lines & ~write_mask[22:0]) | set_bits[22:0];
        ADDR_MOVE_CTRL: commit_arm <= (commit_arm & ~write_mask[11:8]) | set_bits[11:8];
        ADDR_IRQ_ENABLE: irq_enable <= (irq_enable & ~write_mask[1:0]) | set_bits[1:0];
        ADDR_INJECT_MASK_LO: inject_mask[31:0] <= (inject_mask[31:0] & ~write_mask) | set_bits;
        ADDR_INJECT_MASK_HI: inject_mask[63:32] <= (inject_mask[63:32] & ~write_mask) | set_bits;
        ADDR_INJECT_CTRL: inject_macro <= (inject_macro & ~write_mask[1]) | set_bits[1];
        ADDR_DIR_RETIRE_CLEAR: retire_clear_where <= (retire_clear_where & ~write_mask[13:0]) | set_bits[13:0];
        default: ;
      endcase
    end
  end

  // The destination keeps the source's bank and set bits
  assign move_dst_base = {move_dst_high[29:11], move_src_base[10:0]};

  // COMMANDS
  always_ff @(posedge clk) begin
    if (rst) begin
      move_start <= 1'b0;
      commit_now <= '0;
      retire_clear_valid <= 1'b0;
      inject_armed <= 1'b0;
    end else begin
      move_start <= write_move_ctrl && set_bits[0];
      commit_now <= set_bits[HOSTS-1:0] & {HOSTS{write_commit && move_state == 2'd0}};
      retire_clear_valid <= write_retire_clear && (|cmd_strobe[1:0]);
      if (write_inject_ctrl && cmd_strobe[0])
        inject_armed <= cmd_data[0];
      else if (inject_done)
        inject_armed <= 1'b0;
    end
  end

  // EVENTS
  // Registered first, so the counters start from a flop
  logic [HOSTS-1:0] host_error_event;
  logic [2:0] tracker_error_event;
  logic [1:0] media_error_event;
  logic corrected_event;
  logic uncorrected_event;
  logic move_done_event;
  logic [3:0] protocol_events;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_error_event <= '0;
      tracker_error_event <= '0;
      media_error_event <= '0;
      corrected_event <= 1'b0;
      uncorrected_event <= 1'b0;
      move_done_event <= 1'b0;
    end else begin
      for (int h = 0; h < HOSTS; h++)
        host_error_event[h] <= host_protocol_error[h];
      tracker_error_event <= tracker_protocol_errors;
      media_error_event <= media_errors_seen;
      corrected_event <= dir_corrected;
      uncorrected_event <= dir_uncorrected;
      move_done_event <= move_done;
    end
  end

  always_comb begin
    protocol_events = 4'(tracker_error_event);
    for (int h = 0; h < HOSTS; h++)
      protocol_events = protocol_events + 4'(host_error_event[h]);
  end

  // COUNTERS AND INTERRUPTS
  // A clear and an event in the same cycle leave a count of one, so no event is lost
  logic [15:0] protocol_errors;
  logic [15:0] media_errors;
  logic [15:0] corrected_errors;
  logic [15:0] uncorrected_errors;
  logic [1:0] irq_status;
  logic err_where_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      protocol_errors <= '0;
      media_errors <= '0;
      corrected_errors <= '0;
      uncorrected_errors <= '0;
      irq_status <= '0;
      err_where_valid <= 1'b0;
      core_alive <= 1'b0;
      irq <= 1'b0;
    end else begin
      protocol_errors <= count_events(protocol_errors, write_protocol_errors && (|set_bits[15:0]), protocol_events);
      media_errors <= count_events(media_errors, write_media_errors && (|set_bits[15:0]), 4'(media_error_event));
      corrected_errors <= count_events(corrected_errors, write_dir_corrected && (|set_bits[15:0]), 4'(corrected_event));
      uncorrected_errors <= count_events(uncorrected_errors, write_dir_uncorrected && (|set_bits[15:0]), 4'(uncorrected_event));
      irq_status <= (irq_status & ~(set_bits[1:0] & {2{write_irq_status}})) | {uncorrected_event, move_done_event};
      err_where_valid <= err_where_valid || uncorrected_event;
      core_alive <= init_done;
      irq <= |(irq_status & irq_enable);
    end
  end

  // READ DATA
  logic [31:0] local_data;
  logic [31:0] decoder_data;

  always_comb begin
    case (cmd_addr)
      ADDR_ID: local_data = ID_VALUE;
      ADDR_STATUS: local_data = {20'd0, 8'(TRACKER_ENTRIES), 1'b0, move_state, init_done};
      ADDR_TRACKER_OCCUPANCY: local_data = {24'd0, tracker_occupancy};
      ADDR_PROTOCOL_ERRORS: local_data = {16'd0, protocol_errors};
      ADDR_MEDIA_ERRORS: local_data = {16'd0, media_errors};
      ADDR_MOVE_SRC: local_data = {move_src_channel, 1'b0, move_src_base};
      ADDR_MOVE_DST: local_data = {2'd0, move_dst_high[29:11], 11'd0};
      ADDR_MOVE_LINES: local_data = {9'd0, move_lines};
      ADDR_MOVE_CTRL: local_data = {20'd0, commit_arm, 8'd0};
      ADDR_MOVE_STATUS: local_data = {9'd0, watermark};
      ADDR_IRQ_STATUS: local_data = {30'd0, irq_status};
      ADDR_IRQ_ENABLE: local_data = {30'd0, irq_enable};
      ADDR_DIR_CORRECTED: local_data = {16'd0, corrected_errors};
      ADDR_DIR_UNCORRECTED: local_data = {16'd0, uncorrected_errors};
      ADDR_DIR_ERR_WHERE: local_data = {err_where_valid, 17'd0, dir_err_where};
      ADDR_INJECT_MASK_LO: local_data = inject_mask[31:0];
      ADDR_INJECT_MASK_HI: local_data = inject_mask[63:32];
      ADDR_INJECT_CTRL: local_data = {30'd0, inject_macro, inject_armed};
      default: local_data = '0;
    endcase
  end

  logic decoder_page;

  assign decoder_page = (cmd_addr[11:8] == PAGE_DEC_SHADOW) || (cmd_addr[11:8] == PAGE_DEC_ACTIVE);

  always_comb begin
    decoder_data = '0;
    for (int h = 0; h < HOSTS; h++)
      decoder_data = decoder_data | decoder_read_data[h];
    decoder_data = decoder_data & {32{decoder_page}};
  end

  // ANSWER
  // The answer has no reset, so that an acknowledge still on its way to the APB
  // side when a core reset asserts arrives with the data it was given for.
  logic answer_clk;

  reloc_clock_gate u_answer_gate (
    .clk(clk),
    .enable(pending),
    .test_enable(scan_en),
    .gclk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    core_rdata <= (local_data | decoder_data) & {32{!cmd_write && core_alive}};
    core_err <= !core_alive;
  end

endmodule
