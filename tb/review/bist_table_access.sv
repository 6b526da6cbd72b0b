// ----------------------------------------------------------------------------
// bist_table_access.sv : table access while STATUS[6] is set
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Interface specification, section 4.5: while memory BIST is active
// (STATUS[6]) a read of TAB_LO or a write of TAB_HI completes with apb_pslverr
// and has no effect. The accesses come 3,000 cycles after mbist_en rises,
// when the table's own controller has finished (edge 2,572, design
// specification, section 8) and the slices' controllers have not.

module bist_table_access;

  localparam string CASE_NAME = "bist_table_access";

  `include "review_harness.svh"

  logic [31:0] status;
  logic [31:0] table_address;
  logic [31:0] rdata;
  bit          error;

  initial begin
    reset_all();

    mbist_en = 1'b1;
    core_cycles(3000);
    check(mbist_done === 1'b0, "mbist_done low 3,000 cycles after mbist_en rose");
    read_reg(REG_STATUS, status);
    check(status[6] == 1'b1, $sformatf("STATUS %h, bit 6 must be set while BIST runs", status));

    // write of word 16
    write_reg(REG_TAB_ADDR, 32'd16);
    write_reg(REG_TAB_LO, 32'h1234_5678);
    apb(1'b1, REG_TAB_HI, 32'h9ABC_DEF0, rdata, error);
    check(error == 1'b1, $sformatf("TAB_HI write with STATUS[6] set completed with apb_pslverr %0b, expected 1", error));
    read_reg(REG_TAB_ADDR, table_address);
    check(table_address == 32'd16,
          $sformatf("TAB_ADDR %0d after the refused TAB_HI write, expected 16", table_address));

    // read of word 16
    apb(1'b0, REG_TAB_LO, 32'd0, rdata, error);
    check(error == 1'b1, $sformatf("TAB_LO read with STATUS[6] set completed with apb_pslverr %0b, expected 1", error));

    wait (mbist_done === 1'b1);
    core_cycles(10);
    read_reg(REG_STATUS, status);
    $display("%10.1f ns  note   STATUS %h after mbist_done, mbist_en still high", $realtime, status);

    verdict();
  end

endmodule
