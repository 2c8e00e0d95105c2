run,level,stage,setup_wns_ps,setup_tns_ps,functional_wns_ps,functional_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,core_area_um2,utilization_pct,note
001,tlu_fetch,3_3_place_gp,-42.9,-5902.6,-42.9,-2907.2,-2.3,0.099,n/a,3972.5,13386.5,60.45,trial at the planned 172 x 79 um outline
002,tlu_slice,3_3_place_gp,-104.1,-50713.5,-40.3,-5443.3,-6.4,0.099,n/a,4484.8,8923.0,62.85,trial at the planned 163 x 56 um outline; SLVT 39.8%
003,tlu_fetch,3_3_place_gp,-8.9,-180.3,19.4,0.0,-7.4,0.099,n/a,3991.6,17171.6,47.24,172 x 101.5 um; synthesis on RVT and LVT
004,tlu_slice,3_3_place_gp,-177.6,-76425.4,47.6,0.0,-5.2,0.099,n/a,4542.9,13384.4,42.34,163 x 83.7 um; synthesis on RVT and LVT
005,tlu_fetch,3_3_place_gp,-61.5,-18008.1,-5.7,-33.6,-7.6,0.099,n/a,3990.2,17171.6,47.23,new RTL
006,tlu_slice,3_3_place_gp,-35.5,-6383.5,-18.5,-22.7,-5.7,0.099,n/a,4671.0,13384.4,43.29,new RTL
007,tlu_slice,3_3_place_gp,-64.4,-3603.8,-37.6,-112.0,-5.6,0.099,n/a,4661.2,13384.4,43.22,new RTL
008,tlu_slice,3_3_place_gp,-26.4,-57.4,-26.4,-57.4,-5.9,0.100,n/a,4656.9,13384.4,43.19,north pins out of the eastmost 5%
009,tlu_fetch,3_3_place_gp,-17.2,-360.3,21.5,0.0,-8.0,0.099,n/a,3820.5,17171.6,46.24,new RTL
010,tlu_fetch,3_3_place_gp,-139.3,-35464.3,16.8,0.0,-6.9,0.099,n/a,3853.0,17171.6,46.43,new RTL; scan_en without its tree sets the all-path figures
011,tlu_slice,3_place (legal),-27.4,-68.9,-27.4,-68.9,-6.4,0.100,n/a,4656.9,13384.4,43.19,placement repair and legalisation; supplies of added cells connected
012,tlu_fetch,3_place (legal),-75.8,-15228.3,33.7,0.0,-8.6,0.099,n/a,3940.5,17171.6,46.94,new RTL; functional WNS at global placement; scan_en tree from repair_design misses by 76 ps until timing repair
013,tlu_fetch,3_3_place_gp,-179.7,-99966.5,64.1,0.0,-3.8,n/a,n/a,3947.1,17120.7,47.12,201.7 x 86.4 um; first scan enable tree (four levels from a root at the centre) misses by 180 ps; stopped
014,tlu_slice,3_3_place_gp,-16.2,-2071.2,28.0,0.0,-6.5,n/a,n/a,5147.1,14148.7,44.32,190.9 x 75.6 um; RTL with the six-entry FIFO; 44.3% at placement leaves no room for the tree and repair; stopped
015,tlu_fetch,4_cts,-98.8,-845.7,n/a,n/a,11.8,0 (5_1_grt),n/a,4492,17120.7,50.3,scan enable tree from a root at the port; RVT clock tree with 391 ps mean insertion at SS; 6454 hold buffers; clock gates' test enable -98.8 ps; stopped in global route
101,tlu_top,3_place (legal),-387.3,-215763.1,n/a,n/a,-8.3,n/a,n/a,1570.8,88416.8,83.32,die 208.0 x 426.6 um on stand-in partition views scaled to the planned outlines; figures of the top's own logic only
102,tlu_top,3_place (legal),-355.7,-290838.6,-216.7,n/a,-7.8,n/a,n/a,1600.0,92675.2,82.84,die 207.968 x 447.12 um on stand-in views at the rebuilt outlines; 12 flush registers in the slice channels
103,tlu_top,3_place (legal),-764.6,-251547.1,-717.1,n/a,-38.1,n/a,n/a,1633.7,98054.1,83.38,die 207.968 x 473.04 um on views of the partitions' 4_cts databases; channel rows cut to a clock opening; repair buffers legalised up to 136 um away
104,tlu_top,4_cts (own tree; repair not judged),n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,first top clock tree on run 103: groups balanced within 20 ps at 686 to 706 ps at SS; about 180 ps over the 590 ps insertion limit with the partitions' ranges
016,tlu_slice,6_final,34.4,0.0,34.4,0.0,-2.1,0,0 (router),5619.1,15379.0,43.8,190.9 x 82.08 um; LVT clock tree 252-295 ps at SS (register files 289-315); 3536 HB hold cells; final report figures (one SPEF for both corners); sign-off running
017,tlu_fetch,6_final,44.3,0.0,44.3,0.0,-0.9,0,0 (router),4187.8,17554.0,47.3,201.7 x 88.56 um; LVT clock tree 301-353 ps at SS (register files 343-368); 2130 HB hold cells; final report figures (one SPEF for both corners); sign-off running
018,tlu_slice,signoff (routed run 016),32.9,0.0,32.9,0.0,0.1,0,0,5546.2,15379.0,43.84,first whole sign-off run: SIGNOFF FAIL on structure (allow rows) and clock and data slew
018,tlu_fetch,signoff (routed run 017),35.0,0.0,35.0,0.0,-1.0,0,0,4103.1,17554.0,47.33,first whole sign-off run: SIGNOFF FAIL on structure (allow rows) hold by 1 ps IR drop 1.23% and gate-level runs (slice RTL assertion)
105,tlu_top,3_place (legal),-1929.7,-2217238.5,-1306.6,n/a,-14.2,n/a,n/a,2351.0,98502.4,84.17,105a: first top placement on the routed partitions' views (die 207.968 x 475.2 um) with fences; kept timing-driven buffers outside the fences and reset stages voted into the south strip
105,tlu_top,3_place (legal),-948.4,-950449.5,-148.7,n/a,-14.0,n/a,n/a,1607.8,98502.4,83.41,105b: GPL_KEEP_OVERFLOW 0 and one vote for nets over 12 pins; flush read and strip registers for each slice in the band south of it; all-path figures from scan_en
105,tlu_top,3_place (legal),-860.4,-811426.9,-191.4,n/a,-12.6,n/a,n/a,1595.3,98502.4,83.40,105c: each flush read copy on its channel's reset stage; worst functional path flush_rd_valid to the copies' enables
106,tlu_top,4_cts (own trunk; estimated on placement),11.0,0.0,n/a,n/a,8.1,n/a,n/a,n/a,98502.4,n/a,106a: trunk of five LVT BUFx24 with taps on the passing wire; slice 3 pin at 235 ps; groups balanced to a middle of 528 ps; latest register 579 ps and skew 112 ps estimated at SS; 167 delay and 1015 hold buffers
107,tlu_top,5_1_grt (CUGR),n/a,n/a,n/a,n/a,n/a,782,n/a,n/a,101174.7,n/a,107c: die 213.584 x 475.2 um with an 8.64 um west channel holding the descriptor port; register port in the south strip; FastRoute left the payload bus on M5 over the slices (350000 overflow) and CUGR takes M7; bottleneck at the distribution strip east end
020,tlu_fetch,6_final,25.7,0.0,n/a,n/a,5.0,0,0 (router),4321,17554.1,48.1,fetch's own grid (M5 at 2.7 um and 2.16 um straps over the register files); hold margin 22 ps; M2 0.5 and M3 0.4 at global route; 3186 hold cells; final report figures (one SPEF for both corners)
020,tlu_fetch,signoff (routed run 020),34.0,0.0,34.0,0.0,9.0,0,0,4236.5,17554.1,48.1,build/fetch/signoff_1: IR 0.62%/0.58% and hold +9.0 ps at FF pass; SIGNOFF FAIL on clock slew at TT (78.2 ps on 21 pins of one leaf) and stale pending rows
300,tlu_fetch_r2,6_final,17.6,0.0,n/a,n/a,5.6,0,0 (router),4342,16609.3,50.9,revision two at 190.944 x 88.56 um on revision one's netlist and flow; 148 of 1284 pins moved out of the new eastmost 5%; final report figures
300,tlu_fetch_r2,signoff (routed run 300),10.0,0.0,10.0,0.0,9.5,0,0,4258.4,16609.3,50.9,build/fetch/signoff_r2_1: SIGNOFF FAIL on port skew only (159 flops up to 60.7 ps after the mean at SS against 46.9)
019,tlu_slice,signoff (ECO on routed run 016),34.9,0.0,34.9,0.0,6.7,0,0,5691.8,15379.0,44.79,build/slice_eco/signoff_2: SIGNOFF PASS; 7 clock leaves split and 1360 hold cells with two full detailed routes; clock slew 44.5 ps and data slew 287 ps; hold +6.7 ps at FF short of the 8 ps aimed at
021,tlu_fetch,6_final,24.0,0.0,n/a,n/a,1.3,0,0 (router),4325,17554.1,48.1,48 wide clock nets split after the tree (flow/tlu_fetch/clock_post.tcl); final report figures (one SPEF for both corners)
021,tlu_fetch,signoff (routed run 021),40.1,0.0,40.1,0.0,4.4,0,0,4240.1,17554.1,48.1,build/fetch/signoff_2: SIGNOFF OPEN on the record alone; clock slew 30.3 ps at TT and port skew 32.6 ps; recorded by build/fetch/signoff_3 (--record)
301,tlu_fetch_r2,6_final,13.3,0.0,n/a,n/a,1.9,0,0 (router),4309,16609.3,50.7,47 wide clock nets split after the tree; final report figures
301,tlu_fetch_r2,signoff (routed run 301),13.9,0.0,13.9,0.0,6.1,0,0,4225.9,16609.3,50.7,build/fetch/signoff_r2_2: port skew 27.8 ps passes; SIGNOFF FAIL on slew at SS (3 pins of one hold cell's net up to 0.3258 ns against 0.32)
108,tlu_top,6_final,-587.2,-12712.9,-587.2,n/a,-121.6,782 (5_1_grt),35 (router),1929,101174.7,82,107c routed (2 h of detailed routing on 4 threads) with GDS; unbuffered payload nets to the slices and a top clock about 100 ps later than estimated; first whole sign-off run in build/top/signoff_1
109,tlu_top,5_1_grt (CUGR; early views),-410.6,-23467.0,n/a,n/a,-224.0,1684,n/a,n/a,101168.1,n/a,109a: early views from the partitions' 5_1_grt databases; repair_design after the tree (1183 repeaters); trunk net from the clk pin routed through the west channel to the descriptor port's gate (slice 3 pin 419.5 ps against 243 estimated); global-route estimates
109,tlu_top,5_1_grt (CUGR; early views),-262.6,-952.6,n/a,n/a,-8.5,376,n/a,n/a,101168.1,n/a,109b: branch buffers beside the trunk repeaters and trimmed delays; core registers in the south strip; insertion 591.6 ps and skew 97.3 ps on early latencies; 216 nets over slice 1 routed round the slices on M3/M5
302,tlu_fetch_r2,signoff (routed run 302),14.3,0.0,14.3,0.0,12.5,0,0,4402.7,16609.3,51.8,build/fetch/signoff_r2_s3: hold to 30 ps then slew with 20% to spare after global route; slew 0.2604 ns; SIGNOFF FAIL only on the two stale pending slew rows and the record
022,tlu_fetch,signoff (rebuilt run 021),40.1,0.0,40.1,0.0,4.4,0,0,4240.1,17554.1,48.1,build/fetch/signoff_s3: rebuilt from the repository on a new machine; SIGNOFF PASS with run 021's figures
022,tlu_slice,signoff (ECO on 8 threads),31.7,0.0,31.7,0.0,7.3,0,0,5652.6,15379.0,44.5,build/slice/signoff_s3: rebuilt from the repository; ECO rounds routed on 8 threads (50 and 60 min); 3 clock leaves split and 1042 hold cells; SIGNOFF PASS
110,tlu_top,6_final,-378.3,-4110.6,n/a,n/a,0.9,350 (5_1_grt),46 (router),2152,101168.1,82,on the partitions' final views (fetch as run 021; slice as run 016); 1189 repeaters after the tree and 246 hold cells; payload repeater nets routed round the slices; router shorts at the partitions' east-edge scan pins; final report figures (one SPEF for both corners)
110,tlu_top,signoff (routed run 110; no DRC),-378.3,n/a,n/a,n/a,0.9,n/a,46,n/a,101168.1,n/a,build/top_a/signoff_1: hold met everywhere and no capacitance miss; setup -378 ps at SS on 49 endpoints; 177 slew pins (worst 1.35 ns); port register 49.5 ps from the mean at FF; clock slew 76.8 ps at TT on 8 pins; 3 supply shorts
111,tlu_top,6_final,-266.4,-4766.5,n/a,n/a,3.0,350 (5_1_grt of run 110),45 (router),n/a,101168.1,n/a,run 110's global route detailed-routed again on 8 threads with vias in pins on M1 only; the same shorts at the partitions' east-edge pins; not signed off
112,tlu_top,5_1_grt probe (run 110's clock stage),-111.2,-841.6,n/a,n/a,-18.9,412,n/a,n/a,101168.1,n/a,run 110's database routed again by CUGR with pin access: 618 nets round the slices; global-route estimate
112,tlu_top,5_1_grt probe (M7 straps 0.16 um every 2.16 um),-119.2,-786.6,n/a,n/a,-18.6,273,n/a,n/a,101168.1,n/a,579 nets round the slices; 51 slew violations on the estimate
112,tlu_top,5_1_grt probe (straps and straight guides),3.1,0.0,n/a,n/a,-18.6,273,n/a,n/a,101168.1,n/a,321 nets given straight guides over the slices and 43 east-edge pin nets guided out on M4; 1 slew violation on the estimate; not routed
113,tlu_top,6_final,29.6,0.0,n/a,n/a,2.7,180 (5_1_grt),4 (router),2005.8,101168.1,81.7,rebuilt from the repository: M7 straps 0.16 um every 2.16 um; 296 nets given straight guides and 43 east-edge pin nets guided out on M4; partition latencies with the tap cell on clk (balanced to 504.9 ps); 29 min of detailed routing on 8 threads; 4 shorts at u_fetch/scan_en; final report figures
113,tlu_top,signoff (before the ECO; no DRC),32.9,0.0,n/a,n/a,2.7,n/a,4,1993.2,101168.1,81.7,build/top/signoff_s4: setup and hold met in both modes at every corner; port registers within 33.4 ps; 14 clock pins over 60 ps at TT; 1 slew pin; IR 1.81% with the partitions at no power
113,tlu_top,signoff (ECO round one; with DRC),n/a,n/a,n/a,n/a,n/a,n/a,0,n/a,101168.1,n/a,build/top/signoff_s4e: 3 clock split buffers and 116 hold cells; routing and LVS clean; clocks met; 2 electrical pins from a hold cell on a 243 um net; DRC: 1755 M4.W.3 markers on the fetch partition's black-box supply vias; IR 14.09% / 9.77% with the partitions at their own power
113,tlu_top,signoff (ECO check round; no DRC),6.3,0.0,n/a,n/a,8.9,n/a,0,2005.8,101168.1,81.7,build/top/signoff_s4f: routing and LVS clean; clocks met (slew 33.1 ps; port registers within 34.0 ps); 1 slew pin 4.4 ps over; IR 14.09% / 9.77%; levels pass; power 343.4 mW
501,flat,flat timing (run 113 top; run 022 partitions),-58.3,-3346.9,n/a,n/a,6.7,n/a,n/a,n/a,n/a,n/a,func setup -58.3 ps at SS into the fetch partition's tracker; hold met in both modes; insertion 538.2 ps; skew 98.0 ps at SS and 101.5 ps at FF
401,tlu_top_r2,6_final,-23.4,-33.7,n/a,n/a,2.2,1353 (5_1_grt),12 (router),n/a,96093.0,n/a,build/top_r2_s4: pins FIRM so placement no longer moves them (1a98931); 13513 legal cells as revision one; 69 min of detailed routing on 4 threads; 12 shorts at east-edge scan-enable pins; final report figures
401,tlu_top_r2,signoff (before any ECO; no DRC),-23.4,-33.7,n/a,n/a,n/a,n/a,12,n/a,96093.0,n/a,build/top/signoff_r2_s4: 3 setup endpoints; 3 slew pins; 8 clock pins over 60 ps; 1 LVS short; IR 13.78% / 10.97%; levels pass; the ECO stopped on DRT-0218
114,tlu_top,IR probes on run 113 (own check; grid drawn again),n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,build/ir_spread_s4f: own check with partition power spread along its pins 2.77% VDD / 2.93% VSS (FAIL); M8 0.8 um / 5.4 um and M9 1.6 um / 10.8 um drawn on the same database 0.48% at the fetch partition and 1.63% in the north strip; the engine's macro model 14.08% and 2.24% with every layer above M6 ideal
115,tlu_top,6_final (before the ECO),-106.2,-239.2,n/a,n/a,3.2,181 (5_1_grt),4 (router),n/a,101168.1,n/a,build/flow/tlu_top: M8 every 5.4 um and M9 every 10.8 um; views' setup arcs derated 16% for repair; 34 min of detailed routing on 8 threads; the 4 shorts at u_fetch/scan_en of run 113; setup miss on the south strip's reset to the flush registers
115,tlu_top,signoff (after the ECO; DRC on its own),9.5,0.0,n/a,n/a,8.7,n/a,0,n/a,101168.1,n/a,build/top/signoff_s5: routing and LVS clean; slack and clocks pass; 1 slew pin 5.8 ps over; IR 6.63% / 3.02% by sign-off's check ('tool:' row) and 0.49% / 1.62% by scripts/ir_spread.sh; levels pass (signoff_s5_levels); DRC: 1755 M4.W.3 markers on the fetch partition's black-box supply vias and nothing else (signoff_s5_drc)
115,flat,flat timing (run 115 top; run 022 partitions),9.5,0.0,n/a,n/a,6.7,n/a,n/a,n/a,n/a,n/a,build/flat/levels_s5: setup and hold met in both modes at SS and FF; insertion 540.5 ps; skew 97.5 ps at SS and 102.9 ps at FF
402,tlu_top_r2,6_final (before the ECO),-43.1,-92.0,n/a,n/a,2.4,1353 (5_1_grt),12 (router),n/a,96093.0,n/a,build/top_r2_s4: M8 every 5.4 um and M9 every 10.8 um; views' setup arcs derated 16% for repair; 72 min of detailed routing on 4 threads; the 12 shorts at east-edge scan pins of run 401
402,tlu_top_r2,signoff (after the ECO; no DRC),0.7,0.0,n/a,n/a,12.3,n/a,0,n/a,96093.0,n/a,build/top/signoff_r2_s5: routing clean; slack passes; 3 slew pins and 1 capacitance pin (delay cell on in_data[480]); port skew 47.07 ps at FF; IR 5.96% / 4.24% by sign-off's check ('tool:' row) and 0.51% / 1.01% by scripts/ir_spread.sh
402,flat,flat timing (run 402 top; run 302 fetch; run 022 slice),0.7,0.0,n/a,n/a,6.2,n/a,n/a,n/a,n/a,n/a,build/flat/levels_r2_s5: setup and hold met in both modes at SS and FF
116,tlu_top,eco_final (ECO check round rebuilt),10.0,0.0,n/a,n/a,8.8,n/a,0 (router),n/a,101168.1,n/a,build/flow/tlu_top: fast-corner trim of the read data port's registers; setup first with 15 ps margin; 34 min of detailed routing on 8 threads; no clock pin over 60 ps
116,tlu_top,signoff (cut off in DRC by the machine's shutdown),10.0,0.0,n/a,n/a,8.8,n/a,not finished,n/a,101168.1,n/a,build/top/signoff_s6 (lost): every group that ended passed but IR 6.63% / 3.02% ('tool:' row); electrical 13 of 13; no report.json
116,flat,flat timing (run 116 top; run 022 partitions),10.0,0.0,n/a,n/a,0.2,n/a,n/a,n/a,n/a,n/a,build/flat/levels_s6 (lost): setup and hold met in both modes at SS and FF; insertion 539.6 ps; skew 96.3 ps at SS and 97.8 ps at FF
403,tlu_top_r2,eco_final (ECO check round rebuilt),17.6,0.0,n/a,n/a,12.3,n/a,0 (router),n/a,96093.0,n/a,build/top_r2_s4 (lost): fast-corner trim; hold on the routed extraction at core_reset_stage; sign-off cut off by the machine's shutdown
023,tlu_fetch,signoff (rebuilt by make signoff),40.1,0.0,40.1,0.0,4.4,0,0,4240.1,17554.1,n/a,build/fetch/signoff_s7: rebuilt from an empty build folder at 2b70c3a; SIGNOFF PASS with run 022's figures (IR 0.60% / 0.57%)
023,tlu_fetch_r2,signoff (rebuilt by make signoff),14.3,0.0,14.3,0.0,12.5,0,0,4402.7,16609.3,n/a,build/fetch/signoff_r2_s7: rebuilt from an empty build folder at 2b70c3a; SIGNOFF PASS with run 302's figures
023,tlu_slice,signoff (rebuilt by make signoff),31.7,0.0,31.7,0.0,7.3,0,0,5652.6,15379.0,n/a,build/slice/signoff_s7: rebuilt from an empty build folder at 2b70c3a; ECO 1018 + 24 hold cells; SIGNOFF PASS with run 022's figures
117,tlu_top,signoff (rebuilt by make signoff),10.0,0.0,10.0,0.0,8.8,n/a,1755 (M4.W.3 at the black boxes),2008.0,101168.1,81.7,build/signoff/tlu_top: run 116 rebuilt at f94500c; SIGNOFF OPEN (26 passed; open: ir and drc 'tool:' rows; goals; record); port skew 34.7 ps; clock slew 31.9 ps; utilization by scripts/floorplan_check.py with the partitions by their outline
117,flat,flat timing (run 117 top; run 023 partitions),10.0,0.0,n/a,n/a,0.2,n/a,n/a,n/a,n/a,n/a,build/signoff/flat_timing_r1: setup and hold met in both modes at SS and FF; insertion 539.6 ps; skew 96.3 ps at SS and 97.8 ps at FF; scan shift; reset; IR spread 0.49% / 1.62%: PASS
404,tlu_top_r2,signoff (rebuilt by make signoff),18.7,0.0,18.7,0.0,12.3,n/a,1496 (M4.W.3 at the black boxes),1998.7,96093.0,85.0,build/signoff/tlu_top_r2: run 403 rebuilt at f94500c; SIGNOFF FAIL: electrical and clocks only on their stale pending rows (port skew 45.98 ps; clock slew 35.7 ps); DRC without a pending row; open ir ('tool:'); goals; record
404,flat,flat timing (run 404 top; run 023 partitions),22.9,0.0,n/a,n/a,6.1,n/a,n/a,n/a,n/a,n/a,build/signoff/flat_timing_r2: setup and hold met in both modes at SS and FF; insertion 542.9 ps; skew 86.1 ps at SS and 115.3 ps at FF (FAIL); scan shift; reset; IR spread: PASS
405,tlu_top_r2,5_1_grt (clock chains of BUFx4 in SLVT),11.2,0.0,n/a,n/a,-16.9,705,n/a,n/a,96093.0,n/a,built in a separate checkout of 4920e8c: the flow's own global-route report; skew 106.2 ps at SS on the global route (run 402: 128.4); 5 slew pins
405,tlu_top_r2,6_final (before the ECO),-23.4,-67.6,n/a,n/a,-11.6,n/a,2 (router),n/a,96093.0,n/a,57 min of detailed routing on 4 threads; flat timing before the ECO: skew 83.3 ps at SS and 84.9 ps at FF (run 402: 86.1 / 121.9)
405,tlu_top_r2,signoff (after the ECO; DRC on its own; no mutants),22.1,0.0,22.1,0.0,9.4,n/a,1496 (M4.W.3 at the black boxes),2014.5,96093.0,85.1,build/top_r2_s8/signoff405: 25 passed; open ir ('tool:') and goals; port skew 29.4 ps; clock slew 36.2 ps; SLVT 2.1%
405,flat,flat timing (run 405 top; run 023 partitions),22.1,0.0,n/a,n/a,6.5,n/a,n/a,n/a,n/a,n/a,build/top_r2_s8/own: setup and hold met in both modes at SS and FF; insertion 537.1 ps; skew 90.0 ps at SS and 76.3 ps at FF; scan shift; reset; IR spread 0.51% / 1.06%; floorplan; channels; black-box clearance; pin comparison: PASS
118,tlu_top,signoff (make signoff at f1d5a69; run 117's database rebuilt),10.0,0.0,10.0,0.0,8.8,n/a,1755 (M4.W.3 at the black boxes),2008.0,101168.1,81.7,build/signoff/tlu_top: clock stage and ECO check round run again with run 117's checksums; SIGNOFF FAIL only on the stale record row (figures written to runs/signoff.csv; row removed); open ir and drc 'tool:' rows and goals; port skew 34.7 ps; clock slew 31.9 ps
118,flat,flat timing (run 118 top; run 023 partitions),10.0,0.0,n/a,n/a,0.2,n/a,n/a,n/a,n/a,n/a,build/signoff/flat_timing_r1: setup and hold met in both modes at SS and FF; insertion 539.6 ps; skew 96.3 ps at SS and 97.8 ps at FF; scan shift; reset; IR spread 0.49% / 1.62%: PASS
405,tlu_top_r2,signoff (make signoff at f1d5a69; whole run with DRC and mutants),22.1,0.0,22.1,0.0,9.4,n/a,1496 (M4.W.3 at the black boxes),2014.5,96093.0,85.1,build/signoff/tlu_top_r2: SIGNOFF FAIL only on the stale record row (figures written; row removed); open ir and drc 'tool:' rows and goals; port skew 29.4 ps; clock slew 36.2 ps
405,flat,flat timing (make signoff at f1d5a69),22.1,0.0,n/a,n/a,6.5,n/a,n/a,n/a,n/a,n/a,build/signoff/flat_timing_r2: setup and hold met in both modes at SS and FF; insertion 537.1 ps; skew 90.0 ps at SS and 76.3 ps at FF; scan shift; reset; IR spread 0.51% / 1.06%; floorplan; channels; black-box clearance; pin comparison: PASS
119,tlu_top,IR probe of the check's model on run 117 (grid shapes at the pin middles),n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,runs/119-ir-probe.tcl: as drawn 6.63% / 3.02% (the check's figures); straps 0.2 um from the middles and M9 pairs 4.45% / 1.86%; a via stack on each middle for one net at a time 0.94% / 1.62%; not a legal layout
202,bench,mutants with the ARADDR hold check (frozen RTL),n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,signoff --only design bench coverage mutants: 28 of 30 all and 19 of 20 control caught (run 201: 18 of 20); coverage 100% / 100%; the hand-made mutant fails all 12 bench runs
120,partitions,signoff (make signoff at 8887464; fetch GDS with M4 on the register files' supply pins),n/a,n/a,n/a,n/a,n/a,n/a,0,n/a,n/a,n/a,build/signoff (lost with the machine): tlu_slice tlu_fetch tlu_fetch_r2 SIGNOFF PASS (fetch DRC 3 of 3 on 38 windows); the tops' runs were stopped at 06:31 UTC by a mistaken pkill (no verdict); 29 of 32 rows
121,tlu_top,IR probe of the check's model: flow/tlu_top/eco_grid.tcl on runs 118 and 405,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,runs/121-ir-probe.tcl: grid to each partition pin's middle 1.35% / 1.67% (revision one) and 1.75% / 1.44% (revision two) against 6.63% / 3.02% and 5.96% / 4.23% as drawn; kit deck on 8 clips of 8 um per revision: no marker beyond the stock ones
122,tlu_top,signoff (run 118's database with run 121's grid; cut off in DRC by the machine's shutdown),10.0,0.0,n/a,n/a,8.7,n/a,not finished (140 of 212 windows),n/a,n/a,n/a,lost with the machine: eco_report setup +10.0 hold +8.7 ps; every group but DRC passed; IR 1.35% / 1.67%; no verdict and no report.json
407,tlu_top_r2,signoff (run 405's database with run 121's grid; cut off in DRC by the machine's shutdown),24.5,0.0,n/a,n/a,9.2,n/a,not finished (138 of 202 windows),n/a,n/a,n/a,lost with the machine: eco_report setup +24.5 hold +9.2 ps; every group but DRC passed; IR 1.75% / 1.44%; no verdict and no report.json
123,partitions,signoff (make signoff at 6c34fbe from an empty build folder on a new machine),n/a,n/a,n/a,n/a,n/a,n/a,0,n/a,n/a,n/a,build/signoff: tlu_slice tlu_fetch tlu_fetch_r2 SIGNOFF PASS with the figures of runs 023 and 120 (runs/signoff.csv unchanged); tops at global route as runs 115 and 405 (overflow 181 and 705); tops' ECO and sign-off stopped by the session's end
124,tlu_top,signoff (make signoff at e86d617 from an empty build folder; every level),10.0,0.0,n/a,n/a,8.7,181,0,n/a,101168,n/a,build/signoff: partitions SIGNOFF PASS (runs/signoff.csv unchanged); top SIGNOFF OPEN on the goal only (28 passed): DRC 0 markers beyond the stock ones in 212 windows; IR 1.35% / 1.67%; flat hold +0.8 / +6.7 ps; insertion 539.7 / 342.3 ps; skew 95.8 / 98.4 ps; 30 of 32 rows; 3 h 31 min
408,tlu_top_r2,signoff (in make signoff run 124),24.5,0.0,n/a,n/a,9.2,705,0,n/a,96093,n/a,build/signoff: SIGNOFF OPEN on the goal only (28 passed): DRC 0 markers beyond the stock ones in 202 windows; IR 1.75% / 1.44%; flat hold +15.5 / +5.1 ps; insertion 538.5 / 345.0 ps; skew 87.8 / 79.1 ps; pins 0 moved
502,tlu_top,flat timing in mode shift with scan_en free (run 124's levels; sign-off timing on all five configurations),3048.4,0.0,n/a,n/a,0.8,n/a,n/a,n/a,n/a,n/a,"scan_en: setup +3,048.4 / +3,650.2 ps, hold +54.9 ps at FF (top), tree 1,670.5 ps at SS from the port; every register behind a clock gate now timed in shift (hold at SS +43.8 to +0.8 ps); sign-off timing passes at every level"
125,tlu_top,signoff (make signoff at 639d9dc from a fresh clone and an empty build folder; finished at 9bde4ba on the same folder),18.0,0.0,n/a,n/a,10.5,211,0,n/a,101168,n/a,"partitions SIGNOFF PASS (figures unchanged); top SIGNOFF OPEN on the goal only (27 passed) after the shift reset crossings were listed; die_area goals pass at every level; own checks: flat hold -5.1 ps at SS on input-port paths, clock skew 105.1 ps at FF; peak 39,967 MB"
409,tlu_top_r2,signoff (in make signoff run 125),-3.8,-4.6,n/a,n/a,9.0,798,0,n/a,96093,n/a,"SIGNOFF FAIL: setup -3.8 ps at SS on south_rst_n to u_flush_port/flush_tile[24] (2 endpoints) and the goal open; its ECO report stage first stopped on 'no room for an M7 piece at x 104.112 y 180.573 um' (b9dcd6d)"
126,tlu_top,signoff (make signoff at 12d58bd from a fresh clone and an empty build folder; the tops finished from their ECO check round at 2414d62 on the same folder),7.8,0.0,n/a,n/a,5.1,201,0,2056.4,101168,n/a,"partitions SIGNOFF PASS (figures unchanged); top SIGNOFF OPEN on the goal only (27 passed); own checks all pass: flat hold +5.1 / +0.7 ps, insertion 536.4 / 347.9 ps, skew 90.7 / 80.2 ps at SS / FF; IR 1.48% / 1.60%; 4 of 32 rows fail; peak 39,750 MB"
410,tlu_top_r2,signoff (in make signoff run 126),2.1,0.0,n/a,n/a,7.9,921,0,2026.8,96093,n/a,"SIGNOFF FAIL on electrical: slew 0.3226 ns at SS (at most 0.32) at wire11544/A on the scan enable's tree down the east column; goal open; own checks: flat hold -8.6 ps at FF (slice flush data to the flush strip), skew 101.6 ps at SS; its ECO check round first stopped on insert_buffer's naming (b3b54a6, 2414d62)"
127,tlu_top,signoff (make signoff at b8ba299 from a fresh clone and an empty build folder; finished on the same folder at the same commit),34.1,0.0,n/a,n/a,12.4,192,0,2050.8,101168,n/a,"partitions SIGNOFF PASS (figures unchanged); top SIGNOFF OPEN on the goal only (27 passed) with the HOLD mend; own checks: flat hold +14.7 / +6.7 ps, insertion 550.9 / 343.8 ps, skew 108.0 ps at SS (slice_rst_n[0] behind clock_split_0), 80.7 ps at FF; IR 1.35% / 1.14%; peak 40,448 MB"
128,tlu_top,signoff (revision one's top from its ECO check round at b6da32c on run 127's folder; partitions and revision two kept),32.6,0.0,n/a,n/a,12.5,192,0,2050.8,101168,n/a,"clock_split_0 (slice_rst_n[0]) swapped to BUFx8 SLVT in the check round; top SIGNOFF OPEN on the goal only (27 passed); own checks of both revisions all pass: flat hold +11.1 / +6.7 ps, insertion 521.9 / 343.0 ps, skew 79.0 / 79.9 ps at SS / FF; 30 of 32 rows pass; 2 h 7 min"
411,tlu_top_r2,signoff (in make signoff run 127),26.4,0.0,n/a,n/a,11.8,585,0,2038.7,96093,n/a,"SIGNOFF OPEN on the goal only (27 passed): run 410's slew miss gone (worst 0.3136 ns at SS); flat hold +17.0 / +7.3 ps (run 410: -8.6 at FF) with the views' early derate; insertion 534.7 / 339.7 ps, skew 93.0 / 79.6 ps; far_repeaters inserted nothing"
