First frame after a core reset
==============================

Cause and fix
-------------

A partition whose reset sets its commit output ``xbar_commit_valid`` high, in place of low, passed
every run of the testbench at both levels. The spine and the four partitions leave reset in the same
cycle, so the spine takes exactly one event at its first edge after the release. Its kind, source,
tail and marks come from the partition's commit registers, which have no reset and still hold the
last event that the link sent before the reset.

The spine holds an event until the retired word count of every bank reaches the event's mark for
that bank, and both counts restart at 0 with the reset. A replayed event whose marks are 0 or 129 to
255 in every bank goes at once to a queue that the reset disabled, and no output shows it. One whose
marks are 1 to 128 in some bank waits until that many words have landed there after the reset, and
every later event of the link waits behind it. In the resets run the replayed events either went
at once, or were released by the heavy traffic that followed each reset.

The case ``first_frame_after_core_reset`` (end of the resets run, link 1, source 2, commit
``1b55e4b``) resets the core, closes a row of 300 bytes, so that the link's last event is a close
with two or three words in every bank, and resets the core again. It then sends one frame of 20
bytes, a single word, and needs its row drained within the idle time of 64 cycles and the bench's
close margin of 100. On the current RTL the row drains 109 cycles after the frame was sent. With the
reset value changed, both the testbench check and the four-state run fail::

   BENCH FAIL resets at cycle 39396: first frame after a core reset: queue 18 has not drained its open row 165 cycles after cycle 39231 (20 bytes of it wait)
   FAIL  bench        14 of 15 items passed, 156 s

The case adds 3,000 cycles to the resets run, which now ends at cycle 40,090.

Runs
----

.. list-table::
   :header-rows: 1

   * - Check
     - ``0a102fa`` (mutants-7, mutants-8)
     - ``1b55e4b`` (mutants-9, mutants-10)
   * - partition draw, whole and control
     - 25 of 30, 17 of 20
     - 25 of 30, 17 of 20
   * - top draw, whole and control
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20
   * - coverage, partition, lines and branches
     - 99.6%, 99.6%
     - 99.6%, 99.6%
   * - coverage, top, lines and branches
     - 99.3%, 98.6%
     - 99.3%, 98.6%
   * - testbench runs, wall time in all
     - about 41 s
     - 40 s

Run mutants-9 (the partition's lock, design, testbench, coverage and mutant checks, 4 jobs) and run
mutants-10 (the same checks of the top, 4 jobs, beside it) drew the same mutants as before, and the
new case caught none of them, since the draws hold no change to the commit registers' reset::

   OPEN  mutants      1 of 2 items passed, 1257 s
   PASS  mutants      2 of 2 items passed, 1459 s

``make four-state`` passed with the case and ``make four-state-negative`` failed as it should.

Not run
-------

The four-state run does not fail on the fault at power-up: the event that it brings there has
unknown fields, and the spine's ``if`` statements take the unknown conditions as false in
simulation. The layout was not built again, since only the testbench changed, and no whole sign-off
run was made.
