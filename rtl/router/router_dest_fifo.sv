module router_dest_fifo
  import ikaite_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter int WIDTH = 11
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] front_data,
  output logic             empty
);

  // every fifo takes the widths of the deepest mesh fifo, the local port's smaller ones too
  logic [DEPTH-1:0][WIDTH-1:0]  entry;
  logic [DEST_POINTER_BITS-1:0] write_pointer;
  logic [DEST_POINTER_BITS-1:0] read_pointer;
  logic [DEST_COUNT_BITS-1:0]   count;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == DEST_POINTER_BITS'(slot)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[slot] = value;
  end

  always_comb begin
    front_data = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      front_data = front_data | ((read_pointer == DEST_POINTER_BITS'(slot)) ? entry[slot] : '0);
    end
  end
  assign empty = count == 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == DEST_POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + DEST_POINTER_BITS'(1);
      end
      if (pop) begin
        read_pointer <= (read_pointer == DEST_POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + DEST_POINTER_BITS'(1);
      end
      count <= count + DEST_COUNT_BITS'(push) - DEST_COUNT_BITS'(pop);
    end
  end

`ifndef SYNTHESIS
  // assertions wait for the first reset, since the power-up state is arbitrary
  always @(posedge clk) begin
    static bit reset_seen = 1'b0;
    if (rst_n && reset_seen) begin
      assert (!(push && !pop && count == DEST_COUNT_BITS'(DEPTH)));
      assert (!(pop && count == 0));
    end
    if (!rst_n) reset_seen = 1'b1;
  end
`endif

endmodule
