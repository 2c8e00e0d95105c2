Run 114: where the top's IR drop comes from, and a denser grid above M7
=======================================================================

Probes on the database of run 113 after its ECO (``build/top/signoff_s4f/layout/final.odb``),
with the top's cells at that run's power (``power/instances.tsv``, 8.8 mW) and each partition at
the power of its own sign-off run (fetch 146.4 mW, slice 47.1 mW, 343 mW in all). Resistances are
the platform's per-micron figures at each layer's width, M8 and M9 at M7's 0.40 ohm a square;
they give the same 14.08% as sign-off on the unchanged database.

Where sign-off's check puts the partitions' current
----------------------------------------------------

Sign-off gives each partition its power as an instance power, and the analysis engine joins an
instance to the middle of each of its supply pins. The fetch partition's 17 VDD pins are M6 rows
0.288 um wide across its whole 201.7 um, so its 209 mA enters at x = 109.512 um on each row, about
12 mA at one point. The largest currents in the analysis are those points and the M8 segments
above them (from ``ir/VDD.current.csv``)::

   M8 112.3370 419.3380  M8 115.6750 419.4970  1.281e-02
   M6 108.0560 460.4370  M6 109.5120 460.4370  1.080e-02
   M6 109.5120 460.4370  M6 112.3760 460.4370  9.005e-03

With every layer above M6 made ideal in a probe (V6 to M9 at 1 micro-ohm), the same model still
leaves 2.24% at the fetch partition: the drop along its own M6 pin from the middle to the two
nearest vias of the top, 1.5 and 2.9 um away. No grid at the top can bring that model under the
2% that the top is given, so the row of sign-off's IR check stays pending with a 'tool:' reason.

In the partition the current does not flow that way. Its cells draw it from the rails all along
the rows, and its M5 straps bring it up to every stretch of the M6 pins. The project's own check
(``scripts/ir_spread.sh``) therefore cuts each partition pin into one piece for each via of the
top that lands on it, halfway between neighbours, and gives each piece its share of the
partition's power by length. Everything else is as in sign-off's check, fed at the M9 pins.

The grid
--------

On run 113's grid that check fails, at 2.77% on VDD at the fetch partition's west end and 2.93% on
VSS in the north strip. In both places the current climbs the 0.16 um M7 straps (2.5 ohm/um) for
up to 10.8 um to the nearest M8 strap, since M8 ran every 21.6 um. The north strip lies above the
last M8 strap altogether. Each variant below is run 113's database with its VDD and VSS special
wires removed and the grid drawn again by ``pdngen`` with only the M8 and M9 lines changed.

===========================================  ========  =========  =========  =============
M8 / M9 straps (width, pitch of each net)    Fetch     Top cells  Slices     Engine's model
===========================================  ========  =========  =========  =============
Run 113: 1.6 / 21.6 um, 1.6 / 21.6 um        2.77%     2.93%      1.06%      14.08%
M8 1.6 um every 10.8 um                      1.21%     1.90%      0.56%      --
M8 0.8 um every 5.4 um                       0.62%     1.68%      0.34%      --
M8 0.8 / 5.4 um, M9 1.6 / 10.8 um            0.48%     1.63%      0.28%      6.66%
M8 1.6 / 5.4 um, M9 1.6 / 10.8 um            0.47%     1.61%      0.20%      --
===========================================  ========  =========  =========  =============

Figures are the worse of VDD and VSS, except the last column (VDD, the partitions' power set on
their instances as sign-off sets it). The fourth line is now the grid (``flow/tlu_top/pdn.tcl``):
neither M8 nor M9 carries signals at the top, and a wider M8 gains little. The top's other layers
stay as they were, so the routing of runs 112 and 113 is unchanged up to M7.

What is left is the north strip's top row, 1.6% on VSS. Its rail at y = 474.93 um has 32 via
stacks up to the M5 straps where every other rail has 94: 62 of the 98 VSS M5 straps end within
0.1 um of one of the 588 north-edge pins, which are on M5, and the grid generator leaves those
vias out. This was not changed.

Not done here: the drop of the new grid on a database routed with it (runs 115 and 402), and
the partitions' own drops, which add to the top's (their runs give at most 1%).
