// =============================================================================
// tb_rxdec_axil.sv : unit testbench for the AXI4-Lite register slave
// =============================================================================

module tb_rxdec_axil;

  logic         clk;
  logic         ctl_phase;
  logic         ctl_clk;
  logic         rst_n;
  logic         port_rst_n;
  logic         core_rst_n;
  logic         s_axil_aresetn;

  logic         awvalid;
  logic         awready;
  logic [11:0]  awaddr;
  logic         wvalid;
  logic         wready;
  logic [31:0]  wdata;
  logic [3:0]   wstrb;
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
  logic [31:0]  cnt_rx;
  logic [31:0]  cnt_ok;
  logic [31:0]  cnt_tag;
  logic [31:0]  cnt_replay;
  logic [31:0]  cnt_header;
  logic [31:0]  cnt_flow;

  int errors;
  int checks;

  rxdec_clk_div u_ctl_div (
    .clk       (clk),
    .rst_n     (rst_n),
    .ctl_phase (ctl_phase),
    .test_mode (1'b0),
    .ctl_clk   (ctl_clk)
  );

  rxdec_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .core_rst_n (core_rst_n),
    .merge_rst_n ()
  );

  rxdec_axil u_dut (
    .ctl_clk         (ctl_clk),
    .rst_n           (rst_n),
    .port_rst_n      (port_rst_n),
    .s_axil_aresetn  (s_axil_aresetn),
    .slave_in_reset  (slave_in_reset),
    .s_axil_awvalid  (awvalid),
    .s_axil_awready  (awready),
    .s_axil_awaddr   (awaddr),
    .s_axil_wvalid   (wvalid),
    .s_axil_wready   (wready),
    .s_axil_wdata    (wdata),
    .s_axil_wstrb    (wstrb),
    .s_axil_bvalid   (bvalid),
    .s_axil_bready   (bready),
    .s_axil_bresp    (bresp),
    .s_axil_arvalid  (arvalid),
    .s_axil_arready  (arready),
    .s_axil_araddr   (araddr),
    .s_axil_rvalid   (rvalid),
    .s_axil_rready   (rready),
    .s_axil_rdata    (rdata),
    .s_axil_rresp    (rresp),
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
    .cmd_busy        (cmd_busy),
    .cmd_cancelled   (cmd_cancelled),
    .flow_valid      (flow_valid),
    .cnt_rx          (cnt_rx),
    .cnt_ok          (cnt_ok),
    .cnt_tag         (cnt_tag),
    .cnt_replay      (cnt_replay),
    .cnt_header      (cnt_header),
    .cnt_flow        (cnt_flow)
  );

  // -----------------------------------------------------------------------------
  // Clocks and a stand-in for the install control
  // -----------------------------------------------------------------------------

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ctl_phase is high in every second core cycle, as from the master's divider
  initial ctl_phase = 1'b0;
  always @(posedge clk) ctl_phase <= ~ctl_phase;

  int busy_cycles;
  int busy_left;
  int commands_taken;

  initial busy_cycles = 7;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      cmd_busy       <= 1'b0;
      cmd_cancelled  <= 1'b0;
      busy_left      <= 0;
    end else if (busy_left != 0 && slave_in_reset) begin
      busy_left     <= 0;
      cmd_cancelled <= 1'b1;
    end else if (cmd_req && !cmd_busy) begin
      cmd_busy       <= 1'b1;
      cmd_cancelled  <= 1'b0;
      busy_left      <= busy_cycles;
      commands_taken <= commands_taken + 1;
    end else if (busy_left != 0) begin
      busy_left <= busy_left - 1;
    end else if (cmd_busy && !cmd_req) begin
      cmd_busy <= 1'b0;
    end
  end

  // -----------------------------------------------------------------------------
  // Checks and master tasks
  // -----------------------------------------------------------------------------

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("FAIL %s: got %h, expected %h", what, got, want);
    end
  endtask

  // Leaves the caller just after a control clock edge, with all values settled
  task automatic ctl_step();
    @(posedge ctl_clk);
    @(negedge clk);
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] resp);
    logic aw_done;
    logic w_done;
    int   wait_cycles;

    aw_done = 1'b0;
    w_done  = 1'b0;
    awaddr  = addr;
    wdata   = data;
    wstrb   = strobe;
    awvalid = order != 2;
    wvalid  = order != 1;
    wait_cycles = 0;
    while (!(aw_done && w_done)) begin
      logic aw_fire;
      logic w_fire;
      aw_fire = awvalid && awready;
      w_fire  = wvalid && wready;
      ctl_step();
      if (aw_fire) begin
        aw_done = 1'b1;
        awvalid = 1'b0;
        awaddr  = 12'hxxx;
      end
      if (w_fire) begin
        w_done = 1'b1;
        wvalid = 1'b0;
        wdata  = 32'hxxxx_xxxx;
      end
      if (aw_done && !w_done) wvalid = 1'b1;
      if (w_done && !aw_done) awvalid = 1'b1;
      wait_cycles++;
      if (wait_cycles > 50) begin
        errors++;
        $display("FAIL write %h: no address or data handshake", addr);
        return;
      end
    end
    bready = 1'b1;
    wait_cycles = 0;
    while (!bvalid) begin
      ctl_step();
      wait_cycles++;
      if (wait_cycles > 50) begin
        errors++;
        $display("FAIL write %h: no response", addr);
        return;
      end
    end
    resp = bresp;
    ctl_step();
    bready = 1'b0;
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    int wait_cycles;
    araddr  = addr;
    arvalid = 1'b1;
    wait_cycles = 0;
    while (!arready) begin
      ctl_step();
      wait_cycles++;
      if (wait_cycles > 50) begin
        errors++;
        $display("FAIL read %h: no address handshake", addr);
        arvalid = 1'b0;
        return;
      end
    end
    ctl_step();
    arvalid = 1'b0;
    araddr  = 12'hxxx;
    rready  = 1'b1;
    wait_cycles = 0;
    while (!rvalid) begin
      ctl_step();
      wait_cycles++;
      if (wait_cycles > 50) begin
        errors++;
        $display("FAIL read %h: no data", addr);
        return;
      end
    end
    data = rdata;
    check("read response", 64'(rresp), 64'd0);
    ctl_step();
    rready = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    write_reg(addr, data, 4'hF, 0, resp);
    check($sformatf("write %h response", addr), 64'(resp), 64'd0);
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] data;
    read_reg(addr, data);
    check($sformatf("read %h", addr), 64'(data), 64'(want));
  endtask

  task automatic wait_idle();
    int wait_cycles;
    wait_cycles = 0;
    while (cmd_req || cmd_busy) begin
      ctl_step();
      wait_cycles++;
      if (wait_cycles > 100) begin
        errors++;
        $display("FAIL install never finished");
        return;
      end
    end
    ctl_step();
  endtask

  // Readies and valids must be low at every control edge after the first
  // one that samples rst_n low
  logic core_reset_seen;

  initial core_reset_seen = 1'b0;

  always @(posedge ctl_clk) begin
    if (!rst_n && core_reset_seen) begin
      checks++;
      if (awready || wready || bvalid || arready || rvalid) begin
        errors++;
        $display("FAIL handshake output high at a control edge of rst_n low at %0t", $time);
      end
    end
    core_reset_seen <= !rst_n;
  end

  // and after the first control edge of s_axil_aresetn low
  logic in_reset_window;

  always @(negedge clk) begin
    if (in_reset_window) begin
      checks++;
      if (awready || wready || bvalid || arready || rvalid) begin
        errors++;
        $display("FAIL handshake output high during reset at %0t", $time);
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Sequence
  // -----------------------------------------------------------------------------

  logic [1:0]  resp;
  logic [31:0] value;

  initial begin
    errors          = 0;
    checks          = 0;
    commands_taken  = 0;
    in_reset_window = 1'b0;
    rst_n           = 1'b0;
    s_axil_aresetn  = 1'b0;
    awvalid         = 1'b0;
    wvalid          = 1'b0;
    bready          = 1'b0;
    arvalid         = 1'b0;
    rready          = 1'b0;
    awaddr          = '0;
    araddr          = '0;
    wdata           = '0;
    wstrb           = '0;
    flow_valid      = {8{32'h0}};
    cnt_rx          = 32'h1111_0001;
    cnt_ok          = 32'h2222_0002;
    cnt_tag         = 32'h3333_0003;
    cnt_replay      = 32'h4444_0004;
    cnt_header      = 32'h5555_0005;
    cnt_flow        = 32'h6666_0006;

    repeat (8) @(negedge clk);
    in_reset_window = 1'b1;
    repeat (4) @(negedge clk);
    rst_n          = 1'b1;
    s_axil_aresetn = 1'b1;
    @(negedge clk);
    in_reset_window = 1'b0;
    ctl_step();

    // Identity, status and read-only registers
    read_check(12'h000, 32'h5258_4443);
    read_check(12'h004, 32'h0);
    read_check(12'h100, cnt_rx);
    read_check(12'h104, cnt_ok);
    read_check(12'h108, cnt_tag);
    read_check(12'h10C, cnt_replay);
    read_check(12'h110, cnt_header);
    read_check(12'h114, cnt_flow);
    for (int i = 0; i < 8; i++) begin
      flow_valid[32*i +: 32] = 32'hA500_0000 + 32'(i);
    end
    for (int i = 0; i < 8; i++) begin
      read_check(12'h200 + 12'(4*i), 32'hA500_0000 + 32'(i));
    end

    // Read-write staging registers, full strobes, all three channel orders
    write_ok(12'h010, 32'h1234_0A03);
    read_check(12'h010, 32'h1234_0A03);
    check("stg_config", 64'(stg_config), 64'h1234_0A03);
    write_reg(12'h018, 32'hDEAD_BEEF, 4'hF, 1, resp);
    check("START_LO aw first", 64'(resp), 64'd0);
    write_reg(12'h01C, 32'h0102_0304, 4'hF, 2, resp);
    check("START_HI w first", 64'(resp), 64'd0);
    read_check(12'h018, 32'hDEAD_BEEF);
    read_check(12'h01C, 32'h0102_0304);
    check("stg_start", stg_start, 64'h0102_0304_DEAD_BEEF);
    for (int i = 0; i < 4; i++) begin
      write_ok(12'h080 + 12'(4*i), 32'h7700_0000 + 32'(i));
    end
    for (int i = 0; i < 4; i++) begin
      read_check(12'h080 + 12'(4*i), 32'h7700_0000 + 32'(i));
    end
    check("stg_window low", stg_window[63:0], 64'h7700_0001_7700_0000);
    check("stg_window high", stg_window[127:64], 64'h7700_0003_7700_0002);

    // Byte strobes
    write_reg(12'h010, 32'hAABB_CCDD, 4'b0101, 0, resp);
    check("strobe response", 64'(resp), 64'd0);
    read_check(12'h010, 32'h12BB_0ADD);
    write_reg(12'h080, 32'hFFFF_FFFF, 4'b1000, 1, resp);
    read_check(12'h080, 32'hFF00_0000);

    // Write-only registers read as zero and reach the staging outputs
    for (int i = 0; i < 8; i++) begin
      write_ok(12'h020 + 12'(4*i), 32'h4B00_0000 + 32'(i));
      write_ok(12'h040 + 12'(4*i), 32'h4800_0000 + 32'(i));
    end
    for (int i = 0; i < 3; i++) begin
      write_ok(12'h060 + 12'(4*i), 32'h4900_0000 + 32'(i));
    end
    for (int i = 0; i < 4; i++) begin
      write_ok(12'h070 + 12'(4*i), 32'h4800_0010 + 32'(i));
    end
    read_check(12'h020, 32'h0);
    read_check(12'h05C, 32'h0);
    read_check(12'h068, 32'h0);
    read_check(12'h07C, 32'h0);
    read_check(12'h008, 32'h0);
    read_check(12'h00C, 32'h0);
    for (int i = 0; i < 8; i++) begin
      check($sformatf("stg_key word %0d", i), 64'(stg_key[32*i +: 32]), 64'h4B00_0000 + 64'(i));
      check($sformatf("stg_hpkey word %0d", i), 64'(stg_hpkey[32*i +: 32]), 64'h4800_0000 + 64'(i));
    end
    check("stg_iv", 64'(stg_iv[95:64]), 64'h4900_0002);
    check("stg_hash", 64'(stg_hash[127:96]), 64'h4800_0013);

    // Unlisted addresses
    write_ok(12'h300, 32'hFFFF_FFFF);
    read_check(12'h300, 32'h0);
    read_check(12'h014, 32'h0);

    // Install, refusal while busy, then removal
    busy_cycles = 40;
    write_ok(12'h008, 32'h8000_0005);
    read_check(12'h004, 32'h1);
    check("cmd_flow", 64'(cmd_flow), 64'h05);
    check("cmd_remove", 64'(cmd_remove), 64'h0);
    write_reg(12'h008, 32'h8000_0009, 4'hF, 0, resp);
    check("INSTALL while busy", 64'(resp), 64'd2);
    write_reg(12'h00C, 32'h8000_0009, 4'hF, 0, resp);
    check("REMOVE while busy", 64'(resp), 64'd2);
    check("flow kept while busy", 64'(cmd_flow), 64'h05);
    wait_idle();
    read_check(12'h004, 32'h0);
    check("one command taken", 64'(commands_taken), 64'd1);
    busy_cycles = 3;
    write_ok(12'h00C, 32'h8000_0011);
    check("remove flag", 64'(cmd_remove), 64'h1);
    check("remove flow", 64'(cmd_flow), 64'h11);
    wait_idle();
    check("two commands taken", 64'(commands_taken), 64'd2);

    // Bit 31 without its strobe starts nothing
    write_reg(12'h008, 32'h8000_0022, 4'b0111, 0, resp);
    check("INSTALL without strobe 3", 64'(resp), 64'd0);
    ctl_step();
    check("no command without strobe 3", 64'(cmd_req), 64'd0);

    // Response back-pressure: the response is held until bready
    awaddr  = 12'h010;
    wdata   = 32'h0000_0055;
    wstrb   = 4'hF;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    while (!(awready && wready)) ctl_step();
    ctl_step();
    awvalid = 1'b0;
    wvalid  = 1'b0;
    repeat (5) ctl_step();
    check("bvalid held", 64'(bvalid), 64'd1);
    check("no second address while response waits", 64'(awready), 64'd0);
    bready = 1'b1;
    ctl_step();
    bready = 1'b0;
    read_check(12'h010, 32'h0000_0055);

    // AXI4-Lite reset alone in the middle of a write, then an access in the
    // first control cycle after it
    busy_cycles = 60;
    write_ok(12'h008, 32'h8000_0033);
    awaddr  = 12'h018;
    wdata   = 32'h0BAD_0BAD;
    wstrb   = 4'hF;
    awvalid = 1'b1;
    ctl_step();
    s_axil_aresetn  = 1'b0;
    in_reset_window = 1'b0;
    ctl_step();
    in_reset_window = 1'b1;
    ctl_step();
    awvalid = 1'b0;
    s_axil_aresetn = 1'b1;
    @(negedge clk);
    in_reset_window = 1'b0;
    ctl_step();
    check("cancelled reported", 64'(cmd_cancelled), 64'd1);
    read_check(12'h004, 32'h2);
    read_check(12'h010, 32'h0);
    read_check(12'h018, 32'h0);
    ctl_step();
    s_axil_aresetn = 1'b0;
    ctl_step();
    ctl_step();
    s_axil_aresetn = 1'b1;
    write_ok(12'h010, 32'h0000_0102);
    read_check(12'h010, 32'h0000_0102);

    // Core reset alone, with a read in flight, then a read in the first
    // control cycle after it
    araddr  = 12'h000;
    arvalid = 1'b1;
    ctl_step();
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    in_reset_window = 1'b1;
    repeat (5) @(negedge clk);
    arvalid = 1'b0;
    rst_n   = 1'b1;
    @(negedge clk);
    in_reset_window = 1'b0;
    ctl_step();
    read_check(12'h010, 32'h0);
    read_check(12'h000, 32'h5258_4443);

    // Both resets together
    rst_n          = 1'b0;
    s_axil_aresetn = 1'b0;
    repeat (3) @(negedge clk);
    in_reset_window = 1'b1;
    repeat (5) @(negedge clk);
    rst_n          = 1'b1;
    s_axil_aresetn = 1'b1;
    @(negedge clk);
    in_reset_window = 1'b0;
    ctl_step();
    write_ok(12'h01C, 32'h0000_00AB);
    read_check(12'h01C, 32'h0000_00AB);

    $display("tb_rxdec_axil: %0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
