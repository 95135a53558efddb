Load slew and the whole runs of both levels
===========================================

These runs rebuild both levels on a new machine, mend a slew miss that a partial run of the top had
found, and put both levels through whole sign-off runs. Each layout was built at 8 threads from the
commits in the table of ``runs``.

The partial top run signoff-4
-----------------------------

A whole sign-off run of the top on the layout of head-4 (``8789e2a``, checks at ``34b8606``) ended when
its machine was shut down, after 3,178 s. Its report is lost with that machine, so the run is not in
``runs/signoff.csv``; what it printed before the end was:

- passed: lock, size, design, structure, placement, equivalence, grid, macros, RTL, testbench,
  coverage, LVS, parasitics, slack (39 of 39 items), corners, routing and gate simulation;
- failed: electrical, on ``slew/func/SS`` and ``slew/shift/SS``. Net ``_023202_``, driven by the
  ``INVx1`` ``_060875_`` over 115 um to two gates, read 325.3 ps of slew against the library's 320 ps;
- failed as errors: power and static drop, since the partition's whole run that they read had not
  been made on that machine;
- not reached: DRC, mutants, clocks, constraints, exceptions, constrained paths and levels.

The partition's whole run on the same layout had been ended by the machine's memory before, at 679 s,
while it ran beside the top's. The two runs are now made one after the other.

A trial in the same session (run slew-1, not committed) gave the top's repair at global route a slew
margin of 10%. The top's flow read setup -8.2 ps after the ECO stage and flat timing -21.6 ps, and the trial was
taken back without its paths being read further.

Load slew in the ECO stage (head-5)
-----------------------------------

The flow's own extraction read that net at 299.3 ps, 8.7% below sign-off's reading, and its timing
gave the net no slew at all, since the net lies behind ``scan_mode``, which the flow's constraints hold
at 0. From ``84f565b`` the ECO stage at both levels lifts that case analysis, reads the slew at every
load pin, and gives the driver of each data net above 280 ps its SLVT twin, which has the same footprint
and needs no new wires.

.. list-table::
   :header-rows: 1

   * - Level
     - Load pins above 280 ps
     - Drivers swapped
     - Left above 280 ps
   * - partition
     - 1
     - 1 (``rebuffer20928``)
     - 1, an SRAM write-data input at 282.4 ps
   * - top
     - 3
     - 1 (``_060875_``)
     - 0

The partition's swap is the one that an earlier form of the rule, at 300 ps with the case analysis in
place (``9fc0f6c``), also made: its final DEF, GDS, netlist, parasitics and views from ``84f565b`` are
byte for byte those of the build of ``9fc0f6c``, on which its whole run was made. Timing after the ECO
stage is unchanged at both levels: the partition reads setup +13.5 ps and hold +10.1 ps, the top +7.1 ps
and +6.1 ps, with no router violation at either level.

The rebuild of ``9fc0f6c`` on the new machine gave the same flat timing as head-4 to the hundredth of a
picosecond (functional setup -8.04 ps over 117 endpoints, output hold -1.33 ps), and so did head-5.

Drain output hold (head-6, margin-1)
------------------------------------

Flat timing of head-5 missed two things on the drain port: ``drain_ready`` into the drain registers
at the slow corner (-8.04 ps over 117 endpoints, and ``drain_data[795]`` to its port at -2.54 ps), and
the hold of ``drain_bytes[1]`` at its port at the fast corner (-1.33 ps in both modes). The top's own
timing read the same paths at +7.1, +9.6 and +27.8 ps: flat timing counts the top's ports from a
register in a partition copy, which the tree clocks later than the spine's registers that the top's
own timing counts from.

Run margin-1 timed the drain port in the flow with 16 ps less setup budget and 34 ps more output hold,
in the flow's reading of the constraints only. Repair did not find the setup: the top's flow read
-26.4 ps with the margin, flat setup fell to -22.54 ps over 517 endpoints, and flat hold was met. The
setup margin was dropped. Run head-6 (``45054e7``) keeps only the hold margin on the drain outputs.

.. list-table::
   :header-rows: 1

   * - Run
     - Top setup, flow
     - Top hold, flow
     - Flat setup, functional, slow
     - Flat hold, fast, both modes
   * - head-5
     - +7.1
     - +6.1
     - -8.04 (117 endpoints)
     - -1.33 (1)
   * - margin-1
     - -26.4 (with the margin)
     - +4.1 (with the margin)
     - -22.54 (517)
     - +10.12
   * - head-6
     - +2.8
     - +5.4 (with the margin)
     - -9.53 (73)
     - +10.12

In head-6 every flat check but one passes: the drain outputs meet setup (+2.01 ps) and hold, the PHY
inputs meet setup by 1.92 to 6.32 ps, and the one miss is ``drain_ready`` into the drain unit's
registers. The hold repair changed the top's layout from the tree onward, so head-6's other figures
differ from head-5's as well: the copies' registers lie 1.5 to 13.4 ps after the spine's mean, the
top's clock slew is at most 57.5 ps, no load pin reads above 280 ps, and the router left no
violation. The partition is byte for byte the same in head-5 and head-6. SLVT cells are 12.7% of the
partition's 177,314 placed standard cells and 14.4% of the top's 91,151, without fill and taps.

Whole runs (signoff-5)
----------------------

The partition's whole run was made on the build of ``9fc0f6c``, whose partition is byte for byte
that of head-5 and head-6, from a checkout of that commit, with five jobs and nothing else large
beside it (``signoff run signoff/suva_link.toml -j 5 --record``). It ended **SIGNOFF PASS**: 27 checks
passed, and frozen, antenna, rebuilt, levels, goals, faults and record had nothing to judge. It took
156 minutes; the two timing audits of the clock, constraint, exception and constrained-path checks,
which had run past their time-out in signoff-3, took about 100 of them and finished within the
configuration's eight-fold time-out.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition, signoff-5
   * - setup, slow corner
     - +11.7 ps, ``phy_rx_data[520]`` into the input register
   * - hold, fast corner
     - +8.2 ps, scan path inside the input register
   * - clock slew, port skew
     - 41.2 ps (at most 60); 22.3 ps (at most 32)
   * - electrical
     - 0 pins over; worst slew 264.3 ps (at most 320), worst load 12.6 fF (at most 23.0)
   * - static drop
     - 0.46% (at most 0.6%), VSS at a deskew SRAM
   * - power, typical corner, workload
     - 229.4 mW, of which 182.1 mW in the SRAMs
   * - DRC
     - 0 judged violations on 120 of 600 windows; 138,008 markers in 13 rules that the stock cells break too
   * - LVS, routing, parasitics
     - clean; 0 of 180,938 signal nets open; every loaded net extracted
   * - coverage
     - lines 99.89%, branches 99.29%
   * - mutants
     - 27 of 30 (90%), 16 of 20 in control (80%)
   * - cells
     - 145,690 without buffers and ties (at most 195,000; 130,000 planned)

The top's whole run was made on head-6 from a checkout of ``2873ede`` (the flow of ``45054e7``), with
five jobs and nothing else large beside it, after the partition's run had ended. It ended **SIGNOFF
FAIL** after 101 minutes: 28 checks passed, and DRC and levels failed. Both runs' figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Top, signoff-5
   * - setup, slow corner
     - +2.3 ps, ``drain_ready`` into the drain unit's ring count
   * - hold, fast corner
     - +5.8 ps
   * - clock slew, port skew
     - 40.2 ps (at most 60); 30.9 ps (at most 32)
   * - electrical
     - 0 pins over; worst slew 299.8 ps on the net that signoff-4 read at 325.3 ps (at most 320)
   * - static drop
     - 0.92% VDD and 1.35% VSS (at most 2.4%), from the bump points
   * - power, typical corner, workload
     - 28.6 mW of the spine's own cells and wires
   * - coverage
     - lines 99.45%, branches 98.29%
   * - mutants
     - 27 of 30 (90%), 15 of 20 in control (75%)
   * - LVS, routing, parasitics, clocks, constraints, exceptions, crossings, goals
     - pass
   * - DRC
     - **1,929 markers in three rules** on 548 of 2,736 windows; 513,145 markers in 17 rules that the
       stock cells break too are not judged
   * - levels
     - **fail**: no run of the partition's own judged the GDS that the top places

The top's rule check ran for the first time. Its three rules:

- ``M9.W.5`` (122 markers): M9 wider than 2 um. The 16 um bump pads that the power grid draws on the
  M9 straps, to stand for the chip's bumps, are solid squares. They need slots, or pads drawn as
  strips at most 2 um wide.
- ``M4.W.3`` (1,781 markers): M4 vertical widths at an even multiple of the minimum width, the first
  at (549.00, 48.84). In the windows judged they cluster in every copy's deskew SRAM block, 20 to
  60 um from the west edge in the west copies and 510 to 550 um in the east ones. Not yet traced to
  the shapes. The partition's own run judged 120 of its 600 windows and
  found none there.
- ``M4.S.2`` (26 markers): M4 horizontal spacing under 40 nm, the first at (156.22, 186.11) inside
  the lower west copy. Not yet traced either.

The level check failed although the partition's run passed on a byte-for-byte equal GDS. That run was
given its build folder as an absolute path outside the project, and a run given such a folder
fingerprints none of its layout files: a short probe run of the size check through the project's
``build`` link listed ``build/suva_link/final.def`` and ``synth.v`` among its inputs, where signoff-5's
report lists only sources. The top's level check therefore found no partition run that had judged its
GDS. The next partition run goes through the build link, as ``make signoff`` does.

The run's mutants left eight survivors in the top's draw and the partition's run seven in its own;
none of them has a test written for it yet. signoff-5's reports name each.

Excerpts of the two runs' output (the partition's, then the top's):

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 206 s
   PASS  electrical   13 of 13 items passed, 2696 s
   PASS  slack        36 of 36 items passed, 2705 s
   PASS  drc          3 of 3 items passed, 3458 s
   PASS  mutants      2 of 2 items passed, 3846 s
   PASS  clocks       10 of 10 items passed, 7851 s
   PASS  sdc          20 of 20 items passed, 7853 s
   PASS  ir           2 of 2 items passed, 8115 s
   SIGNOFF PASS suva_link: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   PASS  coverage     3 of 3 items passed, 258 s
   PASS  electrical   13 of 13 items passed, 1254 s
   PASS  slack        39 of 39 items passed, 1256 s
   PASS  ir           2 of 2 items passed, 1558 s
   PASS  mutants      2 of 2 items passed, 3349 s
   PASS  clocks       16 of 16 items passed, 4450 s
   PASS  sdc          23 of 23 items passed, 4452 s
   FAIL  drc          3 of 6 items passed, 6060 s
           fail rule/M4.S.2: 26 of 'Min. horizontal spacing between M4 : 40nm' at (156.22, 186.11) in suva_tdf, (156.19, 186.11) in suva_tdf, (156.22, 183.81) in s
           fail rule/M4.W.3: 1781 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (549.00, 48.84) in suva_tdf, (549.00, 47.30) i
           fail rule/M9.W.5: 122 of 'Max. width of M9 : 2000nm' at (283.28, 260.98) in suva_tdf, (283.28, 210.98) in suva_tdf, (283.28, 310.98) in suva_tdf and 119
   FAIL  levels       0 of 1 items passed, 0 s
           fail suva_link: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL suva_tdf (not signed off): 28 passed; failed: drc, levels; not applicable: frozen, antenna, faults, record
