Functional-mode repair, late slot clocks and the port-register listing
======================================================================

These runs take up the three misses left by head-9 and signoff-7: the flat-timing miss inside the
partition copies, the drain output ``drain_data[579]`` in flat timing, and the skew of one port
register in the top's clock check. Each layout was built at 6 threads from the commits in the table of
``runs``.

Why flat timing read the partition path slower
-----------------------------------------------

Flat timing of head-9 read the path from ``u_decode.u_frame.record_invert1[5]`` to
``u_decode.u_crc.partial1_q[22]`` at -6.15 ps in each copy, where the flow's own timing of the same
netlist and parasitics read +26.6 ps. The delay calculator's report of the XNOR2x2 on it (``_198696_``)
shows the cause: besides the table value of 48.7 ps for A falling to Y falling, it adds 24.4 ps because
the gate's two inputs switch together. The layout tool times two inputs of a gate that carry one
signal that way (see ``tools``, Probes). The probe run flat-joint on head-9 read the path:

.. list-table::
   :header-rows: 1

   * - Session
     - Slack
   * - flat, functional constraints (the flat timing)
     - -6.15 ps
   * - flat, with that timing of joined inputs turned off
     - +26.86 ps
   * - partition alone, from its netlist or its DEF, functional constraints
     - -6.15 ps
   * - partition alone, from the flow's database, the flow's constraints
     - +26.56 ps
   * - the same, with ``scan_en`` held at 0
     - -6.15 ps

The flow leaves ``scan_en`` free, so that shift paths are timed and repaired too. With it free, the
timer does not take the XNOR's two inputs for one signal; held at 0, as the functional mode holds it,
it does. So the flow never saw the miss that the functional mode has. Sign-off's own timing of the
partition met the path.

Changes
-------

- ``450c8ed``: the ECO stage first repairs setup with ``scan_en`` held at 0, then as before with it
  free, for shift paths and hold. In the partition the functional round took functional setup from
  -6.2 ps to +5.4 ps; setup with ``scan_en`` free stayed +7.1 ps and hold +10.4 ps, with 0 router
  violations.
- ``25359d6``: the top's hold margin on the drain outputs went from 34 ps to 10 ps. The late drain
  clocks already give those outputs hold room (53.6 ps in flat timing of head-9), and the margin had put
  a hold delay cell between the port buffer and the pin of ``drain_data[579]`` (77.8 ps of its path).
- ``f1a34c5``: the slot pointer, its four copies, the slot flags, the count of reads in flight and the
  issue registers that the copies reach within 70 ps are clocked one buffer late too (73 late buffers
  for 1,109 registers).
- ``c920a39`` and ``c231a03``: the top's sign-off configuration lists every late-clocked register
  group as clocked apart for pin timing, with its reason. Sign-off times their paths in full and holds
  every other port register to the skew limit.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Top setup / hold, flow
     - Top setup / hold, sign-off slack check
     - Flat setup, functional, slow
     - Flat hold, functional, fast
   * - head-9 (``ecd12d5``)
     - +11.0 / +7.5
     - +8.1 / +7.7 (signoff-7)
     - -6.15 (5 endpoints)
     - +20.24
   * - head-10 (``25359d6``)
     - +1.2 / +12.4
     - -3.5 / +11.9
     - -13.30 (443)
     - +1.83
   * - head-10b (trial, drain hold margin 34)
     - -9.1 / +9.7
     - not run
     - -23.39 (912)
     - +9.67
   * - head-11 (``f1a34c5``)
     - +9.4 / +6.3
     - +4.2 / +8.7
     - -6.03 (78)
     - +4.56

The partition is the same in head-10, head-10b and head-11 (functional round in the ECO stage). Its
changed timing views changed the top's synthesis (59,588 cells against 59,201), and the top's tree
came out about 24 ps longer than head-9's, with the copy ``u_link1`` 16.5 to 17.3 ps after the spine's
mean arrival, against -1.5 ps in head-9.

In head-10 the top missed sign-off's setup by 3.5 ps on five endpoints, from ``drain_ready`` into the
slot pointer and its four copies, which lie about 320 um north of the drain pins. The trial head-10b,
with the old hold margin, read the top at -9.1 ps, so the margin was not the cause, and it was not
kept. A timing run on head-10 read 75.4 ps of slack on the slot pointer's outputs, 111 and 122 ps on
the slot flags', 162 ps or more on the in-flight count's, and 22.0 to 41.6 ps on the copies', whose
paths under 70 ps all end at six groups of issue registers with 69.9 ps or more on their own outputs.
head-11 clocks all of these one buffer late, and sign-off's slack check reads its top at +4.2 ps of
setup (the slot pointer and its copies again) and +8.7 ps of hold.

Flat timing of head-11 passes every mode and corner but functional setup at the slow corner:
-6.03 ps over 78 endpoints, none inside a partition copy. Four drain outputs read up to -6.03 ps,
64 paths from ``drain_ready`` into drain registers up to -4.07 ps, and ten PHY inputs of ``u_link0``
and ``u_link2`` up to -3.86 ps. The top's own timing in sign-off meets all of them. Flat timing counts
the port budgets from the register nearest the mean arrival of both levels, which lies in a partition
copy (``u_link0/u_capture.event_entry[0][23]`` for ``drain_data[205]``) and shares only the top's trunk
with the drain registers, and the drain registers are clocked one buffer late, which their outputs
pay. This stays on the open list.

The project's other checks on head-11: floorplan, slack, routed nets, equivalence of both levels,
four-state reset, the two extra runs in four states and the scan shift of all 48 chains pass. The
idle over full-load standard-cell power reads 12.1% (76.0 of 625.8 mW at the typical corner; partition
12.2%, spine 11.7%). The partition's starting utilization reads 63.6%. SLVT shares, counted from the
final netlists without fill, tap and decap cells: 11.2% of 182,454 cells in the partition and 14.8%
of 91,979 at the top.

Whole runs signoff-8
--------------------

A first partition run, started from ``0896bbb`` on head-8's partition before the functional round
existed, was stopped after 20 minutes and judged nothing. The partition's run signoff-8 was made from
``f1a34c5`` through the build link, on head-10's partition, at 4 jobs, and took 10,140 s. It ended
**SIGNOFF PASS**: 27 checks passed, and frozen, antenna, rebuilt, levels, goals, faults and record had
nothing to judge. It is the first whole run of the partition on the testbench whose run
``realign_first_beat`` moves every lane of link 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7 (head-8)
     - signoff-8 (head-10)
   * - setup, worst corner
     - +5.2 ps
     - +5.2 ps
   * - hold, worst corner
     - +10.2 ps
     - +10.2 ps
   * - static drop, VDD and VSS
     - 0.46% (3.2 mV)
     - 0.38% (2.67 mV) and 0.46% (3.19 mV)
   * - power
     - 229.9 mW
     - 229.9 mW
   * - mutants caught
     - 27 of 30, 17 of 20
     - 27 of 30, 18 of 20 (survivor 107 now caught)
   * - coverage, lines and branches
     - 99.9%, 99.3%
     - 99.9%, 99.3%

Sign-off's own timing of the partition never read the path that the functional round repaired, so its
worst setup and hold stand where they were.

The partition's run, its checks and verdict as printed (notes left out)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 52 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 106 s
   PASS  structure    7 of 7 items passed, 135 s
   PASS  placement    4 of 4 items passed, 277 s
   PASS  equiv        6 of 6 items passed, 780 s
   PASS  lvs          7 of 7 items passed, 979 s
   PASS  bench        14 of 14 items passed, 1025 s
   PASS  rtl          7 of 7 items passed, 1443 s
   PASS  coverage     3 of 3 items passed, 1643 s
   PASS  crossings    2 of 2 items passed, 2595 s
   PASS  grid         7 of 7 items passed, 2751 s
   PASS  gatesim      22 of 22 items passed, 2942 s
   PASS  electrical   13 of 13 items passed, 3383 s
   PASS  parasitics   3 of 3 items passed, 3394 s
   PASS  slack        36 of 36 items passed, 3404 s
   PASS  corners      11 of 11 items passed, 3404 s
   PASS  power        3 of 3 items passed, 3433 s
   PASS  drc          3 of 3 items passed, 4610 s
   PASS  mutants      2 of 2 items passed, 5264 s
   PASS  ir           2 of 2 items passed, 8850 s
   PASS  macros       15 of 15 items passed, 8850 s
   PASS  exceptions   3 of 3 items passed, 9009 s
   PASS  constrained  19 of 19 items passed, 9011 s
   PASS  clocks       10 of 10 items passed, 9011 s
   PASS  sdc          20 of 20 items passed, 9013 s
   PASS  routing      6 of 6 items passed, 10140 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS suva_link: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's run signoff-8 was made from ``cb8bee0`` on head-11, through the build link, at 6 jobs, after
the partition's run, and took 6,934 s. It ended **SIGNOFF OPEN**: 29 checks passed, and only the rule
check is open, on its two ``tool:`` rows (``M4.W.3``, 1,781 markers, and ``M4.S.2``, 26, as in
signoff-5 to signoff-7); ``make check-nested-pins`` places all 1,807 markers on SRAM pins inside the
partition copies. A memory guard paused the run's main process for about three minutes while two of its
logic-synthesis jobs held 21 GB together; the run then went on.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7 (head-9)
     - signoff-8 (head-11)
   * - setup, worst corner
     - +8.1 ps
     - +4.2 ps (``drain_ready`` into the slot pointer)
   * - hold, worst corner
     - +7.7 ps
     - +8.7 ps
   * - port-register skew, core_clk, slow corner
     - 32.2 ps over 1,068 registers (failed)
     - 7.9 ps over 7 registers; the listed late-clocked groups set aside
   * - static drop, VDD and VSS
     - 0.97% and 1.20%
     - 0.97% (6.76 mV) and 1.20% (8.37 mV)
   * - power
     - 946.7 mW
     - 947.1 mW
   * - mutants caught
     - 28 of 30, 15 of 20
     - 28 of 30, 16 of 20 (survivor 100 now caught)
   * - coverage, lines and branches
     - 99.4%, 98.3%
     - 99.4%, 98.3%

The listing of the late-clocked groups leaves the clock check 7 port registers of ``core_clk`` to hold
to the skew limit, against 1,068 in signoff-7; the groups' own skew is not judged, and their paths are
timed in full by the slack check. The top's survivors are 13 and 24 in the whole draw and 91, 94, 104
and 105 in the control draw; each is one of those given a reason in *Mutant survivors of signoff-5*,
where 104 and 105 stand as 103 and 104.

The top's run, its checks and verdict as printed (notes and marker places left out)::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 48 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 183 s
   PASS  crossings    7 of 7 items passed, 210 s
   PASS  bench        15 of 15 items passed, 234 s
   PASS  placement    4 of 4 items passed, 238 s
   PASS  grid         7 of 7 items passed, 316 s
   PASS  macros       7 of 7 items passed, 429 s
   PASS  coverage     3 of 3 items passed, 477 s
   PASS  parasitics   3 of 3 items passed, 1382 s
   PASS  electrical   13 of 13 items passed, 1383 s
   PASS  slack        39 of 39 items passed, 1395 s
   PASS  corners      11 of 11 items passed, 1397 s
   PASS  rtl          6 of 6 items passed, 1432 s
   PASS  gatesim      22 of 22 items passed, 1494 s
   PASS  power        4 of 4 items passed, 1771 s
   PASS  lvs          7 of 7 items passed, 1941 s
   PASS  ir           2 of 2 items passed, 2291 s
   PASS  mutants      2 of 2 items passed, 2536 s
   PASS  exceptions   3 of 3 items passed, 6003 s
   PASS  clocks       16 of 16 items passed, 6005 s
   PASS  constrained  19 of 19 items passed, 6005 s
   PASS  sdc          23 of 23 items passed, 6008 s
   PASS  routing      6 of 6 items passed, 6542 s
   OPEN  drc          3 of 5 items passed, 6934 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN suva_tdf (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, faults, record
