// =============================================================================
// rxdec_parse.sv : Ingress parser, header window and header jobs
// =============================================================================

module rxdec_parse (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         check_rst_n,

  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [127:0] in_tdata,
  input  logic [15:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic [7:0]   in_tuser,

  input  logic [255:0] flow_valid,
  output logic         fm_rd,
  output logic [7:0]   fm_flow,
  input  logic [255:0] fm_key,
  input  logic [255:0] fm_hpkey,
  input  logic [255:0] fm_ivh,
  input  logic [6:0]   fm_config_n,
  input  logic [7:0]   inst_query_flow,
  output logic         hdr_pending,

  output logic         hp_start,
  output logic         hp_aes256,
  output logic [255:0] hp_key,
  output logic [127:0] hp_block,
  input  logic         hp_busy,
  input  logic         hp_done,
  input  logic [127:0] hp_result,

  output logic         rp_rd,
  output logic [7:0]   rp_flow,
  output logic         rp_chk,
  output logic [31:0]  rp_trunc,
  output logic [1:0]   rp_pnlen,
  output logic         rp_dtls,
  input  logic         rp_res_valid,
  input  logic [63:0]  rp_res_pn,
  input  logic         rp_res_replay,

  output logic         alloc_req,
  output logic [7:0]   alloc_flow,
  output logic         alloc_valid_seen,
  output logic         alloc_protocol,
  input  logic         alloc_grant,
  input  logic [1:0]   alloc_lane,
  input  logic         alloc_slot,

  output logic         pay_valid,
  output logic [127:0] pay_data,
  output logic [4:0]   pay_count,
  output logic         pay_last,
  output logic [1:0]   pay_lane,
  output logic         pay_slot,
  input  logic         pay_ready,

  output logic         desc_valid,
  output logic [1:0]   desc_lane,
  output logic         desc_slot,
  output logic [2:0]   desc_index,
  output logic [127:0] desc_data,

  output logic         hdr_valid,
  output logic [1:0]   hdr_lane,
  output logic         hdr_slot,
  output logic [3:0]   hdr_status,
  output logic [5:0]   hdr_hlen,
  output logic [63:0]  hdr_pn,
  output logic [1:0]   hdr_keyphase,

  output logic         end_valid,
  output logic [1:0]   end_lane,
  output logic         end_slot,
  output logic [10:0]  end_payload_bytes,
  output logic         end_trunc,

  output logic [31:0]  cnt_rx
);

  localparam logic [3:0] StatusOk     = 4'd0;
  localparam logic [3:0] StatusHeader = 4'd3;
  localparam logic [3:0] StatusFlow   = 4'd4;

  // ---------------------------------------------------------------------------
  // Ingress buffer
  // ---------------------------------------------------------------------------

  logic [127:0] buf_data  [4];
  logic [4:0]   buf_bytes [4];
  logic         buf_last  [4];
  logic         buf_first [4];
  logic         buf_seen  [4];
  logic [7:0]   buf_flow  [4];
  logic [2:0]   buf_count;
  logic [1:0]   read_slot;
  logic [1:0]   next_slot;
  logic [1:0]   write_slot;

  logic         push;
  logic         pop;
  logic         pop2;
  logic [2:0]   pop_count;
  logic [2:0]   count_next;
  logic [4:0]   keep_bytes;
  logic         port_first;

  assign push        = in_tvalid & in_tready;
  assign pop_count   = {1'b0, pop2, pop & ~pop2};
  assign count_next  = buf_count + {2'd0, push} - pop_count;

  // in_tkeep is contiguous from byte 0, so the count is decoded from the
  // edges of the thermometer code instead of an adder tree on the port path.
  always_comb begin
    keep_bytes    = 5'd0;
    keep_bytes[4] = in_tkeep[15];
    keep_bytes[3] = in_tkeep[7] & ~in_tkeep[15];
    for (int i = 0; i < 2; i++) begin
      keep_bytes[2] = keep_bytes[2] | (in_tkeep[8*i + 3] & ~in_tkeep[8*i + 7]);
    end
    for (int i = 0; i < 4; i++) begin
      keep_bytes[1] = keep_bytes[1] | (in_tkeep[4*i + 1] & ~in_tkeep[4*i + 3]);
    end
    for (int i = 0; i < 8; i++) begin
      keep_bytes[0] = keep_bytes[0] | (in_tkeep[2*i] & ~in_tkeep[2*i + 1]);
    end
  end

  // A pop only moves the read slot, so the late pop decision reaches a few
  // pointer flops instead of the enables of every entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_count  <= 3'd0;
      read_slot  <= 2'd0;
      next_slot  <= 2'd1;
      write_slot <= 2'd0;
    end else begin
      buf_count  <= count_next;
      read_slot  <= read_slot + pop_count[1:0];
      next_slot  <= next_slot + pop_count[1:0];
      write_slot <= write_slot + {1'b0, push};
    end
  end

  // Flow valid lookup, one cycle after the beat
  logic         fresh;
  logic [1:0]   fresh_slot;
  logic [7:0]   fresh_flow;
  logic         fresh_seen;
  logic         seen_now [4];

  // in_tuser is registered before the 256:1 lookup to keep the port path
  // short. The bit is read as it stands after the acceptance edge, and
  // hdr_pending uses the same value, so an install and its drain agree.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= push;
    end
  end

  always_ff @(posedge clk) begin
    fresh_slot  <= write_slot;
    fresh_flow  <= in_tuser;
  end

  assign fresh_seen = flow_valid[fresh_flow];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      seen_now[i] = (fresh && fresh_slot == 2'(i)) ? fresh_seen : buf_seen[i];
    end
  end

  always_ff @(posedge clk) begin
    if (fresh) begin
      buf_seen[fresh_slot] <= fresh_seen;
    end
    if (push) begin
      buf_data[write_slot]  <= in_tdata;
      buf_bytes[write_slot] <= keep_bytes;
      buf_last[write_slot]  <= in_tlast;
      buf_first[write_slot] <= port_first;
      buf_flow[write_slot]  <= in_tuser;
    end
  end

  // Head entries
  logic [127:0] head_data  [2];
  logic [4:0]   head_bytes;
  logic         head_last  [2];
  logic [5:0]   head_avail;

  assign head_data[0] = buf_data[read_slot];
  assign head_data[1] = buf_data[next_slot];

  // Head byte counts, registered
  // The counts and last flags of the head entries are prepared for each pop
  // count and picked by the late pop, so that the cursor decisions start
  // from flops instead of the read select. Every beat but the last holds 16
  // bytes, so the bytes of two beats need no adder, and the port beat
  // steers only the last gates.
  logic [4:0]   ahead_bytes [4];
  logic         ahead_last  [4];
  logic [5:0]   ahead_avail [3];
  logic         ahead_more  [3];
  logic [4:0]   ahead_next  [3];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ahead_bytes[k] = (push && buf_count == 3'(k)) ? keep_bytes : buf_bytes[read_slot + 2'(k)];
      ahead_last[k]  = (push && buf_count == 3'(k)) ? in_tlast : buf_last[read_slot + 2'(k)];
    end
    for (int k = 0; k < 3; k++) begin
      ahead_more[k]  = (buf_count > 3'(k + 1)) | (push & (buf_count == 3'(k + 1)));
      ahead_next[k]  = ahead_more[k] ? ahead_bytes[k + 1] : 5'd0;
      ahead_avail[k] = ahead_last[k] ? {1'b0, ahead_bytes[k]} : {ahead_next[k][4], ~ahead_next[k][4], ahead_next[k][3:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_bytes    <= 5'd0;
      head_last[0]  <= 1'b0;
      head_last[1]  <= 1'b0;
      head_avail    <= 6'd0;
    end else if (pop2) begin
      head_bytes    <= ahead_bytes[2];
      head_last[0]  <= ahead_last[2];
      head_last[1]  <= ahead_last[3];
      head_avail    <= ahead_avail[2];
    end else if (pop) begin
      head_bytes    <= ahead_bytes[1];
      head_last[0]  <= ahead_last[1];
      head_last[1]  <= ahead_last[2];
      head_avail    <= ahead_avail[1];
    end else begin
      head_bytes    <= ahead_bytes[0];
      head_last[0]  <= ahead_last[0];
      head_last[1]  <= ahead_last[1];
      head_avail    <= ahead_avail[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Byte window at the cursor
  // ---------------------------------------------------------------------------

  logic         w0_valid;
  logic         w1_valid;
  logic [3:0]   offset;
  logic [255:0] window;
  logic [127:0] chunk;
  logic [4:0]   w0_left;
  logic [5:0]   window_bytes;
  logic         end_in_window;

  assign w0_valid      = (buf_count != 3'd0);
  assign w1_valid      = (buf_count > 3'd1);
  assign window        = {head_data[1], head_data[0]};
  assign chunk         = 128'(window >> {offset, 3'b000});
  assign w0_left       = head_bytes - {1'b0, offset};
  assign window_bytes  = head_avail - {2'd0, offset};
  assign end_in_window = w0_valid & (head_last[0] | (w1_valid & head_last[1]));

  // Bytes of a chunk past the datagram end come from the next datagram, so
  // they are cleared before they reach the header buffer.
  function automatic logic [127:0] keep_low(input logic [127:0] data, input logic [5:0] bytes);
    for (int i = 0; i < 16; i++) begin
      keep_low[8*i +: 8] = (6'(i) < bytes) ? data[8*i +: 8] : 8'h00;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Cursor state
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    Idle,
    Read,
    Start,
    Head1,
    Pay
  } cursor_state_t;

  cursor_state_t cstate;

  logic [15:0]  pos;
  logic         dgram_ended;
  logic [7:0]   dgram_flow;
  logic         dgram_seen;
  logic [2:0]   cursor_tag;

  logic [15:0]  pkt_start;
  logic [5:0]   pkt_align;
  logic         pkt_bad;
  logic [3:0]   pkt_status;
  logic         seg_known;
  logic [16:0]  seg_end;
  logic [16:0]  seg_left;
  logic         seg_ready;
  logic         need_alloc;
  logic         granted;
  logic [1:0]   pkt_lane;
  logic         pkt_slot;
  logic [1:0]   chunk_index;
  logic         sampled;
  logic         p0_full;
  logic [10:0]  pay_bytes;
  logic [255:0] hbuf;
  logic [31:0]  pn_raw;
  logic [95:0]  sample_low;

  // flow configuration of the current datagram
  logic         cfg_suite;
  logic         cfg_dtls;
  logic [4:0]   cfg_cidlen;

  assign cfg_suite  = ~fm_config_n[0];
  assign cfg_dtls   = ~fm_config_n[1];
  assign cfg_cidlen = ~fm_config_n[6:2];

  logic         unused_config;
  assign unused_config = ^fm_ivh[255:224];

  // ---------------------------------------------------------------------------
  // Header decode at the packet start
  // ---------------------------------------------------------------------------

  logic [7:0]   first_byte;
  logic         first_ready;
  logic         dtls_cid;
  logic         dtls_seq16;
  logic         dtls_len;
  logic [5:0]   align_point;
  logic         first_ok;

  assign dtls_cid   = first_byte[4];
  assign dtls_seq16 = first_byte[3];
  assign dtls_len   = first_byte[2];

  logic         unused_epoch_bits;
  assign unused_epoch_bits = ^first_byte[1:0];

  always_comb begin
    if (cfg_dtls) begin
      align_point = 6'd1 + (dtls_cid ? {1'b0, cfg_cidlen} : 6'd0) + (dtls_seq16 ? 6'd2 : 6'd1)
                  + (dtls_len ? 6'd2 : 6'd0);
      first_ok    = (first_byte[7:5] == 3'b001);
    end else begin
      align_point = 6'd1 + {1'b0, cfg_cidlen};
      first_ok    = (first_byte[7:6] == 2'b01);
    end
  end

  // DTLS length field
  // The two bytes are picked from the window at the cursor offset plus the
  // field position, not from the shifted chunk, so one byte select lies
  // between the buffer and seg_left. In Head1 the chunk starts at header
  // byte 16, and a field at byte 15 takes its first byte from hbuf.
  logic [4:0]   length_at;
  logic [4:0]   length_index;
  logic [4:0]   length_next;
  logic [7:0]   length_high;
  logic [7:0]   length_low;
  logic [15:0]  record_length;

  assign length_at     = (cstate == Head1) ? (pkt_align[4:0] - 5'd2) : (align_point[4:0] - 5'd2);
  assign length_index  = {1'b0, offset} + length_at - ((cstate == Head1) ? 5'd16 : 5'd0);
  assign length_high   = ((cstate == Head1) && (length_at == 5'd15)) ? hbuf[127:120] : window[8*length_index +: 8];
  assign length_next   = length_index + 5'd1;
  assign length_low    = window[8*length_next +: 8];
  assign record_length = {length_high, length_low};

  // ---------------------------------------------------------------------------
  // Payload chunk
  // ---------------------------------------------------------------------------

  logic [4:0]   need;
  logic [4:0]   take;
  logic         window_ready;
  logic         empty_packet;
  logic         last_chunk;
  logic         chunk_trunc;
  logic         bad_word;
  logic         sample_now;
  logic         sample_hi;
  logic [31:0]  tail_ahead;

  // QUIC sample taken with the first payload chunk when the window already
  // holds its last four bytes, so the engine need not wait for a full chunk.
  // Those four bytes follow the chunk, and at offset 12 they start on the
  // second beat.
  assign tail_ahead = 32'(window >> {({1'b0, offset} + 5'd16), 3'b000});

  // take is the smaller of window_bytes and need. The decisions below
  // compare both against their bounds in parallel instead of waiting for
  // take, because they feed the step and pop of the cursor.
  logic         need_full;
  logic         seg_short;
  logic         window_covers;
  logic         take_full;
  logic         take_nonzero;
  logic         take_whole_window;

  assign need_full         = ~(seg_known & (seg_left < 17'd16));
  assign seg_short         = seg_known & (seg_left <= 17'd16);
  assign need              = need_full ? 5'd16 : seg_left[4:0];
  assign window_covers     = (window_bytes >= {1'b0, need});
  assign take              = window_covers ? need : window_bytes[4:0];
  assign take_full         = need_full & (window_bytes >= 6'd16);
  assign take_nonzero      = (window_bytes != 6'd0) & (need != 5'd0);
  assign take_whole_window = (window_bytes <= {1'b0, need});

  assign window_ready = w0_valid & (window_covers | end_in_window);
  assign empty_packet = dgram_ended | (seg_known & (seg_left == 17'd0));
  assign last_chunk   = empty_packet
                      | (seg_short & (window_bytes >= seg_left[5:0]))
                      | (end_in_window & take_whole_window);
  assign chunk_trunc  = seg_known & ({12'd0, (empty_packet ? 5'd0 : take)} != seg_left);
  assign bad_word     = pkt_bad | ~(sampled | sample_now);

  always_comb begin
    sample_now = 1'b0;
    sample_hi  = 1'b0;
    if (!pkt_bad && !sampled && !empty_packet) begin
      if (cfg_dtls) begin
        sample_now = (chunk_index == 2'd0) & take_full;
        sample_hi  = (offset != 4'd0);
      end else if (chunk_index == 2'd0) begin
        sample_now = take_full & (offset <= 4'd12) & (window_bytes >= 6'd20);
        sample_hi  = 1'b1;
      end else begin
        sample_now = (chunk_index == 2'd1) & p0_full & (window_bytes >= 6'd4) & (need >= 5'd4);
        sample_hi  = (offset >= 4'd13);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor sources
  // ---------------------------------------------------------------------------

  logic [2:0]   early_left;
  logic [1:0]   early_lane;
  logic         early_slot;
  logic         early_idle;

  logic         bad_pending;
  logic [1:0]   bad_lane;
  logic         bad_slot;
  logic [3:0]   bad_status;

  logic         job_wait;
  logic         job_run;
  logic [4:0]   hp_left;
  logic         hp_free;

  assign hp_free    = (hp_left == 5'd0);

  // ---------------------------------------------------------------------------
  // Payload queue
  // ---------------------------------------------------------------------------

  logic [127:0] pq_data  [4];
  logic [4:0]   pq_count [4];
  logic         pq_last  [4];
  logic [1:0]   pq_lane  [4];
  logic         pq_slot  [4];
  logic [2:0]   pq_fill;
  logic         pq_push;
  logic         pq_pop;
  logic [2:0]   pq_index;
  logic [127:0] pq_in_data;
  logic [4:0]   pq_in_count;

  assign pq_pop   = pay_valid & pay_ready;
  assign pq_index = pq_fill - {2'd0, pq_pop};

  assign pay_valid = (pq_fill != 3'd0);
  assign pay_data  = pq_data[0];
  assign pay_count = pq_count[0];
  assign pay_last  = pq_last[0];
  assign pay_lane  = pq_lane[0];
  assign pay_slot  = pq_slot[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pq_fill <= 3'd0;
    end else begin
      pq_fill <= pq_fill + {2'd0, pq_push} - {2'd0, pq_pop};
    end
  end

  // The free entry at pq_index takes the chunk in every cycle, and only
  // pq_fill waits for the late step_pay, so the push never reaches the
  // enables of the data flops.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (pq_pop && i < 3) begin
        pq_data[i]  <= pq_data[i + 1];
        pq_count[i] <= pq_count[i + 1];
        pq_last[i]  <= pq_last[i + 1];
        pq_lane[i]  <= pq_lane[i + 1];
        pq_slot[i]  <= pq_slot[i + 1];
      end
      if (pq_index == 3'(i)) begin
        pq_data[i]  <= pq_in_data;
        pq_count[i] <= pq_in_count;
        pq_last[i]  <= last_chunk;
        pq_lane[i]  <= pkt_lane;
        pq_slot[i]  <= pkt_slot;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Cursor steps
  // ---------------------------------------------------------------------------

  logic         step_read;
  logic         step_start;
  logic         step_head1;
  logic         step_pay;
  logic [4:0]   consume;
  logic [4:0]   offset_sum;
  logic         pop_last;

  assign step_read  = (cstate == Idle) & w0_valid & early_idle & ~job_wait;
  // A header step waits for its header bytes only, not for a full chunk,
  // because the ingress hold admits no beat past the header of a DTLS record
  // whose length field is still unread.
  logic [5:0]   head1_need;

  assign head1_need = pkt_align - 6'd16;

  assign step_start = (cstate == Start) & first_ready & w0_valid
                    & ((window_bytes >= 6'd16) | (window_bytes >= align_point) | end_in_window) & ~job_wait;
  assign step_head1 = (cstate == Head1) & w0_valid & ((window_bytes >= head1_need) | end_in_window) & ~job_wait;
  // The job registers are read until the engine is done, so a further
  // sample waits for that cycle.
  assign step_pay   = (cstate == Pay) & granted & (pq_fill != 3'd4) & ~job_wait
                    & (empty_packet | window_ready)
                    & ~(last_chunk & bad_word & bad_pending)
                    & ~(sample_now & job_run & ~hp_done);

  logic [5:0]   start_take;
  logic         head_short;
  logic         cid_bad;

  assign start_take = (window_bytes < 6'd16) ? window_bytes : 6'd16;
  assign cid_bad    = (cfg_cidlen > 5'd20);

  // Header steps
  logic [4:0]   start_consume;
  logic         start_short;
  logic [4:0]   head1_consume;
  logic         head1_short;

  // A datagram that ends exactly after the first 16 bytes of a longer header
  // is short too, because Head1 would read the next datagram's bytes.
  always_comb begin
    start_consume = 5'd0;
    start_short   = 1'b0;
    if (!dgram_seen || !first_ok || cid_bad) begin
      start_consume = 5'd0;
    end else if (align_point > 6'd16) begin
      start_consume = start_take[4:0];
      start_short   = end_in_window & (window_bytes <= 6'd16);
    end else begin
      start_consume = (start_take < align_point) ? start_take[4:0] : align_point[4:0];
      start_short   = (start_take < align_point);
    end
    head1_consume = (start_take < head1_need) ? start_take[4:0] : head1_need[4:0];
    head1_short   = (start_take < head1_need);
  end

  always_comb begin
    consume    = 5'd0;
    head_short = 1'b0;
    if (step_start) begin
      consume    = start_consume;
      head_short = start_short;
    end else if (step_head1) begin
      consume    = head1_consume;
      head_short = head1_short;
    end else if (step_pay && !empty_packet) begin
      consume = take;
    end
  end

  assign offset_sum = {1'b0, offset} + consume;

  // Pops
  // Each step's pop is decided from its own byte count, and the late step
  // only picks one. A payload chunk pops the first beat when both window_bytes
  // and need reach w0_left. A chunk that ends the datagram inside the second
  // beat retires both beats at once.
  logic         start_pop;
  logic         head1_pop;
  logic         pay_pop;
  logic         start_pop2;
  logic         head1_pop2;
  logic         pop2_ready;

  assign start_pop  = (start_consume != 5'd0) & (start_consume >= w0_left);
  assign head1_pop  = (head1_consume != 5'd0) & (head1_consume >= w0_left);
  assign pay_pop    = take_nonzero & (need >= w0_left) & (window_bytes >= {1'b0, w0_left});
  assign start_pop2 = ({1'b0, start_consume} == window_bytes);
  assign head1_pop2 = ({1'b0, head1_consume} == window_bytes);
  assign pop2_ready = ~head_last[0] & w1_valid & head_last[1];

  assign pop      = w0_valid & ((step_start & start_pop)
                               | (step_head1 & head1_pop)
                               | (step_pay & ~empty_packet & pay_pop));
  assign pop2     = pop & pop2_ready & ((step_start & start_pop2)
                                      | (step_head1 & head1_pop2)
                                      | (step_pay & take_whole_window));
  assign pop_last = pop & (head_last[0] | pop2);

  // Position sums
  // The upper bits are incremented from registers in parallel with the
  // cursor, and only the select waits for the low carry.
  logic [5:0]   pos_low;
  logic [15:0]  pos_next;
  logic [5:0]   pay_low;
  logic [10:0]  pay_next;
  logic [5:0]   seg_low;
  logic [16:0]  seg_next;

  assign pos_low  = {1'b0, pos[4:0]} + {1'b0, consume};
  assign pos_next = {pos_low[5] ? (pos[15:5] + 11'd1) : pos[15:5], pos_low[4:0]};
  assign pay_low  = {1'b0, pay_bytes[4:0]} + {1'b0, take};
  assign pay_next = {pay_low[5] ? (pay_bytes[10:5] + 6'd1) : pay_bytes[10:5], pay_low[4:0]};
  assign seg_low  = {1'b0, seg_left[4:0]} - {1'b0, take};
  assign seg_next = {seg_low[5] ? (seg_left[16:5] - 12'd1) : seg_left[16:5], seg_low[4:0]};

  assign pq_push     = step_pay;
  assign pq_in_data  = chunk;
  assign pq_in_count = empty_packet ? 5'd1 : take;

  // ---------------------------------------------------------------------------
  // Cursor registers
  // ---------------------------------------------------------------------------

  logic [4:0]   seq_at;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cstate      <= Idle;
      offset      <= 4'd0;
      pos         <= 16'd0;
      dgram_ended <= 1'b0;
      dgram_flow  <= 8'd0;
      dgram_seen  <= 1'b0;
      cursor_tag  <= 3'd0;
      pkt_align   <= 6'd0;
      pkt_bad     <= 1'b0;
      pkt_status  <= StatusOk;
      seg_known   <= 1'b0;
      seg_left    <= 17'd0;
      need_alloc  <= 1'b0;
      granted     <= 1'b0;
      pkt_lane    <= 2'd0;
      pkt_slot    <= 1'b0;
      chunk_index <= 2'd0;
      sampled     <= 1'b0;
      p0_full     <= 1'b0;
      pay_bytes   <= 11'd0;
      seq_at      <= 5'd0;
    end else begin
      // byte position
      if (pop) begin
        offset <= (head_last[0] || pop2) ? 4'd0 : 4'(offset_sum - 5'd16);
      end else begin
        offset <= 4'(offset_sum);
      end
      pos <= pos_next;
      if (pop_last) begin
        dgram_ended <= 1'b1;
      end

      // grant
      if (alloc_grant) begin
        need_alloc <= 1'b0;
        granted    <= 1'b1;
        pkt_lane   <= alloc_lane;
        pkt_slot   <= alloc_slot;
      end

      case (cstate)
        Idle: begin
          if (step_read) begin
            cstate      <= Read;
            dgram_flow  <= buf_flow[read_slot];
            dgram_seen  <= seen_now[read_slot];
            dgram_ended <= 1'b0;
            cursor_tag  <= cursor_tag + 3'd1;
            pos         <= 16'd0;
          end
        end

        Read: begin
          cstate      <= Start;
          need_alloc  <= 1'b1;
          granted     <= 1'b0;
          chunk_index <= 2'd0;
          sampled     <= 1'b0;
          p0_full     <= 1'b0;
          pay_bytes   <= 11'd0;
          seg_known   <= 1'b0;
          pkt_bad     <= 1'b0;
          pkt_status  <= StatusOk;
        end

        Start: begin
          if (step_start) begin
            seq_at <= 5'd1 + (dtls_cid ? cfg_cidlen : 5'd0);
            if (!dgram_seen) begin
              cstate     <= Pay;
              pkt_align  <= 6'd0;
              pkt_bad    <= 1'b1;
              pkt_status <= StatusFlow;
            end else if (!first_ok || cid_bad) begin
              cstate     <= Pay;
              pkt_align  <= 6'd0;
              pkt_bad    <= 1'b1;
              pkt_status <= StatusHeader;
            end else begin
              pkt_align <= align_point;
              if (head_short) begin
                cstate     <= Pay;
                pkt_bad    <= 1'b1;
                pkt_status <= StatusHeader;
              end else if (align_point > 6'd16) begin
                cstate <= Head1;
              end else begin
                cstate <= Pay;
                if (cfg_dtls && dtls_len) begin
                  seg_known <= 1'b1;
                  seg_left  <= {1'b0, record_length};
                end
              end
            end
          end
        end

        Head1: begin
          if (step_head1) begin
            cstate <= Pay;
            if (head_short) begin
              pkt_bad    <= 1'b1;
              pkt_status <= StatusHeader;
            end else if (cfg_dtls && hbuf[2]) begin
              seg_known <= 1'b1;
              seg_left  <= {1'b0, record_length};
            end
          end
        end

        Pay: begin
          if (step_pay) begin
            if (chunk_index != 2'd3) begin
              chunk_index <= chunk_index + 2'd1;
            end
            if (chunk_index == 2'd0) begin
              p0_full <= take_full;
            end
            if (sample_now) begin
              sampled <= 1'b1;
            end
            if (!empty_packet) begin
              pay_bytes <= pay_next;
              seg_left  <= seg_next;
            end
            if (last_chunk) begin
              granted     <= 1'b0;
              chunk_index <= 2'd0;
              sampled     <= 1'b0;
              p0_full     <= 1'b0;
              pay_bytes   <= 11'd0;
              seg_known   <= 1'b0;
              pkt_bad     <= 1'b0;
              pkt_status  <= StatusOk;
              if (dgram_ended || pop_last) begin
                cstate <= Idle;
              end else begin
                cstate     <= Start;
                need_alloc <= 1'b1;
              end
            end
          end
        end

        default: begin
          cstate <= Idle;
        end
      endcase
    end
  end

  // Packet start
  // A packet that follows another in the same datagram starts where the
  // cursor stands in the cycle after the last chunk, so pkt_start is loaded
  // from pos then instead of from the late pos_next.
  logic         start_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      pkt_start     <= 16'd0;
    end else begin
      start_pending <= (cstate == Pay) & step_pay & last_chunk & ~dgram_ended & ~pop_last;
      if (cstate == Read) begin
        pkt_start <= 16'd0;
      end else if (start_pending) begin
        pkt_start <= pos;
      end
    end
  end

  // First byte at the cursor
  // The byte is taken in a cycle when the cursor stands, so the start
  // decision reads it from a flop. A packet that follows another in the same
  // datagram therefore starts a cycle after the cursor reaches it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_byte  <= 8'd0;
      first_ready <= 1'b0;
    end else begin
      first_byte  <= chunk[7:0];
      first_ready <= w0_valid & (consume == 5'd0);
    end
  end

  // Segment end for the ingress check
  // The sum is invariant while the segment is known, so it is registered and
  // the check treats the first cycle of a segment as unsafe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_end   <= 17'd0;
      seg_ready <= 1'b0;
    end else begin
      seg_end   <= {1'b0, pos} + seg_left + 17'd2;
      seg_ready <= seg_known;
    end
  end

  // header bytes and the raw number bytes
  always_ff @(posedge clk) begin
    if (step_start) begin
      hbuf <= {128'd0, keep_low(chunk, start_take)};
    end
    if (step_head1) begin
      hbuf[255:128] <= keep_low(chunk, start_take);
    end
    if (step_pay && chunk_index == 2'd0) begin
      pn_raw     <= chunk[31:0];
      sample_low <= chunk[127:32];
    end
  end

  // ---------------------------------------------------------------------------
  // Flow memory read
  // ---------------------------------------------------------------------------

  assign fm_rd   = step_read;
  assign fm_flow = buf_flow[read_slot];

  // ---------------------------------------------------------------------------
  // Allocation
  // ---------------------------------------------------------------------------

  // The request falls in the grant cycle itself, so that a registered
  // grant is never answered twice.
  assign alloc_req        = need_alloc & early_idle & ~alloc_grant;
  assign alloc_flow       = dgram_flow;
  assign alloc_valid_seen = dgram_seen;
  assign alloc_protocol   = cfg_dtls;

  rxdec_counter u_cnt_rx (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (alloc_grant),
    .value     (cnt_rx)
  );

  // ---------------------------------------------------------------------------
  // Packet end
  // ---------------------------------------------------------------------------

  // The last chunk's count is added to the running total in the cycle after,
  // from flops, because take settles late and the dispatch reads the sum
  // only with end_valid.
  logic [10:0]  end_base;
  logic [4:0]   end_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_lane  <= 2'd0;
      end_slot  <= 1'b0;
      end_base  <= 11'd0;
      end_take  <= 5'd0;
      end_trunc <= 1'b0;
    end else begin
      end_valid <= step_pay & last_chunk;
      if (step_pay && last_chunk) begin
        end_lane  <= pkt_lane;
        end_slot  <= pkt_slot;
        end_base  <= pay_bytes;
        end_take  <= empty_packet ? 5'd0 : take;
        end_trunc <= chunk_trunc;
      end
    end
  end

  assign end_payload_bytes = end_base + 11'(end_take);

  // ---------------------------------------------------------------------------
  // Header job: sample to AES
  // ---------------------------------------------------------------------------

  logic [1:0]   job_lane;
  logic         job_slot;
  logic [7:0]   job_flow;
  logic         job_dtls;
  logic         job_suite;
  logic [5:0]   job_align;
  logic [4:0]   job_target;
  logic         job_seq16;
  logic [255:0] job_hbuf;
  logic [31:0]  job_raw;
  logic [31:0]  sample_tail;

  logic [7:0]   seq_byte0;
  logic [7:0]   seq_byte1;

  assign seq_byte0 = hbuf[8*seq_at +: 8];
  assign seq_byte1 = hbuf[8*(seq_at + 5'd1) +: 8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_wait  <= 1'b0;
      job_run   <= 1'b0;
      hp_start  <= 1'b0;
      hp_left   <= 5'd0;
      job_suite <= 1'b0;
    end else begin
      hp_start <= 1'b0;
      if (step_pay && sample_now) begin
        job_wait  <= 1'b1;
        job_suite <= cfg_suite;
      end
      if (job_wait && hp_free && !hp_start) begin
        job_wait <= 1'b0;
        hp_start <= 1'b1;
      end
      if (hp_start) begin
        job_run <= 1'b1;
      end else if (hp_done) begin
        job_run <= 1'b0;
      end
      if (hp_start) begin
        hp_left <= job_suite ? 5'd28 : 5'd20;
      end else if (!hp_free) begin
        hp_left <= hp_left - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_pay && sample_now) begin
      sample_tail <= (chunk_index == 2'd0) ? tail_ahead : chunk[31:0];
      job_lane    <= pkt_lane;
      job_slot    <= pkt_slot;
      job_flow    <= dgram_flow;
      job_dtls    <= cfg_dtls;
      job_align   <= pkt_align;
      job_target  <= cfg_dtls ? seq_at : pkt_align[4:0];
      job_seq16   <= hbuf[3];
      job_hbuf    <= hbuf;
      if (cfg_dtls) begin
        job_raw <= {16'd0, seq_byte1, seq_byte0};
      end else if (chunk_index == 2'd0) begin
        job_raw <= chunk[31:0];
      end else begin
        job_raw <= pn_raw;
      end
    end
  end

  // The key row stays until the next datagram read, which waits for the job
  // to start. The sample is assembled from the chunk registers, which hold
  // their first chunk until the job starts, since no chunk is taken while
  // job_wait is high.
  assign hp_aes256 = job_suite;
  assign hp_key    = fm_hpkey;
  assign hp_block  = job_dtls ? {sample_low, pn_raw} : {sample_tail, sample_low};
  assign rp_rd     = hp_start;
  assign rp_flow   = job_flow;

  // ---------------------------------------------------------------------------
  // Header protection removal
  // ---------------------------------------------------------------------------

  logic [7:0]   mask   [5];
  logic [7:0]   plain  [4];
  logic [7:0]   first_plain;
  logic [2:0]   mark_bytes;
  logic [5:0]   head_len;
  logic [31:0]  truncated;
  logic [255:0] head_clear;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      mask[i] = hp_result[8*i +: 8];
    end
    if (job_dtls) begin
      first_plain = job_hbuf[7:0];
      mark_bytes  = job_seq16 ? 3'd2 : 3'd1;
      head_len    = job_align;
      for (int i = 0; i < 4; i++) begin
        plain[i] = job_raw[8*i +: 8] ^ mask[i];
      end
    end else begin
      first_plain = job_hbuf[7:0] ^ (mask[0] & 8'h1f);
      mark_bytes  = {1'b0, first_plain[1:0]} + 3'd1;
      head_len    = job_align + {3'd0, mark_bytes};
      for (int i = 0; i < 4; i++) begin
        plain[i] = job_raw[8*i +: 8] ^ mask[i + 1];
      end
    end
    case (mark_bytes)
      3'd1:    truncated = {24'd0, plain[0]};
      3'd2:    truncated = {16'd0, plain[0], plain[1]};
      3'd3:    truncated = {8'd0, plain[0], plain[1], plain[2]};
      default: truncated = {plain[0], plain[1], plain[2], plain[3]};
    endcase
  end

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      logic [5:0] rel;
      rel = 6'(j) - {1'b0, job_target};
      if (6'(j) >= {1'b0, job_target} && rel < {3'd0, mark_bytes}) begin
        head_clear[8*j +: 8] = plain[rel[1:0]];
      end else if (j == 0) begin
        head_clear[8*j +: 8] = first_plain;
      end else if (6'(j) < head_len) begin
        head_clear[8*j +: 8] = job_hbuf[8*j +: 8];
      end else begin
        head_clear[8*j +: 8] = 8'h00;
      end
    end
  end

  logic [255:0] post_head;
  logic [5:0]   post_hlen;
  logic [2:0]   post_offset;
  logic [1:0]   post_keyphase;
  logic [1:0]   post_lane;
  logic         post_slot;
  logic [1:0]   post_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_step <= 2'd0;
      rp_chk    <= 1'b0;
    end else begin
      rp_chk <= hp_done;
      if (hp_done) begin
        post_step <= 2'd1;
      end else if (post_step != 2'd0) begin
        post_step <= post_step + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hp_done) begin
      post_head     <= head_clear;
      post_hlen     <= head_len;
      post_offset   <= job_dtls ? 3'd0 : mark_bytes;
      post_keyphase <= job_dtls ? job_hbuf[1:0] : {1'b0, first_plain[2]};
      post_lane     <= job_lane;
      post_slot     <= job_slot;
      rp_trunc      <= truncated;
      rp_pnlen      <= 2'(mark_bytes - 3'd1);
      rp_dtls       <= job_dtls;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor words
  // ---------------------------------------------------------------------------

  logic         send_post;
  logic         send_verdict;
  logic         send_early;
  logic         send_bad;

  assign send_verdict = rp_res_valid;
  assign send_post    = (post_step == 2'd1) | (post_step == 2'd2);
  assign send_early   = ~send_verdict & ~send_post & ~early_idle;
  assign send_bad     = ~send_verdict & ~send_post & early_idle & bad_pending;

  // early_idle is kept as a flop of its own, because it gates the allocation
  // request that the dispatch answers in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_left  <= 3'd0;
      early_idle  <= 1'b1;
      early_lane  <= 2'd0;
      early_slot  <= 1'b0;
      bad_pending <= 1'b0;
      bad_lane    <= 2'd0;
      bad_slot    <= 1'b0;
      bad_status  <= StatusOk;
    end else begin
      if (alloc_grant) begin
        early_left <= 3'd4;
        early_idle <= 1'b0;
        early_lane <= alloc_lane;
        early_slot <= alloc_slot;
      end else if (send_early) begin
        early_left <= early_left - 3'd1;
        early_idle <= early_left == 3'd1;
      end
      if (send_bad) begin
        bad_pending <= 1'b0;
      end
      if (step_pay && last_chunk && bad_word) begin
        bad_pending <= 1'b1;
        bad_lane    <= pkt_lane;
        bad_slot    <= pkt_slot;
        bad_status  <= pkt_bad ? pkt_status : StatusHeader;
      end
    end
  end

  logic         desc_job;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid   <= 1'b0;
      desc_lane    <= 2'd0;
      desc_slot    <= 1'b0;
      desc_index   <= 3'd0;
      desc_data    <= '0;
      desc_job     <= 1'b0;
      hdr_valid    <= 1'b0;
      hdr_lane     <= 2'd0;
      hdr_slot     <= 1'b0;
      hdr_status   <= StatusOk;
      hdr_hlen     <= 6'd0;
      hdr_pn       <= 64'd0;
      hdr_keyphase <= 2'd0;
    end else begin
      desc_valid <= send_verdict | send_post | send_early | send_bad;
      hdr_valid  <= send_verdict | send_bad;
      desc_job   <= send_verdict;
      if (send_verdict) begin
        desc_lane    <= post_lane;
        desc_slot    <= post_slot;
        desc_index   <= 3'd6;
        desc_data    <= {54'd0, ~rp_res_replay, post_offset, post_hlen, rp_res_pn};
        hdr_lane     <= post_lane;
        hdr_slot     <= post_slot;
        hdr_status   <= rp_res_replay ? 4'd2 : StatusOk;
        hdr_hlen     <= post_hlen;
        hdr_pn       <= rp_res_pn;
        hdr_keyphase <= post_keyphase;
      end else if (send_post) begin
        desc_lane  <= post_lane;
        desc_slot  <= post_slot;
        desc_index <= (post_step == 2'd1) ? 3'd4 : 3'd5;
        desc_data  <= (post_step == 2'd1) ? post_head[127:0] : post_head[255:128];
      end else if (send_early) begin
        desc_lane  <= early_lane;
        desc_slot  <= early_slot;
        desc_index <= 3'd4 - early_left;
        case (early_left)
          3'd4:    desc_data <= fm_key[127:0];
          3'd3:    desc_data <= cfg_suite ? fm_key[255:128] : 128'd0;
          3'd2:    desc_data <= fm_ivh[223:96];
          default: desc_data <= {30'd0, cfg_dtls, cfg_suite, fm_ivh[95:0]};
        endcase
      end else if (send_bad) begin
        desc_lane    <= bad_lane;
        desc_slot    <= bad_slot;
        desc_index   <= 3'd6;
        desc_data    <= 128'd0;
        hdr_lane     <= bad_lane;
        hdr_slot     <= bad_slot;
        hdr_status   <= bad_status;
        hdr_hlen     <= 6'd0;
        hdr_pn       <= 64'd0;
        hdr_keyphase <= 2'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ingress ready and the header AES hold
  // ---------------------------------------------------------------------------

  logic [15:0]  port_pos;
  logic [2:0]   port_tag;
  logic         port_first_next;
  logic [15:0]  port_pos_next;
  logic [2:0]   port_tag_next;
  logic [15:0]  push_pos;
  logic [15:0]  port_pos_ahead;
  logic [2:0]   push_tag;
  logic [16:0]  sample_end;
  logic         hp_soon;
  logic         admit_unsafe;
  logic [2:0]   cooldown;
  logic         hold_safe;
  logic         hold_sample;
  logic         push_safe;
  logic         push_sample;
  logic         safe_next;
  logic         ready_next;

  // Only a last beat can be short, and the position is not read again before
  // the next first beat reloads it, so every beat counts as 16 bytes here.
  assign push_pos = port_first ? 16'd16 : port_pos_ahead;
  assign push_tag = port_first ? (port_tag + 3'd1) : port_tag;

  assign port_first_next = push ? in_tlast : port_first;
  assign port_pos_next   = push ? push_pos : port_pos;
  assign port_tag_next   = push ? push_tag : port_tag;

  // Packet limits for the ingress check
  // The limits are registered from the cursor a cycle late. They change only
  // when the cursor changes state, so the check treats that cycle as unsafe,
  // and also the cycle after, when pkt_start was loaded late. In Start the
  // limit moves from the first two bytes to the end of the header once the
  // first byte is read, and the late copy is the smaller one.
  logic [16:0]  start_limit;
  logic [16:0]  sample_start;
  logic [6:0]   start_reach;
  cursor_state_t limit_state;

  assign start_reach = (cstate == Start && first_ready) ? {1'b0, align_point} + (cfg_dtls ? 7'd0 : 7'd4) : 7'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_end   <= 17'd0;
      sample_start <= 17'd0;
      start_limit  <= 17'd0;
      limit_state  <= Idle;
    end else begin
      sample_end   <= {1'b0, pkt_start} + {11'd0, pkt_align} + (cfg_dtls ? 17'd16 : 17'd20);
      sample_start <= {1'b0, pkt_start} + {11'd0, pkt_align} + (cfg_dtls ? 17'd0 : 17'd4);
      start_limit  <= {1'b0, pkt_start} + {10'd0, start_reach};
      if (start_pending)
        limit_state <= Idle;
      else
        limit_state <= cstate;
    end
  end
  assign hp_soon    = (hp_left <= 5'd3) & ~job_wait & ~hp_start;

  // Record at the cursor still owns the next sample
  // A DTLS record with a length field qualifies only once the field has
  // been read and covers the sample. A beat admitted for a shorter record
  // would complete a later record's sample, which is loaded only after that
  // record's start and allocation and so misses the verdict deadline.
  logic         sample_owned;

  always_comb begin
    case (cstate)
      Start:   sample_owned = first_ready & ~(cfg_dtls & first_byte[2]);
      Head1:   sample_owned = ~(cfg_dtls & hbuf[2]);
      Pay:     sample_owned = ~pkt_bad & ~sampled & need_full;
      default: sample_owned = 1'b0;
    endcase
  end

  // A beat may complete a sample only if the engine is free by the time the
  // sample can be loaded. Beats that cannot complete one pass freely.
  function automatic logic beat_safe(
    input logic [15:0]   beat_pos,
    input logic [2:0]    beat_tag,
    input logic [2:0]    tag,
    input cursor_state_t state,
    input cursor_state_t limit_for,
    input logic [16:0]   start_at,
    input logic [16:0]   first_sample,
    input logic [16:0]   last_sample,
    input logic          owned,
    input logic          known,
    input logic          free,
    input logic [16:0]   segment_end
  );
    beat_safe = 1'b0;
    if (beat_tag == tag && state != Idle && state == limit_for) begin
      case (state)
        Start: beat_safe = start_at > {1'b0, beat_pos};
        Head1: beat_safe = first_sample > {1'b0, beat_pos};
        Pay: begin
          if (owned && last_sample > {1'b0, beat_pos}) begin
            beat_safe = first_sample > {1'b0, beat_pos};
          end else if (known) begin
            beat_safe = free & (segment_end > {1'b0, beat_pos});
          end else begin
            beat_safe = 1'b1;
          end
        end
        default: beat_safe = 1'b0;
      endcase
    end
  endfunction

  function automatic logic beat_sample(
    input logic [2:0]    beat_tag,
    input logic [2:0]    count,
    input logic [2:0]    tag,
    input cursor_state_t state,
    input logic          owned,
    input logic          engine_granted,
    input logic          engine_soon,
    input logic [2:0]    queue_fill,
    input logic [2:0]    wait_left
  );
    beat_sample = (beat_tag == tag)
                & ((state == Start) | (state == Head1) | (state == Pay))
                & owned & engine_granted & engine_soon & (queue_fill <= 3'd1)
                & (count <= 3'd2) & (wait_left == 3'd0);
  endfunction

  // Both outcomes of the port handshake are prepared from registers, and
  // in_tvalid and in_tlast only steer the last gates.
  // The ready register ignores this cycle's pops, which come late from the
  // cursor, so it is conservative by at most one beat.
  always_comb begin
    hold_safe   = port_first
                | beat_safe(port_pos, port_tag, cursor_tag, cstate, limit_state, start_limit,
                            sample_start, sample_end, sample_owned, seg_known, seg_ready, seg_end);
    hold_sample = beat_sample(port_tag, buf_count, cursor_tag, cstate, sample_owned,
                              granted, hp_soon, pq_fill, cooldown);
    push_safe   = beat_safe(push_pos, push_tag, cursor_tag, cstate, limit_state, start_limit,
                            sample_start, sample_end, sample_owned, seg_known, seg_ready, seg_end);
    push_sample = beat_sample(push_tag, buf_count + 3'd1, cursor_tag, cstate, sample_owned,
                              granted, hp_soon, pq_fill, cooldown)
                & ~admit_unsafe;
  end

  assign safe_next  = push ? (in_tlast | push_safe) : hold_safe;
  assign ready_next = push ? ((buf_count != 3'd3) & (in_tlast | push_safe | push_sample))
                           : ((buf_count != 3'd4) & (hold_safe | hold_sample));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_tready      <= 1'b0;
      admit_unsafe   <= 1'b0;
      cooldown       <= 3'd0;
      port_first     <= 1'b1;
      port_pos       <= 16'd0;
      port_pos_ahead <= 16'd16;
      port_tag       <= 3'd0;
    end else begin
      in_tready    <= ready_next;
      admit_unsafe <= ~safe_next;
      if (push && admit_unsafe) begin
        cooldown <= 3'd6;
      end else if (cooldown != 3'd0) begin
        cooldown <= cooldown - 3'd1;
      end
      port_first <= port_first_next;
      port_pos   <= port_pos_next;
      port_tag   <= port_tag_next;
      if (push) begin
        port_pos_ahead <= push_pos + 16'd16;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Install hold
  // ---------------------------------------------------------------------------

  // Registered here, since the flow table sits apart from the parser. The
  // flow table skips its first drain cycle, which still sees the answer for
  // the cycle before the valid bit was cleared.
  logic hdr_match;

  always_comb begin
    hdr_match = (cstate != Idle) & dgram_seen & (dgram_flow == inst_query_flow);
    for (int i = 0; i < 4; i++) begin
      if ({1'b0, 2'(i) - read_slot} < buf_count && buf_first[i] && seen_now[i] && buf_flow[i] == inst_query_flow) begin
        hdr_match = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_pending <= 1'b0;
    end else begin
      hdr_pending <= hdr_match;
    end
  end

  // ---------------------------------------------------------------------------
  // Header verdict deadline
  // ---------------------------------------------------------------------------

  rxdec_hdr_check u_hdr_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .check_rst_n (check_rst_n),
    .push       (push),
    .pop_count  (pop_count),
    .count      (buf_count),
    .sample     (step_pay & sample_now),
    .sample_hi  (sample_hi),
    .job_start  (hp_start),
    .job_aes256 (job_suite),
    .job_done   (hp_done),
    .verdict    (desc_valid & desc_job),
    .engine_busy(hp_busy)
  );

  // ---------------------------------------------------------------------------
  // Simulation checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n && check_rst_n) begin
      early_idle_agrees : assert (early_idle == (early_left == 3'd0));
    end
  end

endmodule
