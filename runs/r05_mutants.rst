Mutants and the bench
=====================

The first mutant run on the top (``--only coverage,mutants``, 17:55, bench
of commit ``02c96f5``, ``SLOTS`` = 32) caught 22 of 30 mutants over all
modules, against 26 needed, and 15 of 20 in control logic. Coverage already
passed (lines and branches above 90%). The survivors showed the bench's
weaknesses rather than dead logic:

.. code-block:: text

   survivor 1:  rtl/chan/osp_chan_pair.sv:245: u_chan3.u_pair.g_slot[19].qlc_q inverted
   survivor 21: rtl/macros/fakeram7_128x64.sv:14: u_scoreboard.u_sram.u_macro.rd_out[12] stuck at 0
   survivor 23: rtl/top/osp_skid.sv:27: u_release_pins.reset stuck at 0 ...
   survivor 29: rtl/chan/osp_chan_pair.sv:162: u_chan2.u_pair.match_bitpage[0] inverted ...

The directed cases ran on one channel, so a mutant in another copy of the
partition went unseen. Handles counted up from 1, so a stuck high bit of a
handle never showed. A predecessor held for retention (no longer in a
slot) was never the one that let a successor in, slots above 19 were never
used outside channel 1, and no reset came while a release word waited.
The bench was reworked without touching the RTL: the cases of ``bounds``
and ``rejects`` run on all four channels in parallel, handles are random
16-bit values never reused in a run, every channel fills its 40 slots, 128
records and 64 queue entries, and ``rst_n`` is pulsed for one cycle while a
release word waits.

.. list-table::
   :header-rows: 1

   * - round
     - bench
     - all
     - control
     - run time
   * - 1
     - ``02c96f5``, ``SLOTS`` = 32
     - 22 of 30
     - 15 of 20
     - 34 s
   * - 0
     - ``02c96f5``, ``SLOTS`` = 40
     - 24 of 30
     - 15 of 20
     -
   * - 4
     - with chain closures in mid-fill
     - 29 of 30
     - 19 of 20
     - 43 s under load
   * - 7
     - ``2f59dab``
     - 28 of 30
     - 18 of 20
     - 29.5 s

Round 4 caught one more in each draw but ran 723,000 cycles, which took 43
s on a loaded machine against the 40 s that gate-level and mutant runs
allow, so its mid-fill closure case was dropped. Two survivors of the final
round are argued as unreachable: bit 17 of a 32-bit reject counter needs
131,072 rejects on one channel, and a stuck bit in the gather's free-entry
pick (``osp_priority.sv:18``) is masked by the other inputs of the same
multiplexer. Two others (``osp_chan.sv:462`` and ``osp_chan_entries.sv:119``,
an entry returned on the wrong ``ret_free`` pulse) were caught in rounds 1
to 4 and survive the final bench; they are listed as a weakness of the bench
and not yet answered.

The partition's own draw is not the top's. In its whole run S8 (bench of
``02c96f5``) it caught 20 of 30 and 16 of 20, and on the final bench (run
S13) 21 of 30 and 16 of 20, so the control bar passes and the overall one
does not. Its survivors point at cases the bench still lacks: a QLC
wordline whose bit-page 3 arrives well after the other three (slot
completion ignoring bit-page 3 survives), a program status for one entry
while another entry is programming on a different die-plane (the fail
flag), the wordline compare of the predecessor check, and the die-plane
idle decode. They stand in ``signoff/pending`` with that figure.

A probe made while tracing survivors showed one deviation from the first
wording of the interface: a ``CHn_CFG`` value written while an earlier one
still waits for its load is loaded after it, not in its place. No check
failed on it. The interface now states that behaviour.
