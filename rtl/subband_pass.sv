// Subband pass over the winner's words, report words and the east output port.
module subband_pass #(
  parameter int LANE_GROUPS = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        reset_seen,
  input  logic        scan_en,

  // WINNER OF EACH REPORT
  input  logic        win_strobe,
  input  logic        win_found,
  input  logic [5:0]  win_precoder,
  input  logic [1:0]  win_rank,
  input  logic [3:0]  win_cqi,
  input  logic [17:0] win_rate,
  input  logic [10:0] win_addr,
  input  logic        win_bank,

  // HYPOTHESIS RESULTS
  input  logic        res_strobe,
  input  logic [47:0] res_word,

  // SUBBAND COMPARE
  input  logic        subband_valid,
  input  logic [15:1] sb_pass,
  input  logic [4:0]  nsb,

  // LANE SCHEDULE AND BUFFER READ
  output logic        pass_hold,
  output logic [1:0]  pass_rank,
  output logic        read_request,
  output logic        read_bank,
  output logic [10:0] read_word,
  output logic        pass_done,
  output logic        pass_done_bank,
  output logic        report_word_sent,

  // EAST PORT
  output logic        res_valid,
  output logic [47:0] res_data
);

  localparam int MAX_SLOTS = (4 + LANE_GROUPS - 1) / LANE_GROUPS;
  localparam int PACE_BITS = MAX_SLOTS > 2 ? 2 : 1;
  localparam int WIN_BITS  = 43;

  localparam logic [1:0] KIND_HEADER   = 2'd1;
  localparam logic [1:0] KIND_LOW_SUB  = 2'd2;
  localparam logic [1:0] KIND_HIGH_SUB = 2'd3;

  function automatic logic [3:0] highest_pass(input logic [15:1] pass);
    highest_pass = 4'd0;
    for (int c = 1; c <= 15; c++) begin
      if (pass[c]) begin
        highest_pass = 4'(c);
      end
    end
  endfunction

  // WINNER QUEUE
  // A report's entry leaves when its report words are pushed. The next
  // report in the same bank cannot open before that, so two entries suffice.

  logic [1:0]          queue_valid;
  logic [WIN_BITS-1:0] queue_entry [2];
  logic [WIN_BITS-1:0] win_entry;
  logic                finish;

  logic        head_found;
  logic [5:0]  head_precoder;
  logic [1:0]  head_rank;
  logic [3:0]  head_cqi;
  logic [17:0] head_rate;
  logic [10:0] head_addr;
  logic        head_bank;

  assign win_entry = {win_found, win_precoder, win_rank, win_cqi, win_rate, win_addr, win_bank};
  assign {head_found, head_precoder, head_rank, head_cqi, head_rate, head_addr, head_bank} = queue_entry[0];

  // The next value is formed in full, and pass_hold below is written in
  // every state, because a hold that is left to the register's enable under
  // exclusive conditions gives an x in the equivalence reference.
  logic [1:0] queue_valid_next;

  always_comb begin
    queue_valid_next = queue_valid;
    if (win_strobe && !finish) begin
      queue_valid_next = {queue_valid[0], 1'b1};
    end else if (finish && !win_strobe) begin
      queue_valid_next = {1'b0, queue_valid[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 2'b00;
    end else begin
      queue_valid <= queue_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      queue_entry[0] <= queue_valid[1] ? queue_entry[1] : win_entry;
      queue_entry[1] <= win_entry;
    end else if (win_strobe) begin
      if (queue_valid[0]) begin
        queue_entry[1] <= win_entry;
      end else begin
        queue_entry[0] <= win_entry;
      end
    end
  end

  // PASS SEQUENCER
  // pass_hold rises MAX_SLOTS + 3 edges before the first pass slot, which
  // leaves room for the slots of the last stream word it lets in, and falls
  // three edges before the last pass slot, so the next stream word enters
  // the lanes right behind it.

  typedef enum logic [2:0] {
    IDLE,
    READ,
    COLLECT,
    HEADER,
    LOW_SUB,
    HIGH_SUB
  } pass_state_t;

  pass_state_t          state;
  logic [PACE_BITS-1:0] pace;
  logic [4:0]           reads_left;
  logic [10:0]          next_word;
  logic [4:0]           collected;
  logic [2:0]           word_slots;

  assign word_slots = 3'((int'(head_rank) + LANE_GROUPS) / LANE_GROUPS);
  assign finish     = state == HIGH_SUB;
  assign pass_rank  = head_rank;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      pass_hold    <= 1'b0;
      read_request <= 1'b0;
      pass_done    <= 1'b0;
    end else begin
      read_request <= 1'b0;
      pass_hold    <= 1'b0;
      pass_done    <= finish;
      case (state)
        IDLE: begin
          if (queue_valid[0]) begin
            state     <= head_found ? READ : HEADER;
            pass_hold <= head_found;
          end
        end
        READ: begin
          if (pace == '0 && reads_left == 5'd0) begin
            state <= COLLECT;
          end else begin
            pass_hold    <= 1'b1;
            read_request <= pace == '0;
          end
        end
        COLLECT: begin
          if (collected == nsb) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          state <= LOW_SUB;
        end
        LOW_SUB: begin
          state <= HIGH_SUB;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      pace       <= PACE_BITS'(MAX_SLOTS - 2);
      reads_left <= nsb;
      next_word  <= head_addr;
    end else if (pace != '0) begin
      pace <= pace - 1'b1;
    end else if (state == READ && reads_left != 5'd0) begin
      pace       <= PACE_BITS'(word_slots - 3'd1);
      reads_left <= reads_left - 5'd1;
      next_word  <= next_word + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    read_word      <= next_word;
    read_bank      <= head_bank;
    pass_done_bank <= head_bank;
  end

  // SUBBAND CQI

  logic [3:0] subband_cqi [18];

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      collected <= 5'd0;
      for (int s = 0; s < 18; s++) begin
        subband_cqi[s] <= 4'd0;
      end
    end else if (subband_valid) begin
      collected              <= collected + 5'd1;
      subband_cqi[collected] <= highest_pass(sb_pass);
    end
  end

  // REPORT WORDS

  logic        push;
  logic [47:0] push_word;
  logic [35:0] low_cqi;
  logic [35:0] high_cqi;

  always_comb begin
    for (int s = 0; s < 9; s++) begin
      low_cqi[4*s +: 4]  = subband_cqi[s];
      high_cqi[4*s +: 4] = subband_cqi[9 + s];
    end
  end

  assign push = state == HEADER || state == LOW_SUB || state == HIGH_SUB;

  always_comb begin
    case (state)
      HEADER: begin
        push_word = {KIND_HEADER, head_bank, head_precoder, head_rank, head_cqi, head_rate, nsb, head_found, 9'd0};
      end
      LOW_SUB: begin
        push_word = {KIND_LOW_SUB, head_bank, 9'd0, low_cqi};
      end
      default: begin
        push_word = {KIND_HIGH_SUB, head_bank, 9'd0, high_cqi};
      end
    endcase
  end

  // REPORT FIFO

  logic        fifo_clk;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [47:0] fifo_word [8];
  logic        fifo_empty;
  logic        pop;

  clock_gate u_fifo_gate (
    .clk_in      (clk),
    .enable      (push || rst),
    .test_enable (scan_en),
    .clk_out     (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
    end else begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  // The storage has no reset, so it needs no reset term in its enables.
  always_ff @(posedge fifo_clk) begin
    fifo_word[write_pointer[2:0]] <= push_word;
  end

  assign fifo_empty = write_pointer == read_pointer;
  assign pop        = !res_strobe && !fifo_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer     <= 4'd0;
      report_word_sent <= 1'b0;
    end else begin
      report_word_sent <= pop;
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  // OUTPUT REGISTER
  // Results carry the latency bound and always win the port.

  always_ff @(posedge clk) begin
    res_valid <= !reset_seen && (res_strobe || !fifo_empty);
    if (reset_seen) begin
      res_data <= 48'd0;
    end else if (res_strobe) begin
      res_data <= res_word;
    end else if (!fifo_empty) begin
      res_data <= fifo_word[read_pointer[2:0]];
    end else begin
      res_data <= 48'd0;
    end
  end

  // ASSERTIONS

  fifo_never_overflows: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    push |-> 4'(write_pointer - read_pointer) < 4'd8);

  one_word_a_cycle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pop |-> !res_strobe);

  queue_never_overflows: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    win_strobe |-> !queue_valid[1] || finish);

  subbands_during_pass: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    subband_valid |-> state == READ || state == COLLECT);

endmodule
