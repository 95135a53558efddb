Front-end clocks and the drain registers
========================================

These runs follow the one RTL change after the freeze, which answers the idle power ratio, and then
the top's drain port, which flat timing missed on the new layout. Each layout was built at 8 threads
from the commits in the table of ``runs``.

Idle power
----------

Runs signoff-1 and head-2 read the idle standard-cell power at 16.1% and 16.9% of full load, against
the specification's 15%. In the partition 3,844 flip-flops of the front end, among them the input
register, the deskew headers and the lane history, were clocked on every cycle of the idle blocks,
although a beat comes only every other cycle. Commits ``5db6698`` and ``1c7652f`` put those registers
on clocks whose gates open only in the cycles that can move them (see *SUVA-TDF units*, section
Front-end clocks). The change relies on beats at least two cycles apart, which the specification now
states for ``phy_rx_valid``.

.. list-table::
   :header-rows: 1

   * - Run
     - Idle (mW)
     - Full load (mW)
     - Ratio
     - Partition
     - Spine
   * - head-2 (``497e085``)
     - 110.7
     - 655.6
     - 16.9%
     - 17.5%
     - 12.2%
   * - head-3 (``c48de97``)
     - 75.8
     - 617.8
     - 12.3%
     - 12.2%
     - 12.8%

Power is at the typical corner on the routed netlists with extracted wires, with activity from the
idle and workload runs, and without the SRAMs. Synthesis gives the partition 146,202 cells (31,223
registers), 1,702 more than before.

The layout of head-3
--------------------

The partition routes to setup +13.5 ps and hold +10.1 ps with no router violation, and the top to
+2.7 ps and +6.5 ps. Flat timing, however, missed functional setup by 10.99 ps on 199 endpoints, all
``drain_ready`` into the drain data registers, and output hold by 0.61 ps on one drain output at the
fast corner.

The top's own timing counts its port budgets from a register of the spine, at the spine's mean clock
arrival, since the partitions are blocks there. Flat timing counts from the mean over every register,
and four copies of 31,240 registers outnumber the spine's 19,554. A reading of the flat clock tree at
the slow corner shows why the two differ.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Mean arrival (ps)
   * - spine
     - 19,554
     - 556.1
   * - drain data
     - 1,024
     - 553.5
   * - ``u_link0``
     - 31,240
     - 563.2
   * - ``u_link1``
     - 31,240
     - 569.3
   * - ``u_link2``
     - 31,240
     - 575.1
   * - ``u_link3``
     - 31,240
     - 574.4

The ECO stage leaves the copies 2.6 to 14.6 ps after the spine's mean in the flow's own reading, and
flat timing reads them about 4.5 ps later still. The cause of that difference has not been found. The ECO stage stops taking delay buffers out
once the next one would leave a copy more than 8 ps early. Aligning the copies closer was not tried,
since it would move flat timing's reference earlier and take the same amount from the PHY inputs,
which flat timing meets by only 0.5 ps.

The drain registers' clock (head-4)
-----------------------------------

``drain_ready`` reaches the enables of all 1,024 drain data registers in the cycle it arrives, through
about 200 ps of buffering at the slow corner, while the registers' outputs to the drain port had time
to spare. From ``8789e2a`` the clock tree gives the drain data registers a ``BUFx8`` of their own after
each of their leaf nets (27 buffers), which clocks them about 30 ps later at the slow corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Top setup, flow
     - Top hold, flow
     - Flat setup, functional, slow
     - Flat hold, fast
   * - head-3
     - +2.7
     - +6.5
     - -10.99 (199 endpoints)
     - -0.61 (1)
   * - head-4
     - +7.1
     - +6.1
     - -8.04 (117 endpoints)
     - -1.33 (1)

Most of the gain went back into the path itself. Hold repair put a buffer on ``drain_ready`` ahead of
its fanout (17 ps at the slow corner), and the repaired fanout came out one level deeper. One drain
output, ``drain_data[795]``, now misses flat setup by 2.54 ps, and ``drain_bytes[1]`` misses flat hold
by 1.33 ps at the fast corner, where the reference register in a partition copy is timed 71 ps after
the drain register. Both are on the open list. The idle ratio of head-4 is given in the table of
``runs``.
