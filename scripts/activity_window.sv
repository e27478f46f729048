module hanoi_activity_window;

  real from_ns;
  real to_ns;
  string activity_file;

  // window from plusargs
  // $dumpoff has no effect in a Verilator build, so the run stops at the end
  // of the window.
  initial begin
    if ($value$plusargs("activity_from_ns=%f", from_ns)
        && $value$plusargs("activity_to_ns=%f", to_ns)
        && $value$plusargs("activity_file=%s", activity_file)) begin
      #(from_ns);
      $display("ACTIVITY start %0.1f", $realtime);
      $dumpfile(activity_file);
      $dumpvars;
      #(to_ns - from_ns);
      $display("ACTIVITY end %0.1f", $realtime);
      $finish;
    end
  end

  // bist phases by the macros of each phase
  wire [3:1] phase_enable = {
    hanoi_tb.dut.\u_core.u_slice0.u_acc_g1.u_ram .A_BIST_EN,
    hanoi_tb.dut.\u_core.u_slice0.u_acc_g0.u_ram .A_BIST_EN,
    hanoi_tb.dut.\u_core.u_symbuf.u_sb0.u_ram .A_BIST_EN};

  for (genvar phase = 1; phase <= 3; phase++) begin : gen_phase
    always @(posedge phase_enable[phase])
      $display("ACTIVITY bist_phase%0d_start_ns %0d", phase, $rtoi($realtime));
    always @(negedge phase_enable[phase])
      $display("ACTIVITY bist_phase%0d_end_ns %0d", phase, $rtoi($realtime));
  end

endmodule

bind hanoi_tb hanoi_activity_window window ();
