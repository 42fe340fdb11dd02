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
   * - "Cluster at the 54% outline", partition
     - tdma_copy, 102.384 x 144.72 um
     - GDS, whole sign-off
     - +1.6 (flow, extracted)
     - 0
     - +6.3 (flow, fast corner)
     - none
     - 0
     - 54.5% of the core, 14,817 um² of die
   * - "Cluster at the 54% outline", r1a to r1d
     - tdma_cluster, return banks in the spine channel or the band, pair channel 2.16 or 10.8 um
     - global route
     - not read
     - not read
     - 1,053 to 6,476 hold buffers
     - 11,729 to 282,243
     - not routed
     - 75,667 um² of die (10.8 um channel)
   * - "Cluster at the 54% outline", r2 and r4
     - tdma_cluster, upper output banks in the pair channels, clocked from the trunk
     - r4: detailed route and ECO
     - -168.0 before the ECO, -470.4 after it (flow, extracted)
     - not read
     - +3.5 (flow)
     - 3,088
     - 0 before the ECO, 903 left by its first router call
     - 75,667 um²
   * - "Cluster at the 54% outline", r5 to r11
     - tdma_cluster, the multicast pool held in turn in the spine channel, the band, the pair channel; edge strips closed
     - global route
     - -34.7 to -258.8 (placement estimate after the tree)
     - not read
     - not read
     - 4,533 to 152,689
     - not routed
     - 75,667 um²
   * - "Cluster at the 54% outline", route D (release 1.0)
     - tdma_cluster, pool at the band's right end, setup repair on the global routes, sizing-only ECO, seven-row grid stacks
     - GDS, whole sign-off and ``--release``
     - -32.8 (sign-off), -6.7 (flat)
     - -697
     - +5.7 (sign-off), +8.1 (flat, partition ports)
     - 2,030
     - 0 (router); sign-off's drc passes
     - 75,667 um² of die, 5,950 um² of cells
   * - "Cluster closure", partition runs b, c, d
     - tdma_copy, bank grant at 678 ps; core inputs' -min at -15, -5, and -25 on the grant alone
     - GDS; c to whole sign-off (SIGNOFF PASS)
     - -11.7 (b, flow), +31.8 (c, sign-off), -8.1 (d, flow)
     - 0 (c)
     - +1.7 (c, sign-off), -21.3 (d, flow)
     - not read
     - 0 (router)
     - 14,817 um²
   * - "Cluster closure", rE to rH2
     - tdma_cluster on partition c: routed shift, trunk balanced after the banks, common clock buffers (rF only), LVT spine delay cells, ECO hold margins
     - GDS, ``--only slack,electrical,clocks``
     - -0.1 (rE) to +10.4 (rG)
     - not read
     - -14.6 (rE), -9.6 (rF), -1.6 (rG, rH2)
     - 2,586 to 4,232
     - 0 (router)
     - 75,667 um²
   * - "Cluster closure", rJ
     - tdma_cluster, the ECO's core-input hold step with weaker drivers
     - GDS, whole sign-off stopped after slack, ir (2.12% VSS), clocks and gatesim for rM
     - +9.8 (sign-off), +13.8 (flat)
     - 0
     - +3.2 (sign-off), +9.3 (flat, partition ports)
     - 3,098
     - 0 (router)
     - 75,667 um²
   * - "Cluster closure", rL
     - tdma_cluster, rJ with at most five rows in the M5-to-M8 via stacks
     - GDS, ``--only slack,electrical,clocks``
     - +10.2 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 2,630
     - 0 (router)
     - 75,667 um²
   * - "Cluster closure", rM
     - tdma_cluster, rJ with the M7 pairs centred on each partition
     - GDS, whole sign-off
     - +9.6 (sign-off), +20.4 (flat)
     - 0
     - +3.2 (sign-off), +8.5 (flat, partition ports)
     - 1,340
     - 0 (router)
     - 75,667 um²
   * - "Cluster closure", rK
     - tdma_cluster, rJ's scripts with M7 pairs at 8 um over the partitions
     - detailed route, stopped
     - not read
     - not read
     - not read
     - 8,926
     - 251 after 13 minutes
     - 75,667 um²
   * - "Cluster closure", rN
     - tdma_cluster, rM with the fine trim of the clock balance
     - GDS, ``--only slack,electrical,clocks``
     - met (sign-off)
     - 0
     - -0.8 (sign-off, ``u_part1/spad_grant[2]``)
     - 1,196
     - 0 (router)
     - 75,667 um²
   * - "Cluster closure", rNe
     - tdma_cluster, rN with an ECO round on its sign-off parasitics
     - ECO on the routed database, ``--only slack,electrical,clocks``
     - met (sign-off)
     - 0
     - -0.8 (sign-off, ``u_part1/spad_grant[2]``)
     - 1,196
     - 0 (router)
     - 75,667 um²
   * - "Cluster closure", rNf
     - tdma_cluster, rNe's round with one corner a session
     - ECO on the routed database, not run to sign-off
     - +15.4 (the round's slow-corner session)
     - 0
     - +1.1 (the round's fast-corner session; sign-off -0.8 before the round on the bit it left)
     - 1,196
     - 0 (router)
     - 75,667 um²
   * - "Cluster closure", rO
     - tdma_cluster, rN with repeaters on the clock trunk every 48 um
     - GDS, the flow's clock report
     - +1.0 (flow)
     - 0 (flow)
     - +5.7 (flow)
     - 1,569
     - 0 (router)
     - 75,667 um²
   * - "Cluster closure", rP
     - tdma_cluster, rM with return buffers by channel, arbiter and grouping at the request port, AHB-Lite in the top band, each in a region
     - clock tree and its repair
     - -134.1 (flow, after the tree)
     - -13,827 (flow)
     - not read
     - not run
     - not routed
     - 75,667 um²
   * - "Cluster closure", rP2
     - tdma_cluster, rP with the sector intakes in the arbiter's region
     - clock tree and its repair
     - -146.9 (flow, after the tree)
     - -67,920 (flow)
     - not read
     - not run
     - not routed
     - 75,667 um²
   * - "Cluster closure", rQ
     - tdma_cluster, rP2 with one region for all return buffers
     - clock tree and its repair
     - -35.5 (flow, after the tree)
     - -348 (flow)
     - not read
     - not run
     - not routed
     - 75,667 um²
   * - "Cluster closure", rR
     - tdma_cluster, rQ without the sector path's region
     - global route
     - +17.6 (flow, after the tree)
     - 0
     - +3.8 (flow, after the tree)
     - 165,091
     - not routed
     - 75,667 um²
   * - "Cluster closure", rS
     - tdma_cluster, rR with the return buffers in the band's lower half
     - global route
     - +17.1 (flow, after the tree)
     - 0
     - -10.3 (flow, after the tree)
     - 17,746
     - not routed
     - 75,667 um²
   * - "Cluster closure", rT
     - tdma_cluster, rS without the AHB-Lite region
     - global route
     - +0.8 (flow, after the tree)
     - 0
     - -13.9 (flow, after the tree)
     - 7,862
     - not routed
     - 75,667 um²
   * - "Cluster closure", rW
     - tdma_cluster, rM with the fine trim on and the estimate aimed 10 ps early
     - GDS, ``--only slack,electrical,clocks``
     - -4.2 (sign-off, 3 ends)
     - -7.5
     - +2.5 (sign-off)
     - 1,371
     - 0 (router)
     - 75,667 um²
   * - "Cluster closure", rWe
     - tdma_cluster, rW with the sign-off ECO round: setup resizing, sign-off's slew list, delay cells before two grant pins
     - ECO on the routed database, ``--only slack,electrical``
     - -3.7 (sign-off, the two padded grant bits)
     - -6.7
     - met (sign-off)
     - 1,371
     - 0 (router)
     - 75,667 um²
   * - "Cluster closure", rWf
     - tdma_cluster, rWe's round without delay cells (hold margin 0)
     - ECO on the routed database, ``--only slack,electrical``
     - +1.2 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 1,371
     - 0 (router)
     - 75,667 um²
   * - "Cluster closure", rX
     - tdma_cluster, rWf's settings and round as the flow's default (sign-off ECO stage)
     - GDS, whole sign-off (clean checkout)
     - +1.2 (sign-off), +8.5 (flat)
     - 0
     - +4.9 (sign-off), +9.3 (flat)
     - 1,371
     - 0 (router)
     - 75,667 um²
   * - "Cluster closure", cA
     - tdma_cluster, rX with wide wires on M4 to M7 for the trunk and 41 nets of the spine's tree
     - detailed route
     - not read
     - not read
     - not read
     - 1,418
     - 370 (router), 300 on the gated branches' M4 and M6
     - 75,667 um²
   * - "Cluster closure", cB
     - tdma_cluster, wide wires on M6 and M7 for the trunk and the 20 tree nets above the clock gates
     - detailed route, stopped in the flow's ECO (overflow)
     - -109.2 (flow)
     - not read
     - -99.0 (flow, 2,810 ends)
     - 1,411
     - 1 (router)
     - 75,667 um²
   * - "Cluster closure", cC
     - tdma_cluster, wide wires on the trunk's three long nets alone
     - GDS, ``--only slack,electrical`` before the sign-off ECO
     - -19.3 (sign-off, 13 ends)
     - -69.3
     - +11.9 (sign-off)
     - 1,544
     - 0 (router)
     - 75,667 um²
   * - "Cluster closure", fC
     - tdma_cluster, the 368 far clock sinks on a branch of their own, the trunk without its repeater, BUFx24 cells and wide long nets
     - GDS, ``--only slack,electrical`` before the sign-off ECO
     - -15.3 (sign-off, 4 ends)
     - -47.5
     - -14.8 (sign-off, 29 grant inputs)
     - 4,294
     - 0 (router)
     - 75,667 um²
   * - "Cluster closure", rY
     - tdma_cluster, rX with at most five rows in the M5-to-M8 via stacks
     - GDS, ``--only slack,electrical`` before the sign-off ECO
     - -8.3 (sign-off, 4 ends)
     - -12.9
     - +2.7 (sign-off)
     - 1,896
     - 0 (router)
     - 75,667 um²
   * - "Cluster closure", rY3
     - rY with the corrected sign-off ECO (parasitics before constraints, port paths out of its setup repair)
     - ECO on the routed database, ``--only slack,electrical``
     - -14.1 (sign-off, 14 ends)
     - -83.4
     - +4.0 (sign-off)
     - 1,896
     - 0 (router)
     - 75,667 um²
   * - "Cluster closure", rX2
     - rX's routed layout (made again byte for byte) with the corrected sign-off ECO
     - GDS, ``--only slack,electrical``
     - +0.9 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 1,371
     - 0 (router)
     - 75,667 um²
   * - "Cluster closure", gA
     - rY's grid with 10 ps of setup kept by the repair on the global routes
     - GDS, ``--only slack,electrical``
     - +7.3 (sign-off)
     - 0
     - +1.8 (sign-off)
     - 1,896
     - 0 (router)
     - 75,667 um²
   * - "Cluster closure", gB
     - rX's grid with the same margin, the flow's default from be8db94
     - GDS, ``--only slack,electrical``; whole sign-off (clean checkout)
     - +3.9 (sign-off), +6.4 (flat)
     - 0
     - +2.2 (sign-off), +9.3 (flat)
     - 1,371
     - 0 (router)
     - 75,667 um²
   * - "Cluster on outline B", b4
     - outline B, strip 28.296 um, on partition pB2
     - detailed routing (failed)
     - -37 (global route)
     - not read
     - -21 (global route)
     - 5,993
     - 1,684 (router)
     - 76,726 um²
   * - "Cluster on outline B", b5
     - b4 again on a new machine
     - global route
     - -37.37 (global route)
     - not read
     - -20.56 (global route)
     - 5,993
     - not routed
     - 76,726 um²
   * - "Copy partition ECO", r1
     - tdma_copy and tdma_cluster laid out again from the RTL of 73c16fd, the flow of release 1.1
     - GDS at both levels; partition sign-off, top ``--only slack,electrical``
     - +4.8 (partition, the grant), -36.7 (top, 52 grant ends)
     - not read
     - +5.5 (top)
     - not read
     - 0 (router)
     - not read
   * - "Copy partition ECO", r2
     - r1's partition with the grant laid out at 710 ps (scratch constraints)
     - partition GDS; top stopped in its repair on the global routes
     - -1.4 (partition view, grant setup at SS)
     - not read
     - -317.7 (top, 1,465 ends at the line intake)
     - not read
     - not read
     - not read
   * - "Copy partition ECO", r3
     - r1's partition with the grant laid out at 740 ps (scratch constraints)
     - partition GDS
     - +30.9 (flow, the grant)
     - not read
     - not read
     - not read
     - not read
     - not read
   * - "Copy partition ECO", the ECO
     - run c with the error_return change by ``eco/error_return.tcl`` in two rounds round the top's M6 (run gB's top)
     - GDS, whole sign-off of both levels
     - see the record
     - see the record
     - see the record
     - none (six nets rerouted)
     - 0 (router, changed nets)
     - 14,817 um², 30,332 cells
