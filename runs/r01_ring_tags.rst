r01: ring positions tagged with their slot
==========================================

A slot k - 1 cut short by an early `ing_first` or by `ing_rst_n` ends before its symbol 2, so it never waits for slot k - 2's positions. Slot k could then start while slot k - 2 was still searched and, since the ring was held per bank, write its symbols 0 and 1 over slot k - 2's symbols 12 and 13. The `mbist` run now makes this happen at the ports: one head sends slot 0, cuts slot 1 after 20 elements, and starts slot 2 while slot 0 is still searched.

::

   old RTL:  BENCH FAIL mbist at 23036500 ps: report 0: expected 10014b7d99c2c5d4, got 10014b7d98eaccfb
   new RTL:  BENCH PASS

Each ring position now records a 2-bit tag of the slot that wrote it, each bank its oldest unreleased slot, and a release frees only that slot (20 flops). The fix was checked in a fresh clone (run c02):

.. list-table::
   :header-rows: 1

   * - figure
     - before (c01, h07)
     - after (c02)
   * - partition placed WNS / TNS at SS
     - -4 / -7 ps
     - -10 / -68 ps
   * - partition mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - top mutants, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 19 of 20

The write enable now passes a 2-bit tag compare ahead of the correlation buffer's position mux, which accounts for the few picoseconds lost. In a trial run the top's control draw gained one survivor in the new logic (a position marked held for one slot too many, which only delays the next slot by a symbol). A bench run of nine or more back-to-back slots would show it; that run is not written yet. The start guard (a bank that already holds two unreleased slots) is not reached by any run.
