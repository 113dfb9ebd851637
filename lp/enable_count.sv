// Counts the edges at which each SRAM's enable is high, and traces the enables beside the port handshakes.
module enable_count (
  input logic       clk,
  input logic       accepted,
  input logic       last_word,
  input logic       result,
  input logic [4:0] bank0_enable,
  input logic [4:0] bank1_enable
);

  int    edges = 0;
  int    unknown = 0;
  int    high [10];
  int    trace = 0;
  string path;

  initial begin
    foreach (high[m]) high[m] = 0;
    if ($value$plusargs("enable_trace=%s", path)) begin
      trace = $fopen(path, "w");
    end
  end

  // Sampled before the edge's own updates, as the macro samples ce_in
  always @(posedge clk) begin
    edges++;
    if ($isunknown({bank1_enable, bank0_enable})) begin
      unknown++;
    end
    for (int m = 0; m < 5; m++) begin
      high[m] += int'(bank0_enable[m] === 1'b1);
      high[5 + m] += int'(bank1_enable[m] === 1'b1);
    end
    if (trace != 0) begin
      $fwrite(trace, "%0d %b %b %b %b %b\n", edges, accepted, last_word, result, bank0_enable, bank1_enable);
    end
  end

  final begin
    for (int m = 0; m < 10; m++) begin
      $display("ENABLE bank %0d macro %0d high %0d", m / 5, m % 5, high[m]);
    end
    $display("ENABLE edges %0d unknown %0d", edges, unknown);
    if (trace != 0) begin
      $fclose(trace);
    end
  end

endmodule

bind elmvale_csi enable_count u_enable_count (
  .clk          (clk),
  .accepted     (sinr_valid && sinr_ready),
  .last_word    (sinr_valid && sinr_ready && !sinr_data[63] && sinr_data[62]),
  .result       (res_valid),
  .bank0_enable (u_sinr_buffer.bank_enable[0]),
  .bank1_enable (u_sinr_buffer.bank_enable[1])
);
