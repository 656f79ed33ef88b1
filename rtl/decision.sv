// Decision unit: newest good results of every chain and one report per frame set.
module decision
  import lkt_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      rst,

  // POWER RESULTS
  input  logic                      pw_done,
  input  logic [TAG_W-1:0]          pw_tag,
  input  logic [LANES*16-1:0]       pw_flags,
  input  logic [LANES*16*SUM_W-1:0] pw_sums,

  // SCORES
  input  logic                      sc_valid,
  input  logic [5:0]                sc_idx,
  input  logic [LANES*SCORE_W-1:0]  sc_val,
  input  logic [3:0]                sc_spec,
  input  logic                      sc_last,
  input  logic [TAG_W-1:0]          sc_tag,
  input  logic [31:0]               pre_thresh,

  // REPORT FIFO
  output logic                      rq_wr,
  output logic [63:0]               rq_data,
  output logic                      rq_last,
  input  logic                      rq_room,

  // COUNTER EVENTS
  output logic                      cnt_done,
  output logic                      cnt_bad,
  output logic                      cnt_dropped
);

  localparam int CHAINS        = 2 * LANES;
  localparam int LANE_BITS     = $clog2(LANES);
  localparam int PART_SA_W     = SUM_W + LANE_BITS;       // SA over the chains of one parity
  localparam int TOTAL_SA_W    = PART_SA_W + 1;
  localparam int PART_SCORE_W  = SCORE_W + LANE_BITS;     // score over the chains of one parity
  localparam int TOTAL_SCORE_W = PART_SCORE_W + 1;
  localparam int MATCH_W       = TAG_PARITY + 1;          // frame number and parity

  // POWER RESULTS
  logic pw_event;
  logic pw_good;
  logic pw_parity;

  assign pw_event  = pw_done & ~pw_tag[TAG_DUMMY];
  assign pw_good   = pw_event & ~pw_tag[TAG_BAD];
  assign pw_parity = pw_tag[TAG_PARITY];

  logic [15:0] chain_flags [CHAINS];

  for (genvar l = 0; l < LANES; l++) begin : g_lane_flags
    for (genvar p = 0; p < 2; p++) begin : g_parity
      always_ff @(posedge clk) begin
        if (rst) begin
          chain_flags[2*l+p] <= '0;
        end else if (pw_good && pw_parity == 1'(p)) begin
          chain_flags[2*l+p] <= pw_flags[16*l +: 16];
        end
      end
    end
  end

  // The SA stores have no reset; sa_valid masks a parity until its first good frame set.
  logic [PART_SA_W-1:0] pw_sa [16];
  logic [PART_SA_W-1:0] parity_sa [2][16];
  logic [1:0]           sa_valid;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      pw_sa[j] = '0;
      for (int l = 0; l < LANES; l++) begin
        pw_sa[j] = pw_sa[j] + PART_SA_W'(pw_sums[(16*l+j)*SUM_W +: SUM_W]);
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_parity_sa
    always_ff @(posedge clk) begin
      if (pw_good && pw_parity == 1'(p)) begin
        parity_sa[p] <= pw_sa;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        sa_valid[p] <= 1'b0;
      end else if (pw_good && pw_parity == 1'(p)) begin
        sa_valid[p] <= 1'b1;
      end
    end
  end

  // SCORE INPUT REGISTERS
  logic                     in_valid;
  logic [1:0]               in_rank;
  logic [3:0]               in_spec;
  logic                     in_last;
  logic [TAG_W-1:0]         in_tag;
  logic [LANES*SCORE_W-1:0] in_scores;
  logic [31:0]              thresh;        // PRE_THRESH of the frame set in progress

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= sc_valid & ~sc_tag[TAG_DUMMY];
    end
  end

  always_ff @(posedge clk) begin
    in_rank   <= sc_idx[1:0];
    in_spec   <= sc_spec;
    in_last   <= sc_last;
    in_tag    <= sc_tag;
    in_scores <= sc_val;
  end

  always_ff @(posedge clk) begin
    if (sc_valid && sc_idx == 6'd0 && !sc_tag[TAG_DUMMY]) begin
      thresh <= pre_thresh;
    end
  end

  // LANE SUM
  logic                    sum_valid;
  logic [1:0]              sum_rank;
  logic [3:0]              sum_spec;
  logic                    sum_last;
  logic [TAG_W-1:0]        sum_tag;
  logic [PART_SCORE_W-1:0] sum_value;
  logic [PART_SCORE_W-1:0] lane_sum;

  always_comb begin
    lane_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_sum = lane_sum + PART_SCORE_W'(in_scores[SCORE_W*l +: SCORE_W]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_rank  <= in_rank;
    sum_spec  <= in_spec;
    sum_last  <= in_last;
    sum_tag   <= in_tag;
    sum_value <= lane_sum;
  end

  // SCORE STORES
  // Each parity keeps its 64 sums in a ring that turns once per score, so the head
  // always holds the entry of the score in flight. Both rings turn together.
  logic [PART_SCORE_W-1:0] parity_score [2][64];
  logic [PART_SCORE_W-1:0] score_head [2];
  logic [1:0]              score_valid;
  logic                    sum_parity;
  logic                    sum_good;
  logic [PART_SCORE_W-1:0] own_value;
  logic [PART_SCORE_W-1:0] other_value;

  assign sum_parity = sum_tag[TAG_PARITY];
  assign sum_good   = ~sum_tag[TAG_BAD];

  for (genvar p = 0; p < 2; p++) begin : g_parity_score
    assign score_head[p] = parity_score[p][0] & {PART_SCORE_W{score_valid[p]}};

    always_ff @(posedge clk) begin
      if (sum_valid) begin
        for (int i = 0; i < 63; i++) begin
          parity_score[p][i] <= parity_score[p][i+1];
        end
        if (sum_good && sum_parity == 1'(p)) begin
          parity_score[p][63] <= sum_value;
        end else begin
          parity_score[p][63] <= parity_score[p][0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        score_valid[p] <= 1'b0;
      end else if (sum_valid && sum_last && sum_good && sum_parity == 1'(p)) begin
        score_valid[p] <= 1'b1;
      end
    end
  end

  assign own_value   = sum_good ? sum_value : score_head[sum_parity];
  assign other_value = score_head[~sum_parity];

  // TOTAL OVER CHAINS
  logic                     total_valid;
  logic [1:0]               total_rank;
  logic [3:0]               total_spec;
  logic                     total_last;
  logic [TAG_W-1:0]         total_tag;
  logic [TOTAL_SCORE_W-1:0] total_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    total_rank  <= sum_rank;
    total_spec  <= sum_spec;
    total_last  <= sum_last;
    total_tag   <= sum_tag;
    total_value <= TOTAL_SCORE_W'(own_value) + TOTAL_SCORE_W'(other_value);
  end

  // BEST SPECTRUM PER SUBCHANNEL
  logic [TOTAL_SCORE_W-1:0] best_value;
  logic [3:0]               best_spec;
  logic                     best_over;
  logic                     take;
  logic [TOTAL_SCORE_W-1:0] pick_value;
  logic [3:0]               pick_spec;
  logic                     pick_over;
  logic                     push;

  assign take       = (total_rank == 2'd0) | (total_value > best_value);
  assign pick_value = take ? total_value : best_value;
  assign pick_spec  = take ? total_spec : best_spec;
  assign pick_over  = take ? (total_value > TOTAL_SCORE_W'(thresh)) : best_over;
  assign push       = total_valid & (total_rank == 2'd3);

  always_ff @(posedge clk) begin
    if (total_valid) begin
      best_value <= pick_value;
      best_spec  <= pick_spec;
      best_over  <= pick_over;
    end
  end

  // Each entry is {spectrum, best sum clamped to 32 bits}; entry 0 is the next subchannel to report.
  logic [35:0] best_list [16];
  logic [15:0] preamble;
  logic [31:0] pick_clamped;
  logic        list_shift;

  assign pick_clamped = pick_value[31:0] | {32{|pick_value[TOTAL_SCORE_W-1:32]}};

  always_ff @(posedge clk) begin
    if (push | list_shift) begin
      for (int j = 0; j < 15; j++) begin
        best_list[j] <= best_list[j+1];
      end
      best_list[15] <= {pick_spec, pick_clamped};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      preamble <= '0;
    end else if (push) begin
      preamble <= {pick_over, preamble[15:1]};
    end
  end

  // MATCH POWER RESULTS WITH SCORES
  logic             power_got;
  logic [TAG_W-1:0] power_tag;
  logic             scores_got;
  logic [TAG_W-1:0] scores_tag;
  logic             scores_end;
  logic             match;
  logic             sending;

  assign scores_end = total_valid & total_last;
  assign match      = power_got & scores_got & ~sending
                    & (power_tag[MATCH_W-1:0] == scores_tag[MATCH_W-1:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      power_got  <= 1'b0;
      scores_got <= 1'b0;
    end else begin
      power_got  <= pw_event | (power_got & ~match);
      scores_got <= scores_end | (scores_got & ~match);
    end
  end

  always_ff @(posedge clk) begin
    if (pw_event) begin
      power_tag <= pw_tag;
    end
    if (scores_end) begin
      scores_tag <= total_tag;
    end
  end

  // REPORT START
  logic        header_bad;
  logic        header_parity;
  logic [15:0] header_frame;
  logic [4:0]  beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_done    <= 1'b0;
      cnt_bad     <= 1'b0;
      cnt_dropped <= 1'b0;
      sending     <= 1'b0;
      beat        <= '0;
    end else begin
      cnt_done    <= match;
      cnt_bad     <= match & (power_tag[TAG_BAD] | scores_tag[TAG_BAD]);
      cnt_dropped <= match & ~rq_room;
      if (match) begin
        sending <= rq_room;
        beat    <= '0;
      end else if (sending) begin
        sending <= beat != 5'd16;
        beat    <= beat + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (match) begin
      header_bad    <= power_tag[TAG_BAD] | scores_tag[TAG_BAD];
      header_parity <= power_tag[TAG_PARITY];
      header_frame  <= power_tag[15:0];
    end
  end

  // BEAT FIELDS
  logic                 line_valid;
  logic                 line_header;
  logic                 line_last;
  logic [PART_SA_W-1:0] line_sa [2];
  logic [3:0]           line_flags;
  logic [35:0]          line_best;
  logic [3:0]           subchannel;

  // Chains 2 and 3 read as zero with one lane.
  logic [15:0] report_flags [4];

  for (genvar c = 0; c < 4; c++) begin : g_report_flags
    if (c < CHAINS) begin : g_chain
      assign report_flags[c] = chain_flags[c];
    end else begin : g_absent
      assign report_flags[c] = '0;
    end
  end

  assign subchannel = beat[3:0] - 4'd1;
  assign list_shift = sending & (beat != 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= sending;
    end
  end

  always_ff @(posedge clk) begin
    line_header <= beat == 5'd0;
    line_last   <= beat == 5'd16;
    line_best   <= best_list[0];
    for (int p = 0; p < 2; p++) begin
      line_sa[p] <= parity_sa[p][subchannel] & {PART_SA_W{sa_valid[p]}};
    end
    for (int c = 0; c < 4; c++) begin
      line_flags[c] <= report_flags[c][subchannel];
    end
  end

  // REPORT BEATS
  logic [15:0]           energy;
  logic [63:0]           header_word;
  logic [TOTAL_SA_W-1:0] sa_total;
  logic [23:0]           sa_field;

  always_comb begin
    energy = '0;
    for (int c = 0; c < CHAINS; c++) begin
      energy = energy | chain_flags[c];
    end
  end

  assign header_word = {4'hA, header_bad, header_parity, 10'h0, header_frame, preamble, energy};
  assign sa_total    = TOTAL_SA_W'(line_sa[0]) + TOTAL_SA_W'(line_sa[1]);

  // Four 38-bit sums stay below 2^40, so the clamp at 2^24 - 1 after the shift never acts.
  assign sa_field = 24'(sa_total >> 16);

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_wr   <= 1'b0;
      rq_last <= 1'b0;
    end else begin
      rq_wr   <= line_valid;
      rq_last <= line_valid & line_last;
    end
  end

  always_ff @(posedge clk) begin
    if (line_header) begin
      rq_data <= header_word;
    end else begin
      rq_data <= {line_best[35:32], line_flags, sa_field, line_best[31:0]};
    end
  end

endmodule
