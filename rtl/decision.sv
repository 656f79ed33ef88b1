// Decision unit: newest good results of every chain and one report per frame set.
module decision
  import lkt_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      rst,

  // FRAME BOUNDARIES AT THE FFT OUTPUT
  input  logic                      first_bin,    // first bin of a frame that is not dummy
  input  logic                      last_bin,     // last bin of a frame that is not dummy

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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      sc_last,      // the pass counts its own scores
  /* verilator lint_on UNUSEDSIGNAL */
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

  // PHASE
  // Core cycles modulo 64, which locate the scores in their rings.
  logic [5:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + 6'd1;
    end
  end

  // POWER RESULTS
  logic pw_event;
  logic pw_good;
  logic pw_parity;

  assign pw_event  = pw_done & ~pw_tag[TAG_DUMMY];
  assign pw_good   = pw_event & ~pw_tag[TAG_BAD];
  assign pw_parity = pw_tag[TAG_PARITY];

  // SA AND FLAG STORES
  // Each parity keeps {flags of its chains, SA over its chains} per subchannel. A store turns once during a
  // report, one subchannel a beat, and is back in place at its end.
  localparam int SA_ENTRY_W = LANES + PART_SA_W;

  logic [PART_SA_W-1:0]  pw_sa [16];
  logic [SA_ENTRY_W-1:0] sa_store [2][16];
  logic [1:0]            sa_valid;
  logic                  sending;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      pw_sa[j] = '0;
      for (int l = 0; l < LANES; l++) begin
        pw_sa[j] = pw_sa[j] + PART_SA_W'(pw_sums[(16*l+j)*SUM_W +: SUM_W]);
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_sa
    logic sa_load;

    assign sa_load = pw_good & (pw_parity == 1'(p));

    for (genvar j = 0; j < 16; j++) begin : g_subchannel
      logic [LANES-1:0] lane_flags;

      for (genvar l = 0; l < LANES; l++) begin : g_lane
        assign lane_flags[l] = pw_flags[16*l+j];
      end

      always_ff @(posedge clk) begin
        if (sa_load) begin
          sa_store[p][j] <= {lane_flags, pw_sa[j]};
        end else if (sending) begin
          sa_store[p][j] <= sa_store[p][(j+1)%16];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        sa_valid[p] <= 1'b0;
      end else if (sa_load) begin
        sa_valid[p] <= 1'b1;
      end
    end
  end

  // SCORE INPUT
  logic                    in_first;
  logic                    sum_valid;
  logic [PART_SCORE_W-1:0] sum_value;
  logic [3:0]              sum_spec;
  logic [TAG_W-1:0]        set_tag;      // tag of the frame set in the score pipeline
  logic [31:0]             bin_thresh;   // PRE_THRESH of the frame set at the FFT output
  logic [31:0]             thresh;       // PRE_THRESH of the frame set in the score pipeline
  logic [PART_SCORE_W-1:0] lane_sum;

  assign in_first = sc_valid & ~sc_tag[TAG_DUMMY] & (sc_idx == 6'd0);

  always_comb begin
    lane_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_sum = lane_sum + PART_SCORE_W'(sc_val[SCORE_W*l +: SCORE_W]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= sc_valid & ~sc_tag[TAG_DUMMY];
    end
  end

  always_ff @(posedge clk) begin
    sum_value <= lane_sum;
    sum_spec  <= sc_spec;
  end

  always_ff @(posedge clk) begin
    if (in_first) begin
      set_tag <= sc_tag;
    end
  end

  // PRE_THRESH is taken with the frame set's first bin, as the other shadowed values are, and handed to the
  // score pipeline with its last bin. The next set's first bin can come before this set's first score, while
  // this set's pass ends long before the next set's last bin.
  always_ff @(posedge clk) begin
    if (first_bin) begin
      bin_thresh <= pre_thresh;
    end
    if (last_bin) begin
      thresh <= bin_thresh;
    end
  end

  // PASS ALIGNMENT
  // The pass over a frame set starts at a phase that is a multiple of 8, so every ring base is one too and
  // the taps need only every eighth position. The stream waits 0 to 7 cycles in three binary delay stages.
  localparam int LINE_W = PART_SCORE_W + 4;

  logic [2:0]        delay;
  logic [LINE_W-1:0] line_0;
  logic [LINE_W-1:0] line_1;
  logic [LINE_W-1:0] line_2;
  logic [LINE_W-1:0] line_3;
  logic [LINE_W-1:0] stage_1;
  logic [LINE_W-1:0] stage_2 [2];
  logic [LINE_W-1:0] stage_4 [4];
  logic              valid_0;
  logic              valid_1;
  logic              valid_2;
  logic              valid_3;
  logic              valid_stage_1;
  logic [1:0]        valid_stage_2;
  logic [3:0]        valid_stage_4;

  always_ff @(posedge clk) begin
    if (in_first) begin
      delay <= ~phase[2:0];
    end
  end

  assign line_0  = {sum_spec, sum_value};
  assign valid_0 = sum_valid;

  always_ff @(posedge clk) begin
    stage_1    <= ~line_0;
    stage_2[0] <= ~line_1;
    stage_2[1] <= ~stage_2[0];
    stage_4[0] <= ~line_2;
    stage_4[1] <= ~stage_4[0];
    stage_4[2] <= ~stage_4[1];
    stage_4[3] <= ~stage_4[2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage_1 <= 1'b0;
      valid_stage_2 <= '0;
      valid_stage_4 <= '0;
    end else begin
      valid_stage_1 <= valid_0;
      valid_stage_2 <= {valid_stage_2[0], valid_1};
      valid_stage_4 <= {valid_stage_4[2:0], valid_2};
    end
  end

  assign line_1  = delay[0] ? ~stage_1 : line_0;
  assign line_2  = delay[1] ? stage_2[1] : line_1;
  assign line_3  = delay[2] ? stage_4[3] : line_2;
  assign valid_1 = delay[0] ? valid_stage_1 : valid_0;
  assign valid_2 = delay[1] ? valid_stage_2[1] : valid_1;
  assign valid_3 = delay[2] ? valid_stage_4[3] : valid_2;

  // SCORE RINGS
  // Each parity's 64 sums turn every cycle, which costs one flop a bit and no hold gate. A plain stage takes
  // the inverted output of the stage before it (the flops have QN only), so even positions hold the
  // complement. Position 63 takes the new sum or the sum leaving position 0.
  // A pass that starts at phase 8b writes its scores so that score i is back at position 0 at phase 8b + i,
  // and a later pass that starts at phase 8c finds score i at position 8(b - c) while it handles score i.
  // A good pass overwrites its own parity's old scores, which it does not read.
  logic [5:0]              pass_index;
  logic                    pass_first;
  logic                    pass_good;
  logic                    pass_parity;
  logic [3:0]              pass_spec;
  logic [PART_SCORE_W-1:0] pass_value;
  logic [PART_SCORE_W-1:0] score_ring [2][64];
  logic [2:0]              score_base [2];
  logic [2:0]              score_tap [2];
  logic [PART_SCORE_W-1:0] score_old [2];
  logic [1:0]              score_valid;

  assign {pass_spec, pass_value} = line_3;
  assign pass_first  = valid_3 & (pass_index == 6'd0);
  assign pass_good   = ~set_tag[TAG_BAD];
  assign pass_parity = set_tag[TAG_PARITY];

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_index <= '0;
    end else if (valid_3) begin
      pass_index <= pass_index + 6'd1;
    end else begin
      pass_index <= '0;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_score
    logic score_write;
    logic own_set;

    assign own_set     = ~sc_tag[TAG_BAD] & (sc_tag[TAG_PARITY] == 1'(p));
    assign score_write = valid_3 & pass_good & (pass_parity == 1'(p));

    always_ff @(posedge clk) begin
      for (int k = 0; k < 63; k++) begin
        score_ring[p][k] <= ~score_ring[p][k+1];
      end
      score_ring[p][63] <= score_write ? pass_value : ~score_ring[p][0];
    end

    // The pass starts at phase 8 * (phase[5:3] + 1), the first multiple of 8 after the sum stage.
    always_ff @(posedge clk) begin
      if (in_first) begin
        score_tap[p] <= score_base[p] - phase[5:3] - 3'd1;
      end
      if (in_first && own_set) begin
        score_base[p] <= phase[5:3] + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        score_valid[p] <= 1'b0;
      end else if (pass_first && score_write) begin
        score_valid[p] <= 1'b1;
      end
    end

    logic [PART_SCORE_W-1:0] taps [8];

    for (genvar a = 0; a < 8; a++) begin : g_tap
      assign taps[a] = ~score_ring[p][8*a];
    end

    assign score_old[p] = taps[score_tap[p]] & {PART_SCORE_W{score_valid[p]}};
  end

  // TOTAL OVER CHAINS
  logic                     total_valid;
  logic [1:0]               total_rank;
  logic [3:0]               total_spec;
  logic                     total_last;
  logic [TOTAL_SCORE_W-1:0] total_value;
  logic [PART_SCORE_W-1:0]  own_value;
  logic [PART_SCORE_W-1:0]  other_value;

  assign own_value   = pass_good ? pass_value : score_old[pass_parity];
  assign other_value = score_old[~pass_parity];

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    total_rank  <= pass_index[1:0];
    total_spec  <= pass_spec;
    total_last  <= pass_index == 6'd63;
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
  logic [15:0] preamble_next;
  logic [31:0] pick_clamped;

  assign pick_clamped  = pick_value[31:0] | {32{|pick_value[TOTAL_SCORE_W-1:32]}};
  assign preamble_next = push ? {pick_over, preamble[15:1]} : preamble;

  always_ff @(posedge clk) begin
    if (push | sending) begin
      for (int j = 0; j < 15; j++) begin
        best_list[j] <= best_list[j+1];
      end
      best_list[15] <= {pick_spec, pick_clamped};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      preamble <= '0;
    end else begin
      preamble <= preamble_next;
    end
  end

  // MATCH POWER RESULTS WITH SCORES
  // The header leaves in the cycle of the last subchannel's choice, so it takes the preamble bits as they
  // are being completed.
  logic             power_got;
  logic [TAG_W-1:0] power_tag;
  logic             scores_got;
  logic             scores_end;
  logic             match;
  logic             header_bad;

  assign scores_end = total_valid & total_last;
  assign match      = power_got & (scores_got | scores_end) & ~sending
                    & (power_tag[MATCH_W-1:0] == set_tag[MATCH_W-1:0]);
  assign header_bad = power_tag[TAG_BAD] | set_tag[TAG_BAD];

  always_ff @(posedge clk) begin
    if (rst) begin
      power_got  <= 1'b0;
      scores_got <= 1'b0;
    end else begin
      power_got  <= pw_event | (power_got & ~match);
      scores_got <= (scores_end | scores_got) & ~match;
    end
  end

  always_ff @(posedge clk) begin
    if (pw_event) begin
      power_tag <= pw_tag;
    end
  end

  // REPORT BEATS
  logic [3:0]            subchannel;
  logic [15:0]           energy;
  logic [3:0]            beat_flags;
  logic [PART_SA_W-1:0]  beat_sa [2];
  logic [63:0]           header_word;
  logic [63:0]           subchannel_word;
  logic [TOTAL_SA_W-1:0] sa_total;
  logic [23:0]           sa_field;

  // Chain 2l + p is lane l of parity p. Chains 2 and 3 read as zero with one lane.
  always_comb begin
    energy     = '0;
    beat_flags = '0;
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < LANES; l++) begin
        for (int j = 0; j < 16; j++) begin
          energy[j] = energy[j] | (sa_valid[p] & sa_store[p][j][PART_SA_W+l]);
        end
        beat_flags[2*l+p] = sa_valid[p] & sa_store[p][0][PART_SA_W+l];
      end
      beat_sa[p] = sa_store[p][0][PART_SA_W-1:0] & {PART_SA_W{sa_valid[p]}};
    end
  end

  assign sa_total = TOTAL_SA_W'(beat_sa[0]) + TOTAL_SA_W'(beat_sa[1]);

  // Four 38-bit sums stay below 2^40, so the clamp at 2^24 - 1 after the shift never acts.
  assign sa_field = 24'(sa_total >> 16);

  assign header_word     = {4'hA, header_bad, power_tag[TAG_PARITY], 10'h0, power_tag[15:0], preamble_next, energy};
  assign subchannel_word = {best_list[0][35:32], beat_flags, sa_field, best_list[0][31:0]};

  // The beats go to the FIFO straight from the match and the stores, which it registers.
  assign rq_wr   = (match & rq_room) | sending;
  assign rq_last = sending & (subchannel == 4'd15);
  assign rq_data = sending ? subchannel_word : header_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_done    <= 1'b0;
      cnt_bad     <= 1'b0;
      cnt_dropped <= 1'b0;
      sending     <= 1'b0;
      subchannel  <= '0;
    end else begin
      cnt_done    <= match;
      cnt_bad     <= match & header_bad;
      cnt_dropped <= match & ~rq_room;
      if (match) begin
        sending    <= rq_room;
        subchannel <= '0;
      end else if (sending) begin
        sending    <= subchannel != 4'd15;
        subchannel <= subchannel + 4'd1;
      end
    end
  end

endmodule
