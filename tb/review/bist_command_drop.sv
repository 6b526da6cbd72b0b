// ----------------------------------------------------------------------------
// bist_command_drop.sv : BIST request in each step of a window command
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Interface specification, section 9.2: a command that the slice has not taken
// whole when the request is taken is dropped with its pending bit clear, and a
// window whose command it took whole runs to its end and reports before BIST
// runs on that slice. Either way mbist_done rises, no window runs after BIST
// and STATUS shows every slice and the scheduler idle.
//
// Each trial takes entry 0 and raises mbist_en a number of core cycles after
// the take (fetch and phase advance) or after the first command beat is
// offered (the six beats and the gap after them). Once a trial has run its
// window, every later request point must run it too.

module bist_command_drop;

  localparam string CASE_NAME = "bist_command_drop";

  `include "review_harness.svh"

  // (from the first beat, offset) pairs; the others count from the take
  localparam int TRIALS = 18;
  localparam bit FROM_BEAT [TRIALS] = '{0, 0, 0, 0, 0, 0,
                                        1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1};
  localparam int OFFSET    [TRIALS] = '{0, 2, 6, 20, 50, 75,
                                        0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 14, 30};

  realtime result_times [$];

  always @(posedge clk_core) begin
    if (rst_core_n && res_valid === 1'b1 && res_ready === 1'b1)
      result_times.push_back($realtime);
  end

  int dropped = 0;
  int ran     = 0;
  bit seen_run = 1'b0;

  task automatic trial(input int index);
    logic [31:0] status;
    logic [31:0] pending;
    realtime     done_at;
    int          first;
    int          count;
    int          late;
    bit          aborted;

    mbist_en = 1'b0;
    reset_all();
    write_reg(REG_CODE_LEN, 32'd512);
    load_code(0, 16);
    write_entry(0, 0, 8, 1, 1, 0);
    write_reg(REG_REF_SAMPLE, 32'd0);
    write_reg(REG_LOADED, 32'h1F);
    write_reg(REG_START, 32'd0);
    first = results.size();
    result_times.delete();

    // The take and the first beat only time the request
    fork
      write_reg(REG_CTRL, 32'h1);
      begin
        if (FROM_BEAT[index])
          @(posedge dut.slice_win_valid[0]);
        else
          @(posedge dut.sched_take);
        repeat (OFFSET[index]) @(posedge clk_core);
        @(negedge clk_core);
        mbist_en = 1'b1;
      end
    join

    fork : wait_done
      wait (mbist_done === 1'b1);
      #(1.0e6);
    join_any
    disable wait_done;
    done_at = $realtime;
    check(mbist_done === 1'b1 && mbist_fail === 1'b0,
          $sformatf("trial %0d: mbist_done %b mbist_fail %b within 1 ms of the request", index, mbist_done, mbist_fail));

    core_cycles(20);
    read_reg(REG_STATUS, status);
    read_reg(REG_PENDING, pending);
    core_cycles(2000);

    count   = results.size() - first;
    late    = 0;
    aborted = 1'b0;
    foreach (result_times[k])
      if (result_times[k] > done_at)
        late++;
    for (int k = first; k < results.size(); k++)
      if (results[k][45:43] != 3'd0 || results[k][50:46] != 5'd0)
        aborted = 1'b1;

    $display("%10.1f ns  note   trial %0d (%s + %0d): %0d results, STATUS %h PENDING %h",
             $realtime, index, FROM_BEAT[index] ? "first beat" : "take", OFFSET[index], count, status, pending);

    check(count == 0 || count == 2, $sformatf("trial %0d: %0d result beats, expected 0 (dropped) or 2 (ran)", index, count));
    check(late == 0, $sformatf("trial %0d: %0d result beats after mbist_done, expected none", index, late));
    check(!aborted, $sformatf("trial %0d: a result of entry 0 carries a flag or another entry", index));
    check(status[6] == 1'b0 && status[5] == 1'b0 && status[3:0] == 4'd0,
          $sformatf("trial %0d: STATUS %h after mbist_done, expected BIST, scheduler and slices idle", index, status));
    check(pending[0] == 1'b0, $sformatf("trial %0d: PENDING %h, entry 0 taken and must stay clear", index, pending));
    if (count == 2) begin
      ran++;
      seen_run = 1'b1;
    end else begin
      dropped++;
      check(!seen_run, $sformatf("trial %0d: command dropped at a later request point than one that ran", index));
    end
  endtask

  initial begin
    for (int index = 0; index < TRIALS; index++)
      trial(index);
    $display("%10.1f ns  note   %0d trials dropped the command, %0d ran the window", $realtime, dropped, ran);
    check(dropped > 0 && ran > 0, $sformatf("%0d dropped and %0d ran, both outcomes needed", dropped, ran));
    verdict();
  end

endmodule
