// ----------------------------------------------------------------------------
// sample_reset_edge_sweep.sv : sample reset swept across a window's last slot
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Interface specification, section 8.2: the abort of a sample reset reaches
// the slices at the fourth clk_core edge after rst_smp_n falls. A window whose
// slice has issued the last slot of chunk c_end before that edge reports
// normally; one that has not is aborted, and reports the aborted flag with
// power 0 and slot 0. A core reset ends a running window without a report.
//
// rst_smp_n falls in the middle of a core cycle, swept over the last chunk of
// a window of slice 0. The cycle of the last slot is read from the slot
// sequencer's finished flag, which rises at the edge after it, and the
// expected outcome follows from the edge count. Three last trials lower
// rst_core_n, rst_core_n with rst_smp_n, and rst_apb_n with rst_smp_n after
// the last slot.

module sample_reset_edge_sweep;

  localparam string CASE_NAME = "sample_reset_edge_sweep";

  localparam int FIRST_OFFSET = 0;
  localparam int LAST_OFFSET  = 16;

  `include "review_harness.svh"

  // ==========================================================================
  // Edge count
  // ==========================================================================

  realtime fall_at;
  realtime finished_at;
  realtime edge_at [1:12];
  int      target_count;

  always @(posedge dut.u_slice0.u_slot_seq.finished_q)
    finished_at = $realtime;

  int normal_count  = 0;
  int aborted_count = 0;

  task automatic prepare();
    reset_all();
    write_reg(REG_CODE_LEN, 32'd512);
    load_code(0, 16);
    write_entry(0, 0, 8, 1, 1, 0);
    write_reg(REG_REF_SAMPLE, 32'd0);
    write_reg(REG_LOADED, 32'h1F);
    write_reg(REG_START, 32'd0);
    finished_at = 1.0e12;
    write_reg(REG_CTRL, 32'h1);

    // The last chunk's flag only times the reset
    wait (dut.u_slice0.u_win_if.state_q == 2'd2);
    wait (dut.u_slice0.u_slot_seq.current_last_q === 1'b0);
    wait (dut.u_slice0.u_slot_seq.current_last_q === 1'b1);
  endtask

  task automatic trial(input int offset);
    int  first;
    bit  expect_normal;
    bit  aborted;
    string what;

    prepare();
    first = results.size();
    repeat (offset) @(posedge clk_core);
    #(CORE_NS / 2.0);
    fall_at   = $realtime;
    rst_smp_n = 1'b0;
    fork
      for (int edge_index = 1; edge_index <= 12; edge_index++) begin
        @(posedge clk_core);
        edge_at[edge_index] = $realtime;
      end
      begin
        #200.0;
        rst_smp_n = 1'b1;
      end
    join

    target_count = first + 2;
    fork : limit
      wait (results.size() >= target_count);
      #(5.0e5);
    join_any
    disable limit;
    core_cycles(20);

    // The finished flag rises at the edge that ends the last slot's cycle
    expect_normal = finished_at < edge_at[4] + 0.1;
    if (finished_at > 1.0e11)
      what = $sformatf("offset %0d: last slot never issued", offset);
    else
      what = $sformatf("offset %0d: last slot issued %0.1f ns after the fall, edge 4 at %0.1f ns", offset,
                       finished_at - fall_at, edge_at[4] - fall_at);
    if (results.size() != first + 2) begin
      check(1'b0, $sformatf("%s: %0d result beats, expected 2", what, results.size() - first));
    end else begin
      aborted = results[first][44];
      $display("%10.1f ns  note   %s: aborted %0b %0b, best power %0d", $realtime, what,
               results[first][44], results[first + 1][44], results[first][31:0]);
      check(results[first][44] == results[first + 1][44], $sformatf("%s: the two beats disagree on the aborted flag", what));
      if (aborted) begin
        aborted_count++;
        check(results[first][31:0] == 32'd0 && results[first][40:32] == 9'd0,
              $sformatf("%s: aborted report with power %0d slot %0d", what, results[first][31:0], results[first][40:32]));
      end else begin
        normal_count++;
        check(results[first][31:0] != 32'd0, $sformatf("%s: normal report with power 0", what));
      end
      check(aborted == !expect_normal,
            $sformatf("%s: aborted %0b, expected %0b", what, aborted, !expect_normal));
    end
  endtask

  // Other resets after the last slot: a core reset, alone or with the
  // sample reset, ends the window without a report, and an APB reset with the
  // sample reset leaves it to report normally.
  task automatic other_resets(input int index);
    int    first;
    string what;

    prepare();
    first = results.size();
    wait (dut.u_slice0.u_slot_seq.finished_q === 1'b1);
    @(negedge clk_core);
    case (index)
      0: begin
        what = "core and sample reset after the last slot";
        rst_smp_n  = 1'b0;
        rst_core_n = 1'b0;
      end
      1: begin
        what = "core reset after the last slot";
        rst_core_n = 1'b0;
      end
      default: begin
        what = "sample and APB reset after the last slot";
        rst_smp_n = 1'b0;
        rst_apb_n = 1'b0;
      end
    endcase
    #50.0;
    rst_apb_n = 1'b1;
    #150.0;
    rst_smp_n  = 1'b1;
    rst_core_n = 1'b1;
    core_cycles(3000);

    if (index < 2) begin
      check(results.size() == first, $sformatf("%s: %0d result beats, expected none", what, results.size() - first));
    end else begin
      check(results.size() == first + 2, $sformatf("%s: %0d result beats, expected 2", what, results.size() - first));
      if (results.size() == first + 2)
        check(!results[first][44] && !results[first + 1][44] && results[first][31:0] != 32'd0,
              $sformatf("%s: report %h %h, expected a normal one", what, results[first], results[first + 1]));
    end
  endtask

  initial begin
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
      trial(offset);
    for (int index = 0; index < 3; index++)
      other_resets(index);
    $display("%10.1f ns  note   %0d normal and %0d aborted reports", $realtime, normal_count, aborted_count);
    check(normal_count > 0 && aborted_count > 0, "both outcomes needed");
    verdict();
  end

endmodule
