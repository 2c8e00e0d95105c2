Run 502: scan_en timed in mode shift, on run 124's databases
==============================================================

Until ecfb4d5, ``constraints/shift.sdc`` held ``scan_en`` at 1 and the top's functional
constraints hold it at 0, so the top's scan enable tree was timed in neither sign-off mode
(each partition's func mode leaves ``scan_en`` free, and times its tree there at the core
clock). Since ecfb4d5 mode ``shift`` holds only ``scan_mode`` at 1, and ``scan_en`` is an input
with its shift budget, half a shift period (5 ns at 10 ns; 5.01 ns at the partitions, as
their limits give). At the top ``scan_en`` also has that budget on ``cfg_clk``
(``-add_delay``), so that its tree to the 64 scan flops of chain 3 is timed with hold as well;
counted on ``clk`` alone, that path is a crossing, bounded by ``set_max_delay`` and with its
hold dropped.

With ``scan_mode`` at 1 the test enable of every clock gate (``scan_en | scan_mode``) is
constant 1 in shift, so ``scan_en`` reaches no clock gate's test pin as a timed path in that
mode. It reaches the gates only with ``scan_mode`` at 0, which is mode func, where both are 0
at the top; a partition's func mode leaves both free and times that path at the core clock.

Sign-off's timing on the databases of run 124 and 408
-----------------------------------------------------

``signoff run signoff/LEVEL.toml -j 3 --only timing,goals,lock --out build/probe/LEVEL`` on
the five configurations, with the databases of ``make signoff`` runs 124 and 408 (built with
the earlier shift constraints; the flow's own constraints leave ``scan_en`` free in any case).
Every timing group passed on all five (slack 36 of 36 items at the partitions, 30 of 30 at the
tops; sdc, constrained, clocks, electrical, parasitics, corners passed); the goals group could
not run with ``--only`` because its die area figure comes from a group that was left out, and
``lock`` passed. Mode shift, worst slack (ps):

================ ============ ============ ============ ============ =========================
Level            Setup SS     Setup FF     Hold SS      Hold FF      Worst setup starts at
================ ============ ============ ============ ============ =========================
tlu_slice        +4,563.2     +4,725.5     +11.3        +7.3         ``scan_en``
tlu_fetch        +4,573.2     +4,724.4     +27.2        +4.4         ``scan_en``
tlu_fetch_r2     +4,545.8     +4,710.6     +43.4        +12.5        ``scan_en``
tlu_top          +3,048.4     +3,651.9     +15.5        +8.7         ``scan_en`` (on cfg_clk)
tlu_top_r2       +3,134.6     +3,722.1     +27.8        +9.2         ``scan_en`` (on cfg_clk)
================ ============ ============ ============ ============ =========================

At every level the worst shift setup path is ``scan_en``'s. At the top it ends at
``u_descriptor_port/fetch_desc_data[111]``, through 14 buffers that repair strung along the
east column and the distribution strip (``hold13722``, ``input9286``, then ``wire*`` and
``load_slew*`` cells of 40 to 66 loads each), 1.67 ns from the port at SS. The flow leaves
``scan_en`` free at the core clock, where that chain cannot meet half a period; it settles
within the shift period with 3 ns to spare. The worst shift hold paths are not ``scan_en``'s.

Flat timing
-----------

``scripts/flat_timing.sh build/signoff/levels_r1`` (run 124's three levels) with the new shift
constraints, and the lines that ``scripts/flat_timing.tcl`` now prints for ``scan_en`` in shift.
A first pass found 202 scan enable endpoints in each slice of 6,352 scan flops: the kit's
clock gates (``ICG*``) give their CLK to GCLK arc the condition ``ENA + !ENA * SE``, which
OpenSTA leaves false once SE is held at 1, as ``scan_mode`` holds it in shift. Every register
behind a clock gate was therefore untimed in shift in our own flat timing, here and in runs
500, 501, 124 and 408 (sign-off's own timing times them). ``scripts/flat_design.tcl`` now
reads the kit's sequential cells from a copy without that condition, and stops if it finds
none to remove. Second pass, with the script as committed at c3f4a06 (ps)::

   flat_timing: func SS setup_wns_ps 10.0 setup_tns_ps 0.0 hold_wns_ps 0.8 hold_tns_ps 0.0
   flat_timing: func FF setup_wns_ps 176.7 setup_tns_ps 0.0 hold_wns_ps 6.7 hold_tns_ps 0.0
   flat_timing: shift SS setup_wns_ps 3048.4 setup_tns_ps 0.0 hold_wns_ps 0.8 hold_tns_ps 0.0
   scan_enable: SS top endpoints 2593 setup_ps 3048.4 hold_ps 83.8 tree_ps 1670.5 at u_descriptor_port/fetch_desc_data[111]$_DFF_P_/SE
   scan_enable: SS u_fetch endpoints 4508 setup_ps 4185.2 hold_ps 271.0 tree_ps 547.3 at u_fetch/u_setup/quad_sum[78]$_DFF_P_/SE
   scan_enable: SS u_slice0 endpoints 6352 setup_ps 4249.9 hold_ps 242.1 tree_ps 487.1 at u_slice0/u_unpack/g_channel[1].beat_field[36]$_DFF_P_/SE
   scan_enable: SS u_slice1 endpoints 6352 setup_ps 4163.6 hold_ps 312.7 tree_ps 573.4 at u_slice1/u_unpack/g_channel[1].beat_field[36]$_DFF_P_/SE
   scan_enable: SS u_slice2 endpoints 6352 setup_ps 4011.3 hold_ps 438.8 tree_ps 725.7 at u_slice2/u_unpack/g_channel[1].beat_field[36]$_DFF_P_/SE
   scan_enable: SS u_slice3 endpoints 6352 setup_ps 3975.1 hold_ps 459.9 tree_ps 761.9 at u_slice3/u_unpack/g_channel[1].beat_field[36]$_DFF_P_/SE
   flat_timing: shift FF setup_wns_ps 3650.2 setup_tns_ps 0.0 hold_wns_ps 6.7 hold_tns_ps 0.0
   scan_enable: FF top endpoints 2593 setup_ps 3650.2 hold_ps 54.9 tree_ps 1201.8 at u_descriptor_port/fetch_desc_data[111]$_DFF_P_/SE
   scan_enable: FF u_fetch endpoints 4508 setup_ps 4538.5 hold_ps 171.5 tree_ps 330.9 at u_fetch/u_release/out_data[174]$_DFF_P_/SE
   scan_enable: FF u_slice0 endpoints 6352 setup_ps 4586.1 hold_ps 152.5 tree_ps 284.7 at u_slice0/u_fifo/filled[5]$_SDFFE_PN0P_/SE
   scan_enable: FF u_slice1 endpoints 6352 setup_ps 4522.2 hold_ps 192.9 tree_ps 348.6 at u_slice1/u_fifo/filled[5]$_SDFFE_PN0P_/SE
   scan_enable: FF u_slice2 endpoints 6352 setup_ps 4412.8 hold_ps 273.5 tree_ps 458.0 at u_slice2/u_fifo/filled[5]$_SDFFE_PN0P_/SE
   scan_enable: FF u_slice3 endpoints 6352 setup_ps 4376.7 hold_ps 289.8 tree_ps 494.1 at u_slice3/u_fifo/filled[5]$_SDFFE_PN0P_/SE
   flat_timing: PASS (logs in build/flat_timing)

The tree delay is the latest arrival at an SE pin
after the ``scan_en`` port, across the hierarchy: the top's own tree, then each partition's
from its pin. With the gated registers now timed, the shift hold at SS falls from +43.8 ps
(run 124's record) to +0.8 ps, the func path that binds in mode func as well; func figures
are unchanged.

The check's bad input: ``tests/cases/scan_enable_late``, where ``scan_en`` reaches the top's
one scan flop through 24 buffers 200 ps before the shift edge. Flat timing fails on it with
``scan_enable: SS top endpoints 1 setup_ps -527.4`` (CI, ``scan_enable_bad``).

Not run here: sign-off's full groups and the own checks on these constraints; they run in the
next ``make signoff`` from an empty build folder.
