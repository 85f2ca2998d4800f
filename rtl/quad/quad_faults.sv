module quad_faults (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] link_fault,

  output logic [11:0] faults,
  output logic [3:0]  port_dead_nw,
  output logic [3:0]  port_dead_ne,
  output logic [3:0]  port_dead_sw,
  output logic [3:0]  port_dead_se
);

  localparam int N0 = 0;
  localparam int N1 = 1;
  localparam int E0 = 2;
  localparam int E1 = 3;
  localparam int S0 = 4;
  localparam int S1 = 5;
  localparam int W0 = 6;
  localparam int W1 = 7;
  localparam int NW_NE = 8;
  localparam int NE_SE = 9;
  localparam int SW_SE = 10;
  localparam int NW_SW = 11;

  logic [11:0] fault_synced;

  for (genvar link = 0; link < 12; link++) begin : g_link
    sync_2ff u_sync (
      .clk      (clk),
      .reset    (!rst_n),
      .data_in  (link_fault[link]),
      .data_out (fault_synced[link])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      faults <= '0;
    end else begin
      faults <= faults | fault_synced;
    end
  end

  // port order xo, yo, xi, yi in each router's own frame
  assign port_dead_nw = {faults[NW_SW], faults[NW_NE], faults[N0], faults[W0]};
  assign port_dead_ne = {faults[NE_SE], faults[NW_NE], faults[N1], faults[E0]};
  assign port_dead_sw = {faults[NW_SW], faults[SW_SE], faults[S0], faults[W1]};
  assign port_dead_se = {faults[NE_SE], faults[SW_SE], faults[S1], faults[E1]};

endmodule
