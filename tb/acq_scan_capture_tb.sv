// ----------------------------------------------------------------------------
// acq_scan_capture_tb.sv : scan capture against the pre-scan netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

`include "scan_capture_sizes.svh"

// Loaded state of the reference flops, their values after its clock edge and
// the macros' read data at the capture edge
package scan_capture_state;
  logic loaded [`CAPTURE_FLOPS];
  logic captured [`CAPTURE_FLOPS];
  logic [`CAPTURE_MEMORY_WIDTH-1:0] memory_read [`CAPTURE_MEMORIES];
  event load;
  event store;
endpackage

// Stands in for every flop of the reference netlist, so that the bench can
// set its state and read it back by index.
module capture_ref_flop #(
  parameter int INDEX = 0
) (
  input  logic CLK,
  input  logic D,
  input  logic RESET_B,
  output logic Q,
  output logic Q_N
);

  logic state;

  always @(scan_capture_state::load) state = scan_capture_state::loaded[INDEX];
  always @(scan_capture_state::store) scan_capture_state::captured[INDEX] = state;

  always @(posedge CLK or negedge RESET_B) begin
    if (RESET_B === 1'b0) begin
      state <= 1'b0;
    end else if (RESET_B !== 1'b1) begin
      state <= 1'bx;
    end else begin
      state <= D;
    end
  end

  assign Q   = state;
  assign Q_N = !state;

endmodule

module acq_scan_capture_tb;

  localparam int CHAINS = `CAPTURE_CHAINS;
  localparam int FLOPS = `CAPTURE_FLOPS;
  localparam int LONGEST = `CAPTURE_LONGEST;
  localparam int LENGTH [CHAINS] = `CAPTURE_LENGTHS;
  localparam int OFFSET [CHAINS] = `CAPTURE_OFFSETS;
  localparam int MEMORIES = `CAPTURE_MEMORIES;
  localparam int MEMORY_WIDTH = `CAPTURE_MEMORY_WIDTH;
  localparam string MEMORY_NAME [MEMORIES] = `CAPTURE_MEMORY_NAMES;

  localparam real PERIOD_NS = 40.0;

  int random_patterns = 64;
  int patterns;

  logic              clock;
  logic              reference_clock;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Results per flop
  logic expected [FLOPS];
  int   mismatches [FLOPS];
  int   reference_unknown [FLOPS];
  int   dut_unknown [FLOPS];
  int   first_pattern [FLOPS];

  int memory_bits [MEMORIES];
  int memory_unknown [MEMORIES];
  int memory_known [MEMORIES];
  int memory_enabled [MEMORIES];

  longint compared_bits;
  longint mismatched_bits;
  longint reference_unknown_bits;
  longint dut_unknown_bits;
  longint changed_bits;

  `include "scan_capture_instances.svh"

  initial clock = 1'b0;
  always #(PERIOD_NS / 2.0) clock = !clock;

  // Pattern 0 is all zeros, pattern 1 all ones, the rest random.
  task automatic fill(int pattern);
    for (int flop = 0; flop < FLOPS; flop++) begin
      case (pattern)
        0:       scan_capture_state::loaded[flop] = 1'b0;
        1:       scan_capture_state::loaded[flop] = 1'b1;
        default: scan_capture_state::loaded[flop] = 1'($urandom);
      endcase
    end
  endtask

  // One edge of the reference from the loaded state and the macros' read data
  task automatic reference_edge();
    ->scan_capture_state::load;
    #1;
    reference_clock = 1'b1;
    #1;
    ->scan_capture_state::store;
    #1;
    reference_clock = 1'b0;
    expected = scan_capture_state::captured;
    foreach (expected[flop]) begin
      if (expected[flop] !== scan_capture_state::loaded[flop]) changed_bits++;
    end
  endtask

  // Bit that chain takes in at the given shift cycle, so that after LONGEST
  // cycles position k holds the bit sent at cycle LONGEST - 1 - k.
  function automatic logic load_bit(int chain, int cycle, bit last);
    int position = LONGEST - 1 - cycle;
    if (last || position >= LENGTH[chain]) return 1'($urandom);
    return scan_capture_state::loaded[OFFSET[chain] + position];
  endfunction

  // scan_out of a chain at the given unload cycle shows position
  // LENGTH - 1 - cycle of the captured state.
  task automatic compare(int pattern, int chain, int cycle);
    int flop;
    logic seen;
    logic want;
    if (cycle >= LENGTH[chain]) return;
    flop = OFFSET[chain] + LENGTH[chain] - 1 - cycle;
    seen = scan_out[chain];
    want = expected[flop];
    compared_bits++;
    if ($isunknown(want)) begin
      reference_unknown[flop]++;
      reference_unknown_bits++;
    end else if (seen !== want) begin
      mismatches[flop]++;
      mismatched_bits++;
      if ($isunknown(seen)) begin
        dut_unknown[flop]++;
        dut_unknown_bits++;
      end
    end else begin
      return;
    end
    if (first_pattern[flop] < 0) first_pattern[flop] = pattern;
  endtask

  // Load, capture and unload, each unload shifting in the next pattern
  initial begin
    void'($value$plusargs("patterns=%d", random_patterns));
    patterns = random_patterns + 2;
    test_mode       = 1'b1;
    scan_en         = 1'b1;
    scan_in         = '0;
    reference_clock = 1'b0;
    foreach (first_pattern[flop]) first_pattern[flop] = -1;

    for (int pattern = 0; pattern <= patterns; pattern++) begin
      bit last;
      last = pattern == patterns;
      if (!last) fill(pattern);

      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        @(negedge clock);
        if (pattern > 0) begin
          for (int chain = 0; chain < CHAINS; chain++) compare(pattern - 1, chain, cycle);
        end
        scan_en = 1'b1;
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = load_bit(chain, cycle, last);
      end

      // The next rising edge is the capture edge. The reference takes its own
      // edge meanwhile, after the last unload compare.
      if (!last) begin
        @(negedge clock);
        scan_en = 1'b0;
        sample_memories();
        reference_edge();
      end
    end

    report();
    $finish;
  end

  // Result
  task automatic report();
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (mismatches[flop] > 0 || reference_unknown[flop] > 0) begin
        $display("CAPTURE-FLOP %0d mismatches %0d reference_unknown %0d dut_unknown %0d first_pattern %0d",
                 flop, mismatches[flop], reference_unknown[flop], dut_unknown[flop], first_pattern[flop]);
      end
    end
    for (int memory = 0; memory < MEMORIES; memory++) begin
      $display("CAPTURE-MEMORY %s bits %0d captures %0d unknown_bits %0d known_captures %0d enabled_captures %0d",
               MEMORY_NAME[memory], memory_bits[memory], patterns, memory_unknown[memory],
               memory_known[memory], memory_enabled[memory]);
    end
    $display("CAPTURE-TOTAL patterns %0d flops %0d compared_bits %0d mismatched_bits %0d reference_unknown_bits %0d dut_unknown_bits %0d changed_bits %0d",
             patterns, FLOPS, compared_bits, mismatched_bits, reference_unknown_bits, dut_unknown_bits,
             changed_bits);
  endtask

  // Watchdog
  initial begin
    #1;
    #(PERIOD_NS * ((LONGEST + 2) * (patterns + 1) + 100));
    $display("CAPTURE-FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
