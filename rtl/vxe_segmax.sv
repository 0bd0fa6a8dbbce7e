// Segmented maximum: folds the outputs of a voxel's points into a running
// maximum and builds the voxel's record at its last point. The record waits in
// the port registers until a record credit is free, and a voxel end that
// arrives meanwhile is held off while other points go on.

module vxe_segmax
  import vxe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lo_valid,
  output logic         lo_ready,
  input  logic [255:0] lo_outputs,
  input  logic         lo_voxel_last,
  input  logic [11:0]  lo_key,
  input  logic [9:0]   lo_count,
  input  logic         lo_tile_last,
  input  logic         lo_frame_end,
  input  logic [4:0]   lo_frame,
  input  logic         lo_empty,

  output logic         rc_valid,
  output logic [255:0] rc_data,
  output logic [28:0]  rc_user,
  output logic         rc_last,
  input  logic         rc_credit,

  output logic         tile_done,
  output logic         busy
);

  localparam int CREDIT_BITS = $clog2(RECORD_CREDITS + 1);

  logic [255:0]           running;
  logic                   running_valid;
  logic [255:0]           merged;
  logic                   closes;
  logic                   take;
  logic                   pending;
  logic                   send;
  logic                   credit_return;
  logic [CREDIT_BITS-1:0] credits;

  for (genvar j = 0; j < 16; j++) begin : g_max
    logic [15:0] incoming;
    logic [15:0] held;

    assign incoming = lo_outputs[16*j +: 16];
    assign held = running[16*j +: 16];
    assign merged[16*j +: 16] = (running_valid && held > incoming) ? held : incoming;
  end

  assign closes = lo_voxel_last || lo_empty;
  assign lo_ready = !pending || !closes;
  assign take = lo_valid && lo_ready;
  assign send = pending && credits != '0;
  assign busy = running_valid || pending || rc_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_valid <= 1'b0;
      pending <= 1'b0;
      rc_valid <= 1'b0;
      tile_done <= 1'b0;
      credit_return <= 1'b0;
      credits <= CREDIT_BITS'(RECORD_CREDITS);
    end else begin
      if (take)
        running_valid <= !closes;
      pending <= (pending && !send) || (take && closes);
      rc_valid <= send;
      tile_done <= send && rc_last;
      credit_return <= rc_credit;
      credits <= credits + CREDIT_BITS'(credit_return) - CREDIT_BITS'(send);
    end
  end

  // running maximum and record
  always_ff @(posedge clk) begin
    if (take && !closes)
      running <= merged;
    if (take && closes) begin
      rc_data <= lo_empty ? '0 : merged;
      rc_user <= {lo_frame, lo_tile_last && lo_frame_end, lo_tile_last, lo_count, lo_key};
      rc_last <= lo_tile_last;
    end
  end

endmodule
