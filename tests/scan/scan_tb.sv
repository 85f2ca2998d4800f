module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CHAINS and LENGTH come from the flow's chain report
  `include "chains.svh"

  localparam real PERIOD = 10.0;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) begin
      result = LENGTH[chain] > result ? LENGTH[chain] : result;
    end
    return result;
  endfunction

  localparam int CYCLES = 2 * longest() + 8;

  logic clk = 1'b0;
  // The posedge ahead of the first bit shifts in X, so the first known output marks the length.
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

`ifdef SCAN_QUAD
  localparam string LEVEL = "quad";

  quad dut (
    .clk(clk),
    .pclk(clk),
    .rst_n(1'b1),
    .presetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  localparam string LEVEL = "router";

  router dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // one pseudo-random stream a chain
  logic [31:0] lfsr [CHAINS];
  logic stream [CHAINS][CYCLES + 1];

  int first_known [CHAINS];
  int wrong [CHAINS];
  int checked [CHAINS];

  task automatic sample(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = LENGTH[chain];
      logic expected;
      if (first_known[chain] == 0 && !$isunknown(scan_out[chain])) begin
        first_known[chain] = cycle;
      end
      if (cycle >= length) begin
        expected = stream[chain][cycle - length + 1] ^ (length % 2 == 1);
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
        end
      end
    end
  endtask

  initial begin
    int failures;
    foreach (lfsr[chain]) begin
      lfsr[chain] = 32'h1CA1_7E01 ^ (chain * 32'h9E37_79B9);
      first_known[chain] = 0;
      wrong[chain] = 0;
      checked[chain] = 0;
    end
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      foreach (lfsr[chain]) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        stream[chain][cycle] = lfsr[chain][0];
      end
    end

    // Bit n enters at posedge n and, through a chain of L flops, leaves after posedge n + L - 1.
    // Every stage is a QN output, so a chain of odd length inverts. Each negedge first samples what
    // the last posedge shifted out and then drives the next bit.
    for (int cycle = 1; cycle <= CYCLES + 1; cycle++) begin
      @(negedge clk);
      if (cycle > 1) begin
        sample(cycle - 1);
      end
      if (cycle <= CYCLES) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = stream[chain][cycle];
        end
      end
    end

    failures = 0;
    if ($bits(dut.scan_out) != CHAINS) begin
      $display("the netlist has %0d scan outputs and the chain report %0d chains", $bits(dut.scan_out), CHAINS);
      failures++;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      verdict = (first_known[chain] == LENGTH[chain] && wrong[chain] == 0) ? "pass" : "FAIL";
      if (verdict != "pass") begin
        failures++;
      end
      $display("chain %0d: %s, %0d flops in the report, first known output after %0d shifts, %0d of %0d bits wrong, %s",
               chain, verdict, LENGTH[chain], first_known[chain], wrong[chain], checked[chain],
               LENGTH[chain] % 2 == 1 ? "inverting" : "not inverting");
    end
    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_longest %0d", longest());
    if (failures == 0) begin
      $display("SCAN PASS %0d chains, every loaded bit checked", CHAINS);
    end else begin
      $display("pending: %s_scan_shift  %0d faults in %0d chains in the shift simulation of the stitched netlist",
               LEVEL, failures, CHAINS);
      $display("SCAN FAIL %0d faults in %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
