.. ----------------------------------------------------------------------------
.. chert_zsa-grt-11.rst : top on the register port change, flat check
.. ----------------------------------------------------------------------------

chert_zsa grt 11: the register port change through the top's flow
==================================================================

The register port change of run ``chert_zsa-bench-3`` was taken through the
top's committed flow from synthesis, on the partitions' views written from
their clock-tree databases (this machine's rebuild of both partitions, whose
routed views were not ready), at four threads. The partitions' RTL did not
change. The flat timing check, which now holds each partition port to the
budget of its own sign-off entry, was run on the result.

Global route
------------

FastRoute removed every overflow at extra iteration 41 of 60, in 2 h 2 min
(the machine also ran both partitions' routes). The stage then stopped in the
design repair's incremental reroute, about 41,000 of 45,860 nets in, as in
runs ``chert_zsa-grt-9`` and ``-grt-10``, now on the flow's own placement::

  [INFO GRT-0018] Total wirelength: 898526 um
  [INFO GRT-0014] Routed nets: 45170
      41000 |     +0.1% |      29 |     256 |           160 |      4860
  [ERROR GRT-0183] Net net9672: heap underflow during 3D maze routing.

The net is one that the repair had just inserted, so it is not in the
clock-tree database, and no global-route database was written. The picture
``chert_zsa-grt-11.png`` shows the clock-tree database.

Flat timing
-----------

The check ran in all four sessions on the top's clock-tree netlist with
OpenROAD's placement estimate of its wires, and each partition's
global-route netlist with OpenROAD's global-route estimate, so every figure
below is an estimate. The old script (commit ``47c13ae``) ran on the same
files for comparison, in three of the sessions.

=============  ==========  ==========  =======================================================
Session        Setup WNS   Hold WNS    Ports outside, channels 0 to 3 and header (old check)
=============  ==========  ==========  =======================================================
func, SS       -3.4 ps     -9.6 ps     58, 62, 62, 72, 70 (41, 46, 46, 56, 62)
func, FF       not judged  -58.9 ps    158, 46, 45, 55, 194 (158, 46, 45, 55, 194)
shift, SS      +761.9 ps   -21.8 ps    40, 46, 49, 59, 4 (283, 283, 283, 283, 4)
shift, FF      not judged  -18.7 ps    40, 46, 45, 59, 0 (not run)
=============  ==========  ==========  =======================================================

In mode ``func`` at SS the link inputs of each channel arrive up to 538 ps
after the channel's mean clock arrival against their 500 ps budget (57 to 71
ports a channel), which the old check's 577.2 ps let pass, and 61 header
outputs to the top (``mem_aw_addr``) take up to 358 ps against 310.8 ps. At FF
the inputs that arrive too early are the same under both checks, since their
minimum was already 0 or the header's 20 ps. In mode ``shift`` the old check
allowed 40% outside, so it failed 283 inputs of each channel that arrive
after 2,000 ps (the link inputs at about 2,100 ps), while each partition's
own entry allows 2,250 ps. The
ports outside in ``shift`` now are inputs that arrive before the mean clock
arrival.

Not run
-------

The top was not routed in detail and has no sign-off on this change. The
partitions' routed views, a top placed on them and flat timing with
sign-off's parasitics remain to be run.
