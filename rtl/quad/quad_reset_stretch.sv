module quad_reset_stretch (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n,
  output logic reset_next_n
);

  localparam int HOLD_CYCLES = 32;

  logic [4:0] count;

  // the hold restarts on every low sample, so a single low sample gives 32 cycles of reset
  always_ff @(posedge clk) begin
    if (!reset_in_n) begin
      count <= '0;
      reset_out_n <= 1'b0;
    end else begin
      if (count != 5'(HOLD_CYCLES - 1)) begin
        count <= count + 5'd1;
      end
      reset_out_n <= (count == 5'(HOLD_CYCLES - 1));
    end
  end

  assign reset_next_n = reset_in_n;

endmodule
