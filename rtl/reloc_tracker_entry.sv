// One tracker entry: a line under back-invalidation and its compare against the C2 requesters.
module reloc_tracker_entry
  import reloc_pkg::*;
(
    input  logic clk,
    input  logic rst,
    input  logic scan_en,

    // ALLOCATION
    input  logic write,
    input  logic [DEV_BITS-1:0] write_addr,
    input  logic [HOSTS-1:0] write_snoop,
    input  logic [1:0] write_op,              // BISnp opcode bits 1:0
    input  logic write_owned,
    input  logic [2:0] write_owner,           // requester
    input  logic [WINDOW_BITS-1:0] write_ref, // host slot or copy window line
    input  logic write_link_valid,
    input  logic [ENTRY_BITS-1:0] write_link,

    // UPDATES
    input  logic [HOSTS-1:0] snoop_taken,     // the BISnp of host h was loaded
    input  logic [HOSTS-1:0] answer_target,   // a BIRsp of host h names this entry
    input  logic [HOSTS-1:0] answer_shared,   // that BIRsp is BIRspS
    input  logic victim_freed,
    input  logic [ENTRY_BITS-1:0] victim_index,
    input  logic complete_pick,               // released to its owner, or freed if it has none
    input  logic free_request,                // freed by the directory

    // C2 COMPARE
    input  logic [DEV_BITS-1:0] source_addr [REQUESTERS],
    input  logic [DIR_TAG_BITS-1:0] destination_tag [HOSTS],
    input  logic [REQUESTERS-1:0] own,        // a released request, not compared here
    input  logic [HOSTS-1:0] holder_exempt,   // a write-back or clean evict passes a holder's entry
    output logic [REQUESTERS-1:0] match_source,
    output logic [HOSTS-1:0] match_destination,

    // STATE
    output logic valid,
    output logic [HOSTS-1:0] snoop_todo,
    output logic [HOSTS-1:0] answer_accept,
    output logic complete,
    output logic [DEV_BITS-1:0] addr,
    output logic [1:0] op,
    output logic owned,
    output logic [2:0] owner,
    output logic [WINDOW_BITS-1:0] ref_id,
    output logic [HOSTS-1:0] shared
);

  logic [HOSTS-1:0] waiting;
  logic [HOSTS-1:0] holders;
  logic released;
  logic link_valid;
  logic [ENTRY_BITS-1:0] link;
  logic link_clear;
  logic update;
  logic control_clk;
  logic line_clk;

  // UPDATE ENABLES
  // The line and owner fields change only when the entry is written, so they
  // have a gate of their own and take the write bus without a multiplexer.
  assign answer_accept = answer_target & waiting & {HOSTS{valid}};
  assign link_clear = link_valid & victim_freed & (link == victim_index);
  assign update = rst | write | (|snoop_taken) | (|answer_accept) | link_clear | complete_pick | free_request;

  reloc_clock_gate u_control_gate (
    .clk(clk),
    .enable(update),
    .test_enable(scan_en),
    .gclk(control_clk)
  );

  reloc_clock_gate u_line_gate (
    .clk(clk),
    .enable(write),
    .test_enable(scan_en),
    .gclk(line_clk)
  );

  // CONTROL
  always_ff @(posedge control_clk) begin
    if (rst) begin
      valid <= 1'b0;
      snoop_todo <= '0;
      waiting <= '0;
      released <= 1'b0;
      link_valid <= 1'b0;
    end else if (write) begin
      valid <= 1'b1;
      snoop_todo <= write_snoop;
      waiting <= write_snoop;
      released <= 1'b0;
      link_valid <= write_link_valid;
    end else begin
      snoop_todo <= snoop_todo & ~snoop_taken;
      waiting <= waiting & ~answer_accept;
      if (link_clear) begin
        link_valid <= 1'b0;
      end
      if (complete_pick && owned) begin
        released <= 1'b1;
      end
      if ((complete_pick && !owned) || free_request) begin
        valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (write) begin
      shared <= '0;
    end else begin
      shared <= shared | (answer_accept & answer_shared);
    end
  end

  // LINE AND OWNER
  always_ff @(posedge line_clk) begin
    addr <= write_addr;
    holders <= write_snoop;
    op <= write_op;
    owned <= write_owned;
    owner <= write_owner;
    ref_id <= write_ref;
    link <= write_link;
  end

  assign complete = valid & ~released & ~(|snoop_todo) & ~(|waiting) & ~link_valid;

  // C2 COMPARE
  // The destination of a line keeps the source's bank and set bits, so the low
  // eleven bits are compared once and only the tag is compared twice.
  logic [REQUESTERS-1:0] set_equal;
  logic [REQUESTERS-1:0] candidate;

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_requester
    logic source_tag_equal;
    assign set_equal[r] = addr[DEV_BITS-DIR_TAG_BITS-1:0] == source_addr[r][DEV_BITS-DIR_TAG_BITS-1:0];
    assign source_tag_equal = addr[DEV_BITS-1:DEV_BITS-DIR_TAG_BITS] == source_addr[r][DEV_BITS-1:DEV_BITS-DIR_TAG_BITS];
    if (r < HOSTS) begin : g_host
      logic destination_tag_equal;
      assign candidate[r] = valid & ~own[r] & ~(holder_exempt[r] & holders[r]);
      assign destination_tag_equal = addr[DEV_BITS-1:DEV_BITS-DIR_TAG_BITS] == destination_tag[r];
      assign match_destination[r] = candidate[r] & set_equal[r] & destination_tag_equal;
    end else begin : g_copy
      assign candidate[r] = valid & ~own[r];
    end
    assign match_source[r] = candidate[r] & set_equal[r] & source_tag_equal;
  end

endmodule
