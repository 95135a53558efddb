One-row and realignment checks inside the testbench's runs
==========================================================

The checks ``one_row`` and ``realign_first_beat`` were written as runs of their own when they found the
two RTL faults of the second change after the freeze (see *SUVA-TDF specification*, section RTL
freeze). The testbench may hold at most twelve runs and had eleven, so sign-off took the two as an
extra bench of both levels. A release leaves an extra bench out, so neither check would have been made
there. Both are now cases of existing runs, and the extra bench and ``make extra-runs`` are gone. The
testbench keeps eleven runs, which leaves one place free.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - What it does
     - Conditions that differ from the old run
   * - ``one_row``
     - ``queues``, after the resize case
     - With the idle flush off, disables queue 0, gives it row 0 alone, sends frames of 40 and 88 bytes
       from source 0 of link 0, and fails if the full row is not drained within 1,000 cycles.
     - All four links are locked and idle, where the old run started link 0 alone. Queue 0 carried the
       ring case's traffic before it was disabled.
   * - ``realign_first_beat``
     - ``skew``, after the delay case
     - Moves every link's lanes to skews of 0 to 7 beats, sends four frames on each link, then moves
       lane 6 of link 2, each lane of link 0 (lane 6 twice) and lane 6 of links 1 and 3 one beat later,
       in the old order. Each move fails on any retry request for the eight frames behind the
       realigning marker and on a wrong expected sequence number.
     - Links 0, 1 and 3 keep the slips and marker periods of the skew run (100, 65 and 65 beats), and
       link 3 its beats 2 to 4 cycles apart. The old run gave every link link 2's settings, slips of
       1 + 9i bits and markers every 77 beats, with a beat every other cycle.

The lane moves of the delay case and of the new case share one task. The skew run now takes 31,043
cycles, against 24,871, and the queues run 35,152, against 34,543. Their watchdogs stay at 45,000 and
60,000 cycles.

Failing on the old RTL
----------------------

Each case was run in the simulator, in four states with seed 1, on a copy of ``rtl`` in the build
folder with one commit of the second change reversed (``git diff 06e7bae 06e7bae^ --
rtl/spine_queues.sv`` and ``git diff 27138af 27138af^ -- rtl/link_deskew.sv``, applied with ``patch
-p1``). The queues run fails in its one-row case, and every case before it passes::

   [7777] queues: case one_row: frames of 40 and 88 bytes fill the only row of queue 0
   BENCH FAIL queues at cycle 9394: queue 0: 128 accepted bytes not drained after 1000 cycles

The skew run passes its own cases and fails in the first realignment case::

   [26350] skew: case realign_first_beat: lane 6 of link 2 moves one beat later, to 7 beats of skew
   BENCH FAIL skew at cycle 26637: LINK_STATUS after frames from the first beat behind the marker that
   realigns link 2 on lane 6: register 2800 reads 04200fff, expected 04280200 under mask ffff0200

With ``+keep_going`` each of the eleven moves fails (16 checks in all). After the first failure on a
link the later moves on that link start from a wrong state, so only the first move of each link is a
clean failure. On the current RTL both runs pass in four states, as do the other nine.

Results
-------

Sign-off ran ``--only bench`` at each level, and then the runs fold-link and fold-tdf with ``--only
bench,mutants,coverage``, one level at a time at 4 jobs, on the testbench of ``077526c``. fold-link
took 671 s and fold-tdf 861 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, signoff-8 with the extra bench
     - After, fold-link and fold-tdf
   * - testbench, partition and top
     - 11 runs pass, 2 more in the extra bench
     - 11 runs pass
   * - mutants caught, partition draw
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - mutants caught, top draw
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - coverage, lines and branches, partition
     - 99.9%, 99.3%
     - 99.9% (1,822 of 1,824), 99.3% (559 of 563)
   * - coverage, lines and branches, top
     - 99.4%, 98.3%
     - 99.4% (2,698 of 2,713), 98.3% (860 of 875)

The skew run catches partition mutant 107 (``second_read_q`` inverted in the deskew's scrambler
state) and top mutant 100 (link 3's ``second_read_q`` stuck at 0), which the old run was extended to catch.
The survivors are those of signoff-8. In the partition's draw they are 1, 12 and 17 in the whole draw
and 109 and 110 in the control draw, given their reasons in *Mutant survivors of signoff-5* as 1, 12,
17, 108 and 109. In the top's draw they are 13, 24, 91, 94, 104 and 105.

Not run
-------

Gate simulation, the whole sign-off runs and a release run were not made on this testbench. The two
cases no longer run in four states in CI, as ``make extra-runs`` ran them; sign-off's testbench,
coverage and mutant checks run them in two states, and they were run in four states once here.
