Flat timing of the cluster
==========================

Flat timing reads both levels as they were routed: the top's final netlist
with each of the four partition copies linked to the partition's own final
netlist, the top's extracted parasitics, and the partition's parasitics read
once for each copy under its instance. The constraints are the top's, so
every port budget counts from the mean clock arrival over the spine's and
the partitions' registers together. The SRAMs inside the partitions have only
a typical view and carry 10% each way, every other cell and net 5%. The run
is ``make tdma_cluster-flat`` (``scripts/flat_timing.tcl``), once per mode,
at the slow and fast corners. It writes ``build/tdma_cluster/flat/func.tsv``
and ``shift.tsv``, one line per partition port group and copy.

This is the table before the rebudget. The top in it was laid out on the
partition outline (``PARTITION_VIEWS=outline``, see "Cluster, route"),
because global routing on the partition's abstract did not close. Its wires
reach the partition pins where the outline draws them, so the spine-side
figures are estimates of the wire between the levels. The partition side is
the routed partition at commit 4f42719.

Functional mode
---------------

Each cell gives the worst setup slack at the slow corner and the worst hold
slack at the fast corner (ps) of the paths through that group's pins on that
copy. The budget is the group's initial budget from "Copy partition
floorplan and port budgets".

.. list-table::
   :header-rows: 1

   * - group
     - dir
     - budget (ps)
     - u_part0
     - u_part1
     - u_part2
     - u_part3
   * - ``spine_ret``
     - in
     - 335
     - 99.1 / 50.6
     - 90.6 / 51.3
     - -89.9 / 59.1
     - -227.2 / 49.0
   * - ``spine_trk``
     - in
     - 740
     - 376.7 / 32.6
     - 396.4 / 37.9
     - 413.9 / 34.9
     - 483.8 / 36.0
   * - ``spine_sec``
     - out
     - 750
     - 312.7 / 39.6
     - 238.9 / 37.1
     - 223.2 / 113.4
     - 239.8 / 102.4
   * - ``spine_sec_ready``
     - in
     - 665
     - 454.8 / 76.2
     - 447.0 / 87.4
     - 285.0 / 167.7
     - 222.9 / 204.2
   * - ``spine_free``
     - out
     - 745
     - 550.9 / 65.5
     - 507.4 / 68.6
     - 619.4 / 32.5
     - 597.6 / 36.2
   * - ``spine_err``
     - out
     - 735
     - 470.4 / 79.3
     - 508.4 / 103.2
     - 589.1 / 52.4
     - 602.1 / 46.3
   * - ``rst_n``
     - in
     - 760
     - 448.1 / 69.8
     - 414.2 / 84.2
     - 524.2 / 65.0
     - 517.8 / 67.0
   * - ``cmd``
     - in
     - 460
     - 1.4 / 18.2
     - -8.8 / 18.6
     - -5.7 / 18.4
     - -30.3 / 21.3
   * - ``cmd_ready``
     - out
     - 460
     - 208.3 / 69.8
     - 209.8 / 69.2
     - 205.1 / 77.7
     - 221.5 / 82.7
   * - ``spad_grant``
     - in
     - 648
     - -123.7 / 49.2
     - -123.9 / 50.2
     - -118.1 / 48.2
     - -118.9 / 48.7
   * - ``spad_wr``
     - out
     - 648
     - 47.6 / 40.4
     - 47.7 / 40.2
     - 50.1 / 44.5
     - 61.9 / 51.3
   * - ``bar``
     - out
     - 415
     - 303.9 / 44.8
     - 289.4 / 45.5
     - 311.8 / 48.7
     - 306.8 / 55.5

The misses are of three kinds. ``spine_ret`` fails on the upper pair
(-89.9 and -227.2 ps) while the lower pair has 90 to 99 ps to spare, against
a budget that assumed 10 um of wire from the return output registers.
``spad_grant`` fails by 118 to 124 ps on all four copies, and ``cmd`` by up
to 30 ps. Both are core-side inputs that run from the block's port through
one buffer to the partition pin. Note that in this layout the partition's
registers arrive 42 ps after the spine's at the slow corner ("Cluster,
route"), which moves the mean that every budget counts from. The paths
behind these misses have not been traced yet. Every group meets hold.

The worst paths of the whole design at the slow corner are a ``spine_ret``
path into ``u_part3`` (-227.2 ps) and the enables of the return router's
entry clock gates (``u_router.g_entry[k].u_gate.u_icg/ENA``, -195 to
-206 ps). The clock gates sit high in the spine's tree, about 100 ps before
the registers that drive their enables.

Shift mode
----------

Every port has 2 ns of the 10 ns period. Setup passes with at least 6.7 ns
to spare at either corner. Hold fails on one path at both corners, into the
scan input of ``u_ahb.u_req_sync.stage1`` (-17.7 ps at the fast corner).
Across the partition ports the worst shift hold is 18.2 ps.

Not covered
-----------

The typical corner was not run. The rebudget from this table, and the
"after" table that must show no negative slack, are still to come.
