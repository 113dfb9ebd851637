// Ping-pong SINR buffer of two banks of five 256x64 SRAMs.
module sinr_buffer (
  input  logic        clk,
  input  logic        rst,

  // STREAM WRITE
  input  logic        write_valid,
  input  logic        write_bank,
  input  logic [10:0] write_word,
  input  logic [47:0] write_sinr,

  // PASS READ
  input  logic        read_request,
  input  logic        read_bank,
  input  logic [10:0] read_word,
  output logic        read_valid,
  output logic [47:0] read_sinr
);

  localparam int MACROS = 5;

  // MACRO INPUT REGISTERS
  // A bank is either written by the open report or read by a pass, never
  // both in one cycle, so each bank has one address register.

  logic [7:0]        bank_address [2];
  logic              bank_write   [2];
  logic [MACROS-1:0] bank_enable  [2];
  logic [47:0]       write_data;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (write_valid && write_bank == b[0]) begin
        bank_address[b] <= write_word[7:0];
      end else begin
        bank_address[b] <= read_word[7:0];
      end
    end
    write_data <= write_sinr;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 2; b++) begin
        bank_write[b]  <= 1'b0;
        bank_enable[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_write[b] <= write_valid && write_bank == b[0];
        for (int m = 0; m < MACROS; m++) begin
          bank_enable[b][m] <= (write_valid && write_bank == b[0] && write_word[10:8] == 3'(m))
                            || (read_request && read_bank == b[0] && read_word[10:8] == 3'(m));
        end
      end
    end
  end

  // MACROS

  logic [63:0] macro_data [2][MACROS];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      sram_256x64 u_sram (
        .clk        (clk),
        .enable     (bank_enable[b][m]),
        .write      (bank_write[b]),
        .address    (bank_address[b]),
        .write_data ({16'd0, write_data}),
        .read_data  (macro_data[b][m])
      );
    end
  end

  // READ-BACK SELECT

  logic [MACROS-1:0] read_select [2];
  logic [47:0]       select_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 2; b++) begin
        read_select[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        read_select[b] <= bank_write[b] ? '0 : bank_enable[b];
      end
    end
  end

  always_comb begin
    select_out = '0;
    for (int b = 0; b < 2; b++) begin
      for (int m = 0; m < MACROS; m++) begin
        select_out = select_out | (macro_data[b][m][47:0] & {48{read_select[b][m]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= |{read_select[0], read_select[1]};
    end
  end

  always_ff @(posedge clk) begin
    read_sinr <= select_out;
  end

  // ASSERTIONS

  one_access_a_bank: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(write_valid && read_request && write_bank == read_bank));

endmodule
