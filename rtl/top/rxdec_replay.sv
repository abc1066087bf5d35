// =============================================================================
// rxdec_replay.sv : Packet number expansion, replay window and commit
// =============================================================================

module rxdec_replay (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         check_rst_n,

  input  logic         rp_rd,
  input  logic [7:0]   rp_flow,
  input  logic         rp_chk,
  input  logic [31:0]  rp_trunc,
  input  logic [1:0]   rp_pnlen,
  input  logic         rp_dtls,
  output logic         rp_res_valid,
  output logic [63:0]  rp_res_pn,
  output logic         rp_res_replay,

  input  logic         commit_req,
  input  logic [7:0]   commit_flow,
  input  logic [63:0]  commit_pn,
  output logic         commit_done,
  output logic         commit_ok,

  input  logic         inst_wr_req,
  input  logic [7:0]   inst_wr_flow,
  input  logic [63:0]  inst_wr_pn,
  input  logic [127:0] inst_wr_window,
  output logic         inst_wr_done
);

  // ---------------------------------------------------------------------------
  // Row port arbitration
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    Idle,
    Read,
    Latch,
    Compare,
    Resolve,
    Update,
    Write,
    Done
  } commit_state_t;

  commit_state_t cstate;
  logic          op_install;
  logic [7:0]    op_flow;
  logic [63:0]   op_pn;
  logic [127:0]  op_window;
  logic          op_ok;

  logic          row_ce;
  logic          row_we;
  logic [7:0]    row_flow;
  logic [63:0]   row_pn_wdata;
  logic [127:0]  row_win_wdata;
  logic          commit_read;
  logic          commit_write;

  // Header reads always win the port, and a commit never forwards its
  // pending row to them.
  assign commit_read   = (cstate == Read) & ~rp_rd;
  assign commit_write  = (cstate == Write) & ~rp_rd & op_ok;
  assign row_ce        = rp_rd | commit_read | commit_write;
  assign row_we        = commit_write;
  assign row_flow      = rp_rd ? rp_flow : op_flow;
  assign row_pn_wdata  = op_pn;
  assign row_win_wdata = op_window;

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  logic [63:0]  pn_rdata;
  logic [63:0]  win_rdata [4];
  logic         bank_read;

  rxdec_sram_256x64 u_pn_ram (
    .clk   (clk),
    .ce    (row_ce),
    .we    (row_we),
    .addr  (row_flow),
    .wdata (row_pn_wdata),
    .rdata (pn_rdata)
  );

  rxdec_sram_128x64 u_win_ram0 (
    .clk   (clk),
    .ce    (row_ce & ~row_flow[0]),
    .we    (row_we),
    .addr  (row_flow[7:1]),
    .wdata (row_win_wdata[63:0]),
    .rdata (win_rdata[0])
  );

  rxdec_sram_128x64 u_win_ram1 (
    .clk   (clk),
    .ce    (row_ce & ~row_flow[0]),
    .we    (row_we),
    .addr  (row_flow[7:1]),
    .wdata (row_win_wdata[127:64]),
    .rdata (win_rdata[1])
  );

  rxdec_sram_128x64 u_win_ram2 (
    .clk   (clk),
    .ce    (row_ce & row_flow[0]),
    .we    (row_we),
    .addr  (row_flow[7:1]),
    .wdata (row_win_wdata[63:0]),
    .rdata (win_rdata[2])
  );

  rxdec_sram_128x64 u_win_ram3 (
    .clk   (clk),
    .ce    (row_ce & row_flow[0]),
    .we    (row_we),
    .addr  (row_flow[7:1]),
    .wdata (row_win_wdata[127:64]),
    .rdata (win_rdata[3])
  );

  logic [127:0] win_row;

  assign win_row = bank_read ? {win_rdata[3], win_rdata[2]} : {win_rdata[1], win_rdata[0]};

  // ---------------------------------------------------------------------------
  // Prefix arithmetic
  // ---------------------------------------------------------------------------

  // Wide sums are built from byte segments with a select per segment. ABC
  // folds explicit prefix trees back into ripple chains, but it keeps the
  // segment selects apart, so the chain is four short links long.

  // a - b - 1 + carry, with the borrow out on top
  function automatic logic [32:0] subtract(input logic [31:0] a, input logic [31:0] b, input logic carry);
    logic [8:0] sum_low;
    logic [8:0] sum_high;
    logic       chain;
    chain = carry;
    for (int k = 0; k < 4; k++) begin
      sum_low            = {1'b0, a[8*k +: 8]} + {1'b0, ~b[8*k +: 8]};
      sum_high           = {1'b0, a[8*k +: 8]} + {1'b0, ~b[8*k +: 8]} + 9'd1;
      subtract[8*k +: 8] = chain ? sum_high[7:0] : sum_low[7:0];
      chain              = chain ? sum_high[8] : sum_low[8];
    end
    subtract[32] = ~chain;
  endfunction

  // ---------------------------------------------------------------------------
  // Header rows
  // ---------------------------------------------------------------------------

  logic         header_read;
  logic         header_latch;
  logic         header_carry;
  logic         header_bounds;
  logic [7:0]   head_ones;
  logic [63:0]  head_largest;
  logic [127:0] head_window;
  logic [63:0]  head_expected;
  logic [3:0]   head_quic_fits;
  logic [3:0]   head_dtls_fits;
  logic [3:0]   head_wraps;
  logic [3:0]   head_above_zero;
  logic [7:0]   head_full_bytes;
  logic [7:0]   head_empty_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_read   <= 1'b0;
      header_latch  <= 1'b0;
      header_carry  <= 1'b0;
      header_bounds <= 1'b0;
      bank_read     <= 1'b0;
    end else begin
      header_read   <= rp_rd;
      header_latch  <= header_read;
      header_carry  <= header_latch;
      header_bounds <= header_carry;
      bank_read     <= row_flow[0];
    end
  end

  // Range flags of each number length (8, 16, 24 and 32 bits), taken in the
  // spare cycles between the row read and the check.
  logic [63:0]  length_mask [4];
  logic [3:0]   bound_wraps;
  logic [3:0]   bound_quic_fits;
  logic [3:0]   bound_dtls_fits;
  logic [3:0]   bound_above_zero;

  assign length_mask[0] = 64'h0000_0000_0000_00ff;
  assign length_mask[1] = 64'h0000_0000_0000_ffff;
  assign length_mask[2] = 64'h0000_0000_00ff_ffff;
  assign length_mask[3] = 64'h0000_0000_ffff_ffff;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      bound_wraps[n]      = &(head_expected | length_mask[n]);
      bound_quic_fits[n]  = bound_wraps[n]
                          | ((head_expected[63:62] == 2'd0) & ~&(head_expected[61:0] | length_mask[n][61:0]));
      bound_dtls_fits[n]  = bound_wraps[n]
                          | ((head_expected[63:48] == 16'd0) & ~&(head_expected[47:0] | length_mask[n][47:0]));
      bound_above_zero[n] = |(head_expected & ~length_mask[n]);
    end
  end

  always_ff @(posedge clk) begin
    if (header_read) begin
      head_largest <= pn_rdata;
      head_window  <= win_row;
    end
    // largest + 1, bytes first and their carries a cycle later
    if (header_latch) begin
      for (int b = 0; b < 8; b++) begin
        head_expected[8*b +: 8] <= head_largest[8*b +: 8] + 8'd1;
        head_ones[b]            <= &head_largest[8*b +: 8];
      end
    end
    if (header_carry) begin
      for (int b = 1; b < 8; b++) begin
        if ((head_ones | (8'hff << b)) != 8'hff) begin
          head_expected[8*b +: 8] <= head_largest[8*b +: 8];
        end
      end
    end
    if (header_bounds) begin
      for (int b = 0; b < 8; b++) begin
        head_full_bytes[b]  <= &head_expected[8*b +: 8];
        head_empty_bytes[b] <= ~|head_expected[8*b +: 8];
      end
      head_wraps      <= bound_wraps;
      head_quic_fits  <= bound_quic_fits;
      head_dtls_fits  <= bound_dtls_fits;
      head_above_zero <= bound_above_zero;
    end
  end

  always @(posedge clk) begin
    if (rst_n && check_rst_n) begin
      assert (!(rp_chk && (header_read || header_latch || header_carry || header_bounds)))
        else $error("rxdec_replay: header check before the row bounds are ready");
    end
  end

  // ---------------------------------------------------------------------------
  // Expansion, first cycle
  // ---------------------------------------------------------------------------

  logic [63:0]  number_mask;
  logic [31:0]  number_diff;
  logic [3:0]   number_borrow;
  logic [32:0]  number_delta;
  logic [7:0]   up_carry;
  logic [7:0]   down_borrow;

  assign number_mask = length_mask[rp_pnlen];

  // The difference is taken over all 32 bits and cut to the number length
  // afterwards, so the length select stays off the borrow chain. Above the
  // length the truncated number is zero, so those bits only repeat the
  // borrow.
  always_comb begin
    logic [8:0] sum_low;
    logic [8:0] sum_high;
    logic       chain;
    chain = 1'b1;
    for (int k = 0; k < 4; k++) begin
      sum_low                = {1'b0, rp_trunc[8*k +: 8]} + {1'b0, ~head_expected[8*k +: 8]};
      sum_high               = {1'b0, rp_trunc[8*k +: 8]} + {1'b0, ~head_expected[8*k +: 8]} + 9'd1;
      number_diff[8*k +: 8]  = chain ? sum_high[7:0] : sum_low[7:0];
      chain                  = chain ? sum_high[8] : sum_low[8];
      number_borrow[k]       = ~chain;
    end
    number_delta = {33{number_borrow[rp_pnlen]}};
    case (rp_pnlen)
      2'd0:    number_delta[7:0]  = number_diff[7:0];
      2'd1:    number_delta[15:0] = number_diff[15:0];
      2'd2:    number_delta[23:0] = number_diff[23:0];
      default: number_delta[31:0] = number_diff;
    endcase
  end

  // Byte carries of the window step up and down
  always_comb begin
    logic carry;
    logic borrow;
    carry  = 1'b1;
    borrow = 1'b1;
    for (int b = 0; b < 8; b++) begin
      up_carry[b]    = carry;
      down_borrow[b] = borrow;
      carry          = carry & (number_mask[8*b + 7] | head_full_bytes[b]);
      borrow         = borrow & (number_mask[8*b + 7] | head_empty_bytes[b]);
    end
  end

  logic         e1_valid;
  logic [31:0]  e1_trunc;
  logic [1:0]   e1_pnlen;
  logic [63:0]  e1_mask;
  logic [63:0]  e1_base;
  logic [32:0]  e1_delta;
  logic [7:0]   e1_up_carry;
  logic [7:0]   e1_down_borrow;
  logic         e1_plus_fits;
  logic         e1_minus_fits;
  logic         e1_wraps;
  logic [127:0] e1_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= rp_chk;
    end
  end

  // delta is the truncated number less the expected one in the same bits
  always_ff @(posedge clk) begin
    if (rp_chk) begin
      e1_trunc       <= rp_trunc;
      e1_pnlen       <= rp_pnlen;
      e1_mask        <= number_mask;
      e1_base        <= head_expected & ~number_mask;
      e1_delta       <= number_delta;
      e1_up_carry    <= up_carry;
      e1_down_borrow <= down_borrow;
      e1_plus_fits   <= rp_dtls ? head_dtls_fits[rp_pnlen] : head_quic_fits[rp_pnlen];
      e1_minus_fits  <= head_above_zero[rp_pnlen];
      e1_wraps       <= head_wraps[rp_pnlen];
      e1_window      <= head_window;
    end
  end

  // ---------------------------------------------------------------------------
  // Expansion, second cycle
  // ---------------------------------------------------------------------------

  logic         top_bit;
  logic         low_bits;
  logic         go_up;
  logic         go_down;
  logic [63:0]  plus;
  logic [63:0]  minus;
  logic [63:0]  expanded;
  logic [63:0]  distance;
  logic [34:0]  distance_up;
  logic [34:0]  distance_down;

  // The candidate moves up when delta <= -half and down when delta > half.
  // Since |delta| is below one window, both tests reduce to the top bit of
  // the window and a zero test of the bits under it.
  always_comb begin
    case (e1_pnlen)
      2'd0: begin
        top_bit  = e1_delta[7];
        low_bits = |e1_delta[6:0];
      end
      2'd1: begin
        top_bit  = e1_delta[15];
        low_bits = |e1_delta[14:0];
      end
      2'd2: begin
        top_bit  = e1_delta[23];
        low_bits = |e1_delta[22:0];
      end
      default: begin
        top_bit  = e1_delta[31];
        low_bits = |e1_delta[30:0];
      end
    endcase
  end

  assign go_up   = e1_delta[32] & (~top_bit | ~low_bits) & e1_plus_fits;
  assign go_down = ~e1_delta[32] & top_bit & low_bits & e1_minus_fits;

  // QUIC numbers stay below 2^62 and DTLS sequence numbers below 2^48.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      plus[8*b +: 8]  = (e1_up_carry[b] ? (e1_base[8*b +: 8] + 8'd1) : e1_base[8*b +: 8]) & ~e1_mask[8*b +: 8];
      minus[8*b +: 8] = (e1_down_borrow[b] ? (e1_base[8*b +: 8] - 8'd1) : e1_base[8*b +: 8]) & ~e1_mask[8*b +: 8];
    end
  end

  always_comb begin
    if (go_up) begin
      expanded = plus | {32'd0, e1_trunc};
    end else if (go_down) begin
      expanded = minus | {32'd0, e1_trunc};
    end else begin
      expanded = e1_base | {32'd0, e1_trunc};
    end
  end

  // The largest number is the expected one less one, so its distance to the
  // candidate is ~delta, moved by one window when the candidate moved. Above
  // the length the distance is all ones or all zeros, so the window step is
  // written out instead of a carry chain.
  assign distance      = {{31{~e1_delta[32]}}, ~e1_delta};
  assign distance_up   = 35'((e1_delta[32] ? ~e1_mask : (~e1_mask << 1)) | (distance & e1_mask));
  assign distance_down = 35'((e1_delta[32] ? (~e1_mask ^ (~e1_mask << 1)) : 64'd0) | (distance & e1_mask));

  logic         e2_valid;
  logic [63:0]  e2_pn;
  logic [34:0]  e2_distance;
  logic         e2_wraps;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (e1_valid) begin
      e2_pn       <= expanded;
      e2_distance <= go_up ? distance_up : (go_down ? distance_down : distance[34:0]);
      e2_wraps    <= go_up & e1_wraps;
    end
  end

  // ---------------------------------------------------------------------------
  // Window check at header time
  // ---------------------------------------------------------------------------

  logic         w1_valid;
  logic         w1_above;
  logic         w1_old;
  logic [6:0]   w1_index;
  logic [63:0]  w1_pn;

  // A candidate that wrapped past 2^64 lies far below the largest number.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= e2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (e2_valid) begin
      w1_above <= e2_distance[34] & ~e2_wraps;
      w1_old   <= e2_wraps | (~e2_distance[34] & (e2_distance[33:7] != 27'd0));
      w1_index <= e2_distance[6:0];
      w1_pn    <= e2_pn;
    end
  end

  always @(posedge clk) begin
    if (rst_n && check_rst_n) begin
      assert (!(rp_chk && (e1_valid || e2_valid || w1_valid)))
        else $error("rxdec_replay: header check while the previous one is in the pipeline");
    end
  end

  assign rp_res_valid  = w1_valid;
  assign rp_res_pn     = w1_pn;
  assign rp_res_replay = ~w1_above & (w1_old | e1_window[w1_index]);

  // ---------------------------------------------------------------------------
  // Commit and install row writes
  // ---------------------------------------------------------------------------

  logic         commit_latch;
  logic [63:0]  cm_largest;
  logic [127:0] cm_window;
  logic         cm_above;
  logic         cm_far;
  logic [6:0]   cm_amount;
  logic [6:0]   cm_amount_n;

  // The difference op_pn - cm_largest is taken in two 32-bit halves, the
  // upper one for both borrows, and only its reductions are kept.
  logic [32:0]  low_diff;
  logic [32:0]  high_diff;
  logic [32:0]  high_borrow;
  logic [6:0]   part_low;
  logic         part_borrow;
  logic         part_low_any;
  logic         part_low_all;
  logic [1:0]   part_sign;
  logic [1:0]   part_any;
  logic [1:0]   part_all;

  assign low_diff    = subtract(op_pn[31:0], cm_largest[31:0], 1'b1);
  assign high_diff   = subtract(op_pn[63:32], cm_largest[63:32], 1'b1);
  assign high_borrow = subtract(op_pn[63:32], cm_largest[63:32], 1'b0);

  logic         diff_sign;
  logic         diff_any;
  logic         diff_all;
  logic         diff_nonzero;

  assign diff_sign    = part_borrow ? part_sign[1] : part_sign[0];
  assign diff_any     = (part_borrow ? part_any[1] : part_any[0]) | part_low_any;
  assign diff_all     = (part_borrow ? part_all[1] : part_all[0]) & part_low_all;
  assign diff_nonzero = diff_any | (part_low != 7'd0);

  assign commit_done  = (cstate == Done) & ~op_install;
  assign commit_ok    = op_ok;
  assign inst_wr_done = (cstate == Done) & op_install;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cstate       <= Idle;
      op_install   <= 1'b0;
      op_ok        <= 1'b0;
      commit_latch <= 1'b0;
    end else begin
      commit_latch <= commit_read;
      case (cstate)
        Idle: begin
          if (inst_wr_req) begin
            cstate     <= Write;
            op_install <= 1'b1;
            op_ok      <= 1'b1;
          end else if (commit_req) begin
            cstate     <= Read;
            op_install <= 1'b0;
            op_ok      <= 1'b0;
          end
        end

        Read: begin
          if (commit_read) begin
            cstate <= Latch;
          end
        end

        Latch: begin
          cstate <= Compare;
        end

        Compare: begin
          cstate <= Resolve;
        end

        Resolve: begin
          cstate <= Update;
        end

        Update: begin
          cstate <= Write;
          op_ok  <= cm_above | (~cm_far & ~cm_window[cm_amount]);
        end

        Write: begin
          if (!op_ok || !rp_rd) begin
            cstate <= Done;
          end
        end

        default: begin
          cstate <= Idle;
        end
      endcase
    end
  end

  // The upper half of the shift reads a second, inverted copy of the amount,
  // so that each copy drives half the shifter and synthesis keeps both.
  logic [63:0]  shifted_low;
  logic [63:0]  shifted_high;
  logic [127:0] shifted_window;

  assign shifted_low    = 64'(cm_window << cm_amount);
  assign shifted_high   = 64'((cm_window << ~cm_amount_n) >> 64);
  assign shifted_window = cm_far ? 128'd1 : ({shifted_high, shifted_low} | 128'd1);

  always_ff @(posedge clk) begin
    if (cstate == Idle) begin
      if (inst_wr_req) begin
        op_flow   <= inst_wr_flow;
        op_pn     <= inst_wr_pn;
        op_window <= inst_wr_window;
      end else begin
        op_flow <= commit_flow;
        op_pn   <= commit_pn;
      end
    end
    if (commit_latch) begin
      cm_largest <= pn_rdata;
      cm_window  <= win_row;
    end
    if (cstate == Compare) begin
      part_low     <= low_diff[6:0];
      part_borrow  <= low_diff[32];
      part_low_any <= |low_diff[31:7];
      part_low_all <= &low_diff[31:7];
      part_sign    <= {high_borrow[32], high_diff[32]};
      part_any     <= {|high_borrow[31:0], |high_diff[31:0]};
      part_all     <= {&high_borrow[31:0], &high_diff[31:0]};
    end
    if (cstate == Resolve) begin
      cm_above    <= ~diff_sign & diff_nonzero;
      cm_far      <= diff_sign ? ~(diff_all & (part_low != 7'd0)) : diff_any;
      cm_amount   <= diff_sign ? (7'd0 - part_low) : part_low;
      cm_amount_n <= ~(diff_sign ? (7'd0 - part_low) : part_low);
    end
    if (cstate == Update) begin
      if (cm_above) begin
        op_window <= shifted_window;
      end else begin
        op_pn     <= cm_largest;
        op_window <= cm_window | (128'd1 << cm_amount);
      end
    end
  end

endmodule
