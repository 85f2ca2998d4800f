module quad_apb (
  input  logic        pclk,
  input  logic        apb_reset_n,
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        core_in_reset,
  input  logic        test_mode,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // epoch controller registers
  output logic        register_valid,
  output logic        register_write,
  output logic [2:0]  register_index,
  output logic [31:0] register_wdata,
  input  logic        register_done,
  input  logic [31:0] register_rdata,
  input  logic        register_error,
  input  logic        epoch,
  input  logic        draining,
  input  logic        route_enable,

  // router table ports
  output logic [3:0]  cfg_valid,
  output logic        cfg_write,
  output logic        cfg_table,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_done,
  input  logic [31:0] cfg_rdata [4]
);

  localparam logic [31:0] BLOCK_ID = 32'h1CA1_7E01;

  localparam logic [13:0] WORD_RESET_STATUS = 14'h0008;
  localparam logic [13:0] WORD_ID = 14'h0009;

  typedef enum logic [2:0] {
    WAIT_IDLE,
    IDLE,
    DECODE,
    REGISTER,
    TABLE,
    ACKNOWLEDGE
  } core_state_t;

  logic        apb_reset;
  logic        core_reset;

  logic        core_in_reset_pclk;
  logic        handshake_reset_pclk;
  logic        acknowledge_pclk;
  logic        core_reset_seen;
  logic        start;
  logic        active;
  logic [13:0] word;
  logic        address_register;
  logic        address_register_read_only;
  logic        address_table;
  logic        address_reset_status;
  logic        address_id;
  logic        core_access;
  logic        local_refused;
  logic        request;
  logic        pending;
  logic        command_table;
  logic        command_write;
  logic [10:0] command_address;
  logic [31:0] command_wdata;
  logic        command_gated_clk;
  logic        prdata_gated_clk;
  logic        prdata_load;
  logic [31:0] prdata_next;

  logic        apb_running_clk;
  logic        handshake_reset_clk;
  logic        request_clk;
  core_state_t core_state;
  logic        acknowledge;
  logic        table_busy;
  logic        capture;
  logic        capture_gated_clk;
  logic        execute_table;
  logic        execute_write;
  logic [10:0] execute_address;
  logic [31:0] execute_wdata;
  logic [1:0]  execute_router;
  logic        table_refused;
  logic        table_finished;
  logic        response_load;
  logic        response_gated_clk;
  logic [31:0] response_rdata;
  logic        response_error;
  logic [31:0] response_rdata_next;
  logic        response_error_next;

  assign apb_reset = !apb_reset_n;
  assign core_reset = !core_reset_n;

  // pclk side crossings
  // this synchroniser ignores presetn, so RESET_STATUS shows a core reset that is still on when the apb reset ends
  sync_2ff u_core_reset_sync (
    .clk      (pclk),
    .reset    (1'b0),
    .data_in  (core_in_reset),
    .data_out (core_in_reset_pclk)
  );

  assign handshake_reset_pclk = apb_reset || core_in_reset_pclk;

  sync_2ff u_acknowledge_sync (
    .clk      (pclk),
    .reset    (handshake_reset_pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_pclk)
  );

  // address decode
  // a transfer starts at its setup phase, or at the first edge out of reset if it began in the reset
  assign start = apb_psel && !active;
  assign word = apb_paddr[15:2];
  assign address_register = (word[13:3] == '0) && (word[2:0] <= 3'd5);
  assign address_register_read_only = address_register && (word[2:0] >= 3'd2);
  assign address_table = (apb_paddr[15:13] == 3'b100);
  assign address_reset_status = (word == WORD_RESET_STATUS);
  assign address_id = (word == WORD_ID);
  assign core_access = address_table || (address_register && !(apb_pwrite && address_register_read_only));
  assign local_refused = !(core_access || address_reset_status || address_id) || (apb_pwrite && address_id);

  // command held for the core side
  clock_gate u_command_gate (
    .clk         (pclk),
    .enable      (start && core_access),
    .test_enable (test_mode),
    .gated_clk   (command_gated_clk)
  );

  always_ff @(posedge command_gated_clk) begin
    command_table <= address_table;
    command_write <= apb_pwrite;
    command_address <= apb_paddr[12:2];
    command_wdata <= apb_pwdata;
  end

  // apb transfer
  // core_reset_seen resets to 1 so that a core reset that ends during the apb reset is not lost
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      core_reset_seen <= 1'b1;
    end else begin
      core_reset_seen <= (core_reset_seen && !(start && apb_pwrite && address_reset_status && apb_pwdata[0])) || core_in_reset_pclk;
    end
  end

  always_ff @(posedge pclk) begin
    if (handshake_reset_pclk) begin
      request <= 1'b0;
    end else if (pending && !request && !acknowledge_pclk) begin
      request <= 1'b1;
    end else if (request && acknowledge_pclk) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      active <= 1'b0;
      pending <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (start) begin
        active <= 1'b1;
        if (!core_access || core_in_reset_pclk) begin
          apb_pready <= 1'b1;
          apb_pslverr <= local_refused || core_access;
        end else begin
          pending <= 1'b1;
        end
      end else if (apb_pready) begin
        active <= 1'b0;
      end else if (pending && core_in_reset_pclk) begin
        pending <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (pending && request && acknowledge_pclk) begin
        pending <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= response_error;
      end
    end
  end

  always_comb begin
    prdata_load = 1'b0;
    prdata_next = '0;
    if (start && !core_access && !apb_pwrite) begin
      prdata_load = 1'b1;
      if (address_reset_status) begin
        prdata_next = {30'd0, core_in_reset_pclk, core_reset_seen};
      end else if (address_id) begin
        prdata_next = BLOCK_ID;
      end
    end else if (pending && request && acknowledge_pclk && !command_write && !core_in_reset_pclk) begin
      prdata_load = 1'b1;
      prdata_next = response_rdata;
    end else if (apb_pready) begin
      prdata_load = 1'b1;
    end
  end

  clock_gate u_prdata_gate (
    .clk         (pclk),
    .enable      (prdata_load || apb_reset),
    .test_enable (test_mode),
    .gated_clk   (prdata_gated_clk)
  );

  always_ff @(posedge prdata_gated_clk) begin
    if (apb_reset) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= prdata_next;
    end
  end

  // clk side crossings
  sync_2ff u_apb_reset_sync (
    .clk      (clk),
    .reset    (core_reset),
    .data_in  (apb_reset_n),
    .data_out (apb_running_clk)
  );

  assign handshake_reset_clk = core_reset || !apb_running_clk;

  sync_2ff u_request_sync (
    .clk      (clk),
    .reset    (handshake_reset_clk),
    .data_in  (request),
    .data_out (request_clk)
  );

  // after a reset the core side waits for the request to fall, so a request from before the reset is never served
  assign table_busy = |cfg_valid;
  assign capture = (core_state == IDLE) && request_clk && !table_busy;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_mode),
    .gated_clk   (capture_gated_clk)
  );

  always_ff @(posedge capture_gated_clk) begin
    execute_table <= command_table;
    execute_write <= command_write;
    execute_address <= command_address;
    execute_wdata <= command_wdata;
  end

  assign execute_router = execute_address[10:9];
  assign table_refused = draining || (route_enable && (execute_address[8] == epoch));
  assign table_finished = |(cfg_done & cfg_valid);

  always_ff @(posedge clk) begin
    if (handshake_reset_clk) begin
      core_state <= WAIT_IDLE;
      acknowledge <= 1'b0;
      register_valid <= 1'b0;
    end else begin
      register_valid <= 1'b0;
      case (core_state)
        WAIT_IDLE: begin
          if (!request_clk) begin
            core_state <= IDLE;
          end
        end
        IDLE: begin
          if (capture) begin
            core_state <= DECODE;
          end
        end
        DECODE: begin
          if (!execute_table) begin
            register_valid <= 1'b1;
            core_state <= REGISTER;
          end else if (table_refused) begin
            acknowledge <= 1'b1;
            core_state <= ACKNOWLEDGE;
          end else begin
            core_state <= TABLE;
          end
        end
        REGISTER: begin
          if (register_done) begin
            acknowledge <= 1'b1;
            core_state <= ACKNOWLEDGE;
          end
        end
        TABLE: begin
          if (table_finished) begin
            acknowledge <= 1'b1;
            core_state <= ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request_clk) begin
            acknowledge <= 1'b0;
            core_state <= IDLE;
          end
        end
      endcase
    end
  end

  // table port
  // an access that has reached a router is held until cfg_done even if the apb side resets, because the router needs cfg_valid until then
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_valid <= '0;
    end else if (table_finished) begin
      cfg_valid <= '0;
    end else if ((core_state == DECODE) && execute_table && !table_refused && apb_running_clk) begin
      cfg_valid <= 4'(1) << execute_router;
    end
  end

  assign cfg_write = execute_write;
  assign cfg_table = execute_address[8];
  assign cfg_addr = execute_address[7:0];
  assign cfg_wdata = execute_wdata;

  assign register_write = execute_write;
  assign register_index = execute_address[2:0];
  assign register_wdata = execute_wdata;

  // response held while acknowledge is high
  always_comb begin
    response_load = 1'b0;
    response_rdata_next = '0;
    response_error_next = 1'b0;
    if ((core_state == DECODE) && execute_table && table_refused) begin
      response_load = 1'b1;
      response_error_next = 1'b1;
    end else if ((core_state == REGISTER) && register_done) begin
      response_load = 1'b1;
      response_rdata_next = register_rdata;
      response_error_next = register_error;
    end else if ((core_state == TABLE) && table_finished) begin
      response_load = 1'b1;
      response_rdata_next = execute_write ? '0 : cfg_rdata[execute_router];
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (test_mode),
    .gated_clk   (response_gated_clk)
  );

  always_ff @(posedge response_gated_clk) begin
    response_rdata <= response_rdata_next;
    response_error <= response_error_next;
  end

endmodule
