# Chert-ZSA

Chert-ZSA is the depth-stencil tile load/store addresser of one four-core shader
cluster. It moves 32x32 D24S8 bins between the cores' tile buffers and the GPU L2:
a store compresses each 8x8 block (cleared, 8- or 16-bit deltas from a 24-bit
base with a constant or raw stencil, or raw) and writes it in block-linear order,
and a load reads and expands it. A two-way header cache records each block's form,
and an ordering tracker keeps the loads and stores of one tile in order. The block
is built in ASAP7 at 1.125 GHz as four channel partitions (`zsa_channel`), one
header partition (`zsa_header`) and top logic (`chert_zsa`), with 22 SRAMs.

![chert_zsa placed](runs/chert_zsa-place.png)

The picture is the top level placed on the partitions' abstracts (run
`chert_zsa-place-3`): the four channels along the north edge in core order, the
header in the south band, the top logic in the south-west beside the AXI and
register pins.

**Status: not signed off.** This is the trial netlist: every level is
synthesized and placed at full size, and no level has a clock tree, routing or a
full `signoff run` yet. Open items are listed in `signoff/pending`.

## Targets and results

Results come from the RTL of commit `b78818b`, which every run named here used. Timing figures are from placement with
ideal clocks and placement parasitics, with SRAMs on their typical view, so they
are estimates.

The table below compares the requirements' targets with what has been measured.
A dash means not measured yet.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Setup at SS, placed (trial aim -44 ps) | 0 ps at sign-off | channel +29.7 ps, header -64.5 ps, top -163.4 ps | `runs/zsa_channel-place-3`, `zsa_header-place-3`, `chert_zsa-place-3` |
| Bin store and load, four channels | 640 cycles | 627 cycles (42 idle R cycles) | bench `+test=workload` |
| Header hit to the farthest channel | 7 cycles | 6 cycles | bench `+test=header_hit` |
| Utilization, channel / header | 54% / 52% | 53.5% / 51.0% | `make check-floorplan` |
| Channels between partitions | 12 um | 4.32 and 10.8 um | `runs/chert_zsa-place-3` |
| SLVT share | 35% | channel 10.7%, header 21.0%, top 8.0% (synthesis) | `build/flow/*/synth_cells.txt` |
| Cells, channel / header / top (est. 21,000 / 19,000 / 12,000) | locked 42,000 / 38,000 / 24,000 | 33,902 / 21,718 / 25,019 (synthesis) | `runs/` records |
| `TRACKER_ENTRIES` | 16 to 48 | 16 | `rtl/zsa_pkg.sv` |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | channel 27, 19; header 25, 17; top 24, 18 | `signoff --only mutants` |
| Clock insertion / skew through both levels | 595 ps / 100 ps | - (no clock tree yet) | |
| Hold at FF, static IR drop, DRC, LVS | 0 / 3% / 0 / 0 | - (not routed yet) | |

The header and top mutant scores are under their bars and stand in
`signoff/pending`. Coverage was 99.2% of lines and branches on an earlier
revision of the RTL and is not yet part of CI.

## Tools

The project needs these installed tools, and copies none of their files:

| Tool | Used for |
|---|---|
| `signoff` | the project's sign-off (only SIGNOFF PASS is signed off) |
| OpenROAD-flow-scripts, OpenROAD, Yosys with read_slang | synthesis, floorplan, placement, views |
| Verilator | the testbench (through `signoff`) |
| Icarus Verilog | the four-state check after reset |
| rumur | the Murphi models (`make model`, outside CI) |
| Python 3 with pytest | the reference model's tests |

## Use

| Command | What it does |
|---|---|
| `make test` | the CI checks (also run by `.ci/run`): lock, reference model, four-state check, bench and mutants at each level, the channel through global placement, early sign-off of every level, the floorplan rules |
| `make model` | the Murphi models of the header protocol and lookup pipeline |
| `make place-all` | synthesis, floorplan and placement of the three levels, the top on the partitions' views |
| `make check-floorplan` | utilization, pin sides, macro orientation, chains and channel widths of the placed levels |
| `make xcheck` | the four-state Icarus run after reset |

## Project checks

The project's own checks cover what `signoff` does not measure. Each was run once
on a bad input and seen to fail, as listed below.

| Check | Measures | Seen to fail on |
|---|---|---|
| `scripts/xcheck.sh` | no control output of `chert_zsa` unknown after reset (Icarus, four-state) | `+skip_reset` |
| `scripts/check_floorplan.py` | utilization, macro orientation and halos, pin sides, routing and supply layers, scan chains, channel widths | the channel's database checked as the header |
| `flow/common/ci_check.tcl` | unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies after global placement | a misspelled port in the SDC |
| `tests/test_zsa_ref.py` | the reference model's forms, layouts, addresses and order | a mirrored delta column order |

Not written yet: the scan shift simulation through every chain, flat timing
across both levels, and insertion delay and skew through both levels, which need
the clock tree and routing.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: package, wrappers (`lib/`), `channel/`, `header/`, `top/` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC by level, for the func and shift modes and the flow |
| `flow/` | ORFS configurations and the project's hooks, by level |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and the record of each run that decided something |
| `tests/` | the reference model's tests, generated vectors and the four-state bench |
