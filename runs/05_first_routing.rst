First routing of both levels
============================

The flow was extended through clock tree, global route, detailed route, fill and GDS. The first
routed runs (route-1) showed two floorplan faults and one timing miss.

The top's global route stopped with overflow.

.. code-block:: text

   [ERROR GRT-0116] Global route has 218 gcell edges without free tracks

The placer had put 2,321 spine cells in the 7.56 um channel between the upper and lower partitions,
outside the spine, and 803 nets had to leave the spine across 590 tracks. Soft placement blockages now
cover the channel on both sides of the spine. A hard blockage does not work, since endcaps land under
it. The channel then held only taps, and the top routed with no overflow.

The partition routed with 13 router violations, all spacing between SRAMs that abutted with gaps of 0
to 0.02 um, three in the bank row and ten in the deskew block, plus 1,314 of the same kind that the
router does not count. Macros that sit back to back now keep one halo (0.54 um, rounded onto the site
and M4 grids) apart, and the floorplan script stops if two SRAMs are closer.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Routed WNS (ps)
     - Hold WNS (ps)
     - Router violations
     - Overflow
   * - route-1
     - partition
     - +0.7
     - +10.1
     - 13
     - none
   * - route-1
     - top
     - not routed
     - not routed
     - not routed
     - 218 edges
   * - route-2
     - partition
     - +2.1
     - +12.5
     - 0
     - none
   * - route-2
     - top
     - -5.0
     - +12.5
     - 0
     - none

The top's remaining miss is on PHY inputs of ``u_link0`` and ``u_link1`` (``phy_rx_data[360]``,
``[377]`` and ``[79]``, -5.0 to -2.2 ps). The top's tree reaches the partitions' clock pins at about
134 ps and their registers 387 ps later, 24 ps before the spine's mean arrival, so the PHY input
budget, which counts from that mean, pays the difference. Inside the partition the same input also
carries a hold delay cell. Neither the tree's offset nor the delay cell has been fixed, and the miss is
listed as open.

On the partition the global route's estimate read -198 ps and the extracted route -9 ps, which the
routed repair closed. The guides send about 1,000 nets round the bank row, because only M6 crosses the
SRAMs, so slack at global route is not a reliable guide for this block.
