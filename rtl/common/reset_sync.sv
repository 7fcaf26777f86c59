module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // asserted at once, released on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan drives the reset straight from the pin. An OR keeps the raw pin
  // off the functional path, where a multiplexer would be built with a
  // consensus term that passes rst_n around the synchronizer. The kept net
  // stops synthesis from spreading the OR into the logic that reads it,
  // which put rst_n beside stage2 in a term that scan_mode does not block.
  (* keep *) logic bypassed;

  assign bypassed = stage2 | (scan_mode & rst_n);
  assign rst_sync_n = bypassed;

endmodule
