Run 019: decode slice, closing ECO on the routed database of run 016
=====================================================================

Run 018 left the slice with 32 clock pins over 60 ps of slew at TT, 10 data pins over Liberty's
320 ps, and hold of +0.1 ps at SS and +1.9 ps at FF. ``make eco-tlu_slice`` now closes these on
the routed 6_final.odb of run 016 and writes the result, with its GDS, LEF and Liberty views, to
the flow variant ``eco`` (``build/flow/tlu_slice/results/asap7/tlu_slice/eco``). Outline and pins
are those of run 016: the LEF is byte for byte the same, and sign-off's ``frozen`` check finds no
change in ports, pins, pin order, outline or logic.

Causes
------

The clock slew came from seven leaves of gated branches (FIFO entries 0, 1, 4 and 5, and the
unpack's held, beat and write registers). The tree builder gave each of them 24 sinks that the
neighbouring leaves had left, spread over up to 137 um (``clknet_leaf_23_u_unpack/held_clk``
drives flops from x = 24 to x = 146 um). The driver was a BUFx12f like every other leaf, so the
wire alone set the far pins' slew.

The data slew had three causes: an HB hold cell driving a register-file write data pin over a
long wire, a BUFx6f in the aligner's coarse shift driving 42 gates (63 to 79 fF), and a BUFx10 in
the unpack's channel 3 field select driving 32 gates 14 to 75 um away from it. The last one was
over only at FF, where the input capacitances are higher.

Fix
---

Round one splits each leaf with a clock pin over 50 ps at TT: its sinks are cut at the widest gap
until each group spans at most 40 um, and each group gets a BUFx12f on the leaf's parent net.
It then runs ``repair_design`` with a 10% slew margin, and hold repair to 15 ps. A check round
extracts the routed result and repairs hold again to 8 ps. The edits were timed on the extraction
of the routed wires, with the changed nets estimated until they are routed.

::

   Clock leaves split: 7, 21 buffers added
   [INFO RSZ-0034] Found 8 slew violations.
   [INFO RSZ-0032] Inserted 1259 hold buffers.                 (round one, 15 ps)
   worst slack min -6.6                                        (check round, extracted)
   [INFO RSZ-0032] Inserted 101 hold buffers.                  (check round, 8 ps)
   SIGNOFF FAIL tlu_slice (not signed off): 25 passed; failed: structure, clocks, electrical; open: record

The three failures were the pending rows of the misses that this run closed (``nothing fails
under the pending row``). They were removed, and the next whole run, with ``--record``
(``build/slice_eco/signoff_2``), gave the same figures and wrote the slice's rows in
runs/signoff.csv::

   SIGNOFF PASS tlu_slice: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

The detailed router could not route the ECO over the existing wires. With the guides of all nets
it routed the whole slice again on top of them, ended its first pass with 1,012,239 violations and
crashed (``checkConnectivity break, net in_data[494]``). With only the changed nets' guides it had
395,165 violations a third of the way through its first pass. Each round therefore destroys every
signal wire and routes the slice again from its global routes: 94 minutes for round one and 97
for the check round on 4 threads, both to 0 violations. The check round was needed because the
split clock leaves were timed on estimated wire in round one, and 104 endpoints, mostly scan
shift paths into the split FIFO entries, were under 8 ps once routed.

Results
-------

Sign-off ``signoff run signoff/tlu_slice.toml -j 4`` (``build/slice_eco/signoff_1``):

============================  ====================  ====================
Figure                        run 018 (run 016)     run 019 (ECO)
============================  ====================  ====================
setup, SS                     +32.9 ps              +34.9 ps
hold, SS / TT / FF            +0.1 / +6.3 / +1.9    +10.0 / +15.5 / +6.7
data slew, worst              336 ps (20 over)      287 ps (0 over)
clock pin slew at TT          88.5 ps (32 over)     44.5 ps (0 over)
port register skew, SS        25.6 ps               20.9 ps
clock arrival mean, SS        246.8 ps              249.3 ps
placed cells                  38,121                39,510
cell area                     5,546.2 um2           5,691.8 um2
utilization                   43.84%                44.79%
IR drop, VSS                  0.946%                0.946%
power (typical, workload)     47.0 mW               47.1 mW
DRC, router violations        0, 0                  0, 0
============================  ====================  ====================

Not met and not checked
-----------------------

Hold at FF is +6.7 ps (``u_fifo/g_entry[1].stored[79]`` to ``g_entry[5].stored[79]/SI``),
short of the 8 ps aimed at for flat timing. The check round left every endpoint at 8 ps, and the
full route that followed took 1.3 ps from it. Another round would cost another full route. Flat
timing across the hierarchy on these views, the scan shift simulation and the four-state reset
script were not run on the ECO netlist.
