Partition clocks on the spine's mean
=====================================

Run ci-1 missed setup at the top by 16.3 ps, on the PHY inputs of all four partition copies. The
input arrives 240 ps after the spine's mean clock arrival, and the partition's own budget of 280 ps
counts from the mean of its registers. The top's clock tree balanced each copy by the latest
register of its timing view, so the copies' registers stood about 20 ps before the spine's mean, and
the PHY inputs paid for it. The same run showed setup repair and port buffering taking ``HB`` delay
cells as buffers: one path from ``u_link0`` into the spine's crossbar carried an ``HB1xp67`` of
101 ps.

Three changes followed, each tried on a trial build before it was committed:

- The partition's views now carry its registers' mean latency behind the clock pin, one file a
  corner. The clock tree and global route stages of the top delay each copy's clock pin by buffers
  until that mean lies within 8 ps of the spine's.
- The global route's estimate reads the spine's deep tree (about 560 ps) 46 ps longer than the
  extracted wires do, and the copies' short branches 20 ps longer, so after routing the copies were
  up to 27 ps late again. A new ECO stage on the routed database takes delay buffers out, nearest the
  pin first, routes the changed clock nets again and then repairs what is left.
- Only hold repair may use the delay cells. Both levels keep 15 ps of setup margin in the flow,
  since sign-off holds ``scan_en`` at 0 and reads some partition paths 17 ps slower than the flow,
  which leaves it free.

In the functional mode the scan ports had been timed at a 300 ps budget of the project's own, which
no locked limit asks for, and flat timing of ci-1 read misses of up to 699 ps on them. ``scan_en``
is low in that mode, so only their hold is timed now; the equivalence check with ``scan_en`` at 0
proves that no register keeps what a scan input carries.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Routed WNS (ps)
     - Hold WNS (ps)
     - Copies from the spine's mean (ps)
   * - ci-1
     - top
     - -16.3
     - +12.7
     - about -20, by the tree's balance
   * - trial, alignment at the clock tree alone
     - top
     - +1.8
     - +10.0
     - aligned at placement, not measured after routing
   * - trial, alignment at the clock tree and global route
     - top
     - -17.3
     - +5.9
     - aligned at the global route, not measured after routing
   * - trial, 15 ps margin, before the ECO stage
     - partition
     - +15.4
     - +12.4
     - not applicable
   * - trial, 15 ps margin, before the ECO stage
     - top
     - -0.8
     - +5.1
     - +27, +27, +13, +13
   * - signoff-1
     - top
     - +0.1
     - +12.5
     - +10.3, +9.7, -3.2, -3.0

The partition of signoff-1 is the trial's, bit for bit in netlist and DEF. A further trial with the
top's hold margin at 4 ps instead of 10 ended at -7.5 ps after the ECO and was dropped.

Flat timing of signoff-1 reads the functional setup 9.2 ps short on ``drain_ready`` into the drain
register and 4.9 to 7.3 ps short on the partitions' PHY inputs. Flat timing counts the budgets from
the mean of all 145,510 registers, which the late copies pull some picoseconds after the spine's
own mean, and inside each copy the PHY inputs carry up to 180 ps of hold delay cells, since the
partition's tree spreads its registers over about 90 ps. These misses are listed as open.
