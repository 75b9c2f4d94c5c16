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
`chert_zsa-place-2`): the four channels along the north edge in core order, the
header in the south band, the top logic in the south-west beside the AXI and
register pins.

**Status: not signed off.** This is the trial netlist: every level is
synthesized and placed at full size, and no level has a clock tree, routing or a
full `signoff run` yet. Open items are listed in `signoff/pending`.

## Targets and results

Results come from commit `RESULT_COMMIT`. Timing figures are from placement with
ideal clocks and placement parasitics, with SRAMs on their typical view, so they
are estimates.

RESULTS_TABLE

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
