`timescale 1ns/1ps

module quad_tb;

  import ikaite_pkg::QUAD_CHAINS;
  import ikaite_pkg::VCS_PER_SET;
  import quad_ref_pkg::*;
  import quad_tb_pkg::*;

  // core reset window, in edges after the driving edges
  localparam int CORE_RESET_FIRST = 4;
  localparam int CORE_RESET_LAST = 34;
  // APB3 reset window, in pclk edges after the driving edges
  localparam int APB_RESET_FIRST = 3;
  localparam int APB_RESET_LAST = 2;
  localparam int APB_MAX_WAIT = 16;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  real period_ns;
  // initialised in the declaration, so that no edge is seen at time 0
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;

  flit_t link_in [LINKS];
  logic [VCS-1:0] credit_in [LINKS];
  logic [VCS-1:0] credit_out [LINKS];
  logic link_out_valid [LINKS];
  logic [1:0] link_out_kind [LINKS];
  logic [1:0] link_out_vc [LINKS];
  logic link_out_epoch [LINKS];
  logic [127:0] link_out_data [LINKS];

  logic inj_valid [CORES];
  logic [127:0] inj_data [CORES];
  logic inj_ready [CORES];
  logic ej_valid [CORES];
  logic [127:0] ej_data [CORES];
  logic ej_ready [CORES];

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [11:0] link_fault;
  logic [QUAD_CHAINS-1:0] scan_out;

  // inputs for the next cycle, applied at the falling edge
  flit_t link_in_next [LINKS];
  logic [VCS-1:0] credit_in_next [LINKS];
  logic inj_valid_next [CORES];
  logic [127:0] inj_data_next [CORES];
  logic ej_ready_next [CORES];

  quad dut (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .pclk                      (pclk),
    .presetn                   (presetn),
    .flit_in_n0_valid          (link_in[0].valid),
    .flit_in_n0_type           (link_in[0].kind),
    .flit_in_n0_vc             (link_in[0].vc),
    .flit_in_n0_epoch          (link_in[0].epoch),
    .flit_in_n0_data           (link_in[0].data),
    .credit_out_n0             (credit_out[0]),
    .flit_out_n0_valid         (link_out_valid[0]),
    .flit_out_n0_type          (link_out_kind[0]),
    .flit_out_n0_vc            (link_out_vc[0]),
    .flit_out_n0_epoch         (link_out_epoch[0]),
    .flit_out_n0_data          (link_out_data[0]),
    .credit_in_n0              (credit_in[0]),
    .flit_in_n1_valid          (link_in[1].valid),
    .flit_in_n1_type           (link_in[1].kind),
    .flit_in_n1_vc             (link_in[1].vc),
    .flit_in_n1_epoch          (link_in[1].epoch),
    .flit_in_n1_data           (link_in[1].data),
    .credit_out_n1             (credit_out[1]),
    .flit_out_n1_valid         (link_out_valid[1]),
    .flit_out_n1_type          (link_out_kind[1]),
    .flit_out_n1_vc            (link_out_vc[1]),
    .flit_out_n1_epoch         (link_out_epoch[1]),
    .flit_out_n1_data          (link_out_data[1]),
    .credit_in_n1              (credit_in[1]),
    .flit_in_e0_valid          (link_in[2].valid),
    .flit_in_e0_type           (link_in[2].kind),
    .flit_in_e0_vc             (link_in[2].vc),
    .flit_in_e0_epoch          (link_in[2].epoch),
    .flit_in_e0_data           (link_in[2].data),
    .credit_out_e0             (credit_out[2]),
    .flit_out_e0_valid         (link_out_valid[2]),
    .flit_out_e0_type          (link_out_kind[2]),
    .flit_out_e0_vc            (link_out_vc[2]),
    .flit_out_e0_epoch         (link_out_epoch[2]),
    .flit_out_e0_data          (link_out_data[2]),
    .credit_in_e0              (credit_in[2]),
    .flit_in_e1_valid          (link_in[3].valid),
    .flit_in_e1_type           (link_in[3].kind),
    .flit_in_e1_vc             (link_in[3].vc),
    .flit_in_e1_epoch          (link_in[3].epoch),
    .flit_in_e1_data           (link_in[3].data),
    .credit_out_e1             (credit_out[3]),
    .flit_out_e1_valid         (link_out_valid[3]),
    .flit_out_e1_type          (link_out_kind[3]),
    .flit_out_e1_vc            (link_out_vc[3]),
    .flit_out_e1_epoch         (link_out_epoch[3]),
    .flit_out_e1_data          (link_out_data[3]),
    .credit_in_e1              (credit_in[3]),
    .flit_in_s0_valid          (link_in[4].valid),
    .flit_in_s0_type           (link_in[4].kind),
    .flit_in_s0_vc             (link_in[4].vc),
    .flit_in_s0_epoch          (link_in[4].epoch),
    .flit_in_s0_data           (link_in[4].data),
    .credit_out_s0             (credit_out[4]),
    .flit_out_s0_valid         (link_out_valid[4]),
    .flit_out_s0_type          (link_out_kind[4]),
    .flit_out_s0_vc            (link_out_vc[4]),
    .flit_out_s0_epoch         (link_out_epoch[4]),
    .flit_out_s0_data          (link_out_data[4]),
    .credit_in_s0              (credit_in[4]),
    .flit_in_s1_valid          (link_in[5].valid),
    .flit_in_s1_type           (link_in[5].kind),
    .flit_in_s1_vc             (link_in[5].vc),
    .flit_in_s1_epoch          (link_in[5].epoch),
    .flit_in_s1_data           (link_in[5].data),
    .credit_out_s1             (credit_out[5]),
    .flit_out_s1_valid         (link_out_valid[5]),
    .flit_out_s1_type          (link_out_kind[5]),
    .flit_out_s1_vc            (link_out_vc[5]),
    .flit_out_s1_epoch         (link_out_epoch[5]),
    .flit_out_s1_data          (link_out_data[5]),
    .credit_in_s1              (credit_in[5]),
    .flit_in_w0_valid          (link_in[6].valid),
    .flit_in_w0_type           (link_in[6].kind),
    .flit_in_w0_vc             (link_in[6].vc),
    .flit_in_w0_epoch          (link_in[6].epoch),
    .flit_in_w0_data           (link_in[6].data),
    .credit_out_w0             (credit_out[6]),
    .flit_out_w0_valid         (link_out_valid[6]),
    .flit_out_w0_type          (link_out_kind[6]),
    .flit_out_w0_vc            (link_out_vc[6]),
    .flit_out_w0_epoch         (link_out_epoch[6]),
    .flit_out_w0_data          (link_out_data[6]),
    .credit_in_w0              (credit_in[6]),
    .flit_in_w1_valid          (link_in[7].valid),
    .flit_in_w1_type           (link_in[7].kind),
    .flit_in_w1_vc             (link_in[7].vc),
    .flit_in_w1_epoch          (link_in[7].epoch),
    .flit_in_w1_data           (link_in[7].data),
    .credit_out_w1             (credit_out[7]),
    .flit_out_w1_valid         (link_out_valid[7]),
    .flit_out_w1_type          (link_out_kind[7]),
    .flit_out_w1_vc            (link_out_vc[7]),
    .flit_out_w1_epoch         (link_out_epoch[7]),
    .flit_out_w1_data          (link_out_data[7]),
    .credit_in_w1              (credit_in[7]),
    .core_nw_inj_valid         (inj_valid[0]),
    .core_nw_inj_data          (inj_data[0]),
    .core_nw_inj_ready         (inj_ready[0]),
    .core_nw_ej_valid          (ej_valid[0]),
    .core_nw_ej_data           (ej_data[0]),
    .core_nw_ej_ready          (ej_ready[0]),
    .core_ne_inj_valid         (inj_valid[1]),
    .core_ne_inj_data          (inj_data[1]),
    .core_ne_inj_ready         (inj_ready[1]),
    .core_ne_ej_valid          (ej_valid[1]),
    .core_ne_ej_data           (ej_data[1]),
    .core_ne_ej_ready          (ej_ready[1]),
    .core_sw_inj_valid         (inj_valid[2]),
    .core_sw_inj_data          (inj_data[2]),
    .core_sw_inj_ready         (inj_ready[2]),
    .core_sw_ej_valid          (ej_valid[2]),
    .core_sw_ej_data           (ej_data[2]),
    .core_sw_ej_ready          (ej_ready[2]),
    .core_se_inj_valid         (inj_valid[3]),
    .core_se_inj_data          (inj_data[3]),
    .core_se_inj_ready         (inj_ready[3]),
    .core_se_ej_valid          (ej_valid[3]),
    .core_se_ej_data           (ej_data[3]),
    .core_se_ej_ready          (ej_ready[3]),
    .apb_psel                  (apb_psel),
    .apb_penable               (apb_penable),
    .apb_pwrite                (apb_pwrite),
    .apb_paddr                 (apb_paddr),
    .apb_pwdata                (apb_pwdata),
    .apb_prdata                (apb_prdata),
    .apb_pready                (apb_pready),
    .apb_pslverr               (apb_pslverr),
    .link_fault                (link_fault),
    .scan_en                   (1'b0),
    .test_mode                 (1'b0),
    .scan_in                   ('0),
    .scan_out                  (scan_out)
  );

  quad_bench bench;
  string test;
  longint cycle;
  longint pclk_cycle;
  longint watchdog_cycles;
  longint agents_from;
  longint quiet_from;
  longint quiet_to;
  longint apb_quiet_from;
  longint apb_quiet_to;
  bit injection_closed;

  initial begin
    period_ns = 0.952;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) begin
        period_ns = 0.952;
      end
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk starts off the clk grid, as the two are asynchronous
  initial begin
    #3.3;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  function automatic void fail(string reason);
    $display("BENCH FAIL");
    $display("%s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void note(string text);
    $display("%s: cycle %0d: %s", test, cycle, text);
  endfunction

  function automatic void check_errors();
    if (bench.board.errors.size() > 0) begin
      fail(bench.first_error());
    end
  endfunction

  // Edge counters move at the falling edge, so that every process woken by a rising edge
  // reads the same value.
  always @(negedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running at cycle %0d", test, cycle));
    end
  end

  always @(negedge pclk) begin
    pclk_cycle++;
  end

  // APB3 outputs stay at 0 while the APB3 domain is in reset
  always @(posedge pclk) begin
    if (pclk_cycle >= apb_quiet_from && pclk_cycle <= apb_quiet_to) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0) begin
        fail($sformatf("apb: outputs not 0 during the APB3 reset, pclk cycle %0d", pclk_cycle - 1));
      end
    end
  end

  // sample the outputs, then compute the next inputs
  always @(posedge clk) begin
    if (cycle >= quiet_from && cycle <= quiet_to) begin
      for (int link = 0; link < LINKS; link++) begin
        if (credit_out[link] !== '0 || link_out_valid[link] !== 1'b0) begin
          fail($sformatf("%s: credit or flit output active during core reset, cycle %0d", endpoint_name(link), cycle - 1));
        end
      end
      for (int core = 0; core < CORES; core++) begin
        if (inj_ready[core] !== 1'b0 || ej_valid[core] !== 1'b0) begin
          fail($sformatf("%s: injection ready or ejection valid during core reset, cycle %0d", endpoint_name(LINKS + core), cycle - 1));
        end
      end
    end

    if (cycle >= agents_from) begin
      for (int link = 0; link < LINKS; link++) begin
        flit_t flit;
        flit.valid = link_out_valid[link];
        flit.kind = link_out_kind[link];
        flit.vc = link_out_vc[link];
        flit.epoch = link_out_epoch[link];
        flit.data = link_out_data[link];
        bench.sample_link(link, flit, credit_out[link], cycle - 1);
      end
      for (int core = 0; core < CORES; core++) begin
        core_drive_t drive;
        if (injection_closed && inj_ready[core] !== 1'b0) begin
          fail($sformatf("%s: inj_ready high while route_enable is clear, cycle %0d", endpoint_name(LINKS + core), cycle - 1));
        end
        drive = bench.sample_core(core, ej_valid[core], ej_data[core], inj_ready[core], cycle - 1);
        inj_valid_next[core] = drive.inj_valid;
        inj_data_next[core] = drive.inj_data;
        ej_ready_next[core] = drive.ej_ready;
      end
      bench.refill_streams();
      for (int link = 0; link < LINKS; link++) begin
        link_in_next[link] = bench.senders[link].step(cycle);
        credit_in_next[link] = bench.receivers[link].drain(cycle);
        if (link_in_next[link].valid) begin
          bench.last_activity = cycle;
        end
      end
    end else begin
      for (int link = 0; link < LINKS; link++) begin
        link_in_next[link] = IDLE_FLIT;
        credit_in_next[link] = '0;
      end
      for (int core = 0; core < CORES; core++) begin
        inj_valid_next[core] = 1'b0;
        inj_data_next[core] = 128'd0;
        ej_ready_next[core] = 1'b0;
      end
    end
    check_errors();
  end

  // Inputs change at the falling edge, away from the edge at which gated clocks inside
  // the quad sample them.
  always @(negedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      link_in[link] = link_in_next[link];
      credit_in[link] = credit_in_next[link];
    end
    for (int core = 0; core < CORES; core++) begin
      inj_valid[core] = inj_valid_next[core];
      inj_data[core] = inj_data_next[core];
      ej_ready[core] = ej_ready_next[core];
    end
  end

  // waiting on traffic

  // Settles the books once every packet has arrived, or after quiet_cycles without a
  // transfer when some packets may have been discarded.
  task automatic wait_idle(int limit, int quiet_cycles = 100);
    longint start;
    start = cycle;
    forever begin
      longint quiet;
      @(posedge clk);
      quiet = cycle - ((bench.last_activity > start) ? bench.last_activity : start);
      if (bench.agents_idle() && quiet > 16 && bench.board.outstanding() == 0) begin
        break;
      end
      if (bench.agents_idle() && quiet > quiet_cycles) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles, %0d packets outstanding", limit, bench.board.outstanding()));
      end
    end
    void'(bench.board.settle(cycle));
    bench.judge_credits();
    check_errors();
  endtask

  task automatic wait_quiet(int quiet_cycles, int limit);
    longint start;
    start = cycle;
    while (cycle - ((bench.last_activity > start) ? bench.last_activity : start) <= quiet_cycles) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("traffic did not go quiet");
      end
    end
  endtask

  task automatic wait_packet(packet_record record, int limit);
    longint start;
    start = cycle;
    while (!record.finished()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s not delivered within %0d cycles", record.describe(), limit));
      end
    end
  endtask

  // APB3 master

  // One process runs the bus and drives it at the falling edge of pclk, so that
  // back-to-back requests leave no idle cycle.
  bit apb_request_write;
  logic [15:0] apb_request_address;
  logic [31:0] apb_request_data;
  int apb_requests;
  int apb_served;
  logic [31:0] apb_result_data;
  logic apb_result_error;
  int apb_result_waited;

  initial begin
    forever begin
      @(negedge pclk);
      if (apb_served < apb_requests) begin
        while (apb_served < apb_requests) begin
          int waited;
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = apb_request_write;
          apb_paddr = apb_request_address;
          apb_pwdata = apb_request_data;
          @(posedge pclk);
          @(negedge pclk);
          apb_penable = 1'b1;
          waited = 0;
          forever begin
            @(posedge pclk);
            if (apb_pready === 1'b1) begin
              break;
            end
            if (apb_pready !== 1'b0) begin
              fail($sformatf("apb: pready unknown at address %04h", apb_request_address));
            end
            if (apb_pslverr !== 1'b0 || apb_prdata !== 32'd0) begin
              fail($sformatf("apb: pslverr or prdata driven without pready at address %04h", apb_request_address));
            end
            waited++;
            if (waited >= APB_MAX_WAIT) begin
              fail($sformatf("apb: no pready within %0d pclk cycles at address %04h", APB_MAX_WAIT, apb_request_address));
            end
          end
          if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) begin
            fail($sformatf("apb: pslverr unknown at address %04h", apb_request_address));
          end
          apb_result_data = apb_prdata;
          apb_result_error = apb_pslverr;
          apb_result_waited = waited;
          apb_served++;
          @(negedge pclk);
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    end
  end

  // returns the number of access-phase cycles before PREADY
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output int waited);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_requests++;
    wait (apb_served == apb_requests);
    read_data = apb_result_data;
    error = apb_result_error;
    waited = apb_result_waited;
  endtask

  // access checked against the register model
  task automatic apb_checked(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, input bit occupied = 1'b0);
    logic error;
    int waited;
    string reason;
    bit refuse;
    refuse = bench.registers.refused(write, address, data, occupied, reason);
    apb_access(write, address, data, read_data, error, waited);
    bench.judge_access(write, address, data, read_data, error, waited, refuse, reason);
    check_errors();
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input bit occupied = 1'b0);
    logic [31:0] unused;
    apb_checked(1'b1, address, data, unused, occupied);
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    apb_checked(1'b0, address, 32'd0, data);
  endtask

  // table words that the quad does not hold yet
  task automatic write_table(int epoch);
    int index;
    index = bench.next_table_word(epoch, 0);
    while (index >= 0) begin
      apb_write(table_address(index / TABLE_WORDS, epoch, index % TABLE_WORDS), bench.tables.word(epoch, index / TABLE_WORDS, index % TABLE_WORDS));
      index = bench.next_table_word(epoch, index + 1);
    end
  endtask

  task automatic check_counters();
    logic [31:0] aborts;
    logic [31:0] discards;
    apb_read(REG_ABORTS, aborts);
    apb_read(REG_DISCARDS, discards);
    bench.judge_counters(aborts, discards);
    check_errors();
  endtask

  task automatic check_status(bit occupied_sticky, logic [1:0] busy);
    logic [31:0] value;
    apb_read(REG_STATUS, value);
    bench.judge_status(value, occupied_sticky, busy);
    check_errors();
  endtask

  // resets

  // The pclk side sees a short core reset only some cycles after it began, so RESET_STATUS
  // is polled once the core domain has left reset.
  task automatic wait_core_running();
    logic [31:0] value;
    logic error;
    int waited;
    while (cycle < agents_from) begin
      @(posedge clk);
    end
    for (int attempt = 0; attempt < 50; attempt++) begin
      apb_access(1'b0, REG_RESET_STATUS, 32'd0, value, error, waited);
      if (error === 1'b0 && value[1] === 1'b0) begin
        bench.registers.core_in_reset = 1'b0;
        return;
      end
    end
    fail("RESET_STATUS still shows the core domain in reset");
  endtask

  task automatic boot();
    longint edge_number;
    quiet_from = CORE_RESET_FIRST + 1;
    apb_quiet_from = APB_RESET_FIRST + 1;
    repeat (40) @(posedge clk);
    @(posedge pclk);
    edge_number = pclk_cycle;
    @(negedge pclk);
    presetn = 1'b1;
    apb_quiet_to = edge_number + APB_RESET_LAST + 1;
    repeat (2) @(posedge pclk);
    @(posedge clk);
    edge_number = cycle;
    @(negedge clk);
    rst_n = 1'b1;
    quiet_to = edge_number + CORE_RESET_LAST + 1;
    agents_from = edge_number + CORE_RESET_LAST;
    wait_core_running();
    bench.registers.reset_seen = 1'b1;
    apb_write(REG_RESET_STATUS, 32'h1);
  endtask

  task automatic enable_routing();
    injection_closed = 1'b0;
    apb_write(REG_CONTROL, 32'h1);
  endtask

  task automatic core_reset_start();
    longint edge_number;
    @(posedge clk);
    edge_number = cycle;
    @(negedge clk);
    rst_n = 1'b0;
    agents_from = NEVER;
    quiet_from = edge_number + CORE_RESET_FIRST + 1;
    quiet_to = NEVER;
    injection_closed = 1'b1;
    bench.mark_core_reset();
  endtask

  task automatic core_reset_end();
    longint edge_number;
    @(posedge clk);
    edge_number = cycle;
    @(negedge clk);
    rst_n = 1'b1;
    quiet_to = edge_number + CORE_RESET_LAST + 1;
    agents_from = edge_number + CORE_RESET_LAST;
    bench.mark_core_reset_end(link_fault, agents_from);
  endtask

  task automatic core_reset(int low_cycles);
    core_reset_start();
    repeat (low_cycles - 1) @(posedge clk);
    core_reset_end();
  endtask

  // faults and epochs

  task automatic fault(int link_bit, int grace = 0);
    longint edge_number;
    @(posedge clk);
    edge_number = cycle;
    @(negedge clk);
    link_fault[link_bit] = 1'b1;
    bench.mark_fault(link_bit, edge_number, edge_number + FAULT_REACTION - 1, grace);
  endtask

  task automatic clear_fault_inputs();
    @(negedge clk);
    link_fault = 12'd0;
  endtask

  // The expectations change before the write, as heads can be promoted and delivered
  // before its PREADY returns.
  task automatic advance();
    bench.mark_advance(!bench.registers.epoch);
    apb_write(REG_ADVANCE, 32'h1);
  endtask

  // two clean reads of STATUS, then the clear of draining
  task automatic finish_drain(int limit);
    logic [31:0] value;
    int clean;
    clean = 0;
    for (int attempt = 0; attempt < limit; attempt++) begin
      apb_read(REG_STATUS, value);
      if (value[3] === 1'b0 && value[8 + !bench.registers.epoch] === 1'b0) begin
        clean++;
      end else begin
        clean = 0;
      end
      if (clean == 2) begin
        apb_write(REG_CONTROL, 32'h1);
        apb_read(REG_STATUS, value);
        return;
      end
      repeat (20) @(posedge clk);
    end
    fail($sformatf("the old set %0d stayed occupied over %0d reads of STATUS", !bench.registers.epoch, limit));
  endtask

  task automatic two_status_rounds();
    logic [31:0] value;
    for (int round = 0; round < 2; round++) begin
      apb_read(REG_STATUS, value);
      if (value[3] !== 1'b0) begin
        fail($sformatf("STATUS round %0d reports the old set %0d occupied before the advance", round, !bench.registers.epoch));
      end
    end
  endtask

  // sustained workload

  task automatic run_workload();
    int window;
    real lowest;
    int lowest_port;
    watchdog_cycles = 20000;
    boot();
    bench.standard_tables(0, 12'd0, 4'b0001);
    write_table(0);
    enable_routing();

    bench.workload_flows();
    bench.stream_min_length = 5;
    bench.stream_max_length = 12;
    bench.streams(STREAM_FIXED);
    repeat (400) @(posedge clk);
    for (int link = 0; link < LINKS; link++) begin
      bench.receivers[link].window_flits = 0;
    end
    for (int core = 0; core < CORES; core++) begin
      bench.ejectors[core].window_words = 0;
    end
    window = 2000;
    repeat (window) @(posedge clk);

    lowest = 1.0e9;
    lowest_port = -1;
    for (int sink = 0; sink < ENDPOINTS; sink++) begin
      longint count;
      real rate;
      count = is_core(sink) ? bench.ejectors[sink - LINKS].window_words : bench.receivers[sink].window_flits;
      rate = real'(count) * 128.0 / (real'(window) * period_ns);
      $display("workload: %s delivered %0d flits in %0d cycles, %0.1f Gb/s", endpoint_name(sink), count, window, rate);
      if (rate < lowest) begin
        lowest = rate;
        lowest_port = sink;
      end
    end
    bench.streams(STREAM_OFF);
    wait_idle(3000);
    check_counters();
    $display("workload: lowest port %s", endpoint_name(lowest_port));
    $display("FIGURE port_gbps %0.1f", lowest);
  endtask

  // zero-load latency between boundary pins

  // a body or tail flit that finds its queues empty, for each router crossed
  localparam int TAIL_HOP_CYCLES = 2;

  // w1 on VC index 0, so that set 1 reaches sw on xi from e1
  localparam int PAUSED_DESTINATION = 39;

  task automatic zero_load_latency(packet_record record, output real per_router);
    int latency;
    wait_packet(record, 200);
    latency = int'(record.head_out_cycle - record.head_in_cycle);
    per_router = real'(latency) / real'(record.routers);
    $display("latency: %s to %s in set %0d over %0d routers, head in cycle %0d and out in cycle %0d, %0d cycles", endpoint_name(record.source),
             endpoint_name(record.sink), record.epoch_in, record.routers, record.head_in_cycle, record.head_out_cycle, latency);
    if (latency != HOP_CYCLES * record.routers) begin
      fail($sformatf("latency: %s to %s in set %0d took %0d cycles over %0d routers, expected %0d", endpoint_name(record.source),
                     endpoint_name(record.sink), record.epoch_in, latency, record.routers, HOP_CYCLES * record.routers));
    end
    repeat (12) @(posedge clk);
  endtask

  // A tail that the sender holds back until its head has left the quad finds every queue
  // on its path empty.
  task automatic paused_tail(int source, int destination, bit epoch);
    packet_record record;
    int latency;
    bench.senders[source].pause_at = 1;
    record = bench.send_in_epoch(source, destination, 1, epoch);
    for (int wait_cycles = 0; record.head_out_cycle < 0; wait_cycles++) begin
      if (wait_cycles > 200) begin
        fail($sformatf("latency: the head of %s did not leave within 200 cycles", record.describe()));
      end
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    bench.senders[source].pause_at = -1;
    wait_packet(record, 200);
    latency = int'(record.done_cycle - bench.senders[source].last_tail_cycle);
    $display("latency: paused tail from %s to %s in set %0d over %0d routers, in cycle %0d and out in cycle %0d, %0d cycles",
             endpoint_name(record.source), endpoint_name(record.sink), epoch, record.routers, bench.senders[source].last_tail_cycle,
             record.done_cycle, latency);
    if (latency != TAIL_HOP_CYCLES * record.routers) begin
      fail($sformatf("latency: paused tail from %s to %s in set %0d on VC index %0d took %0d cycles over %0d routers, expected %0d",
                     endpoint_name(record.source), endpoint_name(record.sink), epoch, record.vc, latency, record.routers,
                     TAIL_HOP_CYCLES * record.routers));
    end
    repeat (12) @(posedge clk);
  endtask

  task automatic run_latency();
    int sources [$];
    int sinks [$];
    real worst;
    watchdog_cycles = 10000;
    boot();
    bench.standard_tables(0, 12'd0, 4'b0001);
    bench.tables.set(1, ROUTER_SE, PAUSED_DESTINATION, 4'b0100, 4'b0000);
    bench.tables.set(1, ROUTER_SW, PAUSED_DESTINATION, 4'b0000, 4'b0001);
    write_table(0);
    write_table(1);
    enable_routing();

    // one, two and three routers
    sources = '{LINK_W0, LINK_N1, LINK_S0, LINK_E1,
                LINK_W0, LINK_E0, LINK_N1, LINK_S1, LINK_W1, LINK_E1, LINK_N0, LINK_S0,
                LINK_W0, LINK_E1, LINK_N1, LINK_S0};
    sinks = '{LINK_N0, LINK_E0, LINK_W1, LINK_S1,
              LINK_N1, LINK_W0, LINK_S1, LINK_N1, LINK_S1, LINK_S0, LINK_S0, LINK_N0,
              LINK_E1, LINK_W0, LINK_S0, LINK_N1};
    worst = 0.0;
    foreach (sources[index]) begin
      real per_router;
      zero_load_latency(bench.send(sources[index], destination_of(sinks[index], 0), 4), per_router);
      if (per_router > worst) begin
        worst = per_router;
      end
    end

    // paused tails, the first across sw's xi input on set 1 VC index 0
    paused_tail(LINK_E1, PAUSED_DESTINATION, 1'b1);
    paused_tail(LINK_E1, destination_of(LINK_W1, 0), 1'b0);
    paused_tail(LINK_W0, destination_of(LINK_N0, 0), 1'b0);
    paused_tail(LINK_N1, destination_of(LINK_S0, 0), 1'b0);

    // core ports, reported only, as no latency is specified for them
    for (int core = 0; core < CORES; core++) begin
      packet_record record;
      record = bench.send(LINKS + core, destination_of(endpoint_at(core, PORT_YO), 0), 4);
      wait_packet(record, 400);
      $display("latency: %s to %s, header taken in cycle %0d, head out in cycle %0d", endpoint_name(LINKS + core),
               endpoint_name(record.sink), record.injected_cycle, record.head_out_cycle);
      record = bench.send(endpoint_at(core, PORT_XO), destination_of(LINKS + core, 0), 4);
      wait_packet(record, 400);
      $display("latency: %s to %s, head in cycle %0d, header out in cycle %0d", endpoint_name(record.source),
               endpoint_name(LINKS + core), record.head_in_cycle, record.head_out_cycle);
    end
    wait_idle(1000);
    check_counters();
    if (worst == real'(int'(worst))) begin
      $display("FIGURE hop_cycles %0d", int'(worst));
    end else begin
      $display("FIGURE hop_cycles %0.2f", worst);
    end
  endtask

  // simultaneous heads at the shared lookup

  // Four heads reach one router together, each bound for its own output. The heads on the
  // inner ports are launched a hop earlier at the neighbours. The two boundary heads turn at
  // the next router, or with straight go on through it on other VC indices. With inner_vc set,
  // the two inner heads take that VC index.
  task automatic heads_at(int router, int inner_delay [4], bit straight = 1'b0, int inner_vc = -1);
    packet_record records [4];
    int arrival [$];
    int port [$];
    int delays [4];
    longint launch;
    int across_xi;
    int across_yi;
    across_xi = neighbour_of(router, PORT_XI);
    across_yi = neighbour_of(router, PORT_YI);
    records[0] = bench.send(endpoint_at(router, PORT_XO), destination_of(endpoint_at(across_xi, straight ? PORT_XO : PORT_YO), 0), 4);
    records[1] = bench.send(endpoint_at(router, PORT_YO), destination_of(endpoint_at(across_yi, straight ? PORT_YO : PORT_XO), 0), 4);
    records[2] = bench.send(endpoint_at(across_xi, PORT_XO), inner_destination(endpoint_at(router, PORT_XO), inner_vc), 4);
    records[3] = bench.send(endpoint_at(across_yi, PORT_YO), inner_destination(endpoint_at(router, PORT_YO), inner_vc), 4);
    launch = cycle + 4;
    port = '{PORT_XO, PORT_YO, PORT_XI, PORT_YI};
    for (int index = 0; index < 4; index++) begin
      delays[index] = inner_delay[index] + ((index < 2) ? HOP_CYCLES : 0);
      records[index].not_before = launch + delays[index];
      arrival.push_back(inner_delay[index] + HOP_CYCLES);
    end
    for (int index = 0; index < 4; index++) begin
      wait_packet(records[index], 300);
    end
    for (int index = 0; index < 4; index++) begin
      int latency;
      int expected;
      if (records[index].head_in_cycle != launch + delays[index]) begin
        fail("heads: the bench did not launch a head in its planned cycle");
      end
      latency = int'(records[index].head_out_cycle - records[index].head_in_cycle);
      expected = HOP_CYCLES * records[index].routers + lookup_wait(arrival, port, index);
      $display("heads: at %s, %s to %s, %0d cycles, expected %0d", router_name(router), endpoint_name(records[index].source),
               endpoint_name(records[index].sink), latency, expected);
      if (latency != expected) begin
        fail($sformatf("heads: at %s, %s to %s took %0d cycles, expected %0d", router_name(router), endpoint_name(records[index].source),
                       endpoint_name(records[index].sink), latency, expected));
      end
    end
    wait_idle(1000);
  endtask

  // the destination of a sink on a given VC index, or its first destination, from the
  // variants 0 and 2 that the heads run's tables hold
  function automatic int inner_destination(int sink, int vc);
    if (vc < 0) begin
      return destination_of(sink, 0);
    end
    for (int variant = 0; variant < 4; variant += 2) begin
      if (destination_of(sink, variant) % VCS_PER_SET == vc) begin
        return destination_of(sink, variant);
      end
    end
    fail("heads: no destination of the sink on the VC index");
    return destination_of(sink, 0);
  endfunction

  task automatic run_heads();
    int together [4];
    int staggered [4];
    watchdog_cycles = 8000;
    boot();
    bench.standard_tables(0, 12'd0, 4'b0101, DESTINATIONS, 12'h0FF);
    write_table(0);
    enable_routing();

    // four heads in one cycle at every router
    together = '{0, 0, 0, 0};
    for (int router = 0; router < ROUTERS; router++) begin
      heads_at(router, together);
    end

    // the xo head a cycle younger than the others waits for both older heads still queued
    staggered = '{1, 0, 0, 0};
    heads_at(ROUTER_NE, staggered);

    // at se the yo head a cycle younger than the others, and the boundary heads on VC index 1
    staggered = '{0, 1, 0, 0};
    heads_at(ROUTER_SE, staggered, 1'b1);

    // at ne the inner heads on VC index 1, where the xi head waits two cycles
    heads_at(ROUTER_NE, together, 1'b0, 1);
    heads_in_two_cycles();
    shared_output_vc();
    shared_output_port();
    shared_input_port();
    check_counters();
  endtask

  // A long packet from w0 and a short one from core nw leave nw on yi on different VC
  // indices. The switch allocator alternates between the two inputs, so the short one ends
  // first although it starts later.
  task automatic shared_output_port();
    packet_record long_packet;
    packet_record short_packet;
    long_packet = bench.send(LINK_W0, destination_of(LINK_S0, 0), 63);
    repeat (12) @(posedge clk);
    short_packet = bench.send(CORE_NW, destination_of(LINK_W1, 2), 7);
    wait_packet(long_packet, 400);
    wait_packet(short_packet, 400);
    $display("heads: on yi of nw, %s ends in cycle %0d and %s in cycle %0d", short_packet.describe(), short_packet.done_cycle,
             long_packet.describe(), long_packet.done_cycle);
    if (short_packet.done_cycle >= long_packet.done_cycle) begin
      fail($sformatf("heads: %s waited for the end of %s on yi of nw", short_packet.describe(), long_packet.describe()));
    end
    wait_idle(1000);
  endtask

  // Two VCs of w0 fill their queues at nw behind held n0 and w0 and are freed together. The
  // input alternates between them, so the shorter rest ends first.
  task automatic shared_input_port();
    packet_record long_packet;
    packet_record short_packet;
    bench.receivers[LINK_N0].hold = 1'b1;
    bench.receivers[LINK_W0].hold = 1'b1;
    long_packet = bench.send(LINK_W0, destination_of(LINK_N0, 0), 63);
    short_packet = bench.send(LINK_W0, destination_of(LINK_W0, 2), 39);
    repeat (100) @(posedge clk);
    bench.receivers[LINK_N0].hold = 1'b0;
    bench.receivers[LINK_W0].hold = 1'b0;
    wait_packet(long_packet, 400);
    wait_packet(short_packet, 400);
    $display("heads: from w0 at nw, %s ends in cycle %0d and %s in cycle %0d", short_packet.describe(), short_packet.done_cycle,
             long_packet.describe(), long_packet.done_cycle);
    if (short_packet.done_cycle >= long_packet.done_cycle) begin
      fail($sformatf("heads: %s waited for the end of %s at the w0 input of nw", short_packet.describe(), long_packet.describe()));
    end
    wait_idle(1000);
  endtask

  // Two packets from every input of nw on VC index 2 wait for the output VC of n0 that a
  // held receiver keeps busy. Every input VC owns the output VC in turn while others wait,
  // and only one packet at a time may use it.
  task automatic shared_output_vc();
    int sources [$];
    sources = '{LINK_W0, LINK_N0, LINK_E0, LINK_S0, CORE_NW};
    bench.receivers[LINK_N0].hold = 1'b1;
    for (int round = 0; round < 2; round++) begin
      foreach (sources[index]) begin
        void'(bench.send(sources[index], destination_of(LINK_N0, 2), 8));
      end
    end
    repeat (60) @(posedge clk);
    bench.receivers[LINK_N0].hold = 1'b0;
    wait_idle(1000);
  endtask

  // Two heads reach nw in one cycle and three in the next, two of them from n0 on other VC
  // indices. The xi head on VC index 1 is left as the only waiting head behind the older
  // ones and must still be served in its turn.
  task automatic heads_in_two_cycles();
    packet_record records [5];
    int sources [5];
    int destinations [5];
    int arrival [$];
    int port [$];
    longint launch;
    sources = '{LINK_N0, LINK_S0, LINK_W0, LINK_N0, LINK_E0};
    destinations[0] = destination_of(LINK_W0, 0);
    destinations[1] = destination_of(LINK_N0, 0);
    destinations[2] = destination_of(LINK_N1, 0);
    destinations[3] = destination_of(LINK_W0, 2);
    destinations[4] = destination_of(LINK_S0, 0);
    arrival = '{0, 0, 1, 1, 1};
    port = '{PORT_YO, PORT_YI, PORT_XO, PORT_YO, PORT_XI};
    launch = cycle + 4 + HOP_CYCLES;
    for (int index = 0; index < 5; index++) begin
      records[index] = bench.send(sources[index], destinations[index], 1);
      records[index].not_before = launch + arrival[index] - ((router_of(sources[index]) == ROUTER_NW) ? 0 : HOP_CYCLES);
    end
    for (int index = 0; index < 5; index++) begin
      wait_packet(records[index], 300);
    end
    for (int index = 0; index < 5; index++) begin
      int latency;
      int expected;
      if (records[index].head_in_cycle != records[index].not_before) begin
        fail("heads: the bench did not launch a head in its planned cycle");
      end
      latency = int'(records[index].head_out_cycle - records[index].head_in_cycle);
      expected = HOP_CYCLES * records[index].routers + lookup_wait(arrival, port, index);
      $display("heads: at nw over two cycles, %s to %s, %0d cycles, expected %0d", endpoint_name(records[index].source),
               endpoint_name(records[index].sink), latency, expected);
      if (latency != expected) begin
        fail($sformatf("heads: at nw over two cycles, %s to %s took %0d cycles, expected %0d", endpoint_name(records[index].source),
                       endpoint_name(records[index].sink), latency, expected));
      end
    end
    wait_idle(1000);
  endtask

  // random contended traffic and the directed cases beside it

  task automatic run_random();
    packet_record zero_length;
    watchdog_cycles = 30000;
    boot();
    bench.standard_tables(0, 12'd0, 4'b0011);
    bench.tables.set_unreachable(0, UNREACHABLE_DESTINATION);
    write_table(0);
    enable_routing();

    bench.random_choices(4'b0011, 1'b1);
    bench.stream_min_length = 2;
    bench.stream_max_length = 24;
    bench.random_rates();
    bench.streams(STREAM_RANDOM);
    for (int step = 0; step < 7; step++) begin
      repeat (250) @(posedge clk);
      bench.random_holds(10);
    end
    bench.streams(STREAM_OFF);
    bench.full_rate();
    wait_idle(6000);
    check_counters();

    same_destination_under_backpressure();
    self_addressed();

    // the illegal length 0 in a header is taken as 1
    zero_length = bench.send(CORE_SW, destination_of(CORE_NE, 0), 1);
    zero_length.header_length = 0;
    wait_packet(zero_length, 500);
    wait_idle(1000);
    check_counters();
  endtask

  // one core under ejection backpressure
  task automatic same_destination_under_backpressure();
    bench.ejectors[CORE_SE - LINKS].rate = 25;
    for (int index = 0; index < 5; index++) begin
      void'(bench.send(CORE_NW, destination_of(CORE_SE, 0), bench.random.range(2, 12) - 1));
      void'(bench.send(LINK_N0, destination_of(CORE_SE, 0), bench.random.range(2, 12) - 1));
      void'(bench.send(CORE_SE, destination_of(CORE_SE, 0), bench.random.range(2, 12) - 1));
    end
    wait_idle(4000);
    bench.ejectors[CORE_SE - LINKS].rate = 100;
  endtask

  // Back-to-back packets of each flow on one VC. The flows of one call share no router, so
  // each is alone where it runs.
  task automatic stream_flows(int sources [$], int sinks [$], bit epochs [$]);
    packet_record records [$];
    foreach (sources[flow]) begin
      for (int index = 0; index < 20; index++) begin
        if (is_core(sources[flow])) begin
          records.push_back(bench.send(sources[flow], destination_of(sinks[flow], 0), 4));
        end else begin
          records.push_back(bench.send_in_epoch(sources[flow], destination_of(sinks[flow], 0), 4, epochs[flow]));
        end
      end
    end
    foreach (sources[flow]) begin
      packet_record first;
      packet_record last;
      longint busy;
      first = records[flow * 20];
      last = records[flow * 20 + 19];
      wait_packet(last, 1000);
      busy = last.done_cycle - first.head_out_cycle + 1;
      $display("stream: 100 flits from %s in set %0d left %s in %0d cycles", endpoint_name(sources[flow]), first.epoch_in,
               endpoint_name(sinks[flow]), busy);
      if (busy != 100) begin
        fail($sformatf("stream: 20 packets of 5 flits from %s in set %0d took %0d cycles on %s, expected 100 with no idle cycle",
                       endpoint_name(sources[flow]), first.epoch_in, busy, endpoint_name(sinks[flow])));
      end
    end
    wait_idle(1000);
  endtask

  // n0 on VC index 1, turned down at sw and entering nw on yi
  localparam int DOWN_DESTINATION = 16;

  // Back-to-back short packets of one flow, each looked up while the one in front leaves.
  // Two-flit packets leave one idle cycle between them, because a head is looked up only
  // when the head in front leaves.
  task automatic short_stream(int source, int destination, int count, int length, bit epoch = 1'b0);
    packet_record records [$];
    longint busy;
    int expected;
    int offset;
    string idle;
    string flow;
    for (int index = 0; index < count; index++) begin
      if (is_core(source)) begin
        records.push_back(bench.send(source, destination, length - 1));
      end else begin
        records.push_back(bench.send_in_epoch(source, destination, length - 1, epoch));
      end
    end
    wait_packet(records[count - 1], 1000);
    busy = records[count - 1].done_cycle - records[0].head_out_cycle + 1;
    expected = count * length;
    idle = "no idle cycle";
    if (length == 2) begin
      if (!$value$plusargs("two_flit_offset=%d", offset)) begin
        offset = 0;
      end
      expected = 3 * count - 1 + offset;
      idle = "one idle cycle between packets";
    end
    flow = $sformatf("%s to destination %0d", endpoint_name(source), destination);
    if (epoch) begin
      flow = $sformatf("%s in set 1 to destination %0d", endpoint_name(source), destination);
    end
    $display("stream: %0d flits from %s left in %0d cycles", count * length, flow, busy);
    if (busy != expected) begin
      fail($sformatf("stream: %0d packets of %0d flits from %s took %0d cycles, expected %0d with %s",
                     count, length, flow, busy, expected, idle));
    end
    wait_idle(1000);
  endtask

  task automatic run_stream();
    int sources [$];
    int sinks [$];
    bit epochs [$];
    watchdog_cycles = 8000;
    boot();
    bench.standard_tables(0, 12'd0, 4'b0001, DESTINATIONS, 12'b0000_1100_0001);
    bench.tables.set(0, ROUTER_SW, DOWN_DESTINATION, 4'b1000, 4'b1000);
    bench.tables.set(0, ROUTER_NW, DOWN_DESTINATION, 4'b0000, 4'b0010);
    bench.tables.set(1, ROUTER_NE, destination_of(CORE_NE, 0), 4'b0000, 4'b0000);
    bench.tables.set(0, ROUTER_NE, HIGH_DESTINATION, 4'b0100, 4'b0000);
    bench.tables.set(0, ROUTER_NW, HIGH_DESTINATION, 4'b0000, 4'b0001);
    bench.tables.set(1, ROUTER_SE, destination_of(LINK_N1, 0), 4'b1000, 4'b0000);
    bench.tables.set(1, ROUTER_NE, destination_of(LINK_N1, 0), 4'b0000, 4'b0010);
    write_table(0);
    write_table(1);
    enable_routing();

    // a flow in set 1 at ne beside one at nw
    sources = '{LINK_W0, LINK_N1};
    sinks = '{LINK_N0, CORE_NE};
    epochs = '{1'b0, 1'b1};
    stream_flows(sources, sinks, epochs);

    sources = '{LINK_E1};
    sinks = '{LINK_W0};
    epochs = '{1'b0};
    stream_flows(sources, sinks, epochs);

    // s1 to n1 in set 1 on VC index 1, across the yi input of ne
    short_stream(LINK_S1, destination_of(LINK_N1, 0), 8, 4, 1'b1);

    short_stream(LINK_S0, DOWN_DESTINATION, 24, 2);
    short_stream(LINK_S0, DOWN_DESTINATION, 24, 3);

    sources = '{CORE_NW, CORE_SE};
    sinks = '{LINK_N0, LINK_W1};
    epochs = '{1'b0, 1'b0};
    stream_flows(sources, sinks, epochs);
    short_stream(CORE_SE, destination_of(LINK_W1, 0), 24, 2);

    // Two-flit packets on VC index 0 queue behind held n0 and w0. Those from e0 and n1 enter
    // nw on xi and alternate between the two. Three-flit packets from w0 and n0 to w1 keep
    // the lookup of nw busy every third cycle without asking for the output VCs of the others.
    bench.receivers[LINK_N0].hold = 1'b1;
    bench.receivers[LINK_W0].hold = 1'b1;
    bench.receivers[LINK_W1].hold = 1'b1;
    // Core nw queues two-flit packets for the same two held outputs behind each other on its
    // local port, so that their heads wait in the local input's destination queue.
    for (int index = 0; index < 24; index++) begin
      void'(bench.send(LINK_E0, (index % 2 == 0) ? HIGH_DESTINATION : destination_of(LINK_N0, 0), 1));
      void'(bench.send(LINK_N1, (index % 2 == 0) ? destination_of(LINK_N0, 0) : HIGH_DESTINATION, 1));
      if (index < 6) begin
        void'(bench.send(CORE_NW, (index % 2 == 0) ? destination_of(LINK_N0, 0) : HIGH_DESTINATION, 1));
      end
      if (index < 16) begin
        void'(bench.send(LINK_W0, destination_of(LINK_W1, 0), 2));
        void'(bench.send(LINK_N0, destination_of(LINK_W1, 0), 2));
      end
    end
    repeat (120) @(posedge clk);
    bench.full_rate();
    wait_idle(2000);

    // The same from core nw in set 1 once the epoch has advanced, where its heads wait in the
    // destination queue of the local input's set 1.
    bench.standard_tables(1, 12'd0, 4'b0001, DESTINATIONS, 12'b0000_1100_0001);
    bench.tables.set(1, ROUTER_NE, HIGH_DESTINATION, 4'b0100, 4'b0000);
    bench.tables.set(1, ROUTER_NW, HIGH_DESTINATION, 4'b0000, 4'b0001);
    write_table(1);
    advance();
    finish_drain(100);
    bench.receivers[LINK_N0].hold = 1'b1;
    bench.receivers[LINK_W0].hold = 1'b1;
    for (int index = 0; index < 6; index++) begin
      void'(bench.send(CORE_NW, (index % 2 == 0) ? destination_of(LINK_N0, 0) : HIGH_DESTINATION, 1));
    end
    repeat (120) @(posedge clk);
    bench.full_rate();
    wait_idle(2000);
    check_counters();
  endtask

  task automatic self_addressed();
    for (int core = 0; core < CORES; core++) begin
      void'(bench.send(LINKS + core, destination_of(LINKS + core, core & 1), 7));
    end
    wait_idle(2000);
  endtask

  // link faults and epoch repair

  // Destinations of the fault run: variant 0, the unreachable and u-turn ones, 12 to n1 on
  // VC index 0 and 13 to e1 on VC index 1. The run sets 16 (VC index 1), 17 and 20 (VC
  // index 2) entry by entry.
  function automatic void fault_tables(int epoch);
    bench.standard_tables(epoch, bench.faults, 4'b0001);
    bench.tables.set_unreachable(epoch, UNREACHABLE_DESTINATION);
    bench.uturn_destination(epoch, bench.faults);
    bench.tables.route_to_sink(epoch, 12, LINK_N1, 1'b0, bench.faults);
    bench.tables.route_to_sink(epoch, 13, LINK_E1, 1'b0, bench.faults);
  endfunction

  // VC index 2, turned back onto w0 at nw in T1 and only across the nw-ne link in T0
  localparam int UTURN_SHARED_DESTINATION = 23;
  // VC index 2, from sw across xi to s1 in T0, and onto e1 at se in T1
  localparam int INNER_PROMOTION_DESTINATION = 26;
  // VC index 0, across the nw-ne link from nw in T1, and onto w0 in the second repair's T0
  localparam int LOCAL_RELOOK_DESTINATION = 18;

  task automatic run_fault_repair();
    packet_record first;
    packet_record second;
    packet_record third;
    packet_record padded;
    packet_record uturn;
    packet_record promoted [2];
    packet_record follower;
    packet_record stranded;
    packet_record open_packet;
    packet_record stalled;
    packet_record stalled_beside;
    packet_record turned;
    packet_record relooked;
    packet_record overtaking;
    packet_record holder;
    packet_record returned [2];
    packet_record inner_promoted;
    packet_record local_blocker;
    packet_record local_relooked;
    packet_record core_stream [$];
    int latency_sources [$];
    int latency_sinks [$];
    route_result result;
    logic [31:0] value;
    watchdog_cycles = 40000;
    boot();
    fault_tables(0);
    bench.tables.set(0, ROUTER_NW, 16, 4'b0100, 4'b0000);
    bench.tables.set(0, ROUTER_SW, 17, 4'b1000, 4'b0000);
    bench.tables.set(0, ROUTER_NW, 17, 4'b0100, 4'b0000);
    bench.tables.set(0, ROUTER_NE, 17, 4'b0000, 4'b0010);
    bench.tables.set(0, ROUTER_NW, UTURN_SHARED_DESTINATION, 4'b0100, 4'b0000);
    bench.tables.set(0, ROUTER_SW, INNER_PROMOTION_DESTINATION, 4'b0100, 4'b0000);
    bench.tables.set(0, ROUTER_SE, INNER_PROMOTION_DESTINATION, 4'b0000, 4'b0010);
    write_table(0);
    enable_routing();

    note("unreachable entries");
    // unreachable entries are discarded while draining is clear
    void'(bench.send(CORE_SW, UNREACHABLE_DESTINATION, 4));
    void'(bench.send(LINK_N1, UNREACHABLE_DESTINATION, 6));
    void'(bench.send(CORE_NE, destination_of(LINK_W1, 0), 5));
    wait_idle(1000);
    check_counters();

    note("fault behind a stalled packet");
    // A packet stalls across the nw-ne link with a second one queued behind it, and both
    // chose xi at nw before the link dies. The second must take yi instead. A core packet
    // across the same link reaches core ne padded. A third long packet, from s0 through the
    // yi input of nw, stalls across the link too.
    bench.receivers[LINK_N1].hold = 1'b1;
    bench.ejectors[CORE_NE - LINKS].hold = 1'b1;
    first = bench.send(LINK_W0, destination_of(LINK_N1, 0), 63);
    second = bench.send(LINK_W0, 13, 7);
    padded = bench.send(CORE_NW, destination_of(CORE_NE, 0), 63);
    third = bench.send(LINK_S0, 17, 63);
    repeat (180) @(posedge clk);
    fault(8);
    result = bench.route_now(second.source, second.destination, second.epoch_in, 1'b0);
    second.exact = 1'b1;
    second.may_abort = 1'b0;
    bench.board.expect_route(second, result);
    repeat (40) @(posedge clk);
    bench.receivers[LINK_N1].hold = 1'b0;
    bench.ejectors[CORE_NE - LINKS].hold = 1'b0;
    wait_packet(second, 1000);
    wait_packet(first, 1000);
    wait_packet(padded, 1000);
    wait_packet(third, 1000);
    if (first.state != PACKET_ABORTED) begin
      fail($sformatf("%s should end with an abort flit after the nw-ne link died under it", first.describe()));
    end
    if (third.state != PACKET_ABORTED) begin
      fail($sformatf("%s should end with an abort flit after the nw-ne link died under it", third.describe()));
    end
    if (padded.state != PACKET_ABORTED) begin
      fail($sformatf("%s should reach core ne padded after the nw-ne link died under it", padded.describe()));
    end

    // Heads that need the dead link wait while draining is clear. Two packets to n1 from w0
    // will be promoted at nw onto n0, and a third of the old set to n0 follows them in the
    // same input VC and must keep its old set. The core packet to 16 has only the dead link
    // at nw in both tables, so its promotion discards it.
    uturn = bench.send(LINK_S0, UTURN_DESTINATION, 5);
    void'(bench.send(CORE_NW, destination_of(CORE_NE, 0), 6));
    stranded = bench.send(CORE_NW, 16, 4);
    promoted[0] = bench.send(LINK_W0, 12, 5);
    promoted[1] = bench.send(LINK_W0, 12, 5);
    follower = bench.send(LINK_W0, destination_of(LINK_N0, 0), 5);
    repeat (100) @(posedge clk);
    if (uturn.state != PACKET_PENDING || promoted[0].state != PACKET_PENDING) begin
      fail("a packet that needs the dead link moved before the repair");
    end
    two_status_rounds();
    check_status(1'b0, 2'b01);
    apb_read(REG_FAULTS, value);

    note("first repair");
    // repair: T1 without the nw-ne link, with n1 reached through n0 from nw, then advance
    fault_tables(1);
    bench.tables.set(1, ROUTER_NW, 12, 4'b0000, 4'b0010);
    bench.tables.set(1, ROUTER_NW, 16, 4'b0100, 4'b0000);
    bench.tables.set(1, ROUTER_NW, 17, 4'b1000, 4'b0000);
    bench.tables.set(1, ROUTER_SW, 17, 4'b0100, 4'b0000);
    bench.tables.set(1, ROUTER_NE, 20, 4'b0100, 4'b0000);
    bench.tables.set(1, ROUTER_NW, UTURN_SHARED_DESTINATION, 4'b0000, 4'b0001);
    bench.tables.set(1, ROUTER_SE, INNER_PROMOTION_DESTINATION, 4'b0000, 4'b0001);
    bench.tables.set(1, ROUTER_NW, LOCAL_RELOOK_DESTINATION, 4'b0100, 4'b0000);
    apb_checked(1'b0, table_address(ROUTER_NW, 0, 0), 32'd0, value);
    apb_checked(1'b1, table_address(ROUTER_NW, 0, 0), 32'd0, value);
    write_table(1);
    advance();
    result = uturn.route;
    if (!uturn.exact || !result.promoted || result.promoted_router != ROUTER_NW || result.sink != LINK_N1 ||
        result.hop_in[1] != PORT_YI || result.hop_out[1] != PORT_YI) begin
      fail("the model does not promote the u-turn packet at nw back out of its input port");
    end
    if (promoted[1].sink != LINK_N0 || promoted[1].sink_epoch != 1'b1 || follower.sink_epoch != 1'b0) begin
      fail("the model does not promote the two w0 packets onto n0 and keep the follower in set 0");
    end

    // new-epoch traffic, self-addressed packets and unreachable ones while draining, and a
    // set 1 packet from core se that turns down at its own router
    for (int core = 0; core < CORES; core++) begin
      void'(bench.send(LINKS + core, destination_of(LINKS + core, 0), 5));
      void'(bench.send(LINKS + core, destination_of(core * 2, 0), 5));
    end
    void'(bench.send(CORE_SE, 13, 4));
    void'(bench.send(LINK_E0, UNREACHABLE_DESTINATION, 4));
    void'(bench.send(CORE_SE, UNREACHABLE_DESTINATION, 4));
    apb_checked(1'b0, table_address(ROUTER_SE, 0, 1), 32'd0, value);
    apb_checked(1'b1, REG_ADVANCE, 32'h1, value);
    wait_idle(3000, 120);
    if (uturn.state != PACKET_DELIVERED) begin
      fail($sformatf("%s was not delivered after its promotion", uturn.describe()));
    end
    if (stranded.state != PACKET_DISCARDED) begin
      fail($sformatf("%s was not discarded at its promotion", stranded.describe()));
    end
    if (promoted[1].head_out_cycle != promoted[0].done_cycle + 1) begin
      fail($sformatf("the second promoted packet left n0 in cycle %0d, %0d cycles after the first one's tail", promoted[1].head_out_cycle,
                     promoted[1].head_out_cycle - promoted[0].done_cycle));
    end

    note("two u-turns onto one output VC");
    // At nw a set 0 packet from w0 that is promoted and a set 1 packet behind it on the
    // same VC index both turn back onto w0, and wait for the set 1 output VC that a stalled
    // packet from n0 holds. Both ask for it in the cycle it is freed and must leave one
    // after the other.
    bench.receivers[LINK_W0].hold = 1'b1;
    holder = bench.send_in_epoch(LINK_N0, UTURN_SHARED_DESTINATION, 30, 1'b1);
    repeat (40) @(posedge clk);
    returned[0] = bench.send_in_epoch(LINK_W0, UTURN_SHARED_DESTINATION, 4, 1'b0);
    returned[1] = bench.send_in_epoch(LINK_W0, UTURN_SHARED_DESTINATION, 4, 1'b1);
    repeat (30) @(posedge clk);
    if (returned[1].state != PACKET_PENDING || holder.state != PACKET_RECEIVING) begin
      fail("the u-turn packets at nw did not wait behind the stalled packet from n0");
    end
    bench.receivers[LINK_W0].hold = 1'b0;
    wait_idle(1000, 120);
    if (!returned[0].route.promoted || returned[0].state != PACKET_DELIVERED || returned[1].state != PACKET_DELIVERED) begin
      fail("the two u-turn packets at nw were not both delivered to w0, the first one promoted");
    end

    note("open packet during the drain");
    // An old-set packet paused after its head holds set 0 busy although none of its flits
    // is queued. Its link dies, the abort leaves, and only then can draining be cleared.
    bench.senders[LINK_S1].pause_at = 1;
    open_packet = bench.send_in_epoch(LINK_S1, destination_of(CORE_SE, 0), 1, 1'b0);
    wait_quiet(100, 2000);
    if (open_packet.state != PACKET_RECEIVING) begin
      fail($sformatf("%s should be open at core se", open_packet.describe()));
    end
    check_status(1'b1, 2'b01);
    check_status(1'b1, 2'b01);
    apb_write(REG_CONTROL, 32'h1, 1'b1);
    fault(LINK_S1);
    wait_packet(open_packet, 500);
    if (open_packet.state != PACKET_ABORTED) begin
      fail($sformatf("%s should reach core se padded after s1 died", open_packet.describe()));
    end
    wait_idle(2000, 120);

    // A set 0 packet on VC index 2 from w1 meets the dead s1 at se, where it arrived on xi
    // during the drain. It is promoted onto e1 from the T1 entry that its lookup read with
    // its own.
    inner_promoted = bench.send_in_epoch(LINK_W1, INNER_PROMOTION_DESTINATION, 4, 1'b0);
    wait_packet(inner_promoted, 300);
    if (inner_promoted.state != PACKET_DELIVERED || inner_promoted.seen_sink != LINK_E1 || !inner_promoted.route.promoted) begin
      fail($sformatf("%s was not promoted at se onto e1", inner_promoted.describe()));
    end
    finish_drain(30);
    check_counters();

    note("set 1 latency");
    // zero-load hops in set 1 around the dead nw-ne link, through every router
    latency_sources = '{LINK_E1, LINK_W0, LINK_N1, LINK_S0};
    latency_sinks = '{LINK_W0, LINK_E1, LINK_S0, LINK_N1};
    foreach (latency_sources[index]) begin
      real per_router;
      zero_load_latency(bench.send(latency_sources[index], destination_of(latency_sinks[index], 0), 4), per_router);
    end

    note("short packets behind held outputs");
    // Two-flit packets to alternating sinks back up behind held outputs, so that the queued
    // heads of set 1 VC index 1 at e1 and at s0 fill their route slots' queues and wrap. Those
    // from e1 that enter sw on xi alternate between s0 and w1, and so do those from n1, which
    // fill the queue of ne's n1 input. Core sw alternates between n0 and e1 on VC index 0.
    bench.receivers[LINK_N1].hold = 1'b1;
    bench.receivers[LINK_S0].hold = 1'b1;
    bench.receivers[LINK_W1].hold = 1'b1;
    bench.ejectors[CORE_SW - LINKS].hold = 1'b1;
    bench.receivers[LINK_N0].hold = 1'b1;
    bench.receivers[LINK_E1].hold = 1'b1;
    for (int index = 0; index < 64; index++) begin
      void'(bench.send(LINK_E1, destination_of((index % 2 == 0) ? LINK_N1 : (index % 4 == 1) ? LINK_S0 : LINK_W1, 0), 1));
      if (index < 40) begin
        void'(bench.send(LINK_S0, destination_of((index % 2 == 0) ? LINK_W1 : CORE_SW, 0), 1));
      end
      if (index < 12) begin
        void'(bench.send(CORE_SW, destination_of((index % 2 == 0) ? LINK_N0 : LINK_E1, 0), 1));
      end
      if (index < 24) begin
        void'(bench.send(LINK_N1, destination_of((index % 2 == 0) ? LINK_S0 : LINK_W1, 0), 1));
      end
    end
    repeat (160) @(posedge clk);
    bench.full_rate();
    wait_idle(2000);

    // e1 alternates between n1 and its own link on one VC, behind both held outputs, so that
    // its route queue at se wraps with heads for two output ports
    bench.receivers[LINK_N1].hold = 1'b1;
    bench.receivers[LINK_E1].hold = 1'b1;
    for (int index = 0; index < 40; index++) begin
      void'(bench.send(LINK_E1, (index % 2 == 0) ? destination_of(LINK_N1, 0) : 13, 1));
    end
    repeat (100) @(posedge clk);
    bench.full_rate();
    wait_idle(2000);
    check_counters();

    note("fault under full load");
    // A second fault under full load on set 1, with two long s0 packets on VC indices 0 and 1
    // stalled across the sw-se link, then the repair back to set 0. Their flits still at sw
    // are dropped there. A set 1 head that waits at sw for the dead link is promoted onto w1.
    // During the drain a set 1 head from n1 is promoted at ne onto the e0 VC that a stream
    // from core ne holds, and must not wait for the end of the stream.
    // Core sw sends a packet to n0 and one to core ne behind it on the same VC, while a long
    // packet from w1 holds the output VC toward n0 until after the fault. The second is taken
    // from the route queue when the first leaves, waits for the dead sw-se link and is looked
    // up again from its header at the advance, which promotes it into a table where core ne
    // is unreachable from sw.
    bench.receivers[LINK_E1].hold = 1'b1;
    bench.receivers[LINK_N0].hold = 1'b1;
    stalled = bench.send(LINK_S0, destination_of(LINK_E1, 0), 63);
    stalled_beside = bench.send(LINK_S0, 13, 63);
    void'(bench.send(LINK_W1, destination_of(LINK_N0, 0), 50));
    repeat (40) @(posedge clk);
    void'(bench.send(CORE_SW, destination_of(LINK_N0, 0), 1));
    relooked = bench.send(CORE_SW, destination_of(CORE_NE, 0), 1);
    // The same at nw, where the packet behind waits for the dead nw-ne link and its repaired
    // entry promotes it onto w0. The next destination in its table word is unreachable, so a
    // lookup of the wrong entry at the advance discards it.
    local_blocker = bench.send(CORE_NW, destination_of(LINK_N0, 0), 1);
    local_relooked = bench.send(CORE_NW, LOCAL_RELOOK_DESTINATION, 1);
    repeat (20) @(posedge clk);
    bench.random_choices(4'b0001, 1'b0, -1, 12);
    bench.stream_min_length = 5;
    bench.stream_max_length = 12;
    bench.streams(STREAM_RANDOM);
    repeat (150) @(posedge clk);
    if (stalled.state != PACKET_RECEIVING || stalled_beside.state != PACKET_RECEIVING) begin
      fail($sformatf("%s and %s should be open at e1", stalled.describe(), stalled_beside.describe()));
    end
    fault(10);
    repeat (20) @(posedge clk);
    bench.receivers[LINK_E1].hold = 1'b0;
    bench.receivers[LINK_N0].hold = 1'b0;
    repeat (80) @(posedge clk);
    bench.streams(STREAM_OFF);
    wait_quiet(150, 4000);
    if (stalled.state != PACKET_ABORTED || stalled_beside.state != PACKET_ABORTED) begin
      fail($sformatf("%s and %s should end with an abort flit after the sw-se link died under them", stalled.describe(),
                     stalled_beside.describe()));
    end
    turned = bench.send(LINK_N0, 17, 4);

    wait_quiet(30, 1000);
    two_status_rounds();
    fault_tables(0);
    bench.tables.set(0, ROUTER_SW, 17, 4'b0000, 4'b0001);
    bench.tables.set(0, ROUTER_NE, 20, 4'b0000, 4'b0001);
    bench.tables.set(0, ROUTER_NW, LOCAL_RELOOK_DESTINATION, 4'b0000, 4'b0001);
    write_table(0);
    advance();
    for (int core = 0; core < CORES; core++) begin
      void'(bench.send(LINKS + core, destination_of(LINKS + core, 0), 4));
    end
    for (int index = 0; index < 20; index++) begin
      core_stream.push_back(bench.send(CORE_NE, destination_of(LINK_E0, 0), 4));
    end
    wait_packet(core_stream[2], 500);
    overtaking = bench.send_in_epoch(LINK_N1, 20, 4, 1'b1);
    wait_idle(4000, 120);
    if (turned.state != PACKET_DELIVERED || turned.seen_sink != LINK_W1) begin
      fail($sformatf("%s was not promoted onto w1", turned.describe()));
    end
    if (relooked.state != PACKET_DISCARDED) begin
      fail($sformatf("%s was not discarded at its promotion", relooked.describe()));
    end
    if (local_blocker.state != PACKET_DELIVERED || local_relooked.state != PACKET_DELIVERED || local_relooked.seen_sink != LINK_W0) begin
      fail($sformatf("%s was not promoted at nw onto w0", local_relooked.describe()));
    end
    if (overtaking.state != PACKET_DELIVERED || overtaking.head_out_cycle > core_stream[19].head_out_cycle) begin
      fail($sformatf("%s left e0 in cycle %0d, after the last packet of the stream from core ne", overtaking.describe(), overtaking.head_out_cycle));
    end
    finish_drain(30);
    check_counters();

    note("neighbour sending after its fault");
    // The neighbour on w1 goes on sending after its link dies, and the quad drops and counts
    // those heads. It also frees flits that it held, and the quad ignores their credits.
    bench.receivers[LINK_W1].hold = 1'b1;
    void'(bench.send(CORE_SW, destination_of(LINK_W1, 0), 5));
    wait_quiet(30, 1000);
    for (int index = 0; index < 4; index++) begin
      packet_record late;
      late = bench.send(LINK_W1, destination_of(CORE_SW, 0), 1);
      late.not_before = cycle + 12 + 3 * index;
    end
    fault(LINK_W1, 30);
    bench.receivers[LINK_W1].hold = 1'b0;
    wait_idle(2000, 120);
    check_counters();
  endtask

  // Packets from n0 on VC index 2 through nw, whose next output dies under them. First w0
  // dies under an open packet with the rest of it still queued at nw, and the packet behind
  // it must reach core nw. Then the nw-sw link dies after a packet has crossed it whole and
  // the next one holds the output VC past its tail without credits. That one has not won
  // switch allocation, so it must be decoded again onto xi and reach n1.
  task automatic dying_outputs();
    packet_record cut;
    packet_record behind;
    packet_record crossed;
    packet_record kept;
    route_result result;
    bench.receivers[LINK_W0].hold = 1'b1;
    cut = bench.send(LINK_N0, CUT_DESTINATION, 40);
    behind = bench.send(LINK_N0, destination_of(CORE_NW, 0), 4);
    repeat (60) @(posedge clk);
    if (cut.state != PACKET_RECEIVING) begin
      fail($sformatf("%s should be open at w0", cut.describe()));
    end
    fault(LINK_W0);
    wait_packet(behind, 300);
    wait_idle(400, 60);
    bench.receivers[LINK_W0].hold = 1'b0;

    // s0 and the queue of sw take the first packet whole
    bench.receivers[LINK_S0].hold = 1'b1;
    crossed = bench.send(LINK_N0, HOLD_DESTINATION, 2 * queue_depth(HOLD_DESTINATION % VCS_PER_SET) - 1);
    kept = bench.send(LINK_N0, HOLD_DESTINATION, 4);
    repeat (70) @(posedge clk);
    if (crossed.state != PACKET_RECEIVING || kept.state != PACKET_PENDING) begin
      fail($sformatf("%s should be open at s0 with %s behind it at nw", crossed.describe(), kept.describe()));
    end
    fault(fault_bit(ROUTER_NW, PORT_YI));
    result = bench.route_now(kept.source, kept.destination, kept.epoch_in, 1'b0);
    kept.exact = 1'b1;
    kept.may_abort = 1'b0;
    bench.board.expect_route(kept, result);

    // s0 frees no flit until the fault has reached nw, so no credit can let the head out first
    repeat (FAULT_REACTION) @(posedge clk);
    bench.receivers[LINK_S0].hold = 1'b0;
    wait_packet(kept, 300);
    wait_packet(crossed, 300);
    wait_idle(400, 60);
    check_counters();
  endtask

  // A head from w0 is bound for n0, with xi to n1 as the second choice at nw, and n0 dies
  // at a different cycle of the head's pipeline each round. The head leaves on n0 before
  // the fault, is lost on the dying link, is decoded again onto xi, or is dropped after
  // switch allocation and counted. A core reset ends each round.
  task automatic run_fault_timing();
    packet_record open_packet;
    watchdog_cycles = 12000;
    boot();
    bench.standard_tables(0, 12'd0, 4'b0001);
    bench.tables.set(0, ROUTER_NW, 12, 4'b0000, 4'b0110);
    bench.tables.set(0, ROUTER_NE, 12, 4'b0000, 4'b0010);
    bench.tables.set(0, ROUTER_NW, CUT_DESTINATION, 4'b0001, 4'b0000);
    bench.tables.set(0, ROUTER_NW, HOLD_DESTINATION, 4'b0100, 4'b1000);
    bench.tables.set(0, ROUTER_SW, HOLD_DESTINATION, 4'b0000, 4'b0010);
    bench.tables.set(0, ROUTER_NE, HOLD_DESTINATION, 4'b0000, 4'b0010);
    write_table(0);
    enable_routing();
    for (int offset = -2; offset <= 3; offset++) begin
      packet_record record;
      longint launch;
      string outcome;
      record = bench.send(LINK_W0, 12, 4);
      launch = cycle + 6;
      record.not_before = launch;
      while (cycle < launch + offset - 1) begin
        @(posedge clk);
      end
      fault(LINK_N0);
      wait_idle(400, 60);
      check_counters();
      case (record.state)
        PACKET_DELIVERED: outcome = $sformatf("delivered at %s", endpoint_name(record.seen_sink));
        PACKET_TRUNCATED: outcome = "lost on the dying link";
        PACKET_ABORTED: outcome = "aborted";
        default: outcome = "discarded";
      endcase
      note($sformatf("fault %0d cycles after the head, packet %s", offset, outcome));
      clear_fault_inputs();
      core_reset(3);
      wait_core_running();
      enable_routing();
    end

    dying_outputs();

    // an open packet from n0 is closed by the fault and padded at core nw
    bench.senders[LINK_N0].pause_at = 1;
    open_packet = bench.send(LINK_N0, destination_of(CORE_NW, 0), 4);
    wait_quiet(40, 1000);
    if (open_packet.state != PACKET_RECEIVING) begin
      fail($sformatf("%s should be open at core nw", open_packet.describe()));
    end
    fault(LINK_N0);
    wait_packet(open_packet, 500);
    if (open_packet.state != PACKET_ABORTED) begin
      fail($sformatf("%s should reach core nw padded after n0 died", open_packet.describe()));
    end
    wait_idle(400, 60);
    check_counters();
  endtask

  // registers and refusals

  task automatic run_apb();
    packet_record paced [$];
    logic [31:0] value;
    logic [15:0] unmapped [$];
    logic [15:0] read_only [$];
    watchdog_cycles = 30000;
    boot();

    apb_read(REG_ID, value);
    apb_read(REG_ID | 16'h3, value);
    apb_read(REG_RESET_STATUS, value);
    apb_read(REG_CONTROL, value);
    apb_read(REG_ADVANCE, value);
    check_status(1'b0, 2'b00);
    apb_read(REG_FAULTS, value);
    apb_read(REG_ABORTS, value);
    apb_read(REG_DISCARDS, value);

    read_only = '{REG_STATUS, REG_FAULTS, REG_ABORTS, REG_DISCARDS, REG_ID};
    foreach (read_only[index]) begin
      apb_write(read_only[index], 32'hFFFF_FFFF);
    end
    apb_read(REG_STATUS, value);
    apb_read(REG_ID, value);
    unmapped = '{16'h0018, 16'h0028, 16'h4000, 16'hA000, 16'hFFFC};
    foreach (unmapped[index]) begin
      apb_write(unmapped[index], 32'h1);
      apb_read(unmapped[index], value);
    end

    // both tables are open while route_enable is clear
    for (int router = 0; router < ROUTERS; router++) begin
      apb_write(table_address(router, router & 1, 255 - router), 32'hA5C3_0000 | 32'(router));
    end
    for (int router = 0; router < ROUTERS; router++) begin
      apb_checked(1'b0, table_address(router, router & 1, 255 - router) | 16'(router), 32'd0, value);
    end

    // writes that change nothing
    apb_write(REG_ADVANCE, 32'h0);
    apb_write(REG_CONTROL, 32'h2);
    apb_write(REG_CONTROL, 32'h0);
    check_status(1'b0, 2'b00);

    // traffic of this run goes to n0, n1, e0 and e1, whose destinations share a table word
    bench.standard_tables(0, 12'd0, 4'b0001, 4);
    bench.standard_tables(1, 12'd0, 4'b0001, 4);
    bench.tables.set_unreachable(0, UNREACHABLE_DESTINATION);
    bench.tables.set_unreachable(1, UNREACHABLE_DESTINATION);
    write_table(0);
    write_table(1);
    enable_routing();
    apb_read(REG_CONTROL, value);
    apb_write(REG_CONTROL, 32'h2);
    apb_read(REG_CONTROL, value);

    // T[E] is closed once route_enable is set
    apb_checked(1'b0, table_address(ROUTER_NE, 0, 1), 32'd0, value);
    apb_checked(1'b1, table_address(ROUTER_NE, 0, 1), 32'd0, value);
    apb_checked(1'b0, table_address(ROUTER_NE, 1, 1), 32'd0, value);

    // Table reads at nw beside single heads through it, one every 6 cycles. Outside a drain
    // an access delays a lookup by at most one cycle.
    for (int index = 0; index < 44; index++) begin
      packet_record record;
      record = bench.send(LINK_W0, destination_of(LINK_N0, 0), 1);
      record.not_before = cycle + 6 * index;
      paced.push_back(record);
    end
    for (int index = 0; index < 4; index++) begin
      apb_checked(1'b0, table_address(ROUTER_NW, 1, 0), 32'd0, value);
    end
    foreach (paced[index]) begin
      int latency;
      wait_packet(paced[index], 500);
      latency = int'(paced[index].head_out_cycle - paced[index].head_in_cycle);
      if (latency != HOP_CYCLES && latency != HOP_CYCLES + 1) begin
        fail($sformatf("apb: %s took %0d cycles at nw beside table reads, expected %0d or %0d", paced[index].describe(), latency,
                       HOP_CYCLES, HOP_CYCLES + 1));
      end
    end

    // table reads and a write beside full traffic outside a drain
    bench.random_choices(4'b0001, 1'b1, -1, 4);
    bench.stream_min_length = 5;
    bench.stream_max_length = 12;
    bench.streams(STREAM_RANDOM);
    for (int index = 0; index < 6; index++) begin
      apb_checked(1'b0, table_address(index % ROUTERS, 1, (index & 1) ? 3 : 0), 32'd0, value);
    end
    apb_write(table_address(ROUTER_SW, 1, 200), 32'h0102_0408);
    apb_checked(1'b0, table_address(ROUTER_SW, 1, 200), 32'd0, value);
    bench.streams(STREAM_OFF);
    wait_idle(3000);
    check_counters();

    note("drain with the old set held");
    // a set 0 packet held at n0 keeps the old set occupied over the advance
    bench.receivers[LINK_N0].hold = 1'b1;
    void'(bench.send(CORE_SW, destination_of(LINK_N0, 0), 40));
    repeat (100) @(posedge clk);
    advance();

    // every table access and advance is refused during the drain, beside traffic
    bench.random_choices(4'b0001, 1'b0, LINK_N0, 4);
    bench.streams(STREAM_RANDOM);
    apb_checked(1'b0, table_address(ROUTER_NW, 0, 1), 32'd0, value);
    apb_checked(1'b0, table_address(ROUTER_NW, 1, 1), 32'd0, value);
    apb_checked(1'b1, table_address(ROUTER_NW, 0, 1), 32'd0, value);
    apb_checked(1'b1, table_address(ROUTER_SE, 1, 2), 32'd0, value);
    apb_checked(1'b1, REG_ADVANCE, 32'h1, value);
    apb_checked(1'b1, REG_ADVANCE, 32'h0, value);
    bench.streams(STREAM_OFF);
    wait_quiet(100, 2000);
    check_status(1'b1, 2'b01);
    apb_write(REG_CONTROL, 32'h1, 1'b1);
    apb_write(REG_CONTROL, 32'h3, 1'b1);
    apb_read(REG_CONTROL, value);
    bench.receivers[LINK_N0].hold = 1'b0;
    wait_idle(2000);
    check_status(1'b1, 2'b00);
    check_status(1'b0, 2'b00);
    apb_write(REG_CONTROL, 32'h1);
    apb_read(REG_CONTROL, value);
    apb_checked(1'b0, table_address(ROUTER_NW, 0, 1), 32'd0, value);
    apb_checked(1'b0, table_address(ROUTER_NW, 1, 1), 32'd0, value);

    // counters clear on read
    void'(bench.send(CORE_NW, UNREACHABLE_DESTINATION, 3));
    void'(bench.send(LINK_S1, UNREACHABLE_DESTINATION, 3));
    wait_idle(1000);
    check_counters();
    apb_read(REG_DISCARDS, value);

    // every fault bit is sticky after its input falls
    for (int link_bit = 0; link_bit < 12; link_bit++) begin
      fault(link_bit);
    end
    repeat (20) @(posedge clk);
    clear_fault_inputs();
    repeat (20) @(posedge clk);
    apb_read(REG_FAULTS, value);

    // the reset status bit clears on a write of one only
    apb_write(REG_RESET_STATUS, 32'h0);
    apb_read(REG_RESET_STATUS, value);
  endtask

  // resets of either domain

  // traffic of the resets run goes to n0, n1, e0, e1 and the cores, in two table words
  localparam logic [ENDPOINTS-1:0] RESET_SINKS = 12'b1111_0000_1111;

  // a flit for the first cycle after reset and a core word offered at once
  function automatic void first_packets(output packet_record early, output packet_record offered);
    early = bench.send(LINK_N0, destination_of(LINK_E0, 0), 4);
    offered = bench.send(CORE_NE, destination_of(CORE_SW, 0), 4);
  endfunction

  // The first flit is taken, the core word waits for route_enable, the first access after
  // RESET_STATUS shows the reset over is served, and T0 can be written although it is T[E].
  task automatic after_core_reset(packet_record early, packet_record offered);
    logic [31:0] value;
    wait_core_running();
    apb_read(REG_STATUS, value);
    apb_read(REG_FAULTS, value);
    check_counters();
    apb_read(REG_RESET_STATUS, value);
    apb_write(REG_RESET_STATUS, 32'h1);
    wait_packet(early, 1000);
    if (early.head_in_cycle != agents_from) begin
      fail($sformatf("the first flit after reset left the bench in cycle %0d, not %0d", early.head_in_cycle, agents_from));
    end
    if (offered.injected_cycle >= 0) begin
      fail("a core word was taken while route_enable was clear");
    end
    apb_checked(1'b0, table_address(ROUTER_NW, 0, 0), 32'd0, value);
    apb_write(table_address(ROUTER_NW, 0, 0), bench.tables.word(0, ROUTER_NW, 0));
    bench.standard_tables(0, bench.faults, 4'b0001, DESTINATIONS, RESET_SINKS);
    write_table(0);
    bench.board.expect_route(offered, bench.route_now(offered.source, offered.destination, 1'b0, 1'b0));
    enable_routing();
    wait_packet(offered, 1000);
    wait_idle(1000);
  endtask

  // a short rst_n pulse while a table access waits for the core domain
  task automatic pulse_during_access(int low_cycles);
    logic [31:0] value;
    logic error;
    int waited;
    packet_record early;
    packet_record offered;
    repeat (2) @(posedge pclk);
    fork
      begin
        apb_access(1'b1, table_address(ROUTER_SE, 1, 3), 32'h1111_2222, value, error, waited);
      end
      begin
        wait (apb_psel === 1'b1);
        core_reset(low_cycles);
        first_packets(early, offered);
      end
    join
    if (error !== 1'b1) begin
      fail($sformatf("a table access across a %0d-cycle rst_n pulse did not end with PSLVERR", low_cycles));
    end
    bench.table_known[1][ROUTER_SE][3] = 1'b0;
    after_core_reset(early, offered);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic error;
    int waited;
    longint start;
    longint edge_number;
    packet_record early;
    packet_record offered;
    packet_record stalled;
    watchdog_cycles = 40000;
    boot();
    bench.standard_tables(0, 12'd0, 4'b0001, DESTINATIONS, RESET_SINKS);
    write_table(0);
    enable_routing();

    note("rst_n alone in mid-packet");
    // rst_n alone with words in flight at an injection and an ejection port
    bench.random_choices(4'b0001, 1'b0, -1, DESTINATIONS, RESET_SINKS);
    bench.stream_min_length = 20;
    bench.stream_max_length = 40;
    for (int core = 0; core < CORES; core++) begin
      bench.ejectors[core].rate = 50;
    end
    bench.streams(STREAM_RANDOM);
    start = cycle;
    while (!(bench.mid_packet_both_ways() && cycle - start > 200)) begin
      @(posedge clk);
      if (cycle - start > 3000) begin
        fail("resets: no core was in mid-packet at both ports");
      end
    end
    bench.full_rate();
    core_reset_start();
    repeat (CORE_RESET_FIRST) @(posedge clk);
    apb_read(REG_CONTROL, value);
    apb_read(REG_RESET_STATUS, value);
    apb_read(REG_ID, value);
    apb_write(table_address(ROUTER_SW, 1, 0), 32'h0);
    core_reset_end();
    first_packets(early, offered);
    after_core_reset(early, offered);

    note("presetn alone");
    // presetn alone leaves the traffic alone, and an access waiting on it is abandoned
    bench.stream_min_length = 2;
    bench.stream_max_length = 12;
    bench.streams(STREAM_RANDOM);
    apb_write(table_address(ROUTER_NE, 1, 7), 32'h0C0C_3030);
    repeat (60) @(posedge clk);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = table_address(ROUTER_NE, 1, 7);
    apb_pwdata = 32'h5A5A_0F0F;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    edge_number = pclk_cycle;
    @(negedge pclk);
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_quiet_from = edge_number + APB_RESET_FIRST + 1;
    apb_quiet_to = NEVER;
    repeat (5) @(posedge pclk);
    edge_number = pclk_cycle;
    @(negedge pclk);
    presetn = 1'b1;
    apb_quiet_to = edge_number + APB_RESET_LAST + 1;
    bench.registers.reset_seen = 1'b1;
    // the next request is in its setup phase in the first cycle out of the APB3 reset
    repeat (2) @(posedge pclk);
    apb_read(REG_ID, value);
    apb_read(REG_RESET_STATUS, value);
    apb_read(REG_CONTROL, value);
    apb_access(1'b0, table_address(ROUTER_NE, 1, 7), 32'd0, value, error, waited);
    if (error !== 1'b0 || (value !== 32'h5A5A_0F0F && value !== 32'h0C0C_3030)) begin
      fail($sformatf("the table word of an abandoned write reads %08h", value));
    end
    bench.table_value[1][ROUTER_NE][7] = value;
    repeat (60) @(posedge clk);
    bench.streams(STREAM_OFF);
    wait_idle(3000);
    check_counters();

    note("rst_n after repairs");
    // rst_n after one repair and after two, the first fault cutting a core se packet stalled
    // across the ne-se link
    for (int repairs = 1; repairs <= 2; repairs++) begin
      for (int repair = 0; repair < repairs; repair++) begin
        if (repairs == 1) begin
          bench.receivers[LINK_N1].hold = 1'b1;
          stalled = bench.send(CORE_SE, destination_of(LINK_N1, 0), 63);
          repeat (160) @(posedge clk);
          if (stalled.state != PACKET_RECEIVING) begin
            fail($sformatf("%s should be open at n1", stalled.describe()));
          end
        end
        fault(repair == 0 ? 9 : 11);
        bench.receivers[LINK_N1].hold = 1'b0;
        bench.standard_tables(!bench.registers.epoch, bench.faults, 4'b0001, DESTINATIONS, RESET_SINKS);
        write_table(!bench.registers.epoch);
        advance();
        void'(bench.send(CORE_NW, destination_of(CORE_SE, 0), 6));
        void'(bench.send(LINK_E1, destination_of(LINK_N0, 0), 6));
        wait_idle(2000);
        finish_drain(30);
      end
      check_counters();
      clear_fault_inputs();
      repeat (8) @(posedge clk);
      core_reset(40);
      first_packets(early, offered);
      after_core_reset(early, offered);
    end

    note("short rst_n pulses");
    // short rst_n pulses of one and five cycles while a table access waits
    pulse_during_access(1);
    pulse_during_access(5);

    note("fault held through rst_n");
    // a fault input held through a core reset is dead again after it
    fault(LINK_W1);
    repeat (20) @(posedge clk);
    core_reset(40);
    first_packets(early, offered);
    after_core_reset(early, offered);
  endtask

  // credits and buffers

  // injection queue of an NI and local input queue of a router, each VC
  localparam int INJECTION_FLITS = 128;
  localparam int LOCAL_DEPTH = 6;

  task automatic run_fill();
    packet_record paused;
    packet_record others [$];
    int core_packets;
    watchdog_cycles = 20000;
    boot();

    // destinations 12 to 14 reach w0 on VC indices 0 to 2, in both tables
    for (int epoch = 0; epoch < 2; epoch++) begin
      bench.standard_tables(epoch, 12'd0, 4'b0001, DESTINATIONS, 12'b1000_0000_0000);
      for (int index = 0; index < VCS_PER_SET; index++) begin
        bench.tables.route_to_sink(epoch, 12 + index, LINK_W0, 1'b0, 12'd0);
      end
      write_table(epoch);
    end
    enable_routing();

    // every VC of n0 toward a w0 that returns no credits, with enough 64-flit packets to
    // fill both w0 and the queue at nw
    bench.receivers[LINK_W0].hold = 1'b1;
    for (int vc_queue = 0; vc_queue < VCS; vc_queue++) begin
      for (int index = 0; index < (2 * queue_depth(vc_queue) + 63) / 64; index++) begin
        void'(bench.send_in_epoch(LINK_N0, 12 + vc_queue % VCS_PER_SET, 63, vc_queue / VCS_PER_SET));
      end
    end
    repeat (300) @(posedge clk);
    for (int vc_queue = 0; vc_queue < VCS; vc_queue++) begin
      int held;
      held = bench.senders[LINK_N0].sent[vc_queue] - bench.receivers[LINK_W0].received[vc_queue];
      $display("fill: VC %0d sent %0d, %0d at w0, %0d held in the quad, credits left %0d", vc_queue, bench.senders[LINK_N0].sent[vc_queue],
               bench.receivers[LINK_W0].received[vc_queue], held, bench.senders[LINK_N0].credits[vc_queue]);
      if (bench.receivers[LINK_W0].received[vc_queue] != queue_depth(vc_queue)) begin
        fail($sformatf("fill: w0 VC %0d received %0d flits on %0d credits", vc_queue, bench.receivers[LINK_W0].received[vc_queue], queue_depth(vc_queue)));
      end
      if (bench.senders[LINK_N0].credits[vc_queue] != 0 || held != queue_depth(vc_queue)) begin
        fail($sformatf("fill: n0 VC %0d holds %0d flits with %0d credits left, expected %0d and 0", vc_queue, held,
                       bench.senders[LINK_N0].credits[vc_queue], queue_depth(vc_queue)));
      end
    end
    bench.receivers[LINK_W0].hold = 1'b0;
    wait_idle(2000);

    // Core nw writes more two-word packets toward a held w0 than its injection queue, its
    // local input and w0 hold on that VC, so that the queue's packet records wrap. That is
    // 96 packets at three VCs a set.
    bench.receivers[LINK_W0].hold = 1'b1;
    core_packets = (INJECTION_FLITS + LOCAL_DEPTH + queue_depth(12 % VCS_PER_SET)) / 2 + 18;
    for (int index = 0; index < core_packets; index++) begin
      void'(bench.send(CORE_NW, 12, 1));
    end
    repeat (300) @(posedge clk);
    if (bench.injectors[CORE_NW - LINKS].pending() == 0) begin
      fail($sformatf("fill: core nw wrote %0d packets toward a held w0 without being stopped", core_packets));
    end
    bench.receivers[LINK_W0].hold = 1'b0;
    wait_idle(2000);

    // a core that stops in mid-packet holds no other core's ejection
    bench.injectors[CORE_SW - LINKS].pause_at = 3;
    paused = bench.send(CORE_SW, destination_of(CORE_SE, 0), 9);
    repeat (60) @(posedge clk);
    others.push_back(bench.send(CORE_NE, destination_of(CORE_SE, 0), 9));
    others.push_back(bench.send(CORE_NW, destination_of(CORE_SE, 0), 5));
    others.push_back(bench.send(LINK_N1, destination_of(CORE_SE, 0), 5));
    foreach (others[index]) begin
      wait_packet(others[index], 600);
    end
    if (paused.state != PACKET_PENDING) begin
      fail("the paused core's packet reached core se before its last word was written");
    end
    bench.injectors[CORE_SW - LINKS].pause_at = -1;
    wait_packet(paused, 600);
    wait_idle(1000);
    check_counters();
  endtask

  // power-on

  // presetn rises this many clk cycles after rst_n
  localparam int LATE_PRESETN_CYCLES = 200;

  // Both resets are low from time 0, and presetn is released long after the core reset has
  // ended. The first access after the APB3 reset must still find the core reset seen.
  task automatic run_power_on();
    longint released;
    longint edge_number;
    logic [31:0] value;
    logic error;
    int waited;
    watchdog_cycles = 1000;
    quiet_from = CORE_RESET_FIRST + 1;
    apb_quiet_from = APB_RESET_FIRST + 1;
    repeat (40) @(posedge clk);
    released = cycle;
    @(negedge clk);
    rst_n = 1'b1;
    quiet_to = released + CORE_RESET_LAST + 1;

    repeat (LATE_PRESETN_CYCLES) @(posedge clk);
    @(posedge pclk);
    edge_number = pclk_cycle;
    @(negedge pclk);
    presetn = 1'b1;
    apb_quiet_to = edge_number + APB_RESET_LAST + 1;
    note($sformatf("presetn released %0d clk cycles after rst_n", cycle - released));

    repeat (4) @(posedge pclk);
    apb_access(1'b0, REG_RESET_STATUS, 32'd0, value, error, waited);
    note($sformatf("RESET_STATUS reads %08h, pslverr %0d, %0d wait cycles", value, error, waited));
    if (error !== 1'b0 || waited != 0 || value !== 32'h0000_0001) begin
      fail($sformatf("power_on: RESET_STATUS reads %08h with pslverr %0d after %0d wait cycles, expected 00000001 with no wait (core reset seen, core domain running)",
                     value, error, waited));
    end
  endtask

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 16'd0;
    apb_pwdata = 32'd0;
    link_fault = 12'd0;
    rst_n = 1'b0;
    presetn = 1'b0;
    cycle = 1;
    pclk_cycle = 1;
    apb_requests = 0;
    apb_served = 0;
    watchdog_cycles = 200000;
    agents_from = NEVER;
    quiet_from = NEVER;
    quiet_to = NEVER;
    apb_quiet_from = NEVER;
    apb_quiet_to = NEVER;
    injection_closed = 1'b1;
    begin
      int seed;
      if (!$value$plusargs("test=%s", test)) begin
        test = "workload";
      end
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      bench = new(seed);
    end

    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "heads": run_heads();
      "stream": run_stream();
      "random": run_random();
      "fault_repair": run_fault_repair();
      "fault_timing": run_fault_timing();
      "apb": run_apb();
      "resets": run_resets();
      "fill": run_fill();
      "power_on": run_power_on();
      default: fail($sformatf("unknown test %s", test));
    endcase

    check_errors();
    $display("test %s: %0d packets delivered, %0d aborted, %0d discarded, %0d cycles", test, bench.board.delivered,
             bench.board.aborted_at_cores + bench.board.aborted_at_links, bench.board.vanished, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
