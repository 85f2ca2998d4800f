module quad_reset_stretch (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n,
  output logic reset_next_n,
  output logic in_reset
);

  localparam int HOLD_CYCLES = 32;
  localparam int COUNT_BITS = $clog2(HOLD_CYCLES);

  logic [COUNT_BITS-1:0] count;

  // the count restarts on every low sample, so a single low sample gives 32 cycles of reset
  // in_reset duplicates the inverse of reset_out_n so that the pclk synchroniser is fed by a flop with no gate before it
  always_ff @(posedge clk) begin
    if (!reset_in_n) begin
      count <= '0;
      reset_out_n <= 1'b0;
      in_reset <= 1'b1;
    end else begin
      if (count != COUNT_BITS'(HOLD_CYCLES - 1)) begin
        count <= count + COUNT_BITS'(1);
      end
      reset_out_n <= (count == COUNT_BITS'(HOLD_CYCLES - 1));
      in_reset <= (count != COUNT_BITS'(HOLD_CYCLES - 1));
    end
  end

  assign reset_next_n = reset_in_n;

endmodule
