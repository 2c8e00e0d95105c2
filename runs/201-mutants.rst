Run 201: mutant survivors of the top's bench
============================================

Both runs are ``signoff run signoff/tlu_top.toml -j 2 --only design,bench,coverage,mutants``
on the RTL of commit 726a8c5. Run 201a used the bench of that commit, and run 201b the bench
of commit 0d78d6a, which adds a second pass to ``test=readbound``. Both drew the same 50
mutants. Sign-off renumbered some of the control draw between the runs, so a survivor is
named below by its change as well as its number.

Tool lines
----------

::

   201a  branches pass 99.708 % (at least 90), 341 of 342 covered; not
         rtl/fetch/tlu_fetch_release.sv:151 (cond_else)
         mutants all pass 90 % (at least 85), 27 of 30 caught
         note: survivor 12 (all): rtl/fetch/tlu_fetch_request.sv:139: u_fetch.u_request.header_grant
         stuck at 0 in 'lead + 7'(header_grant)', in the logic of u_fetch.u_request.lead
   201b  branches pass 100 % (at least 90), 342 of 342 covered
         mutants all pass 93.333 % (at least 85), 28 of 30 caught
         mutant 12, test=readbound: BENCH ERROR cycle 9338: 92 tiles reading 5614 lines took
         5703 cycles at a latency of 100, more than one cycle a line

=================================== ============ ============
Figure                              201a         201b
=================================== ============ ============
Mutants caught, all                 27 of 30     28 of 30
Mutants caught, control             18 of 20     18 of 20
Branches                            341 of 342   342 of 342
Lines                               814 of 814   814 of 814
``bench_readbound_tile_cycles``     60.95        60.95
RTL simulation of the 12 runs       1.43 s       2.25 s
=================================== ============ ============

Every mutant caught in 201a is caught in 201b.

Header urgency (mutant 12)
--------------------------

The fetch's request stage counts the header lines issued ahead of the setup stage. Payload
reads win the read port while that lead is at least ``HEADER_LEAD`` (8), and below it a header
read wins. The mutant stops the count from rising, so it wraps to 127 at the first set-up step
and the header read never becomes urgent again. Headers then go out only in cycles with no
payload read waiting. Every pass of the old bench had at most 64 walk steps, and the prefetch
issues all of their headers before the first payload read, so no run could see the change.

The new pass walks 96 tiles of 49 to 73 lines at a fixed memory latency of 100 cycles, so
every read returns in issue order. A read-bound tile takes one cycle for each line it reads,
so the run fails when the 92 intervals of its window take more than their lines read plus 16
cycles. With the mutant the setup stage runs out of headers at step 64, payload reads stop,
and the read port waits for a header round trip.

============ =========================== ====================
Build        Window of the second pass   Lines read in window
============ =========================== ====================
Design       5,615 cycles                5,614
Mutant 12    5,703 cycles                5,614
============ =========================== ====================

The design gives 5,615 cycles at bench seeds 1 to 8. With a latency of 40, 60 or 110 cycles
(plusarg ``latency_max``, outside sign-off's runs) the design stays at 5,615 and the mutant
takes 5,636, 5,629 and 5,723, so at 60 cycles it would pass the check.

The first two tiles of the new pass read no payload. The fetch issues the pass's header reads
back to back, and at the fixed latency they return one a cycle, so at those two header beats
the release window holds a header that arrived in that cycle in slot 0 and the next one, not
yet arrived, in slot 1. That is the branch at ``tlu_fetch_release.sv`` line 151 that no run
reached before. A copy of the bench with a probe, outside the repository, counted it three
times in ``test=readbound`` at seeds 1 to 3, and no time in any run of the old bench.

Remaining survivors
-------------------

These four are judged from the RTL by reasoning, not by a proof. Sign-off's proof replaced
none of them.

==== ================================ ========================================================= ================
No.  Change                           Why the bench does not see it                             Kind
==== ================================ ========================================================= ================
11   Slice memory, read enable        Every flush read enables all four macros of the slice     Power only
     ``read_upper == macro[1]`` stuck instead of the pair that holds the word. The flush data
     at 1                             register still selects the addressed pair, so the other
                                      pair's data never reaches a pin.
19   Core registers, the MALFORMED    The register copies the slices' error pulse every cycle.  No effect
     stage loses its reset            The slices take their reset at the same edge and reset    within the
                                      the pulse, so one cycle into a reset the register holds   interface's
                                      0 as in the design. The interface holds ``rst_n`` low     reset rule
                                      for at least 8 cycles.
101  Read request port, the output    The output register also loads in cycles in which no      Power only
     register loads whenever it is    request is taken. ``m_axi_arvalid`` is then low, and the
     open (``fetch_fire`` stuck at 1) interface leaves ``m_axi_araddr`` and ``m_axi_arid``
                                      unspecified while it is low.
108  Flush port, slice 0's strip      The gate opens in every cycle outside reset. The strip    Power only
     gate takes an inverted reset     register has no reset, and the output register loads
                                      only in the cycle after the strip register took a read's
                                      data, which is the same value as in the design.
==== ================================ ========================================================= ================

Survivor 101 was number 99 in run 201a. Sign-off's proof cuts instances out, which leaves the
slices' error pulse free, so we do not expect it to show survivor 19 equivalent.

Not checked
-----------

The four remaining survivors have no test, since none of them changes a specified output. The
check of the long read-bound pass depends on the fixed latency of 100 cycles, as shown above.
