tile-place-4: prefix adders kept through synthesis
==================================================

The worst paths of tile-place-3 ran through chains of thirty or more
majority gates, although the cmac and the CORDIC write their adders as
Sklansky prefix trees. The generic ABC pass inside Yosys's ``synth`` had
folded each prefix tree back into a ripple chain, and the default ABC
script of the cell mapping (with its rewriting and ``dc2``) does the same.
A 48-bit adder between two registers alone read a logic depth of 14 before
that pass and 90 after it.

Synthesis now skips the generic pass (``synth -noabc``) and maps each module
with a short structural script (``&st; &dch; &nf``, then buffering and
sizing). The cmac alone, before placement, went from -618 ps with 423
endpoints below -50 ps to -426 ps with 96. A second script with the classic
``map`` command met the same paths but gave 86,599 cells, over the
specification's bound of 1.5 times 56,000 synthesized cells, and was dropped
before its placement finished. No RTL changed.

.. image:: ../pictures/tile-place-4.png
   :width: 480

::

   wns max -46.4
   tns max -10159.0
   Startpoint: cmac/accumulator_imaginary[2]$_DFF_P_
   Endpoint: cmac/biased_imaginary[39]$_DFF_P_
   Startpoint: cordic[0].unit/y_gain[25]$_DFF_P_
   Endpoint: store/words[1117]$_DFF_P_
   PASS SLVT 3.9% against at most 28%
   PASS RVT 56.9% against at least 30%

.. list-table::
   :header-rows: 1

   * - figure
     - tile-place-3
     - tile-place-4
   * - WNS
     - -285 ps
     - -46.4 ps
   * - TNS
     - -436 ns
     - -10.2 ns
   * - synthesized cells
     - about 50,000
     - 53,911
   * - placed cells
     - 57,922
     - 57,916
   * - die
     - 137.8 x 86.9 um
     - 141.7 x 89.4 um
   * - utilization
     - 67.3%
     - 63.5%
   * - SLVT
     - 2.9%
     - 3.9%

The worst endpoints are now spread over the cmac's accumulate and product
stages, the CORDIC's gain into the store, and the CORDIC's first
micro-rotation stage, all within 47 ps. No slew, capacitance or fanout
violators remain at placement. The run took 924 s to place on four threads.
Not run in this record: clock tree, routing, hold.
