// Media port that merges crossbar and copy engine lines onto one channel and registers its responses.
module reloc_media_port
  import reloc_pkg::*;
#(
    /* verilator lint_off UNUSEDPARAM */
    parameter int CHANNEL = 0             // names the instance only
    /* verilator lint_on UNUSEDPARAM */
) (
    input  logic clk,
    input  logic rst,
    input  logic scan_en,
    input  logic enable,

    // BEATS FROM THE CROSSBAR AND THE COPY ENGINE
    input  media_beat_t beat_in,
    output logic beat_in_ready,
    input  media_beat_t copy_in,
    output logic copy_in_ready,

    // RESPONSES TO THE CROSSBAR
    output media_rsp_t rsp_out,
    input  logic rsp_out_ready,

    // WRITE ACCEPT EVENTS
    output logic accept_valid,
    output logic [MEDIA_TAG_BITS-1:0] accept_tag,

    // MEDIA LINK
    output logic req_valid,
    input  logic req_ready,
    output logic req_write,
    output logic [LINE_BITS-1:0] req_addr,
    output logic [MEDIA_TAG_BITS-1:0] req_tag,
    output logic [BEAT_BITS-1:0] req_data,
    output logic req_last,
    input  logic rsp_valid,
    output logic rsp_ready,
    input  logic rsp_write,
    input  logic [MEDIA_TAG_BITS-1:0] rsp_tag,
    input  logic [BEAT_BITS-1:0] rsp_data,
    input  logic rsp_last,
    input  logic rsp_error
);

  // REGISTER CONTENTS
  typedef struct packed {
    logic write;
    logic [LINE_BITS-1:0] line;
    logic [MEDIA_TAG_BITS-1:0] tag;
    logic [BEAT_BITS-1:0] data;
    logic last;
  } beat_payload_t;

  typedef struct packed {
    logic write;
    logic [MEDIA_TAG_BITS-1:0] tag;
    logic [BEAT_BITS-1:0] data;
    logic last;
    logic error;
  } response_payload_t;

  // C7 OUTPUT REGISTER AND SKID
  logic out_valid;
  logic skid_valid;
  beat_payload_t out;                     // drives the link
  beat_payload_t skid;                    // beat taken while the link stalls
  beat_payload_t merged_payload;
  logic out_drain;
  logic out_load;
  logic skid_load;
  logic out_clk;
  logic skid_clk;

  // LINE MERGE
  logic lock_valid;                       // a write's first beat has been taken
  logic lock_copy;                        // ... from the copy engine
  logic prefer_copy;                      // round robin between lines
  logic select_copy;
  logic can_accept;
  logic take;
  media_beat_t merged;

  assign can_accept = enable && !skid_valid;

  always_comb begin
    if (lock_valid)
      select_copy = lock_copy;
    else
      select_copy = copy_in.valid && (prefer_copy || !beat_in.valid);
  end

  assign beat_in_ready = can_accept && !select_copy;
  assign copy_in_ready = can_accept && select_copy;
  assign merged = select_copy ? copy_in : beat_in;
  assign merged_payload = '{merged.write, merged.line, merged.tag, merged.data, merged.last};
  assign take = can_accept && merged.valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_valid <= 1'b0;
      lock_copy <= 1'b0;
      prefer_copy <= 1'b0;
    end else if (take) begin
      lock_valid <= !merged.last;
      lock_copy <= select_copy;
      if (merged.last)
        prefer_copy <= !select_copy;
    end
  end

  // OUTPUT LOADS
  // The skid register keeps req_ready away from the ready outputs, so that the
  // pin's late arrival only steers the two local registers.
  assign out_drain = !out_valid || req_ready;
  assign out_load = out_drain && (skid_valid || take);
  assign skid_load = !out_drain && take;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_drain) begin
      out_valid <= skid_valid || take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  reloc_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gclk(out_clk)
  );

  reloc_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gclk(skid_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid)
      out <= skid;
    else
      out <= merged_payload;
  end

  always_ff @(posedge skid_clk) begin
    skid <= merged_payload;
  end

  // The payload has no reset, so the control bits are masked by valid to keep
  // the pins known from reset on.
  assign req_valid = out_valid;
  assign req_write = out_valid && out.write;
  assign req_addr = out.line;
  assign req_tag = out.tag;
  assign req_data = out.data;
  assign req_last = out_valid && out.last;

  // WRITE ACCEPT
  always_ff @(posedge clk) begin
    if (rst)
      accept_valid <= 1'b0;
    else
      accept_valid <= out_valid && req_ready && out.write && out.last;
  end

  always_ff @(posedge clk) begin
    accept_tag <= out.tag;
  end

  // RESPONSE INPUT REGISTER AND SKID
  logic response_valid;
  logic response_skid_valid;
  response_payload_t response;
  response_payload_t response_skid;
  response_payload_t pin;
  logic pin_take;
  logic response_drain;
  logic response_load;
  logic response_skid_load;
  logic response_skid_next;
  logic response_clk;
  logic response_skid_clk;
  logic rsp_ready_q;

  assign pin = '{rsp_write, rsp_tag, rsp_data, rsp_last, rsp_error};
  assign pin_take = rsp_valid && rsp_ready_q;
  assign response_drain = !response_valid || rsp_out_ready;
  assign response_load = response_drain && (response_skid_valid || pin_take);
  assign response_skid_load = !response_drain && pin_take;
  assign response_skid_next = !response_drain && (response_skid_valid || pin_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
      response_skid_valid <= 1'b0;
      rsp_ready_q <= 1'b0;
    end else begin
      if (response_drain)
        response_valid <= response_skid_valid || pin_take;
      response_skid_valid <= response_skid_next;
      rsp_ready_q <= enable && !response_skid_next;
    end
  end

  reloc_clock_gate u_response_gate (
    .clk(clk),
    .enable(response_load),
    .test_enable(scan_en),
    .gclk(response_clk)
  );

  reloc_clock_gate u_response_skid_gate (
    .clk(clk),
    .enable(response_skid_load),
    .test_enable(scan_en),
    .gclk(response_skid_clk)
  );

  always_ff @(posedge response_clk) begin
    if (response_skid_valid)
      response <= response_skid;
    else
      response <= pin;
  end

  always_ff @(posedge response_skid_clk) begin
    response_skid <= pin;
  end

  // rst is the synchronized core reset, which asserts asynchronously, so the pin
  // drops at once and no response is taken at the first edge of a reset.
  assign rsp_ready = rsp_ready_q && !rst;
  assign rsp_out = '{response_valid, response.write, response.tag, response.data, response.last, response.error};

endmodule
