// =============================================================================
// tb_rxdec_merge.sv : unit testbench for commit, packing and egress
// =============================================================================

module tb_rxdec_merge;

  localparam int PACKETS = 300;

  logic         clk;
  logic         rst_n;

  logic         head_ready;
  logic [1:0]   head_lane;
  logic         head_slot;
  logic [7:0]   head_flow;
  logic         head_protocol;
  logic [3:0]   head_status;
  logic [5:0]   head_hlen;
  logic [63:0]  head_pn;
  logic [1:0]   head_keyphase;
  logic [10:0]  head_payload_bytes;
  logic         head_trunc;
  logic [2:0]   head_cipher_offset;
  logic         head_verdict_ok;
  logic         head_pop;
  logic         record_done;
  logic [1:0]   record_lane;
  logic         record_slot;
  logic         record_sent;
  logic         commit_req;
  logic [7:0]   commit_flow;
  logic [63:0]  commit_pn;
  logic         commit_done;
  logic         commit_ok;
  logic [3:0]   tx_cmd_valid;
  logic         tx_cmd_slot;
  logic         tx_cmd_full;
  logic [3:0]   tx_credit;
  logic [3:0]   tx_valid;
  logic [4:0]   tx_count [4];
  logic [3:0]   tx_last;
  logic [127:0] tx_data  [4];
  logic         out_tvalid;
  logic         out_tready;
  logic [127:0] out_tdata;
  logic [15:0]  out_tkeep;
  logic         out_tlast;
  logic [11:0]  out_tuser;
  logic [31:0]  cnt_ok;
  logic [31:0]  cnt_tag;
  logic [31:0]  cnt_replay;
  logic [31:0]  cnt_header;
  logic [31:0]  cnt_flow;

  int errors;
  int checks;

  rxdec_merge u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .check_rst_n        (rst_n),
    .port_rst_n         (rst_n),
    .head_ready         (head_ready),
    .head_lane          (head_lane),
    .head_slot          (head_slot),
    .head_flow          (head_flow),
    .head_protocol      (head_protocol),
    .head_status        (head_status),
    .head_hlen          (head_hlen),
    .head_pn            (head_pn),
    .head_keyphase      (head_keyphase),
    .head_payload_bytes (head_payload_bytes),
    .head_trunc         (head_trunc),
    .head_cipher_offset (head_cipher_offset),
    .head_verdict_ok    (head_verdict_ok),
    .head_pop           (head_pop),
    .record_done        (record_done),
    .record_lane        (record_lane),
    .record_slot        (record_slot),
    .record_sent        (record_sent),
    .commit_req         (commit_req),
    .commit_flow        (commit_flow),
    .commit_pn          (commit_pn),
    .commit_done        (commit_done),
    .commit_ok          (commit_ok),
    .tx_cmd_valid       (tx_cmd_valid),
    .tx_cmd_slot        (tx_cmd_slot),
    .tx_cmd_full        (tx_cmd_full),
    .tx_credit          (tx_credit),
    .tx_valid           (tx_valid),
    .tx_count           (tx_count),
    .tx_last            (tx_last),
    .tx_data            (tx_data),
    .out_tvalid         (out_tvalid),
    .out_tready         (out_tready),
    .out_tdata          (out_tdata),
    .out_tkeep          (out_tkeep),
    .out_tlast          (out_tlast),
    .out_tuser          (out_tuser),
    .cnt_ok             (cnt_ok),
    .cnt_tag            (cnt_tag),
    .cnt_replay         (cnt_replay),
    .cnt_header         (cnt_header),
    .cnt_flow           (cnt_flow)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // -----------------------------------------------------------------------------
  // Packet list
  // -----------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0]  lane;
    logic        slot;
    logic [7:0]  flow;
    logic        protocol;
    logic [3:0]  status;
    logic [5:0]  hlen;
    logic [63:0] pn;
    logic [1:0]  keyphase;
    logic [10:0] payload_bytes;
    logic        trunc;
    logic [2:0]  offset;
    logic        verdict_ok;
    logic        commit_ok;
    logic [3:0]  final_status;
    logic [10:0] plain_bytes;
  } packet_t;

  packet_t packets [PACKETS];

  // xorshift32, so both simulators draw the same sequence
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction
  int      expected_count [5];
  int      stall_percent;

  function automatic logic [7:0] header_byte(input int packet, input int index);
    return 8'(packet * 7 + index + 8'h30);
  endfunction

  function automatic logic [7:0] plain_byte(input int packet, input int index);
    return 8'(packet * 13 + index * 3 + 8'h81);
  endfunction

  task automatic make_packets();
    for (int p = 0; p < PACKETS; p++) begin
      packet_t pk;
      int      kind;
      int      plain;
      pk.lane       = 2'(p % 4);
      pk.slot       = 1'((p / 4) % 2);
      pk.flow       = 8'(random_word() % 256);
      pk.protocol   = 1'(random_word() % 2);
      pk.pn         = {random_word(), random_word()};
      pk.keyphase   = 2'(random_word() % 4);
      pk.offset     = pk.protocol ? 3'd0 : 3'(1 + random_word() % 4);
      pk.hlen       = 6'(1 + random_word() % 32);
      plain         = (p % 17 == 3) ? 0 : int'(random_word() % 200);
      pk.payload_bytes = 11'(plain + int'(pk.offset) + 16);
      pk.status     = 4'd0;
      pk.trunc      = 1'b0;
      pk.verdict_ok = 1'b1;
      pk.commit_ok  = 1'b1;
      kind = int'(random_word() % 11);
      case (kind)
        0 : begin pk.status = 4'd4; pk.hlen = 6'd0; pk.verdict_ok = 1'b0; pk.pn = '0; end
        1 : begin pk.status = 4'd3; pk.hlen = 6'd0; pk.verdict_ok = 1'b0; pk.pn = '0; end
        2 : begin pk.status = 4'd3; pk.verdict_ok = 1'b0; end
        3 : begin pk.status = 4'd2; pk.verdict_ok = 1'b0; end
        4 : pk.verdict_ok = 1'b0;
        5 : pk.commit_ok = 1'b0;
        6 : pk.trunc = 1'b1;
        7 : begin pk.status = 4'd2; pk.trunc = 1'b1; pk.verdict_ok = 1'b0; end
        default : ;
      endcase
      // A length overrun gives HEADER even when its number was refused
      if (pk.status == 4'd4) begin
        pk.final_status = pk.status;
      end else if (pk.trunc) begin
        pk.final_status = 4'd3;
      end else if (pk.status != 4'd0) begin
        pk.final_status = pk.status;
      end else if (!pk.verdict_ok) begin
        pk.final_status = 4'd1;
      end else if (!pk.commit_ok) begin
        pk.final_status = 4'd2;
      end else begin
        pk.final_status = 4'd0;
      end
      pk.plain_bytes = pk.final_status == 4'd0 ? 11'(plain) : 11'd0;
      packets[p] = pk;
    end
  endtask

  // -----------------------------------------------------------------------------
  // Order queue stand-in
  // -----------------------------------------------------------------------------

  int head_index;
  int head_delay;

  // Head fields change only at the falling edge, away from the DUT's edge
  always @(negedge clk) begin
    packet_t pk;
    pk                 = packets[head_index < PACKETS ? head_index : 0];
    head_ready         = rst_n && head_index < PACKETS && head_delay == 0;
    head_lane          = pk.lane;
    head_slot          = pk.slot;
    head_flow          = pk.flow;
    head_protocol      = pk.protocol;
    head_status        = pk.status;
    head_hlen          = pk.hlen;
    head_pn            = pk.pn;
    head_keyphase      = pk.keyphase;
    head_payload_bytes = pk.payload_bytes;
    head_trunc         = pk.trunc;
    head_cipher_offset = pk.offset;
    head_verdict_ok    = pk.verdict_ok;
  end

  // As in the dispatch, head_ready rises only after the head fields have
  // stood for a cycle, so it stays low in the first cycle after reset
  always @(posedge clk) begin
    if (!rst_n) begin
      head_index <= 0;
      head_delay <= 1;
    end else if (head_pop) begin
      head_index <= head_index + 1;
      head_delay <= (random_word() % 3 == 0) ? int'(random_word() % 6) : 0;
    end else if (head_delay != 0) begin
      head_delay <= head_delay - 1;
    end
  end

  // -----------------------------------------------------------------------------
  // Replay commit stand-in
  // -----------------------------------------------------------------------------

  int commit_wait;
  int commit_index;
  int commits_seen;
  packet_t commit_packet;

  always @(posedge clk) begin
    if (!rst_n) begin
      commit_done  <= 1'b0;
      commit_ok    <= 1'b0;
      commit_wait  <= -1;
      commits_seen <= 0;
    end else begin
      commit_done <= 1'b0;
      if (commit_req && commit_wait < 0 && !commit_done) begin
        commit_wait <= 2 + int'(random_word() % 5);
        commit_index = head_index - 1;
        commit_packet = packets[commit_index];
        checks++;
        if (!(commit_flow == commit_packet.flow && commit_pn == commit_packet.pn)) begin
          errors++;
          $display("FAIL commit fields for packet %0d", commit_index);
        end
      end else if (commit_wait > 0) begin
        commit_wait <= commit_wait - 1;
      end else if (commit_wait == 0) begin
        commit_done  <= 1'b1;
        commit_packet = packets[head_index - 1];
        commit_ok    <= commit_packet.commit_ok;
        commit_wait  <= -1;
        commits_seen <= commits_seen + 1;
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Lane stand-ins
  // -----------------------------------------------------------------------------

  // Each lane sends its record beats one credit at a time, with random gaps,
  // and puts junk past the valid bytes to test the masking.
  int lane_packet  [4];
  int lane_beat    [4];
  int lane_beats   [4];
  int lane_credits [4];

  function automatic int beats_of(input int p);
    packet_t pk;
    pk = packets[p];
    return (int'(pk.hlen) + 15) / 16 + (int'(pk.plain_bytes) + 15) / 16;
  endfunction

  task automatic make_beat(input int p, input int beat, output logic [127:0] data, output logic [4:0] count);
    int header_beats;
    int first;
    int bytes;
    packet_t pk;
    pk = packets[p];
    header_beats = (int'(pk.hlen) + 15) / 16;
    data = {random_word(), random_word(), random_word(), random_word()};
    if (beat < header_beats) begin
      first = 16 * beat;
      bytes = int'(pk.hlen) - first;
      bytes = bytes > 16 ? 16 : bytes;
      for (int b = 0; b < bytes; b++) data[8*b +: 8] = header_byte(p, first + b);
    end else begin
      first = 16 * (beat - header_beats);
      bytes = int'(pk.plain_bytes) - first;
      bytes = bytes > 16 ? 16 : bytes;
      for (int b = 0; b < bytes; b++) data[8*b +: 8] = plain_byte(p, first + b);
    end
    count = 5'(bytes);
  endtask

  generate
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      always @(posedge clk) begin
        if (!rst_n) begin
          tx_valid[lane]     <= 1'b0;
          tx_last[lane]      <= 1'b0;
          tx_count[lane]     <= '0;
          tx_data[lane]      <= '0;
          lane_packet[lane]  = -1;
          lane_beat[lane]    = 0;
          lane_beats[lane]   = 0;
          lane_credits[lane] = 0;
        end else begin
          logic [127:0] data;
          logic [4:0]   count;
          packet_t      pk;
          tx_valid[lane] <= 1'b0;
          if (tx_credit[lane]) lane_credits[lane] = lane_credits[lane] + 1;
          if (tx_cmd_valid[lane]) begin
            lane_packet[lane] = head_index - 1;
            lane_beat[lane]   = 0;
            lane_beats[lane]  = beats_of(head_index - 1);
            pk = packets[head_index - 1];
            checks++;
            if (tx_cmd_slot != pk.slot || tx_cmd_full != (pk.final_status == 4'd0)) begin
              errors++;
              $display("FAIL tx command of packet %0d", head_index - 1);
            end
          end
          if (lane_packet[lane] >= 0 && lane_beat[lane] < lane_beats[lane] && lane_credits[lane] > 0
              && int'(random_word() % 100) >= stall_percent) begin
            make_beat(lane_packet[lane], lane_beat[lane], data, count);
            tx_valid[lane]     <= 1'b1;
            tx_data[lane]      <= data;
            tx_count[lane]     <= count;
            tx_last[lane]      <= lane_beat[lane] == lane_beats[lane] - 1;
            lane_beat[lane]    = lane_beat[lane] + 1;
            lane_credits[lane] = lane_credits[lane] - 1;
          end
        end
      end
    end
  endgenerate

  // -----------------------------------------------------------------------------
  // Egress check
  // -----------------------------------------------------------------------------

  int          record_index;
  int          record_byte;
  logic [7:0]  record_bytes [$];
  int          ready_percent;
  int          records_seen;
  int          done_seen;
  packet_t     done_packet;

  task automatic expected_record(input int p);
    logic [127:0] meta;
    packet_t      pk;
    pk = packets[p];
    meta = '0;
    meta[63:0]    = pk.pn;
    meta[69:64]   = pk.hlen;
    meta[90:80]   = pk.plain_bytes;
    // A FLOW record carries no protocol or key phase
    meta[96]      = pk.final_status == 4'd4 ? 1'b0 : pk.protocol;
    meta[98:97]   = pk.final_status == 4'd4 ? 2'b00 : pk.keyphase;
    meta[103:100] = pk.final_status;
    meta[111:104] = pk.flow;
    record_bytes.delete();
    for (int b = 0; b < 16; b++) record_bytes.push_back(meta[8*b +: 8]);
    for (int b = 0; b < int'(pk.hlen); b++) record_bytes.push_back(header_byte(p, b));
    for (int b = 0; b < int'(pk.plain_bytes); b++) record_bytes.push_back(plain_byte(p, b));
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      out_tready   <= 1'b0;
      record_index = 0;
      record_byte  = 0;
      records_seen = 0;
    end else begin
      if (out_tvalid && out_tready) begin
        int bytes;
        packet_t pk;
        pk = packets[record_index];
        if (record_byte == 0) expected_record(record_index);
        bytes = 0;
        for (int b = 0; b < 16; b++) if (out_tkeep[b]) bytes++;
        checks++;
        if (out_tkeep != 16'((32'd1 << bytes) - 1) || bytes == 0) begin
          errors++;
          $display("FAIL record %0d: tkeep %h not contiguous", record_index, out_tkeep);
        end
        if (out_tuser != {pk.final_status, pk.flow}) begin
          errors++;
          $display("FAIL record %0d: tuser %h", record_index, out_tuser);
        end
        if (!out_tlast && bytes != 16) begin
          errors++;
          $display("FAIL record %0d: short beat inside the record", record_index);
        end
        for (int b = 0; b < bytes; b++) begin
          if (record_byte + b >= record_bytes.size()) begin
            errors++;
            $display("FAIL record %0d: too long", record_index);
            break;
          end
          if (out_tdata[8*b +: 8] !== record_bytes[record_byte + b]) begin
            errors++;
            $display("FAIL record %0d byte %0d: got %h, expected %h", record_index, record_byte + b,
                     out_tdata[8*b +: 8], record_bytes[record_byte + b]);
            break;
          end
        end
        record_byte = record_byte + bytes;
        if (out_tlast) begin
          if (record_byte != record_bytes.size()) begin
            errors++;
            $display("FAIL record %0d: %0d bytes, expected %0d", record_index, record_byte, record_bytes.size());
          end
          record_index++;
          record_byte = 0;
          records_seen++;
        end
      end
      out_tready <= int'(random_word() % 100) < ready_percent;
    end
  end

  // Every stalled beat must hold its fields
  logic         held_valid;
  logic [127:0] held_data;
  logic [15:0]  held_keep;
  logic         held_last;
  logic [11:0]  held_user;

  always @(posedge clk) begin
    if (rst_n && held_valid) begin
      checks++;
      if (!out_tvalid || out_tdata != held_data || out_tkeep != held_keep || out_tlast != held_last
          || out_tuser != held_user) begin
        errors++;
        $display("FAIL egress beat changed while stalled at %0t", $time);
      end
    end
    held_valid <= rst_n && out_tvalid && !out_tready;
    held_data  <= out_tdata;
    held_keep  <= out_tkeep;
    held_last  <= out_tlast;
    held_user  <= out_tuser;
  end

  // record_sent follows each record's last beat by one cycle
  int   sent_seen;
  logic last_taken;

  always @(posedge clk) begin
    if (!rst_n) begin
      sent_seen  <= 0;
      last_taken <= 1'b0;
    end else begin
      checks++;
      if (record_sent !== last_taken) begin
        errors++;
        $display("FAIL record_sent %b after last beat taken %b at %0t", record_sent, last_taken, $time);
      end
      if (record_sent) sent_seen <= sent_seen + 1;
      last_taken <= out_tvalid && out_tready && out_tlast;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= 0;
    end else if (record_done) begin
      done_packet = packets[done_seen];
      checks++;
      if (record_lane != done_packet.lane || record_slot != done_packet.slot) begin
        errors++;
        $display("FAIL record_done %0d for lane %0d slot %0d", done_seen, record_lane, record_slot);
      end
      done_seen <= done_seen + 1;
    end
  end

  // -----------------------------------------------------------------------------
  // Runs
  // -----------------------------------------------------------------------------

  task automatic run(input int stall, input int ready, input int run_seed);
    int cycles;
    random_state  = 32'h9E37_79B9 * 32'(run_seed);
    stall_percent = stall;
    ready_percent = ready;
    make_packets();
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    cycles = 0;
    while (records_seen < PACKETS && cycles < 200000) begin
      @(negedge clk);
      cycles++;
    end
    repeat (20) @(negedge clk);
    for (int s = 0; s < 5; s++) expected_count[s] = 0;
    for (int p = 0; p < PACKETS; p++) begin
      packet_t pk;
      pk = packets[p];
      expected_count[int'(pk.final_status)]++;
    end
    $display("run stall %0d%% ready %0d%%: %0d records in %0d cycles", stall, ready, records_seen, cycles);
    check_value("records", records_seen, PACKETS);
    check_value("record_done pulses", done_seen, PACKETS);
    check_value("record_sent pulses", sent_seen, PACKETS);
    check_value("cnt_ok", int'(cnt_ok), expected_count[0]);
    check_value("cnt_tag", int'(cnt_tag), expected_count[1]);
    check_value("cnt_replay", int'(cnt_replay), expected_count[2]);
    check_value("cnt_header", int'(cnt_header), expected_count[3]);
    check_value("cnt_flow", int'(cnt_flow), expected_count[4]);
  endtask

  task automatic check_value(input string what, input int got, input int want);
    checks++;
    if (got != want) begin
      errors++;
      $display("FAIL %s: %0d, expected %0d", what, got, want);
    end
  endtask

  initial begin
    errors = 0;
    checks = 0;
    rst_n  = 1'b0;
    run(0, 100, 1);
    run(30, 100, 2);
    run(0, 40, 3);
    run(50, 70, 4);
    $display("tb_rxdec_merge: %0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
