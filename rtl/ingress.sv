// West input port, word parser, shadow configuration tables and their copy.
module ingress #(
  parameter int LANE_GROUPS = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        reset_seen,
  input  logic        scan_en,

  // WEST PORT
  input  logic        sinr_valid,
  output logic        sinr_ready,
  input  logic [63:0] sinr_data,

  // DECODED WORD
  output logic        word_valid,
  output logic        word_first,         // opens a hypothesis
  output logic        word_close,         // closes its hypothesis
  output logic        word_store,         // written to the buffer
  output logic [1:0]  word_rank,          // of the hypothesis
  output logic [47:0] word_sinr,
  output logic [10:0] word_number,
  output logic        word_bank,
  output logic [5:0]  word_precoder,      // of the hypothesis
  output logic [3:0]  word_error,         // e_index, e_tag, e_early, e_over
  output logic [10:0] word_first_number,  // buffer word of the hypothesis's first word
  output logic        word_report_end,

  // PASS AND REPORT WORDS
  input  logic        pass_hold,
  input  logic        pass_done,
  input  logic        pass_done_bank,
  input  logic        report_word_sent,

  // CONFIGURATION COPY
  output logic        cfg_load,
  output logic [3:0]  cfg_cqi,
  output logic [11:0] cfg_beta,
  output logic [15:0] cfg_thr,
  output logic [20:0] cfg_tnsb,
  output logic [15:0] cfg_se,
  output logic [4:0]  nsb
);

  localparam int MAX_SLOTS = (4 + LANE_GROUPS - 1) / LANE_GROUPS;
  localparam logic [1:0] MULTI_RANK = 2'(LANE_GROUPS);  // lowest rank field that needs a second slot

  // INPUT REGISTER

  logic         in_valid;
  logic [63:49] in_head;  // bit 48 is reserved and not registered
  logic [47:0]  in_body;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= sinr_valid && sinr_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_head <= sinr_data[63:49];
    in_body <= sinr_data[47:0];
  end

  // WORD FIELDS

  logic       in_sinr;
  logic       in_config;
  logic       in_report_end;
  logic [5:0] in_precoder;
  logic [1:0] in_rank;
  logic [4:0] in_subband;
  logic [3:0] in_code;
  logic [3:0] in_cqi;
  logic [4:0] in_nsb;

  assign in_sinr       = in_valid && !in_head[63];
  assign in_config     = in_valid && in_head[63];
  assign in_report_end = in_head[62];
  assign in_precoder   = in_head[61:56];
  assign in_rank       = in_head[55:54];
  assign in_subband    = in_head[53:49];
  assign in_code       = in_head[62:59];
  assign in_cqi        = in_head[58:55];
  assign in_nsb        = in_body[4:0];

  // PARSER STATE

  logic        report_open;
  logic        hyp_open;
  logic [4:0]  position;        // subband place in the open hypothesis
  logic [6:0]  hyp_count;       // hypotheses closed in the report, stops at 64
  logic [10:0] free_word;       // next buffer word of the report
  logic        open_bank;       // bank of the next report to open
  logic [1:0]  bank_busy;       // report open or its pass unfinished
  logic [3:0]  credit;          // report words owed to the FIFO
  logic [4:0]  nsb_last;

  logic [5:0]  held_precoder;
  logic [1:0]  held_rank;
  logic        held_over;
  logic        held_index_error;
  logic        held_tag_error;
  logic [10:0] held_first_number;

  // WORD IN THE INPUT REGISTER

  logic        in_first;
  logic        in_opens;
  logic        in_full;
  logic        in_closes;
  logic        over_now;
  logic        in_store;
  logic [5:0]  precoder_now;
  logic [1:0]  rank_now;
  logic [10:0] first_number_now;
  logic        index_error_now;
  logic        tag_error_now;
  logic        early_error_now;

  assign in_first  = in_sinr && !hyp_open;
  assign in_opens  = in_sinr && !report_open;
  assign in_full   = position == nsb_last;
  assign in_closes = in_sinr && (in_full || in_report_end);

  assign precoder_now     = in_first ? in_precoder : held_precoder;
  assign rank_now         = in_first ? in_rank : held_rank;
  assign over_now         = in_first ? hyp_count[6] : held_over;
  assign first_number_now = in_first ? free_word : held_first_number;
  assign in_store         = in_sinr && !over_now;

  assign index_error_now = (in_subband != position) || (!in_first && held_index_error);
  assign tag_error_now   = !in_first && (held_tag_error || in_precoder != held_precoder || in_rank != held_rank);
  assign early_error_now = in_report_end && !in_full;

  // STATE AFTER THAT WORD

  logic       report_open_after;
  logic       hyp_open_after;
  logic       multi_after;
  logic       open_bank_after;
  logic [1:0] bank_busy_after;
  logic [3:0] credit_after;

  assign report_open_after = in_sinr ? !in_report_end : report_open;
  assign hyp_open_after    = in_sinr ? !(in_full || in_report_end) : hyp_open;
  assign multi_after       = rank_now >= MULTI_RANK;
  assign open_bank_after   = open_bank ^ in_opens;
  assign credit_after      = credit + (in_opens ? 4'd3 : 4'd0) - {3'd0, report_word_sent};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_busy_after[b] = (bank_busy[b] && !(pass_done && pass_done_bank == b[0]))
                         || (in_opens && open_bank == b[0]);
    end
  end

  // SLOT WAIT
  // Words of more than two lane slots exist only with one lane group.

  logic slot_wait_after;

  if (MAX_SLOTS > 2) begin : g_slot_wait
    logic [1:0] slot_wait;
    logic [1:0] slot_wait_count;
    logic [2:0] word_slots;

    assign word_slots = 3'((int'(rank_now) + LANE_GROUPS) / LANE_GROUPS);

    always_comb begin
      if (in_sinr && word_slots > 3'd2) begin
        slot_wait_count = 2'(word_slots - 3'd2);
      end else if (slot_wait != 2'd0) begin
        slot_wait_count = slot_wait - 2'd1;
      end else begin
        slot_wait_count = 2'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_wait <= 2'd0;
      end else begin
        slot_wait <= slot_wait_count;
      end
    end

    assign slot_wait_after = slot_wait_count != 2'd0;
  end else begin : g_no_slot_wait
    assign slot_wait_after = 1'b0;
  end

  // CONFIGURATION WRITE

  logic write_beta;
  logic write_thr;
  logic write_se;
  logic write_nsb;
  logic table_write;
  logic dirty;
  logic dirty_after;
  logic copy_busy;
  logic copy_start;

  assign write_beta  = in_config && in_code == 4'd0 && in_cqi != 4'd0;
  assign write_thr   = in_config && in_code == 4'd1 && in_cqi != 4'd0;
  assign write_se    = in_config && in_code == 4'd2 && in_cqi != 4'd0;
  assign write_nsb   = in_config && in_code == 4'd3 && in_nsb != 5'd0 && in_nsb <= 5'd18;
  assign table_write = write_beta || write_thr || write_se || write_nsb;

  assign dirty_after = dirty || table_write;
  assign copy_start  = !copy_busy && dirty_after && !report_open_after && bank_busy_after == 2'b00;

  // READY DECODE
  // The next state of sinr_ready is decoded from the word at the pins, so a
  // word that needs a second lane slot, closes a report that the next report
  // may not follow yet, or asks for a table copy stops the stream at once.

  logic take;
  logic take_sinr;
  logic take_config;
  logic take_opens;
  logic take_multi;
  logic open_after_take;
  logic bank_free;
  logic room;
  logic open_ok;
  logic ready_next;

  assign take        = sinr_valid && sinr_ready;
  assign take_sinr   = take && !sinr_data[63];
  assign take_config = take && sinr_data[63];
  assign take_opens  = take_sinr && !report_open_after;
  assign take_multi  = take_sinr && (hyp_open_after ? multi_after : sinr_data[55:54] >= MULTI_RANK);

  assign open_after_take = take_sinr ? !sinr_data[62] : report_open_after;

  assign bank_free = !bank_busy_after[open_bank_after ^ take_opens];
  assign room      = take_opens ? credit_after <= 4'd2 : credit_after <= 4'd5;
  assign open_ok   = bank_free && room && !dirty_after && !copy_busy && !take_config;

  assign ready_next = !reset_seen && !rst && !take_multi && !slot_wait_after && !pass_hold
                   && (open_after_take || open_ok);

  always_ff @(posedge clk) begin
    sinr_ready <= ready_next;
  end

  // PARSER UPDATE

  always_ff @(posedge clk) begin
    if (rst) begin
      report_open <= 1'b0;
      hyp_open    <= 1'b0;
      position    <= 5'd0;
      hyp_count   <= 7'd0;
      free_word   <= 11'd0;
      open_bank   <= 1'b0;
      bank_busy   <= 2'b00;
      credit      <= 4'd0;
    end else begin
      report_open <= report_open_after;
      hyp_open    <= hyp_open_after;
      open_bank   <= open_bank_after;
      bank_busy   <= bank_busy_after;
      credit      <= credit_after;
      if (in_sinr) begin
        position <= in_closes ? 5'd0 : position + 5'd1;
        if (in_report_end) begin
          hyp_count <= 7'd0;
          free_word <= 11'd0;
        end else begin
          if (in_closes && !hyp_count[6]) begin
            hyp_count <= hyp_count + 7'd1;
          end
          if (in_store) begin
            free_word <= free_word + 11'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_sinr) begin
      held_precoder     <= precoder_now;
      held_rank         <= rank_now;
      held_over         <= over_now;
      held_first_number <= first_number_now;
      held_index_error  <= index_error_now;
      held_tag_error    <= tag_error_now;
    end
  end

  // DECODE REGISTER

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_store <= 1'b0;
    end else begin
      word_valid <= in_sinr;
      word_store <= in_store;
    end
  end

  always_ff @(posedge clk) begin
    word_first        <= in_first;
    word_close        <= in_closes;
    word_rank         <= rank_now;
    word_sinr         <= in_body;
    word_number       <= free_word;
    word_bank         <= open_bank ^ !in_opens;
    word_precoder     <= precoder_now;
    word_error        <= {index_error_now, tag_error_now, early_error_now, over_now};
    word_first_number <= first_number_now;
    word_report_end   <= in_report_end;
  end

  // SHADOW TABLES

  logic        table_clk;
  logic        table_reset;
  logic [11:0] shadow_beta [1:15];
  logic [15:0] shadow_thr  [1:15];
  logic [15:0] shadow_se   [1:15];
  logic [4:0]  shadow_nsb;

  // The tables take the reset one edge late from a register of their own,
  // which keeps their 670 flops off the reset net from the pins. No table
  // write can come that early, because sinr_ready rises only after the copy
  // that follows reset.
  always_ff @(posedge clk) begin
    table_reset <= rst;
  end

  clock_gate u_table_gate (
    .clk_in      (clk),
    .enable      (table_write || table_reset),
    .test_enable (scan_en),
    .clk_out     (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (table_reset) begin
      for (int c = 1; c <= 15; c++) begin
        shadow_beta[c] <= 12'd0;
        shadow_thr[c]  <= 16'd0;
        shadow_se[c]   <= 16'd0;
      end
      shadow_nsb <= 5'd18;
    end else begin
      for (int c = 1; c <= 15; c++) begin
        if (write_beta && in_cqi == 4'(c)) begin
          shadow_beta[c] <= in_body[11:0];
        end
        if (write_thr && in_cqi == 4'(c)) begin
          shadow_thr[c] <= in_body[15:0];
        end
        if (write_se && in_cqi == 4'(c)) begin
          shadow_se[c] <= in_body[15:0];
        end
      end
      if (write_nsb) begin
        shadow_nsb <= in_nsb;
      end
    end
  end

  // TABLE COPY
  // The copy walks CQI 1 to 15, one entry a cycle, and the subband count
  // changes with the last entry. The product of the threshold and the
  // subband count is registered as a sum and a carry vector, and their add
  // is split over the next two edges, low half first, so the bus runs three
  // cycles behind.

  logic [3:0]  copy_cqi;
  logic        stage_valid;
  logic [3:0]  stage_cqi;
  logic [15:0] stage_thr;
  logic [20:0] product_sum;
  logic [20:1] product_carry;
  logic [20:0] stage_product_sum;
  logic [20:1] stage_product_carry;
  logic        late_valid;
  logic [3:0]  late_cqi;
  logic [15:0] late_thr;
  logic [11:0] late_product_low;     // bits 10:0 and the carry into bit 11
  logic [9:0]  late_product_sum;     // bits 20:11
  logic [9:0]  late_product_carry;
  logic [15:0] copy_thr;
  logic [11:0] copy_beta;
  logic [15:0] copy_se;

  always_ff @(posedge clk) begin
    if (rst) begin
      dirty       <= 1'b1;
      copy_busy   <= 1'b0;
      stage_valid <= 1'b0;
      late_valid  <= 1'b0;
      cfg_load    <= 1'b0;
    end else begin
      dirty       <= dirty_after && !copy_start;
      stage_valid <= copy_busy;
      late_valid  <= stage_valid;
      cfg_load    <= late_valid;
      if (copy_start) begin
        copy_busy <= 1'b1;
      end else if (copy_busy && copy_cqi == 4'd15) begin
        copy_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_start) begin
      copy_cqi <= 4'd1;
    end else if (copy_busy) begin
      copy_cqi <= copy_cqi + 4'd1;
    end
  end

  always_comb begin
    copy_thr  = 16'd0;
    copy_beta = 12'd0;
    copy_se   = 16'd0;
    for (int c = 1; c <= 15; c++) begin
      if (copy_cqi == 4'(c)) begin
        copy_thr = shadow_thr[c];
      end
      if (late_cqi == 4'(c)) begin
        copy_beta = shadow_beta[c];
        copy_se   = shadow_se[c];
      end
    end
  end

  // The true product stays below 2^21, so no carry is lost at the top.
  always_comb begin
    logic [20:0] row;
    logic [20:0] carry_in;

    product_sum = 21'(copy_thr) & {21{shadow_nsb[0]}};
    carry_in    = 21'({copy_thr, 1'b0}) & {21{shadow_nsb[1]}};
    for (int b = 2; b < 5; b++) begin
      row           = (21'(copy_thr) << b) & {21{shadow_nsb[b]}};
      product_carry = 20'(product_sum & carry_in | (product_sum | carry_in) & row);
      product_sum   = product_sum ^ carry_in ^ row;
      carry_in      = {product_carry, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    stage_cqi           <= copy_cqi;
    stage_thr           <= copy_thr;
    stage_product_sum   <= product_sum;
    stage_product_carry <= product_carry;
    late_cqi            <= stage_cqi;
    late_thr            <= stage_thr;
    late_product_low    <= 12'(stage_product_sum[10:0]) + 12'({stage_product_carry[10:1], 1'b0});
    late_product_sum    <= stage_product_sum[20:11];
    late_product_carry  <= stage_product_carry[20:11];
    cfg_cqi             <= late_cqi;
    cfg_thr             <= late_thr;
    cfg_tnsb            <= {late_product_sum + late_product_carry + 10'(late_product_low[11]), late_product_low[10:0]};
    cfg_beta            <= copy_beta;
    cfg_se              <= copy_se;
    if (copy_busy && copy_cqi == 4'd15) begin
      nsb      <= shadow_nsb;
      nsb_last <= shadow_nsb - 5'd1;
    end
  end

  // ASSERTIONS

  no_second_open: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    in_opens |-> !bank_busy[open_bank] && credit <= 4'd5 && !copy_busy);

  no_copy_in_report: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    copy_busy |-> !report_open && !in_sinr);

  credit_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    credit <= 4'd8);

endmodule
