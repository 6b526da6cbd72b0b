// ----------------------------------------------------------------------------
// apb_latency_resets.sv : APB access length, normal and after each reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Interface specification, section 4.1: at the nominal periods every access
// that the handshake alone times takes four or five clk_apb cycles from the
// start of its access phase, and the first access after the APB slave leaves
// reset, or after a core reset, can take one cycle more. Section 8.2: an access
// that begins more than four clk_apb cycles after rst_core_n rises completes
// normally. The core reset follows an answer by 1 ns, so that the core's
// acknowledge is held over it.
//
// The slave first samples the bus at the third clk_apb edge after rst_apb_n
// rises (section 4.1). An access whose access phase begins at that edge or
// later is held to six cycles, and one that begins earlier to eight. The
// simulation has no setup window, so the ninth cycle that the description
// allows when the rise meets it never applies here.

module apb_latency_resets;

  localparam string CASE_NAME = "apb_latency_resets";

  localparam logic [11:0] REG_IF_FREQ = 12'h018;

  `include "review_harness.svh"

  // Length in clk_apb cycles, counted from the rising edge that starts the
  // access phase to the one at which apb_pready is high
  task automatic timed_read(input logic [11:0] address, output logic [31:0] rdata, output bit error,
                            output int cycles);
    @(negedge clk_apb);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_apb);
      cycles++;
      #1.0;
    end while (apb_pready !== 1'b1 && cycles < 100);
    @(negedge clk_apb);
    rdata       = apb_prdata;
    error       = apb_pslverr;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  int shortest      = 1000;
  int longest       = 0;
  int early_longest = 0;
  int limit;

  initial begin
    logic [31:0] rdata;
    bit          error;
    int          cycles;

    reset_all();
    write_reg(REG_IF_FREQ, 32'h0012_3456);

    // normal accesses, zero to three idle cycles between them
    for (int trial = 0; trial < 40; trial++) begin
      repeat (trial % 4) @(negedge clk_apb);
      timed_read(trial % 2 ? REG_ID : REG_IF_FREQ, rdata, error, cycles);
      shortest = cycles < shortest ? cycles : shortest;
      longest  = cycles > longest ? cycles : longest;
      check(!error && rdata == (trial % 2 ? ID_VALUE : 32'h0012_3456),
            $sformatf("normal read %0d returned %h with apb_pslverr %0b", trial, rdata, error));
    end
    $display("%10.1f ns  note   normal accesses took %0d to %0d cycles", $realtime, shortest, longest);
    check(shortest >= 4 && longest <= 5, $sformatf("normal accesses took %0d to %0d cycles, expected 4 or 5", shortest, longest));

    // first access after an APB reset
    for (int trial = 0; trial < 16; trial++) begin
      #(3.1 * trial);
      rst_apb_n = 1'b0;
      #50.0;
      rst_apb_n = 1'b1;
      repeat (trial % 4) @(posedge clk_apb);
      timed_read(REG_ID, rdata, error, cycles);
      $display("%10.1f ns  note   first access after an APB reset, %0d edges later: %0d cycles", $realtime, trial % 4, cycles);
      limit = trial % 4 >= 2 ? 6 : 8;
      check(!error && rdata == ID_VALUE && cycles <= limit,
            $sformatf("first access after an APB reset, %0d edges later: %h with apb_pslverr %0b in %0d cycles, expected ID, 0, at most %0d",
                      trial % 4, rdata, error, cycles, limit));
      if (trial % 4 < 2)
        early_longest = cycles > early_longest ? cycles : early_longest;
    end

    $display("%10.1f ns  note   accesses that began before the slave first sampled the bus took up to %0d cycles", $realtime, early_longest);

    // first access after a core reset that follows an answer
    for (int trial = 0; trial < 16; trial++) begin
      #(3.1 * trial);
      fork
        read_reg(REG_ID, rdata);
        begin
          @(posedge dut.u_reg_file.link_ack);
          #1.0;
          rst_core_n = 1'b0;
          #150.0;
          rst_core_n = 1'b1;
        end
      join
      check(rdata == ID_VALUE, $sformatf("read answered before the core reset returned %h", rdata));
      wait (rst_core_n === 1'b1);
      repeat (4 + trial % 3) @(posedge clk_apb);
      timed_read(REG_ID, rdata, error, cycles);
      $display("%10.1f ns  note   first access after a core reset, %0d edges later: %0d cycles", $realtime, 4 + trial % 3, cycles);
      check(!error && rdata == ID_VALUE && cycles <= 6,
            $sformatf("first access after a core reset: %h with apb_pslverr %0b in %0d cycles, expected ID, 0, at most 6",
                      rdata, error, cycles));
    end

    verdict();
  end

endmodule
