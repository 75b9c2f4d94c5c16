.. ----------------------------------------------------------------------------
.. chert_zsa-place-7.rst : pin table and register groups of the placed outline
.. ----------------------------------------------------------------------------

chert_zsa placement 7: pin table and register groups on the 1.56:1 outline
===========================================================================

Two checks were run on the placed database of trial T8 of run
``chert_zsa-grt-8`` (``3_place.odb``, 400.896 x 257.04 um), with the scripts
of commit ``28745a0``. No flow stage was run for this record.

Pin table
---------

``flow/common/pin_table.tcl`` (the script of ``make pin-table``) wrote the
top's pin table from the placed database to a scratch file, which was
compared with ``doc/pins_chert_zsa.rst``::

    pin_table: 98 rows written to pins_T8.rst
    diff doc/pins_chert_zsa.rst pins_T8.rst   (no difference)

Every one of the 98 buses keeps its edge, layer, span and bit order on the new
outline, so the pin orders in the integration notes stand (review case 32).

Register groups and the header's shadow
---------------------------------------

``make check-floorplan``'s script now measures, on the placed top, each group
of link registers and each downlink bank, and fails when a top register
stands over the header's shadow or when the groups fed across it (the link
registers of channels 2 and 3 and the east bank) reach east of the header's
west edge. Its bad inputs run in ``checks-bad`` (``tests/test_check_floorplan.py``).
On T8's placement::

    Registers and the header's shadow
      header's west edge (um)                      226.80
      top registers over the header's shadow       0
      link registers of channel 0, 740 registers (um) x 9.5 to 88.6, y 58.0 to 104.8
      link registers of channel 1, 740 registers (um) x 105.1 to 131.5, y 58.6 to 104.8
      link registers of channel 2, 740 registers (um) x 137.0 to 219.2, y 81.3 to 104.8
      link registers of channel 3, 742 registers (um) x 145.6 to 223.5, y 58.0 to 82.9
      downlink bank 0, 262 registers (um)          x 59.0 to 89.7, y 66.4 to 104.2
      downlink bank 1, 262 registers (um)          x 115.4 to 130.1, y 67.0 to 104.5
      downlink bank 2, 262 registers (um)          x 207.8 to 222.9, y 84.2 to 104.0
    check_floorplan: PASS

Every bank stands inside or at the edge of its fence, and the east bank is 3.9
um west of the header's west edge (review case 35). The fences are released
after global placement, so legalization moved channel 1's and channel 3's
link registers up to 1.4 um past their fences' east edges (130.14 and
222.48 um); both stay west of the header. The same check passed on the
outline, ratio and channel rules (1.560, 4.32 um between channels, 10.80 um
above the header).

Not run
-------

The placement of a routed top on this outline has not been checked, since
none exists; trial T8 reached global route only.
