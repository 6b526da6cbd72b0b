// ----------------------------------------------------------------------------
// bist_window_states.sv : BIST request in each state of a running window
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Interface specification, section 9.2: a window whose command the slice took
// whole before the request runs to its end on the loaded codes and reports
// normally, and BIST waits until the peak sorter has taken that report
// (section 7: the sorter holds up to two beats of each slice). From the
// request on no entry is taken.
//
// The request comes while slice 0 checks the command, runs, runs its last
// chunk, has issued its last slot, and offers its report. A last trial lets
// the sorter fill with an earlier report of slice 0 while res_ready is low,
// so that the report of the window running at the request stays pending
// until res_ready rises.

module bist_window_states;

  localparam string CASE_NAME = "bist_window_states";

  `include "review_harness.svh"

  localparam int TRIALS = 5;

  realtime result_times [$];

  always @(posedge clk_core) begin
    if (rst_core_n && res_valid === 1'b1 && res_ready === 1'b1)
      result_times.push_back($realtime);
  end

  task automatic prepare();
    mbist_en  = 1'b0;
    res_ready = 1'b1;
    reset_all();
    write_reg(REG_CODE_LEN, 32'd512);
    load_code(0, 16);
    write_entry(0, 0, 8, 1, 1, 0);
    write_entry(1, 0, 8, 1, 1, 0);
    write_entry(2, 0, 8, 1, 1, 0);
    write_reg(REG_REF_SAMPLE, 32'd0);
    write_reg(REG_LOADED, 32'h1F);
    result_times.delete();
  endtask

  task automatic wait_done(input string what, output realtime done_at);
    fork : limit
      wait (mbist_done === 1'b1);
      #(1.0e6);
    join_any
    disable limit;
    done_at = $realtime;
    check(mbist_done === 1'b1 && mbist_fail === 1'b0,
          $sformatf("%s: mbist_done %b mbist_fail %b within 1 ms", what, mbist_done, mbist_fail));
  endtask

  task automatic check_after(input string what, input int first, input int expected, input realtime done_at,
                             input bit before_done);
    logic [31:0] status;
    logic [31:0] pending;
    int          count;
    int          late;

    read_reg(REG_STATUS, status);
    read_reg(REG_PENDING, pending);
    count = results.size() - first;
    late  = 0;
    foreach (result_times[k])
      if (result_times[k] > done_at)
        late++;
    $display("%10.1f ns  note   %s: %0d results, %0d after mbist_done, STATUS %h PENDING %h",
             $realtime, what, count, late, status, pending);

    check(count == expected, $sformatf("%s: %0d result beats, expected %0d", what, count, expected));
    if (before_done)
      check(late == 0, $sformatf("%s: %0d result beats after mbist_done, expected the report before it", what, late));
    for (int k = first; k < results.size(); k++) begin
      check(results[k][45:42] == 4'd0 && results[k][52:51] == 2'd0,
            $sformatf("%s: result %h carries a flag or another slice", what, results[k]));
      if (results[k][41] == 1'b0)
        check(results[k][31:0] != 32'd0, $sformatf("%s: best power 0", what));
    end
    check(status[6] == 1'b0 && status[5] == 1'b0 && status[3:0] == 4'd0,
          $sformatf("%s: STATUS %h after mbist_done, expected BIST, scheduler and slices idle", what, status));
  endtask

  // ==========================================================================
  // Request in one state of the window
  // ==========================================================================

  task automatic trial(input int index);
    string   what;
    realtime done_at;
    int      first;

    prepare();
    write_reg(REG_START, 32'd0);
    first = results.size();
    write_reg(REG_CTRL, 32'h1);
    write_reg(REG_START, 32'd1);

    // Internal states only time the request
    case (index)
      0: begin
        what = "command being checked";
        wait (dut.u_slice0.u_win_if.state_q == 2'd1);
      end
      1: begin
        what = "window running";
        wait (dut.u_slice0.u_win_if.state_q == 2'd2);
        core_cycles(300);
      end
      2: begin
        what = "last chunk";
        wait (dut.u_slice0.u_win_if.state_q == 2'd2);
        wait (dut.u_slice0.u_slot_seq.current_last_q === 1'b0);
        wait (dut.u_slice0.u_slot_seq.current_last_q === 1'b1);
      end
      3: begin
        what = "last slot issued";
        wait (dut.u_slice0.u_slot_seq.finished_q === 1'b1);
      end
      default: begin
        what = "report offered";
        wait (dut.slice_pk_valid[0] === 1'b1);
      end
    endcase
    @(negedge clk_core);
    mbist_en = 1'b1;

    wait_done(what, done_at);
    core_cycles(2000);
    check_after(what, first, 2, done_at, 1'b1);
  endtask

  // ==========================================================================
  // Report pending behind a full sorter
  // ==========================================================================

  task automatic pending_report();
    string       what;
    realtime     done_at;
    realtime     ready_at;
    int          first;
    logic [31:0] pending;

    what = "report pending";
    prepare();
    res_ready = 1'b0;
    first = results.size();
    write_reg(REG_START, 32'd0);
    write_reg(REG_CTRL, 32'h1);

    // entry 0 reports into the sorter, entry 1 runs
    wait (dut.u_slice0.u_win_if.state_q == 2'd3);
    wait (dut.u_slice0.u_win_if.state_q == 2'd0);
    write_reg(REG_START, 32'd1);
    wait (dut.u_slice0.u_win_if.state_q == 2'd2);
    @(negedge clk_core);
    mbist_en = 1'b1;
    write_reg(REG_START, 32'd2);

    // BIST must wait for the second report
    wait (dut.u_slice0.u_win_if.state_q == 2'd3);
    core_cycles(8000);
    check(mbist_done === 1'b0,
          $sformatf("%s: mbist_done %b with slice 0's report still waiting for the sorter, expected 0", what, mbist_done));

    ready_at  = $realtime;
    res_ready = 1'b1;
    wait_done(what, done_at);
    core_cycles(2000);
    read_reg(REG_PENDING, pending);
    check(pending[2] == 1'b1, $sformatf("%s: PENDING %h, entry 2 started after the request must stay pending", what, pending));
    check_after(what, first, 4, done_at, 1'b0);
    foreach (result_times[k])
      check(result_times[k] >= ready_at, $sformatf("%s: a result before res_ready rose", what));
  endtask

  initial begin
    for (int index = 0; index < TRIALS; index++)
      trial(index);
    pending_report();
    verdict();
  end

endmodule
