First placement of both levels
==============================

The first placements at 640 ps (slow corner, scan flip-flops, clock gates, 5% derates, 20 ps
uncertainty, ideal clocks) missed the goal of -32 ps by far.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - WNS (ps)
     - TNS (ps)
   * - trial, early RTL
     - partition
     - -389.8
     - -1,945,285
   * - flow through placement
     - partition
     - -79.3
     - -936
   * - flow through placement
     - top
     - -168.0
     - -601,777

The failing paths fell into five groups, each fixed in the RTL:

- Capture read ``csr_flush_time`` and decided room from a 16-way source decode in one cycle (-390 ps).
  The input is now registered and room is computed a cycle ahead.
- The deskew unit decoded each lane's slip offset into a 120-load select in the cycle of use (-356
  ps). Offsets and delays now come as registered one-hot masks, and read addresses step or jump
  without subtractors.
- ``csr_retry_timeout`` reached the tracker's state through 11 gates over 125 um (-79 ps). The
  settings are registered where they enter the tracker.
- The spine's queue and drain logic was 19 to 25 gates deep behind ``request_queue`` and
  ``drain_ready`` (-168 to -177 ps). Register access, commit and drain issue are pipelined, and only
  the issue flags see ``drain_ready``.
- The register bus between the spine's north end and the partitions, about 200 um, had no register
  (-42 ps). One stage each way now sits beside each pair of partitions.

The figures after these fixes are in the table of runs.
