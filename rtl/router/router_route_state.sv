module router_route_state
  import ikaite_pkg::*;
#(
  parameter bit LOCAL_PORT = 1'b0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              arrival_valid,
  input  logic [VCS_PER_PORT-1:0]           arrival_queue,
  input  logic [10:0]                       arrival_header,
  input  logic [VCS_PER_PORT-1:0]           head_pop,
  input  logic                              refill_served,
  input  logic                              arrival_served,
  input  logic [VCS_PER_PORT-1:0]           pending_served,
  input  logic [VCS_PER_PORT-1:0]           result_hit,
  input  logic [7:0]                        result_own,
  input  logic [7:0]                        result_alt,
  input  logic                              result_alt_valid,
  input  logic [3:0]                        port_dead,
  input  logic                              epoch,
  input  logic                              draining,
  output logic                              refill_request,
  output logic [VCS_PER_PORT-1:0]           refill_queue,
  output logic [9:0]                        refill_destination,
  output logic                              arrival_request,
  output logic [VCS_PER_PORT-1:0]           pending,
  output logic [VCS_PER_PORT-1:0][1:0]      pending_age,
  output logic [VCS_PER_PORT-1:0][9:0]      pending_destination,
  output logic [VCS_PER_PORT-1:0]           route_valid,
  output logic [VCS_PER_PORT-1:0]           route_take,
  output logic [VCS_PER_PORT-1:0][4:0]      route_port,
  output logic [VCS_PER_PORT-1:0]           route_epoch,
  output logic [VCS_PER_PORT-1:0]           route_force,
  output logic [VCS_PER_PORT-1:0]           route_value,
  output logic [VCS_PER_PORT-1:0]           route_discard,
  output logic [VCS_PER_PORT-1:0]           route_coming
);

  localparam int QUEUES = VCS_PER_PORT;

  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_PENDING = 2'd1;
  localparam logic [1:0] SLOT_LOOKUP = 2'd2;
  localparam logic [1:0] SLOT_ROUTED = 2'd3;

  logic [QUEUES-1:0]       from_fifo;
  logic [QUEUES-1:0]       from_arrival;
  logic [QUEUES-1:0][10:0] fifo_front;

  always_comb begin
    refill_destination = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      refill_destination = refill_destination | (from_fifo[queue] ? fifo_front[queue][9:0] : 10'd0);
    end
  end

  assign refill_request = |from_fifo;
  assign refill_queue = from_fifo;
  assign arrival_request = |from_arrival;

  // one route slot per vc for its oldest head, later heads wait in a fifo
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_slot
    localparam int FIFO_DEPTH = LOCAL_PORT ? LOCAL_DEPTH / 2 : dest_fifo_depth(queue);

    logic [1:0]  state;
    logic [1:0]  age;
    logic [10:0] header;
    logic [7:0]  own_entry;
    logic [7:0]  alt_entry;
    logic        alt_valid;
    logic        departing;
    logic        arriving;
    logic        fifo_empty;
    logic        fill;
    logic        fresh_served;
    logic [10:0] fill_header;
    logic        use_result;
    logic        header_clk;
    logic        entry_clk;

    logic        decode_take;
    logic [4:0]  decode_port;
    logic        decode_epoch;
    logic        decode_force;
    logic        decode_value;
    logic        decode_discard;
    logic        decode_relookup;
    logic        decode_valid;

    assign departing = head_pop[queue];
    assign arriving = arrival_valid && arrival_queue[queue];
    assign from_fifo[queue] = departing && !fifo_empty;
    assign from_arrival[queue] = arriving && (state == SLOT_EMPTY || (departing && fifo_empty));
    assign fill = from_fifo[queue] || from_arrival[queue];
    assign fresh_served = (from_fifo[queue] && refill_served) || (from_arrival[queue] && arrival_served);
    assign fill_header = from_fifo[queue] ? fifo_front[queue] : arrival_header;

    router_dest_fifo #(
      .DEPTH (FIFO_DEPTH),
      .WIDTH (11)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .push       (arriving && !from_arrival[queue]),
      .push_data  (arrival_header),
      .pop        (from_fifo[queue]),
      .front_data (fifo_front[queue]),
      .empty      (fifo_empty)
    );

    clock_gate u_header_gate (
      .clk         (clk),
      .enable      (fill),
      .test_enable (test_mode),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      header <= fill_header;
    end

    assign use_result = state == SLOT_LOOKUP && result_hit[queue];

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (use_result),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      own_entry <= result_own;
      alt_entry <= result_alt;
    end

    // decode against the current port_dead, epoch and draining
    router_route_decode #(
      .VC_EPOCH (queue >= VCS_PER_SET)
    ) u_decode (
      .own_entry    (use_result ? result_own : own_entry),
      .alt_entry    (use_result ? result_alt : alt_entry),
      .alt_valid    (use_result ? result_alt_valid : alt_valid && draining),
      .phase_down   (header[HEADER_PHASE_BIT]),
      .port_dead    (port_dead),
      .epoch        (epoch),
      .draining     (draining),
      .take_port    (decode_take),
      .out_port     (decode_port),
      .out_epoch    (decode_epoch),
      .header_force (decode_force),
      .header_value (decode_value),
      .discard      (decode_discard),
      .relookup     (decode_relookup)
    );

    assign decode_valid = (use_result || state == SLOT_ROUTED) && !departing && !decode_relookup;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= SLOT_EMPTY;
        age <= '0;
        alt_valid <= 1'b0;
        route_valid[queue] <= 1'b0;
      end else begin
        if (fill) begin
          state <= fresh_served ? SLOT_LOOKUP : SLOT_PENDING;
          age <= from_fifo[queue] ? 2'd3 : 2'd0;
        end else if (departing) begin
          state <= SLOT_EMPTY;
        end else if (state == SLOT_PENDING) begin
          if (pending_served[queue]) begin
            state <= SLOT_LOOKUP;
          end else if (age != 2'd3) begin
            age <= age + 2'd1;
          end
        end else if (state == SLOT_LOOKUP) begin
          state <= SLOT_ROUTED;
        end else if (state == SLOT_ROUTED && decode_relookup) begin
          state <= SLOT_PENDING;
          age <= 2'd0;
        end
        if (use_result) begin
          alt_valid <= result_alt_valid;
        end else begin
          alt_valid <= alt_valid && draining;
        end
        route_valid[queue] <= decode_valid;
      end
    end

    always_ff @(posedge clk) begin
      route_take[queue] <= decode_take;
      route_port[queue] <= decode_port;
      route_epoch[queue] <= decode_epoch;
      route_force[queue] <= decode_force;
      route_value[queue] <= decode_value;
      route_discard[queue] <= decode_discard;
    end

    assign pending[queue] = state == SLOT_PENDING;
    assign route_coming[queue] = state == SLOT_PENDING || state == SLOT_LOOKUP;
    assign pending_age[queue] = age;
    assign pending_destination[queue] = header[9:0];

`ifndef SYNTHESIS
    // assertions wait for the first reset, since the power-up state is arbitrary
    always @(posedge clk) begin
      static bit reset_seen = 1'b0;
      if (rst_n && reset_seen) begin
        assert (!(state == SLOT_LOOKUP && !result_hit[queue]));
        assert (!(arriving && state == SLOT_EMPTY && !fifo_empty));
      end
      if (!rst_n) reset_seen = 1'b1;
    end
`endif
  end

endmodule
