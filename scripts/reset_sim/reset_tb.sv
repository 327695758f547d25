// Four-state reset check of fle_top: control outputs must be known once each reset is applied.
`timescale 1ps/1ps
module reset_tb;

  localparam int CORE_HALF    = 556;       // 1.112 ns
  localparam int RING_HALF    = 5000;      // 10 ns
  localparam int RESET_CYCLES = 16;
  localparam int ERRORS_SHOWN = 20;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(RING_HALF) ring_clk = !ring_clk;

  // IDLE INPUTS
  logic [111:0] lk0_key = '0;
  logic [111:0] lk1_key = '0;
  logic [15:0]  lk0_tag = '0;
  logic [15:0]  lk1_tag = '0;
  logic [255:0] axi_rdata = '0;

  // OUTPUTS
  logic         lk0_ready;
  logic         lk1_ready;
  logic         rs0_valid;
  logic         rs1_valid;
  logic [15:0]  rs0_tag;
  logic [15:0]  rs1_tag;
  logic [23:0]  rs0_handle;
  logic [23:0]  rs1_handle;
  logic [7:0]   rs0_status;
  logic [7:0]   rs1_status;
  logic         axi_arvalid;
  logic [39:0]  axi_araddr;
  logic [5:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rready;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [9:0]   scan_out;

  fle_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .lk0_valid      (1'b0),
    .lk0_ready      (lk0_ready),
    .lk0_key        (lk0_key),
    .lk0_tag        (lk0_tag),
    .lk1_valid      (1'b0),
    .lk1_ready      (lk1_ready),
    .lk1_key        (lk1_key),
    .lk1_tag        (lk1_tag),
    .rs0_valid      (rs0_valid),
    .rs0_ready      (1'b1),
    .rs0_tag        (rs0_tag),
    .rs0_handle     (rs0_handle),
    .rs0_status     (rs0_status),
    .rs1_valid      (rs1_valid),
    .rs1_ready      (1'b1),
    .rs1_tag        (rs1_tag),
    .rs1_handle     (rs1_handle),
    .rs1_status     (rs1_status),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b1),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rid        (6'd0),
    .axi_rresp      (2'd0),
    .axi_rlast      (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  // CHECKS
  // Checks start when both resets are released and go on through each later reset of one
  // domain, since the other domain stays defined meanwhile.
  logic    checking = 1'b0;
  string   phase = "start";
  int      core_checks = 0;
  int      ring_checks = 0;
  int      unknowns = 0;

  task automatic report_unknown(string name, logic [9:0] value);
    unknowns++;
    if (unknowns <= ERRORS_SHOWN) begin
      $error("reset check: %s is %b at %0t ps (%s)", name, value, $time, phase);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown(lk0_ready))   report_unknown("lk0_ready", 10'(lk0_ready));
      if ($isunknown(lk1_ready))   report_unknown("lk1_ready", 10'(lk1_ready));
      if ($isunknown(rs0_valid))   report_unknown("rs0_valid", 10'(rs0_valid));
      if ($isunknown(rs1_valid))   report_unknown("rs1_valid", 10'(rs1_valid));
      if ($isunknown(axi_arvalid)) report_unknown("axi_arvalid", 10'(axi_arvalid));
      if ($isunknown(axi_rready))  report_unknown("axi_rready", 10'(axi_rready));
      if ($isunknown(scan_out))    report_unknown("scan_out", scan_out);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) report_unknown("ring_out_valid", 10'(ring_out_valid));
    end
  end

  // SEQUENCE
  int phase_ns = 3000;
  int core_reset_cycles = RESET_CYCLES;

  task automatic core_reset_alone();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_alone();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("phase_ns=%d", phase_ns));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));

    // Power-up order of the specification: the core leaves reset only after
    // the ring reset has been low for RESET_CYCLES ring cycles.
    fork
      begin
        repeat (RESET_CYCLES) @(negedge ring_clk);
        repeat (core_reset_cycles) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    phase = "both resets released";
    #(phase_ns * 1ns);

    phase = "core reset alone";
    core_reset_alone();
    phase = "after core reset";
    #(phase_ns * 1ns);

    phase = "ring reset alone";
    ring_reset_alone();
    phase = "after ring reset";
    #(phase_ns * 1ns);

    if (unknowns != 0 || core_checks == 0 || ring_checks == 0) begin
      $error("reset check failed: %0d unknown values in %0d core and %0d ring cycles",
             unknowns, core_checks, ring_checks);
    end else begin
      $display("reset check passed: %0d core and %0d ring cycles checked, three phases",
               core_checks, ring_checks);
    end
    $finish;
  end

endmodule
