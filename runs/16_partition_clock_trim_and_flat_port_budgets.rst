Partition clock trim and the ECO's port budgets
===============================================

These runs take up the last miss of flat timing on head-11: functional setup at the slow corner,
-6.03 ps over 78 port endpoints of the top (four drain outputs, 64 paths from ``drain_ready`` into the
drain registers and ten PHY inputs of ``u_link0`` and ``u_link2``), where the top's own timing met
every one of them. Every layout was built at 6 threads. Only the top's stages changed, and the
partition is head-10's throughout.

Two causes
----------

Flat timing counts the top's port budgets from the mean clock arrival over the registers of both
levels, and the copies' registers outnumber the spine's about six to one. In head-11 the ECO stage
left the copies 4.9, 16.5, 3.2 and 6.0 ps after the spine's mean arrival. ``u_link1`` stayed 16.5 ps
late because its last delay buffer (21 ps) would have put it 8.9 ps early, outside the 8 ps
tolerance, so the mean that flat timing counts from lay about 7 ps after the spine's.

The reference register differs as well. The top's own timing takes one in the drain ring, which shares
most of its clock tree with the drain registers, and flat timing one in a partition copy, which shares
only the trunk. For the drain output ``drain_data[671]`` in run eco-2 the top's timing credited 51.4 ps
of clock reconvergence pessimism and flat timing 17.7 ps::

   top alone    u_buffer.u_drain.g_ring[3].entry[155]$_DFF_P_/CLK     pessimism 51.37   slack +22.12
   flat         u_link0/u_capture.staging_entry[13][223]$_DFFE_PP_/CLK pessimism 17.68   slack -10.00

Changes
-------

- ``2f3b69a``: the ECO stage takes a delay buffer out of a copy's clock whenever that brings the copy
  nearer to the spine's mean, and then trims each copy by giving its delay buffers, from the pin
  outward, their faster or slower twins until it lies within 2 ps. A twin has the same footprint, so no
  wire changes. The stage then repairs the drain outputs against a budget 40 ps tighter and the PHY
  inputs against one 10 ps tighter, and times and reports with the constraints' own budgets.
  ``drain_ready`` is not tightened.
- ``5b4c7ef``: the open list loses the flat timing row.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - ECO change
     - Top flow setup / hold
     - Flat setup, functional, slow
     - Flat hold, functional, fast
   * - head-11 (``f1a34c5``)
     - none
     - +9.4 / +6.3
     - -6.03 (78)
     - +4.56
   * - eco-1
     - drain outputs, ``drain_ready`` and PHY inputs tightened by 15, 15 and 10 ps
     - +10.0 / +7.8
     - not run
     - not run
   * - eco-2
     - clock trim; drain outputs and PHY inputs tightened by 15 and 10 ps
     - +9.4 / +12.2
     - -10.00 (7 drain outputs)
     - +6.29
   * - head-12 (``2f3b69a``)
     - clock trim; drain outputs and PHY inputs tightened by 40 and 10 ps
     - +9.2 / +10.0
     - +2.19
     - +6.29

In eco-1 the repair found nothing to gain on the paths from ``drain_ready`` into the drain data
registers, ended 0.02 ps worse than it began, and was taken back whole. In eco-2 the trim put the copies
1.6, 2.1, -0.1 and 0.1 ps from the spine's mean (``u_link1`` with all five delay buffers swapped), and
the mean over both levels fell from 602.45 to 596.13 ps. That took ``drain_ready`` to +2.65 ps and
every PHY input above +3.7 ps in flat timing, and left the drain outputs 6 ps worse, since their
reference register now came earlier. In head-12 the tightened repair resized 183 cells, most of them the
inverters and port buffers of the drain outputs, and padded hold as before (323 hold buffers). The
top's flow reads +9.2 ps of setup and +10.0 ps of hold, with 0 router violations.

Flat timing of head-12
----------------------

Flat timing passes in every mode and at every corner, for the first time since the top was routed.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - functional, slow
     - +2.19 (``drain_ready`` into ``drain_data[370]``)
     - +25.40
   * - functional, fast
     - +82.18
     - +6.29 (``drain_data[782]``)
   * - shift, slow
     - +311.64
     - +20.22
   * - shift, fast
     - +486.04
     - +6.29

At the slow corner the drain outputs read +13.94 ps and the PHY inputs +3.81 ps at worst (``u_link0``).
The margin on ``drain_ready`` is the thinnest, and the repair cannot widen it. The partition's own
ports pass in all four copies.

The top's floorplan, slack and routed-net checks pass on head-12 (setup +9.2 ps, hold +10.0 ps, 0
router violations, 0 unrouted nets and unconnected supply pins).
