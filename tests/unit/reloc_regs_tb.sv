// Unit test of the APB slave and the register file across the two clock domains.
`timescale 1ns/1ps
module reloc_regs_tb;
  import reloc_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_rst_n_sync;
  logic apb_rst_n_sync;

  // The core clock is slowed below the APB clock near the end of the sequence
  realtime core_half_period = 0.4545ns;

  always #(core_half_period) core_clk = ~core_clk;
  always #5 apb_clk = ~apb_clk;

  reloc_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n_sync)
  );

  reloc_reset_sync u_apb_reset_sync (
    .clk(apb_clk),
    .rst_n_in(apb_rst_n),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n_sync)
  );

  // DEVICE UNDER TEST
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0] pstrb = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic apb_irq;

  logic apb_req;
  logic [11:2] apb_req_addr;
  logic [31:0] apb_req_wdata;
  logic [3:0] apb_req_strobe;
  logic apb_req_write;
  logic core_ack;
  logic [31:0] core_rdata;
  logic core_err;
  logic core_alive;
  logic core_irq;

  reg_write_t reg_write;
  logic [11:2] reg_read_addr;
  logic [31:0] decoder_read_data [HOSTS];
  logic move_start;
  logic move_src_channel;
  logic [LINE_BITS-1:0] move_src_base;
  logic [LINE_BITS-1:0] move_dst_base;
  logic [OFFSET_BITS-1:0] move_lines;
  logic [HOSTS-1:0] commit_arm;
  logic [HOSTS-1:0] commit_now;
  logic [1:0] move_state = 2'd0;
  logic move_done = 1'b0;
  logic [OFFSET_BITS-1:0] watermark = 23'h12345;
  logic init_done = 1'b0;
  logic [7:0] tracker_occupancy = 8'd17;
  logic host_protocol_error [HOSTS] = '{default: 1'b0};
  logic [2:0] tracker_protocol_errors = '0;
  logic media_error = 1'b0;
  logic dir_corrected = 1'b0;
  logic dir_uncorrected = 1'b0;
  logic [13:0] dir_err_where = 14'h2abc;
  logic [63:0] inject_mask;
  logic inject_armed;
  logic inject_macro;
  logic inject_done = 1'b0;
  logic retire_clear_valid;
  logic [13:0] retire_clear_where;

  reloc_regs u_regs (
    .clk(core_clk),
    .rst(~core_rst_n_sync),
    .scan_en(scan_en),
    .apb_req(apb_req),
    .apb_req_addr(apb_req_addr),
    .apb_req_wdata(apb_req_wdata),
    .apb_req_strobe(apb_req_strobe),
    .apb_req_write(apb_req_write),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .core_err(core_err),
    .core_alive(core_alive),
    .irq(core_irq),
    .reg_write(reg_write),
    .reg_read_addr(reg_read_addr),
    .decoder_read_data(decoder_read_data),
    .move_start(move_start),
    .move_src_channel(move_src_channel),
    .move_src_base(move_src_base),
    .move_dst_base(move_dst_base),
    .move_lines(move_lines),
    .commit_arm(commit_arm),
    .commit_now(commit_now),
    .move_state(move_state),
    .move_done(move_done),
    .watermark(watermark),
    .init_done(init_done),
    .tracker_occupancy(tracker_occupancy),
    .host_protocol_error(host_protocol_error),
    .tracker_protocol_errors(tracker_protocol_errors),
    .media_errors_seen({1'b0, media_error}),
    .dir_corrected(dir_corrected),
    .dir_uncorrected(dir_uncorrected),
    .dir_err_where(dir_err_where),
    .inject_mask(inject_mask),
    .inject_armed(inject_armed),
    .inject_macro(inject_macro),
    .inject_done(inject_done),
    .retire_clear_valid(retire_clear_valid),
    .retire_clear_where(retire_clear_where)
  );

  reloc_apb u_apb (
    .clk(apb_clk),
    .rst(~apb_rst_n_sync),
    .scan_en(scan_en),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq_out(apb_irq),
    .req(apb_req),
    .req_addr(apb_req_addr),
    .req_wdata(apb_req_wdata),
    .req_strobe(apb_req_strobe),
    .req_write(apb_req_write),
    .ack(core_ack),
    .rdata(core_rdata),
    .err(core_err),
    .core_alive(core_alive),
    .irq_in(core_irq)
  );

  // DECODER STAND-IN
  // Host h answers the words of its own 0x40 block, shadow and active, with the address
  for (genvar h = 0; h < HOSTS; h++) begin : g_decoder
    logic [11:0] byte_addr;
    logic mine;

    assign byte_addr = {reg_read_addr, 2'b00};
    assign mine = (byte_addr[7:6] == 2'(h)) && (byte_addr[11:8] == 4'h1 || byte_addr[11:8] == 4'h2);
    assign decoder_read_data[h] = mine ? {20'hdec00, byte_addr} : 32'd0;
  end

  // CHECKS
  int passed = 0;
  int failed = 0;
  int longest_transfer = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t ns", what, $time);
    end
  endtask

  // PREADY belongs to an access phase
  always @(posedge apb_clk) begin
    if (apb_rst_n_sync && pready && !(psel && penable)) begin
      failed++;
      $display("FAIL PREADY outside an access phase at %0t ns", $time);
    end
  end

  // The core's answer holds from its acknowledge until the request falls, core
  // resets included, because the APB side may sample it at any time in between
  bit answer_given = 1'b0;
  logic [32:0] given_answer;

  always @(negedge core_clk) begin
    if (!apb_req) begin
      answer_given = 1'b0;
    end else if (answer_given) begin
      if ({core_err, core_rdata} !== given_answer) begin
        failed++;
        $display("FAIL answer changed from %h to %h before the request fell at %0t ns", given_answer,
                 {core_err, core_rdata}, $time);
        given_answer = {core_err, core_rdata};
      end
    end else if (core_ack) begin
      answer_given = 1'b1;
      given_answer = {core_err, core_rdata};
    end
  end

  // Pulses seen on the core side
  int decoder_writes = 0;
  int starts = 0;
  int commits = 0;
  int retires = 0;
  reg_write_t last_write;
  logic [HOSTS-1:0] last_commit;
  logic [13:0] last_retire;

  // Nothing is judged before the reset has acted
  always @(posedge core_clk) begin
    if (core_rst_n_sync) begin
      if (reg_write.valid) begin
        decoder_writes++;
        last_write = reg_write;
      end
      if (move_start)
        starts++;
      if (|commit_now) begin
        commits++;
        last_commit = commit_now;
      end
      if (retire_clear_valid) begin
        retires++;
        last_retire = retire_clear_where;
      end
    end
  end

  // APB MASTER
  // A transfer starts just after an apb_clk edge. With keep_select the next
  // transfer's setup phase follows the access phase with no idle cycle.
  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                          input bit keep_select, output logic [31:0] read_data, output logic error);
    int cycles = 0;
    if (!psel) begin
      @(posedge apb_clk);
      #1;
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    pstrb = write ? strobe : 4'h0;
    @(posedge apb_clk);
    #1;
    penable = 1'b1;
    do begin
      @(posedge apb_clk);
      cycles++;
    end while (!pready && cycles < 1000);
    read_data = prdata;
    error = pslverr;
    if (cycles > longest_transfer)
      longest_transfer = cycles;
    check(cycles < 1000, "transfer ends");
    #1;
    penable = 1'b0;
    psel = keep_select;
  endtask

  task automatic write_word(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe = 4'hf,
                            input bit expect_error = 1'b0);
    logic [31:0] read_data;
    logic error;
    transfer(1'b1, addr, data, strobe, 1'b0, read_data, error);
    check(error == expect_error, $sformatf("write of 0x%03x answers error %0d", addr, error));
  endtask

  task automatic read_word(input logic [11:0] addr, input logic [31:0] expected, input bit expect_error = 1'b0);
    logic [31:0] read_data;
    logic error;
    transfer(1'b0, addr, 32'd0, 4'h0, 1'b0, read_data, error);
    check(error == expect_error, $sformatf("read of 0x%03x answers error %0d", addr, error));
    check(read_data === expected, $sformatf("read of 0x%03x gives 0x%08x, not 0x%08x", addr, read_data, expected));
  endtask

  task automatic pulse(ref logic signal, input int cycles = 1);
    @(posedge core_clk);
    #0.1;
    signal = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #0.1;
    signal = 1'b0;
  endtask

  task automatic protocol_errors_for(input int cycles);
    @(posedge core_clk);
    #0.1;
    for (int h = 0; h < HOSTS; h++)
      host_protocol_error[h] = 1'b1;
    tracker_protocol_errors = 3'd4;
    repeat (cycles) @(posedge core_clk);
    #0.1;
    for (int h = 0; h < HOSTS; h++)
      host_protocol_error[h] = 1'b0;
    tracker_protocol_errors = 3'd0;
  endtask

  // A transfer a few core cycles after initialization ends must already succeed
  task automatic end_initialization();
    repeat (20) @(posedge core_clk);
    init_done = 1'b1;
    repeat (4) @(posedge core_clk);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] read_data;
    logic error;

    #37;
    check(!$isunknown({pready, pslverr, apb_irq, prdata, apb_req}), "APB outputs known in reset");
    check(!$isunknown({core_ack, core_alive, core_irq, move_start, commit_now, commit_arm}),
          "core handshake and command outputs known in reset");
    check(!$isunknown({inject_armed, inject_macro, inject_mask, retire_clear_valid, reg_write.valid, move_lines}),
          "core register outputs known in reset");
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    @(posedge apb_clk);
    #1;

    // Initialization: every access fails and has no effect
    read_word(12'h000, 32'd0, 1'b1);
    write_word(12'h020, 32'h8000_1234, 4'hf, 1'b1);
    write_word(12'h100, 32'h1, 4'hf, 1'b1);
    check(decoder_writes == 0, "no decoder write during initialization");
    end_initialization();
    read_word(12'h020, 32'h0);

    // Identity and status
    read_word(12'h000, 32'h5245_4c43);
    read_word(12'h004, {20'd0, 8'(TRACKER_ENTRIES), 1'b0, 2'd0, 1'b1});
    read_word(12'h008, 32'd17);
    read_word(12'h030, 32'h0001_2345);

    // Move registers with byte strobes
    write_word(12'h020, 32'hbfff_ffff);
    read_word(12'h020, 32'hbfff_ffff);
    write_word(12'h020, 32'h0000_0000, 4'b0101);
    read_word(12'h020, 32'hbf00_ff00);
    check(move_src_channel == 1'b1 && move_src_base == 30'h3f00_ff00, "source outputs");
    write_word(12'h024, 32'hffff_ffff);
    read_word(12'h024, 32'h3fff_f800);
    check(move_dst_base == {19'h7ffff, 11'h700}, "destination keeps the source's bits 10:0");
    write_word(12'h028, 32'hffff_ffff);
    read_word(12'h028, 32'h007f_ffff);
    write_word(12'h028, 32'h0);
    write_word(12'h028, 32'hffff_ffff, 4'b0010);
    read_word(12'h028, 32'h0000_ff00);
    write_word(12'h02c, 32'h0000_0a01);
    read_word(12'h02c, 32'h0000_0a00);
    check(starts == 1 && commit_arm == 4'ha, "one start pulse, arm bits set");

    // Back-to-back transfers
    transfer(1'b1, 12'h028, 32'h0000_0042, 4'hf, 1'b1, read_data, error);
    transfer(1'b0, 12'h028, 32'd0, 4'h0, 1'b1, read_data, error);
    check(read_data == 32'h42 && !error, "read right after a write");
    transfer(1'b0, 12'h000, 32'd0, 4'h0, 1'b0, read_data, error);
    check(read_data == 32'h5245_4c43 && !error, "second read in a row");

    // Commit: taken while idle, ignored without an error while a move is active
    write_word(12'h034, 32'h5);
    check(commits == 1 && last_commit == 4'h5, "commit pulse");
    move_state = 2'd1;
    write_word(12'h034, 32'h3);
    check(commits == 1, "commit refused while moving");
    read_word(12'h00c, 32'd0);
    move_state = 2'd0;

    // Eight protocol errors in one cycle (one a host, four from the tracker), clear, saturation
    protocol_errors_for(1);
    repeat (3) @(posedge core_clk);
    read_word(12'h00c, 32'd8);
    write_word(12'h00c, 32'h0001_0000);
    read_word(12'h00c, 32'd8);
    write_word(12'h00c, 32'h0000_0100);
    read_word(12'h00c, 32'd0);
    protocol_errors_for(14000);
    read_word(12'h00c, 32'h0000_ffff);

    // Media and corrected directory errors
    fork
      pulse(media_error, 3);
      pulse(dir_corrected, 3);
    join
    read_word(12'h010, 32'd3);
    read_word(12'h050, 32'd3);
    write_word(12'h010, 32'h1);
    read_word(12'h010, 32'd0);
    read_word(12'h050, 32'd3);

    // Uncorrectable error and interrupts
    read_word(12'h058, {18'd0, 14'h2abc});
    pulse(dir_uncorrected);
    read_word(12'h054, 32'd1);
    read_word(12'h058, {1'b1, 17'd0, 14'h2abc});
    read_word(12'h040, 32'h2);
    check(apb_irq == 1'b0, "interrupt masked");
    write_word(12'h044, 32'h3);
    repeat (4) @(posedge apb_clk);
    check(apb_irq == 1'b1, "interrupt raised");
    pulse(move_done);
    read_word(12'h040, 32'h3);
    write_word(12'h040, 32'h2);
    read_word(12'h040, 32'h1);
    write_word(12'h040, 32'h1);
    read_word(12'h040, 32'h0);
    repeat (4) @(posedge apb_clk);
    check(apb_irq == 1'b0, "interrupt cleared");

    // Error injection
    write_word(12'h060, 32'hdead_beef);
    write_word(12'h064, 32'h0123_4567);
    write_word(12'h068, 32'h3);
    check(inject_mask == 64'h0123_4567_dead_beef && inject_armed && inject_macro, "injection outputs");
    read_word(12'h068, 32'h3);
    pulse(inject_done);
    read_word(12'h068, 32'h2);

    // Retired way clear
    write_word(12'h05c, 32'h0000_3456);
    check(retires == 1 && last_retire == 14'h3456, "retire clear pulse");
    read_word(12'h05c, 32'h0);

    // Decoder registers
    write_word(12'h148, 32'h1234_5678, 4'b0011);
    check(decoder_writes == 1, "one decoder write");
    check(last_write.addr == 10'h052 && last_write.data == 32'h1234_5678 && last_write.strobe == 4'b0011,
          "decoder write carries address, data and strobes");
    write_word(12'h248, 32'h1);
    check(decoder_writes == 1, "active copies are read only");
    read_word(12'h148, 32'hdec0_0148);
    read_word(12'h2c4, 32'hdec0_02c4);
    read_word(12'h0c4, 32'h0);
    read_word(12'hffc, 32'h0);
    write_word(12'h300, 32'hffff_ffff);

    // Core reset alone in the middle of a write. The core sees the request again
    // while it initializes and must leave it without effect.
    write_word(12'h028, 32'h0000_0033);
    fork
      transfer(1'b1, 12'h028, 32'h0000_0077, 4'hf, 1'b0, read_data, error);
      begin
        #25;
        core_rst_n = 1'b0;
        init_done = 1'b0;
        #10;
        core_rst_n = 1'b1;
      end
    join
    check(error == 1'b1, "transfer across a core reset ends with an error");
    read_word(12'h000, 32'd0, 1'b1);
    check(move_src_base == '0 && commit_arm == '0, "core reset clears the registers");
    end_initialization();
    read_word(12'h000, 32'h5245_4c43);
    read_word(12'h028, 32'h0);

    // End of initialization at every phase against apb_clk: the first transfer
    // after it succeeds and takes effect
    for (int step = 0; step < 10; step++) begin
      @(posedge core_clk);
      core_rst_n = 1'b0;
      init_done = 1'b0;
      repeat (4) @(posedge core_clk);
      core_rst_n = 1'b1;
      end_initialization();
      #(1ns * step);
      write_word(12'h028, 32'(step + 1));
      read_word(12'h028, 32'(step + 1));
    end

    // A write that crosses the end of initialization either fails without effect
    // or succeeds with it
    for (int step = 0; step < 12; step++) begin
      @(posedge core_clk);
      core_rst_n = 1'b0;
      init_done = 1'b0;
      repeat (4) @(posedge core_clk);
      core_rst_n = 1'b1;
      repeat (20) @(posedge core_clk);
      fork
        transfer(1'b1, 12'h028, 32'h0000_0100, 4'hf, 1'b0, read_data, error);
        begin
          #(1ns * (5 + 2 * step));
          init_done = 1'b1;
        end
      join
      repeat (4) @(posedge core_clk);
      check(error ? move_lines == '0 : move_lines == 23'h100,
            $sformatf("write across the end of initialization: error %0d, MOVE_LINES 0x%0x", error, move_lines));
    end

    // A core held in reset cannot answer: the transfer ends with an error
    @(posedge core_clk);
    core_rst_n = 1'b0;
    init_done = 1'b0;
    write_word(12'h028, 32'h0000_0099, 4'hf, 1'b1);
    check(longest_transfer <= 20, "transfer into a core in reset ends within 20 cycles");
    core_rst_n = 1'b1;
    end_initialization();
    read_word(12'h028, 32'h0);

    // APB reset asserted in the cycle in which PREADY is high: PREADY falls at
    // once, so the transfer does not end at the next edge. It runs again after
    // the reset, as the master still selects the slave.
    fork
      transfer(1'b0, 12'h000, 32'd0, 4'h0, 1'b0, read_data, error);
      begin
        @(posedge pready);
        #2;
        apb_rst_n = 1'b0;
        #0.1;
        check(!pready, "PREADY low from the assertion of APB reset");
        #40;
        apb_rst_n = 1'b1;
      end
    join
    check(read_data == 32'h5245_4c43 && !error, "read across an APB reset in its last cycle");

    // APB reset alone in the middle of a write: done completely or not at all
    write_word(12'h028, 32'h0);
    fork
      transfer(1'b1, 12'h028, 32'h55, 4'hf, 1'b0, read_data, error);
      begin
        #12;
        apb_rst_n = 1'b0;
        #40;
        apb_rst_n = 1'b1;
      end
    join_any
    disable fork;
    #1;
    psel = 1'b0;
    penable = 1'b0;
    repeat (6) @(posedge apb_clk);
    #1;
    check(move_lines == '0 || move_lines == 23'h55, "write across an APB reset is whole or absent");
    read_word(12'h028, {9'd0, move_lines});
    read_word(12'h000, 32'h5245_4c43);

    // Core reset of the minimum length at each point of a read's acknowledge on
    // its way to the APB side. The read ends with the answer given before the
    // reset or with an error, and the next read after initialization succeeds.
    for (int step = 0; step < 20; step++) begin
      fork
        transfer(1'b0, 12'h000, 32'd0, 4'h0, 1'b0, read_data, error);
        begin
          wait (core_ack);
          #(1.3ns * step);
          core_rst_n = 1'b0;
          init_done = 1'b0;
          repeat (4) @(posedge core_clk);
          core_rst_n = 1'b1;
        end
      join
      check(error ? read_data == 32'd0 : read_data == 32'h5245_4c43,
            $sformatf("read across a core reset %0d steps after its acknowledge: 0x%08x, error %0d", step, read_data, error));
      end_initialization();
      read_word(12'h000, 32'h5245_4c43);
    end

    // Core clock slower than the APB clock: back-to-back transfers must still wait
    // for the acknowledge to fall
    core_half_period = 6.1ns;
    repeat (4) @(posedge core_clk);
    transfer(1'b1, 12'h060, 32'h0000_1111, 4'hf, 1'b1, read_data, error);
    transfer(1'b1, 12'h064, 32'h0000_2222, 4'hf, 1'b1, read_data, error);
    transfer(1'b0, 12'h060, 32'd0, 4'h0, 1'b1, read_data, error);
    check(read_data == 32'h1111 && !error, "slow core, first word");
    transfer(1'b0, 12'h064, 32'd0, 4'h0, 1'b0, read_data, error);
    check(read_data == 32'h2222 && !error, "slow core, second word");
    core_half_period = 0.4545ns;

    $display("longest transfer %0d apb_clk cycles", longest_transfer);
    $display("reloc_regs_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("reloc_regs_tb failed");
    $finish;
  end

  initial begin
    #2ms;
    $error("reloc_regs_tb: watchdog");
    $finish;
  end

endmodule
