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
and ``shift.tsv``, one line per partition port group and copy, and the
rebudget of each group at the end of ``func.tsv``.

The layout is the top of "Cluster, route", on the partition's routed
abstract, with the partition at commit c947487. In it the partitions'
registers arrive 17.0 ps after the spine's mean at the slow corner.
``make tdma_cluster-flat-grt`` gives the same table from the global routes
and the router's estimated parasitics, for a layout that detailed routing
has not closed.

Functional mode
---------------

Each cell gives the worst setup slack at the slow corner and the worst hold
slack at the fast corner (ps) of the paths through that group's pins on that
copy. The budget is the group's initial budget from "Copy partition
floorplan and port budgets". This is the table before the rebudget.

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
     - 156.0 / 71.8
     - 70.3 / 89.9
     - -69.9 / 55.5
     - 32.3 / 42.3
   * - ``spine_trk``
     - in
     - 740
     - 362.3 / 54.3
     - 385.4 / 60.5
     - 370.7 / 37.2
     - 378.5 / 43.4
   * - ``spine_sec``
     - out
     - 750
     - 261.3 / -2.2
     - 183.1 / -7.8
     - 144.2 / -1.4
     - 9.2 / -7.9
   * - ``spine_sec_ready``
     - in
     - 665
     - 255.6 / 171.4
     - 321.7 / 145.0
     - 40.7 / 262.0
     - 117.5 / 252.9
   * - ``spine_free``
     - out
     - 745
     - 545.7 / 38.9
     - 514.3 / 50.1
     - 313.6 / 142.8
     - 249.2 / 178.0
   * - ``spine_err``
     - out
     - 735
     - 378.1 / 113.1
     - 375.4 / 97.1
     - 642.8 / 2.2
     - 583.5 / 33.5
   * - ``rst_n``
     - in
     - 760
     - 191.4 / 229.1
     - 171.0 / 223.3
     - 479.8 / 90.8
     - 426.8 / 108.5
   * - ``cmd``
     - in
     - 460
     - 98.7 / 0.1
     - 99.1 / -0.6
     - 101.3 / -3.3
     - 101.3 / -2.8
   * - ``cmd_ready``
     - out
     - 460
     - 162.1 / 73.2
     - 161.9 / 73.4
     - 174.5 / 85.8
     - 167.8 / 81.0
   * - ``spad_grant``
     - in
     - 648
     - 6.1 / 5.8
     - 6.6 / 5.4
     - 8.6 / 2.9
     - 8.6 / 3.0
   * - ``spad_wr``
     - out
     - 648
     - 38.7 / 39.2
     - 37.5 / 39.6
     - 51.0 / 52.0
     - 43.7 / 47.3
   * - ``bar``
     - out
     - 415
     - 277.3 / 42.5
     - 277.0 / 43.0
     - 289.2 / 55.2
     - 281.8 / 50.4

At the slow corner every group meets setup on every copy but ``spine_ret``
into ``u_part2`` (-69.9 ps). Its return data reach the copy's first cell
858 ps after the mean clock arrival, against 599 ps on ``u_part0``, so the
place of its return output registers in the channel and their gated clock
decide it.
The tightest others are ``spad_grant`` (6.1 ps) and ``spine_sec`` from
``u_part3`` (9.2 ps). Hold misses at the fast corner on ``spine_sec`` (up to
-7.9 ps) and ``cmd`` (up to -3.3 ps).

The worst paths of the whole design are inside the spine. The half-way
return registers of the upper pair miss setup by up to 110.7 ps
(``u_router.g_part[3].g_stage.mid_payload[*]``, from ``u_router.valid[*]``).
The entry select is decoded at the router in the bottom band, and crosses
several hundred picoseconds of buffered wire to the payload multiplexer
beside the half-way register, whose gated clock also comes earlier than the
launching register's. The same registers miss hold on their scan inputs by
up to 52.4 ps at the fast corner and 47.4 ps at the slow one.

Rebudget
--------

For every group and copy the table file also gives the time spent outside
the copy and inside it at the slow corner, measured at the first cell inside
the copy for an input and the last one for an output. One budget serves all
four copies, so the longest time outside and the longest inside over the
copies are taken, and the period less setup uncertainty (915 ps) less both
leaves the combined slack. A spine-side budget splits that slack in half
between the spine and the partition. A core-side budget is the time outside
(the core's share is a limit of the specification), and the slack stays with
the partition. ``rst_n`` is held to one period by ``set_max_delay`` at the
top, so its flat slack says nothing of the split and it keeps its budget.

.. list-table::
   :header-rows: 1

   * - group
     - dir
     - before (ps)
     - after (ps)
     - combined slack (ps)
     - spine or top / partition left (ps)
   * - ``spine_ret``
     - in
     - 335
     - 806
     - -102.6
     - -51.7 / -50.9
   * - ``spine_trk``
     - in
     - 740
     - 578
     - 325.1
     - 162.6 / 162.5
   * - ``spine_sec``
     - out
     - 750
     - 772
     - 9.2
     - 4.6 / 4.6
   * - ``spine_sec_ready``
     - in
     - 665
     - 660
     - 35.7
     - 17.4 / 18.3
   * - ``spine_free``
     - out
     - 745
     - 637
     - 238.0
     - 119.4 / 118.6
   * - ``spine_err``
     - out
     - 735
     - 574
     - 366.9
     - 183.4 / 183.5
   * - ``rst_n``
     - in
     - 760
     - 760
     - kept
     - kept
   * - ``cmd``
     - in
     - 460
     - 509
     - 98.6
     - 0.5 / 98.1
   * - ``cmd_ready``
     - out
     - 460
     - 503
     - 159.3
     - 0.2 / 159.1
   * - ``spad_grant``
     - in
     - 648
     - 676
     - 4.8
     - 0.9 / 3.9
   * - ``spad_wr``
     - out
     - 648
     - 720
     - 35.1
     - 0.2 / 34.8
   * - ``bar``
     - out
     - 415
     - 473
     - 274.0
     - 0.9 / 273.0

The large moves are ``spine_ret``, whose return register drives the
partition's input register through an input buffer alone, so the spine can
take about 800 ps of the period, and ``spine_trk`` and ``spine_err``, whose
spine sides need far less than they had. ``spine_ret`` has no split that
both sides meet. The longest time outside (858 ps, ``u_part2``) and the
longest inside (160 ps, ``u_part0``) leave 102.6 ps short, so its budget
cannot be settled until the spine's return registers stand closer to the
upper copies. On the core side, the top's connection from the block port to
the partition pin takes 60 to 110 ps at the slow corner, not the 35 ps of
the initial budgets.

These values are proposed for ``constraints/tdma_copy_ports.tcl``. They are
not in it yet, so the partition has not been laid out again on them.

After the rebudget
------------------

Flat slack does not depend on the budgets, only on the two layouts. With
the same layouts and the new budgets, the last column above gives what each
level keeps at the slow corner against its own budget. Every entry is
positive but ``spine_ret``, where both levels miss by about 51 ps. The flat
table after the rebudget needs the partition laid out on the new budgets
and the top on that partition, which has not been run.

Shift mode
----------

Every port has 2 ns of the 10 ns period. Setup passes with at least
7,145 ps to spare at either corner. Across the partition ports the worst
shift hold is -7.9 ps (``spine_sec``, fast corner), the same paths as in
the functional mode. Inside the spine, hold fails on the scan inputs of the
upper pair's half-way return registers (-52.4 ps at the fast corner), and on
one hclk scan input (``u_ahb.held_wdata[5]``, -1.5 ps).

Not covered
-----------

The typical corner was not run. The partition has not been laid out on the
new budgets, so the table after the rebudget is not a new run.
