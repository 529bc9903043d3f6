t05: top placed with registers at its pins
==========================================

Run t02 left the top at -155 ps because the command and report logic sits in the top region, about 300 um from its pins at the east end, and the scan broadcast crossed the die unregistered. The RTL now captures the command word and launches `cmd_ready` from flops with nothing but a local enable between them and the pins, drives the report stream from an output register with a skid register and a registered `rpt_ready`, and passes `scan_in[7:0]` and the compacted `scan_out[15:0]` through one `scan_pipe` stage at the west end, kept out of the scan swap.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - t02
     - -155
     - -9,075
     - `cmd_valid` to `u_cmd_rx.fifo_word`
   * - t05
     - +11
     - 0
     - `cmd_ready_reg` to `cmd_ready`

::

   Startpoint: cmd_ready_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: cmd_ready (output port clocked by clk)
                                 11.4   slack (MET)

The twelve bench runs pass on this RTL with `slot_cycles` unchanged at 62,248. Hold (-101 ps on `ingN_ready`) is still judged against the partition's pre-tree model and waits for the clock trees. The layout picture is `build/pucch_top/placed.png` (`make place-top`).
