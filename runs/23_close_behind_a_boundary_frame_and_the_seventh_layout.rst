The close behind a boundary frame and the seventh layout
========================================================

Cause and fix
-------------

A close that falls due while a pending frame F of its source has reserved exactly up to the end of a
row was not placed. The close request and the placement both needed open reserved bytes, and F's
reservation left none, so the close waited for a rollback to reopen the row. When F failed and its
copy followed at once, the row reopened only as the copy's start stage took the close behind itself,
at the copy's own end on the same boundary, where there was nothing to close. The copy was appended
to the row of the accepted bytes P ahead of F, and that row never closed on its own. No byte was
lost.

The seventh change (``b4283b4``) places such a close on the boundary in the cycle in which it falls
due, in the start stage too. A rollback of F moves it to F's start like any placed close, so the
copy starts at the next row whatever follows F. A close on a boundary takes no room, and it is
dropped without an event when the frames ahead of it commit, so the spine never sees a close on a
boundary. The room check's return term for a frame in the start stage follows the same rule.

The testbench case ``copy_right_behind_failed_frame`` (queues run, link 3) sends P of 40 bytes and
then F of 344 or 216 bytes, so that P and F end on a row boundary, fails F by an idle block or a bad
trailer, and sends its copy 0 to 7 idle blocks behind it. Its seven rounds put F's start from three
cycles before P's close point to two after it. On the RTL before the change, five rounds fail, for
example::

   BENCH FAIL queues at cycle 93099: F of 344 bytes with an idle block in place of its last data block, its start on lane 7 300 cycles after P's last block, its copy 4 idle blocks behind it, F in progress at P's close point: the first row of queue 49 was not closed (384 bytes drained in full rows), expected a row closed with P's 40 bytes
   BENCH FAIL queues at cycle 93371: ... table entry of the copy 084c reads status 0 at address 03c28, expected status 0 at 03c80, the start of the next row
   BENCH FAIL queues: 10 checks failed

The two rounds whose F starts after P's close point by the half-beat count passed before the change
as well. On the seventh change the queues and room runs pass, and the testbench check of the
partition's sign-off passed all eleven runs (runs mutants-6 and signoff-17).

Layout
------

Both levels were laid out again from synthesis (run seventh-1, ``b4283b4``, 8 threads), the top on
the partition's new views.

.. list-table::
   :header-rows: 1

   * - Figure
     - sixth-1 and sixth-4
     - seventh-1
   * - partition cells, synthesis
     - 155,904
     - 156,178
   * - partition setup at SS, placement / global route / routed
     - see *Clock copies, high effort and the fifth and sixth changes' layout*
     - +11.5 / -22.3 / +14.7 ps
   * - partition setup at SS and hold at FF, finished
     - +15.1 and +10.6 ps
     - +14.7 and +12.5 ps
   * - partition clock slew, flow
     - 66.0 ps
     - 57.8 ps
   * - spine cells, synthesis
     - 60,301
     - 59,920
   * - top setup at SS, placement / global route / routed / after the ECO stage
     - +7.9 ps after the ECO stage
     - +19.8 / +2.0 / -17.6 / +7.4 ps
   * - top hold at FF, finished
     - +10.4 ps
     - +10.3 ps
   * - top clock slew, flow
     - not recorded
     - 65.4 ps, at ``u_buffer.u_drain.issue_row[2]``
   * - router violations
     - 0 and 0
     - 0 and 0
   * - flat timing, functional setup at SS and FF
     - +2.87 and +105.21 ps
     - +7.40 and +119.00 ps
   * - flat timing, functional hold at SS and FF
     - +23.61 and +10.36 ps
     - +19.22 and +10.33 ps
   * - flat timing, shift setup at SS and FF
     - +346.17 and +499.48 ps
     - +346.36 and +499.17 ps
   * - SLVT share of the finished netlists
     - 15.0% and 13.3%
     - 14.7% of 196,730 and 13.7% of 100,992 cells

On seventh-1, ``make check-floorplan``, ``check-slack``, ``check-slvt``, ``check-connections``,
``flat-timing``, ``early`` (both levels), ``scan-shift`` (every chain without a wrong bit),
``four-state`` and ``equivalence`` (both finished netlists equal their RTL) passed, and their
negative targets and ``check-nested-pins-negative`` failed as they should. ``make power-ratio``,
run beside clocks-1, passed with 12.1% (77.1 of 639.5 mW at the typical corner; partition 12.3%,
spine 10.4%), against 11.6% on sixth-4::

   power ratio 12.05% against at most 15%: PASS

Sign-off
--------

Run mutants-6 (lock, design, testbench, coverage and mutant checks of the partition on
``b4283b4``, 4 jobs) passed the first four and failed the mutant check::

   FAIL  mutants      0 of 2 items passed, 1557 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
           fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent)

The seventh change draws new mutants in capture, and its placement of the close on the boundary
leaves the idle timer's owed close reachable only where the close cannot be placed, behind a closed
row that the drain has not yet read. No case reached that branch, so mutants 31 (its condition held
at 0) and 98 (its flush-time term inverted) survived, with 104 (its open-bytes term inverted, which
the invariant that a boundary reservation leaves no open bytes makes equivalent, not proven) and 17
(the room check's new return term taking every start-stage close). The others are the survivors of
earlier draws: 1, 11 and 20 in the whole draw, and 93, 97, 102, 106, 108 and 109 in the control
draw.

Two cases of ``0a102fa`` catch control survivors on the sources in which the draw put them.
``start_at_close_point`` (queues run, link 3, source 10) starts F of 40 bytes one cycle before P's
close point or on it, with the drain stopped, so that F ends in P's closed row and G of 128 bytes
still fits the free second row of a two-row queue; it catches 93 and 108::

   F of 40 bytes on lane 4 202 cycles after P's last block: table entry of G 088c reads status 5 at address 00000, expected status 0 at 03c80, the start of the free row
   queue 58 byte 32 of the row (stream byte 32) is ea, expected e0

``copy_without_room`` (room run, link 0) fails a frame of 60 bytes, which returns its space, and
sends G of 200 bytes with its sequence number right behind it, where only 156 bytes are free, so G
must be dropped and K of 156 bytes then fills the queue; it catches 102, 106 and 109::

   G of 200 bytes 0 blocks behind a failed frame of 60 bytes: link 0 table entry 103 reads 800101670c800464, expected d00101670c800000

Run mutants-7 (the same five checks on ``0a102fa``, 2 jobs) passed the lock, design, testbench and
coverage checks and failed the mutant check on its whole draw::

   FAIL  mutants      1 of 2 items passed, 2565 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)

The control draw caught 17 of 20 (85%). The whole draw left 1 and 20, which reach only capture's
``overflow_event``, an output that the partition leaves unconnected, and its clock-gate enable, and
so are argued equivalent but not proven; 11 (an inverted write clock of a deskew register file), not
examined; 17 (the room check's new return term taken for every close that the start stage holds),
which needs a start with a close and no room in the start stage while a frame of its source is
rolled back and a third start is checked; and 31. The control draw left 97 (a sign bit of
``fits_back_on``, which needs two rollbacks of one source in consecutive cycles), 98 and 104. The
testbench's runs took 45 s in all there, beside other jobs, and about 41 s alone.

The idle timer's owed close
---------------------------

The seventh change leaves the owed close of the sixth change reachable only where a close that falls
due behind a frame F reserved up to a row boundary cannot be placed, because the source's previous
closed row has not yet been read by the drain. If F is rolled back in the cycle in which the next
frame H takes space, H is appended to the row of the accepted bytes P and the owed close restarts the
idle time at H, so that row closes FLUSH_TIME after H. The specification has a waiting close fall due
once the drain has read the previous row, with every frame that took space before then in the closed
row, which would close P's and H's row when the drain reads; the undelayed rule would start H at the
next row. The RTL follows neither. A case written to the RTL's behaviour caught mutants 31, 98 and 104
in a build of the sign-off's mutant netlist::

   queue 48 row closed with 100 bytes 74 cycles after its last frame, without a flush (FLUSH_TIME 200)

It was not committed, since it asserts behaviour that the specification does not give. In a plain
round of the same kind, without the rollback, the RTL closed P's row together with a later frame X as
soon as the drain read the waiting row, as the specification allows, and the scoreboard failed it::

   queue 49 row closed with 70 bytes 74 cycles after its last frame, without a flush (FLUSH_TIME 200)

So the scoreboard's rule that a row closes only FLUSH_TIME after its last accepted byte does not yet
allow for a close that waited for the drain. Both stay open.

Sign-off runs
-------------

Signoff-16 (the partition's whole run on ``b4283b4``, 8 jobs) was started beside the top's layout,
the mutant run and two testbench builds. Its lock, design, size, structure, testbench, coverage,
grid, equivalence and placement checks passed; after 18 minutes the out-of-memory killer ended its
main process (17.4 GB), and it printed nothing more.

Signoff-17 is the partition's whole run on ``2a11b35`` (the seventh change with
``copy_right_behind_failed_frame``) at 4 jobs. Its own gate simulation and activity builds held up to
9.6 GB each beside its main process, so a testbench build beside it was paused for a few minutes. It
passed 17 checks::

   PASS  slack        36 of 36 items passed, 8919 s
   PASS  corners      11 of 11 items passed, 8925 s
   PASS  macros       15 of 15 items passed, 9274 s

Setup at SS was met by +14.1 ps and hold at FF by +12.0 ps in its timing reports. About three hours
in, the top's function checks (run mutants-8) were started beside it, and the out-of-memory killer
ended its main process at 19.3 GB. Its mutant, clock, electrical, power, static drop, rule,
constraint, exception and routing checks had not ended. Run clocks-1 (the clock and electrical checks alone
on seventh-1, from ``0a102fa``, 6 jobs) was started after it for the port register skew, with the
end of mutants-8 beside it. Its electrical check passed after 3,368 s; its clock check was still in
its two timing audits, which had run for 1 h 40 min, when this record was written::

   PASS  electrical   13 of 13 items passed, 3368 s

Run mutants-8 (the top's lock, design, testbench, coverage and mutant checks on ``0a102fa``, 2 jobs)
passed all five::

   PASS  mutants      2 of 2 items passed, 2375 s

Its whole draw caught 26 of 30 (survivors 13, 20, 24 and 28) and its control draw 15 of 20
(survivors 93, 94, 96, 97 and 99, the last the idle timer of link 3 restarted behind a pending frame
reserved up to a row boundary).

Not run
-------

The top's whole sign-off and its rule check were not run on the seventh change, nor was ``make
power-ratio-negative``.
