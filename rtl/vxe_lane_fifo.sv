// Lane point FIFO, eight entries of a point or a tile-end marker
module vxe_lane_fifo (
  input  logic         clk,
  input  logic         rst_n,

  // lane point port
  input  logic [1:0]   pt_valid,
  input  logic [127:0] pt_data,
  input  logic         pt_tile_end,
  input  logic         pt_frame_end,
  output logic         pt_credit,

  // head entry
  output logic         head_valid,
  output logic         head_marker,
  output logic         head_frame_end,
  output logic [63:0]  head_point,
  input  logic         head_read,

  output logic         busy
);

  // port registers
  logic [1:0]   port_valid;
  logic [127:0] port_data;
  logic         port_tile_end;
  logic         port_frame_end;

  always_ff @(posedge clk) begin
    port_valid <= pt_valid;
    port_data <= pt_data;
    port_tile_end <= pt_tile_end;
    port_frame_end <= pt_frame_end;
  end

  // entry is {marker, frame end, point}
  logic [65:0] entries [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;

  logic        write_first;
  logic        write_second;
  logic [65:0] first_entry;
  logic [65:0] second_entry;
  logic [2:0]  second_pointer;

  // A lone point 1 goes into the first free entry like a point 0.
  assign write_first = port_tile_end | port_valid[0] | port_valid[1];
  assign write_second = port_valid[0] & port_valid[1];
  assign first_entry = {port_tile_end, port_frame_end, port_valid[0] ? port_data[63:0] : port_data[127:64]};
  assign second_entry = {2'b00, port_data[127:64]};
  assign second_pointer = write_pointer + 3'd1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (write_first && write_pointer == 3'(i))
        entries[i] <= first_entry;
      else if (write_second && second_pointer == 3'(i))
        entries[i] <= second_entry;
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end
    else begin
      write_pointer <= write_pointer + 3'(write_first) + 3'(write_second);
      read_pointer <= read_pointer + 3'(head_read);
      count <= count + 4'(write_first) + 4'(write_second) - 4'(head_read);
    end
  end

  // head
  assign head_valid = count != 4'd0;
  assign head_marker = entries[read_pointer][65];
  assign head_frame_end = entries[read_pointer][64];
  assign head_point = entries[read_pointer][63:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      pt_credit <= 1'b0;
    else
      pt_credit <= head_read;
  end

  assign busy = head_valid | port_tile_end | port_valid[0] | port_valid[1];

endmodule
