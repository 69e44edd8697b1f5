`timescale 1ns / 1ps

// Testbench wrapper that dumps the activity of one bench run up to an edge of its power window.
module fxm_activity_tb;

  fxm_tb bench ();

  string saif_file = "activity.saif";
  string test_name = "workload";
  string stop_at = "end";
  real window_start_ns = -1.0;
  real window_end_ns = -1.0;

  // WINDOW
  // Traffic runs once every client is ready. BIST is timed on u_part0, the
  // instance whose power sign-off reports, and shift on scan_en.
  function automatic bit clients_running();
    for (int p = 0; p < 8; p++) begin
      if (bench.cli_ready[p] !== 1'b1) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_window_start();
    case (test_name)
      "bist": wait (bench.dut.u_part0.bist_busy === 1'b1);
      "shift": wait (bench.scan_en === 1'b1);
      default: begin
        do begin
          @(posedge bench.clk_core);
        end while (!clients_running());
      end
    endcase
  endtask

  task automatic wait_window_end();
    case (test_name)
      "bist": wait (bench.dut.u_part0.bist_busy === 1'b0);
      "shift": wait (bench.scan_en === 1'b0);
      default: wait (0);
    endcase
  endtask

  // A SAIF file covers a whole run, so the toggles inside the window are
  // taken as the difference between a run stopped at the window's start and
  // one stopped at its end.
  initial begin
    if ($value$plusargs("saif=%s", saif_file)) begin
    end
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("stop=%s", stop_at)) begin
    end
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);

    wait_window_start();
    window_start_ns = $realtime;
    $display("ACTIVITY window_start_ns %.3f", window_start_ns);
    if (stop_at == "start") begin
      $finish;
    end
    wait_window_end();
    window_end_ns = $realtime;
    $display("ACTIVITY window_end_ns %.3f", window_end_ns);
    $finish;
  end

  // The bench ends the workload runs itself.
  final begin
    if (window_start_ns < 0.0) begin
      $display("ACTIVITY FAIL the run ended before its window opened");
    end else if (window_end_ns < 0.0) begin
      $display("ACTIVITY window_end_ns %.3f", $realtime);
    end
  end

endmodule
