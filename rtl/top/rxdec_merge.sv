// =============================================================================
// rxdec_merge.sv : in-order commit, record packing and egress
// =============================================================================

module rxdec_merge #(
  parameter int unsigned BEAT_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         check_rst_n,
  input  logic         port_rst_n,

  input  logic         head_ready,
  input  logic [1:0]   head_lane,
  input  logic         head_slot,
  input  logic [7:0]   head_flow,
  input  logic         head_protocol,
  input  logic [3:0]   head_status,
  input  logic [5:0]   head_hlen,
  input  logic [63:0]  head_pn,
  input  logic [1:0]   head_keyphase,
  input  logic [10:0]  head_payload_bytes,
  input  logic         head_trunc,
  input  logic [2:0]   head_cipher_offset,
  input  logic         head_verdict_ok,
  output logic         head_pop,

  output logic         record_done,
  output logic [1:0]   record_lane,
  output logic         record_slot,
  output logic         record_sent,

  output logic         commit_req,
  output logic [7:0]   commit_flow,
  output logic [63:0]  commit_pn,
  input  logic         commit_done,
  input  logic         commit_ok,

  output logic [3:0]   tx_cmd_valid,
  output logic         tx_cmd_slot,
  output logic         tx_cmd_full,
  output logic [3:0]   tx_credit,
  input  logic [3:0]   tx_valid,
  input  logic [4:0]   tx_count [4],
  input  logic [3:0]   tx_last,
  input  logic [127:0] tx_data  [4],

  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [127:0] out_tdata,
  output logic [15:0]  out_tkeep,
  output logic         out_tlast,
  output logic [11:0]  out_tuser,

  output logic [31:0]  cnt_ok,
  output logic [31:0]  cnt_tag,
  output logic [31:0]  cnt_replay,
  output logic [31:0]  cnt_header,
  output logic [31:0]  cnt_flow
);

  localparam logic [3:0] STATUS_OK     = 4'd0;
  localparam logic [3:0] STATUS_TAG    = 4'd1;
  localparam logic [3:0] STATUS_REPLAY = 4'd2;
  localparam logic [3:0] STATUS_HEADER = 4'd3;
  localparam logic [3:0] STATUS_FLOW   = 4'd4;

  localparam int unsigned DEPTH_BITS = $clog2(BEAT_DEPTH);

  // -----------------------------------------------------------------------------
  // Verdict and commit
  // -----------------------------------------------------------------------------

  typedef enum logic [1:0] {
    VERDICT_IDLE,
    VERDICT_COMMIT,
    VERDICT_READY
  } verdict_state_t;

  verdict_state_t verdict_state;

  logic [1:0]  packet_lane;
  logic        packet_slot;
  logic [7:0]  packet_flow;
  logic        packet_protocol;
  logic [3:0]  packet_status;
  logic [5:0]  packet_hlen;
  logic [63:0] packet_pn;
  logic [1:0]  packet_keyphase;
  logic [10:0] packet_payload_bytes;
  logic [2:0]  packet_cipher_offset;
  logic [10:0] packet_plain_bytes;
  logic [2:0]  packet_head_beats;
  logic [6:0]  packet_full_beats;
  logic        handoff_take;
  logic        head_good;
  logic        head_good_seen;
  logic [3:0]  head_first_failure;

  assign head_pop  = head_ready && verdict_state == VERDICT_IDLE;
  assign head_good = head_status == STATUS_OK && !head_trunc && head_verdict_ok;

  // A length overrun is HEADER even when the header check refused its
  // number, so head_trunc ranks above a REPLAY status
  always_comb begin
    if (head_status == STATUS_FLOW) begin
      head_first_failure = STATUS_FLOW;
    end else if (head_trunc) begin
      head_first_failure = STATUS_HEADER;
    end else if (head_status != STATUS_OK) begin
      head_first_failure = head_status;
    end else if (!head_verdict_ok) begin
      head_first_failure = STATUS_TAG;
    end else begin
      head_first_failure = STATUS_OK;
    end
  end

  // The packet registers follow the head in every idle cycle, so head_pop
  // reaches only the state and the commit request. head_ready rises only
  // after the head fields have stood for a cycle, so the good verdict can
  // come from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_state        <= VERDICT_IDLE;
      commit_req           <= 1'b0;
      head_good_seen       <= 1'b0;
      packet_lane          <= '0;
      packet_slot          <= 1'b0;
      packet_flow          <= '0;
      packet_protocol      <= 1'b0;
      packet_status        <= STATUS_OK;
      packet_hlen          <= '0;
      packet_pn            <= '0;
      packet_keyphase      <= '0;
      packet_payload_bytes <= '0;
      packet_cipher_offset <= '0;
      packet_head_beats    <= '0;
    end else begin
      head_good_seen <= head_good;
      case (verdict_state)
        VERDICT_IDLE : begin
          packet_lane          <= head_lane;
          packet_slot          <= head_slot;
          packet_flow          <= head_flow;
          packet_protocol      <= head_protocol && head_first_failure != STATUS_FLOW;
          packet_status        <= head_first_failure;
          packet_hlen          <= head_hlen;
          packet_pn            <= head_pn;
          packet_keyphase      <= head_first_failure == STATUS_FLOW ? 2'b00 : head_keyphase;
          packet_payload_bytes <= head_payload_bytes;
          packet_cipher_offset <= head_cipher_offset;
          packet_head_beats    <= 3'((7'(head_hlen) + 7'd15) >> 4);
          commit_req           <= head_pop && head_good_seen;
          if (head_pop) begin
            if (head_good_seen) begin
              verdict_state <= VERDICT_COMMIT;
            end else begin
              verdict_state <= VERDICT_READY;
            end
          end
        end
        VERDICT_COMMIT : begin
          if (commit_done) begin
            commit_req    <= 1'b0;
            packet_status <= commit_ok ? STATUS_OK : STATUS_REPLAY;
            verdict_state <= VERDICT_READY;
          end
        end
        VERDICT_READY : begin
          if (handoff_take) begin
            verdict_state <= VERDICT_IDLE;
          end
        end
        default : begin
          verdict_state <= VERDICT_IDLE;
        end
      endcase
    end
  end

  // The plaintext length is needed only by a good packet, which spends
  // several cycles in the commit, so it is formed a cycle after the pop.
  always_ff @(posedge clk) begin
    packet_plain_bytes <= packet_payload_bytes - 11'(packet_cipher_offset) - 11'd16;
    packet_full_beats  <= 7'(packet_head_beats) + 7'((packet_plain_bytes + 11'd15) >> 4);
  end

  assign commit_flow = packet_flow;
  assign commit_pn   = packet_pn;

  // -----------------------------------------------------------------------------
  // Record fields
  // -----------------------------------------------------------------------------

  logic         packet_full;
  logic [10:0]  record_plain_bytes;
  logic [6:0]   record_beats;
  logic [127:0] metadata;

  // The beat count of a good packet is summed during its commit, which
  // takes more than the two cycles that the sum needs, so the handoff only
  // selects between the two counts.
  assign packet_full        = packet_status == STATUS_OK;
  assign record_plain_bytes = packet_full ? packet_plain_bytes : 11'd0;
  assign record_beats       = packet_full ? packet_full_beats : 7'(packet_head_beats);

  always_comb begin
    metadata          = '0;
    metadata[63:0]    = packet_pn;
    metadata[69:64]   = packet_hlen;
    metadata[90:80]   = record_plain_bytes;
    metadata[96]      = packet_protocol;
    metadata[98:97]   = packet_keyphase;
    metadata[103:100] = packet_status;
    metadata[111:104] = packet_flow;
  end

  // -----------------------------------------------------------------------------
  // Lane record transfer
  // -----------------------------------------------------------------------------

  // One record streams at a time. Its metadata beat enters the beat queue
  // first, then the lane's beats follow, one credit each.
  logic                  stream_active;
  logic [1:0]            stream_lane;
  logic [6:0]            credits_left;
  logic [6:0]            beats_left;
  logic [DEPTH_BITS:0]   credits_out;
  logic [DEPTH_BITS:0]   queue_count;
  logic                  queue_room;
  logic                  meta_push;
  logic [127:0]          meta_data;
  logic                  meta_last;
  logic                  credit_issue;
  logic                  lane_beat;
  logic                  beat_push;
  logic                  beat_pop;
  logic [127:0]          push_data;
  logic [4:0]            push_count;
  logic                  push_first;
  logic                  push_last;

  logic [3:0]            tx_valid_q;
  logic [4:0]            tx_count_q;
  logic                  tx_last_q;
  logic [127:0]          tx_data_q;

  // Lane outputs are registered once more here. Only the streaming lane can
  // hold credits, so one shared register takes its beats.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid_q <= '0;
      tx_count_q <= '0;
      tx_last_q  <= 1'b0;
    end else begin
      tx_valid_q <= tx_valid;
      tx_count_q <= tx_count[stream_lane];
      tx_last_q  <= tx_last[stream_lane];
    end
  end

  // Record bytes are qualified by tx_valid_q and need no reset.
  always_ff @(posedge clk) begin
    tx_data_q <= tx_data[stream_lane];
  end

  assign queue_room   = 32'(queue_count) + 32'(credits_out) + 32'(meta_push) < BEAT_DEPTH;
  assign handoff_take = verdict_state == VERDICT_READY && !stream_active && queue_room;
  assign lane_beat    = stream_active && tx_valid_q[stream_lane];
  assign credit_issue = stream_active && credits_left != 7'd0 && queue_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_lane   <= '0;
      credits_left  <= '0;
      beats_left    <= '0;
      credits_out   <= '0;
      tx_cmd_valid  <= '0;
      tx_cmd_slot   <= 1'b0;
      tx_cmd_full   <= 1'b0;
      tx_credit     <= '0;
      record_done   <= 1'b0;
      record_lane   <= '0;
      record_slot   <= 1'b0;
    end else begin
      tx_cmd_valid <= '0;
      tx_credit    <= '0;
      record_done  <= 1'b0;

      if (handoff_take) begin
        tx_cmd_valid  <= 4'b0001 << packet_lane;
        tx_cmd_slot   <= packet_slot;
        tx_cmd_full   <= packet_full;
        stream_lane   <= packet_lane;
        record_lane   <= packet_lane;
        record_slot   <= packet_slot;
        credits_left  <= record_beats;
        beats_left    <= record_beats;
        stream_active <= record_beats != 7'd0;
        record_done   <= record_beats == 7'd0;
      end

      if (credit_issue) begin
        tx_credit    <= 4'b0001 << stream_lane;
        credits_left <= credits_left - 7'd1;
      end

      credits_out <= credits_out + (DEPTH_BITS+1)'(credit_issue) - (DEPTH_BITS+1)'(lane_beat);

      if (lane_beat) begin
        beats_left <= beats_left - 7'd1;
        if (beats_left == 7'd1) begin
          stream_active <= 1'b0;
          record_done   <= 1'b1;
        end
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Metadata beat
  // -----------------------------------------------------------------------------

  // The metadata beat enters the queue a cycle after the handoff, from its
  // own registers beside the queue, so the verdict state and the queue room
  // do not steer the queue's 128-bit write data in the same cycle. The lane's
  // first beat arrives at least three cycles after the handoff (credit,
  // lane register, tx register), so the two pushes never meet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_push <= 1'b0;
    end else begin
      meta_push <= handoff_take;
    end
  end

  // Qualified by meta_push, so no reset.
  always_ff @(posedge clk) begin
    meta_data <= metadata;
    meta_last <= record_beats == 7'd0;
  end

  // -----------------------------------------------------------------------------
  // Beat queue
  // -----------------------------------------------------------------------------

  // Bytes past the count are cleared on the way in, so the packer can OR
  // beats together.
  logic [127:0]          queue_data  [BEAT_DEPTH];
  logic [4:0]            queue_bytes [BEAT_DEPTH];
  logic [BEAT_DEPTH-1:0] queue_first;
  logic [BEAT_DEPTH-1:0] queue_last;
  logic [DEPTH_BITS-1:0] queue_write;
  logic [DEPTH_BITS-1:0] queue_read;
  logic [127:0]          push_mask;

  assign beat_push  = meta_push || lane_beat;
  assign push_data  = meta_push ? meta_data : tx_data_q;
  assign push_count = meta_push ? 5'd16 : tx_count_q;
  assign push_first = meta_push;
  assign push_last  = meta_push ? meta_last : beats_left == 7'd1;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      push_mask[8*b +: 8] = {8{5'(b) < push_count}};
    end
  end

  // The oldest beat waits in a front register, so the packer starts from
  // flops instead of a select over the queue. A beat pushed while the queue
  // is empty and the front is free goes to the front directly.
  logic [127:0]          front_data;
  logic [4:0]            front_bytes;
  logic                  front_first;
  logic                  front_last;
  logic                  front_valid;
  logic                  front_load;
  logic                  queue_take;
  logic                  queue_push;

  assign front_load = !front_valid || beat_pop;
  assign queue_take = front_load && queue_count != '0;
  assign queue_push = beat_push && !(front_load && queue_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      queue_first <= '0;
      queue_last  <= '0;
      for (int q = 0; q < BEAT_DEPTH; q++) begin
        queue_data[q]  <= '0;
        queue_bytes[q] <= '0;
      end
    end else begin
      if (queue_push) begin
        queue_data[queue_write]  <= push_data & push_mask;
        queue_bytes[queue_write] <= push_count;
        queue_first[queue_write] <= push_first;
        queue_last[queue_write]  <= push_last;
        queue_write              <= queue_write + 1'b1;
      end
      if (queue_take) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + (DEPTH_BITS+1)'(queue_push) - (DEPTH_BITS+1)'(queue_take);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      front_data  <= '0;
      front_bytes <= '0;
      front_first <= 1'b0;
      front_last  <= 1'b0;
    end else if (front_load) begin
      front_valid <= queue_count != '0 || beat_push;
      if (queue_count != '0) begin
        front_data  <= queue_data[queue_read];
        front_bytes <= queue_bytes[queue_read];
        front_first <= queue_first[queue_read];
        front_last  <= queue_last[queue_read];
      end else begin
        front_data  <= push_data & push_mask;
        front_bytes <= push_count;
        front_first <= push_first;
        front_last  <= push_last;
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Packer
  // -----------------------------------------------------------------------------

  logic [127:0] residue;
  logic [3:0]   residue_bytes;
  logic         flush_pending;
  logic [11:0]  record_user;
  logic         emit_ready;
  logic         emit_valid;
  logic [127:0] emit_data;
  logic [15:0]  emit_keep;
  logic         emit_last;
  logic [11:0]  emit_user;

  logic [255:0] joined;
  logic [5:0]   joined_bytes;
  logic [11:0]  front_user;

  assign front_user = front_first ? {front_data[103:100], front_data[111:104]} : record_user;

  assign joined       = {128'd0, residue} | ({128'd0, front_data} << {residue_bytes, 3'b000});
  assign joined_bytes = 6'(residue_bytes) + 6'(front_bytes);

  assign beat_pop = emit_ready && !flush_pending && front_valid;

  function automatic logic [15:0] keep_mask(input logic [5:0] bytes);
    for (int b = 0; b < 16; b++) begin
      keep_mask[b] = 6'(b) < bytes;
    end
  endfunction

  always_comb begin
    emit_valid = 1'b0;
    emit_data  = joined[127:0];
    emit_keep  = '1;
    emit_last  = 1'b0;
    emit_user  = front_user;
    if (flush_pending) begin
      emit_valid = emit_ready;
      emit_data  = residue;
      emit_keep  = keep_mask(6'(residue_bytes));
      emit_last  = 1'b1;
      emit_user  = record_user;
    end else if (beat_pop) begin
      if (front_last) begin
        emit_valid = 1'b1;
        emit_keep  = keep_mask(joined_bytes);
        emit_last  = joined_bytes <= 6'd16;
      end else begin
        emit_valid = joined_bytes >= 6'd16;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residue       <= '0;
      residue_bytes <= '0;
      flush_pending <= 1'b0;
      record_user   <= '0;
    end else if (flush_pending) begin
      if (emit_ready) begin
        residue       <= '0;
        residue_bytes <= '0;
        flush_pending <= 1'b0;
      end
    end else if (beat_pop) begin
      record_user <= front_user;
      if (joined_bytes >= 6'd16) begin
        residue       <= joined[255:128];
        residue_bytes <= 4'(joined_bytes - 6'd16);
        flush_pending <= front_last && joined_bytes > 6'd16;
      end else if (front_last) begin
        residue       <= '0;
        residue_bytes <= '0;
      end else begin
        residue       <= joined[127:0];
        residue_bytes <= 4'(joined_bytes);
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Egress register and skid buffer
  // -----------------------------------------------------------------------------

  logic         skid_valid;
  logic [127:0] skid_data;
  logic [15:0]  skid_keep;
  logic         skid_last;
  logic [11:0]  skid_user;
  logic         output_reset;
  logic         output_free;

  assign output_reset = !rst_n || !port_rst_n;
  assign output_free  = !out_tvalid || out_tready;
  assign emit_ready   = !skid_valid;

  always_ff @(posedge clk) begin
    if (output_reset) begin
      out_tvalid <= 1'b0;
      out_tdata  <= '0;
      out_tkeep  <= '0;
      out_tlast  <= 1'b0;
      out_tuser  <= '0;
      skid_valid <= 1'b0;
      skid_data  <= '0;
      skid_keep  <= '0;
      skid_last  <= 1'b0;
      skid_user  <= '0;
    end else if (output_free) begin
      if (skid_valid) begin
        out_tvalid <= 1'b1;
        out_tdata  <= skid_data;
        out_tkeep  <= skid_keep;
        out_tlast  <= skid_last;
        out_tuser  <= skid_user;
        skid_valid <= 1'b0;
      end else begin
        out_tvalid <= emit_valid;
        if (emit_valid) begin
          out_tdata <= emit_data;
          out_tkeep <= emit_keep;
          out_tlast <= emit_last;
          out_tuser <= emit_user;
        end
      end
    end else if (emit_valid) begin
      skid_valid <= 1'b1;
      skid_data  <= emit_data;
      skid_keep  <= emit_keep;
      skid_last  <= emit_last;
      skid_user  <= emit_user;
    end
  end

  // Last beat taken
  // The dispatch holds an install of the record's flow until this pulse.
  // out_tready is registered alone, beside the port, since it arrives late
  // in the cycle and the dispatch sits far from the east edge.
  logic sent_ready;
  logic sent_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_ready <= 1'b0;
      sent_last  <= 1'b0;
    end else begin
      sent_ready <= out_tready;
      sent_last  <= out_tvalid && out_tlast;
    end
  end

  assign record_sent = sent_ready && sent_last;

  // -----------------------------------------------------------------------------
  // Status counters
  // -----------------------------------------------------------------------------

  rxdec_counter u_cnt_ok (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (handoff_take & (packet_status == STATUS_OK)),
    .value     (cnt_ok)
  );

  rxdec_counter u_cnt_tag (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (handoff_take & (packet_status == STATUS_TAG)),
    .value     (cnt_tag)
  );

  rxdec_counter u_cnt_replay (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (handoff_take & (packet_status == STATUS_REPLAY)),
    .value     (cnt_replay)
  );

  rxdec_counter u_cnt_header (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (handoff_take & (packet_status == STATUS_HEADER)),
    .value     (cnt_header)
  );

  rxdec_counter u_cnt_flow (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (handoff_take & (packet_status == STATUS_FLOW)),
    .value     (cnt_flow)
  );

  // -----------------------------------------------------------------------------
  // Simulation checks
  // -----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n && check_rst_n) begin
      if (tx_valid_q != 4'd0) begin
        beat_from_streaming_lane : assert (stream_active && tx_valid_q == 4'b0001 << stream_lane);
      end
      if (lane_beat) begin
        beat_count_nonzero : assert (tx_count_q != 5'd0 && tx_count_q <= 5'd16);
        beat_last_agrees : assert (tx_last_q == (beats_left == 7'd1));
      end
      if (beat_push) begin
        beat_queue_not_full : assert (32'(queue_count) < BEAT_DEPTH);
        one_push_a_cycle : assert (!(meta_push && lane_beat));
      end
      if (handoff_take && packet_full) begin
        plain_bytes_settled : assert (packet_plain_bytes == packet_payload_bytes - 11'(packet_cipher_offset) - 11'd16);
        beats_settled : assert (packet_full_beats == 7'((7'(packet_hlen) + 7'd15) >> 4) + 7'((packet_plain_bytes + 11'd15) >> 4));
      end
      if (handoff_take) begin
        head_beats_agree : assert (packet_head_beats == 3'((7'(packet_hlen) + 7'd15) >> 4));
      end
      if (head_pop) begin
        head_good_settled : assert (head_good_seen == head_good);
      end
      if (beat_pop && front_first) begin
        record_starts_aligned : assert (residue_bytes == 4'd0);
      end
    end
  end

endmodule
