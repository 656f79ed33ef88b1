// Top-level bench with the core-clock times of each frame set's latency steps.
module latency_steps;

  import lkt_pkg::*;

  lorikeet_cca_tb bench ();

  int accepted;
  int fed;
  int beat;
  int port_beat;
  logic [TAG_W-1:0] feeding;

  // Times at the end of the core cycle in which each event is seen
  always @(posedge bench.clk_core) begin
    if (bench.dut.u_sched.hold) begin
      accepted = 0;
    end else if (bench.dut.u_sched.accept) begin
      if (accepted >= 1023 && (accepted - 1023) % 256 == 0) begin
        $display("EVENT accept %0d %0d %0.3f", (accepted - 1023) / 512, ((accepted - 1023) / 256) % 2, $realtime);
      end
      accepted++;
    end

    // FFT input: first and last sample of each frame
    if (bench.dut.u_sched.fft_in_valid) begin
      if (bench.dut.u_sched.fft_in_start) begin
        feeding = bench.dut.u_sched.fft_in_tag;
        fed = 0;
        $display("EVENT fft_first %0d %0d %0.3f%s", feeding[15:0], feeding[TAG_PARITY], $realtime,
                 feeding[TAG_DUMMY] ? " dummy" : "");
      end
      fed++;
      if (fed == 1024 && !feeding[TAG_DUMMY]) begin
        $display("EVENT fft_last %0d %0d %0.3f", feeding[15:0], feeding[TAG_PARITY], $realtime);
      end
    end

    // last bin at the FFT output, header into the report FIFO and at the port
    if (bench.dut.u_decide.last_bin) begin
      $display("EVENT last_bin %0d %0d %0.3f", bench.dut.bin_tag[0][15:0], bench.dut.bin_tag[0][TAG_PARITY],
               $realtime);
    end
    if (bench.dut.u_decide.rq_wr && bench.dut.u_decide.rq_data[63:60] == 4'hA && beat == 0) begin
      $display("EVENT fifo %0d %0d %0.3f", bench.dut.u_decide.rq_data[47:32], bench.dut.u_decide.rq_data[58],
               $realtime);
    end
    if (bench.dut.u_decide.rq_wr) begin
      beat = bench.dut.u_decide.rq_last ? 0 : beat + 1;
    end
    if (bench.rpt_valid && bench.rpt_ready) begin
      if (bench.rpt_data[63:60] == 4'hA && port_beat == 0) begin
        $display("EVENT port %0d %0d %0.3f", bench.rpt_data[47:32], bench.rpt_data[58], $realtime);
      end
      port_beat = bench.rpt_last ? 0 : port_beat + 1;
    end
  end

endmodule
