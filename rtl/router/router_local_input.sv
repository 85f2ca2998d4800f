module router_local_input
  import ikaite_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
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
  output logic                              arrival_valid,
  output logic [VCS_PER_PORT-1:0]           arrival_queue,
  output logic [10:0]                       arrival_header
);

  localparam int QUEUES = VCS_PER_PORT;
  localparam int POINTER_BITS = $clog2(LOCAL_DEPTH);

  logic [QUEUES-1:0] pin_queue;
  logic              input_valid;
  logic [1:0]        input_type;
  logic [QUEUES-1:0] input_queue;
  logic [127:0]      input_data;
  logic [QUEUES-1:0] head_valid;
  logic [QUEUES-1:0] open_packet;

  // input register
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_pin_queue
    assign pin_queue[queue] = flit_in_epoch == 1'(queue / VCS_PER_SET) && flit_in_vc == 2'(queue % VCS_PER_SET);
  end

  always_ff @(posedge clk) begin
    input_type <= flit_in_type;
    input_queue <= pin_queue;
    input_data <= flit_in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      open_packet <= '0;
    end else begin
      input_valid <= flit_in_valid;
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (flit_in_valid && pin_queue[queue]) begin
          open_packet[queue] <= flit_in_type == FLIT_HEAD || (open_packet[queue] && flit_in_type == FLIT_BODY);
        end
      end
    end
  end

  assign arrival_valid = input_valid && input_type == FLIT_HEAD;
  assign arrival_queue = input_queue;
  assign arrival_header = input_data[10:0];

  // one flop queue per vc
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    logic [LOCAL_DEPTH-1:0][129:0] entry;
    logic [129:0] head_register;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [LOCAL_COUNT_BITS-1:0] count;
    logic         kept;
    logic         to_queue;
    logic         bypass;
    logic         enqueue;
    logic         dequeue;
    logic         head_load;
    logic [129:0] queue_front;
    logic         head_clk;

    assign kept = head_valid[queue] && !pop[queue];
    assign to_queue = input_valid && input_queue[queue];
    assign bypass = to_queue && !kept && count == 0;
    assign enqueue = to_queue && !bypass;
    assign dequeue = !kept && count != 0;
    assign head_load = dequeue || bypass;
    always_comb begin
      queue_front = '0;
      for (int slot = 0; slot < LOCAL_DEPTH; slot++) begin
        queue_front = queue_front | ((read_pointer == POINTER_BITS'(slot)) ? entry[slot] : 130'd0);
      end
    end

    assign next_valid[queue] = kept || count != 0 || bypass;
    assign next_type[queue] = kept ? head_flit[queue][129:128] : (count != 0) ? queue_front[129:128] : input_type;
    assign occupied[queue] = head_valid[queue] || count != 0 || to_queue || open_packet[queue];

    for (genvar slot = 0; slot < LOCAL_DEPTH; slot++) begin : g_entry
      logic         entry_clk;
      logic [129:0] value;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (enqueue && write_pointer == POINTER_BITS'(slot)),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= {input_type, input_data};
      end

      assign entry[slot] = value;
    end

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (test_mode),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_register <= (count != 0) ? queue_front : {input_type, input_data};
    end

    assign head_flit[queue] = head_register;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[queue] <= 1'b0;
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        credit_out[queue] <= 1'b0;
      end else begin
        head_valid[queue] <= kept || head_load;
        if (enqueue) begin
          write_pointer <= (write_pointer == POINTER_BITS'(LOCAL_DEPTH - 1)) ? POINTER_BITS'(0) : write_pointer + POINTER_BITS'(1);
        end
        if (dequeue) begin
          read_pointer <= (read_pointer == POINTER_BITS'(LOCAL_DEPTH - 1)) ? POINTER_BITS'(0) : read_pointer + POINTER_BITS'(1);
        end
        count <= count + LOCAL_COUNT_BITS'(enqueue) - LOCAL_COUNT_BITS'(dequeue);
        credit_out[queue] <= head_load;
      end
    end

`ifndef SYNTHESIS
    // assertions wait for the first reset, since the power-up state is arbitrary
    always @(posedge clk) begin
      static bit reset_seen = 1'b0;
      if (rst_n && reset_seen) begin
        assert (!(enqueue && !dequeue && count == LOCAL_COUNT_BITS'(LOCAL_DEPTH)));
      end
      if (!rst_n) reset_seen = 1'b1;
    end
`endif
  end

endmodule
