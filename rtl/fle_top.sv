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
endmodule
