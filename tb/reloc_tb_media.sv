`timescale 1ns/1ps

module reloc_tb_media
  import reloc_pkg::*;
  import reloc_tb_pkg::*;
#(
    parameter int CHANNEL = 0
) (
    input  logic clk,
    input  logic link_up,                  // low while the core is in reset

    input  logic req_valid,
    output logic req_ready,
    input  logic req_write,
    input  logic [29:0] req_addr,
    input  logic [18:0] req_tag,
    input  logic [255:0] req_data,
    input  logic req_last,
    output logic rsp_valid,
    input  logic rsp_ready,
    output logic rsp_write,
    output logic [18:0] rsp_tag,
    output logic [255:0] rsp_data,
    output logic rsp_last,
    output logic rsp_error
);

  typedef struct packed {
    bit write;
    logic [18:0] tag;
    logic [29:0] addr;
    logic [511:0] data;
    bit error;
    longint due;
    int position;
  } response_t;

  logic [511:0] memory [logic [29:0]];
  response_t pending [$];
  longint last_due [logic [29:0]];
  int issued [logic [29:0]];
  int returned [logic [29:0]];
  response_t current;
  bit sending;
  bit second_beat;
  bit write_open;
  logic [29:0] write_addr;
  logic [18:0] write_tag;
  logic [255:0] write_first;

  initial begin
    req_ready = 0;
    rsp_valid = 0;
    rsp_write = 0;
    rsp_tag = 0;
    rsp_data = 0;
    rsp_last = 0;
    rsp_error = 0;
    sending = 0;
    second_beat = 0;
    write_open = 0;
    write_addr = 0;
    write_tag = 0;
    write_first = 0;
  end

  function automatic logic [511:0] read_line(logic [29:0] addr);
    if (memory.exists(addr))
      return memory[addr];
    return model::line_data(0, {CHANNEL[0], addr});
  endfunction

  // Responses to one line leave in request order; other lines pass them.
  function automatic void schedule(bit write, logic [18:0] tag, logic [29:0] addr, logic [511:0] data);
    response_t response;
    longint due;
    due = model::cycle + $urandom_range(model::media_latency_max[CHANNEL], model::media_latency_min[CHANNEL]);
    if (last_due.exists(addr))
      if (due <= last_due[addr])
        due = last_due[addr] + 1;
    last_due[addr] = due;
    if (!issued.exists(addr)) begin
      issued[addr] = 0;
      returned[addr] = 0;
    end
    response.write = write;
    response.tag = tag;
    response.addr = addr;
    response.data = data;
    response.error = $urandom_range(99) < model::media_error_pct[CHANNEL];
    response.due = due;
    response.position = issued[addr];
    issued[addr]++;
    pending.push_back(response);
  endfunction

  always @(posedge clk) begin

    // REQUESTS
    if (!link_up)
      write_open = 0;
    else if (req_valid && req_ready) begin
      model::media_beats[CHANNEL]++;
      if (write_open) begin
        if (!req_write || !req_last)
          model::check_fail($sformatf("media %0d: second beat of the write to %h missing (write %0d last %0d)",
                               CHANNEL, write_addr, req_write, req_last));
        memory[write_addr] = {req_data, write_first};
        model::on_media_request(CHANNEL, 1, write_addr, write_tag, {req_data, write_first});
        schedule(1, write_tag, write_addr, '0);
        write_open = 0;
      end else if (req_write) begin
        model::on_media_first_beat(req_tag);
        if (req_last)
          model::check_fail($sformatf("media %0d: write to %h with last on its first beat", CHANNEL, req_addr));
        write_open = 1;
        write_addr = req_addr;
        write_tag = req_tag;
        write_first = req_data;
      end else begin
        if (!req_last)
          model::check_fail($sformatf("media %0d: read of %h without last", CHANNEL, req_addr));
        model::on_media_first_beat(req_tag);
        model::on_media_request(CHANNEL, 0, req_addr, req_tag, '0);
        schedule(0, req_tag, req_addr, read_line(req_addr));
      end
    end
    if (model::media_ready_period[CHANNEL] > 0)
      req_ready <= link_up && model::cycle % model::media_ready_period[CHANNEL] < model::media_ready_high[CHANNEL];
    else
      req_ready <= link_up && $urandom_range(99) >= model::media_stall_pct[CHANNEL];

    // RESPONSES
    if (!link_up) begin
      pending.delete();
      last_due.delete();
      issued.delete();
      returned.delete();
      sending = 0;
      second_beat = 0;
      write_open = 0;
      rsp_valid <= 0;
    end else begin
      if (rsp_valid && rsp_ready) begin
        if (!current.write && !second_beat) begin
          second_beat = 1;
          rsp_data <= current.data[511:256];
          rsp_last <= 1;
        end else begin
          second_beat = 0;
          sending = 0;
          rsp_valid <= 0;
        end
      end
      if (!sending) begin
        int best;
        best = -1;
        foreach (pending[i])
          if (pending[i].due <= model::cycle && (best < 0 || pending[i].due < pending[best].due))
            best = i;
        if (best >= 0) begin
          current = pending[best];
          pending.delete(best);
          if (current.position != returned[current.addr])
            model::check_fail($sformatf("media %0d model reordered responses of line %h", CHANNEL, current.addr));
          returned[current.addr]++;
          if (current.error)
            model::on_media_error(CHANNEL, current.tag, current.write);
          sending = 1;
          rsp_valid <= 1;
          rsp_write <= current.write;
          rsp_tag <= current.tag;
          rsp_data <= current.write ? '0 : current.data[255:0];
          rsp_last <= current.write;
          rsp_error <= current.error;
        end
      end
    end
  end

endmodule
