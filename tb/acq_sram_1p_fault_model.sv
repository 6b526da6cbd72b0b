// ----------------------------------------------------------------------------
// acq_sram_1p_fault_model.sv : single-port macro core with a stuck bit
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// The module takes the name of the kit's single-port core model and replaces
// it in the compile, so that the kit's macro models instantiate it unchanged.
// The testbench sets the stuck_* variables through the hierarchy.
module SRAM_1P_behavioral_bm_bist #(
  parameter int P_DATA_WIDTH = 32,
  parameter int P_ADDR_WIDTH = 9
) (
  input  wire                    A_CLK,
  input  wire                    A_MEN,
  input  wire                    A_WEN,
  input  wire                    A_REN,
  input  wire [P_ADDR_WIDTH-1:0] A_ADDR,
  input  wire [P_DATA_WIDTH-1:0] A_DIN,
  input  wire                    A_DLY,
  output wire [P_DATA_WIDTH-1:0] A_DOUT,
  input  wire [P_DATA_WIDTH-1:0] A_BM,
  input  wire                    A_BIST_CLK,
  input  wire                    A_BIST_EN,
  input  wire                    A_BIST_MEN,
  input  wire                    A_BIST_WEN,
  input  wire                    A_BIST_REN,
  input  wire [P_ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  wire [P_DATA_WIDTH-1:0] A_BIST_DIN,
  input  wire [P_DATA_WIDTH-1:0] A_BIST_BM
);

  // Fault
  bit stuck_on    = 1'b0;
  int stuck_word  = 0;
  int stuck_bit   = 0;
  bit stuck_value = 1'b0;

  function automatic logic [P_DATA_WIDTH-1:0] stored(input logic [P_ADDR_WIDTH-1:0] address,
                                                   input logic [P_DATA_WIDTH-1:0] value);
    stored = value;
    if (stuck_on && address == stuck_word)
      stored[stuck_bit] = stuck_value;
  endfunction

  // BIST port select
  wire                    clock;
  wire                    enable;
  wire                    write;
  wire                    read;
  wire [P_ADDR_WIDTH-1:0] address;
  wire [P_DATA_WIDTH-1:0] data;
  wire [P_DATA_WIDTH-1:0] mask;

  assign clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read    = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask    = A_BIST_EN ? A_BIST_BM : A_BM;

  // Array and read register
  logic [P_DATA_WIDTH-1:0] memory [2**P_ADDR_WIDTH];
  logic [P_DATA_WIDTH-1:0] dout_q;
  logic [P_DATA_WIDTH-1:0] written;

  assign written = stored(address, (memory[address] & ~mask) | (data & mask));

  always @(posedge clock) begin
    if (enable === 1'b1 && write === 1'b1) begin
      memory[address] <= written;
      if (read === 1'b1)
        dout_q <= written;
    end else if (enable === 1'b1 && read === 1'b1) begin
      dout_q <= stored(address, memory[address]);
    end
  end

  assign A_DOUT = dout_q;

endmodule
