Runs
====

One row for each layout run that decided something. Slack is at the slow
corner (setup) and the fast corner (hold), in ps. Each run has a record of
its own beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - "Copy partition, first placement"
     - tdma_copy, 8 window slots
     - detailed placement
     - +6.5
     - 0
     - +19.1
     - not routed
     - not routed
     - 55.5% of the core
   * - "Copy partition, clock tree to routed GDS", two macro columns
     - tdma_copy
     - detailed route
     - not read
     - not read
     - not read
     - none
     - 1,109 router violations under the pin strips
     - 51.6%
   * - "Copy partition, clock tree to routed GDS", final
     - tdma_copy, 4 window slots
     - GDS, whole sign-off
     - +9.7
     - 0
     - +6.0
     - none
     - 0
     - 51.6%, 30,330 cells
   * - "Cluster, first placement"
     - tdma_cluster on the partition outline
     - detailed placement
     - +38.0
     - 0
     - +34.7
     - not routed
     - not routed
     - 27,418 cells
   * - "Cluster, route", outline
     - tdma_cluster on the partition outline
     - GDS
     - -212.7 (global route)
     - -10,477
     - +7.3
     - 1,447 tracks over the router's reserve
     - 0
     - 39,717 cells
   * - "Cluster, route", first abstract
     - tdma_cluster on the partition's abstract
     - global route
     - not read
     - not read
     - not read
     - 197,190 tracks (pin strips 24.3 um inside the partition)
     - not routed
     - not measured
   * - "Cluster, route", pin band opened, signals to M7
     - tdma_cluster on the partition's abstract
     - detailed route, stopped
     - not read
     - not read
     - not read
     - 21,547
     - 67,289 and rising
     - not measured
   * - "Cluster, route", trial with signals on M8
     - tdma_cluster on the partition's abstract
     - GDS, whole sign-off
     - -85.9 (flat), -88.8 (sign-off)
     - -2,180
     - -33.4 (flat), -30.7 (sign-off)
     - 207 tracks over the router's reserve
     - 20 (M8 minimum step)
     - 39,295 cells, 5,925 um²
   * - "Copy partition, clock tree to routed GDS", 72 um strips
     - tdma_copy, strips placed and routed short, lengthened before the ECO
     - GDS, whole sign-off (SIGNOFF PASS)
     - +33.2
     - 0
     - +5.9
     - none
     - 0
     - 4,745 um² of cells
   * - "Cluster, route on M7", bottom band 34.56 um, channel closed to the placer
     - tdma_cluster on the 72 um partition
     - detailed route, stopped
     - not read
     - not read
     - not read
     - 3,924
     - 1,757 after 8 passes
     - not measured
   * - "Cluster, route on M7", route A
     - tdma_cluster, core inputs from 5 ps, chains by clock gate, straps aligned
     - GDS, sign-off of slack, electrical, ir, routing
     - -107.4 (sign-off)
     - -343.9
     - -10.3 (sign-off)
     - 4,354
     - 0
     - not measured
   * - "Cluster, route on M7", route B
     - tdma_cluster, route A with the ECO on the routed database
     - GDS, whole sign-off
     - -80.2 (sign-off), -51.6 (flat)
     - -275.3
     - -0.6 (sign-off), +4.7 (flat)
     - 4,354
     - 0
     - not measured
