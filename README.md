# Saola-TLU

Saola-TLU is the tile-buffer load unit of a phone GPU's shader core. At the start of a render
pass it takes a 128-bit descriptor for each of up to two render targets, reads each tile's
superblock headers and compressed payload over a 512-bit AXI4 read port, decodes the four 16x16
superblocks of a tile in four decode slices, and writes the 32x32 RGBA8 tile into one half of a
ping-pong tile memory that the flush unit reads through a 512-bit port. It is built in ASAP7 for
the 1,067 MHz core clock as three levels: one fetch partition (`tlu_fetch`), four instances of
one decode slice (`tlu_slice`) and the top (`tlu_top`), with 32 SRAM macros.

<img src="runs/103-tlu_top-place.png" alt="Top-level placement, run 103" width="200">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/models.rst](doc/models.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**, and the RTL is not frozen. The RTL, the testbench, the
protocol models and the flow are in place, and CI passes (`make ci`, 15 checks, about 20
minutes). Both partitions are routed with no router violations and have GDS, LEF and Liberty
views. Their first whole sign-off runs (run 018) passed 24 and 23 checks and failed on a few
items each, which stand in [signoff/pending](signoff/pending). The top is
placed on stand-in partition views only, its timing and clock tree are far from the limits,
and revision two has not started. Figures come from the commit that carries this README unless
a run names another; the run records are in [runs/](runs/).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Fill rate in steady state, `bench_tile_cycles` (workload, 30.6 lines a tile) | at most 32 cycles a tile | **32.14**, open (32.45 from the first tile) | bench `test=workload` |
| Uneven tiles of 17 + 4 + 4 + 4 payload lines | at most 32 | 32.00 (32.38 from the first tile) | bench `test=unequal` |
| Exactly 2:1 compression, `tile_cycles_2to1` | 33 (read-bound by the header line) | 33.02 | bench `test=ratio2to1` |
| Full drain by the flush unit | 64 (flush-bound) | 64.00 | bench `test=drain` |
| Core clock 0.937 ns, slice / fetch, sign-off at SS and FF in both modes | no negative slack | slice: setup +32.9 ps, hold +0.1 ps; fetch: setup +35.0 ps, hold -1.0 ps at FF on one endpoint | run 018 |
| Core clock at SS, top's own logic | no negative slack | -717 ps on stand-in partition views | run 103 |
| Insertion delay, every flop and SRAM clock pin | at most 590 ps | about 760 to 780 ps estimated (top tree groups at 686 to 706 ps plus the partitions' own spread) | run 104 |
| Clock skew | at most 100 ps | 63 ps (slice) and 67 ps (fetch) inside each partition, flops and register files; whole block not measured | runs 016, 017 |
| Utilization, slices / fetch (final routed layout) | 46% / 50% | 43.8% / 47.3% | runs 016, 017 |
| SLVT share per level | at most 28% | 0% at placement | runs 011, 012 |
| Static IR drop per rail | 2% top, 1% partitions | slice within 1%; fetch 1.23% (VDD) and 1.20% (VSS); top not measured | run 018 |
| Plain top channels | at most 10 um | 8.64 um slice channels | run 103 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 27 / 19 | commit f5fd581 |
| Slew, capacitance, fanout | Liberty and SDC limits | fetch met; slice: 10 data pins up to 0.336 ns against 0.32 ns, 32 clock pins up to 88.5 ps against 60 ps at TT | run 018 |
| DRC and LVS, partitions | no marker beyond a stock block's | both pass | run 018 |
| Gate-level simulation | every run from random starts | slice passes; fetch fails, because a slice RTL assertion is judged before the pipelined reset reaches the slice | run 018 |
| Sign-off, every level | SIGNOFF PASS | slice and fetch: SIGNOFF FAIL on the items above; top: not run | run 018 |

The die is 207.968 x 473.04 um (run 103), about 2.3:1 rather than the planned 2:1, because the
partitions grew from their planned 21,000 and 18,000 cells to about 32,000 and 27,000 after
synthesis (see the specification's sizes). What is open stands in
[signoff/pending](signoff/pending) and in the review table.

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (for the protocol models), and the
sign-off command `signoff`, which judges every level. Only SIGNOFF PASS counts as signed off.
The project's own scripts cover what `signoff` doesn't measure: utilization, pin sides and
keep-outs (`scripts/floorplan_check.py`), channel widths, SLVT share, pin comparison between
revisions, insertion delay and skew on flat timing, scan shift through all 24 chains, and a
four-state reset simulation.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: sign-off's source checks, testbench and mutants on the top, the slice through placement with its checks, the project's checks on their bad inputs, and the early checks of the fetch and the top |
| `make bench` | The testbench on the RTL through sign-off's bench check |
| `make model` | The Murphi models of the read ring, release and tile-half handshake (outside CI) |
| `make place-tlu_slice`, `make place-tlu_fetch` | A partition through synthesis, floorplan, grid, placement and legalisation |
| `make route-tlu_slice`, `make place-tlu_top` | Later stages of a level (see the Makefile and `flow/tlu_top/stages.mk`) |

Build results go to `build/`, which can be a link to a scratch folder.
