Run 202: the bench holds the read address while ARVALID is low
==============================================================

Survivor 99 of run 201 (numbered 101 in its first run) was the read request port's output
register loading whenever it is open (``fetch_fire`` stuck at 1 in ``skid_valid | fetch_fire``),
so that ``m_axi_araddr`` and ``m_axi_arid`` follow the fetch partition's next line while
``m_axi_arvalid`` is low. Run 201 called it power only, since the interface left the address
unspecified while ARVALID is low. Sign-off's mutant check counts an output in every cycle, valid
or not, and the design does hold the address: its output register loads only with a request. So
the interface now says so (``doc/interface.rst``, Ports, the values after a reset: from the 9th
cycle after a reset the address and ID hold while ARVALID is low), and the bench's monitor
(``tb/tlu_tb_monitor.sv``) fails a run in which either changes while ARVALID is low.

Seen to fail: with that mutant written into ``rtl/top/tlu_read_request_port.sv`` by hand
(``out_load = out_open & (skid_valid | 1'b1)``), ``signoff run signoff/tlu_top.toml -j 3 --only
design,bench`` fails all 12 runs, the first at cycle 98 of ``test=workload``::

   FAIL  bench        0 of 12 items passed, 59 s
           fail run/test=workload: BENCH FAIL, after: BENCH ERROR cycle 98: m_axi_araddr or
           m_axi_arid changed while m_axi_arvalid is low

With the RTL as it is, the bench passes (16 of 16 items, the same figures as before).

``signoff run signoff/tlu_top.toml -j 3 --only design,bench,coverage,mutants`` with the new bench,
on the frozen RTL (the same draw of 50 mutants as run 201)::

   PASS  coverage     3 of 3 items passed, 156 s      lines 100 %, 814 of 814; branches 100 %, 342 of 342
   PASS  mutants      2 of 2 items passed, 570 s
         all      93.333 % (at least 85), 28 of 30 caught
         control  95 % (at least 70), 19 of 20 caught
         note: survivor 11 (all): rtl/slice/tlu_slice_memory.sv:45: 'read_upper == macro[1]' stuck at 1 ...
         note: survivor 19 (all): rtl/top/tlu_core_registers.sv:76: middle_rst_n stuck at 1 in 'malformed <= 1'b0;' ...
         note: survivor 108 (control): rtl/top/tlu_flush_port.sv:48: u_flush_port.rst_n inverted in '!rst_n' ...

Mutant 99 is now caught by ``test=widths8``. The three that survive are run 201's, for the
reasons given there: 11 and 108 change only which registers and macros load in cycles whose
values reach no pin (a read of the pair of macros that the flush data register does not select;
a strip register that loads every cycle although the output register still takes it only in the
cycle after a read's data), and 19 differs only within the first cycle of a reset, which the
interface holds for at least 8 cycles. No bench that keeps to the interface can see them, and
the check's proof did not settle them either.

The bench is shared by every level's sign-off; the partitions' and the tops' runs before this one
used the bench without this check.

Gate-level runs of the new bench: ``signoff run signoff/NAME.toml -j 3 --only
design,bench,gatesim`` for each of the five levels, on the final netlists of runs 023, 118 and
405 (the netlists that ``make signoff`` at f1d5a69 signed off), after the merge of this change::

   tlu_slice     PASS  gatesim      24 of 24 items passed, 287 s
   tlu_fetch     PASS  gatesim      24 of 24 items passed, 216 s
   tlu_fetch_r2  PASS  gatesim      24 of 24 items passed, 218 s
   tlu_top       PASS  gatesim      24 of 24 items passed, 162 s
   tlu_top_r2    PASS  gatesim      24 of 24 items passed, 161 s

The bench itself passed in each of those runs. The levels' whole sign-off runs have not been
repeated with this bench.
