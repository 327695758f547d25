module fle_result_monitor #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  output logic        ready,
  input  logic [15:0] tag,
  input  logic [23:0] handle,
  input  logic [7:0]  status
);
  import fle_tb_pkg::*;
  import fle_ref_pkg::*;

  // SETTINGS
  int        ready_percent = 100;
  bit        hold_low      = 1'b0;
  bit        bursts        = 1'b0;    // ready in runs of 1 to 32 cycles
  bit        armed         = 1'b0;    // checks start after the first reset
  bit [63:0] seed          = 64'd1;

  // STATE
  fle_random   random;
  bit          burst_level  = 1'b1;
  int          burst_left   = 0;
  bit          was_valid    = 1'b0;
  bit          was_ready    = 1'b0;
  bit [15:0]   held_tag     = '0;
  bit [23:0]   held_handle  = '0;
  bit [7:0]    held_status  = '0;
  longint      since        = 0;
  longint      results      = 0;
  longint      valid_cycles = 0;

  initial begin
    ready  = 1'b0;
    random = new(seed + 64'(PORT) * 64'd104729 + 64'd17);
  end

  function automatic void reseed(bit [63:0] value);
    seed   = value;
    random = new(value + 64'(PORT) * 64'd104729 + 64'd17);
  endfunction

  // Draws are taken every cycle whatever the mode, so the sequence does not depend on it.
  function automatic bit choose_ready();
    bit level;
    int length;
    bit take;
    level  = random.chance(ready_percent);
    length = random.range(1, 32);
    take   = level;
    if (bursts) begin
      if (burst_left == 0) begin
        burst_level = level;
        burst_left  = length;
      end
      burst_left--;
      take = burst_level;
    end
    if (hold_low)
      take = 1'b0;
    return take;
  endfunction

  // SAMPLE AND CHECK
  always @(negedge clk) begin
    bit take;
    take = choose_ready();
    ready <= take;

    if (armed && rst_n === 1'b1) begin
      if (valid !== 1'b0 && valid !== 1'b1)
        report_error($sformatf("rs%0d_valid is unknown", PORT));
      if (was_valid && !was_ready) begin
        if (valid !== 1'b1)
          report_error($sformatf("rs%0d_valid fell before the result was taken (tag %h)", PORT, held_tag));
        else if (tag !== held_tag || handle !== held_handle || status !== held_status)
          report_error($sformatf("rs%0d result changed while held: tag %h handle %h status %h became %h %h %h",
                                 PORT, held_tag, held_handle, held_status, tag, handle, status));
      end
      if (valid === 1'b1) begin
        valid_cycles++;
        if (!(was_valid && !was_ready))
          since = core_cycle;
        if (take) begin
          if (model != null)
            model.result(PORT, tag, handle, status, since, core_cycle + 1);
          results++;
        end
      end
      was_valid   = valid === 1'b1;
      was_ready   = take;
      held_tag    = tag;
      held_handle = handle;
      held_status = status;
    end else begin
      was_valid = 1'b0;
      was_ready = 1'b0;
    end
  end

endmodule
