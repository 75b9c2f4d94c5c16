.. ----------------------------------------------------------------------------
.. zsa_channel-floorplan-1.rst : SRAM supply straps joined nothing
.. ----------------------------------------------------------------------------

zsa_channel floorplan 1: SRAM straps left floating
===================================================

The first channel grid gave the SRAMs a macro grid of their own, with M5 straps
across each macro joined to its M4 supply rails. ``make ci-place`` ran the
channel through global placement in 10 minutes 5 seconds and then stopped in
its check of supplies::

    [WARNING PSM-0038] Unconnected shape on net VSS at (86.070um, 33.480um) - (86.190um, 72.744um), layer: M5.
    [WARNING PSM-0039] Unconnected instance u_staging.g_sram\[2\].u_sram.u_macro/VSS at location (87.740um, 54.264um).
    [ERROR PSM-0069] Check connectivity failed on VSS.
    FAIL: power grid VDD: PSM-0069
    FAIL: power grid VSS: PSM-0069
    ci_check: 2 failures

pdngen cuts the core grid's straps at each macro that has a grid of its own, so
the macro's M5 straps touched only the macro. The channel's grid ends on M5, and
no layer above joined the two sets of straps. The check reported eight
unconnected supply pins, VDD and VSS of each SRAM (the check of a globally
placed database traces the grid, not the cells on their rows).

Fix: the SRAM grid now holds only the M4 to M5 connection, and the core's M5
straps (0.12 um every 2.7 um) run on across the macros, whose obstructions end
on M4. The same check on the new grid passed::

    Macros checked: 4
    ci_check: passed

================================  =========  =========
Check (zsa_channel, ci_check)     before     after
================================  =========  =========
VDD grid connected                no         yes
VSS grid connected                no         yes
SRAM supply pins on the grid      0 of 8     8 of 8
================================  =========  =========

Not checked here: static IR drop, which sign-off measures on the routed block.
