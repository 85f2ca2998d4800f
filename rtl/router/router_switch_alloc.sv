module router_switch_alloc
  import ikaite_pkg::*;
#(
  parameter int SELECT_COPIES = 4,
  localparam int VCS = ROUTER_PORTS * VCS_PER_PORT
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic [3:0]                                port_dead,
  input  logic [VCS-1:0]                            next_valid,
  input  logic [VCS-1:0][1:0]                       next_type,
  input  logic [VCS-1:0]                            alloc_valid,
  input  logic [VCS-1:0]                            alloc_sink,
  input  logic [VCS-1:0][4:0]                       alloc_port,
  input  logic [VCS-1:0]                            alloc_epoch,
  input  logic [VCS-1:0]                            tail_release,
  input  logic [VCS-1:0]                            route_valid,
  input  logic [VCS-1:0]                            route_take,
  input  logic [VCS-1:0][4:0]                       route_port,
  input  logic [VCS-1:0]                            route_epoch,
  input  logic [VCS-1:0]                            route_force,
  input  logic [VCS-1:0]                            route_value,
  input  logic [MESH_PORTS-1:0][VCS_PER_PORT-1:0]   credit_in,
  input  logic                                      local_credit_in,
  output logic [SELECT_COPIES-1:0][ROUTER_PORTS-1:0][VCS_PER_PORT-1:0] cross_select,
  output logic [SELECT_COPIES-1:0][ROUTER_PORTS-1:0][ROUTER_PORTS-1:0] output_select,
  output logic [ROUTER_PORTS-1:0]                   output_valid,
  output logic [ROUTER_PORTS-1:0]                   output_epoch,
  output logic [ROUTER_PORTS-1:0][1:0]              output_vc,
  output logic [ROUTER_PORTS-1:0]                   output_force,
  output logic [ROUTER_PORTS-1:0]                   output_value,
  output logic [VCS-1:0]                            pop,
  output logic [MESH_PORTS-1:0][VCS_PER_PORT-1:0]   credit_outstanding
);

  logic [MESH_PORTS-1:0][VCS_PER_PORT-1:0][QUEUE_COUNT_BITS-1:0] credit_count;
  logic [MESH_PORTS-1:0][VCS_PER_PORT-1:0]      credit_nonzero;
  logic [EJECT_COUNT_BITS-1:0]                  local_count;
  logic                                         local_nonzero;
  logic [ROUTER_PORTS-1:0]                      cross_sink;

  logic [ROUTER_PORTS-1:0]                      chosen_valid;
  logic [ROUTER_PORTS-1:0]                      chosen_certain;
  logic [ROUTER_PORTS-1:0]                      chosen_sink;
  logic [ROUTER_PORTS-1:0][VCS_PER_PORT-1:0]    chosen;
  logic [ROUTER_PORTS-1:0][4:0]                 chosen_port;
  logic [ROUTER_PORTS-1:0][VCS_PER_PORT-1:0]    chosen_out_vc;
  logic [ROUTER_PORTS-1:0]                      chosen_epoch;
  logic [ROUTER_PORTS-1:0][1:0]                 chosen_index;
  logic [ROUTER_PORTS-1:0]                      chosen_force;
  logic [ROUTER_PORTS-1:0]                      chosen_value;
  logic [ROUTER_PORTS-1:0]                      accepted;

  logic [ROUTER_PORTS-1:0][ROUTER_PORTS-1:0]    winner;
  logic [ROUTER_PORTS-1:0]                      candidate_valid;
  logic [ROUTER_PORTS-1:0]                      candidate_certain;
  logic [MESH_PORTS-1:0][VCS_PER_PORT-1:0]      candidate_out_vc;
  logic [ROUTER_PORTS-1:0]                      candidate_epoch;
  logic [ROUTER_PORTS-1:0][1:0]                 candidate_index;
  logic [ROUTER_PORTS-1:0]                      candidate_force;
  logic [ROUTER_PORTS-1:0]                      candidate_value;
  logic [ROUTER_PORTS-1:0]                      credit_hit;

  assign local_nonzero = local_count != 0;

  // The crossbar selects are registered in several equal copies, each driving a slice of the flit
  // bits, to keep their fan-out off the path to the flit output pins.

  // input stage: one vc per input port, vcs holding a credit first
  for (genvar port = 0; port < ROUTER_PORTS; port++) begin : g_input
    logic [VCS_PER_PORT-1:0]                 request;
    logic [VCS_PER_PORT-1:0]                 certain;
    logic [VCS_PER_PORT-1:0]                 is_head;
    logic [VCS_PER_PORT-1:0][VCS_PER_PORT-1:0] out_vc;
    logic [VCS_PER_PORT-1:0]                 arbiter_request;

    for (genvar queue = 0; queue < VCS_PER_PORT; queue++) begin : g_vc
      localparam int VC = port * VCS_PER_PORT + queue;
      localparam int INDEX = queue % VCS_PER_SET;

      logic head_ok;
      logic dead_block;
      logic count_ok;

      always_comb begin
        out_vc[queue] = '0;
        out_vc[queue][(alloc_epoch[VC] ? VCS_PER_SET : 0) + INDEX] = 1'b1;
      end

      assign is_head[queue] = next_type[VC] == FLIT_HEAD;
      assign head_ok = !is_head[queue] || alloc_sink[VC] || (route_valid[VC] && route_take[VC] && route_port[VC] == alloc_port[VC] && route_epoch[VC] == alloc_epoch[VC]);
      assign dead_block = !alloc_sink[VC] && |(alloc_port[VC][3:0] & port_dead);
      assign request[queue] = next_valid[VC] && alloc_valid[VC] && !tail_release[VC] && head_ok && !dead_block;

      always_comb begin
        count_ok = alloc_port[VC][PORT_LC] && local_nonzero;
        for (int mesh = 0; mesh < MESH_PORTS; mesh++) begin
          count_ok = count_ok | (alloc_port[VC][mesh] && |(out_vc[queue] & credit_nonzero[mesh]));
        end
      end

      assign certain[queue] = alloc_sink[VC] || count_ok;
    end

    assign arbiter_request = (|(request & certain)) ? request & certain : request;

    router_rr_arbiter #(
      .WIDTH (VCS_PER_PORT)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (arbiter_request),
      .advance (accepted[port]),
      .grant   (chosen[port])
    );

    assign chosen_valid[port] = |request;
    assign chosen_certain[port] = |(request & certain);

    always_comb begin
      chosen_sink[port] = 1'b0;
      chosen_port[port] = '0;
      chosen_out_vc[port] = '0;
      chosen_epoch[port] = 1'b0;
      chosen_index[port] = '0;
      chosen_force[port] = 1'b0;
      chosen_value[port] = 1'b0;
      for (int queue = 0; queue < VCS_PER_PORT; queue++) begin
        if (chosen[port][queue]) begin
          chosen_sink[port] = alloc_sink[port*VCS_PER_PORT + queue];
          chosen_port[port] = alloc_port[port*VCS_PER_PORT + queue];
          chosen_out_vc[port] = out_vc[queue];
          chosen_epoch[port] = alloc_epoch[port*VCS_PER_PORT + queue];
          chosen_index[port] = 2'(queue % VCS_PER_SET);
          chosen_force[port] = is_head[queue] && route_force[port*VCS_PER_PORT + queue];
          chosen_value[port] = route_value[port*VCS_PER_PORT + queue];
        end
      end
    end

    always_comb begin
      accepted[port] = chosen_valid[port] && chosen_sink[port];
      for (int output_port = 0; output_port < ROUTER_PORTS; output_port++) begin
        accepted[port] = accepted[port] | winner[output_port][port];
      end
    end
  end

  // output stage: one input port per output port
  for (genvar output_port = 0; output_port < ROUTER_PORTS; output_port++) begin : g_output
    logic [ROUTER_PORTS-1:0] request;
    logic [ROUTER_PORTS-1:0] certain_request;

    for (genvar port = 0; port < ROUTER_PORTS; port++) begin : g_request
      assign request[port] = chosen_valid[port] && !chosen_sink[port] && chosen_port[port][output_port];
    end

    assign certain_request = request & chosen_certain;

    router_rr_arbiter #(
      .WIDTH (ROUTER_PORTS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request ((|certain_request) ? certain_request : request),
      .advance (1'b1),
      .grant   (winner[output_port])
    );

    assign candidate_valid[output_port] = |request;
    assign candidate_certain[output_port] = |certain_request;

    always_comb begin
      candidate_epoch[output_port] = 1'b0;
      candidate_index[output_port] = '0;
      candidate_force[output_port] = 1'b0;
      candidate_value[output_port] = 1'b0;
      for (int port = 0; port < ROUTER_PORTS; port++) begin
        if (winner[output_port][port]) begin
          candidate_epoch[output_port] = chosen_epoch[port];
          candidate_index[output_port] = chosen_index[port];
          candidate_force[output_port] = chosen_force[port];
          candidate_value[output_port] = chosen_value[port];
        end
      end
    end
  end

  // the credit of the cycle enters only here
  for (genvar output_port = 0; output_port < MESH_PORTS; output_port++) begin : g_credit_hit
    always_comb begin
      candidate_out_vc[output_port] = '0;
      for (int port = 0; port < ROUTER_PORTS; port++) begin
        candidate_out_vc[output_port] = candidate_out_vc[output_port] | (winner[output_port][port] ? chosen_out_vc[port] : '0);
      end
    end

    assign credit_hit[output_port] = |(candidate_out_vc[output_port] & credit_in[output_port]);
  end

  assign credit_hit[PORT_LC] = local_credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_select <= '0;
      cross_sink <= '0;
      output_select <= '0;
      output_valid <= '0;
      output_epoch <= '0;
      output_vc <= '0;
      output_force <= '0;
      output_value <= '0;
    end else begin
      cross_select <= {SELECT_COPIES{chosen}};
      cross_sink <= chosen_valid & chosen_sink;
      output_select <= {SELECT_COPIES{winner}};
      output_valid <= candidate_valid & (candidate_certain | credit_hit);
      output_epoch <= candidate_epoch;
      output_vc <= candidate_index;
      output_force <= candidate_force;
      output_value <= candidate_value;
    end
  end

  // output credit counters, reset to the receiver's depth
  for (genvar output_port = 0; output_port < MESH_PORTS; output_port++) begin : g_count
    for (genvar queue = 0; queue < VCS_PER_PORT; queue++) begin : g_vc
      localparam logic [QUEUE_COUNT_BITS-1:0] FULL = QUEUE_COUNT_BITS'(queue_depth(queue));

      logic taken;

      assign taken = candidate_valid[output_port] && candidate_out_vc[output_port][queue];
      assign credit_nonzero[output_port][queue] = credit_count[output_port][queue] != 0;
      assign credit_outstanding[output_port][queue] = credit_count[output_port][queue] != FULL;

      always_ff @(posedge clk) begin
        if (!rst_n || port_dead[output_port]) begin
          credit_count[output_port][queue] <= FULL;
        end else if (credit_in[output_port][queue]) begin
          credit_count[output_port][queue] <= credit_count[output_port][queue] + QUEUE_COUNT_BITS'(1) - QUEUE_COUNT_BITS'(taken);
        end else begin
          credit_count[output_port][queue] <= credit_count[output_port][queue] - QUEUE_COUNT_BITS'(taken && credit_nonzero[output_port][queue]);
        end
      end

`ifndef SYNTHESIS
      // assertions wait for the first reset, since the power-up state is arbitrary
      always @(posedge clk) begin
        static bit reset_seen = 1'b0;
        if (rst_n && reset_seen && !port_dead[output_port]) begin
          assert (!(credit_in[output_port][queue] && !taken && credit_count[output_port][queue] == FULL));
        end
        if (!rst_n) reset_seen = 1'b1;
      end
`endif
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_count <= EJECT_COUNT_BITS'(EJECT_DEPTH);
    end else if (local_credit_in) begin
      local_count <= local_count + EJECT_COUNT_BITS'(1) - EJECT_COUNT_BITS'(candidate_valid[PORT_LC]);
    end else begin
      local_count <= local_count - EJECT_COUNT_BITS'(candidate_valid[PORT_LC] && local_nonzero);
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    static bit reset_seen = 1'b0;
    if (rst_n && reset_seen) begin
      assert (!(local_credit_in && !candidate_valid[PORT_LC] && local_count == EJECT_COUNT_BITS'(EJECT_DEPTH)));
    end
    if (!rst_n) reset_seen = 1'b1;
  end
`endif

  // pops in the traversal cycle, from the registered grant
  for (genvar port = 0; port < ROUTER_PORTS; port++) begin : g_pop
    logic sent;

    always_comb begin
      sent = cross_sink[port];
      for (int output_port = 0; output_port < ROUTER_PORTS; output_port++) begin
        sent = sent | (output_select[0][output_port][port] && output_valid[output_port]);
      end
    end

    assign pop[port*VCS_PER_PORT +: VCS_PER_PORT] = sent ? cross_select[0][port] : '0;
  end

endmodule
