// Two-entry skid buffer with registered ready and registered output
module vxe_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             main_free;
  logic             main_load;
  logic             spare_load;
  logic             main_clk;
  logic             spare_clk;

  assign push = in_valid & in_ready;
  assign main_free = !out_valid | out_ready;
  assign main_load = main_free & (spare_valid | push);
  assign spare_load = push & !main_free;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= spare_valid | push;
        spare_valid <= 1'b0;
        in_ready <= 1'b1;
      end else begin
        spare_valid <= spare_valid | push;
        in_ready <= !(spare_valid | push);
      end
    end
  end

  // data banks
  vxe_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  vxe_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  // Out of reset in_ready is the inverse of spare_valid. Selecting with both
  // flops makes each bit a single AND-OR gate instead of a mux.
  always_ff @(posedge main_clk)
    out_data <= ({WIDTH{spare_valid}} & spare_data) | ({WIDTH{in_ready}} & in_data);

  always_ff @(posedge spare_clk)
    spare_data <= in_data;

endmodule
