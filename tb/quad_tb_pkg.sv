`timescale 1ns/1ps

package quad_tb_pkg;

  import ikaite_pkg::VCS_PER_SET;
  import quad_ref_pkg::*;

  typedef struct packed {
    logic         valid;
    logic [1:0]   kind;
    logic [1:0]   vc;
    logic         epoch;
    logic [127:0] data;
  } flit_t;

  localparam flit_t IDLE_FLIT = '{valid: 1'b0, kind: 2'd0, vc: 2'd0, epoch: 1'b0, data: 128'd0};

  typedef struct packed {
    logic         inj_valid;
    logic [127:0] inj_data;
    logic         ej_ready;
  } core_drive_t;

  localparam int STREAM_OFF = 0;
  localparam int STREAM_FIXED = 1;
  localparam int STREAM_RANDOM = 2;

  // spare destinations between variants 0 and 1
  localparam int UNREACHABLE_DESTINATION = 14;
  localparam int UTURN_DESTINATION = 15;

  // VC index 2 at nw, one to w0 and one to s0 or, once yi is dead, to n1 through xi
  localparam int CUT_DESTINATION = 20;
  localparam int HOLD_DESTINATION = 23;

  // above 512, so that the top destination bit reaches the lookup
  localparam int HIGH_DESTINATION = 531;

  // link_fault to port_dead, from the driving edge
  localparam int FAULT_REACTION = 5;

  function automatic int destination_of(int sink, int variant);
    return sink + 16 * variant;
  endfunction

  // A queue inside a class, because elements of arrays of queues are mishandled by some
  // simulators when the index is a variable.
  class record_queue;
    packet_record items [$];

    function void push(packet_record record);
      items.push_back(record);
    endfunction

    function packet_record pop();
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction

    function packet_record front();
      return items[0];
    endfunction
  endclass

  // boundary link sender

  class link_sender;
    int link;
    scoreboard board;
    random_source random;
    int credits [VCS];
    record_queue waiting [VCS];
    packet_record current [VCS];
    int index [VCS];
    int rate;
    bit stopped;
    longint stop_cycle;
    int pause_at;
    int next_vc;
    int sent [VCS];
    longint last_tail_cycle;

    function new(int link, scoreboard board, random_source random);
      this.link = link;
      this.board = board;
      this.random = random;
      rate = 100;
      reset();
    endfunction

    function void reset();
      for (int vc_queue = 0; vc_queue < VCS; vc_queue++) begin
        credits[vc_queue] = queue_depth(vc_queue);
        waiting[vc_queue] = new();
        current[vc_queue] = null;
        index[vc_queue] = 0;
        sent[vc_queue] = 0;
      end
      stopped = 1'b0;
      stop_cycle = -1;
      pause_at = -1;
      next_vc = 0;
      last_tail_cycle = -1;
    endfunction

    function void send(packet_record record);
      int vc_queue;
      vc_queue = record.epoch_in * VCS_PER_SET + record.vc;
      waiting[vc_queue].push(record);
    endfunction

    function int pending();
      int count;
      count = 0;
      for (int vc_queue = 0; vc_queue < VCS; vc_queue++) begin
        count += waiting[vc_queue].size();
        if (current[vc_queue] != null) begin
          count++;
        end
      end
      return count;
    endfunction

    function void take_credits(logic [VCS-1:0] bits);
      for (int vc_queue = 0; vc_queue < VCS; vc_queue++) begin
        if (bits[vc_queue] === 1'b1) begin
          credits[vc_queue]++;
          if (credits[vc_queue] > queue_depth(vc_queue)) begin
            board.error($sformatf("%s: credit returned beyond the depth of VC %0d", endpoint_name(link), vc_queue));
          end
        end else if (bits[vc_queue] !== 1'b0) begin
          board.error($sformatf("%s: credit_out bit %0d is unknown", endpoint_name(link), vc_queue));
        end
      end
    endfunction

    // The quad closes a packet cut in the middle with an abort.
    function void kill();
      for (int vc_queue = 0; vc_queue < VCS; vc_queue++) begin
        record_queue abandoned;
        abandoned = waiting[vc_queue];
        foreach (abandoned.items[position]) begin
          board.withdraw(abandoned.items[position]);
        end
        waiting[vc_queue] = new();
        if (current[vc_queue] != null) begin
          current[vc_queue].may_abort = 1'b1;
          current[vc_queue].order_free = 1'b1;
          current[vc_queue] = null;
        end
      end
      stopped = 1'b1;
    endfunction

    function bit ready_to_send(int vc_queue, longint cycle);
      if (current[vc_queue] != null) begin
        return index[vc_queue] != pause_at;
      end
      if (waiting[vc_queue].size() == 0) begin
        return 1'b0;
      end
      return waiting[vc_queue].front().not_before <= cycle;
    endfunction

    function flit_t step(longint cycle);
      flit_t flit;
      int vc_queue;
      flit = IDLE_FLIT;
      if (!stopped && stop_cycle >= 0 && cycle >= stop_cycle) begin
        kill();
      end
      if (stopped || !random.chance(rate)) begin
        return flit;
      end
      vc_queue = -1;
      for (int offset = 0; offset < VCS; offset++) begin
        int candidate;
        candidate = (next_vc + offset) % VCS;
        if (credits[candidate] > 0 && ready_to_send(candidate, cycle)) begin
          vc_queue = candidate;
          break;
        end
      end
      if (vc_queue < 0) begin
        return flit;
      end
      next_vc = (vc_queue + 1) % VCS;
      if (current[vc_queue] == null) begin
        current[vc_queue] = waiting[vc_queue].pop();
        index[vc_queue] = 0;
      end
      flit.valid = 1'b1;
      flit.vc = 2'(current[vc_queue].vc);
      flit.epoch = current[vc_queue].epoch_in;
      flit.data = current[vc_queue].word(index[vc_queue]);
      if (index[vc_queue] == 0) begin
        flit.kind = TYPE_HEAD;
        current[vc_queue].injected_cycle = cycle;
        current[vc_queue].head_in_cycle = cycle;
      end else if (index[vc_queue] == current[vc_queue].length) begin
        flit.kind = TYPE_TAIL;
        last_tail_cycle = cycle;
      end else begin
        flit.kind = TYPE_BODY;
      end
      credits[vc_queue]--;
      sent[vc_queue]++;
      index[vc_queue]++;
      if (index[vc_queue] > current[vc_queue].length) begin
        current[vc_queue] = null;
      end
      return flit;
    endfunction
  endclass

  // boundary link receiver

  class link_receiver;
    int link;
    scoreboard board;
    random_source random;
    int occupancy [VCS];
    packet_record open [VCS];
    int held [$];
    logic [VCS-1:0] credit_bits;
    int rate;
    bit hold;
    bit dead;
    longint lost_until;
    longint credits_until;
    int received [VCS];
    longint window_flits;

    function new(int link, scoreboard board, random_source random);
      this.link = link;
      this.board = board;
      this.random = random;
      rate = 100;
      hold = 1'b0;
      reset();
    endfunction

    function void reset();
      for (int vc_queue = 0; vc_queue < VCS; vc_queue++) begin
        occupancy[vc_queue] = 0;
        open[vc_queue] = null;
        received[vc_queue] = 0;
      end
      held.delete();
      credit_bits = '0;
      dead = 1'b0;
      lost_until = 0;
      credits_until = 0;
      window_flits = 0;
    endfunction

    // Flits that the quad sends before it sees the fault are dropped here.
    function void kill(longint cycle, longint last_lost, longint last_credit = 0);
      for (int vc_queue = 0; vc_queue < VCS; vc_queue++) begin
        if (open[vc_queue] != null) begin
          if (!open[vc_queue].may_abort) begin
            board.error($sformatf("%s: %s cut by the fault, but it was not expected to be in flight", endpoint_name(link), open[vc_queue].describe()));
          end
          board.truncate(open[vc_queue], cycle);
          open[vc_queue] = null;
        end
      end
      dead = 1'b1;
      lost_until = last_lost;
      credits_until = last_credit;
    endfunction

    function void accept(flit_t flit, longint cycle);
      int vc_queue;
      string where;
      packet_record record;
      if (flit.valid === 1'b0) begin
        return;
      end
      where = endpoint_name(link);
      if (flit.valid !== 1'b1 || $isunknown(flit.kind) || $isunknown(flit.vc) || $isunknown(flit.epoch)) begin
        board.error($sformatf("%s: unknown flit framing in cycle %0d", where, cycle));
        return;
      end
      if (dead) begin
        if (cycle > lost_until) begin
          board.error($sformatf("%s: flit sent on a dead link in cycle %0d", where, cycle));
        end else if (flit.kind == TYPE_HEAD) begin
          board.lose_head(flit.data, link, cycle);
        end
        return;
      end
      if (flit.vc >= VCS_PER_SET) begin
        board.error($sformatf("%s: flit on VC index %0d", where, flit.vc));
        return;
      end
      vc_queue = flit.epoch * VCS_PER_SET + flit.vc;
      occupancy[vc_queue]++;
      received[vc_queue]++;
      window_flits++;
      held.push_back(vc_queue);
      if (occupancy[vc_queue] > queue_depth(vc_queue)) begin
        board.error($sformatf("%s: VC %0d overrun, %0d flits against a depth of %0d, cycle %0d", where, vc_queue, occupancy[vc_queue], queue_depth(vc_queue), cycle));
      end
      record = open[vc_queue];
      if (flit.kind == TYPE_HEAD) begin
        if (record != null) begin
          board.error($sformatf("%s: head on VC %0d inside %s", where, vc_queue, record.describe()));
          return;
        end
        record = board.begin_packet(flit.data, link, flit.epoch, 1'b1, cycle);
        if (record == null) begin
          return;
        end
        if (record.vc != flit.vc) begin
          board.error($sformatf("%s: %s on VC index %0d, expected %0d", where, record.describe(), flit.vc, record.vc));
        end
        if (record.length == 0) begin
          board.error($sformatf("%s: %s has no tail", where, record.describe()));
        end
        open[vc_queue] = record;
        return;
      end
      if (record == null) begin
        board.error($sformatf("%s: %s flit on VC %0d outside a packet, cycle %0d", where, flit.kind == TYPE_ABORT ? "abort" : "body", vc_queue, cycle));
        return;
      end
      if (flit.kind == TYPE_ABORT) begin
        board.abort_at_link(record, where, cycle);
        open[vc_queue] = null;
        return;
      end
      board.packet_word(record, flit.data, 1'b0, where);
      if (flit.kind == TYPE_TAIL) begin
        if (record.words_seen != record.length + 1) begin
          board.error($sformatf("%s: %s tail after %0d flits", where, record.describe(), record.words_seen));
        end
        board.end_packet(record, cycle);
        open[vc_queue] = null;
      end else if (record.words_seen > record.length) begin
        board.error($sformatf("%s: %s body where the tail belongs", where, record.describe()));
      end
    endfunction

    // One flit leaves a cycle and returns its credit. A neighbour that has not yet seen
    // a fault may still free flits after the quad has.
    function logic [VCS-1:0] drain(longint cycle);
      credit_bits = '0;
      if ((dead && cycle > credits_until) || hold || held.size() == 0 || !random.chance(rate)) begin
        return credit_bits;
      end
      begin
        int vc_queue;
        vc_queue = held.pop_front();
        occupancy[vc_queue]--;
        credit_bits[vc_queue] = 1'b1;
      end
      return credit_bits;
    endfunction
  endclass

  // core injection

  class core_injector;
    int core;
    scoreboard board;
    random_source random;
    packet_record waiting [$];
    packet_record current;
    int index;
    int rate;
    int pause_at;
    bit valid;
    logic [127:0] data;

    function new(int core, scoreboard board, random_source random);
      this.core = core;
      this.board = board;
      this.random = random;
      rate = 100;
      reset();
    endfunction

    function void reset();
      waiting.delete();
      current = null;
      index = 0;
      pause_at = -1;
      valid = 1'b0;
      data = 128'd0;
    endfunction

    function void send(packet_record record);
      waiting.push_back(record);
    endfunction

    function int pending();
      return waiting.size() + (current != null ? 1 : 0);
    endfunction

    function bit mid_packet();
      return current != null && index > 0;
    endfunction

    function void abandon();
      if (current != null) begin
        board.withdraw(current);
      end
      foreach (waiting[position]) begin
        board.withdraw(waiting[position]);
      end
      reset();
    endfunction

    // ready is sampled at the edge that ends the cycle in which valid was driven
    function void step(logic ready, longint cycle);
      if (valid) begin
        if (ready === 1'b1) begin
          if (index == 0) begin
            current.injected_cycle = cycle;
          end
          index++;
          if (index > current.length) begin
            current = null;
            index = 0;
          end
        end else if (ready !== 1'b0) begin
          board.error($sformatf("%s: inj_ready unknown in cycle %0d", endpoint_name(LINKS + core), cycle));
          return;
        end else begin
          return;
        end
      end
      valid = 1'b0;
      if (current == null && waiting.size() > 0) begin
        current = waiting.pop_front();
        index = 0;
      end
      if (current == null) begin
        return;
      end
      if (pause_at >= 0 && index == pause_at) begin
        return;
      end
      if (!random.chance(rate)) begin
        return;
      end
      valid = 1'b1;
      data = current.word(index);
    endfunction
  endclass

  // core ejection

  class core_ejector;
    int core;
    scoreboard board;
    random_source random;
    packet_record open;
    bit ready;
    int rate;
    bit hold;
    bit was_stalled;
    logic [127:0] stalled_data;
    longint window_words;

    function new(int core, scoreboard board, random_source random);
      this.core = core;
      this.board = board;
      this.random = random;
      rate = 100;
      hold = 1'b0;
      reset();
    endfunction

    function void reset();
      open = null;
      ready = 1'b0;
      was_stalled = 1'b0;
      stalled_data = 128'd0;
      window_words = 0;
    endfunction

    function void abandon();
      if (open != null) begin
        board.withdraw(open);
      end
      reset();
    endfunction

    function void step(logic valid, logic [127:0] data, longint cycle);
      string where;
      where = endpoint_name(LINKS + core);
      if (valid !== 1'b0 && valid !== 1'b1) begin
        board.error($sformatf("%s: ej_valid unknown in cycle %0d", where, cycle));
      end else if (was_stalled && (valid !== 1'b1 || data !== stalled_data)) begin
        board.error($sformatf("%s: word withdrawn or changed while ej_ready was low, cycle %0d", where, cycle));
      end
      was_stalled = valid === 1'b1 && !ready;
      stalled_data = data;
      if (valid === 1'b1 && ready) begin
        window_words++;
        if (open == null) begin
          open = board.begin_packet(data, LINKS + core, 1'b0, 1'b0, cycle);
        end else begin
          board.packet_word(open, data, 1'b1, where);
          if (open.words_seen > open.length) begin
            board.end_packet(open, cycle);
            open = null;
          end
        end
      end
      ready = !hold && random.chance(rate);
    endfunction
  endclass

  // bench state and steps

  class quad_bench;
    scoreboard board;
    random_source random;
    route_tables tables;
    register_model registers;
    link_sender senders [LINKS];
    link_receiver receivers [LINKS];
    core_injector injectors [CORES];
    core_ejector ejectors [CORES];

    logic [11:0] faults;
    bit table_known [2][ROUTERS][TABLE_WORDS];
    logic [31:0] table_value [2][ROUTERS][TABLE_WORDS];
    int aborts_reported;
    int discards_reported;
    longint last_activity;

    int stream_mode [ENDPOINTS];
    int stream_destination [ENDPOINTS];
    int stream_choices [ENDPOINTS][64];
    int stream_choice_count [ENDPOINTS];
    int stream_min_length;
    int stream_max_length;

    function new(int seed);
      board = new();
      random = new(seed);
      tables = new();
      registers = new();
      for (int link = 0; link < LINKS; link++) begin
        senders[link] = new(link, board, random);
        receivers[link] = new(link, board, random);
      end
      for (int core = 0; core < CORES; core++) begin
        injectors[core] = new(core, board, random);
        ejectors[core] = new(core, board, random);
      end
      faults = 12'd0;
      aborts_reported = 0;
      discards_reported = 0;
      last_activity = 0;
      stream_min_length = 5;
      stream_max_length = 5;
      for (int epoch = 0; epoch < 2; epoch++) begin
        for (int router = 0; router < ROUTERS; router++) begin
          for (int word = 0; word < TABLE_WORDS; word++) begin
            table_known[epoch][router][word] = 1'b0;
            table_value[epoch][router][word] = 32'd0;
          end
        end
      end
      for (int source = 0; source < ENDPOINTS; source++) begin
        stream_mode[source] = STREAM_OFF;
        stream_destination[source] = 0;
        stream_choice_count[source] = 0;
      end
    endfunction

    function string first_error();
      return board.errors.size() > 0 ? board.errors[0] : "";
    endfunction

    // packets

    function route_result route_now(int source, int destination, bit epoch, bit phase);
      return tables.route(source, destination, epoch, phase, faults, registers.epoch, registers.draining);
    endfunction

    function packet_record new_packet(int source, int destination, int length, bit phase, bit epoch);
      packet_record record;
      route_result result;
      record = board.create(source, destination, length, phase, epoch);
      result = route_now(source, destination, epoch, phase);
      if (result.kind == ROUTE_NO_ENTRY) begin
        board.error($sformatf("bench: %s sent to a destination the tables do not hold: %s", record.describe(), result.reason));
      end else if (result.kind == ROUTE_WAIT) begin
        record.exact = 1'b0;
        record.sink = -1;
        record.route = result;
      end else begin
        board.expect_route(record, result);
      end
      return record;
    endfunction

    function packet_record send(int source, int destination, int length, bit phase = 1'b0);
      packet_record record;
      if (is_core(source)) begin
        record = new_packet(source, destination, length, 1'b0, registers.epoch);
        injectors[source - LINKS].send(record);
      end else begin
        record = new_packet(source, destination, length, phase, registers.epoch);
        senders[source].send(record);
      end
      return record;
    endfunction

    function packet_record send_in_epoch(int source, int destination, int length, bit epoch);
      packet_record record;
      record = new_packet(source, destination, length, 1'b0, epoch);
      senders[source].send(record);
      return record;
    endfunction

    function int pending_at(int source);
      if (is_core(source)) begin
        return injectors[source - LINKS].pending();
      end
      return senders[source].pending();
    endfunction

    function void refill_streams();
      for (int source = 0; source < ENDPOINTS; source++) begin
        int destination;
        if (stream_mode[source] == STREAM_OFF || pending_at(source) >= 2) begin
          continue;
        end
        if (!is_core(source) && senders[source].stopped) begin
          continue;
        end
        if (stream_mode[source] == STREAM_FIXED) begin
          destination = stream_destination[source];
        end else begin
          destination = stream_choices[source][random.below(stream_choice_count[source])];
        end
        // variant 1 turns down at its first router, so a neighbour may send it down already
        void'(send(source, destination, random.range(stream_min_length, stream_max_length) - 1,
                   !is_core(source) && destination / 16 == 1 && random.chance(50)));
      end
    endfunction

    function void streams(int mode);
      for (int source = 0; source < ENDPOINTS; source++) begin
        stream_mode[source] = mode;
      end
    endfunction

    // destination choices of the streams
    function void random_choices(logic [3:0] variants, bit with_unreachable, int excluded = -1, int limit = DESTINATIONS,
                                 logic [ENDPOINTS-1:0] sinks = '1);
      for (int source = 0; source < ENDPOINTS; source++) begin
        int count;
        count = 0;
        for (int sink = 0; sink < ENDPOINTS; sink++) begin
          if ((sink == source && !is_core(source)) || sink == excluded || !sinks[sink]) begin
            continue;
          end
          for (int variant = 0; variant < 4; variant++) begin
            if (!variants[variant] || destination_of(sink, variant) >= limit) begin
              continue;
            end
            stream_choices[source][count] = destination_of(sink, variant);
            count++;
          end
        end
        if (with_unreachable) begin
          stream_choices[source][count] = UNREACHABLE_DESTINATION;
          count++;
        end
        stream_choice_count[source] = count;
      end
    endfunction

    // Permutation that loads every port and every inner link direction with one flow.
    function void workload_flows();
      for (int router = 0; router < ROUTERS; router++) begin
        int clockwise;
        int counter;
        clockwise = (router == ROUTER_NW) ? ROUTER_NE : (router == ROUTER_NE) ? ROUTER_SE : (router == ROUTER_SE) ? ROUTER_SW : ROUTER_NW;
        counter = (router == ROUTER_NW) ? ROUTER_SW : (router == ROUTER_SW) ? ROUTER_SE : (router == ROUTER_SE) ? ROUTER_NE : ROUTER_NW;
        stream_destination[endpoint_at(router, PORT_XO)] = destination_of(endpoint_at(clockwise, PORT_YO), 0);
        stream_destination[endpoint_at(router, PORT_LC)] = destination_of(endpoint_at(counter, PORT_XO), 0);
        stream_destination[endpoint_at(router, PORT_YO)] = destination_of(endpoint_at(router, PORT_LC), 0);
      end
    endfunction

    function void full_rate();
      for (int link = 0; link < LINKS; link++) begin
        senders[link].rate = 100;
        receivers[link].rate = 100;
        receivers[link].hold = 1'b0;
      end
      for (int core = 0; core < CORES; core++) begin
        injectors[core].rate = 100;
        ejectors[core].rate = 100;
        ejectors[core].hold = 1'b0;
      end
    endfunction

    function void random_rates();
      for (int link = 0; link < LINKS; link++) begin
        senders[link].rate = random.range(50, 100);
        receivers[link].rate = random.range(40, 100);
      end
      for (int core = 0; core < CORES; core++) begin
        injectors[core].rate = random.range(50, 100);
        ejectors[core].rate = random.range(30, 100);
      end
    endfunction

    function void random_holds(int percent);
      for (int link = 0; link < LINKS; link++) begin
        receivers[link].hold = random.chance(percent);
      end
      for (int core = 0; core < CORES; core++) begin
        ejectors[core].hold = random.chance(percent);
      end
    endfunction

    function bit agents_idle();
      for (int link = 0; link < LINKS; link++) begin
        if (senders[link].pending() > 0 && !senders[link].stopped) begin
          return 1'b0;
        end
      end
      for (int core = 0; core < CORES; core++) begin
        if (injectors[core].pending() > 0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function bit mid_packet_both_ways();
      bit injecting;
      bit ejecting;
      injecting = 1'b0;
      ejecting = 1'b0;
      for (int core = 0; core < CORES; core++) begin
        injecting |= injectors[core].mid_packet();
        ejecting |= ejectors[core].open != null;
      end
      return injecting && ejecting;
    endfunction

    // Every sink has destinations sink + 16 * variant, and variant 1 turns down at once. Only
    // the variants and sinks in the masks and the destinations below the limit are written,
    // because every table word costs a run about 60 cycles of APB3 access.
    function void standard_tables(int epoch, logic [11:0] avoid, logic [3:0] variants, int limit = DESTINATIONS,
                                  logic [ENDPOINTS-1:0] sinks = '1);
      for (int sink = 0; sink < ENDPOINTS; sink++) begin
        for (int variant = 0; variant < 4; variant++) begin
          if (variants[variant] && sinks[sink] && destination_of(sink, variant) < limit) begin
            tables.route_to_sink(epoch, destination_of(sink, variant), sink, variant == 1, avoid);
          end
        end
      end
    endfunction

    // The u-turn destination reaches n1 from s0 through nw in T0. Once the nw-ne link is
    // dead, the repaired table sends it from nw back out of the port it came in on.
    function void uturn_destination(int epoch, logic [11:0] avoid);
      if (epoch == 0) begin
        tables.set(0, ROUTER_SW, UTURN_DESTINATION, 4'b1000, 4'b0000);
        tables.set(0, ROUTER_NW, UTURN_DESTINATION, 4'b0100, 4'b0000);
        tables.set(0, ROUTER_NE, UTURN_DESTINATION, 4'b0000, 4'b0010);
        tables.set(0, ROUTER_SE, UTURN_DESTINATION, 4'b1000, 4'b0000);
      end else begin
        tables.route_to_sink(epoch, UTURN_DESTINATION, LINK_N1, 1'b0, avoid);
      end
    endfunction

    // outputs seen in one cycle

    function void sample_link(int link, flit_t flit, logic [VCS-1:0] credits, longint cycle);
      if (flit.valid !== 1'b0) begin
        last_activity = cycle;
      end
      if (receivers[link].dead && cycle > receivers[link].lost_until && credits !== '0) begin
        board.error($sformatf("%s: credit_out %b on a dead link in cycle %0d", endpoint_name(link), credits, cycle));
      end
      receivers[link].accept(flit, cycle);
      if (!senders[link].stopped) begin
        senders[link].take_credits(credits);
      end
    endfunction

    // The values to drive come back from the call that computes them, so that no
    // simulator can read them before the step has run.
    function core_drive_t sample_core(int core, logic ej_valid, logic [127:0] ej_data, logic inj_ready, longint cycle);
      core_drive_t drive;
      if (ej_valid === 1'b1 || (injectors[core].valid && inj_ready === 1'b1)) begin
        last_activity = cycle;
      end
      ejectors[core].step(ej_valid, ej_data, cycle);
      injectors[core].step(inj_ready, cycle);
      drive.inj_valid = injectors[core].valid;
      drive.inj_data = injectors[core].data;
      drive.ej_ready = ejectors[core].ready;
      return drive;
    endfunction

    // APB3 accesses against the register model

    function void judge_access(bit write, logic [15:0] address, logic [31:0] data, logic [31:0] read_data,
                               logic error, int waited, bit refuse, string reason);
      if (error !== refuse) begin
        board.error($sformatf("apb: %s %04h data %08h gave pslverr %0d, expected %0d %s", write ? "write" : "read", address, data, error, refuse, reason));
        return;
      end
      if (!registers.is_mapped(address) || (write && registers.read_only(address)) || !registers.needs_core(address)) begin
        if (waited != 0) begin
          board.error($sformatf("apb: %s %04h took %0d wait cycles, expected none", write ? "write" : "read", address, waited));
        end
      end
      if (refuse) begin
        if (!write && read_data !== 32'd0) begin
          board.error($sformatf("apb: refused read %04h returned %08h", address, read_data));
        end
        return;
      end
      if (write) begin
        registers.apply_write(address, data);
        if (registers.is_table(address)) begin
          table_known[address[10]][address[12:11]][address[9:2]] = 1'b1;
          table_value[address[10]][address[12:11]][address[9:2]] = data;
        end
      end else if (registers.is_table(address)) begin
        if (table_known[address[10]][address[12:11]][address[9:2]] && read_data !== table_value[address[10]][address[12:11]][address[9:2]]) begin
          board.error($sformatf("apb: table read %04h gave %08h, expected %08h", address, read_data, table_value[address[10]][address[12:11]][address[9:2]]));
        end
      end else begin
        logic [31:0] expected;
        logic [31:0] mask;
        registers.expected_read(address, expected, mask);
        if ((read_data & mask) !== (expected & mask)) begin
          board.error($sformatf("apb: read %04h gave %08h, expected %08h under mask %08h", address, read_data, expected, mask));
        end
      end
    endfunction

    // next table word that the quad does not hold yet, or -1
    function int next_table_word(int epoch, int start);
      for (int index = start; index < ROUTERS * TABLE_WORDS; index++) begin
        int router;
        int word;
        router = index / TABLE_WORDS;
        word = index % TABLE_WORDS;
        if (!tables.word_used(epoch, router, word)) begin
          continue;
        end
        if (table_known[epoch][router][word] && table_value[epoch][router][word] === tables.word(epoch, router, word)) begin
          continue;
        end
        return index;
      end
      return -1;
    endfunction

    // Once every packet is accounted for, the quad holds no flit, so every live link has
    // all its credits back, also those of flits dropped behind a dead output.
    function void judge_credits();
      foreach (board.packets[id]) begin
        if (!board.packets[id].finished() && board.packets[id].injected_cycle >= 0) begin
          return;
        end
      end
      for (int link = 0; link < LINKS; link++) begin
        if (senders[link].stopped) begin
          continue;
        end
        for (int vc_queue = 0; vc_queue < VCS; vc_queue++) begin
          if (senders[link].credits[vc_queue] != queue_depth(vc_queue)) begin
            board.error($sformatf("%s: %0d of %0d credits of VC %0d returned with the quad idle", endpoint_name(link),
                                  senders[link].credits[vc_queue], queue_depth(vc_queue), vc_queue));
          end
        end
      end
    endfunction

    function void judge_counters(logic [31:0] aborts, logic [31:0] discards);
      if (aborts[15:0] != board.aborted_at_cores - aborts_reported) begin
        board.error($sformatf("ABORTS reads %0d, the cores saw %0d padded packets", aborts[15:0], board.aborted_at_cores - aborts_reported));
      end
      if (discards[15:0] != board.vanished - discards_reported) begin
        board.error($sformatf("DISCARDS reads %0d, %0d packets vanished", discards[15:0], board.vanished - discards_reported));
      end
      aborts_reported = board.aborted_at_cores;
      discards_reported = board.vanished;
    endfunction

    function void judge_status(logic [31:0] value, bit occupied_sticky, logic [1:0] busy);
      if (value[3] !== occupied_sticky || value[9:8] !== busy) begin
        board.error($sformatf("STATUS reads %08h, expected old set sticky %0d and busy sets %02b", value, occupied_sticky, busy));
      end
    endfunction

    // faults, epochs and resets

    // A packet routed over the dead link may be cut, rerouted, left waiting or dropped. A
    // boundary neighbour may go on sending for grace cycles before it sees the fault.
    function void mark_fault(int link_bit, longint cycle, longint last_lost, int grace);
      int no_extra [$];
      faults[link_bit] = 1'b1;
      registers.faults[link_bit] = 1'b1;
      foreach (board.packets[id]) begin
        packet_record record;
        record = board.packets[id];
        if (record.finished()) begin
          continue;
        end
        if (route_uses(record.route, link_bit) || (!record.exact && record.sink < 0)) begin
          route_result result;
          int sinks [$];
          result = route_now(record.source, record.destination, record.epoch_in, record.phase_in);
          if (result.kind == ROUTE_SINK) begin
            sinks.push_back(result.sink);
          end
          // a head granted in the cycle before its port dies is dropped and counted
          board.loosen(record, sinks, 1'b1);
        end else if (link_bit < LINKS && record.source == link_bit) begin
          board.loosen(record, no_extra, 1'b1);
        end
      end
      if (link_bit < LINKS) begin
        if (grace > 0) begin
          senders[link_bit].stop_cycle = cycle + grace;
        end else begin
          senders[link_bit].kill();
        end
        receivers[link_bit].kill(cycle, last_lost, cycle + grace);
      end
    endfunction

    // Waiting heads are promoted or discarded, and a core's packet still in its interface
    // can carry either epoch.
    function void mark_advance(bit new_epoch);
      foreach (board.packets[id]) begin
        packet_record record;
        route_result result;
        record = board.packets[id];
        if (record.finished()) begin
          continue;
        end
        if (!record.exact && record.sink < 0 && record.allowed_sinks.size() == 0) begin
          board.expect_route(record, tables.route(record.source, record.destination, record.epoch_in, record.phase_in, faults, new_epoch, 1'b1));
          record.order_free = 1'b1;
          continue;
        end
        if (is_core(record.source)) begin
          record.order_free = 1'b1;
          record.epoch_open = 1'b1;
          result = tables.route(record.source, record.destination, new_epoch, 1'b0, faults, new_epoch, 1'b1);
          if (result.kind != ROUTE_SINK || !record.sink_allowed(result.sink)) begin
            int sinks [$];
            if (result.kind == ROUTE_SINK) begin
              sinks.push_back(result.sink);
            end
            board.loosen(record, sinks, result.kind == ROUTE_DISCARD);
          end
        end
        if (!record.exact) begin
          result = tables.route(record.source, record.destination, record.epoch_in, record.phase_in, faults, new_epoch, 1'b1);
          if (result.kind == ROUTE_SINK) begin
            record.allowed_sinks.push_back(result.sink);
          end else begin
            record.may_discard = 1'b1;
          end
        end
      end
    endfunction

    // neighbours and cores reset with the quad
    function void mark_core_reset();
      for (int link = 0; link < LINKS; link++) begin
        senders[link].reset();
        receivers[link].reset();
      end
      for (int core = 0; core < CORES; core++) begin
        injectors[core].abandon();
        ejectors[core].abandon();
      end
      foreach (board.packets[id]) begin
        if (!board.packets[id].finished()) begin
          board.withdraw(board.packets[id]);
        end
      end
      streams(STREAM_OFF);
      registers.core_reset();
      registers.core_in_reset = 1'b1;
      faults = 12'd0;
    endfunction

    // a link whose fault input stays high is dead again
    function void mark_core_reset_end(logic [11:0] held, longint first_cycle);
      aborts_reported = board.aborted_at_cores;
      discards_reported = board.vanished;
      faults = held;
      registers.faults = held;
      for (int link = 0; link < LINKS; link++) begin
        if (held[link]) begin
          senders[link].kill();
          receivers[link].kill(first_cycle, first_cycle + FAULT_REACTION, 0);
        end
      end
    endfunction
  endclass

endpackage
