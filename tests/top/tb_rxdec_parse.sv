// =============================================================================
// tb_rxdec_parse.sv : Header path testbench with a dispatch stand-in
// =============================================================================

module tb_rxdec_parse;

  logic clk;
  logic rst_n;
  logic check_rst_n;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Header path
  // ---------------------------------------------------------------------------

  logic         in_tvalid;
  logic         in_tready;
  logic [127:0] in_tdata;
  logic [15:0]  in_tkeep;
  logic         in_tlast;
  logic [7:0]   in_tuser;

  logic [255:0] flow_valid;
  logic         fm_rd;
  logic [7:0]   fm_flow;
  logic [255:0] fm_key;
  logic [255:0] fm_hpkey;
  logic [255:0] fm_ivh;
  logic [6:0]   fm_config_n;
  logic [7:0]   inst_query_flow;
  logic         hdr_pending;
  logic         hp_start;
  logic         hp_aes256;
  logic [255:0] hp_key;
  logic [127:0] hp_block;
  logic         hp_busy;
  logic         hp_done;
  logic [127:0] hp_result;
  logic         rp_rd;
  logic [7:0]   rp_flow;
  logic         rp_chk;
  logic [31:0]  rp_trunc;
  logic [1:0]   rp_pnlen;
  logic         rp_dtls;
  logic         rp_res_valid;
  logic [63:0]  rp_res_pn;
  logic         rp_res_replay;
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
  logic [31:0]  cnt_rx;

  logic [31:0]  stg_config;
  logic [63:0]  stg_start;
  logic [255:0] stg_key;
  logic [255:0] stg_hpkey;
  logic [95:0]  stg_iv;
  logic [127:0] stg_hash;
  logic [127:0] stg_window;
  logic         cmd_req;
  logic         cmd_remove;
  logic [7:0]   cmd_flow;
  logic         slave_in_reset;
  logic         cmd_busy;
  logic         cmd_cancelled;
  logic         inst_wr_req;
  logic [7:0]   inst_wr_flow;
  logic [63:0]  inst_wr_pn;
  logic [127:0] inst_wr_window;
  logic         inst_wr_done;
  logic         commit_done;
  logic         commit_ok;

  assign check_rst_n = rst_n;

  rxdec_parse u_parse (.*);

  rxdec_hp_aes u_hp_aes (
    .clk       (clk),
    .rst_n     (rst_n),
    .check_rst_n (rst_n),
    .start     (hp_start),
    .aes256    (hp_aes256),
    .key       (hp_key),
    .block_in  (hp_block),
    .busy      (hp_busy),
    .done      (hp_done),
    .block_out (hp_result)
  );

  rxdec_replay u_replay (
    .check_rst_n (rst_n),
    .commit_req  (1'b0),
    .commit_flow (8'd0),
    .commit_pn   (64'd0),
    .*
  );

  rxdec_flow_table u_flow_table (
    .inst_pending (1'b0),
    .*
  );

  // ---------------------------------------------------------------------------
  // Known masks
  // ---------------------------------------------------------------------------

  // RFC 9001, Appendix A.2: header protection key and sample, mask 437b9aec36
  localparam logic [127:0] HpKey128  = 128'h9f50449e04a0e810283a1e9933adedd2;
  localparam logic [127:0] Sample128 = 128'hd1b1c98dd7689fb8ec11d242b123dc9b;
  localparam logic [39:0]  Mask128   = 40'h437b9aec36;
  // FIPS-197, Appendix C.3: AES-256 key and plaintext, output 8ea2b7ca51...
  localparam logic [255:0] HpKey256  = 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f;
  localparam logic [127:0] Sample256 = 128'h00112233445566778899aabbccddeeff;
  localparam logic [39:0]  Mask256   = 40'h8ea2b7ca51;

  // ---------------------------------------------------------------------------
  // Expected packets
  // ---------------------------------------------------------------------------

  typedef byte unsigned bytes_t[$];

  typedef struct {
    string       name;
    bytes_t      payload;
    bytes_t      header;
    int          status;
    int          hlen;
    int          offset;
    logic [63:0] pn;
    logic [63:0] nonce;
    logic [1:0]  keyphase;
    logic        trunc;
    int          flow;
  } expect_t;

  expect_t expected [$];
  expect_t in_slot [8];
  bit      slot_busy [8];
  bytes_t  got_payload [8];
  logic [127:0] got_word [8][7];
  bit      got_index [8][7];
  bit      got_end [8];
  bit      got_hdr [8];
  int      got_status [8];
  int      got_hlen [8];
  logic [63:0] got_pn [8];
  logic [1:0]  got_keyphase [8];
  int      got_bytes [8];
  bit      got_trunc [8];
  int      errors;
  int      packets_done;
  int      packets_sent;

  logic [255:0] flow_key [256];
  logic [127:0] flow_hash [256];
  logic [95:0]  flow_iv [256];
  logic [31:0]  flow_config [256];

  function automatic byte unsigned byte_of(input logic [255:0] value, input int bytes, input int index);
    return value[8*(bytes - 1 - index) +: 8];
  endfunction

  // ---------------------------------------------------------------------------
  // Packet builders
  // ---------------------------------------------------------------------------

  function automatic bytes_t quic_packet(input int flow, input int cid_length, input logic [39:0] mask,
                                         input logic [127:0] sample, input int pn_length,
                                         input logic [31:0] truncated, input bit key_phase,
                                         input int total, output expect_t exp);
    bytes_t packet;
    bytes_t plain_header;
    byte unsigned first;
    first = 8'h40 | (key_phase ? 8'h04 : 8'h00) | 8'(pn_length - 1) | 8'h18;
    plain_header.push_back(first);
    for (int i = 0; i < cid_length; i++) plain_header.push_back(8'(8'hc0 + i));
    for (int i = 0; i < pn_length; i++) plain_header.push_back(truncated[8*(pn_length - 1 - i) +: 8]);
    packet = plain_header;
    packet[0] = first ^ (byte_of(mask, 5, 0) & 8'h1f);
    for (int i = 0; i < pn_length; i++) begin
      packet[1 + cid_length + i] = plain_header[1 + cid_length + i] ^ byte_of(mask, 5, 1 + i);
    end
    while (packet.size() < 1 + cid_length + 4) packet.push_back(8'h5a);
    for (int i = 0; i < 16; i++) packet.push_back(byte_of(sample, 16, i));
    while (packet.size() < total) packet.push_back(8'(packet.size() * 7));
    exp.flow     = flow;
    exp.header   = plain_header;
    exp.status   = 0;
    exp.hlen     = plain_header.size();
    exp.offset   = pn_length;
    exp.keyphase = {1'b0, key_phase};
    exp.trunc    = 1'b0;
    exp.payload  = packet[1 + cid_length : $];
    return packet;
  endfunction

  function automatic bytes_t dtls_record(input int flow, input int cid_length, input bit has_cid,
                                         input bit seq16, input bit has_length, input logic [1:0] epoch_bits,
                                         input logic [39:0] mask, input logic [127:0] sample,
                                         input logic [15:0] seq_number, input int cipher_bytes,
                                         input int length_field, output expect_t exp);
    bytes_t packet;
    bytes_t plain_header;
    bytes_t cipher;
    int seq_at;
    plain_header.push_back(8'h20 | (has_cid ? 8'h10 : 8'h00) | (seq16 ? 8'h08 : 8'h00)
                           | (has_length ? 8'h04 : 8'h00) | 8'(epoch_bits));
    if (has_cid) for (int i = 0; i < cid_length; i++) plain_header.push_back(8'(8'ha0 + i));
    seq_at = plain_header.size();
    if (seq16) plain_header.push_back(seq_number[15:8]);
    plain_header.push_back(seq_number[7:0]);
    if (has_length) begin
      plain_header.push_back(8'(length_field >> 8));
      plain_header.push_back(8'(length_field));
    end
    for (int i = 0; i < 16 && i < cipher_bytes; i++) cipher.push_back(byte_of(sample, 16, i));
    while (cipher.size() < cipher_bytes) cipher.push_back(8'(cipher.size() * 13 + 1));
    packet = plain_header;
    packet[seq_at] = plain_header[seq_at] ^ byte_of(mask, 5, 0);
    if (seq16) packet[seq_at + 1] = plain_header[seq_at + 1] ^ byte_of(mask, 5, 1);
    foreach (cipher[i]) packet.push_back(cipher[i]);
    exp.flow     = flow;
    exp.header   = plain_header;
    exp.status   = 0;
    exp.hlen     = plain_header.size();
    exp.offset   = 0;
    exp.keyphase = epoch_bits;
    exp.trunc    = 1'b0;
    exp.payload  = cipher;
    return packet;
  endfunction

  // ---------------------------------------------------------------------------
  // Ingress driver
  // ---------------------------------------------------------------------------

  int gap_percent;

  task automatic send_datagram(input int flow, input bytes_t datagram);
    int index;
    index = 0;
    while (index < datagram.size()) begin
      @(negedge clk);
      if ($urandom_range(99) < gap_percent) begin
        in_tvalid = 1'b0;
        continue;
      end
      in_tvalid = 1'b1;
      in_tuser  = 8'(flow);
      in_tdata  = '0;
      in_tkeep  = '0;
      for (int i = 0; i < 16 && index + i < datagram.size(); i++) begin
        in_tdata[8*i +: 8] = datagram[index + i];
        in_tkeep[i]        = 1'b1;
      end
      in_tlast = (index + 16 >= datagram.size());
      @(posedge clk);
      #1;
      while (!in_tready) begin
        @(posedge clk);
        #1;
      end
      index += 16;
    end
    @(negedge clk);
    in_tvalid = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Flow install through the core handshake
  // ---------------------------------------------------------------------------

  task automatic install(input int flow, input logic suite, input logic dtls, input int cid_length,
                         input logic [15:0] epoch, input logic [255:0] hp, input logic [63:0] start,
                         input logic [127:0] window);
    @(negedge clk);
    flow_key[flow]    = {8{8'(flow), 24'h4b4559}};
    flow_hash[flow]   = {4{8'(flow), 24'h484853}};
    flow_iv[flow]     = {3{8'(flow), 24'h495649}};
    flow_config[flow] = {epoch, 3'd0, 5'(cid_length), 6'd0, dtls, suite};
    stg_config = flow_config[flow];
    stg_key    = flow_key[flow];
    stg_hash   = flow_hash[flow];
    stg_iv     = flow_iv[flow];
    stg_hpkey  = '0;
    for (int i = 0; i < 32; i++) stg_hpkey[8*i +: 8] = hp[8*(31 - i) +: 8];
    stg_start  = start;
    stg_window = window;
    cmd_flow   = 8'(flow);
    cmd_remove = 1'b0;
    cmd_req    = 1'b1;
    while (!cmd_busy) @(negedge clk);
    cmd_req = 1'b0;
    while (cmd_busy) @(negedge clk);
    if (!flow_valid[flow]) begin
      errors++;
      $display("FAIL install of flow %0d left it invalid", flow);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Dispatch stand-in and monitors
  // ---------------------------------------------------------------------------

  int grant_delay;
  int next_slot;
  int ready_percent;

  always @(negedge clk) begin
    alloc_grant = 1'b0;
    pay_ready   = ($urandom_range(99) < ready_percent);
    if (rst_n && alloc_req) begin
      if (grant_delay > 0) begin
        grant_delay--;
      end else begin
        for (int k = 0; k < 8; k++) begin
          int s;
          s = (next_slot + k) % 8;
          if (!slot_busy[s] && !alloc_grant) begin
            alloc_grant = 1'b1;
            alloc_lane  = 2'(s >> 1);
            alloc_slot  = s[0];
            next_slot   = s + 1;
            slot_busy[s] = 1'b1;
            if (expected.size() == 0) begin
              errors++;
              $display("FAIL grant with no packet expected");
            end else begin
              in_slot[s] = expected.pop_front();
            end
            got_payload[s].delete();
            got_end[s] = 1'b0;
            got_hdr[s] = 1'b0;
            for (int w = 0; w < 7; w++) got_index[s][w] = 1'b0;
            grant_delay = $urandom_range(2);
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (pay_valid && pay_ready) begin
        int s;
        s = {pay_lane, pay_slot};
        if (!slot_busy[s]) begin
          errors++;
          $display("FAIL payload beat for free slot %0d", s);
        end
        for (int i = 0; i < pay_count; i++) got_payload[s].push_back(pay_data[8*i +: 8]);
        if (pay_last) got_end[s] = got_end[s] | 1'b0;
      end
      if (desc_valid) begin
        int s;
        s = {desc_lane, desc_slot};
        if (got_index[s][desc_index]) begin
          errors++;
          $display("FAIL %s: descriptor word %0d twice", in_slot[s].name, desc_index);
        end
        if (desc_index == 3'd6) begin
          for (int w = 0; w < 4; w++) begin
            if (!got_index[s][w]) begin
              errors++;
              $display("FAIL %s: verdict word before word %0d", in_slot[s].name, w);
            end
          end
        end
        got_index[s][desc_index] = 1'b1;
        got_word[s][desc_index]  = desc_data;
      end
      if (hdr_valid) begin
        int s;
        s = {hdr_lane, hdr_slot};
        got_hdr[s]      = 1'b1;
        got_status[s]   = hdr_status;
        got_hlen[s]     = hdr_hlen;
        got_pn[s]       = hdr_pn;
        got_keyphase[s] = hdr_keyphase;
      end
      if (end_valid) begin
        int s;
        s = {end_lane, end_slot};
        got_end[s]   = 1'b1;
        got_bytes[s] = end_payload_bytes;
        got_trunc[s] = end_trunc;
      end
    end
  end

  // Packet complete once its end, verdict and every payload byte are in
  always @(negedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (slot_busy[s] && got_end[s] && got_hdr[s] && got_payload[s].size() >= got_bytes[s]
          && !(pay_valid && {pay_lane, pay_slot} == 3'(s))) begin
        check_packet(s);
        slot_busy[s] = 1'b0;
        packets_done++;
      end
    end
  end

  task automatic check_packet(input int s);
    expect_t e;
    bit bad;
    logic [255:0] header_words;
    int flow;
    e    = in_slot[s];
    flow = e.flow;
    bad  = 1'b0;
    if (got_status[s] != e.status || got_hlen[s] != e.hlen || got_trunc[s] != e.trunc) begin
      bad = 1'b1;
      $display("  status %0d hlen %0d trunc %0d, expected %0d %0d %0d", got_status[s], got_hlen[s],
               got_trunc[s], e.status, e.hlen, e.trunc);
    end
    if (got_bytes[s] != e.payload.size()) begin
      bad = 1'b1;
      $display("  payload bytes %0d, expected %0d", got_bytes[s], e.payload.size());
    end
    for (int i = 0; i < e.payload.size() && i < got_payload[s].size(); i++) begin
      if (got_payload[s][i] != e.payload[i]) begin
        bad = 1'b1;
        $display("  payload byte %0d is %h, expected %h", i, got_payload[s][i], e.payload[i]);
        break;
      end
    end
    if (!got_index[s][6] || got_word[s][6][73] != (e.status == 0) || got_word[s][6][69:64] != 6'(e.hlen)) begin
      bad = 1'b1;
      $display("  verdict word %h", got_word[s][6]);
    end
    if (e.status == 0 || e.status == 2) begin
      header_words = '0;
      foreach (e.header[i]) header_words[8*i +: 8] = e.header[i];
      if (got_pn[s] != e.pn || got_word[s][6][63:0] != e.nonce || got_word[s][6][72:70] != 3'(e.offset)
          || got_keyphase[s] != e.keyphase) begin
        bad = 1'b1;
        $display("  pn %h nonce %h offset %0d keyphase %0d, expected %h %h %0d %0d", got_pn[s],
                 got_word[s][6][63:0], got_word[s][6][72:70], got_keyphase[s], e.pn, e.nonce, e.offset,
                 e.keyphase);
      end
      if (!got_index[s][4] || !got_index[s][5] || {got_word[s][5], got_word[s][4]} != header_words) begin
        bad = 1'b1;
        $display("  header %h, expected %h", {got_word[s][5], got_word[s][4]}, header_words);
      end
      if (got_word[s][0] != flow_key[flow][127:0]
          || got_word[s][1] != (flow_config[flow][0] ? flow_key[flow][255:128] : 128'd0)
          || got_word[s][2] != flow_hash[flow]
          || got_word[s][3] != {30'd0, flow_config[flow][1:0], flow_iv[flow]}) begin
        bad = 1'b1;
        $display("  key words wrong");
      end
    end
    if (bad) begin
      errors++;
      $display("FAIL %s (lane %0d slot %0d)", e.name, s >> 1, s & 1);
    end else begin
      $display("ok   %s", e.name);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  function automatic expect_t refused(input string name, input bytes_t payload, input int status,
                                      input int flow);
    expect_t e;
    e.name     = name;
    e.payload  = payload;
    e.header.delete();
    e.status   = status;
    e.hlen     = 0;
    e.offset   = 0;
    e.pn       = 64'd0;
    e.nonce    = 64'd0;
    e.keyphase = 2'd0;
    e.trunc    = 1'b0;
    e.flow     = flow;
    return e;
  endfunction

  task automatic expect_packet(input expect_t e);
    expected.push_back(e);
    packets_sent++;
  endtask

  task automatic wait_drained(input int limit);
    int cycles;
    cycles = 0;
    while ((packets_done < packets_sent) && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (packets_done < packets_sent) begin
      errors++;
      $display("FAIL %0d packets still open after %0d cycles", packets_sent - packets_done, limit);
      packets_done = packets_sent;
    end
  endtask

  int start_times [$];

  always @(posedge clk) begin
    if (rst_n && hp_start) start_times.push_back($time / 10);
  end

  initial begin
    bytes_t  datagram;
    bytes_t  record;
    bytes_t  none;
    expect_t e;
    errors         = 0;
    packets_done   = 0;
    packets_sent   = 0;
    grant_delay    = 0;
    next_slot      = 0;
    gap_percent    = 0;
    ready_percent  = 100;
    rst_n          = 1'b0;
    in_tvalid      = 1'b0;
    in_tdata       = '0;
    in_tkeep       = '0;
    in_tlast       = 1'b0;
    in_tuser       = 8'd0;
    cmd_req        = 1'b0;
    cmd_remove     = 1'b0;
    cmd_flow       = 8'd0;
    slave_in_reset = 1'b0;
    stg_config     = '0;
    stg_start      = '0;
    stg_key        = '0;
    stg_hpkey      = '0;
    stg_iv         = '0;
    stg_hash       = '0;
    stg_window     = '0;
    for (int s = 0; s < 8; s++) slot_busy[s] = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;

    // flows: 1 QUIC AES-128 cid 8, 2 DTLS AES-128 cid 4 epoch 3,
    // 3 DTLS AES-256 no cid epoch 7, 4 QUIC AES-256 cid 0,
    // 5 DTLS AES-128 cid 12, 6 DTLS AES-128 no cid; 9 never installed.
    // The epoch in CONFIG bits 31:16 must not reach the nonce.
    install(1, 1'b0, 1'b0, 8, 16'd0, {HpKey128, 128'd0}, 64'h1000, 128'h3);
    install(2, 1'b0, 1'b1, 4, 16'd3, {HpKey128, 128'd0}, 64'h0000_0001_0000_00f0, 128'h1);
    install(3, 1'b1, 1'b1, 0, 16'd7, HpKey256, 64'h40, 128'h1);
    install(4, 1'b1, 1'b0, 0, 16'd0, HpKey256, 64'hffff_fff0, 128'h1);
    install(5, 1'b0, 1'b1, 12, 16'd0, {HpKey128, 128'd0}, 64'h200, 128'h1);
    install(6, 1'b0, 1'b1, 0, 16'd0, {HpKey128, 128'd0}, 64'h100, 128'h1);

    // QUIC, 2-byte number, key phase 1
    datagram = quic_packet(1, 8, Mask128, Sample128, 2, 32'h1005, 1'b1, 100, e);
    e.name = "QUIC 100 bytes, cid 8, pn 2 bytes"; e.pn = 64'h1005; e.nonce = 64'h1005;
    expect_packet(e);
    send_datagram(1, datagram);

    // QUIC, 4-byte number across 2^32, AES-256
    datagram = quic_packet(4, 0, Mask256, Sample256, 4, 32'h0000_0003, 1'b0, 61, e);
    e.name = "QUIC AES-256, cid 0, pn 4 bytes"; e.pn = 64'h1_0000_0003; e.nonce = 64'h1_0000_0003;
    expect_packet(e);
    send_datagram(4, datagram);

    // Three DTLS records at odd offsets, the last without a length field
    datagram.delete();
    record = dtls_record(2, 4, 1'b1, 1'b1, 1'b1, 2'd3, Mask128, Sample128, 16'h00f5, 40, 40, e);
    e.name = "DTLS record 1 of 3"; e.pn = 64'h1_0000_00f5; e.nonce = 64'h1_0000_00f5;
    expect_packet(e);
    foreach (record[i]) datagram.push_back(record[i]);
    record = dtls_record(2, 4, 1'b0, 1'b0, 1'b1, 2'd3, Mask128, Sample128, 16'h00f7, 17, 17, e);
    e.name = "DTLS record 2 of 3"; e.pn = 64'h1_0000_00f7; e.nonce = 64'h1_0000_00f7;
    expect_packet(e);
    foreach (record[i]) datagram.push_back(record[i]);
    record = dtls_record(2, 4, 1'b1, 1'b1, 1'b0, 2'd3, Mask128, Sample128, 16'h0102, 30, 0, e);
    e.name = "DTLS record 3 of 3"; e.pn = 64'h1_0000_0102; e.nonce = 64'h1_0000_0102;
    expect_packet(e);
    foreach (record[i]) datagram.push_back(record[i]);
    send_datagram(2, datagram);

    // Refused datagrams
    datagram.delete();
    for (int i = 0; i < 50; i++) datagram.push_back(8'(i));
    e = refused("unknown flow", datagram, 4, 9);
    expect_packet(e);
    send_datagram(9, datagram);

    datagram = quic_packet(1, 8, Mask128, Sample128, 2, 32'h1006, 1'b0, 40, e);
    datagram[0] = 8'h00;
    e = refused("QUIC first byte 0x00", datagram, 3, 1);
    expect_packet(e);
    send_datagram(1, datagram);

    datagram = quic_packet(1, 8, Mask128, Sample128, 2, 32'h1006, 1'b0, 28, e);
    while (datagram.size() > 28) void'(datagram.pop_back());
    e.payload = datagram[9:$];
    e = refused("QUIC ends before its sample", e.payload, 3, 1);
    expect_packet(e);
    send_datagram(1, datagram);

    // Header-time REPLAY: 0xfff is bit 1 of the installed window
    datagram = quic_packet(1, 8, Mask128, Sample128, 1, 32'hff, 1'b0, 64, e);
    e.name = "QUIC 0xfff already seen"; e.status = 2; e.pn = 64'hfff; e.nonce = 64'hfff;
    expect_packet(e);
    send_datagram(1, datagram);

    // DTLS length field past the datagram end
    record = dtls_record(2, 4, 1'b0, 1'b1, 1'b1, 2'd1, Mask128, Sample128, 16'h0100, 30, 200, e);
    e.name = "DTLS length past the datagram"; e.pn = 64'h1_0000_0100; e.nonce = 64'h1_0000_0100;
    e.trunc = 1'b1;
    expect_packet(e);
    send_datagram(2, record);

    // Full-size QUIC datagram with gaps and a slow dispatch
    gap_percent   = 20;
    ready_percent = 60;
    datagram = quic_packet(1, 8, Mask128, Sample128, 2, 32'h1010, 1'b0, 1500, e);
    e.name = "QUIC 1500 bytes, gaps"; e.pn = 64'h1010; e.nonce = 64'h1010;
    expect_packet(e);
    send_datagram(1, datagram);
    wait_drained(4000);
    gap_percent   = 0;
    ready_percent = 100;

    // Back-to-back 48-byte AES-256 DTLS records, one a datagram
    start_times.delete();
    for (int k = 0; k < 12; k++) begin
      record = dtls_record(3, 0, 1'b0, 1'b1, 1'b1, 2'd2, Mask256, Sample256, 16'(16'h41 + k), 43, 43, e);
      e.name = $sformatf("DTLS AES-256 48 bytes, %0d", k);
      e.pn = 64'(64'h41 + k); e.nonce = 64'(64'h41 + k);
      expect_packet(e);
      fork
        send_datagram(3, record);
      join_none
      wait fork;
    end
    wait_drained(2000);
    if (start_times.size() == 12) begin
      int span;
      span = start_times[11] - start_times[1];
      $display("info header AES starts every %0.1f cycles over records 2 to 12", span / 10.0);
      if (span > 10 * 32) begin
        errors++;
        $display("FAIL header AES interval above 32 cycles");
      end
    end else begin
      errors++;
      $display("FAIL expected 12 header AES starts, saw %0d", start_times.size());
    end

    // QUIC AES-128 at every connection ID length. At 11 bytes the sample
    // starts exactly on the second beat.
    for (int cid = 0; cid <= 20; cid++) begin
      install(32 + cid, 1'b0, 1'b0, cid, 16'd0, {HpKey128, 128'd0}, 64'h1000, 128'h3);
    end
    for (int cid = 0; cid <= 20; cid++) begin
      for (int pn_length = 1; pn_length <= 4; pn_length++) begin
        datagram = quic_packet(32 + cid, cid, Mask128, Sample128, pn_length, 32'h1005, cid[0], 40 + 7 * pn_length, e);
        e.name = $sformatf("QUIC cid %0d, pn %0d bytes", cid, pn_length);
        e.pn = 64'h1005;
        e.nonce = 64'h1005;
        expect_packet(e);
        send_datagram(32 + cid, datagram);
      end
    end
    wait_drained(2000);

    // Datagrams cut exactly after the first 16 bytes of a longer header,
    // each followed at once by a good datagram of another flow
    record = dtls_record(5, 12, 1'b1, 1'b1, 1'b1, 2'd0, Mask128, Sample128, 16'h0201, 30, 30, e);
    datagram = record[0:15];
    e = refused("DTLS cut after 16 of 17 header bytes", none, 3, 5);
    expect_packet(e);
    send_datagram(5, datagram);
    record = dtls_record(2, 4, 1'b1, 1'b1, 1'b1, 2'd3, Mask128, Sample128, 16'h0103, 30, 30, e);
    e.name = "DTLS after a cut datagram"; e.pn = 64'h1_0000_0103; e.nonce = 64'h1_0000_0103;
    expect_packet(e);
    send_datagram(2, record);

    datagram = dtls_record(5, 12, 1'b0, 1'b1, 1'b1, 2'd0, Mask128, Sample128, 16'h0202, 20, 20, e);
    e.name = "DTLS record before a cut record"; e.pn = 64'h202; e.nonce = 64'h202;
    expect_packet(e);
    record = dtls_record(5, 12, 1'b1, 1'b1, 1'b1, 2'd0, Mask128, Sample128, 16'h0203, 30, 30, e);
    for (int i = 0; i < 16; i++) datagram.push_back(record[i]);
    e = refused("DTLS record cut after 16 header bytes", none, 3, 5);
    expect_packet(e);
    send_datagram(5, datagram);
    record = dtls_record(2, 4, 1'b0, 1'b1, 1'b1, 2'd3, Mask128, Sample128, 16'h0104, 30, 30, e);
    e.name = "DTLS after a cut record"; e.pn = 64'h1_0000_0104; e.nonce = 64'h1_0000_0104;
    expect_packet(e);
    send_datagram(2, record);

    record = quic_packet(32 + 17, 17, Mask128, Sample128, 2, 32'h1006, 1'b0, 60, e);
    datagram = record[0:15];
    e = refused("QUIC cid 17 cut after 16 bytes", none, 3, 32 + 17);
    expect_packet(e);
    send_datagram(32 + 17, datagram);
    datagram = quic_packet(1, 8, Mask128, Sample128, 2, 32'h1011, 1'b0, 60, e);
    e.name = "QUIC after a cut datagram"; e.pn = 64'h1011; e.nonce = 64'h1011;
    expect_packet(e);
    send_datagram(1, datagram);
    wait_drained(2000);

    // A record whose length field ends it before its sample, then a record
    // whose sample ends in the next beat. The deadline check in the header
    // path fires if that beat is taken while the first record is at the
    // cursor.
    for (int k = 0; k < 2; k++) begin
      bit aes256;
      int flow;
      aes256 = (k == 1);
      flow = aes256 ? 3 : 6;
      datagram = '{8'h2f, 8'h5f, 8'hb4, 8'h00, 8'h01, 8'he9};
      e = refused($sformatf("DTLS length 1, AES-%0d", aes256 ? 256 : 128), '{8'he9}, 3, flow);
      expect_packet(e);
      record = dtls_record(flow, 0, 1'b0, 1'b1, 1'b0, 2'd0, aes256 ? Mask256 : Mask128,
                           aes256 ? Sample256 : Sample128, aes256 ? 16'h0050 : 16'h0105, 25, 0, e);
      e.name = $sformatf("DTLS after a record shorter than its sample, AES-%0d", aes256 ? 256 : 128);
      e.pn = aes256 ? 64'h50 : 64'h105;
      e.nonce = e.pn;
      expect_packet(e);
      foreach (record[i]) datagram.push_back(record[i]);
      send_datagram(flow, datagram);
      wait_drained(2000);
    end

    repeat (20) @(negedge clk);
    if (cnt_rx != 32'(packets_sent)) begin
      errors++;
      $display("FAIL cnt_rx %0d, expected %0d", cnt_rx, packets_sent);
    end
    if (errors == 0) begin
      $display("PASS tb_rxdec_parse (%0d packets)", packets_sent);
    end else begin
      $display("FAIL tb_rxdec_parse (%0d errors, %0d packets)", errors, packets_sent);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tb_rxdec_parse: timeout");
    $finish;
  end

endmodule
