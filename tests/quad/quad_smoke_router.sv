module router
  import ikaite_pkg::*;
(
  input  logic xo_flit_in_valid,
  input  logic [1:0] xo_flit_in_type,
  input  logic [1:0] xo_flit_in_vc,
  input  logic xo_flit_in_epoch,
  input  logic [127:0] xo_flit_in_data,
  output logic xo_flit_out_valid,
  output logic [1:0] xo_flit_out_type,
  output logic [1:0] xo_flit_out_vc,
  output logic xo_flit_out_epoch,
  output logic [127:0] xo_flit_out_data,
  output logic [VCS_PER_PORT-1:0] xo_credit_out,
  input  logic [VCS_PER_PORT-1:0] xo_credit_in,
  input  logic yo_flit_in_valid,
  input  logic [1:0] yo_flit_in_type,
  input  logic [1:0] yo_flit_in_vc,
  input  logic yo_flit_in_epoch,
  input  logic [127:0] yo_flit_in_data,
  output logic yo_flit_out_valid,
  output logic [1:0] yo_flit_out_type,
  output logic [1:0] yo_flit_out_vc,
  output logic yo_flit_out_epoch,
  output logic [127:0] yo_flit_out_data,
  output logic [VCS_PER_PORT-1:0] yo_credit_out,
  input  logic [VCS_PER_PORT-1:0] yo_credit_in,
  input  logic xi_flit_in_valid,
  input  logic [1:0] xi_flit_in_type,
  input  logic [1:0] xi_flit_in_vc,
  input  logic xi_flit_in_epoch,
  input  logic [127:0] xi_flit_in_data,
  output logic xi_flit_out_valid,
  output logic [1:0] xi_flit_out_type,
  output logic [1:0] xi_flit_out_vc,
  output logic xi_flit_out_epoch,
  output logic [127:0] xi_flit_out_data,
  output logic [VCS_PER_PORT-1:0] xi_credit_out,
  input  logic [VCS_PER_PORT-1:0] xi_credit_in,
  input  logic yi_flit_in_valid,
  input  logic [1:0] yi_flit_in_type,
  input  logic [1:0] yi_flit_in_vc,
  input  logic yi_flit_in_epoch,
  input  logic [127:0] yi_flit_in_data,
  output logic yi_flit_out_valid,
  output logic [1:0] yi_flit_out_type,
  output logic [1:0] yi_flit_out_vc,
  output logic yi_flit_out_epoch,
  output logic [127:0] yi_flit_out_data,
  output logic [VCS_PER_PORT-1:0] yi_credit_out,
  input  logic [VCS_PER_PORT-1:0] yi_credit_in,
  input  logic lc_flit_in_valid,
  input  logic [1:0] lc_flit_in_type,
  input  logic [1:0] lc_flit_in_vc,
  input  logic lc_flit_in_epoch,
  input  logic [127:0] lc_flit_in_data,
  output logic lc_flit_out_valid,
  output logic [1:0] lc_flit_out_type,
  output logic [1:0] lc_flit_out_vc,
  output logic lc_flit_out_epoch,
  output logic [127:0] lc_flit_out_data,
  output logic [VCS_PER_PORT-1:0] lc_credit_out,
  input  logic lc_credit_in,
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic cfg_table,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_done,
  output logic [31:0] cfg_rdata,
  input  logic epoch,
  input  logic draining,
  input  logic [3:0] port_dead,
  output logic [1:0] set_busy,
  output logic discard,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [ROUTER_CHAINS-1:0] scan_in,
  output logic [ROUTER_CHAINS-1:0] scan_out,
  input  logic clk,
  input  logic rst_n
);

  localparam int QUEUE_DEPTH = VCS_PER_PORT * LOCAL_DEPTH;

  logic [1:0]   queue_type [QUEUE_DEPTH];
  logic [1:0]   queue_vc [QUEUE_DEPTH];
  logic         queue_epoch [QUEUE_DEPTH];
  logic [127:0] queue_data [QUEUE_DEPTH];
  int           queue_count;
  int           eject_credits;
  int           table_wait;
  logic [31:0]  table_words [2][256];
  logic         send;

  // bench knob: after this many flits of a packet the rest is replaced by one abort flit
  int           abort_after = 0;
  int           flits_sent;
  logic         dropping;

  assign send = (queue_count != 0) && (eject_credits != 0 || lc_credit_in);

  always_ff @(posedge clk) begin
    lc_credit_out <= '0;
    lc_flit_out_valid <= 1'b0;
    if (!rst_n) begin
      queue_count <= 0;
      eject_credits <= EJECT_DEPTH;
      flits_sent <= 0;
      dropping <= 1'b0;
    end else begin
      automatic int count = queue_count;
      automatic int credits = eject_credits + int'(lc_credit_in);
      if (send) begin
        automatic logic [1:0] kind = queue_type[0];
        lc_credit_out[(queue_epoch[0] ? VCS_PER_SET : 0) + int'(queue_vc[0])] <= 1'b1;
        if (!dropping) begin
          lc_flit_out_valid <= 1'b1;
          lc_flit_out_type <= kind;
          lc_flit_out_vc <= queue_vc[0];
          lc_flit_out_epoch <= queue_epoch[0];
          lc_flit_out_data <= queue_data[0];
          credits--;
          if (abort_after != 0 && kind != FLIT_TAIL && flits_sent + 1 == abort_after) begin
            lc_flit_out_type <= FLIT_ABORT;
            lc_flit_out_data <= '1;
            dropping <= 1'b1;
          end
          flits_sent <= (kind == FLIT_TAIL) ? 0 : flits_sent + 1;
        end else if (kind == FLIT_TAIL) begin
          dropping <= 1'b0;
          flits_sent <= 0;
        end
        for (int index = 0; index < QUEUE_DEPTH - 1; index++) begin
          queue_type[index] = queue_type[index + 1];
          queue_vc[index] = queue_vc[index + 1];
          queue_epoch[index] = queue_epoch[index + 1];
          queue_data[index] = queue_data[index + 1];
        end
        count--;
      end
      if (lc_flit_in_valid) begin
        if (count == QUEUE_DEPTH) begin
          $error("loopback router: local queue overflow");
        end
        queue_type[count] = lc_flit_in_type;
        queue_vc[count] = lc_flit_in_vc;
        queue_epoch[count] = lc_flit_in_epoch;
        queue_data[count] = lc_flit_in_data;
        count++;
      end
      queue_count <= count;
      eject_credits <= credits;
      if (credits > EJECT_DEPTH) begin
        $error("loopback router: ejection credits above the buffer depth");
      end
    end
  end

  // table port
  always_ff @(posedge clk) begin
    cfg_done <= 1'b0;
    if (!rst_n) begin
      table_wait <= 0;
    end else if (cfg_valid && !cfg_done) begin
      if (table_wait == 2) begin
        cfg_done <= 1'b1;
        table_wait <= 0;
        if (cfg_write) begin
          table_words[cfg_table][cfg_addr] <= cfg_wdata;
        end else begin
          cfg_rdata <= table_words[cfg_table][cfg_addr];
        end
      end else begin
        table_wait <= table_wait + 1;
      end
    end
  end

  assign set_busy = '0;
  assign discard = 1'b0;
  assign scan_out = '0;
  assign xo_flit_out_valid = 1'b0;
  assign yo_flit_out_valid = 1'b0;
  assign xi_flit_out_valid = 1'b0;
  assign yi_flit_out_valid = 1'b0;
  assign xo_flit_out_type = '0;
  assign yo_flit_out_type = '0;
  assign xi_flit_out_type = '0;
  assign yi_flit_out_type = '0;
  assign xo_flit_out_vc = '0;
  assign yo_flit_out_vc = '0;
  assign xi_flit_out_vc = '0;
  assign yi_flit_out_vc = '0;
  assign xo_flit_out_epoch = 1'b0;
  assign yo_flit_out_epoch = 1'b0;
  assign xi_flit_out_epoch = 1'b0;
  assign yi_flit_out_epoch = 1'b0;
  assign xo_flit_out_data = '0;
  assign yo_flit_out_data = '0;
  assign xi_flit_out_data = '0;
  assign yi_flit_out_data = '0;
  assign xo_credit_out = '0;
  assign yo_credit_out = '0;
  assign xi_credit_out = '0;
  assign yi_credit_out = '0;

endmodule
