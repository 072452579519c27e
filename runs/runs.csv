run,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,design_area_um2,synth_cells,note
place_first,45574a2 with edits,place,-0.274,-272.0,0.022,not measured,not routed,45051,174783,first full netlist; LVT and RVT; keep-outs written soft
place_lr,20b4a08 with edits,place,-0.096,-41.9,0.021,611,not routed,40345,134713,TRACKER_ENTRIES 16; LVT and RVT
place_lrs,20b4a08 with edits,place,0.008,0.0,0.019,493,not routed,39443,133820,same RTL with SLVT added; 9.7% of cells SLVT
place_lrs_band,20b4a08 with edits,place,-0.049,-0.6,0.013,703,not routed,39520,133820,south band 45 um and staging channels 14 um; not kept
place_head,97d74dd with edits,place,-0.099,-11.3,0.021,722,not routed,39612,133450,LVT RVT SLVT; 7.5% of cells SLVT; all floorplan checks pass
place_route_flag,20b4a08 with edits,place,0.008,0.0,0.019,493,not routed,39443,133820,global_placement -routability_driven added; identical result; not kept
place_8cycles,bb030dc,place,-0.054,-3.7,0.006,218,not routed,40096,137060,8-cycle data path and registered region copy; worst paths accept tag to NDR tag and directory macro to C4
place_accept,7f2d2e6,place,-0.116,-10.5,0.020,240,not routed,39794,not recorded,accept due for NDR a cycle later; worst paths the decoder C1 destination sum and the reverse decode
place_decoder,ba3e516,place,0.012,0.0,0.016,350,not routed,40070,135943,destination from one registered constant and parallel reverse lookups; setup met at placement
cts_leafsram,1c4f01e,cts,-0.013,-0.4,-0.054,not measured,not routed,42658,135943,SRAM clock pins taken off and put on the nearest leaf nets after the tree; insertion 544 ps and skew 214 ps at SS; 21712 hold buffers; not kept
cts_tree,1c4f01e,cts,0.001,0.0,0.009,not measured,not routed,42906,135943,SRAM clock pins on the tree; SS insertion 374 ps skew 34 ps port spread 21 ps; FF 258 30 18; 19710 hold buffers; default leaf clusters; not kept
cts_cluster30,1c4f01e,cts,0.000,0.0,0.009,not measured,not routed,42702,135943,30 registers a leaf buffer; SS insertion 354 ps skew 31 ps port spread 17 ps; FF 240 27 15; 20192 hold buffers; not kept
cts_plain,1c4f01e,cts,0.000,0.0,0.008,not measured,not routed,42410,135943,30 registers a leaf buffer and no skew limit in the tree builder; SS insertion 339 ps skew 32 ps port spread 18 ps; FF 235 32 17; 18544 hold buffers; 10.0% of cells SLVT
place_ring_index,ba3e516 with a tracker edit,place,-0.103,not recorded,0.021,not recorded,not routed,not recorded,not recorded,tracker ring index read within three slots; decoder paths fell to -103 ps; not kept
route_first,71af1be,global route,-0.1295,-26.1,0.0004,899,641,not recorded,135943,setup repair taken back for hold; 641 router violations at the R0 staging macros' pins; fill stopped on one threshold's fillers
route_aligned,0c77c73,detailed route,-0.0735,-0.2,0.0019,992,1508,not recorded,not recorded,staging pins on the M5 grid and joint setup and hold repair; violations at both pin edges of the shared staging channel; ECO extraction refused 216 shorts
route_backs,0c77c73,detailed route,0.0140,0.0,0.0098,760,1504,not recorded,not recorded,staging pairs back to back; global-route timing met; violations at the pins of the two MY staging macros; ECO extraction refused 220 shorts
route_r0,0c77c73,detailed route,-0.0138,-0.6,0.0096,530,1586,not recorded,not recorded,all four staging macros R0; vias on the pin centres; ECO extraction refused the shorts
route_strip,2108485,detailed route,0.0065,0.0,0.0093,994,1644,not recorded,not recorded,R0 and a 5 um soft strip before the pins; same violations
route_clean,df5fb8e,final,0.0318,0.0,0.0055,1927,0,not recorded,not recorded,staging MY with the nearest M5 track 18 nm outside the pins; first GDS; ECO stage's extracted timing
grid_bumps,868385e,final,0.0073,0.0,0.0050,816,0,44064,136118,M7 straps under the bump columns and rails alternating in a centred bump array; input ports buffered and kept; sign-off drop 4.06/4.56%; ECO stage's extracted timing
drc_v1s2,4ef9b55,final,0.0061,0.0,0.0050,816,0,44064,136118,grid_bumps routed again with the V1 corner rule for the router; no V1.S.2 marker in two sign-off drc draws; sign-off setup/hold +17.3/+4.6 ps; ECO stage's extracted timing
trunk_balance,c434707,final,0.0135,0.0,0.0052,1635,0,44535,136118,clock trunk from the west pin to the centre on M5 to M7; tree balanced on the global routes; clock SS 373.6/42.2/23.0 ps and FF 258.0/46.9/29.3 ps (insertion/skew/port spread); placement redone from the floorplan; ECO stage's extracted timing
merged_712a033,712a033,final,0.0193,0.0,0.0059,1128,0,44788,136118,clock trunk and balance with the router's V1 rule and six M5 straps over each staging macro; setup repair at high effort at placement and after the tree; clock within limits in the flow
with_bypass,712a033 and goals,final,0.0063,0.0,0.0050,661,0,not recorded,139923,same-set bypass merged for a trial; clock missed (slow 389.4 ps insertion and 64.6 ps skew); not merged
with_scan_reorder,712a033 and scan2,final,0.0061,0.0,0.0084,2383,0,not recorded,136118,scan reorder after the tree merged for a trial; clock missed (slow 425.4 ps and 85.4 ps skew); not merged
staging_strips,2108485,route_global,-0.0036,-0.0193,0.0097,1016,not routed,44404,136118,cell density at most 40% in strips beside the staging macros during global placement; placement -0.128 ns WNS and -11.8 ns TNS (712a033: -0.057 and -5.1); overflow over the west inner staging macro 299 to 173 tracks
regions_decoders,2108485,route_global,0.0102,0.0,0.0095,7012,not routed,43329,136118,strips and each decoder held under its own host's pins in the first placement; placement -0.036 ns WNS and -0.6 ns TNS; the tracker moved up between the host ports (north band 5939 tracks)
regions_decoders_tracker,2108485,route_global,0.0193,0.0,0.0097,2151,not routed,43652,136118,strips; decoders under their own hosts and the tracker at the top of the spine in the first placement; placement -0.017 ns WNS and -0.2 ns TNS; north band 1361 tracks
regions_decoder_row,2108485,route_global,-0.0501,-0.1062,0.0094,2932,not routed,43352,136118,strips; decoders in one row centred on the spine and the tracker below it in the first placement; placement -0.064 ns WNS; north band 2462 tracks
regions_decoders_east,2108485,route_global,-0.0094,-0.0157,0.0100,2386,not routed,43748,136118,strips; decoders 2 and 3 under their hosts beside the spine in the first placement; placement -0.057 ns WNS and -2.2 ns TNS; north band 1718 tracks
regions_decoders_tracker_final,2108485,final,0.0069,0.0,0.0052,2151,0,43918,136118,the branch: strips; decoders under their own hosts and the tracker at the top of the spine in the first placement; clock final SS 383.2/44.8/20.6 ps (insertion over 380) and FF 252.5/32.9/19.6 ps; grid share M6 12.9% and M7 16.9%
signoff_da051bc,2108485,final,0.0286,0.0,-0.0010,1128,0,44788,136098,whole sign-off run from a clean worktree of da051bc (layout of 712a033 with the trunk's new names): SIGNOFF FAIL; sign-off hold -1.0 ps on 2 scan ends; timing audit timed out; drc lvs gatesim mutants pass
eco_hold12,2108485,final,0.0193,0.0,0.0120,1128,0,not recorded,136098,ECO hold margin 12 ps; signoff --only slack 42 of 42 (setup +29.2 ps and hold +5.0 ps); lvs equiv electrical routing pass
fp_south_edge,85e614b,route_global,0.0112,0.0,0.0096,188,not routed,43708,147058,849094e: directory groups flush on the south core edge and the staging macros in two pairs in the spine; placement +24.1 ps; clock at the tree SS 330.4/29.5/15.3 ps and FF 229.2/28.0/13.6 ps; against 2427 tracks on 73b2da8
fp_pin_spread,85e614b,route,0.0154,0.0,0.0097,186,99,43823,147058,1b842bd: each host's pins spread over its span; placement +23.4 ps; the detailed route left 99 M4 faults at the pins of staging macros 1 and 3 (an M3 track 9 nm inside their pin columns)
fp_staging_columns,85e614b,route_global,0.0142,0.0,0.0100,1556,not routed,43424,147058,56c1236: staging macros as two columns of two; placement -41.0 ps and -0.754 ns; taken back by 0f286bb
fp_final,85e614b,final,0.0084,0.0,0.0120,201,0,44602,147058,344195e: staging macros clear of M3 tracks inside their pin columns; setup +1.2 ps after the global route; clock final SS 379.5/74.8/40.9 ps (skew and port spread over 60 and 30) and FF 242.9/48.2/25.1 ps; grid share M6 12.90% and M7 16.93%; drop estimate 2.58%/2.55% at the specification's macro power (over 2.5%)
marks_review_place,a95ae94,place,-0.0259,-0.1785,0.0033,220,not routed,40992,143578,marks removed with the spacing rule and the bank order; worst three a bank's C4 tag compare from the macros; host 0's parked round robin -17.9 ps; the C0 spacing compare +11.9 ps
integrate_place,73b2da8,route_global,-0.0040,-0.0040,-0.0015,2427,not routed,44478,147058,goals2 and decoder merged onto main; placement -0.1 ps; clock at the tree SS 353.0/29.4/17.2 ps and FF 243.7/30.9/15.2 ps; core_reset hangs at sign-off's simulator seed with the rotated maps of branch bench
place_write_completion,0386090,place,0.026,0.0,0.016,215,not routed,40073,136414,branch cmp: write Cmp at the issue queue with one early ordinary write a host; worst path scan_en to a host 3 line buffer register; one placement with FLOW_THREADS=2
signoff_85771aa,2108485,final,0.0292,0.0,0.0050,1128,0,44788,136098,whole sign-off run from a clean worktree (layout of 04974bb): SIGNOFF FAIL with 25 checks passing; record failed on the stale figure file; power and ir open (tool); goals open; timing audit 3 h 10 min a mode; every project check and view passes
fpm_asis,2108485,final,0.0260,0.0,0.0120,497,0,43367,136118,dbc55a9: the south-edge floorplan of branch fp on the frozen RTL; clock final SS 351.7/56.4/32.4 ps (port spread over 30) and FF 228.8/32.1/16.2 ps; drop estimate 2.58%/2.55% at the south corner macros; grid M6 12.90% and M7 16.93%; placement -0.056 ns WNS
fpm_balance_m6,2108485,final,0.0066,0.0,0.0120,570,1,43450,136118,f5c15bb: balance groups of every sink below a cell; four 0.544 um M6 pairs at the south edge; clock final SS 358.3/55.9/27.8 ps and FF 232.2/35.0/18.5 ps; drop estimate 2.15%/2.08%; M6 13.96%; one router violation on the clock trunk's last net; placement -0.060 ns WNS
fpm_eco_balance,2108485,final,0.0116,0.0,0.0100,570,0,43565,136118,3a02f83 with its ECO and final stages again at 00a0a40: balance again on the extracted wires by threshold flavour; leftover violations routed again; clock final SS 372.2/52.6/25.3 ps and FF 246.0/46.2/22.4 ps; drop estimate 2.14%/2.07%; M6 13.96% and M7 16.93%; SLVT 8.7%
released_first_place_first,44420b2,place,-0.0962,-8.2901,0.0153,133,not routed,40255,not recorded,bank reads released requests first and holds for the oldest refused requester (masks after the set compare); worst paths decoder 3 C1 to C2 and host 2 BISnp address; a bank's C3 request register -28.0 ps
frozen_place_again,2108485,place,-0.0571,-5.1482,0.0156,95,not routed,40094,136118,frozen RTL placed again from an export of 3f59d90 to compare with the bank fix; worst path decoder 2 to host 2 BISnp address; a bank's C3 request register -29.7 ps
released_first_place,f76f1fb,place,0.0147,0.0,0.0158,394,not routed,40398,138589,bank fix with its masks before the set compare; worst path decoder 2 sums to host 2 BISnp address; a bank's C3 request register +31.4 ps; eviction run passes at seeds 1 to 60 and tb/runs.txt at seeds 1 to 8
released_queue_place,b8010eb,place,0.0143,0.0,0.0086,85,not routed,40777,143380,held-back queue of released requests (any failure at C2 joins; the head leaves on its pass; named slots; head slots first at the host ports; released requests at their entry's line) on the south-edge floorplan of candidate; worst path host 0 snoop address to BISnp address; eviction run passes at seeds 1 to 60 and tb/runs.txt at seeds 1 to 8
released_queue_place_gate,bb9f40b,place,0.0166,0.0,0.0087,143,not routed,40752,141146,the same with the released request's place and ring gate after the compares; worst path bank 3 macro through SEC-DED to C4 presence; tracker C2 result to host 3 parked slot +17.0 ps; a bank's C3 request register +29.8 ps; eviction run passes at seeds 1 to 60 and tb/runs.txt at seeds 1 to 8
candidate_merged,b6e0b8e,final,0.0240,0.0,0.0088,302,0,not recorded,138589,branch candidate: evict_fix fp_main and bench_main merged; placement -46.3 ps (host 1 reverse decode); clock final SS 347.9/25.9/11.3 ps and FF 233.2/31.7/13.5 ps; drop estimate 2.10%/2.08%; signoff --only slack +30.6/+9.5 ps; electrical and routing pass
candidate_review_fix,1d0add8,final,0.0258,0.0,0.0120,305,0,not recorded,141146,branch candidate with the answer to review rows R5-1 to R5-7; placement +16.6 ps; clock final SS 361.7/27.5/18.9 ps and FF 235.5/27.2/13.3 ps; drop estimate 2.11%/2.08%; SLVT 9.5%; signoff --only slack +26.8/+6.4 ps; electrical routing and make equiv pass
release_1_0,2108485,final,0.0292,0.0,0.0050,1128,0,44788,136098,signoff run --release on the build of 85771aa at b40508b (same 43 input hashes): SIGNOFF FAIL with 26 checks passing (record among them); power and ir (tool) and goals fail; 3 h 42 min
grt_base,c9911b9,final,0.0258,0.0,0.0120,305,0,43956,141146,candidate as it was; overflow 276 horizontal of 305 (M2 172; M4 69; M6 35); columns at the host span boundaries in the north band (100 tracks at x 224.6 to 225.7 um) and the corners of staging macros 1 and 2; clock final SS 361.7/27.5/18.9 ps and FF 235.5/27.2/13.3 ps
grt_slot_padding,c9911b9 with edits,route_global,0.0224,0.0,0.0100,286,not routed,43490,141146,two sites of padding each side of the 3032 cells between each host's slot registers and its C1 request register in the timing-driven placement; placement -44.8 ps against +16.6; columns stayed; not kept
grt_routability,0660700,final,0.0103,0.0,0.0121,227,0,44095,141146,timing-driven placement routability-driven against the global router's layer adjustments; placement +20.3 ps; stage end -8.7 ps on scan_en into an APB register under the crossing limit; column at x 225 um kept 116 tracks; clock final SS 358.8/27.1/11.6 ps and FF 240.1/33.8/12.0 ps; grid 13.96/16.93%; kept
grt_boundary_strips,0660700 with edits,route_global,0.0020,0.0,0.0096,346,not routed,43394,141146,the same with cell density at most 50% in strips 10 um wide and 24 um deep across the three host boundaries at the north edge during the timing-driven placement; x 225 um column down to about 30 tracks but the rest spread; not kept
grt_m2,0660700 with edits,route_global,-0.0114,-0.0686,0.0093,325,not routed,43414,141146,40% of M2 held back in the global-route stage instead of half; the router stopped after 16 rounds with 152 tracks on M2; not kept
grt_drs_regions,0660700 with edits,route_global,0.0142,0.0,0.0091,433,not routed,43728,141146,each host's DRS data registers held in a region 4.32 um deep under its own DRS pins during the timing-driven placement; placement +22.0 ps; the cells pushed out of the top rows crowded the rows below (150 tracks at x 200 to 230 um); not kept
ci_f94d491,1d0add8,final,0.0258,0.0,0.0120,305,0,not recorded,141146,.ci/run on a clean worktree of f94d491 (main with candidate merged) with an empty HOME: 34 of 34 in 37 min 43 s; final DEF equal to the whole run's build of 624d5d4
merged_base,f94d491,route_global,0.0111,0.0,0.0093,305,not routed,43573,141146,merged design as it is; the router ended in round 23 with free tracks on every overflowed edge and its own fill estimate at 108% (0.7% of the die over 100%); the same database ended in round 23 at 305 with round limits of 50 100 and 300 and with overflow accepted; 482 after the stage's repair; placement +16.6 ps
merged_no_adjustments,f94d491 with edits,route_global (outside the flow),not measured,not measured,not measured,0,not routed,not measured,141146,clock-tree database of merged_base routed again in a session with every layer adjustment at zero; no overflow after five rounds but the router's own estimate at 119% with 6.8% of the die over 100%; adjustments kept
merged_routability,2dca307,final,0.0103,0.0,0.0121,227,0,44095,141146,0660700 of candidate_grt taken over; ended in round 22 at 107% (0.6%); 520 after the stage's repair; stage end -8.7 ps; clock final SS 358.8/27.1/11.6 ps and FF 240.1/33.8/12.0 ps; grid 13.96/16.93%
merged_target,2dca307 with edits,route_global,0.0090,0.0,0.0098,482,not routed,43399,141146,the same with the placer's routability target at 0.9 of the adjusted capacity; the router rated it better (0.4% of the die over 100%) and ended in round 13; 459 after the stage's repair; placement +25.9 ps; not kept
merged_anneal,c6be676,final,0.0223,0.0,0.0079,294,0,43727,141146,routability with annealing after the placement's setup repair; ended in round 18 at 108% (0.7%); 348 after the stage's repair; placement +23.9 ps; stage end +13.6/+10.0 ps; clock final SS 356.2/33.6/19.9 ps and FF 236.0/35.6/15.7 ps; grid 13.96/16.93%; kept
merged_seed,c6be676 with edits,route_global,0.0201,0.0,0.0098,330,not routed,43798,141146,merged_anneal with the timing-driven placement seed at 2 instead of 1; ended in round 21 at 110% (0.8% of the die over 100%); 464 after the stage's repair; placement -54.1 ps; not kept
signoff_624d5d4,1d0add8,final,0.0268,0.0,0.0064,305,0,43956,141126,whole sign-off run from a clean worktree of 624d5d4 (branch candidate; design files equal to main's from the merge): SIGNOFF FAIL with 25 checks passing; record fails on the figure file of 85771aa (since written from this run); power and ir (tool) and goals open; every project check and make views pass; 3 h 22 min
ci_1d62b73,1d0add8,final,0.0258,0.0,0.0120,305,0,not recorded,141146,.ci/run on a clean worktree of 1d62b73 (main with the records of the whole run) with an empty HOME: 34 of 34 in 31 min 57 s; final DEF equal to the whole run's build of 624d5d4
release_1_1,1d0add8,release,0.0268,0.0,0.0064,305,0,43956,141126,signoff run --release on the build of make signoff of 624d5d4 (checked out at 22da298): SIGNOFF FAIL with 26 checks passing (record among them); power and ir (tool) and goals fail; 43 input hashes equal the whole run's; control mutants 15 of 20 by the own bench (mutant 104 left to the extra bench); 2 h 43 min
ci_5353b21,1d0add8,final,0.0258,0.0,0.0120,305,0,not recorded,141146,.ci/run on a clean worktree of 5353b21 (main with the records of release 1.1) with an empty HOME: 34 of 34 in 33 min 46 s; final DEF equal to the release 1.1 build
signoff_c611d22,c611d22,signoff,not reported,not reported,not reported,633,pass (118 of 589 windows),40523,140766,make signoff on the build of c611d22: not ended when the state was recorded; after 4 h 13 min 20 checks passed (slack 42 of 42; equiv; rtl; lvs; drc; gatesim; mutants 26 of 30 and 16 of 20) and the timing audit had run 3 h 7 min
ci_c611d22,c611d22,final,0.0257,0.0,0.0120,633,0,40523,140766,.ci/run on clean worktrees of c611d22 and a7bf5b1 with an empty HOME: 35 of 35 in 52 and 48 min beside the sign-off run; final DEF equal to the sign-off build
claim_first,5ae6aea,final,0.0142,0.0,0.0121,372,0,not recorded,142184,layout of the capacity claim's first form on the build of df6620a at four threads: placement setup -86.0 ps on the hosts' reverse decode and decoders' C1 paths; routed +14.2 / +12.1 ps; its whole run stopped when copy_under_load failed in the coverage build
claim,fa11706,final,0.0241,0.0,0.0104,284,0,not recorded,142337,layout of the capacity claim with the copy engine and hosts in turn on the build of 0f542e7 at four threads: placement +24.1 ps; routed +24.1 / +10.4 ps; clock 330.2 / 221.5 ps
ci_0f542e7,fa11706,final,0.0241,0.0,0.0104,284,0,not recorded,142337,.ci/run on a clean clone of 0f542e7 with an empty HOME: 35 of 35 in 53 min 16 s beside the sign-off run; final DEF equal to the sign-off build; mutants 25 of 30 and 16 of 20 by design.json's bench
ci_fc75680,fa11706,final,0.0241,0.0,0.0104,284,0,not recorded,142337,.ci/run on a clean clone of fc75680 (main with the bench's shared send task and the cycle model's order) with an empty HOME: 35 of 35 in 53 min 8 s beside the sign-off run; final DEF and mutant figures equal to those of 0f542e7
ci_53160bb,fa11706,final,0.0241,0.0,0.0104,284,0,not recorded,142337,.ci/run on a clean clone of 53160bb (bench with the dir_errors sweep and copy_claim_share) with an empty HOME on four cores: 35 of 35 in about 60 min beside the sign-off run; final DEF equal to the sign-off build; mutants 26 of 30 and 16 of 20 by design.json's bench
ci_d20a94b,fa11706,final,0.0241,0.0,0.0104,284,0,not recorded,142337,.ci/run on a clean clone of d20a94b (SDC view writer) with an empty HOME on four cores: 35 of 35 in 52 min 58 s beside the sign-off run; final DEF equal to the sign-off build; mutants 26 of 30 and 16 of 20 by design.json's bench
signoff_d20a94b,fa11706,signoff,0.0293,0.0,0.0055,284,0,not recorded,142317,make signoff with --record on the build of d20a94b (same final DEF as CI): SIGNOFF OPEN after 4 h 46 min with 25 checks passing (timing audit included) and only power and ir (tool rows) and goals (host rate 0.800) open; setup +29.3 ps and hold +5.5 ps at sign-off; every project step and view passes; ir-estimate 2.16 / 2.09%
ci_97e9052,fa11706,final,0.0241,0.0,0.0104,284,0,not recorded,142337,.ci/run on a clean clone of 97e9052 (limits copied without the staging macros' power; pending ir as a miss) with an empty HOME on four cores: 35 of 35 in 41 min 40 s beside the sign-off run; final DEF equal to the sign-off build; mutants 26 of 30 and 16 of 20 by design.json's bench
grid_south_try2,fa11706,final,0.0248,0.0,0.0120,317,0,not recorded,142337,layout of runs/grid_south.patch (south-band grid; M6 12.64% and M7 18.79%); slack on the flow's extraction; signoff run --only power,ir,grid,routing,lvs,drc on its build: ir 1.86 / 1.77% with the staging macros at Liberty power and the other five pass; no whole sign-off run
signoff_ee690c9,fa11706,signoff,0.0293,0.0,0.0055,284,0,not recorded,142317,make signoff with --record on the build of ee690c9 (same final DEF as CI; limits copied without the staging macros' power): SIGNOFF OPEN after 3 h 35 min with 26 checks passing (power among them; timing audit included) and only ir (a miss: 2.73 / 3.40% with the staging macros at Liberty power) and goals (host rate 0.800) open; every project step and view passes; ir-estimate 2.16 / 2.09% at the specified macro power
