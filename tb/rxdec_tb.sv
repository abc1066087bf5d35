// =============================================================================
// rxdec_tb.sv : self-checking testbench of rxdec_top
// =============================================================================
`timescale 1ns/1ps

module rxdec_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_STATUS  = 12'h004;
  localparam logic [11:0] ADDR_INSTALL = 12'h008;
  localparam logic [11:0] ADDR_REMOVE  = 12'h00C;
  localparam logic [11:0] ADDR_CONFIG  = 12'h010;
  localparam logic [11:0] ADDR_WINDOW3 = 12'h08C;
  localparam logic [11:0] ADDR_CNT_RX  = 12'h100;
  localparam logic [11:0] ADDR_VALID0  = 12'h200;
  localparam logic [31:0] ID_VALUE     = 32'h5258_4443;

  localparam logic [7:0] OP_WRITE    = 8'h01;
  localparam logic [7:0] OP_READ     = 8'h02;
  localparam logic [7:0] OP_WAITIDLE = 8'h03;
  localparam logic [7:0] OP_SEND     = 8'h04;
  localparam logic [7:0] OP_DRAIN    = 8'h05;
  localparam logic [7:0] OP_DELAY    = 8'h06;
  localparam logic [7:0] OP_WRITEERR = 8'h07;
  localparam logic [7:0] OP_MARK     = 8'h08;
  localparam logic [7:0] OP_EGRESS   = 8'h09;
  localparam logic [7:0] OP_END      = 8'hFF;

  localparam int EGRESS_RELEASE = 0;
  localparam int EGRESS_HOLD    = 1;
  localparam int EGRESS_OFFERED = 2;
  localparam int EGRESS_PASS    = 3;

  localparam int STATUS_OK     = 0;
  localparam int STATUS_TAG    = 1;
  localparam int STATUS_REPLAY = 2;
  localparam int STATUS_HEADER = 3;
  localparam int STATUS_FLOW   = 4;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam int MAX_OPS       = 16384;
  localparam int MAX_BEATS     = 65536;
  localparam int MAX_DATAGRAMS = 16384;
  localparam int MAX_RECORDS   = 32768;

  localparam int CORE_RESET_CYCLES    = 8;
  localparam int AXIL_RESET_CYCLES    = 2;
  localparam int WATCHDOG_CYCLES      = 40000;
  localparam int AXI_TIMEOUT          = 2000;
  localparam int INSTALL_BOUND_CYCLES = 4000;
  localparam int STUCK_CYCLES         = 96;
  localparam int PHASE_SETTLE_CYCLES  = 8;
  localparam int LONE_QUIET_CYCLES    = 32;
  localparam int LANE_COUNT           = 4;
  localparam int RECORD_MARGIN        = 64;
  localparam int RECORD_GAP_CYCLES    = 16;

  // the specification's lane and packet rates
  localparam real MIN_AES128_GBPS     = 52.0;
  localparam real MIN_AES256_GBPS     = 38.0;
  localparam real MAX_PACKET_CYCLES   = 32.0;
  localparam int  BLOCK_128_CYCLES    = 11;
  localparam int  BLOCK_256_CYCLES    = 15;
  localparam int  VERDICT_128_CYCLES  = 33;
  localparam int  VERDICT_256_CYCLES  = 41;

  // least spacing of two completed samples, after an AES-128 or AES-256 one
  localparam int  SAMPLE_128_SPACING  = 19;
  localparam int  SAMPLE_256_SPACING  = 27;

  localparam logic [159:0] END_WORD = {160{1'b1}};

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic         clk            = 1'b0;
  logic         rst_n          = 1'b0;
  wire          ctl_phase;
  logic         test_mode      = 1'b0;
  logic         scan_en        = 1'b0;
  logic [7:0]   scan_in        = 8'd0;
  wire  [7:0]   scan_out;

  logic         in_tvalid      = 1'b0;
  wire          in_tready;
  logic [127:0] in_tdata       = 128'd0;
  logic [15:0]  in_tkeep       = 16'd0;
  logic         in_tlast       = 1'b0;
  logic [7:0]   in_tuser       = 8'd0;

  wire          out_tvalid;
  logic         out_tready     = 1'b0;
  wire  [127:0] out_tdata;
  wire  [15:0]  out_tkeep;
  wire          out_tlast;
  wire  [11:0]  out_tuser;

  logic         s_axil_aresetn = 1'b0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [11:0]  s_axil_awaddr  = 12'd0;
  logic         s_axil_wvalid  = 1'b0;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata   = 32'd0;
  logic [3:0]   s_axil_wstrb   = 4'd0;
  wire          s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  logic [11:0]  s_axil_araddr  = 12'd0;
  wire          s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;

  rxdec_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_phase      (ctl_phase),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_tvalid      (in_tvalid),
    .in_tready      (in_tready),
    .in_tdata       (in_tdata),
    .in_tkeep       (in_tkeep),
    .in_tlast       (in_tlast),
    .in_tuser       (in_tuser),
    .out_tvalid     (out_tvalid),
    .out_tready     (out_tready),
    .out_tdata      (out_tdata),
    .out_tkeep      (out_tkeep),
    .out_tlast      (out_tlast),
    .out_tuser      (out_tuser),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------
  real    period_ns        = 0.8889;
  string  case_dir         = "tests/cases";
  string  case_list        = "";
  string  test_name        = "normal";
  string  case_name        = "";
  int     seed             = 1;
  int     in_gap_pct       = 0;
  int     out_ready_pct    = 100;
  int     axi_max_delay    = 3;
  int     burst_size       = 0;
  int     idle_gap         = 0;
  int     idle_window      = 0;
  int     event_send       = 1;
  int     event_delay      = 48;
  int     reset_offsets    = 12;
  int     cancel_install   = 0;
  longint max_cycles       = 4000000;

  // ---------------------------------------------------------------------------
  // Core clock
  // ---------------------------------------------------------------------------
  longint cycle            = 0;
  longint progress_cycle   = 0;

  initial begin : core_clock
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Control master clock and phase
  // ---------------------------------------------------------------------------
  // The bench keeps its own divide-by-two, gated like the block's divider, so
  // the master clock and ctl_phase come from one source and move together.
  logic       divider_next   = 1'b0;
  logic       divider_latch  = 1'b0;
  int         shift_request  = 0;
  int         shift_done     = 0;
  logic [1:0] phase_force    = 2'b00;
  wire        mclk;

  always @(posedge clk) begin
    if (shift_request != shift_done && !divider_next)
      shift_done <= shift_done + 1;
    else
      divider_next <= ~divider_next;
  end

  always @(negedge clk) divider_latch = divider_next;

  assign mclk      = clk & divider_latch;
  assign ctl_phase = phase_force[1] ? phase_force[0] : divider_next;

  // master edges on core edges, two core cycles apart
  realtime last_master_time = 0.0;
  int      last_master_shift = 0;

  always @(posedge mclk) begin
    realtime gap;
    realtime expected;
    gap = $realtime - last_master_time;
    expected = (shift_done != last_master_shift) ? 3.0 * period_ns : 2.0 * period_ns;
    if (clk !== 1'b1)
      bench_fail("master clock edge away from a core clock edge");
    if (last_master_time > 0.0 && (gap < expected - 0.01 || gap > expected + 0.01))
      bench_fail($sformatf("master clock edges %0.4f ns apart, %0.4f ns intended", gap, expected));
    last_master_time = $realtime;
    last_master_shift = shift_done;
  end

  // ctl_phase high in the core cycle before each master edge
  always @(posedge clk) begin
    if (phase_force == 2'b00 && cycle > 2 && (ctl_phase == 1'b1) != (divider_latch == 1'b1))
      bench_fail("ctl_phase does not mark the core cycle before the master clock edge");
  end

  // ---------------------------------------------------------------------------
  // Failure and watchdog
  // ---------------------------------------------------------------------------
  // $finish lets the calling process run on to its next wait, so a failure
  // is also latched to keep the closing checks from reporting a pass.
  bit bench_failed = 1'b0;

  task automatic bench_fail(input string message);
    if (!bench_failed)
      $display("BENCH FAIL %s (case %s, cycle %0d, time %0t)", message, case_name, cycle, $realtime);
    bench_failed = 1'b1;
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle - progress_cycle > WATCHDOG_CYCLES)
      bench_fail($sformatf("watchdog: no progress for %0d cycles", WATCHDOG_CYCLES));
    if (cycle > max_cycles)
      bench_fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      progress_cycle = cycle;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Master timing
  // ---------------------------------------------------------------------------
  // The slave runs on a gated clock that rises some delta cycles after clk,
  // as does the bench's own master clock. To stay clear of that race the
  // master samples the slave half a cycle before each edge and changes its
  // outputs and the resets a quarter cycle after it.
  logic        seen_awready = 1'b0;
  logic        seen_wready  = 1'b0;
  logic        seen_bvalid  = 1'b0;
  logic [1:0]  seen_bresp   = 2'd0;
  logic        seen_arready = 1'b0;
  logic        seen_rvalid  = 1'b0;
  logic [31:0] seen_rdata   = 32'd0;
  logic [1:0]  seen_rresp   = 2'd0;

  task automatic core_step(output bit master_edge);
    @(negedge clk);
    master_edge = divider_next;
    seen_awready = s_axil_awready;
    seen_wready = s_axil_wready;
    seen_bvalid = s_axil_bvalid;
    seen_bresp = s_axil_bresp;
    seen_arready = s_axil_arready;
    seen_rvalid = s_axil_rvalid;
    seen_rdata = s_axil_rdata;
    seen_rresp = s_axil_rresp;
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic master_step();
    bit master_edge;
    master_edge = 1'b0;
    while (!master_edge)
      core_step(master_edge);
  endtask

  // ---------------------------------------------------------------------------
  // Vector memories
  // ---------------------------------------------------------------------------
  logic [63:0]  ops_mem     [MAX_OPS];
  logic [159:0] ingress_mem [MAX_BEATS];
  logic [159:0] egress_mem  [MAX_BEATS];

  int dg_first   [MAX_DATAGRAMS];
  int dg_beats   [MAX_DATAGRAMS];
  int dg_bytes   [MAX_DATAGRAMS];
  int dg_flow    [MAX_DATAGRAMS];
  int dg_space   [MAX_DATAGRAMS];
  int rec_first  [MAX_RECORDS];
  int rec_beats  [MAX_RECORDS];

  int datagram_count = 0;
  int record_count   = 0;
  int op_count       = 0;

  longint accept_cycle [MAX_DATAGRAMS];
  realtime accept_time [MAX_DATAGRAMS];
  int     dg_records   [MAX_DATAGRAMS];

  function automatic int keep_bytes(input logic [15:0] keep);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++)
      if (keep[i])
        count++;
    return count;
  endfunction

  function automatic logic [15:0] keep_of(input int bytes);
    logic [15:0] keep;
    keep = 16'd0;
    for (int i = 0; i < 16; i++)
      if (i < bytes)
        keep[i] = 1'b1;
    return keep;
  endfunction

  task automatic load_case(input string name);
    string path;
    int beat;
    int first;
    case_name = name;
    path = {case_dir, "/", name};
    for (int i = 0; i < MAX_OPS; i++)
      ops_mem[i] = 64'd0;
    for (int i = 0; i < MAX_BEATS; i++) begin
      ingress_mem[i] = 160'd0;
      egress_mem[i] = 160'd0;
    end
    $readmemh({path, "/ops.mem"}, ops_mem);
    $readmemh({path, "/ingress.mem"}, ingress_mem);
    $readmemh({path, "/egress.mem"}, egress_mem);

    // script
    op_count = -1;
    for (int i = 0; i < MAX_OPS; i++)
      if (op_count < 0 && ops_mem[i][63:56] == OP_END)
        op_count = i + 1;
    if (op_count < 0) begin
      bench_fail($sformatf("%s/ops.mem has no END", path));
      return;
    end

    // datagrams
    datagram_count = 0;
    beat = 0;
    while (ingress_mem[beat] != END_WORD) begin
      if (beat >= MAX_BEATS - 1 || datagram_count >= MAX_DATAGRAMS) begin
        bench_fail($sformatf("%s/ingress.mem has no end word", path));
        return;
      end
      first = beat;
      dg_first[datagram_count] = beat;
      dg_flow[datagram_count] = int'(ingress_mem[beat][151:144]);
      dg_bytes[datagram_count] = 0;
      forever begin
        if (ingress_mem[beat] == END_WORD || beat >= MAX_BEATS - 1) begin
          bench_fail($sformatf("%s/ingress.mem: datagram %0d has no last beat", path, datagram_count));
          return;
        end
        if (int'(ingress_mem[beat][151:144]) != dg_flow[datagram_count])
          bench_fail($sformatf("%s/ingress.mem: flow changes inside datagram %0d", path, datagram_count));
        dg_bytes[datagram_count] += keep_bytes(ingress_mem[beat][143:128]);
        beat++;
        if (ingress_mem[beat - 1][152])
          break;
      end
      dg_beats[datagram_count] = beat - first;
      datagram_count++;
    end

    // expected records
    record_count = 0;
    beat = 0;
    while (egress_mem[beat] != END_WORD) begin
      if (beat >= MAX_BEATS - 1 || record_count >= MAX_RECORDS) begin
        bench_fail($sformatf("%s/egress.mem has no end word", path));
        return;
      end
      first = beat;
      rec_first[record_count] = beat;
      forever begin
        if (egress_mem[beat] == END_WORD || beat >= MAX_BEATS - 1) begin
          bench_fail($sformatf("%s/egress.mem: record %0d has no last beat", path, record_count));
          return;
        end
        beat++;
        if (egress_mem[beat - 1][156])
          break;
      end
      rec_beats[record_count] = beat - first;
      record_count++;
    end
    $display("case %s: %0d ops, %0d datagrams, %0d records", name, op_count, datagram_count, record_count);
  endtask

  // ---------------------------------------------------------------------------
  // Flow state seen by software
  // ---------------------------------------------------------------------------
  // Records per datagram follow from the flow's protocol and connection ID
  // length at SEND time, so the bench tracks the installs that the script makes.
  logic [31:0] staged_config  = 32'd0;
  logic        flow_valid     [256];
  logic        flow_dtls      [256];
  logic        flow_aes256    [256];
  int          flow_cid       [256];
  logic [11:0] staging_address[$];
  logic [31:0] staging_data   [$];
  logic [11:0] install_address[$];
  logic [31:0] install_data   [$];

  task automatic invalidate_flows();
    for (int f = 0; f < 256; f++)
      flow_valid[f] = 1'b0;
  endtask

  initial begin
    for (int f = 0; f < 256; f++) begin
      flow_valid[f] = 1'b0;
      flow_dtls[f] = 1'b0;
      flow_aes256[f] = 1'b0;
      flow_cid[f] = 0;
    end
  end

  function automatic logic [7:0] datagram_byte(input int datagram, input int offset);
    logic [159:0] word;
    word = ingress_mem[dg_first[datagram] + offset / 16];
    return word[8 * (offset % 16) +: 8];
  endfunction

  function automatic int datagram_records(input int datagram);
    int length;
    int position;
    int records;
    int header;
    int flow;
    logic [7:0] first_byte;
    int record_length;
    flow = dg_flow[datagram];
    if (!flow_valid[flow] || !flow_dtls[flow])
      return 1;
    length = dg_bytes[datagram];
    position = 0;
    records = 0;
    while (position < length) begin
      records++;
      first_byte = datagram_byte(datagram, position);
      if (first_byte[7:5] != 3'b001 || !first_byte[2])
        break;
      header = 1 + (first_byte[4] ? flow_cid[flow] : 0) + (first_byte[3] ? 2 : 1) + 2;
      if (position + header > length)
        break;
      record_length = {datagram_byte(datagram, position + header - 2), datagram_byte(datagram, position + header - 1)};
      if (position + header + record_length > length)
        break;
      position += header + record_length;
    end
    return (records == 0) ? 1 : records;
  endfunction

  // ---------------------------------------------------------------------------
  // Traffic bookkeeping
  // ---------------------------------------------------------------------------
  int     send_queue     [$];
  int     expect_queue   [$];
  int     next_datagram  = 0;
  int     next_record    = 0;
  longint records_queued   = 0;
  longint records_started  = 0;
  longint records_received = 0;
  longint datagrams_accepted = 0;
  longint status_tally [5];
  bit     ingress_flush  = 1'b0;
  bit     egress_flush   = 1'b0;
  bit     ingress_active = 1'b0;
  bit     record_open    = 1'b0;

  // egress held by the script, and beats still let through
  bit     egress_hold    = 1'b0;
  int     egress_pass    = 0;

  // flow of a running install or removal, and the records it must wait for
  int     settle_flow    = -1;
  longint settle_target  = 0;
  longint settle_left    = -1;
  int     settle_count   = 0;

  // traffic cut by core resets
  int     dropped_in_beats  = 0;
  int     cut_datagrams     = 0;
  int     dropped_out_beats = 0;
  int     cut_records       = 0;

  initial
    for (int s = 0; s < 5; s++)
      status_tally[s] = 0;

  task automatic clear_tally();
    for (int s = 0; s < 5; s++)
      status_tally[s] = 0;
  endtask

  // Negative entries stand for a one-beat datagram of flow -1 - entry, sent by
  // the bench to a flow that is not valid.
  task automatic queue_datagrams(input int count, input int space);
    int records;
    int flow;
    for (int n = 0; n < count; n++) begin
      if (next_datagram >= datagram_count)
        bench_fail($sformatf("SEND beyond the %0d datagrams of ingress.mem", datagram_count));
      records = datagram_records(next_datagram);
      flow = dg_flow[next_datagram];
      dg_records[next_datagram] = records;
      note_samples(next_datagram, next_record, records);
      for (int r = 0; r < records; r++) begin
        if (next_record >= record_count)
          bench_fail($sformatf("datagram %0d needs more records than egress.mem holds", next_datagram));
        if (int'(egress_mem[rec_first[next_record]][151:144]) != flow)
          bench_fail($sformatf("egress.mem record %0d has flow %0d, datagram %0d has flow %0d",
                               next_record, egress_mem[rec_first[next_record]][151:144], next_datagram, flow));
        expect_queue.push_back(next_record);
        next_record++;
        records_queued++;
      end
      dg_space[next_datagram] = space;
      send_queue.push_back(next_datagram);
      next_datagram++;
    end
  endtask

  task automatic queue_probe(input int flow);
    expect_queue.push_back(-1 - flow);
    records_queued++;
    send_queue.push_back(-1 - flow);
  endtask

  function automatic bit traffic_done();
    return send_queue.size() == 0 && !ingress_active && records_received == records_queued && !record_open;
  endfunction

  task automatic drain();
    while (!traffic_done())
      @(posedge clk);
  endtask

  task automatic check_settle(input logic [31:0] status);
    if (settle_flow < 0 || status[0])
      return;
    if (records_received < settle_target) begin
      bench_fail($sformatf("STATUS bit 0 clear before the last of %0d records of flow %0d accepted while it was valid was taken at the egress (%0d records due up to it)",
                           settle_count, settle_flow, settle_target - records_received));
      return;
    end
    if (settle_count > 0)
      $display("flow %0d: STATUS bit 0 read clear at cycle %0d, the last of its %0d waiting records taken at cycle %0d",
               settle_flow, cycle, settle_count, settle_left);
    settle_flow = -1;
  endtask

  // Lane order
  // At the last beat of a datagram each of its packets gets the header
  // verdict limit and the lane time of the whole datagram. The suite is read
  // there, after the header lookup, and a flow under install counts as
  // AES-256.
  int     order_open      = 0;
  longint order_accept  [$];
  int     order_verdict [$];
  int     order_work    [$];
  longint order_offers  [$];
  int     order_checked   = 0;
  int     order_margin    = 1 << 30;

  task automatic order_budget(input int datagram, input int entry);
    int flow;
    int bytes;
    bit wide;
    if (datagram >= 0) begin
      flow = dg_flow[datagram];
      bytes = dg_bytes[datagram];
    end else begin
      flow = -1 - datagram;
      bytes = 16;
    end
    wide = !flow_valid[flow] || flow_aes256[flow];
    order_verdict[entry] = wide ? VERDICT_256_CYCLES : VERDICT_128_CYCLES;
    // One block per 16 bytes of the datagram, header and tag included, so J0 is covered.
    order_work[entry] = (bytes + 15) / 16 * (wide ? BLOCK_256_CYCLES : BLOCK_128_CYCLES) + RECORD_MARGIN;
  endtask

  // Sample spacing
  // The beat that completes each packet's sample is found from the bytes and
  // the flow as the script installed it. The suite is read when that beat
  // is accepted, and a flow under install counts as AES-128, the shorter
  // spacing.
  int     dg_record_base   [MAX_DATAGRAMS];
  int     rec_sample_beat  [MAX_RECORDS];
  longint rec_sample_cycle [MAX_RECORDS];
  bit     rec_sample_wide  [MAX_RECORDS];
  longint sample_previous      = -1;
  bit     sample_previous_wide = 1'b0;
  int     sample_checked       = 0;
  int     sample_margin        = 1 << 30;

  task automatic note_samples(input int datagram, input int base, input int records);
    int flow;
    int length;
    int position;
    int header;
    int sample_end;
    logic [7:0] first_byte;
    flow = dg_flow[datagram];
    length = dg_bytes[datagram];
    position = 0;
    dg_record_base[datagram] = base;
    for (int r = 0; r < records; r++) begin
      rec_sample_beat[base + r] = -1;
      rec_sample_cycle[base + r] = -1;
      rec_sample_wide[base + r] = 1'b0;
      if (!flow_valid[flow] || position >= length)
        continue;
      if (!flow_dtls[flow]) begin
        sample_end = 1 + flow_cid[flow] + 4 + 16;
        if (sample_end <= length)
          rec_sample_beat[base + r] = (sample_end - 1) / 16;
        continue;
      end
      first_byte = datagram_byte(datagram, position);
      header = 1 + (first_byte[4] ? flow_cid[flow] : 0) + (first_byte[3] ? 2 : 1) + (first_byte[2] ? 2 : 0);
      sample_end = position + header + 16;
      if (first_byte[7:5] == 3'b001 && sample_end <= length)
        rec_sample_beat[base + r] = (sample_end - 1) / 16;
      if (first_byte[7:5] != 3'b001 || !first_byte[2] || position + header > length)
        break;
      position += header + int'({datagram_byte(datagram, position + header - 2), datagram_byte(datagram, position + header - 1)});
    end
  endtask

  task automatic note_sample_beat(input int datagram, input int beat);
    int flow;
    int base;
    flow = dg_flow[datagram];
    base = dg_record_base[datagram];
    for (int r = 0; r < dg_records[datagram]; r++) begin
      if (rec_sample_beat[base + r] == beat) begin
        rec_sample_cycle[base + r] = cycle;
        rec_sample_wide[base + r] = flow_valid[flow] && flow_aes256[flow];
      end
    end
  endtask

  task automatic flush_traffic();
    sample_previous = -1;
    send_queue.delete();
    expect_queue.delete();
    order_accept.delete();
    order_verdict.delete();
    order_work.delete();
    order_offers.delete();
    order_open = 0;
    records_queued = 0;
    records_started = 0;
    records_received = 0;
    egress_hold = 1'b0;
    egress_pass = 0;
    settle_flow = -1;
    clear_tally();
  endtask

  // ---------------------------------------------------------------------------
  // Ingress driver
  // ---------------------------------------------------------------------------
  int     ingress_datagram = 0;
  int     ingress_beat     = 0;
  int     ingress_started  = 0;
  longint quiet_cycles     = 0;
  longint last_tlast_cycle = -1000;

  // lone datagram timing
  bit     lone_armed       = 1'b0;
  int     lone_datagram    = 0;
  longint lone_accept      = -1;
  int     lone_timed       = 0;
  int     lone_compared    = 0;
  longint lone_keys    [$];
  int     lone_latency [$];

  function automatic logic [159:0] ingress_word(input int datagram, input int beat);
    logic [159:0] word;
    if (datagram >= 0)
      return ingress_mem[dg_first[datagram] + beat];
    word = 160'd0;
    word[127:0] = 128'h0f0e0d0c0b0a09080706050403020140;
    word[143:128] = 16'hFFFF;
    word[151:144] = 8'(-1 - datagram);
    word[152] = 1'b1;
    return word;
  endfunction

  function automatic bit start_held();
    if (send_queue.size() > 0 && send_queue[0] >= 0 && cycle - last_tlast_cycle < dg_space[send_queue[0]])
      return 1'b1;
    if (burst_size == 0 || send_queue.size() == 0 || send_queue[0] < 0)
      return 1'b0;
    if (ingress_started == 0 || ingress_started % burst_size != 0)
      return 1'b0;
    return quiet_cycles < idle_gap;
  endfunction

  always @(posedge clk) begin
    logic [159:0] word;
    bit accepted;
    accepted = in_tvalid && in_tready;

    if (ingress_flush) begin
      lone_armed = 1'b0;
      if (accepted)
        dropped_in_beats++;
      if (ingress_active && ingress_beat > 0)
        cut_datagrams++;
      in_tvalid <= 1'b0;
      ingress_active = 1'b0;
    end else begin
      if (accepted) begin
        progress_cycle = cycle;
        if (ingress_datagram >= 0)
          note_sample_beat(ingress_datagram, ingress_beat);
        if (in_tlast) begin
          last_tlast_cycle = cycle;
          if (ingress_datagram >= 0) begin
            accept_cycle[ingress_datagram] = cycle;
            accept_time[ingress_datagram] = $realtime;
          end
          for (int r = 0; r < order_open; r++) begin
            if (order_accept.size() - 1 - r >= 0) begin
              order_accept[order_accept.size() - 1 - r] = cycle;
              order_budget(ingress_datagram, order_accept.size() - 1 - r);
            end
          end
          order_open = 0;
          if (lone_armed && ingress_datagram == lone_datagram)
            lone_accept = cycle;
          datagrams_accepted++;
          ingress_active = 1'b0;
        end else begin
          ingress_beat++;
        end
      end

      if (!ingress_active && records_received == records_started && !record_open)
        quiet_cycles++;
      else
        quiet_cycles = 0;

      if (!ingress_active && send_queue.size() > 0 && !start_held()) begin
        ingress_datagram = send_queue.pop_front();
        ingress_beat = 0;
        ingress_active = 1'b1;

        // A datagram that meets a quiet block with no random stalls is timed.
        lone_armed = ingress_datagram >= 0 && quiet_cycles >= LONE_QUIET_CYCLES
                     && in_gap_pct == 0 && out_ready_pct >= 100 && !egress_hold;
        lone_datagram = ingress_datagram;
        lone_accept = -1;
        records_started += (ingress_datagram >= 0) ? dg_records[ingress_datagram] : 1;

        order_open = (ingress_datagram >= 0) ? dg_records[ingress_datagram] : 1;
        for (int r = 0; r < order_open; r++) begin
          order_accept.push_back(-1);
          order_verdict.push_back(0);
          order_work.push_back(0);
        end
        if (ingress_datagram >= 0)
          ingress_started++;
      end

      if (ingress_active && (!in_tvalid || accepted)) begin
        if (in_gap_pct > 0 && $urandom_range(0, 99) < in_gap_pct) begin
          in_tvalid <= 1'b0;
        end else begin
          word = ingress_word(ingress_datagram, ingress_beat);
          in_tvalid <= 1'b1;
          in_tdata <= word[127:0];
          in_tkeep <= word[143:128];
          in_tuser <= word[151:144];
          in_tlast <= word[152];
        end
      end else if (!ingress_active && accepted) begin
        in_tvalid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Egress sink and checker
  // ---------------------------------------------------------------------------
  int          record_expected = 0;
  int          record_beat     = 0;
  int          record_beats    = 0;
  int          record_bytes    = 0;
  bit          record_loose    = 1'b0;
  logic [11:0] record_tuser    = 12'd0;
  longint      egress_beats    = 0;
  longint      record_offer    = -1;
  longint      record_end      = -1;

  function automatic logic [159:0] flow_refusal(input int flow);
    logic [159:0] word;
    word = 160'd0;
    word[103:100] = 4'(STATUS_FLOW);
    word[111:104] = 8'(flow);
    word[143:128] = 16'hFFFF;
    word[151:144] = 8'(flow);
    word[155:152] = 4'(STATUS_FLOW);
    word[156] = 1'b1;
    return word;
  endfunction

  function automatic logic [159:0] expected_word(input int record, input int beat);
    if (record >= 0)
      return egress_mem[rec_first[record] + beat];
    return flow_refusal(-1 - record);
  endfunction

  function automatic int expected_beats(input int record);
    return (record >= 0) ? rec_beats[record] : 1;
  endfunction

  function automatic logic [127:0] byte_mask(input logic [15:0] keep);
    logic [127:0] mask;
    for (int i = 0; i < 16; i++)
      mask[8 * i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  task automatic beat_mismatch(input string what, input logic [159:0] expected);
    string message;
    message = $sformatf("egress beat %0d (record %0d, beat %0d, egress.mem record %0d): %s, expected tdata=%032h tkeep=%04h tuser=%03h tlast=%0d, actual tdata=%032h tkeep=%04h tuser=%03h tlast=%0d",
                        egress_beats, records_received, record_beat, record_expected, what,
                        expected[127:0], expected[143:128], expected[155:144], expected[156],
                        out_tdata, out_tkeep, out_tuser, out_tlast);
    bench_fail(message);
  endtask

  // Every lane is the same partition, so a datagram alone in the block must
  // reach the egress after the same number of cycles whichever lane takes it.
  task automatic time_lone_datagram(input logic [159:0] expected);
    longint key;
    int latency;
    int found;
    latency = int'(cycle - lone_accept);
    key = {8'(dg_flow[lone_datagram]), 11'(dg_bytes[lone_datagram]), 8'(dg_records[lone_datagram]),
           expected[103:100], expected[69:64], expected[90:80]};
    lone_timed++;
    found = -1;
    for (int i = 0; i < lone_keys.size(); i++)
      if (lone_keys[i] == key)
        found = i;
    if (found < 0) begin
      lone_keys.push_back(key);
      lone_latency.push_back(latency);
    end else begin
      lone_compared++;
      if (lone_latency[found] != latency)
        bench_fail($sformatf("lone datagram of flow %0d (%0d bytes, %0d records, status %0d, header %0d, plaintext %0d) left %0d cycles after its last beat, an earlier one after %0d",
                             dg_flow[lone_datagram], dg_bytes[lone_datagram], dg_records[lone_datagram],
                             expected[103:100], expected[69:64], expected[90:80], latency, lone_latency[found]));
    end
  endtask

  // Slots free in arrival order, so the round robin always finds a free slot
  // in the lane after the last one used, and a packet shares its lane only
  // with the fourth packet before it. Its cipher then starts once its own
  // header is checked or once that packet's record has been offered,
  // whichever is later. A record offered later than that start and its lane
  // time allow, while the egress had been free for RECORD_GAP_CYCLES, has
  // queued behind another packet.
  task automatic check_lane_order();
    longint accept;
    longint earlier;
    longint start;
    longint due;
    int verdict;
    int work;
    if (order_accept.size() == 0)
      return;
    accept = order_accept.pop_front();
    verdict = order_verdict.pop_front();
    work = order_work.pop_front();
    earlier = (order_offers.size() == LANE_COUNT) ? order_offers[0] : -1;
    start = accept + verdict;
    if (earlier > start)
      start = earlier;
    order_offers.push_back(record_offer);
    if (order_offers.size() > LANE_COUNT)
      void'(order_offers.pop_front());
    if (accept < 0 || record_offer <= record_end + RECORD_GAP_CYCLES)
      return;
    due = start + work;
    order_checked++;
    if (due - record_offer < order_margin)
      order_margin = int'(due - record_offer);
    if (record_offer > due && earlier < 0)
      bench_fail($sformatf("record offered %0d cycles late, %0d cycles after its datagram, with no packet four before it: it queued in its lane behind another packet",
                           record_offer - due, record_offer - accept));
    if (record_offer > due)
      bench_fail($sformatf("record offered %0d cycles late, %0d cycles after its datagram and %0d after the record four before it: it queued in its lane behind another packet",
                           record_offer - due, record_offer - accept, record_offer - earlier));
  endtask

  // A record with header bytes has been through the header AES, which takes
  // the samples in arrival order. A racing record, whose configuration is
  // not known, ends the chain.
  task automatic check_sample_spacing(input logic [159:0] expected, input int header_bytes);
    longint sample;
    int spacing;
    if (header_bytes == 0)
      return;
    if (record_expected < 0 || expected[157] || rec_sample_cycle[record_expected] < 0) begin
      sample_previous = -1;
      return;
    end
    sample = rec_sample_cycle[record_expected];
    if (sample_previous >= 0) begin
      spacing = sample_previous_wide ? SAMPLE_256_SPACING : SAMPLE_128_SPACING;
      sample_checked++;
      if (int'(sample - sample_previous) - spacing < sample_margin)
        sample_margin = int'(sample - sample_previous) - spacing;
      if (sample - sample_previous < spacing)
        bench_fail($sformatf("samples of two header jobs completed %0d cycles apart (after %s), at least %0d needed to meet the header verdict limit",
                             sample - sample_previous, sample_previous_wide ? "AES-256" : "AES-128", spacing));
    end
    sample_previous = sample;
    sample_previous_wide = rec_sample_wide[record_expected];
  endtask

  task automatic check_beat();
    logic [159:0] expected;
    logic [159:0] refusal;
    int status;
    int flow;
    int last_bytes;
    bit last;
    logic [15:0] keep;
    logic [127:0] mask;

    if (!record_open) begin
      if (expect_queue.size() == 0)
        bench_fail($sformatf("egress beat %0d with no record due: tdata=%032h tuser=%03h", egress_beats, out_tdata, out_tuser));
      record_expected = expect_queue.pop_front();
      record_open = 1'b1;
      record_beat = 0;
      expected = expected_word(record_expected, 0);
      status = int'(out_tdata[103:100]);
      flow = int'(out_tdata[111:104]);
      record_bytes = int'(out_tdata[69:64]) + int'(out_tdata[90:80]);
      record_beats = 1 + (record_bytes + 15) / 16;
      record_tuser = {out_tdata[103:100], out_tdata[111:104]};
      record_loose = expected[157] && status != STATUS_OK;
      check_lane_order();
      check_sample_spacing(expected, int'(out_tdata[69:64]));
      if (lone_armed && lone_accept >= 0)
        time_lone_datagram(expected);
      lone_armed = 1'b0;
      if (status <= STATUS_FLOW)
        status_tally[status]++;
      if (record_loose) begin
        if (flow != int'(expected[111:104]))
          beat_mismatch("racing record of another flow", expected);
        if (status > STATUS_FLOW)
          beat_mismatch("racing record with an unknown status", expected);
        refusal = flow_refusal(flow);
        if (status == STATUS_FLOW && out_tdata != refusal[127:0])
          beat_mismatch("racing record refused with FLOW but not as a bare refusal", refusal);
      end
    end

    if (record_loose) begin
      last = (record_beat == record_beats - 1);
      last_bytes = record_bytes - 16 * (record_beat - 1);
      keep = (record_beat == 0 || !last) ? 16'hFFFF : keep_of(last_bytes);
      expected = 160'd0;
      expected[127:0] = out_tdata;
      expected[143:128] = keep;
      expected[155:144] = record_tuser;
      expected[156] = last;
      if (out_tkeep != keep || out_tuser != record_tuser || out_tlast != last)
        beat_mismatch("racing record framing", expected);
    end else begin
      if (record_beat >= expected_beats(record_expected))
        beat_mismatch("record longer than expected", expected_word(record_expected, expected_beats(record_expected) - 1));
      expected = expected_word(record_expected, record_beat);
      mask = byte_mask(expected[143:128]);
      if (out_tkeep != expected[143:128] || out_tuser != expected[155:144] || out_tlast != expected[156]
          || (out_tdata & mask) != (expected[127:0] & mask))
        beat_mismatch("mismatch", expected);
    end

    record_beat++;
    if (out_tlast) begin
      record_open = 1'b0;
      record_offer = -1;
      record_end = cycle;
      records_received++;
      if (settle_flow >= 0 && records_received == settle_target)
        settle_left = cycle;
    end
  endtask

  always @(posedge clk) begin
    if (egress_flush) begin
      if (out_tvalid && out_tready)
        dropped_out_beats++;
      if (record_open)
        cut_records++;
      record_open = 1'b0;
      record_offer = -1;
    end else if (rst_n && out_tvalid) begin
      if (!record_open && record_offer < 0)
        record_offer = cycle;
      if (out_tready) begin
        progress_cycle = cycle;
        check_beat();
        egress_beats++;
        if (egress_pass > 0)
          egress_pass--;
      end
    end
    if (egress_hold)
      out_tready <= egress_pass > 0;
    else
      out_tready <= (out_ready_pct >= 100) || ($urandom_range(0, 99) < out_ready_pct);
  end

  // ---------------------------------------------------------------------------
  // Stream protocol checks
  // ---------------------------------------------------------------------------
  bit           checks_armed   = 1'b0;
  logic         held_valid     = 1'b0;
  logic [127:0] held_data      = 128'd0;
  logic [15:0]  held_keep      = 16'd0;
  logic         held_last      = 1'b0;
  logic [11:0]  held_user      = 12'd0;
  int           core_reset_edges = 0;

  always @(posedge clk) core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;

  // in_tready and out_tvalid are registered, so they may still be high at the
  // first edge that samples rst_n low. A beat taken there is dropped.
  always @(posedge clk) begin
    if (checks_armed) begin
      if (!rst_n && core_reset_edges > 0 && in_tready)
        bench_fail($sformatf("in_tready high at core edge %0d of rst_n low", core_reset_edges + 1));
      if (!rst_n && core_reset_edges > 0 && out_tvalid)
        bench_fail($sformatf("out_tvalid high at core edge %0d of rst_n low", core_reset_edges + 1));
      if (rst_n && held_valid) begin
        if (!out_tvalid)
          bench_fail("out_tvalid dropped before the beat was taken");
        if (out_tdata != held_data || out_tkeep != held_keep || out_tlast != held_last || out_tuser != held_user)
          bench_fail($sformatf("egress beat changed while stalled: tdata %032h -> %032h, tkeep %04h -> %04h, tuser %03h -> %03h",
                               held_data, out_tdata, held_keep, out_tkeep, held_user, out_tuser));
      end
      if (rst_n && out_tvalid && (out_tkeep == 16'd0 || ((out_tkeep + 16'd1) & out_tkeep) != 16'd0))
        bench_fail($sformatf("out_tkeep %04h is not contiguous from byte 0", out_tkeep));
    end
    held_valid <= rst_n && out_tvalid && !out_tready;
    held_data <= out_tdata;
    held_keep <= out_tkeep;
    held_last <= out_tlast;
    held_user <= out_tuser;
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite protocol checks
  // ---------------------------------------------------------------------------
  bit          axi_monitor_on = 1'b1;
  bit          stuck_check    = 1'b0;
  int          aw_taken       = 0;
  int          w_taken        = 0;
  int          b_taken        = 0;
  int          ar_taken       = 0;
  int          r_taken        = 0;
  logic        b_held         = 1'b0;
  logic        r_held         = 1'b0;
  logic [1:0]  b_held_resp    = 2'd0;
  logic [33:0] r_held_data    = 34'd0;
  logic [40:0] slave_outputs  = 41'd0;
  logic [40:0] slave_previous = 41'd0;
  bit          changed_before = 1'b0;
  int          resets_quiet   = 0;

  task automatic clear_axi_monitor();
    aw_taken = 0;
    w_taken = 0;
    b_taken = 0;
    ar_taken = 0;
    r_taken = 0;
    b_held = 1'b0;
    r_held = 1'b0;
  endtask

  int first_edge_handshakes = 0;
  int core_master_edges     = 0;
  int slave_reset_edges     = 0;

  function automatic string reset_name();
    if (!rst_n)
      return "rst_n";
    return "s_axil_aresetn";
  endfunction

  wire [4:0] slave_handshake = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid};

  // sampled half a cycle before each master edge
  always @(negedge clk) if (divider_next) begin
    if (checks_armed && !s_axil_aresetn && (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid))
      bench_fail("bench master offers a transfer while s_axil_aresetn is low");
    if (checks_armed && !rst_n && core_master_edges > 0 && (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid))
      bench_fail($sformatf("bench master offers a transfer at master edge %0d of rst_n low", core_master_edges + 1));
    if (checks_armed && (!rst_n || !s_axil_aresetn)) begin
      // the slave's registered outputs may still be high at the first edge
      if (slave_reset_edges > 0 && slave_handshake !== 5'd0)
        bench_fail($sformatf("AXI4-Lite handshake output high at master edge %0d of %s low (awready %0d wready %0d bvalid %0d arready %0d rvalid %0d)",
                             slave_reset_edges + 1, reset_name(),
                             s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
    end else if (checks_armed && axi_monitor_on) begin
      if (b_held && (!s_axil_bvalid || s_axil_bresp != b_held_resp))
        bench_fail("write response changed or dropped before bready");
      if (r_held && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != r_held_data))
        bench_fail("read data changed or dropped before rready");
      if (s_axil_bvalid && (b_taken >= aw_taken || b_taken >= w_taken))
        bench_fail("write response without a write address and data taken");
      if (s_axil_rvalid && r_taken >= ar_taken)
        bench_fail("read data without a read address taken");
      if (s_axil_rvalid && s_axil_rready && s_axil_rresp != RESP_OKAY)
        bench_fail($sformatf("read response %0d, always OKAY expected", s_axil_rresp));
      if (s_axil_awvalid && s_axil_awready)
        aw_taken++;
      if (s_axil_wvalid && s_axil_wready)
        w_taken++;
      if (s_axil_bvalid && s_axil_bready)
        b_taken++;
      if (s_axil_arvalid && s_axil_arready)
        ar_taken++;
      if (s_axil_rvalid && s_axil_rready)
        r_taken++;
    end
    if (checks_armed && !rst_n && core_master_edges == 0 && slave_handshake !== 5'd0)
      first_edge_handshakes++;
    core_master_edges = rst_n ? 0 : core_master_edges + 1;
    slave_reset_edges = (rst_n && s_axil_aresetn) ? 0 : slave_reset_edges + 1;
    b_held = s_axil_bvalid && !s_axil_bready;
    r_held = s_axil_rvalid && !s_axil_rready;
    b_held_resp = s_axil_bresp;
    r_held_data = {s_axil_rresp, s_axil_rdata};
  end

  logic last_edge_master = 1'b0;
  logic aresetn_previous = 1'b0;

  always @(posedge clk) last_edge_master <= divider_latch;

  always @(negedge clk) begin
    if (checks_armed && s_axil_aresetn != aresetn_previous && !last_edge_master)
      bench_fail("s_axil_aresetn changed away from a master clock edge");
    aresetn_previous = s_axil_aresetn;
  end

  // The slave's outputs may change only on control clock edges, which are
  // never closer than two core cycles and, with a good phase, fall on the
  // master's edges. The handshake outputs are registered, so they are held to
  // this in resets too. The response fields are judged only from the fourth
  // cycle after a reset, since the interface leaves their reset path open.
  always @(negedge clk) begin
    bit changed;
    logic [40:0] judged;
    string near_reset;
    slave_outputs = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                     s_axil_arready, s_axil_rvalid, s_axil_rresp, s_axil_rdata};
    if (!rst_n || !s_axil_aresetn)
      resets_quiet = 0;
    else if (resets_quiet < 1000)
      resets_quiet++;
    judged = (resets_quiet >= 4) ? {41{1'b1}} : {1'b1, 1'b1, 1'b1, 2'b00, 1'b1, 1'b1, 2'b00, 32'd0};
    changed = ((slave_outputs ^ slave_previous) & judged) != 41'd0;
    near_reset = "";
    if (resets_quiet < 4)
      near_reset = " near a reset";
    if (checks_armed) begin
      if (changed && changed_before)
        bench_fail("AXI4-Lite outputs changed on two successive core edges: control clock faster than half the core clock");
      if (changed && stuck_check)
        bench_fail("AXI4-Lite outputs changed while ctl_phase was stuck high");
      if (changed && axi_monitor_on && phase_force == 2'b00 && !last_edge_master)
        bench_fail($sformatf("AXI4-Lite outputs changed between master clock edges%s: control clock off the master's phase", near_reset));
    end
    changed_before = changed;
    slave_previous = slave_outputs;
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------
  function automatic int axi_delay();
    if (axi_max_delay == 0 || $urandom_range(0, 1) == 0)
      return 0;
    return $urandom_range(1, axi_max_delay);
  endfunction

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int order;
    int aw_delay;
    int w_delay;
    int b_delay;
    int waited;
    bit aw_done;
    bit w_done;
    bit b_done;
    order = $urandom_range(0, 2);
    aw_delay = axi_delay();
    w_delay = (order == 2) ? aw_delay : axi_delay();
    b_delay = axi_delay();
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    waited = 0;
    response = 2'b11;
    while (!b_done) begin
      master_step();
      waited++;
      if (waited > AXI_TIMEOUT)
        bench_fail($sformatf("AXI4-Lite write to %03h timed out (aw %0d, w %0d)", address, aw_done, w_done));

      // handshakes at this edge
      if (s_axil_awvalid && seen_awready) begin
        aw_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (s_axil_wvalid && seen_wready) begin
        w_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (seen_bvalid && s_axil_bready) begin
        b_done = 1'b1;
        response = seen_bresp;
        s_axil_bready = 1'b0;
        progress_cycle = cycle;
      end

      // offers for the next edge
      if (!aw_done && !s_axil_awvalid && (order != 1 || w_done)) begin
        if (aw_delay == 0) begin
          s_axil_awvalid = 1'b1;
          s_axil_awaddr = address;
        end else begin
          aw_delay--;
        end
      end
      if (!w_done && !s_axil_wvalid && (order != 0 || aw_done)) begin
        if (w_delay == 0) begin
          s_axil_wvalid = 1'b1;
          s_axil_wdata = data;
          s_axil_wstrb = 4'hF;
        end else begin
          w_delay--;
        end
      end
      if (!b_done && !s_axil_bready) begin
        if (b_delay == 0)
          s_axil_bready = 1'b1;
        else
          b_delay--;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int ar_delay;
    int r_delay;
    int waited;
    bit ar_done;
    bit r_done;
    ar_delay = axi_delay();
    r_delay = axi_delay();
    ar_done = 1'b0;
    r_done = 1'b0;
    waited = 0;
    data = 32'd0;
    while (!r_done) begin
      master_step();
      waited++;
      if (waited > AXI_TIMEOUT)
        bench_fail($sformatf("AXI4-Lite read of %03h timed out (ar %0d)", address, ar_done));
      if (s_axil_arvalid && seen_arready) begin
        ar_done = 1'b1;
        s_axil_arvalid = 1'b0;
      end
      if (seen_rvalid && s_axil_rready) begin
        r_done = 1'b1;
        data = seen_rdata;
        s_axil_rready = 1'b0;
        progress_cycle = cycle;
      end
      if (!ar_done && !s_axil_arvalid) begin
        if (ar_delay == 0) begin
          s_axil_arvalid = 1'b1;
          s_axil_araddr = address;
        end else begin
          ar_delay--;
        end
      end
      if (!r_done && !s_axil_rready) begin
        if (r_delay == 0)
          s_axil_rready = 1'b1;
        else
          r_delay--;
      end
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response != expected)
      bench_fail($sformatf("write of %08h to %03h: response %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    axi_read(address, data);
    if (address == ADDR_STATUS)
      check_settle(data);
    if ((data & mask) != (expected & mask))
      bench_fail($sformatf("read of %03h: %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  task automatic check_counters();
    logic [31:0] value;
    longint total;
    total = 0;
    for (int s = 0; s < 5; s++)
      total += status_tally[s];
    axi_read(ADDR_CNT_RX, value);
    if (value != 32'(total))
      bench_fail($sformatf("CNT_RX %0d, %0d records seen", value, total));
    for (int s = 0; s < 5; s++) begin
      axi_read(ADDR_CNT_RX + 12'(4 * (s + 1)), value);
      if (value != 32'(status_tally[s]))
        bench_fail($sformatf("counter at %03h: %0d, %0d records seen with status %0d",
                             ADDR_CNT_RX + 12'(4 * (s + 1)), value, status_tally[s], s));
    end
    $display("counters: rx %0d ok %0d tag %0d replay %0d header %0d flow %0d",
             total, status_tally[0], status_tally[1], status_tally[2], status_tally[3], status_tally[4]);
  endtask

  // ---------------------------------------------------------------------------
  // Installs
  // ---------------------------------------------------------------------------
  longint install_start     = 0;
  longint install_datagrams = 0;
  bit     install_traffic   = 1'b0;
  int     install_flow      = -1;
  int     install_number    = 0;

  // An install or removal waits for the records of its flow accepted while
  // the flow was valid: those due with a status other than FLOW, racing ones
  // aside, and the record being received if it is of the flow and not FLOW.
  task automatic note_settle(input int flow);
    logic [159:0] meta;
    int ahead;
    settle_flow = flow;
    settle_target = -1;
    settle_left = -1;
    settle_count = 0;
    ahead = record_open ? 1 : 0;
    if (record_open && int'(record_tuser[7:0]) == flow && int'(record_tuser[11:8]) != STATUS_FLOW) begin
      settle_target = records_received + 1;
      settle_count++;
    end
    for (int p = 0; p < expect_queue.size(); p++) begin
      if (expect_queue[p] >= 0) begin
        meta = egress_mem[rec_first[expect_queue[p]]];
        if (int'(meta[111:104]) == flow && int'(meta[103:100]) != STATUS_FLOW && !meta[157]) begin
          settle_target = records_received + ahead + p + 1;
          settle_count++;
        end
      end
    end
  endtask

  function automatic longint install_bound();
    return longint'(INSTALL_BOUND_CYCLES) * 100 / ((out_ready_pct < 1) ? 1 : out_ready_pct);
  endfunction

  task automatic wait_idle();
    logic [31:0] status;
    longint elapsed;
    forever begin
      axi_read(ADDR_STATUS, status);
      check_settle(status);
      if (!status[0])
        break;
      if (cycle - install_start > 2 * install_bound())
        bench_fail($sformatf("STATUS bit 0 still set %0d cycles after the install of flow %0d", cycle - install_start, install_flow));
      repeat (2) master_step();
    end
    if (install_flow < 0)
      return;
    elapsed = cycle - install_start;
    if (elapsed > install_bound())
      bench_fail($sformatf("install of flow %0d took %0d cycles, bound %0d", install_flow, elapsed, install_bound()));
    if (install_traffic && elapsed > 200 && datagrams_accepted == install_datagrams)
      bench_fail($sformatf("ingress took no datagram during the %0d-cycle install of flow %0d", elapsed, install_flow));
    if (install_traffic)
      $display("install of flow %0d: %0d cycles, %0d datagrams taken meanwhile", install_flow, elapsed,
               datagrams_accepted - install_datagrams);
    if (!status[1])
      flow_valid[install_flow] = 1'b1;
    install_flow = -1;
  endtask

  task automatic replay_staging();
    for (int i = 0; i < staging_address.size(); i++)
      expect_write(staging_address[i], staging_data[i], RESP_OKAY);
  endtask

  task automatic replay_install_staging();
    for (int i = 0; i < install_address.size(); i++)
      expect_write(install_address[i], install_data[i], RESP_OKAY);
  endtask

  // ---------------------------------------------------------------------------
  // Reset sequences
  // ---------------------------------------------------------------------------
  task automatic master_idle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  // Ready is held high here, so that the transfer's progress at each offset
  // does not depend on the random delays.
  task automatic start_access(input bit write_access);
    if (write_access) begin
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = ADDR_CONFIG;
      s_axil_wvalid = 1'b1;
      s_axil_wdata = 32'h0000_0503;
      s_axil_wstrb = 4'hF;
      s_axil_bready = 1'b1;
    end else begin
      s_axil_arvalid = 1'b1;
      s_axil_araddr = ADDR_ID;
      s_axil_rready = 1'b1;
    end
  endtask

  task automatic track_access();
    if (s_axil_awvalid && seen_awready)
      s_axil_awvalid = 1'b0;
    if (s_axil_wvalid && seen_wready)
      s_axil_wvalid = 1'b0;
    if (s_axil_arvalid && seen_arready)
      s_axil_arvalid = 1'b0;
    if (s_axil_bready && seen_bvalid)
      s_axil_bready = 1'b0;
    if (s_axil_rready && seen_rvalid)
      s_axil_rready = 1'b0;
  endtask

  task automatic offer_id_read();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = ADDR_ID;
    s_axil_rready = 1'b1;
  endtask

  task automatic finish_id_read();
    int waited;
    waited = 0;
    forever begin
      master_step();
      waited++;
      if (waited > AXI_TIMEOUT)
        bench_fail("read of ID offered after a reset timed out");
      if (s_axil_arvalid && seen_arready)
        s_axil_arvalid = 1'b0;
      if (seen_rvalid && s_axil_rready) begin
        s_axil_rready = 1'b0;
        if (seen_rdata != ID_VALUE)
          bench_fail($sformatf("ID read after a reset: %08h, expected %08h", seen_rdata, ID_VALUE));
        break;
      end
    end
  endtask

  // state of the last core reset, for coverage
  longint reset_fall_cycle   = 0;
  bit     reset_first_master = 1'b0;
  int     reset_fall_state   = 0;

  // Core reset of exactly eight cycles from the next core edge. The master
  // treats it as its own reset and idles from the first master edge that
  // samples rst_n low. With with_axil, s_axil_aresetn falls at the first
  // master edge from the same point and is held for two control cycles. An ID
  // read and, with probe set, a one-beat datagram are offered so that the
  // first edges after the reset see them.
  task automatic core_reset(input bit with_axil, input bit probe);
    bit master_edge;
    bit axil_pending;
    int low_edges;
    int axil_edges;
    core_step(master_edge);
    if (master_edge)
      track_access();
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    if (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid)
      reset_fall_state = 0;
    else if (s_axil_bready || s_axil_rready)
      reset_fall_state = 1;
    else
      reset_fall_state = 2;

    // s_axil_aresetn may only move on a master edge
    axil_pending = with_axil && !master_edge;
    if (with_axil && master_edge) begin
      s_axil_aresetn = 1'b0;
      master_idle();
    end

    ingress_flush = 1'b1;
    egress_flush = 1'b1;
    flush_traffic();
    invalidate_flows();
    low_edges = 0;
    axil_edges = 0;
    while (low_edges < CORE_RESET_CYCLES) begin
      core_step(master_edge);
      progress_cycle = cycle;
      low_edges++;
      if (low_edges == 1)
        reset_first_master = master_edge;
      if (master_edge) begin
        if (!s_axil_aresetn)
          axil_edges++;
        if (low_edges >= CORE_RESET_CYCLES - 1)
          offer_id_read();
        else
          master_idle();
        if (axil_pending) begin
          s_axil_aresetn = 1'b0;
          axil_pending = 1'b0;
        end else if (!s_axil_aresetn && axil_edges == AXIL_RESET_CYCLES) begin
          s_axil_aresetn = 1'b1;
        end
      end
      if (low_edges == CORE_RESET_CYCLES - 1) begin
        ingress_flush = 1'b0;
        egress_flush = 1'b0;
        clear_axi_monitor();
        if (probe)
          queue_probe($urandom_range(0, 255));
      end
    end
    rst_n = 1'b1;
  endtask

  task automatic check_after_core_reset();
    finish_id_read();
    drain();
    expect_read(ADDR_STATUS, 32'd0, 32'h3);
    expect_read(ADDR_CONFIG, 32'd0, 32'hFFFF_FFFF);
    for (int word = 0; word < 8; word++)
      expect_read(ADDR_VALID0 + 12'(4 * word), 32'd0, 32'hFFFF_FFFF);
    check_counters();
  endtask

  // Coverage of the core reset passes by access (0 read, 1 write). The
  // offset is counted in core cycles from the master edge that offers the
  // transfer to the core edge after which rst_n falls.
  logic [63:0] offsets_covered [2]    = '{64'd0, 64'd0};
  int          edge_passes     [2][2] = '{'{0, 0}, '{0, 0}};
  int          state_passes    [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};

  task automatic core_reset_at(input int offset, input bit write_access, input bit with_axil);
    bit master_edge;
    longint offer_cycle;
    longint measured;
    master_step();
    start_access(write_access);
    offer_cycle = cycle;
    for (int k = 0; k < offset; k++) begin
      core_step(master_edge);
      if (master_edge)
        track_access();
    end
    core_reset(with_axil, 1'b1);

    measured = reset_fall_cycle - offer_cycle;
    if (measured >= 0 && measured < 64)
      offsets_covered[write_access][6'(measured)] = 1'b1;
    edge_passes[write_access][reset_first_master]++;
    state_passes[write_access][reset_fall_state]++;

    check_after_core_reset();
  endtask

  function automatic string access_name(input int access);
    if (access != 0)
      return "write";
    return "read";
  endfunction

  task automatic check_reset_coverage();
    string offsets;
    $display("core resets: %0d ingress and %0d egress beats taken at the first reset edge, %0d datagrams and %0d records cut",
             dropped_in_beats, dropped_out_beats, cut_datagrams, cut_records);
    $display("core resets: a slave ready or valid high at the first master edge of %0d resets", first_edge_handshakes);
    for (int access = 0; access < 2; access++) begin
      offsets = "";
      for (int offset = 0; offset < 64; offset++)
        if (offsets_covered[access][offset])
          offsets = {offsets, $sformatf(" %0d", offset)};
      $display("core resets in a %s: offsets%s, first low edge a master edge %0d times and between master edges %0d times",
               access_name(access), offsets, edge_passes[access][1], edge_passes[access][0]);
      $display("core resets in a %s: rst_n fell with the address open %0d times, the response open %0d times, the transfer done %0d times",
               access_name(access), state_passes[access][0], state_passes[access][1], state_passes[access][2]);
    end

    // the run must show what it claims
    for (int access = 0; access < 2; access++) begin
      for (int offset = 1; offset <= reset_offsets; offset++)
        if (!offsets_covered[access][offset])
          bench_fail($sformatf("no core reset at cycle %0d of a %s", offset, access_name(access)));
      if (edge_passes[access][0] == 0 || edge_passes[access][1] == 0)
        bench_fail($sformatf("core resets in a %s did not start on both phases of the master clock", access_name(access)));
      if (state_passes[access][0] == 0 || state_passes[access][1] == 0)
        bench_fail($sformatf("no core reset met a %s with its address or its response open", access_name(access)));
    end
    if (cut_datagrams == 0)
      bench_fail("no core reset cut an ingress datagram");
    if (cut_records == 0)
      bench_fail("no core reset cut an egress record");
  endtask

  task automatic axil_reset_at(input int offset, input bit write_access);
    master_step();
    start_access(write_access);
    for (int k = 0; k < offset; k++) begin
      master_step();
      track_access();
    end
    s_axil_aresetn = 1'b0;
    master_idle();
    settle_flow = -1;
    repeat (AXIL_RESET_CYCLES) master_step();
    progress_cycle = cycle;
    s_axil_aresetn = 1'b1;
    clear_axi_monitor();
    offer_id_read();
    finish_id_read();
    expect_read(ADDR_CONFIG, 32'd0, 32'hFFFF_FFFF);
    expect_read(ADDR_STATUS, 32'd0, 32'h1);
  endtask

  // The install must still be waiting for packets of its flow, so STATUS is
  // read first and the reset follows from the edge after the response.
  task automatic cancel_running_install(input int flow);
    logic [31:0] valid_word;
    logic [31:0] status;
    axi_read(ADDR_STATUS, status);
    if (!status[0])
      bench_fail($sformatf("install of flow %0d finished before the AXI4-Lite reset could cancel it", flow));
    settle_flow = -1;
    s_axil_aresetn = 1'b0;
    master_idle();
    repeat (AXIL_RESET_CYCLES) master_step();
    s_axil_aresetn = 1'b1;
    clear_axi_monitor();
    expect_read(ADDR_STATUS, 32'h2, 32'h3);
    axi_read(ADDR_VALID0 + 12'(4 * (flow / 32)), valid_word);
    if (valid_word[flow % 32])
      bench_fail($sformatf("flow %0d valid after its install was cancelled", flow));
    flow_valid[flow] = 1'b0;
    install_flow = -1;
    $display("install of flow %0d cancelled at cycle %0d", flow, cycle);
    queue_probe(flow);
    drain();
    replay_install_staging();
    expect_write(ADDR_INSTALL, 32'h8000_0000 | 32'(flow), RESP_OKAY);
    note_settle(flow);
    install_start = cycle;
    install_flow = flow;
    install_traffic = 1'b0;
    wait_idle();
    expect_read(ADDR_STATUS, 32'h0, 32'h3);
  endtask

  // ---------------------------------------------------------------------------
  // Control phase faults
  // ---------------------------------------------------------------------------
  // While the phase is wrong the master keeps offering reads of ID and takes
  // whatever comes back. Only the transfers after the phase is good again are
  // judged.
  task automatic loose_reads(input int cycles);
    s_axil_rready = 1'b1;
    for (int k = 0; k < cycles; k++) begin
      master_step();
      progress_cycle = cycle;
      if (s_axil_arvalid && seen_arready)
        s_axil_arvalid = 1'b0;
      else if (!s_axil_arvalid && !seen_rvalid) begin
        s_axil_arvalid = 1'b1;
        s_axil_araddr = ADDR_ID;
      end
    end
    s_axil_arvalid = 1'b0;
  endtask

  task automatic phase_recover();
    repeat (PHASE_SETTLE_CYCLES) master_step();
    s_axil_rready = 1'b0;
    s_axil_bready = 1'b0;
    master_step();
    clear_axi_monitor();
    axi_monitor_on = 1'b1;
  endtask

  task automatic judged_transfers();
    logic [31:0] saved;
    logic [31:0] value;
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    axi_read(ADDR_WINDOW3, saved);
    for (int k = 0; k < 4; k++) begin
      value = $urandom;
      expect_write(ADDR_WINDOW3, value, RESP_OKAY);
      expect_read(ADDR_WINDOW3, value, 32'hFFFF_FFFF);
    end
    expect_write(ADDR_WINDOW3, saved, RESP_OKAY);
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
  endtask

  task automatic phase_faults();
    bit master_edge;
    $display("ctl_phase stuck high at cycle %0d", cycle);
    axi_monitor_on = 1'b0;
    core_step(master_edge);
    phase_force = 2'b11;
    core_wait(4);
    stuck_check = 1'b1;
    loose_reads(STUCK_CYCLES / 2);
    core_wait(2);
    stuck_check = 1'b0;
    core_step(master_edge);
    phase_force = 2'b00;
    phase_recover();
    judged_transfers();

    $display("ctl_phase stuck low at cycle %0d", cycle);
    axi_monitor_on = 1'b0;
    core_step(master_edge);
    phase_force = 2'b10;
    loose_reads(STUCK_CYCLES / 2);
    core_step(master_edge);
    phase_force = 2'b00;
    phase_recover();
    judged_transfers();

    $display("divider shifted by one core cycle at cycle %0d", cycle);
    axi_monitor_on = 1'b0;
    shift_request = shift_request + 1;
    while (shift_done != shift_request)
      core_step(master_edge);
    phase_recover();
    judged_transfers();
  endtask

  // ---------------------------------------------------------------------------
  // Figures
  // ---------------------------------------------------------------------------
  int  mark_count      = 0;
  int  window_first    = 0;
  int  window_last     = -1;
  bit  load_printed    = 1'b0;

  task automatic print_figures();
    string figure;
    int first;
    int last;
    longint bits;
    longint packets;
    real cycles;
    real rate;
    real floor;
    figure = "";
    if (case_name == "workload128")
      figure = "aes128_gbps";
    else if (case_name == "workload256")
      figure = "aes256_gbps";
    else if (case_name == "cycles256")
      figure = "packet_cycles";
    if (figure == "")
      return;
    first = window_first;
    last = (window_last >= 0) ? window_last : next_datagram - 1;
    if (figure == "packet_cycles") begin
      packets = 0;
      for (int d = first + 1; d <= last; d++)
        packets += dg_records[d];
      if (packets < 100) begin
        bench_fail($sformatf("%0d packets measured, at least 100 needed", packets));
        return;
      end
      cycles = real'(accept_cycle[last] - accept_cycle[first]);
      $display("FIGURE packet_cycles %0.2f", cycles / real'(packets));
      if (cycles / real'(packets) > MAX_PACKET_CYCLES)
        bench_fail($sformatf("packet_cycles %0.2f, at most %0.0f allowed", cycles / real'(packets), MAX_PACKET_CYCLES));
      return;
    end
    if (last - first + 1 < 100) begin
      bench_fail($sformatf("%0d datagrams in the measured run, at least 100 needed", last - first + 1));
      return;
    end
    bits = 0;
    for (int d = first + 17; d <= last; d++)
      bits += 8 * dg_bytes[d];
    cycles = real'(accept_cycle[last] - accept_cycle[first + 16]);
    rate = real'(bits) / cycles * 1.125;
    floor = (figure == "aes128_gbps") ? MIN_AES128_GBPS : MIN_AES256_GBPS;
    $display("FIGURE %s %0.2f", figure, rate);
    if (rate < floor)
      bench_fail($sformatf("%s %0.2f, at least %0.0f required", figure, rate, floor));
    if (!load_printed) begin
      $display("FIGURE load_start_ns %0.3f", accept_time[first + 16]);
      $display("FIGURE load_end_ns %0.3f", accept_time[last]);
      load_printed = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Script
  // ---------------------------------------------------------------------------
  int reset_iteration = 0;

  // out_tready follows the hold from the next core edge
  task automatic egress_op(input logic [31:0] data);
    case (int'(data[7:0]))
      EGRESS_RELEASE: begin
        egress_hold = 1'b0;
        egress_pass = 0;
      end
      EGRESS_HOLD: begin
        egress_hold = 1'b1;
        egress_pass = 0;
        lone_armed = 1'b0;
      end
      EGRESS_OFFERED:
        if (!out_tvalid)
          bench_fail("no beat offered at the held egress");
      EGRESS_PASS: begin
        egress_hold = 1'b1;
        egress_pass = int'(data[31:8]);
        for (int waited = 0; egress_pass > 0; waited++) begin
          if (waited > AXI_TIMEOUT)
            bench_fail($sformatf("%0d of %0d beats let through the held egress", data[31:8] - egress_pass, data[31:8]));
          core_wait(1);
        end
        core_wait(2);
        if (!out_tvalid)
          bench_fail($sformatf("no beat offered at the held egress after %0d beats were let through", data[31:8]));
      end
      default:
        bench_fail($sformatf("unknown egress mode %0d", data[7:0]));
    endcase
  endtask

  task automatic directed_event(output bit restart);
    int waited;
    string axil_note;
    restart = 1'b0;
    if (test_name == "normal")
      return;
    core_wait($urandom_range(1, event_delay));
    if (test_name == "reset_core" && reset_iteration < 2 * reset_offsets) begin
      axil_note = "";
      if (reset_iteration % 3 == 2)
        axil_note = ", with s_axil_aresetn";
      // odd passes aim at a record that is leaving
      waited = 0;
      while (reset_iteration % 2 == 1 && !record_open && waited < AXI_TIMEOUT) begin
        core_wait(1);
        waited++;
      end

      $display("core reset %0d: cycle %0d of a %s%s", reset_iteration, reset_iteration % reset_offsets + 1,
               access_name(reset_iteration / reset_offsets), axil_note);
      core_reset_at(reset_iteration % reset_offsets, reset_iteration / reset_offsets != 0, reset_iteration % 3 == 2);
      core_reset(1'b0, 1'b0);
      finish_id_read();
      reset_iteration++;
      restart = 1'b1;
    end else if (test_name == "reset_axil") begin
      for (int k = 0; k < 2 * reset_offsets; k++)
        axil_reset_at(1 + k % reset_offsets, k / reset_offsets != 0);
      replay_staging();
      $display("AXI4-Lite reset at %0d offsets done by cycle %0d", 2 * reset_offsets, cycle);
    end else if (test_name == "phase") begin
      phase_faults();
    end
  endtask

  task automatic run_script(output bit restart);
    logic [63:0] op;
    logic [11:0] address;
    logic [31:0] data;
    int sends;
    restart = 1'b0;
    sends = 0;
    next_datagram = 0;
    next_record = 0;
    mark_count = 0;
    window_first = 0;
    window_last = -1;
    install_number = 0;
    staging_address.delete();
    staging_data.delete();
    for (int pc = 0; pc < op_count; pc++) begin
      op = ops_mem[pc];
      address = op[55:44];
      data = op[31:0];
      progress_cycle = cycle;
      case (op[63:56])
        OP_WRITE: begin
          expect_write(address, data, RESP_OKAY);
          if (address >= ADDR_CONFIG && address < ADDR_CNT_RX) begin
            staging_address.push_back(address);
            staging_data.push_back(data);
          end
          if (address == ADDR_CONFIG)
            staged_config = data;
          if ((address == ADDR_INSTALL || address == ADDR_REMOVE) && data[31]) begin
            install_flow = int'(data[7:0]);
            install_start = cycle;
            install_datagrams = datagrams_accepted;
            install_traffic = send_queue.size() > 0 || ingress_active;
            flow_valid[install_flow] = 1'b0;
            if (address == ADDR_INSTALL) begin
              flow_dtls[install_flow] = staged_config[1];
              flow_aes256[install_flow] = staged_config[0];
              flow_cid[install_flow] = int'(staged_config[12:8]);
              install_number++;
            end else begin
              install_flow = -1;
            end
            note_settle(int'(data[7:0]));
            install_address = staging_address;
            install_data = staging_data;
            staging_address.delete();
            staging_data.delete();
          end
        end
        OP_WRITEERR:
          expect_write(address, data, RESP_SLVERR);
        OP_READ:
          expect_read(address, data, 32'hFFFF_FFFF);
        OP_WAITIDLE: begin
          if (test_name == "reset_axil" && install_number == cancel_install && install_flow >= 0)
            cancel_running_install(install_flow);
          wait_idle();
        end
        OP_SEND: begin
          queue_datagrams(int'(data[15:0]), int'(data[23:16]));
          sends++;
          if (sends == event_send) begin
            directed_event(restart);
            if (restart)
              return;
          end
        end
        OP_DRAIN:
          drain();
        OP_DELAY:
          core_wait(int'(data));
        OP_EGRESS:
          egress_op(data);
        OP_MARK: begin
          $display("MARK %0d at %0.3f ns", data, $realtime);
          if (mark_count == 0)
            window_first = next_datagram;
          else if (mark_count == 1)
            window_last = next_datagram - 1;
          mark_count++;
        end
        OP_END:
          break;
        default:
          bench_fail($sformatf("unknown opcode %02h at op %0d", op[63:56], pc));
      endcase
    end
    drain();
    if (next_record != record_count)
      bench_fail($sformatf("script ended with %0d of %0d expected records due", next_record, record_count));
    check_counters();
    print_figures();
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------
  string case_names[$];

  task automatic split_case_list(input string text);
    int start;
    case_names.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > start)
          case_names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endtask

  initial begin : control
    bit restart;
    bit master_edge;
    int max_cycles_option;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("case_dir=%s", case_dir));
    if (!$value$plusargs("cases=%s", case_list))
      void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("in_gap_pct=%d", in_gap_pct));
    void'($value$plusargs("out_ready_pct=%d", out_ready_pct));
    void'($value$plusargs("axi_delay=%d", axi_max_delay));
    void'($value$plusargs("burst=%d", burst_size));
    void'($value$plusargs("idle_gap=%d", idle_gap));
    void'($value$plusargs("idle_window=%d", idle_window));
    void'($value$plusargs("event_send=%d", event_send));
    void'($value$plusargs("event_delay=%d", event_delay));
    void'($value$plusargs("reset_offsets=%d", reset_offsets));
    void'($value$plusargs("cancel_install=%d", cancel_install));
    if ($value$plusargs("max_cycles=%d", max_cycles_option))
      max_cycles = max_cycles_option;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    split_case_list(case_list);
    if (case_names.size() == 0)
      bench_fail("no case given (+case=NAME or +cases=A,B)");

    // power-up reset
    // Gate-level runs start from random state, so nothing is judged until
    // this reset has held for twice its minimum length.
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    core_wait(2 * CORE_RESET_CYCLES);
    checks_armed = 1'b1;
    master_step();
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);

    foreach (case_names[i]) begin
      if (i > 0) begin
        core_reset(1'b0, 1'b0);
        finish_id_read();
      end
      load_case(case_names[i]);
      invalidate_flows();
      do begin
        run_script(restart);
      end while (restart);
    end

    if (idle_window > 0) begin
      core_wait(200);
      $display("FIGURE idle_start_ns %0.3f", $realtime);
      core_wait(idle_window);
      $display("FIGURE idle_end_ns %0.3f", $realtime);
      if (egress_beats == 0)
        bench_fail("no egress beat in the whole run");
    end

    if (test_name == "reset_core")
      check_reset_coverage();
    $display("lone datagrams: %0d timed, %0d compared with an earlier one", lone_timed, lone_compared);
    if (order_checked > 0)
      $display("lane order: %0d records judged, least margin %0d cycles", order_checked, order_margin);
    else
      $display("lane order: no record judged");
    if (sample_checked > 0)
      $display("sample spacing: %0d pairs judged, least margin %0d cycles", sample_checked, sample_margin);
    else
      $display("sample spacing: no pair judged");

    if (!bench_failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
