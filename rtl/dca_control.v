// Control side of the router: register ring node, configuration registers, slice map and learner.
module dca_control (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_mode,
    input  wire         scan_en,

    // REGISTER RING
    input  wire         rr_clk,
    input  wire         rr_rst_n,
    input  wire         rr_in_valid,
    input  wire [1:0]   rr_in_op,
    input  wire [3:0]   rr_in_hop,
    input  wire [15:0]  rr_in_addr,
    input  wire [63:0]  rr_in_data,
    output wire         rr_out_valid,
    output wire [1:0]   rr_out_op,
    output wire [3:0]   rr_out_hop,
    output wire [15:0]  rr_out_addr,
    output wire [63:0]  rr_out_data,

    // SNOOP FEEDS
    input  wire         sn0_valid,
    input  wire [45:0]  sn0_addr,
    input  wire [6:0]   sn0_core,
    input  wire         sn1_valid,
    input  wire [45:0]  sn1_addr,
    input  wire [6:0]   sn1_core,

    // INIT SWEEP
    input  wire         sweep_active,
    input  wire [7:0]   sweep_row,
    input  wire         sweep_done,

    // SLICE MAP LOOKUPS
    input  wire [27:0]  map_core,
    output wire [31:0]  map_entry,    // {push, slice} per port

    // TRACKER
    input  wire [2:0]   stray_acks,

    // AFFINITY REPLICAS
    input  wire [15:0]  bank_busy,
    output wire [3:0]   aff_rd,
    output wire [3:0]   aff_wr,
    output wire [1:0]   aff_bank,
    output wire [7:0]   aff_row,
    output wire [63:0]  aff_wdata,
    input  wire [255:0] aff_rdata
);

    // HANDSHAKE WIRES
    wire        request;
    wire [15:0] request_addr;
    wire [63:0] request_data;
    wire        request_write;
    wire        acknowledge;
    wire        reply_error;
    wire [63:0] reply_data;

    // LEARNER WIRES
    wire        learn_enable;
    wire  [3:0] threshold;
    wire        table_request;
    wire        table_grant;
    wire [63:0] table_rdata;
    wire  [1:0] snoop_drops;
    wire  [1:0] hit_drops;
    wire  [1:0] ring_hits;
    wire        learn_wait;
    wire        retrain;

    // RING NODE
    wire        ring_running;

    dca_ring_node u_ring_node (
        .rr_clk        (rr_clk),
        .rr_rst_n      (rr_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .rr_in_valid   (rr_in_valid),
        .rr_in_op      (rr_in_op),
        .rr_in_hop     (rr_in_hop),
        .rr_in_addr    (rr_in_addr),
        .rr_in_data    (rr_in_data),
        .rr_out_valid  (rr_out_valid),
        .rr_out_op     (rr_out_op),
        .rr_out_hop    (rr_out_hop),
        .rr_out_addr   (rr_out_addr),
        .rr_out_data   (rr_out_data),
        .ring_running  (ring_running),
        .fabric_reset  (rst),
        .request       (request),
        .request_addr  (request_addr),
        .request_data  (request_data),
        .request_write (request_write),
        .acknowledge   (acknowledge),
        .reply_error   (reply_error),
        .reply_data    (reply_data)
    );

    // REGISTERS
    dca_config u_config (
        .clk           (clk),
        .rst           (rst),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .rr_rst_n      (ring_running),
        .request       (request),
        .request_addr  (request_addr),
        .request_data  (request_data[8:0]),
        .request_write (request_write),
        .acknowledge   (acknowledge),
        .reply_error   (reply_error),
        .reply_data    (reply_data),
        .map_core      (map_core),
        .map_entry     (map_entry),
        .threshold     (threshold),
        .learn_enable  (learn_enable),
        .table_request (table_request),
        .table_grant   (table_grant),
        .table_rdata   (table_rdata),
        .sweep_done    (sweep_done),
        .snoop_drops   (snoop_drops),
        .hit_drops     (hit_drops),
        .learn_wait    (learn_wait),
        .stray_acks    (stray_acks),
        .retrain       (retrain),
        .ring_hits     (ring_hits)
    );

    // LEARNER
    dca_learner u_learner (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .sn0_valid     (sn0_valid),
        .sn0_addr      (sn0_addr),
        .sn0_core      (sn0_core),
        .sn1_valid     (sn1_valid),
        .sn1_addr      (sn1_addr),
        .sn1_core      (sn1_core),
        .sweep_active  (sweep_active),
        .sweep_row     (sweep_row),
        .sweep_done    (sweep_done),
        .learn_enable  (learn_enable),
        .threshold     (threshold),
        .table_request (table_request),
        .table_write   (request_write),
        .table_index   (request_addr[10:0]),
        .table_wdata   (request_data),
        .table_grant   (table_grant),
        .table_rdata   (table_rdata),
        .bank_busy     (bank_busy),
        .aff_rd        (aff_rd),
        .aff_wr        (aff_wr),
        .aff_bank      (aff_bank),
        .aff_row       (aff_row),
        .aff_wdata     (aff_wdata),
        .aff_rdata     (aff_rdata),
        .snoop_drops   (snoop_drops),
        .hit_drops     (hit_drops),
        .ring_hits     (ring_hits),
        .learn_wait    (learn_wait),
        .retrain       (retrain)
    );

endmodule
