# Chert-ZSA

Chert-ZSA is the depth-stencil tile load/store addresser of one four-core shader
cluster. It moves 32x32 D24S8 bins between the cores' tile buffers and the GPU L2:
a store compresses each 8x8 block (cleared, 8- or 16-bit deltas from a 24-bit
base with a constant or raw stencil, or raw) and writes it in block-linear order,
and a load reads and expands it. A two-way header cache records each block's form,
and an ordering tracker keeps the loads and stores of one tile in order. The block
is built in ASAP7 at 1.125 GHz as four channel partitions (`zsa_channel`), one
header partition (`zsa_header`) and top logic (`chert_zsa`), with 22 SRAMs.

![chert_zsa layout](runs/chert_zsa-route-7.png)

The picture is the routed top level of the 1.56:1 outline (run
`chert_zsa-route-7`), on the partitions' abstracts: the four channels along
the north edge in core order, the header on the die's south edge at the east
end of the south band, and the top logic west of the header beside the AXI
and register pins.

**Status: not signed off.** RTL freeze is declared at commit `91c0614`, and
two RTL changes have followed it, the downlink banks for the top's global
route and the register port's answers across resets (below). The channel gives SIGNOFF PASS on its handed-off round. The header and
the top fail.

- The sign-off figures below come from the runs named beside them.
- The channel's fix round gives SIGNOFF PASS: setup +4.05 ps at SS, hold
  +2.09 ps at FF (run `zsa_channel-eco-5`). Rebuilt from synthesis by the
  committed flow, it gave SIGNOFF PASS again with the same figures (run
  `zsa_channel-eco-6`), and its views are written from that database. Its fix
  round and sign-off were run once more on this machine's build, with the
  same marker sequence and figures (run `zsa_channel-eco-7`).
- The header is built on its 52% outline, 171.936 x 95.04 um, with every
  port on its west edge. Its flow splits distant leaf groups off the gated
  trees' branch buffers and places the `rsp_ready` decode at its loads (run
  `zsa_header-cts-3`). Rebuilt from synthesis by that flow through the ECO,
  fix and swap rounds, its sign-off meets port skew, clock slew, hold
  (+3.0 ps at FF) and IR drop, and fails with setup -10.5 ps at SS on 40
  endpoints, the worst behind the `rsp_ready` decode, 228 router markers,
  19 LVS shorts and 12 DRC results, all beside the lookup's set gates, and
  3 pins over the slew limit (run `zsa_header-eco-5`). The earlier header,
  177.12 x 101.52 um, passed, but its north-edge ports made the top's new
  outline overflow 18,079 times at global route.
- The top's flow builds the 1.56:1 outline that the outline goal asks for,
  400.896 x 257.04 um (103,046 um2), with the header on the die's south edge,
  the link registers of channels 2 and 3 and the downlink banks west of the
  header's shadow, a 14.688 um escape band clear of cells in front of the
  header's west edge, and a clock trunk from the south-west corner with an H
  of arms to the channel pins. Its global route ends with no overflow, and
  its repair reads placement parasitics. A second repair on global-route
  parasitics met setup on those estimates, but its reroute filled M6 above
  the header and the detailed route held 12,081 markers there after
  iteration 1, against 2,325 without it, so the flow no longer makes it
  (runs `chert_zsa-grt-14` and `chert_zsa-route-7`). Its script,
  `flow/chert_zsa/grt_timing.tcl`, stays in the tree outside the flow and
  CI; it ran in the flow at commit `419f191`.
- The flow's global-route database of the top, on the header's previous
  views, was routed in detail to 527 markers after iteration 8, 495 of them
  at the header's north-west corner, and signed off on the rebuilt header's
  views (run `chert_zsa-route-7`). It fails, with no repair on routed
  parasitics yet: setup -178.0 ps at SS on 37 endpoints, hold -5.1 ps at FF
  on 69 (-11.2 ps in shift mode), 873 pins over the slew limit and 6 over
  the capacitance limit, 527 router markers, 67 DRC results beyond stock, 50 LVS shorts, the
  header's own sign-off not passing, and the header's abstract
  differing from the one that the layout was made with in 12 obstruction
  entries. Port skew, clock slew, the scan-out port buffers and the outline
  goals pass. The
  top's ECO round has not been run.
- Sign-off's drop solver draws each partition's power from one node at the
  centre of its supply pins. On the routed outline it reads 2.21% (VDD) and
  2.42% (VSS) on channel 3's centre line, against 2% (run
  `chert_zsa-route-7`). With the partitions' current spread over their pins
  (`make ir-partitions`), the top's grid drops at most 1.92% of VDD at the
  partitions' taps (limit 2%) and each partition at most 2.36% with its
  own drop (limit 3%), which passes. The solver's item stays open as a tool limitation, and the
  project's check stands in.

Open items are listed in `signoff/pending`, and `runs/runs.rst` lists every
run.

## Targets and results

Results come from the RTL of commit `91c0614` unless a row says otherwise. The
register port change (run `chert_zsa-bench-3`) touches only the top, and its
bench, mutant and coverage figures are those below.
Timing figures from a stage before sign-off use the SRAMs' typical view and are
estimates. A dash means not measured yet.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Setup at SS after the clock tree | 0 ps at sign-off | channel +10.1 ps, header -6.3 ps (hold met), top -54.9 ps (hold -10.9 ps, 4,869 buffers) | `runs/zsa_header-grt-3`, `chert_zsa-grt-4` |
| Setup at SS, placed (trial aim -44 ps) | 0 ps at sign-off | channel -8.5 ps, header -33.6 ps, top +5.7 ps on the 64.8 um strip (-212.8 ps on the plan's strip) | `runs/zsa_header-grt-3`, `chert_zsa-grt-4`, `chert_zsa-place-6` |
| Bin store and load, four channels, at 32 tracker entries | 640 cycles | 629 cycles at 32 on RTL; 629 at 16 on RTL and on the synthesized and final netlists of every level; 43 idle R cycles between the first and last R beat | `make bench-32`, bench `+test=workload`, `runs/chert_zsa-bench-1` |
| Header hit to the farthest channel | 7 cycles | 7 cycles at 32 and 16, on RTL and netlists, and after the downlink banks | bench `+test=header_hit`, `runs/chert_zsa-bench-1` |
| Utilization, channel / header | 54% / 52% | channel 54.7%; header 52.2% on its 171.936 x 95.04 um outline (43.9% on the earlier header) | `make check-floorplan`, `runs/zsa_header-place-6` |
| Channels between partitions | 12 um | 4.32 um between channels and 10.8 um above the header, routed on the 1.56:1 outline | `make check-floorplan`, `runs/chert_zsa-route-7` |
| Outline ratio and die area | near 1.6:1, 104,000 um2 | 1.56:1 and 103,046 um2 (400.896 x 257.04 um), routed; sign-off's outline goals pass | `flow/chert_zsa/config.mk`, `runs/chert_zsa-route-7` |
| SLVT share | 35% | channel 8.0% (ECO fix round), header 17.8% (swap round of run `zsa_header-eco-5`), top 18.0% (routed 1.56:1 outline) | `make slvt-share` on sign-off's netlists |
| Cells, all levels | about 115,000 | 188,943 at synthesis, 255,336 in the final netlists; top logic 30,984 against 12,000 (deviation, broken down by unit in the specification, section 3.5) | `make unit-cells`, `runs/chert_zsa-sizes-1` |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | channel 29, 18; header 27, 18; top 28, 19 | `signoff --only mutants` |
| Coverage, lines and branches | 90% | 99.6% or more at every level | `signoff --only coverage` |
| Clock insertion / skew through both levels | 595 ps / 100 ps | 613.4 ps / 210.8 ps flat at SS on the routed 1.56:1 outline, nominal spread 166.7 ps (limit 50) (miss); channel alone 364.4 / 123.8 ps, header alone 362.0 / 154.0 ps | `make clock-tree`, `runs/chert_zsa-route-7` |
| Setup / hold at sign-off (channel, routed) | 0 / 0 | -20.2 ps at SS / -0.16 ps at FF; after the ECO and fix rounds +4.05 ps / +2.09 ps | `runs/zsa_channel-signoff-2`, `zsa_channel-eco-5` |
| Static IR drop, DRC, LVS (channel) | 1% / 0 / 0 | 0.24% / 0 beyond stock markers / one M4 short; after the ECO and fix rounds 0.25% / 0 / 0 | `runs/zsa_channel-signoff-2`, `zsa_channel-eco-5` |
| Setup / hold, IR, DRC, LVS at sign-off (header) | 0 / 0, 1%, 0, 0 | -10.5 ps at SS on 40 endpoints / +3.0 ps at FF, 0.84%, 12 beyond stock, 19 shorts, port skew met; 228 router markers, 3 pins over the slew limit (miss); the earlier header gave SIGNOFF PASS (+0.2 ps / +3.1 ps, 0.78%, 0, 0) | `runs/zsa_header-eco-5`, `zsa_header-eco-2` |
| Global-route overflow, header / top | 0 | 0 / 0; the top on the 1.56:1 outline as the flow now builds it, with the escape band and the header's routed view, after 44 iterations (52 after 60 iterations before the reserve on M2 and M4 was lowered) | `runs/zsa_header-grt-5`, `chert_zsa-grt-13`, `chert_zsa-grt-12` |
| Top: setup / hold at sign-off | 0 / 0 | routed 1.56:1 outline with no ECO round: -178.0 ps at SS (37 endpoints) / -5.1 ps at FF (69), -11.2 ps at FF in shift mode (70); 873 pins over the slew limit (miss) | `runs/chert_zsa-route-7` |
| Top: router markers, DRC, LVS | 0, 0, 0 | routed 1.56:1 outline: 527 markers, 67 beyond stock on the sampled windows, 50 shorts (miss); the first outline gave 0, 0, 0 | `runs/chert_zsa-route-7`, `chert_zsa-signoff-3` |
| Top: static IR drop | 2% | 2.21% (VDD) and 2.42% (VSS) on channel 3's centre line in sign-off's single-node partition model (tool limitation); with the partitions' current spread at most 1.92% at the partitions' taps, passes | `make ir-partitions`, `runs/chert_zsa-route-7` |
| Flat timing with extracted parasitics (func, SS) | 0 / 0, every partition port inside its own budget | routed 1.56:1 outline with no ECO round: setup -269.7 ps, hold +12.5 ps (-5.1 ps at FF); 271 to 314 ports of each channel (link inputs from 21.6 ps early to 545.7 ps late against 0 to 500 ps) and 136 of the header outside their budgets (miss) | `make flat-timing`, `runs/chert_zsa-route-7` |

## Known weaknesses

- The header's router markers, shorts and DRC results all lie at x 80 to
  100 um, y 50 to 70 um, beside the lookup's set gates, on every rebuild
  of the 52% outline (runs `zsa_header-grt-8`, `zsa_header-eco-5`).
- The header's clock-tree stage reads long tree wires much faster than the
  router builds them: on the routed base, registers of the gated data
  branches arrived up to 60 ps later than that estimate, so the port
  registers cannot be balanced there. Splitting the wide nets moved the long
  wires to the branches' root nets, where one routed stage took 124.8 ps
  (runs `zsa_header-cts-2` and `zsa_header-route-5`). The step that now
  splits distant leaf groups acts on distance, not on that estimate; with it
  the header meets port skew at sign-off (runs `zsa_header-cts-3`,
  `zsa_header-eco-5`).
- The ECO round's port-register move does not count the loads that it adds
  to a clock leaf, and its hold-buffer step assumes pins on the north and
  south edges, while the 52% header has every pin on its west edge. On the
  header's build its buffered moves landed 33 ps later on average than its
  model (41 to 75 ps a stage against 20 ps), bringing 37 response registers
  into the port-skew window and pushing 33 out (run `zsa_header-grt-9`).
  On the rebuild with distant leaf groups split it moved one register (run
  `zsa_header-eco-5`).
- The ECO round's header settings were added to `flow/common/eco.tcl`. By
  reading, the channel's default path does the same edits as before, but the
  channel's rounds were not run again with the new script.
- The top's routed database was placed and routed on the header's previous
  views. Its sign-off reads the rebuilt header's views, whose pins are the
  same, and sign-off's macros check fails on 12 obstruction entries (run
  `chert_zsa-route-7`).
- The SRAMs have a typical view only, so every figure on an SRAM path is an
  estimate, and sign-off counts both the SRAM model's power and the
  requirements' assumed SRAM power (specification, section 11.1).
- Sign-off's DRC deck runs on a sample of windows: 36 of the 52% header's 180
  and 271 of the first outline's 1,353.
- One threshold-swap trial of run `zsa_header-eco-1` read -1,127.8 ps of
  setup, which was not explained.
- The top's tree builder puts delay buffers into the top's own tree to meet
  its deepest clock-gate subtrees, and none of its options removed them (run
  `chert_zsa-cts-3`).
- The global router's incremental pass after a repair of thousands of hold
  buffers ran for more than 30 minutes on one thread and did not end (runs
  `chert_zsa-grt-6`, `-grt-7`). With the clock groups balanced and the long
  wires buffered at placement, the repair is small and the pass ends in
  seconds, but the flow has no bound on it.
- The top's detailed route converges slowly, and its last markers gather
  where the eastern buses turn south past the header's west-edge pins:
  30,799, 9,707, 8,769 and 1,931 markers after its first four iterations,
  527 after iteration 8, 495 of them at the header's north-west corner (run
  `chert_zsa-route-7`). Earlier placements piled them in front of the
  header's west edge and at the fences' east end (runs `chert_zsa-route-5`,
  `-route-6`, `chert_zsa-grt-13`, `-grt-14`). The global route's incremental
  reroute after a repair stopped with GRT-0183 when tens of thousands of
  nets changed (runs `chert_zsa-grt-9` to `-grt-11`); the net was not
  located.
- The top's repair inside the global-route stage reads placement
  parasitics, and a second repair on global-route parasitics filled M6
  above the header (run `chert_zsa-route-7`), so the routes' detours are
  left to the ECO round, which has not been run on the top. The routed top
  reads -178.0 ps of setup and 873 pins over the slew limit at sign-off.
  The flow has no guard should the stage's reroute stop with GRT-0183
  again.
- The partitions' views written from their clock-tree databases read the
  channel's internal clock latency 48 ps above the routed view and the
  header's 44 ps below it, so a top balanced on them is not balanced on the
  routed views (run `chert_zsa-grt-8`).
- The header's functional inputs have a hold budget of 20 ps, derived from
  the placed top's arrivals at global route, not from a routed top (run
  `zsa_header-grt-7`). The header's signed-off build was made in two parts,
  `make header-grt` and then `make header-views` from that build folder
  (runs `zsa_header-cts-3`, `zsa_header-eco-5`); one run from an empty
  folder was not made with these steps.
- The tracker compares header line addresses only, so commands to two
  surfaces whose depth areas overlap and whose header areas differ are not
  ordered. The interface notes make it a software rule (section 7.3).
- The bench's probe of a request offered while a channel's write stage is
  full is never reached, and one mutant of that path survives (run
  `chert_zsa-bench-2`).
- The workload holds at most two tracker entries a channel, so it cannot
  tell 32 entries from 16 (run `chert_zsa-bench-1`).
- The earlier header's own insertion delay read 507.1 ps on its swap round
  and 505.6 ps on its routed base. An earlier session recorded 408.2 ps,
  which was not reproduced, and the difference was not traced.

## RTL freeze

The RTL is frozen at commit `91c0614`. A later change to `rtl/` needs a reason
from a report, a review finding or a failing test, named in its commit
message. Two have followed. The top's global route overflowed where about 1,550
nets crossed the header's shadow (run `chert_zsa-grt-3`), so the response
router now keeps the downlink registers in three banks, channels 2 and 3
sharing one, and 264 nets reach the eastern channels instead of 532. Two
directed tests found the register port acknowledging accesses that a reset
had undone (run `chert_zsa-bench-3`), so the port now takes an answer only
while the core domain is up and raises no `reg_ack` for the answer to a
request that `reg_rst_n` withdrew. The bench still measures 629 and 7 cycles. The pin orders and the partition port
budgets handed to integration are in `doc/integration.rst`, with what changed
since freeze.

## Tools

The project needs these installed tools, and copies none of their files:

| Tool | Used for |
|---|---|
| `signoff` | the project's sign-off (only SIGNOFF PASS is signed off) |
| OpenROAD-flow-scripts, OpenROAD, Yosys with read_slang | synthesis, floorplan, placement, clock tree, routing, views |
| OpenSTA (`sta`) | flat timing and the clock-tree check |
| KLayout | GDS merge |
| Verilator | the testbench (through `signoff`) and the scan-shift simulation |
| Icarus Verilog | the four-state check after reset |
| rumur | the Murphi models (`make model`, outside CI) |
| Python 3 with pytest | the reference model's tests |

## Use

| Command | What it does |
|---|---|
| `make test` | the CI checks (also run by `.ci/run`): lock, reference model, four-state check, the project checks' bad inputs, bench, mutants and coverage at each level, the channel through global placement, early sign-off of every level, the floorplan rules |
| `make signoff` | every level from RTL to GDS, a full `signoff run --record` of each, then the project checks; outside CI |
| `make bench-32` | the whole bench at `TRACKER_ENTRIES = 32`, on a copy of the package in `build/bench-32` (sign-off's design and bench checks); outside CI |
| `make bench-probes` | the bench with internal covers and a check on the header's requests bound in, in a build of its own; outside CI |
| `make unit-cells` | each level's cells by unit from a synthesis with its units kept, the flow's synthesis and the final netlist, into `doc/cells_by_unit.rst`; outside CI |
| `make handoff` | every level's hand-off views in `build/handoff/`: GDS, abstract LEF, Liberty and sign-off's SPEF by corner, netlist and SDC by mode, with a manifest; the integration notes list them. `make handoff-views` writes them from what is already built, and builds nothing |
| `make channel-route`, `header-final`, `top-final`, ... | one level through one stage (synth, floorplan, place, cts, grt, route, final, views) |
| `make channel-eco`, `header-eco`, `top-eco` | the ECO round on a routed level, in a variant of its own (run `zsa_channel-eco-2` on the channel) |
| `make channel-eco-fix`, `header-eco-fix` | a partition's fix round on sign-off's extraction of its ECO round, which the channel's views and GDS come from (runs `zsa_channel-eco-5`, `zsa_header-eco-1`) |
| `make header-eco-swap` | the header's swap round: SLVT twins on its last failing setup paths, on sign-off's extraction of the fix round, which its views and GDS come from (run `zsa_header-eco-2`) |
| `make pin-table` | the top's pin table of the integration notes, from the placed top |
| `make model` | the Murphi models of the header protocol and lookup pipeline |
| `make check-floorplan` | utilization, pin sides, macro orientation, chains and channel widths of the placed levels, and the top's registers against the header's shadow |
| `make project-checks` | scan shift, the scan exception's proof, clock tree, SLVT share, flat timing and the top's drop with the partitions' current spread, on sign-off's output |
| `make checks-bad` | each project check on its bad input, which must fail |
| `make xcheck` | the four-state Icarus run after reset |

## Project checks

The project's own checks cover what `signoff` does not measure. Each was run on
a bad input and seen to fail, as listed below (`make checks-bad` repeats the
last seven and the floorplan check's shadow rule in CI, and `make signoff` the
drop check's).

| Check | Measures | Seen to fail on |
|---|---|---|
| `scripts/xcheck.sh` | no control output of `chert_zsa` unknown after reset (Icarus, four-state) | `+skip_reset` |
| `scripts/check_floorplan.py` | utilization, macro orientation and halos, pin sides, routing and supply layers, scan chains, channel widths; at the top, no register over the header's shadow and the groups fed across it west of it | the channel's database checked as the header; a register over the header and an east bank east of it (`tests/test_check_floorplan.py`) |
| `flow/common/ci_check.tcl` | unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies after global placement | a misspelled port in the SDC |
| `tests/test_zsa_ref.py` | the reference model's forms, layouts, addresses and order | a mirrored delta column order |
| `scripts/scan_shift.py` | every scan chain shifts a random pattern with scan_en high, out after its traced length and QN inversions (Verilator, two-state; the top with its partitions' netlists) | `tests/checks/scan_enable_tied.v` (one SE tied low) |
| `scripts/clock_tree.tcl` | clk insertion delay (late, SS, derates) at every flop and SRAM clock pin, skew with common-path credit, and without derates the nominal spread of all sinks and the unshared latency of the searched pairs; each partition and the top flat through both levels | `tests/checks/clock_skewed.v` (one flop behind delay cells) |
| `scripts/slvt_share.py` | SLVT share of standard cells, by count, per level | `tests/checks/slvt_heavy.v` (40% SLVT) |
| `scripts/flat_timing.tcl`, `scripts/port_budgets.py` | flat setup and hold of the top with the partitions' netlists and SPEF for each partition instance, each mode and corner, and each partition instance's port arrivals against the budget of its own sign-off port entry, read from the partition's sign-off configuration | `tests/checks/flat_budget.v` (a channel input after 577.2 ps), `tests/checks/flat_link_budget.v` (a link input and a header input at 549 ps, inside 577.2 ps but outside their 500 and 488.4 ps budgets) |
| `scripts/scan_exception_proof.py` | the proof behind the top's functional-mode cut of its scan ports: every scan_in port reaches only SI pins, every SE pin follows scan_en with even polarity, SDFHx1 ignores SI while SE is 0, every scan_out is driven by a scan flop, across partition ports | `tests/checks/scan_exception_bad.v` (four faults) |
| `scripts/unit_cells.py` | each level's cells by unit of the specification's unit table, from a synthesis with the units kept as modules, from the flow's synthesis and from the handed-off layout's netlist (`make unit-cells`, which writes `doc/cells_by_unit.rst`) | `tests/checks/unit_cells_bad.v` (a positional connection) |
| `scripts/ir_partitions.py` | the top's static drop with each partition's current spread over the vias under its supply pins (sign-off's solver draws it from one node), against the top's 2% and both levels' 3% | missing inputs, and the header at 1 W (`tests/test_ir_partitions.py`) |

Sign-off's drop solver draws a hardened partition's whole power from one
node at the centre of its supply pins, which cannot serve a top with
partitions. Its row in `signoff/pending` starts with 'tool:', and
`scripts/ir_partitions.py` stands in for the partitions' share.

The scan-shift simulation is two-state and zero-delay, so it shows no hold
races or unknown sources. The clock-tree check searches skew across the 32
latest and 32 earliest sinks.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: package, wrappers (`lib/`), `channel/`, `header/`, `top/` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC by level, for the func and shift modes and the flow |
| `flow/` | ORFS configurations and the project's hooks, by level, and the project checks' make rules |
| `scripts/` | CI steps and the project's checks |
| `signoff/` | sign-off configurations, the specification's limits, bump positions and the open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and the record of each run that decided something |
| `tests/` | the reference model's tests, generated vectors, the four-state and scan benches, bad inputs of the checks |
