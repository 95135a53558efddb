First mutant runs
=================

The sign-off command's mutants check ran once the testbench passed (commit ``74485f7``). The top's draw
caught 24 of 30 mutants (26 needed) and 12 of 20 in control logic (14 needed). The partition's draw
caught 22 of 30, and its control draw passed.

The survivors that change an output got checks written from the specification, in the existing runs:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Behaviour it broke
     - New check
   * - capture, ``size[start_source]``
     - room judged against another source's queue size
     - queues of 24, 2 and 3 rows on three sources of one link, each ring wrapping at its own size
   * - capture, ``avail`` on enable
     - room never used up after an enable
     - a stopped two-row queue drops 2 of 5 frames
   * - bank mirror, retire count
     - two words of one partition retiring together counted as none
     - row reads of one sub-bank that stall a 2048-byte stream, shifted over eight rounds
   * - capture, rolled-back word
     - one bit forced on in the word restored by a rollback
     - a CRC-failed frame right behind a good one of the same source, at 32 lengths
   * - tracker, band of a cut frame
     - a frame cut within its first phase judged on a wrong number
     - a cut frame with ``E`` at ``0284h`` requests ``E`` without a gap
   * - tracker, request enable
     - requests made outside the frame-end decision suppressed
     - a failed header check requests ``E`` on links 1 to 3
   * - lock, window count
     - the count of invalid headers never restarting
     - one invalid header in each of 18 windows keeps the lock

With these checks the top's draw catches 28 of 30 and 15 of 20. Six survivors change no output: three
clock-gate wake enables, which change only power, two marker terms used only in the beat after a slip,
when the lane is unlocked, and a staged word's data while its valid flag is low.

While writing the lock check, a burst of invalid headers lost the lock after 12 invalid headers,
never more than 8 in a window. In ``link_lock`` the invalid-header flag was inverted inside a width
cast, so it was widened first and each good header added 14 to the 4-bit count. The flag is now
inverted as one bit, and the lock run checks that 15 invalid headers in a row keep the lock. The
check fails on the RTL before the fix.

The partition's draw then got checks of its own survivors: unmapped offsets in a link's register
window end with PSLVERR and read 0, frames to every disabled queue of a link are dropped, a flush that
finds no open bytes does nothing, and lone control blocks of an unknown type on an idle link count as
framing errors. It now catches 27 of 30 and 18 of 20 (commit ``d45688a``). Three survivors change no
output: two registers read only by capture's unconnected overflow pulse and a term of its clock-gate
enable, and a deskew SRAM clocked on the falling edge, which only moves each write half a cycle earlier
than any read of that entry.
