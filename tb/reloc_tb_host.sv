`timescale 1ns/1ps

module reloc_tb_host
  import reloc_pkg::*;
  import reloc_tb_pkg::*;
#(
    parameter int HOST = 0
) (
    input  logic clk,
    input  logic link_up,                  // low while the core is in reset

    output logic req_valid,
    input  logic req_ready,
    output logic [3:0] req_opcode,
    output logic [2:0] req_snp_type,
    output logic [1:0] req_meta_field,
    output logic [1:0] req_meta_value,
    output logic [15:0] req_tag,
    output logic [45:0] req_addr,
    output logic rwd_valid,
    input  logic rwd_ready,
    output logic [3:0] rwd_opcode,
    output logic [1:0] rwd_meta_field,
    output logic [1:0] rwd_meta_value,
    output logic [15:0] rwd_tag,
    output logic [45:0] rwd_addr,
    output logic [255:0] rwd_data,
    output logic rwd_last,
    output logic rwd_poison,
    input  logic ndr_valid,
    output logic ndr_ready,
    input  logic [2:0] ndr_opcode,
    input  logic [1:0] ndr_meta_value,
    input  logic [15:0] ndr_tag,
    input  logic drs_valid,
    output logic drs_ready,
    input  logic [2:0] drs_opcode,
    input  logic [1:0] drs_meta_value,
    input  logic [15:0] drs_tag,
    input  logic [255:0] drs_data,
    input  logic drs_last,
    input  logic drs_poison,
    input  logic bisnp_valid,
    output logic bisnp_ready,
    input  logic [3:0] bisnp_opcode,
    input  logic [11:0] bisnp_bitag,
    input  logic [45:0] bisnp_addr,
    output logic birsp_valid,
    input  logic birsp_ready,
    output logic [3:0] birsp_opcode,
    output logic [11:0] birsp_bitag
);

  op_t req_current;
  op_t rwd_current;
  bit rwd_second;                          // the second beat of a line is up
  bit rwd_from_urgent;
  bit drs_second;
  logic [15:0] drs_first_tag;
  logic [2:0] drs_first_opcode;
  logic [1:0] drs_first_meta;
  logic drs_first_poison;
  logic [255:0] drs_first_data;

  initial begin
    req_valid = 0;
    req_opcode = 0;
    req_snp_type = 0;
    req_meta_field = 0;
    req_meta_value = 0;
    req_tag = 0;
    req_addr = 0;
    rwd_valid = 0;
    rwd_opcode = 0;
    rwd_meta_field = 0;
    rwd_meta_value = 0;
    rwd_tag = 0;
    rwd_addr = 0;
    rwd_data = 0;
    rwd_last = 0;
    rwd_poison = 0;
    ndr_ready = 1;
    drs_ready = 1;
    bisnp_ready = 1;
    birsp_valid = 0;
    birsp_opcode = 0;
    birsp_bitag = 0;
    rwd_second = 0;
    rwd_from_urgent = 0;
    drs_second = 0;
    drs_first_tag = 0;
    drs_first_opcode = 0;
    drs_first_meta = 0;
    drs_first_poison = 0;
    drs_first_data = 0;
  end

  function automatic logic [1:0] rwd_meta(op_e op);
    return op == OP_WB_SHARED ? META_SHARED : META_INVALID;
  endfunction

  always @(posedge clk) begin
    if (!link_up) begin
      req_valid <= 0;
      rwd_valid <= 0;
      birsp_valid <= 0;
      rwd_second = 0;
      drs_second = 0;
    end else begin

      // NDR
      if (ndr_valid && ndr_ready)
        model::on_ndr(HOST, ndr_tag, ndr_opcode, ndr_meta_value);
      ndr_ready <= $urandom_range(99) >= model::ndr_stall_pct;

      // A write stream refills its slots in the cycle a Cmp arrives.
      model::stream_step(HOST);

      // REQ
      if (req_valid && req_ready) begin
        if (model::outstanding[HOST].exists(req_current.tag))
          model::outstanding[HOST][req_current.tag].accepted = model::cycle;
        req_valid <= 0;
      end
      if ((!req_valid || req_ready) && model::req_queue[HOST].size() > 0 && $urandom_range(99) >= model::req_gap_pct) begin
        req_current = model::req_queue[HOST].pop_front();
        req_valid <= 1;
        case (req_current.op)
          OP_CLEAN_EVICT: req_opcode <= REQ_MEM_CLN_EVCT;
          OP_RD_DATA: req_opcode <= REQ_MEM_RD_DATA;
          OP_BAD_REQ: req_opcode <= req_current.variant == 0 ? 4'b1111 : REQ_MEM_RD;
          default: req_opcode <= REQ_MEM_RD;
        endcase
        req_snp_type <= req_current.snp_type;
        req_meta_field <= req_current.op inside {OP_RD_CUR, OP_BAD_REQ} ? META_FIELD_NOOP : META_FIELD_STATE;
        req_meta_value <= req_current.op == OP_RD_OWN ? META_ANY :
                          req_current.op inside {OP_RD_SHARED, OP_RD_DATA} ? META_SHARED : META_INVALID;

        // unsupported MemRd: a reserved snoop type, or SnpInv without meta any
        if (req_current.op == OP_BAD_REQ && req_current.variant != 0) begin
          req_snp_type <= req_current.variant == 1 ? 3'b101 : SNP_INV;
          req_meta_field <= META_FIELD_STATE;
          req_meta_value <= req_current.variant == 3 ? META_INVALID : META_SHARED;
        end
        req_tag <= req_current.tag;
        req_addr <= req_current.hpa;
      end

      // RWD
      if (rwd_valid && !rwd_ready && rwd_second)
        model::check_fail($sformatf("host %0d RwD ready low between the two beats of a line", HOST));
      if (rwd_valid && rwd_ready) begin
        model::rwd_beats[HOST]++;
        if (!rwd_second && model::outstanding[HOST].exists(rwd_current.tag))
          model::outstanding[HOST][rwd_current.tag].accepted = model::cycle;
        if (!rwd_second && rwd_current.op != OP_CONFLICT) begin
          logic [511:0] line;
          line = model::line_data(rwd_current.version, rwd_current.line);
          rwd_second = 1;
          rwd_data <= line[511:256];
          rwd_last <= 1;
        end else begin
          rwd_second = 0;
          rwd_valid <= 0;
        end
      end
      if (!rwd_second && (!rwd_valid || rwd_ready)) begin
        bit found;
        found = 0;
        if (model::rwd_urgent[HOST].size() > 0) begin
          rwd_current = model::rwd_urgent[HOST].pop_front();
          found = 1;
        end else if (model::rwd_queue[HOST].size() > 0 && $urandom_range(99) >= model::req_gap_pct) begin
          rwd_current = model::rwd_queue[HOST].pop_front();
          found = 1;
        end
        if (found) begin
          logic [511:0] line;
          line = model::line_data(rwd_current.version, rwd_current.line);
          rwd_valid <= 1;
          rwd_opcode <= rwd_current.op == OP_CONFLICT ? RWD_BI_CONFLICT :
                        rwd_current.op == OP_BAD_RWD ? 4'b1110 : RWD_MEM_WR;
          rwd_meta_field <= rwd_current.op inside {OP_WB_INV, OP_WB_SHARED} ? META_FIELD_STATE : META_FIELD_NOOP;
          rwd_meta_value <= rwd_meta(rwd_current.op);
          rwd_tag <= rwd_current.tag;
          rwd_addr <= rwd_current.hpa;
          rwd_data <= rwd_current.op == OP_CONFLICT ? '0 : line[255:0];
          rwd_last <= rwd_current.op == OP_CONFLICT;
          rwd_poison <= 0;

          // unsupported RwD: a reserved opcode, meta_field 1 or 2, or Meta0-State with meta any
          if (rwd_current.op == OP_BAD_RWD) begin
            rwd_opcode <= rwd_current.variant == 0 ? 4'b1110 : RWD_MEM_WR;
            rwd_meta_field <= rwd_current.variant == 3 ? META_FIELD_STATE : 2'(rwd_current.variant);
            rwd_meta_value <= rwd_current.variant == 3 ? META_ANY : META_INVALID;
          end
        end
      end

      // DRS
      if (drs_valid && drs_ready) begin
        if (!drs_second) begin
          if (drs_last)
            model::check_fail($sformatf("host %0d DRS first beat with last set", HOST));
          drs_second = 1;
          drs_first_tag = drs_tag;
          drs_first_opcode = drs_opcode;
          drs_first_meta = drs_meta_value;
          drs_first_poison = drs_poison;
          drs_first_data = drs_data;
        end else begin
          drs_second = 0;
          if (!drs_last || drs_tag != drs_first_tag || drs_opcode != drs_first_opcode || drs_meta_value != drs_first_meta)
            model::check_fail($sformatf("host %0d DRS second beat (tag %h last %0d) does not finish the line of tag %h",
                                 HOST, drs_tag, drs_last, drs_first_tag));
          model::on_drs(HOST, drs_first_tag, drs_first_opcode, drs_first_meta, {drs_data, drs_first_data},
                 drs_poison | drs_first_poison);
        end
      end
      drs_ready <= $urandom_range(99) >= model::drs_stall_pct;

      // BISNP
      if (bisnp_valid && bisnp_ready)
        model::on_bisnp(HOST, bisnp_opcode, bisnp_bitag, bisnp_addr);
      bisnp_ready <= $urandom_range(99) >= model::bisnp_stall_pct && !model::bisnp_hold[HOST];
      model::snoop_step(HOST);

      // BIRSP
      if (birsp_valid && birsp_ready) begin
        model::birsp_taken(HOST);
        birsp_valid <= 0;
      end
      if ((!birsp_valid || birsp_ready) && model::birsp_queue[HOST].size() > 0) begin
        birsp_valid <= 1;
        birsp_opcode <= model::birsp_front_opcode(HOST);
        birsp_bitag <= model::birsp_front_bitag(HOST);
        model::birsp_presented(HOST);
      end
    end
  end

endmodule
