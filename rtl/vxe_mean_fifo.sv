// Mean FIFO: four voxel slots that turn sums into means in place. The sum
// pass writes a voxel's sums, count and key into the next slot in turn, and
// the slot's three dividers run for 15 cycles, or not at all for a count of one
// or two. The re-read pass reads the slots in the same order and frees each one
// once the voxel's last point has left the feature stage.

module vxe_mean_fifo (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [24:0] push_sum_x,
  input  logic [24:0] push_sum_y,
  input  logic [24:0] push_sum_z,
  input  logic [9:0]  push_count,
  input  logic [11:0] push_key,
  output logic [2:0]  free_slots,

  input  logic [1:0]  head_slot,
  output logic        head_done,
  output logic [9:0]  head_count,

  input  logic [1:0]  mean_slot,
  output logic [15:0] mean_x,
  output logic [15:0] mean_y,
  output logic [15:0] mean_z,

  input  logic        retire,
  input  logic [1:0]  retire_slot,
  output logic [11:0] retire_key,
  output logic [9:0]  retire_count
);

  localparam int SLOTS = 4;
  localparam logic [3:0] LAST_STEP = 4'd14;

  logic [1:0]       write_slot;
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_done;
  logic [3:0]       slot_step [SLOTS];
  logic [9:0]       slot_count [SLOTS];
  logic [11:0]      slot_key [SLOTS];
  logic [15:0]      slot_mean_x [SLOTS];
  logic [15:0]      slot_mean_y [SLOTS];
  logic [15:0]      slot_mean_z [SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_slot <= '0;
    else if (push)
      write_slot <= write_slot + 1'b1;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic load;
    logic step;

    assign load = push && write_slot == 2'(s);
    assign step = slot_valid[s] && !slot_done[s];

    always_ff @(posedge clk) begin
      if (!rst_n)
        slot_valid[s] <= 1'b0;
      else if (load)
        slot_valid[s] <= 1'b1;
      else if (retire && retire_slot == 2'(s))
        slot_valid[s] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (load) begin
        slot_done[s] <= push_count < 10'd3;
        slot_step[s] <= '0;
        slot_count[s] <= push_count;
        slot_key[s] <= push_key;
      end else if (step) begin
        slot_done[s] <= slot_step[s] == LAST_STEP;
        slot_step[s] <= slot_step[s] + 1'b1;
      end
    end

    vxe_divider u_divider_x (
      .clk        (clk),
      .load       (load),
      .load_sum   (push_sum_x),
      .load_count (push_count),
      .step       (step),
      .divisor    (slot_count[s]),
      .quotient   (slot_mean_x[s])
    );

    vxe_divider u_divider_y (
      .clk        (clk),
      .load       (load),
      .load_sum   (push_sum_y),
      .load_count (push_count),
      .step       (step),
      .divisor    (slot_count[s]),
      .quotient   (slot_mean_y[s])
    );

    vxe_divider u_divider_z (
      .clk        (clk),
      .load       (load),
      .load_sum   (push_sum_z),
      .load_count (push_count),
      .step       (step),
      .divisor    (slot_count[s]),
      .quotient   (slot_mean_z[s])
    );
  end

  // read ports
  always_comb begin
    free_slots = '0;
    for (int s = 0; s < SLOTS; s++)
      free_slots = free_slots + 3'(!slot_valid[s]);
  end

  assign head_done = slot_valid[head_slot] && slot_done[head_slot];
  assign head_count = slot_count[head_slot];

  assign mean_x = slot_mean_x[mean_slot];
  assign mean_y = slot_mean_y[mean_slot];
  assign mean_z = slot_mean_z[mean_slot];

  assign retire_key = slot_key[retire_slot];
  assign retire_count = slot_count[retire_slot];

endmodule
