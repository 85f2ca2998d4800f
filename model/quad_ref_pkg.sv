`timescale 1ns/1ps

package quad_ref_pkg;

  import ikaite_pkg::VCS_PER_SET;

  localparam int VCS = 2 * VCS_PER_SET;
  localparam int LINKS = 8;
  localparam int CORES = 4;
  localparam int ENDPOINTS = LINKS + CORES;
  localparam int ROUTERS = 4;
  localparam int DESTINATIONS = 1024;
  localparam int TABLE_WORDS = 256;

  // endpoints, boundary links then cores
  localparam int LINK_N0 = 0;
  localparam int LINK_N1 = 1;
  localparam int LINK_E0 = 2;
  localparam int LINK_E1 = 3;
  localparam int LINK_S0 = 4;
  localparam int LINK_S1 = 5;
  localparam int LINK_W0 = 6;
  localparam int LINK_W1 = 7;
  localparam int CORE_NW = 8;
  localparam int CORE_NE = 9;
  localparam int CORE_SW = 10;
  localparam int CORE_SE = 11;

  localparam int ROUTER_NW = 0;
  localparam int ROUTER_NE = 1;
  localparam int ROUTER_SW = 2;
  localparam int ROUTER_SE = 3;

  // router ports, also the mask bit order
  localparam int PORT_XO = 0;
  localparam int PORT_YO = 1;
  localparam int PORT_XI = 2;
  localparam int PORT_YI = 3;
  localparam int PORT_LC = 4;
  localparam int NO_PORT = -1;

  // framing
  localparam logic [1:0] TYPE_HEAD = 2'd0;
  localparam logic [1:0] TYPE_BODY = 2'd1;
  localparam logic [1:0] TYPE_TAIL = 2'd2;
  localparam logic [1:0] TYPE_ABORT = 2'd3;

  localparam int PHASE_BIT = 10;
  localparam logic [7:0] UNREACHABLE = 8'hFF;

  // registers
  localparam logic [15:0] REG_CONTROL = 16'h0000;
  localparam logic [15:0] REG_ADVANCE = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_FAULTS = 16'h000C;
  localparam logic [15:0] REG_ABORTS = 16'h0010;
  localparam logic [15:0] REG_DISCARDS = 16'h0014;
  localparam logic [15:0] REG_RESET_STATUS = 16'h0020;
  localparam logic [15:0] REG_ID = 16'h0024;
  localparam logic [15:0] TABLE_BASE = 16'h8000;
  localparam logic [31:0] BLOCK_ID = 32'h1CA1_7E01;

  // route outcomes
  localparam int ROUTE_SINK = 0;
  localparam int ROUTE_DISCARD = 1;
  localparam int ROUTE_WAIT = 2;
  localparam int ROUTE_NO_ENTRY = 3;

  // packet states
  localparam int PACKET_PENDING = 0;
  localparam int PACKET_DELIVERED = 1;
  localparam int PACKET_ABORTED = 2;
  localparam int PACKET_TRUNCATED = 3;
  localparam int PACKET_DISCARDED = 4;
  localparam int PACKET_RECEIVING = 5;
  localparam int PACKET_WITHDRAWN = 6;

  // hop latency at zero load
  localparam int HOP_CYCLES = 5;

  function automatic int queue_depth(int queue);
    case (VCS_PER_SET)
      3: return (queue < 2) ? 22 : 21;
      2: return 32;
      default: return 64;
    endcase
  endfunction

  function automatic string endpoint_name(int endpoint);
    case (endpoint)
      LINK_N0: return "n0";
      LINK_N1: return "n1";
      LINK_E0: return "e0";
      LINK_E1: return "e1";
      LINK_S0: return "s0";
      LINK_S1: return "s1";
      LINK_W0: return "w0";
      LINK_W1: return "w1";
      CORE_NW: return "core nw";
      CORE_NE: return "core ne";
      CORE_SW: return "core sw";
      CORE_SE: return "core se";
      default: return "none";
    endcase
  endfunction

  function automatic string router_name(int router);
    case (router)
      ROUTER_NW: return "nw";
      ROUTER_NE: return "ne";
      ROUTER_SW: return "sw";
      default: return "se";
    endcase
  endfunction

  function automatic bit is_core(int endpoint);
    return endpoint >= LINKS;
  endfunction

  // wiring of the router ports to the quad

  function automatic int router_of(int endpoint);
    case (endpoint)
      LINK_N0, LINK_W0, CORE_NW: return ROUTER_NW;
      LINK_N1, LINK_E0, CORE_NE: return ROUTER_NE;
      LINK_S0, LINK_W1, CORE_SW: return ROUTER_SW;
      default: return ROUTER_SE;
    endcase
  endfunction

  function automatic int port_of(int endpoint);
    case (endpoint)
      LINK_W0, LINK_E0, LINK_W1, LINK_E1: return PORT_XO;
      LINK_N0, LINK_N1, LINK_S0, LINK_S1: return PORT_YO;
      default: return PORT_LC;
    endcase
  endfunction

  function automatic int endpoint_at(int router, int port);
    case (port)
      PORT_XO: begin
        case (router)
          ROUTER_NW: return LINK_W0;
          ROUTER_NE: return LINK_E0;
          ROUTER_SW: return LINK_W1;
          default: return LINK_E1;
        endcase
      end
      PORT_YO: begin
        case (router)
          ROUTER_NW: return LINK_N0;
          ROUTER_NE: return LINK_N1;
          ROUTER_SW: return LINK_S0;
          default: return LINK_S1;
        endcase
      end
      PORT_LC: return LINKS + router;
      default: return -1;
    endcase
  endfunction

  // xi joins nw-ne and sw-se, yi joins nw-sw and ne-se
  function automatic int neighbour_of(int router, int port);
    if (port == PORT_XI) begin
      case (router)
        ROUTER_NW: return ROUTER_NE;
        ROUTER_NE: return ROUTER_NW;
        ROUTER_SW: return ROUTER_SE;
        default: return ROUTER_SW;
      endcase
    end
    case (router)
      ROUTER_NW: return ROUTER_SW;
      ROUTER_NE: return ROUTER_SE;
      ROUTER_SW: return ROUTER_NW;
      default: return ROUTER_NE;
    endcase
  endfunction

  function automatic int fault_bit(int router, int port);
    case (port)
      PORT_XO, PORT_YO: return endpoint_at(router, port);
      PORT_XI: return (router == ROUTER_NW || router == ROUTER_NE) ? 8 : 10;
      PORT_YI: return (router == ROUTER_NE || router == ROUTER_SE) ? 9 : 11;
      default: return -1;
    endcase
  endfunction

  function automatic logic [3:0] dead_ports(int router, logic [11:0] faults);
    logic [3:0] dead;
    for (int port = 0; port < 4; port++) begin
      dead[port] = faults[fault_bit(router, port)];
    end
    return dead;
  endfunction

  function automatic int first_port(logic [3:0] ports);
    for (int port = 0; port < 4; port++) begin
      if (ports[port]) begin
        return port;
      end
    end
    return NO_PORT;
  endfunction

  function automatic logic [15:0] table_address(int router, int epoch, int word);
    return TABLE_BASE | 16'(router << 11) | 16'(epoch << 10) | 16'(word << 2);
  endfunction

  // packet contents

  function automatic logic [127:0] header_word(int id, int source, int destination, int length, bit phase);
    logic [127:0] header;
    header[127:96] = id;
    header[95:64] = id ^ 32'h5EED_1CA1;
    header[63:48] = 16'(source);
    header[47:17] = 31'(id * 7 + 3);
    header[16:11] = 6'(length);
    header[10] = phase;
    header[9:0] = 10'(destination);
    return header;
  endfunction

  // The top bit keeps every payload word non-zero, so that padding is always seen.
  function automatic logic [127:0] payload_word(int id, int index);
    logic [127:0] word;
    word[127:96] = id;
    word[95:64] = 32'(index);
    word[63:32] = 32'(id) * 32'd2654435761 + 32'(index) * 32'd40503;
    word[31:0] = 32'h8000_0000 | 32'(index << 8) | 32'h0000_00A5;
    return word;
  endfunction

  function automatic bit header_intact(logic [127:0] header);
    return header[95:64] == (header[127:96] ^ 32'h5EED_1CA1);
  endfunction

  // pseudo-random numbers, the same in every simulator

  class random_source;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
      if (state == 0) begin
        state = 64'd1;
      end
    endfunction

    function int next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return int'(state[62:32]);
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return next() % limit;
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // result of routing one head

  class route_result;
    int kind;
    int sink;
    bit phase;
    bit epoch;
    bit promoted;
    int promoted_router;
    int routers;
    int hop_router [$];
    int hop_in [$];
    int hop_out [$];
    string reason;

    function new();
      kind = ROUTE_WAIT;
      sink = -1;
      phase = 1'b0;
      epoch = 1'b0;
      promoted = 1'b0;
      promoted_router = -1;
      routers = 0;
      reason = "";
    endfunction
  endclass

  // route tables

  class route_tables;
    logic [7:0] entry [2][ROUTERS][DESTINATIONS];
    bit written [2][ROUTERS][DESTINATIONS];

    function new();
      clear_all();
    endfunction

    function void clear_all();
      for (int epoch = 0; epoch < 2; epoch++) begin
        clear(epoch);
      end
    endfunction

    function void clear(int epoch);
      for (int router = 0; router < ROUTERS; router++) begin
        for (int destination = 0; destination < DESTINATIONS; destination++) begin
          entry[epoch][router][destination] = UNREACHABLE;
          written[epoch][router][destination] = 1'b0;
        end
      end
    endfunction

    function void set(int epoch, int router, int destination, logic [3:0] up, logic [3:0] down);
      entry[epoch][router][destination] = {down, up};
      written[epoch][router][destination] = 1'b1;
    endfunction

    function void set_unreachable(int epoch, int destination);
      for (int router = 0; router < ROUTERS; router++) begin
        entry[epoch][router][destination] = UNREACHABLE;
        written[epoch][router][destination] = 1'b1;
      end
    endfunction

    function logic [31:0] word(int epoch, int router, int index);
      logic [31:0] value;
      for (int slot = 0; slot < 4; slot++) begin
        value[slot*8 +: 8] = entry[epoch][router][index*4 + slot];
      end
      return value;
    endfunction

    function bit word_used(int epoch, int router, int index);
      for (int slot = 0; slot < 4; slot++) begin
        if (written[epoch][router][index*4 + slot]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // route of one head through the quad
    function route_result route(int source, int destination, bit epoch, bit phase, logic [11:0] faults, bit current_epoch, bit draining);
      route_result result;
      int router;
      int in_port;
      bit packet_epoch;
      bit packet_phase;
      result = new();
      router = router_of(source);
      in_port = port_of(source);
      packet_epoch = epoch;
      packet_phase = phase;

      for (int hop = 0; hop < 12; hop++) begin
        logic [7:0] value;
        logic [3:0] up;
        logic [3:0] down;
        logic [3:0] live;
        int out_port;
        bit tried_promotion;
        tried_promotion = 1'b0;
        result.routers = hop + 1;
        result.hop_router.push_back(router);
        result.hop_in.push_back(in_port);

        forever begin
          if (!written[packet_epoch][router][destination]) begin
            result.kind = ROUTE_NO_ENTRY;
            result.reason = $sformatf("destination %0d has no entry in T%0d of router %s", destination, packet_epoch, router_name(router));
            return result;
          end
          value = entry[packet_epoch][router][destination];
          if (value == UNREACHABLE) begin
            result.kind = ROUTE_DISCARD;
            result.reason = "unreachable entry";
            result.epoch = packet_epoch;
            return result;
          end
          up = value[3:0];
          down = value[7:4];
          if (up == 4'b0000 && down == 4'b0000) begin
            out_port = PORT_LC;
            break;
          end
          live = ~dead_ports(router, faults);
          out_port = first_port(down & live);
          if (out_port != NO_PORT) begin
            packet_phase = 1'b1;
            break;
          end
          if (!packet_phase) begin
            out_port = first_port(up & live);
            if (out_port != NO_PORT) begin
              break;
            end
          end
          if (draining && packet_epoch != current_epoch && !tried_promotion) begin
            tried_promotion = 1'b1;
            packet_epoch = current_epoch;
            packet_phase = 1'b0;
            result.promoted = 1'b1;
            result.promoted_router = router;
            continue;
          end
          result.epoch = packet_epoch;
          if (draining) begin
            result.kind = ROUTE_DISCARD;
            result.reason = "no live port while draining";
          end else begin
            result.kind = ROUTE_WAIT;
            result.reason = "no live port";
          end
          return result;
        end

        result.hop_out.push_back(out_port);
        if (out_port == PORT_LC || out_port == PORT_XO || out_port == PORT_YO) begin
          result.kind = ROUTE_SINK;
          result.sink = endpoint_at(router, out_port);
          result.phase = packet_phase;
          result.epoch = packet_epoch;
          return result;
        end
        in_port = out_port;
        router = neighbour_of(router, out_port);
      end
      result.kind = ROUTE_WAIT;
      result.reason = "route loops";
      return result;
    endfunction

    // Shortest live paths toward the sink, every inner port of one in the mask. With
    // down_early the inner ports sit in the down mask too, so a head turns down at once.
    // Routers with no path, or all when the sink's own link is dead, get 0xFF.
    function void route_to_sink(int epoch, int destination, int sink, bit down_early, logic [11:0] avoid);
      int sink_router;
      int sink_port;
      int distance [ROUTERS];
      sink_router = router_of(sink);
      sink_port = port_of(sink);
      if (sink_port != PORT_LC && avoid[fault_bit(sink_router, sink_port)]) begin
        set_unreachable(epoch, destination);
        return;
      end
      for (int router = 0; router < ROUTERS; router++) begin
        distance[router] = (router == sink_router) ? 0 : 99;
      end
      for (int round = 0; round < ROUTERS; round++) begin
        for (int router = 0; router < ROUTERS; router++) begin
          for (int port = PORT_XI; port <= PORT_YI; port++) begin
            int next;
            next = neighbour_of(router, port);
            if (!avoid[fault_bit(router, port)] && distance[next] + 1 < distance[router]) begin
              distance[router] = distance[next] + 1;
            end
          end
        end
      end
      for (int router = 0; router < ROUTERS; router++) begin
        logic [3:0] ports;
        ports = 4'b0000;
        if (router == sink_router) begin
          if (sink_port == PORT_LC) begin
            set(epoch, router, destination, 4'b0000, 4'b0000);
          end else begin
            set(epoch, router, destination, 4'b0000, 4'(1 << sink_port));
          end
          continue;
        end
        if (distance[router] >= 99) begin
          entry[epoch][router][destination] = UNREACHABLE;
          written[epoch][router][destination] = 1'b1;
          continue;
        end
        for (int port = PORT_XI; port <= PORT_YI; port++) begin
          if (!avoid[fault_bit(router, port)] && distance[neighbour_of(router, port)] == distance[router] - 1) begin
            ports[port] = 1'b1;
          end
        end
        set(epoch, router, destination, ports, down_early ? ports : 4'b0000);
      end
    endfunction
  endclass

  // route leaves over the faulted link
  function automatic bit route_uses(route_result result, int link_bit);
    if (result == null) begin
      return 1'b0;
    end
    foreach (result.hop_out[index]) begin
      if (result.hop_out[index] != PORT_LC && fault_bit(result.hop_router[index], result.hop_out[index]) == link_bit) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The shared lookup serves one head a cycle, a head from the local port first, then the oldest,
  // and heads of one age in port order xo yo xi yi lc. Returns the cycles that head which waits.
  function automatic int lookup_wait(int arrival [$], int port [$], int which);
    int served [$];
    int cycle;
    for (int index = 0; index < arrival.size(); index++) begin
      served.push_back(0);
    end
    cycle = -1000000;
    for (int round = 0; round < arrival.size(); round++) begin
      int earliest;
      int next;
      earliest = -1;
      for (int index = 0; index < arrival.size(); index++) begin
        if (served[index] == 0 && (earliest < 0 || arrival[index] < arrival[earliest])) begin
          earliest = index;
        end
      end
      cycle = (arrival[earliest] > cycle) ? arrival[earliest] : cycle;
      next = -1;
      for (int index = 0; index < arrival.size(); index++) begin
        if (served[index] != 0 || arrival[index] > cycle) begin
          continue;
        end
        if (next < 0) begin
          next = index;
        end else if ((port[index] == PORT_LC) != (port[next] == PORT_LC)) begin
          if (port[index] == PORT_LC) begin
            next = index;
          end
        end else if (arrival[index] < arrival[next] || (arrival[index] == arrival[next] && port[index] < port[next])) begin
          next = index;
        end
      end
      served[next] = 1;
      if (next == which) begin
        return cycle - arrival[next];
      end
      cycle++;
    end
    return 0;
  endfunction

  // expected packets and what became of them

  class packet_record;
    int id;
    int source;
    int destination;
    int length;
    int header_length;
    bit phase_in;
    bit epoch_in;
    int vc;
    int state;
    longint not_before;

    // expectation
    bit exact;
    int routers;
    bit epoch_open;
    route_result route;
    int sink;
    bit sink_phase;
    bit sink_epoch;
    int allowed_sinks [$];
    bit may_abort;
    bit may_discard;
    bit order_free;

    // observation
    int seen_sink;
    int words_seen;
    bit aborted;
    longint injected_cycle;
    longint head_in_cycle;
    longint head_out_cycle;
    longint done_cycle;

    function new(int id, int source, int destination, int length, bit phase, bit epoch);
      this.id = id;
      this.source = source;
      this.destination = destination;
      this.length = length;
      header_length = length;
      phase_in = phase;
      epoch_in = epoch;
      vc = destination % VCS_PER_SET;
      state = PACKET_PENDING;
      not_before = 0;
      exact = 1'b1;
      routers = 0;
      epoch_open = 1'b0;
      sink = -1;
      sink_phase = 1'b0;
      sink_epoch = 1'b0;
      may_abort = 1'b0;
      may_discard = 1'b0;
      order_free = 1'b0;
      seen_sink = -1;
      words_seen = 0;
      aborted = 1'b0;
      injected_cycle = -1;
      head_in_cycle = -1;
      head_out_cycle = -1;
      done_cycle = -1;
    endfunction

    function logic [127:0] word(int index);
      if (index == 0) begin
        return header_word(id, source, destination, header_length, phase_in);
      end
      return payload_word(id, index);
    endfunction

    function bit finished();
      return state != PACKET_PENDING && state != PACKET_RECEIVING;
    endfunction

    function bit sink_allowed(int endpoint);
      if (exact) begin
        return endpoint == sink;
      end
      foreach (allowed_sinks[index]) begin
        if (allowed_sinks[index] == endpoint) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function string describe();
      return $sformatf("packet %0d (%s to destination %0d, %0d flits)", id, endpoint_name(source), destination, length + 1);
    endfunction
  endclass

  // A queue inside a class, because elements of arrays of queues are mishandled by some
  // simulators when the index is a variable.
  class id_list;
    int items [$];

    function void push(int id);
      items.push_back(id);
    endfunction
  endclass

  class scoreboard;
    packet_record packets [int];
    id_list flow [int];
    int order [$];
    int first_open;
    int next_id;
    string errors [$];
    int aborted_at_cores;
    int aborted_at_links;
    int delivered;
    int vanished;

    function new();
      next_id = 1;
      first_open = 0;
      aborted_at_cores = 0;
      aborted_at_links = 0;
      delivered = 0;
      vanished = 0;
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    function packet_record create(int source, int destination, int length, bit phase, bit epoch);
      packet_record record;
      record = new(next_id, source, destination, length, phase, epoch);
      next_id++;
      packets[record.id] = record;
      if (!flow.exists(source * DESTINATIONS + destination)) begin
        flow[source * DESTINATIONS + destination] = new();
      end
      flow[source * DESTINATIONS + destination].push(record.id);
      order.push_back(record.id);
      return record;
    endfunction

    function void expect_route(packet_record record, route_result result);
      if (result.kind == ROUTE_SINK) begin
        record.exact = 1'b1;
        record.sink = result.sink;
        record.sink_phase = result.phase;
        record.sink_epoch = result.epoch;
        record.routers = result.routers;
        record.route = result;
        record.may_discard = 1'b0;
      end else if (result.kind == ROUTE_DISCARD) begin
        record.exact = 1'b1;
        record.sink = -1;
        record.route = result;
        record.may_discard = 1'b1;
      end else begin
        error($sformatf("%s has no route: %s", record.describe(), result.reason));
      end
    endfunction

    // outcome and order left open by a fault or an epoch change
    function void loosen(packet_record record, int sinks [$], bit may_discard);
      if (record.finished()) begin
        return;
      end
      if (record.exact) begin
        record.exact = 1'b0;
        record.allowed_sinks.delete();
        if (record.sink >= 0) begin
          record.allowed_sinks.push_back(record.sink);
        end
      end
      foreach (sinks[index]) begin
        record.allowed_sinks.push_back(sinks[index]);
      end
      record.may_abort = 1'b1;
      record.may_discard = record.may_discard | may_discard;
      record.order_free = 1'b1;
    endfunction

    function packet_record lookup(logic [127:0] header, int sink, string where);
      int id;
      if (!header_intact(header)) begin
        error($sformatf("%s: head with a garbled header %032h", where, header));
        return null;
      end
      id = header[127:96];
      if (!packets.exists(id)) begin
        error($sformatf("%s: head of unknown packet %0d", where, id));
        return null;
      end
      return packets[id];
    endfunction

    // first flit or word of a packet at a sink
    function packet_record begin_packet(logic [127:0] header, int sink, bit epoch_tag, bit epoch_valid, longint cycle);
      packet_record record;
      logic [127:0] expected;
      string where;
      where = endpoint_name(sink);
      record = lookup(header, sink, where);
      if (record == null) begin
        return null;
      end
      if (record.state != PACKET_PENDING) begin
        error($sformatf("%s: %s arrives a second time", where, record.describe()));
        return null;
      end
      if (record.exact && record.sink < 0) begin
        error($sformatf("%s: %s should have been discarded", where, record.describe()));
        return null;
      end
      if (!record.sink_allowed(sink)) begin
        error($sformatf("%s: %s expected at %s", where, record.describe(), endpoint_name(record.sink)));
        return null;
      end
      expected = record.word(0);
      expected[PHASE_BIT] = header[PHASE_BIT];
      if (header !== expected) begin
        error($sformatf("%s: %s header %032h, expected %032h", where, record.describe(), header, expected));
        return null;
      end
      if (record.exact && !record.epoch_open && header[PHASE_BIT] !== record.sink_phase) begin
        error($sformatf("%s: %s phase bit %0d, expected %0d", where, record.describe(), header[PHASE_BIT], record.sink_phase));
        return null;
      end
      if (epoch_valid && record.exact && !record.epoch_open && epoch_tag !== record.sink_epoch) begin
        error($sformatf("%s: %s epoch %0d, expected %0d", where, record.describe(), epoch_tag, record.sink_epoch));
        return null;
      end
      check_order(record, where);
      record.state = PACKET_RECEIVING;
      record.seen_sink = sink;
      record.words_seen = 1;
      record.head_out_cycle = cycle;
      return record;
    endfunction

    function void check_order(packet_record record, string where);
      id_list ids;
      ids = flow[record.source * DESTINATIONS + record.destination];
      foreach (ids.items[index]) begin
        packet_record earlier;
        earlier = packets[ids.items[index]];
        if (earlier.id == record.id) begin
          break;
        end
        if (earlier.state == PACKET_PENDING && earlier.injected_cycle >= 0 && !earlier.order_free && !record.order_free) begin
          error($sformatf("%s: %s overtakes packet %0d of the same flow", where, record.describe(), earlier.id));
          return;
        end
      end
    endfunction

    // payload word at a sink, where zero words are padding after an abort
    function void packet_word(packet_record record, logic [127:0] data, bit padding_allowed, string where);
      logic [127:0] expected;
      int index;
      index = record.words_seen;
      if (index > record.length) begin
        error($sformatf("%s: %s has more than %0d flits", where, record.describe(), record.length + 1));
        return;
      end
      expected = record.word(index);
      if (data === 128'd0 && padding_allowed) begin
        if (!record.aborted) begin
          if (!record.may_abort) begin
            error($sformatf("%s: %s padded from word %0d, but nothing could abort it", where, record.describe(), index));
          end
          record.aborted = 1'b1;
        end
      end else if (record.aborted) begin
        error($sformatf("%s: %s word %0d is %032h after padding began", where, record.describe(), index, data));
      end else if (data !== expected) begin
        error($sformatf("%s: %s word %0d is %032h, expected %032h", where, record.describe(), index, data, expected));
      end
      record.words_seen++;
    endfunction

    function void end_packet(packet_record record, longint cycle);
      record.done_cycle = cycle;
      if (record.aborted) begin
        record.state = PACKET_ABORTED;
        if (is_core(record.seen_sink)) begin
          aborted_at_cores++;
        end else begin
          aborted_at_links++;
        end
      end else begin
        record.state = PACKET_DELIVERED;
        delivered++;
      end
    endfunction

    // an abort flit on a boundary link in place of the tail
    function void abort_at_link(packet_record record, string where, longint cycle);
      if (!record.may_abort) begin
        error($sformatf("%s: %s ends with an abort flit, but nothing could abort it", where, record.describe()));
      end
      record.aborted = 1'b1;
      end_packet(record, cycle);
    endfunction

    // a head seen on a boundary link that died before the rest followed
    function void truncate(packet_record record, longint cycle);
      record.state = PACKET_TRUNCATED;
      record.done_cycle = cycle;
    endfunction

    // head carried by a dying boundary link, which the neighbour drops
    function void lose_head(logic [127:0] header, int sink, longint cycle);
      packet_record record;
      record = lookup(header, sink, endpoint_name(sink));
      if (record == null) begin
        return;
      end
      if (!record.may_abort) begin
        error($sformatf("%s: %s sent as its link died, but its route did not use the link", endpoint_name(sink), record.describe()));
      end
      truncate(record, cycle);
    endfunction

    // a packet that its sender gave up before its head left
    function void withdraw(packet_record record);
      record.state = PACKET_WITHDRAWN;
      if (record.injected_cycle < 0) begin
        record.injected_cycle = 0;
      end
    endfunction

    // packets that should be in flight still
    function int outstanding();
      int count;
      count = 0;
      while (first_open < order.size() && packets[order[first_open]].finished()) begin
        first_open++;
      end
      for (int index = first_open; index < order.size(); index++) begin
        packet_record record;
        record = packets[order[index]];
        if (record.injected_cycle >= 0 && !record.finished() && !(record.exact && record.sink < 0)) begin
          count++;
        end
      end
      return count;
    endfunction

    // Every injected packet is accounted for at the end of a phase. Returns the number
    // that vanished, which DISCARDS must equal.
    function int settle(longint cycle);
      int count;
      count = 0;
      foreach (packets[id]) begin
        packet_record record;
        record = packets[id];
        if (record.injected_cycle < 0 || record.finished()) begin
          continue;
        end
        if (record.state == PACKET_RECEIVING) begin
          error($sformatf("%s is incomplete at %s at the end of the phase", record.describe(), endpoint_name(record.seen_sink)));
          continue;
        end
        if (record.may_discard) begin
          record.state = PACKET_DISCARDED;
          record.done_cycle = cycle;
          count++;
        end else begin
          error($sformatf("%s was never delivered (expected at %s)", record.describe(), endpoint_name(record.sink)));
        end
      end
      vanished += count;
      return count;
    endfunction
  endclass

  // register map and refusals

  class register_model;
    bit epoch;
    bit draining;
    bit route_enable;
    bit core_in_reset;
    logic [11:0] faults;
    bit reset_seen;

    function new();
      epoch = 1'b0;
      draining = 1'b0;
      route_enable = 1'b0;
      core_in_reset = 1'b1;
      faults = 12'd0;
      reset_seen = 1'b1;
    endfunction

    function void core_reset();
      epoch = 1'b0;
      draining = 1'b0;
      route_enable = 1'b0;
      faults = 12'd0;
      reset_seen = 1'b1;
    endfunction

    function bit is_table(logic [15:0] address);
      return address[15:13] == 3'b100;
    endfunction

    function bit is_mapped(logic [15:0] address);
      logic [15:0] offset;
      offset = {address[15:2], 2'b00};
      if (is_table(address)) begin
        return 1'b1;
      end
      case (offset)
        REG_CONTROL, REG_ADVANCE, REG_STATUS, REG_FAULTS, REG_ABORTS, REG_DISCARDS, REG_RESET_STATUS, REG_ID: return 1'b1;
        default: return 1'b0;
      endcase
    endfunction

    function bit needs_core(logic [15:0] address);
      logic [15:0] offset;
      offset = {address[15:2], 2'b00};
      return !(offset == REG_RESET_STATUS || offset == REG_ID);
    endfunction

    function bit read_only(logic [15:0] address);
      logic [15:0] offset;
      offset = {address[15:2], 2'b00};
      case (offset)
        REG_STATUS, REG_FAULTS, REG_ABORTS, REG_DISCARDS, REG_ID: return 1'b1;
        default: return 1'b0;
      endcase
    endfunction

    // PSLVERR expected for an access, with the old set's occupancy at the time
    function bit refused(bit write, logic [15:0] address, logic [31:0] data, bit old_set_occupied, output string reason);
      logic [15:0] offset;
      offset = {address[15:2], 2'b00};
      reason = "";
      if (!is_mapped(address)) begin
        reason = "unmapped address";
        return 1'b1;
      end
      if (write && read_only(address)) begin
        reason = "write to a read-only register";
        return 1'b1;
      end
      if (needs_core(address) && core_in_reset) begin
        reason = "core domain in reset";
        return 1'b1;
      end
      if (is_table(address)) begin
        if (draining) begin
          reason = "table access while draining";
          return 1'b1;
        end
        if (route_enable && address[10] == epoch) begin
          reason = "access to T[E] with route_enable set";
          return 1'b1;
        end
        return 1'b0;
      end
      if (write && offset == REG_ADVANCE && draining) begin
        reason = "advance while draining";
        return 1'b1;
      end
      if (write && offset == REG_CONTROL && !data[1] && draining && old_set_occupied) begin
        reason = "clear of draining with the old set occupied";
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // effect of an accepted write
    function void apply_write(logic [15:0] address, logic [31:0] data);
      logic [15:0] offset;
      offset = {address[15:2], 2'b00};
      case (offset)
        REG_CONTROL: begin
          if (data[0]) begin
            route_enable = 1'b1;
          end
          if (!data[1]) begin
            draining = 1'b0;
          end
        end
        REG_ADVANCE: begin
          if (data[0]) begin
            epoch = !epoch;
            draining = 1'b1;
          end
        end
        REG_RESET_STATUS: begin
          if (data[0]) begin
            reset_seen = 1'b0;
          end
        end
        default: ;
      endcase
    endfunction

    // expected read value and the mask of the fields the model knows
    function void expected_read(logic [15:0] address, output logic [31:0] value, output logic [31:0] mask);
      logic [15:0] offset;
      offset = {address[15:2], 2'b00};
      value = 32'd0;
      mask = 32'hFFFF_FFFF;
      case (offset)
        REG_CONTROL: value = {30'd0, draining, route_enable};
        REG_ADVANCE: value = 32'd0;
        REG_STATUS: begin
          value = {22'd0, 2'b00, 4'd0, 1'b0, route_enable, draining, epoch};
          mask = 32'hFFFF_FCF7;
        end
        REG_FAULTS: value = {20'd0, faults};
        REG_ABORTS: mask = 32'hFFFF_0000;
        REG_DISCARDS: mask = 32'hFFFF_0000;
        REG_RESET_STATUS: begin
          value = {30'd0, core_in_reset, reset_seen};
        end
        REG_ID: value = BLOCK_ID;
        default: mask = 32'd0;
      endcase
    endfunction
  endclass

endpackage
