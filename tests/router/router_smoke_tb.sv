module router_smoke_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ikaite_pkg::*;

  localparam int PORTS = ROUTER_PORTS;
  localparam int MAX_PACKETS = 512;

  typedef struct packed {
    logic [1:0]   kind;
    logic [1:0]   vc;
    logic         epoch;
    logic [127:0] data;
  } flit_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [PORTS-1:0]                   in_valid;
  logic [PORTS-1:0][1:0]              in_type;
  logic [PORTS-1:0][1:0]              in_vc;
  logic [PORTS-1:0]                   in_epoch;
  logic [PORTS-1:0][127:0]            in_data;
  logic [PORTS-1:0][VCS_PER_PORT-1:0] router_credit;
  logic [PORTS-1:0]                   out_valid;
  logic [PORTS-1:0][1:0]              out_type;
  logic [PORTS-1:0][1:0]              out_vc;
  logic [PORTS-1:0]                   out_epoch;
  logic [PORTS-1:0][127:0]            out_data;
  logic [MESH_PORTS-1:0][VCS_PER_PORT-1:0] credit_return;
  logic                               local_credit_return;

  logic        cfg_valid;
  logic        cfg_write;
  logic        cfg_table;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_done;
  logic [31:0] cfg_rdata;
  logic        epoch;
  logic        draining;
  logic [3:0]  port_dead;
  logic [1:0]  set_busy;
  logic        discard;
  logic [ROUTER_CHAINS-1:0] scan_out;

  always #0.476ns clk = ~clk;

  router dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .xo_flit_in_valid  (in_valid[PORT_XO]),
    .xo_flit_in_type   (in_type[PORT_XO]),
    .xo_flit_in_vc     (in_vc[PORT_XO]),
    .xo_flit_in_epoch  (in_epoch[PORT_XO]),
    .xo_flit_in_data   (in_data[PORT_XO]),
    .xo_credit_out     (router_credit[PORT_XO]),
    .xo_flit_out_valid (out_valid[PORT_XO]),
    .xo_flit_out_type  (out_type[PORT_XO]),
    .xo_flit_out_vc    (out_vc[PORT_XO]),
    .xo_flit_out_epoch (out_epoch[PORT_XO]),
    .xo_flit_out_data  (out_data[PORT_XO]),
    .xo_credit_in      (credit_return[PORT_XO]),
    .yo_flit_in_valid  (in_valid[PORT_YO]),
    .yo_flit_in_type   (in_type[PORT_YO]),
    .yo_flit_in_vc     (in_vc[PORT_YO]),
    .yo_flit_in_epoch  (in_epoch[PORT_YO]),
    .yo_flit_in_data   (in_data[PORT_YO]),
    .yo_credit_out     (router_credit[PORT_YO]),
    .yo_flit_out_valid (out_valid[PORT_YO]),
    .yo_flit_out_type  (out_type[PORT_YO]),
    .yo_flit_out_vc    (out_vc[PORT_YO]),
    .yo_flit_out_epoch (out_epoch[PORT_YO]),
    .yo_flit_out_data  (out_data[PORT_YO]),
    .yo_credit_in      (credit_return[PORT_YO]),
    .xi_flit_in_valid  (in_valid[PORT_XI]),
    .xi_flit_in_type   (in_type[PORT_XI]),
    .xi_flit_in_vc     (in_vc[PORT_XI]),
    .xi_flit_in_epoch  (in_epoch[PORT_XI]),
    .xi_flit_in_data   (in_data[PORT_XI]),
    .xi_credit_out     (router_credit[PORT_XI]),
    .xi_flit_out_valid (out_valid[PORT_XI]),
    .xi_flit_out_type  (out_type[PORT_XI]),
    .xi_flit_out_vc    (out_vc[PORT_XI]),
    .xi_flit_out_epoch (out_epoch[PORT_XI]),
    .xi_flit_out_data  (out_data[PORT_XI]),
    .xi_credit_in      (credit_return[PORT_XI]),
    .yi_flit_in_valid  (in_valid[PORT_YI]),
    .yi_flit_in_type   (in_type[PORT_YI]),
    .yi_flit_in_vc     (in_vc[PORT_YI]),
    .yi_flit_in_epoch  (in_epoch[PORT_YI]),
    .yi_flit_in_data   (in_data[PORT_YI]),
    .yi_credit_out     (router_credit[PORT_YI]),
    .yi_flit_out_valid (out_valid[PORT_YI]),
    .yi_flit_out_type  (out_type[PORT_YI]),
    .yi_flit_out_vc    (out_vc[PORT_YI]),
    .yi_flit_out_epoch (out_epoch[PORT_YI]),
    .yi_flit_out_data  (out_data[PORT_YI]),
    .yi_credit_in      (credit_return[PORT_YI]),
    .lc_flit_in_valid  (in_valid[PORT_LC]),
    .lc_flit_in_type   (in_type[PORT_LC]),
    .lc_flit_in_vc     (in_vc[PORT_LC]),
    .lc_flit_in_epoch  (in_epoch[PORT_LC]),
    .lc_flit_in_data   (in_data[PORT_LC]),
    .lc_credit_out     (router_credit[PORT_LC]),
    .lc_flit_out_valid (out_valid[PORT_LC]),
    .lc_flit_out_type  (out_type[PORT_LC]),
    .lc_flit_out_vc    (out_vc[PORT_LC]),
    .lc_flit_out_epoch (out_epoch[PORT_LC]),
    .lc_flit_out_data  (out_data[PORT_LC]),
    .lc_credit_in      (local_credit_return),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_table         (cfg_table),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_done          (cfg_done),
    .cfg_rdata         (cfg_rdata),
    .epoch             (epoch),
    .draining          (draining),
    .port_dead         (port_dead),
    .set_busy          (set_busy),
    .discard           (discard),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  // sender and receiver state
  flit_t send_buffer [PORTS][1024];
  int    send_gap [PORTS][1024];
  int    send_ready [PORTS];
  int    send_head [PORTS];
  int    send_tail [PORTS];
  int    send_credit [PORTS][VCS_PER_PORT];
  int    held_credit [MESH_PORTS][VCS_PER_PORT];
  int    outstanding [MESH_PORTS][VCS_PER_PORT];
  bit    hold_credit [MESH_PORTS];
  int    eject_pending;
  int    cycle;
  int    errors;
  int    discards;
  bit    watch_credit;
  int    watched_credit_cycle;

  // expected packets, by id
  int    expect_port [MAX_PACKETS];
  int    expect_length [MAX_PACKETS];
  bit    expect_phase [MAX_PACKETS];
  bit    expect_epoch [MAX_PACKETS];
  bit    expect_abort [MAX_PACKETS];
  int    received [MAX_PACKETS];
  int    head_in_cycle [MAX_PACKETS];
  int    head_out_cycle [MAX_PACKETS];
  int    tail_out_cycle [MAX_PACKETS];
  int    current_packet [PORTS][VCS_PER_PORT];
  int    arrival_cycle [PORTS][1024];
  int    arrival_count [PORTS];
  int    next_id;
  flit_t sent_flit;
  int    seen_id;
  int    seen_index;
  int    seen_queue;

  function automatic int vc_depth(int port, int queue);
    return port == PORT_LC ? EJECT_DEPTH : queue_depth(queue);
  endfunction

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // one packet from an input port; the expected output and phase come from the bench table
  function automatic int send_packet(int port, int destination, int length, int out_port, bit out_phase, bit packet_epoch = 1'b0, int gap = 0);
    flit_t        flit;
    logic [127:0] data;
    int           id;
    id = next_id;
    next_id++;
    expect_port[id] = out_port;
    expect_length[id] = length;
    expect_phase[id] = out_phase;
    expect_epoch[id] = packet_epoch;
    expect_abort[id] = 1'b0;
    received[id] = 0;
    head_in_cycle[id] = -1;
    head_out_cycle[id] = -1;
    tail_out_cycle[id] = -1;
    for (int index = 0; index < length; index++) begin
      flit.kind = (index == 0) ? FLIT_HEAD : (index == length - 1) ? FLIT_TAIL : FLIT_BODY;
      flit.vc = 2'(destination % VCS_PER_SET);
      flit.epoch = packet_epoch;
      data = {32'(id), 32'(index), 64'h0};
      if (index == 0) begin
        data[9:0] = 10'(destination);
        data[16:11] = 6'(length - 1);
      end else begin
        data[63:0] = {32'(id), 32'(index)} ^ 64'h5a5a_0000_a5a5_0000;
      end
      flit.data = data;
      send_buffer[port][send_tail[port] % 1024] = flit;
      send_gap[port][send_tail[port] % 1024] = (index == 0) ? gap : 0;
      send_tail[port]++;
    end
    return id;
  endfunction

  function automatic void truncate_last(int port, int flits);
    send_tail[port] -= flits;
  endfunction

  // the router acts on port_dead one cycle after its pin
  logic [3:0] dead_seen;

  always @(posedge clk) begin
    dead_seen <= rst_n ? port_dead : 4'd0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      in_valid <= '0;
      credit_return <= '0;
      local_credit_return <= 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        for (int queue = 0; queue < VCS_PER_PORT; queue++) begin
          send_credit[port][queue] = (port == PORT_LC) ? LOCAL_DEPTH : queue_depth(queue);
          current_packet[port][queue] = -1;
        end
      end
      for (int port = 0; port < MESH_PORTS; port++) begin
        for (int queue = 0; queue < VCS_PER_PORT; queue++) begin
          held_credit[port][queue] = 0;
          outstanding[port][queue] = 0;
        end
      end
      eject_pending = 0;
    end else begin
      // receivers
      for (int port = 0; port < PORTS; port++) begin
        if (out_valid[port] && port < MESH_PORTS && dead_seen[port]) begin
          fail($sformatf("flit driven on dead port %0d", port));
        end
        if (out_valid[port]) begin
          seen_queue = int'(out_epoch[port]) * VCS_PER_SET + int'(out_vc[port]);
          if (out_type[port] == FLIT_ABORT) begin
            seen_id = current_packet[port][seen_queue];
            seen_index = (seen_id >= 0) ? received[seen_id] : 0;
          end else begin
            seen_id = int'(out_data[port][127:96]);
            seen_index = int'(out_data[port][95:64]);
          end
          if (seen_id < 0 || seen_id >= next_id) begin
            fail($sformatf("port %0d: unknown packet %0d", port, seen_id));
          end else begin
            if (expect_port[seen_id] != port) begin
              fail($sformatf("packet %0d left by port %0d, expected %0d", seen_id, port, expect_port[seen_id]));
            end
            if (seen_index != received[seen_id]) begin
              fail($sformatf("packet %0d: flit %0d arrived, expected %0d", seen_id, seen_index, received[seen_id]));
            end
            if (seen_index == 0) begin
              if (out_type[port] != FLIT_HEAD) begin
                fail($sformatf("packet %0d: first flit not a head", seen_id));
              end
              if (current_packet[port][seen_queue] != -1 && port != PORT_LC) begin
                fail($sformatf("port %0d vc %0d: packet %0d interleaves packet %0d", port, seen_queue, seen_id, current_packet[port][seen_queue]));
              end
              if (out_data[port][10] != expect_phase[seen_id]) begin
                fail($sformatf("packet %0d: phase bit %0d", seen_id, out_data[port][10]));
              end
              current_packet[port][seen_queue] = seen_id;
              head_out_cycle[seen_id] = cycle;
            end else if (out_type[port] != FLIT_ABORT && out_data[port][63:0] != ({32'(seen_id), 32'(seen_index)} ^ 64'h5a5a_0000_a5a5_0000)) begin
              fail($sformatf("packet %0d flit %0d: data corrupted", seen_id, seen_index));
            end
            if (out_epoch[port] != expect_epoch[seen_id]) begin
              fail($sformatf("packet %0d flit %0d: epoch tag %0d", seen_id, seen_index, out_epoch[port]));
            end
            if (seen_index == expect_length[seen_id] - 1) begin
              if (out_type[port] != (expect_abort[seen_id] ? FLIT_ABORT : FLIT_TAIL)) begin
                fail($sformatf("packet %0d: last flit of type %0d", seen_id, out_type[port]));
              end
              current_packet[port][seen_queue] = -1;
              tail_out_cycle[seen_id] = cycle;
            end
            received[seen_id]++;
            arrival_cycle[port][arrival_count[port] % 1024] = cycle;
            arrival_count[port]++;
          end
          if (port == PORT_LC) begin
            eject_pending++;
            if (eject_pending > EJECT_DEPTH) begin
              fail("ejection buffer overrun");
            end
          end else begin
            outstanding[port][seen_queue]++;
            held_credit[port][seen_queue]++;
            if (outstanding[port][seen_queue] > queue_depth(seen_queue)) begin
              fail($sformatf("port %0d vc %0d: more flits than credits", port, seen_queue));
            end
          end
        end
      end

      // credits back to the router
      for (int port = 0; port < MESH_PORTS; port++) begin
        for (int queue = 0; queue < VCS_PER_PORT; queue++) begin
          if (!hold_credit[port] && !port_dead[port] && held_credit[port][queue] > 0) begin
            if (watch_credit && port == PORT_YI) begin
              watch_credit = 1'b0;
              watched_credit_cycle = cycle;
            end
            credit_return[port][queue] <= 1'b1;
            held_credit[port][queue]--;
            outstanding[port][queue]--;
          end else begin
            credit_return[port][queue] <= 1'b0;
          end
        end
      end
      local_credit_return <= eject_pending > 0;
      if (eject_pending > 0) begin
        eject_pending--;
      end

      // senders
      for (int port = 0; port < PORTS; port++) begin
        for (int queue = 0; queue < VCS_PER_PORT; queue++) begin
          send_credit[port][queue] += int'(router_credit[port][queue]);
        end
        sent_flit = send_buffer[port][send_head[port] % 1024];
        if (send_head[port] != send_tail[port] && cycle >= send_ready[port] && send_credit[port][int'(sent_flit.epoch) * VCS_PER_SET + int'(sent_flit.vc)] > 0) begin
          send_ready[port] = cycle + send_gap[port][send_head[port] % 1024];
          send_head[port]++;
          send_credit[port][int'(sent_flit.epoch) * VCS_PER_SET + int'(sent_flit.vc)]--;
          in_valid[port] <= 1'b1;
          in_type[port] <= sent_flit.kind;
          in_vc[port] <= sent_flit.vc;
          in_epoch[port] <= sent_flit.epoch;
          in_data[port] <= sent_flit.data;
          if (sent_flit.kind == FLIT_HEAD) begin
            head_in_cycle[int'(sent_flit.data[127:96])] = cycle + 1;
          end
        end else begin
          in_valid[port] <= 1'b0;
        end
      end

      if (discard) begin
        discards++;
      end
    end
  end

  task automatic table_write(bit which, int address, logic [31:0] value);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_table = which;
    cfg_addr = 8'(address);
    cfg_wdata = value;
    do begin
      @(negedge clk);
    end while (!cfg_done);
    cfg_valid = 1'b0;
    @(negedge clk);
  endtask

  task automatic table_read(bit which, int address, output logic [31:0] value);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_table = which;
    cfg_addr = 8'(address);
    do begin
      @(negedge clk);
    end while (!cfg_done);
    value = cfg_rdata;
    cfg_valid = 1'b0;
    @(negedge clk);
  endtask

  task automatic wait_delivered(int first, int last, int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit done;
      done = 1'b1;
      for (int id = first; id <= last; id++) begin
        if (received[id] != expect_length[id]) begin
          done = 1'b0;
        end
      end
      if (done) begin
        return;
      end
      @(posedge clk);
      waited++;
    end
    for (int id = first; id <= last; id++) begin
      if (received[id] != expect_length[id]) begin
        fail($sformatf("packet %0d: %0d of %0d flits delivered", id, received[id], expect_length[id]));
      end
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // destinations: 0 local, 1 down xo, 2 up yo, 3 down xi, 4 up yi, 5 unreachable
  localparam int DESTINATION [PORTS] = '{1, 2, 3, 4, 0};
  localparam bit PHASE [PORTS] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0};

  // controls change between clock edges, away from the edges that sample them
  initial begin
    int          first;
    int          id;
    int          hop;
    logic [31:0] word;

    cycle = 0;
    errors = 0;
    discards = 0;
    watch_credit = 1'b0;
    next_id = 0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_table = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    epoch = 1'b0;
    draining = 1'b0;
    port_dead = '0;
    for (int port = 0; port < MESH_PORTS; port++) begin
      hold_credit[port] = 1'b0;
    end
    for (int port = 0; port < PORTS; port++) begin
      arrival_count[port] = 0;
      send_ready[port] = 0;
      send_head[port] = 0;
      send_tail[port] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    // tables
    table_write(1'b0, 0, 32'h4002_1000);
    table_write(1'b0, 1, 32'h0000_ff08);
    table_write(1'b1, 0, 32'h4002_1000);
    table_write(1'b1, 1, 32'h0000_ff08);
    table_read(1'b0, 0, word);
    if (word != 32'h4002_1000) begin
      fail($sformatf("table read returned %h", word));
    end

    // zero-load hop
    id = send_packet(PORT_XO, 4, 5, PORT_YI, 1'b0);
    wait_delivered(id, id, 100);
    hop = head_out_cycle[id] - head_in_cycle[id];
    $display("zero-load hop: %0d cycles", hop);
    if (hop != 5) begin
      fail($sformatf("zero-load hop %0d, expected 5", hop));
    end

    // a tail that finds its vc empty passes the queue memory
    id = send_packet(PORT_YO, 1, 2, PORT_XO, 1'b1, 1'b0, 12);
    id = send_packet(PORT_YO, 1, 2, PORT_XO, 1'b1);
    wait_delivered(id - 1, id, 100);
    if (tail_out_cycle[id - 1] - head_out_cycle[id - 1] != 9 || tail_out_cycle[id] - head_out_cycle[id] != 1) begin
      fail($sformatf("late tail took %0d cycles after its head", tail_out_cycle[id - 1] - head_out_cycle[id - 1]));
    end

    // one packet from every input to every output, u-turns included
    first = next_id;
    for (int port = 0; port < PORTS; port++) begin
      for (int out_port = 0; out_port < PORTS; out_port++) begin
        id = send_packet(port, DESTINATION[out_port], 3 + out_port, out_port, PHASE[out_port]);
      end
    end
    wait_delivered(first, next_id - 1, 400);
    $display("all-to-all: %0d packets", next_id - first);

    // back-to-back packets on one vc, then into the local port
    for (int out_port = PORT_YI; out_port <= PORT_LC; out_port++) begin
      first = next_id;
      arrival_count[out_port] = 0;
      for (int packet = 0; packet < 6; packet++) begin
        id = send_packet(PORT_XO, DESTINATION[out_port], 5, out_port, PHASE[out_port]);
      end
      wait_delivered(first, next_id - 1, 200);
      if (tail_out_cycle[next_id - 1] - head_out_cycle[first] != 29) begin
        fail($sformatf("stream to port %0d took %0d cycles for 30 flits", out_port, tail_out_cycle[next_id - 1] - head_out_cycle[first] + 1));
      end else begin
        $display("stream to port %0d: 30 flits in 30 cycles", out_port);
      end
    end

    // packets of three flits stream too
    first = next_id;
    for (int packet = 0; packet < 10; packet++) begin
      id = send_packet(PORT_YO, 3, 3, PORT_XI, 1'b1);
    end
    wait_delivered(first, next_id - 1, 200);
    if (tail_out_cycle[next_id - 1] - head_out_cycle[first] != 29) begin
      fail($sformatf("three-flit stream took %0d cycles for 30 flits", tail_out_cycle[next_id - 1] - head_out_cycle[first] + 1));
    end else begin
      $display("stream of three-flit packets: 30 flits in 30 cycles");
    end

    // credits run out at the receiver's depth, and a returned credit is spent at once
    hold_credit[PORT_YI] = 1'b1;
    first = next_id;
    arrival_count[PORT_YI] = 0;
    for (int packet = 0; packet < 6; packet++) begin
      id = send_packet(PORT_XO, 4, 5, PORT_YI, 1'b0);
    end
    idle(80);
    if (arrival_count[PORT_YI] != queue_depth(1)) begin
      fail($sformatf("%0d flits sent on %0d credits", arrival_count[PORT_YI], queue_depth(1)));
    end else begin
      $display("credits: stopped after %0d flits", queue_depth(1));
    end
    watch_credit = 1'b1;
    hold_credit[PORT_YI] = 1'b0;
    wait_delivered(next_id - 6, next_id - 1, 200);
    if (arrival_cycle[PORT_YI][queue_depth(1)] - watched_credit_cycle != 2) begin
      fail($sformatf("first flit after a credit came %0d cycles later", arrival_cycle[PORT_YI][queue_depth(1)] - watched_credit_cycle));
    end else begin
      $display("credits: a returned credit is spent in its own cycle");
    end

    // unreachable destination
    first = discards;
    id = send_packet(PORT_LC, 5, 4, -1, 1'b0);
    idle(30);
    if (discards != first + 1 || received[id] != 0) begin
      fail("unreachable packet not discarded");
    end

    // heads at the pins in one cycle leave in port order, one cycle apart
    first = next_id;
    id = send_packet(PORT_XO, 4, 5, PORT_YI, 1'b0);
    id = send_packet(PORT_YO, 3, 5, PORT_XI, 1'b1);
    id = send_packet(PORT_XI, 0, 5, PORT_LC, 1'b0);
    id = send_packet(PORT_YI, 1, 5, PORT_XO, 1'b1);
    id = send_packet(PORT_LC, 2, 5, PORT_YO, 1'b0);
    wait_delivered(first, next_id - 1, 100);
    for (int index = 0; index < PORTS; index++) begin
      if (head_in_cycle[first + index] != head_in_cycle[first] || head_out_cycle[first + index] - head_in_cycle[first + index] != 5 + index) begin
        fail($sformatf("simultaneous head %0d: hop %0d", index, head_out_cycle[first + index] - head_in_cycle[first + index]));
      end
    end
    $display("simultaneous heads: hops 5 to 9 in port order");

    // 6: down xo or yo, 7: up xo in T0 and up yo in T1, 8: up xo in T0 and unreachable in T1
    table_write(1'b0, 1, 32'h0130_ff08);
    table_write(1'b0, 2, 32'h0000_0001);
    table_write(1'b1, 1, 32'h0230_ff08);
    table_write(1'b1, 2, 32'h0000_00ff);

    // a packet holding a vc on a port that dies returns to route decode
    hold_credit[PORT_XO] = 1'b1;
    first = next_id;
    for (int packet = 0; packet < 11; packet++) begin
      id = send_packet(PORT_YO, 6, 2, PORT_XO, 1'b1);
    end
    wait_delivered(first, next_id - 1, 200);
    id = send_packet(PORT_YI, 6, 4, PORT_YO, 1'b1);
    idle(30);
    if (received[id] != 0) begin
      fail("packet left without credits");
    end
    @(negedge clk);
    port_dead[PORT_XO] = 1'b1;
    wait_delivered(id, id, 100);
    $display("dead port: waiting packet rerouted");

    // a head with no live port waits, then is promoted in a drain
    id = send_packet(PORT_LC, 7, 3, PORT_YO, 1'b0, 1'b0);
    expect_epoch[id] = 1'b1;
    idle(30);
    if (received[id] != 0) begin
      fail("packet with no live port did not wait");
    end
    first = discards;
    @(negedge clk);
    epoch = 1'b1;
    draining = 1'b1;
    wait_delivered(id, id, 100);
    $display("promotion: delivered in the new set");

    // a head that cannot be promoted is discarded, and so is a head at a dead input
    id = send_packet(PORT_LC, 8, 3, -1, 1'b0, 1'b0);
    id = send_packet(PORT_XO, 4, 3, -1, 1'b0, 1'b1);
    idle(30);
    if (discards != first + 2 || received[id] != 0 || received[id - 1] != 0) begin
      fail($sformatf("%0d discards, expected 2", discards - first));
    end

    // an open packet at a port that dies is closed with an abort
    id = send_packet(PORT_XI, 4, 6, PORT_YI, 1'b0, 1'b1);
    truncate_last(PORT_XI, 3);
    expect_length[id] = 4;
    expect_abort[id] = 1'b1;
    idle(20);
    @(negedge clk);
    port_dead[PORT_XI] = 1'b1;
    wait_delivered(id, id, 100);
    $display("dead input: open packet closed with an abort");

    @(negedge clk);
    draining = 1'b0;
    idle(20);
    if (set_busy != 2'b00) begin
      fail($sformatf("set_busy %b after traffic", set_busy));
    end

    $display("cycles %0d, errors %0d", cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20us;
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
