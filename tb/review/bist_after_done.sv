// ----------------------------------------------------------------------------
// bist_after_done.sv : BIST status and window start after mbist_en falls
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Interface specification, section 4.2: STATUS[6] reads 1 from mbist_en rising
// until mbist_done. Sections 5.2 and 9: a controller that has started runs to
// its end if mbist_en falls, and after BIST the scheduler starts no window
// until a core reset.

module bist_after_done;

  localparam string CASE_NAME = "bist_after_done";

  `include "review_harness.svh"

  logic [31:0] status;
  logic [31:0] pending;
  logic [31:0] window_start;

  initial begin
    reset_all();

    // entry 0 ready apart from CTRL.run
    write_reg(REG_CODE_LEN, 32'd512);
    load_code(0, 16);
    write_entry(0, 0, 8, 1, 1, 0);
    write_reg(REG_REF_SAMPLE, 32'd0);
    write_reg(REG_LOADED, 32'h1F);

    // BIST requested for 100 cycles, then withdrawn
    mbist_en = 1'b1;
    core_cycles(100);
    read_reg(REG_STATUS, status);
    check(status[6] == 1'b1, $sformatf("STATUS %h with mbist_en high, bit 6 must be set", status));

    mbist_en = 1'b0;
    core_cycles(20);
    read_reg(REG_STATUS, status);
    check(mbist_done === 1'b0, "mbist_done low 20 cycles after mbist_en fell, controllers still running");
    check(status[6] == 1'b1, $sformatf("STATUS %h after mbist_en fell and before mbist_done, bit 6 must be set", status));

    wait (mbist_done === 1'b1);
    check(mbist_fail === 1'b0, "mbist_fail low with mbist_done");
    core_cycles(10);

    // start without a core reset
    write_reg(REG_CTRL, 32'h1);
    write_reg(REG_START, 32'd0);
    core_cycles(400);

    read_reg(REG_PENDING, pending);
    check(pending[0] == 1'b1, $sformatf("PENDING %h after BIST without a core reset, entry 0 must stay pending", pending));
    read_reg(REG_STATUS, status);
    check(status[0] == 1'b0 && status[5] == 1'b0,
          $sformatf("STATUS %h after BIST without a core reset, slice 0 and scheduler must be idle", status));
    read_reg(REG_WIN_START0, window_start);
    check(window_start == 32'd0, $sformatf("WIN_START0 %h after BIST without a core reset, no window must be taken", window_start));

    core_cycles(400);
    check(results.size() == 0, $sformatf("%0d result beats after BIST without a core reset, none expected", results.size()));

    verdict();
  end

endmodule
