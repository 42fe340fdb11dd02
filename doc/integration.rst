Integration notes
=================

``tdma_cluster`` is one block of the GPU's core column. It takes four cores'
command, scratchpad and barrier ports on its left and right edges, the
network's request and return channels and the core clock at its bottom edge,
and the AHB-Lite configuration port, its clock and reset and the scan ports
at its top edge. The ports, formats and registers are in the interface
document (DOTTEREL-TDMA interface); this note covers what the chip needs to
place, clock, power and time the block.

Hand-off views
--------------

``make handoff`` rebuilds both levels and gathers the views in
``build/handoff``.

.. list-table::
   :header-rows: 1

   * - level
     - views
   * - ``tdma_copy``
     - GDS, LEF abstract, Liberty at the slow, typical and fast corners,
       netlist, SPEF, and its constraints (``constraints/tdma_copy_func.sdc``,
       ``constraints/tdma_copy_shift.sdc``, ``constraints/tdma_copy_ports.tcl``)
   * - ``tdma_cluster``
     - GDS with the four partitions merged, netlist, SPEF, constraints
       (``constraints/tdma_cluster_func.sdc``, ``constraints/tdma_cluster_shift.sdc``)
       and the flat timing tables of both modes

The partition's one constraint set serves all four copies unchanged. Its port
budgets and their derivation are in "Copy partition floorplan and port
budgets", and the flat slack per port and copy in "Flat timing of the
cluster".

Placement and routing
---------------------

The block's outline and pin sides are given in "Cluster floorplan".
The block uses metal up to M7 for signals and M8 and M9 for its supply grid;
the chip's grid must join its M9 straps. Core ports sit on the left and right
edges beside their partitions, so each core's scratchpad bank arbiter should
sit against that edge: the scratchpad write and grant budgets of 613 ps leave
the block only about 270 ps of the cycle inside.

Clocks and resets
-----------------

``clk`` enters at the bottom centre and is balanced inside the block to the
four partitions; the chip's tree should treat the ``clk`` pin as a sink with
the insertion the block's Liberty view gives. ``hclk`` reaches only the top
band. ``rst_n`` may be asserted asynchronously and must stay low for at least
8 clk cycles; the network's port for the cluster must share it and discard
responses to requests sent before it (interface document, "Network return").
``hresetn`` must be deasserted in step with ``hclk``.

Power
-----

The top grid was analysed with VDD and VSS bumps each at a 40 um pitch, an
assumption of "Cluster floorplan" that the chip's bump plan must meet
or replace. The static IR-drop limit of 3% per rail is split into 1.0% inside
a partition and 2.0% in the top grid. The SRAM macro power is an estimate (3
mW for each 128x64 and 5 mW for each 64x256 macro), so figures of power and
drop that include them are estimates too.

Test
----

In shift mode (``test_mode`` and ``scan_en`` at 1, both clocks at 100 MHz)
the block has 20 chains: chains 0 to 15 run through the partitions, 16 to 18
through the spine's clk registers and 19 through its hclk registers. Every
clock gate is transparent while ``scan_en`` is 1.
