package ikaite_pkg;

  // sizing
  localparam int VCS_PER_SET = 3;
  localparam int VCS_PER_PORT = 2 * VCS_PER_SET;
  localparam int MESH_PORTS = 4;
  localparam int ROUTER_PORTS = 5;

  // port numbers, also the bit order of masks and port_dead
  localparam int PORT_XO = 0;
  localparam int PORT_YO = 1;
  localparam int PORT_XI = 2;
  localparam int PORT_YI = 3;
  localparam int PORT_LC = 4;

  // flit framing
  localparam logic [1:0] FLIT_HEAD = 2'd0;
  localparam logic [1:0] FLIT_BODY = 2'd1;
  localparam logic [1:0] FLIT_TAIL = 2'd2;
  localparam logic [1:0] FLIT_ABORT = 2'd3;

  // header word
  localparam int HEADER_DEST_LSB = 0;
  localparam int HEADER_DEST_BITS = 10;
  localparam int HEADER_PHASE_BIT = 10;
  localparam int HEADER_LENGTH_LSB = 11;
  localparam int HEADER_LENGTH_BITS = 6;

  // queue sizes
  localparam int MESH_QUEUE_ENTRIES = 128;
  localparam int LOCAL_DEPTH = 6;
  localparam int EJECT_DEPTH = 8;
  localparam int INJECT_ENTRIES = 128;

  // route table entry
  localparam logic [7:0] ENTRY_UNREACHABLE = 8'hFF;

  // scan chains
  localparam int ROUTER_CHAINS = 8;
  localparam int TOP_CLK_CHAINS = 4;
  localparam int PCLK_CHAINS = 1;
  localparam int QUAD_CHAINS = 4 * ROUTER_CHAINS + TOP_CLK_CHAINS + PCLK_CHAINS;

  // mesh queue depths; the remainder of 128 goes to the lowest queues
  function automatic int queue_depth(int queue);
    int base_depth;
    int spare;
    base_depth = MESH_QUEUE_ENTRIES / VCS_PER_PORT;
    spare = MESH_QUEUE_ENTRIES - base_depth * VCS_PER_PORT;
    return (queue < spare) ? base_depth + 1 : base_depth;
  endfunction

  function automatic int queue_base(int queue);
    int base;
    base = 0;
    for (int index = 0; index < queue; index++) begin
      base += queue_depth(index);
    end
    return base;
  endfunction

  // heads of a mesh vc that wait behind its route slot
  function automatic int dest_fifo_depth(int queue);
    return (queue_depth(queue) + 1) / 2 - 1;
  endfunction

  // counter and pointer widths, from queue 0, the deepest
  localparam int QUEUE_COUNT_BITS = $clog2(queue_depth(0) + 1);
  localparam int DEST_POINTER_BITS = $clog2(dest_fifo_depth(0));
  localparam int DEST_COUNT_BITS = DEST_POINTER_BITS + 1;
  localparam int LOCAL_COUNT_BITS = $clog2(LOCAL_DEPTH + 1);
  localparam int EJECT_COUNT_BITS = $clog2(EJECT_DEPTH + 1);

endpackage
