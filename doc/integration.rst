Moshi-OSP integration notes
===========================

Moshi-OSP (``moshi_osp``) is the one-shot program sequencer of the
four-channel SSD controller, delivered to the SoC top as one hard block. It
contains four copies of the channel partition ``osp_chan`` (``u_chan0`` to
``u_chan3``), which stand in a row along the south edge, each directly above
its channel pins. A strip along the north edge holds the top's own logic and
two SRAMs: the descriptor gather at the west end, the data-in distribution
and the APB slave in the middle, and the retention scoreboard at the east
end. The block is built on ASAP7 with RVT and LVT cells only, for 900 MHz at
SS (0.63 V, 100 C) in release 2.0. What the ports do is specified in
Moshi-OSP interface, which we call the interface specification below.

Outline and layers
------------------

===========  ======  =====================  ===========  ===============
cell         copies  outline                signals      power
===========  ======  =====================  ===========  ===============
moshi_osp    1       402.624 x 205.470 um   M1 to M7     M8 and M9
osp_chan     4       87.696 x 148.230 um    M1 to M6     straps on M6
===========  ======  =====================  ===========  ===============

The partitions are placed in R0. The channels beside and between them are
10.368 um wide, the south channel under them is 10.8 um and holds the port
buffers and pin registers, and the north strip is 46.44 um tall. Over a
partition the top has only vertical M7, and its power grid takes M8 and M9
everywhere, so the SoC should route no signal across the block. The LEF
abstract gives the pins and obstructions.

The block is meant to be placed in R0 with its south edge towards the flash
subsystem hub. The kit allows no 90-degree turn, so the only other choices
are MY, which reverses the order of the pin groups, and R180 or MX, which
turn them away from the hub.

Pins
----

Every signal pin is on M5, 0.024 x 0.4 um, on an M5 track. Within a group
the signals come in the order listed, and each bus has its LSB at the west
end. The channel pins lie straight below the matching pins of their
partition, so each wire drops through the south channel without a turn. The
x spans below are those of the signed-off layout, and the LEF is the
reference for exact positions.

.. table:: South edge, west to east

   =========  ================================================  ====  ===============
   group      signals                                           pins  x (um)
   =========  ================================================  ====  ===============
   ``desc_``  valid, ready, data[63:0]                          66    2.5 to 21.2
   ``ch0_``   cmd_valid, cmd_ready, cmd[47:0], dat_valid,       102   22.7 to 85.7
              dat_ready, dat[31:0], dat_last, sts_valid,
              sts[15:0]
   ``ch1_``   as ``ch0_``                                       102   120.7 to 183.8
   ``din_``   din_valid, din_ready, din_data[127:0],            167   185.3 to 217.2
              din_chan[1:0], din_last, din_req_valid,
              din_req_ready, din_req[31:0]
   ``ch2_``   as ``ch0_``                                       102   218.8 to 281.8
   ``ch3_``   as ``ch0_``                                       102   316.9 to 379.9
   ``rel_``   valid, ready, data[31:0]                          34    381.2 to 400.2
   =========  ================================================  ====  ===============

.. table:: North edge, west to east

   ==========  =============================================  ====  ===============
   group       signals                                        pins  x (um)
   ==========  =============================================  ====  ===============
   scan in     scan_in[20:0]                                  21    20.1 to 76.7
   test        scan_en, test_mode                             2     79.5, 82.4
   clock       rst_n, clk                                     2     85.2, 88.0
   APB         pclk, presetn, apb_psel, apb_penable,          81    90.9 to 323.1
               apb_pwrite, apb_paddr[11:0],
               apb_pwdata[31:0], apb_prdata[31:0],
               apb_pready, apb_pslverr
   scan out    scan_out[20:0]                                 21    325.9 to 382.6
   ==========  =============================================  ====  ===============

That makes 675 pins on the south edge and 129 on the north edge. The pin
table in the hand-off is the output of the pin-order script that the
floorplan uses, so it matches the layout.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Each is a set of 23
vertical M9 straps, 1.6 um wide on a 17.28 um pitch, running the height of
the core (203.3 um), with each ``VSS`` strap 3.2 um west of a ``VDD``
strap. Below them M8 carries the supply across the block, M7 straps join
the partitions' M6 pins, and M5 and M6 straps feed the top's rows. The SoC grid must connect to every M9 strap of both rails,
because the block's drop was analysed with all 23 fed as ideal sources.

The requirements allow a static drop of 3% per rail, and the drops of
stacked grids add. We therefore share the 3% out inside the block: 2.0% for
the top grid from the M9 pins down to the partition pins and the top's
cells, and 1.0% for the partition grid below its M6 pins. The block's 3%
begins at its M9 pins. The drop of the SoC grid down to those pins is not
part of it and stays the SoC's share. The drops measured for release 1.3
are listed with their runs under Figures, and both levels were well inside
their parts. Release 2.0's are given under Release 2.0, and both levels
are again well inside their parts.

The SRAMs are taken at 1.69 mW for each 256x64 and 1.13 mW for each
128x64, the specification's 1.5 and 1.0 mW at 800 MHz scaled to 900 MHz.

Clocks
------

=========  ==============  =============  ==========================================
clock      functional      scan shift     domain
=========  ==============  =============  ==========================================
``clk``    900 MHz         100 MHz        everything except the APB slave
``pclk``   100 MHz         100 MHz        APB slave and configuration registers
=========  ==============  =============  ==========================================

The two clocks are asynchronous, and the SoC need not relate them. Every
crossing goes through a two-stage synchronizer or a synchronized request
and acknowledge, and is bounded by a ``set_max_delay`` of one ``clk``
period (1.111 ns) with no hold check. Both clocks carry 38 ps of setup and
8 ps of hold uncertainty, and cell and net delays carry 5% OCV. The ``clk``
period comes from the NAND bus (3,600 MT/s at four bytes a cycle), and a
slower ``clk`` loses channel bandwidth. The four channels keep that rate at
once only with a buffer manager that answers data requests in request
order or round-robin over the channels (interface specification, Data
requests and beats). The constraints take 1.111 ns, the period of 900 MHz
cut to the picosecond.

The Liberty model of the block is written from the routed block with its
clock trees propagated, one corner per session, in the same way as the
partition's model that the top was timed with. The insertion delay of
``clk`` and ``pclk`` to the registers is therefore inside the model, as
its minimum and maximum clock tree path. The SoC must take the clock
latency from the model of the corner that it times, and balance its
clock at the flops that talk to the block against it. The mean arrival
that sign-off measured is given under Release 2.0, only as a guide.

The port budgets count from the clock arrival at the block's registers,
which the model hides. The boundary SDC of the hand-off therefore moves each
port delay by that arrival, late for ``-max`` and early for ``-min``, and
keeps the 5% OCV derate, because the model's arcs carry none. Timed so, the
model gives each port group's worst setup and hold slack within 10 ps of
the block's own sign-off run (``runs/r08_handoff_views.rst``).

Resets
------

===========  ========  ==============================================================
reset        domain    what it does alone
===========  ========  ==============================================================
``rst_n``    ``clk``   drops all work in flight (queued descriptors, slots, staged
                       data, retention entries) with no release, and clears the
                       counters and status fields. The buffer manager and the
                       four FICs must be reset with it.
``presetn``  ``pclk``  resets the APB registers. Traffic goes on, and every
                       channel loads the reset value 0x3 at its next wordline
                       boundary, as ``CHn_CFG`` then reads.
===========  ========  ==============================================================

Both resets are active low, asynchronous at the pins, and pass through a
two-flop synchronizer of their own domain. Every register has a synchronous
reset because the ASAP7 scan flops have no asynchronous pin, so the clock
must run while a reset is held, and each pin must stay low for at least two
cycles of its clock. At power-up the testbench holds both resets from the
start with both clocks running and releases ``rst_n`` first, and the
interface specification sets no order. After either reset, and once the
loads in flight have completed, each channel runs with the value that its
``CHn_CFG`` reads, so a write made during or just before a reset is not
lost. From then on ``pclk`` may be stopped without holding up traffic, and
the status registers keep their last snapshot while it is. The cycles in
which each domain is in reset, what its ports show meanwhile and the first
access after it are given in the interface specification, section Resets.

In scan shift (``test_mode`` at 1) both synchronizers are bypassed, and the
tester drives each reset in step with its clock.

Port budgets
------------

The budgets are external delays, counted from the mean clock arrival at the
block's registers. A ``clk`` cycle leaves 1,073 ps after setup uncertainty,
and the block takes what the outside does not.

===================================  ===========  =========  ===============
ports                                direction    outside    block
===================================  ===========  =========  ===============
``desc_``                            in and out   680 ps     393 ps
``din_`` (data and requests)         in and out   625 ps     448 ps
``rel_``                             in and out   625 ps     448 ps
``chN_`` command and data            out          440 ps     633 ps
``chN_`` ready and status            in           440 ps     633 ps
``apb_`` on ``pclk``                 in and out   4.0 ns     5,962 ps
test pins, both resets (shift)       in and out   500 ps     9,462 ps
===================================  ===========  =========  ===============

The scan pins are timed in scan shift only. In functional use ``scan_in``
is ignored and ``scan_out`` carries no function, so the block's functional
constraints leave both untimed.

For an input, the SoC's part covers its flop's clock to output and its
wire, so ``desc_data`` must arrive at the pin at most 680 ps after the
clock edge at the block's registers. For an output, it covers the wire from the
pin and the setup of the capturing flop. Any skew between the SoC's flops
and the block's registers comes out of the SoC's part, which is why the
latency in the model matters.

Hold is checked with no external delay, so the block holds its inputs and
outputs correctly against a zero-delay path, and the SoC fixes hold on its
side of each output. The budgets assume a ``BUFx4_ASAP7_75t_R`` driving
every input and 4 fF on every output, and a larger load needs a buffer near
the pin. Every port is registered next to its pin, and no path runs from
an input to an output without a register.

Scan
----

The block is full scan with clock gating, in 21 chains. ``scan_in[4N+3:4N]``
and ``scan_out[4N+3:4N]`` are the four chains of partition N, bits 19 to 16
are the top's four ``clk`` chains, and bit 20 is its ``pclk`` chain. No
chain mixes clocks or ends on the first stage of a synchronizer. The ASAP7
scan flop has only an inverted output, so some chains invert, and the flow
lists each chain's length and polarity in its scan report. The lengths are
given under Release 2.0.

Both ``scan_en`` and ``test_mode`` must be 0 in functional use, and then
``scan_in`` is ignored and ``scan_out`` carries no function. For shift
both are 1 and both clocks run at 100 MHz. ``scan_en`` opens every clock
gate through its test enable, and ``test_mode`` takes the reset
synchronizers out of the reset path. The project's scan shift check
simulates the shift of every chain in the final netlist, with every other
input unknown.
Capture with ``test_mode`` at 1 is not timed as a separate mode, and no
test patterns are delivered.

SRAM macros
-----------

The block holds 22 SRAMs of the kit's two types, and the SoC must supply
their layout.

=====================  =========================================  =====  ============
cell                   instances                                  count  size (um)
=====================  =========================================  =====  ============
``fakeram_256x64``     ``u_gather.u_sram.u_macro`` at the top,    17     16.72 x 42.0
                       ``u_data.u_stage.g_bank[0..3].u_sram``
                       ``.u_macro`` in each partition
``fakeram7_128x64``    ``u_scoreboard.u_sram.u_macro`` at the     5      16.72 x 21.6
                       top, ``u_records.u_sram.u_macro`` in each
                       partition
=====================  =========================================  =====  ============

That is one of each type at the top and four 256x64 plus one 128x64 in
each partition, 4 x (4 + 1) + 2 = 22. The kit has no layout for them, so
the GDS contains each as an empty cell under its name, at its place and
orientation, and the SoC's macro layouts must be merged in before DRC
and LVS. A replacement must match the kit's LEF in size and pins, and meet
the timing and power that we assumed (see Estimates and Power).

Firmware bound
--------------

The block keeps descriptors in finite storage, so the FTL firmware must keep
the bound given in the interface specification, section The FTL's bound.
For each channel:

#. At most ``SLOTS`` wordlines (40 in this build) are partly sent.
#. Every bit-page of a wordline is sent before any bit-page of the next
   wordline of the same block.
#. At most 31 blocks are open, from the first descriptor of a block until
   the release of its last wordline.
#. Every open block is continued and closed with a wordline that carries
   the ``last`` flag.
#. A block starts at wordline 0, and its wordlines follow in ascending
   order with no gap.

Traffic that breaks the bound can stall ``desc_`` without losing an
accepted descriptor, and the stall shows in ``CHn_STATUS`` bit 14. A stall
from partly sent wordlines ends when they are completed, but one from
breaking rule 2 or 3 can last until ``rst_n``. A duplicate handle, a
bit-page sent again after its wordline has started to program, and a first
bit-page with the wrong cell mode are FTL faults, and the same section
gives their outcome.

Estimates
---------

Some figures rest on models that are not exact, and we mark them as
estimates:

- The kit's SRAMs have a typical view only. Timing adds 10% to their clock
  to output, setup and hold at every corner (240, 55 and 55 ps from 218,
  50 and 50 ps), and every path that starts or ends at an SRAM is an
  estimate.
- The kit has one set of RC rules. The slow and fast corners share their
  parasitics, and the SPEF is the same at every corner.
- The activity comes from the workload run on the final netlist without
  cell delays, which leaves glitch power out. The SRAM power is only the
  figure assumed above. Power and IR drop are therefore estimates too.
- The top is timed with the partitions as their Liberty models. A flat run
  of both levels' netlists with sign-off parasitics passed in both modes at
  SS, TT and FF in every release up to 1.3 (F3 to F11), and in release 2.0
  (F12).

Release 1.2
-----------

Release 1.2 is a new base of both levels, rebuilt from the RTL by the flow
in the same outlines, with the same pins, pin order, supply pins, partitions,
macros and port budgets as releases 1.0 and 1.1. The LEF footprints of both
levels are unchanged.

Behaviour changes in two ways. Release 1.1's reload after either reset
(review row DR-21) is now part of the RTL. After ``rst_n`` alone, or both
resets, a channel takes no descriptor and starts no wordline until its
first configuration load has landed, at most 24 ``pclk`` cycles plus 16
``clk`` cycles after the reset ends (DR-23). Descriptors sent in that window
stay queued in order. So the ``pclk`` domain must be running and out of
reset before any channel takes a descriptor after ``rst_n`` (DR-30).
Firmware that waits for ``desc_ready`` needs no change.

Each level now carries spare cells for metal-only changes: 31 groups
(465 cells) in each partition and 23 groups (325 cells) in the top, placed
on a grid that the plan derives (Moshi-OSP plan, Spare cells). Their flops
are clocked, with tied inputs, and are on no scan chain. The free rows
hold the kit's decap cells, 71.2 pF at TT in each partition and 59.0 pF in
the top (estimates, Moshi-OSP plan, Decoupling capacitance). Their leakage,
about 0.2 uW a level, is not in the Liberty models or in sign-off's power.

The timing models are written again from the new layouts. The clock
arrival at the top's registers and the port slack moved, so the models of
release 1.1 must not be mixed with this release's netlists. The figures
below give the new values.

Release 1.3
-----------

Release 1.3 changes the top in metal and vias only, on release 1.2's spare
cells. The partition is release 1.2's, with the same netlist, GDS, LEF and
timing models. The top keeps its pins, pin order, outline, LEF footprint,
supply pins and port budgets, and every cell of release 1.2 stays in its
place. The new wiring lies on M1 to M5, so M6 to M9 and the vias from V5 up
are those of release 1.2.

Two registers fields are new (Moshi-OSP interface, Configuration and status
registers). ``CHn_STATUS`` [27] is the load pending flag of channel N, and
``CHn_STATUS`` [31:28] is the revision of the register map, 0x1 in release
1.3 and 0 in releases 1.0 to 1.2. A load request now waits for a status
snapshot in flight and the snapshots wait for the load requests, so a load
is in flight for at most 32 ``pclk`` cycles plus 24 ``clk`` cycles after its
write (24 plus 16 in release 1.2), and the status registers can be held at
their last snapshot while ``CHn_CFG`` writes follow each other closely.

To disable a channel and know that it is disabled, firmware reads
``CH0_STATUS`` once after reset and checks that the revision is not 0. It
then writes ``CHn_CFG`` = 0x0 and reads ``CHn_STATUS`` until bit 27 is 0.
From that read on, the channel takes no descriptor and starts no wordline,
while the programs, verifies and releases already under way complete. The
same sequence tells when a change of the verify enable is in force. The
read of 0 can take as long as the channel's FIC holds the wordline that is
in progress, since a load lands only between wordlines. A read that starts
within 5 ``clk`` cycles plus 4 ``pclk`` cycles after the fall of ``rst_n``
proves nothing and must be repeated.

The timing models of the top are written again from the ECO's layout. Its
new paths are on ``pclk`` and inside the top, so the port timing of release
1.2 stands; the figures below are from the release 1.3 runs.

Release 2.0
-----------

Release 2.0 is the 900 MHz speed grade, for a controller whose NAND bus
runs at 3,600 MT/s. It is a new base of both levels, rebuilt from the RTL
by the flow on the same kit and library set (RVT and LVT, no SLVT). The
outlines, pins, pin order, layers, supply pins and LEF footprints of both
levels are those of release 1.3, and the partitions stand in the same
places in R0, so the block fits an SoC floorplan made for release 1.3
without change.

``clk`` runs at 900 MHz, with a period of 1.111 ns in every constraint and
view, and ``pclk`` stays at 100 MHz. The Liberty models of the partition
and of the top are characterized from the 900 MHz layouts, with the clock
trees of those layouts, so the models of releases 1.x must not be mixed
with release 2.0's netlists. The SoC's clock for the block must be
balanced against the latency of the new models.

The external delays are those of the 800 MHz grade in picoseconds (680 ps
on ``desc_``, 625 ps on ``din_`` and ``rel_``, 440 ps on ``chN_``, 4.0 ns
on APB), so the SoC's side of every port is unchanged. The shorter period
comes out of the block's share, which is 139 ps shorter on every ``clk``
port (Port budgets). In functional use the scan pins are untimed (Scan).

The function is release 1.3's. The load pending flag (``CHn_STATUS`` [27])
and the revision (``CHn_STATUS`` [31:28]) are now in the RTL instead of a
metal ECO, and the revision still reads 0x1, because firmware sees the same
function. The speed grade is a rating of the clock, and no register shows
it. Every cycle count at the ports is that of release 1.3, so times that
follow from the ``clk`` period are a little shorter. For example, a load
is in flight for at most 32 ``pclk`` plus 24 ``clk`` cycles, which is
346.7 ns instead of 350 ns. Every register is now in a scan chain, the four
``clk`` load pending flags included, so each of the top's four ``clk``
chains is one flop longer than in release 1.3.

Power rises with the clock. With the workload's activity at TT, a
partition takes 24.86 mW (S55) and the block 112.78 mW (S57), against
22.28 and 101.02 mW in release 1.3, with the SRAMs at 1.69 and 1.13 mW
(Power). These are estimates, as the SRAMs have no power model of their
own.

The figures below come from the routed build at 1.111 ns that the whole
sign-off runs S55 (partition) and S57 (top) passed, with flat timing F12 on
their parasitics. S53 and S54 are the timing groups alone on the same
layouts and gave the same figures.

===========================================  =====================================  ========
figure                                       value                                  run
===========================================  =====================================  ========
``clk`` setup slack at SS, partition         +81.9 ps                               S55
hold slack, partition                        +38.0 ps SS, +10.8 ps FF               S55
``clk`` setup slack at SS, top (by views)    +56.5 ps                               S57
hold slack, top                              +27.7 ps SS, +11.6 ps FF               S57
flat ``func`` timing, both levels            +36.1 ps setup SS, +10.9 ps hold FF    F12
static IR drop                               0.18% partition, 0.79% top             S55, S57
power with the workload (TT, estimates)      24.86 mW partition, 112.78 mW block    S55, S57
setup slack in scan shift                    +8,970.9 ps partition, +817.8 ps top   S53, S54
mean ``clk`` arrival, partition registers    262 ps SS, 186 ps TT, 143 ps FF        S53
mean ``clk`` arrival, top registers          485 ps SS, 352 ps TT, 275 ps FF        S54
mean ``pclk`` arrival, top registers         188 ps SS, 133 ps TT, 102 ps FF        S54
``clk`` skew                                 20.8 ps partition, 60.1 ps top         S53, S54
scan chains of each partition                1,274, 1,274, 1,274 and 1,273 flops    scan report
scan chains of the top                       833, 832, 833 and 832 (``clk``),       scan report
                                             566 (``pclk``)
decap, partition and top                     71.7 and 59.0 pF at TT (estimates)     final stage
===========================================  =====================================  ========

Hand-off
--------

``make handoff`` builds the files below into ``build/handoff/`` from the
final databases of the sign-off build and the committed files, for the
release that the checkout holds. Its manifest gives the release, each file's size, SHA-256, the commit and
the sign-off run that it comes from.

=============  ==============================================================
view           content
=============  ==============================================================
GDS            ``moshi_osp`` merged with the four partitions and the kit's
               cells, SRAMs empty, and the partition's GDS alone
netlists       final netlists of ``moshi_osp`` (with scan) and ``osp_chan``,
               and the synthesized netlists that equivalence was proven on
LEF            abstracts of ``moshi_osp`` and ``osp_chan``
Liberty        ``moshi_osp`` at SS, TT and FF, and ``osp_chan`` at the same
               corners
SPEF           parasitics of both levels
SDC            the block's boundary constraints for ``func`` and ``shift``
               at each corner, written for the model in a wrapper of its
               ports (``moshi_osp_boundary.v``)
Vt report      cells by threshold voltage in every netlist and GDS (no SLVT)
library lists  the SLVT-free Liberty, LEF and cell lists of the library set-up
pin table      the pin-order script's output, by edge and order
MANIFEST       the list above with sizes, checksums, commit and runs
=============  ==============================================================

To rebuild from a clean checkout, ``make all`` builds both levels from
synthesis to GDS with their floorplan checks, ``make signoff`` rebuilds
them and runs the sign-off of each level and the project's own checks, and
``make handoff`` then writes the views. The flow needs the ASAP7 platform
under ``$FLOW_HOME``, the ``signoff`` command, and the tools that the
``tools`` folder lists.

Known limits
------------

- The sign-off state of each level is given in the README's status, and
  open items stand in the sign-off pending list.
- A first bit-page of the wrong cell mode leaves its slot taken until
  ``rst_n`` and can in the end stall its channel (row DR-19 of the review
  table in Moshi-OSP design review). The block cannot tell it from a right
  one, so the FTL must not send it. A duplicate bit-page is rejected
  (DR-18).
- While a partition holds a reject for lack of a credit, the gather offers
  no descriptor to any channel, so a buffer manager that keeps ``rel_ready``
  low stalls every channel's descriptors.
- Paths that touch an SRAM rest on the estimate above. The margins that the
  top keeps for them are derived in the plan (Timing budgets), and the
  current slack is given under Release 2.0.
- The DRC deck ran on a sample of each die's windows. ASAP7 has no LVS
  deck, so LVS traced metal and vias to the cells' pins without extracting
  devices.
- Nothing was analysed inside an SoC. There is no SoC-level timing, IR
  drop, or DRC with real SRAM layouts.

Figures
-------

These are the figures of release 1.3 at 800 MHz, for comparison. Release
2.0's figures so far are in its own section above. They change with the
layout, and each names the run that measured it. S51 and S52 are the whole
sign-off runs of the partition and of the ECO top of release 1.3 in one
``make signoff`` of the release commit, and F11 the flat timing of the same
run. S45 and S46 are release 1.2's runs of the same partition and of the
base of the top, whose clock tree the ECO left in place.

===========================================  =====================================  ========
figure                                       value                                  run
===========================================  =====================================  ========
``clk`` setup slack at SS, top (by views)    +52.7 ps                               S52
hold slack at FF, top                        +12.0 ps                               S52
``clk`` setup slack at SS, partition         +121.3 ps                              S51
hold slack at FF, partition                  +11.0 ps                               S51
flat timing, ``func``                        setup +52.8 ps at SS, hold +9.3 ps     F11
                                             at FF
static IR drop, top                          0.71% ``VDD``, 0.67% ``VSS``           S52
static IR drop, partition                    0.15% ``VDD``, 0.16% ``VSS``           S51
power with the workload's activity           101.0 mW block, 22.3 mW partition      S52, S51
mean ``clk`` arrival, top registers          471 ps SS, 341 ps TT, 267 ps FF        S46
mean ``clk`` arrival, partition registers    258 ps SS                              S45
scan chains of each partition                1,274, 1,274, 1,274 and 1,273 flops    S45
scan chains of the top                       832, 831, 832 and 831 (``clk``),       S46,
                                             566 (``pclk``, 562 and the four ECO    scan
                                             flags)                                 shift
cells, partition and top's own               23,519 and 15,614 logic cells, with    S45, S46
                                             465 and 325 spare cells
decap, partition and top                     71.2 and 59.0 pF at TT (estimates)     final stage
===========================================  =====================================  ========
