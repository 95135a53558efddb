First whole sign-off
====================

The first whole sign-off runs (signoff-1) were made on the layout of commit ``c5bfc64``, the
partition first, each with ``-j 3`` or ``-j 2``. The partition's netlist, DEF and GDS are the same,
byte for byte, in every later build of this session, so its results hold for them too.

Partition
---------

The run took 93 minutes to the static drop check, where the kernel stopped it for memory (22.6 GB
resident) while the top's run stood beside it. Every check that it reached passed on its measurements:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, grid, macros, placement, corners, electrical, parasitics
     - pass
   * - equiv, rtl
     - pass; rtl rests on 20,000 random cycles for 46 of 96,605 compare points
   * - crossings
     - pass
   * - bench, gatesim, coverage
     - pass; coverage 99.9% of lines and 99.3% of branches
   * - slack
     - pass; setup +16.4 ps at the slow corner, hold +12.2 ps at the fast corner
   * - power, lvs
     - pass; ASAP7 has no LVS deck, so metal and vias were traced to the cells' pins
   * - ir
     - **miss**: 2.92% on VDD and 1.93% on VSS, against 0.6%

Five checks failed only on rows of the open list that had been written before any whole run
(antenna, lvs, parasitics, slack, power), so the run's verdict would have been FAIL. Those rows are
gone. The static drop peaks at the eight deskew register files (``u_front.u_deskew.g_lane[*].u_fifo``,
20.5 mV at lane 0), each of which draws its 4 mW through one M5 strap of each net across its 8.36 um.
The checks after the static drop (routing, clocks, constraints, DRC, mutants and goals) did not run
in that run.

A second whole run of the partition (signoff-2, ``-j 3``, alone) on the same layout passed lock,
size, design, structure, placement, equiv, lvs, grid, bench, crossings, rtl, coverage, power,
electrical, parasitics, slack (all 36 items), corners, gatesim, macros and routing, and left the
static drop open with the same figures. It held up to 28 GB of the machine with nothing beside it.
Its clock, constraint, DRC and mutant checks were still running when these records were written.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 5428 s
           fail drop/VDD: 2.9231 % (at most 0.6), 20.5 mV at u_front.u_deskew.g_lane[0].u_fifo.u_macro (17.302, 172.608)
           fail drop/VSS: 1.9311 % (at most 0.6), 13.5 mV at u_front.u_deskew.g_lane[3].u_fifo.u_macro (54.94, 172.608)

Top
---

The top's run was stopped after 57 minutes to give the partition's second run the memory. Before
that it showed four faults:

- structure: ``apb_paddr[1:0]``, which the design ignores as the interface states, were not listed
  as unread.
- crossings: the reset's assertion reaches the regions' synchronous resets through the
  synchronizer's clear, the functional scan data reach the partitions, and a shift-mode entry
  matched nothing. All three are now entries of their own. Chain 6 ended on
  ``u_csr.u_request_sync.first_stage``, whose input synthesis had buffered; the scan stitch and the
  floorplan check now trace through buffers, and chain 6 ends on the second stage.
- slack: setup -4.7 ps at the slow corner on ``drain_ready`` to ``u_buffer.u_drain.slot_valid[0]``,
  13 endpoints, where the flow had read +0.1 ps. The ECO stage now aims 5 ps past zero.
- power and ir could not run without the partition's report.

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 3412 s
           fail setup/func/SS: -0.0047 ns (at least 0), drain_ready to u_buffer.u_drain.slot_valid[0]$_DFFE_PP_/D; 13 of 44935 endpoints miss, by 0.01869 ns in all

Lock, size, design, placement, equiv, grid, macros, lvs, rtl, bench, coverage (99.4% of lines,
98.3% of branches), parasitics, electrical and corners passed. Clocks, constraints, gate simulation,
DRC, mutants, goals and levels did not run.

Own scripts
-----------

On the same layout, the slack, routed-net, scan shift, four-state and equivalence checks pass. The
floorplan check passed too, before it learned to trace buffers, and now fails the top's chain 6. Flat timing misses functional setup by 9.2 ps (``drain_ready``) and 7.3 ps (PHY inputs into
the partitions), and the idle power ratio is 16.1% against 15%. Both stand in the open list.
