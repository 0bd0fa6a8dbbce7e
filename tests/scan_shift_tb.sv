// Scan shift through every chain of a lane or top netlist
module scan_shift_tb #(
  parameter bit TOP = 1'b0,
  parameter int CHAINS = 4,
  parameter int CYCLES = 1700
);

  timeunit 1ns;
  timeprecision 1ps;

  logic              clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // clk_scan at 100 MHz
  initial clock = 1'b0;
  always #5 clock = !clock;

  // Shift mode. The resets are held inactive, and test_mode takes them past
  // the synchronizers, so no flop leaves reset during the run.
  if (TOP) begin : g_top
    vxe_top u_dut (
      .clk_core   (clock),
      .clk_cfg    (clock),
      .rst_core_n (1'b1),
      .rst_cfg_n  (1'b1),
      .test_mode  (1'b1),
      .scan_en    (1'b1),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );
  end else begin : g_lane
    vxe_lane u_dut (
      .clk_core (clock),
      .rst_n    (1'b1),
      .scan_en  (1'b1),
      .scan_in  (scan_in),
      .scan_out (scan_out)
    );
  end

  int                length [CHAINS];
  logic [31:0]       lfsr [CHAINS];
  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];
  logic [CHAINS-1:0] unknown;
  string             polarity [2] = '{"non-inverting", "inverting"};

  // Each chain gets its own sequence, one bit per cycle on the falling edge.
  // scan_out is sampled on the same edge, so a chain of n flops returns bit t
  // in sample t + n.
  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      length[c] = -1;
      if ($value$plusargs($sformatf("length%0d=%%d", c), value))
        length[c] = value;
      lfsr[c] = 32'h1 + c * 32'h9e37_79b9;
    end
    scan_in = '0;
    unknown = '0;

    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][t] = scan_out[c];
        if ($isunknown(scan_out[c]) && t >= length[c])
          unknown[c] = 1'b1;
        scan_in[c] = lfsr[c][0];
        sent[c][t] = lfsr[c][0];
        lfsr[c] = {1'b0, lfsr[c][31:1]} ^ (lfsr[c][0] ? 32'h8020_0003 : 32'h0);
      end
    end

    // The measured length is the first delay at which the whole rest of the
    // output, at least 32 bits, repeats the input or its complement.
    for (int c = 0; c < CHAINS; c++) begin
      logic [CYCLES-1:0] mask;
      logic [CYCLES-1:0] diff;
      int measured;
      bit inverting;
      bit pass;
      string expected_text;
      string measured_text;
      string verdict;

      measured = -1;
      inverting = 1'b0;
      for (int d = 1; d <= CYCLES - 32 && measured < 0; d++) begin
        mask = {CYCLES{1'b1}} >> d;
        diff = ((seen[c] >> d) ^ sent[c]) & mask;
        if (diff == '0) begin
          measured = d;
        end else if (diff == mask) begin
          measured = d;
          inverting = 1'b1;
        end
      end

      pass = length[c] > 0 && measured == length[c] && inverting == length[c][0] && !unknown[c];
      expected_text = $sformatf("%0d %s", length[c], polarity[length[c][0]]);
      measured_text = "none";
      if (measured > 0)
        measured_text = $sformatf("%0d %s", measured, polarity[inverting]);
      verdict = "FAIL";
      if (pass)
        verdict = "PASS";
      else if (unknown[c])
        verdict = "FAIL (X)";
      $display("chain %0d  expected %s  measured %s  %s", c, expected_text, measured_text, verdict);
    end
    $finish;
  end

endmodule
