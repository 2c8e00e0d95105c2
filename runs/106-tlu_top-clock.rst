Run 106: top clock tree against the partitions' measured insertion
==================================================================

Run 104 balanced its groups at about 700 ps, which put the partitions' latest registers some
180 ps beyond the 590 ps insertion limit. ``flow/tlu_top/clock.tcl`` was rebuilt around what
the partitions' own trees need. ``flow/tlu_top/partition_latency.tcl`` times each partition's
routed netlist and parasitics at SS, and the clock stage reads the result::

   tlu_fetch 290.2 361.2 4556 16
   tlu_slice 252.6 332.7 6364 4

So a slice's registers and register files arrive 253 to 333 ps after its clock pin, and the
fetch partition's 290 to 361 ps. A slice alone spans 80 ps of the 100 ps skew limit, and slice
3, at the end of the trunk, must see its pin by 257 ps for its latest register to stay under
590 ps.

The trunk is now five LVT BUFx24 repeaters (clk pin, distribution strip, channels 2 and 3,
south strip). A repeater costs more than 90 um of M7, so the taps of slices 1 and 3 hang on the
passing wire. Slice 3's pin is reached at 235 ps at SS. The top's flops hang on one branch per strip and channel and each clock gate on its
own branch, because the tree builder does not balance a gated tree against a free one: in the
first try the north strip's flops spread from 194 to 418 ps. Delay buffers then go ahead of
each partition tap and branch until each group's middle arrival is within half a buffer of
slice 3's, and once more after timing repair. Arrivals are estimated on the legal placement
with M7 values for the clock wires.

Three faults were found on the way: the partitions' clock pins were taken as top sinks and hung
on a branch (so slice 3 was clocked 107 ps late), the tree builder splits its net list at
spaces and so missed the escaped names of the strip registers' gated clocks (CTS-0056), and a
tap resized in place left the parasitics estimate inconsistent (EST-0104), so taps keep their
size.

=======================================  ==============  ==============  ==============
Figure (SS, estimated on placement)      Run 104         106a            106b
=======================================  ==============  ==============  ==============
Slice 3 clock pin (ps)                   not reported    235             235
Balance point, middle of groups (ps)     ~700            528             528
Latest register, any level (ps)          ~780            579.1           582.6
Skew over all registers (ps)             ~180            112.3           101.9
Delay buffers                            not reported    167             165
Setup WNS after repair (ps)              not run         +11.0           not timed
Hold WNS after repair, SS / FF (ps)      not run         +8.4 / +8.1     not timed
Hold buffers                             not run         1,015           n/a
=======================================  ==============  ==============  ==============

106a balanced once, before timing repair. 106b, in a scratch copy of the same placement,
balanced again after repair, with rounds that add at most seven tenths of the missing delay.
Its skew is set by slices 2 and 3, whose middles still differ by 22 ps, one delay buffer
(about 27 ps) being too coarse. These figures are placement estimates through the views'
measured ranges. The routed figures from flat timing are in the sign-off records.

Commands: ``make clock-tlu_top TOP_CORES=4`` (106a); the same script in a scratch work folder
for 106b.
