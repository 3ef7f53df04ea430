run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2_cells_and_macros
synthesis-llid16,synthesis,-0.02,n/a,n/a,n/a,n/a,2207835
synthesis-llid32,synthesis,0.007,n/a,n/a,n/a,n/a,2348118
synthesis-llid48,synthesis,0.18,n/a,n/a,n/a,n/a,2482821
placement-1,detailed placement,0.629,0.000,-0.574,0 (1506 edges over adjusted capacity),n/a,2759454
cts-1,clock tree (2.4 to 3.7 ns insertion; port delays kept from before the tree),-3.022,-2097.869,-2.216,n/a,n/a,2803715
cts-2,clock tree,0.377,0.000,0.100,n/a,n/a,2651398
route-global-1,global route (150 um spine),-0.258,-0.578,0.100,1589 edges over adjusted capacity by 3246 tracks (0 over raw),n/a,n/a
route-global-2,global route (200 um spine),0.384,0.000,0.073,1127 edges over adjusted capacity by 1836 tracks (0 over raw),n/a,2688847
route-detail-1,detailed route,n/a,n/a,n/a,n/a,122 (74 notch pin shorts; 48 off-grid TopMetal2 taps),2688847
final-1,fill and extraction,0.430,0.000,-0.025,n/a,122,2688891
signoff-1,whole sign-off on final-1,0.242,0.000,-0.046,n/a,72 (drc; router 0),n/a
final-2,fill and extraction (slew margin 20%; hold margin 0.15 ns at global route),0.310,0.000,0.039,1082 edges over adjusted capacity by 1784 tracks (0 over raw),122,2703426
signoff-2,sign-off slack and electrical on final-2,-0.047,-0.047,met,n/a,n/a,n/a
final-3,fill and extraction (slew margin 30%; setup margin 0.25 ns at global route),0.205,0.000,0.038,1120 edges over adjusted capacity by 1843 tracks (0 over raw),122,2703974
signoff-3,sign-off slack and electrical on final-3,0.312,0.000,0.008,n/a,n/a,n/a
signoff-4,sign-off groups on the second routed layout,0.312,0.000,0.008,n/a,0,n/a
whole-1,whole sign-off on the packed-array RTL's layout (first grid),0.240,0.000,0.055,n/a,0,2692499
whole-2,whole sign-off (added TopMetal1 straps; design-rule repair after timing repair),0.450,0.000,0.071,318 edges over adjusted capacity by 478 tracks (0 over raw),0,2692394
whole-3,whole sign-off stopped after electrical failed (clock buffer spread; 800 um between repeaters),n/a,n/a,n/a,326 edges over adjusted capacity by 539 tracks (0 over raw),n/a,n/a
whole-4,whole sign-off PASS (port nets untouched by repair),0.116,0.000,0.020,328 edges over adjusted capacity by 559 tracks (0 over raw),0,2694707
make-signoff,make signoff from a clean checkout of 6a38df1: SIGNOFF PASS and own checks pass,0.116,0.000,0.020,328 edges over adjusted capacity by 559 tracks (0 over raw),0,2694707
whole-5,whole sign-off of the filled layout of RTL freeze: density windows over the notch fail,0.116,0.000,0.020,n/a,32,2694707
m55-slack,sign-off slack on the layout with 0.55 ns setup margin at global route,0.206,0.000,0.023,n/a,n/a,n/a
whole-6,whole sign-off OPEN (filled; 0.55 ns setup margin; density windows over the notch pending),0.206,0.000,0.023,n/a,33,2698802
fulldeck-1,the kit's whole deck with extra rules on the fill of whole-6: filler width and space markers,0.206,0.000,0.023,n/a,3845,2698802
release-1.0,make signoff from a clean checkout of v1.0 (ff5191f): SIGNOFF OPEN on density windows over the notch; own checks pass,0.206,0.000,0.023,n/a,34,2698802
fulldeck-2,the kit's whole deck with extra rules on the release layout: density windows over the notch only,0.206,0.000,0.023,n/a,34,2698802
release-1.0-bars,signoff run --release on the v1.0 layout: FAIL on the density windows over the notch alone,0.206,0.000,0.023,n/a,34,2698802
drc-retry-1.6d,sign-off drc on the release 1.0 layout with sign-off 1.6d: the same 34 density windows over the notch,0.206,0.000,0.023,n/a,34,2698802
base-e999097,sign-off of the first release 1.1 base (19 spare groups of one gate each): 28 passed; drc open on the density windows; record failed on figures moved from 1.0,0.340,0.000,0.031,n/a,34,2715627
eco-e999097-nearest,ECO route on the first base with nearest-spare mapping (router extraction),-0.523,-0.779,0.044,n/a,74 (notch pin shorts),2715627
eco-e999097-annealed,ECO route on the first base with wire-length annealing (router extraction),-0.186,-0.186,0.044,n/a,74 (notch pin shorts),2715627
eco-e999097-buffered,sign-off slack and electrical on the first base's ECO with long nets buffered: setup and five slew pins failed,-0.238,-0.238,n/a,n/a,n/a,2715627
base-bba868d,sign-off of the release 1.1 base (15 spare groups of two gates each): 28 passed; drc failed only on the density windows (no rows for its configuration then); no record row,0.185,0.000,0.034,n/a,34,2706481
eco-bba868d,ECO stage on the release 1.1 base (route timed with the sign-off's corner scaling),0.243,0.000,0.026,n/a,74 (notch pin shorts),2706481
release-1.1,make signoff from a clean checkout of 1413ebe: base rebuilt from bba868d (fingerprint equal) and ECO; SIGNOFF OPEN on density windows over the notch; frozen; own checks; rate and read-back pass,0.186,0.000,0.034,n/a,34,2706481
r12-t1,routed (FIFO entry and head gates and the fetch gate; power 98.2 mW at the sign-off's power check),0.005,0.000,0.026,0 raw (2254 edges over adjusted),74 (notch pin shorts),2623988
r12-t2,routed (t1 with the realignment and spill gates; power 93.2 mW; MPCP SRAM flop left far from its pin),-0.211,-0.211,-0.024,0 raw (3981 edges over adjusted),74 (notch pin shorts),2611474
r12-t3,routed (skid buffer head held at its pins; SRAM flops moved with inverter pairs; clk_core skew 0.555 ns routed); sign-off slack -0.644 on 12 endpoints,-0.315,-0.478,0.027,0 raw (5002 edges over adjusted),74 (notch pin shorts),2628674
r12-t4,t3 with the route repair stage (sign-off scaling -0.722 before and -0.034 after),0.355,0.000,0.126,0 raw (5002 edges over adjusted),74 (notch pin shorts),2628968
r12-t5,t4 from t3's placement with a tree of buf_4 to buf_16 (skew 0.330 ns); whole sign-off: 28 passed; drc open on the notch windows; record against release 1.1's figures failed,0.227,0.000,0.079,0 raw (4986 edges over adjusted),21,2614923
r12-t6,t5's flow without the head registers held at the pins (route repair -0.208 to +0.120 at sign-off scaling),0.395,0.000,0.116,0 raw (3764 edges over adjusted),74 (notch pin shorts),2607934
release-1.2,make signoff from a clean checkout of 28c60e9 (layout equal to t5); SIGNOFF OPEN on density windows over the notch; power 94.3 mW; own checks; rate and read-back pass,0.227,0.000,0.079,0 raw,21,2614923
r13-t1,routed (banks 1 to 3 with one write-queue entry; outline derived at 52%; figures of the route repair at sign-off scaling),0.097,n/a,0.110,n/a,n/a,n/a
r13-t2,routed (t1 on release 1.2's outline; 51.21% over the L),0.099,n/a,0.114,n/a,n/a,n/a
r13-t3,routed (t2 with each clock gate moved to the centre of its registers); whole sign-off with release 1.2's virus: setup 0.066 hold 0.101; drc open on the notch windows,0.066,0.000,0.101,n/a,n/a,n/a
r13-t4,routed (t3 with one-entry link and descriptor queues; 51.02%; route repair setup margin 0.2),0.503,n/a,0.042,n/a,n/a,n/a
r13-t5,routed (t4 with route repair hold margin 0.08); whole sign-off with release 1.2's virus: setup 0.478 hold 0.043,0.478,0.000,0.043,n/a,n/a,n/a
r13-t6,routed (t5 with a second repair round on its own wires); first release run at eb51c41: sign-off setup 0.480 hold 0.053 and 91.78 mW; our clock check failed (a flop 0.355 ns after the mean),0.480,0.000,0.053,0 raw (3807 edges over adjusted),22,2580919
r13-t7,routed (t6 with the late clock branches upsized in the route repair; clock check 0.225 ns),0.368,n/a,0.130,0 raw (3807 edges over adjusted),74 (notch pin shorts),2580924
release-1.3,make signoff from a clean checkout of 478ce59 (layout equal to t7); SIGNOFF OPEN on density windows over the notch; power 91.7 mW; gate-open 115 of 115; own checks; rate and read-back pass,0.338,0.000,0.103,0 raw,22,2580924
r14-eco1,ECO of the patch's RTL and proofs (before its bench) on release 1.3's base (61 spares); stage timing; development sign-off of the electrical group failed on two fanout-9 nets that the mapping's buffers loaded,0.368,0.000,0.130,n/a,74 (notch pin shorts),2580924
r14-eco2,ECO with the buffers taking a load off nets at the fanout limit; development make signoff at f3dc4f4: 29 passed; drc (22 density windows over the notch) and record (no rows yet) failed; own checks; rate and read-back pass,0.338,0.000,0.103,0 raw,22,2580924
r14-trial1,trial patch eco_trial.patch on the base: a constant 1 from an idle spare inverter; 2 edits; FINGERPRINT EQUAL,0.368,0.000,0.130,n/a,74 (notch pin shorts),2580924
r14-trial2,trial patch eco_trial_upper.patch on the base: 10 cells and a constant 0 from a tie-low net; 46 edits; FINGERPRINT EQUAL,0.113,0.000,0.130,n/a,74 (notch pin shorts),2580924
release-1.4,make signoff from a clean checkout of 3b4ea26: base rebuilt from 478ce59 (FINGERPRINT EQUAL); ECO of eco/free_list_empty.patch with 61 spares (FINGERPRINT EQUAL); SIGNOFF OPEN on density windows over the notch; power 91.7 mW; gate-open 115 of 115; own checks; rate and read-back pass; --release fails on drc alone with record 37 of 37,0.338,0.000,0.103,0 raw,22,2580924
r15-a1,route repair at 150 MHz: release 1.4's RTL and release 1.3's flow; worst path the SRAM read of u_bank3 (flow's own scaled figures),0.083,0.000,0.125,n/a,74 (notch pin shorts),n/a
r15-a2,route repair with the SRAM clock pins moved up the tree; development sign-off: setup +0.125 (row select) and hold +0.120; SIGNOFF FAIL on the density windows and the missing record row; fill bound -0.096 on a scan connection,0.125,0.000,0.120,n/a,22,n/a
r15-a3,route repair with spare groups spread for reach; u_bank1's high SRAM left at the end of a single-load buffer string,0.033,0.000,0.120,n/a,74 (notch pin shorts),n/a
r15-a4,route repair with the SRAM move taking the top of such strings,0.201,0.000,0.120,n/a,74 (notch pin shorts),n/a
r15-a5,route repair at 0.3 ns setup margin with late clock branches upsized from 0.15 ns; development sign-off SIGNOFF FAIL on the density windows and the missing record row; fill bound +0.183,0.288,0.000,0.118,n/a,22,2571027
release-1.5,make signoff from a clean checkout of 026e9e2 (layout equal to r15-a5): SIGNOFF OPEN on density windows over the notch; power 95.8 mW; gate-open 114 of 115; rate with both sinks and read-back pass,0.288,0.000,0.118,0 raw,22,2571027
r15-base,make base: release 1.5's layout rebuilt from 026e9e2 out of the history; FINGERPRINT EQUAL (83 lines),0.314,0.000,0.120,n/a,74 (notch pin shorts),2571027
r15-trial1,trial patch eco_trial.patch on release 1.5's base: a constant 1 from an idle spare inverter after the stand-in fix; 2 edits; FINGERPRINT EQUAL,0.314,0.000,0.120,n/a,74 (notch pin shorts),2571027
r15-trial2,trial patch eco_trial_upper.patch on release 1.5's base: 12 gates and 2 buffers with 57 edits; 7 gates 361 to 413 um away; FINGERPRINT EQUAL; misses setup,-0.348,-0.582,0.120,n/a,74 (notch pin shorts),2571027
r151-dev,layout flow with deep spare groups (91 groups; 825 cells) and the virus run at +virus_reset_after=985; development sign-off SIGNOFF FAIL on the density windows and the changed record; gate-open 115 of 115; fill bound +0.205,0.322,0.000,0.113,n/a,22,2565453
release-1.5.1,make signoff from a clean checkout of 84fe565 (final DEF equal to r151-dev): SIGNOFF OPEN on density windows over the notch; power 94.9 mW; gate-open 115 of 115; own checks; rate; read-back and fingerprint pass,0.322,0.000,0.113,0 raw,22,2565453
r151-base,make base: release 1.5.1's layout rebuilt from 84fe565 out of the history; FINGERPRINT EQUAL (84 lines),0.321,0.000,0.134,n/a,74 (notch pin shorts),2565453
r151-trial1,trial patch eco_trial.patch on release 1.5.1's base: a constant 1 from an idle spare inverter 131.4 um from its target; 2 edits; FINGERPRINT EQUAL,0.321,0.000,0.134,n/a,74 (notch pin shorts),2565453
r151-trial2,trial patch eco_trial_upper.patch on release 1.5.1's base: 12 gates and 2 buffers with 59 edits; 11 gates within 158 um and one 193.9 um from their targets; FINGERPRINT EQUAL,0.203,0.000,0.134,n/a,74 (notch pin shorts),2565453
r16-rect-0,dsf_rect floorplan with the L's bank-array shares: spare stage stopped (no allowed place within reach in the 45 um gap between bank rows 2 and 3),n/a,n/a,n/a,n/a,n/a,n/a
r16-rect-1,dsf_rect first grid (TopMetal2 16 um at 80 um): sign-off fails slack on one bank read path; IR 0.369% VDD 0.394% VSS at 93.7 mW,-0.061,-0.061,0.132,2503 edges at global route,0,2543907
r16-rect-2,dsf_rect with SRAM read chains held through the tree stage's first legalization and wider TopMetal2 in the north band: every sign-off check but record passes; spare reach fails at 311.7 um,0.295,0.000,0.120,0 edges at global route,0,2537500
r16-rect-3,dsf_rect with reach groups for 265 um: every sign-off check but record and our own checks pass; fill bound +0.036 ns; spare reach 289.1 um,0.164,0.000,0.106,3431 edges at global route,0,2559115
r16-rect-dev-trial2,trial patch eco_trial_upper.patch on a development base of r16-rect-2 (dfde9ed): 12 gates and 6 buffers with 68 edits; 8 gates 444 to 692 um from their targets; FINGERPRINT EQUAL,0.123,0.000,0.132,n/a,n/a,2537500
r16-rect-dev-trial1,trial patch eco_trial.patch on the same base: one idle spare inverter 43.0 um from its target; 2 edits; FINGERPRINT EQUAL,0.309,0.000,0.132,n/a,n/a,2537500
release-1.6-rect,make signoff from a clean checkout of 11f5759 (final DEF equal to r16-rect-3): SIGNOFF PASS; power 95.7 mW; gate-open 115 of 115; own checks; rate; read-back; tables and fingerprint pass,0.164,0.000,0.106,3431 edges at global route,0,2559115
release-1.6-L,make signoff from the same clean checkout: SIGNOFF OPEN on density windows over the notch; final DEF and 43 GDS layers equal release 1.5.1's rebuilt base (make layout-unchanged),0.322,0.000,0.113,0 raw,22,2565453
r16-rect-base,make base LEVEL=dsf_rect: release 1.6's rectangle rebuilt from 11f5759 out of the history; FINGERPRINT EQUAL (84 lines),n/a,n/a,n/a,n/a,n/a,2559115
r16-rect-trial2,trial patch eco_trial_upper.patch on the rectangle's base: 12 gates and 6 buffers with 69 edits; 4 gates within 125 um and 8 at 444 to 707 um from their targets; FINGERPRINT EQUAL,0.090,0.000,0.135,n/a,n/a,2559115
r17-rect-1,dsf_rect on the RTL with the local-time mend and release 1.6's flow: an MPCP SRAM read path misses because the global route's hold repair moved its output register 163 um (flow's routed extraction),-0.298,-0.298,n/a,n/a,0,n/a
r17-rect-2,dsf_rect with the read chains held through that hold repair: an MPCP SRAM data input misses after the second route repair round's slew buffer went around the macro (-0.800 ns scaled),-0.067,-0.067,0.137,3020 edges at global route,0,n/a
r17-rect-4,dsf_rect with a third route repair round (outline derived again: 2138.40 um wide),0.459,0.000,0.056,3020 edges at global route,0,2545729
r17-L-4,dsf_150 with the same flow (74 router violations are the notch's ports against the outline),0.412,0.000,0.137,1920 edges at global route,74,2553814
r17-rect-5,dsf_rect on release 1.6's outline (2137.92 x 2139.48 um); the layout of the release,0.367,0.000,0.133,0 edges at global route,0,2546456
release-1.7-rect,make signoff from a clean checkout of 9fc083d (final DEF equal to r17-rect-5): SIGNOFF PASS; power 95.5 mW; gate-open 115 of 115; own checks; rate; read-back; tables and fingerprint pass; whole deck with extra rules no marker,0.281,0.000,0.126,0 edges at global route,0,2546456
release-1.7-L,make signoff from the same clean checkout (final DEF equal to r17-L-4): SIGNOFF OPEN on density windows over the notch; power 93.7 mW; --release FAIL on the same markers alone,0.255,0.000,0.111,1920 edges at global route,22,2553814
r17-L-base,make base: release 1.7's L rebuilt from 9fc083d out of the history; FINGERPRINT EQUAL (83 lines),n/a,n/a,n/a,n/a,n/a,2553814
r17-rect-base,make base LEVEL=dsf_rect: release 1.7's rectangle rebuilt from 9fc083d; FINGERPRINT EQUAL (84 lines),n/a,n/a,n/a,n/a,n/a,2546456
r17-L-trial2,trial patch eco_trial_upper.patch on the L's base: 8 gates and 3 buffers with 43 edits; 4 gates within 116 um and 4 at 152.7 to 456.7 um; FINGERPRINT EQUAL,0.299,0.000,0.137,n/a,74,2553814
r17-rect-trial2,trial patch eco_trial_upper.patch on the rectangle's base: 3 gates and 5 buffers with 30 edits; gates 152.5 to 202.3 um away; setup missed on the enqueue-to-free-list path; FINGERPRINT EQUAL,-0.648,-5.412,0.124,n/a,0,2546456
r171-rect-hand,hand edits of r17-rect-trial2's edit list on the rectangle's base: the O21AI with one BUF4 beside it driving the replaced net (best of seven; ECO stage route and timing only),0.149,0.000,0.124,n/a,0,2546456
r171-L-base,make base in a clean clone of e1d27ab: release 1.7's L rebuilt from 9fc083d; FINGERPRINT EQUAL (83 lines),n/a,n/a,n/a,n/a,n/a,2553814
r171-rect-base,make base LEVEL=dsf_rect in the same clone: release 1.7's rectangle rebuilt from 9fc083d; FINGERPRINT EQUAL (84 lines),n/a,n/a,n/a,n/a,n/a,2546456
r171-rect-trial2,trial patch eco_trial_upper.patch on the rectangle's base with the mapping that buffers a spare gate's long net: 3 gates and 6 buffers with 33 edits; FINGERPRINT EQUAL; the sign-off's equiv and rtl then failed on frame_bytes[6] and frame_last[2],0.102,0.000,0.124,n/a,0,2546456
r171-L-trial2,trial patch eco_trial_upper.patch on the L's base with the same mapping: the same 43 edits as r17-L-trial2; FINGERPRINT EQUAL,0.299,0.000,0.135,n/a,74,2553814
r171-rect-trial1,trial patch eco_trial.patch on the rectangle's base: one idle spare inverter 105.4 um away; FINGERPRINT EQUAL,0.309,0.000,0.124,n/a,0,2546456
r171-L-trial1,trial patch eco_trial.patch on the L's base: one idle spare inverter 84.8 um away; FINGERPRINT EQUAL,0.299,0.000,0.135,n/a,74,2553814
r171-rect-trial2b,the same trial with the patch finder's formal check: a second search gives 8 gates and 6 buffers with 54 edits; the late path crosses the block twice,-0.249,-0.273,0.124,n/a,0,2546456
r171-rect-trial2c,the same trial with the mapping weighed by the base's timing: 8 gates and 7 buffers with 59 edits; equiv and frozen pass,0.126,0.000,0.124,n/a,0,2546456
r171-L-trial2c,trial patch eco_trial_upper.patch on the L's base with the same stage: 8 gates and 3 buffers with 44 edits; equiv and frozen pass,0.299,0.000,0.135,n/a,74,2553814
r171-release,make base for both levels and the four trial patches in a clean clone of 583b2a3: FINGERPRINT EQUAL (83 and 84 lines); each trial's edit list and final DEF equal r171-rect-trial2c and r171-L-trial2c and the smaller trials' byte for byte,n/a,n/a,n/a,n/a,n/a,n/a
