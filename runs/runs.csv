run,commit,lanes,stage,wns_ps,tns_ps,hold_ps,overflow,drc,std_cell_area_um2,instances,slvt_pct,notes
synth-l4,pre-012a6ba,4,synthesis,,,,,,9476,76186,38.9,"ORFS synthesis, LVT RVT SLVT, hierarchical; 76,186 cells without macros"
synth-l2-lvt,pre-012a6ba,2,synthesis,,,,,,7709,62805,0.0,"ORFS synthesis, LVT only; used to choose LANES"
place-l4,60f405a,4,placement,3.4,0.0,-12.5,,,10169,80800,27.4,"func at SS with ideal clocks; hold at FF before hold repair; stopped by 8 unconstrained SI endpoints"
place-l2,40ef82c,2,placement,26.1,0.0,-12.3,,,8399,68081,25.4,"func at SS with ideal clocks; hold at FF before hold repair; 63,057 cells after synthesis"
ci-l2,40ef82c,2,scan stitching,,,,,,,63065,,"clean clone through .ci/run in 26 min 41 s; utilization 53.49%, die 206.388 x 247.590 um, 8 chains of 889 or 890; early sign-off PARTIAL with placement, sdc, constrained, exceptions passing"
cts-l2,c97db3c,2,clock tree,41.8,0.0,8.4,,,8970,73567,23.5,"func at SS and hold at FF after setup and hold repair with the tree built; 2,425 hold buffers (RSZ-0032); flop clock arrivals 296 to 375 ps at SS"
place-l2b,0f70ada,2,placement,7.9,0.0,-12.2,,,8420,68298,25.4,"port buffers added (120 in, 102 out); func at SS with ideal clocks; hold at FF before hold repair"
cts-l2b,0f70ada,2,clock tree,42.6,0.0,3.3,,,8985,73719,23.7,"test clock leg hung on the register tree; 3,835 hold buffers; flop clock arrivals 290 to 356 ps at SS"
shift-l2,0f70ada,2,shift stage,,,7.0,,,9067,74101,23.5,"shift mode: scan_en tree (184 buffers) and 197 shift hold buffers; hold at FF in shift"
grt-l2a,0f70ada,2,global route,,,,0,,,,,"adjustment 0.25 on M2 to M7; no overflow, 80% of wire on M2 and M3; detailed route stopped in its second pass (22,246 violations after the first)"
grt-l2,9cd5d52,2,global route,33.3,0.0,10.0,0,,9093,74367,23.5,"adjustment 0.45 M2, 0.35 M3, 0.25 above; func setup at SS and hold at FF on global-route parasitics after repair (223 hold buffers)"
route-l2a,0f70ada,2,detailed route,,,,0,22246,,,,"stopped in the second pass; 22,246 router violations after the first, mostly M2 and M3"
route-l2,9cd5d52,2,detailed route,,,,0,5917,,,,"stopped after three passes of about 27 minutes; 4,694 of the violations are M3 shorts, traced to strap-wide via stacks of the power grid"
grt-l2b,2688ba7,2,global route,32.1,0.0,9.9,0,,9095,74389,23.5,"two-cut rail stacks (M3 capacity +13% at global route) and the SDC read again after the estimate; func setup at SS, hold at FF 9.9 ps and at SS 25.0 ps; shift hold at FF 7.0 ps (210 buffers)"
route-l2b,344d6ee,2,detailed route,,,,0,0,,,,"two-cut rail stacks: 0 router violations after five passes, 329,110 um of wire, 91 min 40 s on eight threads; layer RC check on it fails 8 of 12 with the platform values"
signoff-l2b,de376d2,2,sign-off,57.5,,-1.9,,,8883,,,"route-l2b filled, without the ECO; the sign-off command in parts: one hold miss (scan_in[0], FF), 576 pins over the slew limit from tie cells, VDD shorted to VSS on M8, drc fails five rules of the grid (V8, M8, M7 width); power 50.4 mW; the other checks that ran pass"
grt-l2c,pre-4e32984,2,global route,31.0,0.0,14.9,0,,,,,"fitted layer RC, hold margin 15 ps and 25 ps at macro inputs, before the grid and tie-cell changes; hold at SS 34.6 ps; 1,331 hold buffers"
place-rel1,4e32984,2,placement,20.4,0.0,-12.6,,,,68689,25.3,"release run from a clean clone; ideal clocks; 656 tie cells, one for each load"
grt-rel1,4e32984,2,global route,30.1,0.0,15.0,0,,,,,"hold at SS 35.3 ps; 1,348 hold buffers; shift hold at FF 9.3 ps after the shift stage (331 buffers)"
route-rel1,4e32984,2,detailed route,,,,0,0,,,,"0 router violations after five passes (11,040, 1,102, 508, 2, 0), 327,379 um of wire, 99 min 52 s on eight threads; ECO: +12.9 ps setup and +0.6 ps hold extracted, 12 flavour swaps, no routed repair"
signoff-rel1,b7c98a4,2,sign-off,12.9,,9.8,,0,9051,69702,25.0,"SIGNOFF FAIL: ir 2.64% (limit 2%) and electrical (98 pins over the slew limit at SS) fail, 26 checks pass; power 50.2 mW; see release_rel1.rst"
place-rel2,3872ea6,2,placement,20.1,0.0,-12.6,,,,69353,25.0,"release run rel2 from a clean clone of 3872ea6 (synthesis to global route built in the same folder from identical inputs at 3c220d9 and 1d3872e); ideal clocks; slew and capacitance repaired 15% inside their limits with case analysis lifted: 671 buffers in 8 nets (scan_en and test_mode trees)"
grt-rel2,3872ea6,2,global route,50.0,0.0,14.9,0,,,,,"15 M9 strap pairs from the row segments (longest end 9.95 um, span 18.9 um); setup repaired to 50 ps (544 endpoints), hold at SS 32.9 ps; 1,397 hold buffers; clock tree 4,644 and shift stage 274 hold buffers"
route-rel2,3872ea6,2,detailed route,,,,0,0,,,,"0 router violations after five passes (11,078, 1,112, 619, 4, 0), 328,562 um of wire, 98 min 36 s on eight threads; ECO: 11 flavour swaps, accepted in all four views (func FF hold 6.0 to 12.0 ps, shift FF 6.0 to 9.1 ps), no routed repair"
signoff-rel2,3872ea6,2,sign-off,22.0,,9.1,,0,9162,70161,24.75,"release 1.0: SIGNOFF PASS, 28 checks; ir 0.77% VDD and 0.55% VSS, worst slew 301.5 ps at SS; own checks pass except layer_rc (M7 C 0.881 over 27 nets); see release_rel2.rst and correlation_rel2.rst"
place-rel3,46af2d3,2,placement,33.8,0.0,-12.4,,,,69364,25.0,"release run rel3 from a clean clone of 46af2d3, the layer RC refitted on route-rel2; ideal clocks; slew and capacitance repaired 15% inside their limits, control net trees 673 buffers in 11 nets"
grt-rel3,46af2d3,2,global route,50.2,0.0,15.0,0,,,,,"setup -26.2 ps before repair, 432 endpoints repaired; hold at SS 31.2 ps; 1,277 hold buffers; clock tree 5,012 and shift stage 313 hold buffers"
route-rel3,46af2d3,2,detailed route,,,,0,0,,,,"0 router violations after seven passes (11,123, 1,244, 670, 23, 3, 3, 0), 332,003 um of wire, 98 min 14 s on eight threads; ECO: 14 flavour swaps, accepted in all four views, no routed repair"
signoff-rel3,46af2d3,2,sign-off,46.0,,4.7,,0,9178,70448,24.66,"SIGNOFF PASS with --record, 28 checks; --release after it SIGNOFF PASS, 29 checks, record 18 of 18; ir 0.77% VDD and 0.58% VSS, worst slew 306.1 ps at SS; own checks pass except layer_rc (M7 C 0.864 over 6 nets, pending); see release_rel3.rst and correlation_rel3.rst"
grt-buf,46af2d3 with global_place.tcl changed,2,global route,50.6,0.0,7.6,0,,,,,"4,072 synthesis buffers away from ports removed before global placement, four threads; global placement 4 min 59 s; 394 endpoints repaired; hold at FF 15.0 ps after repair and 7.6 ps after legalization; not routed; see global_placement.rst"
grt-buf2,5d019bc with global_place.tcl changed,2,global route,50.5,0.0,14.5,0,,,69569,,"synthesis buffers away from ports removed before global placement again, four threads, on the layer RC of rel4; global placement 4 min 26 s (rel4 9 min 4 s on eight); setup -24.2 ps before repair; hold at SS 34.0 ps; 1,401 hold buffers; 427,877 um of global-route wire; not routed; see global_placement.rst"
place-rel4,5d019bc,2,placement,15.8,0.0,-12.9,,,,69364,25.0,"release run rel4 from a clean clone of 5d019bc, the layer RC fitted over rel1 to rel3 (third layer RC attempt); ideal clocks"
grt-rel4,5d019bc,2,global route,52.9,0.0,15.0,0,,,,,"setup -15.8 ps before repair, 421 endpoints repaired; hold at SS 37.1 ps; 1,346 hold buffers; clock tree 4,115 and shift stage 661 hold buffers; 437,326 um of global-route wire"
route-rel4,5d019bc,2,detailed route,,,,0,0,,,,"0 router violations after five passes (10,946, 1,180, 584, 4, 0), 329,392 um of wire (1,279 um on M7), 102 min 16 s on eight threads; ECO: 42 flavour swaps, accepted in all four views, no routed repair"
signoff-rel4,5d019bc,2,sign-off,1.9,,10.8,,0,9220,70830,24.59,"SIGNOFF PASS with --record, 28 checks; release bars not run; own checks fail on layer_rc (M7 C 1.299 over 15 nets) and stage_margins (one of the 200 worst at global route 62.4 ps from sign-off); not adopted, rel3 stays release 1.1; see release_rel4.rst and correlation_rel4.rst"
grt-r15b,0f53cc7 with the release 1.2 flow less the layer plan and chain order,2,global route,50.6,0.0,7.6,0,,,,,"stock global route on the placement and clock tree of grt-r15, four threads; setup -43.6 ps before repair, 394 endpoints under the margin; hold at SS 34.9 ps; 1,374 hold buffers at global route; M7 1,667 um and 26 nets over 20 um; see layer_plan.rst"
grt-r15,0f53cc7 with the release 1.2 flow less the chain order,2,global route,48.7,0.0,15.0,0,,,,,"layer plan (-resistance_aware, margin added to the uncertainty), four threads; setup -20.0 ps before repair, 205 endpoints under the margin; hold at SS 34.8 ps; hold buffers 4,455 + 374 + 1,341; M7 10,496 um and 191 nets over 20 um; global placement 4 min 18 s on eight threads; see layer_plan.rst"
grt-r15c,0f53cc7 with the release 1.2 flow less the macro clock feed,2,global route,50.7,0.0,15.0,0,,,,,"chain order by clock leaf and layer plan, seven threads, placement of grt-r15; setup -14.2 ps before repair; hold at SS 36.3 ps; hold buffers 2,041 + 236 + 316; M7 9,670 um and 187 nets; see hold_buffers.rst"
grt-r15d,3632490 (release 1.2 flow),2,global route,51.2,0.0,15.0,0,,,,,"as grt-r15c with each macro clock buffer fed two levels above its leaf, seven threads; setup +12.6 ps before repair; hold at SS 34.3 ps; hold buffers 1,600 + 244 + 297; M7 9,620 um and 182 nets; chains pass scan_flush on the global-route netlist; see hold_buffers.rst"
grt-r15e,3632490 with the macro clock fed three levels above the leaf,2,global route,50.1,0.0,15.0,0,,,,,"as grt-r15d but one level further up; pixel-bank feed nets 155 to 198 um, banks 2 to 4 clocked about 30 ps later at FF; hold buffers 1,800 + 155 + 275; setup -4.7 ps before repair; hold at SS 36.1 ps; not adopted; see hold_buffers.rst"
place-rel5,3632490,2,placement,9.9,0.0,-12.7,,,,69092,24.8,"release run rel5 (release 1.2) from a clean clone of 3632490; synthesis buffers removed before global placement (3 min 49 s on eight threads); ideal clocks"
grt-rel5,3632490,2,global route,51.2,0.0,15.0,0,,,,,"setup +12.6 ps before repair; hold at SS 34.3 ps; hold buffers 1,600 (clock tree) + 244 (shift) + 297 (global route), all from the hold list; layer plan: M7 9,620 um and 182 nets over 20 um in the guides; same database as grt-r15d"
route-rel5,3632490,2,detailed route,,,,0,0,,,,"0 router violations after five passes (10,667, 1,119, 700, 4, 0), 323,800 um of wire (9,296.6 um on M7), 101 min 15 s on eight threads; ECO: flavour swaps only, accepted in all four views"
signoff-rel5,3632490,2,sign-off,27.1,,3.4,,0,8838,65732,26.16,"SIGNOFF PASS with --record, 28 checks; hold +3.4 ps at FF in func and shift (scan_in[0] to the head of chain 0); own checks pass except stage_margins (35 of the 200 worst at global route over 60 ps from sign-off, all pessimistic; 6 SI pins become crossings); layer_rc passes 12 of 12 (M7 C 0.954 over 55 nets); release 1.2; see release_rel5.rst"
grt-s8a,a447d54 with the chain order by clock domain,2,global route,50.3,0.0,14.6,0,,,,,"rel5's netlist, five threads; chains cross clock domains at 1 link at the scan and clock-tree stages (rel5: 72 and 12); crossing link's shift hold at FF 12.9 ps on placement parasitics; hold buffers 1,646 + 224 + 310; setup +8.3 ps before repair; not routed; see chain_domains.rst"
grt-p20,b78ea69,2,global route,51.2,0.0,15.0,0,,,,,"block facts moved to flow/block; rel5's netlist, eight threads; 5_1_grt.odb byte for byte rel5's; see block_facts.rst"
eco-swap-rel5,0321ebb,2,ECO,52.1,,5.7,,,,,26.17,"eco.tcl on rel5's filled database and extraction: 16 cells to a faster flavour, setup +27.1 to +52.1 ps, hold unchanged; not routed again or signed off; see setup_rel5.rst"
place-rel6,0321ebb,2,placement,9.9,0.0,-12.7,,,,69092,24.8,"release run rel6 (release 1.3) from a clean clone of 0321ebb; chains ordered by clock domain; ideal clocks"
grt-rel6,0321ebb,2,global route,50.3,0.0,14.6,0,,,,,"same database as grt-s8a: setup +8.3 ps before repair; hold buffers 1,646 (clock tree) + 224 (shift) + 310 (global route); 1 link between clock domains; M7 9,750 um and 189 nets over 20 um in the guides"
route-rel6,0321ebb,2,detailed route,,,,0,0,,,,"0 router violations after five passes (11,030, 1,174, 648, 3, 0), 324,016 um of wire (9,424.2 um on M7), 116 min 22 s on eight threads; ECO: 155 setup and 5 hold flavour swaps, accepted in all four views"
signoff-rel6,0321ebb,2,sign-off,53.9,,12.0,,0,8841,65771,26.16,"SIGNOFF PASS with --record (28 checks) and --release (29, record 18 of 18); setup +27.1 ps before the ECO; hold +12.0 ps at FF in func (scan_in[0] to the head of chain 0) and +12.1 ps in shift; own checks pass except stage_margins (137 of the 200 worst at global route over 60 ps from sign-off, 38 before the ECO; 1 SI pin timed for hold at placement only); layer_rc passes 12 of 12 (M7 C 0.941 over 56 nets); release 1.3; see release_rel6.rst"
place-rel7,5bd5b04,2,placement,5.6,0.0,-12.7,,,,69019,23.3,"run rel7 from a clean clone of 5bd5b04: FRAME_DONE kept under rst_n (P21), global-route macro hold target 25 ps (P22); ideal clocks"
grt-rel7,5bd5b04,2,global route,57.5,0.0,15.0,0,,,,,"setup +7.1 ps before repair; hold buffers 1,782 (clock tree) + 316 (shift) + 334 (global route); macro inputs at least +25.0 ps of hold at FF under the SDC's uncertainties (0 of 418 under 25 ps)"
route-rel7,5bd5b04,2,detailed route,,,,0,0,,,,"0 router violations after five passes (10,917, 1,181, 682, 11, 0), 323,131 um of wire (11,740.9 um on M7), 52 min 42 s on eight threads; ECO: 2 hold flavour swaps, setup +62.8 to +46.2 ps"
signoff-rel7,5bd5b04,2,sign-off,46.2,,11.0,,0,8852,65939,24.50,"SIGNOFF FAIL with --record: electrical, 55 pins over the 320 ps slew limit at SS and 85 at FF (worst 350.7 ps, loads of high-fanout nets that read 239 to 257 ps at global route); the other 27 checks pass; own checks all pass, stage_margins included (200 worst within 48.6 ps); see release_rel7.rst"
place-rel8,3d9055f,2,placement,5.6,0.0,-12.7,,,,69019,23.3,"release run rel8 (release 1.4) from a clean clone of 3d9055f; the same placement as rel7; ideal clocks"
grt-rel8,3d9055f,2,global route,52.4,0.0,15.0,0,,,,,"slew repaired 30% inside the limit: 109 misses, 127 buffers on 66 nets, 43 cells resized; setup +7.1 ps before repair; hold buffers 1,782 + 316 + 336; macro inputs at least +25.0 ps of hold at FF (0 of 418 under 25 ps); M7 14,881 um and 285 nets over 20 um in the guides"
route-rel8,3d9055f,2,detailed route,,,,0,0,,,,"0 router violations after seven passes (10,903, 1,117, 652, 15, 1, 1, 0), 323,091 um of wire (14,123.8 um on M7), 59 min 21 s on eight threads; ECO: no swap, no slew or load miss, accepted in all four views"
signoff-rel8,3d9055f,2,sign-off,46.3,,12.1,,0,8866,66024,24.46,"SIGNOFF PASS with --record (28 checks) and --release (29, record 18 of 18); worst setup res_ready to result_output/used[5]; hold +12.1 ps at FF in both modes; worst slew 312.8 ps at SS; own checks all pass, stage_margins included (200 worst within 32.4 ps) and layer_rc 12 of 12 (M7 C 0.989 over 145 nets); release 1.4; see release_rel8.rst"
