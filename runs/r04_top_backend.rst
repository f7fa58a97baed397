Top clock tree, routing and first sign-off checks
=================================================

The top was built four times between 17:25 and 18:45 with the partitions as
hard blocks from their routed views. Figures are the flow's own, on its
extraction, unless marked as sign-off's.

**Test pins in the flow's timing (T1).** After repair the top showed -179.7
ps at SS with 617 failing endpoints. All but eight started at ``scan_en``
or ``test_mode``. The flow runs one combined mode with both pins free, so
``scan_en`` met the 1,250 ps bound of the ``clk`` to ``pclk`` crossing at
the ``pclk`` flops' scan-enable pins, and ``test_mode`` met the partitions'
pins. Sign-off holds both by case analysis in ``func`` and ``shift`` and
never times these paths, so the detailed-route gate now leaves the static
test pins out. The other eight (``din_valid``, -3.2 ps) were repaired.

**Clock balance.** The ``clk`` registers of the top are clocked at 460 to
510 ps at SS, and the partitions' clock pins at 202 to 221 ps plus the
views' own insertion delay of about 270 ps, so the registers of both levels
fall within about 70 ps of each other.

**Retention event across the strip (T3, T4).** On the ``SLOTS`` = 40 views
global route left -25.1 ps on three endpoints, from ``u_chan2/ret_kind[1]``
(446 ps clock to output in the view) through 13 repair buffers along the
strip to the scoreboard's write register, which also had 196 ps of hold
buffers because the same register has short paths from the nearer channel.
The partition's extracted setup had come out 19 to 24 ps better than its
global-route estimate, so we let the run route with a floor of -40 ps and
left the rest to the ECO on extracted parasitics, which closed it.

.. list-table::
   :header-rows: 1

   * - run
     - views
     - SS setup
     - SS hold
     - FF hold
     - router violations
     - area (um2)
   * - T1
     - B4
     - -85.6 ps, test pins only
     - +32.8 ps
     - +11.7 ps
     - 0
     - 54,959
   * - T2
     - B6
     - -2.0 ps, test pins only
     - +29.9 ps
     - +12.0 ps
     - 0
     - 54,842
   * - T4
     - B7 (``SLOTS`` = 40)
     - +2.2 ps after ECO
     - +33.7 ps
     - +12.8 ps
     - 0
     - 57,260

Sign-off on T4, each group run alone: slack, electrical and clocks passed
(setup +44.1 ps, hold +11.6 ps, timed against the partition's Liberty
views, so paths inside the partitions are not in these figures); placement,
macros, grid and routing passed with 0 router markers, no opens or shorts,
a die of 82,727 um2 and 337,940 um of wire; LVS passed with the partition
traced to its pins and the SRAMs as black boxes. Flat timing across both
levels has not been run yet.
