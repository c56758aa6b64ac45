Run trial-32: first synthesis and placement
===========================================

The first run took the full RTL at ENTRIES = 32 through synthesis, floorplan, power grid, scan swap
and stitch, and global placement (``make place``, 4 threads, 11 minutes). It decided two things.

Size
----

Synthesis gave 68,956 cells and 11,732 um2 (8,747 um2 of standard cells and 2,984 um2 of macros),
with 8,547 flops. The plan expected about 42,500 cells and sets ENTRIES, from 24 to 40, to come
nearest 50,000. Only the register file and the window scale with ENTRIES, so even the smallest value
stays far above 50,000. ENTRIES was set to 24 and the planned size was corrected in the
specification to the measured one.

Fabric reset crossing
---------------------

The worst path after placement was the fabric reset into the core's reset synchronizer::

    u_fabric_reset_sync.stage[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  858.66 1416.87 -558.21 (VIOLATED)

``fabric_rst_n`` is the bus's synchronous reset and carries the bus input delay of 1,250 ps, while
every crossing into the core domain is bounded to 888 ps. No layout can meet that. The RTL now
registers ``fabric_rst_n`` once on ``fabric_clk`` and synchronizes that register into the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-32
     - trial-24
   * - Worst setup slack, flow mode
     - -535.3 ps (fabric reset)
     - -25.2 ps (``scan_en`` fan-out)
   * - Worst functional setup slack
     - +3.6 ps (finger weight)
     - +1.9 ps (combiner pair sum)
   * - Cells at synthesis
     - 68,956
     - 65,901

The placement put the searcher in the west half under the sample banks, and the fingers and combiner
across the east half rather than in the planned south band, since no regions were set. A trial global
route found no overflow (M2 37%, M3 29%, M4 13% used).
