Nine RTL faults and the new layout of both levels
=================================================

Tests driven from the specification and the requirements found nine faults in the RTL that runs
head-10, head-12 and signoff-9 judged. Five of them lost or corrupted data or hung a queue. The
mends are the third change after the RTL freeze (see *SUVA-TDF specification*, section RTL freeze),
and both levels were laid out again from them, from an empty build folder, at 6 threads. No ECO or
metal-change script was written for these changes, so none stays outside the build.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - 1: a frame sent again right behind a failed copy of itself was dropped as an overflow
     - capture refused queue space to a start block of a source whose previous frame was rolled back
       in the same or the previous cycle
     - the frame takes its positions from the rollback (``bd7c82e``)
   * - 2: an idle block on lane 0 right after a marker beat did not end the frame that it cut
     - the wake count of ``link_rx_input`` also counted down on marker beats
     - marker beats are not counted (``d545b7d``)
   * - 3: a failed start block's length replaced the pad count of the frame ending in its phase
     - ``link_frame`` took the frame end and zero count before the header check was known
     - both are qualified by the header check (``e9b07f6``)
   * - 4: the idle timer restarted on frames that brought no accepted byte
     - capture marked the source active on reservations, decisions and appends
     - only a commit of the source restarts it (``bd7c82e``)
   * - 5: a close during back-to-back frames of its source waited for the stream to pause
     - a close was held while any frame of its source held a reservation
     - a close reserves the rest of the row at once and carries out after the frames ahead of it
       are decided (``bd7c82e``)
   * - 6: a close starved while other sources sent back-to-back short frames
     - a close was carried out only in a cycle without a start or a commit of any source
     - only its own source's start, a credit event or a rollback holds it, and it enters the event
       queue beside the same cycle's commit (``bd7c82e``)
   * - 7: with four links at full rate the drain fell behind and frames were lost
     - the banks' write queues retired in order, so reads of one sub-bank held every write behind it
       and the drain was held in up to 8.8% of cycles
     - each sub-bank's oldest ready write retires, and the drain is held at 5 words (``330858a``)
   * - 8: a disabled queue read as empty while a row of it was still in the drain
     - the drain's reads in flight and output FIFO were not counted
     - the drain reports whether it still holds a row of the asked queue (``9fab464``)
   * - 9: the enable check of a queue's range wrapped at 2048
     - the sum of base and size was 11 bits wide
     - 12 bits (``99bd96a``)

Each commit message gives the input, the cycle-by-cycle output and the figures of its own trials.

Tests before and after
----------------------

The testbench of ``dd3a912`` was run in the simulator with ``+keep_going`` on the RTL of
``e0634d3`` (the RTL before the change) and on that of ``dd3a912``. On the old RTL four runs fail and
seven pass; on the new RTL all eleven pass, with accepted_blocks_per_cycle 4.000, drain latency 9,
spread 0 and retry latency 14. The first failures of each new case on the old RTL::

   errors: copy of 0069 0 idle blocks behind one with a bad trailer: link 0 table entry 105 reads
     d001006906400000, expected 8001006906401000
   errors: link 0 made no retry request for 008d within 15 cycles of the failed frame's last beat
   short: table entry of the copy of 001e reads status 5 at address 00000, expected status 0 at 00800
   short: link 0 unexpected retry request 04e0 (expected 04e1, synchronized 1, outstanding 1)
   queues: enable of queue 28 with QUEUE_BASE 100 and QUEUE_SIZE 2047 ended without PSLVERR
   queues: QUEUE_STATUS of queue 1 reads 800002bd, empty, right after its disable with a row presented
   queues: frames out of sequence: queue 49 has not drained its open row 401 cycles after cycle 44889
   queues: frames dropped for lack of room: queue 52 has not drained its open row 401 cycles after cycle 47109
   queues: the row closed by FLUSH ends at stream byte 40148, not after a frame in progress during
     the write (bytes 13510 to 17251)
   queues: stream of other sources: queue 49 has not drained its open row 401 cycles after cycle 51201
   workload: the drain fell behind under full load (layout 0): 0.874 rows a cycle drained while
     0.988 arrived, and the rows waiting in the buffer grew from 161.1 to 586.6 on average

The full-load case fails in layouts 0, 1 and 3 on the old RTL (0.874 and 0.945 rows a cycle in the
first two). The case ``flush_under_stream`` passed on the old RTL as well, so fault 6 is shown failing
only by its idle-timer case ``close_under_stream``.

Layout
------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Cells
     - Global route setup
     - Routed setup / hold after the ECO
   * - head-12 and head-10 (old RTL)
     - partition
     - 148,082
     - -191.2 ps
     - +7.1 / +10.4 ps
   * - trial-16 (faults 1 to 7 and 9)
     - partition
     - 147,407
     - -129.5 ps
     - +7.8 / +10.4 ps
   * - head-13
     - partition
     - 147,965 (31,331 registers)
     - -182.1 ps
     - +5.3 / +10.7 ps
   * - head-12 (old RTL)
     - top
     - 59,588
     - not recorded here
     - +9.2 / +10.0 ps
   * - trial-16
     - top
     - 59,632
     - not recorded here
     - +5.5 / +12.6 ps
   * - eco-3 (head-13 layout, ECO of ``dd3a912``)
     - top
     - 59,809
     - -39.3 ps
     - -7.4 / +12.5 ps
   * - head-13 (ECO of ``c788fb7``)
     - top
     - 59,809
     - -39.3 ps
     - +5.2 / +9.9 ps
   * - eco-4 (``drain_ready`` budget 10 ps tighter in the ECO)
     - top
     - 59,809
     - -39.3 ps
     - +3.3 / +9.9 ps

Every run has 0 router violations. The global-route figures are those before the detailed route,
which sets them right, as in earlier runs.

In eco-3 fifteen paths from ``drain_ready`` into the late-clocked drain registers missed setup, by
up to 7.4 ps into ``ring_count[1]``. All of them ran through a hold buffer (``hold22085``, BUFx6f,
17.7 ps at the slow corner) that the hold repair at the global route had put between the pin and its
port buffer, where head-12 had none. At the fast corner the same paths kept 21.2 ps of hold with it.
From ``c788fb7`` the top's ECO stage takes such a buffer out while the paths through it keep the
hold margin, routes the pin's net again and extracts::

   9_1_eco: hold buffer hold22085 taken off drain_ready, 12.4 ps of hold slack left
   9_1_eco: port budgets tightened, setup WNS -11.6 ps
   9_1_eco: after the functional round, functional setup WNS 5.1 ps
   10_finish: WNS 5.2 ps, TNS 0.0 ps
   10_finish: hold WNS 9.9 ps, TNS 0.0 ps

eco-4 tried to win more margin on ``drain_ready`` for flat timing by repairing it against a budget
10 ps tighter. The repair ended 2 ps worse on those paths and was not kept; the flow of head-13 is that
of ``c788fb7``.

The project's checks on head-13: floorplan (starting utilization 64.1%, channels 7.56 um), slack
(partition +5.3 / +10.7 ps, top +5.2 / +9.9 ps, 0 router violations), routed nets (0 unrouted nets
and 0 unconnected supply pins at both levels), equivalence of both finished netlists with their RTL,
scan shift through all 48 chains (0 wrong bits), the four-state reset simulation and the SLVT count
(12.8% of 181,922 cells in the partition, 12.4% of 95,054 at the top) pass. The idle over full-load
standard-cell power reads 12.0% (74.0 of 618.2 mW at the typical corner; partition 12.0%, spine
12.1%).

Flat timing passes in seven of its eight checks and misses functional setup at the slow corner by
0.07 ps on one path, which stays open::

   func   slow   setup     -0.07       -0.07     1
                     worst from drain_ready to u_buffer.u_drain.ring_count[1]$_DFF_P_/D
   func   slow   hold      21.05        0.00     0  PASS
   func   fast   hold       9.91        0.00     0  PASS

Flat timing launches ``drain_ready`` from a register in a partition copy at 618.74 ps, where the top's
own timing takes one in the drain ring at 613.5 ps, and ``ring_count[1]`` is clocked at 554.45 ps.

Whole run signoff-10 of the partition
-------------------------------------

The partition's run signoff-10 was made from ``dd3a912`` on head-13, through the build link, at 6
jobs, and its last check ended 9,336 s after the start, most of that in the macro check and the two
timing audits. It ended
**SIGNOFF PASS** with 27 checks passed::

   PASS  slack        36 of 36 items passed
   pass setup/func/SS 0.019869 ns (at least 0), u_front.u_rx_input.beat_data[337]$_DFF_P_/QN to
     u_front.u_deskew.g_lane[5].u_fifo.u_macro/wdata_in[51]
   pass hold/func/FF 0.010582 ns (at least 0)
   pass drop/VSS 0.456 % (at most 0.6), 3.19 mV at u_front.u_deskew.g_lane[4].u_fifo.u_macro
   pass total 251.2 mW on the run test=workload, mode func, corner TT
   pass branches 99.15 % (at least 90), 583 of 588 covered
   pass all 90 % (at least 85), 27 of 30 caught
   pass control 90 % (at least 70), 18 of 20 caught
   SIGNOFF PASS suva_link: 27 passed

Of the partition's 251.2 mW, 188.0 mW is the SRAMs' power from their Liberty views, which the static
drop counts.

Whole run of the top
--------------------

The top's first whole run on head-13, from ``d838a17`` at 6 jobs, passed lock, rebuilt, size,
structure, design, placement, equivalence, testbench (15 of 15 items), crossings and coverage, and was
then killed by the kernel when the machine's 47 GB ran out: a partial sign-off run of both levels
(``make function-check``) had been started beside it, and its main process held 20 GB. A second run
from the same commit was started once the first had ended; its result is not part of this record.

The second run, from ``d838a17`` at 6 jobs with nothing else on the machine, passed the same ten
checks in 358 s and was killed by the kernel about 8 minutes after its start, with 13.4 GB in its main
process, so the top's whole run at 6 jobs does not fit in 47 GB on head-13. A run at 2 jobs was
started next.

The third run, from ``d838a17`` at 2 jobs, held up to 34 GB. After 4,765 s it had passed lock,
rebuilt, size, structure, design, equivalence, placement, grid, LVS, RTL, crossings, macros, power,
coverage, testbench, parasitics, electrical, slack (39 of 39 items), corners, the static drop, routing
and gate simulation. The machine's session then ended, and with it the run, before the rule check,
the clock check, the mutants and the constraint checks had finished, so it has no verdict.
