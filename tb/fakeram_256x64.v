// Simulation model of the kit macro fakeram_256x64, with writes that replace the word
module fakeram_256x64 (
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   output reg [63:0] rd_out;
   input      [7:0]  addr_in;
   input             we_in;
   input      [63:0] wd_in;
   input             clk;
   input             ce_in;

   reg [63:0] mem [0:255];

   // The macro reads on every enabled edge, a write cycle included, and
   // its output is undefined after an edge without ce_in.
   always @(posedge clk) begin
      if (ce_in) begin
         if (we_in)
            mem[addr_in] <= wd_in;
         rd_out <= mem[addr_in];
      end
      else begin
         rd_out <= 64'bx;
      end
   end

endmodule
