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

The layout is the top of "Cluster, route" that routed on the partition's
abstract, with the partition at commit c947487. It is the trial with signals
on M8 as well (``MAX_ROUTING_LAYER=M8`` in the environment), which the plan
keeps for supply, because with signals on M2 to M7 global routing does not
close. Its wires across the spine channel are
therefore shorter than a layout within the plan could have. In it the partitions'
registers arrive 4.1 ps before the spine's mean at the slow corner.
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
     - 121.5 / 47.6
     - 112.9 / 77.6
     - 57.6 / 42.4
     - 30.8 / 56.9
   * - ``spine_trk``
     - in
     - 740
     - 406.7 / 48.3
     - 384.6 / 50.4
     - 339.9 / 38.1
     - 358.7 / 32.3
   * - ``spine_sec``
     - out
     - 750
     - 249.9 / 17.8
     - 200.2 / 17.4
     - 132.8 / 12.6
     - 104.3 / 10.8
   * - ``spine_sec_ready``
     - in
     - 665
     - 344.6 / 132.5
     - 361.3 / 125.8
     - 116.5 / 238.7
     - 64.8 / 257.6
   * - ``spine_free``
     - out
     - 745
     - 529.4 / 40.6
     - 449.7 / 51.2
     - 285.4 / 144.1
     - 262.8 / 168.1
   * - ``spine_err``
     - out
     - 735
     - 209.0 / 128.1
     - 276.7 / 97.7
     - 626.7 / 15.5
     - 450.8 / 36.3
   * - ``rst_n``
     - in
     - 760
     - 176.4 / 216.5
     - 171.7 / 228.0
     - 406.6 / 93.0
     - 425.1 / 105.7
   * - ``cmd``
     - in
     - 460
     - 111.6 / -3.1
     - 101.3 / -2.8
     - 105.4 / 2.9
     - 95.7 / 2.4
   * - ``cmd_ready``
     - out
     - 460
     - 165.9 / 83.6
     - 173.6 / 87.7
     - 164.7 / 72.7
     - 164.2 / 73.0
   * - ``spad_grant``
     - in
     - 648
     - 9.1 / -0.2
     - 8.5 / 0.3
     - 2.7 / 5.8
     - 3.1 / 5.6
   * - ``spad_wr``
     - out
     - 648
     - 42.7 / 53.8
     - 51.3 / 57.9
     - 41.5 / 43.0
     - 42.4 / 43.3
   * - ``bar``
     - out
     - 415
     - 263.1 / 58.6
     - 270.2 / 62.9
     - 261.4 / 48.0
     - 258.3 / 48.7

Every group meets setup on every copy at the slow corner. The tightest are
``spad_grant`` (2.7 ps on ``u_part2``) and ``spine_ret`` on the upper pair
(30.8 ps on ``u_part3``, now that the upper pair has its half-way return
register). Hold misses at the fast corner on ``cmd`` into the left pair
(-3.1 ps) and ``spad_grant`` into ``u_part0`` (-0.2 ps).

The worst paths of the whole design are inside the spine. The half-way
return registers of the upper pair miss setup by up to 85.9 ps
(``u_router.g_part[3].g_stage.mid_payload[129]``, from the router's
``valid`` and ``pending`` registers). The entry select is decoded at the
router in the bottom band, and crosses several hundred picoseconds of
buffered wire to the payload multiplexer beside the half-way register. The
return router's entry registers (``u_router.g_entry[*].entry_payload[*]``)
miss hold by up to 33.4 ps at the fast corner and 35.6 ps at the slow one.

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
     - 760
     - 30.8
     - 15.5 / 15.3
   * - ``spine_trk``
     - in
     - 740
     - 588
     - 325.9
     - 162.7 / 163.1
   * - ``spine_sec``
     - out
     - 750
     - 724
     - 95.1
     - 47.9 / 47.2
   * - ``spine_sec_ready``
     - in
     - 665
     - 648
     - 64.8
     - 32.5 / 32.3
   * - ``spine_free``
     - out
     - 745
     - 628
     - 260.7
     - 129.9 / 130.8
   * - ``spine_err``
     - out
     - 735
     - 644
     - 209.0
     - 104.8 / 104.2
   * - ``rst_n``
     - in
     - 760
     - 760
     - kept
     - kept
   * - ``cmd``
     - in
     - 460
     - 513
     - 95.7
     - 0.9 / 94.8
   * - ``cmd_ready``
     - out
     - 460
     - 499
     - 157.8
     - 0.3 / 157.5
   * - ``spad_grant``
     - in
     - 648
     - 678
     - 2.7
     - 0.2 / 2.5
   * - ``spad_wr``
     - out
     - 648
     - 716
     - 28.7
     - 0.2 / 28.5
   * - ``bar``
     - out
     - 415
     - 496
     - 251.7
     - 0.4 / 251.4

The large moves are ``spine_ret``, whose return register drives the
partition's input register through an input buffer alone, so the spine can
take 760 ps of the period, and ``spine_trk``, ``spine_free`` and
``spine_err``, whose spine sides need far less than they had. On the core
side, the top's connection from the block port to the partition pin takes
65 to 116 ps at the slow corner, not the 35 ps of the initial budgets.

The spine-side values are now in ``constraints/tdma_copy_ports.tcl``, with
``spine_ret_*`` at 700 ps instead of 760 ps (doc/budgets.rst gives the
reason), and the partition has been laid out again on them. The core-side
values are not applied.

After the rebudget
------------------

This table is a new run: the partition laid out on the applied spine-side
budgets with 72 um pin strips, signed off whole, and the top of route B in
"Cluster, route on M7", with signals on M2 to M7. Each cell gives the worst
setup slack at the slow corner and the worst hold slack at the fast corner,
in ps, through that copy's pins; the budget column is the one that the
partition's constraints now hold. In this layout the partitions' registers
arrive 28.1 ps after the spine's mean at the slow corner.

.. list-table::
   :header-rows: 1

   * - group
     - budget (ps)
     - u_part0
     - u_part1
     - u_part2
     - u_part3
   * - ``spine_ret``
     - 700
     - 174.9 / 66.1
     - 163.4 / 48.5
     - 106.2 / 46.5
     - -51.6 / 45.8
   * - ``spine_trk``
     - 588
     - 273.8 / 36.5
     - 431.6 / 31.7
     - 307.6 / 30.0
     - 289.0 / 29.4
   * - ``spine_sec``
     - 724
     - 90.6 / 41.7
     - 133.8 / 42.8
     - 92.9 / 44.2
     - 55.5 / 41.7
   * - ``spine_sec_ready``
     - 648
     - 430.6 / 95.0
     - 388.5 / 103.0
     - 303.6 / 170.3
     - 272.4 / 186.7
   * - ``spine_free``
     - 628
     - 257.9 / 177.6
     - 472.3 / 87.7
     - 32.8 / 238.7
     - 193.8 / 173.5
   * - ``spine_err``
     - 644
     - 208.0 / 201.6
     - 131.3 / 230.0
     - 459.9 / 101.8
     - 463.2 / 62.4
   * - ``rst_n``
     - 760
     - 156.5 / 168.5
     - 162.0 / 174.0
     - 289.2 / 109.2
     - 368.1 / 73.3
   * - ``cmd``
     - 460
     - 95.4 / 8.9
     - 94.9 / 15.5
     - 117.3 / 25.1
     - 118.3 / 21.0
   * - ``cmd_ready``
     - 460
     - 154.4 / 95.1
     - 161.5 / 100.9
     - 149.6 / 86.7
     - 148.5 / 87.6
   * - ``spad_grant``
     - 648
     - -5.0 / 6.3
     - -27.2 / 6.7
     - -6.6 / 4.7
     - -5.5 / 5.2
   * - ``spad_wr``
     - 648
     - 42.7 / 54.1
     - 51.7 / 59.1
     - 37.5 / 48.1
     - 37.6 / 48.0
   * - ``bar``
     - 415
     - 277.5 / 60.8
     - 292.7 / 70.0
     - 210.5 / 54.9
     - 223.4 / 54.6
   * - ``test``
     - -
     - untimed
     - untimed
     - untimed
     - untimed
   * - ``scan_out``
     - -
     - untimed
     - untimed
     - untimed
     - untimed

``test`` and ``scan_out`` are untimed in the functional mode, as before.
Two groups miss setup. ``spine_ret`` into ``u_part3`` (-51.6 ps) is launched
by the upper pair's output registers, which stand spread from the bottom band
to the top band and get their clock about 200 ps after the spine's mean
("Cluster, route on M7"). ``spad_grant`` misses on every copy (-5.0 to
-27.2 ps): the top takes 702 to 724 ps from the block port to the partition
pin against the 648 ps that the partition's budget leaves it, since the
ECO's hold buffers on the core inputs (the partitions' registers stand
28 ps late) lengthen that path. Hold is met everywhere (worst +4.7 ps on
``spad_grant`` of ``u_part2`` at the fast corner). In the shift mode setup
keeps at least 297.5 ps and hold at least 4.7 ps.

Route C, the same flow with the grid's stacked vias changed (see "Cluster,
route on M7"), read ``spine_sec`` out of ``u_part0`` -140.6 ps and
``spine_ret`` into the upper pair -87.8 and -73.5 ps, hold met at every
port: the spine's placement still moves that much from run to run.

The script's own rebudget of this run would move ``spine_ret`` to 823 ps
and ``spad_grant`` to 724 ps, that is take time from the partition, whose
return inputs already need 243 ps with the strips; it is not applied.

Shift mode
----------

Every port has 2 ns of the 10 ns period. Setup passes with at least
7,126 ps to spare at either corner. Across the partition ports the worst
shift hold is -3.1 ps (``cmd`` into ``u_part0``, fast corner), the same path
as in the functional mode, and inside the spine the same entry registers
miss hold as there (-33.4 ps). The hclk scan inputs pass with 7.6 ps.

Not covered
-----------

The typical corner was not run. The table after the rebudget is from route B
of the top, which misses setup and the top's IR limit in its own sign-off.
