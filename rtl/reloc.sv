// Top level of the relocation engine: four host ports, the request pipeline and two media ports.
module reloc
  import reloc_pkg::*;
(
    // CLOCKS AND RESETS
    input  logic core_clk,
    input  logic core_rst_n,
    input  logic apb_clk,
    input  logic apb_rst_n,

    // HOST 0
    input  logic h0_req_valid,
    output logic h0_req_ready,
    input  logic [3:0] h0_req_opcode,
    input  logic [2:0] h0_req_snp_type,
    input  logic [1:0] h0_req_meta_field,
    input  logic [1:0] h0_req_meta_value,
    input  logic [15:0] h0_req_tag,
    input  logic [45:0] h0_req_addr,
    input  logic h0_rwd_valid,
    output logic h0_rwd_ready,
    input  logic [3:0] h0_rwd_opcode,
    input  logic [1:0] h0_rwd_meta_field,
    input  logic [1:0] h0_rwd_meta_value,
    input  logic [15:0] h0_rwd_tag,
    input  logic [45:0] h0_rwd_addr,
    input  logic [255:0] h0_rwd_data,
    input  logic h0_rwd_last,
    input  logic h0_rwd_poison,
    output logic h0_ndr_valid,
    input  logic h0_ndr_ready,
    output logic [2:0] h0_ndr_opcode,
    output logic [1:0] h0_ndr_meta_value,
    output logic [15:0] h0_ndr_tag,
    output logic h0_drs_valid,
    input  logic h0_drs_ready,
    output logic [2:0] h0_drs_opcode,
    output logic [1:0] h0_drs_meta_value,
    output logic [15:0] h0_drs_tag,
    output logic [255:0] h0_drs_data,
    output logic h0_drs_last,
    output logic h0_drs_poison,
    output logic h0_bisnp_valid,
    input  logic h0_bisnp_ready,
    output logic [3:0] h0_bisnp_opcode,
    output logic [11:0] h0_bisnp_bitag,
    output logic [45:0] h0_bisnp_addr,
    input  logic h0_birsp_valid,
    output logic h0_birsp_ready,
    input  logic [3:0] h0_birsp_opcode,
    input  logic [11:0] h0_birsp_bitag,

    // HOST 1
    input  logic h1_req_valid,
    output logic h1_req_ready,
    input  logic [3:0] h1_req_opcode,
    input  logic [2:0] h1_req_snp_type,
    input  logic [1:0] h1_req_meta_field,
    input  logic [1:0] h1_req_meta_value,
    input  logic [15:0] h1_req_tag,
    input  logic [45:0] h1_req_addr,
    input  logic h1_rwd_valid,
    output logic h1_rwd_ready,
    input  logic [3:0] h1_rwd_opcode,
    input  logic [1:0] h1_rwd_meta_field,
    input  logic [1:0] h1_rwd_meta_value,
    input  logic [15:0] h1_rwd_tag,
    input  logic [45:0] h1_rwd_addr,
    input  logic [255:0] h1_rwd_data,
    input  logic h1_rwd_last,
    input  logic h1_rwd_poison,
    output logic h1_ndr_valid,
    input  logic h1_ndr_ready,
    output logic [2:0] h1_ndr_opcode,
    output logic [1:0] h1_ndr_meta_value,
    output logic [15:0] h1_ndr_tag,
    output logic h1_drs_valid,
    input  logic h1_drs_ready,
    output logic [2:0] h1_drs_opcode,
    output logic [1:0] h1_drs_meta_value,
    output logic [15:0] h1_drs_tag,
    output logic [255:0] h1_drs_data,
    output logic h1_drs_last,
    output logic h1_drs_poison,
    output logic h1_bisnp_valid,
    input  logic h1_bisnp_ready,
    output logic [3:0] h1_bisnp_opcode,
    output logic [11:0] h1_bisnp_bitag,
    output logic [45:0] h1_bisnp_addr,
    input  logic h1_birsp_valid,
    output logic h1_birsp_ready,
    input  logic [3:0] h1_birsp_opcode,
    input  logic [11:0] h1_birsp_bitag,

    // HOST 2
    input  logic h2_req_valid,
    output logic h2_req_ready,
    input  logic [3:0] h2_req_opcode,
    input  logic [2:0] h2_req_snp_type,
    input  logic [1:0] h2_req_meta_field,
    input  logic [1:0] h2_req_meta_value,
    input  logic [15:0] h2_req_tag,
    input  logic [45:0] h2_req_addr,
    input  logic h2_rwd_valid,
    output logic h2_rwd_ready,
    input  logic [3:0] h2_rwd_opcode,
    input  logic [1:0] h2_rwd_meta_field,
    input  logic [1:0] h2_rwd_meta_value,
    input  logic [15:0] h2_rwd_tag,
    input  logic [45:0] h2_rwd_addr,
    input  logic [255:0] h2_rwd_data,
    input  logic h2_rwd_last,
    input  logic h2_rwd_poison,
    output logic h2_ndr_valid,
    input  logic h2_ndr_ready,
    output logic [2:0] h2_ndr_opcode,
    output logic [1:0] h2_ndr_meta_value,
    output logic [15:0] h2_ndr_tag,
    output logic h2_drs_valid,
    input  logic h2_drs_ready,
    output logic [2:0] h2_drs_opcode,
    output logic [1:0] h2_drs_meta_value,
    output logic [15:0] h2_drs_tag,
    output logic [255:0] h2_drs_data,
    output logic h2_drs_last,
    output logic h2_drs_poison,
    output logic h2_bisnp_valid,
    input  logic h2_bisnp_ready,
    output logic [3:0] h2_bisnp_opcode,
    output logic [11:0] h2_bisnp_bitag,
    output logic [45:0] h2_bisnp_addr,
    input  logic h2_birsp_valid,
    output logic h2_birsp_ready,
    input  logic [3:0] h2_birsp_opcode,
    input  logic [11:0] h2_birsp_bitag,

    // HOST 3
    input  logic h3_req_valid,
    output logic h3_req_ready,
    input  logic [3:0] h3_req_opcode,
    input  logic [2:0] h3_req_snp_type,
    input  logic [1:0] h3_req_meta_field,
    input  logic [1:0] h3_req_meta_value,
    input  logic [15:0] h3_req_tag,
    input  logic [45:0] h3_req_addr,
    input  logic h3_rwd_valid,
    output logic h3_rwd_ready,
    input  logic [3:0] h3_rwd_opcode,
    input  logic [1:0] h3_rwd_meta_field,
    input  logic [1:0] h3_rwd_meta_value,
    input  logic [15:0] h3_rwd_tag,
    input  logic [45:0] h3_rwd_addr,
    input  logic [255:0] h3_rwd_data,
    input  logic h3_rwd_last,
    input  logic h3_rwd_poison,
    output logic h3_ndr_valid,
    input  logic h3_ndr_ready,
    output logic [2:0] h3_ndr_opcode,
    output logic [1:0] h3_ndr_meta_value,
    output logic [15:0] h3_ndr_tag,
    output logic h3_drs_valid,
    input  logic h3_drs_ready,
    output logic [2:0] h3_drs_opcode,
    output logic [1:0] h3_drs_meta_value,
    output logic [15:0] h3_drs_tag,
    output logic [255:0] h3_drs_data,
    output logic h3_drs_last,
    output logic h3_drs_poison,
    output logic h3_bisnp_valid,
    input  logic h3_bisnp_ready,
    output logic [3:0] h3_bisnp_opcode,
    output logic [11:0] h3_bisnp_bitag,
    output logic [45:0] h3_bisnp_addr,
    input  logic h3_birsp_valid,
    output logic h3_birsp_ready,
    input  logic [3:0] h3_birsp_opcode,
    input  logic [11:0] h3_birsp_bitag,

    // MEDIA 0
    output logic m0_req_valid,
    input  logic m0_req_ready,
    output logic m0_req_write,
    output logic [29:0] m0_req_addr,
    output logic [18:0] m0_req_tag,
    output logic [255:0] m0_req_data,
    output logic m0_req_last,
    input  logic m0_rsp_valid,
    output logic m0_rsp_ready,
    input  logic m0_rsp_write,
    input  logic [18:0] m0_rsp_tag,
    input  logic [255:0] m0_rsp_data,
    input  logic m0_rsp_last,
    input  logic m0_rsp_error,

    // MEDIA 1
    output logic m1_req_valid,
    input  logic m1_req_ready,
    output logic m1_req_write,
    output logic [29:0] m1_req_addr,
    output logic [18:0] m1_req_tag,
    output logic [255:0] m1_req_data,
    output logic m1_req_last,
    input  logic m1_rsp_valid,
    output logic m1_rsp_ready,
    input  logic m1_rsp_write,
    input  logic [18:0] m1_rsp_tag,
    input  logic [255:0] m1_rsp_data,
    input  logic m1_rsp_last,
    input  logic m1_rsp_error,

    // APB
    input  logic apb_psel,
    input  logic apb_penable,
    input  logic apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    input  logic [3:0] apb_pstrb,
    output logic [31:0] apb_prdata,
    output logic apb_pready,
    output logic apb_pslverr,
    output logic apb_irq,

    // TEST
    input  logic scan_en,
    input  logic test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] scan_in,          // the chains are stitched in the layout
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0] scan_out
);

  // RESETS
  logic core_rst_n_sync;
  logic apb_rst_n_sync;
  logic core_rst;
  logic apb_rst;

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

  assign core_rst = ~core_rst_n_sync;
  assign apb_rst = ~apb_rst_n_sync;

  // Scan chains are stitched in the layout; the RTL ties the outputs low.
  assign scan_out = '0;

  // INTERNAL SIGNALS
  logic ports_enable;

  c1_req_t host_c1 [HOSTS];
  c2_req_t host_c2 [HOSTS];
  c2_req_t copy_c2;
  c2_event_t c2_event [REQUESTERS];
  c4_event_t c4_event [REQUESTERS];
  release_t host_release [HOSTS];
  release_t copy_release;
  logic commit_due [HOSTS];
  logic commit_boundary [HOSTS];
  logic [HOSTS-1:0] commit_request;
  logic [HOSTS-1:0] move_commit_request;
  logic [HOSTS-1:0] reg_commit_request;
  logic [HOSTS-1:0] committed;

  logic lb_read_valid [HOSTS];
  logic [2:0] lb_read_slot [HOSTS];
  logic [2*BEAT_BITS-1:0] lb_read_data [HOSTS];

  logic [CHANNELS-1:0] host_accept_valid [HOSTS];
  logic [TAG_BITS-1:0] host_accept_tag [HOSTS][CHANNELS];
  logic [CHANNELS-1:0] copy_accept_valid;
  logic [TAG_BITS-1:0] copy_accept_tag [CHANNELS];
  logic accept_valid [CHANNELS];
  logic [MEDIA_TAG_BITS-1:0] accept_tag [CHANNELS];

  media_rsp_t host_drs [HOSTS];
  logic host_drs_ready [HOSTS];
  media_rsp_t copy_rsp;
  logic copy_rsp_ready;

  bisnp_t host_bisnp [HOSTS];
  logic host_bisnp_ready [HOSTS];
  logic [DEV_BITS-1:0] rev_addr [HOSTS];
  logic [HPA_BITS-1:0] rev_hpa [HOSTS];
  logic rev_mapped [HOSTS];
  birsp_t host_birsp [HOSTS];
  logic host_protocol_error [HOSTS];

  region_t region;
  window_t window;

  logic [REQUESTERS-1:0] dir_ok;
  logic [READ_SLOTS+WRITE_SLOTS-1:0] queue_heads [HOSTS];
  logic [REQUESTERS-1:0] c2_pass;
  logic [REQUESTERS-1:0] queue_hold;
  logic [DEV_BITS-1:0] steered_addr [REQUESTERS];
  logic [1:0] c2_reserved [REQUESTERS];
  logic queue_room [BANKS][CHANNELS];
  alloc_req_t alloc_req [BANKS];
  alloc_rsp_t alloc_rsp [BANKS];
  logic free_valid [BANKS];
  logic [ENTRY_BITS-1:0] free_entry [BANKS];
  issue_t issue [BANKS];
  logic [7:0] tracker_occupancy;
  logic [2:0] tracker_protocol_errors;

  media_beat_t xbar_beat [CHANNELS];
  logic xbar_beat_ready [CHANNELS];
  media_beat_t copy_beat [CHANNELS];
  logic copy_beat_ready [CHANNELS];
  media_rsp_t media_rsp [CHANNELS];
  logic media_rsp_ready [CHANNELS];
  logic [1:0] media_errors;

  reg_write_t reg_write;
  logic [11:2] reg_read_addr;
  logic [31:0] decoder_read_data [HOSTS];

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

  logic move_start;
  logic move_src_channel;
  logic [LINE_BITS-1:0] move_src_base;
  logic [LINE_BITS-1:0] move_dst_base;
  logic [OFFSET_BITS-1:0] move_lines;
  logic [HOSTS-1:0] commit_arm;
  logic [1:0] move_state;
  logic move_done;
  logic dir_init_done;
  logic dir_corrected;
  logic dir_uncorrected;
  logic [13:0] dir_err_where;
  logic [63:0] inject_mask;
  logic inject_armed;
  logic inject_macro;
  logic inject_done;
  logic retire_clear_valid;
  logic [13:0] retire_clear_where;

  assign ports_enable = dir_init_done;

  // HOST PORTS
  reloc_host_port #(.HOST(0)) u_host0 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .enable(ports_enable),
    .c1_req(host_c1[0]),
    .c2_event(c2_event[0]),
    .c4_event(c4_event[0]),
    .release_entry(host_release[0]),
    .queue_heads(queue_heads[0]),
    .commit_due(commit_due[0]),
    .commit_boundary(commit_boundary[0]),
    .lb_read_valid(lb_read_valid[0]),
    .lb_read_slot(lb_read_slot[0]),
    .lb_read_data(lb_read_data[0]),
    .accept_valid(host_accept_valid[0]),
    .accept_tag(host_accept_tag[0]),
    .drs_in(host_drs[0]),
    .drs_in_ready(host_drs_ready[0]),
    .bisnp_in(host_bisnp[0]),
    .bisnp_in_ready(host_bisnp_ready[0]),
    .rev_addr(rev_addr[0]),
    .rev_hpa(rev_hpa[0]),
    .rev_mapped(rev_mapped[0]),
    .birsp_out(host_birsp[0]),
    .protocol_error(host_protocol_error[0]),
    .req_valid(h0_req_valid),
    .req_ready(h0_req_ready),
    .req_opcode(h0_req_opcode),
    .req_snp_type(h0_req_snp_type),
    .req_meta_field(h0_req_meta_field),
    .req_meta_value(h0_req_meta_value),
    .req_tag(h0_req_tag),
    .req_addr(h0_req_addr),
    .rwd_valid(h0_rwd_valid),
    .rwd_ready(h0_rwd_ready),
    .rwd_opcode(h0_rwd_opcode),
    .rwd_meta_field(h0_rwd_meta_field),
    .rwd_meta_value(h0_rwd_meta_value),
    .rwd_tag(h0_rwd_tag),
    .rwd_addr(h0_rwd_addr),
    .rwd_data(h0_rwd_data),
    .rwd_last(h0_rwd_last),
    .rwd_poison(h0_rwd_poison),
    .ndr_valid(h0_ndr_valid),
    .ndr_ready(h0_ndr_ready),
    .ndr_opcode(h0_ndr_opcode),
    .ndr_meta_value(h0_ndr_meta_value),
    .ndr_tag(h0_ndr_tag),
    .drs_valid(h0_drs_valid),
    .drs_ready(h0_drs_ready),
    .drs_opcode(h0_drs_opcode),
    .drs_meta_value(h0_drs_meta_value),
    .drs_tag(h0_drs_tag),
    .drs_data(h0_drs_data),
    .drs_last(h0_drs_last),
    .drs_poison(h0_drs_poison),
    .bisnp_valid(h0_bisnp_valid),
    .bisnp_ready(h0_bisnp_ready),
    .bisnp_opcode(h0_bisnp_opcode),
    .bisnp_bitag(h0_bisnp_bitag),
    .bisnp_addr(h0_bisnp_addr),
    .birsp_valid(h0_birsp_valid),
    .birsp_ready(h0_birsp_ready),
    .birsp_opcode(h0_birsp_opcode),
    .birsp_bitag(h0_birsp_bitag)
  );

  reloc_host_port #(.HOST(1)) u_host1 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .enable(ports_enable),
    .c1_req(host_c1[1]),
    .c2_event(c2_event[1]),
    .c4_event(c4_event[1]),
    .release_entry(host_release[1]),
    .queue_heads(queue_heads[1]),
    .commit_due(commit_due[1]),
    .commit_boundary(commit_boundary[1]),
    .lb_read_valid(lb_read_valid[1]),
    .lb_read_slot(lb_read_slot[1]),
    .lb_read_data(lb_read_data[1]),
    .accept_valid(host_accept_valid[1]),
    .accept_tag(host_accept_tag[1]),
    .drs_in(host_drs[1]),
    .drs_in_ready(host_drs_ready[1]),
    .bisnp_in(host_bisnp[1]),
    .bisnp_in_ready(host_bisnp_ready[1]),
    .rev_addr(rev_addr[1]),
    .rev_hpa(rev_hpa[1]),
    .rev_mapped(rev_mapped[1]),
    .birsp_out(host_birsp[1]),
    .protocol_error(host_protocol_error[1]),
    .req_valid(h1_req_valid),
    .req_ready(h1_req_ready),
    .req_opcode(h1_req_opcode),
    .req_snp_type(h1_req_snp_type),
    .req_meta_field(h1_req_meta_field),
    .req_meta_value(h1_req_meta_value),
    .req_tag(h1_req_tag),
    .req_addr(h1_req_addr),
    .rwd_valid(h1_rwd_valid),
    .rwd_ready(h1_rwd_ready),
    .rwd_opcode(h1_rwd_opcode),
    .rwd_meta_field(h1_rwd_meta_field),
    .rwd_meta_value(h1_rwd_meta_value),
    .rwd_tag(h1_rwd_tag),
    .rwd_addr(h1_rwd_addr),
    .rwd_data(h1_rwd_data),
    .rwd_last(h1_rwd_last),
    .rwd_poison(h1_rwd_poison),
    .ndr_valid(h1_ndr_valid),
    .ndr_ready(h1_ndr_ready),
    .ndr_opcode(h1_ndr_opcode),
    .ndr_meta_value(h1_ndr_meta_value),
    .ndr_tag(h1_ndr_tag),
    .drs_valid(h1_drs_valid),
    .drs_ready(h1_drs_ready),
    .drs_opcode(h1_drs_opcode),
    .drs_meta_value(h1_drs_meta_value),
    .drs_tag(h1_drs_tag),
    .drs_data(h1_drs_data),
    .drs_last(h1_drs_last),
    .drs_poison(h1_drs_poison),
    .bisnp_valid(h1_bisnp_valid),
    .bisnp_ready(h1_bisnp_ready),
    .bisnp_opcode(h1_bisnp_opcode),
    .bisnp_bitag(h1_bisnp_bitag),
    .bisnp_addr(h1_bisnp_addr),
    .birsp_valid(h1_birsp_valid),
    .birsp_ready(h1_birsp_ready),
    .birsp_opcode(h1_birsp_opcode),
    .birsp_bitag(h1_birsp_bitag)
  );

  reloc_host_port #(.HOST(2)) u_host2 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .enable(ports_enable),
    .c1_req(host_c1[2]),
    .c2_event(c2_event[2]),
    .c4_event(c4_event[2]),
    .release_entry(host_release[2]),
    .queue_heads(queue_heads[2]),
    .commit_due(commit_due[2]),
    .commit_boundary(commit_boundary[2]),
    .lb_read_valid(lb_read_valid[2]),
    .lb_read_slot(lb_read_slot[2]),
    .lb_read_data(lb_read_data[2]),
    .accept_valid(host_accept_valid[2]),
    .accept_tag(host_accept_tag[2]),
    .drs_in(host_drs[2]),
    .drs_in_ready(host_drs_ready[2]),
    .bisnp_in(host_bisnp[2]),
    .bisnp_in_ready(host_bisnp_ready[2]),
    .rev_addr(rev_addr[2]),
    .rev_hpa(rev_hpa[2]),
    .rev_mapped(rev_mapped[2]),
    .birsp_out(host_birsp[2]),
    .protocol_error(host_protocol_error[2]),
    .req_valid(h2_req_valid),
    .req_ready(h2_req_ready),
    .req_opcode(h2_req_opcode),
    .req_snp_type(h2_req_snp_type),
    .req_meta_field(h2_req_meta_field),
    .req_meta_value(h2_req_meta_value),
    .req_tag(h2_req_tag),
    .req_addr(h2_req_addr),
    .rwd_valid(h2_rwd_valid),
    .rwd_ready(h2_rwd_ready),
    .rwd_opcode(h2_rwd_opcode),
    .rwd_meta_field(h2_rwd_meta_field),
    .rwd_meta_value(h2_rwd_meta_value),
    .rwd_tag(h2_rwd_tag),
    .rwd_addr(h2_rwd_addr),
    .rwd_data(h2_rwd_data),
    .rwd_last(h2_rwd_last),
    .rwd_poison(h2_rwd_poison),
    .ndr_valid(h2_ndr_valid),
    .ndr_ready(h2_ndr_ready),
    .ndr_opcode(h2_ndr_opcode),
    .ndr_meta_value(h2_ndr_meta_value),
    .ndr_tag(h2_ndr_tag),
    .drs_valid(h2_drs_valid),
    .drs_ready(h2_drs_ready),
    .drs_opcode(h2_drs_opcode),
    .drs_meta_value(h2_drs_meta_value),
    .drs_tag(h2_drs_tag),
    .drs_data(h2_drs_data),
    .drs_last(h2_drs_last),
    .drs_poison(h2_drs_poison),
    .bisnp_valid(h2_bisnp_valid),
    .bisnp_ready(h2_bisnp_ready),
    .bisnp_opcode(h2_bisnp_opcode),
    .bisnp_bitag(h2_bisnp_bitag),
    .bisnp_addr(h2_bisnp_addr),
    .birsp_valid(h2_birsp_valid),
    .birsp_ready(h2_birsp_ready),
    .birsp_opcode(h2_birsp_opcode),
    .birsp_bitag(h2_birsp_bitag)
  );

  reloc_host_port #(.HOST(3)) u_host3 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .enable(ports_enable),
    .c1_req(host_c1[3]),
    .c2_event(c2_event[3]),
    .c4_event(c4_event[3]),
    .release_entry(host_release[3]),
    .queue_heads(queue_heads[3]),
    .commit_due(commit_due[3]),
    .commit_boundary(commit_boundary[3]),
    .lb_read_valid(lb_read_valid[3]),
    .lb_read_slot(lb_read_slot[3]),
    .lb_read_data(lb_read_data[3]),
    .accept_valid(host_accept_valid[3]),
    .accept_tag(host_accept_tag[3]),
    .drs_in(host_drs[3]),
    .drs_in_ready(host_drs_ready[3]),
    .bisnp_in(host_bisnp[3]),
    .bisnp_in_ready(host_bisnp_ready[3]),
    .rev_addr(rev_addr[3]),
    .rev_hpa(rev_hpa[3]),
    .rev_mapped(rev_mapped[3]),
    .birsp_out(host_birsp[3]),
    .protocol_error(host_protocol_error[3]),
    .req_valid(h3_req_valid),
    .req_ready(h3_req_ready),
    .req_opcode(h3_req_opcode),
    .req_snp_type(h3_req_snp_type),
    .req_meta_field(h3_req_meta_field),
    .req_meta_value(h3_req_meta_value),
    .req_tag(h3_req_tag),
    .req_addr(h3_req_addr),
    .rwd_valid(h3_rwd_valid),
    .rwd_ready(h3_rwd_ready),
    .rwd_opcode(h3_rwd_opcode),
    .rwd_meta_field(h3_rwd_meta_field),
    .rwd_meta_value(h3_rwd_meta_value),
    .rwd_tag(h3_rwd_tag),
    .rwd_addr(h3_rwd_addr),
    .rwd_data(h3_rwd_data),
    .rwd_last(h3_rwd_last),
    .rwd_poison(h3_rwd_poison),
    .ndr_valid(h3_ndr_valid),
    .ndr_ready(h3_ndr_ready),
    .ndr_opcode(h3_ndr_opcode),
    .ndr_meta_value(h3_ndr_meta_value),
    .ndr_tag(h3_ndr_tag),
    .drs_valid(h3_drs_valid),
    .drs_ready(h3_drs_ready),
    .drs_opcode(h3_drs_opcode),
    .drs_meta_value(h3_drs_meta_value),
    .drs_tag(h3_drs_tag),
    .drs_data(h3_drs_data),
    .drs_last(h3_drs_last),
    .drs_poison(h3_drs_poison),
    .bisnp_valid(h3_bisnp_valid),
    .bisnp_ready(h3_bisnp_ready),
    .bisnp_opcode(h3_bisnp_opcode),
    .bisnp_bitag(h3_bisnp_bitag),
    .bisnp_addr(h3_bisnp_addr),
    .birsp_valid(h3_birsp_valid),
    .birsp_ready(h3_birsp_ready),
    .birsp_opcode(h3_birsp_opcode),
    .birsp_bitag(h3_birsp_bitag)
  );

  // DECODERS
  for (genvar h = 0; h < HOSTS; h++) begin : g_decoder
    reloc_decoder #(.HOST(h)) u_decoder (
      .clk(core_clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .reg_write(reg_write),
      .reg_read_addr(reg_read_addr),
      .reg_read_data(decoder_read_data[h]),
      .c1_req(host_c1[h]),
      .c2_req(host_c2[h]),
      .region(region),
      .commit_request(commit_request[h]),
      .commit_due(commit_due[h]),
      .commit_boundary(commit_boundary[h]),
      .committed(committed[h]),
      .rev_addr(rev_addr[h]),
      .rev_hpa(rev_hpa[h]),
      .rev_mapped(rev_mapped[h])
    );
  end

  assign commit_request = move_commit_request | reg_commit_request;

  // TRACKER AND STALL DECISION
  reloc_tracker u_tracker (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .host_c2(host_c2),
    .copy_c2(copy_c2),
    .region(region),
    .window(window),
    .dir_ok(dir_ok),
    .queue_room(queue_room),
    .pass(c2_pass),
    .steered_addr(steered_addr),
    .reserved(c2_reserved),
    .queue_hold(queue_hold),
    .c2_event(c2_event),
    .alloc_req(alloc_req),
    .alloc_rsp(alloc_rsp),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .host_release(host_release),
    .copy_release(copy_release),
    .bisnp(host_bisnp),
    .bisnp_ready(host_bisnp_ready),
    .birsp(host_birsp),
    .occupancy(tracker_occupancy),
    .protocol_errors(tracker_protocol_errors)
  );

  // DIRECTORY
  reloc_directory u_directory (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .host_c2(host_c2),
    .copy_c2(copy_c2),
    .dir_ok(dir_ok),
    .queue_heads(queue_heads),
    .pass(c2_pass),
    .queue_hold(queue_hold),
    .steered_addr(steered_addr),
    .reserved(c2_reserved),
    .alloc_req(alloc_req),
    .alloc_rsp(alloc_rsp),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .c4_event(c4_event),
    .issue(issue),
    .init_done(dir_init_done),
    .inject_mask(inject_mask),
    .inject_armed(inject_armed),
    .inject_macro(inject_macro),
    .inject_done(inject_done),
    .retire_clear_valid(retire_clear_valid),
    .retire_clear_where(retire_clear_where),
    .corrected(dir_corrected),
    .uncorrected(dir_uncorrected),
    .err_where(dir_err_where)
  );

  // COPY ENGINE
  reloc_copy_engine u_copy_engine (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .move_start(move_start),
    .move_src_channel(move_src_channel),
    .move_src_base(move_src_base),
    .move_dst_base(move_dst_base),
    .move_lines(move_lines),
    .commit_arm(commit_arm),
    .region(region),
    .window(window),
    .move_state(move_state),
    .move_done(move_done),
    .commit_request(move_commit_request),
    .committed(committed),
    .copy_c2(copy_c2),
    .pass(c2_pass[COPY_ID]),
    .c2_event(c2_event[COPY_ID]),
    .c4_event(c4_event[COPY_ID]),
    .release_entry(copy_release),
    .rsp(copy_rsp),
    .rsp_ready(copy_rsp_ready),
    .beat(copy_beat),
    .beat_ready(copy_beat_ready),
    .accept_valid(copy_accept_valid),
    .accept_tag(copy_accept_tag)
  );

  // CROSSBAR
  reloc_xbar u_xbar (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .issue(issue),
    .queue_room(queue_room),
    .lb_read_valid(lb_read_valid),
    .lb_read_slot(lb_read_slot),
    .lb_read_data(lb_read_data),
    .beat(xbar_beat),
    .beat_ready(xbar_beat_ready),
    .media_rsp(media_rsp),
    .media_rsp_ready(media_rsp_ready),
    .drs(host_drs),
    .drs_ready(host_drs_ready),
    .copy_rsp(copy_rsp),
    .copy_rsp_ready(copy_rsp_ready),
    .media_errors(media_errors)
  );

  // MEDIA PORTS
  reloc_media_port #(.CHANNEL(0)) u_media0 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .enable(ports_enable),
    .beat_in(xbar_beat[0]),
    .beat_in_ready(xbar_beat_ready[0]),
    .copy_in(copy_beat[0]),
    .copy_in_ready(copy_beat_ready[0]),
    .rsp_out(media_rsp[0]),
    .rsp_out_ready(media_rsp_ready[0]),
    .accept_valid(accept_valid[0]),
    .accept_tag(accept_tag[0]),
    .req_valid(m0_req_valid),
    .req_ready(m0_req_ready),
    .req_write(m0_req_write),
    .req_addr(m0_req_addr),
    .req_tag(m0_req_tag),
    .req_data(m0_req_data),
    .req_last(m0_req_last),
    .rsp_valid(m0_rsp_valid),
    .rsp_ready(m0_rsp_ready),
    .rsp_write(m0_rsp_write),
    .rsp_tag(m0_rsp_tag),
    .rsp_data(m0_rsp_data),
    .rsp_last(m0_rsp_last),
    .rsp_error(m0_rsp_error)
  );

  reloc_media_port #(.CHANNEL(1)) u_media1 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .enable(ports_enable),
    .beat_in(xbar_beat[1]),
    .beat_in_ready(xbar_beat_ready[1]),
    .copy_in(copy_beat[1]),
    .copy_in_ready(copy_beat_ready[1]),
    .rsp_out(media_rsp[1]),
    .rsp_out_ready(media_rsp_ready[1]),
    .accept_valid(accept_valid[1]),
    .accept_tag(accept_tag[1]),
    .req_valid(m1_req_valid),
    .req_ready(m1_req_ready),
    .req_write(m1_req_write),
    .req_addr(m1_req_addr),
    .req_tag(m1_req_tag),
    .req_data(m1_req_data),
    .req_last(m1_req_last),
    .rsp_valid(m1_rsp_valid),
    .rsp_ready(m1_rsp_ready),
    .rsp_write(m1_rsp_write),
    .rsp_tag(m1_rsp_tag),
    .rsp_data(m1_rsp_data),
    .rsp_last(m1_rsp_last),
    .rsp_error(m1_rsp_error)
  );

  // WRITE ACCEPT ROUTING
  for (genvar j = 0; j < CHANNELS; j++) begin : g_accept
    for (genvar h = 0; h < HOSTS; h++) begin : g_host
      assign host_accept_valid[h][j] = accept_valid[j] && (accept_tag[j][18:16] == 3'(h));
      assign host_accept_tag[h][j] = accept_tag[j][TAG_BITS-1:0];
    end
    assign copy_accept_valid[j] = accept_valid[j] && (accept_tag[j][18:16] == 3'(COPY_ID));
    assign copy_accept_tag[j] = accept_tag[j][TAG_BITS-1:0];
  end

  // REGISTERS AND APB
  reloc_regs u_regs (
    .clk(core_clk),
    .rst(core_rst),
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
    .commit_now(reg_commit_request),
    .move_state(move_state),
    .move_done(move_done),
    .watermark(window.watermark),
    .init_done(dir_init_done),
    .tracker_occupancy(tracker_occupancy),
    .host_protocol_error(host_protocol_error),
    .tracker_protocol_errors(tracker_protocol_errors),
    .media_errors_seen(media_errors),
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
    .rst(apb_rst),
    .scan_en(scan_en),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .pstrb(apb_pstrb),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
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

endmodule
