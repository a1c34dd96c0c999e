// Power activity window

`timescale 1ns/1ps

module power_window;

  string saif_file;
  longint start_cycle = 0;
  realtime start_time = 0;
  bit recording = 1'b0;
  int closed_cycles = 0;
  bit force_gates = 1'b0;

  bit stop_at_open = 1'b0;

  // Trace from time zero, so that the window is the difference of a run that stops at its start
  // and one that stops at its end. A trace opened later counts one toggle on every signal that is high.
  initial begin
    if (!$value$plusargs("saif=%s", saif_file)) begin
      saif_file = "activity.saif";
    end
    force_gates = $test$plusargs("force_gates_open");
    stop_at_open = $test$plusargs("stop_at_open");
    $dumpfile(saif_file);
    $dumpvars(0, pimc_tb.dut);
  end

  // Hold every root gate open when asked, to check that the ratio can fail
  always @(posedge pimc_tb.clk) begin
    if (force_gates && recording) begin
      force pimc_tb.dut.u_root_clock_gates.gate_enable = 8'hFF;
    end
  end

  task automatic open_window(input string reason);
    $display("POWER WINDOW OPEN cycle %0d time_ps %0d errors %0d: %s", pimc_tb.cycle,
             longint'($realtime * 1000.0), pimc_tb.errors + pimc_tb.u_master.errors, reason);
    start_cycle = pimc_tb.cycle;
    start_time = $realtime;
    recording = 1'b1;
    if (stop_at_open) begin
      $finish;
    end
  endtask

  task automatic close_window(input string reason);
    $display("POWER WINDOW CLOSE cycle %0d time_ps %0d cycles %0d errors %0d: %s", pimc_tb.cycle,
             longint'($realtime * 1000.0), pimc_tb.cycle - start_cycle,
             pimc_tb.errors + pimc_tb.u_master.errors, reason);
    recording = 1'b0;
    $finish;
  endtask

  // Record the second block of the workload, in which every branch accumulates and solves
  always @(posedge pimc_tb.clk) begin
    if (pimc_tb.test_name == "workload" && pimc_tb.vector_drive) begin
      if (!recording && start_cycle == 0 && pimc_tb.sample_next >= 8 * 1024) begin
        open_window("workload block 1 starts");
      end else if (recording && pimc_tb.sample_next >= 8 * 2048) begin
        close_window("workload block 1 ends");
      end
    end
  end

  // Record idle from 40 cycles after every gate has closed with the carriers muted, until a gate opens
  always @(posedge pimc_tb.clk) begin
    if (pimc_tb.test_name == "idle" && pimc_tb.mixed_gaps != 4'h0) begin
      if (pimc_tb.traffic_on[0] || pimc_tb.traffic_on[1] || pimc_tb.traffic_on[2] || pimc_tb.traffic_on[3]
          || pimc_tb.dut.u_root_clock_gates.gate_enable != 8'h00) begin
        closed_cycles = 0;
      end else begin
        closed_cycles++;
      end
      if (!recording && start_cycle == 0 && closed_cycles == 40) begin
        open_window("idle, every root gate closed");
      end else if (recording && !force_gates && pimc_tb.dut.u_root_clock_gates.gate_enable != 8'h00) begin
        close_window("a root gate opens");
      end else if (recording && force_gates && pimc_tb.cycle - start_cycle >= 200) begin
        close_window("forced window ends");
      end
    end
  end

endmodule

bind pimc_tb power_window u_power_window ();
