Run 410 probe: the check round's new nets estimated with M3's wire
=================================================================

Run 410's only sign-off miss is the slew at ``wire11544/A`` (0.3226 ns at SS, at most 0.32), on
the scan enable's net that runs 179 um on M3 down revision two's east column
(runs/126-make-signoff.rst). The check round's ``repair_design`` (``flow/tlu_top/eco_check.tcl``)
found that slew on the first round's routed extraction and inserted one BUFx24,
``wire14263``, 0.5 um from the net's driver; the nets it makes are timed on the placement
estimate, whose signal wire (the platform's ``setRC.tcl``) has 3.23e-2 of resistance per um
against M3's 3.63e-2.

Probe, 09:17 to 09:31 UTC on 2026-12-23, in the clone of run 126 at 2414d62 with run 410's
databases (revision two's folder copied first and put back afterwards): the check round with
``set_wire_rc -signal -layer M3`` ahead of its ``estimate_parasitics -placement``, by ``make
eco-tlu_top_r2`` (the check round and, had its database changed, the report stage).

Result: the same database. ``6_1_check.odb`` had the same SHA-256 as run 410's
(3f14b474...), so the report stage did not run again. The repair again found one slew
violation and inserted one buffer in one net at the same place; only the routed hold repair's
estimate moved (``u_slice3/scan_in[2]`` to 26.9 ps with setup 146.2 ps, against 28.3 and
142.6 ps), and detailed placement's total displacement (78.0 against 77.6 um).

So the estimate's resistance is not the cause by itself: with M3's wire the repair still
judges a stronger driver enough for 179 um. The routed net also carries jogs on M2 and a 20 um
branch to ``wire11530``, and its extracted load is 37.1 fF (``report_checks`` at the
violation). The change was not kept. What remains to try is a repeater part way along such a
net where the routed extraction shows the slew over the limit, as the routed hold repair does
for hold, or the scan enable's tree on the upper layers.
