// ----------------------------------------------------------------------------
// bist_sample_reset_drop.sv : BIST request and sample reset drop one command
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Interface specification, section 9.2: a BIST request drops a command that
// the slice has not taken whole and leaves its pending bit clear; if a sample
// reset drops the same command in that cycle, the pending bit is set again as
// in section 8.2. Both pins pass two-stage synchronizers of clk_core, so pins
// changed in the same core cycle reach the scheduler in the same cycle.
//
// While the scheduler computes a command, rst_smp_n falls a number of core
// cycles before, with or after mbist_en rises. The entry must end pending when
// the sample reset comes first or together, and clear when the request comes
// first. No result may come out, and BIST must finish.

module bist_sample_reset_drop;

  localparam string CASE_NAME = "bist_sample_reset_drop";

  `include "review_harness.svh"

  localparam int TRIALS = 5;
  // sample reset lead over the request, in core cycles
  localparam int LEAD [TRIALS] = '{2, 1, 0, -1, -3};

  task automatic trial(input int index);
    logic [31:0] pending;
    int          first;
    bit          expected;

    mbist_en = 1'b0;
    reset_all();
    write_reg(REG_CODE_LEN, 32'd512);
    write_entry(0, 0, 8, 1, 1, 0);
    write_reg(REG_REF_SAMPLE, 32'd0);
    write_reg(REG_LOADED, 32'h1F);
    write_reg(REG_START, 32'd0);
    first = results.size();

    // The take only times the pins
    fork
      write_reg(REG_CTRL, 32'h1);
      begin
        @(posedge dut.sched_take);
        repeat (40) @(posedge clk_core);
        @(negedge clk_core);
        if (LEAD[index] > 0) begin
          rst_smp_n = 1'b0;
          repeat (LEAD[index]) @(negedge clk_core);
          mbist_en = 1'b1;
        end else begin
          mbist_en = 1'b1;
          repeat (-LEAD[index]) @(negedge clk_core);
          rst_smp_n = 1'b0;
        end
        #200.0;
        rst_smp_n = 1'b1;
      end
    join

    wait (mbist_done === 1'b1);
    core_cycles(20);
    read_reg(REG_PENDING, pending);
    expected = LEAD[index] >= 0;
    $display("%10.1f ns  note   sample reset %0d cycles before the request: PENDING %h", $realtime, LEAD[index], pending);
    if (expected)
      check(pending[0] == 1'b1, $sformatf("sample reset %0d cycles before the request: PENDING %h, entry 0 expected pending again",
                                          LEAD[index], pending));
    else
      check(pending[0] == 1'b0, $sformatf("sample reset %0d cycles before the request: PENDING %h, entry 0 expected clear",
                                          LEAD[index], pending));
    check(mbist_fail === 1'b0 && results.size() == first,
          $sformatf("sample reset %0d cycles before the request: mbist_fail %b, %0d result beats, expected 0 and none",
                    LEAD[index], mbist_fail, results.size() - first));
  endtask

  initial begin
    for (int index = 0; index < TRIALS; index++)
      trial(index);
    verdict();
  end

endmodule
