Closes, retry records and the fourth change's layout
====================================================

Tests driven from the specification and the requirements, run on ``54b1c44``, showed that a frame
sent again behind its failed copy was still dropped in a queue with room for one copy, that a close
waited for as long as its own source kept sending or a chain of rollbacks went on, that one source's
close waited behind another's, and that phases deciding two or more frames lost counter events and
table records and judged only the first cut frame. The mends are the fourth change after the RTL
freeze (see *SUVA-TDF specification*, section RTL freeze). This record covers the change's tests, the
top flow's drain_ready repair on head-13's partition, and the layout trials of the new RTL, none of
which closes.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - a copy behind its failed frame was dropped when the queue had room for one copy
     - both room checks read ``avail``, which took the returned length a cycle after the rollback
     - the length returned by a rollback of the source in this or the next cycle counts at once
       (``62eb4d2``, ``dd42f5d``)
   * - a close waited while its own source sent start blocks at least every other cycle, or while
       its frames kept being rolled back
     - a close was refused in any cycle with a start block or a rollback of its source, and a
       rollback undid it
     - closes are placed in the cycle they fall due, with the forwarding that a start block uses; a
       rollback moves a placed close to the rolled-back frame's start (``62eb4d2``)
   * - a close of one source waited behind another source's close
     - one close was in hand at a time, waiting for the frames of its source
     - each source keeps its placed close, and placed closes are carried out in turn (``62eb4d2``)
   * - counts of sequence errors, duplicates and gaps were lost
     - at most three events waited
     - the counters take a count of 0 to 4 a cycle (``c00f89b``)
   * - table records were lost when phases decided two frames several cycles running
     - a queue of four records waited for the table's single port
     - a queue of 48 records in four banks (``fc61acd``, ``d5b8b24``); beyond it the limit that the
       specification's Retry section states
   * - a second frame cut within a phase was not judged by its band
     - only the first cut frame of a record was judged
     - every cut frame is judged by its band, on all lanes at once (``f287ee5``, ``843742e``)

The room and close mends first missed placement timing by 141.5 ps in capture alone. Registering the
returned lengths and close terms a cycle ahead and writing each room check as the sign of one sum
(``95af0e1``, ``dd42f5d``) brought capture alone to -0.9 ps at placement. The record queue first cost
about 12,000 cells in per-entry write multiplexers; four banks with one multiplexer each brought the
retry unit's branch from 161,399 to 151,676 cells with +28.7 ps at placement.

Tests before and after
----------------------

Seven testbench cases were written from the specification for these items: ``copy_full_queue``
(room run), ``close_own_stream``, ``flush_short_frames``, ``close_rollbacks`` and ``close_behind_other``
(queues run), ``paired_cuts`` (errors run) and ``cuts_in_phase`` (short run). On ``54b1c44`` each of
them fails, and the room, queues, errors and short runs fail. Their first failures::

   table entry 80 reads d001015010000000, expected 8001015010000400
   queue 49 has not drained its open row 441 cycles after cycle 53015 (100 bytes of it wait)
   the row closed by FLUSH ends at stream byte 49470, not after a frame in progress within 40 cycles of the write
   table entry of 0808 ... address 03c32, expected ... 03c80
   SEQUENCE_ERRORS rose by 12 over 8 pairs ..., expected 16
   link 1 unexpected retry request 0285

On the merged RTL all eleven runs pass, with accepted_blocks_per_cycle 4.000, drain latency 9,
spread 0 and retry latency 14, in about 23 s together. The cases assume that a close takes its place
within 40 cycles of falling due; the specification now states that it does so in the cycle it falls
due. ``close_own_stream`` lets the drained rows decide whether each frame of its queue was captured
or dropped, since a drained row's room may come back before the row is presented.

Top flow on head-13's partition
-------------------------------

Flat timing counts ``drain_ready``'s budget from a register in a partition copy that arrives about 5
ps after the top's own reference register, and the top's ECO stops 5 ps above its own budget, so flat
setup missed by 0.07 ps on head-13. Three top runs on head-13's partition:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top setup / hold after the ECO
     - Flat functional setup at SS
   * - late-1
     - late drain clock buffer BUFx4 in place of BUFx8
     - +3.6 / +10.4 ps
     - -3.70 ps over 21 endpoints
   * - trim-1
     - the ECO takes hold buffers off every drain_ready path under 30 ps of setup slack (63)
     - +5.2 / +9.9 ps
     - not run
   * - late-2
     - both (``0572e03``)
     - +5.7 / +9.5 ps
     - +0.65 ps

In late-1 the later clock drew three hold buffers (105 ps at the slow corner) onto the path into
``drain_data[703]``::

   hold22300/Y (BUFx2_ASAP7_75t_R)   32.00
   hold22307/Y (BUFx4_ASAP7_75t_R)   44.59
   hold22292/Y (BUFx2_ASAP7_75t_R)   28.83
   -3.70   slack (VIOLATED)

In late-2 the ECO took 65 such buffers out, and flat timing met all eight of its checks: functional
setup +0.65 ps and hold +22.82 ps at SS, setup +107.78 ps and hold +9.52 ps at FF, and shift mode
setup +342.79 ps and +503.21 ps.

Layout trials of the fourth change
----------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL or flow
     - Utilization
     - Placement
     - Tree
     - Global route
     - Routed, after the ECO
   * - trial-17
     - the first mends, ``21019b9`` and ``c923755``
     - 76%
     - -132.1 ps
     - -135.6 ps
     - stopped, GRT-0116 congestion
     - not run
   * - trial-18
     - capture's first timing step ``95af0e1``, with an earlier form of ``843742e``
     - 74%
     - -69.6 ps
     - -79.9 ps
     - -349.3 ps
     - -248.1 ps (route)
   * - trial-19
     - the merged RTL
     - 74%
     - -31.3 ps
     - -52.4 ps
     - -428.0 ps
     - -236.6 / +8.2 ps
   * - place-1
     - trial-19 with a placement density of 0.68
     - 74%
     - -13.0 ps
     - -32.3 ps
     - -390.8 ps
     - stopped
   * - pitch-3
     - spine pins 3 tracks apart
     - 74%
     - -17.8 ps
     - -46.9 ps
     - -269.3 ps
     - -90.5 / +10.0 ps
   * - pitch-4
     - spine pins 4 tracks apart
     - 74%
     - -21.1 ps
     - -42.1 ps
     - -272.4 ps
     - -100.5 ps (route), stopped

The merged RTL synthesizes to 156,596 cells (34,118 registers) against 147,965 on head-13, and the
placed area grows from 39,358 to 41,410 um2. Global routing then reports the east end of the bank
row over capacity::

   [WARNING GRT-9012] 15% of the die asks for more than detailed routing can fill, up to 132% near (165.3, 8.0) um.

In trial-19 the worst paths after routing are the bank read paths, where an SRAM output drives
85 fF of detoured wire (490 ps to the first gate), and capture's room and avail registers. Spreading
the 892 spine pins from 2 to 3 tracks gave the crossing nets more of the edge and took the routed
setup from -241.5 to -90.5 ps; 4 tracks gave -100.5 ps. In pitch-3 the worst groups after routing
are ``u_bank.bank_rd_data`` (-90.5 ps), the deskew store and watcher registers of the front end
(-77.8 ps, RTL unchanged) and ``u_capture.credit_in_rows`` (-67.3 ps). The top laid out on pitch-3's
partition misses setup by 20.4 ps after the ECO on the PHY inputs into the partition copies (hold
+10.9 ps, 0 router violations).
Flat timing on pitch-3 misses functional setup by 90.52 ps over 5,560 endpoints at SS and by 21.55 ps
over 4 at FF, on the partition's own bank read paths, and reads the PHY inputs into the copies at
-25.16 ps and ``drain_ready`` at -6.20 ps. Shift mode and every hold check pass.

The floorplan check fails on pitch-3: the netlist starts at 66.6% of the core, beyond the 4 points
from 62% that the fixed outline allows. Run resize-1 grew the partition by 10 sites and 12 rows to
248.832 x 238.680 (core 246.672 x 236.520) and the top to match. It placed at 71% (-16.4 ps, -33.2 ps
after the tree), and global routing stopped with congestion at the same corner::

   [INFO GRT-1286] Routing has little room in the area from (167.6, 0.0) to (248.8, 63.8) um: 2735 nets must cross its edge, and at these settings the router counts 3063 tracks across it.
   [ERROR GRT-0116] Global routing finished with congestion.

So more room alone does not clear the east end of the bank row, where capture, the bank write queues
and the spine pins meet; the outline of resize-1 was not kept. The flow of this commit is that of
pitch-3. Closing the partition needs room for the fourth change's
cells (a larger outline, or less area in capture and the record queue); neither is done, and both
levels' slack rows stand in ``signoff/pending``.

Sign-off of the top on head-13
------------------------------

A run of the rule, clock and constraint checks alone (run drc-1, ``--only
drc,clocks,sdc,constrained,exceptions`` at 8 jobs, from ``d838a17`` on head-13's build) passed the
clock (16 items), constraint (23), constrained-path (19) and exception (3) checks. The rule check ran
the deck on 548 of the die's 2,736 windows in 3,733 s and found only the markers of the two
``tool:`` rows, with the counts of signoff-5::

   fail rule/M4.S.2: 26 of 'Min. horizontal spacing between M4 : 40nm'
   fail rule/M4.W.3: 1781 of 'M4 vertical width may not be an even integer multiple of its minimum width'

A whole run at 2 jobs had drawn 153 of the 548 windows in 2 h 17 min before it was stopped for the
run at 8 jobs, so the rule check alone takes about 8 hours at 2 jobs. A whole run of the top at 2 jobs
started this session was ended by the kernel when memory ran out beside a flat timing run and a top
layout run, after its equivalence check. No whole run of either level judged the fourth change.
