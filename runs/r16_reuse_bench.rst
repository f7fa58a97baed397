Second top bench: record pool turnover and rejects during a read-verify
=======================================================================

Two one-line faults of the RTL passed every run of the top bench and every
check of CI at ``eb63930``. Each was planted in a copy of the sources and run
through the twelve runs of the top bench (Verilator, the bench as sign-off
builds it): all twelve passed on both copies. No RTL changed for them. The
top got a second bench, ``tb/osp_reuse_tb.sv``, whose two runs each fail on
one of them, and the interface now gives the retention latency as exactly 5
cycles.

The faults
----------

**The free map takes back only record 0.** In ``osp_chan_records`` the
returned record's one-hot bit was shifted right instead of left, so a record
other than 0 never went back into the free map, while the count of records
that are neither used nor reserved still went up. Once all 128 records of a
channel have been taken since ``rst_n``, the map is empty although the count
lets slots open, and a bit-page takes no record: it is not written and its
slot points at record 0. Nothing is seen until that wordline programs. The
first bench reaches 128 takes on a channel in no run with the pool full at
the moment a slot frees, so the fault never showed.

**The scoreboard completes a waiting entry on the wrong events.** The term
that finds an entry completed by the event in the event register was
inverted from ``== RET_VERIFIED`` to ``!= RET_VERIFIED``. A verify status
then no longer completes its entry in its own cycle; the verified flag is
set and the priority search finds the entry a cycle later, so every release
comes 6 cycles after its verify status instead of 5. The first bench's
``retention`` run read 6 with the fault and passed, since it holds the
latency to the interface's limit of 6. Any other event completes an entry
that is valid and has its later flag. A reject carries entry number 0, so a
reject on a channel whose entry 0 waits only for its read-verify released
that entry before its verify status. No run of the first bench sends a
reject while a channel's entry 0 is in that state.

The second bench
----------------

The first bench already has the twelve runs that sign-off allows, so the
new runs are in a bench of their own: the same FTL, buffer manager and FIC
models and the same reference model, with a short top that drives them.
``signoff/moshi_osp_900.toml`` names it as an extra bench, which counts for
coverage and mutants; CI runs both, and a run that fails with no mutant fails
the mutant check. It was written from the interface specification.

``record_pool``, on every channel at once: a TLC wordline W with ``last``
programs on die-plane a, which keeps block X's wordline 0 waiting there.
Meanwhile QLC wordlines 0 to 30 of X (124 records), bit-pages 0 to 2 of QLC
wordline Y (the slot never completes, 128 records reserved) and QLC wordline
Z with ``last`` are sent. ``CHn_STATUS`` must show Z deferred with 32
slots open (the channel has 40, so Z waits for records, not for a slot).
When X wordline 0 leaves its slot, Z must open in its records, be the next
wordline started, and program, verify and release with its own handles.
``rst_n`` alone then drops X and Y, and the block must be quiet with no
release of an abandoned handle. Each channel takes 134 bit-pages before the
reset.

``verify_wait``: wordlines with ``last`` (TLC and QLC) verify right after
their own program status, with verifies of 2,000 to 2,500 cycles and short
programs. While one waits for its read-verify, each of its bit-pages is sent
again with a new handle and must come back as a reject while the wordline
still waits; the first wordline after ``rst_n`` on each channel is among
them. The bench times every release that the reference model counts as
uncontended at ``rel_`` and requires exactly 5 cycles from the verify status
to the first release word, with at least 8 of them (12 in the run).

Results
-------

Fault copies by ``make test-reuse-faults`` (``tests/cases/reuse_faults.sh``),
the first bench's runs by hand on the same copies:

.. list-table::
   :header-rows: 1

   * - sources
     - first bench, 12 runs
     - ``record_pool``
     - ``verify_wait``
   * - RTL as it is
     - pass
     - pass (53,606 cycles, 7.1 s)
     - pass (52,843 cycles, 6.9 s, latency 5 in 12 releases)
   * - free map shifted right
     - pass
     - fail, 31 errors (30 printed)
     - pass
   * - scoreboard term inverted
     - pass (``retention`` latency 6)
     - fail, 8 errors (latency 6)
     - fail, 17 errors

The first lines of each failure::

    BENCH FAIL: cycle 13542: ch0 die5 plane1 block400 wl0 bit-page 0 names handle 32327, expected 5890
    BENCH FAIL: cycle 32168: channel 0 requested handle 32327 a second time
    BENCH FAIL: cycle 14859: release latency of ch0 die1 plane0 block600 wl0 is 6 cycles from its verify status at cycle 14853, expected 5
    BENCH FAIL: cycle 49613: release of ch0 die6 plane1 block800 wl0 before           its verify status

The script was seen to fail once on a bad input: with a patch that changes
only a comment, it printed ``FAIL: reuse_comment passes run record_pool``
and no pass line.

S69 is the top's function checks as CI runs them (``--only
lock,design,bench,coverage,mutants -j 5``) with the second bench: PASS in
1,798 s on a loaded machine, the bench's twelve runs 108 s. The draw is
unchanged at 28 of 30 and 19 of 20, with the same survivors 7, 17 and 102;
the second bench ran on each of them and caught none. Coverage stays at
99.7% of lines and 98.8% of branches.

One ``make signoff`` of a fresh clone of ``c267ff3``, with ``build/`` a
link to an empty cache folder and ``SIGNOFF_JOBS=10``, passed all 26 steps
in 10,368 s, and ``git status`` was clean at its end. Its DEFs equal
release 2.1's (``599d5987...`` and ``479da5c6...``). The partition (S70)
and the top (S71) each ended SIGNOFF PASS with every ``record`` item passed,
with the figures of release 2.1: top setup +27.1 ps, hold +11.2 ps at FF,
113.02 mW. S71's mutant check ran both benches and caught 28 of 30 and 19
of 20 (the same survivors). Flat timing F16 equals F15, the hand-off H15
passed, and the new step ``reuse-bench-refuses`` passed in 169 s. The
fault copies of the load pending check took 3,171 s of the run, against
1,088 s in release 2.1's run. Excerpt: ``runs/signoff/reuse_bench_s69_s71.txt``.

Not done and still open
-----------------------

- The second bench is not part of sign-off's gate-level simulation, which
  runs only the design's own bench, and sign-off counts it for coverage and
  mutants only outside a release run.
- The two runs add about 14 s to the benches, which were already above the
  advice of 40 s.
- ``record_pool`` turns the pool over once on each channel; a pool taken
  round many times is not run.
- The first part of ``verify_wait`` gives the first wordline after power-on
  no duplicates, so that releases are timed before any reject has passed
  through the scoreboard; the part after ``rst_n`` covers the first wordline.
