// =============================================================================
// tb_rxdec_hp_aes.sv : Known-answer testbench for the header AES
// =============================================================================

module tb_rxdec_hp_aes;

  logic         clk;
  logic         rst_n;
  logic         start;
  logic         aes256;
  logic [255:0] key;
  logic [127:0] block_in;
  logic         busy;
  logic         done;
  logic [127:0] block_out;

  int errors;
  int checks;

  rxdec_hp_aes u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .check_rst_n (rst_n),
    .start     (start),
    .aes256    (aes256),
    .key       (key),
    .block_in  (block_in),
    .busy      (busy),
    .done      (done),
    .block_out (block_out)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Stream-order byte packing
  // ---------------------------------------------------------------------------

  // Turns a hex string as printed in the standards (first byte leftmost)
  // into the stream order of the design, byte 0 at bits 7:0.
  function automatic logic [255:0] wire_order(input logic [255:0] printed, input int bytes);
    logic [255:0] result;
    result = '0;
    for (int i = 0; i < bytes; i++) begin
      result[8*i +: 8] = printed[8*(bytes - 1 - i) +: 8];
    end
    return result;
  endfunction

  task automatic run_block(input string name, input logic suite, input logic [255:0] key_bytes,
                           input logic [127:0] plain, input logic [127:0] expect_bytes,
                           input int compare_bytes, input int expect_latency);
    int latency;
    logic [127:0] mask;
    @(negedge clk);
    aes256   = suite;
    key      = key_bytes;
    block_in = plain;
    start    = 1'b1;
    @(negedge clk);
    start    = 1'b0;
    block_in = '0;
    key      = '0;
    latency  = 1;
    while (!done && latency < 60) begin
      @(negedge clk);
      latency++;
    end
    mask = '0;
    for (int i = 0; i < compare_bytes; i++) begin
      mask[8*i +: 8] = 8'hff;
    end
    checks++;
    if (((block_out ^ expect_bytes) & mask) != '0) begin
      errors++;
      $display("FAIL %s: got %h expected %h", name, block_out, expect_bytes);
    end else begin
      $display("ok   %s", name);
    end
    checks++;
    if (latency != expect_latency) begin
      errors++;
      $display("FAIL %s: done %0d cycles after start, expected %0d", name, latency, expect_latency);
    end
    @(negedge clk);
    checks++;
    if (busy) begin
      errors++;
      $display("FAIL %s: busy one cycle after done", name);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Known answers
  // ---------------------------------------------------------------------------

  localparam logic [255:0] Fips128Key = 256'h000102030405060708090a0b0c0d0e0f;
  localparam logic [255:0] Fips256Key = 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f;
  localparam logic [255:0] FipsPlain  = 256'h00112233445566778899aabbccddeeff;

  initial begin
    errors   = 0;
    checks   = 0;
    rst_n    = 1'b0;
    start    = 1'b0;
    aes256   = 1'b0;
    key      = '0;
    block_in = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // FIPS-197, Appendix C.1 (AES-128) and C.3 (AES-256)
    run_block("FIPS-197 C.1 AES-128", 1'b0, wire_order(Fips128Key, 16), wire_order(FipsPlain, 16),
              wire_order(256'h69c4e0d86a7b0430d8cdb78070b4c55a, 16), 16, 21);
    run_block("FIPS-197 C.3 AES-256", 1'b1, wire_order(Fips256Key, 32), wire_order(FipsPlain, 16),
              wire_order(256'h8ea2b7ca516745bfeafc49904b496089, 16), 16, 29);

    // RFC 9001, Appendix A.2 (client Initial) and A.3 (server Initial):
    // header protection key, sample and the five mask bytes
    run_block("RFC 9001 A.2 mask", 1'b0, wire_order(256'h9f50449e04a0e810283a1e9933adedd2, 16),
              wire_order(256'hd1b1c98dd7689fb8ec11d242b123dc9b, 16),
              wire_order(256'h437b9aec36, 5), 5, 21);
    run_block("RFC 9001 A.3 mask", 1'b0, wire_order(256'hc206b8d9b9f0f37644430b490eeaa314, 16),
              wire_order(256'h2cd0991cd25b0aac406a5816b6394100, 16),
              wire_order(256'h2ec0d8356a, 5), 5, 21);

    // Back to back, AES-256 after AES-128, to catch state left from the last block
    run_block("FIPS-197 C.1 again", 1'b0, wire_order(Fips128Key, 16), wire_order(FipsPlain, 16),
              wire_order(256'h69c4e0d86a7b0430d8cdb78070b4c55a, 16), 16, 21);

    if (errors == 0) begin
      $display("PASS tb_rxdec_hp_aes (%0d checks)", checks);
    end else begin
      $display("FAIL tb_rxdec_hp_aes (%0d errors in %0d checks)", errors, checks);
    end
    $finish;
  end

endmodule
