`timescale 1ns/1ps

// The kit's model ORs each write into the old word and drives X on every cycle
// without ce_in, and Icarus cannot parse its specify block. This one writes the
// word, holds its output between reads, and loses the whole array or the read
// word when a control input is unknown.
//
// One cell can be made stuck for the memory BIST checks. +fakeram_stuck names the
// instance by its full path without escapes, +fakeram_stuck_address,
// +fakeram_stuck_bit and +fakeram_stuck_value place the cell (default 0, 0, 1).
// The cell reads its stuck value whatever was written.
module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:255];
  integer    word;

  // STUCK CELL
  string     stuck_target;
  reg        stuck = 1'b0;
  integer    stuck_address = 0;
  integer    stuck_bit = 0;
  integer    stuck_value = 1;

  initial begin
    if ($value$plusargs("fakeram_stuck=%s", stuck_target) && stuck_target == $sformatf("%m")) begin
      void'($value$plusargs("fakeram_stuck_address=%d", stuck_address));
      void'($value$plusargs("fakeram_stuck_bit=%d", stuck_bit));
      void'($value$plusargs("fakeram_stuck_value=%d", stuck_value));
      if (stuck_address < 0 || stuck_address > 255 || stuck_bit < 0 || stuck_bit > 63 || stuck_value < 0 || stuck_value > 1)
        $fatal(1, "FAKERAM stuck cell out of range in %m");
      stuck = 1'b1;
      $display("FAKERAM stuck-at-%0d cell at address %0d bit %0d in %m", stuck_value, stuck_address, stuck_bit);
    end
  end

  function [63:0] read_word(input [7:0] address);
    begin
      read_word = mem[address];
      if (stuck && address == stuck_address)
        read_word[stuck_bit] = stuck_value[0];
    end
  endfunction

  always @(posedge clk) begin
    if (ce_in === 1'bx || ce_in === 1'bz) begin
      for (word = 0; word < 256; word = word + 1)
        mem[word] <= 64'bx;
      rd_out <= #0.02 64'bx;
    end else if (ce_in) begin
      if (^addr_in === 1'bx) begin
        if (we_in !== 1'b0) begin
          for (word = 0; word < 256; word = word + 1)
            mem[word] <= 64'bx;
        end
        rd_out <= #0.02 64'bx;
      end else begin
        if (we_in === 1'b1)
          mem[addr_in] <= wd_in;
        else if (we_in !== 1'b0)
          mem[addr_in] <= 64'bx;
        rd_out <= #0.02 read_word(addr_in);
      end
    end
  end

endmodule
