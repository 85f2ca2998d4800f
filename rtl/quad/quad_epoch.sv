module quad_epoch (
  input  logic        clk,
  input  logic        rst_n,

  // register access from the apb slave
  input  logic        register_valid,
  input  logic        register_write,
  input  logic [2:0]  register_index,
  input  logic [31:0] register_wdata,
  output logic        register_done,
  output logic [31:0] register_rdata,
  output logic        register_error,

  // occupancy and events
  input  logic [7:0]  router_set_busy,
  input  logic [7:0]  ni_set_busy,
  input  logic [3:0]  router_discard,
  input  logic [3:0]  ni_aborted,
  input  logic [11:0] faults,

  output logic        epoch,
  output logic        draining,
  output logic        route_enable
);

  localparam logic [2:0] CONTROL = 3'd0;
  localparam logic [2:0] ADVANCE = 3'd1;
  localparam logic [2:0] STATUS = 3'd2;
  localparam logic [2:0] FAULTS = 3'd3;
  localparam logic [2:0] ABORTS = 3'd4;
  localparam logic [2:0] DISCARDS = 3'd5;

  function automatic logic [15:0] saturating_add(logic [15:0] count, logic [2:0] increment);
    logic [16:0] sum;
    sum = 17'(count) + 17'(increment);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  logic        reset;
  logic [1:0]  set_busy_any;
  logic        old_set_busy;
  logic        occupied_seen;
  logic [2:0]  abort_increment;
  logic [2:0]  discard_increment;
  logic [15:0] abort_count;
  logic [15:0] discard_count;

  logic        control_write;
  logic        advance_write;
  logic        clear_refused;
  logic        advance_refused;
  logic        status_read;
  logic        aborts_read;
  logic        discards_read;

  assign reset = !rst_n;

  // occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      set_busy_any <= '0;
      occupied_seen <= 1'b0;
    end else begin
      set_busy_any[0] <= router_set_busy[0] || router_set_busy[2] || router_set_busy[4] || router_set_busy[6] || ni_set_busy[0] || ni_set_busy[2] || ni_set_busy[4] || ni_set_busy[6];
      set_busy_any[1] <= router_set_busy[1] || router_set_busy[3] || router_set_busy[5] || router_set_busy[7] || ni_set_busy[1] || ni_set_busy[3] || ni_set_busy[5] || ni_set_busy[7];
      occupied_seen <= (occupied_seen && !status_read) || old_set_busy;
    end
  end

  assign old_set_busy = epoch ? set_busy_any[0] : set_busy_any[1];

  // event counters
  always_ff @(posedge clk) begin
    if (reset) begin
      abort_increment <= '0;
      discard_increment <= '0;
      abort_count <= '0;
      discard_count <= '0;
    end else begin
      abort_increment <= 3'(ni_aborted[0]) + 3'(ni_aborted[1]) + 3'(ni_aborted[2]) + 3'(ni_aborted[3]);
      discard_increment <= 3'(router_discard[0]) + 3'(router_discard[1]) + 3'(router_discard[2]) + 3'(router_discard[3]);
      abort_count <= saturating_add(aborts_read ? '0 : abort_count, abort_increment);
      discard_count <= saturating_add(discards_read ? '0 : discard_count, discard_increment);
    end
  end

  // register decode
  assign control_write = register_valid && register_write && (register_index == CONTROL);
  assign advance_write = register_valid && register_write && (register_index == ADVANCE);
  assign clear_refused = draining && !register_wdata[1] && old_set_busy;
  assign advance_refused = draining;
  assign status_read = register_valid && !register_write && (register_index == STATUS);
  assign aborts_read = register_valid && !register_write && (register_index == ABORTS);
  assign discards_read = register_valid && !register_write && (register_index == DISCARDS);

  // epoch state
  always_ff @(posedge clk) begin
    if (reset) begin
      epoch <= 1'b0;
      draining <= 1'b0;
      route_enable <= 1'b0;
    end else if (control_write && !clear_refused) begin
      if (register_wdata[0]) begin
        route_enable <= 1'b1;
      end
      if (!register_wdata[1]) begin
        draining <= 1'b0;
      end
    end else if (advance_write && !advance_refused && register_wdata[0]) begin
      epoch <= !epoch;
      draining <= 1'b1;
    end
  end

  // access result
  always_ff @(posedge clk) begin
    if (reset) begin
      register_done <= 1'b0;
      register_rdata <= '0;
      register_error <= 1'b0;
    end else begin
      register_done <= register_valid;
      register_rdata <= '0;
      register_error <= 1'b0;
      if (register_valid && register_write) begin
        case (register_index)
          CONTROL: register_error <= clear_refused;
          ADVANCE: register_error <= advance_refused;
          default: register_error <= 1'b1;
        endcase
      end else if (register_valid) begin
        case (register_index)
          CONTROL: register_rdata <= {30'd0, draining, route_enable};
          ADVANCE: register_rdata <= '0;
          STATUS: register_rdata <= {22'd0, set_busy_any, 4'd0, occupied_seen || old_set_busy, route_enable, draining, epoch};
          FAULTS: register_rdata <= {20'd0, faults};
          ABORTS: register_rdata <= {16'd0, abort_count};
          DISCARDS: register_rdata <= {16'd0, discard_count};
          default: register_error <= 1'b1;
        endcase
      end
    end
  end

endmodule
