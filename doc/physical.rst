SUVA-TDF floorplan, clocks and power
====================================

SUVA-TDF is built in two levels. The partition ``suva_link`` is hardened once and placed four times
around the spine, and the top level ``suva_tdf`` places the spine's own cells in a column between the
copies. This document derives the floorplan of both levels from the data flow, then the clock tree, the
port budgets of the partition, the power grid and the idle power estimate. The function, the cycle
tables and the ports are in the specification (*SUVA-TDF specification*) and the interface description
(*SUVA-TDF interface*). Lengths are in um, times in ps.

Partition floorplan
-------------------

Outline
~~~~~~~

The outline is sized for 62% starting utilization, with cells, taps and SRAMs counted over the core.
It was fixed at RTL freeze and sized again for the netlist of the fourth change after the freeze
(see *SUVA-TDF specification*, section RTL freeze), which started at 66.6% of the frozen outline.
The SRAM sizes are those of the kit's LEFs, and the cell area is that netlist's.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Size
     - Area (um2)
   * - ``fakeram_256x128`` (bank)
     - 8
     - 16.72 x 84.00
     - 11,236
   * - ``fakeram_256x64`` (retry table)
     - 1
     - 16.72 x 42.00
     - 702
   * - ``fakeregfile_64x64`` (deskew)
     - 8
     - 8.36 x 28.00
     - 1,873
   * - standard cells (156,596, of which 34,118 flip-flops) and taps
     -
     -
     - 23,343
   * - total
     -
     -
     - 37,154

At 62% the core needs 37,154 / 0.62 = 59,900 um2. The partition's shape is set by the die, which is
1.2 times as wide as tall with two partitions on each side of the spine (see *Die* below). The
partition is 254.880 wide and 240.840 tall, and its core, 1.08 in from each edge, is 252.720 x 238.680
= 60,319 um2, which gives 61.6%. The width is 590 times 0.432, the common multiple of the site width
(0.054) and the M4 and M5 pitch (0.048), and the height is 892 rows of 0.27, so mirrored copies land
on the top's sites and tracks. The frozen outline was 244.512 x 232.200.

The plan's estimate was 65,000 cells, and the netlist has 2.4 times as many. Most of the difference is
flip-flops: capture's staging, its saved partial words and frame records, the bank write queues and
the retry tracker's record queue hold most of the 34,118, and the scan flip-flops take about half of
the cell area.

Macros and units
~~~~~~~~~~~~~~~~

Every SRAM of the kit has its signal pins on its west edge on M4 and its supply rails on M4 across its
width, with M1 to M4 blocked over the whole macro. M5 and M6 are therefore free over the SRAMs, and a
mirrored (MY) SRAM has its pins on its east edge. On the bank SRAMs the 128 read pins take the lower
37 um of the 84 um pin edge, the 128 write data pins the next 37 um, and address, enables and clock
the top 5 um. In the partition's own frame (R0) the PHY edge is
west, the spine edge is east, and the die's middle is south.

.. list-table::
   :header-rows: 1

   * - Group
     - Place
     - Orientation
     - Reason
   * - eight bank SRAMs
     - one row along the south edge from x = 1.08, four pairs with an 8.0 channel between the two
       SRAMs of a pair and 0.56 between pairs, 167.5 wide and 84.0 tall
     - R180 on the left of a pair, MX on the right: upside down, so the read pins are at the top of
       the row
     - A pair is one sub-bank (two 128-bit halves of a word), so its 2 x 139 inputs share one
       channel. The fast-corner hold of the SRAM inputs needs about five buffers an input, which the
       8.0 x 84 channel holds. All 1,024 read wires run to the read registers beside the spine
       pins; upright, they left the row along its south edge and crossed the other SRAMs on M6
       alone, which overflowed at the row's east end (runs pitch-3, resize-1). Upside down they leave
       at the top, beside the open rows above. An SRAM turned upside down stands half an M4 pitch
       (0.024) off the grid, so that its pins stay on the tracks.
   * - input registers and watchers
     - a 12.0 strip along the west edge, above the bank row
     - 
     - The PHY bus enters here and is registered at the pin, so cycle 0 is short.
   * - eight deskew SRAMs
     - a block four wide and two high right behind the input strip (x from 13.12), 46.0 x 56.56,
       centered between the bank row and the north edge (y from 130.1), in pairs facing 6.0
       channels, lanes 0 to 3 in the upper row and 4 to 7 in the lower
     - MY, R0, MY, R0 by column
     - The SRAM write in cycle 1 comes straight from the input register, so it must lie within a
       cycle's wire of it.
   * - retry SRAM
     - east of the deskew block, 6.0 above the 16.0 band of write data registers over the bank row
     - MY (pins east)
     - It lies between the frame unit and the west edge, so the table write from the tracker is
       short and the request register stays near the PHY edge. Inside the band it would split the
       second sub-bank's write data registers and crowd their wires past its west edge.
   * - frame unit, CRC, gearbox, descrambler
     - the middle of the partition, east of the deskew block
     -
     - They form the path from the deskew read (cycle 2) to the retry decision (cycle 12).
   * - capture, staging, bank write queues
     - the south end of the east edge, east of the bank row and above it
     - 
     - The crossbar and bank pins are there, nearest the die's center.
   * - each sub-bank's 256 write data registers
     - a region 16.0 tall above their own pair, as wide as the pair
     -
     - They drive only their pair's write pins. Left to the placer they spread along the whole row
       behind the write queue, and their wires crossed the other SRAMs low in the row (run
       turn-1). The region is inclusive: other cells may stand in it too.

SRAMs that stand back to back, between bank pairs, between the two deskew pairs and between the two
deskew rows, are kept at least 0.54 apart (the halo, rounded up onto the site and M4 grids, 0.55 to
0.56). Each SRAM's M4 supply rails run to 0.048 from its edge, and wide M4 needs 0.072 to the next
SRAM's obstruction, so abutting SRAMs would break the router's spacing rules on M1 to M4. The gap is
no wider than the two halos, so no row opens between the SRAMs. The floorplan stops if any two SRAMs
stand closer.

The channels between SRAM pairs carry a soft blockage, so that only repair buffers are placed in them.

Pins
~~~~

Both pin edges are vertical, so pins lie on M4, the horizontal layer under the top's routing.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Pins
     - Pitch
     - Span
   * - ``phy_rx_data`` (lane 0 first), ``phy_rx_valid``, ``phy_retry_ready``, ``phy_retry_valid``,
       ``phy_retry_seq``
     - west, from the north end of the core downward
     - 547
     - 5 tracks (0.240)
     - 131.0, from 239.2 down to 108.2, 23.1 above the bank row
   * - ``xbar_*``, ``core_clk``, ``bank_rd_data``, ``bank_rd_row``, ``bank_rd_valid``, ``bank_wr_*``
     - east, from the south end upward
     - 892
     - 3 tracks (0.144)
     - 128.3, from 2.1 to 130.4: crossbar to 53.3, ``core_clk`` at 53.5, read data from 53.6 to
       90.3 beside the SRAMs' read pins, write pins from 92.1, beside the write queue above the row
   * - ``csr_*``, ``core_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - east, above the previous group
     - 138
     - 4 tracks (0.192)
     - 26.3, from 131.5 to 157.8

Each lane's 66 receive pins take 15.8 of the west edge, so lanes 0 to 3 lie above lanes 4 to 7 as the
two rows of deskew SRAMs do.

Top floorplan
-------------

Die
~~~

The die holds two partitions on each side of the spine column, a strip for the PHY port buffers along
the west and east edges, and a plain channel between the upper and lower pair.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Value
     - Derivation
   * - die width
     - 587.304
     - 2 x (4.320 + 254.880) + 68.904
   * - die height
     - 489.240
     - 2 x 240.840 + 7.560
   * - width over height
     - 1.200
     -
   * - spine column
     - 68.904
     - 520 drain pins on M7 at 0.128 need 66.6, see *Pins of the top*
   * - middle channel
     - 7.560
     - at most 10, and the upper copies start on a multiple of 2.16 (8 rows)
   * - port-buffer strips
     - 4.320
     - ten times 0.432, one column of buffers in front of each PHY edge

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left
     - PHY edge
     - Bank row
   * - ``u_link0``
     - R0
     - 4.320, 248.400
     - west
     - along the middle channel
   * - ``u_link1``
     - MY
     - 328.104, 248.400
     - east
     - along the middle channel
   * - ``u_link2``
     - MX
     - 4.320, 0.000
     - west
     - along the middle channel
   * - ``u_link3``
     - R180
     - 328.104, 0.000
     - east
     - along the middle channel

In every orientation the PHY edge is on the die's outer edge and the spine pin group lies at the end of
the spine edge nearest the die's center. The four bank rows line the middle channel, and the four
``core_clk`` pins stand 34.5 across and 57.3 along the spine from the center, so every copy sees the
same distances to the crossbar and to the clock. The right copies start at 0.216 plus a multiple of
0.432, which keeps their mirrored pins on the top's tracks. In lane order, lane 0 is at the end of
each PHY edge farthest from the middle channel.

The spine holds three groups of units along its height, in the order of the drain's cycle table:

- The APB slave, the core registers and the reset synchronizers lie at the north end, beside the
  APB, clock and scan pins.
- The crossbar, the bank scheduler and the center register stages (cycles 1 and 6 of the drain) lie
  at the center, between the four spine pin groups.
- The drain engine, its output FIFO and the queue pointers lie at the south end, beside the drain
  pins. The queue pointers sit with the drain because its issue stage reads every queue's head row and
  byte count (1,216 bits) each cycle, while only the commit and credit channels (84 bits a partition)
  come from the center.

The middle channel outside the spine carries a soft blockage on each side, so only repair buffers are
placed there. Without it the placer put 2,321 spine cells in the channel beside the partitions, and
the global route failed because their 803 nets had to cross the spine's edge over 590 free tracks.
The blockage is soft because the taps' endcaps stand at the ends of the channel's rows.

Pins of the top
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Layer
     - Pins
     - Pitch
     - Span
   * - ``phyN_*``
     - west for links 0 and 2, east for 1 and 3, each in line with the partition pin that it feeds
     - M4
     - 4 x 547
     - 0.240
     - 131.0 a link
   * - APB, ``irq``, ``core_clk``, ``core_rst_n``, scan
     - north, centered on the spine
     - M5
     - 179
     - 0.192
     - 34.4
   * - drain, first half
     - south, centered on the spine
     - M5
     - 520
     - 0.096
     - 49.9
   * - drain, second half
     - south, centered on the spine
     - M7
     - 520
     - 0.128
     - 66.6

Each PHY port drives a buffer in the strip that lies at the same height as its partition pin, so the
top's part of a PHY path is one buffer and about 4.5 of wire.

Signals along the spine
~~~~~~~~~~~~~~~~~~~~~~~

Each partition has 1,011 signal bits on its spine edge (391 in, 620 out, as listed in *SUVA-TDF units*),
4,044 for the four. Of these, the three word buses (the crossbar write, the bank write and the bank
read, 267 to 271 bits each) make 3,220, which is the traffic that the spine must carry between the
partitions, the crossbar and the drain.

.. list-table::
   :header-rows: 1

   * - Port group
     - In
     - Out
   * - ``xbar_slot``, ``xbar_wr_*``
     - 2
     - 271
   * - ``xbar_commit_*``, ``xbar_credit_*``
     - 28
     - 56
   * - ``bank_wr_*``, ``bank_rd_valid``, ``bank_rd_row``, ``bank_rd_data``
     - 278
     - 256
   * - ``csr_*`` and the global settings
     - 82
     - 37
   * - ``core_rst_n``
     - 1
     -
   * - total
     - 391
     - 620

The vertical demand differs along the spine. The table counts the bits that run past a horizontal line
in each segment, with the units placed as above.

.. list-table::
   :header-rows: 1

   * - Segment
     - Signals running along it
     - Bits
   * - north, above the upper pin groups
     - register bus to the links (49 request, 36 settings, 148 response), queue register access (87),
       link scan chains and resets (70)
     - 390
   * - center, between a pair's pin groups and the crossbar
     - that pair's spine pins (2 x 892), the register bus, queue access, scan and resets of the far
       pair (280)
     - 2,064
   * - south, below the lower pin groups
     - read data of the four banks (1,024), commits and credits (336), retired-write counts (129),
       queue access (87), the issue to the bank scheduler (11)
     - 1,587

The spine's own vertical tracks across 68.904 are 1,914 on M3 (0.036), 1,435 on M5 (0.048) and 1,076
on M7 (0.064). The M5 straps (two of 0.12 every 5.4) leave 94% of M5, the M7 straps (two of 0.544
every 10.8) leave 89% of M7, and about half of M3 is taken by the cells' own connections. That gives
about 957 + 1,346 + 955 = 3,258 tracks, so the center segment would fill 63% of them. The partitions
use only M1 to M6, and their abstract blocks only those layers, so M7 over the partitions is the top's.
Each partition adds 3,820 M7 tracks (3,390 after straps) across its width. The 50 of each partition
next to the spine, over which the pin groups' wires leave the spine, add 2 x 693 tracks, and with them
the center segment fills 44% of about 4,640 tracks. The drain pins take M5 and M7 at the south edge for
the same reason. These counts are estimates from the port widths, and the global router's congestion
report on the top replaces them.

Clocks
------

Core clock
~~~~~~~~~~

Each level's tree is built by the tool's clock tree builder from the ``core_clk`` pin, with LVT
buffers (``BUFx4f`` to ``BUFx12f``, and ``BUFx16f`` at the root). The builder aims at a slew of 50 at
the register pins and a skew of 25, under the limit of 60 at every pin of the tree. Clock wires are
routed on M4 to M6 in the partition and on M4 to M7 at the top, and are estimated as M5 until they are
routed.

In the partition the clock pin stands at 53.5 on the east edge. In run sixth-1 the tree reaches the
34,162 registers through 1,961 buffers. On the routed partition the latency at the slow corner runs
from 308 at an SRAM clock pin to 421 at a register, and the largest slew is 66.0, at a bank SRAM's
clock pin, over the flow's limit of 60.

At the top ``core_clk`` enters at the spine's north edge, and the tree reaches the spine's registers and
the four partitions' ``core_clk`` pins. The partition's timing view gives the insertion delay from its
clock pin to its registers (325 to 408, with the input slew), so the top's tree delivers the clock to
each partition pin earlier than to the spine's registers, and the spine and the partitions should see
the same mean arrival at their registers. Port budgets count from that mean arrival, so they add up
across the boundary without a latency term.

The tree builder balances each partition pin by the latest register of the view, which leaves the
partition's registers about 20 early on the whole. The partition's views therefore carry the mean
latency of its registers behind the clock pin (336 at the slow corner), and the flow delays each
partition pin with ``BUFx4f`` buffers until that mean lies within 8 of the spine's. It does so after the
tree and again after the global route. Extraction reads the spine's deep tree (a mean of about 560)
shorter than the global route's estimate, so the ECO stage on the routed database takes delay buffers
out again, nearest the pin first, and routes the changed clock nets. In the routed top of run signoff-3
the four copies' registers lie 10.1, 9.6, 0.4 and 0.1 after the spine's mean arrival.

The PHY inputs have the least room of the partitions' ports. The PHY edge leaves the top 40 of its 240
input budget for the port buffer, which is a ``BUFx4f`` because repairs leave port buffers as they are
and the smallest buffer is too slow for the long wires to the retry tracker. Hold repair after the
tree and the global route, which saw the copies' clocks later than the ECO stage leaves them, had put
hold buffers on many of the inputs as well.
The ECO stage therefore takes out each hold buffer on a PHY input that the input does not need to keep
the hold margin and 5 more (1,233 in run signoff-3), and gives every remaining buffer between a PHY
input and its partition its SLVT twin, which has the same footprint. Aligning the copies 8 after the
spine's mean was also tried (run eco-2). It helped the top's own timing, whose port budgets count from
the spine's registers alone, but flat timing, whose mean counts the partitions' registers too, missed by
more (-12.9), so the copies stay on the spine's mean.

A delay buffer moves a copy by 16 to 21 at the slow corner, which left ``u_link1`` 16.5 late in run
head-11, since its last buffer would have put it 8.9 early, outside the tolerance. From run head-12
the ECO stage takes a buffer out whenever that brings the copy nearer to the spine's mean, and then
trims each copy by giving its delay buffers, from the pin outward, their faster or slower twins, which
have the same footprint, until the copy lies within 2 of the spine's mean. In run head-12 the copies
lie 1.6, 2.1, -0.1 and 0.1 from it.

The drain port has the other tight budget at the top. ``drain_ready`` enables all 1,024 drain data
registers in the cycle it arrives, through about 200 of buffering at the slow corner, and flat timing
counts the top's ports from a register in a partition copy, since the copies' registers outnumber the
spine's and arrive 7 to 19 after them in the routed top. The tree therefore gives the drain data
registers their own ``BUFx8`` after each of their leaf nets (27 buffers), which clocks them about 30
later at the slow corner. Their outputs to the drain port had time to spare. In run head-4 this took
flat timing on ``drain_ready`` from -11.0 to -8.0 and the top's own timing from +2.7 to +7.1. Most of the
gain went back into the path itself, since hold repair put a buffer on ``drain_ready`` ahead of its
fanout (17 at the slow corner) and the repaired fanout came out one level deeper.

The same offset costs the drain outputs hold in flat timing at the fast corner, where the copy's
reference register is clocked about 70 later than the drain registers: in run head-5 flat timing read
the hold of ``drain_bytes[1]`` at -1.33 where the top's own timing read +27.8. The flow therefore times
the drain outputs' hold with 34 more than the constraints ask (the offset and 5), so that hold repair
pads them; the constraints, and sign-off, keep the budgets. In run head-6 this met flat hold in both
modes (+10.1 at worst, inside a partition) and took flat setup on ``drain_ready`` from -8.04 over 117
endpoints to -9.53 over 73. A setup margin of 16 on the drain port as well (run margin-1) left flat
setup at -22.5, so it was not kept. From run head-10 the margin is 10: with the drain registers
clocked late, flat timing of head-9 read 53.6 of hold at the drain outputs, and the margin had put a
hold delay cell between the port buffer and the pin of ``drain_data[579]``, 77.8 of its path.

From run head-9 the ring's count and read pointer and the output's queue and byte count, which
``drain_ready`` reaches through four more gates in its cycle, share the drain data registers' late
buffers (``late_clock_registers``), since head-8 missed setup from ``drain_ready`` to the ring's count by
15.4. The drain unit's control sits in the middle of the spine, about 185 um north of the drain pins,
so the path crosses that distance in buffers before its last gates. A register whose leaf net is
itself late then lands further out: in the top's run signoff-7 ``ring_count[3]``, alone on a leaf net
18 later than most, was clocked 32.2 after the mean arrival of the level's registers, against the 32 at
most that sign-off allows a register on a port path. Sign-off lists such registers as clocked apart for
pin timing, with a reason, and times their paths in full; the top's configuration names the
register groups of ``late_clock_registers`` there, so that the skew limit holds for every other port
register. In run head-10 ``drain_ready`` missed setup into the slot pointer and its four copies by 3.5,
which lie about 320 um north of the drain pins, so from head-11 these, the slot flags, the count of
reads in flight, and the issue registers that the copies reach within 70 ps are clocked late too
(73 late buffers for 1,109 registers in head-11, 58 in head-13), and are listed with the others. Moving the drain control next
to the drain pins would take the need away, and is left open.

Flat timing and the top's own timing also take different reference registers for the port budgets.
The top's timing takes one in the drain ring, which shares most of its tree with the drain registers,
and flat timing one in a partition copy, which shares only the trunk. On ``drain_data[671]`` in run
eco-2 the top's timing credited 51.4 of clock reconvergence pessimism and flat timing 17.7. From run
head-12 the ECO stage repairs the drain outputs against a budget 40 tighter and the PHY inputs against
one 10 tighter, while the constraints keep their budgets. ``drain_ready`` is not tightened: in run
eco-1 the repair gained nothing on its paths into the drain data registers and was taken back whole,
and in run eco-4 a budget 10 tighter ended 2 worse.

Hold repair at the global route can put a buffer between the ``drain_ready`` pin and its port buffer,
where it delays every path of the input. In run head-13 such a buffer took 17.7 of setup from all of
them at the slow corner, while they kept 21.2 of hold at the fast corner. The top's ECO stage takes
such buffers out while the paths through them keep the flow's hold margin, and routes the pin's net
again.

The flow times the top and the partition with ``scan_en`` free, so that shift paths are repaired
as well. The layout tool then takes the two inputs of some gates for separate signals, where with
``scan_en`` held at 0, as in the functional mode, it finds that they carry one signal and times them
as switching together, up to 24.4 slower on one XNOR of the partition (run flat-joint). From run
head-10 the ECO stage therefore repairs setup first with ``scan_en`` held at 0, and then with it free.

Sign-off's extraction reads some nets slower than the flow's own: in the partial top run signoff-4 one
net, an ``INVx1`` driving 115 um to two gates, read 325.3 of slew at the slow corner against the
library's 320, where the flow reads 299.3. The net lies behind ``scan_mode``, which the flow's
constraints hold at 0, so that the flow's timing gave it no transition at all. From ``84f565b`` the ECO
stage at both levels lifts that case analysis, reads the slew at every load pin, and gives the driver of
each data net above 280 its SLVT twin, which has the same footprint and needs no new wires. In run
head-5 this swapped one driver in the partition (an SRAM write-data buffer at 282.4 after the swap,
the one load pin left above 280) and that ``INVx1`` at the top.

SRAM clock pins join the register tree as leaves, beside the registers that drive and capture them,
and not a separate macro tree. A separate tree would clock the bank SRAMs tens of ps away from the
bank's input registers and cost hold buffers in the pin channels. The flow takes the 25 SRAM clock pins
of the partition off the clock net before the tree is built. Afterwards each pin gets a ``BUFx16f`` of
its own, clocked like the net that feeds the nearest register leaf. The bank SRAMs' clock pins lie at
the foot of the pin channels, 30 to 90 from the nearest leaf, so the buffer stands halfway along that
wire, and a pin takes its clock one level further up the tree for each 30 of it, up to the last tree
buffer below the clock gate. The SRAM buffers never load the tree's own nets. Each net that they take
their clock from gets a copy of its driver beside it, a ``BUFx16f`` on the same input, which drives
only SRAM buffers, so that the long SRAM clock wires do not slow the registers of the bank's subtree
and leave its ``bank_rd_data`` port registers late against the port registers' mean arrival.

Clock gates
~~~~~~~~~~~

Each gated region has one ICG (``suva_clock_gate``) near the root of the tree, with its enable computed
one cycle early and registered beside the gate. The spine's per-entry gates and the partition's gates
for the deskew header flops, listed below, sit at their entries with registered enables of their own.
A gate near the root receives the clock earlier than its registers by most of the insertion delay, so
an enable computed in the region's own logic would have a cycle less that delay. The registered enable
leaves only the wire from the enable register to the gate. The rows of the retry tracker's record queue
are the exception. Their gates sit at their rows and are enabled by the write decoded in the same
cycle, which settles early enough (about 170 ps of slack at placement) to leave room for the
gate's earlier clock. Each enable is forced on while its region is in reset, and the gate's test
enable is ``scan_en``, so every flop shifts.

.. list-table::
   :header-rows: 1

   * - Level
     - Gated regions
   * - partition
     - deskew read, gearbox, slip and lock, descrambler, frame, CRC, retry tracker, capture, bank,
       registers, the watchers' marker patterns and lock masks, which run only when a lane's slip
       offset moves, the input register, which runs in every cycle without a beat, the front end's
       beat registers in the watchers, lock and deskew, which run only in the cycles that a beat can
       move them, the lane history, which runs after each deskew read, and
       one gate for each group of eight deskew header entries, enabled while the write pointer is in
       the group, and one gate for each row of each bank of the retry tracker's record queue, enabled
       by its write
   * - spine
     - core registers, bank scheduler, queues, drain, and one gate for each entry of the drain's
       output FIFO and of the queues' event buffers, enabled by its write

Other clocks and limits
~~~~~~~~~~~~~~~~~~~~~~~

``apb_pclk`` reaches only the APB slave and its half of the register handshake at the north end, with a
small tree of its own. In scan shift both clocks run at 10 ns (100 MHz).

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
   * - clock slew at every pin of the tree (buffers, gates, SRAM and flop clock pins), slow corner
     - 60 ps
   * - registers on port paths, from the mean arrival, every corner
     - 30 ps
   * - setup and hold uncertainty
     - 20 ps and 8 ps
   * - hold repair margin, fast corner
     - 10 ps

The tree is built to the slew limit at the slow corner, so that it holds at every corner.

Port budgets of the partition
-----------------------------

The top's budgets are locked: PHY 240 in and out, drain 300, APB 4 ns, every port 4 ns in shift. An
input budget is the time that the outside takes after the mean clock arrival, so the block has the
period less the budget and the 20 setup uncertainty.

The top's part of a PHY path in front of the partition is the port buffer in the strip and about 4.5 of
wire, about 40 at the slow corner. The partition's PHY budget is therefore 240 + 40 = 280, which leaves
640 - 280 - 20 = 340 inside the partition for the wire from the pin to the input register (cycle 0) and
for the request register to the pin (cycle 13). Both registers lie within the 12.0 strip at the PHY
edge.

The crossbar, bank, register and reset ports are registered on both sides, as the drain's cycle table
shows (cycles 1 to 2 and 5 to 6). A path from a spine register to a partition register has 640 - 20 =
620, split into 300 outside and 320 inside the partition. The spine's side is the longer, since it runs
from the crossbar across half the spine and along the pin group, up to about 120. The partition's side
is the wire from its pin to the boundary register within a few um of the edge.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Mode
     - Input delay (max, min)
     - Output delay (max, min)
     - Inside the partition
   * - ``phy_rx_valid``, ``phy_rx_data``, ``phy_retry_ready``
     - ``func``
     - 280, 0
     -
     - 340
   * - ``phy_retry_valid``, ``phy_retry_seq``
     - ``func``
     -
     - 280, 0
     - 340
   * - ``xbar_*``, ``bank_*``, ``csr_*``, ``core_rst_n``
     - ``func``
     - 300, 0
     - 300, 0
     - 320
   * - ``scan_in``, ``scan_out``
     - ``func``
     - 300, 0
     - 300, 0
     - 320
   * - every port
     - ``shift``
     - 4,000, 0
     - 4,000, 0
     - 5,980

These budgets hold in all four placements, because mirroring keeps the PHY edge outside, each PHY pin
opposite its own port buffer, and the spine pin group at the same distance from the crossbar. Flat
timing across both levels, with each copy's parasitics, checks the sum.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Level
     - Use
   * - M1, M2
     - both
     - rails along the rows, 0.018 wide
   * - M5
     - partition
     - vertical straps, 0.12 wide, one of each net every 1.35, which cross the SRAMs' M4 rails
   * - M5
     - partition
     - vertical straps over each deskew SRAM, 0.312 wide, one of each net every 1.08
   * - M5
     - top
     - vertical straps, 0.12 wide, one of each net every 5.4
   * - M6
     - both
     - horizontal straps, 0.288 wide, one of each net every 5.4; in the partition each strap is cut
       into 16 supply pins of about 15
   * - M7
     - top
     - vertical straps, 0.544 wide, one of each net every 10.8, crossing the partitions' M6 pins
   * - M8
     - top
     - horizontal mesh, 1.6 wide, one of each net every 10
   * - M9
     - top
     - vertical straps, 1.6 wide, under the bump columns

The chip's bumps are 16 x 16 pads on the M9 straps, in columns 25 apart that alternate between VDD
and VSS and in rows 50 apart, so each rail has a pad at most 50 from the next. M9 may be at most 2 wide,
so each pad is drawn as its strap and three bars 1.4 wide on either side, joined along its top and
bottom edges, with slots of 1 between them, which the technology's spacing table asks of M9 wider
than 1. The array covers the
die: 23 columns of 10 on 587.304 x 489.240 leave 10.7 and 11.6 to the edges, with 120 pads for VDD and
110 for VSS.

The static drop is limited to 3% of the supply, shared as 0.6% in the partition and 2.4% at the top.
The SRAM power is an estimate.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Each (estimate)
     - Per partition
   * - ``fakeram_256x128``
     - 8 mW
     - 64 mW
   * - ``fakeram_256x64``
     - 5 mW
     - 5 mW
   * - ``fakeregfile_64x64``
     - 4 mW
     - 32 mW
   * - total
     -
     - 101 mW, 404 mW for the die

The SRAMs alone draw 404 mW over 0.2674 mm2, 1.5 W/mm2 over the die (1.8 W/mm2 over a partition and
4.6 W/mm2 in the bank row), about 580 mA at 0.7 V, and the logic of about 680,000 cells adds to that.
The top's mesh carries the whole current from the bumps through thin M9 and M8, while the partition's
grid carries only its own current from M6 pins that the M7 straps feed every 10.8. A mesh of this
pitch, fed by 16 um pads at 50 um, drops about 1.3% at 1.6 W/mm2, so 2.4% covers a total density of
about 3 W/mm2, the SRAMs' 1.5 and up to 1.5 of logic.

In the partition the M6 pins are the sources, so its drop lies between a cell and the nearest M5 strap,
along the thin M1 and M2 rails. With one M5 strap of each net every 5.4, the whole sign-off run
signoff-1 read 2.9% at the deskew SRAMs, whose 8.36 um wide M4 rails met one strap of each net, and up
to 1.5% at cells in the pin channels between them. The partition's M5 straps therefore lie every 1.35,
and each deskew SRAM has dense straps of its own. The whole run signoff-3 read 0.50% (3.5 mV) with this
grid. The top's runs of signoff-3 and signoff-5 read 1.41% and 1.35% (on VSS) against its 2.4%, but
signoff-5 counted only the spine's own 28.6 mW, since it found no run of the partition tied to the GDS
it places. signoff-6 counts each partition's 229.4 mW from its own run
(182 mW of it in the SRAMs' Liberty, above the estimate in the table), 946 mW in all or 3.5 W/mm2,
and reads 13.39% on VDD and 9.94% on VSS. The spine's cells drop at most 7 mV, the top's cells over
the channels up to 52 mV, and the partitions' pins 84 to 94 mV, so the estimate above for this mesh
does not hold, and the mesh over the partitions must be made far denser.

The drop analysis draws a hardened block's current at the middle of each of its supply pin shapes.
With each M6 strap one pin across the whole partition, signoff-6 drew each partition's 328 mA at a
single column of nodes down its middle, so that the top's M8 carried it all sideways to that column,
which a partition never does: its cells draw their current all over its area. A trial on the
signoff-6 layout, with the analysis's own resistances and power, read the partitions' nodes at 94 mV
below the supply with whole straps, 22 mV with each strap cut into 8 pins and 18 mV with 16. The
partition's M6 straps are therefore cut into 16 pins each, at an M5 strap of the other net where the
strap has no via, with a 0.3 gap; each piece stays joined to the M5 straps under it, and the top's M7
straps, one of each net every 10.8, cross every piece. The top's M8 mesh, which carries the bumps'
current across the partitions, went from one strap of each net every 25 to one every 10 at the same
time; M8 and M9 carry no signals, so this costs no routing.

With both changes, the whole runs signoff-7 read 0.46% (3.2 mV) in the partition, fed over its 1,360
pin pieces, and 0.97% on VDD and 1.20% on VSS at the top, counting 947 mW with each partition's
229.9 mW from its own run, within the 0.6% and 2.4% above.

Idle power
----------

In idle (links locked, no frames) only the following flip-flops run: the input register, the watchers,
the deskew FIFO write path and pointers, each lane's history registers (the previous raw chunk, 66
bits, and the descrambler state, 58 bits), the retry timer while a request is outstanding, and the
capture flush timers while a source has open bytes. Beats are at least two cycles apart, so of the
front end only a few control flops are clocked in every cycle. The input register, watchers, lock
state, pointers and history registers are clocked in every other cycle at full rate, and of the
deskew header flops only the group of eight entries that the write pointer is in. The table counts the
flip-flop bits of the RTL by unit, clocked at full load (every gate enabled) and in idle at full rate
with no request outstanding, where a bit clocked in every other cycle counts as half.

.. list-table::
   :header-rows: 1

   * - Unit
     - Full load
     - Idle
   * - input register
     - 530
     - 266
   * - watchers, lock counts and offsets
     - 493
     - 250
   * - history registers (8 x 124)
     - 992
     - 496
   * - deskew write path, pointers, header flops
     - 1,457
     - 302
   * - deskew read, gearbox, slip, descrambler, marker patterns
     - 3,456
     - 0
   * - frame and CRC
     - 1,745
     - 2
   * - retry tracker
     - 1,136
     - 4
   * - capture and staging
     - 17,160
     - 63
   * - bank write queues and inputs
     - 3,783
     - 279
   * - registers and reset
     - 451
     - 40
   * - link total
     - 31,203
     - 1,702
   * - spine crossbar
     - 1,086
     - 1,086
   * - spine queues, bank scheduler, drain
     - 19,001
     - 300
   * - spine registers, APB slave, reset
     - 285
     - 155
   * - die total (four links and the spine)
     - 145,184
     - 8,349

The flow's netlists, from slightly earlier RTL, have 30,708 flip-flops in the partition and 21,548 in
the spine. Clocked bits give an idle ratio of 5.8%. The front end's data still toggle in idle as at
full load, because idle blocks are scrambled, and leakage counts in both terms, so the standard-cell
power ratio lies well above the ratio of clocked bits. The front end's bits are 63% of the idle count,
and the input register, which takes every beat, is a fifth of them. The crossbar's registers have no
clock gate and are 13% of the idle count. A request outstanding in idle clocks the whole tracker (1,132
bits) of its link. This is an estimate, and the power runs on the routed netlists with the idle and
workload activity replace it.

SLVT share
----------

SLVT cells are at most 28% of each level's cells, counted on the final netlist without fill, tap and
decap cells (``make check-slvt``). The netlists of run sixth-4 have 15.0% of 196,029 cells in the
partition and 13.3% of 104,459 in the spine. SLVT leakage counts in both terms of the idle ratio
and weighs most in idle, so SLVT cells are kept to paths that miss timing with LVT and RVT.
