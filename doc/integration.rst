Integrating SUVA-TDF
====================

SUVA-TDF is delivered as one hard block, ``suva_tdf``, which contains the spine and four placed copies
of the partition ``suva_link``. You place it as a macro of 587.304 x 489.240 um in ASAP7 and connect four
PHYs, the HBM controller's drain port, an APB4 master, the scan controller and the supplies. The
ports and registers are described in *SUVA-TDF interface*, and the floorplan, the clock tree and the
power grid in *SUVA-TDF floorplan, clocks and power*.

Hand-off views
--------------

``make handoff`` builds every level from the checkout through its GDS and collects the views of the
top level in ``build/handoff/``. The partition's own views, which the top is built from, are in
``build/suva_link/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout of the top, with the four partitions merged in
     - ``suva_tdf.gds``
   * - abstract, with every layer that the block uses blocked over its outline, signal pins on M4,
       M5 and M7, and supply pins that you reach on M9
     - ``suva_tdf.lef``
   * - timing model, one for each corner (slow, typical, fast)
     - ``suva_tdf_slow.lib``, ``suva_tdf_typical.lib``, ``suva_tdf_fast.lib``
   * - netlist of the top, which instantiates ``suva_link`` four times
     - ``suva_tdf.v``
   * - netlist of the partition
     - ``suva_link.v``
   * - parasitics of the top's own nets
     - ``suva_tdf.spef``
   * - parasitics of the partition, for each of its copies
     - ``suva_link.spef``
   * - constraints, one for each mode
     - ``suva_tdf_func.sdc``, ``suva_tdf_shift.sdc``

The timing models are written one corner at a time, so the fast model has the fast clock-to-output.
They count no port driver, so no driver delay is counted twice when your SDC sets its own.

ASAP7 has one set of extraction rules, so each level has one parasitics file, which serves every
corner. To time the block flat, read both netlists, ``suva_tdf.spef`` for the top, and
``suva_link.spef`` once for each of the copies ``u_link0`` to ``u_link3`` with ``read_spef -path``.

The constraints are written from the finished layout with every value resolved, so they source no
script and need nothing else from the build. Each port budget counts from the clock pin of the
register nearest the mean clock arrival at all three corners, which the file names with
``-reference_pin``, and both clocks are propagated.

The kit has no layout for its SRAMs, so the SRAM cells in ``suva_tdf.gds`` are empty cells that
stand for the kit's fakeram abstracts. Replace them with the real SRAMs, which must keep the
abstracts' outline and pins, before you stream out the chip.

The block was closed against the SRAMs' typical Liberty views, derated 10% both ways at every corner,
and the real SRAMs must meet the same figures at every corner. Each cell has a clock-to-output delay
of 218 ps in its view, so 240 ps late and 196 ps early, and every input needs 50 ps of setup and 50 ps
of hold (the derate does not touch the checks). The views give 1.345 pJ for each clock edge, on
``clk`` and for the register file on ``rclk`` and ``wclk`` alike, 0.013 pJ for each input transition,
and no leakage.

.. list-table::
   :header-rows: 1

   * - SRAM cell
     - In each partition
     - In the block
     - Clock to output, late and early
     - Setup and hold
     - Power estimate of the requirements
   * - ``fakeram_256x128``
     - 8
     - 32
     - 240 ps, 196 ps
     - 50 ps, 50 ps
     - 8 mW
   * - ``fakeram_256x64``
     - 1
     - 4
     - 240 ps, 196 ps
     - 50 ps, 50 ps
     - 5 mW
   * - ``fakeregfile_64x64``
     - 8
     - 32
     - 240 ps, 196 ps
     - 50 ps, 50 ps
     - 4 mW

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function mode
     - Shift mode
     - Notes
   * - ``core_clk``
     - 640 ps (1.5625 GHz)
     - 10 ns
     - everything but the APB slave
   * - ``apb_pclk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns
     - APB slave, its side of the register handshake, ``irq``
   * - ``core_rst_n``
     - at least 16 ``core_clk`` cycles low
     - passed straight to the flip-flops' resets by ``scan_mode``
     - asserted asynchronously, released through a synchronizer inside
   * - ``apb_presetn``
     - at least 4 ``apb_pclk`` cycles low
     - passed straight to the flip-flops' resets by ``scan_mode``
     - resets the APB slave alone

Both clocks must run while their reset is low for the minimum length. The block's clock insertion
delay and its clock pin's capacitance are in the timing models. Both reset inputs reach only their
synchronizers in the function mode and are timed to one core period (640 ps) from the port.

Port budgets
------------

A budget is the time that your side takes after the mean clock arrival at the block's registers, in
each direction. The block meets the rest of the period. Inputs are timed with a ``BUFx2_ASAP7_75t_R``
driver.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Function mode
     - Shift mode
     - Output load
   * - PHY receive and retry
     - ``phyN_*``
     - ``core_clk``
     - 240 ps in and out
     - 4 ns
     - 2 fF (4 fF in shift)
   * - drain
     - ``drain_*``
     - ``core_clk``
     - 300 ps in and out
     - 4 ns
     - 4 fF
   * - APB and interrupt
     - ``apb_*``, ``irq``
     - ``apb_pclk``
     - 4 ns in and out
     - 4 ns
     - 4 fF
   * - scan, core chains
     - ``scan_in``, ``scan_out`` except bit 7
     - ``core_clk``
     - hold only
     - 4 ns
     - 4 fF
   * - scan, APB chain
     - ``scan_in[7]``, ``scan_out[7]``
     - ``apb_pclk``
     - hold only
     - 4 ns
     - 4 fF

The PHYs must abut the block's west and east edges, since 240 ps leaves no room for a long route on
your side.

Every budget counts from the mean clock arrival at the block's registers. The drain unit's
registers that ``drain_*`` reaches, and the issue registers behind them, are clocked one buffer later
than the rest, by about one buffer's delay (the latest read 32.2 ps after that mean at the slow
corner in run signoff-7); the budgets above hold with that offset included, so nothing on your side
needs to change for it.

In the function mode ``scan_en`` is low, so the scan ports carry no data that a register keeps, and
only their hold is timed there. Their setup is timed in the shift mode, at 10 ns.

Pins, layers and supplies
-------------------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Order
   * - ``phy0_*``, ``phy2_*``
     - west, link 0 in the upper half, link 2 in the lower
     - M4, 0.240 um apart
     - lane order, lane 0 at the end farthest from the die's middle
   * - ``phy1_*``, ``phy3_*``
     - east, link 1 in the upper half, link 3 in the lower
     - M4, 0.240 um apart
     - as for the west edge
   * - APB, ``irq``, ``core_clk``, ``core_rst_n``, ``scan_*``
     - north, centered on the spine (34.4 um)
     - M5
     -
   * - ``drain_*``
     - south, centered on the spine
     - half on M5 (49.9 um), half on M7 (66.6 um)
     -

Signals use M1 to M7, and M8 and M9 carry the block's supply mesh, so no signal of yours can cross
the block. The supplies are ``VDD`` and ``VSS`` on M9 straps. Connect a
bump pad of at least 16 x 16 um to each of the block's pad sites, in columns 25 um apart that
alternate between ``VDD`` and ``VSS`` and in rows 50 um apart, so that each rail has a pad at most 50
um from the next. The static drop inside the block is limited to 2.4% at the top and 0.6% in each
partition. The drop analysis counts the SRAMs' power from their Liberty views (182 mW a partition),
not from the requirements' estimates in the table above, so the measured drop is an estimate as well.

Scan
----

The block has 40 chains, all shifted with ``scan_mode`` and ``scan_en`` high at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
     - Clock
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - spine, core domain
     - ``core_clk``
   * - ``scan_in[7]``, ``scan_out[7]``
     - spine, APB domain
     - ``apb_pclk``
   * - ``scan_in[8N+15:8N+8]``, ``scan_out[8N+15:8N+8]``
     - link ``N``, eight chains
     - ``core_clk``

The scan flip-flop has only an inverted output, so every stage inverts. A bit reaches ``scan_out``
inverted when the chain's length is odd and unchanged when it is even. The chain lengths and the order
of the flip-flops in each chain are in ``build/LEVEL/scan_chains.tsv``. Clock gates pass the clock
whenever ``scan_en`` is high, and ``scan_mode`` bypasses the two reset synchronizers.

Clock-domain crossings
----------------------

The only crossings are between ``core_clk`` and ``apb_pclk``, inside the block. A core-register access
crosses by a four-phase request and acknowledge handshake on two-flop synchronizers, with the address
and data held until it completes, and each crossing path is bounded to 640 ps. The core reset status
and ``irq`` cross the same way. Every other port is synchronous to the clock in its row of *Port
budgets*, so your side needs no synchronizer.

What is not signed off
----------------------

The sign-off status of each level, with every open item and its best figure, is in the README. Until
it says that both levels pass, treat the views as preliminary.
