Moshi-OSP interface
===================

Moshi-OSP sits between the FTL cores, the buffer manager and four flash
interface controllers (FIC). The FTL sends one page descriptor per bit-page.
The block pairs the bit-pages of each TLC or QLC wordline, fetches their data
from the buffer manager, programs the wordline with one one-shot program, and
releases the buffers once the wordline is safe. This document gives what is
seen at the ports and registers, at the level needed to write a testbench.
The sizes below are those of ``rtl/osp_pkg.sv`` with ``SLOTS`` = 40.

Conventions
-----------

All ``clk`` ports are sampled on the rising edge of ``clk``. A valid/ready
transfer happens in a cycle in which both ``valid`` and ``ready`` are 1. A
source holds ``valid`` and its data stable from the cycle it raises ``valid``
until the transfer. Moshi-OSP never makes ``valid`` wait for ``ready``, and
its ``ready`` outputs come from flops. Ports without ``ready`` (``chN_sts``)
are always taken. Bit fields are given LSB first; reserved bits are driven 0
by Moshi-OSP and ignored on inputs.

Ports
-----

Wide ports sit on the south edge, west to east in the order of the table,
each bus LSB west. APB, clocks, resets, scan and test pins sit on the north
edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1, 1
     - ``clk``
     - descriptor handshake
   * - ``desc_data``
     - in
     - 64
     - ``clk``
     - page descriptor
   * - ``chN_cmd_valid``, ``chN_cmd_ready``
     - out, in
     - 1, 1
     - ``clk``
     - command handshake to FIC N (N = 0 to 3)
   * - ``chN_cmd``
     - out
     - 48
     - ``clk``
     - flash command
   * - ``chN_dat_valid``, ``chN_dat_ready``
     - out, in
     - 1, 1
     - ``clk``
     - program data handshake
   * - ``chN_dat``, ``chN_dat_last``
     - out
     - 32, 1
     - ``clk``
     - program data word, last word of a page
   * - ``chN_sts_valid``, ``chN_sts``
     - in
     - 1, 16
     - ``clk``
     - status from FIC N, always taken
   * - ``din_valid``, ``din_ready``
     - in, out
     - 1, 1
     - ``clk``
     - page data beat handshake
   * - ``din_data``, ``din_chan``, ``din_last``
     - in
     - 128, 2, 1
     - ``clk``
     - data beat, its channel, last beat of a chunk
   * - ``din_req_valid``, ``din_req_ready``
     - out, in
     - 1, 1
     - ``clk``
     - data request handshake
   * - ``din_req``
     - out
     - 32
     - ``clk``
     - data request
   * - ``rel_valid``, ``rel_ready``
     - out, in
     - 1, 1
     - ``clk``
     - release handshake
   * - ``rel_data``
     - out
     - 32
     - ``clk``
     - buffer release
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1, 1, 1
     - ``pclk``
     - APB3 control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - ``pclk``
     - APB3 address and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - APB3 read data, ready, error
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - 
     - main clock, 900 MHz (1.111 ns); reset, active low
   * - ``pclk``, ``presetn``
     - in
     - 1, 1
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``; reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - 
     - scan shift enable; test mode (0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21, 21
     - 
     - scan chains (``shift`` mode only)

Both ``scan_en`` and ``test_mode`` must be 0 in functional use.

This is release 2.0, the 900 MHz speed grade. Releases 1.0 to 1.3 run
``clk`` at 800 MHz. Every cycle count below is that of release 1.3, and a
time in ns that follows from the ``clk`` period is given at 1.111 ns.

Page descriptor
---------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - handle
     - buffer handle of the page's data in the buffer manager
   * - 17:16
     - bit-page
     - 0 to 2 for TLC, 0 to 3 for QLC
   * - 25:18
     - wordline
     - wordline within the block, 0 first
   * - 37:26
     - block
     - block on the die-plane
   * - 38
     - plane
     -
   * - 41:39
     - die
     -
   * - 43:42
     - channel
     - the channel (and partition) that programs the page
   * - 47:44
     - stream
     - host stream, carried for the FTL's bookkeeping only
   * - 48
     - QLC
     - cell mode: 0 TLC, 1 QLC
   * - 49
     - last
     - the wordline is the last of its block
   * - 63:50
     - reserved
     -

A wordline is identified by its tag (channel, die, plane, block, wordline).
A block belongs to one die-plane, so its wordlines program on that die-plane.
The ``last`` flag is taken from each descriptor of the wordline and ORed.

The FTL's bound
---------------

The block holds descriptors in finite storage, so the FTL must keep the
following rules for each channel. The testbench's normal traffic keeps them.

1. At most ``SLOTS`` wordlines are partly sent (some but not all of their
   bit-pages sent).
2. Every bit-page of a wordline is sent before any bit-page of the next
   wordline of the same block. Wordlines of different blocks may interleave
   freely, and the bit-pages of one wordline may come in any order.
3. At most 31 blocks are open. A block opens with its first descriptor and
   closes when the release of its last wordline has been posted.
4. Every open block is continued and finally closed with wordlines that carry
   the ``last`` flag.
5. The first wordline sent of a block is wordline 0, and wordlines follow in
   ascending order with no gap.

A descriptor whose handle is already held by the block is a fault of the
FTL, and its outcome is undefined. Two other faults of the FTL have the
outcome given here.

A bit-page sent twice, in two descriptors with different handles, is
rejected when it arrives second, whichever of the two the FTL meant. While
the wordline is in its slot, the second one hits a bit-page that is already
set. Once the wordline has left its slot, the second one misses every
slot, but its tag is held for retention, so it is rejected too (see
Rejects). A wordline is held for retention from the start of its program
(see Slots and records) until its last release word has been taken at
``rel_``. The wordline is programmed and released with the handle that
arrived first. For example, if a second bit-page 0 arrives before the
intended one and completes the wordline, the wordline programs with the
second one's data, and the intended handle is released with the reject code
and counted in ``CHn_REJECTS``. A bit-page sent after its wordline has been
released is taken as the start of a new wordline, which never completes.
For the same reason a block may be written again, after its erase, only
once every wordline of it has been released.

A bit-page with the wrong cell mode that reaches an empty slot first sets
the slot's mode. The correct bit-pages of that wordline then hit the slot
with the other mode and are rejected, and the slot never completes. The
wrong page's handle is not released, and the slot and its reserved records
stay taken until ``rst_n``. The later wordlines of the block wait for this
one, so the fault can in the end stall the channel. The block cannot tell
the wrong page from the right one: the cell mode is carried only by the
descriptors, TLC and QLC blocks share a channel and a die-plane, and the
first page of a block has no earlier page to be checked against.

Traffic that breaks rules 1 to 4 can stall the descriptor port. The stall is
visible in ``CHn_STATUS`` (queue full with every queued descriptor
deferred), and no accepted descriptor is lost or released twice. A stall
that comes from wordlines left partly sent ends when the FTL completes them.
A stall that comes from breaking rule 2 or 3 can be permanent: the bit-page
that would let the channel move can no longer enter the full queue, and only
``rst_n`` ends it.

Flash commands and data
-----------------------

Each channel's commands are 48 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - handle (program-setup only, else 0)
   * - 17:16
     - bit-page (program-setup only, else 0)
   * - 25:18
     - wordline
   * - 37:26
     - block
   * - 38
     - plane
   * - 41:39
     - die
   * - 42
     - QLC
   * - 43
     - reserved
   * - 47:44
     - opcode: 1 program-setup, 2 program-confirm, 3 read-verify

A one-shot program of a wordline is, on the command port, one program-setup
for each bit-page in ascending bit-page order, followed by one
program-confirm. On the data port each program-setup has exactly 4,096 words
(16 KiB), in the order of the setups, with ``chN_dat_last`` on the last word
of each page. Data words of a page may start before or after its setup has
been taken; the FIC pairs the k-th page of data with the k-th program-setup.
At most eight program-setups are offered at any time whose page's last
data word has not yet been taken. A read-verify has no data. Read-verify
commands of other die-planes may come between the commands of one program.

The FIC executes a die-plane's operations in command order. For every
program-confirm it later returns one program status, and for every
read-verify one verify status. A die-plane has at most one operation in
flight, so a status is matched to its operation by die and plane alone.

.. list-table:: Status word ``chN_sts``
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - die
   * - 3
     - plane
   * - 4
     - kind: 0 program, 1 read-verify
   * - 5
     - result: 0 pass, 1 fail
   * - 15:6
     - reserved

An operation is in flight on its die-plane from the cycle in which its
program-confirm or read-verify is first offered at ``chN_cmd`` until its
status arrives. A status for a die-plane with nothing in flight is ignored
and changes nothing: no wordline counts as programmed or verified, no
release word is posted and no counter moves, so the next operation on that
die-plane ends with its own status and release code. This includes a
die-plane that is taking the program-setups of a wordline. A status of the
other kind than the operation in flight is ignored in the same way. A status
that arrives while the program-confirm or read-verify is offered but not yet
taken is a fault of the flash interface controller, and is taken as that
operation's status.

Program order and retention
---------------------------

Within a block, wordlines program in ascending order: wordline n is sent to
the FIC only after the program status of wordline n-1 has been received.
Across blocks and die-planes the order is free. A die-plane has at most one
program or verify in flight.

Read-verify of wordline n is sent after the program status of wordline n+1 of
its block has been received, or right after n's own program status if n
carries the ``last`` flag. When the verify status of n arrives, the block
posts one release word for each bit-page of n, in ascending bit-page order.
A failed program does not stop the block: wordline n+1 may follow, n is
still verified, and its pages are released with the fail code whatever the
verify returns. A failed verify releases with the fail code. Each handle
that was accepted is released exactly once, by a program release or a
reject.

A wordline 0 (the first of a new block) is started only while fewer than
31 of the channel's 32 retention entries wait for a successor. An entry
waits for a successor from its program status until the program status of
the next wordline of its block. A wordline 0 without the ``last`` flag
counts from the start of its program, and a wordline with ``last`` never
waits.

Release word
------------

.. list-table:: ``rel_data``
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - handle
   * - 17:16
     - bit-page
   * - 19:18
     - channel
   * - 21:20
     - code: 0 pass, 1 fail (program or verify), 2 reject
   * - 31:22
     - reserved

The retention latency, from the cycle in which a verify status is valid at a
``chN_sts`` pin to the cycle in which the first release word of that
wordline is valid at ``rel_``, is at most 6 cycles when ``rel_ready`` is 1
and no other release is pending. In that case this design gives exactly 5
cycles.

Rejects
-------

A descriptor that hits an open slot is rejected when its bit-page is already
set in the slot, when its cell mode differs from the slot's, or when it names
bit-page 3 of a TLC wordline. A descriptor that misses every slot is
rejected when its tag (channel, die, plane, block, wordline) is held for
retention, whatever the slots and records. A TLC bit-page 3 that misses
every slot is rejected only when it could have opened a slot (a free slot,
the records and its predecessor); it then opens none. Otherwise it is
deferred like any other miss.

A rejected descriptor changes no slot. Its handle is released once, with the
reject code. ``CHn_REJECTS`` counts it when it is rejected, before its
release word. Rejects of one channel are released in the order in which the
partition rejects them. A descriptor that was deferred is rejected only at a
later offer (for example a TLC bit-page 3 that could not open a slot when it
was first offered), so this order can differ from arrival order. Their order
against other releases is free. A partition keeps at most two rejects in
flight. A descriptor that would be rejected while two are unreleased is
neither accepted nor deferred until a reject word of its channel has been
taken at ``rel_`` and its credit has returned, a few cycles later. It is
then accepted and rejected, so no later descriptor of the channel can
overtake it. The gather makes one offer at a time, so no channel is offered
a descriptor meanwhile.

Data requests and beats
-----------------------

.. list-table:: ``din_req``
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - handle of the page
   * - 19:16
     - chunk, 0 to 15 (1 KiB each, in page order)
   * - 21:20
     - channel
   * - 31:22
     - reserved

The buffer manager answers each request with exactly 64 beats of 128 bits on
``din_``, with ``din_chan`` set to the request's channel and ``din_last`` on
the 64th beat. Bits 31:0 of a beat are the first data word of the four that
it carries. For one channel, chunks return in request order and their beats
in order. Beats for different channels may interleave in any way. Any order
is carried correctly, but all four channels keep the full rate at once
only when the requests are answered in the order in which they were taken,
or round-robin over the channels that have a request waiting (by beat or by
chunk). Another order can leave idle cycles on ``chN_dat``.

A channel requests a chunk only when its 8 KiB staging buffer has room for
it, so ``din_ready`` stays 1 outside reset. A channel requests the chunks of
its pages in the order in which the pages are programmed, and the chunks of
a page only after the page's program-setup has been offered. The top merges
the four request streams round-robin, one request per cycle.

Descriptor gather
-----------------

The gather takes at most one descriptor every two cycles, and keeps up to 64
descriptors per channel. A descriptor for a channel whose queue is full
waits at ``desc_`` and holds ``desc_ready`` low for every channel.
Descriptors for the other channels are taken until one for the full channel
arrives. Because ``desc_ready`` comes from a flop, up to two more
descriptors can be taken after a queue fills; they wait inside the gather,
and none is lost. Queued
descriptors of a channel are offered to its partition oldest first. A
deferred descriptor stays queued, marked, and is not offered again until the
partition reports a change that may let it in (a slot or records freed, a
retention entry freed, a program status received, a reject credit returned,
a configuration loaded). Descriptors of one channel are
accepted in queue order except that deferred ones may be overtaken. The
order between channels is free.

Slots and records
-----------------

Each partition pairs descriptors into ``SLOTS`` open-wordline slots. A
descriptor is compared with every slot's tag in one cycle:

- A hit with a new bit-page of the slot's cell mode sets the bit-page and
  stores the descriptor in a reserved record.
- A hit that would be rejected, or a miss on a wordline held for retention,
  is rejected (see Rejects).
- A miss opens a slot only when all three hold: the free records cover the
  whole wordline (three for TLC, four for QLC), a wordline other than 0 finds
  wordline n-1 of its block in a slot or held for retention, and a slot is
  free. The lowest free slot is taken. Otherwise the descriptor is deferred.

A slot whose bit-pages are all set is complete. Complete wordlines are
programmed round-robin over the die-planes that are idle, subject to the
program order above. The partition starts a wordline when it allocates the
wordline's retention entry, a few cycles after the wordline is complete and
may program. That is before its first program-setup is offered, and the
setup can then wait for ``chN_cmd_ready`` or for the limit of eight
setups for as long as either holds it. The slot and records of a wordline
are freed in the cycle in which its last program-setup is first offered.

Configuration and status registers
----------------------------------

APB3 on ``pclk``, 32-bit, word addresses; ``apb_paddr[1:0]`` is ignored.
``apb_pready`` is 1 except while ``presetn`` is in reset. ``apb_pslverr``
is 1 for an access to an address outside the map, which reads 0 and writes
nothing. N is the channel, 0 to 3.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4F535031
     - identification
   * - 0x010 + 4N
     - ``CHn_CFG``
     - RW
     - 0x3
     - [0] enable, [1] verify enable, [31:2] reserved; the channel runs
       with the value read once its loads in flight have completed, also
       after either reset
   * - 0x020 + 4N
     - ``CHn_STATUS``
     - RO
     - 0x18000000
     - [6:0] descriptors in the channel's queue, at most 64 (the two that
       can wait inside the gather are not counted), [13:7] of them
       deferred, [14] queue full with all deferred (stall), [20:15] open
       slots, [26:21] retention entries in use (wordlines held for
       retention), [27] load pending, [31:28] revision (0x1)
   * - 0x030 + 4N
     - ``CHn_REJECTS``
     - RO
     - 0
     - rejected descriptors, 32-bit, wraps
   * - 0x040 + 4N
     - ``CHn_FAILS``
     - RO
     - 0
     - wordlines released with the fail code, 32-bit, wraps
   * - 0x050 + 4N
     - ``CHn_PROGRAMS``
     - RO
     - 0
     - wordline programs started, 32-bit, wraps (equal to the
       program-confirms issued when no wordline is between its start and
       its confirm)

``enable`` = 0 makes the partition defer every descriptor and start no new
wordline. Programs, verifies and releases already under way complete.
``verify enable`` = 0 skips the read-verify: the wordline is released with
the pass code (or the fail code after a failed program) when it would have
been verified. Whether a wordline is verified is decided by the verify
enable in force when its read-verify would be issued.

A write to ``CHn_CFG`` is carried to the ``clk`` domain by one synchronized
request and acknowledge, and is loaded into the channel's own ``clk``
registers only while the channel is between wordlines: from the cycle in
which it offers a wordline's confirm on ``chN_cmd``, taken by the FIC or
not, until it starts the next wordline. For example, with three complete
QLC wordlines on three die-planes and ``chN_dat_ready`` held at 0, the
command port stops after two confirms, because the third wordline has
started and its first setup waits for the limit of eight. A ``CHn_CFG``
write made then lands only after the third wordline's confirm.

Writes of one channel that come before the request of the first has started
are carried by one request with the newest value, so the earlier value is
never loaded. A write that comes after that request has started is loaded
after the earlier one, so the channel can run with the earlier value for a
few cycles first.

Outside reset, once the loads in flight have completed, every channel runs
with exactly the value that its ``CHn_CFG`` reads. This holds after any
write and after either reset alone or both together. A load is in flight
for at most 32 ``pclk`` cycles plus 24 ``clk`` cycles (a snapshot in flight
included), counted from a
write's APB transfer or from the rise of a reset pin (the later rise, where
both resets were asserted), and after that until the channel is between
wordlines. Where an earlier value of the same channel loads at that
boundary, the newer one follows at most 9 ``clk`` cycles later. For example, a
channel that stays between wordlines after ``CHn_CFG`` is written runs with
the new value 32 ``pclk`` cycles plus 24 ``clk`` cycles later at the latest,
which is 346.7 ns with ``pclk`` at 100 MHz.
A write made while ``rst_n`` is held is loaded after the reset ends.

The status registers are snapshots taken in the ``clk`` domain by the same
kind of handshake as ``CHn_CFG`` writes. The two handshakes take turns: a
load request starts only between snapshots, and no snapshot starts while a
load request waits or is in flight. A snapshot is at most about 1 us old
when read, while ``CHn_CFG`` writes are at least 1 us apart. Each load
request holds the next snapshot back by up to 10 ``pclk`` cycles plus 8
``clk`` cycles, so writes that follow each other more closely than that
hold the status registers at their last snapshot for as long as they go on.
After ``presetn`` the fields [26:0] of ``CHn_STATUS`` and the counters read
0 until the first snapshot, about 100 ns later, or about 300 ns later where
firmware writes the four ``CHn_CFG`` at once.

``CHn_STATUS`` [31:28] is the revision of the register map. It reads 0x1
in every read of ``CHn_STATUS``, also before the first snapshot. Releases
1.0 to 1.2 read 0 there and have no load pending flag, so firmware reads
the revision of ``CH0_STATUS`` once to know whether bit 27 has a meaning.
The revision names the function, not the clock. Release 1.3 at 800 MHz
and release 2.0 at 900 MHz both read 0x1, and no register shows the speed
grade, which is a rating of the clock alone.

Load pending
~~~~~~~~~~~~

``CHn_STATUS`` [27] tells firmware whether a load of channel N is in
flight. It is defined by loads, not by values: it reads 1 from a write of
``CHn_CFG`` or a reset until every load of channel N requested by then has
landed in the channel, and 0 after that. A write of the value that the
channel already runs is a load like any other. When a read returns 0, no
load of channel N is in flight, the channel runs with the value that
``CHn_CFG`` reads, and no further load of N happens until the next write
of ``CHn_CFG`` or the next reset.

The flag is held in the ``pclk`` domain. A write sets it in the cycle of
its APB transfer, so a read that starts in the next cycle returns 1. The
flag stays 1 while the load waits for its request, and while the ``clk``
side asks for a reload after ``rst_n``. Only a status snapshot clears it,
and only a snapshot that started after the ``pclk`` side saw the
acknowledge of the request that carried the load. That snapshot holds the
``clk`` side's own flag, which is 1 from the capture of the load until the
partition takes it at a wordline boundary. A snapshot captured in the same
``clk`` edge as a request, or earlier, never clears the flag, because the
handshakes take turns.

After the last load of channel N lands, the flag reads 0 within 13
``pclk`` cycles plus 11 ``clk`` cycles (142.2 ns), while no other load
request starts.
Each load request of any channel that starts meanwhile holds the next
snapshot back and adds at most 10 ``pclk`` cycles plus 8 ``clk`` cycles.
For example, firmware that writes ``CH1_CFG`` = 0x0 while channel 1 is in
the program-setup of a QLC wordline reads bit 27 = 1 until the channel has
reached the wordline boundary and taken the load, however long its FIC
holds ``ch1_cmd_ready`` low, and reads 0 at most 13 ``pclk`` cycles plus 11
``clk`` cycles after that. A write of 0x0 followed by 0x3 while the channel
is mid-wordline keeps the flag at 1 until the last load has landed, even
though ``CH1_CFG`` and the running value both read 0x3 before it lands. If
the second write came after the first one's request had started, the
channel takes 0x0 at the wordline boundary and 0x3 at most 9 ``clk``
cycles later; if it came before, one load of 0x3 is made. Either way a read
of 0 means that the channel runs 0x3 and that 0x0 will not be loaded.

Resets
------

``rst_n`` and ``presetn`` are asynchronous at the pins and synchronized by
two flops in their own domain. Each reset pin must be held low for at least
two cycles of its clock. Every control register has a synchronous reset, and
data registers that a valid qualifies have none. A domain is in reset from
at most four of its clock cycles after its pin falls until two to four
cycles after the pin rises, or five where the rise meets a clock edge.
``desc_ready`` and ``din_ready`` rise at the fourth ``clk`` edge after the
pin rises, and ``apb_pready`` at the third ``pclk`` edge, each one edge
later where the rise meets an edge. While ``clk`` logic is in reset,
``desc_ready``, ``din_ready``, ``din_req_valid``, ``rel_valid``,
``chN_cmd_valid``, ``chN_dat_valid`` and ``chN_dat_last`` are 0. While
``pclk`` logic is in reset, ``apb_pready`` is 0.

``rst_n`` alone abandons all work in flight: queued descriptors, slots,
staged data and retention entries are dropped with no release. It also
clears ``CHn_REJECTS``, ``CHn_FAILS``, ``CHn_PROGRAMS`` and ``CHn_STATUS``
[26:0], and reads show this from the first snapshot captured after the
reset. Until then reads return values captured before the reset, also from
a snapshot that was still in flight when the reset ended. The buffer
manager and the four FICs must be reset with ``rst_n``: the buffer manager
sends no beat of an earlier request afterwards, and each FIC drops partial
pages and returns no status for commands taken before the reset. The
``CHn_CFG`` registers on the ``pclk`` side keep their value. In reset every
channel is disabled, and when the reset ends the ``clk`` side asks for every
``CHn_CFG`` value again and loads it. Until that first load has landed a
channel takes no descriptor and starts no wordline. A channel out of reset
is between wordlines, so the load lands within the bound above, 32 ``pclk``
cycles plus 24 ``clk`` cycles after ``rst_n`` rises (after the later rise,
where both resets were asserted). Descriptors sent meanwhile stay queued
in order and are not offered to the channel before its load, so
``CHn_STATUS`` counts them as queued and not as deferred. The ``pclk``
domain must therefore be running and out of reset for any channel to take
a descriptor after ``rst_n``. Once every load has landed, traffic does not
need ``pclk``, and while it is stopped the status registers keep their last
snapshot. A channel whose ``CHn_CFG`` reads 0 stays disabled throughout. A
write that was in flight when ``rst_n`` fell is not lost, since the value
that is loaded again is the one that ``CHn_CFG`` holds.

The ``pclk`` side learns of ``rst_n`` only through the reload request and
its synchronizer. A read of ``CHn_STATUS`` that starts 5 ``clk`` cycles
plus 4 ``pclk`` cycles (45.6 ns) after the fall of ``rst_n``, or later,
returns load pending = 1 until the reload of every channel has landed. A
read that starts earlier is outside that rule: it returns the flag as the earlier
loads left it, which can be 0 while the reset has already disabled the
channel.

``presetn`` alone resets the APB registers, and the ``CHn_CFG`` registers
read 0x3. When the reset ends, a load of 0x3 starts for every channel, and
each channel takes it at its next wordline boundary. Every ``CHn_STATUS``
reads load pending = 1 from the first cycle after the reset until that
load has landed. Work under way is not
changed by it, and a channel that was disabled takes descriptors again once
the load has completed. A write that was in flight when ``presetn`` fell can
still be loaded first, and the load of 0x3 then replaces it.

After either reset ends, the first access is served normally: a transfer
offered in the first cycle after the domain leaves reset waits only for its
``ready``.

In ``shift`` mode (``test_mode`` = 1) both reset synchronizers are bypassed,
so the tester drives reset directly.

Hazards and their outcome
-------------------------

.. list-table::
   :header-rows: 1

   * - where requests meet
     - outcome
   * - two descriptors for one slot
     - taken one at a time in offer order; the second sees the first
   * - last free slot or records
     - the earlier offer takes them; the later one is deferred
   * - two complete wordlines on one die-plane
     - the lower block in round-robin order goes first; order is free
   * - retention entries
     - a new chain waits while 31 entries wait for a successor
   * - staging bank written and read in one cycle
     - the write goes first, the read takes the next free cycle
   * - four requests at the merge
     - round-robin, one request per cycle
   * - several wordlines ready to release
     - order is free; the words of one wordline are consecutive
   * - reject and program release together
     - order is free
   * - reject with both reject credits in flight
     - the offer waits for a credit, and the gather offers nothing to any
       channel meanwhile

Scan
----

In functional use (``scan_en`` = 0, ``test_mode`` = 0) ``scan_in`` is
ignored and ``scan_out`` carries no function, so neither is timed at the
functional clock. A system may tie ``scan_in`` to any level and leave
``scan_out`` open.

In ``shift`` mode (``scan_en`` = 1, ``test_mode`` = 1, ``clk`` and ``pclk``
at 100 MHz) the chains shift on the rising edge. ``scan_in[4N+3:4N]`` and
``scan_out[4N+3:4N]`` are the four chains of partition N, ``scan_in[19:16]``
the top's four ``clk`` chains and ``scan_in[20]`` its ``pclk`` chain. The
ASAP7 scan flop has only an inverted output, so a chain may invert; the
chain lengths and polarities are listed by the flow in its scan report.
