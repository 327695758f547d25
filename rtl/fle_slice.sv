// Flow lookup slice: probe pipeline, miss-status table, park store and install unit.
module fle_slice #(
  parameter int MSHR_ENTRIES = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,        // synchronous, from the top's reset register
  input  logic         ring_clk,
  input  logic         ring_rst_n,        // synchronous, from the top's ring reset synchronizer

  // REQUEST CHANNEL
  input  logic         req_valid,
  input  logic [1:0]   req_op,            // 0 lookup, 1 invalidate, 2 flush
  input  logic         req_dir,
  input  logic [111:0] req_key,
  input  logic [15:0]  req_tag,
  input  logic [7:0]   req_bucket0,
  input  logic [7:0]   req_bucket1,
  output logic         req_credit,        // one input FIFO place freed

  // RESULT CHANNELS
  output logic         res0_valid,
  output logic [15:0]  res0_tag,
  output logic [23:0]  res0_handle,
  output logic [7:0]   res0_status,
  input  logic         res0_credit,       // one top result queue place freed
  output logic         res1_valid,
  output logic [15:0]  res1_tag,
  output logic [23:0]  res1_handle,
  output logic [7:0]   res1_status,
  input  logic         res1_credit,

  // FETCH REQUESTS
  output logic         fetch_valid,
  output logic [3:0]   fetch_entry,
  output logic [7:0]   fetch_bucket,
  output logic [11:0]  fetch_fold,
  input  logic         fetch_ready,       // register output of the top

  // FILL BUS
  input  logic         fill_valid,        // this slice's valid on the shared bus
  input  logic         fill_beat,         // 0 first beat, 1 second beat
  input  logic [3:0]   fill_entry,
  input  logic         fill_error,
  input  logic [255:0] fill_data,
  output logic         fill_credit,       // the line buffer is free again

  // STATUS
  output logic         idle,
  output logic         maint_done,        // pulse: an invalidate or flush has finished

  // RING
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // SCAN
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);
endmodule
