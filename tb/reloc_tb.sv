`timescale 1ns/1ps

module reloc_tb;
  import reloc_pkg::*;
  import reloc_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_OCCUPANCY = 12'h008;
  localparam logic [11:0] REG_PROTOCOL_ERRORS = 12'h00c;
  localparam logic [11:0] REG_MEDIA_ERRORS = 12'h010;
  localparam logic [11:0] REG_MOVE_SRC = 12'h020;
  localparam logic [11:0] REG_MOVE_DST = 12'h024;
  localparam logic [11:0] REG_MOVE_LINES = 12'h028;
  localparam logic [11:0] REG_MOVE_CTRL = 12'h02c;
  localparam logic [11:0] REG_MOVE_STATUS = 12'h030;
  localparam logic [11:0] REG_COMMIT = 12'h034;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h040;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h044;
  localparam logic [11:0] REG_DIR_CORRECTED = 12'h050;
  localparam logic [11:0] REG_DIR_UNCORRECTED = 12'h054;
  localparam logic [11:0] REG_DIR_ERR_WHERE = 12'h058;
  localparam logic [11:0] REG_DIR_RETIRE_CLEAR = 12'h05c;
  localparam logic [11:0] REG_INJECT_MASK_LO = 12'h060;
  localparam logic [11:0] REG_INJECT_MASK_HI = 12'h064;
  localparam logic [11:0] REG_INJECT_CTRL = 12'h068;
  localparam logic [11:0] REG_DEC_SHADOW = 12'h100;
  localparam logic [11:0] REG_DEC_ACTIVE = 12'h200;
  localparam logic [31:0] ID_VALUE = 32'h52454c43;

  localparam int CORE_RESET_MIN = 4;       // core_clk cycles
  localparam int APB_RESET_MIN = 4;        // apb_clk cycles
  localparam real APB_PERIOD = 10.0;

  // CLOCKS AND RESETS
  real period_ns = 0.909;
  logic core_clk = 0;
  logic apb_clk = 0;
  logic core_rst_n = 1;
  logic apb_rst_n = 1;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(APB_PERIOD * 0.37);
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  always @(negedge core_clk)
    model::cycle++;

  always @(posedge core_clk)
    ->model::tick;

  // DUT
  `define HOST_WIRES(i) \
    logic h``i``_req_valid, h``i``_req_ready; \
    logic [3:0] h``i``_req_opcode; \
    logic [2:0] h``i``_req_snp_type; \
    logic [1:0] h``i``_req_meta_field, h``i``_req_meta_value; \
    logic [15:0] h``i``_req_tag; \
    logic [45:0] h``i``_req_addr; \
    logic h``i``_rwd_valid, h``i``_rwd_ready; \
    logic [3:0] h``i``_rwd_opcode; \
    logic [1:0] h``i``_rwd_meta_field, h``i``_rwd_meta_value; \
    logic [15:0] h``i``_rwd_tag; \
    logic [45:0] h``i``_rwd_addr; \
    logic [255:0] h``i``_rwd_data; \
    logic h``i``_rwd_last, h``i``_rwd_poison; \
    logic h``i``_ndr_valid, h``i``_ndr_ready; \
    logic [2:0] h``i``_ndr_opcode; \
    logic [1:0] h``i``_ndr_meta_value; \
    logic [15:0] h``i``_ndr_tag; \
    logic h``i``_drs_valid, h``i``_drs_ready; \
    logic [2:0] h``i``_drs_opcode; \
    logic [1:0] h``i``_drs_meta_value; \
    logic [15:0] h``i``_drs_tag; \
    logic [255:0] h``i``_drs_data; \
    logic h``i``_drs_last, h``i``_drs_poison; \
    logic h``i``_bisnp_valid, h``i``_bisnp_ready; \
    logic [3:0] h``i``_bisnp_opcode; \
    logic [11:0] h``i``_bisnp_bitag; \
    logic [45:0] h``i``_bisnp_addr; \
    logic h``i``_birsp_valid, h``i``_birsp_ready; \
    logic [3:0] h``i``_birsp_opcode; \
    logic [11:0] h``i``_birsp_bitag;

  `define HOST_PORTS(i) \
    .req_valid(h``i``_req_valid), .req_ready(h``i``_req_ready), .req_opcode(h``i``_req_opcode), \
    .req_snp_type(h``i``_req_snp_type), .req_meta_field(h``i``_req_meta_field), \
    .req_meta_value(h``i``_req_meta_value), .req_tag(h``i``_req_tag), .req_addr(h``i``_req_addr), \
    .rwd_valid(h``i``_rwd_valid), .rwd_ready(h``i``_rwd_ready), .rwd_opcode(h``i``_rwd_opcode), \
    .rwd_meta_field(h``i``_rwd_meta_field), .rwd_meta_value(h``i``_rwd_meta_value), \
    .rwd_tag(h``i``_rwd_tag), .rwd_addr(h``i``_rwd_addr), .rwd_data(h``i``_rwd_data), \
    .rwd_last(h``i``_rwd_last), .rwd_poison(h``i``_rwd_poison), \
    .ndr_valid(h``i``_ndr_valid), .ndr_ready(h``i``_ndr_ready), .ndr_opcode(h``i``_ndr_opcode), \
    .ndr_meta_value(h``i``_ndr_meta_value), .ndr_tag(h``i``_ndr_tag), \
    .drs_valid(h``i``_drs_valid), .drs_ready(h``i``_drs_ready), .drs_opcode(h``i``_drs_opcode), \
    .drs_meta_value(h``i``_drs_meta_value), .drs_tag(h``i``_drs_tag), .drs_data(h``i``_drs_data), \
    .drs_last(h``i``_drs_last), .drs_poison(h``i``_drs_poison), \
    .bisnp_valid(h``i``_bisnp_valid), .bisnp_ready(h``i``_bisnp_ready), .bisnp_opcode(h``i``_bisnp_opcode), \
    .bisnp_bitag(h``i``_bisnp_bitag), .bisnp_addr(h``i``_bisnp_addr), \
    .birsp_valid(h``i``_birsp_valid), .birsp_ready(h``i``_birsp_ready), .birsp_opcode(h``i``_birsp_opcode), \
    .birsp_bitag(h``i``_birsp_bitag)

  `define MEDIA_WIRES(j) \
    logic m``j``_req_valid, m``j``_req_ready, m``j``_req_write, m``j``_req_last; \
    logic [29:0] m``j``_req_addr; \
    logic [18:0] m``j``_req_tag; \
    logic [255:0] m``j``_req_data; \
    logic m``j``_rsp_valid, m``j``_rsp_ready, m``j``_rsp_write, m``j``_rsp_last, m``j``_rsp_error; \
    logic [18:0] m``j``_rsp_tag; \
    logic [255:0] m``j``_rsp_data;

  `define MEDIA_PORTS(j) \
    .req_valid(m``j``_req_valid), .req_ready(m``j``_req_ready), .req_write(m``j``_req_write), \
    .req_addr(m``j``_req_addr), .req_tag(m``j``_req_tag), .req_data(m``j``_req_data), \
    .req_last(m``j``_req_last), .rsp_valid(m``j``_rsp_valid), .rsp_ready(m``j``_rsp_ready), \
    .rsp_write(m``j``_rsp_write), .rsp_tag(m``j``_rsp_tag), .rsp_data(m``j``_rsp_data), \
    .rsp_last(m``j``_rsp_last), .rsp_error(m``j``_rsp_error)

  `HOST_WIRES(0)
  `HOST_WIRES(1)
  `HOST_WIRES(2)
  `HOST_WIRES(3)
  `MEDIA_WIRES(0)
  `MEDIA_WIRES(1)

  logic apb_psel, apb_penable, apb_pwrite, apb_pready, apb_pslverr, apb_irq;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata, apb_prdata;
  logic [3:0] apb_pstrb;

  reloc dut (.*);

  // BENCH MODELS
  logic link_up;
  assign link_up = core_rst_n;

  reloc_tb_host #(.HOST(0)) u_host0 (.clk(core_clk), .link_up(link_up), `HOST_PORTS(0));
  reloc_tb_host #(.HOST(1)) u_host1 (.clk(core_clk), .link_up(link_up), `HOST_PORTS(1));
  reloc_tb_host #(.HOST(2)) u_host2 (.clk(core_clk), .link_up(link_up), `HOST_PORTS(2));
  reloc_tb_host #(.HOST(3)) u_host3 (.clk(core_clk), .link_up(link_up), `HOST_PORTS(3));
  reloc_tb_media #(.CHANNEL(0)) u_media0 (.clk(core_clk), .link_up(link_up), `MEDIA_PORTS(0));
  reloc_tb_media #(.CHANNEL(1)) u_media1 (.clk(core_clk), .link_up(link_up), `MEDIA_PORTS(1));

  reloc_tb_apb u_apb (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .pstrb(apb_pstrb),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  // PORT MONITORS
  // Every ready output is low and no output is valid from the second edge of
  // a core reset until the directory is initialized.
  int reset_edges = 0;
  bit ports_up = 0;
  longint ready_rise_cycle = -1;
  longint release_cycle = -1;
  logic [3:0] host_req_ready;
  logic [3:0] host_rwd_ready;
  logic [3:0] host_out_valid;

  assign host_req_ready = {h3_req_ready, h2_req_ready, h1_req_ready, h0_req_ready};
  assign host_rwd_ready = {h3_rwd_ready, h2_rwd_ready, h1_rwd_ready, h0_rwd_ready};
  assign host_out_valid = {h3_ndr_valid | h3_drs_valid | h3_bisnp_valid, h2_ndr_valid | h2_drs_valid | h2_bisnp_valid,
                           h1_ndr_valid | h1_drs_valid | h1_bisnp_valid, h0_ndr_valid | h0_drs_valid | h0_bisnp_valid};

  always @(posedge core_clk) begin
    if (!core_rst_n)
      reset_edges <= reset_edges + 1;
    else if (reset_edges != 0) begin
      reset_edges <= 0;
      release_cycle <= model::cycle;
    end
    if (!core_rst_n && reset_edges >= 2) begin
      if (host_req_ready != 0 || host_rwd_ready != 0 || {h3_birsp_ready, h2_birsp_ready, h1_birsp_ready, h0_birsp_ready} != 0 ||
          m0_rsp_ready || m1_rsp_ready)
        model::check_fail("a ready output is high during core reset");
      if (host_out_valid != 0 || m0_req_valid || m1_req_valid)
        model::check_fail("an output is valid during core reset");
      ports_up <= 0;
    end
    if (core_rst_n && !ports_up && (host_req_ready != 0 || host_rwd_ready != 0)) begin
      ports_up <= 1;
      ready_rise_cycle <= model::cycle;
      if (host_req_ready != 4'hf || host_rwd_ready != 4'hf)
        model::check_fail($sformatf("host ports leave initialization apart (req %b rwd %b)", host_req_ready, host_rwd_ready));
    end
  end

  // A DUT output that waits for ready keeps valid high and its payload unchanged.
  `define HOLD_CHECK(name, valid, ready, payload) \
    logic [$bits(payload)-1:0] name``_held; \
    logic name``_waiting = 0; \
    always @(posedge core_clk) begin \
      if (core_rst_n && name``_waiting && (!(valid) || (payload) != name``_held)) \
        model::check_fail($sformatf("%s changed while waiting for ready", `"name`")); \
      name``_waiting <= core_rst_n && (valid) && !(ready); \
      name``_held <= payload; \
    end

  `define HOST_HOLD_CHECKS(i) \
    `HOLD_CHECK(h``i``_ndr, h``i``_ndr_valid, h``i``_ndr_ready, {h``i``_ndr_opcode, h``i``_ndr_meta_value, h``i``_ndr_tag}) \
    `HOLD_CHECK(h``i``_drs, h``i``_drs_valid, h``i``_drs_ready, {h``i``_drs_opcode, h``i``_drs_meta_value, h``i``_drs_tag, h``i``_drs_data, h``i``_drs_last, h``i``_drs_poison}) \
    `HOLD_CHECK(h``i``_bisnp, h``i``_bisnp_valid, h``i``_bisnp_ready, {h``i``_bisnp_opcode, h``i``_bisnp_bitag, h``i``_bisnp_addr})

  `HOST_HOLD_CHECKS(0)
  `HOST_HOLD_CHECKS(1)
  `HOST_HOLD_CHECKS(2)
  `HOST_HOLD_CHECKS(3)
  `HOLD_CHECK(m0_req, m0_req_valid, m0_req_ready, {m0_req_write, m0_req_addr, m0_req_tag, m0_req_data, m0_req_last})
  `HOLD_CHECK(m1_req, m1_req_valid, m1_req_ready, {m1_req_write, m1_req_addr, m1_req_tag, m1_req_data, m1_req_last})

  // WATCHDOG
  longint watchdog_cycles = 400000;

  always @(posedge core_clk)
    if (model::cycle > watchdog_cycles) begin
      $display("watchdog: run did not finish in %0d cycles", watchdog_cycles);
      model::dump_outstanding();
      $display("BENCH FAIL");
      $finish;
    end

  always @(posedge core_clk)
    if (model::release_watch)
      model::release_overdue();

  // Outstanding requests that wait too long mean a lost response or a deadlock.

  always @(posedge core_clk)
    if (model::cycle % 1024 == 0)
      for (int h = 0; h < HOSTS; h++)
        foreach (model::outstanding[h][tag])
          if (model::outstanding[h][tag].start >= 0 && model::cycle - model::outstanding[h][tag].start > model::stuck_limit) begin
            model::check_fail($sformatf("host %0d op %0d line %h tag %h waits since cycle %0d, beyond the limit of %0d cycles", h,
                                 model::outstanding[h][tag].op, model::outstanding[h][tag].line, tag, model::outstanding[h][tag].start,
                                 model::stuck_limit));
            model::outstanding[h][tag].start = model::cycle;
          end

  // TRAFFIC GENERATOR
  logic [30:0] pool [HOSTS][$];
  int generate_pct [HOSTS];
  int write_pct = 30;                      // of new accesses, ordinary writes
  int own_pct = 40;                        // of caching reads, own reads
  int current_pct = 15;                    // of reads, current reads
  int modify_pct = 50;                     // of accesses to an exclusive line
  int unmapped_pct = 0;
  int bad_pct = 0;

  initial
    for (int h = 0; h < HOSTS; h++) begin
      model::generate_on[h] = 0;
      generate_pct[h] = 50;
    end

  function automatic void generate_one(int h);
    logic [30:0] line;
    int state;
    op_e op;
    if (pool[h].size() == 0)
      return;
    if ($urandom_range(999) < unmapped_pct) begin
      case ($urandom_range(2))
        0: op = OP_RD_CUR;
        1: op = OP_WRITE;
        default: op = OP_CLEAN_EVICT;
      endcase
      if (model::can_issue(h, op, NO_LINE))
        void'(model::issue(h, op, NO_LINE));
      return;
    end
    line = pool[h][$urandom_range(pool[h].size() - 1)];
    if ($urandom_range(999) < bad_pct) begin
      op = $urandom_range(1) ? OP_BAD_REQ : OP_BAD_RWD;
      if (model::can_issue(h, op, NO_LINE)) begin
        void'(model::issue(h, op, $urandom_range(1) ? line : NO_LINE));
        model::expected_protocol_errors++;
      end
      return;
    end
    state = model::state_of(h, line);
    case (state)
      C_I:
        if ($urandom_range(99) < write_pct)
          op = OP_WRITE;
        else if ($urandom_range(99) < current_pct)
          op = OP_RD_CUR;
        else if ($urandom_range(99) < own_pct)
          op = OP_RD_OWN;
        else
          op = $urandom_range(1) ? OP_RD_SHARED : OP_RD_DATA;
      C_S:
        op = OP_CLEAN_EVICT;
      C_E:
        if ($urandom_range(99) < modify_pct) begin
          if (!model::line_busy(h, line) && !model::snoop_pending(h, line))
            model::modify(h, line);
          return;
        end else
          op = OP_CLEAN_EVICT;
      default:
        if ($urandom_range(99) < modify_pct) begin
          if (!model::line_busy(h, line) && !model::snoop_pending(h, line))
            model::modify(h, line);
          return;
        end else
          op = $urandom_range(1) ? OP_WB_INV : OP_WB_SHARED;
    endcase
    if (model::can_issue(h, op, line))
      void'(model::issue(h, op, line));
  endfunction

  always @(posedge core_clk)
    for (int h = 0; h < HOSTS; h++)
      if (model::generate_on[h] && !model::core_in_reset && $urandom_range(99) < generate_pct[h])
        generate_one(h);

  // REGISTERS
  function automatic logic [11:0] decoder_addr(int h, int d, int word);
    return 12'(REG_DEC_SHADOW + 'h40 * h + 'h10 * d + 4 * word);
  endfunction

  task automatic write_decoder(int h, int d);
    decoder_t decoder;
    decoder = model::decoders[h][d];
    model::reg_write(decoder_addr(h, d, 0), {decoder.enable, 7'd0, decoder.base});
    model::reg_write(decoder_addr(h, d, 1), 32'(decoder.size));
    model::reg_write(decoder_addr(h, d, 2), {16'd0, decoder.first, 7'd0, decoder.channel});
  endtask

  // Shadows of every host, then one commit makes them active.
  task automatic program_decoders();
    for (int h = 0; h < HOSTS; h++)
      for (int d = 0; d < DECODERS; d++)
        if (model::decoders[h][d].enable)
          write_decoder(h, d);
    model::reg_write(REG_COMMIT, 32'hf);
    model::wait_cycles(8);
    for (int h = 0; h < HOSTS; h++) begin
      decoder_t decoder;
      decoder = model::decoders[h][0];
      model::reg_expect(12'(REG_DEC_ACTIVE + 'h40 * h), 32'h80ff_ffff, {decoder.enable, 7'd0, decoder.base},
                 $sformatf("host %0d decoder 0 after commit", h));
    end
  endtask

  // The next rotation of the map, between moves with the hosts idle. Every
  // decoder is written, the disabled ones too, and one commit makes them active.
  task automatic rotate_decoders();
    model::rotate_maps();
    if (model::map_stopped)
      wait (1'b0);
    for (int h = 0; h < HOSTS; h++)
      for (int d = 0; d < DECODERS; d++)
        write_decoder(h, d);
    model::reg_write(REG_COMMIT, 32'hf);
    model::wait_cycles(8);
    check_decoders(1);
    model::note($sformatf("decoder map rotated to %0d", model::map_rotate));
  endtask

  // Every word of every decoder reads back as programmed, the unused fourth as zero.
  task automatic check_decoders(bit active);
    logic [11:0] offset;
    offset = active ? 12'h100 : 12'h000;
    for (int h = 0; h < HOSTS; h++)
      for (int d = 0; d < DECODERS; d++) begin
        decoder_t decoder;
        string what;
        decoder = model::decoders[h][d];
        what = $sformatf("host %0d %s decoder %0d", h, active ? "active" : "shadow", d);
        model::reg_expect(decoder_addr(h, d, 0) + offset, decoder.enable ? 32'h80ff_ffff : 32'h8000_0000,
                          {decoder.enable, 7'd0, decoder.base}, {what, " word 0"});
        model::reg_expect(decoder_addr(h, d, 3) + offset, 32'hffff_ffff, 32'h0, {what, " word 3"});
        if (decoder.enable) begin
          model::reg_expect(decoder_addr(h, d, 1) + offset, 32'hffff_ffff, 32'(decoder.size), {what, " word 1"});
          model::reg_expect(decoder_addr(h, d, 2) + offset, 32'hffff_ffff, {16'd0, decoder.first, 7'd0, decoder.channel},
                            {what, " word 2"});
        end
      end
  endtask

  task automatic wait_ports_up();
    longint since;
    since = model::cycle;
    while (!ports_up) begin
      @(posedge core_clk);
      if (model::cycle - since > 2000) begin
        model::check_fail("host ports never left initialization");
        return;
      end
    end
  endtask

  // Core reset at a random phase of core_clk, for the given cycles.
  task automatic core_reset(int cycles);
    #(period_ns * $urandom_range(90, 10) / 100.0);
    core_rst_n = 0;
    model::core_in_reset = 1;
    model::lose_everything();
    #(period_ns * cycles);
    core_rst_n = 1;
    model::core_in_reset = 0;
  endtask

  task automatic apb_reset(int cycles);
    apb_rst_n = 0;
    #(APB_PERIOD * cycles);
    apb_rst_n = 1;
  endtask

  task automatic start_up();
    logic [31:0] data;
    wait_ports_up();
    if (release_cycle >= 0 && (ready_rise_cycle - release_cycle < INIT_CYCLES || ready_rise_cycle - release_cycle > INIT_CYCLES + 12))
      model::check_fail($sformatf("initialization took %0d cycles", ready_rise_cycle - release_cycle));
    model::wait_cycles(4);
    model::reg_expect(REG_ID, 32'hffff_ffff, ID_VALUE, "ID");
    model::reg_read(REG_STATUS, data);
    if (!data[0])
      model::check_fail("STATUS shows the directory not initialized after the ports came up");
    if (data[11:4] != 8'(TRACKER_ENTRIES))
      model::check_fail($sformatf("STATUS shows %0d tracker entries, the package has %0d", data[11:4], TRACKER_ENTRIES));
    program_decoders();
  endtask

  // MOVES
  function automatic logic [31:0] decoder_word2(decoder_t decoder);
    return {16'd0, decoder.first, 7'd0, decoder.channel};
  endfunction

  logic [3:0] move_arm = 4'h0;

  task automatic start_move(int first, int lines, logic [3:0] arm);
    logic [31:0] data;
    logic [29:0] src_line;
    logic [29:0] dst_line;
    decoder_t shadow [HOSTS][DECODERS];
    int h;
    src_line = model::region_moved ? 30'(model::dst_place(model::slot_line(0, first))) : 30'(model::slot_line(0, first));
    dst_line = model::region_moved ? 30'(model::slot_line(0, first)) : 30'(model::dst_place(model::slot_line(0, first)));
    model::reg_read(REG_STATUS, data);
    if (data[2:1] != 2'd0)
      model::check_fail("move started while STATUS shows a move");
    model::reg_write(REG_MOVE_SRC, {model::region_moved ? 1'b1 : 1'b0, 1'b0, src_line});
    model::reg_write(REG_MOVE_DST, {2'b0, dst_line});
    model::reg_write(REG_MOVE_LINES, 32'(lines));
    model::reg_expect(REG_MOVE_DST, 32'hffff_ffff, {2'b0, dst_line[29:11], 11'd0}, "MOVE_DST");

    // The map is checked before and after the shadow write, with the values written.
    model::check_map("before the move's shadow write", model::decoders, model::region_moved);
    if (model::map_stopped)
      wait (1'b0);
    shadow = model::decoders;
    for (h = 0; h < HOSTS; h++)
      if (arm[h] && model::host_maps[h][0])
        shadow[h][model::move_decoder(h)] = model::move_shadow(h, !model::region_moved);
    model::check_map("after the move's shadow write", shadow, !model::region_moved);
    if (model::map_stopped)
      wait (1'b0);
    for (h = 0; h < HOSTS; h++)
      if (arm[h] && model::host_maps[h][0])
        model::reg_write(decoder_addr(h, model::move_decoder(h), 2), decoder_word2(shadow[h][model::move_decoder(h)]));
    model::move_first = first;
    model::move_lines = lines;
    model::move_active = 1;
    model::copy_writes = 0;
    move_arm = arm;
    model::reg_write(REG_MOVE_CTRL, {20'd0, arm, 8'd1});
    model::note($sformatf("move of %0d lines started", lines));
  endtask

  // Waits for the move and every commit; the redirect may then be off.
  task automatic finish_move(int limit);
    logic [31:0] data;
    longint since;
    since = model::cycle;
    do begin
      model::wait_cycles(64);
      model::reg_read(REG_STATUS, data);
      if (model::cycle - since > limit) begin
        logic [31:0] occupancy;
        logic [31:0] watermark;
        model::reg_read(REG_OCCUPANCY, occupancy);
        model::reg_read(REG_MOVE_STATUS, watermark);
        model::check_fail($sformatf("move not finished after %0d cycles (STATUS %h, watermark %0d, %0d tracker entries in use)",
                                    limit, data, watermark[22:0], occupancy[7:0]));
        model::dump_outstanding();
        return;
      end
    end while (data[2:1] != 2'd0);
    model::reg_expect(REG_MOVE_STATUS, 32'h007f_ffff, model::move_lines, "watermark at the end of the move");
    model::reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1, "move done interrupt");
    model::reg_write(REG_IRQ_STATUS, 32'h1);
    model::reg_expect(REG_IRQ_STATUS, 32'h1, 32'h0, "move done interrupt after clear");
    model::commit_move(move_arm);
    for (int h = 0; h < HOSTS; h++)
      if (model::host_maps[h][0])
        model::reg_expect(decoder_addr(h, model::move_decoder(h), 2) + 12'h100, 32'h0000_ff01,
                          decoder_word2(model::decoders[h][model::move_decoder(h)]),
                          $sformatf("host %0d active decoder %0d after the commit", h, model::move_decoder(h)));
    model::note($sformatf("move finished, %0d copy writes", model::copy_writes));
    if (model::copy_writes != model::move_lines)
      model::check_fail($sformatf("the copy engine wrote %0d lines of a %0d-line region", model::copy_writes, model::move_lines));
  endtask

  // CHECKS AT THE END
  task automatic final_checks();
    logic [31:0] data;
    model::reg_read(REG_OCCUPANCY, data);
    if (data[7:0] != 0)
      model::check_fail($sformatf("TRACKER_OCCUPANCY is %0d with the hosts idle", data[7:0]));
    model::reg_read(REG_PROTOCOL_ERRORS, data);
    if (data[15:0] != 16'(model::expected_protocol_errors > 65535 ? 65535 : model::expected_protocol_errors))
      model::check_fail($sformatf("PROTOCOL_ERRORS is %0d, expected %0d", data[15:0], model::expected_protocol_errors));
    model::reg_read(REG_MEDIA_ERRORS, data);
    if (data[15:0] != 16'(model::media_errors_sent > 65535 ? 65535 : model::media_errors_sent))
      model::check_fail($sformatf("MEDIA_ERRORS is %0d, the media models sent %0d", data[15:0], model::media_errors_sent));
  endtask

  // POOLS
  function automatic void pool_add(int h, logic [30:0] line);
    if (model::host_can_map(h, line))
      pool[h].push_back(line);
  endfunction

  // Shared lines outside the region, with six lines in each of a few sets so
  // that sets fill and evict.
  function automatic void mixed_pools(int region_lines);
    for (int h = 0; h < HOSTS; h++) begin
      pool[h].delete();
      for (int set = 0; set < 4; set++)
        for (int way = 0; way < 6; way++)
          pool_add(h, model::slot_line(1 + (set % 3), 16'h0400 + 8 * set + 2048 * way));
      for (int i = 0; i < 24; i++)
        pool_add(h, model::slot_line(1 + (i % 3), 16'h2000 + 37 * i + 3 * h));
      for (int i = 0; i < region_lines; i++)
        pool_add(h, model::slot_line(0, $urandom_range(model::move_first + model::move_lines - 1, model::move_first)));
    end
  endfunction

  task automatic traffic(int cycles);
    for (int h = 0; h < HOSTS; h++)
      model::generate_on[h] = 1;
    model::wait_cycles(cycles);
    for (int h = 0; h < HOSTS; h++)
      model::generate_on[h] = 0;
  endtask

  task automatic stream_writes(logic [3:0] hosts, int cycles);
    for (int h = 0; h < HOSTS; h++)
      model::stream_on[h] = hosts[h];
    model::wait_cycles(cycles);
    for (int h = 0; h < HOSTS; h++)
      model::stream_on[h] = 0;
  endtask

  // Streamed lines are checked at the media ports and then dropped from the
  // scoreboard, so that the final sweep stays short.
  task automatic drop_streams();
    model::quiesce();
    for (int h = 0; h < HOSTS; h++)
      for (int i = 0; i < model::stream_next[h]; i++)
        model::writes.delete(model::stream_line(h, i));
  endtask

  task automatic test_workload();
    longint beats;
    longint media;
    real host_rate;
    real worst_host;
    real media_rate;
    real copy_rate;
    real owned_rate;
    real round_trip_mean;
    longint worst_latency;
    int entries;
    logic [31:0] data;
    logic [15:0] tag;
    int owned;
    model::quiet = 1;
    start_up();
    for (int c = 0; c < CHANNELS; c++) begin
      model::media_latency_min[c] = 20;
      model::media_latency_max[c] = 40;
    end

    // one host alone
    worst_host = 100.0;
    for (int h = 0; h < HOSTS; h++) begin
      stream_writes(4'b1 << h, 200);
      beats = model::rwd_beats[h];
      stream_writes(4'b1 << h, 1000);
      host_rate = real'(model::rwd_beats[h] - beats) / 1000.0;
      $display("host %0d write slot life %0.1f cycles from first beat to Cmp", h,
               real'(model::write_life_sum) / real'(model::write_life_count));
      model::write_life_sum = 0;
      model::write_life_count = 0;
      if (host_rate < worst_host)
        worst_host = host_rate;
      $display("host %0d streams %0.3f beats a cycle", h, host_rate);
      model::quiesce();
    end
    $display("FIGURE host_beats_per_cycle %0.3f", worst_host);

    // four hosts
    stream_writes(4'hf, 200);
    media = model::media_beats[0] + model::media_beats[1];
    stream_writes(4'hf, 1000);
    media_rate = real'(model::media_beats[0] + model::media_beats[1] - media) / 1000.0;
    $display("FIGURE media_beats_per_cycle %0.3f", media_rate);
    if (media_rate < 2.0)
      model::check_fail($sformatf("the media ports took %0.3f beats a cycle from four streaming hosts, at least 2.0 are due", media_rate));
    drop_streams();

    // latency without contention, each kind alone
    worst_latency = 0;
    for (int kind = 0; kind < 6; kind++) begin
      logic [30:0] line;
      line = model::slot_line(1 + kind % 2, 22'h300001 + kind);
      model::latency_worst = 0;
      model::latency_measure = 1;
      case (kind)
        0: model::access(0, OP_RD_OWN, line);
        1: model::access(1, OP_RD_SHARED, line);
        2: model::access(2, OP_RD_DATA, line);
        3: model::access(3, OP_RD_CUR, line);
        4: model::access(0, OP_WRITE, line);
        default: begin
          model::latency_measure = 0;
          model::own_line(0, line, 1);
          model::wait_cycles(16);
          model::latency_measure = 1;
          model::access(0, OP_WB_INV, line);
        end
      endcase
      model::latency_measure = 0;
      $display("kind %0d: %0d cycles from host port to media port", kind, model::latency_worst);
      if (model::latency_worst > worst_latency)
        worst_latency = model::latency_worst;
      model::wait_cycles(16);
    end
    $display("FIGURE host_to_media_cycles %0d", worst_latency);
    if (worst_latency > 8)
      model::check_fail($sformatf("a request took %0d cycles from host port to media port without contention, at most 8 are allowed",
                                  worst_latency));

    // unowned copy with the hosts idle
    model::copy_write_cycle.delete();
    start_move(0, 640, 4'hf);
    finish_move(20000);
    // steady state: the first and last 64 lines are left out
    copy_rate = real'(model::copy_write_cycle[640 - 64] - model::copy_write_cycle[64]) / real'(640 - 128);
    $display("FIGURE copy_cycles_per_line %0.3f", copy_rate);
    if (copy_rate > 2.01)
      model::check_fail($sformatf("unowned lines copied at %0.3f cycles a line, at most 2.0 are due", copy_rate));

    // owned copy: every line of the region held by some host, half of them modified
    owned = 320;
    for (int i = 0; i < owned; i++) begin
      model::send(i % HOSTS, OP_RD_OWN, model::slot_line(0, i), tag);
    end
    model::quiesce();
    for (int i = 0; i < owned; i += 2)
      model::modify(i % HOSTS, model::slot_line(0, i));
    for (int h = 0; h < HOSTS; h++)
      model::round_trip[h] = 1100;
    model::bisnp_count = 0;
    model::round_trip_sum = 0;
    model::copy_write_cycle.delete();
    start_move(0, owned, 4'hf);
    finish_move(60000);
    model::reg_read(REG_STATUS, data);
    entries = data[11:4];
    owned_rate = real'(model::copy_write_cycle[owned - 1] - model::copy_write_cycle[entries]) / real'(owned - 1 - entries);
    round_trip_mean = model::bisnp_count == 0 ? 0.0 : real'(model::round_trip_sum) / real'(model::bisnp_count);
    $display("FIGURE owned_cycles_per_line %0.3f", owned_rate);
    $display("FIGURE tracker_entries %0d", entries);
    $display("FIGURE bi_round_trip_cycles %0.1f", round_trip_mean);
    $display("owned ratio %0.4f", owned_rate * entries / (round_trip_mean == 0.0 ? 1.0 : round_trip_mean));
    if (owned_rate * entries > 1.03 * round_trip_mean)
      model::check_fail($sformatf("owned lines copied at %0.3f cycles a line, beyond 1.03 round trips per entry", owned_rate));
    for (int h = 0; h < HOSTS; h++)
      model::round_trip[h] = 24;

    // sustained mix for power
    mixed_pools(16);
    for (int h = 0; h < HOSTS; h++)
      generate_pct[h] = 60;
    traffic(4000);
    model::quiesce();
    model::sweep();
  endtask

  // CORE RESET
  task automatic test_core_reset();
    logic [15:0] first_tags [HOSTS];
    logic [31:0] data;
    bit error;
    start_up();
    model::reg_write(REG_IRQ_ENABLE, 32'h3);
    model::reg_write(REG_MOVE_LINES, 32'h1234);
    mixed_pools(0);
    for (int round = 0; round < 2; round++) begin
      for (int h = 0; h < HOSTS; h++)
        model::generate_on[h] = 1;
      model::wait_cycles(1500);
      for (int h = 0; h < HOSTS; h++)
        model::generate_on[h] = 0;
      model::note($sformatf("core reset %0d in mid-traffic", round));
      core_reset(CORE_RESET_MIN);

      // Requests wait at the ports so that they go in the first cycle of ready.
      // The decoders are reset, so every address is unmapped.
      for (int h = 0; h < HOSTS; h++)
        first_tags[h] = model::issue(h, h % 2 == 0 ? OP_RD_CUR : OP_WRITE, NO_LINE);

      // An APB write during initialization ends with PSLVERR and does nothing.
      model::wait_cycles(20);
      model::apb_transfer(1, REG_IRQ_ENABLE, 32'h3, 4'hf, data, error);
      if (!error)
        model::check_fail("APB write during core initialization ended without PSLVERR");
      wait_ports_up();
      for (int h = 0; h < HOSTS; h++)
        if (model::outstanding[h].exists(first_tags[h]))
          if (model::outstanding[h][first_tags[h]].accepted != ready_rise_cycle)
            model::check_fail($sformatf("host %0d first request taken in cycle %0d, ready rose in cycle %0d", h,
                               model::outstanding[h][first_tags[h]].accepted, ready_rise_cycle));
      for (int h = 0; h < HOSTS; h++)
        model::wait_done(h, first_tags[h]);
      if (ready_rise_cycle - release_cycle < INIT_CYCLES || ready_rise_cycle - release_cycle > INIT_CYCLES + 12)
        model::check_fail($sformatf("initialization took %0d cycles", ready_rise_cycle - release_cycle));
      model::wait_cycles(4);
      model::reg_expect(REG_IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE after core reset");
      model::reg_expect(REG_MOVE_LINES, 32'h007f_ffff, 32'h0, "MOVE_LINES after core reset");
      model::reg_expect(REG_DEC_ACTIVE, 32'h8000_0000, 32'h0, "host 0 decoder 0 after core reset");
      model::reg_expect(REG_DEC_SHADOW + 12'h40, 32'h8000_0000, 32'h0, "host 1 shadow decoder 0 after core reset");
      model::reg_expect(REG_STATUS, 32'h7, 32'h1, "STATUS after core reset");
      program_decoders();
    end

    // With test_mode high the reset pin drives the core domain directly, so the
    // ports rise no later than through the synchronizer.
    mixed_pools(0);
    traffic(500);
    model::quiesce();
    model::note("core reset in test mode");
    test_mode = 1;
    core_reset(CORE_RESET_MIN);
    wait_ports_up();
    if (ready_rise_cycle - release_cycle < INIT_CYCLES - 2 || ready_rise_cycle - release_cycle > INIT_CYCLES + 10)
      model::check_fail($sformatf("initialization in test mode took %0d cycles", ready_rise_cycle - release_cycle));
    model::wait_cycles(4);
    program_decoders();
    traffic(500);
    model::quiesce();
    test_mode = 0;

    traffic(1500);
    model::quiesce();
    model::sweep();
  endtask

  // APB RESET
  task automatic test_apb_reset();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    bit error;
    int length;
    longint since;
    start_up();
    mixed_pools(0);

    // register basics: strobes, unlisted addresses, RW1C
    model::reg_write(REG_MOVE_SRC, 32'h0000_0000);
    model::apb_transfer(1, REG_MOVE_SRC, 32'h1234_5678, 4'b0101, data, error);
    model::reg_expect(REG_MOVE_SRC, 32'hffff_ffff, 32'h0034_0078, "MOVE_SRC after a write with strobes 0101");
    model::reg_write(12'h0f0, 32'hffff_ffff);
    model::apb_transfer(0, 12'h0f0, 0, 0, data, error);
    if (data != 0 || error)
      model::check_fail($sformatf("unlisted register reads %h with PSLVERR %0d", data, error));
    model::reg_write(REG_MOVE_SRC, 32'h0);

    // a small move leaves IRQ_STATUS[0] set for the interrupt checks
    for (int h = 0; h < HOSTS; h++)
      model::generate_on[h] = 1;
    start_move(0, 16, 4'hf);
    since = model::cycle;
    do begin
      model::wait_cycles(64);
      model::reg_read(REG_STATUS, data);
    end while (data[2:1] != 0 && model::cycle - since < 20000);
    model::commit_move(move_arm);
    model::reg_write(REG_IRQ_ENABLE, 32'h1);
    model::wait_cycles(40);
    if (!apb_irq)
      model::check_fail("apb_irq low with the move done interrupt enabled");

    // APB reset alone, then a read in the first cycle after it
    apb_reset(APB_RESET_MIN);
    model::apb_transfer(0, REG_ID, 0, 0, data, error);
    if (data != ID_VALUE || error)
      model::check_fail($sformatf("ID read in the first cycle after APB reset gave %h, PSLVERR %0d", data, error));
    #(APB_PERIOD * 4);
    if (!apb_irq)
      model::check_fail("apb_irq does not return after APB reset");

    // length of an undisturbed write
    since = model::cycle;
    model::reg_write(REG_MOVE_LINES, 32'h11);
    length = int'((model::cycle - since) * period_ns / APB_PERIOD) + 2;
    model::note($sformatf("an APB write takes about %0d apb_clk cycles", length));

    // the reset swept over each cycle of one transfer
    for (int step = 0; step <= length + 1; step++) begin
      model::reg_read(REG_MOVE_LINES, previous);
      value = 32'h0040_0000 | (step * 32'h1111);
      fork
        begin
          model::apb_transfer(1, REG_MOVE_LINES, value, 4'hf, data, error);
        end
        begin
          @(posedge apb_psel);
          #(APB_PERIOD * step + 3.0);
          apb_rst_n = 0;
          #(APB_PERIOD);
          if (apb_irq)
            model::check_fail("apb_irq high during APB reset");
          #(APB_PERIOD * (APB_RESET_MIN - 1));
          apb_rst_n = 1;
        end
      join
      model::apb_transfer(0, REG_MOVE_LINES, 0, 0, data, error);
      if (error || (data[22:0] != previous[22:0] && data[22:0] != value[22:0]))
        model::check_fail($sformatf("APB reset %0d cycles into a write: MOVE_LINES %h, was %h, written %h, PSLVERR %0d",
                             step, data, previous, value, error));
      model::reg_expect(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after the reset sweep step");
    end
    model::reg_write(REG_MOVE_LINES, 32'h0);

    // both resets together, in both orders
    for (int order = 0; order < 2; order++) begin
      for (int h = 0; h < HOSTS; h++)
        model::generate_on[h] = 0;
      fork
        begin
          if (order == 1)
            #2.0;
          core_reset(CORE_RESET_MIN);
        end
        begin
          if (order == 0)
            #1.5;
          apb_reset(APB_RESET_MIN);
          model::apb_transfer(0, REG_ID, 0, 0, data, error);
          if (!error)
            model::check_fail("APB read during core initialization ended without PSLVERR");
        end
      join
      if (apb_irq)
        model::check_fail("apb_irq high after both resets");
      start_up();
      for (int h = 0; h < HOSTS; h++)
        model::generate_on[h] = 1;
      model::wait_cycles(800);
    end
    model::quiesce();
    model::sweep();
  endtask

  // RANDOM START
  task automatic test_random_start();
    $display("DUT outputs before the first edge: %h", start_outputs);
    if ($test$plusargs("verilator+rand+reset+2") && start_outputs == 0)
      model::check_fail("the random start left every sampled DUT output at zero");
    start_up();
    model::reg_expect(REG_OCCUPANCY, 32'hff, 32'h0, "TRACKER_OCCUPANCY after reset");
    model::reg_expect(REG_PROTOCOL_ERRORS, 32'hffff, 32'h0, "PROTOCOL_ERRORS after reset");
    model::reg_expect(REG_DIR_UNCORRECTED, 32'hffff, 32'h0, "DIR_UNCORRECTED after reset");
    model::reg_expect(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after reset");
    if (apb_irq)
      model::check_fail("apb_irq high after reset");
    mixed_pools(0);
    traffic(1500);
    model::quiesce();
    model::sweep();
  endtask

  // MOVE WITH HOSTS ACTIVE
  task automatic move_with_traffic(int lines);
    longint since;
    logic [15:0] tag;
    int progress;
    start_move(0, lines, 4'hf);
    since = model::cycle;
    while (model::copy_writes < lines && model::cycle - since < 60000) begin
      @(posedge core_clk);
      progress = model::copy_writes;

      // host 0 writes at the advancing watermark
      for (int offset = progress - 2; offset <= progress + 2; offset++)
        if (offset >= 0 && offset < lines && model::can_issue(0, OP_WRITE, model::slot_line(0, offset)))
          void'(model::issue(0, OP_WRITE, model::slot_line(0, offset)));

      // host 1 writes back its modified window lines
      for (int offset = progress; offset < progress + 96 && offset < lines; offset++)
        if (model::state_of(1, model::slot_line(0, offset)) == C_M && $urandom_range(7) == 0 &&
            model::can_issue(1, OP_WB_INV, model::slot_line(0, offset)))
          void'(model::issue(1, OP_WB_INV, model::slot_line(0, offset)));

      // host 2 writes lines just ahead of the copy, and takes, modifies and
      // writes back lines well behind the watermark
      begin
        int offset;
        offset = progress + $urandom_range(60, 8);
        if (offset < lines && model::can_issue(2, OP_WRITE, model::slot_line(0, offset)))
          void'(model::issue(2, OP_WRITE, model::slot_line(0, offset)));
        offset = progress - $urandom_range(300, 12);
        if (offset >= 0 && $urandom_range(3) == 0) begin
          if (model::can_issue(2, OP_RD_OWN, model::slot_line(0, offset)))
            void'(model::issue(2, OP_RD_OWN, model::slot_line(0, offset)));
          else if (model::state_of(2, model::slot_line(0, offset)) == C_E && !model::line_busy(2, model::slot_line(0, offset)) &&
                   !model::snoop_pending(2, model::slot_line(0, offset)))
            model::modify(2, model::slot_line(0, offset));
          else if (model::can_issue(2, OP_WB_INV, model::slot_line(0, offset)))
            void'(model::issue(2, OP_WB_INV, model::slot_line(0, offset)));
        end
      end

      // host 3 takes lines just copied, modifies and writes them back
      begin
        int offset;
        offset = progress - $urandom_range(6, 1);
        if (offset >= 0) begin
          if (model::can_issue(3, OP_RD_OWN, model::slot_line(0, offset)))
            void'(model::issue(3, OP_RD_OWN, model::slot_line(0, offset)));
          else if (model::state_of(3, model::slot_line(0, offset)) == C_E && !model::line_busy(3, model::slot_line(0, offset)) &&
                   !model::snoop_pending(3, model::slot_line(0, offset)))
            model::modify(3, model::slot_line(0, offset));
          else if (model::can_issue(3, OP_WB_INV, model::slot_line(0, offset)))
            void'(model::issue(3, OP_WB_INV, model::slot_line(0, offset)));
        end
      end
    end
    finish_move(40000);
  endtask

  task automatic test_move();
    logic [15:0] tag;
    start_up();
    for (int h = 0; h < HOSTS; h++)
      model::round_trip[h] = 40;
    model::round_trip[1] = 150;

    // host 1 owns lines of the window, half of them modified
    for (int i = 64; i < 192; i += 2) begin
      model::send(1, OP_RD_OWN, model::slot_line(0, i), tag);
    end
    model::quiesce();
    for (int i = 64; i < 192; i += 4)
      model::modify(1, model::slot_line(0, i));
    // The region is longer than 2048 lines, so the watermark crosses bit 11.
    move_with_traffic(2304);
    model::quiesce();

    // and back again at the next rotation, with host 1 owning lines again
    rotate_decoders();
    for (int i = 100; i < 200; i += 3)
      if (model::state_of(1, model::slot_line(0, i)) == C_I)
        model::send(1, OP_RD_OWN, model::slot_line(0, i), tag);
    model::quiesce();
    for (int i = 100; i < 200; i += 6)
      if (model::state_of(1, model::slot_line(0, i)) == C_E)
        model::modify(1, model::slot_line(0, i));
    move_with_traffic(2304);
    model::quiesce();
    model::sweep();
  endtask

  // COMMIT
  task automatic test_commit();
    logic [15:0] tag;
    logic [15:0] waiting [3];
    start_up();
    for (int h = 0; h < HOSTS; h++)
      model::round_trip[h] = 30;
    model::round_trip[1] = 3000;
    check_decoders(0);
    check_decoders(1);
    model::move_first = 0;
    model::move_lines = 256;

    // host 0 offers a request every cycle across the whole move and commit
    pool[0].delete();
    for (int i = 16; i < 256; i += 7)
      pool[0].push_back(model::slot_line(0, i));
    for (int i = 0; i < 16; i++)
      pool[0].push_back(model::slot_line(1, 22'h5000 + 9 * i));
    generate_pct[0] = 100;
    model::req_gap_pct = 0;
    model::generate_on[0] = 1;
    start_move(0, 256, 4'hf);
    while (model::copy_writes < 32)
      @(posedge core_clk);

    // a request parked on a tracker entry and one retrying across the commit
    model::send(1, OP_RD_OWN, model::slot_line(0, 5), tag);
    model::wait_done(1, tag);
    model::send(2, OP_RD_OWN, model::slot_line(0, 5), waiting[0]);
    model::wait_cycles(20);
    model::send(3, OP_RD_CUR, model::slot_line(0, 5), waiting[1]);

    // A COMMIT write during the move is ignored. It is a register access, not
    // a link protocol error, so PROTOCOL_ERRORS stays as it was.
    model::reg_write(REG_COMMIT, 32'hf);
    model::reg_expect(REG_PROTOCOL_ERRORS, 32'hffff, 32'h0, "PROTOCOL_ERRORS after COMMIT during the move");
    model::reg_expect(decoder_addr(0, model::move_decoder(0), 2) + 12'h100, 32'h0000_ff01,
                      decoder_word2(model::decoders[0][model::move_decoder(0)]),
                      "host 0 active move decoder after COMMIT during the move");
    finish_move(20000);
    if (model::done(2, waiting[0]))
      model::check_fail("the parked request finished previous the holder answered");
    model::wait_cycles(200);
    model::generate_on[0] = 0;
    model::wait_done(2, waiting[0]);
    model::wait_done(3, waiting[1]);
    model::round_trip[1] = 30;
    model::quiesce();
    model::sweep();
  endtask

  // TRACKER FULL
  task automatic test_tracker_full();
    logic [15:0] tag;
    logic [31:0] data;
    int most;
    start_up();
    model::round_trip[0] = 800;
    model::round_trip[1] = 40;
    model::round_trip[2] = 200;
    model::round_trip[3] = 1500;

    // host 0 owns the region, host 2 holds 64 lines of bank 3 modified,
    // host 3 holds lines that host 2 will write
    for (int i = 0; i < 192; i++)
      model::send(0, OP_RD_OWN, model::slot_line(0, i), tag);
    for (int j = 0; j < 64; j++)
      model::send(2, OP_RD_OWN, model::slot_line(1, 22'h0003 + 8 * j), tag);
    for (int j = 0; j < 12; j++)
      model::send(3, OP_RD_OWN, model::slot_line(2, 22'h0700 + j), tag);
    model::quiesce();
    for (int i = 0; i < 192; i += 3)
      model::modify(0, model::slot_line(0, i));
    for (int j = 0; j < 64; j++)
      model::modify(2, model::slot_line(1, 22'h0003 + 8 * j));
    for (int j = 0; j < 12; j++)
      model::modify(3, model::slot_line(2, 22'h0700 + j));

    start_move(0, 192, 4'hf);
    most = 0;
    repeat (8) begin
      model::reg_read(REG_OCCUPANCY, data);
      if (data[7:0] > most)
        most = data[7:0];
    end
    model::note($sformatf("tracker occupancy reached %0d", most));
    if (most < TRACKER_ENTRIES)
      model::check_fail($sformatf("copy entries filled %0d of %0d tracker entries before the host reads", most, TRACKER_ENTRIES));

    // progress notes while the tracker is full
    fork
      repeat (6) begin
        logic [31:0] occupancy;
        logic [31:0] watermark;
        model::wait_cycles(4000);
        model::reg_read(REG_OCCUPANCY, occupancy);
        model::reg_read(REG_MOVE_STATUS, watermark);
        model::note($sformatf("watermark %0d, %0d copy writes, %0d tracker entries in use",
                              watermark[22:0], model::copy_writes, occupancy[7:0]));
      end
    join_none

    // With the tracker full of copy entries, host 1 sends own reads that need
    // two entries each, and host 2 fills its write slots with ordinary writes
    // that wait on host 3. The move and every read must complete.
    fork
      for (int j = 0; j < 64; j++)
        model::send(1, OP_RD_OWN, model::slot_line(1, 22'h0003 + 8 * j), tag);
      for (int j = 0; j < 12; j++)
        model::send(2, OP_WRITE, model::slot_line(2, 22'h0700 + j), tag);
    join
    repeat (4) begin
      model::reg_read(REG_OCCUPANCY, data);
      if (data[7:0] > TRACKER_ENTRIES)
        model::check_fail($sformatf("TRACKER_OCCUPANCY %0d beyond %0d entries", data[7:0], TRACKER_ENTRIES));
      if (data[7:0] > most)
        most = data[7:0];
    end
    finish_move(80000);
    model::note($sformatf("tracker occupancy reached %0d", most));
    if (most < TRACKER_ENTRIES / 2)
      model::check_fail($sformatf("the tracker never filled (at most %0d entries seen)", most));
    model::quiesce();
    for (int h = 0; h < HOSTS; h++)
      model::round_trip[h] = 24;
    model::sweep();
  endtask

  // EVICTION
  function automatic logic [30:0] set_line(int slot, int set, int way);
    return model::slot_line(slot, 22'h0200 + set + 2048 * way);
  endfunction

  localparam int SNOOP_HOLD = 1000000;     // round trip of a host that must not answer yet

  // An evicting miss must wait for its victim's holder while a held host does
  // not answer, whatever else completes around it.
  task automatic expect_held(logic [15:0] tag, string what);
    model::wait_cycles(150);
    if (model::done(0, tag))
      model::check_fail($sformatf("%s: the miss that evicts completed before the victim's holder answered", what));
  endtask

  // Evictions whose victim's holder is held back while other entries complete
  // or stay busy, so that the new line's entry waits on its victim at every
  // entry position.
  task automatic evictions_held();
    logic [15:0] tag;
    logic [15:0] miss;
    logic [30:0] fills [$];

    // Host 1's own read of a line that host 2 shares completes alone, then a
    // second one is still snooping when host 0's miss evicts one of host 3's
    // ways. The second completes while the eviction waits.
    model::round_trip[2] = 60;
    for (int way = 0; way < 4; way++)
      model::access(3, OP_RD_OWN, model::slot_line(1, 22'h0660 + 2048 * way));
    model::access(2, OP_RD_SHARED, model::slot_line(1, 22'h0681));
    model::access(2, OP_RD_SHARED, model::slot_line(2, 22'h0692));
    model::access(1, OP_RD_OWN, model::slot_line(1, 22'h0681));
    model::round_trip[3] = SNOOP_HOLD;
    model::send(1, OP_RD_OWN, model::slot_line(2, 22'h0692), tag);
    model::wait_cycles(4);
    model::send(0, OP_RD_OWN, model::slot_line(1, 22'h0660 + 2048 * 4), miss);
    model::wait_done(1, tag);
    expect_held(miss, "after another entry completed");
    model::round_trip[3] = 30;
    model::wait_done(0, miss);
    model::quiesce();

    // Own reads of lines that host 3 shares, with host 3 held, fill the tracker
    // from the top one entry a round. Each round host 0 evicts one of host 2's
    // ways with host 2 held, then host 2 answers.
    for (int k = 0; k < TRACKER_ENTRIES - 3; k++) begin
      fills.push_back(model::slot_line(2 - k % 2, 22'h0780 + 9 * k));
      model::access(3, OP_RD_SHARED, fills[k]);
    end
    model::round_trip[3] = SNOOP_HOLD;
    for (int round = 0; round <= TRACKER_ENTRIES - 3; round++) begin
      int offset;
      offset = 22'h0700 + 8 * round + round % 8;
      for (int way = 0; way < 4; way++)
        model::access(2, OP_RD_OWN, model::slot_line(1 + round % 2, offset + 2048 * way));
      model::round_trip[2] = SNOOP_HOLD;
      model::send(0, OP_RD_OWN, model::slot_line(1 + round % 2, offset + 2048 * 4), miss);
      expect_held(miss, $sformatf("with %0d entries held", round));
      model::round_trip[2] = 30;
      model::wait_done(0, miss);
      if (round < TRACKER_ENTRIES - 3) begin
        model::send(round < READ_SLOTS - 1 ? 1 : 0, OP_RD_OWN, fills[round], tag);
        model::wait_cycles(40);
      end
    end
    model::round_trip[3] = 30;
    model::drop_all();
  endtask

  task automatic wait_done_within(int h, logic [15:0] tag, int limit, string what);
    longint since;
    since = model::cycle;
    while (!model::done(h, tag) && model::cycle - since < limit)
      model::wait_cycles(1);
    if (!model::done(h, tag))
      model::check_fail($sformatf("%s: host %0d tag %h not complete after %0d cycles", what, h, tag, limit));
  endtask

  // Allocations at C4 in two successive cycles: writes of hosts 0 and 1 to
  // lines that host 3 shares, then a write of host 2 and a miss of host 3 that
  // evicts one of host 2's ways. The second cycle's three places meet the first
  // cycle's two still in the allocation ring. The miss takes every bank, and
  // each bank three phases of the rotating bank order.
  task automatic allocations_back_to_back();
    model::round_trip[2] = 20;
    model::round_trip[3] = 20;
    for (int round = 0; round < 3 * BANKS; round++) begin
      int bank;
      int offset;
      logic [30:0] written [3];
      logic [30:0] missed;
      logic [15:0] tags [4];
      string what;
      bank = round / 3;
      offset = 22'h0900 + 8 * round + bank;
      for (int way = 0; way < 4; way++)
        model::access(2, OP_RD_OWN, model::slot_line(1, offset + 2048 * way));
      missed = model::slot_line(1, offset + 2048 * 4);
      for (int k = 0; k < 3; k++) begin
        written[k] = model::slot_line(2, 22'h0a00 + 8 * (3 * round + k) + (bank + 3 + 2 * k) % BANKS);
        model::access(3, OP_RD_SHARED, written[k]);
      end
      model::wait_cycles(round % 3);
      tags[0] = model::issue(0, OP_WRITE, written[0]);
      tags[1] = model::issue(1, OP_WRITE, written[1]);
      model::wait_cycles(1);
      tags[2] = model::issue(2, OP_WRITE, written[2]);
      tags[3] = model::issue(3, OP_RD_OWN, missed);
      what = $sformatf("back-to-back allocations, miss in bank %0d", bank);
      for (int h = 0; h < HOSTS; h++)
        wait_done_within(h, tags[h], 2000, what);
      model::quiesce();
    end
    model::round_trip[2] = 30;
    model::round_trip[3] = 30;
    model::drop_all();
  endtask

  task automatic test_eviction();
    logic [15:0] tag;
    logic [15:0] first;
    logic [15:0] second;
    start_up();
    model::round_trip[0] = 400;
    model::round_trip[2] = 300;
    model::round_trip[3] = 300;

    // a victim held by the requester itself, a second host on the new line
    for (int set = 0; set < 4; set++) begin
      for (int way = 0; way < 4; way++)
        model::access(0, OP_RD_OWN, set_line(1, 8 * set, way));
      if (set % 2 == 0)
        model::modify(0, set_line(1, 8 * set, set / 2));
      model::send(0, set % 2 == 0 ? OP_RD_OWN : OP_RD_SHARED, set_line(1, 8 * set, 4), first);
      model::wait_cycles(3 + set);
      model::send(1, set < 2 ? OP_RD_OWN : OP_RD_SHARED, set_line(1, 8 * set, 4), second);
      model::wait_cycles(2);
      model::send(2, OP_RD_OWN, set_line(1, 8 * set, 5), tag);
      model::wait_done(0, first);
      model::wait_done(1, second);
    end
    model::quiesce();

    // victims held shared by two hosts, new line wanted by two others
    for (int way = 0; way < 4; way++) begin
      model::access(2, OP_RD_SHARED, set_line(2, 40, way));
      model::access(3, OP_RD_SHARED, set_line(2, 40, way));
    end
    model::send(1, OP_RD_OWN, set_line(2, 40, 4), first);
    model::send(0, OP_RD_SHARED, set_line(2, 40, 4), second);
    model::wait_done(1, first);
    model::wait_done(0, second);
    model::quiesce();

    // A current read back-invalidates host 1's line while other hosts fill its
    // set and evict. The line's way is pending, so it is never the victim and
    // host 1 sees exactly one BISnp for it.
    for (int h = 0; h < HOSTS; h++)
      model::round_trip[h] = 30;
    model::round_trip[1] = 500;
    for (int round = 0; round < 2; round++) begin
      logic [30:0] held;
      int snoops_before;
      held = set_line(1, 8 * (6 + round) + 5, 0);
      model::own_line(1, held, round == 0);
      snoops_before = model::snoops_for(1, held);
      model::send(0, OP_RD_CUR, held, first);
      model::wait_cycles(40);
      for (int way = 1; way < 7; way++)
        model::send(2 + way % 2, way % 3 == 0 ? OP_RD_SHARED : OP_RD_OWN, set_line(1, 8 * (6 + round) + 5, way), tag);
      model::wait_done(0, first);
      model::quiesce();
      if (model::snoops_for(1, held) != snoops_before + 1)
        model::check_fail($sformatf("host 1 saw %0d BISnps for line %h under a current read, expected one",
                                    model::snoops_for(1, held) - snoops_before, held));
    end
    model::round_trip[1] = 30;

    // Every bank: four ways taken by host 0, a miss that evicts, then host 2
    // takes each of the four lines. A way overwritten without its eviction
    // would let host 2 own a line that host 0 still holds. The miss is
    // answered only after host 0 has answered for the victim.
    // Writes of host 3 to lines that host 2 holds keep the lowest entries busy,
    // so the victim and new-line entries move up the tracker from bank to bank.
    model::round_trip[0] = 200;
    model::round_trip[2] = 400;
    for (int bank = 0; bank < 8; bank++) begin
      logic [15:0] busy_tags [3];
      for (int way = 0; way < 4; way++)
        model::access(0, OP_RD_OWN, set_line(2, 8 * (12 + bank) + bank, way));
      model::modify(0, set_line(2, 8 * (12 + bank) + bank, bank % 4));
      for (int k = 0; k < bank % 4; k++) begin
        model::own_line(2, model::slot_line(1, 22'h3000 + 64 * bank + 9 * k), 0);
        model::send(3, OP_WRITE, model::slot_line(1, 22'h3000 + 64 * bank + 9 * k), busy_tags[k]);
      end
      model::wait_cycles(20);
      model::access(1, OP_RD_OWN, set_line(2, 8 * (12 + bank) + bank, 4));
      if (model::snoop_open_in_set(0, set_line(2, 8 * (12 + bank) + bank, 4)))
        model::check_fail($sformatf("bank %0d: the miss that evicts completed before the victim's holder answered", bank));
      for (int way = 0; way < 4; way++)
        model::access(2, bank % 2 == 0 ? OP_RD_OWN : OP_RD_SHARED, set_line(2, 8 * (12 + bank) + bank, way));
    end
    model::drop_all();
    model::round_trip[0] = 30;
    model::round_trip[2] = 30;

    evictions_held();
    allocations_back_to_back();

    // a full set kept busy by every host
    for (int h = 0; h < HOSTS; h++) begin
      pool[h].delete();
      for (int way = 0; way < 7; way++)
        pool_add(h, set_line(1 + h % 2, 48, way));
    end
    traffic(3000);
    model::quiesce();
    model::sweep();
  endtask

  // DIRECTORY ERRORS
  function automatic logic [13:0] where_of(logic [30:0] line);
    return {2'b00, line[10:3], 1'b0, line[2:0]};
  endfunction

  // Four hosts own-read four lines of an empty set of each bank, which must fit in
  // its four ways without a BISnp, and a fifth line must then evict exactly one of
  // them, since a miss takes an invalid way first and a victim only in a full set.
  // Ways 0 and 1 are in one macro of the bank and ways 2 and 3 in the other, so
  // every directory macro must keep what is written to it.
  task automatic every_way_holds();
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [30:0] lines [5];
      int snoops;
      for (int way = 0; way < 5; way++)
        lines[way] = bank_line(1 + bank % 2, bank, 224 + bank, 1500 + way);
      for (int way = 0; way < 4; way++) begin
        model::access(way, OP_RD_OWN, lines[way]);
        for (int held = 0; held < way; held++)
          if (model::snoops_for(held, lines[held]) != 0)
            model::check_fail($sformatf("bank %0d: line %0d of an empty set evicted line %0d, so the set holds fewer than four lines",
                                        bank, way + 1, held + 1));
      end
      model::access(bank % HOSTS, OP_RD_OWN, lines[4]);
      snoops = 0;
      for (int way = 0; way < 4; way++)
        snoops += model::snoops_for(way, lines[way]);
      if (snoops != 1)
        model::check_fail($sformatf("bank %0d: the fifth line of a full set sent %0d BISnps to the holders of the four before it, expected one eviction",
                                    bank, snoops));
    end
    model::drop_all();
  endtask

  task automatic test_dir_errors();
    logic [15:0] tag;
    logic [31:0] data;
    logic [30:0] line;
    longint seen_before [HOSTS];
    start_up();
    every_way_holds();
    model::strict_snoops = 0;
    model::reg_write(REG_IRQ_ENABLE, 32'h2);

    // single-bit error: corrected, data intact
    line = model::slot_line(1, 22'h0455);
    model::reg_write(REG_INJECT_MASK_LO, 32'h0000_0008);
    model::reg_write(REG_INJECT_MASK_HI, 32'h0);
    model::reg_write(REG_INJECT_CTRL, 32'h1);
    model::reg_expect(REG_INJECT_CTRL, 32'h1, 32'h1, "INJECT_CTRL armed");
    model::access(0, OP_RD_OWN, line);
    model::modify(0, line);
    model::wait_cycles(20);
    model::reg_expect(REG_INJECT_CTRL, 32'h1, 32'h0, "INJECT_CTRL after the flipped write");
    model::access(1, OP_RD_SHARED, line);
    model::wait_cycles(20);
    model::reg_read(REG_DIR_CORRECTED, data);
    if (data[15:0] == 0)
      model::check_fail("single-bit directory error not counted in DIR_CORRECTED");
    model::reg_expect(REG_DIR_UNCORRECTED, 32'hffff, 32'h0, "DIR_UNCORRECTED after a single-bit error");
    model::reg_expect(REG_IRQ_STATUS, 32'h2, 32'h0, "IRQ_STATUS after a single-bit error");
    model::reg_write(REG_DIR_CORRECTED, 32'hffff);
    model::reg_expect(REG_DIR_CORRECTED, 32'hffff, 32'h0, "DIR_CORRECTED after clear");

    // double-bit error on an entry under back-invalidation
    line = model::slot_line(2, 22'h0123);
    model::round_trip[0] = 600;
    model::access(0, OP_RD_OWN, line);
    model::modify(0, line);
    model::reg_write(REG_INJECT_MASK_LO, 32'h0000_0003);
    model::reg_write(REG_INJECT_MASK_HI, 32'h0000_0003);
    model::reg_write(REG_INJECT_CTRL, 32'h1);
    model::send(1, OP_RD_OWN, line, tag);
    model::wait_done(1, tag);
    model::round_trip[0] = 24;
    model::wait_cycles(20);
    model::reg_read(REG_DIR_UNCORRECTED, data);
    if (data[15:0] == 0)
      model::check_fail("double-bit directory error not counted in DIR_UNCORRECTED");
    model::reg_read(REG_DIR_ERR_WHERE, data);
    if (!data[31] || data[10:0] != line[10:0])
      model::check_fail($sformatf("DIR_ERR_WHERE %h does not name bank and set of line %h", data, line));
    model::reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS after a double-bit error");
    #(APB_PERIOD * 4);
    if (!apb_irq)
      model::check_fail("apb_irq low with the directory error interrupt enabled");

    // every miss in the set now snoops all four hosts
    for (int h = 0; h < HOSTS; h++)
      seen_before[h] = model::snoops_seen[h];
    model::access(2, OP_RD_SHARED, line + 31'h800);
    model::access(3, OP_RD_OWN, line);
    for (int h = 0; h < HOSTS; h++)
      if (model::host_can_map(h, line) && model::snoops_seen[h] == seen_before[h])
        model::check_fail($sformatf("host %0d saw no BISnp for a miss in a set with a retired way", h));

    // clear the retired way: misses no longer snoop every host
    model::reg_read(REG_DIR_ERR_WHERE, data);
    model::quiesce();
    model::drop_all();
    // The mask broke both codewords of the word, so ways 0 and 1 are retired.
    for (int way = 0; way < 2; way++)
      model::reg_write(REG_DIR_RETIRE_CLEAR, {18'd0, 2'(way), data[11:0]});
    model::reg_write(REG_DIR_UNCORRECTED, 32'hffff);
    model::reg_write(REG_IRQ_STATUS, 32'h2);
    model::reg_expect(REG_IRQ_STATUS, 32'h2, 32'h0, "IRQ_STATUS after clear");
    #(APB_PERIOD * 4);
    if (apb_irq)
      model::check_fail("apb_irq high after the interrupt was cleared");
    model::strict_snoops = 1;
    for (int way = 2; way < 6; way++)
      model::access(way % HOSTS, OP_RD_OWN, model::slot_line(2, 22'h0123 + 2048 * way));
    model::reg_expect(REG_DIR_UNCORRECTED, 32'hffff, 32'h0, "DIR_UNCORRECTED after the retire clear");

    // then ordinary traffic with a fresh error of each kind in it
    mixed_pools(0);
    model::strict_snoops = 0;
    for (int h = 0; h < HOSTS; h++)
      model::generate_on[h] = 1;
    model::reg_write(REG_INJECT_MASK_LO, 32'h0001_0000);
    model::reg_write(REG_INJECT_CTRL, 32'h3);
    model::wait_cycles(1000);
    model::reg_write(REG_INJECT_MASK_LO, 32'h0000_0000);
    model::reg_write(REG_INJECT_MASK_HI, 32'h0300_0000);
    model::reg_write(REG_INJECT_CTRL, 32'h1);
    model::wait_cycles(1500);
    model::quiesce();
    model::sweep();
  endtask

  // COHERENCE
  task automatic test_coherence();
    logic [15:0] tag;
    logic [15:0] tags [12];
    logic [30:0] line;
    start_up();
    for (int h = 0; h < HOSTS; h++)
      model::round_trip[h] = 60;

    // writes and own reads against shared and modified holders
    line = model::slot_line(1, 22'h1001);
    model::access(0, OP_RD_SHARED, line);
    model::access(1, OP_RD_DATA, line);
    model::access(2, OP_WRITE, line);
    model::access(0, OP_RD_CUR, line);
    line = model::slot_line(2, 22'h1002);
    model::own_line(0, line, 1);
    model::access(2, OP_WRITE, line);
    model::access(1, OP_RD_CUR, line);
    line = model::slot_line(1, 22'h1003);
    model::access(0, OP_RD_SHARED, line);
    model::access(1, OP_RD_SHARED, line);
    model::access(3, OP_RD_SHARED, line);
    model::access(2, OP_RD_OWN, line);
    model::modify(2, line);
    model::access(1, OP_RD_SHARED, line);
    line = model::slot_line(2, 22'h1004);
    model::own_line(1, line, 1);
    model::access(3, OP_RD_SHARED, line);
    model::access(0, OP_RD_CUR, line);
    model::own_line(0, model::slot_line(1, 22'h1005), 1);
    model::access(2, OP_RD_CUR, model::slot_line(1, 22'h1005));
    model::access(3, OP_RD_OWN, model::slot_line(1, 22'h1005));
    model::quiesce();

    // An own read from the only shared holder of a line upgrades it with no
    // BISnp. The host models otherwise request only lines they do not hold, so
    // the request goes out without can_issue.
    for (int i = 0; i < 2; i++) begin
      int snoops_before;
      line = model::slot_line(2 - i, 22'h1007 + 8 * i);
      model::access(i, OP_RD_SHARED, line);
      snoops_before = model::snoops_for(i, line);
      tag = model::issue(i, OP_RD_OWN, line);
      model::wait_done(i, tag);
      if (model::snoops_for(i, line) != snoops_before)
        model::check_fail($sformatf("host %0d saw a BISnp for line %h that it upgraded from shared", i, line));
      if (model::state_of(i, line) != C_E)
        model::check_fail($sformatf("host %0d holds line %h in state %0d after an own read", i, line, model::state_of(i, line)));
      model::modify(i, line);
      model::access(3 - i, OP_RD_SHARED, line);
    end
    model::quiesce();

    // unsupported messages naming a mapped line complete and change nothing
    line = model::slot_line(1, 22'h1006);
    model::access(0, OP_WRITE, line);
    for (int i = 0; i < 12; i++) begin
      model::send(i % HOSTS, i % 3 == 0 ? OP_BAD_REQ : OP_BAD_RWD, line, tag);
      model::expected_protocol_errors++;
      model::wait_done(i % HOSTS, tag);
    end
    model::access(1, OP_RD_CUR, line);
    for (int h = 0; h < HOSTS; h++)
      model::access(h, OP_CLEAN_EVICT, NO_LINE);
    model::reg_expect(REG_PROTOCOL_ERRORS, 32'hffff, 32'(model::expected_protocol_errors), "PROTOCOL_ERRORS after unsupported messages");

    // Unsupported messages in every write slot: with the channels stalled, each
    // host fills its write slots with writes and write-backs and puts the bad
    // RwD at each position in turn. NDR is held off until every slot, the clean
    // evicts' read slots included, has its Cmp due, and then each must come
    // once. The bad RwD must complete with Cmp and never reach a channel.
    for (int h = 0; h < HOSTS; h++)
      for (int position = 0; position < 8; position++) begin
        logic [30:0] modified [2];
        logic [30:0] shared [3];
        int sent;
        int backs;
        for (int j = 0; j < 2; j++) begin
          modified[j] = model::slot_line(2, 22'h2800 + 64 * (8 * h + position) + 9 * j);
          model::own_line(h, modified[j], 1);
        end
        for (int j = 0; j < 3; j++) begin
          shared[j] = model::slot_line(1, 22'h2c00 + 64 * (8 * h + position) + 9 * j);
          model::access(h, OP_RD_SHARED, shared[j]);
        end
        for (int c = 0; c < CHANNELS; c++)
          model::media_stall_pct[c] = 100;
        model::ndr_stall_pct = 100;
        sent = 0;
        backs = 0;
        for (int k = 0; k < 8; k++) begin
          if (k == position) begin
            void'(model::issue(h, OP_BAD_RWD, model::slot_line(1, 22'h1006)));
            model::expected_protocol_errors++;
          end else if (sent < 5) begin
            void'(model::issue(h, OP_WRITE, model::slot_line(1 + k % 2, 22'h2400 + 64 * (8 * h + position) + 9 * k)));
            sent++;
          end else begin
            void'(model::issue(h, OP_WB_INV, modified[backs]));
            backs++;
          end
          model::wait_cycles(1);
        end
        for (int j = 0; j < 3; j++)
          void'(model::issue(h, OP_CLEAN_EVICT, shared[j]));
        model::wait_cycles(40);
        for (int c = 0; c < CHANNELS; c++)
          model::media_stall_pct[c] = 0;
        model::wait_cycles(60);
        model::ndr_stall_pct = 0;
        model::quiesce();
      end

    // Cmps due in two write slots at once: each host fills its eight write
    // slots, two of them with lines of channel 0, which is stalled. The other
    // six complete first, then both channel 0 lines have their Cmp due in the
    // same cycles, for every pair of slots. Each must come once.
    for (int h = 0; h < HOSTS; h++)
      for (int first = 0; first < 7; first++)
        for (int second = first + 1; second < 8; second++) begin
          int pair;
          logic [30:0] lines [8];
          pair = 64 * (8 * h + first) + 8 * second;
          for (int k = 0; k < 8; k++)
            lines[k] = model::slot_line(k == first || k == second ? 1 : 2, 22'h4000 + 16 * pair + 9 * k);
          for (int k = 6; k < 8; k++)
            model::own_line(h, lines[k], 1);
          model::media_stall_pct[0] = 100;
          model::ndr_stall_pct = 100;
          for (int k = 0; k < 8; k++) begin
            void'(model::issue(h, k < 6 ? OP_WRITE : OP_WB_INV, lines[k]));
            model::wait_cycles(2);
          end
          model::wait_cycles(30);
          model::ndr_stall_pct = 0;
          model::wait_cycles(20);
          model::ndr_stall_pct = 100;
          model::media_stall_pct[0] = 0;
          model::wait_cycles(30);
          model::ndr_stall_pct = 0;
          model::quiesce();
        end

    // two hosts writing each other's held lines, six writes each
    for (int i = 0; i < 6; i++) begin
      model::own_line(0, model::slot_line(1, 22'h1100 + i), 1);
      model::own_line(1, model::slot_line(2, 22'h1100 + i), 1);
    end
    for (int i = 0; i < 6; i++) begin
      model::send(0, OP_WRITE, model::slot_line(2, 22'h1100 + i), tags[i]);
      model::send(1, OP_WRITE, model::slot_line(1, 22'h1100 + i), tags[6 + i]);
    end
    model::quiesce();

    // A request released from its entry passes C2 again while hosts 1 and 2
    // keep the same bank busy with misses, so the released pass can lose the
    // bank to them or to their C5 directory writes. It must keep its entry
    // across the retries and complete.
    for (int i = 0; i < 8; i++) begin
      logic [15:0] released;
      logic [30:0] busy_line;
      line = model::slot_line(1 + i % 2, 22'h1300 + 8 * i + 5);
      model::own_line(0, line, i % 2 == 0);
      model::send(3, i % 4 == 3 ? OP_RD_OWN : OP_WRITE, line, released);
      fork
        for (int k = 0; k < 6; k++) begin
          busy_line = model::slot_line(1 + k % 2, 22'h1800 + 64 * i + 8 * k + 5);
          model::send(1, OP_RD_OWN, busy_line, tags[k]);
          model::wait_cycles(k % 3);
        end
        for (int k = 0; k < 6; k++) begin
          model::send(2, OP_RD_SHARED, model::slot_line(2 - k % 2, 22'h1c00 + 64 * i + 8 * k + 5), tags[6 + k]);
          model::wait_cycles(1 + k % 2);
        end
      join
      model::wait_done(3, released);
    end
    model::quiesce();

    // A write or own read released from its entry retries at C2 while other
    // hosts' requests for the same line, parked on that entry, keep arriving at
    // its bank, and so does the holder's write-back. Both must get the bank, or
    // the line never frees.
    for (int i = 0; i < 24; i++) begin
      logic [15:0] released;
      line = model::slot_line(1 + i % 2, 22'h1300 + 9 * i);
      model::own_line(0, line, i % 3 != 2);
      model::send(3, i % 4 == 3 ? OP_RD_OWN : OP_WRITE, line, released);
      model::wait_cycles(i % 5);
      model::send(1, OP_WRITE, line, tags[0]);
      model::wait_cycles(i % 3);
      model::send(2, i % 2 == 0 ? OP_WRITE : OP_RD_SHARED, line, tags[1]);
      model::wait_done(3, released);
      model::wait_done(1, tags[0]);
      model::wait_done(2, tags[1]);
    end
    model::quiesce();

    // A BISnp that meets the holder's own write-back of the line on its way: the
    // holder answers after that write-back's Cmp, and the requester reads the
    // written-back value.
    for (int c = 0; c < CHANNELS; c++)
      model::media_stall_pct[c] = 60;
    model::round_trip[0] = 4;
    begin
      int behind;
      behind = model::snoops_behind_write_back;
      for (int i = 0; i < 8; i++) begin
        line = model::slot_line(1 + i % 2, 22'h1400 + 3 * i);
        model::own_line(0, line, 1);
        model::send(1 + i % 3, i % 2 == 0 ? OP_RD_OWN : OP_WRITE, line, tags[0]);
        model::wait_cycles(2 + i % 4);
        if (model::can_issue(0, OP_WB_INV, line)) begin
          tag = model::issue(0, OP_WB_INV, line);
          model::wait_done(0, tag);
        end
        model::wait_done(1 + i % 3, tags[0]);
      end
      model::quiesce();
      if (model::snoops_behind_write_back == behind)
        model::check_fail("no BISnp met a write-back of its line on the way");
    end
    for (int c = 0; c < CHANNELS; c++)
      model::media_stall_pct[c] = 0;
    model::round_trip[0] = 60;

    // A current read against a holder: a modified holder writes back, answers
    // BIRspS and keeps a shared copy, a clean one may keep or drop its line. The
    // directory keeps exactly the holders that answered BIRspS, so a later write
    // snoops host 1 once if it kept the line and not at all if it dropped it.
    for (int i = 0; i < 8; i++) begin
      int snoops_before;
      int kept;
      line = model::slot_line(2 - i % 2, 22'h1500 + 5 * i);
      model::own_line(1, line, i % 2 == 0);
      model::access(0, OP_RD_CUR, line);
      kept = model::state_of(1, line) == C_S;
      if (i % 2 == 0 && !kept)
        model::check_fail($sformatf("host 1 dropped modified line %h on a BISnpCur", line));
      snoops_before = model::snoops_for(1, line);
      model::access(i % 4 < 2 ? 2 : 3, i < 4 ? OP_WRITE : OP_RD_OWN, line);
      if (model::snoops_for(1, line) != snoops_before + kept)
        model::check_fail($sformatf("host 1 %s line %h on a current read's BISnpCur and saw %0d BISnps for a later write",
                                    kept ? "kept" : "dropped", line, model::snoops_for(1, line) - snoops_before));
    end
    model::quiesce();

    // BIConflict: the snoop overtakes the data of a read
    for (int c = 0; c < CHANNELS; c++) begin
      model::media_latency_min[c] = 250;
      model::media_latency_max[c] = 300;
    end
    for (int i = 0; i < 4; i++) begin
      line = model::slot_line(1 + i % 2, 22'h1200 + i);
      model::send(0, i < 2 ? OP_RD_SHARED : OP_RD_OWN, line, tag);
      model::wait_cycles(30);
      model::send(1, i % 2 == 0 ? OP_RD_OWN : OP_WRITE, line, tags[0]);
      model::wait_done(0, tag);
      model::wait_done(1, tags[0]);
    end
    model::quiesce();
    for (int c = 0; c < CHANNELS; c++) begin
      model::media_latency_min[c] = 20;
      model::media_latency_max[c] = 40;
    end
    if (model::conflicts_sent[0] == 0)
      model::check_fail("no BIConflict arose in the conflict cases");

    // eviction during a move: a copied line's entry carries the destination
    // address, and host 1 has not committed yet
    model::round_trip[0] = 3000;
    model::access(0, OP_RD_OWN, model::slot_line(0, 250));
    start_move(0, 256, 4'hf);
    while (model::copy_writes < 32)
      @(posedge core_clk);
    model::access(1, OP_RD_OWN, model::slot_line(0, 5));
    model::modify(1, model::slot_line(0, 5));
    for (int slot = 1; slot < 4; slot++)
      model::access(1, OP_RD_OWN, model::slot_line(slot, 22'h0005));
    for (int way = 1; way < 5; way++)
      model::access(2, OP_RD_OWN, model::slot_line(1, 22'h0005 + 2048 * way));
    if (model::snoops_seen[1] == 0)
      model::check_fail("host 1 saw no BISnp for its evicted lines");
    model::round_trip[0] = 60;
    finish_move(20000);
    model::quiesce();
    mixed_pools(8);
    traffic(2000);
    model::quiesce();

    // a BIRsp that names a free entry is counted and dropped
    model::stray_birsp(2, 12'(TRACKER_ENTRIES - 1));
    model::expected_protocol_errors++;
    model::quiesce();
    model::sweep();
  endtask

  // THREE CONFLICTS
  // Review finding S-1. Host 0 holds own reads of three lines whose data is
  // still on the way, hosts 1 to 3 write the three lines, and host 0 answers
  // the three BISnps with three BIConflicts in a row. Each of the host port's
  // two conflict registers waits for its line's DRS, so the third BIConflict
  // must wait at RwD until one frees. Every writer must have its Cmp within
  // CONFLICT_BOUND cycles of its write.
  localparam int CONFLICT_BOUND = 2000;

  function automatic bit reached_media(int h, logic [15:0] tag);
    if (!model::outstanding[h].exists(tag))
      return 1;
    return model::outstanding[h][tag].at_media >= 0;
  endfunction

  task automatic test_three_conflicts();
    logic [15:0] reads [3];
    logic [15:0] writes [3];
    logic [30:0] lines [3];
    longint since;
    bit all_done;
    start_up();
    for (int h = 0; h < HOSTS; h++)
      model::round_trip[h] = 40;
    for (int c = 0; c < CHANNELS; c++) begin
      model::media_latency_min[c] = 250;
      model::media_latency_max[c] = 300;
    end
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 3; k++) begin
        lines[k] = model::slot_line(1 + (round + k) % 2, 22'h1a00 + 64 * round + 9 * k);
        model::send(0, OP_RD_OWN, lines[k], reads[k]);
      end
      since = model::cycle;
      while (!(reached_media(0, reads[0]) && reached_media(0, reads[1]) && reached_media(0, reads[2])) &&
             model::cycle - since < 200)
        model::wait_cycles(1);
      for (int k = 0; k < 3; k++)
        if (model::done(0, reads[k]))
          model::check_fail($sformatf("round %0d: host 0 read of line %h finished before the writes", round, lines[k]));
        else if (!reached_media(0, reads[k]))
          model::check_fail($sformatf("round %0d: host 0 read of line %h did not reach its channel", round, lines[k]));

      // the writes go out in the same cycle, or one or two cycles apart
      model::conflicts_open_most[0] = 0;
      since = model::cycle;
      for (int k = 0; k < 3; k++) begin
        model::send(1 + k, OP_WRITE, lines[k], writes[k]);
        model::wait_cycles(round % 3);
      end
      do begin
        model::wait_cycles(1);
        all_done = model::done(1, writes[0]) && model::done(2, writes[1]) && model::done(3, writes[2]);
      end while (!all_done && model::cycle - since < CONFLICT_BOUND);
      for (int k = 0; k < 3; k++)
        if (!model::done(1 + k, writes[k]))
          model::check_fail($sformatf("round %0d: host %0d write of line %h has no Cmp %0d cycles after it was sent",
                                      round, 1 + k, lines[k], CONFLICT_BOUND));
      for (int k = 0; k < 3; k++)
        model::wait_done(0, reads[k]);
      model::note($sformatf("round %0d: %0d BIConflicts of host 0 open at once, writes done after %0d cycles", round,
                            model::conflicts_open_most[0], model::cycle - since));
      if (model::conflicts_open_most[0] < 3)
        model::check_fail($sformatf("round %0d: host 0 had at most %0d BIConflicts open at once, the case needs three",
                                    round, model::conflicts_open_most[0]));
      model::quiesce();
    end
    for (int c = 0; c < CHANNELS; c++) begin
      model::media_latency_min[c] = 20;
      model::media_latency_max[c] = 40;
    end
    model::sweep();
  endtask

  // ALLOCATION RING
  // Review finding S-3. Four caching-read misses into full sets of three banks
  // pass C2 in consecutive cycles, so C4 grants two entries a cycle while the
  // allocation ring writes one entry a cycle. The bank that takes two misses
  // takes them in adjacent cycles, since a bank is not read in the cycle of its
  // own C5 write. Each miss evicts a way of a host other than the requester.
  // Every miss must complete within RING_BOUND cycles, each set's holder must
  // see exactly one BISnp for its ways, and no entry may be lost
  // (TRACKER_OCCUPANCY returns to zero) or snoop two lines at once.
  localparam int RING_BOUND = 2000;

  function automatic logic [30:0] ring_line(int round, int k, int bank, int way);
    return model::slot_line(1 + (round + k) % 2, 22'h4000 + 8 * (4 * round + k) + bank + 2048 * way);
  endfunction

  task automatic test_allocation_ring();
    logic [15:0] tags [HOSTS];
    logic [30:0] missed [HOSTS];
    logic [31:0] data;
    int banks [HOSTS];
    int holder [HOSTS];
    int snoops_before [HOSTS];
    int snoops_after;
    longint since;
    bit all_done;
    op_e kind;
    start_up();
    for (int h = 0; h < HOSTS; h++)
      model::round_trip[h] = 20 + 10 * h;
    for (int round = 0; round < 24; round++) begin
      int first;
      int twice;
      first = round % BANKS;
      twice = round % 3;
      for (int k = 0; k < HOSTS; k++) begin
        int distinct;
        distinct = k <= twice ? k : k - 1;
        banks[k] = (first + 3 * distinct) % BANKS;
        holder[k] = (k + 1 + round % 3) % HOSTS;
      end

      // fill the four sets, some ways modified
      for (int k = 0; k < HOSTS; k++)
        for (int way = 0; way < 4; way++) begin
          logic [15:0] tag;
          model::send(holder[k], way % 2 == 0 ? OP_RD_OWN : OP_RD_SHARED, ring_line(round, k, banks[k], way), tag);
        end
      model::quiesce();
      for (int k = 0; k < HOSTS; k++)
        model::modify(holder[k], ring_line(round, k, banks[k], (round + k) % 2 == 0 ? 0 : 2));
      for (int k = 0; k < HOSTS; k++) begin
        snoops_before[k] = 0;
        for (int way = 0; way < 4; way++)
          snoops_before[k] += model::snoops_for(holder[k], ring_line(round, k, banks[k], way));
      end

      // the misses, host k in cycle k, at each phase of the rotating bank order
      while (model::cycle % BANKS != round % BANKS)
        model::wait_cycles(1);
      since = model::cycle;
      for (int k = 0; k < HOSTS; k++) begin
        case ((round + k) % 3)
          0: kind = OP_RD_OWN;
          1: kind = OP_RD_SHARED;
          default: kind = OP_RD_DATA;
        endcase
        missed[k] = ring_line(round, k, banks[k], 4);
        if (!model::can_issue(k, kind, missed[k]))
          model::check_fail($sformatf("round %0d: host %0d cannot send its miss", round, k));
        tags[k] = model::issue(k, kind, missed[k]);
        model::wait_cycles(1);
      end
      model::reg_read(REG_OCCUPANCY, data);
      if (data[7:0] > TRACKER_ENTRIES)
        model::check_fail($sformatf("round %0d: TRACKER_OCCUPANCY %0d beyond %0d entries", round, data[7:0], TRACKER_ENTRIES));
      do begin
        model::wait_cycles(1);
        all_done = 1;
        for (int k = 0; k < HOSTS; k++)
          all_done &= model::done(k, tags[k]);
      end while (!all_done && model::cycle - since < RING_BOUND);
      for (int k = 0; k < HOSTS; k++)
        if (!model::done(k, tags[k]))
          model::check_fail($sformatf("round %0d: host %0d miss of line %h in bank %0d not complete after %0d cycles",
                                      round, k, missed[k], banks[k], RING_BOUND));
      model::quiesce();
      for (int k = 0; k < HOSTS; k++) begin
        snoops_after = 0;
        for (int way = 0; way < 4; way++)
          snoops_after += model::snoops_for(holder[k], ring_line(round, k, banks[k], way));
        if (snoops_after != snoops_before[k] + 1)
          model::check_fail($sformatf("round %0d: host %0d saw %0d BISnps for its ways of the set of line %h, expected one",
                                      round, holder[k], snoops_after - snoops_before[k], missed[k]));
      end
      model::reg_expect(REG_OCCUPANCY, 32'hff, 32'h0, $sformatf("TRACKER_OCCUPANCY after round %0d", round));
      model::drop_all();
    end
    for (int h = 0; h < HOSTS; h++)
      model::round_trip[h] = 24;
    model::sweep();
  endtask

  // RETIRED SET WRITE-BACKS
  // Review finding S-4. A double-bit error is injected into the word that
  // holds a host's line, so the line's way is retired and the directory loses
  // the line. The holder's write-back or clean evict of it then misses in a
  // set with a retired way. The decision table says that write-backs and clean
  // evicts never need back-invalidation, so it must complete with Cmp within
  // RETIRE_BOUND cycles and no host may see a BISnp for the line, least of all
  // the writer, which would answer only after that Cmp. In the first four cases
  // another host's miss in the set retires the way first; in the last four the
  // write-back's own pass finds the error.
  localparam int RETIRE_BOUND = 1000;

  task automatic test_retired_write_back();
    logic [15:0] tag;
    logic [31:0] data;
    logic [30:0] line;
    int snoops_before [HOSTS];
    longint since;
    op_e op;
    int writer;
    start_up();
    model::reg_write(REG_IRQ_ENABLE, 32'h2);
    for (int c = 0; c < 8; c++) begin
      string what;
      writer = c % HOSTS;
      line = model::slot_line(1 + c % 2, 22'h0600 + 8 * c + (3 * c) % BANKS);
      case (c % 4)
        0: op = OP_WB_INV;
        1: op = OP_WB_SHARED;
        default: op = OP_CLEAN_EVICT;
      endcase
      what = $sformatf("case %0d, host %0d op %0d of line %h", c, writer, op, line);
      model::strict_snoops = 0;

      // both codewords of the word that takes the line get two flipped bits
      model::reg_write(REG_INJECT_MASK_LO, 32'h0000_0003);
      model::reg_write(REG_INJECT_MASK_HI, 32'h0000_0003);
      model::reg_write(REG_INJECT_CTRL, 32'h1);
      model::access(writer, c % 4 == 3 ? OP_RD_SHARED : OP_RD_OWN, line);
      model::wait_cycles(20);
      model::reg_expect(REG_INJECT_CTRL, 32'h1, 32'h0, {what, ": INJECT_CTRL after the flipped write"});
      if (c % 4 < 2)
        model::modify(writer, line);
      if (c < 4) begin
        model::access((writer + 1) % HOSTS, OP_RD_SHARED, line + 31'h800);
        model::reg_read(REG_DIR_UNCORRECTED, data);
        if (data[15:0] == 0)
          model::check_fail({what, ": the miss of another line of the set found no double-bit error"});
      end

      for (int h = 0; h < HOSTS; h++)
        snoops_before[h] = model::snoops_for(h, line);
      since = model::cycle;
      tag = model::issue(writer, op, line);
      while (!model::done(writer, tag) && model::cycle - since < RETIRE_BOUND)
        model::wait_cycles(1);
      if (!model::done(writer, tag))
        model::check_fail($sformatf("%s: no Cmp %0d cycles after it was sent", what, RETIRE_BOUND));
      for (int h = 0; h < HOSTS; h++)
        if (model::snoops_for(h, line) != snoops_before[h]) begin
          string who;
          who = h == writer ? "the writer" : "another host";
          model::check_fail($sformatf("%s: host %0d (%s) saw %0d BISnps for the line", what, h, who,
                                      model::snoops_for(h, line) - snoops_before[h]));
        end
      model::quiesce();

      model::reg_read(REG_DIR_ERR_WHERE, data);
      if (!data[31] || data[10:0] != line[10:0])
        model::check_fail($sformatf("%s: DIR_ERR_WHERE %h does not name bank and set of the line", what, data));
      model::reg_read(REG_DIR_UNCORRECTED, data);
      if (data[15:0] == 0)
        model::check_fail({what, ": no double-bit error counted"});
      for (int way = 0; way < 2; way++)
        model::reg_write(REG_DIR_RETIRE_CLEAR, {18'd0, 2'(way), 1'b0, line[10:0]});
      model::reg_write(REG_DIR_UNCORRECTED, 32'hffff);
      model::reg_write(REG_IRQ_STATUS, 32'h2);
      model::reg_expect(REG_IRQ_STATUS, 32'h2, 32'h0, {what, ": IRQ_STATUS after clear"});
      model::drop_all();
      model::strict_snoops = 1;
    end
    model::sweep();
  endtask

  // RETIRED PENDING WAY
  // Review finding R3-1. A double-bit error is injected into the directory
  // write that marks a line's way pending for a back-invalidation, and the way
  // is retired before the request is released, so the released request finds
  // no pending way. The line sits in way 1 of its set, behind a shared line in
  // way 0. Four variants: the holder holds the line modified or clean, and a
  // current read of another line of the set decodes the error while the entry
  // waits, or no other request does (then the holder's write-back or the
  // released request itself decodes it). The released request must complete
  // within RETIRED_BOUND cycles, its entry must free, and the way must stay
  // retired: the error counted once in DIR_UNCORRECTED, DIR_ERR_WHERE naming
  // the way, IRQ_STATUS[1] and apb_irq set, and a later miss in the set still
  // back-invalidated at all four hosts.
  localparam int RETIRED_BOUND = 3000;
  localparam int RETIRED_HOLD = 400;       // round trip of the line's holder

  // A string per part, since a conditional operator pads the shorter string.
  function automatic string variant_name(bit dirty, bit other_read);
    string holder_state;
    string retired_by;
    if (dirty)
      holder_state = "modified";
    else
      holder_state = "clean";
    if (other_read)
      retired_by = "another read retires the way";
    else
      retired_by = "no other read";
    return {holder_state, ", ", retired_by};
  endfunction

  // The next directory write gets two flipped bits in way 1's codeword (macro 0, bits 33:32).
  task automatic arm_way1_flip();
    model::reg_write(REG_INJECT_MASK_LO, 32'h0);
    model::reg_write(REG_INJECT_MASK_HI, 32'h0000_0003);
    model::reg_write(REG_INJECT_CTRL, 32'h1);
  endtask

  task automatic wait_snoop(int h, logic [30:0] line, int seen, string what);
    longint since;
    since = model::cycle;
    while (model::snoops_for(h, line) == seen && model::cycle - since < 200)
      model::wait_cycles(1);
    if (model::snoops_for(h, line) == seen)
      model::check_fail($sformatf("%s: the holder saw no BISnp for line %h", what, line));
  endtask

  // A miss of a new line of the set must back-invalidate that line at every host.
  task automatic expect_set_retired(int h, logic [30:0] probe, string what);
    int seen [HOSTS];
    for (int other = 0; other < HOSTS; other++)
      seen[other] = model::snoops_for(other, probe);
    model::access(h, OP_RD_CUR, probe);
    for (int other = 0; other < HOSTS; other++)
      if (model::host_can_map(other, probe) && model::snoops_for(other, probe) == seen[other])
        model::check_fail($sformatf("%s: host %0d saw no BISnp for a later miss in the set, so the way is no longer retired",
                                    what, other));
  endtask

  task automatic expect_retired_way(logic [30:0] line, string what);
    model::reg_expect(REG_DIR_UNCORRECTED, 32'hffff, 32'h1, {what, ": DIR_UNCORRECTED"});
    model::reg_expect(REG_DIR_CORRECTED, 32'hffff, 32'h0, {what, ": DIR_CORRECTED"});
    model::reg_expect(REG_DIR_ERR_WHERE, 32'h8000_3fff, {1'b1, 17'd0, 2'd1, 1'b0, line[10:0]}, {what, ": DIR_ERR_WHERE"});
    model::reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2, {what, ": IRQ_STATUS"});
    #(APB_PERIOD * 4);
    if (!apb_irq)
      model::check_fail({what, ": apb_irq low with the directory error interrupt enabled"});
  endtask

  // The holder takes the line into way 1, behind a shared line of another host
  // in way 0, and the next directory write is armed with the flip.
  task automatic prepare_retired_case(int holder, int filler, logic [30:0] line, logic [30:0] shared_line, bit dirty);
    model::strict_snoops = 0;
    for (int h = 0; h < HOSTS; h++)
      model::round_trip[h] = 24;
    model::round_trip[holder] = RETIRED_HOLD;
    model::access(filler, OP_RD_SHARED, shared_line);
    model::access(holder, OP_RD_OWN, line);
    if (dirty)
      model::modify(holder, line);
    arm_way1_flip();
  endtask

  // Another host's current read of a line of the set decodes the error first.
  task automatic retire_by_other_read(int reader, logic [30:0] other, string what);
    logic [15:0] tag;
    tag = model::issue(reader, OP_RD_CUR, other);
    model::wait_cycles(40);
    model::reg_expect(REG_DIR_UNCORRECTED, 32'hffff, 32'h1, {what, ": DIR_UNCORRECTED after the other read"});
  endtask

  task automatic finish_retired_case(logic [30:0] line, int prober, logic [30:0] probe, string what);
    model::quiesce();
    model::reg_expect(REG_OCCUPANCY, 32'hff, 32'h0, {what, ": TRACKER_OCCUPANCY"});
    expect_retired_way(line, what);
    expect_set_retired(prober, probe, what);
    model::reg_expect(REG_DIR_UNCORRECTED, 32'hffff, 32'h1, {what, ": DIR_UNCORRECTED after the later miss"});
    model::drop_all();
    model::reg_write(REG_DIR_RETIRE_CLEAR, {18'd0, 2'd1, 1'b0, line[10:0]});
    model::reg_write(REG_DIR_UNCORRECTED, 32'hffff);
    model::reg_write(REG_IRQ_STATUS, 32'h2);
    model::reg_expect(REG_IRQ_STATUS, 32'h2, 32'h0, {what, ": IRQ_STATUS after clear"});
    model::quiesce();
    model::strict_snoops = 1;
  endtask

  // Writes in cases 0 to 3, own reads in cases 4 to 7.
  task automatic test_retired_pending();
    logic [15:0] tag;
    logic [30:0] line;
    longint since;
    op_e op;
    int holder;
    int requester;
    int reader;
    int seen;
    bit dirty;
    bit other_read;
    start_up();
    model::reg_write(REG_IRQ_ENABLE, 32'h2);
    for (int c = 0; c < 8; c++) begin
      string what;
      holder = c % HOSTS;
      requester = (c + 1) % HOSTS;
      reader = (c + 2) % HOSTS;
      op = c < 4 ? OP_WRITE : OP_RD_OWN;
      dirty = c % 2 == 0;
      other_read = c % 4 < 2;
      line = model::slot_line(1 + c % 2, 22'h0500 + 8 * c + (5 * c) % BANKS);
      what = $sformatf("case %0d, host %0d op %0d of line %h, holder %0d %s", c, requester, op, line, holder,
                       variant_name(dirty, other_read));
      prepare_retired_case(holder, reader, line, line + 31'h800, dirty);

      // The request's pending mark is the next directory write and takes the flip.
      seen = model::snoops_for(holder, line);
      since = model::cycle;
      tag = model::issue(requester, op, line);
      wait_snoop(holder, line, seen, what);
      model::reg_expect(REG_INJECT_CTRL, 32'h1, 32'h0, {what, ": INJECT_CTRL after the pending mark"});
      if (other_read) begin
        retire_by_other_read(reader, line + 31'h1000, what);
        if (model::done(requester, tag))
          model::check_fail({what, ": the request completed before the holder answered"});
      end

      while (!model::done(requester, tag) && model::cycle - since < RETIRED_BOUND)
        model::wait_cycles(1);
      if (!model::done(requester, tag))
        model::check_fail($sformatf("%s: the released request has no response %0d cycles after it was sent", what,
                                    RETIRED_BOUND));
      else
        model::note($sformatf("%s: done after %0d cycles", what, model::cycle - since));
      finish_retired_case(line, (c + 3) % HOSTS, line + 31'h1800, what);
    end
    for (int h = 0; h < HOSTS; h++)
      model::round_trip[h] = 24;
    model::sweep();
  endtask

  // RETIRED PENDING WAY OF A COPY LINE
  // Review finding R3-1 for the copy engine. Four moves of 64 lines, back and
  // forth, each reaching an owned line whose way takes the flip with its
  // pending mark, in the four variants of the run above. The move must finish
  // within RETIRED_MOVE_BOUND cycles with every line copied, and the way must
  // stay retired, not be invalidated by the released copy line.
  localparam int RETIRED_MOVE_BOUND = 4000;

  task automatic test_retired_copy();
    logic [30:0] line;
    int holder;
    int filler;
    int reader;
    int seen;
    bit dirty;
    bit other_read;
    int offset;
    start_up();
    model::reg_write(REG_IRQ_ENABLE, 32'h2);
    for (int c = 0; c < 4; c++) begin
      string what;
      holder = c;
      filler = (c + 1) % HOSTS;
      reader = (c + 2) % HOSTS;
      dirty = c % 2 == 0;
      other_read = c < 2;
      offset = 40 + 5 * c;
      line = model::slot_line(0, offset);
      what = $sformatf("move %0d, line %h, holder %0d %s", c, line, holder, variant_name(dirty, other_read));
      prepare_retired_case(holder, filler, line, model::slot_line(1, offset), dirty);

      // Unowned copy lines write no directory word, so the owned line's pending mark takes the flip.
      seen = model::snoops_for(holder, line);
      start_move(0, 64, 4'hf);
      wait_snoop(holder, line, seen, what);
      model::reg_expect(REG_INJECT_CTRL, 32'h1, 32'h0, {what, ": INJECT_CTRL after the pending mark"});
      if (other_read)
        retire_by_other_read(reader, model::slot_line(2, offset), what);
      finish_move(RETIRED_MOVE_BOUND);
      finish_retired_case(line, (c + 3) % HOSTS, model::slot_line(1, offset + 2048), what);
    end
    for (int h = 0; h < HOSTS; h++)
      model::round_trip[h] = 24;
    model::sweep();
  endtask

  // VICTIM PARKED
  // Review finding R3-5. A miss that evicts is granted two entries at C4, for
  // its victim and for its new line. A third host's request for the victim line
  // reaches C2 zero to four cycles after that C4 and must be parked until the
  // victim's holder has answered, because the holder still holds the line
  // modified: the request may reach its channel only after the holder's BIRsp,
  // which follows the holder's write-back. Host 1's misses evict in one, two or
  // three banks in consecutive cycles, and the third host aims at each bank's
  // victim in turn. The third of three misses finds no ring slot at its first
  // C4 and is granted at its retry six cycles later (parked at C4, returned,
  // chosen, then C1 to C4 again), so that C4 is the one aimed at. Host 0 fills
  // each set in way order and holds every line modified. The victim is the way
  // after the bank's last victim, which each round checks by the BISnps that
  // host 0 sees, so a round whose request misses the victim fails.
  localparam int VICTIM_BOUND = 2000;
  localparam int VICTIM_HOLD = 150;        // round trip of the victims' holder

  int victim_next [BANKS];

  function automatic logic [30:0] victim_set_line(int round, int k, int bank, int way);
    return model::slot_line(1 + (round + k) % 2, 22'h6000 + 8 * (3 * round + k) + bank + 2048 * way);
  endfunction

  task automatic test_victim_parked();
    int round;
    round = 0;
    start_up();
    for (int b = 0; b < BANKS; b++)
      victim_next[b] = 0;
    for (int h = 0; h < HOSTS; h++)
      model::round_trip[h] = 24;
    model::round_trip[0] = VICTIM_HOLD;
    for (int count = 1; count <= 3; count++)
      for (int target = 0; target < count; target++)
        for (int offset = 0; offset <= 4; offset++) begin
          int bank [3];
          int victim [3];
          int snoops_before [3][4];
          logic [15:0] misses [3];
          logic [15:0] tag;
          logic [30:0] victim_line;
          longint accepted [3];
          longint request_accepted;
          longint answered;
          longint at_media;
          longint since;
          int third;
          int aim;
          int head_before;
          bit all_done;
          op_e kind;
          string what;
          third = 2 + round % 2;
          case ((count + target + offset) % 3)
            0: kind = OP_WRITE;
            1: kind = OP_RD_CUR;
            default: kind = OP_RD_OWN;
          endcase
          for (int k = 0; k < count; k++)
            bank[k] = (round + 3 * k) % BANKS;
          victim_line = victim_set_line(round, target, bank[target], victim_next[bank[target]]);
          what = $sformatf("round %0d (%0d banks evicting, host %0d op %0d for the victim of bank %0d, %0d cycles after its C4)",
                           round, count, third, kind, bank[target], offset);

          for (int k = 0; k < count; k++) begin
            victim[k] = victim_next[bank[k]];
            for (int way = 0; way < 4; way++)
              model::access(0, OP_RD_OWN, victim_set_line(round, k, bank[k], way));
            for (int way = 0; way < 4; way++) begin
              model::modify(0, victim_set_line(round, k, bank[k], way));
              snoops_before[k][way] = model::snoops_for(0, victim_set_line(round, k, bank[k], way));
            end
          end
          head_before = 0;
          if (model::snoop_head[0].exists(victim_line))
            head_before = model::snoop_head[0][victim_line];

          // The request is accepted 2 + offset cycles after the aimed miss, so
          // it is at C2 offset cycles after that miss's C4.
          aim = target + 2 + offset + (target == 2 ? 6 : 0);
          for (int t = 0; t <= aim; t++) begin
            if (t < count)
              misses[t] = model::issue(1, (round + t) % 2 == 0 ? OP_RD_OWN : OP_RD_SHARED,
                                       victim_set_line(round, t, bank[t], 4));
            if (t == aim)
              tag = model::issue(third, kind, victim_line);
            model::wait_cycles(1);
          end
          model::wait_cycles(3);
          for (int k = 0; k < count; k++) begin
            accepted[k] = -1;
            if (model::outstanding[1].exists(misses[k]))
              accepted[k] = model::outstanding[1][misses[k]].accepted;
          end
          request_accepted = -1;
          if (model::outstanding[third].exists(tag))
            request_accepted = model::outstanding[third][tag].accepted;
          for (int k = 1; k < count; k++)
            if (accepted[k] != accepted[0] + k)
              model::check_fail($sformatf("%s: host 1 misses accepted in cycles %0d and %0d, not consecutive", what,
                                          accepted[0], accepted[k]));
          if (request_accepted - accepted[target] != aim - target)
            model::check_fail($sformatf("%s: the request was accepted %0d cycles after the miss, the case needs %0d", what,
                                        request_accepted - accepted[target], aim - target));

          answered = -1;
          at_media = -1;
          since = model::cycle;
          do begin
            model::wait_cycles(1);
            if (answered < 0 && model::snoop_head[0].exists(victim_line))
              if (model::snoop_head[0][victim_line] != head_before)
                answered = model::cycle;
            if (at_media < 0 && model::outstanding[third].exists(tag))
              if (model::outstanding[third][tag].at_media >= 0)
                at_media = model::outstanding[third][tag].at_media;
            all_done = model::done(third, tag);
            for (int k = 0; k < count; k++)
              all_done &= model::done(1, misses[k]);
          end while (!all_done && model::cycle - since < VICTIM_BOUND);
          if (!all_done)
            model::check_fail($sformatf("%s: not every request complete after %0d cycles", what, VICTIM_BOUND));
          if (answered < 0)
            model::check_fail($sformatf("%s: host 0 never answered for the victim line %h", what, victim_line));
          else if (at_media >= 0 && at_media <= answered)
            model::check_fail($sformatf("%s: the request for victim line %h reached its channel in cycle %0d, before its holder answered in cycle %0d",
                                        what, victim_line, at_media, answered));
          model::quiesce();

          // one BISnp for each victim, and for the way after it when the
          // request was an own read that evicted in turn
          for (int k = 0; k < count; k++) begin
            int last;
            last = victim[k];
            for (int way = 0; way < 4; way++) begin
              int expected;
              int seen;
              expected = way == victim[k] ? 1 : 0;
              if (k == target && kind == OP_RD_OWN && way == (victim[k] + 1) % 4) begin
                expected = 1;
                last = way;
              end
              seen = model::snoops_for(0, victim_set_line(round, k, bank[k], way)) - snoops_before[k][way];
              if (seen != expected)
                model::check_fail($sformatf("%s: host 0 saw %0d BISnps for way %0d of the set in bank %0d, expected %0d",
                                            what, seen, way, bank[k], expected));
            end
            victim_next[bank[k]] = (last + 1) % 4;
          end
          model::reg_expect(REG_OCCUPANCY, 32'hff, 32'h0, {what, ": TRACKER_OCCUPANCY"});
          model::drop_all();
          round++;
        end
    for (int h = 0; h < HOSTS; h++)
      model::round_trip[h] = 24;
    model::sweep();
  endtask

  // RELEASED READS
  // One set of one bank holds four lines that the hosts pass between them by
  // own reads, shared reads and writes, so its entries release requests all the
  // time, while every host also streams current reads of other lines of the set.
  // Requests parked on the set's entries and the stream contend for the bank's
  // read in nearly every cycle, and the stream keeps the set in C3 and C4. Only
  // these four lines take ways in the set, so no request evicts.
  // Each released request must reach its channel within RELEASE_BOUND cycles of
  // the last BIRsp of its entry. With three hosts ahead of it and six slots a host
  // in use, the bank reads it within 4 x (27 + 3) + 6 cycles of its first refusal,
  // and 24 cycles cover the path from the BIRsp to C2 and from the read on.
  localparam int RELEASE_BOUND = 150;
  localparam int RELEASE_ROUNDS = 4;
  localparam int RELEASE_CYCLES = 4000;    // traffic of one round
  localparam int RELEASE_STREAM = 12;      // current-read lines of the set
  localparam int RELEASE_SLOTS = 6;        // slots of a host in use, at most
  localparam int RELEASE_STREAM_READS = 3; // a host streams while fewer reads are open
  localparam int RELEASE_LEAST = 60;       // releases a round must see
  localparam int RELEASE_DRAIN = 4000;

  logic [30:0] release_lines [4];
  logic [30:0] release_stream [RELEASE_STREAM];

  // Slots that a host may fill, counting a write-back for every line it holds
  // modified, since a BISnp turns each into one.
  function automatic int release_slots(int h);
    int count;
    count = model::outstanding[h].num();
    for (int way = 0; way < 4; way++)
      if (model::state_of(h, release_lines[way]) == C_M)
        count++;
    return count;
  endfunction

  function automatic void release_traffic(int h);
    logic [30:0] line;
    int pick;
    op_e op;
    if (release_slots(h) >= RELEASE_SLOTS)
      return;
    line = release_lines[$urandom_range(3)];
    case (model::state_of(h, line))
      C_I: begin
        pick = $urandom_range(99);
        op = pick < 45 ? OP_RD_OWN : pick < 75 ? OP_WRITE : pick < 90 ? OP_RD_SHARED : OP_RD_CUR;
        if (model::can_issue(h, op, line))
          void'(model::issue(h, op, line));
      end
      C_E:
        if (!model::line_busy(h, line) && !model::snoop_pending(h, line) && $urandom_range(3) == 0)
          model::modify(h, line);
      default: ;
    endcase

    line = release_stream[$urandom_range(RELEASE_STREAM - 1)];
    if (release_slots(h) < RELEASE_SLOTS && model::open_reqs[h] < RELEASE_STREAM_READS && model::can_issue(h, OP_RD_CUR, line))
      void'(model::issue(h, OP_RD_CUR, line));
  endfunction

  task automatic test_released_reads();
    longint since;
    start_up();
    for (int c = 0; c < CHANNELS; c++) begin
      model::media_latency_min[c] = 8;
      model::media_latency_max[c] = 16;
    end
    model::release_bound = RELEASE_BOUND;
    for (int round = 0; round < RELEASE_ROUNDS; round++) begin
      int offset;
      int releases;
      longint shortest;
      longint longest;
      offset = 22'h7000 + 8 * 29 * round + 3 * round;
      for (int way = 0; way < 4; way++)
        release_lines[way] = model::slot_line(1 + way % 2, offset + 2048 * way);
      for (int k = 0; k < RELEASE_STREAM; k++)
        release_stream[k] = model::slot_line(1 + k % 2, offset + 2048 * (8 + k));

      // host 3 takes the whole set first
      for (int h = 0; h < HOSTS; h++)
        model::round_trip[h] = 30;
      for (int way = 0; way < 4; way++)
        model::access(3, OP_RD_OWN, release_lines[way]);
      for (int h = 0; h < HOSTS; h++)
        model::round_trip[h] = 40 + 25 * ((h + round) % 4);

      model::release_waits.delete();
      model::release_due.delete();
      model::release_watch = 1;
      repeat (RELEASE_CYCLES) begin
        for (int h = 0; h < HOSTS; h++)
          release_traffic(h);
        model::wait_cycles(1);
      end
      since = model::cycle;
      while (!model::all_idle() && model::cycle - since < RELEASE_DRAIN)
        model::wait_cycles(1);
      if (!model::all_idle()) begin
        model::check_fail($sformatf("round %0d: hosts not idle %0d cycles after the traffic stopped", round, RELEASE_DRAIN));
        model::dump_outstanding();
        model::release_watch = 0;
        return;
      end
      model::release_watch = 0;
      releases = model::release_waits.size();
      shortest = RELEASE_BOUND;
      longest = 0;
      foreach (model::release_waits[i]) begin
        if (model::release_waits[i] < shortest)
          shortest = model::release_waits[i];
        if (model::release_waits[i] > longest)
          longest = model::release_waits[i];
      end
      model::note($sformatf("round %0d: bank %0d set %0d, %0d released requests at a channel %0d to %0d cycles after their last BIRsp",
                            round, offset % 8, (offset / 8) % 256, releases, shortest, longest));
      if (releases < RELEASE_LEAST)
        model::check_fail($sformatf("round %0d: only %0d released requests reached a channel, the case needs %0d",
                                    round, releases, RELEASE_LEAST));
      model::drop_all();
      model::reg_expect(REG_OCCUPANCY, 32'hff, 32'h0, $sformatf("round %0d: TRACKER_OCCUPANCY", round));
    end
    for (int h = 0; h < HOSTS; h++)
      model::round_trip[h] = 24;
    for (int c = 0; c < CHANNELS; c++) begin
      model::media_latency_min[c] = 20;
      model::media_latency_max[c] = 40;
    end
    model::sweep();
  endtask

  // RELEASED REQUESTS UNDER LOAD
  // Directed runs of review rows R5-2 to R5-5. Each released request must reach
  // its channel within a bound taken from the specification (bank reads of
  // released requests), counted from the last BIRsp of its entry. A request that
  // takes its host's place in a bank's queue passes C2 at most 67 + 5D cycles
  // after its release, plus one cycle for each release to its host in between,
  // where D is the time in which its channel accepts 16 lines. The specification
  // gives no figure from the BIRsp to the release, for which we allow PLACE_PATH
  // cycles (3 are seen). After the pass at most three requests are ahead of it in
  // its issue queue, and C5 serves that queue within eight issues of the channel,
  // so at most 36 lines reach the channel before it, fewer than the 48 of 3D.
  // C3 to C7 and a write's second beat add six cycles.
  localparam int PLACE_PATH = 8;

  // D for a channel whose ready is held low for hold cycles and then is high in
  // the first high cycles of each period, or always with period 0. A line takes
  // two beats.
  function automatic longint lines_time(int hold, int period, int high);
    return longint'(hold) + longint'(period == 0 ? 32 : ((32 + high - 1) / high) * period);
  endfunction

  function automatic longint place_bound(longint lines_cycles, int releases);
    return PLACE_PATH + 67 + 5 * lines_cycles + releases + 3 * lines_cycles + 6;
  endfunction

  // A line of the given bank and set in a slot's granule; way sets the tag.
  function automatic logic [30:0] bank_line(int slot, int bank, int set, int way);
    return model::slot_line(slot, 2048 * way + 8 * set + bank);
  endfunction

  task automatic short_media();
    for (int c = 0; c < CHANNELS; c++) begin
      model::media_latency_min[c] = 8;
      model::media_latency_max[c] = 16;
    end
  endtask

  task automatic released_finish();
    for (int h = 0; h < HOSTS; h++)
      model::round_trip[h] = 24;
    for (int c = 0; c < CHANNELS; c++) begin
      model::media_latency_min[c] = 20;
      model::media_latency_max[c] = 40;
    end
    model::sweep();
  endtask

  function automatic void release_start(int bound);
    model::release_bound = bound;
    model::release_log.delete();
    model::release_due.delete();
    model::release_watch = 1;
  endfunction

  task automatic hold_channel(int channel, bit hold);
    model::media_ready_period[channel] = hold ? 1 : 0;
    model::media_ready_high[channel] = 0;
  endtask

  // Released requests of the round that reached a channel, against the count due
  function automatic void release_summary(string what, int due);
    longint shortest;
    longint longest;
    shortest = 0;
    longest = 0;
    foreach (model::release_log[i]) begin
      longint waited;
      waited = model::release_log[i].arrival - model::release_log[i].birsp;
      if (i == 0 || waited < shortest)
        shortest = waited;
      if (waited > longest)
        longest = waited;
    end
    model::note($sformatf("%s: %0d released requests at a channel %0d to %0d cycles after their last BIRsp, bound %0d",
                          what, model::release_log.size(), shortest, longest, model::release_bound));
    if (model::release_log.size() != due)
      model::check_fail($sformatf("%s: %0d released requests reached a channel, %0d are due", what, model::release_log.size(), due));
  endfunction

  function automatic longint release_arrival(logic [30:0] line);
    foreach (model::release_log[i])
      if (model::release_log[i].line == line)
        return model::release_log[i].arrival;
    return -1;
  endfunction

  function automatic longint release_birsp(logic [30:0] line);
    foreach (model::release_log[i])
      if (model::release_log[i].line == line)
        return model::release_log[i].birsp;
    return -1;
  endfunction

  task automatic release_round_end(string what);
    longint since;
    since = model::cycle;
    while (!model::all_idle() && model::cycle - since < 20000)
      model::wait_cycles(1);
    if (!model::all_idle()) begin
      model::check_fail($sformatf("%s: hosts not idle 20000 cycles after the traffic stopped", what));
      model::dump_outstanding();
    end
    model::release_watch = 0;
    model::release_due.delete();
    model::drop_all();
    model::reg_expect(REG_OCCUPANCY, 32'hff, 32'h0, {what, ": TRACKER_OCCUPANCY"});
  endtask

  // Writes of two hosts to other sets of one bank and channel, while on
  bit room_on = 0;
  bit [HOSTS-1:0] room_streamers;
  int room_slot;
  int room_bank;
  int room_way;
  int room_next [HOSTS];

  always @(posedge core_clk)
    if (room_on)
      for (int h = 0; h < HOSTS; h++)
        if (room_streamers[h]) begin
          logic [30:0] line;
          line = bank_line(room_slot, room_bank, 64 + 16 * (h % 2) + room_next[h] % 16, room_way + h);
          if (model::can_issue(h, OP_WRITE, line)) begin
            void'(model::issue(h, OP_WRITE, line));
            room_next[h]++;
          end
        end

  // RELEASED REQUEST PARKED FOR QUEUE ROOM (R5-2)
  // A host writes or own-reads a line of one bank that another host holds
  // exclusive. Once its request has taken an entry, the two other hosts stream
  // writes to other sets of the same bank and channel, whose ready is high in
  // only a few cycles of each period, so the bank's issue queue for that channel
  // is nearly always full when the holder answers. The released request is read
  // by its bank and parked for queue room, and new writes of the stream are at C2
  // in nearly every cycle to take each place that the channel frees. The round
  // trip changes with the round, so the release meets the ready pattern at
  // different phases.
  localparam int ROOM_ROUNDS = 16;
  localparam int ROOM_PATTERNS = 4;

  task automatic test_released_room();
    int periods [ROOM_PATTERNS];
    int highs [ROOM_PATTERNS];
    periods = '{8, 12, 6, 10};
    highs = '{1, 2, 1, 2};
    start_up();
    short_media();
    for (int round = 0; round < ROOM_ROUNDS; round++) begin
      int channel;
      int requester;
      int holder;
      int pattern;
      logic [30:0] line;
      logic [15:0] tag;
      longint since;
      string what;
      what = $sformatf("round %0d", round);
      room_slot = 1 + round % 2;
      channel = room_slot / 2;
      room_bank = (3 * round + 2) % 8;
      room_way = 16 * round + 1;
      pattern = round % ROOM_PATTERNS;
      requester = round % HOSTS;
      holder = (round + 1) % HOSTS;
      room_streamers = 4'b1111 & ~(4'b1 << requester) & ~(4'b1 << holder);
      line = bank_line(room_slot, room_bank, 8 + round, 16 * round);
      model::access(holder, OP_RD_OWN, line);
      model::round_trip[holder] = 150 + 7 * round;
      release_start(int'(place_bound(lines_time(0, periods[pattern], highs[pattern]), 1)));
      model::send(requester, round % 3 == 0 ? OP_RD_OWN : OP_WRITE, line, tag);
      since = model::cycle;
      while (model::snoops_for(holder, line) < 1 && model::cycle - since < 200)
        model::wait_cycles(1);
      if (model::snoops_for(holder, line) < 1)
        model::check_fail($sformatf("%s: host %0d saw no BISnp for line %h, so the request took no entry", what, holder, line));

      // the stream lasts until the request is done, or past its bound
      model::media_ready_period[channel] = periods[pattern];
      model::media_ready_high[channel] = highs[pattern];
      room_on = 1;
      since = model::cycle;
      while (!model::done(requester, tag) && model::cycle - since < model::round_trip[holder] + model::release_bound + 200)
        model::wait_cycles(1);
      room_on = 0;
      model::media_ready_period[channel] = 0;
      release_round_end(what);
      release_summary($sformatf("%s: bank %0d channel %0d, ready %0d of %0d cycles", what, room_bank, channel,
                                highs[pattern], periods[pattern]), 1);
    end
    released_finish();
  endtask

  // NEW REQUESTS BEHIND A STREAM
  // Other hosts stream writes to other sets of one bank and channel, whose ready
  // is high in only a few cycles of each period, so the bank's issue queue for
  // that channel is nearly always full. A third host sends new requests of that
  // bank into the stream one at a time. Each is refused for queue room, must
  // take its host's place in the bank queue and pass within the bound below.
  // Without the place it passes only if one of its retries meets a free place,
  // which depends on the phase of its retries against the ready pattern, so the
  // rounds vary the pattern, the channel, the bank, the requester, the kind and
  // the send offset. Lines that the holder has exclusive are back-invalidated, so
  // the BISnp marks the pass at C2. Other lines are marked by their arrival at the
  // channel.
  //
  // The bound is the specification's for a new request in the bank queue, which
  // holds while capacity does not refuse it. Here at most one request of the
  // round keeps an entry past C4, but the run does not check that capacity never
  // refuses (new_below_ten covers the claim's bound). A request accepted in cycle a is first at C2
  // by a + 2. It either passes there or is first refused there, and then passes
  // within 5 (D + 16) cycles. On the way to the channel at most 3D + 6 cycles
  // follow the pass, as for a released request (place_bound). The specification
  // gives no figure from the pass to the BISnp, for which we allow BEHIND_SNOOP
  // cycles (14 are seen from the send to the BISnp when nothing waits).
  localparam int BEHIND_ROUNDS = 16;
  localparam int BEHIND_SENDS = 3;
  localparam int BEHIND_PATTERNS = 4;
  localparam int BEHIND_SNOOP = 16;

  // Sends one request and waits for its mark: the BISnp to the holder of a held
  // line, or the arrival of a free line at its channel.
  task automatic send_marked(input int requester, input op_e op, input logic [30:0] line, input int holder,
                             input bit held, input longint since, input longint bound, output logic [15:0] tag,
                             output longint accepted, output longint marked);
    model::send(requester, op, line, tag);
    accepted = -1;
    marked = -1;
    while (marked < 0 && model::cycle - since < bound + 200) begin
      model::wait_cycles(1);
      if (!model::outstanding[requester].exists(tag))
        marked = model::cycle;
      else begin
        if (accepted < 0)
          accepted = model::outstanding[requester][tag].accepted;
        if (held && model::snoops_for(holder, line) > 0)
          marked = model::cycle;
        else if (!held && model::outstanding[requester][tag].at_media >= 0)
          marked = model::outstanding[requester][tag].at_media;
      end
    end
    if (accepted < 0)
      accepted = since;
  endtask

  function automatic string mark_event(bit held, longint marked);
    if (held && marked < 0)
      return "had no BISnp";
    else if (held)
      return "had its BISnp";
    else if (marked < 0)
      return "had not reached its channel";
    return "reached its channel";
  endfunction

  function automatic longint behind_bound(longint lines_cycles, bit held);
    return 2 + 5 * (lines_cycles + 16) + (held ? BEHIND_SNOOP : 3 * lines_cycles + 6);
  endfunction

  task automatic test_new_behind_stream();
    int periods [BEHIND_PATTERNS];
    int highs [BEHIND_PATTERNS];
    op_e kinds [4];
    int rounds;
    periods = '{8, 6, 12, 10};
    highs = '{1, 1, 2, 1};
    kinds = '{OP_RD_OWN, OP_RD_SHARED, OP_WRITE, OP_RD_CUR};
    rounds = BEHIND_ROUNDS;
    void'($value$plusargs("behind_rounds=%d", rounds));
    start_up();
    short_media();
    for (int round = 0; round < rounds; round++) begin
      int channel;
      int requester;
      int holder;
      int pattern;
      bit held;
      longint lines_cycles;
      longint bound;
      longint longest;
      string what;
      what = $sformatf("round %0d", round);
      pattern = (round / 4) % BEHIND_PATTERNS;
      held = (round + round / 4) % 2 == 0;
      room_slot = 1 + (round / 2) % 2;
      channel = room_slot / 2;
      room_bank = (3 * round + 2) % 8;
      room_way = 16 * round + 1;
      requester = round % HOSTS;
      holder = (round + 1) % HOSTS;
      room_streamers = 4'b1111 & ~(4'b1 << requester);
      if (held)
        room_streamers &= ~(4'b1 << holder);
      lines_cycles = lines_time(0, periods[pattern], highs[pattern]);
      bound = behind_bound(lines_cycles, held);

      for (int k = 0; k < BEHIND_SENDS; k++)
        if (held)
          model::access(holder, OP_RD_OWN, bank_line(room_slot, room_bank, 8 + BEHIND_SENDS * round + k, 300 + round));
      model::round_trip[holder] = 30;
      model::media_ready_period[channel] = periods[pattern];
      model::media_ready_high[channel] = highs[pattern];
      room_on = 1;
      model::wait_cycles(150 + round);

      longest = 0;
      for (int k = 0; k < BEHIND_SENDS; k++) begin
        logic [30:0] line;
        logic [15:0] tag;
        op_e op;
        longint since;
        longint accepted;
        longint marked;
        line = bank_line(room_slot, room_bank, 8 + BEHIND_SENDS * round + k, 300 + round);
        op = kinds[(round + k) % 4];
        model::wait_cycles(20 + (5 * round + 3 * k) % 16);
        since = model::cycle;
        send_marked(requester, op, line, holder, held, since, bound, tag, accepted, marked);
        if (marked < 0 || marked - accepted > bound) begin
          string event_name;
          string path;
          path = held ? $sformatf("%0d", BEHIND_SNOOP) : "3D + 6";
          event_name = mark_event(held, marked);
          model::check_fail($sformatf("%s: host %0d op %0d line %h %s %0d cycles after its acceptance in cycle %0d, over the new request bound %0d = 2 + 5 (D + 16) + %s with D = %0d (ready %0d of %0d)",
                                      what, requester, op, line, event_name, (marked < 0 ? model::cycle : marked) - accepted,
                                      accepted, bound, path, lines_cycles, highs[pattern], periods[pattern]));
        end
        else if (marked - accepted > longest)
          longest = marked - accepted;

        // a late request is let through, so that the rounds after it still run
        if (marked < 0)
          room_on = 0;
        model::wait_done(requester, tag);
        room_on = 1;
      end

      room_on = 0;
      model::media_ready_period[channel] = 0;
      release_round_end(what);
      model::note($sformatf("%s: host %0d, %s lines, bank %0d channel %0d, ready %0d of %0d, longest wait %0d, bound %0d",
                            what, requester, held ? "held" : "free", room_bank, channel, highs[pattern], periods[pattern], longest, bound));
    end
    released_finish();
  endtask

  // Current reads and writes that fill the issue queues of a channel held low
  task automatic fill_queue(int h, int slot, int bank, int set, int way, int reads, int writes);
    logic [15:0] tag;
    for (int i = 0; i < reads; i++)
      model::send(h, OP_RD_CUR, bank_line(slot, bank, set + i, way), tag);
    for (int i = 0; i < writes; i++)
      model::send(h, OP_WRITE, bank_line(slot, bank, set + reads + i, way), tag);
  endtask

  // NEW REQUESTS BELOW TEN FREE ENTRIES
  // Review row R8-2. Two hosts stream writes to other sets of one bank and
  // channel, whose ready is high in only a few cycles of each period, as in
  // new_behind_stream, and the third host sends new requests of that bank into
  // the streams one at a time. Before the sends the two streaming hosts own-read
  // BELOW_HELD lines of other banks that the fourth host holds, and the fourth
  // host answers those BISnps only once the round's sends are done, so their
  // entries stay taken and at most two are free. The fourth host also streams
  // writes to a bank of the other channel, which is always ready, so three other
  // requesters want entries in nearly every cycle. Lines that the first streaming
  // host holds exclusive are back-invalidated, so the BISnp marks the pass, and
  // other lines are marked by their arrival at the channel, as in
  // new_behind_stream. The BISnps that no host has answered yet must show at
  // least seven entries in use in every cycle of the sends, and
  // TRACKER_OCCUPANCY is read before the sends and after each one.
  //
  // The bound is the bank queue's for a new request. While a new request waits,
  // only reservations of requests in C3 to C5 take entries besides the held ones,
  // and a request whose line has no holder takes no entry at C4, so two entries
  // are available within E = 4 cycles of any cycle. A request accepted in cycle a
  // is at C2 by a + 2. Until capacity refuses it, it holds its host's place from
  // its first failure and passes within 3 (D + 16) cycles of it, since only the
  // two streaming hosts can be ahead of it in the queue (the specification allows
  // four for any traffic). A capacity refusal opens its host's claim.
  // The copy engine is idle, so the order reaches that claim after at most four
  // claims of the three other hosts, one host twice when the first claim was
  // taken where a step of the order left it. A streaming host's claim ends within
  // E + L + 3 (D + 16) cycles of the order reaching it, with L = 67, and the
  // fourth host's within E + L + (32 + 16), alone in its bank on the always ready
  // channel (D = 32). The repeated claim is counted as a streaming host's, the
  // longer of the two. Nothing in the round but the new request itself needs an
  // entry at C4, so the allocation ring refuses no claiming slot. The
  // specification gives no figure for the order to move from one claim to the
  // next, for which we allow BELOW_STEP cycles a claim. Once the order stands at
  // the new request's claim it passes within E + L + 3 (D + 16), and its BISnp or
  // its arrival at the channel follows as in behind_bound.
  localparam int BELOW_ROUNDS = 16;
  localparam int BELOW_SENDS = 3;
  localparam int BELOW_HELD = 14;
  localparam int BELOW_AVAILABLE = 4;      // E
  localparam int BELOW_RETRY = 67;         // L
  localparam int BELOW_AHEAD = 2;
  localparam int BELOW_STEP = 5;
  localparam int BELOW_SIDE_LINES = 32;    // D of the always ready channel

  function automatic longint below_bound(longint lines_cycles, bit held);
    longint queue_wait;
    longint stream_claim;
    longint side_claim;
    queue_wait = (BELOW_AHEAD + 1) * (lines_cycles + 16);
    stream_claim = BELOW_AVAILABLE + BELOW_RETRY + queue_wait + BELOW_STEP;
    side_claim = BELOW_AVAILABLE + BELOW_RETRY + BELOW_SIDE_LINES + 16 + BELOW_STEP;
    return 2 + queue_wait + 3 * stream_claim + side_claim + BELOW_AVAILABLE + BELOW_RETRY + queue_wait
           + (held ? BEHIND_SNOOP : 3 * lines_cycles + 6);
  endfunction

  // Writes of each side host to a bank of its own on the other channel, while on
  bit side_on = 0;
  bit [HOSTS-1:0] side_hosts;
  int side_slot;
  int side_banks [HOSTS];
  int side_way;
  int side_next [HOSTS];

  always @(posedge core_clk)
    if (side_on)
      for (int h = 0; h < HOSTS; h++)
        if (side_hosts[h]) begin
          logic [30:0] line;
          line = bank_line(side_slot, side_banks[h], 96 + side_next[h] % 32, side_way + h);
          if (model::can_issue(h, OP_WRITE, line)) begin
            void'(model::issue(h, OP_WRITE, line));
            side_next[h]++;
          end
        end

  // Entries with a BISnp that no host has answered yet, never more than those in use
  function automatic int entries_seen_in_use();
    bit [TRACKER_ENTRIES-1:0] waiting;
    waiting = '0;
    for (int h = 0; h < HOSTS; h++) begin
      foreach (model::snoops[h][i])
        if (model::snoops[h][i].bitag < TRACKER_ENTRIES)
          waiting[model::snoops[h][i].bitag] = 1;
      foreach (model::birsp_queue[h][i])
        if (model::birsp_queue[h][i].position >= 0 && model::birsp_queue[h][i].bitag < TRACKER_ENTRIES)
          waiting[model::birsp_queue[h][i].bitag] = 1;
      if (model::birsp_busy[h] && model::birsp_on_wire[h].position >= 0 && model::birsp_on_wire[h].bitag < TRACKER_ENTRIES)
        waiting[model::birsp_on_wire[h].bitag] = 1;
    end
    return $countones(waiting);
  endfunction

  bit below_watch = 0;
  bit below_short = 0;
  int below_fewest = 0;
  int below_free = 10;                     // free entries that the watch must rule out
  string below_round = "";

  always @(posedge core_clk)
    if (below_watch) begin
      int seen;
      seen = entries_seen_in_use();
      if (seen < below_fewest)
        below_fewest = seen;
      if (TRACKER_ENTRIES - seen >= below_free && !below_short) begin
        model::check_fail($sformatf("%s: only %0d tracker entries are seen in use at the ports, so %0d or more may be free",
                                    below_round, seen, below_free));
        below_short = 1;
      end
    end

  task automatic below_occupancy(string what, inout int fewest, inout int most);
    logic [31:0] data;
    model::reg_read(REG_OCCUPANCY, data);
    if (int'(data[7:0]) < fewest)
      fewest = data[7:0];
    if (int'(data[7:0]) > most)
      most = data[7:0];
    if (TRACKER_ENTRIES - int'(data[7:0]) >= 10)
      model::check_fail($sformatf("%s: TRACKER_OCCUPANCY reads %0d, so ten or more entries are free", what, data[7:0]));
  endtask

  // Reads the occupancy and starts the per-cycle watch at a round's shortage
  task automatic watch_shortage(string what, int free_limit, output int fewest, output int most);
    fewest = TRACKER_ENTRIES;
    most = 0;
    below_occupancy(what, fewest, most);
    below_round = what;
    below_fewest = TRACKER_ENTRIES;
    below_short = 0;
    below_free = free_limit;
    below_watch = 1;
  endtask

  // The keeper takes BELOW_HELD lines of the banks other than the given one, one
  // to a set, and holds its BIRsps while the two readers own-read them.
  task automatic hold_entries(string what, int keeper, int first_reader, int second_reader, int slot, int bank, int way);
    logic [30:0] occupied [$];
    logic [15:0] tags [$];
    longint since;
    for (int i = 0; i < BELOW_HELD; i++)
      occupied.push_back(bank_line(slot, (bank + 1 + i % 7) % 8, 128 + i, way));
    foreach (occupied[i]) begin
      logic [15:0] tag;
      model::send(keeper, OP_RD_OWN, occupied[i], tag);
      tags.push_back(tag);
    end
    foreach (tags[i])
      model::wait_done(keeper, tags[i]);

    model::round_trip[keeper] = SNOOP_HOLD;
    foreach (occupied[i]) begin
      logic [15:0] tag;
      model::send(i % 2 == 0 ? first_reader : second_reader, OP_RD_OWN, occupied[i], tag);
    end
    since = model::cycle;
    while (model::cycle - since < 2000) begin
      bit all_seen;
      all_seen = 1;
      foreach (occupied[i])
        if (model::snoops_for(keeper, occupied[i]) < 1)
          all_seen = 0;
      if (all_seen)
        break;
      model::wait_cycles(1);
    end
    foreach (occupied[i])
      if (model::snoops_for(keeper, occupied[i]) < 1)
        model::check_fail($sformatf("%s: host %0d saw no BISnp for line %h, so no entry holds it", what, keeper, occupied[i]));
  endtask

  task automatic test_new_below_ten();
    int periods [BEHIND_PATTERNS];
    int highs [BEHIND_PATTERNS];
    op_e kinds [4];
    int rounds;
    periods = '{8, 6, 12, 10};
    highs = '{1, 1, 2, 1};
    kinds = '{OP_RD_OWN, OP_RD_SHARED, OP_WRITE, OP_RD_CUR};
    rounds = BELOW_ROUNDS;
    void'($value$plusargs("below_rounds=%d", rounds));
    start_up();
    short_media();
    for (int round = 0; round < rounds; round++) begin
      int channel;
      int requester;
      int holder;
      int other;
      int keeper;
      int pattern;
      int occupy_slot;
      bit held;
      longint lines_cycles;
      longint bound;
      longint longest;
      longint since;
      int fewest;
      int most;
      string what;
      what = $sformatf("round %0d", round);
      pattern = (round / 4) % BEHIND_PATTERNS;
      held = (round + round / 4) % 2 == 0;
      room_slot = 1 + (round / 2) % 2;
      channel = room_slot / 2;
      occupy_slot = 3 - room_slot;
      room_bank = (3 * round + 2) % 8;
      room_way = 16 * round + 1;
      requester = round % HOSTS;
      holder = (round + 1) % HOSTS;
      other = (round + 2) % HOSTS;
      keeper = (round + 3) % HOSTS;
      room_streamers = (4'b1 << holder) | (4'b1 << other);
      side_hosts = 4'b1 << keeper;
      side_slot = occupy_slot;
      side_banks[keeper] = (room_bank + 4) % 8;
      side_way = 600 + 4 * round;
      lines_cycles = lines_time(0, periods[pattern], highs[pattern]);
      bound = below_bound(lines_cycles, held);

      for (int k = 0; k < BELOW_SENDS; k++)
        if (held)
          model::access(holder, OP_RD_OWN, bank_line(room_slot, room_bank, 144 + BELOW_SENDS * round + k, 300 + round));
      model::round_trip[holder] = 30;
      hold_entries(what, keeper, holder, other, occupy_slot, room_bank, 400 + round);
      watch_shortage(what, 10, fewest, most);

      model::media_ready_period[channel] = periods[pattern];
      model::media_ready_high[channel] = highs[pattern];
      room_on = 1;
      side_on = 1;
      model::wait_cycles(150 + round);

      longest = 0;
      for (int k = 0; k < BELOW_SENDS; k++) begin
        logic [30:0] line;
        logic [15:0] tag;
        op_e op;
        longint accepted;
        longint marked;
        line = bank_line(room_slot, room_bank, 144 + BELOW_SENDS * round + k, 300 + round);
        op = kinds[(round + k) % 4];
        model::wait_cycles(20 + (5 * round + 3 * k) % 16);
        since = model::cycle;
        send_marked(requester, op, line, holder, held, since, bound, tag, accepted, marked);
        if (marked < 0 || marked - accepted > bound) begin
          string event_name;
          string path;
          path = held ? $sformatf("%0d", BEHIND_SNOOP) : "3D + 6";
          event_name = mark_event(held, marked);
          model::check_fail($sformatf("%s: host %0d op %0d line %h %s %0d cycles after its acceptance in cycle %0d, over the bound below ten free entries %0d = 2 + 3 (D + 16) + four host claims + E + L + 3 (D + 16) + %s with D = %0d, E = %0d, L = %0d (ready %0d of %0d)",
                                      what, requester, op, line, event_name, (marked < 0 ? model::cycle : marked) - accepted,
                                      accepted, bound, path, lines_cycles, BELOW_AVAILABLE, BELOW_RETRY, highs[pattern],
                                      periods[pattern]));
        end
        else if (marked - accepted > longest)
          longest = marked - accepted;
        below_occupancy(what, fewest, most);

        // a late request is let through, so that the rounds after it still run
        if (marked < 0) begin
          room_on = 0;
          side_on = 0;
        end
        model::wait_done(requester, tag);
        room_on = 1;
        side_on = 1;
      end

      room_on = 0;
      side_on = 0;
      below_watch = 0;
      model::media_ready_period[channel] = 0;
      model::round_trip[keeper] = 30;
      release_round_end(what);
      model::note($sformatf("%s: host %0d, %s lines, bank %0d channel %0d, ready %0d of %0d, %0d to %0d entries in use, at least %0d at the ports, longest wait %0d, bound %0d",
                            what, requester, held ? "held" : "free", room_bank, channel, highs[pattern], periods[pattern],
                            fewest, most, below_fewest, longest, bound));
    end
    released_finish();
  endtask

  // MOVE BELOW TEN FREE ENTRIES
  // Review row R8-4 under the capacity claim. A move of COPY_BELOW_LINES unowned
  // lines runs under the shortage of new_below_ten, with the two streams on the
  // move's source channel and both other hosts streaming writes to banks of their
  // own on the destination channel, which is always ready. Four hosts then want
  // entries in nearly every cycle. A copy line needs one entry, and the next
  // line is at C2 from the cycle after a line passes, since the move is short
  // enough for the staging buffer. Until capacity refuses a line, it holds the
  // copy engine's place in its bank's queue from its first failure and passes
  // within 3 (D + 3) cycles of it, as H is 1 for the copy engine and only the two
  // streams can be ahead of it. A refusal opens the copy engine's claim, which
  // the order reaches after the claims of the four hosts, each ending as in
  // new_below_ten, and the line then passes within E + 3 (D + 3). Its source read
  // reaches the channel within 3D + 6 cycles of the pass, so each copy read at
  // the source channel must follow the one before, or the move's start, within
  // copy_gap_bound.
  localparam int COPY_BELOW_ROUNDS = 4;
  localparam int COPY_BELOW_LINES = 64;

  bit copy_watch = 0;
  longint copy_reads [$];
  longint host_arrivals [$];               // first beats of host requests at either channel

  always @(posedge core_clk)
    if (copy_watch) begin
      if (m0_req_valid && m0_req_ready && !m0_req_write && m0_req_tag[18:16] == 3'(COPY_ID))
        copy_reads.push_back(model::cycle);
      if (m1_req_valid && m1_req_ready && !m1_req_write && m1_req_tag[18:16] == 3'(COPY_ID))
        copy_reads.push_back(model::cycle);
      if (m0_req_valid && m0_req_ready && m0_req_tag[18:16] < 3'(HOSTS) && !(m0_req_write && m0_req_last))
        host_arrivals.push_back(model::cycle);
      if (m1_req_valid && m1_req_ready && m1_req_tag[18:16] < 3'(HOSTS) && !(m1_req_write && m1_req_last))
        host_arrivals.push_back(model::cycle);
    end

  function automatic longint copy_gap_bound(longint lines_cycles);
    longint copy_queue;
    longint stream_claim;
    longint side_claim;
    copy_queue = (BELOW_AHEAD + 1) * (lines_cycles + 3);
    stream_claim = BELOW_AVAILABLE + BELOW_RETRY + (BELOW_AHEAD + 1) * (lines_cycles + 16) + BELOW_STEP;
    side_claim = BELOW_AVAILABLE + BELOW_RETRY + BELOW_SIDE_LINES + 16 + BELOW_STEP;
    return copy_queue + 2 * stream_claim + 2 * side_claim + BELOW_AVAILABLE + copy_queue + 3 * lines_cycles + 6;
  endfunction

  // Returned from a function, since a conditional operator pads the shorter string.
  function automatic string copy_gap_start(int seen);
    if (seen == 0)
      return "the move's start";
    return "the read before";
  endfunction

  task automatic test_copy_below_ten();
    int periods [BEHIND_PATTERNS];
    int highs [BEHIND_PATTERNS];
    periods = '{8, 6, 12, 10};
    highs = '{1, 1, 2, 1};
    start_up();
    short_media();
    for (int round = 0; round < COPY_BELOW_ROUNDS; round++) begin
      int source;
      int keeper;
      int first_streamer;
      int second_streamer;
      int fourth;
      int occupy_slot;
      int fewest;
      int most;
      int seen;
      longint lines_cycles;
      longint bound;
      longint last;
      longint longest;
      string what;
      what = $sformatf("move %0d", round);
      source = model::region_moved ? 1 : 0;
      room_slot = source == 0 ? 1 : 2;
      occupy_slot = 3 - room_slot;
      room_bank = (3 * round + 1) % 8;
      room_way = 16 * round + 700;
      keeper = round % HOSTS;
      first_streamer = (round + 1) % HOSTS;
      second_streamer = (round + 2) % HOSTS;
      fourth = (round + 3) % HOSTS;
      room_streamers = (4'b1 << first_streamer) | (4'b1 << second_streamer);
      side_hosts = (4'b1 << keeper) | (4'b1 << fourth);
      side_slot = occupy_slot;
      side_banks[keeper] = (room_bank + 4) % 8;
      side_banks[fourth] = (room_bank + 5) % 8;
      side_way = 800 + 4 * round;
      lines_cycles = lines_time(0, periods[round % BEHIND_PATTERNS], highs[round % BEHIND_PATTERNS]);
      bound = copy_gap_bound(lines_cycles);

      hold_entries(what, keeper, first_streamer, second_streamer, occupy_slot, room_bank, 900 + round);
      watch_shortage(what, 10, fewest, most);
      model::media_ready_period[source] = periods[round % BEHIND_PATTERNS];
      model::media_ready_high[source] = highs[round % BEHIND_PATTERNS];
      room_on = 1;
      side_on = 1;
      model::wait_cycles(150 + 7 * round);

      // each copy read at the source channel within the bound of the one before
      copy_reads.delete();
      copy_watch = 1;
      start_move(0, COPY_BELOW_LINES, 4'hf);
      last = model::cycle;
      longest = 0;
      seen = 0;
      while (seen < COPY_BELOW_LINES) begin
        model::wait_cycles(1);
        while (seen < copy_reads.size()) begin
          if (copy_reads[seen] - last > bound)
            model::check_fail($sformatf("%s: copy read %0d of %0d reached channel %0d %0d cycles after %s, over the copy bound below ten free entries %0d = 6 (D + 3) + four host claims + E + 3D + 6 with D = %0d (ready %0d of %0d)",
                                        what, seen + 1, COPY_BELOW_LINES, source, copy_reads[seen] - last,
                                        copy_gap_start(seen), bound, lines_cycles,
                                        highs[round % BEHIND_PATTERNS], periods[round % BEHIND_PATTERNS]));
          if (copy_reads[seen] - last > longest)
            longest = copy_reads[seen] - last;
          last = copy_reads[seen];
          seen++;
        end
        if (seen < COPY_BELOW_LINES && model::cycle - last > bound) begin
          model::check_fail($sformatf("%s: copy read %0d of %0d has not reached channel %0d %0d cycles after %s, over the copy bound below ten free entries %0d = 6 (D + 3) + four host claims + E + 3D + 6 with D = %0d (ready %0d of %0d)",
                                      what, seen + 1, COPY_BELOW_LINES, source, model::cycle - last,
                                      copy_gap_start(seen), bound, lines_cycles,
                                      highs[round % BEHIND_PATTERNS], periods[round % BEHIND_PATTERNS]));
          break;
        end
      end
      copy_watch = 0;
      below_occupancy(what, fewest, most);

      room_on = 0;
      side_on = 0;
      below_watch = 0;
      model::media_ready_period[source] = 0;
      model::round_trip[keeper] = 30;
      finish_move(20000);
      release_round_end(what);
      model::note($sformatf("%s: channel %0d to %0d, bank %0d streamed, ready %0d of %0d, %0d to %0d entries in use, at least %0d at the ports, %0d copy reads, longest gap %0d, bound %0d",
                            what, source, 1 - source, room_bank, highs[round % BEHIND_PATTERNS], periods[round % BEHIND_PATTERNS],
                            fewest, most, below_fewest, seen, longest, bound));
    end
    released_finish();
  endtask

  // COPY ENGINE'S SHARE OF CLAIMS
  // A move of SHARE_LINES unowned lines runs while BISnps that the keeper does not
  // answer hold 14 of the 16 entries and all four hosts stream writes of lines that
  // no host holds to banks of their own on the destination channel, which is always
  // ready. Each write needs one entry at C2 and takes none at C4, so every host
  // wants entries in nearly every cycle without using any.
  //
  // With at most two entries available, a request outside the claim at which the
  // order stands, which must leave two after its need of one, never has capacity,
  // so every host write that passes C2 is its host's claiming slot. The order
  // reaches the copy engine's claim after at most two host claims (two when the
  // first was taken where a step of the order left it), so between two copy lines
  // at most two host writes pass. Between the first and the last of N copy reads
  // at most 2 (N - 1) host writes reach a channel, plus the two at each end whose
  // way to the channel may cross a copy read's: 2N + 2 in all.
  localparam int SHARE_ROUNDS = 4;
  localparam int SHARE_LINES = 48;
  localparam int SHARE_BOUND = 2 * SHARE_LINES + 2;
  localparam int SHARE_HELD_FREE = 3;      // the watch fails at three free entries
  localparam int SHARE_LIMIT = 20000;      // cycles for all copy reads of a move

  task automatic test_copy_claim_share();
    start_up();
    short_media();
    for (int round = 0; round < SHARE_ROUNDS; round++) begin
      string what;
      int source;
      int keeper;
      int host_slot;
      int fewest;
      int most;
      int host_writes;
      int most_between;
      longint since;
      source = model::region_moved ? 1 : 0;
      host_slot = source == 0 ? 2 : 1;
      keeper = round % HOSTS;
      what = $sformatf("move %0d", round);
      side_hosts = 4'hf;
      side_slot = host_slot;
      for (int h = 0; h < HOSTS; h++)
        side_banks[h] = (3 * round + 2 * h) % 8;
      side_way = 1000 + 4 * round;

      hold_entries(what, keeper, (round + 1) % HOSTS, (round + 2) % HOSTS, host_slot, 3 * round % 8, 1100 + round);
      watch_shortage(what, SHARE_HELD_FREE, fewest, most);
      side_on = 1;
      model::wait_cycles(150 + 7 * round);

      copy_reads.delete();
      host_arrivals.delete();
      copy_watch = 1;
      start_move(0, SHARE_LINES, 4'hf);
      since = model::cycle;
      while (copy_reads.size() < SHARE_LINES && model::cycle - since < SHARE_LIMIT)
        model::wait_cycles(1);
      copy_watch = 0;
      below_occupancy(what, fewest, most);
      side_on = 0;
      below_watch = 0;
      below_free = 10;

      // host writes between the first and the last copy read, and the most between two
      host_writes = 0;
      most_between = 0;
      if (copy_reads.size() < SHARE_LINES)
        model::check_fail($sformatf("%s: %0d of %0d copy reads reached channel %0d in %0d cycles", what,
                                    copy_reads.size(), SHARE_LINES, source, SHARE_LIMIT));
      else begin
        for (int k = 1; k < SHARE_LINES; k++) begin
          int between;
          between = 0;
          foreach (host_arrivals[i])
            if (host_arrivals[i] > copy_reads[k - 1] && host_arrivals[i] <= copy_reads[k])
              between++;
          host_writes += between;
          if (between > most_between)
            most_between = between;
        end
        if (host_writes == 0)
          model::check_fail($sformatf("%s: no host write reached a channel during the move, so the hosts made no claim", what));
        if (host_writes > SHARE_BOUND)
          model::check_fail($sformatf("%s: %0d host writes reached a channel between the first and the last of %0d copy reads, over the bound of two host claims between two copy lines, %0d = 2N + 2",
                                      what, host_writes, SHARE_LINES, SHARE_BOUND));
        model::note($sformatf("%s: channel %0d to %0d, %0d copy reads in %0d cycles, %0d host writes between them, bound %0d, at most %0d between two copy reads, %0d to %0d entries in use, at least %0d at the ports",
                              what, source, 1 - source, SHARE_LINES, copy_reads[SHARE_LINES - 1] - copy_reads[0], host_writes,
                              SHARE_BOUND, most_between, fewest, most, below_fewest));
      end

      model::round_trip[keeper] = 30;
      finish_move(20000);
      release_round_end(what);
    end
    released_finish();
  endtask

  // TWO HOSTS WITH RELEASED REQUESTS OF TWO BANKS (R5-3)
  // Hosts A and B each write a line of the other's bank and then own-read a line
  // of their own bank, all four held exclusive by a third host. The channel is
  // held low while the answers come, with both banks' issue queues full, so each
  // released request fails at C2 and the writes are the first in their banks'
  // queues. Each host then holds a released write (a higher slot) that heads one
  // bank's queue and a released read (a lower slot) second in the other. A host
  // port that kept sending its lowest released slot would present only the reads,
  // which neither bank reads, and both banks would wait for ever.
  localparam int BANKS_ROUNDS = 4;
  localparam int BANKS_ROUND_TRIP = 150;
  localparam int BANKS_HOLD = 200;

  task automatic test_released_banks();
    start_up();
    short_media();
    for (int round = 0; round < BANKS_ROUNDS; round++) begin
      int slot;
      int channel;
      int bank [2];
      int host [2];
      int holder;
      int filler;
      logic [30:0] write_line [2];
      logic [30:0] read_line [2];
      logic [15:0] tag;
      longint hold_end;
      string what;
      what = $sformatf("round %0d", round);
      slot = 1 + round % 2;
      channel = slot / 2;
      bank = '{(2 * round + 1) % 8, (2 * round + 4) % 8};
      host = '{round % HOSTS, (round + 1) % HOSTS};
      holder = (round + 2) % HOSTS;
      filler = (round + 3) % HOSTS;
      for (int i = 0; i < 2; i++) begin
        write_line[i] = bank_line(slot, bank[1 - i], 16, 100 + round);
        read_line[i] = bank_line(slot, bank[i], 17 + i, 100 + round);
        model::access(holder, OP_RD_OWN, write_line[i]);
        model::access(holder, OP_RD_OWN, read_line[i]);
      end
      model::round_trip[holder] = BANKS_ROUND_TRIP;
      release_start(int'(place_bound(lines_time(BANKS_HOLD, 0, 0), 2)));

      // writes first, so that they are released first
      for (int i = 0; i < 2; i++)
        model::send(host[i], OP_WRITE, write_line[i], tag);
      model::wait_cycles(30);
      for (int i = 0; i < 2; i++)
        model::send(host[i], OP_RD_OWN, read_line[i], tag);
      model::wait_cycles(20);
      hold_channel(channel, 1);
      hold_end = model::cycle + BANKS_HOLD;
      fork
        fill_queue(filler, slot, bank[0], 40, 100 + round, 8, 2);
        fill_queue(holder, slot, bank[1], 40, 100 + round, 8, 2);
      join
      while (model::cycle < hold_end)
        model::wait_cycles(1);
      for (int i = 0; i < 2; i++)
        if (model::snoop_open_for_line(write_line[i]) || model::snoop_open_for_line(read_line[i]) ||
            release_arrival(write_line[i]) >= 0 || release_arrival(read_line[i]) >= 0)
          model::check_fail($sformatf("%s: host %0d's requests were answered late or passed while the channel was held, so the case did not arise",
                                      what, host[i]));
      hold_channel(channel, 0);
      release_round_end(what);
      release_summary($sformatf("%s: hosts %0d and %0d, banks %0d and %0d, channel %0d", what, host[0], host[1], bank[0], bank[1],
                                channel), 4);
    end
    released_finish();
  endtask

  // SEVERAL RELEASED REQUESTS OF ONE HOST IN ONE BANK (R5-4)
  // Host A sends requests for SIBLINGS lines of one bank, and host G one request
  // between A's first and second, all for lines that a third host holds
  // exclusive. Their channel is held low with the bank's issue queue full while
  // the answers come, 12 to 16 cycles apart, so A's first released request (R)
  // fails at C2 with no other released request of A in the bank and takes A's
  // place, G's joins behind it, and A's later ones fail while A is queued.
  // R keeps its place and its slot until it passes, and meanwhile the bank reads
  // for no other request, so R reaches the channel before A's later ones. G then
  // heads the queue, so its request comes before them too. Each request must
  // also meet the bound for several released requests of one host in one bank:
  // (16 + n)(5(D + H + 2) + L) cycles from its first failure, with n A's releases
  // in the bank after it, H = 11 and L = 67 plus the releases to A.
  localparam int SIBLING_ROUNDS = 6;
  localparam int SIBLINGS = 4;
  localparam int SIBLING_ROUND_TRIP = 200;
  localparam int SIBLING_HOLD = 260;

  function automatic longint sibling_bound(int later);
    longint lines_cycles;
    longint turn;
    lines_cycles = lines_time(SIBLING_HOLD, 0, 0);
    turn = 5 * (lines_cycles + 11 + SIBLINGS + 2) + 67 + SIBLINGS;
    return PLACE_PATH + 2 + (16 + later) * turn + 3 * lines_cycles + 6;
  endfunction

  task automatic test_released_siblings();
    start_up();
    short_media();
    for (int round = 0; round < SIBLING_ROUNDS; round++) begin
      int slot;
      int channel;
      int bank;
      int host_a;
      int host_g;
      int holder;
      int filler;
      logic [30:0] lines [SIBLINGS];
      logic [30:0] line_g;
      logic [15:0] tag;
      longint hold_end;
      string what;
      what = $sformatf("round %0d", round);
      slot = 1 + round % 2;
      channel = slot / 2;
      bank = (5 * round + 3) % 8;
      host_a = round % HOSTS;
      host_g = (round + 1) % HOSTS;
      holder = (round + 2) % HOSTS;
      filler = (round + 3) % HOSTS;
      for (int k = 0; k < SIBLINGS; k++) begin
        lines[k] = bank_line(slot, bank, 24 + k, 200 + round);
        model::access(holder, OP_RD_OWN, lines[k]);
      end
      line_g = bank_line(slot, bank, 30, 200 + round);
      model::access(holder, OP_RD_OWN, line_g);
      model::round_trip[holder] = SIBLING_ROUND_TRIP;
      release_start(int'(sibling_bound(SIBLINGS)));

      for (int k = 0; k < SIBLINGS; k++) begin
        model::send(host_a, (k + round) % 2 == 0 ? OP_WRITE : OP_RD_OWN, lines[k], tag);
        model::wait_cycles(6 + $urandom_range(2));
        if (k == 0)
          model::send(host_g, round % 2 == 0 ? OP_RD_OWN : OP_WRITE, line_g, tag);
        model::wait_cycles(6 + $urandom_range(2));
      end
      model::wait_cycles(20);
      hold_channel(channel, 1);
      hold_end = model::cycle + SIBLING_HOLD;
      fill_queue(filler, slot, bank, 40, 200 + round, 8, 6);
      while (model::cycle < hold_end)
        model::wait_cycles(1);
      if (model::snoop_open_for_line(lines[SIBLINGS - 1]) || release_arrival(lines[0]) >= 0)
        model::check_fail($sformatf("%s: the last answer came after the channel was held, or a request passed while it was held, so the case did not arise",
                                    what));
      hold_channel(channel, 0);
      release_round_end(what);
      release_summary($sformatf("%s: host %0d with %0d requests and host %0d in bank %0d, channel %0d", what, host_a, SIBLINGS,
                                host_g, bank, channel), SIBLINGS + 1);

      // order and bound
      for (int k = 1; k < SIBLINGS; k++) begin
        if (release_arrival(lines[k]) < release_arrival(lines[0]))
          model::check_fail($sformatf("%s: host %0d line %h reached its channel in cycle %0d, before line %h, which held the host's place, in cycle %0d",
                                      what, host_a, lines[k], release_arrival(lines[k]), lines[0], release_arrival(lines[0])));
        if (release_arrival(lines[k]) < release_arrival(line_g))
          model::check_fail($sformatf("%s: host %0d line %h reached its channel in cycle %0d, before host %0d's line %h, queued ahead, in cycle %0d",
                                      what, host_a, lines[k], release_arrival(lines[k]), host_g, line_g, release_arrival(line_g)));
      end
      for (int k = 0; k < SIBLINGS; k++) begin
        int later;
        later = 0;
        for (int j = 0; j < SIBLINGS; j++)
          if (release_birsp(lines[j]) > release_birsp(lines[k]))
            later++;
        if (release_arrival(lines[k]) - release_birsp(lines[k]) > sibling_bound(later))
          model::check_fail($sformatf("%s: host %0d line %h reached its channel %0d cycles after its last BIRsp, bound %0d with %0d later releases",
                                      what, host_a, lines[k], release_arrival(lines[k]) - release_birsp(lines[k]),
                                      sibling_bound(later), later));
      end
    end
    released_finish();
  endtask

  // ORDER OF A BANK'S QUEUE
  // In each bank, every host requests a line that the next host holds
  // exclusive, 12 cycles after the previous host, so the four entries release
  // their requests in that order. The channel is held low, with the bank's issue
  // queue full, from before the first release until after the last, so each
  // released request fails at C2 and its host joins the bank's queue in release
  // order. The bank reads only for the first requester in its queue until that
  // one passes, and every request goes to the same issue queue, so the four must
  // reach their channel in release order. Each bank takes twelve orders, one for
  // each pair of hosts at the front of the queue, because the first two of a
  // queue meet at C2 in every retry while the channel is held, and the bank's
  // rotating priority picks between them whenever both are allowed.
  localparam int ORDER_ROUNDS = 96;
  localparam int ORDER_ROUND_TRIP = 100;
  localparam int ORDER_HOLD = 180;

  task automatic test_released_order();
    start_up();
    short_media();
    for (int round = 0; round < ORDER_ROUNDS; round++) begin
      int slot;
      int channel;
      int bank;
      int order [HOSTS];
      int pair;
      int next;
      logic [30:0] lines [HOSTS];
      logic [15:0] tag;
      longint hold_end;
      string what;
      slot = 1 + (round / 8) % 2;
      channel = slot / 2;
      bank = round % 8;
      pair = round / 8;
      order[0] = pair / 3;
      order[1] = (order[0] + 1 + pair % 3) % HOSTS;
      next = 2;
      for (int h = 0; h < HOSTS; h++)
        if (h != order[0] && h != order[1]) begin
          order[next] = h;
          next++;
        end
      what = $sformatf("round %0d", round);
      for (int h = 0; h < HOSTS; h++) begin
        lines[h] = bank_line(slot, bank, 32 + h, 500 + round);
        model::access((h + 1) % HOSTS, OP_RD_OWN, lines[h]);
      end
      for (int h = 0; h < HOSTS; h++)
        model::round_trip[h] = ORDER_ROUND_TRIP;
      release_start(int'(place_bound(lines_time(ORDER_HOLD, 0, 0), 1)));
      for (int i = 0; i < HOSTS; i++) begin
        model::send(order[i], (i + round) % 2 == 0 ? OP_WRITE : OP_RD_OWN, lines[order[i]], tag);
        model::wait_cycles(12);
      end
      model::wait_cycles(10);
      hold_channel(channel, 1);
      hold_end = model::cycle + ORDER_HOLD;
      for (int h = 0; h < HOSTS; h++)
        fill_queue(h, slot, bank, 40 + 4 * h, 500 + round, 3, 0);
      while (model::cycle < hold_end)
        model::wait_cycles(1);
      foreach (lines[h])
        if (model::snoop_open_for_line(lines[h]) || release_arrival(lines[h]) >= 0)
          model::check_fail($sformatf("%s: host %0d's request was answered late or passed while the channel was held, so the case did not arise",
                                      what, h));
      hold_channel(channel, 0);
      release_round_end(what);
      release_summary($sformatf("%s: bank %0d channel %0d, hosts in order %0d %0d %0d %0d", what, bank, channel, order[0], order[1],
                                order[2], order[3]), HOSTS);
      for (int i = 1; i < HOSTS; i++)
        if (release_arrival(lines[order[i]]) < release_arrival(lines[order[i - 1]]))
          model::check_fail($sformatf("%s: host %0d's released request reached channel %0d in cycle %0d, before host %0d's, queued ahead of it, in cycle %0d",
                                      what, order[i], channel, release_arrival(lines[order[i]]), order[i - 1],
                                      release_arrival(lines[order[i - 1]])));
    end
    released_finish();
  endtask

  // DECODER CHANGED UNDER A WAITING REQUEST (R5-5)
  // A host sends a write, an own read, a shared read or a current read of a line
  // that another host holds exclusive. While the holder takes 400 cycles to
  // answer, software disables the decoder that maps the line for the requester
  // (cases 0 to 3), or points it at an unused granule (cases 4 to 7), and commits
  // that host. The released request must still be served at its line within the
  // bound with the channel always ready, its entry must free, and after the
  // decoder is restored a third host's own read of the line must complete.
  localparam int DECODER_CASES = 8;
  localparam int DECODER_ROUND_TRIP = 400;

  task automatic test_released_decoder();
    op_e kinds [4];
    kinds = '{OP_WRITE, OP_RD_OWN, OP_RD_SHARED, OP_RD_CUR};
    start_up();
    for (int c = 0; c < DECODER_CASES; c++) begin
      int requester;
      int holder;
      int later;
      int decoder;
      bit remap;
      logic [30:0] line;
      logic [15:0] tag;
      longint since;
      decoder_t changed;
      string change;
      string what;
      requester = c % HOSTS;
      holder = (c + 1) % HOSTS;
      later = (c + 2) % HOSTS;
      remap = c >= 4;
      what = $sformatf("case %0d", c);
      line = bank_line(1, c % 8, 60 + c, 300 + c);
      decoder = model::map_winner(model::decoders[requester], model::host_granule[requester][1]);
      changed = model::decoders[requester][decoder];
      if (remap && changed.size != 1) begin
        model::check_fail($sformatf("%s: host %0d decoder %0d maps %0d granules, the case needs one", what, requester, decoder,
                                    changed.size));
        continue;
      end
      model::access(holder, OP_RD_OWN, line);
      model::round_trip[holder] = DECODER_ROUND_TRIP;
      release_start(int'(place_bound(lines_time(0, 0, 0), 1)));
      model::send(requester, kinds[c % 4], line, tag);
      since = model::cycle;
      while (model::snoops_for(holder, line) < 1 && model::cycle - since < 200)
        model::wait_cycles(1);
      if (model::snoops_for(holder, line) < 1)
        model::check_fail($sformatf("%s: host %0d saw no BISnp for line %h, so the request took no entry", what, holder, line));

      if (remap) begin
        changed.first = 8'(100 + c);
        model::reg_write(decoder_addr(requester, decoder, 2), decoder_word2(changed));
      end else
        model::reg_write(decoder_addr(requester, decoder, 0), {1'b0, 7'd0, changed.base});
      model::reg_write(REG_COMMIT, 32'(4'b1 << requester));
      model::wait_done(requester, tag);
      model::release_watch = 0;
      model::quiesce();
      change = remap ? "moved to another granule" : "disabled";
      release_summary($sformatf("%s: host %0d op %0d, decoder %0d %s", what, requester, kinds[c % 4], decoder, change), 1);
      model::reg_expect(REG_OCCUPANCY, 32'hff, 32'h0, {what, ": TRACKER_OCCUPANCY after the released request"});

      // restore the decoder, then a third host takes the line
      write_decoder(requester, decoder);
      model::reg_write(REG_COMMIT, 32'(4'b1 << requester));
      model::reg_expect(decoder_addr(requester, decoder, 0) + 12'h100, 32'h80ff_ffff,
                        {changed.enable, 7'd0, changed.base}, {what, ": restored decoder word 0"});
      model::reg_expect(decoder_addr(requester, decoder, 2) + 12'h100, 32'h0000_ff01,
                        decoder_word2(model::decoders[requester][decoder]), {what, ": restored decoder word 2"});
      for (int h = 0; h < HOSTS; h++)
        model::round_trip[h] = 24;
      since = model::cycle;
      model::send(later, OP_RD_OWN, line, tag);
      model::wait_done(later, tag);
      if (model::cycle - since > 2000)
        model::check_fail($sformatf("%s: host %0d's own read of line %h took %0d cycles, so its way stayed pending", what, later, line,
                                    model::cycle - since));
      model::drop_all();
    end
    model::sweep();
  endtask

  // ERROR BURSTS
  // Stray BIRsps from all four hosts in successive cycles, then write
  // responses with errors from both channels in every cycle. Each error must
  // reach its counter. The dir_errors run ends with this phase.
  task automatic test_error_bursts();
    start_up();
    for (int h = 0; h < HOSTS; h++)
      for (int i = 0; i < 6; i++) begin
        model::stray_birsp(h, 12'(TRACKER_ENTRIES - 1 - i));
        model::expected_protocol_errors++;
      end
    model::quiesce();
    model::reg_expect(REG_PROTOCOL_ERRORS, 32'hffff, 32'(model::expected_protocol_errors), "PROTOCOL_ERRORS after a burst of stray BIRsps");
    // The second half of the writes is answered sooner, so that write
    // responses of both halves fill every cycle of both channels.
    for (int c = 0; c < CHANNELS; c++) begin
      model::media_error_pct[c] = 100;
      model::media_latency_min[c] = 400;
      model::media_latency_max[c] = 400;
    end
    stream_writes(4'hf, 200);
    for (int c = 0; c < CHANNELS; c++) begin
      model::media_latency_min[c] = 201;
      model::media_latency_max[c] = 201;
    end
    stream_writes(4'hf, 200);
    drop_streams();
    // Write responses come up to 400 cycles after the write, long after the
    // hosts have their Cmp, so the count is read only once they are all back.
    model::quiesce();
    model::wait_cycles(450);
    for (int c = 0; c < CHANNELS; c++) begin
      model::media_error_pct[c] = 0;
      model::media_latency_min[c] = 20;
      model::media_latency_max[c] = 40;
    end
  endtask

  // RANDOM
  task automatic randomize_knobs();
    for (int h = 0; h < HOSTS; h++) begin
      model::round_trip[h] = $urandom_range(300, 4);
      generate_pct[h] = $urandom_range(90, 20);
    end
    model::drs_stall_pct = $urandom_range(30);
    model::ndr_stall_pct = $urandom_range(30);
    model::bisnp_stall_pct = $urandom_range(30);
    model::req_gap_pct = $urandom_range(20);
    for (int c = 0; c < CHANNELS; c++) begin
      model::media_latency_min[c] = $urandom_range(30, 2);
      model::media_latency_max[c] = model::media_latency_min[c] + $urandom_range(80);
      model::media_stall_pct[c] = $urandom_range(30);
    end
    write_pct = $urandom_range(50, 10);
    own_pct = $urandom_range(70, 20);
    current_pct = $urandom_range(30, 5);
    modify_pct = $urandom_range(70, 20);
    unmapped_pct = 10;
    bad_pct = 5;
  endtask

  task automatic test_random();
    int lines;
    start_up();
    randomize_knobs();
    // Every move covers offsets 0 to 63 at least, which the pools keep to:
    // lines beyond a move stay behind in the other channel's granule.
    model::move_first = 0;
    model::move_lines = 64;
    mixed_pools(12);
    for (int c = 0; c < CHANNELS; c++)
      model::media_error_pct[c] = 3;
    traffic(2500);
    model::quiesce();
    for (int c = 0; c < CHANNELS; c++)
      model::media_error_pct[c] = 0;
    lines = $urandom_range(384, 64);
    for (int round = 0; round < 2; round++) begin
      if (round > 0)
        rotate_decoders();
      model::move_lines = 64;
      mixed_pools(12);
      for (int h = 0; h < HOSTS; h++)
        model::generate_on[h] = 1;
      start_move(0, lines, 4'hf);
      finish_move(60000);
      randomize_knobs();
      model::wait_cycles(500);
      model::quiesce();
    end
    unmapped_pct = 0;
    bad_pct = 0;
    model::drs_stall_pct = 0;
    model::ndr_stall_pct = 0;
    model::bisnp_stall_pct = 0;
    model::sweep();
  endtask

  // WRITE-BACKS BEHIND PARKED REQUESTS OF THEIR SET
  // Lines P and Q (channel 0 lines 0x03f1d62 and 0x0575d62) share bank 2 and set
  // 0xac, and the set moves up by one each round. Hosts 0 and 3 hold P and Q
  // modified and keep BISnp ready low while host 1 reads P and host 0 own-reads Q,
  // so that both take entries, and three more requests park on those entries.
  // Host 3 then takes its BISnp and writes Q back, and host 0 writes P back five
  // cycles later.
  // A holder's write-back needs nothing from any host, so inside the block it waits
  // only for the bank reads of released requests: 67 + 5D cycles from C2, plus eight
  // for C0 to C2 and C5 to C7. D is 32 cycles, since both channels are always ready
  // and 16 lines take 32 beats. Each parked request then follows at most four
  // back-invalidations of its line or set in turn, each within a round trip, the
  // same bank bound, the media latency (40) and 24 cycles of response path.
  localparam int PARKED_D = 32;
  localparam int PARKED_WB_BOUND = 67 + 5 * PARKED_D + 8;
  localparam int PARKED_ROUND_TRIP = 20;
  localparam int PARKED_DONE_BOUND = 4 * (PARKED_ROUND_TRIP + PARKED_WB_BOUND + 40 + 24);
  localparam int PARKED_ROUNDS = 8;

  function automatic int write_back_tag(int h, logic [30:0] line);
    foreach (model::outstanding[h][tag])
      if (model::outstanding[h][tag].op inside {OP_WB_INV, OP_WB_SHARED} && model::outstanding[h][tag].line == line)
        return int'(tag);
    return -1;
  endfunction

  task automatic test_write_back_parked();
    logic [30:0] line_p;
    logic [30:0] line_q;
    logic [15:0] tags [5];
    int hosts [5];
    logic [30:0] lines [5];
    int wb_host [2];
    logic [30:0] wb_line [2];
    bit wb_late [2];
    longint wb_accepted [2];
    longint released;
    bit all_done;
    start_up();
    for (int h = 0; h < HOSTS; h++)
      model::round_trip[h] = PARKED_ROUND_TRIP;
    for (int round = 0; round < PARKED_ROUNDS; round++) begin
      string what;
      line_p = model::slot_line(0, 22'h03f1d62 + 8 * round);
      line_q = model::slot_line(1, 22'h0175d62 + 8 * round);
      what = $sformatf("round %0d, P %h, Q %h", round, line_p, line_q);
      model::own_line(0, line_p, 1);
      model::own_line(3, line_q, 1);
      model::bisnp_hold[0] = 1;
      model::bisnp_hold[3] = 1;

      // two entries, then three requests parked on them
      hosts = '{1, 0, 2, 1, 3};
      lines = '{line_p, line_q, line_p, line_q, line_p};
      tags[0] = model::issue(1, OP_RD_DATA, line_p);
      model::wait_cycles($urandom_range(30, 1));
      tags[1] = model::issue(0, OP_RD_OWN, line_q);
      model::wait_cycles($urandom_range(10, 1));
      tags[2] = model::issue(2, OP_WRITE, line_p);
      model::wait_cycles($urandom_range(10));
      tags[3] = model::issue(1, OP_RD_DATA, line_q);
      model::wait_cycles($urandom_range(10));
      tags[4] = model::issue(3, OP_WRITE, line_p);

      // host 3 answers, then host 0 five cycles later
      model::wait_cycles($urandom_range(120, 20));
      model::round_trip[0] = 1;
      model::round_trip[3] = 1;
      model::bisnp_hold[3] = 0;
      model::wait_cycles(5);
      model::bisnp_hold[0] = 0;
      released = model::cycle;
      wb_host = '{3, 0};
      wb_line = '{line_q, line_p};
      wb_late = '{0, 0};
      wb_accepted = '{-1, -1};
      do begin
        model::wait_cycles(1);
        for (int k = 0; k < 2; k++) begin
          int tag;
          tag = write_back_tag(wb_host[k], wb_line[k]);
          if (tag < 0)
            continue;
          wb_accepted[k] = model::outstanding[wb_host[k]][16'(tag)].accepted;
          if (wb_accepted[k] >= 0 && model::outstanding[wb_host[k]][16'(tag)].at_media < 0) begin
            if (!wb_late[k] && model::cycle - wb_accepted[k] > PARKED_WB_BOUND) begin
              model::check_fail($sformatf("%s: host %0d write-back of line %h accepted in cycle %0d has not reached its channel after %0d cycles (bound 67 + 5D + 8, D = %0d)",
                                          what, wb_host[k], wb_line[k], wb_accepted[k], PARKED_WB_BOUND, PARKED_D));
              wb_late[k] = 1;
            end
          end
        end
        all_done = 1;
        for (int k = 0; k < 5; k++)
          if (!model::done(hosts[k], tags[k]))
            all_done = 0;
      end while (!all_done && model::cycle - released < PARKED_DONE_BOUND);
      for (int k = 0; k < 5; k++)
        if (!model::done(hosts[k], tags[k]))
          model::check_fail($sformatf("%s: host %0d op %0d of line %h has no response %0d cycles after the holders answered (bound %0d)",
                                      what, hosts[k], model::outstanding[hosts[k]][tags[k]].op, lines[k],
                                      model::cycle - released, PARKED_DONE_BOUND));
      if (!all_done) begin
        logic [31:0] occupancy;
        model::reg_read(REG_OCCUPANCY, occupancy);
        model::note($sformatf("%s: %0d tracker entries in use", what, occupancy[7:0]));
        model::dump_outstanding();
        return;
      end
      model::note($sformatf("%s: done %0d cycles after the holders answered", what, model::cycle - released));
      model::round_trip[0] = PARKED_ROUND_TRIP;
      model::round_trip[3] = PARKED_ROUND_TRIP;
      model::drop_all();
    end
    for (int h = 0; h < HOSTS; h++)
      model::round_trip[h] = 24;
    model::sweep();
  endtask

  // CONTENTION ON ONE SET
  // Four hosts (three with +three_hosts) work on two or three lines of one set with
  // legal but irregular timing. Each episode gives some lines a holder, often
  // modified, whose BISnp ready is held low for a while, sends a burst of own,
  // shared, current and plain reads and writes from random hosts with random gaps,
  // then lets the holders answer in random order after random round trips, so that
  // write-backs meet requests parked on entries of their set. Between episodes the
  // hosts run the ordinary generator on the same lines with BISnp ready stalls and
  // spread round trips. The set, the lines and the knobs follow +seed.
  // The interface bounds the wait of write-backs and released requests, not of a
  // new request against other hosts' traffic on its line, so the run allows a
  // generous CONTENTION_BOUND for every request: far beyond the eight
  // back-invalidations in turn that a burst can queue on a line, each within a
  // round trip of at most 240 cycles and the 67 + 5D bank bound with D = 32.
  localparam int CONTENTION_BOUND = 10000;
  localparam int CONTENTION_EPISODES = 40;

  task automatic test_set_contention();
    int active;
    int count;
    int slot;
    int bank;
    int set;
    logic [30:0] lines [3];
    start_up();
    active = $test$plusargs("three_hosts") ? 3 : 4;
    count = $urandom_range(3, 2);
    slot = $urandom_range(2);
    bank = $urandom_range(BANKS - 1);
    set = $urandom_range(255);
    for (int k = 0; k < 3; k++)
      lines[k] = bank_line(slot, bank, set, 3 * k + 1);
    for (int h = 0; h < HOSTS; h++) begin
      pool[h].delete();
      if (h < active)
        for (int k = 0; k < count; k++)
          pool_add(h, lines[k]);
      generate_pct[h] = $urandom_range(90, 10);
    end
    write_pct = $urandom_range(40, 10);
    own_pct = $urandom_range(70, 20);
    current_pct = $urandom_range(20, 5);
    modify_pct = $urandom_range(70, 30);
    model::note($sformatf("%0d hosts on %0d lines of slot %0d bank %0d set %h", active, count, slot, bank, set));
    model::stuck_limit = CONTENTION_BOUND;
    for (int episode = 0; episode < CONTENTION_EPISODES; episode++) begin
      int holder [3];
      int burst;
      bit [HOSTS-1:0] held;

      // holders, most of them modified
      held = 0;
      for (int h = 0; h < HOSTS; h++)
        model::round_trip[h] = $urandom_range(20, 1);
      for (int k = 0; k < count; k++) begin
        holder[k] = $urandom_range(active - 1);
        if ($urandom_range(3) != 0 && model::state_of(holder[k], lines[k]) != C_S) begin
          model::own_line(holder[k], lines[k], $urandom_range(3) != 0);
          held[holder[k]] = 1;
        end
      end
      for (int h = 0; h < HOSTS; h++)
        model::bisnp_hold[h] = held[h];

      // a burst of requests
      burst = $urandom_range(8, 3);
      for (int i = 0; i < burst; i++) begin
        int h;
        logic [30:0] line;
        op_e op;
        int pick;
        h = $urandom_range(active - 1);
        line = lines[$urandom_range(count - 1)];
        pick = $urandom_range(99);
        op = pick < 25 ? OP_WRITE : pick < 50 ? OP_RD_OWN : pick < 70 ? OP_RD_DATA : pick < 85 ? OP_RD_SHARED : OP_RD_CUR;
        if (model::can_issue(h, op, line))
          void'(model::issue(h, op, line));
        model::wait_cycles($urandom_range(30));
      end

      // the holders answer in random order
      model::wait_cycles($urandom_range(120, 10));
      for (int h = 0; h < HOSTS; h++) begin
        model::round_trip[h] = $urandom_range(40, 1);
        model::round_trip_spread[h] = $urandom_range(200);
      end
      for (int i = 0; i < HOSTS; i++) begin
        int h;
        h = (i + episode) % HOSTS;
        model::bisnp_hold[h] = 0;
        model::wait_cycles($urandom_range(10));
      end

      // the generator on the same lines
      model::bisnp_stall_pct = $urandom_range(60);
      model::req_gap_pct = $urandom_range(30);
      for (int h = 0; h < active; h++)
        model::generate_on[h] = 1;
      model::wait_cycles($urandom_range(1500, 200));
      model::quiesce();
      model::bisnp_stall_pct = 0;
      model::req_gap_pct = 0;
      if (model::error_count > 0)
        return;
    end
    model::stuck_limit = 30000;
    for (int h = 0; h < HOSTS; h++) begin
      model::round_trip[h] = 24;
      model::round_trip_spread[h] = 0;
    end
    model::sweep();
  endtask

  // RETIRED-WAY CLEAR UNDER TRAFFIC
  // Each round retires way 0 of set S of one bank by a flipped directory write and
  // a current read that decodes it, with S one of 0x00, 0x40, 0x80 and 0xc0. Hosts 0
  // and 1 then hold two lines each of sets S + 1 to S + 4 exclusive, and hosts 2 and
  // 3 stream current reads of other lines of those sets while DIR_RETIRE_CLEAR names
  // the retired way. The bits of S lie within those of each other set, so a clear
  // that reached the wrong set would change an entry of a held line. Afterwards host
  // 2 writes every held line, and each write must snoop its holder, and host 2 takes
  // four new lines of S, which must fill the four ways without any BISnp. With
  // +clear_idle the current reads are left out, so each clear finds the bank idle.
  localparam int CLEAR_ROUNDS = 18;

  bit clear_stream_on = 0;
  int clear_slot;
  int clear_bank;
  int clear_set;

  always @(posedge core_clk)
    if (clear_stream_on)
      for (int h = 2; h < HOSTS; h++) begin
        logic [30:0] line;
        line = bank_line(clear_slot, clear_bank, clear_set + 1 + $urandom_range(3), 16 + $urandom_range(15));
        if (model::can_issue(h, OP_RD_CUR, line))
          void'(model::issue(h, OP_RD_CUR, line));
      end

  task automatic test_retire_clear_busy();
    logic [31:0] data;
    logic [30:0] held [8];
    int holders [8];
    int way;
    int stale;
    start_up();
    for (int round = 0; round < CLEAR_ROUNDS; round++) begin
      string what;
      int seen [8];
      clear_slot = 1 + round % 2;
      clear_bank = round % BANKS;
      clear_set = 64 * (round % 4);
      what = $sformatf("round %0d, bank %0d set %h of slot %0d", round, clear_bank, clear_set, clear_slot);

      // retire way 0 of the set
      model::strict_snoops = 0;
      model::reg_write(REG_INJECT_MASK_LO, 32'h0000_0003);
      model::reg_write(REG_INJECT_MASK_HI, 32'h0);
      model::reg_write(REG_INJECT_CTRL, 32'h1);
      model::access(2, OP_RD_OWN, bank_line(clear_slot, clear_bank, clear_set, 1));
      model::wait_cycles(20);
      model::reg_expect(REG_INJECT_CTRL, 32'h1, 32'h0, {what, ": INJECT_CTRL after the flipped write"});
      model::access(3, OP_RD_CUR, bank_line(clear_slot, clear_bank, clear_set, 2));
      model::reg_read(REG_DIR_ERR_WHERE, data);
      if (!data[31] || data[10:0] != {8'(clear_set), 3'(clear_bank)}) begin
        model::check_fail($sformatf("%s: DIR_ERR_WHERE %h does not name the set", what, data));
        return;
      end
      way = data[13:12];
      model::drop_all();
      model::strict_snoops = 1;

      // held lines of the next four sets, then the clear under current reads
      for (int k = 0; k < 8; k++) begin
        holders[k] = k % 2;
        held[k] = bank_line(clear_slot, clear_bank, clear_set + 1 + k / 2, 4 + k % 2);
        model::access(holders[k], OP_RD_OWN, held[k]);
      end
      clear_stream_on = !$test$plusargs("clear_idle");
      model::wait_cycles($urandom_range(60, 20));
      model::reg_write(REG_DIR_RETIRE_CLEAR, {18'd0, 2'(way), 1'b0, 8'(clear_set), 3'(clear_bank)});
      model::wait_cycles($urandom_range(100, 40));
      clear_stream_on = 0;
      model::quiesce();
      model::reg_write(REG_DIR_UNCORRECTED, 32'hffff);
      model::reg_write(REG_IRQ_STATUS, 32'h2);

      // every held line is still tracked
      for (int k = 0; k < 8; k++) begin
        logic [15:0] tag;
        seen[k] = model::snoops_for(holders[k], held[k]);
        model::send(2, OP_WRITE, held[k], tag);
        model::wait_done(2, tag);
        if (model::snoops_for(holders[k], held[k]) == seen[k])
          model::check_fail($sformatf("%s: host 2 wrote line %h of set %h with no BISnp to host %0d, which held it exclusive",
                                      what, held[k], held[k][10:3], holders[k]));
      end

      // the cleared way takes a new line
      model::strict_snoops = 0;
      for (int h = 0; h < HOSTS; h++)
        seen[h] = model::snoops_seen[h];
      for (int k = 0; k < 4; k++)
        model::access(2, OP_RD_OWN, bank_line(clear_slot, clear_bank, clear_set, 8 + k));
      stale = 0;
      for (int h = 0; h < HOSTS; h++)
        stale += int'(model::snoops_seen[h] - seen[h]);
      if (stale != 0) begin
        model::check_fail($sformatf("%s: four own reads of new lines of the set drew %0d BISnps, so way %0d was not freed by DIR_RETIRE_CLEAR",
                                    what, stale, way));
        model::drop_all();
        model::reg_write(REG_DIR_RETIRE_CLEAR, {18'd0, 2'(way), 1'b0, 8'(clear_set), 3'(clear_bank)});
      end
      model::drop_all();
      model::strict_snoops = 1;
    end
    model::sweep();
  endtask

  // MOVE UNDER AN OVERSUBSCRIBED TRACKER
  // The four hosts keep six writes and eight reads outstanding each to 512 lines of
  // channel 1, only own reads and ordinary writes, so that each request snoops the
  // line's last owner, and every host answers a BISnp 900 to 1,100 cycles after it
  // arrives. After 3,000 cycles a move of 256 lines of channel 0 that no host holds
  // starts, and must finish while the load goes on. The interface gives no copy rate
  // under host load. Unowned lines need no tracker entry, and at the idle rate of
  // two cycles a line the move takes 512 cycles; the run allows LOAD_MOVE_BOUND,
  // five requesters sharing each bank and channel with room to spare, plus one
  // round trip.
  localparam int LOAD_LINES = 512;
  localparam int LOAD_MOVE_LINES = 256;
  localparam int LOAD_MOVE_BOUND = 20000;

  bit load_on = 0;

  always @(posedge core_clk)
    if (load_on)
      for (int h = 0; h < HOSTS; h++)
        for (int attempt = 0; attempt < 4; attempt++) begin
          logic [30:0] line;
          line = model::slot_line(2, 22'h010000 + $urandom_range(LOAD_LINES - 1));
          if (model::can_issue(h, OP_WRITE, line) && $urandom_range(1) == 0)
            void'(model::issue(h, OP_WRITE, line));
          else if (model::can_issue(h, OP_RD_OWN, line))
            void'(model::issue(h, OP_RD_OWN, line));
        end

  task automatic test_copy_under_load();
    logic [31:0] data;
    longint since;
    start_up();
    for (int h = 0; h < HOSTS; h++) begin
      model::round_trip[h] = 900;
      model::round_trip_spread[h] = 200;
    end
    load_on = 1;
    model::wait_cycles(3000);
    model::reg_read(REG_OCCUPANCY, data);
    model::note($sformatf("load running, %0d tracker entries in use", data[7:0]));
    since = model::cycle;
    start_move(0, LOAD_MOVE_LINES, 4'hf);
    finish_move(LOAD_MOVE_BOUND);
    if (model::error_count == 0)
      model::note($sformatf("move of %0d lines done in %0d cycles under load", LOAD_MOVE_LINES, model::cycle - since));
    load_on = 0;
    for (int h = 0; h < HOSTS; h++) begin
      model::round_trip[h] = 24;
      model::round_trip_spread[h] = 0;
    end
    if (model::error_count > 0) begin
      model::note($sformatf("load stopped, %0d copy writes so far", model::copy_writes));
      model::quiesce();
      finish_move(40000);
      return;
    end
    model::quiesce();
    model::sweep();
  endtask

  // FULLY RETIRED SET
  // Two flipped writes, one to each macro, retire all four ways of one set. Then a
  // shared read (MemRdData) and an own read (MemRd SnpInv) of lines of the set that
  // no host holds must each be served after a BISnp to every host, within
  // RETIRED_SET_BOUND: a round trip, the 67 + 5D bank bound with D = 32, the media
  // latency and the response path, with room to spare.
  localparam int RETIRED_SET_BOUND = 2000;

  task automatic test_retired_set_read();
    logic [31:0] data;
    logic [3:0] retired;
    int bank;
    int set;
    start_up();
    model::reg_write(REG_IRQ_ENABLE, 32'h2);
    for (int pass = 0; pass < 2; pass++) begin
      string what;
      bank = 3 + 2 * pass;
      set = 8'h5a + 33 * pass;
      what = $sformatf("pass %0d, bank %0d set %h", pass, bank, set);
      model::strict_snoops = 0;

      // both codewords of one word of each macro get two flipped bits
      retired = 0;
      for (int macro = 0; macro < 2; macro++) begin
        model::reg_write(REG_INJECT_MASK_LO, 32'h0000_0003);
        model::reg_write(REG_INJECT_MASK_HI, 32'h0000_0003);
        model::reg_write(REG_INJECT_CTRL, {30'd0, 1'(macro), 1'b1});
        model::access(macro, OP_RD_OWN, bank_line(1, bank, set, 1 + macro));
        model::wait_cycles(20);
        model::reg_expect(REG_INJECT_CTRL, 32'h1, 32'h0, {what, ": INJECT_CTRL after the flipped write"});
        model::access(2, OP_RD_CUR, bank_line(1, bank, set, 9 + macro));
        model::reg_read(REG_DIR_ERR_WHERE, data);
        if (!data[31] || data[10:0] != {8'(set), 3'(bank)})
          model::check_fail($sformatf("%s: DIR_ERR_WHERE %h does not name the set", what, data));
        else if (data[13] != 1'(macro))
          model::check_fail($sformatf("%s: DIR_ERR_WHERE %h names way %0d after the flip of macro %0d", what, data, data[13:12], macro));
        retired[2 * macro +: 2] = 2'b11;
      end
      model::reg_read(REG_DIR_UNCORRECTED, data);
      model::note($sformatf("%s: DIR_UNCORRECTED %0d after both flips", what, data[15:0]));
      if (data[15:0] < 2)
        model::check_fail($sformatf("%s: DIR_UNCORRECTED is %0d after a double-bit error in each macro", what, data[15:0]));

      // a shared read and an own read of lines that no host holds
      for (int k = 0; k < 2; k++) begin
        logic [30:0] line;
        logic [15:0] tag;
        int seen [HOSTS];
        longint since;
        op_e op;
        op = k == 0 ? OP_RD_DATA : OP_RD_OWN;
        line = bank_line(2 - k, bank, set, 20 + k);
        for (int h = 0; h < HOSTS; h++)
          seen[h] = model::snoops_for(h, line);
        since = model::cycle;
        tag = model::issue(3, op, line);
        while (!model::done(3, tag) && model::cycle - since < RETIRED_SET_BOUND)
          model::wait_cycles(1);
        if (!model::done(3, tag)) begin
          model::check_fail($sformatf("%s: host 3 op %0d of line %h in a set with all four ways retired has no response after %0d cycles",
                                      what, op, line, RETIRED_SET_BOUND));
          // Clearing a way lets the read finish, so that the run can end.
          model::reg_write(REG_DIR_RETIRE_CLEAR, {18'd0, 2'd3, 1'b0, 8'(set), 3'(bank)});
          retired[3] = 0;
          model::wait_done(3, tag);
          continue;
        end
        for (int h = 0; h < HOSTS; h++)
          if (model::host_can_map(h, line) && model::snoops_for(h, line) == seen[h])
            model::check_fail($sformatf("%s: host 3 op %0d of line %h was served with no BISnp to host %0d", what, op, line, h));
      end
      model::drop_all();
      for (int w = 0; w < 4; w++)
        if (retired[w])
          model::reg_write(REG_DIR_RETIRE_CLEAR, {18'd0, 2'(w), 1'b0, 8'(set), 3'(bank)});
      model::reg_write(REG_DIR_UNCORRECTED, 32'hffff);
      model::reg_write(REG_IRQ_STATUS, 32'h2);
      model::strict_snoops = 1;
    end
    model::sweep();
  endtask

  // READY OUTPUTS AT A CORE RESET
  // While hosts stream and the channels answer, core_rst_n falls in the middle of a
  // core_clk cycle. Every ready output of the host and media ports must be low just
  // after the fall and at the next rising edge, so that a beat offered at that edge
  // is not taken.
  localparam int READY_ROUNDS = 8;

  function automatic string ready_names();
    string names;
    names = "";
    if (h0_req_ready) names = {names, " h0_req_ready"};
    if (h1_req_ready) names = {names, " h1_req_ready"};
    if (h2_req_ready) names = {names, " h2_req_ready"};
    if (h3_req_ready) names = {names, " h3_req_ready"};
    if (h0_rwd_ready) names = {names, " h0_rwd_ready"};
    if (h1_rwd_ready) names = {names, " h1_rwd_ready"};
    if (h2_rwd_ready) names = {names, " h2_rwd_ready"};
    if (h3_rwd_ready) names = {names, " h3_rwd_ready"};
    if (h0_birsp_ready) names = {names, " h0_birsp_ready"};
    if (h1_birsp_ready) names = {names, " h1_birsp_ready"};
    if (h2_birsp_ready) names = {names, " h2_birsp_ready"};
    if (h3_birsp_ready) names = {names, " h3_birsp_ready"};
    if (m0_rsp_ready) names = {names, " m0_rsp_ready"};
    if (m1_rsp_ready) names = {names, " m1_rsp_ready"};
    return names;
  endfunction

  function automatic string taken_names();
    string names;
    names = "";
    if (h0_req_valid && h0_req_ready) names = {names, " h0 Req"};
    if (h1_req_valid && h1_req_ready) names = {names, " h1 Req"};
    if (h2_req_valid && h2_req_ready) names = {names, " h2 Req"};
    if (h3_req_valid && h3_req_ready) names = {names, " h3 Req"};
    if (h0_rwd_valid && h0_rwd_ready) names = {names, " h0 RwD"};
    if (h1_rwd_valid && h1_rwd_ready) names = {names, " h1 RwD"};
    if (h2_rwd_valid && h2_rwd_ready) names = {names, " h2 RwD"};
    if (h3_rwd_valid && h3_rwd_ready) names = {names, " h3 RwD"};
    if (h0_birsp_valid && h0_birsp_ready) names = {names, " h0 BIRsp"};
    if (h1_birsp_valid && h1_birsp_ready) names = {names, " h1 BIRsp"};
    if (h2_birsp_valid && h2_birsp_ready) names = {names, " h2 BIRsp"};
    if (h3_birsp_valid && h3_birsp_ready) names = {names, " h3 BIRsp"};
    if (m0_rsp_valid && m0_rsp_ready) names = {names, " m0 response"};
    if (m1_rsp_valid && m1_rsp_ready) names = {names, " m1 response"};
    return names;
  endfunction

  task automatic test_ready_in_reset();
    real phase;
    string names;
    start_up();
    mixed_pools(0);
    for (int round = 0; round < READY_ROUNDS; round++) begin
      for (int h = 0; h < HOSTS; h++) begin
        model::stream_on[h] = h < 2;
        model::generate_on[h] = h >= 2;
      end
      model::wait_cycles(400 + 37 * round);
      for (int h = 0; h < HOSTS; h++) begin
        model::stream_on[h] = 0;
        model::generate_on[h] = 0;
      end

      // the fall, a quarter to three quarters into the cycle
      phase = 0.25 + 0.5 * round / (READY_ROUNDS - 1);
      @(posedge core_clk);
      #(period_ns * phase);
      core_rst_n = 0;
      model::core_in_reset = 1;
      model::lose_everything();
      #(0.01);
      names = ready_names();
      if (names != "")
        model::check_fail($sformatf("round %0d: just after core_rst_n fell%s high", round, names));
      #(period_ns * (1.0 - phase) - 0.02);
      names = ready_names();
      if (names != "")
        model::check_fail($sformatf("round %0d: at the first rising edge in core reset%s high", round, names));
      names = taken_names();
      if (names != "")
        model::check_fail($sformatf("round %0d: a beat offered at the first rising edge in core reset is taken:%s", round, names));
      #(period_ns * (CORE_RESET_MIN - 1) + 0.02);
      core_rst_n = 1;
      model::core_in_reset = 0;
      start_up();
    end
    mixed_pools(0);
    traffic(1000);
    model::quiesce();
    model::sweep();
  endtask

  // APB READ AGAINST A SHORT CORE RESET
  // An APB read of ID, with a core reset of the minimum length (4 core_clk cycles)
  // placed after the core's acknowledge rises, swept over the rest of the transfer.
  // At the ports the answer must be the ID with PSLVERR low, or PSLVERR high. The
  // bench also watches the crossing: from the apb_clk edge at which the first stage
  // of the APB side's acknowledge synchronizer (u_apb.u_ack_sync.stage1) takes the
  // acknowledge until the request (u_apb.req) falls, the core's answer (core_rdata,
  // core_err) must not change, because the APB side samples it without
  // synchronizing. The core's acknowledge (core_ack) only times the reset.
  localparam int SHORT_RESET_STEPS = 24;
  localparam real SHORT_RESET_STEP_NS = 1.3;

  bit answer_window = 0;
  bit answer_watch = 0;
  real answer_window_start = 0.0;
  logic [32:0] answer_last = '0;

  // The window is sampled just after each apb_clk edge, the answer just after each core_clk edge.
  // The crossing watch reads signals inside the block, so it is built only where the block keeps its
  // hierarchy (RELOC_TB_INTERNAL, set by tb/tb.mk). Benches on a flattened or gate-level design keep
  // the check at the ports.
`ifdef RELOC_TB_INTERNAL
  always @(posedge apb_clk) begin
    #0.01;
    if (!dut.u_apb.req)
      answer_window = 0;
    else if (answer_watch && dut.u_apb.u_ack_sync.stage1 && !answer_window) begin
      answer_window = 1;
      answer_window_start = $realtime - 0.01;
    end
  end

  always @(posedge core_clk) begin
    #0.01;
    if (answer_window && {dut.core_err, dut.core_rdata} != answer_last)
      model::check_fail($sformatf("core answer changed to rdata %h err %0d at %0.3f ns, %0.3f ns after the APB side's synchronizer took the acknowledge and before the request fell",
                                  dut.core_rdata, dut.core_err, $realtime, $realtime - answer_window_start));
    answer_last = {dut.core_err, dut.core_rdata};
  end
`endif

  task automatic test_apb_short_reset();
    logic [31:0] data;
    bit error;
    start_up();
    for (int step = 0; step < SHORT_RESET_STEPS; step++) begin
      real offset;
      offset = 0.4 + SHORT_RESET_STEP_NS * step;
      answer_watch = 1;
      fork
        model::apb_transfer(0, REG_ID, 0, 0, data, error);
        begin
`ifdef RELOC_TB_INTERNAL
          @(posedge dut.core_ack);
`else
          // Without the block's hierarchy the reset is timed from the setup cycle: the
          // core answers about one apb_clk cycle and five core_clk cycles later.
          @(posedge apb_psel);
          #(10.0 + 5.0 * period_ns);
`endif
          #(offset);
          core_rst_n = 0;
          model::core_in_reset = 1;
          model::lose_everything();
          #(period_ns * CORE_RESET_MIN);
          core_rst_n = 1;
          model::core_in_reset = 0;
        end
      join
      answer_watch = 0;
      if (!error && data != ID_VALUE)
        model::check_fail($sformatf("core reset %0.1f ns after the core's acknowledge: ID read returned %h with PSLVERR low",
                                    offset, data));
      model::note($sformatf("core reset %0.1f ns after the core's acknowledge: ID read %h, PSLVERR %0d", offset, data, error));
      wait_ports_up();
      model::wait_cycles(8);
    end
    model::reg_expect(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after the sweep");
  endtask

  // MAIN
  string test;
  int seed;
  logic [63:0] start_outputs;

  // DUT outputs before the first clock edge, to see the random start
  initial begin
    #0.05;
    start_outputs = {apb_prdata, m0_req_addr, m1_req_valid, h0_ndr_tag};
  end

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if ($value$plusargs("error_limit=%d", model::error_limit))
      $display("stopping after %0d failed checks", model::error_limit);
    if ($test$plusargs("trace"))
      model::trace = 1;
    if ($test$plusargs("quiet"))
      model::quiet = 1;
    model::plan_maps();
    if (model::map_stopped)
      wait (1'b0);
    $display("test %s, core_clk %0.3f ns, %0d tracker entries, decoder map rotated by %0d", test, period_ns,
             TRACKER_ENTRIES, model::map_rotate);

    // Both resets go low just after time 0 and stay low for their minimum length.
    #0.1;
    core_rst_n = 0;
    apb_rst_n = 0;
    model::core_in_reset = 1;
    fork
      begin
        #(period_ns * CORE_RESET_MIN);
        core_rst_n = 1;
        model::core_in_reset = 0;
      end
      begin
        #(APB_PERIOD * APB_RESET_MIN);
        apb_rst_n = 1;
      end
    join

    case (test)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "random_start": test_random_start();
      "move": test_move();
      "commit": test_commit();
      "tracker_full": test_tracker_full();
      "eviction": test_eviction();
      "dir_errors": begin
        test_dir_errors();
        test_error_bursts();
      end
      "coherence": test_coherence();
      "three_conflicts": test_three_conflicts();
      "allocation_ring": test_allocation_ring();
      "retired_write_back": test_retired_write_back();
      "retired_pending": test_retired_pending();
      "retired_copy": test_retired_copy();
      "victim_parked": test_victim_parked();
      "released_reads": test_released_reads();
      "released_room": test_released_room();
      "released_banks": test_released_banks();
      "released_siblings": test_released_siblings();
      "released_decoder": test_released_decoder();
      "released_order": test_released_order();
      "new_behind_stream": test_new_behind_stream();
      "new_below_ten": test_new_below_ten();
      "copy_below_ten": test_copy_below_ten();
      "copy_claim_share": test_copy_claim_share();
      "random": test_random();
      "error_bursts": test_error_bursts();
      "write_back_parked": test_write_back_parked();
      "set_contention": test_set_contention();
      "retire_clear_busy": test_retire_clear_busy();
      "copy_under_load": test_copy_under_load();
      "retired_set_read": test_retired_set_read();
      "ready_in_reset": test_ready_in_reset();
      "apb_short_reset": test_apb_short_reset();
      default: model::check_fail($sformatf("unknown test %s", test));
    endcase

    final_checks();
    begin
      longint snoops_total;
      longint conflicts_total;
      snoops_total = 0;
      conflicts_total = 0;
      for (int h = 0; h < HOSTS; h++) begin
        snoops_total += model::snoops_seen[h];
        conflicts_total += model::conflicts_sent[h];
      end
      $display("activity: %0d BISnp, %0d BIConflict, %0d media errors, %0d protocol errors, %0d lines in the scoreboard",
               snoops_total, conflicts_total, model::media_errors_sent, model::expected_protocol_errors, model::writes.num());
    end
    $display("test %s: %0d cycles, %0d checks failed", test, model::cycle, model::error_count);
    $display("FIGURE cycles %0d", model::cycle);
    if (model::error_count != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
