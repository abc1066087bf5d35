// =============================================================================
// rxdec_axil.sv : AXI4-Lite register slave and flow staging
// =============================================================================

module rxdec_axil (
  input  logic         ctl_clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         s_axil_aresetn,
  output logic         slave_in_reset,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  output logic [31:0]  stg_config,
  output logic [63:0]  stg_start,
  output logic [255:0] stg_key,
  output logic [255:0] stg_hpkey,
  output logic [95:0]  stg_iv,
  output logic [127:0] stg_hash,
  output logic [127:0] stg_window,
  output logic         cmd_req,
  output logic         cmd_remove,
  output logic [7:0]   cmd_flow,
  input  logic         cmd_busy,
  input  logic         cmd_cancelled,
  input  logic [255:0] flow_valid,

  input  logic [31:0]  cnt_rx,
  input  logic [31:0]  cnt_ok,
  input  logic [31:0]  cnt_tag,
  input  logic [31:0]  cnt_replay,
  input  logic [31:0]  cnt_header,
  input  logic [31:0]  cnt_flow
);

  // -----------------------------------------------------------------------------
  // Register map (word addresses)
  // -----------------------------------------------------------------------------

  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_STATUS     = 10'h001;
  localparam logic [9:0] ADDR_INSTALL    = 10'h002;
  localparam logic [9:0] ADDR_REMOVE     = 10'h003;
  localparam logic [9:0] ADDR_CONFIG     = 10'h004;
  localparam logic [9:0] ADDR_START_LO   = 10'h006;
  localparam logic [9:0] ADDR_START_HI   = 10'h007;
  localparam logic [9:0] ADDR_KEY        = 10'h008;
  localparam logic [9:0] ADDR_HPKEY      = 10'h010;
  localparam logic [9:0] ADDR_IV         = 10'h018;
  localparam logic [9:0] ADDR_HASH       = 10'h01C;
  localparam logic [9:0] ADDR_WINDOW     = 10'h020;
  localparam logic [9:0] ADDR_CNT_RX     = 10'h040;
  localparam logic [9:0] ADDR_CNT_OK     = 10'h041;
  localparam logic [9:0] ADDR_CNT_TAG    = 10'h042;
  localparam logic [9:0] ADDR_CNT_REPLAY = 10'h043;
  localparam logic [9:0] ADDR_CNT_HEADER = 10'h044;
  localparam logic [9:0] ADDR_CNT_FLOW   = 10'h045;
  localparam logic [9:0] ADDR_VALID      = 10'h080;

  localparam logic [31:0] ID_VALUE     = 32'h5258_4443;
  localparam logic [1:0]  RESP_OKAY    = 2'd0;
  localparam logic [1:0]  RESP_SLVERR  = 2'd2;

  // Only the five ready and valid registers sample the rst_n port, so that
  // they drop at the first control edge that sees rst_n low. The rest of the
  // slave takes the registered copy, one core cycle later, to keep the port's
  // half-cycle budget off a wide fanout. A transfer taken inside that cycle
  // is cleared with the rest of the slave at the next control edge.
  logic handshake_reset;
  logic reset;

  assign handshake_reset = !rst_n || !s_axil_aresetn;
  assign reset           = !port_rst_n || !s_axil_aresetn;

  // The install control reads this register instead of s_axil_aresetn,
  // because the port's 890 ps input delay leaves no time for a clk path.
  always_ff @(posedge ctl_clk) begin
    slave_in_reset <= reset;
  end

  // -----------------------------------------------------------------------------
  // Handshake outputs
  // -----------------------------------------------------------------------------

  logic awready_q;
  logic wready_q;
  logic bvalid_q;
  logic arready_q;
  logic rvalid_q;

  assign s_axil_awready = awready_q;
  assign s_axil_wready  = wready_q;
  assign s_axil_bvalid  = bvalid_q;
  assign s_axil_arready = arready_q;
  assign s_axil_rvalid  = rvalid_q;

  logic unused_address_bits;

  assign unused_address_bits = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  // -----------------------------------------------------------------------------
  // Write channels
  // -----------------------------------------------------------------------------

  logic        aw_held;
  logic        w_held;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_fire;
  logic        aw_take;
  logic        w_take;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;

  assign aw_take    = s_axil_awvalid && awready_q;
  assign w_take     = s_axil_wvalid && wready_q;
  assign write_fire = aw_held && w_held && !bvalid_q;

  assign aw_held_next = !write_fire && (aw_held || aw_take);
  assign w_held_next  = !write_fire && (w_held || w_take);
  assign bvalid_next  = write_fire || (bvalid_q && !s_axil_bready);

  always_ff @(posedge ctl_clk) begin
    if (reset) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held  <= w_held_next;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (handshake_reset) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      bvalid_q  <= 1'b0;
    end else begin
      awready_q <= !aw_held_next && !bvalid_next;
      wready_q  <= !w_held_next && !bvalid_next;
      bvalid_q  <= bvalid_next;
    end
  end

  // Held address and data, qualified by aw_held and w_held
  always_ff @(posedge ctl_clk) begin
    if (aw_take) begin
      write_word <= s_axil_awaddr[11:2];
    end
    if (w_take) begin
      write_data   <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // -----------------------------------------------------------------------------
  // Register writes
  // -----------------------------------------------------------------------------

  logic        install_busy;
  logic        command_write;
  logic        command_refused;
  logic [31:0] strobe_mask;

  assign install_busy    = cmd_req || cmd_busy;
  assign command_write   = write_word == ADDR_INSTALL || write_word == ADDR_REMOVE;
  assign command_refused = command_write && install_busy;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      strobe_mask[8*b +: 8] = {8{write_strobe[b]}};
    end
  end

  function automatic logic [31:0] merge_write(input logic [31:0] old_value,
                                              input logic [31:0] new_value,
                                              input logic [31:0] mask);
    merge_write = (old_value & ~mask) | (new_value & mask);
  endfunction

  // The response has a reset, unlike the held data, so that no AXI4-Lite
  // output is unknown after reset.
  always_ff @(posedge ctl_clk) begin
    if (reset) begin
      s_axil_bresp <= RESP_OKAY;
    end else if (write_fire) begin
      s_axil_bresp <= command_refused ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // The staging clears one control edge into a reset, from a register, so
  // that s_axil_aresetn does not reach a thousand staging flops within its
  // input budget. Both resets last longer than that edge.
  logic staging_reset;

  always_ff @(posedge ctl_clk) begin
    staging_reset <= reset;
  end

  always_ff @(posedge ctl_clk) begin
    if (staging_reset) begin
      stg_config <= '0;
      stg_start  <= '0;
      stg_key    <= '0;
      stg_hpkey  <= '0;
      stg_iv     <= '0;
      stg_hash   <= '0;
      stg_window <= '0;
    end else if (write_fire) begin
      if (write_word == ADDR_CONFIG) begin
        stg_config <= merge_write(stg_config, write_data, strobe_mask);
      end
      if (write_word == ADDR_START_LO) begin
        stg_start[31:0] <= merge_write(stg_start[31:0], write_data, strobe_mask);
      end
      if (write_word == ADDR_START_HI) begin
        stg_start[63:32] <= merge_write(stg_start[63:32], write_data, strobe_mask);
      end
      for (int i = 0; i < 8; i++) begin
        if (write_word == ADDR_KEY + 10'(i)) begin
          stg_key[32*i +: 32] <= merge_write(stg_key[32*i +: 32], write_data, strobe_mask);
        end
        if (write_word == ADDR_HPKEY + 10'(i)) begin
          stg_hpkey[32*i +: 32] <= merge_write(stg_hpkey[32*i +: 32], write_data, strobe_mask);
        end
      end
      for (int i = 0; i < 3; i++) begin
        if (write_word == ADDR_IV + 10'(i)) begin
          stg_iv[32*i +: 32] <= merge_write(stg_iv[32*i +: 32], write_data, strobe_mask);
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (write_word == ADDR_HASH + 10'(i)) begin
          stg_hash[32*i +: 32] <= merge_write(stg_hash[32*i +: 32], write_data, strobe_mask);
        end
        if (write_word == ADDR_WINDOW + 10'(i)) begin
          stg_window[32*i +: 32] <= merge_write(stg_window[32*i +: 32], write_data, strobe_mask);
        end
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Install and remove commands
  // -----------------------------------------------------------------------------

  // Bytes without a strobe count as zero, so bit 31 needs wstrb[3] and the
  // flow index needs wstrb[0].
  logic command_take;

  assign command_take = write_fire && command_write && !install_busy && write_strobe[3] && write_data[31];

  always_ff @(posedge ctl_clk) begin
    if (reset) begin
      cmd_req <= 1'b0;
    end else if (command_take) begin
      cmd_req <= 1'b1;
    end else if (cmd_busy) begin
      cmd_req <= 1'b0;
    end
  end

  // The core reads the command only while cmd_req is high
  always_ff @(posedge ctl_clk) begin
    if (command_take) begin
      cmd_remove <= write_word == ADDR_REMOVE;
      cmd_flow   <= write_strobe[0] ? write_data[7:0] : 8'h00;
    end
  end

  // -----------------------------------------------------------------------------
  // Read channels
  // -----------------------------------------------------------------------------

  logic       read_pending;
  logic [9:0] read_word;
  logic       ar_take;
  logic       rvalid_next;
  logic       read_pending_next;

  assign ar_take           = s_axil_arvalid && arready_q;
  assign read_pending_next = ar_take;
  assign rvalid_next       = read_pending || (rvalid_q && !s_axil_rready);

  always_ff @(posedge ctl_clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_pending_next;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (handshake_reset) begin
      arready_q <= 1'b0;
      rvalid_q  <= 1'b0;
    end else begin
      arready_q <= !read_pending_next && !rvalid_next;
      rvalid_q  <= rvalid_next;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ar_take) begin
      read_word <= s_axil_araddr[11:2];
    end
  end

  // Counters and valid bits are core registers. The clocks are synchronous,
  // so they are read here without a crossing.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (read_word)
      ADDR_ID         : read_value = ID_VALUE;
      ADDR_STATUS     : read_value = {30'd0, cmd_cancelled, install_busy};
      ADDR_CONFIG     : read_value = stg_config;
      ADDR_START_LO   : read_value = stg_start[31:0];
      ADDR_START_HI   : read_value = stg_start[63:32];
      ADDR_CNT_RX     : read_value = cnt_rx;
      ADDR_CNT_OK     : read_value = cnt_ok;
      ADDR_CNT_TAG    : read_value = cnt_tag;
      ADDR_CNT_REPLAY : read_value = cnt_replay;
      ADDR_CNT_HEADER : read_value = cnt_header;
      ADDR_CNT_FLOW   : read_value = cnt_flow;
      default         : read_value = '0;
    endcase
    for (int i = 0; i < 4; i++) begin
      if (read_word == ADDR_WINDOW + 10'(i)) begin
        read_value = stg_window[32*i +: 32];
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (read_word == ADDR_VALID + 10'(i)) begin
        read_value = flow_valid[32*i +: 32];
      end
    end
  end

  // Read data is qualified by rvalid, so it keeps no reset
  always_ff @(posedge ctl_clk) begin
    if (read_pending) begin
      s_axil_rdata <= read_value;
    end
  end

  assign s_axil_rresp = RESP_OKAY;

endmodule
