top-patch-5: two flavours set on chest_valid's path into the tone count
========================================================================

On the first logic patch the sign-off read ``chest_valid`` into
``u_dispatcher.accept_tone[10]`` at -1.6 ps of setup at SS and +2.2 ps of
hold at FF, 2.5 ps and 0.8 ps worse than the flow (top-signoff-8). The
path's window between the two is a few picoseconds wide, and the flow's
reading of it has been off by up to 2.5 ps either way, so the setup swap
stage, which judges by the flow's reading alone, can't place it.

A scratch session on the flow's extraction of the first logic patch
measured each flavour of the path's cells. One flavour faster, the last gate ``_20684_`` gains the
endpoint 11.7 ps of setup for 1.8 ps of hold, the best ratio on the path.
One flavour slower, the inverter ``_20675_`` after the input buffer gives
back 0.7 ps of hold for 2.3 ps of setup, and costs ``accept_tone[9]`` and
``[11]`` the same setup, from +9.1 ps. The new ``patch_flavour`` stage sets
both, keeps every wire, and took 118 s.

::

   Flavour: _20684_ from OA21x2_ASAP7_75t_R to OA21x2_ASAP7_75t_L, setup 6.0 ps, hold 1.5 ps
   Flavour: _20675_ from INVx2_ASAP7_75t_SL to INVx2_ASAP7_75t_L, setup 6.0 ps, hold 2.2 ps

.. list-table::
   :header-rows: 1

   * - ``accept_tone[10]``
     - flow, first logic patch
     - flow, both swaps
     - sign-off, first logic patch
     - sign-off expected
   * - setup at SS
     - +0.9 ps
     - +10.3 ps
     - -1.6 ps
     - about +7.8 ps
   * - hold at FF
     - +3.0 ps
     - +1.9 ps
     - +2.2 ps
     - about +1.1 ps

On this stage's own extraction the flow's worst setup at SS is +6.0 ps,
and its worst hold +2.2 ps at FF. The expected sign-off figures assume that the sign-off's
offset from the flow stays as top-signoff-8 read it, since the swaps
change no clock arrival. The sign-off read this database as top-signoff-9.

.. image:: ../pictures/top-patch-5.png
   :width: 640
