`timescale 1ns/1fs

module shared_tb;
  import lkt_pkg::*;

  localparam int          LANES      = 2;
  localparam int          CHAINS     = 2 * LANES;
  localparam real         CORE_HALF  = 0.34722;
  localparam real         REG_HALF   = 5.0;
  localparam logic [63:0] CLEAR_WORD = 64'h8888_8888_8888_8888;
  localparam logic [31:0] ID_VALUE   = 32'h4C4B_0000 | LANES;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h001;
  localparam logic [11:0] ADDR_STATUS     = 12'h002;
  localparam logic [11:0] ADDR_AVG_CTRL   = 12'h003;
  localparam logic [11:0] ADDR_RATIO      = 12'h004;
  localparam logic [11:0] ADDR_THRESH     = 12'h005;
  localparam logic [11:0] ADDR_REF_SEL    = 12'h010;
  localparam logic [11:0] ADDR_DONE       = 12'h020;
  localparam logic [11:0] ADDR_LOST       = 12'h021;
  localparam logic [11:0] ADDR_BAD        = 12'h022;
  localparam logic [11:0] ADDR_DROPPED    = 12'h023;
  localparam logic [11:0] ADDR_TABLE      = 12'h800;

  // CLOCKS AND RESETS
  logic clk_core  = 1'b0;
  logic clk_reg   = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n  = 1'b0;
  logic rst_core;
  logic rst_reg;
  int   seed;
  int   errors = 0;
  longint core_cycle = 0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
  end

  initial begin
    #(0.05 + 0.6 * ($urandom_range(0, 999) / 1000.0));
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  initial begin
    #(0.1 + 9.0 * ($urandom_range(0, 999) / 1000.0));
    forever #(REG_HALF) clk_reg = ~clk_reg;
  end

  reset_sync u_rst_core (.clk(clk_core), .rst_n(rst_core_n), .scan_mode(1'b0), .rst(rst_core));
  reset_sync u_rst_reg  (.clk(clk_reg),  .rst_n(rst_reg_n),  .scan_mode(1'b0), .rst(rst_reg));

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  function automatic int bitrev10(input int q);
    int k = 0;
    for (int i = 0; i < 10; i++) begin
      k |= ((q >> i) & 1) << (9 - i);
    end
    return k;
  endfunction

  // DESIGN UNDER TEST
  logic          reg_req   = 1'b0;
  logic          reg_write = 1'b0;
  logic [11:0]   reg_addr  = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;

  logic          acc_req;
  logic          acc_write;
  logic [11:0]   acc_addr;
  logic [31:0]   acc_wdata;
  logic          acc_done;
  logic [31:0]   acc_rdata;

  logic          enable;
  logic          init_req;
  logic          clear_start;
  logic          clear_busy;
  logic [3:0]    avg_shift;
  logic [3:0]    floor_down;
  logic [3:0]    floor_up;
  logic [7:0]    energy_ratio;
  logic [31:0]   pre_thresh;
  logic [255:0]  ref_sel;
  logic          fifo_overflow = 1'b0;
  logic          ta_req;
  logic          ta_write;
  logic [10:0]   ta_addr;
  logic [31:0]   ta_wdata;
  logic          ta_done;
  logic [31:0]   ta_rdata;
  logic          cnt_done;
  logic          cnt_lost = 1'b0;
  logic          cnt_bad;
  logic          cnt_dropped;

  logic          bin_valid = 1'b0;
  logic [9:0]    bin_q     = '0;
  logic          first_bin = 1'b0;
  logic          last_bin  = 1'b0;
  logic [63:0]   ref_k;
  logic [63:0]   ref_km1;

  logic                      pw_done  = 1'b0;
  logic [TAG_W-1:0]          pw_tag   = '0;
  logic [LANES*16-1:0]       pw_flags = '0;
  logic [LANES*16*SUM_W-1:0] pw_sums  = '0;
  logic                      sc_valid = 1'b0;
  logic [5:0]                sc_idx   = '0;
  logic [LANES*SCORE_W-1:0]  sc_val   = '0;
  logic [3:0]                sc_spec  = '0;
  logic                      sc_last  = 1'b0;
  logic [TAG_W-1:0]          sc_tag   = '0;

  logic          rq_wr;
  logic [63:0]   rq_data;
  logic          rq_last;
  logic          rq_room;
  logic          rpt_valid;
  logic          rpt_ready = 1'b1;
  logic          rpt_last;
  logic [63:0]   rpt_data;

  reg_bridge u_bridge (
    .clk_reg   (clk_reg),
    .rst_reg   (rst_reg),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .clk_core  (clk_core),
    .rst_core  (rst_core),
    .acc_req   (acc_req),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_done  (acc_done),
    .acc_rdata (acc_rdata)
  );

  reg_block #(.LANES(LANES)) u_regs (
    .clk           (clk_core),
    .rst           (rst_core),
    .acc_req       (acc_req),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata),
    .enable        (enable),
    .init_req      (init_req),
    .clear_start   (clear_start),
    .clear_busy    (clear_busy),
    .avg_shift     (avg_shift),
    .floor_down    (floor_down),
    .floor_up      (floor_up),
    .energy_ratio  (energy_ratio),
    .pre_thresh    (pre_thresh),
    .ref_sel       (ref_sel),
    .fifo_overflow (fifo_overflow),
    .ta_req        (ta_req),
    .ta_write      (ta_write),
    .ta_addr       (ta_addr),
    .ta_wdata      (ta_wdata),
    .ta_done       (ta_done),
    .ta_rdata      (ta_rdata),
    .cnt_done      (cnt_done),
    .cnt_lost      (cnt_lost),
    .cnt_bad       (cnt_bad),
    .cnt_dropped   (cnt_dropped)
  );

  ref_table u_reftab (
    .clk         (clk_core),
    .rst         (rst_core),
    .bin_valid   (bin_valid),
    .bin_q       (bin_q),
    .ref_k       (ref_k),
    .ref_km1     (ref_km1),
    .acc_req     (ta_req),
    .acc_write   (ta_write),
    .acc_addr    (ta_addr),
    .acc_wdata   (ta_wdata),
    .acc_done    (ta_done),
    .acc_rdata   (ta_rdata),
    .clear_start (clear_start),
    .clear_busy  (clear_busy)
  );

  decision #(.LANES(LANES)) u_decide (
    .clk         (clk_core),
    .rst         (rst_core),
    .first_bin   (first_bin),
    .last_bin    (last_bin),
    .pw_done     (pw_done),
    .pw_tag      (pw_tag),
    .pw_flags    (pw_flags),
    .pw_sums     (pw_sums),
    .sc_valid    (sc_valid),
    .sc_idx      (sc_idx),
    .sc_val      (sc_val),
    .sc_spec     (sc_spec),
    .sc_last     (sc_last),
    .sc_tag      (sc_tag),
    .pre_thresh  (pre_thresh),
    .rq_wr       (rq_wr),
    .rq_data     (rq_data),
    .rq_last     (rq_last),
    .rq_room     (rq_room),
    .cnt_done    (cnt_done),
    .cnt_bad     (cnt_bad),
    .cnt_dropped (cnt_dropped)
  );

  report_fifo u_rptq (
    .clk       (clk_core),
    .rst       (rst_core),
    .wr        (rq_wr),
    .wdata     (rq_data),
    .wlast     (rq_last),
    .room      (rq_room),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_last  (rpt_last),
    .rpt_data  (rpt_data)
  );

  // REGISTER REQUESTER
  // Drives 1 ns after a clk_reg edge and samples at the edge. A register-side
  // reset abandons the access, as a requester reset with the block would.
  int     access_count = 0;
  realtime access_worst = 0.0;

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked);
    realtime started;
    int      wait_edges;

    acked = 1'b0;
    rdata = 'x;
    @(posedge clk_reg);
    #1;
    if (!rst_reg_n) begin
      return;
    end
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    started   = $realtime;
    wait_edges = 0;
    while (!acked) begin
      @(posedge clk_reg);
      if (!rst_reg_n) begin
        #1;
        reg_req = 1'b0;
        return;
      end
      if (reg_ack) begin
        acked = 1'b1;
        rdata = reg_rdata;
      end else if (++wait_edges > 400) begin
        fail($sformatf("no acknowledge for address 0x%03h", addr));
        #1;
        reg_req = 1'b0;
        return;
      end
    end
    if (write && rdata != 0) begin
      fail($sformatf("write to 0x%03h returned read data 0x%08h", addr, rdata));
    end
    if ($realtime - started > access_worst) begin
      access_worst = $realtime - started;
    end
    access_count++;
    #1;
    reg_req = 1'b0;
    wait_edges = 0;
    do begin
      @(posedge clk_reg);
      if (++wait_edges > 400) begin
        fail("acknowledge never fell");
        break;
      end
    end while (reg_ack && rst_reg_n);
  endtask

  task automatic reg_write_word(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          acked;
    reg_access(1'b1, addr, data, unused, acked);
    if (!acked) begin
      fail($sformatf("write to 0x%03h not acknowledged", addr));
    end
  endtask

  task automatic reg_read_word(input logic [11:0] addr, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, addr, 32'h0, data, acked);
    if (!acked) begin
      fail($sformatf("read of 0x%03h not acknowledged", addr));
    end
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] got;
    reg_read_word(addr, got);
    if (got !== want) begin
      fail($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h", what, addr, got, want));
    end
  endtask

  // REGISTER PORT RULES
  logic reg_req_seen  = 1'b0;
  logic reg_ack_seen  = 1'b0;
  logic reg_rst_seen  = 1'b0;
  logic reg_pin_seen  = 1'b1;

  // The reset pin reaches the register side two edges late, so an
  // acknowledge may still rise just after the requester has left.
  always @(posedge clk_reg) begin
    if (reg_rst_seen && reg_ack) begin
      fail("reg_ack high while the register side is in reset");
    end
    if (reg_ack && !reg_ack_seen && !reg_req_seen && reg_pin_seen && rst_reg_n) begin
      fail("reg_ack rose with no request");
    end
    reg_req_seen <= reg_req;
    reg_ack_seen <= reg_ack;
    reg_rst_seen <= rst_reg;
    reg_pin_seen <= rst_reg_n;
  end

  // REFERENCE TABLE MODEL
  // A word being committed may be read old or new by the correlator until the commit is acknowledged.
  logic [63:0] table_model [1024];
  bit          table_known [1024];
  logic [31:0] staging_model;
  int          flux_bin = -1;
  logic [63:0] flux_old;

  task automatic table_write(input int k, input logic [63:0] word);
    reg_write_word(ADDR_TABLE | 12'(2 * k), word[31:0]);
    staging_model = word[31:0];
    flux_old      = table_model[k];
    flux_bin      = k;
    table_model[k] = word;
    reg_write_word(ADDR_TABLE | 12'(2 * k + 1), word[63:32]);
    table_known[k] = 1'b1;
    flux_bin = -1;
  endtask

  task automatic table_check(input int k);
    logic [31:0] low;
    logic [31:0] high;
    reg_read_word(ADDR_TABLE | 12'(2 * k), low);
    reg_read_word(ADDR_TABLE | 12'(2 * k + 1), high);
    if (table_known[k] && {high, low} !== table_model[k]) begin
      fail($sformatf("table word %0d read 0x%016h, expected 0x%016h", k, {high, low}, table_model[k]));
    end
  endtask

  // CORRELATOR READ CHECK
  typedef struct {
    longint      due;
    int          k;
    bit          known;
    logic [63:0] want_k;
    logic [63:0] want_km1;
    logic [63:0] alt_k;
    logic [63:0] alt_km1;
  } ref_check_t;

  ref_check_t ref_checks [$];
  int         ref_checked = 0;
  int         ref_cleared = 0;

  always @(posedge clk_core) begin
    if (rst_core) begin
      ref_checks.delete();
    end else begin
      while (ref_checks.size() > 0 && ref_checks[0].due == core_cycle) begin
        automatic ref_check_t check = ref_checks.pop_front();
        if (check.known) begin
          if (!((ref_k === check.want_k || ref_k === check.alt_k)
                && (ref_km1 === check.want_km1 || ref_km1 === check.alt_km1))) begin
            fail($sformatf("bin %0d: reference words 0x%016h 0x%016h, expected 0x%016h 0x%016h",
                           check.k, ref_k, ref_km1, check.want_k, check.want_km1));
          end
          ref_checked++;
        end
      end
      if (bin_valid && bin_q[9]) begin
        ref_check_t check;
        check.due   = core_cycle + longint'(REF_LAT);
        check.k     = bitrev10(int'(bin_q));
        if (clear_busy) begin
          check.known    = 1'b1;
          check.want_k   = CLEAR_WORD;
          check.want_km1 = CLEAR_WORD;
          ref_cleared++;
        end else begin
          check.known    = table_known[check.k] && table_known[check.k - 1];
          check.want_k   = table_model[check.k];
          check.want_km1 = table_model[check.k - 1];
        end
        check.alt_k   = check.want_k;
        check.alt_km1 = check.want_km1;
        if (!clear_busy && flux_bin == check.k) begin
          check.alt_k = flux_old;
        end
        if (!clear_busy && flux_bin == check.k - 1) begin
          check.alt_km1 = flux_old;
        end
        ref_checks.push_back(check);
      end
      if (clear_start) begin
        for (int k = 0; k < 1024; k++) begin
          table_model[k] = CLEAR_WORD;
          table_known[k] = 1'b1;
        end
      end
    end
    core_cycle <= core_cycle + 1;
  end

  // Clear length and the rule that table accesses wait for it.
  longint clear_began;
  int     clear_cycles = -1;
  logic   clear_busy_seen = 1'b0;

  always @(posedge clk_core) begin
    if (clear_busy && !clear_busy_seen) begin
      clear_began = core_cycle;
    end
    if (!clear_busy && clear_busy_seen && !rst_core) begin
      clear_cycles = int'(core_cycle - clear_began);
    end
    if (clear_busy && u_reftab.acc_issue) begin
      fail("table access performed during a clear");
    end
    clear_busy_seen <= clear_busy;
  end

  // BIN STREAM
  // Mode 0 is idle, 1 streams frames back to back, 2 adds random pauses.
  int bin_mode = 0;
  int bin_frames = 0;

  initial begin
    forever begin
      @(negedge clk_core);
      bin_valid = 1'b0;
      if (bin_mode != 0) begin
        for (int q = 0; q < 1024; q++) begin
          if (bin_mode == 2 && $urandom_range(0, 15) == 0) begin
            repeat ($urandom_range(1, 6)) begin
              @(negedge clk_core);
            end
          end
          bin_valid = 1'b1;
          bin_q     = 10'(q);
          @(negedge clk_core);
          bin_valid = 1'b0;
        end
        bin_frames++;
      end
    end
  end

  // DECISION MODEL
  // Results are kept per chain here, as the specification states them.
  logic [15:0] model_flags [CHAINS];
  logic [37:0] model_sa    [CHAINS][16];
  logic [31:0] model_score [CHAINS][64];
  logic [63:0] pending_beats [$];
  bit          pending_bad   [$];
  logic [63:0] port_beats    [$];
  int          sets_done = 0;
  int          sets_bad = 0;
  int          sets_dropped = 0;
  int          reports_seen = 0;
  int          thresh_changes = 0;
  bit          drop_flags [$];

  task automatic clear_model();
    for (int c = 0; c < CHAINS; c++) begin
      model_flags[c] = '0;
      for (int j = 0; j < 16; j++) begin
        model_sa[c][j] = '0;
      end
      for (int i = 0; i < 64; i++) begin
        model_score[c][i] = '0;
      end
    end
    pending_beats.delete();
    pending_bad.delete();
    port_beats.delete();
  endtask

  task automatic make_report(input int k, input bit parity, input bit bad, input logic [31:0] thresh,
                             input logic [3:0] spec [64]);
    logic [63:0] beats [17];
    logic [15:0] energy = '0;
    logic [15:0] preamble = '0;
    for (int j = 0; j < 16; j++) begin
      logic [3:0]  flags4 = '0;
      logic [63:0] power = '0;
      logic [63:0] sums [4];
      int          best = 0;
      for (int c = 0; c < CHAINS; c++) begin
        flags4[c] = model_flags[c][j];
        power += 64'(model_sa[c][j]);
      end
      for (int r = 0; r < 4; r++) begin
        sums[r] = '0;
        for (int c = 0; c < CHAINS; c++) begin
          sums[r] += 64'(model_score[c][4*j+r]);
        end
        if (sums[r] > sums[best]) begin
          best = r;
        end
      end
      energy[j]   = |flags4;
      preamble[j] = sums[best] > 64'(thresh);
      beats[1+j] = {spec[4*j+best], flags4,
                    ((power >> 16) > 64'hFF_FFFF) ? 24'hFF_FFFF : power[39:16],
                    (sums[best] > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : sums[best][31:0]};
    end
    beats[0] = {4'hA, bad, parity, 10'h0, 16'(k), preamble, energy};
    for (int i = 0; i < 17; i++) begin
      pending_beats.push_back(beats[i]);
    end
    pending_bad.push_back(bad);
  endtask

  // PRE_THRESH as the decision unit must take it: with the frame set's first bin. The next set's first bin
  // may come before this set's last score, so the values wait in a queue until their set's last bin.
  logic [31:0] bin_thresh [$];
  logic [31:0] set_thresh;

  always @(posedge clk_core) begin
    if (rst_core) begin
      bin_thresh.delete();
    end else if (first_bin) begin
      bin_thresh.push_back(pre_thresh);
    end else if (last_bin) begin
      if (bin_thresh.size() == 0) begin
        fail("last bin without a first bin");
      end else begin
        set_thresh = bin_thresh.pop_front();
      end
    end
    if (sc_valid && !sc_tag[TAG_DUMMY] && sc_idx == 0 && pre_thresh != set_thresh) begin
      thresh_changes++;
    end
  end

  // Score values drawn to make ties, clamps and zeros common.
  function automatic logic [31:0] draw_score();
    case ($urandom_range(0, 7))
      0:       return 32'h0;
      1:       return 32'h1000;
      2:       return 32'hFFFF_FFFF;
      3:       return 32'h8000_0000;
      default: return $urandom_range(0, 32'h7FFF_FFFF);
    endcase
  endfunction

  function automatic logic [37:0] draw_sa();
    case ($urandom_range(0, 5))
      0:       return '1;
      1:       return '0;
      default: return {6'($urandom), $urandom};
    endcase
  endfunction

  // One frame set at the stub ports. Offsets are in core cycles; a negative
  // score offset sends the scores before the power result. A frame set that is
  // not dummy first shows its first and last bin. With overlap set, the next
  // set's first bin and a PRE_THRESH write of overlap_thresh follow the last
  // bin, both before the scores, as they can in the block.
  bit          next_started = 1'b0;
  logic [31:0] overlap_thresh;

  task automatic run_set(input int k, input bit parity, input bit bad, input bit dummy, input int score_offset,
                         input bit overlap = 1'b0);
    logic [15:0]  flags [LANES];
    logic [37:0]  sa    [LANES][16];
    logic [31:0]  score [LANES][64];
    logic [3:0]   spec  [64];
    logic [TAG_W-1:0] tag;
    int           power_delay;
    int           score_delay;

    tag = {dummy, bad, parity, 16'(k)};
    for (int l = 0; l < LANES; l++) begin
      flags[l] = 16'($urandom);
      for (int j = 0; j < 16; j++) begin
        sa[l][j] = draw_sa();
      end
      for (int i = 0; i < 64; i++) begin
        score[l][i] = draw_score();
      end
    end
    for (int i = 0; i < 64; i++) begin
      spec[i] = 4'($urandom);
    end
    power_delay = score_offset < 0 ? -score_offset : 0;
    score_delay = score_offset < 0 ? 0 : score_offset;

    // bins
    if (!dummy) begin
      if (!next_started) begin
        @(negedge clk_core);
        first_bin = 1'b1;
        @(negedge clk_core);
        first_bin = 1'b0;
      end
      next_started = 1'b0;
      repeat ($urandom_range(0, 20)) begin
        @(negedge clk_core);
      end
      last_bin = 1'b1;
      @(negedge clk_core);
      last_bin = 1'b0;
      if (overlap) begin
        first_bin = 1'b1;
        @(negedge clk_core);
        first_bin = 1'b0;
        next_started = 1'b1;
        reg_write_word(ADDR_THRESH, overlap_thresh);
      end
    end

    for (int cycle = 0; cycle <= power_delay || cycle < score_delay + 64; cycle++) begin
      @(negedge clk_core);
      pw_done = cycle == power_delay;
      if (cycle == power_delay) begin
        pw_tag = tag;
        for (int l = 0; l < LANES; l++) begin
          pw_flags[16*l +: 16] = flags[l];
          for (int j = 0; j < 16; j++) begin
            pw_sums[(16*l+j)*SUM_W +: SUM_W] = sa[l][j];
          end
        end
      end else begin
        pw_tag   = ~tag;
        pw_flags = {LANES{16'($urandom)}};
        pw_sums  = ~pw_sums;
      end
      sc_valid = cycle >= score_delay && cycle < score_delay + 64;
      if (sc_valid) begin
        sc_idx  = 6'(cycle - score_delay);
        sc_spec = spec[cycle - score_delay];
        sc_last = cycle - score_delay == 63;
        sc_tag  = tag;
        for (int l = 0; l < LANES; l++) begin
          sc_val[SCORE_W*l +: SCORE_W] = score[l][cycle - score_delay];
        end
      end else begin
        sc_last = 1'b0;
        sc_val  = ~sc_val;
        sc_tag  = ~tag;
      end
    end
    @(negedge clk_core);
    pw_done  = 1'b0;
    sc_valid = 1'b0;
    sc_last  = 1'b0;

    // The report leaves a few cycles after both halves are in.
    @(posedge clk_core);
    if (!dummy) begin
      if (!bad) begin
        for (int l = 0; l < LANES; l++) begin
          model_flags[2*l+parity] = flags[l];
          for (int j = 0; j < 16; j++) begin
            model_sa[2*l+parity][j] = sa[l][j];
          end
          for (int i = 0; i < 64; i++) begin
            model_score[2*l+parity][i] = score[l][i];
          end
        end
      end
      make_report(k, parity, bad, set_thresh, spec);
    end
  endtask

  // DECISION EVENTS
  always @(posedge clk_core) begin
    if (rst_core) begin
      pending_beats.delete();
      pending_bad.delete();
      port_beats.delete();
    end else if (cnt_done) begin
      bit bad;
      if (pending_bad.size() == 0) begin
        fail("cnt_done with no frame set in flight");
      end else begin
        bad = pending_bad.pop_front();
        if (cnt_bad !== bad) begin
          fail("cnt_bad does not follow the frame set's bad bit");
        end
        drop_flags.push_back(cnt_dropped);
        for (int i = 0; i < 17; i++) begin
          automatic logic [63:0] beat = pending_beats.pop_front();
          if (!cnt_dropped) begin
            port_beats.push_back(beat);
          end
        end
      end
      sets_done++;
      sets_bad += int'(cnt_bad);
      sets_dropped += int'(cnt_dropped);
    end else if (cnt_bad || cnt_dropped) begin
      fail("cnt_bad or cnt_dropped without cnt_done");
    end
  end

  // REPORT PORT
  // Mode 0 is always ready, 1 random, 2 held low, 3 ready for ready_budget more beats.
  int   ready_mode = 0;
  int   ready_budget = 0;
  logic held_valid = 1'b0;
  logic held_last;
  logic [63:0] held_data;
  logic held_reset = 1'b1;
  int   beat_index = 0;

  always @(negedge clk_core) begin
    case (ready_mode)
      0:       rpt_ready <= 1'b1;
      1:       rpt_ready <= $urandom_range(0, 2) != 0;
      3:       rpt_ready <= ready_budget > 0;
      default: rpt_ready <= 1'b0;
    endcase
  end

  always @(posedge clk_core) begin
    if (!held_reset && held_valid && (!rpt_valid || rpt_data !== held_data || rpt_last !== held_last)) begin
      fail("rpt_valid, rpt_data or rpt_last changed before the beat transferred");
    end
    if (rst_core) begin
      beat_index = 0;
    end else if (rpt_valid && rpt_ready) begin
      logic [63:0] want;
      ready_budget--;
      if (port_beats.size() == 0) begin
        fail($sformatf("unexpected report beat 0x%016h", rpt_data));
      end else begin
        want = port_beats.pop_front();
        if (rpt_data !== want) begin
          fail($sformatf("report beat %0d is 0x%016h, expected 0x%016h", beat_index, rpt_data, want));
        end
      end
      if (rpt_last !== (beat_index == 16)) begin
        fail($sformatf("rpt_last is %0b on beat %0d", rpt_last, beat_index));
      end
      beat_index = (beat_index == 16) ? 0 : beat_index + 1;
      if (beat_index == 0) begin
        reports_seen++;
      end
    end
    held_valid <= rpt_valid && !rpt_ready;
    held_data  <= rpt_data;
    held_last  <= rpt_last;
    held_reset <= rst_core;
  end

  // CONTROL PULSES AND COUNTER EVENTS
  int     init_pulses = 0;
  int     clear_pulses = 0;
  longint lost_events = 0;
  longint lost_at_read = -1;

  always @(posedge clk_core) begin
    init_pulses  += int'(init_req);
    clear_pulses += int'(clear_start);
    if (u_regs.local_req && acc_addr == ADDR_LOST && !acc_write) begin
      lost_at_read = lost_events;
    end
    if (rst_core) begin
      lost_events = 0;
    end else begin
      lost_events += longint'(cnt_lost);
    end
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_reports();
    int guard = 0;
    while ((pending_bad.size() != 0 || port_beats.size() != 0) && guard < 20000) begin
      @(posedge clk_core);
      guard++;
    end
    if (guard >= 20000) begin
      fail("reports did not drain");
    end
  endtask

  // TESTS

  task automatic test_register_map();
    logic [31:0] value;
    logic [11:0] unlisted [5] = '{12'h006, 12'h00F, 12'h024, 12'h100, 12'h7FF};
    $display("test register map");
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    expect_reg(ADDR_CTRL, 32'h0, "CTRL reset");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS reset");
    expect_reg(ADDR_AVG_CTRL, 32'h0006_0102, "AVG_CTRL reset");
    expect_reg(ADDR_RATIO, 32'h0000_0020, "ENERGY_RATIO reset");
    expect_reg(ADDR_THRESH, 32'h0001_0000, "PRE_THRESH reset");
    for (int j = 0; j < 16; j++) begin
      expect_reg(ADDR_REF_SEL + 12'(j), 32'h0000_3210, "REF_SEL reset");
    end
    expect_reg(ADDR_DONE, 32'h0, "FRAMES_DONE reset");
    expect_reg(ADDR_LOST, 32'h0, "FRAMES_LOST reset");
    expect_reg(ADDR_BAD, 32'h0, "FRAMES_BAD reset");
    expect_reg(ADDR_DROPPED, 32'h0, "REPORTS_DROPPED reset");
    if (avg_shift != 2 || floor_down != 1 || floor_up != 6 || energy_ratio != 8'h20
        || pre_thresh != 32'h0001_0000 || ref_sel != {16{16'h3210}} || enable) begin
      fail("parameter outputs differ from their reset values");
    end

    reg_write_word(ADDR_AVG_CTRL, 32'hFFF5_FAF3);
    expect_reg(ADDR_AVG_CTRL, 32'h0005_0A03, "AVG_CTRL fields");
    reg_write_word(ADDR_RATIO, 32'h1234_5691);
    expect_reg(ADDR_RATIO, 32'h0000_0091, "ENERGY_RATIO field");
    reg_write_word(ADDR_THRESH, 32'hDEAD_BEEF);
    expect_reg(ADDR_THRESH, 32'hDEAD_BEEF, "PRE_THRESH");
    for (int j = 0; j < 16; j++) begin
      reg_write_word(ADDR_REF_SEL + 12'(j), 32'hABCD_0000 | 32'(16'h1111 * (j % 15) + 16'(j)));
    end
    for (int j = 0; j < 16; j++) begin
      expect_reg(ADDR_REF_SEL + 12'(j), 32'(16'h1111 * (j % 15) + 16'(j)), "REF_SEL");
      if (ref_sel[16*j +: 16] != 16'(16'h1111 * (j % 15) + j)) begin
        fail($sformatf("ref_sel output %0d", j));
      end
    end
    if (avg_shift != 3 || floor_down != 10 || floor_up != 5 || energy_ratio != 8'h91 || pre_thresh != 32'hDEAD_BEEF) begin
      fail("parameter outputs do not follow the writes");
    end

    // read-only and unlisted addresses
    reg_write_word(ADDR_ID, 32'hFFFF_FFFF);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_DONE, 32'hFFFF_FFFF);
    reg_write_word(12'h006, 32'hFFFF_FFFF);
    reg_write_word(12'h7FF, 32'hFFFF_FFFF);
    expect_reg(ADDR_ID, ID_VALUE, "ID after write");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after write");
    expect_reg(ADDR_DONE, 32'h0, "FRAMES_DONE after write");
    for (int i = 0; i < 5; i++) begin
      expect_reg(unlisted[i], 32'h0, "unlisted address");
    end

    // enable and its initial-frame pulse
    value = 32'(init_pulses);
    reg_write_word(ADDR_CTRL, 32'h1);
    wait_core(2);
    if (!enable || init_pulses != value + 1) begin
      fail("CTRL.enable rise did not pulse init_req once");
    end
    reg_write_word(ADDR_CTRL, 32'h1);
    wait_core(2);
    if (init_pulses != value + 1) begin
      fail("init_req pulsed with enable already high");
    end
    expect_reg(ADDR_CTRL, 32'h1, "CTRL enable");
    reg_write_word(ADDR_CTRL, 32'h0);
    reg_write_word(ADDR_CTRL, 32'h1);
    wait_core(2);
    if (init_pulses != value + 2) begin
      fail("second enable rise did not pulse init_req");
    end

    // sticky overflow is the FIFO's; the register only reads it
    fifo_overflow = 1'b1;
    expect_reg(ADDR_STATUS, 32'h1, "STATUS.fifo_overflow");
    fifo_overflow = 1'b0;
  endtask

  task automatic test_clear();
    logic [31:0] value;
    int          pulses;
    $display("test clear");
    pulses = clear_pulses;
    reg_write_word(ADDR_CTRL, 32'h3);
    reg_read_word(ADDR_CTRL, value);
    if (value != 32'h3) begin
      fail($sformatf("CTRL read 0x%h during the clear", value));
    end
    // an access that arrives during the clear waits for its end
    table_check(5);
    wait (!clear_busy);
    wait_core(4);
    if (clear_cycles != 256 || clear_pulses != pulses + 1) begin
      fail($sformatf("clear took %0d cycles with %0d pulses", clear_cycles, clear_pulses - pulses));
    end
    expect_reg(ADDR_CTRL, 32'h1, "CTRL after the clear");
    for (int i = 0; i < 24; i++) begin
      table_check($urandom_range(0, 1023));
    end
  endtask

  task automatic test_table_port();
    logic [31:0] unused;
    $display("test table port");
    // every bank, both halves, and neighbours that would be hit by a missing mask
    for (int k = 0; k < 12; k++) begin
      table_write(k, {$urandom, $urandom});
    end
    for (int k = 1020; k < 1024; k++) begin
      table_write(k, {$urandom, $urandom});
    end
    for (int k = 0; k < 12; k++) begin
      table_check(k);
    end
    for (int k = 1020; k < 1024; k++) begin
      table_check(k);
    end

    // an upper-half write with no lower-half write since the last commit reuses the staging register
    table_write(40, 64'h0123_4567_89AB_CDEF);
    reg_write_word(ADDR_TABLE | 12'(2 * 41 + 1), 32'h5555_AAAA);
    table_model[41] = {32'h5555_AAAA, staging_model};
    table_known[41] = 1'b1;
    table_check(41);
    table_check(40);
    reg_read_word(ADDR_TABLE | 12'(2 * 40), unused);
    reg_write_word(ADDR_TABLE | 12'(2 * 42 + 1), 32'h3C3C_C3C3);
    table_model[42] = {32'h3C3C_C3C3, staging_model};
    table_known[42] = 1'b1;
    table_check(42);
  endtask

  task automatic test_table_traffic();
    realtime worst_before;
    $display("test table accesses against odd-bin reads");
    worst_before = access_worst;
    access_worst = 0.0;
    bin_mode = 2;
    for (int i = 0; i < 90; i++) begin
      int k = $urandom_range(1, 1023);
      if ($urandom_range(0, 1) == 0) begin
        table_write(k, {$urandom, $urandom});
      end else begin
        table_check(k);
      end
    end
    // line up accesses with the start of an odd half, where their bank is busiest
    bin_mode = 1;
    for (int i = 0; i < 8; i++) begin
      wait (bin_valid && bin_q == 10'd500);
      table_check((i % 2 == 0) ? 4 * $urandom_range(0, 255) + 1 : 4 * $urandom_range(0, 255) + 2);
    end
    $display("  worst access %0.1f ns, %0d odd bins checked", access_worst, ref_checked);
    if (access_worst > 300.0) begin
      fail($sformatf("a table access took %0.1f ns", access_worst));
    end
    if (access_worst < 150.0) begin
      fail("no table access waited behind the correlator");
    end
    if (access_worst < worst_before) begin
      access_worst = worst_before;
    end
    // a clear that meets the odd half: its reads see the cleared word
    bin_mode = 1;
    wait (bin_valid && bin_q == 10'd520);
    reg_write_word(ADDR_CTRL, 32'h3);
    wait (!clear_busy);
    wait_core(1100);
    if (ref_cleared == 0) begin
      fail("no odd-bin read met the clear");
    end
    for (int k = 0; k < 64; k++) begin
      table_write(16 * k + 1, {$urandom, $urandom});
      table_write(16 * k + 2, {$urandom, $urandom});
    end
    bin_mode = 2;
    wait_core(3000);
  endtask

  task automatic test_decision();
    int frame = 100;
    $display("test decision and report FIFO");
    reg_write_word(ADDR_THRESH, 32'h0000_4000);
    ready_mode = 1;
    for (int i = 0; i < 40; i++) begin
      bit bad   = $urandom_range(0, 4) == 0;
      int order = $urandom_range(0, 3);
      int offset = order == 0 ? -$urandom_range(64, 150) : $urandom_range(2, 90);
      if (order == 3) begin
        offset = 0;
      end
      if (i % 7 == 3) begin
        run_set(frame, 1'(frame), 1'b0, 1'b1, 10);
      end
      fork
        run_set(frame, 1'(i), bad, 1'b0, offset);
        begin
          if (i % 3 == 0) begin
            wait_core($urandom_range(0, 100));
            reg_write_word(ADDR_THRESH, $urandom);
          end
        end
      join
      frame++;
      wait_core($urandom_range(30, 200));
    end
    wait_reports();

    // the next set's first bin, then a threshold write, both before a set's first score
    thresh_changes = 0;
    for (int i = 0; i < 7; i++) begin
      overlap_thresh = (i % 3 == 0) ? 32'hF000_0000 : (i % 3 == 1) ? 32'h2000_0000 : 32'h8000_0000;
      run_set(frame, 1'(i), 1'b0, 1'b0, 10, i < 6);
      frame++;
      wait_core(20);
    end
    if (thresh_changes < 6) begin
      fail($sformatf("PRE_THRESH changed before the first score of only %0d sets", thresh_changes));
    end
    wait_reports();

    // a full FIFO: with the port stalled, two reports fit and the third is dropped
    ready_mode = 2;
    wait_core(5);
    drop_flags.delete();
    for (int i = 0; i < 3; i++) begin
      run_set(frame, 1'(i), 1'b0, 1'b0, 10);
      frame++;
      wait_core(40);
    end
    wait_core(50);
    if (drop_flags.size() != 3 || drop_flags[0] || drop_flags[1] || !drop_flags[2]) begin
      fail("a stalled port did not hold exactly two reports");
    end
    wait_core(200);

    // room means at most 17 beats held, the output register included
    for (int held = 18; held >= 17; held--) begin
      ready_budget = 34 - held;
      ready_mode   = 3;
      wait_core(60);
      ready_mode = 2;
      drop_flags.delete();
      run_set(frame, 1'b0, 1'b0, 1'b0, 10);
      frame++;
      wait_core(20);
      if (drop_flags.size() != 1 || drop_flags[0] != (held == 18)) begin
        fail($sformatf("with %0d beats held the report was %s", held, drop_flags[0] ? "dropped" : "taken"));
      end
      ready_mode = 0;
      wait_reports();
      ready_mode = 2;
      run_set(frame, 1'b1, 1'b0, 1'b0, 10);
      frame++;
      wait_core(30);
      run_set(frame, 1'b0, 1'b0, 1'b0, 10);
      frame++;
      wait_core(30);
    end
    ready_mode = 0;
    wait_reports();

    // back-pressure while frame sets keep coming
    ready_mode = 1;
    for (int i = 0; i < 12; i++) begin
      run_set(frame, 1'(i), 1'b0, 1'b0, 5);
      frame++;
      ready_mode = (i % 4 == 1) ? 2 : 1;
      wait_core(30);
    end
    ready_mode = 0;
    wait_reports();
  endtask

  task automatic test_counters();
    logic [31:0] value;
    $display("test counters");
    expect_reg(ADDR_DONE, 32'(sets_done), "FRAMES_DONE");
    expect_reg(ADDR_BAD, 32'(sets_bad), "FRAMES_BAD");
    expect_reg(ADDR_DROPPED, 32'(sets_dropped), "REPORTS_DROPPED");
    if (sets_dropped == 0 || sets_bad == 0) begin
      fail("the decision test made no drop or no bad set");
    end

    // a read in the cycle of an increment returns the old value
    fork
      begin
        @(negedge clk_core);
        cnt_lost = 1'b1;
        wait_core(300);
        @(negedge clk_core);
        cnt_lost = 1'b0;
      end
      begin
        wait_core(20);
        for (int i = 0; i < 3; i++) begin
          reg_read_word(ADDR_LOST, value);
          if (longint'(value) != lost_at_read) begin
            fail($sformatf("FRAMES_LOST read %0d, %0d events before the read", value, lost_at_read));
          end
        end
      end
    join
    wait_core(4);
    expect_reg(ADDR_LOST, 32'(lost_events), "FRAMES_LOST total");

    // wrap
    @(negedge clk_core);
    force u_regs.frames_lost = 32'hFFFF_FFFE;
    @(negedge clk_core);
    release u_regs.frames_lost;
    repeat (3) begin
      @(negedge clk_core);
      cnt_lost = 1'b1;
      @(negedge clk_core);
      cnt_lost = 1'b0;
    end
    expect_reg(ADDR_LOST, 32'h1, "FRAMES_LOST wrap");
  endtask

  // Commits of upper halves into the table, and commits that a core reset made the bridge repeat.
  int upper_commits = 0;
  int recommits = 0;

  always @(posedge clk_core) begin
    if (u_reftab.acc_issue && u_reftab.acc_write && u_reftab.acc_addr[0]) begin
      upper_commits++;
    end
  end

  // A core reset at every phase of a handshake. The access is acknowledged
  // once, and performed after the reset if it had not been acknowledged
  // before it.
  task automatic test_core_reset_sweep();
    $display("test core reset across a handshake");
    bin_mode = 1;
    for (int step = 0; step < 150; step++) begin
      logic [31:0] value;
      bit          acked;
      int          kind = step % 3;
      int          k = 4 * $urandom_range(0, 255) + 1 + (step % 2);
      logic [31:0] thresh = $urandom;
      @(posedge clk_reg);
      fork
        begin
          case (kind)
            0: reg_access(1'b0, ADDR_ID, 32'h0, value, acked);
            1: reg_access(1'b0, ADDR_TABLE | 12'(2 * k + (step % 2)), 32'h0, value, acked);
            default: reg_access(1'b1, ADDR_THRESH, thresh, value, acked);
          endcase
        end
        begin
          #(1.0 + 0.71 * step);
          rst_core_n = 1'b0;
          #(16.0 + $urandom_range(0, 10));
          rst_core_n = 1'b1;
        end
      join
      if (!acked) begin
        fail($sformatf("access of kind %0d lost at a core reset, step %0d", kind, step));
      end else begin
        case (kind)
          0: if (value != ID_VALUE) fail($sformatf("ID read 0x%08h across a core reset", value));
          1: if (value != (step % 2 == 1 ? table_model[k][63:32] : table_model[k][31:0]))
               fail($sformatf("table read 0x%08h across a core reset, step %0d", value, step));
          default: begin
            reg_read_word(ADDR_THRESH, value);
            if (value != thresh && value != 32'h0001_0000) begin
              fail($sformatf("PRE_THRESH 0x%08h after a write across a core reset", value));
            end
          end
        endcase
      end
      wait_core(10);
    end

    // An upper-half write across a core reset commits the lower half staged
    // before it, also when it was committed before the reset and is
    // performed again after it. With no bins the commit comes at a fixed
    // time, so a fine sweep of the reset finds the cycles before its
    // acknowledge.
    bin_mode = 0;
    for (int step = 0; step < 80; step++) begin
      logic [31:0] value;
      bit          acked;
      int          k = 4 * $urandom_range(0, 255) + 1 + (step % 2);
      logic [63:0] word = {$urandom, $urandom};
      int          commits_before;
      reg_write_word(ADDR_TABLE | 12'(2 * k), word[31:0]);
      staging_model = word[31:0];
      flux_old      = table_model[k];
      flux_bin      = k;
      table_model[k] = word;
      commits_before = upper_commits;
      @(posedge clk_reg);
      fork
        reg_access(1'b1, ADDR_TABLE | 12'(2 * k + 1), word[63:32], value, acked);
        begin
          #(0.5 * step);
          rst_core_n = 1'b0;
          #(16.0 + $urandom_range(0, 10));
          rst_core_n = 1'b1;
        end
      join
      wait_core(10);
      flux_bin = -1;
      table_known[k] = 1'b1;
      if (!acked) begin
        fail($sformatf("upper-half write lost at a core reset, step %0d", step));
      end
      recommits += int'(upper_commits - commits_before == 2);
      table_check(k);
    end
    $display("  %0d upper-half writes committed both before and after the reset", recommits);
    if (recommits == 0) begin
      fail("no core reset came between a commit and its acknowledge");
    end
    clear_model();
  endtask

  // Waits for the acknowledge of a request already raised, then ends the handshake.
  task automatic finish_access(output logic [31:0] rdata, output bit acked);
    int wait_edges = 0;
    acked = 1'b0;
    while (!acked && wait_edges < 400) begin
      @(posedge clk_reg);
      wait_edges++;
      if (reg_ack) begin
        acked = 1'b1;
        rdata = reg_rdata;
      end
    end
    #1;
    reg_req = 1'b0;
    while (reg_ack && wait_edges < 800) begin
      @(posedge clk_reg);
      wait_edges++;
    end
    if (wait_edges >= 400) begin
      fail("handshake did not complete");
    end
  endtask

  // A register-side reset at every phase of a handshake. An access that was
  // not acknowledged is never acknowledged, and the next one gets its own data.
  task automatic test_reg_reset_sweep();
    int abandoned = 0;
    $display("test register reset across a handshake");
    bin_mode = 1;
    reg_write_word(ADDR_REF_SEL + 12'd7, 32'h0000_7A5C);
    for (int step = 0; step < 150; step++) begin
      logic [31:0] value;
      bit          acked;
      int          variant = step % 3;
      int          k = 4 * $urandom_range(0, 255) + 1;
      if (step % 2 == 0) begin
        wait (bin_valid && bin_q == 10'd500);
      end
      @(posedge clk_reg);
      if (variant == 2) begin
        // the request stays high through the reset and is answered once
        fork
          begin
            @(posedge clk_reg);
            #1;
            reg_write = 1'b0;
            reg_addr  = ADDR_REF_SEL + 12'd7;
            reg_req   = 1'b1;
            wait (!rst_reg_n);
            wait (rst_reg_n);
          end
          begin
            #(1.0 + 1.3 * step);
            rst_reg_n = 1'b0;
            #(40.0 + $urandom_range(0, 20));
            rst_reg_n = 1'b1;
          end
        join
        finish_access(value, acked);
        if (!acked || value != 32'h7A5C) begin
          fail($sformatf("read held through a register reset returned 0x%08h", value));
        end
      end else begin
        fork
          reg_access(1'b0, ADDR_TABLE | 12'(2 * k), 32'h0, value, acked);
          begin
            #(1.0 + 1.3 * step);
            rst_reg_n = 1'b0;
            #(40.0 + $urandom_range(0, 20));
            rst_reg_n = 1'b1;
          end
        join
        if (acked && value != table_model[k][31:0]) begin
          fail($sformatf("table read 0x%08h before a register reset", value));
        end
        abandoned += int'(!acked);
        wait (rst_reg_n);
        if (variant == 0) begin
          // raised in the first cycle after the reset pin rises
          reg_write = 1'b0;
          reg_addr  = ADDR_REF_SEL + 12'd7;
          reg_req   = 1'b1;
          finish_access(value, acked);
          if (!acked || value != 32'h7A5C) begin
            fail($sformatf("first access after a register reset returned 0x%08h", value));
          end
        end else begin
          expect_reg(ADDR_REF_SEL + 12'd7, 32'h7A5C, "first access after a register reset");
        end
      end
      expect_reg(ADDR_ID, ID_VALUE, "second access after a register reset");
    end
    $display("  %0d of 100 table reads abandoned by the reset", abandoned);
    if (abandoned < 40) begin
      fail("too few register resets met a waiting access");
    end
  endtask

  task automatic test_both_resets();
    $display("test both resets together");
    for (int step = 0; step < 40; step++) begin
      logic [31:0] value;
      bit          acked;
      @(posedge clk_reg);
      fork
        reg_access(1'b0, ADDR_ID, 32'h0, value, acked);
        begin
          #(0.5 + 2.0 * step);
          rst_reg_n = 1'b0;
          #($urandom_range(0, 30));
          rst_core_n = 1'b0;
          #(16.0 + $urandom_range(0, 30));
          rst_core_n = 1'b1;
          #($urandom_range(0, 30));
          rst_reg_n = 1'b1;
        end
      join
      wait (rst_reg_n);
      if (acked && value != ID_VALUE) begin
        fail("ID read wrong across both resets");
      end
      expect_reg(ADDR_ID, ID_VALUE, "access after both resets");
    end
    clear_model();
  endtask

  // A core reset in the middle of a report empties the FIFO within three cycles.
  task automatic test_report_reset();
    $display("test core reset during a report");
    bin_mode = 0;
    reg_write_word(ADDR_CTRL, 32'h1);
    ready_mode = 2;
    run_set(7, 1'b0, 1'b0, 1'b0, 10);
    wait_core(30);
    run_set(7, 1'b1, 1'b0, 1'b0, 10);
    wait_core(40);
    ready_mode = 1;
    wait_core(9);
    @(negedge clk_core);
    #0.1;
    rst_core_n = 1'b0;
    repeat (3) begin
      @(posedge clk_core);
    end
    #0.01;
    if (rpt_valid) begin
      fail("rpt_valid still high three cycles after the core reset");
    end
    #20;
    rst_core_n = 1'b1;
    wait_core(5);
    clear_model();
    ready_mode = 0;
    wait_core(10);
    if (rpt_valid) begin
      fail("report FIFO not empty after a core reset");
    end
    // results are zero after the reset, so a bad set reports zeros
    run_set(8, 1'b0, 1'b1, 1'b0, 10);
    wait_reports();
    expect_reg(ADDR_DONE, 32'h1, "FRAMES_DONE after a core reset");
    expect_reg(ADDR_BAD, 32'h1, "FRAMES_BAD after a core reset");
  endtask

  // WATCHDOG
  initial begin
    #4ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // SEQUENCE
  initial begin
    clear_model();
    for (int k = 0; k < 1024; k++) begin
      table_known[k] = 1'b0;
    end
    #($urandom_range(20, 60));
    rst_core_n = 1'b1;
    #($urandom_range(0, 30));
    rst_reg_n = 1'b1;
    wait_core(10);

    test_register_map();
    test_clear();
    test_table_port();
    test_table_traffic();
    test_decision();
    test_counters();
    test_core_reset_sweep();
    test_reg_reset_sweep();
    test_both_resets();
    test_report_reset();

    $display("%0d register accesses, %0d odd-bin reads checked, %0d reports checked, worst access %0.1f ns",
             access_count, ref_checked, reports_seen, access_worst);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
