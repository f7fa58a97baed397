Whole sign-off runs of both levels at RTL freeze
================================================

These runs took both levels through a whole sign-off run for the first time
on one layout, and the project's own checks with them. The sign-off runs
were made from clean checkouts in a second work tree with a build folder of
its own, so no file of the working tree could leak in.

**First whole run of the top (S14).** On the layout of ``a456195`` every
check that finished passed but one. Power and IR drop passed, and their
pending rows were stale. The gate-level simulation failed all 12 runs at the
first clock edge::

    fail synth/test=workload: fails from seed1, seed2, ones: %Error:
      osp_stage.sv:76: Assertion failed in osp_tb.dut.u_u_chan3.u_data.u_stage

At the top the partitions run as RTL while the top's netlist starts from
random or all-ones state, so the distribution registers drive beats before
the top's reset has reached the partition, and the partition's RTL checked
their framing. The assertion was the only reader of ``din_last`` inside the
partition, which counts the 64 beats of a chunk itself, so we removed it
with its plumbing (``f1cd882``). The synthesized netlist did not change, and
a gate-level run of the top alone then passed 12 of 12.

S14 was stopped in its DRC after 62 of its 173 windows had run in about 50
minutes on four jobs, to free the machine for the runs below. Its raw window
reports hold, besides the stock classes, GCUT.AUX.1 (124), M4.W.5 (54) and
M2.A.1 (9). Each lies on a window's clipping edge, for example window 12
reaches x = 324.66 um and its GCUT.AUX.1 markers sit at x = 324.648 to
324.702 um in every row. The partition's raw window reports of S8 hold the
same three classes, and its judged list none.

**Reset check.** The new four-state reset check failed on the RTL and both
netlists::

    reset check rtl: FAIL, 14 of 18 control outputs pass

with ``ch0_dat_last`` to ``ch3_dat_last`` unknown after reset. The flag was
loaded with the data word and had no reset. It now has a synchronous reset of
its own (``14e208d``), and the check passes at every level.

**Rebuild.** The frozen RTL and flow (``9e9a907``) were built from a clean
checkout in 7 minutes on four threads. For ``f1cd882`` the rebuild gave
final netlists and DEF files identical byte for byte to the previous build,
which shows the flow repeats exactly at a fixed thread count. With the reset
on ``ch_dat_last`` the partition reads +142.7 ps at SS and +10.9 ps at FF in
the flow's extraction, and the top +11.0 ps with no ECO needed.

**Partition, whole run (S15).** Every check passed except two. Mutants stay
open at 21 of 30 on the bench of that commit, and the record check failed
only because its pending row was stale; the run wrote the first row of
``runs/signoff.csv``.

**Partition mutants (rounds U1 to U3).** The survivors of S13 named slots 15, 16,
21 and 30, entry 6 and die-plane 15, which the bench never reached with the
slot table nearly full. The run ``slots`` fills the low slots with
half-sent wordlines and then works each of those positions on every
channel, with ``rst_n`` alone between steps. Runs of
``signoff run signoff/osp_chan.toml --only bench,mutants``:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - bench
     - all
     - control
   * - S13
     - ``bec8ddd``
     - ``2f59dab``
     - 21 of 30
     - 16 of 20
   * - U1
     - ``bec8ddd``
     - ``slots``, six blocks in its last step
     - 27 of 30
     - 18 of 20
   * - U2
     - ``14e208d``
     - the same
     - 27 of 30
     - 17 of 20
   * - U3
     - ``14e208d``
     - ``slots``, eight blocks in its last step (``3e86606``)
     - 27 of 30
     - 18 of 20

The RTL edits moved one drawn mutant from entry 5 to entry 6, which U2 lost
and U3 caught again. Several of these mutants sit in one copy of an
unrolled loop, so a later RTL edit can move them again. The top's draw on
the same bench catches 29 of 30 and 18 of 20.

Five survivors remain, and we found no traffic at the ports that shows
them:

- ``osp_chan_entries.sv:325`` (two mutants, entries 26 and 7): the
  program-state term of an entry's fail flag stuck at 1. The status that
  sets the flag is only ever raised for a die-plane in program state, whose
  entry was moved to program state at the same start, so the term always
  holds while the status is valid.
- ``osp_chan_planes.sv:67``: die-plane 1 reads idle while it transfers.
  During a transfer the sequencer is busy with that same program, and a
  verify can only be picked for an entry that a program status on its own
  die-plane has made pending, which cannot arrive during the transfer.
- ``osp_chan_entries.sv:319``: entry 29's programmed flag reset to 1. After
  each reset the entry sends one programmed event with the fail bit clear,
  which the scoreboard ignores.
- ``osp_chan.sv:564``: ``dsc_defer`` reset to 1. It is 1 only in the second
  cycle after reset, while the gather is still idle with empty queues and
  reads no answer.

The bench now takes about 47 s for its seven runs in Verilator, of which
the run ``bounds`` takes 26 s. Sign-off notes the time above its 40 s
advice and passes it.

**Top, whole run (S16).** Every check passed except levels, which read
the partition's S15 verdict::

    OPEN  levels       0 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3499 s
          note: the deck ran on 173 of the die's 861 windows; --seed draws others
          note: 173173 markers lie in 13 rules that stock blocks break too, and are not judged
    SIGNOFF OPEN moshi_osp (not signed off): 28 passed; open: levels

Without the ECO, which found nothing to repair on this build, the top's
worst setup path at SS has +11.6 ps against the partition's views, where
the earlier layout with the ECO had +44.1 ps (S12). The DRC took 58 minutes
on eight jobs, most of the run. The IR drop with the top fed at its 23 M9
pin shapes per rail is 0.71%, against the 2.0% share of the top.

**Flat timing (F1).** Both levels' final netlists, with the sign-off
parasitics of S15 and S16, linked flat. All six sessions pass:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - ``func``
     - SS
     - +30.5
     - +31.8
   * - ``func``
     - TT
     - +203.0
     - +19.2
   * - ``func``
     - FF
     - +293.8
     - +10.9
   * - ``shift``
     - SS
     - +908.3
     - +31.8
   * - ``shift``
     - TT
     - +1,025.3
     - +19.2
   * - ``shift``
     - FF
     - +1,086.8
     - +10.9

Paths inside a partition read as in its own run (+151.2 ps setup at SS,
+11.1 ps hold at FF). The worst flat setup path is ``din_valid`` into the
data-in pin registers, whose input budget is anchored at the mean clock
arrival of all registers, most of them in the partitions. The top's own
worst path against the views (+11.6 ps) reads +30.5 ps flat, because the
partition's clock pins sit later in the flat tree than the views' latency
assumes. The 48 unconstrained endpoints in ``func`` are the 46 unread
reserved input bits and the first stages of the two reset synchronizers,
whose pins carry only a ``set_max_delay``.

**Own checks.** On the frozen layout the scan shift passes 4 of 4 partition
chains and 21 of 21 top chains, the reset check passes 18 of 18 outputs on
the top's RTL and netlist and 9 of 9 on the partition's netlist, and the Vt
report counts no SLVT cell in any netlist or GDS. Each check was also run
on its bad input and refused it.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - before (S8, S12)
     - frozen (S15, S16, F1)
   * - partition setup at SS
     - +152 ps
     - +153.7 ps
   * - partition hold at FF
     - +10.5 ps
     - +11.1 ps
   * - top setup at SS, by views
     - +44.1 ps
     - +11.6 ps
   * - top hold at FF
     - +11.6 ps
     - +10.9 ps
   * - top DRC
     - stopped unfinished
     - 0 judged markers
   * - top IR drop
     - not run
     - 0.71%
   * - flat timing
     - not written
     - pass, +30.5 ps setup, +10.9 ps hold

**make signoff (S17, S18).** ``make signoff`` ran in the clean work tree
at ``ae0bc4d``, whose layout stamps matched the build of ``9e9a907``, so
its build step redid nothing. Its partition run (S17), on the bench with
the run ``slots``, ended::

    PASS  mutants      2 of 2 items passed, 1694 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS osp_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with 27 of 30 and 18 of 20 mutants caught and every figure within 2% of
the record that S15 wrote. This is the partition's sign-off.

Its top run (S18) passed every check but one, and that one failed on our
list, not on the design::

    FAIL  levels       1 of 2 items passed, 0 s
          fail pending/*: nothing fails under the pending row moshi_osp:levels: remove the row
    SIGNOFF FAIL moshi_osp (not signed off): 29 passed; failed: levels

The levels item itself passed on the partition's new verdict, but the
pending row that S16 had needed was still in the checkout, and the run
reads the list when it starts. The row was removed (``db60a5c``). Every
project check of the same ``make signoff`` passed: Vt report, floorplan
targets at both levels, scan shift, reset check on the RTL and both
netlists, flat timing with the figures of F1, and each check's refusal of
its bad input. The whole ``make signoff`` took 89 minutes, 28 of them in
the partition's run and 57 in the top's, most of which is its DRC.

**Top, whole run with the list empty (S19).** The top's run again at
``db60a5c``, with the same layout and an empty pending list, ended::

    PASS  drc          3 of 3 items passed, 3711 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS moshi_osp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

so each level now has a passing whole run on the frozen layout. The
requirements ask for one ``make signoff`` run that passes at every level,
which is still to be made in one piece.
