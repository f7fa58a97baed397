Moshi-OSP design review
=======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They tried to break it by working concrete cases
through it step by step and by recomputing its budgets, and they reported
only faults that they could show with a failing case. Rows DR-1 to DR-11 come
from the first plan and rows DR-12 to DR-16 from the review of the corrected
plan. The later rows come from the protocol models and from the reviews of
each release's work, as the paragraphs below the table say. Each fix is
part of the Moshi-OSP plan and, where it can be seen at the ports, of the
Moshi-OSP interface. A row is closed only when the test or run that covers
it exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 10 6

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - With the scoreboard direct-mapped at two entries per die-plane,
       wordline 5 of block X and wordline 9 of block Y program on one
       die-plane and fill both entries. Their successors cannot program, and
       neither entry is released until they do, so the die-plane hangs.
     - high
     - The 32 entries of a channel form a pool that its partition
       allocates. A first wordline of a block programs only while fewer than
       31 entries wait for a successor.
     - bounds
     - closed
   * - DR-2
     - With ``SLOTS`` = 48 and QLC traffic, 42 slots holding three bit-pages
       and two holding one use all 128 records. No fourth bit-page can then
       be stored, so no slot ever completes.
     - high
     - A slot reserves the records of its whole wordline when it opens, and
       a miss that the free records cannot cover is deferred.
     - bounds
     - closed
   * - DR-3
     - With the slots of channel 0 full of incomplete wordlines, its gather
       queue fills with deferred descriptors that are offered round and
       round. The bit-page that would complete a slot waits at ``desc_``,
       whose low ready also stops channels 1 to 3.
     - high
     - A descriptor stays in the gather SRAM until it is accepted. A
       deferred one is marked and offered again only after ``dsc_freed``.
       The FTL keeps at most ``SLOTS`` wordlines partly sent per channel.
     - bounds
     - closed
   * - DR-4
     - With the slots full, the bit-pages of wordline 4 are deferred, a slot
       frees, and wordline 5 completes first. A scheduler that sees only
       die-plane states would program 5 before 4, which NAND forbids.
     - high
     - A miss for wordline n > 0 opens a slot only when n-1 is in a slot or
       held for retention. A complete wordline waits until n-1 is held.
     - rejects
     - closed
   * - DR-5
     - A ``presetn`` alone in mid-page sends the reset value of the
       configuration through per-bit synchronizers. A two-bit field can read
       a value that was never written, and a cleared enable cuts a page
       short.
     - high
     - The ``clk`` side of the configuration is held in ``clk`` registers
       that only ``rst_n`` resets. They load through one synchronized
       request and acknowledge while the channel is between wordlines.
     - retention, bounds
     - closed
   * - DR-6
     - A second descriptor for a bit-page that is already set, a cell-mode
       mismatch, or bit-page 3 on a TLC slot takes a record, and one of the
       two handles is never released.
     - high
     - Such a hit writes no record. Its handle is released with the reject
       code and counted in ``CHn_REJECTS``.
     - rejects
     - closed
   * - DR-7
     - A chunk burst writes the bank pairs on alternate cycles, and an output
       read on a fixed two-cycle beat can keep landing on the pair being
       written. About 13 words a chunk are lost and a page takes about
       4,300 cycles.
     - high
     - Bit 0 of the beat address picks the pair. A read-ahead buffer of at
       least two words lets a read take any cycle in which its bank is free.
     - workload
     - closed
   * - DR-8
     - Four 256x64 SRAMs stacked in one column are 168 um tall, more than
       the 158 um partition of the first plan.
     - high
     - The staging banks stand in two columns of two, one along each side,
       with their pins facing inward.
     - partition placement, floorplan check
     - closed
   * - DR-9
     - A 2:1 outline with 158 um partitions left a 17 um north strip,
       against a 256x64 SRAM of 16.72 um on its side and no room for the
       hold buffers on its inputs.
     - high
     - The strip was widened, and after DR-16 it is about 46 um. The
       partition is about 86 x 147 um and the top about 394 x 203 um.
     - floorplan check
     - closed
   * - DR-10
     - In a 17 um strip, separate descriptor buses, a returned-descriptor
       bus, the data-in broadcast and the request and retention groups need
       about 560 east-west tracks, against about 620 on M4 and M6.
     - medium
     - The strip is wider, the four partitions share one descriptor bus
       with a valid each, and descriptors are never returned because they
       stay in the gather SRAM.
     - floorplan check, top placement
     - closed
   * - DR-11
     - Returned beats carry only their channel, so after ``rst_n`` alone a
       beat of a request issued before the reset would pass as data of a
       new one.
     - low
     - The buffer manager is reset with ``rst_n``, and each ``clk`` ready
       and valid is low during reset. Moshi-OSP interface, Resets, states
       both.
     - bounds, random
     - closed
   * - DR-12
     - Wordlines 0 of new blocks can fill every slot while 31 entries wait
       for a successor. None of them may program and the continuations find
       no slot, so the channel hangs although the FTL kept its first bound.
     - high
     - The FTL also keeps at most 31 blocks open per channel. A block counts
       from its first descriptor until the release of its last wordline.
       The bench traffic keeps this, and one run works at the limit.
     - bounds
     - closed
   * - DR-13
     - A failed program status had no defined outcome. Taken as not
       programmed, it leaves the rest of the block waiting forever.
     - high
     - A failed program counts as programmed for ordering. Its entry's
       failed flag is set and its pages are released with the fail code
       whatever the verify returns.
     - retention
     - closed
   * - DR-14
     - One late bit-page can be locked out behind a gather queue full of
       deferred descriptors, while the slots wait for it.
     - high
     - The FTL sends every bit-page of a wordline before any bit-page of the
       next wordline of the same block. The bench traffic keeps this, and
       the run that breaks the bound shows the stall.
     - bounds
     - closed
   * - DR-15
     - After ``rst_n`` alone, a status from the flash for an earlier program
       could complete a new one, and a partial page could shift the data of
       the next page.
     - high
     - The FICs are reset with ``rst_n``. They drop partial pages and return
       no status for earlier commands, as Moshi-OSP interface, Resets,
       states.
     - bounds, random
     - closed
   * - DR-16
     - The plan laid the top SRAMs on their side, but a FinFET kit allows no
       90-degree macro rotation because fins and gates run one way.
     - high
     - SRAMs are placed only in R0, R180, MX or MY. The north strip is about
       46 um tall to hold an upright 256x64 SRAM, the partition is about
       86 x 147 um at the same area, and the top about 394 x 203 um.
     - floorplan check
     - closed
   * - DR-17
     - With fewer records than four for each open block, 2 QLC blocks and 5
       records deadlock: one slot reserves its records, the other block's
       bit-pages are deferred and fill the queue ahead of the pages that
       would complete the first.
     - medium
     - The plan states the sizing rule, records at least four times the
       open-block limit. 128 records against 31 open blocks leave four
       spare.
     - bounds (all 128 records filled on every channel), model
       ``msg-short-records``
     - closed
   * - DR-18
     - A duplicate bit-page that arrives before the genuine one completes
       the wordline, which programs. The genuine page then misses every
       slot, opens one that never completes and is never released, and the
       channel can stall. A reject held back for lack of a credit can be
       overtaken the same way.
     - medium
     - A miss whose tag matches one of the partition's retention entries is
       rejected and counted in ``CHn_REJECTS`` instead of opening a slot.
       A reject that finds no credit holds its offer until a credit
       returns, so nothing overtakes it. The tag compare sits in the check
       stage beside the predecessor lookup, off the pairing loop. The
       outcome of the fault is stated in the interface.
     - model ``msg-faults``, ``msg-faults-fixed``; bench run ``faults``
       (parts 2 and 3, on every channel)
     - closed
   * - DR-19
     - A bit-page with the wrong cell mode that reaches an empty slot first
       sets the slot's mode, so the correct pages are rejected and the slot
       never completes.
     - low
     - No fix, the outcome is stated in the interface. Only the descriptors
       carry the cell mode and TLC and QLC blocks share a die-plane, so a
       per-channel mode would drop mixed traffic, a per-block mode would
       need a table of every block, and the first page of a block has
       nothing earlier to be checked against.
     - model ``msg-mode-mismatch``; bench run ``faults`` (part 1, on
       every channel)
     - closed, outcome stated
   * - DR-20
     - The record SRAM is single-ported, but the plan lets the pairing loop
       write a record in the same cycle as the sequencer reads one.
     - high
     - The pairing write takes the port and the sequencer's read waits a
       cycle, as the partition RTL does.
     - model ``pipe``, ``pipe-record-port``; every bench run
     - closed
   * - DR-21
     - Release 1.0: ``CH0_CFG`` = 0x1 (verify off), then ``rst_n`` alone.
       The channel returns to 0x3 while ``CH0_CFG`` still reads 0x1, and
       channel 0 verifies every wordline. ``CH2_CFG`` = 0x0 (disabled),
       then ``presetn`` alone. ``CH2_CFG`` reads 0x3 while channel 2 keeps
       0x0 and defers every descriptor.
     - medium
     - Release 1.1. The ``clk`` side raises a reload request in reset and
       holds it until a request that carries all four channels has been
       captured, and the ``pclk`` side then sends every ``CHn_CFG`` value
       again. A ``presetn`` marks every channel, so the reset value 0x3 is
       sent. Both go through the existing request and acknowledge, with one
       new two-stage synchronizer for the reload request. The interface
       states the outcome and the bound on a load in flight.
     - bench run ``config_resets``, which fails on release 1.0; sign-off
       run S37 (crossings)
     - closed
   * - DR-22
     - Release 1.1: a ``CHn_CFG`` write that is waiting when the reload
       request is seen goes first with its own channels only, and the
       request for all four channels follows one handshake (7 ``pclk``
       cycles) later, about 18 ``pclk`` cycles after the reset ends.
     - low
     - No change. The delay is inside the stated bound of 24 ``pclk`` and
       16 ``clk`` cycles. Release 1.2 could fold the reload into the start
       of a request, but that would change the start logic that every
       request data and mask register follows, for no gain inside the
       bound, so the crossing stays as release 1.1 signed it off.
     - bench run ``config_resets`` (a write in the first cycle after
       ``rst_n``)
     - closed, outcome stated
   * - DR-23
     - Release 1.1: ``CH2_CFG`` = 0x0, then ``rst_n`` alone. Until the
       reload arrives (about 17 ``pclk`` cycles), channel 2 runs with 0x3
       and can accept descriptors.
     - low
     - Release 1.2. The partition's loaded configuration resets to
       disabled, so after ``rst_n`` alone or both resets a channel defers
       every descriptor and starts no wordline until its first load, which
       the reload of DR-21 sends within the stated bound. The gather offers
       nothing to a channel after reset until the freed pulse that the load
       raises (DR-29). The interface states the outcome and the bound.
     - bench run ``config_window``, which fails on release 1.1;
       ``osp_chan_edge_tb``
     - closed
   * - DR-24
     - Power-up with ``rst_n`` released before the ``pclk`` domain has
       reset its request register (the bench's order): the ``clk`` side can
       capture an unknown request, and in release 1.0 a channel could keep
       that value until the first write.
     - low
     - In release 1.1 the end of ``presetn`` sends the reset value of every
       channel, which replaces anything captured before. The interface asks
       for both resets at power-up and sets no order.
     - bench (every run starts so); reset check on the RTL
     - closed
   * - DR-25
     - Release 1.2: the partition's own bench holds ``cfg_valid`` at 0 and
       expects an accept 40 cycles after each reset. With a channel that
       waits for its first load, every offer is deferred, and the
       partition's bench and gate-level runs fail.
     - high
     - The bench loads 0x3 after each reset and waits for the acknowledge,
       and gains a case in which an offer before the first load is
       deferred and then accepted once the load has landed.
     - ``osp_chan_edge_tb``
     - closed
   * - DR-26
     - Release 1.2: an outcome asked after a write or ``presetn`` alone
       ("no descriptor under the old value") cannot hold. A load lands only
       at a wordline boundary and a write crosses the synchronizer first,
       so a channel can run under its previous value for thousands of
       cycles while ``CHn_CFG`` already reads the new one.
     - high
     - The outcome of DR-23 holds after ``rst_n`` alone or both resets.
       After a write or ``presetn`` alone, the interface's rule for loads
       in flight stands.
     - interface, Configuration and Resets; bench run ``config_resets``
     - closed, outcome stated
   * - DR-27
     - Release 1.2: spare flops against the scan stitch. Created after the
       stitch, they are missing from the placed database that CI checks.
       With a clock held by a tie cell they stop the stitch and fail the
       flow's check of unclocked registers, and with a clock they can be
       taken into a chain.
     - high
     - Spares are made after global placement and before the stitch, on a
       clock net of their domain with their data inputs tied. The stitch,
       the scan targets and the scan shift leave them out by name and
       count them.
     - CI's floorplan check and its refusal test; scan shift check
     - closed
   * - DR-28
     - Release 1.2: a decap budget taken from a whole cycle's charge. A
       partition cycle draws about 39 pC, which needs about 1.1 nF against
       a 5% droop, while the partition's free rows hold at most about
       100 pF.
     - medium
     - The need is derived from the charge that on-die capacitance must
       give at a clock edge, counting idle logic, and capped at the free
       area. Capacitance and leakage of the kit's decap cells come from a
       simulation of its cell netlist, as estimates.
     - decap report of the final stage (plan, Decoupling capacitance)
     - closed, estimate
   * - DR-29
     - Release 1.2 with only the partition's reset value changed: after
       ``rst_n`` the gather offers channel 0 handles 0x100 to 0x108, the
       channel defers 0x100 to 0x107 before its first load, and 0x108,
       already on the bus when the load lands, is accepted first. The
       first descriptors after every reset are thus reordered, and bench
       run ``faults`` fails, since a TLC bit-page now reaches an empty
       slot ahead of the wrong-mode page that the FTL sent first.
     - high
     - Each gather queue holds a flag that reset clears and its
       partition's first freed pulse sets, and offers nothing while it is
       clear. The first load raises that pulse, and nothing else can
       raise it earlier, so queue order is kept.
     - bench runs ``faults`` and ``config_window``
     - closed
   * - DR-30
     - Release 1.2: with ``presetn`` held or ``pclk`` stopped after
       ``rst_n``, no channel is loaded, every descriptor waits, and once a
       queue holds 64, ``desc_ready`` falls for every channel. In release
       1.1 the channels ran with 0x3 without ``pclk``.
     - low
     - No change. The interface states that the ``pclk`` domain must run
       and be out of reset for a channel to take descriptors after
       ``rst_n``.
     - interface, Resets
     - closed, outcome stated
   * - DR-31
     - Release 1.2: channel 1 is in the program-setup of a QLC wordline and
       its FIC holds ``ch1_cmd_ready`` low for 20 us. Firmware writes
       ``CH1_CFG`` = 0x0 and reads 0x0 back and an unchanged
       ``CH1_STATUS``, while the channel runs with 0x3 and keeps taking
       descriptors until its FIC resumes. No register tells when a load
       is in force.
     - medium
     - Release 1.3: ``CHn_STATUS`` [27] is a load pending flag, defined by
       loads, and [31:28] a revision that reads 0x1. A metal-only ECO on
       the 1.2 top's spare cells.
     - bench run ``load_pending``, the load pending check of every run
     - closed
   * - DR-32
     - Release 1.3 plan: a ``[frozen]`` layer list that names the layers
       the patch may change. ``frozen`` holds the layers that it names, so
       the first spare input lifted off its tie on M1 fails, and M6 to M9
       go uncompared.
     - high
     - ``layers`` names the layers that the patch leaves alone: V5 and M6
       up to M9. The patch keeps to M1 to M5, and the grid and IR drop
       checks judge the supply shapes on M1, M2 and M5.
     - the ECO top's ``frozen`` item
     - closed
   * - DR-33
     - Release 1.3 plan: the ``pclk`` side learns of ``rst_n`` only through
       the reload synchronizer, while the channel is disabled within 4
       ``clk`` cycles. A ``CH0_STATUS`` read in the first ``pclk`` cycle
       after a 6.25 ns reset pulse returns 0 in bit 27 while channel 0 runs
       0x2.
     - high
     - The interface states that reads starting 5 ``clk`` cycles plus 4
       ``pclk`` cycles after the fall of ``rst_n`` or later return 1, and
       what earlier reads return. The bench's check skips those.
     - bench run ``config_resets``, with the check active
     - closed
   * - DR-34
     - Release 1.3 plan: a bit defined by values. With 0x3 running, a write
       of 0x0 then 0x3 mid-wordline makes ``CH1_CFG`` and the running value
       agree, so the bit reads 0, and then 0x0 lands at the boundary and
       disables the channel for about 9 ``clk`` cycles.
     - high
     - The flag is defined by loads. It is set by a write or reset and
       cleared only by a snapshot that started after the acknowledge of
       the request that carried the load, which the turns of the two
       handshakes ensure without a flop.
     - bench run ``load_pending`` (write-then-revert case), and the fault
       copy with a value compare
     - closed
   * - DR-35
     - Release 1.3 plan: an assertion on the partition's loaded value
       reaches inside ``dut``, which the ``design`` check refuses.
     - high
     - The check is made at the ports, from the bench's model of each
       channel's loads.
     - ``design``, every bench run
     - closed
   * - DR-36
     - Release 1.3 plan: the smallest design needs the 4 ``clk`` and 4
       ``pclk`` spare flops beside the APB registers, so a guard flop has
       no room, and the scan shift check refuses any chain that holds a
       spare.
     - medium
     - The guard costs no flop. The ECO writes the list of spares that it
       uses, which the scan shift check, the floorplan check and the Vt
       report read. The four ``pclk`` flags join chain 20. The four
       ``clk`` flags use their scan multiplexer for the snapshot's capture
       and stay out of the chains.
     - change list (``runs/r13_release_1_3.rst``), scan shift check of the
       ECO top
     - closed
   * - DR-37
     - Release 1.3 plan: a revision in ``ID`` would patch the package that
       the partition also compiles, and so change a partition source.
     - medium
     - The revision is a constant of the top's APB registers, read in
       ``CHn_STATUS`` [31:28]. The package is not patched.
     - the partition's ``levels`` and ``lock`` items
     - closed
   * - DR-38
     - Release 1.3 change: ``CH1_CFG`` = 0x0 written in the ``pclk`` edge at
       which a snapshot request rises, and 0x3 three cycles later. The
       request waits for the snapshot and starts with 0x3 alone, so 0x0 is
       never loaded, against the interface's rule that a later write is
       loaded after the earlier one (223 of 400 such pairs between
       wordlines, none in release 1.2).
     - medium
     - No change in the RTL, since a fix costs a ``pclk`` flop. The
       interface states that writes of one channel made before the first
       one's request starts are carried by one request with the newest
       value, and its example covers both outcomes.
     - interface, Configuration and status registers; bench run
       ``load_pending``
     - closed, outcome stated
   * - DR-39
     - Release 1.3 change: ``CHn_CFG`` writes 7 ``pclk`` cycles apart or
       closer hold off every snapshot, since one starts only while no load
       waits. Over 20 us of such writes no copy was made, against the
       stated age of about 1 us.
     - low
     - No change. The interface states that each load request holds the
       next snapshot back, and that the age of about 1 us holds while
       writes are at least 1 us apart.
     - interface, Configuration and status registers
     - closed, outcome stated
   * - DR-40
     - Releases 1.2 and 1.3: a newer value of one channel follows an
       earlier one 8 ``clk`` cycles after it lands, not the stated 9.
     - low
     - The interface states at most 9 ``clk`` cycles.
     - interface, Configuration and status registers
     - closed
   * - DR-41
     - Release 2.0 work order: the locked testbench checks the load bound
       (32 ``pclk`` + 24 ``clk`` cycles), the window after the fall of
       ``rst_n``, the clear bound (13 ``pclk`` + 11 ``clk``), the
       configuration bound and the model's staged and first-accept cycles.
       A register added between a load and the status snapshot to fix a
       ``u_status`` path moves the clear bound to 13 + 12, and a read in
       the extra cycle fails the bench's limit of 142.2 ns.
     - high
     - Those figures are frozen for release 2.0. A timing fix that would
       move one is not made. No path needed one in P3, P4, S53 or S54.
     - every bench run (S55, S57)
     - closed
   * - DR-42
     - Release 2.0 work order: the scan pins keep their delays in
       ``func``, and a scan flop's scan input stays timed with ``scan_en``
       at 0. Release 1.3's slack less the 138.9 ps of the shorter period leaves
       ``scan_in[14]`` into partition 3 at +2.4 ps against its 20 ps
       margin and partition 0's ``scan_out[2]`` at +41.5 ps against 85 ps,
       about -42 ps in flat timing. The flow's own mode times ``scan_en``
       and ``test_mode`` the same way.
     - medium
     - Scan pins are judged in ``shift``. In ``func`` both levels
       false-path every path from ``scan_in`` and to ``scan_out``, with
       the reason written beside the exception. The flow's mode, which
       leaves the test pins free, drops only the setup of paths from
       ``scan_en``, ``test_mode`` and ``scan_in`` and to ``scan_out``, and
       keeps their hold. Without it the first routed top read -151 ps on
       ``test_mode`` into the ``pclk`` load pending flags.
     - ``func`` timing of both levels (S55, S57); flat timing F12
     - closed
   * - DR-43
     - Release 2.0 work order: with the port budgets kept in picoseconds,
       release 1.3's slack less 138.9 ps gives ``u_req_pins`` an input and
       an output slack that sum to -37.4 ps against 105 ps of margins, and
       ``u_release_pins`` is 38 ps short. Clock skew only moves slack
       between the two paths of one pin register.
     - medium
     - The trial's class table reads each class after its margin, and the
       sum of each pin register's input and output slack against both
       margins together. P4's lowest sum is 256.8 ps at ``u_req_pins``,
       so the expected fixes (a registered ``din_req_ready``, a shorter
       ``u_gather`` path) were not made. Routed, the top's pin registers
       sum to 120.3 ps or more (``u_desc_port``). The worst output,
       ``din_req[6]``, reads +67.9 ps with the views against its 85 ps
       margin and +36.1 ps flat (F12). Holding the request and release
       registers over their pins (X1) cost 20 ps of the top's setup and
       was not taken.
     - class table of P4; the top's slack in S57; flat timing F12
     - closed
   * - DR-44
     - Release 2.0 work order: the release asked for no open row in
       ``signoff/pending``, while its fallback let a missed target stay
       there as a row, which gives SIGNOFF OPEN.
     - medium
     - Release 2.0 is cut only at SIGNOFF PASS at both levels. Otherwise,
       after three different attempts at a target, it is cut from the best
       routed database with the row listed, and the README states that the
       level is not signed off.
     - the README's status; the release run of ``379d05a`` (S60, S61,
       both SIGNOFF PASS)
     - closed
   * - DR-45
     - Release 2.0 work order: sign-off bars synthesis at 1.5 times the
       ``cells`` setting, so 46,000 and 28,000 allow 69,000 and 42,000
       cells.
     - low
     - No change. The setting stays at twice each level's estimate, as in
       the 800 MHz grade, and the comment in the limits says how it is
       read.
     - size check (S55, S57)
     - closed
   * - DR-46
     - Release 2.0: release 1.3's load pending flag and revision were a
       metal ECO on release 1.2's spare cells, and a new base built from
       the 1.2 RTL would drop them. The ECO kept the four ``clk`` flags out
       of the scan chains (80 stuck-at faults tested only through the
       function).
     - medium
     - The flags, the turns of the two handshakes and the revision are in
       the top's RTL, with release 1.3's function and cycle figures. The
       four ``clk`` flags are ordinary registers in the top's ``clk``
       chains, so every register of both levels is in a chain.
     - bench run ``load_pending``; the fault copies of the load pending
       check; scan shift check (21 of 21 chains)
     - closed
   * - DR-47
     - Release 2.0: ``clk`` at 1.111 ns leaves 1,073 ps after uncertainty,
       and the outside delays stay in picoseconds, so the budgets of the
       800 MHz grade no longer hold. Every top budget is 139 ps shorter
       (``desc_`` 393 ps, ``din_`` and ``rel_`` 448 ps, ``chN_`` 633 ps),
       and inside the partition 573 ps remain on ``ch_`` and 473 ps on the
       north edge.
     - high
     - The plan's budgets are restated at 1.111 ns, the margins kept with
       their reasons, and trial placements of both levels read every class
       against its margin before the layout. Every class met its margin,
       so no RTL change was made for timing.
     - P3, P4, S53, S54; the whole sign-off runs S55 and S57
     - closed
   * - DR-48
     - Release 2.0: a TLC wordline's read-verify passes and its first
       release word is taken, then ``rel_ready`` stays 0 with the word of
       bit-page 1 waiting. A second bit-page 1 of that wordline, with a new
       handle, misses every slot and is not rejected, because the entry was
       returned to the partition when its last word entered the two-word
       release pin register. It opens a slot that never completes, its
       handle is never released, and ``CHn_STATUS`` [26:21] reads 0 while
       the words wait. QLC fails the same way with two or three of four
       words taken.
     - high
     - The last word of an entry carries the entry's number through the
       pin register, and the entry goes back to its partition only when
       that word has been taken at ``rel_``, as a reject credit already
       did. A wordline is held for retention until then.
     - ``faults`` (its release_hold phase, also ``+test=release_hold``)
     - closed
   * - DR-49
     - Release 2.0: the FIC holds ``chN_cmd_ready`` at 0 on a wordline's
       last program-setup and returns a program status for that die-plane
       in the cycle before the program-confirm is first offered. The
       status is taken as the confirm's, so the read-verify follows before
       the program has ended and the wordline is released with the fail
       code. A verify status in the cycle before a read-verify is first
       offered is taken the same way. The die-plane entered its programming
       or verifying state at the edge that loaded the command into the
       ``ch_cmd`` register, the same edge at which the status pin register
       sampled the early status.
     - high
     - For one cycle after that edge the partition ignores a status for
       the die-plane whose confirm or read-verify was loaded. A status in
       the cycle of the first offer is in flight and taken.
     - ``faults`` (its early_status phase, also ``+test=early_status``)
     - closed
   * - DR-50
     - Release 2.0: the ``pclk`` side has seen the acknowledge of a status
       snapshot and copies at its next edge, and ``rst_n`` falls then for
       2 to 20 ``clk`` cycles. The reset cleared the request synchronizer
       and the snapshot unit's handshake flags, so the request, still high
       when the reset ended, was captured a second time, and the holding
       registers could change within the one-period bound of the copy
       (as little as 14 ps before the copy edge in the unit bench).
     - high
     - The request synchronizer is kept out of reset, and a capture waits
       until the request has been seen low since the reset ended, as in
       the configuration unit. A request still high then is acknowledged
       without a capture, so its copy holds the last capture before the
       reset. The configuration request, the other crossing with a
       handshake into ``clk``, already had that guard.
     - ``make test-snapshot-reset`` (the snapshot unit bench, 646
       ``rst_n`` pulses)
     - closed

Rows DR-17 to DR-20 come from the protocol models of the message flow and
of the partition's pipeline (``make model``), which were checked
exhaustively at small sizes. Rows DR-21 to DR-24 come from the review of
release 1.1's change against the interface, by a reviewer who had not
written it and who worked both failing cases, writes in the first cycle
after each reset and writes that meet each reset, cycle by cycle and in a
randomized simulation of the configuration crossing. Rows DR-25 to DR-28
come from a review of the plan for release 1.2 (a new base with spare cells
and decap, with the changes of DR-21 and DR-23 in the sources), and rows
DR-29 and DR-30 from the review of that change against the interface, by a
reviewer who had not written it. That review worked DR-23's failing case, a
write in the first ``pclk`` cycle after each reset, writes in flight when
``rst_n`` falls and during it, and both resets together and released up to
200 ns apart in either order, in a directed simulation of the top. No
channel took a descriptor or started a wordline before its first load. The
last first load came 9.5 ``pclk`` cycles after ``rst_n`` rose without a
write and 15.2 with one, inside the stated bound of 24 ``pclk`` plus 16
``clk`` cycles.

Rows DR-31 to DR-37 come from the work order of release 1.3 and from a
review of it by two reviewers working apart. Rows DR-38 to DR-40 come from
the review of the change against the interface, before the layout work, by
a reviewer who had not written it. That review worked DR-31's failing case,
the write-then-revert case, writes that meet each reset (``rst_n`` alone,
``presetn`` alone and both, with the write before, during and after each
edge), back-to-back writes to one channel and to several, and a read in
each phase of the snapshot handshake, in a simulation whose synchronizers
took two or three edges at random while the two clocks slid in phase. No
read returned 0 while a load of its channel was still to land, and no load
landed after a read of 0. It recomputed the bounds: a load is in flight for
at most 10 ``pclk`` plus 15 ``clk`` cycles after a write (stated 32 plus
24), and the flag falls within 12 ``pclk`` plus 11 ``clk`` cycles of the
last load (stated 13 plus 11).

Rows DR-41 to DR-45 come from the review of the work order of release 2.0,
the 900 MHz speed grade, by a reviewer who had not written it and who had
the requirements, the plan, the order, the new limits and the locked
testbench, with release 1.3's sign-off timing less the 138.9 ps of the
shorter period. Four of them are faults that the work could fall into.
DR-45 concerns a locked setting and is answered without a change. The same
review recomputed and found sound the reset window at 1.111 ns, the
longest crossing path against its bound of one ``clk`` period, the SRAM
power scaled to 900 MHz, the IR split and both levels' slack at 1.111 ns.
Rows DR-46 and DR-47 record the change itself.

Rows DR-48 to DR-50 are defects of release 2.0 that its bench did not
reach, each shown with its failing input cycle by cycle. Each has a test
that fails on release 2.0's RTL and passes on release 2.1's.

Recomputed in the first review and found sound: the top port budgets at
800 MHz (532, 587 and 772 ps), the retention path of five cycles with a
worst stage of about 460 ps at the slow corner, the pairing loop at an
estimated 0.7 ns, the 167 data-in nets in a 10 um channel, the pin count of
the south edge, and the IR split of 1.0% and 2.0%.

Tests and runs
--------------

The bench runs are selected with ``+test=NAME``. The names below are the
only place where the rows above are tied to a test, so a renamed run is
corrected here. Every row is closed on the bench of commit ``2f59dab``, whose
runs all pass on the RTL, and on the layouts of runs S8 and T4. The run
``slots`` was added later for the partition's mutant score, the run
``faults`` and the partition's own bench with the fixes of DR-18 and the
outcome of DR-19. Release 1.1 added ``config_resets`` and corrected the
``presetn`` cases of ``retention`` and ``bounds`` to its outcome, in the
patch of its ECO. Release 1.2 holds them in the sources, adds
``config_window``, and loads the configuration in the partition's bench
after each reset. The run ``planes`` answers a survivor of the partition's
mutant draw. Release 1.3 added ``load_pending`` and a load pending check in
every run, in the patch of its ECO, and release 2.0 holds them in the
sources. Release 2.1 adds the release_hold and early_status phases to
``faults`` (sign-off takes at most twelve runs, so each phase is also a run
of its own by name) and the snapshot unit bench.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - name
     - what it does
     - rows
   * - ``workload``
     - Streams TLC and QLC wordlines on all four channels at once within
       the FTL's bound, with the buffer manager always ready, and prints
       ``FIGURE page_cycles``. The flash model fails the run on an idle
       ``chN_dat`` cycle while data is staged.
     - DR-7
   * - ``retention``
     - Uncontended verify statuses, printing
       ``FIGURE release_latency_cycles``. Program fail, verify fail, both,
       a later wordline after a failed program, verify disabled, a
       one-cycle ``rst_n`` while a release word waits, and ``presetn``
       alone while a channel programs with verify off, after which the
       wordline in flight is verified, with an APB access in the first
       cycle after it and the next ``CHn_CFG`` write loaded.
     - DR-5, DR-13
   * - ``config_resets``
     - ``CHn_CFG`` against each reset, with traffic on all four channels:
       verify off on every channel and ``rst_n`` alone, with a write just
       before the reset and one that meets its fall, and descriptors in
       the first cycle after it; ``CH2_CFG`` = 0x0 with descriptors
       deferred and ``presetn`` alone, with a write just before it and an
       APB write as the first access after it; both resets together. After
       the bound of a load in flight, each channel is checked against the
       value that ``CHn_CFG`` reads (verify, deferral, starts). It fails on
       release 1.0.
     - DR-21, DR-22, DR-24
   * - ``config_window``
     - Channels 0 and 2, then 1 and 3, with ``CHn_CFG`` = 0x0 and ``rst_n``
       alone while the others stream. A whole wordline for each disabled
       channel is offered from the first cycle after the reset and the next
       one through the following 48 ``pclk`` cycles, with traffic on the
       other channels. The disabled channels must keep all six deferred
       (``CHn_STATUS``) and offer no command until ``CHn_CFG`` is written
       0x3, and must then program them and release every handle once. It
       fails on release 1.1.
     - DR-23
   * - ``bounds``
     - On every channel: 40 slots and 128 records filled, a QLC wordline
       deferred for records with a slot free, the gather queue at 64
       deferred descriptors and stalled as shown in ``CHn_STATUS``, then
       drained; 31 chains waiting with the 32nd held back and every
       chain's successor taken from a held predecessor, with failed
       program statuses among them; a ``CHn_CFG`` write in mid-wordline;
       ``presetn`` and ``rst_n`` alone in mid-traffic, with a descriptor in
       the first cycle after the reset.
     - DR-1, DR-2, DR-3, DR-5, DR-11, DR-12, DR-14, DR-15
   * - ``rejects``
     - On every channel: duplicate bit-page, cell-mode mismatch and TLC
       bit-page 3, more rejects than credits, the bit-pages of three
       consecutive wordlines shuffled with wordline n+1 in a lower slot
       than n, the register map and channel enable.
     - DR-4, DR-6
   * - ``random`` (seeds 1 and 2)
     - Random traffic within the bound with random 16-bit handles, stalls
       on every ready, ``rel_ready`` held low for up to 4,000 cycles and
       gaps on ``din_``, checked against the reference model.
     - DR-11
   * - ``slots``
     - On every channel, with the low slots held by half-sent wordlines:
       a block's wordlines 0 to 3 in slots 14 to 17, each finding its
       predecessor in a slot; a QLC wordline in slot 16 that waits for its
       bit-page 3; programs from slots 21 and 30, the latter after a
       rejected duplicate; eight retention entries in use with
       ``rel_ready`` low, with statuses of the wrong kind during programs
       and verifies, and ``chN_dat_ready`` pauses near chunk ends while
       the staging is full. ``rst_n`` alone separates the steps, with the
       next descriptors offered in the first cycle after it.
     - DR-4, DR-6, DR-7, DR-11
   * - ``faults``
     - On every channel: a first bit-page of the wrong cell mode and the
       rejects that follow; the counterexample of model check
       ``msg-faults`` (a duplicate bit-page ahead of the genuine one, and a
       third reject that holds its offer with ``rel_ready`` low); late
       bit-pages after a wordline's program status, during its verify and
       while its release waits; then ``rst_n`` alone. Its first
       descriptors are offered before the first load after power-on, so it
       fails if they are taken out of queue order. Two more phases follow,
       each after ``rst_n`` alone: early_status (on every channel, program
       and verify statuses with the fail bit two and one cycles before the
       first offer of the confirm or read-verify, which must be ignored,
       and statuses in the cycle of the first offer, which must be taken)
       and release_hold (a second bit-page 1 sent while one to three
       release words of its wordline wait at ``rel_``, TLC and QLC, which
       must be rejected, with ``CHn_STATUS`` [26:21] counting the entry).
       ``+test=early_status`` and ``+test=release_hold`` run each alone.
     - DR-18, DR-19, DR-29, DR-48, DR-49
   * - ``load_pending``
     - With traffic on the other channels: the write-then-revert case on
       channel 3; on every channel in turn, a QLC wordline held at its
       third program-setup for 20 us while ``CHn_CFG`` is written 0x0,
       with ``CHn_STATUS`` read until bit 27 falls and no wordline started
       after that read until 0x3 is written again; ``rst_n`` alone with
       reads during the reset, and ``presetn`` alone with ``CHn_STATUS``
       as the first access. The load pending check of every run judges
       each read at the ports against the stated bounds.
     - DR-31, DR-34, DR-38, DR-46
   * - ``planes``
     - On all four channels at once, one TLC wordline on each of the 16
       die-planes, each the only and last wordline of its block, in a
       shuffled order. Every die-plane of every channel must take exactly
       one program-confirm and one read-verify at its command port, and
       every handle is released once. It catches mutant 21 of the
       partition's draw (bit 1 of the state of die 7 plane 0 stuck at 0),
       which the other runs miss because their traffic seldom reaches that
       die-plane. Every one of those wordlines also gets a failing program
       status in the cycle before its program-confirm is first offered and
       a failing verify status in the cycle before its read-verify is first
       offered, both to be ignored, timed from a first wordline that
       measures the two delays. It is about 213,000 cycles long, since 51
       pages of 4,096 words must pass each channel.
     - DR-49
   * - snapshot unit bench
     - ``make test-snapshot-reset``: the APB, configuration and status
       units alone at 1.111 and 10 ns, through 646 ``rst_n`` pulses of 2 to
       20 cycles placed after the ``pclk`` side has seen the acknowledge,
       after the ``clk`` acknowledge, after a snapshot request and after a
       configuration request. It counts captures for each request and
       fails on a change of the holding registers within a ``clk`` period
       of a copy. Not a sign-off bench, since it is not a bench of the top.
     - DR-50
   * - ``osp_chan_edge_tb``
     - The partition alone at its ports, around resets: each offer gets
       exactly one answer, answers and retention events are quiet in reset,
       and each entry's events come in order. After each reset a whole
       wordline is deferred until the first configuration load, whose
       acknowledge comes once and raises ``dsc_freed``, and a load held
       through a reset lands in its first cycle. Sign-off runs it as the
       partition's extra bench.
     - DR-11, DR-18, DR-23, DR-25
   * - floorplan check
     - The project's script on the placed design and the flow settings
       (utilization, keep-outs, pin sides, macro orientation, chains,
       routing layers).
     - DR-8, DR-9, DR-10, DR-16
   * - partition placement
     - The partition taken through global placement in CI, which fails on
       an illegal macro.
     - DR-8
   * - top placement
     - The top's global route, whose congestion report covers the strip.
     - DR-10
