.. ----------------------------------------------------------------------------
.. chert_zsa-ir-3.rst : top drop check repeated on the newer sign-off
.. ----------------------------------------------------------------------------

chert_zsa IR drop 3: the solver's partition model on sign-off 1.6d
====================================================================

The ``chert_zsa:ir`` item is open as a limitation of sign-off's drop solver,
which draws each partition's power from one node at the centre of its supply
pin shapes. Sign-off is now at version 1.6d, so the check was repeated on the
same database as run ``chert_zsa-signoff-3`` (the first outline with the
earlier header), with ``signoff run signoff/chert_zsa.toml --only ir`` in a
copy of the project whose build pointed at that database and at the
partitions' sign-off runs of that time.

===========================================  ===============  ===============
Run                                          drop/VDD         drop/VSS
===========================================  ===============  ===============
``chert_zsa-signoff-3`` (earlier version)    4.22%            3.93%
This run, partitions' runs present           4.2214%          3.9305%
This run, partitions' runs absent            0.5854%          0.4827%
===========================================  ===============  ===============

With the partitions' runs present, the solver gives the header 44.45 mW and
each channel 26.61 mW, and the worst node is again ``u_header`` at
(310.176, 59.217) um, the centre line of its M6 straps. The figures equal the
earlier ones to the digits recorded, so the solver's partition model has not
changed and the item stays open under its ``tool:`` reason. Without the
partitions' runs the solver gave every partition 0 W, and the check passed
on the top's own cells alone. That pass is not a figure of the design, and it
is listed here only because the check gave no failure for the missing power.

The new outline's top has not been through the drop check. The project's
``make ir-partitions`` still stands in for the item.
