// =============================================================================
// tb_rxdec_install.sv : Install handshake and AXI4-Lite reset cancel testbench
// =============================================================================

module tb_rxdec_install;

  logic clk;
  logic rst_n;
  logic ctl_phase;
  logic ctl_clk;
  logic test_mode;
  logic port_rst_n;
  logic core_rst_n;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Control clock
  // ---------------------------------------------------------------------------

  // ctl_phase toggles every core cycle. A stretch holds it one extra cycle,
  // which moves the control clock by one core cycle.
  bit stretch;

  always @(posedge clk) begin
    if (stretch) begin
      stretch <= 1'b0;
    end else begin
      ctl_phase <= ~ctl_phase;
    end
  end

  rxdec_clk_div u_ctl_div (
    .clk       (clk),
    .rst_n     (rst_n),
    .ctl_phase (ctl_phase),
    .test_mode (test_mode),
    .ctl_clk   (ctl_clk)
  );

  rxdec_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .core_rst_n (core_rst_n),
    .merge_rst_n ()
  );

  // ---------------------------------------------------------------------------
  // Slave, install control and replay rows
  // ---------------------------------------------------------------------------

  logic         s_axil_aresetn;
  logic         awvalid;
  logic         awready;
  logic [11:0]  awaddr;
  logic         wvalid;
  logic         wready;
  logic [31:0]  wdata;
  logic         bvalid;
  logic         bready;
  logic [1:0]   bresp;
  logic         arvalid;
  logic         arready;
  logic [11:0]  araddr;
  logic         rvalid;
  logic         rready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;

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
  logic         cmd_busy;
  logic         cmd_cancelled;
  logic         slave_in_reset;
  logic [255:0] flow_valid;

  logic         fm_rd;
  logic [255:0] fm_key;
  logic [255:0] fm_hpkey;
  logic [255:0] fm_ivh;
  logic [6:0]   fm_config_n;
  logic [7:0]   inst_query_flow;
  logic         inst_pending;
  logic         inst_wr_req;
  logic [7:0]   inst_wr_flow;
  logic [63:0]  inst_wr_pn;
  logic [127:0] inst_wr_window;
  logic         inst_wr_done;

  logic         rp_rd;
  logic         rp_res_valid;
  logic [63:0]  rp_res_pn;
  logic         rp_res_replay;
  logic         commit_done;
  logic         commit_ok;

  rxdec_axil u_axil (
    .ctl_clk        (ctl_clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .s_axil_aresetn (s_axil_aresetn),
    .slave_in_reset (slave_in_reset),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_awaddr  (awaddr),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_bresp   (bresp),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_araddr  (araddr),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .stg_config     (stg_config),
    .stg_start      (stg_start),
    .stg_key        (stg_key),
    .stg_hpkey      (stg_hpkey),
    .stg_iv         (stg_iv),
    .stg_hash       (stg_hash),
    .stg_window     (stg_window),
    .cmd_req        (cmd_req),
    .cmd_remove     (cmd_remove),
    .cmd_flow       (cmd_flow),
    .cmd_busy       (cmd_busy),
    .cmd_cancelled  (cmd_cancelled),
    .flow_valid     (flow_valid),
    .cnt_rx         (32'd0),
    .cnt_ok         (32'd0),
    .cnt_tag        (32'd0),
    .cnt_replay     (32'd0),
    .cnt_header     (32'd0),
    .cnt_flow       (32'd0)
  );

  rxdec_flow_table u_flow_table (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .fm_rd           (fm_rd),
    .fm_flow         (8'd0),
    .fm_key          (fm_key),
    .fm_hpkey        (fm_hpkey),
    .fm_ivh          (fm_ivh),
    .fm_config_n     (fm_config_n),
    .flow_valid      (flow_valid),
    .stg_config      (stg_config),
    .stg_start       (stg_start),
    .stg_key         (stg_key),
    .stg_hpkey       (stg_hpkey),
    .stg_iv          (stg_iv),
    .stg_hash        (stg_hash),
    .stg_window      (stg_window),
    .cmd_req         (cmd_req),
    .cmd_remove      (cmd_remove),
    .cmd_flow        (cmd_flow),
    .slave_in_reset  (slave_in_reset),
    .cmd_busy        (cmd_busy),
    .cmd_cancelled   (cmd_cancelled),
    .inst_query_flow (inst_query_flow),
    .inst_pending    (inst_pending),
    .hdr_pending     (1'b0),
    .inst_wr_req     (inst_wr_req),
    .inst_wr_flow    (inst_wr_flow),
    .inst_wr_pn      (inst_wr_pn),
    .inst_wr_window  (inst_wr_window),
    .inst_wr_done    (inst_wr_done)
  );

  rxdec_replay u_replay (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .check_rst_n    (rst_n),
    .rp_rd          (rp_rd),
    .rp_flow        (8'd0),
    .rp_chk         (1'b0),
    .rp_trunc       (32'd0),
    .rp_pnlen       (2'd0),
    .rp_dtls        (1'b0),
    .rp_res_valid   (rp_res_valid),
    .rp_res_pn      (rp_res_pn),
    .rp_res_replay  (rp_res_replay),
    .commit_req     (1'b0),
    .commit_flow    (8'd0),
    .commit_pn      (64'd0),
    .commit_done    (commit_done),
    .commit_ok      (commit_ok),
    .inst_wr_req    (inst_wr_req),
    .inst_wr_flow   (inst_wr_flow),
    .inst_wr_pn     (inst_wr_pn),
    .inst_wr_window (inst_wr_window),
    .inst_wr_done   (inst_wr_done)
  );

  // ---------------------------------------------------------------------------
  // Stand-ins for packets in flight and header reads
  // ---------------------------------------------------------------------------

  localparam logic [1:0] StateDrain  = 2'd1;
  localparam logic [1:0] StateRows   = 2'd2;
  localparam logic [1:0] StateReplay = 2'd3;

  int drain_cycles;
  int rows_hold;
  int replay_hold;
  int drain_left;
  int rows_left;
  int replay_left;

  // inst_pending stays high for drain_cycles after an accept, and header
  // reads hold off the row writes for rows_hold and replay_hold cycles.
  always @(posedge clk) begin
    if (u_flow_table.accept) begin
      drain_left  <= drain_cycles;
      rows_left   <= rows_hold;
      replay_left <= replay_hold;
    end else begin
      if (drain_left > 0) drain_left <= drain_left - 1;
      if (rows_left > 0 && u_flow_table.state == StateRows) rows_left <= rows_left - 1;
      if (replay_left > 0 && u_replay.cstate == 3'd5) replay_left <= replay_left - 1;
    end
  end

  assign inst_pending = drain_left != 0;
  assign fm_rd        = (u_flow_table.state == StateRows) && rows_left != 0;
  assign rp_rd        = (u_replay.cstate == 3'd5) && replay_left != 0;

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  int    errors;
  int    checks;
  int    accepts;
  int    cycle;
  int    reset_edge;
  int    valid_rise;
  logic  flow_valid_previous;
  logic  [1:0] cancel_state;
  bit    cancel_seen;
  bit    watch_reset;

  localparam int Flow = 'h5A;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (core_rst_n && u_flow_table.accept) begin
      accepts <= accepts + 1;
    end
    if (core_rst_n && u_flow_table.cancel) begin
      cancel_seen  <= 1'b1;
      cancel_state <= u_flow_table.state;
    end
    flow_valid_previous <= flow_valid[Flow];
    // recorded one edge after the edge that set the bit
    if (flow_valid[Flow] && !flow_valid_previous) begin
      valid_rise <= cycle;
    end
  end

  // first control edge that samples s_axil_aresetn low
  always @(posedge ctl_clk) begin
    if (watch_reset && !s_axil_aresetn && reset_edge < 0) begin
      reset_edge <= cycle;
    end
  end

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("FAIL %s: got %h, expected %h", what, got, want);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Master
  // ---------------------------------------------------------------------------

  task automatic ctl_step();
    @(posedge ctl_clk);
    @(negedge clk);
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int wait_cycles;
    awaddr  = address;
    wdata   = data;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    wait_cycles = 0;
    while (awvalid || wvalid) begin
      logic aw_fire;
      logic w_fire;
      aw_fire = awvalid && awready;
      w_fire  = wvalid && wready;
      ctl_step();
      if (aw_fire) awvalid = 1'b0;
      if (w_fire) wvalid = 1'b0;
      wait_cycles++;
      if (wait_cycles > 50) begin
        errors++;
        $display("FAIL write %h: no handshake", address);
        awvalid = 1'b0;
        wvalid  = 1'b0;
        return;
      end
    end
    bready = 1'b1;
    while (!bvalid) begin
      ctl_step();
    end
    response = bresp;
    ctl_step();
    bready = 1'b0;
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    araddr  = address;
    arvalid = 1'b1;
    while (!arready) ctl_step();
    ctl_step();
    arvalid = 1'b0;
    rready  = 1'b1;
    while (!rvalid) ctl_step();
    data = rdata;
    ctl_step();
    rready = 1'b0;
  endtask

  task automatic wait_status_clear(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    read_reg(12'h004, status);
    while (status[0] && polls < 100) begin
      read_reg(12'h004, status);
      polls++;
    end
    if (status[0]) begin
      errors++;
      $display("FAIL %s: STATUS bit 0 never cleared", what);
    end
  endtask

  task automatic command(input logic [11:0] address, input string what);
    logic [1:0] response;
    write_reg(address, 32'h8000_0000 | Flow, response);
    check({what, " response"}, 64'(response), 64'd0);
    wait_status_clear(what);
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) ctl_step();
  endtask

  // ---------------------------------------------------------------------------
  // Handshake at every phase
  // ---------------------------------------------------------------------------

  // The control clock is moved by one core cycle at every offset of a
  // command. Each command must be accepted exactly once.
  task automatic handshake_sweep(input logic test_clock);
    logic [31:0] status;
    int accepts_before;
    string name;
    test_mode = test_clock;
    drain_cycles = 0;
    rows_hold    = 0;
    replay_hold  = 0;
    for (int shift = 0; shift < 12; shift++) begin
      for (int kind = 0; kind < 2; kind++) begin
        name = (kind == 0) ? "REMOVE" : "INSTALL";
        accepts_before = accepts;
        fork
          begin
            repeat (shift) @(negedge clk);
            stretch = 1'b1;
          end
          command(kind == 0 ? 12'h00C : 12'h008, name);
        join
        repeat (4) ctl_step();
        check($sformatf("accepts of %s, test_mode %0d, shift %0d", name, test_clock, shift),
              64'(accepts - accepts_before), 64'd1);
        check($sformatf("valid bit after %s, shift %0d", name, shift), 64'(flow_valid[Flow]), 64'(kind));
        read_reg(12'h004, status);
        check($sformatf("STATUS after %s, shift %0d", name, shift), 64'(status), 64'd0);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // s_axil_aresetn at every offset of an install
  // ---------------------------------------------------------------------------

  int outcome_done;
  int outcome_cancelled;
  int outcome_unstarted;
  int cancelled_in [4];

  task automatic cancel_trial(input int offset);
    logic [31:0] status;
    int accepts_before;
    int step;
    bit response_seen;

    // the flow starts valid
    drain_cycles = 0;
    rows_hold    = 0;
    replay_hold  = 0;
    command(12'h008, "setup INSTALL");
    check("setup valid", 64'(flow_valid[Flow]), 64'd1);

    drain_cycles = offset % 4;
    rows_hold    = (offset / 4) % 3;
    replay_hold  = (offset / 12) % 3;
    accepts_before = accepts;
    cancel_seen  = 1'b0;
    reset_edge   = -1;
    valid_rise   = -1;
    watch_reset  = 1'b1;
    response_seen = 1'b0;

    // INSTALL offered, s_axil_aresetn low for 2 control cycles after
    // offset / 36 control cycles
    awaddr  = 12'h008;
    wdata   = 32'h8000_0000 | Flow;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    bready  = 1'b1;
    step    = 0;
    while (step < (offset / 36)) begin
      logic aw_fire;
      logic w_fire;
      aw_fire = awvalid && awready;
      w_fire  = wvalid && wready;
      if (bvalid) response_seen = 1'b1;
      ctl_step();
      if (aw_fire) awvalid = 1'b0;
      if (w_fire) wvalid = 1'b0;
      step++;
    end
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    s_axil_aresetn = 1'b0;
    ctl_step();
    ctl_step();
    s_axil_aresetn = 1'b1;
    watch_reset = 1'b0;
    repeat (2) ctl_step();
    wait_status_clear("cancelled INSTALL");
    repeat (40) @(negedge clk);
    read_reg(12'h004, status);

    if (accepts == accepts_before) begin
      // the write never reached the install control
      outcome_unstarted++;
      check($sformatf("offset %0d unstarted: valid kept", offset), 64'(flow_valid[Flow]), 64'd1);
      check($sformatf("offset %0d unstarted: STATUS", offset), 64'(status), 64'd0);
    end else if (cancel_seen) begin
      outcome_cancelled++;
      cancelled_in[cancel_state]++;
      check($sformatf("offset %0d cancelled: valid bit", offset), 64'(flow_valid[Flow]), 64'd0);
      check($sformatf("offset %0d cancelled: STATUS", offset), 64'(status), 64'd2);
      check($sformatf("offset %0d cancelled: no valid rise", offset), 64'(valid_rise), 64'hFFFF_FFFF_FFFF_FFFF);
    end else begin
      // the install completed no later than the first reset edge
      outcome_done++;
      check($sformatf("offset %0d completed: valid bit", offset), 64'(flow_valid[Flow]), 64'd1);
      check($sformatf("offset %0d completed: STATUS", offset), 64'(status), 64'd0);
      checks++;
      if (valid_rise < 0 || reset_edge < 0 || valid_rise > reset_edge + 1) begin
        errors++;
        $display("FAIL offset %0d: valid bit set at cycle %0d, reset sampled at cycle %0d", offset,
                 valid_rise, reset_edge);
      end
    end
    checks++;
    if (accepts - accepts_before > 1) begin
      errors++;
      $display("FAIL offset %0d: install accepted %0d times", offset, accepts - accepts_before);
    end

    // the next install runs normally
    drain_cycles = 0;
    rows_hold    = 0;
    replay_hold  = 0;
    command(12'h008, "INSTALL after the cancel");
    check($sformatf("offset %0d: valid after a clean install", offset), 64'(flow_valid[Flow]), 64'd1);
    read_reg(12'h004, status);
    check($sformatf("offset %0d: STATUS after a clean install", offset), 64'(status), 64'd0);
    command(12'h00C, "REMOVE");
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    errors            = 0;
    checks            = 0;
    accepts           = 0;
    cycle             = 0;
    outcome_done      = 0;
    outcome_cancelled = 0;
    outcome_unstarted = 0;
    for (int i = 0; i < 4; i++) cancelled_in[i] = 0;
    ctl_phase      = 1'b0;
    test_mode      = 1'b0;
    stretch        = 1'b0;
    rst_n          = 1'b0;
    s_axil_aresetn = 1'b1;
    awvalid        = 1'b0;
    wvalid         = 1'b0;
    bready         = 1'b0;
    arvalid        = 1'b0;
    rready         = 1'b0;
    awaddr         = '0;
    araddr         = '0;
    wdata          = '0;
    watch_reset    = 1'b0;
    drain_cycles   = 0;
    rows_hold      = 0;
    replay_hold    = 0;
    drain_left     = 0;
    rows_left      = 0;
    replay_left    = 0;
    core_reset();

    handshake_sweep(1'b0);

    // 36 stall patterns at each of 12 control cycle offsets
    for (int offset = 0; offset < 36 * 12; offset++) begin
      cancel_trial(offset);
    end
    $display("info cancel outcomes: %0d completed, %0d cancelled (drain %0d, rows %0d, replay %0d), %0d unstarted",
             outcome_done, outcome_cancelled, cancelled_in[StateDrain], cancelled_in[StateRows],
             cancelled_in[StateReplay], outcome_unstarted);
    checks++;
    if (outcome_done == 0 || outcome_unstarted == 0 || cancelled_in[StateDrain] == 0
        || cancelled_in[StateRows] == 0 || cancelled_in[StateReplay] == 0) begin
      errors++;
      $display("FAIL the offsets did not reach every step of the install");
    end

    // test_mode last, because leaving it lets two control edges meet
    handshake_sweep(1'b1);

    $display("tb_rxdec_install: %0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
