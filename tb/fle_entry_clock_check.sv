module fle_entry_clock_check #(
  parameter int DEPTH = 4
) (
  input logic             clk,
  input logic [DEPTH-1:0] entry_clk
);
  import fle_ref_pkg::*;

  // A gated entry clock rises with core_clk, so the entry's registers change only at a rising
  // core_clk edge. The gate's latch keeps it low while core_clk is low.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always @(posedge entry_clk[i]) begin
      if (clk !== 1'b1)
        report_error($sformatf("%m: entry %0d was clocked with core_clk at %b", i, clk));
    end
  end

endmodule

// QUEUE ENTRIES
bind fle_top_queue fle_entry_clock_check #(.DEPTH(DEPTH)) u_entry_clock_check (
  .clk       (clk),
  .entry_clk (entry_clk)
);

bind fle_fifo fle_entry_clock_check #(.DEPTH(DEPTH)) u_entry_clock_check (
  .clk       (clk),
  .entry_clk (entry_clock)
);
