.. ----------------------------------------------------------------------------
.. runs.rst : table of implementation runs
.. ----------------------------------------------------------------------------

=====================
Chert-ZSA Run Table
=====================

Every run that decided something is listed below, failed ones too, with its
record beside this file. Timing is setup at the slow corner (SS) from placement
parasitics with ideal clocks and the SRAMs' typical view, so it is an estimate.
No run has reached the clock tree yet, so hold, global-route overflow and DRC
counts have not been measured (shown as "-"). Area is the placed standard-cell
area without fill.

=========================  ==========  =========  ==========  ====  ========  ====  ===========  ===========================
Run                        Stage       WNS (ps)   TNS (ns)    Hold  Overflow  DRC   Area (um2)   Outcome
=========================  ==========  =========  ==========  ====  ========  ====  ===========  ===========================
zsa_channel-synth-1        synthesis   -          -           -     -         -     4,938        flat synthesis adopted
zsa_channel-floorplan-1    floorplan   -          -           -     -         -     -            SRAM supply straps joined
zsa_channel-place-1        placement   -98.8      -67.8       -     -         -     (52.5%)      port handshakes too deep
zsa_channel-place-2        placement   -86.0      -0.41       -     -         -     (52.4%)      command-link ready path
zsa_channel-place-3        placement   +29.7      0           -     -         -     5,472        meets the placed target
zsa_header-place-1         placement   -330.6     -430.5      -     -         -     4,248        ports and set state deep
zsa_header-place-3         placement   -89.1      -19.6       -     -         -     3,933        set-select fan-out
zsa_header-place-3b        placement   -64.5      -3.0        -     -         -     3,900        request port to SRAM
zsa_header-place-4         placement   -82.7      -8.2        -     -         -     -            trial, not adopted
chert_zsa-place-1          placement   -449.4     -43.4       -     -         -     -            arbiters across the die
chert_zsa-place-3          placement   -163.4     -2.2        -     -         -     5,336        write-queue head decision
=========================  ==========  =========  ==========  ====  ========  ====  ===========  ===========================

The model-checking runs are recorded in ``model.rst``. Run 2 of the header
(-46.6 ps) and run 2 of the top (-344.4 ps) were made on intermediate RTL and
are summarised in the records of the runs that followed them.
