module router_route_decode
  import ikaite_pkg::*;
#(
  parameter bit VC_EPOCH = 1'b0
) (
  input  logic [7:0] own_entry,
  input  logic [7:0] alt_entry,
  input  logic       alt_valid,
  input  logic       phase_down,
  input  logic [3:0] port_dead,
  input  logic       epoch,
  input  logic       draining,
  output logic       take_port,
  output logic [4:0] out_port,
  output logic       out_epoch,
  output logic       header_force,
  output logic       header_value,
  output logic       discard,
  output logic       relookup
);

  function automatic logic [3:0] first_port(input logic [3:0] mask);
    logic [3:0] pick;
    pick = 4'b0000;
    if (mask[0]) begin
      pick = 4'b0001;
    end else if (mask[1]) begin
      pick = 4'b0010;
    end else if (mask[2]) begin
      pick = 4'b0100;
    end else if (mask[3]) begin
      pick = 4'b1000;
    end
    return pick;
  endfunction

  logic [3:0] live;
  logic [3:0] own_down;
  logic [3:0] own_up;
  logic       own_local;
  logic       own_unreachable;
  logic       own_takes_down;
  logic       own_routes;
  logic [4:0] own_port;
  logic [3:0] alt_down;
  logic [3:0] alt_up;
  logic       alt_local;
  logic       alt_unreachable;
  logic       alt_takes_down;
  logic       alt_routes;
  logic [4:0] alt_port;
  logic       promote;

  assign live = ~port_dead;

  // own table, in the head's phase
  assign own_down = own_entry[7:4] & live;
  assign own_up = own_entry[3:0] & live;
  assign own_local = own_entry == 8'h00;
  assign own_unreachable = own_entry == ENTRY_UNREACHABLE;
  assign own_takes_down = |own_down;
  assign own_routes = own_local || (!own_unreachable && (own_takes_down || (!phase_down && |own_up)));
  assign own_port = own_local ? 5'b10000 : {1'b0, first_port(own_takes_down ? own_down : own_up)};

  // current table, from the up phase
  assign alt_down = alt_entry[7:4] & live;
  assign alt_up = alt_entry[3:0] & live;
  assign alt_local = alt_entry == 8'h00;
  assign alt_unreachable = alt_entry == ENTRY_UNREACHABLE;
  assign alt_takes_down = |alt_down;
  assign alt_routes = alt_local || (!alt_unreachable && (alt_takes_down || |alt_up));
  assign alt_port = alt_local ? 5'b10000 : {1'b0, first_port(alt_takes_down ? alt_down : alt_up)};

  assign promote = !own_routes && !own_unreachable && draining && epoch != VC_EPOCH;

  assign take_port = own_routes || (promote && alt_valid && alt_routes);
  assign out_port = own_routes ? own_port : alt_port;
  assign out_epoch = own_routes ? VC_EPOCH : epoch;
  assign header_force = own_routes ? own_takes_down && !own_local : 1'b1;
  assign header_value = own_routes ? 1'b1 : alt_takes_down && !alt_local;
  assign relookup = promote && !alt_valid;
  assign discard = own_unreachable || (!own_routes && draining && !(promote && (!alt_valid || alt_routes)));

endmodule
