# Dublino-BMD decoder cluster

Dublino-BMD decodes key-sorted binary documents into rows of requested columns. A
cluster takes documents on a 256-bit AXI4-Stream, spreads them over eight identical
decoder lanes, and emits one row of up to 32 columns for each document, in arrival
order, on a second 256-bit AXI4-Stream. The columns are named by a query trie that
software loads over APB3. It is built in ASAP7 at 850 MHz (1.176 ns at SS, 0.63 V,
100 C) as two levels: the lane partition `dbmd_lane`, hardened once and placed eight
times, and the top `dbmd_cluster`. An offload chip carries four clusters.

![placed lane](runs/dbmd_lane_placed.png)

**Status: not signed off.** The design is at its trial-netlist stage: full-size RTL,
testbench, constraints and both levels placed. Routing, GDS and the whole sign-off
run are still to come; every check not yet met stands in `signoff/pending`.

## Targets and results

Figures are from commit STATUS_COMMIT unless a row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
STATUS_TABLE

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/common`, `rtl/lane`, `rtl/top` | SystemVerilog RTL, one module per file |
| `models` | behavioural models of the four SRAM macros |
| `tb` | reference model and self-checking testbench of the top |
| `model` | Murphi model of the ordering protocol and the query reload (`make model`) |
| `constraints` | SDC of each level by mode (func, bist, capture, shift) and the flow's SDC |
| `flow` | implementation scripts: setup, scan, floorplan, pins, macros, grid, placement |
| `signoff` | sign-off configuration of each level, locked limits and the pending list |
| `doc` | specification, interface, design review |
| `runs` | run records, pictures and report excerpts |

## Tools

The project needs the tools of this machine's image: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog and KLayout. The
Murphi model needs the Debian package `rumur`, which `make model` does not install.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff lock`, `signoff run --only lock,design,bench,mutants` on both levels, the lane through global placement with its floorplan and scan check, and `signoff run --early` on both levels |
| `make place-lane` | the lane through synthesis, scan swap, floorplan, grid and placement |
| `make place-top` | the lane's views, then the top through placement |
| `make model` | the Murphi models |

`.ci/run` installs what the checks need and calls `make ci`.

## Closed and open

STATUS_OPEN
