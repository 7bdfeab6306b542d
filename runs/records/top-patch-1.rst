top-patch-1: a first sign-off patch of the top's routed database
==================================================================

This run is the first try of the patch stage on the database of
top-eco-clock-3, meant to mend the three misses of top-signoff-6 without
routing the whole die again. It delayed the clock nets of early port
registers, split the ``scan_en`` net of the store writer's clock gate
copies, added delay cells on hold paths and routed only the changed nets.
The router ended without a marker, and the stage took 1,616 s at 19.6 GB.

Before the patch, the stage renamed five nets that shared their names
with the leaf split buffers of the second routed ECO. Until then the
flow's own extraction lost those nets' inner nodes when it read them back
(STA-1652) and timed them as ideal wires. Renamed, the flow read 3.1 ps of
hold at FF into column 6's result stage, the sign-off's own figure, where
top-eco-clock-3 had read 16.3 ps. The rename stays in the stage.

The port skew repair went wrong in two ways. It put a BUFx4 in front of
each early net's driver, a leaf buffer's or a clock gate's input, and then
measured again. The moved pins had lost their extracted wires, so the new
cells looked faster than they were, and a second and a third round added
more. u_dispatcher's entry registers went from 56 ps early to 42 ps late
at SS, and scan links between its clock gates lost up to 14.2 ps of hold
at FF. A cell at a clock gate's input also routed the leaf above the gates
again, and the dispatcher's other registers on it arrived 26 ps earlier,
which left ``chest_valid`` 0.2 ps short of setup at SS.

::

   Port skew of core_clk: round 3 delayed 10 clock nets
   Split net23550, 331.9 ps at its slowest pin, into 8 groups of its 73 loads
   ECO: 52 delay cells patched hold, worst hold 0.7 ps
   Trim: router violations 0
   check_stage: slow: WNS -0.2 ps, TNS -0.2 ps, worst hold 7.2 ps, 1 setup violators
   check_stage: fast: WNS 231.6 ps, TNS 0.0 ps, worst hold -14.2 ps, 1 setup violators
   check_stage: No slew, capacitance or fanout violators

.. list-table::
   :header-rows: 1

   * - figure on the flow's extraction
     - top-eco-clock-3
     - this run
   * - port registers' offsets from the mean at SS
     - -64.4 to +30.6 ps
     - -35.7 to +42.1 ps
   * - setup at SS
     - +7.3 ps
     - -0.2 ps
   * - hold at FF
     - -0.8 ps
     - -14.2 ps
   * - pins over the slew limit
     - 15
     - none

.. image:: ../pictures/top-patch-1.png
   :width: 640

The next run puts one delay cell at each early net's driver output, so
that the tree above keeps its loads and wires, decides from one reading,
and patches hold in a second round on the first round's extracted wires.
The scan enable split and the rename stay as they were. This run's
database was set aside and not signed off.
