Mutants of the top and the partition's lost sign-off runs
=========================================================

The layout is still sixth-1, with the top's ECO of sixth-4 (see *Clock copies, high effort and the
fifth and sixth changes' layout*). This record covers the testbench cases added for the top's mutant
draw and the partition's whole sign-off runs that ended without a verdict.

The top's mutant draw
---------------------

CI on ``3d0293e`` failed in the top's mutant check, while the partition's passed::

   FAIL  mutants      1 of 2 items passed, 1047 s
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

The top's draw puts each mutant into one copy of the partition, such as ``u_link2.u_capture``,
whereas the partition's draw changes the module in all four copies. Almost every close case ran on
link 3 alone, so the top's control survivors were mostly capture mutants of links 0 to 2: 91 (the
pending count after a rollback with a start of the same source in that cycle, held at 0, link 2),
94 (a close that falls due in the cycle before a rollback, not moved, link 0), 97 (the close's bank
register loaded in every cycle, link 1) and 108 (``pending_zero[4]`` held at 1, link 2), besides 92
(the wrap of the row after a frame's end, link 3) and two wake terms of clock gates, 93 and 96.
Run mutants-2 (the mutant check alone on ``3d0293e`` at 4 jobs) gave the same draw and verdict; its
equivalence proof of the survivors was ended by the out-of-memory killer, so none was tried.

``8f25275`` repeats ``flush_back_to_back`` and ``close_rollbacks`` on links 0, 1 and 2, each on a
source of its own, among them source 4 of link 2. Run mutants-3 (lock, design, testbench, coverage
and mutant checks of the top on ``8f25275`` at 8 jobs) passed all five::

   PASS  mutants      2 of 2 items passed, 1333 s

The control draw caught 14 of 20 (108 among them) and left 91, 92, 93, 94, 96 and 97.

``02ca3d5`` repeats ``copy_behind_moved_close`` on links 0, 2 and 3, and adds the case
``close_at_wrapping_frame``. There, a two-row queue holds a full first row and P's 40 open bytes in
the second, E's start block is on the port exactly at P's close point, so that E ends in the closing
row past the ring's end, and the next frame G must start at the queue's second row. The room run
built with the sign-off's mutant netlist of mutants-3 and this testbench catches two more survivors
and passes with 94 and 97 in place::

   mutant 91: BENCH FAIL room at cycle 54575: queue 33: 89 accepted bytes not drained after 1000 cycles
   mutant 92: BENCH FAIL room at cycle 72027: G behind E of 100 bytes reads status 0 at address 18580 in the table, expected status 0 at 18480

Run mutants-4 (the same five checks of the top on ``02ca3d5`` at 8 jobs) passed all five. Its
whole draw caught 26 of 30 (survivors 13, 20, 24 and 28) and its control draw 16 of 20 (survivors
93, 94, 96 and 97). The testbench's runs took 42 s in all there, over the 40 s that the check asks
for. Run mutants-5, the same checks of the partition at 4 jobs beside it, passed all five with 27 of
30 and 14 of 20, the survivors of mutants-1.

Mutants 94 and 97 still have no test. 93 and 96 keep a clock gate open, which may change no output
at all; that was not proven, since the draw is too large for the check's search of unused
differences.

The partition's whole runs
--------------------------

No whole run of the partition has a verdict on sixth-1, so its port register skew is still not
judged on this layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Checks passed before the end
     - End
   * - signoff-13
     - ``35e52e7``
     - 22, with mutants failed (12 of 20 in control)
     - ended with the working session, in its two timing audits, which had run 1 h 50 min on one
       thread each
   * - signoff-14
     - ``3d0293e``
     - lock, design, size, structure, testbench, coverage, grid and equivalence
     - printed nothing after its equivalence check and had ended an hour later; the out-of-memory
       killer had ended a 15.7 GB Python process in that time, with mutants-2 and a testbench build
       beside the run
   * - signoff-15
     - ``8f25275``
     - lock, design, size, structure, testbench (14 runs), coverage and equivalence
     - the out-of-memory killer ended its main process (17.3 GB) after 18 minutes, while three gate
       simulation builds of the run (6 to 7 GB each) and two testbench builds ran

A whole run at 8 jobs leaves no room for anything beside it on the 47 GB machine, not even a
testbench build. Its timing audits alone take about two hours after the timing checks, so a whole
run takes over four hours, and none was started again in the time left.

Not run
-------

The top's whole sign-off and its rule check, with the two ``tool:`` rows of that check, were not run
on this layout. Run mutants-4 and mutants-5 are no sign-off.
