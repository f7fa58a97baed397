Runs
====

Each row is one run that decided something. Slack is at SS for setup and
the worse of SS and FF for hold, in ps, from the flow's own extraction
unless the row is a sign-off run. Records: ``r01_first_synthesis``
(synthesis and ``SLOTS``), ``r02_trial_placement``, ``r03_partition_backend``
(B and S runs of the partition), ``r04_top_backend`` (T and S runs of the
top), ``r05_mutants`` (S13), ``r06_frozen_signoff`` (the runs at RTL
freeze, S14 to S19), ``r07_top_margins`` (T6, T7, S20, S21, F2),
``r08_handoff_views`` (the hand-off, H1) and ``r09_closure`` (S22 to S25,
D1 to D5, F3, H2). B9 and T8 are the layouts of ``d717641`` with the
changes of ``76c7c1e``. Excerpts of the sign-off reports are in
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

The partition and top databases were rebuilt from commit ``dfa1f15`` at
20:10 and 20:20 and gave the figures of B7 and T4 again (same slack, hold
and area).
