Run 121: a top grid that reaches each partition pin's middle, in the IR check's model
=====================================================================================

Sign-off's IR check gives each partition its power at the middle of each of its M6 supply pins
(runs 114, 119): in the fetch partition about 12 mA at one point of a 0.288 um row. Run 119
showed that only a stack of vias right on each middle meets 2% in that model, drawn there for
one net at a time. This run asks whether a grid can do that for both nets at once within the
technology's rules, without touching a signal wire, and builds it as a script that the top's
ECO can run.

Probe: ``runs/121-ir-probe.tcl`` (OpenROAD's ``analyze_power_grid``, one thread, resistances
and loads as in run 119 through ``scripts/grid_analysis.tcl``), on the final databases as their
sign-off runs of 2026-12-22 read them: revision one's run 118 and revision two's run 405
(``layout/final.odb`` and ``power/instances.tsv`` of build/signoff/tlu_top and tlu_top_r2, copied
before this session's ``make signoff`` emptied those folders), with the fetch partition at
146.4 mW (revision two: 146.7 mW) and each slice at 47.1 mW. Voltage files and logs were written
to a scratch folder outside the build folder and are not kept; the figures below are read from
their 'Percentage drop' lines and the worst nodes from the voltage files.

Variants
--------

========================  =====================================================  ======  ======
Variant                   Grid                                                   VDD     VSS
========================  =====================================================  ======  ======
base, revision one        run 118 as drawn                                       6.63%   3.02%
base, revision two        run 405 as drawn                                       5.96%   4.23%
stacks 0.25 / 0           at each pin middle a V6 and a V7 array 0.5 um wide     2.30%   1.67%
                          over the pin, an M8 piece of the pin's height to an
                          M9 strap of the net within 1 um (a 1.6 um strap
                          added where none is), V8 there; not held to the rules
stacks 0.5 / 0.7          the same, arrays 1.0 um wide, M8 piece and V7 array    0.68%   1.62%
                          reaching 0.7 um beyond the pin away from its pair
stacks 0.5 / 1.2          reaching 1.2 um                                        0.66%   1.62%
grid, revision one        ``flow/tlu_top/eco_grid.tcl`` (below)                  1.35%   1.67%
grid, revision two        the same script on run 405                             1.75%   1.44%
========================  =====================================================  ======  ======

The base lines give sign-off's own figures (6.6344% / 3.0231% and 5.9597% / 4.2377%), so the
probe's model is the check's. The stacks lines are revision one's.

The worst nodes: base and stacks, VDD at the fetch partition's middle row (109.512, 422.637). In
the grid line of revision one the worst VDD node is still there (9.5 mV), and the worst VSS node
is the north strip's top row (x = 130.7 um, y = 474.93 um, 11.7 mV), the top's own logic, which
reads 11.6 mV in the base line too; the fetch partition's middle is below it. In revision two's
grid line both worst nodes are at the fetch partition's middle (12.3 mV and 10.1 mV).

The grid script
---------------

The stacks lines broke the rules in three ways that the technology LEF and the kit's deck
state: M7 is at most 640 nm wide and the LEF allows only 32, 160, 288, 416 and 544 nm; M8 and M9
wider than 500 nm need 500 nm to their neighbours on a long run, and 1,000 nm from 1,000 nm
(so two 1.6 um straps or 0.8 um pieces cannot stand 0.1 um apart); and the M7 pieces lay on
signal wires (revision one routes 20 nets on M7 within 0.8 um of the slices' middle at
x = 104.1 um over the slices, three clock trunk nets among them). ``flow/tlu_top/eco_grid.tcl`` keeps to them:

- At each x of pin middles (revision one: 109.512 um for the fetch partition and 104.112 um for
  the slices; revision two: 104.112 um for all), a VDD and a VSS M9 strap 0.48 um wide, 0.12 um
  apart, astride the middle, over the height of those partitions, as parts of the nets' pins.
  The grid's own 1.6 um M9 straps within 2 um stop 1 um short of them.
- At each of the 154 pin rows, up to three M7 pieces within 0.8 um of the middle (the widest
  of 544, 416, 288 and 160 nm that fits, 80 nm clear of every other M7 shape, signal wires
  included), V6 arrays from the pin and V7 arrays to an M8 piece 0.48 um high on the row's side
  away from its pair, which reaches the M9 strap of its net, and a V8 array there.
- The grid's 0.8 um M8 straps stop 0.5 um short of every piece, and the new M9 straps take V8
  arrays to the M8 straps of their net that still cross them.

Revision one: 154 rows, of which 64 took three M7 pieces, 60 two and 30 one; 109 M8 straps
cut; 86 V8 arrays from the new straps. Revision two: 94 rows with three pieces and 60 with one;
124 cuts; 91 V8 arrays. The script moves no cell and changes no signal wire; the top routes
signals on M2 to M7 only, so M8 and M9 hold supplies alone.

Rules, on clips
---------------

The kit's KLayout deck ran on eight windows of 8 um at the middles of each revision (fetch
middle rows, the fetch partition's bottom and top pairs, slice rows at several heights), on a
GDS read from the DEF of the database with and without the script, with the cells as their
LEF abstracts. Against the same windows without the script, the script adds no marker of an
M6 to M9 or V6 to V8 rule beyond those that sign-off counts as the kit's stock markers (M8 and M9
S.3 to S.8 and W.2 to W.4, V8 enclosures, the AUX.2 via rules). The first layout with 0.608 um
M7 pieces had M7.AUX.3 and V6.S.1-2-3 markers where a piece touched a strap of its own net;
pieces now keep clear of every M7 shape. This is not a full DRC: only a sign-off run reads every
window it draws.

Found on the way
----------------

Each supply net of the top has one pin: a single terminal whose boxes lie on all of its M9
straps. Run 119's m9 variant destroyed that pin whole when it took away the straps near the
middles, so its m9 and m9m7 lines fed each net only at the new straps; those lines are void
(see the correction in run 119's record). The script and the probe make the pin again with
every box that stays.
