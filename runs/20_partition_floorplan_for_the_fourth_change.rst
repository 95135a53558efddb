Partition floorplan for the fourth change
=========================================

The fourth change after the RTL freeze (see *SUVA-TDF specification*, section RTL freeze) grew the
partition to 156,596 cells. On the frozen outline it started at 66.6% of the core, beyond the
floorplan check's 4 points from 62%, and its routed setup missed by 90.5 ps after the ECO (run
pitch-3 in *Closes, retry records and the fourth change's layout*). This record covers the runs that
sized the outline again and changed the bank row, the spine pins and the SRAM clocks. The runs at 4
threads judged each idea at placement and global route; the last run, fourth-1, ran at the 8 threads
of ``make ci`` from ``72237a8``.

Runs
----

Slack is setup at the slow corner in ps, after each stage's repair; "before" is global route before
its repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placement
     - Tree
     - Global route
   * - resize-2
     - outline 254.880 x 240.840 (61.6% at the start), flow of ``a4b6a9f``
     - -22.1
     - -37.2
     - -209.3 before, -126.8
   * - resize-3
     - resize-2 with M2 to M4 kept at 0.20 for the detailed router, not 0.25
     - -22.1
     - -37.2
     - -281.8 before, -214.0
   * - resize-4
     - resize-2 with a placement density of 0.66
     - -19.4
     - -32.0
     - stopped, GRT-0116 up to 146% near (168.7, 10.3)
   * - turn-1
     - resize-2 with the bank SRAMs upside down
     - -23.0
     - -49.2
     - stopped, GRT-0116 up to 138% near (165.3, 21.7)
   * - turn-2
     - turn-1 with the crossbar pins first at the south end
     - -17.8
     - -43.9
     - stopped, GRT-0116 up to 136% near (165.3, 16.0)
   * - turn-3
     - turn-2 with spine pins 4 tracks apart
     - -20.3
     - -50.4
     - -223.5 before, -117.3
   * - flip-1
     - turn-2 with the write data registers in a region above their own pair
     - -26.1
     - -32.5
     - -220.0 before, -81.7
   * - flip-2
     - flip-1 with spine pins 4 tracks apart
     - -34.7
     - -54.2
     - -387.9 before, -97.8
   * - clock-1
     - flip-1 at 8 threads, with each SRAM clock buffer beside its leaf's driver
     - -26.1
     - -32.8
     - -207.1 before, -101.3
   * - clock-2
     - the SRAM clock buffer halfway to the pin, fed one level up for each 30 um
     - -26.1
     - -30.9
     - -244.2 before, -77.5
   * - clock-3
     - clock-2 with a level for each 40 um
     - -26.1
     - -39.1
     - -255.9 before, -103.0
   * - clock-4
     - the SRAM clock buffer at the pin and the long clock wires buffered by the tool's clock net
       repair
     - not judged
     - latency 597 to 1,149 ps, stopped
     - not run
   * - fourth-1
     - clock-2 with a BUFx16f for each SRAM clock, 8 threads (``72237a8``)
     - -26.1
     - -37.7
     - -209.3 before, -70.4

Two later runs from ``72237a8`` at 4 threads, for the next step, did not beat fourth-1 at global
route: density-1, with a placement density of 0.66, placed at -5.1 ps and reached -23.3 ps after the
tree but -78.4 ps at global route (-274.9 ps before its repair); setup-margin-1, with a setup margin of 25 ps
in place of 15, gave -15.1, -35.4 and -82.3 ps.

Fourth-1 routed with 0 router violations, setup -34.3 ps after routing and -33.9 ps after the ECO
(TNS -14,086 ps), hold +7.8 ps, 43,345 um2 of cells at 72% of the free rows.

The crowded corner
------------------

A larger outline alone did not clear the east end of the bank row (resize-2 to resize-4): the
placer fills every region to the same density, so the corner where the bank row meets the spine pins
kept its load. Of the about 980 crowded gcells in the congestion report of resize-4, 922 lie between
x = 150 and 180 um, across the east end of the row at 168.5 um, and within 30 um of the south edge.

The kit's bank SRAM has its 128 read pins on the lower 37 um of its 84 um pin edge. All 1,024 read
wires run to the read registers beside the spine pins, so upright SRAMs sent them along the south
edge, over the other SRAMs, where only M6 runs across. Turned upside down (turn-1), the read pins face
north, and the row's foot holds the write pins. The congestion stayed: of the 717 nets in the crowded
gcells of turn-2 (x from 150 to 172 um, y under 40 um), most of those that touch a named cell are write
pins of sub-banks 0, 1 and 3 (154) and write data registers (about 100), against 45 read pins. The
placer had spread the write data registers along the whole row after the write queue. In resize-2 the registers of sub-bank 0 stood
at x = 72 on average, 50 um east of its channel.

In flip-1 each sub-bank's 256 write data registers stand in a region 16 um tall above their own pair.
The placer's routing estimate fell from 1.387 to 1.216 of its target at the top 1%, the crowded
share of the die from 13% to 5%, and global routing finished. Spine pins 4 tracks apart (turn-3,
flip-2) were worse each time than 3.

SRAM clocks
-----------

Upside down, the bank SRAMs' clock pins lie at the foot of the pin channels, 30 to 90 um from the
nearest register leaf. The flow placed each SRAM's clock buffer at the pin and fed it from the net
above that leaf, which put the wire on the feeding net: in flip-1 sub-bank 0 was clocked at 479 ps
against 379 ps at the register that captures its read data::

   479.4  479.4   clock network delay (propagated)
          u_bank.g_sub_bank[0].g_half[1].u_sram.u_macro/rd_out[18] (fakeram_256x128)
   ...
   -66.6   slack (VIOLATED)   u_bank.bank_rd_data[146]

Beside the leaf (clock-1), the buffer drove the whole wire and the pin's clock slew reached 123 ps.
Halfway, fed one level further up the tree for each 30 um (clock-2), the read paths came to -50 ps
and the slew to 65 ps at global route; a level for each 40 um (clock-3) was worse. The tool's clock
net repair (clock-4) buffered the whole tree again, to latencies of 597 to 1,149 ps. Fourth-1 gives
the far SRAMs the root's BUFx16f.

What is open
------------

In fourth-1 the worst paths after the ECO are capture's start registers (``start_in_write``,
``reserve_position``, -33.9 ps), the deskew SRAMs' write data (-28.2 ps), where hold buffers for the
SRAMs' 50 ps hold stand on the path, and the watchers' ``idle_key`` registers (-27.6 ps). The clock
slew reaches 66.0 ps at a write data register of sub-bank 1 against the flow's 60 ps limit.

Sign-off of the partition
-------------------------

The partition's whole run signoff-11 (``signoff run signoff/suva_link.toml -j6 --record`` on
fourth-1's build, from ``72237a8``, with the open list of ``a4b6a9f``) passed 25 checks and ended
SIGNOFF FAIL on its clock check, with its slack check open::

   OPEN  slack        35 of 36 items passed, 4374 s
           fail setup/func/SS: -0.028364 ns (at least 0), u_capture.start_in_reserve[2]$_DFFE_PP_/QN to u_capture.start_in_write[11]$_DFFE_PP_/D; 817 of 70052 endpoints miss, by 7.312 ns in all
   FAIL  clocks       7 of 10 items passed, 9451 s
           fail port_skew/func/SS/core_clk: 0.069358 ns (at most 0.032), u_bank.bank_rd_data[117]$_DFFE_PP_/CLK at 0.4361, mean 0.3667; 257 of 1577 port registers over
           fail port_skew/func/TT/core_clk: 0.052593 ns (at most 0.032), u_bank.bank_rd_data[240]$_DFFE_PP_/CLK at 0.3319, mean 0.2793; 257 of 1577 port registers over
           fail port_skew/func/FF/core_clk: 0.047299 ns (at most 0.032), u_front.u_rx_input.beat_valid$_SDFF_PP0_/CLK at 0.2775, mean 0.2302; 27 of 1577 port registers over
   SIGNOFF FAIL suva_link (not signed off): 25 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The bench figures were 4.000 accepted blocks a cycle, drain latency 9, spread 0 and retry latency
14; the mutant draws caught 27 of 30 and 14 of 20; the static drop was 0.41% on VDD and 0.46% on VSS;
hold at FF was +7.2 ps. signoff-10 had passed the clock check on the third change's layout, so the
port skew comes with this layout. The clock of ``bank_rd_data[117]`` passes through the bank tree's
gated net and its next two levels, which also drive all eight bank SRAMs' BUFx16f clock buffers (one,
five and two of them), added after the tree was balanced; that load is the likely cause, not yet
measured.
