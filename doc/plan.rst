Moshi-OSP plan
==============

Moshi-OSP is the one-shot program sequencer of a four-channel NVMe SSD
controller. The FTL cores send it one descriptor for each bit-page that they
want written. The block gathers the three bit-pages of a TLC wordline, or
the four of a QLC wordline, fetches their data from the buffer manager, and
programs the wordline on its NAND channel with one one-shot program. It then
holds the buffers until the wordline is safe, which is when the next
wordline of its block has programmed and a read-verify has passed, and only
then releases them to the buffer manager. All four channels stream page data
at the full NAND bus rate at the same time. The block is built on ASAP7 with
RVT and LVT cells only and runs at 900 MHz at the slow corner (SS, 0.63 V,
100 C). This is release 2.0, the 900 MHz speed grade. Releases 1.0 to 1.3
ran at 800 MHz and are built from their own commits.

The ports, field layouts, registers and the rules that the FTL must keep
are specified in Moshi-OSP interface. Figures marked as estimates below are
planned and not yet measured.

Design
------

A wordline on its way through
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take QLC wordline 7 of block 300 on die 5, plane 0 of channel 2. The FTL
sends four descriptors for it, one per bit-page, in any order and mixed with
descriptors for other wordlines and channels.

#. The gather unit at the top takes each descriptor from ``desc_`` and
   queues it for channel 2.
#. Partition 2 is offered the first of the four. No open slot has its tag,
   so the partition opens a slot, reserves four records, and stores the
   descriptor. The other three hit the slot and fill it.
#. Once wordline 6 of block 300 is held for retention and die 5, plane 0 is
   idle, the scheduler starts the program. It sends a program-setup for each
   bit-page, each followed by the 4,096 data words of its page, and then a
   program-confirm. The data was requested from the buffer manager in 1 KiB
   chunks and staged in the partition.
#. When the program status comes back, the wordline is held in the
   retention scoreboard at the top. After wordline 8 has programmed, the
   partition sends a read-verify for wordline 7, and when the verify passes
   the top posts four release words on ``rel_``.

Gather
~~~~~~

Descriptors enter at the south-west corner. The gather keeps four queues of
64 descriptors, one per channel, in a 256x64 SRAM, and offers the oldest
queued descriptor of each channel to its partition on a 64-bit bus shared by
the four partitions, with a valid for each. The partition answers each offer
with a one-cycle accept or defer. An accepted descriptor leaves the queue. A
deferred one stays where it is, marked, and the gather offers the next
unmarked one, so a table of full slots does not hold back the bit-pages that
would complete an open wordline. The marks of a channel are cleared when its
partition pulses ``dsc_freed``, which avoids offering the same deferred
descriptors in a loop.

Pairing
~~~~~~~

Each of the ``SLOTS`` open slots of a partition holds a wordline tag (die,
plane, block, wordline), the cell mode, a bit-page mask, and pointers to the
records of its bit-pages. An offered descriptor is compared with all tags in
one cycle. On a hit its bit-page is set and the descriptor is written into a
record. On a miss a priority encoder picks the lowest free slot. The match,
the pick and the slot update form a single-cycle loop, so a descriptor in
the next cycle sees the result of the one before it. Records live in a
128x64 SRAM managed as a pool with a free list. A slot whose mask is full is
complete.

A miss opens a slot only when three conditions hold, and is deferred
otherwise:

- The free records cover the whole wordline (three for TLC, four for QLC).
  They are reserved as the slot opens, so the pool cannot run dry with every
  slot one bit-page short (DR-2). With 32 slots every slot could hold a
  full QLC wordline (32 x 4 = 128 records). At the chosen ``SLOTS`` = 40 the
  records bind first with QLC traffic, and this check decides.
- A wordline other than 0 finds wordline n-1 of its block in a slot or held
  for retention, so slots do not fill with wordlines that cannot program
  (DR-4).
- A slot is free.

Scheduling and commands
~~~~~~~~~~~~~~~~~~~~~~~

The scheduler keeps a state for each of the 16 die-planes (eight dies, two
planes): idle, transferring, programming or verifying. It picks complete
slots round-robin over the idle die-planes and programs the wordlines of a
block in ascending order. A complete wordline n waits until wordline n-1 is
held for retention, which happens when n-1 has programmed. Since n-1 stays
held until n programs, this one check keeps the order. A wordline 0 also
waits while 31 of the channel's 32 retention entries wait for a successor,
so that a successor can always find an entry (DR-1).

As the program-setups of a wordline are issued, its slot and records are
freed and its handles are written to a retention entry. After wordline n+1
has programmed, or straight after n programs if n is the last of its block,
the scheduler sends a read-verify for n. The command, data and status
formats are given in Moshi-OSP interface, Flash commands and data.

Data path
~~~~~~~~~

A partition asks the buffer manager for page data in 1 KiB chunks, in the
order in which its pages will be programmed, and only when its staging has
room for the whole chunk, so a returned beat is always accepted. The top
merges the four request streams round-robin onto ``din_req_``. Beats come
back on ``din_`` at mid-south tagged with their channel. They are registered
at the pins, travel north through the channel between partitions 1 and 2,
and are broadcast along the north strip to all four partitions with a valid
for each.

Staging is four 256x64 banks, 8 KiB in all, used as a ring of eight chunks.
The 128 bits of a beat are written into a pair of banks, 64 bits to each,
and bit 0 of the beat address picks the pair. The output side reads one
64-bit word every two cycles into a read-ahead buffer of at least two words
and feeds ``ch_dat`` one 32-bit word a cycle, with no gap between pages or
wordlines while data is staged. Why this keeps up is shown under
Throughput.

Retention
~~~~~~~~~

The scoreboard at the top keeps the four 16-bit handles of a programmed
wordline in a 128x64 SRAM, 32 entries for each channel at address {channel,
entry}. Flags in flops mark each entry valid, later-programmed, verified and
failed. Each partition allocates its own 32 entries and keeps their tags, so
it can check predecessors and program order without asking the top. An entry
is free, waiting for the next wordline of its block to program, or waiting
for its verify. When both have happened, the top posts one release word per
bit-page on ``rel_``, and returns the entry to the partition once the last
of them has been taken there. Until then the entry's tag stays in the
partition's retention lookup, which rejects a late duplicate. A failed
program or verify releases with the fail code, so the buffer manager can
program the data elsewhere.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

The APB slave runs on ``pclk``. The ``clk`` side of each channel's
configuration lives in ``clk`` registers that only ``rst_n`` resets. A write
to ``CHn_CFG`` reaches them through one synchronized request and
acknowledge, and the partition loads it only between wordlines, so neither a
write nor a ``presetn`` alone can tear a field or change a running channel
(DR-5). After either reset every channel is loaded again with the value
that its ``CHn_CFG`` reads (DR-21). The ``clk`` side holds a reload request
from ``rst_n`` until a request that carries all four channels has been
captured, and the end of ``presetn`` sends the reset value of every channel.
The partition's loaded value resets to disabled, so after ``rst_n`` a
channel defers every descriptor and starts no wordline until that first
load has landed (DR-23). The load raises ``dsc_freed``, and the gather
offers a channel nothing after reset until that first pulse, so the first
descriptors are neither deferred nor taken out of queue order (DR-29).
The status registers are snapshots taken through the same kind of
handshake. The register map is in Moshi-OSP interface, Configuration and
status registers.

From release 1.3 each channel has a load pending flag in ``CHn_STATUS``
(DR-31). The ``clk`` side's flag is 1 from the capture of a load until the
partition takes it, and travels with the snapshot. The ``pclk`` side's flag
is set while a write or reset waits for its request and while the reload
request of ``rst_n`` is seen, and only a snapshot copy clears it. A copy
may clear it only if its snapshot started after the acknowledge of the
request that carried the load, so the two handshakes take turns: a request
starts only while no snapshot is in flight, and no snapshot starts while a
load waits or its request is in flight (DR-34, DR-38, DR-39). Release 1.3
made the change in metal on release 1.2's spare cells
(``runs/r13_release_1_3.rst``). Release 2.0 has it in the top's RTL, and
its four ``clk`` flags are ordinary registers in the scan chains (DR-46).

Limits and special cases
------------------------

The FTL's bound
~~~~~~~~~~~~~~~

Descriptors wait in finite storage, so the FTL keeps the bound given in
Moshi-OSP interface, The FTL's bound. Each rule closes a hang that the
design review found:

- At most ``SLOTS`` wordlines are partly sent per channel. Without it the
  gather queue fills with descriptors that no slot can take (DR-3).
- Every bit-page of a wordline is sent before any bit-page of the next
  wordline of the same block. Without it one late bit-page can be stuck
  behind a queue full of deferred descriptors of later wordlines, while the
  slots wait for it (DR-14).
- At most 31 blocks are open per channel, counted from the first descriptor
  of a block until the release of its last wordline. Without it, wordlines 0
  of new blocks can fill every slot while 31 entries wait for a successor.
  None of them may program and the continuations find no slot (DR-12). With
  the limit, 31 waiting entries mean 31 open blocks, so no wordline 0 of
  another block can be in a slot.

Traffic that breaks the bound may stall ``desc_``. The stall shows in
``CHn_STATUS`` as a full queue with every descriptor deferred, and nothing
accepted is lost. A stall from partly sent wordlines ends when the FTL
completes them, but one from breaking rule 2 or 3 of the bound can be
permanent until ``rst_n``, as the protocol model's counterexamples show.

The record pool must hold a whole QLC wordline for every open block, so the
records must number at least four times the open-block limit. With 128
records and 31 open blocks that leaves four records spare (128 against 124).
With ``SLOTS`` at 31 or more, rule 1 of the bound follows from rules 2 and 3,
and under rule 3 the chain limit of 31 never holds back a wordline 0.

Deferral and ``dsc_freed``
~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition defers a descriptor when it lacks a slot or records, when the
predecessor check fails, or while the channel is disabled.
It pulses ``dsc_freed`` when the answer to a deferred descriptor may have
changed, which is when a slot, records, an entry or a reject credit frees, a
program status arrives, or a configuration load lands. The gather then clears
the marks of the channel and offers its queue again from the oldest
descriptor.

Rejects
~~~~~~~

A hit whose bit-page is already set, whose cell mode differs from the
slot's, or that names bit-page 3 of a TLC slot writes no record and changes
no slot (DR-6). So does a miss whose wordline is held in one of the
partition's retention entries, which can only be a bit-page sent twice after
its wordline has started to program (DR-18). The partition sends a reject
event with the bit-page and handle, and the top releases the handle with the
reject code and counts it in ``CHn_REJECTS``. A partition may have two
reject releases in flight (``REJECT_CREDITS``). A reject that finds no
credit holds its offer until a credit returns, because a deferred reject
could be overtaken by a later page of its wordline (DR-18).

The retention lookup compares the offered descriptor's own tag with every
entry in the check stage, beside the predecessor lookup, and shares its
16-bit block compare. It reaches the match stage as one register, so the
one-cycle pairing loop is as long as before. A wordline's slot is freed at
least four cycles after its entry is allocated, so a lookup one cycle ahead
of the slot compare cannot miss a late duplicate.

Failed programs
~~~~~~~~~~~~~~~

A program status with the fail bit counts as programmed for ordering, so
wordline n+1 of the block may follow and wordline n is still verified. The
entry's failed flag is set, and its pages are released with the fail code
whatever the verify returns (DR-13). Treating a failed program as not
programmed would leave the rest of the block waiting forever.

Resets
~~~~~~

``rst_n`` alone drops all work in flight, without releases. The buffer
manager and the four FICs are reset with it, so no beat of an earlier
request arrives afterwards (DR-11). No status of an earlier command can then
complete a new program, and no partial page can shift the data of the next
one (DR-15). ``presetn`` alone resets only the APB registers, and traffic
goes on unchanged. The outcome of each reset is specified in Moshi-OSP
interface, Resets.

Levels and sizes
----------------

The block has two levels. The channel partition is hardened once and placed
four times in the same orientation.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - cells of its own (estimate)
     - macros
   * - channel partition
     - ``osp_chan``
     - 4 (``u_chan0`` to ``u_chan3``)
     - 23,000
     - four ``fakeram_256x64`` (staging), one ``fakeram7_128x64`` (records)
   * - top
     - ``moshi_osp``
     - 1
     - 17,000 (first planned at 14,000)
     - one ``fakeram_256x64`` (gather), one ``fakeram7_128x64``
       (scoreboard)

That makes about 109,000 placed cells and 22 macros. The spare cells of
section Spare cells (465 in each partition and 325 in the top in release
1.2) stand beside these figures and outside them, and so do the decap,
tap, tie and fill cells. The parameter that
moves the partition size most is ``SLOTS``. It started at 32 and was set
after the first synthesis to 40, the value between 16 and 48 that brings the
partition nearest 23,000 cells (22,918 at 40 against 20,866 at 32). It sets
how many wordlines can be assembled at once, not the streaming rate. The
top's own logic came to about 17,000 cells, mostly because the 32-bit
status counters cross to ``pclk`` with holding and copy registers (about
1,400 flops), so its planned size is corrected to 17,000. The first
synthesis figures are recorded in the runs folder.

.. list-table:: Storage
   :header-rows: 1

   * - unit
     - level
     - held in
     - size
   * - gather queues
     - top
     - 256x64 SRAM
     - four queues of 64 descriptors
   * - open-wordline slots
     - partition
     - flops
     - ``SLOTS`` tags, masks and record pointers
   * - records
     - partition
     - 128x64 SRAM
     - 128 descriptors, free list
   * - die-plane states
     - partition
     - flops
     - 16
   * - staging
     - partition
     - four 256x64 SRAMs
     - 8 KiB, eight 1 KiB chunks
   * - retention entries
     - top
     - 128x64 SRAM, flags in flops
     - 32 per channel, four handles each

Partition interface
-------------------

Every partition port is registered at its edge. The south edge carries the
channel group (``ch_cmd_valid``, ``ch_cmd_ready``, ``ch_cmd``,
``ch_dat_valid``, ``ch_dat_ready``, ``ch_dat``, ``ch_dat_last``,
``ch_sts_valid``, ``ch_sts``) in the pin order of the top, so each wire
drops straight to the ``chN_`` pin below it. The north edge carries the
rest.

.. list-table:: North edge of ``osp_chan``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``dsc_valid``
     - in
     - 1
     - a descriptor is offered, one-cycle pulse
   * - ``dsc_data``
     - in
     - 64
     - the offered descriptor, on a bus shared by the four partitions and
       held until the answer
   * - ``dsc_accept``, ``dsc_defer``
     - out
     - 1, 1
     - answer, a one-cycle pulse, one of the two for each offer
   * - ``dsc_freed``
     - out
     - 1
     - pulse when a slot, records, an entry or a reject credit frees, a
       program status arrives, or a configuration load lands. It clears the
       deferred marks of the channel in the gather.
   * - ``din_valid``
     - in
     - 1
     - a beat for this partition (one valid per partition)
   * - ``din_data``, ``din_last``
     - in
     - 128, 1
     - beat and last beat of a chunk, broadcast to the four partitions
   * - ``dreq_valid``, ``dreq_ready``
     - out, in
     - 1, 1
     - chunk request handshake
   * - ``dreq_data``
     - out
     - 32
     - chunk request in the ``din_req`` format, with the channel bits
       filled in by the top
   * - ``ret_valid``
     - out
     - 1
     - a retention event, at most one a cycle, always taken
   * - ``ret_kind``, ``ret_entry``
     - out
     - 3, 5
     - event kind (table below) and entry
   * - ``ret_data``
     - out
     - 64
     - event data
   * - ``ret_free_valid``, ``ret_free_entry``
     - in
     - 1, 5
     - an entry comes back once its last release word has been taken at
       ``rel_``
   * - ``ret_free_reject``
     - in
     - 1
     - with ``ret_free_valid``, a reject credit comes back instead of an
       entry
   * - ``cfg_valid``, ``cfg_data``
     - in
     - 1, 2
     - new channel configuration ([0] enable, [1] verify enable)
   * - ``cfg_ack``
     - out
     - 1
     - the configuration has been loaded, at a wordline boundary
   * - ``stat_open``, ``stat_entries``
     - out
     - 6, 6
     - open slots and retention entries in use, for ``CHn_STATUS``
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - ``rst_n`` arrives synchronized and is registered once at the edge
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - four scan chains

.. list-table:: Retention events (``ret_kind``)
   :header-rows: 1

   * - kind
     - code
     - sent when
     - ``ret_data``
   * - ``RET_WRITE_TLC``, ``RET_WRITE_QLC``
     - 1, 2
     - the wordline has started, before its first program-setup
     - the four handles, 16 bits each
   * - ``RET_PROGRAMMED``
     - 3
     - the program status arrives
     - fail bit
   * - ``RET_LATER``
     - 4
     - the wordline no longer waits for a successor (the next wordline has
       programmed, or it is the last of its block)
     - none
   * - ``RET_VERIFIED``
     - 5
     - the verify status arrives, or the verify is skipped
     - fail bit
   * - ``RET_REJECT``
     - 6
     - a descriptor is rejected
     - {bit-page, handle}

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - domain
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - everything except the APB slave and its registers
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB slave and configuration registers, top only

The period comes from the NAND bus. A 3,600 MT/s byte-wide bus moves
3.6 GB/s, which is four bytes in each 900 MHz cycle, and the constraints
take 1.111 ns, the period of 900 MHz cut to the picosecond. The two clocks
are asynchronous. Both carry 38 ps of setup and 8 ps of hold uncertainty,
and cell and net delays carry 5% OCV. In ``shift`` mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz.

Crossings between ``pclk`` and ``clk`` go through two-stage synchronizers
behind a wrapper (``osp_sync2``) and are bounded by a ``set_max_delay`` of
one ``clk`` period, 1.111 ns. Each reset pin enters the top through a
synchronizer of its own domain (``osp_reset_sync``), and every register has
a synchronous reset, because the ASAP7 scan flops have no asynchronous pin.
In ``shift``, ``test_mode`` takes the synchronizers out of the reset path
so that the tester drives reset directly. Clock gates are instances of the wrapper
``osp_clock_gate``, which synthesis maps to the ICG cell of the kit, with
``scan_en`` on its test enable.

Timing budgets
--------------

Each top port is registered close to its pin. The ``chN_`` ports are
registered by the partition at its south edge and the other ports by top
registers in the channels. No path runs from an input to an output without
a register, and valid/ready inputs go through a skid register so that
``ready`` comes from a flop.

A ``clk`` cycle leaves 1,111 - 38 = 1,073 ps after setup uncertainty, and
5% OCV on the path then takes about 54 ps of that. The external delays at
the top are those of the 800 MHz grade in picoseconds, because the
neighbouring blocks, their wires and the process are the same. The 139 ps
of the shorter period therefore come out of the block's own share, and
every top budget below is 139 ps shorter than in the 800 MHz grade.

.. list-table::
   :header-rows: 1

   * - path
     - external delay
     - budget
   * - ``desc_`` pin to or from its register
     - 680 ps
     - 1,073 - 680 = 393 ps
   * - ``din_`` and ``rel_`` pins to or from their registers
     - 625 ps
     - 1,073 - 625 = 448 ps
   * - ``chN_`` pin to or from the pin register in the partition
     - 440 ps
     - 1,073 - 440 = 633 ps, of which top wire and buffer take about 60 ps
   * - partition ``ch_`` ports
     - 500 ps
     - 1,073 - 500 = 573 ps inside the partition
   * - partition north ports
     - 600 ps
     - 1,073 - 600 = 473 ps inside the partition
   * - APB pins to or from their registers (``pclk``)
     - 4.0 ns
     - 10,000 - 38 - 4,000 = 5,962 ps
   * - SRAM clock to output, setup, hold
     -
     - 218, 50, 50 ps in the kit's typical view, taken as 240, 55 and 55 ps
       with 10% added
   * - pairing loop (match, pick, update)
     -
     - one cycle, about 0.7 ns at SS (estimate)

The partition port budgets are our split of the top's, and they keep the
800 MHz grade's 500 and 600 ps, so the whole cut lands inside the
partition. On the south edge the partition is told 500 ps, the top's
440 ps plus about 60 ps for the drop across the 10 um south channel and the
pin buffer. On the north edge the top keeps 600 ps, because its side of
the boundary holds the long strip wires, and the partition gets the other
473 ps. Each budget leaves room on both sides because every port is
registered at the partition edge, so a path across the boundary is one
register-to-register path:

- Inside the partition such a path is a clock-to-output and a buffer, about
  110 ps at SS (estimate), against 473 ps on the north edge and 573 ps on
  the south. The trial placement P3 read the partition's input and output
  paths at +229.3 and +251.2 ps.
- Outside, the longest north path runs from the edge of partition 0 along
  the strip to the scoreboard at the east end, about 330 um. Buffered on M4
  and M6 it takes about 350 ps (estimate), against 600 ps. The worst stage
  of the retention path, which is this one, comes to about 460 ps in all.
- On the south edge the top only has the 10 um drop and the pin buffer, well
  inside its 60 ps.

With the derated SRAM views, a read leaves about 830 ps for the logic after
it (1,073 - 240) and a write about 1,020 ps for the logic before it
(1,073 - 55). In P3 and in the top's trial P4 the worst read path had
+474.2 ps and the worst write path +97.6 ps, against margins of 85 and
20 ps.

The pairing loop is the critical path of the partition without SLVT. At
about 0.7 ns plus 5% OCV and setup it would leave about 260 ps (estimate).
P3 read the pairing paths at +116.0 ps, about 150 ps less than the estimate
gives, which is still inside the cycle with no RTL change. In the first
routed partition the worst path lies elsewhere (``u_entries.state``,
+81.9 ps in S53).

Every cycle count that the interface states stays as in release 1.3, and
the testbench checks them (DR-41). A timing fix that would add a register
on a path that one of them counts, for example between a configuration
load and the status snapshot, is therefore not made. At the figures above
no path needed one.

Margins for estimated timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top is signed off against two models that sign-off cannot check, the
SRAMs' typical-only views and the partition's timing views. We keep a setup
margin at SS for each, on top of the 38 ps of uncertainty and the 5% OCV,
and read the top's slack reports against it.

The SDC derates the SRAM views by 10%, so an SRAM is timed at 240 ps from
clock to output and 55 ps of setup. The kit's own cells are 1.45 to 1.48
times slower at SS than at TT. A DFFHQNx1 goes from 64.7 to 95.8 ps clock
to output and a BUFx4 from 41.1 to 59.4 ps, both at 20 ps input slew. An
SRAM that slows down the same way takes 323 ps and needs 74 ps of setup at
SS (estimate). A path launched by an SRAM can therefore be 83 ps slower
than its report, and a path captured at an SRAM 19 ps. These margins follow
the corner scaling of the view, not the period, so they are the same at
1.111 ns as at 1.25 ns.

Between two top registers the views and flat timing agree within 1 ps
(F2). Across the partition boundary and at the ports they do not, because
the port budgets count from the mean clock arrival, and flat timing takes
that reference from a partition register reached through both trees. In F2
the output budgets start from a register clocked at 411 ps flat, against
508 ps with the views. Flat timing read the output ports 74 to 84 ps worse
than the views in F1 and F2, the ``din_valid`` input 19 ps better, and the
partition outputs into the scoreboard 9.5 ps better. The sign of the
smaller differences follows the top's clock tree, so we keep their size in
both directions. F1 and F2 ran at 800 MHz, but the differences come from
where each run takes its clock reference, not from the period, so we keep
the same margins at 900 MHz. The flat run of release 2.0 (F12) read the
worst output, ``din_req[6]``, 31.8 ps worse than the views.

.. list-table:: Setup margin at SS, read against the partition's views
   :header-rows: 1

   * - path
     - reason
     - margin
   * - launched by an SRAM
     - clock to output at SS beyond the derated typical view
     - 85 ps
   * - captured at an SRAM
     - setup at SS beyond the derated typical view
     - 20 ps
   * - ends at an output port
     - flat timing reads it up to 84 ps worse
     - 85 ps
   * - starts at an input port or a partition, or ends in a partition
     - flat timing reads it up to 19 ps apart
     - 20 ps
   * - between two top registers
     - views and flat timing agree
     - none

Where a path fits two rows, the margins add. A path that touches an SRAM
thus needs 85 ps of slack when it starts at the SRAM and 20 ps when it
ends there. Any other path needs 20 ps, or 85 ps at an output port, unless
both its ends are top registers.

A pin register of the top (``u_desc_port``, ``u_din_dist``,
``u_req_pins``, ``u_release_pins``) has an input path from its pin and an
output path to its pin, both counted from the clock arrival at that
register. A later clock gives the input path what it takes from the output
path, so clock skew cannot fix a pair whose two slacks are short together.
We therefore also read the sum of each pair's worst input and output slack
against the sum of its margins, 20 + 85 = 105 ps, and the flow's table of
timing classes lists it. In the top's trial P4 the lowest sum was
``u_req_pins`` with 256.8 ps (+141.7 ps in, +115.1 ps out), and every class
met its margin, so the expected fixes (pin registers over their pins, a
registered ``din_req_ready``, a shorter path in ``u_gather``) were not
made.

Routed, one margin is not held. With the sign-off parasitics of S57 the
output ``din_req[6]`` reads +67.9 ps with the views, against 85 ps, while
every pin register's sum still meets 105 ps (the lowest is ``u_desc_port``
at 120.3 ps, ``u_req_pins`` 143.5 ps). Flat timing, which the margin
stands in for, reads that path at +36.1 ps (F12). Holding the request and
release registers over their pins (X1) lifted ``din_req[6]`` but left
``desc_ready`` at +72.1 ps and cost the top 20 ps of setup elsewhere, so
it was not taken (``runs/r14_release_2_0.rst``).

Hold showed the same worst figures flat as with the views in F1 and F2, at
FF. Hold inside a block can still read 4 to 6 ps worse flat than alone, so
every hold path keeps 6 ps at FF, which the flow's hold margins of 10 and
12 ps already give.

Retention path
~~~~~~~~~~~~~~

The latency is counted from the cycle in which a verify status is valid at a
``chN_sts`` pin to the cycle in which the first release word is valid at
``rel_``. The limit is six cycles, and the path takes five.

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - work
   * - 0
     - partition, south edge
     - status registered at the pin
   * - 1
     - partition, north edge
     - ``RET_VERIFIED`` registered
   * - 2
     - north strip
     - event registered next to the scoreboard
   * - 3
     - scoreboard
     - flags updated, SRAM read issued
   * - 4
     - scoreboard
     - handles read, release word registered next to the ``rel_`` pins
   * - 5
     - ``rel_`` pins
     - first release word valid

The spare cycle covers a longer return wire if the layout needs one.

At 1.111 ns the five cycles take 5.6 ns, against 6.7 ns for the limit.
Each cycle is one register-to-register path, so each stage must fit in
1,073 ps less OCV. The status and the event enter and leave the partition
within its port budgets above. The longest wire is the strip crossing of
cycle 2, about 460 ps (estimate). The longest logic is in the scoreboard.
P4 read the worst of its paths at +116.8 ps, and the flow's final report
of the first routed top at 1.111 ns has its worst path there, +42.3 ps
from ``u_scoreboard.g_flags`` to ``u_scoreboard.engine_page``. S54, which
reads the same layout with the sign-off extraction, has no path under
+56.5 ps.

Throughput
----------

A 16 KiB page is 16,384 bytes, which at four bytes a cycle is 4,096 cycles
on ``ch_dat``, the same rate as the 3,600 MT/s NAND bus. At 1.111 ns that is
4.55 us a page. There is no spare rate on the channel, so an idle
``ch_dat`` cycle inside a wordline is lost for good. The sustained workload
holds the block to 4,096 cycles a page.

``din_`` carries 16 bytes a cycle, which is four channels at four bytes
each. With all four channels streaming, ``din_`` must take a beat in nearly
every cycle and cannot refuse one. A partition therefore requests a chunk
only when its staging has room for all 64 beats, and ``din_ready`` stays 1
outside reset. Because ``din_`` has no spare rate either, the four channels
hold 4,096 cycles a page at once only when the buffer manager shares it
evenly. It must answer the requests in the order in which it took them, or
round-robin over the channels that have a request waiting, by beat or by
chunk. Any other order is carried correctly but can leave idle cycles on
``ch_dat``.

The staging banks must accept those beats while feeding ``ch_dat`` without
a gap (DR-7). Suppose the buffer manager sends one channel a chunk as a
burst of 64 beats on consecutive cycles. Bit 0 of the beat address
alternates, so pair 0 is written on even cycles and pair 1 on odd cycles,
and each bank is free at least every other cycle. The output needs one
64-bit word every two cycles. Because the read-ahead buffer holds two words,
four cycles of ``ch_dat``, a read that waits one cycle for its bank still
arrives before the buffer runs dry. A read on a fixed two-cycle beat would
instead keep landing on the pair being written, losing about 13 words a
chunk and stretching a page to about 4,300 cycles, which the exactly
matched ``din_`` rate cannot win back.

The ring also hides the latency of the buffer manager. 8 KiB is 2,048
cycles of ``ch_dat``, so an answer to a chunk request can take over a
thousand cycles without a gap on the channel (estimate), as long as the
requests are answered in one of the orders above.

The gather SRAM is single-ported, so the write of an arriving descriptor and
the read of one to offer take turns, and ``desc_`` takes at most one
descriptor every two cycles. Four channels at 4,096 cycles a page need about
one every 1,024 cycles.

Floorplan
---------

Partition
~~~~~~~~~

With the ASAP7 cell areas (a scan flop about 0.36 um2, a gate about
0.08 um2), 23,000 cells of which about 5,600 are flops come to about
3,400 um2. The four 256x64 SRAMs (16.72 x 42 um each) and the 128x64 SRAM
(16.72 x 21.6 um) add 3,170 um2. At 52% starting utilization the partition
needs about 12,640 um2, and we plan it at 86 x 147 um. The outline is fixed
from the measured area at RTL freeze.

Descriptors and beats arrive on the north edge and commands and data leave
on the south, so data flows from north to south through the staging banks.
The banks stand in two columns of two, one along each side, 84 um tall plus
halos, with their pins (all on one long edge, M4) facing inward to the logic
between them (DR-8). That leaves about 50 um of width between the columns.
The record SRAM sits in the north half beside the pairing logic.

Top
~~~

The four partitions stand in a row along the south edge, west to east, each
directly above its channel pins. There is a 10 um channel at each end and
between each pair of partitions, within the 12 um limit, and one along the
south edge that holds the port buffers and pin registers. The top's own
logic and its two SRAMs fill a strip along the north edge. The gather sits
at the west end above the descriptor channel, the data-in distribution,
request merge and APB slave at the centre, and the scoreboard at the east
end above the release channel.

A FinFET kit allows no 90-degree macro rotation, because fins and gates run
one way, so every SRAM is placed in R0, R180, MX or MY (DR-16). The strip
must therefore hold an upright 256x64 SRAM, 42 um tall, plus a halo and a
few cell rows, so it is about 46 um tall. The outline is then
4 x 86 + 5 x 10 = 394 um wide and 10 + 147 + 46 = 203 um tall, a ratio of
1.94 with the long side south. The kit's SRAMs have their pins on the west
edge in R0, so the gather SRAM is placed in MY and the scoreboard SRAM in
R0, both facing the strip logic, and the west staging column of the
partition is in MY and the east one in R0. Each SRAM input has room for
about five hold buffers.

The top routes signals on M1 to M7. Over a partition it has only M7, which
runs vertically, so every horizontal top net runs in the strip or the south
channel. The busiest point of the strip is between partitions 2 and 3. It
carries the shared descriptor bus and the beat broadcast for partition 3
(about 200 nets), the ``ret_`` groups of partitions 0 to 2 (240), and the
``dreq_``, ``cfg_`` and ``stat_`` nets of partition 3 (about 50). These
490 nets meet about 1,680 tracks on M4 and M6 in 46 um, under a third
before power. The SRAMs stand at the ends of the strip with their pins
facing inward, so no bus crosses them.

.. list-table:: Pins and channels (estimate)
   :header-rows: 1

   * - place
     - nets or pins
     - room
   * - top south edge
     - 675 pins
     - 394 um, about 0.58 um a pin
   * - top north edge
     - 129 pins (APB, clocks, resets, scan, test)
     - 394 um
   * - partition north edge
     - 340 pins
     - 86 um, about 0.25 um a pin
   * - partition south edge
     - 102 pins
     - 86 um
   * - channel between partitions 1 and 2
     - 167 data-in and request nets
     - about 640 vertical tracks on M3, M5 and M7 in 10 um

The pin order on the south edge is written by the project: ``desc_``,
``ch0_``, ``ch1_``, ``din_``, ``ch2_``, ``ch3_``, ``rel_`` from west to
east, each group LSB west. APB, clock, reset, scan and test pins are on the
north edge.

The descriptor pin register is held in the south channel over the
``desc_`` pins, in a region that placement builds from the pins' span. Left
free, the placer put it in the strip beside the gather, 140 um from its
pins, and the wire north then sat inside the input budget (532 ps at
800 MHz, 393 ps now) instead of in the register stage that follows.

The top is about 79,980 um2. The four partitions take 50,570 um2, and the
top's own cells (about 2,070 um2, estimate) and SRAMs (1,060 um2) fill
about a tenth of the rest. The strip height is set by the SRAM, not by
the logic, and the spare room takes the buffers of the long strip wires.

Power
-----

Partitions route on M1 to M6 and bring their power out on M6. The top
carries power on M8 and M9 and joins the partition M6 pins with M7 straps,
and it is fed over its M9 pins. A cell inside a partition sees the drop of
the top grid down to the partition pins plus the drop of the partition grid
from there, since the two add. We therefore split the 3% static limit into
2.0% for the top, which carries the current of the whole block, and 1.0%
inside the partition, whose grid is short. The specification gives the
SRAMs 1.5 mW for each 256x64 and 1.0 mW for each 128x64 at 800 MHz. Their
power is the energy of their accesses, which scales with the clock, so at
900 MHz we take 1.69 and 1.13 mW. That is 7.89 mW of macro power in each
partition and 34.4 mW in the block. The logic power comes from the
activity of the sustained workload run, and release 2.0's figures will come
from its sign-off runs.

Decoupling capacitance
----------------------

At each rising edge of ``clk`` the clock tree and the registers draw their
charge within a few hundred picoseconds. The bumps and the package deliver
the cycle's average current, so the charge that the edge draws above that
average must come from capacitance on the die, within the supply's allowed
droop. Each level places decap cells of the kit on its free sites for this,
in the final stage after routing and before the fill. The figures below are
estimates, because no dynamic drop analysis is run.

We size for one edge and not for a whole cycle. A partition cycle draws
39.2 pC (21.9 mW at 800 MHz in S36), which would take 1.1 nF at 5% droop,
about fifteen times what the partition's free rows can hold. That charge,
however, is spread over the cycle and mostly arrives through the grid. The first droop at the
resonance of the package with the die's capacitance is a matter of the
package and the SoC's decoupling, and is not analysed here.

Charge of a clock edge
~~~~~~~~~~~~~~~~~~~~~~

The power by group comes from the sign-off runs of release 1.1 (S36 for the
partition, S37 for the top) at TT, 0.70 V, with the sustained workload's
activity, at 800 MHz. A group's charge per cycle is its power times the
1.25 ns period of those runs divided by 0.70 V.

The charge of a cycle does not depend on the period. At 900 MHz the
workload switches the same nets in each cycle, so every group draws the
charges of the table below, while its power and average current rise by
1,250 / 1,111, about 12.5%. We therefore keep the charges and leave the
powers as S36 and S37 measured them. Release 2.0's power will come from
its own sign-off runs.

.. list-table:: Charge per cycle by power group (TT, 0.70 V)
   :header-rows: 1

   * - group
     - partition power
     - partition charge
     - top's own power
     - top's own charge
   * - clock network
     - 1.568 mW
     - 2.80 pC
     - 1.054 mW
     - 1.88 pC
   * - registers
     - 1.361 mW
     - 2.43 pC
     - 1.431 mW
     - 2.56 pC
   * - logic
     - 0.479 mW
     - 0.86 pC
     - 2.175 mW
     - 3.88 pC
   * - macros
     - 18.515 mW
     - 33.06 pC
     - 94.756 mW
     - 169.21 pC
   * - total
     - 21.924 mW
     - 39.15 pC
     - 99.416 mW
     - 177.53 pC

The clock network and the registers switch at the edge. We put all their
charge on the rising edge, which overstates it, since the tree also draws
at the falling edge. Their current flows from the root's edge until the last
register has launched, which is the tree's latency at TT (about 200 ps,
between the 230 to 305 ps at SS and 126 to 166 ps at FF in the final report
of the first 900 MHz partition) plus about 45 ps from clock to output. We
take this window as 250 ps. What changes with the clock is the share of the
cycle that the window takes. The grid brings the average current, so during
the window it brings 250 / 1,111 = 22.5% of the two groups' charge of a
cycle, where it brought a fifth at 1.25 ns, and on-die capacitance must
give the other 77.5%. The logic switches after its registers have
launched, spread over the rest of the cycle, and is taken at its average.

The macro row is left out of the edge. In the top it is mostly the four
partitions, which carry their own decap. The SRAMs' abstract views give no
profile of their current, and a production SRAM holds decoupling of its
own in its macro. This is the largest assumption of the budget, and it must
be checked against the SRAM supplier's view.

Allowed droop
~~~~~~~~~~~~~

The slow corner is characterized at 0.63 V, 10% under the nominal 0.70 V, so
every drop on the die must fit in that 10%. The specification's static limit
takes 3%. We allow 5% (35 mV at 0.70 V) for the droop of a clock edge and
keep the last 2% for the regulator's set point, which the SoC does not give
us.

Capacitance of idle logic
~~~~~~~~~~~~~~~~~~~~~~~~~

A gate that does not switch at the edge holds its output at a rail through
a conducting transistor, so the capacitance of that net to the other rail
acts as decap. Counted from the routed partition, the nets carry 86.7 pF
(52.3 pF of input pins from the TT Liberty and 34.4 pF of wire in S36). The
switching power of 1.295 mW at 800 MHz toggles 6.6 pF a cycle
(2 P / V\ :sup:`2` f), the same in every cycle at 900 MHz, so 80.1 pF stays
idle at an edge. We count half of it, because the part of a net's
capacitance that lies to the rail that drives it bridges nothing. The
top's own nets carry 94.7 pF (41.3 pF of pins and 53.4 pF of wire in S37),
of which 10.6 pF toggles a cycle. Diffusion and gate capacitance inside the
cells is not counted.

.. list-table:: Decap need at 35 mV droop and 1.111 ns (estimate)
   :header-rows: 1

   * - figure
     - partition
     - top's own
   * - clock and register charge of an edge
     - 5.23 pC
     - 4.44 pC
   * - of which the grid brings in 250 ps
     - 1.18 pC
     - 1.00 pC
   * - charge from on-die capacitance
     - 4.05 pC
     - 3.44 pC
   * - capacitance at 35 mV
     - 115.8 pF
     - 98.3 pF
   * - idle logic (half of 80.1 and of 84.1 pF)
     - 40.0 pF
     - 42.1 pF
   * - decap need
     - 76 pF
     - 56 pF

The need is a little smaller than the 80 and 59 pF of the 800 MHz grade,
because the grid delivers more of the edge's charge at the higher average
current. The flow keeps 80 and 59 pF as its need, which covers both grades.

Decap cells
~~~~~~~~~~~

The kit's decap cells have a LEF and no Liberty view, so their capacitance
and leakage come from ngspice runs of the kit's cell netlists with its
BSIM-CMG models at the three corners of the library set (SS 0.63 V 100 C,
TT 0.70 V 25 C, FF 0.77 V 0 C). ``scripts/decap_cells.py`` writes
``flow/decap_cells.tsv``, which the final stage reads. The capacitance is
the small-signal value between VDD and VSS at 1 GHz, and the leakage is the
DC supply current, both from the extracted view of each cell. The schematic
alone gives about a quarter less capacitance. The runs leave out the wiring
outside the cell (the rails and the grid, which add series resistance) and
the coupling to neighbours. The same method gives an INVx1 35 to 38 pW of
leakage at TT, where its Liberty has 49 to 53 pW, so the leakage figures are
good to about a third.

.. list-table:: RVT decap cells from the extracted views
   :header-rows: 1

   * - cell
     - width
     - SS
     - TT
     - FF
     - TT per area
     - leakage at SS
   * - ``DECAPx1_ASAP7_75t_R``
     - 0.216 um
     - 0.49 fF
     - 0.56 fF
     - 0.66 fF
     - 9.6 fF/um2
     - 1.9 pW
   * - ``DECAPx2_ASAP7_75t_R``
     - 0.324 um
     - 0.99 fF
     - 1.13 fF
     - 1.34 fF
     - 13.0 fF/um2
     - 3.9 pW
   * - ``DECAPx4_ASAP7_75t_R``
     - 0.540 um
     - 1.91 fF
     - 2.19 fF
     - 2.60 fF
     - 15.0 fF/um2
     - 7.4 pW
   * - ``DECAPx6_ASAP7_75t_R``
     - 0.756 um
     - 2.82 fF
     - 3.25 fF
     - 3.86 fF
     - 15.9 fF/um2
     - 11.7 pW
   * - ``DECAPx10_ASAP7_75t_R``
     - 1.188 um
     - 4.65 fF
     - 5.36 fF
     - 6.38 fF
     - 16.7 fF/um2
     - 20.1 pW

Both transistors of a decap cell conduct, and no path through an off
transistor joins the rails, so the leakage is gate current alone. The LVT
cells have 1% more capacitance and about 40% more leakage, so we use the RVT
cells. ``DECAPx2b`` gives the capacitance of ``DECAPx2`` with two more
transistors and is not used. No cell of the SLVT implant is used.

Every cell has M1 shapes between its rails, at least 40 nm inside its
outline, and nothing on V1 or above. Signals route on M2 and up, and the
router's only M1 shapes are the landing pads of its vias on cell pins,
inside those cells, so a decap cell placed after routing leaves the spacing
to routed wires clean. The router's checker runs again after the fill and
must find no violation.

Placement and outcome
~~~~~~~~~~~~~~~~~~~~~

The final stage packs every free run of sites with the widest decap cells
that fit, never over a placed cell (spare cells included) or a hard
blockage. It places first the cells within 3 um of a clock leaf driver
(a buffer or clock gate that drives register clock pins) or of an SRAM's
signal pins, then the others in the order of the register count of their
10 um bin, until the need is met or the free sites run out. It writes
``decap.rpt`` in the level's build folder, and the first decap line goes
into the final report. The ECO stage takes the decap out with the fill and
puts it back on the sites that remain.

In the partition the free rows run out first. In the first routed build
at 1.111 ns, with its spare cells in place, its 4,813 um2 of free sites
took 4,507 um2 of decap (the rest are runs shorter than a ``DECAPx1``),
which is 71.7 pF at TT, 90% of the flow's 80 pF and 95% of the 76 pF that
900 MHz needs. The spare cells take about 110 um2 of free sites, 2 points
of the need. The top's free rows are far larger than its need, so it gets
its 59 pF and keeps the rest of its rows for fill and later changes.
Release 1.2 placed 71.2 and 59.0 pF in the same outlines.

The decap leakage is not in sign-off's power, which has no view of these
cells, so the report gives it per level from the table above. It is under
a microwatt a level, against a leakage in sign-off of 650 and 269 uW at
TT for the partition and the top in release 1.1 (S36, S37).

.. list-table:: Decap placed by the final stage of the first 900 MHz build (estimate)
   :header-rows: 1

   * - level
     - cells
     - area
     - at TT
     - of the flow's need
     - of the need at 900 MHz
     - at SS
     - leakage at SS
   * - ``osp_chan``
     - 21,826
     - 4,507 um2 of 4,813
     - 71.7 pF
     - 90%
     - 95%
     - 62.2 pF
     - 0.26 uW
   * - ``moshi_osp``
     - 17,732
     - 3,705 um2 of 23,071
     - 59.0 pF
     - 100%
     - 105%
     - 51.2 pF
     - 0.22 uW

The capacitance falls by 13% from TT to SS, and the budget is met at TT,
where the power was taken.

Scan
----

The design is full scan with clock gating throughout. Each partition has
four chains on ``clk``, and the top has four on ``clk`` and one on
``pclk``, which makes 21 in all (``scan_in`` and ``scan_out`` in Moshi-OSP
interface, Scan). No chain mixes clocks or ends on the first stage of a
synchronizer. Every register of both levels is in a chain, the four
``clk`` load pending flags of the status snapshot included, which release
1.3 had to leave out because they were spare flops. In the first 900 MHz
build the partition's 5,095 flops make chains of 1,274 and 1,273 flops,
12.7 us a load at 10 ns. The top's own chains on ``clk`` hold 832 and 833
flops, and the ``pclk`` chain, with the APB slave and its registers, holds
566. The chains are stitched by placement, and the flow lists their
lengths and polarities in its scan report.

The scan pins are timed in ``shift`` only. In ``func`` ``scan_en`` is held
at 0, so no flop captures a scan input and the scan outputs carry no
function, yet the timer still checks the scan input of every scan flop.
Timed at 1.111 ns those paths only eat into the port margins, so the
``func`` constraints of both levels false-path every path from ``scan_in``
and to ``scan_out``, with that reason beside them (DR-42). The flow runs in
a mode of its own that leaves ``scan_en`` and ``test_mode`` free, because
it must close both modes in one database. There it drops only the setup of
paths from ``scan_en``, ``test_mode`` and ``scan_in`` and to
``scan_out``, and keeps their hold, which the shift paths need. Before this
change the first routed top read -151 ps on ``test_mode`` into the
``pclk`` load pending flags, a path that only the flow times at the
functional clock.

Two short simulations of the final netlists check what sign-off does not.
The scan shift (``make scan-shift-LEVEL``) holds ``test_mode`` and
``scan_en`` at 1 and shifts a pseudo-random sequence into every chain at
once, with every other input unknown. It fails unless each sequence comes
out of its ``scan_out`` after exactly the length and in the polarity of the
scan report, with no unknown once the chain has filled. The reset check
(``make reset-check-rtl`` and ``reset-check-LEVEL``) holds each reset pin low
for five edges of its clock, with every data input unknown and every input
valid at 0. After release, no valid, ready, last, answer or APB response may
be unknown, and no valid may rise.

Spare cells
-----------

Each level carries spare cells for the next metal-only ECO. They stand in
groups of 15 on a regular grid, so that a change anywhere in the logic finds
a whole group close by. The flow creates them after global placement and
before the scan stitch, so the placed database that CI checks already holds
them, and the floorplan check holds every placed level to this plan.

The mix follows the changes that this design's ECOs have needed. Release
1.1's configuration reload put a gate into an existing cone, inverted a
term, added registers with a synchronous reset in front of their data (a
NOR2 before each flop) and widened a select. A later change may also need a
buffer on a long strip or channel net. Each cell takes the drive that the
release 1.1 netlists use for its function, and the scan flop is the one that
the scan swap gives every register. No cell is SLVT, since the library set
has none.

.. list-table:: One spare group
   :header-rows: 1

   * - cell
     - in a group
     - use in an ECO
     - release 1.1 final netlists, partition and top
   * - ``SDFHx1``
     - 2
     - new register, with its reset through a NOR2
     - 4,690 and 3,039 of 5,095 and 3,884 flops
   * - ``NAND2x1``
     - 2
     - gate in a cone, or an inverter with one input left on the high tie
     - 98 and 187
   * - ``NOR2x1``
     - 2
     - gate in a cone, synchronous reset
     - 195 and 251
   * - ``INVx1``
     - 2
     - inverted term, complement of a select
     - 4,620 and 3,498
   * - ``AOI21x1``
     - 1
     - gate in a cone
     - 30 and 205
   * - ``OAI22x1``
     - 1
     - mux select with an inverter, or an OAI21 with one input left tied
     - 146 and 45
   * - ``XOR2x2``
     - 1
     - comparison or parity term
     - 359 and 8
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - local and long-net buffer
     - 1,152 and 7,763, 308 and 1,253
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - the group's ties
     -

About 2% of each level's synthesized logic cells are spare. That is about
470 cells in the partition (23,519 logic cells) and 310 in the top
(15,630), which the grids below give as 31 groups (465 cells) and 23 groups
(325 cells, since ten of them have no flops).

Every input of a gate is tied within its group: NAND2 and AOI21 inputs to
the group's ``TIEHIx1``, and every other input to its ``TIELOx1``. A spare
flop has its data, scan input and scan enable on the low tie, so it loads 0
in every cycle and never shifts. An ECO lifts one input off its tie net in
metal, and the group offers a constant of each value close by. Outputs are
left open. A spare flop's clock pin sits on the clock port's net, so the tree
builder gives it a leaf like any other register. A group's two flops go to
the clock of the registers within the distance below, one to each clock
where both are found, and a group with no register within that distance
has no flops. A new register belongs beside the logic that it serves, and a
flop far from every register would become the clock tree's farthest sink.
With flops in every group, the top's tree grew from 429 to 525 ps of mean
arrival at SS, its skew from 32 to 68 ps, and its worst setup slack fell
from +75.0 to +30.6 ps. Without any spare flops in the top it was
+103.6 ps, and with flops only near registers it is +53.6 ps at 471 ps of
mean arrival and 37 ps of skew (runs S39, S41, E2 and S43,
``runs/r12_release_1_2.rst``). In the partition every group
has registers near it, and all 62 spare flops are on ``clk``. In the top
the 10 groups along the south channel and halfway up the channels away
from the pin registers have none. The four strip groups from x = 103 um to
250 um lie near the APB slave and its copy registers, so each has one flop
on ``pclk``, and the top has 22 spare flops on ``clk`` and 4 on ``pclk``.
In the first 900 MHz build 9 groups have no flops and the five strip
groups from x = 54 um to 250 um have one flop on ``pclk`` each, so the top
has 23 spare flops on ``clk`` and 5 on ``pclk``. At 900 MHz the top's
spare flops cost about 10 ps of setup: +56.5 ps with them (S57) against
+67.0 ps in the same build without them (N2). In the partition the build
without them came out at +65.8 ps against +81.9 ps (N1, S55), which is the
spread of placement rather than a cost (``runs/r14_release_2_0.rst``).

Each group is placed on two abutting rows at its grid point, off taps,
macros, halos, pin bands and other blockages, and off the partitions in the
top. It is FIRM from then on, so later legalization moves the logic around
it. The gates and ties are dont_touch, with their tie nets, so that repair
neither sizes nor buffers them. The flops stay free, because the tree
builder must reconnect their clock pins (a dont_touch flop stops it). With
their data tied and outputs open they have no timing path for repair to
work on. Fill and decap go only into empty sites. The scan stitch, the
floorplan check and the scan shift leave the flops out by the instance
prefix ``spare`` and report how many they left out. The Vt report counts
spare cells, their ties included, in a row of their own, except in a GDS,
which keeps no instance names. The locked ``cells`` ceiling is judged on
the synthesized netlist, so the spares lie outside it.

An ECO that uses spare cells writes the list of them, each with its master,
and the floorplan check, the scan shift and the Vt report take that list.
A listed cell must have an input off the ties and a load on its output, a
listed flop must be clocked, and a listed flop may stand in a chain of its
own level. Every spare that is not listed is still held to its ties, and
the Vt report counts used and unused spares in rows of their own. A group
with a used cell is no longer whole. On the ECO's database the floorplan
check therefore states the distance from the logic to the nearest whole
group, and the number of cells beyond the level's distance (47 um in the
top), without judging it, because an ECO moves no cell. In release 1.3
the top's ECO used 58 cells of groups 15 to 20 along the strip, which
leaves 17 whole groups and puts the farthest logic cell 120.8 um from one
(22,090 of 30,330 cells beyond 47 um, against 44.6 um in release 1.2). A
later ECO in the strip will therefore take cells from groups that are no
longer whole. Release 2.0 is a new base, so its spare groups are whole
again (31 in the partition and 23 in the top in the first 900 MHz build).

Partition
~~~~~~~~~

The grid has five columns and eight rows over the core (85.54 x 146.07 um),
a point at the centre of each cell of the grid, which is 17.107 um by
18.259 um. A point moves at most 2.16 um to free room, so the nine points
over the SRAM columns and the record SRAM are dropped, and the logic beside
them is covered from the middle column. With every group in place a logic
cell is at most half a diagonal of the grid from a group,
(8.55\ :sup:`2` + 9.13\ :sup:`2`)\ :sup:`1/2` = 12.5 um, and the groups'
small moves off the taps bring that to 12.8 um. The plan states 15 um. A
missing group leaves the cells at its place one pitch (17.1 um) from the
next one, beyond the limit, so the check sees it.

Top
~~~

The top's logic lies in the north strip, in the south channel at the pins
and along the channels between the partitions, so its grid follows the
floorplan. Columns stand at the centre of each channel and halfway between
them, (10.368 + 87.696) / 2 = 49.032 um apart from x = 5.184 um. Rows stand
along the middle of the south channel (y = 5.67 um), halfway up the channels
and along the middle of the strip (y = 181.98 um), 88.155 um apart. Of the
27 points the four over partitions are dropped. A point may move up to
25 um, so the strip's west point, which lies in the gather SRAM, moves 17 um
east past its pin band, and the east one moves under the scoreboard SRAM.
The farthest logic cell is in a channel halfway between two rows, 44.1 um
up or down and up to 4.6 um across, about 44.3 um, and the moved west group
brings the upper cells of the west channel to 45.1 um. The plan states
47 um. A missing group leaves its neighbourhood at least 49 um from the
next one.

RTL freeze
----------

The RTL is frozen at commit ``f1cd882``. Its logic is that of ``bec8ddd``,
which every earlier layout was built from. The one change between them
removes a simulation assertion that the top's gate-level run tripped before
reset, and leaves the synthesized netlist as it was. From here on an RTL
change needs a reason from a report, a review finding or a failing test,
and each one is recorded with that reason. The one change since is
``14e208d``, which resets ``ch_dat_last`` with its valid because the
four-state reset check found the flag unknown after reset at every level.
With it synthesis maps the partition to 23,059 logic cells instead of
22,908, and the outline stays as it is.

Review finding DR-18 changed the partition RTL again. A descriptor that
misses every slot but whose tag matches one of the partition's retention
entries is now rejected, where it used to open a slot that could never
complete. A reject that finds no credit now holds its offer until a credit
returns, where it used to be deferred and could be overtaken. With both,
synthesis maps the partition to 23,824 logic cells (3,371 um2 of logic
against 3,307), which puts the starting utilization at about 52.4%. The
outline stays as it is. DR-19 was decided without an RTL change, and its
outcome is stated in the interface.

Two later changes in the top come from the setup report of S19, where the
data-in pin registers had 11.6 ps against the 20 ps margin of their input.
The beat registers of ``osp_din_dist`` now load in every cycle and
``pin_valid`` qualifies them, where ``din_valid`` used to be their load
enable. The scoreboard's write registers are clocked through a gate that
the write event opens, where the decoded event used to be a load enable of
70 flops. Neither change moves a transfer at any port by a cycle. The top
now synthesizes to 16,887 cells instead of 17,218.

Release 2.0 brings release 1.3's change into the top's RTL (DR-46): the
``clk`` side's load pending flags in ``osp_config`` and the status
snapshot, the ``pclk`` side's flags, the turns of the two handshakes and
the revision in ``osp_apb``. It is the function of release 1.3's ECO, and
the interface's cycle figures are those of release 1.3. No RTL change was
made for the 900 MHz timing (DR-47). The outlines stay as they are.

The outline is fixed from the partition's measured area at the freeze. The
partition's synthesized cells and macros cover 6,474 um2 (3,304 um2 of
logic and 3,170 um2 of SRAM). At 52% starting utilization that asks for a
core of 12,450 um2, and the floorplan gives 12,494 um2 (51.8%) inside a die
of 87.696 x 148.230 um (12,999 um2), on the row and track grid. The top
then follows from the floorplan above:

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - level
     - width
     - height
     - die area
     - ratio
   * - ``osp_chan``
     - 87.696 um
     - 148.230 um
     - 12,999 um2
     - upright, 1:1.69
   * - ``moshi_osp``
     - 402.624 um
     - 205.470 um
     - 82,727 um2
     - 1.96:1, long side south

The top's channels between and beside the partitions are 10.368 um wide and
its south channel 10.80 um, and the strip along the north edge is 46.44 um
tall. Both outlines are set in the flow's settings of each level.

Targets and figures
-------------------

The sustained workload streams wordlines on all four channels with the
buffer manager model always ready. It prints ``FIGURE page_cycles N`` in
that run only. N is the largest over the channels of the cycle count from
the first data word of the first measured page to the last word of the last
one, plus one, divided by the number of pages measured, with at least eight
pages a channel after warm-up. A separate uncontended run prints
``FIGURE release_latency_cycles N``, the largest count from a verify status
at a pin to the first release word. The runs that cover each design review
row are listed in Moshi-OSP design review, Tests and runs.

The measured figures, each with the run that made it, are kept in the
README's table of results and in the runs folder, not here.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - plan (estimate)
   * - cycles per 16 KiB page, worst channel
     - 4,096
     - 4,096
   * - retention latency
     - 6 cycles
     - 5 cycles
   * - ``clk`` at SS, 0.63 V, 100 C
     - 1.111 ns
     - pairing loop about 0.7 ns
   * - partition cells
     - about 23,000
     - 23,000, ``SLOTS`` set by synthesis
   * - top cells of its own
     - about 14,000
     - 17,000 (corrected from 14,000)
   * - partition outline
     - 52% starting utilization
     - 86 x 147 um
   * - top outline
     - about 2:1, channels at most 12 um
     - 394 x 203 um, 10 um channels
   * - static IR drop
     - 3% per rail
     - 1.0% partition, 2.0% top
   * - SLVT instances
     - 0
     - 0
