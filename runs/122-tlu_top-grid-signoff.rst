Runs 122 and 407: both tops with run 121's grid, whole sign-off runs cut off in DRC
===================================================================================

Revision one's top (run 122) and revision two's (run 407), each with the grid of run 121
(``flow/tlu_top/eco_grid.tcl``) drawn in its closing ECO's report stage, built and signed off
on 2026-12-22 in a second checkout of the repository. Its changes (the grid script, its hook in
the ECO report stage, and the IR pending rows removed) were lost with the machine and stand
again, in the same form, at 54dd09e. The machine was shut down while both sign-off runs were in their DRC, and every build folder, log and report of
these runs was lost with it. What stands below is what was read from their logs while they
ran, the last time at 07:45 UTC; nothing of them is in build/ and no report.json was written.

What was built
--------------

From run 118's and run 405's folders (copied, the ECO check rounds' databases unchanged), the
ECO's report stage ran again with the grid, then the GDS and the hand-off entries (60 files).
The stage's own timing (``eco_report.log``):

==============================  ======================  ======================
Figure                          Revision one (122)      Revision two (407)
==============================  ======================  ======================
Setup slack, SS                 +10.0 ps                +24.5 ps
Hold slack, FF                  +8.7 ps                 +9.2 ps
==============================  ======================  ======================

Against runs 118 and 405 (+10.0 / +8.8 ps and +22.1 / +9.4 ps), the grid moved the top's own
extraction by at most 2.4 ps; its M7 pieces stand 80 nm from the nearest signal wire.

Sign-off
--------

``signoff run signoff/tlu_top.toml -j 4 --record`` and the same for ``tlu_top_r2.toml``, side
by side, started at 06:31 UTC. At 07:45 UTC every group but DRC had ended and passed in both,
IR among them, with the pending list as committed at 54dd09e (only the goal row)::

   revision one   ir   drop/VDD 1.35 %, drop/VSS 1.67 % (at most 2)
   revision two   ir   drop/VDD 1.75 %, drop/VSS 1.44 % (at most 2)

the figures of run 121's probe. Routing, electrical, slack, clocks, power, bench, mutants and
the rest passed as in runs 118 and 405. The DRC had read 140 of its 212 windows (revision one)
and 138 of 202 (revision two), and had printed no result; the runs ended with the machine, with
no verdict. Whether the top's DRC now passes, with the fetch partitions' M4 over their register
files' supply pins (run 120) and this grid, is not known from these runs.

The project's own checks ran beside them on the same databases. These had passed when the
machine stopped: scan shift, reset, flat timing, clock insertion and skew, and IR spread for
revision one; scan shift, reset and flat timing for revision two. The rest (clock insertion
and IR spread of revision two, the floorplan check and SLVT share of each level, channel
widths, black-box clearance, pin comparison) had not ended. Their figures were not kept.

These runs are done again by ``make signoff`` at the commit that follows this record.
