t04: top placed with port registers and scan pipeline
=====================================================

The RTL added registers at the east end for the command and report streams (a skid buffer on the report side) and a pipeline stage on each side of the partitions' scan ports. With the t02 flow the top then placed at -36 ps, but `check_floorplan.tcl` failed:

::

   FAIL chain from scan_in[11] ends after 705 flops on scan_out[19],scan_out[9], not on one scan_out port

The scan swap had turned the new pipeline stages into scan flops and the stitch had threaded them into the top's own chains. In shift they would then have taken their SI instead of the partitions' data, which breaks every partition chain. The swap now keeps a flop out when its D input traces back within four gates to a `scan_in` port or a partition's `scan_out` pin. That kept the 8 input and 16 output stages, and the top's chains came out at 698 and 699 flops, each from its own `scan_in` to its own `scan_out`.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
     - check_floorplan
   * - t02
     - -155
     - -9,075
     - `u_cmd_rx.fifo_word[39]_reg/D`
     - pass
   * - t04, pipeline stages in the chains
     - -36
     - -189
     - `cmd_ready`
     - fail
   * - t04
     - +1
     - 0
     - `cmd_ready` (0.9 ps)
     - pass

The next worst paths are the top's chain ends to `scan_out[18]` and `scan_out[19]` (+19 and +23 ps) and `u_rpt_tx.rpt_skid_valid` to `rpt_data[25]_reg` (+53 ps). Hold reads -101 ps on `ingN_ready`, where the partition's placement model gives the output a negative minimum delay from the unbuffered ingress clock. That is left for the clock tree stage, with models written after the partition's tree. `check_bumps.tcl` passed on this grid.
