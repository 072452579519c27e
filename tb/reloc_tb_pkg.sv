`timescale 1ns/1ps

package reloc_tb_pkg;
  import reloc_pkg::*;

  // ADDRESS PLAN
  localparam int SLOTS = 4;                // device granules in use: two per channel
  localparam logic [30:0] NO_LINE = 31'h7fff_ffff;
  localparam int MOVE_DST_GRANULE = 255;   // destination granule in channel 1

  typedef struct packed {
    bit enable;
    logic [23:0] base;
    int size;
    bit channel;
    logic [7:0] first;
  } decoder_t;

  // SCOREBOARD RECORDS
  typedef struct packed {
    int unsigned version;
    longint start;
    longint finish;                        // -1 while in flight
    bit definite;                          // 0: may have been lost in a reset
  } write_t;

  typedef struct packed {
    int unsigned version;
    longint start;
    longint finish;
  } seen_t;

  // HOST MESSAGES
  typedef enum int {
    OP_RD_OWN, OP_RD_SHARED, OP_RD_DATA, OP_RD_CUR, OP_CLEAN_EVICT,
    OP_WRITE, OP_WB_INV, OP_WB_SHARED, OP_CONFLICT, OP_BAD_REQ, OP_BAD_RWD
  } op_e;

  typedef struct packed {
    op_e op;
    logic [30:0] line;
    bit mapped;
    logic [45:0] hpa;
    logic [15:0] tag;
    int unsigned version;
    longint start;                         // cycle it was queued
    longint accepted;                      // cycle its first beat was taken
    longint at_media;                      // cycle it reached its channel
    logic [2:0] snp_type;
    bit snoop_write_back;                  // answers a BISnp
    logic [1:0] variant;                   // which unsupported field combination a bad op carries
  } op_t;

  // a released request at its channel
  typedef struct packed {
    int host;
    op_e op;
    logic [30:0] line;
    longint birsp;                         // cycle of the last BIRsp of its entry
    longint arrival;                       // cycle it reached its channel
  } release_t;

  typedef enum int { SNOOP_NEW, SNOOP_WAIT_ACK, SNOOP_WAIT_TIME, SNOOP_WAIT_WB, SNOOP_QUEUED } snoop_state_e;

  typedef struct packed {
    logic [3:0] opcode;
    logic [11:0] bitag;
    logic [30:0] line;
    longint arrival;
    snoop_state_e state;
    logic [15:0] conflict_tag;
    logic [15:0] wb_tag;
    int position;                          // order among the snoops of one line
    logic [3:0] answer;
    int spread;                            // added to the host's round trip
  } snoop_t;

  typedef struct packed {
    logic [3:0] opcode;
    logic [11:0] bitag;
    logic [30:0] line;
    longint arrival;
    int position;
    int keep;                              // host view after the answer
  } birsp_t;

  // cache states of a host line
  localparam int C_I = 0;
  localparam int C_S = 1;
  localparam int C_E = 2;
  localparam int C_M = 3;

  typedef struct packed {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strobe;
  } apb_command_t;

  // The model is a class of static members, because Verilator builds class
  // methods once where it copies module and package functions into every caller.
  class model;

    // RUN STATE
    static longint cycle = 0;                       // core_clk cycles since time 0
    static int error_count = 0;
    static int error_limit = 8;
    static bit core_in_reset = 1'b0;
    static bit quiet = 1'b0;
    static bit trace = 1'b0;

    static function automatic void event_note(string message);
      if (trace)
        $display("[%0d] %s", cycle, message);
    endfunction

    static function automatic void check_fail(string message);
      if (error_count >= error_limit)
        return;
      error_count++;
      $display("CHECK FAILED cycle %0d: %s", cycle, message);
      if (error_count >= error_limit) begin
        $display("too many failed checks");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    static function automatic void note(string message);
      if (!quiet)
        $display("[%0d] %s", cycle, message);
    endfunction

    // KNOBS
    static int round_trip [HOSTS] = '{default: 24};  // BISnp accepted to BIRsp valid
    static int round_trip_spread [HOSTS] = '{default: 0};  // each snoop adds 0 to this many cycles
    static bit bisnp_hold [HOSTS] = '{default: 0};  // BISnp ready held low
    static int drs_stall_pct = 0;
    static int ndr_stall_pct = 0;
    static int bisnp_stall_pct = 0;
    static int req_gap_pct = 0;
    static int media_latency_min [CHANNELS] = '{default: 20};
    static int media_latency_max [CHANNELS] = '{default: 40};
    static int media_stall_pct [CHANNELS] = '{default: 0};
    // With a period, ready is high in the first media_ready_high cycles of each
    // period and the stall knob is not used. A period with no high cycle holds
    // ready low.
    static int media_ready_period [CHANNELS] = '{default: 0};
    static int media_ready_high [CHANNELS] = '{default: 0};
    static int media_error_pct [CHANNELS] = '{default: 0};
    static bit drop_on_snoop_data = 1'b1;           // hosts may drop a clean line on BISnpCur or BISnpData

    // ADDRESS PLAN
    // A logical line is the device line address {channel, line} where the line
    // first lives. Slot k is channel k[1], granule k[0] of that channel. Slot 0 is
    // the granule that moves; a move keeps the logical name of every line.

    static logic [23:0] host_granule [HOSTS][SLOTS];
    static bit host_maps [HOSTS][SLOTS];
    static logic [23:0] unmapped_granule [HOSTS];   // no decoder of the host maps it

    // The active decoders of each host as the bench programs and commits them
    static decoder_t decoders [HOSTS][DECODERS];
    static int map_rotate = 0;
    static string map_fault = "";
    static bit map_stopped = 1'b0;                  // a map check failed and the run ends

    static function automatic void note_maps();
      for (int h = 0; h < HOSTS; h++)
        for (int d = 0; d < DECODERS; d++)
          if (decoders[h][d].enable)
            event_note($sformatf("host %0d decoder %0d: base %h, size %0d, channel %0d, first %0d", h, d,
                                 decoders[h][d].base, decoders[h][d].size, decoders[h][d].channel, decoders[h][d].first));
    endfunction

    // Every map fault that plan_maps knows, for the planted cases
    static function automatic bit map_fault_known(string name);
      return name inside {"", "size_256", "hpa_end", "overlap_wins", "alias", "unmapped", "shadow", "shadow_back", "rotation"};
    endfunction

    static function automatic void plan_maps();
      string rotate_arg;
      void'($value$plusargs("map_fault=%s", map_fault));
      if ($value$plusargs("map_rotate=%s", rotate_arg))
        map_rotate = rotate_arg.len() == 1 && rotate_arg[0] >= "0" && rotate_arg[0] <= "9" ? rotate_arg.atoi() : -1;
      if (map_rotate < 0 || map_rotate >= DECODERS) begin
        $display("decoder map: +map_rotate=%s is not 0 to %0d", rotate_arg, DECODERS - 1);
        $display("BENCH FAIL");
        map_stopped = 1'b1;
        $finish;
        return;
      end
      if (!map_fault_known(map_fault)) begin
        $display("decoder map: unknown +map_fault=%s", map_fault);
        $display("BENCH FAIL");
        map_stopped = 1'b1;
        $finish;
        return;
      end
      lay_out_maps(map_rotate);
      note_maps();

      // Every move takes slot 0 between the same two places, so these two maps
      // are every map that a move's shadow write leaves.
      check_map("as programmed", decoders, 1'b0);
      if (!map_stopped) begin
        decoder_t shadow [HOSTS][DECODERS];
        shadow = decoders;
        for (int h = 0; h < HOSTS; h++)
          if (host_maps[h][0])
            shadow[h][move_decoder(h)] = move_shadow(h, 1'b1);
        check_map("after a move's shadow write", shadow, 1'b1);
      end
    endfunction

    // Each host's unmapped granule sits at the limit of one of its decoders, so
    // that the limit compare decides an unmapped request with no other decoder
    // to take it. At rotation N the entry of decoder d goes to decoder
    // d + N modulo 4. Slot 0 is laid out at its source.
    static function automatic void lay_out_maps(int rotation);
      decoder_t layout [HOSTS][DECODERS];
      int position [HOSTS][DECODERS];
      for (int h = 0; h < HOSTS; h++)
        for (int d = 0; d < DECODERS; d++) begin
          layout[h][d] = '{enable: 0, base: 0, size: 1, channel: 0, first: 0};
          position[h][d] = (d + rotation) % DECODERS;
        end

      // host 0: entry k maps slot k, adjacent granules
      for (int k = 0; k < SLOTS; k++) begin
        host_granule[0][k] = 24'h000100 + k;
        host_maps[0][k] = 1;
        layout[0][k] = '{enable: 1, base: 24'h000100 + k, size: 1, channel: k[1], first: {7'd0, k[0]}};
      end
      unmapped_granule[0] = 24'h000104;

      // host 1: reversed entry order, spread granules
      for (int k = 0; k < SLOTS; k++) begin
        host_granule[1][k] = 24'h0a0010 + 2 * k;
        host_maps[1][k] = 1;
        layout[1][3 - k] = '{enable: 1, base: 24'h0a0010 + 2 * k, size: 1, channel: k[1], first: {7'd0, k[0]}};
      end
      unmapped_granule[1] = 24'h0a0011;

      // host 2: slots 2 and 3 through one entry of two granules, and an extra
      // entry that overlaps a lower one and must lose to it. The slot 0 entry
      // takes decoder N. The extra one stays above it, or above the two-granule
      // entry where slot 0 takes decoder 3.
      for (int k = 0; k < SLOTS; k++) begin
        host_granule[2][k] = 24'h7fff00 + k;
        host_maps[2][k] = 1;
      end
      unmapped_granule[2] = 24'h7fff04;
      layout[2][0] = '{enable: 1, base: 24'h7fff00, size: 1, channel: 0, first: 8'd0};
      layout[2][1] = '{enable: 1, base: 24'h7fff01, size: 1, channel: 0, first: 8'd1};
      layout[2][2] = '{enable: 1, base: 24'h7fff02, size: 2, channel: 1, first: 8'd0};
      layout[2][3] = '{enable: 1, base: 24'h7fff00, size: 1, channel: 1, first: 8'd5};
      position[2][0] = rotation;
      position[2][3] = rotation == DECODERS - 1 ? DECODERS - 2 : DECODERS - 1;
      position[2][1] = 0;
      while (position[2][1] == position[2][0] || position[2][1] == position[2][3])
        position[2][1]++;
      position[2][2] = position[2][1] + 1;
      while (position[2][2] == position[2][0] || position[2][2] == position[2][3])
        position[2][2]++;
      if (position[2][3] < position[2][0])
        layout[2][3].base = host_granule[2][2];

      // host 3: slot 3 not mapped, HPA granule 0 and the top granule used, one
      // decoder disabled
      host_granule[3][2] = 24'h000000;
      host_granule[3][0] = 24'h000001;
      host_granule[3][1] = 24'hffffff;
      host_granule[3][3] = 24'h123456;
      host_maps[3] = '{1, 1, 1, 0};
      unmapped_granule[3] = 24'h000002;
      layout[3][0] = '{enable: 1, base: 24'h000000, size: 1, channel: 1, first: 8'd0};
      layout[3][1] = '{enable: 1, base: 24'h000001, size: 1, channel: 0, first: 8'd0};
      layout[3][2] = '{enable: 1, base: 24'hffffff, size: 1, channel: 0, first: 8'd1};

      // PLANTED FAULTS
      // Bad maps that the map check must stop (tests/cases/bench_maps.txt)
      case (map_fault)
        "": ;
        "size_256": layout[0][1].size = 256;
        "hpa_end": layout[3][2].size = 2;
        "overlap_wins": begin
          int swap;
          swap = position[2][3];
          position[2][3] = position[2][0];
          position[2][0] = swap;
        end
        "alias": layout[1][0].size = 255;
        "unmapped": layout[0][3].size = 2;
        default: ;
      endcase

      for (int h = 0; h < HOSTS; h++)
        for (int e = 0; e < DECODERS; e++)
          decoders[h][position[h][e]] = layout[h][e];
    endfunction

    // The next rotation, with slot 0 where it is now. Every request decodes to the
    // same place before and after, so the bench may commit it between moves.
    static function automatic void rotate_maps();
      map_rotate = (map_rotate + 1) % DECODERS;
      lay_out_maps(map_rotate);
      if (region_moved)
        for (int h = 0; h < HOSTS; h++)
          if (host_maps[h][0] && !(map_fault == "rotation" && h == 1))
            decoders[h][move_decoder(h)] = move_shadow(h, 1'b1);
      note_maps();
      check_map($sformatf("after the rotation to %0d", map_rotate), decoders, region_moved);
    endfunction

    // MAP CHECK
    // The decode rule of the interface: the lowest numbered enabled decoder with
    // base <= g < base + size maps HPA granule g to granule g - base + first of its
    // channel. A channel has 256 granules, so first + size is at most 256.
    static function automatic int map_winner(decoder_t map [DECODERS], logic [23:0] granule);
      for (int d = 0; d < DECODERS; d++)
        if (map[d].enable && longint'(granule) >= longint'(map[d].base)
            && longint'(granule) < longint'(map[d].base) + longint'(map[d].size))
          return d;
      return -1;
    endfunction

    // Device granule of a decoder's HPA granule, channel in bit 8
    static function automatic int map_place(decoder_t decoder, logic [23:0] granule);
      return 256 * int'(decoder.channel) + int'(granule - decoder.base) + int'(decoder.first);
    endfunction

    // Where slot k lives, channel in bit 8
    static function automatic int slot_place(int k, bit moved);
      if (k == 0 && moved)
        return 256 + MOVE_DST_GRANULE;
      return 256 * (k / 2) + k % 2;
    endfunction

    static function automatic string place_name(int place);
      return $sformatf("channel %0d granule %0d", place / 256, place % 256);
    endfunction

    // The decoder that maps slot 0, which a move rewrites
    static function automatic int move_decoder(int h);
      return map_winner(decoders[h], host_granule[h][0]);
    endfunction

    // The move decoder of host h with slot 0 at its source (moved 0) or destination
    static function automatic decoder_t move_shadow(int h, bit moved);
      decoder_t decoder;
      int place;
      decoder = decoders[h][move_decoder(h)];
      place = slot_place(0, moved);
      decoder.channel = place / 256;
      decoder.first = 8'(place % 256 - int'(host_granule[h][0] - decoder.base));
      if (map_fault == "shadow" && h == 1 && moved)
        decoder.first = decoder.first - 8'd1;
      if (map_fault == "shadow_back" && h == 1 && !moved)
        decoder.first = decoder.first + 8'd1;
      return decoder;
    endfunction

    // Stops the bench where a host's map does not give the address plan. Slot 0's
    // other place is what a move leaves behind, so no decoder may reach it. The
    // caller must not go on once map_stopped is set, since $finish ends the
    // simulation only after the current time step.
    static function automatic void check_map(string when, decoder_t map [HOSTS][DECODERS], bit moved);
      int slips;
      if (map_stopped)
        return;
      slips = 0;
      for (int h = 0; h < HOSTS; h++) begin
        int used [SLOTS + 1];
        for (int d = 0; d < DECODERS; d++) begin
          decoder_t decoder;
          decoder = map[h][d];
          if (!decoder.enable)
            continue;
          if (decoder.size < 1 || decoder.size > 256 || int'(decoder.first) + decoder.size > 256
              || longint'(decoder.base) + longint'(decoder.size) > 64'h100_0000) begin
            $display("decoder map %s: host %0d decoder %0d has base %h, size %0d, first %0d, past the end of its channel or of the HPA",
                     when, h, d, decoder.base, decoder.size, decoder.first);
            slips++;
          end
        end

        for (int k = 0; k < SLOTS; k++) begin
          int winner;
          winner = map_winner(map[h], host_granule[h][k]);
          if (!host_maps[h][k]) begin
            if (winner >= 0) begin
              $display("decoder map %s: host %0d decoder %0d maps granule %h of slot %0d, which the host leaves unmapped",
                       when, h, winner, host_granule[h][k], k);
              slips++;
            end
          end else if (winner < 0) begin
            $display("decoder map %s: host %0d maps no decoder at granule %h of slot %0d", when, h, host_granule[h][k], k);
            slips++;
          end else if (map_place(map[h][winner], host_granule[h][k]) != slot_place(k, moved)) begin
            $display("decoder map %s: host %0d decoder %0d takes granule %h of slot %0d to %s, the plan has %s",
                     when, h, winner, host_granule[h][k], k, place_name(map_place(map[h][winner], host_granule[h][k])),
                     place_name(slot_place(k, moved)));
            slips++;
          end
        end
        if (map_winner(map[h], unmapped_granule[h]) >= 0) begin
          $display("decoder map %s: host %0d decoder %0d maps granule %h, which stands for an unmapped address",
                   when, h, map_winner(map[h], unmapped_granule[h]), unmapped_granule[h]);
          slips++;
        end

        // reverse decode: each used place is reached by its own slot's decoder alone
        for (int k = 0; k < SLOTS; k++)
          used[k] = host_maps[h][k] ? slot_place(k, moved) : -1;
        used[SLOTS] = host_maps[h][0] ? slot_place(0, !moved) : -1;
        for (int u = 0; u <= SLOTS; u++)
          for (int d = 0; d < DECODERS; d++) begin
            decoder_t decoder;
            decoder = map[h][d];
            if (used[u] < 0 || !decoder.enable || int'(decoder.channel) != used[u] / 256)
              continue;
            if (used[u] % 256 < int'(decoder.first) || used[u] % 256 >= int'(decoder.first) + decoder.size)
              continue;
            if (u < SLOTS && map_winner(map[h], host_granule[h][u]) == d)
              continue;
            $display("decoder map %s: host %0d decoder %0d also reaches %s, %s", when, h, d, place_name(used[u]),
                     u < SLOTS ? $sformatf("the place of slot %0d", u) : "the other place of slot 0");
            slips++;
          end
      end
      if (slips > 0) begin
        $display("decoder map %s: %0d slips from the decode rule, the bench stops", when, slips);
        $display("BENCH FAIL");
        map_stopped = 1'b1;
        $finish;
      end
    endfunction

    static function automatic int slot_of(logic [30:0] line);
      return {line[30], line[22]};
    endfunction

    static function automatic logic [30:0] slot_line(int slot, int offset);
      logic [30:0] line;
      line = '0;
      line[30] = slot[1];
      line[22] = slot[0];
      line[21:0] = offset[21:0];
      return line;
    endfunction

    static function automatic logic [45:0] hpa_of(int h, logic [30:0] line);
      return {host_granule[h][slot_of(line)], line[21:0]};
    endfunction

    static function automatic bit host_can_map(int h, logic [30:0] line);
      return host_maps[h][slot_of(line)];
    endfunction

    // Reverse of hpa_of; NO_LINE where this host maps nothing
    static function automatic logic [30:0] line_of(int h, logic [45:0] hpa);
      for (int k = 0; k < SLOTS; k++)
        if (host_maps[h][k] && host_granule[h][k] == hpa[45:22])
          return slot_line(k, int'(hpa[21:0]));
      return NO_LINE;
    endfunction

    // A host address that no decoder of this host maps
    static function automatic logic [45:0] unmapped_hpa(int h, int offset);
      return {unmapped_granule[h], 22'(offset)};
    endfunction

    // MOVE PLACEMENT
    // Slot 0 lines of the region may sit in channel 1 granule MOVE_DST_GRANULE.
    static bit region_moved = 1'b0;                 // slot 0 region lives at the destination
    static bit move_active = 1'b0;                  // both places are legal
    static int move_lines = 0;
    static int move_first = 0;                      // first region offset in slot 0

    static function automatic bit in_region(logic [30:0] line);
      return slot_of(line) == 0 && int'(line[21:0]) >= move_first && int'(line[21:0]) < move_first + move_lines;
    endfunction

    static function automatic logic [30:0] dst_place(logic [30:0] line);
      logic [30:0] place;
      place = line;
      place[30] = 1'b1;
      place[29:22] = 8'(MOVE_DST_GRANULE);
      return place;
    endfunction

    static function automatic bit placement_ok(logic [30:0] line, logic [30:0] place);
      if (!in_region(line))
        return place == line;
      if (move_active)
        return place == line || place == dst_place(line);
      return place == (region_moved ? dst_place(line) : line);
    endfunction

    // The armed hosts' move decoders take the shadow of the move that completed.
    static function automatic void commit_move(logic [3:0] arm);
      for (int h = 0; h < HOSTS; h++)
        if (arm[h] && host_maps[h][0])
          decoders[h][move_decoder(h)] = move_shadow(h, !region_moved);
      region_moved = !region_moved;
      move_active = 1'b0;
    endfunction

    // LINE DATA
    // Every line carries its version in word 0 and its logical name in word 1 of
    // each beat, so a mixed or misplaced line is seen at once.
    static function automatic logic [31:0] mix(logic [31:0] a, logic [31:0] b, logic [31:0] c);
      logic [31:0] x;
      x = a * 32'h9e3779b1 ^ b * 32'h85ebca77 ^ c * 32'hc2b2ae3d;
      x = x ^ (x >> 15);
      x = x * 32'h2c1b3c6d;
      x = x ^ (x >> 12);
      return x;
    endfunction

    static function automatic logic [511:0] line_data(int unsigned version, logic [30:0] line);
      logic [511:0] data;
      for (int w = 0; w < 16; w++) begin
        if (w % 8 == 0)
          data[32 * w +: 32] = version;
        else if (w % 8 == 1)
          data[32 * w +: 32] = {w[3], line};
        else
          data[32 * w +: 32] = mix(version, {1'b0, line}, w);
      end
      return data;
    endfunction

    static function automatic bit data_valid(logic [511:0] data);
      return data == line_data(data[31:0], data[62:32]);
    endfunction

    // SCOREBOARD
    // Each line keeps every value written to it with the cycles in which the write
    // began and ended. A read may return a value whose write began before the read
    // ended, unless a later write, or a value seen by an earlier read, was
    // complete before the read began.


    static write_t writes [logic [30:0]][$];
    static seen_t seen [logic [30:0]][$];
    static int unsigned next_version = 1;

    static function automatic void touch(logic [30:0] line);
      if (!writes.exists(line)) begin
        write_t initial_value;
        initial_value = '{version: 0, start: -2, finish: -2, definite: 1};
        writes[line].push_back(initial_value);
      end
    endfunction

    static function automatic int unsigned write_begin(logic [30:0] line, longint start);
      write_t record;
      touch(line);
      record = '{version: next_version, start: start, finish: -1, definite: 1};
      writes[line].push_back(record);
      next_version++;
      return record.version;
    endfunction

    static function automatic void write_end(logic [30:0] line, int unsigned version, longint finish, bit definite);
      for (int i = 0; i < writes[line].size(); i++)
        if (writes[line][i].version == version) begin
          writes[line][i].finish = finish;
          writes[line][i].definite = definite;
          return;
        end
      check_fail($sformatf("write end of unknown version %0d of line %h", version, line));
    endfunction

    static function automatic void write_forget(logic [30:0] line, int unsigned version);
      for (int i = 0; i < writes[line].size(); i++)
        if (writes[line][i].version == version) begin
          writes[line].delete(i);
          return;
        end
    endfunction

    static function automatic bit value_legal(logic [30:0] line, int unsigned version, longint start, longint finish);
      int index;
      write_t record;
      index = -1;
      touch(line);
      foreach (writes[line][i])
        if (writes[line][i].version == version)
          index = i;
      if (index < 0)
        return 0;
      record = writes[line][index];
      if (record.start >= finish)
        return 0;
      if (record.finish < -1 || record.finish >= 0) begin
        foreach (writes[line][i]) begin
          write_t later;
          later = writes[line][i];
          if (i != index && later.definite && later.finish != -1 && later.start > record.finish && later.finish < start)
            return 0;
        end
        if (seen.exists(line))
          foreach (seen[line][i])
            if (seen[line][i].version != version && seen[line][i].finish < start && record.finish < seen[line][i].start)
              return 0;
      end
      return 1;
    endfunction

    static function automatic string legal_list(logic [30:0] line);
      string text;
      text = "";
      foreach (writes[line][i])
        text = {text, $sformatf(" v%0d[%0d,%0d%s]", writes[line][i].version, writes[line][i].start,
                                writes[line][i].finish, writes[line][i].definite ? "" : "?")};
      return text;
    endfunction

    static function automatic void check_read(int h, logic [30:0] line, logic [511:0] data, longint start, longint finish);
      seen_t record;
      if (!data_valid(data)) begin
        check_fail($sformatf("host %0d line %h: read data is not one whole line (version %0d, name %h)",
                             h, line, data[31:0], data[62:32]));
        return;
      end
      if (data[62:32] != line) begin
        check_fail($sformatf("host %0d line %h: read returned line %h", h, line, data[62:32]));
        return;
      end
      if (!value_legal(line, data[31:0], start, finish)) begin
        check_fail($sformatf("host %0d line %h: read [%0d,%0d] returned version %0d, legal are%s",
                             h, line, start, finish, data[31:0], legal_list(line)));
        return;
      end
      record = '{version: data[31:0], start: start, finish: finish};
      seen[line].push_back(record);
    endfunction

    // HOST STATE


    static function automatic bit is_req(op_e op);
      return op inside {OP_RD_OWN, OP_RD_SHARED, OP_RD_DATA, OP_RD_CUR, OP_CLEAN_EVICT, OP_BAD_REQ};
    endfunction

    static function automatic bit is_read(op_e op);
      return op inside {OP_RD_OWN, OP_RD_SHARED, OP_RD_DATA, OP_RD_CUR};
    endfunction





    static op_t outstanding [HOSTS][logic [15:0]];
    static op_t req_queue [HOSTS][$];
    static op_t rwd_queue [HOSTS][$];
    static op_t rwd_urgent [HOSTS][$];
    static snoop_t snoops [HOSTS][$];
    static birsp_t birsp_queue [HOSTS][$];
    static logic [15:0] busy [HOSTS][logic [30:0]];
    static int cache_state [HOSTS][logic [30:0]];
    static int unsigned cache_version [HOSTS][logic [30:0]];
    static int view [HOSTS][logic [30:0]];          // what the host holds as seen from outside
    static int snoop_head [HOSTS][logic [30:0]];
    static int snoop_tail [HOSTS][logic [30:0]];
    static bit media_error_tag [HOSTS][logic [15:0]];
    static int open_writes [HOSTS] = '{default: 0};
    static int open_reqs [HOSTS] = '{default: 0};
    static int unmapped_open [HOSTS] = '{default: 0};
    static logic [15:0] next_tag [HOSTS] = '{default: 0};
    static int expected_protocol_errors = 0;
    static int media_errors_sent = 0;

    // counters for the figures
    static longint bisnp_count = 0;
    static longint round_trip_sum = 0;
    static longint latency_worst = 0;
    static bit latency_measure = 1'b0;
    static longint rwd_beats [HOSTS] = '{default: 0};
    static longint media_beats [CHANNELS] = '{default: 0};
    static longint snoops_seen [HOSTS] = '{default: 0};
    static int snoops_of_line [HOSTS][logic [30:0]];
    static int snoops_behind_write_back = 0;
    static longint conflicts_sent [HOSTS] = '{default: 0};
    static int conflicts_open_most [HOSTS] = '{default: 0};
    static int copy_writes = 0;
    static longint write_life_sum = 0;
    static longint write_life_count = 0;
    static longint copy_write_cycle [$];
    static bit strict_snoops = 1'b1;                // every BISnp names a line the host holds or just gave up
    static longint last_drop [HOSTS][logic [30:0]];
    static longint view_since [HOSTS][logic [30:0]];

    static function automatic int state_of(int h, logic [30:0] line);
      if (!cache_state[h].exists(line))
        return C_I;
      return cache_state[h][line];
    endfunction

    static function automatic int snoops_for(int h, logic [30:0] line);
      if (!snoops_of_line[h].exists(line))
        return 0;
      return snoops_of_line[h][line];
    endfunction

    // A BISnp of host h for a line of the given line's bank and set is not yet answered.
    static function automatic bit snoop_open_in_set(int h, logic [30:0] line);
      foreach (snoops[h][i])
        if (snoops[h][i].line[10:0] == line[10:0])
          return 1;
      foreach (birsp_queue[h][i])
        if (birsp_queue[h][i].position >= 0 && birsp_queue[h][i].line[10:0] == line[10:0])
          return 1;
      return birsp_busy[h] && birsp_on_wire[h].position >= 0 && birsp_on_wire[h].line[10:0] == line[10:0];
    endfunction

    // RELEASE WAITS
    // Once the last open BISnp of a line is answered, its entry releases the
    // request that owns it, and every other request of the line waits on the
    // tracker match until that one has passed. So the next host access of the
    // line at a channel, write-backs aside, is the released request.
    static bit release_watch = 1'b0;
    static int release_bound = 0;
    static longint release_due [logic [30:0]];      // cycle of the line's last BIRsp
    static longint release_waits [$];
    static release_t release_log [$];

    static function automatic bit snoop_open_for_line(logic [30:0] line);
      for (int h = 0; h < HOSTS; h++) begin
        foreach (snoops[h][i])
          if (snoops[h][i].line == line)
            return 1;
        foreach (birsp_queue[h][i])
          if (birsp_queue[h][i].position >= 0 && birsp_queue[h][i].line == line)
            return 1;
        if (birsp_busy[h] && birsp_on_wire[h].position >= 0 && birsp_on_wire[h].line == line)
          return 1;
      end
      return 0;
    endfunction

    static function automatic void release_overdue();
      logic [30:0] late [$];
      foreach (release_due[line])
        if (cycle - release_due[line] > release_bound)
          late.push_back(line);
      foreach (late[i]) begin
        check_fail($sformatf("line %h: no request reached its channel %0d cycles after the last BIRsp of its entry in cycle %0d",
                             late[i], release_bound, release_due[late[i]]));
        release_due.delete(late[i]);
      end
    endfunction

    static function automatic void release_reached_media(int h, op_t record);
      longint wait_cycles;
      if (!release_watch || record.op inside {OP_WB_INV, OP_WB_SHARED} || !release_due.exists(record.line))
        return;
      wait_cycles = cycle - release_due[record.line];
      release_log.push_back('{host: h, op: record.op, line: record.line, birsp: release_due[record.line], arrival: cycle});
      release_due.delete(record.line);
      release_waits.push_back(wait_cycles);
      if (wait_cycles > release_bound)
        check_fail($sformatf("host %0d op %0d line %h reached its channel %0d cycles after the last BIRsp of its entry, bound %0d",
                             h, record.op, record.line, wait_cycles, release_bound));
    endfunction

    static function automatic bit recently_dropped(int h, logic [30:0] line);
      if (!last_drop[h].exists(line))
        return 0;
      return cycle - last_drop[h][line] < 2000;
    endfunction

    static function automatic int view_of(int h, logic [30:0] line);
      if (!view[h].exists(line))
        return C_I;
      return view[h][line];
    endfunction

    static function automatic void set_view(int h, logic [30:0] line, int state);
      if (state == C_I && view_of(h, line) != C_I)
        last_drop[h][line] = cycle;
      if (state != C_I && view_of(h, line) == C_I)
        view_since[h][line] = cycle;
      view[h][line] = state;
    endfunction

    static function automatic bit snoop_pending(int h, logic [30:0] line);
      if (!snoop_tail[h].exists(line))
        return 0;
      return snoop_tail[h][line] != snoop_head[h][line];
    endfunction

    // Reads of associative arrays go behind an exists test in an if of their
    // own: a read of a missing key inserts it, and an && may not short-circuit.
    static function automatic int busy_op(int h, logic [30:0] line);
      if (!busy[h].exists(line))
        return -1;
      if (!outstanding[h].exists(busy[h][line]))
        return -1;
      return int'(outstanding[h][busy[h][line]].op);
    endfunction

    static function automatic bit line_busy(int h, logic [30:0] line);
      return busy[h].exists(line);
    endfunction

    static function automatic logic [15:0] take_tag(int h);
      do
        next_tag[h]++;
      while (outstanding[h].exists(next_tag[h]));
      return next_tag[h];
    endfunction

    // Whether host h may send op for line now, under the rules on the hosts
    static function automatic bit can_issue(int h, op_e op, logic [30:0] line);
      int state;
      if (core_in_reset)
        return 0;
      if (op == OP_BAD_REQ || op == OP_BAD_RWD)
        return unmapped_open[h] == 0 && open_reqs[h] < READ_SLOTS && open_writes[h] < MAX_HOST_WRITES;
      if (line == NO_LINE)
        return unmapped_open[h] == 0 && (is_req(op) ? open_reqs[h] < READ_SLOTS : open_writes[h] < MAX_HOST_WRITES);
      if (line_busy(h, line) || snoop_pending(h, line) || !host_can_map(h, line))
        return 0;
      state = state_of(h, line);
      case (op)
        OP_RD_OWN, OP_RD_SHARED, OP_RD_DATA, OP_RD_CUR:
          return state == C_I && open_reqs[h] < READ_SLOTS;
        OP_CLEAN_EVICT:
          return (state == C_S || state == C_E) && open_reqs[h] < READ_SLOTS;
        OP_WRITE:
          return state == C_I && open_writes[h] < MAX_HOST_WRITES;
        OP_WB_INV, OP_WB_SHARED:
          return state == C_M;
        default:
          return 0;
      endcase
    endfunction

    // Queue op for host h; the caller has checked can_issue
    static function automatic logic [15:0] issue(int h, op_e op, logic [30:0] line);
      op_t record;
      record = '0;
      record.op = op;
      record.line = line;
      record.mapped = line != NO_LINE && op != OP_BAD_REQ && op != OP_BAD_RWD;
      // A bad op may name a mapped line, which it must leave untouched.
      record.hpa = line != NO_LINE ? hpa_of(h, line) : unmapped_hpa(h, $urandom_range(4095));
      record.variant = 2'($urandom_range(3));
      record.tag = take_tag(h);
      record.start = cycle;
      record.accepted = -1;
      record.at_media = -1;
      case (op)
        OP_RD_OWN: record.snp_type = SNP_INV;
        OP_RD_SHARED: record.snp_type = SNP_DATA;
        OP_RD_DATA: record.snp_type = $urandom_range(1) ? SNP_DATA : SNP_NOOP;
        OP_RD_CUR: record.snp_type = $urandom_range(1) ? SNP_CUR : SNP_NOOP;
        default: record.snp_type = SNP_NOOP;
      endcase
      if (!record.mapped)
        unmapped_open[h]++;
      else
        busy[h][line] = record.tag;
      if (is_req(op))
        open_reqs[h]++;
      case (op)
        OP_WRITE, OP_BAD_RWD: begin
          open_writes[h]++;
          if (record.mapped)
            record.version = write_begin(line, cycle);
          else begin
            record.version = next_version;
            next_version++;
          end
        end
        OP_WB_INV, OP_WB_SHARED: begin
          record.version = cache_version[h][line];
          cache_state[h][line] = op == OP_WB_SHARED ? C_S : C_I;
          set_view(h, line, cache_state[h][line]);
        end
        OP_CLEAN_EVICT: begin
          cache_state[h][line] = C_I;
          set_view(h, line, C_I);
        end
        default: ;
      endcase
      outstanding[h][record.tag] = record;
      event_note($sformatf("host %0d sends op %0d line %h tag %h version %0d", h, op, line, record.tag, record.version));
      if (is_req(op))
        req_queue[h].push_back(record);
      else
        rwd_queue[h].push_back(record);
      return record.tag;
    endfunction

    // A host modifies a line it holds exclusive. The write takes effect at once,
    // because no other host can read the line before the holder writes it back.
    static function automatic void modify(int h, logic [30:0] line);
      int unsigned version;

      // The value replaced in the cache was never seen outside it.
      if (state_of(h, line) == C_M)
        write_forget(line, cache_version[h][line]);
      version = write_begin(line, cycle);
      write_end(line, version, cycle, 1);
      event_note($sformatf("host %0d modifies line %h version %0d", h, line, version));
      cache_state[h][line] = C_M;
      cache_version[h][line] = version;
    endfunction

    static function automatic bit done(int h, logic [15:0] tag);
      return !outstanding[h].exists(tag);
    endfunction

    static function automatic bit host_idle(int h);
      return outstanding[h].num() == 0 && snoops[h].size() == 0 && birsp_queue[h].size() == 0 && !birsp_busy[h];
    endfunction

    static function automatic void retire(int h, op_t record);
      outstanding[h].delete(record.tag);
      if (!record.mapped)
        unmapped_open[h]--;
      else if (busy[h].exists(record.line)) begin
        if (busy[h][record.line] == record.tag)
          busy[h].delete(record.line);
      end
      if (is_req(record.op))
        open_reqs[h]--;
      if (record.op == OP_WRITE || record.op == OP_BAD_RWD)
        open_writes[h]--;
    endfunction

    // OWNERSHIP
    static function automatic void check_grant(int h, logic [30:0] line, int grant);
      for (int other = 0; other < HOSTS; other++) begin
        if (other == h)
          continue;
        if (grant == C_E && view_of(other, line) != C_I)
          check_fail($sformatf("host %0d granted line %h exclusive while host %0d holds it (state %0d)",
                               h, line, other, view_of(other, line)));
        if (grant == C_S && view_of(other, line) >= C_E)
          check_fail($sformatf("host %0d granted line %h shared while host %0d holds it exclusive", h, line, other));
      end
    endfunction

    // RESPONSES
    static function automatic void on_drs(int h, logic [15:0] tag, logic [2:0] opcode, logic [1:0] meta,
                                   logic [511:0] data, logic poison);
      op_t record;
      int grant;
      bit expect_poison;
      if (!outstanding[h].exists(tag) || !is_read(outstanding[h][tag].op)) begin
        check_fail($sformatf("host %0d DRS with tag %h that names no outstanding read", h, tag));
        return;
      end
      record = outstanding[h][tag];
      event_note($sformatf("host %0d DRS tag %h line %h opcode %0d meta %0d version %0d", h, tag, record.line, opcode, meta, data[31:0]));
      if (!record.mapped) begin
        if (opcode != DRS_MEM_DATA_NXM || !poison || data != '0 || meta != 2'd0)
          check_fail($sformatf("host %0d unmapped read %h: opcode %0d poison %0d meta %0d, expected MemData-NXM, poison, zero data",
                               h, record.hpa, opcode, poison, meta));
        retire(h, record);
        return;
      end
      if (opcode != DRS_MEM_DATA)
        check_fail($sformatf("host %0d read of line %h: DRS opcode %0d", h, record.line, opcode));
      case (record.op)
        OP_RD_OWN: grant = C_E;
        OP_RD_SHARED, OP_RD_DATA: grant = C_S;
        default: grant = C_I;
      endcase
      if (meta != (grant == C_E ? META_ANY : grant == C_S ? META_SHARED : META_INVALID))
        check_fail($sformatf("host %0d read kind %0d of line %h granted meta %0d", h, record.op, record.line, meta));
      expect_poison = media_error_tag[h].exists(tag);
      if (expect_poison)
        media_error_tag[h].delete(tag);
      if (poison != expect_poison)
        check_fail($sformatf("host %0d read of line %h: poison %0d, media error %0d", h, record.line, poison, expect_poison));
      if (!poison)
        check_read(h, record.line, data, record.start, cycle);
      if (grant != C_I) begin
        check_grant(h, record.line, grant);
        cache_state[h][record.line] = grant;
        cache_version[h][record.line] = poison ? 32'hffff_ffff : data[31:0];
        set_view(h, record.line, grant);
      end
      retire(h, record);
    endfunction

    static function automatic void on_ndr(int h, logic [15:0] tag, logic [2:0] opcode, logic [1:0] meta);
      op_t record;
      if (meta != 2'd0)
        check_fail($sformatf("host %0d NDR meta value %0d", h, meta));
      if (!outstanding[h].exists(tag)) begin
        check_fail($sformatf("host %0d NDR opcode %0d with tag %h that names nothing outstanding", h, opcode, tag));
        return;
      end
      record = outstanding[h][tag];
      event_note($sformatf("host %0d NDR tag %h line %h opcode %0d", h, tag, record.line, opcode));
      if (record.op == OP_CONFLICT) begin
        if (opcode != NDR_BI_CONFLICT_ACK)
          check_fail($sformatf("host %0d BIConflict answered by NDR opcode %0d", h, opcode));
        if (busy_op(h, record.line) >= 0 && is_read(op_e'(busy_op(h, record.line)))) begin
          op_t read;
          read = outstanding[h][busy[h][record.line]];
          if (read.at_media >= 0 && record.accepted >= 0 && read.at_media < record.accepted)
            check_fail($sformatf("host %0d BIConflictAck for line %h overtook the data of a read that reached the channel in cycle %0d",
                                 h, record.line, read.at_media));
        end
        foreach (snoops[h][i])
          if (snoops[h][i].state == SNOOP_WAIT_ACK && snoops[h][i].conflict_tag == tag)
            snoops[h][i].state = SNOOP_WAIT_TIME;
        outstanding[h].delete(tag);
        return;
      end
      if (opcode != NDR_CMP || is_read(record.op)) begin
        check_fail($sformatf("host %0d op %0d of line %h answered by NDR opcode %0d", h, record.op, record.line, opcode));
        return;
      end
      if (record.op inside {OP_WRITE, OP_WB_INV, OP_WB_SHARED} && record.mapped && record.at_media < 0)
        check_fail($sformatf("host %0d Cmp for op %0d of line %h before the write reached its channel", h, record.op, record.line));
      if (record.op == OP_WRITE && record.mapped) begin
        write_end(record.line, record.version, cycle, 1);
        if (record.accepted >= 0) begin
          write_life_sum += cycle - record.accepted;
          write_life_count++;
        end
        for (int other = 0; other < HOSTS; other++)
          if (other != h && view_of(other, record.line) != C_I && view_since[other].exists(record.line))
            if (view_since[other][record.line] < record.start)
              check_fail($sformatf("host %0d write of line %h completed while host %0d kept its copy from cycle %0d",
                                 h, record.line, other, view_since[other][record.line]));
      end
      if (record.snoop_write_back)
        foreach (snoops[h][i])
          if (snoops[h][i].state == SNOOP_WAIT_WB && snoops[h][i].wb_tag == tag)
            snoops[h][i].state = SNOOP_QUEUED;
      retire(h, record);
    endfunction

    // The line of a BISnp with this bitag that some host has not yet answered,
    // or NO_LINE. An entry holds one line until every answer is taken.
    static function automatic logic [30:0] entry_line(logic [11:0] bitag);
      for (int h = 0; h < HOSTS; h++) begin
        foreach (snoops[h][i])
          if (snoops[h][i].bitag == bitag)
            return snoops[h][i].line;
        foreach (birsp_queue[h][i])
          if (birsp_queue[h][i].position >= 0 && birsp_queue[h][i].bitag == bitag)
            return birsp_queue[h][i].line;
        if (birsp_busy[h] && birsp_on_wire[h].position >= 0 && birsp_on_wire[h].bitag == bitag)
          return birsp_on_wire[h].line;
      end
      return NO_LINE;
    endfunction

    static function automatic int conflicts_open(int h);
      int count;
      count = 0;
      foreach (outstanding[h][tag])
        if (outstanding[h][tag].op == OP_CONFLICT)
          count++;
      return count;
    endfunction

    static function automatic void on_bisnp(int h, logic [3:0] opcode, logic [11:0] bitag, logic [45:0] hpa);
      snoop_t snoop;
      logic [30:0] line;
      line = line_of(h, hpa);
      snoops_seen[h]++;
      if (line != NO_LINE)
        snoops_of_line[h][line] = snoops_of_line[h][line] + 1;
      event_note($sformatf("host %0d BISnp opcode %0d bitag %0d line %h (state %0d)", h, opcode, bitag, line, state_of(h, line)));
      if (line == NO_LINE) begin
        check_fail($sformatf("host %0d BISnp for address %h outside its own map", h, hpa));
        return;
      end
      if (!(opcode inside {BISNP_CUR, BISNP_DATA, BISNP_INV}))
        check_fail($sformatf("host %0d BISnp opcode %0d", h, opcode));
      if (bitag >= TRACKER_ENTRIES)
        check_fail($sformatf("host %0d BISnp bitag %0d beyond the tracker", h, bitag));
      begin
        logic [30:0] other;
        other = entry_line(bitag);
        if (other != NO_LINE && other != line)
          check_fail($sformatf("host %0d BISnp bitag %0d for line %h while the entry still waits on answers for line %h",
                               h, bitag, line, other));
      end
      if (strict_snoops && view_of(h, line) == C_I && !line_busy(h, line) && !snoop_pending(h, line) &&
          !recently_dropped(h, line))
        check_fail($sformatf("host %0d BISnp for line %h (address %h) that it neither holds nor requested", h, line, hpa));
      snoop = '0;
      snoop.opcode = opcode;
      snoop.bitag = bitag;
      snoop.line = line;
      snoop.arrival = cycle;
      if (round_trip_spread[h] > 0)
        snoop.spread = $urandom_range(round_trip_spread[h]);
      snoop.state = SNOOP_NEW;
      if (!snoop_tail[h].exists(line)) begin
        snoop_tail[h][line] = 0;
        snoop_head[h][line] = 0;
      end
      // A later BISnp of the same entry: its last answer is still to come.
      if (release_due.exists(line))
        release_due.delete(line);
      snoop.position = snoop_tail[h][line];
      snoop_tail[h][line]++;
      snoops[h].push_back(snoop);
    endfunction

    // The answer of a holder, after any write-back it needs
    static function automatic void decide(int h, int index);
      snoop_t snoop;
      int state;
      bit keep;
      snoop = snoops[h][index];
      state = state_of(h, snoop.line);
      // BISnpCur and BISnpData alike: a modified line is written back shared and
      // kept, a clean line may be kept or dropped.
      case (snoop.opcode)
        BISNP_INV: keep = 0;
        default: keep = state == C_M || !(drop_on_snoop_data && $urandom_range(1));
      endcase

      // A voluntary write-back in flight is finished before the answer.
      if (busy_op(h, snoop.line) == int'(OP_WB_INV) || busy_op(h, snoop.line) == int'(OP_WB_SHARED)) begin
        snoops_behind_write_back++;
        snoops[h][index].state = SNOOP_WAIT_WB;
        snoops[h][index].wb_tag = busy[h][snoop.line];
        outstanding[h][busy[h][snoop.line]].snoop_write_back = 1;
        if (keep && state == C_S)
          snoops[h][index].answer = BIRSP_S;
        else begin
          cache_state[h][snoop.line] = C_I;
          snoops[h][index].answer = BIRSP_I;
        end
        return;
      end

      if (state == C_M) begin
        op_t record;
        record = '0;
        record.op = keep ? OP_WB_SHARED : OP_WB_INV;
        record.line = snoop.line;
        record.mapped = 1;
        record.hpa = hpa_of(h, snoop.line);
        record.tag = take_tag(h);
        record.version = cache_version[h][snoop.line];
        record.start = cycle;
        record.accepted = -1;
        record.at_media = -1;
        record.snoop_write_back = 1;
        outstanding[h][record.tag] = record;
        rwd_urgent[h].push_back(record);
        cache_state[h][snoop.line] = keep ? C_S : C_I;
        snoops[h][index].state = SNOOP_WAIT_WB;
        snoops[h][index].wb_tag = record.tag;
        snoops[h][index].answer = keep ? BIRSP_S : BIRSP_I;
        return;
      end

      if (state == C_I || !keep) begin
        cache_state[h][snoop.line] = C_I;
        snoops[h][index].answer = BIRSP_I;
      end else begin
        cache_state[h][snoop.line] = C_S;
        snoops[h][index].answer = BIRSP_S;
      end
      snoops[h][index].state = SNOOP_QUEUED;
    endfunction

    // Snoop handling of host h, once a cycle
    static function automatic void snoop_step(int h);
      int index;
      index = 0;
      while (index < snoops[h].size()) begin
        snoop_t snoop;
        snoop = snoops[h][index];
        if (snoop_head[h][snoop.line] != snoop.position) begin
          index++;
          continue;
        end
        if (snoop.state == SNOOP_NEW) begin
          if (busy_op(h, snoop.line) >= 0 && is_read(op_e'(busy_op(h, snoop.line)))) begin
            op_t record;
            record = '0;
            record.op = OP_CONFLICT;
            record.line = snoop.line;
            record.mapped = 1;
            record.hpa = hpa_of(h, snoop.line);
            record.tag = take_tag(h);
            record.start = cycle;
            record.accepted = -1;
            outstanding[h][record.tag] = record;
            rwd_urgent[h].push_back(record);
            snoops[h][index].conflict_tag = record.tag;
            snoops[h][index].state = SNOOP_WAIT_ACK;
            conflicts_sent[h]++;
            if (conflicts_open(h) > conflicts_open_most[h])
              conflicts_open_most[h] = conflicts_open(h);
          end else
            snoops[h][index].state = SNOOP_WAIT_TIME;
          snoop = snoops[h][index];
        end
        if (snoop.state == SNOOP_WAIT_TIME && cycle >= snoop.arrival + round_trip[h] + snoop.spread) begin
          decide(h, index);
          snoop = snoops[h][index];
        end
        if (snoop.state == SNOOP_QUEUED) begin
          birsp_t answer;
          answer.opcode = snoop.answer;
          answer.bitag = snoop.bitag;
          answer.line = snoop.line;
          answer.arrival = snoop.arrival;
          answer.position = snoop.position;
          answer.keep = snoop.answer == BIRSP_S ? C_S : C_I;
          birsp_queue[h].push_back(answer);
          snoops[h].delete(index);
          continue;
        end
        index++;
      end
    endfunction

    // The BIRsp being presented leaves the queue, so the next one is at the front.
    static birsp_t birsp_on_wire [HOSTS];
    static bit birsp_busy [HOSTS] = '{default: 0};

    static function automatic logic [3:0] birsp_front_opcode(int h);
      return birsp_queue[h][0].opcode;
    endfunction

    static function automatic logic [11:0] birsp_front_bitag(int h);
      return birsp_queue[h][0].bitag;
    endfunction

    static function automatic void birsp_presented(int h);
      birsp_on_wire[h] = birsp_queue[h].pop_front();
      birsp_busy[h] = 1;
    endfunction

    static function automatic void birsp_taken(int h);
      birsp_busy[h] = 0;
      on_birsp_sent(h, birsp_on_wire[h]);
    endfunction

    // A BIRsp that answers no BISnp
    static function automatic void stray_birsp(int h, logic [11:0] bitag);
      birsp_t answer;
      answer = '0;
      answer.opcode = BIRSP_I;
      answer.bitag = bitag;
      answer.line = NO_LINE;
      answer.position = -1;
      birsp_queue[h].push_back(answer);
    endfunction

    static function automatic void on_birsp_sent(int h, birsp_t answer);
      event_note($sformatf("host %0d BIRsp opcode %0d bitag %0d line %h", h, answer.opcode, answer.bitag, answer.line));
      if (answer.position < 0)
        return;
        if (answer.keep < view_of(h, answer.line))
        set_view(h, answer.line, answer.keep);
      snoop_head[h][answer.line]++;
      bisnp_count++;
      round_trip_sum += cycle - answer.arrival;
      if (release_watch && !snoop_open_for_line(answer.line))
        release_due[answer.line] = cycle;
    endfunction

    // CORE RESET
    // Every outstanding request is lost: a write may or may not have landed, and
    // a modified line that was never written back is gone.
    static function automatic void lose_everything();
      for (int h = 0; h < HOSTS; h++) begin
        foreach (outstanding[h][tag]) begin
          op_t record;
          record = outstanding[h][tag];
          if (record.op == OP_WRITE && record.mapped)
            write_end(record.line, record.version, cycle, 0);
          if (record.op inside {OP_WB_INV, OP_WB_SHARED})
            write_end(record.line, record.version, record.start, 0);
        end
        foreach (cache_state[h][line])
          if (cache_state[h][line] == C_M) begin
            bit written_back;
            written_back = 0;
            foreach (outstanding[h][tag])
              if (outstanding[h][tag].line == line && outstanding[h][tag].op inside {OP_WB_INV, OP_WB_SHARED})
                written_back = 1;
            if (!written_back)
              write_forget(line, cache_version[h][line]);
          end
        outstanding[h].delete();
        req_queue[h].delete();
        rwd_queue[h].delete();
        rwd_urgent[h].delete();
        snoops[h].delete();
        birsp_queue[h].delete();
        birsp_busy[h] = 0;
        busy[h].delete();
        cache_state[h].delete();
        cache_version[h].delete();
        view[h].delete();
        view_since[h].delete();
        last_drop[h].delete();
        snoop_head[h].delete();
        snoop_tail[h].delete();
        media_error_tag[h].delete();
        open_writes[h] = 0;
        open_reqs[h] = 0;
        unmapped_open[h] = 0;
      end
    endfunction

    // MEDIA HOOKS
    static function automatic void on_media_request(int channel, logic write, logic [29:0] addr, logic [18:0] tag,
                                             logic [511:0] data);
      int source;
      logic [30:0] place;
      place = {channel[0], addr};
      source = tag[18:16];
      if (source > COPY_ID) begin
        check_fail($sformatf("media %0d request with source %0d", channel, source));
        return;
      end
      if (source < HOSTS) begin
        if (!outstanding[source].exists(tag[15:0])) begin
          check_fail($sformatf("media %0d request for host %0d tag %h that has nothing outstanding",
                               channel, source, tag[15:0]));
          return;
        end
        begin
          op_t record;
          record = outstanding[source][tag[15:0]];
          if (!record.mapped || record.op == OP_CONFLICT || record.op == OP_CLEAN_EVICT)
            check_fail($sformatf("media %0d access for host %0d op %0d that must not reach a channel",
                                 channel, source, record.op));
          else if (write != !is_read(record.op))
            check_fail($sformatf("media %0d write %0d for host %0d op %0d", channel, write, source, record.op));
          else if (!placement_ok(record.line, place))
            check_fail($sformatf("media %0d host %0d line %h sent to %h", channel, source, record.line, place));
          else begin
            outstanding[source][tag[15:0]].at_media = cycle;
            release_reached_media(source, record);
          end
          if (write && data != line_data(record.version, record.line))
            check_fail($sformatf("media %0d host %0d line %h written with other data (version %0d name %h)",
                                 channel, source, record.line, data[31:0], data[62:32]));
        end
      end else begin
        if (write) begin
          copy_writes++;
          copy_write_cycle.push_back(cycle);
        end
        if (!move_active)
          check_fail($sformatf("copy engine access to media %0d line %h with no move", channel, addr));
        else if (write && (!data_valid(data) || !in_region(data[62:32]) || place != (region_moved ? data[62:32] : dst_place(data[62:32]))))
          check_fail($sformatf("copy engine wrote line %h with data of %h", place, data[62:32]));
      end
    endfunction

    static function automatic void on_media_first_beat(logic [18:0] tag);
      if (latency_measure && tag[18:16] < HOSTS && outstanding[tag[18:16]].exists(tag[15:0])) begin
        longint accepted;
        accepted = outstanding[tag[18:16]][tag[15:0]].accepted;
        if (accepted >= 0 && cycle - accepted > latency_worst)
          latency_worst = cycle - accepted;
      end
    endfunction

    static function automatic void on_media_error(int channel, logic [18:0] tag, logic write);
      media_errors_sent++;
      if (!write && tag[18:16] < HOSTS)
        media_error_tag[tag[18:16]][tag[15:0]] = 1;
    endfunction


    // WRITE STREAMS
    // Distinct lines for one host, alternating channels
    static bit stream_on [HOSTS] = '{default: 0};
    static int stream_next [HOSTS] = '{default: 0};

    static function automatic logic [30:0] stream_line(int h, int index);
      return slot_line(index % 2 == 0 ? 1 : 2, 22'h100000 + h * 22'h040000 + index / 2);
    endfunction

    static function automatic void stream_step(int h);
      if (!stream_on[h])
        return;
      while (can_issue(h, OP_WRITE, stream_line(h, stream_next[h]))) begin
        void'(issue(h, OP_WRITE, stream_line(h, stream_next[h])));
        stream_next[h]++;
      end
    endfunction

    // STEPS IN CORE CYCLES
    static event tick;                     // every rising edge of core_clk
    static longint stuck_limit = 30000;
    static bit generate_on [HOSTS] = '{default: 0};

    static task automatic wait_cycles(int count);
      repeat (count) @(tick);
    endtask

    static task automatic send(int h, op_e op, logic [30:0] line, output logic [15:0] tag);
      longint since;
      since = cycle;
      while (!can_issue(h, op, line)) begin
        @(tick);
        if (cycle - since > stuck_limit) begin
          check_fail($sformatf("host %0d could not send op %0d for line %h (state %0d)", h, op, line, state_of(h, line)));
          tag = 0;
          return;
        end
      end
      tag = issue(h, op, line);
    endtask

    static task automatic wait_done(int h, logic [15:0] tag);
      longint since;
      since = cycle;
      while (!done(h, tag)) begin
        @(tick);
        if (cycle - since > stuck_limit) begin
          check_fail($sformatf("host %0d tag %h never completed", h, tag));
          return;
        end
      end
    endtask

    static task automatic access(int h, op_e op, logic [30:0] line);
      logic [15:0] tag;
      send(h, op, line, tag);
      wait_done(h, tag);
    endtask

    static task automatic own_line(int h, logic [30:0] line, bit dirty);
      if (state_of(h, line) == C_I)
        access(h, OP_RD_OWN, line);
      if (dirty)
        modify(h, line);
    endtask

    static function automatic bit all_idle();
      for (int h = 0; h < HOSTS; h++)
        if (!host_idle(h) || req_queue[h].size() != 0 || rwd_queue[h].size() != 0)
          return 0;
      return 1;
    endfunction

    static function automatic void dump_outstanding();
      for (int h = 0; h < HOSTS; h++) begin
        foreach (outstanding[h][tag])
          $display("  host %0d tag %h op %0d line %h since %0d accepted %0d", h, tag, outstanding[h][tag].op,
                   outstanding[h][tag].line, outstanding[h][tag].start, outstanding[h][tag].accepted);
        foreach (snoops[h][i])
          $display("  host %0d snoop line %h opcode %0d state %0d since %0d", h, snoops[h][i].line,
                   snoops[h][i].opcode, snoops[h][i].state, snoops[h][i].arrival);
      end
    endfunction

    static task automatic quiesce();
      longint since;
      for (int h = 0; h < HOSTS; h++)
        generate_on[h] = 0;
      since = cycle;
      while (!all_idle()) begin
        @(tick);
        if (cycle - since > stuck_limit) begin
          check_fail("hosts never became idle");
          dump_outstanding();
          return;
        end
      end
      wait_cycles(4);
    endtask

    // Every host gives up every line it holds.
    static task automatic drop_all();
      for (int h = 0; h < HOSTS; h++) begin
        logic [30:0] lines [$];
        foreach (cache_state[h][line])
          if (cache_state[h][line] != C_I)
            lines.push_back(line);
        foreach (lines[i]) begin
          logic [15:0] tag;
          case (state_of(h, lines[i]))
            C_M: send(h, OP_WB_INV, lines[i], tag);
            C_S, C_E: send(h, OP_CLEAN_EVICT, lines[i], tag);
            default: ;
          endcase
        end
      end
      quiesce();
    endtask

    // Final sweep: every line written in the run is read back, each by a host
    // that maps it, in turn.
    static task automatic sweep();
      logic [30:0] lines [$];
      int count;
      int h;
      drop_all();
      foreach (writes[line])
        lines.push_back(line);
      count = 0;
      h = 0;
      foreach (lines[i]) begin
        logic [15:0] tag;
        do
          h = (h + 1) % HOSTS;
        while (!host_can_map(h, lines[i]));
        send(h, OP_RD_CUR, lines[i], tag);
        count++;
      end
      quiesce();
      note($sformatf("sweep read %0d lines", count));
    endtask

    // APB COMMANDS
    // The APB model takes commands in order; results are kept by command number.
    static apb_command_t apb_queue [$];
    static int apb_issued = 0;
    static int apb_finished = 0;
    static logic [31:0] apb_result_data [int];
    static bit apb_result_error [int];

    static task automatic apb_transfer(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strobe,
                                       output logic [31:0] rdata, output bit error);
      apb_command_t command;
      int number;
      longint since;
      command = '{write: write, addr: addr, data: data, strobe: strobe};
      number = apb_issued;
      apb_issued++;
      apb_queue.push_back(command);
      since = cycle;
      while (apb_finished <= number) begin
        @(tick);
        if (cycle - since > stuck_limit) begin
          check_fail($sformatf("APB command %0d to %h never finished", number, addr));
          break;
        end
      end
      rdata = '0;
      error = 1'b1;
      if (apb_result_data.exists(number)) begin
        rdata = apb_result_data[number];
        error = apb_result_error[number];
      end
      apb_result_data.delete(number);
      apb_result_error.delete(number);
    endtask

    static task automatic reg_write(logic [11:0] addr, logic [31:0] data);
      logic [31:0] ignored;
      bit error;
      apb_transfer(1, addr, data, 4'hf, ignored, error);
      if (error)
        check_fail($sformatf("APB write to %h ended with PSLVERR", addr));
    endtask

    static task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
      bit error;
      apb_transfer(0, addr, 0, 0, data, error);
      if (error)
        check_fail($sformatf("APB read of %h ended with PSLVERR", addr));
    endtask

    static task automatic reg_expect(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string what);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) != (value & mask))
        check_fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
    endtask

  endclass

endpackage
