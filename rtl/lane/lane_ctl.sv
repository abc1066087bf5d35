// =============================================================================
// lane_ctl.sv : lane packet sequencing, tag check and egress
// =============================================================================

module lane_ctl #(
  parameter int UNITS = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         desc_valid,
  input  logic         desc_slot,
  input  logic [2:0]   desc_index,
  input  logic [127:0] desc_data,
  input  logic         rx_seen,
  input  logic         rx_seen_slot,

  input  logic         pay_done,
  input  logic         pay_done_slot,
  input  logic [10:0]  pay_done_bytes,
  input  logic         cipher_hold,

  input  logic         cmd_valid,
  input  logic         cmd_slot,
  input  logic         cmd_full,
  input  logic         credit,

  output logic         cipher_req,
  output logic         cipher_we,
  output logic [7:0]   cipher_addr,
  output logic [127:0] cipher_wdata,
  output logic         egress_req,
  output logic [7:0]   egress_addr,
  input  logic         egress_grant,
  input  logic [127:0] read_data,

  output logic [UNITS-1:0]     aes_load,
  output logic                 aes_256,
  output logic [127:0]         aes_block,
  output logic [255:0]         aes_key,
  input  logic [UNITS-1:0]     aes_busy,
  input  logic [UNITS-1:0]     aes_final,
  input  logic [128*UNITS-1:0] aes_out,

  output logic         hash_start,
  output logic         hash_clear,
  output logic [127:0] hash_block,
  output logic [127:0] hash_key,
  input  logic         hash_busy,
  input  logic [127:0] hash_out,

  output logic         tx_valid,
  output logic [4:0]   tx_count,
  output logic         tx_last,
  output logic [127:0] tx_data,
  output logic         verdict_valid,
  output logic         verdict_slot,
  output logic         verdict_ok,
  output logic         idle
);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_AAD  = 2'd1;
  localparam logic [1:0] KIND_CT   = 2'd2;
  localparam logic [1:0] KIND_TAG  = 2'd3;

  localparam logic [1:0] PHASE_DATA = 2'd0;
  localparam logic [1:0] PHASE_TAG0 = 2'd1;
  localparam logic [1:0] PHASE_TAG1 = 2'd2;

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------

  // Expanded number as a 96-bit big-endian value, right-aligned under the IV
  function automatic logic [95:0] nonce_mask(input logic [63:0] number);
    nonce_mask = 96'h0;
    for (int j = 0; j < 8; j++) begin
      nonce_mask[8*(11-j) +: 8] = number[8*j +: 8];
    end
  endfunction

  function automatic logic [127:0] byte_mask(input logic [4:0] count);
    for (int k = 0; k < 16; k++) begin
      byte_mask[8*k +: 8] = (k < count) ? 8'hff : 8'h00;
    end
  endfunction

  function automatic logic [11:0] cipher_length(input logic [10:0] bytes, input logic [2:0] skip);
    cipher_length = {1'b0, bytes} - {9'd0, skip} - 12'd16;
  endfunction

  // ---------------------------------------------------------------------------
  // Descriptor registers, one set per slot
  // ---------------------------------------------------------------------------

  logic [127:0] key_low   [2];
  logic [127:0] key_high  [2];
  logic [127:0] hash_sub  [2];
  logic [95:0]  nonce_iv  [2];
  logic         suite     [2];
  logic [5:0]   hdr_len   [2];
  logic [2:0]   offset    [2];
  logic         hdr_ok    [2];
  logic [10:0]  pay_bytes [2];
  logic [127:0] enc_j0    [2];

  logic         verdict_word;

  assign verdict_word = desc_valid && (desc_index == 3'd6);

  // Word 3 always comes before word 6, so the nonce is folded into the IV
  // in place.
  always_ff @(posedge clk) begin
    if (desc_valid) begin
      case (desc_index)
        3'd0: key_low[desc_slot] <= desc_data;
        3'd1: key_high[desc_slot] <= desc_data;
        3'd2: hash_sub[desc_slot] <= desc_data;
        3'd3: begin
          nonce_iv[desc_slot] <= desc_data[95:0];
          suite[desc_slot]    <= desc_data[96];
        end
        3'd6: begin
          nonce_iv[desc_slot] <= nonce_iv[desc_slot] ^ nonce_mask(desc_data[63:0]);
          hdr_len[desc_slot]  <= desc_data[69:64];
          offset[desc_slot]   <= desc_data[72:70];
          hdr_ok[desc_slot]   <= desc_data[73];
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pay_done) begin
      pay_bytes[pay_done_slot] <= pay_done_bytes;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet lengths
  // ---------------------------------------------------------------------------

  // A payload shorter than the cipher offset plus the tag fails the packet
  // without decryption.
  logic [11:0] length_diff [2];
  logic [10:0] ct_len      [2];
  logic [6:0]  ct_blocks   [2];
  logic [4:0]  last_bytes  [2];
  logic        len_ok      [2];
  logic [1:0]  aad_blocks  [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      length_diff[s] = cipher_length(pay_bytes[s], offset[s]);
      aad_blocks[s]  = (hdr_len[s] == 6'd0) ? 2'd0 : ((hdr_len[s] > 6'd16) ? 2'd2 : 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      len_ok[s]     <= !length_diff[s][11];
      ct_len[s]     <= length_diff[s][10:0];
      ct_blocks[s]  <= length_diff[s][10:4] + {6'd0, (length_diff[s][3:0] != 4'd0)};
      last_bytes[s] <= (length_diff[s][3:0] == 4'd0) ? 5'd16 : {1'b0, length_diff[s][3:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  logic have_verdict [2];
  logic rx_done      [2];
  logic ready        [2];
  logic started      [2];
  logic good         [2];
  logic read_pending [2];
  logic j0_done      [2];
  logic pt_done      [2];
  logic tag_read     [2];
  logic tag_arrived  [2];
  logic occupied     [2];
  logic free_slot    [2];

  // Signals from the sequencers below
  logic         start_packet;
  logic         start_slot;
  logic         start_good;
  logic         j0_finish [2];
  logic         pt_write;
  logic         tag_arrive;
  logic         op2_slot;
  logic         s_slot;
  logic         s_last;
  logic [127:0] window;
  logic         reader_load;
  logic         reader_slot_next;
  logic         reader_tag_done;
  logic         reader_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        have_verdict[s] <= 1'b0;
        rx_done[s]      <= 1'b0;
        ready[s]        <= 1'b0;
        started[s]      <= 1'b0;
        good[s]         <= 1'b0;
        read_pending[s] <= 1'b0;
        j0_done[s]      <= 1'b0;
        pt_done[s]      <= 1'b0;
        tag_read[s]     <= 1'b0;
        tag_arrived[s]  <= 1'b0;
        occupied[s]     <= 1'b0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        ready[s] <= have_verdict[s] && rx_done[s] && !started[s];

        if (verdict_word && desc_slot == s[0]) begin
          have_verdict[s] <= 1'b1;
        end
        if (pay_done && pay_done_slot == s[0]) begin
          rx_done[s] <= 1'b1;
        end
        if (rx_seen && rx_seen_slot == s[0]) begin
          occupied[s] <= 1'b1;
        end
        if (start_packet && start_slot == s[0]) begin
          started[s]      <= 1'b1;
          ready[s]        <= 1'b0;
          good[s]         <= start_good;
          read_pending[s] <= start_good;
          j0_done[s]      <= 1'b0;
          pt_done[s]      <= (ct_blocks[s] == 7'd0);
          tag_read[s]     <= 1'b0;
          tag_arrived[s]  <= 1'b0;
        end
        if (j0_finish[s]) begin
          j0_done[s] <= 1'b1;
        end
        if (pt_write && s_last && s_slot == s[0]) begin
          pt_done[s] <= 1'b1;
        end
        if (reader_load && reader_slot_next == s[0]) begin
          read_pending[s] <= 1'b0;
        end
        if (reader_tag_done && reader_slot == s[0]) begin
          tag_read[s] <= 1'b1;
        end
        if (tag_arrive && op2_slot == s[0]) begin
          tag_arrived[s] <= 1'b1;
        end

        if (free_slot[s]) begin
          have_verdict[s] <= 1'b0;
          rx_done[s]      <= 1'b0;
          ready[s]        <= 1'b0;
          started[s]      <= 1'b0;
          good[s]         <= 1'b0;
          read_pending[s] <= 1'b0;
          occupied[s]     <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Packet order
  // ---------------------------------------------------------------------------

  // Verdict queue: packets with a verdict word, in arrival order, not started.
  // Start queue: started packets whose lane verdict is not yet reported.
  logic       wait_slot [2];
  logic [1:0] wait_count;
  logic       run_slot  [2];
  logic [1:0] run_count;
  logic       verdict_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 2'd0;
      run_count  <= 2'd0;
    end else begin
      wait_count <= wait_count + {1'b0, verdict_word} - {1'b0, start_packet};
      run_count  <= run_count + {1'b0, start_packet} - {1'b0, verdict_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (start_packet) begin
      wait_slot[0] <= wait_slot[1];
    end
    if (verdict_word) begin
      wait_slot[(wait_count == 2'd0 || (wait_count == 2'd1 && start_packet)) ? 0 : 1] <= desc_slot;
    end

    if (verdict_pop) begin
      run_slot[0] <= run_slot[1];
    end
    if (start_packet) begin
      run_slot[(run_count == 2'd0 || (run_count == 2'd1 && verdict_pop)) ? 0 : 1] <= start_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Cipher front: block loads into the AES
  // ---------------------------------------------------------------------------

  logic       front_slot;
  logic [6:0] front_left;
  logic [7:0] front_counter;
  logic       front_active;
  logic       key_slot;
  logic       head_ready;
  logic       load_block;
  logic       load_j0;

  logic             unit_ready;
  logic [UNITS-1:0] unit_pick;
  logic             block_j0   [UNITS];
  logic             block_slot [UNITS];

  logic         ks_full;
  logic [127:0] ks_data;
  logic         ks_ok;
  logic         ks_push;
  logic [127:0] ks_in;

  assign start_slot   = wait_slot[0];
  assign head_ready   = (wait_count != 2'd0) && ready[start_slot];
  assign start_good   = hdr_ok[start_slot] && len_ok[start_slot];

  // A counter block may load only if its keystream entry will be free when
  // it finishes, so the AES never has to stall.
  assign load_block   = unit_ready && front_active && ks_ok;
  assign start_packet = !front_active && head_ready && (!start_good || unit_ready);
  assign load_j0      = start_packet && start_good;
  assign aes_load     = (load_block || load_j0) ? unit_pick : '0;

  assign key_slot  = front_active ? front_slot : start_slot;
  assign aes_key   = {key_high[key_slot], key_low[key_slot]};
  assign aes_256   = suite[key_slot];
  assign aes_block = {(front_active ? front_counter : 8'h01), 24'h0, nonce_iv[key_slot]};

  // front_active always equals front_left != 0. It is a register of its own
  // because the compare ahead of the key and block selects was the lane's
  // worst path after routing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_left   <= 7'd0;
      front_active <= 1'b0;
    end else if (load_j0) begin
      front_left   <= ct_blocks[start_slot];
      front_active <= (ct_blocks[start_slot] != 7'd0);
    end else if (load_block) begin
      front_left   <= front_left - 7'd1;
      front_active <= (front_left != 7'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (load_j0) begin
      front_slot    <= start_slot;
      front_counter <= 8'd2;
    end else if (load_block) begin
      front_counter <= front_counter + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      if (aes_load[u]) begin
        block_j0[u]   <= load_j0;
        block_slot[u] <= load_j0 ? start_slot : front_slot;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Round unit results
  // ---------------------------------------------------------------------------

  // Counter blocks finish in load order. Both units take the same number of
  // rounds within a packet, and the first counter block of a packet needs a
  // unit that has finished the previous block or the J0 block, so it ends at
  // least 8 cycles after the previous one. Two J0 blocks can finish in the
  // same cycle, but only for different slots.
  always_comb begin
    ks_push = 1'b0;
    ks_in   = aes_out[127:0];
    for (int s = 0; s < 2; s++) begin
      j0_finish[s] = 1'b0;
    end
    for (int u = 0; u < UNITS; u++) begin
      if (aes_final[u] && block_j0[u]) begin
        j0_finish[block_slot[u]] = 1'b1;
      end
      if (aes_final[u] && !block_j0[u]) begin
        ks_push = 1'b1;
        ks_in   = aes_out[128*u +: 128];
      end
    end
  end

  // The tag is folded into E(K, J0) when it is read, so the check only
  // compares the hash with this register.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int u = 0; u < UNITS; u++) begin
        if (aes_final[u] && block_j0[u] && block_slot[u] == s[0]) begin
          enc_j0[s] <= aes_out[128*u +: 128];
        end
      end
      if (tag_arrive && op2_slot == s[0]) begin
        enc_j0[s] <= enc_j0[s] ^ window;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Keystream
  // ---------------------------------------------------------------------------

  if (UNITS == 1) begin : g_single_unit

    assign unit_ready = !aes_busy[0];
    assign unit_pick  = 1'b1;
    assign ks_ok      = !ks_full || pt_write;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ks_full <= 1'b0;
      end else if (ks_push) begin
        ks_full <= 1'b1;
      end else if (pt_write) begin
        ks_full <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (ks_push) begin
        ks_data <= ks_in;
      end
    end

  end else begin : g_dual_unit

    // Blocks go to the first free unit. Each counter block reserves a queue
    // entry at load, and the plaintext write of the oldest entry frees it.
    logic [127:0] ks_entry [2];
    logic         ks_write_ptr;
    logic         ks_read_ptr;
    logic [1:0]   ks_count;
    logic [1:0]   ks_reserved;

    assign unit_ready = !aes_busy[0] || !aes_busy[1];
    assign unit_pick  = !aes_busy[0] ? 2'b01 : 2'b10;
    assign ks_ok      = (ks_reserved != 2'd2) || pt_write;
    assign ks_full    = (ks_count != 2'd0);
    assign ks_data    = ks_entry[ks_read_ptr];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ks_write_ptr <= 1'b0;
        ks_read_ptr  <= 1'b0;
        ks_count     <= 2'd0;
        ks_reserved  <= 2'd0;
      end else begin
        if (ks_push) begin
          ks_write_ptr <= !ks_write_ptr;
        end
        if (pt_write) begin
          ks_read_ptr <= !ks_read_ptr;
        end
        ks_count    <= ks_count + {1'b0, ks_push} - {1'b0, pt_write};
        ks_reserved <= ks_reserved + {1'b0, load_block} - {1'b0, pt_write};
      end
    end

    always_ff @(posedge clk) begin
      if (ks_push) begin
        ks_entry[ks_write_ptr] <= ks_in;
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Staged block register
  // ---------------------------------------------------------------------------

  logic         s_valid;
  logic         s_need_xor;
  logic         s_need_hash;
  logic [6:0]   s_row;
  logic [4:0]   s_bytes;
  logic [127:0] s_data;
  logic         hash_take;

  logic         tag_compare;
  logic         pt_ready;

  // Plaintext goes straight from the keystream and staged block to the port.
  // The last plaintext row can hold the first tag bytes, so it is written
  // only after both tag rows have been read.
  assign pt_ready = ks_full && s_valid && s_need_xor && (!s_last || tag_read[s_slot]);
  assign pt_write = pt_ready && !cipher_hold;

  // ---------------------------------------------------------------------------
  // Reader: header, ciphertext and tag rows
  // ---------------------------------------------------------------------------

  logic       reader_busy;
  logic [1:0] reader_phase;
  logic [6:0] reader_row;
  logic       reader_first;
  logic [1:0] reader_aad_left;
  logic       reader_two_rows;
  logic [6:0] reader_end_row;
  logic [6:0] reader_tag_row;
  logic [3:0] reader_tag_offset;
  logic [2:0] reader_offset;
  logic [4:0] reader_last_bytes;
  logic       reader_candidate;
  logic [1:0] reader_kind;
  logic       reader_credit;
  logic       reader_issue;

  // Read pipeline, stage 1 (macro output) and stage 2 (registered row)
  logic       op1_read;
  logic [1:0] op1_kind;
  logic       op1_slot;
  logic [3:0] op1_offset;
  logic       op1_last;
  logic [6:0] op1_row;
  logic [4:0] op1_bytes;
  logic       op2_read;
  logic [1:0] op2_kind;
  logic [3:0] op2_offset;
  logic       op2_last;
  logic [6:0] op2_row;
  logic [4:0] op2_bytes;

  logic       s_in_flight;

  assign s_in_flight = (op1_read && (op1_kind == KIND_AAD || op1_kind == KIND_CT))
                    || (op2_read && (op2_kind == KIND_AAD || op2_kind == KIND_CT));

  always_comb begin
    reader_candidate = 1'b0;
    reader_slot_next = run_slot[0];
    if (run_count != 2'd0 && read_pending[run_slot[0]]) begin
      reader_candidate = 1'b1;
    end else if (run_count == 2'd2 && read_pending[run_slot[1]]) begin
      reader_candidate = 1'b1;
      reader_slot_next = run_slot[1];
    end
  end

  assign reader_load = !reader_busy && reader_candidate;

  always_comb begin
    case (reader_phase)
      PHASE_DATA: begin
        if (reader_first) begin
          reader_kind = KIND_NONE;
        end else if (reader_aad_left != 2'd0) begin
          reader_kind = KIND_AAD;
        end else begin
          reader_kind = KIND_CT;
        end
      end
      PHASE_TAG0: reader_kind = KIND_NONE;
      default:    reader_kind = KIND_TAG;
    endcase
  end

  always_comb begin
    case (reader_kind)
      KIND_AAD: reader_credit = !s_valid && !s_in_flight;
      KIND_CT:  reader_credit = !s_valid && !s_in_flight;
      KIND_TAG: reader_credit = j0_done[reader_slot];
      default:  reader_credit = 1'b1;
    endcase
  end

  assign reader_issue    = reader_busy && !cipher_hold && !pt_ready && reader_credit;
  assign reader_tag_done = reader_issue && (reader_phase == PHASE_TAG1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_busy <= 1'b0;
    end else if (reader_load) begin
      reader_busy <= 1'b1;
    end else if (reader_tag_done) begin
      reader_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reader_load) begin
      reader_slot       <= reader_slot_next;
      reader_first      <= 1'b1;
      reader_aad_left   <= aad_blocks[reader_slot_next];
      reader_two_rows   <= (hdr_len[reader_slot_next] > 6'd16);
      reader_end_row    <= 7'd2 + ct_blocks[reader_slot_next];
      reader_tag_row    <= 7'd1 + pay_bytes[reader_slot_next][10:4];
      reader_tag_offset <= pay_bytes[reader_slot_next][3:0];
      reader_offset     <= offset[reader_slot_next];
      reader_last_bytes <= last_bytes[reader_slot_next];
      if (hdr_len[reader_slot_next] != 6'd0) begin
        reader_phase <= PHASE_DATA;
        reader_row   <= 7'd0;
      end else if (ct_blocks[reader_slot_next] != 7'd0) begin
        reader_phase <= PHASE_DATA;
        reader_row   <= 7'd2;
      end else begin
        reader_phase <= PHASE_TAG0;
        reader_row   <= 7'd1 + pay_bytes[reader_slot_next][10:4];
      end
    end else if (reader_issue) begin
      case (reader_phase)
        PHASE_DATA: begin
          reader_first <= 1'b0;
          if (reader_kind == KIND_AAD) begin
            reader_aad_left <= reader_aad_left - 2'd1;
          end
          if (reader_row == reader_end_row) begin
            reader_phase <= PHASE_TAG0;
            reader_row   <= reader_tag_row;
          end else if (reader_row == 7'd0) begin
            reader_row <= reader_two_rows ? 7'd1 : 7'd2;
          end else begin
            reader_row <= reader_row + 7'd1;
          end
        end
        PHASE_TAG0: begin
          reader_phase <= PHASE_TAG1;
          reader_row   <= reader_row + 7'd1;
        end
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Staging port requests
  // ---------------------------------------------------------------------------

  assign cipher_req   = pt_write || reader_issue;
  assign cipher_we    = pt_write;
  assign cipher_addr  = pt_write ? {s_slot, s_row} : {reader_slot, reader_row};
  assign cipher_wdata = (ks_data & byte_mask(s_bytes)) ^ s_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op1_read <= 1'b0;
      op2_read <= 1'b0;
    end else begin
      op1_read <= reader_issue;
      op2_read <= op1_read;
    end
  end

  always_ff @(posedge clk) begin
    op1_kind   <= reader_kind;
    op1_slot   <= reader_slot;
    op1_offset <= (reader_kind == KIND_CT) ? {1'b0, reader_offset}
                : ((reader_kind == KIND_TAG) ? reader_tag_offset : 4'd0);
    op1_last   <= (reader_row == reader_end_row);
    op1_row    <= reader_row;
    op1_bytes  <= (reader_row == reader_end_row) ? reader_last_bytes : 5'd16;
    op2_kind   <= op1_kind;
    op2_slot   <= op1_slot;
    op2_offset <= op1_offset;
    op2_last   <= op1_last;
    op2_row    <= op1_row;
    op2_bytes  <= op1_bytes;
  end

  // ---------------------------------------------------------------------------
  // Row window
  // ---------------------------------------------------------------------------

  logic [127:0] prev_row;
  logic [127:0] window_masked;
  logic [255:0] row_pair;
  logic         window_ct;

  assign row_pair      = {read_data, prev_row};
  assign window        = row_pair[8*op2_offset +: 128];
  assign window_ct     = (op2_kind == KIND_CT);
  assign window_masked = window & byte_mask(window_ct ? op2_bytes : 5'd16);

  always_ff @(posedge clk) begin
    if (op2_read) begin
      prev_row <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid     <= 1'b0;
      s_need_xor  <= 1'b0;
      s_need_hash <= 1'b0;
    end else if (op2_read && (op2_kind == KIND_AAD || window_ct)) begin
      s_valid     <= 1'b1;
      s_need_xor  <= window_ct;
      s_need_hash <= 1'b1;
    end else begin
      if (pt_write) begin
        s_need_xor <= 1'b0;
      end
      if (hash_take) begin
        s_need_hash <= 1'b0;
      end
      if ((!s_need_xor || pt_write) && (!s_need_hash || hash_take)) begin
        s_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op2_read && (op2_kind == KIND_AAD || window_ct)) begin
      s_data  <= window_masked;
      s_slot  <= op2_slot;
      s_last  <= window_ct && op2_last;
      s_row   <= op2_row - 7'd1;
      s_bytes <= window_ct ? op2_bytes : 5'd16;
    end
  end

  assign tag_arrive = op2_read && (op2_kind == KIND_TAG);

  // ---------------------------------------------------------------------------
  // Hash sequencing and tag compare
  // ---------------------------------------------------------------------------

  logic         check_valid;
  logic         check_slot;
  logic         check_good;
  logic [6:0]   check_expect;
  logic [6:0]   check_taken;
  logic         check_len_sent;
  logic         len_start;
  logic         fail_verdict;
  logic [127:0] len_block;
  logic [8:0]   aad_bits;
  logic [13:0]  ct_bits;
  logic         tag_match;

  assign check_valid  = (run_count != 2'd0);
  assign check_slot   = run_slot[0];
  assign check_good   = good[check_slot];
  assign check_expect = {5'd0, aad_blocks[check_slot]} + ct_blocks[check_slot];

  assign hash_take = check_valid && check_good && !hash_busy && s_valid && s_need_hash
                  && (s_slot == check_slot) && (check_taken != check_expect);
  assign len_start = check_valid && check_good && !hash_busy && !check_len_sent
                  && (check_taken == check_expect);

  assign aad_bits  = {hdr_len[check_slot], 3'd0};
  assign ct_bits   = {ct_len[check_slot], 3'd0};
  assign len_block = {ct_bits[7:0], 2'd0, ct_bits[13:8], 48'd0,
                      aad_bits[7:0], 7'd0, aad_bits[8], 48'd0};

  assign hash_start = hash_take || len_start;
  assign hash_clear = (check_taken == 7'd0);
  assign hash_block = hash_take ? s_data : len_block;
  assign hash_key   = hash_sub[check_slot];

  assign tag_compare  = check_valid && check_good && check_len_sent && !hash_busy
                     && tag_arrived[check_slot] && pt_done[check_slot];
  assign fail_verdict = check_valid && !check_good;
  assign verdict_pop  = tag_compare || fail_verdict;
  assign tag_match    = (hash_out == enc_j0[check_slot]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_taken    <= 7'd0;
      check_len_sent <= 1'b0;
    end else if (verdict_pop) begin
      check_taken    <= 7'd0;
      check_len_sent <= 1'b0;
    end else begin
      if (hash_take) begin
        check_taken <= check_taken + 7'd1;
      end
      if (len_start) begin
        check_len_sent <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict_slot  <= 1'b0;
      verdict_ok    <= 1'b0;
    end else begin
      verdict_valid <= verdict_pop;
      if (verdict_pop) begin
        verdict_slot <= check_slot;
        verdict_ok   <= tag_compare && tag_match;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Egress
  // ---------------------------------------------------------------------------

  logic       egress_active;
  logic       egress_slot;
  logic [6:0] egress_total;
  logic [6:0] egress_sent;
  logic [1:0] egress_header;
  logic       wait_cmd;
  logic       wait_cmd_slot;
  logic       wait_cmd_full;
  logic [7:0] credits;
  logic       cmd_go;
  logic       go_slot;
  logic       go_full;
  logic [1:0] go_header;
  logic [6:0] go_total;
  logic [6:0] egress_row;
  logic [6:0] egress_plain;
  logic [4:0] egress_bytes;
  logic       egress_last;

  logic       eg1_valid;
  logic       eg1_slot;
  logic       eg1_last;
  logic [4:0] eg1_bytes;
  logic       eg2_valid;
  logic       eg2_slot;
  logic       eg2_last;
  logic [4:0] eg2_bytes;

  // One record command may wait while the previous record is being read.
  assign cmd_go    = !egress_active && (wait_cmd || cmd_valid);
  assign go_slot   = wait_cmd ? wait_cmd_slot : cmd_slot;
  assign go_full   = wait_cmd ? wait_cmd_full : cmd_full;
  assign go_header = aad_blocks[go_slot];
  assign go_total  = {5'd0, go_header} + ((go_full && good[go_slot]) ? ct_blocks[go_slot] : 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_cmd <= 1'b0;
    end else if (cmd_valid && !(cmd_go && !wait_cmd)) begin
      wait_cmd <= 1'b1;
    end else if (cmd_go) begin
      wait_cmd <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && !(cmd_go && !wait_cmd)) begin
      wait_cmd_slot <= cmd_slot;
      wait_cmd_full <= cmd_full;
    end
  end

  assign egress_req   = egress_active && (credits != 8'd0);
  assign egress_plain = egress_sent - {5'd0, egress_header};
  assign egress_row   = (egress_sent < {5'd0, egress_header}) ? egress_sent : egress_plain + 7'd2;
  assign egress_addr  = {egress_slot, egress_row};
  assign egress_last  = (egress_sent == egress_total - 7'd1);

  always_comb begin
    if (egress_sent < {5'd0, egress_header}) begin
      if (egress_sent == 7'd0) begin
        egress_bytes = (hdr_len[egress_slot] > 6'd16) ? 5'd16 : hdr_len[egress_slot][4:0];
      end else begin
        egress_bytes = hdr_len[egress_slot][4:0] - 5'd16;
      end
    end else if (egress_plain == ct_blocks[egress_slot] - 7'd1) begin
      egress_bytes = last_bytes[egress_slot];
    end else begin
      egress_bytes = 5'd16;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_active <= 1'b0;
      credits       <= 8'd0;
    end else begin
      credits <= credits + {7'd0, credit} - {7'd0, egress_grant};
      if (cmd_go) begin
        egress_active <= (go_total != 7'd0);
      end else if (egress_grant && egress_last) begin
        egress_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_go) begin
      egress_slot   <= go_slot;
      egress_total  <= go_total;
      egress_header <= go_header;
      egress_sent   <= 7'd0;
    end else if (egress_grant) begin
      egress_sent <= egress_sent + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg1_valid <= 1'b0;
      eg2_valid <= 1'b0;
    end else begin
      eg1_valid <= egress_grant;
      eg2_valid <= eg1_valid;
    end
  end

  always_ff @(posedge clk) begin
    eg1_slot <= egress_slot;
    eg2_slot <= eg1_slot;
  end

  // The beat fields load only with a grant, so tx_last and tx_count are
  // known from reset on even while no record has been set up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg1_last  <= 1'b0;
      eg1_bytes <= 5'd0;
      eg2_last  <= 1'b0;
      eg2_bytes <= 5'd0;
    end else begin
      if (egress_grant) begin
        eg1_last  <= egress_last;
        eg1_bytes <= egress_bytes;
      end
      eg2_last  <= eg1_last;
      eg2_bytes <= eg1_bytes;
    end
  end

  // The registered macro output drives tx_data directly. It carries other
  // rows in cycles without tx_valid.
  assign tx_valid = eg2_valid;
  assign tx_count = eg2_bytes;
  assign tx_last  = eg2_last;
  assign tx_data  = read_data;

  // A record of no beats frees its slot at once, any other one with its
  // last beat.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      free_slot[s] = (cmd_go && go_total == 7'd0 && go_slot == s[0])
                  || (eg2_valid && eg2_last && eg2_slot == s[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !occupied[0] && !occupied[1];
    end
  end

endmodule
