// ----------------------------------------------------------------------------
// overrun_slot_limit.sv : windows at the real-time slot limit, no overrun
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Interface specification, section 6.6: at the nominal clocks a window whose
// slot count is at most floor(5.45 W) finishes each chunk before the next
// chunk's samples are complete, so it never sets overrun, although chunk c
// now counts as finished only a cycle after its last slot issues. Section
// 6.1: one slot more is rejected. The limit is read from CONFIG.

module overrun_slot_limit;

  localparam string CASE_NAME = "overrun_slot_limit";

  localparam logic [11:0] REG_CONFIG = 12'h04C;
  localparam logic [11:0] REG_EVENT  = 12'h00C;

  `include "review_harness.svh"

  logic [31:0] config_value;
  logic [31:0] event_bits;
  int          limit;
  int          first;

  initial begin
    reset_all();
    read_reg(REG_CONFIG, config_value);
    limit = int'(config_value[24:16]);
    $display("%10.1f ns  note   CONFIG %h, width %0d, slot limit %0d", $realtime, config_value, config_value[6:0], limit);

    write_reg(REG_CODE_LEN, 32'd512);
    load_code(0, 16);
    load_code(1, 16);
    write_entry(0, 0, limit, 1, 3, 0);
    write_entry(1, 1, limit / 3, 3, 3, 100);
    write_entry(2, 0, limit + 1, 1, 1, 0);
    write_reg(REG_REF_SAMPLE, 32'd0);
    write_reg(REG_LOADED, 32'h1F);
    first = results.size();
    write_reg(REG_START, 32'd0);
    write_reg(REG_START, 32'd1);
    write_reg(REG_CTRL, 32'h1);

    wait (results.size() == first + 4);
    write_reg(REG_START, 32'd2);
    wait (results.size() == first + 6);
    core_cycles(20);

    for (int k = first; k < first + 4; k++)
      check(results[k][45:42] == 4'd0,
            $sformatf("window at the slot limit: result %h carries a flag, expected none", results[k]));
    check(results[first + 4][45] && results[first + 5][45],
          $sformatf("window one slot over the limit: results %h %h, expected rejected", results[first + 4], results[first + 5]));
    read_reg(REG_EVENT, event_bits);
    check(event_bits[7:4] == 4'd0, $sformatf("EVENT %h, no overrun expected", event_bits));

    verdict();
  end

endmodule
