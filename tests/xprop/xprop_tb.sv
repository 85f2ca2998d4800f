module xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ikaite_pkg::*;

  localparam real CLK_PERIOD = 0.952;
  localparam real PCLK_PERIOD = 10.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // Control inputs are idle and data inputs unknown, as the ports allow while nothing is sent.
  `define LINK(name) \
    logic flit_in_``name``_valid = 1'b0; \
    logic [1:0] flit_in_``name``_type = 'x; \
    logic [1:0] flit_in_``name``_vc = 'x; \
    logic flit_in_``name``_epoch = 'x; \
    logic [127:0] flit_in_``name``_data = 'x; \
    logic [VCS_PER_PORT-1:0] credit_in_``name`` = '0; \
    logic [VCS_PER_PORT-1:0] credit_out_``name``; \
    logic flit_out_``name``_valid; \
    logic [1:0] flit_out_``name``_type; \
    logic [1:0] flit_out_``name``_vc; \
    logic flit_out_``name``_epoch; \
    logic [127:0] flit_out_``name``_data;

  `define CORE(name) \
    logic core_``name``_inj_valid = 1'b0; \
    logic [127:0] core_``name``_inj_data = 'x; \
    logic core_``name``_inj_ready; \
    logic core_``name``_ej_valid; \
    logic [127:0] core_``name``_ej_data; \
    logic core_``name``_ej_ready = 1'b1;

  `LINK(n0)
  `LINK(n1)
  `LINK(e0)
  `LINK(e1)
  `LINK(s0)
  `LINK(s1)
  `LINK(w0)
  `LINK(w1)
  `CORE(nw)
  `CORE(ne)
  `CORE(sw)
  `CORE(se)

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 'x;
  logic [15:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [11:0] link_fault = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [QUAD_CHAINS-1:0] scan_in = 'x;
  logic [QUAD_CHAINS-1:0] scan_out;

  quad dut (.*);

  // control outputs
  function automatic string unknown_controls();
    string found = "";
    if ($isunknown(flit_out_n0_valid)) found = {found, " flit_out_n0_valid"};
    if ($isunknown(flit_out_n1_valid)) found = {found, " flit_out_n1_valid"};
    if ($isunknown(flit_out_e0_valid)) found = {found, " flit_out_e0_valid"};
    if ($isunknown(flit_out_e1_valid)) found = {found, " flit_out_e1_valid"};
    if ($isunknown(flit_out_s0_valid)) found = {found, " flit_out_s0_valid"};
    if ($isunknown(flit_out_s1_valid)) found = {found, " flit_out_s1_valid"};
    if ($isunknown(flit_out_w0_valid)) found = {found, " flit_out_w0_valid"};
    if ($isunknown(flit_out_w1_valid)) found = {found, " flit_out_w1_valid"};
    if ($isunknown(credit_out_n0)) found = {found, " credit_out_n0"};
    if ($isunknown(credit_out_n1)) found = {found, " credit_out_n1"};
    if ($isunknown(credit_out_e0)) found = {found, " credit_out_e0"};
    if ($isunknown(credit_out_e1)) found = {found, " credit_out_e1"};
    if ($isunknown(credit_out_s0)) found = {found, " credit_out_s0"};
    if ($isunknown(credit_out_s1)) found = {found, " credit_out_s1"};
    if ($isunknown(credit_out_w0)) found = {found, " credit_out_w0"};
    if ($isunknown(credit_out_w1)) found = {found, " credit_out_w1"};
    if ($isunknown(core_nw_inj_ready)) found = {found, " core_nw_inj_ready"};
    if ($isunknown(core_ne_inj_ready)) found = {found, " core_ne_inj_ready"};
    if ($isunknown(core_sw_inj_ready)) found = {found, " core_sw_inj_ready"};
    if ($isunknown(core_se_inj_ready)) found = {found, " core_se_inj_ready"};
    if ($isunknown(core_nw_ej_valid)) found = {found, " core_nw_ej_valid"};
    if ($isunknown(core_ne_ej_valid)) found = {found, " core_ne_ej_valid"};
    if ($isunknown(core_sw_ej_valid)) found = {found, " core_sw_ej_valid"};
    if ($isunknown(core_se_ej_valid)) found = {found, " core_se_ej_valid"};
    if ($isunknown(apb_pready)) found = {found, " apb_pready"};
    if ($isunknown(apb_pslverr)) found = {found, " apb_pslverr"};
    return found;
  endfunction

  int samples = 0;
  int unknown_samples = 0;
  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      string found;
      found = unknown_controls();
      samples++;
      if (found != "") begin
        unknown_samples++;
        if (unknown_samples <= 10) begin
          $display("%t unknown:%s", $realtime, found);
        end
      end
    end
  end

  task automatic clk_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);

    // both domains from X
    clk_cycles(64);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    checking = 1'b1;
    clk_cycles(300);

    // a short core reset alone, which the quad stretches
    rst_n = 1'b0;
    clk_cycles(4);
    rst_n = 1'b1;
    clk_cycles(200);

    // a register port reset alone
    @(negedge pclk);
    presetn = 1'b0;
    repeat (2) @(negedge pclk);
    presetn = 1'b1;
    clk_cycles(200);

    if (samples > 0 && unknown_samples == 0) begin
      $display("XPROP PASS every control output known at %0d clk edges after reset", samples);
    end else begin
      $display("pending: quad_reset_unknown_outputs  control outputs unknown at %0d of %0d clk edges after reset in the four-state simulation",
               unknown_samples, samples);
      $display("XPROP FAIL control outputs unknown at %0d of %0d clk edges after reset", unknown_samples, samples);
    end
    $finish;
  end

endmodule
