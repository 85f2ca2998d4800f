module quad_ni
  import ikaite_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_next_n,
  input  logic                    test_mode,

  input  logic                    epoch,
  input  logic                    route_enable,

  // core
  input  logic                    inj_valid,
  input  logic [127:0]            inj_data,
  output logic                    inj_ready,
  output logic                    ej_valid,
  output logic [127:0]            ej_data,
  input  logic                    ej_ready,

  // router local port
  output logic                    flit_out_valid,
  output logic [1:0]              flit_out_type,
  output logic [1:0]              flit_out_vc,
  output logic                    flit_out_epoch,
  output logic [127:0]            flit_out_data,
  input  logic [VCS_PER_PORT-1:0] credit_in,
  input  logic                    flit_in_valid,
  input  logic [1:0]              flit_in_type,
  input  logic [127:0]            flit_in_data,
  output logic                    credit_out,

  output logic [1:0]              set_busy,
  output logic                    aborted
);

  quad_ni_inject u_inject (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_next_n     (rst_next_n),
    .test_mode      (test_mode),
    .epoch          (epoch),
    .route_enable   (route_enable),
    .inj_valid      (inj_valid),
    .inj_data       (inj_data),
    .inj_ready      (inj_ready),
    .flit_out_valid (flit_out_valid),
    .flit_out_type  (flit_out_type),
    .flit_out_vc    (flit_out_vc),
    .flit_out_epoch (flit_out_epoch),
    .flit_out_data  (flit_out_data),
    .credit_in      (credit_in),
    .set_busy       (set_busy)
  );

  quad_ni_eject u_eject (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_next_n    (rst_next_n),
    .test_mode     (test_mode),
    .flit_in_valid (flit_in_valid),
    .flit_in_type  (flit_in_type),
    .flit_in_data  (flit_in_data),
    .credit_out    (credit_out),
    .ej_valid      (ej_valid),
    .ej_data       (ej_data),
    .ej_ready      (ej_ready),
    .aborted       (aborted)
  );

endmodule
