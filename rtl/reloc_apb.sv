// APB slave in apb_clk that hands each transfer to the core by a request and acknowledge handshake.
module reloc_apb (
    input  logic clk,
    input  logic rst,
    input  logic scan_en,

    // APB
    input  logic psel,
    input  logic penable,
    input  logic pwrite,
    input  logic [11:0] paddr,
    input  logic [31:0] pwdata,
    input  logic [3:0] pstrb,
    output logic [31:0] prdata,
    output logic pready,
    output logic pslverr,
    output logic irq_out,

    // CORE HANDSHAKE
    output logic req,
    output logic [11:2] req_addr,
    output logic [31:0] req_wdata,
    output logic [3:0] req_strobe,
    output logic req_write,
    input  logic ack,
    input  logic [31:0] rdata,
    input  logic err,
    input  logic core_alive,
    input  logic irq_in
);

  // SYNCHRONIZERS
  logic ack_sync;
  logic alive_sync;
  logic irq_sync;

  reloc_sync u_ack_sync (
    .clk(clk),
    .d(ack),
    .q(ack_sync)
  );

  reloc_sync u_alive_sync (
    .clk(clk),
    .d(core_alive),
    .q(alive_sync)
  );

  reloc_sync u_irq_sync (
    .clk(clk),
    .d(irq_in),
    .q(irq_sync)
  );

  // TRANSFER CONTROL
  // Every transfer is handed to the core, which answers with an error while it
  // initializes, so the answer follows the core's own state and not the delayed
  // alive level. A core in reset cannot answer: a request that has been open for
  // 15 cycles while alive is low is then ended with an error. A running core
  // answers within about 7 cycles, even with core_clk as slow as apb_clk.
  // The transfer is taken in its setup phase, or in its access phase while an
  // earlier acknowledge is still falling, so penable is not needed.
  logic start;
  logic finish;
  logic abort;
  logic answer;
  logic [3:0] open_cycles;
  logic pready_q;

  assign start = psel && !pready_q && !req && !ack_sync && !rst;
  assign finish = req && ack_sync;
  assign abort = req && !ack_sync && !alive_sync && (open_cycles == 4'hf);
  assign answer = finish || abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
      open_cycles <= '0;
      pready_q <= 1'b0;
      pslverr <= 1'b0;
      irq_out <= 1'b0;
    end else begin
      if (start)
        req <= 1'b1;
      else if (answer)
        req <= 1'b0;
      if (start)
        open_cycles <= '0;
      else if (req && open_cycles != 4'hf)
        open_cycles <= open_cycles + 4'd1;
      pready_q <= answer;
      pslverr <= abort || (finish && err);
      irq_out <= irq_sync;
    end
  end

  // rst is the synchronized APB reset, which asserts asynchronously, so PREADY
  // drops at once and no transfer ends at the first edge of a reset.
  assign pready = pready_q && !rst;

  // Read data is zero unless a read completed without error
  always_ff @(posedge clk) begin
    if (rst)
      prdata <= '0;
    else if (answer)
      prdata <= rdata & {32{finish && !req_write && !err}};
  end

  // CAPTURED TRANSFER
  // These registers have no reset and change only when a transfer starts, so they
  // are stable for the whole time the core may sample them.
  logic capture_clk;

  reloc_clock_gate u_capture_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    req_addr <= paddr[11:2];
    req_wdata <= pwdata;
    req_strobe <= pstrb;
    req_write <= pwrite;
  end

  // The byte lanes of the address and penable carry nothing for this slave
  logic [2:0] unused_apb;

  assign unused_apb = {penable, paddr[1:0]};

endmodule
