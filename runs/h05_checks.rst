h05: the CI checks on bad input
===============================

Each check was run once on a database or SDC with one deliberate fault before it was added to `make ci-flow`.

.. list-table::
   :header-rows: 1

   * - check
     - fault
     - result
   * - `check_floorplan.tcl`
     - placed partition with `cfg_valid` moved to the west edge on M4
     - exit 1, ``FAIL pin cfg_valid on the west edge, not the south edge``
   * - `check_design.tcl`, func
     - SDC naming `ing_redy` in place of `ing_ready`
     - exit 1, ``get_ports ing_redy matches nothing``
   * - `check_design.tcl`, func
     - SDC without the core outputs' delays
     - exit 1, ``There are 50 unconstrained endpoints``
   * - both, unchanged inputs
     - none
     - exit 0

The first clean run of `check_design.tcl` failed on the real netlist with ``There are 607 register/latch pins with multiple clocks``. check_setup builds its clock network without case analysis, so `clk` reached the ingress registers through the clock mux even with `test_mode` at 0, although the timer itself saw only `ing_clk` there. The SDC now disables the mux's arc from the leg that `clk` reaches, in func only, and the check is clean in both modes.

The first chain trace found no chains, because port buffering puts a buffer between `scan_in` and the first flop. The trace now follows buffers and inverters.

Not checked by a fault: a macro out of place and an unconnected supply. Both rest on `check_placement` and `check_power_grid`, which stop the script on their own errors.
