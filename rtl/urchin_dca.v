// Urchin-DCA top: four root ports, the tracker, the crossbar and the control block.
module urchin_dca #(
    parameter TRACKER_ENTRIES = 36
) (
    input  wire          clk,
    input  wire          rst_n,

    // ROOT PORTS
    input  wire          rp0_valid,
    input  wire [45:0]   rp0_addr,
    input  wire [511:0]  rp0_data,
    input  wire [63:0]   rp0_be,
    input  wire [10:0]   rp0_qh,
    output wire          rp0_ready,

    input  wire          rp1_valid,
    input  wire [45:0]   rp1_addr,
    input  wire [511:0]  rp1_data,
    input  wire [63:0]   rp1_be,
    input  wire [10:0]   rp1_qh,
    output wire          rp1_ready,

    input  wire          rp2_valid,
    input  wire [45:0]   rp2_addr,
    input  wire [511:0]  rp2_data,
    input  wire [63:0]   rp2_be,
    input  wire [10:0]   rp2_qh,
    output wire          rp2_ready,

    input  wire          rp3_valid,
    input  wire [45:0]   rp3_addr,
    input  wire [511:0]  rp3_data,
    input  wire [63:0]   rp3_be,
    input  wire [10:0]   rp3_qh,
    output wire          rp3_ready,

    // MESH STOPS
    output wire          ms0_valid,
    output wire [45:0]   ms0_addr,
    output wire [511:0]  ms0_data,
    output wire [63:0]   ms0_be,
    output wire [6:0]    ms0_slice,
    output wire          ms0_push,
    output wire [6:0]    ms0_tag,
    input  wire          ms0_credit,
    input  wire          ms0_ack_valid,
    input  wire [6:0]    ms0_ack_tag,

    output wire          ms1_valid,
    output wire [45:0]   ms1_addr,
    output wire [511:0]  ms1_data,
    output wire [63:0]   ms1_be,
    output wire [6:0]    ms1_slice,
    output wire          ms1_push,
    output wire [6:0]    ms1_tag,
    input  wire          ms1_credit,
    input  wire          ms1_ack_valid,
    input  wire [6:0]    ms1_ack_tag,

    output wire          ms2_valid,
    output wire [45:0]   ms2_addr,
    output wire [511:0]  ms2_data,
    output wire [63:0]   ms2_be,
    output wire [6:0]    ms2_slice,
    output wire          ms2_push,
    output wire [6:0]    ms2_tag,
    input  wire          ms2_credit,
    input  wire          ms2_ack_valid,
    input  wire [6:0]    ms2_ack_tag,

    output wire          ms3_valid,
    output wire [45:0]   ms3_addr,
    output wire [511:0]  ms3_data,
    output wire [63:0]   ms3_be,
    output wire [6:0]    ms3_slice,
    output wire          ms3_push,
    output wire [6:0]    ms3_tag,
    input  wire          ms3_credit,
    input  wire          ms3_ack_valid,
    input  wire [6:0]    ms3_ack_tag,

    // SNOOP FEEDS
    input  wire          sn0_valid,
    input  wire [45:0]   sn0_addr,
    input  wire [6:0]    sn0_core,
    input  wire          sn1_valid,
    input  wire [45:0]   sn1_addr,
    input  wire [6:0]    sn1_core,

    // REGISTER RING
    input  wire          rr_clk,
    input  wire          rr_rst_n,
    input  wire          rr_in_valid,
    input  wire [1:0]    rr_in_op,
    input  wire [3:0]    rr_in_hop,
    input  wire [15:0]   rr_in_addr,
    input  wire [63:0]   rr_in_data,
    output wire          rr_out_valid,
    output wire [1:0]    rr_out_op,
    output wire [3:0]    rr_out_hop,
    output wire [15:0]   rr_out_addr,
    output wire [63:0]   rr_out_data,

    // TEST
    input  wire          scan_en,
    input  wire          test_mode,
    input  wire [16:0]   scan_in,
    output wire [16:0]   scan_out
);

    // RESET AND INIT SWEEP
    wire       early_rst;
    wire       rst;
    wire       sweep_active;
    wire [7:0] sweep_row;
    wire       sweep_done;

    dca_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .early_rst (early_rst),
        .rst       (rst)
    );

    dca_init_sweep u_init_sweep (
        .clk          (clk),
        .rst          (rst),
        .sweep_active (sweep_active),
        .sweep_row    (sweep_row),
        .sweep_done   (sweep_done)
    );

    // ROOT PORT PINS BY PORT
    wire [3:0]    rp_valid = {rp3_valid, rp2_valid, rp1_valid, rp0_valid};
    wire [183:0]  rp_addr = {rp3_addr, rp2_addr, rp1_addr, rp0_addr};
    wire [2047:0] rp_data = {rp3_data, rp2_data, rp1_data, rp0_data};
    wire [255:0]  rp_be = {rp3_be, rp2_be, rp1_be, rp0_be};
    wire [43:0]   rp_qh = {rp3_qh, rp2_qh, rp1_qh, rp0_qh};
    wire [3:0]    rp_ready;

    assign rp0_ready = rp_ready[0];
    assign rp1_ready = rp_ready[1];
    assign rp2_ready = rp_ready[2];
    assign rp3_ready = rp_ready[3];

    // PORT FRONT ENDS AND AFFINITY TABLES
    wire [3:0]    stage3_load;
    wire [43:0]   load_qh;
    wire [3:0]    stage3_valid;
    wire [43:0]   stage3_qh;
    wire [35:0]   stage3_target;
    wire [7:0]    stage3_stop;
    wire [3:0]    allow;
    wire [27:0]   tag;
    wire [3:0]    commit;
    wire [3:0]    launch;
    wire [183:0]  launch_addr;
    wire [2047:0] launch_data;
    wire [255:0]  launch_be;
    wire [27:0]   launch_slice;
    wire [3:0]    launch_push;
    wire [27:0]   launch_tag;
    wire [27:0]   map_core;
    wire [31:0]   map_entry;
    wire [15:0]   bank_busy;
    wire [3:0]    aff_rd;
    wire [3:0]    aff_wr;
    wire [1:0]    aff_bank;
    wire [7:0]    aff_row;
    wire [63:0]   aff_wdata;
    wire [255:0]  aff_rdata;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port
            wire        lookup_read;
            wire [1:0]  lookup_bank;
            wire [7:0]  lookup_row;
            wire [1:0]  word_bank;
            wire [63:0] lookup_word;

            dca_port_front u_front (
                .clk           (clk),
                .rst           (rst),
                .early_rst     (early_rst),
                .scan_en       (scan_en),
                .sweep_done    (sweep_done),
                .rp_valid      (rp_valid[p]),
                .rp_addr       (rp_addr[p*46 +: 46]),
                .rp_data       (rp_data[p*512 +: 512]),
                .rp_be         (rp_be[p*64 +: 64]),
                .rp_qh         (rp_qh[p*11 +: 11]),
                .rp_ready      (rp_ready[p]),
                .lookup_read   (lookup_read),
                .lookup_bank   (lookup_bank),
                .lookup_row    (lookup_row),
                .word_bank     (word_bank),
                .lookup_word   (lookup_word),
                .learn_write   (aff_wr[p]),
                .learn_bank    (aff_bank),
                .learn_row     (aff_row),
                .learn_wdata   (aff_wdata),
                .map_core      (map_core[p*7 +: 7]),
                .map_entry     (map_entry[p*8 +: 8]),
                .stage3_load   (stage3_load[p]),
                .load_qh       (load_qh[p*11 +: 11]),
                .stage3_valid  (stage3_valid[p]),
                .stage3_qh     (stage3_qh[p*11 +: 11]),
                .stage3_target (stage3_target[p*9 +: 9]),
                .commit        (commit[p]),
                .tag           (tag[p*7 +: 7]),
                .launch        (launch[p]),
                .launch_addr   (launch_addr[p*46 +: 46]),
                .launch_data   (launch_data[p*512 +: 512]),
                .launch_be     (launch_be[p*64 +: 64]),
                .launch_slice  (launch_slice[p*7 +: 7]),
                .launch_push   (launch_push[p]),
                .launch_tag    (launch_tag[p*7 +: 7])
            );

            dca_affinity_table u_table (
                .clk          (clk),
                .scan_en      (scan_en),
                .sweep_active (sweep_active),
                .sweep_row    (sweep_row),
                .lookup_read  (lookup_read),
                .lookup_bank  (lookup_bank),
                .lookup_row   (lookup_row),
                .word_bank    (word_bank),
                .lookup_word  (lookup_word),
                .learn_read   (aff_rd[p]),
                .learn_write  (aff_wr[p]),
                .learn_bank   (aff_bank),
                .learn_row    (aff_row),
                .learn_wdata  (aff_wdata),
                .learn_rdata  (aff_rdata[p*64 +: 64]),
                .bank_busy    (bank_busy[p*4 +: 4])
            );

            // The stop is the top two bits of the target slice.
            assign stage3_stop[p*2 +: 2] = stage3_target[p*9+5 +: 2];
        end
    endgenerate

    // TRACKER
    wire [3:0]  ack_valid;
    wire [27:0] ack_tag;
    wire [2:0]  stray_acks;

    dca_tracker #(
        .ENTRIES (TRACKER_ENTRIES)
    ) u_tracker (
        .clk        (clk),
        .rst        (rst),
        .s3_load    (stage3_load),
        .s2_qh      (load_qh),
        .s3_valid   (stage3_valid),
        .s3_qh      (stage3_qh),
        .s3_target  (stage3_target),
        .allow      (allow),
        .tag        (tag),
        .commit     (commit),
        .ack_valid  (ack_valid),
        .ack_tag    (ack_tag),
        .stray_acks (stray_acks)
    );

    // CROSSBAR AND MESH STOP PINS
    wire [3:0]    ms_valid;
    wire [183:0]  ms_addr;
    wire [2047:0] ms_data;
    wire [255:0]  ms_be;
    wire [27:0]   ms_slice;
    wire [3:0]    ms_push;
    wire [27:0]   ms_tag;

    dca_crossbar u_crossbar (
        .clk          (clk),
        .rst          (rst),
        .early_rst    (early_rst),
        .scan_en      (scan_en),
        .stage3_load  (stage3_load),
        .stage3_stop  (stage3_stop),
        .allow        (allow),
        .commit       (commit),
        .launch       (launch),
        .launch_addr  (launch_addr),
        .launch_data  (launch_data),
        .launch_be    (launch_be),
        .launch_slice (launch_slice),
        .launch_push  (launch_push),
        .launch_tag   (launch_tag),
        .ms_valid     (ms_valid),
        .ms_addr      (ms_addr),
        .ms_data      (ms_data),
        .ms_be        (ms_be),
        .ms_slice     (ms_slice),
        .ms_push      (ms_push),
        .ms_tag       (ms_tag),
        .ms_credit    ({ms3_credit, ms2_credit, ms1_credit, ms0_credit}),
        .ms_ack_valid ({ms3_ack_valid, ms2_ack_valid, ms1_ack_valid, ms0_ack_valid}),
        .ms_ack_tag   ({ms3_ack_tag, ms2_ack_tag, ms1_ack_tag, ms0_ack_tag}),
        .ack_valid    (ack_valid),
        .ack_tag      (ack_tag)
    );

    assign ms0_valid = ms_valid[0];
    assign ms0_addr = ms_addr[45:0];
    assign ms0_data = ms_data[511:0];
    assign ms0_be = ms_be[63:0];
    assign ms0_slice = ms_slice[6:0];
    assign ms0_push = ms_push[0];
    assign ms0_tag = ms_tag[6:0];

    assign ms1_valid = ms_valid[1];
    assign ms1_addr = ms_addr[91:46];
    assign ms1_data = ms_data[1023:512];
    assign ms1_be = ms_be[127:64];
    assign ms1_slice = ms_slice[13:7];
    assign ms1_push = ms_push[1];
    assign ms1_tag = ms_tag[13:7];

    assign ms2_valid = ms_valid[2];
    assign ms2_addr = ms_addr[137:92];
    assign ms2_data = ms_data[1535:1024];
    assign ms2_be = ms_be[191:128];
    assign ms2_slice = ms_slice[20:14];
    assign ms2_push = ms_push[2];
    assign ms2_tag = ms_tag[20:14];

    assign ms3_valid = ms_valid[3];
    assign ms3_addr = ms_addr[183:138];
    assign ms3_data = ms_data[2047:1536];
    assign ms3_be = ms_be[255:192];
    assign ms3_slice = ms_slice[27:21];
    assign ms3_push = ms_push[3];
    assign ms3_tag = ms_tag[27:21];

    // CONTROL: LEARNER, RING TABLE, SLICE MAP AND REGISTER RING
    dca_control u_control (
        .clk          (clk),
        .rst          (rst),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .rr_clk       (rr_clk),
        .rr_rst_n     (rr_rst_n),
        .rr_in_valid  (rr_in_valid),
        .rr_in_op     (rr_in_op),
        .rr_in_hop    (rr_in_hop),
        .rr_in_addr   (rr_in_addr),
        .rr_in_data   (rr_in_data),
        .rr_out_valid (rr_out_valid),
        .rr_out_op    (rr_out_op),
        .rr_out_hop   (rr_out_hop),
        .rr_out_addr  (rr_out_addr),
        .rr_out_data  (rr_out_data),
        .sn0_valid    (sn0_valid),
        .sn0_addr     (sn0_addr),
        .sn0_core     (sn0_core),
        .sn1_valid    (sn1_valid),
        .sn1_addr     (sn1_addr),
        .sn1_core     (sn1_core),
        .sweep_active (sweep_active),
        .sweep_row    (sweep_row),
        .sweep_done   (sweep_done),
        .map_core     (map_core),
        .map_entry    (map_entry),
        .stray_acks   (stray_acks),
        .bank_busy    (bank_busy),
        .aff_rd       (aff_rd),
        .aff_wr       (aff_wr),
        .aff_bank     (aff_bank),
        .aff_row      (aff_row),
        .aff_wdata    (aff_wdata),
        .aff_rdata    (aff_rdata)
    );

    // SCAN
    // Chains are stitched into the netlist after placement.
    assign scan_out = 17'd0;

endmodule
