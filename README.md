# Saola-TLU

Saola-TLU is the tile-buffer load unit of a phone GPU's shader core. At the start of a render
pass it takes a 128-bit descriptor for each of up to two render targets, reads each tile's
superblock headers and compressed payload over a 512-bit AXI4 read port, decodes the four 16x16
superblocks of a tile in four decode slices, and writes the 32x32 RGBA8 tile into one half of a
ping-pong tile memory that the flush unit reads through a 512-bit port. It is built in ASAP7 for
the 1,067 MHz core clock as three levels: one fetch partition (`tlu_fetch`), four instances of
one decode slice (`tlu_slice`) and the top (`tlu_top`), with 32 SRAM macros.

![Placement of the decode slice](runs/011-tlu_slice-place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The RTL, the testbench and the partitions' flow through
placement are in place; clock trees, routing and sign-off runs are the next work. Figures below
name the run that made them; the run records are in [runs/](runs/).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Fill rate, `bench_tile_cycles` (workload, at most 32 lines a tile) | at most 32 cycles | 33.29 (open) | bench, `test=workload` |
| Exactly 2:1 compression, `tile_cycles_2to1` | 33 expected (read-bound) | 33.87 | bench, `test=ratio2to1` |
| Core clock | 0.937 ns at SS | placed slice -27.4 ps, fetch +33.7 ps (functional) | runs 011, 012 |
| Utilization, slices / fetch | 46% / 50% | 43.2% / 46.9% at placement | runs 011, 012 |
| Insertion delay / skew | 590 ps / 100 ps | not measured yet | |
| SLVT share per level | at most 28% | 0% at placement | runs 011, 012 |
| Static IR drop | 3% per rail (2% top, 1% partitions) | not measured yet | |
| Sign-off, every level | SIGNOFF PASS | not run yet | |

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (for the protocol models), and the
sign-off command `signoff`, which judges every level. Only SIGNOFF PASS counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: sign-off's source checks and testbench on the top, the slice through placement with its early checks, and the early checks of the other levels |
| `make bench` | The testbench on the RTL through sign-off's bench check |
| `make model` | The Murphi models of the read ring, release and tile-half handshake |
| `make place-tlu_slice`, `make place-tlu_fetch` | A partition through synthesis, floorplan, grid and placement |

Build results go to `build/`, which should be a link to a scratch folder.
