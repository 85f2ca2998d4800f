module router_crossbar
  import ikaite_pkg::*;
#(
  parameter int SELECT_COPIES = 4,
  localparam int VCS = ROUTER_PORTS * VCS_PER_PORT
) (
  input  logic [VCS-1:0][129:0]                     head_flit,
  input  logic [SELECT_COPIES-1:0][ROUTER_PORTS-1:0][VCS_PER_PORT-1:0] cross_select,
  input  logic [SELECT_COPIES-1:0][ROUTER_PORTS-1:0][ROUTER_PORTS-1:0] output_select,
  input  logic [3:0]                                port_dead,
  input  logic [ROUTER_PORTS-1:0]                   output_valid,
  input  logic [ROUTER_PORTS-1:0]                   output_epoch,
  input  logic [ROUTER_PORTS-1:0][1:0]              output_vc,
  input  logic [ROUTER_PORTS-1:0]                   output_force,
  input  logic [ROUTER_PORTS-1:0]                   output_value,
  output logic [ROUTER_PORTS-1:0]                   flit_valid,
  output logic [ROUTER_PORTS-1:0][1:0]              flit_type,
  output logic [ROUTER_PORTS-1:0][1:0]              flit_vc,
  output logic [ROUTER_PORTS-1:0]                   flit_epoch,
  output logic [ROUTER_PORTS-1:0][127:0]            flit_data
);

  localparam int SLICE = (130 + SELECT_COPIES - 1) / SELECT_COPIES;

  logic [ROUTER_PORTS-1:0][129:0] port_flit;
  logic [ROUTER_PORTS-1:0][129:0] switched;

  // head register of the granted vc at each input port, then input port to output port, u-turns included
  always_comb begin
    for (int port = 0; port < ROUTER_PORTS; port++) begin
      port_flit[port] = '0;
      for (int queue = 0; queue < VCS_PER_PORT; queue++) begin
        for (int bit_index = 0; bit_index < 130; bit_index++) begin
          port_flit[port][bit_index] = port_flit[port][bit_index] | (cross_select[bit_index / SLICE][port][queue] && head_flit[port*VCS_PER_PORT + queue][bit_index]);
        end
      end
    end
  end

  always_comb begin
    for (int output_port = 0; output_port < ROUTER_PORTS; output_port++) begin
      switched[output_port] = '0;
      for (int port = 0; port < ROUTER_PORTS; port++) begin
        for (int bit_index = 0; bit_index < 130; bit_index++) begin
          switched[output_port][bit_index] = switched[output_port][bit_index] | (output_select[bit_index / SLICE][output_port][port] && port_flit[port][bit_index]);
        end
      end
    end
  end

  // nothing is driven on a port once it is seen dead, not even a flit granted the cycle before
  for (genvar output_port = 0; output_port < MESH_PORTS; output_port++) begin : g_valid
    assign flit_valid[output_port] = output_valid[output_port] && !port_dead[output_port];
  end

  assign flit_valid[PORT_LC] = output_valid[PORT_LC];

  for (genvar output_port = 0; output_port < ROUTER_PORTS; output_port++) begin : g_output
    assign flit_type[output_port] = switched[output_port][129:128];
    assign flit_vc[output_port] = output_vc[output_port];
    assign flit_epoch[output_port] = output_epoch[output_port];
    assign flit_data[output_port][127:HEADER_PHASE_BIT+1] = switched[output_port][127:HEADER_PHASE_BIT+1];
    assign flit_data[output_port][HEADER_PHASE_BIT] = output_force[output_port] ? output_value[output_port] : switched[output_port][HEADER_PHASE_BIT];
    assign flit_data[output_port][HEADER_PHASE_BIT-1:0] = switched[output_port][HEADER_PHASE_BIT-1:0];
  end

endmodule
