Setup margin of the top at SS
=============================

S19 signed the top off with +11.6 ps of setup at SS in ``func``, against
+44.1 ps for the earlier layout with the ECO (S12). We read the worst paths
of S19 by endpoint group, fixed the groups at their cause, and set the
margins that the top keeps for its estimated views (Moshi-OSP plan, Timing
budgets, Margins for estimated timing). By those margins a path between two
top registers needs no margin, a path from an input port or a partition
needs 20 ps, and only the data-in group missed.

**Worst groups of S19.** One line per group of endpoints, setup at SS in
``func`` against the partition's views:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - cause
   * - ``din_valid``
     - ``u_din_dist.pin_data``, ``pin_last``, ``pin_channel``
     - +11.6, +65.9, +73.4
     - port budget, with ``din_valid`` as the load enable of 131 flops
   * - ``u_status.fail_event``
     - ``u_status`` 32-bit event counters
     - +94.1
     - logic depth of the increment
   * - ``u_scoreboard.event_entry``
     - scoreboard SRAM ``addr_in``
     - +105.1
     - SRAM view, after the entry search and pick
   * - ``u_chan3/ret_kind``
     - ``u_scoreboard.write_data``
     - +106.1
     - partition output (512 ps in the view), then a load enable of 70
       flops
   * - ``u_scoreboard.event_entry``
     - ``u_scoreboard.handles``
     - +106.1
     - logic depth of the pick
   * - ``desc_data``
     - ``u_desc_port.data``
     - +108.5
     - port budget, with the register 140 um north of its pins
   * - ``u_gather.hold_data``
     - ``u_gather`` queue pointers
     - +110.7
     - logic depth
   * - ``din_req_ready``
     - ``u_req_pins.main_data``
     - +118.8
     - port budget, with ``din_req_ready`` as the load enable of the skid
   * - ``u_scoreboard.event_entry``
     - ``u_scoreboard.engine_entry``
     - +119.9
     - logic depth of the pick
   * - ``desc_valid``
     - ``u_desc_port.ready``
     - +120.3
     - port budget, with the register 140 um north of its pins

The data-in path spent 625 ps outside, then a tree of ten buffers and
inverters (two of them hold buffers) to the enable muxes of the 131 pin
registers, and 154 ps of hold buffers on the D pin::

    625.0 1133.7 v input external delay
     15    8.5   29.1   20.3 1313.1 v _23197_/Y (INVx3_ASAP7_75t_L)
     11    5.5   22.3   33.4 1424.5 v load_slew12566/Y (BUFx3_ASAP7_75t_L)
      1    0.7   18.3   50.3 1475.6 v _23311_/Y (AO32x1_ASAP7_75t_R)
      1    0.6   26.9   78.6 1554.2 v hold11748/Y (HB3xp67_ASAP7_75t_R)
                            1629.3   data arrival time
                              11.6   slack (MET)

The write path of the scoreboard was not a long wire: the same group from
``u_chan0``, 330 um away, had +266.8 ps, and from ``u_chan3``, next to the
scoreboard, +106.1 ps. What differed was the buffer tree that fanned the
decoded event out to the write registers' enables.

**Changes.** In ``osp_din_dist`` the beat registers at the pins load in
every cycle, and ``pin_valid`` qualifies them as before (T6). In
``osp_scoreboard`` each channel's write registers are clocked through a
clock gate that the write event opens, instead of taking it as a load
enable (T6). The layout of T6 then had the descriptor port as its worst
group (S20, +45.7 ps): its register was still placed in the strip, and
the pin wire now carried 185 ps of repair buffers and 112 ps of hold
buffers. Global placement now holds the descriptor pin register in a
region of the south channel over the ``desc_`` pins (T7), found by name
pattern and port pattern from the settings. The partition was not changed,
and its rebuild gave the same DEF and views as before.

**After.** S21 is the slack, clocks, electrical, equivalence and rtl groups
of sign-off on T7, run as ``--only`` parts, and the design and bench groups
on the same RTL. All of them passed. F2 is flat timing on S21's parasitics
with the partition's outputs of S17. The ten worst groups of S21 are all
between top registers: the event counters (+97.9 ps), the gather's offer and
queue logic (+115.8 ps) and the scoreboard's pick (+117.3 ps). The first
port paths are ``rel_data`` (+172.4 ps) and ``desc_ready`` (+177.4 ps), and
the first SRAM path is the gather's write data (+186.0 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - S19 (T5)
     - S20 (T6)
     - S21 (T7)
   * - setup at SS, ``func``
     - +11.6 ps
     - +45.7 ps
     - +97.9 ps
   * - data-in pin registers
     - +11.6 ps
     - +229.3 ps
     - +238.7 ps
   * - event counters
     - +94.1 ps
     - +141.7 ps
     - +97.9 ps
   * - scoreboard SRAM address
     - +105.1 ps
     - +226.4 ps
     - +216.2 ps
   * - partition events into the write registers
     - +106.1 ps
     - +350.4 ps
     - +296.9 ps
   * - ``desc_data`` into its register
     - +108.5 ps
     - +45.7 ps
     - +190.0 ps
   * - ``desc_ready``, output
     - +153.9 ps
     - +153.2 ps
     - +177.4 ps
   * - paths launched by an SRAM
     - +715.2 ps
     -
     - +597.3 ps
   * - hold at FF, ``func``
     - +10.9 ps
     - +11.1 ps
     - +11.0 ps
   * - hold at SS, ``func``
     - +31.8 ps
     - +30.8 ps
     - +22.9 ps
   * - setup at SS, ``shift``
     - +908.4 ps
     - +879.6 ps
     - +916.7 ps
   * - flat setup at SS, ``func`` (F1, F2)
     - +30.5 ps
     -
     - +93.3 ps
   * - top cells after synthesis
     - 17,218
     - 16,887
     - 16,887
   * - top cells placed, without fill and taps
     - 32,058
     -
     - 32,989
   * - hold buffers
     - 3,265
     -
     - 4,593
   * - design area, with partitions and SRAMs
     - 57,261 um2
     - 57,113 um2
     - 57,335 um2

The bench passed all 11 items on the new RTL and printed
``FIGURE release_latency_cycles 5`` and ``FIGURE page_cycles 4096``. The
clocks and electrical groups passed, with a port skew of 22 ps (14 ps in
S19) and a clock skew of 41 ps (26 ps).

The hold buffers grew by 1,328, mostly on the gated write registers (216
to 458), whose D pins lost the enable mux and whose gated clock comes
later, and on the status holding registers. The flow's own final report of
T7 shows -9.4 ps after its ECO, on ``scan_en`` into ``u_chan3``, which
the flow times at the ``func`` period with the test pins free and sign-off
holds by case analysis. Global route left 11 overflowing gcell edges before
repair (4 in T5), none short of tracks, and the router finished with no
violation.

F2 shows why the output ports get their own margin. Flat timing reads
``desc_ready`` at +93.3 ps against +177.4 ps with the views, and
``rel_data[7]`` at +97.5 ps against +172.4 ps, because its output budget
counts from a partition register clocked at 411 ps, where the views use a
top register at 508 ps. F1 had the same gap on ``desc_ready`` (+76.8 ps
flat, +153.9 ps with the views), hidden behind the data-in path.

**Not run.** No whole sign-off run of the top was made on T7, so DRC, LVS,
the grid and IR drop, the gate-level runs, mutants, coverage, crossings
and the record check are from S19's layout only. The partition's
sign-off was not rerun, since its layout did not change. The scan shift,
reset check and Vt report were not rerun on the new netlists.
