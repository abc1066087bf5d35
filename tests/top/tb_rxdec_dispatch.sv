// =============================================================================
// tb_rxdec_dispatch.sv : unit testbench for lane choice and order queue
// =============================================================================

module tb_rxdec_dispatch;

  localparam int PACKETS = 400;

  logic         clk;
  logic         rst_n;
  logic         check_rst_n;

  logic         alloc_req;
  logic [7:0]   alloc_flow;
  logic         alloc_valid_seen;
  logic         alloc_protocol;
  logic         alloc_grant;
  logic [1:0]   alloc_lane;
  logic         alloc_slot;
  logic         pay_valid;
  logic [127:0] pay_data;
  logic [4:0]   pay_count;
  logic         pay_last;
  logic [1:0]   pay_lane;
  logic         pay_slot;
  logic         pay_ready;
  logic         desc_valid;
  logic [1:0]   desc_lane;
  logic         desc_slot;
  logic [2:0]   desc_index;
  logic [127:0] desc_data;
  logic         hdr_valid;
  logic [1:0]   hdr_lane;
  logic         hdr_slot;
  logic [3:0]   hdr_status;
  logic [5:0]   hdr_hlen;
  logic [63:0]  hdr_pn;
  logic [1:0]   hdr_keyphase;
  logic         end_valid;
  logic [1:0]   end_lane;
  logic         end_slot;
  logic [10:0]  end_payload_bytes;
  logic         end_trunc;
  logic [7:0]   inst_query_flow;
  logic         inst_pending;
  logic [3:0]   rx_valid;
  logic         rx_kind;
  logic         rx_slot;
  logic [2:0]   rx_index;
  logic         rx_last;
  logic [4:0]   rx_count;
  logic [127:0] rx_data;
  logic [3:0]   rx_credit;
  logic [3:0]   verdict_valid;
  logic [3:0]   verdict_slot;
  logic [3:0]   verdict_ok;
  logic [3:0]   lane_clock_enable;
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

  int errors;
  int checks;

  assign check_rst_n = rst_n;

  rxdec_dispatch u_dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // xorshift32, so both simulators draw the same sequence
  logic [31:0] random_state;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % limit;
  endfunction

  task automatic check(input string what, input logic [127:0] got, input logic [127:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors < 20) $display("FAIL %s: got %h, expected %h (time %0t)", what, got, want, $time);
    end
  endtask

  // -----------------------------------------------------------------------------
  // Packet list
  // -----------------------------------------------------------------------------

  logic [7:0]  pk_flow       [PACKETS];
  logic        pk_valid_seen [PACKETS];
  logic        pk_protocol   [PACKETS];
  logic [3:0]  pk_status     [PACKETS];
  logic [5:0]  pk_hlen       [PACKETS];
  logic [63:0] pk_pn         [PACKETS];
  logic [1:0]  pk_keyphase   [PACKETS];
  logic [2:0]  pk_offset     [PACKETS];
  logic [10:0] pk_bytes      [PACKETS];
  logic        pk_trunc      [PACKETS];
  logic        pk_verdict    [PACKETS];
  int          pk_lane       [PACKETS];
  int          pk_slot       [PACKETS];

  task automatic make_packets();
    for (int p = 0; p < PACKETS; p++) begin
      pk_flow[p]       = 8'(random_below(6));
      pk_valid_seen[p] = random_below(4) != 0;
      pk_protocol[p]   = 1'(random_below(2));
      pk_status[p]     = random_below(5) == 0 ? 4'd3 : 4'd0;
      pk_hlen[p]       = 6'(random_below(33));
      pk_pn[p]         = {32'(random_below(32'hFFFF_FFFF)), 32'(p)};
      pk_keyphase[p]   = 2'(random_below(4));
      pk_offset[p]     = 3'(random_below(5));
      pk_bytes[p]      = 11'(1 + random_below(p % 9 == 0 ? 300 : 60));
      pk_trunc[p]      = random_below(8) == 0;
      pk_verdict[p]    = random_below(3) != 0;
      pk_lane[p]       = -1;
      pk_slot[p]       = -1;
    end
  endtask

  function automatic logic [127:0] payload_word(input int p, input int beat);
    return {32'(p), 32'(beat), 32'hC0DE_0000 | 32'(beat), 32'(p * 5 + beat)};
  endfunction

  function automatic logic [127:0] descriptor_word(input int p, input int index);
    logic [127:0] word;
    word = {32'(p), 32'(index), 32'hD0D0_0000, 32'(p ^ index)};
    if (index == 6) begin
      word[63:0]  = pk_pn[p];
      word[69:64] = pk_hlen[p];
      word[72:70] = pk_offset[p];
      word[73]    = pk_status[p] == 4'd0;
    end
    return word;
  endfunction

  // -----------------------------------------------------------------------------
  // Reference state
  // -----------------------------------------------------------------------------

  logic [7:0] model_busy;
  int         model_last_lane;
  int         slot_packet [8];
  int         grant_order [$];
  int         pop_next;
  int         lane_idle_cycles [4];

  // Credits the lane stand-in still owes, and when each is due
  int         credit_due [4][16];
  int         credit_owed [4];
  int         rx_beats_seen [8];
  int         rx_words_seen [8];
  logic       lane_payload_done [8];
  int         verdict_due [8];
  int         done_due [$];
  int         cycle;
  int         pending_free;
  int         recent_free;

  // Records between record_done and record_sent, as the merge holds them
  localparam int EGRESS_HELD = 12;

  logic [7:0] egress_flow [$];
  logic       egress_seen [$];
  int         egress_done [$];
  int         egress_sent [$];
  int         egress_due  [$];
  int         egress_unsent;
  logic [7:0] query_before;
  logic [7:0] query_two_before;
  logic       slot_want_before;

  // -----------------------------------------------------------------------------
  // Parser stand-in
  // -----------------------------------------------------------------------------

  int next_packet;
  int pay_packet;
  int pay_beat;
  int pay_beats;
  int desc_queue_packet [$];
  int desc_queue_index  [$];
  int desc_queue_time   [$];
  int end_queue_packet  [$];
  int end_queue_time    [$];
  int gap_percent;

  function automatic int beats_of(input int p);
    return (int'(pk_bytes[p]) + 15) / 16;
  endfunction

  // -----------------------------------------------------------------------------
  // Cycle loop
  // -----------------------------------------------------------------------------

  task automatic drive_idle();
    alloc_req       = 1'b0;
    pay_valid       = 1'b0;
    desc_valid      = 1'b0;
    hdr_valid       = 1'b0;
    end_valid       = 1'b0;
    rx_credit       = '0;
    verdict_valid   = '0;
    head_pop        = 1'b0;
    record_done     = 1'b0;
    record_sent     = 1'b0;
  endtask

  task automatic step();
    int p;

    // Everything below looks at the outputs of the edge just passed and
    // drives the inputs for the next one
    @(negedge clk);
    cycle++;
    drive_idle();

    // Grants
    // The lane choice is registered, so it sees a freed slot one cycle late
    if (alloc_grant) begin
      int want_lane;
      int want_slot;
      logic [7:0] busy_seen;
      busy_seen = model_busy;
      if (recent_free >= 0) begin
        busy_seen[recent_free] = 1'b1;
      end
      want_lane = -1;
      for (int step_lane = 1; step_lane <= 4; step_lane++) begin
        int candidate;
        candidate = (model_last_lane + step_lane) % 4;
        if (want_lane < 0 && !(busy_seen[2*candidate] && busy_seen[2*candidate+1])) begin
          want_lane = candidate;
          want_slot = busy_seen[2*candidate] ? 1 : 0;
        end
      end
      check("grant lane", 128'(alloc_lane), 128'(want_lane));
      check("grant slot", 128'(alloc_slot), 128'(want_slot));
    end

    // A slot freed by the last record_done is free only from this edge on
    recent_free = pending_free;
    if (pending_free >= 0) begin
      model_busy[pending_free] = 1'b0;
      pending_free = -1;
    end

    if (alloc_grant) begin
      p = next_packet;
      pk_lane[p] = int'(alloc_lane);
      pk_slot[p] = int'(alloc_slot);
      model_busy[{alloc_lane, alloc_slot}] = 1'b1;
      model_last_lane = int'(alloc_lane);
      slot_packet[{alloc_lane, alloc_slot}] = p;
      rx_beats_seen[{alloc_lane, alloc_slot}] = 0;
      rx_words_seen[{alloc_lane, alloc_slot}] = 0;
      lane_payload_done[{alloc_lane, alloc_slot}] = 1'b0;
      verdict_due[{alloc_lane, alloc_slot}] = -1;
      grant_order.push_back(p);
      pay_packet = p;
      pay_beat   = 0;
      pay_beats  = beats_of(p);
      for (int index = 0; index < 4; index++) begin
        desc_queue_packet.push_back(p);
        desc_queue_index.push_back(index);
        desc_queue_time.push_back(cycle + int'(random_below(8)));
      end
      for (int index = 4; index < 7; index++) begin
        desc_queue_packet.push_back(p);
        desc_queue_index.push_back(index);
        desc_queue_time.push_back(cycle + 10 + int'(random_below(30)));
      end
      end_queue_packet.push_back(p);
      end_queue_time.push_back(cycle + int'(random_below(40)));
      next_packet++;
    end

    // Lane receive side
    for (int lane = 0; lane < 4; lane++) begin
      if (rx_valid[lane]) begin
        int entry;
        check("gate open for rx beat", 128'(lane_clock_enable[lane]), 128'd1);
        entry = 2 * lane + int'(rx_slot);
        p = slot_packet[entry];
        if (rx_kind) begin
          check("descriptor word", rx_data, descriptor_word(p, int'(rx_index)));
          rx_words_seen[entry]++;
        end else begin
          check("payload word", rx_data, payload_word(p, rx_beats_seen[entry]));
          check("payload last", 128'(rx_last), 128'(rx_beats_seen[entry] == beats_of(p) - 1));
          rx_beats_seen[entry]++;
          credit_due[lane][credit_owed[lane]] = cycle + 1 + int'(random_below(6));
          credit_owed[lane]++;
          if (rx_last) lane_payload_done[entry] = 1'b1;
        end
        if (lane_payload_done[entry] && rx_words_seen[entry] == 7 && verdict_due[entry] < 0) begin
          verdict_due[entry] = cycle + 1 + int'(random_below(20));
        end
      end
      checks++;
      if (credit_owed[lane] > 4) begin
        errors++;
        $display("FAIL lane %0d holds %0d beats without credit", lane, credit_owed[lane]);
      end
      if (credit_owed[lane] != 0 && credit_due[lane][0] <= cycle) begin
        for (int i = 1; i < 16; i++) credit_due[lane][i-1] = credit_due[lane][i];
        credit_owed[lane]--;
        rx_credit[lane] = 1'b1;
      end
    end

    // One verdict a lane a cycle
    for (int lane = 0; lane < 4; lane++) begin
      for (int slot = 0; slot < 2; slot++) begin
        int entry;
        entry = 2 * lane + slot;
        if (!verdict_valid[lane] && verdict_due[entry] >= 0 && verdict_due[entry] <= cycle) begin
          verdict_valid[lane] = 1'b1;
          verdict_slot[lane]  = 1'(slot);
          verdict_ok[lane]    = pk_verdict[slot_packet[entry]];
          verdict_due[entry]  = -2;
        end
      end
    end

    // Merge stand-in: pop the head in order, free its slot later
    if (head_ready && random_below(3) == 0) begin
      p = grant_order[pop_next];
      check("head lane", 128'(head_lane), 128'(pk_lane[p]));
      check("head slot", 128'(head_slot), 128'(pk_slot[p]));
      check("head fields", 128'({head_flow, head_protocol, head_status, head_hlen, head_keyphase, head_payload_bytes,
                            head_trunc, head_cipher_offset, head_verdict_ok}),
            128'({pk_flow[p], pk_protocol[p], pk_status[p], pk_hlen[p], pk_keyphase[p], pk_bytes[p],
             pk_trunc[p], pk_offset[p], pk_verdict[p]}));
      check("head number", 128'(head_pn), 128'(pk_pn[p]));
      head_pop = 1'b1;
      pop_next++;
      done_due.push_back(cycle + 1 + int'(random_below(12)));
    end
    if (done_due.size() != 0 && done_due[0] <= cycle && egress_unsent < EGRESS_HELD) begin
      int done_packet;
      int sent_time;
      void'(done_due.pop_front());
      done_packet = grant_order[pop_next - done_due.size() - 1];
      record_done = 1'b1;
      record_lane = 2'(pk_lane[done_packet]);
      record_slot = 1'(pk_slot[done_packet]);
      pending_free = int'({record_lane, record_slot});
      sent_time = cycle + 2 + int'(random_below(random_below(4) == 0 ? 60 : 8));
      if (egress_due.size() != 0 && egress_due[$] >= sent_time) sent_time = egress_due[$] + 1;
      egress_flow.push_back(pk_flow[done_packet]);
      egress_seen.push_back(pk_valid_seen[done_packet]);
      egress_done.push_back(cycle);
      egress_sent.push_back(-1);
      egress_due.push_back(sent_time);
      egress_unsent++;
    end

    // Egress stand-in: each record's last beat leaves in order, at least two
    // cycles after its record_done
    while (egress_sent.size() != 0 && egress_sent[0] >= 0 && egress_sent[0] < cycle - 2) begin
      void'(egress_flow.pop_front());
      void'(egress_seen.pop_front());
      void'(egress_done.pop_front());
      void'(egress_sent.pop_front());
      void'(egress_due.pop_front());
    end
    for (int r = 0; r < egress_sent.size(); r++) begin
      if (egress_sent[r] < 0) begin
        if (egress_due[r] <= cycle) begin
          record_sent    = 1'b1;
          egress_sent[r] = cycle;
          egress_unsent--;
        end
        break;
      end
    end

    // Descriptor words, at most one a cycle, and the header result with word 6
    if (desc_queue_packet.size() != 0 && desc_queue_time[0] <= cycle) begin
      p = desc_queue_packet.pop_front();
      desc_index = 3'(desc_queue_index.pop_front());
      void'(desc_queue_time.pop_front());
      desc_valid = 1'b1;
      desc_lane  = 2'(pk_lane[p]);
      desc_slot  = 1'(pk_slot[p]);
      desc_data  = descriptor_word(p, int'(desc_index));
      if (desc_index == 3'd6) begin
        hdr_valid    = 1'b1;
        hdr_lane     = desc_lane;
        hdr_slot     = desc_slot;
        hdr_status   = pk_status[p];
        hdr_hlen     = pk_hlen[p];
        hdr_pn       = pk_pn[p];
        hdr_keyphase = pk_keyphase[p];
      end
    end
    if (end_queue_packet.size() != 0 && end_queue_time[0] <= cycle) begin
      p = end_queue_packet.pop_front();
      void'(end_queue_time.pop_front());
      end_valid         = 1'b1;
      end_lane          = 2'(pk_lane[p]);
      end_slot          = 1'(pk_slot[p]);
      end_payload_bytes = pk_bytes[p];
      end_trunc         = pk_trunc[p];
    end

    // Payload of the newest packet, then the next request
    if (pay_packet >= 0 && pay_beat < pay_beats && int'(random_below(100)) >= gap_percent) begin
      pay_valid = 1'b1;
      pay_data  = payload_word(pay_packet, pay_beat);
      pay_count = 5'd16;
      pay_last  = pay_beat == pay_beats - 1;
      pay_lane  = 2'(pk_lane[pay_packet]);
      pay_slot  = 1'(pk_slot[pay_packet]);
    end
    if ((pay_packet < 0 || pay_beat >= pay_beats) && next_packet < PACKETS && !alloc_grant) begin
      alloc_req        = 1'b1;
      alloc_flow       = pk_flow[next_packet];
      alloc_valid_seen = pk_valid_seen[next_packet];
      alloc_protocol   = pk_protocol[next_packet];
    end

    // Install query against the reference
    // Both parts are registered against a registered copy of the query, so
    // they answer for the query of two cycles before and the state of the
    // cycle before.
    query_two_before = query_before;
    query_before     = inst_query_flow;
    if (random_below(8) == 0) inst_query_flow = 8'(random_below(6));
    #1;
    begin
      logic want_pending;
      logic slot_want;
      want_pending = slot_want_before;
      slot_want    = 1'b0;
      for (int entry = 0; entry < 8; entry++) begin
        p = slot_packet[entry];
        if (model_busy[entry] && pk_valid_seen[p] && pk_flow[p] == query_before) slot_want = 1'b1;
      end
      for (int r = 0; r < egress_done.size(); r++) begin
        if (egress_done[r] <= cycle - 1 && (egress_sent[r] < 0 || egress_sent[r] >= cycle - 1)
            && egress_seen[r] && egress_flow[r] == query_two_before) begin
          want_pending = 1'b1;
        end
      end
      check("inst_pending", 128'(inst_pending), 128'(want_pending));
      slot_want_before = slot_want;
    end
    if (pay_valid && pay_ready) pay_beat++;

    // Gate enable against the reference busy state
    for (int lane = 0; lane < 4; lane++) begin
      if (model_busy[2*lane] || model_busy[2*lane+1]) begin
        lane_idle_cycles[lane] = 0;
      end else begin
        lane_idle_cycles[lane]++;
      end
      if (lane_idle_cycles[lane] == 0) begin
        check("gate open while busy", 128'(lane_clock_enable[lane]), 128'd1);
      end
      if (lane_idle_cycles[lane] >= 6) begin
        check("gate closed when idle", 128'(lane_clock_enable[lane]), 128'd0);
      end
    end
  endtask

  // -----------------------------------------------------------------------------
  // Runs
  // -----------------------------------------------------------------------------

  task automatic run(input int gaps, input int run_seed);
    random_state = 32'h9E37_79B9 * 32'(run_seed);
    gap_percent  = gaps;
    make_packets();
    drive_idle();
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    model_busy      = '0;
    pending_free    = -1;
    recent_free     = -1;
    model_last_lane = 3;
    next_packet     = 0;
    pop_next        = 0;
    pay_packet      = -1;
    grant_order.delete();
    done_due.delete();
    egress_flow.delete();
    egress_seen.delete();
    egress_done.delete();
    egress_sent.delete();
    egress_due.delete();
    egress_unsent = 0;
    desc_queue_packet.delete();
    desc_queue_index.delete();
    desc_queue_time.delete();
    end_queue_packet.delete();
    end_queue_time.delete();
    for (int lane = 0; lane < 4; lane++) begin
      credit_owed[lane] = 0;
      lane_idle_cycles[lane] = 0;
    end
    for (int entry = 0; entry < 8; entry++) begin
      slot_packet[entry] = 0;
      verdict_due[entry] = -1;
    end
    rst_n = 1'b1;
    while (pop_next < PACKETS && cycle < 400000) step();
    repeat (100) step();
    check("all packets popped", 128'(pop_next), 128'(PACKETS));
    check("all slots free", 128'(model_busy), 128'd0);
    check("all records sent", 128'(egress_unsent), 128'd0);
    $display("run gaps %0d%%: %0d packets by cycle %0d", gaps, pop_next, cycle);
  endtask

  initial begin
    errors = 0;
    checks = 0;
    cycle  = 0;
    rst_n  = 1'b0;
    inst_query_flow = '0;
    query_before     = '0;
    query_two_before = '0;
    slot_want_before = 1'b0;
    verdict_slot = '0;
    verdict_ok   = '0;
    pay_data = '0;
    pay_count = '0;
    pay_last = 1'b0;
    pay_lane = '0;
    pay_slot = 1'b0;
    desc_lane = '0;
    desc_slot = 1'b0;
    desc_index = '0;
    desc_data = '0;
    hdr_lane = '0;
    hdr_slot = 1'b0;
    hdr_status = '0;
    hdr_hlen = '0;
    hdr_pn = '0;
    hdr_keyphase = '0;
    end_lane = '0;
    end_slot = 1'b0;
    end_payload_bytes = '0;
    end_trunc = 1'b0;
    alloc_flow = '0;
    alloc_valid_seen = 1'b0;
    alloc_protocol = 1'b0;
    record_lane = '0;
    record_slot = 1'b0;
    run(0, 1);
    run(40, 2);
    $display("tb_rxdec_dispatch: %0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
