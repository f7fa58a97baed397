Hand-off views and their checks
===============================

``make handoff`` lays out ``build/handoff/`` for chip integration from the
final databases of the frozen layout: both levels' GDS, final and
synthesized netlists, LEF abstracts, timing models at SS, TT and FF, SPEF,
the top's boundary SDC for each mode and corner, the Vt report, the pin
order and the library set's lists, with a manifest that gives each file's
size, sha256 and origin. The top's views are new. Its abstract and models
are written from ``final.odb``, one corner a session, from the SDC without
its ``set_driving_cell`` lines, as the partition's are. Run H1 was made in
a work tree at ``c2f69de`` with these changes not yet committed, on a copy
of the build that S17 and S19 judged. The manifest shows the GDS, the
synthesized netlists and the partition's views with the same sha256 as the
files those runs judged.

**Timing model against sign-off.** ``make check-handoff`` times the top's
model alone in a wrapper of its own ports under the delivered boundary SDC,
and compares the worst setup and hold slack of each port group with the
facts of S19 (``timing/func/SS`` and ``FF``). A difference over 10 ps fails
the check. Three causes had to be found before the model agreed.

The port budgets count from the mean clock arrival at the registers, and
the model hides its registers. With the block's constraints read as they
stand, every input came out about 500 ps optimistic and every output as
much pessimistic (``desc_ready`` -349.1 ps against +153.9 ps at SS). The
boundary SDC therefore moves each port delay by the clock arrival at the
register that the budgets count from, measured with the port drivers in
place: late for ``-max`` and early for ``-min``, as the timer takes a
reference pin. At SS that is 508.8 and 439.6 ps on ``clk`` and 209.7 and
177.1 ps on ``pclk`` (``sdc/moshi_osp_reference_arrival.txt``).

With our own extraction the late arrival came out 10.9 ps early against
S19, and the APB inputs 22.1 ps short. The sign-off run's parasitics give the same
arrival to 0.1 ps, so the top's views are written with them, and
``make handoff`` refuses a DEF that is not the one S19 judged. The
partition's models stay the views that S19 used.

The model's delay arcs carry no OCV derate. With the instance's derate set
to 1, the model of our own extraction read the outputs up to 43.1 ps better
than sign-off. With the SDC's 5% they agree, so the boundary SDC keeps its
derates and the manifest says so.

The two timers also differ on a reference pin. For an output's setup check
the layout tool takes the reference register's early arrival with clock
reconvergence credit, and OpenSTA takes its late arrival without. On the
block's own netlist and S19's SPEF, ``desc_ready`` reads +106.5 ps in the
layout tool and +152.0 ps in OpenSTA. The boundary SDC gives plain delays
on the clock, for which both timers print the same table. The layout tool
therefore reads the top's output paths up to about 45 ps worse than
sign-off does, which is safe, and we left the flow as it is.

.. list-table:: Worst setup slack at SS, ps
   :header-rows: 1

   * - group
     - S19
     - constraints as they stand
     - moved, own extraction
     - delivered
   * - ``desc`` inputs
     - +108.5
     - +607.0
     - +109.1
     - +107.4
   * - ``desc_ready``
     - +153.9
     - -349.1
     - +148.8
     - +153.7
   * - ``din`` outputs
     - +164.9
     - -333.5
     - +164.4
     - +164.5
   * - ``rel`` outputs
     - +197.8
     - -308.2
     - +189.7
     - +197.4
   * - APB inputs
     - +4,997.1
     - +5,181.4
     - +4,975.0
     - +4,996.9
   * - largest difference, any group
     -
     - about 500
     - 22.1
     - 5.3

The delivered model, from ``build/handoff_check/model_timing.txt``, with the
four channels alike within a few ps and shown here by channel 0::

   corner group        dir    ports setup model  sign-off   diff  hold model  sign-off   diff
   ss     desc         inp       65       107.4     108.5   -1.1       116.2     115.4   +0.8
   ss     desc         out        1       153.7     153.9   -0.2       322.1     322.3   -0.2
   ss     ch0 cmd/dat  out       83       403.7     404.5   -0.8       215.5     215.5   -0.0
   ss     ch0 cmd/dat  inp        2       202.2     202.0   +0.2       104.5     104.9   -0.4
   ss     ch0 sts      inp       17       460.4     460.2   +0.2        87.4      87.7   -0.3
   ss     din          inp      133        11.3      11.6   -0.3        90.0      95.3   -5.3
   ss     din          out       34       164.5     164.9   -0.4       236.0     236.2   -0.2
   ss     rel          inp        1       191.5     193.9   -2.4        65.0      64.5   +0.5
   ss     rel          out       33       197.4     197.8   -0.4       239.0     239.4   -0.4
   ss     apb          inp       47      4996.9    4997.1   -0.2        33.1      31.8   +1.3
   ss     apb          out       34      5593.1    5593.7   -0.6       102.6     102.5   +0.1
   ff     desc         inp       65       302.7     303.1   -0.4        48.6      47.8   +0.8
   ff     desc         out        1       333.9     334.2   -0.3       162.5     162.8   -0.3
   ff     ch0 cmd/dat  out       83       585.0     585.4   -0.4       104.7     104.8   -0.1
   ff     ch0 cmd/dat  inp        2       499.0     498.9   +0.1        34.9      35.1   -0.2
   ff     ch0 sts      inp       17       625.3     625.2   +0.1        27.9      28.1   -0.2
   ff     din          inp      133       290.8     291.0   -0.2        29.9      29.9   +0.0
   ff     din          out       34       378.9     379.3   -0.4       113.5     113.7   -0.2
   ff     rel          inp        1       371.7     372.2   -0.5        36.3      35.8   +0.5
   ff     rel          out       33       401.6     401.8   -0.2       117.3     117.4   -0.1
   ff     apb          inp       47      5482.5    5483.3   -0.8        12.2      10.9   +1.3
   ff     apb          out       34      5788.5    5788.9   -0.4        48.2      48.1   +0.1
   handoff timing: 2 corners, limit 10 ps, pass

The largest difference is the hold of ``din_valid`` at SS, 5.3 ps
pessimistic. The layout tool, which writes the model, times that path on
the block itself at +90.2 ps, and OpenSTA at +97.8 ps, so it comes from the
timer and not from the model.

**LEF abstracts.** ``scripts/lef_pin_check.tcl`` holds each level's
abstract to its netlist, its DEF and ``scripts/pin_order.tcl``, and passes
14 of 14 checks at both levels. The top has all 804 ports on M5, south and
north pins each on their edge and in order west to east with every bus LSB
west, 23 VDD and 23 VSS shapes on M9 as in the DEF, and obstructions over
the die on M1 to M9. The abstract writer left nothing out, so the views
script needed no repair. With ``desc_data[0]`` and ``desc_data[1]`` swapped the check
fails on that alone (``make test-handoff-pins``)::

   lef pin check: FAIL  south pins west to east in the pin order, LSB west, out of order: desc_data[0]>desc_data[1]
   lef pin check: 14 checks, 1 failed on build/handoff_check/tests/moshi_osp_swapped.lef

The timing comparison refuses a port table with ``din_valid`` 20 ps late
(``make test-handoff-timing``).

**Rebuild.** In the new work tree ``make all`` redid no layout stage, but
it streamed both GDS files and drew both pictures again, because those
rules went by date and every script of a fresh checkout is newer than a
copied build. The pictures came out the same byte for byte and the GDS
files differed only in their timestamps, yet no longer had the sha256 that
S19 recorded. Both rules now use the content stamps of the layout stages,
and the judged GDS files were put back. ``make all`` then redid nothing.
From an empty ``build/handoff/``, ``make handoff`` took 1 min 24 s, most of
it the Vt report of the top's GDS, ``make check-handoff`` 16 s and both
refusal tests 16 s.

**Not run.** The model was compared in ``func`` at SS and FF only, not at
TT and not in ``shift``, whose SDC is delivered unchecked. The partition's
models were not compared with S17. The model leaves out the crossing
exceptions between ``clk`` and ``pclk``, since they name ``-to``, and no
port group showed it. The GDS was not run through DRC or LVS again, being
the file that S19 judged. The abstract has no obstructions on cut layers.
The boundary SDC names the wrapper ``moshi_osp_boundary``, which is
delivered beside it, so a design that holds the block under another name
must change that.
