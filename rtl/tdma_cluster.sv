// DOTTEREL-TDMA cluster: the spine and four copy partitions
module tdma_cluster #(
  parameter int RET_UPPER_STAGE = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         core0_cmd_valid,
  input  logic [207:0] core0_cmd_data,
  output logic         core0_cmd_ready,
  output logic [31:0]  core0_spad_wr_be,
  output logic [95:0]  core0_spad_wr_addr,
  output logic [255:0] core0_spad_wr_data,
  input  logic [7:0]   core0_spad_grant,
  output logic         core0_bar_valid,
  output logic [3:0]   core0_bar_id,
  output logic [15:0]  core0_bar_bytes,
  output logic         core0_bar_error,

  input  logic         core1_cmd_valid,
  input  logic [207:0] core1_cmd_data,
  output logic         core1_cmd_ready,
  output logic [31:0]  core1_spad_wr_be,
  output logic [95:0]  core1_spad_wr_addr,
  output logic [255:0] core1_spad_wr_data,
  input  logic [7:0]   core1_spad_grant,
  output logic         core1_bar_valid,
  output logic [3:0]   core1_bar_id,
  output logic [15:0]  core1_bar_bytes,
  output logic         core1_bar_error,

  input  logic         core2_cmd_valid,
  input  logic [207:0] core2_cmd_data,
  output logic         core2_cmd_ready,
  output logic [31:0]  core2_spad_wr_be,
  output logic [95:0]  core2_spad_wr_addr,
  output logic [255:0] core2_spad_wr_data,
  input  logic [7:0]   core2_spad_grant,
  output logic         core2_bar_valid,
  output logic [3:0]   core2_bar_id,
  output logic [15:0]  core2_bar_bytes,
  output logic         core2_bar_error,

  input  logic         core3_cmd_valid,
  input  logic [207:0] core3_cmd_data,
  output logic         core3_cmd_ready,
  output logic [31:0]  core3_spad_wr_be,
  output logic [95:0]  core3_spad_wr_addr,
  output logic [255:0] core3_spad_wr_data,
  input  logic [7:0]   core3_spad_grant,
  output logic         core3_bar_valid,
  output logic [3:0]   core3_bar_id,
  output logic [15:0]  core3_bar_bytes,
  output logic         core3_bar_error,

  output logic         net_req_valid,
  output logic [79:0]  net_req_data,
  input  logic         net_req_credit,
  input  logic         net_ret0_valid,
  input  logic [275:0] net_ret0_data,
  output logic         net_ret0_credit,
  input  logic         net_ret1_valid,
  input  logic [275:0] net_ret1_data,
  output logic         net_ret1_credit,

  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic         spine_rst_n;
  logic [3:0]   part_rst_n;
  logic         bus_rst_n;

  logic [3:0]   sec_valid;
  logic [3:0]   sec_ready;
  logic [42:0]  sec_addr [4];
  logic [5:0]   sec_tag [4];
  logic [3:0]   sec_mcast;
  logic [3:0]   sec_dest [4];
  logic [3:0]   sec_last;
  logic [63:0]  sec_entry [4];
  logic [3:0]   port_sec_valid;
  logic [3:0]   port_sec_ready;
  logic [42:0]  port_sec_addr [4];
  logic [5:0]   port_sec_tag [4];
  logic [3:0]   port_sec_mcast;
  logic [3:0]   port_sec_dest [4];
  logic [3:0]   port_sec_last;
  logic [63:0]  port_sec_entry [4];
  logic [3:0]   trk_valid;
  logic [5:0]   trk_tag [4];
  logic [63:0]  trk_entry [4];
  logic [3:0]   ret_valid;
  logic [6:0]   ret_tag [4];
  logic [3:0]   ret_error;
  logic [255:0] ret_data [4];
  logic [3:0]   free_valid;
  logic [5:0]   free_tag [4];
  logic [2:0]   part_err [4];

  logic [3:0]   mcast_request;
  logic [3:0]   mcast_grant;
  logic [5:0]   mcast_tag;
  logic [3:0]   req_valid;
  logic [79:0]  req_data [4];
  logic [3:0]   req_grant;

  logic [1:0]   net_ret_valid;
  logic [275:0] net_ret_data [2];
  logic [1:0]   net_ret_credit;
  logic [1:0]   ret_accepted;

  logic         reg_access;
  logic         reg_write;
  logic [9:0]   reg_offset;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_error;

  // Reset and test
  tdma_spine_reset u_reset (
    .clk         (clk),
    .hclk        (hclk),
    .rst_n       (rst_n),
    .hresetn     (hresetn),
    .test_mode   (test_mode),
    .spine_rst_n (spine_rst_n),
    .part_rst_n  (part_rst_n),
    .bus_rst_n   (bus_rst_n)
  );

  // Sector intake
  for (genvar k = 0; k < 4; k++) begin : g_intake
    tdma_spine_intake u_intake (
      .clk       (clk),
      .rst_n     (spine_rst_n),
      .in_valid  (port_sec_valid[k]),
      .in_ready  (port_sec_ready[k]),
      .in_data   ({port_sec_addr[k], port_sec_tag[k], port_sec_mcast[k], port_sec_dest[k], port_sec_last[k], port_sec_entry[k]}),
      .out_valid (sec_valid[k]),
      .out_ready (sec_ready[k]),
      .out_data  ({sec_addr[k], sec_tag[k], sec_mcast[k], sec_dest[k], sec_last[k], sec_entry[k]})
    );
  end

  // Line grouping
  for (genvar k = 0; k < 4; k++) begin : g_group
    tdma_spine_group #(
      .PART (k)
    ) u_group (
      .clk           (clk),
      .rst_n         (spine_rst_n),
      .sec_valid     (sec_valid[k]),
      .sec_ready     (sec_ready[k]),
      .sec_addr      (sec_addr[k]),
      .sec_tag       (sec_tag[k]),
      .sec_mcast     (sec_mcast[k]),
      .sec_dest      (sec_dest[k]),
      .sec_last      (sec_last[k]),
      .sec_kind      (sec_entry[k][45:44]),
      .mcast_request (mcast_request[k]),
      .mcast_grant   (mcast_grant[k]),
      .mcast_tag     (mcast_tag),
      .req_valid     (req_valid[k]),
      .req_data      (req_data[k]),
      .req_grant     (req_grant[k])
    );
  end

  // Multicast pool
  tdma_spine_mcast u_mcast (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .scan_en       (scan_en),
    .mcast_request (mcast_request),
    .sec_dest      (sec_dest),
    .sec_entry     (sec_entry),
    .mcast_grant   (mcast_grant),
    .mcast_tag     (mcast_tag),
    .trk_valid     (trk_valid),
    .trk_tag       (trk_tag),
    .trk_entry     (trk_entry),
    .free_valid    (free_valid),
    .free_tag      (free_tag)
  );

  // Request arbiter
  tdma_spine_arb u_arb (
    .clk            (clk),
    .rst_n          (spine_rst_n),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_grant      (req_grant),
    .net_req_valid  (net_req_valid),
    .net_req_data   (net_req_data),
    .net_req_credit (net_req_credit)
  );

  // Return router
  assign net_ret_valid = {net_ret1_valid, net_ret0_valid};
  assign net_ret_data[0] = net_ret0_data;
  assign net_ret_data[1] = net_ret1_data;
  assign net_ret0_credit = net_ret_credit[0];
  assign net_ret1_credit = net_ret_credit[1];

  tdma_spine_router #(
    .DEPTH       (6),
    .UPPER_STAGE (RET_UPPER_STAGE)
  ) u_router (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .scan_en      (scan_en),
    .ret_valid    (net_ret_valid),
    .ret_data     (net_ret_data),
    .ret_credit   (net_ret_credit),
    .ret_accepted (ret_accepted),
    .part_valid   (ret_valid),
    .part_tag     (ret_tag),
    .part_error   (ret_error),
    .part_data    (ret_data)
  );

  // Configuration registers
  tdma_spine_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr[11:2]),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .clk           (clk),
    .bus_rst_n     (bus_rst_n),
    .spine_rst_n   (spine_rst_n),
    .reg_access    (reg_access),
    .reg_write     (reg_write),
    .reg_offset    (reg_offset),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error)
  );

  tdma_spine_regs u_regs (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .access       (reg_access),
    .write        (reg_write),
    .offset       (reg_offset),
    .wdata        (reg_wdata),
    .rdata        (reg_rdata),
    .error        (reg_error),
    .part_err     (part_err),
    .ret_accepted (ret_accepted)
  );

  // Partition 0
  tdma_copy u_part0 (
    .clk              (clk),
    .rst_n            (part_rst_n[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .cmd_valid        (core0_cmd_valid),
    .cmd_data         (core0_cmd_data),
    .cmd_ready        (core0_cmd_ready),
    .spad_wr_be       (core0_spad_wr_be),
    .spad_wr_addr     (core0_spad_wr_addr),
    .spad_wr_data     (core0_spad_wr_data),
    .spad_grant       (core0_spad_grant),
    .bar_valid        (core0_bar_valid),
    .bar_id           (core0_bar_id),
    .bar_bytes        (core0_bar_bytes),
    .bar_error        (core0_bar_error),
    .spine_sec_valid  (port_sec_valid[0]),
    .spine_sec_ready  (port_sec_ready[0]),
    .spine_sec_addr   (port_sec_addr[0]),
    .spine_sec_tag    (port_sec_tag[0]),
    .spine_sec_mcast  (port_sec_mcast[0]),
    .spine_sec_dest   (port_sec_dest[0]),
    .spine_sec_last   (port_sec_last[0]),
    .spine_sec_entry  (port_sec_entry[0]),
    .spine_trk_valid  (trk_valid[0]),
    .spine_trk_tag    (trk_tag[0]),
    .spine_trk_entry  (trk_entry[0]),
    .spine_ret_valid  (ret_valid[0]),
    .spine_ret_tag    (ret_tag[0]),
    .spine_ret_error  (ret_error[0]),
    .spine_ret_data   (ret_data[0]),
    .spine_free_valid (free_valid[0]),
    .spine_free_tag   (free_tag[0]),
    .spine_err        (part_err[0])
  );

  // Partition 1
  tdma_copy u_part1 (
    .clk              (clk),
    .rst_n            (part_rst_n[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .cmd_valid        (core1_cmd_valid),
    .cmd_data         (core1_cmd_data),
    .cmd_ready        (core1_cmd_ready),
    .spad_wr_be       (core1_spad_wr_be),
    .spad_wr_addr     (core1_spad_wr_addr),
    .spad_wr_data     (core1_spad_wr_data),
    .spad_grant       (core1_spad_grant),
    .bar_valid        (core1_bar_valid),
    .bar_id           (core1_bar_id),
    .bar_bytes        (core1_bar_bytes),
    .bar_error        (core1_bar_error),
    .spine_sec_valid  (port_sec_valid[1]),
    .spine_sec_ready  (port_sec_ready[1]),
    .spine_sec_addr   (port_sec_addr[1]),
    .spine_sec_tag    (port_sec_tag[1]),
    .spine_sec_mcast  (port_sec_mcast[1]),
    .spine_sec_dest   (port_sec_dest[1]),
    .spine_sec_last   (port_sec_last[1]),
    .spine_sec_entry  (port_sec_entry[1]),
    .spine_trk_valid  (trk_valid[1]),
    .spine_trk_tag    (trk_tag[1]),
    .spine_trk_entry  (trk_entry[1]),
    .spine_ret_valid  (ret_valid[1]),
    .spine_ret_tag    (ret_tag[1]),
    .spine_ret_error  (ret_error[1]),
    .spine_ret_data   (ret_data[1]),
    .spine_free_valid (free_valid[1]),
    .spine_free_tag   (free_tag[1]),
    .spine_err        (part_err[1])
  );

  // Partition 2
  tdma_copy u_part2 (
    .clk              (clk),
    .rst_n            (part_rst_n[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .cmd_valid        (core2_cmd_valid),
    .cmd_data         (core2_cmd_data),
    .cmd_ready        (core2_cmd_ready),
    .spad_wr_be       (core2_spad_wr_be),
    .spad_wr_addr     (core2_spad_wr_addr),
    .spad_wr_data     (core2_spad_wr_data),
    .spad_grant       (core2_spad_grant),
    .bar_valid        (core2_bar_valid),
    .bar_id           (core2_bar_id),
    .bar_bytes        (core2_bar_bytes),
    .bar_error        (core2_bar_error),
    .spine_sec_valid  (port_sec_valid[2]),
    .spine_sec_ready  (port_sec_ready[2]),
    .spine_sec_addr   (port_sec_addr[2]),
    .spine_sec_tag    (port_sec_tag[2]),
    .spine_sec_mcast  (port_sec_mcast[2]),
    .spine_sec_dest   (port_sec_dest[2]),
    .spine_sec_last   (port_sec_last[2]),
    .spine_sec_entry  (port_sec_entry[2]),
    .spine_trk_valid  (trk_valid[2]),
    .spine_trk_tag    (trk_tag[2]),
    .spine_trk_entry  (trk_entry[2]),
    .spine_ret_valid  (ret_valid[2]),
    .spine_ret_tag    (ret_tag[2]),
    .spine_ret_error  (ret_error[2]),
    .spine_ret_data   (ret_data[2]),
    .spine_free_valid (free_valid[2]),
    .spine_free_tag   (free_tag[2]),
    .spine_err        (part_err[2])
  );

  // Partition 3
  tdma_copy u_part3 (
    .clk              (clk),
    .rst_n            (part_rst_n[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .cmd_valid        (core3_cmd_valid),
    .cmd_data         (core3_cmd_data),
    .cmd_ready        (core3_cmd_ready),
    .spad_wr_be       (core3_spad_wr_be),
    .spad_wr_addr     (core3_spad_wr_addr),
    .spad_wr_data     (core3_spad_wr_data),
    .spad_grant       (core3_spad_grant),
    .bar_valid        (core3_bar_valid),
    .bar_id           (core3_bar_id),
    .bar_bytes        (core3_bar_bytes),
    .bar_error        (core3_bar_error),
    .spine_sec_valid  (port_sec_valid[3]),
    .spine_sec_ready  (port_sec_ready[3]),
    .spine_sec_addr   (port_sec_addr[3]),
    .spine_sec_tag    (port_sec_tag[3]),
    .spine_sec_mcast  (port_sec_mcast[3]),
    .spine_sec_dest   (port_sec_dest[3]),
    .spine_sec_last   (port_sec_last[3]),
    .spine_sec_entry  (port_sec_entry[3]),
    .spine_trk_valid  (trk_valid[3]),
    .spine_trk_tag    (trk_tag[3]),
    .spine_trk_entry  (trk_entry[3]),
    .spine_ret_valid  (ret_valid[3]),
    .spine_ret_tag    (ret_tag[3]),
    .spine_ret_error  (ret_error[3]),
    .spine_ret_data   (ret_data[3]),
    .spine_free_valid (free_valid[3]),
    .spine_free_tag   (free_tag[3]),
    .spine_err        (part_err[3])
  );

  // Scan chains of the spine are stitched in the netlist
  assign scan_out[19:16] = '0;

  // Pins the spine does not decode
  logic unused;
  assign unused = ^{scan_in[19:16], ahb_haddr[31:12], ahb_haddr[1:0], ahb_hsize, ahb_hburst, ahb_hprot, ahb_hmastlock, net_ret0_data[275:268], net_ret1_data[275:268]};

endmodule
