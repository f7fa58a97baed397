Partition clock tree, routing and first sign-off checks
=======================================================

The partition went through clock tree, global route, detailed route, fill
and ECO in seven runs between 17:00 and 18:35. Figures are the flow's own,
on its extraction, unless marked as sign-off's.

**SRAM clock pins (B1, B2).** Hanging the SRAMs on the nearest register's
leaf net gave 1,144 hold buffers in one pass. A fakeram clock pin is 25 fF,
which slowed its leaf by about 50 ps and the registers on it with it, so the
worst SRAM clock came to 336 ps against 265 to 284 ps at the registers. We
gave each SRAM its own BUFx12 from the parent net of the nearest register's
leaf, which brought the SRAM clocks to 280 to 301 ps. The next tree showed
hold buffers at the head of long SRAM address nets (one address net feeds
banks 2 and 3, 68 um apart) breaking the slew limit, 434 ps at a weak delay
cell. Delay cells are now used in the first hold pass only, slew repair
follows, and a second pass uses plain buffers.

About 1,100 of the 1,300 hold buffers sat on input ports. Port budgets count
from the mean clock arrival with 5% OCV on a 265 ps tree, so each input
needs about 60 ps of hold delay at SS, exactly as sign-off times it.

**Router markers on the port pins (B3).** The first detailed route left 416
markers, RightWayOnGridOnly on every M5 port pin and two M4 spacing faults
at SRAM pins. The pins sat on the LEF pitch with offset 0, while the tracks
start 12 nm in, and the lowest pins of banks 2 and 3 abutted the obstruction
of the banks below. Pins are now placed on the block's own M5 track grid and
the two banks of a column stand 1.2 um apart. The next route had none.

**Port buffers (S1, S2).** Sign-off's electrical check failed on nine input
ports that met logic with no buffer, and then on three scan outputs whose
last flop also drives logic. The flow now buffers every input and output
port before repair.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - SS setup
     - SS hold
     - FF hold
     - router violations
     - area (um2)
   * - B4
     - ``SLOTS`` = 32, 16:33
     - +105.8 ps
     - +18.0 ps
     - +8.5 ps
     - 0
     - 7,190
   * - B6
     - ``SLOTS`` = 32, 17:19, port buffers
     - +94.5 ps
     - +38.8 ps
     - +11.9 ps
     - 0
     - 6,962
   * - B7
     - ``SLOTS`` = 40, 17:59
     - +125.7 ps
     - +36.9 ps
     - +11.2 ps
     - 0
     - 7,324

Sign-off's slack check on B4 read setup +116 ps and hold +9 ps, within 10 ps
of the flow's own figures, and its slack, electrical and clock checks passed
on B6. The ECO stage was forced once, with a 130 ps setup margin, on a copy
of B5: 124 endpoints repaired, 0 router violations, and setup from +94.5 to
+130.1 ps. With nothing to repair it writes its input unchanged.
