// One node of the configuration ring with a single register stage.
module fle_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,   // synchronous, active low
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        reg_write,    // pulse in the data flit's cycle
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata     // register at reg_addr, combinational
);

  logic       data_phase;     // the next flit is a data flit
  logic       execute;
  logic       write;
  logic [7:0] address;

  logic        header_execute;
  logic [2:0]  header_hop;
  logic [15:0] header_out;
  logic [15:0] data_out;

  // HEADER DECODE
  assign header_hop     = in_data[13:11];
  assign header_execute = !in_data[15] && (header_hop == 3'd0);

  always_comb begin
    header_out = in_data;
    if (header_execute) begin
      header_out[15] = 1'b1;
    end else if (header_hop != 3'd0) begin
      header_out[13:11] = header_hop - 3'd1;
    end
  end

  // DATA FLIT
  assign data_out = (execute && !write) ? reg_rdata : in_data;

  // REGISTER ACCESS
  assign reg_addr  = address;
  assign reg_wdata = in_data;
  assign reg_write = in_valid && data_phase && execute && write;

  // PHASE
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid  <= 1'b0;
      data_phase <= 1'b0;
    end else begin
      out_valid  <= in_valid;
      data_phase <= in_valid && !data_phase;
    end
  end

  // HEADER FIELDS
  always_ff @(posedge ring_clk) begin
    if (in_valid && !data_phase) begin
      execute <= header_execute;
      write   <= in_data[14];
      address <= in_data[7:0];
    end
  end

  // OUTPUT FLIT
  always_ff @(posedge ring_clk) begin
    out_data <= data_phase ? data_out : header_out;
  end

endmodule
