Partition grid and the top's PHY inputs
=======================================

These runs answer the static drop that the whole sign-off run signoff-1 read in the partition, and the
top's setup on the partitions' PHY inputs. Their layouts were built from the flow of the commits in the
table of ``runs``, each at 8 threads.

Partition grid
--------------

In signoff-1 the partition dropped 2.92% on VDD and 1.93% on VSS at the deskew register files, and up
to 1.5% at cells in the pin channels between them, against the partition's 0.6%. Its M6 pins are the
sources of the analysis, so the drop lies between a cell and the nearest M5 strap. Each trial below
was judged by the layout tool's own static analysis of the routed partition, with the SRAMs' locked
power and the cells at the tool's default activity, which puts the cells about 1.5 times over the
sign-off power run. The analysis read 11.1 mV at worst on the layout of signoff-1, close to sign-off's
10.7 mV at the same channel cells, but only 8.7 mV at the register files, where sign-off read 20.5.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Worst VDD (mV)
     - Worst VSS (mV)
     - Register files, VDD and VSS (mV)
   * - signoff-1
     - M5 every 5.4
     - 11.1
     - 7.7
     - 8.7, 7.7
   * - grid-1
     - dense straps over the register files, M5 every 5.4
     - 9.8
     - 7.0
     - 0.85, 0.70
   * - grid-2
     - as grid-1, M5 every 2.7
     - 7.8
     - 3.1
     - 0.85, 0.93
   * - grid-3
     - as grid-1, M5 every 1.62
     - 2.2
     - 3.3
     - 0.85, 0.93
   * - grid-4
     - as grid-1, M5 every 1.35
     - 2.0
     - 3.0
     - 0.85, 0.70

The straps over the register files are 0.312 wide, one of each net every 1.08. In trials of the grid
alone, before placement, narrower or sparser ones left 1.1 to 5.1 mV at the register files. Denser M5 in
the channels mattered because a cell's current runs along the 0.018 um M1 and M2 rails to the nearest
strap, and grid-2 still left 7.8 mV at the SRAM clock buffers at the end of a channel's rows, 1.6 um
from the nearest VDD strap. grid-3 left six cut-spacing violations in the router's count and 6.9 ps of
hold, so grid-4 (``c571159``) was kept. Its partition routes to setup +12.6 ps and hold +11.9 ps with no
violation, and every later build of this record has the same partition, byte for byte.

The top's PHY inputs
--------------------

The ECO stage moves the partitions' clocks back to the spine's mean after extraction, and that left
the top's worst setup on the PHY inputs (-15.4 ps before repair, +0.2 ps after). The PHY edge leaves
the top 40 ps of its 240 ps input budget for the port buffer, and the RVT buffers that repair had put
there took 41 to 46 ps at the slow corner.

- eco-1 (``79f49f2``): the ECO stage gives each buffer between a PHY input and its partition its SLVT
  twin. The top ends at +2.7 ps. Flat timing misses functional setup by 8.36 ps on 202 PHY inputs of
  the two copies that lie on the spine's mean, and meets hold by 7.05 ps.
- eco-2 (``81a5e58``): the copies aimed 8 ps after the spine's mean. The top's own timing reaches
  +8.1 ps, since its budgets count from the spine's registers alone, but flat timing, whose mean
  counts the partitions' registers too, misses by 12.92 ps on 547 inputs and misses hold on two drain
  outputs by 0.33 ps. The aim was taken back.
- signoff-3 (``1947b95``): the copies on the spine's mean again, and the ECO stage takes out each
  hold buffer on a PHY input that the input does not need (1,233). Hold repair after the tree and the
  global route had put them there while the copies' clocks stood later than the ECO stage leaves them,
  and after the realignment those inputs kept 23 to 49 ps of hold. The top ends at setup +4.9 ps and
  hold +12.3 ps with no router violation. Flat timing misses functional setup by 6.84 ps on 50 PHY
  inputs of ``u_link2`` and ``u_link3`` and meets hold by 7.05 ps in both modes.

The worst remaining top path is a PHY input through its SLVT port buffer (25 ps) straight into the
partition. Why flat timing reads those inputs about 12 ps worse than the top's timing against the
partition's views has not been found.

Whole sign-off of the partition
-------------------------------

The whole sign-off run of the partition on the layout of ``1947b95`` (signoff-3, ``-j 4``) took 146
minutes, with the project's power runs and layout builds on the machine beside it. Its verdict was
FAIL: 22 checks passed, one missed, and four could not be judged.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, equiv, rtl, crossings, bench, gatesim, placement, macros, grid,
       electrical, parasitics, corners, lvs, routing
     - pass
   * - coverage
     - pass; 99.9% of lines and 99.3% of branches
   * - mutants
     - pass; 90% of the draw and 90% of the control draw caught
   * - power
     - pass; 238.0 mW at the typical corner, 181.9 mW of it in the SRAMs
   * - ir
     - pass; 0.50% (3.5 mV) against 0.6%, where signoff-1 read 2.92%
   * - drc
     - pass; no violation
   * - slack
     - **miss**: setup -2.6 ps at the slow corner on ``bank_wr_data[87]`` to
       ``u_bank.write_data[87]``, five endpoints; hold +11.7 ps
   * - clocks, sdc, exceptions, constrained
     - **not judged**: the timing audit that they read had not finished after 60 minutes

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 3628 s
           fail setup/func/SS: -0.002588 ns (at least 0), bank_wr_data[87] to u_bank.write_data[87]$_DFF_P_/D; 5 of 64177 endpoints miss, by 0.008407 ns in all
   ERROR clocks       0 of 1 items passed, 7416 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
   PASS  ir           2 of 2 items passed, 7509 s
   SIGNOFF FAIL suva_link (not signed off): 22 passed; failed: slack, clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The flow had read +12.6 ps on the same paths. It fixed the reference pin of the port delays, at the
registers' mean clock arrival, when it read the constraints, before any wire was loaded, and that pin
stood 17.4 ps before the mean arrival that sign-off finds on the extracted tree. The bank write-data
inputs also carry three hold delay cells each (250 ps at the slow corner) behind a delay-cell port
buffer, since hold repair saw the same early reference. From ``497e085`` on, the global route, the
detailed route, the ECO stage and the finish read the constraints again once the wires are loaded.
In that build (head-2) the partition's detailed route reads +1.8 ps, the ECO stage repairs it to
+5.3 ps, and the top ends at +0.5 ps on ``drain_ready`` into the drain registers. Sign-off has not
judged head-2.

The timing audit reads every path's facts from the routed partition, one mode and corner at a time,
and on this machine it ran for over an hour beside other work. Every tool now gets eight times its
time-out (``patience = 8``). The open list names the four checks until a run judges them.

Sign-off of the top
-------------------

The top's run on the same layout (``-j 3``) left out the rule check, which takes hours at this size,
the mutant check, whose proofs hold about 12 GB each, and the clock and three constraint checks,
whose timing audit had run past its time-out in the partition. A first attempt, with CI's mutant
proofs beside it, was stopped by the kernel for memory. The second passed 23 checks in 43 minutes, and
left the level check open, since the partition's own run ended FAIL.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, rebuilt, size, design, structure, equiv, rtl, crossings, bench, gatesim, placement,
       macros, grid, electrical, parasitics, corners, lvs, power, routing, goals
     - pass
   * - coverage
     - pass; 99.4% of lines and 98.3% of branches
   * - slack
     - pass; setup +2.4 ps at the slow corner, hold +11.9 ps at the fast corner
   * - ir
     - pass; 1.41% (9.9 mV, on VSS) against 2.4%
   * - levels
     - open: the partition's own run of this GDS did not pass
   * - drc, mutants, clocks, sdc, exceptions, constrained
     - not run

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1871 s
   PASS  ir           2 of 2 items passed, 2042 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF PARTIAL suva_tdf (not signed off): 23 passed; open: levels; not applicable: record; not run: mutants, frozen, antenna, drc, clocks, sdc, constrained, exceptions, faults

The flow had read the top at +4.9 ps. ``runs/signoff.csv`` holds both runs' main figures.
