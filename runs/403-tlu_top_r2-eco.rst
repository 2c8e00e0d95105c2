Run 403: top of revision two, ECO check round rebuilt
======================================================

Run 403 runs revision two's ECO check round again on run 402's first ECO round (``make
eco-tlu_top_r2 TOP_BUILD=build/top_r2_s4 TOP_CORES=4 TOP_ECO_CORES=6``; every earlier stage and
round one unchanged), with the check round of run 116 (flow at e69b1fe): the fast-corner trim
(``flow/tlu_top_r2/fast_trim.txt``), setup repair first on the routed extraction with 15 ps of
margin, new nets timed by their estimate with the routed extraction read over it, the HB delay
cells barred from repair_design, and hold once more on the routed extraction
(``flow/tlu_top/eco_hold_routed.tcl``).

It addresses what run 402 left open besides the 'tool:' rows: three slew pins and one
capacitance pin on ``in_data[480]``, where hold repair had left an HB1xp67 delay cell
(``wire13994``) driving a long payload net, and port skew 0.2 ps over at FF on three flush port
registers.

The check round
---------------

- The trim steps the read data port's last delay buffer until ``u_read_data_port/r_data[371]``
  is clocked at 244.0 ps or later at FF, as in revision one (run 116: BUFx2 to HB1xp67_R). It
  raises the port registers' mean clock arrival at FF by a few picoseconds, which is what the
  flush port's three registers needed.
- A first try of the round without the routed hold step ended at -1.4 ps of hold at FF on
  ``core_reset_stage``: repair_timing -hold, which re-estimates the nets it times, saw no miss
  there. The routed hold step, which reads the routed extraction again and puts the smallest HB
  delay cell at each endpoint under the margin, put ``hold_routed_1`` (HB1) at
  ``core_reset_stage/D``: -0.9 ps to +46.5 ps estimated.

The ECO's own report after the round (``eco_report.log``, on the routed extraction at each
corner)::

   worst slack max 17.6   min 12.3
   Clock pins over 60 ps at TT: 0
   [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

``signoff run signoff/tlu_top_r2.toml -j 4`` on run 403 (``build/top/signoff_r2_s6``, every group
but DRC) and its DRC on its own (``-j 6 --only drc``, ``build/top/signoff_r2_s6_drc``) were
started, and the machine that held them was shut down before either ended: run 403 has no sign-off
result, and its databases are gone with the machine. Whether the check round closed the slew,
capacitance and port skew rows is therefore not known; those rows stay open in signoff/pending
with run 402's figures until a sign-off run of revision two's rebuilt top (``make signoff``)
judges them. Revision two's flat skew at FF (122.1 ps in run 402) is not addressed by this round
(doc/plan.rst, Clock tree).
