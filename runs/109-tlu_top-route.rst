Run 109: top on early partition views, judged at global route
=============================================================

The partitions' final views come hours after their global routes, so the top was started on
early views: ``make early-views-tlu_top`` writes each partition's Liberty (one corner a session,
from its constraints without the input driver) and its abstract from the partition's
``5_1_grt`` database, with the global route's parasitic estimate. The abstracts came out equal
to the final ones of both partitions. The clock latencies inside the partitions did not::

   early (5_1_grt)  tlu_fetch 356.3 420.6 4556 16 379.7    tlu_slice 279.8 348.4 6364 4 298.6
   final (6_final)  tlu_fetch 301.8 366.8 4556 16 331.6    tlu_slice 252.4 326.5 6364 4 269.3

So the estimate is 48 ps late in the fetch partition and 29 ps late in the slice, and a top
balanced on it would clock its registers that much after the routed partitions. The run that is
carried on (run 110) therefore uses the final views, which arrived in time.

Run 109a had the clock and repair changes that run 108 asked for: ``repair_design`` after the
tree with M4/M5 values and no unbuffered wire over 150 um (1,183 repeaters), leaf trees on the
register port's gated clock, and clock wires estimated with M4 across and M7 down. Its global
route (``5_report``) showed two faults that placement estimates cannot see::

   Route: u_slice3 clock pin 419.5 ps, registers 699.3 to 767.9 ps
   Route: insertion 785.9 ps, skew 283.0 ps at the slow corner, on the global route
   Total wire overflow:   1684
   Bottleneck:            (3, 343, 647)

The trunk net from the ``clk`` pin also fed the branch of the descriptor port's clock gate, which
sat in the west channel, and the router took the whole trunk there on M5 and back, 245 ps to the
distribution strip's repeater. Every branch buffer now stands beside its trunk repeater, so a
trunk net joins only those and the next repeater. Delay buffers come out again where a group
ends late, and the last one is swapped for a slower or faster cell when that brings the group
nearer the target. The bottleneck was the distribution strip's east end, where 41 nets from the
core registers ran down the east column to the register port; the core registers now sit in
the south strip beside it.

==========================================  ==============  ==============
Figure (slow corner, global route)          109a            109b
==========================================  ==============  ==============
Wire overflow                               1,684           376
Slice 3 clock pin                           419.5 ps        233.9 ps
Latest register, any level                  785.9 ps        591.6 ps
Skew over all registers                     283.0 ps        97.3 ps
Port registers, farthest from the mean      352.9 ps        29.8 ps
Setup WNS / TNS                             -410.6 / -23,467  -262.6 / -953
Hold WNS, slow / fast                       -224.0 / -199.6   -3.5 / -8.5
Slew violations                             88              92
Hold buffers                                624             342
==========================================  ==============  ==============

Latencies here include the early views' 29 to 48 ps. What is left in 109b comes from nets that
the global router (CUGR) takes around the slices: of about 700 nets that cross slice 1, 216 run
down the west channel or the east column on M3 and M5 instead of straight over the slice on M7.
They are the payload bits with a repeater in a channel, 73 of whose repeaters see 700 to 970 ps
of slew, and ``scan_en`` into the north strip, which goes round the fetch partition through the
west channel (2.1 ns at the north strip's scan flops). M7 over the slices is not full (about a
quarter used), and neither holding back less of M7 nor CUGR's resistance-aware or critical-net
options changed those routes; CUGR also ignores region adjustments. Repair after global routing
still stops on CUGR's routes (``RSZ-0074 ... found route to 1 pins, expected 2``).

Commands: ``make early-views-tlu_top TOP_EARLY_VIEWS=build/top_a/views``, then ``make
route-tlu_top TOP_BUILD=build/top_a/r1a TOP_FETCH_VIEWS=build/top_a/views/tlu_fetch
TOP_SLICE_VIEWS=build/top_a/views/tlu_slice``; router probes on copies of the clock stage's
database. Detailed routing was not run on 109.
