// =============================================================================
// rxdec_hp_aes.sv : Header protection AES-128/256 block encryption
// =============================================================================

module rxdec_hp_aes (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         check_rst_n,
  input  logic         start,
  input  logic         aes256,
  input  logic [255:0] key,
  input  logic [127:0] block_in,
  output logic         busy,
  output logic         done,
  output logic [127:0] block_out
);

  // ---------------------------------------------------------------------------
  // Byte functions
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] xtime(input logic [7:0] value);
    xtime = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [127:0] shift_rows(input logic [127:0] value);
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 4; row++) begin
        shift_rows[8*(row + 4*column) +: 8] = value[8*(row + 4*((column + row) % 4)) +: 8];
      end
    end
  endfunction

  function automatic logic [127:0] mix_columns(input logic [127:0] value);
    for (int column = 0; column < 4; column++) begin
      mix_columns[32*column +: 32] = mix_column(value[32*column +: 32]);
    end
  endfunction

  function automatic logic [31:0] mix_column(input logic [31:0] column);
    logic [7:0] s0;
    logic [7:0] s1;
    logic [7:0] s2;
    logic [7:0] s3;
    s0 = column[7:0];
    s1 = column[15:8];
    s2 = column[23:16];
    s3 = column[31:24];
    mix_column[7:0]   = xtime(s0) ^ xtime(s1) ^ s1 ^ s2 ^ s3;
    mix_column[15:8]  = s0 ^ xtime(s1) ^ xtime(s2) ^ s2 ^ s3;
    mix_column[23:16] = s0 ^ s1 ^ xtime(s2) ^ xtime(s3) ^ s3;
    mix_column[31:24] = xtime(s0) ^ s0 ^ s1 ^ s2 ^ xtime(s3);
  endfunction

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic         running;
  logic         phase_b;
  logic [3:0]   round;
  logic         suite256;
  logic [7:0]   rcon;
  logic [127:0] state;
  logic [63:0]  sbox_state;
  logic [127:0] low_part;
  logic [127:0] round_key;
  logic [127:0] prev_key;

  logic         last_round;
  logic         key_step;
  logic         rcon_step;

  assign last_round = suite256 ? (round == 4'd14) : (round == 4'd10);
  assign busy       = running | done;
  assign block_out  = state;

  // AES-256 round 1 uses key bytes 16..31 as they are, and every second
  // expansion after that skips RotWord and the round constant.
  assign key_step  = running & ~phase_b & (~suite256 | (round != 4'd1));
  assign rcon_step = ~suite256 | ~round[0];

  // ---------------------------------------------------------------------------
  // S-boxes
  // ---------------------------------------------------------------------------

  logic [63:0]  data_sbox_in;
  logic [63:0]  data_sbox_out;
  logic [31:0]  key_word;
  logic [31:0]  key_sbox_out;
  logic [31:0]  key_sbox_word;
  logic [31:0]  key_sub;

  // The first half of each round rotates the state by 64 bits, so the data
  // S-boxes always read state[63:0] and no half select lies in the round.
  // They read their own copy of those bits, which drives nothing else.
  assign data_sbox_in = sbox_state;

  // The key S-box output is registered a cycle ahead of the expansion step,
  // which falls in the first half of a round. The word comes from round_key
  // in the half before, or from the key row in the start cycle, because
  // AES-128 makes round key 1 in its first half round.
  assign key_word = running ? round_key[127:96] : (aes256 ? key[255:224] : key[127:96]);

  for (genvar i = 0; i < 8; i++) begin : g_data_sbox
    aes_sbox u_sbox (
      .in_byte  (data_sbox_in[8*i +: 8]),
      .out_byte (data_sbox_out[8*i +: 8])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_key_sbox
    aes_sbox u_sbox (
      .in_byte  (key_word[8*i +: 8]),
      .out_byte (key_sbox_out[8*i +: 8])
    );
  end

  // ---------------------------------------------------------------------------
  // Round key expansion
  // ---------------------------------------------------------------------------

  // RotWord is applied after SubWord, which gives the same word because the
  // S-box works on bytes.
  logic [127:0] key_base;
  logic [31:0]  key_mix;
  logic [31:0]  base_sum1;
  logic [31:0]  base_sum2;
  logic [31:0]  base_sum3;
  logic [127:0] next_key;

  assign key_base  = suite256 ? prev_key : round_key;
  assign key_sub   = rcon_step ? {key_sbox_word[7:0], key_sbox_word[31:8]} : key_sbox_word;
  assign key_mix   = key_sub ^ {24'd0, (rcon_step ? rcon : 8'h00)};
  assign base_sum1 = key_base[63:32] ^ key_base[31:0];
  assign base_sum2 = key_base[95:64] ^ base_sum1;
  assign base_sum3 = key_base[127:96] ^ base_sum2;

  logic [31:0]  word0;
  logic [31:0]  word1;
  logic [31:0]  word2;
  logic [31:0]  word3;

  assign word0    = key_base[31:0] ^ key_mix;
  assign word1    = base_sum1 ^ key_mix;
  assign word2    = base_sum2 ^ key_mix;
  assign word3    = base_sum3 ^ key_mix;
  assign next_key = {word3, word2, word1, word0};

  // ---------------------------------------------------------------------------
  // Round function
  // ---------------------------------------------------------------------------

  // ShiftRows and MixColumns are linear, so each half of the S-box output
  // is carried through them alone. The first half's share is registered,
  // and the second half adds its own share to it with the round key.
  logic [127:0] low_shifted;
  logic [127:0] high_shifted;
  logic [127:0] high_part;
  logic [127:0] round_out;

  assign low_shifted  = shift_rows({64'd0, data_sbox_out});
  assign high_shifted = shift_rows({data_sbox_out, 64'd0});
  assign high_part    = last_round ? high_shifted : mix_columns(high_shifted);
  assign round_out    = high_part ^ low_part ^ round_key;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running  <= 1'b0;
      done     <= 1'b0;
      phase_b  <= 1'b0;
      round    <= 4'd0;
      suite256 <= 1'b0;
      rcon     <= 8'h01;
    end else begin
      done <= running & phase_b & last_round;
      if (start) begin
        running  <= 1'b1;
        phase_b  <= 1'b0;
        round    <= 4'd1;
        suite256 <= aes256;
        rcon     <= 8'h01;
      end else if (running) begin
        phase_b <= ~phase_b;
        if (phase_b) begin
          round <= round + 4'd1;
          if (last_round) begin
            running <= 1'b0;
          end
        end
        if (key_step & rcon_step) begin
          rcon <= xtime(rcon);
        end
      end
    end
  end

  // Start only loads the registers, so the key row and the start pulse
  // reach no S-box in that cycle. AES-128 makes round key 1 in the first
  // half round like every later one.
  always_ff @(posedge clk) begin
    if (start) begin
      state     <= block_in ^ key[127:0];
      round_key <= aes256 ? key[255:128] : key[127:0];
      prev_key  <= key[127:0];
    end else if (running) begin
      if (phase_b) begin
        state <= round_out;
      end else begin
        state    <= {state[63:0], state[127:64]};
        low_part <= last_round ? low_shifted : mix_columns(low_shifted);
      end
      if (key_step) begin
        round_key <= next_key;
        prev_key  <= round_key;
      end
    end
  end

  always_ff @(posedge clk) begin
    key_sbox_word <= key_sbox_out;
  end

  // The copy has no hold term, so synthesis keeps it apart from state.
  always_ff @(posedge clk) begin
    if (start) begin
      sbox_state <= block_in[63:0] ^ key[63:0];
    end else if (phase_b) begin
      sbox_state <= round_out[63:0];
    end else begin
      sbox_state <= state[127:64];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && check_rst_n) begin
      assert (!(start && busy)) else $error("rxdec_hp_aes: start while busy");
    end
  end

endmodule
