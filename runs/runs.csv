run,commit,stage,core_wns_ps,core_tns_ps,hold_ps,overflow,drc,area_um2,cells
r01,3cd5dce+,detailed placement,-546.0,-,-7.2,0.0995,-,23594,117428
r02,3cd5dce+,detailed placement,-143.0,-,-5.2,0.0987,-,23703,-
r03,8df0434,detailed placement,-39.4,-,-0.9,0.0990,-,23513,-
r04,8df0434,detailed placement,-30.0,-,-0.7,0.0990,-,23479,116342
r05,f552fe2,detailed placement,7.1,0.0,4.8,0.0993,-,20243,96050
r06,f552fe2,detailed placement,-14.4,-14.4,4.4,0.0956,-,20238,96579
r07,3a86d34,detailed placement,12.0,0.0,3.3,0.0960,-,17434,75619
r08,a09e4c8+,global route,-85.8,-,3.2,616,-,20032,-
r09,a09e4c8+,detailed route,-95.0,-,-,813,378,20090,-
r10,a09e4c8+,detailed route,-,-,-,2033,340,-,-
r11,c3c5c58,sign-off,-1.7,-1.9,-2.4,1203,9,20191,94785
r12,f85b0cd,slack and electrical,17.3,0.0,3.4,902,21,19789,-
r13,84bfd9f,sign-off timing,-,-,-,387,9,20816,-
r14,3e4a2d6,slack electrical power ir,-4.4,-4.4,0.3,-,-,-,-
r16,1ccdc55,sign-off but audits,6.8,0.0,3.7,189,9,20953,108283
r17,090caf4,sign-off but audits,8.5,0.0,5.9,189,-,-,-
r18,d79d19e,detailed route (stopped in the ECO),24.4,-,-19.8,-,-,-,-
r19,fa93166,final,18.1,-,-9.0,-,9,-,-
r20,db8e8ce,final,21.1,-,-10.8,-,9,-,-
r21,037b9ba,final,10.7,-,0.7,420,9,-,-
r22,0f776a5,detailed route (705 faults),-,-,-,1973,705,-,-
r23,08c7398,final,6.4,-,0.6,1796,9,-,-
r24,fdd82a1,sign-off but audits,5.7,0.0,-13.6,-,0,14607,89490
r26,aad6b10,sign-off but audits (release 1.0),5.1,0.0,1.3,-,0,14723,91447
r25,72909e4,detailed route (stopped after the ECO's reading),1.6,-,-9.1,-,-,-,-
r27,b0e2c99+,final (flow reports; RX gates at their rows),6.7,0.0,0.7,-,-,-,-
r28,b0e2c99+,final (flow reports; r27 with leaf upsizing and 3x TX nets),9.5,0.0,0.7,-,-,-,-
r29,b78b751,final (flow reports; the ctrl_clk gate beside the pin),11.4,0.0,0.6,-,-,-,-
r30,b78b751+,final (flow reports; the gate set aside for the tree builder),10.8,0.0,2.0,-,-,-,-
r31,a79184f+,final (flow reports; register files fed by arrival),4.2,0.0,0.0,-,-,-,-
r32,7aa5f16+,final (flow reports; tree buffers of x6 and up),12.5,0.0,2.7,-,-,-,-
r33,a29d5a7,sign-off but audits (release 1.1),12.1,0.0,3.1,-,0,14541,88490
r34,5cb84ef+,final (flow reports; TX group buffers in the groups' middle behind a root),11.5,0.0,5.2,-,-,-,-
r35,5cb84ef+,final (flow reports; two TX buffers a group behind a root),10.5,0.0,0.0,-,-,-,-
r36,693009e,final (flow reports; TX group buffers in the groups' middle on the port net),12.5,0.0,5.0,-,-,-,-
r37,97ab06c,sign-off with the audits (release 1.2),12.1,0.0,2.3,-,0,14559,88593
r38,884b8c4+,final (flow reports; FAx1 kept out of synthesis; not merged),13.6,0.0,7.0,-,-,-,-
r39,d1b9e67+,final (flow reports; FAx1 out; placement keeps no trial buffers; gates to their registers; ECO stopped),-57.4,-,2.8,-,-,-,-
r40,d1b9e67+,final (flow reports; register file gates; hold cells at the tree),9.6,0.0,8.3,-,-,-,88029
r41,d1b9e67+,final (flow reports; r40 with the placement keeping no trial buffers),6.8,0.0,7.9,-,-,-,86701
r42,d1b9e67+,final (flow reports; hold cells at global routing),11.4,0.0,7.7,-,-,-,86134
r43,d1b9e67+,final (flow reports; register file feeds by a fitted delay),14.5,0.0,1.0,-,-,-,84577
r44,d1b9e67+,final (flow reports; eight feeds timed; power recovery at global routing),9.9,0.0,7.8,-,-,-,-
r45,d1b9e67+,final (flow reports; tree without timing),6.1,0.0,6.9,-,-,-,-
r47,d1b9e67+,final (flow reports; hold cells taken out after global routing),10.8,0.0,7.8,-,-,-,86391
r48,d1b9e67+,final (flow reports; leaf clusters of 16),13.9,0.0,4.4,-,-,-,-
r49,d1b9e67+,final (flow reports; tree to 25 ps of slew),12.5,0.0,8.3,-,-,-,-
r51,d1b9e67+,final (flow reports; r49 with the placement keeping its buffers),9.4,0.0,7.5,-,-,-,-
r52,d1b9e67+,final (flow reports; tree of x8 to x24 buffers),12.0,0.0,8.1,-,-,-,-
r53,d1b9e67+,final (flow reports; leaf nets on M4 to M7),10.0,0.0,8.1,-,-,-,-
r56,9187e8b,final (flow reports; -max_skew 0; the layout of release 1.3),13.4,0.0,7.8,-,-,-,86241
r57,d1b9e67+,final (flow reports; r56 with the leaf nets on the signal layers),13.9,0.0,7.6,-,-,-,-
r58,9187e8b,sign-off with the audits (first closing run for release 1.3; failed the die area goal and the register file clock pins' slew),13.1,0.0,8.1,-,0,14357,86220
r59,01bc3f6,sign-off with the audits (SIGNOFF PASS; second closing run for release 1.3; core_clk skew 94.4 ps over the cap),12.7,0.0,6.8,-,0,14390,85878
r60,01bc3f6+,final (flow reports; r59's placement with a buffer ahead of the one gate whose registers were early; not merged),13.4,0.0,5.8,-,-,-,-
r61,01bc3f6+,routed (r59's routed database; the router's own routed tree repair; core_clk skew 91.5 ps at SS),-,-,-,-,-,-,-
r62,01bc3f6+,routed (r59's routed database; the first form of flow/clock_balance.tcl by size alone; core_clk skew 75.4 ps at SS),-,-,-,-,-,-,-
r63,24fbf96+,final (flow reports; r59's global routes with the routed clock balance at a goal of 30 ps; core_clk skew 72.0 ps at SS),13.3,0.0,7.0,-,-,-,-
r64,24fbf96,final (flow reports; r59's global routes with the routed clock balance at a goal of 25 ps; core_clk skew 68.2 ps at SS),9.1,0.0,6.6,-,-,-,-
r65,0a6250a,final (flow reports and the sign-off's slack check; r64 with the constraints read again after the balance; core_clk skew 68.2 ps at SS),11.3,0.0,5.7,-,-,-,-
r66,f2d94e1,sign-off with the audits (SIGNOFF PASS; closing run of release 1.3; core_clk skew 68.2 ps at SS; only the TX pin rows miss),12.7,0.0,5.8,-,0,14390,85900
r67,afd874b,sign-off with the audits (SIGNOFF PASS; repeat of r66 on the commit tagged release-1.3 on a new machine; every compared figure equals r66's),12.7,0.0,5.8,-,0,14390,85900
r68,5c2a8db,sign-off stopped after 56 minutes (first layout with the spare islands; slack fails hold by 3.8 ps at five csr inputs in shift mode at FF),-,-,-3.8,-,-,-,87921
r69,8d06051,sign-off with the audits (SIGNOFF PASS; the flow's constraints carry the csr inputs' shift hold; core_clk skew 82.6 ps at SS fails the clock table),11.0,0.0,8.0,-,0,14556,87964
r70,b4a3b46,sign-off with the audits (SIGNOFF PASS; closing run of release 1.4; clock gates in the routed balance; core_clk skew 77.7 ps at SS; only the TX pin rows miss),10.7,0.0,8.0,-,0,14556,87964
r71,b4a3b46,metal-only ECO rehearsal on r70 (4 spares; frozen with M1 left out; equiv; timing; layout; drc and lvs pass; 49.9 um of wire added),11.4,0.0,8.0,-,0,14556,87964
r72,4a8b0fe,sign-off with the audits (SIGNOFF PASS; closing run of release 1.4; the logic placed again around the fixed spare islands; core_clk skew 70.8 ps at SS; 10936 repair buffers and inverters; only the TX pin rows miss),10.9,0.0,2.4,-,0,14525,86232
r73,4a8b0fe,metal-only ECO rehearsal on r72 (4 spares of island 05; frozen; equiv; timing; layout; drc and lvs pass; 40.2 um of wire added),10.9,0.0,1.2,-,0,14525,86232
r74,350c216,final GDS on 8 threads (first layout with the register files' 47% allowance; routed clock balance stopped on a clock gate until b2c9ff6),-106.7,-8224.4,5.5,-,9,-,-
r75,4a8b0fe,final GDS on 6 threads (r72 rebuilt: its ECO figures repeat; its register files' paths timed with the old and the new allowance),11.4,0.0,4.8,-,9,-,-
r76,918a985,final GDS on 6 threads (WrAck clears without the owned lookup),-41.7,-1454.5,5.0,-,9,-,-
r77,342c404,final GDS on 6 threads (decision masks; decoders' flit copy; csr outputs held by ctrl_hold),-128.0,-737.4,5.6,-,9,-,-
r78,86d9d33,final GDS on 6 threads (multicycle to the csr outputs; the free routed ECO took setup from -9.4 to -41.0 ps),-41.4,-2682.3,5.8,-,21,-,-
r79,174ad71,routing stopped on 6 threads (481 violations left; hazard logic south of the band),-,-,-,-,481,-,-
r80,4ff8115,final GDS on 6 threads (echo handshake; sign-off slack and electrical pass alone: setup +2.8 ps and hold +7.2 ps),2.8,0.0,7.2,-,9,-,-
r81,e7c56ab,make signoff stopped in routing (first release candidate of 1.5; 24 violations left; hazard logic south of the band),-,-,-,-,24,-,-
r82,e7c56ab+,make signoff stopped at global routing (trial branch: hazard table in a placement region 25 um beside its ways; 13.9% of the die above capacity; 1571901 um of wire),-,-,-,-,-,-,-
r83,e7c56ab+,global routing stopped on 6 threads (trial: hazard guide at density 0.4 kept through the incremental placement; 21.4% of the die above capacity; 1519048 um of wire),-,-,-,-,-,-,-
r84,e7c56ab+,final GDS on 6 threads (trial: hazard guide at density 0.4 removed before the incremental placement; sign-off slack and electrical pass alone),8.7,0.0,3.3,-,9,-,-
r85,e7c56ab+,final GDS on 6 threads (trial: hazard guide at density 0.2 as in 06d7cc2; no routed repair; sign-off slack and electrical pass alone),10.6,0.0,2.6,-,9,-,-
r86,06d7cc2,make signoff (second release candidate of 1.5: SIGNOFF FAIL for gatesim's resets run on the final netlist; core_clk skew 80.5 ps at SS over its cap; latency check without the echo; 8 model figures optimistic),10.6,0.0,2.6,-,0,-,-
r87,06d7cc2+,routing stage of r86 again with a third balance pass (trial: core_clk skew 75.7 ps at SS; routed ECO setup +11.0 ps and hold +5.4 ps),-,-,-,-,-,-,-
r88,7a9cdba,sign-off with the audits (SIGNOFF PASS; closing run of release 1.5; hazard placement guide; three balance passes; core_clk skew 75.7 ps at SS; 11623 repair buffers and inverters; the TX pin rows and 8 model figures miss),10.6,0.0,3.4,-,0,14637,88053
r89,aba68a5+,routing stage of r88's placement again (trial: forwarded clocks' launch cells gathered; forwarded clocks 176.1 to 181.7 ps at SS; routed ECO setup +10.6 ps and hold +9.3 ps at SS and +7.9 ps at FF),-,-,-,-,-,-,-
r90,0bc67f1,routing stage of r88's placement again (trial: first delay inverter beside the group buffer; TX pins 170.1 to 180.7 ps at SS; routed ECO setup +9.8 ps and hold +9.0 ps at SS and +7.3 ps at FF),-,-,-,-,-,-,-
r91,0bc67f1,sign-off with the audits (SIGNOFF PASS; closing run of release 1.6; models with ctrl_clk taken out of their constraints pass the model check; TX pins 170.1 to 180.7 ps at SS; core_clk skew 70.7 ps at SS; 11676 repair buffers and inverters),9.6,0.0,7.2,-,0,14659,88071
r92,b11aa90,sign-off stopped after 20 checks passed (first layout of release 1.7's RTL; routed balance 35.2 ps apart; core_clk skew 82.0 ps at SS over its cap; TX pins 172.1 to 181.8 ps at SS),-,-,-,-,-,-,-
r93,d24e4e4+,routing stage of r92's placement again (trial: single-load buffers taken out by the routed balance; registers 31.5 ps apart; core_clk skew 78.2 ps at SS; routed ECO setup +10.1 ps and hold +9.3 ps at SS; +17.7 and +7.2 ps at FF),-,-,-,-,-,-,-
r94,2b4fc74+,tree stage of r92's placement again (trial: first delay inverter held beside its group buffer; tx_fwd_clk 179.2 to 181.9 ps at SS; core_clk skew 78.7 ps at SS),-,-,-,-,-,-,-
r95,2b4fc74,make signoff stopped at routing (routed ECO setup -15.9 ps at SS on a txn row clock gate enable; change taken back in 3eaf08f),-,-,-,-,-,-,-
r96,3eaf08f,sign-off with the audits (SIGNOFF PASS; closing run of release 1.7; packer keeps free data slots for waiting write-backs; routed balance took out two single-load buffers; core_clk skew 78.2 ps at SS; TX pins 172.1 to 181.8 ps at SS; 12097 repair buffers and inverters),10.0,0.0,6.3,-,0,14644,88384
r97,13a7bce,sign-off with the audits (SIGNOFF PASS 30 passed with the record check; testbench of issue 40 and its fault; RTL and flow of release 1.7; layout figures equal to r96),10.0,0.0,6.3,-,0,14644,88384
r98,ce8ac2a,final layout (trial: first flow of issue 43's RTL with the gap mark; routed ECO setup -9.0 ps at SS; signoff --only slack setup -3.4 ps on four AXI read data registers behind hold buffers; hold +6.8 ps),-3.4,-6.8,6.8,-,-,-,-
e98,ce8ac2a+,routing stage of r98 again with the routed ECO step of 4a9f883 (trial: routed ECO takes out 5 hold buffers and shrinks 13 on paths that miss setup; ECO setup +0.1 ps; signoff --only slack setup +5.7 ps and hold +6.8 ps),5.7,0.0,6.8,-,-,-,-
x97,613a7e7,tree to final stages of r97's placement again (trial: forwarded clock edges on delay inverters of their own after the routed balance; TX pins 172.1 to 179.9 ps at SS; TX window setup 10.9 and hold 11.8 ps; core_clk skew 78.2 ps),-,-,-,-,-,-,-
r99,4a9f883,sign-off with the audits (SIGNOFF PASS; closing run of release 1.8; aligner reports alignment 16 flits after the lock and compares whole numbers; routed ECO took out no hold buffer; forwarded clock edge inverters; core_clk skew 73.3 ps at SS; TX pins 170.0 to 178.5 ps at SS; 11857 repair buffers and inverters),6.5,0.0,6.5,-,0,14673,88597
