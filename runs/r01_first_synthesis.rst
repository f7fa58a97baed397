First synthesis and the slot count
==================================

The first synthesis of both levels ran on the complete RTL with
``SLOTS`` = 32, at the slow corner with RVT and LVT cells only, flops mapped
to the scan-ready ``DFFHQN`` family and clock-gate wrappers mapped to
``ICGx1``. The partition came to 20,866 cells, about 2,100 under its
estimate of 23,000, while the top came to 17,735 against 14,000.

.. list-table::
   :header-rows: 1

   * - level
     - ``SLOTS``
     - cells
     - flops
     - clock gates
     - cell area (um2)
     - synthesis slack estimate
   * - ``osp_chan``
     - 32
     - 20,866
     - 4,597
     - 113
     - 3,006
     - not met, -130 ps (ideal clock report)
   * - ``osp_chan``
     - 40
     - 22,918
     - 5,093
     - 129
     - 3,304
     - met, 0 ps (layout estimate)
   * - ``moshi_osp`` (own cells)
     - 40
     - 17,133
     - 3,881
     - 14
     - 2,351
     - met, 2 ps (layout estimate)

The slot table is the part of the partition that grows with ``SLOTS``, at
about 256 cells a slot, so we set ``SLOTS`` = 40, which brings the partition
to 22,918 cells, 82 under the estimate. Above 32 slots the 128 records bind
before the slots with QLC traffic, which is the case that the record
reservation of the plan exists for. The bench's ``bounds`` run now reaches
it: channel 1 fills 32 slots with QLC wordlines one page short and then
defers on records with eight slots still free (``CH1_STATUS`` shows 32 open
slots during the stall). All seven runs passed at 40 before the change was
committed.

The top stays about 3,100 cells over its estimate with the slot count set.
Most of the difference is the status crossing: the 32-bit reject, fail and
program counters of four channels, their holding registers on the ``clk``
side and their copies on the ``pclk`` side come to about 1,400 flops. The
planned size of the top is corrected to about 17,000 cells in the plan; the
locked ceiling of 28,000 is not approached.

The ideal-clock figure at 32 slots counts high-fanout nets that synthesis
leaves for layout to buffer, so it reads worse than placement does: the
first placement of the same netlist met timing with 78 ps to spare
(``r02_trial_placement``).
