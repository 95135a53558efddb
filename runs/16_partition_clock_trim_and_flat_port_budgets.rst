Partition clock trim and the ECO's port budgets
===============================================

These runs take up the last miss of flat timing on head-11: functional setup at the slow corner,
-6.03 ps over 78 port endpoints of the top (four drain outputs, 64 paths from ``drain_ready`` into the
drain registers and ten PHY inputs of ``u_link0`` and ``u_link2``), where the top's own timing met
every one of them. Every layout was built at 6 threads. Only the top's stages changed, and the
partition is head-10's throughout.

Two causes
----------

Flat timing counts the top's port budgets from the mean clock arrival over the registers of both
levels, and the copies' registers outnumber the spine's about six to one. In head-11 the ECO stage
left the copies 4.9, 16.5, 3.2 and 6.0 ps after the spine's mean arrival. ``u_link1`` stayed 16.5 ps
late because its last delay buffer (21 ps) would have put it 8.9 ps early, outside the 8 ps
tolerance, so the mean that flat timing counts from lay about 7 ps after the spine's.

The reference register differs as well. The top's own timing takes one in the drain ring, which shares
most of its clock tree with the drain registers, and flat timing one in a partition copy, which shares
only the trunk. For the drain output ``drain_data[671]`` in run eco-2 the top's timing credited 51.4 ps
of clock reconvergence pessimism and flat timing 17.7 ps::

   top alone    u_buffer.u_drain.g_ring[3].entry[155]$_DFF_P_/CLK     pessimism 51.37   slack +22.12
   flat         u_link0/u_capture.staging_entry[13][223]$_DFFE_PP_/CLK pessimism 17.68   slack -10.00

Changes
-------

- ``2f3b69a``: the ECO stage takes a delay buffer out of a copy's clock whenever that brings the copy
  nearer to the spine's mean, and then trims each copy by giving its delay buffers, from the pin
  outward, their faster or slower twins until it lies within 2 ps. A twin has the same footprint, so no
  wire changes. The stage then repairs the drain outputs against a budget 40 ps tighter and the PHY
  inputs against one 10 ps tighter, and times and reports with the constraints' own budgets.
  ``drain_ready`` is not tightened.
- ``5b4c7ef``: the open list loses the flat timing row.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - ECO change
     - Top flow setup / hold
     - Flat setup, functional, slow
     - Flat hold, functional, fast
   * - head-11 (``f1a34c5``)
     - none
     - +9.4 / +6.3
     - -6.03 (78)
     - +4.56
   * - eco-1
     - drain outputs, ``drain_ready`` and PHY inputs tightened by 15, 15 and 10 ps
     - +10.0 / +7.8
     - not run
     - not run
   * - eco-2
     - clock trim; drain outputs and PHY inputs tightened by 15 and 10 ps
     - +9.4 / +12.2
     - -10.00 (7 drain outputs)
     - +6.29
   * - head-12 (``2f3b69a``)
     - clock trim; drain outputs and PHY inputs tightened by 40 and 10 ps
     - +9.2 / +10.0
     - +2.19
     - +6.29

In eco-1 the repair found nothing to gain on the paths from ``drain_ready`` into the drain data
registers, ended 0.02 ps worse than it began, and was taken back whole. In eco-2 the trim put the copies
1.6, 2.1, -0.1 and 0.1 ps from the spine's mean (``u_link1`` with all five delay buffers swapped), and
the mean over both levels fell from 602.45 to 596.13 ps. That took ``drain_ready`` to +2.65 ps and
every PHY input above +3.7 ps in flat timing, and left the drain outputs 6 ps worse, since their
reference register now came earlier. In head-12 the tightened repair resized 183 cells, most of them the
inverters and port buffers of the drain outputs, and padded hold as before (323 hold buffers). The
top's flow reads +9.2 ps of setup and +10.0 ps of hold, with 0 router violations.

Flat timing of head-12
----------------------

Flat timing passes in every mode and at every corner, for the first time since the top was routed.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - functional, slow
     - +2.19 (``drain_ready`` into ``drain_data[370]``)
     - +25.40
   * - functional, fast
     - +82.18
     - +6.29 (``drain_data[782]``)
   * - shift, slow
     - +311.64
     - +20.22
   * - shift, fast
     - +486.04
     - +6.29

At the slow corner the drain outputs read +13.94 ps and the PHY inputs +3.81 ps at worst (``u_link0``).
The margin on ``drain_ready`` is the thinnest, and the repair cannot widen it. The partition's own
ports pass in all four copies.

head-12 is head-11 up to the ECO stage: the placed netlist and the routed DEF are the same bytes in
both builds, since the flow repeats exactly at a fixed thread count and only the ECO stage changed.
The changed procedures act only at the top, and a partition built from an empty folder at ``c700436``
at 6 threads (run rebuild-link) gave head-10's final DEF and netlist byte for byte.

The project's checks on head-12: floorplan, slack (setup +9.2 ps, hold +10.0 ps, 0 router
violations), routed nets (0 unrouted nets, 0 unconnected supply pins) and the top's equivalence pass.
The idle over full-load standard-cell power reads 12.2% (76.1 of 625.9 mW at the typical corner;
partition 12.2%, spine 11.8%). The top's SLVT share is 14.5% of 92,312 cells, without fill, tap and
decap cells. Scan shift and the four-state simulation were not run again, since the placed netlist
and the RTL are those of head-11, on which they pass.

Whole run signoff-9
-------------------

The top's run signoff-9 was made from ``5b4c7ef`` on head-12, through the build link, at 6 jobs,
with the partition's report of signoff-8, and took 5,219 s. It ended **SIGNOFF OPEN**: 29 checks
passed, and only the rule check is open, on its two ``tool:`` rows (``M4.W.3``, 1,781 markers, and
``M4.S.2``, 26, as in signoff-5 to signoff-8). ``make check-nested-pins`` places all 1,807 markers on
SRAM pins inside the partition copies.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-8 (head-11)
     - signoff-9 (head-12)
   * - setup, worst corner
     - +4.2 ps
     - +3.8 ps (``drain_ready`` into the slot pointer's copy ``slot_read_copy[0]``)
   * - hold, worst corner
     - +8.7 ps
     - +9.7 ps
   * - port-register skew, core_clk
     - 7.9 ps over 7 registers
     - 8.3 ps over 7 registers, at the fast corner
   * - static drop, VDD and VSS
     - 0.97% (6.76 mV) and 1.20% (8.37 mV)
     - 0.97% (6.76 mV) and 1.19% (8.30 mV)
   * - power
     - 947.1 mW
     - 947.1 mW
   * - mutants caught
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20, the same survivors
   * - coverage, lines and branches
     - 99.4%, 98.3%
     - 99.4%, 98.3%

The testbench of ``5b4c7ef`` still has the one-row and realignment checks as an extra bench; they
moved into the testbench's own runs afterwards (*One-row and realignment checks inside the testbench's
runs*). On that testbench the top has had the ``bench``, ``mutants`` and ``coverage`` checks (run
fold-tdf) and, on head-12, the ``bench`` and ``gatesim`` checks (run gatesim-tdf, from ``23a4a6d``,
``--only bench,gatesim``): 15 of 15 and 22 of 22 items passed.

The top's run, its checks and verdict as printed (notes and marker places left out)::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 47 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  bench        15 of 15 items passed, 186 s
   PASS  crossings    7 of 7 items passed, 225 s
   PASS  placement    4 of 4 items passed, 429 s
   PASS  coverage     3 of 3 items passed, 467 s
   PASS  rtl          6 of 6 items passed, 949 s
   PASS  gatesim      22 of 22 items passed, 991 s
   PASS  grid         7 of 7 items passed, 993 s
   PASS  parasitics   3 of 3 items passed, 1137 s
   PASS  electrical   13 of 13 items passed, 1138 s
   PASS  slack        39 of 39 items passed, 1145 s
   PASS  corners      11 of 11 items passed, 1147 s
   PASS  macros       7 of 7 items passed, 1152 s
   PASS  power        4 of 4 items passed, 1232 s
   PASS  lvs          7 of 7 items passed, 1410 s
   PASS  ir           2 of 2 items passed, 1670 s
   PASS  mutants      2 of 2 items passed, 2050 s
   PASS  exceptions   3 of 3 items passed, 4606 s
   PASS  constrained  19 of 19 items passed, 4606 s
   PASS  clocks       16 of 16 items passed, 4606 s
   PASS  sdc          23 of 23 items passed, 4609 s
   PASS  routing      6 of 6 items passed, 4809 s
   OPEN  drc          3 of 5 items passed, 5219 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN suva_tdf (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, faults, record

The partition's run signoff-9 was made from ``23a4a6d``, which holds the testbench with the one-row
and realignment checks in its own runs, on head-10's partition, through the build link, at 6 jobs,
after the top's run, and took 7,135 s. It ended **SIGNOFF PASS**: 27 checks passed, and frozen,
antenna, rebuilt, levels, goals, faults and record had nothing to judge. Its figures are those of
signoff-8: setup +5.2 ps, hold +10.2 ps, static drop 0.38% (2.67 mV) on VDD and 0.46% (3.19 mV) on
VSS, 229.9 mW, mutants 27 of 30 and 18 of 20 with the survivors of signoff-8, and coverage 99.9% of
lines (1,822 of 1,824) and 99.3% of branches (559 of 563). A memory guard paused the run twice for
under a minute while another job was building.

The partition's run, its checks and verdict as printed (notes left out)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 37 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 94 s
   PASS  design       14 of 14 items passed, 113 s
   PASS  bench        14 of 14 items passed, 124 s
   PASS  placement    4 of 4 items passed, 137 s
   PASS  coverage     3 of 3 items passed, 178 s
   PASS  equiv        6 of 6 items passed, 250 s
   PASS  rtl          7 of 7 items passed, 1065 s
   PASS  gatesim      22 of 22 items passed, 1382 s
   PASS  grid         7 of 7 items passed, 1439 s
   PASS  drc          3 of 3 items passed, 2049 s
   PASS  power        3 of 3 items passed, 2062 s
   PASS  macros       15 of 15 items passed, 2160 s
   PASS  crossings    2 of 2 items passed, 2164 s
   PASS  lvs          7 of 7 items passed, 2222 s
   PASS  mutants      2 of 2 items passed, 2251 s
   PASS  ir           2 of 2 items passed, 2425 s
   PASS  parasitics   3 of 3 items passed, 2440 s
   PASS  electrical   13 of 13 items passed, 2440 s
   PASS  slack        36 of 36 items passed, 2444 s
   PASS  corners      11 of 11 items passed, 2444 s
   PASS  exceptions   3 of 3 items passed, 6288 s
   PASS  constrained  19 of 19 items passed, 6288 s
   PASS  clocks       10 of 10 items passed, 6289 s
   PASS  sdc          20 of 20 items passed, 6290 s
   PASS  routing      6 of 6 items passed, 7135 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS suva_link: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
