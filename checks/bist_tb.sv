`timescale 1ns/1ps

module bist_tb;

  localparam real CLK_NS = 1.0;
  localparam real ING_NS = 2.0345;
  localparam real TCK_NS = 20.0;
  localparam int  RESET_CYCLES = 100;
  localparam int  DONE_CYCLES = 10000;      // poll limit, about four runs of March C-
  localparam int  ABORT_AT = 1000;          // cycles of clk after the start
  localparam int  RUN_CYCLES = 2564;

  localparam logic [3:0] IR_MBIST_CTRL   = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [4:0] ALL_ENGINES     = 5'h1F;

  // DESIGN
  // Only the clocks, the resets and the TAP are driven. Every other input is tied
  // to its idle level.
  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [3:0] ing_clk = 4'd0;
  logic [3:0] ing_rst_n = 4'd0;
  logic       tck = 1'b0;
  logic       tms = 1'b1;
  logic       tdi = 1'b0;
  logic       tdo;
  logic       trst_n = 1'b0;

  pucch_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ing0_clk   (ing_clk[0]),
    .ing0_rst_n (ing_rst_n[0]),
    .ing0_valid (1'b0),
    .ing0_ready (),
    .ing0_first (1'b0),
    .ing0_data  (64'd0),
    .ing1_clk   (ing_clk[1]),
    .ing1_rst_n (ing_rst_n[1]),
    .ing1_valid (1'b0),
    .ing1_ready (),
    .ing1_first (1'b0),
    .ing1_data  (64'd0),
    .ing2_clk   (ing_clk[2]),
    .ing2_rst_n (ing_rst_n[2]),
    .ing2_valid (1'b0),
    .ing2_ready (),
    .ing2_first (1'b0),
    .ing2_data  (64'd0),
    .ing3_clk   (ing_clk[3]),
    .ing3_rst_n (ing_rst_n[3]),
    .ing3_valid (1'b0),
    .ing3_ready (),
    .ing3_first (1'b0),
    .ing3_data  (64'd0),
    .cmd_valid  (1'b0),
    .cmd_ready  (),
    .cmd_last   (1'b0),
    .cmd_data   (32'd0),
    .rpt_valid  (),
    .rpt_ready  (1'b1),
    .rpt_last   (),
    .rpt_data   (),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (12'd0),
    .scan_out   ()
  );

  // CLOCKS
  longint cycle = 0;

  always #(CLK_NS / 2) clk = ~clk;
  always #(TCK_NS / 2) tck = ~tck;

  always @(posedge clk)
    cycle <= cycle + 1;

  for (genvar head = 0; head < 4; head++) begin : g_ing_clk
    initial begin
      #(0.37 * (head + 1));
      forever #(ING_NS / 2) ing_clk[head] = ~ing_clk[head];
    end
  end

  // JTAG
  // tms and tdi change on the falling edge of tck, and tdo is sampled on the
  // rising edge that follows.
  logic sampled;

  task automatic tap_step(input logic mode, input logic data);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic tap_idle(input int count);
    repeat (count)
      tap_step(1'b0, 1'b0);
  endtask

  // From Run-Test/Idle through Shift-IR and back.
  task automatic scan_ir(input logic [3:0] code);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int index = 0; index < 4; index++)
      tap_step(index == 3, code[index]);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // From Run-Test/Idle through Shift-DR and back, least significant bit first.
  task automatic scan_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    data_out = '0;
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index]);
      data_out[index] = sampled;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  task automatic read_status(output logic [10:0] status);
    logic [31:0] shifted;

    scan_dr(11, 32'd0, shifted);
    status = shifted[10:0];
  endtask

  // SEQUENCE
  bit          abort_run;
  logic [10:0] status;
  logic [31:0] shifted;
  longint      start_cycle;
  int          polls;

  initial begin
    abort_run = $test$plusargs("abort");

    // Every reset asserts at time 0 with the clocks running.
    repeat (RESET_CYCLES)
      @(posedge clk);
    #0.3;
    trst_n = 1'b1;
    #2.1;
    rst_n = 1'b1;
    ing_rst_n = 4'hF;
    repeat (20)
      @(posedge clk);
    tap_idle(1);

    scan_ir(IR_MBIST_STATUS);
    read_status(status);
    $display("BIST READ idle 0x%03h", status);

    // START
    scan_ir(IR_MBIST_CTRL);
    scan_dr(5, {27'd0, ALL_ENGINES}, shifted);
    start_cycle = cycle;
    scan_ir(IR_MBIST_STATUS);

    if (!abort_run) begin
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while ((status[0] !== 1'b0 || status[5:1] !== ALL_ENGINES) && cycle - start_cycle < DONE_CYCLES);
      $display("BIST READ done 0x%03h", status);
      $display("BIST NOTE %0d reads of MBIST_STATUS, done seen %0d cycles of clk after the start", polls, cycle - start_cycle);
    end else begin
      while (cycle - start_cycle < ABORT_AT)
        @(posedge clk);
      read_status(status);
      $display("BIST READ running 0x%03h", status);

      // trst_n falls while the busy bit is on tdo in Shift-DR, after the rising
      // edge that sampled it and before the falling edge that would shift it out.
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_step(1'b0, 1'b0);
      #(TCK_NS / 4);
      $display("BIST READ tdo_shift %b", tdo);
      trst_n = 1'b0;
      #1;
      $display("BIST READ tdo_trst %b", tdo);
      $display("BIST NOTE trst_n asserted %0d cycles of clk after the start", cycle - start_cycle);
      #100;
      trst_n = 1'b1;

      // Read back once a run that went on would have ended.
      while (cycle - start_cycle < 2 * RUN_CYCLES)
        @(posedge clk);
      tap_idle(1);
      scan_ir(IR_MBIST_CTRL);
      scan_dr(5, 32'd0, shifted);
      $display("BIST READ ctrl 0x%02h", shifted[4:0]);
      scan_ir(IR_MBIST_STATUS);
      read_status(status);
      $display("BIST READ abort 0x%03h", status);
    end

    $display("BIST END at cycle %0d", cycle);
    $finish;
  end

endmodule
