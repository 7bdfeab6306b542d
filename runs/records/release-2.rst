release-2: both levels signed off with every own check in one make signoff run
================================================================================

``make signoff`` ran from a new checkout at 9ad0277, and 7ba4388, which
changes only ``signoff/pending`` and the README, landed while it ran. It
used 6 threads a stage and 12 for detailed routing and the routed ECO
stages. Its build folder held release-1's stages. Each stage whose inputs
had the same content was kept, so the tile's stages and the top's stages
through the setup swaps were not run again. The run took the top through
the logic patch, the flavour patch and the final stage, signed off both
levels, and ran every own check on the final databases. It ended after
about 2 hours 20 minutes with every result passing.

Both levels give ``SIGNOFF PASS``. The top's sign-off now also passes its
record check against ``runs/signoff.csv``, and every figure equals
top-signoff-9's. The own checks pass, and flat timing among them has run
on the final database of the top with R23 to R26 for the first time.

::

   SIGNOFF PASS sqrd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sqrd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   slack setup/func/SS: 0.003257 ns (at least 0), chest_data[4] to u_dispatcher.entry[1].data[4]$_DFF_P_/D
   slack hold/func/FF: 0.001401 ns (at least 0), chest_valid to u_dispatcher.accept_tone[10]$_SDFFE_PP0P_/D
   flat_timing sqrd_top func slow setup 3.3 hold 6.5, func fast setup 232.2 hold 1.4, shift slow setup 729.9 hold 6.5, shift fast setup 841.7 hold 1.4 ps, at most 13 min and 18.6 GB a session PASS
   note: worst hold path chest_valid to u_dispatcher.accept_tone[10]$_SDFFE_PP0P_, 1.4 ps

Flat timing reads the same worst setup and hold paths as the sign-off,
at the same slack. The path from ``tile[12]``'s result data into column
6's result stage, which missed hold at FF by 1.7 ps flat before the
patches (top-signoff-6), is no longer among the 20 worst hold endpoints
at FF, whose last is at +5.6 ps. The hold patch (top-patch-3) delays
every endpoint under 10 ps at FF on the tile's views up to 12 ps, twice
the gap that top-signoff-6 found between flat timing and those views, and
it put a delay cell on that path, which it read at +2.8 ps. The worst
hold inside a tile reads +5.0 ps flat, at the scan input of
``result/diagonals[36]`` in each copy.

.. list-table::
   :header-rows: 1

   * - figure
     - before, top-signoff-6 and top-signoff-9
     - this run
   * - flat hold at FF, ``func``
     - -1.7 ps, ``tile[12]`` result data into column 6
     - +1.4 ps, ``chest_valid`` into ``accept_tone[10]``
   * - flat hold at FF, ``shift``
     - not run
     - +1.4 ps
   * - flat setup at SS, ``func``
     - +5.8 ps
     - +3.3 ps, ``chest_data[4]`` into a dispatcher entry
   * - top sign-off, setup at SS and hold at FF
     - +3.3 ps and +1.4 ps
     - unchanged
   * - top sign-off, record check
     - not run
     - passed

The stages that ran took the times below. The top's final database,
netlist and picture come out as top-patch-5's, and its picture is
byte for byte the one of that run.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (GB)
   * - top logic patch
     - 1,576
     - 18.8
   * - top flavour patch
     - 113
     - 2.0
   * - top final stage
     - 166
     - 3.5
   * - tile sign-off, beside the top's flow
     - about 1,800
     - 
   * - top sign-off, beside the own checks
     - 5,648
     - 
   * - flat timing, each of four sessions
     - 643 to 780
     - 16.7 to 18.6

.. image:: ../pictures/top-final-2.png
   :width: 640

Not run here: the stages kept from release-1, which are therefore
checked only by the content of their inputs. A ``make signoff`` from an
empty build folder still takes about 7 hours, and none has run to its end.
