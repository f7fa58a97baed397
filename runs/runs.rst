Runs
====

Each row is one run that decided something. Slack is at SS for setup and
the worse of SS and FF for hold, in ps, from the flow's own extraction
unless the row is a sign-off run. Records: ``r01_first_synthesis``
(synthesis and ``SLOTS``), ``r02_trial_placement``, ``r03_partition_backend``
(B and S runs of the partition), ``r04_top_backend`` (T and S runs of the
top), ``r05_mutants`` (S13), ``r06_frozen_signoff`` (the runs at RTL
freeze, S14 to S19), ``r07_top_margins`` (T6, T7, S20, S21, F2),
``r08_handoff_views`` (the hand-off, H1), ``r09_closure`` (S22 to S25,
D1 to D5, F3, H2) and ``r10_release_1_1`` (S28 to S37, E1, F4 to F7,
H3 to H6), ``r11_spare_cells`` and ``r12_release_1_2`` (S38 to S46, E2,
F8, H7), ``r13_release_1_3`` (E3, S49, S50, F10, H9), ``r14_release_2_0`` (P3, P4, S53 to S59, N1, N2, X1, F12, H11), the 900 MHz grade, and
``r15_release_2_1`` (S62 to S68, F14, F15, H13, H14), ``r16_reuse_bench`` (S69 to S71, F16, H15, the top's second bench); S67, S68, F15 and H14 are the release run that names release 2.1 by ``189e322`` (excerpt in ``runs/signoff/release_2_1_s67_s68.txt``). S60, S61, F13 and H12 are the release run that names release 2.0 by ``379d05a`` (excerpt in ``runs/signoff/release_2_0_s60_s61.txt``). S47, S48, F9
and H8 are the release run that names release 1.2 by ``466e5a4``; S51,
S52, F11 and H10 the release run that names release 1.3 by ``619848e``
(DEF digests ``f7126eb3...`` for the partition, ``59dbb134...`` for the
1.2 top and ``ad448f29...`` for the ECO top, those of the working build;
excerpt in ``runs/signoff/release_1_3_s51_s52.txt``). B9 and
T8 are the layouts of ``d717641`` with the changes of ``76c7c1e``. S26 and S27 are the release run of 1.0, described
below the table. Excerpts of the sign-off reports are in
``runs/signoff/``.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - netlist
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - P1
     - ``osp_chan``
     - ``SLOTS`` = 32
     - detailed placement
     - +78.6
     - 0
     -
     - 0
     -
     - 56.2% placed
   * - P2
     - ``moshi_osp``
     - ``SLOTS`` = 32
     - detailed placement
     - +77.8
     - 0
     -
     - 0
     -
     -
   * - B1
     - ``osp_chan``
     - ``SLOTS`` = 32
     - clock tree (stopped)
     -
     -
     - 1,144 hold buffers
     -
     -
     -
   * - B3
     - ``osp_chan``
     - ``SLOTS`` = 32
     - detailed route
     - +33.9 (global route)
     - 0
     - +12.0
     - 0
     - 416 router markers
     -
   * - B4
     - ``osp_chan``
     - ``SLOTS`` = 32
     - GDS
     - +105.8
     - 0
     - +8.5
     - 0
     - 0 router
     - 7,190
   * - B6
     - ``osp_chan``
     - ``SLOTS`` = 32
     - GDS
     - +94.5
     - 0
     - +11.9
     - 0
     - 0 router
     - 6,962
   * - B7
     - ``osp_chan``
     - ``SLOTS`` = 40
     - GDS
     - +125.7
     - 0
     - +11.2
     - 0
     - 0 router
     - 7,324
   * - S8
     - ``osp_chan``
     - B7 (sign-off, whole run)
     - sign-off
     - +152
     - 0
     - +10.5
     - 0
     - 0 judged
     - 7,275 cells and SRAMs
   * - T1
     - ``moshi_osp``
     - B4 views
     - GDS
     - -85.6 (test pins only)
     -
     - +11.7
     - 0
     - 0 router
     - 54,959
   * - T2
     - ``moshi_osp``
     - B6 views
     - GDS
     - -2.0 (test pins only)
     - -3.4
     - +12.0
     - 0
     - 0 router
     - 54,842
   * - T3
     - ``moshi_osp``
     - B7 views
     - global route (stopped)
     - -25.1
     -
     -
     - 0
     -
     -
   * - T4
     - ``moshi_osp``
     - B7 views
     - GDS, after ECO
     - +2.2
     - 0
     - +12.8
     - 0
     - 0 router
     - 57,260
   * - S7
     - ``moshi_osp``
     - T4 (sign-off, slack, electrical, clocks)
     - sign-off, partial
     - +44.1
     - 0
     - +11.6
     -
     -
     -
   * - S9, S10
     - ``moshi_osp``
     - T4 (sign-off, layout groups and LVS)
     - sign-off, partial
     -
     -
     -
     - 0
     - 0 router markers, LVS clean
     - 82,727 die
   * - S12
     - ``moshi_osp``
     - rebuilt T4 (sign-off, slack, electrical, clocks)
     - sign-off, partial
     - +44.1
     - 0
     - +11.6
     -
     -
     -
   * - S13
     - ``osp_chan``
     - bench of ``2f59dab`` (sign-off, mutants)
     - sign-off, partial
     -
     -
     -
     -
     -
     - 21 of 30 mutants
   * - S14
     - ``moshi_osp``
     - T4 (sign-off, whole run, stopped in DRC)
     - sign-off, partial
     -
     -
     -
     -
     - 62 of 173 windows run
     - gate-level runs failed on an RTL assertion
   * - B8
     - ``osp_chan``
     - frozen RTL ``9e9a907``, clean checkout
     - GDS
     - +142.7
     - 0
     - +10.9
     - 0
     - 0 router
     - 7,324
   * - T5
     - ``moshi_osp``
     - B8 views, clean checkout
     - GDS, ECO found nothing
     - +11.0
     - 0
     - +12.8
     - 0
     - 0 router
     - 57,261
   * - S15
     - ``osp_chan``
     - B8 (sign-off, whole run)
     - sign-off
     - +153.7
     - 0
     - +11.1
     - 0
     - 0 judged
     - 12,999 die
   * - U1 to U3
     - ``osp_chan``
     - bench with run ``slots`` (sign-off, mutants)
     - sign-off, partial
     -
     -
     -
     -
     -
     - 27 of 30 mutants
   * - S16
     - ``moshi_osp``
     - T5 (sign-off, whole run)
     - sign-off
     - +11.6
     - 0
     - +10.9
     - 0
     - 0 judged
     - 82,727 die
   * - F1
     - both, flat
     - S15 and S16 parasitics
     - flat timing
     - +30.5
     - 0
     - +10.9
     -
     -
     -
   * - S17
     - ``osp_chan``
     - B8, bench with run ``slots`` (``make signoff``)
     - sign-off, PASS
     - +153.7
     - 0
     - +11.1
     - 0
     - 0 judged
     - 27 of 30 mutants
   * - S18
     - ``moshi_osp``
     - T5 (``make signoff``)
     - sign-off, FAIL on a stale pending row
     - +11.6
     - 0
     - +10.9
     - 0
     - 0 judged
     - 82,727 die
   * - S19
     - ``moshi_osp``
     - T5, pending list empty
     - sign-off, PASS
     - +11.6
     - 0
     - +10.9
     - 0
     - 0 judged
     - 82,727 die
   * - T6
     - ``moshi_osp``
     - B8 views, data-in pin registers without enable, gated scoreboard
       writes
     - GDS, ECO found nothing
     - +1.8 (test pins only)
     - 0
     - +10.7
     - 0
     - 0 router
     - 57,113
   * - S20
     - ``moshi_osp``
     - T6 (sign-off, slack)
     - sign-off, partial
     - +45.7
     - 0
     - +11.1
     -
     -
     -
   * - T7
     - ``moshi_osp``
     - T6 with the descriptor pin register held over its pins
     - GDS, after ECO
     - -9.4 (test pins only)
     - -9.4
     - +11.1
     - 0
     - 0 router
     - 57,335
   * - S21
     - ``moshi_osp``
     - T7 (sign-off, slack, clocks, electrical, equiv, rtl, design, bench)
     - sign-off, partial
     - +97.9
     - 0
     - +11.0
     -
     -
     -
   * - F2
     - both, flat
     - S17 and S21 parasitics
     - flat timing
     - +93.3
     - 0
     - +11.0
     -
     -
     -
   * - H1
     - ``moshi_osp``
     - T5, timing model with the parasitics of S19
     - hand-off views, model within 5.3 ps of S19 at every port group
     - +11.3 (model, ``din`` inputs)
     - 0
     - +12.2 (model, APB inputs at FF)
     -
     -
     - 82,727 die
   * - S22
     - ``osp_chan``
     - B9, DR-18 (``d717641``)
     - sign-off, partial, ``--record``
     - +126.7
     - 0
     - +9.6
     -
     -
     - 12,999 die
   * - S23
     - ``moshi_osp``
     - T8, DR-18 partition views with T7's changes
     - sign-off, partial, ``--record``
     - +75.4
     - 0
     - +10.5
     -
     -
     - 82,727 die
   * - D1 to D3
     - ``osp_chan``
     - B9
     - DRC alone, seeds 1 to 3
     -
     -
     -
     -
     - 0 judged
     - 12,999 die
   * - D4, D5
     - ``moshi_osp``
     - T8
     - DRC alone, seeds 1 and 2
     -
     -
     -
     -
     - 0 judged
     - 82,727 die
   * - S24
     - ``osp_chan``
     - B9 rebuilt in ``make signoff`` (``6047869``)
     - sign-off, PASS
     - +126.7
     - 0
     - +9.6
     - 0
     - 0 judged
     - 12,999 die
   * - S25
     - ``moshi_osp``
     - T8 rebuilt in the same ``make signoff``
     - sign-off, PASS, ``--record``
     - +75.4
     - 0
     - +10.5
     - 0
     - 0 judged
     - 82,727 die
   * - F3
     - both, flat
     - S24 and S25 parasitics
     - flat timing, pass
     - +88.5
     - 0
     - +9.7
     -
     -
     -
   * - H2
     - ``moshi_osp``
     - T8, views from S24 and S25
     - hand-off views, model within 4.2 ps of S25 at every port group
     - +78.7 (model, ``din`` inputs)
     - 0
     - +11.2 (model, APB inputs at FF)
     -
     -
     - 82,727 die
   * - S26
     - ``osp_chan``
     - release 1.0: ``make signoff`` of a fresh clone of ``11413f5``
     - sign-off, PASS (record 16 of 16)
     - +126.7
     - 0
     - +9.6
     - 0
     - 0 judged
     - 12,999 die
   * - S27
     - ``moshi_osp``
     - the same ``make signoff``
     - sign-off, PASS (record 17 of 17), 20 of 20 steps
     - +75.4
     - 0
     - +10.5
     - 0
     - 0 judged
     - 82,727 die

The partition and top databases were rebuilt from commit ``dfa1f15`` at
20:10 and 20:20 and gave the figures of B7 and T4 again (same slack, hold
and area).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - netlist
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - S28
     - ``osp_chan``
     - release 1.0 rebuilt by ``make all`` (``11413f5``)
     - sign-off, PASS
     - +126.7
     - 0
     - +9.6
     - 0
     - 0 judged
     - 12,999 die
   * - S29
     - ``moshi_osp``
     - release 1.0 rebuilt, as S28
     - ``--only slack,clocks,electrical``, PASS (before the ECO)
     - +75.4
     - 0
     - +10.5
     -
     -
     - 82,727 die
   * - E1
     - ``moshi_osp_cfg_reload``
     - the 1.0 top of S29 with the ECO of release 1.1
     - ECO routed, 17 cells added, 43 nets routed again
     - +77.1
     - 0
     - +11.3
     -
     - 0 router
     - 82,727 die
   * - S30
     - ``moshi_osp_cfg_reload``
     - E1, first names of the ECO's OR gates
     - sign-off, stopped after 20 checks: ``power`` and ``ir`` could not
       read the parasitics of instances named like bus bits; ``slack``
       passed 36 of 36 (figures not kept)
     -
     -
     -
     -
     -
     - 82,727 die
   * - S31
     - ``moshi_osp_cfg_reload``
     - E1 with plain names (``3f5c1ab``)
     - sign-off, PASS, ``--record``; goals 17 cells added (24), 46 nets
       routed again (65)
     - +75.4
     - 0
     - +10.6
     - 0
     - 0 judged
     - 82,727 die
   * - F4
     - both, flat
     - S28 and S31 parasitics
     - flat timing, pass
     - +88.6
     - 0
     - +9.7
     -
     -
     -
   * - H3
     - ``moshi_osp_cfg_reload``
     - E1, views from S28 and S31
     - hand-off of release 1.1, model within 4.2 ps of S31 at every port
       group, LEF pins 14 of 14
     -
     -
     -
     -
     -
     - 82,727 die
   * - S32
     - ``osp_chan``
     - ``make signoff`` of a fresh clone of ``eb37154``
     - sign-off, PASS (record 16 of 16)
     - +126.7
     - 0
     - +9.6
     - 0
     - 0 judged
     - 12,999 die
   * - S33
     - ``moshi_osp_cfg_reload``
     - the same ``make signoff``; 20 of 21 steps, the hand-off timing
       refusal test failed
     - sign-off, PASS (record 17 of 17), mutants 29 of 30
     - +75.4
     - 0
     - +10.6
     - 0
     - 0 judged
     - 82,727 die
   * - F5
     - both, flat
     - S32 and S33 parasitics
     - flat timing, pass
     - +88.6
     - 0
     - +9.7
     -
     -
     -
   * - H4
     - ``moshi_osp_cfg_reload``
     - E1, views from S32 and S33
     - hand-off of release 1.1 and its checks, pass
     -
     -
     -
     -
     -
     - 82,727 die
   * - S34
     - ``osp_chan``
     - ``make signoff`` of a fresh clone of ``fd46c5f``, a commit of
       release 1.1's change that is not in this history
     - sign-off, PASS (record 16 of 16)
     - +126.7
     - 0
     - +9.6
     - 0
     - 0 judged
     - 12,999 die
   * - S35
     - ``moshi_osp_cfg_reload``
     - the same ``make signoff``, 21 of 21 steps passed
     - sign-off, PASS (record 17 of 17)
     - +75.4
     - 0
     - +10.6
     - 0
     - 0 judged
     - 82,727 die
   * - F6
     - both, flat
     - S34 and S35 parasitics
     - flat timing, pass
     - +88.6
     - 0
     - +9.7
     -
     -
     -
   * - H5
     - ``moshi_osp_cfg_reload``
     - E1, views from S34 and S35
     - hand-off of release 1.1 and its checks, pass
     -
     -
     -
     -
     -
     - 82,727 die
   * - S36
     - ``osp_chan``
     - release 1.1: ``make signoff`` of a fresh clone of ``f731c3f``
     - sign-off, PASS (record 16 of 16)
     - +126.7
     - 0
     - +9.6
     - 0
     - 0 judged
     - 12,999 die
   * - S37
     - ``moshi_osp_cfg_reload``
     - the same ``make signoff``, 21 of 21 steps passed
     - sign-off, PASS (record 17 of 17)
     - +75.4
     - 0
     - +10.6
     - 0
     - 0 judged
     - 82,727 die
   * - F7
     - both, flat
     - S36 and S37 parasitics
     - flat timing, pass
     - +88.6
     - 0
     - +9.7
     -
     -
     -
   * - H6
     - ``moshi_osp_cfg_reload``
     - E1, views from S36 and S37
     - hand-off of release 1.1 and its checks, pass
     -
     -
     -
     -
     -
     - 82,727 die
   * - S38
     - ``osp_chan``
     - release 1.2 RTL of ``5adb0f7``, no spares or decap
     - slack, electrical, clocks, power, IR, pass
     - +112.7
     - 0
     - +10.4
     -
     -
     - 12,999 die
   * - S39
     - ``moshi_osp``
     - the same build
     - the same checks; electrical FAIL (``apb_penable`` port buffer)
     - +75.0
     - 0
     - +11.7
     -
     -
     - 82,727 die
   * - S40
     - ``osp_chan``
     - spares and decap, ``db94b00``
     - slack, electrical, clocks, pass
     - +121.3
     - 0
     - +11.0
     -
     -
     - 12,999 die
   * - S41
     - ``moshi_osp``
     - the same build, flops in every spare group
     - slack, electrical, clocks, pass
     - +30.6
     - 0
     - +9.7
     -
     -
     - 82,727 die
   * - E2
     - ``moshi_osp``
     - S41's top without spare flops
     - slack, clocks, pass
     - +103.6
     - 0
     - +8.0
     -
     -
     - 82,727 die
   * - S42
     - ``osp_chan``
     - ``5b20120``, the layout of S40
     - partial with ``--record``, pass
     - +121.3
     - 0
     - +11.0
     -
     -
     - 12,999 die
   * - S43
     - ``moshi_osp``
     - ``5b20120``, spare flops only near registers
     - slack, electrical, clocks, pass
     - +53.6
     - 0
     - +11.7
     -
     -
     - 82,727 die
   * - S44
     - ``moshi_osp``
     - ``5b20120``, the layout of S43
     - partial with ``--record``, pass
     - +53.6
     - 0
     - +11.7
     -
     -
     - 82,727 die
   * - S45
     - ``osp_chan``
     - release 1.2: ``make signoff`` of a fresh clone of ``4b86f0f``
     - sign-off, PASS (record 16 of 16)
     - +121.3
     - 0
     - +11.0
     - 0
     - 0 judged
     - 12,999 die
   * - S46
     - ``moshi_osp``
     - the same ``make signoff``, 23 of 23 steps passed
     - sign-off, PASS (with ``--record``)
     - +53.6
     - 0
     - +11.7
     - 3
     - 0 judged
     - 82,727 die
   * - F8
     - both, flat
     - S45 and S46 parasitics
     - flat timing, pass
     - +53.7
     - 0
     - +11.1
     -
     -
     -
   * - H7
     - ``moshi_osp``
     - views from S45 and S46
     - hand-off of release 1.2 and its checks, pass
     -
     -
     -
     -
     -
     - 82,727 die
   * - S47
     - ``osp_chan``
     - release 1.2 named by ``466e5a4``: ``make signoff`` of a fresh clone
       with ``SIGNOFF_JOBS=8`` and no other flag
     - sign-off, PASS (record 16 of 16)
     - +121.3
     - 0
     - +11.0
     - 0
     - 0 judged
     - 12,999 die
   * - S48
     - ``moshi_osp``
     - the same ``make signoff``, 23 of 23 steps passed, ``git status``
       clean
     - sign-off, PASS (record 17 of 17)
     - +53.6
     - 0
     - +11.7
     - 3
     - 0 judged
     - 82,727 die
   * - F9
     - both, flat
     - S47 and S48 parasitics
     - flat timing, pass
     - +53.7
     - 0
     - +11.1
     -
     -
     -
   * - H8
     - ``moshi_osp``
     - views from S47 and S48
     - hand-off of release 1.2 at ``466e5a4 (clean)``, pass
     -
     -
     -
     -
     -
     - 82,727 die
   * - E3
     - ``moshi_osp``
     - release 1.3 ECO on the 1.2 top (``eco/``), 58 spare cells, 108 nets
     - ECO routed, 0 router violations, 0 wiring faults
     - +41.5
     -
     - +11.8
     -
     - 0
     - 82,727 die
   * - S49
     - ``osp_chan``
     - release 1.2's partition, working build of release 1.3
     - sign-off, PASS (record 16 of 16)
     - +121.3
     - 0
     - +11.0
     - 0
     - 0 judged
     - 12,999 die
   * - S50
     - ``moshi_osp_load_pending``
     - E3, whole working run with ``--record``; partial trials before it
       passed ``frozen``, ``equiv``, ``rtl``, ``structure``,
       ``crossings``, ``slack``, ``electrical``, ``clocks`` and ``bench``
     - sign-off, PASS (frozen, goals)
     - +52.7
     - 0
     - +12.0
     -
     - 0 judged
     - 82,727 die
   * - F10
     - both, flat
     - S49 and S50 parasitics
     - flat timing, pass
     - +52.8
     - 0
     - +9.3
     -
     -
     -
   * - H9
     - ``moshi_osp_load_pending``
     - views from S49 and S50
     - hand-off of release 1.3 and its checks, pass
     -
     -
     -
     -
     -
     - 82,727 die
   * - S51
     - ``osp_chan``
     - release 1.3 named by ``619848e``: ``make signoff`` of a fresh clone
       with ``SIGNOFF_JOBS=10`` and no other flag
     - sign-off, PASS (record 16 of 16)
     - +121.3
     - 0
     - +11.0
     - 0
     - 0 judged
     - 12,999 die
   * - S52
     - ``moshi_osp_load_pending``
     - the same ``make signoff``, 26 of 26 steps passed in 5,994 s,
       ``git status`` clean
     - sign-off, PASS (31 passed: frozen 13 of 13, goals, record 17 of 17)
     - +52.7
     - 0
     - +12.0
     -
     - 0 judged
     - 82,727 die
   * - F11
     - both, flat
     - S51 and S52 parasitics, the same ``make signoff``
     - flat timing, pass
     - +52.8
     - 0
     - +9.3
     -
     -
     -
   * - H10
     - ``moshi_osp_load_pending``
     - views from S51 and S52, the same ``make signoff``; manifest of
       release 1.3 at ``619848e`` (clean)
     - hand-off and its checks, pass
     -
     -
     -
     -
     -
     - 82,727 die
   * - P3
     - ``osp_chan``
     - release 2.0 RTL at 1.111 ns
     - detailed placement, ideal clocks
     - +52.4
     - 0
     -
     -
     -
     - 57.4% placed
   * - P4
     - ``moshi_osp``
     - release 2.0 RTL at 1.111 ns
     - detailed placement, ideal clocks
     - +97.6
     - 0
     -
     -
     -
     - 69.2% placed
   * - S53
     - ``osp_chan``
     - first routed build at 1.111 ns (``osp_chan_900``)
     - sign-off, timing groups alone, pass
     - +81.9
     - 0
     - +10.8
     - 8 (0 edges short)
     -
     - 12,999 die
   * - S54
     - ``moshi_osp``
     - the same build (``moshi_osp_900``)
     - sign-off, timing groups alone, pass
     - +56.5
     - 0
     - +11.6
     - 5 (0 edges short)
     -
     - 82,727 die
   * - S55
     - ``osp_chan``
     - the same layout, ``--record``
     - sign-off, PASS (28 passed)
     - +81.9
     - 0
     - +10.8
     -
     - 0 judged
     - 12,999 die
   * - S56
     - ``moshi_osp``
     - the same layout, ``--record``
     - sign-off, FAIL on crossings alone (20 unlisted)
     - +56.5
     - 0
     - +11.6
     -
     - 0 judged
     - 82,727 die
   * - S57
     - ``moshi_osp``
     - the same layout with the two crossing entries, ``--record``
     - sign-off, PASS (29 passed)
     - +56.5
     - 0
     - +11.6
     -
     - 0 judged
     - 82,727 die
   * - F12
     - both, flat
     - S55 and S57 parasitics
     - flat timing, pass
     - +36.1
     - 0
     - +10.9
     -
     -
     -
   * - H11
     - ``moshi_osp``
     - views from S55 and S57, manifest of release 2.0 (modified work tree)
     - hand-off and its checks, pass
     -
     -
     -
     -
     -
     - 82,727 die
   * - N1
     - ``osp_chan``
     - S53's sources without spare flops, in a copy
     - sign-off, timing groups alone, pass
     - +65.8
     - 0
     - +8.9
     -
     -
     -
   * - N2
     - ``moshi_osp``
     - the same copy
     - sign-off, timing groups alone, pass
     - +67.0
     - 0
     - +9.7
     -
     -
     -
   * - X1
     - ``moshi_osp``
     - S54's sources with the request and release pin registers over their pins, in a copy
     - sign-off, timing groups alone, pass; not taken
     - +36.2
     - 0
     - +12.2
     -
     -
     -
   * - S58
     - ``osp_chan``
     - release 1.3 (``619848e``) rebuilt on this machine, 800 MHz
     - sign-off, timing groups alone, pass
     - +121.3
     - 0
     - +11.0
     -
     -
     -
   * - S59
     - ``moshi_osp_load_pending``
     - the same build
     - sign-off, timing groups alone, pass
     - +52.7
     - 0
     - +12.0
     -
     -
     -
   * - S60
     - ``osp_chan``
     - release 2.0 named by ``379d05a``: ``make signoff`` of a fresh clone with ``SIGNOFF_JOBS=10`` and no other flag
     - sign-off, PASS (record 16 of 16)
     - +81.9
     - 0
     - +10.8
     -
     - 0 judged
     - 12,999 die
   * - S61
     - ``moshi_osp``
     - the same ``make signoff``, 24 of 24 steps passed in 3,541 s, ``git status`` clean
     - sign-off, PASS (30 passed, record 17 of 17)
     - +56.5
     - 0
     - +11.6
     -
     - 0 judged
     - 82,727 die
   * - F13
     - both, flat
     - S60 and S61 parasitics, the same ``make signoff``
     - flat timing, pass
     - +36.1
     - 0
     - +10.9
     -
     -
     -
   * - H12
     - ``moshi_osp``
     - views from S60 and S61, the same ``make signoff``; manifest of release 2.0 at ``379d05a`` (clean)
     - hand-off and its checks, pass
     -
     -
     -
     -
     -
     - 82,727 die

   * - S62
     - ``osp_chan``
     - release 2.1 RTL at 1.111 ns, first routed build
     - sign-off, timing groups alone, pass
     - +73.1
     - 0
     - +11.5
     - 
     - 
     - 12,999 die
   * - S63
     - ``moshi_osp``
     - the same build
     - sign-off, timing groups alone, pass
     - +27.1
     - 0
     - +11.2
     - 
     - 
     - 82,727 die
   * - S64
     - ``moshi_osp``
     - the same build, before the bench's new phases
     - sign-off, whole run without the partition's report; stopped in ``drc`` and ``mutants`` (``power`` and ``ir`` need that report)
     - +27.1
     - 0
     - +11.2
     - 
     - 
     - 82,727 die
   * - S65
     - ``osp_chan``
     - the same layout, ``--record``
     - sign-off, PASS (28 passed)
     - +73.1
     - 0
     - +11.5
     - 
     - 0 judged
     - 12,999 die
   * - S66
     - ``moshi_osp``
     - the same layout, ``--record``
     - sign-off, PASS (29 passed)
     - +27.1
     - 0
     - +11.2
     - 
     - 0 judged
     - 82,727 die
   * - F14
     - both, flat
     - S65 and S66 parasitics
     - flat timing, pass
     - +26.6
     - 0
     - +11.2
     - 
     - 
     - 
   * - H13
     - ``moshi_osp``
     - views from S65 and S66, manifest of release 2.1 (modified work tree)
     - hand-off and its checks, pass after the timing check's correction
     - 
     - 
     - 
     - 
     - 
     - 82,727 die
   * - S67
     - ``osp_chan``
     - release 2.1 named by ``189e322``: ``make signoff`` of a fresh clone with ``SIGNOFF_JOBS=10`` and no other flag
     - sign-off, PASS (record 16 of 16)
     - +73.1
     - 0
     - +11.5
     -
     - 0 judged
     - 12,999 die
   * - S68
     - ``moshi_osp``
     - the same ``make signoff``, 25 of 25 steps passed in 4,641 s, ``git status`` clean
     - sign-off, PASS (30 passed, record 17 of 17)
     - +27.1
     - 0
     - +11.2
     -
     - 0 judged
     - 82,727 die
   * - F15
     - both, flat
     - S67 and S68 parasitics, the same ``make signoff``
     - flat timing, pass
     - +26.6
     - 0
     - +11.2
     -
     -
     -
   * - H14
     - ``moshi_osp``
     - views from S67 and S68, the same ``make signoff``; manifest of release 2.1 at ``189e322`` (clean)
     - hand-off and its checks, pass
     -
     -
     -
     -
     -
     - 82,727 die
   * - S69
     - ``moshi_osp``
     - ``c267ff3``, the RTL of release 2.1 with the second bench ``osp_reuse_tb``; function checks as CI runs them
     - lock, design, bench, coverage and mutants, PARTIAL with 5 of 5 passed (mutants 28 of 30, 19 of 20)
     -
     -
     -
     -
     -
     -
   * - S70
     - ``osp_chan``
     - ``c267ff3``: ``make signoff`` of a fresh clone with ``SIGNOFF_JOBS=10``, the layout of release 2.1 (DEF ``599d5987...``)
     - sign-off, PASS (29 passed, record 16 of 16)
     - +73.1
     - 0
     - +11.5
     -
     - 0 judged
     - 12,999 die
   * - S71
     - ``moshi_osp``
     - the same ``make signoff`` (DEF ``479da5c6...``), 26 of 26 steps passed in 10,368 s, ``git status`` clean
     - sign-off, PASS (30 passed, record 17 of 17; mutants with both benches 28 of 30, 19 of 20)
     - +27.1
     - 0
     - +11.2
     -
     - 0 judged
     - 82,727 die
   * - F16
     - both, flat
     - S70 and S71 parasitics, the same ``make signoff``
     - flat timing, pass
     - +26.6
     - 0
     - +11.2
     -
     -
     -
   * - H15
     - ``moshi_osp``
     - views from S70 and S71, the same ``make signoff``; manifest of release 2.1 at ``c267ff3`` (clean)
     - hand-off and its checks, pass
     -
     -
     -
     -
     -
     - 82,727 die

S26 and S27 come from one ``make signoff`` of a fresh clone of ``11413f5``,
with ``build/`` a link to an empty cache folder and ``SIGNOFF_JOBS=12``.
Every step passed, 20 of 20: the build (390 s), ``osp_chan`` (28 checks
passed, 1,459 s), ``moshi_osp`` (29 passed, 2,971 s), the Vt report, the
floorplan and scan targets, scan shift, the reset checks, flat timing
(``func`` setup +88.5 ps at SS, hold +9.7 ps at FF), ``make handoff``,
``make check-handoff`` and the six refusal tests, the corrected hand-off
timing test among them. Power was 21.924 mW a partition and 99.414 mW the
block. ``lock`` was N/A in both runs, because that clone had no lock folder
beside it. Every figure equals S24, S25 and F3, so release 1.0 is
``11413f5``, whose code equals ``cf26465``. The run's logs and digests were
not kept in ``runs/``.
