// ----------------------------------------------------------------------------
// reset_after_answer_sweep.sv : resets swept after an answer, next access
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Interface specification, section 4.1: an access that the core domain
// answered before rst_core_n falls completes with that answer, and no access
// completes with an answer other than the one that the core domain gave.
// Section 8: an APB reset aborts a transfer in flight, and an access whose
// request meets the core domain in reset completes with apb_pslverr and 0.
//
// A read of ID is followed at once by a read of IF_FREQ, which holds a value
// other than its reset value. rst_core_n, rst_apb_n or both fall at a swept
// time after the core answers the ID read, for their minimum lengths. The ID
// read must return ID (or be cut by the APB reset), the IF_FREQ read must
// return its value, its reset value 0 or an error, never the ID, and a read
// well after the resets must be normal.

module reset_after_answer_sweep;

  localparam string CASE_NAME = "reset_after_answer_sweep";

  localparam logic [11:0] REG_IF_FREQ = 12'h018;
  localparam logic [31:0] FREQ        = 32'h00AB_CDEF;

  localparam int STEPS = 30;

  `include "review_harness.svh"

  int wrong_first  = 0;
  int wrong_second = 0;
  int wrong_later  = 0;
  int errors_seen  = 0;

  task automatic trial(input bit core, input bit apb_side, input real offset_ns);
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic [31:0] later_data;
    bit          first_error;
    bit          second_error;
    bit          later_error;
    string       what;

    if (core && apb_side)
      what = $sformatf("core and APB reset %0.1f ns after the answer", offset_ns);
    else if (core)
      what = $sformatf("core reset %0.1f ns after the answer", offset_ns);
    else
      what = $sformatf("APB reset %0.1f ns after the answer", offset_ns);
    reset_all();
    write_reg(REG_IF_FREQ, FREQ);

    // The register file's acknowledge only times the resets
    fork
      begin
        apb(1'b0, REG_ID, 32'd0, first_data, first_error);
        apb(1'b0, REG_IF_FREQ, 32'd0, second_data, second_error);
      end
      begin
        @(posedge dut.u_reg_file.link_ack);
        #(offset_ns);
        if (core)
          rst_core_n = 1'b0;
        if (apb_side)
          rst_apb_n = 1'b0;
        #50.0;
        rst_apb_n = 1'b1;
        #100.0;
        rst_core_n = 1'b1;
      end
    join

    #400.0;
    apb(1'b0, REG_IF_FREQ, 32'd0, later_data, later_error);

    if (first_error || second_error)
      errors_seen++;
    if (!((first_data == ID_VALUE && !first_error) || (apb_side && first_data == 32'd0 && first_error))) begin
      wrong_first++;
      check(1'b0, $sformatf("%s: ID read returned %h with apb_pslverr %0b", what, first_data, first_error));
    end
    if (!((second_data == FREQ[23:0] && !second_error) || (second_data == 32'd0))) begin
      wrong_second++;
      check(1'b0, $sformatf("%s: following IF_FREQ read returned %h with apb_pslverr %0b, expected %h, or 0",
                            what, second_data, second_error, FREQ[23:0]));
    end
    if (later_error || later_data != (core ? 32'd0 : FREQ[23:0])) begin
      wrong_later++;
      check(1'b0, $sformatf("%s: IF_FREQ read after the resets returned %h with apb_pslverr %0b, expected %h and 0",
                            what, later_data, later_error, core ? 32'd0 : FREQ[23:0]));
    end
  endtask

  initial begin
    for (int step = 0; step < STEPS; step++) begin
      trial(1'b1, 1'b0, 0.5 + 2.9 * step);
      trial(1'b1, 1'b1, 0.5 + 2.9 * step);
      trial(1'b0, 1'b1, 0.5 + 2.9 * step);
    end
    $display("%10.1f ns  note   %0d trials, %0d with an error on the cut reads; wrong: %0d first, %0d second, %0d later reads",
             $realtime, 3 * STEPS, errors_seen, wrong_first, wrong_second, wrong_later);
    check(errors_seen > 0, "some trial must see a read cut by a reset");
    verdict();
  end

endmodule
