run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
vpu_pair_r01,vpu_pair,global_route,26.9,0,8.1,yes,,3353,place density 0.68: global route overflowed under the register files
vpu_pair_r02,vpu_pair,finish,1.1,0,11.1,0,0,3358,place density 0.60 on the first netlist; 134 supply edge markers apart
vpu_pair_r03,vpu_pair,finish,-116.8,-1908.1,-33.6,0,780,3375,new netlist at density 0.60: router markers left and extraction refused 514 shorts
vpu_pair_e1,vpu_pair,global_route,,,,yes,,,trial: adjustment 0.5 on M2 and 0.3 on M3 overflowed
vpu_pair_e2,vpu_pair,route,-63.8,-907.5,-49.9,0,66,,trial: core utilization 0.50
vpu_pair_e3,vpu_pair,route,-92.5,-957.2,-13.4,0,247,,trial: core utilization 0.50 and 22 um pin channels
vpu_pair_e4,vpu_pair,route,-11.5,-37.7,-1.0,0,0,,trial: place density 0.52
vpu_pair_r04,vpu_pair,finish,-44.9,-1197.4,-1.3,0,,,density 0.52: the ECO's route left shorts and extraction refused 30
vpu_pair_r05,vpu_pair,finish,2.8,0,11.2,0,0,3414,routing retried while markers remain; 134 supply edge markers apart
conure_vpu_t01,conure_vpu,cts,,,,,,,placed partition views: tree latency 1532 to 1707 ps and 4967 ps slew
conure_vpu_t02,conure_vpu,cts,1.1,0,6.0,,,32332,routed partition views: bank lead 75 ps at SS and 40 at FF and 3722 hold buffers
conure_vpu_t03,conure_vpu,route,-16.0,-67.9,-9.8,0,220,,pins one track apart
conure_vpu_t04,conure_vpu,route,11.7,0,-16.2,0,112,,pins two tracks apart
conure_vpu_t05,conure_vpu,finish,44.6,0,5.4,0,168,32498,func met at SS and FF; shift and capture hold -240.5 ps at SS and -153.2 at FF
conure_vpu_t06,conure_vpu,finish,-606.1,-4415.7,5.8,0,159,32571,hold repair in capture at SS and FF padded the scan inputs and broke func setup
vpu_pair_s01,vpu_pair,signoff,18.6,0,10.8,0,52,2682,first whole sign-off: 22 passed; equiv and rtl failed on the scan-enable register (now held off and passing); ir 0.99%; drc M4.W.2; slew at SS
conure_vpu_s01,conure_vpu,signoff,-597.5,,4.4,0,211,,first whole sign-off on the layout before the M9 change (runs/conure_vpu_signoff_first.rst)
conure_vpu_t07,conure_vpu,finish,-258.4,-2494.4,6.0,0,170,32570,ring mux retimed and test-mode repair at FF: test modes met; func misses only on scan-port paths
vpu_pair_r06,vpu_pair,finish,5.4,0,8.9,0,0,3416,ECO buffers bare ports and repairs slew; partial sign-off: slack passes and 3 pins stay over the slew limit at SS
conure_vpu_t08,conure_vpu,finish,-306.3,-4537.4,5.9,0,135,32643,final: hold met in every mode; func misses only on scan-port paths; test modes miss setup at SS on one path
vpu_pair_e5,vpu_pair,route,,,,yes,,,trial: pin straps 0.408 um wide; global route overflowed at the pin channels under the register files
vpu_pair_e6,vpu_pair,route,20.7,0,0.0,0,9568,,trial: second M5 straps below the macros; 52 Rect Only on M5 when widened in place and 9568 on M3 when the via patches were not copied
vpu_pair_r07,vpu_pair,finish,16.9,0,7.4,0,0,,second M5 straps below the macros and M3 between the M5 straps; routed clean
vpu_pair_s02,vpu_pair,signoff,30.1,0,6.7,0,0,2634,24 passed; drc and electrical pass; ir 0.94% and 0.88% at u_rf_b (runs/vpu_pair_signoff.rst)
vpu_pair_e7,vpu_pair,signoff,,,,,,,trial on the s02 netlist: second straps also over the macros; ir 0.93% and 0.85%
conure_vpu_t09,conure_vpu,route,,,,,,,ports moved off the straps; two ports moved onto one place and global routing stopped (GRT-0080)
conure_vpu_t10,conure_vpu,finish,-24.1,-51.5,5.7,0,0,,ports off the straps and band-only partition pins on the s02 partition; routed clean
vpu_pair_s03,vpu_pair,signoff,20.1,0,10.2,0,0,2660,25 passed; electrical: 5 scan-enable pins up to 328.8 ps at SS; ir 0.93% and 0.85%
conure_vpu_t11,conure_vpu,finish,50.6,0,26.4,0,0,,on the s03 partition; partial sign-off: lvs and routing pass; 612 crossings unlisted; slack passes in every mode; one pin over the slew limit at SS
vpu_pair_s04,vpu_pair,signoff,19.7,0,10.2,0,0,2660,10% slew margin: 25 passed; electrical: 4 scan-enable pins up to 324.6 ps at SS; ir 0.93% and 0.85%
conure_vpu_t12,conure_vpu,finish,6.1,0,7.0,0,0,,on the s04 partition with a 10% slew margin; flat timing and every own target pass in all modes
vpu_pair_e8,vpu_pair,eco,9.3,0,10.7,0,0,,trial: 40% slew margin on the s04 routed database; standalone OpenSTA worst slew 304.1 ps at SS
conure_vpu_s02,conure_vpu,signoff,,,,,,,whole run on t12 stopped after nine checks for the rebuild with the 40% slew margin: crossings with the listed entries, lvs, routing, equiv, bench, rtl and coverage pass
vpu_pair_r08,vpu_pair,finish,9.8,0,10.7,0,0,2665,40% slew margin in the ECO; routed clean
vpu_pair_s05,vpu_pair,signoff,21.8,0,10.2,0,0,2665,final: SIGNOFF OPEN; 26 passed; open: ir 0.93% and 0.85% in func; shift ir 0.41% and 0.37% passes (runs/vpu_pair_signoff.rst)
conure_vpu_t13,conure_vpu,eco_test,,,,0,321,,40% slew margin at the top: the test-mode repair's detailed routing rose from 321 to over 1000 markers and was stopped
conure_vpu_t14,conure_vpu,finish,35.5,0,5.9,0,0,5827,final: 10% slew margin at the top; routed clean; flat timing met in every mode; top tree skew 49.8 ps at SS against 40
conure_vpu_s03,conure_vpu,signoff,,,,0,0,5827,final: every check passes but ir (5.86% and 7.30% in func); levels waits for the partition; seven stale pending rows failed and were removed (runs/conure_vpu_signoff.rst)
conure_vpu_s03_shift,conure_vpu,signoff,,,,,,,power and ir with -D power=shift: 120.4 mW with the partitions at their func power; ir 5.80% and 7.27%
conure_vpu_e1,conure_vpu,signoff,,,,,,,what-if: shift with each partition at its own shift power (10.81 mW) in a private configuration; 59.3 mW; ir 2.56% and 3.08%
vpu_pair_s05_shift,vpu_pair,signoff,,,,,,,power and ir with -D power=shift: 10.8 mW; ir 0.41% and 0.37% within the 0.6% share
conure_vpu_s04,conure_vpu,signoff,50.6,0,6.7,0,0,5827,final on the same layout with the cleaned pending list: SIGNOFF OPEN; 28 passed; open: ir and levels
vpu_pair_w01,vpu_pair,ir_estimate,,,,,,,estimate on the s05 layout: fed at the top's M6 crossings and nothing added to the register files; 3.28 and 3.14 mV at u_rf_b (runs/power_grid_revision.rst)
conure_vpu_w01,conure_vpu,ir_estimate,,,,,,,placed top with one pin shape a partition strap: 22.30 and 12.35 mV at u_pair3; with pieces at the top's crossings: 6.04 and 5.42 mV
conure_vpu_r05,conure_vpu,global_route,,,,yes,,,0.544 um M6 straps and the second set over u_pair0 and the west column: 759 nets across the west column's edge for 486 tracks (GRT-1285); global route stopped
vpu_pair_s06x,vpu_pair,signoff,,,,,,,workload failed on the final netlist: the tree step hung both clock pins of each register file on its write gate (runs/power_grid_revision.rst)
vpu_pair_s06,vpu_pair,signoff,31.7,0,7.6,0,0,5917,SIGNOFF PASS; 28 passed; func 18.70 mW; ir 0.39% and 0.38% (share 0.5%); layout of dcef67c
vpu_pair_s06_shift,vpu_pair,signoff,31.7,0,7.6,0,0,5917,SIGNOFF PASS; 28 passed; shift 2.95 mW; ir 0.03% and 0.03%
conure_vpu_w02,conure_vpu,ir_estimate,,,,,,,eight two-row alignments per rail on the placed 0.288 um grid: worst 5.19 mV (VDD) and 5.97 mV (VSS), rows at 25.97 and 75.97 um, west end; one row 11.08 and 15.82 mV
conure_vpu_s05a,conure_vpu,signoff,-150.9,,5.0,0,0,5857,slack and electrical only; top M5 every 2.7 um: bank write data -150.9 ps at SS behind thirteen slew buffers; 11 pins over their slew limit
conure_vpu_s05b,conure_vpu,signoff,41.3,0,6.2,0,0,5857,slack and electrical only; top M5 every 5.4 um and a 60 ps ECO setup margin: both pass
conure_vpu_s05,conure_vpu,signoff,41.3,0,6.2,0,0,5857,SIGNOFF FAIL; 28 passed; func 91.8 mW; ir 1.01% and 1.05% (share 1.9%); levels failed while a second partition run rewrote the partition's reports; layout of c57705b
conure_vpu_s05_shift,conure_vpu,signoff,41.3,0,6.2,0,0,5857,SIGNOFF PASS; 29 passed; shift 22.8 mW with each partition at 2.95 mW; ir 0.44% and 0.42%
conure_vpu_s05_single,conure_vpu,signoff,,,,,,,power and ir only with one bump row at its worst alignment: 91.8 mW; ir 1.95% and 2.49% against 1.9% (listed miss)
vpu_pair_s06a,vpu_pair,finish,22.7,0,11.0,0,0,3384,edge rows removed; register-file clock feeds on buffers beside their taps: skew 28.0 ps at SS and 19.7 ps at FF (56.9 and 25.1 before)
vpu_pair_s06b,vpu_pair,finish,10.2,0,11.4,0,0,3384,skew tuning by leaf sizes tried on the partition: 28.8 ps at SS routed, worse; dropped
vpu_pair_s06,vpu_pair,finish,23.6,0,11.0,0,0,3384,supply straps and pins clipped to the die: GDS bounding box equals the outline; skew 28.3 ps at SS and 19.8 ps at FF
conure_vpu_s06a,conure_vpu,finish,10.4,0,8.6,0,0,32553,new floorplan and partition: tree skew 48.8 ps at SS against 40 (west-column leaves 18 ps late); test-mode hold repair cost 51 ps of setup
conure_vpu_s06b,conure_vpu,finish,12.9,0,8.8,0,0,32586,skew tuning by leaf buffer sizes and bank clock feeds: skew 34.6 ps at SS and 35.8 ps at FF
conure_vpu_s06,conure_vpu,finish,19.7,0,5.4,0,0,32627,second M6 set over every partition above 54 um: flat IR 1.86% and 2.05% (2.36% and 2.41% before); skew 29.1 ps at SS; M6 share 20.1%
conure_vpu_s06_signoff,conure_vpu,signoff,38.4,0,6.2,0,0,5774,SIGNOFF FAIL; 28 passed; levels (partition GDS without a full run in this build) and record (synth cells 24263 and excepted endpoints 454 against 24940 and 490) failed; ir 1.09% and 1.01%
release_1.0.1,both,signoff,38.4,0,6.2,0,0,5774,make signoff from a fresh clone of 8b4c92b: status 0 in 5188 s; vpu_pair and vpu_pair_shift PASS 29; conure_vpu and conure_vpu_shift PASS 30; flat IR 1.86% and 2.05%; signoff run --release PASS on both levels in both workloads (3715 s)
vpu_pair_s07,vpu_pair,finish,9.9,0,21.0,0,0,,clock gates on the pin fixed-value and held-addend registers and isolation of the one-stage units and DOT8: flow setup 23.6 to 9.9 ps at SS; sign-off PASS 28 at +16.5 ps and 17.267 mW (18.692 before)
conure_vpu_s07,conure_vpu,finish,67.9,0,6.1,0,0,,clock gates on the banks and the top's conditional registers; capture-mode ECO without slew margin: flow setup 19.7 to 67.9 ps at SS; 7078 hold buffers (3319 on scan inputs)
conure_vpu_s07a,conure_vpu,finish,62.6,0,6.0,0,0,,chains ordered by clock net in 25 um stretches: 5180 hold buffers; sign-off FAIL on the partition view's minimum period (1.405 ns) and one slew at SS; single row 1.72% and 2.20%; flat at 1.5 mW a register file 2.14% and 2.36%
conure_vpu_e3,conure_vpu,finish,40.9,0,10.1,0,0,,trial: six M6 sets over u_pair3; the keepouts dropped the base M6 straps along the strip and the single row read 11.9% on VSS; dropped
vpu_pair_s08,vpu_pair,finish,10.0,0,21.0,0,0,,scan enable tree held to 1000 ps in the capture ECO at SS: view minimum period 1.405 to 1.099 ns; sign-off PASS 27 at +16.6 ps and 17.291 mW
conure_vpu_s08,conure_vpu,finish,61.7,0,8.5,0,0,,final functional ECO round and a buffer next to u_pair0's scan outputs: 3884 hold buffers; sign-off still read 0.354 ns at SS on a scan-enable net
conure_vpu_s09,conure_vpu,finish,35.6,0,8.8,0,0,,final ECO round in capture at SS: 188 cells resized and 77 buffers; no slew miss in the flow
release_1.1,both,signoff,57.0,0,9.0,0,0,5561,make signoff from a fresh clone of cc4d1f6: status 2 in 8802 s (targets: partition tree skew 32.0 ps at SS against 30); vpu_pair and vpu_pair_shift PASS 29; conure_vpu and conure_vpu_shift PASS 30; signoff run --release PASS on both levels in both workloads; flat IR 1.79% and 1.95%; single row flat at 1.5 mW 2.17% and 2.36%
vpu_pair_s09,vpu_pair,finish,10.9,0,19.2,0,0,2622,trial: each clock gate drives its registers (buffer below it taken out; x2 to x5 in R L SL): tree skew 21.9 ps at SS; sign-off failed clock slew at TT (81.0 ps against 60 at 441 pins) and two data slews at SS; eco_final left 9 shorts that the reroute stage cleared; dropped
vpu_pair_s10,vpu_pair,finish,10.0,0,29.3,0,0,2644,gated branches sped up by the gate's and the buffer's masters (buffer kept): tree skew 20.1 ps at SS and 24.5 ps at FF; make signoff from a fresh clone of 2961677: vpu_pair and vpu_pair_shift PASS 29 at 17.320 and 2.882 mW
conure_vpu_s10,conure_vpu,finish,61.4,0,10.7,0,0,5370,final ECO round in capture at SS and FF on the views of vpu_pair_s10 (at SS alone it left u_spad.write_row[39] 9.7 ps short of hold at FF in shift and capture); top tree skew 39.0 ps at SS; development sign-off of 9f81a94: conure_vpu PASS 29 at 81.20 mW with the record written; conure_vpu_shift 29 passed and record failed (shift figures not renewed)
release_1.1.1,both,signoff,72.2,0,10.3,0,0,5370,make signoff from a fresh clone of b251329: status 0 in 11374 s; vpu_pair and vpu_pair_shift PASS 29 at 17.32 and 2.88 mW; conure_vpu and conure_vpu_shift PASS 30 at 81.20 and 22.01 mW; signoff run --release PASS on both levels in both workloads; partition tree skew 20.1 ps at SS; top 39.0 ps; flat IR 1.80% and 1.94%; single row flat at 1.5 mW 2.09% and 2.37%
conure_vpu_m01,conure_vpu,finish,-47.1,-47.1,27.6,0,0,5602,mended RTL with the TSTORE check per load tag (23657 cells) on release 1.1.1's flow: bank write data slowed by the capture-mode final ECO; top tree skew 43.9 ps at SS
conure_vpu_m02,conure_vpu,finish,69.0,0,27.6,0,0,5602,same with the eco_func stage of f97c8c7: development sign-off failed electrical (3 u_pair0 inputs over their slew limit; worst uop_imm[9] 0.2753 ns against 0.2555) besides levels and record; tree skew 43.9 ps
conure_vpu_m03,conure_vpu,finish,60.8,0,26.2,0,0,5430,TSTORE check without a compare per tag (22983 cells) with skew tuning; eco_func; M6 and M7 held back 0: sign-off slew 1 pin over (u_pair0/scan_in[5] 0.269 ns against 0.2488); dropped
conure_vpu_m04,conure_vpu,finish,68.8,0,25.9,0,0,5430,TSTORE check without a compare per tag on release 1.1.1's flow: tree skew 31.4 ps at SS and 21.7 at FF; sign-off slack and electrical pass; record written on 10dff30 (27 passed; levels failed with no partition run beside it)
release_1.2,both,signoff,77.7,0,7.7,0,0,5430,make signoff from a fresh clone of 10dff30: every sign-off and release run PASS; status 2 (flat IR stopped: no SciPy on the replaced machine; passed after installing it); release run from a fresh clone of d1c6abe: see runs/release_1.2.rst
conure_vpu_m05,conure_vpu,finish,57.9,0,9.6,0,0,5505,memory-line order RTL of 431af20 (23265 cells) on release 1.2's flow: development sign-off conure_vpu and conure_vpu_shift PASS 29 with the record written (setup +65.7 ps at SS; hold +9.6 ps at FF); electrical passes; top tree skew 36.3 ps at SS
release_1.3,both,signoff,65.7,0,9.6,0,0,5505,make signoff from a fresh clone of 0bd3eb7: status 0 in 5248 s; vpu_pair and vpu_pair_shift PASS 29 at 17.32 and 2.88 mW; conure_vpu and conure_vpu_shift PASS 30 at 81.21 and 21.94 mW; signoff run --release PASS on both levels in both workloads; top tree skew 36.3 ps at SS; flat IR 1.80% and 1.94%; single row flat at 1.5 mW 2.07% and 2.37%
