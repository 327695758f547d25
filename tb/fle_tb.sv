`timescale 1ns/1ps

module fle_tb;
  import fle_tb_pkg::*;
  import fle_ref_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns  = 1.111;
  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // LOOKUP PORTS
  logic         lk0_valid;
  logic         lk0_ready;
  logic [111:0] lk0_key;
  logic [15:0]  lk0_tag;
  logic         lk1_valid;
  logic         lk1_ready;
  logic [111:0] lk1_key;
  logic [15:0]  lk1_tag;

  // RESULT PORTS
  logic         rs0_valid;
  logic         rs0_ready;
  logic [15:0]  rs0_tag;
  logic [23:0]  rs0_handle;
  logic [7:0]   rs0_status;
  logic         rs1_valid;
  logic         rs1_ready;
  logic [15:0]  rs1_tag;
  logic [23:0]  rs1_handle;
  logic [7:0]   rs1_status;

  // AXI READ CHANNELS
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [5:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [5:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  // RING AND SCAN
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  // DESIGN
  fle_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .lk0_valid      (lk0_valid),
    .lk0_ready      (lk0_ready),
    .lk0_key        (lk0_key),
    .lk0_tag        (lk0_tag),
    .lk1_valid      (lk1_valid),
    .lk1_ready      (lk1_ready),
    .lk1_key        (lk1_key),
    .lk1_tag        (lk1_tag),
    .rs0_valid      (rs0_valid),
    .rs0_ready      (rs0_ready),
    .rs0_tag        (rs0_tag),
    .rs0_handle     (rs0_handle),
    .rs0_status     (rs0_status),
    .rs1_valid      (rs1_valid),
    .rs1_ready      (rs1_ready),
    .rs1_tag        (rs1_tag),
    .rs1_handle     (rs1_handle),
    .rs1_status     (rs1_status),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rid        (axi_rid),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH COMPONENTS
  fle_lookup_driver #(.PORT(0)) u_lookup0 (
    .clk   (core_clk),
    .valid (lk0_valid),
    .ready (lk0_ready),
    .key   (lk0_key),
    .tag   (lk0_tag)
  );

  fle_lookup_driver #(.PORT(1)) u_lookup1 (
    .clk   (core_clk),
    .valid (lk1_valid),
    .ready (lk1_ready),
    .key   (lk1_key),
    .tag   (lk1_tag)
  );

  fle_result_monitor #(.PORT(0)) u_result0 (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .valid  (rs0_valid),
    .ready  (rs0_ready),
    .tag    (rs0_tag),
    .handle (rs0_handle),
    .status (rs0_status)
  );

  fle_result_monitor #(.PORT(1)) u_result1 (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .valid  (rs1_valid),
    .ready  (rs1_ready),
    .tag    (rs1_tag),
    .handle (rs1_handle),
    .status (rs1_status)
  );

  fle_axi_memory u_memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arid    (axi_arid),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arcache (axi_arcache),
    .arprot  (axi_arprot),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rid     (axi_rid),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  fle_ring_driver u_ring (
    .clk       (ring_clk),
    .sync_clk  (core_clk),
    .rst_n     (ring_rst_n),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // RUN SETTINGS
  string      test_name   = "workload";
  int         seed        = 1;
  fle_random  random;
  longint     cycle_limit = 100000;
  longint     stall_limit = 20000;
  bit         finished    = 1'b0;

  // Working copy of the configuration as the bench expects it
  secret_t    work_secret = '0;
  bit [11:0]  work_base   = '0;

  // Bench bookkeeping
  bit         bucket_used [bit [10:0]];
  bit [23:0]  next_handle = 24'h000001;
  bit [15:0]  counters_before [4][8];
  bit [15:0]  counters_after  [4][8];
  longint     fetches_before [4];
  longint     codes_before [4][4];
  longint     lookups_before [4];

  // CLOCK GENERATION
  // The high phase is rounded to the picosecond and the low phase takes the rest, so the
  // period is exact.
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(period_ns - high);
      core_cycle++;
      core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  // The ring clock starts at an odd offset so that its edges walk across the core clock.
  initial begin
    #3.217;
    forever begin
      #5.0 ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
    end
  end

  // RESET AND PORT WATCH
  // The synchronizer and the port registers take a few edges after the core reset pin falls.
  // From then on every port must be idle. It stays idle for a while after the release, because
  // the configuration is first loaded across the ring clock domain.
  localparam int RESET_GRACE     = 6;
  localparam int QUIET_AFTER     = 9;
  localparam int RREADY_QUIET    = 3;
  int     core_low_edges  = 0;
  int     core_run_edges  = 0;
  longint core_resets     = 0;
  longint progress_cycle  = 0;
  longint seen_results    = 0;

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_low_edges++;
      core_run_edges = 0;
    end else begin
      core_low_edges = 0;
      core_run_edges++;
    end

    if (core_low_edges == RESET_GRACE && model != null) begin
      model.core_reset();
      core_resets++;
    end

    // Nothing is judged before the first core reset has acted, since the design starts from
    // random state.
    if (core_resets > 0) begin
      if (core_rst_n === 1'b0 && core_low_edges > RESET_GRACE) begin
        if (lk0_ready !== 1'b0 || lk1_ready !== 1'b0 || rs0_valid !== 1'b0 || rs1_valid !== 1'b0
            || axi_arvalid !== 1'b0 || axi_rready !== 1'b0)
          report_error($sformatf("core reset held: lk_ready %b%b rs_valid %b%b arvalid %b rready %b, all must be low",
                                 lk0_ready, lk1_ready, rs0_valid, rs1_valid, axi_arvalid, axi_rready));
      end
      if (core_rst_n === 1'b1 && core_resets > 0 && core_run_edges <= QUIET_AFTER) begin
        if (lk0_ready !== 1'b0 || lk1_ready !== 1'b0 || rs0_valid !== 1'b0 || rs1_valid !== 1'b0 || axi_arvalid !== 1'b0)
          report_error($sformatf("edge %0d after core reset: lk_ready %b%b rs_valid %b%b arvalid %b, all must be low",
                                 core_run_edges - 1, lk0_ready, lk1_ready, rs0_valid, rs1_valid, axi_arvalid));
        if (core_run_edges <= RREADY_QUIET && axi_rready !== 1'b0)
          report_error($sformatf("edge %0d after core reset: axi_rready is high", core_run_edges - 1));
      end
      if (core_rst_n === 1'b1) begin
        if (lk0_ready !== 1'b0 && lk0_ready !== 1'b1 || lk1_ready !== 1'b0 && lk1_ready !== 1'b1
            || axi_arvalid !== 1'b0 && axi_arvalid !== 1'b1 || axi_rready !== 1'b0 && axi_rready !== 1'b1)
          report_error("a control output of the core is unknown");
        if (scan_out !== '0)
          report_error($sformatf("scan_out is %b in functional mode", scan_out));
      end
    end
  end

  // WATCHDOGS
  always @(posedge core_clk) begin
    if (model != null) begin
      if (model.total_outstanding() == 0 || model.result_count[0] + model.result_count[1] != seen_results) begin
        progress_cycle = core_cycle;
        seen_results   = model.result_count[0] + model.result_count[1];
      end
      if (core_cycle - progress_cycle > stall_limit) begin
        report_error($sformatf("no result for %0d cycles with %0d and %0d lookups outstanding", stall_limit,
                               model.outstanding(0), model.outstanding(1)));
        finish_bench();
      end
    end
    if (core_cycle > cycle_limit) begin
      report_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      finish_bench();
    end
    if (error_count >= 10)
      finish_bench();
  end

  // COMMAND ENTRY
  // A maintenance command enters in a cycle in which lk0_ready is held low, so with port 0
  // idle its fall marks the entry.
  longint lk0_fall_cycle = 0;
  logic   lk0_ready_was  = 1'b0;

  always @(negedge core_clk) begin
    if (lk0_ready_was === 1'b1 && lk0_ready === 1'b0)
      lk0_fall_cycle = core_cycle;
    lk0_ready_was = lk0_ready;
  end

  // VERDICT
  task automatic finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, error_count);
      $error("test %s failed with %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  // TIME
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Test steps resume on a core edge, so that they never race the core-side components.
  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
    @(posedge core_clk);
  endtask

  task automatic wait_ready(int limit = 4000);
    int waited;
    waited = 0;
    while (!(lk0_ready === 1'b1 && lk1_ready === 1'b1) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      report_error($sformatf("lk0_ready and lk1_ready did not rise within %0d cycles", limit));
  endtask

  // Every accepted lookup answered, then a quiet stretch
  task automatic drain(int limit = 30000);
    int waited;
    u_lookup0.stream_on = 1'b0;
    u_lookup1.stream_on = 1'b0;
    waited = 0;
    while ((model.total_outstanding() > 0 || !u_lookup0.idle() || !u_lookup1.idle()) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      report_error($sformatf("drain: %0d and %0d lookups still unanswered after %0d cycles", model.outstanding(0),
                             model.outstanding(1), limit));
    if (waited >= limit && model.outstanding(1) > 0)
      $display("oldest unanswered on port 1: tag %h key %h accepted cycle %0d", model.outstanding1[0].tag,
               model.outstanding1[0].key, model.outstanding1[0].accepted);
    cycles(40);
  endtask

  // One lookup on its own, returning its code and latency
  task automatic lookup_alone(int port, key_t key, int expect_code, output int code, output longint latency);
    longint answered;
    answered = model.result_count[port];
    if (port == 0)
      u_lookup0.push(key, expect_code);
    else
      u_lookup1.push(key, expect_code);
    for (int waited = 0; waited < 5000 && model.result_count[port] == answered; waited++)
      @(posedge core_clk);
    code    = model.last_code[port];
    latency = model.last_latency[port];
  endtask

  task automatic lookup_wait(int port, key_t key, int expect_code);
    int     code;
    longint latency;
    lookup_alone(port, key, expect_code, code, latency);
    cycles(4);
  endtask

  // RING ACCESS
  task automatic write_set(secret_t secret, bit [11:0] base, bit enable);
    bit ok;
    for (int i = 0; i < 8; i++)
      u_ring.queue_request(1'b1, 0, REG_SECRET0 + 8'(i), secret[16 * i +: 16]);
    u_ring.queue_request(1'b1, 0, REG_SECRET8, {15'd0, secret[128]});
    u_ring.queue_request(1'b1, 0, REG_TABLE_BASE, {4'd0, base});
    u_ring.queue_request(1'b1, 0, REG_CONTROL, {15'd0, enable});
    u_ring.exchange(ok);
  endtask

  task automatic wait_commit(output bit [15:0] status);
    int polls;
    polls = 0;
    do begin
      u_ring.read(0, REG_COMMIT, status);
      polls++;
    end while (status[COMMIT_BUSY] && polls < 200);
    if (status[COMMIT_BUSY])
      report_error("COMMIT stayed BUSY");
  endtask

  task automatic poll_maint(int limit, output bit busy);
    bit [15:0] status;
    int polls;
    polls = 0;
    do begin
      u_ring.read(0, REG_MAINT_CMD, status);
      polls++;
    end while (status[0] && polls < limit);
    busy = status[0];
  endtask

  task automatic wait_maint();
    bit busy;
    poll_maint(400, busy);
    if (busy)
      report_error("MAINT_CMD stayed BUSY");
  endtask

  // Writes the set, commits it and checks the verdict. An accepted set becomes the bench's
  // expected working copy.
  task automatic configure(secret_t secret, bit [11:0] base, bit enable, bit expect_refused);
    bit [15:0] status;
    write_set(secret, base, enable);
    u_ring.write(0, REG_COMMIT, 16'h0001);
    wait_commit(status);
    if (status[COMMIT_REFUSED] != expect_refused)
      report_error($sformatf("commit of secret %h base %h enable %0d was %s, expected %s", secret, base, enable,
                             status[COMMIT_REFUSED] ? "refused" : "accepted", expect_refused ? "refused" : "accepted"));
    if (!status[COMMIT_REFUSED]) begin
      work_secret = secret;
      work_base   = base;
      model.dram.secret = secret;
      model.dram.base   = base;
    end
  endtask

  task automatic core_status(output bit [15:0] status);
    ring_cycles(40);
    u_ring.read(0, REG_CORE_STATUS, status);
  endtask

  task automatic expect_core_status(bit [2:0] mask, bit [2:0] value, string when);
    bit [15:0] status;
    core_status(status);
    if ((status[2:0] & mask) != value)
      report_error($sformatf("%s: CORE_STATUS is %b, expected %b in the bits %b", when, status[2:0], value, mask));
  endtask

  task automatic start_invalidate(key_t key);
    bit ok;
    model.maint_start(1'b0, key);
    for (int i = 0; i < 7; i++)
      u_ring.queue_request(1'b1, 0, REG_MAINT_KEY0 + 8'(i), key[16 * i +: 16]);
    u_ring.queue_request(1'b1, 0, REG_MAINT_CMD, 16'd1);
    u_ring.exchange(ok);
  endtask

  task automatic invalidate(key_t key);
    start_invalidate(key);
    wait_maint();
    model.maint_done();
  endtask

  task automatic flush();
    model.maint_start(1'b1, '0);
    u_ring.write(0, REG_MAINT_CMD, 16'd2);
    wait_maint();
    model.maint_done();
  endtask

  // A command against a pending fetch marks the entry and stays busy until that entry has
  // retired. BUSY must therefore hold for as long as the memory holds the fetch, and clear
  // within MAINT_RELEASE_LIMIT ring cycles of its release, with every waiting lookup answered.
  localparam int HELD_POLLS          = 10;
  localparam int MAINT_RELEASE_LIMIT = 60;

  task automatic maint_against_fetch(bit all, key_t key, index_t held);
    bit [15:0] status;
    longint    answered;
    longint    released;
    string     command;
    command  = all ? "flush" : "invalidate";
    answered = model.result_count[0] + model.result_count[1];
    if (all) begin
      model.maint_start(1'b1, '0);
      u_ring.write(0, REG_MAINT_CMD, 16'd2);
    end else begin
      start_invalidate(key);
    end

    // Fetch held
    for (int poll = 0; poll < HELD_POLLS; poll++) begin
      u_ring.read(0, REG_MAINT_CMD, status);
      if (!status[0]) begin
        report_error($sformatf("%s cleared BUSY at poll %0d while the fetch of bucket %h was held", command, poll, held));
        break;
      end
    end
    if (model.result_count[0] + model.result_count[1] != answered)
      report_error($sformatf("%0d lookups were answered while the fetch of bucket %h was held",
                             model.result_count[0] + model.result_count[1] - answered, held));

    // Fetch released
    u_memory.release_index(held);
    released = u_ring.ring_cycle;
    do
      u_ring.read(0, REG_MAINT_CMD, status);
    while (status[0] && u_ring.ring_cycle - released <= MAINT_RELEASE_LIMIT);
    if (status[0])
      report_error($sformatf("%s stayed BUSY for %0d ring cycles after the fetch of bucket %h was released", command,
                             u_ring.ring_cycle - released, held));
    else if (model.total_outstanding() != 0)
      report_error($sformatf("%s cleared BUSY with %0d and %0d lookups of the marked entry unanswered", command,
                             model.outstanding(0), model.outstanding(1)));
    $display("%s: BUSY read clear %0d ring cycles after the release", command, u_ring.ring_cycle - released);
    if (status[0])
      wait_maint();
    model.maint_done();
  endtask

  task automatic read_all_counters(output bit [15:0] values [4][8]);
    bit [15:0] row [8];
    ring_cycles(40);
    for (int slice = 0; slice < 4; slice++) begin
      u_ring.read_counters(slice, row);
      for (int i = 0; i < 8; i++)
        values[slice][i] = row[i];
    end
  endtask

  task automatic counters_start();
    read_all_counters(counters_before);
    for (int slice = 0; slice < 4; slice++) begin
      fetches_before[slice] = u_memory.slice_fetches[slice];
      lookups_before[slice] = model.slice_lookups[slice];
      for (int code = 0; code < 4; code++)
        codes_before[slice][code] = model.slice_codes[slice][code];
    end
  endtask

  function automatic void counter_check(int slice, int register, string name, longint expected);
    bit [15:0] delta;
    delta = counters_after[slice][register] - counters_before[slice][register];
    if (delta != 16'(expected))
      report_error($sformatf("slice %0d %s advanced by %0d, expected %0d", slice, name, delta, 16'(expected)));
  endfunction

  function automatic longint codes_since(int slice, int code);
    return model.slice_codes[slice][code] - codes_before[slice][code];
  endfunction

  // FLOWS
  function automatic bit [10:0] bucket_name(key_t key, int way);
    return {slice_of(key, model.dram.secret), way[0], bucket_of(key, model.dram.secret, way)};
  endfunction

  function automatic void claim_buckets(key_t key);
    bucket_used[bucket_name(key, 0)] = 1'b1;
    bucket_used[bucket_name(key, 1)] = 1'b1;
  endfunction

  // A new key, optionally of one slice, and optionally with both its table buckets to itself
  // so that nothing can evict it.
  function automatic key_t pick_key(int slice, bit own_buckets);
    key_t key;
    bit   good;
    do begin
      key  = random.key();
      good = slice < 0 || slice_of(key, model.dram.secret) == 2'(slice);
      if (good && own_buckets)
        good = !bucket_used.exists(bucket_name(key, 0)) && !bucket_used.exists(bucket_name(key, 1));
    end while (!good);
    if (own_buckets)
      claim_buckets(key);
    return key;
  endfunction

  function automatic bit [7:0] free_bucket(int slice, int way);
    bit [7:0] bucket;
    do begin
      bucket = 8'(random.below(256));
    end while (bucket_used.exists({2'(slice), way[0], bucket}));
    bucket_used[{2'(slice), way[0], bucket}] = 1'b1;
    return bucket;
  endfunction

  // A key of one slice with both table buckets chosen, varied by a random kernel step so
  // that keys of the same buckets differ.
  function automatic key_t key_with_buckets(int slice, bit [7:0] first, bit [7:0] second);
    key_t      kernel[$];
    key_t      key;
    bit [17:0] target;
    target = {second, first, 2'(slice)};
    hash_kernel(model.dram.secret, 18'h3FFFF, kernel);
    key = variant(key_for_hash(model.dram.secret, target), kernel);
    if (toeplitz(key, model.dram.secret) != target)
      report_error($sformatf("bench: no key for hash %h", target));
    return key;
  endfunction

  function automatic bit [23:0] new_handle();
    bit [63:0] bits;
    bits = random.next();
    next_handle = next_handle + 24'(bits[7:0]) + 24'd1;
    if (next_handle == '0)
      next_handle = 24'd1;
    return next_handle;
  endfunction

  // Places a flow as software would: in its first bucket, or in its second after the first
  // has been filled with other flows, or nowhere. Slot picks the record position.
  function automatic void place_flow(key_t key, int where, int slot = 0);
    index_t    first;
    index_t    second;
    bit [63:0] bits;
    first  = model.dram.index_of(key, 0);
    second = model.dram.index_of(key, 1);
    bits   = random.next();
    // With both buckets at one index there is no second bucket to go to.
    if (where == 1 && first == second)
      where = 0;
    case (where)
      0: begin
        for (int i = 0; i < slot; i++)
          if (model.dram.free_slot(first) >= 0)
            model.dram.set_record(first, model.dram.free_slot(first), random.filler());
        if (model.dram.place(key, new_handle(), bits[5:0]) != 0)
          report_error($sformatf("bench: flow %h did not fit its first bucket", key));
      end
      1: begin
        model.dram.fill(first, random);
        for (int i = 0; i < slot; i++)
          if (model.dram.free_slot(second) >= 0)
            model.dram.set_record(second, model.dram.free_slot(second), random.filler());
        if (model.dram.place(key, new_handle(), bits[5:0]) != 1)
          report_error($sformatf("bench: flow %h did not go to its second bucket", key));
      end
      default: ;
    endcase
  endfunction

  function automatic void rebuild_flows(key_t keys[$], int where[$]);
    model.dram.clear();
    foreach (keys[i])
      place_flow(keys[i], where[i]);
  endfunction

  // Installs each key by one lookup and checks that the next one hits.
  task automatic install(key_t keys[$], bit check_hit);
    foreach (keys[i])
      u_lookup0.push(keys[i], CODE_ANY);
    drain();
    if (check_hit) begin
      foreach (keys[i])
        if (i % 2 == 0)
          u_lookup0.push(keys[i], CODE_HIT);
        else
          u_lookup1.push(keys[i], CODE_HIT);
      drain();
    end
  endtask

  function automatic void stream(key_t keys0[$], key_t keys1[$], int percent);
    u_lookup0.stream_keys    = keys0;
    u_lookup1.stream_keys    = keys1;
    u_lookup0.stream_percent = percent;
    u_lookup1.stream_percent = percent;
    u_lookup0.stream_on      = keys0.size() > 0;
    u_lookup1.stream_on      = keys1.size() > 0;
  endfunction

  function automatic void results_ready(int percent, bit bursts);
    u_result0.ready_percent = percent;
    u_result1.ready_percent = percent;
    u_result0.bursts        = bursts;
    u_result1.bursts        = bursts;
    u_result0.hold_low      = 1'b0;
    u_result1.hold_low      = 1'b0;
  endfunction

  function automatic void memory_latency(int low, int high);
    u_memory.latency_min = low;
    u_memory.latency_max = high;
  endfunction

  function automatic secret_t random_secret();
    bit [63:0] low;
    bit [63:0] middle;
    bit [63:0] high;
    low    = random.next();
    middle = random.next();
    high   = random.next();
    return {high[0], middle, low};
  endfunction

  // WORKLOAD
  // Sustained hashed hits on both ports after a warm-up that installs the working set.
  task automatic test_workload();
    key_t   keys[$];
    longint start_accepts;
    longint start_hits;
    longint start_cycle;
    longint window;
    real    rate;

    memory_latency(20, 60);
    for (int i = 0; i < 256; i++) begin
      key_t key;
      key = pick_key(-1, 1'b0);
      keys.push_back(key);
      place_flow(key, random.chance(20) ? 1 : 0);
    end

    foreach (keys[i])
      if (i % 2 == 0)
        u_lookup0.push(keys[i]);
      else
        u_lookup1.push(keys[i]);
    drain();

    stream(keys, keys, 100);
    cycles(500);
    start_accepts = u_lookup0.accepts + u_lookup1.accepts;
    start_hits    = model.code_count[CODE_HIT];
    start_cycle   = core_cycle;
    $display("FIGURE steady_start_ns %0.1f", $realtime);
    cycles(4000);
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    window = core_cycle - start_cycle;
    rate   = real'(u_lookup0.accepts + u_lookup1.accepts - start_accepts) / real'(window);
    $display("steady window of %0d cycles: %0d lookups accepted, %0d answered HIT", window,
             u_lookup0.accepts + u_lookup1.accepts - start_accepts, model.code_count[CODE_HIT] - start_hits);
    $display("FIGURE lookups_per_cycle %0.4f", rate);
    drain();
  endtask

  // LATENCY AND PROBE SEQUENCES
  task automatic test_latency();
    key_t   keys[$];
    int     code;
    longint latency;
    longint worst;
    longint best;

    memory_latency(10, 30);
    for (int slice = 0; slice < 4; slice++)
      for (int i = 0; i < 8; i++) begin
        key_t key;
        key = pick_key(slice, 1'b1);
        keys.push_back(key);
        place_flow(key, i % 3 == 2 ? 1 : 0, i % 3);
      end
    foreach (keys[i])
      lookup_wait(i % 2, keys[i], CODE_FILLED);

    // Single hits, one at a time on either port
    worst = 0;
    best  = 1000;
    foreach (keys[i]) begin
      lookup_alone((i / 2) % 2, keys[i], CODE_HIT, code, latency);
      if (latency > worst)
        worst = latency;
      if (latency < best)
        best = latency;
      cycles(16);
    end

    // Two hits at once, on both ports to different slices
    for (int i = 0; i < 8; i++) begin
      longint before0;
      longint before1;
      before0 = model.result_count[0];
      before1 = model.result_count[1];
      u_lookup0.push(keys[i], CODE_HIT);
      u_lookup1.push(keys[8 * (1 + i % 3) + i], CODE_HIT);
      for (int waited = 0; waited < 2000 && (model.result_count[0] == before0 || model.result_count[1] == before1); waited++)
        cycles(1);
      for (int port = 0; port < 2; port++) begin
        if (model.last_latency[port] > worst)
          worst = model.last_latency[port];
        if (model.last_latency[port] < best)
          best = model.last_latency[port];
      end
      cycles(16);
    end
    $display("uncontended hit latency: %0d to %0d cycles", best, worst);
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > 12)
      report_error($sformatf("an uncontended hit took %0d cycles, more than 12", worst));

    // Back-to-back probes of one slice, every one with its own handle
    for (int round = 0; round < 3; round++)
      for (int slice = 0; slice < 4; slice++) begin
        for (int i = 0; i < 8; i++) begin
          u_lookup0.push(keys[8 * slice + i], CODE_HIT);
          u_lookup1.push(keys[8 * slice + 7 - i], CODE_HIT);
        end
        drain();
      end

    victim_install(1);
    victim_install(3);
    table_geometry();
    // Four rounds, so that the victim pointer of every slice comes round each slot
    for (int round = 0; round < 4; round++)
      victim_moves();
  endtask

  // Every slot of every slice at buckets one address bit apart, filled in a known order, so
  // that each flow's place is known and every later lookup must hit.
  task automatic table_geometry();
    key_t flows[$];
    for (int slice = 0; slice < 4; slice++) begin
      bit [7:0] first_base;
      bit [7:0] second_base;
      bit       clear;
      do begin
        first_base  = 8'(random.below(256));
        second_base = 8'(random.below(256));
        clear = 1'b1;
        for (int flip = -1; flip < 8; flip++) begin
          bit [7:0] mask;
          mask = flip < 0 ? 8'd0 : 8'd1 << flip;
          if (bucket_used.exists({2'(slice), 1'b0, first_base ^ mask}) || bucket_used.exists({2'(slice), 1'b1, second_base ^ mask}))
            clear = 1'b0;
        end
      end while (!clear);
      for (int flip = -1; flip < 8; flip++) begin
        bit [7:0] mask;
        bit [7:0] first;
        bit [7:0] second;
        mask   = flip < 0 ? 8'd0 : 8'd1 << flip;
        first  = first_base ^ mask;
        second = second_base ^ mask;
        bucket_used[{2'(slice), 1'b0, first}]  = 1'b1;
        bucket_used[{2'(slice), 1'b1, second}] = 1'b1;
        flows.push_back(key_with_buckets(slice, first, free_bucket(slice, 1)));
        flows.push_back(key_with_buckets(slice, first, free_bucket(slice, 1)));
        flows.push_back(key_with_buckets(slice, first, second));
        flows.push_back(key_with_buckets(slice, first, second));
      end
    end
    foreach (flows[i])
      place_flow(flows[i], 0);

    // Way 0 slots first, then the two flows that overflow into way 1
    for (int position = 0; position < 4; position++) begin
      for (int i = position; i < flows.size(); i += 4)
        if ((i / 4) % 2 == 0)
          u_lookup0.push(flows[i], CODE_FILLED);
        else
          u_lookup1.push(flows[i], CODE_FILLED);
      drain();
    end
    foreach (flows[i]) begin
      u_lookup0.push(flows[i], CODE_HIT);
      u_lookup1.push(flows[flows.size() - 1 - i], CODE_HIT);
    end
    drain();
  endtask

  // In every slice, a bucket pair is filled so that each of its four flows has a free slot
  // in its other bucket. The next flow of that pair must then move its victim, and every
  // flow must hit afterwards.
  task automatic victim_moves();
    key_t      flows[$];
    key_t      freed[$];
    key_t      newcomers[$];
    bit [15:0] drops_before [4];
    bit [15:0] drops_after;
    for (int slice = 0; slice < 4; slice++) begin
      bit [7:0] pair_first;
      bit [7:0] pair_second;
      bit [7:0] side_a;
      bit [7:0] side_b;
      key_t     group[9];
      pair_first  = free_bucket(slice, 0);
      pair_second = free_bucket(slice, 1);
      side_a      = free_bucket(slice, 0);
      side_b      = free_bucket(slice, 0);
      group[0] = key_with_buckets(slice, pair_first, free_bucket(slice, 1));
      group[1] = key_with_buckets(slice, pair_first, free_bucket(slice, 1));
      group[2] = key_with_buckets(slice, side_a, free_bucket(slice, 1));
      group[3] = key_with_buckets(slice, side_a, free_bucket(slice, 1));
      group[4] = key_with_buckets(slice, side_b, free_bucket(slice, 1));
      group[5] = key_with_buckets(slice, side_b, free_bucket(slice, 1));
      group[6] = key_with_buckets(slice, side_a, pair_second);
      group[7] = key_with_buckets(slice, side_b, pair_second);
      group[8] = key_with_buckets(slice, pair_first, pair_second);
      foreach (group[i]) begin
        place_flow(group[i], 0);
        if (i < 8)
          flows.push_back(group[i]);
      end
      freed.push_back(group[2]);
      freed.push_back(group[4]);
      newcomers.push_back(group[8]);
    end

    // Six flows into way 0, then two that find their first bucket full
    foreach (flows[i])
      if (i % 8 < 6)
        u_lookup0.push(flows[i], CODE_FILLED);
    drain();
    foreach (flows[i])
      if (i % 8 >= 6)
        u_lookup1.push(flows[i], CODE_FILLED);
    drain();
    foreach (flows[i])
      u_lookup0.push(flows[i], CODE_HIT);
    drain();

    // Free one slot beside each way 1 flow
    foreach (freed[i])
      invalidate(freed[i]);
    ring_cycles(40);
    for (int slice = 0; slice < 4; slice++)
      u_ring.read(slice + 1, REG_VICTIM_DROPS, drops_before[slice]);

    foreach (newcomers[i])
      lookup_wait(i % 2, newcomers[i], CODE_FILLED);
    foreach (flows[i])
      if (i % 8 != 2 && i % 8 != 4)
        u_lookup1.push(flows[i], CODE_HIT);
    foreach (newcomers[i])
      u_lookup0.push(newcomers[i], CODE_HIT);
    drain();
    ring_cycles(40);
    for (int slice = 0; slice < 4; slice++) begin
      u_ring.read(slice + 1, REG_VICTIM_DROPS, drops_after);
      if (drops_after != drops_before[slice])
        report_error($sformatf("slice %0d dropped a victim that had a free slot in its other bucket", slice));
    end
  endtask

  function automatic key_t variant(key_t base, key_t kernel[$]);
    key_t key;
    key = base;
    foreach (kernel[i])
      if (random.chance(50))
        key ^= kernel[i];
    return key;
  endfunction

  // Fills both table buckets of a pair and installs further flows of the same pair, so
  // every install displaces a victim. Flows 1 and 2 have a free alternate bucket and move,
  // the others have none and are dropped.
  task automatic victim_install(int slice);
    key_t      base;
    key_t      same_first[$];
    key_t      same_both[$];
    key_t      flows[$];
    bit [15:0] drops_before;
    bit [15:0] drops_after;
    bit [15:0] installs_before;
    bit [15:0] installs_after;

    base = pick_key(slice, 1'b1);
    hash_kernel(model.dram.secret, 18'h003FF, same_first);
    hash_kernel(model.dram.secret, 18'h3FFFF, same_both);
    while (flows.size() < 2) begin
      key_t key;
      key = variant(base, same_first);
      if (!bucket_used.exists(bucket_name(key, 1))) begin
        bucket_used[bucket_name(key, 1)] = 1'b1;
        flows.push_back(key);
      end
    end
    flows.push_back(base);
    while (flows.size() < 8) begin
      key_t key;
      bit   fresh;
      key = variant(base, same_both);
      fresh = 1'b1;
      foreach (flows[i])
        if (flows[i] == key)
          fresh = 1'b0;
      if (fresh)
        flows.push_back(key);
    end
    foreach (flows[i])
      place_flow(flows[i], 0);

    ring_cycles(40);
    u_ring.read(slice + 1, REG_VICTIM_DROPS, drops_before);
    u_ring.read(slice + 1, REG_INSTALLS, installs_before);
    for (int i = 0; i < 4; i++) begin
      lookup_wait(0, flows[i], CODE_FILLED);
      lookup_wait(1, flows[i], CODE_HIT);
    end
    for (int i = 4; i < 8; i++) begin
      lookup_wait(0, flows[i], CODE_FILLED);
      lookup_wait(1, flows[i], CODE_HIT);
      for (int j = 0; j < i; j++)
        u_lookup0.push(flows[j]);
      drain();
    end
    ring_cycles(40);
    u_ring.read(slice + 1, REG_VICTIM_DROPS, drops_after);
    u_ring.read(slice + 1, REG_INSTALLS, installs_after);
    $display("slice %0d: %0d installs and %0d victim drops over the victim sequence", slice,
             16'(installs_after - installs_before), 16'(drops_after - drops_before));
    if (16'(drops_after - drops_before) == 0)
      report_error($sformatf("slice %0d: four installs into a full bucket pair dropped no victim", slice));
    if (16'(installs_after - installs_before) < 8)
      report_error($sformatf("slice %0d: INSTALLS advanced by %0d for eight new flows", slice, 16'(installs_after - installs_before)));
  endtask

  // BUCKET OUTCOMES
  // Records in the first and second bucket at every position, decoys, absent keys and read
  // errors on either beat of either bucket.
  task automatic test_buckets();
    key_t   keys[$];
    int     first_code[$];
    int     second_code[$];
    int     fetch_first[$];
    int     fetch_second[$];
    key_t   parked[$];
    int     parked_code[$];
    index_t index;

    memory_latency(5, 40);
    counters_start();
    for (int slice = 0; slice < 4; slice++)
      for (int i = 0; i < 8; i++)
        if (counters_before[slice][i] != 0)
          report_error($sformatf("slice %0d counter %0d reads %0d before any lookup", slice, i, counters_before[slice][i]));

    for (int kind = 0; kind < 15; kind++) begin
      key_t key;
      int   code;
      int   again;
      int   reads0;
      int   reads1;
      key = pick_key(kind % 4, 1'b1);
      code = CODE_FILLED;
      again = CODE_HIT;
      reads0 = 1;
      reads1 = 0;
      case (kind)
        0, 1, 2: place_flow(key, 0, kind);
        3, 4, 5: begin
          place_flow(key, 1, kind - 3);
          reads1 = 1;
        end
        6: begin
          // An invalid record and a one-bit neighbour ahead of the real record
          index = model.dram.index_of(key, 0);
          model.dram.set_record(index, 0, make_record(key, 24'hBAD001, 6'h15, 1'b0));
          model.dram.set_record(index, 1, make_record(key ^ {1'b1, 111'd0}, 24'hBAD002, 6'h2A, 1'b1));
          model.dram.set_record(index, 2, make_record(key, new_handle(), 6'h33, 1'b1));
        end
        7: begin
          code = CODE_NOT_FOUND;
          again = CODE_NOT_FOUND;
          reads1 = 1;
        end
        8: begin
          index = model.dram.index_of(key, 0);
          model.dram.fill(index, random);
          model.dram.set_record(index, 1, make_record(key, 24'hBAD003, 6'h3F, 1'b0));
          index = model.dram.index_of(key, 1);
          model.dram.fill(index, random);
          model.dram.set_record(index, 0, make_record(key ^ 112'd1, 24'hBAD004, 6'h01, 1'b1));
          code = CODE_NOT_FOUND;
          again = CODE_NOT_FOUND;
          reads1 = 1;
        end
        9, 10: begin
          place_flow(key, 0);
          model.dram.set_error(model.dram.index_of(key, 0), kind == 9 ? 2'b01 : 2'b10);
          code = CODE_ERROR;
          again = CODE_ERROR;
        end
        11: begin
          place_flow(key, 1);
          model.dram.set_error(model.dram.index_of(key, 1), 2'b11);
          code = CODE_ERROR;
          again = CODE_ERROR;
          reads1 = 1;
        end
        12: begin
          place_flow(key, 0);
          model.dram.set_error(model.dram.index_of(key, 1), 2'b11);
        end
        13: begin
          model.dram.set_error(model.dram.index_of(key, 1), 2'b10);
          code = CODE_ERROR;
          again = CODE_ERROR;
          reads1 = 1;
        end
        default: begin
          place_flow(key, 1);
          model.dram.set_error(model.dram.index_of(key, 0), 2'b01);
          code = CODE_ERROR;
          again = CODE_ERROR;
        end
      endcase
      keys.push_back(key);
      first_code.push_back(code);
      second_code.push_back(again);
      fetch_first.push_back(reads0);
      fetch_second.push_back(reads1);
    end

    // First round: every lookup misses
    foreach (keys[i])
      lookup_wait(i % 2, keys[i], first_code[i]);
    foreach (keys[i])
      if (u_memory.fetched(model.dram.index_of(keys[i], 0)) != fetch_first[i]
          || u_memory.fetched(model.dram.index_of(keys[i], 1)) != fetch_second[i])
        report_error($sformatf("case %0d: buckets fetched %0d and %0d times, expected %0d and %0d", i,
                               u_memory.fetched(model.dram.index_of(keys[i], 0)), u_memory.fetched(model.dram.index_of(keys[i], 1)),
                               fetch_first[i], fetch_second[i]));

    // Second round: found flows hit, the others fetch again
    foreach (keys[i])
      lookup_wait(1 - i % 2, keys[i], second_code[i]);
    foreach (keys[i]) begin
      int again;
      again = second_code[i] == CODE_HIT ? 1 : 2;
      if (u_memory.fetched(model.dram.index_of(keys[i], 0)) != fetch_first[i] * again
          || u_memory.fetched(model.dram.index_of(keys[i], 1)) != fetch_second[i] * again)
        report_error($sformatf("case %0d round 2: buckets fetched %0d and %0d times, expected %0d and %0d", i,
                               u_memory.fetched(model.dram.index_of(keys[i], 0)), u_memory.fetched(model.dram.index_of(keys[i], 1)),
                               fetch_first[i] * again, fetch_second[i] * again));
    end

    // Slice counters over both rounds, in which no lookup could merge or park
    read_all_counters(counters_after);
    for (int slice = 0; slice < 4; slice++) begin
      longint unresolved;
      unresolved = codes_since(slice, CODE_NOT_FOUND) + codes_since(slice, CODE_ERROR);
      counter_check(slice, REG_LOOKUPS, "LOOKUPS", model.slice_lookups[slice] - lookups_before[slice]);
      counter_check(slice, REG_HITS, "HITS", codes_since(slice, CODE_HIT));
      counter_check(slice, REG_MISSES, "MISSES", codes_since(slice, CODE_FILLED) + unresolved);
      counter_check(slice, REG_PARKED, "PARKED", 0);
      counter_check(slice, REG_FETCHES, "FETCHES", u_memory.slice_fetches[slice] - fetches_before[slice]);
      counter_check(slice, REG_INSTALLS, "INSTALLS", codes_since(slice, CODE_FILLED));
      counter_check(slice, REG_VICTIM_DROPS, "VICTIM_DROPS", 0);
      counter_check(slice, REG_UNRESOLVED, "UNRESOLVED", unresolved);
    end

    // Third round: lookups parked behind each kind of outcome
    counters_start();
    for (int kind = 0; kind < 4; kind++) begin
      key_t key;
      key = pick_key(kind, 1'b1);
      case (kind)
        0: place_flow(key, 0);
        1: place_flow(key, 1);
        2: ;
        default: begin
          place_flow(key, 0);
          model.dram.set_error(model.dram.index_of(key, 0), 2'b11);
        end
      endcase
      parked.push_back(key);
      parked_code.push_back(kind == 2 ? CODE_NOT_FOUND : kind == 3 ? CODE_ERROR : CODE_FILLED);
    end
    foreach (parked[i]) begin
      index = model.dram.index_of(parked[i], 0);
      u_memory.hold_index[index] = 1'b1;
      for (int j = 0; j < 6; j++)
        u_lookup0.push(parked[i], parked_code[i]);
      for (int j = 0; j < 3; j++)
        u_lookup1.push(parked[i], parked_code[i], 1);
      for (int waited = 0; waited < 2000 && !u_memory.waiting_on(index); waited++)
        cycles(1);
      cycles(40);
      u_memory.release_index(index);
      drain();
      if (u_memory.fetched(index) != 1)
        report_error($sformatf("parked case %0d: first bucket fetched %0d times for nine lookups", i, u_memory.fetched(index)));
      lookup_wait(0, parked[i], parked_code[i] == CODE_FILLED ? CODE_HIT : parked_code[i]);
      if (parked_code[i] != CODE_FILLED && u_memory.fetched(index) != 2)
        report_error($sformatf("parked case %0d: a lookup after the release did not fetch again", i));
    end
    read_all_counters(counters_after);
    for (int slice = 0; slice < 4; slice++) begin
      counter_check(slice, REG_PARKED, "PARKED", 8);
      counter_check(slice, REG_MISSES, "MISSES", slice < 2 ? 1 : 2);
      counter_check(slice, REG_UNRESOLVED, "UNRESOLVED", slice < 2 ? 0 : 2);
      counter_check(slice, REG_FETCHES, "FETCHES", u_memory.slice_fetches[slice] - fetches_before[slice]);
    end

    // Mixed traffic over all of them
    foreach (parked[i])
      keys.push_back(parked[i]);
    memory_latency(5, 120);
    u_memory.arready_percent = 70;
    u_memory.gap_percent = 20;
    results_ready(70, 1'b1);
    stream(keys, keys, 60);
    cycles(3000);
    drain();

    results_ready(100, 1'b0);
    memory_latency(5, 40);
    u_memory.arready_percent = 100;
    u_memory.gap_percent = 0;
    moved_between_fetches(1'b0);
    moved_between_fetches(1'b1);
    stray_against_address();
  endtask

  // Read data under an ID whose read address is offered and not yet taken belongs to no fetch,
  // because an AXI4 read's data follows its address handshake. It is counted as stray, and the
  // fetch is answered from its own line. The stray line holds the key with a wrong handle.
  task automatic stray_against_address();
    bit [15:0]  stray_before;
    bit [15:0]  stray_after;
    bit [511:0] line;
    longint     sent_before;
    bit [5:0]   id;

    drain();
    ring_cycles(40);
    u_ring.read(0, REG_STRAY_COUNT, stray_before);
    sent_before = u_memory.stray_beats_sent;
    for (int i = 0; i < 8; i++) begin
      key_t      key;
      bit [1:0]  code;
      bit [23:0] handle;
      bit [5:0]  flags;
      key = pick_key(i % 4, 1'b1);
      place_flow(key, 0, i % 3);
      model.dram.outcome(key, code, handle, flags);
      line = '0;
      for (int slot = 0; slot < 3; slot++)
        line[160 * slot +: 160] = make_record(key, handle ^ 24'h5A5A5A, ~flags, 1'b1);
      u_memory.arready_percent = 0;
      if (i % 2 == 0)
        u_lookup0.push(key, CODE_FILLED);
      else
        u_lookup1.push(key, CODE_FILLED);
      for (int waited = 0; waited < 500 && axi_arvalid !== 1'b1; waited++)
        cycles(1);
      if (axi_arvalid !== 1'b1)
        report_error($sformatf("stray case %0d: no read address for the miss", i));
      id = axi_arid;
      u_memory.inject_stray(id, line, i % 4 == 3 ? 2'b10 : 2'b00, 1'b0);
      for (int waited = 0; waited < 500 && u_memory.stray_beats_sent - sent_before < 2 * (i + 1); waited++)
        cycles(1);
      if (axi_arvalid !== 1'b1 || axi_arid !== id)
        report_error($sformatf("stray case %0d: the read address of ID %h was not held while the stray beats went", i, id));
      u_memory.arready_percent = 100;
      drain();
      lookup_wait(i % 2, key, CODE_HIT);
    end
    ring_cycles(40);
    u_ring.read(0, REG_STRAY_COUNT, stray_after);
    if (stray_after != 16'(stray_before + 16))
      report_error($sformatf("STRAY_COUNT went from %0d to %0d for 16 stray beats", stray_before, stray_after));
  endtask

  // A record written between the two fetches of one miss. The flow lies in its second
  // bucket, and its first has a free slot. While the second read is held, software writes
  // an unrelated record into the first bucket, which is legal, or moves the flow into it,
  // which is not and is answered NOT_FOUND.
  task automatic moved_between_fetches(bit move);
    key_t       key;
    index_t     first;
    index_t     second;
    bit [159:0] record;

    key    = pick_key(2, 1'b1);
    place_flow(key, 1);
    first  = model.dram.index_of(key, 0);
    second = model.dram.index_of(key, 1);
    model.dram.set_record(first, 1, '0);
    record = model.dram.record(second, model.dram.find_slot(second, key));
    u_memory.hold_index[second] = 1'b1;
    u_lookup0.push(key, move ? CODE_NOT_FOUND : CODE_FILLED);
    for (int waited = 0; waited < 2000 && !u_memory.waiting_on(second); waited++)
      cycles(1);
    if (u_memory.fetched(first) != 1 || u_memory.fetched(second) != 1)
      report_error($sformatf("write between fetches: buckets fetched %0d and %0d times before the second read was let go",
                             u_memory.fetched(first), u_memory.fetched(second)));
    if (move) begin
      model.dram.set_record(first, 1, record);
      model.dram.set_record(second, model.dram.find_slot(second, key), '0);
    end else begin
      model.dram.set_record(first, 1, random.filler());
    end
    cycles(10);
    u_memory.release_index(second, 1'b1);
    drain();
    lookup_wait(1, key, move ? CODE_FILLED : CODE_HIT);
  endtask

  // PARKING AND RELEASE
  task automatic wait_stall(int port, int quiet, int limit, output bit stalled);
    stalled = 1'b0;
    for (int waited = 0; waited < limit && !stalled; waited++) begin
      cycles(1);
      if (port == 0)
        stalled = u_lookup0.holding && core_cycle - u_lookup0.last_accept > quiet;
      else
        stalled = u_lookup1.holding && core_cycle - u_lookup1.last_accept > quiet;
    end
  endtask

  // Many lookups of one flow while its first bucket is held back, then the release. With
  // the park store full, lookups still queued at the release may reach the slice after the
  // entry has retired and hit. Only the first 30 of port 0 and 10 of port 1 are certain to
  // have parked, because 65 lookups of one flow fit the entry and its park rows.
  task automatic park_flow(key_t key, int first_port_count, int second_port_count, bit expect_stall);
    index_t first;
    bit     stalled;
    first = model.dram.index_of(key, 0);
    u_memory.hold_index[first] = 1'b1;
    for (int i = 0; i < first_port_count; i++)
      u_lookup0.push(key, expect_stall && i < 30 ? CODE_FILLED : CODE_ANY);
    for (int i = 0; i < second_port_count; i++)
      u_lookup1.push(key, expect_stall && i < 10 ? CODE_FILLED : CODE_ANY, 2);
    for (int waited = 0; waited < 2000 && !u_memory.waiting_on(first); waited++)
      cycles(1);
    if (expect_stall) begin
      wait_stall(0, 150, 4000, stalled);
      if (!stalled)
        report_error("port 0 did not stall with the park store full");
    end else begin
      cycles(60 + 3 * second_port_count);
      model.no_hit_until[key] = core_cycle;
    end
    u_memory.release_index(first);
    drain();
  endtask

  task automatic test_park();
    key_t      key;
    key_t      base;
    key_t      same_both[$];
    key_t      flows[$];
    index_t    first;
    index_t    second;
    bit [15:0] drops_before;
    bit [15:0] drops_after;

    memory_latency(10, 40);

    // A full park store: both ports behind one fetch
    key = pick_key(1, 1'b1);
    place_flow(key, 0);
    model.settled[key] = 1'b1;
    park_flow(key, 100, 20, 1'b1);
    if (u_memory.fetched(model.dram.index_of(key, 0)) != 1)
      report_error($sformatf("120 lookups of one flow fetched its bucket %0d times", u_memory.fetched(model.dram.index_of(key, 0))));
    lookup_wait(0, key, CODE_HIT);
    lookup_wait(1, key, CODE_HIT);

    // A flow in its second bucket
    key = pick_key(0, 1'b1);
    place_flow(key, 1);
    model.settled[key] = 1'b1;
    park_flow(key, 30, 10, 1'b0);
    first  = model.dram.index_of(key, 0);
    second = model.dram.index_of(key, 1);
    if (u_memory.fetched(first) != 1 || u_memory.fetched(second) != 1)
      report_error($sformatf("parked flow in its second bucket: buckets fetched %0d and %0d times", u_memory.fetched(first), u_memory.fetched(second)));
    lookup_wait(0, key, CODE_HIT);

    // A new connection that is in neither bucket, then a read error
    for (int kind = 0; kind < 2; kind++) begin
      key = pick_key(2 + kind, 1'b1);
      first = model.dram.index_of(key, 0);
      if (kind == 1) begin
        place_flow(key, 0);
        model.dram.set_error(first, 2'b11);
      end
      park_flow(key, 30, 10, 1'b0);
      lookup_wait(1, key, kind == 0 ? CODE_NOT_FOUND : CODE_ERROR);
      lookup_wait(0, key, kind == 0 ? CODE_NOT_FOUND : CODE_ERROR);
      if (u_memory.fetched(first) != 3)
        report_error($sformatf("unresolved flow: its first bucket was fetched %0d times for three separate misses", u_memory.fetched(first)));
    end

    // Eviction of a flow while its parked lookups are released. Eleven flows share one
    // bucket pair. Two are installed, then the target and eight others miss together, and
    // their lines are let through one after another, so that the installs behind the
    // target's displace victims while its release runs.
    base = pick_key(2, 1'b1);
    hash_kernel(model.dram.secret, 18'h3FFFF, same_both);
    flows.push_back(base);
    while (flows.size() < 11) begin
      key_t candidate;
      bit   fresh;
      candidate = variant(base, same_both);
      fresh = 1'b1;
      foreach (flows[i])
        if (flows[i] == candidate)
          fresh = 1'b0;
      if (fresh)
        flows.push_back(candidate);
    end
    foreach (flows[i])
      place_flow(flows[i], 0);
    lookup_wait(0, flows[0], CODE_FILLED);
    lookup_wait(0, flows[1], CODE_FILLED);
    ring_cycles(40);
    u_ring.read(3, REG_VICTIM_DROPS, drops_before);

    key = flows[2];
    for (int i = 2; i < 11; i++)
      u_memory.hold_index[model.dram.index_of(flows[i], 0)] = 1'b1;
    for (int i = 3; i < 11; i++)
      u_lookup1.push(flows[i]);
    for (int i = 0; i < 50; i++)
      u_lookup0.push(key);
    for (int i = 2; i < 11; i++)
      for (int waited = 0; waited < 2000 && !u_memory.waiting_on(model.dram.index_of(flows[i], 0)); waited++)
        cycles(1);
    cycles(40);
    model.no_hit_until[key] = core_cycle;
    for (int i = 0; i < 30; i++)
      u_lookup0.push(key, CODE_ANY, 1);
    u_memory.release_index(model.dram.index_of(key, 0));
    cycles(3);
    for (int i = 3; i < 11; i++) begin
      u_memory.release_index(model.dram.index_of(flows[i], 0));
      cycles(5);
    end
    drain();
    ring_cycles(40);
    u_ring.read(3, REG_VICTIM_DROPS, drops_after);
    $display("eviction during release: %0d victims dropped", 16'(drops_after - drops_before));
    if (16'(drops_after - drops_before) == 0)
      report_error("nine installs into one full bucket pair dropped no victim");
    foreach (flows[i])
      u_lookup1.push(flows[i]);
    drain();
  endtask

  // FULL MISS TABLE
  task automatic test_mshr_full();
    key_t keys[$];
    int   entries;

    counters_start();

    // Forty misses in one slice, each looked up twice, against a slow memory
    memory_latency(900, 1100);
    for (int i = 0; i < 40; i++) begin
      key_t key;
      key = pick_key(2, 1'b0);
      keys.push_back(key);
      place_flow(key, i % 5 == 3 ? 1 : i % 5 == 4 ? 2 : 0);
    end
    for (int pass = 0; pass < 2; pass++)
      foreach (keys[i])
        if (i % 2 == 0)
          u_lookup0.push(keys[i]);
        else
          u_lookup1.push(keys[i]);
    drain(40000);
    entries = u_memory.slice_busy_max[2];
    $display("FIGURE miss_entries_in_flight %0d", entries);
    if (entries < 12 || entries > 16)
      report_error($sformatf("slice 2 had %0d fetches in flight at most, the miss-status table holds 12 to 16", entries));

    // Full miss table and full park store at once: twenty flows, five lookups each
    keys.delete();
    for (int i = 0; i < 20; i++) begin
      key_t key;
      key = pick_key(3, 1'b0);
      keys.push_back(key);
      place_flow(key, i % 4 == 3 ? 1 : 0);
    end
    for (int pass = 0; pass < 5; pass++)
      foreach (keys[i])
        if ((i + pass) % 2 == 0)
          u_lookup0.push(keys[i]);
        else
          u_lookup1.push(keys[i]);
    drain(40000);

    // Misses over all slices
    memory_latency(200, 400);
    keys.delete();
    for (int i = 0; i < 100; i++) begin
      key_t key;
      key = pick_key(-1, 1'b0);
      keys.push_back(key);
      place_flow(key, i % 7 == 6 ? 2 : i % 3 == 2 ? 1 : 0);
    end
    foreach (keys[i])
      if (i % 2 == 0)
        u_lookup0.push(keys[i]);
      else
        u_lookup1.push(keys[i]);
    drain(40000);

    read_all_counters(counters_after);
    for (int slice = 0; slice < 4; slice++) begin
      counter_check(slice, REG_LOOKUPS, "LOOKUPS", model.slice_lookups[slice] - lookups_before[slice]);
      counter_check(slice, REG_HITS, "HITS", codes_since(slice, CODE_HIT));
      counter_check(slice, REG_FETCHES, "FETCHES", u_memory.slice_fetches[slice] - fetches_before[slice]);
    end
  endtask

  // MAINTENANCE
  task automatic test_maint();
    key_t   keys[$];
    key_t   target;
    index_t first;
    index_t second;

    memory_latency(10, 40);
    for (int i = 0; i < 12; i++) begin
      key_t key;
      key = pick_key(i % 4, 1'b1);
      keys.push_back(key);
      place_flow(key, i % 3 == 2 ? 1 : 0);
    end
    install(keys, 1'b1);

    // The 5-tuple of a closed connection comes back with a new handle
    target = keys[0];
    model.dram.remove(target);
    if (model.dram.place(target, new_handle(), 6'h2D) < 0)
      report_error("bench: the reused flow found no place");
    invalidate(target);
    lookup_wait(1, target, CODE_FILLED);
    lookup_wait(0, target, CODE_HIT);
    for (int i = 1; i < keys.size(); i++)
      u_lookup0.push(keys[i], CODE_HIT);
    drain();

    // A key that is not on chip
    invalidate(pick_key(-1, 1'b0));
    foreach (keys[i])
      u_lookup1.push(keys[i], CODE_HIT);
    drain();

    // Invalidate while the flow's fetch is held
    target = pick_key(2, 1'b1);
    place_flow(target, 0);
    first = model.dram.index_of(target, 0);
    u_memory.hold_index[first] = 1'b1;
    for (int i = 0; i < 3; i++)
      u_lookup0.push(target, CODE_FILLED);
    for (int i = 0; i < 2; i++)
      u_lookup1.push(target, CODE_FILLED, 1);
    for (int waited = 0; waited < 2000 && !u_memory.waiting_on(first); waited++)
      cycles(1);
    cycles(20);
    maint_against_fetch(1'b0, target, first);
    if (u_memory.fetched(first) != 1)
      report_error($sformatf("invalidated during its fetch: bucket fetched %0d times before BUSY cleared, expected 1",
                             u_memory.fetched(first)));

    // Accepted after BUSY was seen clear: a fresh miss, then a hit
    lookup_wait(0, target, CODE_FILLED);
    if (u_memory.fetched(first) != 2)
      report_error($sformatf("invalidated during its fetch: the next lookup fetched %0d times in all, expected 2", u_memory.fetched(first)));
    lookup_wait(1, target, CODE_HIT);
    drain();

    // Flush
    flush();
    foreach (keys[i])
      if (i % 2 == 0)
        u_lookup0.push(keys[i], CODE_FILLED);
      else
        u_lookup1.push(keys[i], CODE_FILLED);
    drain();
    foreach (keys[i])
      u_lookup0.push(keys[i], CODE_HIT);
    drain();

    // Flush while a fetch is held, for a flow in its second bucket
    target = pick_key(3, 1'b1);
    place_flow(target, 1);
    first  = model.dram.index_of(target, 0);
    second = model.dram.index_of(target, 1);
    u_memory.hold_index[first] = 1'b1;
    for (int i = 0; i < 3; i++)
      u_lookup1.push(target, CODE_FILLED);
    for (int waited = 0; waited < 2000 && !u_memory.waiting_on(first); waited++)
      cycles(1);
    cycles(20);
    maint_against_fetch(1'b1, '0, first);
    drain();
    lookup_wait(0, target, CODE_FILLED);
    lookup_wait(1, target, CODE_HIT);
    if (u_memory.fetched(first) != 2 || u_memory.fetched(second) != 2)
      report_error($sformatf("flushed during its fetch: buckets fetched %0d and %0d times, expected 2 and 2",
                             u_memory.fetched(first), u_memory.fetched(second)));

    // Commands while both ports run at full rate
    stream(keys, keys, 100);
    cycles(300);
    invalidate(keys[5]);
    cycles(200);
    flush();
    cycles(300);
    drain();
    foreach (keys[i])
      u_lookup1.push(keys[i]);
    drain();

    cycle_limit = 250000;
    maint_races();
  endtask

  // BACKGROUND STEPS
  // Steps that run beside a test step are module processes that the step arms. A fork inside
  // a task makes the simulator's build of the testbench many times slower.
  key_t   feed_key;
  bit     feeding = 1'b0;
  index_t release_held;
  int     release_delay;
  bit     release_armed = 1'b0;
  longint release_cycle;
  int     cut_delay_cycles;
  bit     cut_armed = 1'b0;
  int     side_command = 0;          // 1 invalidates side_key, 2 flushes
  key_t   side_key;
  bit     side_done = 1'b1;

  initial forever begin
    if (feeding && u_lookup1.directed.size() == 0)
      u_lookup1.push(feed_key, CODE_ANY, 5);
    cycles(1);
  end

  initial forever begin
    while (!release_armed)
      cycles(1);
    cycles(release_delay);
    u_memory.release_index(release_held);
    release_cycle = core_cycle;
    release_armed = 1'b0;
  end

  initial forever begin
    while (!cut_armed)
      cycles(1);
    while (u_ring.tx.size() > 0)
      cycles(1);
    cycles(cut_delay_cycles);
    #0.1;
    core_rst_n = 1'b0;
    cycles(16);
    #0.1;
    core_rst_n = 1'b1;
    cut_armed = 1'b0;
  end

  // A held line can be let go a number of core cycles after the ring queue has come down to
  // a number of flits, and the data flit that ends an exchange is timed.
  bit     ring_release_armed = 1'b0;
  int     ring_release_flits;
  int     ring_release_delay;
  index_t ring_release_held;
  bit     flit_armed = 1'b0;
  longint flit_cycle;

  initial forever begin
    while (!ring_release_armed)
      cycles(1);
    while (u_ring.tx.size() > ring_release_flits)
      cycles(1);
    cycles(ring_release_delay);
    u_memory.release_index(ring_release_held);
    release_cycle = core_cycle;
    ring_release_armed = 1'b0;
  end

  initial forever begin
    while (!flit_armed)
      cycles(1);
    while (u_ring.tx.size() > 0)
      cycles(1);
    flit_cycle = core_cycle;
    flit_armed = 1'b0;
  end

  // With the working copy disabled, lk*_ready may rise only after a commit that was accepted,
  // and a commit that changes the base or the secret only when nothing is in flight.
  bit     ready_watch = 1'b0;
  longint last_busy_cycle = 0;       // last edge with a lookup unanswered

  always @(posedge core_clk) begin
    if (model != null) begin
      if (model.total_outstanding() > 0)
        last_busy_cycle = core_cycle;
      if (ready_watch && (lk0_ready === 1'b1 || lk1_ready === 1'b1) && model.total_outstanding() > 0) begin
        report_error($sformatf("lk_ready rose after a commit of a new base or secret with %0d and %0d lookups unanswered",
                               model.outstanding(0), model.outstanding(1)));
        ready_watch = 1'b0;
      end
    end
  end

  initial forever begin
    while (side_command == 0)
      cycles(1);
    if (side_command == 1)
      invalidate(side_key);
    else
      flush();
    side_command = 0;
    side_done = 1'b1;
  end

  // STALE RECORD AGAINST A COMMAND
  // The flow's fetch carries its old record (handle H1) while software deletes it, or
  // replaces it, and then sends the command. With releasing set, rs0_ready is held low and
  // hits of the same slice fill the direction 0 result path, so the entry is still releasing
  // its parked lookups when the command arrives. Port 1 offers the key every few cycles
  // throughout. Only lookups accepted before BUSY was read clear may get H1.
  task automatic stale_against_command(bit all, bit releasing, bit rewrite, key_t hits[$]);
    key_t       target;
    index_t     first;
    bit [159:0] old;
    bit [15:0]  status;
    bit         busy;
    int         set_polls;
    longint     cleared;
    string      name;

    name   = $sformatf("%s, %s, %s", all ? "flush" : "invalidate", releasing ? "entry releasing" : "fetch held",
                       rewrite ? "record replaced" : "record deleted");
    target = pick_key(1, 1'b1);
    place_flow(target, 0);
    first = model.dram.index_of(target, 0);
    old   = model.dram.record(first, model.dram.find_slot(first, target));
    u_memory.hold_index[first] = 1'b1;
    for (int i = 0; i < 4; i++)
      u_lookup0.push(target, CODE_FILLED);
    for (int waited = 0; waited < 2000 && !u_memory.waiting_on(first); waited++)
      cycles(1);
    cycles(20);

    // Software changes the record while the fetch holds the old one
    model.stale_record[target] = old;
    model.stale_until[target]  = 64'h7FFF_FFFF_FFFF_FFFF;
    model.dram.remove(target);
    if (rewrite)
      void'(model.dram.place(target, new_handle(), 6'h1C));

    feed_key = target;
    feeding = 1'b1;

    if (releasing) begin
      u_result0.hold_low = 1'b1;
      foreach (hits[i])
        u_lookup0.push(hits[i], CODE_HIT);
      cycles(60);
      u_memory.release_index(first);
      cycles(60);
    end

    if (all) begin
      model.maint_start(1'b1, '0);
      u_ring.write(0, REG_MAINT_CMD, 16'd2);
    end else begin
      start_invalidate(target);
    end
    set_polls = 0;
    for (int poll = 0; poll < 4; poll++) begin
      u_ring.read(0, REG_MAINT_CMD, status);
      set_polls += status[0];
    end
    if (!releasing && set_polls != 4)
      report_error($sformatf("%s: BUSY read clear while the fetch was held", name));
    if (releasing)
      u_result0.hold_low = 1'b0;
    else
      u_memory.release_index(first);
    poll_maint(400, busy);
    if (busy)
      report_error($sformatf("%s: MAINT_CMD stayed BUSY", name));
    cleared = core_cycle;
    model.stale_until[target] = cleared;
    $display("BUSY seen clear at cycle %0d", cleared);
    model.maint_done();
    $display("%s: BUSY read set in %0d of 4 polls, then clear", name, set_polls);

    // Accepted after the clear: fetched again, the record as DRAM now holds it
    for (int i = 0; i < 6; i++)
      u_lookup0.push(target, CODE_ANY, 7);
    cycles(120);
    feeding = 1'b0;
    drain();
    lookup_wait(0, target, rewrite ? CODE_HIT : CODE_NOT_FOUND);
    lookup_wait(1, target, rewrite ? CODE_HIT : CODE_NOT_FOUND);
    model.stale_record.delete(target);
  endtask

  // DISPLACEMENT AGAINST A COMMAND
  // Four flows fill a bucket pair of slice 1, the victim in way 0 slot 0 with a free slot
  // in its own way 1 bucket and the other three with none. A newcomer of the pair is held at
  // its fetch, the victim is deleted in DRAM, and the command is sent. The line is let go
  // delay core cycles after the ring transfer starts. moved counts the tries without a
  // victim drop, in which the victim was moved or the command came first.
  task automatic victim_against_command(bit all, int delay, ref int moved);
    bit [7:0]  pair_first;
    bit [7:0]  pair_second;
    key_t      victim;
    key_t      newcomer;
    key_t      others[3];
    index_t    held;
    bit [15:0] drops_before;
    bit [15:0] drops_after;
    longint    released;

    pair_first  = free_bucket(1, 0);
    pair_second = free_bucket(1, 1);
    victim = key_with_buckets(1, pair_first, free_bucket(1, 1));
    foreach (others[i])
      others[i] = key_with_buckets(1, pair_first, pair_second);
    newcomer = key_with_buckets(1, pair_first, pair_second);
    place_flow(victim, 0);
    foreach (others[i])
      place_flow(others[i], 0);
    place_flow(newcomer, 0);
    lookup_wait(0, victim, CODE_FILLED);
    foreach (others[i])
      lookup_wait(0, others[i], CODE_FILLED);
    ring_cycles(40);
    u_ring.read(2, REG_VICTIM_DROPS, drops_before);

    held = model.dram.index_of(newcomer, 0);
    u_memory.hold_index[held] = 1'b1;
    u_lookup1.push(newcomer, CODE_FILLED);
    for (int waited = 0; waited < 2000 && !u_memory.waiting_on(held); waited++)
      cycles(1);
    cycles(10);
    model.dram.remove(victim);
    release_held  = held;
    release_delay = delay;
    release_armed = 1'b1;
    if (all) begin
      model.maint_start(1'b1, '0);
      u_ring.write(0, REG_MAINT_CMD, 16'd2);
    end else begin
      start_invalidate(victim);
    end
    while (release_armed)
      cycles(1);
    released = release_cycle;
    wait_maint();
    model.maint_done();

    lookup_wait(0, victim, CODE_NOT_FOUND);
    lookup_wait(1, victim, CODE_NOT_FOUND);
    lookup_wait(0, newcomer, all ? CODE_FILLED : CODE_ANY);
    ring_cycles(40);
    u_ring.read(2, REG_VICTIM_DROPS, drops_after);
    if (drops_after == drops_before)
      moved++;
    $display("%s against a displacement: command entered %0d cycles after the line was let go, %0d victim drops",
             all ? "flush" : "invalidate", lk0_fall_cycle - released, 16'(drops_after - drops_before));
  endtask

  task automatic maint_races();
    key_t hits[$];
    int   moved;

    for (int i = 0; i < 8; i++) begin
      key_t key;
      key = pick_key(1, 1'b1);
      place_flow(key, 0);
      hits.push_back(key);
    end
    install(hits, 1'b0);
    stale_against_command(1'b0, 1'b0, 1'b0, hits);
    stale_against_command(1'b0, 1'b1, 1'b1, hits);
    stale_against_command(1'b1, 1'b0, 1'b1, hits);
    install(hits, 1'b0);
    stale_against_command(1'b1, 1'b1, 1'b0, hits);

    moved = 0;
    for (int delay = 110; delay <= 200; delay += 6)
      victim_against_command(1'b0, delay, moved);
    $display("invalidate against a displacement: %0d of 16 tries without a victim drop", moved);
    moved = 0;
    for (int delay = 0; delay <= 60; delay += 12)
      victim_against_command(1'b1, delay, moved);
  endtask

  // CONFIGURATION AND COMMIT
  localparam int COMMIT_DELAYS = 16;
  int commit_delays [COMMIT_DELAYS] = '{-150, -60, 0, 4, 7, 10, 13, 16, 19, 22, 25, 28, 31, 34, 40, 50};

  task automatic test_config();
    key_t      keys[$];
    int        where[$];
    key_t      held;
    index_t    first;
    bit [15:0] status;
    bit [15:0] value;
    bit [15:0] previous;
    secret_t   secret;
    bit [11:0] base;
    longint    accepted;
    bit        ok;

    memory_latency(10, 40);
    for (int i = 0; i < 16; i++) begin
      key_t key;
      key = pick_key(i % 4, 1'b1);
      keys.push_back(key);
      where.push_back(i % 4 == 3 ? 1 : 0);
      place_flow(key, where[i]);
    end
    install(keys, 1'b1);

    // Commits that change the hash or the base while enabled are refused
    configure(work_secret ^ (129'd1 << 77), work_base, 1'b1, 1'b1);
    foreach (keys[i])
      u_lookup0.push(keys[i], CODE_HIT);
    drain();
    configure(work_secret, work_base ^ 12'h801, 1'b1, 1'b1);
    foreach (keys[i])
      u_lookup1.push(keys[i], CODE_HIT);
    drain();
    expect_core_status(3'b011, 3'b011, "after refused commits");
    configure(work_secret, work_base, 1'b1, 1'b0);

    // A write of the set while COMMIT is busy is ignored
    u_ring.queue_request(1'b1, 0, REG_COMMIT, 16'h0001);
    u_ring.queue_request(1'b1, 0, REG_SECRET0, work_secret[15:0] ^ 16'h5A5A);
    u_ring.queue_request(1'b0, 0, REG_COMMIT, '0);
    u_ring.queue_request(1'b0, 0, REG_SECRET0, '0);
    u_ring.exchange(ok);
    if (u_ring.responses.size() == 4) begin
      if (u_ring.responses[2][COMMIT_BUSY]) begin
        if (u_ring.responses[3] != work_secret[15:0])
          report_error($sformatf("SECRET0 took %h while COMMIT was busy", u_ring.responses[3]));
      end else begin
        $display("note: the commit had finished previous the next write, so the busy rule was not exercised");
      end
    end
    wait_commit(status);
    if (status[COMMIT_REFUSED])
      report_error("a commit of an unchanged set was refused");
    u_ring.write(0, REG_SECRET0, work_secret[15:0]);
    foreach (keys[i])
      u_lookup0.push(keys[i], CODE_HIT);
    drain();

    // Disabled while a fetch is pending: not drained, so a new hash is refused
    held = pick_key(0, 1'b1);
    place_flow(held, 0);
    first = model.dram.index_of(held, 0);
    u_memory.hold_index[first] = 1'b1;
    u_lookup0.push(held, CODE_FILLED);
    u_lookup1.push(held, CODE_FILLED);
    for (int waited = 0; waited < 2000 && !u_memory.waiting_on(first); waited++)
      cycles(1);
    configure(work_secret, work_base, 1'b0, 1'b0);
    accepted = model.accepted_count[0] + model.accepted_count[1];
    stream(keys, keys, 100);
    cycles(300);
    if (model.accepted_count[0] + model.accepted_count[1] != accepted)
      report_error("lookups were accepted with the engine disabled");
    u_lookup0.clear();
    u_lookup1.clear();
    expect_core_status(3'b111, 3'b001, "disabled with a fetch pending");
    secret = random_secret();
    base   = work_base ^ 12'h5A5;
    configure(secret, base, 1'b0, 1'b1);

    // Hash change: drained, commit, flush, enable
    u_memory.release_index(first);
    drain();
    expect_core_status(3'b111, 3'b101, "disabled and drained");
    configure(secret, base, 1'b0, 1'b0);
    flush();
    bucket_used.delete();
    keys.push_back(held);
    where.push_back(0);
    rebuild_flows(keys, where);
    configure(secret, base, 1'b1, 1'b0);
    wait_ready();
    foreach (keys[i])
      if (i % 2 == 0)
        u_lookup0.push(keys[i], CODE_FILLED);
      else
        u_lookup1.push(keys[i], CODE_FILLED);
    drain();
    foreach (keys[i])
      u_lookup1.push(keys[i], CODE_HIT);
    drain();
    expect_core_status(3'b111, 3'b111, "after the hash change");

    // Register map
    for (int i = 0; i < 8; i++) begin
      u_ring.read(0, REG_SECRET0 + 8'(i), value);
      if (value != work_secret[16 * i +: 16])
        report_error($sformatf("SECRET%0d reads %h, written %h", i, value, work_secret[16 * i +: 16]));
    end
    u_ring.write(0, REG_SECRET8, 16'hFFFF);
    u_ring.read(0, REG_SECRET8, value);
    if (value != 16'h0001)
      report_error($sformatf("SECRET8 reads %h after writing FFFF, expected 0001", value));
    u_ring.write(0, REG_SECRET8, {15'd0, work_secret[128]});
    u_ring.read(0, REG_TABLE_BASE, value);
    if (value[11:0] != work_base)
      report_error($sformatf("TABLE_BASE reads %h, written %h", value, work_base));
    u_ring.read(0, REG_CONTROL, value);
    if (value[0] != 1'b1)
      report_error($sformatf("CONTROL reads %h, written 0001", value));
    for (int i = 0; i < 7; i++)
      u_ring.queue_request(1'b1, 0, REG_MAINT_KEY0 + 8'(i), 16'hC000 + 16'(i * 257));
    u_ring.exchange(ok);
    for (int i = 0; i < 7; i++) begin
      u_ring.read(0, REG_MAINT_KEY0 + 8'(i), value);
      if (value != 16'hC000 + 16'(i * 257))
        report_error($sformatf("MAINT_KEY%0d reads %h, written %h", i, value, 16'hC000 + 16'(i * 257)));
    end
    u_ring.write(0, 8'h16, 16'hFFFF);
    u_ring.read(0, 8'h16, value);
    if (value != 0)
      report_error($sformatf("unused top address 16 reads %h", value));
    u_ring.read(0, 8'hC3, value);
    if (value != 0)
      report_error($sformatf("unused top address C3 reads %h", value));
    u_ring.read(0, REG_STRAY_COUNT, previous);
    u_ring.write(0, REG_STRAY_COUNT, previous ^ 16'h00FF);
    u_ring.read(0, REG_STRAY_COUNT, value);
    if (value != previous)
      report_error("a write changed STRAY_COUNT, which is read only");
    u_ring.read(2, REG_LOOKUPS, previous);
    u_ring.write(2, REG_LOOKUPS, previous ^ 16'h0F0F);
    ring_cycles(40);
    u_ring.read(2, REG_LOOKUPS, value);
    if (value != previous)
      report_error("a write changed LOOKUPS of slice 1, which is read only");
    u_ring.read(4, 8'h08, value);
    if (value != 0)
      report_error($sformatf("unused slice address 08 reads %h", value));
    for (int hop = 5; hop < 8; hop++) begin
      u_ring.queue_request(1'b0, hop, REG_CONTROL, 16'h1234);
      u_ring.exchange(ok);
    end
    u_ring.queue_request(1'b1, 7, REG_CONTROL, '0);
    u_ring.exchange(ok);
    u_ring.read(0, REG_CONTROL, value);
    if (value[0] != 1'b1)
      report_error("a write with hop 7 reached CONTROL");

    // A new base or secret committed right after the last lookup, while its miss ends
    memory_latency(10, 20);
    foreach (commit_delays[i])
      commit_against_miss_end(commit_delays[i], i % 4 == 3, i % 2 == 1, 1'b0);
    commit_against_miss_end(-150, 1'b0, 1'b0, 1'b1);
    commit_against_miss_end(-150, 1'b1, 1'b1, 1'b1);
  endtask

  // COMMIT AGAINST THE END OF A MISS
  // A flow of slice 2 misses with its fetch held, two more lookups park behind it, and the
  // engine is disabled. A set with a new base or secret and ENABLE set is then committed. A
  // read goes ahead of the commit on the ring, and the line is let go delay core cycles after
  // the read's header flit, about 26 cycles before the commit's data flit, so that the commit
  // meets the fetch, the fill, the install, the replays or an idle engine. A negative delay
  // lets the line go that long before the exchange. With held set, rs0_ready is low and the
  // results wait at the port.
  task automatic commit_against_miss_end(int delay, bit second_bucket, bit new_secret, bit held);
    key_t      key;
    index_t    first;
    secret_t   secret;
    bit [11:0] base;
    bit [15:0] status;
    bit        ok;
    longint    answered;

    key = pick_key(2, 1'b1);
    place_flow(key, second_bucket ? 1 : 0);
    first = model.dram.index_of(key, 0);
    u_memory.hold_index[first] = 1'b1;
    u_lookup0.push(key, CODE_FILLED);
    u_lookup0.push(key, CODE_FILLED);
    u_lookup1.push(key, CODE_FILLED);
    for (int waited = 0; waited < 2000 && !u_memory.waiting_on(first); waited++)
      cycles(1);
    cycles(10);
    configure(work_secret, work_base, 1'b0, 1'b0);
    secret = new_secret ? random_secret() : work_secret;
    base   = new_secret ? work_base : work_base ^ 12'(random.range(1, 4095));
    write_set(secret, base, 1'b1);
    if (held)
      u_result0.hold_low = 1'b1;

    // The commit against the end of the miss
    ready_watch = 1'b1;
    if (delay < 0) begin
      u_memory.release_index(first);
      release_cycle = core_cycle;
      cycles(-delay);
    end else begin
      ring_release_flits = 3;
      ring_release_delay = delay;
      ring_release_held  = first;
      ring_release_armed = 1'b1;
    end
    u_ring.queue_request(1'b0, 0, REG_CORE_STATUS, '0);
    u_ring.queue_request(1'b1, 0, REG_COMMIT, 16'h0001);
    flit_armed = 1'b1;
    u_ring.exchange(ok);
    while (flit_armed || ring_release_armed)
      cycles(1);
    wait_commit(status);
    answered = last_busy_cycle + 1;
    $display("commit of a new %s against a miss ending: line let go %0d and last result %0d cycles from the data flit, %s",
             new_secret ? "secret" : "base", release_cycle - flit_cycle, answered - flit_cycle,
             status[COMMIT_REFUSED] ? "refused" : "accepted");
    if (status[COMMIT_REFUSED] && answered <= flit_cycle)
      report_error($sformatf("a commit of a new %s was refused though every lookup was answered %0d cycles before its data flit",
                             new_secret ? "secret" : "base", flit_cycle - answered));
    if (held)
      u_result0.hold_low = 1'b0;
    drain();
    ready_watch = 1'b0;

    // Lookups after the commit. A new set is flushed first, as software must, and the flow is
    // fetched again from the new base or at its new buckets.
    if (!status[COMMIT_REFUSED]) begin
      if (new_secret)
        model.dram.remove(key);
      work_secret = secret;
      work_base   = base;
      model.dram.secret = secret;
      model.dram.base   = base;
      wait_ready();
      flush();
      if (new_secret) begin
        bucket_used.delete();
        claim_buckets(key);
        place_flow(key, second_bucket ? 1 : 0);
      end
      lookup_wait(1, key, CODE_FILLED);
      lookup_wait(0, key, CODE_HIT);
    end else begin
      configure(work_secret, work_base, 1'b1, 1'b0);
      wait_ready();
      lookup_wait(1, key, CODE_HIT);
    end
    drain();
  endtask

  // A command cut off by a core reset. The key, or every installed key for a flush, is
  // deleted in DRAM first, so no lookup after the reset may hit it. The reset falls
  // cut_delay core cycles after the command's last flit has entered the ring.
  task automatic command_cut_by_core_reset(bit all, int cut_delay, key_t installed[$]);
    key_t       target;
    key_t       gone[$];
    bit [511:0] saved [index_t];
    bit         ok;

    saved  = model.dram.lines;
    target = installed[random.below(installed.size())];
    if (all)
      gone = installed;
    else
      gone.push_back(target);
    foreach (gone[i])
      model.dram.remove(gone[i]);
    if (all) begin
      model.maint_start(1'b1, '0);
      u_ring.queue_request(1'b1, 0, REG_MAINT_CMD, 16'd2);
    end else begin
      model.maint_start(1'b0, target);
      for (int i = 0; i < 7; i++)
        u_ring.queue_request(1'b1, 0, REG_MAINT_KEY0 + 8'(i), target[16 * i +: 16]);
      u_ring.queue_request(1'b1, 0, REG_MAINT_CMD, 16'd1);
    end
    cut_delay_cycles = cut_delay;
    cut_armed = 1'b1;
    u_ring.exchange(ok);
    while (cut_armed)
      cycles(1);
    model.maint_abandon();
    wait_maint();
    wait_ready();
    foreach (installed[i])
      if (i % 2 == 0)
        u_lookup0.push(installed[i], model.dram.find_slot(model.dram.index_of(installed[i], 0), installed[i]) >= 0
                                     || model.dram.find_slot(model.dram.index_of(installed[i], 1), installed[i]) >= 0
                                     ? CODE_FILLED : CODE_NOT_FOUND);
      else
        u_lookup1.push(installed[i], CODE_ANY);
    drain();
    model.dram.lines = saved;
    install(installed, 1'b0);
  endtask

  // Settings written and not committed, then a core reset alone. The core must come back
  // with the committed base and secret, so every read address and every hash is checked
  // against the committed set.
  task automatic uncommitted_then_core_reset(key_t keys[$]);
    secret_t   secret;
    bit [11:0] base;
    bit [15:0] status;

    secret = work_secret ^ (129'h1_2345 << 40);
    base   = work_base ^ 12'h3C3;
    write_set(secret, base, 1'b1);
    cycles(50);
    #0.1;
    core_rst_n = 1'b0;
    cycles(16);
    #0.1;
    core_rst_n = 1'b1;
    wait_commit(status);
    wait_ready();
    expect_core_status(3'b011, 3'b011, "core reset with an uncommitted set");
    foreach (keys[i])
      if (i % 2 == 0)
        u_lookup0.push(keys[i], CODE_FILLED);
      else
        u_lookup1.push(keys[i], CODE_FILLED);
    drain();
    foreach (keys[i])
      u_lookup0.push(keys[i], CODE_HIT);
    drain();
    write_set(work_secret, work_base, 1'b1);
  endtask

  // CORE RESET ALONE
  task automatic test_core_reset();
    key_t       keys[$];
    key_t       early[$];
    key_t       installed[$];
    bit [5:0]   stray_ids[$];
    bit [15:0]  stray_before;
    bit [15:0]  stray_after;
    bit [15:0]  status;
    longint     sent_before;
    bit [511:0] line;

    memory_latency(60, 200);
    for (int i = 0; i < 48; i++) begin
      key_t key;
      key = pick_key(i % 4, 1'b0);
      keys.push_back(key);
      if (i < 32)
        place_flow(key, i % 5 == 4 ? 1 : 0);
      else if (i >= 40) begin
        place_flow(key, 0);
        model.dram.set_error(model.dram.index_of(key, 0), 2'b01);
      end
      if (i % 4 != 3)
        early.push_back(key);
      if (i < 16)
        installed.push_back(key);
    end
    install(installed, 1'b0);
    u_ring.read(0, REG_STRAY_COUNT, stray_before);

    // Traffic with fetches outstanding
    stream(keys, keys, 90);
    results_ready(85, 1'b1);
    u_lookup0.withdraw_percent = 10;
    u_lookup1.withdraw_percent = 10;
    cycles(1000);
    for (int waited = 0; waited < 3000 && u_memory.busy_ids() < 4; waited++)
      cycles(1);
    #0.1;
    core_rst_n = 1'b0;
    cycles(20);

    // Old data under the IDs of slice 3, offered from the first cycle after the reset, with
    // records that would give the wrong handles. Slice 3 gets no lookups until it is taken,
    // so none of these IDs can be pending again by then.
    foreach (u_memory.ids_at_reset[i])
      if (u_memory.ids_at_reset[i][5:4] == 2'd3)
        stray_ids.push_back(u_memory.ids_at_reset[i]);
    $display("core reset with %0d fetches outstanding, %0d of them in slice 3", u_memory.ids_at_reset.size(), stray_ids.size());
    stray_ids.push_back(6'h3E);
    stray_ids.push_back(6'h3F);
    for (int i = 0; i < stray_ids.size(); i++) begin
      for (int slot = 0; slot < 3; slot++) begin
        key_t      key;
        bit [1:0]  code;
        bit [23:0] handle;
        bit [5:0]  flags;
        key = keys[4 * (3 * i + slot) % 48 + 3];
        model.dram.outcome(key, code, handle, flags);
        line[160 * slot +: 160] = make_record(key, handle ^ 24'h5A5A5A, ~flags, 1'b1);
      end
      u_memory.inject_stray(stray_ids[i], line, 2'b00, 1'b1);
    end
    sent_before = u_memory.stray_beats_sent;
    u_lookup0.clear();
    u_lookup1.clear();
    stream(early, early, 90);
    #0.1;
    core_rst_n = 1'b1;
    wait_ready();
    for (int waited = 0; waited < 3000 && u_memory.stray_beats_sent - sent_before < 2 * stray_ids.size(); waited++)
      cycles(1);
    if (u_memory.stray_beats_sent - sent_before != 2 * stray_ids.size())
      report_error($sformatf("%0d of %0d stray beats were taken after the core reset", u_memory.stray_beats_sent - sent_before,
                             2 * stray_ids.size()));
    stream(keys, keys, 90);
    cycles(1500);
    drain();
    ring_cycles(40);
    u_ring.read(0, REG_STRAY_COUNT, stray_after);
    $display("STRAY_COUNT %0d before the core reset, %0d after %0d stray beats", stray_before, stray_after, 2 * stray_ids.size());
    if (stray_after != 16'(stray_before + 2 * stray_ids.size()) && stray_after != 16'(2 * stray_ids.size()))
      report_error($sformatf("STRAY_COUNT reads %0d, expected %0d more than %0d (or %0d from zero)", stray_after,
                             2 * stray_ids.size(), stray_before, 2 * stray_ids.size()));

    // Strays while the engine is idle are counted exactly
    stray_before = stray_after;
    sent_before  = u_memory.stray_beats_sent;
    u_memory.inject_stray(6'h05, line, 2'b00, 1'b0);
    u_memory.inject_stray(6'h3F, line, 2'b10, 1'b0);
    for (int waited = 0; waited < 1000 && u_memory.stray_beats_sent - sent_before < 4; waited++)
      cycles(1);
    ring_cycles(40);
    u_ring.read(0, REG_STRAY_COUNT, stray_after);
    if (stray_after != 16'(stray_before + 4))
      report_error($sformatf("STRAY_COUNT went from %0d to %0d for four stray beats", stray_before, stray_after));
    foreach (keys[i])
      if (i % 4 == 3)
        u_lookup1.push(keys[i]);
    drain();

    // A commit cut by a core reset completes or is refused, and the core then loads the set
    u_lookup0.withdraw_percent = 0;
    u_lookup1.withdraw_percent = 0;
    results_ready(100, 1'b0);
    stream(installed, installed, 80);
    cycles(200);
    u_ring.write(0, REG_COMMIT, 16'h0001);
    cycles(random.range(0, 30));
    #0.1;
    core_rst_n = 1'b0;
    cycles(16);
    #0.1;
    core_rst_n = 1'b1;
    wait_commit(status);
    wait_ready();
    cycles(400);
    drain();
    expect_core_status(3'b011, 3'b011, "after a core reset during a commit");

    // Commands cut off by a core reset
    u_lookup0.clear();
    u_lookup1.clear();
    drain();
    install(installed, 1'b0);
    for (int cut = 0; cut < 3; cut++)
      command_cut_by_core_reset(1'b0, 4 + 9 * cut, installed);
    for (int cut = 0; cut < 3; cut++)
      command_cut_by_core_reset(1'b1, 10 + 60 * cut, installed);

    status_during_core_reset();
    uncommitted_then_core_reset(installed);
  endtask

  // While the core is held in reset it holds no copy of the set and its counters are clear,
  // and core status and counters reach the ring within 32 ring cycles.
  task automatic status_during_core_reset();
    bit [15:0] status;
    bit [15:0] stray;
    bit [15:0] row [8];

    drain();
    #0.1;
    core_rst_n = 1'b0;
    ring_cycles(40);
    u_ring.read(0, REG_CORE_STATUS, status);
    u_ring.read(0, REG_STRAY_COUNT, stray);
    if (status[1:0] != 2'b00)
      report_error($sformatf("CORE_STATUS reads %b 40 ring cycles into a core reset, CONFIGURED and ENABLED must be clear",
                             status[2:0]));
    if (stray != 16'd0)
      report_error($sformatf("STRAY_COUNT reads %0d 40 ring cycles into a core reset", stray));
    for (int slice = 0; slice < 4; slice++) begin
      u_ring.read_counters(slice, row);
      for (int i = 0; i < 8; i++)
        if (row[i] != 16'd0)
          report_error($sformatf("slice %0d counter %0d reads %0d 40 ring cycles into a core reset", slice, i, row[i]));
    end
    #0.1;
    core_rst_n = 1'b1;
    wait_commit(status);
    wait_ready();
  endtask

  // RING RESET ALONE
  task automatic ring_reset_pulse(int length);
    @(posedge ring_clk);
    #3.3;
    ring_rst_n = 1'b0;
    ring_cycles(length);
    #1.7;
    ring_rst_n = 1'b1;
  endtask

  task automatic test_ring_reset();
    key_t      keys[$];
    bit [15:0] value;
    bit [15:0] status;
    longint    accepts;
    longint    start;
    real       rate;
    bit        ok;

    memory_latency(10, 40);
    for (int i = 0; i < 32; i++) begin
      key_t key;
      key = pick_key(i % 4, 1'b1);
      keys.push_back(key);
      place_flow(key, i % 4 == 1 ? 1 : 0);
    end
    install(keys, 1'b1);

    // Traffic runs on through a ring reset
    stream(keys, keys, 100);
    cycles(300);
    accepts = u_lookup0.accepts + u_lookup1.accepts;
    start   = core_cycle;
    ring_reset_pulse(12);
    ring_cycles(20);
    rate = real'(u_lookup0.accepts + u_lookup1.accepts - accepts) / real'(2 * (core_cycle - start));
    $display("lookups per port and cycle across the ring reset: %0.3f", rate);
    if (rate < 0.9)
      report_error($sformatf("traffic fell to %0.3f lookups per port and cycle during a ring reset", rate));

    // The ring registers are back at their defaults, the core keeps its copy
    for (int address = 0; address <= REG_MAINT_CMD; address++) begin
      u_ring.read(0, 8'(address), value);
      if (value != 0)
        report_error($sformatf("top register %h reads %h after a ring reset", address, value));
    end
    expect_core_status(3'b011, 3'b011, "after a ring reset");

    // Flits in the first two ring cycles after a ring reset are discarded, the third is taken
    ring_reset_pulse(10);
    ring_cycles(2);
    ring_rst_n = 1'b0;
    ring_cycles(10);
    u_ring.hold_tx   = 1'b1;
    u_ring.expect_rx = 1'b1;
    u_ring.rx.delete();
    u_ring.tx.push_back({1'b0, 1'b1, 3'd0, 3'd0, REG_SECRET0});
    u_ring.tx.push_back(16'h1234);
    u_ring.tx.push_back({1'b0, 1'b0, 3'd0, 3'd0, REG_CONTROL});
    u_ring.tx.push_back(16'hFFFF);
    @(posedge ring_clk);
    #2;
    u_ring.hold_tx = 1'b0;
    #4;
    ring_rst_n = 1'b1;
    ring_cycles(20);
    if (u_ring.rx.size() != 2)
      report_error($sformatf("%0d flits came back for a discarded write and a read in the third cycle after a ring reset",
                             u_ring.rx.size()));
    else if (u_ring.rx[0][15] != 1'b1 || u_ring.rx[0][14] != 1'b0 || u_ring.rx[0][7:0] != REG_CONTROL || u_ring.rx[1] != 0)
      report_error($sformatf("the read in the third cycle after a ring reset came back as %h %h", u_ring.rx[0], u_ring.rx[1]));
    u_ring.expect_rx = 1'b0;
    u_ring.rx.delete();
    u_ring.read(0, REG_SECRET0, value);
    if (value != 0)
      report_error($sformatf("a write in the first cycle after a ring reset reached SECRET0 (%h)", value));

    configure(work_secret, work_base, 1'b1, 1'b0);

    // An invalidate cut by a ring reset is applied whole or not at all
    model.maint_start(1'b0, keys[3]);
    u_ring.expect_rx = 1'b1;
    for (int i = 0; i < 7; i++) begin
      u_ring.tx.push_back({1'b0, 1'b1, 3'd0, 3'd0, REG_MAINT_KEY0 + 8'(i)});
      u_ring.tx.push_back(keys[3][16 * i +: 16]);
    end
    u_ring.tx.push_back({1'b0, 1'b1, 3'd0, 3'd0, REG_MAINT_CMD});
    u_ring.tx.push_back(16'h0001);
    while (u_ring.tx.size() > 0)
      ring_cycles(1);
    ring_cycles(1);
    ring_reset_pulse(10);
    ring_cycles(10);
    u_ring.expect_rx = 1'b0;
    u_ring.rx.delete();
    model.maint_abandon();
    wait_maint();
    configure(work_secret, work_base, 1'b1, 1'b0);
    invalidate(keys[3]);

    // A commit cut by a ring reset, then the set is written again
    u_ring.expect_rx = 1'b1;
    u_ring.tx.push_back({1'b0, 1'b1, 3'd0, 3'd0, REG_CONTROL});
    u_ring.tx.push_back(16'h0000);
    u_ring.tx.push_back({1'b0, 1'b1, 3'd0, 3'd0, REG_COMMIT});
    u_ring.tx.push_back(16'h0001);
    while (u_ring.tx.size() > 0)
      ring_cycles(1);
    ring_reset_pulse(10);
    ring_cycles(10);
    u_ring.expect_rx = 1'b0;
    u_ring.rx.delete();
    wait_commit(status);
    configure(work_secret, work_base, 1'b1, 1'b0);
    wait_ready();
    cycles(300);
    drain();
    foreach (keys[i])
      u_lookup0.push(keys[i]);
    drain();
    expect_core_status(3'b011, 3'b011, "at the end");

    // A ring reset clears the committed set, so a core reset after it leaves the engine off,
    // even with an enabled set written and not committed
    ring_reset_pulse(10);
    ring_cycles(10);
    write_set(work_secret, work_base, 1'b1);
    #0.1;
    core_rst_n = 1'b0;
    cycles(16);
    #0.1;
    core_rst_n = 1'b1;
    accepts = u_lookup0.accepts + u_lookup1.accepts;
    stream(keys, keys, 100);
    expect_core_status(3'b011, 3'b001, "core reset after a ring reset");
    cycles(300);
    if (u_lookup0.accepts + u_lookup1.accepts != accepts)
      report_error($sformatf("%0d lookups were accepted after a core reset that followed a ring reset, before any commit",
                             u_lookup0.accepts + u_lookup1.accepts - accepts));
    u_lookup0.clear();
    u_lookup1.clear();
    configure(work_secret, work_base, 1'b1, 1'b0);
    wait_ready();
    foreach (keys[i])
      u_lookup1.push(keys[i], CODE_FILLED);
    drain();
  endtask

  // RESULT BACKPRESSURE
  task automatic test_backpressure();
    key_t   keys[$];
    key_t   mixed[$];
    longint accepts0;
    longint accepts1;
    longint start;
    real    rate;

    memory_latency(10, 60);
    for (int i = 0; i < 64; i++) begin
      key_t key;
      key = pick_key(i % 4, 1'b1);
      keys.push_back(key);
      place_flow(key, i % 5 == 2 ? 1 : 0);
    end
    install(keys, 1'b0);

    for (int held = 0; held < 2; held++) begin
      stream(keys, keys, 100);
      cycles(200);
      if (held == 0)
        u_result0.hold_low = 1'b1;
      else
        u_result1.hold_low = 1'b1;
      cycles(300);
      accepts0 = u_lookup0.accepts;
      accepts1 = u_lookup1.accepts;
      start    = core_cycle;
      cycles(2000);
      if (held == 0)
        rate = real'(u_lookup1.accepts - accepts1) / real'(core_cycle - start);
      else
        rate = real'(u_lookup0.accepts - accepts0) / real'(core_cycle - start);
      $display("rs%0d_ready low: direction %0d took %0.3f lookups per cycle, direction %0d took %0d in %0d cycles",
               held, 1 - held, rate, held, held == 0 ? u_lookup0.accepts - accepts0 : u_lookup1.accepts - accepts1,
               core_cycle - start);
      $display("FIGURE other_direction_rate_rs%0d_held %0.4f", held, rate);
      if (rate < 0.9)
        report_error($sformatf("with rs%0d_ready low, direction %0d fell to %0.3f lookups per cycle", held, 1 - held, rate));
      u_result0.hold_low = 1'b0;
      u_result1.hold_low = 1'b0;
      cycles(300);
      drain();
    end

    // Irregular result readiness with misses in the mix
    mixed = keys;
    for (int i = 0; i < 24; i++) begin
      key_t key;
      key = pick_key(-1, 1'b0);
      mixed.push_back(key);
      place_flow(key, i % 6 == 5 ? 2 : i % 3);
    end
    u_memory.arready_percent = 80;
    results_ready(60, 1'b1);
    stream(mixed, mixed, 80);
    cycles(3000);
    drain();

    u_memory.arready_percent = 100;
    results_ready(100, 1'b0);
    for (int offset = -24; offset <= 24; offset += 6)
      replays_against_stall(keys, offset);
  endtask

  // Direction 0 misses parked behind a held fetch and direction 0 hits of the same slice in
  // the pipeline, then the line is let go offset cycles after rs0_ready falls. Every
  // lookup must be answered once, in order per key.
  task automatic replays_against_stall(key_t keys[$], int offset);
    key_t   missed;
    index_t first;
    longint results;
    longint accepts;

    missed = pick_key(2, 1'b1);
    place_flow(missed, 0);
    first = model.dram.index_of(missed, 0);
    u_memory.hold_index[first] = 1'b1;
    accepts = u_lookup0.accepts;
    results = u_result0.results;
    for (int i = 0; i < 5; i++)
      u_lookup0.push(missed, CODE_FILLED);
    for (int waited = 0; waited < 2000 && !u_memory.waiting_on(first); waited++)
      cycles(1);
    cycles(20);
    foreach (keys[i])
      if (i % 4 == 2 && i < 40) begin
        u_lookup0.push(keys[i], CODE_HIT);
        u_lookup0.push(missed, CODE_ANY);
      end
    if (offset < 0) begin
      cycles(-offset);
      u_memory.release_index(first);
      u_result0.hold_low = 1'b1;
    end else begin
      u_result0.hold_low = 1'b1;
      cycles(offset);
      u_memory.release_index(first);
    end
    cycles(300);
    u_result0.hold_low = 1'b0;
    drain();
    if (u_result0.results - results != u_lookup0.accepts - accepts)
      report_error($sformatf("release %0d cycles from the stall: %0d lookups accepted on port 0, %0d results", offset,
                             u_lookup0.accepts - accepts, u_result0.results - results));
  endtask

  // HOT SLICE
  task automatic test_hot_slice();
    key_t   keys[$];
    key_t   hot[$];
    key_t   others[$];
    key_t   misses[$];
    longint accepts0;
    longint accepts1;
    longint stalls0;
    longint stalls1;
    longint start;
    real    rate;
    real    rate0;
    real    rate1;

    memory_latency(10, 40);
    for (int i = 0; i < 64; i++) begin
      key_t key;
      key = pick_key(i % 4, 1'b1);
      keys.push_back(key);
      place_flow(key, 0);
      if (i % 4 == 0)
        hot.push_back(key);
      else
        others.push_back(key);
    end
    install(keys, 1'b0);

    // Both ports on one slice
    stream(hot, hot, 100);
    cycles(200);
    accepts0 = u_lookup0.accepts;
    accepts1 = u_lookup1.accepts;
    stalls0  = u_lookup0.stall_cycles;
    stalls1  = u_lookup1.stall_cycles;
    start    = core_cycle;
    cycles(1500);
    rate = real'(u_lookup0.accepts + u_lookup1.accepts - accepts0 - accepts1) / real'(core_cycle - start);
    rate0 = real'(u_lookup0.accepts - accepts0) / real'(core_cycle - start);
    rate1 = real'(u_lookup1.accepts - accepts1) / real'(core_cycle - start);
    $display("both ports on slice 0: %0.3f lookups per cycle (%0.3f and %0.3f), stalled %0d and %0d cycles", rate,
             rate0, rate1, u_lookup0.stall_cycles - stalls0, u_lookup1.stall_cycles - stalls1);
    $display("FIGURE hot_slice_lookups_per_cycle %0.4f", rate);
    if (u_lookup0.stall_cycles == stalls0 || u_lookup1.stall_cycles == stalls1)
      report_error("two ports on one slice at full rate, yet a port never stalled");
    // The directions take turns at the slice, so each port gets about half of it.
    if (rate0 < 0.4 || rate1 < 0.4)
      report_error($sformatf("both ports on slice 0: the ports got %0.3f and %0.3f lookups per cycle, 0.4 or more each expected",
                             rate0, rate1));

    // Port 1's results held for 100 cycles fill its input FIFO at the slice. Once they flow
    // again, the turns must give port 1 its half back while port 0 keeps streaming.
    u_result1.hold_low = 1'b1;
    cycles(100);
    u_result1.hold_low = 1'b0;
    cycles(50);
    accepts0 = u_lookup0.accepts;
    accepts1 = u_lookup1.accepts;
    start    = core_cycle;
    cycles(1000);
    rate0 = real'(u_lookup0.accepts - accepts0) / real'(core_cycle - start);
    rate1 = real'(u_lookup1.accepts - accepts1) / real'(core_cycle - start);
    $display("both ports on slice 0 after port 1 was held: %0.3f and %0.3f lookups per cycle", rate0, rate1);
    if (rate0 < 0.4 || rate1 < 0.4)
      report_error($sformatf("both ports on slice 0 after port 1 was held: the ports got %0.3f and %0.3f lookups per cycle, 0.4 or more each expected",
                             rate0, rate1));
    drain();

    // Port 0 behind a slice whose miss table is full, port 1 on the other slices
    memory_latency(400, 500);
    for (int i = 0; i < 120; i++) begin
      key_t key;
      key = pick_key(0, 1'b0);
      misses.push_back(key);
      place_flow(key, 0);
      u_lookup0.push(key);
    end
    u_lookup1.stream_keys    = others;
    u_lookup1.stream_percent = 100;
    u_lookup1.stream_on      = 1'b1;
    cycles(300);
    accepts0 = u_lookup0.accepts;
    accepts1 = u_lookup1.accepts;
    stalls0  = u_lookup0.stall_cycles;
    start    = core_cycle;
    cycles(1500);
    rate = real'(u_lookup1.accepts - accepts1) / real'(core_cycle - start);
    $display("port 0 behind a busy slice: port 0 took %0d in %0d cycles, port 1 %0.3f per cycle", u_lookup0.accepts - accepts0,
             core_cycle - start, rate);
    if (u_lookup0.stall_cycles == stalls0)
      report_error("port 0 never stalled behind a slice with its miss table full");
    if (rate < 0.9)
      report_error($sformatf("port 1 fell to %0.3f lookups per cycle while port 0 waited for a busy slice", rate));
    drain(40000);

    memory_latency(10, 40);
    for (int command = 0; command < 3; command++)
      stalled_burst(hot, command);
  endtask

  // Port 0 offers a key of slice 0 in every cycle while rs0_ready is held low, so the
  // slice stalls and lk0_ready must drop before a queue overflows. Command 1 adds an
  // invalidate of a slice 0 key in mid-burst, command 2 a flush. The scoreboard catches a
  // lost or repeated lookup.
  task automatic stalled_burst(key_t hot[$], int command);
    key_t   burst[$];
    longint accepts;
    longint results;
    longint stalls;
    bit     ready_fell;

    burst = hot;
    for (int i = 0; i < 4; i++) begin
      key_t key;
      key = pick_key(0, 1'b1);
      place_flow(key, i % 2);
      burst.push_back(key);
    end
    accepts = u_lookup0.accepts;
    results = u_result0.results;
    stalls  = u_lookup0.stall_cycles;
    u_result0.hold_low = 1'b1;
    u_lookup0.stream_keys    = burst;
    u_lookup0.stream_percent = 100;
    u_lookup0.stream_on      = 1'b1;
    cycles(150);
    if (command != 0) begin
      side_key = hot[3];
      side_done = 1'b0;
      side_command = command;
    end
    cycles(400);
    ready_fell = u_lookup0.stall_cycles - stalls > 300;
    u_result0.hold_low = 1'b0;
    cycles(200);
    u_lookup0.stream_on = 1'b0;
    while (!side_done)
      cycles(1);
    drain();
    $display("burst %0d into stalled slice 0: %0d accepted, %0d answered, port 0 stalled %0d cycles", command,
             u_lookup0.accepts - accepts, u_result0.results - results, u_lookup0.stall_cycles - stalls);
    if (!ready_fell)
      report_error($sformatf("burst %0d: lk0_ready did not hold port 0 while rs0_ready was low", command));
    if (u_result0.results - results != u_lookup0.accepts - accepts)
      report_error($sformatf("burst %0d: %0d lookups accepted on port 0, %0d results", command, u_lookup0.accepts - accepts,
                             u_result0.results - results));
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    key_t keys[$];
    key_t found[$];
    key_t same_both[$];
    int   action;

    memory_latency(5, 150);
    u_memory.arready_percent = 80;
    u_memory.gap_percent     = 10;
    results_ready(80, 1'b1);
    u_lookup0.withdraw_percent = 10;
    u_lookup1.withdraw_percent = 10;

    for (int i = 0; i < 160; i++) begin
      key_t key;
      int   draw;
      key  = pick_key(-1, 1'b0);
      draw = random.below(100);
      keys.push_back(key);
      if (draw < 55) begin
        place_flow(key, 0, random.below(3));
        found.push_back(key);
      end else if (draw < 70) begin
        place_flow(key, 1, random.below(3));
        found.push_back(key);
      end else if (draw < 85) begin
        place_flow(key, 2);
      end else begin
        int which;
        place_flow(key, draw % 2);
        which = random.below(2);
        model.dram.set_error(model.dram.index_of(key, which), 2'(random.range(1, 3)));
      end
    end

    // Two groups of flows that share one bucket pair, for victims under traffic
    for (int group = 0; group < 2; group++) begin
      key_t base;
      base = pick_key(group * 2, 1'b0);
      hash_kernel(model.dram.secret, 18'h3FFFF, same_both);
      for (int i = 0; i < 6; i++) begin
        key_t key;
        key = variant(base, same_both);
        if (i == 0)
          key = base;
        keys.push_back(key);
        found.push_back(key);
        place_flow(key, 0);
      end
    end

    counters_start();
    stream(keys, keys, 70);
    for (int phase = 0; phase < 4; phase++) begin
      cycles(2500);
      u_lookup0.stream_percent = random.range(40, 100);
      u_lookup1.stream_percent = random.range(40, 100);
      u_result0.ready_percent  = random.range(50, 100);
      u_result1.ready_percent  = random.range(50, 100);
      action = random.below(3);
      case (action)
        0: invalidate(keys[random.below(keys.size())]);
        1: flush();
        default: begin
          key_t reused;
          key_t others[$];
          reused = found[random.below(found.size())];
          foreach (keys[i])
            if (keys[i] != reused)
              others.push_back(keys[i]);
          u_lookup0.stream_keys = others;
          u_lookup1.stream_keys = others;
          for (int waited = 0; waited < 20000 && model.key_outstanding(reused); waited++)
            cycles(1);
          model.dram.remove(reused);
          void'(model.dram.place(reused, new_handle(), 6'h11));
          invalidate(reused);
          u_lookup0.stream_keys = keys;
          u_lookup1.stream_keys = keys;
        end
      endcase
    end
    drain();

    read_all_counters(counters_after);
    for (int slice = 0; slice < 4; slice++) begin
      counter_check(slice, REG_HITS, "HITS", codes_since(slice, CODE_HIT));
      counter_check(slice, REG_FETCHES, "FETCHES", u_memory.slice_fetches[slice] - fetches_before[slice]);
    end
  endtask

  // MAIN SEQUENCE
  initial begin
    bit [15:0] status;
    secret_t   secret;
    bit [11:0] base;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(64'(seed) * 64'd1000003 + 64'd11);
    u_lookup0.reseed(64'(seed) * 64'd31 + 64'd1);
    u_lookup1.reseed(64'(seed) * 64'd31 + 64'd2);
    u_result0.reseed(64'(seed) * 64'd37 + 64'd3);
    u_result1.reseed(64'(seed) * 64'd37 + 64'd4);
    u_memory.reseed(64'(seed) * 64'd41 + 64'd5);
    model = new();
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, period_ns);

    // Both resets from time zero, the clocks running
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(10);
    @(negedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    cycles(4);
    #0.1;
    core_rst_n = 1'b1;
    u_result0.armed = 1'b1;
    u_result1.armed = 1'b1;

    // The core has loaded the ring's default set, which leaves it disabled
    expect_core_status(3'b011, 3'b001, "after reset");
    if (lk0_ready !== 1'b0 || lk1_ready !== 1'b0)
      report_error("lk_ready is high with the engine disabled");
    wait_commit(status);

    // Working configuration
    secret = random_secret();
    base   = 12'(random.range(1, 4095));
    configure(secret, base, 1'b1, 1'b0);
    wait_ready();
    expect_core_status(3'b111, 3'b111, "after the first commit");

    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "buckets":      test_buckets();
      "park":         test_park();
      "mshr_full":    test_mshr_full();
      "maint":        test_maint();
      "config":       test_config();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "backpressure": test_backpressure();
      "hot_slice":    test_hot_slice();
      "random":       test_random();
      default:        report_error($sformatf("unknown test %s", test_name));
    endcase

    drain();
    finish_bench();
  end

endmodule
