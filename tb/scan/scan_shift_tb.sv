// Scan shift bench for the gate-level che_node
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA = 128;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit pattern [CHAINS][2 * MAX_LENGTH + EXTRA];
  int cycles;
  int source;
  bit expected;
  int errors = 0;
  int checked = 0;

  // Functional inputs are left open: in shift every scan flop takes SI.
  che_node dut (
    .core_clk   (1'b0),
    .ctl_clk    (1'b0),
    .rx_clk     (1'b0),
    .scan_clk   (scan_clk),
    .core_rst_n (1'b1),
    .ctl_rst_n  (1'b1),
    .rx_rst_n   (1'b1),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #2.5 scan_clk = ~scan_clk;

  int longest = 0;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $display("SCAN FAIL no length given for chain %0d", k);
        $finish;
      end
      if (length[k] < 1 || length[k] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d length %0d out of range", k, length[k]);
        $finish;
      end
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    // Each chain is filled once and then unloaded for a further chain
    // length, so every flop passes on at least longest + EXTRA compared bits.
    cycles = 2 * longest + EXTRA;
    for (int k = 0; k < CHAINS; k++) begin
      for (int t = 0; t < cycles; t++) begin
        pattern[k][t] = 1'($urandom);
      end
    end

    // Drive bit t before rising edge t, sample after it. Every SDFH stores
    // its input inverted on QN, so a chain of odd length returns the pattern inverted.
    for (int t = 0; t < cycles + 1; t++) begin
      @(negedge scan_clk);
      for (int k = 0; k < CHAINS; k++) begin
        source = t - length[k];
        if (source >= 0) begin
          expected = pattern[k][source] ^ 1'(length[k] % 2);
          checked++;
          if (scan_out[k] !== expected) begin
            errors++;
            if (errors <= 10) begin
              $display("mismatch chain %0d cycle %0d: scan_out %b, expected %b", k, t, scan_out[k], expected);
            end
          end
        end
        if (t < cycles) begin
          scan_in[k] = pattern[k][t];
        end
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS %0d chains, %0d bits checked over %0d cycles", CHAINS, checked, cycles);
    end else begin
      $display("SCAN FAIL %0d of %0d bits wrong", errors, checked);
    end
    $finish;
  end

endmodule
