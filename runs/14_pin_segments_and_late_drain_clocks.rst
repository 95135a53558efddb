Partition supply pins in segments, late drain clocks and the RTL change
=======================================================================

These runs take up the top's static drop of signoff-6, build both levels on the RTL of the second
change after the freeze (see *SUVA-TDF specification*, section RTL freeze), and repeat both whole
sign-off runs. Each layout was built at 8 threads from the commits in the table of ``runs``.

Where the drop came from
------------------------

signoff-6 read 13.39% on VDD at the top, with the partitions' nodes 84 to 94 mV below the supply. The
drop analysis gives a hardened block's power to its instance and draws it at one node on each of its
supply pin shapes, in the middle of the shape. The partition's supply pins were its M6 straps, one
shape each across the whole partition, so each partition's 328 mA was drawn at one column of nodes
down its middle, and the top's M8 (1.6 um every 25 um) and the partition's thin M6 straps carried all
of it sideways to that column. The current files of signoff-6 show it: on the strap at y = 17.848,
10.2 mA flows along M6 into the node at the partition's centre, and the M7 straps within 15 um of
the centre carry most of the partition's current down.

A trial (not committed) repeated the analysis on the signoff-6 layout with the same resistances, the
same feed points and the same instance power, reading the layout from the same DEF and LEFs, with the
partition's LEF pins cut into pieces. It read the partitions' nodes at:

.. list-table::
   :header-rows: 1

   * - Pins of each M6 strap
     - Lowest partition node, VDD
   * - 1 (signoff-6 as built)
     - 0.6058 V (94 mV)
   * - 2
     - 0.6541 V (46 mV)
   * - 8
     - 0.6778 V (22 mV)
   * - 16
     - 0.6819 V (18 mV)

The same trial read some of the spine's cells near 0.45 V, which signoff-6 reads at 0.697 V; the
trial's database was read from the DEF in a different way and its figures for the top's own cells
were not used.

Changes
-------

- ``c4b1f83``: the partition's power grid stage cuts each M6 strap into 16 pins of about 15 um. Each
  cut is 0.3 um wide and lies over an M5 strap of the other net, the one nearest the even cut that no
  via of the strap's net touches, within a quarter of a segment; the stage stops if there is none. In
  head-8 each strap of VDD and VSS has 16 pins (672 and 688 boxes), every piece stays joined through
  its M5 straps, and the partition's LEF carries the pieces. The top's M8 went from one strap of each
  net every 25 um to one every 10 um; M8 and M9 carry no signals at the top.
- ``9000b9e`` and the merge before it: the RTL of the second change after the freeze, with the runs
  ``one_row`` and ``realign_first_beat`` as an extra bench of both levels.
- ``ecd12d5``: the drain ring's count and read pointer and the output's queue and byte count are
  clocked one buffer late, as the drain data registers already were.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Partition setup / hold, flow
     - Top setup / hold, flow
     - Router violations
     - Flat setup, functional, slow
   * - head-8 (``c4b1f83``)
     - +7.1 / +10.4
     - -15.4 / +9.0
     - 0 / 0
     - not run
   * - head-9 (``ecd12d5``)
     - +7.1 / +10.4 (same partition)
     - +11.0 / +7.5
     - 0 / 0
     - -6.15 (5 endpoints)

In head-8 the top missed setup on ``drain_ready`` into the ring count (-15.4 ps). The port's budget
counts from the registers' mean arrival, 610.9 ps, and the ring's registers were clocked at 523.8 ps,
87 ps earlier, while the 1,024 drain data registers stood one buffer late at up to 642.7 ps. A timing
run on head-8 read 77, 61, 75 and 81 ps of setup slack on every path that starts at the ring count,
the read pointer, the byte count and the queue, and 21 ps on the slot pointer, which was left as it
was. With the four groups on late clocks (57 late buffers for 1,050 registers), head-9's top meets
setup with 11.0 ps after the ECO.

Flat timing of head-9 passes every mode and corner but functional setup at the slow corner, which
reads -6.15 ps over five endpoints, against -8.71 ps over 170 in head-7. No ``drain_ready`` path and no
PHY input fails. Four of the five are the same path inside each partition copy, from
``u_decode.u_frame.record_invert1[5]`` to ``u_decode.u_crc.partial1_q[22]``: the partition's own
timing of the same netlist and parasitics reads +26.6 ps on it, with the same 29.2 ps of clock skew
after reconvergence pessimism, and flat timing reads one XNOR2x2 on it (``_198696_``) 25.7 ps
slower, 76.9 against 51.2 ps, with the same input slew and load. The timing graph of each analysis
(``report_edges``) holds that arc, A falling to Y falling, at 24.8 to 73.1 ps in flat timing and 46.6
to 48.6 ps in the partition's, and both delay calculators (``report_dcalc``) give 48.6 ps from the
Liberty table at those slews. Why flat timing's graph holds other figures was not found.
The fifth is the drain data output ``drain_data[579]`` at -4.38 ps.

Static drop of head-9, by the analysis's own script: the early run ``ir_early`` (``--only power,ir``)
found no partition run tied to the new partition's layout and gave the partitions no power, so it
read the spine alone and failed only on the open-list row that nothing failed under. Its VDD and VSS
scripts were run again by hand on its own database with each partition's 229.4 mW of signoff-6 put in,
and read 6.74 mV (0.96%) on VDD and 8.38 mV (1.20%) on VSS, against 93.7 mV and 69.5 mV in
signoff-6. The whole run signoff-7 below gives the figure that counts.

The project's other checks on head-9: floorplan, slack, routed nets, equivalence of both levels,
four-state reset, the two extra runs in four states and the scan shift of all 48 chains pass. The
idle over full-load standard-cell power reads 12.1% (75.9 of 624.6 mW at the typical corner; partition
12.2%, spine 11.7%). The
partition's starting utilization reads 63.6%. SLVT shares, counted from the final netlists without
fill, tap and decap cells: 11.3% of 182,436 cells in the partition and 12.1% of 91,270 at the top.

Whole runs signoff-7
--------------------

The partition's run was made from ``c4b1f83`` through the build link, on head-8's
partition, at 4 jobs, and took 9,504 s. It ended **SIGNOFF PASS**: 27 checks passed, and frozen,
antenna, rebuilt, levels, goals, faults and record had nothing to judge.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6 (head-7)
     - signoff-7 (head-8)
   * - setup, worst corner
     - +11.7 ps
     - +5.2 ps
   * - hold, worst corner
     - +8.2 ps
     - +10.2 ps
   * - static drop
     - 0.46%
     - 0.46% (3.2 mV), fed over the 16 pins of each strap
   * - power
     - 229.4 mW
     - 229.9 mW
   * - mutants caught
     - 27 of 30, 16 of 20
     - 27 of 30, 17 of 20
   * - coverage, lines and branches
     - 99.9%, 99.3%
     - 99.9%, 99.3%

The mutant draw left six survivors. Five are those of *Mutant survivors of signoff-5*, under new
numbers where the draw moved: 1 and 17 (capture's ``head_take`` and ``record_take``), 12 (the write
clock of a deskew SRAM), 109 (capture's event-room count) and 110 (capture's enable of a source's
write position). Survivor 107 is new: it inverts ``second_read_q`` in the condition that loads a
lane's descrambler state from the chunk before its marker, which the RTL change added, and no run
catches it yet.

The top's run was made from ``715dd98`` through the build link on head-9, at 6
jobs, with the partition's run of signoff-7 in the same build, and took 6,984 s. It ended **SIGNOFF
FAIL**: 28 checks passed, the clock check failed one item and the rule check is open on its two
``tool:`` rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6 (head-7)
     - signoff-7 (head-9)
   * - setup, worst corner
     - +3.0 ps
     - +8.1 ps
   * - hold, worst corner
     - +11.4 ps
     - +7.7 ps
   * - static drop, VDD and VSS
     - 13.39%, 9.94%
     - 0.97% (6.8 mV), 1.20% (8.4 mV)
   * - power, with the partitions' own runs
     - 946.4 mW
     - 946.7 mW
   * - mutants caught
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
   * - coverage, lines and branches
     - 99.4%, 98.3%
     - 99.4%, 98.3%
   * - rule markers open as ``tool:`` rows
     - 1,781 and 26
     - 1,781 and 26

The failed item::

   fail port_skew/func/SS/core_clk: 0.03221 ns (at most 0.032), u_buffer.u_drain.ring_count[3]$_DFF_P_/CLK
   at 0.6087, mean 0.5765; 1 of 1068 port registers over

``ring_count[3]`` is one of the registers that head-9 clocks one buffer late. The sign-off clock check
counts it as a port register, since ``drain_ready`` reaches it, and the late buffer of its leaf net puts
it 0.2 ps beyond the skew that port registers may have. It is on the open list. ``make
check-nested-pins`` places every one of the 1,807 rule markers on an SRAM pin inside a partition copy,
as in signoff-6; sign-off 1.6d still reads those SRAMs as empty cells.

Mutant survivors on the deskew's second read
---------------------------------------------

The partition's draw left survivor 107 and the top's survivor 100, both on ``second_read_q``, which
the RTL change added. The partition's draw puts its mutants into the copy at link 0 alone, and
sign-off inverts an expression of a generate loop in one lane's copy (lane 2 for survivor 107), while
``realign_first_beat`` realigned only link 2 with lane 6 moving. From ``c6f7e0a``, ``898fd20`` and
``2bc5e7b`` the run moves every lane of link 0 one beat later in turn (lane 6 twice, so that lane 7
can then move behind it), realigns links 1, 2 and 3 with lane 6 moving, and fails on any retry request
for the frames behind a realigning marker, since a wrong descrambler state in lanes 1 and 7 only cost
one frame's CRC and its replay.

.. list-table::
   :header-rows: 1

   * - Run, ``--only mutants``
     - Testbench
     - All
     - Control
     - Survivor
   * - signoff-7, partition
     - before
     - 27 of 30
     - 17 of 20
     - 107 survives
   * - mut-link2, partition
     - ``898fd20``
     - 27 of 30
     - 18 of 20
     - 107 caught
   * - signoff-7, top
     - before
     - 28 of 30
     - 15 of 20
     - 100 survives
   * - mut-tdf, top
     - ``2bc5e7b``
     - 28 of 30
     - 16 of 20
     - 100 caught

The run now takes 8,871 cycles, and all thirteen runs took 18.8 s together in the top's draw. The
partition's draw was not repeated on ``2bc5e7b``, whose change there only adds links 1 and 3, and no
whole sign-off run has judged the new testbench yet.
