module router_rr_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] last_grant;
  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic             passed_last;
  logic             masked_seen;
  logic             plain_seen;

  // positions after the last grant take priority
  always_comb begin
    passed_last = 1'b0;
    for (int index = 0; index < WIDTH; index++) begin
      after_last[index] = passed_last;
      passed_last = passed_last | last_grant[index];
    end
  end

  assign masked_request = request & after_last;

  always_comb begin
    masked_seen = 1'b0;
    plain_seen = 1'b0;
    for (int index = 0; index < WIDTH; index++) begin
      masked_grant[index] = masked_request[index] && !masked_seen;
      plain_grant[index] = request[index] && !plain_seen;
      masked_seen = masked_seen | masked_request[index];
      plain_seen = plain_seen | request[index];
    end
  end

  assign grant = (|masked_request) ? masked_grant : plain_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= {1'b1, {(WIDTH-1){1'b0}}};
    end else if (advance && |request) begin
      last_grant <= grant;
    end
  end

endmodule
