# Saola-TLU

Saola-TLU is the tile-buffer load unit of a phone GPU's shader core. At the start of a render
pass it takes a 128-bit descriptor for each of up to two render targets, reads each tile's
superblock headers and compressed payload over a 512-bit AXI4 read port, decodes the four 16x16
superblocks of a tile in four decode slices, and writes the 32x32 RGBA8 tile into one half of a
ping-pong tile memory that the flush unit reads through a 512-bit port. It is built in ASAP7 for
the 1,067 MHz core clock as three levels: one fetch partition (`tlu_fetch`), four instances of
one decode slice (`tlu_slice`) and the top (`tlu_top`), with 32 SRAM macros.

<img src="runs/110-tlu_top-layout.png" alt="Routed top level with the fetch partition and four slices, run 110" width="220">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/models.rst](doc/models.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. All three partitions reach SIGNOFF PASS and are recorded in
runs/signoff.csv: the slice (`tlu_slice`), the fetch partition of revision one (`tlu_fetch`)
and that of revision two (`tlu_fetch_r2`). Both partitions of revision one were rebuilt from
this repository on a new machine and passed again (run 022). The top of revision one is
routed and signed off without DRC (run 110): hold is met, setup misses by 378 ps at SS on
payload nets that the global router takes round the slices, and 46 router shorts remain at the
partitions' east-edge pins. Flat timing and clock insertion have been run on the routed
hierarchy (run 500). The top of revision two has its floorplan and pins, and the pin comparison
between the two tops passes (run 400); it is not routed.

The RTL is frozen at commit 726a8c5. One change followed, with its reason from run 108's
sign-off reports: the top ties `m_axi_araddr[5:0]` to 0 instead of registering the fetch
partition's constant bits (6d9407e). The outline that the utilization targets give, with every
level's die area, is derived in the specification (Outline at RTL freeze): the die is
213.584 x 475.2 um in revision one and 202.905 x 475.2 um in revision two.

CI passes (`make ci`, 17 checks, 22 minutes in a clean clone with an empty environment at
8d4d663). Figures come from the run named in each row;
the run records are in [runs/](runs/), and what is open stands in
[signoff/pending](signoff/pending). The top of run 110 was built on the slice's views from
before its ECO (as run 016), so the top's own sign-off reads those; flat timing reads the slice
after its ECO. Run 110 was routed with the detailed router's iterations capped at 20 on make's
command line, and the top's clock stage has changed since (c938ae8), so `make final-tlu_top`
builds it again from the clock stage rather than repeating run 110. `make signoff` has not yet
been run end to end; its parts were run one at a time as the records say.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Fill rate in steady state, `bench_tile_cycles` (workload, 30.6 lines a tile) | at most 32 cycles a tile | **32.14**, open (32.45 from the first tile) | bench `test=workload` |
| Uneven tiles of 17 + 4 + 4 + 4 payload lines | at most 32 | 32.00 (32.38 from the first tile) | bench `test=unequal` |
| Exactly 2:1 compression, `tile_cycles_2to1` | 33 (read-bound by the header line) | 33.02 | bench `test=ratio2to1` |
| Full drain by the flush unit | 64 (flush-bound) | 64.00 | bench `test=drain` |
| Read-bound pass of 96 tiles | one cycle a line read, plus 16 | 5,615 cycles for 5,614 lines | bench `test=readbound`, run 201 |
| Sign-off, slice | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | runs 019, 022 |
| Sign-off, fetch partition, revision one | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | runs 021, 022 |
| Sign-off, fetch partition, revision two | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | run 302 |
| Sign-off, top, revision one | SIGNOFF PASS | fails setup, slew, clocks and routing; bench, gate-level simulation, coverage, mutants and IR pass; DRC not yet judged | run 110 |
| Sign-off, top, revision two | SIGNOFF PASS | not routed | run 400 |
| Core clock 0.937 ns, partitions, SS and FF, both modes | no negative slack | slice setup +31.7, hold +7.3 ps; fetch +40.1 / +4.4 ps; fetch revision two +14.3 / +12.5 ps | runs 022, 302 |
| Core clock, top (routed, extracted) | no negative slack | setup **-378 ps** at SS on 49 endpoints (payload bits to `u_slice2` and `u_slice3`, and `scan_in[6]`); hold met at every corner | run 110 |
| Flat timing, routed hierarchy, both modes, SS and FF | no negative slack | func setup **-469.5 ps** at SS on the payload bits to `u_slice3`; hold **-19.8 ps** at SS and -13.3 ps at FF on input ports and one slice-to-top crossing | run 500 |
| Insertion delay, every flop and SRAM clock pin | at most 590 ps | 528.9 ps at SS, 336.5 ps at FF, on flat timing | run 500 |
| Clock skew | at most 100 ps | **123.7 ps** at SS, 101.6 ps at FF, on flat timing (fetch's earliest flops to the top's core registers in the south strip) | run 500 |
| Clock-pin slew at TT | at most 60 ps | slice 49.9 ps, fetch 30.3 ps, fetch revision two 30.0 ps; top **76.8 ps** on 8 pins | runs 022, 302, 110 |
| Port skew at port registers | 5% of the period (46.9 ps) | slice 25.1 ps, fetch 32.6 ps, fetch revision two 26.7 ps; top **49.5 ps** on 1 of 1,289 at FF | runs 022, 302, 110 |
| Utilization, slices / fetch / fetch revision two (final routed layout) | 46% / 50% / 56% | 44.5% / 48.1% / 51.8% | runs 022, 302 |
| SLVT share per level | at most 28% | slice 0.2%, fetch 0.4% on the final netlists | `scripts/slvt_share.py` |
| Static IR drop per rail | 2% top, 1% each partition | slice 0.94% / 0.95%; fetch 0.62% / 0.58%; fetch revision two 0.54% / 0.54%; top 0.36% / 1.06%, an estimate with the partitions' power from their views | runs 022, 302, 110 |
| Plain top channels | at most 10 um | 8.64 um (slice channels and the west channel) | run 107 |
| Top routing | no overflow, no violation | 350 of global overflow; **46** shorts at the partitions' east-edge scan pins (45 when routed again with vias in pins on M1 only) | runs 110, 111 |
| Top pins, revision two against one | north, south, west exact; east moved with the edge in order | PASS, 1,398 pins, east edge 10.679 um west (floorplans) | run 400 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 / 18, survivors explained | run 201 |
| Coverage, lines / branches | 90% / 90% | 100% (814 of 814) / 100% (342 of 342) | run 201 |
| DRC and LVS, partitions | no marker beyond a stock block's | pass at every partition | runs 022, 302 |
| Gate-level simulation | every run from random starts | slice and both fetch partitions pass | runs 022, 302 |

Revision two's fetch partition keeps 1,136 of its 1,284 pins where revision one has them; the
other 148 are the north and south pins that fell in its new eastmost 5% (run 300).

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
| `make ci` | The test command of CI: sign-off's source checks, testbench, coverage and mutants on the top, the slice through placement with its checks, the project's checks on their bad inputs, and the early checks of the fetch and the top |
| `make bench` | The testbench on the RTL through sign-off's bench check |
| `make model` | The Murphi models of the read ring, release and tile-half handshake (outside CI) |
| `make place-tlu_slice`, `make place-tlu_fetch` | A partition through synthesis, floorplan, grid, placement and legalisation |
| `make views-tlu_fetch`, `make views-tlu_fetch_r2` | A fetch partition of either revision routed, with GDS, LEF and Liberty at three corners |
| `make eco-tlu_slice` | The slice's closing ECO on its routed database, with GDS and views |
| `make place-tlu_top`, `make clock-tlu_top`, `make route-tlu_top`, `make final-tlu_top` | The top's stages on the partitions' views (see `flow/tlu_top/stages.mk`); the same targets ending in `-tlu_top_r2` build revision two |
| `make early-views-tlu_top` | Views of the partitions from their global-routed databases, so that the top can start before they are routed |
| `scripts/flat_timing.sh LEVELS`, `scripts/clock_insertion.sh LEVELS` | Flat timing of the hierarchy and clock insertion through it, on a folder holding each level's sign-off run (run 500) |
| `make handoff` | GDS, LEF, Liberty, final netlist, SPEF, constraints by mode and pin order of every level and revision under `build/handoff`, with a manifest |
| `make signoff` | Every level rebuilt from a clean checkout to GDS, `signoff run` on each, and the project's own checks, ending with a table of verdicts (hours; outside CI) |

Build results go to `build/`, which can be a link to a scratch folder.
