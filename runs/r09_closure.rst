Closure after RTL freeze
========================

After the frozen layout had signed off level by level (S17, S19), three
things were still open: the FTL fault DR-18, which could hang a channel, the
top's thin setup margin, and five mutant survivors. This record covers the
changes that closed them, the runs that measured them, the extra DRC draws
and the closing ``make signoff`` run.

**DR-18.** The partition now rejects a descriptor that misses every slot
while its wordline is held in a retention entry, and a reject that finds no
credit holds its offer (``d717641``). The lookup sits in the check stage
beside the predecessor lookup and shares its block compare, so the pairing
loop is as long as before. The three model checks that concern the faults
were run again on two threads (``model/check.sh``), and the whole of
``make model`` was not::

    msg-faults         1799763 states  120 s  fail: deadlock (expected)
    msg-faults-fixed   3242893 states  236 s  pass
    msg-mode-mismatch  1464506 states   96 s  fail: deadlock (expected)

Bench run ``faults`` turns the counterexample of ``msg-faults`` into
directed cases on all four channels. On the frozen RTL it fails, with the
first lines::

    BENCH FAIL: cycle 425: ch0 die3 plane1 block50 wl0 started after 3 reject
      releases of channel 0, but a page of it came behind a reject that needed 4
    BENCH FAIL: cycle 1424: CH0_STATUS 00218000 while a reject without a credit
      holds its offer, expected 2 open slots and no entry in use

and with the change it passes at both levels. DR-19 was decided without an
RTL change, because only the descriptors carry the cell mode. Part 1 of
``faults`` shows its stated outcome on every channel.

.. list-table:: Partition before and after DR-18
   :header-rows: 1

   * - figure
     - frozen (S17)
     - with DR-18 (S22)
   * - synthesized cells (sign-off's size)
     - 23,064
     - 23,840
   * - setup at SS, worst
     - +153.7 ps
     - +126.7 ps
   * - setup at SS into the slot registers (pairing loop)
     - +0.18 ns
     - +0.16 ns
   * - hold at FF
     - +11.1 ps
     - +9.6 ps

The pairing-loop figures come from sign-off's own timing script of each run,
run again with one more report to the slot registers. The worst path of
S22 is the scheduler's pick, not the pairing loop.

**Top margin.** ``runs/r07_top_margins.rst`` has the paths and the changes.
With the DR-18 partition inside, the top's worst setup path against the
views is +75.4 ps at SS (S23), from ``din_req_ready`` into the request
skid's data registers, which keeps more than the 20 ps that an input path
needs. Hold at FF is +10.5 ps.

**Mutant survivors.** The draws of the closing run are 28 of 30 and 19 of
20 for the partition (S24), and 29 of 30 and 19 of 20 for the top (S25).
Before these tests they were 27 of 30 and 18 of 20 for the partition and
28 of 30 and 18 of 20 for the top (S17, S19). Each survivor of those runs,
and the test it got:

.. list-table::
   :header-rows: 1

   * - survivor
     - test tried
     - outcome
   * - top 91, entry freed on the wrong return pulse
     - ``bounds`` starts with a one-wordline block whose release is held
       back, so a later chain takes the entry beside it
     - caught
   * - partition 17 (programmed flag reset to 1) and 91 (``dsc_defer``
       reset to 1)
     - port checks of ``osp_chan_edge_tb`` (one answer for each offer,
       quiet in reset, events in order for each entry)
     - caught
   * - top 6, free-slot group index of the gather queue
     - gather queue patterns over every group
     - survives. The stuck bit is on the fall-through input of group 7's
       multiplexer, which reaches the output only when the whole queue is
       empty, and an empty queue picks nothing.
   * - top 101 (102 in S25), bit 17 of a reject counter
     - none run. 131,072 rejects at 9.5 cycles each take 1.24 million
       cycles (about 54 s of simulation) and would reuse handles, of which
       there are 65,536.
     - survives
   * - partition 14 and 104 (the program-state term of an entry's fail
       flag) and 16 (die-plane idle during a transfer)
     - program and verify statuses, pass and fail, for idle die-planes in
       mid-traffic (``retention``, ``rejects``), which the interface now
       defines as ignored
     - survive. A status reaches an entry only through a die-plane in
       program state, whose entry started with it, and a transfer cannot
       begin while a verify waits.

A probe outside the bench showed that a status which arrives while a
program-confirm or read-verify is offered but not yet taken is taken as that
operation's status. The interface now says so. No bench run covers that
case.

**Bench time.** The bench has eight runs at each level. Sign-off reported
47 to 51 s for them on a loaded machine, above its advice of 40 s, and 36.5
s was measured with three runs at a time. ``bounds`` holds about 400,000 of
its 707,000 cycles, because DR-1 needs 31 open chains of three pages on
every channel.

**DRC beyond the sampled windows.** ``--only drc --seed N`` on the final GDS
of the layout that the closing run rebuilt (same DEF):

.. list-table::
   :header-rows: 1

   * - run
     - level
     - seed
     - windows
     - judged markers
     - stock markers, not judged
   * - S24
     - ``osp_chan``
     - default
     - 36 of 135
     - 0
     - 30,373
   * - D1, D2, D3
     - ``osp_chan``
     - 1, 2, 3
     - 36 of 135 each
     - 0
     - 31,304, 29,918, 30,897
   * - S25
     - ``moshi_osp``
     - default
     - 173 of 861
     - 0
     - 167,752
   * - D4, D5
     - ``moshi_osp``
     - 1, 2
     - 173 of 861 each
     - 0
     - 162,591, 162,123

The four draws of the partition cover 73 of its 135 windows, and the three
of the top 308 of its 861. A window was told from another by the extent of
its shapes in its clipped GDS, since sign-off lists no window places. The
partition draws ran 29 to 31 minutes on two threads each, and the top's
two about two hours on three threads each, side by side with other work.

**Closing run.** ``make signoff`` ran once from a clean checkout of ``6047869`` in a work
tree with an empty build folder, with ``SIGNOFF_JOBS=12``. It rebuilt both
levels in 312 s, with final DEF files identical byte for byte to those of
S22, S23 and D1 to D5. The partition's whole run (S24) ended SIGNOFF PASS in
21 minutes, with its record compared against ``runs/signoff.csv``. The top's
whole run (S25) ended SIGNOFF PASS in 50 minutes. It was made with
``--record``, because the top's power in the record had been taken without
a whole partition run (11.7 mW, against 99.4 mW with the four partitions
counted), so its record item is N/A and the run wrote the file. Every own
check after it passed (Vt report, floorplan and scan targets, scan shift,
reset checks, flat timing F3), and so did the hand-off and its checks (H2).
Of the refusal tests, one failed::

    handoff timing test: FAIL, the check passed din_valid 20 ps late
    signoff: failed steps: handoff-timing-refuses
    19 passed, 1 failed

The test moved only ``din_valid`` 20 ps late in the model's port table and
expected the comparison to fail on the ``din`` inputs. Since the data-in
pin registers lost their enable, ``din_valid`` is no longer the group's
worst port, so the group's slack did not move and the check rightly
passed. The test now moves every ``din_`` input, and run alone on the same
build it gives::

    handoff timing: 1 corner, limit 10 ps, FAIL, ss din input setup: -16.7 ps
    handoff timing test: pass, the late din inputs are refused

The whole ``make signoff`` was not repeated with the corrected test. The
lines of the two level runs, from the step logs::

    signoff: osp_chan passed in 1283 s
    signoff: moshi_osp passed in 3020 s
    signoff: flat-timing passed in 96 s
    SIGNOFF PASS osp_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS moshi_osp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Closing run against the frozen layout's runs
   :header-rows: 1

   * - figure
     - S17 / S19
     - S24 / S25
   * - partition setup at SS, hold at FF
     - +153.7 ps, +11.1 ps
     - +126.7 ps, +9.6 ps
   * - top setup at SS, hold at FF (views)
     - +11.6 ps, +10.9 ps
     - +75.4 ps, +10.5 ps
   * - flat timing, ``func``, setup at SS and hold at FF
     - +30.5 ps, +10.9 ps (F1)
     - +88.5 ps, +9.7 ps (F3)
   * - partition cells, top's own cells
     - 23,059, 17,186
     - 23,824, 16,233
   * - IR drop, partition and top
     - 0.16%, 0.71%
     - 0.16%, 0.70%
   * - power, partition and block
     - 22.2 mW, 101.3 mW
     - 21.9 mW, 99.4 mW
   * - coverage, lines and branches (top)
     - 99.7%, 98.6%
     - 99.7%, 98.6%
   * - mutants, partition and top
     - 27/30 18/20, 28/30 18/20
     - 28/30 19/20, 29/30 19/20

**Hand-off (H2).** ``make handoff`` inside the same run wrote the views
from S24 and S25, and ``make check-handoff`` found the top's model within
4.2 ps of S25 at every port group at SS and within 0.7 ps at FF, and both
LEF abstracts passed their 14 checks. The pictures in ``runs/`` are the
final pictures of this build (``make picture-LEVEL``), scaled with
ImageMagick.

The CI script, now with coverage at both levels and the partition's
mutants, passed all nine steps in a fresh clone of ``11413f5`` (release 1.0) with an empty
home folder in 33.5 minutes (top function checks 696 s, partition 909 s).

Not run on this layout: ``make model`` in full (three of its checks were),
and a gate-level run beyond sign-off's own.
