Release 1.1: configuration reload as an ECO
===========================================

Release 1.0 left firmware unable to tell which configuration a channel runs
with after one reset alone (review row DR-21). After ``rst_n`` alone every
channel went back to 0x3 while ``CHn_CFG`` kept what firmware had written,
and after ``presetn`` alone ``CHn_CFG`` read 0x3 while the channels kept
their loaded value. Release 1.1 loads every channel again after either
reset, and is made as a late change on the routed 1.0 top, which stays
buildable as it was.

The change
----------

The ``clk`` side of the configuration (``u_config``) gets a reload
register that its reset sets, and that a captured request carrying all four
channels clears. The APB side synchronizes it in a new two-stage
synchronizer and, between requests, marks every channel, so the next request
sends every ``CHn_CFG`` value. The marks of the APB side now reset to all
ones, so the end of ``presetn`` sends the reset value 0x3 to every channel.
Both go through the request and acknowledge of release 1.0. The partition
does not change. The interface states the outcome and a bound of 24
``pclk`` plus 16 ``clk`` cycles on a load in flight.

The change was reviewed against the interface before the layout work, with
the two failing cases, writes in the first cycle after each reset and writes
that meet each reset worked cycle by cycle and in a randomized simulation of
the crossing (48,000 trials). That review found the bench's own ``presetn``
cases expecting the 1.0 outcome, a missing crossing entry, a reload that can
cost one more handshake when a write is waiting (DR-22, within the bound,
no change) and the short window after ``rst_n`` in which a disabled channel
runs with 0x3 (DR-23, stated). It put the worst case at about 18 ``pclk``
plus 8 ``clk`` cycles after a reset and 9 ``pclk`` plus 8 ``clk`` after a
write, inside the stated bound.

Bench run ``config_resets`` works both failing cases with traffic on all
four channels, writes just before each reset, one that meets the fall of
``rst_n``, an APB write as the first access after ``presetn`` and
descriptors in the first cycle after ``rst_n``. On the 1.0 RTL it fails
(seed 1, 17 errors), with these lines among them::

    BENCH FAIL: cycle 33838: ch1 die3 plane1 block2001 wl0 started on disabled channel 1
    BENCH FAIL: cycle 41960: read-verify of ch0 die1 plane0 block2000 wl0 with verify disabled
    BENCH FAIL: cycle 50762: read-verify of ch3 die2 plane1 block2003 wl0 with verify disabled
    BENCH FAIL: cycle 91702: CH2_CFG 0x3 after presetn: channel 2 started no wordline in 6096
      cycles after the load's bound
    BENCH FAIL: cycle 116664: release of ch0 die6 plane1 block1008 wl0 before its verify status

With the change it passes on seeds 1 to 12 (138,000 to 170,000 cycles, 11
to 16 s each)::

    config_resets: channel 0 ran 2 wordlines due under CH0_CFG 1
    config_resets: channel 2 ran 2 wordlines due under CH2_CFG 3
    bench: test config_resets, 147288 cycles, 133 descriptors taken, 93 release words,
      4 resets after power-on, 0 breaks of the FTL bound
    BENCH PASS

The ``presetn`` cases of ``retention`` and ``bounds`` expected the channels
to keep verify off after ``presetn``, and failed with the change
(``read-verify of ch2 die4 plane1 block30 wl0 with verify disabled``). They
now expect the wordline in flight to be verified after the load of 0x3, and
the following write in ``retention`` is 0x1, so the check that a write after
``presetn`` is loaded stays. No case was dropped. Both corrected runs fail
on the 1.0 RTL.

The ECO
-------

Release 1.0's RTL, bench, constraints and flow are unchanged, so ``make
all`` still builds its databases. ``eco/cfg_reload.patch`` holds the RTL
and bench change, and make applies it to a copy of the sources in
``build/moshi_osp_cfg_reload/src``, synthesizes the patched top there, and
runs ``eco/cfg_reload.tcl`` on ``build/moshi_osp/final.odb``.

The change list was written by hand from the patched RTL and checked
against the patched synthesis. That synthesis keeps every 1.0 register and
adds the three new ones under the names that the ECO gives them
(``u_config.reload_q``, ``u_apb.u_cfg_reload_sync.stage1`` and
``stage2``). The cones of the changed registers (the three new ones and the
four marks ``u_apb.config_pending``) hold 50 cells there against 29 in the
1.0 synthesis, so the synthesized change is 3 registers and 21 gates. The
hand list is smaller: 3 scan flops and 14 gates. Each mark keeps its 1.0
input logic, which is ``(not reset) and next``, and gets an OR with
``reset or take``, where ``take`` is the reload seen between requests while
not every channel is marked. The proof is in two steps: the equivalence checker
proves the patched RTL equal to its synthesis, and that netlist equal to the
ECO's netlist (``make equivalence-eco``, both equivalent), and sign-off's
``equiv`` and ``rtl`` compare the ECO netlist with the patched synthesis and
the patched RTL.

Budgets for the ECO top's own targets, set from the change list before its
sign-off run, are goals in ``signoff/moshi_osp_cfg_reload.toml``:

========================  ======  ===============================================
figure                    budget  from
========================  ======  ===============================================
``cells_added``           24      the synthesized change, 3 registers and 21 gates
``nets_rerouted``         65      the 43 nets that the change list touches, with
                                  half as many again for neighbours that the
                                  router may move
========================  ======  ===============================================

The script places each new cell at the free sites nearest the centre of the
cells that it joins, leaving out nets of more than twelve pins, where only
fill stands. It takes out the fill on those sites (89 fill cells), moves no
1.0 cell, and checks that afterwards. The new flops take the leaf clock net
and scan enable of a neighbour in their domain. Each joins a chain of its
own clock ahead of the nearest flop of that chain, the synchronizer's two
stages together: chain 16 (``clk``) grows from 831 to 832 flops and chain
20 (``pclk``) from 560 to 562, both now of true polarity. The wires of the
43 touched nets are taken up, and the incremental global route and the
detailed router lay them again, in 3 s with no violation. Fill then goes
back into the 11 gaps that the new cells left.

The flow's own extraction after the ECO::

    eco, routed and extracted, without paths from scan_en test_mode
      slow    setup worst    77.1 ps
      slow    hold  worst    33.3 ps
      fast    setup worst   324.9 ps
      fast    hold  worst    11.3 ps

The flow's constraints leave ``scan_en`` and ``test_mode`` free, and four
paths from ``test_mode`` through the ``pclk`` reset bypass to the marks miss
the 1.25 ns bound of the ``clk`` to ``pclk`` crossing by up to 10.2 ps,
since the new OR and AO21 lengthen them. Both sign-off modes hold
``test_mode`` constant, so no mode has these paths.

Sign-off runs of this build
---------------------------

Release 1.0 was rebuilt by ``make all`` at ``11413f5``. Its final DEFs
have these MD5 digests, and ``make all`` at the later commits of release
1.1 left them as they were:

======================  ================================
file                    MD5
======================  ================================
``osp_chan/final.def``  ``b8646e995c477bdfe123536b375a4568``
``moshi_osp/final.def`` ``df5546748b2e68a891ffc03ea6c5c959``
======================  ================================

The partition's whole run S28 on that build gave the figures of S24 (setup
+126.7 ps at SS, hold +9.6 ps at FF, 21.924 mW). S29 timed the 1.0 top
alone (``--only slack,clocks,electrical``) and gave the figures of S25, so
it is the "before" of the table below.

The first whole run of the ECO top, S30, was stopped after 20 checks:
``power`` and ``ir`` could not read the parasitics of the OR gates, which
were named ``eco_config_pending_or[0]`` to ``[3]`` and read as bus bits
(``net eco_config_pending_or\[3\] not found``). The gates and their nets
were renamed ``eco_config_pending_or_0`` and so on, with placement, fill
and chains unchanged, and S31 signed off: SIGNOFF PASS, 30 checks passed,
``frozen`` 5 of 5 with no change to ports, pins, pin order, outline or
placement, ``goals`` 5 of 5 with 17 cells added and 46 nets routed again,
and ``crossings`` 11 of 11 with the new synchronizer::

    crossings synchroniser/u_config.reload_q* | 1 crossings
    crossings qualified/u_apb.cfg_request_data* | 24 crossings

S31 also showed a new mutant survivor in the top's draw, 15: the reload
register cleared on ``request_mask != 4'hf`` instead of ``== 4'hf``. The
reload request then stays up after a reset, and the block sends all four
values again and again. The values are right, so no check saw it, and the
only ``rst_n`` of ``config_resets`` had writes near it, whose partial
requests cleared the reload anyway. The run now holds a third phase with
``rst_n`` alone and no write near it, and then reads ``CH2_STATUS`` 24
times with channel 2 disabled and three bit-pages queued. Each load clears
the marks of deferred descriptors, so with the mutant some reads show fewer
deferred than queued::

    BENCH FAIL: cycle 147232: CH2_STATUS after the second rst_n alone: 6 of 24 reads
      with fewer deferred than queued or another queue count, first 00000003 at read 2:
      3 queued, 0 deferred

On the change as it is, the run passes on seeds 1 to 9 in 11 to 17 s, and it
still fails on the 1.0 RTL. The whole sign-off has not run on this bench
yet; ``--only bench`` passes.

.. list-table:: Top timing before (S29, release 1.0) and after (S31, release 1.1), in ps
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``func`` SS
     - +75.4
     - +75.4
     - +30.4
     - +30.6
   * - ``func`` TT
     - +237.3
     - +237.4
     - +18.1
     - +18.1
   * - ``func`` FF
     - +326.5
     - +326.5
     - +10.5
     - +10.6
   * - ``shift`` SS
     - +887.5
     - +882.5
     - +30.4
     - +30.6
   * - ``shift`` TT
     - +1,011.7
     - +1,008.3
     - +18.1
     - +18.1
   * - ``shift`` FF
     - +1,077.0
     - +1,074.7
     - +10.5
     - +10.6

The worst paths are those of release 1.0 in every mode and corner (setup
from ``din_req_ready`` in ``func``, hold from ``apb_pwdata[1]``). In
``shift`` the worst setup path runs from the request mask, which now also
feeds the reload register, into ``u_config.newest_pending[1]``, and lost 5
ps. The new paths are far from binding: the reload register's input has
+962 ps of setup at SS in the flow's extraction and the synchronizer +34.6
ps of hold at FF.

Flat timing of both levels from S28 and S31 (F4) passed in both modes and
every corner, with ``func`` setup +88.6 ps at SS and hold +9.7 ps at FF, as
in F3. Scan shift on the ECO's netlist passed all 21 chains, with chain 16
at 832 flops and chain 20 at 562, and the four-state reset check passed on
the patched RTL and on the ECO's netlist, 18 of 18 control outputs each.
``make handoff`` wrote the views of release 1.1 (H3), and ``make
check-handoff`` found the top's model within 4.2 ps of S31 at every port
group and both LEF abstracts right, 14 checks each.

Clean-checkout runs
-------------------

The first ``make signoff`` of a fresh clone of ``eb37154`` (``build/`` a
link to an empty folder, ``SIGNOFF_JOBS=12``) rebuilt both levels and the
ECO in 409 s. The three final DEFs had the digests of this build, the ECO's
``07b80f744f8709d0dba0e696c9594e1d`` among them. The partition (S32, 1,550
s) and the ECO top (S33, 2,712 s) each ended SIGNOFF PASS, with every
figure of the record within its bound (16 of 16 and 17 of 17, equal to S28
and S31). S33 caught mutant 15 with the new bench check, 29 of 30 mutants
in all. Equivalence, the Vt report, the floorplan and scan targets, scan
shift, the three reset checks, flat timing (F5, equal to F4), the hand-off
(H4) and its checks passed, and so did five of the six refusal tests. The
hand-off timing refusal test failed::

    handoff timing test: FAIL, cannot read build/signoff/moshi_osp/timing/func/SS/sta.tsv

It read the port table of the 1.0 top's sign-off run, which a ``make
signoff`` of release 1.1 no longer makes. The test now reads the table of
the release whose views it checks (``fd46c5f``), and it passed on the same
build::

    handoff timing: 1 corner, limit 10 ps, FAIL, ss din input setup: -16.6 ps
    handoff timing test: pass, the late din inputs are refused

CI in a fresh clone of ``eb37154`` with an empty home folder passed 8 of
10 steps, the top's function checks on release 1.1's bench among them (965
s). ``top-synthesis`` and ``top-early`` failed, because the stamp of the
ECO's synthesis had an empty command when no partition view is given
(``syntax error near unexpected token ';'``). With the fix (``dca7f0e``)
both passed in that clone. The whole CI was not run again.

A ``make signoff`` of a fresh clone of ``fd46c5f`` then passed all 21
steps, with the partition (S34, 1,686 s) and the ECO top (S35, 2,638 s)
each SIGNOFF PASS and the figures of S32 and S33. That commit is not in
this history. The same change was committed again on release 1.0
(``bd557c3`` to ``df55adc``, with the run records in ``f731c3f``), and
the release run was made again on a new machine.

The release run: one ``make signoff`` of a fresh clone of ``f731c3f``
(``build/`` a link to an empty cache folder, ``SIGNOFF_JOBS=8``,
``SIGNOFF_RUNS="osp_chan=S36 moshi_osp=S37"``). The build took 560 s and
gave the three DEF digests above, so release 1.0's DEFs rebuild to the
digests of its release run on this machine too::

    b8646e995c477bdfe123536b375a4568  build/osp_chan/final.def
    df5546748b2e68a891ffc03ea6c5c959  build/moshi_osp/final.def
    07b80f744f8709d0dba0e696c9594e1d  build/moshi_osp_cfg_reload/final.def

The partition (S36, 2,211 s, with CI beside it) and the ECO top (S37,
4,141 s) each ended SIGNOFF PASS, every figure
equal to S34 and S35, the top with 31 checks passed and its record
compared, 17 of 17 figures within bound::

    PASS  frozen       ports, pins, pin_order, outline, placement: 0 changes
                       (cells_added 17, cells_moved 0, nets_rerouted 46)
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS moshi_osp_cfg_reload: 31 passed; not applicable: antenna, rebuilt, faults

The ``frozen`` lines sum up that check's items and figures in the run's
``report.json``, and the other lines are copied from its log. All 21 steps passed, the own checks on the ECO top
(equivalence, Vt report with no SLVT cell, scan shift, reset checks, flat
timing F7) and the hand-off H6 with its checks and the six refusal tests
among them. The manifest of H6 names release 1.1, commit ``f731c3f``
(clean) and runs S36 and S37. Report excerpts are in ``runs/signoff/``
(``osp_chan_s36``, ``moshi_osp_cfg_reload_s37``, ``flat_timing_f7``) and
the Vt report in ``runs/vt_report.txt``. The 1.0 top's whole run was not
part of it (``SIGNOFF_TOP_1_0=1`` adds it).

The DRC of S37 ran on 173 of the die's 861 windows, which the check
draws itself. Its list of markers (``drc/violations.txt``, 167,762 markers
in the 13 rules that stock blocks break too) was read against the ECO's 17
cells in ``final.def``: each of them has a stock marker within 2.5 um, so
the deck ran over the ECO's area, and no marker there was judged. The
router reported no violation after the ECO's detailed route.

CI ran in a fresh clone of ``f731c3f`` beside this ``make signoff``, as a
landing runs it (``CI=true``, no standard input, an empty home folder, a
copy of the lock folder without write bits beside the clone). All 10 steps
passed in 2,489 s, the top's function checks 944 s and the partition's
1,085 s of it.

CI then ran the function checks of the two levels side by side (6 jobs
each) and the other eight steps after them. In a fresh clone of
``c4e7c02`` with that script, in the same way and beside ``make model``,
all 10 steps passed in 1,496 s (top 895 s and partition 1,091 s side by
side, then 405 s for the rest), against 2,489 s one after the other.
The eight flow steps then moved beside the two function checks too, the
top's on 5 threads, the partition's on 6 and the flow's on 4. In a fresh
clone of ``9bda674`` with that script, on an otherwise idle machine, all 10
steps passed in 917 s (top 897 s, partition 911 s, flow steps 443 s).

``make model`` ran in full at ``c4e7c02``, the first time since DR-18's
fix, and every one of its 24 checks gave the expected outcome (15 pass, 9
fail with the expected deadlock or assertion) in 1,807 s. The table of
outcomes in the models' notes (``model/README.rst``) comes from this run.

Fill taken out
--------------

The ``[frozen]`` check of sign-off leaves fill out of its placement
comparison and refuses ``except`` entries that name fill (``89
frozen.except names that match no change``), so the fill that the ECO takes
out under its new cells is listed here, as the ECO script writes it to
``eco_fill_removed.txt`` in its build folder. The reason for each is the
same: a new cell of the ECO stands on its sites. 11 fill cells of the
names ``ECO_FILL_*`` go back into the gaps that the new cells leave::

    FILLER_621_3108 FILLER_621_3110 FILLER_621_3112 FILLER_621_3114
    FILLER_621_3116 FILLER_621_3118 FILLER_621_3120 FILLER_621_3122
    FILLER_621_3124 FILLER_621_3126 FILLER_621_3128 FILLER_621_3130
    FILLER_621_3132 FILLER_622_3117 FILLER_622_3119 FILLER_622_3121
    FILLER_622_3123 FILLER_623_3116 FILLER_623_3118 FILLER_623_3120
    FILLER_623_3122 FILLER_635_3473 FILLER_635_3475 FILLER_635_3477
    FILLER_635_3479 FILLER_635_3481 FILLER_635_3483 FILLER_635_3506
    FILLER_635_3508 FILLER_635_3510 FILLER_643_3508 FILLER_643_3510
    FILLER_643_3512 FILLER_643_3514 FILLER_650_3480 FILLER_650_3482
    FILLER_650_3484 FILLER_650_3486 FILLER_650_3493 FILLER_650_3495
    FILLER_650_3497 FILLER_650_3499 FILLER_650_3504 FILLER_650_3506
    FILLER_650_3508 FILLER_650_3510 FILLER_652_3467 FILLER_652_3469
    FILLER_652_3471 FILLER_653_3410 FILLER_653_3412 FILLER_653_3414
    FILLER_653_3416 FILLER_653_3418 FILLER_653_3420 FILLER_653_3422
    FILLER_653_3424 FILLER_653_3426 FILLER_653_3428 FILLER_653_3430
    FILLER_653_3432 FILLER_653_3434 FILLER_653_3498 FILLER_653_3500
    FILLER_653_3502 FILLER_654_3419 FILLER_654_3421 FILLER_654_3423
    FILLER_655_3461 FILLER_655_3463 FILLER_655_3465 FILLER_655_3486
    FILLER_655_3488 FILLER_655_3490 FILLER_657_3413 FILLER_657_3415
    FILLER_657_3417 FILLER_657_3419 FILLER_657_3421 FILLER_657_3423
    FILLER_657_3425 FILLER_657_3427 FILLER_657_3429 FILLER_657_3431
    FILLER_657_3433 FILLER_657_3435 FILLER_657_3437 FILLER_658_3425
    FILLER_658_3427
