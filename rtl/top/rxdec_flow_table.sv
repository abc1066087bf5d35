// =============================================================================
// rxdec_flow_table.sv : Flow key memories, valid bits and install control
// =============================================================================

module rxdec_flow_table (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fm_rd,
  input  logic [7:0]   fm_flow,
  output logic [255:0] fm_key,
  output logic [255:0] fm_hpkey,
  output logic [255:0] fm_ivh,
  output logic [6:0]   fm_config_n,
  output logic [255:0] flow_valid,

  input  logic [31:0]  stg_config,
  input  logic [63:0]  stg_start,
  input  logic [255:0] stg_key,
  input  logic [255:0] stg_hpkey,
  input  logic [95:0]  stg_iv,
  input  logic [127:0] stg_hash,
  input  logic [127:0] stg_window,
  input  logic         cmd_req,
  input  logic         cmd_remove,
  input  logic [7:0]   cmd_flow,
  input  logic         slave_in_reset,
  output logic         cmd_busy,
  output logic         cmd_cancelled,

  output logic [7:0]   inst_query_flow,
  input  logic         inst_pending,
  input  logic         hdr_pending,

  output logic         inst_wr_req,
  output logic [7:0]   inst_wr_flow,
  output logic [63:0]  inst_wr_pn,
  output logic [127:0] inst_wr_window,
  input  logic         inst_wr_done
);

  typedef enum logic [1:0] {
    Idle,
    Drain,
    Rows,
    Replay
  } install_state_t;

  install_state_t state;
  logic [7:0]     op_flow;
  logic           op_remove;
  logic           abandoned;

  logic           drained;
  logic           accept;
  logic           cancel;
  logic           row_write;
  logic           finished;

  // A command is accepted in the core cycle after cmd_req rises, before any
  // control edge can clear cmd_req again, so every command seen by software
  // is either completed or cancelled here.
  assign accept    = (state == Idle) & cmd_req & ~cmd_busy;
  assign cancel    = (state != Idle) & ~abandoned & slave_in_reset;
  assign row_write = (state == Rows) & ~fm_rd & ~cancel;
  assign finished  = (state == Idle) | ((state == Replay) & inst_wr_done);

  assign inst_query_flow = op_flow;
  assign inst_wr_req     = (state == Replay);
  assign inst_wr_flow    = op_flow;
  assign inst_wr_pn      = stg_start;
  assign inst_wr_window  = stg_window;

  // ---------------------------------------------------------------------------
  // Install and removal sequence
  // ---------------------------------------------------------------------------

  // The dispatch answers for the flow of two cycles before and the parser
  // for that of the cycle before, both from the table of the cycle before.
  // Once the valid bit is cleared pending can only fall, so the drain
  // decision reads them from the third drain cycle on, when both describe
  // the flow being drained after its valid bit was cleared.
  logic [1:0] drain_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_age <= '0;
      drained   <= 1'b0;
    end else begin
      if (state != Drain) begin
        drain_age <= '0;
      end else if (drain_age != 2'd2) begin
        drain_age <= drain_age + 2'd1;
      end
      drained <= (state == Drain) & (drain_age == 2'd2) & ~inst_pending & ~hdr_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= Idle;
      op_flow       <= 8'd0;
      op_remove     <= 1'b0;
      abandoned     <= 1'b0;
      cmd_busy      <= 1'b0;
      cmd_cancelled <= 1'b0;
      flow_valid    <= '0;
    end else begin
      if (cancel) begin
        cmd_cancelled <= 1'b1;
        abandoned     <= 1'b1;
      end

      // cmd_busy falls only once cmd_req is seen low, so that a command
      // shorter than a control cycle is not taken twice.
      if (accept) begin
        cmd_busy <= 1'b1;
      end else if (finished && !cmd_req) begin
        cmd_busy <= 1'b0;
      end

      case (state)
        Idle: begin
          if (accept) begin
            state                <= Drain;
            op_flow              <= cmd_flow;
            op_remove            <= cmd_remove;
            abandoned            <= 1'b0;
            cmd_cancelled        <= 1'b0;
            flow_valid[cmd_flow] <= 1'b0;
          end
        end

        Drain: begin
          if (cancel) begin
            state <= Idle;
          end else if (drained) begin
            if (op_remove) begin
              state <= Idle;
            end else begin
              state <= Rows;
            end
          end
        end

        Rows: begin
          if (cancel) begin
            state <= Idle;
          end else if (row_write) begin
            state <= Replay;
          end
        end

        // The replay unit finishes a row write that it has started, so a
        // cancelled install still waits here for its answer, with cmd_busy
        // high, and then leaves the flow invalid.
        Replay: begin
          if (inst_wr_done) begin
            state <= Idle;
            if (!abandoned && !cancel) begin
              flow_valid[op_flow] <= 1'b1;
            end
          end
        end

        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Flow memories
  // ---------------------------------------------------------------------------

  logic         ram_ce;
  logic [7:0]   ram_addr;
  logic [255:0] key_rdata;
  logic [255:0] hpkey_rdata;
  logic [255:0] ivh_rdata;
  logic         read_issued;

  assign ram_ce   = fm_rd | row_write;
  assign ram_addr = fm_rd ? fm_flow : op_flow;

  rxdec_sram_256x256 u_key_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (row_write),
    .addr  (ram_addr),
    .wdata (stg_key),
    .rdata (key_rdata)
  );

  rxdec_sram_256x256 u_hpkey_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (row_write),
    .addr  (ram_addr),
    .wdata (stg_hpkey),
    .rdata (hpkey_rdata)
  );

  rxdec_sram_256x256 u_ivh_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (row_write),
    .addr  (ram_addr),
    .wdata ({stg_config, stg_hash, stg_iv}),
    .rdata (ivh_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= fm_rd;
    end
  end

  // The parser's decisions read their own inverted copy of the suite,
  // protocol and CID length bits. It stays apart from fm_ivh in synthesis
  // and is placed by the parser instead of by the memory.
  always_ff @(posedge clk) begin
    if (read_issued) begin
      fm_key      <= key_rdata;
      fm_hpkey    <= hpkey_rdata;
      fm_ivh      <= ivh_rdata;
      fm_config_n <= ~{ivh_rdata[236:232], ivh_rdata[225:224]};
    end
  end

endmodule
