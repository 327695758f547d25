`timescale 1ns/1ps

// REFUSED and core status as the ring reads them across commits and resets.
module fle_commit_status_tb;

  // CLOCKS AND RESETS
  real  period_ns  = 1.111;
  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic         lk0_ready;
  logic         lk1_ready;
  logic         rs0_valid;
  logic [15:0]  rs0_tag;
  logic [23:0]  rs0_handle;
  logic [7:0]   rs0_status;
  logic         rs1_valid;
  logic [15:0]  rs1_tag;
  logic [23:0]  rs1_handle;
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
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data  = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [9:0]   scan_out;
  int           errors = 0;

  localparam logic [7:0] SECRET0     = 8'h00;
  localparam logic [7:0] CONTROL     = 8'h0A;
  localparam logic [7:0] COMMIT      = 8'h0B;
  localparam logic [7:0] CORE_STATUS = 8'h15;

  // DESIGN
  // The lookup and AXI inputs stay idle: no lookup is offered and no read data comes.
  fle_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .lk0_valid      (1'b0),
    .lk0_ready      (lk0_ready),
    .lk0_key        (112'd0),
    .lk0_tag        (16'd0),
    .lk1_valid      (1'b0),
    .lk1_ready      (lk1_ready),
    .lk1_key        (112'd0),
    .lk1_tag        (16'd0),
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
    .axi_rdata      (256'd0),
    .axi_rid        (6'd0),
    .axi_rresp      (2'd0),
    .axi_rlast      (1'b0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  // CLOCK GENERATION
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(period_ns - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin
    #2.713;
    forever begin
      #5.0 ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
    end
  end

  // WATCHDOG
  initial begin
    #200000.0;
    $display("ERROR %0t: watchdog", $realtime);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // RING ACCESS
  // Flits are driven at the falling edge, and a transaction is taken from the ring output
  // by its response bit.
  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                             output logic [15:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {1'b0, write, 3'd0, 3'd0, address};
    @(negedge ring_clk);
    ring_in_data  = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    for (int waited = 0; waited < 40; waited++) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1 && ring_out_data[15] === 1'b1) begin
        @(negedge ring_clk);
        value = ring_out_data;
        return;
      end
    end
    fail($sformatf("no response to the %s of address %02h", write ? "write" : "read", address));
    value = 'x;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    ring_access(1'b1, address, data, ignored);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    ring_access(1'b0, address, 16'd0, value);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endtask

  // COMMIT AND CHECK
  // COMMIT is polled until BUSY clears, then REFUSED must read as expected. Core status
  // follows within 32 ring cycles.
  task automatic wait_commit(input string step, output logic [15:0] value);
    for (int poll = 0; poll < 50; poll++) begin
      ring_read(COMMIT, value);
      if (value[0] === 1'b0)
        return;
    end
    fail($sformatf("%s: COMMIT stays busy", step));
  endtask

  task automatic commit(input string step, input bit refused, input logic [2:0] status);
    logic [15:0] value;
    ring_write(COMMIT, 16'd1);
    wait_commit(step, value);
    if (value[1] !== refused)
      fail($sformatf("%s: REFUSED reads %b, expected %b", step, value[1], refused));
    check_status(step, status);
  endtask

  task automatic check_status(input string step, input logic [2:0] status);
    logic [15:0] value;
    ring_cycles(40);
    ring_read(CORE_STATUS, value);
    if (value[2:0] !== status)
      fail($sformatf("%s: CORE_STATUS reads %03b, expected %03b", step, value[2:0], status));
  endtask

  // STEPS
  initial begin
    logic [15:0] value;

    ring_cycles(12);
    ring_rst_n = 1'b1;
    ring_cycles(2);
    core_rst_n = 1'b1;
    ring_cycles(10);

    // After the resets the core loads the cleared committed set, and no commit was refused.
    wait_commit("after reset", value);
    if (value[1] !== 1'b0)
      fail($sformatf("after reset: REFUSED reads %b", value[1]));
    check_status("after reset", 3'b101);

    // Enable, refuse a new secret while enabled, then accept commits that change nothing,
    // disable, and change the secret while disabled and drained.
    ring_write(CONTROL, 16'd1);
    commit("enable", 1'b0, 3'b111);
    ring_write(SECRET0, 16'h1234);
    commit("new secret while enabled", 1'b1, 3'b111);
    ring_write(SECRET0, 16'h0000);
    commit("unchanged set after a refusal", 1'b0, 3'b111);
    ring_write(SECRET0, 16'h1234);
    commit("second refusal", 1'b1, 3'b111);
    ring_write(SECRET0, 16'h0000);
    ring_write(CONTROL, 16'd0);
    commit("disable", 1'b0, 3'b101);
    ring_write(SECRET0, 16'h1234);
    commit("new secret while disabled", 1'b0, 3'b101);

    // A refusal, then a ring reset, which clears REFUSED.
    ring_write(CONTROL, 16'd1);
    commit("enable again", 1'b0, 3'b111);
    ring_write(SECRET0, 16'h5678);
    commit("third refusal", 1'b1, 3'b111);
    ring_cycles(2);
    ring_rst_n = 1'b0;
    ring_cycles(12);
    ring_rst_n = 1'b1;
    ring_cycles(10);
    ring_read(COMMIT, value);
    if (value[1:0] !== 2'b00)
      fail($sformatf("after a ring reset: COMMIT reads %02b", value[1:0]));

    // A core reset loads the committed set, which the ring reset cleared, so the engine is
    // configured and disabled.
    core_rst_n = 1'b0;
    ring_cycles(12);
    core_rst_n = 1'b1;
    ring_cycles(10);
    wait_commit("after a core reset", value);
    if (value[1] !== 1'b0)
      fail($sformatf("after a core reset: REFUSED reads %b", value[1]));
    check_status("after a core reset", 3'b101);

    $display("commit status checks: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
