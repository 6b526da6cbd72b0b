// ----------------------------------------------------------------------------
// sample_reset_last_chunk.sv : sample reset after a window's last chunk
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Interface specification, section 8.2: a sample reset alone aborts every
// running window, but a window that has passed its last chunk, or whose report
// has begun, reports normally. The same window runs twice, first without a
// reset and then with rst_smp_n asserted two cycles after slice 0 has issued
// the last slot of its last chunk.

module sample_reset_last_chunk;

  localparam string CASE_NAME = "sample_reset_last_chunk";

  `include "review_harness.svh"

  int first;

  task automatic run_window(input bit with_reset);
    first = results.size();
    write_reg(REG_CODE_LEN, 32'd512);
    load_code(0, 16);
    write_entry(0, 0, 8, 1, 1, 0);
    write_reg(REG_REF_SAMPLE, 32'd0);
    write_reg(REG_LOADED, 32'h1F);
    write_reg(REG_CTRL, 32'h1);
    write_reg(REG_START, 32'd0);

    // The slot sequencer's finished flag only times the reset
    wait (dut.u_slice0.u_slot_seq.finished_q === 1'b1);
    $display("%10.1f ns  note   slice 0 has issued the last slot of its last chunk", $realtime);
    if (with_reset) begin
      core_cycles(2);
      rst_smp_n = 1'b0;
      #200.0;
      rst_smp_n = 1'b1;
    end

    wait (results.size() == first + 2);
    core_cycles(20);
  endtask

  initial begin
    reset_all();

    // without a reset
    run_window(1'b0);
    check(results[first][44] == 1'b0 && results[first + 1][44] == 1'b0,
          $sformatf("without a reset the report is not aborted, best power %0d slot %0d",
                    results[first][31:0], results[first][40:32]));

    // sample reset after the last chunk
    core_reset();
    run_window(1'b1);
    check(results[first][44] == 1'b0 && results[first + 1][44] == 1'b0,
          $sformatf("sample reset after the last chunk: aborted flags %0b %0b, expected 0 0",
                    results[first][44], results[first + 1][44]));
    check(results[first][31:0] != 32'd0,
          $sformatf("sample reset after the last chunk: best power %0d, expected the window's peak",
                    results[first][31:0]));

    verdict();
  end

endmodule
