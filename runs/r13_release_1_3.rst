Release 1.3: the load pending flag, as a metal-only ECO on release 1.2
=====================================================================

Release 1.3 adds ``CHn_STATUS`` [27], a load pending flag, and [31:28], a
revision that reads 0x1 (review row DR-31), by rewiring spare cells of the
routed 1.2 top. The 1.2 RTL, bench, constraints, flow and settings are
unchanged, so ``make`` rebuilds release 1.2's databases: a build of them
gave the DEF digests of release 1.2's run (``f7126eb3...`` for
``osp_chan`` and ``59dbb134...`` for ``moshi_osp``). ``eco/`` holds the RTL
and bench patch, the three scripts of the ECO and its picture. The
partition's 1.2 run and views are reused.

The change
----------

The interface's rule for a load that waits for a wordline boundary has no
bound in time while a FIC holds ``chN_cmd_ready`` low, and no register
showed when a load had landed. The flag is defined by loads. It is set by a
write of ``CHn_CFG`` and by either reset, and only a status snapshot clears
it, with the ``clk`` side's own flag (a load captured and not yet taken by
the partition). A snapshot may clear it only if it started after the
``pclk`` side saw the acknowledge of the request that carried the load. We
get that without a guard flop by making the two handshakes take turns: a
load request starts only while no snapshot is in flight, and no snapshot
starts while a load waits or its request is in flight. The ``pclk`` flag is
also held at 1 while the reload request of ``rst_n`` is seen, which gives
the bound after the fall of ``rst_n`` that the interface states. The
revision is a constant of the top's APB registers, since the package is
compiled by the partition too (DR-37).

Change list
-----------

The patched RTL's synthesis (``make eco-synth``) has the 3,888 registers of
release 1.2 under the same names and 8 more: ``u_status.snapshot_load_pending``
[3:0] on ``clk`` and ``u_apb.load_pending`` [3:0] on ``pclk``. The next
state of ``u_apb.snapshot_request_q`` and of every register that the
request start feeds (``cfg_loaded``, ``config_pending``,
``cfg_request_data``, ``cfg_request_mask``) changed, and so did the read
data bits 27 and 28. Mapped by hand onto spare cells, with the 1.2
netlist's own terms where they exist, the change takes:

.. list-table::
   :header-rows: 1

   * - function
     - cells
   * - ``clk`` flag of each channel: NAND of the two pending terms into the
       flop's scan input, the flop's scan enable on the snapshot's capture,
       its output inverted back to D
     - 4 x (SDFHx1, NAND2, INV)
   * - ``pclk`` flag of each channel: set term, OAI22 copy multiplexer,
       inverter, NAND
     - 4 x (SDFHx1, NOR2, OAI22, INV, NAND2)
   * - request start: the AND4 of release 1.2 takes the idle terms of both
       handshakes in pairs
     - 2 NOR2
   * - snapshot start held while a load waits or is in flight
     - XOR2 as inverter, AOI21 as NAND2, INV, AOI21
   * - read data bits 27 and 28: channel multiplexer and status decode
     - 2 OAI22, AOI21 as NAND2, NAND2, XOR2, NOR2, 2 INV, AOI21, NOR2
   * - buffers and inverters for the nets that reach all four channel
       groups (capture, copy, its inverse, reload)
     - 3 BUFx4, 2 XOR2 as inverters, NOR2 as inverter, 3 BUFx2 and
       BUFx4 on long read nets
   * - total
     - 58 cells: 8 SDFHx1 (4 on ``clk``, 4 on ``pclk``), 9 NAND2, 9 NOR2,
       11 INV, 4 AOI21, 6 OAI22, 4 XOR2, 3 BUFx2, 4 BUFx4

The spares within reach are the six groups of the north strip within
150 um of the APB registers' centre, ``spare15`` to ``spare20`` at x = 54,
104, 153, 202, 251 and 300 um: 90 cells, of which 66 gates, 8 flops on
``clk`` and 4 on ``pclk``. The change takes 58 of them, every ``pclk``
spare flop and the four ``clk`` spare flops of ``spare16`` to ``spare19``.
Channel N's flags stand in the group beside its configuration registers
(channel 0 in ``spare17``, 1 in ``spare16``, 2 in ``spare18``, 3 in
``spare19``). Groups 16 and 19 give their OAI22 to the read multiplexer, so
channels 1 and 3 take the OAI22 of ``spare15`` and ``spare20``. Every
``pclk`` net of the change has 10 ns, so the reach is set by slew, not by
time: a x1 gate met the 320 ps limit over about 100 um, and nets that reach
further got a spare buffer after a first trial showed slews up to 1,089 ps.

No flop was budgeted for a guard. The four ``clk`` flags hold their value
through their scan multiplexer, because moving a flop onto the holding
registers' gated clock would have rerouted leaf nets of the clock tree that
use M6 and M7. They stay out of the scan chains: 4 flops, 4 NAND2 and 4
inverters, 80 stuck-at faults on their pins against about 194,000 on the
pins of the top's own 30,276 cells (0.04%), are then tested only through their
function. The four ``pclk`` flags join chain 20.

The change touches 108 nets: the 58 outputs of the used spares and 50 nets
of release 1.2 whose pins change (inputs tapped, the four pins that take
the new terms, the spare groups' tie nets, scan links and enables). That
count is the budget of ``nets_rerouted``.

The ECO
-------

``eco/load_pending.tcl`` reads the 1.2 top's final database, checks each
net that it taps by its driver's master, rewires the 58 spares, inserts the
four ``pclk`` flags into chain 20 ahead of the nearest flop whose scan
input net stays on M1 to M5, refuses any touched net with wire above M5,
and takes the wires off the 108 touched nets. ``eco/route_touched.tcl``
reads the edited DEF in a session of its own, turns every other net into a
special net with its shapes as special wires, which the router leaves
alone, and routes the touched nets on M1 to M5. ``eco/finish.tcl`` splices
their wiring into the edited DEF, checks that no other net's wiring differs
in one character from the 1.2 DEF, and reads the result back for the
router's DRC check, the wiring check, the database, netlist and timing.

Two trials failed in the wiring check with a loop of metal on a tie net of
``spare20`` (the router joined two pins of an unused gate twice). Using the
group's other NAND2 and another group's buffer took the loops out.

Bench
-----

Bench run ``load_pending`` (the bench's twelfth) and a port-level check
active in every run were written from the interface by an engineer who
had not written the RTL. The run holds a QLC wordline at its third
program-setup for 20.8 us on each channel in turn with traffic on the
others, writes ``CHn_CFG`` = 0x0 and reads the flag every microsecond,
then re-enables the channel; it does the write-then-revert case on
channel 3 in two steps, the second with a read-verify due when 0x0 lands;
and it reads ``CHn_STATUS`` during ``rst_n`` and as the first access after
``presetn``. The check requires the revision in every ``CHn_STATUS`` read,
a 1 after a write and while the channel has been mid-wordline since the
last request, no behaviour of an earlier value and no further load after
a read of 0, and a 0 within the stated bound of the latest landing that
the ports allow. It skips reads that start within 5 ``clk`` plus 4
``pclk`` cycles of the fall of ``rst_n`` and prints its counts in every
run. On release 1.2's RTL the run fails at its first status read::

    BENCH FAIL: cycle 223: load pending: CH3_STATUS 00008001 reads revision 0, expected 1
    BENCH FAIL: cycle 223: load pending: CH3_STATUS 00008001 reads load pending 0 while ch3 has had a wordline between its first program-setup and its confirm since the last load request

On release 1.3 all 12 runs pass (S50: bench 16 of 16, 59 s of runs in
all). ``make test-load-pending-check`` builds four fault copies of the RTL
and passes only if each fails the run:

.. list-table::
   :header-rows: 1

   * - fault copy
     - first line that caught it
   * - stale snapshot (no turns)
     - ``CH3_STATUS 10200000 reads load pending 0 while ch3 has had a
       wordline between its first program-setup and its confirm``
   * - value compare
     - the same rule, in the write-then-revert step
   * - a flag that clears after four zero snapshots
     - ``still reads load pending 1 181.8 ns after the latest landing,
       limit 143.8 ns``
   * - loads of 0x0 dropped
     - ``ch0 starts ... with CH0_CFG 0, after load pending read 0``

The unchanged copy passes with ``CHECK load_pending reads 210 zero-reads
54 ones 121 deadlines 36 kept 0 skipped 1 violations 0``. No fault copy
made the verify rules or the rules for reads during ``rst_n`` and after
``presetn`` fire, so those rules are exercised but not seen failing. The
landing of a load cannot be seen at the ports, so the bound is judged from
the latest landing that the command port allows. While writing the check
we found that a load lands once the partition offers a wordline's confirm,
before the FIC takes it; the interface now says so (the partition is
release 1.2's, unchanged).

Runs
----

A partition run of the same build (S49) passed as in S47. The ECO top's
whole run S50, with ``--record``, ended SIGNOFF PASS with 30 checks
passed: ``frozen`` 13 of 13 (base layers, ports, pins, pin order,
outline, and V5, M6, V6, M7, V7, M8, V8, M9 unchanged), goals
``cells_added`` 0 of at most 0 and ``nets_rerouted`` 108 of at most 108,
``equiv`` and ``rtl`` proved, ``crossings`` with the four ``clk`` flags as
a qualified crossing of their own. The project's eqcheck proved the
patched RTL equal to its synthesis and that netlist equal to the ECO's.

.. list-table:: Before (release 1.2, S48 and F9) and after (S50 and F10)
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - setup, ``func`` SS
     - +53.6 ps
     - +52.7 ps
   * - hold, ``func`` SS and FF
     - +32.4 and +11.7 ps
     - +31.9 and +12.0 ps
   * - setup and hold, ``shift`` SS and FF
     - +887.0 ps, +11.7 ps
     - +883.3 ps, +12.0 ps
   * - flat timing, ``func`` setup SS and hold FF
     - +53.7 and +11.1 ps
     - +52.8 and +9.3 ps
   * - power, block
     - 101.02 mW
     - 101.02 mW
   * - static IR drop, top
     - 0.71%
     - 0.71%
   * - wire length
     - 317,626 um
     - 321,572 um
   * - DRC judged, LVS
     - 0, clean
     - 0, clean
   * - coverage, lines and branches
     - 99.7% and 98.6%
     - 99.7% and 98.8%
   * - mutants, top draw
     - 29 of 30 and 19 of 20
     - 29 of 30 and 19 of 20

The masks that change are M1 to M5 and V1 to V4; M6 to M9 and V5 up are
release 1.2's, as ``frozen`` shows. The new wiring is
4,181 um: 3 on M1, 1,128 on M2, 393 on M3, 2,577 on M4 and 78 on M5. The
flat timing's hold at FF fell from +11.1 to +9.3 ps, on the same path in
both (``ch3_cmd_ready`` into partition 3's command valid register, +11.5
ps in F9), none of whose nets the ECO touched. Its input budget counts
from the mean clock arrival at the top's registers, to which the four
``clk`` flags now belong as timed endpoints (18,434 against 18,394); that
is the likely cause, not traced further.
The crossings of the change are the four ``clk`` flags into the ``pclk``
flags, qualified by the copy, and the existing request and snapshot
synchronizers, whose turns the change sets.

Own checks on the ECO top, all passing: scan shift of all 21 chains
(chain 20 is 566 flops long with the four ``pclk`` flags; the four ``clk``
flags and 18 unused spare flops stay outside), the reset check of the
patched RTL and of the ECO netlist (18 of 18 control outputs), the
floorplan check (86 checks; 58 used spares in 6 groups, 17 whole groups
left, the farthest logic cell now 120.8 um from a whole group, stated as a
figure), the Vt report (0 SLVT; 58 spare cells used and 267 unused), flat
timing in both modes at SS, TT and FF (F10), and ``make handoff`` and
``make check-handoff`` with a manifest that names release 1.3 and runs S49
and S50 (H9, a working build, so its commit reads "modified").

Release run and CI
------------------

One ``make signoff`` of a fresh clone of ``619848e`` (``build/`` a link to
an empty cache folder, the lock folder beside it, ``SIGNOFF_JOBS=10`` and
no other flag) passed 26 of 26 steps in 5,994 s: S51 and S52 SIGNOFF PASS
with ``record`` 16 of 16 and 17 of 17, F11, H10 (manifest of release 1.3 at
``619848e``, clean) and every own check and refusal test, with
``git status`` clean at its end. Its final DEFs have the digests of the
working build. CI of the same commit in a fresh clone with an empty home
folder, ``CI=true`` and a read-only copy of the lock folder passed 9 of 9
steps in 1,392 s, above the 20-minute aim.

What was not done
-----------------

- The used spares put a later ECO in the strip beyond the plan's spare
  distance: groups 15 to 20 are no longer whole.
- The ``clk`` flags are outside the scan chains (80 faults, see above).
- The reset check looks at 1-bit control outputs, not at the read data.
- Signoff's ``antenna`` item is N/A at the top, as in release 1.2.
