t02: first placement of the top
===============================

The top was placed with the four partitions as blocks from the h07 abstract and timing model, and closed at -155 ps with 9.1 ns of negative slack over 140 endpoints. The grid, the taps, the pin sides, the macros and the four chains of 665 flops each passed `check_floorplan.tcl`.

.. list-table:: Worst endpoints by group
   :header-rows: 1

   * - endpoints
     - count
     - worst (ps)
     - cause
   * - `u_cmd_rx.fifo_word[*]_reg/D`
     - 35
     - -155
     - `cmd_valid` passes two gates before its first register
   * - `rb_addr`, `reg_wdata`, `rb_pending`
     - 14
     - -81
     - `cmd_valid` and `cmd_data` through decode to the register writes
   * - `rpt_data[*]_reg/D`
     - 64
     - -29
     - `rpt_ready` selects the next report word
   * - `u_head3/scan_in[*]`
     - 5
     - -32
     - `scan_in` crosses the die from the west end to head 3 unregistered
   * - `scan_out[19]`, `rpt_data[63]`, `cmd_ready`
     - 20
     - -30
     - output registers far from their pins

The command and report streams have their pins on the east end, as the plan puts them, and their logic in the top region about 300 um to the west. The 550 ps port budget leaves 420 ps for that distance, which the buffered wire alone nearly uses. No placement setting can close this: the streams need registers at the east end (every `cmd_*` input and `rpt_ready` captured at the pin, and `rpt_*` and `cmd_ready` launched from registers there, with a skid buffer to keep the handshake), and `scan_in` needs a register stage on its way east in func, or a func bound like the partitions' SI pins.

Inside the partitions nothing is timed here, and hold (-101 ps) is left to the clock tree stage. The partition model still carries a 276 ps ingress clock latency from the unbuffered clock net, which flatters the ingress inputs at the top until the partition has a tree.

.. code-block:: text

   Startpoint: cmd_valid (input port clocked by clk)
   Endpoint: u_cmd_rx.fifo_word[39]_reg
                         550.0  550.0 v input external delay
        2   28.2  26.0  101.9  678.9 v place2644/Y (BUFx12f_ASAP7_75t_SL)
        3   18.9  24.8   91.4  999.8 v rebuffer3038/Y (BUFx12f_ASAP7_75t_SL)
                               -155.0   slack (VIOLATED)
