// HDM decoders of one host with their shadow copies, the C1 decode and the reverse decode.
module reloc_decoder
  import reloc_pkg::*;
#(
    parameter int HOST = 0
) (
    input  logic clk,
    input  logic rst,
    input  logic scan_en,

    input  reg_write_t reg_write,
    input  logic [11:2] reg_read_addr,
    output logic [31:0] reg_read_data,

    input  c1_req_t c1_req,
    output c2_req_t c2_req,
    input  region_t region,

    input  logic commit_request,
    output logic commit_due,
    input  logic commit_boundary,
    output logic committed,

    input  logic [DEV_BITS-1:0] rev_addr,
    output logic [HPA_BITS-1:0] rev_hpa,
    output logic rev_mapped
);

  localparam logic [1:0] HOST_INDEX = 2'(HOST);

  // REGISTER WRITE DECODE
  logic shadow_page;
  logic [DECODERS-1:0] write_base;
  logic [DECODERS-1:0] write_size;
  logic [DECODERS-1:0] write_target;

  assign shadow_page = reg_write.valid && (reg_write.addr[11:8] == 4'h1) && (reg_write.addr[7:6] == HOST_INDEX);

  always_comb begin
    for (int d = 0; d < DECODERS; d++) begin
      write_base[d] = shadow_page && (reg_write.addr[5:4] == 2'(d)) && (reg_write.addr[3:2] == 2'd0);
      write_size[d] = shadow_page && (reg_write.addr[5:4] == 2'(d)) && (reg_write.addr[3:2] == 2'd1);
      write_target[d] = shadow_page && (reg_write.addr[5:4] == 2'(d)) && (reg_write.addr[3:2] == 2'd2);
    end
  end

  // COMMIT
  logic commit_copy;
  logic moved;                            // committed since the redirect rose

  region_t region_q;                      // the region, registered beside the decoders

  assign commit_copy = commit_boundary && commit_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_due <= 1'b0;
      committed <= 1'b0;
      moved <= 1'b0;
    end else begin
      commit_due <= (commit_due && !commit_copy) || commit_request;
      committed <= commit_copy;
      moved <= region_q.redirect && (moved || commit_copy);
    end
  end

  // SHADOW AND ACTIVE DECODERS
  typedef struct packed {
    logic enable;
    logic [23:0] base;
    logic [8:0] size;
    logic channel;
    logic [7:0] first;
  } decoder_t;

  typedef struct packed {
    logic [24:0] limit;                   // base + size
    logic [7:0] delta;                    // first - base, modulo 256
    logic [9:0] rev_limit;                // first + size
    logic [23:0] rev_delta;               // base - first
  } decoder_sums_t;

  decoder_t shadow [DECODERS];
  decoder_t active [DECODERS];
  decoder_sums_t sums [DECODERS];

  for (genvar d = 0; d < DECODERS; d++) begin : g_decoder
    logic shadow_clk;
    logic active_clk;
    decoder_t shadow_q;
    decoder_t active_q;
    decoder_sums_t sums_q;

    reloc_clock_gate u_shadow_gate (
      .clk(clk),
      .enable(rst || write_base[d] || write_size[d] || write_target[d]),
      .test_enable(scan_en),
      .gclk(shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (rst) begin
        shadow_q <= '0;
      end else begin
        if (write_base[d] && reg_write.strobe[0]) begin
          shadow_q.base[7:0] <= reg_write.data[7:0];
        end
        if (write_base[d] && reg_write.strobe[1]) begin
          shadow_q.base[15:8] <= reg_write.data[15:8];
        end
        if (write_base[d] && reg_write.strobe[2]) begin
          shadow_q.base[23:16] <= reg_write.data[23:16];
        end
        if (write_base[d] && reg_write.strobe[3]) begin
          shadow_q.enable <= reg_write.data[31];
        end
        if (write_size[d] && reg_write.strobe[0]) begin
          shadow_q.size[7:0] <= reg_write.data[7:0];
        end
        if (write_size[d] && reg_write.strobe[1]) begin
          shadow_q.size[8] <= reg_write.data[8];
        end
        if (write_target[d] && reg_write.strobe[0]) begin
          shadow_q.channel <= reg_write.data[0];
        end
        if (write_target[d] && reg_write.strobe[1]) begin
          shadow_q.first <= reg_write.data[15:8];
        end
      end
    end

    // The limits and offsets of the active copy are formed here, at commit, so
    // that the C1 decode needs only compares and short adds.
    reloc_clock_gate u_active_gate (
      .clk(clk),
      .enable(rst || commit_copy),
      .test_enable(scan_en),
      .gclk(active_clk)
    );

    always_ff @(posedge active_clk) begin
      if (rst) begin
        active_q <= '0;
        sums_q <= '0;
      end else begin
        active_q <= shadow_q;
        sums_q.limit <= {1'b0, shadow_q.base} + 25'(shadow_q.size);
        sums_q.delta <= shadow_q.first - shadow_q.base[7:0];
        sums_q.rev_limit <= 10'(shadow_q.first) + 10'(shadow_q.size);
        sums_q.rev_delta <= shadow_q.base - 24'(shadow_q.first);
      end
    end

    assign shadow[d] = shadow_q;
    assign active[d] = active_q;
    assign sums[d] = sums_q;
  end

  // REGISTER READ
  logic read_shadow;
  logic read_active;
  logic [1:0] read_decoder;
  logic [31:0] shadow_word;
  logic [31:0] active_word;

  assign read_shadow = (reg_read_addr[11:8] == 4'h1) && (reg_read_addr[7:6] == HOST_INDEX);
  assign read_active = (reg_read_addr[11:8] == 4'h2) && (reg_read_addr[7:6] == HOST_INDEX);
  assign read_decoder = reg_read_addr[5:4];

  always_comb begin
    case (reg_read_addr[3:2])
      2'd0: begin
        shadow_word = {shadow[read_decoder].enable, 7'b0, shadow[read_decoder].base};
        active_word = {active[read_decoder].enable, 7'b0, active[read_decoder].base};
      end
      2'd1: begin
        shadow_word = {23'b0, shadow[read_decoder].size};
        active_word = {23'b0, active[read_decoder].size};
      end
      2'd2: begin
        shadow_word = {16'b0, shadow[read_decoder].first, 7'b0, shadow[read_decoder].channel};
        active_word = {16'b0, active[read_decoder].first, 7'b0, active[read_decoder].channel};
      end
      default: begin
        shadow_word = '0;
        active_word = '0;
      end
    endcase
  end

  assign reg_read_data = ({32{read_shadow}} & shadow_word) | ({32{read_active}} & active_word);

  // REGION CONSTANTS
  // The copy engine sits in the south band, far from the decoders, so the region
  // and its sums are registered here and every use sees them one cycle late.
  // That is safe at a move's start, when every region line is still at or above
  // the issue pointer and goes to the source as an unmoved line would, and at its
  // end, when the redirect only lasts one cycle longer. The reverse decode uses
  // copies taken in the first cycle of a move, which it needs only once a line has
  // been copied.
  logic region_settled;
  logic region_clk;
  logic [18:0] move_delta;                // destination less source, line bits 29:11
  logic [30:0] source_end;
  logic [18:0] back_delta;
  logic [30:0] destination_end;

  always_ff @(posedge clk) begin
    region_q <= region;
    move_delta <= region.dst_base[29:11] - region.src_base[29:11];
    source_end <= {1'b0, region.src_base} + 31'(region.lines);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      region_settled <= 1'b0;
    end else begin
      region_settled <= region_q.redirect;
    end
  end

  reloc_clock_gate u_region_gate (
    .clk(clk),
    .enable(region_q.redirect && !region_settled),
    .test_enable(scan_en),
    .gclk(region_clk)
  );

  always_ff @(posedge region_clk) begin
    back_delta <= move_delta;
    destination_end <= {1'b0, region_q.dst_base} + 31'(region_q.lines);
  end

  // C1 DECODE
  // Line bits 21:0 come straight from the address, so the low halves of the
  // region compares and of the offset are shared by the four decoders.
  logic [23:0] granule;
  logic [22:0] low_difference;            // [22] is the borrow
  logic below_end_low;
  logic [11:0] destination_low;           // [11] is the carry
  logic [DECODERS-1:0] hit;
  logic [DECODERS-1:0] select;
  logic [7:0] line_high [DECODERS];
  logic [DECODERS-1:0] inside_source;
  logic [7:0] destination_high [DECODERS];
  logic [7:0] destination_delta [DECODERS]; // device granule less host granule, plus the move

  // The constant lags a commit or a move's start by a cycle. A request decoded
  // then never takes its destination address: at a move's start every line still
  // goes to the source, and after its commit a host maps the region to the
  // destination channel, outside the region.
  always_ff @(posedge clk) begin
    for (int d = 0; d < DECODERS; d++) begin
      destination_delta[d] <= sums[d].delta + move_delta[18:11];
    end
  end

  assign granule = c1_req.hpa[45:22];
  assign low_difference = {1'b0, c1_req.hpa[21:0]} - {1'b0, region_q.src_base[21:0]};
  assign below_end_low = c1_req.hpa[21:0] < source_end[21:0];
  assign destination_low = {1'b0, c1_req.hpa[21:11]} + {1'b0, move_delta[10:0]};

  always_comb begin
    for (int d = 0; d < DECODERS; d++) begin
      hit[d] = active[d].enable && (granule >= active[d].base) && ({1'b0, granule} < sums[d].limit);
      line_high[d] = c1_req.hpa[29:22] + sums[d].delta;
      inside_source[d] = (active[d].channel == region_q.src_channel)
          && ((line_high[d] > region_q.src_base[29:22])
              || ((line_high[d] == region_q.src_base[29:22]) && !low_difference[22]))
          && (source_end[30]
              || (line_high[d] < source_end[29:22])
              || ((line_high[d] == source_end[29:22]) && below_end_low));
      destination_high[d] = destination_low[11] ? (c1_req.hpa[29:22] + destination_delta[d] + 8'd1)
                                                : (c1_req.hpa[29:22] + destination_delta[d]);
    end
  end

  always_comb begin
    for (int d = 0; d < DECODERS; d++) begin
      select[d] = hit[d];
      for (int e = 0; e < d; e++) begin
        select[d] = select[d] && !hit[e];
      end
    end
  end

  logic selected_channel;
  logic [7:0] selected_high;
  logic selected_inside;
  logic [7:0] selected_destination;

  always_comb begin
    selected_channel = 1'b0;
    selected_high = '0;
    selected_inside = 1'b0;
    selected_destination = '0;
    for (int d = 0; d < DECODERS; d++) begin
      selected_channel = selected_channel | (select[d] & active[d].channel);
      selected_high = selected_high | ({8{select[d]}} & line_high[d]);
      selected_inside = selected_inside | (select[d] & inside_source[d]);
      selected_destination = selected_destination | ({8{select[d]}} & destination_high[d]);
    end
  end

  // C2 REGISTER
  // A request released from its tracker entry goes to the entry's line, which
  // the tracker supplies, so its decode here only gives the bank and set bits
  // (line bits 10:0 of the host address). It is never unmapped or steered again,
  // even if software has changed the decoders since it took its entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      c2_req.valid <= 1'b0;
    end else begin
      c2_req.valid <= c1_req.valid;
    end
  end

  always_ff @(posedge clk) begin
    c2_req.kind <= c1_req.kind;
    c2_req.keep_shared <= c1_req.keep_shared;
    c2_req.slot <= c1_req.slot;
    c2_req.tag <= c1_req.tag;
    c2_req.has_entry <= c1_req.has_entry;
    c2_req.entry <= c1_req.entry;
    c2_req.bi_shared <= c1_req.bi_shared;
    c2_req.mapped <= (|hit) || c1_req.has_entry;
    c2_req.src_addr <= {selected_channel, selected_high, c1_req.hpa[21:0]};
    c2_req.in_region <= region_q.redirect && selected_inside && !c1_req.has_entry;
    c2_req.offset <= {selected_high[0] ^ region_q.src_base[22] ^ low_difference[22], low_difference[21:0]};
    c2_req.dst_addr <= {!region_q.src_channel, selected_destination, destination_low[10:0], c1_req.hpa[10:0]};
  end

  // REVERSE DECODE
  // A host that has not committed still maps the region to its source, so a
  // destination line is first moved back by the region's distance. The lookup of
  // the line as it is and of the line moved back run side by side, and the range
  // test of the destination only chooses between them at the end.
  logic [LINE_BITS-1:0] device_line;
  logic redirected_back;
  logic [LINE_BITS-1:0] source_line;
  logic [DECODERS-1:0] direct_hit;
  logic [DECODERS-1:0] moved_hit;
  logic [DECODERS-1:0] direct_select;
  logic [DECODERS-1:0] moved_select;
  logic [23:0] direct_granule [DECODERS];
  logic [23:0] moved_granule [DECODERS];
  logic [23:0] direct_selected;
  logic [23:0] moved_selected;

  assign device_line = rev_addr[LINE_BITS-1:0];
  assign redirected_back = region_q.redirect && region_settled && !moved
      && (rev_addr[DEV_BITS-1] != region_q.src_channel)
      && (device_line >= region_q.dst_base)
      && ({1'b0, device_line} < destination_end);
  assign source_line = {device_line[29:11] - back_delta, device_line[10:0]};

  always_comb begin
    for (int d = 0; d < DECODERS; d++) begin
      direct_hit[d] = active[d].enable && (active[d].channel == rev_addr[DEV_BITS-1])
          && (device_line[29:22] >= active[d].first)
          && ({2'b0, device_line[29:22]} < sums[d].rev_limit);
      moved_hit[d] = active[d].enable && (active[d].channel == region_q.src_channel)
          && (source_line[29:22] >= active[d].first)
          && ({2'b0, source_line[29:22]} < sums[d].rev_limit);
      direct_granule[d] = 24'(device_line[29:22]) + sums[d].rev_delta;
      moved_granule[d] = 24'(source_line[29:22]) + sums[d].rev_delta;
    end
  end

  always_comb begin
    for (int d = 0; d < DECODERS; d++) begin
      direct_select[d] = direct_hit[d];
      moved_select[d] = moved_hit[d];
      for (int e = 0; e < d; e++) begin
        direct_select[d] = direct_select[d] && !direct_hit[e];
        moved_select[d] = moved_select[d] && !moved_hit[e];
      end
    end
  end

  always_comb begin
    direct_selected = '0;
    moved_selected = '0;
    for (int d = 0; d < DECODERS; d++) begin
      direct_selected = direct_selected | ({24{direct_select[d]}} & direct_granule[d]);
      moved_selected = moved_selected | ({24{moved_select[d]}} & moved_granule[d]);
    end
  end

  assign rev_hpa = redirected_back ? {moved_selected, source_line[21:0]} : {direct_selected, device_line[21:0]};
  assign rev_mapped = redirected_back ? (|moved_hit) : (|direct_hit);

endmodule
