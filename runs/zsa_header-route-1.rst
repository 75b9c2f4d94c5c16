.. ----------------------------------------------------------------------------
.. zsa_header-route-1.rst : detailed routing too slow to end within a session
.. ----------------------------------------------------------------------------

zsa_header detailed route 1: eight iterations do not fit a session
==================================================================

The header's detailed route starts from the global route of run
``zsa_header-grt-3`` (no overflow). The route stage allows eight router
iterations on eight threads. The run of the previous pass was stopped with
the session after four iterations and left no database, so it was started
again from the global route at the start of this pass. Eight threads gave
the same counts as before, iteration by iteration::

    [INFO DRT-0199]   Number of violations = 21052.
    [INFO DRT-0267] cpu time = 03:38:58, elapsed time = 00:32:02, memory = 12023.26 (MB), peak = 13935.64 (MB)
    [INFO DRT-0199]   Number of violations = 8007.
    [INFO DRT-0267] cpu time = 06:43:41, elapsed time = 01:02:15, memory = 14536.86 (MB), peak = 16471.55 (MB)
    [INFO DRT-0199]   Number of violations = 6783.
    [INFO DRT-0267] cpu time = 05:50:10, elapsed time = 00:49:55, memory = 14397.94 (MB), peak = 16768.86 (MB)
    [INFO DRT-0199]   Number of violations = 3075.
    [INFO DRT-0267] cpu time = 05:21:25, elapsed time = 00:59:33, memory = 14347.85 (MB), peak = 16768.86 (MB)

Each iteration took 32 to 62 minutes, longer while other runs shared the
machine, and the time does not fall with the count. The fifth iteration
stood at 2,908 violations after 31 minutes when the run was stopped, four
hours in, because the three iterations left and the final stage could not
end before the session did.

==================  ==========  =================
Iteration           Violations  Elapsed
==================  ==========  =================
0                   21,052      32 min
1                   8,007       62 min
2                   6,783       50 min
3                   3,075       60 min
4 (stopped at 60%)  2,908       31 min
==================  ==========  =================

The route stage must save its work between iterations, or run on more
threads, before the header can be routed within one session. A second start
on eleven threads, meant to save the first two iterations as a database,
gave the same counts (21,052 and 8,007) in 25 and 48 minutes, but the
router's last iteration is given by index, so at 2 it went on to a third
and was stopped with the session::

    [INFO DRT-0199]   Number of violations = 8007.
    [INFO DRT-0195] Start 2nd optimization iteration.

The header's route now runs in four parts of two iterations (last index 1),
each written as ``5_2_route.odb``, and the parts after the first continue on
the saved route through ``flow/common/continue_route.tcl``. None of the
parts has run yet. Not done: the header's final stage, GDS, views and
sign-off.
