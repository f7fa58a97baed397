Release 2.1: three defects of release 2.0 mended, both levels laid out again
============================================================================

Release 2.1 is release 2.0 with three RTL mends, each shown by a failing
input and each with a test that fails on release 2.0 and passes now. The
clock, outline, pins, pin order, layers, spare plan and every cycle figure
of the interface stay as in release 2.0. Both levels were laid out again by
the flow rather than changed by an ECO (see below), and signed off whole.

The defects
-----------

**A late copy of a bit-page during a release (DR-48).** A TLC wordline
verifies, its first release word is taken, and ``rel_ready`` then stays 0
with the word of bit-page 1 waiting. A second bit-page 1 of that wordline,
with a new handle, was accepted as a new wordline and never released. The
scoreboard returned the entry to its partition in the cycle in which the
last word entered the release pin register, a skid register two words deep,
so the partition's retention lookup no longer held the wordline's tag while
up to two of its words still waited at ``rel_``. The last word of an entry
now carries the entry's number through the pin register (28 bits, of which
22 go to the pins), and a register at the pins returns the entry when that
word is taken, as it already returned reject credits.

**A status one cycle before its command (DR-49).** A die-plane entered its
programming or verifying state at the clock edge that loads the
program-confirm or read-verify into the ``ch_cmd`` register. The status
pin register samples the previous cycle at that same edge, so a status
that arrived one cycle before the command was first offered met the new
state and was taken. The die-plane table now keeps a 16-bit mask of the
die-planes whose confirm or read-verify was loaded at the last edge, and
ignores a status for them in that one cycle. A status in the cycle of the
first offer is registered at the next edge and taken, as the interface
requires.

**A second snapshot capture after ``rst_n`` alone (DR-50).** The status
unit's request synchronizer, ``request_seen`` and acknowledge were all in
``rst_n``. A request that the ``pclk`` side still held when the reset ended
therefore looked new and was captured again, while the ``pclk`` side could
be copying the holding registers. The synchronizer is now out of reset and
a capture waits for the request to have been seen low since the reset
ended, as in the configuration unit. A request still high then is
acknowledged without a capture, and its copy holds the last capture before
the reset. The configuration request is the only other handshake into
``clk`` and had this guard already. The ``pclk`` side's synchronizers of
``clk`` signals are reset by ``presetn``, and the ``clk`` side drops its
acknowledges within about four ``clk`` cycles of a falling request, far
inside the two ``pclk`` cycles that a ``presetn`` lasts, so they have no
such case.

Tests
-----

The bench's run ``faults`` now ends with two more phases, each after
``rst_n`` alone and judged by differences of the counters: early_status
(on every channel, program and verify statuses with the fail bit two and
one cycles before the first offer of the confirm or read-verify, and
statuses in the cycle of the first offer, which must be taken) and
release_hold (TLC with one and two of three words taken, QLC with two and
three of four, two cases on each channel, with a second bit-page 1 sent
after 3,000 cycles). Sign-off takes at most twelve runs, so the phases
went into an existing run, and ``+test=early_status`` and
``+test=release_hold`` run each alone. The run ``planes`` also gives
every die-plane of every channel a failing status in the cycle before the
first offer of its confirm and of its read-verify (see Mutants). The
snapshot unit bench
(``tb/osp_snapshot_tb.sv``, ``make test-snapshot-reset``) runs the APB,
configuration and status units at 1.111 and 10 ns through 646 ``rst_n``
pulses of 2 to 20 cycles at four placements, counts captures for each
request and fails on a change of the holding registers within a ``clk``
period of a copy.

On release 2.0's RTL (``33b341f``), with this bench::

    BENCH FAIL: cycle 35120: read-verify of ch1 die6 plane1 block701 wl0 before           its program status
    BENCH FAIL: cycle 35270: ch1 die6 plane1 block701 wl0 bit-page 0 released with code 1, expected 0
    BENCH FAIL: cycle 62266: early_status: CH0_FAILS reads 2, expected 1 for the third wordline, whose read-verify took the failing status
    BENCH FAIL: cycle 90314: release_hold: ch0 TLC wordline with 1 of 3 words taken: CH0_STATUS 10208000 with the words waiting and the copy sent: 1 entries in use, 1 open slots, 0 queued, expected 2, 0 and 0
    BENCH FAIL: cycle 94316: release_hold: ch0 TLC wordline with 1 of 3 words taken: the copy of bit-page 1 (handle 59672) has no release word 4000 cycles after the wordline's words were let go

    snapshot: 2289 requests, 2515 captures, 220 second captures of a request, 2289 copies, 12 of them within a clk period of a capture
    snapshot: every copy 0.014 ns or more after the last capture
    snapshot: fall after the clk side acknowledged: 304 trials, 138 second captures, with rst_n low 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20

On release 2.1 all twelve runs pass, and so do the two phases alone::

    release_hold: ch3 TLC wordline with 2 of 3 words taken: cycle 116618 ch3 die3 plane0 block41 wl0 released, 1 entries in use while its words waited, copy handle 48470 released with code 2, CH3_REJECTS 3
    snapshot: 2289 requests, 2296 captures, 0 second captures of a request, 2289 copies, 0 of them within a clk period of a capture
    snapshot: every copy 6.673 ns or more after the last capture
    test-snapshot-reset: pass, at most one capture for each snapshot request across rst_n

The twelve earlier runs also pass on release 2.0, which is why its bench
did not see these defects. No existing check was changed.

Layout
------

The mends change both levels: the partition by 16 flops and a few gates,
the top by 19 flops (6 more bits in both stages of the release pin
register, the entry return register and the snapshot guard). We laid out both levels again
from the flow rather than by two ECOs. The flow builds both levels to GDS
in about five minutes at a fixed thread count, the outline, pins, pin
order, layers and spare plan are script inputs that stay as they were,
and release 2.0 was itself a new base, so no mask set had to be kept. Two
ECOs would have needed spare flops from several groups at each level and a
new abstract and views of the partition all the same. The ECO scripts of
releases 1.1 and 1.3 stay in ``eco/``, outside the build.

The timing groups alone (S62, S63) and the class report on their
parasitics (``flow/timing_classes.tcl``, in ps) gave:

.. list-table::
   :header-rows: 1

   * - class
     - ``osp_chan``
     - ``moshi_osp``
     - margin (top)
   * - SRAM read
     - +617.5
     - +566.9
     - 85
   * - SRAM write
     - +100.1
     - +80.2
     - 20
   * - partition edge
     -
     - +88.2
     - 40
   * - input ports
     - +142.8
     - +26.5 (``desc_data[30]``)
     - 20
   * - output ports
     - +179.2
     - +80.7 (``rel_data[19]``)
     - 85
   * - pairing loop
     - +87.6
     -
     -
   * - retention
     -
     - +86.8
     - 0
   * - other registers
     - +72.9
     - +26.6 (``u_status`` reject counter)
     - 0

Every class of the partition holds its margin. At the top the output
ports still fall short of the plan's 85 ps, by 4.3 ps against release
2.0's 17.1 ps, and the pin register sums hold (``u_desc_port`` 168.8,
``u_din_dist`` 223.8, ``u_req_pins`` 128.4, ``u_release_pins`` 113.1
against 105). The top's worst setup path moved from ``desc_data[5]``
(+56.5 ps in release 2.0) to ``desc_data[30]`` (+27.1 ps), both inputs into
the descriptor pin register: its clock arrives 81 ps before the
reference register of the port budget, and six hold buffers sit on the
pin's path. The input class keeps its 20 ps margin, so no further run was
made for it.

Routed levels and sign-off
--------------------------

The partition passed its whole run S65 and the top S66, both with
``--record``, which wrote ``runs/signoff.csv``'s ``osp_chan_900`` and
``moshi_osp_900`` rows. Both ran with the bench before the change to
``planes`` below, which changes no recorded figure. Flat timing F14 on
their parasitics passes in every mode and corner; its worst path is a
32-bit event counter of ``u_status``, whose clock arrives 63 ps before the
event register's::

    flat timing func ss: setup 26.6 ps (total 0.0, 0 failing), hold 33.3 ps (total 0.0, 0 failing), 69 unconstrained, pass
    flat timing func ff: setup 229.0 ps (total 0.0, 0 failing), hold 11.2 ps (total 0.0, 0 failing), 69 unconstrained, pass
    flat timing shift ss: setup 831.7 ps (total 0.0, 0 failing), hold 33.3 ps (total 0.0, 0 failing), 0 unconstrained, pass

The project's own checks on the same build all passed: equivalence of both
final netlists with the RTL, floorplan and scan targets (83 and 86
checks), scan shift (4 and 21 chains), the four-state reset checks (RTL, 9
and 18 outputs), the Vt report (no SLVT cell) and the snapshot unit bench.

The hand-off H13 first failed its timing check: the model read the din
input group's hold at SS at 108.3 ps and the sign-off run's list at
120.7 ps. The model was right. Its worst port, ``din_req_ready``, drives
the request pin register, whose endpoints all have a worse path from
inside, so the sign-off run, which lists each endpoint's worst path, never
shows that port. Timed with the sign-off run's own constraints and
parasitics, the routed top reads it at 109.7 ps. The check now reads input
groups against the routed top timed that way, and holds that reference to
the sign-off list; every group agrees within 1.8 ps at SS and FF, and the
refusal test has a case for each rule::

    handoff timing: 1 corner, limit 10 ps, FAIL, ss din input setup: -21.8 ps
    handoff timing: 1 corner, limit 10 ps, FAIL, ss din input setup: the routed top reads +20.1 ps above the sign-off run

Mutants
-------

The draw of both levels changes with the RTL. The partition catches 28 of
30 and 19 of 20, with the survivors 14 and 16 of earlier releases. S66's
top draw caught 27 of 30 and 19 of 20, with three survivors:

- 7, bit 2 of the gather queue's free group index stuck at 1, the survivor
  6 of earlier draws (``runs/r09_closure.rst``).
- 6, bit 3 of the confirm term of the new mask stuck at 0 in ``u_chan3``
  only, so that die 1 plane 1 of channel 3 takes a status in the cycle
  before its confirm. The early_status phase covers three die-planes a
  channel. ``planes`` now also gives every die-plane of every channel a
  failing status in the cycle before the first offer of its confirm and of
  its read-verify, which catches it. With sign-off's mutant bench
  rebuilt on the new bench, ``+test=planes +signoff_mutant=6`` fails
  (``read-verify of ch3 die1 plane1 block1551 wl0 while its die-plane is
  busy``) and passes with no mutant; six more bits of both terms, stuck at
  0 in a copy of the RTL, fail it too. Release 2.0 fails the new
  ``planes`` as well.
- 17, ``request_sync && !request_seen`` inverted in the snapshot unit's
  capture, so that it captures in every cycle but the request's rising
  one. In a simulation without delays the copy then takes values at most a
  cycle newer, which no port traffic can tell from a correct snapshot. The
  snapshot unit bench catches it (``capture 16 of the request raised at
  113.718 ns``), but sign-off's mutant check runs only benches of the whole
  top. It is listed as a survivor.

Before and after
----------------

Release 2.0 is S55, S57 and F12; release 2.1 is S65, S66 and F14.

.. list-table::
   :header-rows: 1

   * - figure
     - ``osp_chan`` 2.0
     - ``osp_chan`` 2.1
     - ``moshi_osp`` 2.0
     - ``moshi_osp`` 2.1
   * - setup ``func`` SS / TT / FF
     - +81.9 / +283.7 / +327.2
     - +73.1 / +271.3 / +316.5
     - +56.5 / +162.7 / +219.2
     - +27.1 / +155.3 / +221.5
   * - hold ``func`` SS / TT / FF
     - +38.0 / +20.8 / +10.8
     - +36.4 / +19.8 / +11.5
     - +27.7 / +18.4 / +11.6
     - +33.4 / +20.6 / +11.2
   * - setup ``shift`` SS
     - +8,970.9
     - +8,962.1
     - +817.8
     - +831.9
   * - worst setup path, class
     - ``u_entries.state`` to ``state``, registers
     - ``u_pair.match_data`` to ``u_records.available``, registers
     - ``desc_data[5]`` input
     - ``desc_data[30]`` input
   * - flat ``func`` setup SS, hold FF
     - F12: +36.1, +10.9
     - F14: +26.6, +11.2
     -
     -
   * - clock latency, skew at SS
     - 262, 20.8 ps
     - 282, 10.8 ps
     - 485, 60.1 ps
     - 525, 30.3 ps
   * - power with the workload (TT)
     - 24.86 mW
     - 24.85 mW
     - 112.78 mW
     - 113.02 mW
   * - leakage of own cells TT / SS
     - 5.76 / 69.7 uW
     - 7.35 / 84.1 uW
     - 8.70 / 102.2 uW
     - 9.34 / 109.1 uW
   * - LVT share of logic cells
     - 5.4%
     - 12.8%
     - 14.2%
     - 16.2%
   * - synthesized cells, cell area
     - 23,523, 4,225.8 um2
     - 23,472, 4,217.9 um2
     - 16,055, 3,953.7 um2
     - 16,158, 4,028.4 um2
   * - wire length
     - 204,916 um
     - 201,920 um
     - 321,382 um
     - 334,040 um
   * - static IR drop
     - 0.18%
     - 0.18%
     - 0.79%
     - 0.79%
   * - coverage, lines and branches
     - 99.4%, 97.9%
     - 99.4%, 97.9%
     - 99.7%, 98.8%
     - 99.7%, 98.8%
   * - mutants caught
     - 28/30, 19/20
     - 28/30, 19/20
     - 29/30, 19/20
     - 27/30, 19/20 (S66)

The partition's LVT share more than doubled. Synthesis gives it about the
same share as in release 2.0 (1,750 LVT cells against 1,629); the rest
comes from the repair of placement and routing (538 LVT rebuffer cells),
which worked harder for a setup slack 9 ps lower. Its leakage, an estimate
(``make leakage-LEVEL``), rose by a quarter, which the workload's power
does not show (24.85 against 24.86 mW). No run was made to win it back.

Release run
-----------

Release 2.1 is ``189e322``. Its ``make signoff`` in a fresh clone, with
``build/`` a link to an empty cache folder and ``SIGNOFF_JOBS=10`` alone,
passed 25 of 25 steps in 4,641 s (build 148 s, partition 1,348 s, top
1,789 s, the load pending check's fault copies 1,088 s). The DEFs equal the
working build's (``599d5987...`` and ``479da5c6...``), S67 and S68 ended
SIGNOFF PASS with record 16 of 16 and 17 of 17 against the file that S65
and S66 wrote, F15 equals F14, the manifest of H14 names release 2.1 at
``189e322`` (clean), and ``git status`` was clean at the end. S68's top
draw, with the changed ``planes``, caught 28 of 30 and 19 of 20: mutant 6
is caught, and the survivors are 7, 17 and 102 (control, bit 17 of a reject
counter, as in earlier releases). Excerpt:
``runs/signoff/release_2_1_s67_s68.txt``. CI of the release commit was not
run by hand before landing; it runs on the landing.

Not run or open
---------------

- The top's output ports keep 80.7 ps against the plan's 85 ps by the
  class report (4.3 ps short, 17.1 ps in release 2.0); flat timing, which
  the margin stands in for, passes.
- Top mutant 17 survives sign-off's draw, and is caught only by the unit
  bench; top 7 and 102 and partition 14 and 16 as in earlier releases.
- The bench takes 58 to 72 s in sign-off, above its advice of 40 s, since
  ``faults`` and ``planes`` grew.
- The snapshot unit bench sees captures as changes of the holding
  registers, so a second capture of unchanged values would pass; the
  bench drives changing counters for that reason.
- The run ``retention`` still holds ``rst_n`` low for one cycle while a
  release word waits, shorter than the two cycles that the interface now
  asks of a reset pin. The design takes it, and the run was kept as it
  was, since no run may be weakened.
- SRAM paths, power and IR drop are estimates; DRC ran on sampled windows;
  ASAP7 has no LVS deck.
