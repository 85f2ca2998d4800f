module router_mesh_input
  import ikaite_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              port_dead,
  input  logic                              flit_in_valid,
  input  logic [1:0]                        flit_in_type,
  input  logic [1:0]                        flit_in_vc,
  input  logic                              flit_in_epoch,
  input  logic [127:0]                      flit_in_data,
  output logic [VCS_PER_PORT-1:0]           credit_out,
  input  logic [VCS_PER_PORT-1:0]           pop,
  output logic [VCS_PER_PORT-1:0][129:0]    head_flit,
  output logic [VCS_PER_PORT-1:0]           next_valid,
  output logic [VCS_PER_PORT-1:0][1:0]      next_type,
  output logic [VCS_PER_PORT-1:0]           occupied,
  output logic                              dropped_head,
  output logic                              arrival_valid,
  output logic [VCS_PER_PORT-1:0]           arrival_queue,
  output logic [10:0]                       arrival_header
);

  localparam int QUEUES = VCS_PER_PORT;
  localparam int ADDRESS_BITS = $clog2(MESH_QUEUE_ENTRIES);

  logic [QUEUES-1:0] pin_queue;
  logic [QUEUES-1:0] open_packet;
  logic [QUEUES-1:0] abort_room;
  logic [QUEUES-1:0] abort_candidate;
  logic [QUEUES-1:0] abort_queue;
  logic              capture_valid;
  logic [1:0]        capture_type;
  logic [QUEUES-1:0] capture_queue;

  logic              input_valid;
  logic [1:0]        input_type;
  logic [QUEUES-1:0] input_queue;
  logic [127:0]      input_data;

  logic [QUEUES-1:0]      head_valid;
  logic [QUEUES-1:0]      prefetch_valid;
  logic [QUEUES-1:0][129:0] prefetch_flit;
  logic [QUEUES-1:0]      kept;
  logic [QUEUES-1:0]      in_flight;
  logic [QUEUES-1:0]      to_queue;
  logic [QUEUES-1:0]      bypass;
  logic [QUEUES-1:0]      write_queue;
  logic [QUEUES-1:0]      head_load;
  logic [QUEUES-1:0]      prefetch_load;
  logic [QUEUES-1:0]      read_request;
  logic [QUEUES-1:0]      urgent_read;
  logic [QUEUES-1:0]      first_read;
  logic [QUEUES-1:0]      read_select;
  logic [QUEUES-1:0][ADDRESS_BITS-1:0] write_pointer;
  logic [QUEUES-1:0][ADDRESS_BITS-1:0] read_pointer;
  logic [QUEUES-1:0][QUEUE_COUNT_BITS-1:0] count;

  logic              write_go;
  logic [ADDRESS_BITS-1:0] write_address;
  logic              read_go;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [127:0]      read_data;
  logic              read_valid;
  logic [QUEUES-1:0] read_queue;
  logic [1:0]        read_type;
  logic [QUEUES-1:0][1:0] front_type;
  logic [1:0]        selected_type;
  logic [MESH_QUEUE_ENTRIES-1:0][1:0] frame;

  initial begin
    assert (queue_base(QUEUES) == MESH_QUEUE_ENTRIES);
  end

  // input register
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_pin_queue
    assign pin_queue[queue] = flit_in_epoch == 1'(queue / VCS_PER_SET) && flit_in_vc == 2'(queue % VCS_PER_SET);
    assign abort_room[queue] = count[queue] < QUEUE_COUNT_BITS'(queue_depth(queue) - 1);
  end

  // a dead link closes each open packet with an abort, one queue a cycle; its data has no meaning
  assign abort_candidate = open_packet & abort_room;

  always_comb begin
    abort_queue = '0;
    for (int queue = QUEUES - 1; queue >= 0; queue--) begin
      if (abort_candidate[queue]) begin
        abort_queue = '0;
        abort_queue[queue] = 1'b1;
      end
    end
  end

  assign capture_valid = port_dead ? |abort_candidate : flit_in_valid;
  assign capture_type = port_dead ? FLIT_ABORT : flit_in_type;
  assign capture_queue = port_dead ? abort_queue : pin_queue;

  // taken every cycle, because a clock gate enabled from the pin would put its longer setup on the input budget
  always_ff @(posedge clk) begin
    input_type <= capture_type;
    input_queue <= capture_queue;
    input_data <= flit_in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      open_packet <= '0;
      dropped_head <= 1'b0;
    end else begin
      input_valid <= capture_valid;
      dropped_head <= port_dead && flit_in_valid && flit_in_type == FLIT_HEAD;
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (capture_valid && capture_queue[queue]) begin
          open_packet[queue] <= capture_type == FLIT_HEAD || (open_packet[queue] && capture_type == FLIT_BODY);
        end
      end
    end
  end

  assign arrival_valid = input_valid && input_type == FLIT_HEAD;
  assign arrival_queue = input_queue;
  assign arrival_header = input_data[10:0];

  // queue state
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    localparam int BASE = queue_base(queue);
    localparam int LAST = queue_base(queue) + queue_depth(queue) - 1;

    logic         head_clk;
    logic         prefetch_clk;
    logic [129:0] head_next;
    logic [129:0] head_register;
    logic [129:0] prefetch_register;

    assign kept[queue] = head_valid[queue] && !pop[queue];
    assign in_flight[queue] = read_valid && read_queue[queue];
    assign to_queue[queue] = input_valid && input_queue[queue];
    assign bypass[queue] = to_queue[queue] && !kept[queue] && !prefetch_valid[queue] && !in_flight[queue] && count[queue] == 0;
    assign write_queue[queue] = to_queue[queue] && !bypass[queue];
    assign head_load[queue] = !kept[queue] && (prefetch_valid[queue] || in_flight[queue] || bypass[queue]);
    assign prefetch_load[queue] = in_flight[queue] && (kept[queue] || prefetch_valid[queue]);
    assign read_request[queue] = count[queue] != 0 && !(kept[queue] && prefetch_valid[queue]) && !(kept[queue] && in_flight[queue]) && !(prefetch_valid[queue] && in_flight[queue]);

    assign next_valid[queue] = kept[queue] || prefetch_valid[queue] || in_flight[queue] || bypass[queue];
    assign occupied[queue] = head_valid[queue] || prefetch_valid[queue] || in_flight[queue] || count[queue] != 0 || to_queue[queue] || open_packet[queue];

    always_comb begin
      if (kept[queue]) begin
        next_type[queue] = head_flit[queue][129:128];
      end else if (prefetch_valid[queue]) begin
        next_type[queue] = prefetch_flit[queue][129:128];
      end else if (in_flight[queue]) begin
        next_type[queue] = read_type;
      end else begin
        next_type[queue] = input_type;
      end
    end

    // head and prefetch registers
    always_comb begin
      if (prefetch_valid[queue]) begin
        head_next = prefetch_flit[queue];
      end else if (in_flight[queue]) begin
        head_next = {read_type, read_data};
      end else begin
        head_next = {input_type, input_data};
      end
    end

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load[queue]),
      .test_enable (test_mode),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_register <= head_next;
    end

    assign head_flit[queue] = head_register;

    clock_gate u_prefetch_gate (
      .clk         (clk),
      .enable      (prefetch_load[queue]),
      .test_enable (test_mode),
      .gated_clk   (prefetch_clk)
    );

    always_ff @(posedge prefetch_clk) begin
      prefetch_register <= {read_type, read_data};
    end

    assign prefetch_flit[queue] = prefetch_register;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[queue] <= 1'b0;
        prefetch_valid[queue] <= 1'b0;
        write_pointer[queue] <= ADDRESS_BITS'(BASE);
        read_pointer[queue] <= ADDRESS_BITS'(BASE);
        count[queue] <= '0;
      end else begin
        head_valid[queue] <= kept[queue] || head_load[queue];
        prefetch_valid[queue] <= (kept[queue] && prefetch_valid[queue]) || prefetch_load[queue];
        if (write_queue[queue]) begin
          write_pointer[queue] <= (write_pointer[queue] == ADDRESS_BITS'(LAST)) ? ADDRESS_BITS'(BASE) : write_pointer[queue] + ADDRESS_BITS'(1);
        end
        if (read_go && read_select[queue]) begin
          read_pointer[queue] <= (read_pointer[queue] == ADDRESS_BITS'(LAST)) ? ADDRESS_BITS'(BASE) : read_pointer[queue] + ADDRESS_BITS'(1);
        end
        count[queue] <= count[queue] + QUEUE_COUNT_BITS'(write_queue[queue]) - QUEUE_COUNT_BITS'(read_go && read_select[queue]);
      end
    end

`ifndef SYNTHESIS
    // assertions wait for the first reset, since the power-up state is arbitrary
    always @(posedge clk) begin
      static bit reset_seen = 1'b0;
      if (rst_n && reset_seen) begin
        assert (!(write_queue[queue] && count[queue] == QUEUE_COUNT_BITS'(queue_depth(queue))));
        assert (!(kept[queue] && prefetch_valid[queue] && in_flight[queue]));
      end
      if (!rst_n) reset_seen = 1'b1;
    end
`endif
  end

  // memory read, the queue being popped first
  assign urgent_read = read_request & pop;

  always_comb begin
    first_read = '0;
    for (int queue = QUEUES - 1; queue >= 0; queue--) begin
      if (read_request[queue]) begin
        first_read = '0;
        first_read[queue] = 1'b1;
      end
    end
  end

  assign read_select = (|urgent_read) ? urgent_read : first_read;
  assign read_go = |read_request;

  always_comb begin
    read_address = '0;
    write_address = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      read_address = read_address | (read_select[queue] ? read_pointer[queue] : ADDRESS_BITS'(0));
      write_address = write_address | (input_queue[queue] ? write_pointer[queue] : ADDRESS_BITS'(0));
    end
  end

  assign write_go = |write_queue;

  ram_1r1w_128x64 u_low (
    .clk           (clk),
    .read_enable   (read_go),
    .read_address  (read_address),
    .read_data     (read_data[63:0]),
    .write_enable  (write_go),
    .write_address (write_address),
    .write_data    (input_data[63:0])
  );

  ram_1r1w_128x64 u_high (
    .clk           (clk),
    .read_enable   (read_go),
    .read_address  (read_address),
    .read_data     (read_data[127:64]),
    .write_enable  (write_go),
    .write_address (write_address),
    .write_data    (input_data[127:64])
  );

  // framing beside the memories
  for (genvar address = 0; address < MESH_QUEUE_ENTRIES; address++) begin : g_frame
    logic       frame_clk;
    logic [1:0] frame_type;

    clock_gate u_frame_gate (
      .clk         (clk),
      .enable      (write_go && write_address == ADDRESS_BITS'(address)),
      .test_enable (test_mode),
      .gated_clk   (frame_clk)
    );

    always_ff @(posedge frame_clk) begin
      frame_type <= input_type;
    end

    assign frame[address] = frame_type;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      credit_out <= '0;
    end else begin
      read_valid <= read_go;
      credit_out <= port_dead ? '0 : pop;
    end
  end

  // framing of each queue's next entry, read beside the select rather than behind it
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_front_type
    always_comb begin
      front_type[queue] = '0;
      for (int address = queue_base(queue); address < queue_base(queue) + queue_depth(queue); address++) begin
        front_type[queue] = front_type[queue] | ((read_pointer[queue] == ADDRESS_BITS'(address)) ? frame[address] : 2'd0);
      end
    end
  end

  always_comb begin
    selected_type = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      selected_type = selected_type | (read_select[queue] ? front_type[queue] : 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_queue <= read_select;
      read_type <= selected_type;
    end
  end

endmodule
