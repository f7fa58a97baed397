Release 2.0: the 900 MHz grade as a new base of both levels
============================================================

Release 2.0 closes both levels at ``clk`` = 1.111 ns (900 MHz, the
3,600 MT/s NAND bus) on the same library set, outline, pins, pin order and
layers as release 1.3. The RTL takes release 1.3's load pending flag and
revision from the ECO patch, unchanged, and the bench is release 1.3's,
locked for this work. Nothing else in the RTL changed: no path at
1.111 ns needed it.

RTL and bench
-------------

The RTL part of release 1.3's patch was applied to ``rtl/top`` as it was
(``moshi_osp``, ``osp_apb``, ``osp_config``, ``osp_status``), so the
function, the handshake turns and every cycle figure that the bench checks
are those of release 1.3. Both design files run all twelve bench runs at
1.111 ns, ``load_pending`` included, and the partition keeps its edge
bench beside them. In the new base the four ``clk`` flags
(``u_status.snapshot_load_pending``) are ordinary scan flops: the top's
chains hold them and the four ``pclk`` flags (``u_apb.load_pending``), and
scan shift passes all 21 chains.

The load pending check's four fault copies apply to the main sources
without change. The unchanged RTL passes ``load_pending`` (``CHECK
load_pending reads 219 zero-reads 54 ones 129 deadlines 36 ... violations
0``) and each copy fails it:

.. list-table::
   :header-rows: 1

   * - copy
     - first line of the failure
   * - lost
     - ``load pending: CH0_STATUS 10210000 reads load pending 0 while ch0 has
       had a wordline between its first program-setup and its confirm``
   * - slow
     - ``load pending: CH3_STATUS 18200000 still reads load pending 1 153.8 ns
       after the latest landing (4024.9 ns), limit 142.2 ns``
   * - stale
     - ``load pending: CH0_STATUS 18208000 reads load pending 1 after a 0 at
       cycle 13659, with no write or reset since``
   * - value
     - ``load pending: CH3_STATUS 10200000 reads load pending 0 while ch3 has
       had a wordline``

Trial at 1.111 ns (P3, P4)
--------------------------

Both levels were synthesized and placed at 1.111 ns at SS with scan flops,
clock gates, 5% OCV and the uncertainty in, with ideal clocks and wires
estimated from placement. ``make classes-LEVEL`` lists the worst setup path
of each class with the margin of the plan (Margins for estimated timing)
and, for each top pin register, the worst input and output slack and their
sum. The two tables, in ps:

.. list-table:: P3, ``osp_chan`` placed
   :header-rows: 1

   * - class
     - slack
     - margin
     - worst path
   * - pairing loop
     - +116.0
     - 0
     - ``u_pair.match_data[31]`` to ``u_pair.reject_count[1]``
   * - SRAM read
     - +607.1
     - 85
     - staging bank 0 to its read-ahead buffer
   * - SRAM write
     - +103.3
     - 20
     - ``u_records.free_map[0]`` to the record SRAM's address
   * - input ports
     - +229.3
     - 0
     - ``ch_dat_ready``
   * - output ports
     - +251.2
     - 0
     - ``ret_data[0]``
   * - other registers
     - +52.4
     - 0
     - ``u_sched.pointer[1]`` to itself

.. list-table:: P4, ``moshi_osp`` placed
   :header-rows: 1

   * - class
     - slack
     - margin
     - worst path
   * - crossings
     - +801.3
     - 0
     - ``u_apb.cfg_request_mask`` to ``u_config.reload_q``
   * - SRAM read
     - +474.2
     - 85
     - scoreboard SRAM to ``u_release_pins``
   * - SRAM write
     - +97.6
     - 20
     - ``u_scoreboard.event_entry`` to the scoreboard SRAM's address
   * - partition edge
     - +226.8
     - 40
     - ``ch2_dat_ready`` into ``u_chan2``
   * - input ports
     - +141.7
     - 20
     - ``din_req_ready`` to ``u_req_pins``
   * - output ports
     - +115.1
     - 85
     - ``u_req_pins`` to ``din_req[6]``
   * - retention
     - +116.8
     - 0
     - ``u_scoreboard.event_entry`` to ``engine_page``
   * - other registers
     - +110.9
     - 0
     - ``u_status`` reject counter

Pin registers (input, output, sum, against 105 ps of margins in all):
``u_desc_port`` +216.9, +207.3, 424.3; ``u_din_dist`` +231.4, +217.0, 448.4;
``u_req_pins`` +141.7, +115.1, 256.8; ``u_release_pins`` +162.4, +128.3,
290.7. Every class met its margin with room and every pin register's sum
met both margins, so no RTL change was made for timing. The figures that
the review projected from release 1.3 less 138.9 ps (``u_gather`` -86.2 ps,
``din_req_ready`` -79.7 ps, ``u_req_pins`` 142 ps short) did not appear:
synthesis, placement and repair work to the shorter clock.

Scan pins in func
-----------------

The first routed top of the flow read -151.1 ps on ``test_mode`` into the
``pclk`` load pending flags: the flow leaves the test pins free, so it timed
the ``test_mode`` bypass of the reset synchronizer at the functional clock
(``input external delay 500.0``, ``max_delay 1111.0``, slack ``-151.1``).
Both SDCs now take the scan pins out of ``func`` timing (false paths from
``scan_in`` and to ``scan_out``, since ``scan_en`` is held at 0), and the
flow's own mode drops only the setup of paths from ``scan_en``,
``test_mode`` and ``scan_in`` and to ``scan_out``. The rebuilt top read
+42.3 ps in the flow. The exception moved 8 endpoints out of timing in the
partition and 42 in the top (excepted endpoints 0 to 8 and 2,064 to 2,106).

The top's first whole run (S56) then failed only ``crossings``: with no
timing, the 16 scan inputs into the partitions count as asynchronous, and
the four ``clk`` load pending flags into ``pclk`` had lost the entry that
the ECO's configuration gave them under their spare names::

    FAIL  crossings    10 of 11 items passed, 69 s
      fail unlisted/func: 20 crossings with no [[crossing]] entry: scan_in[15] (asynchronous)
        to u_chan3.scan_in[3] (clk), u_status.snapshot_load_pending[3] (clk) to u_apb.load_pending[3] (pclk).

The flags got the ECO's qualified entry under their RTL names, and the scan
inputs a static entry in ``func`` with its reason; S57 passed 13 of 13.

Routed levels and sign-off
--------------------------

The partition passed its whole run S55 and the top S57, both with
``--record``, which wrote ``runs/signoff.csv``'s ``osp_chan_900`` and
``moshi_osp_900`` rows. S53 and S54 are the timing groups alone on the same
layouts, with the same figures. Flat timing F12 on their parasitics passes
in every mode and corner (excerpt in ``runs/signoff/release_2_0_s55_s57.txt``):

::

    flat timing func ss: setup 36.1 ps (total 0.0, 0 failing), hold 27.6 ps (total 0.0, 0 failing), 69 unconstrained, pass
    flat timing func ff: setup 223.5 ps (total 0.0, 0 failing), hold 10.9 ps (total 0.0, 0 failing), 69 unconstrained, pass
    flat timing shift ss: setup 817.8 ps (total 0.0, 0 failing), hold 27.6 ps (total 0.0, 0 failing), 0 unconstrained, pass

The 21 more unconstrained endpoints than in F8 (69 against 48) are the
scan outputs, which ``func`` no longer times.

The worst paths: in the partition ``u_entries.state[26]`` to
``u_entries.state[80]`` (an entry's state, other registers) at +81.9 ps;
in the top the ``desc_data[5]`` input into ``u_desc_port`` at +56.5 ps
(margin 20 ps); flat, ``u_req_pins.main_data[6]`` to ``din_req[6]`` at
+36.1 ps.

Read against the plan's margins with the sign-off parasitics
(``flow/timing_classes.tcl`` on the final databases, which reads the worst
path up to 11 ps lower than sign-off), every class of the partition holds
its margin. At the top the output ports do not: ``din_req[6]`` reads
+67.9 ps with the views, against 85 ps. The margin stands in for flat
timing, which read the outputs up to 84 ps worse than the views in F1 and
F2. F12 reads the same path 31.8 ps worse, at +36.1 ps, so the flat timing
that the margin protects passes. Each pin register's input and output sum
still meets both margins (``u_desc_port`` 120.3, ``u_din_dist`` 218.1,
``u_req_pins`` 143.5, ``u_release_pins`` 191.5 ps against 105).

One attempt was made to restore the output margin (X1): the request and
release pin registers held in the south channel over their pins, as the
descriptor register is. It lifted ``din_req[6]`` to the top of the class but
moved the worst output only to ``desc_ready`` at +72.1 ps, while the
input class fell from +45.3 to +26.1 ps (``din_data[13]``, whose registers
X1 did not hold) and the scoreboard's read into the release registers, now
at the south edge, from +447.3 to +356.9 ps. Sign-off setup (its timing
groups alone) fell from +56.5 to +36.2 ps, so X1 was not taken.

Spare flops and decap
---------------------

The spare plan is release 1.2's: 31 groups and 465 cells (62 flops) in the
partition, every logic cell within 12.9 um of a whole group (plan 15 um);
23 groups and 327 cells (28 flops, 23 on ``clk`` and 5 on ``pclk``) in the
top, every logic cell within 44.9 um (plan 47 um). A copy of the project
without spare flops (N1, N2: the same builds with the flops taken out of
the groups) gave:

.. list-table::
   :header-rows: 1

   * - level
     - setup, with spare flops
     - without (N1, N2)
     - hold FF, with
     - without
   * - ``osp_chan``
     - +81.9 ps (S55)
     - +65.8 ps
     - +10.8 ps
     - +8.9 ps
   * - ``moshi_osp``
     - +56.5 ps (S57)
     - +67.0 ps
     - +11.6 ps
     - +9.7 ps

The top's spare flops cost it about 10.5 ps of setup, against about 50 ps
at 800 MHz in release 1.2. In the partition the build with spare flops came
out 16 ps better, which is placement's own spread and not a gain from the
flops.

The final stage placed 21,826 decap cells (71.7 pF at TT, 90% of the 80 pF
that the flow places against) in the partition and 17,732 (59.0 pF, 100% of
59 pF) in the top. The plan's need at 900 MHz is 76 and 56 pF.

Leakage and LVT
---------------

``make leakage-LEVEL`` sums the leakage of each level's own cells from its
final database; release 1.3's figures come from a build of ``619848e`` on
this machine, whose DEFs have the release's digests (the ECO top adds no
cell, so its cells leak as the 1.2 top's). LVT share counts logic cells in
the final netlists (Vt report).

.. list-table::
   :header-rows: 1

   * - level
     - leakage TT, 1.3 / 2.0
     - leakage SS, 1.3 / 2.0
     - LVT share, 1.3 / 2.0
   * - ``osp_chan``
     - 5.43 / 5.76 uW
     - 66.9 / 69.7 uW
     - 1,018 of 26,971 (3.8%) / 1,476 of 27,219 (5.4%)
   * - ``moshi_osp``
     - 9.20 / 8.70 uW
     - 105.7 / 102.2 uW
     - 4,781 of 30,272 (15.8%) / 4,460 of 31,404 (14.2%)

These leave out decap, fill and tap cells, which have no Liberty view, and
the SRAMs. All are estimates from the kit's views.

Before and after
----------------

Release 1.3 is S51 and S52 at 800 MHz; their slacks by mode and corner were
repeated on this machine from ``619848e`` (S58, S59, timing groups alone,
equal to S51 and S52 at the worst figures). Release 2.0 is S55, S57 and F12.

.. list-table::
   :header-rows: 1

   * - figure
     - ``osp_chan`` 1.3
     - ``osp_chan`` 2.0
     - ``moshi_osp`` 1.3
     - ``moshi_osp`` 2.0
   * - ``clk`` period
     - 1.250 ns
     - 1.111 ns
     - 1.250 ns
     - 1.111 ns
   * - setup ``func`` SS / TT / FF
     - +121.3 / +366.2 / +448.5
     - +81.9 / +283.7 / +327.2
     - +52.7 / +231.6 / +323.0
     - +56.5 / +162.7 / +219.2
   * - hold ``func`` SS / TT / FF
     - +34.5 / +20.4 / +11.0
     - +38.0 / +20.8 / +10.8
     - +31.9 / +22.1 / +12.0
     - +27.7 / +18.4 / +11.6
   * - setup ``shift`` SS
     - +8,871.3
     - +8,970.9
     - +883.3
     - +817.8
   * - worst setup path, class
     - ``u_entries.state`` to ``in_use``, registers
     - ``u_entries.state`` to ``state``, registers
     - ``u_gather.state`` to a queue count, registers
     - ``desc_data[5]`` input
   * - flat ``func`` setup SS, hold FF
     - F11: +52.8, +9.3
     - F12: +36.1, +10.9
     -
     -
   * - clock latency, skew at SS
     - 258, 13.1 ps
     - 262, 20.8 ps
     - 471, 35.4 ps
     - 485, 60.1 ps
   * - power with the workload (TT)
     - 22.28 mW
     - 24.86 mW
     - 101.02 mW
     - 112.78 mW
   * - leakage of own cells TT / SS
     - 5.43 / 66.9 uW
     - 5.76 / 69.7 uW
     - 9.20 / 105.7 uW
     - 8.70 / 102.2 uW
   * - LVT share of logic cells
     - 3.8%
     - 5.4%
     - 15.8%
     - 14.2%
   * - synthesized cells, cell area
     - 23,529, 4,250.4 um2
     - 23,523, 4,225.8 um2
     - 16,124, 3,810.2 um2
     - 16,055, 3,953.7 um2
   * - wire length
     - 204,380 um
     - 204,916 um
     - 321,572 um
     - 321,382 um
   * - static IR drop
     - 0.16%
     - 0.18%
     - 0.71%
     - 0.79%
   * - decap at TT
     - 71.2 pF
     - 71.7 pF
     - 59.0 pF
     - 59.0 pF
   * - spare cells (flops)
     - 465 (62)
     - 465 (62)
     - 325 (26), 58 used by the ECO
     - 327 (28)
   * - DRC, LVS
     - 0 judged, clean
     - 0 judged, clean
     - 0 judged, clean
     - 0 judged, clean
   * - coverage, lines and branches
     - 99.4%, 97.9%
     - 99.4%, 97.9%
     - 99.7%, 98.8%
     - 99.7%, 98.8%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Power rises with the clock: the SRAMs are set at 1.69 and 1.13 mW against
1.5 and 1.0 mW, and the logic switches 12.5% more often. The outline,
pins, pin order, layers and LEF footprint are unchanged (``goals`` die area
82,727 and 12,999 um2; the LEF pin check of H11 passes 14 of 14).

Release run
-----------

Release 2.0 is ``379d05a``. Its ``make signoff`` in a fresh clone, with
``build/`` a link to an empty cache folder and ``SIGNOFF_JOBS=10`` alone,
passed 24 of 24 steps in 3,541 s (build 166 s, partition 1,209 s, top
1,452 s, the load pending check's fault copies 455 s). The DEFs equal the
working build's (``13eac271...`` and ``ee6e32df...``), S60 and S61 ended
SIGNOFF PASS with record 16 of 16 and 17 of 17 against the file that S55
and S57 wrote, F13 equals F12, the manifest of H12 names release 2.0 at
``379d05a`` (clean), and ``git status`` was clean at the end. Excerpt:
``runs/signoff/release_2_0_s60_s61.txt``.

CI of ``379d05a`` in a fresh clone, with an empty home folder, ``CI=true``
and a read-only copy of the lock folder, passed 9 of 9 steps in 854 s
(function steps 775 s for the top and 851 s for the partition, side by
side), inside its 20-minute aim. Its first minutes overlapped the end of
the release run.

Not done or not met
-------------------

- The top's output ports read +67.9 ps with the views against the plan's
  85 ps margin; flat timing passes at +36.1 ps. One attempt (X1) made it
  worse overall.
- Survivors: partition 14, 16 (all) and 104 (control); top 6 (all) and 102
  (control), as in release 1.3.
- The bench takes 42 to 47 s in sign-off, above its advice of 40 s.
- Leakage, power, IR drop and SRAM paths are estimates; DRC runs on sampled
  windows; ASAP7 has no LVS deck.
