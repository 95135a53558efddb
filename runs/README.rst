Runs
====

Each row is one run of the flow or of the checks that decided something. Slack is setup at the slow
corner with 5% derates and 20 ps uncertainty, against ideal clocks at placement and on the flow's own
extracted wires after routing. Hold is at the fast corner. DRC is the router's count of violations.
Cells are the synthesized standard cells of the level, without SRAMs and partitions. No run has been
through the whole sign-off command before signoff-1. Before head-2 the flow counted its port delays from
the registers' mean arrival without wires, so its slack on port paths may read up to 17 ps away from
sign-off's. ``runs/signoff.csv`` holds the main figures of the latest sign-off run of each level, as
``signoff run --record`` writes them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - trial
     - before ``ea2f4e8``
     - partition
     - placement
     - -389.8
     - -1,945,285
     - not run
     - not run
     - not run
     - 202,424
     - *First synthesis of the partition*, *First placement of both levels*
   * - flow-1
     - ``ea2f4e8``
     - partition
     - placement
     - -79.3
     - -936
     - not run
     - not run
     - not run
     - 146,060
     - *First placement of both levels*
   * - flow-1
     - ``ea2f4e8``
     - top
     - placement
     - -168.0
     - -601,777
     - not run
     - not run
     - not run
     - 96,931
     - *First placement of both levels*
   * - head-1
     - ``def32f1``
     - partition
     - placement
     - +14.3
     - 0
     - not run
     - not run
     - not run
     - 146,854
     -
   * - head-1
     - ``def32f1``
     - top
     - placement
     - -176.7
     - -39,807
     - not run
     - not run
     - not run
     - 69,269
     - *First placement of both levels*
   * - final-1
     - ``74485f7``
     - partition
     - placement
     - +17.8
     - 0
     - not run
     - not run
     - not run
     - 145,541
     -
   * - final-1
     - ``74485f7``
     - top
     - placement
     - +19.3
     - 0
     - not run
     - not run
     - not run
     - 59,280
     -

   * - route-1
     - ``2651718``
     - partition
     - GDS
     - +0.7
     - 0
     - +10.1
     - none
     - 13
     - 145,541
     - *First routing of both levels*
   * - route-1
     - ``2651718``
     - top
     - global route
     - -148 (placed)
     - not routed
     - not routed
     - 218 edges
     - not routed
     - 59,428
     - *First routing of both levels*
   * - route-2
     - ``a9bf7c8``
     - partition
     - GDS
     - +2.1
     - 0
     - +12.5
     - none
     - 0
     - 145,541
     - *First routing of both levels*
   * - route-2
     - ``a9bf7c8``
     - top
     - GDS
     - -5.0
     - -23.1
     - +12.5
     - none
     - 0
     - 59,428
     - *First routing of both levels*

   * - ci-1
     - ``6938ac0``
     - partition
     - GDS
     - +0.9
     - 0
     - +12.6
     - none
     - 0
     - 144,500
     - *First routing of both levels*
   * - ci-1
     - ``6938ac0``
     - top
     - GDS
     - -16.3
     - -424.9
     - +12.7
     - none
     - 0
     - 59,202
     - *First routing of both levels*
   * - signoff-1
     - ``c5bfc64``
     - partition
     - GDS, whole sign-off stopped at the static drop
     - +15.4
     - 0
     - +12.4
     - none
     - 0
     - 144,500
     - *Partition clocks on the spine's mean*, *First whole sign-off*
   * - signoff-1
     - ``c5bfc64``
     - top
     - GDS, whole sign-off stopped after 57 minutes
     - +0.1
     - 0
     - +12.5
     - none
     - 0
     - 59,678
     - *Partition clocks on the spine's mean*, *First whole sign-off*
   * - signoff-2
     - ``057f6c4``
     - partition
     - GDS, second whole sign-off
     - +15.4
     - 0
     - +12.4
     - none
     - 0
     - 144,500
     - *First whole sign-off*
   * - signoff-2
     - ``057f6c4``
     - top
     - GDS
     - +0.2
     - 0
     - +11.8
     - none
     - 0
     - 59,678
     - *First whole sign-off*
   * - grid-1
     - trial before ``c571159``
     - partition
     - GDS, straps over the deskew SRAMs only
     - +18.1
     - 0
     - +12.3
     - none
     - not read
     - 144,500
     - *Partition grid and the top's PHY inputs*
   * - grid-2
     - trial before ``c571159``
     - partition
     - GDS, M5 every 2.7
     - +16.6
     - 0
     - +11.9
     - none
     - 0
     - 144,500
     - *Partition grid and the top's PHY inputs*
   * - grid-3
     - trial before ``c571159``
     - partition
     - GDS, M5 every 1.62
     - +14.2
     - 0
     - +6.9
     - none
     - 6
     - 144,500
     - *Partition grid and the top's PHY inputs*
   * - grid-4
     - trial before ``c571159``
     - partition
     - GDS, M5 every 1.35
     - +12.6
     - 0
     - +11.9
     - none
     - 0
     - 144,500
     - *Partition grid and the top's PHY inputs*
   * - eco-1
     - ``79f49f2``
     - top
     - GDS
     - +2.7
     - 0
     - +12.3
     - none
     - 0
     - 59,542
     - *Partition grid and the top's PHY inputs*
   * - eco-2
     - ``81a5e58``
     - top
     - GDS
     - +8.1
     - 0
     - +12.5
     - none
     - 0
     - 59,542
     - *Partition grid and the top's PHY inputs*
   * - signoff-3
     - ``1947b95``
     - partition
     - GDS, whole sign-off
     - +12.6
     - 0
     - +11.9
     - none
     - 0
     - 144,500
     - *Partition grid and the top's PHY inputs*
   * - signoff-3
     - ``1947b95``
     - top
     - GDS, sign-off without the rule check
     - +4.9
     - 0
     - +12.3
     - none
     - 0
     - 59,542
     - *Partition grid and the top's PHY inputs*
   * - head-2
     - ``497e085``
     - partition
     - GDS
     - +5.3
     - 0
     - +12.5
     - none
     - 0
     - 144,500
     - *Partition grid and the top's PHY inputs*
   * - head-2
     - ``497e085``
     - top
     - GDS
     - +0.5
     - 0
     - +9.2
     - none
     - 0
     - 59,714
     - *Partition grid and the top's PHY inputs*
   * - head-3
     - ``c48de97``
     - partition
     - GDS
     - +13.5
     - 0
     - +10.1
     - none
     - 0
     - 146,202
     - *Front-end clocks and the drain registers*
   * - head-3
     - ``c48de97``
     - top
     - GDS
     - +2.7
     - 0
     - +6.5
     - none
     - 0
     - 59,433
     - *Front-end clocks and the drain registers*
   * - head-4
     - ``8789e2a``
     - top
     - GDS
     - +7.1
     - 0
     - +6.1
     - none
     - 0
     - 59,433
     - *Front-end clocks and the drain registers*
   * - signoff-4
     - ``8789e2a``
     - top
     - head-4 layout, sign-off ended by the machine's shutdown at 3,178 s
     - +7.1
     - 0
     - +6.1
     - none
     - 0
     - 59,433
     - *Load slew and the whole runs of both levels*
   * - slew-1
     - trial before ``9fc0f6c``
     - top
     - GDS, taken back
     - -8.2
     - not read
     - not read
     - none
     - not read
     - 59,433
     - *Load slew and the whole runs of both levels*
   * - signoff-5
     - ``9fc0f6c``
     - partition
     - GDS, whole sign-off, PASS
     - +11.7
     - 0
     - +8.2
     - none
     - 0
     - 146,202
     - *Load slew and the whole runs of both levels*
   * - signoff-5
     - ``2873ede``
     - top
     - head-6 layout, whole sign-off, FAIL on DRC and levels
     - +2.3
     - 0
     - +5.8
     - none
     - 0
     - 59,433
     - *Load slew and the whole runs of both levels*
   * - head-5
     - ``84f565b``
     - partition
     - GDS
     - +13.5
     - 0
     - +10.1
     - none
     - 0
     - 146,202
     - *Load slew and the whole runs of both levels*
   * - head-5
     - ``84f565b``
     - top
     - GDS
     - +7.1
     - 0
     - +6.1
     - none
     - 0
     - 59,433
     - *Load slew and the whole runs of both levels*
   * - margin-1
     - trial before ``45054e7``
     - top
     - GDS, taken back
     - -26.4 with a 16 ps drain margin
     - -3,736.5
     - +4.1
     - none
     - 0
     - 59,433
     - *Load slew and the whole runs of both levels*
   * - head-6
     - ``45054e7``
     - top
     - GDS
     - +2.8
     - 0
     - +5.4 with the drain outputs' 34 ps margin
     - none
     - 0
     - 59,433
     - *Load slew and the whole runs of both levels*
   * - head-7
     - ``69133f8``
     - top
     - GDS
     - +3.9
     - 0
     - +12.5 with the drain outputs' 34 ps margin
     - none
     - 0
     - 59,433
     - *Bump pads, SRAM pin markers and the level runs*
   * - phy-margin-1
     - trial after ``69133f8``
     - top
     - GDS, taken back
     - -2.3 on drain_ready, with a 15 ps PHY input margin
     - -4.0
     - +11.1
     - none
     - 0
     - 59,433
     - *Bump pads, SRAM pin markers and the level runs*
   * - signoff-6
     - ``e3b843b``
     - partition
     - head-7 layout, whole sign-off, PASS
     - +11.7
     - 0
     - +8.2
     - none
     - 0
     - 146,202
     - *Bump pads, SRAM pin markers and the level runs*
   * - signoff-6
     - ``64826ec``
     - top
     - head-7 layout, whole sign-off, FAIL on static drop, DRC open on two tool rows
     - +3.0
     - 0
     - +11.4
     - none
     - 0
     - 59,433
     - *Bump pads, SRAM pin markers and the level runs*
   * - head-8
     - ``c4b1f83``
     - partition
     - GDS
     - +7.1
     - 0
     - +10.4
     - none
     - 0
     - 148,082
     - *Partition supply pins in segments, late drain clocks and the RTL change*
   * - head-8
     - ``c4b1f83``
     - top
     - GDS
     - -15.4 on drain_ready
     - -60.1
     - +9.0
     - none
     - 0
     - 59,201
     - *Partition supply pins in segments, late drain clocks and the RTL change*
   * - head-9
     - ``ecd12d5``
     - top
     - GDS, on head-8's partition
     - +11.0
     - 0
     - +7.5
     - none
     - 0
     - 59,201
     - *Partition supply pins in segments, late drain clocks and the RTL change*
   * - signoff-7
     - ``c4b1f83``
     - partition
     - head-8 layout, whole sign-off, PASS
     - +5.2
     - 0
     - +10.2
     - none
     - 0
     - 148,082
     - *Partition supply pins in segments, late drain clocks and the RTL change*
   * - signoff-7
     - ``715dd98``
     - top
     - head-9 layout, whole sign-off, FAIL on one port register's skew, DRC open on two tool rows
     - +8.1
     - 0
     - +7.7
     - none
     - 0
     - 59,201
     - *Partition supply pins in segments, late drain clocks and the RTL change*

   * - flat-joint
     - ``6070d88``
     - both
     - probe of flat timing on head-9
     - -6.15; +26.86 without joined inputs
     - not run
     - not run
     - not run
     - not run
     - head-9
     - *Functional-mode repair, late slot clocks and the port-register listing*
   * - head-10
     - ``25359d6``
     - partition
     - GDS, functional round in the ECO stage
     - +7.1 (functional +5.4)
     - 0
     - +10.4
     - none
     - 0
     - 148,082
     - *Functional-mode repair, late slot clocks and the port-register listing*
   * - head-10
     - ``25359d6``
     - top
     - GDS
     - +1.2 (sign-off -3.5)
     - 0
     - +12.4
     - none
     - 0
     - 59,588
     - *Functional-mode repair, late slot clocks and the port-register listing*
   * - head-10b
     - trial on ``25359d6``
     - top
     - GDS, drain output hold margin 34, not kept
     - -9.1
     - -346.6
     - +9.7
     - none
     - 0
     - 59,588
     - *Functional-mode repair, late slot clocks and the port-register listing*
   * - head-11
     - ``f1a34c5``
     - top
     - GDS, on head-10's partition
     - +9.4 (sign-off +4.2)
     - 0
     - +6.3
     - none
     - 0
     - 59,588
     - *Functional-mode repair, late slot clocks and the port-register listing*

   * - signoff-8
     - ``f1a34c5``
     - partition
     - head-10 layout, whole sign-off, PASS
     - +5.2
     - 0
     - +10.2
     - none
     - 0
     - 148,082
     - *Functional-mode repair, late slot clocks and the port-register listing*
   * - signoff-8
     - ``cb8bee0``
     - top
     - head-11 layout, whole sign-off, OPEN on the two tool rows of DRC
     - +4.2
     - 0
     - +8.7
     - none
     - 0
     - 59,588
     - *Functional-mode repair, late slot clocks and the port-register listing*
   * - eco-1
     - trial on ``afba082``
     - top
     - GDS, ECO port budgets with ``drain_ready``, not kept
     - +10.0
     - 0
     - +7.8
     - none
     - 0
     - 59,588
     - *Partition clock trim and the ECO's port budgets*
   * - eco-2
     - trial on ``afba082``
     - top
     - GDS, clock trim and drain output budget 15 ps tighter, not kept
     - +9.4
     - 0
     - +12.2
     - none
     - 0
     - 59,588
     - *Partition clock trim and the ECO's port budgets*
   * - head-12
     - ``2f3b69a``
     - top
     - GDS, on head-10's partition, flat timing passes
     - +9.2
     - 0
     - +10.0
     - none
     - 0
     - 59,588
     - *Partition clock trim and the ECO's port budgets*
   * - signoff-9
     - ``23a4a6d``
     - partition
     - head-10 layout, whole sign-off, PASS
     - +5.2
     - 0
     - +10.2
     - none
     - 0
     - 148,082
     - *Partition clock trim and the ECO's port budgets*
   * - signoff-9
     - ``5b4c7ef``
     - top
     - head-12 layout, whole sign-off, OPEN on the two tool rows of DRC
     - +3.8
     - 0
     - +9.7
     - none
     - 0
     - 59,588
     - *Partition clock trim and the ECO's port budgets*
   * - trial-16
     - faults 1 to 7 and 9 on ``6c51d94``
     - both
     - GDS, not kept
     - +7.8 partition, +5.5 top
     - 0
     - +10.4, +12.6
     - none
     - 0
     - 147,407 and 59,632
     - *Nine RTL faults and the new layout of both levels*
   * - head-13
     - ``dd3a912``
     - partition
     - GDS from an empty folder, on the RTL of the third change
     - +5.3
     - 0
     - +10.7
     - none
     - 0
     - 147,965
     - *Nine RTL faults and the new layout of both levels*
   * - eco-3
     - ``dd3a912``
     - top
     - GDS, on head-13's partition, not kept
     - -7.4
     - -44.3
     - +12.5
     - none
     - 0
     - 59,809
     - *Nine RTL faults and the new layout of both levels*
   * - head-13
     - ``c788fb7``
     - top
     - GDS, on head-13's partition
     - +5.2
     - 0
     - +9.9
     - none
     - 0
     - 59,809
     - *Nine RTL faults and the new layout of both levels*
   * - eco-4
     - ``c788fb7`` with a tighter ``drain_ready`` repair budget
     - top
     - GDS, not kept
     - +3.3
     - 0
     - +9.9
     - none
     - 0
     - 59,809
     - *Nine RTL faults and the new layout of both levels*
   * - late-1
     - ``61edd47`` with a BUFx4 late drain clock
     - top
     - GDS, on head-13's partition, not kept
     - +3.6
     - not recorded
     - +10.4
     - none
     - 0
     - 59,809
     - *Closes, retry records and the fourth change's layout*
   * - trim-1
     - ``61edd47`` with the ECO's drain_ready hold trim
     - top
     - GDS, on head-13's partition, not kept
     - +5.2
     - not recorded
     - +9.9
     - none
     - 0
     - 59,809
     - *Closes, retry records and the fourth change's layout*
   * - late-2
     - ``0572e03``
     - top
     - GDS, on head-13's partition
     - +5.7
     - 0
     - +9.5
     - none
     - 0
     - 59,809
     - *Closes, retry records and the fourth change's layout*
   * - trial-17
     - the first mends, ``21019b9`` and ``c923755``
     - partition
     - global route, stopped
     - -132.1 (placement)
     - not recorded
     - not run
     - GRT-0116
     - not run
     - about 158,000
     - *Closes, retry records and the fourth change's layout*
   * - trial-18
     - ``95af0e1``, with an earlier form of ``843742e``
     - partition
     - route
     - -248.1 (route)
     - -124,980 (route)
     - +10.3
     - none
     - not recorded
     - not recorded
     - *Closes, retry records and the fourth change's layout*
   * - trial-19
     - the RTL of ``cb42231``
     - partition
     - GDS
     - -236.6
     - -87,813
     - +8.2
     - none
     - 0
     - 156,596
     - *Closes, retry records and the fourth change's layout*
   * - place-1
     - trial-19 with a placement density of 0.68
     - partition
     - global route, stopped
     - -390.8 (global route)
     - not recorded
     - not run
     - none
     - not run
     - 156,596
     - *Closes, retry records and the fourth change's layout*
   * - pitch-3
     - ``73d50a9`` with spine pins 3 tracks apart
     - partition
     - GDS
     - -90.5
     - -45,262
     - +10.0
     - none
     - 0
     - 156,596
     - *Closes, retry records and the fourth change's layout*
   * - pitch-3
     - as above
     - top
     - GDS, on pitch-3's partition
     - -20.4
     - -134.8
     - +10.9
     - none
     - 0
     - 60,076
     - *Closes, retry records and the fourth change's layout*
   * - pitch-4
     - ``73d50a9`` with spine pins 4 tracks apart
     - partition
     - route, stopped
     - -100.5 (route)
     - not recorded
     - +10.1
     - none
     - not recorded
     - 156,596
     - *Closes, retry records and the fourth change's layout*
   * - drc-1
     - ``d838a17``, sign-off rule, clock and constraint checks
     - top
     - head-13's GDS
     - not judged
     - not judged
     - not judged
     - not judged
     - 26 and 1,781 markers, two tool: rows
     - 59,809
     - *Closes, retry records and the fourth change's layout*
   * - resize-1
     - pitch-3 with a partition of 248.832 x 238.680 um
     - partition
     - global route, stopped
     - -33.2 (tree)
     - not recorded
     - +9.8 (tree)
     - GRT-0116
     - not run
     - 156,596
     - *Closes, retry records and the fourth change's layout*
   * - resize-2
     - ``a4b6a9f`` with a partition of 254.880 x 240.840 um
     - partition
     - global route
     - -126.8
     - not recorded
     - not recorded
     - none after rerouting
     - not run
     - 156,596
     - *Partition floorplan for the fourth change*
   * - resize-3
     - resize-2, M2 to M4 adjustment 0.20
     - partition
     - global route
     - -214.0
     - not recorded
     - not recorded
     - none after rerouting
     - not run
     - 156,596
     - *Partition floorplan for the fourth change*
   * - resize-4
     - resize-2, placement density 0.66
     - partition
     - global route, stopped
     - -32.0 (tree)
     - not recorded
     - not recorded
     - GRT-0116
     - not run
     - 156,596
     - *Partition floorplan for the fourth change*
   * - turn-1
     - resize-2, bank SRAMs upside down
     - partition
     - global route, stopped
     - -49.2 (tree)
     - not recorded
     - not recorded
     - GRT-0116
     - not run
     - 156,596
     - *Partition floorplan for the fourth change*
   * - turn-2
     - turn-1, crossbar pins first
     - partition
     - global route, stopped
     - -43.9 (tree)
     - not recorded
     - not recorded
     - GRT-0116
     - not run
     - 156,596
     - *Partition floorplan for the fourth change*
   * - turn-3
     - turn-2, spine pins 4 tracks apart
     - partition
     - global route
     - -117.3
     - not recorded
     - not recorded
     - none after rerouting
     - not run
     - 156,596
     - *Partition floorplan for the fourth change*
   * - flip-1
     - turn-2, write data registers above their pairs
     - partition
     - global route
     - -81.7
     - -20,249.4
     - not recorded
     - none after rerouting
     - not run
     - 156,596
     - *Partition floorplan for the fourth change*
   * - flip-2
     - flip-1, spine pins 4 tracks apart
     - partition
     - global route
     - -97.8
     - not recorded
     - not recorded
     - none after rerouting
     - not run
     - 156,596
     - *Partition floorplan for the fourth change*
   * - clock-1
     - flip-1, SRAM clock buffers beside their leaves
     - partition
     - global route
     - -101.3
     - not recorded
     - not recorded
     - none after rerouting
     - not run
     - 156,596
     - *Partition floorplan for the fourth change*
   * - clock-2
     - SRAM clock buffers halfway, a level up each 30 um
     - partition
     - global route
     - -77.5
     - not recorded
     - not recorded
     - none after rerouting
     - not run
     - 156,596
     - *Partition floorplan for the fourth change*
   * - clock-3
     - clock-2, a level up each 40 um
     - partition
     - global route
     - -103.0
     - not recorded
     - not recorded
     - none after rerouting
     - not run
     - 156,596
     - *Partition floorplan for the fourth change*
   * - clock-4
     - SRAM clock buffers at the pins, clock nets repaired by the tool
     - partition
     - tree, stopped
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 156,596
     - *Partition floorplan for the fourth change*
   * - fourth-1
     - ``72237a8``
     - partition
     - GDS
     - -33.9
     - -14,086.0
     - +7.8
     - none
     - 0
     - 156,596
     - *Partition floorplan for the fourth change*
   * - density-1
     - ``72237a8``, placement density 0.66, 4 threads
     - partition
     - global route
     - -78.4
     - not recorded
     - not recorded
     - none after rerouting
     - not run
     - 156,596
     - *Partition floorplan for the fourth change*
   * - setup-margin-1
     - ``72237a8``, setup margin 25 ps, 4 threads
     - partition
     - global route
     - -82.3
     - not recorded
     - not recorded
     - none after rerouting
     - not run
     - 156,596
     - *Partition floorplan for the fourth change*
   * - signoff-11
     - ``72237a8``, whole sign-off run on fourth-1
     - partition
     - SIGNOFF FAIL: clocks (port skew) failed, slack open
     - -28.4
     - -7,312
     - +7.2
     - none
     - 0
     - 156,596
     - *Partition floorplan for the fourth change*
   * - copies-1
     - fourth-1's scan-stitched partition, flow of ``22736af`` at normal effort, 4 threads
     - partition
     - global route
     - -124.4
     - not recorded
     - not recorded
     - not recorded
     - not run
     - 156,596
     - *Clock copies, high effort and the fifth and sixth changes' layout*
   * - hold-1
     - copies-1 with hold repair at a 60 ps setup margin, 4 threads
     - partition
     - global route
     - -84.3
     - not recorded
     - not recorded
     - not recorded
     - not run
     - 156,596
     - *Clock copies, high effort and the fifth and sixth changes' layout*
   * - effort-1
     - fourth-1's scan-stitched partition, flow of ``4eac939``, 4 threads
     - partition
     - routing
     - +5.4
     - 0
     - +12.0
     - none
     - 0
     - 156,596
     - *Clock copies, high effort and the fifth and sixth changes' layout*
   * - hold-2
     - effort-1 with hold repair at a 60 ps setup margin, 4 threads
     - partition
     - routing
     - +0.3
     - not recorded
     - not recorded
     - none
     - not recorded
     - 156,596
     - *Clock copies, high effort and the fifth and sixth changes' layout*
   * - effort-2
     - ``4eac939``, 8 threads
     - partition
     - ECO
     - -4.5
     - -6.3
     - +11.4
     - none
     - 0
     - 156,596
     - *Clock copies, high effort and the fifth and sixth changes' layout*
   * - effort-2
     - ``4eac939``, 8 threads
     - top
     - ECO, flat timing -4.54 ps over 18 endpoints
     - +5.7
     - 0
     - +12.8
     - none
     - 0
     - not recorded
     - *Clock copies, high effort and the fifth and sixth changes' layout*
   * - copies-2
     - ``e0b8f77``, 8 threads
     - partition
     - routing, stopped on 10 M6 shorts
     - +15.4
     - not recorded
     - not recorded
     - none
     - 10
     - 156,774
     - *Clock copies, high effort and the fifth and sixth changes' layout*
   * - fifth-1
     - ``dc64591``, 8 threads
     - partition
     - ECO
     - +6.5
     - 0
     - +12.0
     - none
     - 0
     - 156,774
     - *Clock copies, high effort and the fifth and sixth changes' layout*
   * - sixth-1
     - ``9b8504e``, 8 threads
     - partition
     - GDS
     - +15.1
     - 0
     - +10.6
     - none
     - 0
     - 155,904
     - *Clock copies, high effort and the fifth and sixth changes' layout*
   * - sixth-1
     - ``9b8504e``, 8 threads
     - top
     - GDS, flat timing -0.96 ps over 2 endpoints
     - +5.3
     - 0
     - +10.4
     - none
     - 0
     - 60,301
     - *Clock copies, high effort and the fifth and sixth changes' layout*
   * - sixth-2
     - sixth-1's routed top, ECO stage only
     - top
     - GDS, flat timing -0.94 ps
     - +5.3
     - 0
     - +10.4
     - none
     - 0
     - 60,301
     - *Clock copies, high effort and the fifth and sixth changes' layout*
   * - sixth-3
     - sixth-1's routed top, ECO stage only
     - top
     - GDS, flat timing -0.29 ps
     - +6.0
     - 0
     - +10.4
     - none
     - 0
     - 60,301
     - *Clock copies, high effort and the fifth and sixth changes' layout*
   * - sixth-4
     - ``d673c41``, sixth-1's routed top, ECO stage only
     - top
     - GDS, flat timing met in all eight checks
     - +7.9
     - 0
     - +10.4
     - none
     - 0
     - 60,301
     - *Clock copies, high effort and the fifth and sixth changes' layout*
   * - signoff-12
     - ``91ff2a6``, whole sign-off run on sixth-1, 5 jobs
     - partition
     - stopped in the timing audits: mutants failed (13 of 20 in control), slack met but its open row left
     - met
     - 0
     - not recorded
     - none
     - 0
     - 155,904
     - *Clock copies, high effort and the fifth and sixth changes' layout*
   * - signoff-13
     - ``35e52e7``, whole sign-off run on sixth-1, 8 jobs
     - partition
     - no verdict: mutants failed (12 of 20 in control), 22 other checks passed, ended with the working session in its timing audits, before the clock and routing checks
     - met
     - 0
     - met
     - none
     - 0
     - 155,904
     - *Clock copies, high effort and the fifth and sixth changes' layout*
   * - mutants-1
     - ``98e5fd2``, lock, design, testbench, coverage and mutant checks alone on sixth-1
     - partition
     - SIGNOFF PARTIAL: 5 passed, mutants 27 of 30 and 14 of 20
     - not run
     - not run
     - not run
     - none
     - 0
     - 155,904
     - *Clock copies, high effort and the fifth and sixth changes' layout*
   * - mutants-2
     - ``3d0293e``, mutant check alone on sixth-4, 4 jobs
     - top
     - SIGNOFF FAIL: control draw 13 of 20, as in CI
     - not run
     - not run
     - not run
     - none
     - 0
     - 155,904
     - *Mutants of the top and the partition's lost sign-off runs*
   * - signoff-14
     - ``3d0293e``, whole sign-off run on sixth-1, 8 jobs
     - partition
     - no verdict: ended after its equivalence check, with an out-of-memory kill beside other jobs
     - not run
     - not run
     - not run
     - none
     - 0
     - 155,904
     - *Mutants of the top and the partition's lost sign-off runs*
   * - mutants-3
     - ``8f25275``, lock, design, testbench, coverage and mutant checks alone on sixth-4, 8 jobs
     - top
     - SIGNOFF PARTIAL: 5 passed, control draw 14 of 20
     - not run
     - not run
     - not run
     - none
     - 0
     - 155,904
     - *Mutants of the top and the partition's lost sign-off runs*
   * - signoff-15
     - ``8f25275``, whole sign-off run on sixth-1, 8 jobs
     - partition
     - no verdict: 7 checks passed, then the out-of-memory killer ended its main process
     - not run
     - not run
     - not run
     - none
     - 0
     - 155,904
     - *Mutants of the top and the partition's lost sign-off runs*
   * - mutants-4
     - ``02ca3d5``, lock, design, testbench, coverage and mutant checks alone on sixth-4, 8 jobs
     - top
     - SIGNOFF PARTIAL: 5 passed, mutants 26 of 30 and 16 of 20
     - not run
     - not run
     - not run
     - none
     - 0
     - 155,904
     - *Mutants of the top and the partition's lost sign-off runs*
   * - mutants-5
     - ``02ca3d5``, lock, design, testbench, coverage and mutant checks alone on sixth-1, 4 jobs
     - partition
     - SIGNOFF PARTIAL: 5 passed, mutants 27 of 30 and 14 of 20
     - not run
     - not run
     - not run
     - none
     - 0
     - 155,904
     - *Mutants of the top and the partition's lost sign-off runs*

   * - seventh-1
     - ``b4283b4``, 8 threads
     - partition
     - GDS
     - +14.7
     - 0
     - +12.5
     - none
     - 0
     - 156,178
     - *The close behind a boundary frame and the seventh layout*
   * - seventh-1
     - ``b4283b4``, 8 threads
     - top
     - GDS, flat timing met in all eight checks
     - +7.4
     - 0
     - +10.3
     - none
     - 0
     - 59,920
     - *The close behind a boundary frame and the seventh layout*
   * - mutants-6
     - ``b4283b4``, lock, design, testbench, coverage and mutant checks alone on seventh-1, 4 jobs
     - partition
     - SIGNOFF FAIL: mutants 25 of 30 and 12 of 20
     - not run
     - not run
     - not run
     - none
     - 0
     - 156,178
     - *The close behind a boundary frame and the seventh layout*
   * - signoff-16
     - ``b4283b4``, whole sign-off run on seventh-1, 8 jobs
     - partition
     - no verdict: 9 checks passed, then the out-of-memory killer ended its main process beside other jobs
     - not run
     - not run
     - not run
     - none
     - 0
     - 156,178
     - *The close behind a boundary frame and the seventh layout*
   * - mutants-7
     - ``0a102fa``, lock, design, testbench, coverage and mutant checks alone on seventh-1, 2 jobs
     - partition
     - SIGNOFF FAIL: mutants 25 of 30 and 17 of 20
     - not run
     - not run
     - not run
     - none
     - 0
     - 156,178
     - *The close behind a boundary frame and the seventh layout*
   * - signoff-17
     - ``2a11b35``, whole sign-off run on seventh-1, 4 jobs
     - partition
     - no verdict: 17 checks passed, slack among them, then the out-of-memory killer ended its main process with the top's function checks beside it
     - +14.1
     - 0
     - +12.0
     - none
     - 0
     - 156,178
     - *The close behind a boundary frame and the seventh layout*
   * - mutants-8
     - ``0a102fa``, lock, design, testbench, coverage and mutant checks alone on seventh-1, 2 jobs
     - top
     - SIGNOFF PARTIAL: 5 passed, mutants 26 of 30 and 15 of 20
     - not run
     - not run
     - not run
     - none
     - 0
     - 59,920
     - *The close behind a boundary frame and the seventh layout*
   * - clocks-1
     - ``0a102fa``, clock and electrical checks alone on seventh-1, 6 jobs
     - partition
     - electrical passed; the clock check was still in its timing audits when recorded
     - not run
     - not run
     - not run
     - none
     - 0
     - 156,178
     - *The close behind a boundary frame and the seventh layout*
   * - mutants-9
     - ``1b55e4b``, lock, design, testbench, coverage and mutant checks alone on seventh-1, 4 jobs
     - partition
     - SIGNOFF PARTIAL: 4 passed, mutants open (on the pending list) at 25 of 30 and 17 of 20
     - not run
     - not run
     - not run
     - none
     - 0
     - 156,178
     - *First frame after a core reset*
   * - mutants-10
     - ``1b55e4b``, lock, design, testbench, coverage and mutant checks alone on seventh-1, 4 jobs
     - top
     - SIGNOFF PARTIAL: 5 passed, mutants 26 of 30 and 15 of 20
     - not run
     - not run
     - not run
     - none
     - 0
     - 59,920
     - *First frame after a core reset*
   * - eighth-1
     - ``4cd8342``, 8 threads
     - partition
     - GDS
     - +15.9
     - 0
     - +12.3
     - none
     - 0
     - 156,285
     - *A frame behind a close on a row boundary and the eighth layout*
   * - eighth-1
     - ``4cd8342``, 8 threads
     - top
     - GDS, flat timing met in all eight checks
     - +13.2
     - 0
     - +12.7
     - none
     - 0
     - 60,428
     - *A frame behind a close on a row boundary and the eighth layout*
   * - bench-1
     - ``4cd8342``, lock, design and testbench checks of both levels, 4 jobs each
     - both
     - SIGNOFF PARTIAL: 3 passed at each level
     - not run
     - not run
     - not run
     - none
     - 0
     - 156,285 and 60,428
     - *A frame behind a close on a row boundary and the eighth layout*
   * - signoff-18
     - ``90b9666``, whole sign-off run on eighth-1, 4 jobs
     - partition
     - SIGNOFF OPEN: 26 passed, mutants open at 25 of 30 and 17 of 20
     - +16.7
     - 0
     - +12.1
     - none
     - 0
     - 156,285
     - *A frame behind a close on a row boundary and the eighth layout*
   * - mutants-11
     - ``f2ef4c6``, lock, design, testbench, coverage and mutant checks on eighth-1, 1 job, after a
       first try at 2 jobs beside signoff-18 was stopped for memory
     - top
     - SIGNOFF PARTIAL: 5 passed, mutants 26 of 30 and 15 of 20
     - not run
     - not run
     - not run
     - none
     - 0
     - 60,428
     - *A frame behind a close on a row boundary and the eighth layout*

Records of runs that changed the design or the specification:

- *First synthesis of the partition*
- *First placement of both levels*
- *Alignment markers 64 beats apart*
- *Retry models against the tracker*
- *First routing of both levels*
- *First mutant runs*
- *Partition clocks on the spine's mean*
- *First whole sign-off*
- *Partition grid and the top's PHY inputs*
- *Front-end clocks and the drain registers*
- *Load slew and the whole runs of both levels*
- *Mutant survivors of signoff-5*
- *Bump pads, SRAM pin markers and the level runs*
- *Partition supply pins in segments, late drain clocks and the RTL change*
- *Functional-mode repair, late slot clocks and the port-register listing*
- *Partition clock trim and the ECO's port budgets*
- *One-row and realignment checks inside the testbench's runs*
- *Nine RTL faults and the new layout of both levels*
- *Closes, retry records and the fourth change's layout*
- *Partition floorplan for the fourth change*
- *Clock copies, high effort and the fifth and sixth changes' layout*
- *Mutants of the top and the partition's lost sign-off runs*
- *The close behind a boundary frame and the seventh layout*
- *First frame after a core reset*
- *A frame behind a close on a row boundary and the eighth layout*
