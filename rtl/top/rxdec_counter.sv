// =============================================================================
// rxdec_counter.sv : 32-bit event counter with byte-wide carry
// =============================================================================

module rxdec_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  output logic [31:0] value
);

  // Each byte keeps a flag that it holds 8'hFF, so the carry into a byte is
  // an AND of registered flags and the adder is never wider than 8 bits.
  // The increment is registered first: it comes from deep status logic in
  // the merge, and as the byte clock gates' enable it missed their gating
  // check by 102 ps. An event is therefore counted one cycle after it.
  logic       increment_q;
  logic [2:0] byte_full;
  logic [3:0] carry;

  assign carry[0] = increment_q;
  assign carry[1] = increment_q & byte_full[0];
  assign carry[2] = increment_q & byte_full[0] & byte_full[1];
  assign carry[3] = increment_q & byte_full[0] & byte_full[1] & byte_full[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_q <= 1'b0;
      value       <= 32'd0;
      byte_full   <= 3'd0;
    end else begin
      increment_q <= increment;
      for (int k = 0; k < 4; k++) begin
        if (carry[k]) begin
          value[8*k +: 8] <= value[8*k +: 8] + 8'd1;
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (carry[k]) begin
          byte_full[k] <= (value[8*k +: 8] == 8'hFE);
        end
      end
    end
  end

endmodule
