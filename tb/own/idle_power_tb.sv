// ============================================================================
// idle_power_tb.sv
// Workload run stopped at the end of one window
// ============================================================================

module idle_power_tb;

  real stop_ns;

  woodstock_bdc_tb bench ();

  // ---------------------------------------------------------------- window end
  initial begin
    if (!$value$plusargs("stop_ns=%f", stop_ns)) begin
      $display("ERROR idle_power_tb: no +stop_ns given");
      $finish;
    end
    #(stop_ns);
    $display("STOP at %0.3f ns", $realtime);
    $finish;
  end

endmodule
