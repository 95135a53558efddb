Bump pads, SRAM pin markers and the level runs
===============================================

These runs mend the top's rule check of signoff-5, trace the markers that it left inside the
partition copies, and repeat both whole sign-off runs so that the top's level check can tie the
partition's run to the GDS it places. Each layout was built at 8 threads from the commits in the table
of ``runs``.

Bump pads (head-7)
------------------

The 16 um bump pads that the top's power grid draws on its M9 straps were solid squares, and M9 may be
at most 2 um wide (``M9.W.5``, 122 markers in signoff-5). From ``69133f8`` a pad is its 1.6 um strap
and three 1.4 um bars on either side, joined by a 1.4 um bar along its top and bottom edges. A first
try with 0.8 um slots left 1,380 router violations on M9: the technology's spacing table asks 1 um
between M9 wider than 1 um over a run of 1.8 um or more, so the slots are 1 um. The feed points of the
drop analysis stand where they stood, three on the strap under each pad, and the generated source list
is unchanged.

In head-7 no merged M9 shape is wider than 2 um and no gap between M9 shapes is under 1 um (a short
KLayout probe of the merged GDS, not committed; signoff-5's GDS gives 230 shapes over 2 um by the same
probe). The partition is byte for byte that of head-5 and head-6. The top's placement is too, through
global routing, and its detailed routing differs.

.. list-table::
   :header-rows: 1

   * - Run
     - Top setup, flow
     - Top hold, flow
     - Router violations
     - Flat setup, functional, slow
   * - head-6
     - +2.8
     - +5.4
     - 0
     - -9.53 (73 endpoints)
   * - head-7
     - +3.9
     - +12.5
     - 0
     - -8.71 (170 endpoints)

Flat timing of head-7 misses functional setup at the slow corner on ``drain_ready`` into 154 drain
registers (-8.71 ps) and, new in this run, on the PHY inputs of three copies (-1.22, -6.39 and
-7.55 ps). Every other mode and corner passes. Flat timing counts the ports from the mean arrival of
all registers, the partitions' as well, and that mean lies 12.6 ps after the one the top's own timing
counts from: ``phy3_rx_data[380]`` reads +5.2 ps in the top's timing and -7.55 ps flat, with the
launch 611.34 ps against 598.7 ps and the rest of the path the same to 0.4 ps.

Run phy-margin-1 (not committed) timed the PHY inputs' setup in the flow with 15 ps less budget,
since the top's timing read 27 ps of hold slack on the same paths, in a hold buffer and a delay cell
that hold repair had put there. The whole top was rebuilt from its floorplan, and its clock tree came
out different: the top's flow read -2.3 ps on ``drain_ready`` (no margin there), and flat timing
-19.53 ps over 322 endpoints, with the PHY inputs at -1.91 and -1.59 ps. The margin was taken back,
and head-7 is the layout that the whole runs judged.

SRAM pin markers
----------------

The other two rules of signoff-5's top rule check lie inside the partition copies:

- ``M4.W.3`` (1,781 markers): each is the M4 enclosure of a supply via that joins a deskew register
  file's M4 supply pin to its M5 strap. The via's M4 is 312 by 96 nm, which is exactly the pin's own
  height, and 96 nm is an even multiple of M4's minimum width.
- ``M4.S.2`` (26 markers): each is the 24 nm gap that the abstract of ``fakeram_256x128`` itself
  leaves between a signal pin on its west edge and its own M4 supply rail. The router's wire ends on
  the pin and the grid's via lands on the rail.

The partition's own run reads each SRAM as its LEF pins and sets aside markers on those pins as the
abstract's own. The top's run reads the partition's GDS, in which the SRAMs are empty cells, so the
same shapes read as lone metal there. This is a gap in the sign-off command rather than in the
layout, and both rules are open as ``tool:`` rows. ``make check-nested-pins`` stands in: it takes each
marker of the two rules from the top's run, places it in its partition copy and its SRAM, and passes
only if both ends of the marker lie on an SRAM pin of the marker's layer. On signoff-5's markers it
placed all 1,807 on pins; ``make check-nested-pins-negative`` shows it failing on a marker placed in
the spine.

Whole runs (signoff-6)
----------------------

The partition's whole run was made from a checkout of ``e3b843b`` whose ``build`` link pointed at a
copy of head-6's build, whose partition is byte for byte that of head-7, with four jobs
(``signoff run signoff/suva_link.toml -j 4 --out build/signoff/suva_link --record``). It ended
**SIGNOFF PASS** after 150 minutes, with every figure as in signoff-5, and its report now lists
``build/suva_link/final.def``, ``final.gds`` and ``synth.v`` among its inputs.

The top's whole run on head-7 was made from a checkout of ``64826ec``, whose build link pointed at
head-7's build with the partition's report of signoff-6 beside it, with six jobs. A first attempt
ended after 2,029 s, when the machine's disk filled up while a build folder was copied beside it. It had
passed 21 checks by then and failed one, the static drop. The second attempt (signoff-6) ran with
no other large job beside it.

The second attempt (``signoff run signoff/suva_tdf.toml -j 6 --record``) ended **SIGNOFF FAIL** after
103 minutes: 28 checks passed, among them the level check, which found the partition's run of
signoff-6 on the GDS it places, and the static drop failed. The rule check was left with the two
``tool:`` rows of the open list, with the same 1,781 and 26 markers as in signoff-5, all of which
``make check-nested-pins`` places on SRAM pins, and no ``M9.W.5`` marker. The figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Top, signoff-6
   * - setup, slow corner
     - +3.0 ps, ``drain_ready`` into the drain unit's ring count
   * - hold, fast corner
     - +11.4 ps, into a drain data register
   * - clock slew, port skew
     - 40.2 ps (at most 60); 31.0 ps (at most 32)
   * - static drop
     - **13.39% VDD, 9.94% VSS** (at most 2.4%), with the partitions' power counted
   * - power, typical corner, workload
     - 946.4 mW, of which 917.7 mW in the four partitions by their own run
   * - coverage
     - lines 99.45%, branches 98.29%
   * - mutants
     - 28 of 30 (93%), 15 of 20 in control (75%), with the checks of *Mutant survivors of signoff-5*
   * - DRC
     - open: 1,781 ``M4.W.3`` and 26 ``M4.S.2`` markers on SRAM pins on 548 of 2,736 windows; 513,186
       markers in 17 rules that the stock cells break too are not judged
   * - levels
     - pass; 642,115 cells over both levels
   * - size, structure, design, equivalence, testbench, crossings, placement, grid, macros, gate
       simulation, RTL, parasitics, electrical, corners, LVS, routing, clocks, constraints,
       exceptions, constrained paths, goals
     - pass

Excerpt of the second attempt's output:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1197 s
   FAIL  ir           0 of 2 items passed, 1882 s
           fail drop/VDD: 13.392 % (at most 2.4), 93.7 mV at u_link3 (439.992, 114.168)
           fail drop/VSS: 9.9353 % (at most 2.4), 69.5 mV at u_link0 (126.576, 357.69)
   PASS  routing      6 of 6 items passed, 5754 s
   OPEN  drc          3 of 5 items passed, 6170 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL suva_tdf (not signed off): 28 passed; failed: ir; open: drc; not applicable: frozen, antenna, faults, record

Static drop at the top
----------------------

signoff-6 is the first top run that found a passing run of the partition tied to the GDS it places,
and with it the partitions' power: each copy counts with the 229.4 mW of its own run, 946 mW in all
(3.5 W/mm2), where signoff-5 counted the spine's 28.6 mW alone and read 0.92% and 1.35%. The drop
lies over the partitions. The spine's cells drop at most 7 mV, the top's cells in the channels and
PHY strips up to 52 mV, and the partitions' supply pins 84 to 94 mV (the analysis takes each copy as
one load). Each partition draws about 0.33 A through M7 straps 0.544 um wide every 10.8 um, an M8
mesh 1.6 um wide every 25 um, and M9 straps 1.6 um wide under bump columns 50 um apart for each net.

The top's M8 and M9 carry no signals, so both can be meshed at a pitch of a few um within the 2 um
width limit, and the bumps placed closer. A trial with M8 and M9 straps every 10 um (not committed)
routed clean with the top's setup at +3.4 ps and hold at +7.0 ps, but its drop was not measured: the
copy of the partition's report beside it filled the machine's disk and ended the first top run. That
change, and a denser M7 over the partitions, is the next layout work.
