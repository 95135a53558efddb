Clock copies, high effort and the fifth and sixth changes' layout
=================================================================

Run fourth-1 missed setup at both levels, and the partition's sign-off run signoff-11 failed its port
register skew check (see *Partition floorplan for the fourth change*). This record covers the flow
changes made for those misses, the partition floorplan change for the retry SRAM, and the layout of
the fifth and sixth changes after the RTL freeze (see *SUVA-TDF specification*, section RTL freeze).

Port register skew
------------------

The bank's six SRAM clock buffers hung on the tree's own nets below the bank clock gate, and their
long wires slowed that subtree. After the tree, the bank's 3,560 registers came 51.1 ps after the
mean of all registers, which left the 256 ``bank_rd_data`` port registers up to 69 ps late in
signoff-11. In copies-1 each net that SRAM buffers take their clock from gets a BUFx16f copy of its
driver on the same input, which drives only SRAM buffers. The bank's registers then came 5.2 ps
after the mean. On the routed partition of effort-1 the port registers lay within -12.6 and +14.3
ps of their mean at the slow corner, against the 32 ps of the port skew check.

Repair effort
-------------

The four runs below started from the scan-stitched partition of fourth-1 (the fourth change, ``72237a8``)
with the clock copies, at 4 threads. Slack is setup at the slow corner in ps after each stage's repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placement
     - Tree
     - Global route
     - Routed
   * - copies-1
     - SRAM clock buffers fed from copies of tree buffers
     - as fourth-1
     - -39.4
     - -124.4
     - not run
   * - hold-1
     - copies-1 with hold repair at a setup margin of 60 ps
     - as fourth-1
     - -39.4
     - -84.3
     - not run
   * - effort-1
     - copies-1 with the layout tool at high effort, from the scan stitch
     - -23.8
     - +1.7
     - -99.2 (TNS -875)
     - +5.4, hold +12.0, 0 router violations
   * - hold-2
     - effort-1 with hold repair at a setup margin of 60 ps
     - as effort-1
     - +16.1
     - -105.2
     - +0.3

At high effort the tool's setup repair rebuilds more logic, and the tree stage met setup where the
normal effort left -39.4 ps. Hold-2's larger hold margin did not gain at global route or after
routing, so it was not kept. Every layout session now starts at high effort.

Full runs of the fourth and fifth changes
-----------------------------------------

Effort-2 ran the partition and the top from synthesis at 8 threads on the fourth change with both
flow changes. The partition placed at -20.2 ps, reached -1.6 ps after the tree, -89.3 ps at global
route, -10.0 ps after routing and -4.5 ps after the ECO (TNS -6.3 ps over 2 endpoints), with hold
+11.4 ps and 0 router violations. The top placed at +16.7 ps and ended the ECO at +5.7 ps, with hold
+12.8 ps and 0 router violations. Flat timing missed functional setup at SS by 4.54 ps over 18
endpoints, two of them inside the partition and the worst on the drain input, and met setup at FF
(+116.39 ps), hold (+24.14 and +11.39 ps) and the shift mode.

Copies-2 ran the partition of the fifth change (``89dabf7``, 156,774 cells) from synthesis. It placed
at -1.4 ps, met the tree at +0.1 ps and reached -123.6 ps at global route, on the second sub-bank's
write data wires. The congestion report held 1,249 entries, most of them in a hotspot from x = 40 to
65 um and y = 100 to 110 um, where the retry tracker's table SRAM stood in the 16 um band above the
bank row and left that sub-bank's 256 write data registers the 22 um west of it. The router then left
10 shorts on M6 at x = 64.98 um, along the SRAM's west edge, and the GDS stage stopped on them. A
second detailed routing pass, another router seed and off-track spreading each left the same 10;
routing the 20 nets again left 20, and destroying 1,346 nets in windows around them left 86.

The table SRAM now stands above the band of write data registers (``dc64591``, at 65.124, 107.712
um, mirrored). Fifth-1 ran that floorplan on the fifth change's partition at 8 threads: it placed at
+17.4 ps, met the tree at +4.0 ps and global route at +10.3 ps with 295 congestion entries, routed at
-1.8 ps with 0 router violations and ended the ECO at +6.5 ps (TNS 0), hold +12.0 ps. The session
ended during its GDS merge, and the top was never laid out on it.

The sixth change
----------------

Tests driven from the specification found one more fault in capture's idle timer (see *SUVA-TDF
specification*, section RTL freeze). A start block that takes space moves the source's reservation
to the frame's end before the frame is decided. When that end falls exactly on a row boundary,
``open_bytes`` read zero while the frame was pending, and the timer was cleared in every such cycle.
When the frame failed, its rollback reopened the 40 accepted bytes ahead of it with the timer at
zero, so the close fell due up to ``FLUSH_TIME`` late and the frame's copy joined the old row. The
testbench case ``close_after_failed_frame`` fails on ``dc64591`` in all nine of its rounds::

   BENCH FAIL queues at cycle 58675: F of 344 bytes with an idle block in place of its last data block,
   its start on lane 0 130 cycles after P's last block and its last block 140 cycles after it: the
   first row of queue 49 was not closed, expected a row closed with P's 40 bytes

In ``9b8504e`` the timer goes on counting while a start block has reserved up to a row boundary and
frames of the source are pending. A close that falls due then is owed to the accepted bytes: a
rollback reopens the row and the close is placed at once, and a start block that takes space later
begins the next row with its own idle time. A first version that counted whenever frames were pending
failed ``close_rollbacks``, because a close placed behind a pending frame also leaves the
reservation on a boundary; only a start block's reservation keeps the timer running now. The other
uses of ``open_bytes`` place closes and judge flushes at the reservation, which is where a close
takes its place, so they stay as they were; the capture clock runs while frames are pending because
their records are counted in ``busy``.

The case ``restart_behind_boundary_frame`` covers the start block behind such a frame. Mutants that
disable the restart, found surviving in signoff-12, fail it::

   BENCH FAIL queues at cycle 70058: queue 49 row closed with 60 bytes 51 cycles after its last frame,
   without a flush (FLUSH_TIME 300)

No test reaches the owed close at a rollback (``link_capture``, the branch on ``close_owed``). A frame
right behind a failing one is judged after the failure and takes no space, so the branch may be
unreachable; that is argued, not proven.

Layout of the sixth change
--------------------------

Sixth-1 ran both levels from synthesis at 8 threads on ``9b8504e``, with the flow and floorplan of
``dc64591``. Slack is setup at the slow corner in ps after each stage's repair; "before" is global
route before its repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Placement
     - Tree
     - Global route
     - Routed
     - ECO
     - Hold
   * - partition (155,904 cells)
     - +11.1
     - +5.4
     - -80.1 before, -2.2, 169 congestion entries
     - +15.1
     - +15.1
     - +10.6
   * - top (60,301 cells)
     - -45.4
     - -21.7
     - -36.8 before, -17.2, 192 congestion entries
     - +5.6
     - +5.3
     - +10.4

Both levels routed with 0 router violations. Flat timing met seven of its eight checks and missed
functional setup at SS by 0.96 ps over 2 endpoints, both from ``drain_ready`` into the drain data
registers::

   overall setup wns -0.96 tns -1.25 violators 2 from drain_ready to u_buffer.u_drain.drain_data[743]$_DFFE_PP_/D

Flat timing counts ``drain_ready`` from a partition register and reads these paths a few ps tighter
than the top does, whose own timing met them at +5.3 ps. The path ended in an RVT hold buffer
(40.1 ps). Three runs of the top's ECO stage alone, from sixth-1's routed top, gave cells on
``drain_ready``'s tight paths their SLVT twins, which keep the footprint:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells swapped
     - Top setup
     - Flat setup at SS
   * - sixth-2
     - hold buffers, before the ECO's repair
     - 7
     - +5.3
     - -0.94 (2 endpoints)
   * - sixth-3
     - hold buffers, after the repair
     - 267
     - +6.0
     - -0.29 (1), behind an RVT AND2x2
   * - sixth-4
     - every logic cell and hold buffer, after the repair (``d673c41``)
     - 316
     - +7.9
     - +2.87

Sixth-2 missed the buffers that the repair itself adds. In sixth-4 flat timing met all eight checks:
functional setup +2.87 ps at SS and +105.21 ps at FF, hold +23.61 and +10.36 ps, shift setup +346.17
and +499.48 ps. The top's hold stayed at +10.4 ps, and the SLVT share rose from 13.0% to 13.3% of
its cells.

Sign-off of the partition
-------------------------

Signoff-12, the partition's whole run on sixth-1 at 5 jobs from ``91ff2a6``, passed its lock, size,
design, structure, placement, coverage, equivalence, testbench, crossing, RTL, LVS, grid, gate
simulation, electrical, parasitics, corner, power and DRC checks. Its slack check met every item
and failed only because the open list still held the row ``suva_link:slack``. Its mutant check
failed in the control draw::

   FAIL  mutants      1 of 2 items passed, 8574 s
           fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

Two of the control draw's survivors, 98 and 104, and survivor 30 of the whole draw, disabled the
sixth change's restart of the idle time, which no test reached; ``restart_behind_boundary_frame``
answers them. Coverage left the timer's saturation and the owed close at a rollback unreached. The run
was stopped after 3 h 16 min in its two timing audits, before its clock check, so that a run with the
new case and the shorter open list could start; it has no verdict.

Signoff-13, the partition's whole run on the same layout at 8 jobs from ``35e52e7``, with the new case
and without the open list's slack and port skew rows, failed its mutant check again::

   FAIL  mutants      1 of 2 items passed, 5457 s
           fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent)

The restart mutants 30, 98 and 104 survived there, although ``restart_behind_boundary_frame`` fails
on the same changes made in the RTL and run in the simulator. Run by hand, the sign-off's own mutant
build of the queues run with mutant 104 passes, with the case's 13 intended rounds. The sign-off's
mutants change one source's copy of the unrolled logic: 104 inverts ``open_bytes`` of source 0, 98
``flush_time_changed`` in the restart of source 2, and 30 holds the restart of source 14 off, while
the case ran on source 1 alone. The case ``restart_every_source`` runs one round on each of the 16
sources of link 3 and fails on each of those three changes made in the RTL::

   BENCH FAIL queues at cycle 93045: queue 48 row closed with 60 bytes 50 cycles after its last frame, without a flush (FLUSH_TIME 300)
   BENCH FAIL queues at cycle 95951: queue 50 row closed with 60 bytes 50 cycles after its last frame, without a flush (FLUSH_TIME 300)
   BENCH FAIL queues at cycle 113393: queue 62 row closed with 60 bytes 54 cycles after its last frame, without a flush (FLUSH_TIME 300)

Mutant 102, caught in signoff-12, survived as well.

Mutants-1 ran the partition's lock, design, testbench, coverage and mutant checks alone (``--only
lock,design,bench,mutants,coverage`` at 4 jobs, from ``98e5fd2``) with that case, and all five
passed::

   PASS  mutants      2 of 2 items passed, 1432 s

The whole draw caught 27 of 30 and the control draw 14 of 20, with survivors 1, 11 and 19 and 93,
97, 102, 106, 108 and 109. The run is no sign-off.
