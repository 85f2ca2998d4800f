module quad_ni_inject
  import ikaite_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_next_n,
  input  logic                    test_mode,

  input  logic                    epoch,
  input  logic                    route_enable,

  input  logic                    inj_valid,
  input  logic [127:0]            inj_data,
  output logic                    inj_ready,

  output logic                    flit_out_valid,
  output logic [1:0]              flit_out_type,
  output logic [1:0]              flit_out_vc,
  output logic                    flit_out_epoch,
  output logic [127:0]            flit_out_data,
  input  logic [VCS_PER_PORT-1:0] credit_in,

  output logic [1:0]              set_busy
);

  localparam int DESCRIPTORS = INJECT_ENTRIES / 2;
  localparam int POINTER_BITS = $clog2(INJECT_ENTRIES);
  localparam int ENTRY_COUNT_BITS = $clog2(INJECT_ENTRIES + 1);
  localparam int DESCRIPTOR_POINTER_BITS = $clog2(DESCRIPTORS);
  localparam int DESCRIPTOR_COUNT_BITS = $clog2(DESCRIPTORS + 1);

  function automatic logic [1:0] vc_of_destination(logic [HEADER_DEST_BITS-1:0] destination);
    logic [3:0] digit_sum;
    logic [1:0] residue;
    // 4 is 1 modulo 3, so the base-4 digits sum to the same residue
    digit_sum = 4'(destination[1:0]) + 4'(destination[3:2]) + 4'(destination[5:4]) + 4'(destination[7:6]) + 4'(destination[9:8]);
    case (digit_sum)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: residue = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13: residue = 2'd1;
      default: residue = 2'd2;
    endcase
    if (VCS_PER_SET == 3) begin
      return residue;
    end else if (VCS_PER_SET == 2) begin
      return {1'b0, destination[0]};
    end else begin
      return 2'd0;
    end
  endfunction

  // a length of 0 is illegal and is framed as 1
  function automatic logic [HEADER_LENGTH_BITS-1:0] legal_length(logic [HEADER_LENGTH_BITS-1:0] length);
    return (length == '0) ? HEADER_LENGTH_BITS'(1) : length;
  endfunction

  logic                           reset;
  logic                           core_ready;
  logic                           accept;
  logic [ENTRY_COUNT_BITS-1:0]    entries;
  logic                           word_valid;
  logic [127:0]                   word_data;
  logic                           word_gated_clk;

  logic [POINTER_BITS-1:0]        write_pointer;
  logic [HEADER_LENGTH_BITS-1:0]  write_left;
  logic                           write_header;
  logic [1:0]                     write_vc;
  logic [HEADER_LENGTH_BITS-1:0]  write_length;
  logic [127:0]                   write_word;
  logic                           packet_complete;

  logic [1:0]                     descriptor_vc [DESCRIPTORS];
  logic [HEADER_LENGTH_BITS-1:0]  descriptor_length [DESCRIPTORS];
  logic [DESCRIPTOR_POINTER_BITS-1:0] descriptor_write_pointer;
  logic [DESCRIPTOR_POINTER_BITS-1:0] descriptor_read_pointer;
  logic [DESCRIPTOR_COUNT_BITS-1:0]   descriptor_count;
  logic                           descriptor_push;
  logic                           descriptor_pull;
  logic                           next_ready;
  logic                           next_free;
  logic [1:0]                     next_vc;
  logic [HEADER_LENGTH_BITS-1:0]  next_length;

  logic                           sending;
  logic [HEADER_LENGTH_BITS-1:0]  send_left;
  logic [1:0]                     send_vc;
  logic                           send_epoch;
  logic [POINTER_BITS-1:0]        read_pointer;
  logic [1:0]                     issue_vc;
  logic                           issue_epoch;
  logic [1:0]                     issue_type;
  logic [VCS_PER_PORT-1:0]        issue_queue;
  logic [VCS_PER_PORT-1:0]        credit_available;
  logic                           issue;

  logic [LOCAL_COUNT_BITS-1:0]    credits [VCS_PER_PORT];
  logic [VCS_PER_PORT-1:0]        credits_out;

  logic                           meta_valid;
  logic [1:0]                     meta_type;
  logic [1:0]                     meta_vc;
  logic                           meta_epoch;
  logic [127:0]                   read_word;
  logic                           flit_gated_clk;

  assign reset = !rst_n;

  // core port
  assign accept = inj_valid && core_ready;
  assign inj_ready = core_ready;

  // ready is registered, so it leaves room for a word that arrives while it is still high
  // it falls one cycle ahead of the core reset so that no word is taken in the cycle in which the queue resets
  always_ff @(posedge clk) begin
    if (reset) begin
      core_ready <= 1'b0;
      entries <= '0;
      word_valid <= 1'b0;
    end else begin
      core_ready <= route_enable && rst_next_n && ((ENTRY_COUNT_BITS + 1)'(entries) + (ENTRY_COUNT_BITS + 1)'(core_ready) < (ENTRY_COUNT_BITS + 1)'(INJECT_ENTRIES));
      entries <= entries + ENTRY_COUNT_BITS'(accept) - ENTRY_COUNT_BITS'(issue);
      word_valid <= accept;
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (core_ready),
    .test_enable (test_mode),
    .gated_clk   (word_gated_clk)
  );

  always_ff @(posedge word_gated_clk) begin
    word_data <= inj_data;
  end

  // write framing
  assign write_header = (write_left == '0);
  assign packet_complete = word_valid && (write_left == HEADER_LENGTH_BITS'(1));

  always_comb begin
    write_word = word_data;
    if (write_header) begin
      write_word[HEADER_PHASE_BIT] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      write_left <= '0;
      write_vc <= '0;
      write_length <= '0;
    end else if (word_valid) begin
      write_pointer <= write_pointer + POINTER_BITS'(1);
      if (write_header) begin
        write_left <= legal_length(word_data[HEADER_LENGTH_LSB +: HEADER_LENGTH_BITS]);
        write_length <= legal_length(word_data[HEADER_LENGTH_LSB +: HEADER_LENGTH_BITS]);
        write_vc <= vc_of_destination(word_data[HEADER_DEST_LSB +: HEADER_DEST_BITS]);
      end else begin
        write_left <= write_left - HEADER_LENGTH_BITS'(1);
      end
    end
  end

  // queue memories
  ram_1r1w_128x64 u_queue_low (
    .clk           (clk),
    .read_enable   (issue),
    .read_address  (read_pointer),
    .read_data     (read_word[63:0]),
    .write_enable  (word_valid),
    .write_address (write_pointer),
    .write_data    (write_word[63:0])
  );

  ram_1r1w_128x64 u_queue_high (
    .clk           (clk),
    .read_enable   (issue),
    .read_address  (read_pointer),
    .read_data     (read_word[127:64]),
    .write_enable  (word_valid),
    .write_address (write_pointer),
    .write_data    (write_word[127:64])
  );

  // descriptors of complete packets
  // the oldest descriptor waits in a register of its own to keep the 64-way read out of the credit check path
  assign next_free = !next_ready || (issue && !sending);
  assign descriptor_pull = next_free && (descriptor_count != '0);
  assign descriptor_push = packet_complete && !(next_free && (descriptor_count == '0));

  for (genvar slot = 0; slot < DESCRIPTORS; slot++) begin : g_descriptor
    logic                          slot_gated_clk;
    logic [1:0]                    stored_vc;
    logic [HEADER_LENGTH_BITS-1:0] stored_length;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (descriptor_push && (descriptor_write_pointer == DESCRIPTOR_POINTER_BITS'(slot))),
      .test_enable (test_mode),
      .gated_clk   (slot_gated_clk)
    );

    always_ff @(posedge slot_gated_clk) begin
      stored_vc <= write_vc;
      stored_length <= write_length;
    end

    assign descriptor_vc[slot] = stored_vc;
    assign descriptor_length[slot] = stored_length;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_write_pointer <= '0;
      descriptor_read_pointer <= '0;
      descriptor_count <= '0;
    end else begin
      if (descriptor_push) begin
        descriptor_write_pointer <= descriptor_write_pointer + DESCRIPTOR_POINTER_BITS'(1);
      end
      if (descriptor_pull) begin
        descriptor_read_pointer <= descriptor_read_pointer + DESCRIPTOR_POINTER_BITS'(1);
      end
      descriptor_count <= descriptor_count + DESCRIPTOR_COUNT_BITS'(descriptor_push) - DESCRIPTOR_COUNT_BITS'(descriptor_pull);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_ready <= 1'b0;
      next_vc <= '0;
      next_length <= '0;
    end else if (next_free) begin
      if (descriptor_count != '0) begin
        next_ready <= 1'b1;
        next_vc <= descriptor_vc[descriptor_read_pointer];
        next_length <= descriptor_length[descriptor_read_pointer];
      end else begin
        next_ready <= packet_complete;
        next_vc <= write_vc;
        next_length <= write_length;
      end
    end
  end

  // issue
  assign issue_vc = sending ? send_vc : next_vc;
  assign issue_epoch = sending ? send_epoch : epoch;

  always_comb begin
    if (!sending) begin
      issue_type = FLIT_HEAD;
    end else if (send_left == HEADER_LENGTH_BITS'(1)) begin
      issue_type = FLIT_TAIL;
    end else begin
      issue_type = FLIT_BODY;
    end
  end

  always_comb begin
    for (int queue = 0; queue < VCS_PER_PORT; queue++) begin
      credit_available[queue] = (credits[queue] != '0) || credit_in[queue];
      issue_queue[queue] = (queue == (issue_epoch ? VCS_PER_SET : 0) + int'(issue_vc));
    end
  end

  assign issue = (sending || next_ready) && |(credit_available & issue_queue);

  always_ff @(posedge clk) begin
    if (reset) begin
      sending <= 1'b0;
      send_left <= '0;
      send_vc <= '0;
      send_epoch <= 1'b0;
      read_pointer <= '0;
    end else if (issue) begin
      read_pointer <= read_pointer + POINTER_BITS'(1);
      if (!sending) begin
        sending <= 1'b1;
        send_left <= next_length;
        send_vc <= next_vc;
        send_epoch <= epoch;
      end else begin
        send_left <= send_left - HEADER_LENGTH_BITS'(1);
        if (send_left == HEADER_LENGTH_BITS'(1)) begin
          sending <= 1'b0;
        end
      end
    end
  end

  // credit counters
  always_ff @(posedge clk) begin
    for (int queue = 0; queue < VCS_PER_PORT; queue++) begin
      if (reset) begin
        credits[queue] <= LOCAL_COUNT_BITS'(LOCAL_DEPTH);
      end else begin
        credits[queue] <= credits[queue] - LOCAL_COUNT_BITS'(issue && issue_queue[queue]) + LOCAL_COUNT_BITS'(credit_in[queue]);
      end
    end
  end

  // memory read stage
  always_ff @(posedge clk) begin
    if (reset) begin
      meta_valid <= 1'b0;
      meta_type <= FLIT_HEAD;
      meta_vc <= '0;
      meta_epoch <= 1'b0;
    end else begin
      meta_valid <= issue;
      meta_type <= issue_type;
      meta_vc <= issue_vc;
      meta_epoch <= issue_epoch;
    end
  end

  // link register
  always_ff @(posedge clk) begin
    if (reset) begin
      flit_out_valid <= 1'b0;
      flit_out_type <= FLIT_HEAD;
      flit_out_vc <= '0;
      flit_out_epoch <= 1'b0;
    end else begin
      flit_out_valid <= meta_valid;
      flit_out_type <= meta_type;
      flit_out_vc <= meta_vc;
      flit_out_epoch <= meta_epoch;
    end
  end

  clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (meta_valid),
    .test_enable (test_mode),
    .gated_clk   (flit_gated_clk)
  );

  always_ff @(posedge flit_gated_clk) begin
    flit_out_data <= read_word;
  end

  // set occupancy
  always_comb begin
    for (int queue = 0; queue < VCS_PER_PORT; queue++) begin
      credits_out[queue] = (credits[queue] != LOCAL_COUNT_BITS'(LOCAL_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      set_busy <= '0;
    end else begin
      set_busy[0] <= (sending && !send_epoch) || |credits_out[VCS_PER_SET-1:0];
      set_busy[1] <= (sending && send_epoch) || |credits_out[VCS_PER_PORT-1:VCS_PER_SET];
    end
  end

endmodule
