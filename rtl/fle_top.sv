// Flow lookup engine top: ingress and hash, crossbars, AXI fetch, line staging and ring.
module fle_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // LOOKUP PORTS
  input  logic         lk0_valid,
  output logic         lk0_ready,
  input  logic [111:0] lk0_key,
  input  logic [15:0]  lk0_tag,
  input  logic         lk1_valid,
  output logic         lk1_ready,
  input  logic [111:0] lk1_key,
  input  logic [15:0]  lk1_tag,

  // RESULT PORTS
  output logic         rs0_valid,
  input  logic         rs0_ready,
  output logic [15:0]  rs0_tag,
  output logic [23:0]  rs0_handle,
  output logic [7:0]   rs0_status,
  output logic         rs1_valid,
  input  logic         rs1_ready,
  output logic [15:0]  rs1_tag,
  output logic [23:0]  rs1_handle,
  output logic [7:0]   rs1_status,

  // AXI READ MASTER
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [5:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [5:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // CONFIGURATION RING
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // SCAN
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;

  fle_top_reset u_reset (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .core_reset_n (core_reset_n),
    .ring_reset_n (ring_reset_n)
  );

  // CONFIGURATION AND RING NODE
  logic         configured;
  logic         enabled;
  logic [128:0] secret;
  logic [11:0]  table_base;
  logic         maint_request;
  logic [1:0]   maint_op;
  logic [111:0] maint_key;
  logic         maint_taken;
  logic [3:0]   maint_done;
  logic         drained;
  logic [15:0]  stray_count;
  logic         node_out_valid;
  logic [15:0]  node_out_data;

  logic [1:0]          hash_valid;
  logic [1:0][1:0]     hash_op;
  logic [1:0][111:0]   hash_key;
  logic [1:0][15:0]    hash_tag;
  logic [1:0][7:0]     hash_bucket0;
  logic [1:0][7:0]     hash_bucket1;
  logic [1:0][3:0]     hash_target;

  fle_top_config u_config (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (node_out_valid),
    .ring_out_data  (node_out_data),
    .configured     (configured),
    .enabled        (enabled),
    .secret         (secret),
    .table_base     (table_base),
    .maint_request  (maint_request),
    .maint_op       (maint_op),
    .maint_key      (maint_key),
    .maint_taken    (maint_taken),
    .hash_valid     (hash_valid[0]),
    .hash_op        (hash_op[0]),
    .hash_target    (hash_target[0]),
    .maint_done     (maint_done),
    .drained        (drained),
    .stray_count    (stray_count)
  );

  // INGRESS
  logic [1:0] room;
  logic [1:0] ingress_busy;
  logic       lookups_open;
  logic       maint_taken_unused;

  assign lookups_open = configured && enabled;

  fle_top_ingress u_ingress0 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .lk_valid      (lk0_valid),
    .lk_ready      (lk0_ready),
    .lk_key        (lk0_key),
    .lk_tag        (lk0_tag),
    .enable        (lookups_open),
    .secret        (secret),
    .maint_request (maint_request),
    .maint_op      (maint_op),
    .maint_key     (maint_key),
    .maint_taken   (maint_taken),
    .room          (room[0]),
    .hash_valid    (hash_valid[0]),
    .hash_op       (hash_op[0]),
    .hash_key      (hash_key[0]),
    .hash_tag      (hash_tag[0]),
    .hash_bucket0  (hash_bucket0[0]),
    .hash_bucket1  (hash_bucket1[0]),
    .hash_target   (hash_target[0]),
    .busy          (ingress_busy[0])
  );

  fle_top_ingress u_ingress1 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .lk_valid      (lk1_valid),
    .lk_ready      (lk1_ready),
    .lk_key        (lk1_key),
    .lk_tag        (lk1_tag),
    .enable        (lookups_open),
    .secret        (secret),
    .maint_request (1'b0),
    .maint_op      (2'd0),
    .maint_key     (112'd0),
    .maint_taken   (maint_taken_unused),
    .room          (room[1]),
    .hash_valid    (hash_valid[1]),
    .hash_op       (hash_op[1]),
    .hash_key      (hash_key[1]),
    .hash_tag      (hash_tag[1]),
    .hash_bucket0  (hash_bucket0[1]),
    .hash_bucket1  (hash_bucket1[1]),
    .hash_target   (hash_target[1]),
    .busy          (ingress_busy[1])
  );

  // REQUEST CROSSBAR
  logic [3:0]          req_valid;
  logic [3:0][1:0]     req_op;
  logic [3:0]          req_dir;
  logic [3:0][111:0]   req_key;
  logic [3:0][15:0]    req_tag;
  logic [3:0][7:0]     req_bucket0;
  logic [3:0][7:0]     req_bucket1;
  logic [3:0][1:0]     req_credit;
  logic [1:0][3:0]     res_credit;
  logic                request_busy;

  fle_top_request_xbar u_request_xbar (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .hash_op      (hash_op),
    .hash_key     (hash_key),
    .hash_tag     (hash_tag),
    .hash_bucket0 (hash_bucket0),
    .hash_bucket1 (hash_bucket1),
    .hash_target  (hash_target),
    .room         (room),
    .req_valid    (req_valid),
    .req_op       (req_op),
    .req_dir      (req_dir),
    .req_key      (req_key),
    .req_tag      (req_tag),
    .req_bucket0  (req_bucket0),
    .req_bucket1  (req_bucket1),
    .req_credit   (req_credit),
    .busy         (request_busy)
  );

  // RESULT CROSSBAR
  logic [1:0][3:0]       res_valid;
  logic [1:0][3:0][47:0] res_data;
  logic [1:0]            rs_valid;
  logic [1:0][47:0]      rs_data;
  logic                  result_busy;

  fle_top_result_xbar u_result_xbar (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_credit (res_credit),
    .rs_valid   (rs_valid),
    .rs_ready   ({rs1_ready, rs0_ready}),
    .rs_data    (rs_data),
    .busy       (result_busy)
  );

  assign rs0_valid = rs_valid[0];
  assign {rs0_tag, rs0_handle, rs0_status} = rs_data[0];
  assign rs1_valid = rs_valid[1];
  assign {rs1_tag, rs1_handle, rs1_status} = rs_data[1];

  // FETCH UNIT
  logic [3:0]       fetch_valid;
  logic [3:0][3:0]  fetch_entry;
  logic [3:0][7:0]  fetch_bucket;
  logic [3:0][11:0] fetch_fold;
  logic [3:0]       fetch_ready;
  logic [3:0]       fill_valid;
  logic             fill_beat;
  logic [3:0]       fill_entry;
  logic             fill_error;
  logic [255:0]     fill_data;
  logic [3:0]       fill_credit;
  logic             fetch_busy;

  fle_top_fetch u_fetch (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .running      (configured),
    .table_base   (table_base),
    .fetch_valid  (fetch_valid),
    .fetch_entry  (fetch_entry),
    .fetch_bucket (fetch_bucket),
    .fetch_fold   (fetch_fold),
    .fetch_ready  (fetch_ready),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arid     (axi_arid),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rid      (axi_rid),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .fill_valid   (fill_valid),
    .fill_beat    (fill_beat),
    .fill_entry   (fill_entry),
    .fill_error   (fill_error),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit),
    .stray_count  (stray_count),
    .busy         (fetch_busy)
  );

  assign axi_arlen   = 8'd1;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'd1;
  assign axi_arcache = 4'b0010;
  assign axi_arprot  = 3'b000;

  // SLICES
  logic [4:0]       ring_valid;         // into slice n, and out of slice 3
  logic [4:0][15:0] ring_data;
  logic [3:0]       slice_idle;
  logic [3:0][1:0]  slice_scan_out;

  assign ring_valid[0] = node_out_valid;
  assign ring_data[0]  = node_out_data;

  fle_slice u_slice0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .req_valid      (req_valid[0]),
    .req_op         (req_op[0]),
    .req_dir        (req_dir[0]),
    .req_key        (req_key[0]),
    .req_tag        (req_tag[0]),
    .req_bucket0    (req_bucket0[0]),
    .req_bucket1    (req_bucket1[0]),
    .req_credit     (req_credit[0]),
    .res0_valid     (res_valid[0][0]),
    .res0_tag       (res_data[0][0][47:32]),
    .res0_handle    (res_data[0][0][31:8]),
    .res0_status    (res_data[0][0][7:0]),
    .res0_credit    (res_credit[0][0]),
    .res1_valid     (res_valid[1][0]),
    .res1_tag       (res_data[1][0][47:32]),
    .res1_handle    (res_data[1][0][31:8]),
    .res1_status    (res_data[1][0][7:0]),
    .res1_credit    (res_credit[1][0]),
    .fetch_valid    (fetch_valid[0]),
    .fetch_entry    (fetch_entry[0]),
    .fetch_bucket   (fetch_bucket[0]),
    .fetch_fold     (fetch_fold[0]),
    .fetch_ready    (fetch_ready[0]),
    .fill_valid     (fill_valid[0]),
    .fill_beat      (fill_beat),
    .fill_entry     (fill_entry),
    .fill_error     (fill_error),
    .fill_data      (fill_data),
    .fill_credit    (fill_credit[0]),
    .idle           (slice_idle[0]),
    .maint_done     (maint_done[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .scan_in        ({scan_in[4], scan_in[0]}),
    .scan_out       (slice_scan_out[0])
  );

  fle_slice u_slice1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .req_valid      (req_valid[1]),
    .req_op         (req_op[1]),
    .req_dir        (req_dir[1]),
    .req_key        (req_key[1]),
    .req_tag        (req_tag[1]),
    .req_bucket0    (req_bucket0[1]),
    .req_bucket1    (req_bucket1[1]),
    .req_credit     (req_credit[1]),
    .res0_valid     (res_valid[0][1]),
    .res0_tag       (res_data[0][1][47:32]),
    .res0_handle    (res_data[0][1][31:8]),
    .res0_status    (res_data[0][1][7:0]),
    .res0_credit    (res_credit[0][1]),
    .res1_valid     (res_valid[1][1]),
    .res1_tag       (res_data[1][1][47:32]),
    .res1_handle    (res_data[1][1][31:8]),
    .res1_status    (res_data[1][1][7:0]),
    .res1_credit    (res_credit[1][1]),
    .fetch_valid    (fetch_valid[1]),
    .fetch_entry    (fetch_entry[1]),
    .fetch_bucket   (fetch_bucket[1]),
    .fetch_fold     (fetch_fold[1]),
    .fetch_ready    (fetch_ready[1]),
    .fill_valid     (fill_valid[1]),
    .fill_beat      (fill_beat),
    .fill_entry     (fill_entry),
    .fill_error     (fill_error),
    .fill_data      (fill_data),
    .fill_credit    (fill_credit[1]),
    .idle           (slice_idle[1]),
    .maint_done     (maint_done[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .scan_in        ({scan_in[5], scan_in[1]}),
    .scan_out       (slice_scan_out[1])
  );

  fle_slice u_slice2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .req_valid      (req_valid[2]),
    .req_op         (req_op[2]),
    .req_dir        (req_dir[2]),
    .req_key        (req_key[2]),
    .req_tag        (req_tag[2]),
    .req_bucket0    (req_bucket0[2]),
    .req_bucket1    (req_bucket1[2]),
    .req_credit     (req_credit[2]),
    .res0_valid     (res_valid[0][2]),
    .res0_tag       (res_data[0][2][47:32]),
    .res0_handle    (res_data[0][2][31:8]),
    .res0_status    (res_data[0][2][7:0]),
    .res0_credit    (res_credit[0][2]),
    .res1_valid     (res_valid[1][2]),
    .res1_tag       (res_data[1][2][47:32]),
    .res1_handle    (res_data[1][2][31:8]),
    .res1_status    (res_data[1][2][7:0]),
    .res1_credit    (res_credit[1][2]),
    .fetch_valid    (fetch_valid[2]),
    .fetch_entry    (fetch_entry[2]),
    .fetch_bucket   (fetch_bucket[2]),
    .fetch_fold     (fetch_fold[2]),
    .fetch_ready    (fetch_ready[2]),
    .fill_valid     (fill_valid[2]),
    .fill_beat      (fill_beat),
    .fill_entry     (fill_entry),
    .fill_error     (fill_error),
    .fill_data      (fill_data),
    .fill_credit    (fill_credit[2]),
    .idle           (slice_idle[2]),
    .maint_done     (maint_done[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .scan_in        ({scan_in[6], scan_in[2]}),
    .scan_out       (slice_scan_out[2])
  );

  fle_slice u_slice3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .req_valid      (req_valid[3]),
    .req_op         (req_op[3]),
    .req_dir        (req_dir[3]),
    .req_key        (req_key[3]),
    .req_tag        (req_tag[3]),
    .req_bucket0    (req_bucket0[3]),
    .req_bucket1    (req_bucket1[3]),
    .req_credit     (req_credit[3]),
    .res0_valid     (res_valid[0][3]),
    .res0_tag       (res_data[0][3][47:32]),
    .res0_handle    (res_data[0][3][31:8]),
    .res0_status    (res_data[0][3][7:0]),
    .res0_credit    (res_credit[0][3]),
    .res1_valid     (res_valid[1][3]),
    .res1_tag       (res_data[1][3][47:32]),
    .res1_handle    (res_data[1][3][31:8]),
    .res1_status    (res_data[1][3][7:0]),
    .res1_credit    (res_credit[1][3]),
    .fetch_valid    (fetch_valid[3]),
    .fetch_entry    (fetch_entry[3]),
    .fetch_bucket   (fetch_bucket[3]),
    .fetch_fold     (fetch_fold[3]),
    .fetch_ready    (fetch_ready[3]),
    .fill_valid     (fill_valid[3]),
    .fill_beat      (fill_beat),
    .fill_entry     (fill_entry),
    .fill_error     (fill_error),
    .fill_data      (fill_data),
    .fill_credit    (fill_credit[3]),
    .idle           (slice_idle[3]),
    .maint_done     (maint_done[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .scan_in        ({scan_in[7], scan_in[3]}),
    .scan_out       (slice_scan_out[3])
  );

  assign ring_out_valid = ring_valid[4];
  assign ring_out_data  = ring_data[4];

  // DRAIN STATUS
  always_ff @(posedge core_clk) begin
    drained <= (&slice_idle) && !ingress_busy[0] && !ingress_busy[1]
            && !request_busy && !result_busy && !fetch_busy;
  end

  // SCAN
  // The top's own chains on bits 8 and 9 are stitched by the flow.
  for (genvar n = 0; n < 4; n++) begin : g_scan
    assign scan_out[n]     = scan_en && slice_scan_out[n][0];
    assign scan_out[4 + n] = scan_en && slice_scan_out[n][1];
  end

  assign scan_out[9:8] = 2'b00;

  // UNUSED
  logic unused;
  assign unused = &{1'b0, scan_in[9:8], maint_taken_unused, hash_valid[1]};

endmodule
