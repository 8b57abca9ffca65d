Runs
====

Each row is a run of the flow that decided something, at full size, at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 22 ps setup uncertainty. Slacks are in ps. Up to run
11 they are the flow's own report on the placed database with ideal clocks
(``build/LEVEL/place.rpt``); from run 12 on, on the routed database with its extracted
parasitics and propagated clocks (``build/LEVEL/final_SS.rpt``), and hold is the fast
corner's (``final_FF.rpt``). Overflow is the share of the level that global routing
reports over what detailed routing can fill, DRC the router's markers after the last
routing. The partitions' SRAMs have a typical view only, so every slack that crosses one
is an estimate.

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
     - cell area (um2)
     - record
   * - 1
     - tsdf_lane
     - placement, no repair
     - -229.2
     - -155,957.6
     - 20.4
     -
     -
     - 18,353.0
     - `Post-placement repair <post_place_repair.rst>`_
   * - 1
     - tsdf_depth
     - placement, no repair
     - -342.8
     - -214,775.5
     - 20.6
     -
     -
     - 8,893.8
     - `Post-placement repair <post_place_repair.rst>`_
   * - 2
     - tsdf_lane
     - placement, repaired
     - -252.4
     - -80,006.8
     - 21.5
     -
     -
     - 17,937.2
     - `Scan enable in the flow <scan_enable.rst>`_
   * - 2
     - tsdf_depth
     - placement, repaired
     - -206.2
     - -100,576.6
     - 9.8
     -
     -
     - 8,492.8
     - `Scan enable in the flow <scan_enable.rst>`_
   * - 3
     - tsdf_top
     - floorplan, failed
     -
     -
     -
     -
     -
     -
     - `Pin placement <pin_placement.rst>`_
   * - 4
     - tsdf_top
     - placement, failed at repair
     -
     -
     -
     -
     -
     -
     - `Stale steps under parallel make <parallel_make.rst>`_
   * - 5
     - tsdf_top
     - placement, repaired
     - -240.5
     - -17,060.1
     - 25.3
     -
     -
     - 9,143.0
     - `Top regions and the scan swap <top_regions.rst>`_
   * - 6
     - tsdf_lane
     - placement, repaired
     - 23.0
     - 0.0
     - 20.9
     -
     -
     - 17,881.1
     - `Repair of reachable ends <placement.rst>`_
   * - 6
     - tsdf_depth
     - placement, repaired
     - -49.8
     - -3,319.6
     - 21.2
     -
     -
     - 8,879.2
     - `Repair of reachable ends <placement.rst>`_
   * - 6
     - tsdf_top
     - placement, repaired
     - -184.9
     - -17,669.7
     - 26.8
     -
     -
     - 9,933.1
     - `Repair of reachable ends <placement.rst>`_

   * - 7
     - tsdf_lane
     - placement, repaired
     - 23.0
     - 0.0
     - 20.9
     -
     -
     - 17,881.1
     - `Placement of every level <placement.rst>`_
   * - 7
     - tsdf_depth
     - placement, repaired
     - 17.1
     - 0.0
     - 21.2
     -
     -
     - 8,897.1
     - `Placement of every level <placement.rst>`_
   * - 7
     - tsdf_top
     - placement, repaired
     - -66.8
     - -4,408.4
     - 26.9
     -
     -
     - 9,717.6
     - `Placement of every level <placement.rst>`_

   * - 8
     - tsdf_lane
     - placement, repaired
     - -3.9
     - -3.9
     - 20.4
     -
     -
     - 18,979.6
     - `Placement of every level <placement.rst>`_
   * - 8
     - tsdf_depth
     - placement, repaired
     - 1.3
     - 0.0
     - 21.7
     -
     -
     - 8,978.4
     - `Placement of every level <placement.rst>`_
   * - 8
     - tsdf_top
     - placement, repaired
     - -317.4
     - -19,835.8
     - 26.0
     -
     -
     - 9,808.3
     - `Placement of every level <placement.rst>`_
   * - 9
     - tsdf_top
     - placement, repaired
     - 5.5
     - 0.0
     - 0.9
     -
     -
     - 11,695.2
     - `Hub links of the top <top_hub_links.rst>`_
   * - 10
     - tsdf_top
     - placement, repaired
     - -224.8
     - -15,526.3
     - 23.9
     -
     -
     - 13,217.7
     - `Hub links of the top <top_hub_links.rst>`_
   * - 11
     - tsdf_lane
     - placement, repaired
     - -3.9
     - -3.9
     - 20.4
     -
     -
     - 18,979.6
     - `Clean run of commit 0bc8edc <clean_run.rst>`_
   * - 11
     - tsdf_depth
     - placement, repaired
     - 1.3
     - 0.0
     - 21.7
     -
     -
     - 8,978.4
     - `Clean run of commit 0bc8edc <clean_run.rst>`_
   * - 11
     - tsdf_top
     - placement, repaired
     - 0.3
     - 0.0
     - 1.0
     -
     -
     - 11,645.4
     - `Clean run of commit 0bc8edc <clean_run.rst>`_
   * - 12
     - tsdf_lane
     - GDS
     - -4.9
     - -4.9
     - 15.6 (SS)
     - 0%
     - 0
     - 19,729.4
     - `First routing <first_routing.rst>`_
   * - 12
     - tsdf_depth
     - global route, failed
     -
     -
     -
     - 36%
     -
     -
     - `First routing <first_routing.rst>`_
   * - 16
     - tsdf_depth
     - detailed route, 8 violations
     -
     -
     -
     - 17%
     - 8
     -
     - `First routing <first_routing.rst>`_
   * - 17
     - tsdf_depth
     - ECO, stopped
     - 21.7 (ECO's reading)
     -
     - -52.6 (ECO's reading)
     - 17%
     - 0
     -
     - `First routing <first_routing.rst>`_
   * - 20
     - tsdf_depth
     - GDS
     - -235.7
     - -49,074.4
     - -33.9
     - 17%
     - 0
     -
     - `Routed partitions and the first routed top <routed_partitions.rst>`_
   * - 22
     - tsdf_lane
     - GDS
     - -0.7
     - -0.7
     - 5.1
     - 0%
     - 0
     - 19,626.1
     - `Routed partitions and the first routed top <routed_partitions.rst>`_
   * - 22
     - tsdf_depth
     - GDS
     - -68.6
     - -9,031.3
     - 0.2
     - none reported
     - 0
     - 10,882.7
     - `Routed partitions and the first routed top <routed_partitions.rst>`_
   * - 24
     - tsdf_top
     - global route, failed
     -
     -
     -
     - 9%
     -
     -
     - `Routed partitions and the first routed top <routed_partitions.rst>`_
   * - 25
     - tsdf_top
     - GDS
     - -139.3
     - -4,706.7
     - 2.7
     - 0%
     - 0
     - 13,257.2
     - `Routed partitions and the first routed top <routed_partitions.rst>`_
   * - 26
     - tsdf_top
     - ECO, stopped
     -
     -
     -
     - 2%
     - 3,919
     -
     - `Routed partitions and the first routed top <routed_partitions.rst>`_
   * - 28
     - tsdf_top
     - GDS
     - -114.8
     - -1,551.5
     - 2.5
     - 0%
     - 0
     - 13,097.0
     - `Routed partitions and the first routed top <routed_partitions.rst>`_
   * - 29
     - tsdf_depth
     - GDS
     - -82.9
     - -13,081.7
     - 7.4
     - not read
     - not read
     - 11,207.1
     - `Depth partition: repair effort and the first row under the pins <depth_closure.rst>`_
   * - 30
     - tsdf_depth
     - GDS
     - -89.5
     - -11,929.8
     - 1.6
     - not read
     - 0
     - 11,081.0
     - `Depth partition: repair effort and the first row under the pins <depth_closure.rst>`_
   * - 31
     - tsdf_top
     - ECO, stopped
     -
     -
     -
     - 0% (693 gcell edges)
     - 22,586
     -
     - `Output port registers at the west edge <top_port_registers.rst>`_
   * - 32
     - tsdf_top
     - GDS
     - 9.7
     - 0.0
     - 9.7
     - 0% (217 gcell edges)
     - 0
     - 12,722.0
     - `Output port registers at the west edge <top_port_registers.rst>`_
   * - 33
     - tsdf_depth
     - GDS
     - -0.4
     - -0.4
     - 4.1
     - not read
     - 0
     - 10,955.2
     - `Depth partition: the grant loop and the VSS rail under the pins <depth_grant_loop.rst>`_
   * - 34
     - tsdf_depth
     - GDS
     - -19.6
     - -2,250.5
     - 9.7
     - not read
     - 0
     - 11,133.4
     - `Depth partition: the grant loop and the VSS rail under the pins <depth_grant_loop.rst>`_
   * - 35
     - tsdf_depth
     - GDS
     - -26.2
     - -3,340.8
     - -8.4
     - not read
     - 0
     - 11,257.8
     - `Depth partition: the grant loop and the VSS rail under the pins <depth_grant_loop.rst>`_
   * - 36
     - tsdf_depth
     - GDS
     - -97.5
     - -26,610.7
     - -20.1
     - not read
     - 0
     - 11,232.8
     - `Depth partition: the grant loop and the VSS rail under the pins <depth_grant_loop.rst>`_
   * - 37
     - tsdf_depth
     - GDS
     - -45.5
     - -7,075.4
     - 9.2
     - not read
     - 0
     - 11,570.6
     - `Depth partition: the grant loop and the VSS rail under the pins <depth_grant_loop.rst>`_
   * - 38
     - tsdf_depth
     - GDS
     - -6.1
     - -13.2
     - 4.0
     - not read
     - 0
     - 11,087.4
     - `Depth partition: the grant loop and the VSS rail under the pins <depth_grant_loop.rst>`_
   * - 39
     - tsdf_depth
     - GDS
     - -35.5
     - -2,828.4
     - 5.7
     - not read
     - 0
     - 11,177.0
     - `Depth partition: the grant loop and the VSS rail under the pins <depth_grant_loop.rst>`_
   * - 40
     - tsdf_depth
     - ECO, stopped
     - 
     - 
     - 
     - not read
     - 
     - 
     - `Depth partition: the grant loop and the VSS rail under the pins <depth_grant_loop.rst>`_
   * - 41
     - tsdf_top
     - GDS
     - -242.5
     - -28,220.5
     - 7.5
     - not read
     - 0
     - 13,413.9
     - `Output port registers at the west edge <top_port_registers.rst>`_
   * - 42
     - tsdf_top
     - GDS
     - -116.1
     - -878.5
     - 3.7
     - not read
     - 0
     - 13,108.8
     - `Output port registers at the west edge <top_port_registers.rst>`_
   * - 43
     - tsdf_top
     - GDS
     - -77.0
     - -805.3
     - 9.3
     - not read
     - 0
     - 13,524.5
     - `Output port registers at the west edge <top_port_registers.rst>`_

   * - 44
     - tsdf_top
     - GDS
     - -136.1
     - -537.1
     - 9.2
     - 435 tracks on 421 edges
     - 48
     - 13,427.2
     - `East strip supply and bo_ready gates <top_strip_supply.rst>`_

   * - 45
     - tsdf_top
     - global route, stopped
     - -207.4
     - not read
     - not read
     - 95,268 before repair
     - not run
     - not read
     - `East strip supply and bo_ready gates <top_strip_supply.rst>`_

   * - 46
     - tsdf_top
     - GDS
     - -2.3
     - -8.4
     - 10.1
     - 392 tracks on 378 edges
     - 48
     - 13,259.1
     - `East strip supply and bo_ready gates <top_strip_supply.rst>`_

   * - 47
     - tsdf_top
     - GDS
     - -107.0
     - -5,416.7
     - 9.1
     - 462 tracks on 447 edges
     - 0
     - 13,147.4
     - `East strip supply and bo_ready gates <top_strip_supply.rst>`_

   * - 48
     - tsdf_top
     - GDS
     - -7.9
     - -389.5
     - 8.5
     - 418 tracks on 409 edges
     - 0
     - 13,003.5
     - `East strip supply and bo_ready gates <top_strip_supply.rst>`_

   * - 49
     - tsdf_top
     - GDS
     - -12.8
     - -448.6
     - -6.4
     - 439 tracks on 427 edges
     - 0
     - 13,362.7
     - `East strip supply and bo_ready gates <top_strip_supply.rst>`_

   * - 50
     - tsdf_top
     - GDS
     - -8.4
     - -337.1
     - 8.5
     - 418 tracks on 409 edges
     - 0
     - 13,004.6
     - `East strip supply and bo_ready gates <top_strip_supply.rst>`_
   * - 51
     - tsdf_top
     - GDS
     - -113.6
     - -1,986.5
     - 9.0
     - 609 tracks on 563 edges
     - 217
     - 13,080.1
     - `Top grid within the layout rules <top_grid_rules.rst>`_
   * - 52
     - tsdf_top
     - GDS
     - +4.6
     - 0.0
     - 10.3
     - not kept
     - 0
     - 13,014.6
     - `Top grid within the layout rules <top_grid_rules.rst>`_
   * - 53
     - tsdf_top
     - GDS
     - -0.2
     - -0.3
     - 10.0
     - 483 tracks on 424 edges
     - 0
     - 13,836.7
     - `Top grid within the layout rules <top_grid_rules.rst>`_
   * - 54
     - tsdf_top
     - GDS
     - -100.0
     - -7,011.3
     - 10.2
     - 581 tracks on 570 edges
     - 0
     - 13,171.8
     - `Top grid within the layout rules <top_grid_rules.rst>`_
   * - 55
     - tsdf_top
     - GDS
     - -12.5
     - -50.4
     - 10.0
     - 511 tracks on 405 edges
     - 300
     - 13,168.5
     - `Top grid within the layout rules <top_grid_rules.rst>`_
   * - 56
     - tsdf_top
     - GDS
     - +8.1
     - 0.0
     - 10.0
     - 375 tracks on 330 edges
     - 0
     - 12,894.2
     - `Top grid within the layout rules <top_grid_rules.rst>`_
   * - 57
     - tsdf_depth
     - GDS
     - -42.5
     - -4,169.0
     - 5.7
     - 4,127 tracks on 4,103 edges
     - 0
     - 11,187.1
     - `Port budgets from the register that sign-off counts from <port_budget_reference.rst>`_
   * - 57
     - tsdf_top
     - GDS
     - -3.9
     - -42.1
     - 8.7
     - 833 tracks on 780 edges
     - 0
     - 12,975.9
     - `Port budgets from the register that sign-off counts from <port_budget_reference.rst>`_
   * - 58
     - tsdf_depth
     - GDS
     - -54.0
     - -1,582.7
     - 9.9
     - not kept
     - not kept
     - 11,392.8
     - `Port budgets from the register that sign-off counts from <port_budget_reference.rst>`_
   * - 59
     - tsdf_lane
     - GDS
     - +12.2
     - 0.0
     - 5.7
     - 4 tracks on 4 edges
     - 0
     - 19,626.1
     - `Corner sessions, a 3:2 die and the partitions' edges <corner_sessions.rst>`_
   * - 59
     - tsdf_depth
     - GDS
     - -36.0
     - -3,946.8
     - -1.1
     - 4,740 tracks on 4,669 edges
     - 0
     - 11,157.8
     - `Corner sessions, a 3:2 die and the partitions' edges <corner_sessions.rst>`_
   * - 59
     - tsdf_top
     - GDS
     - +7.5
     - 0.0
     - 6.2
     - not kept
     - 0
     - 12,782.6
     - `Corner sessions, a 3:2 die and the partitions' edges <corner_sessions.rst>`_
   * - 60
     - tsdf_depth
     - GDS
     - -35.8
     - -2,145.6
     - 6.4
     - 4,740 tracks on 4,669 edges
     - 0
     - 11,187.1
     - `Corner sessions, a 3:2 die and the partitions' edges <corner_sessions.rst>`_
   * - 60
     - tsdf_top
     - GDS
     - +1.1
     - 0.0
     - 9.5
     - not kept
     - 0
     - not kept
     - `Corner sessions, a 3:2 die and the partitions' edges <corner_sessions.rst>`_
   * - 62
     - tsdf_top
     - GDS
     - -0.5
     - -0.5
     - 9.5
     - 738 tracks on 690 edges
     - 0
     - 13,466.1
     - `Corner sessions, a 3:2 die and the partitions' edges <corner_sessions.rst>`_
   * - 64
     - tsdf_top
     - GDS
     - +1.3
     - 0.0
     - 7.9
     - 738 tracks on 690 edges
     - 0
     - 13,483.7
     - `Corner sessions, a 3:2 die and the partitions' edges <corner_sessions.rst>`_
   * - 66
     - tsdf_top
     - GDS
     - -17.3
     - -54.7
     - 10.7
     - 757 tracks on 684 edges
     - 0
     - 12,893.5
     - `Corner sessions, a 3:2 die and the partitions' edges <corner_sessions.rst>`_
   * - 67
     - tsdf_top
     - GDS
     - -105.2
     - -23,361.4
     - 9.5
     - 993 tracks on 906 edges
     - 0
     - 13,562.6
     - `Bump columns over u_depth <bump_columns.rst>`_
   * - 68
     - tsdf_top
     - GDS
     - -34.3
     - -633.8
     - 10.1
     - 761 tracks on 692 edges
     - 0
     - 13,451.7
     - `Bump columns over u_depth <bump_columns.rst>`_
   * - 69
     - tsdf_lane
     - GDS
     - 6.0
     - 0.0
     - 4.6
     - 1 track on 1 edge
     - 0
     - 19,758.8
     - `Scan enable in the flow <scan_enable.rst>`_
   * - 69
     - tsdf_depth
     - GDS
     - 5.5
     - 0.0
     - 9.5
     - 13,318 tracks on 11,053 edges
     - 0
     - 10,943.2
     - `The loader's write ahead of the reads <loader_priority.rst>`_
   * - 69
     - tsdf_top
     - GDS
     - -9.0
     - -68.4
     - 11.3
     - 744 tracks on 548 edges
     - 0
     - 13,939.1
     - `Depth frames paired by count <frame_pairing.rst>`_
   * - 70
     - tsdf_depth
     - detailed routing, stopped
     - -48.7
     - -3,470.0
     - -
     - -
     - 386 at pass 7
     - -
     - `Scan enable in the flow <scan_enable.rst>`_
   * - 71
     - tsdf_lane
     - GDS
     - 6.0
     - 0.0
     - 4.6
     - 2 tracks on 2 edges
     - 0
     - 19,758.8
     - `Scan enable in the flow <scan_enable.rst>`_
   * - 71
     - tsdf_depth
     - GDS
     - -4.9
     - -5.5
     - 7.1
     - 8,667 tracks on 7,695 edges
     - 0
     - 10,957.3
     - `Scan enable in the flow <scan_enable.rst>`_
   * - 71
     - tsdf_top
     - GDS
     - 6.4
     - 0.0
     - 11.0
     - 434 tracks on 371 edges
     - 0
     - 13,121.9
     - `Port register clocks and port buffers <port_clocks.rst>`_
   * - 72
     - tsdf_depth
     - GDS
     - 1.1
     - 0.0
     - 0.1
     - 8,667 tracks on 7,695 edges
     - 0
     - 10,950.8
     - `Scan enable in the flow <scan_enable.rst>`_

Runs 1 and 2 used the RTL as it stood at the time. Runs 3 to 7 used a frozen copy of
rtl/ (``make RTL_DIR=build/flow/rtl``) whose files hash to ``293c780f59b1`` (sha256 of
the sorted per-file sums). Run 8 started from an empty build on rtl/ as it stood at
23:33, hash ``1ace93d844a0``, as CI runs it (``make -j2 place NUM_CORES=4``, 3 min 36 s).
Run 9 is the top alone on commit d4275b3 (the partitions unchanged since run 8). Run 10 is
run 9 with the output pins reordered, and was reverted.
Run 11 is a fresh clone of commit 0bc8edc built from an empty ``build/`` with CI's
commands, in 11 min 34 s for placement, the checks, the equivalence check and the early
sign-off of every level.

Runs 12 to 28 were made with six threads, each from the commit that its record names.
Runs 22 and 28 are the state of commit 38d146b. Run 27 repeated run 25 exactly, which
shows that the stages repeat with the thread count pinned.
Runs 29 and 30 were built in a clone of commit 2557c43 with one change each, and were
not taken into the flow.
Runs 31 and 32 were built in a clone of commit 5ebdc96, each from the top's floorplan.
Run 32 is the state of the commit that adds ``flow/tsdf_top/port_registers.tcl``.
Runs 33 to 40 were built in clones of commit 5ebdc96 with the changes that their record
names; run 39 is the state of commit 5530457, and main's build repeated it exactly.
Runs 41 to 43 are the top on main from its floorplan, with the depth partition of run 39.
Runs 44, 47 and 48 are the top on main from its floorplan at commits 326f05c, 326f05c
with the first form of the gate copies, and 18eb29f; run 48 is the state of 18eb29f.
Runs 45 and 46 were built in a clone of commit 326f05c, and runs 49 and 50 in a clone of
commit 82e6ce3, with the changes that their record names; none of the four was taken. From run 44 on, overflow is the last overflow that global routing reports
(tracks over capacity, and the gcell edges they fall on).
Runs 51 to 53 were built in clones of commit 552e3ee with the changes that their record
names, and runs 54 to 56 on main; run 53 is the state of commit 4bc2029, whose own
build on main repeats it exactly, and run 56 the state of commit 4d93cab. Run 52's overflow was overwritten by run 53 in the same clone.
Runs 57 and 58 were built on main. From run 57 on, the flow's sessions read the
constraints after the parasitics, so its routed reports count port budgets from another
register than before (``port_budget_reference.rst``); run 57 is the state of the commit
that makes that change. Run 58's overflow and DRC count were overwritten when run 57
was built again.
Runs 67 and 68 were built on main from an empty ``build/``, with the partitions of runs
60 and 65 rebuilt byte for byte. Run 67 moved the output stream's control registers and
was taken back; run 68 is the state of commit d4f1284.
Run 69 is the state of commit 7ed674c, built on main stage by stage: the loader ahead of
the reads, the depth frames paired by count, the commit snapshot from one sample and
``scan_en`` timed in shift mode. A build of the same RTL with the enable's setup left to
sign-off at every level read +5.5 ps in ``u_depth`` and +9.5 ps at the top. With
``u_depth``'s enable tree repaired for shift mode its router left 78 violations, and that
repair was taken back for ``u_depth`` alone (``scan_enable.rst``).
Runs 70 to 72 were built in a worktree of commit 67db371 with the changes that their
records name; run 71 is the state of commit adbaa39 at all three levels (the lane's final
DEF equals run 69's). Run 70's figures are its placement repair's, since it was stopped
in detailed routing. From run 70 on, overflow is the last overflow line of the global
route's log; read the same way, run 69 had 2 tracks on 2 edges in the lane, 9,476 on
8,191 in u_depth and 361 on 332 at the top. Run 72 aimed u_depth's ECO 8 ps past zero
and was not taken; its global route is run 71's.
