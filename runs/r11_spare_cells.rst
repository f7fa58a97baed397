Spare cells in both levels
==========================

Release 1.2 gives both levels spare cells for metal-only ECOs, as the plan's
section Spare cells derives them. The flow creates them in the scan stitch
stage, right after global placement, so the placed database that CI checks
holds them: 31 groups (465 cells, 62 flops) in the partition and 23 groups
(345 cells, 46 flops, 5 of them on ``pclk``) in the top. The stitch reports
them like this::

    spare cells: 31 groups of 15 cells, 465 cells of which 62 flops, 9 grid points without room
    scan stitch: 5095 flops in 4 chains, 0 synchronizer pairs, 62 spare flops left out

Before the floorplan check knew the spares, it failed the placed partition
at once, since the spare flops were on no chain::

    floorplan check: FAIL  every scan flop on a chain, 62 left over

With the spare part of the check in place both levels pass, and the
partition with its central group taken out fails as it must::

    floorplan check: pass  24998 logic cells within 12.8 um of a whole spare group, target 15 (farthest output1704)
    floorplan check: pass  21849 logic cells within 44.9 um of a whole spare group, target 47 (farthest _17400_)
    floorplan check: FAIL  24594 logic cells within 16.8 um of a whole spare group, target 15 (farthest u_entries.g_entry\[31\].last_q$_DFF_P_)

Equivalence of the stitched partition netlist with its synthesis needed no
new option. The spare flops are free registers with no observable output,
and the tool proved the netlists equal as before.

Clock tree
----------

The spare flops hang on the clock port's net and get their leaves from the
tree builder. That lengthens the partition's tree: the mean clock arrival
at its registers rose from 265 ps to 300 ps at SS. The likely cause is the
groups in the bands above and below the SRAM columns, which stand away from
other registers. The
partition's timing view carries that latency to the top, whose tree is
balanced against the partitions. The top's registers arrived at 471 ps on
average without spares, 517 ps with the new partition view alone, and 565
and 593 ps with the top's own spares, without and with their flops. The top's
tree moves by tens of picoseconds between such builds, so the share of the
top's own spares is not settled. A variant that took the spare flops off
the clock for the tree and hung each on the nearest leaf afterwards kept the
partition's latency within 18 ps of its old value. It also hung top spares
on leaves up to 180 um away, because no register stands near the groups
halfway up the channels, so it was dropped.

In the table the flow figures are the final stage's at SS, which time the
scan enable at the functional clock (``flow`` mode). The functional figures
are the same database in ``func``, the mode that sign-off judges, with the
stage's extracted parasitics. Every top but the first is built on the
partition with spares. Slack and clock arrival are in ps.

.. list-table::
   :header-rows: 1

   * - build
     - partition flow setup, hold
     - partition func setup
     - partition mean clock arrival
     - top flow setup (failing)
     - top func setup
     - top mean clock arrival
   * - no spares
     - +101.1, +10.5
     - +101.1
     - 265
     - -12.5 (4)
     - +45.9
     - 471
   * - spares in both levels
     - +113.2, +10.8
     - +113.2
     - 300
     - -81.5 (619)
     - +25.6
     - 593
   * - spares in the partition only
     -
     -
     -
     - -55.8 (262)
     - +6.7
     - 517
   * - top spares without flops
     -
     -
     -
     - -62.3 (619)
     - -16.1 (3)
     - 565

Every failing endpoint of the top in ``flow`` mode starts at ``scan_en``,
which sign-off holds at 0 in ``func`` and times at 10 ns in ``shift``. In
``func`` the top's worst paths are input ports into pin registers in the
south channel (``rel_ready``, ``din_req_ready``), which sit about 60 ps
early against the mean clock arrival that their budgets count from. Their
spread over the variants (+46 to -16 ps) comes with the new partition view
rather than with the top's own spares. The router left no violation in
any build.

On the final partition, ``signoff run --only slack,electrical,placement,routing``
passed all four groups (setup 0.124 ns, hold 0.010 ns, SIGNOFF PARTIAL).
The top was not signed off with spares, and its port paths above are the
first thing to watch there.

The top's spare flops were later limited to groups with a register within
the plan's distance, which took the top's setup from +30.6 to +53.6 ps
(``runs/r12_release_1_2.rst``).
