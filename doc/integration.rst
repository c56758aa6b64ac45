Mangrove-SRCH integration notes
===============================

Mangrove-SRCH is delivered as one hard block, ``mangrove_srch``, for ASAP7. It sits between the front-end
decimator on its west side, the Viterbi decoder on its east side and the AHB-Lite fabric on its north side.
Its clocks, resets and test controls enter from the south. The block is flat, with no hierarchy of its
own, and carries six SRAM macros inside its outline.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Pin
     - Frequency or type
     - Notes
   * - ``core_clk``
     - 1.125 GHz (0.888 ns), 100 MHz in scan shift
     - Root of the core tree at the middle of the south edge.
   * - ``fabric_clk``
     - 400 MHz (2.5 ns), 100 MHz in scan shift
     - The AHB-Lite clock. Asynchronous to ``core_clk`` in both modes.
   * - ``core_rst_n``
     - asynchronous, active low
     - Synchronized inside the block. Its path to the synchronizer is bounded to one core period.
   * - ``fabric_rst_n``
     - synchronous to ``fabric_clk``, active low
     - Connect the fabric's HRESETn. The block leaves reset on the same edge as the bus master.
   * - ``test_mode``, ``scan_en``
     - static
     - Both 0 in functional mode and both 1 in scan shift.

The clocks carry 27 ps of setup and 8 ps of hold uncertainty in the block's constraints. The minimum length
of each reset, and what a reset of one domain alone does, are given in the interface description
(``interface.rst``). The two resets can be asserted in any order and released in any order. At power-up,
``fabric_rst_n`` must also stay low for the first few fabric cycles of the core reset, as the interface
description states.

Pins and port budgets
---------------------

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Edge
     - Ports
     - Place
   * - west
     - ``west_valid``, ``west_data[15:0]``
     - Mid-height, beside the input register.
   * - east
     - ``east_sym_valid``, ``east_sym[5:0]``, ``east_ind_valid``, ``east_ind``
     - Low on the edge, beside the finger band and the output registers.
   * - north
     - ``ahb_*`` (87 pins)
     - Over the east third of the edge.
   * - south
     - ``core_clk``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - Near the middle of the edge.

The chip must meet these delays at the block's pins, in functional mode at the slow corner. Delays count
from the mean clock arrival at the block's registers. Every input is assumed driven by
``BUFx2_ASAP7_75t_R``, and every output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Ports
     - Clock
     - Delay
     - Reason
   * - ``west_*`` inputs
     - ``core_clk``
     - 355 ps
     - The decimator abuts the west edge.
   * - ``east_*`` outputs
     - ``core_clk``
     - 400 ps
     - The Viterbi decoder is one routing channel away.
   * - ``ahb_*`` inputs and outputs
     - ``fabric_clk``
     - 1.25 ns
     - Fabric decode and return path.
   * - Other inputs and outputs
     - their own clock
     - 50% of the period
     - Resets and test pins. 40% of the period in scan shift for every port.

The block's own side of these budgets is derived in the specification (``specification.rst``). Every
output comes from a flop. The soft symbol latency from the west port to the east port is fixed, so the
Viterbi decoder and the slot timer may count on it.

Hand-off views
--------------

``make handoff`` builds the views from the routed and signed-off database.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - Full layout with the SRAM macros merged.
   * - LEF
     - Abstract with the outline, the pins on their edges, the supply pins as M9 straps and obstructions
       on M1 to M9.
   * - Liberty
     - Timing model of the block in functional mode at the slow and fast corners.
   * - Netlist
     - Verilog of the routed design, with scan flops and the chains stitched.
   * - SPEF
     - Parasitics of the routed layout.
   * - SDC
     - The block's constraints, by mode (``func`` and ``shift``), as used at sign-off.

Treat the block as a full obstruction from M1 to M9 and connect the chip's supply mesh to its M9 straps.

Supplies and power
------------------

The block has one supply domain, ``VDD`` and ``VSS``, at 0.63 V at the slow corner, 0.70 V typical and
0.77 V at the fast corner. The supply pins are the M9 straps that run over the whole block, and the chip
should feed as many of them as it can. The block holds its static IR drop within 2% of the supply, 12.6 mV
per rail at 0.63 V, measured from its M9 pins. That is the block's share alone, so the chip must budget
its own drop up to those pins separately.

The IR check assumes 2.0 mW for each of the four ``fakeram_256x64`` and 0.5 mW for each of the two
``fakeram7_64x28`` macros, and the cells at the power of the sustained search workload. The macro models are
typical-only, so their power is an estimate. SLVT cells are at most 35% of all cells, to keep leakage within
the modem's budget.
