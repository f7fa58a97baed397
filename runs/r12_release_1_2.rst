Release 1.2: a new base with spare cells and decap
==================================================

Release 1.2 rebuilds both levels from the RTL in the outlines, pins and pin
order of releases 1.0 and 1.1. It holds release 1.1's configuration reload
in the sources (DR-21), keeps a channel disabled after ``rst_n`` until its
first load (DR-23), and adds spare cells and decap to both levels. The ECO
patch of release 1.1, its make steps and its sign-off configuration have
left the main line, which builds 1.2 only.

RTL changes and their reasons
-----------------------------

Two changes follow review rows, as RTL freeze asks:

- DR-23. The partition's loaded configuration now resets to 0x2 (disabled,
  verify on) instead of 0x3, so after ``rst_n`` alone, or both resets, a
  channel defers every offer and starts no wordline until the reload of
  DR-21 lands. One reset value changes in ``osp_chan``.
- DR-29, found by the review of that change. With only the reset value
  changed, the gather offered a channel its queued descriptors during the
  window, the partition deferred and marked them, and the offer already on
  the bus when the load landed was taken first. Bench run ``faults`` then
  failed at its first cycles::

      release of ch2 ... block60 wl0 before its verify status
      released bit-page 1, expected 0

  Each gather queue now has a flag that reset clears and the partition's
  first freed pulse sets, and offers nothing while it is clear. The first
  load raises that pulse, so queue order is kept. ``faults`` passes again
  unchanged, and every other run passes.

The review also worked DR-23's failing case, a write in the first ``pclk``
cycle after each reset, writes in flight when ``rst_n`` falls and during it,
and both resets together and apart, in a directed simulation. The last
first load came 9.5 ``pclk`` cycles after ``rst_n`` rose without a write and
15.2 with one, inside the interface's bound of 24 ``pclk`` plus 16 ``clk``
cycles, which stands. DR-30 records that the channels now wait for the
``pclk`` domain after ``rst_n``. The protocol models leave out resets, the
APB registers and the channel enable (``model/README.rst``), so the change
touches nothing that they describe, and ``make model`` was not run again.

Bench
-----

The partition's own bench held ``cfg_valid`` at 0 and expected an accept
40 cycles after each reset (DR-25). It now loads 0x3 after each reset and
waits for the acknowledge. Every accept that it expected before is still
expected, with the same descriptors in the same order, and every retention,
reject and reset check is unchanged. The accepts now follow a load because
the channel is specified to defer until its first load after reset, and the
bench does not skip that window: it offers a whole wordline inside it and
requires every page to be deferred with no command, no slot and no freed
pulse. It also checks one acknowledge per load, a freed pulse after each
load, ``cfg_ack`` low in reset, and a load held through a reset that lands
in its first cycle. On release 1.1's RTL it fails::

    BENCH FAIL: cycle 19: before the first load, bit-page 0: accept, expected defer
    BENCH FAIL: cycle 55: before the first load: 4 commands before the first load
    BENCH FAIL: cycle 311: after the reset, bit-page 0: accept, expected defer
    BENCH FAIL (8 errors)

The new top run ``config_window`` disables channels 0 and 2, then 1 and 3,
asserts ``rst_n`` alone in mid-page while the others stream, offers each
disabled channel a whole wordline from the first cycle after the reset and
another through the next 48 ``pclk`` cycles, and checks that those channels
keep all six descriptors deferred and send no command until ``CHn_CFG`` is
written 0x3, after which every held handle is released once. On release
1.1's RTL (the sources with release 1.1's partition reset value) it fails::

    BENCH FAIL: cycle 18824: CH0_STATUS 00008204 with CHn_CFG 0x0 after rst_n, expected 6 queued, 6 deferred, stall 0, 0 open slots, 0 entries
    BENCH FAIL: cycle 35384: CH2_STATUS 00008285 with CHn_CFG 0x0 after rst_n, expected 6 queued, 6 deferred, stall 0, 0 open slots, 0 entries

and on release 1.2::

    config_window: cycle 61775, 12 held descriptors of channels 1010 taken and released
    BENCH PASS

Release 1.1's window is a few tens of ``clk`` cycles, so one or two pages
are taken and no wordline starts there. The failure therefore shows in the
status check and not in the command monitor, which was seen to fire on a
copy of the RTL with the enable forced to 1. ``config_resets`` joins the
top's own bench list. No run was dropped or weakened. The bench takes
46 to 60 s in sign-off's runs, above its advice of 40 s.

Mutants with the new bench, in partial runs (``--only
lock,design,bench,coverage,mutants``): the top's draw 29 of 30 and 19 of
20, as in release 1.1, and the partition's 27 of 30 and 19 of 20, against
28 of 30 before. The partition's survivors sit in ``osp_chan_entries.sv``
at line 331 (twice) and in ``osp_chan_planes.sv`` at lines 67 and 86, the
places of survivors 14, 104 and 16 of ``runs/r09_closure.rst``. Which of
them is new in this draw was not worked out, so it stands as a listed
weakness.

Spare cells
-----------

The plan (section Spare cells) derives the mix, count, grid and ties, and
``runs/r11_spare_cells.rst`` records the first builds. With flops in every
group, the top's tree lengthened and its setup fell from +75.0 ps (S39,
without spares) to +30.6 ps (S41). Mean clock arrival at the top's
registers rose from 429 to 525 ps at SS and the skew from 32 to 68 ps,
while the partition's own arrival moved 16 ps. A top built without its
spare flops (E2) had +103.6 ps, so the cause was the top's spare flops in
groups far from any register, halfway up the channels and along the south
channel, which became the tree's farthest sinks. A group with no register
within the plan's distance now gets no flops, since a new register belongs
beside the logic it serves. That leaves ten of the top's 23 groups without
flops and 26 spare flops in the top, and the top's setup at +53.6 ps (S43),
with 471 ps of arrival and 37 ps of skew. The partition keeps all 62 spare
flops, since every group there has registers near it, and its layout did
not change. ``runs/osp_chan_spares.png`` and ``runs/moshi_osp_spares.png``
mark the groups in green.

The top's worst paths in S43 against the plan's margins for estimated
timing, by class: input port to register +57.9 ps (margin 20), register to
output port +171.4 ps (85), into or out of a partition +140.0 ps (20),
captured at an SRAM +174.6 ps (20), between top registers +53.6 ps (none),
and launched by an SRAM +590 ps in S41 (85). Every margin holds.

Decap
-----

``scripts/decap_cells.py`` simulates the kit's decap netlists in ngspice at
the three corners, and the final stage places them from
``flow/decap_cells.tsv``. The partition takes all its usable free area,
71.2 pF at TT against a need of 80 pF (89%), and the top its whole need of
59.0 pF on 16% of its free area. The ECO stage took all decap out with the
fill at first, because the kit's decap cells are of class CORE SPACER, so it
now places them again after its route. The router's checker finds no
violation after fill at either level.

Other findings
--------------

- S39 failed the top's ``electrical`` check on ``port_buffers``:
  ``apb_penable`` drove logic with no buffer. Setup repair after the clock
  tree had taken out its port buffer as a buffer on a short net. Detailed
  placement now keeps each data port's buffer dont_touch, and S43 passes
  the check.
- The top's synthesis came out at 15,630 logic cells with the gather flag,
  against 16,230 without it and 16,233 in release 1.1. The change adds four
  flops, and the rest is the synthesis tool's spread between runs of
  changed RTL. Both netlists were proved equal to their RTL.
- The flow's own reports time ``scan_en`` at the functional clock, so the
  top's final report shows a negative slack of up to 33 ps on scan-enable
  paths, which sign-off times in ``shift`` at 10 ns.

CI
--

The landing checks of the new base (``make ci``) ran in a fresh clone of
``4b86f0f`` with an empty home folder, ``CI=true`` and a read-only copy of
the lock folder beside it: 9 of 9 steps passed in 1,278 s, above the aim
of 20 minutes (the partition's function checks took 1,272 s on 6 threads).
The same test of ``1f34c6e``, which adds the run ``planes``, passed 9 of 9
in 1,068 s, the partition's function checks in 1,062 s. Why the first
test's function checks were slower, with a shorter bench, was not looked
into.

Release run
-----------

Release 1.2 is commit ``4b86f0f``. One ``make signoff`` of a fresh clone
of it, with ``build/`` a link to an empty cache folder, ``SIGNOFF_JOBS=10``
and ``--record`` for the top, passed 23 of 23 steps in 4,759 s::

    signoff: build passed in 353 s
    signoff: osp_chan passed in 1584 s
    signoff: moshi_osp passed in 2365 s
    ...
    signoff: failed steps: none
    23 passed, 0 failed

The partition (S45) ended ``SIGNOFF PASS osp_chan: 29 passed``, its record
16 of 16 against the figures of S42, and the top (S46) ``SIGNOFF PASS
moshi_osp: 29 passed``, with levels and goals passed. The top ran with
``--record``, so its record item was N/A: its power counts the partitions'
whole-run power, which no partial run gives, so S44's figure could not be
compared. The file that S46 wrote is committed. The final DEFs equal those
of the working build that S42 to S44 judged (``osp_chan``
``f7126eb3e3acae289200dd7a65d37798``, ``moshi_osp``
``59dbb134a1789b0b9979ad80a9848bf9``). Excerpts are in
``runs/signoff/osp_chan_s45.txt``, ``runs/signoff/moshi_osp_s46.txt`` and
``runs/signoff/flat_timing_f8.txt``.

The project's own steps all passed: equivalence of both final netlists with
their synthesis, the Vt report (0 SLVT, ``runs/vt_report.txt``), the
floorplan and scan targets (83 and 86 checks, spare plan included: every
logic cell within 12.8 um and 44.6 um of a whole group), scan shift (4 and
21 chains), the reset checks (9 and 18 control outputs, and the RTL),
flat timing F8, ``make handoff`` H7 and ``make check-handoff``, and the
refusal tests, the spare-group and spare-flop cases among them. H7's
manifest names release 1.2, runs S45 and S46, and commit ``4b86f0f``
marked modified, because the top's ``--record`` had rewritten
``runs/signoff.csv`` in the clone before the hand-off.

.. list-table:: Release 1.1 (S36, S37, F7) against release 1.2 (S45, S46, F8)
   :header-rows: 1

   * - figure
     - partition 1.1
     - partition 1.2
     - top 1.1
     - top 1.2
   * - ``func`` setup, SS and FF (ps)
     - +126.7, +450.3
     - +121.3, +448.5
     - +75.4, +326.5
     - +53.6, +323.7
   * - ``func`` hold, SS and FF (ps)
     - +36.7, +9.6
     - +34.5, +11.0
     - +30.6, +10.6
     - +32.4, +11.7
   * - ``shift`` setup, SS and FF (ps)
     - +8,876.7, +9,200.3
     - +8,871.3, +9,198.5
     - +882.5, +1,074.7
     - +887.2, +1,075.5
   * - ``shift`` hold, SS and FF (ps)
     - +36.7, +9.6
     - +34.5, +11.0
     - +30.6, +10.6
     - +32.4, +11.7
   * - flat timing, ``func`` setup SS and hold FF (ps)
     - (both levels)
     - (both levels)
     - +88.6, +9.7
     - +53.7, +11.1
   * - power with the workload (mW), of it clock
     - 21.924, 1.568
     - 22.283, 1.815
     - 99.416 block
     - 101.020 block
   * - decap leakage outside sign-off's power
     - none
     - 0.23 uW at TT
     - none
     - 0.19 uW at TT
   * - static IR drop, worst rail
     - 0.16%
     - 0.16%
     - 0.70%
     - 0.71%
   * - logic cells (synthesized)
     - 23,824
     - 23,519
     - 16,274
     - 15,614
   * - spare, decap, tap, tie cells (final netlist)
     - 0, 0, 1,700, 17
     - 465, 21,766, 1,700, 17
     - 0, 0, 7,454, 4
     - 325, 17,635, 7,454, 4
   * - fill cells (final netlist)
     - 170,370
     - 14,893
     - 800,290
     - 674,035
   * - utilization (cells, taps and macros over the core)
     - 59.4%
     - 59.8%
     - 70.2%
     - 70.1%
   * - global-route overflow, router violations
     - 0, 0
     - 0, 0
     - 4, 0
     - 3, 0
   * - DRC judged markers (stock markers, sampled windows)
     - 0 (30,373)
     - 0 (30,716)
     - 0 (167,762)
     - 0 (170,685)
   * - coverage, lines and branches
     - 99.4%, 97.9%
     - 99.4%, 97.9%
     - 99.7%, 98.6%
     - 99.7%, 98.6%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The top's setup fell by 21.8 ps. Its worst path is now inside the gather
(``u_gather.state`` into a queue count), between top registers, which need
no margin. The partition's clock power rose by 0.25 mW with its 62 spare
flops on the tree. Overflow is the global route's total over its edges, and
the top's routes were detailed with no violation in both releases.

The partition's new survivor is mutant 21 of its draw: bit 1 of the state
of die 7 plane 0 stuck at 0 in ``osp_chan_planes.sv``, with which that
die-plane reads idle while it programs. The runs of release 1.2 miss it,
since their traffic seldom reaches that die-plane. A run that programs a
wordline on every die-plane of every channel followed the release
(``planes``, below).

After the release
-----------------

The bench run ``planes``, written by an engineer who did not write the RTL,
programs one TLC wordline on each of the 16 die-planes of all four channels
at once, each the only wordline of its block, and requires exactly one
program-confirm and one read-verify on every die-plane. On a copy of the
RTL with mutant 21 applied it fails::

    BENCH FAIL: cycle 209051: planes: ch0 die 7 plane 0 took 1 program-confirms and 0 read-verifies, expected one each
    BENCH FAIL: cycle 209051: planes: ch0 die7 plane0 block1514 wl0 was not released

and on the RTL it passes in 200,184 cycles (14.6 s in Verilator). With it,
partial runs of the function checks (``--only
lock,design,bench,coverage,mutants``, 7 threads each, side by side) gave
the partition's draw 28 of 30 and 19 of 20, with survivors 14, 16 and 104
of ``runs/r09_closure.rst`` left, and the top's 29 of 30 and 19 of 20 as
before. The bench now takes 67 s (partition) and 85 s (top) in those runs.
The run is not part of release 1.2, whose commit keeps its bench.

Runs
----

S38 to S41, S43 and E2 ran ``--only`` groups of checks on the layouts of
this work (slack, electrical, clocks, power, IR drop). S42 and S44 wrote
the new record figures with ``--record`` on the layouts that the release
run then rebuilt. S45, S46, F8 and H7 are the release run.
