module quad_smoke_tb;
  import ikaite_pkg::*;

  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] ADVANCE = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] FAULTS = 16'h000C;
  localparam logic [15:0] ABORTS = 16'h0010;
  localparam logic [15:0] RESET_STATUS = 16'h0020;
  localparam logic [15:0] ID = 16'h0024;

  logic flit_in_n0_valid;
  logic [1:0] flit_in_n0_type;
  logic [1:0] flit_in_n0_vc;
  logic flit_in_n0_epoch;
  logic [127:0] flit_in_n0_data;
  logic [VCS_PER_PORT-1:0] credit_out_n0;
  logic flit_out_n0_valid;
  logic [1:0] flit_out_n0_type;
  logic [1:0] flit_out_n0_vc;
  logic flit_out_n0_epoch;
  logic [127:0] flit_out_n0_data;
  logic [VCS_PER_PORT-1:0] credit_in_n0;
  logic flit_in_n1_valid;
  logic [1:0] flit_in_n1_type;
  logic [1:0] flit_in_n1_vc;
  logic flit_in_n1_epoch;
  logic [127:0] flit_in_n1_data;
  logic [VCS_PER_PORT-1:0] credit_out_n1;
  logic flit_out_n1_valid;
  logic [1:0] flit_out_n1_type;
  logic [1:0] flit_out_n1_vc;
  logic flit_out_n1_epoch;
  logic [127:0] flit_out_n1_data;
  logic [VCS_PER_PORT-1:0] credit_in_n1;
  logic flit_in_e0_valid;
  logic [1:0] flit_in_e0_type;
  logic [1:0] flit_in_e0_vc;
  logic flit_in_e0_epoch;
  logic [127:0] flit_in_e0_data;
  logic [VCS_PER_PORT-1:0] credit_out_e0;
  logic flit_out_e0_valid;
  logic [1:0] flit_out_e0_type;
  logic [1:0] flit_out_e0_vc;
  logic flit_out_e0_epoch;
  logic [127:0] flit_out_e0_data;
  logic [VCS_PER_PORT-1:0] credit_in_e0;
  logic flit_in_e1_valid;
  logic [1:0] flit_in_e1_type;
  logic [1:0] flit_in_e1_vc;
  logic flit_in_e1_epoch;
  logic [127:0] flit_in_e1_data;
  logic [VCS_PER_PORT-1:0] credit_out_e1;
  logic flit_out_e1_valid;
  logic [1:0] flit_out_e1_type;
  logic [1:0] flit_out_e1_vc;
  logic flit_out_e1_epoch;
  logic [127:0] flit_out_e1_data;
  logic [VCS_PER_PORT-1:0] credit_in_e1;
  logic flit_in_s0_valid;
  logic [1:0] flit_in_s0_type;
  logic [1:0] flit_in_s0_vc;
  logic flit_in_s0_epoch;
  logic [127:0] flit_in_s0_data;
  logic [VCS_PER_PORT-1:0] credit_out_s0;
  logic flit_out_s0_valid;
  logic [1:0] flit_out_s0_type;
  logic [1:0] flit_out_s0_vc;
  logic flit_out_s0_epoch;
  logic [127:0] flit_out_s0_data;
  logic [VCS_PER_PORT-1:0] credit_in_s0;
  logic flit_in_s1_valid;
  logic [1:0] flit_in_s1_type;
  logic [1:0] flit_in_s1_vc;
  logic flit_in_s1_epoch;
  logic [127:0] flit_in_s1_data;
  logic [VCS_PER_PORT-1:0] credit_out_s1;
  logic flit_out_s1_valid;
  logic [1:0] flit_out_s1_type;
  logic [1:0] flit_out_s1_vc;
  logic flit_out_s1_epoch;
  logic [127:0] flit_out_s1_data;
  logic [VCS_PER_PORT-1:0] credit_in_s1;
  logic flit_in_w0_valid;
  logic [1:0] flit_in_w0_type;
  logic [1:0] flit_in_w0_vc;
  logic flit_in_w0_epoch;
  logic [127:0] flit_in_w0_data;
  logic [VCS_PER_PORT-1:0] credit_out_w0;
  logic flit_out_w0_valid;
  logic [1:0] flit_out_w0_type;
  logic [1:0] flit_out_w0_vc;
  logic flit_out_w0_epoch;
  logic [127:0] flit_out_w0_data;
  logic [VCS_PER_PORT-1:0] credit_in_w0;
  logic flit_in_w1_valid;
  logic [1:0] flit_in_w1_type;
  logic [1:0] flit_in_w1_vc;
  logic flit_in_w1_epoch;
  logic [127:0] flit_in_w1_data;
  logic [VCS_PER_PORT-1:0] credit_out_w1;
  logic flit_out_w1_valid;
  logic [1:0] flit_out_w1_type;
  logic [1:0] flit_out_w1_vc;
  logic flit_out_w1_epoch;
  logic [127:0] flit_out_w1_data;
  logic [VCS_PER_PORT-1:0] credit_in_w1;
  logic core_nw_inj_valid;
  logic [127:0] core_nw_inj_data;
  logic core_nw_inj_ready;
  logic core_nw_ej_valid;
  logic [127:0] core_nw_ej_data;
  logic core_nw_ej_ready;
  logic core_ne_inj_valid;
  logic [127:0] core_ne_inj_data;
  logic core_ne_inj_ready;
  logic core_ne_ej_valid;
  logic [127:0] core_ne_ej_data;
  logic core_ne_ej_ready;
  logic core_sw_inj_valid;
  logic [127:0] core_sw_inj_data;
  logic core_sw_inj_ready;
  logic core_sw_ej_valid;
  logic [127:0] core_sw_ej_data;
  logic core_sw_ej_ready;
  logic core_se_inj_valid;
  logic [127:0] core_se_inj_data;
  logic core_se_inj_ready;
  logic core_se_ej_valid;
  logic [127:0] core_se_ej_data;
  logic core_se_ej_ready;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [11:0] link_fault;
  logic scan_en;
  logic test_mode;
  logic [QUAD_CHAINS-1:0] scan_in;
  logic [QUAD_CHAINS-1:0] scan_out;
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  int failures = 0;
  int checks = 0;
  logic [127:0] expected_words [$];
  int received_words = 0;
  logic random_backpressure;
  logic hold_ejection;
  logic reset_acted = 1'b0;
  int last_waits;

  quad dut (.*);

  initial clk = 1'b0;
  always #476 clk = !clk;
  initial pclk = 1'b0;
  always #5000 pclk = !pclk;

  initial begin
    #50ms;
    $display("SMOKE FAIL watchdog");
    $fatal(1);
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("check failed: %s", what);
    end
  endtask

  // apb master, driven and sampled at the falling edge
  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (!apb_pready) begin
      @(negedge pclk);
      waits++;
      if (waits > 50) begin
        $display("SMOKE FAIL apb access to %h never completed", address);
        $fatal(1);
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    last_waits = waits;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] wdata, input logic refused);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, wdata, rdata, error);
    check(error == refused, $sformatf("write %h: pslverr %b, expected %b", address, error, refused));
  endtask

  task automatic apb_read(input logic [15:0] address, input logic [31:0] expected, input logic refused);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b0, address, 32'd0, rdata, error);
    check(error == refused, $sformatf("read %h: pslverr %b, expected %b", address, error, refused));
    if (!refused) begin
      check(rdata == expected, $sformatf("read %h: %h, expected %h", address, rdata, expected));
    end
  endtask

  // nw core injection
  task automatic send_packet(input logic [9:0] destination, input logic [5:0] length, input int gap, input int zero_from = 0);
    int words;
    logic [127:0] word;
    words = (length == 0) ? 2 : int'(length) + 1;
    if (clk) begin
      @(negedge clk);
    end
    for (int index = 0; index < words; index++) begin
      word = {$urandom(), $urandom(), $urandom(), $urandom()};
      if (index == 0) begin
        word[9:0] = destination;
        word[10] = 1'b1;
        word[16:11] = length;
      end
      core_nw_inj_valid = 1'b1;
      core_nw_inj_data = word;
      while (!core_nw_inj_ready) begin
        @(negedge clk);
      end
      if (index == 0) begin
        word[10] = 1'b0;
      end
      if (zero_from != 0 && index >= zero_from) begin
        word = '0;
      end
      expected_words.push_back(word);
      @(negedge clk);
      if (gap != 0 && $urandom_range(0, 3) == 0) begin
        core_nw_inj_valid = 1'b0;
        repeat ($urandom_range(1, gap)) @(negedge clk);
      end
    end
    core_nw_inj_valid = 1'b0;
  endtask

  // nw core ejection
  always @(negedge clk) begin
    core_nw_ej_ready = hold_ejection ? 1'b0 : random_backpressure ? ($urandom_range(0, 2) != 0) : 1'b1;
    if (reset_acted && core_nw_ej_valid && core_nw_ej_ready) begin
      if (expected_words.size() == 0) begin
        check(1'b0, "word ejected with none expected");
      end else begin
        check(core_nw_ej_data == expected_words[0], $sformatf("ejected word %0d: %h, expected %h", received_words, core_nw_ej_data, expected_words[0]));
        void'(expected_words.pop_front());
      end
      received_words++;
    end
  end

  // vc and epoch of every head at the nw local port
  always @(negedge clk) begin
    if (reset_acted && dut.inject_valid[0] && dut.inject_type[0] == FLIT_HEAD) begin
      check(dut.inject_vc[0] == 2'(dut.inject_data[0][9:0] % VCS_PER_SET), "head vc is not destination mod VCS_PER_SET");
      check(dut.inject_epoch[0] == dut.epoch, "head epoch is not E");
      check(dut.inject_data[0][10] == 1'b0, "header bit 10 not cleared");
    end
  end

  task automatic wait_drained();
    int cycles;
    cycles = 0;
    while (expected_words.size() != 0) begin
      @(negedge clk);
      cycles++;
      if (cycles > 5000) begin
        $display("SMOKE FAIL %0d words never ejected", expected_words.size());
        $fatal(1);
      end
    end
  endtask

  initial begin
    logic [31:0] rdata;
    logic error;
    int start_cycle;
    int cycle;
    int reset_cycles;

    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    flit_in_n0_valid = 1'b0;
    flit_in_n0_type = '0;
    flit_in_n0_vc = '0;
    flit_in_n0_epoch = 1'b0;
    flit_in_n0_data = '0;
    credit_in_n0 = '0;
    flit_in_n1_valid = 1'b0;
    flit_in_n1_type = '0;
    flit_in_n1_vc = '0;
    flit_in_n1_epoch = 1'b0;
    flit_in_n1_data = '0;
    credit_in_n1 = '0;
    flit_in_e0_valid = 1'b0;
    flit_in_e0_type = '0;
    flit_in_e0_vc = '0;
    flit_in_e0_epoch = 1'b0;
    flit_in_e0_data = '0;
    credit_in_e0 = '0;
    flit_in_e1_valid = 1'b0;
    flit_in_e1_type = '0;
    flit_in_e1_vc = '0;
    flit_in_e1_epoch = 1'b0;
    flit_in_e1_data = '0;
    credit_in_e1 = '0;
    flit_in_s0_valid = 1'b0;
    flit_in_s0_type = '0;
    flit_in_s0_vc = '0;
    flit_in_s0_epoch = 1'b0;
    flit_in_s0_data = '0;
    credit_in_s0 = '0;
    flit_in_s1_valid = 1'b0;
    flit_in_s1_type = '0;
    flit_in_s1_vc = '0;
    flit_in_s1_epoch = 1'b0;
    flit_in_s1_data = '0;
    credit_in_s1 = '0;
    flit_in_w0_valid = 1'b0;
    flit_in_w0_type = '0;
    flit_in_w0_vc = '0;
    flit_in_w0_epoch = 1'b0;
    flit_in_w0_data = '0;
    credit_in_w0 = '0;
    flit_in_w1_valid = 1'b0;
    flit_in_w1_type = '0;
    flit_in_w1_vc = '0;
    flit_in_w1_epoch = 1'b0;
    flit_in_w1_data = '0;
    credit_in_w1 = '0;
    core_ne_inj_valid = 1'b0;
    core_ne_inj_data = '0;
    core_ne_ej_ready = 1'b1;
    core_sw_inj_valid = 1'b0;
    core_sw_inj_data = '0;
    core_sw_ej_ready = 1'b1;
    core_se_inj_valid = 1'b0;
    core_se_inj_data = '0;
    core_se_ej_ready = 1'b1;
    core_nw_inj_valid = 1'b0;
    core_nw_inj_data = '0;
    random_backpressure = 1'b0;
    hold_ejection = 1'b0;
    link_fault = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    check(apb_pready === 1'b0 && apb_pslverr === 1'b0 && apb_prdata === 32'd0, "apb outputs not 0 in the apb reset");
    check(core_nw_inj_ready === 1'b0 && core_nw_ej_valid === 1'b0, "core port active in the core reset");
    reset_acted = 1'b1;
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;

    // an access that starts while the apb side is still in reset waits for it to end
    apb_read(ID, 32'h1CA1_7E01, 1'b0);
    check(last_waits != 0, "ID read served inside the apb reset");

    // pclk registers
    apb_read(ID, 32'h1CA1_7E01, 1'b0);
    check(last_waits == 0, "ID read had wait states");
    apb_read(RESET_STATUS, 32'h0000_0001, 1'b0);
    apb_write(RESET_STATUS, 32'h0000_0001, 1'b0);
    apb_read(RESET_STATUS, 32'h0000_0000, 1'b0);
    apb_write(ID, 32'd0, 1'b1);
    apb_read(16'h0018, 32'd0, 1'b1);
    apb_read(16'h4000, 32'd0, 1'b1);
    apb_read(16'hA000, 32'd0, 1'b1);
    apb_write(STATUS, 32'd0, 1'b1);
    apb_write(FAULTS, 32'd0, 1'b1);

    // core registers over the handshake
    apb_read(STATUS, 32'h0000_0000, 1'b0);
    $display("FIGURE register_read_waits %0d", last_waits);
    apb_read(ADVANCE, 32'h0000_0000, 1'b0);
    apb_read(FAULTS, 32'h0000_0000, 1'b0);
    apb_read(ABORTS, 32'h0000_0000, 1'b0);

    // tables while route_enable is clear: destination 1 at every router is local
    for (int router_index = 0; router_index < 4; router_index++) begin
      apb_write(16'h8000 | 16'(router_index << 11), 32'h0000_0000, 1'b0);
      apb_write(16'h8400 | 16'(router_index << 11), 32'h0000_0000, 1'b0);
      apb_write(16'h8000 | 16'(router_index << 11) | 16'd4, 32'h0000_0000, 1'b0);
      apb_write(16'h8400 | 16'(router_index << 11) | 16'd4, 32'h0000_0000, 1'b0);
    end
    $display("FIGURE table_write_waits %0d", last_waits);
    apb_write(16'h8800 | 16'h0008, 32'h1234_5678, 1'b0);
    apb_read(16'h8800 | 16'h0008, 32'h1234_5678, 1'b0);
    $display("FIGURE table_read_waits %0d", last_waits);

    // no injection before route_enable
    repeat (10) @(negedge clk);
    check(core_nw_inj_ready == 1'b0, "inj_ready high while route_enable is clear");

    apb_write(CONTROL, 32'h0000_0001, 1'b0);
    apb_read(CONTROL, 32'h0000_0001, 1'b0);
    apb_read(STATUS, 32'h0000_0004, 1'b0);
    apb_write(16'h8800 | 16'h0008, 32'h0, 1'b1);
    apb_write(16'h8C00 | 16'h0008, 32'h0, 1'b0);

    // traffic at the nw core, to itself
    // latency through the nw interface at zero load
    fork
      send_packet(10'd1, 6'd4, 0);
      begin
        int last_word_cycle;
        int head_cycle;
        int eject_cycle;
        int core_cycle;
        cycle = 0;
        last_word_cycle = -1;
        head_cycle = -1;
        eject_cycle = -1;
        core_cycle = -1;
        while (core_cycle < 0 && cycle < 200) begin
          @(negedge clk);
          // the word register holds the last word one cycle after the core presented it
          if (dut.u_ni_nw.u_inject.packet_complete) begin
            last_word_cycle = cycle - 1;
          end
          if (head_cycle < 0 && dut.inject_valid[0]) begin
            head_cycle = cycle;
          end
          if (eject_cycle < 0 && dut.eject_valid[0]) begin
            eject_cycle = cycle;
          end
          if (core_cycle < 0 && core_nw_ej_valid) begin
            core_cycle = cycle;
          end
          cycle++;
        end
        $display("FIGURE inject_cycles %0d", head_cycle - last_word_cycle);
        $display("FIGURE eject_cycles %0d", core_cycle - eject_cycle);
        check(head_cycle - last_word_cycle == 4, "head not at the local port 4 cycles after the last word");
        check(core_cycle - eject_cycle == 2, "word not at the core port 2 cycles after the local output");
      end
    join
    wait_drained();
    send_packet(10'd4, 6'd0, 0);
    send_packet(10'd5, 6'd1, 0);
    send_packet(10'd6, 6'd63, 0);
    wait_drained();
    random_backpressure = 1'b1;
    for (int packet = 0; packet < 20; packet++) begin
      send_packet(10'($urandom_range(0, 7)), 6'($urandom_range(1, 12)), 3);
    end
    wait_drained();
    random_backpressure = 1'b0;

    // sustained rate
    start_cycle = received_words;
    cycle = 0;
    fork
      begin
        for (int packet = 0; packet < 16; packet++) begin
          send_packet(10'd1, 6'd7, 0);
        end
      end
      begin
        while (received_words < start_cycle + 16 * 8) begin
          @(negedge clk);
          cycle++;
        end
      end
    join
    $display("FIGURE nw_loop_cycles %0d for %0d words", cycle, 16 * 8);
    check(cycle < 16 * 8 + 40, "nw core loop does not sustain one word a cycle");
    wait_drained();

    // epoch change with a set 0 packet held in the network
    hold_ejection = 1'b1;
    send_packet(10'd1, 6'd29, 0);
    repeat (20) @(negedge clk);
    apb_write(ADVANCE, 32'h0000_0001, 1'b0);
    apb_read(STATUS, 32'h0000_010F, 1'b0);
    apb_write(CONTROL, 32'h0000_0001, 1'b1);
    apb_write(ADVANCE, 32'h0000_0001, 1'b1);
    apb_write(16'h8000, 32'h0, 1'b1);
    apb_read(16'h8400, 32'h0, 1'b1);
    hold_ejection = 1'b0;
    wait_drained();
    repeat (10) @(negedge clk);
    apb_read(STATUS, 32'h0000_000F, 1'b0);
    apb_read(STATUS, 32'h0000_0007, 1'b0);
    apb_write(CONTROL, 32'h0000_0001, 1'b0);
    apb_read(STATUS, 32'h0000_0005, 1'b0);
    apb_write(16'h8000, 32'h0, 1'b0);
    apb_write(16'h8400, 32'h0, 1'b1);
    send_packet(10'd2, 6'd3, 0);
    wait_drained();

`ifndef REAL_ROUTER
    // abort in mid-packet is padded with zero words
    dut.u_router_nw.abort_after = 3;
    send_packet(10'd1, 6'd6, 0, 2);
    wait_drained();
    dut.u_router_nw.abort_after = 0;
    apb_read(ABORTS, 32'h0000_0001, 1'b0);
    apb_read(ABORTS, 32'h0000_0000, 1'b0);
`else
    $display("abort padding not checked: it needs the loopback router");
`endif

    // link fault is synchronised and sticky
    link_fault = 12'h101;
    repeat (4) @(negedge clk);
    link_fault = '0;
    apb_read(FAULTS, 32'h0000_0101, 1'b0);
    check(dut.port_dead[0] == 4'b0110, "nw port_dead after faults on n0 and NW-NE");
    check(dut.port_dead[1] == 4'b0100, "ne port_dead after fault on NW-NE");

    // short core reset: stretched, seen in pclk, waiting access refused
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    fork
      apb_read(STATUS, 32'd0, 1'b1);
      begin
        reset_cycles = 0;
        while (dut.core_reset_n && reset_cycles < 10) begin
          @(negedge clk);
          reset_cycles++;
        end
        reset_cycles = 0;
        while (!dut.core_reset_n) begin
          check(core_nw_inj_ready == 1'b0, "inj_ready high in reset");
          @(negedge clk);
          reset_cycles++;
        end
      end
    join
    $display("FIGURE core_reset_cycles %0d", reset_cycles);
    check(reset_cycles >= 31, "core reset shorter than 32 cycles");
    rdata = 32'h2;
    while (rdata[1]) begin
      apb_access(1'b0, RESET_STATUS, 32'd0, rdata, error);
    end
    check(rdata == 32'h1, "core reset not recorded in RESET_STATUS");
    apb_read(STATUS, 32'h0000_0000, 1'b0);
    apb_read(FAULTS, 32'h0000_0000, 1'b0);
    check(core_nw_inj_ready == 1'b0, "inj_ready high after core reset");

    // apb reset alone leaves the core domain running
    apb_write(CONTROL, 32'h0000_0001, 1'b0);
    fork
      send_packet(10'd1, 6'd30, 0);
      begin
        @(negedge pclk);
        presetn = 1'b0;
        @(negedge pclk);
        presetn = 1'b1;
        apb_read(ID, 32'h1CA1_7E01, 1'b0);
      end
    join
    wait_drained();
    apb_read(RESET_STATUS, 32'h0000_0000, 1'b0);
    apb_read(STATUS, 32'h0000_0004, 1'b0);

    $display("%0d checks, %0d failed, %0d words ejected", checks, failures, received_words);
    if (failures == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL");
    end
    $finish;
  end

endmodule
