Flat timing of the cluster
==========================

Flat timing reads both levels as they are handed over: sign-off's final
netlist of the top with each of the four partition copies linked to
sign-off's final netlist of the partition, and sign-off's extraction of each
level at each corner (``parasitics/SS.spef`` for the slow corner and
``FF.spef`` for the fast one), the partition's read for each copy under its
instance. The constraints are the top's, so
every port budget counts from the mean clock arrival over the spine's and
the partitions' registers together. The SRAMs inside the partitions have only
a typical view and carry 10% each way, every other cell and net 5%. The run
is ``make tdma_cluster-flat`` (``scripts/flat_timing.tcl``) after ``make
signoff``, once per mode, at the slow and fast corners; it fails if a
netlist or an extraction is missing. It writes
``build/tdma_cluster/flat/func.tsv`` and ``shift.tsv``, one line per
partition port group and copy, and the rebudget of each group at the end of
``func.tsv``. The tables of the sections before "On release 1.2" are from
earlier runs, which read the layout flow's extraction of each level for both
corners.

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
values were not applied then. Of them only the grant's moved later, to
678 ps, from route D's flat timing (below).

After the rebudget
------------------

This table is from the final layouts: the partition on its 54% outline
(102.384 x 144.72 um) with the applied spine-side budgets, signed off whole,
and route D of the top in "Cluster at the 54% outline". Each cell gives the
worst setup slack at the slow corner and the worst hold slack at the fast
corner, in ps, through that copy's pins; the budget column is the one that
the partition's constraints now hold. In this layout the partitions'
registers arrive 4.3 ps after the spine's mean at the slow corner and
10.6 ps after it at the fast corner. The table is printed by
``scripts/flat_table.py`` from ``build/tdma_cluster/flat/func.tsv``.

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
     - 156.4 / 81.7
     - 198.6 / 80.2
     - 196.5 / 74.8
     - 155.3 / 63.1
   * - ``spine_trk``
     - 588
     - 320.3 / 70.3
     - 319.1 / 69.6
     - 296.2 / 51.9
     - 296.3 / 45.9
   * - ``spine_sec``
     - 724
     - 119.9 / 29.8
     - 151.9 / 26.1
     - 107.2 / 33.0
     - 49.9 / 34.6
   * - ``spine_sec_ready``
     - 648
     - 376.4 / 126.5
     - 388.3 / 115.7
     - 224.5 / 208.7
     - 261.3 / 215.8
   * - ``spine_free``
     - 628
     - 268.6 / 132.4
     - 484.1 / 73.1
     - 188.2 / 221.4
     - 153.3 / 178.4
   * - ``spine_err``
     - 644
     - 333.4 / 174.6
     - 333.4 / 160.3
     - 513.9 / 61.7
     - 613.3 / 40.6
   * - ``rst_n``
     - 760
     - 386.5 / 97.3
     - 328.4 / 113.5
     - 405.8 / 108.6
     - 353.7 / 89.9
   * - ``cmd``
     - 460
     - 106.8 / 14.0
     - 106.8 / 24.8
     - 105.0 / 14.4
     - 107.2 / 14.7
   * - ``cmd_ready``
     - 460
     - 171.4 / 99.3
     - 157.2 / 89.3
     - 144.8 / 88.1
     - 150.9 / 85.9
   * - ``spad_grant``
     - 648
     - -6.0 / 8.2
     - -5.9 / 8.3
     - -6.7 / 8.6
     - -6.0 / 8.1
   * - ``spad_wr``
     - 648
     - 75.0 / 44.5
     - 87.7 / 37.1
     - 64.0 / 33.1
     - 81.8 / 34.9
   * - ``bar``
     - 415
     - 273.9 / 49.7
     - 264.6 / 51.8
     - 260.4 / 38.5
     - 259.3 / 48.2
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
Every group meets setup and hold on every copy except ``spad_grant``, which
misses setup by 5.9 to 6.7 ps on all four. Its flat path is the core's
613 ps, the top's port wire and edge buffer (38 ps) and the partition's own
grant logic, whose budget leaves it 4 ps. The top alone reads it 32.8 ps
short, since there the mean-arrival reference is taken late and the
partition's clock pin early. Moving the budget to 690 ps in a trial left the
partition 9.4 ps short on the same path, so the path needs time that neither
level has. Inside the spine, flat timing reads the sector intake of
``u_part3`` 8.2 ps short and the network return inputs 2.4 ps short of hold
at the fast corner; those are the top's own paths and are covered by its
sign-off. The budgets are not moved again: the script's rebudget of this run
would take 30 ps from the partition's grant logic, which does not have it.

The earlier tables (route B on the old outline, and route C) read
``spine_ret`` into the upper pair at -51.6 ps and -87.8 ps, since the upper
output registers were launched about 200 ps late. With the upper output
banks held in the pair channels and clocked from the trunk, ``spine_ret`` now
has 155 ps or more on every copy.

After the grant's rebudget
--------------------------

The core side then moved once: the bank grant takes 678 ps ("Copy partition
floorplan and port budgets", Port budgets). This table is from the partition
laid out and signed off whole on that budget and route rM of "Cluster
closure: the clock as sign-off times it", whose partitions' registers stand
19.1 ps before the spine's mean at the slow corner and 8.9 ps before it at
the fast one in the flow's extraction. The parasitics are read for each
corner. It is printed by ``scripts/flat_table.py`` from
``build/tdma_cluster/flat/func.tsv`` of that run.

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
     - 145.6 / 87.6
     - 137.5 / 80.0
     - 175.7 / 68.5
     - 172.9 / 72.2
   * - ``spine_trk``
     - 588
     - 283.8 / 69.0
     - 366.1 / 56.8
     - 288.8 / 44.9
     - 250.1 / 48.7
   * - ``spine_sec``
     - 724
     - 154.8 / 21.8
     - 151.4 / 21.2
     - 166.8 / 25.8
     - 173.5 / 31.5
   * - ``spine_sec_ready``
     - 648
     - 415.4 / 103.2
     - 421.8 / 98.0
     - 479.8 / 77.9
     - 428.5 / 99.5
   * - ``spine_free``
     - 628
     - 197.0 / 121.4
     - 478.8 / 53.9
     - 223.6 / 189.1
     - 178.3 / 120.0
   * - ``spine_err``
     - 644
     - 215.4 / 187.4
     - 181.8 / 198.5
     - 511.2 / 80.1
     - 386.6 / 81.1
   * - ``rst_n``
     - 760
     - 111.5 / 164.4
     - 127.9 / 171.4
     - 229.9 / 102.0
     - 263.3 / 90.7
   * - ``cmd``
     - 460
     - 116.6 / 19.9
     - 115.9 / 20.1
     - 113.7 / 22.2
     - 113.9 / 22.0
   * - ``cmd_ready``
     - 460
     - 171.8 / 86.2
     - 185.6 / 94.9
     - 168.9 / 79.6
     - 168.8 / 79.7
   * - ``spad_grant``
     - 678
     - 23.8 / 8.5
     - 23.5 / 8.7
     - 21.0 / 9.4
     - 20.4 / 9.2
   * - ``spad_wr``
     - 648
     - 82.5 / 39.6
     - 89.8 / 44.6
     - 79.4 / 33.5
     - 79.3 / 33.4
   * - ``bar``
     - 415
     - 280.6 / 49.5
     - 288.4 / 54.5
     - 277.2 / 52.1
     - 277.6 / 42.6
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

Every group meets setup and hold on every copy. The grant keeps 20.4 ps of
setup and 8.5 ps of hold, after the ECO gave 17 of its 32 inputs a weaker
edge buffer for hold. Route rJ, with the same scripts and the M7 pairs off
the partitions' middle, read the grant at 13.8 ps and 10.7 ps. The budgets
are not moved again.

On release 1.2
--------------

Release 1.2 is run gB's top, with run c's partition after its ECO ("Copy
partition ECO: error_return from picked DATA sectors"). Run gB keeps the
placement and tree of run rX of "Cluster closure: the clock as sign-off
times it", which aims the partitions 10 ps early in the estimate with the
fine trim of the trunk, and its sign-off ECO round reads sign-off's
parasitics before the constraints and leaves port paths out of its setup
repair (that record, section "A second grid"). The budgets are those of the
table above. The table is printed by ``scripts/flat_table.py`` from
``build/tdma_cluster/flat/func.tsv`` of ``make tdma_cluster-flat`` on the
``make signoff`` build of release 1.2 (README, section "Release 1.2").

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
     - 174.0 / 66.2
     - 213.7 / 54.7
     - 193.6 / 66.3
     - 169.8 / 66.6
   * - ``spine_trk``
     - 588
     - 308.1 / 51.0
     - 421.6 / 35.7
     - 338.5 / 37.5
     - 283.0 / 38.7
   * - ``spine_sec``
     - 724
     - 212.8 / 8.3
     - 249.3 / 7.9
     - 200.7 / 7.5
     - 221.5 / 3.0
   * - ``spine_sec_ready``
     - 648
     - 459.0 / 86.3
     - 461.4 / 80.2
     - 510.2 / 72.0
     - 453.6 / 93.1
   * - ``spine_free``
     - 628
     - 281.7 / 86.7
     - 547.5 / 26.8
     - 217.9 / 152.1
     - 258.9 / 93.7
   * - ``spine_err``
     - 644
     - 312.4 / 132.5
     - 272.1 / 146.2
     - 591.8 / 26.2
     - 488.5 / 25.7
   * - ``rst_n``
     - 760
     - 146.8 / 163.1
     - 175.6 / 158.1
     - 279.9 / 92.5
     - 316.5 / 86.1
   * - ``cmd``
     - 460
     - 119.9 / 26.2
     - 119.2 / 26.2
     - 116.3 / 25.9
     - 116.4 / 25.7
   * - ``cmd_ready``
     - 460
     - 178.4 / 86.2
     - 189.5 / 92.6
     - 175.8 / 79.0
     - 175.7 / 79.0
   * - ``spad_grant``
     - 678
     - 10.8 / 15.1
     - 10.4 / 15.3
     - 7.5 / 13.4
     - 6.1 / 13.7
   * - ``spad_wr``
     - 648
     - 65.8 / 50.8
     - 69.8 / 54.5
     - 58.3 / 44.4
     - 55.5 / 43.3
   * - ``bar``
     - 415
     - 265.9 / 59.8
     - 266.5 / 63.0
     - 266.1 / 52.5
     - 259.2 / 52.8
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

Every group meets setup and hold on every copy. The grant keeps 6.1 ps of
setup (``u_part3``) and 13.4 ps of hold at the least; the least hold of any
group is 3.0 ps, ``spine_sec`` of ``u_part3`` at the fast corner. The whole
design keeps 5.2 ps of setup at the slow corner and 2.1 ps of hold at the
fast one.

Shift mode
----------

Every port has 2 ns of the 10 ns period. On release 1.2 setup keeps at least
6,714 ps (``scan_out`` of ``u_part0``) and hold at least 3.0 ps
(``spine_sec`` of ``u_part3`` at the fast corner) across the partition
ports, from ``build/tdma_cluster/flat/shift.tsv`` of the same run.

Not covered
-----------

The typical corner was not run.
