module quad
  import ikaite_pkg::*;
(
  // link n0
  input  logic                       flit_in_n0_valid,
  input  logic [1:0]                 flit_in_n0_type,
  input  logic [1:0]                 flit_in_n0_vc,
  input  logic                       flit_in_n0_epoch,
  input  logic [127:0]               flit_in_n0_data,
  output logic [VCS_PER_PORT-1:0]    credit_out_n0,
  output logic                       flit_out_n0_valid,
  output logic [1:0]                 flit_out_n0_type,
  output logic [1:0]                 flit_out_n0_vc,
  output logic                       flit_out_n0_epoch,
  output logic [127:0]               flit_out_n0_data,
  input  logic [VCS_PER_PORT-1:0]    credit_in_n0,

  // link n1
  input  logic                       flit_in_n1_valid,
  input  logic [1:0]                 flit_in_n1_type,
  input  logic [1:0]                 flit_in_n1_vc,
  input  logic                       flit_in_n1_epoch,
  input  logic [127:0]               flit_in_n1_data,
  output logic [VCS_PER_PORT-1:0]    credit_out_n1,
  output logic                       flit_out_n1_valid,
  output logic [1:0]                 flit_out_n1_type,
  output logic [1:0]                 flit_out_n1_vc,
  output logic                       flit_out_n1_epoch,
  output logic [127:0]               flit_out_n1_data,
  input  logic [VCS_PER_PORT-1:0]    credit_in_n1,

  // link e0
  input  logic                       flit_in_e0_valid,
  input  logic [1:0]                 flit_in_e0_type,
  input  logic [1:0]                 flit_in_e0_vc,
  input  logic                       flit_in_e0_epoch,
  input  logic [127:0]               flit_in_e0_data,
  output logic [VCS_PER_PORT-1:0]    credit_out_e0,
  output logic                       flit_out_e0_valid,
  output logic [1:0]                 flit_out_e0_type,
  output logic [1:0]                 flit_out_e0_vc,
  output logic                       flit_out_e0_epoch,
  output logic [127:0]               flit_out_e0_data,
  input  logic [VCS_PER_PORT-1:0]    credit_in_e0,

  // link e1
  input  logic                       flit_in_e1_valid,
  input  logic [1:0]                 flit_in_e1_type,
  input  logic [1:0]                 flit_in_e1_vc,
  input  logic                       flit_in_e1_epoch,
  input  logic [127:0]               flit_in_e1_data,
  output logic [VCS_PER_PORT-1:0]    credit_out_e1,
  output logic                       flit_out_e1_valid,
  output logic [1:0]                 flit_out_e1_type,
  output logic [1:0]                 flit_out_e1_vc,
  output logic                       flit_out_e1_epoch,
  output logic [127:0]               flit_out_e1_data,
  input  logic [VCS_PER_PORT-1:0]    credit_in_e1,

  // link s0
  input  logic                       flit_in_s0_valid,
  input  logic [1:0]                 flit_in_s0_type,
  input  logic [1:0]                 flit_in_s0_vc,
  input  logic                       flit_in_s0_epoch,
  input  logic [127:0]               flit_in_s0_data,
  output logic [VCS_PER_PORT-1:0]    credit_out_s0,
  output logic                       flit_out_s0_valid,
  output logic [1:0]                 flit_out_s0_type,
  output logic [1:0]                 flit_out_s0_vc,
  output logic                       flit_out_s0_epoch,
  output logic [127:0]               flit_out_s0_data,
  input  logic [VCS_PER_PORT-1:0]    credit_in_s0,

  // link s1
  input  logic                       flit_in_s1_valid,
  input  logic [1:0]                 flit_in_s1_type,
  input  logic [1:0]                 flit_in_s1_vc,
  input  logic                       flit_in_s1_epoch,
  input  logic [127:0]               flit_in_s1_data,
  output logic [VCS_PER_PORT-1:0]    credit_out_s1,
  output logic                       flit_out_s1_valid,
  output logic [1:0]                 flit_out_s1_type,
  output logic [1:0]                 flit_out_s1_vc,
  output logic                       flit_out_s1_epoch,
  output logic [127:0]               flit_out_s1_data,
  input  logic [VCS_PER_PORT-1:0]    credit_in_s1,

  // link w0
  input  logic                       flit_in_w0_valid,
  input  logic [1:0]                 flit_in_w0_type,
  input  logic [1:0]                 flit_in_w0_vc,
  input  logic                       flit_in_w0_epoch,
  input  logic [127:0]               flit_in_w0_data,
  output logic [VCS_PER_PORT-1:0]    credit_out_w0,
  output logic                       flit_out_w0_valid,
  output logic [1:0]                 flit_out_w0_type,
  output logic [1:0]                 flit_out_w0_vc,
  output logic                       flit_out_w0_epoch,
  output logic [127:0]               flit_out_w0_data,
  input  logic [VCS_PER_PORT-1:0]    credit_in_w0,

  // link w1
  input  logic                       flit_in_w1_valid,
  input  logic [1:0]                 flit_in_w1_type,
  input  logic [1:0]                 flit_in_w1_vc,
  input  logic                       flit_in_w1_epoch,
  input  logic [127:0]               flit_in_w1_data,
  output logic [VCS_PER_PORT-1:0]    credit_out_w1,
  output logic                       flit_out_w1_valid,
  output logic [1:0]                 flit_out_w1_type,
  output logic [1:0]                 flit_out_w1_vc,
  output logic                       flit_out_w1_epoch,
  output logic [127:0]               flit_out_w1_data,
  input  logic [VCS_PER_PORT-1:0]    credit_in_w1,

  // core nw
  input  logic                       core_nw_inj_valid,
  input  logic [127:0]               core_nw_inj_data,
  output logic                       core_nw_inj_ready,
  output logic                       core_nw_ej_valid,
  output logic [127:0]               core_nw_ej_data,
  input  logic                       core_nw_ej_ready,

  // core ne
  input  logic                       core_ne_inj_valid,
  input  logic [127:0]               core_ne_inj_data,
  output logic                       core_ne_inj_ready,
  output logic                       core_ne_ej_valid,
  output logic [127:0]               core_ne_ej_data,
  input  logic                       core_ne_ej_ready,

  // core sw
  input  logic                       core_sw_inj_valid,
  input  logic [127:0]               core_sw_inj_data,
  output logic                       core_sw_inj_ready,
  output logic                       core_sw_ej_valid,
  output logic [127:0]               core_sw_ej_data,
  input  logic                       core_sw_ej_ready,

  // core se
  input  logic                       core_se_inj_valid,
  input  logic [127:0]               core_se_inj_data,
  output logic                       core_se_inj_ready,
  output logic                       core_se_ej_valid,
  output logic [127:0]               core_se_ej_data,
  input  logic                       core_se_ej_ready,

  // apb
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [15:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  input  logic [11:0]                link_fault,

  // test
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [QUAD_CHAINS-1:0]     scan_in,
  output logic [QUAD_CHAINS-1:0]     scan_out,

  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pclk,
  input  logic                       presetn
);

  localparam int NW = 0;
  localparam int NE = 1;
  localparam int SW = 2;
  localparam int SE = 3;

  // inner links, named by flit direction
  logic                     flit_nw_ne_valid;
  logic [1:0]               flit_nw_ne_type;
  logic [1:0]               flit_nw_ne_vc;
  logic                     flit_nw_ne_epoch;
  logic [127:0]             flit_nw_ne_data;
  logic [VCS_PER_PORT-1:0]  credit_nw_ne;

  logic                     flit_ne_nw_valid;
  logic [1:0]               flit_ne_nw_type;
  logic [1:0]               flit_ne_nw_vc;
  logic                     flit_ne_nw_epoch;
  logic [127:0]             flit_ne_nw_data;
  logic [VCS_PER_PORT-1:0]  credit_ne_nw;

  logic                     flit_ne_se_valid;
  logic [1:0]               flit_ne_se_type;
  logic [1:0]               flit_ne_se_vc;
  logic                     flit_ne_se_epoch;
  logic [127:0]             flit_ne_se_data;
  logic [VCS_PER_PORT-1:0]  credit_ne_se;

  logic                     flit_se_ne_valid;
  logic [1:0]               flit_se_ne_type;
  logic [1:0]               flit_se_ne_vc;
  logic                     flit_se_ne_epoch;
  logic [127:0]             flit_se_ne_data;
  logic [VCS_PER_PORT-1:0]  credit_se_ne;

  logic                     flit_sw_se_valid;
  logic [1:0]               flit_sw_se_type;
  logic [1:0]               flit_sw_se_vc;
  logic                     flit_sw_se_epoch;
  logic [127:0]             flit_sw_se_data;
  logic [VCS_PER_PORT-1:0]  credit_sw_se;

  logic                     flit_se_sw_valid;
  logic [1:0]               flit_se_sw_type;
  logic [1:0]               flit_se_sw_vc;
  logic                     flit_se_sw_epoch;
  logic [127:0]             flit_se_sw_data;
  logic [VCS_PER_PORT-1:0]  credit_se_sw;

  logic                     flit_nw_sw_valid;
  logic [1:0]               flit_nw_sw_type;
  logic [1:0]               flit_nw_sw_vc;
  logic                     flit_nw_sw_epoch;
  logic [127:0]             flit_nw_sw_data;
  logic [VCS_PER_PORT-1:0]  credit_nw_sw;

  logic                     flit_sw_nw_valid;
  logic [1:0]               flit_sw_nw_type;
  logic [1:0]               flit_sw_nw_vc;
  logic                     flit_sw_nw_epoch;
  logic [127:0]             flit_sw_nw_data;
  logic [VCS_PER_PORT-1:0]  credit_sw_nw;

  // local ports
  logic [3:0]               inject_valid;
  logic [1:0]               inject_type [4];
  logic [1:0]               inject_vc [4];
  logic [3:0]               inject_epoch;
  logic [127:0]             inject_data [4];
  logic [VCS_PER_PORT-1:0]  inject_credit [4];
  logic [3:0]               eject_valid;
  logic [1:0]               eject_type [4];
  logic [1:0]               eject_vc [4];
  logic [3:0]               eject_epoch;
  logic [127:0]             eject_data [4];
  logic [3:0]               eject_credit;

  // resets
  logic                     core_reset_synced_n;
  logic                     core_reset_n;
  logic                     core_reset_next_n;
  logic                     core_in_reset;
  logic                     apb_reset_n;

  // epoch, faults and registers
  logic                     epoch;
  logic                     draining;
  logic                     route_enable;
  logic [11:0]              faults;
  logic [1:0]               ni_set_busy [4];
  logic [3:0]               ni_aborted;
  logic                     register_valid;
  logic                     register_write;
  logic [2:0]               register_index;
  logic [31:0]              register_wdata;
  logic                     register_done;
  logic [31:0]              register_rdata;
  logic                     register_error;

  // router control
  logic [3:0]               port_dead [4];
  logic [1:0]               router_set_busy [4];
  logic [3:0]               router_discard;
  logic [3:0]               cfg_valid;
  logic                     cfg_write;
  logic                     cfg_table;
  logic [7:0]               cfg_addr;
  logic [31:0]              cfg_wdata;
  logic [3:0]               cfg_done;
  logic [31:0]              cfg_rdata [4];
  logic [ROUTER_CHAINS-1:0] router_scan_out [4];

  // routers, ports in each copy's own frame
  router u_router_nw (
    .xo_flit_in_valid       (flit_in_w0_valid),
    .xo_flit_in_type        (flit_in_w0_type),
    .xo_flit_in_vc          (flit_in_w0_vc),
    .xo_flit_in_epoch       (flit_in_w0_epoch),
    .xo_flit_in_data        (flit_in_w0_data),
    .xo_flit_out_valid      (flit_out_w0_valid),
    .xo_flit_out_type       (flit_out_w0_type),
    .xo_flit_out_vc         (flit_out_w0_vc),
    .xo_flit_out_epoch      (flit_out_w0_epoch),
    .xo_flit_out_data       (flit_out_w0_data),
    .xo_credit_out          (credit_out_w0),
    .xo_credit_in           (credit_in_w0),

    .yo_flit_in_valid       (flit_in_n0_valid),
    .yo_flit_in_type        (flit_in_n0_type),
    .yo_flit_in_vc          (flit_in_n0_vc),
    .yo_flit_in_epoch       (flit_in_n0_epoch),
    .yo_flit_in_data        (flit_in_n0_data),
    .yo_flit_out_valid      (flit_out_n0_valid),
    .yo_flit_out_type       (flit_out_n0_type),
    .yo_flit_out_vc         (flit_out_n0_vc),
    .yo_flit_out_epoch      (flit_out_n0_epoch),
    .yo_flit_out_data       (flit_out_n0_data),
    .yo_credit_out          (credit_out_n0),
    .yo_credit_in           (credit_in_n0),

    .xi_flit_in_valid       (flit_ne_nw_valid),
    .xi_flit_in_type        (flit_ne_nw_type),
    .xi_flit_in_vc          (flit_ne_nw_vc),
    .xi_flit_in_epoch       (flit_ne_nw_epoch),
    .xi_flit_in_data        (flit_ne_nw_data),
    .xi_flit_out_valid      (flit_nw_ne_valid),
    .xi_flit_out_type       (flit_nw_ne_type),
    .xi_flit_out_vc         (flit_nw_ne_vc),
    .xi_flit_out_epoch      (flit_nw_ne_epoch),
    .xi_flit_out_data       (flit_nw_ne_data),
    .xi_credit_out          (credit_ne_nw),
    .xi_credit_in           (credit_nw_ne),

    .yi_flit_in_valid       (flit_sw_nw_valid),
    .yi_flit_in_type        (flit_sw_nw_type),
    .yi_flit_in_vc          (flit_sw_nw_vc),
    .yi_flit_in_epoch       (flit_sw_nw_epoch),
    .yi_flit_in_data        (flit_sw_nw_data),
    .yi_flit_out_valid      (flit_nw_sw_valid),
    .yi_flit_out_type       (flit_nw_sw_type),
    .yi_flit_out_vc         (flit_nw_sw_vc),
    .yi_flit_out_epoch      (flit_nw_sw_epoch),
    .yi_flit_out_data       (flit_nw_sw_data),
    .yi_credit_out          (credit_sw_nw),
    .yi_credit_in           (credit_nw_sw),

    .lc_flit_in_valid       (inject_valid[NW]),
    .lc_flit_in_type        (inject_type[NW]),
    .lc_flit_in_vc          (inject_vc[NW]),
    .lc_flit_in_epoch       (inject_epoch[NW]),
    .lc_flit_in_data        (inject_data[NW]),
    .lc_flit_out_valid      (eject_valid[NW]),
    .lc_flit_out_type       (eject_type[NW]),
    .lc_flit_out_vc         (eject_vc[NW]),
    .lc_flit_out_epoch      (eject_epoch[NW]),
    .lc_flit_out_data       (eject_data[NW]),
    .lc_credit_out          (inject_credit[NW]),
    .lc_credit_in           (eject_credit[NW]),

    .cfg_valid              (cfg_valid[NW]),
    .cfg_write              (cfg_write),
    .cfg_table              (cfg_table),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .cfg_done               (cfg_done[NW]),
    .cfg_rdata              (cfg_rdata[NW]),

    .epoch                  (epoch),
    .draining               (draining),
    .port_dead              (port_dead[NW]),
    .set_busy               (router_set_busy[NW]),
    .discard                (router_discard[NW]),

    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[NW*ROUTER_CHAINS +: ROUTER_CHAINS]),
    .scan_out               (router_scan_out[NW]),
    .clk                    (clk),
    .rst_n                  (core_reset_n)
  );

  router u_router_ne (
    .xo_flit_in_valid       (flit_in_e0_valid),
    .xo_flit_in_type        (flit_in_e0_type),
    .xo_flit_in_vc          (flit_in_e0_vc),
    .xo_flit_in_epoch       (flit_in_e0_epoch),
    .xo_flit_in_data        (flit_in_e0_data),
    .xo_flit_out_valid      (flit_out_e0_valid),
    .xo_flit_out_type       (flit_out_e0_type),
    .xo_flit_out_vc         (flit_out_e0_vc),
    .xo_flit_out_epoch      (flit_out_e0_epoch),
    .xo_flit_out_data       (flit_out_e0_data),
    .xo_credit_out          (credit_out_e0),
    .xo_credit_in           (credit_in_e0),

    .yo_flit_in_valid       (flit_in_n1_valid),
    .yo_flit_in_type        (flit_in_n1_type),
    .yo_flit_in_vc          (flit_in_n1_vc),
    .yo_flit_in_epoch       (flit_in_n1_epoch),
    .yo_flit_in_data        (flit_in_n1_data),
    .yo_flit_out_valid      (flit_out_n1_valid),
    .yo_flit_out_type       (flit_out_n1_type),
    .yo_flit_out_vc         (flit_out_n1_vc),
    .yo_flit_out_epoch      (flit_out_n1_epoch),
    .yo_flit_out_data       (flit_out_n1_data),
    .yo_credit_out          (credit_out_n1),
    .yo_credit_in           (credit_in_n1),

    .xi_flit_in_valid       (flit_nw_ne_valid),
    .xi_flit_in_type        (flit_nw_ne_type),
    .xi_flit_in_vc          (flit_nw_ne_vc),
    .xi_flit_in_epoch       (flit_nw_ne_epoch),
    .xi_flit_in_data        (flit_nw_ne_data),
    .xi_flit_out_valid      (flit_ne_nw_valid),
    .xi_flit_out_type       (flit_ne_nw_type),
    .xi_flit_out_vc         (flit_ne_nw_vc),
    .xi_flit_out_epoch      (flit_ne_nw_epoch),
    .xi_flit_out_data       (flit_ne_nw_data),
    .xi_credit_out          (credit_nw_ne),
    .xi_credit_in           (credit_ne_nw),

    .yi_flit_in_valid       (flit_se_ne_valid),
    .yi_flit_in_type        (flit_se_ne_type),
    .yi_flit_in_vc          (flit_se_ne_vc),
    .yi_flit_in_epoch       (flit_se_ne_epoch),
    .yi_flit_in_data        (flit_se_ne_data),
    .yi_flit_out_valid      (flit_ne_se_valid),
    .yi_flit_out_type       (flit_ne_se_type),
    .yi_flit_out_vc         (flit_ne_se_vc),
    .yi_flit_out_epoch      (flit_ne_se_epoch),
    .yi_flit_out_data       (flit_ne_se_data),
    .yi_credit_out          (credit_se_ne),
    .yi_credit_in           (credit_ne_se),

    .lc_flit_in_valid       (inject_valid[NE]),
    .lc_flit_in_type        (inject_type[NE]),
    .lc_flit_in_vc          (inject_vc[NE]),
    .lc_flit_in_epoch       (inject_epoch[NE]),
    .lc_flit_in_data        (inject_data[NE]),
    .lc_flit_out_valid      (eject_valid[NE]),
    .lc_flit_out_type       (eject_type[NE]),
    .lc_flit_out_vc         (eject_vc[NE]),
    .lc_flit_out_epoch      (eject_epoch[NE]),
    .lc_flit_out_data       (eject_data[NE]),
    .lc_credit_out          (inject_credit[NE]),
    .lc_credit_in           (eject_credit[NE]),

    .cfg_valid              (cfg_valid[NE]),
    .cfg_write              (cfg_write),
    .cfg_table              (cfg_table),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .cfg_done               (cfg_done[NE]),
    .cfg_rdata              (cfg_rdata[NE]),

    .epoch                  (epoch),
    .draining               (draining),
    .port_dead              (port_dead[NE]),
    .set_busy               (router_set_busy[NE]),
    .discard                (router_discard[NE]),

    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[NE*ROUTER_CHAINS +: ROUTER_CHAINS]),
    .scan_out               (router_scan_out[NE]),
    .clk                    (clk),
    .rst_n                  (core_reset_n)
  );

  router u_router_sw (
    .xo_flit_in_valid       (flit_in_w1_valid),
    .xo_flit_in_type        (flit_in_w1_type),
    .xo_flit_in_vc          (flit_in_w1_vc),
    .xo_flit_in_epoch       (flit_in_w1_epoch),
    .xo_flit_in_data        (flit_in_w1_data),
    .xo_flit_out_valid      (flit_out_w1_valid),
    .xo_flit_out_type       (flit_out_w1_type),
    .xo_flit_out_vc         (flit_out_w1_vc),
    .xo_flit_out_epoch      (flit_out_w1_epoch),
    .xo_flit_out_data       (flit_out_w1_data),
    .xo_credit_out          (credit_out_w1),
    .xo_credit_in           (credit_in_w1),

    .yo_flit_in_valid       (flit_in_s0_valid),
    .yo_flit_in_type        (flit_in_s0_type),
    .yo_flit_in_vc          (flit_in_s0_vc),
    .yo_flit_in_epoch       (flit_in_s0_epoch),
    .yo_flit_in_data        (flit_in_s0_data),
    .yo_flit_out_valid      (flit_out_s0_valid),
    .yo_flit_out_type       (flit_out_s0_type),
    .yo_flit_out_vc         (flit_out_s0_vc),
    .yo_flit_out_epoch      (flit_out_s0_epoch),
    .yo_flit_out_data       (flit_out_s0_data),
    .yo_credit_out          (credit_out_s0),
    .yo_credit_in           (credit_in_s0),

    .xi_flit_in_valid       (flit_se_sw_valid),
    .xi_flit_in_type        (flit_se_sw_type),
    .xi_flit_in_vc          (flit_se_sw_vc),
    .xi_flit_in_epoch       (flit_se_sw_epoch),
    .xi_flit_in_data        (flit_se_sw_data),
    .xi_flit_out_valid      (flit_sw_se_valid),
    .xi_flit_out_type       (flit_sw_se_type),
    .xi_flit_out_vc         (flit_sw_se_vc),
    .xi_flit_out_epoch      (flit_sw_se_epoch),
    .xi_flit_out_data       (flit_sw_se_data),
    .xi_credit_out          (credit_se_sw),
    .xi_credit_in           (credit_sw_se),

    .yi_flit_in_valid       (flit_nw_sw_valid),
    .yi_flit_in_type        (flit_nw_sw_type),
    .yi_flit_in_vc          (flit_nw_sw_vc),
    .yi_flit_in_epoch       (flit_nw_sw_epoch),
    .yi_flit_in_data        (flit_nw_sw_data),
    .yi_flit_out_valid      (flit_sw_nw_valid),
    .yi_flit_out_type       (flit_sw_nw_type),
    .yi_flit_out_vc         (flit_sw_nw_vc),
    .yi_flit_out_epoch      (flit_sw_nw_epoch),
    .yi_flit_out_data       (flit_sw_nw_data),
    .yi_credit_out          (credit_nw_sw),
    .yi_credit_in           (credit_sw_nw),

    .lc_flit_in_valid       (inject_valid[SW]),
    .lc_flit_in_type        (inject_type[SW]),
    .lc_flit_in_vc          (inject_vc[SW]),
    .lc_flit_in_epoch       (inject_epoch[SW]),
    .lc_flit_in_data        (inject_data[SW]),
    .lc_flit_out_valid      (eject_valid[SW]),
    .lc_flit_out_type       (eject_type[SW]),
    .lc_flit_out_vc         (eject_vc[SW]),
    .lc_flit_out_epoch      (eject_epoch[SW]),
    .lc_flit_out_data       (eject_data[SW]),
    .lc_credit_out          (inject_credit[SW]),
    .lc_credit_in           (eject_credit[SW]),

    .cfg_valid              (cfg_valid[SW]),
    .cfg_write              (cfg_write),
    .cfg_table              (cfg_table),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .cfg_done               (cfg_done[SW]),
    .cfg_rdata              (cfg_rdata[SW]),

    .epoch                  (epoch),
    .draining               (draining),
    .port_dead              (port_dead[SW]),
    .set_busy               (router_set_busy[SW]),
    .discard                (router_discard[SW]),

    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[SW*ROUTER_CHAINS +: ROUTER_CHAINS]),
    .scan_out               (router_scan_out[SW]),
    .clk                    (clk),
    .rst_n                  (core_reset_n)
  );

  router u_router_se (
    .xo_flit_in_valid       (flit_in_e1_valid),
    .xo_flit_in_type        (flit_in_e1_type),
    .xo_flit_in_vc          (flit_in_e1_vc),
    .xo_flit_in_epoch       (flit_in_e1_epoch),
    .xo_flit_in_data        (flit_in_e1_data),
    .xo_flit_out_valid      (flit_out_e1_valid),
    .xo_flit_out_type       (flit_out_e1_type),
    .xo_flit_out_vc         (flit_out_e1_vc),
    .xo_flit_out_epoch      (flit_out_e1_epoch),
    .xo_flit_out_data       (flit_out_e1_data),
    .xo_credit_out          (credit_out_e1),
    .xo_credit_in           (credit_in_e1),

    .yo_flit_in_valid       (flit_in_s1_valid),
    .yo_flit_in_type        (flit_in_s1_type),
    .yo_flit_in_vc          (flit_in_s1_vc),
    .yo_flit_in_epoch       (flit_in_s1_epoch),
    .yo_flit_in_data        (flit_in_s1_data),
    .yo_flit_out_valid      (flit_out_s1_valid),
    .yo_flit_out_type       (flit_out_s1_type),
    .yo_flit_out_vc         (flit_out_s1_vc),
    .yo_flit_out_epoch      (flit_out_s1_epoch),
    .yo_flit_out_data       (flit_out_s1_data),
    .yo_credit_out          (credit_out_s1),
    .yo_credit_in           (credit_in_s1),

    .xi_flit_in_valid       (flit_sw_se_valid),
    .xi_flit_in_type        (flit_sw_se_type),
    .xi_flit_in_vc          (flit_sw_se_vc),
    .xi_flit_in_epoch       (flit_sw_se_epoch),
    .xi_flit_in_data        (flit_sw_se_data),
    .xi_flit_out_valid      (flit_se_sw_valid),
    .xi_flit_out_type       (flit_se_sw_type),
    .xi_flit_out_vc         (flit_se_sw_vc),
    .xi_flit_out_epoch      (flit_se_sw_epoch),
    .xi_flit_out_data       (flit_se_sw_data),
    .xi_credit_out          (credit_sw_se),
    .xi_credit_in           (credit_se_sw),

    .yi_flit_in_valid       (flit_ne_se_valid),
    .yi_flit_in_type        (flit_ne_se_type),
    .yi_flit_in_vc          (flit_ne_se_vc),
    .yi_flit_in_epoch       (flit_ne_se_epoch),
    .yi_flit_in_data        (flit_ne_se_data),
    .yi_flit_out_valid      (flit_se_ne_valid),
    .yi_flit_out_type       (flit_se_ne_type),
    .yi_flit_out_vc         (flit_se_ne_vc),
    .yi_flit_out_epoch      (flit_se_ne_epoch),
    .yi_flit_out_data       (flit_se_ne_data),
    .yi_credit_out          (credit_ne_se),
    .yi_credit_in           (credit_se_ne),

    .lc_flit_in_valid       (inject_valid[SE]),
    .lc_flit_in_type        (inject_type[SE]),
    .lc_flit_in_vc          (inject_vc[SE]),
    .lc_flit_in_epoch       (inject_epoch[SE]),
    .lc_flit_in_data        (inject_data[SE]),
    .lc_flit_out_valid      (eject_valid[SE]),
    .lc_flit_out_type       (eject_type[SE]),
    .lc_flit_out_vc         (eject_vc[SE]),
    .lc_flit_out_epoch      (eject_epoch[SE]),
    .lc_flit_out_data       (eject_data[SE]),
    .lc_credit_out          (inject_credit[SE]),
    .lc_credit_in           (eject_credit[SE]),

    .cfg_valid              (cfg_valid[SE]),
    .cfg_write              (cfg_write),
    .cfg_table              (cfg_table),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .cfg_done               (cfg_done[SE]),
    .cfg_rdata              (cfg_rdata[SE]),

    .epoch                  (epoch),
    .draining               (draining),
    .port_dead              (port_dead[SE]),
    .set_busy               (router_set_busy[SE]),
    .discard                (router_discard[SE]),

    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[SE*ROUTER_CHAINS +: ROUTER_CHAINS]),
    .scan_out               (router_scan_out[SE]),
    .clk                    (clk),
    .rst_n                  (core_reset_n)
  );

  // resets
  reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_synced_n)
  );

  quad_reset_stretch u_reset_stretch (
    .clk          (clk),
    .reset_in_n   (core_reset_synced_n),
    .reset_out_n  (core_reset_n),
    .reset_next_n (core_reset_next_n),
    .in_reset     (core_in_reset)
  );

  reset_sync u_apb_reset (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .reset_out_n (apb_reset_n)
  );

  // epoch control
  quad_epoch u_epoch (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .register_valid  (register_valid),
    .register_write  (register_write),
    .register_index  (register_index),
    .register_wdata  (register_wdata),
    .register_done   (register_done),
    .register_rdata  (register_rdata),
    .register_error  (register_error),
    .router_set_busy ({router_set_busy[SE], router_set_busy[SW], router_set_busy[NE], router_set_busy[NW]}),
    .ni_set_busy     ({ni_set_busy[SE], ni_set_busy[SW], ni_set_busy[NE], ni_set_busy[NW]}),
    .router_discard  (router_discard),
    .ni_aborted      (ni_aborted),
    .faults          (faults),
    .epoch           (epoch),
    .draining        (draining),
    .route_enable    (route_enable)
  );

  quad_apb u_apb (
    .pclk           (pclk),
    .apb_reset_n    (apb_reset_n),
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .core_in_reset  (core_in_reset),
    .test_mode      (test_mode),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .register_valid (register_valid),
    .register_write (register_write),
    .register_index (register_index),
    .register_wdata (register_wdata),
    .register_done  (register_done),
    .register_rdata (register_rdata),
    .register_error (register_error),
    .epoch          (epoch),
    .draining       (draining),
    .route_enable   (route_enable),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_table      (cfg_table),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_rdata      (cfg_rdata)
  );

  quad_faults u_faults (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .link_fault   (link_fault),
    .faults       (faults),
    .port_dead_nw (port_dead[NW]),
    .port_dead_ne (port_dead[NE]),
    .port_dead_sw (port_dead[SW]),
    .port_dead_se (port_dead[SE])
  );

  quad_ni u_ni_nw (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .rst_next_n     (core_reset_next_n),
    .test_mode      (test_mode),
    .epoch          (epoch),
    .route_enable   (route_enable),
    .inj_valid      (core_nw_inj_valid),
    .inj_data       (core_nw_inj_data),
    .inj_ready      (core_nw_inj_ready),
    .ej_valid       (core_nw_ej_valid),
    .ej_data        (core_nw_ej_data),
    .ej_ready       (core_nw_ej_ready),
    .flit_out_valid (inject_valid[NW]),
    .flit_out_type  (inject_type[NW]),
    .flit_out_vc    (inject_vc[NW]),
    .flit_out_epoch (inject_epoch[NW]),
    .flit_out_data  (inject_data[NW]),
    .credit_in      (inject_credit[NW]),
    .flit_in_valid  (eject_valid[NW]),
    .flit_in_type   (eject_type[NW]),
    .flit_in_data   (eject_data[NW]),
    .credit_out     (eject_credit[NW]),
    .set_busy       (ni_set_busy[NW]),
    .aborted        (ni_aborted[NW])
  );

  quad_ni u_ni_ne (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .rst_next_n     (core_reset_next_n),
    .test_mode      (test_mode),
    .epoch          (epoch),
    .route_enable   (route_enable),
    .inj_valid      (core_ne_inj_valid),
    .inj_data       (core_ne_inj_data),
    .inj_ready      (core_ne_inj_ready),
    .ej_valid       (core_ne_ej_valid),
    .ej_data        (core_ne_ej_data),
    .ej_ready       (core_ne_ej_ready),
    .flit_out_valid (inject_valid[NE]),
    .flit_out_type  (inject_type[NE]),
    .flit_out_vc    (inject_vc[NE]),
    .flit_out_epoch (inject_epoch[NE]),
    .flit_out_data  (inject_data[NE]),
    .credit_in      (inject_credit[NE]),
    .flit_in_valid  (eject_valid[NE]),
    .flit_in_type   (eject_type[NE]),
    .flit_in_data   (eject_data[NE]),
    .credit_out     (eject_credit[NE]),
    .set_busy       (ni_set_busy[NE]),
    .aborted        (ni_aborted[NE])
  );

  quad_ni u_ni_sw (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .rst_next_n     (core_reset_next_n),
    .test_mode      (test_mode),
    .epoch          (epoch),
    .route_enable   (route_enable),
    .inj_valid      (core_sw_inj_valid),
    .inj_data       (core_sw_inj_data),
    .inj_ready      (core_sw_inj_ready),
    .ej_valid       (core_sw_ej_valid),
    .ej_data        (core_sw_ej_data),
    .ej_ready       (core_sw_ej_ready),
    .flit_out_valid (inject_valid[SW]),
    .flit_out_type  (inject_type[SW]),
    .flit_out_vc    (inject_vc[SW]),
    .flit_out_epoch (inject_epoch[SW]),
    .flit_out_data  (inject_data[SW]),
    .credit_in      (inject_credit[SW]),
    .flit_in_valid  (eject_valid[SW]),
    .flit_in_type   (eject_type[SW]),
    .flit_in_data   (eject_data[SW]),
    .credit_out     (eject_credit[SW]),
    .set_busy       (ni_set_busy[SW]),
    .aborted        (ni_aborted[SW])
  );

  quad_ni u_ni_se (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .rst_next_n     (core_reset_next_n),
    .test_mode      (test_mode),
    .epoch          (epoch),
    .route_enable   (route_enable),
    .inj_valid      (core_se_inj_valid),
    .inj_data       (core_se_inj_data),
    .inj_ready      (core_se_inj_ready),
    .ej_valid       (core_se_ej_valid),
    .ej_data        (core_se_ej_data),
    .ej_ready       (core_se_ej_ready),
    .flit_out_valid (inject_valid[SE]),
    .flit_out_type  (inject_type[SE]),
    .flit_out_vc    (inject_vc[SE]),
    .flit_out_epoch (inject_epoch[SE]),
    .flit_out_data  (inject_data[SE]),
    .credit_in      (inject_credit[SE]),
    .flit_in_valid  (eject_valid[SE]),
    .flit_in_type   (eject_type[SE]),
    .flit_in_data   (eject_data[SE]),
    .credit_out     (eject_credit[SE]),
    .set_busy       (ni_set_busy[SE]),
    .aborted        (ni_aborted[SE])
  );

  // router chains pass through, and the top's own chains are stitched in the flow
  assign scan_out = {{(TOP_CLK_CHAINS + PCLK_CHAINS){1'b0}}, router_scan_out[SE], router_scan_out[SW], router_scan_out[NE], router_scan_out[NW]};

endmodule
