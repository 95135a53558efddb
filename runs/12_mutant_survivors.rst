Mutant survivors of signoff-5
=============================

The mutants checks of run signoff-5 left seven survivors in the partition's draw and eight in the top's.
Each one now has a check that fails on it or a reason why no check can. The new checks are in the skew
run and in a new run, ``room``. Each was seen to fail on its mutant in the sign-off check's own mutated
netlist, built with the changed testbench, and on a copy of the RTL with the change made by hand (for
top 0 in all four copies of the partition).

Checks that catch a survivor:

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivor
     - Behaviour it broke
     - New check
   * - partition 94
     - capture, ``avail`` of source 12 after its enable
     - the room of one source never used up or returned
     - ``room``: a frame one byte over the room left in a stopped two-row queue, for every source of
       every link, then a whole queue's length again after the drain, then sixteen 17-byte frames back
       to back (``OVERFLOW_DROPS`` of link 0 read 15, not 16)
   * - partition 101
     - deskew, ``scattered`` in the realign term
     - no realignment on a marker that arrives out of line
     - ``skew``, case ``realign_traffic``: lane 6 of link 2 moves onto lane 7's beat, and eight frames
       right behind the next marker must be accepted (``LINK_STATUS`` kept ``E`` and read not aligned)
   * - top 0
     - deskew of link 3, bit 4 of lane 2's delay
     - a lane's stored delay wrong, so its marker is due too early
     - ``skew``, case ``delay_bits``: every lane of every link at delays of 0, 31 and 32 beats, with
       traffic and no alignment error over two more marker periods (an unexpected retry request on
       link 3)

The delay case covers every bit of every lane's delay in each link, because the top's draw takes one
copy of the partition at a time.

Survivors that no check can catch:

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivor
     - Reason
   * - partition 1, 17
     - capture, ``head_take`` and one bit of ``record_take``
     - Both feed only ``overflow_event``, whose port ``suva_link`` leaves open, so they reach nothing
       but capture's clock-gate enable. A pulse more or less there keeps the clock on for a cycle in
       which no register changes. Observable only in power.
   * - top 24, 91, 94
     - the spine banks' wake, link 3's frame wake and link 0's capture busy term, each stuck on
     - A clock-gate enable held on runs a clock that changes no register. The specification states no
       rule on a gated clock that can be seen at the ports, and the testbench may not look inside the
       design. Observable only in power.
   * - partition 12
     - the write clock of lane 4's deskew SRAM inverted
     - The write then lands on the falling edge, half a cycle before the rising edge that would take
       it, with the same enable, address and data, which change only on rising edges. A read of that
       entry could see the difference only on the rising edge right after the write, which needs beats
       in consecutive cycles. The lane format forbids them (``phy_rx_valid`` is never high in two
       consecutive cycles).
   * - partition 109
     - capture, the enable's priority over a first-segment append on source 2's write position
     - The spine sends an enable only for a queue that is disabled and whose discard is done, and
       capture gives a frame room only while its source is enabled, so an enable never meets an append
       of the same source.
   * - top 109
     - capture of link 2, ``write_position`` kept through the core reset
     - Every source is disabled by the reset, and a source's write position is used only for a frame
       with room, for a close or for a discard, all after its enable, which sets it to 0.
   * - top 13, 103
     - watchers of link 2 lane 3 and link 3 lane 1, the marker match after a slip
     - The term is read only in the beat after a slip, when the lane has just become unlocked. Its
       marker and wake outputs are masked by the lock for at least 64 beats, and the idle key that it
       can hold back is written again in the next beat without a marker.
   * - top 104
     - capture of link 0, the staged word loaded in every cycle
     - The word then changes only while ``xbar_wr_valid`` is low, and the crossbar masks each
       partition's word with its valid flag before any bank sees it.
   * - partition 108
     - capture, ``event_room`` forced on in a cycle that sends an event
     - Not a fault that a check can see. The change lets a close go up to a few cycles sooner, only
       while the commit-event queue holds 31 or more of its 33 places and an event leaves in that
       cycle. Each such close follows an event sent, so the queue cannot overflow, and the
       specification leaves a close's cycle free after ``FLUSH_TIME`` or the flush write. It is not
       proved equivalent.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Commit
     - All modules
     - Control logic
     - Survivors
   * - partition
     - signoff-5
     - ``2873ede``
     - 27 of 30
     - 16 of 20
     - 7
   * - partition
     - mut_link
     - ``6d824d7``
     - 27 of 30
     - 18 of 20
     - 5
   * - top
     - signoff-5
     - ``2873ede``
     - 27 of 30
     - 15 of 20
     - 8
   * - top
     - mut_tdf
     - ``180c27f``
     - 28 of 30
     - 15 of 20
     - 7

Both later runs were ``signoff run --only bench,mutants`` with the same draw, and every run of the
bench passed in each. The testbench is the same at both commits. The top's check tried no survivor
for an equivalence proof, because the design is too large for it. Coverage, gate simulation and the
other checks were not run on this testbench.

Faults found on the way
-----------------------

Two checks written from the specification fail on the frozen RTL. They are the runs ``one_row`` and
``realign_first_beat``, which ``make open-runs`` runs and the open list carries. They stay out of the
sign-off runs, because the mutation check needs every one of those to pass.

- A queue of one row filled by two frames is never drained. ``spine_queues`` marks a range full only
  when the tail moves to another row or an empty row is filled by one commit, and the tail of a
  one-row ring stays on its row. The row never becomes ready, so its room never returns. The ``room``
  run uses two-row queues for this reason.
- When a lane moves one beat later, the link realigns on the next marker, but the lane's read then
  jumps over the block before its marker. The block behind the marker is descrambled from the block
  before that, so a frame that starts in the first beat behind the marker fails its CRC and, with a
  request already outstanding, waits for the retry timeout. Case ``realign_traffic`` leaves that beat
  idle for this reason.
