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
