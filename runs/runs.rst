.. ----------------------------------------------------------------------------
.. runs.rst : table of implementation runs
.. ----------------------------------------------------------------------------

=====================
Chert-ZSA Run Table
=====================

Every run that decided something is listed below, failed ones too, with its
record beside this file. Timing is setup at the slow corner (SS) with the
SRAMs' typical view, so it is an estimate: from placement parasitics with ideal
clocks up to placement, and with the built tree after it. Hold is the worst
hold slack left after repair, including the repair margin, and overflow counts
global-route track overflows (CUGR wire overflow for chert_zsa-grt-3). "stop" marks a detailed route that ended in an
error. A dash means not measured. Area is the placed standard-cell area
without fill.

=========================  ==========  =========  ==========  =====  ========  ====  ===========  ===================================
Run                        Stage       WNS (ps)   TNS (ns)    Hold   Overflow  DRC   Area (um2)   Outcome
=========================  ==========  =========  ==========  =====  ========  ====  ===========  ===================================
zsa_channel-synth-1        synthesis   -          -           -      -         -     4,938        flat synthesis adopted
zsa_channel-floorplan-1    floorplan   -          -           -      -         -     -            SRAM supply straps joined
zsa_channel-place-1        placement   -98.8      -67.8       -      -         -     (52.5%)      port handshakes too deep
zsa_channel-place-2        placement   -86.0      -0.41       -      -         -     (52.4%)      command-link ready path
zsa_channel-place-3        placement   +29.7      0           -      -         -     5,472        meets the placed target
zsa_header-place-1         placement   -330.6     -430.5      -      -         -     4,248        ports and set state deep
zsa_header-place-3         placement   -89.1      -19.6       -      -         -     3,933        set-select fan-out
zsa_header-place-3b        placement   -64.5      -3.0        -      -         -     3,900        request port to SRAM
zsa_header-place-4         placement   -82.7      -8.2        -      -         -     -            trial, not adopted
chert_zsa-place-1          placement   -449.4     -43.4       -      -         -     -            arbiters across the die
chert_zsa-place-3          placement   -163.4     -2.2        -      -         -     5,336        write-queue head decision
zsa_header-place-5         placement   +25.1      0           -      -         -     3,971        request register at pins
chert_zsa-place-4          placement   -255.9     -4.8        -      -         -     5,712        W pins under the header
chert_zsa-place-5          placement   +10.7      0           -      -         -     -            fence west of the header
zsa_channel-cts-1          clock tree  -97.1      -1.05       +5.0   0         -     -            clock-gate enables late
zsa_channel-route-1        route       -92.4      -0.61       +5.0   0         stop  -            SRAM pins off the track grid
zsa_channel-route-2        route       +10.2      -           +5.0   0         stop  -            same SRAM, gates fixed
zsa_channel-route-3        final       -17.6      -0.18       +5.0   0         5     -            routed, GDS written
zsa_channel-signoff-2      sign-off    -20.2      -0.23       -0.2   0         5     6,423        routed channel, full run
zsa_channel-gatesim-1      gate sim    -          -           -      -         -     -            bench waits for reset stages
zsa_header-grt-1           global rt   -143.3     -28.1       +5.0   20,145    -     -            overflow over the SRAMs
zsa_header-grt-2           global rt   -22.6      -           +5.0   682       -     -            taller outline, 0.52 density
chert_zsa-cts-1            clock tree  -169.3     -1.05       -116   -         -     -            hold repair out of buffers
chert_zsa-grt-1            global rt   -2.0       -           +10    58,443    -     -            strip and header congested
zsa_header-grt-3           global rt   -14.1      -           -2.1   0         3075  -            requests west; route not ended
zsa_channel-eco-1          ECO         +9.7 est   0 est       +5.0   -         stop  -            DRT-1231 in the ECO's route
zsa_channel-eco-2          sign-off    -4.5       -0.03       -0.5   -         5     6,443        routed ECO, full run
zsa_channel-eco-3          sign-off    -8.4       -0.04       -7.5   -         821   6,462        port skew met; south edge broken
zsa_channel-eco-4          sign-off    -46.9      -0.98       -5.9   -         0     -            pin edge clean; cfg_valid net slow
zsa_channel-eco-5          sign-off    +4.05      0           +2.1   -         0     -            SIGNOFF PASS
zsa_header-route-1         route       -          -           -      0         stop  -            3,075 after four iterations
zsa_header-route-2         route       -          -           -      0         6014  -            stepped parts left it as it was
zsa_header-signoff-1       sign-off    -63.3      -14.30      -8.6   0         6014  4,835        first full run, on that route
chert_zsa-place-6          clock tree  -66.6      -0.07       -152   62,877    -     -            header east; hold not repaired
chert_zsa-grt-2            global rt   -222.4     -117.05     0.0    76,965    -     -            own clock trunk; M7 full over strip
chert_zsa-grt-3            global rt   -          -           -      45,754    -     -            CUGR trials; strip over capacity
chert_zsa-grt-4            global rt   -78.1      -17.05      -10.9  0         -     -            64.8 um strip; routes clean
chert_zsa-route-1          final       -75.1      -13.03      -      0         2758  -            routed; header M6 pins off track
chert_zsa-signoff-1        sign-off    -312.9     -17.15      -49.5  0         2243  -            first full top run; IR 9.3%
chert_zsa-ir-1             IR study    -          -           -      -         -     -            solver's partition model; grid
chert_zsa-route-2          final       -58.3      -11.96      -29.4  0         0     -            header on M6 tracks; no marker
chert_zsa-signoff-2        sign-off    -58.3      -12.75      -36.9  0         33    6,733        routed clean; DRC in header
zsa_header-route-3         final       -36.7      -0.93       +5.0   0         0     -            clock rule off; routes clean
zsa_header-signoff-2       sign-off    -36.7      -0.92       -8.4   0         0     4,884        routed clean, full run
zsa_header-eco-1           sign-off    -26.7      -0.07       +3.1   -         0     4,904        ECO and fix rounds; setup open
zsa_header-eco-2           sign-off    +0.2       0           +3.1   -         0     4,904        SLVT swaps; SIGNOFF PASS
chert_zsa-cts-2            cts         -24.4      -0.20       -38.1  -         -     -            hold margin 10 ps: RSZ-0060
chert_zsa-cts-2b           cts         -50.5      -           0.0    -         -     -            hold margin 0: 4,055 buffers
chert_zsa-route-3          final       -43.7      -7.67       -      0         0     -            GRT repair; record in signoff-3
chert_zsa-signoff-3        sign-off    -58.3      -11.40      -15.5  0         0     6,903        DRC, LVS clean; beat-stage clock
chert_zsa-sizes-1          cell count  -          -           -      -         -     -            188,943 synth, 255,336 final cells
chert_zsa-bench-1          bench       -          -           -      -         -     -            629 cycles at 32 and 16 entries
zsa_channel-cts-2          clock tree  +10.0      0           +5.0   -         -     -            own tree: 256.6 ps, not adopted
zsa_channel-route-4        final       -6.1       -0.09       -29.3  0         0     6,164        270.4 ps, slew at TT; not adopted
zsa_header-place-6         placement   -65.9      -9.38       -      -         -     4,063        52.1%, ports west; not adopted
zsa_header-cts-1           clock tree  +3.4       0           +5.0   -         -     -            no root delay chain; not adopted
zsa_header-grt-4           global rt   -          -           -      47        -     -            GRT-0232 over the west SRAM
zsa_header-grt-5           global rt   -4.2       -           +5.0   0         -     4,070        L2 data pins interleaved
zsa_header-route-4         sign-off    -52.9      -1.82       -8.2   0         17    -            ECO round DPL-0036 (see eco-3)
zsa_header-eco-3           sign-off    -44.2      -3.70       -20.5  -         13    4,692        rounds run; port skew, hold open
chert_zsa-cts-3            clock tree  -          -           -      -         -     -            trunk to the row middle, SLVT
chert_zsa-grt-5            global rt   +11.4      -           0      20        -     -            1.56:1 outline; 3,253 with M6 pairs
chert_zsa-ir-2             IR drop     -          -           -      -         -     -            channel M6 pairs: 2.05 to 1.24%
chert_zsa-bench-2          bench       -          -           -      -         -     -            pipeline cases; 2 of 10 unreached
chert_zsa-scan-1           clock tree  +10.7      0           0.0    -         -     -            by tree: 81 latches, 2,642 holds
chert_zsa-grt-6            global rt   -135.4     -0.78       -24.0  0         -     -            no timing drive; 18,079 before
chert_zsa-cts-4            clock tree  -16.0      -           0.0    -         -     -            top and header arms; groups in 5 ps
chert_zsa-grt-7            global rt   +11.6      0           0.0    0         -     -            repeaters; T6 -194.4 ps without
chert_zsa-ir-3             IR drop     -          -           -      -         -     -            sign-off 1.6d: 4.22%, model unchanged
chert_zsa-route-4          route       -          -           -      0         6015  -            stopped after iteration 4 of 8
zsa_header-cts-2           clock tree  -18.1      -           +5.0   -         -     -            wide nets split; not adopted
zsa_header-route-5         final       -37.4      -1.35       -4.8   0         3     -            fill subtree +59 ps; not adopted
zsa_header-eco-4           sign-off    -54.9      -1.19       -83.4  -         0     4,677        port skew 79.6 ps; not adopted
chert_zsa-grt-8            global rt   +11.0      0           +1.1   0         -     -            chains along the tree; 10 hold buffers
chert_zsa-route-5          route       -          -           -      0         -     -            11,876 after iteration 2; stopped
chert_zsa-grt-9            global rt   -          -           -      0         -     -            GRT-0183 in repair; taken out
zsa_header-grt-6           ECO round   -9.2       -0.04       +6.0   0         -     -            rebuild; ECO route 11,144 left
chert_zsa-place-7          placement   -          -           -      -         -     -            pin table as issued; banks west
zsa_header-grt-7           global rt   -51.2      -           -      0         -     -            route 2,088 at the inputs; stopped
zsa_channel-eco-6          sign-off    +4.05      0           +2.1   -         0     6,463        rebuild; SIGNOFF PASS
chert_zsa-grt-10           global rt   -          -           -      0         -     -            rules off; GRT-0183 again
chert_zsa-route-6          route       -55.5      -0.24       -      0         -     -            13,563 after iteration 1; stopped
zsa_header-grt-8           sign-off    -62.6      -2.72       -6.9   0         9     4,542        hold budget; FAIL, port skew 67.6
chert_zsa-bench-3          bench       -          -           -      -         -     -            register port resets; 34 errors before
chert_zsa-grt-11           clock tree  -3.4       -0.05       -9.6   0         -     -            port change; GRT-0183 in repair
zsa_header-grt-9           sign-off    -62.6      -2.72       -6.9   0         9     4,542        rebuild; same as grt-8, OPEN
chert_zsa-grt-12           clock tree  +12.1      0           0.0    52        -     -            escape band; GRT-0116, no database
chert_zsa-grt-13           global rt   -92.9      -0.78       +2.1   0         -     -            reserve cut; repair, no GRT-0183
zsa_channel-eco-7          sign-off    +4.05      0           +2.1   -         0     6,463        fix round repeated; SIGNOFF PASS
zsa_header-cts-3           global rt   -7.3       -0.01       -3.1   0         -     -            leaf groups split; port skew met
chert_zsa-grt-14           global rt   +11.5      0           0.0    0         -     -            pile cleared; markers above header
zsa_header-eco-5           sign-off    -10.5      -0.16       +3.0   0         12    4,513        tree steps; port skew met, FAIL
chert_zsa-route-7          sign-off    -178.0     -1.93       -5.1   0         67    6,562        no second repair; 527 left, FAIL
=========================  ==========  =========  ==========  =====  ========  ====  ===========  ===================================

The model-checking runs are recorded in ``model.rst``. Run 2 of the header
(-46.6 ps) and run 2 of the top (-344.4 ps) were made on intermediate RTL and
are summarised in the records of the runs that followed them.

The layout pictures beside this file show each level's latest database:
``zsa_channel-place.png`` the routed channel of run ``zsa_channel-route-3``,
``zsa_header-place.png`` the header's ECO fix round of run ``zsa_header-eco-1``, and ``chert_zsa-place.png`` the routed top of run
``chert_zsa-route-3``. ``chert_zsa-grt-5.png`` is the placed top on the 1.56:1
outline of run ``chert_zsa-grt-5``, and ``chert_zsa-grt-6.png`` the same
outline placed without timing drive on the 52% header, trial T3 of run
``chert_zsa-grt-6``. ``zsa_header-eco-4.png`` is the header's swap round of
run ``zsa_header-eco-4``, a trial that was not adopted. ``chert_zsa-grt-8.png`` is the
global-route database of trial T8 of run ``chert_zsa-grt-8``. ``zsa_channel-eco-6.png``
is the channel's fix round rebuilt from synthesis (run ``zsa_channel-eco-6``),
and ``zsa_header-grt-8.png`` the header's swap round of run
``zsa_header-grt-8``, the database that its flow now builds.
``chert_zsa-grt-11.png`` is the top's clock-tree database on the register
port change (run ``chert_zsa-grt-11``). ``chert_zsa-grt-12.png`` is the top's clock-tree database
with the escape band in front of the header's west edge (run
``chert_zsa-grt-12``). ``chert_zsa-grt-13.png`` is the top's global-route
database of trial T17 of run ``chert_zsa-grt-13``, and ``chert_zsa-grt-14.png``
the top's global-route database of trial T18d of run ``chert_zsa-grt-14``.
``zsa_header-eco-5.png`` is the header's swap round as its flow now builds
it (run ``zsa_header-eco-5``). ``chert_zsa-route-7.png`` is the routed top of the
1.56:1 outline, trial T19a of run ``chert_zsa-route-7``.
