// =============================================================================
// rxdec_dispatch.sv : lane choice, order queue and lane receive bus
// =============================================================================

module rxdec_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         check_rst_n,

  input  logic         alloc_req,
  input  logic [7:0]   alloc_flow,
  input  logic         alloc_valid_seen,
  input  logic         alloc_protocol,
  output logic         alloc_grant,
  output logic [1:0]   alloc_lane,
  output logic         alloc_slot,

  input  logic         pay_valid,
  input  logic [127:0] pay_data,
  input  logic [4:0]   pay_count,
  input  logic         pay_last,
  input  logic [1:0]   pay_lane,
  input  logic         pay_slot,
  output logic         pay_ready,

  input  logic         desc_valid,
  input  logic [1:0]   desc_lane,
  input  logic         desc_slot,
  input  logic [2:0]   desc_index,
  input  logic [127:0] desc_data,

  input  logic         hdr_valid,
  input  logic [1:0]   hdr_lane,
  input  logic         hdr_slot,
  input  logic [3:0]   hdr_status,
  input  logic [5:0]   hdr_hlen,
  input  logic [63:0]  hdr_pn,
  input  logic [1:0]   hdr_keyphase,

  input  logic         end_valid,
  input  logic [1:0]   end_lane,
  input  logic         end_slot,
  input  logic [10:0]  end_payload_bytes,
  input  logic         end_trunc,

  input  logic [7:0]   inst_query_flow,
  output logic         inst_pending,

  output logic [3:0]   rx_valid,
  output logic         rx_kind,
  output logic         rx_slot,
  output logic [2:0]   rx_index,
  output logic         rx_last,
  output logic [4:0]   rx_count,
  output logic [127:0] rx_data,
  input  logic [3:0]   rx_credit,
  input  logic [3:0]   verdict_valid,
  input  logic [3:0]   verdict_slot,
  input  logic [3:0]   verdict_ok,
  output logic [3:0]   lane_clock_enable,

  output logic         head_ready,
  output logic [1:0]   head_lane,
  output logic         head_slot,
  output logic [7:0]   head_flow,
  output logic         head_protocol,
  output logic [3:0]   head_status,
  output logic [5:0]   head_hlen,
  output logic [63:0]  head_pn,
  output logic [1:0]   head_keyphase,
  output logic [10:0]  head_payload_bytes,
  output logic         head_trunc,
  output logic [2:0]   head_cipher_offset,
  output logic         head_verdict_ok,
  input  logic         head_pop,

  input  logic         record_done,
  input  logic [1:0]   record_lane,
  input  logic         record_slot,
  input  logic         record_sent
);

  localparam int unsigned CREDITS   = 4;
  localparam int unsigned GATE_TAIL = 4;

  // -----------------------------------------------------------------------------
  // Slot table, indexed by {lane, slot}
  // -----------------------------------------------------------------------------

  logic [7:0]  slot_busy;
  logic [7:0]  entry_flow         [8];
  logic [7:0]  entry_valid_seen;
  logic [7:0]  entry_protocol;
  logic [7:0]  entry_hdr_arrived;
  logic [3:0]  entry_status       [8];
  logic [5:0]  entry_hlen         [8];
  logic [63:0] entry_pn           [8];
  logic [1:0]  entry_keyphase     [8];
  logic [2:0]  entry_cipher_offset[8];
  logic [7:0]  entry_end_arrived;
  logic [10:0] entry_payload_bytes[8];
  logic [7:0]  entry_trunc;
  logic [7:0]  entry_verdict_arrived;
  logic [7:0]  entry_verdict_ok;

  // -----------------------------------------------------------------------------
  // Lane and slot choice
  // -----------------------------------------------------------------------------

  // Round robin over lanes with a free slot, starting after the last lane
  // used, and the lower free slot within the lane. The choice is registered
  // from the previous cycle's table. No grant directly follows a grant, so
  // it never names a slot taken since, and a freed slot waits one cycle more.
  // The search runs from every start lane at once and last_lane only selects
  // the result, since last_lane is loaded on the grant beside the parser.
  logic [1:0] last_lane;
  logic [3:0] rotation_found;
  logic [1:0] rotation_lane  [4];
  logic [3:0] rotation_slot;
  logic [7:0] rotation_entry [4];
  logic       choice_found;
  logic [1:0] choice_lane;
  logic       choice_slot;
  logic [7:0] choice_entry;
  logic       grant_next;

  always_comb begin
    logic [1:0] candidate;

    for (int start = 0; start < 4; start++) begin
      rotation_found[start] = 1'b0;
      rotation_lane[start]  = '0;
      rotation_slot[start]  = 1'b0;
      for (int step = 1; step <= 4; step++) begin
        candidate = 2'(start + step);
        if (!rotation_found[start] && !(slot_busy[2*candidate] && slot_busy[2*candidate+1])) begin
          rotation_found[start] = 1'b1;
          rotation_lane[start]  = candidate;
          rotation_slot[start]  = slot_busy[2*candidate];
        end
      end
      rotation_entry[start] = rotation_found[start] ? 8'b1 << {rotation_lane[start], rotation_slot[start]} : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_found <= 1'b0;
      choice_lane  <= '0;
      choice_slot  <= 1'b0;
      choice_entry <= '0;
    end else begin
      choice_found <= rotation_found[last_lane];
      choice_lane  <= rotation_lane[last_lane];
      choice_slot  <= rotation_slot[last_lane];
      choice_entry <= rotation_entry[last_lane];
    end
  end

  assign grant_next = alloc_req && !alloc_grant && choice_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_grant <= 1'b0;
      alloc_lane  <= '0;
      alloc_slot  <= 1'b0;
      last_lane   <= 2'd3;
    end else begin
      alloc_grant <= grant_next;
      if (grant_next) begin
        alloc_lane <= choice_lane;
        alloc_slot <= choice_slot;
        last_lane  <= choice_lane;
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Slot table updates
  // -----------------------------------------------------------------------------

  logic [2:0] grant_index;
  logic [2:0] hdr_index;
  logic [2:0] end_index;
  logic [2:0] desc_entry;
  logic [2:0] record_index;
  logic       desc_verdict_word;
  logic [3:0] verdict_valid_q;
  logic [3:0] verdict_slot_q;
  logic [3:0] verdict_ok_q;

  assign grant_index       = {choice_lane, choice_slot};
  assign hdr_index         = {hdr_lane, hdr_slot};
  assign end_index         = {end_lane, end_slot};
  assign desc_entry        = {desc_lane, desc_slot};
  assign record_index      = {record_lane, record_slot};
  assign desc_verdict_word = desc_valid && desc_index == 3'd6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid_q <= '0;
      verdict_slot_q  <= '0;
      verdict_ok_q    <= '0;
    end else begin
      verdict_valid_q <= verdict_valid;
      verdict_slot_q  <= verdict_slot;
      verdict_ok_q    <= verdict_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy             <= '0;
      entry_valid_seen      <= '0;
      entry_protocol        <= '0;
      entry_hdr_arrived     <= '0;
      entry_end_arrived     <= '0;
      entry_trunc           <= '0;
      entry_verdict_arrived <= '0;
      entry_verdict_ok      <= '0;
      for (int e = 0; e < 8; e++) begin
        entry_flow[e]          <= '0;
        entry_status[e]        <= '0;
        entry_hlen[e]          <= '0;
        entry_pn[e]            <= '0;
        entry_keyphase[e]      <= '0;
        entry_cipher_offset[e] <= '0;
        entry_payload_bytes[e] <= '0;
      end
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (record_done && record_index == 3'(e)) begin
          slot_busy[e] <= 1'b0;
        end

        if (grant_next && choice_entry[e]) begin
          slot_busy[e]             <= 1'b1;
          entry_flow[e]            <= alloc_flow;
          entry_valid_seen[e]      <= alloc_valid_seen;
          entry_protocol[e]        <= alloc_protocol;
          entry_hdr_arrived[e]     <= 1'b0;
          entry_end_arrived[e]     <= 1'b0;
          entry_verdict_arrived[e] <= 1'b0;
        end

        if (hdr_valid && hdr_index == 3'(e)) begin
          entry_hdr_arrived[e] <= 1'b1;
          entry_status[e]      <= hdr_status;
          entry_hlen[e]        <= hdr_hlen;
          entry_pn[e]          <= hdr_pn;
          entry_keyphase[e]    <= hdr_keyphase;
        end

        if (desc_verdict_word && desc_entry == 3'(e)) begin
          entry_cipher_offset[e] <= desc_data[72:70];
        end

        if (end_valid && end_index == 3'(e)) begin
          entry_end_arrived[e]   <= 1'b1;
          entry_payload_bytes[e] <= end_payload_bytes;
          entry_trunc[e]         <= end_trunc;
        end

        if (verdict_valid_q[e/2] && verdict_slot_q[e/2] == 1'(e%2)) begin
          entry_verdict_arrived[e] <= 1'b1;
          entry_verdict_ok[e]      <= verdict_ok_q[e/2];
        end
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Order queue
  // -----------------------------------------------------------------------------

  // Holds {lane, slot} of each granted packet in arrival order. With one
  // entry per lane slot it can never overflow.
  logic [2:0] order_entry [8];
  logic [2:0] order_write;
  logic [2:0] order_read;
  logic [3:0] order_count;
  logic [2:0] head_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
      for (int q = 0; q < 8; q++) begin
        order_entry[q] <= '0;
      end
    end else begin
      if (grant_next) begin
        order_entry[order_write] <= grant_index;
        order_write              <= order_write + 3'd1;
      end
      if (head_pop) begin
        order_read <= order_read + 3'd1;
      end
      order_count <= order_count + 4'(grant_next) - 4'(head_pop);
    end
  end

  assign head_index = order_entry[order_read];

  // Head select
  // The one-hot select lags the queue by a cycle and is stale after a pop or
  // after a grant into an empty queue, so the head counts as unknown then.
  // The inverted copy keeps synthesis from merging the two and serves
  // head_pn alone. head_ready is registered again for the distant merge.
  logic [2:0] head_entry;
  logic [7:0] head_select;
  logic [7:0] head_select_n;
  logic       head_known;
  logic [7:0] entry_complete;
  logic       head_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_entry    <= '0;
      head_select   <= '0;
      head_select_n <= '1;
      head_known    <= 1'b0;
      head_ready    <= 1'b0;
    end else begin
      head_entry    <= head_index;
      head_select   <= 8'b1 << head_index;
      head_select_n <= ~(8'b1 << head_index);
      head_known    <= order_count != 4'd0 && !head_pop;
      head_ready    <= head_complete && !head_pop;
    end
  end

  assign entry_complete = entry_hdr_arrived & entry_end_arrived & entry_verdict_arrived;
  assign head_complete  = head_known && (head_select & entry_complete) != 8'd0;
  assign head_lane      = head_entry[2:1];
  assign head_slot      = head_entry[0];

  always_comb begin
    head_flow          = '0;
    head_protocol      = 1'b0;
    head_status        = '0;
    head_hlen          = '0;
    head_pn            = '0;
    head_keyphase      = '0;
    head_payload_bytes = '0;
    head_trunc         = 1'b0;
    head_cipher_offset = '0;
    head_verdict_ok    = 1'b0;
    for (int e = 0; e < 8; e++) begin
      head_flow          = head_flow          | (entry_flow[e]          & {8{head_select[e]}});
      head_protocol      = head_protocol      | (entry_protocol[e]      & head_select[e]);
      head_status        = head_status        | (entry_status[e]        & {4{head_select[e]}});
      head_hlen          = head_hlen          | (entry_hlen[e]          & {6{head_select[e]}});
      head_pn            = head_pn            | (entry_pn[e]            & {64{!head_select_n[e]}});
      head_keyphase      = head_keyphase      | (entry_keyphase[e]      & {2{head_select[e]}});
      head_payload_bytes = head_payload_bytes | (entry_payload_bytes[e] & {11{head_select[e]}});
      head_trunc         = head_trunc         | (entry_trunc[e]         & head_select[e]);
      head_cipher_offset = head_cipher_offset | (entry_cipher_offset[e] & {3{head_select[e]}});
      head_verdict_ok    = head_verdict_ok    | (entry_verdict_ok[e]    & head_select[e]);
    end
  end

  // -----------------------------------------------------------------------------
  // Install hold-off
  // -----------------------------------------------------------------------------

  // A record frees its slot once its last beat is in the merge's beat queue,
  // but the install must wait until that beat has left the egress port. The
  // slot's flow and valid mark move to the egress queue on record_done, and
  // record_sent drops the oldest entry. The queue holds at most 13 records:
  // eight in the beat queue, one each in the front, residue, skid and output
  // registers, and one whose record_sent is still on its way.
  localparam int unsigned EGRESS_DEPTH = 16;
  localparam int unsigned EGRESS_BITS  = $clog2(EGRESS_DEPTH);

  logic [7:0]              egress_flow [EGRESS_DEPTH];
  logic [EGRESS_DEPTH-1:0] egress_seen;
  logic [EGRESS_BITS:0]    egress_write;
  logic [EGRESS_BITS:0]    egress_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_seen  <= '0;
      egress_write <= '0;
      egress_read  <= '0;
    end else begin
      if (record_sent) begin
        egress_seen[egress_read[EGRESS_BITS-1:0]] <= 1'b0;
        egress_read                               <= egress_read + 1'b1;
      end
      if (record_done) begin
        egress_seen[egress_write[EGRESS_BITS-1:0]] <= entry_valid_seen[record_index];
        egress_write                               <= egress_write + 1'b1;
      end
    end
  end

  // Qualified by egress_seen, so no reset
  always_ff @(posedge clk) begin
    if (record_done) begin
      egress_flow[egress_write[EGRESS_BITS-1:0]] <= entry_flow[record_index];
    end
  end

  // Flow match
  // Both parts compare a local copy of the queried flow and are registered,
  // so inst_pending answers for the flow of two cycles before and for the
  // table of the cycle before. The flow table waits two drain cycles before
  // it reads the answer. A record leaves its slot on the edge that writes
  // its egress entry, so the two parts never leave a gap.
  logic [7:0]              slot_match;
  logic [EGRESS_DEPTH-1:0] egress_match;
  logic                    slot_pending;
  logic                    egress_pending;
  logic [7:0]              query_flow_seen;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      slot_match[e] = slot_busy[e] && entry_valid_seen[e] && entry_flow[e] == query_flow_seen;
    end
    for (int t = 0; t < EGRESS_DEPTH; t++) begin
      egress_match[t] = egress_seen[t] && egress_flow[t] == query_flow_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pending    <= 1'b0;
      egress_pending  <= 1'b0;
      query_flow_seen <= '0;
    end else begin
      slot_pending    <= slot_match != 8'd0;
      egress_pending  <= egress_match != '0;
      query_flow_seen <= inst_query_flow;
    end
  end

  assign inst_pending = slot_pending || egress_pending;

  // -----------------------------------------------------------------------------
  // Receive bus and payload credits
  // -----------------------------------------------------------------------------

  logic [2:0] credit_count [4];
  logic [3:0] credit_one;
  logic [3:0] credit_two;
  logic [3:0] beat_taken;
  logic       pay_take;

  // Descriptor words always win the bus, so a payload beat waits for a
  // cycle without one. The lane's credit is read from flags registered
  // from the counters before the last cycle's take, and that take selects
  // between them, so that the payload's lane select does not run to the
  // counters and back in one cycle.
  assign pay_ready = !desc_valid && (beat_taken[pay_lane] ? credit_two[pay_lane] : credit_one[pay_lane]);
  assign pay_take  = pay_valid && pay_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_one <= '1;
      credit_two <= '1;
      beat_taken <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        credit_count[lane] <= 3'(CREDITS);
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        credit_one[lane]   <= 4'(credit_count[lane]) + 4'(rx_credit[lane]) >= 4'd1;
        credit_two[lane]   <= 4'(credit_count[lane]) + 4'(rx_credit[lane]) >= 4'd2;
        beat_taken[lane]   <= pay_take && pay_lane == 2'(lane);
        credit_count[lane] <= credit_count[lane]
                            + 3'(rx_credit[lane])
                            - 3'(pay_take && pay_lane == 2'(lane));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= '0;
      rx_kind  <= 1'b0;
      rx_slot  <= 1'b0;
      rx_index <= '0;
      rx_last  <= 1'b0;
      rx_count <= '0;
      rx_data  <= '0;
    end else if (desc_valid) begin
      rx_valid <= 4'b0001 << desc_lane;
      rx_kind  <= 1'b1;
      rx_slot  <= desc_slot;
      rx_index <= desc_index;
      rx_last  <= 1'b0;
      rx_count <= '0;
      rx_data  <= desc_data;
    end else if (pay_take) begin
      rx_valid <= 4'b0001 << pay_lane;
      rx_kind  <= 1'b0;
      rx_slot  <= pay_slot;
      rx_index <= '0;
      rx_last  <= pay_last;
      rx_count <= pay_count;
      rx_data  <= pay_data;
    end else begin
      rx_valid <= '0;
    end
  end

  // -----------------------------------------------------------------------------
  // Lane clock enables
  // -----------------------------------------------------------------------------

  // The enable is set on the grant edge and stays up while the lane holds a
  // packet, then for GATE_TAIL cycles so the lane can clear its output
  // pulses and leave reset.
  logic [7:0] busy_next;
  logic [2:0] gate_hold [4];

  always_comb begin
    busy_next = slot_busy;
    if (record_done) begin
      busy_next[record_index] = 1'b0;
    end
    if (grant_next) begin
      busy_next = busy_next | choice_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_clock_enable <= '1;
      for (int lane = 0; lane < 4; lane++) begin
        gate_hold[lane] <= 3'(GATE_TAIL);
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_clock_enable[lane] <= busy_next[2*lane] || busy_next[2*lane+1] || gate_hold[lane] != 3'd0;
        if (busy_next[2*lane] || busy_next[2*lane+1]) begin
          gate_hold[lane] <= 3'(GATE_TAIL);
        end else if (gate_hold[lane] != 3'd0) begin
          gate_hold[lane] <= gate_hold[lane] - 3'd1;
        end
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Simulation checks
  // -----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n && check_rst_n) begin
      if (grant_next) begin
        grant_to_free_slot : assert (!slot_busy[grant_index]);
      end
      if (desc_verdict_word) begin
        verdict_word_with_header : assert (hdr_valid && hdr_index == desc_entry && hdr_hlen == desc_data[69:64]);
      end
      if (hdr_valid) begin
        header_for_busy_slot : assert (slot_busy[hdr_index]);
      end
      if (end_valid) begin
        end_for_busy_slot : assert (slot_busy[end_index]);
      end
      if (pay_valid) begin
        payload_for_busy_slot : assert (slot_busy[{pay_lane, pay_slot}]);
      end
      if (record_done) begin
        record_for_busy_slot : assert (slot_busy[record_index]);
        egress_queue_room : assert (egress_write - egress_read != (EGRESS_BITS+1)'(EGRESS_DEPTH) || record_sent);
      end
      if (record_sent) begin
        sent_record_queued : assert (egress_write != egress_read);
      end
      for (int lane = 0; lane < 4; lane++) begin
        assert (credit_count[lane] <= 3'(CREDITS));
      end
      pay_ready_agrees : assert (pay_ready == (!desc_valid && credit_count[pay_lane] != 3'd0));
    end
  end

endmodule
