// Reset synchronizer for rst_n with the scan-mode bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset_seen,  // holds the port registers low
  output logic rst          // synchronous reset of the control registers
);

  logic sync_first;
  logic sync_second;
  logic rst_stage;

  // SYNCHRONIZER
  // Neither flop has an asynchronous clear, so the assertion of rst_n is
  // synchronized like its release.
  always_ff @(posedge clk) begin
    sync_first  <= rst_n;
    sync_second <= sync_first;
  end

  assign reset_seen = scan_mode ? !rst_n : !sync_second;

  // CONTROL RESET
  always_ff @(posedge clk) begin
    rst_stage <= reset_seen;
  end

  assign rst = scan_mode ? !rst_n : rst_stage;

endmodule
