// ----------------------------------------------------------------------------
// bist_done_timing.sv : edge count from mbist_en to mbist_done
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Interface specification, section 9.1: with every memory idle, mbist_done
// rises at the 5,137th clk_core edge after mbist_en rises, whatever the length
// of a request that is taken, and STATUS[6] reads 1 from the request until
// then. The request rises between two edges at several phases of clk_core
// against the other clocks, and lasts one cycle, three cycles or until
// mbist_done.

module bist_done_timing;

  localparam string CASE_NAME = "bist_done_timing";

  localparam int EXPECTED_EDGE = 5137;

  `include "review_harness.svh"

  bit counting   = 1'b0;
  int edge_count = 0;

  // The edge at which mbist_done rises still reads it low here
  always @(posedge clk_core) begin
    if (counting && mbist_done !== 1'b1)
      edge_count++;
  end

  task automatic trial(input int index, input int length_cycles);
    logic [31:0] status;

    mbist_en = 1'b0;
    reset_all();
    #(3.1 * index);
    @(negedge clk_core);
    mbist_en   = 1'b1;
    edge_count = 0;
    counting   = 1'b1;
    if (length_cycles > 0) begin
      repeat (length_cycles) @(posedge clk_core);
      @(negedge clk_core);
      mbist_en = 1'b0;
    end
    repeat (100) @(posedge clk_core);
    read_reg(REG_STATUS, status);
    check(status[6] == 1'b1, $sformatf("trial %0d: STATUS %h during BIST, bit 6 expected set", index, status));
    wait (mbist_done === 1'b1);
    core_cycles(2);
    counting = 1'b0;
    $display("%10.1f ns  note   trial %0d, request of %0d cycles: mbist_done at edge %0d", $realtime, index,
             length_cycles, edge_count);
    check(edge_count == EXPECTED_EDGE, $sformatf("trial %0d: mbist_done rose at edge %0d after mbist_en, expected %0d",
                                                 index, edge_count, EXPECTED_EDGE));
    mbist_en = 1'b0;
  endtask

  initial begin
    trial(0, 1);
    trial(1, 3);
    trial(2, 0);
    trial(3, 1);
    trial(4, 0);
    verdict();
  end

endmodule
