module quad_ni_eject
  import ikaite_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_next_n,
  input  logic         test_mode,

  input  logic         flit_in_valid,
  input  logic [1:0]   flit_in_type,
  input  logic [127:0] flit_in_data,
  output logic         credit_out,

  output logic         ej_valid,
  output logic [127:0] ej_data,
  input  logic         ej_ready,

  output logic         aborted
);

  localparam int POINTER_BITS = $clog2(EJECT_DEPTH);

  logic                           reset;

  logic [1:0]                     buffer_type [EJECT_DEPTH];
  logic [127:0]                   buffer_data [EJECT_DEPTH];
  logic [POINTER_BITS-1:0]        write_pointer;
  logic [POINTER_BITS-1:0]        read_pointer;
  logic [EJECT_COUNT_BITS-1:0]    count;
  logic [1:0]                     head_type;
  logic [127:0]                   head_data;
  logic [HEADER_LENGTH_BITS-1:0]  head_length;

  logic [HEADER_LENGTH_BITS-1:0]  words_left;
  logic                           padding;
  logic                           feed;
  logic [127:0]                   feed_data;
  logic                           pop;

  logic                           skid_valid;
  logic [127:0]                   skid_data;
  logic                           output_load;
  logic                           output_gated_clk;
  logic                           skid_gated_clk;

  assign reset = !rst_n;

  // ejection buffer
  for (genvar slot = 0; slot < EJECT_DEPTH; slot++) begin : g_slot
    logic         slot_gated_clk;
    logic [1:0]   stored_type;
    logic [127:0] stored_data;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (flit_in_valid && (write_pointer == POINTER_BITS'(slot))),
      .test_enable (test_mode),
      .gated_clk   (slot_gated_clk)
    );

    always_ff @(posedge slot_gated_clk) begin
      stored_type <= flit_in_type;
      stored_data <= flit_in_data;
    end

    assign buffer_type[slot] = stored_type;
    assign buffer_data[slot] = stored_data;
  end

  assign head_type = buffer_type[read_pointer];
  assign head_data = buffer_data[read_pointer];
  assign head_length = head_data[HEADER_LENGTH_LSB +: HEADER_LENGTH_BITS];

  // framing toward the core
  assign padding = (head_type == FLIT_ABORT);
  assign feed = (count != '0) && !skid_valid && (!padding || (words_left != '0));
  assign feed_data = padding ? '0 : head_data;

  // an abort stays at the head of the buffer until its last padding word has gone
  assign pop = (count != '0) && !skid_valid && (!padding || (words_left <= HEADER_LENGTH_BITS'(1)));

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      words_left <= '0;
      credit_out <= 1'b0;
      aborted <= 1'b0;
    end else begin
      if (flit_in_valid) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
      count <= count + EJECT_COUNT_BITS'(flit_in_valid) - EJECT_COUNT_BITS'(pop);
      if (feed) begin
        if (head_type == FLIT_HEAD) begin
          words_left <= (head_length == '0) ? HEADER_LENGTH_BITS'(1) : head_length;
        end else begin
          words_left <= words_left - HEADER_LENGTH_BITS'(1);
        end
      end
      credit_out <= pop;
      aborted <= feed && padding && (words_left == HEADER_LENGTH_BITS'(1));
    end
  end

  // core port with skid register
  assign output_load = !ej_valid || ej_ready;

  always_ff @(posedge clk) begin
    if (reset || !rst_next_n) begin
      ej_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      ej_valid <= skid_valid || feed;
      skid_valid <= 1'b0;
    end else if (feed) begin
      skid_valid <= 1'b1;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load && (skid_valid || feed)),
    .test_enable (test_mode),
    .gated_clk   (output_gated_clk)
  );

  always_ff @(posedge output_gated_clk) begin
    ej_data <= skid_valid ? skid_data : feed_data;
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!output_load && feed),
    .test_enable (test_mode),
    .gated_clk   (skid_gated_clk)
  );

  always_ff @(posedge skid_gated_clk) begin
    skid_data <= feed_data;
  end

endmodule
