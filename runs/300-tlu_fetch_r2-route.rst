Run 300: fetch partition, revision two, first routed layout
===========================================================

Revision two gives up an east strip of the top, so the fetch is built again 10.8 um narrower,
at 190.944 x 88.56 um (the slices' width, so its edges line up with theirs). It holds the same
module, ``tlu_fetch``, and starts from revision one's synthesized netlist, which
``flow/stages/revision2_fetch.mk`` copies rather than synthesizing again. Settings, power grid
and macro layout are revision one's (``flow/tlu_fetch_r2/config.mk`` includes
``flow/tlu_fetch/config.mk``), with the four macro columns spread over the narrower core by the
same script. ``make views-tlu_fetch_r2`` built it with the flow of run 020.

Pins
----

``flow/tlu_fetch_r2/pins.tcl`` reads revision one's pins from its floorplan database and puts
each at the same place, except for two groups. The ten scan pins on the east edge move with the
edge (-10.8 um in x), in the same order. North and south pins stay out of the eastmost 5% of the
new width (x above 180.4 um), as at every level. Revision one's last pins of ``r_data`` (north)
and ``out_data`` (south) lay there, so the script spreads them again, in the same order, together
with as many pins west of them as it takes to leave two M5 tracks a pin. That moved bits 438 to
511 of each bus into 173.3 to 180.4 um. ``scripts/pin_compare.py`` on the two floorplans::

   pin_compare: 1284 pins ({'north': 572, 'east': 10, 'south': 572, 'west': 130}), east edge moved -10.800 um
   pin_compare: FAIL (148 moved or reordered)

The 148 are those 74 north and 74 south pins. The other 1,126 signal pins, the whole west edge
and the clock among them, are where revision one has them, so the top's north wires keep their
places except over the last 17 um.

Results
-------

=============================  ===================  ===================
Figure                         Run 020 (rev. one)   Run 300 (rev. two)
=============================  ===================  ===================
Core area                      17,554 um2           16,609 um2
Utilization (floorplan_check)  48.1%                50.9%, limit 56%
Placement utilization          45.6%                48.3%
Global route usage             27.2%, no overflow   32.5%, no overflow
Setup at global route          +5.9 ps              +0.1 ps
Hold at global route (FF)      +21.8 ps             +21.3 ps
Detailed route                 1 h 41 min, 0 viol.  1 h 36 min, 0 viol.
Final report setup / hold      +25.7 / +5.0 ps      +17.6 / +5.6 ps
=============================  ===================  ===================

Sign-off
--------

``signoff run signoff/tlu_fetch_r2.toml -j 4 --out build/fetch/signoff_r2_1``::

   FAIL  clocks       port_skew/func/SS/clk: 0.06073 ns (at most 0.04685), u_tracker/slot_entry[210]$_DFFE_PP_/CLK
                      at 0.3745, mean 0.3138; 159 of 4508 port registers over
   SIGNOFF FAIL tlu_fetch_r2 (not signed off): 26 passed; failed: clocks; open: record

Every other check passed: setup +10.0 ps at SS, hold +9.5 ps at FF, IR drop 0.57% (VDD) and
0.59% (VSS), DRC and LVS clean, and the bench, coverage and mutants on the same RTL. Since every
flop is on a scan chain, every flop is a port register, so all 4,508 must lie within 46.9 ps of
the mean arrival. The 159 late ones hang on one net of the register tree,
``clknet_3_7_0_clk_regs``, whose 14 leaf buffers lie over 60 x 33 um east of the lane 5 header
buffer. Its 155 um of minimum-width M4 and M5 come to 4.2 kOhm, and its farthest leaf buffer
sees a 224 ps slew at SS and arrives 73 ps after the net's driver. Revision one's tree met this
check by 12 ps with the same settings. Run 301 takes it up.
