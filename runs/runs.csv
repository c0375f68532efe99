run,level,stage,mode,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cells,cell_area_um2,utilization_pct,note,record
octet-01,lane_octet,synthesis,,,,,,,34905,4363.7,58.0,first partition RTL; outline from this area,runs/octet-01-first-placement.rst
octet-01,lane_octet,detailed placement,f32,0.168,0.000,0.007,,,,,,check_setup not clean,runs/octet-01-first-placement.rst
octet-01,lane_octet,detailed placement,f16,0.538,0.000,0.007,,,,,,,runs/octet-01-first-placement.rst
octet-01,lane_octet,detailed placement,scan_shift,3.526,0.000,0.030,,,,,,,runs/octet-01-first-placement.rst
octet-02,lane_octet,detailed placement,f32,0.150,0.000,0.011,,,,,,early sign-off sdc 19 of 31 to 31 of 31,runs/octet-02-port-budgets.rst
octet-03,lane_octet,detailed placement,f32,0.159,0.000,0.009,,,,,,crossings 3 of 9 to 9 of 9,runs/octet-03-scan-crossings.rst
octet-04,lane_octet,detailed placement,f32,0.161,0.000,0.010,0,,,,,vectorless drop 5.89% to 3.35% (grid E),runs/octet-04-grid-drop.rst
octet-05,lane_octet,synthesis,,,,,,,34716,4353.8,57.9,,
octet-05,lane_octet,detailed placement,f32,0.159,0.000,0.011,0,,33025,4621.8,61.5,grid H; vectorless drop 2.40% VDD and 2.53% VSS against 0.5%,runs/octet-04-grid-drop.rst
octet-05,lane_octet,detailed placement,f16,0.529,0.000,0.011,0,,,,,supply pins connected after every stage that adds cells,runs/octet-05-supply-pins.rst
octet-05,lane_octet,detailed placement,scan_shift,3.504,0.000,0.034,0,,,,,,
octet-06,lane_octet,clock tree,f32,0.117,0.000,0.019,,,38201,5076.1,67.4,core_clk 197.5 to 228.6 ps and pclk 205.6 to 218.4 ps late at SS; 4655 hold buffers,runs/octet-06-clock-tree-route.rst
octet-06,lane_octet,clock tree,scan_shift,3.454,0.000,0.020,,,,,,shift hold across the two trees -15.3 to +20.3 ps (8 buffers),runs/octet-06-clock-tree-route.rst
octet-06,lane_octet,global route,f32,0.115,0.000,0.016,0,,38211,5076.8,67.4,29.7% routing use,runs/octet-06-clock-tree-route.rst
octet-06,lane_octet,detailed route,f32,0.125,0.000,0.004,0,0,38211,5076.8,67.4,extracted; scan_en unbuffered (5260 slew and capacitance misses),runs/octet-06-clock-tree-route.rst
octet-06,lane_octet,detailed route,f16,0.495,0.000,0.004,0,0,,,,,runs/octet-06-clock-tree-route.rst
octet-06,lane_octet,detailed route,scan_shift,3.464,0.000,0.020,0,0,,,,,runs/octet-06-clock-tree-route.rst
octet-06,lane_octet,sign-off,all,0.125,,-0.003,0,11248,38211,5076.8,67.4,SIGNOFF FAIL; ir 0.15% at 13.4 mW; patches lost in the ECO stage; scan_en unbuffered,runs/octet-06-clock-tree-route.rst
top-A,deskew_station,global route,f32,0.024,0.000,0.029,103768,,56198,7842.0,57.7,first placement; centre cut 2024 nets,runs/deskew_station_center_cut.rst
top-B,deskew_station,global route,f32,0.019,0.000,0.030,19106,,,,,ll_ pins over the ram row; south fence; M6 straps; new partition outline,runs/deskew_station_center_cut.rst
top-C,deskew_station,global route,f32,0.021,0.000,0.013,19737,,,,,context rams in the row gap; timing-driven placement only,runs/deskew_station_center_cut.rst
top-D,deskew_station,global route,f32,0.021,0.000,0.025,1176,,,,,top band at 50%; die 382.8 x 165.2,runs/deskew_station_center_cut.rst
octet-07,lane_octet,sign-off,all,0.125,,-0.003,0,0,38614,5176.6,69.2,rebuilt with scan_en buffered; only shift hold at FF and mutants (80%) open; ir 0.14% at 13.4 mW,runs/octet-07-signoff.rst
top-E,deskew_station,global route,f32,0.021,0.000,0.025,1185,,,,,band at 50% after the slice fix; five-round check,runs/deskew_station_clock_tree.rst
top-E,deskew_station,clock tree,f32,-0.696,-160.592,-0.008,,,,,,scan ports on the core clock; hold repair with both corners; 5_hold at SS,runs/deskew_station_clock_tree.rst
top-F,deskew_station,detailed placement,f32,0.020,0.000,0.022,7,,,,,band at 45%; die 382.8 x 176.0; partition scan ports beside them,runs/deskew_station_clock_tree.rst
top-F,deskew_station,clock tree,f32,-0.091,-0.612,0.014,,,,,,hold in five sessions of one mode and corner; 5785 hold buffers,runs/deskew_station_clock_tree.rst
octet-08,lane_octet,eco,scan_shift,3.573,,0.008,,0,,,,trial: shift-hold ECO routed on the kept guides; hold +8.0 ps at FF; 5 slew misses at FF up to 321.8 ps; not in the flow,runs/octet-08-shift-hold-eco.rst
top-G,deskew_station,global route,f32,-0.032,-0.049,-0.041,0,,,,,no overflow; repair to +5.1 ps before the incremental route,runs/deskew_station_route.rst
top-G,deskew_station,sign-off,all,-0.109,,-0.200,0,161,68104,,,SIGNOFF FAIL; routed without ECO; unbuffered scan_en; ir 13.2%/19.3%; 161 markers at the partitions north pins,runs/deskew_station_route.rst
octet-09,lane_octet,sign-off,all,0.124,,0.005,0,0,,,,SIGNOFF PASS; ECO extracts in a session of its own and routes the 34 shift-hold buffers incrementally,runs/octet-09-shift-hold-flow.rst
top-H,deskew_station,detailed route,,,,,,31,,,,ECO of top-G: straps trimmed at the partitions' north edge and four repair sessions; full route on the kept guides in six passes; no marker at the partitions' edge,runs/deskew_station_eco.rst
top-H,deskew_station,"sign-off (timing, electrical, power, drop)",all,-0.572,,0.002,,31,,,,PARTIAL on a database without its placement check; hold met everywhere; ir 5.08%/5.53%; 254 slew misses,runs/deskew_station_eco.rst
top-I,deskew_station,detailed route,,,,,,2606,,,,"ECO of top-G with the root-ready crossing bounded in f16, tie cells split, held ports repaired and a clock session at TT; incremental route stopped on DRT-1231 and the full route stopped at 2606 router markers",runs/deskew_station_top_i.rst
top-I,deskew_station,sign-off,all,-0.303,-48.430,-0.006,,19,70815,9697.6,,SIGNOFF FAIL with 21 checks passing; clocks and levels pass; 19 routing items and 8 shorts at one spot; ir 5.08%/5.53%; 230 slew misses,runs/deskew_station_top_i.rst
top-J,deskew_station,detailed route,,,,,,2,,,,ECO of top-G with tie cells by group (74) and held ports buffered; full route on the kept guides in 19 passes; spot stage then 0 markers,runs/deskew_station_top_j.rst
top-J,deskew_station,sign-off,all,-1.685,-701.0,-0.055,,0,71236,9780.5,,SIGNOFF OPEN with 26 checks passing; routing and lvs and drc pass; setup and slew worse on the repair's weak repeaters; ir 5.11%/5.56%,runs/deskew_station_top_j.rst
top-K,deskew_station,detailed route,,,,,,0,,,,ECO of top-G with placement estimates for the repairs' new nets; full route on the kept guides in 10 passes; fix stage stopped on DRT-1231 and passed the route on,runs/deskew_station_top_k.rst
top-K,deskew_station,sign-off,all,-1.008,-284.9,-0.324,,0,70966,9854.9,,SIGNOFF FAIL with 25 checks passing; routing and lvs and drc pass; power and ir stopped on negative RAM adders and were run again without them (ir 3.60%/3.92%); 578 slew misses on repair nets routed on detoured incremental guides,runs/deskew_station_top_k.rst
top-L,deskew_station,detailed route,,,,,,0,,,,fresh global route of every net after the repair sessions then a full detailed route; 0 markers,runs/deskew_station_top_l.rst
top-L,deskew_station,sign-off,all,-0.155,-4.46,-0.010,,0,70966,9854.9,,SIGNOFF OPEN with 26 checks passing; routing and lvs and drc and clocks pass; 211 slew misses at SS; ir 3.58%/3.90%,runs/deskew_station_top_l.rst
top-M,deskew_station,sign-off,all,-0.090,-6.28,-0.034,,0,71469,9931.8,,SIGNOFF FAIL with 25 checks passing; second round of repair sessions and a fresh route of every net including the clock tree; clock-pin slew 139.3 ps on one leaf net; 169 slew misses at SS,runs/deskew_station_top_m.rst
octet-10,lane_octet,sign-off,all,0.124,,0.005,0,0,,,,SIGNOFF PASS on the partition that make signoff rebuilt from an empty build at commit 42427ad; every figure equals octet-09's,runs/make-signoff-clean.rst
top-N,deskew_station,global route,f32,-0.085,-7.50,-0.054,0,,,,,committed grid with M6 over the partitions and M6 and M7 over the RAMs; built by make signoff from an empty build at commit 42427ad; top-G read -0.032 at this point,runs/make-signoff-clean.rst
top-N,deskew_station,detailed route,f32,-0.167,,-0.056,,0,,,,0 markers after eight passes in 64.6 minutes; f32 SS reading of the routed database before repair with 1153 slew or capacitance misses (top-K 11674),runs/make-signoff-clean.rst
top-O,deskew_station,hold sessions,f32,-0.005,-0.005,0.014,,,,,,top-N's tree with the late data derate at 2.0 in the FF hold sessions; top-N read -0.179 (TNS -0.579) at this point,runs/deskew_station_top_o.rst
top-O,deskew_station,global route,f32,-0.013,-0.029,-0.033,0,,,,,repair without buffer removal after GRT-0229 stopped the stage three times; top-N read -0.085 (TNS -7.50),runs/deskew_station_top_o.rst
top-N,deskew_station,final,f32,-0.185,-14.63,-0.017,,0,,,,make signoff resumed on the same build at commit 7d76e23; repair sessions then a full route of every net (0 markers after ten passes in 94 minutes); 224 slew misses at SS,runs/make-signoff-clean.rst
top-N,deskew_station,sign-off,all,-0.184,-14.64,-0.017,,0,70787,9849.6,,SIGNOFF FAIL with 25 checks passing; clocks fails (clock-pin slew 66.75 ps at TT on one leaf pin; core_pll port skew 52.6 ps); slack; electrical and ir open,runs/make-signoff-clean.rst
octet-11,lane_octet,sign-off,all,0.124,,0.005,0,0,,,,SIGNOFF PASS in the resumed make signoff,runs/make-signoff-clean.rst
top-O,deskew_station,detailed route,f32,-0.121,,-0.055,,0,,,,0 markers after ten passes in 103.5 minutes at eight threads; f32 SS reading of the routed database before repair with 1513 slew or capacitance misses (top-N -0.167 and 1153),runs/deskew_station_top_o.rst
top-O,deskew_station,final,f32,-0.172,-18.02,0.007,,0,,,,repair sessions without an incremental global route then the route keeping untouched clock nets (0 markers after nine passes in 117 minutes; 1104 of 1195 kept clock nets unchanged); 206 slew misses at SS,runs/deskew_station_top_o.rst
top-O,deskew_station,sign-off,all,-0.172,-18.03,-0.021,,0,70734,9851.7,,SIGNOFF OPEN with 25 checks passing; clock-pin slew passes (48.0 ps); core_pll port skew 67.7 ps at the ll_phase register; slack; electrical and ir open,runs/deskew_station_top_o.rst
top-P,deskew_station,detailed route,f32,,,,,,,,,route after top-O's sessions and a second f32 TT session (port balance) keeping every untouched wire: three attempts stopped in the third pass on DRT-1231 at slice scan pins (SE; SE; SI) after 1887 / 1928 / 2794 markers in the second pass; no final database,runs/deskew_station_top_p.rst
top-Q,deskew_station,final,f32,-0.100,-13.83,0.014,,0,71136,9911.2,,top-O's routed database then the fix stage's second round (f32 TT with the core_pll port balance; f32 SS; f32 FF) and the route keeping untouched clock nets (0 markers after nine passes in 113 minutes); 96 slew and 1 capacitance misses at SS,runs/deskew_station_top_q.rst
top-Q,deskew_station,sign-off,all,-0.100,-13.83,-0.011,,0,71136,9911.2,,SIGNOFF FAIL only on the clocks pending row that no longer fails (removed): clocks pass (port skew 27.1 ps; clock-pin slew 44.1 ps); 25 checks passing; slack; electrical and ir open,runs/deskew_station_top_q.rst
top-R,deskew_station,detailed route,f32,,,,,0,,,,top-Q's sessions then the route keeping every untouched wire: one attempt of 54 minutes (0 markers after seven passes; 391 of 73097 kept nets changed); the five DRT-0206 nets of top-Q's attempt listed for a fresh route,runs/deskew_station_top_r.rst
top-R,deskew_station,final,f32,-0.081,-5.46,0.014,,0,71136,9911.2,,kept-wire route of top-Q's sessions; 67 slew misses at SS and none of capacitance,runs/deskew_station_top_r.rst
top-R,deskew_station,sign-off,all,-0.081,-5.46,-0.010,,0,71136,9911.2,,SIGNOFF FAIL: routing lvs and parasitics on 20 opens from pin swaps kept on their old wires; clocks pass (port skew 26.1 ps; clock-pin slew 47.9 ps); 23 checks passing; slack; electrical and ir open,runs/deskew_station_top_r.rst
top-S,deskew_station,detailed route,f32,,,,,0,,,,top-R with its 25 swapped nets unrouted then f32 SS / f32 FF / f32 SS sessions / slew split (158 buffers) / hold patch (6 delay cells) / f32 SS and the route keeping every untouched wire: one attempt of 39 minutes (0 markers after seven passes); touched nets routed at 1.9 times their pin spread,runs/deskew_station_top_s.rst
top-S,deskew_station,final,f32,-0.174,-22.57,0.030,,0,71331,9938.9,,steps at +21.8 ps on their estimates; 33 slew misses at SS and none of capacitance; hold at FF +8.5 ps,runs/deskew_station_top_s.rst
top-S,deskew_station,sign-off,all,-0.174,-22.57,0.001,,0,71331,9938.9,,SIGNOFF OPEN with 26 checks passing (routing lvs drc parasitics and clocks pass; port skew 26.5 ps; clock-pin slew 47.9 ps); hold met in every mode and corner; slack (setup); electrical (33 slew misses) and ir open,runs/deskew_station_top_s.rst
octet-12,lane_octet,final,f32,0.128,0.000,0.013,,0,,5232.9,,framing error ends the lock and the search keeps FIFO room (commit 7cced45); laid out from an empty build; f32 SS session rerouted every net after DRT-1231,runs/octet-12-framing-and-search.rst
octet-12,lane_octet,sign-off,all,0.128,,0.010,0,0,35153,5232.9,,SIGNOFF PASS at commit 162fb41 with 26 checks passing; mutants 26 of 30 and 19 of 20,runs/octet-12-framing-and-search.rst
top-T,deskew_station,placement,f32,0.021,0.000,0.021,,,,,,new top layout from an empty build on the RTL of commit 6cbadff and the octet-12 partition; ideal clocks; 59699 synthesized cells,runs/deskew_station_top_t.rst
top-T,deskew_station,hold repair,f32,0.003,0.000,0.011,,,,,,after the clock tree and five hold sessions; 74 slew misses; top-N -0.179 at the same point,runs/deskew_station_top_t.rst
top-T,deskew_station,global route,f32,-0.017,-0.13,-0.015,0,,,,,before repair -0.144 (TNS -19.15 ns); repair to +0.005 on its estimate; 0 overflow at 22.98% of 5.76 million tracks; top-N -0.085,runs/deskew_station_top_t.rst
top-T,deskew_station,detailed route,,,,,,341,,,,stopped by hand in the fifth pass after 56 minutes; markers 39024 / 9235 / 7496 / 341,runs/deskew_station_top_t.rst
top-U,deskew_station,global route,f32,0.001,0.00,-0.032,0,,,,,before repair -0.230 (TNS -23.29 ns); 0 overflow at 22.91% of 5.76 million tracks; top-T -0.017,runs/deskew_station_top_u.rst
top-U,deskew_station,detailed route,,,,,,0,,,,4896 s at ten threads; 769553 um and 902674 vias; f32 SS session read -0.074 setup and -0.041 hold on the routed wires,runs/deskew_station_top_u.rst
top-V,deskew_station,hold repair,f32,-0.012,-0.11,0.010,,,,,,after the clock tree and five hold sessions; 164 slew misses; top-U +0.003 at the same point,runs/deskew_station_top_v.rst
top-V,deskew_station,global route,f32,-0.039,-1.32,-0.049,0,,,,,before repair -0.218 (TNS -35.97 ns); repair to +0.005 on its estimate; 0 overflow at 22.76% of 5.76 million tracks; top-U +0.001,runs/deskew_station_top_v.rst
top-V,deskew_station,detailed route,,,,,,0,,,,4254 s at ten threads; 764304 um and 898159 vias; f32 SS session read -0.116 setup and -0.043 hold on the routed wires,runs/deskew_station_top_v.rst
top-V,deskew_station,final,f32,-0.118,-33.08,-0.011,,0,70236,9776.9,,after seven repair sessions (1620 cells) and the kept-wire route; sign-off FAIL on slack clocks and electrical; ir open (tool),runs/deskew_station_top_v.rst
top-W,deskew_station,detailed route,,,,,,0,,,,route after the fix steps on top-V's spot database keeping every untouched wire: 3857 s; 0 markers after eight passes; 781719 um and 921810 vias; 322 kept nets changed,runs/deskew_station_top_w.rst
top-W,deskew_station,final,f32,-0.221,-29.60,0.008,,0,,9836.7,,steps at +20.3 ps on the f32 SS session's estimates; 58 slew and 1 capacitance misses at SS; hold at FF +8.5 ps,runs/deskew_station_top_w.rst
top-W,deskew_station,sign-off,all,-0.221,-29.35,0.008,,,,9836.7,,slack and electrical fail (setup -221.0 ps; output setup -77.3 ps; hold met; 58 slew and 1 capacitance misses); clocks ir drc routing and mutants not read; not handed over,runs/deskew_station_top_w.rst
detour-1.31,deskew_station,repair session,f32,0.020,0.00,,,,,,,f32 SS session of top-V's first round again with estimated signal wires at 1.31 times their Steiner length: +20.2 ps on its estimates with 856 cells (646 at 1.0); no route followed,runs/deskew_station_detour_estimate.rst
detour-1.9,deskew_station,repair session,f32,-0.313,-30.43,,,,,,,the same session at 1.9: repair stalled and ended at -313.2 ps on its estimates (842 endpoints) with 1465 cells; not usable,runs/deskew_station_detour_estimate.rst
