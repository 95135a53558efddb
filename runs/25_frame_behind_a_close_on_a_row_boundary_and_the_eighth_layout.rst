A frame behind a close on a row boundary and the eighth layout
==============================================================

Cause and fix
-------------

The seventh change places a close that falls due while a frame F of its source is pending on the
row boundary at F's end. The next frame G of the source takes that close at its start stage and
carries it out from its snapshot read, and its start marks F's last append stale, because the
close's push is to clear the source's partial word and set its write position. A close on a row
boundary has no word to push, and the push was dropped together with its update of the partial
word. When F's last block and G's start block came in the same beat, the partial word kept F's
partly filled word from before F's last append, and G's first append was OR-ed into it. G's row
then held the right count, with its first bytes OR-ed with bytes of F.

The eighth change (``4cd8342``) adds the register ``close_apply``, which follows every finished
close, on a boundary or not. It takes the push's place in the update of the partial word and the
write position, in the write-position bypasses of the start and open stages, in the source's busy
term and in the capture clock gate's enable. The push, its word, its event and the outstanding
close are unchanged, so a close on a boundary still sends nothing to the spine.

Test
----

The case ``frame_behind_close_on_boundary`` (``90b9666``, end of the queues run, link 3, source 1)
sends P of 40 bytes, then F of 88 + 128k bytes, which ends exactly on a row boundary and is in
progress at P's close point, and G behind F. No payload byte is zero. Its six rounds vary k from 4
to 15, F's start from 2 to 10 cycles before P's close point, G from 17 to 120 bytes, the idle blocks
ahead of G (0, 1 and 6), and the last round takes a FLUSH write in place of the idle time. Each
round checks every drained row's bytes and its row counts, k + 1 full rows and then G alone.

On the RTL of ``302d386`` five rounds fail. The fifth, with G in the beat after F's last block,
passes there too::

   BENCH FAIL queues at cycle 148421: P of 40 bytes, F of 856 bytes on lane 1 4 cycles before P's close point, G of 73 bytes 1 idle blocks behind F: queue 49 byte 0 of the row (stream byte 896) is 7f, expected 7d; word 0: 12 bytes right, word 1: 32 bytes right, word 2: 9 bytes right, word 3: 0 bytes right
   BENCH FAIL queues at cycle 150937: P of 40 bytes, F of 2008 bytes on lane 1 3 cycles after a write to FLUSH starts, G of 73 bytes 1 idle blocks behind F: ... is fe, expected ee; ...
   BENCH FAIL queues: 5 checks failed

On the eighth change the testbench check passes at both levels (15 of 15 and 14 of 14 items), and
the queues run ends at cycle 151,949, 4,375 cycles later than before. In a sweep of 200 random
rounds outside the testbench, 13 failed on ``302d386``, all with G's start block in the same half
beat as F's last block, and none with three or more idle blocks between them.

Layout
------

Both levels were laid out again from synthesis (run eighth-1, ``4cd8342``, 8 threads), the
partition in about 25 minutes and the top, on the partition's new views, in about 12.

.. list-table::
   :header-rows: 1

   * - Figure
     - seventh-1
     - eighth-1
   * - partition cells, synthesis
     - 156,178
     - 156,285 (34,163 registers)
   * - partition setup at SS, placement / global route / routed
     - +11.5 / -22.3 / +14.7 ps
     - +14.8 / +8.6 / +15.9 ps
   * - partition setup at SS and hold at FF, finished
     - +14.7 and +12.5 ps
     - +15.9 and +12.3 ps
   * - partition clock slew, flow
     - 57.8 ps
     - 65.3 ps, at an SRAM clock pin of sub-bank 1
   * - spine cells, synthesis
     - 59,920
     - 60,428
   * - top setup at SS, placement / global route / routed / after the ECO stage
     - +19.8 / +2.0 / -17.6 / +7.4 ps
     - +26.6 / -15.9 / -5.9 / +13.2 ps
   * - top hold at FF, routed / finished
     - +10.3 ps finished
     - -1.1 / +12.7 ps
   * - top clock slew, flow
     - 65.4 ps
     - 58.1 ps, at ``u_buffer.u_drain.ring_read[6]``
   * - router violations
     - 0 and 0
     - 0 and 0
   * - flat timing, functional setup at SS and FF
     - +7.40 and +119.00 ps
     - +6.39 and +121.88 ps
   * - flat timing, functional hold at SS and FF
     - +19.22 and +10.33 ps
     - +24.54 and +12.35 ps
   * - flat timing, shift setup at SS and FF
     - +346.36 and +499.17 ps
     - +302.85 and +476.64 ps
   * - SLVT share of the finished netlists
     - 14.7% and 13.7%
     - 16.1% of 194,949 and 16.0% of 97,998 cells

On eighth-1, ``make check-floorplan``, ``check-slack``, ``check-slvt``, ``check-connections``,
``flat-timing``, ``early`` (both levels), ``scan-shift`` (every chain of both levels without a wrong
bit), ``four-state`` and ``equivalence`` (both finished netlists equal their RTL) passed, and
``check-floorplan-negative``, ``check-slack-negative``, ``check-slvt-negative``,
``check-connections-negative``, ``check-nested-pins-negative``, ``flat-timing-negative``,
``scan-shift-negative``, ``four-state-negative`` and ``equivalence-negative`` failed as they
should.

Sign-off runs
-------------

Run bench-1 (lock, design and testbench checks of both levels on ``4cd8342``, before the new case, 4
jobs each) passed at both levels::

   PASS  bench        15 of 15 items passed, 150 s
   PASS  bench        14 of 14 items passed, 142 s

The partition's whole run signoff-18 (``90b9666``, 4 jobs) was started once the project's own
checks above had ended. ``make power-ratio`` was first paused in the top's full-load simulation and
then stopped, when the run reached 44.6 GB in its first 20 minutes (two gate simulation builds of
10 and 5 GB and two timing runs beside its 17 GB main process); a 24 GB swap file was added to the
machine then, and was used for at most 2.1 GB. The run took 4 h 48 min and ended in SIGNOFF OPEN::

   PASS  slack        36 of 36 items passed, 6346 s
   PASS  drc          3 of 3 items passed, 7945 s
   OPEN  mutants      1 of 2 items passed, 8948 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   PASS  clocks       10 of 10 items passed, 15545 s
   PASS  routing      6 of 6 items passed, 17303 s
   SIGNOFF OPEN suva_link (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-17 (seventh-1)
     - signoff-18 (eighth-1)
   * - setup at SS and hold at FF
     - +14.1 and +12.0 ps
     - +16.7 and +12.1 ps
   * - port register skew (at most 32 ps)
     - not judged
     - 19.0 ps
   * - clock skew and clock slew
     - not judged
     - 31.4 and 33.8 ps
   * - static IR drop
     - not reached
     - 0.46% (3.19 mV)
   * - mutants, whole and control draw
     - not reached (25 of 30 and 17 of 20 in mutants-9)
     - 25 of 30 and 17 of 20
   * - coverage, lines and branches
     - 99.6% and 99.6%
     - 99.6% and 99.6%
   * - verdict
     - none, ended by the out-of-memory killer
     - SIGNOFF OPEN

The whole draw leaves 1, 11, 17, 20 and 31, as on the seventh change, and the control draw 97, 98 and
105 (the owed close's open-bytes term, 104 before). The new case caught no mutant of the draw, since
the draw holds no change to the close's update of the partial word. The clock check judged the port
register skew for the first time since the fourth change's layout, and passed.

Run mutants-11 (the top's lock, design, testbench, coverage and mutant checks) was first started at
2 jobs beside signoff-18 and stopped after 10 minutes, when two of its mutant equivalence proofs held
12 GB each and left under 1 GB free. Started again at 1 job, it passed all five checks::

   PASS  bench        15 of 15 items passed, 1992 s
   PASS  mutants      2 of 2 items passed, 3981 s

Its whole draw caught 26 of 30 (survivors 13, 20, 24 and 28) and its control draw 15 of 20 (93, 94,
96, 97 and 99), as on the seventh change.

Not run
-------

The top's whole sign-off run, and with it the top's rule check and its two ``tool:`` rows, was not
started, since it takes several hours and did not fit in the time left. ``make power-ratio`` and
``make power-ratio-negative`` did not run to their end on eighth-1. No case was written for the
partition's surviving mutants.
