// Restoring divider for one axis of a voxel mean, one quotient bit a cycle

module vxe_divider (
  input  logic        clk,
  input  logic        load,
  input  logic [24:0] load_sum,
  input  logic [9:0]  load_count,
  input  logic        step,
  input  logic [9:0]  divisor,
  output logic [15:0] quotient
);

  // A negative sum is divided as its complement, because floor(S / n) equals
  // ~(~S / n) for S < 0 and the complement is never negative. The mean fits in
  // 16 bits, so the quotient has 15 bits and the top nine dividend bits start
  // out below the divisor.
  logic        negative;
  logic [23:0] dividend;
  logic [8:0]  remainder;
  logic [14:0] bits;
  logic [10:0] trial;

  assign dividend = load_sum[23:0] ^ {24{load_sum[24]}};
  assign trial = {1'b0, remainder, bits[14]} - {1'b0, divisor};

  // dividend bits shift out at the top, quotient bits shift in at the bottom
  always_ff @(posedge clk) begin
    if (load) begin
      negative <= load_sum[24];
      remainder <= dividend[23:15];
      if (load_count == 10'd2)
        bits <= dividend[15:1];
      else
        bits <= dividend[14:0];
    end else if (step) begin
      remainder <= trial[10] ? {remainder[7:0], bits[14]} : trial[8:0];
      bits <= {bits[13:0], !trial[10]};
    end
  end

  assign quotient = {negative, bits ^ {15{negative}}};

endmodule
