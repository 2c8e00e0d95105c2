Run 119: the IR check's model on revision one's top, with grid shapes at the partitions' pin middles
======================================================================================================

Sign-off's IR check on the top gives each partition its power as an instance power, and the
analysis engine joins that power to the middle of each of the partition's M6 supply pins
(run 114). The pending row of that check said that no grid at the top could meet 2% in this
model, since run 114's probe with every layer above M6 made ideal still left 2.24%. That probe
kept the top's vias where they are, 1.5 and 2.9 um from the middle of each VDD pin. This run
asks what the model gives when the top's grid comes to the middles themselves.

Probe: ``runs/119-ir-probe.tcl`` (OpenROAD's ``analyze_power_grid``, one thread) on run 117's
final database as its sign-off run read it (``build/signoff/tlu_top/layout/final.odb`` and
``power/instances.tsv`` of the run of 2026-12-21, copied before this session's ``make signoff``
emptied that folder), with the fetch partition at 146.4 mW and each slice at 47.1 mW from their
own sign-off runs, and each layer's resistance as ``scripts/ir_spread.sh`` takes it from the
platform. The added shapes are a model question only: they are not drawn to the deck's rules,
may lie on signal wires, and were not routed, checked or timed. The probe's logs and voltage
files were written to a scratch folder outside the build folder and are not kept; the table
below is read from their 'Percentage drop' lines.

All 77 partition pins of each net have their middle at one of two x positions: 109.512 um (the
fetch partition's 17 rows) and 104.112 um (the four slices' 60).

===========  ===================================================================  ========  ========
Variant      Grid (each added shape over the whole die height unless said)       VDD       VSS
===========  ===================================================================  ========  ========
base         run 117 as drawn                                                      6.63%     3.02%
m9           the M9 strap of either net within 2.1 um of a middle removed; a       6.85%     2.96%
             VDD strap 0.9 um west and a VSS strap 0.9 um east of each middle,
             1.6 um wide, as supply pins
m7           a VDD M7 strap 0.2 um west and a VSS one 0.2 um east of each          4.71%     1.64%
             middle, 0.16 um wide, with V6 to every pin row and V7 to every M8
             strap of its net
m9m7         both                                                                  4.45%     1.86%
tower        one net at a time: at each pin's middle three V6 arrays, an M7        0.94%     1.62%
             strap 0.544 um wide, an M8 piece over the pin row, V7 and V8, and
             an M9 supply pin 1.6 um wide centred on the middle
===========  ===================================================================  ========  ========

The base line gives sign-off's figures exactly (6.63% and 3.02%, both at the fetch partition's
middle row, x = 109.512 um), so the probe's model is the check's. In the tower line the worst
VSS node is the north strip's top row (1.62%, run 114), and the fetch partition's middle row is
at 0.84%.

What it shows:

- In this model each pin takes about 12 mA (the fetch partition) or 3 mA (a slice) at one
  point, and the drop there is that current through the resistance between the point and the
  supply pins at M9. Straps 0.2 um from the middle still leave the V6 array of one crossing and
  up to 2.9 um of 0.16 um M7 up to the next M8 strap of the net: 4.45% on VDD.
- Only a stack of vias right on each middle, with M8 and M9 of the same net above it, brings
  the model under 2% (tower: 0.94%). The tower line is drawn for one net at a time; VDD and VSS
  pins are 0.384 um apart with the same middle, so a grid that does this for both nets needs
  the two stacks side by side on each pair of rows, with M8 pieces narrower than the 0.8 um
  straps. Such a grid was not drawn, routed or checked.
- The statement in the pending row that no grid at the top can meet 2% in this model is wrong,
  and is replaced: the row stays a 'tool:' row, since the model puts each partition's whole
  current into one point of each pin, where the partitions draw it all along their rows through
  their M5 straps (the project's own check with the current spread along the pins gives 0.49% /
  1.62%, run 117); a grid built to the model would need the stacks above at 77 points of each
  net.

Correction (run 121)
--------------------

The m9 and m9m7 lines above are void. Each supply net of the top has one pin, a single
terminal with a box on each of its 19 or 20 M9 straps, and the m9 variant destroyed that pin
when it took away the straps near the middles. In those two lines each net was therefore fed
only at the new straps added as pins at the two middles, not at its other straps, and their
figures (6.85% / 2.96% and 4.45% / 1.86%) say nothing about straps near the middles. The
statement drawn from them, that straps within 0.2 um of the middles still leave 4.45%, is
withdrawn from the pending rows, the specification and the README. The base, m7 and tower
lines kept the pin and stand. Run 121 found the fault while probing a grid that keeps each
net's pin whole (``runs/121-ir-probe.tcl``).
