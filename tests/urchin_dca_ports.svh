  // CLOCK AND RESET
  logic           clk;
  logic           rst_n;

  // ROOT PORTS
  logic           rp0_valid;
  logic [45:0]    rp0_addr;
  logic [511:0]   rp0_data;
  logic [63:0]    rp0_be;
  logic [10:0]    rp0_qh;
  wire            rp0_ready;
  logic           rp1_valid;
  logic [45:0]    rp1_addr;
  logic [511:0]   rp1_data;
  logic [63:0]    rp1_be;
  logic [10:0]    rp1_qh;
  wire            rp1_ready;
  logic           rp2_valid;
  logic [45:0]    rp2_addr;
  logic [511:0]   rp2_data;
  logic [63:0]    rp2_be;
  logic [10:0]    rp2_qh;
  wire            rp2_ready;
  logic           rp3_valid;
  logic [45:0]    rp3_addr;
  logic [511:0]   rp3_data;
  logic [63:0]    rp3_be;
  logic [10:0]    rp3_qh;
  wire            rp3_ready;

  // MESH STOPS
  wire            ms0_valid;
  wire  [45:0]    ms0_addr;
  wire  [511:0]   ms0_data;
  wire  [63:0]    ms0_be;
  wire  [6:0]     ms0_slice;
  wire            ms0_push;
  wire  [6:0]     ms0_tag;
  logic           ms0_credit;
  logic           ms0_ack_valid;
  logic [6:0]     ms0_ack_tag;
  wire            ms1_valid;
  wire  [45:0]    ms1_addr;
  wire  [511:0]   ms1_data;
  wire  [63:0]    ms1_be;
  wire  [6:0]     ms1_slice;
  wire            ms1_push;
  wire  [6:0]     ms1_tag;
  logic           ms1_credit;
  logic           ms1_ack_valid;
  logic [6:0]     ms1_ack_tag;
  wire            ms2_valid;
  wire  [45:0]    ms2_addr;
  wire  [511:0]   ms2_data;
  wire  [63:0]    ms2_be;
  wire  [6:0]     ms2_slice;
  wire            ms2_push;
  wire  [6:0]     ms2_tag;
  logic           ms2_credit;
  logic           ms2_ack_valid;
  logic [6:0]     ms2_ack_tag;
  wire            ms3_valid;
  wire  [45:0]    ms3_addr;
  wire  [511:0]   ms3_data;
  wire  [63:0]    ms3_be;
  wire  [6:0]     ms3_slice;
  wire            ms3_push;
  wire  [6:0]     ms3_tag;
  logic           ms3_credit;
  logic           ms3_ack_valid;
  logic [6:0]     ms3_ack_tag;

  // SNOOP FEEDS
  logic           sn0_valid;
  logic [45:0]    sn0_addr;
  logic [6:0]     sn0_core;
  logic           sn1_valid;
  logic [45:0]    sn1_addr;
  logic [6:0]     sn1_core;

  // REGISTER RING
  logic           rr_clk;
  logic           rr_rst_n;
  logic           rr_in_valid;
  logic [1:0]     rr_in_op;
  logic [3:0]     rr_in_hop;
  logic [15:0]    rr_in_addr;
  logic [63:0]    rr_in_data;
  wire            rr_out_valid;
  wire  [1:0]     rr_out_op;
  wire  [3:0]     rr_out_hop;
  wire  [15:0]    rr_out_addr;
  wire  [63:0]    rr_out_data;

  // TEST
  logic           scan_en;
  logic           test_mode;
  logic [16:0]    scan_in;
  wire  [16:0]    scan_out;

  // Data and handshake inputs at rest, with the clocks, resets and test pins left to the caller
  task automatic idle_inputs();
    rp0_valid = '0;
    rp0_addr = '0;
    rp0_data = '0;
    rp0_be = '0;
    rp0_qh = '0;
    rp1_valid = '0;
    rp1_addr = '0;
    rp1_data = '0;
    rp1_be = '0;
    rp1_qh = '0;
    rp2_valid = '0;
    rp2_addr = '0;
    rp2_data = '0;
    rp2_be = '0;
    rp2_qh = '0;
    rp3_valid = '0;
    rp3_addr = '0;
    rp3_data = '0;
    rp3_be = '0;
    rp3_qh = '0;
    ms0_credit = '0;
    ms0_ack_valid = '0;
    ms0_ack_tag = '0;
    ms1_credit = '0;
    ms1_ack_valid = '0;
    ms1_ack_tag = '0;
    ms2_credit = '0;
    ms2_ack_valid = '0;
    ms2_ack_tag = '0;
    ms3_credit = '0;
    ms3_ack_valid = '0;
    ms3_ack_tag = '0;
    sn0_valid = '0;
    sn0_addr = '0;
    sn0_core = '0;
    sn1_valid = '0;
    sn1_addr = '0;
    sn1_core = '0;
    rr_in_valid = '0;
    rr_in_op = '0;
    rr_in_hop = '0;
    rr_in_addr = '0;
    rr_in_data = '0;
    scan_in = '0;
  endtask
